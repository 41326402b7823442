R35 partition feed trial
========================

The clock report of R33 misses core_clk insertion (603.5 ps), skew (124.6 ps) and the TX launch spread (67.7 ps), and each miss comes from the partition rows: their earliest sinks lie 507.7 ps (u_port6) to 551.2 ps (u_port1) after the core_clk port at SS, while each partition's own tree spreads its sinks by about 51 ps and the tree stage put the eight core_clk pins within 2 ps on placed estimates. R35 traced the eight feeds on R33's routed top and tried one change on a copy of it, in a scratch folder on three threads. Nothing of it is in the flow.

Cause
-----

Flat timing of both netlists and SPEFs at SS gives the feed buffers' outputs (``clock_trunk_feed_u_portN``) within 13 ps of each other, 291.2 to 304.3 ps. The spread comes after them. From each feed buffer, placed at the column's edge level with its pin, the wire runs about 23 um over the SRAM block to the partition's core_clk pin. The router took six of the eight wires through M2 and M3 with detours of 60 to 85 um in all, and only u_port6's went straight along M6::

    net                             wire length by layer (um)                       resistance
    clock_trunk_feed_u_port1_out    M2 4.6  M3 21.8  M4 11.8  M5 34.8  M6 8.3        2147 ohm
    clock_trunk_feed_u_port6_out    M2 0.9  M3 0.4   M5 0.5   M6 20.0                395 ohm
    (the other six)                                                                 1298 to 2038 ohm

At the partitions' pins the clock then arrives 306.2 ps (u_port6) to 339.6 ps (u_port1) at SS with slews of 28.8 to 110.9 ps, and the slower slew adds up to 10 ps more inside each partition's first buffer. The tree stage estimates clock wires as straight M5, which is what u_port6 received.

Trial
-----

Each feed buffer was moved beside its partition's pin, with every other cell locked, and the two nets of each feed were routed again (1 attempt, no stop on DRT-1231). The legaliser found no site beside the pins, where the 2.16 um SRAM channel meets the partition, and put each buffer 19 to 20 um along the partition's edge. The buffers' input wires then took the detours instead.

==========================================  ==================  ==================
top with the partitions' views, SS          R33                 R35 trial
==========================================  ==================  ==================
feed buffer outputs                         291.2 to 304.3 ps   325.1 to 346.6 ps
partition core_clk pins, arrival            306.2 to 339.6 ps   331.9 to 355.0 ps
partition core_clk pins, slew               28.8 to 110.9 ps    31.4 to 36.2 ps
setup WNS in ``func`` (views)               met                 -7.4 ps
hold WNS at FF in ``func`` (views)          +2.5 ps             +2.6 ps
==========================================  ==================  ==================

The pins' slews became equal and their spread fell from 33.4 to 23.1 ps, but every pin came 15 to 25 ps later, which would push core_clk insertion further over 600 ps. The trial is not taken.

Routing the feeds first
-----------------------

The global route of R33's top (its 9_global_route database) already gives these nets guides on M2 and M3 (1 to 16 M2 guides a net, u_port7 the most), although the stage routes clock nets on M4 to M7 and found 3,270 clock nets. OpenROAD's global router gives the clock layer range only to clock nets that reach no leaf, and each feed ends on the partition's core_clk pin, which the partition's Liberty view marks as a clock pin (``clock : true``, 11.9 fF), so the feeds are routed as signals on M2 to M7. A second trial took that database, held every other net back as a special net, and routed the eight feed nets alone, to route the rest around them afterwards. The eight nets routed without violations, but the router then crashed while it wrote their access points back::

    [INFO DRT-0199]   Number of violations = 0.
    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

so nothing of that trial was measured.

Next
----

The eight feed wires need a route that matches the tree stage's estimate. Each partition's core_clk pin faces the side of an SRAM, 1.08 um from it (u_port3's pin at y = 38.5 um, the SRAM from 21.4 to 55.0 um), with no row between, which is why the legaliser found no site beside the pins. With the pin moved along the partition's edge to where the top's rows meet it, below or above the SRAM block, a site held free there from the floorplan on would take the feed buffer, so that only a stub of about a micron ends on the clock pin, and the wire across the SRAM block, from the row buffer to the feed buffer, would then reach no leaf and be routed on M4 to M7 like the rest of the trunk. Routing the feeds first in a session of their own crashed the router, as above. The clock report and flat timing were not run on the trial; its figures above are from the top's views, and the flat timing of the partition rows' sinks was read only for R33.
