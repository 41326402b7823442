source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/post_route.tcl

open_corners 13_eco_patch
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
read_extracted 13_eco_patch
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The repairs may change only the cells that the patch added, and put new
# buffers on any net: every cell of the frozen layout keeps its master and
# its place, and the clock tree is left as it is.
set block [ord::get_db_block]
set frozen_cells {}
foreach inst [$block getInsts] {
  if { ![string match eco_cell_* [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend frozen_cells $inst
  }
}

remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
repair_design -slew_margin 5 -cap_margin 5

# setup
# The TX outputs keep the frozen layout's window, which no new cell reaches.
set_false_path -setup -to [get_ports rdi_tx*]
repair_timing -setup -setup_margin 2 -skip_last_gasp -max_passes 200
unset_path_exceptions -setup -to [get_ports rdi_tx*]

# hold in func at both corners here, in shift one corner a session below
repair_hold 3 0
place_changed $placed
report_worst_slack -max
report_worst_slack -min

set repair_db $::env(RESULTS_DIR)/14_eco_repair_placed.odb
write_db $repair_db
hold_sessions $repair_db $::env(RESULTS_DIR)/13_eco_patch.spef {shift fast shift slow}
route_in_sessions $repair_db 14_eco_repair

# hold on the routed layout's own parasitics
hold_after_routing $::env(RESULTS_DIR)/14_eco_repair.odb
