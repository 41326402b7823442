R48 layout of the D29 mend
==========================

R48 lays out the RTL of commit 8569f8a, which mends design review D29 in the partition's elastic buffer read side. The mend changes the partition's netlist, so both levels are built again from synthesis. The run started ``make -k -j2 final RUN=R48 FLOW_THREADS=12`` in a new clone with an empty build folder, whose rtl/, constraints/, flow/, mk/ and Makefile are those of 8569f8a; the later commits change only the bench, its cases and the documents. The thread count is 12 (R47 ran at 8), so its databases are not expected to match R47's cell for cell. Sign-off, the views and the project's reports follow with ``make signoff RUN=R48 SIGNOFF_ARGS=--release FLOW_THREADS=12`` in the same clone and build folder, whose flow stages are then current.

Partition
---------

Stage times of the first partition layout at 12 threads, from the stage log's elapsed times:

==================  ==========  ==========
stage               R48         R47 (8)
==================  ==========  ==========
synthesis           1.3 min     1.3 min
global placement    2.1 min     2.2 min
clock tree          4.6 min     4.2 min
global routing      5.7 min     7.5 min
detailed routing    18.3 min    28.2 min
ECO                 23.2 min    29.4 min
==================  ==========  ==========

The ECO stage's last reports give -4.14 ps of setup and +3.15 ps of hold, and the setup trim takes up the setup, as in R47::

    [INFO FLW-0161] 23615 nets rerouted, 1771 TX nets and 1537 clock nets kept
    [INFO FLW-0169] 43 TX path cells swapped to another threshold voltage
    worst slack max -4.14
    worst slack min 3.15

First partition sign-off
------------------------

The partition's setup trim closed setup (0.00 ps at SS) with +2.99 ps of hold. ``make -k -j3 signoff RUN=R48 SIGNOFF_ARGS=--release FLOW_THREADS=12`` was then started in the same clone at commit a00bb99, which left every flow stage current, and its partition release run failed two of its checks::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 9555.1 (at most 9520)
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 5.24, recorded as 5.0882 (within 0.102)
    SIGNOFF FAIL jam_port (not signed off): 26 passed; failed: goals, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every other check passed, slack, electrical, DRC, LVS, IR drop, gate-level simulation (24 of 24) and mutants among them. The mend added 13.7 um2 to the partition's scanned synthesis area (4,391.4 to 4,405.1 um2), which moved the width that the floorplan derives from it one macro pitch, from 110.160 to 110.592 um, past the outline that the partition's area goal holds::

    cell area 4405.1 um2 with 7989 flops at their scan twins
    die 110.592 x 86.400 um, aspect 0.781

Commit 62d3c92 sets the partition's width in the flow's settings (``PARTITION_WIDTH``, 110.16 um, the outline frozen with the RTL), and the floorplan only reports the width that the cell area gives. The record's power moved by 3.0%, since the netlist changed. It must be renewed by a record run of its own on the final partition, before the release run that ``make signoff`` makes.

The top had reached its detailed routing (global routing 22.8 minutes beside the partition's sign-off) and was stopped, since its floorplan rests on the partition's outline. The same ``make signoff`` was started again at 62d3c92, and both levels were laid out again from their floorplans, with synthesis current::

    partition width 110.160 um, 110.592 um from the cell area
    die 110.160 x 86.400 um, aspect 0.784

Partition on the frozen outline
-------------------------------

The partition's second layout met setup after its ECO stage (+2.21 ps at SS) and passed every check of its release run except the record, whose power moved by 3.3%::

    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 5.2568, recorded as 5.0882 (within 0.102)
    SIGNOFF FAIL jam_port (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

========================  ==============  ==============
figure                    R47             R48
========================  ==============  ==============
die                       110.16 x 86.40  110.16 x 86.40
setup slack at SS         +1.3 ps         +2.2 ps
hold slack at FF          +3.0 ps         +3.2 ps
static IR drop            0.26%           0.23%
power at SS               5.09 mW         5.26 mW
synthesised cells         20,855          21,112
placed cells              27,561          28,068
mutants, control          30/30, 19/20    30/30, 19/20
========================  ==============  ==============

A record run of its own (``signoff run signoff/jam_port.toml --record --only power``, 10 minutes) renewed the power figure in runs/signoff.csv to 5.2568 mW. The other recorded figures had moved by less than 2%.

Partition release run
---------------------

With the renewed record, the partition's release run inside the same ``make signoff`` (restarted at commit d4aaffc, whose rtl/, constraints/, flow/, mk/ and Makefile equal those of 62d3c92) passed::

    SIGNOFF PASS jam_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its mutant check caught 30 of 30 mutants and 18 of 20 control mutants. Control mutant 90 (``drop_flit`` taken without ``port_enable``) survived because the check's proof did not finish within its limit, while in CI at d4aaffc the same proof found it equivalent. The gate-level runs (24 of 24) included ``counter_carry`` on both netlists, at 183 to 210 s a start on the synthesised netlist and 486 to 521 s on the final one. After the leaf trim (below) the make ran the partition's release run again on the same layout, and it passed in the same way, with 30 of 30 and 19 of 20, mutant 90 proven equivalent and control mutant 94 the one survivor.

Top
---

The top was laid out on the partition's new views, from its floorplan, with the outline, pins, partition and SRAM places and straps of R47 (a dump of both final databases matched line for line). Stage times at 12 threads:

==================  ==========
stage               R48
==================  ==========
global placement    8.3 min
clock tree          11.6 min
global routing      16.4 min
detailed routing    46.2 min
ECO                 48.7 min
setup trim          62.4 min
leaf trim           9.2 min
==================  ==========

Detailed routing ended with no violation, and the ECO stage and the setup trim's first routing with one short on M6 each. The setup trim's last routing ended with none. The setup trim removed no tree delay cell ahead of late leaves, swapped three to SLVT, and padded 73 early leaves::

    [INFO FLW-0224] 3 delay cells swapped to SLVT ahead of 2 top leaves with sinks past 595.0 ps; top's latest sink now 593.2 ps
    [INFO FLW-0217] core_clk latest sink 593.2 ps at SS (partitions' 557.5 ps with 15 ps for flat timing): 73 delay cells ahead of 73 top leaves with sinks before 499.2 ps

Early leaves after the setup trim
---------------------------------

The project's clock report, run on the first final layout ahead of ``make signoff``'s own reports, failed::

    core_clk             SS      40315     482.7     590.9   108.2  600 / 100
                           earliest   482.7  g_direction[7].u_buffer.held_known[1]$_DFFE_PP_/CLK
    FAIL core_clk skew 108.2 ps, over 100

The top's own registers spread from 482.7 to 590.9 ps (R47: 506.1 to 593.7 ps), and 28 sinks lay under 491 ps, all on two leaves (``clkbuf_4_14_0__21046_`` at 482.7 ps and ``clkbuf_4_5_0__21046_`` at 488.7 ps) behind one clock gate of direction 7's flit buffer. Fourteen of that gate's sixteen leaves had each got a delay cell from the setup trim. Each delay cell loads the gate's root buffer less than the leaf it feeds did, so the root buffer sped up, and the two leaves left without a cell arrived earlier than the trim had measured on the ECO's parasitics. A trial on the final layout found a swap of the two leaves to RVT worth 7.2 and 8.0 ps, short of the 8.2 ps needed, and with the gate's root buffer swapped as well the two leaves read 498.1 and 504.9 ps, with the worst func hold at FF of that gate's registers going from 3.7 to 1.4 ps.

Commit 9dc9a71 adds the leaf trim, a stage at the top after the setup trim (carob-jam specification, section Leaf trim). It swaps each top leaf with a sink more than 94 ps before the latest to the next slower threshold voltage, and then its drivers, while the sinks below each swapped cell stay 2 ps inside the latest, and it then repairs hold in every mode on a new extraction. The final views are written from it. The same ``make signoff`` was started again. Only the partition's final stage ran again for the changed script, and it wrote the same database, so the partition's views stayed current::

    [INFO FLW-0249] core_clk latest sink 590.9 ps at SS, top's earliest 482.7 ps, floor 496.9 ps
    [INFO FLW-0251] 4 clock buffers swapped to a slower threshold voltage: clkbuf_leaf_6__21048_ clkbuf_4_14_0__21046_ clkbuf_0__21046_ clkbuf_4_5_0__21046_; top's earliest sink now 498.1 ps
    [INFO FLW-0193] func hold at both before repair: worst 1.4 ps, 0 endpoints
    [INFO FLW-0219] no hold miss on the parasitics of 13_leaf_trim

Top release run
---------------

The top's release run inside ``make signoff``, on the layout with the leaf trim's swaps, failed one check::

    FAIL  electrical   11 of 13 items passed, 472 s
            fail slew/func/SS: 3 pins over; worst slew_split_013728/A 0.4212 ns (at most 0.32), g_direction[4].u_read_path.central_inverted[221]$_DFFE_PP_/SI 0.4013 ns (at most 0.32)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL carob_jam (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

Every other check passed: slack (+3.9 ps setup at SS, +1.4 ps hold at FF), DRC on 210 windows, LVS, IR drop (1.54% VDD, 1.71% VSS), gate-level simulation, and mutants (28 of 30, 19 of 20). The three pins lie on ``buf_rd_data[215]``, which an SDFHx1 read flop of direction 4 in the central column drives to u_port0's edge. The setup trim had split the net for slew at its far loads' centre, which put the new buffer at the far end (x = 3.2 um) and left the flop the whole 135 um of wire. The project's own reports on the same layout passed where they ran: flat timing in both modes at SS, TT and FF (setup +0.0 ps at SS, hold +1.4 ps at FF), the clock report (core_clk 498.1 to 590.9 ps, skew 92.8 ps) and the Gray-bus report. The rest were stopped, since the layout was to change.

Commit c26d6b5 gives the leaf trim a second step, which buffers a net still over its slew limit beside its driver for the loads more than 10 um away and routes it::

    [INFO FLW-0254] 1 nets over their slew limit buffered beside their drivers, 3 pins left over their limit
    [INFO FLW-0195] 1 cells new, moved or resized; 1 routed nets cleared
    [INFO FLW-0197] routed after the repair in attempt 1
    [INFO FLW-0219] no hold miss on the parasitics of 13_leaf_trim

The count of pins left is read before the new nets are routed, on the old wire's parasitics. On the routed and extracted layout the split buffer's input reads 96 ps and the flop's net 47 ps, and no pin is over its limit. These last stages ran in a second clone of commit c26d6b5 with a copy of the build folder, whose stage records name the clone's paths. Only the leaf trim and the stages after it ran again. Sign-off's electrical and slack groups then passed on the final layout in a run of their own::

    figures: period_ns=0.941 setup_slack_ns=0.003894 hold_slack_ns=0.001449
    SIGNOFF PARTIAL carob_jam (not signed off): 2 passed; not run: lock, design, bench, ...

The project's reports on the final layout passed with their negative cases: flat timing (the same figures as above), the clock report, the Gray-bus, idle-ratio (12.1%), SLVT share (16.0%), cell-class (269,626 logic cells), four-state and floorplan reports (top utilisation 53.7%, plain channels within 12 um), and the scan shift simulation through all 35 chains (75,331 flops, 11,471 shift cycles at the top). The slack, power and placed-cell figures of the top in the table below are those of its release run before the slew step, and the logic cells those of the final layout's cell-class report.

========================  ==============  ==============
figure                    R47             R48
========================  ==============  ==============
top setup at SS           +16.1 ps        +3.9 ps
top hold at FF            +3.2 ps         +1.4 ps
flat setup at SS          +14.2 ps        +0.0 ps
flat hold at FF           +3.2 ps         +1.4 ps
core_clk at SS            506.1 to 595.1  498.1 to 590.9
core_clk skew at SS       89.0 ps         92.8 ps
TX spread in a partition  14.2 ps         16.8 ps
top placed cells          44,913          45,082
logic cells, hierarchy    265,401         269,626
power                     239.9 mW        241.3 mW
========================  ==============  ==============

Release run of both levels
--------------------------

``make -k -j4 signoff RUN=R48 SIGNOFF_ARGS=--release FLOW_THREADS=12 REPORT_THREADS=3`` ran again in a new clone of commit 6e2e88e, whose rtl/, constraints/, flow/, mk/ and Makefile equal those of c26d6b5, on the build folder of the second clone. Every flow stage's input hashes matched its record, so no stage ran again: the make ran both levels' release sign-off, the views and the project's reports, in 2 h, and ended with status 0 and no ``.failed`` marker::

    SIGNOFF PASS jam_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS carob_jam: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run gave the figures of its earlier release runs (setup +2.2 ps at SS, hold +3.2 ps at FF, IR 0.23%, mutants 30 of 30 and 19 of 20, survivor 94), with control mutant 90 proven equivalent. The top's run, on the final layout, gave:

==========================  ============================================================
check                       R48's final top
==========================  ============================================================
slack                       39 of 39; setup +3.9 ps at SS, hold +1.4 ps at FF
electrical                  13 of 13
IR drop                     1.54% VDD, 1.71% VSS
DRC                         no violation on the 210 windows that the deck ran on, of
                            the die's 1,050; 249,543 markers in 18 rules that stock
                            blocks break too, not judged
LVS, routing                pass; wiring 625,506 um, 512,384 vias
gate-level simulation       24 of 24
mutants                     28 of 30 and 19 of 20 (survivors 2, 18 and control 97)
record                      19 of 19
power                       241.31 mW at SS, 229.35 mW of it the SRAMs' Liberty power
==========================  ============================================================

Against the release run before the slew step, the final layout has one more cell (45,082 placed), 0.8 um less wire and two more vias, and its power and mean clock arrivals agree with it within 0.1 uW and 1 fs. The project's reports inside the same make passed with their negative cases and gave the figures above: flat timing (setup +0.0 ps at SS, hold +1.4 ps at FF, in both modes), the clock report (core_clk 498.1 to 590.9 ps, skew 92.8 ps, TX launch spread 24.0 ps, 16.8 ps inside each partition), Gray-bus (256.8 ps, 92.5 ps), idle ratio 12.1%, SLVT share 16.0%, cell classes (269,626 logic cells), the scan shift simulation (35 chains, 75,331 flops, 11,471 shift cycles), the four-state simulation and the floorplan check.

R48 is release 1.2. Its stages were built from an empty build folder at 12 threads by ``make signoff`` in one clone across the restarts given above, and the leaf trim and the stages after it ran again in a second clone with a copy of that folder; this last make found them all current. Run R49 (runs/r49_rebuild.rst) built the same layout again from an empty folder in a single ``make signoff``, with the same figures. The flow's thread count is not among a stage's recorded settings, so a stage that runs again at another count gives another layout; the default count is 12 from the commit that records this run, so that ``make signoff`` builds release 1.2's layout without it.
