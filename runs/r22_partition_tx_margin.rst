R22 and R23 partition, the ECO stage's TX margins
=================================================

Both runs took R21's routed partition (its ``10_detail_route`` database) through the ECO stage, the final stage, the GDS and the views again, each changing only how the ECO stage treats the TX window.

R22 (six threads) gave the TX outputs no hold margin in the ECO's hold repair, and trimmed TX delay cells before routing until each bit had 3 ps of setup, where the hold slack at FF could spare the cell with 3 ps left. The repair then changed 623 cells instead of 999, and 1,572 TX nets kept their wires. After routing, the threshold-voltage trim swapped 133 cells in at most three rounds a bit. Setup was met at SS (+1.7 ps), but three TX bits missed hold at FF by 11.2, 8.3 and 1.8 ps with 47 to 56 ps of setup to spare: routing had taken up to 20 ps of hold from bits that the repair had left at its edge, and three rounds of about 3 ps each could not give it back.

=====================  ===========  ===========
TX bit (R22, final)    setup, ps    hold, ps
=====================  ===========  ===========
rdi_tx_data[55]        56.1         -11.2
rdi_tx_data[61]        48.1         -8.3
rdi_tx_data[27]        47.1         -1.8
=====================  ===========  ===========

The first of them had three of its cells slowed to LVT and four more left in SLVT.

R23 (seven threads) allowed eight rounds a bit, still down to LVT only. The trim swapped 149 cells. Setup was met at SS (+1.7 ps), and two bits still missed hold at FF, rdi_tx_data[55] by 4.5 ps with 30.3 ps of setup to spare and rdi_tx_data[61] by 0.8 ps with 19.7 ps, every cell of their output paths now LVT. The routing of R23 differs from R22's in its thread count, so the bits' hold before the trim differed too.

Run R24 lets the trim take a cell down to RVT where the bit has the setup for it; each swap is kept only where the worse of the bit's two slacks gains, so the window is judged at both corners as sign-off judges it.
