carob-jam interface
===================

This document gives what is seen at the ports and registers of ``carob_jam`` and of its partition ``jam_port``. The behaviour behind it is in the specification (doc/spec.rst).

Top ports
---------

p is the port number 0 to 7. Ports 0-3 are on the west edge and ports 4-7 on the east edge, in port order from north to south. The clocks other than rx_clk, the resets other than rx_rst_n, the register port and the test pins are on the north edge.

===============  ===  =====  =========  ===================================================================
port             dir  width  clock      use
===============  ===  =====  =========  ===================================================================
core_clk         in   1      -          core clock, 1.0625 GHz
rx_clk{p}        in   1      -          port p's forwarded receive clock, 1.0 GHz +/-300 ppm
cfg_clk          in   1      -          register port clock, 100 MHz
scan_clk         in   1      -          scan shift clock, 100 MHz
core_rst_n       in   1      async      core domain reset, active low
rx_rst_n{p}      in   1      async      port p's receive domain reset, active low
cfg_rst_n        in   1      async      register port reset, active low
rdi_rx{p}_data   in   256    rx_clk{p}  RDI receive beat
rdi_rx{p}_valid  in   1      rx_clk{p}  RDI receive beat valid
rdi_tx{p}_data   out  256    core_clk   RDI transmit beat
rdi_tx{p}_valid  out  1      core_clk   RDI transmit beat valid
reg_req          in   1      cfg_clk    register request, held until reg_ack
reg_write        in   1      cfg_clk    1 for a write
reg_addr         in   16     cfg_clk    15:12 port 0-7, or 8 for the global block; 11:0 offset
reg_wdata        in   32     cfg_clk    write data
reg_ack          out  1      cfg_clk    acknowledge, held until reg_req falls
reg_rdata        out  32     cfg_clk    read data, valid while reg_ack is high
scan_en          in   1      scan_clk   scan shift enable
test_mode        in   1      static     selects scan_clk at every clock entry, bypasses reset synchronisers
scan_in          in   35     scan_clk   chain inputs
scan_out         out  35     scan_clk   chain outputs
===============  ===  =====  =========  ===================================================================

Scan chain c of port p is on ``scan_in[4p+c]`` and ``scan_out[4p+c]`` (chains 0 and 1 on core_clk, 2 and 3 on rx_clk). Chains 32 and 33 are the top's core_clk chains and chain 34 its cfg_clk chain.

Receive
~~~~~~~

A flit is eight beats with ``rdi_rx{p}_valid`` high on consecutive rx_clk cycles, beat 0 first. Valid may drop only between flits. After rx_rst_n{p} ends, and after a core reset, the port ignores beats until its flush has completed and it has then sampled valid low. The flush completes at most 27 rx_clk cycles after rx_rst_n{p} falls or core_rst_n rises, so the link must leave its idle cycle after that, and after rx_rst_n{p} has been high for two rx_clk edges. A gap inside a flit is counted, and that flit leaves bad.

Transmit
~~~~~~~~

A flit leaves as eight beats with ``rdi_tx{p}_valid`` high on consecutive core_clk cycles, beat 0 first. Flits start on a common flit phase, so every TX port starts its flits in the same core cycle modulo 8. No more than 16 flits leave in 17 slots on average, with bursts of two more. In the first 10 core_clk cycles of the power-up reset ``rdi_tx{p}_valid`` may be high, with any data, so the PHY must not pass rdi_tx on before.

Register port
~~~~~~~~~~~~~

An access is a four-phase handshake on cfg_clk. The controller raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them. The block raises ``reg_ack`` when the access is done, with ``reg_rdata`` valid for a read. The controller then lowers ``reg_req``, and the block lowers ``reg_ack``. A new request may be raised once ``reg_ack`` is low. Writes to read-only registers and to unused offsets are acknowledged and ignored. Reads of unused offsets return 0.

Registers
---------

``reg_addr[15:12]`` selects port p (0 to 7) or the global block (8). Values 9 to 15 select nothing. Within a port, offsets below 0x800 are the partition's registers and offsets from 0x800 are the top's registers for that port. Every register is 32 bits. Counters are 32 bits, wrap, and are cleared by a write of any value.

Global block
~~~~~~~~~~~~

======  =======  ======  ==========  ============================
offset  name     access  reset       contents
======  =======  ======  ==========  ============================
0x000   ID       RO      0x43414A31  block identifier
0x004   PARAMS   RO      -           7:0 ``MATCH_RULES``
0x008   SCRATCH  RW      0           free for software
0x00C   PHASE    RO      -           2:0 the flit phase when read
======  =======  ======  ==========  ============================

Partition registers (per port, offsets below 0x800)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===============  ======  =====  ========================================================
offset          name             access  reset  contents
==============  ===============  ======  =====  ========================================================
0x000           CONTROL          RW      0x3    bit 0 port enable: while 0, the port releases no flit and drops each flit it receives; bit 1 matcher enable
0x004           STATUS           RO      0x3    bit 0 flush in progress, bit 1 numbers unknown
0x010           FLITS_IN         RC      0      flits released from the elastic buffer
0x014           CRC_ERRORS       RC      0      halves whose CRC, over the bytes as read, does not match; a half forced bad is not counted as such
0x018           FRAMING_ERRORS   RC      0      gaps inside a flit
0x01C           UNDERRUNS        RC      0      beats read from a stale entry
0x020           REWRITES         RC      0      message headers rewritten
0x024           DROPS            RC      0      messages dropped
0x028           FLITS_OUT        RC      0      flits sent on the TX pins
0x100 + 0x40 i  RULE i MATCH_LO  RW      0      match value 31:0
0x104 + 0x40 i  RULE i MATCH_HI  RW      0      match value 63:32
0x108 + 0x40 i  RULE i MASK_LO   RW      0      match mask 31:0
0x10C + 0x40 i  RULE i MASK_HI   RW      0      match mask 63:32
0x110 + 0x40 i  RULE i VALUE_LO  RW      0      rewrite value 31:0
0x114 + 0x40 i  RULE i VALUE_HI  RW      0      rewrite value 63:32
0x118 + 0x40 i  RULE i WMASK_LO  RW      0      rewrite mask 31:0
0x11C + 0x40 i  RULE i WMASK_HI  RW      0      rewrite mask 63:32
0x120 + 0x40 i  RULE i ACTION    RW      0      1:0 action: 0 off, 1 rewrite, 2 drop (3 is taken as off)
==============  ===============  ======  =====  ========================================================

RC is read, and cleared by a write. Rule i exists for i below ``MATCH_RULES``, and the offsets of other rules read 0.

Top registers (per port, offsets from 0x800)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These belong to direction p to q: the flits received on port p, held in buffer p and sent on port q, and the Naks that die q sends on port q.

======  ==============  ======  =====  ============================================
offset  name            access  reset  contents
======  ==============  ======  =====  ============================================
0x800   DELAY           RW      0      3:0 programmed delay in slots
0x804   REPLAY_CONTROL  RW      0x1    bit 0 serve Naks
0x808   BACKLOG         RO      0      4:0 slots due but not yet sent, counted after each slot's decision
0x80C   LAST_SEQ        RO      0      7:0 last good sequence number, bit 8 known
0x810   NAKS_SEEN       RC      0      Naks arriving on port q
0x814   NAKS_SERVED     RC      0      Naks served by a replay
0x818   FLITS_REPLAYED  RC      0      flits sent by a replay
0x81C   ACKS_SEEN       RC      0      Acks arriving on port q
0x820   FLITS_SENT      RC      0      flits sent from buffer p, replays included
0x824   PACE_STALLS     RC      0      slots in which a due flit was held by pacing
======  ==============  ======  =====  ============================================

Requests that meet
------------------

========================================================  ===================================================================================================================================================================================
case                                                      outcome
========================================================  ===================================================================================================================================================================================
counter read in a cycle in which it counts                the read returns the value before that count, and the count is kept
counter written in a cycle in which it counts             the write wins: the counter reads 0 afterwards
rule written while traffic flows                          each word takes effect from the next beat. Set ACTION to 0 before changing a rule's other words and set it last, so no beat meets a half-written rule. A header takes a rule's match, mask and action from one cycle, so a header that the rules before and after an ACTION write both act on gets one of the two outcomes
DELAY written while traffic flows                         takes effect at the next slot. A lower delay makes more flits due at once, and they leave paced. A higher delay leaves slots empty on the TX port. No flit is sent twice or skipped
REPLAY_CONTROL written during a replay                    the replay in progress completes, and the new value applies to the next Nak
access while the core domain is in reset                  not acknowledged until the reset ends, then served
access in the first cfg_clk cycle after cfg_rst_n ends    waits for the cfg reset synchroniser (two cycles), then served
access in the first cycle after core_rst_n ends           served, with every register at its reset value
reg_req lowered during a core reset, after its reg_ack    reg_ack falls as in any access, without waiting for the reset to end
access in the first cycle after rx_rst_n p ends           served, STATUS of port p shows the flush until it completes
Nak arriving while a replay runs in its direction         passes unchanged, counted in NAKS_SEEN
Nak arriving while a flit of its direction is due         with REPLAY_CONTROL bit 0 set and the Nak's flit not known bad at beat 0, the TX slot that starts at phase 7 of the Nak's slot sends no new flit, whether the Nak is served or not, except the flit whose buffer slot the next slot writes again, which is sent there, and the Nak is then not served. Any other due flit leaves in a later slot, after the replay when the Nak is served. The held slot still drops due IDLE flits, and alone it is not counted in PACE_STALLS. No flit is overwritten before it is sent
ports ready within 4 cycles of their group's first ready  released in the same slot as the first ready port
CONTROL bit 0 cleared while the port shows a flit ready    rx_flit_ready falls one cycle later. A flit shown ready until then may still be released, and is read in full. Every later flit is dropped once it has fully arrived
CONTROL bit 0 set while flits arrive                      every flit whose beat 0 reaches the rx pins after the write takes effect is released and read in full. The flit in progress then, whose beat 0 has crossed into core_clk, is dropped whole, even when its last beats arrive after the write. A flit whose beat 0 reached the pins up to about three cycles before the write and crossed after it is released and read in full
========================================================  ===================================================================================================================================================================================

Partition ports
---------------

===============  ===  =====  ========  ===========================================================
port             dir  width  clock     use
===============  ===  =====  ========  ===========================================================
core_clk         in   1      -         core clock (scan_clk in shift)
rx_clk           in   1      -         receive clock (scan_clk in shift)
core_rst_n       in   1      core_clk  synchronised core reset, active low, registered once inside
rx_rst_n         in   1      async     raw receive reset, active low
test_mode        in   1      static    bypasses the rx reset synchroniser
rdi_rx_data      in   256    rx_clk    RDI receive beat
rdi_rx_valid     in   1      rx_clk    RDI receive beat valid
rdi_tx_data      out  256    core_clk  RDI transmit beat
rdi_tx_valid     out  1      core_clk  RDI transmit beat valid
buf_wr_valid     out  1      core_clk  beat toward the flit buffer
buf_wr_data      out  256    core_clk  beat data, CRC fields holding syndromes
buf_wr_bad       out  1      core_clk  asserted with beat 3 or 7 of a bad half, whatever made it bad (CRC, stale entry, flush), and with every beat of an ACK or NAK flit forced bad while numbers are unknown
buf_rd_valid     in   1      core_clk  beat from the partner's flit buffer
buf_rd_data      in   256    core_clk  beat data, CRC fields holding syndromes
csr_valid        in   1      core_clk  register access, one-cycle pulse
csr_write        in   1      core_clk  1 for a write
csr_addr         in   12     core_clk  register offset
csr_wdata        in   32     core_clk  write data
csr_ready        out  1      core_clk  access done, one-cycle pulse
csr_rdata        out  32     core_clk  read data, valid with csr_ready
flit_phase       in   3      core_clk  common flit phase
rx_flit_ready    out  1      core_clk  a flit has started to arrive and may be released
rx_flit_release  in   1      core_clk  release pulse, only when flit_phase is 0
scan_en          in   1      scan_clk  scan shift enable
scan_in          in   4      scan_clk  chains 0-1 core_clk, 2-3 rx_clk
scan_out         out  4      scan_clk  chain outputs
===============  ===  =====  ========  ===========================================================

Beats on ``buf_wr`` come on eight consecutive cycles, beat 0 in the cycle in which ``flit_phase`` equals ``PHASE_WR0``. Beats on ``buf_rd`` come the same way, beat 0 when ``flit_phase`` equals ``PHASE_RD0``. Both constants are in the package ``jam_pkg``. One csr access is outstanding at a time, and ``csr_ready`` follows ``csr_valid`` after one or more cycles.
