R20 top, power grid trials on R18's layout
===========================================

R18's top dropped 11.4% on VDD and 18.2% on VSS against a limit of 2.0%. These trials rebuilt the top's grid on R18's final layout in a scratch session (every VDD and VSS special wire removed, then ``pdngen`` with the trial's straps), took the bump feed points from the trial's own M9 straps with scripts/bump_sources.tcl, and ran ``signoff run --only ir`` on each with a scratch configuration that differed from signoff/carob_jam.toml only in the database and the feed points. Signal wires were left as routed, so nothing here is a layout that could be signed off; only the drop was read.

Of the 280.2 mW that the drop is computed from, 226.9 mW are the 32 SRAMs: 7.06 mW each, which is the 5.86 mW that the SRAM's Liberty gives at the core clock (1.345 pJ an edge on each clock pin, and 0.13 mW of leakage) plus the 1.2 mW that the limits add to each macro. The partitions come to 5.2 mW each and the top's own cells to 11.6 mW. The current therefore gathers in the central column, which holds 14 of the 42 VDD bumps, and reaches it sideways on M8 from the bumps over the partitions.

=================================================  ========  ========
grid (M8 and M9 straps, each rail)                 drop VDD  drop VSS
=================================================  ========  ========
R18: M8 1.6 um every 20 um, M9 1.6 um every 50 um  11.4%     18.2%
M8 and M9 1.6 um every 6 um                        5.0%      5.2%
as above, M7 every 5.4 um instead of 10.8 um       4.7%      4.4%
as above, M6 and M7 straps over each SRAM          4.7%      4.3%
M8 and M9 2.0 um every 6 um, M7 as in R18          4.5%      4.2%
as above, SRAM grid without halo above and below   3.4%      4.2%
=================================================  ========  ========

With M8 and M9 at the 2 um width limit and the 1 um spacing of wide metal, every io strip and partition edge fell under 1%, and what is left lies in the central column. Denser M7 helped by 0.3 points at the cost of a tenth of the top's M7 tracks, which carry the nets between rows, so it was left out and the fifth grid kept.

To see what the grid gives at the specification's 1.2 mW an SRAM, the same runs were repeated with a scratch copy of the SRAM's Liberty whose clock-pin energies and leakage were set to zero, so that only the 1.2 mW of the limits counted (92 mW in all). With the fifth grid VSS passed and VDD read 3.26%, in one row along the lower edge of the SRAM blocks. The SRAM grid's halo above and below each macro kept the core M5 straps away from that row's VDD rail for the block's width, 21.6 um, and the row holds the SRAMs' input hold cells. With the SRAM grid's halo kept at the side edges only, the straps reach the rail, and at 1.2 mW an SRAM the worst drop was 1.19% (7.5 mV). The flow now builds this grid. At the 7.06 mW an SRAM that the sign-off run takes, it reads 3.4% on VDD and 4.2% on VSS, worst at the SRAMs of the top row.

Not checked here: DRC of the new straps, which only the next full pass can show, and routing, since the signal wires of R18 were kept as they were.
