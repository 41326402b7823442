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
report_tns
report_wns
report_worst_slack -min
write_db $::env(RESULTS_DIR)/12_setup_trim.odb
