# carob-jam

carob-jam is the eight-port UCIe flit jammer of a chiplet link exerciser, on ASAP7. It sits in the package between two dies: ports 0-3 face die A and ports 4-7 face die B, each an x16 standard-package link at 16 GT/s, and a flit received on port p leaves on port p xor 4. On the way each flit's CRC is checked, its streaming-protocol messages can be rewritten or dropped by match rules, it can be held for a programmed delay, and it is replayed toward the receiving die when that die sends a Nak that the jammer can serve. Eight recovered 1.0 GHz receive clocks close into one 1.0625 GHz core clock. The partition `jam_port` holds one port and is hardened once and placed eight times under the top `carob_jam`, which holds the 32 two-port SRAMs of the flit buffers.

![carob_jam, run R48](runs/images/carob_jam_final_r48.png)

The picture is run R48's routed top (cell outlines, drawn by `make image-carob_jam`): partitions at the west and east edges, ports 4-7 mirrored, the io strips with the port buffers along both edges, each port's 2 x 2 SRAM block facing the central column, which holds the top's logic and its clock trunk.

## What is signed off, and what is not

Release 1.2 is run R48's layout of the RTL on main, with the D29 mend (runs/r48_reenable.rst), signed off at release at both levels: `SIGNOFF PASS jam_port: 28 passed` and `SIGNOFF PASS carob_jam: 30 passed`. Both came from one `make signoff RUN=R48 SIGNOFF_ARGS=--release FLOW_THREADS=12` at commit 6e2e88e, whose flow inputs equal those of c26d6b5. That make ended with status 0: both release runs and every project report (flat timing, clock insertion, skew and TX launch spread, Gray-bus, idle ratio, SLVT share, cell classes, scan shift simulation, four-state simulation, floorplan check, each with its negative case) passed. It found every flow stage current. Run R49 (runs/r49_rebuild.rst) then built the layout again with one `make signoff RUN=R49 SIGNOFF_ARGS=--release` from an empty build folder at commit e525632, in 4 h 16 min on a machine of 15 cores, and that make ended with status 0: both release runs passed again (`SIGNOFF PASS jam_port: 28 passed`, `SIGNOFF PASS carob_jam: 30 passed`), and every figure that the run record compares with R48's came out the same, slacks, power, IR drop, wiring (625,506 um, 512,384 vias), mutants and the project's reports among them. Its file list of the views, with each file's sha256, is in the run record. Release 1.1 (commit b81c95d, run R42, runs/r42_release.rst) is the release before it.

The RTL carries the mends of design review D24 to D29:

- a flit due in a served Nak's TX slot leaves after the replay (D24, top: TX scheduler);
- a held TX slot still sends the flit at the end of the buffer, so no flit is overwritten before it is sent (D25, top: TX scheduler);
- a flush clears the CRC check's SEQ mark of a flit read before it, so only a flit read after the flush ends the numbers-unknown state (D26, partition: CRC check);
- a disabled port drops a flit only once `rx_flit_ready` has fallen, so a flit shown ready is released and read in full (D27, partition: elastic buffer read side);
- the matcher takes each rule's action with its compare, so one header's outcome comes from one cycle (D28, partition: matcher);
- a port enabled again drops the flit at the base in the enable's first cycle if its beat 0 has crossed, and the ready register rises with the run state at the end of a flush, so every flit is shown ready within the three cycles that the buffer's depth allows (D29, partition: elastic buffer read side).

The bench runs `replay`, `held_slot`, `flush_edge` and `live_writes` fail on the RTL before these mends and pass on it after. For D29, `live_writes` re-enables port 0 under a back-to-back stream with the enabling write landing 0 to 15 core cycles after a beat 7 on the rx pins. On the RTL before the mend it fails with 54 checks (required flits lost, 11 flits damaged on port 4, UNDERRUNS 75).

The functional ECO that put the D24 fix into release 1.1's routed top (runs R44 and R45) is no longer needed, since D24 is in rtl/. Its patch, makefiles, configuration and design file are kept in eco/, and its scripts in scripts/ and flow/scripts/ (eco_dump.tcl, eco_patch.py, eco_except.py, eco_patch.tcl, eco_repair.tcl, eco_final.tcl). They are outside the build and CI, and they run at commit b7c7c3b, where the makefiles lay in mk/, the configuration in signoff/ and the design file in designs/.

## Targets

Figures are run R48's (release 1.2), from the last `make signoff` at commit 6e2e88e, on the layout that both levels' release runs signed off. Run R49, which built the layout again from an empty folder, gave the same figures wherever its record compares them. Release 1.1's figures (run R42) are in runs/r42_release.rst.

| target | limit | measured | run |
|---|---|---|---|
| core_clk period, setup at SS | 0.941 ns | partition met (+2.2 ps); top met (+3.9 ps); flat through the hierarchy +0.0 ps (see Status) | R48 |
| hold at SS and FF | 0 | partition met in both modes (+3.2 ps func, +4.8 ps shift at FF); top met in both modes (+1.4 ps at FF); flat: func and shift +1.4 ps at FF, +20.5 ps at SS | R48 |
| throughput, workload run | at least 2,000 Gb/s | 2,045.5 Gb/s | R48 |
| RX pin to partner TX pin | at most 33 core cycles | 28.02 cycles | R48 |
| placed cells | about 201,000 | 269,626 logic cells after routing (partition 28,068, top 45,082), 189,870 of them synthesised logic; see the specification's sizes | R48 |
| partition utilisation | 58% | 58.3% after routing (110.16 x 86.40 um, floorplan check) | R48 |
| top utilisation | 52% | 53.7% after routing (floorplan check) | R48 |
| plain channels | at most 12 um | met | R48 |
| outline, height over width | about 1.2 | 1.167 (299.8 x 349.9 um) | R48 |
| core_clk insertion and skew at SS | 600 ps, 100 ps | 590.9 ps, 92.8 ps (368.1 and 59.1 ps at FF) | R48 |
| TX launch spread at SS | 40 ps | 24.0 ps, of which 16.8 ps inside each partition, over its 15 ps share (21.9 ps at FF) | R48 |
| rx_clk insertion and skew at SS | 350 ps, 80 ps | at most 296.3 ps and 51.5 ps for every port | R48 |
| Gray-bus delay and skew | 700 ps, 150 ps | every copy 256.8 ps, 92.5 ps at SS (118.4 and 38.5 ps at FF) | R48 |
| static IR drop | 2.0% top, 0.5% partition | partition 0.21% VDD, 0.23% VSS; top 1.54% VDD, 1.71% VSS with each SRAM at its Liberty power | R48 |
| idle power over full load | at most 15% | 12.1% at SS on the final netlists (partitions 10.9%, the top's own cells 18.7%) | R48 |
| SLVT share | at most 28% of cells | 16.0% through the hierarchy after routing (partition 16.9%, top 11.3%) | R48 |
| DRC, LVS, routing | clean | clean at both levels (the top's DRC on the 210 windows that sign-off drew, of 1,050) | R48 |

## Status

Closed: `MATCH_RULES` set to 4; the specification, interface and review table; the Murphi models; the RTL of both levels with the mends of design review D24 to D29; the testbench with coverage of 100% of lines and branches at the top, and its runs from all-ones and random starts; constraints for both modes at both levels, with a driving cell on every partition input; the flow from synthesis through placement, clock trees (with the top's core_clk trunk, its matched partition feeds and its scan_clk branches), routing, an ECO stage on the extracted layout that keeps the wires of unchanged TX and clock nets, a setup trim on the routed layout that repairs slew and hold in both modes, a leaf trim at the top that slows early core_clk leaves by threshold voltage, final views and GDS at both levels; every top port buffered in its io strip; the mirrored partitions placed right in the merged GDS; the top's power grid of dense M8 and M9 straps, and its static drop with the SRAMs at their Liberty power; a deterministic flow (R48's partition final stage, run again after a change of its script, wrote the same database); both levels' sign-off at release on R48's layout (release 1.2), whose figures stay within runs/signoff.csv's record (taken on R47's layout, with the partition's power renewed on R48's); the project's own reports (flat timing, clock insertion, skew and TX launch spread, Gray-bus skew, idle ratio, SLVT share, cell classes, scan shift simulation with random data inputs, four-state simulation, floorplan and utilisation check, views manifest), each with a negative case.

Open: the cell count, 269,626 logic cells through the hierarchy against about 201,000 (run R48), for the causes that the specification's sizes give (signoff/pending, cell_count).

The RTL was frozen at commit a6cd6c0 and has changed since only for faults found by the project's reports and at the ports: design review D2 (commit 3bdda28), D24 (0ae04a5), D25 to D28 (b40622a) and D29 (8569f8a).

Die: 299.808 x 349.920 um (104,909 um2), core 2.16 um inside it, under the locked goal of 106,120 um2. The partition's outline, 110.16 x 86.40 um, is set in the flow's floorplan settings and was frozen with the RTL. The top's cells are sized at 1.24 times their synthesised area over 0.52, which gives a central column of 27.90 um.

In R48's release runs the mutant check caught 30 of 30 mutants and 19 of 20 control mutants in the partition, and 28 of 30 and 19 of 20 at the top. No bench run can catch the survivors below, for the reasons given after the table.

| survivor | mutant | caught by |
|---|---|---|
| partition 94 (control) | rtl/jam_crc_regen.sv line 56: term_tail loads in every cycle | none |
| top 2 | rtl/jam_top_regs.sv line 158: bit 18 of direction 2's read data stuck at 0 | none within the bench's length |
| top 18 | rtl/jam_sram_128x64.sv line 11: SRAM write clock inverted | none |
| top 97 (control) | rtl/jam_elastic_read.sv line 125: enable_seen leaves its reset at 1 | none |

The partition's term_tail register differs from the RTL's only after a beat on buf_rd while the partition's own core reset is asserted, because buf_rd_data is registered on buf_rd_valid and the stage after it loads one cycle later unless the reset intervenes. The top never offers such a beat: the read path that drives buf_rd_valid and the partition's boundary register take the same released core reset at the same edge, so buf_rd_valid is low in every cycle in which the partition is in reset. Even then the difference shows only on rdi_tx_data[255:240] while rdi_tx_valid is low, which the interface leaves free.

Bit 18 of a top register is set only by a counter past 2^18 events, and each counter counts at most once a slot, so a run would need 2^21 core cycles (1.97 ms). That is 3.75 times `counter_carry`, about 2 minutes on RTL, and the top already has the twelve runs that sign-off allows. The counters cannot be preset.

The D29 mend added enable_seen, whose reset value is control mutant 97 at the top. The base moves only in the run state, which the read side reaches at least eight cycles after its reset, and enable_seen follows port_enable, whose reset value is 1, from the first cycle after the reset, so the mutant's flop holds the same value as the RTL's in every cycle that can move the base.

The inverted write clock writes on the falling edge with the inputs that the rising edge would take, since they all come from registers. A read sees the difference only where it reads the address that is written at the same rising edge. The write address holds beat flit_phase - 6 and the read address beat flit_phase - 7, so the two addresses of one cycle always differ and no read meets the write of its own cycle, whatever the slots.

`counter_carry` takes 33 s on RTL, about as long as all the other runs together, and sign-off notes that the partition's runs take 63 s against the 40 s it aims at. In R48's partition release run it took 183 to 210 s a start on the synthesised netlist and 486 to 521 s on the final one, about 47 processor-minutes over the eight gate-level starts.

Known weaknesses, found by the mutants, the models, the project's reports or review of the code, and not yet fixed:

- The elastic buffer's lap marker finds an entry last written one lap before, but not one written two laps before or after a gap in the lap before; two flushes 16 beats apart followed by an early release could pass such a beat, which only the CRC check would then catch.
- Only the partition's run `counter_carry` carries a counter past its low 16 bits (FLITS_IN of port 0, FLITS_OUT of port 4 and FLITS_SENT of direction 0), and no run carries one past 2^17 events.
- A served Nak's replay starts in the TX slot after the one that starts at phase 7 of the Nak's slot (a Nak in slot 112 is answered from TX slot 113). The bench's slot bounds still accept a start in either slot.
- The top's ECO stage and the setup trim's first routing each end with one router marker, a short on M6, and the setup trim's last routing with none (R48). In R47 a marker of this kind lay between a top net (`buf_wr_data` of direction 2) and `u_port2`'s obstruction at that partition's east edge. The sign-off's routing check, which runs the router's checker afresh, finds none, and DRC on the merged GDS is clean. The cause in the router was not looked into.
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
- Inside each partition the TX launch spread at SS is 16.8 ps, over the 15 ps share that the specification gives the partition of the 40 ps (R48, against 14.2 ps in R47). The spread through the hierarchy is 24.0 ps. On R48's partition, as R49 built it again, the 256 TX flops hang on 34 leaf buffers of the partition's core_clk register tree, fed by three BUFx12f buffers of the tree's second level, two at x = 35 um and one at x = 71 um, whose outputs switch between 200.6 and 201.7 ps. A leaf beside them sees its input at 206.3 ps, and a leaf within 11 um of the west edge, 24 to 31 um from its driver on a net of 13 or 17 leaves, at up to 218.8 ps; the leaves add 31 to 35 ps. The tree stage places the second level at the centres of clusters drawn from all of the partition's 3,600 core_clk registers, whose arrivals it balances together (237 to 292 ps), and no stage balances the TX leaves among themselves. The partition's own clock skew rose from 55.4 to 82.0 ps in R48's layout, and the cause in its tree was not looked into.
- Flat timing meets setup at SS with +0.0 ps (R48), on the path from u_port7's elastic buffer base register through the partition's output to the top's release logic (`u_release.g_group[1].age[0]`), whose 208.9 ps wire crosses from the east edge to the central column. The partition alone meets setup by +2.2 ps and the top with its views by +3.9 ps.
- Sign-off's equivalence proof of partition control mutant 90 (rtl/jam_elastic_read.sv line 114, `drop_flit` taken without `port_enable`) did not finish within its limit in the first of R48's three partition release runs, which counted it as a survivor (18 of 20). The other two, release 1.2's among them, and CI found it equivalent. With port_enable high, ready is low in the run state only in the first cycle of an enable, where the enable's own skip moves the base by the same step as the mutant's drop.
- The flow's thread count (`FLOW_THREADS`, 12 by default) is not among a stage's recorded settings, so a stage run again at another count is not redone but would give another layout, and a build folder can hold stages made at different counts. R48's stages all ran at 12.
- The leaf trim repeats the setup trim's search for top leaves and its estimate of the partitions' latest sink, because the two stages' scripts are inputs of different stages. Its hold repair acts only on endpoints that miss, so it leaves the hold that its swaps take: on R48's top the worst func hold at FF went from 3.0 to 1.4 ps.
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
