# core_clk trunk of the top
# core_clk runs from its test multiplexer at the north edge to a spine buffer
# at the die's centre, then through one buffer for each pair of rows to one
# buffer for each row, all on the central column. Each row buffer drives a
# tap for the row's own sinks and a feed for each of the row's two partition
# core_clk pins. The tree builder is then confined to the taps and the gated
# nets below them, and the branches are balanced here afterwards.

proc row_of { y } {
  set found 0
  set index 0
  foreach row $::rows {
    if { $y >= [lindex $row 0] } {
      set found $index
    }
    incr index
  }
  return $found
}

proc clock_buffer { name master x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc delay_chain { iterm count } {
  lassign [[$iterm getInst] getLocation] x y
  set input [$iterm getNet]
  $iterm disconnect
  set first [llength $::delay_buffers]
  for { set i 0 } { $i < $count } { incr i } {
    set name clock_delay_[llength $::delay_buffers]
    set input [clock_buffer $name BUFx2_ASAP7_75t_L $x $y $input]
    lappend ::delay_buffers $name
  }
  $iterm connect $input
  lappend ::chains [list [lindex $::delay_buffers $first] [lindex $::delay_buffers end] $count]
}

proc step_delay { } {
  set total 0
  set cells 0
  foreach chain $::chains {
    lassign $chain first last count
    set total [expr { $total + [get_property [get_pins $last/Y] arrival_max_rise] \
      - [get_property [get_pins $first/A] arrival_max_rise] }]
    incr cells $count
  }
  return [expr { $total / $cells }]
}

proc top_sinks { } {
  set pins [all_registers -clock_pins -rise_clock core_clk -edge_triggered]
  foreach macro [get_cells -filter "ref_name == fakeregfile_128x64" *] {
    lappend pins [get_pins [get_full_name $macro]/wclk] [get_pins [get_full_name $macro]/rclk]
  }
  set sinks {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell ref_name] == "jam_port" } {
      continue
    }
    set iterm [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    set gate ""
    set tap ""
    set driver $leaf
    while { ![string match clock_trunk_* [$driver getName]] } {
      set master [[$driver getMaster] getName]
      if { [string match ICG* $master] } {
        set gate $driver
        break
      }
      if { ![string match BUF* $master] } {
        break
      }
      set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    if { $gate == "" && [string match clock_trunk_free* [$driver getName]] } {
      set tap $driver
    }
    lappend sinks [list [get_property $pin arrival_max_rise] $leaf $gate $tap]
  }
  return $sinks
}

proc pad_branches { level target step least } {
  set latest {}
  foreach sink [top_sinks] {
    lassign $sink arrival leaf gate tap
    switch $level {
      tap { set key $tap }
      gate { set key $gate }
      default { set key $leaf }
    }
    if { $key == "" } {
      continue
    }
    if { ![dict exists $latest $key] || [dict get $latest $key] < $arrival } {
      dict set latest $key $arrival
    }
  }
  set added 0
  dict for {inst arrival} $latest {
    set master [[$inst getMaster] getName]
    if { ($level != "tap" && [string match clock_trunk_* [$inst getName]])
         || ($level == "leaf" && [string match ICG* $master]) || $target - $arrival < $least } {
      continue
    }
    # A tap's chain is sized short, since the step is only estimated before the
    # first chain and the later passes can add but never take away.
    if { $level == "tap" } {
      set count [expr { int(($target - $arrival) / ($step * 1.2)) }]
    } else {
      set count [expr { int(($target - $arrival) / $step + 0.2) }]
    }
    if { $count > 0 } {
      delay_chain [$inst findITerm [expr { [string match ICG* $master] ? "CLK" : "A" }]] $count
      incr added $count
    }
  }
  return $added
}

proc top_window { } {
  set arrivals [lmap sink [top_sinks] { lindex $sink 0 }]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Builds the trunk and returns the nets that the tree builder is to build.
proc build_trunk { partitions } {
  set block [ord::get_db_block]
  set root [$block findNet core_root]
  set multiplexer [[$root getFirstOutput] getInst]
  $multiplexer swapMaster [vt_twin $multiplexer L]

  set ::rows {}
  foreach inst $partitions {
    set box [$inst getBBox]
    dict set ::rows [$box yMin] [list [$box yMin] [$box yMax]]
  }
  set ::rows [lsort -integer -index 0 [dict values $::rows]]

  # clock gates split by row
  # A gate's registers can lie in up to four rows of the column, and its tree
  # then spans the die (up to 90 ps of spread under one gate). Each gate keeps
  # the registers of one row, and a copy on the same enable takes each other row.
  set copies 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] != $root } {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        dict lappend loads [row_of [lindex [[$iterm getInst] getLocation] 1]] $iterm
      }
    }
    foreach row [lsort -integer [dict keys $loads]] {
      set sum_x 0
      set sum_y 0
      foreach iterm [dict get $loads $row] {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength [dict get $loads $row]]
      set x [expr { $sum_x / $count }]
      set y [expr { $sum_y / $count }]
      if { $row == [lindex [lsort -integer [dict keys $loads]] 0] } {
        $inst setLocation $x $y
        continue
      }
      set name [$inst getName]_row$row
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm CLK] connect $root
      set gated [odb::dbNet_create $block ${name}_gclk]
      $gated setSigType CLOCK
      [$copy findITerm GCLK] connect $gated
      foreach iterm [dict get $loads $row] {
        $iterm disconnect
        $iterm connect $gated
      }
      incr copies
    }
  }
  utl::info FLW 145 "$copies clock gate copies for other rows"

  set sinks {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }

  # trunk levels
  # The spine at the die's centre drives one buffer between each pair of
  # rows, and each of those the buffers of its two rows, all on the central
  # column, so that every row buffer sees the same wire and load.
  set die [$block getDieArea]
  set column_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
  lassign [$multiplexer getLocation] mux_x mux_y
  set entry [clock_buffer clock_trunk_entry BUFx16f_ASAP7_75t_L $mux_x $mux_y $root]
  set spine [clock_buffer clock_trunk_spine BUFx24_ASAP7_75t_L $column_x \
    [expr { ([$die yMin] + [$die yMax]) / 2 }] $entry]
  set row_nets {}
  for { set index 0 } { $index < [llength $::rows] } { incr index 2 } {
    set pair [lrange $::rows $index [expr { $index + 1 }]]
    set y [expr { ([lindex $pair 0 0] + [lindex $pair end 1]) / 2 }]
    set half [clock_buffer clock_trunk_half[expr { $index / 2 }] BUFx16f_ASAP7_75t_L $column_x $y $spine]
    foreach row $pair {
      set y [expr { ([lindex $row 0] + [lindex $row 1]) / 2 }]
      lappend row_nets [clock_buffer clock_trunk_level[llength $row_nets] BUFx16f_ASAP7_75t_L $column_x $y $half]
    }
  }

  # taps and partition feeds
  # Each row buffer drives the tap of the row's own sinks and one feed for
  # each partition. The feed stands in the rows that the floorplan held free
  # beside the partition's core_clk pin, below the SRAM block, so that the
  # wire from the row buffer ends on no leaf and is routed on the clock
  # layers, and only a stub of about a micron ends on the pin. Placed at the
  # column's edge instead, its wire to the pin ran over the SRAM block and
  # the router spread the eight pins by up to 33 ps (runs R35 and R36).
  # The clock gates and the free registers of a row hang on taps of their
  # own, so that the free registers' branch can be delayed as a whole to
  # match the gated ones.
  set taps {}
  set free_taps {}
  foreach row $::rows net $row_nets {
    set y [expr { ([lindex $row 0] + [lindex $row 1]) / 2 }]
    lappend taps [clock_buffer clock_trunk_row[llength $taps] BUFx16f_ASAP7_75t_L $column_x $y $net]
    lappend free_taps [clock_buffer clock_trunk_free[llength $free_taps] BUFx16f_ASAP7_75t_L $column_x $y $net]
  }
  set feeds 0
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set row [row_of [lindex [$inst getLocation] 1]]
    $iterm disconnect
    if { [[$inst getMaster] getName] == "jam_port" } {
      set pin_y [[$iterm getBBox] yMin]
      set box [$inst getBBox]
      set feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
      # after the halo and the rows' end caps
      set feed_x [expr { [dbu $::env(SRAM_HALO)] + [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth] }]
      if { [$inst getOrient] == "R0" } {
        set x [expr { [$box xMax] + $feed_x }]
      } else {
        set x [expr { [$box xMin] - $feed_x - [$feed_master getWidth] }]
      }
      set held 0
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if { [$area xMin] <= $x && [$area xMax] >= $x && [$area yMin] <= $pin_y && [$area yMax] >= $pin_y } {
          odb::dbBlockage_destroy $blockage
          incr held
        }
      }
      if { $held != 1 } {
        utl::error FLW 178 "[$inst getName]: $held feed sites held beside core_clk, not 1"
      }
      $iterm connect [clock_buffer clock_trunk_feed_[$inst getName] BUFx12f_ASAP7_75t_L $x $pin_y [lindex $row_nets $row]]
      incr feeds
    } elseif { [string match ICG* [[$inst getMaster] getName]] } {
      $iterm connect [lindex $taps $row]
    } else {
      $iterm connect [lindex $free_taps $row]
    }
  }
  utl::info FLW 177 "core_clk trunk: [llength $row_nets] row buffers, $feeds partition feeds"

  # scan_clk branches to the rx clock entries
  # In shift, scan_clk reaches the core registers through the core_clk trunk,
  # and each port's capture and store registers through its rx multiplexer
  # at the die edge. Left as one net from the north edge, it reached those
  # registers 368 ps after the mean clock arrival (run R16), which the RDI
  # inputs' 0 ns minimum delay in shift could not hold. The same shape as the
  # trunk brings it there with about the core registers' insertion: an entry
  # buffer at the pin, a spine buffer at the die's centre and, in each row, a
  # buffer on the central column for each side's multiplexer.
  set scan_net [[$block findBTerm scan_clk] getNet]
  set entries {}
  foreach iterm [$scan_net getITerms] {
    if { [$iterm isInputSignal] && [string match {g_rx_clock*u_select} [[$iterm getInst] getName]] } {
      lappend entries $iterm
    }
  }
  # The multiplexers drive the partitions' rx_clk pins, and in LVT they take
  # about a third off the 72 ps at FF that RVT took (a placed estimate).
  if { [llength $entries] > 0 } {
    set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
    set scan_entry_net [clock_buffer scan_trunk_entry BUFx16f_ASAP7_75t_L \
      [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] [expr { $mux_y - [dbu 1.08] }] $scan_net]
    set scan_spine [clock_buffer scan_trunk_spine BUFx24_ASAP7_75t_L [expr { $column_x - [dbu 2.16] }] \
      [expr { ([$die yMin] + [$die yMax]) / 2 }] $scan_entry_net]
    foreach iterm $entries {
      set inst [$iterm getInst]
      $inst swapMaster [vt_twin $inst L]
      lassign [$inst getLocation] x y
      set west [expr { $x < $column_x }]
      set side [expr { $west ? "west" : "east" }]
      set branch [clock_buffer scan_trunk_row[row_of $y]_$side BUFx16f_ASAP7_75t_L \
        [expr { $column_x + ($west ? -1 : 1) * [dbu 4.32] }] $y $scan_spine]
      $iterm disconnect
      $iterm connect $branch
    }
    utl::info FLW 167 "scan_clk branches to [llength $entries] rx clock entries"
  }
  detailed_placement

  set tree_nets [concat $taps $free_taps]
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend tree_nets [[$inst findITerm GCLK] getNet]
    }
  }
  foreach bterm [$block getBTerms] {
    if { ![regexp {^(cfg_clk|rx_clk[0-9]+)$} [$bterm getName]] } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      lappend tree_nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return [lmap net $tree_nets { $net getName }]
}

# With the tree builder confined to the listed nets, gated and free branches
# are not balanced against each other. Each row's free tap, then each gate,
# gets a chain of BUFx2 ahead of it so that its latest sink reaches the
# target at SS, and the chain's step is measured after each pass. Leaves
# still 15 ps early then get chains of their own. A chain ahead of each row's
# gated tap as well took the chains from 1,668 to 1,410 cells, but left one
# large gate's leaves 24 ps later than the rest, so the gates are padded
# one by one.
proc balance_trunk { } {
  set ::delay_buffers {}
  set ::chains {}

  # partition insertion from the slow view
  set view [open [lindex $::env(PARTITION_LIBS) 0]]
  set text [read $view]
  close $view
  set pin_start [string first {pin("core_clk")} $text]
  foreach bound {min max} {
    if { $pin_start < 0 || ![regexp -start $pin_start "${bound}_clock_tree_path;\[^\"\]*\"(\[0-9.\]+)\"" \
      $text -> inside_$bound] } {
      utl::error FLW 150 "no ${bound}_clock_tree_path on core_clk in [lindex $::env(PARTITION_LIBS) 0]"
    }
  }
  set pins [get_pins -of_objects [get_cells -filter "ref_name == jam_port" *] -filter "lib_pin_name == core_clk"]
  set pin_arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  set pin_mean [expr { [::tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] }]

  # top sinks
  # The top's sinks are padded up to their latest, or up to the partitions'
  # leaves where those come later, so that both windows share a centre.
  lassign [top_window] earliest latest
  utl::info FLW 147 [format "top core_clk sinks at %.0f to %.0f ps before balancing, partition pins at %.0f to %.0f ps, %.0f to %.0f ps inside" \
    $earliest $latest [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $inside_min $inside_max]
  set target [expr { max($latest, $pin_mean + ($inside_min + $inside_max) / 2 + 20) }]
  set step 30.0
  foreach level {tap gate gate gate leaf leaf} least {10 10 10 10 15 15} {
    set added [pad_branches $level [expr { $target - 2 }] $step $least]
    estimate_parasitics -placement
    if { [llength $::chains] > 0 } {
      set step [step_delay]
    }
  }
  lassign [top_window] earliest latest
  utl::info FLW 148 [format "top core_clk sinks at %.0f to %.0f ps with %d delay buffers" \
    $earliest $latest [llength $::delay_buffers]]

  # partition feeds
  # Every feed gets the same chain, so that the eight pins stay matched.
  set aim [expr { ($earliest + $latest - $inside_min - $inside_max) / 2 }]
  set count [expr { int(($aim - $pin_mean) / $step + 0.5) }]
  if { $count > 0 } {
    foreach feed [get_cells clock_trunk_feed_*] {
      delay_chain [[sta::sta_to_db_inst $feed] findITerm A] $count
    }
    estimate_parasitics -placement
  }
  set pin_arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  utl::info FLW 149 [format "partition core_clk pins aimed at %.0f ps, at %.0f to %.0f ps with %d delay buffers a feed" \
    $aim [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] [expr { max($count, 0) }]]

  # cfg_clk root delay for shift
  # In shift, scan_clk reaches the cfg registers through their own short
  # tree, while the core registers, which set the mean arrival that the
  # tester works to, come some 300 ps later. The request synchroniser then
  # missed hold from the cfg request level by 172 ps at FF, and reg_ack its
  # output hold (run R16). In func the cfg domain is timed against itself
  # alone: its port budgets follow its own mean arrival and its crossings are
  # bounded without clock latency. A chain of BUFx2 at the cfg tree's root
  # brings the cfg registers' mean to the core registers' at SS.
  set cfg_arrivals [lmap pin [all_registers -clock_pins -rise_clock cfg_clk -edge_triggered] {
    get_property $pin arrival_max_rise }]
  set core_arrivals [lmap sink [top_sinks] { lindex $sink 0 }]
  set cfg_mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$cfg_arrivals]] / [llength $cfg_arrivals] }]
  set core_mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$core_arrivals]] / [llength $core_arrivals] }]
  set count [expr { int(($core_mean - $cfg_mean) / $step + 0.5) }]
  set block [ord::get_db_block]
  set multiplexer [$block findInst u_cfg_clock_mux.u_select]
  if { $multiplexer == "NULL" } {
    utl::error FLW 169 "no cfg_clk multiplexer u_cfg_clock_mux.u_select"
  }
  if { $count > 0 } {
    set root [[$multiplexer findITerm Y] getNet]
    set loads {}
    foreach iterm [$root getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    lassign [$multiplexer getLocation] x y
    set input $root
    for { set i 0 } { $i < $count } { incr i } {
      set input [clock_buffer cfg_clock_delay_$i BUFx2_ASAP7_75t_L $x $y $input]
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
  }
  utl::info FLW 170 [format "cfg_clk registers at a mean of %.0f ps, core registers %.0f ps: %d delay buffers at the cfg root" \
    $cfg_mean $core_mean $count]
  detailed_placement
  estimate_parasitics -placement
}
