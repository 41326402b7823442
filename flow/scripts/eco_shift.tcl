source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/post_route.tcl

# Shift-mode hold, in a session with the shift constraints alone. Under the
# func constraints the paths between the rx and the core domain have no hold
# check, while in shift both domains take scan_clk, one through the rx tree
# and one through the core tree (run R17: -7.2 ps on Gray pointer bits into
# the core synchronisers).
set ::env(SDC_FILE) $::env(CONSTRAINTS_DIR)/$::env(DESIGN_NAME).shift.sdc
open_corners 10_detail_route
set_propagated_clock [all_clocks]

# gated registers
# OpenSTA passes no clock edge through a gate whose test enable is held at 1,
# which left every gated register untimed here (run R26: the sign-off run found
# cfg_clk to core_clk hold misses of 70.8 ps at FF that this session had not
# seen). scan_en is held at the scan flops' SE pins instead, and the port is
# free, as in the flat report. It stays high in shift, so its own paths are
# not timed.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
set_false_path -from [get_ports scan_en]

read_spef -corner slow $::env(EXTRACT_SPEF)
read_spef -corner fast $::env(EXTRACT_SPEF)
report_worst_slack -min
set block [ord::get_db_block]

# scan_clk at the partitions' clock pins
# In shift, scan_clk reaches each partition's core_clk pin through the core
# trunk and its rx_clk pin through the scan branch and the port's rx
# multiplexer. Each partition is closed alone with one scan_clk on both pins,
# and the top's registers, whose mean arrival the tester's timing refers to,
# are balanced to the partitions' core side. Routed, the rx_clk pins took
# scan_clk 116 ps (SS) after the core_clk pins (run R29), which cost hold at
# the RDI inputs against the tester's timing (-38.6 ps at FF, 267 endpoints)
# and, in flat timing, inside each partition from its core side to its rx
# side (-56.7 ps at FF). A chain of delay buffers on scan_clk ahead of the
# core and cfg multiplexers alone brings the core side to the rx side; cfg
# keeps its place against core, and func timing does not pass through it.
set partitions [get_cells -quiet -filter "ref_name == jam_port" *]
if { [llength $partitions] > 0 } {
  proc mean_arrival { pins } {
    set total 0.0
    foreach pin $pins {
      set total [expr { $total + [get_property $pin arrival_max_rise] }]
    }
    return [expr { $total / [llength $pins] }]
  }
  set rx_pins [lmap cell $partitions { get_pins [get_full_name $cell]/rx_clk }]
  set core_pins [lmap cell $partitions { get_pins [get_full_name $cell]/core_clk }]
  set block [ord::get_db_block]
  set scan_net [[$block findBTerm scan_clk] getNet]
  set ends {}
  foreach iterm [$scan_net getITerms] {
    if { [regexp {^u_(core|cfg)_clock_mux\.u_select$} [[$iterm getInst] getName]] } {
      lappend ends $iterm
    }
  }
  if { [llength $ends] != 2 } {
    utl::error FLW 184 "scan_clk reaches [llength $ends] of the core and cfg multiplexers, not 2"
  }
  set rx_mean [mean_arrival $rx_pins]
  set core_start [mean_arrival $core_pins]
  set added 0
  set heads [lmap iterm $ends { $iterm getNet }]
  while { $added < 40 } {
    set core_mean [mean_arrival $core_pins]
    set gap [expr { $rx_mean - $core_mean }]
    # a buffer is added while it takes the gap closer to zero
    if { $added == 0 } {
      set step 0.0
    } else {
      set step [expr { ($core_mean - $core_start) / $added }]
    }
    if { $gap <= 0 || ($added > 0 && $gap < $step / 2) } {
      break
    }
    set next {}
    foreach iterm $ends head $heads {
      regexp {^u_(core|cfg)_} [[$iterm getInst] getName] -> side
      set inst [delay_cell_ahead $iterm scan_clock_delay_${side}_$added]
      lappend next [[$inst findITerm Y] getNet]
    }
    set heads $next
    incr added
  }
  utl::info FLW 185 [format "scan_clk at the rx_clk pins %.1f ps, at the core_clk pins %.1f ps before and %.1f ps after %d delay buffers ahead of each of the core and cfg multiplexers" \
    $rx_mean $core_start [mean_arrival $core_pins] $added]
}

proc net_pins { net } {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}

# slew
# The flow holds scan_in at 0 under the func constraints, so only this
# session sees the scan_in nets that run across the top to the partitions.
repair_design -slew_margin 10 -cap_margin 10

# At the top the RDI inputs' misses at the partitions' pins are left out:
# each would take two or three delay cells, some 6,000 in all, which the io
# strips beside those pins cannot hold.
set rdi_pins {}
foreach partition [get_cells -quiet -filter "ref_name == jam_port" *] {
  lappend rdi_pins {*}[get_pins -quiet [get_full_name $partition]/rdi_rx*]
}
if { [llength $rdi_pins] > 0 } {
  set_false_path -hold -to $rdi_pins
}

# The partition's margin is the func repair's 6 ps: its paths from the rx
# side to the core side are timed only in shift, and with its core_clk pin
# below the SRAM band the core side's clock came later, and three of them
# lost 2.4 ps to the ECO's routing and missed by 0.4 ps at FF in the
# sign-off run (run R37). Flat timing reads a partition's hold 4 to 6 ps
# worse than the partition alone.
set shift_margin [expr { [llength [get_cells -quiet -filter "ref_name == jam_port" *]] > 0 ? 2 : 6 }]
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
set_dont_use [get_lib_cells {*_ASAP7_75t_SL}]
repair_timing -hold -hold_margin $shift_margin -allow_setup_violations -max_buffer_percent 5
report_worst_slack -min

# A net that the repair split must be routed again by the ECO stage. The
# repair drops such a net's wire itself; any wire left is removed here.
set cleared 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] == [net_pins $net] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 172 "$cleared wires cleared after shift-mode hold repair"
write_db $::env(RESULTS_DIR)/11_eco_shift.odb
