# The repairs' guard is lifted before hand-off, and the layout takes the
# name of the stage that final.tcl reads.
read_db $::env(RESULTS_DIR)/14_eco_repair.odb
set cleared 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    incr cleared
  }
}
utl::info FLW 238 "$cleared cells released from the repairs' guard"
write_db $::env(RESULTS_DIR)/12_setup_trim.odb
