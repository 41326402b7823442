# carob-jam

carob-jam is the eight-port UCIe flit jammer of a chiplet link exerciser, on ASAP7. It sits in the package between two dies: ports 0-3 face die A and ports 4-7 face die B, each an x16 standard-package link at 16 GT/s, and a flit received on port p leaves on port p xor 4. On the way each flit's CRC is checked, its streaming-protocol messages can be rewritten or dropped by match rules, it can be held for a programmed delay, and it is replayed toward the receiving die when that die sends a Nak that the jammer can serve. Eight recovered 1.0 GHz receive clocks close into one 1.0625 GHz core clock. The partition `jam_port` holds one port and is hardened once and placed eight times under the top `carob_jam`, which holds the 32 two-port SRAMs of the flit buffers.

![carob_jam after routing, run R18](runs/images/carob_jam_final_r18.png)

The picture is the routed top (run R18, cell outlines): partitions at the west and east edges, ports 4-7 mirrored, the io strips with the port buffers along both edges, each port's 2 x 2 SRAM block facing the central column, which holds the top's logic and its clock trunk.

## Targets

Figures name the run in runs/ that made them. Nothing is signed off yet. The partition's whole sign-off run on its second full pass (R17) is OPEN on the TX window alone. The top's second full pass (R18) went through the sign-off command whole and ended SIGNOFF OPEN with 25 groups passed: DRC, LVS, routing, equivalence with the synthesised netlist and with the RTL, the bench on both netlists from every start, power, clocks and the constraint checks among them; IR drop, slew and slack are open, and so is levels while the partition's run is OPEN (signoff/pending).

| target | limit | measured | run |
|---|---|---|---|
| core_clk period, setup at SS | 0.941 ns | partition -16.5 ps on 15 TX bits; top -29.2 ps on 2 clock-gating checks | R17, R18 |
| hold at SS and FF | 0 | partition -22.1 ps at FF on 29 TX bits; top -4.9 ps at FF on 5 RDI outputs; shift mode: partition -7.2 ps on 7 Gray paths, top up to -105 ps on 1,679 endpoints | R17, R18 |
| throughput, workload run | at least 2,000 Gb/s | 2,045.5 Gb/s | R17 |
| RX pin to partner TX pin | at most 33 core cycles | 28.03 cycles | R17 |
| placed cells | about 201,000 | 266,822 logic cells after routing (partition 27,759, top 44,750) | R18 |
| partition utilisation | 58% | 58.0% after routing (110.2 x 86.4 um) | R17 |
| top utilisation | 52% | 58.3% after routing: missed | R18 |
| plain channels | at most 12 um | met (SRAM channel 2.16 um) | R18 |
| outline, height over width | about 1.2 | 1.18 (296.8 x 349.9 um) | R18 |
| core_clk insertion and skew at SS | 600 ps, 100 ps | through the hierarchy after routing 563.7 ps, skew 244.7 ps: missed (see pending) | R18 |
| rx_clk insertion and skew at SS | 350 ps, 80 ps | 304 ps and 29 ps for every port, capture flops 275 to 291 ps | R18 |
| Gray-bus delay and skew | 700 ps, 150 ps | every copy in the routed top 145.1 ps, 57.4 ps at SS (68.2 and 26.0 ps at FF) | R18 |
| static IR drop | 2.0% top, 0.5% partition | partition 0.27%; top 11.4% VDD, 18.2% VSS: missed | R17, R18 |
| idle power over full load | at most 15% | 11.9% at SS on the final netlists (partitions 10.8%, the top's own cells 17.2%) | R18 |
| SLVT share | at most 28% of cells | 15.8% through the hierarchy after routing | R18 |
| DRC, LVS, routing | clean | partition clean; top clean | R17, R18 |

## Status

Closed: `MATCH_RULES` set to 4; the specification, interface and review table; the Murphi models; the RTL of both levels, now frozen; the testbench with coverage of 100% of lines and branches at both levels, and its runs from all-ones and random starts; constraints for both modes at both levels; the flow from synthesis through placement, clock trees (with the top's core_clk trunk and its scan_clk branches), routing, an ECO stage on the extracted layout, final views and GDS at both levels; every top port buffered in its io strip; the mirrored partitions placed right in the merged GDS; the partition's and the top's sign-off runs on the second full pass; the project's own reports (flat timing, clock insertion and skew, Gray-bus skew, idle ratio, SLVT share, scan shift and four-state simulations, floorplan and utilisation check), each with a negative case.

RTL freeze: the RTL is frozen as of commit a6cd6c0, the last commit that changed rtl/, declared at the commit that adds this line. The gate-level failures from random starts that held it back (R15, R16) came from the bench, whose power-up reset marked the first real flit as cut by a core reset whenever the TX valid flop woke up high; the bench was mended (381fb19) and every gate-level run now passes at both levels (R17, R18), so no RTL change followed. From here an RTL change needs a reason from a report, a review or a failing test.

Die: 296.784 x 349.920 um (103,852 um2), core 2.16 um inside it, from run R18 (the same as R16). The top misses its 52% utilisation in it (58.3%): meeting it takes about 1,600 um2 more core, a central column about 5 um wider, which would change the width; see signoff/pending.

Open, each a row in signoff/pending: the partition's TX window, which the ECO stage meets on the extracted layout and then loses by up to 20 ps when it routes every net again; the top's IR drop at the SRAMs; the top's tie-cell and long-wire slews; a clock-gating check fed from a partition's register bus across long wires; shift-mode hold at the top's RDI and scan inputs and on cfg-to-core paths, where the rx and cfg clocks in shift still arrive apart from the core registers' mean; core_clk skew through the hierarchy; the top's utilisation; flat timing through the hierarchy, which finds the register bus into the partitions 98.2 ps late at SS where the partitions' views showed no miss; and the cell count, which ends at 266,822 against about 201,000 at the lowest rule count that the specification accepts, because every partition port has a buffer, the TX window needs about 1,600 SLVT delay cells a partition, and the top now buffers its 4,274 ports.

Figures come from the runs they name, at the commits in runs/index.rst.

Known weaknesses, found by the mutants, the models, the project's reports or review of the code, and not yet fixed:

- The elastic buffer's lap marker finds a stale entry only one lap deep. Two flushes 16 beats apart followed by an early release could pass a stale beat, which only the CRC check would then catch.
- No test carries a counter past its low 16 bits, because that takes 65,536 events.
- The specification defines the backlog as the age of the oldest unsent flit less the delay, and the BACKLOG register as the slots due but not yet sent. They differ when empty slots lie between queued flits, which only the register shows.
- The message model's liveness with two faults per run did not finish in 25 minutes.
- The ECO stage routes every net again except the TX nets that its repair left alone; the TX window is then trimmed by threshold voltage on the routed layout, which can slow a path cell by cell but can speed up an all-SLVT path only by the trim before routing. A bit can therefore end a few ps short of setup when routing moves it (R21), and the trim after routing may put RVT cells into a TX path, whose wider delay ratio it accepts only where the bit's slack at both corners gains.
- Shift-mode hold is repaired in the ECO stage in a session with the shift constraints alone, but at the top not at the partitions' inputs, whose delay cells would have to stand in the io strips: the RDI inputs and the register bus into the partitions stay open in shift (see pending). The shift-mode clocking of the tree stage (scan_clk branches, cfg root delay) is balanced at SS against placed estimates only.
- OpenROAD's multi-mode scenes (define_scene with both modes' constraints) would let every repair see both modes at once; in this OpenROAD build a session with both modes crashed on the shift constraints' reference-pin input delays, so the modes are repaired one session at a time.
- The flow's stage inputs list the partition's views at the top's floorplan and tree stages only. Global placement reads them too, for its timing weights, but is not run again when only the views change (R26 kept R25's placement, made against R21's views).
- The partitions' register-bus inputs go through a hold delay cell ahead of the input buffer. Flat timing shows that cell's delay grow to 575 ps under the slow edge of the top's long register-bus wires (R18), which the partition's views, written with ideal inputs, do not show.
- The core reset synchroniser's second stage is clocked ahead of its balanced leaf on purpose, which the clock report counts as core_clk skew.
- The top's clock balance puts 1,635 BUFx2 delay cells on core_clk and is set at SS only (run R18).
- Rerunning the partition's detailed placement stage in another folder gave a database that differs from the one in R17's chain, though two reruns of it there agreed with each other; the cause is not known.
- The clock-domain tracing procedure is repeated between the scan stage and the floorplan check.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the function checks with coverage and mutants at both levels, the bench from all-ones and random starts (`make bench-starts`), the partition through placement with the flow's checks, the floorplan check, the negative cases of the project's own checks that run on the placed partition, and early constraint runs on both levels. `make final` runs both levels to GDS, `make views` collects the hand-off views (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC of both levels) under build/views, and `make signoff` rebuilds everything from the committed files, runs the sign-off command on both levels and then the project's own reports (`make flat-timing clock-report gray-report idle-ratio slvt-share scan-sim xsim check-final-floorplan` and their negative cases). `make model` runs the Murphi models (Debian's `rumur`, outside CI).

The project needs the machine's `signoff` command (its sign-off tool: only SIGNOFF PASS from it is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/macro/ holds the SRAM's simulation model |
| tb/ | top-level testbench |
| model/ | Python reference model, case generator and Murphi models |
| tests/cases/ | generated test inputs, with their generator in model/ |
| constraints/ | SDC by level and mode |
| flow/ | synthesis settings and the project's Tcl stages |
| scripts/ | floorplan check and the project's own reports and simulations |
| signoff/ | sign-off configurations, locked limits and pending items |
| doc/ | specification, interface, constraints, review table and retry models |
| runs/ | run table and run records |
