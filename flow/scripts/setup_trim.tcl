source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/post_route.tcl
open_corners 11_eco

# The tree stage's delay cells (clock_delay_*) on the clock path above a
# clock buffer or gate, the nearest first, up to the core_clk trunk.
proc upstream_delay_cells { inst } {
  set cells {}
  set current $inst
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set input [$current findITerm [expr { [string match ICG* [[$current getMaster] getName]] ? "CLK" : "A" }]]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set current [$driver getInst]
    if { [[$current getMaster] isBlock] || [string match clock_trunk_* [$current getName]] } {
      break
    }
    if { [string match clock_delay_* [$current getName]] } {
      lappend cells $current
    }
  }
  return $cells
}

set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

# parasitics of the routed layout, extracted at the end of the ECO stage
read_spef -corner slow $::env(RESULTS_DIR)/11_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/11_eco.spef
report_tns
report_wns
report_worst_slack -min

# partition feeds balanced on the routed layout
# The tree stage balances the eight partition feeds on one wire model (M5),
# and the router gives each trunk net its own mix of layers: in run R37 the
# routed pins of the north rows took core_clk 15 to 23 ps after the south
# rows', which widened the TX launch spread and the core_clk skew. Each
# feed whose pin comes more than 4 ps before the latest gets BUFx2 delay
# cells ahead of it, one at a time while the gap left is over half the step
# just measured. Before the setup trim below, so that the swaps see them.
set block [ord::get_db_block]
set partition_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == jam_port" *] \
  -filter "lib_pin_name == core_clk"]
if { [llength $partition_pins] > 0 } {
  set before_feeds [dict create]
  foreach inst [$block getInsts] {
    dict set before_feeds [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set latest_pin [tcl::mathfunc::max {*}[lmap pin $partition_pins { get_property $pin arrival_max_rise }]]
  set step 12.0
  set feed_cells 0
  foreach pin $partition_pins {
    set partition [get_full_name [get_cells -of_objects $pin]]
    set feed [$block findInst clock_trunk_feed_$partition]
    if { $feed == "NULL" } {
      utl::error FLW 213 "no feed clock_trunk_feed_$partition"
    }
    set arrival [get_property $pin arrival_max_rise]
    set count 0
    while { $latest_pin - $arrival > max(4.0, $step / 2) && $count < 4 } {
      set cell [delay_cell_ahead [$feed findITerm A] clock_feed_trim_${partition}_$count]
      incr count
      incr feed_cells
      set later [get_property $pin arrival_max_rise]
      # A cell that takes the pin past the latest is tried in SLVT, whose
      # delay is shorter with the same footprint, and kept so where that
      # leaves the pin nearer the latest: in run R40 an LVT cell took u_port2
      # 8.8 ps past it, and that partition's latest sink to 601.2 ps against
      # the 600 ps of insertion.
      if { $later > $latest_pin } {
        $cell swapMaster [vt_twin $cell SL]
        set faster [get_property $pin arrival_max_rise]
        if { abs($latest_pin - $faster) < $later - $latest_pin } {
          set later $faster
        } else {
          $cell swapMaster [vt_twin $cell L]
        }
      }
      set step [expr { $later - $arrival }]
      set arrival $later
    }
    utl::info FLW 214 [format "%s: core_clk pin %.1f ps before the latest with %d delay cells ahead of its feed" \
      $partition [expr { $latest_pin - $arrival }] $count]
  }
  if { $feed_cells > 0 } {
    remove_fillers
    place_changed $before_feeds
  }
  utl::info FLW 215 "$feed_cells delay cells ahead of the partition feeds"

  # early top leaves padded on the routed layout
  # After routing the top's registers spread further than the tree stage's
  # placed estimate (run R37: 485.9 to 582.0 ps at SS), and the earliest of
  # them set the core_clk skew through the hierarchy (103.9 ps against the
  # partitions' latest sinks). A leaf with a sink more than 94 ps before the
  # latest sink of the whole design gets BUFx2 delay cells ahead of it while
  # its own latest sink stays 2 ps inside the latest. The partitions' latest
  # sink is their pins' latest arrival plus the slow view's insertion plus
  # 15 ps, since flat timing read u_port0's latest sink 14.3 ps after its
  # view did in run R37 (261.1 ps from the pin against 246.8).
  set view [open [lindex $::env(PARTITION_LIBS) 0]]
  set text [read $view]
  close $view
  set pin_start [string first {pin("core_clk")} $text]
  if { $pin_start < 0 || ![regexp -start $pin_start {max_clock_tree_path;[^"]*"([0-9.]+)"} $text -> inside_max] } {
    utl::error FLW 216 "no max_clock_tree_path on core_clk in [lindex $::env(PARTITION_LIBS) 0]"
  }
  set before_leaves [dict create]
  foreach inst [$block getInsts] {
    dict set before_leaves [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set sinks [all_registers -clock_pins -rise_clock core_clk -edge_triggered]
  foreach macro [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *] {
    lappend sinks [get_pins [get_full_name $macro]/wclk] [get_pins [get_full_name $macro]/rclk]
  }
  set top_latest 0.0
  set leaves [dict create]
  foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell ref_name] == "jam_port" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set top_latest [expr { max($top_latest, $arrival) }]
    set iterm [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver != "NULL" } {
      dict lappend leaves [$driver getInst] $pin
    }
  }
  # late top leaves sped up on the routed layout
  # After routing some top leaves end later than the tree stage's placed
  # estimate (run R40: g_direction[1]'s scheduler and buffer registers at
  # 602.8 ps at SS, against the 600 ps of insertion), behind the delay cells
  # that the tree stage put ahead of their branch. Each leaf with a sink past
  # 595 ps gets those cells swapped to SLVT, the nearest first, which keeps
  # footprint and pins, so no wire moves, until its latest sink is inside.
  set limit 595.0
  set late_swaps 0
  set late_leaves 0
  dict for {leaf leaf_pins} $leaves {
    if { [tcl::mathfunc::max {*}[lmap pin $leaf_pins { get_property $pin arrival_max_rise }]] <= $limit } {
      continue
    }
    incr late_leaves
    foreach cell [upstream_delay_cells $leaf] {
      set twin [vt_twin $cell SL]
      if { $twin == "NULL" || $twin == [$cell getMaster] } {
        continue
      }
      $cell swapMaster $twin
      incr late_swaps
      if { [tcl::mathfunc::max {*}[lmap pin $leaf_pins { get_property $pin arrival_max_rise }]] <= $limit } {
        break
      }
    }
  }

  # A leaf still past the limit loses delay cells of its chain, the slowest
  # first, until its latest sink less their own delays is 10 ps inside; the
  # choice is made for every leaf before any cell goes, so that leaves on one
  # chain share the removals. In run R47 the tree stage's four cells ahead of
  # g_direction[5]'s counter gate stood up to 30 um apart in the crowded
  # column, and after routing their sinks were at 645 ps, 611 ps with all
  # four in SLVT. The joined nets are routed again after the repairs below.
  set chosen [dict create]
  set late [list]
  dict for {leaf leaf_pins} $leaves {
    set own_latest [tcl::mathfunc::max {*}[lmap pin $leaf_pins { get_property $pin arrival_max_rise }]]
    if { $own_latest > $limit } {
      lappend late [list $own_latest $leaf]
    }
  }
  foreach entry [lsort -real -decreasing -index 0 $late] {
    lassign $entry own_latest leaf
    set stages {}
    set saved 0.0
    foreach cell [upstream_delay_cells $leaf] {
      set name [$cell getName]
      set delay [expr { [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise] }]
      if { [dict exists $chosen $name] } {
        set saved [expr { $saved + $delay }]
      } else {
        lappend stages [list $delay $cell]
      }
    }
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      if { $own_latest - $saved <= $limit - 10.0 } {
        break
      }
      lassign $stage delay cell
      dict set chosen [$cell getName] $delay
      set saved [expr { $saved + $delay }]
    }
    if { $own_latest - $saved > $limit - 10.0 } {
      utl::warn FLW 246 [format "%s: latest sink %.1f ps, %.1f ps after removing every delay cell ahead of it" \
        [$leaf getName] $own_latest [expr { $own_latest - $saved }]]
    }
  }
  dict for {name delay} $chosen {
    set cell [$block findInst $name]
    set head [[$cell findITerm A] getNet]
    set tail [[$cell findITerm Y] getNet]
    foreach iterm [$tail getITerms] {
      if { [$iterm getInst] != $cell } {
        $iterm disconnect
        $iterm connect $head
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $tail
    if { [$head getWire] != "NULL" } {
      odb::dbWire_destroy [$head getWire]
    }
  }
  utl::info FLW 245 [format "%d delay cells removed ahead of top leaves still past %.1f ps: %s" \
    [dict size $chosen] $limit [join [dict keys $chosen]]]
  set top_latest 0.0
  dict for {leaf leaf_pins} $leaves {
    set top_latest [expr { max($top_latest, [tcl::mathfunc::max {*}[lmap pin $leaf_pins { get_property $pin arrival_max_rise }]]) }]
  }
  utl::info FLW 224 [format "%d delay cells swapped to SLVT ahead of %d top leaves with sinks past %.1f ps; top's latest sink now %.1f ps" \
    $late_swaps $late_leaves $limit $top_latest]

  set pin_latest [tcl::mathfunc::max {*}[lmap pin $partition_pins { get_property $pin arrival_max_rise }]]
  set latest [expr { max($top_latest, $pin_latest + $inside_max + 15.0) }]
  set floor [expr { $latest - 94.0 }]
  set leaf_cells 0
  set padded 0
  dict for {leaf leaf_pins} $leaves {
    set master [[$leaf getMaster] getName]
    set arrivals [lmap pin $leaf_pins { get_property $pin arrival_max_rise }]
    if { [tcl::mathfunc::min {*}$arrivals] >= $floor || ![regexp {^(BUF|ICG)} $master]
         || [string match clock_trunk_* [$leaf getName]] } {
      continue
    }
    set input [$leaf findITerm [expr { [string match ICG* $master] ? "CLK" : "A" }]]
    set count 0
    while { $count < 3 } {
      set own [lmap pin $leaf_pins { get_property $pin arrival_max_rise }]
      if { [tcl::mathfunc::min {*}$own] >= $floor || [tcl::mathfunc::max {*}$own] + $step > $latest - 2.0 } {
        break
      }
      delay_cell_ahead $input clock_leaf_trim_${leaf_cells}
      incr count
      incr leaf_cells
    }
    if { $count > 0 } {
      incr padded
    }
  }
  if { $leaf_cells > 0 } {
    remove_fillers
    place_changed $before_leaves
  }
  utl::info FLW 217 [format "core_clk latest sink %.1f ps at SS (partitions' %.1f ps with 15 ps for flat timing): %d delay cells ahead of %d top leaves with sinks before %.1f ps" \
    $latest [expr { $pin_latest + $inside_max + 15.0 }] $leaf_cells $padded $floor]
}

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

# The joined nets are routed in sessions of their own, as after the repair
# below, so that a stop on a pin without an access point (DRT-1231) clears
# that net too and routes again; routed in this session, the partition's
# stage stopped there (run R37).
proc route_edits { edited routed } {
  write_db $::env(RESULTS_DIR)/$edited.odb
  route_in_sessions $::env(RESULTS_DIR)/$edited.odb $routed
  read_extracted $routed
  return $::env(RESULTS_DIR)/$routed.spef
}
set spef $::env(RESULTS_DIR)/11_eco.spef
if { $removed > 0 } {
  set spef [route_edits 12_setup_trim_tx_removed 12_setup_trim_tx]
}
utl::info FLW 191 "$removed TX delay cells removed after routing"

# TX delay cells made smaller after routing
# A bit that still misses setup at SS once no delay cell can go gets one of
# its delay cells swapped for the next smaller one (HB2xp67 for HB3xp67 and
# so on), which takes about half as much hold at FF as a removal and fits
# where the cell stands. The swap kept is the one that leaves 1 ps of setup
# with the most hold at FF, or else gains the most setup, with 3 ps of hold
# left either way. Upsizing the flop or the inverter instead lost setup once
# the larger cell was legalised and its nets routed again (run R46).
set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}
set sized_before [dict create]
foreach inst [$block getInsts] {
  dict set sized_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set aim 1.0
set resized 0
foreach port [get_ports -quiet rdi_tx*] {
  if { [get_property $port slack_max] >= $aim } {
    continue
  }
  set cells {}
  foreach point [get_property [lindex [find_timing_paths -to $port -path_delay max -corner slow] 0] points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] == "output" && [llength [get_cells -quiet -of_objects $pin]] > 0
         && [string match HB* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
  }
  set best ""
  set best_setup [get_property $port slack_max]
  set best_hold 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if { ![regexp {^(HB[2-4]xp67)(_ASAP7_75t_\w+)$} [$master getName] -> size flavour] } {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $smaller $size]$flavour]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    $inst swapMaster $master
    if { $hold < 3.0 } {
      continue
    }
    if { ($setup >= $aim && ($best_setup < $aim || $hold > $best_hold))
         || ($setup < $aim && $best_setup < $aim && $setup > $best_setup) } {
      set best $inst
      set best_setup $setup
      set best_hold $hold
    }
  }
  if { $best == "" } {
    utl::warn FLW 243 [format "%s misses setup by %.1f ps at SS, and no delay cell can be made smaller" \
      [get_full_name $port] [expr { -[get_property $port slack_max] }]]
    continue
  }
  regexp {^(HB[2-4]xp67)(_ASAP7_75t_\w+)$} [[$best getMaster] getName] -> size flavour
  $best swapMaster [[ord::get_db] findMaster [dict get $smaller $size]$flavour]
  incr resized
  utl::info FLW 241 [format "%s: %s to %s, setup %.1f ps at SS, hold %.1f ps at FF" [get_full_name $port] \
    [$best getName] [[$best getMaster] getName] $best_setup $best_hold]
}
if { $resized > 0 } {
  remove_fillers
  place_changed $sized_before
  set spef [route_edits 12_setup_trim_tx_sized 12_setup_trim_tx_routed]
}
utl::info FLW 242 "$resized TX delay cells made smaller after routing"

report_tns
report_wns
report_worst_slack -min

# slew and hold after routing, at both levels
# The ECO repairs both on the first routing's parasitics, with margins, and
# its routing can take hold from some paths and lengthen some nets past their
# slew limit: at the top, scan inputs fed straight from the previous flop,
# the RDI inputs in shift and the partition inputs against the views' 250 ps,
# and in the partition a repair buffer's 40 loads over 320 ps at FF and a TX
# flop's scan path to the next flop 2.4 ps short of hold at SS. Both levels
# are therefore checked and repaired on the routed layout.

# Slew first by threshold voltage: the driver of each pin over its limit
# at SS is swapped to the next faster flavour that shares its footprint and
# pins, so no wire moves, as long as the pin's slew falls and the hold TNS
# loses nothing. On R32's top 5 of the 30 drivers were swapped; the others,
# mostly the top's SDFHx1 read flops, would have cost hold.
proc slew_violations { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew] } {
      # the limit in the units of the pin's slew property
      set measured [get_property [get_pins $pin] slew_max]
      dict set pins $pin [expr { $limit * $measured / $slew }]
    }
  }
  return $pins
}
set block [ord::get_db_block]
set faster {R L L SL}
set swapped 0
set hold_tns [sta::total_negative_slack_cmd min]
dict for {pin limit} [slew_violations] {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver_pin] != 1 } {
    continue
  }
  set driver [$block findInst [get_full_name [get_cells -of_objects $driver_pin]]]
  if { $driver == "NULL" || [[$driver getMaster] isBlock] } {
    continue
  }
  set master [$driver getMaster]
  set slew [get_property [get_pins $pin] slew_max]
  set best ""
  while { [regexp {_ASAP7_75t_(R|L)$} [[$driver getMaster] getName] -> flavour] } {
    set twin [vt_twin $driver [dict get $faster $flavour]]
    if { $twin == "NULL" } {
      break
    }
    $driver swapMaster $twin
    set trial [get_property [get_pins $pin] slew_max]
    if { $trial >= $slew || [sta::total_negative_slack_cmd min] < $hold_tns } {
      break
    }
    set best $twin
    set slew $trial
    if { $trial <= $limit } {
      break
    }
  }
  if { $best == "" } {
    $driver swapMaster $master
  } else {
    $driver swapMaster $best
    incr swapped
  }
}
utl::info FLW 205 "$swapped drivers swapped to a faster threshold voltage for slew, [sta::max_slew_violation_count] pins left over their limit"

# Then the rest by buffers and hold cells, placed with every other cell
# locked, in the func constraints here and in shift one corner a session.
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
repair_design -slew_margin 5 -cap_margin 5

# A net that repair_design leaves over its slew limit on the extracted wires
# (its estimate reads the wire shorter) gets a buffer of its own for the
# loads over the limit, at their centre; in run R46 a BUFx10 with about 40
# loads left 12 of them up to 329 ps against 320 at FF, and a BUFx24 in its
# place would still have left 320.5 ps.
set split 0
set far_loads [dict create]
dict for {pin limit} [slew_violations] {
  set load [get_pins $pin]
  if { [get_property $load direction] != "input" } {
    continue
  }
  dict lappend far_loads [get_full_name [get_nets -of_objects $load]] $load
}
dict for {net loads} $far_loads {
  set x 0
  set y 0
  foreach load $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set count [llength $loads]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
    -location [list [um [expr { $x / $count }]] [um [expr { $y / $count }]]] \
    -buffer_name slew_split_$split -net_name slew_split_net_$split
  incr split
}
utl::info FLW 244 "$split nets split for slew on the extracted wires"
repair_hold 3 0
place_changed $placed
set repair_db $::env(RESULTS_DIR)/12_setup_trim_repair.odb
write_db $repair_db
hold_sessions $repair_db $spef {shift fast shift slow}
route_in_sessions $repair_db 12_setup_trim

# hold on the final routing's own parasitics
hold_after_routing $::env(RESULTS_DIR)/12_setup_trim.odb
