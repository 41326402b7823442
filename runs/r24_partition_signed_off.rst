R24 partition, ECO stage with the full TX trim: SIGNOFF PASS
=============================================================

``make abstract-jam_port`` took R21's routed partition through the ECO stage, the final stage, the GDS and the views on seven threads, with the scripts of the commit that adds this record (RTL a6cd6c0). It differs from R23 only in the trim after routing, which may now take a TX path cell down to RVT when the bit has the setup for it. The stages before the ECO are R21's.

=====================================  ==============================  ==============================
figure                                 R24                             R21
=====================================  ==============================  ==============================
placed cells after routing             27,748                          27,812
utilisation (own check)                58.0% of 9,098 um2              58.4% (sign-off's figure)
ECO: shift-mode hold buffers           6                               6
ECO: TX delay cells removed            1, before routing               1
ECO: hold buffers, others and TX       44 and 87                       44 and 151
ECO: cells new, moved or resized       623                             999
ECO: nets routed again, TX nets kept   25,596 and 1,572                26,042 and 1,126
detailed route                         0 violations                    0 violations
trim after routing                     129 cells swapped               74 cells swapped
setup WNS at SS, sign-off              +1.7 ps                         -3.1 ps (3 TX bits)
hold WNS at FF, sign-off (func/shift)  +1.9 ps / +1.9 ps               +0.25 ps / +1.0 ps
static IR drop                         0.27%                           0.27%
power at SS, workload                  5.21 mW                         5.21 mW
=====================================  ==============================  ==============================

``signoff run signoff/jam_port.toml`` ran whole. Every check passed; the run failed only on the pending row jam_port:slack, under which nothing failed any more, and on the record, which still held R17's hold slack::

    FAIL  slack        33 of 34 items passed
            fail pending/*: nothing fails under the pending row jam_port:slack: remove the row
    FAIL  record       18 of 19 items passed
            fail hold_slack_ns: 0.001888, recorded as -0.022065 (within 0.0188)

The row was removed and the run repeated with ``--record``, which wrote the partition's rows in runs/signoff.csv::

    SIGNOFF PASS jam_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    goals, faults, record
 The project's own checks on this partition ran too: the floorplan and utilisation check (58.0% against 58%), the scan shift simulation through all four chains and the four-state simulation all pass (``make check-final-floorplan-jam_port scan-sim-jam_port xsim-jam_port``).

The setup trim stage, added after this run for the top, left the partition's database as it was (no path missed setup, and the final stage wrote the same database), but the GDS was streamed out again, and its bytes differ from the first one's (the cause was not looked into). The recorded run was therefore repeated on that GDS with ``--record``, again SIGNOFF PASS, so that the top's levels check finds the partition passed on the GDS it holds.

Picture: images/jam_port_final_r24.png (cell outlines).
