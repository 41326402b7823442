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
set block [ord::get_db_block]
set margin 3.0
set removed 0
foreach port [get_ports -quiet rdi_tx*] {
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if { $setup >= 0 } {
    continue
  }
  lassign [spare_delay_cell $port $hold $margin] cell cell_delay
  if { $cell == "" } {
    utl::warn FLW 188 [format "%s misses setup by %.1f ps at SS with %.1f ps of hold at FF, and no delay cell can go" \
      [get_full_name $port] [expr { -$setup }] $hold]
    continue
  }
  set bterm [$block findBTerm [get_full_name $port]]
  set before [dict create]
  foreach net [tx_nets $bterm] {
    dict set before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
  }
  remove_buffers $cell
  foreach net [tx_nets $bterm] {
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
  route_unrouted setup_trim
  write_routed 12_setup_trim
  read_extracted 12_setup_trim
}
utl::info FLW 191 "$removed TX delay cells removed after routing"

report_tns
report_wns
report_worst_slack -min
write_db $::env(RESULTS_DIR)/12_setup_trim.odb
