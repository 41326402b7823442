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

The pins still spread by 57.6 ps, with slews up to 193 ps, against 303 to 305 ps on the tree stage's estimate; only u_port6 came where the estimate put it, as in R33's routed top.

Two limits of that run: Liberty read after the first global route is not linked to the partition's instances (a separate session on the tree stage's database, timed on placed estimates, gave a worst setup slack of +72.7 ps with the views read late against +18.3 ps with them read first; with ``sta::network_changed`` after the late read nothing was timed), so the stage's repair worked on timing without the partitions' arcs and the run was stopped in it; and the partition pins' own capacitance (11.9 fF each) is missing from its arrivals.

Guides
------

Two further sessions on the tree stage's database, six threads each, ran the same global route once with the partition's views read first, as the flow does, and once without them, and listed each feed's guides by layer (um of guide, longest side) and the pin arrivals on global-route estimates at SS:

==========  ======================================  ===========  ======================================  ===========
feed        views read: guides                      pin          views withheld: guides                  pin
==========  ======================================  ===========  ======================================  ===========
u_port0     M3 4, M4 18, M5 41, M6 5, M7 6          319.3/84.6   M4 8, M5 21, M6 16, M7 30               304.3/29.6
u_port1     M2 7, M3 22, M4 11, M5 35, M6 9         333.6/123.7  M4 23, M5 54, M6 3                      310.4/42.1
u_port2     M3 13, M4 10, M5 35, M6 13              318.3/90.6   M2 4, M3 21, M4 5, M5 14, M6 15, M7 7   305.1/35.2
u_port3     M2 13, M3 20, M4 5, M5 18, M6 4         321.0/94.8   M4 2, M5 36, M6 21                      303.2/24.9
u_port4     M3 2, M4 16, M5 50, M6 6                319.1/83.8   M4 3, M5 33, M6 21                      301.8/24.3
u_port5     M3 12, M4 2, M5 25, M6 21               314.7/72.0   M4 12, M5 115, M6 20                    331.7/105.8
u_port6     M2 1, M5 1, M6 21                       297.7/29.6   M4 2, M5 1, M6 19                       294.9/10.8
u_port7     M2 13, M3 30, M4 4, M5 23, M6 6         329.5/124.1  M4 12, M5 45, M6 11                     304.2/30.7
==========  ======================================  ===========  ======================================  ===========

(pin: arrival/slew in ps; without the views the pins' capacitance is missing, so those figures are early.)

The leaf rule does put the feeds on M2 and M3: with the views read, all eight feeds have guides there (u_port6 only 1 um of M2); withheld, only u_port2's. But the spread does not close with it: 35.9 ps with the views read and 36.8 ps without them, where u_port5's feed took 115 um of M5 instead. Six of the eight pins came within 8.6 ps (301.8 to 310.4 ps) without the views, near the tree stage's estimate. The layers are therefore one cause; the other, which moved u_port5 and u_port2, is the crowding of the tiles in front of the pin: each partition's core_clk pin lies on M4 in the 1.08 um gap between the partition and the side of an SRAM, where the partition's other pins on that edge compete for the same tiles.

The change was not taken, since the views cannot be read late in the stage's session and the spread stayed; the global-route stage is as in R34.

Next
----

Both causes sit at the pin. As R35's record gives: move each partition's core_clk pin along its edge to where the top's rows meet it, clear of the SRAM block, with a site held free there for the feed buffer. That changes the partition's floorplan, so both levels are rebuilt and signed off again.
