R31 release 1.0: both levels from a clean checkout
==================================================

``make -j3 signoff RUN=R31`` ran in a clean checkout of commit 00b114c with an empty build folder, on eight threads a level, from 09:24. Against R30 the flow adds the setup trim's TX delay-cell removal after routing and shares the ECO's routing, extraction and TX procedures with it; the partition's run is otherwise R30's, and gave the same database up to the ECO.

Partition
---------

The partition's ECO matched R30's: 10 shift-mode and 385 func hold buffers, 2 TX delay cells removed before routing, 24,227 nets routed again with 1,421 TX nets and 1,515 clock nets keeping their wires. The setup trim then removed one BUFx2 from ``rdi_tx_data[164]`` and routed the joined net::

    [INFO FLW-0189] rdi_tx_data[164]: hold4726 removed (15.5 ps at FF), setup -7.9 ps at SS, hold 21.7 ps at FF before
    [INFO FLW-0191] 1 TX delay cells removed after routing

The sign-off run inside ``make signoff`` and ``signoff run signoff/jam_port.toml --release`` after it both ended::

    SIGNOFF PASS jam_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The release run took 10.8 minutes on eight threads. The lock group is not applicable in the build checkout, which has no locked files beside it (see below for the run that compared them).

=====================================  ==============================  ==============================
figure, partition                      R31                             R28
=====================================  ==============================  ==============================
setup WNS at SS                        +2.6 ps                         +1.9 ps
hold WNS at FF                         +2.8 ps                         +2.7 ps
shift hold WNS at FF                   +4.3 ps                         +2.7 ps
placed cells                           28,009                          27,863
utilisation (sign-off)                 58.7%                           58.5%
power at SS, workload                  5.21 mW                         5.19 mW
static drop                            0.28%                           0.22%
core_clk latency at SS (mean)          239.5 ps                        239.5 ps
mutants killed                         96.7%                           96.7%
=====================================  ==============================  ==============================

Top
---

The top's run reached its ECO stage, whose routing matched R30's, and was cut off there when the machine that held the build folder was replaced; none of its top figures survive. The release run is R32.
