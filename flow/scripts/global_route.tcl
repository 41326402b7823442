source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl
open_corners 8_cts
set_propagated_clock [all_clocks]

# layers
# Clock nets stay on M4 and above, where their parasitics were estimated.
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock M4-$::env(MAX_ROUTING_LAYER)
routing_adjustment

pin_access
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -allow_congestion \
  -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# Setup is left to the ECO on the routed layout: with global-route
# parasitics the repair spends its time on the TX outputs, which only
# removing delay cells can mend.
repair_design
repair_hold 5 5
trim_tx_delay

global_route -start_incremental
move_to_rows
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5
report_checks -path_delay min -group_path_count 5
report_design_area

write_db $::env(RESULTS_DIR)/9_global_route.odb
