R25 and R26 top, third pass: grid, tie cells, wider central column, ECO and setup trim
======================================================================================

R25 took the top from its floorplan through detailed routing and into the ECO stage on eight threads, against the views of R21's partition, and was stopped there once R24's partition was signed off, so that the top could be finished against R24's views. R26 then took the top through the tree, routing, the ECO stage, the new setup trim stage and the final stage to GDS, against R24's views, with the scripts of commit 3ba4a33 (RTL a6cd6c0; synthesis unchanged from R16). The floorplan, global placement and detailed placement of R26 are R25's, since the views enter the top's stage inputs only at the floorplan, whose database came out the same, and at the tree stage (see the weakness on this in the README).

Changes from R18, each from one of its sign-off findings or from the trials of R20:

- the die is 303.264 x 349.920 um: the top's own cells are sized at 1.35 times their synthesis area, since they grew 1.30 times in R18 (central column 31.4 um, was 24.9 um);
- M8 and M9 straps of 2 um for each rail every 6 um, and an SRAM grid with no halo above and below (R20);
- a tie cell for each load instance, 204 in all, where one TIEHIx1 had held 2,055 pins;
- the ECO stage repairs shift-mode hold in a session of its own (3 hold buffers at the top, where the partitions' inputs are left out), slew and capacitance (262 buffers in 219 nets), setup (6 cells resized) and hold (30 buffers), keeps the wires of 4,112 TX nets and routes the other 46,232 again;
- a setup trim stage after the ECO swaps cells on paths that miss setup to faster threshold voltages without moving a wire.

Stage times on eight threads (R26): tree 5.4 min, global route 19.3, detailed route 23.7, ECO 32.9, setup trim 1.4, final 1.6, GDS 0.2.

=====================================  ======================================  ======================================
figure                                 R26                                     R18
=====================================  ======================================  ======================================
die                                    303.264 x 349.920 um (106,118 um2)      296.784 x 349.920 um (103,852 um2)
top utilisation (own check)            48.5% of 15,555 um2 (target 52%)        58.3% of 13,316 um2
core_clk top sinks after balancing     449 to 508 ps at SS, 1,290 BUFx2        455 to 486 ps, 1,635 BUFx2
hold buffers, tree and global route    2,794 and 284                           -
global route                           0 overflow, 33.0% of the resources      0 overflow
setup WNS at SS, global route          -85.9 ps (retry tracker compare from    -
                                       the flit buffer's input registers)
detailed route                         0 violations                            0 violations
setup WNS at SS, before the ECO        -87.1 ps                                -
setup WNS at SS, after the ECO         -102.8 ps, TNS -1.43 ns                 -29.2 ps
setup WNS at SS, after the setup trim  -23.3 ps on one endpoint (92 cells      -
                                       swapped)
hold WNS at FF, final                  -3.1 ps on 3 SRAM read-address pins     -4.9 ps on 5 RDI outputs
=====================================  ======================================  ======================================

The ECO stage repaired setup on the parasitics of the first routing (-87.1 ps to an estimated +3.1 ps) and then routed every net but the kept TX nets again, after which the long paths from the flit buffer's input registers to the retry trackers of the partner direction read -102.8 ps. The worst of them runs through three HB4xp67 hold delay cells (340 ps at SS) on the input register's output, ahead of the tracker's compare logic. The setup trim stage, run on the routed layout with the ECO's own extraction, swapped 92 cells on those paths from RVT to LVT or from LVT to SLVT, with hold unchanged, and left one endpoint at -23.3 ps, fed from a partition output (u_port7/rx_flit_ready), whose arc the top cannot speed up.

Figures above are from the flow's logs and its final report (one SPEF a corner).

``signoff run signoff/carob_jam.toml --record`` ran whole, against R24's recorded partition run, and wrote the top's rows in runs/signoff.csv. Before it, a run of the timing group alone and one of the levels check alone settled the pending rows: the partition's recorded PASS lets levels pass, so that row was removed. Verdict lines::

    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 89 pins over; worst input5854/Y 0.523 ns (at most 0.32)
    OPEN  slack        33 of 39 items passed
            fail setup/func/SS: -0.023256 ns, u_port7/rx_flit_ready to u_release.g_group[1].age[0]
            fail hold/func/FF: -0.003074 ns, 3 of 30193 endpoints miss
            fail hold/shift/FF: -0.079399 ns, rdi_rx4_valid to u_port4/rdi_rx_valid; 1381 endpoints miss
            fail output_hold/shift/FF: -0.003647 ns, reg_ack
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.759 % (at most 2), at g_direction[4].u_buffer.g_bank[1].u_sram.u_macro
            fail drop/VSS: 3.8433 % (at most 2), at g_direction[4].u_buffer.g_bank[2].u_sram.u_macro
    PASS  drc          3 of 3 items passed, 2432 s
    SIGNOFF OPEN carob_jam (not signed off): 26 passed; open: ir, slack, electrical; not applicable:
    frozen, antenna, rebuilt, faults, record

Every other group passed: lock, placement, size, design, structure, grid, equivalence, parasitics, corners, bench, crossings, macros, power (279.0 mW at SS, 267.4 mW of it in the macros' figures), coverage, RTL, LVS, gate simulation, routing, clocks, exceptions, constraints, SDC, mutants, DRC, levels and goals. The slew misses are the BUFx2 port buffers of scan_in, whose wires cross the die to the partitions' scan inputs; the flow holds scan_in at 0 in func, and the ECO's slew repair left those nets alone. The drop, down from 11.4% and 18.2% in R18, is taken with each SRAM at 7.06 mW (see R20 and signoff/pending).

The project's own reports on R26 (``make gray-report clock-report slvt-share flat-timing xsim-carob_jam scan-sim-carob_jam idle-ratio check-final-floorplan-carob_jam``):

=====================================  ======================================  ========
report                                 R26                                     verdict
=====================================  ======================================  ========
floorplan and utilisation              48.5% of 15,555 um2 (target 52%), 35    pass
                                       chains traced
scan shift simulation                  35 chains, 75,301 flops                 pass
four-state simulation                  no control output unknown after reset   pass
Gray buses                             225.1 ps, spread 103.0 ps at SS         pass
idle ratio                             12.0% at SS                             pass
SLVT share                             15.6% of 265,023 logic cells            pass
core_clk insertion and skew            570.4 ps, skew 276.9 ps at SS           miss
flat timing                            setup -8.7 ps at SS, hold -7.1 ps at    miss
                                       SS and -5.0 ps at FF inside the
                                       partitions, shift hold -85.8 ps
=====================================  ======================================  ========

The scan shift simulation first failed to build when it ran beside the other reports under ``make -j 3``: Verilator's hierarchical build compiled the partition's model twice at once and the precompiled headers clashed. Run alone it built and passed.

Picture: images/carob_jam_final_r26.png (cell outlines).
