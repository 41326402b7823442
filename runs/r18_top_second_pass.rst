R18 top, second full pass: port buffers, shift-mode clocking, SRAM clocks above the gates
==========================================================================================

``make final-carob_jam`` took the top from its floorplan to GDS at commit 6eab657 (RTL a6cd6c0; synthesis unchanged from R16), against the views of R17's partition, written one corner a session. Changes from R16, each from one of its sign-off findings:

- the tree stage feeds each SRAM clock pin above any clock gate on its flop's branch (R16: 48 of 64 pins hung below a gate, which failed equivalence and the workload on the final netlist);
- the stream-out reads the partition's LEF, so the mirrored copies u_port4-7 land at their places in the GDS (R16: LVS not traced);
- every top port has a buffer in the io strip beside its pin, the RDI inputs' being HB4xp67 delay buffers for shift-mode hold, the TX outputs' SLVT (R16: 4,167 ports without a buffer);
- scan_clk reaches the rx multiplexers, now LVT, through an entry buffer, a spine at the die centre and a branch per row and side (R16: shift hold -368 ps at the RDI inputs);
- a chain of 11 BUFx2 at the cfg tree's root brings the cfg registers' mean arrival (236 ps before it) to the core registers' (469 ps) at SS (R16: reg_ack and the request synchroniser missed hold in shift);
- the core reset synchroniser's second stage is clocked above its leaf's balancing chain (R16: -62 ps on 18 clock-gating checks);
- the ECO stage ran: 109 cells new, moved or resized, and all 52,144 nets routed again, 0 violations.

Stage times on 8 threads: global placement 3.1 min, detailed placement 2.6, tree 5.0, global route 23.5, detailed route 29.7, ECO 42.4 (extraction, repair and the full routing), final 2.1, GDS 0.2.

=====================================  ======================================  ======================
figure                                 R18                                     R16
=====================================  ======================================  ======================
top cells after routing (no fill/tap)  44,750 and 40 macros                    40,246
logic cells through the hierarchy      266,822 (8 x 27,759 + 44,750)           260,942
port buffers                           4,274                                   none
core_clk top sinks after balancing     455 to 486 ps at SS, 1,635 BUFx2        452 to 524 ps, 1,967
die                                    296.784 x 349.920 um                    same
top utilisation (own check)            58.3% of 13,316 um2 (target 52%)        55.1%
setup WNS at SS, flow's final report   -29.2 ps, 2 clock-gating checks fed     -61.9 ps, 18 gating
                                       from u_port7/csr_ready                  checks from the reset
hold WNS at FF, flow's final report    -4.9 ps on 5 RDI outputs                -17.1 ps
detailed route, ECO                    0 violations                            0 (no ECO)
=====================================  ======================================  ======================

Sign-off first ran as two runs side by side on the same layout, every group but the DRC deck (``--only project,function,logic,layout,lvs,timing``) and the deck alone (``--only drc``), and then whole with ``--record``, which wrote the top's rows in runs/signoff.csv. Verdict lines of the split runs::

    PASS  lock, placement, size, grid, structure, design, equiv, bench, crossings, parasitics,
          corners, coverage, macros, routing, rtl, lvs, power, gatesim, mutants, clocks,
          exceptions, constrained, sdc, goals
    FAIL  electrical   7 of 13 items passed
    OPEN  slack        34 of 39 items passed
    FAIL  ir           0 of 2 items passed
    OPEN  levels       0 of 1 items passed  (the partition's run is OPEN)
    ERROR record       runs/signoff.csv has no row for carob_jam
    SIGNOFF FAIL carob_jam (not signed off): 24 passed; failed: ir, electrical, record;
          open: slack, levels; not run: drc
    FAIL  drc          3 of 4 items passed  (a pending row under which nothing failed;
          the deck ran on 210 of the die's 1,050 windows, as it draws them)

The electrical and ir rows had been taken out of signoff/pending before those runs, in the expectation that port buffers and a passing workload would clear them; they went back with the figures below, the drc row came out, and the whole run followed::

    OPEN  electrical   7 of 13 items passed
    OPEN  slack        34 of 39 items passed
    OPEN  ir           0 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  levels       0 of 1 items passed
    SIGNOFF OPEN carob_jam (not signed off): 25 passed; open: ir, slack, electrical, levels

The whole run took 45 minutes on 8 threads, most of it in the timing audit, which is single-threaded. Power on the final netlist is 280.2 mW for the top with its partitions.

What the top's run settled: equivalence with the synthesised netlist and with the RTL, LVS, routing, the bench on both netlists from every start (gatesim 16 of 16) and power on the final netlist all pass; the electrical check's port-buffer item passes. What it found:

- Static IR drop of 11.4% on VDD and 18.2% on VSS (limit 2%), worst at the SRAMs of the top and bottom rows, with the bump feed points of power.sources. This is the first figure, since R16's workload failed.
- Slew: one TIEHIx1 holds 2,055 pins across the die (127 ns at SS at the cfg reset synchroniser), and 204 pins at SS exceed 320 ps where port buffers and scan links drive long routed wires; the ECO stage repairs hold only, so wires longer after routing than estimated keep their drivers.
- Setup -29.2 ps at SS on a clock-gating check fed from a partition's csr_ready through two long wires (121 and 119 ps); the reset's gating checks are met.
- Hold at FF -4.9 ps on 5 RDI outputs (from the partition's TX window).
- Shift-mode hold at FF on 1,679 endpoints: the RDI inputs by up to 72 ps (the placed estimate was 17 ps; the scan_clk branches are long routed wires), the partitions' scan inputs by up to 105 ps, and cfg-to-core paths in the register port by up to 65 ps.

The project's own checks on this layout, with R17's partition:

- floorplan check: passes on outline, macros, keep-outs, rows and taps, pins and the 35 chains, and misses utilisation (58.3% against 52%); the port-buffer cells and clock delay chains took the top's cell area 6% over R16's;
- scan shift simulation: passes, 35 chains, all 75,301 scan flops, 11,481 shift cycles;
- four-state simulation: passes, every control output known after reset in all 409 samples;
- Gray-bus report: passes on every copy (145.1 ps and 57.4 ps at SS, 68.2 and 26.0 ps at FF);
- clock report: core_clk 563.7 ps insertion at SS (limit 600) but 244.7 ps skew (limit 100): top registers from 319.0 ps, where the one register moved ahead of its balanced leaf is the core reset synchroniser's second stage (the report does not name the earliest sink), and the partitions' pins 48 ps apart between rows; rx_clk 304 ps and 29 ps on every port;
- idle ratio: 11.9% at SS (limit 15%; partitions 10.8%, the top's own cells 17.2%);
- SLVT share: 15.8% of 266,822 cells (limit 28%);
- flat timing: func setup -98.2 ps at SS on the register bus into the partitions, which timing against the views did not show; hold -22.3 ps at FF (the partitions' TX window); shift hold down to -125.6 ps at SS; and in shift 767 endpoints unconstrained from scan_en, which the flat shift constraints give no input delay.
