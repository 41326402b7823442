Design review
=============

The plan was reviewed before design work by working concrete cases through it. The review had three parts, each hunting one kind of failure across the design: ordinary operation, limits, errors and mode changes, and the budgets. The part on limits, errors and mode changes was cut off after its third finding, so it is incomplete and any later findings of it are not recorded. Each finding below has a failing case, a fix in the specification or a reason for none, and the test or run that covers it. Cases A1 to A5 come from a second reading of the plan, cases B1 and B2 were found while the specification's buffer derivations were written, and cases C1 to C4 were found by the retry models and the testbench against the first specification. Cases D1 to D23 were found in the layout, by the sign-off runs and the project's reports, D7 in run R17, D13 to D15 in run R32, D16 in runs R33 to R36, D17 in run R38, D18 and D19 in runs R37 and R39, D20 to D22 in runs R39 and R40, D23 in run R41, D30 in run R48, and the others in runs R26 to R29. Case D24 was found in the RTL at commit 9d6fdff. Cases D25 to D28 were found at the ports of both levels with the D24 change applied, and D29 by a probe of the testbench written for them. The last column gives the result of the covering tests in the release build, run R33 (the partition's sign-off and release in R32, and its release run again in R33 on the same database), or for D16 to D23 in release 1.1's build, run R42, or for D24 to D28 in the sign-off runs of run R47's layout and release 1.2's build, run R48, or for D29 and D30 in release 1.2's build, run R48, and of the Murphi models at commit 0de47c6, whose models are unchanged since.

.. list-table::
   :header-rows: 1
   :widths: 5 8 36 27 22 14

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - at release
   * - R1
     - high
     - A replayed flit that had carried an Ack or Nak has an implied number, so the receiving die numbers it one above the last flit it saw. Flit 11, replayed after flit 14, is taken as 15, so 11 is lost and the real 15 is dropped as a duplicate.
     - The buffer keeps each flit's number, and every replayed flit leaves as SEQ with its own number.
     - Murphi message model; bench run ``replay`` whose first replayed flit carried an Ack.
     - passed (models at commit 0de47c6; bench R33)
   * - R2
     - high
     - An rx reset in mid-flit clears the Gray write pointer at once and cuts a released flit. The top's slot mixes new and old beats whose stale syndromes are zero, and the mix leaves with a good CRC.
     - No Gray pointer is reset. A flush handshake stops the buffer, a released flit always gives eight beats with unread halves forced bad, stale entries are found by their lap marker, and the top forces a slot bad unless all eight beats were written.
     - Bench run ``resets`` (rx_rst_n of one port alone, mid-flit); Gray-bus report.
     - passed (bench and Gray-bus report, R33)
   * - R3
     - high
     - A core reset alone resets the read side and its copy of the write pointer while the rx side keeps writing, so the port resumes misframed.
     - Framing is reset only by the rx side. A core reset makes the rx side flush, and writing resumes at the next flit boundary after the link is idle.
     - Bench run ``resets`` (core_rst_n alone mid-traffic, then every port checked flit by flit).
     - passed (bench, R33)
   * - R4
     - high
     - With delay 0, a Nak arriving 15 slots after flit n+1 was sent is served, but flit n+1's slot is written by a new flit in the slot in which it is replayed, so the new flit is sent in its place with a good CRC.
     - A Nak is served only if the oldest flit to replay is read before its slot is written again, counting the replay, the delay, the backlog and one pacing stall.
     - Murphi pipeline model at the window edge; bench run ``replay`` with a round trip of 15 - d slots.
     - passed (models at commit 0de47c6; bench R33)
   * - R5
     - high
     - Buffers released one by one split flits that arrive two rx cycles apart into two slots for about 27% of flits.
     - Joint release of ports 0-3 and ports 4-7 at a common flit phase, after a margin measured from the first ready port.
     - Bench run ``skew``; the latency figure of run ``workload``.
     - passed (bench, R33)
   * - R6
     - medium
     - The Nak rule needs the CRC result of the newest flit sent, which is known about six cycles after the Nak's header must be rewritten, so a literal design never serves a Nak or withdraws one after rewriting it.
     - Only flits whose status is known when the Nak passes are judged. The replay always runs through the newest flit sent, and a replayed flit that arrived bad leaves bad, so the next Nak passes on.
     - Murphi pipeline model; bench run ``replay`` where the newest flit arrived bad.
     - passed (models at commit 0de47c6; bench R33)
   * - R7
     - high
     - The receive window fails hold at SS at the 350 ps insertion cap: hold slack is 275 - 1.05 L ps, or -93 ps.
     - rx insertion to the capture flops about 200 ps on the shortest branch, with delay cells in front only where hold needs them.
     - Sign-off hold at SS and FF on the RDI inputs; the insertion and skew report. In run R15 the partition's RDI input hold is met at SS and FF with the rx registers at 229 ps mean arrival at SS. Through the hierarchy of the routed top, rx_clk reaches every sink within 300.3 ps of its pin at SS, with 28.8 ps of skew, inside the 350 ps and 80 ps limits (R33). In R29 the RDI inputs kept +191.9 ps of hold at SS and +189.0 ps at FF in ``func``.
     - passed (sign-off slack, clock report rx rows, R33)
   * - R8
     - high
     - The TX window with OCV needs an SS to FF delay ratio under 1.9, but RVT cells run at 2.0 to 2.2, so setup at SS or hold at FF fails.
     - TX flops, their clock branch and TX delay cells in LVT or SLVT, hold delay after the TX flop, the path aimed at the middle of the window.
     - Sign-off setup at SS and hold at FF on ``rdi_tx*``; SLVT share report. After run R15 the routed partition missed setup by 3.9 ps on 2 TX bits and hold at FF by 17.1 ps on 58, where the delay cells' ratios at their real loads (about 2.0 for the smallest SLVT buffers) leave a window of a few picoseconds. The trims before and after the ECO's routing met both from run R24 on (R32: setup +2.6 ps at SS and hold +2.8 ps at FF over all endpoints). At the top, R29 left +8.1 ps of setup at SS and +18.3 ps of hold at FF on ``rdi_tx*``. The TX launch spread through the hierarchy is 67.7 ps against 40 ps (R33).
     - passed (sign-off slack R33; SLVT share report R33)
   * - R9
     - medium
     - The first outline left the top at about 19% utilisation against 52%.
     - Die re-derived from the first synthesis, rows abutting or with channels of a few um.
     - Floorplan check (utilisation, channels), on the partition's placement in CI and on both levels' final layouts under ``make signoff`` (``check-final-floorplan``).
     - passed (floorplan check, R33)
   * - R10
     - medium
     - Hold repair at the SRAM inputs and the TX outputs adds 13,000 to 35,000 cells after placement, so a count fixed at synthesis ends 6 to 17% over 201,000 placed cells.
     - Placement, tree and hold-repair growth are projected before ``MATCH_RULES`` is fixed, with room left at SRAM pin edges and partition outer edges.
     - Cell counts at the first synthesis and first placed run, in the run records. Run R15 confirms the growth: the partition goes from 20,856 placed cells to 27,587 after routing, with its port buffers and about 1,600 TX delay cells, and the design to about 260,000. The routed design of R33 has 268,273 logic cells.
     - open: cell count (pending cell_count)
   * - R11
     - medium
     - Throughput counted as payload cannot reach 2,000 Gb/s.
     - The figure counts 2,048 bits a flit leaving a TX pin, from the first to the last TX beat, over at least 200 flits a port.
     - Figure ``throughput_gbps`` of run ``workload`` against its goal.
     - passed (bench workload, R33)
   * - A1
     - high
     - Draining a replay backlog fills every slot (272 Gb/s) for about 136 slots, and the PHY's TX FIFO, which RDI cannot stall, overflows. Lowering the delay under load does the same.
     - Each TX port is paced to 16 flits in 17 slots plus 0.1%, with bursts of two. A backlog drains only in input gaps and by dropping idle flits, and the backlog counts against the next Nak.
     - Murphi pipeline model (burst bound); bench run ``replay`` checks the TX rate after a served Nak.
     - passed (models at commit 0de47c6; bench R33)
   * - A2
     - high
     - Flits discarded during a port reset are lost silently, because a later flit with an implied number is taken as the missing one.
     - After a flush, the partition forces ACK and NAK flits bad until a good SEQ flit arrives, so the receiving die asks for a replay.
     - Bench run ``resets``.
     - passed (bench, R33)
   * - A3
     - high
     - A flit that starts as the rx reset ends loses its first beats to the reset synchroniser, and framing is shifted for good.
     - After a reset or flush the port ignores beats until valid has been seen low. The interface requires an idle cycle after a reset.
     - Bench run ``resets`` (traffic from the first cycles after the reset).
     - passed (bench, R33)
   * - A4
     - high
     - A core reset cuts a TX flit after three beats, and the receiving die's framing shifts for good.
     - The TX stage takes the core reset only at a flit boundary and finishes a cut flit with zero data and bad halves.
     - Bench run ``resets`` (core_rst_n in mid-flit on a TX port).
     - passed (bench, R33)
   * - A5
     - high
     - The TX window is at most 47 ps wide at SS once OCV is counted, but the core clock may spread 100 ps across the ports that share one hardened netlist.
     - The TX launch paths of all ports get their own spread budget of 40 ps, split between the top's tree to the partitions' core_clk pins and the partition. The top's part is built as matched partition feeds (D1). Missed in R33: 67.7 ps at SS, with the partition rows up to 44 ps apart after routing.
     - Sign-off slack at SS and FF on ``rdi_tx*`` at the top; the clock report's TX launch spread.
     - sign-off slack passed; TX launch spread missed, 67.7 ps (R33)
   * - B1
     - high
     - A release margin of three cycles misses a port that lags by two rx cycles when its synchroniser resolves a cycle late, since the two ports can turn ready four cycles apart.
     - Release margin of four cycles.
     - Bench run ``skew``.
     - passed (bench, R33)
   * - B2
     - high
     - With a release margin of four cycles, a threshold of two beats and a registered ready, beat 0 of a flit can be read 16.1 ns after it was written, while beat 16 overwrites its entry 16.0 ns after it.
     - Threshold of one beat, ready driven from the synchroniser through the compare alone, and beat 0 read in the release cycle. The margin is then 0.94 ns.
     - The derivation in the specification; bench runs ``skew`` and ``workload`` at +300 and -300 ppm.
     - passed (bench, R33)
   * - C1
     - high
     - A flit that proves bad left the top's sequence count unchanged. Die A sends ACK-carrying flits 0, 1 and 2, and flit 1 is corrupted on its way in. The top numbers flit 2 as 1, die B Naks 0, and the tracker serves the Nak by replaying flit 2's data as SEQ 1, which die B accepts as flit 1.
     - A bad flit makes the count unknown until the next good SEQ flit, so the Nak passes on and die A replays.
     - Murphi message model; bench run ``replay``, which sends this sequence on every direction and requires the Nak to pass unchanged.
     - passed (models at commit 0de47c6; bench R33)
   * - C2
     - high
     - The die's rule as first written (one above the previous good payload flit accepted) breaks the link without the jammer: after a bad ACK-carrying flit 0, SEQ 1 is dropped as a gap and the ACK-carrying flit 2 is taken as flit 0.
     - An implied number counts every good payload flit received, and is unknown after a bad flit until a good SEQ flit. Dies send an ACK or NAK flit only right after the payload flit numbered one below it.
     - Murphi message model; the bench's die models.
     - passed (models at commit 0de47c6; bench R33)
   * - C3
     - medium
     - "A slot whose eight beats were not all written is forced bad", judged when beat 0 is read, sends every zero-delay flit bad, since beats 1 to 7 are still arriving.
     - Completeness is judged per half as it is written, through the syndrome written with the half's last beat.
     - Murphi pipeline model; bench run ``workload`` at zero delay.
     - passed (models at commit 0de47c6; bench R33)
   * - C4
     - medium
     - The interface promised one slot to any two ports of a group ready within 4 cycles of each other. With three ports spread over more than two rx cycles, a late port's flit arms the group for an early port's next flit, and a third port misses that release.
     - The guarantee is stated against the group's first ready port, for ports within two rx cycles of it.
     - Bench run ``skew`` (pairs alone in their groups, and a late port in a segment of its own).
     - passed (bench, R33)
   * - D1
     - high
     - One trunk buffer on the central column fed both partitions of a row, and the wire to one side was routed around the SRAM block on M2 to M6. The eight core_clk pins received the clock 44 ps apart after routing (R26), which broke the TX launch spread and fed hold repair.
     - One feed for each partition at the column's edge, level with its pin, all eight alike, below a spine, one buffer for each pair of rows and one for each row.
     - Clock report (core_clk skew and TX launch spread at SS).
     - missed: skew 124.6 ps, TX launch spread 67.7 ps (clock report, R33)
   * - D2
     - medium
     - The core reset synchroniser fanned out over the whole die to the clock gates' enables and missed the gating checks, so its second stage was clocked early, which the clock report counted as 276.9 ps of skew (R26).
     - One more reset stage for each region, the central logic and each direction with its partition, all released in the same cycle.
     - Bench on RTL and netlists from every start; sign-off gating checks; clock report.
     - bench, netlist benches and gating checks passed; clock report skew missed (R33)
   * - D3
     - medium
     - The partition's timing views counted the clock port's driving cell into every arc, so the top read hold from a partition better than flat timing did (up to 7.1 ps inside the partitions in R26).
     - The views are written from the constraints without ``set_driving_cell``, and the partition keeps 6 ps of hold margin in its ECO. The sign-off tool's closing notes for the ASAP7 kit find hold inside a block 4 to 6 ps worse in flat timing than in the block alone.
     - Flat timing report.
     - missed: flat timing (R33)
   * - D4
     - medium
     - The views gave the partition's inputs no slew limit, so the top left up to 553 ps of slew on its register-bus wires at SS (R26), far beyond what the partition was closed with.
     - The partition's views give every data input a ``max_transition`` of 250 ps, which the top's repair and sign-off then hold. The partition was closed with its top-driven inputs at 250 ps of input transition in R28, which the sign-off rules do not accept (D12).
     - Sign-off electrical and slack at the top; flat timing report.
     - sign-off passed; flat timing missed (R33)
   * - D5
     - high
     - The views carry the rx capture flops' hold arcs from ``func`` into the top's ``shift`` analysis, where the RDI inputs missed hold by up to 79.4 ps at FF on 1,381 endpoints (R26), though scan_en deselects those flops' data in shift.
     - A ``shift`` hold exception from these inputs breaks the sign-off rule that a clocked port keeps its hold check, and the locked tester timing starts them at 0 ns, so it was withdrawn. The cause of R29's remaining misses was the ECO's rerouting of the scan branch (D11); the ECO keeps routed clock wires, and puts delay on scan_clk ahead of the core side should the partitions' rx_clk pins still take it later than their core_clk pins.
     - Sign-off slack in ``shift``; the scan shift simulation with random data inputs at both levels, and its negative case with one capture flop's scan enable tied low, show that the data does not reach the chains.
     - passed (sign-off shift slack and scan shift simulation, R33)
   * - D6
     - medium
     - OpenSTA passes no clock through a gate whose test enable is held at 1, so the flow's shift-mode repair left every gated register untimed, and sign-off found cfg_clk to core_clk hold misses of 70.8 ps at FF that the flow had not seen (R26).
     - The shift session holds scan_en at the scan flops' SE pins and leaves the gates' test enables free.
     - Sign-off slack in ``shift``.
     - passed (sign-off shift slack, R33)
   * - D7
     - medium
     - ``optimize_mirroring`` chose its flips in an order that followed net addresses, so the partition's detailed placement differed from one build folder to the next (R17).
     - The flow mirrors cells by its own pass over the nets, longest first, ties in database order.
     - Detailed placement rerun in several folders and thread counts, identical to R24's database.
     - passed (R32 rebuilt R31's partition database exactly, and R33's rerun of the partition's setup trim gave R32's database)
   * - D8
     - medium
     - The flow holds scan_in at 0 in ``func``, so its slew repair never saw the scan_in wires across the top: 89 pins over the slew limit at SS, worst 0.52 ns (R26).
     - The ECO's shift-mode session repairs slew.
     - Sign-off electrical at the top.
     - passed (sign-off electrical, R33)
   * - D9
     - medium
     - With each bump taken as one point and the VSS bumps 50 um below the die's top edge, the SRAMs of the top row dropped 2.18% on VSS with their Liberty power (R27).
     - Each bump is fed as its 16 um pad, and the bump array is placed 12.5 um lower against the block, so that both rails have a row within 12.5 um of the top edge.
     - Sign-off ir at the top.
     - passed (sign-off ir, R33)
   * - D10
     - medium
     - Each SRAM clock buffer stood half way between its flop's leaf and the SRAM's origin, at the far corner from the clock pins, and drove up to 45 um of wire into the pin's 25 fF: 69 ps of wire delay and 157 ps of slew at FF, the latest core_clk sink at SS (642.7 ps) and 16.5 ps of hold missed at FF on the write data (R29).
     - The buffer is placed level with its pin, 1.08 um outside the SRAM's edge nearer the pin. Where that edge faces the channel between the block's two SRAM columns, which has no rows, legalisation moves it to the nearest row (about 12 um away in a trial on R29's placement).
     - Sign-off slack at the top (func hold at FF); clock report (insertion).
     - sign-off slack passed; insertion missed, 603.5 ps (R33)
   * - D11
     - high
     - The ECO stage routed every net again, the clock nets too. scan_clk then reached port 4's rx_clk pin 78 ps later at FF than after the first routing, which made the RDI inputs miss hold in ``shift`` by 38.6 ps, and the core_clk rows came out up to 55 ps apart (R29).
     - The ECO keeps the wires of every clock net whose cells and pins it left as they were; should the routing stop with an error, it routes every net again but the kept TX nets, as before. No run has taken that fallback yet.
     - Sign-off slack in ``shift`` at the top; clock report.
     - sign-off shift slack passed; clock report missed (R33)
   * - D12
     - medium
     - The partition's top-driven inputs took input transitions in place of a driving cell, which the sign-off rules do not accept: SIGNOFF FAIL on the partition's constraints alone (R28).
     - Every input is driven by the specification's port driver; the views keep the 250 ps slew limit, and flat timing shows what the top's wires cost.
     - Sign-off sdc on the partition.
     - passed (partition sign-off R32, release run R33)
   * - D13
     - high
     - The ECO's routing again after its repairs took back hold and slew: hold -4.0 ps at FF on scan inputs fed straight from the previous flop, and 30 partition inputs over the views' 250 ps slew limit at SS, worst 374 ps (R32). A repair after routing that let legalisation move neighbouring cells routed 898 nets again and stopped on a pin without an access point (DRT-1231, R32).
     - The setup trim repairs slew and hold on the routed top: slew first by the driver's threshold voltage, then by buffers, and hold in ``func`` and, one corner a session, in ``shift``. Only the new and resized cells are legalised, every other cell locked, and only the nets with a pin on them lose their wires. Routing runs in sessions of its own; a stop on DRT-1231 clears that net as well and routes again, up to four attempts.
     - Sign-off slack and electrical at the top.
     - passed (sign-off slack and electrical, R33)
   * - D14
     - medium
     - With both corners loaded in one session, the shift constraints' tester timing is referred to a register that is the mean of neither corner, so a two-corner session read scan_in[34] to ``u_reg_port.held_address[9]`` at -1.3 ps at SS where sign-off, one corner at a time, read -17.4 ps (R32).
     - Shift-mode hold after routing is repaired in one session for each corner, with the parasitics read before the constraints.
     - Sign-off slack in ``shift`` at the top.
     - passed (sign-off shift slack, R33)
   * - D15
     - medium
     - scan_clk reached the rx_clk pins of the top row's partitions (ports 0 and 4) 30 to 35 ps after the other rows, over slower wires from the spine and across the partition to the rx multiplexer, so 198 RDI inputs missed hold in ``shift`` at FF, worst -19.8 ps (R32).
     - After routing, a partition whose rx_clk pin takes scan_clk more than 10 ps after the median of the eight gets its scan row buffer and rx multiplexer in SLVT (12 ps earlier at FF), and delay buffers ahead of the core and cfg multiplexers' scan inputs move the top's registers, to which the tester's timing is referred, later than the rx side. Hold cells at the RDI inputs were tried first: 201 of them in the full io strips of the top row routed with detours and moved the scan branch, which left 110 inputs short by up to 21.9 ps. The scan branch wires themselves are not balanced before routing. The delay buffers took the top's registers 18.6 ps later in shift (R33), and the paths inside the partitions from the rx side to the core side lose as much in flat timing.
     - Sign-off slack in ``shift`` at the top; clock report (rx_clk insertion).
     - passed (sign-off shift slack, R33)
   * - D16
     - high
     - Each partition's core_clk pin faced the side of an SRAM 1.08 um away, with no row beside it, so its feed buffer stood at the column's edge and the wire over the SRAM block ended on the pin, a register clock pin in the partition's view, which the global router routes as a signal on M2 to M7. Six of eight such wires detoured through M2 and M3: the pins took core_clk up to 44 ps apart after routing, and insertion (603.5 ps), skew (124.6 ps) and the TX launch spread (67.7 ps) missed (R33, traced in R35 and R36).
     - The pin sits below the top's SRAM band, where the top's rows meet the partition; the top's floorplan holds a site beside it, and the feed buffer stands there, so only a short stub ends on the pin. The partition's shift hold repair keeps 6 ps, since its core side now takes the clock later. After routing, the setup trim puts delay cells ahead of the early feeds and the earliest top leaves, since the router gives each trunk net its own mix of layers (R37).
     - Clock report at the top; sign-off slack of the partition in ``shift``.
     - passed in release 1.1 (R42): clock report 593.3 ps insertion, 91.6 ps skew, 25.4 ps TX launch spread at SS, both levels signed off
   * - D17
     - medium
     - Over an SRAM the block's obstructions cover M1 to M4, so each partition's 256 ``buf_wr_data`` nets cross two SRAMs (about 20 um) on M6 alone, inside the 24.5 um of edge that their pins share. With the power straps and the 25% that global routing keeps back, that band had about 247 tracks, and the top's global route stopped on overflow (GRT-0116) beside u_port3 (R38).
     - At the top, global routing keeps 10% of M6 back instead of 25% (about 296 tracks there): the wires over an SRAM run straight and reach no pin. The partition's pins are unchanged.
     - The top's global-route stage (no overflow) and detailed routing (no DRC error).
     - passed in release 1.1 (R42): no overflow, 0 detailed-routing violations
   * - D18
     - medium
     - The setup trim's slew repair resized a hold cell on the SRAM write data (HB4xp67 to BUFx2), which cleared its net; the hold repair that followed timed the net on its old 17 um route, and the net routed again much shorter, so the path went from +13.5 ps at FF at the repair to -2.7 ps on the final layout (R37, traced in R39).
     - After its routing, the top's setup trim extracts the layout and checks hold in ``func`` (both corners in one session) and in ``shift`` (one corner a session), repairs what misses with 3 ps of margin, and routes the changed nets again.
     - Flat timing in ``func`` at FF; sign-off hold at the top.
     - passed in release 1.1 (R42): func hold -8.8 ps at 3 endpoints found on the final routing and repaired; flat func hold +3.0 ps at FF, top sign-off hold +3.0 ps
   * - D19
     - medium
     - Flat timing in ``shift`` checked hold at the D pins of scan flops, which scan_en deselects in shift, and at the synchronisers' first stages, on the rx-to-core paths inside the partitions, whose two sides take scan_clk from different top branches: -65.3 ps at SS on R37's final layout. Each partition alone is closed with one scan_clk on both pins, and sign-off at the top sees the partitions as views.
     - Flat shift timing leaves those endpoints without a hold check, with the reasons in the specification's constraints and the scan shift simulation as the evidence. A capture cycle, which is no specified mode, would make those paths live.
     - Flat timing in ``shift``; scan shift simulation.
     - passed in release 1.1 (R42): flat shift hold +11.0 ps at SS, +3.0 ps at FF, +10.2 ps at TT
   * - D20
     - medium
     - The extraction of R40's routed top left out the CLK pin of one flop on a leaf clock net (the ECO had resized the flop, so the net was routed again), although detailed routing reported no violation; the Gray-bus report, flat timing and the clock report failed on it, and ``make signoff`` stopped before the top's sign-off (R40).
     - After its routing, the setup trim's func hold session clears every loaded net that the extraction leaves without parasitics in whole or in part, and the net is routed again with the hold repairs.
     - The project's reports (each fails on a net without parasitics).
     - passed in release 1.1 (R42): no net without parasitics, every report passed
   * - D21
     - medium
     - After routing, core_clk insertion through the hierarchy reached 602.8 ps at SS against 600: ``g_direction[1]``'s top leaf ended 30 ps after the tree stage's placed estimate, behind five LVT delay cells of the tree stage, and an LVT delay cell ahead of u_port2's feed took that partition's pin 8.8 ps past the latest (R40).
     - The setup trim puts the tree stage's delay cells ahead of each top leaf with a sink past 595 ps in SLVT, nearest first, and keeps a feed delay cell in SLVT where that leaves the pin nearer the latest.
     - Clock report at the top.
     - passed in release 1.1 (R42): latest sink 593.3 ps at SS
   * - D22
     - medium
     - Flat timing refers the tester's shift timing to the mean scan_clk arrival over every register, the partitions' own included, while the top's repair saw only the top's registers: the flat mean lay about 20 ps later at FF, where five top outputs missed by up to 9.2 ps (R39 on R37's layout), and 12.2 ps earlier at SS, where scan_in[34] missed by 0.1 ps (R40).
     - Each partition view gives its registers' number and mean latency from each clock pin; the top's shift hold sessions take the mean over every register from them and give the outputs or the inputs to and from the tester that much more hold, and 3 ps more for the flat reference register's own distance from its mean.
     - Flat timing in ``shift``.
     - passed in release 1.1 (R42): flat shift hold +11.0 ps at SS, +3.0 ps at FF
   * - D23
     - medium
     - The top's static VSS drop reached 2.02% against 2.0% (12.7 mV at SS) at the central column's east row ends beside the SRAM blocks, where the SRAM clock buffers and the tree stage's delay cells ahead of them stand. The core's M5 straps fall every 5.4 um from the core's edge, which left those row ends 4.6 um of bare M1 and M2 rail from the nearest strap (the west ends 1.4 um): the rail added 5.8 mV to the 6.9 mV under the strap (R41).
     - The top's grid adds a strap pair 0.25 um inside each end of the central column's rows that lies farther than half the pitch from a strap (the east ends), with the same via stacks to the rails and to M6 as the other core straps.
     - Sign-off's IR drop group at the top.
     - passed in release 1.1 (R42): VSS drop 1.71%, VDD 1.54%
   * - D24
     - high
     - The scheduler decides the TX slot that starts at phase 7 of a Nak's slot in the cycle in which the tracker sees the Nak's beat 0, and the serve decision follows three cycles later, so a served replay starts one TX slot later. A flit due in the Nak's slot was sent there, ahead of the replay and off its list (after Nak(20), flit 24 left ahead of the replayed 21 to 23), and the receiving die drops it as a gap. The bench never met the case, since its case generator refused a flit due in a Nak's slot. Found by reading the scheduler and tracker and by a traced bench run.
     - The TX slot of every Nak that the tracker judges carries no new flit of the direction; a replay in progress still takes it, and the due flit leaves in a later slot in the normal order. The specification states the later start, which the retry models checked with that slot left empty.
     - Bench run ``replay``, whose second phase puts a flit due in a served Nak's slot on every direction and checks that the flits toward the Nak's sender are n+1, n+2 and so on with none newer ahead.
     - in rtl/ since commit 0ae04a5; bench, coverage and mutants pass (the replay run fails on release 1.1's RTL); passes in both levels' sign-off of run R47's layout and in both levels' release runs of R48's final layout (release 1.2)
   * - D25
     - high
     - The tracker held the TX slot of every Nak that it judged, served or not, and nothing kept a flit from leaving the buffer unsent in the slot in which its entry is written again. At DELAY 15 every flit is due in its last slot, so one unservable Nak lost the flit due in its held slot; at DELAY 0 with full-rate input and an unservable Nak every eighth flit, 31 of 700 flits were overwritten before they were sent. The reference model held the slot in the same way, so the bench passed while flits were lost.
     - The held slot still sends the flit at the end of the buffer, whose entry the next slot writes again; that Nak cannot be served, because flits leave in slot order and every sent flit is older and has left the buffer.
     - Bench run ``held_slot`` (one unservable Nak at DELAY 15, and an unservable Nak every eighth flit at DELAY 0 and full input rate), the reference model's check that no payload flit is written over unsent, and the scoreboard's check that every flit of a direction leaves in order; the pipeline model's invariant that no flit is overwritten before it is sent (``make model``, with ``make model-broken`` failing on the rule before the fix).
     - bench passes on the RTL of commit b40622a and fails on 0ae04a5's (30 of 700 flits lost); pipeline model passes (3,029,082 states); bench passes in both levels' sign-off of run R47's layout and in both levels' release runs of R48's final layout (release 1.2)
   * - D26
     - high
     - A SEQ flit whose last beat was read before the core side saw ``flush_req``, but whose CRC result came after, ended the numbers-unknown state that the flush set, so the first ACK flit after a flush that lost a flit left good and was numbered as the lost flit.
     - The flush clears the CRC check's SEQ mark of a flit in its pipeline, so only a SEQ flit read after the flush is seen can end the state.
     - Bench run ``flush_edge``: rx_rst_n for 3 ns at 80 offsets in 100 ps steps across the end of a SEQ flit, then ACK flits that must leave bad.
     - bench passes on b40622a and fails at 7 of 80 offsets on 0ae04a5; passes in both levels' sign-off of run R47's layout and in both levels' release runs of R48's final layout (release 1.2)
   * - D27
     - medium
     - A port disabled in a decision cycle in which it showed a flit ready still showed ready, because the enable reached ``rx_flit_ready`` through a register, while the drop of a disabled port's flits took the enable at once. The release in the next cycle found no flit and produced no beat, and the top sent that buffer slot with both halves forced bad, or read the next flit although the port was disabled.
     - A disabled port drops a flit only once ``rx_flit_ready`` has fallen, a cycle after the enable, so a flit shown ready is released and read in full.
     - Bench run ``live_writes``: a timed CONTROL write swept over bursts, which must find a decision cycle with a fully arrived flit, and a timed re-enable.
     - bench passes on b40622a and fails on 0ae04a5; passes in both levels' sign-off of run R47's layout and in both levels' release runs of R48's final layout (release 1.2)
   * - D28
     - medium
     - The matcher took a rule's action at the compare and again a cycle later, so a rule whose ACTION was written between the two won the priority and applied no action: with two rules that both drop a header, writing the first one's ACTION to 3 or 0 let one header through unchanged and uncounted.
     - The matcher registers each rule's action with its compare, so one header's match, mask and action come from one cycle.
     - Bench run ``live_writes``: rule 0's ACTION written six times while flits with the dropped header in all twelve slots flow, at ``MATCH_RULES`` = 4 with rules 0 and 1.
     - bench passes on b40622a and fails on 0ae04a5 (DROPS short by 6); passes in both levels' sign-off of run R47's layout and in both levels' release runs of R48's final layout (release 1.2)
   * - D29
     - medium
     - A port enabled again in the cycle in which a flit of a back-to-back stream has fully arrived keeps that flit, but shows it ready later than the elastic buffer's depth allows for (the depth is derived for ready within three cycles of beat 0), so that flit and the next two are written over before they are read.
     - In the first cycle of an enable the flit at the base is dropped whole if its beat 0 has crossed, so every flit that is released was shown ready within three cycles of its beat 0. The ready register also rises with the run state at the end of a flush, for the first flit after it.
     - Bench run ``live_writes``: under a back-to-back stream, CONTROL of port 0 cleared and set again with the enabling write landing 0 to 15 core cycles after a beat 7 on the rx pins. Every flit whose beat 0 is captured after the enable must leave port 4 intact, no flit may leave damaged, and UNDERRUNS must read 0.
     - bench passes on 8569f8a and fails on the RTL of 62abaad; passes in both levels' release runs of R48's final layout (release 1.2)
   * - D30
     - medium
     - The setup trim pads early top leaves with delay cells on the ECO's parasitics. A padded leaf loads its driver less than before, so the leaves beside it that got no cell arrive earlier than measured. On R48's routed top two leaves behind one clock gate of direction 7's flit buffer ended at 482.7 and 488.7 ps at SS against the latest sink's 590.9 ps, a core_clk skew of 108.2 ps through the hierarchy against 100.
     - A leaf trim at the top after the setup trim measures the sinks on a new extraction and swaps each leaf with a sink more than 94 ps before the latest, and then its drivers, to the next slower threshold voltage, while the sinks below each swapped cell stay 2 ps inside the latest. Hold is then repaired in every mode. The flavours share footprint and pins, so no wire moves.
     - The project's clock report on the final top.
     - passes on R48's final top: core_clk 498.1 to 590.9 ps at SS, skew 92.8 ps (108.2 ps before the leaf trim) in the last ``make signoff`` of release 1.2
