# clocks
# the top's test multiplexers put scan_clk on both clock pins in shift mode
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan_en and test_mode are held high while the tester shifts, which selects the scan inputs and
# bypasses the rx reset synchroniser
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# the tester holds both resets released while it shifts
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n}]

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
set tester [at_mean_arrival scan_clk]

# chains
set_input_delay {*}$tester -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$tester -max 4000 [get_ports {scan_in[*]}]
set_output_delay {*}$tester -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -max 4000 [get_ports {scan_out[*]}]

# functional ports
set inputs [get_ports {rdi_rx_data[*] rdi_rx_valid buf_rd_valid buf_rd_data[*] csr_valid csr_write csr_addr[*] csr_wdata[*] flit_phase[*] rx_flit_release}]
set_input_delay {*}$tester -min 0 $inputs
set_input_delay {*}$tester -max 4000 $inputs
set outputs [get_ports {rdi_tx_data[*] rdi_tx_valid buf_wr_valid buf_wr_data[*] buf_wr_bad csr_ready csr_rdata[*] rx_flit_ready}]
set_output_delay {*}$tester -min 0 $outputs
set_output_delay {*}$tester -max 4000 $outputs
