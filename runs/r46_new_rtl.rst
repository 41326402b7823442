R46 first layout of the mended RTL
==================================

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

Not checked
-----------

The top was not laid out, so nothing of R46 is signed off, and the project's reports did not run. The last two changes to the setup trim were not tried on R46's partition before R47 started; R47 runs them.
