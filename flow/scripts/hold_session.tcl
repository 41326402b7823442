source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/post_route.tcl

# Hold after routing, one mode and one corner a session
# HOLD_MODE is shift or func, HOLD_CORNER slow, fast or both (func, with
# the corners' own libraries and views as in the flow's other func repairs);
# the session repairs
# HOLD_DB on the parasitics in HOLD_SPEF and writes it back. With
# HOLD_REPORT_ONLY it lists the worst misses and writes nothing.
#
# Shift: the shift constraints refer the tester's timing to the mean scan_clk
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
#
# Func: the setup trim's repair works on the parasitics of the ECO's routing,
# and the nets that its slew repair changes are routed again after it. In run
# R37 a hold cell that the slew repair resized (HB4xp67 to BUFx2) lost a
# 17 um detour with its new wire: the SRAM write data behind it read +13.5 ps
# at FF at the repair and -2.7 ps on the final layout. The func session runs
# on the extraction of that final routing.
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
if { $corner == "both" } {
  # func: both corners, as in the flow's other func repairs, so that a hold
  # cell that would cost setup at SS is refused
  read_corner_libraries
  read_db $::env(HOLD_DB)
  set ::clock_tree_built 1
  read_spef -corner slow $::env(HOLD_SPEF)
  read_spef -corner fast $::env(HOLD_SPEF)
} else {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set prefix [dict get {slow WC fast BC} $corner]
  foreach lib [concat $::env(${prefix}_NLDM_LIB_FILES) [env_or_empty ADDITIONAL_LIBS]] {
    read_liberty $lib
  }
  foreach lib [env_or_empty PARTITION_LIBS] {
    read_liberty [regsub {_slow\.lib$} $lib "_$corner.lib"]
  }
  read_db $::env(HOLD_DB)
  set ::clock_tree_built 1
  read_spef $::env(HOLD_SPEF)
}
read_sdc $::env(CONSTRAINTS_DIR)/$::env(DESIGN_NAME).$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */SDF*]
set_propagated_clock [all_clocks]

# gated registers, as in the ECO's shift session: scan_en is held at the
# scan flops' SE pins, so that the clock gates pass scan_clk
if { $mode == "shift" } {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  set_false_path -from [get_ports scan_en]
}
# At the top the RDI outputs' hold is left to the partitions, as in the
# flow's other hold repairs.
set top [expr { [llength [get_cells -quiet -filter "ref_name == jam_port" *]] > 0 }]
if { $mode == "func" && $top } {
  set_false_path -hold -to [get_ports rdi_tx*]
}

# the tester's reference over every register
# The shift constraints refer the tester's timing to the mean scan_clk
# arrival over the registers that the session sees, which at the top leaves
# out the partitions' own, hidden in their views. Flat timing counts them,
# and on run R37's final layout its reference lay about 26 ps later at FF,
# so five outputs of the top's register port and scan chain met hold here
# and missed it in flat timing by up to 9.2 ps (run R39). Each view gives
# the number of its registers and their mean latency from each clock pin;
# with the pins' arrivals here they give the mean over every register, and
# the outputs that the top's registers drive to the tester keep that much
# more hold. The RDI outputs, launched inside the partitions, are left as
# they are.
if { $mode == "shift" && $top } {
  lassign [::clock_arrival::measure scan_clk] name top_pins top_means
  set total [dict size $top_pins]
  set top_mean [sta::time_sta_ui [lindex [dict values $top_means] 0]]
  set sum [expr { $total * $top_mean }]
  set view_file [regsub {_slow\.lib$} [lindex $::env(PARTITION_LIBS) 0] "_$corner.lib"]
  set file [open $view_file]
  set text [read $file]
  close $file
  if { ![regexp {register clock latency from the pins: core_clk (\d+) registers, mean ([0-9.]+) ps; rx_clk (\d+) registers, mean ([0-9.]+) ps} \
          $text -> core_count core_mean rx_count rx_mean] } {
    utl::error FLW 222 "no register clock latency in $view_file"
  }
  foreach cell [get_cells -filter "ref_name == jam_port" *] {
    foreach pin_name {core_clk rx_clk} count [list $core_count $rx_count] mean [list $core_mean $rx_mean] {
      set pin [get_pins [get_full_name $cell]/$pin_name]
      set arrival [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }]
      set sum [expr { $sum + $count * ($arrival + $mean) }]
      incr total $count
    }
  }
  # The tester's timing is referred to one register, the one nearest the
  # mean; the offset is taken from that register's own arrival, so that what
  # is left between the two references is the flat reference register's own
  # distance from the flat mean.
  set tester [at_mean_arrival scan_clk]
  set reference [lindex $tester end]
  set offset [expr { $sum / $total - ([get_property $reference arrival_max_rise] + [get_property $reference arrival_min_rise]) / 2.0 }]
  # A negative minimum output delay asks for that much more hold. Where the
  # mean over every register comes earlier (at SS in run R40, by 12.2 ps),
  # the tester drives the inputs earlier, and scan_in[34] missed hold into
  # u_reg_port.reg_ack by 0.1 ps in flat timing: the scan and register-port
  # inputs then keep that much more hold. The RDI inputs are left to the
  # delay ahead of the core and cfg multiplexers above.
  # Flat timing's own reference register lies off its mean too: in run R39
  # the session read the outputs 2.1 ps less short than flat timing did, so
  # the side that the offset tightens takes 3 ps more.
  if { $offset > 0 } {
    set offset [expr { $offset + 3.0 }]
    set_output_delay {*}$tester -min [expr { -$offset }] [get_ports {scan_out[*] reg_ack reg_rdata[*]}]
  } else {
    set offset [expr { $offset - 3.0 }]
    set_input_delay {*}$tester -min $offset [get_ports {scan_in[*] reg_req reg_write reg_addr[*] reg_wdata[*]}]
  }
  utl::info FLW 223 [format "shift at %s: mean scan_clk arrival %.1f ps over the top's %d registers, %.1f ps over all %d; against the reference register, outputs to the tester keep %.1f ps more hold, inputs from it %.1f ps" \
    $corner $top_mean [dict size $top_pins] [expr { $sum / $total }] $total [expr { max($offset, 0.0) }] [expr { max(-$offset, 0.0) }]]
}

proc worst_hold { } {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
# nets without parasitics
# In the func session on a routed database, each net with a load that the
# extraction left without parasitics in whole or in part loses its wires,
# so that it is routed again with the repairs. In run R40 the routed top's
# leaf clock net clknet_leaf_18__21098_ came out of extraction without the
# CLK pin of a flop that the ECO's repair had resized (SDFHx1 to SDFHx2),
# although detailed routing reported no violation; flat timing, the clock
# report and the Gray-bus report failed on it. Routed again alone, the net
# extracted with all its 8 pins.
set cleared {}
if { $mode == "func" } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
       || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
    utl::error FLW 225 "parasitic annotation report not understood"
  }
  set section ""
  foreach line [split $text "\n"] {
    if { [regexp {Found \d+ (partially )?unannotated drivers} $line] } {
      set section drivers
      continue
    }
    # a driver stands after one space, the loads of a partial one after two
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
  utl::info FLW 227 "[llength $cleared] loaded nets without parasitics in whole or in part cleared ($unannotated drivers unannotated, $partial in part): $cleared"
}

set misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
utl::info FLW 193 [format "%s hold at %s before repair: worst %.1f ps, %d endpoints" $mode $corner [worst_hold] $misses]
if { [info exists ::env(HOLD_REPORT_ONLY)] } {
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10 -endpoint_path_count 1] {
    puts [format "  %.1f ps %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  exit
}
if { $misses == 0 } {
  if { [llength $cleared] > 0 } {
    write_db $::env(HOLD_DB)
  }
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
if { $mode == "shift" && $corner == "fast" } {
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
# below is placed with every other cell locked, in place of the fillers of a
# routed database.
remove_fillers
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
if { $mode == "shift" && $corner == "fast" && $top } {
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
  # a later session numbers its buffers after those already there
  set first 0
  while { [$block findInst scan_clock_delay_core_routed_$first] != "NULL" } {
    incr first
  }
  while { $added < 6 && [worst_to $rdi_pins] < 5.0 } {
    set trial {}
    foreach iterm $heads {
      set mux [$iterm getInst]
      regexp {^u_(core|cfg)_} [$mux getName] -> side
      set head [$iterm getNet]
      set inst [delay_cell_ahead $iterm scan_clock_delay_${side}_routed_[expr { $first + $added }]]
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
if { $mode == "func" } {
  repair_timing -hold -hold_margin 3 -max_buffer_percent 5
} else {
  repair_timing -hold -hold_margin 3 -allow_setup_violations -max_buffer_percent 5
}
utl::info FLW 194 [format "%s hold at %s after repair: worst %.1f ps" $mode $corner [worst_hold]]
place_changed $placed
write_db $::env(HOLD_DB)
