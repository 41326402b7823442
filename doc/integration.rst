carob-jam integration notes
===========================

``carob_jam`` is placed in the chip as one hard block on ASAP7. It holds the eight port partitions ``jam_port`` (``u_port0`` to ``u_port7``), the 32 flit buffer SRAMs and the top's own logic, and it has one supply domain (VDD, VSS). Ports 0-3 face die A on the west edge, ports 4-7 face die B on the east edge, and the chip's PLL, the management controller and the tester connect on the north edge. What is seen at the pins is specified in carob-jam interface (sections Top ports and Registers), and the behaviour behind it in the carob-jam specification.

The layout described here is run R48's final layout, of the RTL on main with the fixes of design review D24 to D29; it is release 1.2. Both levels were built by ``make signoff RUN=R48 SIGNOFF_ARGS=--release FLOW_THREADS=12`` from an empty build folder, and across its restarts each stage whose inputs kept their content hash was reused. The top is its own routed layout, with no functional ECO, and its last stage is the leaf trim (carob-jam specification, section Leaf trim), which ran last in a second clone with a copy of that build folder. A last ``make signoff`` in a new clone on that folder found every stage current, ran both levels' release sign-off and the project's reports, and passed. Run R49 then built the same layout again from an empty build folder in one ``make signoff RUN=R49 SIGNOFF_ARGS=--release`` at commit e525632, which passed both release runs and the reports with the same figures (runs/r49_rebuild.rst). Figures that rest on estimates are listed under Estimates.

Both levels are signed off at release on this layout: ``SIGNOFF PASS jam_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults`` and ``SIGNOFF PASS carob_jam: 30 passed; not applicable: frozen, antenna, rebuilt, faults``. The top's DRC found no violation on the 210 windows that its deck ran on, of the die's 1,050, and it left 249,543 markers in 18 rules that stock blocks break too, which it does not judge. The sign-off figures below (wiring, slacks at the pins, recovery, IR drop, power) come from the two release runs of that last ``make signoff``, and the project's reports below ran in it too. Whether the design as a whole is signed off is stated in the README.

========================  ================================================================  ========
item                      value                                                             run
========================  ================================================================  ========
outline                   299.808 x 349.920 um (104,909 um2), height over width 1.167       R48
core                      2.16 um inside the outline on every side                          R48
partition ``jam_port``    110.16 x 86.40 um, eight copies, ports 4-7 mirrored (MY)          R48
cells of a partition      28,068 in its final database, taps, fillers and decaps left out   R48
cells of the top          45,082 in its final database, partitions, SRAMs, taps, fillers    R48
                          and decaps left out
macros                    32 ``fakeregfile_128x64`` two-port SRAMs, four for each port      R48
signal pins               4,288 (4,112 RDI, 16 rx clock and reset, 160 on the north edge)   R48
``MATCH_RULES``           4                                                                 setting
RX pin to partner TX pin  28.02 core cycles worst case, zero delay, no replay (limit 33),   R48
                          workload run on the RTL
throughput                2,045.5 Gb/s over eight ports, workload run on the RTL            R48
                          (limit 2,000)
========================  ================================================================  ========

The latency and throughput figures come from the workload run of each level's release sign-off, and both runs gave the same figures. Through the hierarchy the final layout holds 269,626 logic cells (the top's 45,082 and eight times the partition's 28,068), of which 16.0% are SLVT against the specification's 28% (16.9% in a partition, 11.3% of the top's own cells), from the project's SLVT share and cell-class reports. The classes are given in the carob-jam specification, section Floorplan, power and sizes.

Outline and pins
----------------

The origin is the outline's lower left corner, with the block in orientation R0. Each of the four rows holds one partner pair: partition p at the west edge, its 2 x 2 SRAM block, the central column, the partner's SRAM block and the mirrored partition p+4 at the east edge. Ports 0 and 4 are in the north row, ports 3 and 7 in the south row. The central column is 27.93 um wide between the SRAM halos (x = 135.962 to 163.890 um), and an io strip of 2.592 um along the west and east edges holds the top's port buffers and the rx clock entries. The positions in this section are read from R48's final database of the top.

==========  =====================  ==========================================  ======
ports       row (y, um)            partitions (x, um)                          run
==========  =====================  ==========================================  ======
0 and 4     261.36 to 347.76       4.752 to 114.912 and 184.896 to 295.056     R48
1 and 5     174.96 to 261.36       as above                                    R48
2 and 6     88.56 to 174.96        as above                                    R48
3 and 7     2.16 to 88.56          as above                                    R48
==========  =====================  ==========================================  ======

Pin sides and order
~~~~~~~~~~~~~~~~~~~

The RDI pins of port p are on M4, at the west edge (x = 0) for ports 0-3 and at the east edge (x = 299.808 um) for ports 4-7, inside port p's row. Within a row the transmit group is lowest, the port's rx_clk and rx_rst_n are in the middle and the receive group is highest. Inside each group the bits run from bit 0 at the south end to bit 255, with the valid pin last, at a pitch of 0.096 um. Pins are 0.024 um wide and 0.084 um deep. The floorplan stage places the pins, and no later stage moves one.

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

The other 160 pins are on M5 at the north edge (y = 349.920 um), in one group from x = 145.404 um to 160.668 um at a pitch of 0.096 um. From west to east they are in name order: cfg_clk, cfg_rst_n, core_clk, core_rst_n, reg_ack, reg_addr[0] to [15], reg_rdata[0] to [31], reg_req, reg_wdata[0] to [31], reg_write, scan_clk, scan_en, scan_in[0] to [34], scan_out[0] to [34] and test_mode.

Every port has a buffer of its own beside its pin, in the io strip for the west and east pins, so the chip sees one cell at the pin. The clock ports, test_mode and scan_en are the exceptions. Each clock pin drives its test multiplexer directly (scan_clk its entry buffer and, through any delay cells put ahead of them, the core and cfg multiplexers), and test_mode and scan_en drive their loads without a port buffer. The block is timed with each input driven by ``BUFx4_ASAP7_75t_R`` and each output loaded with 5 fF (10 fF on ``reg_ack`` and ``reg_rdata``). That load allows only a short wire, so the chip should buffer the RDI and register outputs at the block's edge.

Routing layers
~~~~~~~~~~~~~~

The block uses every layer from M1 to M9 over its whole area and leaves none free for chip routing. Chip signals reach it only at its edge pins, and power only on its M9 straps.

=====  ==============================================  ============================  ============  ============
layer  top                                             partition                     top wiring    partition
                                                                                     (R48)         wiring (R48)
=====  ==============================================  ============================  ============  ============
M1     cell pins and rails                             cell pins and rails           0 um          0 um
M2     signals and rails                               signals and rails             57,547 um     42,352 um
M3     signals                                         signals                       153,885 um    76,097 um
M4     signals, west and east pins                     signals, pins                 101,659 um    70,450 um
M5     signals, north pins, straps every 5.4 um (1)    signals, straps every 5.4 um  111,859 um    16,296 um
M6     signals, straps every 5.4 um                    signals, straps as its pins   133,119 um    11,882 um
M7     signals, straps every 10.8 um                   not used                      67,437 um     0 um
M8     power mesh only                                 not used                      0 um          0 um
M9     power mesh only, the block's supply pins        not used                      0 um          0 um
=====  ==============================================  ============================  ============  ============

(1) and one more pair of M5 straps just inside the central column's east row ends (VDD at x = 163.580 um, VSS at 163.388 um).

The wiring is that of each level's release sign-off on R48's final layout: 625,506 um at the top, the partitions not counted, and 217,078 um in each partition. The top's routing check found no violation, no open net and no net above M7, and the partition's none above M6.

The partition's abstract blocks M1 to M6 over its outline, so the top routes over the partitions on M7 alone.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

M8 and M9 carry a mesh of 2 um straps at 1 um spacing, one strap of each rail every 6 um, over the core area. The straps cover about two thirds of both layers. The M9 straps are the block's VDD and VSS pins.

=====  ==========  ========  ================================  ================================  ======
layer  direction   width     VDD strap centres                 VSS strap centres                 run
=====  ==========  ========  ================================  ================================  ======
M9     vertical    2 um      x = 6.16 + 6k um, 49 straps       x = 3.16 + 6k um, 50 straps       R48
M8     horizontal  2 um      y = 10.16 + 6k um, 57 straps      y = 7.16 + 6k um, 57 straps       R48
M7     vertical    0.544 um  every 10.8 um, 29 straps          every 10.8 um, 28 straps          R48
=====  ==========  ========  ================================  ================================  ======

The straps are read from R48's final database of the top. No stage after the grid stage changes them. Inside the partition the M5 straps (0.12 um) and the M6 straps (0.288 um, the partition's supply pins) stand every 5.4 um, 20 of each rail on M5 and 16 on M6 (R48's final database of the partition).

The static drop is analysed with the supply fed at the chip's bumps, 50 um apart for each rail, with VSS offset from VDD by half a pitch in both directions. The bump array is assumed placed against the block as in the table below, which gives the bump centres from the block's origin. Each bump feeds the grid as its 16 um pad, at five points 4 um apart along every M9 strap of its own rail under the pad (two or three straps). ``make bump-sources`` writes the points from the top's final layout, and the top's sign-off configurations hold them as their [power] sources in signoff/carob_jam.common.toml. R48's sign-off fed the grid at the 560 VDD points and 490 VSS points held there. ``make signoff`` does not run ``make bump-sources``, so the points were not written again from R48's layout, whose M9 straps are those listed above.

====  =====  ================================  ======================================
rail  bumps  x (um)                            y (um)
====  =====  ================================  ======================================
VDD   42     25 + 50k, from 25 to 275          12.5 + 50k, from 12.5 to 312.5
VSS   35     50 + 50k, from 50 to 250          37.5 + 50k, from 37.5 to 337.5
====  =====  ================================  ======================================

The drop figures under Power hold for this placement of the array only. Both rails need a row of bumps within 12.5 um of the block's top edge, over the SRAMs of the north row, which draw the most current farthest from the other bumps. With bumps placed elsewhere the drop must be run again from the chip's own bump map.

Clocks
------

Every clock enters through a test clock multiplexer, which passes the functional clock while ``test_mode`` is low and scan_clk while it is high. The multiplexers are plain and-or gates, so ``test_mode`` must change only while the clocks that they switch are held low. No two clocks are timed against each other. Every crossing is bounded at 700 ps and passes a synchroniser or is qualified by one (Timing constraints, section Crossings and exceptions).

==========  ============================  ==============================================  =========  ==================
clock       pin (R48)                     entry in the block                              period     uncertainty
==========  ============================  ==============================================  =========  ==================
core_clk    north, x = 145.596 um         multiplexer, entry buffer, spine buffer at      0.941 ns   30 ps setup, 8 ps
                                          the die's centre, a buffer for each pair of
                                          rows and one for each row on the central
                                          column, and from each row buffer a gated
                                          tap, a free tap and a feed for each
                                          partition, level with its core_clk pin
rx_clk{p}   port p's edge, in its row     multiplexer in the io strip beside partition    0.9997 ns  30 ps setup, 8 ps
                                          p's rx_clk pin
cfg_clk     north, x = 145.404 um         multiplexer, then a chain of BUFx2 delay        10 ns      300 ps setup, 8 ps
                                          cells at the root of its tree
scan_clk    north, x = 153.756 um         entry buffer, spine buffer, a branch buffer     10 ns      30 ps setup, 8 ps
                                          for each row and side to the rx multiplexers,
                                          and the core and cfg multiplexers, through
                                          any BUFx2 delay cells put ahead of them
==========  ============================  ==============================================  =========  ==================

The tree stage sizes the cfg_clk root chain so that the cfg registers' mean arrival meets the core registers' at SS. In shift the ECO stage may put BUFx2 delay cells on scan_clk ahead of the core and cfg multiplexers (``u_core_clock_mux.u_select`` and ``u_cfg_clock_mux.u_select``), so that the partitions' core_clk pins do not take scan_clk earlier than their rx_clk pins, and the setup trim may add more there, so that the top's registers, to which the tester's timing is referred, do not take scan_clk earlier than the partitions' rx side (carob-jam specification, sections Repair after routing and Setup trim). The number of cells in each chain is set on the layout. On R48's layout the tree stage put 16 delay cells at the cfg_clk root, the ECO stage put two on scan_clk ahead of each of the core and cfg multiplexers, and the setup trim added none.

The chip delivers the clocks as follows.

* core_clk comes from the chip PLL at 1.0625 GHz. Its edge at the block's core_clk pin is the reference of the RDI transmit window. The PHY's TX FIFO must be clocked 450 ps after that edge. The requirement states the 450 ps against the PLL, and the constraints take the edge at this pin as the PLL's. If the chip's tree puts latency between the PLL and this pin, the PHY's clock must carry the same latency plus 450 ps.
* rx_clk{p} is port p's forwarded clock, recovered by PHY p at 1.0 GHz +/-300 ppm and routed with that port's RDI data. The receive window is stated at the block's pins, so the chip's routing from the PHY must keep clock and data inside it. The elastic buffer's depth is derived for this frequency range against core_clk at 1.0625 GHz (carob-jam specification, section Elastic buffer).
* cfg_clk comes from the management controller at 100 MHz.
* scan_clk comes from the tester at 100 MHz and is used in scan shift only. It is held low in mission mode, and the functional clocks are held low in shift.

A port whose rx_clk does not run stays in its flush after a core reset (STATUS bit 0 of that port) and takes no part in the joint release, so the other ports run on without it.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The project's clock report measures these on the routed top, through the hierarchy from the block's clock pins, with extracted parasitics. The limits are the specification's and apply at SS. The figures are the report's on R48's final layout.

==================  ===========  ==============================  ==========================  ==========================
sinks               limit at SS  what the report gives           R48 at SS                   R48 at FF
==================  ===========  ==============================  ==========================  ==========================
core_clk, all       600, 100 ps  every register and SRAM clock   498.1 to 590.9 ps, skew     308.9 to 368.1 ps, skew
                                 pin through the hierarchy       92.8 ps                     59.1 ps
                                 (40,315 sinks)
core_clk, top       none         the top's registers             498.1 to 590.9 ps, skew     308.9 to 368.1 ps, skew
                                                                 92.8 ps                     59.1 ps
core_clk, SRAMs     none         the SRAM clock pins             505.2 to 550.1 ps, skew     312.5 to 357.5 ps, skew
                                                                 44.9 ps                     44.9 ps
core_clk, ports     none         each partition's registers      498.6 to 559.6 ps, skew     332.6 to 363.4 ps, skew
                                                                 53.7 ps at most in each     26.3 ps in each
TX launch           40 ps        the 257 TX flops of every       498.6 to 522.7 ps, spread   337.9 to 359.8 ps, spread
                                 port, over all eight ports      24.0 ps (16.8 ps in each    21.9 ps (17.2 ps in each
                                                                 port)                       port)
rx_clk0 to rx_clk7  350, 80 ps   each port's registers on its    233.9 to 296.3 ps, skew     139.9 to 174.0 ps, skew
                                 rx_clk                          51.5 ps at most             30.8 ps at most
rx capture flops    none         the 257 capture flops of each   233.9 to 288.5 ps, skew     141.4 to 174.0 ps, skew
                                 port                            43.5 ps in each port        29.2 ps in each port
==================  ===========  ==============================  ==========================  ==========================

The latest core_clk sink is a counter register of direction 5 at the top (``g_direction[5].u_regs.counter``), and the earliest are top registers of direction 7's flit buffer. The partitions' latest sinks, their rule registers, reach at most 559.6 ps (partition 3). The latest rx_clk sink is in port 6's buffer store. On R48's layout the setup trim removed no tree delay cell and swapped three to SLVT ahead of two late top leaves. On a new extraction of its layout the leaf trim found the top's earliest sink 108.2 ps before the latest (482.7 ps against 590.9 ps at SS). It swapped four clock buffers above the early leaves to a slower threshold voltage, which brought the skew to 92.8 ps::

    [INFO FLW-0245] 0 delay cells removed ahead of top leaves still past 595.0 ps:
    [INFO FLW-0224] 3 delay cells swapped to SLVT ahead of 2 top leaves with sinks past 595.0 ps; top's latest sink now 593.2 ps
    [INFO FLW-0249] core_clk latest sink 590.9 ps at SS, top's earliest 482.7 ps, floor 496.9 ps
    [INFO FLW-0251] 4 clock buffers swapped to a slower threshold voltage: clkbuf_leaf_6__21048_ clkbuf_4_14_0__21046_ clkbuf_0__21046_ clkbuf_4_5_0__21046_; top's earliest sink now 498.1 ps

No report measures the insertion delay of cfg_clk or scan_clk from the pin to every sink.

The port budgets that are written against a mean arrival take these references. The partition's come from its timing views, the top's from the top's sign-off run, in which the top sees its partitions through their views.

=========================================  ============  ============  ==============
mean clock arrival                         SS            FF            run
=========================================  ============  ============  ==============
core_clk inside a partition, from its pin  214.58 ps     136.74 ps     R48, views
rx_clk inside a partition, from its pin    196.46 ps     121.05 ps     R48, views
scan_clk at the top's registers, shift     539.0 ps      335.1 ps      R48, leaf trim
cfg_clk at the register port's registers   445.5 ps      250.0 ps      R48, sign-off
core_clk at the top's registers            not measured  not measured  -
=========================================  ============  ============  ==============

The partition's figures are those that its views state (3,600 core_clk and 4,391 rx_clk registers). The scan_clk figures are the leaf trim's own, over the top's 11,506 registers, on its last extraction. The top's sign-off gives 539.0 ps at SS and 335.1 ps at FF over the 87 registers at the top's pins in shift. Its cfg_clk figures are over the 83 registers at the register port's pins.

Each partition's Gray write pointer (5 bits, rx_clk to core_clk) must keep its bits within 150 ps of each other and within 700 ps each. The project's Gray-bus report measures every copy in the routed top and the partition alone. On R48's layout every copy and the partition alone read the same figures.

======  ==============================  ========  ======
corner  late delay of each bit          spread    run
======  ==============================  ========  ======
SS      221.1, 221.3, 221.1, 224.9,     92.5 ps   R48
        256.8 ps
FF      100.3, 100.4, 100.3, 101.9,     38.5 ps   R48
        118.4 ps
======  ==============================  ========  ======

Port timing
-----------

The budgets are the specification's (Timing constraints, section Top budgets), and the top's sign-off run reports the worst slack of each interface over the three corners. The modes are ``func`` and ``shift``. Capture under ``test_mode`` is not a timed mode.

=======================  =====  =====================  ==========================
ports                    mode   budget                 reference
=======================  =====  =====================  ==========================
rdi_rx{p}_data, _valid   func   input 250 to 450 ps    rx_clk{p} at the pin
rdi_tx{p}_data, _valid   func   output -450 to -50 ps  core_clk at the pin
reg_* inputs             func   input 0 to 5 ns        mean arrival of cfg_clk
reg_ack, reg_rdata       func   output 0 to 5 ns       mean arrival of cfg_clk
scan_in                  shift  input 0 to 4 ns        mean arrival of scan_clk
scan_out                 shift  output 0 to 4 ns       mean arrival of scan_clk
rdi_rx, reg inputs       shift  input 0 to 4 ns        mean arrival of scan_clk
rdi_tx, reg outputs      shift  output 0 to 4 ns       mean arrival of scan_clk
=======================  =====  =====================  ==========================

The worst slacks at the top's pins on R48's layout are given below, from the timing of the top's release sign-off run (the slack records of its six timing runs, grouped by port), whose slack group passed all 39 items. An RDI input is timed to its partition's pin, through the partition's view.

=======================  =====  ====================  ====================  ======
ports                    mode   setup (corner)        hold (corner)         run
=======================  =====  ====================  ====================  ======
rdi_rx{p}_data, _valid   func   +392.0 ps (SS)        +166.5 ps (SS)        R48
rdi_tx{p}_data, _valid   func   +54.5 ps (SS)         +20.5 ps (FF)         R48
reg_* inputs             func   +4,437.2 ps (SS)      +9.5 ps (FF)          R48
reg_ack, reg_rdata       func   +4,387.6 ps (SS)      +67.3 ps (FF)         R48
scan_in                  shift  +4,986.6 ps (SS)      +34.0 ps (FF)         R48
scan_out                 shift  +5,397.2 ps (SS)      +49.1 ps (FF)         R48
rdi_rx inputs            shift  +5,486.0 ps (SS)      +14.1 ps (FF)         R48
reg_* inputs             shift  +5,650.3 ps (SS)      +61.4 ps (FF)         R48
rdi_tx outputs           shift  +5,589.8 ps (SS)      +182.2 ps (FF)        R48
reg_ack, reg_rdata       shift  +5,706.4 ps (SS)      +11.5 ps (FF)         R48
=======================  =====  ====================  ====================  ======

The worst RDI transmit bit is ``rdi_tx3_data[136]`` for setup and ``rdi_tx7_data[219]`` for hold. The RDI transmit slacks give how far the PHY's clock may move from 450 ps after the edge at the block's core_clk pin, beyond the 30 ps and 8 ps of uncertainty already taken. The RDI receive slacks give how far the data may change before 250 ps and after 450 ps, as far as the partition's view sees it. A budget against a mean arrival moves, at the pins, by that arrival.

The project's flat timing report times the whole hierarchy with each partition's own netlist and parasitics in place of its view. On R48's layout it found no negative slack in either mode at any corner, and every one of its six runs passed. Its worst path in func at SS, from ``u_port7/u_elastic_read.base[0]`` to ``u_release.g_group[1].age[0]``, meets setup with 0.0 ps to spare.

=====  ======  ============  ============  ======
mode   corner  setup WNS     hold WNS      run
=====  ======  ============  ============  ======
func   SS      +0.0 ps       +20.5 ps      R48
func   TT      +274.1 ps     +10.9 ps      R48
func   FF      +393.5 ps     +1.4 ps       R48
shift  SS      +1,284.0 ps   +20.5 ps      R48
shift  TT      +2,502.9 ps   +10.9 ps      R48
shift  FF      +3,177.4 ps   +1.4 ps       R48
=====  ======  ============  ============  ======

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
                                                    four.
cfg_rst_n    north         two cfg_clk stages       after two cfg_clk edges
rx_rst_n{p}  port p's row  two rx_clk stages,       after two rx_clk edges, and the port then waits for an idle cycle
                           inside partition p
===========  ============  =======================  ============================================================================

Each pin is bounded at 700 ps to its first stage and has no removal check. The worst recovery slack at SS is +494.6 ps for core_rst_n at the top (to direction 7's reset stage) and +654.8 ps for rx_rst_n inside the partition (R48, each level's sign-off timing).

At power-up core_rst_n must be asserted while core_clk and every rx_clk run. In the first 10 core_clk cycles of the power-up reset ``rdi_tx{p}_valid`` may be high, with any data, because the transmit stage's state is random until its reset history has filled. The PHY must not pass rdi_tx on before. The write side of each elastic buffer has no reset of its own and takes its first known state from the core reset, through a synchroniser. The testbench powers up as follows, and this is the only power-up sequence that it runs. Every reset is held low with every clock running for 50 ns, cfg_rst_n is released, each rx_rst_n is released at its next rx_clk edge, and core_rst_n is released about 20 ns later. The first flits arrive at least 40 core cycles after that. The bench also exercises core resets of 4, 10, 60 and 100 cycles (the 60-cycle reset with an acknowledged read held into it), a core reset of one scan_clk edge in test mode, rx resets of 12 rx cycles in the middle of a flit and a cfg reset during a write. The specification sets no other order between the domains.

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
0 and 1 of p   scan_in/out[4p], [4p+1]       core_clk, in partition p    1,797 and 1,796   R48
2 and 3 of p   scan_in/out[4p+2], [4p+3]     rx_clk{p}, in partition p   2,194 and 2,193   R48
32 and 33      scan_in/out[32], [33]         core_clk, top               5,704 and 5,703   R48
34             scan_in/out[34]               cfg_clk, top                84                R48
=============  ============================  ==========================  ================  ======

The chains hold 75,331 flops in all (R48). The synchroniser and core reset stages stay out of the chains (15 flops at the top and 11 in each partition). The lengths are traced from each scan input to its scan output, through the buffers and hold cells on the way, in R48's final netlists of both levels, and they add up to the scan stage's counts (7,980 flops in a partition, 11,491 at the top). Each flop's scan input is fed from the previous flop's inverted output (QN), so data is inverted at every stage of a chain.

``test_mode`` is static for the whole test. It selects scan_clk at every clock entry and makes every reset synchroniser and core reset stage pass its pin straight through, so the tester holds the resets, released (high) while it shifts. ``scan_en`` high selects the scan input of every scan flop and opens every clock gate through its test enable, so every register is clocked in shift. scan_clk runs at 100 MHz at most, with scan_in driven 0 to 4 ns and scan_out sampled 0 to 4 ns after the mean arrival of scan_clk at the top's registers. The longest chain (32) takes 5,704 cycles, or 57.0 us, to load. The functional inputs are timed in shift too, against the same budget. The ECO stage and the setup trim may delay scan_clk ahead of the core and cfg multiplexers for hold in shift (see Clocks).

The shift simulation through every chain drives every data input at random around each scan_clk edge. It passed on R48's final netlists of both levels, with every chain at the length above. The partition's run changed all 564 of its data inputs in every one of 4,451 shift cycles, and the top's run, with the partitions' netlists in place, all 2,106 in every one of 11,471 shift cycles, over all 75,331 scan flops. The four-state simulation found every control output known after reset at both levels.

Capture is not a specified mode. A capture cycle on scan_clk (``test_mode`` high, ``scan_en`` low) is not constrained. The bench's ``shift`` run operates the design in that state, on RTL and on the netlists without delays, which checks its function but not its timing, so the chip's test engineer cannot rely on a capture cycle as built. At the top, scan_clk reaches a partition's core side after its rx side, partly through the delay cells ahead of the core multiplexer. The paths from the rx side's ``store_data`` to the core side's ``read_data``, which scan_en deselects in shift, would then be live in a capture cycle, and they would miss hold. Flat timing in shift leaves those D pins, and the synchronisers' first stages, without a hold check, since in shift they time no path (Timing constraints, section Crossings and exceptions), so it reports no figure for them. That does not make a capture cycle safe.

Power
-----

The block has one supply, VDD and VSS, at 0.63 V at SS. The specification allows a static drop of 2.5% of each rail inside the block, from the bumps to every cell, and shares it between the levels because their drops add. The analysis feeds each rail at the bump points above as ideal sources, so any drop in the chip's package and bumps is outside these figures and must be budgeted by the chip.

=======================================  ======  ======  ======  ======
level                                    limit   VDD     VSS     run
=======================================  ======  ======  ======  ======
top, bumps to partition pins and cells   2.0%    1.54%   1.71%   R48
partition, inside                        0.5%    0.21%   0.23%   R48
=======================================  ======  ======  ======  ======

The figures are those of each level's release sign-off on R48's layout. The top's worst drop is 9.67 mV on VDD, at an SRAM of direction 1 (x = 120.2 um, y = 244.7 um), and 10.8 mV on VSS, at an SRAM of direction 6 (x = 179.7 um, y = 157.9 um), with 241.3 mW drawn. The partition's worst is 1.31 mV on VDD, at a core_clk leaf buffer (``clkbuf_leaf_29_core_clk_regs``), and 1.46 mV on VSS, at a core_clk delay buffer (``delaybuf_17_core_clk``), fed at its 16 M6 pin straps of each rail. The sign-off takes each SRAM at its Liberty power, 5.86 mW at the core clock, where the specification takes 1.2 mW, so the top's figures are pessimistic.

The sign-off's power analysis averages the whole workload run (9,499.6 ns) at SS, with activity from the run without cell delays.

==============================  ==========  ======
part                            power       run
==============================  ==========  ======
one partition                   5.26 mW     R48
32 SRAMs, at Liberty power      187.3 mW    R48
top's own standard cells        12.0 mW     R48
whole block                     241.3 mW    R48
==============================  ==========  ======

The top's analysis counts each partition at the 5.257 mW of the partition's own run. Of the top's own cells, the clock network draws 6.3 mW, the registers 3.0 mW and the combinational cells 2.6 mW.

The project's idle-ratio report gives the power of the standard cells alone at SS, from the testbench's workload run (sustained traffic) and idle run (all ports enabled, rules loaded, every clock running, no flits) on the final netlists with extracted parasitics, against a limit of 15% for the whole design. The SRAMs are left out of it. Its full-load figure is taken over 963.6 ns of sustained traffic and its idle figure over 1,927.2 ns of the idle run. These windows are not the sign-off's, so the two reports' figures are not to be compared.

==========================  ==========  ==========  ======  ======
level                       idle        full load   ratio   run
==========================  ==========  ==========  ======  ======
eight partitions            19.26 mW    177.04 mW   10.9%   R48
top's own cells             6.26 mW     33.58 mW    18.7%   R48
whole design                25.52 mW    210.62 mW   12.1%   R48
==========================  ==========  ==========  ======  ======

Supply planning should take the idle-ratio figures for the standard cells and add the SRAMs at their Liberty power.

Views
-----

``make views`` collects the hand-off views of both levels under build/views/jam_port and build/views/carob_jam, each level from its own flow under build/flow. It needs both levels built to GDS, and it writes each level's LEF and Liberty views in sessions of one corner each before it copies them. The top in the views is the top's own routed layout. The Gray-bus and idle-ratio reports in the views are run on the same final netlists (``make gray-report idle-ratio``, under build/reports).

====================  ======================================  ==============================================================
view                  jam_port                                carob_jam
====================  ======================================  ==============================================================
GDS                   written (R48)                           written (R48), SRAM cells empty (see Estimates)
LEF abstract          written (R48)                           written (R48)
Liberty SS, TT, FF    written (R48), one corner a session     written (R48), one corner a session
netlist               written (R48)                           written (R48), jam_port left to its own netlist
SPEF                  one file, extracted (R48)               one file, extracted (R48)
SDC, func and shift   the committed constraints               the committed constraints
Gray-bus report       in the top's report                     written (R48), with its SS and FF tables
idle-ratio report     in the top's report                     written (R48)
file list             one list for both levels                written (R48), 24 files
====================  ======================================  ==============================================================

``make views`` copies the Gray-bus and idle-ratio reports to build/views/reports and writes a file list (build/views/manifest.txt) with the size and sha256 sum of every view, the commit and the run named by ``RUN=``. R48's file list, from the last ``make signoff``, names run R48 and commit 6e2e88e, with a clean checkout. R49's file list, which names commit e525632 with a clean checkout, is copied into its run record; the GDS files carry their write time in their headers, so their sums change from one build to the next. The top's timing model is written with the corner's standard cells, the SRAM's view and the partition's view of that corner loaded, so that it carries arcs on the pins that pass through them.

The SDC files name their budget references with ``at_mean_arrival`` from the sign-off tool's support file, which must be present when they are read. The Liberty views are written from the ``func`` constraints without their driving cells, so that the top does not count a driver into the partition's arcs a second time, and with scan_en and scan_in left free so that they keep the shift arcs. Every data input of the partition's views carries a ``max_transition`` of 250 ps (574 input pins in each corner's view, R48). The top's repair and sign-off check its wires against that limit, and the chip must keep to it too wherever it drives a partition input itself.

The views are rebuilt from a clean checkout with the commands below. The build folder is set by ``BUILD`` and the flow's threads by ``FLOW_THREADS`` (12 by default, the count at which R48 was built; the count is not among a stage's recorded settings, and another count gives another layout). On 12 threads, with the partition's sign-off running beside the top's stages, R48's partition took 87 minutes from synthesis to GDS and its top about 3.5 hours from floorplan to GDS (46 minutes of detailed routing, 49 of ECO, 62 of setup trim and 9 of leaf trim). R49, on another machine of the same kind with 15 cores, took 37 minutes for the partition and 116 minutes for the top, and its whole ``make signoff`` 4 hours 16 minutes.

==================================  ========================================================================
command                             result
==================================  ========================================================================
``make final``                      both levels to GDS, the partition first
``make views``                      both levels' views, the Gray-bus and idle-ratio reports and the file
                                    list under build/views
``make gray-report idle-ratio``     the Gray-bus and idle-ratio reports under build/reports
``make bump-sources``               the bump feed points from the top's layout, for its [power] sources
``make signoff``                    both levels to GDS, the views, the sign-off command on both levels
                                    (with ``SIGNOFF_ARGS=--release``, its release runs) and every project
                                    report, but not ``make bump-sources``
==================================  ========================================================================

Estimates
---------

These figures rest on the typical-only SRAM view or on other estimates.

* The ``fakeregfile_128x64`` SRAM has a typical Liberty view only, derated by 10% at every corner. Every top path into or out of an SRAM rests on it, among them the hold checks at the SRAM write pins.
* The SRAM's power is what its Liberty gives (5.86 mW from its clock pins' energy). The total power and the top's static drop rest on it.
* The kit has no layout for the SRAM, so the merged GDS holds an empty cell at each of the 32 SRAM places, and the top's DRC sees no SRAM geometry.
* Activity comes from simulation without cell delays, so glitch power is left out.
* One set of RC rules serves the slow and the fast corner, and one SPEF is handed off for each level.
* The top's clock balance is set at SS only. The scan_clk branches and the cfg root delay are set on placed estimates. On the routed layout the ECO stage's shift session balances scan_clk at the partitions' pins, and the setup trim may then delay scan_clk further ahead of the core and cfg multiplexers for the RDI inputs' hold in shift (on R48's layout it added no cell there).
* The partition's views are written without driving cells. The partition is closed alone with every input driven by ``BUFx4_ASAP7_75t_R``, and its views limit the top's wires to 250 ps of slew at its inputs, so only flat timing shows what the top's actual slews cost.
* The partition's receive and transmit budgets rest on estimated io strip delays (Timing constraints, section Partition budgets).
