carob-jam specification
=======================

carob-jam is the flit jammer of a chiplet link exerciser. It sits in the package between two dies and carries eight UCIe standard-package x16 links at 16 GT/s. Ports 0-3 face die A and ports 4-7 face die B. A flit received on port p leaves on its partner port q = p xor 4. On the way the flit is checked, the streaming-protocol messages in its slots can be rewritten or dropped by match rules, it can be held for a programmed delay, and it can be replayed toward the receiving die when that die sends a Nak.

The design has two levels. The partition ``jam_port`` holds one port and is hardened once and placed eight times (``u_port0`` to ``u_port7``). The top ``carob_jam`` holds the flit buffers, the retry trackers, the common flit-phase counter with the joint release, the register port, the test clock multiplexers and the reset synchronisers. The kit is ASAP7, and every level closes at SS 0.63 V 100 C with 5% on-chip variation. Hold is also closed at FF.

The ports, registers and the outcome of requests that meet are specified in carob-jam interface.

Data path
---------

A flit is 256 bytes, sent as eight beats of 256 bits, beat 0 first. Byte b of a flit is carried in beat b/32, bits 8(b mod 32)+7 to 8(b mod 32). One port carries one flit per eight core cycles. The core clock (1.0625 GHz) offers 17 flit slots in the time one 1.0 GHz port delivers 16 flits, so on average one slot in seventeen is empty. Sustained traffic on all eight ports is 8 x 256 Gb/s, or 2,048 Gb/s of whole flits.

Along port p's receive path the flit passes RX capture, the elastic buffer, the CRC check and the matcher, all in partition p. It is then written into the top's flit buffer p. The flit buffer is read toward the partner partition q, where CRC regeneration and the TX register send it out of port q.

Flit format
-----------

The layout is the 256-byte latency-optimized flit of "On-Package Memory with UCIe", section "CHI Mapped on Symmetric UCIe". Bytes 0-1 are the flit header. Twelve 20-byte message slots G0 to G11 and the protocol header bytes fill the rest. Bytes 126-127 carry the CRC of bytes 0-125 and bytes 254-255 the CRC of bytes 128-253.

Flit header
~~~~~~~~~~~

The header follows the data link layer header of the article "UCIe (Universal Chiplet Interconnect Express): the chiplet interconnect protocol stack in depth" (in Chinese), section 2.2 "Data Link Layer", reduced to what the retry rules need.

====  ====  ============================================================
byte  bits  field
====  ====  ============================================================
0     1:0   replay command: 0 SEQ, 1 ACK, 2 NAK, 3 IDLE
0     7:2   protocol bits, carried unchanged
1     7:0   number: the sequence number for SEQ, n for Ack(n) and Nak(n)
====  ====  ============================================================

A SEQ, ACK or NAK flit is a payload flit and is numbered. A SEQ flit carries its sequence number explicitly. An ACK or NAK flit has the implied sequence number one above the previous good payload flit that its receiver received, whether that flit was accepted or dropped as a duplicate or a gap. After a bad flit the implied number is unknown until the next good SEQ flit, because the bad flit may have been a payload flit. A die sends an ACK or NAK flit only when the previous payload flit it sent is numbered one below it, and SEQ flits otherwise. Nak(n) means that the receiver holds every flit up to n and asks for a replay from n+1. An IDLE flit carries no payload and no number, and it is never replayed.

Message slots
~~~~~~~~~~~~~

Each slot's first 8 bytes are its message header. Every header lies inside one beat.

====  ===========  ====  ==============  ===========
slot  header byte  beat  offset in beat  spans beats
====  ===========  ====  ==============  ===========
G0    2            0     2               0
G1    22           0     22              0-1
G2    42           1     10              1
G3    66           2     2               2
G4    86           2     22              2-3
G5    106          3     10              3
G6    130          4     2               4
G7    150          4     22              4-5
G8    170          5     10              5
G9    194          6     2               6
G10   214          6     22              6-7
G11   234          7     10              7
====  ===========  ====  ==============  ===========

Even beats carry two headers (offsets 2 and 22) and odd beats one (offset 10). The header is taken as a 64-bit value with its first byte in bits 7:0. A header of all zeros is an empty slot.

CRC
~~~

The CRC is CRC-16 with the polynomial x^16 + x^12 + x^5 + 1 (0x1021), an initial value of 0xFFFF, no reflection and no final inversion. Bytes enter in order, most significant bit first. The CRC of a half is stored with its low byte in byte 126 (or 254) and its high byte in byte 127 (or 255). A half is good when the stored CRC equals the CRC computed over the 126 bytes before it.

Inside the jammer each CRC field carries the syndrome instead: the received CRC xor the computed CRC, zero for a good half. CRC regeneration sends each half with the CRC of the outgoing bytes xor the carried syndrome. A good half therefore leaves good, even after its messages or header were rewritten, and a bad half leaves with the same syndrome, so the receiving die rejects it. To force a half bad, bit 0 of its syndrome field is set, which leaves it nonzero whatever its value was.

Partition jam_port
------------------

RX capture and framing
~~~~~~~~~~~~~~~~~~~~~~

The 257 capture flops (``rdi_rx_data`` and ``rdi_rx_valid``) sit at the RDI pins on rx_clk and are never gated. The beat after a captured valid beat is written into the elastic buffer. Framing counts valid beats. After rx_rst_n and after every flush, beats are ignored until the flush has completed and ``rdi_rx_valid`` has then been sampled low at least once, and the next valid beat is beat 0 of a flit. The link must therefore leave an idle cycle after the flush has completed (see Flush for its bound) and after rx_rst_n has been high for two rx_clk edges, before its first flit. Valid may drop only between flits. A gap inside a flit is a framing error: it is counted, and the beat written after the gap is marked stale (see below), so that the half that contains it leaves bad.

Elastic buffer
~~~~~~~~~~~~~~

The store holds 16 entries of 257 bits in flops: 256 data bits and a lap marker. Entry w mod 16 receives beat k of a flit where w is the write count, so beat k of a flit always lands in entry 8s+k for some s, and a flit starts at entry 0 or 8. The write pointer is a 5-bit count, sent to the core domain in Gray code through a two-flop synchroniser. The lap marker of an entry is bit 4 of the write count that wrote it. The read side expects bit 4 of its own count, so an entry last written one lap before (a stale entry) is detected on read, and its half is forced bad. A one-bit marker cannot tell an entry written two laps before, or one written after a gap in the lap before (whose marker is inverted), from a fresh one. Such entries are left to the CRC check. The rx side never reads the core side's pointer.

The core side holds the base of the next flit (a multiple of 8). ``rx_flit_ready`` is asserted while the synchronised write count is between 1 and 16 entries past the base, the port is enabled and no flush is in progress. It is driven from the synchroniser and base registers through the compare alone, so the top sees it in the cycle after the pointer settles. The enable reaches it through a register, so it falls one cycle after CONTROL bit 0 is cleared. While the port is disabled it releases no flit and drops each flit once all eight of its beats have been written and ``rx_flit_ready`` has fallen. A flit shown ready in the cycle in which the enable falls can therefore still be released, and is then read in full. In the first cycle in which the port is enabled again, the flit at the base is dropped if its beat 0 has crossed, whether or not all its beats have arrived, because it could be shown ready only later than the depth derivation below allows. Every flit whose beat 0 crosses later is released, so every flit whose beat 0 reaches the rx pins after the enabling write takes effect leaves the port. At the end of a flush the enable's register rises together with the run state, because the first beat after the flush can be written one rx cycle after ``flush_req`` falls, and the first flit is then shown ready within three core cycles of its beat 0 being written.

Release. ``rx_flit_release`` is a one-cycle pulse from the top in a cycle in which ``flit_phase`` is 0. The partition reads beat 0 of the flit at its base in that cycle and beat k in the k-th cycle after it, and always reads all eight beats. The base then moves on by 8.

Derivations, with T = 0.941 ns, the fastest rx period 0.9997 ns and the slowest 1.0003 ns:

* Threshold of one beat. The release can come in the cycle after a port turns ready, when another port of the group was ready first. Beat 0 is written at rx edge E0, the synchroniser output shows it one to three core edges later, and the earliest read of beat k is at E0 + (k+3)T. Beat k is written at E0 + 1.0003k ns at the latest, and the crossing bound is 0.7 ns, so the margin at k = 7 is 9.41 - 7.70 = 1.71 ns. A threshold of one beat is therefore safe, and it saves 1.1 cycles of latency against a threshold of two.
* Release margin of four cycles. Two rx cycles of skew are 2.0 ns, or 2.13 T. The two ports' synchronisers sample at edges that can differ by ceil(2.13) = 3 cycles, and metastability can add one more, so the later port turns ready at most 4 cycles after the first. The top therefore releases at the first phase 0 whose decision cycle lies at least 4 cycles after the first port of the group turned ready. A margin of three cycles would leave out the later port when its synchroniser resolves late.
* Depth of 16 entries. With the margin of 4, the release pulse comes at most 4 + 1 + 7 = 12 cycles after the first ready cycle, which is at most 3T after E0, and beat 0 is read at the end of the pulse cycle: at most E0 + 16T = E0 + 15.06 ns. The entry is next written by beat 16, at E0 + 16 x 0.9997 = E0 + 15.995 ns at the earliest. The margin is 0.94 ns, so 16 entries suffice while a flit's beats arrive on consecutive rx cycles.

A flit that is released always produces eight beats. A beat whose entry is stale forces its half bad and is counted as an underrun.

Flush. A reset of the rx domain or of the core domain stops the buffer through a flush handshake, and no Gray pointer is ever reset.

1. The rx side stops writing when its reset is asserted or when it sees the core domain in reset (through a synchroniser). It then pads its write count to the next multiple of 8, one step per rx cycle without writing, and raises ``flush_req`` once it has seen the last flush's ``flush_ack`` low.
2. The core side sees ``flush_req`` through a synchroniser. It finishes any flit that it is reading, forcing bad every half with a beat read in or after the cycle in which it sees ``flush_req``, waits two more cycles so that the synchronised write count has settled, sets its base to that count and raises ``flush_ack``. A flit that was written but not released is dropped.
3. The rx side sees ``flush_ack``, and the flush has completed. Once its own reset has ended it waits for ``rdi_rx_valid`` low, lowers ``flush_req`` and starts framing afresh. The core side lowers ``flush_ack`` when ``flush_req`` falls.

The flush completes at most 27 rx_clk cycles after rx_rst_n falls or core_rst_n rises, with the last flush's ``flush_ack`` low. A crossing is counted as up to four cycles of the receiving clock, from the source register's edge to the edge at which the receiving logic acts (two synchroniser stages, one cycle of arrival and one of use). With T = 0.941 ns and the fastest rx period of 0.9997 ns:

===============================================  ===================  ===================
step                                             rx reset             core reset
===============================================  ===================  ===================
reset release at the partition's read side       -                    5 T (two-stage synchroniser, region stage, boundary register)
core_flush held after the reset                  -                    8 T
rx side stops and pads to a multiple of 8        9 rx (1 + 7 + 1)     -
core_flush seen, ``flush_req`` raised            -                    4 rx
``flush_req`` seen by the core side              4 T                  4 T
flit in progress finished                        8 T                  -
settling, ``flush_ack`` raised                   2 T                  2 T
``flush_ack`` seen by the rx side                4 rx                 4 rx
total                                            13 rx + 14 T         8 rx + 19 T
in rx cycles                                     26.2, so 27          25.9, so 26
===============================================  ===================  ===================

Numbers unknown. Flits can be lost in a flush, and a later flit with an implied number would then be numbered wrongly by the receiving die. After every flush, partition p therefore forces bad every ACK or NAK flit until a good SEQ flit has passed its CRC check. Numbers become unknown (STATUS bit 1) in the cycle in which the core side sees ``flush_req``, and a SEQ flit read before that cycle does not end the state, even where its CRC result comes later. The receiving die then asks for a replay, and its sender replays with explicit numbers.

CRC check
~~~~~~~~~

The CRC of each half is computed over the beats as they are read, and the received CRC field is replaced by the syndrome. CRC_ERRORS counts the halves whose CRC over the bytes as read does not match. A half forced bad (stale entry, flush, numbers unknown) is not counted as such. Half 0's result is known with beat 3 and half 1's with beat 7. ``buf_wr_bad`` is asserted with beat 3 if half 0 is bad and with beat 7 if half 1 is bad, whatever made it bad (CRC, stale entry, flush), and with every beat of an ACK or NAK flit forced bad while numbers are unknown.

Matcher
~~~~~~~

The matcher has ``MATCH_RULES`` rules (accepted 4 to 12, set to 4 by the default ``MATCH_RULES_DEFAULT`` in the package ``jam_pkg``). Rule i holds a 64-bit match value, a 64-bit match mask, a 64-bit rewrite value, a 64-bit rewrite mask and an action (0 off, 1 rewrite, 2 drop). A header h matches rule i when it is not empty, the action is not off and (h xor match) and mask is zero. The lowest matching rule wins. Each header's match, mask and action are taken in one cycle, the compare cycle, so a rule written while the header passes acts on it wholly as before the write or wholly as after it. Rewrite replaces h with (h and not rewrite mask) or (rewrite value and rewrite mask). Drop clears the slot's 20 bytes to zero, in both beats where the slot spans two. The flit header and the CRC fields are never changed by the matcher. Rewrites and drops are counted.

CRC regeneration and TX
~~~~~~~~~~~~~~~~~~~~~~~

The TX side receives the partner's flits from the top on ``buf_rd_valid`` and ``buf_rd_data``, computes each half's CRC over the outgoing bytes and xors it with the carried syndrome, and registers each beat in the 257 TX flops at the RDI pins. A flit leaves as eight consecutive beats with ``rdi_tx_valid`` high.

The TX stage takes the core reset only at a flit boundary. When core_rst_n is asserted in the middle of a flit, the stage keeps ``rdi_tx_valid`` high through beat 7, sends zero data in the remaining beats and forces every half that was not sent in full bad. The receiving die's framing is kept. A core reset that has lasted eight cycles has seen any flit to its end, so from then on it clears ``rdi_tx_valid`` without waiting for beat 7. The beat count has no reset of its own, and this also gives ``rdi_tx_valid`` a known value after power-up. At power-up the stage's state is random, so the first cycles of the power-up reset can carry valid beats of no flit, with any data. The partition's reset register takes the reset at the first core_clk edge, and the next eight edges fill the stage's reset history, so ``rdi_tx_valid`` is low from the tenth edge on: in the first 10 core_clk cycles of the power-up reset it may be high.

Top carob_jam
-------------

Flit phase and joint release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A three-bit core_clk counter (``flit_phase``) runs through 0 to 7 and is shared by every partition and flit buffer. Ports 0-3 and ports 4-7 each form a release group. When a port of an idle group turns ready, the group arms. The group releases at the first cycle with ``flit_phase`` equal to 0 whose decision cycle (the cycle before) lies at least 4 cycles after the arming cycle. Every port of the group that is ready in the decision cycle gets ``rx_flit_release``. The group then disarms, and arms again on the next ready port. In its release cycle the group is not armed by the ports that it has just released, which still show ready for the flit being released. A port that is idle, disabled or later than the margin never holds up the others. The guarantee therefore holds for ports whose flits arrive within two rx cycles of the first ready port. With three ports spread over more than two rx cycles, a flit of a late port can arm the group for the next flit of an early port, and a third port then misses that release and leaves one slot later.

Flit buffer
~~~~~~~~~~~

Each port has a flit buffer of 16 slots in four ``fakeregfile_128x64`` two-port SRAMs (64 bits each, address = slot x 8 + beat). A slot counter advances once per 8 cycles. A flit released in slot counter value s is written in slot s mod 16 as its beats arrive. Per slot the buffer keeps in flops: whether a flit was written, whether it arrived bad (any ``buf_wr_bad``), its replay command, its sequence number and whether that number is known, and whether the flit has been sent. A beat that does not arrive is written anyway, and its half is forced bad through the syndrome written with the half's last beat (beat 3 or 7). Completeness is judged per half as it is written, never on the whole slot when beat 0 is read, because at zero delay beat 0 is read before beats 1 to 7 arrive.

Sequence numbers are counted at the top for each direction, by the receiving die's rule. A SEQ flit gives its number. An ACK or NAK flit gets the last good payload flit's number plus one, and is unknown if that is unknown. A flit that proves bad makes the count unknown until the next good SEQ flit, whatever its command seemed to be. Every count starts unknown after a core reset.

TX scheduler and pacing
~~~~~~~~~~~~~~~~~~~~~~~

Flit buffer p is read toward port q. With a programmed delay d (0 to 15 slots), the flit written in slot s is due in slot s + d. With d = 0 a beat is read from the SRAM one cycle after it is written. Each slot the scheduler sends at most one flit, in this order of preference: the next flit of a replay in progress, then the oldest due flit that has not been sent. The TX slot of a judged Nak is the exception, given under Retry tracker. In one slot the scheduler passes over any number of empty slots. An IDLE flit is dropped rather than sent when a later flit is also due, so that a backlog drains in input gaps and idle flits. An IDLE flit that is the only due flit is sent.

The PHY's TX FIFO drains at the link rate, and RDI transmit has no stall. Each TX port is therefore paced: a debt counter subtracts 1025 at the start of every slot, down to zero, a flit may then be sent only while the debt is at most 2 x 1088, and every flit sent adds 1088. This allows 16 flits in 17 slots plus 0.1%, which covers a sender at +300 ppm, and bursts of two flits.

Retry tracker
~~~~~~~~~~~~~

The tracker for direction p to q reads the headers of flits arriving on port q. An Ack or Nak is taken as beat 0 of its flit passes into the top (phase 5). A flit's age is the number of slots since it was written, counted at that moment. The backlog is the number of slots due but not yet sent, counted after each slot's decision, and the BACKLOG register reads the same count. A Nak(n) is served when all of the following hold at that moment:

1. The newest flit numbered n+1 held in buffer p has been sent.
2. Every payload flit from n+1 through the newest payload flit sent to port q has a known number and is not known to have arrived bad. A flit whose eight beats have not all arrived counts as not known bad.
3. The oldest flit to replay is read before its slot is written again: its age in slots plus r + 2 is at most 15, where r is the number of flits to replay and the 2 covers the slot in progress and one pacing stall.
4. The replay leaves room for every queued flit: d plus the current backlog plus r + 2 is at most 15.
5. Replay is enabled for the direction, and no replay is in progress. A replay is in progress until its last flit has been decided. A Nak whose beat 0 passes in the slot in which a replay's last flit is decided may be served or passed on.

At the specified phases every flit sent to port q has its CRC result known when a Nak's beat 0 passes, so condition 2 judges every flit in the range. Condition 4 follows from condition 3, because every sent flit is older than every unsent one, and it is kept as a cross-check.

A served Nak starts a replay of flits n+1 through the newest payload flit sent, in slot order and one per slot, each with the SEQ command and its own sequence number in the header. The replay's first flit is read in the TX slot after the one that starts at phase 7 of the Nak's slot, because the tracker decides three cycles after the scheduler has decided that slot. Where two flits numbered n+1 are held, the replay starts at the newer one. The Nak's header is rewritten to Ack(n) before it leaves the top toward die p. Any other Nak passes unchanged, and the sending die replays. A replayed flit that arrived bad leaves bad again, so the Nak that follows it cannot be served and passes to die p. An Ack or Nak in a flit that later proves bad has already been acted on, but that flit leaves bad and the receiving die discards it. An Ack or Nak in a flit already known bad at its beat 0 (forced bad after a flush) is passed on without being acted on.

A Nak is judged when replay is enabled for the direction and its flit is not known bad at beat 0. The TX slot that starts at phase 7 of a judged Nak's slot (the held slot) carries no new flit of the direction, whether the Nak is served or not, because a new flit sent there would reach die q ahead of the replay and be dropped as a gap. Two flits may still be sent there:

* the next flit of a replay in progress,
* the flit at the end of the buffer, which the scheduler would send in that slot and whose buffer slot the next slot writes again (written 15 slots before the Nak's slot), so that no flit is overwritten before it is sent.

Any other due flit leaves in a later slot in the normal order, after the replay when the Nak is served. A Nak whose held slot sends the flit at the end of the buffer is never served. Flits leave in slot order, so every flit already sent is older than that one and has left the buffer, and condition 1 fails. The held slot still drops due IDLE flits. Each judged Nak thus costs the direction at most one TX slot when a flit is due. The backlog and the pacing debt treat a held slot that sends nothing as a slot in which no flit was sent, and PACE_STALLS counts it only when pacing holds a due flit there as well.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request/acknowledge port on cfg_clk: the controller raises ``reg_req`` with the address, direction and write data, the block raises ``reg_ack`` (with ``reg_rdata`` valid for a read), the controller lowers ``reg_req`` and the block lowers ``reg_ack``. The request crosses into core_clk as a level through a synchroniser, and the acknowledge returns the same way, with the address and data held stable and qualified by the synchronised levels. A register bus from the top reaches the top's own registers and, through ``csr_*``, each partition's.

Test clocking and resets
~~~~~~~~~~~~~~~~~~~~~~~~

In scan shift (``test_mode`` high) a test clock multiplexer at each clock's entry selects scan_clk, so a partition sees scan_clk on its core_clk and rx_clk pins. Each reset input is asserted asynchronously and released through its own domain's synchroniser: core_rst_n and cfg_rst_n in the top, rx_rst_n in each partition. In test mode each synchroniser, and each core reset stage after it, passes its reset pin straight through, so the tester holds the resets. No scan chain crosses a clock domain.

Resets of one domain
--------------------

==========  ===================================================================================================================================================================================================================================================================================================================================================================================================
reset       effect
==========  ===================================================================================================================================================================================================================================================================================================================================================================================================
rx_rst_n p  Port p's capture, framing and write side stop, and the buffer flushes. Flits of port p that were not released are lost, and the other ports run on. After the flush, ACK and NAK flits of port p leave bad until a good SEQ flit arrives.
core_rst_n  Every core register returns to its reset value: the top's buffers (all slots empty), trackers, phase counter, register bus and registers, and each partition's read side, CRC check, matcher, rules and counters. Each partition's rx side sees the reset and flushes. A flit on a TX port is finished with its unsent halves bad. Register requests wait until the reset ends and are then served.
cfg_rst_n   The register port's cfg side returns to idle, and ``reg_ack`` stays low. A request in flight completes in the core domain, and its acknowledge is discarded. Flits are not affected.
==========  ===================================================================================================================================================================================================================================================================================================================================================================================================

While the logic behind a port is in reset, that port accepts no transfer: received beats are ignored during an rx reset or flush, and a register request is not acknowledged during a core or cfg reset.

Latency
-------

RX pin to partner TX pin takes at most 33 core cycles with zero delay and no replay, measured from beat 0 at the RX pins to beat 0 at the TX pins. Worst case, in core cycles:

===========================================  ======
step                                         cycles
===========================================  ======
capture and buffer write (2 rx cycles)       2.2
write pointer synchroniser                   3
release margin                               4
decision register and wait for flit phase 0  8
buffer read, CRC check and matcher           5
to the top and SRAM write                    1
SRAM read                                    2
output register                              1
to the partner partition                     1
CRC regeneration and TX register             3
total                                        30.2
===========================================  ======

The release pulse comes in a cycle with ``flit_phase`` 0, beat 0 reaches ``buf_wr`` at phase 5 (``PHASE_WR0``), is written in the SRAM at phase 6, read at phase 7, registered at phase 0 and 1, and reaches the partner partition at phase 2 (``PHASE_RD0``). It leaves the TX pins at phase 5. The budget leaves 2.8 cycles of the 33.

Clocks and timing windows
-------------------------

=========  =======================  =========  ========================
clock      source                   period     uncertainty setup / hold
=========  =======================  =========  ========================
core_clk   chip PLL, north edge     0.941 ns   30 / 8 ps
rx_clk0-7  port p's PHY, at port p  0.9997 ns  30 / 8 ps
cfg_clk    management controller    10 ns      300 / 8 ps
scan_clk   tester, north edge       10 ns      30 / 8 ps
=========  =======================  =========  ========================

All are asynchronous to each other. The modes are ``func`` and ``shift``. Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 0.7 ns with ``set_false_path -hold``, and each Gray bus keeps its bits within 150 ps of each other.

RDI receive data changes 0.25 to 0.45 ns after rx_clk at the pin. The PHY takes transmit data on core_clk 450 ps after the PLL with 400 ps of setup and no hold, which is the window -0.45 to -0.05 ns against core_clk at the pin. The register port has 5 ns of input and output delay. With 5% OCV the TX launch path must be at most 915 ps and at least 482 ps nominal, an SS to FF ratio under 1.9, so the TX flops, their clock branch and any TX delay cells are LVT or SLVT, and hold delay goes after the TX flop. The TX launch paths of all ports are held within 40 ps of each other at SS, 25 ps for the top's tree to the partitions' core_clk pins and 15 ps inside the partition. The TX window, its hold included, is closed inside the partitions, and the top's io strips hold only the port buffers. The receive window is the mirror image: the capture flops sit on the shortest branch of the rx tree with delay cells in front only where hold needs them.

Clock gating, trees and hold delay
----------------------------------

Clock gating
~~~~~~~~~~~~

Clock gating is inferred by synthesis: every register enable of eight or more flops becomes an integrated clock gate (ICG) with its test enable on ``scan_en``, and no register passes more than one gate. The RTL has no gate instances of its own, and each unit's enable qualifies its registers directly. A gate for a whole pipeline or unit above the inferred ones would put two gates and their trees on the deepest branches, which costs more insertion delay than the partition's budget and the top's limit allow. In idle every enable is low except the capture flops'.

Before the trees are built every gate is resized to ICGx4 in LVT, since the ICGx1 that synthesis maps drives a branch too slowly at SS. Clock buffers are LVT (BUFx4, BUFx8, BUFx12f, root BUFx16f), and clock wires are estimated on M5.

SRAM clock pins
~~~~~~~~~~~~~~~

Each SRAM's clock pins are taken off the net before the tree is built and then joined, each through a BUFx8 of its own, to the branch of the nearest flop that drives the SRAM (the write data's flop for ``wclk`` and the read address's for ``rclk``). The buffer is fed at the input of that flop's leaf buffer, or above the highest clock gate on the flop's way to the root, so that no register enable stops the SRAM's clock. The tree builder would otherwise give the SRAMs a macro tree of their own, clocked apart from the flops that write and read them.

The buffer is placed level with its pin, 1.08 um outside the SRAM's west or east edge, whichever is nearer the pin. Where that edge faces the narrow channel between the two SRAM columns of a block, which has no rows, legalisation moves the buffer to the nearest row, about 12 um away. A buffer farther from its pin drives tens of um of wire into the pin's 25 fF, which makes the SRAM clock pins the latest sinks of core_clk and costs the write data hold at FF.

Core clock at the top
~~~~~~~~~~~~~~~~~~~~~

At the top, core_clk runs from its test multiplexer at the north edge through an entry buffer to a spine buffer at the die's centre. The spine drives one buffer between each pair of rows, and each of those the buffers of its two rows, all on the central column, so that every row buffer sees the same wire and load. Each row buffer drives four more: a tap for the row's clock gates, a tap for its free registers and a feed for each of the row's two partitions.

The partition's core_clk pin lies on its inner edge 9.708 um above its bottom, below the band that the top's SRAM block takes (two SRAMs and a halo, flush with the row's top), where the top's rows meet the partition. The top's floorplan holds a 4.32 x 2.16 um site free beside each pin, after the halo and the rows' end caps, and the feed stands there. The wire from the row buffer therefore ends on no register clock pin and is routed on the clock layers, and only a stub of about 1.5 um ends on the pin. Every feed has the same cell, load and wire. A feed shared by the two partitions of a row, or a pin that faces the side of an SRAM block, would leave a wire around or across the SRAMs that the router takes down to M2 and M3, and the eight pins would then receive core_clk tens of ps apart after routing.

A gate whose registers lie in several rows gets a copy on the same enable for each further row. The tree builder works only below the taps and the gated nets. The branches are then balanced with BUFx2 chains at SS, first ahead of each row's free tap, then ahead of each gate and last ahead of single leaves, against the later of the latest top sink and the partitions' leaves, each SRAM clock pin on a buffer of its own. The feeds all get the same chain, sized so that the partitions' own insertion is centred on the top's sinks.

Shift-mode clocking
~~~~~~~~~~~~~~~~~~~

Two more pieces of the top's tree serve the shift mode.

- scan_clk runs to the rx multiplexers at the die edges through an entry buffer at its pin, a spine buffer at the die's centre and one branch buffer on the central column for each row and side. The multiplexers are LVT, or SLVT where the setup trim swaps them. As one unbuffered net from the north edge, scan_clk would reach the capture registers hundreds of ps after the mean clock arrival that the tester works to. The top's RDI input buffers in the io strips are HB4xp67 delay buffers for the RDI inputs' hold in shift, where scan_clk reaches the capture registers through the rx multiplexers later than the tester's reference, and the receive window's 500 ps of setup room pays for them.
- A BUFx2 chain at the root of the cfg_clk tree brings the cfg registers' mean arrival to the core registers' at SS. In func the cfg domain is timed only against itself and its port budgets, which follow its own mean arrival. In shift its registers share scan_clk with the core registers, and without the chain the request synchroniser and ``reg_ack`` would miss hold against them.

The partition's scan inputs are held in the hold repair from the clock edge at its own pins, since the top drives them from there. Held from the partition's mean register arrival, as the tester drives the top, they would miss hold at the top at FF.

Core reset stages
~~~~~~~~~~~~~~~~~

The released core reset is registered once more in each region before it fans out (``jam_reset_stage``): one stage for the central logic (release, register port and register bus) and one for each direction with its partition. Each stage is asynchronously cleared by core_rst_n like the synchroniser, takes the synchroniser's output and releases in the same cycle as every other stage, so the whole design leaves reset one core_clk cycle later than with the synchroniser alone. In test mode each stage passes core_rst_n straight through. The stages keep the reset's fanout inside a region. A synchroniser that fanned out over the whole die would reach the clock gates' enables, which sit near the branch roots where the clock comes early, too late for the gating checks, unless it were clocked ahead of its leaf, which counts as core_clk skew.

Port buffers and tie cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every top port has a buffer of its own except the clock ports and the inputs held by case analysis in ``func`` (test_mode and scan_en), which the detailed placement stage leaves out. scan_clk therefore drives its entry buffer directly, and the core and cfg multiplexers through any delay cells that the ECO or the setup trim puts ahead of them. Each io strip keeps its rows, tapped at both ends, under a placement blockage that the detailed placement stage lifts before it buffers the ports, so each buffer stands in the strip row beside its pin.

Synthesis leaves one tie cell of each kind to a module, and the top's TIEHI holds the write masks of all 32 SRAMs. Before global placement each load instance of a tie cell therefore gets a tie cell of its own at its first pin.

TX launch path
~~~~~~~~~~~~~~

The TX launch path has the tightest ratio. The partition's budget (at least 290 ps at FF, at most 621 ps at SS once the uncertainty is taken, both from its core_clk pin) allows an overall ratio of about 1.88. With the kit's tables the worst ratios (slowest edge at SS over fastest edge at FF, middle slew, 2.9 fF, from scripts/delay_ratio.py) are:

============  =====  =====  =====
cell          RVT    LVT    SLVT
============  =====  =====  =====
SDFHx1 CLK     2.10   1.95   1.87
BUFx4          2.00   1.83   1.72
BUFx12f        1.84   1.73   1.66
HB2xp67        2.16   1.96   1.84
HB4xp67        2.48   2.20   1.99
============  =====  =====  =====

The TX flops, the cells that drive ``rdi_tx`` and the clock buffers on the TX flops' branch are therefore SLVT, and the TX hold delay is built from BUFx4 and HB2xp67 in SLVT, which give the most delay a cell at a ratio near 1.8. Hold is repaired in two passes: first with RVT and LVT delay cells on every endpoint but the TX outputs, then on the TX outputs alone with those SLVT cells.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

After routing, an ECO stage reads the extracted parasitics and works in this order:

#. A session with the shift constraints alone repairs slew and shift-mode hold. Under the func constraints the paths between clock domains have no hold check and scan_in is held at 0, while in shift every domain takes scan_clk through its own tree. OpenSTA passes no clock through a gate whose test enable is held at 1, so this session holds scan_en at the scan flops' SE pins and leaves the gates free. At the top the partitions' RDI inputs are left out of this repair, since their delay cells would have to stand in the io strips. Before the repair, at the top, the session compares scan_clk's mean arrival at the partitions' rx_clk pins with that at their core_clk pins (SS). Each partition is closed alone with one scan_clk on both pins, and the tester's timing refers to the top's registers, which are balanced to the partitions' core side. Where the rx_clk pins come later, BUFx2 delay cells are put on scan_clk ahead of the core and cfg multiplexers alone, one at a time while each takes the gap closer to zero. Func timing does not pass through them.
#. A TX delay cell is removed wherever a TX output has less than 6 ps of setup at SS and its hold slack at FF can spare the cell's delay with 3 ps left.
#. Slew and capacitance are repaired with 20% of slew margin and 10% of capacitance margin, because the routing that follows takes back part of the repair.
#. At the top, a hold cell on a path that misses setup at SS is removed where the hold slack at its output at FF can spare its delay with 3 ps left.
#. Setup is repaired on every endpoint but the TX outputs.
#. Hold is repaired with 6 ps of margin, and with none on the TX outputs, whose small misses are left to the trim after routing and its smaller steps. The margin covers flat timing, which the sign-off tool's closing notes for the ASAP7 kit find 4 to 6 ps worse for hold inside a block than the block alone (design review D3).
#. Slew is repaired once more, for the nets of the new hold cells.
#. The cells are legalised.
#. The nets are routed again, except the TX nets and the clock nets whose cells and pins the repair left as they were. Every other net is routed again, because on these layouts the detailed router stops on pins of untouched nets without an access point (DRT-1231) when only the changed nets are cleared. The TX nets keep their wires, because routing them again moves the TX window after its trim. The clock nets keep theirs, because routing them again moves scan_clk at the partitions' rx_clk pins, which the RDI inputs' hold in shift depends on, and moves the core_clk rows apart. Should the routing stop with an error, every wire but those of the kept TX nets is destroyed and the nets are routed again. No run has taken this fallback.
#. On the routed layout, extracted again, a TX bit with less than 3 ps of setup at SS or hold at FF gets one cell of its output path swapped to the next faster or slower threshold voltage, at most eight rounds a bit. A swap is kept only where the worse of the two slacks gains. The flavours share footprint and pins, so no wire moves.

Where setup, hold and slew are already met under the ``func`` constraints after the shift session, the stage makes no further change and writes the shift session's database as it stands. This is a weakness, because any cells that the shift session added would then be neither legalised nor routed. No run has met this case.

Setup trim
~~~~~~~~~~

A stage of its own after the ECO stage, the setup trim, first balances the core_clk tree on the routed layout, at the top only. The tree stage balances the tree on one wire model (M5), while the router gives each of the trunk's nets its own mix of layers, so the partitions' pins and the top's leaves move apart after routing. Each partition feed whose pin comes more than 4 ps before the latest gets BUFx2 delay cells ahead of it, one at a time while the gap left is over half the step just measured. Then each of the top's leaves with a sink more than 94 ps before the design's latest sink gets BUFx2 delay cells ahead of it, while its own latest sink stays 2 ps inside the latest. The partitions' latest sink is taken as their pins' latest arrival plus the slow view's insertion plus 15 ps, because flat timing reads a partition's latest sink up to 14.3 ps later than its view (run R37). The new cells are legalised with every other cell locked, and their nets are routed with the stage's repairs.

The stage then swaps each cell on a path that misses setup at SS to the next faster threshold voltage, keeping a swap only where the setup TNS gains and hold loses nothing. The ECO stage repairs setup on the parasitics of the first routing, and routing again moves long paths at the top, so setup does not always hold after it. A TX bit whose path is all SLVT gains nothing from such swaps. Where one still misses setup at SS, the stage removes the delay cell whose delay at FF its hold slack can spare with 3 ps left, routes the one net that the removal joins, and extracts the layout again. No cell moves, so no pin needs new access.

At the top the same stage then repairs slew and hold on the routed layout, since the ECO's routing again takes back some of both (design review D13 to D15). Slew is repaired first by swapping a driver to a faster threshold voltage and then by buffers. Hold is repaired in ``func`` and then in ``shift``, one corner a session, because with both corners loaded the mean clock arrival that the tester's timing refers to is that of neither corner. A partition whose rx_clk pin takes scan_clk more than 10 ps after the median of the eight gets its scan branch buffer and rx multiplexer in SLVT. Delay buffers ahead of the scan inputs of the core and cfg multiplexers then move the top's registers, and with them the tester's reference, later against the partitions' rx side, to close hold at the RDI inputs in shift. Only the new and resized cells are legalised, with every other cell locked, and only the nets with a pin on them are routed again, in routing sessions of their own. A session that stops on a pin without an access point (DRT-1231) clears that net as well and routes again, at most four times.

Leaf trim
~~~~~~~~~

At the top a last stage before the final views, the leaf trim, measures the core_clk sinks again on a new extraction of the setup trim's layout. The setup trim pads early leaves on the ECO's parasitics, and a padded leaf loads its driver less than before, so the unpadded leaves beside it arrive earlier (run R48: two leaves behind one clock gate at 482.7 and 488.7 ps at SS, against the latest sink at 590.9 ps). Each top leaf with a sink more than 94 ps before the design's latest sink is swapped to the next slower threshold voltage, and then the buffers that drive it, up to the clock gate or the trunk and at most four cells, while every sink below a swapped cell stays 2 ps inside the latest sink and setup at SS loses nothing below zero. The flavours share footprint and pins, so no wire moves. A net with a pin still over its slew limit then gets a BUFx4 beside its driver for the loads more than 10 um from it, since the setup trim's buffer at the far loads' centre leaves the driver the whole wire up to that buffer (run R48: an SDFHx1 read flop drove 135 um of ``buf_rd_data[215]`` to 421 ps against 320). The new buffers are legalised with every other cell locked and their nets routed. Hold is then repaired in every mode on the layout extracted again, as after the setup trim, and the nets of any new hold cells are routed. The partition's final views are written from its setup trim.

Floorplan, power and sizes
--------------------------

The floorplan, clock tree and power grid follow the plan's floorplan: each row holds one partner pair, west partition, its four SRAMs in a 2 x 2 block, the central column, the partner's SRAMs and the mirrored partner partition. The static IR budget of 2.5% per rail is split as 2.0% for the top and 0.5% inside a partition, because the drops add. The plan takes each SRAM at 1.2 mW. The sign-off's drop analysis takes the SRAM's own Liberty power instead, 5.86 mW at the core clock, which is higher.

The partition's grid has M1 and M2 rails along its rows and M5 and M6 straps every 5.4 um, and its supply pins are its M6 straps. The top's grid has its own rails and M5 and M6 straps where it has rows, M7 straps every 10.8 um that join the partitions' M6 pins, and M8 and M9 straps of 2 um for each rail every 6 um over the whole die. Power enters on M9 from the chip's bumps, 50 um apart for each rail, with VSS offset from VDD by half a pitch in both directions. The block assumes the array placed so that its VDD rows lie 12.5 um and its VSS rows 37.5 um above the die's bottom edge, which puts a row of each rail within 12.5 um of the top edge over the SRAMs of the top row, and each bump feeds the grid as its 16 um pad, on every M9 strap of its rail under it. The SRAMs draw most of the current, and it reaches the central column sideways on M8 from the bumps over the partitions, so M8 and M9 are as wide and as dense as the rules allow (2 um at most, 1 um apart). Each SRAM's M4 rails take M5 straps every 2.16 um. The SRAM grid has no halo above and below a macro, so that the core straps reach the rail of the row along a block's edge, which holds the SRAMs' input hold cells. The central column's rows end beside the SRAM blocks, and the SRAM clock buffers stand at those ends; where an end lies farther than half the pitch from a core strap (the east ends, 4.6 um on the 5.4 um pitch from the core's edge), a strap pair stands 0.25 um inside it, because the bare M1 and M2 rail beyond the last strap would otherwise carry the current of the clock buffers there and add to the static drop at the row end.

Sizes and the choice of ``MATCH_RULES`` are derived from the first synthesis. Each outline is sized for the routed area. The clock trees, timing repair and hold delay grow the partition's cell area 1.16 times from placement to the tree stage alone (run R11), so the partition is sized at 1.20 times its scanned synthesis area over 0.58. That sizing gave the outline of 110.16 x 86.40 um, which is frozen with the RTL and set as the partition's width in the flow's settings, so that a later change of a few cells leaves the outline and the top's floorplan alone. The top's own cells are sized at 1.24 times theirs over 0.52. They are placed at a density of 0.70, because at 0.62 detailed placement cannot legalise the central column's cells (DPL-0036). A rule costs about 1,050 cells in each partition. With flat synthesis, 8 rules give about 230,700 cells before placement and 4 rules about 198,900 (run R05), so ``MATCH_RULES`` is 4, the lowest setting that the specification accepts and the nearest to the planned 201,000 placed cells.

The plan's 201,000 placed cells counted the synthesised logic and a share for placement and the clock trees. After routing, ``make cell-classes`` counted 269,626 logic cells through the hierarchy in run R48, by class:

=====================================  ========  =========  ===========================
class                                  jam_port  carob_jam  carob_jam and 8 x jam_port
=====================================  ========  =========  ===========================
synthesised logic                        20,086     29,182                      189,870
tie cells                                     1         45                           53
port buffers                              1,123      4,274                       13,258
repeaters                                 1,180      3,288                       12,728
clock tree cells                          2,503      2,830                       22,854
clock delay cells                            26      1,545                        1,753
hold cells                                1,221      3,162                       12,930
TX delay cells                            1,510          0                       12,080
ECO cells                                   418        756                        4,100
logic cells                              28,068     45,082                      269,626
=====================================  ========  =========  ===========================

The synthesised logic, 189,870 cells, is close to the plan. The rest comes from what the interfaces and the closure need: a buffer at every port of both levels (13,258), the clock trees (22,854), the TX window's SLVT delay cells in every partition (12,080), the hold cells (12,930) and the top's 1,545 clock delay cells, which balance the top's registers and SRAM clock pins to the partitions' own leaves. Taps, end caps, fillers and decaps are not counted.

Retry models
------------

The retry rules above were checked with two Murphi models before the retry RTL was accepted. Their sizes, what they leave out, what they found and the choices they fixed are described in the document Retry models. The count across a bad flit, the die's implied-number rule and the per-half completeness rule in this specification come from their counterexamples.
