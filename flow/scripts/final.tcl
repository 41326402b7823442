source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl
open_corners $::env(FINAL_SOURCE)
set_propagated_clock [all_clocks]

# hand-off views
# extract_parasitics drops the router's patches, so the database and the
# DEF are written first.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)] $::env(RESULTS_DIR)/6_final.v
file copy -force $::env(SDC_FILE) $::env(RESULTS_DIR)/6_final.sdc

# parasitics
# The kit has one extraction rule set, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

# reports
set report $::env(REPORTS_DIR)/final_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
