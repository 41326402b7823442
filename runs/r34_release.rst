R34 release 1.0 from a clean checkout
=====================================

``make -k -j3 signoff RUN=R34 SIGNOFF_ARGS=--release`` ran in a new clone of commit d4a49a5 with an empty build folder, on eight threads a level, from 01:54. With ``SIGNOFF_ARGS=--release`` the sign-off runs inside ``make signoff`` are the release runs. The checkout lay beside the locked limits, so the lock group compared them.

While the top's flow ran, the checkout was brought to commit fc9fa34, whose changes against d4a49a5 lie only in the bench, the reference model's cases, design.json's bench entry, the sign-off configurations' benches, the documents and the README. No flow stage reads any of them, and ``git diff d4a49a5 fc9fa34`` touches nothing under flow/, constraints/, rtl/ or scripts/. The top's sign-off, views and reports ran at the later commit.

Partition
---------

The partition's flow took 67 minutes to its views (03:03). Its netlist, SPEF (but for its date line), LEF and the three Liberty views equal R33's byte for byte::

    1_synth 70.86 s   5_global_place 86.32 s   8_cts 223.32 s   9_global_route 307.04 s
    10_detail_route 1142.61 s   11_eco 1405.67 s   12_setup_trim 596.61 s   6_final 70.11 s

Its release run inside ``make signoff``, at d4a49a5, ended at 03:18::

    SIGNOFF PASS jam_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The bench changed after that run, and the partition's bench is the top's testbench around the partition, so ``signoff run signoff/jam_port.toml --release --out build/signoff/jam_port_release -j 6`` ran again at fc9fa34, from 03:22 to 03:44, beside the top's flow, and ended the same way (bench 12 of 12, mutants 2 of 2, record 19 of 19, lock 2 of 2). Once the partition's rows of runs/signoff.csv had been renewed (below), the release run was made a third time at commit 8417693, the commit at which the top's sign-off also ran, from 05:58 to 06:24 on six threads, and ended ``SIGNOFF PASS jam_port: 28 passed`` again, its record group within its bounds on 19 of 19 items.

``signoff run signoff/jam_port.toml --record`` on the same database, from a separate clone of commit 3add910 on four threads (04:35 to 05:16), renewed the partition's rows of runs/signoff.csv, which still held R24's figures (setup +1.7 ps, hold +1.9 ps), with R34's: setup +2.6 ps at SS, hold +2.8 ps at FF, 5.21 mW, 217,568 um of wire. It ended ``SIGNOFF PASS jam_port: 27 passed``, the record group not applying to a run that writes it.

Top
---

The top's flow started from the partition's views at 03:03 and repeated R33 stage by stage: global routing at 03:45, detailed routing at 04:46, the ECO at 05:55 (2,500 cells new, moved or resized; 43,622 nets routed again, 4,112 TX nets and 3,013 clock nets kept; setup +8.63 ps at SS and hold -3.96 ps at FF after it, as in R32), and the setup trim at 06:31, with the same repairs as R33 (5 slew swaps, 4 scan branch cells to SLVT, 2 delay buffers ahead of each of the core and cfg multiplexers, routed in its first attempt). Its final netlist and its SPEF (but for the date line) are byte for byte R33's.

The top's release run inside ``make signoff`` ran from 06:50 to 08:05 at commit 8417693, on eight threads beside the project's own reports::

    PASS  gatesim      18 of 18 items passed
    PASS  mutants      2 of 2 items passed
    PASS  sdc          32 of 32 items passed, 4008 s
    PASS  record       19 of 19 items passed
    SIGNOFF PASS carob_jam: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The design's own bench, which now holds the shift run and the BACKLOG read during a replay, caught 28 of 30 mutants over all modules (93.3%, at least 85%) and 18 of 20 control mutants (90.0%). Setup +8.6 ps at SS, hold +2.5 ps at FF, 240.6 mW, as in R33.

Project's reports
-----------------

``make signoff`` ended with status 2 at 08:08 (``own reports failed: flat-timing clock-report``), both with R33's figures, which the pending rows give:

=====================================  ==============================
report                                 R34
=====================================  ==============================
clock report                           FAIL: core_clk insertion 603.5 ps, skew 124.6 ps, TX launch spread 67.7 ps at SS
flat timing                            FAIL: func setup -5.8 ps at SS; shift hold -90.8 ps SS, -77.0 ps TT, -66.8 ps FF
Gray bus                               PASS: 225.5 ps, 102.3 ps at SS
idle ratio                             PASS: 12.0% at SS
SLVT share                             PASS
scan shift simulation, four-state      PASS
floorplan check, cell classes          PASS: 268,273 logic cells
negative cases                         each failed as it must
=====================================  ==============================

The whole run took 6 h 14 min from an empty build folder. Both levels are signed off at release; the clock report, flat timing and the cell count stay open as rows of signoff/pending.
