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

Views, reports and sign-off
---------------------------

``make -k -j3 own-reports RUN=R33`` then ran the top's final stage, its GDS and views and the project's reports, and the top's sign-off ran beside them with ``signoff run signoff/carob_jam.toml --record`` (22:30 to 23:45, eight threads), from the checkout under /work, so that the lock group compared the locked limits. The partition's sign-off was not run again, since its database, GDS and views are R32's, which passed. The top's run ended::

    SIGNOFF FAIL carob_jam (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  slack        39 of 40 items passed
            fail pending/*: nothing fails under the pending row carob_jam:slack: remove the row
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row carob_jam:electrical: remove the row

Every timing and electrical item was met; only the two rows of signoff/pending that R32 had left were stale, and commit 2ac9dcb removes them. The constraint audit (sdc, exceptions, clocks, constrained) took 64 minutes, past the 60 minutes at which R32's run had stopped it, and passed at the project's patience of 8. DRC passed on the top for the first time (210 windows). The run wrote 17 figures to runs/signoff.csv.

=====================================  ==============================  ==============================
figure, top                            R33                             R32
=====================================  ==============================  ==============================
setup WNS at SS, func                  +8.6 ps                         +8.6 ps
hold WNS at FF, func                   +2.5 ps                         -4.0 ps
hold WNS at FF, shift                  +2.5 ps (RDI inputs +13.8 ps)   -19.8 ps
hold WNS at SS, shift                  met                             -17.4 ps
max slew at SS                         met (241.4 ps at worst)         30 pins, 374 ps
static drop, VDD and VSS               1.65%, 1.87%                    1.73%, 1.87%
power at SS, workload                  240.6 mW                        240.6 mW
logic cells, top's own                 44,201                          44,142
DRC                                    clean                           not reported
core_clk insertion at SS               603.5 ps (limit 600)            602.5 ps
core_clk skew at SS                    124.6 ps (limit 100)            124.6 ps
TX launch spread at SS                 67.7 ps (budget 40)             67.7 ps
rx_clk insertion, skew at SS           300.3 ps, 28.8 ps               301.0 ps, 28.7 ps
flat setup at SS, func                 -5.8 ps                         -5.8 ps
flat hold at FF, func                  +1.1 ps                         -4.0 ps
flat hold, shift                       -90.8 ps SS, -66.8 ps FF        -47.1 ps SS, -42.7 ps FF
Gray bus at SS, delay and spread       225.5 ps, 102.3 ps              225.5 ps, 102.3 ps
idle over full load at SS              12.0%                           12.0%
SLVT share, whole design               15.6%                           15.6%
top utilisation                        53.2%                           53.2%
=====================================  ==============================  ==============================

The project's reports pass on R33 except the clock report and flat timing. The cell-class report first failed on the four new scan_clk delay buffers, whose names its class table did not know; with the table corrected it passed, and it counts them among the ECO cells. The flat shift-mode miss inside the partitions grew by the scan_clk delay that closes the RDI inputs against the tester's timing: at SS the core side of ``u_port1`` now takes scan_clk 186 ps after its rx side (656.5 against 470.3 ps), on paths from ``store_data`` to ``read_data`` that scan_en deselects in shift. The scan shift simulation with random data inputs passes on R33's netlists of both levels.

The Murphi models were run again at commit 0de47c6 (``make model``, unchanged since): the message model in 189 s (8,360,004 states) and the pipeline model in 248 s (5,536,732 states), both without error.

Release runs
------------

With the pending rows removed and the figures recorded (commit 2ac9dcb), both levels were run with ``--release`` from the same checkout, beside each other and beside CI. The partition's run took 35 minutes on six threads and ended::

    SIGNOFF PASS jam_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's took 82 minutes on eight threads and ended::

    SIGNOFF FAIL carob_jam (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

At a release only the design's own bench counts against the mutants; the run with ``--record``, which counts the other benches as well, passed the same group with the same 30 mutants. Every other group passed, with the locked limits compared: slack, electrical, DRC, LVS, IR drop, the constraint audit, which ended 74 minutes into the run, beside the partition's release run and CI, and the record group against the figures of commit 2ac9dcb. The five survivors are listed in the README; the top is not signed off until the bench catches enough of them.
