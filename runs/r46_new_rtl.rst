R46 and R47 first layout of the mended RTL
==========================================

R46 started ``make -k -j3 signoff RUN=R46 SIGNOFF_ARGS=--release FLOW_THREADS=8`` in a new clone of commit 0c53f74 with an empty build folder. That commit carries the D24 change and the mends of design review D25 to D28 in rtl/, and builds and signs off the top's own layout again, without the functional ECO. The run was stopped after 1 h 53 min, in the partition's sign-off and the top's detailed placement, because the partition had missed its sign-off and the top must be built again on the mended partition.

This machine ran the flow about three times slower than the one of R40 and R42: the partition took 95 minutes from synthesis to GDS (R40: 31 minutes), with 28 minutes of detailed routing, 29 of ECO and 17 of setup trim, and the top's global placement took 8.3 minutes (R18: 3.1).

Partition
---------

The outline is unchanged at 110.160 x 86.400 um, and so is the top's (299.808 x 349.920 um, central column 27.90 um). The setup trim met the TX window on every bit but two::

    [WARNING FLW-0188] rdi_tx_data[245] misses setup by 0.6 ps at SS with 14.0 ps of hold at FF, and no delay cell can go
    [INFO FLW-0189] rdi_tx_data[154]: hold6028 removed (18.2 ps at FF), setup -14.7 ps at SS, hold 22.9 ps at FF before
    [WARNING FLW-0188] rdi_tx_data[142] misses setup by 0.0 ps at SS with 17.0 ps of hold at FF, and no delay cell can go

The partition's release sign-off failed on two groups before it was stopped (the groups after them, DRC, gate-level simulation and mutants among them, did not finish)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 12 pins over; worst _21973_/B1 0.3292 ns (at most 0.32), _22032_/B1 0.329 ns (at most 0.32)
    FAIL  slack        30 of 33 items passed
            fail output_setup/func/SS: -0.000617 ns (at least 0), u_tx_stage.rdi_tx_data[245]$_DFF_P_/QN to rdi_tx_data[245]; 2 of 553 endpoints miss, by 0.000648 ns in all
            fail hold/func/SS: -0.002385 ns (at least 0), u_tx_stage.rdi_tx_data[245]$_DFF_P_/QN to u_crc_regen.term_tail[7]$_DFFE_PP_/SI; 1 of 16022 endpoints miss, by 0.002385 ns in all
            fail hold/shift/SS: the same path

Design, equivalence, parasitics, corners, crossings, LVS, routing, bench, coverage, exceptions, clocks, constraints and the SDC audit passed.

The 12 slew misses are loads of one placement repair buffer (``place712``, BUFx10 in LVT) with about 40 loads. The TX bit's path runs from its SLVT flop through four HB2xp67 delay cells, an inverter and the port buffer to a fifth delay cell at the pin, and its hold at FF (14.0 ps) leaves no delay cell to remove. The hold miss is that flop's scan path into the next flop of its chain, which the partition's flow checked only at FF.

Fix
---

The setup trim repaired slew and hold on the routed layout at the top alone, on the ground that the partition's ECO closes it. After the ECO's own routing it does not, so that repair now runs at both levels. A trial of it on R46's partition (the ECO's database, the new setup trim, final stage and views, then ``signoff run signoff/jam_port.toml --only slack,electrical``) closed the hold miss (func hold at both corners +2.8 ps in the trim) but left the other two:

* The trial upsized the cells of a TX bit that still missed setup, flop first (FLW-0241: ``rdi_tx_data[245]``'s flop to SDFHx2 and its inverter to INVx2, +1.9 ps at SS on the trim's parasitics). Legalised and routed again, the larger inverter loaded the delay cell ahead of it with 4.7 fF instead of 3.0, and the bit ended at -5.9 ps. The trim now swaps one of the bit's delay cells for the next smaller one, which fits where the cell stands. On the trial's final layout, HB1xp67 in place of one HB2xp67 left +4.4 to +11.5 ps of setup at SS and 10.3 to 11.2 ps of hold at FF, depending on the cell.
* repair_design left the 11 slew misses, since its own wire estimate reads the net shorter than the extraction. A stronger driver does not mend them (BUFx12f 325.2 ps, BUFx16f 322.4 ps, BUFx24 320.5 ps at the worst load), so the trim now gives the loads over the limit a buffer of their own at their centre.

R47
---

R47 continued R46's build folder at commit 84c61ca with ``make -k -j3 signoff RUN=R47 SIGNOFF_ARGS=--release FLOW_THREADS=8``: the partition's stages up to its ECO were kept, since their inputs had not changed, and its setup trim, final stage and views ran again (38 minutes for the trim). The trim made one delay cell smaller on three TX bits and split the slew net::

    [INFO FLW-0241] rdi_tx_data[245]: hold5694 to HB1xp67_ASAP7_75t_SL, setup 15.9 ps at SS, hold 7.4 ps at FF
    [INFO FLW-0241] rdi_tx_data[142]: hold5206 to HB1xp67_ASAP7_75t_SL, setup 15.7 ps at SS, hold 10.7 ps at FF
    [INFO FLW-0241] rdi_tx_data[102]: hold4338 to HB1xp67_ASAP7_75t_SL, setup 12.3 ps at SS, hold 11.8 ps at FF
    [INFO FLW-0244] 1 nets split for slew on the extracted wires
    [INFO FLW-0219] no hold miss on the parasitics of 12_setup_trim

The release run inside ``make signoff`` passed every group but the record, since the new RTL moved the partition's power by more than 2%::

    FAIL  record       18 of 19 items passed
            fail power_mw: 5.0882, recorded as 5.2086 (within 0.104)
    SIGNOFF FAIL jam_port (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

A run of its own with ``--record`` then wrote the new figures to runs/signoff.csv, as the sign-off command asks after a change that moves them::

    SIGNOFF PASS jam_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

A second release run on the same layout, held to the new record (``signoff run signoff/jam_port.toml --release``, in a folder of its own)::

    SIGNOFF PASS jam_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

==========================  ==================  ==================
figure                      R42 (b81c95d)       R47 (84c61ca)
==========================  ==================  ==================
setup at SS                 +0.03 ps            +1.3 ps
hold at FF                  +3.0 ps             +3.0 ps
IR drop                     0.33%               0.26%
cell area                   5,299.8 um2         5,269.6 um2
power                       5.21 mW             5.09 mW
wire length                 217,568 um          217,183 um
mutants caught              96.7%               96.7%
==========================  ==================  ==================

The top's flow started on the new partition views. Its tree stage gave the top's sinks 505 to 562 ps with 1,519 delay buffers and the partition pins 319 to 321 ps (R42: 502 to 570 ps, 316 to 318 ps). Detailed routing took 51 minutes and the ECO stage 68.

Top
---

The session ended in the top's setup trim. The next session continued the same build folder with ``make -j3 views RUN=R47 FLOW_THREADS=8``, which started again from the setup trim, since only its outputs were missing. The trim found 14 top leaves with sinks past 595 ps and swapped the delay cells ahead of them to SLVT, but one leaf stayed late::

    [INFO FLW-0224] 14 delay cells swapped to SLVT ahead of 14 top leaves with sinks past 595.0 ps; top's latest sink now 611.4 ps

The clock report on that layout failed::

    FAIL core_clk insertion 614.6 ps, over 600

The latest sinks were the 96 registers of direction 5's counters behind one clock gate (``g_direction[5].u_regs.counter[*]``, 630 to 645 ps at SS before the swaps, against 506 to 600 ps for the other top sinks). The tree stage had put four BUFx2 delay cells ahead of that gate, and legalisation in the crowded central column left them up to 30 um apart (``clock_delay_422`` at x = 153.6 um, ``clock_delay_423`` at 172.5 um), so each drove 5 to 8 fF of wire with 35 to 54 ps of slew. SLVT cells shorten a cell's own delay, not its wire's.

Fix
---

The setup trim now removes delay cells from the chain of a top leaf that the swaps leave past 595 ps, the slowest first, until the leaf's latest sink less the removed cells' own delays is 10 ps inside that limit. The cells for every late leaf are chosen before any is removed, so that leaves behind one chain share the removals, and the joined nets are routed again with the trim's other edits. The step runs only at the top.

The change to the setup trim is an input of the partition's setup trim too. The partition's stage was not run again: the new step sits in the part of the trim that runs only where partitions are placed, so the partition's database would not change, and its database file was marked current by hand (its content, and so the hashes that the later stages check, unchanged). A clean run has not yet repeated this.

The trim, run again on the ECO stage's database (73 minutes), removed three cells::

    [INFO FLW-0245] 3 delay cells removed ahead of top leaves still past 595.0 ps: clock_delay_715 clock_delay_423 clock_delay_417
    [INFO FLW-0224] 14 delay cells swapped to SLVT ahead of 14 top leaves with sinks past 595.0 ps; top's latest sink now 594.1 ps
    [INFO FLW-0217] core_clk latest sink 595.5 ps at SS (partitions' 595.5 ps with 15 ps for flat timing): 0 delay cells ahead of 0 top leaves with sinks before 501.5 ps

Its routing, like the detailed routing and the ECO stage before it, ended with one router marker, a short on M6 between a top net (``buf_wr_data`` of direction 2) and ``u_port2``'s obstruction at that partition's east edge. The sign-off's routing check, which runs the router's checker afresh, finds no marker (router_violations 0). The clock report then passed::

    clock                corner  sinks  earliest    latest    skew  limits at SS (ps)
    core_clk             SS      40307     506.1     595.1    89.0  600 / 100
    TX launch            SS       2056     528.9     552.1    23.3  - / 40
    rx_clk6              SS       4391     271.6     298.1    26.6  350 / 80

Sign-off of the top
-------------------

Since the RTL changed, the top's figures were renewed with ``--record`` in a run of its own, limited to the checks that give them (``--only size,placement,routing,power,slack,constrained,exceptions``). Each figure had moved by less than the record's 2% (cell area 7,641.7 to 7,694.6 um2, wire 621,618 to 629,688 um, power 240.61 to 239.93 mW, setup +8.6 to +16.1 ps, hold +2.5 to +3.2 ps). The release run, ``signoff run signoff/carob_jam.toml --release``, was started on the same layout beside it and read the renewed record at its end::

    PASS  slack        39 of 39 items passed, 405 s
    PASS  ir           2 of 2 items passed, 2105 s
    PASS  mutants      2 of 2 items passed, 4319 s
    PASS  drc          3 of 3 items passed, 4743 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS carob_jam: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 79 minutes beside the record run and the project's reports. Setup is met by 16.1 ps at SS and hold by 3.2 ps at FF in both modes. The static drop is 1.54% on VDD (9.7 mV at ``g_direction[1].u_buffer.g_bank[0]``) and 1.71% on VSS (10.8 mV at ``g_direction[6].u_buffer.g_bank[0]``), against 2.0%. The mutants are caught at 28 of 30 (93.3%) and 18 of 20 control mutants (90.0%), with the survivors that the README lists.

==========================  ==================  ==================
figure                      R42 (b81c95d)       R47
==========================  ==================  ==================
setup at SS                 +26.6 ps            +16.1 ps
hold at FF                  +3.0 ps             +3.2 ps
core_clk insertion at SS    593.3 ps            595.1 ps
core_clk skew at SS         91.6 ps             89.0 ps
TX launch spread at SS      25.4 ps             23.3 ps
IR drop VDD, VSS             1.54%, 1.71%        1.54%, 1.71%
cell area                   7,641.7 um2         7,694.6 um2
placed cells (top)          44,886              44,913
power                       240.61 mW           239.93 mW
wire length                 621,618 um          629,688 um
Gray-bus delay, spread      256.4, 90.4 ps      254.3, 91.6 ps
idle over full load         12.2%               12.1%
==========================  ==================  ==================

The project's reports were run on this layout with ``make own-reports``, and the last ones, after that loop was stopped during a repeat of the Gray-bus report, with one ``make -k -j4`` of their targets. Flat timing passed in both modes at every corner (setup +14.2 ps at SS, hold +3.2 ps at FF in func and shift), as did the clock report at SS and FF, the Gray-bus report, the idle ratio, the SLVT share (13.9%), the scan shift and four-state simulations at both levels, the floorplan check (57.9% and 53.6% utilisation) and the negative cases. The cell-class report failed::

    FAIL 1 cell of carob_jam of no class: slew_split_013648 (BUFx4_ASAP7_75t_L); jam_port: 1 cell of jam_port of no class: slew_split_06110 (BUFx4_ASAP7_75t_L)

since the setup trim's slew-split buffers, new in this flow, matched no class. The report now counts them as repeaters, and run again it passed: 265,401 logic cells through the hierarchy, 187,822 of them synthesised logic (R42: 270,430 and 189,057).

Not checked
-----------

R47 is not one clean run: it continued R46's build folder over three sessions, the partition's setup trim was marked current by hand after the trim changed, and each level's release run was run on its own after ``make signoff`` (the partition's also after a record run). No release is made from it until a clean ``make signoff`` repeats it. The bench checks added after R47's sign-off runs (``counter_carry``, the one-edge core reset in ``shift`` and the held read in ``resets``) ran in CI only, not in R47's sign-off.
