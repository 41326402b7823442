R19 partition, ECO trial that keeps the unchanged TX nets' wires
================================================================

A trial of the ECO stage on R17's routed partition (its ``10_detail_route`` database and extracted parasitics), in a folder of its own with four threads. The script was the ECO stage of commit c4ad7ab with one change: the nets from each rdi_tx port back through its buffers and delay cells to the TX flop keep their wires when the repair left their pins and cells as they were; every other net is routed again as before. The stage now does this (the commit that adds this record). No full pass has used it yet.

=====================================  =====================  =====================
figure                                 R19 (TX wires kept)    R17 (all rerouted)
=====================================  =====================  =====================
nets routed again                      25,585                 26,973
TX nets kept                           1,388                  none
detailed route                         0 violations, no       0 violations
                                       DRT-1231
setup WNS at SS, final report          -17.9 ps (10 TX bits)  -16.5 ps (15 TX bits)
hold WNS at FF, final report           -2.0 ps (3 TX bits)    -22.1 ps (29 TX bits)
=====================================  =====================  =====================

The repair before routing was the same as R17's (one TX delay cell removed, hold met on the extracted layout with 4 ps of margin). Figures are from the final stage's report (one SPEF a corner) run on the trial's database; sign-off was not run on it.

Keeping the TX wires holds the hold side of the window where the repair put it. The setup misses are on bits that already missed before the ECO (-14.5 ps after routing), which the trim cannot mend: removing a whole delay cell would cost more hold at FF than those bits have. A finer step, such as resizing one delay cell, is what they need.
