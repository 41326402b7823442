include = "signoff/carob_jam.limits.toml"
design = "design.json"

# where the partition's flow leaves its views
[vars]
port_views = "build/flow/jam_port"

# ORFS results of the top's flow
[files]
synth = "build/flow/carob_jam/1_2_yosys.v"
odb = "build/flow/carob_jam/6_final.odb"
gds = "build/flow/carob_jam/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/carob_jam.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carob_jam.shift.sdc"]

# flit buffer SRAM, typical view only
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macro/fakeregfile_128x64.sv"]

# the hardened port partition, placed eight times
[[macro]]
name = "jam_port"
lef = "$port_views/jam_port.lef"
gds = "$port_views/6_final.gds"
lib = { slow = "$port_views/jam_port_slow.lib", typical = "$port_views/jam_port_typical.lib", fast = "$port_views/jam_port_fast.lib" }

# register port between cfg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.acknowledge_level"]
reason = "register request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_address", "u_reg_port.held_write_data"]
reason = "direction, address and write data, held while the request level is high and taken once it is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bus.read_data"]
reason = "read data, held while the acknowledge level is high and taken once it is seen"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through their reset synchronisers"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
modes = ["func"]
reason = "each goes raw to its partition, whose own reset synchroniser releases it and is checked there"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties scan_out low"

# scan shift: test_mode high, every clock entry on scan_clk, reset pins direct
[[extra_bench]]
top = "carob_jam_tb"
files = ["tb/jam_tb_pkg.sv", "tb/jam_clock.sv", "tb/jam_die.sv", "tb/jam_reg_driver.sv", "tb/jam_scoreboard.sv", "tb/carob_jam_tb.sv"]
defines = ["JAM_SHIFT_BENCH"]
plusargs = ["+test=shift"]

# the partition's read side takes only its six named state codes
[[coverage.exclude]]
module = "jam_elastic_read"
text = ["default: begin"]
reason = "the three-bit state is only ever loaded with its six named codes, so no input leads to codes 6 and 7 that the default arm recovers from"

# a beat missing from the partition
[[coverage.exclude]]
module = "jam_flit_buffer"
text = ["end else if (writing && !input_valid) begin"]
reason = "every released flit reaches the buffer as eight consecutive beats, also through flushes and resets, and core_rst_n resets the buffer with the partition, so a beat goes missing only from a faulty partition; the branch is the buffer's guard against that"

# the chip's bumps on M9, 50 um apart for each rail: feed points for the static drop,
# written by scripts/bump_sources.tcl from the top's final layout (make bump-sources)
[power]
sources.VDD = [["M9", 126.160, 125.000], ["M9", 126.160, 175.000], ["M9", 126.160, 225.000], ["M9", 126.160, 25.000], ["M9", 126.160, 275.000], ["M9", 126.160, 325.000], ["M9", 126.160, 75.000], ["M9", 174.160, 125.000], ["M9", 174.160, 175.000], ["M9", 174.160, 225.000], ["M9", 174.160, 25.000], ["M9", 174.160, 275.000], ["M9", 174.160, 325.000], ["M9", 174.160, 75.000], ["M9", 222.160, 125.000], ["M9", 222.160, 175.000], ["M9", 222.160, 225.000], ["M9", 222.160, 25.000], ["M9", 222.160, 275.000], ["M9", 222.160, 325.000], ["M9", 222.160, 75.000], ["M9", 24.160, 125.000], ["M9", 24.160, 175.000], ["M9", 24.160, 225.000], ["M9", 24.160, 25.000], ["M9", 24.160, 275.000], ["M9", 24.160, 325.000], ["M9", 24.160, 75.000], ["M9", 276.160, 125.000], ["M9", 276.160, 175.000], ["M9", 276.160, 225.000], ["M9", 276.160, 25.000], ["M9", 276.160, 275.000], ["M9", 276.160, 325.000], ["M9", 276.160, 75.000], ["M9", 72.160, 125.000], ["M9", 72.160, 175.000], ["M9", 72.160, 225.000], ["M9", 72.160, 25.000], ["M9", 72.160, 275.000], ["M9", 72.160, 325.000], ["M9", 72.160, 75.000]]
sources.VSS = [["M9", 147.160, 100.000], ["M9", 147.160, 150.000], ["M9", 147.160, 200.000], ["M9", 147.160, 250.000], ["M9", 147.160, 300.000], ["M9", 147.160, 50.000], ["M9", 201.160, 100.000], ["M9", 201.160, 150.000], ["M9", 201.160, 200.000], ["M9", 201.160, 250.000], ["M9", 201.160, 300.000], ["M9", 201.160, 50.000], ["M9", 249.160, 100.000], ["M9", 249.160, 150.000], ["M9", 249.160, 200.000], ["M9", 249.160, 250.000], ["M9", 249.160, 300.000], ["M9", 249.160, 50.000], ["M9", 297.160, 100.000], ["M9", 297.160, 150.000], ["M9", 297.160, 200.000], ["M9", 297.160, 250.000], ["M9", 297.160, 300.000], ["M9", 297.160, 50.000], ["M9", 51.160, 100.000], ["M9", 51.160, 150.000], ["M9", 51.160, 200.000], ["M9", 51.160, 250.000], ["M9", 51.160, 300.000], ["M9", 51.160, 50.000], ["M9", 99.160, 100.000], ["M9", 99.160, 150.000], ["M9", 99.160, 200.000], ["M9", 99.160, 250.000], ["M9", 99.160, 300.000], ["M9", 99.160, 50.000]]
