Timing constraints
==================

carob-jam is timed in two modes, mission (``func``) and scan shift (``shift``), at both of its levels. The partition ``jam_port`` is hardened with its own constraints, and the top ``carob_jam`` is timed with the partition's timing views in its place. The constraints are written in ps and fF, the units of the ASAP7 Liberty files.

=========  ======  =================================
level      mode    file
=========  ======  =================================
top        func    constraints/carob_jam.func.sdc
top        shift   constraints/carob_jam.shift.sdc
partition  func    constraints/jam_port.func.sdc
partition  shift   constraints/jam_port.shift.sdc
=========  ======  =================================

The sign-off configurations of both levels name these files as their modes (the top's in signoff/carob_jam.common.toml), and each design's JSON names its ``func`` file as the flow's constraints.

Clocks
------

Every clock is defined on its input port. In ``shift`` the test clock multiplexers at the top's clock entries pass scan_clk, so the partition's shift constraints define scan_clk on both of its clock pins.

============  ==================  ===========  =================  ==============  =====
clock         port                period (ps)  setup uncertainty  hold            mode
============  ==================  ===========  =================  ==============  =====
core_clk      core_clk            941          30                 8               func
rx_clk0-7     rx_clk0 to rx_clk7  999.7        30                 8               func
rx_clk        rx_clk (partition)  999.7        30                 8               func
cfg_clk       cfg_clk             10000        300                8               func
scan_clk      scan_clk            10000        30                 8               shift
============  ==================  ===========  =================  ==============  =====

The rx_clk period is the fastest forwarded clock, 1.0 GHz + 300 ppm. No two clocks are timed against each other: every path between them is a crossing (see below). No clock group is used.

Modes
-----

Case analysis sets each mode's static inputs.

=======================  ==============  ==========
input                    func            shift
=======================  ==============  ==========
scan_en                  0               1
test_mode                0               1
scan_in                  0               timed
scan_clk                 0               clock
functional clocks        clocks          0
resets                   inputs          1
=======================  ==============  ==========

In ``shift`` the tester holds every reset released, and test_mode makes each reset synchroniser pass its pin straight through. In ``func`` the chain outputs carry the last register of each chain. The top cuts them with a false path, because the specification gives them no mission budget. The partition times them like its other boundary outputs, so its views keep their arcs.

Every cell and net is derated by 5% early and late. The ``fakeregfile_128x64`` SRAMs have a typical view only and are derated by 10% at every corner. Every input is driven by ``BUFx4_ASAP7_75t_R``, and every output drives 5 fF (10 fF on ``reg_ack`` and ``reg_rdata``). The partition's timing views give each data input a ``max_transition`` of 250 ps, so the top's repair and sign-off hold the top's long wires to it, which nothing else would limit. The partition's inputs that the top drives over long wires (``buf_rd_*``, ``flit_phase``, ``rx_flit_release``, ``core_rst_n`` and ``csr_*``) take the same driving cell in both modes, because the sign-off rules require one on every input. The partition's own checks on those inputs therefore rest on the driver's fast slew, and flat timing is the check of what the top's slower wires cost.

Top budgets
-----------

These are the specification's limits. A budget against the mean arrival is written with ``at_mean_arrival`` from the sign-off tool's support file, which names the register nearest the mean arrival of that clock once the tree is built.

=====================  =====  ==================  =================================
ports                  mode   delay (ps)          reference
=====================  =====  ==================  =================================
rdi_rx{p}_*            func   input 250 to 450    rx_clk{p} at the pin
rdi_tx{p}_*            func   output -450 to -50  core_clk at the pin
reg_* inputs, outputs  func   0 to 5000           mean arrival of cfg_clk
every timed port       shift  0 to 4000           mean arrival of scan_clk
=====================  =====  ==================  =================================

The PHY samples transmit data on core_clk 450 ps after the PLL edge, with 400 ps of setup and no hold. Against core_clk at the top's pin, whose edge is the PLL's, that is an output delay of -50 ps for setup and -450 ps for hold. The window is written against core_clk itself rather than as 400 ps against a virtual clock with 450 ps of latency, so it reads exactly as the budget states it.

Crossings and exceptions
------------------------

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 700 ps and has its hold check removed. The bounds are set between clock pairs, so a new path between two clocks is bounded too. The crossings check of the sign-off tool then holds each one to its listed scheme.

=========  ========================================  ==============  ============================
level      crossing                                  scheme          constraint
=========  ========================================  ==============  ============================
partition  Gray write pointer, rx_clk to core_clk    synchroniser    rx_clk to core_clk, 700 ps
partition  store words and lap markers               qualified       rx_clk to core_clk, 700 ps
partition  flush_req and the gap toggle              synchroniser    rx_clk to core_clk, 700 ps
partition  flush_ack and the core flush level        synchroniser    core_clk to rx_clk, 700 ps
partition  rx_rst_n                                  reset           from the port, 700 ps
top        request level, cfg_clk to core_clk        synchroniser    cfg_clk to core_clk, 700 ps
top        held direction, address and write data    qualified       cfg_clk to core_clk, 700 ps
top        acknowledge level, core_clk to cfg_clk    synchroniser    core_clk to cfg_clk, 700 ps
top        read data                                 qualified       core_clk to cfg_clk, 700 ps
top        core_rst_n, cfg_rst_n                     reset           from the ports, 700 ps
top        rx_rst_n0-7, raw to each partition        other           from the ports, 700 ps
=========  ========================================  ==============  ============================

The 700 ps bound is the one that the elastic buffer's margins assume. Synthesis merges the top bit of the Gray write pointer with the top bit of the write count, which it equals, so the crossing list names both registers. Each Gray bus must also keep its bits within 150 ps of each other. That skew is measured by the project's own report, not by these constraints.

In ``shift`` every input keeps its hold check, the RDI receive and register-port inputs too, although scan_en deselects the data pins that they reach while the tester shifts. No hold exception is taken on them, because the sign-off rules keep a clocked port's hold check (constrained, port_hold) and the locked tester timing starts the inputs at 0 ns. The partition's timing views are written from its ``func`` constraints and carry the rx capture flops' hold arcs into the top's shift analysis. At the top scan_clk reaches the capture flops through the rx multiplexers later than the top's registers, to which the tester's timing refers, so the RDI inputs need hold delay in shift. The ECO keeps the routed clock wires, and its shift session delays scan_clk ahead of the core and cfg multiplexers where the partitions' rx_clk pins take scan_clk later than their core_clk pins. The setup trim then swaps the row buffer and rx multiplexer of a late scan branch to SLVT (the branch to the top row is the slowest, design review D15) and, in its FF session, adds pairs of delay buffers ahead of the core and cfg multiplexers while the RDI inputs have less than 5 ps of hold and no other endpoint misses by more than 10 ps. Its hold repair then puts hold cells on the other endpoints that miss. This moves the top's registers, and with them the tester's reference, later than the rx side. The other ports are timed from and to registers that move with the reference, except the rx chains' scan outputs, whose hold in shift the sign-off checks like any other port's. Inside the partitions, the paths from the rx side to the core side that scan_en deselects in shift lose the same delay in flat timing. The scan shift simulation, which drives every data input with new random values around each scan_clk edge and still checks every chain bit, shows that the data does not reach the chains in shift, but it is no timing check.

Flat timing in ``shift`` (``carob_jam.flat_shift.sdc``, the project's own report) leaves two kinds of endpoint without a hold check; sign-off's own shift analysis at each level is unchanged. First, the D pin of every scan flop whose SE takes the constant 1 from the scan_en port through the netlist: such a flop takes SI in shift, and its D pin is deselected, so a hold check there times no path of shift mode. The scan shift simulation above is the evidence that the chains take SI while every data input changes. Second, the first stage of each jam_sync synchroniser (84): it takes a crossing's data from another clock domain, bounded by its ``set_max_delay`` without a hold check in ``func``; in shift both sides take scan_clk from different top branches, the stage is in no chain, and shifting does not depend on its value, since each chain flop's SI comes from the chain's previous flop or its scan_in port and scan_clk passes the test multiplexers and the clock gates' test enables whatever the gates' enables are. Both kinds keep their hold checks in ``func``. They are the ends of the rx-to-core paths inside the partitions, whose core side takes scan_clk well after its rx side at the top, so a hold check there would report misses on paths that shifting never uses. A capture cycle on scan_clk, which the specification does not define as a mode, would make those paths live (see the integration notes).

Partition budgets
-----------------

The partition's budgets are derived from the top's and stand as ``[[timing.port]]`` entries in signoff/jam_port.toml.

RDI receive
~~~~~~~~~~~

Data and rx_clk reach the partition from the top's pins through the io strip. The data passes one port buffer, and the clock passes the entry buffer and the test clock multiplexer. With OCV, from FF to SS, these are taken as follows.

==========================================  ======  ======
io strip delay                              least   most
==========================================  ======  ======
RDI data port buffer                        10 ps   40 ps
rx clock entry buffer and test multiplexer  10 ps   80 ps
==========================================  ======  ======

Measured against rx_clk at the partition's pin, the data changes at the earliest 250 + 10 - 80 = 180 ps after the edge and at the latest 450 + 40 - 10 = 480 ps after it. The window is therefore 180 to 480 ps. Its early side is the one that binds, because the capture flops' hold check sets the length of the rx tree inside the partition.

RDI transmit
~~~~~~~~~~~~

The transmit path starts at the top's core_clk pin, passes the top's clock trunk to the partition's core_clk pin, the partition's tree and TX register, and the io strip's output buffer to the top's rdi_tx pin. The top's share is budgeted as follows.

==================================================  ======  ======
top delay                                           least   most
==================================================  ======  ======
core_clk from the top's pin to the partition's pin  150 ps  300 ps
RDI transmit port buffer                            10 ps   40 ps
==================================================  ======  ======

Data must not change at the top's pin before 450 ps after the edge, so at the partition's pin it must not change before 450 - 150 - 10 = 290 ps after the partition's edge (an output delay of -290 ps). Data must be stable at the top's pin by T + 50 ps, so at the partition's pin it must be stable by T + 50 - 300 - 40 = T - 290 ps (an output delay of +290 ps). The partition's launch path (its insertion delay, the TX register's clock-to-output and its output path) must therefore take 290 ps at the least at FF and 941 - 290 - 30 = 621 ps at the most at SS. With the core_clk insertion limit of 600 ps through the hierarchy, the partition's own insertion delay is at most 300 ps at SS.

Registered boundary ports
~~~~~~~~~~~~~~~~~~~~~~~~~

``buf_*``, ``csr_*``, ``flit_phase``, ``rx_flit_ready``, ``rx_flit_release`` and ``core_rst_n`` carry core_clk registers on one side of the boundary or both. The cycle is split between the levels, each measured from the mean clock arrival at its own registers.

The top is given 450 ps and the partition the remaining 941 - 450 - 30 = 461 ps. The top's paths cross up to half the die: ``buf_rd`` from the output registers to the partner partition, ``csr_*`` and ``flit_phase`` from the central column to all eight partitions, and ``core_rst_n`` from the reset synchroniser to every core register. The partition's paths start or end at a register near the boundary, but its longest ones fan out: ``buf_rd_valid`` and ``rx_flit_release`` enable 256 flops each, and ``rx_flit_ready`` comes from the pointer compare. The partition therefore has an input and output delay of 0 to 450 ps on these ports. The least delay of 0 leaves hold to the level that captures. In mission mode the chain outputs take the same budget against the clock of their chain (core_clk for chains 0 and 1, rx_clk for chains 2 and 3).

=======================================================  =====  ===================  ==========================
ports                                                    mode   delay (ps)           reference
=======================================================  =====  ===================  ==========================
rdi_rx_*                                                 func   input 180 to 480     rx_clk at the pin
rdi_tx_*                                                 func   output -290 to 290   core_clk at the pin
buf_*, csr_*, flit_phase, rx_flit_*, core_rst_n          func   0 to 450             mean arrival of core_clk
scan_out                                                 func   output 0 to 450      mean arrival of its clock
every timed port                                         shift  0 to 4000            mean arrival of scan_clk
=======================================================  =====  ===================  ==========================

The top's own sign-off, with the partition's views, is what binds the real paths. These budgets let the partition close alone, and the top's clock tree must stay inside the latency that the transmit window assumes. The top's tree puts the partitions' core_clk pins near the 300 ps taken above. That figure serves the partition's own closure, and the top's sign-off times the real paths of the transmit window.

Sign-off configuration
----------------------

signoff/jam_port.toml and signoff/carob_jam.toml include the locked limits and add the modes, the partition's budgets, the crossing schemes and the macros. The top's settings other than its design and built files stand in signoff/carob_jam.common.toml, which signoff/carob_jam.toml includes after the limits. The SRAM is given its kit LEF and typical Liberty view, and its behavioural model rtl/macro/fakeregfile_128x64.sv. The partition is given its LEF, GDS and Liberty views from its own flow, found under the variable ``port_views`` (default build/flow/jam_port). Each view must be written in a session with one corner, from the partition's ``func`` constraints without the driving cell and with scan_en and scan_in left free, so that it neither mixes corners, counts the clock driver twice nor loses the shift arcs. Scan ports and the test inputs are listed under ``[[inserted]]``: the flow stitches the chains, and equivalence and gate simulation hold scan_en and test_mode at 0.

``signoff run --early`` holds the constraints to the limits at both levels. CI runs it on every landing, on the placed partition with its chains stitched and on the top's synthesised netlist. The early run times no parasitics.
