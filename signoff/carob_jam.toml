include = ["signoff/carob_jam.limits.toml", "signoff/carob_jam.common.toml"]
design = "design.json"

# ORFS results of the top's flow
[files]
synth = "build/flow/carob_jam/1_2_yosys.v"
odb = "build/flow/carob_jam/6_final.odb"
gds = "build/flow/carob_jam/6_final.gds"

