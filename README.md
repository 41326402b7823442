# carob-jam

carob-jam is the eight-port UCIe flit jammer of a chiplet link exerciser, on ASAP7. It sits in the package between two dies: ports 0-3 face die A and ports 4-7 face die B, each an x16 standard-package link at 16 GT/s, and a flit received on port p leaves on port p xor 4. On the way each flit's CRC is checked, its streaming-protocol messages can be rewritten or dropped by match rules, it can be held for a programmed delay, and it is replayed toward the receiving die when that die sends a Nak that the jammer can serve. Eight recovered 1.0 GHz receive clocks close into one 1.0625 GHz core clock. The partition `jam_port` holds one port and is hardened once and placed eight times under the top `carob_jam`, which holds the 32 two-port SRAMs of the flit buffers.

![carob_jam, run R47](runs/images/carob_jam_final_r47.png)

The picture is run R47's routed top (cell outlines, drawn by `make image-carob_jam`): partitions at the west and east edges, ports 4-7 mirrored, the io strips with the port buffers along both edges, each port's 2 x 2 SRAM block facing the central column, which holds the top's logic and its clock trunk.

## What is signed off, and what is not

Run R47's layout is signed off at both levels (runs/r46_new_rtl.rst). It is the layout of the RTL before the mend of design review D29, which changes the partition's elastic buffer, so the RTL on main has no signed-off layout yet. The partition's release run gave `SIGNOFF PASS jam_port: 28 passed`, and the top's `SIGNOFF PASS carob_jam: 30 passed`. Every project report passes on that layout: flat timing in both modes at SS, TT and FF, the clock report, the Gray-bus report, the idle ratio, the SLVT share, the cell classes (after commit 0e2b12d taught it the setup trim's slew-split buffers, one at each level), the scan shift and four-state simulations, the floorplan check, and each report's negative case. The files that R47 signed off are those of commit 7488c2e, with the record in runs/signoff.csv that R47 renewed. The bench checks added after it (`counter_carry` and two checks in the `shift` and `resets` runs, see Status) ran in CI only.

Run R48 lays out the RTL on main, with the D29 mend, from an empty build folder (runs/r48_reenable.rst). Its first partition layout grew one macro pitch wider than the frozen outline and failed the partition's area goal, so the flow now sets the partition's width, and both levels are being laid out again by one `make signoff` at commit 62d3c92. On that outline the partition's release run passed every check but the record, whose power had moved by 3.3%, and a record run renewed it. The top's layout and both levels' release runs inside `make signoff` have not yet run, so nothing of R48 is signed off yet. R47 is not one clean run, so no release was made from it. It continued R46's build folder over three sessions, the partition's setup trim was marked current by hand after a change to that stage that runs only at the top, and each level's release run was run on its own. Release 1.2 needs a clean `make signoff` of the RTL on main, which R48 is to give. Release 1.1 (commit b81c95d, run R42, runs/r42_release.rst) stays the last release, and its RTL lacks the mends below.

Since commit 0ae04a5 rtl/ carries the TX slot fix of design review D24, and since b40622a four more mends (design review D25 to D28):

- a held TX slot still sends the flit at the end of the buffer, so no flit is overwritten before it is sent (D25, top: TX scheduler);
- a flush clears the CRC check's SEQ mark of a flit read before it, so only a flit read after the flush ends the numbers-unknown state (D26, partition: CRC check);
- a disabled port drops a flit only once `rx_flit_ready` has fallen, so a flit shown ready is released and read in full (D27, partition: elastic buffer read side);
- the matcher takes each rule's action with its compare, so one header's outcome comes from one cycle (D28, partition: matcher);
- a port enabled again drops the flit at the base in the enable's first cycle if its beat 0 has crossed, and the ready register rises with the run state at the end of a flush, so every flit is shown ready within the three cycles that the buffer's depth allows (D29, partition: elastic buffer read side).

The bench runs `held_slot`, `flush_edge` and `live_writes` fail on the RTL before the mends and pass on it after. Their checks of D25 to D28 pass in both levels' release runs of R47. For D29, `live_writes` re-enables port 0 under a back-to-back stream with the enabling write landing 0 to 15 core cycles after a beat 7 on the rx pins. On the RTL before the mend it fails with 54 checks (required flits lost, 11 flits damaged on port 4, UNDERRUNS 75), and on the mended RTL it passes from every start.

Run R46 started the layout of this RTL from a clean checkout of commit 0c53f74, on a machine that runs the flow about three times slower than R42's. Its partition missed sign-off on slew at FF on 12 loads of one repair buffer, the TX window's setup at SS on one bit (-0.6 ps) and hold at SS on that flop's scan path (-2.4 ps), so the setup trim now repairs slew and hold on the routed layout at both levels, splits a net that stays over its slew limit on the extracted wires, and makes a delay cell of a TX bit that misses setup smaller. R47 continued R46's build folder with that flow. The partition's release run failed only the record (power 5.09 mW against 5.21 mW, since the RTL changed), and after a record run of its own a second release run passed. The top's first layout then failed the clock report (core_clk insertion 614.6 ps against 600 at SS) at direction 5's counters, whose clock gate had four tree delay cells up to 30 um apart in the central column. The setup trim now removes delay cells ahead of a top leaf that SLVT swaps leave late, and with three removed the insertion is 595.1 ps and the skew 89.0 ps. The top's figures were renewed with a record run of its own (each had moved by less than 2%), and its release run passed.

The functional ECO that put the D24 fix into release 1.1's routed top (runs R44 and R45, `SIGNOFF OPEN carob_jam_eco`, its nets_rerouted goal missed) is no longer needed, since D24 is now in rtl/. Its patch, makefiles, configuration and design file are kept in eco/, and its scripts in scripts/ and flow/scripts/ (eco_dump.tcl, eco_patch.py, eco_except.py, eco_patch.tcl, eco_repair.tcl, eco_final.tcl). They are outside the build and CI, and they run at commit b7c7c3b, where the makefiles lay in mk/, the configuration in signoff/ and the design file in designs/.

## Targets

Figures are run R47's, on the layout that both levels' release runs signed off (commit 7488c2e's files), whose RTL lacks the D29 mend. Release 1.1's figures (run R42) are in runs/r42_release.rst.

| target | limit | measured | run |
|---|---|---|---|
| core_clk period, setup at SS | 0.941 ns | partition met (+1.3 ps); top met (+16.1 ps); flat through the hierarchy +14.2 ps | R47 |
| hold at SS and FF | 0 | partition met in both modes (+3.0 ps func, +5.4 ps shift at FF); top met in both modes (+3.2 ps at FF); flat: func and shift +3.2 ps at FF, +17.8 ps at SS | R47 |
| throughput, workload run | at least 2,000 Gb/s | 2,045.5 Gb/s | R47 |
| RX pin to partner TX pin | at most 33 core cycles | 28.02 cycles | R47 |
| placed cells | about 201,000 | 265,401 logic cells after routing (partition 27,561, top 44,913), 187,822 of them synthesised logic; see the specification's sizes | R47 |
| partition utilisation | 58% | 57.9% after routing (110.2 x 86.4 um) | R47 |
| top utilisation | 52% | 53.6% after routing | R47 |
| plain channels | at most 12 um | met | R47 |
| outline, height over width | about 1.2 | 1.167 (299.8 x 349.9 um) | R47 |
| core_clk insertion and skew at SS | 600 ps, 100 ps | 595.1 ps, 89.0 ps (385.9 and 69.3 ps at FF) | R47 |
| TX launch spread at SS | 40 ps | 23.3 ps, of which at most 14.2 ps inside a partition against its 15 ps share (17.1 ps at FF) | R47 |
| rx_clk insertion and skew at SS | 350 ps, 80 ps | at most 298.1 ps and 26.7 ps for every port | R47 |
| Gray-bus delay and skew | 700 ps, 150 ps | every copy 254.3 ps, 91.6 ps at SS (117.2 and 38.0 ps at FF) | R47 |
| static IR drop | 2.0% top, 0.5% partition | partition 0.26%; top 1.54% VDD, 1.71% VSS with each SRAM at its Liberty power | R47 |
| idle power over full load | at most 15% | 12.1% at SS on the final netlists (partitions 10.8%, the top's own cells 18.8%) | R47 |
| SLVT share | at most 28% of cells | 13.9% through the hierarchy after routing | R47 |
| DRC, LVS, routing | clean | clean at both levels | R47 |

## Status

Closed: `MATCH_RULES` set to 4; the specification, interface and review table; the Murphi models; the RTL of both levels; the testbench with coverage of 100% of lines and branches at both levels, and its runs from all-ones and random starts; constraints for both modes at both levels, with a driving cell on every partition input; the flow from synthesis through placement, clock trees (with the top's core_clk trunk, its matched partition feeds and its scan_clk branches), routing, an ECO stage on the extracted layout that keeps the wires of unchanged TX and clock nets, a setup trim stage on the routed layout that repairs slew and hold in both modes after routing, final views and GDS at both levels; every top port buffered in its io strip; the mirrored partitions placed right in the merged GDS; the top's power grid of dense M8 and M9 straps, and its static drop with the SRAMs at their Liberty power; the top's utilisation; a deterministic flow (R32 rebuilt R31's partition database exactly, and R33's reruns of the partition's setup trim gave the same database and views); the sign-off of both levels at release (R34 and R42: SIGNOFF PASS at both levels from a clean checkout), and of both levels of the RTL with the D24 to D28 mends on R47's layout; every sign-off check of the top met in R33, R34 and R42 (slack and electrical in both modes at every corner, DRC, LVS, IR drop), with its figures recorded in runs/signoff.csv; core_clk insertion, skew and TX launch spread through the hierarchy, and flat timing in both modes, met at release (R42); the project's own reports (flat timing, clock insertion, skew and TX launch spread, Gray-bus skew, idle ratio, SLVT share, cell classes, scan shift simulation with random data inputs, four-state simulation, floorplan and utilisation check, views manifest), each with a negative case.

RTL freeze: the RTL was frozen at commit a6cd6c0 and changed at commit 3bdda28 for a reason from a report (review case D2: a reset stage for each region, so the whole design leaves reset one core_clk cycle later). It changed again at 0ae04a5 (design review D24) and b40622a (D25 to D28), each for faults found at the ports, and run R47 laid out and signed off that RTL at both levels. It changed at 8569f8a for D29, also found at the ports. On the RTL on main the bench from every start passes, coverage reaches 100% of lines and branches at the top (99.6% of branches in the partition by the design's own bench), and the mutants are caught at 28 of 30 and 19 of 20 control mutants at the top and at 30 of 30 and 19 of 20 in the partition (CI's signoff runs with `--only lock,design,bench,coverage,mutants` on commit d0f6cbf). R47's release runs, on the RTL before D29 and without the checks below, caught 28 of 30 and 18 of 20 at the top and 29 of 30 and 19 of 20 in the partition.

Die: 299.808 x 349.920 um (104,909 um2), core 2.16 um inside it, under the locked goal of 106,120 um2. The top's cells are sized at 1.24 times their synthesised area over 0.52, which narrowed the central column from 31.36 to 27.90 um against R26; the partition's outline and the rows are unchanged.

Open: a release of both levels of the RTL on main from one clean `make signoff` run (see above); the cell count, 265,401 logic cells through the hierarchy against about 201,000 (run R47), for the causes that the specification's sizes give (signoff/pending, cell_count); and the layout and sign-off of the D29 mend (run R48).

The top's release run at 2ac9dcb (R33) was held by its mutants, 25 of 30 caught by the design's own bench (83.3% against 85%). The bench now catches three of those five survivors: test_mode is driven at run time from the test's name, so the shift run (`+test=shift`) joins the design's own bench and catches the rx reset synchroniser's test-mode bypass (rtl/jam_reset_sync.sv line 22) and a clock multiplexer's test-mode select (rtl/jam_clock_mux.sv line 16), and the replay run reads each direction's BACKLOG register while seven new flits queue behind a served replay, which catches the TX scheduler's queue condition (rtl/jam_tx_scheduler.sv line 272). R34's release run counts 28 of 30 (93.3%) and 18 of 20 control mutants (90.0%), and R42's the same. The line numbers in this paragraph are those of release 1.1's RTL. On the RTL on main the mutant check left four survivors at the top and two in the partition. Three are now caught by the bench, and three cannot be caught by it.

| survivor | mutant | caught by |
|---|---|---|
| partition 22 | rtl/jam_port_regs.sv line 134: FLITS_IN never carries into bit 16 | run `counter_carry` (partition only): 65,600 IDLE flits back to back on port 0, then FLITS_IN must read 65,600 |
| top 97 | rtl/jam_retry_tracker.sv line 113: ack_event is not reset, so an Ack taken at the reset edge is counted after it | run `shift`: a core reset of one scan_clk edge, which only test mode can give, lands as every die's ACK flit is taken, and ACKS_SEEN of every port must then read 0 |
| top 98 | rtl/jam_reg_port.sv line 60: reg_ack falls only while the acknowledge is still seen | run `resets`: an acknowledged read is held into a core reset and reg_req falls during it, and reg_ack must fall (it never does on the mutant) |
| partition 94 | rtl/jam_crc_regen.sv line 56: term_tail loads in every cycle | none |
| top 2 | rtl/jam_top_regs.sv line 158: bit 18 of direction 2's read data stuck at 0 | none within the bench's length |
| top 18 | rtl/jam_sram_128x64.sv line 11: SRAM write clock inverted | none |
| top 97 (after the D29 mend) | rtl/jam_elastic_read.sv line 125: enable_seen leaves its reset at 1 | none |

The partition's term_tail register differs from the RTL's only after a beat on buf_rd while the partition's own core reset is asserted, because buf_rd_data is registered on buf_rd_valid and the stage after it loads one cycle later unless the reset intervenes. The top never offers such a beat: the read path that drives buf_rd_valid and the partition's boundary register take the same released core reset at the same edge, so buf_rd_valid is low in every cycle in which the partition is in reset. Even then the difference shows only on rdi_tx_data[255:240] while rdi_tx_valid is low, which the interface leaves free.

Bit 18 of a top register is set only by a counter past 2^18 events, and each counter counts at most once a slot, so a run would need 2^21 core cycles (1.97 ms). That is 3.75 times `counter_carry`, about 2 minutes on RTL, and the top already has the twelve runs that sign-off allows. The counters cannot be preset.

The D29 mend added enable_seen, and the draw of the RTL at commit d0f6cbf takes its reset value as control mutant 97. The base moves only in the run state, which the read side reaches at least eight cycles after its reset, and enable_seen follows port_enable, whose reset value is 1, from the first cycle after the reset, so the mutant's flop holds the same value as the RTL's in every cycle that can move the base.

The inverted write clock writes on the falling edge with the inputs that the rising edge would take, since they all come from registers. A read sees the difference only where it reads the address that is written at the same rising edge. The write address holds beat flit_phase - 6 and the read address beat flit_phase - 7, so the two addresses of one cycle always differ and no read meets the write of its own cycle, whatever the slots.

`counter_carry` takes 33 s on RTL (72 s before its rx clocks were put on one edge grid), about as long as all the other runs together, and sign-off notes that the partition's runs take 57 s against the 40 s it aims at. On the netlists it has not been run. From R46's gate-level speeds in the partition's sign-off (about 2.5 and 9 times slower than RTL on the synthesised and final netlists), it is estimated at 1.5 minutes a start on the synthesised netlist and 5 minutes on the final one, so about 26 processor-minutes over the eight gate-level starts of a release run.

Known weaknesses, found by the mutants, the models, the project's reports or review of the code, and not yet fixed:

- The elastic buffer's lap marker finds an entry last written one lap before, but not one written two laps before or after a gap in the lap before; two flushes 16 beats apart followed by an early release could pass such a beat, which only the CRC check would then catch.
- Only the partition's run `counter_carry` carries a counter past its low 16 bits (FLITS_IN of port 0, FLITS_OUT of port 4 and FLITS_SENT of direction 0), and no run carries one past 2^17 events.
- A served Nak's replay starts in the TX slot after the one that starts at phase 7 of the Nak's slot (a Nak in slot 112 is answered from TX slot 113). The bench's slot bounds still accept a start in either slot.
- The top's detailed routing, ECO stage and setup trim each end with one router marker, a short on M6 between a top net (`buf_wr_data` of direction 2) and `u_port2`'s obstruction at that partition's east edge (R47). The sign-off's routing check, which runs the router's checker afresh, finds none, and DRC on the merged GDS is clean; the cause in the router was not looked into.
- The pipeline model was cut from 8 to 7 slots to stay within five minutes, so it no longer covers a served Nak whose n+1 is 4 slots old or a replay of 4 flits.
- The replay run's BACKLOG read samples 5 or 6 slots after its Nak, inside a window of slots 4 to 8 in which the value holds. Which slot it samples depends on the register port's latency, which the specification leaves open, so a slower register port would fail a correct design.
- test_mode driven at run time keeps the test clock multiplexers in every clock path of the simulation, which costs the functional runs about a quarter of their time on RTL and about a sixth on the netlists.
- The message model's liveness with two faults per run did not finish in 25 minutes.
- The ECO stage routes every net again except the TX and clock nets whose cells its repair left alone; the TX window is then trimmed by threshold voltage on the routed layout, which can slow a path cell by cell but can speed up an all-SLVT path only by the trim before routing, which therefore aims at 6 ps of setup (R28: at 3 ps two bits ended 1.3 and 1.55 ps short). The slew and hold that this routing takes back are repaired after it by the setup trim at the top (R33), whose routing clears a net that stops on a pin without access (DRT-1231) and routes again; no run has yet taken that retry.
- The setup trim closes the RDI inputs' shift hold by delaying the top's registers in shift, which widens the skew in shift between the partitions' rx and core sides (flat shift timing leaves the deselected D pins that it reaches without a hold check, R39); the scan branch to the top row is the slowest for a cause in its routed wires that the tree stage does not see (design review D15). The chain of scan_clk delay buffers there repeats six lines of the ECO's shift session.
- If the ECO's func session finds nothing to repair, cells that its shift session added are neither legalised nor routed by it. This has not occurred in any run.
- The partition's inputs that the top drives over long wires have the BUFx4 driving cell that the sign-off rules require, so the partition's input checks rest on a fast slew, and flat timing is the check of what the top's slower wires cost.
- Some flow comments still describe earlier behaviour: the abstract's note on input slews, and the tree stage's note that the SRAM clock pins join the leaf net of a flop (they are clocked by their own buffer beside the pin).
- The shift-mode clocking of the tree stage (scan_clk branches, cfg root delay) is balanced at SS against placed estimates only.
- OpenROAD's multi-mode scenes (define_scene with both modes' constraints) would let every repair see both modes at once; in this OpenROAD build a session with both modes crashed on the shift constraints' reference-pin input delays, so the modes are repaired one session at a time.
- The top's clock balance still puts about 1,400 BUFx2 delay cells on core_clk, most of them ahead of clock gates, because the tree builder, confined to the taps, does not balance gated against free branches; it is set at SS only, so at FF the top's chains run faster against the partitions' trees and the top carries about 3,000 hold buffers at the partitions' inputs. A chain ahead of each row's gated tap took 250 cells off but left one large gate 24 ps late, for a cause not found (R27).
- The clock-domain tracing procedure is repeated between the scan stage and the floorplan check.
- In shift, flat timing refers the tester's timing to the mean scan_clk arrival over every register, the partitions' own included, while the top's sign-off, which sees the partitions as views, refers it to the top's own registers. The top's shift hold repair takes the flat mean from the views' register counts and mean latencies, an estimate that left 2.1 ps between the two on R37's layout and is given 3 ps; R41's layout passes flat shift timing with 3.4 ps at SS and 3.0 ps at FF.
- A capture cycle on scan_clk is not a specified mode, and flat shift timing leaves the deselected D pins and the synchronisers' first stages without a hold check; in such a cycle the rx-to-core paths inside the partitions would be live (see the integration notes).

## Use

The test command is `bash .ci/run`, which runs `make ci`: the function checks with coverage and mutants at both levels, the bench from all-ones and random starts (`make bench-starts`), the partition through placement with the flow's checks, the floorplan check, the negative cases of the project's own checks that run on the placed partition, and early constraint runs on both levels. `make final` runs both levels to GDS, `make views` collects the hand-off views (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC of both levels, the Gray-bus and idle-ratio reports, and a generated list of every file with its size, sha256, commit and the run named by `RUN=`) under build/views, and `make signoff` rebuilds everything from the committed files, runs the sign-off command on both levels (with `SIGNOFF_ARGS=--release`, their release runs) and then the project's own reports. `make bump-sources` writes the bumps' feed points from the top's final layout, which signoff/carob_jam.common.toml holds as the top's [power] sources. `make model` runs the Murphi models (Debian's `rumur`, outside CI), and `make model-broken` runs the pipeline model with the two replaced rules for the slot of a judged Nak, each of which must fail.

The project needs the machine's `signoff` command (its sign-off tool: only SIGNOFF PASS from it is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/macro/ holds the SRAM's simulation model |
| tb/ | top-level testbench |
| model/ | Python reference model, case generator and Murphi models |
| tests/cases/ | generated test inputs, with their generator in model/ |
| eco/ | the functional ECO of release 1.1's top, kept outside the build; it runs at commit b7c7c3b |
| constraints/ | SDC by level and mode |
| flow/ | synthesis settings and the project's Tcl stages |
| scripts/ | floorplan check, the project's own reports and simulations, and the functional ECO's patch finder |
| signoff/ | sign-off configurations, locked limits and pending items |
| doc/ | specification, interface, constraints, review table and retry models |
| runs/ | run table and run records |
