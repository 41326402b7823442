source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/post_route.tcl

# Shift-mode hold after routing, one corner a session
# The shift constraints refer the tester's timing to the mean scan_clk
# arrival at the registers, and with two corners loaded the register that
# stands for the mean is not that of either corner alone: on the routed top
# of run R32 a two-corner session set up as the ECO's shift step read the scan input scan_in[34]
# at -1.3 ps at SS where sign-off, one corner at a time, read -17.4 ps.
# This session loads one corner's libraries and views and reads the
# parasitics before the constraints, so that the mean is taken on the
# routed clock tree; on R32's routed top it read -19.5 ps at SS (1
# endpoint) and -25.0 ps at FF (343 endpoints), against sign-off's -17.4 and
# -19.8 ps. The RDI inputs at the partitions' pins are handled apart
# (below): in R32 only the two partitions of the top row missed, where
# scan_clk reaches the rx_clk pins 30 to 35 ps after the other rows.
set corner $::env(SHIFT_CORNER)
set prefix [dict get {slow WC fast BC} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(${prefix}_NLDM_LIB_FILES) [env_or_empty ADDITIONAL_LIBS]] {
  read_liberty $lib
}
foreach lib [env_or_empty PARTITION_LIBS] {
  read_liberty [regsub {_slow\.lib$} $lib "_$corner.lib"]
}
read_db $::env(SHIFT_DB)
set ::clock_tree_built 1
read_spef $::env(SHIFT_SPEF)
read_sdc $::env(CONSTRAINTS_DIR)/$::env(DESIGN_NAME).shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDF*]
set_propagated_clock [all_clocks]

# gated registers, as in the ECO's shift session: scan_en is held at the
# scan flops' SE pins, so that the clock gates pass scan_clk
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
set_false_path -from [get_ports scan_en]

proc worst_hold { } {
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
  return [get_property $path slack]
}
set misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
utl::info FLW 193 [format "shift hold at %s before repair: worst %.1f ps, %d endpoints" $corner [worst_hold] $misses]
if { [info exists ::env(SHIFT_REPORT_ONLY)] } {
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10 -endpoint_path_count 1] {
    puts [format "  %.1f ps %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  exit
}
if { $misses == 0 } {
  exit
}

set block [ord::get_db_block]

# scan_clk at the partitions' rx_clk pins
# Each row's scan branch runs from the spine to a row buffer in the central
# column and then about 144 um over the partition to the rx multiplexer at
# the die's edge. In run R32 the top row's wires were the slowest (57 ps from
# the spine and 59 ps to the multiplexer at FF, against 27 to 46 ps and 34 to
# 57 ps elsewhere), so its two partitions took scan_clk 30 to 35 ps after the
# others and their RDI inputs missed hold in shift. A partition whose rx_clk
# pin takes scan_clk more than 10 ps after the median of the eight gets its
# row buffer and its rx multiplexer in SLVT, which share footprint and pins,
# so no wire moves: 12 ps earlier at FF on R32's top row, which left 218
# endpoints within 3 ps of a miss instead of 393 before hold repair.
if { $corner == "fast" } {
  set partitions [get_cells -quiet -filter "ref_name == jam_port" *]
  set arrivals [lsort -real [lmap cell $partitions { get_property [get_pins [get_full_name $cell]/rx_clk] arrival_max_rise }]]
  set median [expr { ([lindex $arrivals 3] + [lindex $arrivals 4]) / 2.0 }]
  set swapped {}
  foreach cell $partitions {
    set pin [get_pins [get_full_name $cell]/rx_clk]
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival <= $median + 10.0 } {
      continue
    }
    set mux [[[[$block findInst [get_full_name $cell]] findITerm rx_clk] getNet] getFirstOutput]
    set branch [list [$mux getInst]]
    foreach iterm [[$mux getInst] getITerms] {
      set net [$iterm getNet]
      if { [$iterm isInputSignal] && $net != "NULL" && [$net getFirstOutput] != "NULL"
           && [string match scan_trunk_row* [[[$net getFirstOutput] getInst] getName]] } {
        lappend branch [[$net getFirstOutput] getInst]
      }
    }
    foreach inst $branch {
      set twin [vt_twin $inst SL]
      if { $twin != "NULL" && $twin != [$inst getMaster] } {
        $inst swapMaster $twin
        lappend swapped [$inst getName]
      }
    }
    utl::info FLW 206 [format "%s: scan_clk at rx_clk %.1f ps against a median of %.1f ps, now %.1f ps" \
      [get_full_name $cell] $arrival $median [get_property $pin arrival_max_rise]]
  }
  utl::info FLW 207 "[llength $swapped] scan branch cells swapped to SLVT: $swapped"
}

# The swapped cells count as unchanged and keep their wires; what is added
# below is placed with every other cell locked.
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# the tester's reference at the RDI inputs
# The RDI inputs are timed from the mean scan_clk arrival at the top's
# registers, all on the core and cfg side, and captured at the partitions'
# rx side. Hold cells for them go into the io strips beside the partitions,
# which are full at the top row: in a trial on run R32's routed top, 201 of
# them at port 0 and 4 routed with detours of up to 78 fF, and the router
# moved the top row's scan branch, which left 110 RDI inputs short by up to
# 21.9 ps at FF. Instead, delay buffers are added ahead of the core and cfg
# multiplexers' scan inputs, as the ECO's shift session does, which moves
# the top's registers and with them the reference, but not the rx side.
# Every other port is timed from and to registers that move with the
# reference, and the rx chains' scan outputs, which do not, kept over 210 ps
# of hold at FF in R32. Inside the partitions, paths from the rx to the core
# side that scan_en deselects lose what the buffers add (flat timing).
# Buffers are added in pairs while the RDI inputs are short of 5 ps and no
# other endpoint misses by more than 10 ps; the hold repair below then
# restores those with hold cells of their own. On R32's top one pair gave
# the RDI inputs 9.6 ps and took up to 1.6 ps from other endpoints, and a
# second pair was refused when the rule allowed no miss elsewhere.
if { $corner == "fast" && [llength [get_cells -quiet -filter "ref_name == jam_port" *]] > 0 } {
  set rdi_pins [get_pins -quiet -filter "direction == input" */rdi_rx*]
  proc worst_to { pins } {
    set path [lindex [find_timing_paths -path_delay min -to $pins -group_path_count 1] 0]
    if { $path == "" } {
      return 1e9
    }
    return [get_property $path slack]
  }
  proc worst_other { rdi_pins } {
    set_false_path -hold -to $rdi_pins
    set worst [worst_hold]
    unset_path_exceptions -hold -to $rdi_pins
    return $worst
  }
  set heads {}
  foreach name {u_core_clock_mux.u_select u_cfg_clock_mux.u_select} {
    set mux [$block findInst $name]
    set found ""
    foreach iterm [$mux getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" } {
        continue
      }
      set driver [$net getFirstOutput]
      if { ($driver != "NULL" && [string match scan_clock_delay_* [[$driver getInst] getName]])
           || ($driver == "NULL" && [$block findBTerm scan_clk] != "NULL" && [[$block findBTerm scan_clk] getNet] == $net) } {
        set found $iterm
      }
    }
    if { $found == "" } {
      utl::error FLW 210 "no scan_clk input found at $name"
    }
    lappend heads $found
  }
  set rdi_start [worst_to $rdi_pins]
  set other_start [worst_other $rdi_pins]
  set floor [expr { min($other_start, 0.0) - 10.0 }]
  set added 0
  while { $added < 6 && [worst_to $rdi_pins] < 5.0 } {
    set trial {}
    foreach iterm $heads {
      set mux [$iterm getInst]
      regexp {^u_(core|cfg)_} [$mux getName] -> side
      set head [$iterm getNet]
      set inst [delay_cell_ahead $iterm scan_clock_delay_${side}_routed_$added]
      lappend trial [list $inst $iterm $head [[$inst findITerm Y] getNet]]
    }
    if { [worst_other $rdi_pins] < $floor } {
      foreach item $trial {
        lassign $item inst iterm head output
        $iterm disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        $iterm connect $head
      }
      break
    }
    incr added
  }
  utl::info FLW 211 [format "%d delay buffers ahead of each of the core and cfg multiplexers: RDI inputs %.1f ps before, %.1f ps after; other endpoints %.1f ps before, %.1f ps after" \
    $added $rdi_start [worst_to $rdi_pins] $other_start [worst_other $rdi_pins]]
  # What the reference leaves short at the RDI inputs stays visible rather
  # than filling the io strips.
  set_false_path -hold -to $rdi_pins
}

# hold cells for the other misses
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
set_dont_use [get_lib_cells {*_ASAP7_75t_SL}]
repair_timing -hold -hold_margin 3 -allow_setup_violations -max_buffer_percent 5
utl::info FLW 194 [format "shift hold at %s after repair: worst %.1f ps" $corner [worst_hold]]
place_changed $placed
write_db $::env(SHIFT_DB)
