R44 rebuild of release 1.1 and the ECO through make
===================================================

R44 has two parts in one build folder. First, ``make -k -j3 signoff RUN=R44 FLOW_THREADS=8`` in a new clone of commit 2e02325 with an empty build folder rebuilt release 1.1 (rtl/, tb/, model/, tests/cases/, constraints and flow as at b81c95d) and signed off both levels and the project's reports, in about 2 h 55 min with status 0. Then the clone was moved on to commit 7224145 and ``make -k -j3 signoff RUN=R44 FLOW_THREADS=8 SIGNOFF_ECO_ARGS=--record`` ran again in the same folder: no frozen stage ran again, since none of their inputs changed, and the ECO stages ran from the frozen top's final database. This is not the single run from a clean checkout that a release needs.

Frozen design
-------------

The partition's netlist, DEF and views, and the top's synthesised netlist, final netlist and DEF, equal R42's byte for byte. The sign-off runs::

    SIGNOFF PASS jam_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS carob_jam: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures are R42's: setup +26.6 ps at SS, hold +3.0 ps at FF, cell area 7,699.6 um2, power 240.91 mW. Every project report passed with R42's figures: core_clk insertion 593.3 ps and skew 91.6 ps at SS, flat timing func setup +24.4 ps at SS and hold +3.0 ps at FF, shift hold +11.0 ps at SS and +3.0 ps at FF, and the Gray-bus, idle-ratio, SLVT, cell-class, scan, four-state and floorplan reports. The second part signed off both levels again with the top's shared settings moved into signoff/carob_jam.common.toml, with the same verdicts.

ECO
---

The ECO's synthesis, patch and edits equal R45's byte for byte (416 endpoint pins, 1,734 cells added, 1,232 swept). The patch stage's routing again stopped once on ``g_direction\[6\].u_buffer.held_payload\[11\]$_DFFE_PP_/D`` without an access point and routed in its second attempt. The stages took 1 min (synthesis), 6.6 min (patch finder and proofs), 42 min (13_eco_patch), 19 min (14_eco_repair) and 2 min (final and GDS), and the final netlist and DEF equal R45's byte for byte, although R45 ran with six threads and R44 with eight. The ECO's sign-off, with the swept gates under except and its figures recorded (``--record``)::

    SIGNOFF OPEN carob_jam_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The open item is the nets_rerouted goal (5,603 against 3,000, see R45). The frozen check passed: ports, pins, pin order, outline, clock tree, placement with the 1,232 swept gates excepted, and the M8 and M9 layers.

The views and the project's reports on the ECO'd top ran in a third ``make`` (``make -k -j2 views own-reports-carob_jam_eco image-carob_jam_eco``), started once the ECO's GDS was written, because the second make found no rule for the ECO's netlist and SPEF that the views list (fixed in commit 7401156). That second make also ran the Gray-bus report as a prerequisite of the views at the same time as the third, and its FF session of the top stopped on files that the other session had removed (``FAIL carob_jam_FF stopped: Warning 101: report_design.tcl line 145, object 'NULL' not found``); the third make's session passed, and the second make ended with status 2.

=====================  ====================  ====================================================
figure                 R42 (release 1.1)     R44 (ECO'd top)
=====================  ====================  ====================================================
setup at SS            +26.6 ps              +11.0 ps
hold at FF             +3.0 ps               +3.0 ps
slew and capacitance   met                   met
IR drop                1.54% VDD, 1.71% VSS  1.54% VDD, 1.71% VSS
cell area              7,699.6 um2           7,741.0 um2
power                  240.9 mW              241.0 mW
wire length            616,881 um            629,306 um
ECO size               -                     1,743 added, 1,232 removed, 0 resized, 0 moved,
                                             5,603 nets rerouted
core_clk at SS         593.3 ps, 91.6 ps     595.1 ps, 92.0 ps (FF 381.1 ps, 66.7 ps)
TX launch spread       25.4 ps at SS         24.9 ps at SS, 20.3 ps at FF
flat timing            func +24.4 ps SS,     func +11.0 ps SS, +3.0 ps FF; shift hold
                       +3.0 ps FF            +11.7 ps SS, +3.0 ps FF
Gray bus at SS         256.4 ps, 90.4 ps     256.4 ps, 90.4 ps
idle ratio             12.2%                 12.2%
SLVT share             15.5%                 15.5%
logic cells            270,430               270,941 (1,741 functional ECO cells)
=====================  ====================  ====================================================

Every project report passed on the ECO'd top, the scan shift simulation through all 75,295 scan flops, the four-state simulation and the final floorplan check (utilisation 53.9%) among them. ``make views`` wrote the views from the ECO'd top (manifest: commit d0c1918, run R44), and runs/images/carob_jam_eco_final_r44.png is its picture (``make image-carob_jam_eco``). The ECO's recorded figures are those in runs/signoff.csv. The clock tree's cells, places and sinks are the released ones (the frozen check), and its latest sink at SS moved by 1.8 ps; the wires of the clock nets were not compared, so the cause of that change was not traced.
