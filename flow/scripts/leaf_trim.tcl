source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/post_route.tcl

# Early top leaves slowed on the final routing
# The setup trim pads early top leaves with delay cells on the ECO's
# parasitics, and a padded leaf no longer loads its driver as before, so its
# unpadded siblings arrive earlier. In run R48 two leaves behind one clock
# gate ended at 482.7 and 488.7 ps at SS against the latest sink's 590.9 ps,
# a core_clk skew of 108.2 ps through the hierarchy against 100. Here each
# top leaf with a sink more than 94 ps before the latest sink is swapped to
# the next slower threshold voltage, and then its drivers up to the gate,
# while every sink below each swapped cell stays 2 ps inside the latest.
# A swap keeps footprint and pins, so no wire moves; hold is then repaired
# on a new extraction in every mode, as after the setup trim.
set stage 13_leaf_trim
set ::env(EXTRACT_DB) $::env(RESULTS_DIR)/12_setup_trim.odb
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/${stage}_before.spef
exec [info nameofexecutable] -no_init -no_splash -exit $::flow_scripts/extract.tcl >@ stdout 2>@ stderr
open_corners 12_setup_trim
read_spef -corner slow $::env(EXTRACT_SPEF)
read_spef -corner fast $::env(EXTRACT_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# core_clk sinks of the top, by leaf
set sinks [all_registers -clock_pins -rise_clock core_clk -edge_triggered]
foreach macro [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *] {
  lappend sinks [get_pins [get_full_name $macro]/wclk] [get_pins [get_full_name $macro]/rclk]
}
set leaves [dict create]
set partition_pins {}
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell ref_name] == "jam_port" } {
    lappend partition_pins $pin
    continue
  }
  set iterm [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver != "NULL" } {
    dict lappend leaves [[$driver getInst] getName] $pin
  }
}
if { [dict size $leaves] == 0 } {
  utl::error FLW 247 "no core_clk leaf found at the top"
}

# the latest sink, the partitions' as in the setup trim
set view [open [lindex $::env(PARTITION_LIBS) 0]]
set text [read $view]
close $view
set pin_start [string first {pin("core_clk")} $text]
if { $pin_start < 0 || ![regexp -start $pin_start {max_clock_tree_path;[^"]*"([0-9.]+)"} $text -> inside_max] } {
  utl::error FLW 248 "no max_clock_tree_path on core_clk in [lindex $::env(PARTITION_LIBS) 0]"
}
proc arrivals { pins } {
  return [lmap pin $pins { get_property $pin arrival_max_rise }]
}
set top_latest 0.0
set top_earliest 1e9
dict for {leaf pins} $leaves {
  set top_latest [expr { max($top_latest, [tcl::mathfunc::max {*}[arrivals $pins]]) }]
  set top_earliest [expr { min($top_earliest, [tcl::mathfunc::min {*}[arrivals $pins]]) }]
}
set pin_latest [tcl::mathfunc::max {*}[arrivals $partition_pins]]
set latest [expr { max($top_latest, $pin_latest + $inside_max + 15.0) }]
set floor [expr { $latest - 94.0 }]
utl::info FLW 249 [format "core_clk latest sink %.1f ps at SS, top's earliest %.1f ps, floor %.1f ps" \
  $latest $top_earliest $floor]

# top sinks below a clock buffer
proc buffer_sinks { inst } {
  set found {}
  set stack [list $inst]
  while { [llength $stack] > 0 } {
    set current [lindex $stack 0]
    set stack [lrange $stack 1 end]
    set output [$current getFirstOutput]
    if { $output == "NULL" } {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [regexp {^BUF} [[$load getMaster] getName]] } {
        lappend stack $load
      } elseif { [[$load getMaster] isBlock] } {
        lappend found {*}[get_pins [$load getName]/[[$iterm getMTerm] getName]]
      } else {
        lappend found [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

set slower {SL L L R}
set swaps {}
set before_setup [sta::worst_slack_cmd max]
dict for {leaf pins} $leaves {
  if { [tcl::mathfunc::min {*}[arrivals $pins]] >= $floor } {
    continue
  }
  set current [$block findInst $leaf]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set master [$current getMaster]
    if { ![regexp {^BUF.*_ASAP7_75t_(SL|L)$} [$master getName] -> flavour]
         || [string match clock_trunk_* [$current getName]] } {
      break
    }
    set twin [vt_twin $current [dict get $slower $flavour]]
    if { $twin == "NULL" } {
      break
    }
    $current swapMaster $twin
    set below [buffer_sinks $current]
    if { [tcl::mathfunc::max {*}[arrivals $below]] > $latest - 2.0
         || [sta::worst_slack_cmd max] < min($before_setup, 0.0) } {
      $current swapMaster $master
      break
    }
    lappend swaps [$current getName]
    if { [tcl::mathfunc::min {*}[arrivals $pins]] >= $floor } {
      break
    }
    set driver [[[$current findITerm A] getNet] getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set current [$driver getInst]
  }
  utl::info FLW 250 [format "%s: earliest sink %.1f ps after the swaps" $leaf [tcl::mathfunc::min {*}[arrivals $pins]]]
}
set top_earliest 1e9
dict for {leaf pins} $leaves {
  set top_earliest [expr { min($top_earliest, [tcl::mathfunc::min {*}[arrivals $pins]]) }]
}
utl::info FLW 251 [format "%d clock buffers swapped to a slower threshold voltage: %s; top's earliest sink now %.1f ps" \
  [llength $swaps] [join $swaps] $top_earliest]

# slew on the setup trim's last routing
# The setup trim gives a net that stays over its slew limit a buffer at its
# far loads' centre, which leaves the whole wire to that buffer on the
# driver: in run R48 an SDFHx1 read flop in the central column drove
# buf_rd_data[215] 135 um to u_port0's edge, 421 ps at the new buffer
# against 320. A net with a pin still over its limit gets a BUFx4 beside its
# driver for the loads more than 10 um away, legalised with every other cell
# locked, and its nets are routed again.
proc slew_violations { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  return $pins
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set nets [lsort -unique [lmap pin [slew_violations] { get_full_name [get_nets -of_objects [get_pins $pin]] }]]
set buffered 0
foreach name $nets {
  set net [get_nets $name]
  set driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver_pin] != 1 } {
    utl::warn FLW 252 "$name: no single driver, left over its slew limit"
    continue
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver_pin]] getLocation] driver_x driver_y
  set far {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] load_x load_y
    if { [um [expr { abs($load_x - $driver_x) + abs($load_y - $driver_y) }]] > 10.0 } {
      lappend far $load
    }
  }
  if { [llength $far] == 0 } {
    utl::warn FLW 253 "$name: no load farther than 10 um from its driver, left over its slew limit"
    continue
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $far \
    -location [list [um $driver_x] [um $driver_y]] -buffer_name slew_split_ -net_name slew_split_net_
  incr buffered
}
utl::info FLW 254 "$buffered nets over their slew limit buffered beside their drivers, [llength [slew_violations]] pins left over their limit"

if { $buffered > 0 } {
  remove_fillers
  place_changed $placed
  set repair_db $::env(RESULTS_DIR)/${stage}_repair.odb
  write_db $repair_db
  route_in_sessions $repair_db $stage
} else {
  write_db $::env(RESULTS_DIR)/$stage.odb
}
hold_after_routing $::env(RESULTS_DIR)/$stage.odb
