R32 release 1.0
===============

``make -k -j3 signoff RUN=R32`` ran in a clean checkout of commit b43a1d6 with an empty build folder, on eight threads a level, from 11:35 on a newly installed machine. Against R31 the flow adds the setup trim's repair of slew and hold on the routed layout, which routes again only the nets whose cells it changed. The checkout lay beside the locked limits, so the lock group compared them in every run below.

Partition
---------

The partition's run repeated R31 stage by stage: 10 shift-mode and 385 func hold buffers in the ECO, 24,227 nets routed again with 1,421 TX nets and 1,515 clock nets keeping their wires, and the setup trim's removal of one delay cell from ``rdi_tx_data[164]``. The new repair after routing found no hold or slew miss and changed nothing. The partition's database, views and figures equal R31's.

The partition reached its views at 13:06 and its sign-off run inside ``make signoff`` ended at 13:37::

    SIGNOFF PASS jam_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/jam_port.toml --release --out build/signoff/jam_port_release`` then took 18.7 minutes on eight threads, beside the top's flow, and ended the same way, with the record group within its bounds (19 of 19 items) and the lock group passed (2 of 2).

=====================================  ==============================
figure, partition                      R32
=====================================  ==============================
setup WNS at SS, func                  +2.6 ps
hold WNS at FF, func                   +2.8 ps
hold WNS at FF, shift                  +4.3 ps
placed cells                           28,009
utilisation (sign-off)                 58.7%
power at SS, workload                  5.21 mW
static drop                            0.28%
core_clk latency at SS (mean)          239.5 ps
rx_clk latency at SS (mean)            227.1 ps
mutants killed                         96.7%
lines and branches covered             100%, 100%
=====================================  ==============================
