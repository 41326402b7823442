R30 first release candidate: driving cells on every partition input
====================================================================

``make -j3 signoff`` ran in a clean checkout of commit 1a0d04b with an empty build folder, on eight threads a level. Against R28 and R29 the flow changed in these respects:

- Every partition input has the BUFx4 driving cell in both modes (review case D12); the views keep their 250 ps input slew limit.
- Each SRAM clock buffer stands beside its pin (D10).
- The ECO keeps the wires of clock nets whose cells it left as they were (D11), repairs slew at 20% margin before and after hold repair, and in its shift session can delay scan_clk ahead of the core and cfg multiplexers.
- The partition's sign-off waits only for the partition's own layout and views.

Partition
---------

The ECO inserted 10 shift-mode and 385 func hold buffers, removed 2 TX delay cells before routing, and routed 24,227 nets again while 1,421 TX nets and 1,515 clock nets kept their wires. The router met no pin without access. After routing one TX bit missed setup on an all-SLVT path, which the threshold-voltage trim cannot speed up::

    u_tx_stage.rdi_tx_data[164]$_DFF_P_/QN to rdi_tx_data[164]
      setup at SS  -7.9 ps   (four HB2xp67 and two BUFx2 in SLVT behind the flop)
      hold at FF  +21.7 ps

``signoff run signoff/jam_port.toml`` ended SIGNOFF FAIL with 26 groups passed, the constraint group among them (every input now has its driving cell), and slack failed on that one endpoint::

    fail output_setup/func/SS: -0.007865 ns (at least 0), u_tx_stage.rdi_tx_data[164]$_DFF_P_/QN to rdi_tx_data[164]; 1 of 553 endpoints miss

The setup trim stage now removes, from such a bit, the delay cell that its FF hold can spare and routes only the joined net (commit dad837e). On R30's routed partition it removed one BUFx2 (15.5 ps at FF), routed one net clean in the first optimisation iteration, and setup was met with the worst hold at FF at +2.8 ps.

Top
---

The partition's failed sign-off stopped ``make`` after the top's tree stage, since the sign-off target then ended the build. A level that is not signed off now leaves a marker and lets the other work go on (commit f7caa21). The top was taken on from its tree stage to GDS in the same folder as a preview of the top's changes, against R30's partition views; its figures are below where they decided something, and R31 is the run of record.

=====================================  ==============================  ==============================
figure, top                            R30                             R29
=====================================  ==============================  ==============================
top sinks after balancing (estimate)   485 to 549 ps, 1,287 BUFx2      486 to 524 ps, 1,384 BUFx2
global route, overflow                 0                               0
global route, setup WNS at SS          met                             -124.7 ps
global route, hold WNS at FF           -3.6 ps                         +1.8 ps
=====================================  ==============================  ==============================

The ECO stage met setup (+3.6 ps at SS in the flow) and left hold at -4.0 ps at FF on scan inputs fed straight from the previous flop's QN (for example ``g_direction[1].u_buffer.input_data[116]/SI`` and ``g_direction[5].u_regs.counter[*]/SI``). It routed 43,622 nets again while 4,112 TX nets and 3,013 clock nets kept their wires; the router met no pin without access, so the fallback was not used. The shift session's scan_clk balance found the rx_clk pins earlier than the core_clk pins (323.3 against 333.1 ps) and added no delay cell. Slew limits were left broken on about 26 partition input pins, worst ``u_port7/csr_wdata[29]`` at 374 ps against the 250 ps of the partition's view, and on some scan SI nets.

From this, the setup trim stage gained a repair of slew and hold after routing, with only the changed nets routed again. Tried on R30's top ECO database, it buffered 68 slew nets with 63 cells, added 17 hold buffers and left 898 nets to route again; the trial was cut off during that routing when the machine was replaced, and its result is unknown. R30's build folder was lost with the machine.
