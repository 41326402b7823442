source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl
open_corners 9_global_route
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

set arguments [list \
  -output_drc $::env(REPORTS_DIR)/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1]
detailed_route {*}$arguments

# The kit's technology LEF holds no antenna rules, so nothing is repaired here.

# filler
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if { ![design_is_routed] } {
  utl::error FLW 166 "nets are left unrouted"
}
report_design_area
write_db $::env(RESULTS_DIR)/10_detail_route.odb
