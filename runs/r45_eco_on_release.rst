R45 functional ECO on release 1.1's database
============================================

R45 developed the ECO stages of the TX slot fix (design review D24) on run R42's top, release 1.1's final database, in a folder of its own with six threads. The stages were run one at a time with the scripts as they were written, and the last versions are those of commit 7224145; the sign-off of the result used commit 7224145's configuration, before the swept gates were listed under ``[frozen]`` except. Run R44 repeats the stages through ``make`` on a clean rebuild of release 1.1 and gives the same edits byte for byte.

Patch
-----

The patched top was synthesised with release 1.1's script. scripts/eco_patch.py found the endpoints whose next-state function differs from the frozen layout's::

    3 endpoints changed by the frozen flow after synthesis, left as laid out: <port>/scan_out[32] <port>/scan_out[33] <port>/scan_out[34]
    2358 endpoints differ in structure only, proved equal
    416 endpoints of changed function, 180 told apart by a random pattern and 236 by the proof:
       120 g_direction.u_buffer.held_sent D
        96 g_direction.u_scheduler.pace_debt D
       120 g_direction.u_scheduler.queued D
         8 g_direction.u_scheduler.read_arrival D
         8 g_direction.u_scheduler.read_enable D
         8 g_direction.u_scheduler.read_marked D
        32 g_direction.u_scheduler.read_slot D
         8 g_direction.u_scheduler.sent_event D
         8 g_direction.u_tracker.nak_first D
         8 g_direction.u_tracker.ready_second D
    1734 cells added (1550 copied gates, 184 inverters on reused nets), 1695 layout nets reused
    416 endpoint pins moved, 1232 cells swept

They are the TX scheduler's send decisions and what follows from them (the read request, the queue and pacing state, the chosen slot), the flit buffer's sent marks and the tracker's ``nak_first`` and ``ready_second``, in every direction, as expected. ``nak_first`` changes because ``replay_enable`` now qualifies the judged Nak at the first stage. No clock gate's enable and no other register changed. Synthesis restructured the changed modules as a whole (2,776 endpoints differ in structure), so random patterns alone would have missed 236 real changes that need many inputs at once; every endpoint that differs in structure was decided by a Yosys proof. A first version that reused layout nets on equal patterns alone failed its own final proof on 100 endpoints; reused nets are now proved one by one.

Placement and routing
---------------------

The 1,734 cells were legalised with every other cell locked. The first routing attempt stopped on an untouched flop's D pin without an access point, and the second routed clean (20 and 13 minutes)::

    [INFO FLW-0235] 5239 nets touched, 2273 lost their wires, 1232 left empty and removed
    [WARNING FLW-0199] routing attempt 1 stopped at g_direction\[6\].u_buffer.held_payload\[11\]$_DFFE_PP_/D without an access point (DRT-1231); its net is cleared as well
    [INFO FLW-0197] routed after the repair in attempt 2

Repair
------

On the extracted patch the worst setup slack at SS was -117.6 ps over 16 endpoints. The worst path ran from the partner direction's arrival register through a frozen hold cell into a new AND3x1 that drove 11 loads at 225 ps of slew. repair_timing -setup crashed on its first cell swap (signal 11 in ``GlobalRouter::addDirtyNet``), and inside ``global_route -start_incremental`` it stopped on a reused net (RSZ-0074), so the stage sizes the new cells by script. Sizing alone left -13.3 ps on a path of frozen cells alone, into ``g_direction[1].u_scheduler.chosen_slot[3]``, which new loads on its frozen nets had slowed; those loads now sit behind a buffer of their own::

    [INFO FLW-0239] setup round 0: 7 frozen nets relieved of new loads, 32 new cells resized, worst slack 11.0 ps
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-0219] no hold miss on the parasitics of 14_eco_repair

Sign-off
--------

::

    SIGNOFF FAIL carob_jam_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults, record

``frozen`` failed on placement alone, with exactly the 1,232 swept gates (ports, pins, pin order, outline, clock tree and the M8 and M9 layers passed); they are now listed under except. ``goals`` failed on nets_rerouted, 5,603 against the estimate of 3,000, which counted the 2,273 nets that lose their wires but not the 1,232 nets removed with the swept gates nor the detailed router's reroutes of about 1,850 untouched neighbours; the goal stays as estimated and the miss is listed in signoff/pending. Equivalence with the patched synthesised netlist, the bench on both netlists, coverage, mutants, timing, DRC, LVS, IR drop and the partition's level passed. The run recorded its figures (``--record``); they were not committed, since R44 records the ECO through ``make``.

=====================  ==================  ==================================================
figure                 R42 (release 1.1)   R45 (ECO'd top)
=====================  ==================  ==================================================
setup at SS            +26.6 ps            +11.0 ps
hold at FF             +3.0 ps             +3.0 ps
slew and capacitance   met                 met
IR drop                1.54% VDD, 1.71%    1.54% VDD, 1.71% VSS
cell area              7,699.6 um2         7,741.0 um2
power                  240.9 mW            241.0 mW
wire length            616,881 um          629,306 um
cells added, removed   -                   1,743 added, 1,232 removed, none resized or moved
clock report at SS     593.3 ps, 91.6 ps   595.1 ps, 92.0 ps, TX launch spread 24.9 ps
=====================  ==================  ==================================================

Of the project's reports, the clock report was run on R45's layout (PASS, above). The others ran in R44.
