# carob-jam

carob-jam is the eight-port UCIe flit jammer of a chiplet link exerciser, on ASAP7. It sits in the package between two dies: ports 0-3 face die A and ports 4-7 face die B, each an x16 standard-package link at 16 GT/s, and a flit received on port p leaves on port p xor 4. On the way each flit's CRC is checked, its streaming-protocol messages can be rewritten or dropped by match rules, it can be held for a programmed delay, and it is replayed toward the receiving die when that die sends a Nak that the jammer can serve. Eight recovered 1.0 GHz receive clocks close into one 1.0625 GHz core clock. The partition `jam_port` holds one port and is hardened once and placed eight times under the top `carob_jam`, which holds the 32 two-port SRAMs of the flit buffers.

![carob_jam after the D24 ECO, run R44](runs/images/carob_jam_eco_final_r44.png)

The picture is the routed top after the functional ECO of design review D24 (run R44, cell outlines, drawn by `make image-carob_jam_eco` from the ECO's final database; release 1.1's is runs/images/carob_jam_final_r42.png): partitions at the west and east edges, ports 4-7 mirrored, the io strips with the port buffers along both edges, each port's 2 x 2 SRAM block facing the central column, which holds the top's logic and its clock trunk.

## Release 1.1, the frozen design

Release 1.1 is commit b81c95d, built by run R42 (runs/r42_release.rst): `make -k -j3 signoff RUN=R42 SIGNOFF_ARGS=--release FLOW_THREADS=8` in a new clone of that commit with an empty build folder, in 3 h 10 min, so that the sign-off runs inside `make signoff` were the release runs. `make signoff` ended with status 0.

- The partition `jam_port` is signed off: `SIGNOFF PASS jam_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults`. Setup is met by 0.031 ps at SS on the TX window, hold by 3.0 ps at FF, and the IR drop is 0.33%. Its netlist, DEF and views are those of R38 and R40 byte for byte.
- The top `carob_jam` is signed off: `SIGNOFF PASS carob_jam: 30 passed; not applicable: frozen, antenna, rebuilt, faults`. Setup is met by 26.6 ps at SS and hold by 3.0 ps at FF in both modes, the IR drop is 1.54% on VDD and 1.71% on VSS, and the design's own bench catches 28 of 30 mutants (93.3%).
- Every project report inside `make signoff` passes: the clock report (core_clk insertion 593.3 ps, skew 91.6 ps and TX launch spread 25.4 ps at SS), flat timing through the hierarchy (func setup +24.4 ps at SS and hold +3.0 ps at FF, shift hold +11.0 ps at SS and +3.0 ps at FF), the Gray-bus report, idle ratio, SLVT share, cell classes, the scan shift and four-state simulations and the final floorplan check, each with its negative case.
- The hand-off views were built by R42 inside `make signoff` (build/views/manifest.txt names commit b81c95d and run R42).

Release 1.0 (commit 8417693, run R34, runs/r34_release.rst) was signed off at both levels, but its clock report (core_clk insertion 603.5 ps, skew 124.6 ps, TX launch spread 67.7 ps) and flat timing (func setup -5.8 ps at SS, shift hold -90.8 ps inside the partitions) failed. Release 1.1 changes the flow alone. The partition's core_clk pin lies below the top's SRAM band with its feed buffer beside it (design review D16, runs R35 to R38). The top's global routing keeps 10% of M6 back (D17). The setup trim balances the partition feeds and the top's leaves on the routed layout, and checks and repairs hold in both modes on its final routing (D18 to D22, runs R37, R39 to R41). Flat shift timing leaves the D pins that scan_en deselects and the synchronisers' first stages without a hold check, with the reasons in the specification's constraints. The top's grid has a strap pair just inside the central column's east row ends, which took the VSS drop from R41's 2.02% to 1.71% (D23, run R42).

Release 1.1 carries the RTL of commit 3bdda28 and so the TX slot fault of design review D24. Its RTL, bench, model, cases, constraints and flow are now frozen (rtl/ equals the locked RTL), so that `make` rebuilds its databases, and the fix goes into its routed top as a functional ECO.

## Functional ECO of design review D24 (release 1.2, not yet released)

The fault: in the TX slot decided as a Nak arrives, a flit due there left ahead of a served replay and off its list, and the receiving die drops it as a gap. The fix sends no new flit in the slot of a Nak that the tracker judges. It stands as eco/tx_slot_hold.patch (RTL, reference model, replay cases, and a bench check of the replay order that fails on release 1.1's RTL), which `make eco-src` applies to a copy under build/eco/src. The ECO stages (doc/integration.rst, Functional ECO) synthesise the patched top with release 1.1's script, find the endpoints whose function changed and prove the rest equal, copy the changed cones into release 1.1's final database and sweep the gates left dead, then place and route the new cells alone and repair slew, setup and hold. The partition is unchanged. signoff/carob_jam_eco.toml signs off the result with the locked limits, a `[frozen]` table and goals on the ECO's size.

- The patch: 416 endpoint pins in all eight directions (the TX scheduler's send decisions and the state that follows them, the flit buffer's sent marks, the tracker's `nak_first` and `ready_second`), 1,743 cells added (1,734 copied gates and inverters, 7 buffers that keep new loads off frozen paths, 2 hold cells), 1,232 gates swept, no frozen cell resized or moved, no register added, and the clock tree as released (run R45).
- Run R44 (runs/r44_rebuild_and_eco.rst) rebuilt release 1.1 from a new clone with an empty build folder: SIGNOFF PASS at both levels, and the top's netlist, DEF and every sign-off and report figure equal R42's. It then ran the ECO stages through `make` in the same build at commit 7224145, with the configuration of d0c1918: `SIGNOFF OPEN carob_jam_eco: 29 passed; open: goals`. The one open item is the nets_rerouted goal, 5,603 against the estimate of 3,000 made before routing, which counted the nets that lose their wires but not those removed with the swept gates nor the router's reroutes of neighbours; it stays in signoff/pending with that cause. The frozen check passed (ports, pins, pin order, outline, clock tree, placement with the swept gates excepted, M8 and M9). Setup +11.0 ps at SS, hold +3.0 ps at FF, IR drop 1.54% VDD and 1.71% VSS, equivalence with the patched netlist, the bench on both netlists, coverage and mutants passed. Every project report passed on the ECO'd top: core_clk 595.1 ps and 92.0 ps at SS, TX launch spread 24.9 ps, flat func setup +11.0 ps at SS and hold +3.0 ps at FF, Gray bus 256.4 and 90.4 ps, idle ratio 12.2%, SLVT share 15.5%, 270,941 logic cells (1,741 functional ECO cells), scan and four-state simulations, floorplan check at 53.9%. The views carry the ECO'd top (manifest: run R44).
- Run R45 (runs/r45_eco_on_release.rst) developed the stages on R42's database and gave the same edits and the same final netlist and DEF byte for byte; its sign-off found the swept gates, now listed under the frozen check's except.
- Not yet done: the release run of the ECO (`make signoff` from a clean checkout and `--release` on the ECO configuration). There is no release 1.2, and the D24 fix is in no signed-off layout.

## Targets

Figures are release 1.1's (run R42, at the commits in runs/index.rst) unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| core_clk period, setup at SS | 0.941 ns | partition met (+0.03 ps); top met (+26.6 ps); flat through the hierarchy +24.4 ps | R42 |
| hold at SS and FF | 0 | partition met in both modes (+3.0 ps func, +4.5 ps shift at FF); top met in both modes (+3.0 ps at FF); flat: func +3.0 ps at FF, shift +11.0 ps at SS and +3.0 ps at FF | R42 |
| throughput, workload run | at least 2,000 Gb/s | 2,045.5 Gb/s | R42 |
| RX pin to partner TX pin | at most 33 core cycles | 28.02 cycles | R42 |
| placed cells | about 201,000 | 270,430 logic cells after routing (partition 28,193, top 44,886), 189,057 of them synthesised logic; see the specification's sizes | R42 |
| partition utilisation | 58% | 58.5% after routing (110.2 x 86.4 um) | R42 |
| top utilisation | 52% | 53.6% after routing | R42 |
| plain channels | at most 12 um | met (SRAM channel 2.16 um) | R42 |
| outline, height over width | about 1.2 | 1.167 (299.8 x 349.9 um) | R42 |
| core_clk insertion and skew at SS | 600 ps, 100 ps | 593.3 ps, 91.6 ps (379.4 and 66.2 ps at FF) | R42 |
| TX launch spread at SS | 40 ps | 25.4 ps (19.9 ps at FF) | R42 |
| rx_clk insertion and skew at SS | 350 ps, 80 ps | at most 296.4 ps and 43.0 ps for every port | R42 |
| Gray-bus delay and skew | 700 ps, 150 ps | every copy 256.4 ps, 90.4 ps at SS (118.3 and 37.5 ps at FF) | R42 |
| static IR drop | 2.0% top, 0.5% partition | partition 0.33%; top 1.54% VDD, 1.71% VSS with each SRAM at its Liberty power | R42 |
| idle power over full load | at most 15% | 12.2% at SS on the final netlists (partitions 10.9%, the top's own cells 18.8%) | R42 |
| SLVT share | at most 28% of cells | 15.5% through the hierarchy after routing | R42 |
| DRC, LVS, routing | clean | clean at both levels | R42 |

## Status

Closed: `MATCH_RULES` set to 4; the specification, interface and review table; the Murphi models; the RTL of both levels; the testbench with coverage of 100% of lines and branches at both levels, and its runs from all-ones and random starts; constraints for both modes at both levels, with a driving cell on every partition input; the flow from synthesis through placement, clock trees (with the top's core_clk trunk, its matched partition feeds and its scan_clk branches), routing, an ECO stage on the extracted layout that keeps the wires of unchanged TX and clock nets, a setup trim stage on the routed layout that repairs slew and hold in both modes after routing, final views and GDS at both levels; every top port buffered in its io strip; the mirrored partitions placed right in the merged GDS; the top's power grid of dense M8 and M9 straps, and its static drop with the SRAMs at their Liberty power; the top's utilisation; a deterministic flow (R32 rebuilt R31's partition database exactly, and R33's reruns of the partition's setup trim gave the same database and views); the sign-off of both levels at release (R34 and R42: SIGNOFF PASS at both levels from a clean checkout); every sign-off check of the top met in R33, R34 and R42 (slack and electrical in both modes at every corner, DRC, LVS, IR drop), with its figures recorded in runs/signoff.csv; core_clk insertion, skew and TX launch spread through the hierarchy, and flat timing in both modes, met at release (R42); the project's own reports (flat timing, clock insertion, skew and TX launch spread, Gray-bus skew, idle ratio, SLVT share, cell classes, scan shift simulation with random data inputs, four-state simulation, floorplan and utilisation check, views manifest), each with a negative case.

RTL freeze: the RTL was frozen at commit a6cd6c0. It changed at commit 3bdda28 for a reason from a report: the clock report's core_clk skew (276.9 ps in R26) came from the core reset synchroniser's second stage, clocked early on purpose because its fanout over the whole die missed the clock gates' enables. A reset stage for each region (the central logic, and each direction with its partition) now takes the synchroniser's output, so the whole design leaves reset one core_clk cycle later (review case D2). The bench from every start, coverage and mutants pass on that RTL. The fix of design review D24 (commit b0c2cc7, with the bench's replay order check of 39029d2) is not in rtl/: it stands as eco/tx_slot_hold.patch for the functional ECO, and rtl/ stays release 1.1's. On the patched copy the bench passes, coverage reaches 100% of lines and branches, and 28 of 30 mutants are caught at the top (`make ci-function-carob_jam_eco`).

Die: 299.808 x 349.920 um (104,909 um2), core 2.16 um inside it, under the locked goal of 106,120 um2. The top's cells are sized at 1.24 times their synthesised area over 0.52, which narrowed the central column from 31.36 to 27.90 um against R26; the partition's outline and the rows are unchanged.

Open, each a row in signoff/pending with its figure and cause: the cell count, 270,430 logic cells through the hierarchy against about 201,000 (run R42; 270,941 after the ECO in R44), for the causes that the specification's sizes give (cell_count), and the ECO's nets_rerouted goal, 5,603 against its estimate of 3,000 (runs R44 and R45). The release run of the ECO is not yet made.

The top's release run at 2ac9dcb (R33) was held by its mutants, 25 of 30 caught by the design's own bench (83.3% against 85%). The bench now catches three of those five survivors: test_mode is driven at run time from the test's name, so the shift run (`+test=shift`) joins the design's own bench and catches the rx reset synchroniser's test-mode bypass (rtl/jam_reset_sync.sv line 22) and a clock multiplexer's test-mode select (rtl/jam_clock_mux.sv line 16), and the replay run reads each direction's BACKLOG register while seven new flits queue behind a served replay, which catches the TX scheduler's queue condition (rtl/jam_tx_scheduler.sv line 272). R34's release run counts 28 of 30 (93.3%) and 18 of 20 control mutants (90.0%), and R42's the same. The line numbers in this paragraph are those of release 1.1's RTL. Two survivors remain. Bit 18 of direction 2's register read data (rtl/jam_top_regs.sv line 158) is set only by a counter past 2^18 events, which no run of the bench's length reaches, and the counters cannot be preset. The SRAM write clock inverted (rtl/jam_sram_128x64.sv line 11) writes half a cycle early, which shows only where an entry is read in the cycle it is written, and the specification never does that (a beat is read a cycle after it is written at the least, and an entry is written again only 16 slots later). The control survivors are a core reset of a single edge on the cycle an Ack arrives (rtl/jam_retry_tracker.sv line 105; the reset stages stretch a reset to three cycles in func) and reg_ack falling two cfg cycles early after reg_req falls (rtl/jam_reg_port.sv line 60), for which the specification gives no minimum.

Known weaknesses, found by the mutants, the models, the project's reports or review of the code, and not yet fixed:

- The ECO copies the changed endpoints' cones as the patched synthesis built them, so 1,734 cells go in for a change of one term, because synthesis restructured the changed modules as a whole; nets are reused only where a proof shows the same function.
- The ECO's setup repair only sizes the new cells and buffers new loads away from frozen paths, since repair_timing crashed on the patched layout; a miss that needs a frozen cell changed cannot be repaired by it.
- The ECO's first routing attempt stops on an untouched pin without access (DRT-1231) and the retry costs about 20 minutes (R44, R45).
- The levels check matches the partition's RTL by path, and the ECO's copy lies under build/eco/src, so a later patch that touched the partition's RTL would not be seen there; this patch touches top modules alone.
- The ECO's `[frozen]` table keeps the M8 and M9 layers but not the via layer between them.
- The idle ratio maps activity by RTL names, so the ECO's copied cells and nets get none of their own.

- The elastic buffer's lap marker finds a stale entry only one lap deep. Two flushes 16 beats apart followed by an early release could pass a stale beat, which only the CRC check would then catch.
- No test carries a counter past its low 16 bits, because that takes 65,536 events.
- A served Nak's replay starts in the TX slot after the one that starts at phase 7 of the Nak's slot (a Nak in slot 112 is answered from TX slot 113), and that slot carries no new flit for any judged Nak. The bench's slot bounds still accept a start in either slot. Its replay run checks the held slot of served Naks only, so the slot that an unserved judged Nak costs is not tested. A die that carries a Nak in many consecutive flits while its Nak is not served holds one TX slot of the direction for each, so at full input rate a long run of such Naks can let the flit buffer overwrite flits before they are sent.
- A Nak that arrives while the last flit of a replay is decided is taken by the reference model as one that meets a replay in progress, while the RTL may serve it, since the tracker reads the replay list only after that flit has left. No flit is lost either way. The case was found by reading the code; no bench run produces it.
- The replay run's BACKLOG read samples 5 or 6 slots after its Nak, inside a window of slots 4 to 8 in which the value holds. Which slot it samples depends on the register port's latency, which the specification leaves open, so a slower register port would fail a correct design.
- test_mode driven at run time keeps the test clock multiplexers in every clock path of the simulation, which costs the functional runs about a quarter of their time on RTL and about a sixth on the netlists.
- The specification defines the backlog as the age of the oldest unsent flit less the delay, and the BACKLOG register as the slots due but not yet sent. They differ when empty slots lie between queued flits, which only the register shows.
- The message model's liveness with two faults per run did not finish in 25 minutes.
- The ECO stage routes every net again except the TX and clock nets whose cells its repair left alone; the TX window is then trimmed by threshold voltage on the routed layout, which can slow a path cell by cell but can speed up an all-SLVT path only by the trim before routing, which therefore aims at 6 ps of setup (R28: at 3 ps two bits ended 1.3 and 1.55 ps short). The slew and hold that this routing takes back are repaired after it by the setup trim at the top (R33), whose routing clears a net that stops on a pin without access (DRT-1231) and routes again; no run has yet taken that retry.
- The setup trim closes the RDI inputs' shift hold by delaying the top's registers in shift, which widens the skew in shift between the partitions' rx and core sides (flat shift timing leaves the deselected D pins that it reaches without a hold check, R39); the scan branch to the top row is the slowest for a cause in its routed wires that the tree stage does not see (design review D15). The chain of scan_clk delay buffers there repeats six lines of the ECO's shift session.
- If the ECO's func session finds nothing to repair, cells that its shift session added are neither legalised nor routed by it. This has not occurred in any run.
- The partition's inputs that the top drives over long wires have the BUFx4 driving cell that the sign-off rules require, so the partition's input checks rest on a fast slew, and flat timing is the check of what the top's slower wires cost.
- Some flow comments still describe earlier behaviour: the abstract's note on input slews, and the tree stage's note that the SRAM clock pins join the leaf net of a flop (they are clocked by their own buffer beside the pin).
- The shift-mode clocking of the tree stage (scan_clk branches, cfg root delay) is balanced at SS against placed estimates only.
- OpenROAD's multi-mode scenes (define_scene with both modes' constraints) would let every repair see both modes at once; in this OpenROAD build a session with both modes crashed on the shift constraints' reference-pin input delays, so the modes are repaired one session at a time.
- The top's clock balance still puts about 1,400 BUFx2 delay cells on core_clk, most of them ahead of clock gates, because the tree builder, confined to the taps, does not balance gated against free branches; it is set at SS only, so at FF the top's chains run faster against the partitions' trees and the top carries about 3,000 hold buffers at the partitions' inputs. A chain ahead of each row's gated tap took 250 cells off but left one large gate 24 ps late, for a cause not found (R27).
- Inside each partition the TX launch flops' clocks spread by 19.9 ps at SS, against the 15 ps that the specification gives the partition of the 40 ps TX launch spread (R26).
- The clock-domain tracing procedure is repeated between the scan stage and the floorplan check.
- In shift, flat timing refers the tester's timing to the mean scan_clk arrival over every register, the partitions' own included, while the top's sign-off, which sees the partitions as views, refers it to the top's own registers. The top's shift hold repair takes the flat mean from the views' register counts and mean latencies, an estimate that left 2.1 ps between the two on R37's layout and is given 3 ps; R41's layout passes flat shift timing with 3.4 ps at SS and 3.0 ps at FF.
- A capture cycle on scan_clk is not a specified mode, and flat shift timing leaves the deselected D pins and the synchronisers' first stages without a hold check; in such a cycle the rx-to-core paths inside the partitions would be live (see the integration notes).

## Use

The test command is `bash .ci/run`, which runs `make ci`: the function checks with coverage and mutants at both levels and on the top after the D24 ECO (`make ci-function-carob_jam_eco`, on the patched copy that `make eco-src` writes), the bench from all-ones and random starts (`make bench-starts`), the partition through placement with the flow's checks, the floorplan check, the negative cases of the project's own checks that run on the placed partition, and early constraint runs on both levels. `make final` runs both levels to GDS, `make views` collects the hand-off views (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC of both levels, the Gray-bus and idle-ratio reports, and a generated list of every file with its size, sha256, commit and the run named by `RUN=`) under build/views, and `make signoff` rebuilds everything from the committed files, including the ECO (`make eco-final eco-views`), runs the sign-off command on the partition, the frozen top and the ECO'd top (with `SIGNOFF_ARGS=--release`, their release runs; `SIGNOFF_ECO_ARGS` for the ECO'd top alone, such as `--record` for a new layout's first run), and then the project's own reports on the ECO'd top (`make own-reports-carob_jam_eco`). The views carry the top as the ECO'd layout, which the ECO writes to build/flow/carob_jam_eco from the frozen top's final database, with the Gray-bus and idle-ratio reports of that layout and the partition as its own flow left it. `make own-reports-carob_jam_eco` runs the project's reports on the ECO'd top, beside the frozen top's (`make own-reports`): the clock report, flat timing, the Gray-bus report, the idle ratio, the SLVT share, cell classes, the top's scan shift and four-state simulations and the final floorplan check. Each is also a target of its own with the suffix `-carob_jam_eco`, and the results go to build/reports/carob_jam_eco, build/power/carob_jam_eco and build/sim/carob_jam_eco. The idle-ratio runs there take the patched bench, RTL and cases from build/eco/src (`make eco-src`), and cell classes count the cells that the ECO copies in (eco_cell_N) as a class of their own. `make bump-sources` writes the bumps' feed points from the top's final layout, which signoff/carob_jam.common.toml holds as the top's [power] sources. `make model` runs the Murphi models (Debian's `rumur`, outside CI).

The project needs the machine's `signoff` command (its sign-off tool: only SIGNOFF PASS from it is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.1 (locked), one module per file; rtl/macro/ holds the SRAM's simulation model |
| tb/ | top-level testbench |
| model/ | Python reference model, case generator and Murphi models |
| tests/cases/ | generated test inputs, with their generator in model/ |
| eco/ | the functional ECO's patch to rtl/, tb/, model/ and tests/cases/ |
| constraints/ | SDC by level and mode |
| flow/ | synthesis settings and the project's Tcl stages |
| scripts/ | floorplan check, the project's own reports and simulations, and the ECO's patch finder |
| signoff/ | sign-off configurations, locked limits and pending items |
| doc/ | specification, interface, constraints, review table and retry models |
| runs/ | run table and run records |
