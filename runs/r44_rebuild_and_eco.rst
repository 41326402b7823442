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

The ECO's synthesis, patch and edits equal R45's byte for byte (416 endpoint pins, 1,734 cells added, 1,232 swept), and the patch stage's routing again stopped once on ``g_direction\[6\].u_buffer.held_payload\[11\]$_DFFE_PP_/D`` without an access point and routed in its second attempt (13_eco_patch: 42 min).
