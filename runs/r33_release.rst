R33 release 1.0, top repaired after routing
===========================================

R33 continues R32 in the same checkout and build folder, brought to commit a118d32. Against R32 the setup trim repairs slew and hold on the routed top, and the top's timing views are written with the SRAM's and the partitions' views loaded. The partition's stages were run again at the new commit and gave the same databases and views as R32 (12_setup_trim.odb and 6_final.odb sha256 e9c5f111..., views unchanged), so every stage of the top before the setup trim was kept.

Setup trim at the top
---------------------

R32's top left hold at -4.0 ps at FF on five scan inputs, shift hold at -19.8 ps at FF on 198 RDI inputs of ports 0 and 4 and at -17.4 ps at SS on ``scan_in[34]``, and 30 partition inputs over their slew limit (design review D13 to D15). The stage now repairs them on the routed layout. Its run::

    [INFO FLW-0205] 5 drivers swapped to a faster threshold voltage for slew, 26 pins left over their limit
    [INFO RSZ-0038] Inserted 35 buffers in 37 nets.
    [INFO RSZ-0032] Inserted 17 hold buffers.
    [INFO FLW-0195] 52 cells new, moved or resized; 52 routed nets cleared
    [INFO FLW-0193] shift hold at fast before repair: worst -25.0 ps, 335 endpoints
    [INFO FLW-0206] u_port0: scan_clk at rx_clk 268.9 ps against a median of 231.6 ps, now 256.6 ps
    [INFO FLW-0206] u_port4: scan_clk at rx_clk 261.7 ps against a median of 231.6 ps, now 250.0 ps
    [INFO FLW-0211] 2 delay buffers ahead of each of the core and cfg multiplexers: RDI inputs -12.9 ps before, 5.7 ps after; other endpoints 2.4 ps before, -0.0 ps after
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-0193] shift hold at slow before repair: worst -22.0 ps, 1 endpoints
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0197] routed after the repair in attempt 1

In all, 59 cells were added at the top (35 slew buffers, 20 hold cells, 4 scan_clk delay buffers) and 9 were swapped to a faster threshold voltage, with no other cell moved. The router took the cleared nets from 478 violations to none in four iterations (22 minutes), with no stop on a pin without access. The stage took 39 minutes on eight threads. After the final stage the flow's own report read setup +8.6 ps at SS and hold +2.5 ps at FF in ``func``, no slew violation, and, one corner a session, shift hold +2.5 ps at FF and +26.5 ps at SS.

Two trials came first, on copies of R32's routed top. In the first, the shift session put 201 hold cells on the RDI inputs of ports 0 and 4, in the io strips of the top row. The router routed 12 of their nets with detours of 51 to 87 fF, which put up to 1.1 ns of delay on RDI inputs of port 0 in ``func``, and it moved the top row's scan branch, whose wire to port 0's rx multiplexer grew from 33 to 42 fF, so that 110 RDI inputs still missed hold in shift by up to 21.9 ps at FF. In the second, the delay buffers ahead of the test multiplexers were added only while no other endpoint missed, which stopped after one pair at -3.3 ps on the RDI inputs; that trial was stopped when its slow-corner session failed on a script that was replaced while it ran. The rule now lets other endpoints miss by up to 10 ps and restores them with hold cells. The stage's database above was made in a folder of its own from the scripts of commit a118d32 and copied into the build folder, and the stage's input list was then written by make, so that make counts the stage as done.

The scan_clk delay buffers move the top's registers, to which the tester's timing is referred, 18.6 ps later in shift against the partitions' rx side. Inside the partitions the paths from the rx side to the core side, which scan_en deselects in shift, lose as much in flat timing.
