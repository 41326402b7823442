R37 and R38 partition core_clk pin below the SRAM block
=======================================================

Runs R35 and R36 traced the spread of the partition rows' core_clk arrival (the cause of the clock report's misses in R33: insertion 603.5 ps, skew 124.6 ps, TX launch spread 67.7 ps at SS) to the wire from each feed buffer to its partition's core_clk pin. The pin stood in the middle of the partition's inner edge, facing the side of an SRAM 1.08 um away with no row beside it, so the feed buffer stood at the column's edge and its wire ran over the SRAM block to the pin, ending on a register clock pin in the partition's view, which the global router routes as a signal on M2 to M7. R37 moved the pin; R38 is the rebuild from a clean checkout with the fixes that R37 needed. Both ran on this machine (15 cores) from empty build folders, eight threads a stage, with ``make -k -j3 signoff RUN=... SIGNOFF_ARGS=--release``.

Change
------

* The partition's floorplan places core_clk on M4 at 9.708 um from the partition's bottom on its inner edge, below the band of the top's SRAM block (two SRAMs and a halo, flush with the row's top, from 18.12 um up); the transmit pins start 1.08 um above it (commit 70c9fdd). With the pin at 14.04 um the transmit group of 257 pins no longer fitted in one piece on one layer (PPL-0093), which set the height.
* The top's floorplan puts a 4.32 x 2.16 um placement blockage beside each partition's pin, after the halo and the rows' end caps (commit ec30130; at first it covered the end caps, which failed the detailed placement check with DPL-0004 on 72 end caps). Detailed placement keeps those blockages while it removes the io strips' (commits 70c9fdd, 528c0cc).
* The tree stage removes each blockage and places the partition's feed buffer in it, beside the pin (FLW-0178 stops the stage if a feed finds no held site). The wire from the row buffer to the feed's delay buffer ends on no leaf and is routed on the clock layers; only a stub of about 1.5 um ends on the pin.

R37 partition (commit d7923be)
------------------------------

The partition's flow took 44 minutes. Its setup trim removed one TX delay cell (``rdi_tx_valid``, 15.9 ps at FF) and then stopped in its own routing on a pin without an access point (DRT-1231, ``u_crc_regen.term_data[230]`` SE, an untouched net), since that routing ran in the stage's own session without the retry that the top's repair routing has. Commit d7923be routes the TX trim's nets by the same sessions; the stage then routed in its third attempt (two SE nets cleared).

The partition's tree now starts at the bottom corner of its inner edge. Its insertion in the slow view rose from 179.0 to 231.8 ps (R32) to 178.8 to 246.8 ps, so its own sinks spread by 68.0 ps against 52.8.

Its sign-off run ended ``SIGNOFF FAIL jam_port (not signed off): 27 passed; failed: slack``::

    hold/shift/FF -0.000425 ns (at least 0), u_elastic_write.store_data[218]$_DFFE_PP_/QN to u_elastic_read.read_data[218]$_DFFE_PP_/D; 3 of 16026 endpoints miss

These rx-to-core paths are timed only in ``shift``, where both sides take scan_clk; with the pin moved the core side takes it later, and the ECO's routing took 2.4 ps from the 2 ps margin of the shift hold repair. Commit 284c558 gives the partition's shift repair the func repair's 6 ps margin (the top's stays at 2 ps).

R37 top
-------

The top's stages ran on R37's partition views (the one with the shift hold miss above, whose core_clk tree is the same as R38's) with the top-level scripts of commit ec30130, run stage by stage from a copy of that commit's flow/scripts, since the R37 checkout's detailed placement had stopped on the two faults above. The tree stage::

    [INFO FLW-0177] core_clk trunk: 4 row buffers, 8 partition feeds
    [INFO FLW-0147] top core_clk sinks at 343 to 508 ps before balancing, partition pins at 292 to 296 ps, 179 to 247 ps inside
    [INFO FLW-0148] top core_clk sinks at 507 to 570 ps with 1555 delay buffers
    [INFO FLW-0149] partition core_clk pins aimed at 326 ps, at 315 to 318 ps with 1 delay buffers a feed

Each feed buffer stands at x = 116.10 um (west) or 182.74 um (east), 0.27 um above its delay buffer, level with its pin. The clock trunk needed 1,555 delay buffers against R33's 1,287, since the partitions' leaves now end 15 ps later.

Global routing ended with no overflow after 30 extra iterations (29.5 minutes with its repair), setup and hold met in the flow (worst hold +3.0 ps). On global-route estimates at SS, with the partitions' views, the eight core_clk pins lie within 2.9 ps, with slews of 23.5 to 25.2 ps:

==========  ===================  ==================  ===================
pin         R36, GR, views read  R37, GR             R37, routed
==========  ===================  ==================  ===================
u_port0     319.3 / 84.6 ps      305.8 / 24.1 ps     328.7 / 22.4 ps
u_port1     333.6 / 123.7 ps     302.9 / 25.2 ps     326.8 / 22.5 ps
u_port2     318.3 / 90.6 ps      304.9 / 24.1 ps     311.6 / 22.4 ps
u_port3     321.0 / 94.8 ps      303.7 / 24.3 ps     307.0 / 22.2 ps
u_port4     319.1 / 83.8 ps      305.3 / 23.5 ps     328.5 / 22.2 ps
u_port5     314.7 / 72.0 ps      304.2 / 24.1 ps     327.1 / 22.2 ps
u_port6     297.7 / 29.6 ps      305.5 / 23.5 ps     311.6 / 22.2 ps
u_port7     329.5 / 124.1 ps     303.1 / 23.7 ps     305.5 / 22.2 ps
==========  ===================  ==================  ===================

(arrival / slew at SS; the routed column is the detailed-routed database timed with the SPEF that the ECO stage extracts from it before its repairs, ``11_eco_before.spef``.)

Detailed routing took 24 minutes, with no violations. The slews are equal and every wire from a feed to its pin is short, but after routing the pins split by the half of the trunk: the rows of ports 0, 1, 4 and 5 (north) take the clock 15 to 23 ps after those of ports 2, 3, 6 and 7. The trunk's own buffers at SS, routed::

    spine 150.0   half0 199.2 (south)   half1 208.1 (north)
    level0 234.1  level1 235.7  level2 246.4  level3 249.7
    feed outputs: u_port3/7 305.7/304.1  u_port2/6 310.2/310.2  u_port1/5 325.3/325.8  u_port0/4 327.3/327.1

The north half is later at every level: its half buffer by 8.9 ps, its row buffers by 11 to 16 ps, and from row buffer to feed output its rows take 77.6 to 79.4 ps against 70.0 to 74.5 ps in the south, although the buffers stand at the same places in every row (row buffer on the column's centre, the feed's delay buffer and the feed at the same offsets from the pin). The routed wires of the trunk's nets, by layer (um, from the detailed-routed database)::

    clock_trunk_spine_out    M6 2.5   M7 172.7                      21 vias   to half0 and half1
    clock_trunk_half0_out    M5 85.6                                13 vias   south: level0, level1
    clock_trunk_half1_out    M5 42.9  M7 41.5                       16 vias   north: level2, level3
    clock_trunk_level0_out   M4 3.0   M5 49.1  M6 66.1              25 vias   row of ports 3 and 7
    clock_trunk_level1_out   M4 32.4  M5 34.7  M6 37.9              31 vias   row of ports 2 and 6
    clock_trunk_level2_out   M4 24.9  M5 34.8  M6 42.6              29 vias   row of ports 1 and 5
    clock_trunk_level3_out   M4 72.5  M5 32.9                       22 vias   row of ports 0 and 4
    clock_delay_1555..1562_out (delay buffer to feed)  M2 0.1  M3 0.1  4 vias each

The cells are placed alike, but the router chose a different mix of layers for each of the trunk's nets, and the north rows' nets carry more M4 and vias; the eight stubs from delay buffer to feed are identical. The tree stage balances on one wire model (M5), so it cannot see this. Two fixes followed from it, both now in the setup trim (commits 6d96dc4, e5f8e77): balance the eight feeds again on the routed layout (a delay cell ahead of each early feed), and pad the earliest of the top's leaves after routing, since the skew of 103.9 ps ran from a top register at 485.9 ps (``g_direction[3].u_read_path``) to a partition register at 589.8 ps and the top's own registers alone spread by 96.1 ps.

Clock report on the routed top
------------------------------

``make clock-report`` with ``TOP_NETLIST`` written from the detailed-routed database (physical-only cells left out) and ``TOP_SPEF`` the ECO stage's ``11_eco_before.spef``, the partitions' final netlist and SPEF of R37, at SS. This is the layout before the ECO's repairs and the setup trim, not a final layout::

    clock                corner  sinks  earliest    latest    skew  limits at SS (ps)
    core_clk             SS      40279     485.9     589.8   103.9  600 / 100
      SRAM clock pins    SS         96     494.7     549.1    54.3
      top registers      SS      11423     485.9     582.0    96.1
      u_port0 ... u_port7: earliest 503.0 (u_port7) to 526.3 ps (u_port0), each 63.5 ps wide
    FAIL SS: core_clk skew 103.9 ps, over 100; TX launch spread 41.5 ps, over 40

=====================================  ==================  ==========================
figure at SS                           R33 (final)         R37 (routed, before ECO)
=====================================  ==================  ==========================
core_clk insertion (limit 600 ps)      603.5 ps, missed    589.8 ps, met
core_clk skew (limit 100 ps)           124.6 ps, missed    103.9 ps, missed by 3.9
TX launch spread (budget 40 ps)        67.7 ps, missed     41.5 ps, missed by 1.5
partition rows' earliest sinks         507.7 to 551.2 ps   503.0 to 526.3 ps
each partition's own sinks             about 51 ps         63.5 ps
=====================================  ==================  ==========================

The pin move took the partition rows' spread from 43.5 to 23.3 ps, met insertion and left skew and the TX launch spread within 4 ps of their limits. What remained was the north-south split of the trunk after routing (about 20 ps) and the partition's own sinks, 11 ps wider with the pin at the corner; the final layout below closes both with the setup trim's new clock balance.

R37 top from the ECO to GDS
---------------------------

The ECO stage took 53 minutes (1,475 cells new, moved or resized; 44,306 nets routed again, 4,112 TX nets and 3,382 clock nets kept). The setup trim then ran with the routed-layout clock balance of commits 6d96dc4 and e5f8e77 (from a copy of that flow/scripts, as above)::

    [INFO FLW-0214] u_port2: core_clk pin -2.0 ps before the latest with 1 delay cells ahead of its feed
    (one cell each ahead of the feeds of u_port2, u_port3, u_port6 and u_port7; none for the north rows)
    [INFO FLW-0215] 4 delay cells ahead of the partition feeds
    [INFO FLW-0217] core_clk latest sink 593.9 ps at SS (partitions' 593.9 ps with 15 ps for flat timing): 116 delay cells ahead of 116 top leaves with sinks before 499.9 ps

Its routing stopped twice on DRT-1231 (SE pins of ``g_direction[5].u_regs.counter[162]`` and ``g_direction[6].u_read_path.output_inverted[50]``, untouched nets) and routed in the third attempt; the stage took 27 minutes, the final stage 2.

The project's reports on that final layout (``make clock-report flat-timing`` in the R37 checkout, on its 6_final netlists and SPEFs of both levels):

=====================================  ==================  ==========================
figure                                 R33 (release 1.0)   R37 final
=====================================  ==================  ==========================
core_clk insertion at SS (600 ps)      603.5 ps, missed    593.5 ps, met
core_clk skew at SS (100 ps)           124.6 ps, missed    94.0 ps, met
TX launch spread at SS (40 ps)         67.7 ps, missed     24.4 ps, met
core_clk at FF                         -                   305.2 to 381.4 ps, skew 76.2 ps
top registers at SS                    478.9 to 556.3 ps   499.4 to 581.5 ps
partition rows' earliest sinks, SS     507.7 to 551.2 ps   523.8 to 529.9 ps
clock report                           FAIL                PASS at SS and FF
flat func setup at SS                  -5.8 ps             +4.0 ps
flat func hold at FF                   +1.1 ps             -2.7 ps (one endpoint)
flat shift hold at SS                  -90.8 ps            -65.3 ps
=====================================  ==================  ==========================

The func hold miss at FF is ``g_direction[2].u_buffer.input_data[5]`` into its SRAM's write data (the SRAM asks 50 ps of hold), whose clock pin the leaf padding made later. The shift misses are the rx-to-core paths inside the partitions, which scan_en deselects in shift (the flat_timing row); at TT and FF they read -50.2 and -41.1 ps, against -77.0 and -66.8 ps in R33. The top's sign-off was not run on this layout: its partition views are R37's, whose partition missed shift hold by 0.4 ps, so the layout is not a release candidate; the top at the last commit is to be built on R38's partition.

R38 (commit ec30130)
--------------------

A new clone of commit ec30130 with an empty build folder. The partition's flow took 33 minutes (its setup trim removed no cell); its tree and views match R37's (slow view 179.5 to 245.9 ps). Its release run inside ``make signoff``::

    SIGNOFF PASS jam_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup met by 0.03 ps at SS on the TX window (``rdi_tx_valid``, which the setup trim closes to within a TX delay cell), internal setup +88.0 ps at SS, hold +3.0 ps at FF in ``func`` and +4.5 ps at FF in ``shift``; record within its bounds (19 of 19). The top's tree stage repeated R37's within a few ps (sinks 502 to 570 ps with 1,602 delay buffers, pins at 316 to 318 ps). The top's global-route stage then stopped after 67 minutes: its first global route ended with 25 overflows after 30 extra iterations (16 on M4, 8 on M6, 1 on M5), and after the stage's repair (454 slew buffers, hold cells) the incremental route ended with GRT-0116. The congestion report names one horizontal tile at x = 116.28 um, y = 58.71 um, just inside the top's rows beside u_port3's inner edge, crossed by ``g_direction[3].u_buffer.buf_wr_data`` nets. R37's top, on the same floorplan and partition outline, had routed with no overflow after the same 30 extra iterations, so the top's global routing is at its margin beside the partitions' inner edges; this was not investigated further in this record. The transmit pins now share 25.6 um of the edge instead of 36.4 um, which is one change near that edge.
