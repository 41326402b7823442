R17 partition, ECO stage and shift-mode hold of the scan inputs
================================================================

``make final-jam_port`` took the partition from its floorplan to GDS with the scripts of commit 6eab657 (RTL a6cd6c0; the partition's paths through those scripts are the same at the later commits of this run's session). Two changes from R15 reach the partition: the hold repair also holds each scan input from the core registers' mean clock arrival, as the tester does in shift, and the ECO stage is back in the chain, now destroying every wire and routing the whole layout again after its repair. ``signoff run signoff/jam_port.toml`` then ran whole, and again with ``--record``.

=====================================  ==============================  ==============
figure                                 R17                             R15
=====================================  ==============================  ==============
placed cells after routing             27,759                          27,587
outline                                110.16 x 86.4 um                same
port buffers                           1,123                           1,123
hold and TX delay cells (``hold*``)    2,981                           2,696
TX delay cells removed by the trim     342 at global route, 1 in ECO   342, none
setup WNS at SS, global route          -6.9 ps                         -5.7 ps
hold WNS, global route                 met (+0.07 ps)                  met
detailed route                         0 violations                    0
setup / hold WNS, routed (extracted)   -14.5 ps / -31.7 ps             -3.9 / -17.1
ECO                                    760 cells new, moved or sized;  did not run
                                       26,973 nets routed again, 0
                                       violations
setup WNS at SS, final                 -16.5 ps (15 TX bits)           -3.9 ps
hold WNS at FF, final                  -22.1 ps (29 TX bits)           -17.1 ps
shift-mode hold                        -7.2 ps on 7 Gray pointer       -30.9 ps from
                                       paths; scan inputs met          scan_in[1]
=====================================  ==============================  ==============

Figures are from the flow's logs (``report_wns``, ``report_worst_slack``) and the final stage's report with one SPEF read for each corner; the sign-off run's own figures are in runs/signoff.csv.

Sign-off verdict of the first whole run::

    OPEN  slack        29 of 33 items passed
    FAIL  gatesim      16 of 17 items passed  (a pending row under which nothing failed)
    SIGNOFF FAIL jam_port (not signed off): 25 passed; failed: gatesim; open: slack

Every gate-level run now passes on both netlists from the three random starts and from all ones: the failures of R15 came from the bench, whose power-up reset marked the first real flit as cut by a core reset whenever the TX valid flop woke up high (see the bench fix at commit 381fb19). The RTL was never wrong, so no RTL change followed. The pending row was removed and the run repeated with ``--record``.

The ECO stage ran to the end for the first time. On the extracted layout it met setup and hold with 4 ps of margin, but the full routing that follows moved the TX output nets' delays by up to 20 ps, so the TX window is missed on other bits than before it (setup -16.5 ps at SS, hold -22.1 ps at FF). Rerouting only the changed nets is what the stage first did; it stopped with DRT-1231 on pins that the kept wires left without an access point (R15). What is still open is a way to reroute that keeps the TX nets' wires.

The scan inputs' shift-mode hold is met: the repair now sees scan_in with a 0 ns minimum delay from the core registers' mean arrival, which is what the shift constraints give it. What is left in shift is 7.2 ps on Gray pointer bits into the core synchronisers, which in shift take scan_clk through the rx tree at the launching end and through the core tree at the capturing one.

Picture: images/jam_port_final_r17.png (cell outlines).
