R36 feed layers trial
=====================

R35 took the cause of the partition rows' clock spread to be the global router's leaf rule: a clock net keeps the clock layers (M4 to M7) only if none of its pins is a register clock pin in its Liberty view, and the partition's view marks core_clk so, which left each feed from the trunk to a partition's core_clk pin free to take M2 and M3. R36 tested that on a new machine, from a clean build folder at commit 5022151 (partition views and the top to its tree stage, eight threads). Nothing of it is in the flow.

Tree stage
----------

The top's tree stage gave the same balance as R33's::

    [INFO FLW-0147] top core_clk sinks at 337 to 495 ps before balancing, partition pins at 280 to 282 ps, 179 to 232 ps inside
    [INFO FLW-0148] top core_clk sinks at 485 to 549 ps with 1287 delay buffers
    [INFO FLW-0149] partition core_clk pins aimed at 311 ps, at 303 to 305 ps with 1 delay buffers a feed

Trial
-----

The global-route stage was changed to read the partition's Liberty views only after its first global route, so that the router found no register clock pin on the feeds and routed them as clock nets without a leaf, on M4 to M7. Its estimate after global routing (``estimate_parasitics -global_routing``) at SS, arrival and slew at each partition's core_clk pin::

    u_port0 319.8/73.2  u_port1 329.3/96.2  u_port2 324.1/90.2  u_port3 316.8/62.3
    u_port4 314.8/59.9  u_port5 361.4/193.0 u_port6 303.8/29.1  u_port7 319.1/72.9

The pins still spread by 57.6 ps, with slews up to 193 ps, against 303 to 305 ps on the tree stage's estimate; only u_port6 came where the estimate put it, as in R33's routed top. The feeds' detours therefore do not come from the leaf rule alone. The likelier cause is the one that R35's record names next: each partition's core_clk pin lies on M4 in the 1.08 um gap between the partition and the side of an SRAM, where the partition's other pins on that edge compete for the same tiles.

Two limits of this trial:

- Liberty read after the first global route is not linked to the partition's instances. A separate session on the tree stage's database, timed on placed estimates, gave a worst setup slack of +72.7 ps with the views read late against +18.3 ps with them read first, equal hold slack, and unchanged pin arrivals; with ``sta::network_changed`` after the late read, nothing was timed. The stage's repair after the route was therefore made on timing without the partitions' arcs, and the run was stopped in it. The arrivals above come from the same session, so the partition pins' own capacitance (11.9 fF each) may be missing from them, which would make every figure a little early but does not explain the spread.
- The layers that the router gave the feeds were not dumped from this run; a session that dumps the feeds' guides with the views read and without them was started at the end of the session and its result is not recorded here.

The change was not taken, and the global-route stage is as in R34.

Next
----

As R35's record gives: move each partition's core_clk pin along its edge to where the top's rows meet it, clear of the SRAM block, with a site held free there for the feed buffer. That changes the partition's floorplan, so both levels are rebuilt and signed off again.
