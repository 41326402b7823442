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

# The slew repair and the setup sizing may change only the cells that the
# patch added: every cell of the frozen layout keeps its master and its
# place, and the clock tree is left as it is.
remove_fillers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![string match eco_cell_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
repair_design -slew_margin 5 -cap_margin 5

# setup
# Only the new cells are sized: each new cell on a path that misses setup at
# SS, or comes within 2 ps, tries every drive strength and threshold voltage
# of its function and keeps the one that gives its path the most slack, a
# round at a time. repair_timing -setup stopped here twice: with the routed
# parasitics its first cell swap crashed (signal 11 in the global router's
# net callback), and inside an incremental global route it stopped on a
# reused net whose route did not reach its pins (RSZ-0074).
proc function_masters { master } {
  set stem [regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [$master getName] {}]
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set name [$other getName]
      if { [regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $name {}] != $stem
           || [llength [get_lib_cells -quiet */$name]] == 0 } {
        continue
      }
      set allowed 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $name] } {
          set allowed 0
        }
      }
      if { $allowed } {
        lappend found $other
      }
    }
  }
  return $found
}

# New loads on frozen nets slow the frozen paths through them (on release
# 1.1's layout a path of frozen cells alone, into a chosen_slot register,
# came out 13 ps short of setup at SS). On each such path the new cells'
# pins on a frozen net are put behind a buffer of their own, named as the
# patch's cells, and the sizing below then covers it too.
proc last_eco_number { } {
  set last -1
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^eco_cell_(\d+)$} [$inst getName] -> number] && $number > $last } {
      set last $number
    }
  }
  return $last
}

proc isolate_new_loads { margin } {
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output"
           || [string match eco_cell_* [get_full_name [get_cells -of_objects $pin]]] } {
        continue
      }
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  set number [last_eco_number]
  set isolated 0
  dict for {name net} $nets {
    if { [dict exists $::relieved $name] } {
      continue
    }
    dict set ::relieved $name 1
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if { [string match eco_cell_* [get_full_name [get_cells -of_objects $load]]] } {
        lappend loads $load
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    incr number
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $loads \
      -buffer_name eco_cell_$number -net_name eco_net_$number
    incr isolated
  }
  return $isolated
}

set margin 2.0
set swaps 0
set ::relieved [dict create]
for { set round 0 } { $round < 10 } { incr round } {
  set isolated [isolate_new_loads $margin]
  # Paths are read out before any swap, since a path object read after a
  # swap crashed the session.
  set work {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name [get_cells -of_objects $pin]]
      if { [string match eco_cell_* $name] && [get_property $pin direction] == "output" && $name ni $cells } {
        lappend cells $name
      }
    }
    lappend work [get_property $path endpoint] $cells
  }
  set changed 0
  foreach {endpoint cells} $work {
    foreach name $cells {
      set inst [$block findInst $name]
      set original [$inst getMaster]
      set best $original
      set best_slack [get_property $endpoint slack_max]
      foreach candidate [function_masters $original] {
        if { $candidate == $original } {
          continue
        }
        $inst swapMaster $candidate
        set slack [get_property $endpoint slack_max]
        if { $slack > $best_slack + 0.5 } {
          set best $candidate
          set best_slack $slack
        }
      }
      $inst swapMaster $best
      if { $best != $original } {
        incr changed
      }
    }
  }
  incr swaps $changed
  utl::info FLW 239 "setup round $round: $isolated frozen nets relieved of new loads, $changed new cells resized, worst slack [format %.1f [expr { [sta::worst_slack_cmd max] * 1e12 }]] ps"
  if { $changed == 0 && $isolated == 0 } {
    break
  }
}
utl::info FLW 240 "$swaps new cells resized for setup"
report_checks -path_delay max -group_path_count 3 -format full -fields {fanout cap slew} -digits 1

# Hold cells go ahead of the frozen cells' pins too (RSZ-3009 with the
# guard on), and only add cells, so the guard is lifted here.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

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
