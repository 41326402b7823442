source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl

# Nets that the extraction of a routed database leaves without parasitics,
# one session: each net of ANNOTATION_DB that has a load and lacks its
# parasitics in ANNOTATION_SPEF in whole or in part loses its wires, so that
# it is routed again, and the database is written back if any did. In run R40 the routed
# top's leaf clock net clknet_leaf_18__21098_ came out of extraction without
# the CLK pin of a flop that the ECO's repair had resized (SDFHx1 to SDFHx2),
# although detailed routing reported no violation; flat timing, the clock
# report and the Gray-bus report then failed on it.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(WC_NLDM_LIB_FILES) [env_or_empty ADDITIONAL_LIBS] [env_or_empty PARTITION_LIBS]] {
  read_liberty $lib
}
read_db $::env(ANNOTATION_DB)
read_spef $::env(ANNOTATION_SPEF)

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
  utl::error FLW 225 "parasitic annotation report not understood"
}
set cleared {}
set section ""
foreach line [split $text "\n"] {
  if { [regexp {Found \d+ unannotated drivers} $line] } {
    set section whole
    continue
  }
  if { [regexp {Found \d+ partially unannotated drivers} $line] } {
    set section part
    continue
  }
  # a driver stands at the start of a line after one space; its loads, in
  # the partial section, stand after two
  if { $section == "" || ![regexp {^ (\S+)$} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    utl::error FLW 226 "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  # the tree builder's dummy loads (clkload*) drive nets with no load
  if { $net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 } {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if { [$db_net getWire] != "NULL" } {
    odb::dbWire_destroy [$db_net getWire]
  }
  lappend cleared [$db_net getName]
}
if { [llength $cleared] > 0 } {
  write_db $::env(ANNOTATION_DB)
}
utl::info FLW 227 "[llength $cleared] loaded nets without parasitics in whole or in part cleared ($unannotated drivers unannotated, $partial in part): $cleared"
