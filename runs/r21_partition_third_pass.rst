R21 partition, third pass: scan inputs from the clock pins, shift-mode hold and the TX window trims in the ECO stage
=====================================================================================================================

``make abstract-jam_port`` took the partition from its tree stage to GDS and views on eight threads (RTL a6cd6c0), with the scripts of commit bf9df63 except the ECO stage's TX hold margin (4 ps here, 0 from run R22 on) and its trim before routing, which here was the tree stage's (a TX bit that misses setup loses a delay cell). The tree stage ran again because the detailed placement database in the build folder was not the one R17's tree had been built on (see the weakness on that stage in the README). Changes from R17 that reach the partition:

- the hold repair holds the scan inputs from the clock edge at the partition's own pins, against core_clk and rx_clk, since the top drives them from there (R18: -105 ps at the top on the rx chains);
- the ECO stage first repairs shift-mode hold in a session with the shift constraints alone (6 hold buffers, -8.9 ps to +4.6 ps), then repairs slew, capacitance and setup besides hold, keeps the wires of the TX nets that the repair left alone (as in trial R19), and after routing trims the TX window by swapping threshold voltages on the TX output paths (74 cells).

=====================================  ==============================  ==============================
figure                                 R21                             R17
=====================================  ==============================  ==============================
placed cells after routing             27,812                          27,759
utilisation                            58.4%                           58.0%
hold buffers, tree and global route    1,122 and 1,930 at the tree,    -
                                       172 at global route
ECO                                    999 cells new, moved or sized;  760; 26,973 nets routed again
                                       26,042 nets routed again and
                                       1,126 TX nets kept
setup WNS at SS, final                 -3.1 ps (3 TX bits, -7.2 ps     -16.5 ps (15 TX bits)
                                       in all)
hold WNS at FF, final                  +0.25 ps                        -22.1 ps (29 TX bits)
shift-mode hold                        met (+1.0 ps at FF)             -7.2 ps on 7 Gray paths
static IR drop                         0.27%                           0.27%
=====================================  ==============================  ==============================

``signoff run signoff/jam_port.toml`` ran whole (without ``--record``)::

    OPEN  slack        32 of 33 items passed
            fail output_setup/func/SS: -0.003101 ns, u_tx_stage.rdi_tx_data[254]$_DFF_P_/QN to
            rdi_tx_data[254]; 3 of 553 endpoints miss, by 0.007171 ns in all
    FAIL  record       18 of 19 items passed  (hold now met, recorded as -22.1 ps)
    SIGNOFF FAIL jam_port (not signed off): 25 passed; failed: record; open: slack

Every other group passed, shift mode among them. The three bits that miss setup are all SLVT after the flop, so the trim after routing, which can only slow such a path, had nothing to offer. Each had about 20 ps of hold to spare at FF, and each had taken a TX delay cell in the ECO's hold repair for a miss of 1 to 2 ps: the cells come in steps of about 15 ps at FF and 35 ps at SS. Run R22 therefore gives the TX outputs no hold margin in the ECO's repair, leaving small misses to the trim after routing, and trims before routing down to 3 ps inside setup.
