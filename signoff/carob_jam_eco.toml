include = ["signoff/carob_jam.limits.toml", "signoff/carob_jam.common.toml"]
name = "carob_jam_eco"
design = "designs/carob_jam_eco.json"

# results of the ECO on the released top
[files]
synth = "build/flow/carob_jam_eco/1_2_yosys.v"
odb = "build/flow/carob_jam_eco/6_final.odb"
gds = "build/flow/carob_jam_eco/6_final.gds"

[frozen]
start = "build/flow/carob_jam/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9"]
reason = "the TX slot fix of review item D24 goes into the released top's routed database as an ECO, so its ports, pins, outline and clock tree, every placed cell and the M8-M9 grid under the bump feed points stay as released"
# except is filled in from the changes that the first run lists

# ECO size
# Estimated before routing, from the patch that scripts/eco_patch.py writes
# on release 1.1's layout: 1,734 cells copied in and up to 350 more from the
# slew and hold repairs of their nets; 1,232 gates swept; no cell of the
# frozen layout resized or moved, since the repairs may change only the new
# cells; 2,273 routed nets lose their wires to the patch, and up to 3,000
# with the nets that the router's retries and the repairs clear.
[[goal]]
figure = "cells_added"
max = 2100

[[goal]]
figure = "cells_removed"
max = 1232

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000
