# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name rx_clk -period 999.7 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mission mode
# scan_en and test_mode are held low in mission mode, which keeps the scan inputs and the rx reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# Every input is driven by the specification's port driver. The top drives the flit buffer, phase,
# release, reset and register-bus inputs over long wires; the partition's views give those inputs a
# slew limit of 250 ps, which holds the top's wires to it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set receive [at_mean_arrival rx_clk]

# RDI receive against rx_clk at the pin
# The top's window of 250 to 450 ps is widened by the skew between the io strip's data buffer and
# its clock entry buffer and test multiplexer.
set rdi_rx [get_ports {rdi_rx_data[*] rdi_rx_valid}]
set_input_delay -clock rx_clk -min 180 $rdi_rx
set_input_delay -clock rx_clk -max 480 $rdi_rx

# RDI transmit against core_clk at the pin
# The top's window of -450 to -50 ps is moved by the top's own core_clk latency to this pin, taken
# early at FF and late at SS, and narrowed by the io strip's output buffer.
set rdi_tx [get_ports {rdi_tx_data[*] rdi_tx_valid}]
set_output_delay -clock core_clk -min -290 $rdi_tx
set_output_delay -clock core_clk -max 290 $rdi_tx

# flit buffer, phase, release and reset
set from_top [get_ports {buf_rd_valid buf_rd_data[*] flit_phase[*] rx_flit_release core_rst_n}]
set_input_delay {*}$core -min 0 $from_top
set_input_delay {*}$core -max 450 $from_top
set to_top [get_ports {buf_wr_valid buf_wr_data[*] buf_wr_bad rx_flit_ready}]
set_output_delay {*}$core -min 0 $to_top
set_output_delay {*}$core -max 450 $to_top

# register bus
set csr_in [get_ports {csr_valid csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$core -min 0 $csr_in
set_input_delay {*}$core -max 450 $csr_in
set csr_out [get_ports {csr_ready csr_rdata[*]}]
set_output_delay {*}$core -min 0 $csr_out
set_output_delay {*}$core -max 450 $csr_out

# rx to core crossings
# Bound every rx to core path and drop its hold check. The Gray write pointer, flush_req and the gap
# toggle pass two-flop synchronisers, and store words are read only once the synchronised pointer shows them written.
set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# core to rx crossings
# Bound every core to rx path and drop its hold check. flush_ack and the core flush level pass
# two-flop synchronisers.
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# receive reset
# rx_rst_n is asserted asynchronously and released by the rx reset synchroniser, so it is bounded
# and has no removal check.
set_max_delay 700 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# scan
# the tester leaves the chains idle in mission mode, where scan_en deselects them anyway
set_case_analysis 0 [get_ports {scan_in[*]}]
# chains 0 and 1 end on core_clk registers, chains 2 and 3 on rx_clk registers
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -max 450 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$receive -min 0 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$receive -max 450 [get_ports {scan_out[2] scan_out[3]}]
