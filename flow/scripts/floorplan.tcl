source [file dirname [info script]]/open.tcl
package require json

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
if { [info exists ::env(PARTITION_LEFS)] } {
  foreach lef $::env(PARTITION_LEFS) {
    read_lef $lef
  }
} else {
  # the partition's outline is sized with the top's SRAM blocks in view
  read_lef $::env(SRAM_LEF)
}
read_views
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

proc snap { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

# Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um, sites
# (0.054 um) and M5 tracks every 0.432 um, so partitions and their copies
# land on both grids when their sizes and places are multiples of these.
set macro_pitch_y 2.16
set macro_pitch_x 0.432

# cell area
# Every flop is counted at its scan twin's size, since scan swaps them after
# global placement.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin != "NULL" } {
    set master $twin
    incr flops
  }
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
puts [format "cell area %.1f um2 with %d flops at their scan twins" $cell_area $flops]

# The clock trees, timing repair and hold delay add to the area after
# placement, and the outlines are sized for the routed area.
set own_growth [expr { $::env(DESIGN_NAME) == "jam_port" ? $::env(PARTITION_GROWTH) : $::env(TOP_GROWTH) }]
set cell_area [expr { $cell_area * $own_growth }]

# outline
set ports_per_side $::env(PORTS_PER_SIDE)
set ports [expr { 2 * $ports_per_side }]
set sram [$db findMaster fakeregfile_128x64]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set halo $::env(SRAM_HALO)
set channel $::env(SRAM_CHANNEL)
set io_strip $::env(IO_STRIP)
set top_margin $::env(TOP_MARGIN)
set aspect $::env(DIE_ASPECT)
set block_width [expr { 2 * $halo + 2 * $sram_width + $channel }]
set sram_keepout [expr { $ports * $block_width * 2 * ($sram_height + $halo) }]

# A level's area summed over its synthesised hierarchy, flops at their twins.
proc module_area { modules name } {
  set area 0.0
  dict for {type count} [dict get $modules "\\$name" num_cells_by_type] {
    set master [[ord::get_db] findMaster $type]
    if { [dict exists $modules "\\$type"] } {
      set area [expr { $area + $count * [module_area $modules $type] }]
    } elseif { $master != "NULL" && ![$master isBlock] } {
      set twin [scan_twin $type]
      if { $twin != "NULL" } {
        set master $twin
      }
      set area [expr { $area + $count * [um [$master getWidth]] * [um [$master getHeight]] }]
    }
  }
  return $area
}

if { $::env(DESIGN_NAME) == "jam_port" } {
  set stat_file [open $::env(TOP_SYNTH_STAT)]
  set top_area [expr { $::env(TOP_GROWTH) * [module_area [dict get [json::json2dict [read $stat_file]] modules] carob_jam] }]
  close $stat_file
  puts [format "top cell area %.1f um2" $top_area]

  # Solve die width W from W * H = total area and H + 2m = aspect * (W + 2m),
  # then split the height into one row of partitions per port pair.
  set margin $::env(CORE_MARGIN)
  set core_area [expr { $cell_area / $::env(CORE_UTILIZATION) }]
  set partition_area [expr { $core_area * 1.05 }]
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set total [expr { $top_area / $::env(TOP_UTILIZATION) + $ports * $partition_area + $sram_keepout }]
    set b [expr { 2 * $top_margin * ($aspect - 1) }]
    set top_width [expr { (-$b + sqrt($b * $b + 4 * $aspect * $total)) / (2 * $aspect) }]
    set top_height [expr { $aspect * ($top_width + 2 * $top_margin) - 2 * $top_margin }]
    set height [expr { floor($top_height / $ports_per_side / $macro_pitch_y) * $macro_pitch_y }]
    set core_height [expr { $height - 2 * $margin }]
    set sized_width [snap [expr { $core_area / $core_height + 2 * $margin }] $macro_pitch_x]
    set width $::env(PARTITION_WIDTH)
    set core_width [expr { $width - 2 * $margin }]
    set partition_area [expr { $width * $height }]
  }
  # The width is frozen with the RTL, since the partition's area goal and the
  # top's outline rest on it. The cell area alone would give sized_width.
  puts [format "partition width %.3f um, %.3f um from the cell area" $width $sized_width]
  if { $height < 2 * $sram_height } {
    utl::error FLW 101 "partition height $height um cannot hold two SRAMs"
  }
  set die [list 0 0 $width $height]
  set core [list $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]]
} else {
  # The partitions fix the row pitch, so only the width is left to size.
  set partition [$db findMaster jam_port]
  set width [um [$partition getWidth]]
  set height [um [$partition getHeight]]
  set core_height [expr { $ports_per_side * $height }]
  set total [expr { $cell_area / $::env(CORE_UTILIZATION) + $ports * $width * $height + $sram_keepout }]
  set core_width [snap [expr { $total / $core_height }] $macro_pitch_x]
  set margin $::env(CORE_MARGIN)
  set die [list 0 0 [expr { $core_width + 2 * $margin }] [expr { $core_height + 2 * $margin }]]
  set core [list $margin $margin [expr { $core_width + $margin }] [expr { $core_height + $margin }]]
  set center_width [expr { $core_width - 2 * ($io_strip + $width + $block_width) }]
  if { $center_width < $::env(ROW_MIN_WIDTH) } {
    utl::error FLW 102 "central column of $center_width um is too narrow"
  }
  puts [format "central column %.2f um" $center_width]
}
puts [format "die %.3f x %.3f um, aspect %.3f" [lindex $die 2] [lindex $die 3] \
  [expr { [lindex $die 3] / [lindex $die 2] }]]

initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# pins
# Data run straight across each level. Receive beats enter high on the outer
# edge and leave high on the inner edge, transmit beats run the other way in
# the lower part, and clocks and controls sit between them. Each group gets
# a share of the edge in proportion to its pins.
proc pin_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -unique -dictionary $names]
}

proc pin_group { side from to names } {
  if { [llength $names] > 0 } {
    set_io_pin_constraint -region $side:$from-$to -pin_names $names -group -order
  }
}

proc pin_splits { bottom top groups } {
  set total 0
  foreach names $groups {
    incr total [expr { max([llength $names], 16) }]
  }
  set splits [list $bottom]
  set y $bottom
  foreach names $groups {
    set y [expr { $y + ($top - $bottom) * max([llength $names], 16) / double($total) }]
    lappend splits $y
  }
  return $splits
}

lassign $die die_x0 die_y0 die_x1 die_y1
if { $::env(DESIGN_NAME) == "jam_port" } {
  set transmit [pin_names buf_rd_*]
  set control [pin_names {core_rst_n test_mode flit_phase* rx_flit_* csr_* scan_*}]
  set receive [pin_names buf_wr_*]
  lassign [pin_splits 0 $die_y1 [list $transmit $control $receive]] y0 y1 y2 y3
  # core_clk enters on the inner edge below the top's SRAM block, where the
  # top's rows meet the partition, so that the top's feed buffer stands
  # beside the pin. In the middle of the edge the pin faced the side of an
  # SRAM 1.08 um away, with no site beside it, and the routed feeds spread
  # the eight pins by up to 33 ps (runs R35 and R36). The top's block is two
  # SRAMs and a halo tall, flush with the row's top. The transmit pins, one
  # group on one layer, need about 25 um of the edge in one piece, so the
  # clock pin sits 8.64 um below the band's top edge and they start just
  # above it.
  set band_top [expr { $die_y1 - 2 * $sram_height - $halo }]
  set clock_pin_y [expr { floor(($band_top - 8.64) / $macro_pitch_y) * $macro_pitch_y + $macro_pitch_y / 2 }]
  place_pin -pin_name core_clk -layer [lindex $::env(PIN_LAYERS) 0] -location [list $die_x1 $clock_pin_y] \
    -pin_size {0.084 0.024} -force_to_die_boundary
  puts [format "core_clk pin at y = %.3f um, below the SRAM band from %.3f um" $clock_pin_y $band_top]
  pin_group right [expr { $clock_pin_y + $macro_pitch_y / 2 }] $y1 $transmit
  pin_group right $y1 $y2 $control
  pin_group right $y2 $y3 $receive
  pin_group left $y0 $y1 [pin_names {rdi_tx_data* rdi_tx_valid}]
  pin_group left $y1 $y2 [pin_names {rx_clk rx_rst_n}]
  pin_group left $y2 $y3 [pin_names {rdi_rx_data* rdi_rx_valid}]
} else {
  for { set row 0 } { $row < $ports_per_side } { incr row } {
    set row_top [expr { [lindex $core 3] - $row * $height }]
    foreach side {left right} port [list $row [expr { $row + $ports_per_side }]] {
      set transmit [pin_names [list rdi_tx${port}_data* rdi_tx${port}_valid]]
      set control [pin_names [list rx_clk$port rx_rst_n$port]]
      set receive [pin_names [list rdi_rx${port}_data* rdi_rx${port}_valid]]
      lassign [pin_splits [expr { $row_top - $height }] $row_top [list $transmit $control $receive]] y0 y1 y2 y3
      pin_group $side $y0 $y1 $transmit
      pin_group $side $y1 $y2 $control
      pin_group $side $y2 $y3 $receive
    }
  }
  set center [expr { $die_x1 / 2 }]
  pin_group top [expr { $center - 30 }] [expr { $center + 30 }] \
    [pin_names {reg_* core_clk cfg_clk scan_clk core_rst_n cfg_rst_n test_mode scan_*}]
}
set pin_layers $::env(PIN_LAYERS)
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks

# macros
# Port p's partition stands in row p mod 4, west for ports 0-3 and mirrored
# on the east for 4-7. Its four SRAMs stand in two columns beside it with
# their pin edge toward the central column, flush with the row's top.
proc driving_partition { iterm } {
  set nets [list [$iterm getNet]]
  for { set level 0 } { $level < 8 && [llength $nets] > 0 } { incr level } {
    set next {}
    foreach net $nets {
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set inst [$driver getInst]
        if { [[$inst getMaster] getName] == "jam_port" } {
          return [list $inst [$driver getMTerm]]
        }
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return {}
}

if { $::env(DESIGN_NAME) == "carob_jam" } {
  lassign $core core_x0 core_y0 core_x1 core_y1
  set port_of [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "jam_port" } {
      continue
    }
    set valid_net [[$inst findITerm rdi_rx_valid] getNet]
    foreach bterm [$valid_net getBTerms] {
      regexp {^rdi_rx([0-9]+)_valid$} [$bterm getName] -> port
    }
    dict set port_of [$inst getName] $port
    set row [expr { $port % $ports_per_side }]
    set y [expr { $core_y1 - ($row + 1) * $height }]
    if { $port < $ports_per_side } {
      place_macro -macro_name [$inst getName] -location [list [expr { $core_x0 + $io_strip }] $y] -orientation R0
    } else {
      place_macro -macro_name [$inst getName] -location [list [expr { $core_x1 - $io_strip - $width }] $y] -orientation MY
    }
  }

  foreach inst [$block getInsts] {
    if { [$inst getMaster] != $sram } {
      continue
    }
    lassign [driving_partition [$inst findITerm {wdata_in[0]}]] partition mterm
    if { $partition == "" } {
      utl::error FLW 103 "[$inst getName] is fed by no partition"
    }
    set port [dict get $port_of [$partition getName]]
    regexp {\[([0-9]+)\]} [$mterm getName] -> bit
    set slice [expr { $bit / 64 }]
    set row [expr { $port % $ports_per_side }]
    set row_top [expr { $core_y1 - $row * $height }]
    set y [expr { $row_top - (1 + $slice % 2) * $sram_height }]
    set outer_x [expr { $core_x0 + $io_strip + $width + $halo }]
    set column_x [expr { $outer_x + ($slice / 2) * ($sram_width + $channel) }]
    if { $port < $ports_per_side } {
      place_macro -macro_name [$inst getName] -location [list [snap $column_x $site_width] $y] -orientation MY
    } else {
      set column_x [expr { $core_x1 - ($column_x - $core_x0) - $sram_width }]
      place_macro -macro_name [$inst getName] -location [list [snap $column_x $site_width] $y] -orientation R0
    }
  }

  # Rows go under the halos and in the plain channel between the SRAM
  # columns, whose pins escape through it on M4 to M5.
  cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $site_width

  # core_clk feed sites
  # Each partition's core_clk pin lies below the SRAM block, and the tree
  # stage puts the pin's feed buffer in the rows beside it. A blockage of
  # 4.32 x 2.16 um keeps those rows free until then; the tree stage removes it.
  # It starts after the halo and the rows' end caps, which must stay in rows
  # that no blockage covers.
  set feed_x [expr { [dbu $halo] + [[$db findMaster $::env(TAP_CELL_NAME)] getWidth] }]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != "jam_port" } {
      continue
    }
    set pin_box [[$inst findITerm core_clk] getBBox]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set box [$inst getBBox]
    if { [$inst getOrient] == "R0" } {
      set x0 [expr { [$box xMax] + $feed_x }]
      set x1 [expr { $x0 + [dbu 4.32] }]
    } else {
      set x1 [expr { [$box xMin] - $feed_x }]
      set x0 [expr { $x1 - [dbu 4.32] }]
    }
    odb::dbBlockage_create $block $x0 [expr { $pin_y - [dbu 1.08] }] $x1 [expr { $pin_y + [dbu 1.08] }]
  }

  # rx clock entries
  # Each port's rx clock multiplexer stands in the die-edge strip beside its
  # partition's rx_clk pin, after the end cap.
  set tap_width [[$db findMaster $::env(TAP_CELL_NAME)] getWidth]
  set middle_x [expr { ($core_x0 + $core_x1) / 2 }]
  set entry_rows {}
  foreach partition [$block getInsts] {
    if { [[$partition getMaster] getName] != "jam_port" } {
      continue
    }
    set clock_pin [$partition findITerm rx_clk]
    set pin_y [expr { ([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2 }]
    set entry {}
    foreach driver [[$clock_pin getNet] getITerms] {
      if { [$driver isOutputSignal] } {
        set mux [$driver getInst]
        lappend entry $mux
        foreach input [$mux getITerms] {
          if { ![$input isInputSignal] || [$input getNet] == "NULL" } {
            continue
          }
          foreach source [[$input getNet] getITerms] {
            if { [$source isOutputSignal] && [string match INV* [[[$source getInst] getMaster] getName]] } {
              lappend entry [$source getInst]
            }
          }
        }
      }
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      set west [expr { [$box xMax] < [dbu $middle_x] }]
      if { [$box yMin] <= $pin_y && [$box yMax] > $pin_y && [um [$box dx]] < $::env(ROW_MIN_WIDTH)
           && $west == ([$partition getOrient] == "R0") } {
        lappend entry_rows $row
        set x [expr { $west ? [$box xMin] + $tap_width : [$box xMax] - $tap_width }]
        foreach cell $entry {
          set cell_width [[$cell getMaster] getWidth]
          if { !$west } {
            set x [expr { $x - $cell_width }]
          }
          $cell setOrient [$row getOrient]
          $cell setLocation $x [$box yMin]
          $cell setPlacementStatus FIRM
          if { $west } {
            set x [expr { $x + $cell_width }]
          }
        }
      }
    }
  }
  # io strips
  # The strips' rows stay for the top's port buffers, which detailed placement
  # puts beside their pins. Until then a blockage keeps the global placer out,
  # which would otherwise fill the strips with flops pushed right across the
  # partitions from the crowded centre. Other rows under 14 um go.
  set strip_west [dbu [expr { $core_x0 + $io_strip }]]
  set strip_east [dbu [expr { $core_x1 - $io_strip }]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set in_strip [expr { [$box xMax] <= $strip_west || [$box xMin] >= $strip_east }]
    if { [um [$box dx]] < $::env(ROW_MIN_WIDTH) && $row ni $entry_rows && !$in_strip } {
      odb::dbRow_destroy $row
    }
  }
  odb::dbBlockage_create $block [dbu $core_x0] [dbu $core_y0] $strip_west [dbu $core_y1]
  odb::dbBlockage_create $block $strip_east [dbu $core_y0] [dbu $core_x1] [dbu $core_y1]

  set channel_x0 [expr { $core_x0 + $io_strip + $width + $halo + $sram_width }]
  set channel_x1 [expr { $channel_x0 + $channel }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set middle [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set mirrored [expr { $core_x1 + $core_x0 - $middle }]
    if { ($middle > $channel_x0 && $middle < $channel_x1) || ($mirrored > $channel_x0 && $mirrored < $channel_x1) } {
      odb::dbRow_destroy $row
    }
  }
}

write_db $::env(RESULTS_DIR)/2_floorplan.odb
