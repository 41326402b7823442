source [file dirname [info script]]/open.tcl

# One corner a session: the corner's own libraries alone are loaded.
set corner $::env(ABSTRACT_CORNER)
set prefix [dict get {slow WC typical TC fast BC} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(${prefix}_NLDM_LIB_FILES) {
  read_liberty $lib
}
# At the top, the SRAMs' and the partitions' views too: without them the
# model had arcs on 94 of its 4,290 pins (run R32).
foreach name {ADDITIONAL_LIBS PARTITION_LIBS} {
  if { [info exists ::env($name)] } {
    foreach lib $::env($name) {
      read_liberty [regsub {_slow\.lib$} $lib "_$corner.lib"]
    }
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1

# The model would count a driving cell into every arc, the clock port's too,
# which the top then counts a second time: hold from the partition read up to
# 25 ps better there than in flat timing. The constraints are read without
# their set_driving_cell lines, so those inputs are ideal.
set sdc_file [open $::env(SDC_FILE)]
set sdc_lines [lsearch -all -inline -not -regexp [split [read $sdc_file] "\n"] {^\s*set_driving_cell\s}]
close $sdc_file
set view_sdc $::env(RESULTS_DIR)/abstract_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join $sdc_lines "\n"]
close $sdc_file
read_sdc $view_sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The scan inputs are left free, so that the model keeps the shift arcs.
unset_case_analysis [get_ports scan_en]
if { [llength [get_ports -quiet {scan_in[*]}]] > 0 } {
  unset_case_analysis [get_ports {scan_in[*]}]
}
set_clock_latency -source 0 [all_clocks]
set view_lib $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view_lib

# input slew limit
# The partition is closed with its top-driven inputs at up to 250 ps of slew,
# and the model's check arcs are scalar, so each data input carries that as
# its max_transition: the top's repair and sign-off then hold its wires to it.
if { $::env(DESIGN_NAME) == "jam_port" } {
  set lib_file [open $view_lib]
  set lines [split [read $lib_file] "\n"]
  close $lib_file
  set limited 0
  set out {}
  for { set i 0 } { $i < [llength $lines] } { incr i } {
    set line [lindex $lines $i]
    lappend out $line
    if { [regexp {^\s*pin\("[^"]+"\)\s*\{} $line] && [regexp {direction : input;} [lindex $lines [expr { $i + 1 }]]]
         && ![regexp {clock : true;} [lindex $lines [expr { $i + 2 }]]] } {
      lappend out [lindex $lines [incr i]]
      lappend out "      max_transition : 250;"
      incr limited
    }
  }
  if { $limited == 0 } {
    utl::error FLW 175 "no input pin found in $view_lib"
  }
  # register clock latency
  # The view hides the partition's registers, which flat timing counts into
  # the mean scan_clk arrival that the tester's timing refers to in shift.
  # Their number and mean latency from each clock pin stand in a comment
  # after the library's first line, which the top's shift hold repair reads.
  set latency {}
  foreach clock {core_clk rx_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if { [dict size $means] != 1 } {
      utl::error FLW 220 "no register latency measured on $clock"
    }
    lappend latency [format "%s %d registers, mean %.2f ps" $clock [dict size $pins] \
      [sta::time_sta_ui [lindex [dict values $means] 0]]]
  }
  set out [linsert $out 1 "  /* register clock latency from the pins: [join $latency {; }] */"]
  set lib_file [open $view_lib w]
  puts -nonewline $lib_file [join $out "\n"]
  close $lib_file
  utl::info FLW 176 "$limited input pins of $view_lib limited to 250 ps of slew"
  utl::info FLW 221 "register clock latency in $view_lib: [join $latency {; }]"
}

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
