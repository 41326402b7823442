R32 release 1.0
===============

``make -k -j3 signoff RUN=R32`` ran in a clean checkout of commit b43a1d6 with an empty build folder, on eight threads a level, from 11:35 on a newly installed machine. Against R31 the flow adds the setup trim's repair of slew and hold on the routed layout, which routes again only the nets whose cells it changed. The checkout lay beside the locked limits, so the lock group compared them in every run below.

Partition
---------

The partition's run repeated R31 stage by stage: 10 shift-mode and 385 func hold buffers in the ECO, 24,227 nets routed again with 1,421 TX nets and 1,515 clock nets keeping their wires, and the setup trim's removal of one delay cell from ``rdi_tx_data[164]``. The new repair after routing found no hold or slew miss and changed nothing. The partition's database, views and figures equal R31's.

The partition reached its views at 13:06 and its sign-off run inside ``make signoff`` ended at 13:37::

    SIGNOFF PASS jam_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/jam_port.toml --release --out build/signoff/jam_port_release`` then took 18.7 minutes on eight threads, beside the top's flow, and ended the same way, with the record group within its bounds (19 of 19 items) and the lock group passed (2 of 2).

=====================================  ==============================
figure, partition                      R32
=====================================  ==============================
setup WNS at SS, func                  +2.6 ps
hold WNS at FF, func                   +2.8 ps
hold WNS at FF, shift                  +4.3 ps
placed cells                           28,009
utilisation (sign-off)                 58.7%
power at SS, workload                  5.21 mW
static drop                            0.28%
core_clk latency at SS (mean)          239.5 ps
rx_clk latency at SS (mean)            227.1 ps
mutants killed                         96.7%
lines and branches covered             100%, 100%
=====================================  ==============================

Top
---

The top's run repeated R30's up to its ECO: the tree stage padded the top's sinks to 485-549 ps with 1,287 BUFx2 cells and put the partitions' core_clk pins at 303-305 ps (estimates at SS), hold repair at the tree stage inserted 2,667 buffers, global routing ended without overflow with hold at -3.6 ps at FF, and the ECO inserted 132 slew buffers and 204 hold buffers and routed 43,622 nets again while 4,112 TX nets and 3,013 clock nets kept their wires. After the ECO, setup was met at SS and hold missed by 4.0 ps at FF on scan inputs fed straight from the previous flop.

The setup trim's new repair after routing then buffered 68 slew nets with 63 cells and inserted 17 hold buffers, and routed 898 nets again. The router came down from 4,187 violations to 68 in three iterations and then stopped on a flop pin that had lost its access point::

    [INFO FLW-0192] slew and hold repaired after routing: 80 cells more, 898 nets to route again
    [ERROR DRT-1231] Pin g_direction\[1\].u_read_path.output_inverted\[218\]$_DFFE_PP_/D does not have access point

This is the fault that made the ECO keep its full reroute (R28). The repair was withdrawn (commit b23315d), the checkout was brought to that commit, and ``make -k -j3 signoff RUN=R32`` was started again at 17:02. The partition's setup trim was run again and gave the same database, so its final stage, its views and every top stage up to the setup trim were kept. The top's setup trim then changed nothing and left hold at -4.0 ps at FF.

The top's sign-off run inside ``make signoff`` started at 17:48. Its timing reports (build/signoff/carob_jam/timing) read::

    func  SS  setup +8.6 ps
    func  FF  hold  -4.0 ps   g_direction[1].u_buffer.input_data[116]/SI and 4 more scan inputs
    shift SS  hold  -17.4 ps  scan_in[34] to u_reg_port.held_address[9]
    shift FF  hold  -19.8 ps  rdi_rx0_data[237] into u_port0
    max slew at SS  30 pins, worst u_port7/csr_wdata[29] 0.374 ns against 0.250

The groups that had ended when this record was written passed: lock, placement, size, design, structure, grid, crossings, bench (21 items), equiv, parasitics, corners, coverage, power, lvs, routing, ir (1.73% VDD, 1.87% VSS), rtl, macros and gatesim. The run's verdict line is given in the README once it ends; with the misses above it cannot pass, and its record group compares against R26's figures, since no run with ``--record`` was made. Neither ``--record`` nor ``--release`` was run on the top.

The project's reports that had ended:

=====================================  ==============================  ==============================
figure, top                            R32                             R29
=====================================  ==============================  ==============================
core_clk insertion at SS               602.5 ps (limit 600)            642.7 ps
core_clk skew at SS                    124.6 ps (limit 100)            167.3 ps
TX launch spread at SS                 67.7 ps (budget 40)             75.9 ps
SRAM clock pins at SS                  485.4 to 534.0 ps               482.3 to 642.7 ps
partition rows at SS, earliest sink    506.7 to 550.3 ps               -
rx_clk insertion, skew at SS           301.0 ps, 28.7 ps               292.0 ps, 53.6 ps
flat setup at SS, func                 -5.8 ps                         -7.6 ps
flat hold at FF, func                  -4.0 ps                         -16.5 ps
flat hold, shift                       -47.1 ps SS, -42.7 ps FF        -43.7 ps SS, -56.7 ps FF
Gray bus at SS, delay and spread       225.5 ps, 102.3 ps              226.9 ps, 109.5 ps
idle over full load at SS              12.0%                           12.1%
static drop, VDD and VSS               1.73%, 1.87%                    1.54%, 1.72%
=====================================  ==============================  ==============================

The flat shift-mode miss lies inside the partitions, from the rx side's ``store_data`` to the core side's ``read_data``: at the top, scan_clk reaches that capture flop 142 ps after the launch flop at SS (610.6 against 468.2 ps), while the partition alone is closed with one scan_clk on both clock pins. The flat func setup miss runs from u_port0's Gray-pointer synchroniser through ``rx_flit_ready`` to ``u_release.g_group[0].age[0]``; the views read it as met.
