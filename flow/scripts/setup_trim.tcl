source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl
open_corners 11_eco
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

# parasitics of the routed layout, extracted at the end of the ECO stage
read_spef -corner slow $::env(RESULTS_DIR)/11_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/11_eco.spef
report_tns
report_wns
report_worst_slack -min

# setup trim by threshold voltage
# The ECO stage repairs setup on the parasitics of the first routing and
# then routes again, which moved long paths at the top by up to 100 ps (run
# R26). Each cell on a path that misses setup at SS is swapped to the next
# faster flavour, which shares footprint and pins, so no wire moves. A swap
# is kept only where the setup TNS gains and the hold WNS and TNS lose
# nothing. Hold delay cells are left as they are.
set faster {R L L SL}
set swapped 0
for { set round 0 } { $round < 6 } { incr round } {
  set names {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 \
                  -endpoint_path_count 1 -corner slow] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] == "output" && [llength [get_cells -quiet -of_objects $pin]] > 0 } {
        lappend names [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_tns [sta::total_negative_slack_cmd min]
  set hold_wns [sta::worst_slack_cmd min]
  set kept 0
  foreach name [lsort -unique $names] {
    set inst [[ord::get_db_block] findInst $name]
    if { $inst == "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    set master [$inst getMaster]
    if { [string match HB* [$master getName]]
         || ![regexp {_ASAP7_75t_(R|L)$} [$master getName] -> flavour] } {
      continue
    }
    set twin [vt_twin $inst [dict get $faster $flavour]]
    if { $twin == "NULL" } {
      continue
    }
    $inst swapMaster $twin
    if { [sta::total_negative_slack_cmd max] > $setup_tns
         && [sta::total_negative_slack_cmd min] >= $hold_tns
         && [sta::worst_slack_cmd min] >= $hold_wns } {
      set setup_tns [sta::total_negative_slack_cmd max]
      incr kept
    } else {
      $inst swapMaster $master
    }
  }
  incr swapped $kept
  if { $kept == 0 } {
    break
  }
}
utl::info FLW 174 "$swapped cells swapped to a faster threshold voltage for setup"

# TX delay cells after routing
# A TX bit whose path is all SLVT gains nothing from the swaps above, and
# routing can still take more setup from it than the trim before routing left
# (run R30: rdi_tx_data[164] at -7.9 ps at SS, with 21.7 ps of hold at FF).
# Such a bit loses the delay cell whose delay at FF its hold slack can spare
# with 3 ps left, and only the net that the removal joins is routed again.
# No cell moves, so no pin needs new access.
proc path_nets { bterm } {
  set nets {}
  set net [$bterm getNet]
  while { $net != "NULL" } {
    lappend nets $net
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

set block [ord::get_db_block]
set margin 3.0
set removed 0
foreach port [get_ports -quiet rdi_tx*] {
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if { $setup >= 0 } {
    continue
  }
  set points [get_property [lindex [find_timing_paths -to $port -path_delay min -corner fast] 0] points]
  set arrivals [lmap point $points { get_property $point arrival }]
  set pins [lmap point $points { get_full_name [get_property $point pin] }]
  set cell ""
  set cell_delay 0.0
  for { set index 1 } { $index < [llength $pins] } { incr index } {
    set delay [expr { [lindex $arrivals $index] - [lindex $arrivals [expr { $index - 1 }]] }]
    if { [regexp {^(hold\d+)/Y$} [lindex $pins $index] -> name]
         && $delay <= $hold - $margin && $delay > $cell_delay } {
      set cell $name
      set cell_delay $delay
    }
  }
  if { $cell == "" } {
    utl::warn FLW 188 [format "%s misses setup by %.1f ps at SS with %.1f ps of hold at FF, and no delay cell can go" \
      [get_full_name $port] [expr { -$setup }] $hold]
    continue
  }
  set bterm [$block findBTerm [get_full_name $port]]
  set before [dict create]
  foreach net [path_nets $bterm] {
    dict set before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
  }
  remove_buffers $cell
  foreach net [path_nets $bterm] {
    set name [$net getName]
    if { (![dict exists $before $name]
          || [dict get $before $name] != [lsort [lmap iterm [$net getITerms] { $iterm getId }]])
         && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 189 [format "%s: %s removed (%.1f ps at FF), setup %.1f ps at SS, hold %.1f ps at FF before" \
    [get_full_name $port] $cell $cell_delay $setup $hold]
  incr removed
}

if { $removed > 0 } {
  filler_placement $::env(FILL_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $layers $::env(ROUTING_LAYER_ADJUSTMENT)
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_setup_trim.rpt
  detailed_route \
    -output_drc $::env(REPORTS_DIR)/setup_trim_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  global_connect
  check_placement -verbose
  if { ![design_is_routed] } {
    utl::error FLW 190 "nets are left unrouted after the TX delay cells were removed"
  }
  write_db $::env(RESULTS_DIR)/12_setup_trim.odb
  set spef $::env(RESULTS_DIR)/12_setup_trim.spef
  set ::env(EXTRACT_DB) $::env(RESULTS_DIR)/12_setup_trim.odb
  set ::env(EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -no_init -no_splash -exit [file dirname [info script]]/extract.tcl \
    >@ stdout 2>@ stderr
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
utl::info FLW 191 "$removed TX delay cells removed after routing"

report_tns
report_wns
report_worst_slack -min
write_db $::env(RESULTS_DIR)/12_setup_trim.odb
