Runs
====

Every run that reached a stage is listed here, with a record of each under its name. Slack is the setup slack at SS 0.63 V 100 C with 5% OCV and the specified uncertainty, and hold the hold slack at SS or FF, whichever is worse, from the flow's own report after the stage named: with ideal clocks up to R09, with the clock tree and placement or global-route parasitics from R10 on, and with extracted parasitics once a run is routed. RTL names the commit whose RTL the run used. The first four runs used a copy of the RTL taken while it was being written, just before commit 2109b78, which differs from it only in the top units still being written. Runs up to R08 are at ``MATCH_RULES`` = 8, and later ones at 4.

===  =========  ===========  ===================  ======  ======  =======  ========  ===  ===========================================  =========================
run  level      RTL          stage reached        WNS ps  TNS ns  hold     overflow  DRC  cells and area                               record
===  =========  ===========  ===================  ======  ======  =======  ========  ===  ===========================================  =========================
R01  both       pre-2109b78  synthesis            -       -       -        -         -    jam_port 32,690, carob_jam 36,042            r01_first_synthesis
R02  jam_port   pre-2109b78  detailed placement   -37.7   -10.4   not run  -         -    31,877 placed, 114.9 x 86.4 um, 57.4%        r02_partition_placed
R03  carob_jam  pre-2109b78  legalisation failed  -       -       -        -         -    5,136 cells off rows                         r03_top_legalisation
R04  carob_jam  pre-2109b78  detailed placement   -368.6  -2.68   not run  -         -    34,695 placed, 40 macros, 50.4%              r04_top_placed
R05  both       b8ca438      synthesis            -       -       -        -         -    jam_port 24,928, carob_jam 31,322            r05_flat_synthesis
R06  jam_port   b8ca438      placed check failed  -       -       -        -         -    2,404 supply pins unconnected                r06_placed_check
R07  jam_port   ed4755c      detailed placement   met     0       not run  -         -    24,765 placed, 110.6 x 84.2 um, 58.0%        r07_partition_flat_placed
R08  carob_jam  ed4755c      detailed placement   -5.6    -0.008  not run  -         -    31,571 placed, 40 macros, 294.6 x 341.3 um   r08_top_flat_placed
R09  both       6708742      detailed placement   met     0       not run  -         -    198,562 placed, 276.9 x 324.0 um             r09_match_rules_4
R10  jam_port   6708742      tree, hold failed    -59.4   -       -218 ps  -         -    4,889 hold buffers, RSZ-0060                 r10_partition_first_tree
R11  jam_port   149148e      tree                 -102.1  -       met      -         -    5,134 um2, 67%                               r11_partition_flat_gates
R12  jam_port   149148e      detailed routing     -32.1   -3.8    -24.3    0         0    5,157 um2, 111.0 x 86.4 um                   r12_partition_slvt_tx
R13  carob_jam  a6cd6c0      tree                 -80.1   -66.8   -43.0    -         -    5,874 hold buffers                           r13_top_first_tree
R14  carob_jam  a6cd6c0      tree, trunk          +3.2    0       -0.55    -         -    3,010 hold buffers, 2,185 clock delay        r14_top_trunk
R15  jam_port   a6cd6c0      signed off, OPEN     -3.9    -0.005  -30.9    0         0    27,587 placed, 110.2 x 86.4 um, 58.2%        r15_partition_full_pass
R16  carob_jam  a6cd6c0      GDS                  -61.9   -0.29   -17.1    0         0    260,942 cells, 296.8 x 349.9 um, 55.1%       r16_top_full_pass
R17  jam_port   a6cd6c0      signed off, OPEN     -16.5   -0.095  -22.1    0         0    27,759 placed, 110.2 x 86.4 um, 58.0%        r17_partition_eco
R18  carob_jam  a6cd6c0      GDS, sign-off OPEN   -29.2   -0.043  -4.9     0         0    266,822 cells, 296.8 x 349.9 um, 58.3%       r18_top_second_pass
R19  jam_port   a6cd6c0      ECO trial, final     -17.9   -       -2.0     0         0    R17's partition, unchanged TX wires kept     r19_partition_eco_keep_tx
R20  carob_jam  a6cd6c0      grid trials, drop    -       -       -        -         -    R18's layout, drop 3.4% VDD, 4.2% VSS        r20_top_grid_trial
R21  jam_port   a6cd6c0      signed off, OPEN     -3.1    -0.007  +0.25    0         0    27,812 placed, 110.2 x 86.4 um, 58.4%        r21_partition_third_pass
R22  jam_port   a6cd6c0      ECO, final           +1.7    0       -11.2    0         0    R21's routed partition, no TX hold margin    r22_partition_tx_margin
R23  jam_port   a6cd6c0      ECO, final           +1.7    0       -4.5     0         0    as R22, eight trim rounds                    r22_partition_tx_margin
R24  jam_port   a6cd6c0      signed off, PASS     +1.7    0       +1.9     0         0    27,748 placed, 110.2 x 86.4 um, 58.0%        r24_partition_signed_off
R25  carob_jam  a6cd6c0      ECO, stopped         -65.5   -       -11.8    0         0    top against R21's views, stopped in the ECO  r26_top_third_pass
R26  carob_jam  a6cd6c0      sign-off OPEN        -23.3   -0.023  -3.1     0         0    303.3 x 349.9 um, 48.5%                      r26_top_third_pass
R27  carob_jam  a6cd6c0      tree-stage trials    -       -       -        -         -    R26's layout, pins 284-286 ps, drop 1.69%    r27_top_trunk_and_drop_trials
R28  jam_port   3bdda28      signed off, FAIL     +1.9    0       +2.7     0         0    27,863 cells, 110.2 x 86.4 um, 58.1%         r28_partition_fourth_pass
R29  carob_jam  3bdda28      sign-off OPEN        +6.8    0       -38.6    0         0    299.8 x 349.9 um, 53.6%                      r29_top_fourth_pass
R30  jam_port   3bdda28      signed off, FAIL     -7.9    -0.008  met      0         0    R31 before its TX trim, one bit short        r30_release_candidate
R30  carob_jam  3bdda28      ECO, preview         +3.6    0       -4.0     0         0    against R30 views, trim trial cut off        r30_release_candidate
R31  jam_port   3bdda28      signed off, PASS     +2.6    0       +2.8     0         0    28,009 cells, 110.2 x 86.4 um, 58.7%         r31_release
R31  carob_jam  3bdda28      ECO, cut off         -       -       -        -         -    lost with the machine                        r31_release
R32  jam_port   3bdda28      released, PASS       +2.6    0       +2.8     0         0    28,009 cells, 110.2 x 86.4 um, 58.7%         r32_release
R32  carob_jam  3bdda28      sign-off, stopped    +8.6    0       -4.0     0         -    44,142 cells, 299.8 x 349.9 um, 53.2%        r32_release
R33  carob_jam  3bdda28      sign-off, recorded   +8.6    0       +2.5     0         0    44,201 cells, 299.8 x 349.9 um, 53.2%        r33_release
R33  carob_jam  3bdda28      release, not PASS    +8.6    0       +2.5     0         0    44,201 cells, 299.8 x 349.9 um, 53.2%        r33_release
R33  jam_port   3bdda28      released, PASS       +2.6    0       +2.8     0         0    28,009 cells, 110.2 x 86.4 um, 58.7%         r33_release
R34  jam_port   3bdda28      released, PASS       +2.6    0       +2.8     0         0    28,009 cells, 110.2 x 86.4 um, 58.7%         r34_release
R34  carob_jam  3bdda28      released, PASS       +8.6    0       +2.5     0         0    44,201 cells, 299.8 x 349.9 um, 53.2%        r34_release
R35  carob_jam  3bdda28      feed trial, dropped  -7.4    -       +2.6     -         -    R33's layout, pins 332-355 ps                r35_partition_feed_trial
R36  carob_jam  3bdda28      feed layers trial    -       -       -        -         -    tree stage as R33, pins 295-332 ps at GR     r36_feed_layers_trial
R37  jam_port   3bdda28      signed off, FAIL     +0.2    0       -0.4     0         0    core_clk pin below the SRAM band             r37_partition_clock_pin
R37  carob_jam  3bdda28      GDS, flat timing     +4.0    0       -2.7     0         -    not signed off; clock report PASS            r37_partition_clock_pin
R38  jam_port   3bdda28      released, PASS       +0.0    0       +3.0     0         0    as R37, shift hold repaired at 6 ps          r37_partition_clock_pin
R38  carob_jam  3bdda28      GR, GRT-0116         -       -       -        25        -    congested tile beside u_port3                r37_partition_clock_pin
R39  carob_jam  3bdda28      GR trial, clean      met     0       +4.4     0         -    R38's tree stage, M6 kept back 10%           r39_route_and_hold_trials
R39  carob_jam  3bdda28      hold trial, routed   -       -       +3.2     -         -    R37's routed top, 6 hold cells               r39_route_and_hold_trials
R39  both       3bdda28      flat shift trial     -       -       -9.2     -         -    R37's final, D pins excepted                 r39_route_and_hold_trials
R40  jam_port   3bdda28      released, PASS       +0.0    0       +3.0     0         0    as R38, byte for byte                        r40_rebuild
R40  carob_jam  3bdda28      GDS, views stopped   -       -       -        0         0    one pin without parasitics, 602.8 ps         r40_rebuild
R41  jam_port   3bdda28      released, PASS       +0.0    0       +3.0     0         0    as R40                                       r40_rebuild
R41  carob_jam  3bdda28      sign-off, IR FAIL    +21.0   0       +3.0     0         -    VSS drop 2.02%; clock report PASS            r40_rebuild
R42  jam_port   3bdda28      released, PASS       +0.0    0       +3.0     0         0    as R38, byte for byte                        r42_release
R42  carob_jam  3bdda28      released, PASS       +26.6   0       +3.0     0         0    release 1.1; IR 1.54% VDD, 1.71% VSS          r42_release
R43  jam_port   b0c2cc7      released, PASS       +0.0    0       +3.0     0         0    as R42                                       r43_rtl_fix_build
R43  carob_jam  b0c2cc7      sign-off FAIL        +6.8    0       +2.9     0         0    core_clk 628.6 ps, 1 slew pin, cell area     r43_rtl_fix_build
R44  jam_port   3bdda28      signed off, PASS     +0.0    0       +3.0     0         0    as R42, byte for byte                        r44_rebuild_and_eco
R44  carob_jam  3bdda28      signed off, PASS     +26.6   0       +3.0     0         0    as R42: netlist and DEF byte for byte        r44_rebuild_and_eco
R45  carob_jam  3bdda28 ECO  ECO, sign-off FAIL   +11.0   0       +3.0     0         0    1,743 added, 1,232 swept; frozen, goals      r45_eco_on_release
R44  carob_jam  3bdda28 ECO  ECO, sign-off OPEN   +11.0   0       +3.0     0         0    as R45; open: nets_rerouted goal             r44_rebuild_and_eco
R46  jam_port   b40622a      sign-off FAIL        -0.6    -0.001  -2.4     0         -    slew 12 pins at FF; stopped                  r46_new_rtl
R46  carob_jam  b40622a      detailed placement   -       -       -        -         -    stopped; outline as R42                      r46_new_rtl
R47  jam_port   b40622a      signed off, PASS     +1.3    0       +3.0     0         0    27,561 placed, 58.3%; record renewed         r46_new_rtl
R47  carob_jam  b40622a      signed off, PASS     +16.1   0       +3.2     0         0    44,913 placed; core_clk 595.1 ps at SS       r46_new_rtl
R48  jam_port   8569f8a      sign-off FAIL        0.0     0       +3.0     0         0    110.592 um wide, area goal and power record  r48_reenable
R48  carob_jam  8569f8a      detailed routing     -       -       -        -         -    stopped; floorplan on the wider partition    r48_reenable
R48  jam_port   8569f8a      sign-off FAIL        +2.2    0       +3.2     0         0    28,068 placed; only the power record         r48_reenable
R48  jam_port   8569f8a      signed off, PASS     +2.2    0       +3.2     0         0    28,068 placed, 58.3%; record renewed         r48_reenable
R48  carob_jam  8569f8a      sign-off FAIL        +3.9    0       +1.4     0         0    electrical only: 3 pins over slew at SS      r48_reenable
R48  carob_jam  8569f8a      leaf trim, partial   +3.9    0       +1.4     0         -    45,082 placed; electrical and slack PASS     r48_reenable
R48  jam_port   8569f8a      released, PASS       +2.2    0       +3.2     0         0    release 1.2; mutants 30/30, control 19/20    r48_reenable
R48  carob_jam  8569f8a      released, PASS       +3.9    0       +1.4     0         0    release 1.2; IR 1.54% VDD, 1.71% VSS         r48_reenable
R49  jam_port   8569f8a      released, PASS       +2.2    0       +3.2     0         0    release 1.2 from an empty folder, as R48     r49_rebuild
R49  carob_jam  8569f8a      released, PASS       +3.9    0       +1.4     0         0    release 1.2 from an empty folder, as R48     r49_rebuild
===  =========  ===========  ===================  ======  ======  =======  ========  ===  ===========================================  =========================
