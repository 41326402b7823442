R46 and R47 first layout of the mended RTL
==========================================

R46 started ``make -k -j3 signoff RUN=R46 SIGNOFF_ARGS=--release FLOW_THREADS=8`` in a new clone of commit 0c53f74 with an empty build folder. That commit carries the D24 change and the mends of design review D25 to D28 in rtl/, and builds and signs off the top's own layout again, without the functional ECO. The run was stopped after 1 h 53 min, in the partition's sign-off and the top's detailed placement, because the partition had missed its sign-off and the top must be built again on the mended partition.

This machine ran the flow about three times slower than the one of R40 and R42: the partition took 95 minutes from synthesis to GDS (R40: 31 minutes), with 28 minutes of detailed routing, 29 of ECO and 17 of setup trim, and the top's global placement took 8.3 minutes (R18: 3.1).

Partition
---------

The outline is unchanged at 110.160 x 86.400 um, and so is the top's (299.808 x 349.920 um, central column 27.90 um). The setup trim met the TX window on every bit but two::

    [WARNING FLW-0188] rdi_tx_data[245] misses setup by 0.6 ps at SS with 14.0 ps of hold at FF, and no delay cell can go
    [INFO FLW-0189] rdi_tx_data[154]: hold6028 removed (18.2 ps at FF), setup -14.7 ps at SS, hold 22.9 ps at FF before
    [WARNING FLW-0188] rdi_tx_data[142] misses setup by 0.0 ps at SS with 17.0 ps of hold at FF, and no delay cell can go

The partition's release sign-off failed on two groups before it was stopped (the groups after them, DRC, gate-level simulation and mutants among them, did not finish)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 12 pins over; worst _21973_/B1 0.3292 ns (at most 0.32), _22032_/B1 0.329 ns (at most 0.32)
    FAIL  slack        30 of 33 items passed
            fail output_setup/func/SS: -0.000617 ns (at least 0), u_tx_stage.rdi_tx_data[245]$_DFF_P_/QN to rdi_tx_data[245]; 2 of 553 endpoints miss, by 0.000648 ns in all
            fail hold/func/SS: -0.002385 ns (at least 0), u_tx_stage.rdi_tx_data[245]$_DFF_P_/QN to u_crc_regen.term_tail[7]$_DFFE_PP_/SI; 1 of 16022 endpoints miss, by 0.002385 ns in all
            fail hold/shift/SS: the same path

Design, equivalence, parasitics, corners, crossings, LVS, routing, bench, coverage, exceptions, clocks, constraints and the SDC audit passed.

The 12 slew misses are loads of one placement repair buffer (``place712``, BUFx10 in LVT) with about 40 loads. The TX bit's path runs from its SLVT flop through four HB2xp67 delay cells, an inverter and the port buffer to a fifth delay cell at the pin, and its hold at FF (14.0 ps) leaves no delay cell to remove. The hold miss is that flop's scan path into the next flop of its chain, which the partition's flow checked only at FF.

Fix
---

The setup trim repaired slew and hold on the routed layout at the top alone, on the ground that the partition's ECO closes it. After the ECO's own routing it does not, so that repair now runs at both levels. A trial of it on R46's partition (the ECO's database, the new setup trim, final stage and views, then ``signoff run signoff/jam_port.toml --only slack,electrical``) closed the hold miss (func hold at both corners +2.8 ps in the trim) but left the other two:

* The trial upsized the cells of a TX bit that still missed setup, flop first (FLW-0241: ``rdi_tx_data[245]``'s flop to SDFHx2 and its inverter to INVx2, +1.9 ps at SS on the trim's parasitics). Legalised and routed again, the larger inverter loaded the delay cell ahead of it with 4.7 fF instead of 3.0, and the bit ended at -5.9 ps. The trim now swaps one of the bit's delay cells for the next smaller one, which fits where the cell stands. On the trial's final layout, HB1xp67 in place of one HB2xp67 left +4.4 to +11.5 ps of setup at SS and 10.3 to 11.2 ps of hold at FF, depending on the cell.
* repair_design left the 11 slew misses, since its own wire estimate reads the net shorter than the extraction. A stronger driver does not mend them (BUFx12f 325.2 ps, BUFx16f 322.4 ps, BUFx24 320.5 ps at the worst load), so the trim now gives the loads over the limit a buffer of their own at their centre.

R47
---

R47 continued R46's build folder at commit 84c61ca with ``make -k -j3 signoff RUN=R47 SIGNOFF_ARGS=--release FLOW_THREADS=8``: the partition's stages up to its ECO were kept, since their inputs had not changed, and its setup trim, final stage and views ran again (38 minutes for the trim). The trim made one delay cell smaller on three TX bits and split the slew net::

    [INFO FLW-0241] rdi_tx_data[245]: hold5694 to HB1xp67_ASAP7_75t_SL, setup 15.9 ps at SS, hold 7.4 ps at FF
    [INFO FLW-0241] rdi_tx_data[142]: hold5206 to HB1xp67_ASAP7_75t_SL, setup 15.7 ps at SS, hold 10.7 ps at FF
    [INFO FLW-0241] rdi_tx_data[102]: hold4338 to HB1xp67_ASAP7_75t_SL, setup 12.3 ps at SS, hold 11.8 ps at FF
    [INFO FLW-0244] 1 nets split for slew on the extracted wires
    [INFO FLW-0219] no hold miss on the parasitics of 12_setup_trim

The release run inside ``make signoff`` passed every group but the record, since the new RTL moved the partition's power by more than 2%::

    FAIL  record       18 of 19 items passed
            fail power_mw: 5.0882, recorded as 5.2086 (within 0.104)
    SIGNOFF FAIL jam_port (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

A run of its own with ``--record`` then wrote the new figures to runs/signoff.csv, as the sign-off command asks after a change that moves them::

    SIGNOFF PASS jam_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

A second release run on the same layout, held to the new record (``signoff run signoff/jam_port.toml --release``, in a folder of its own)::

    SIGNOFF PASS jam_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

==========================  ==================  ==================
figure                      R42 (b81c95d)       R47 (84c61ca)
==========================  ==================  ==================
setup at SS                 +0.03 ps            +1.3 ps
hold at FF                  +3.0 ps             +3.0 ps
IR drop                     0.33%               0.26%
cell area                   5,299.8 um2         5,269.6 um2
power                       5.21 mW             5.09 mW
wire length                 217,568 um          217,183 um
mutants caught              96.7%               96.7%
==========================  ==================  ==================

The top's flow started on the new partition views. Its tree stage gave the top's sinks 505 to 562 ps with 1,519 delay buffers and the partition pins 319 to 321 ps (R42: 502 to 570 ps, 316 to 318 ps). On this machine the top was still in global routing when this record was written, and it runs on into a later session.

Not checked
-----------

The top was not laid out in R46, so nothing of R46 is signed off. R47's top has not reached sign-off, and the project's reports have not run on the new RTL.
