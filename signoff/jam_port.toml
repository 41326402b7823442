include = "signoff/jam_port.limits.toml"
design = "designs/jam_port.json"

# ORFS results of the partition's own flow
[files]
synth = "build/flow/jam_port/1_2_yosys.v"
odb = "build/flow/jam_port/6_final.odb"
gds = "build/flow/jam_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jam_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jam_port.shift.sdc"]

# port budgets, derived from the top's in the constraints document
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rdi_rx*"]
modes = ["func"]
input_ns = [0.18, 0.48]
against = "pin"

[[timing.port]]
name = ["rdi_tx*"]
modes = ["func"]
output_ns = [-0.29, 0.29]
against = "pin"

[[timing.port]]
name = ["buf_*", "csr_*", "flit_phase*", "rx_flit_*", "core_rst_n", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# crossings between rx_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_write.write_gray", "u_elastic_write.write_count[4]"]
reason = "Gray write pointer into core_clk; synthesis merges its top bit with the count's, which it equals"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_write.store_data", "u_elastic_write.store_lap"]
reason = "store words and lap markers, read only once the synchronised write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_write.flush_req", "u_elastic_read.flush_ack"]
reason = "flush request and acknowledge levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_read.core_flush"]
reason = "core reset status into rx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_write.gap_toggle"]
reason = "framing error toggle into core_clk"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "rx reset, asserted asynchronously and released through the rx reset synchroniser"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties scan_out low"

# the top's flit buffer SRAM, simulated around the partition in the top's bench
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# scan shift: test_mode high, every clock entry on scan_clk, reset pins direct
[[extra_bench]]
top = "carob_jam_tb"
files = ["rtl/jam_clock_mux.sv", "rtl/jam_sram_128x64.sv", "rtl/jam_flit_buffer.sv", "rtl/jam_phase_counter.sv", "rtl/jam_read_path.sv", "rtl/jam_reg_bus.sv", "rtl/jam_reg_port.sv", "rtl/jam_release.sv", "rtl/jam_ones_count.sv", "rtl/jam_retry_tracker.sv", "rtl/jam_top_regs.sv", "rtl/jam_tx_scheduler.sv", "rtl/carob_jam.sv", "tb/jam_tb_pkg.sv", "tb/jam_clock.sv", "tb/jam_die.sv", "tb/jam_reg_driver.sv", "tb/jam_scoreboard.sv", "tb/carob_jam_tb.sv"]
plusargs = ["+test=shift"]

# the read side's state register takes only its six named codes
[[coverage.exclude]]
module = "jam_elastic_read"
text = ["default: begin"]
reason = "the three-bit state is only ever loaded with its six named codes, so no input leads to codes 6 and 7 that the default arm recovers from"
