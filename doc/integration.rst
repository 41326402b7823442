carob-jam integration notes
===========================

``carob_jam`` is placed in the chip as one hard block on ASAP7. It holds the eight port partitions ``jam_port`` (``u_port0`` to ``u_port7``), the 32 flit buffer SRAMs and the top's own logic, and it has one supply domain (VDD, VSS). Ports 0-3 face die A on the west edge, ports 4-7 face die B on the east edge, and the chip's PLL, the management controller and the tester connect on the north edge. What is seen at the pins is specified in the interface document (carob-jam interface, sections Top ports and Registers), and the behaviour behind it in the specification.

These notes give what was built and measured. Each measured figure names its run. R32 rebuilt both levels from a clean checkout. Its sign-off of ``jam_port`` ended SIGNOFF PASS, and the top was not signed off (see Not signed off). The outline, pins, power grid, bumps and clock tree of the top come from R32's build. R33 continued R32's build with the same partition and kept every stage of the top before the setup trim, which now repairs slew and hold on the routed top. The top's port timing, its mean clock arrivals, its reset recovery, its insertion delay and skew, its flat timing, the Gray bus, the cell counts, the views and the sign-off figures under Not signed off come from R33. The run table and the run records are in Runs. Figures that rest on estimates are listed under Estimates, and what R28 and R29 changed at the block's boundary is summarised under Changes at R28 and R29.

========================  ================================================================  ========
item                      value                                                             run
========================  ================================================================  ========
outline                   299.808 x 349.920 um (104,909 um2), height over width 1.167       R33
core                      2.16 um inside the outline on every side                          R32
partition ``jam_port``    110.16 x 86.40 um, eight copies, ports 4-7 mirrored (MY)          R32
logic cells               268,273 (top 44,201, each partition 28,009)                       R33
macros                    32 ``fakeregfile_128x64`` two-port SRAMs, four for each port      R32
signal pins               4,288 (4,112 RDI, 16 rx clock and reset, 160 on the north edge)   R32
``MATCH_RULES``           4                                                                 R32
RX pin to partner TX pin  28.02 core cycles worst case, zero delay, no replay (limit 33)    R33
throughput                2,045.5 Gb/s over eight ports, workload run (limit 2,000)         R33
========================  ================================================================  ========

Outline and pins
----------------

The origin is the outline's lower left corner, with the block in orientation R0. Each of the four rows holds one partner pair: partition p at the west edge, its 2 x 2 SRAM block, the central column, the partner's SRAM block and the mirrored partition p+4 at the east edge. Ports 0 and 4 are in the north row, ports 3 and 7 in the south row. The central column is 27.90 um wide between the SRAM halos, and an io strip of 2.592 um along the west and east edges holds the top's port buffers and the rx clock entries (R32).

==========  =====================  ==========================================
ports       row (y, um)            partitions (x, um)
==========  =====================  ==========================================
0 and 4     261.36 to 347.76       4.752 to 114.912 and 184.896 to 295.056
1 and 5     174.96 to 261.36       as above
2 and 6     88.56 to 174.96        as above
3 and 7     2.16 to 88.56          as above
==========  =====================  ==========================================

Pin sides and order
~~~~~~~~~~~~~~~~~~~

The RDI pins of port p are on M4, at the west edge (x = 0) for ports 0-3 and at the east edge (x = 299.808 um) for ports 4-7, inside port p's row. Within a row the transmit group is lowest, the port's rx_clk and rx_rst_n are in the middle and the receive group is highest. Inside each group the bits run from bit 0 at the south end to bit 255, with the valid pin last, at a pitch of 0.096 um. Pins are 0.024 um wide and 0.084 um deep.

====  ====  ====================  =========  ===========  ====================
port  edge  rdi_tx{p} (y, um)     rx_clk{p}  rx_rst_n{p}  rdi_rx{p} (y, um)
====  ====  ====================  =========  ===========  ====================
0     west  270.012 to 294.588    303.420    303.516      314.556 to 339.132
1     west  183.612 to 208.188    217.020    217.116      228.156 to 252.732
2     west  97.212 to 121.788     132.924    133.020      141.756 to 166.332
3     west  10.812 to 35.388      46.524     46.620       55.356 to 79.932
4     east  270.012 to 294.588    303.324    303.420      314.460 to 339.036
5     east  183.612 to 208.188    216.924    217.020      228.060 to 252.636
6     east  97.212 to 121.788     132.828    132.924      141.660 to 166.236
7     east  10.812 to 35.388      46.428     46.524       55.260 to 79.836
====  ====  ====================  =========  ===========  ====================

The other 160 pins are on M5 at the north edge (y = 349.920 um), in one group from x = 145.404 um to 160.668 um at a pitch of 0.096 um. From west to east they are in name order: cfg_clk, cfg_rst_n, core_clk, core_rst_n, reg_ack, reg_addr[0] to [15], reg_rdata[0] to [31], reg_req, reg_wdata[0] to [31], reg_write, scan_clk, scan_en, scan_in[0] to [34], scan_out[0] to [34] and test_mode. All positions are read from R32's routed database.

Every port has a buffer of its own beside its pin, in the io strip for the west and east pins, so the chip sees one cell at the pin. The clock ports, test_mode and scan_en are the exceptions. Each clock pin drives its test multiplexer directly (scan_clk its entry buffer and, through the setup trim's delay cells, the core and cfg multiplexers), and test_mode and scan_en drive their loads without a port buffer. The block is timed with each input driven by ``BUFx4_ASAP7_75t_R`` and each output loaded with 5 fF (10 fF on ``reg_ack`` and ``reg_rdata``). That load allows only a short wire, so the chip should buffer the RDI and register outputs at the block's edge.

Routing layers
~~~~~~~~~~~~~~

The block uses every layer from M1 to M9 over its whole area and leaves none free for chip routing. Chip signals reach it only at its edge pins, and power only on its M9 straps.

=====  ====================================================  =============================  ==============
layer  top                                                   partition                      R32 top wiring
=====  ====================================================  =============================  ==============
M1     cell pins and rails                                   cell pins and rails            0 um
M2     signals and rails                                     signals and rails              66,661 um
M3     signals                                               signals                        168,646 um
M4     signals, west and east pins                           signals, pins                  120,468 um
M5     signals, north pins, straps every 5.4 um (1)          signals, straps every 5.4 um   126,431 um
M6     signals, straps every 5.4 um                          signals, straps as its pins    104,055 um
M7     signals, straps every 10.8 um                         not used                       69,219 um
M8     power mesh only                                       not used                       0 um
M9     power mesh only, the block's supply pins              not used                       0 um
=====  ====================================================  =============================  ==============

(1) and one more pair of M5 straps just inside the central column's east row ends (from commit b81c95d; not in the R32 wiring figures).

The partition's abstract blocks M1 to M6 over its outline, so the top routes over the partitions on M7 alone.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

M8 and M9 carry a mesh of 2 um straps at 1 um spacing, one strap of each rail every 6 um, over the core area. The straps cover about two thirds of both layers. The M9 straps are the block's VDD and VSS pins.

=====  ==========  ========  ================================  ================================  ======
layer  direction   width     VDD strap centres                 VSS strap centres                 run
=====  ==========  ========  ================================  ================================  ======
M9     vertical    2 um      x = 6.16 + 6k um, 49 straps       x = 3.16 + 6k um, 50 straps       R32
M8     horizontal  2 um      y = 10.16 + 6k um, 57 straps      y = 7.16 + 6k um, 57 straps       R32
M7     vertical    0.544 um  every 10.8 um, 29 straps          every 10.8 um, 28 straps          R32
=====  ==========  ========  ================================  ================================  ======

The static drop was analysed with the supply fed at the chip's bumps, 50 um apart for each rail, with VSS offset from VDD by half a pitch in both directions. The bump array is assumed placed against the block as in the table below, which gives the bump centres from the block's origin. Each bump feeds the grid as its 16 um pad, at five points 4 um apart along every M9 strap of its own rail under the pad (two or three straps). ``make bump-sources`` writes the points from the top's final layout (560 for VDD and 490 for VSS in R32), and the top's sign-off configurations hold them as their [power] sources in signoff/carob_jam.common.toml.

====  =====  ================================  ======================================  ======
rail  bumps  x (um)                            y (um)                                  run
====  =====  ================================  ======================================  ======
VDD   42     25 + 50k, from 25 to 275          12.5 + 50k, from 12.5 to 312.5          R32
VSS   35     50 + 50k, from 50 to 250          37.5 + 50k, from 37.5 to 337.5          R32
====  =====  ================================  ======================================  ======

The drop figures under Power hold for this placement of the array only. Both rails need a row of bumps within 12.5 um of the block's top edge, over the SRAMs of the north row. With the rows 25 um higher, VSS read 2.18% there on R26's layout (R27). With bumps placed elsewhere the drop must be run again from the chip's own bump map.

Clocks
------

Every clock enters through a test clock multiplexer, which passes the functional clock while ``test_mode`` is low and scan_clk while it is high. The multiplexers are plain and-or gates, so ``test_mode`` must change only while the clocks that they switch are held low. No two clocks are timed against each other. Every crossing is bounded at 700 ps and passes a synchroniser or is qualified by one (Timing constraints, section Crossings and exceptions).

==========  ============================  ==============================================  =========  ==================
clock       pin                           entry in the block                              period     uncertainty
==========  ============================  ==============================================  =========  ==================
core_clk    north, x = 145.596 um         multiplexer, entry buffer, spine buffer at      0.941 ns   30 ps setup, 8 ps
                                          the die's centre, a buffer for each pair of
                                          rows and one for each row on the central
                                          column, and from each row buffer a gated
                                          tap, a free tap and a feed for each
                                          partition, level with its core_clk pin
rx_clk{p}   port p's edge, in its row     multiplexer in the io strip beside partition    0.9997 ns  30 ps setup, 8 ps
                                          p's rx_clk pin
cfg_clk     north, x = 145.404 um         multiplexer, then 15 BUFx2 delay cells at the   10 ns      300 ps setup, 8 ps
                                          root of its tree (R32)
scan_clk    north, x = 153.756 um         entry buffer, spine buffer, a branch buffer     10 ns      30 ps setup, 8 ps
                                          for each row and side to the rx multiplexers,
                                          and the core and cfg multiplexers, through
                                          any BUFx2 delay cells that the ECO or the
                                          setup trim adds
==========  ============================  ==============================================  =========  ==================

In shift the ECO may put a chain of BUFx2 delay cells on scan_clk ahead of the core and cfg multiplexers, so that the partitions' core_clk pins do not take scan_clk earlier than their rx_clk pins (carob-jam specification, section Clock gating, trees and hold delay). The ECO added none in R32, whose ECO R33 kept. After routing, the setup trim may add cells there as well, so that the top's registers, to which the tester's timing is referred, do not take scan_clk earlier than the partitions' rx side. The number of cells is set on the routed layout. In R33 the setup trim put two BUFx2 ahead of each of the two multiplexers (``u_core_clock_mux.u_select`` and ``u_cfg_clock_mux.u_select``), which take the top's registers 18.6 ps later in shift against the partitions' rx side.

The chip delivers the clocks as follows.

* core_clk comes from the chip PLL at 1.0625 GHz. Its edge at the block's core_clk pin is the reference of the RDI transmit window. The PHY's TX FIFO must be clocked 450 ps after that edge. The requirement states the 450 ps against the PLL, and the constraints take the edge at this pin as the PLL's. If the chip's tree puts latency between the PLL and this pin, the PHY's clock must carry the same latency plus 450 ps.
* rx_clk{p} is port p's forwarded clock, recovered by PHY p at 1.0 GHz +/-300 ppm and routed with that port's RDI data. The receive window is stated at the block's pins, so the chip's routing from the PHY must keep clock and data inside it. The elastic buffer's depth is derived for this frequency range against core_clk at 1.0625 GHz (carob-jam specification, section Elastic buffer).
* cfg_clk comes from the management controller at 100 MHz.
* scan_clk comes from the tester at 100 MHz and is used in scan shift only. It is held low in mission mode, and the functional clocks are held low in shift.

A port whose rx_clk does not run stays in its flush after a core reset (STATUS bit 0 of that port) and takes no part in the joint release, so the other ports run on without it.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The project's clock report measures these on the routed top, through the hierarchy from the block's clock pins, with extracted parasitics. The limits are the specification's and apply at SS.

=======================  ======  ====================  ======  ====================  ======  ===========  ======
sinks                    count   SS range (ps)         skew    FF range (ps)         skew    limit at SS  run
=======================  ======  ====================  ======  ====================  ======  ===========  ======
core_clk, all            40,279  478.9 to 603.5        124.6   302.0 to 402.1        100.1   600, 100 ps  R33
core_clk, top registers  11,423  478.9 to 556.3        77.4    305.8 to 350.3        44.5    none         R33
core_clk, SRAM pins      96      486.3 to 535.1        48.7    302.0 to 331.6        29.6    none         R33
core_clk, partitions     3,595   507.7 to 603.5        52.3    329.6 to 402.1        33.5    none         R33
core_clk, TX launch      2,056   507.7 to 575.4        67.7    340.3 to 402.1        61.8    40 ps        R33
rx_clk0 to rx_clk7       4,391   260.8 to 300.3        28.8    153.6 to 173.7        16.8    350, 80 ps   R33
rx capture flops         257     262.3 to 286.9        13.9    156.6 to 172.1        12.2    none         R33
=======================  ======  ====================  ======  ====================  ======  ===========  ======

The partition and rx rows give the range over all copies and the worst skew within one copy. The TX launch row covers the 257 TX flops of every port, and its skew is the spread over all eight ports (24.2 ps within one port at SS). Every partition has the same tree, so the spread of their earliest sinks at SS (507.7 ps in ``u_port6`` to 551.2 ps in ``u_port1``) is the spread of the top's tree at the partitions' core_clk pins, 43.5 ps. The eight feeds are alike, and the tree stage put the eight pins within 2 ps of each other on placed estimates, so the spread comes from routing. It follows no row order. The latest sink is a register of ``u_port1`` at 603.5 ps, and the earliest a flit buffer register of ``g_direction[3]`` at 478.9 ps. Each SRAM clock pin, driven by a buffer beside it, takes the clock within the range of the top's registers at SS. No top register is clocked ahead of its balanced leaf any longer, since the core reset fans out from a stage in each region (see Resets). The rx multiplexers of ports 0 and 4 are SLVT since the setup trim of R33, which swapped them for hold in shift, so rx_clk0 and rx_clk4 reach their earliest sinks about 10 ps before the other six (260.8 and 261.4 ps at SS, against 270.9 to 271.5 ps).

The port budgets that are written against a mean arrival take these references. They come from the sign-off runs, in which the top sees its partitions through their timing views.

=========================================  ========  ========  ======
mean clock arrival                         SS        FF        run
=========================================  ========  ========  ======
core_clk at the top's registers            471.5 ps  301.0 ps  R33
cfg_clk at the cfg registers               437.8 ps  244.6 ps  R33
scan_clk at the top's registers, shift     524.6 ps  328.3 ps  R33
core_clk inside a partition, from its pin  239.5 ps  142.9 ps  R32
rx_clk inside a partition, from its pin    227.1 ps  132.0 ps  R32
=========================================  ========  ========  ======

No run reports the insertion delay of cfg_clk or scan_clk from the pin to every sink.

Each partition's Gray write pointer (5 bits, rx_clk to core_clk) was measured on every copy in the routed top, and every copy reads the same. The worst bit takes 225.5 ps and the bits spread by 102.3 ps at SS (102.3 ps and 43.5 ps at FF), against limits of 700 ps and 150 ps (R33).

Port timing
-----------

The budgets are the specification's (Timing constraints, section Top budgets), and the slacks are the worst that the sign-off run reported for each interface over the three corners. The modes are ``func`` and ``shift``. Capture under ``test_mode`` is not a timed mode.

=======================  =====  =====================  ==========================  ========================  ================================================  ======
ports                    mode   budget                 reference                   setup slack               hold slack                                        run
=======================  =====  =====================  ==========================  ========================  ================================================  ======
rdi_rx{p}_data, _valid   func   input 250 to 450 ps    rx_clk{p} at the pin        +373.8 ps at SS           +183.0 ps at SS, +183.4 ps at FF                  R33
rdi_tx{p}_data, _valid   func   output -450 to -50 ps  core_clk at the pin         +16.1 ps at SS            +22.4 ps at FF                                    R33
reg_* inputs             func   input 0 to 5 ns        mean arrival of cfg_clk     +4.43 ns at SS            +9.6 ps at FF (reg_wdata[18])                     R33
reg_ack, reg_rdata       func   output 0 to 5 ns       mean arrival of cfg_clk     +4.43 ns at SS            +63.3 ps at FF (reg_rdata[28])                    R33
scan_in                  shift  input 0 to 4 ns        mean arrival of scan_clk    +5.04 ns at SS            +47.3 ps at FF                                    R33
scan_out                 shift  output 0 to 4 ns       mean arrival of scan_clk    +5.39 ns at SS            +36.7 ps at FF                                    R33
rdi_rx, reg inputs       shift  input 0 to 4 ns        mean arrival of scan_clk    +5.48 ns at SS            +13.8 ps at FF (rdi_rx0_data[237])                R33
rdi_tx, reg outputs      shift  output 0 to 4 ns       mean arrival of scan_clk    +5.53 ns at SS            +10.4 ps at FF (reg_rdata[28])                    R33
=======================  =====  =====================  ==========================  ========================  ================================================  ======

The RDI transmit slacks set how far the PHY's clock may move from 450 ps after the edge at the block's core_clk pin. As built in R33 it may come up to 16.1 ps early (setup at SS) or 22.4 ps late (hold at FF), beyond the 30 ps and 8 ps of uncertainty already taken. The RDI receive data may change as early as 183.0 ps before the stated 250 ps and as late as 373.8 ps after the stated 450 ps, both at SS. A budget against a mean arrival moves, at the pins, by that arrival. A register input may therefore arrive up to 5.438 ns after the cfg_clk edge at the pin at SS, and must not change until 244.6 ps after that edge at FF.

In mission mode ``test_mode``, ``scan_en``, ``scan_in`` and scan_clk must be held low. The chain outputs are not timed in that mode.

Resets
------

Each domain has its own active-low reset input, asserted asynchronously and released through its own synchroniser. The logic behind the synchronisers is reset synchronously, so each domain's clock must run while its reset is asserted.

===========  ============  =======================  ============================================================================
input        pin           synchroniser             release
===========  ============  =======================  ============================================================================
core_rst_n   north         two core_clk stages      The synchroniser is followed by one register stage for each region of
                                                    the top (the central logic, and each direction with its partition) and
                                                    a register at each partition's boundary, so the top's registers see the
                                                    reset released after three core_clk edges and the partitions' after
                                                    four. That is one edge later than in R26.
cfg_rst_n    north         two cfg_clk stages       after two cfg_clk edges
rx_rst_n{p}  port p's row  two rx_clk stages,       after two rx_clk edges, and the port then waits for an idle cycle
                           inside partition p
===========  ============  =======================  ============================================================================

Each pin is bounded at 700 ps to its first stage and has no removal check. The core reset's worst recovery slack is +458.8 ps at SS, at a region's reset stage (R33), and the rx reset's +659.2 ps inside the partition (R32).

At power-up core_rst_n must be asserted while core_clk and every rx_clk run. In the first 10 core_clk cycles of the power-up reset ``rdi_tx{p}_valid`` may be high, with any data, because the transmit stage's state is random until its reset history has filled. The PHY must not pass rdi_tx on before. The write side of each elastic buffer has no reset of its own and takes its first known state from the core reset, through a synchroniser. The testbench powers up as follows, and this is the only power-up sequence that it runs. Every reset is held low with every clock running for 50 ns, cfg_rst_n is released, each rx_rst_n is released at its next rx_clk edge, and core_rst_n is released about 20 ns later. The first flits arrive at least 40 core cycles after that. The bench also exercises core resets of 4, 10 and 100 cycles, rx resets of 12 rx cycles in the middle of a flit and a cfg reset during a write. The specification sets no other order between the domains.

After rx_rst_n{p} ends, and after every core reset, port p ignores received beats until its flush has completed and it has then sampled ``rdi_rx{p}_valid`` low. The flush completes at most 27 rx_clk cycles after rx_rst_n{p} falls or core_rst_n rises, so the PHY must leave its idle rx_clk cycle after that, and after rx_rst_n{p} has been high for two rx_clk edges. A flit that starts before that cycle is dropped whole, and framing starts with the next flit. Valid may drop only between flits.

Each reset alone has this effect at the ports (carob-jam specification, section Resets of one domain). No port accepts a transfer while the logic behind it is in reset.

=============  ==================================================================================================================================
reset          at the ports
=============  ==================================================================================================================================
rx_rst_n{p}    Beats on rdi_rx{p} are ignored, and port p's elastic buffer flushes. Flits of port p that were not released are lost and never leave on partner port p^4. A flit already being read leaves with its unread halves bad. After the flush, ACK and NAK flits from port p leave bad until a good SEQ flit has passed. The other seven ports and the register port run on, and STATUS of port p shows the flush until it completes.
core_rst_n     Every rdi_tx port finishes a flit in progress through beat 7, with zero data and bad CRC in the halves not yet sent, and then holds valid low. A core reset that lasts eight cycles clears valid without waiting for beat 7. Every rx port flushes and, after the reset, waits for an idle cycle. A register request is not acknowledged until the reset ends and is then served, with every register at its reset value.
cfg_rst_n      reg_ack goes low and stays low. A request in flight completes in the core domain and its acknowledge is discarded. A request in the first cfg_clk cycle after the reset waits two cycles for the synchroniser and is then served. Flits are not affected.
=============  ==================================================================================================================================

Scan
----

The block has 35 scan chains, and no chain crosses a clock domain. Chain c of port p is on ``scan_in[4p+c]`` and ``scan_out[4p+c]``. Every chain is clocked by scan_clk in shift. The SRAMs are in no chain and have no test of their own.

=============  ============================  ==========================  ================  ======
chains         ports                         functional domain           flops per chain   run
=============  ============================  ==========================  ================  ======
0 and 1 of p   scan_in/out[4p], [4p+1]       core_clk, in partition p    1,794 and 1,794   R32
2 and 3 of p   scan_in/out[4p+2], [4p+3]     rx_clk{p}, in partition p   2,194 and 2,193   R32
32 and 33      scan_in/out[32], [33]         core_clk, top               5,706 and 5,705   R32
34             scan_in/out[34]               cfg_clk, top                84                R32
=============  ============================  ==========================  ================  ======

The chains hold 75,295 flops in all (R32). The synchroniser and core reset stages stay out of the chains (15 flops at the top and 11 in each partition). The chain lengths are those of the scan stage. Each flop's scan input is fed from the previous flop's inverted output (QN), so data is inverted at every stage of a chain.

``test_mode`` is static for the whole test. It selects scan_clk at every clock entry and makes every reset synchroniser and core reset stage pass its pin straight through, so the tester holds the resets, released (high) while it shifts. ``scan_en`` high selects the scan input of every scan flop and opens every clock gate through its test enable, so every register is clocked in shift. scan_clk runs at 100 MHz at most, with scan_in driven 0 to 4 ns and scan_out sampled 0 to 4 ns after the mean arrival of scan_clk (524.6 ps at SS in R33). The longest chain (32) takes 5,706 cycles, or 57.1 us, to load. The functional inputs are timed in shift too, against the same budget. R29 and R32 missed hold there, and R33 meets it by 13.8 ps at FF on the RDI inputs of port 0 (see Port timing). In R33 that margin comes from the scan_clk delay cells ahead of the core and cfg multiplexers (see Clocks).

The shift simulation through every chain, with every data input driven at random around each scan_clk edge, passes on R33's netlists of both levels.

Capture is not a specified mode. A capture cycle on scan_clk (``test_mode`` high, ``scan_en`` low) is not constrained. The bench's ``shift`` run operates the design in that state, on RTL and on the netlists without delays, which checks its function but not its timing, so the chip's test engineer cannot rely on a capture cycle as built. At the top, scan_clk reaches a partition's core side 186 ps after its rx side at SS (R33), part of it from the setup trim's delay ahead of the core and cfg multiplexers. The paths from the rx side's ``store_data`` to the core side's ``read_data``, which scan_en deselects in shift, miss hold in flat timing by up to 90.8 ps at SS (R33, see Not signed off). In a capture cycle on scan_clk those paths are live, and the misses would be real hold failures. Since release 1.0 (commit 4c61623), flat timing in shift leaves those D pins, and the synchronisers' first stages, without a hold check, since in shift they time no path (see the specification's constraints); that does not make a capture cycle safe.

Power
-----

The block has one supply, VDD and VSS, at 0.63 V at SS. The specification allows a static drop of 2.5% of each rail inside the block, from the bumps to every cell, and shares it between the levels because their drops add. The analysis feeds each rail at the bump points above as ideal sources, so any drop in the chip's package and bumps is outside these figures and must be budgeted by the chip.

=======================================  ======  ================  ================  ======
level                                    limit   VDD               VSS               run
=======================================  ======  ================  ================  ======
top, bumps to partition pins and cells   2.0%    1.65%             1.87%             R33
partition, inside                        0.5%    0.28% (1.73 mV)   0.22% (1.41 mV)   R32
=======================================  ======  ================  ================  ======

In R32 the top's worst drop on both rails was in the north row at the east edge of the central column, beside the clock buffers of the SRAMs of ``g_direction[4]``, and the SRAMs themselves saw at most 1.54% on VDD (``g_direction[1]``) and 1.72% on VSS (``g_direction[6]``). The sign-off takes each SRAM at its Liberty power, 5.86 mW at the core clock, where the specification takes 1.2 mW, so the top's figures are pessimistic.

Power at SS was measured from the testbench's runs on the final netlists with extracted parasitics. The project's idle-ratio report gives the standard cells alone, over 1,024 core cycles of sustained traffic in the workload run and 2,048 core cycles of the idle run (all ports enabled, rules loaded, every clock running, no flits).

================  ==========  ==========  ======  ======
standard cells    idle        full load   ratio   run
================  ==========  ==========  ======  ======
eight partitions  18.902 mW   175.132 mW  10.8%   R32
top's own cells   6.019 mW    32.879 mW   18.3%   R32
whole design      24.921 mW   208.012 mW  12.0%   R32
================  ==========  ==========  ======  ======

R33's report on its final netlists gives the same ratios (10.8%, 18.3% and 12.0%). The limit is 15% for the whole design. The SRAMs are left out of these figures. The sign-off run's power analysis gives 240.6 mW at SS, averaged over the whole workload run (R32, and the same in R33). Of that, the 32 SRAMs count with 187.3 mW, the top's own cells with 11.6 mW and each partition with the 5.21 mW of its own sign-off over the workload run. That partition figure is about a quarter of the full load that the idle-ratio report gives a partition (R32), and the cause of that difference has not been looked into. Supply planning should therefore take the idle-ratio figures for the standard cells and add the SRAMs.

Functional ECO
--------------

The top that is handed over is release 1.1's routed top with the TX slot fix of design review D24 put in by a functional ECO. Release 1.1's RTL, bench, constraints and flow stay as they are, so ``make`` rebuilds its databases. The change to the RTL, the reference model, the replay cases and the bench stands as eco/tx_slot_hold.patch, which ``make eco-src`` applies to a copy under build/eco/src. The partition is not touched.

The ECO stages run under build/flow/carob_jam_eco, each again only when the content of one of its inputs changes:

=====================  ==================================================================================
stage                  work
=====================  ==================================================================================
``eco-synth``          the patched top, synthesised with release 1.1's synthesis script and settings
``eco-patch``          scripts/eco_patch.py: the endpoints whose function changed, the cones copied in,
                       the gates left dead swept, with the proofs in build/flow/carob_jam_eco/proof
``eco-route``          13_eco_patch: the edits on the frozen final database, the new cells legalised with
                       every other cell locked, and the nets whose pins changed routed again
``eco-repair``         14_eco_repair: slew, setup sizing of the new cells, hold in func and in shift at
                       both corners, routing of the changed nets, and hold on the new routing's parasitics
``eco-final``          the hand-off netlist, DEF, SPEF and GDS
``eco-views``          the top's LEF and Liberty views, one corner a session
=====================  ==================================================================================

Registers, clock gates, macros and ports keep their names from the synthesised netlist to the layout, so they cut the logic into cones that can be compared. An endpoint whose cone differs in structure between the frozen layout and the patched netlist is compared over 4,096 random patterns, and every one that agrees is settled by a Yosys proof, since a difference that needs many inputs at once escapes the patterns. The cones of the changed endpoints are copied from the patched netlist into the layout. A net of a cone is taken from the layout wherever the layout has a net of the same structure, or of the same function proved by Yosys (through a new inverter for its complement), and the copied cones are proved equal to the patched netlist at every changed endpoint before any edit is made. The copied cells are named eco_cell_N and their nets eco_net_N.

No register is added, so the clock tree stays as released. The slew repair and the setup sizing may change only the new cells. Where new loads slow a frozen path, they are put behind a buffer of their own, also named eco_cell_N. Hold cells may go ahead of any pin. The sign-off configuration signoff/carob_jam_eco.toml includes the locked limits unchanged, keeps the frozen top's ports, pins, pin order, outline, clock tree, placement and M8 and M9 grid (``[frozen]``), and bounds the ECO's size by goals set from the estimate before routing.

Views
-----

``make views`` collects the hand-off views of both levels under build/views/jam_port and build/views/carob_jam. It needs the partition built to GDS, and it writes the partition's LEF and Liberty views in sessions of one corner each before it copies them.

Since the functional ECO of design review D24, the top in the views is the ECO'd layout, which the ECO writes to build/flow/carob_jam_eco from the frozen top's final database together with its LEF and Liberty views. The Gray-bus and idle-ratio reports in the views are run on that layout (``make gray-report-carob_jam_eco idle-ratio-carob_jam_eco``, under build/reports/carob_jam_eco). The ECO leaves the partition unchanged, so its views are those of its own flow.

====================  ======================================  ==============================================================
view                  jam_port                                carob_jam
====================  ======================================  ==============================================================
GDS                   written (R32)                           written (R33), SRAM cells empty (see Estimates)
LEF abstract          written (R32)                           written (R33)
Liberty SS, TT, FF    written (R32)                           written (R33), arcs on 4,286 of 4,290 pins
netlist               written (R32)                           written (R33), jam_port left to its own netlist
SPEF                  one file, extracted (R32)               one file, extracted (R33)
SDC, func and shift   the committed constraints               the committed constraints
Gray-bus report       in the top's report                     written and collected (R33)
idle-ratio report     in the top's report                     written and collected (R33)
file list             one list for both levels (R33)          one list for both levels (R33)
====================  ======================================  ==============================================================

``make views`` ran in R33, from the routed databases of both levels (the partition's unchanged since R32), before the top's sign-off. The Gray-bus and idle-ratio reports are written to build/reports by ``make gray-report idle-ratio``. ``make views`` copies them to build/views/reports and writes a file list (build/views/manifest.txt) with the size and sha256 sum of every view, 24 files in R33. The top's timing model is written with the corner's standard cells, the SRAM's view and the partition's view of that corner loaded. In R33 it has arcs on 4,286 of its 4,290 pins; R32's, written from the standard cells alone, had them on 94.

The SDC files name their budget references with ``at_mean_arrival`` from the sign-off tool's support file, which must be present when they are read. The Liberty views are written from the ``func`` constraints without their driving cells, so that the top does not count a driver into the partition's arcs a second time, and with scan_en and scan_in left free so that they keep the shift arcs. Every data input of the partition's views carries a ``max_transition`` of 250 ps (R32). The top's repair and sign-off check its wires against that limit, which R32 exceeded on 30 partition inputs and R33 met, with 241.4 ps at worst (see Not signed off), and the chip must keep to it too wherever it drives a partition input itself.

The views are rebuilt from a clean checkout with the commands below. The build folder is set by ``BUILD`` and the flow's threads by ``FLOW_THREADS`` (8 by default). The top's stages took 190 minutes from synthesis to GDS on eight threads in R32, beside the partition's flow and sign-off, not counting the first attempt of its setup trim, which stopped on DRT-1231. In R33 the setup trim, which now repairs slew and hold after routing, took 39 minutes on eight threads.

==================================  ========================================================================
command                             result
==================================  ========================================================================
``make final``                      both levels to GDS, the partition first
``make views``                      the partition's views and the ECO'd top's under build/views
``make gray-report idle-ratio``     the Gray-bus and idle-ratio reports of the frozen top under build/reports
``make bump-sources``               the bump feed points from the top's layout, for its [power] sources
``make signoff``                    all of the above, the sign-off command on both levels (with ``SIGNOFF_ARGS=--release``, its release runs) and every report
``make own-reports-carob_jam_eco``  the project's reports on the ECO'd top, under build/reports/carob_jam_eco, build/power/carob_jam_eco and build/sim/carob_jam_eco
==================================  ========================================================================

Estimates
---------

These figures rest on the typical-only SRAM view or on other estimates.

* The ``fakeregfile_128x64`` SRAM has a typical Liberty view only, derated by 10% at every corner. Every top path into or out of an SRAM rests on it, among them the hold checks at the SRAM write pins.
* The SRAM's power is what its Liberty gives (5.86 mW from its clock pins' energy). The total power and the top's static drop rest on it.
* The kit has no layout for the SRAM, so the merged GDS holds an empty cell at each of the 32 SRAM places, and the top's DRC saw no SRAM geometry.
* Activity comes from simulation without cell delays, so glitch power is left out.
* One set of RC rules serves the slow and the fast corner, and one SPEF is handed off for each level.
* The top's clock balance is set at SS only. The scan_clk branches and the cfg root delay are set on placed estimates. On the routed layout the ECO's shift session balances scan_clk at the partitions' pins, and the setup trim then delays scan_clk ahead of the core and cfg multiplexers for the RDI inputs' hold in shift.
* The partition's views are written without driving cells. The partition is closed alone with every input driven by ``BUFx4_ASAP7_75t_R``, and its views limit the top's wires to 250 ps of slew at its inputs, so only flat timing shows what the top's actual slews cost.
* The partition's receive and transmit budgets rest on estimated io strip delays (Timing constraints, section Partition budgets).

Not signed off
--------------

The sign-off status of each level is given for the final run in the README and in that run's record. The partition is signed off in R32. In R33 the partition's release run ended SIGNOFF PASS and the top's ended SIGNOFF FAIL carob_jam (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults. Every other group of the top passed in R33, the constraint audit (groups sdc, exceptions, clocks and constrained) and DRC among them, which R32's top sign-off run had not finished. The timing reports of R33's top sign-off show setup, hold, slew and capacitance met in both modes at SS, TT and FF. Setup is met by 8.6 ps at SS (``u_release.g_group[0].age[0]`` from ``u_port0``'s ``rx_flit_ready``), hold by 2.5 ps at FF in both modes (a scan input in ``g_direction[5]``), slew by 8.6 ps at SS (241.4 ps at ``u_port2/buf_rd_data[236]``) and capacitance by 6.2 fF at FF. The items that were open at the top are listed below, each with the run that last measured it and the flow's change where one has been made. The first three are met in R33.

===================================  ======  ==========================================  ==========================================================================
item                                 run     measured against limit                      cause
===================================  ======  ==========================================  ==========================================================================
hold at FF, func                     R33     met, +2.5 ps                                missed by 16.5 ps in R29, with the SRAM clock buffers far from their pins (design review D10), and by 4.0 ps in R32 on five scan inputs after the ECO's reroute. The SRAM clock buffers now stand beside their pins, and the setup trim repairs hold on the routed top in both modes (20 hold cells in R33).
hold at FF, shift                    R33     met, +2.5 ps, and +13.8 ps at the RDI       missed by 38.6 ps in R29 after the ECO's rerouting of the scan branch (design review D11), and by 19.8 ps in R32 at the RDI inputs of ports 0 and 4 (design review D15). In R33 the setup trim put the scan branch buffers and rx multiplexers of ports 0 and 4 in SLVT and two BUFx2 on scan_clk ahead of each of the core and cfg multiplexers.
                                             inputs (rdi_rx0_data[237])
slew at SS                           R33     met, worst 241.4 ps against the views'      R32 left 30 partition inputs over the limit, worst 0.374 ns, on the top's long wires that the ECO's routing lengthened after its repair (design review D13). In R33 the setup trim swapped 5 drivers to a faster threshold voltage and added 35 buffers on the routed top.
                                             250 ps (u_port2/buf_rd_data[236])
core_clk, hierarchy                  R33     insertion 603.5 ps against 600 ps, skew     the partitions' core_clk pins take the clock up to 43.5 ps apart after routing, ``u_port1`` latest, although the eight feeds are alike (see Insertion delay and skew)
                                             124.6 ps against 100 ps, TX launch spread
                                             67.7 ps against 40 ps
flat timing                          R33     func setup -5.8 ps at SS, func hold met     func setup from ``u_port0``'s Gray-pointer synchroniser through ``rx_flit_ready`` to ``u_release.g_group[0].age[0]``, in a partition that the top clocks later than its views assume. Shift hold inside the partitions, from the rx side's ``store_data`` to the core side's ``read_data`` (``u_port1``), a path that scan_en deselects in shift but whose hold check the cell keeps. Each partition is closed alone with one scan_clk on both pins, while at the top scan_clk reaches a partition's core side 186 ps after its rx side at SS, and the setup trim's delay ahead of the core and cfg multiplexers adds to that.
                                             (+1.1 ps at FF), shift hold -90.8 ps at
                                             SS, -77.0 ps at TT and -66.8 ps at FF
logic cells                          R33     268,273 against about 201,000               a buffer at every partition and top port, the clock trees, SLVT delay cells for the TX window in every partition and hold cells (carob-jam specification, section Floorplan, power and sizes)
mutants, release run                 R33     25 of 30 caught by the design's own bench,  at a release only the design's own bench counts. The run without ``--release``, which counts the other benches too, passed the group. The five surviving mutants are listed in the README.
                                             83.3% against 85%
===================================  ======  ==========================================  ==========================================================================

Changes at R28 and R29
----------------------

These changes since R24 and R26 bear on the chip.

* The die is 3.456 um narrower in its central column (R29). The east edge and its pins moved west by that much and the north pin group by half of it. The rows, the west edge and the y of every pin stayed.
* The core_clk trunk feeds each partition's core_clk pin from a buffer of its own, all eight alike (see Clocks).
* The core reset is released one core_clk edge later (see Resets).
* The bump array is assumed 12.5 um lower against the block, and each bump feeds the grid as its 16 um pad (see Power grid and bumps).
* Every data input of the partition's views carries a 250 ps slew limit (see Views).
* The top's shift constraints keep the hold check on the RDI receive and register-port inputs (Timing constraints, section Crossings and exceptions).
