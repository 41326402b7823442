R49 release 1.2 built again from an empty folder
================================================

R49 builds release 1.2 again with one make from an empty build folder, on a newly set-up machine of the same kind (15 cores), to show that ``make signoff`` rebuilds every result from the committed files and that the flow gives the same layout. It ran ``make -k -j2 signoff RUN=R49 SIGNOFF_ARGS=--release REPORT_THREADS=3`` in a new clone of commit e525632, whose rtl/, constraints/, flow/, mk/ and Makefile equal those of R48's commit 6e2e88e except for the default thread count, which is 12 in e525632 and was named on R48's command line. The make was not restarted; it ran from 12:37 to 16:53 and ended with status 0, with no ``.failed`` marker: both levels' stages, both release runs, the views and every project report with its negative case.

Stage times
-----------

Stage times at 12 threads, from the stages' elapsed times. The partition's sign-off ran beside the top's stages. This machine ran the stages in about half of R48's times, which came from another machine of the kind.

==================  ==========  ==========
stage               jam_port    carob_jam
==================  ==========  ==========
synthesis           0.7 min     1.1 min
global placement    2.2 min     4.0 min
clock tree          2.5 min     5.5 min
global routing      3.0 min     7.6 min
detailed routing    8.6 min     17.9 min
ECO                 9.0 min     25.2 min
setup trim          8.4 min     32.1 min
leaf trim           -           17.5 min
all stages          36.5 min    116.3 min
==================  ==========  ==========

The partition's release run took 14 minutes, the top's 69, and the make ended 33 minutes after the top's release run, with the project's reports.

Against R48
-----------

R48's final databases were not kept, so R49 is compared with R48 by the figures that its record and the README give. Every one of them came out the same. The partition's ECO stage ended with +2.21 ps of setup at SS, as R48's second partition layout did, and the top's setup trim and leaf trim printed R48's lines word for word::

    [INFO FLW-0224] 3 delay cells swapped to SLVT ahead of 2 top leaves with sinks past 595.0 ps; top's latest sink now 593.2 ps
    [INFO FLW-0217] core_clk latest sink 593.2 ps at SS (partitions' 557.5 ps with 15 ps for flat timing): 73 delay cells ahead of 73 top leaves with sinks before 499.2 ps
    [INFO FLW-0249] core_clk latest sink 590.9 ps at SS, top's earliest 482.7 ps, floor 496.9 ps
    [INFO FLW-0251] 4 clock buffers swapped to a slower threshold voltage: clkbuf_leaf_6__21048_ clkbuf_4_14_0__21046_ clkbuf_0__21046_ clkbuf_4_5_0__21046_; top's earliest sink now 498.1 ps
    [INFO FLW-0254] 1 nets over their slew limit buffered beside their drivers, 3 pins left over their limit

Both release runs passed::

    SIGNOFF PASS jam_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS carob_jam: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ================================  ================================
figure                         R48 (release 1.2)                 R49
=============================  ================================  ================================
partition setup, hold          +2.2 ps at SS, +3.2 ps at FF      +2.2 ps at SS, +3.2 ps at FF
partition placed cells         28,068                            28,068
partition power, IR drop       5.2568 mW, 0.23%                  5.2568 mW, 0.23%
partition clock, port skew     82.0 ps, 48.2 ps                  82.0 ps, 48.2 ps
partition mutants              30 of 30, 19 of 20 (survivor 94)  30 of 30, 19 of 20 (survivor 94)
top setup, hold                +3.9 ps at SS, +1.4 ps at FF      +3.9 ps at SS, +1.4 ps at FF
top placed cells               45,082                            45,082
top wiring                     625,506 um, 512,384 vias          625,506 um, 512,384 vias
top power, IR drop             241.31 mW, 1.71% (VSS)            241.31 mW, 1.71% (VSS)
top DRC                        0 on 210 windows, 249,543 stock   0 on 210 windows, 249,543 stock
top mutants                    28 of 30, 19 of 20                28 of 30, 19 of 20
                               (survivors 2, 18, control 97)     (survivors 2, 18, control 97)
flat timing                    +0.0 ps at SS, +1.4 ps at FF      +0.0 ps at SS, +1.4 ps at FF
core_clk at SS                 498.1 to 590.9 ps, skew 92.8 ps   498.1 to 590.9 ps, skew 92.8 ps
TX launch spread at SS         24.0 ps, 16.8 ps in a partition   24.0 ps, 16.8 ps in a partition
Gray bus at SS                 256.8 ps, 92.5 ps                 256.8 ps, 92.5 ps
logic cells, SLVT share        269,626, 16.0%                    269,626, 16.0%
=============================  ================================  ================================

Files of the layout
-------------------

``make views`` wrote this file list (build/views/manifest.txt, written by scripts/views_manifest.py); it is copied here so that a later build can be compared with R49 file by file. The two GDS files carry the time at which they were written in their library header, so their sums change from build to build. The other files' sums are expected to repeat in a build of the same commit at the same thread count; no build has yet been compared with this list::

    carob-jam hand-off views

    commit    e52563220ec46344bcfca2f7c5acbf5e85203fa2
    checkout  clean
    run       R49
    files     24

    path                                        bytes  sha256
    carob_jam/carob_jam.func.sdc                 4676  bf8ea6fe1a2f69b3c1f03b0fbeaf1837f956a14b4b2f08f0eb7661f6fc7f7177
    carob_jam/carob_jam.gds                 116340912  2c6f51727a1afc84dd8a7124e4b7916c1ea9a8d30bba418fb2674ae620b8008b
    carob_jam/carob_jam.lef                    705552  6380153d33434a452046a7bda08ba3e2d09c29da5a463ab8ac5d9c414a420590
    carob_jam/carob_jam.shift.sdc                1933  df80668408900422e3bf7564514a9eac10a7a047f0bf4580bc4e642944ad3b28
    carob_jam/carob_jam.spef                 88678079  e530656f7d7feb7d108fbb249f429319cde5919e1f90f396094554d0e174f615
    carob_jam/carob_jam.v                     7369847  d62b9df05d75b98e16f3f0f80af26285b18b8958a637c6385efc0c4fd8577d7d
    carob_jam/carob_jam_fast.lib              3563955  1597195b538c66d8d857292349bc31c9a7943b8a6f82c27bcc062fb2c2c68958
    carob_jam/carob_jam_slow.lib              3575839  75f28a33409809ebf0f9ff97cdba0543883698b94f0ff0928f3b36c170a57c4d
    carob_jam/carob_jam_typical.lib           3565970  e98248d0a46dd0b8c21de4122603b7d1234bd6102a74fcb954573d5ce861bf19
    jam_port/jam_port.func.sdc                   3966  96d598590ed419e520e045c36e103f31402f1bbe1600c0db771cbba13b40b24d
    jam_port/jam_port.gds                    41643868  3f151ea54ad8cd3d14298a8a2610ea1f18dc02293884055e11e37dab9d706c50
    jam_port/jam_port.lef                      181742  5ad7be1fd0aa5bc6c4aa711a54daf5b113d7c129bf58eb5381b999634fed4e7d
    jam_port/jam_port.shift.sdc                  1946  daed022688fa73efe8edaa2293eab7472cb1967c6e4e44a6ff6aec4837a61ecd
    jam_port/jam_port.spef                   52174028  fd466c5ca5078d6a3a96133ce6c0f735b971341bfab6963b52b32322ae58b820
    jam_port/jam_port.v                       3515378  8028c33106b9c76ad9e131e350bb766674dd6d1186bddeb75b231aa06d688786
    jam_port/jam_port_fast.lib                 951402  61a614c41fd53380e0f0f1ef514a9f903fc0a1e5a0bbfd08ed441c8b6bcca865
    jam_port/jam_port_slow.lib                 953604  f4e278b43b7cb492ca008c3e56210fe4a314f7a5019d7df7fcae61c23a2ef6f0
    jam_port/jam_port_typical.lib              952592  41692b581aeab8e70cda27ef23002da7ccd83ca798b26b1c865df9c207150ba2
    reports/gray_report.txt                      1556  7f91bbe67de8faec0b38a3fb5c5c8f6a4373550703bc8d425a94972eb6be554e
    reports/gray_report/carob_jam_FF.table        741  846387a8d2bf851d1613303c203d5435886256812f5a71e763ffce1d05a68755
    reports/gray_report/carob_jam_SS.table        741  48f97a2d8d49f89cd04ef73bb3be0cea439315e9cf16b4c70dd6cb2c4b42bebd
    reports/gray_report/jam_port_FF.table         174  43e5dfef8416e8a6c4603556c8a843136793dd8737db35d9f56af7e30f918192
    reports/gray_report/jam_port_SS.table         174  e65cd1342e72c3db5a90433c9aed9811cf4bf38556bf6fdb15a0891226a195af
    reports/idle_ratio.txt                        634  8119973f740debad27f0d734cf5c02f6fab579d0ed4cfa87d368ce48ca6236a0

TX leaves inside the partition
------------------------------

A session of OpenSTA on R49's final partition at SS (the partition's own constraints, propagated clocks, its extracted parasitics) traced the clock to the 256 flops that launch rdi_tx_data. They hang on 34 leaf buffers (BUFx8, SLVT) of the core_clk register tree, which three BUFx12f buffers of the tree's second level feed: two at x = 35 um and one at x = 71 um, with outputs between 200.6 and 201.7 ps. The leaves beside them see their inputs at 206.3 ps, the leaves within 11 um of the west edge, 24 to 31 um from their driver on nets of 13 and 17 leaves, at up to 218.8 ps, and the leaves add 31 to 35 ps. The TX flops' clock pins read 237.2 to 254.0 ps, a spread of 16.8 ps. They are the partition's earliest core_clk registers; its 3,600 core_clk registers span 237.2 to 292.2 ps. No stage balances the TX leaves among themselves.
