# Timing repair after the tree works on the slow and the fast corner together,
# each with its own libraries; the partition's views come one per corner.
proc read_corner_libraries { } {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} prefix {WC BC} {
    foreach lib [concat $::env(${prefix}_NLDM_LIB_FILES) [env_or_empty ADDITIONAL_LIBS]] {
      read_liberty -corner $corner $lib
    }
    foreach lib [env_or_empty PARTITION_LIBS] {
      read_liberty -corner $corner [regsub {_slow\.lib$} $lib "_$corner.lib"]
    }
  }
}
proc open_corners { stage } {
  read_corner_libraries
  read_db $::env(RESULTS_DIR)/$stage.odb
  set ::clock_tree_built [expr { $stage ni {7_detail_place} }]
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells */SDF*]
}

proc env_or_empty { name } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return {}
}

# flops and buffers that drive a port, through buffers and inverters
proc port_drivers { pattern } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![string match $pattern [$bterm getName]] || [$bterm getIoType] != "OUTPUT" } {
      continue
    }
    set net [$bterm getNet]
    while { $net != "NULL" } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" } {
        break
      }
      lappend found $driver
      set master [[$driver getMaster] getName]
      if { ![regexp {^(BUF|INV|HB)} $master] } {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return [lsort -unique $found]
}

# fill, supplies and the routing check, then the stage's database
proc write_routed { stage } {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if { ![design_is_routed] } {
    utl::error FLW 162 "nets are left unrouted in $stage"
  }
  write_db $::env(RESULTS_DIR)/$stage.odb
}

# parasitics of a stage's routed database, read for both corners
# Extraction runs in a session of its own, since it drops the router's
# patches from the wires.
set ::flow_scripts [file dirname [info script]]
proc read_extracted { stage } {
  set spef $::env(RESULTS_DIR)/$stage.spef
  set ::env(EXTRACT_DB) $::env(RESULTS_DIR)/$stage.odb
  set ::env(EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -no_init -no_splash -exit $::flow_scripts/extract.tcl >@ stdout 2>@ stderr
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# global-route capacity kept back for the detailed router
# ROUTING_LAYER_ADJUSTMENT on every routing layer, then each layer and value
# pair of ROUTING_LAYER_OVERRIDES on its own layer.
proc routing_adjustment { } {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_LAYER_ADJUSTMENT)
  foreach {layer value} [env_or_empty ROUTING_LAYER_OVERRIDES] {
    set_global_routing_layer_adjustment $layer $value
    utl::info FLW 218 "global-route adjustment $value on $layer"
  }
}

# routing of the nets without wires
# Guides are made again for every net, and the router keeps the wires that
# are left.
proc route_unrouted { stem } {
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock M4-$::env(MAX_ROUTING_LAYER)
  routing_adjustment
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt
  detailed_route \
    -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}

# nets from a TX port back through its buffers and delay cells to the flop
proc tx_nets { bterm } {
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

# delay cell that a TX bit can spare
# The hold cell on the port's fastest path at FF with the largest delay that
# the hold slack covers with the margin left, as {name delay}, or {"" 0}.
proc spare_delay_cell { port hold margin } {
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
  return [list $cell $cell_delay]
}

# clock buffers between a register and the clock port
proc clock_drivers { inst } {
  set found {}
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      break
    }
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# the same cell in another threshold voltage
proc vt_twin { inst flavour } {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$flavour" twin
  return [[ord::get_db] findMaster $twin]
}

# hold repair
# Delay cells come from RVT and LVT, except on the TX outputs. The TX window
# needs a slow-to-fast delay ratio under 1.88 from the clock pin, and the
# delay after the flop may take about 2.0 where the SLVT clock branch and
# flop stay near 1.75. BUFx4 and HB2xp67 in SLVT give the most delay a cell
# at that ratio (the other hold buffers run at 2.0 to 2.5), so the TX outputs
# are left out of the first pass and repaired alone in the second.
proc repair_hold { margin tx_margin } {
  unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
  set_dont_use [get_lib_cells {*_ASAP7_75t_SL}]
  set_false_path -hold -to [get_ports rdi_tx*]
  # Shift-mode hold of the scan inputs: the flow times the func constraints,
  # where scan_in is held at 0, but in shift the tester drives it from 0 ns
  # after the mean clock arrival at the registers. The same minimum delay
  # against core_clk, which carries scan_clk in shift, gets it repaired here.
  # A partition's scan inputs are held from the clock edge at its own pins
  # instead, since the top drives them from there (run R18: -105 ps at the
  # top on the rx chains, which the partition had held from its mean).
  set top [expr { [llength [get_cells -quiet -filter "ref_name == jam_port" *]] > 0 }]
  set scan_inputs [get_ports -quiet {scan_in[*]}]
  if { [llength $scan_inputs] > 0 } {
    unset_case_analysis $scan_inputs
    if { $top } {
      set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_inputs
    } else {
      set_input_delay -clock core_clk -min 0 $scan_inputs
      set_input_delay -clock rx_clk -min 0 -add_delay $scan_inputs
    }
  }
  # In shift the register port's outputs are held from the mean arrival at
  # all registers, which the core registers set, while in func they are held
  # from the cfg registers' own, which come earlier (run R16: -61 ps on
  # reg_ack in shift). Their minimum delay is moved by the difference, taken
  # at SS, for this repair.
  set register_outputs [get_ports -quiet -filter "direction == output" reg_*]
  if { [llength $register_outputs] > 0 } {
    set controller [at_mean_arrival cfg_clk]
    set offset [expr { [get_property [lindex [at_mean_arrival core_clk] end] arrival_max_rise]
                       - [get_property [lindex $controller end] arrival_max_rise] }]
    set_output_delay {*}$controller -min [expr { -max($offset, 0.0) }] $register_outputs
  }
  repair_timing -hold -hold_margin $margin -allow_setup_violations -max_buffer_percent 40
  if { [llength $scan_inputs] > 0 } {
    if { $top } {
      unset_input_delay -min $scan_inputs
    } else {
      unset_input_delay -min -clock [get_clocks core_clk] $scan_inputs
      unset_input_delay -min -clock [get_clocks rx_clk] $scan_inputs
    }
    set_case_analysis 0 $scan_inputs
  }
  if { [llength $register_outputs] > 0 } {
    set_output_delay {*}$controller -min 0 $register_outputs
  }

  unset_path_exceptions -hold -to [get_ports rdi_tx*]
  # At the top, the RDI outputs' hold is left to the partitions, whose TX
  # window is timed at their pins; the io strips hold only the port buffers.
  if { $top } {
    unset_dont_use [get_lib_cells *]
    set_dont_use $::env(DONT_USE_CELLS)
    unset_dont_use [get_lib_cells */SDF*]
    return
  }
  set others [all_registers]
  foreach port [all_outputs] {
    if { ![string match rdi_tx* [get_full_name $port]] } {
      lappend others $port
    }
  }
  set_false_path -hold -to $others
  set_dont_use [get_lib_cells *]
  unset_dont_use [get_lib_cells {BUFx4_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL}]
  repair_timing -hold -hold_margin $tx_margin -allow_setup_violations -max_buffer_percent 40
  unset_path_exceptions -hold -to $others

  unset_dont_use [get_lib_cells *]
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells */SDF*]
}

# TX delay trim
# A TX output that misses setup at SS loses the delay cell whose delay at FF
# its hold slack can spare, one cell a round.
proc trim_tx_delay { } {
  set trimmed 0
  foreach port [get_ports rdi_tx*] {
    for { set round 0 } { $round < 4 } { incr round } {
      set late [lindex [find_timing_paths -to $port -path_delay max -corner slow] 0]
      if { $late == "" || [get_property $late slack] >= 0 } {
        break
      }
      set early [lindex [find_timing_paths -to $port -path_delay min -corner fast] 0]
      set spare [expr { [get_property $early slack] - 2.0 }]
      set best ""
      set previous ""
      foreach point [get_property $early points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if { [regexp {^(hold\d+)/Y$} $name -> cell] && $previous != "" } {
          set delay [expr { [get_property $point arrival] - $previous }]
          if { $delay < $spare && ($best == "" || $delay > $best_delay) } {
            set best $cell
            set best_delay $delay
          }
        }
        set previous [get_property $point arrival]
      }
      if { $best == "" } {
        break
      }
      remove_buffers $best
      incr trimmed
    }
  }
  utl::info FLW 160 "$trimmed TX delay cells removed"
}

# cells off the rows
# Global placement stops with a tenth of the cells overflowing, and at the
# top many of those sit over partitions and SRAMs, where its density field is
# flat; repair can also put buffers there. Each cell that stands where no
# row runs is put on the nearest row of at least 14 um, or of the top's io
# strips, since legalisation searches only a short way from where a cell
# stands. Every row left after the floorplan has its taps.
proc move_to_rows { } {
  set block [ord::get_db_block]
  set rows {}
  set segments [dict create]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bottom [[[lindex [$block getRows] 0] getBBox] yMin]
  set core [$block getCoreArea]
  set strip [dbu $::env(IO_STRIP)]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set in_strip [expr { [$box xMax] <= [$core xMin] + $strip || [$box xMin] >= [$core xMax] - $strip }]
    if { [um [$box dx]] >= $::env(ROW_MIN_WIDTH) || $in_strip } {
      lappend rows $box
      dict lappend segments [expr { ([$box yMin] - $bottom) / $height }] [list [$box xMin] [$box xMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set index [expr { ($y - $bottom + $height / 2) / $height }]
    set covered 0
    if { [dict exists $segments $index] } {
      foreach segment [dict get $segments $index] {
        if { $x >= [lindex $segment 0] && $x + $width <= [lindex $segment 1] } {
          set covered 1
          break
        }
      }
    }
    if { $covered } {
      continue
    }
    set best ""
    foreach row $rows {
      set row_x [expr { min(max($x, [$row xMin]), [$row xMax] - $width) }]
      set distance [expr { abs($row_x - $x) + abs([$row yMin] - $y) }]
      if { $best == "" || $distance < $best } {
        set best $distance
        set target [list $row_x [$row yMin]]
      }
    }
    $inst setLocation {*}$target
    incr moved
  }
  utl::info FLW 134 "$moved cells moved onto rows"
}

# mirroring
# optimize_mirroring visits its candidates in the order of a table keyed by
# net addresses, which shift with the environment, the folder names and the
# thread count, so its flips change from one build folder to the next. The
# same greedy pass is made here over the nets longest first, ties in
# database order.
proc mirror_cells { } {
  set block [ord::get_db_block]
  set boxes [dict create]
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > 100 } {
      continue
    }
    set box [$net getTermBBox]
    dict set boxes $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend nets [list [expr { [$box dx] + [$box dy] }] $net]
  }

  set candidates {}
  set seen [dict create]
  foreach item [lsort -integer -decreasing -index 0 $nets] {
    set net [lindex $item 1]
    lassign [dict get $boxes $net] x_min y_min x_max y_max
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$inst isCore] || [$inst isFixed] || [dict exists $seen $inst] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { $found && ($x == $x_min || $x == $x_max || $y == $y_min || $y == $y_max) } {
        dict set seen $inst 1
        lappend candidates $inst
      }
    }
  }

  set flipped {R0 MY MY R0 MX R180 R180 MX}
  set mirrored 0
  foreach inst $candidates {
    set orient [$inst getOrient]
    if { ![dict exists $flipped $orient] } {
      continue
    }
    set inst_nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [dict exists $boxes $net] } {
        lappend inst_nets $net
      }
    }
    set before 0
    foreach net $inst_nets {
      lassign [dict get $boxes $net] x_min y_min x_max y_max
      incr before [expr { $x_max - $x_min + $y_max - $y_min }]
    }
    $inst setLocationOrient [dict get $flipped $orient]
    set after 0
    set moved {}
    foreach net $inst_nets {
      set box [$net getTermBBox]
      lappend moved $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr after [expr { [$box dx] + [$box dy] }]
    }
    if { $after > $before } {
      $inst setLocationOrient $orient
    } else {
      dict for {net box} $moved {
        dict set boxes $net $box
      }
      incr mirrored
    }
  }
  utl::info FLW 182 "$mirrored instances mirrored"
}
