# The constraint audit (sdc, exceptions, clocks, constrained) had not ended
# after its 60 minutes at the default patience of 3 in run R32, beside the
# project's own reports.
patience = 8

# where the partition's flow leaves its views
[vars]
port_views = "build/flow/jam_port"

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

# the chip's bumps on M9, 50 um apart for each rail, each fed as its 16 um pad: feed points
# for the static drop, written by scripts/bump_sources.tcl from the top's final layout
# (make bump-sources). The ECO leaves M8 and M9 as released, so they feed its top too.
[power]
sources.VDD = [["M9", 120.160, 104.500], ["M9", 120.160, 108.500], ["M9", 120.160, 112.500], ["M9", 120.160, 116.500], ["M9", 120.160, 12.500], ["M9", 120.160, 120.500], ["M9", 120.160, 154.500], ["M9", 120.160, 158.500], ["M9", 120.160, 16.500], ["M9", 120.160, 162.500], ["M9", 120.160, 166.500], ["M9", 120.160, 170.500], ["M9", 120.160, 20.500], ["M9", 120.160, 204.500], ["M9", 120.160, 208.500], ["M9", 120.160, 212.500], ["M9", 120.160, 216.500], ["M9", 120.160, 220.500], ["M9", 120.160, 254.500], ["M9", 120.160, 258.500], ["M9", 120.160, 262.500], ["M9", 120.160, 266.500], ["M9", 120.160, 270.500], ["M9", 120.160, 304.500], ["M9", 120.160, 308.500], ["M9", 120.160, 312.500], ["M9", 120.160, 316.500], ["M9", 120.160, 320.500], ["M9", 120.160, 4.500], ["M9", 120.160, 54.500], ["M9", 120.160, 58.500], ["M9", 120.160, 62.500], ["M9", 120.160, 66.500], ["M9", 120.160, 70.500], ["M9", 120.160, 8.500], ["M9", 126.160, 104.500], ["M9", 126.160, 108.500], ["M9", 126.160, 112.500], ["M9", 126.160, 116.500], ["M9", 126.160, 12.500], ["M9", 126.160, 120.500], ["M9", 126.160, 154.500], ["M9", 126.160, 158.500], ["M9", 126.160, 16.500], ["M9", 126.160, 162.500], ["M9", 126.160, 166.500], ["M9", 126.160, 170.500], ["M9", 126.160, 20.500], ["M9", 126.160, 204.500], ["M9", 126.160, 208.500], ["M9", 126.160, 212.500], ["M9", 126.160, 216.500], ["M9", 126.160, 220.500], ["M9", 126.160, 254.500], ["M9", 126.160, 258.500], ["M9", 126.160, 262.500], ["M9", 126.160, 266.500], ["M9", 126.160, 270.500], ["M9", 126.160, 304.500], ["M9", 126.160, 308.500], ["M9", 126.160, 312.500], ["M9", 126.160, 316.500], ["M9", 126.160, 320.500], ["M9", 126.160, 4.500], ["M9", 126.160, 54.500], ["M9", 126.160, 58.500], ["M9", 126.160, 62.500], ["M9", 126.160, 66.500], ["M9", 126.160, 70.500], ["M9", 126.160, 8.500], ["M9", 132.160, 104.500], ["M9", 132.160, 108.500], ["M9", 132.160, 112.500], ["M9", 132.160, 116.500], ["M9", 132.160, 12.500], ["M9", 132.160, 120.500], ["M9", 132.160, 154.500], ["M9", 132.160, 158.500], ["M9", 132.160, 16.500], ["M9", 132.160, 162.500], ["M9", 132.160, 166.500], ["M9", 132.160, 170.500], ["M9", 132.160, 20.500], ["M9", 132.160, 204.500], ["M9", 132.160, 208.500], ["M9", 132.160, 212.500], ["M9", 132.160, 216.500], ["M9", 132.160, 220.500], ["M9", 132.160, 254.500], ["M9", 132.160, 258.500], ["M9", 132.160, 262.500], ["M9", 132.160, 266.500], ["M9", 132.160, 270.500], ["M9", 132.160, 304.500], ["M9", 132.160, 308.500], ["M9", 132.160, 312.500], ["M9", 132.160, 316.500], ["M9", 132.160, 320.500], ["M9", 132.160, 4.500], ["M9", 132.160, 54.500], ["M9", 132.160, 58.500], ["M9", 132.160, 62.500], ["M9", 132.160, 66.500], ["M9", 132.160, 70.500], ["M9", 132.160, 8.500], ["M9", 168.160, 104.500], ["M9", 168.160, 108.500], ["M9", 168.160, 112.500], ["M9", 168.160, 116.500], ["M9", 168.160, 12.500], ["M9", 168.160, 120.500], ["M9", 168.160, 154.500], ["M9", 168.160, 158.500], ["M9", 168.160, 16.500], ["M9", 168.160, 162.500], ["M9", 168.160, 166.500], ["M9", 168.160, 170.500], ["M9", 168.160, 20.500], ["M9", 168.160, 204.500], ["M9", 168.160, 208.500], ["M9", 168.160, 212.500], ["M9", 168.160, 216.500], ["M9", 168.160, 220.500], ["M9", 168.160, 254.500], ["M9", 168.160, 258.500], ["M9", 168.160, 262.500], ["M9", 168.160, 266.500], ["M9", 168.160, 270.500], ["M9", 168.160, 304.500], ["M9", 168.160, 308.500], ["M9", 168.160, 312.500], ["M9", 168.160, 316.500], ["M9", 168.160, 320.500], ["M9", 168.160, 4.500], ["M9", 168.160, 54.500], ["M9", 168.160, 58.500], ["M9", 168.160, 62.500], ["M9", 168.160, 66.500], ["M9", 168.160, 70.500], ["M9", 168.160, 8.500], ["M9", 174.160, 104.500], ["M9", 174.160, 108.500], ["M9", 174.160, 112.500], ["M9", 174.160, 116.500], ["M9", 174.160, 12.500], ["M9", 174.160, 120.500], ["M9", 174.160, 154.500], ["M9", 174.160, 158.500], ["M9", 174.160, 16.500], ["M9", 174.160, 162.500], ["M9", 174.160, 166.500], ["M9", 174.160, 170.500], ["M9", 174.160, 20.500], ["M9", 174.160, 204.500], ["M9", 174.160, 208.500], ["M9", 174.160, 212.500], ["M9", 174.160, 216.500], ["M9", 174.160, 220.500], ["M9", 174.160, 254.500], ["M9", 174.160, 258.500], ["M9", 174.160, 262.500], ["M9", 174.160, 266.500], ["M9", 174.160, 270.500], ["M9", 174.160, 304.500], ["M9", 174.160, 308.500], ["M9", 174.160, 312.500], ["M9", 174.160, 316.500], ["M9", 174.160, 320.500], ["M9", 174.160, 4.500], ["M9", 174.160, 54.500], ["M9", 174.160, 58.500], ["M9", 174.160, 62.500], ["M9", 174.160, 66.500], ["M9", 174.160, 70.500], ["M9", 174.160, 8.500], ["M9", 18.160, 104.500], ["M9", 18.160, 108.500], ["M9", 18.160, 112.500], ["M9", 18.160, 116.500], ["M9", 18.160, 12.500], ["M9", 18.160, 120.500], ["M9", 18.160, 154.500], ["M9", 18.160, 158.500], ["M9", 18.160, 16.500], ["M9", 18.160, 162.500], ["M9", 18.160, 166.500], ["M9", 18.160, 170.500], ["M9", 18.160, 20.500], ["M9", 18.160, 204.500], ["M9", 18.160, 208.500], ["M9", 18.160, 212.500], ["M9", 18.160, 216.500], ["M9", 18.160, 220.500], ["M9", 18.160, 254.500], ["M9", 18.160, 258.500], ["M9", 18.160, 262.500], ["M9", 18.160, 266.500], ["M9", 18.160, 270.500], ["M9", 18.160, 304.500], ["M9", 18.160, 308.500], ["M9", 18.160, 312.500], ["M9", 18.160, 316.500], ["M9", 18.160, 320.500], ["M9", 18.160, 4.500], ["M9", 18.160, 54.500], ["M9", 18.160, 58.500], ["M9", 18.160, 62.500], ["M9", 18.160, 66.500], ["M9", 18.160, 70.500], ["M9", 18.160, 8.500], ["M9", 180.160, 104.500], ["M9", 180.160, 108.500], ["M9", 180.160, 112.500], ["M9", 180.160, 116.500], ["M9", 180.160, 12.500], ["M9", 180.160, 120.500], ["M9", 180.160, 154.500], ["M9", 180.160, 158.500], ["M9", 180.160, 16.500], ["M9", 180.160, 162.500], ["M9", 180.160, 166.500], ["M9", 180.160, 170.500], ["M9", 180.160, 20.500], ["M9", 180.160, 204.500], ["M9", 180.160, 208.500], ["M9", 180.160, 212.500], ["M9", 180.160, 216.500], ["M9", 180.160, 220.500], ["M9", 180.160, 254.500], ["M9", 180.160, 258.500], ["M9", 180.160, 262.500], ["M9", 180.160, 266.500], ["M9", 180.160, 270.500], ["M9", 180.160, 304.500], ["M9", 180.160, 308.500], ["M9", 180.160, 312.500], ["M9", 180.160, 316.500], ["M9", 180.160, 320.500], ["M9", 180.160, 4.500], ["M9", 180.160, 54.500], ["M9", 180.160, 58.500], ["M9", 180.160, 62.500], ["M9", 180.160, 66.500], ["M9", 180.160, 70.500], ["M9", 180.160, 8.500], ["M9", 222.160, 104.500], ["M9", 222.160, 108.500], ["M9", 222.160, 112.500], ["M9", 222.160, 116.500], ["M9", 222.160, 12.500], ["M9", 222.160, 120.500], ["M9", 222.160, 154.500], ["M9", 222.160, 158.500], ["M9", 222.160, 16.500], ["M9", 222.160, 162.500], ["M9", 222.160, 166.500], ["M9", 222.160, 170.500], ["M9", 222.160, 20.500], ["M9", 222.160, 204.500], ["M9", 222.160, 208.500], ["M9", 222.160, 212.500], ["M9", 222.160, 216.500], ["M9", 222.160, 220.500], ["M9", 222.160, 254.500], ["M9", 222.160, 258.500], ["M9", 222.160, 262.500], ["M9", 222.160, 266.500], ["M9", 222.160, 270.500], ["M9", 222.160, 304.500], ["M9", 222.160, 308.500], ["M9", 222.160, 312.500], ["M9", 222.160, 316.500], ["M9", 222.160, 320.500], ["M9", 222.160, 4.500], ["M9", 222.160, 54.500], ["M9", 222.160, 58.500], ["M9", 222.160, 62.500], ["M9", 222.160, 66.500], ["M9", 222.160, 70.500], ["M9", 222.160, 8.500], ["M9", 228.160, 104.500], ["M9", 228.160, 108.500], ["M9", 228.160, 112.500], ["M9", 228.160, 116.500], ["M9", 228.160, 12.500], ["M9", 228.160, 120.500], ["M9", 228.160, 154.500], ["M9", 228.160, 158.500], ["M9", 228.160, 16.500], ["M9", 228.160, 162.500], ["M9", 228.160, 166.500], ["M9", 228.160, 170.500], ["M9", 228.160, 20.500], ["M9", 228.160, 204.500], ["M9", 228.160, 208.500], ["M9", 228.160, 212.500], ["M9", 228.160, 216.500], ["M9", 228.160, 220.500], ["M9", 228.160, 254.500], ["M9", 228.160, 258.500], ["M9", 228.160, 262.500], ["M9", 228.160, 266.500], ["M9", 228.160, 270.500], ["M9", 228.160, 304.500], ["M9", 228.160, 308.500], ["M9", 228.160, 312.500], ["M9", 228.160, 316.500], ["M9", 228.160, 320.500], ["M9", 228.160, 4.500], ["M9", 228.160, 54.500], ["M9", 228.160, 58.500], ["M9", 228.160, 62.500], ["M9", 228.160, 66.500], ["M9", 228.160, 70.500], ["M9", 228.160, 8.500], ["M9", 24.160, 104.500], ["M9", 24.160, 108.500], ["M9", 24.160, 112.500], ["M9", 24.160, 116.500], ["M9", 24.160, 12.500], ["M9", 24.160, 120.500], ["M9", 24.160, 154.500], ["M9", 24.160, 158.500], ["M9", 24.160, 16.500], ["M9", 24.160, 162.500], ["M9", 24.160, 166.500], ["M9", 24.160, 170.500], ["M9", 24.160, 20.500], ["M9", 24.160, 204.500], ["M9", 24.160, 208.500], ["M9", 24.160, 212.500], ["M9", 24.160, 216.500], ["M9", 24.160, 220.500], ["M9", 24.160, 254.500], ["M9", 24.160, 258.500], ["M9", 24.160, 262.500], ["M9", 24.160, 266.500], ["M9", 24.160, 270.500], ["M9", 24.160, 304.500], ["M9", 24.160, 308.500], ["M9", 24.160, 312.500], ["M9", 24.160, 316.500], ["M9", 24.160, 320.500], ["M9", 24.160, 4.500], ["M9", 24.160, 54.500], ["M9", 24.160, 58.500], ["M9", 24.160, 62.500], ["M9", 24.160, 66.500], ["M9", 24.160, 70.500], ["M9", 24.160, 8.500], ["M9", 270.160, 104.500], ["M9", 270.160, 108.500], ["M9", 270.160, 112.500], ["M9", 270.160, 116.500], ["M9", 270.160, 12.500], ["M9", 270.160, 120.500], ["M9", 270.160, 154.500], ["M9", 270.160, 158.500], ["M9", 270.160, 16.500], ["M9", 270.160, 162.500], ["M9", 270.160, 166.500], ["M9", 270.160, 170.500], ["M9", 270.160, 20.500], ["M9", 270.160, 204.500], ["M9", 270.160, 208.500], ["M9", 270.160, 212.500], ["M9", 270.160, 216.500], ["M9", 270.160, 220.500], ["M9", 270.160, 254.500], ["M9", 270.160, 258.500], ["M9", 270.160, 262.500], ["M9", 270.160, 266.500], ["M9", 270.160, 270.500], ["M9", 270.160, 304.500], ["M9", 270.160, 308.500], ["M9", 270.160, 312.500], ["M9", 270.160, 316.500], ["M9", 270.160, 320.500], ["M9", 270.160, 4.500], ["M9", 270.160, 54.500], ["M9", 270.160, 58.500], ["M9", 270.160, 62.500], ["M9", 270.160, 66.500], ["M9", 270.160, 70.500], ["M9", 270.160, 8.500], ["M9", 276.160, 104.500], ["M9", 276.160, 108.500], ["M9", 276.160, 112.500], ["M9", 276.160, 116.500], ["M9", 276.160, 12.500], ["M9", 276.160, 120.500], ["M9", 276.160, 154.500], ["M9", 276.160, 158.500], ["M9", 276.160, 16.500], ["M9", 276.160, 162.500], ["M9", 276.160, 166.500], ["M9", 276.160, 170.500], ["M9", 276.160, 20.500], ["M9", 276.160, 204.500], ["M9", 276.160, 208.500], ["M9", 276.160, 212.500], ["M9", 276.160, 216.500], ["M9", 276.160, 220.500], ["M9", 276.160, 254.500], ["M9", 276.160, 258.500], ["M9", 276.160, 262.500], ["M9", 276.160, 266.500], ["M9", 276.160, 270.500], ["M9", 276.160, 304.500], ["M9", 276.160, 308.500], ["M9", 276.160, 312.500], ["M9", 276.160, 316.500], ["M9", 276.160, 320.500], ["M9", 276.160, 4.500], ["M9", 276.160, 54.500], ["M9", 276.160, 58.500], ["M9", 276.160, 62.500], ["M9", 276.160, 66.500], ["M9", 276.160, 70.500], ["M9", 276.160, 8.500], ["M9", 282.160, 104.500], ["M9", 282.160, 108.500], ["M9", 282.160, 112.500], ["M9", 282.160, 116.500], ["M9", 282.160, 12.500], ["M9", 282.160, 120.500], ["M9", 282.160, 154.500], ["M9", 282.160, 158.500], ["M9", 282.160, 16.500], ["M9", 282.160, 162.500], ["M9", 282.160, 166.500], ["M9", 282.160, 170.500], ["M9", 282.160, 20.500], ["M9", 282.160, 204.500], ["M9", 282.160, 208.500], ["M9", 282.160, 212.500], ["M9", 282.160, 216.500], ["M9", 282.160, 220.500], ["M9", 282.160, 254.500], ["M9", 282.160, 258.500], ["M9", 282.160, 262.500], ["M9", 282.160, 266.500], ["M9", 282.160, 270.500], ["M9", 282.160, 304.500], ["M9", 282.160, 308.500], ["M9", 282.160, 312.500], ["M9", 282.160, 316.500], ["M9", 282.160, 320.500], ["M9", 282.160, 4.500], ["M9", 282.160, 54.500], ["M9", 282.160, 58.500], ["M9", 282.160, 62.500], ["M9", 282.160, 66.500], ["M9", 282.160, 70.500], ["M9", 282.160, 8.500], ["M9", 30.160, 104.500], ["M9", 30.160, 108.500], ["M9", 30.160, 112.500], ["M9", 30.160, 116.500], ["M9", 30.160, 12.500], ["M9", 30.160, 120.500], ["M9", 30.160, 154.500], ["M9", 30.160, 158.500], ["M9", 30.160, 16.500], ["M9", 30.160, 162.500], ["M9", 30.160, 166.500], ["M9", 30.160, 170.500], ["M9", 30.160, 20.500], ["M9", 30.160, 204.500], ["M9", 30.160, 208.500], ["M9", 30.160, 212.500], ["M9", 30.160, 216.500], ["M9", 30.160, 220.500], ["M9", 30.160, 254.500], ["M9", 30.160, 258.500], ["M9", 30.160, 262.500], ["M9", 30.160, 266.500], ["M9", 30.160, 270.500], ["M9", 30.160, 304.500], ["M9", 30.160, 308.500], ["M9", 30.160, 312.500], ["M9", 30.160, 316.500], ["M9", 30.160, 320.500], ["M9", 30.160, 4.500], ["M9", 30.160, 54.500], ["M9", 30.160, 58.500], ["M9", 30.160, 62.500], ["M9", 30.160, 66.500], ["M9", 30.160, 70.500], ["M9", 30.160, 8.500], ["M9", 72.160, 104.500], ["M9", 72.160, 108.500], ["M9", 72.160, 112.500], ["M9", 72.160, 116.500], ["M9", 72.160, 12.500], ["M9", 72.160, 120.500], ["M9", 72.160, 154.500], ["M9", 72.160, 158.500], ["M9", 72.160, 16.500], ["M9", 72.160, 162.500], ["M9", 72.160, 166.500], ["M9", 72.160, 170.500], ["M9", 72.160, 20.500], ["M9", 72.160, 204.500], ["M9", 72.160, 208.500], ["M9", 72.160, 212.500], ["M9", 72.160, 216.500], ["M9", 72.160, 220.500], ["M9", 72.160, 254.500], ["M9", 72.160, 258.500], ["M9", 72.160, 262.500], ["M9", 72.160, 266.500], ["M9", 72.160, 270.500], ["M9", 72.160, 304.500], ["M9", 72.160, 308.500], ["M9", 72.160, 312.500], ["M9", 72.160, 316.500], ["M9", 72.160, 320.500], ["M9", 72.160, 4.500], ["M9", 72.160, 54.500], ["M9", 72.160, 58.500], ["M9", 72.160, 62.500], ["M9", 72.160, 66.500], ["M9", 72.160, 70.500], ["M9", 72.160, 8.500], ["M9", 78.160, 104.500], ["M9", 78.160, 108.500], ["M9", 78.160, 112.500], ["M9", 78.160, 116.500], ["M9", 78.160, 12.500], ["M9", 78.160, 120.500], ["M9", 78.160, 154.500], ["M9", 78.160, 158.500], ["M9", 78.160, 16.500], ["M9", 78.160, 162.500], ["M9", 78.160, 166.500], ["M9", 78.160, 170.500], ["M9", 78.160, 20.500], ["M9", 78.160, 204.500], ["M9", 78.160, 208.500], ["M9", 78.160, 212.500], ["M9", 78.160, 216.500], ["M9", 78.160, 220.500], ["M9", 78.160, 254.500], ["M9", 78.160, 258.500], ["M9", 78.160, 262.500], ["M9", 78.160, 266.500], ["M9", 78.160, 270.500], ["M9", 78.160, 304.500], ["M9", 78.160, 308.500], ["M9", 78.160, 312.500], ["M9", 78.160, 316.500], ["M9", 78.160, 320.500], ["M9", 78.160, 4.500], ["M9", 78.160, 54.500], ["M9", 78.160, 58.500], ["M9", 78.160, 62.500], ["M9", 78.160, 66.500], ["M9", 78.160, 70.500], ["M9", 78.160, 8.500]]
sources.VSS = [["M9", 105.160, 129.500], ["M9", 105.160, 133.500], ["M9", 105.160, 137.500], ["M9", 105.160, 141.500], ["M9", 105.160, 145.500], ["M9", 105.160, 179.500], ["M9", 105.160, 183.500], ["M9", 105.160, 187.500], ["M9", 105.160, 191.500], ["M9", 105.160, 195.500], ["M9", 105.160, 229.500], ["M9", 105.160, 233.500], ["M9", 105.160, 237.500], ["M9", 105.160, 241.500], ["M9", 105.160, 245.500], ["M9", 105.160, 279.500], ["M9", 105.160, 283.500], ["M9", 105.160, 287.500], ["M9", 105.160, 29.500], ["M9", 105.160, 291.500], ["M9", 105.160, 295.500], ["M9", 105.160, 329.500], ["M9", 105.160, 33.500], ["M9", 105.160, 333.500], ["M9", 105.160, 337.500], ["M9", 105.160, 341.500], ["M9", 105.160, 345.500], ["M9", 105.160, 37.500], ["M9", 105.160, 41.500], ["M9", 105.160, 45.500], ["M9", 105.160, 79.500], ["M9", 105.160, 83.500], ["M9", 105.160, 87.500], ["M9", 105.160, 91.500], ["M9", 105.160, 95.500], ["M9", 147.160, 129.500], ["M9", 147.160, 133.500], ["M9", 147.160, 137.500], ["M9", 147.160, 141.500], ["M9", 147.160, 145.500], ["M9", 147.160, 179.500], ["M9", 147.160, 183.500], ["M9", 147.160, 187.500], ["M9", 147.160, 191.500], ["M9", 147.160, 195.500], ["M9", 147.160, 229.500], ["M9", 147.160, 233.500], ["M9", 147.160, 237.500], ["M9", 147.160, 241.500], ["M9", 147.160, 245.500], ["M9", 147.160, 279.500], ["M9", 147.160, 283.500], ["M9", 147.160, 287.500], ["M9", 147.160, 29.500], ["M9", 147.160, 291.500], ["M9", 147.160, 295.500], ["M9", 147.160, 329.500], ["M9", 147.160, 33.500], ["M9", 147.160, 333.500], ["M9", 147.160, 337.500], ["M9", 147.160, 341.500], ["M9", 147.160, 345.500], ["M9", 147.160, 37.500], ["M9", 147.160, 41.500], ["M9", 147.160, 45.500], ["M9", 147.160, 79.500], ["M9", 147.160, 83.500], ["M9", 147.160, 87.500], ["M9", 147.160, 91.500], ["M9", 147.160, 95.500], ["M9", 153.160, 129.500], ["M9", 153.160, 133.500], ["M9", 153.160, 137.500], ["M9", 153.160, 141.500], ["M9", 153.160, 145.500], ["M9", 153.160, 179.500], ["M9", 153.160, 183.500], ["M9", 153.160, 187.500], ["M9", 153.160, 191.500], ["M9", 153.160, 195.500], ["M9", 153.160, 229.500], ["M9", 153.160, 233.500], ["M9", 153.160, 237.500], ["M9", 153.160, 241.500], ["M9", 153.160, 245.500], ["M9", 153.160, 279.500], ["M9", 153.160, 283.500], ["M9", 153.160, 287.500], ["M9", 153.160, 29.500], ["M9", 153.160, 291.500], ["M9", 153.160, 295.500], ["M9", 153.160, 329.500], ["M9", 153.160, 33.500], ["M9", 153.160, 333.500], ["M9", 153.160, 337.500], ["M9", 153.160, 341.500], ["M9", 153.160, 345.500], ["M9", 153.160, 37.500], ["M9", 153.160, 41.500], ["M9", 153.160, 45.500], ["M9", 153.160, 79.500], ["M9", 153.160, 83.500], ["M9", 153.160, 87.500], ["M9", 153.160, 91.500], ["M9", 153.160, 95.500], ["M9", 195.160, 129.500], ["M9", 195.160, 133.500], ["M9", 195.160, 137.500], ["M9", 195.160, 141.500], ["M9", 195.160, 145.500], ["M9", 195.160, 179.500], ["M9", 195.160, 183.500], ["M9", 195.160, 187.500], ["M9", 195.160, 191.500], ["M9", 195.160, 195.500], ["M9", 195.160, 229.500], ["M9", 195.160, 233.500], ["M9", 195.160, 237.500], ["M9", 195.160, 241.500], ["M9", 195.160, 245.500], ["M9", 195.160, 279.500], ["M9", 195.160, 283.500], ["M9", 195.160, 287.500], ["M9", 195.160, 29.500], ["M9", 195.160, 291.500], ["M9", 195.160, 295.500], ["M9", 195.160, 329.500], ["M9", 195.160, 33.500], ["M9", 195.160, 333.500], ["M9", 195.160, 337.500], ["M9", 195.160, 341.500], ["M9", 195.160, 345.500], ["M9", 195.160, 37.500], ["M9", 195.160, 41.500], ["M9", 195.160, 45.500], ["M9", 195.160, 79.500], ["M9", 195.160, 83.500], ["M9", 195.160, 87.500], ["M9", 195.160, 91.500], ["M9", 195.160, 95.500], ["M9", 201.160, 129.500], ["M9", 201.160, 133.500], ["M9", 201.160, 137.500], ["M9", 201.160, 141.500], ["M9", 201.160, 145.500], ["M9", 201.160, 179.500], ["M9", 201.160, 183.500], ["M9", 201.160, 187.500], ["M9", 201.160, 191.500], ["M9", 201.160, 195.500], ["M9", 201.160, 229.500], ["M9", 201.160, 233.500], ["M9", 201.160, 237.500], ["M9", 201.160, 241.500], ["M9", 201.160, 245.500], ["M9", 201.160, 279.500], ["M9", 201.160, 283.500], ["M9", 201.160, 287.500], ["M9", 201.160, 29.500], ["M9", 201.160, 291.500], ["M9", 201.160, 295.500], ["M9", 201.160, 329.500], ["M9", 201.160, 33.500], ["M9", 201.160, 333.500], ["M9", 201.160, 337.500], ["M9", 201.160, 341.500], ["M9", 201.160, 345.500], ["M9", 201.160, 37.500], ["M9", 201.160, 41.500], ["M9", 201.160, 45.500], ["M9", 201.160, 79.500], ["M9", 201.160, 83.500], ["M9", 201.160, 87.500], ["M9", 201.160, 91.500], ["M9", 201.160, 95.500], ["M9", 207.160, 129.500], ["M9", 207.160, 133.500], ["M9", 207.160, 137.500], ["M9", 207.160, 141.500], ["M9", 207.160, 145.500], ["M9", 207.160, 179.500], ["M9", 207.160, 183.500], ["M9", 207.160, 187.500], ["M9", 207.160, 191.500], ["M9", 207.160, 195.500], ["M9", 207.160, 229.500], ["M9", 207.160, 233.500], ["M9", 207.160, 237.500], ["M9", 207.160, 241.500], ["M9", 207.160, 245.500], ["M9", 207.160, 279.500], ["M9", 207.160, 283.500], ["M9", 207.160, 287.500], ["M9", 207.160, 29.500], ["M9", 207.160, 291.500], ["M9", 207.160, 295.500], ["M9", 207.160, 329.500], ["M9", 207.160, 33.500], ["M9", 207.160, 333.500], ["M9", 207.160, 337.500], ["M9", 207.160, 341.500], ["M9", 207.160, 345.500], ["M9", 207.160, 37.500], ["M9", 207.160, 41.500], ["M9", 207.160, 45.500], ["M9", 207.160, 79.500], ["M9", 207.160, 83.500], ["M9", 207.160, 87.500], ["M9", 207.160, 91.500], ["M9", 207.160, 95.500], ["M9", 243.160, 129.500], ["M9", 243.160, 133.500], ["M9", 243.160, 137.500], ["M9", 243.160, 141.500], ["M9", 243.160, 145.500], ["M9", 243.160, 179.500], ["M9", 243.160, 183.500], ["M9", 243.160, 187.500], ["M9", 243.160, 191.500], ["M9", 243.160, 195.500], ["M9", 243.160, 229.500], ["M9", 243.160, 233.500], ["M9", 243.160, 237.500], ["M9", 243.160, 241.500], ["M9", 243.160, 245.500], ["M9", 243.160, 279.500], ["M9", 243.160, 283.500], ["M9", 243.160, 287.500], ["M9", 243.160, 29.500], ["M9", 243.160, 291.500], ["M9", 243.160, 295.500], ["M9", 243.160, 329.500], ["M9", 243.160, 33.500], ["M9", 243.160, 333.500], ["M9", 243.160, 337.500], ["M9", 243.160, 341.500], ["M9", 243.160, 345.500], ["M9", 243.160, 37.500], ["M9", 243.160, 41.500], ["M9", 243.160, 45.500], ["M9", 243.160, 79.500], ["M9", 243.160, 83.500], ["M9", 243.160, 87.500], ["M9", 243.160, 91.500], ["M9", 243.160, 95.500], ["M9", 249.160, 129.500], ["M9", 249.160, 133.500], ["M9", 249.160, 137.500], ["M9", 249.160, 141.500], ["M9", 249.160, 145.500], ["M9", 249.160, 179.500], ["M9", 249.160, 183.500], ["M9", 249.160, 187.500], ["M9", 249.160, 191.500], ["M9", 249.160, 195.500], ["M9", 249.160, 229.500], ["M9", 249.160, 233.500], ["M9", 249.160, 237.500], ["M9", 249.160, 241.500], ["M9", 249.160, 245.500], ["M9", 249.160, 279.500], ["M9", 249.160, 283.500], ["M9", 249.160, 287.500], ["M9", 249.160, 29.500], ["M9", 249.160, 291.500], ["M9", 249.160, 295.500], ["M9", 249.160, 329.500], ["M9", 249.160, 33.500], ["M9", 249.160, 333.500], ["M9", 249.160, 337.500], ["M9", 249.160, 341.500], ["M9", 249.160, 345.500], ["M9", 249.160, 37.500], ["M9", 249.160, 41.500], ["M9", 249.160, 45.500], ["M9", 249.160, 79.500], ["M9", 249.160, 83.500], ["M9", 249.160, 87.500], ["M9", 249.160, 91.500], ["M9", 249.160, 95.500], ["M9", 255.160, 129.500], ["M9", 255.160, 133.500], ["M9", 255.160, 137.500], ["M9", 255.160, 141.500], ["M9", 255.160, 145.500], ["M9", 255.160, 179.500], ["M9", 255.160, 183.500], ["M9", 255.160, 187.500], ["M9", 255.160, 191.500], ["M9", 255.160, 195.500], ["M9", 255.160, 229.500], ["M9", 255.160, 233.500], ["M9", 255.160, 237.500], ["M9", 255.160, 241.500], ["M9", 255.160, 245.500], ["M9", 255.160, 279.500], ["M9", 255.160, 283.500], ["M9", 255.160, 287.500], ["M9", 255.160, 29.500], ["M9", 255.160, 291.500], ["M9", 255.160, 295.500], ["M9", 255.160, 329.500], ["M9", 255.160, 33.500], ["M9", 255.160, 333.500], ["M9", 255.160, 337.500], ["M9", 255.160, 341.500], ["M9", 255.160, 345.500], ["M9", 255.160, 37.500], ["M9", 255.160, 41.500], ["M9", 255.160, 45.500], ["M9", 255.160, 79.500], ["M9", 255.160, 83.500], ["M9", 255.160, 87.500], ["M9", 255.160, 91.500], ["M9", 255.160, 95.500], ["M9", 45.160, 129.500], ["M9", 45.160, 133.500], ["M9", 45.160, 137.500], ["M9", 45.160, 141.500], ["M9", 45.160, 145.500], ["M9", 45.160, 179.500], ["M9", 45.160, 183.500], ["M9", 45.160, 187.500], ["M9", 45.160, 191.500], ["M9", 45.160, 195.500], ["M9", 45.160, 229.500], ["M9", 45.160, 233.500], ["M9", 45.160, 237.500], ["M9", 45.160, 241.500], ["M9", 45.160, 245.500], ["M9", 45.160, 279.500], ["M9", 45.160, 283.500], ["M9", 45.160, 287.500], ["M9", 45.160, 29.500], ["M9", 45.160, 291.500], ["M9", 45.160, 295.500], ["M9", 45.160, 329.500], ["M9", 45.160, 33.500], ["M9", 45.160, 333.500], ["M9", 45.160, 337.500], ["M9", 45.160, 341.500], ["M9", 45.160, 345.500], ["M9", 45.160, 37.500], ["M9", 45.160, 41.500], ["M9", 45.160, 45.500], ["M9", 45.160, 79.500], ["M9", 45.160, 83.500], ["M9", 45.160, 87.500], ["M9", 45.160, 91.500], ["M9", 45.160, 95.500], ["M9", 51.160, 129.500], ["M9", 51.160, 133.500], ["M9", 51.160, 137.500], ["M9", 51.160, 141.500], ["M9", 51.160, 145.500], ["M9", 51.160, 179.500], ["M9", 51.160, 183.500], ["M9", 51.160, 187.500], ["M9", 51.160, 191.500], ["M9", 51.160, 195.500], ["M9", 51.160, 229.500], ["M9", 51.160, 233.500], ["M9", 51.160, 237.500], ["M9", 51.160, 241.500], ["M9", 51.160, 245.500], ["M9", 51.160, 279.500], ["M9", 51.160, 283.500], ["M9", 51.160, 287.500], ["M9", 51.160, 29.500], ["M9", 51.160, 291.500], ["M9", 51.160, 295.500], ["M9", 51.160, 329.500], ["M9", 51.160, 33.500], ["M9", 51.160, 333.500], ["M9", 51.160, 337.500], ["M9", 51.160, 341.500], ["M9", 51.160, 345.500], ["M9", 51.160, 37.500], ["M9", 51.160, 41.500], ["M9", 51.160, 45.500], ["M9", 51.160, 79.500], ["M9", 51.160, 83.500], ["M9", 51.160, 87.500], ["M9", 51.160, 91.500], ["M9", 51.160, 95.500], ["M9", 57.160, 129.500], ["M9", 57.160, 133.500], ["M9", 57.160, 137.500], ["M9", 57.160, 141.500], ["M9", 57.160, 145.500], ["M9", 57.160, 179.500], ["M9", 57.160, 183.500], ["M9", 57.160, 187.500], ["M9", 57.160, 191.500], ["M9", 57.160, 195.500], ["M9", 57.160, 229.500], ["M9", 57.160, 233.500], ["M9", 57.160, 237.500], ["M9", 57.160, 241.500], ["M9", 57.160, 245.500], ["M9", 57.160, 279.500], ["M9", 57.160, 283.500], ["M9", 57.160, 287.500], ["M9", 57.160, 29.500], ["M9", 57.160, 291.500], ["M9", 57.160, 295.500], ["M9", 57.160, 329.500], ["M9", 57.160, 33.500], ["M9", 57.160, 333.500], ["M9", 57.160, 337.500], ["M9", 57.160, 341.500], ["M9", 57.160, 345.500], ["M9", 57.160, 37.500], ["M9", 57.160, 41.500], ["M9", 57.160, 45.500], ["M9", 57.160, 79.500], ["M9", 57.160, 83.500], ["M9", 57.160, 87.500], ["M9", 57.160, 91.500], ["M9", 57.160, 95.500], ["M9", 93.160, 129.500], ["M9", 93.160, 133.500], ["M9", 93.160, 137.500], ["M9", 93.160, 141.500], ["M9", 93.160, 145.500], ["M9", 93.160, 179.500], ["M9", 93.160, 183.500], ["M9", 93.160, 187.500], ["M9", 93.160, 191.500], ["M9", 93.160, 195.500], ["M9", 93.160, 229.500], ["M9", 93.160, 233.500], ["M9", 93.160, 237.500], ["M9", 93.160, 241.500], ["M9", 93.160, 245.500], ["M9", 93.160, 279.500], ["M9", 93.160, 283.500], ["M9", 93.160, 287.500], ["M9", 93.160, 29.500], ["M9", 93.160, 291.500], ["M9", 93.160, 295.500], ["M9", 93.160, 329.500], ["M9", 93.160, 33.500], ["M9", 93.160, 333.500], ["M9", 93.160, 337.500], ["M9", 93.160, 341.500], ["M9", 93.160, 345.500], ["M9", 93.160, 37.500], ["M9", 93.160, 41.500], ["M9", 93.160, 45.500], ["M9", 93.160, 79.500], ["M9", 93.160, 83.500], ["M9", 93.160, 87.500], ["M9", 93.160, 91.500], ["M9", 93.160, 95.500], ["M9", 99.160, 129.500], ["M9", 99.160, 133.500], ["M9", 99.160, 137.500], ["M9", 99.160, 141.500], ["M9", 99.160, 145.500], ["M9", 99.160, 179.500], ["M9", 99.160, 183.500], ["M9", 99.160, 187.500], ["M9", 99.160, 191.500], ["M9", 99.160, 195.500], ["M9", 99.160, 229.500], ["M9", 99.160, 233.500], ["M9", 99.160, 237.500], ["M9", 99.160, 241.500], ["M9", 99.160, 245.500], ["M9", 99.160, 279.500], ["M9", 99.160, 283.500], ["M9", 99.160, 287.500], ["M9", 99.160, 29.500], ["M9", 99.160, 291.500], ["M9", 99.160, 295.500], ["M9", 99.160, 329.500], ["M9", 99.160, 33.500], ["M9", 99.160, 333.500], ["M9", 99.160, 337.500], ["M9", 99.160, 341.500], ["M9", 99.160, 345.500], ["M9", 99.160, 37.500], ["M9", 99.160, 41.500], ["M9", 99.160, 45.500], ["M9", 99.160, 79.500], ["M9", 99.160, 83.500], ["M9", 99.160, 87.500], ["M9", 99.160, 91.500], ["M9", 99.160, 95.500]]
