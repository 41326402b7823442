R39 trials: the top's global route over the SRAMs, hold on the final routing, flat shift timing
================================================================================================

Three trials on the databases of runs R37 and R38, each a stage or report run alone in a folder of its own on this machine (15 cores), six threads a stage, with the scripts of commits 6eff892 and 4c61623. None of them is a release: they decided the changes of those commits, which run R40 builds from a clean checkout.

Global route over the SRAMs (R38's tree-stage database)
-------------------------------------------------------

R38's top stopped in its global-route stage with GRT-0116 after 67 minutes: its first route ended with 25 overflows after 30 extra iterations (16 on M4, 8 on M6, 1 on M5). The congestion report names one horizontal tile at x = 116.28 um, y = 58.71 um, crossed by ``g_direction[3].u_buffer.buf_wr_data`` nets. The SRAMs' placement puts that tile over the west edge of ``g_direction[3].u_buffer.g_bank[0]`` (x = 115.99 to 124.35 um, y = 54.96 to 88.56 um), inside the 0.1 um strip where the SRAM's obstruction leaves M4 free, not in the top's rows as R38's record read it.

Cause. Each partition's 256 ``buf_wr_data`` outputs leave its inner edge on M4 at a pitch of 0.096 um between 55.44 and 79.92 um from the partition's bottom (24.5 um), and run to the flit buffer's input registers at x = 136 to 138 um, beyond the two SRAMs of the block's upper half. The SRAM's obstructions cover M1 to M4 over the whole block, so over about 20 um of SRAM the only horizontal layer is M6 (M8 and M9 carry the power mesh and are no routing layers). M6 has a pitch of 0.064 um, 383 tracks across the 24.5 um band; the top's M6 power straps (two of 0.288 um every 5.4 um) take about 54, and the global router's common adjustment keeps back 25% of the rest, which leaves about 247 tracks for 258 nets and whatever else crosses there. R37's top, on the same floorplan, had routed there with no overflow after the same 30 extra iterations, so both were at that margin.

Change (commit 6eff892). ``ROUTING_LAYER_OVERRIDES`` gives a layer its own adjustment after the common one; the top sets ``M6 0.10``, which leaves about 296 tracks in that band (87% used by the 258 nets). The wires over an SRAM run straight and reach no pin there, so they need little of the room that the adjustment keeps for the detailed router's pin access. The partition is unchanged.

The global-route stage of commit 6eff892, run on R38's ``8_cts.odb``::

    [INFO FLW-0218] global-route adjustment 0.10 on M6
    ...
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              565598        148684           26.29%             0 /  0 /  0
    M5              628579        196980           31.34%             0 /  0 /  0
    M6              639958        229955           35.93%             0 /  0 /  0
    Total          3590909       1081806           30.13%             0 /  0 /  0

The first route needed 10 extra iterations (R38: 30, and 25 overflows left). The stage's repair inserted 79 slew buffers on 41 nets (R38: 454) and 114 hold cells, and its incremental route ended clean: worst hold +4.44 ps, setup TNS 0 on global-route parasitics. The stage took 9 minutes 13 seconds at six threads (R38: 67 minutes at eight, stopped).

Hold on the final routing (R37's routed top)
--------------------------------------------

R37's flat timing read func hold -2.7 ps at FF into ``g_direction[2].u_buffer.g_bank[0].u_sram.u_macro/wdata_in[5]``. With R37's databases and parasitics, read at FF in a session of its own:

==========================================  ===================  ===========  ==========  =======
database and parasitics                     driver of the net    net load fF  wire ps     slack
==========================================  ===================  ===========  ==========  =======
setup trim's repair, on the ECO's SPEF      hold11582 BUFx2 L    18.58        20.68       +13.49
final layout, its own SPEF                  hold11582 BUFx2 L    9.87         3.83        -2.69
==========================================  ===================  ===========  ==========  =======

The clock paths are the same in both (the SRAM's clock pin at 317.7 ps, the launching register at 275.7 ps; no leaf padding on either). ``hold11582`` was an HB4xp67 in the ECO's database; the setup trim's slew repair resized it to BUFx2, so its net lost its wire and was routed again after the repair, without the ECO's 17 um route that the repair had timed. The miss is not from the leaf padding, as R37's record had it: the repair judged a net whose wire the repair itself replaced.

Change (commit 6eff892). After the setup trim's routing, the top's stage extracts the routed layout and runs ``hold_session.tcl`` (before, ``shift_hold.tcl``, shift only) in func with both corners loaded, as the flow's other func repairs, so that a hold cell that would cost setup at SS is refused, and in shift at FF and at SS, one corner a session. A session that finds a miss repairs it with 3 ps of margin and legalises the new cells with every other cell locked; the changed nets are then routed in sessions of their own, with the DRT-1231 retry.

The procedure run alone on R37's ``12_setup_trim.odb``::

    [INFO FLW-0193] func hold at both before repair: worst 7.4 ps, 2 endpoints
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -2.690 |  -2.848 | g_direction[2].u_buffer.g_bank[0].u_sram.u_macro/wdata_in[5]
        final |       0 |       6 |            0 |    +0.0% |   3.159 |   0.000 | g_direction[6].u_read_path.output_inverted[192]$_DFFE_PP_/SI
    [INFO FLW-0193] shift hold at fast before repair: worst 3.2 ps, 0 endpoints
    [INFO FLW-0193] shift hold at slow before repair: worst 23.5 ps, 0 endpoints
    [INFO FLW-0197] routed after the repair in attempt 1
    [INFO FLW-0219] hold repaired on the parasitics of 12_setup_trim, and the changed nets routed again

The worst slack printed before the repair (7.4 ps) was the first path group's, not the design's; the procedure now prints the design's worst (3.2 ps at the second trial, on the rerouted database read with the parasitics from before the repair). The procedure took 24 minutes. Its result was not extracted or timed again in this trial; R40 runs it inside its setup trim.

Flat shift timing (R37's final layout)
--------------------------------------

R37's flat timing read shift hold -65.3, -50.2 and -41.1 ps at SS, TT and FF on the rx-to-core paths inside the partitions (``u_elastic_write.store_data`` to ``u_elastic_read.read_data``), which end on the D pins of scan flops. In shift, scan_en holds every scan flop's SE at 1, so the flop takes SI and the D pin is deselected. The shift constraints of flat timing now leave the D pins of the scan flops whose SE takes the constant 1 from the scan_en port without a hold check, and the first stages of the jam_sync synchronisers, which take a crossing's data and are in no chain (commit 4c61623; the reasons are in the constraints and in the specification's constraints). ``make flat-timing-shift_*`` on R37's final netlists and SPEFs::

    shift: 75295 scan flops take SI from scan_en, and their D pins have no hold check
    shift: 84 synchroniser first stages have no hold check

=======  =============  =============  =============
corner   hold WNS ps    hold TNS ps    R37 before
=======  =============  =============  =============
SS       +19.1          0              -65.3
TT       +10.0          0              -50.2
FF       -9.2           -175.0         -41.1
=======  =============  =============  =============

With only the scan flops' D pins left out, SS still missed by 33.5 ps on six paths from ``u_elastic_write.write_count`` to the Gray synchronisers' first stages (``u_elastic_read.g_gray_sync[4].u_sync.first_stage``), which the second exception covers.

The FF misses are five outputs, ``scan_out[34]`` (-9.2 ps) and ``reg_rdata[18]``, ``[26]``, ``[29]`` and ``[31]`` (-8.0 to -8.7 ps), launched by the top's register port (``u_reg_port.reg_rdata[20]`` at 258.0 ps) and timed against the tester's reference, the mean scan_clk arrival over the registers. Flat timing takes that mean over every register of the design, the partitions' own included (329.5 ps), while the top's own repair and sign-off, which see the partitions as views, take it over the top's registers. The top's shift repair does not yet aim at the flat reference; these five outputs remain the flat_timing row's miss (commit 4c61623's message counts them as six).

The tester's reference for the top's shift repair
-------------------------------------------------

With the commit that adds this section, the top's shift hold sessions take the reference that flat timing uses. The partition's views now carry, in a comment after the library's first line, the number of its registers and their mean latency from each clock pin, measured in the view's own session; the top's shift sessions add the partitions' registers at their pins' arrivals to the mean over the top's own, and the outputs that the top's registers drive to the tester (``scan_out``, ``reg_ack``, ``reg_rdata``) keep that much more hold. The RDI outputs, launched inside the partitions, are left as they are.

On R37's partition (the view's session alone, at FF) and then R37's routed top (a shift session at FF, reporting only)::

    [INFO FLW-0221] register clock latency in .../jam_port_fast.lib: core_clk 3595 registers, mean 138.68 ps; rx_clk 4391 registers, mean 119.84 ps
    [INFO FLW-0223] shift at fast: mean scan_clk arrival 330.2 ps over the top's 11510 registers, 349.7 ps over all 75398; outputs to the tester keep 19.5 ps more hold
    [INFO FLW-0193] shift hold at fast before repair: worst -7.1 ps, 33 endpoints
      -7.1 ps u_reg_port.reg_rdata[20]$_DFFE_PP_/QN -> scan_out[34]
      -6.6 ps u_reg_port.reg_rdata[26]$_DFFE_PP_/QN -> reg_rdata[26]
      -6.2 ps u_reg_port.reg_rdata[31]$_DFFE_PP_/QN -> reg_rdata[31]
      -6.1 ps u_reg_port.reg_rdata[18]$_DFFE_PP_/QN -> reg_rdata[18]
      -5.9 ps u_reg_port.reg_rdata[29]$_DFFE_PP_/QN -> reg_rdata[29]

The view was otherwise identical to R37's. The session finds flat timing's five worst outputs in flat timing's order, each 2.1 ps less short than flat timing read them (-9.2 ps on ``scan_out[34]``), since each reference is the register nearest its mean rather than the mean itself; the repair's 3 ps of margin covers that. The repair itself was not run in this trial, and flat timing was not run again.
