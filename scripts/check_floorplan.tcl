# targets
set targets {
  jam_port {
    utilization 0.58
    top_layer M6
    supply_layer M6
    chains {core_clk {0 1} rx_clk {2 3}}
    outer {rdi_rx_data* rdi_rx_valid rdi_tx_data* rdi_tx_valid rx_clk rx_rst_n}
  }
  carob_jam {
    utilization 0.52
    top_layer M7
    supply_layer M9
    chains {core_clk {32 33} cfg_clk {34}}
    aspect 1.2
    ports 8
  }
}
set utilization_band 0.05
set aspect_band 0.1
set plain_channel_max 12.0
set min_halo 1.0

set design $::env(DESIGN_NAME)
set target [dict get $targets $design]
set misses 0

proc miss { item text } {
  global misses
  incr misses
  puts "FAIL $item $text"
}

proc pass { item text } {
  puts "ok   $item $text"
}

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# design
set db_file $::env(CHECK_DB)
if { [file extension $db_file] == ".def" } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# settings
if { abs($::env(CORE_UTILIZATION) - [dict get $target utilization]) > 1e-6 } {
  miss settings "CORE_UTILIZATION $::env(CORE_UTILIZATION), target [dict get $target utilization]"
}
if { $::env(MAX_ROUTING_LAYER) != [dict get $target top_layer] } {
  miss settings "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), target [dict get $target top_layer]"
}
if { $::env(SCAN_CHAINS) != [dict get $target chains] } {
  miss settings "SCAN_CHAINS {$::env(SCAN_CHAINS)}, target {[dict get $target chains]}"
}
if { $::env(SRAM_CHANNEL) > $plain_channel_max || $::env(SRAM_HALO) < $min_halo } {
  miss settings "SRAM channel $::env(SRAM_CHANNEL) um and halo $::env(SRAM_HALO) um"
}
if { $misses == 0 } {
  pass settings "utilization, routing layer, chains, channel and halo"
}

# cells and macros
set macros {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { ![regexp {^(TAPCELL|FILL|DECAP)} [$master getName]] } {
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
    lappend cells $inst
  }
}

# utilization
# A partition's cells are taken over its core, the top's over the core area
# outside partitions, SRAMs and their halos.
proc covered_area { boxes } {
  set edges {}
  foreach box $boxes {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      if { [lindex $box 1] <= $y0 && [lindex $box 3] >= $y1 } {
        lappend spans [list [lindex $box 0] [lindex $box 2]]
      }
    }
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if { $reach == "" || $x0 > $reach } {
        set area [expr { $area + ($x1 - $x0) * ($y1 - $y0) }]
        set reach $x1
      } elseif { $x1 > $reach } {
        set area [expr { $area + ($x1 - $reach) * ($y1 - $y0) }]
        set reach $x1
      }
    }
  }
  return $area
}

set area [expr { [um [$core dx]] * [um [$core dy]] }]
if { [llength $macros] > 0 } {
  set halo [expr { round($::env(SRAM_HALO) * [$block getDbUnitsPerMicron]) }]
  set boxes {}
  foreach macro $macros {
    set box [$macro getBBox]
    set grow [expr { [[$macro getMaster] getName] == "jam_port" ? 0 : $halo }]
    lappend boxes [list [expr { max([$box xMin] - $grow, [$core xMin]) }] [expr { max([$box yMin] - $grow, [$core yMin]) }] \
      [expr { min([$box xMax] + $grow, [$core xMax]) }] [expr { min([$box yMax] + $grow, [$core yMax]) }]]
  }
  set area [expr { $area - [um [um [covered_area $boxes]]] }]
}
# Before the clock tree and hold repair, the placed area is grown by the
# factor that the outline was sized for.
set growth [expr { [info exists ::env(CHECK_GROWTH)] ? $::env(CHECK_GROWTH) : 1.0 }]
set utilization [expr { $area > 0 ? $growth * $cell_area / $area : 1.0 }]
set text [format "%.1f%% of %.0f um2 with growth %.2f, target %.0f%%" [expr { 100 * $utilization }] $area \
  $growth [expr { 100 * [dict get $target utilization] }]]
if { abs($utilization - [dict get $target utilization]) > $utilization_band } {
  miss utilization $text
} else {
  pass utilization $text
}

# outline
if { [dict exists $target aspect] } {
  set aspect [expr { double([$die dy]) / [$die dx] }]
  set text [format "die %.2f x %.2f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
  if { abs($aspect - [dict get $target aspect]) > $aspect_band } {
    miss outline $text
  } else {
    pass outline $text
  }
}

# macro orientation
# Ports 0-3 stand west in R0 and ports 4-7 east in MY, in port order from
# north to south. An SRAM's pins lie on its left edge in R0, so the pin edge
# faces the central column when SRAMs west of it are mirrored.
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
set rows_of_ports {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set west [expr { [$box xMax] <= $middle }]
  set name [$inst getName]
  if { [[$inst getMaster] getName] == "jam_port" } {
    # The port reaches the pin straight or through its io-strip buffer.
    set port ""
    set valid [[$inst findITerm rdi_rx_valid] getNet]
    set driver [$valid getFirstOutput]
    if { $driver != "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      set valid [[[$driver getInst] findITerm A] getNet]
    }
    foreach bterm [$valid getBTerms] {
      regexp {^rdi_rx([0-9]+)_valid$} [$bterm getName] -> port
    }
    if { $port == "" } {
      miss macros "$name has no RDI port"
      continue
    }
    set want [expr { $port < [dict get $target ports] / 2 ? "R0" : "MY" }]
    if { $orient != $want || $west != ($port < [dict get $target ports] / 2) } {
      miss macros "$name (port $port) is $orient on the [expr { $west ? "west" : "east" }] side"
    }
    lappend rows_of_ports [list $port [$box yMax]]
  } else {
    set pins_left [expr { $orient in {R0 MX} }]
    if { $pins_left == $west } {
      miss macros "$name is $orient, its pin edge faces away from the central column"
    }
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      miss macros "$name is not fixed"
    }
  }
}
foreach side {0 1} {
  set column [lsearch -all -inline -index 0 -regexp $rows_of_ports [expr { $side ? {^[4-7]$} : {^[0-3]$} }]]
  set by_port [lsort -integer -index 0 $column]
  set by_height [lsort -integer -decreasing -index 1 $column]
  if { $by_port != $by_height } {
    miss macros "ports [lmap item $by_height { lindex $item 0 }] are not in port order from north to south"
  }
}
if { [llength $macros] > 0 } {
  pass macros "[llength $macros] macros checked for side, orientation and order"
}

# keep-outs and plain channels
set halo [expr { round($::env(SRAM_HALO) * [$block getDbUnitsPerMicron]) }]
set near 0
foreach macro $macros {
  set box [$macro getBBox]
  foreach inst $cells {
    set cell [$inst getBBox]
    if { [$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
         && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo } {
      incr near
      if { $near <= 10 } {
        miss keepout "[$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}
foreach left $macros {
  set a [$left getBBox]
  set gap_min ""
  foreach right $macros {
    set b [$right getBBox]
    if { $right == $left || [$b xMin] < [$a xMax] || [$b yMin] >= [$a yMax] || [$b yMax] <= [$a yMin] } {
      continue
    }
    set gap [expr { [$b xMin] - [$a xMax] }]
    if { $gap_min == "" || $gap < $gap_min } {
      set gap_min $gap
      set y0 [expr { max([$a yMin], [$b yMin]) }]
      set y1 [expr { min([$a yMax], [$b yMax]) }]
    }
  }
  if { $gap_min == "" || $gap_min == 0 } {
    continue
  }
  set rows 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if { [$r xMax] > [$a xMax] && [$r xMin] < [$a xMax] + $gap_min && [$r yMax] > $y0 && [$r yMin] < $y1 } {
      incr rows
    }
  }
  if { $rows == 0 && [um $gap_min] > $plain_channel_max } {
    miss channels [format "plain channel of %.2f um east of %s" [um $gap_min] [$left getName]]
  }
}
if { [llength $macros] > 0 && $near == 0 } {
  pass keepout "no cell within [um $halo] um of a macro, plain channels at most $plain_channel_max um"
}

# rows and taps
set tapped [dict create]
foreach inst [$block getInsts] {
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if { [dict exists $tapped [$box yMin]] } {
    foreach x [dict get $tapped [$box yMin]] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set covered 1
        break
      }
    }
  }
  if { !$covered } {
    incr bare
  }
}
if { $bare > 0 } {
  miss rows "$bare rows have no tap"
} else {
  pass rows "every one of [llength [$block getRows]] rows has a tap"
}

# pin sides and layers
# A partition's RDI pins, rx_clk and rx_rst_n face its outer (west) edge and
# the rest its inner edge. At the top, port p's RDI pins, rx_clk and rx_rst_n
# face its own edge beside its row, and the rest the north edge.
set top_layer [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set supply_layer [dict get $target supply_layer]
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    miss pins "$name has no pin"
    incr wrong
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach pin $pins {
      foreach shape [$pin getBoxes] {
        if { [[$shape getTechLayer] getName] != $supply_layer } {
          miss pins "$name has a shape on [[$shape getTechLayer] getName], not $supply_layer"
          incr wrong
          break
        }
      }
    }
    continue
  }
  if { [$layer getRoutingLevel] > $top_layer } {
    miss pins "$name is on [$layer getName] above [dict get $target top_layer]"
    incr wrong
  }
  if { [$box xMin] <= [$die xMin] } {
    set side west
  } elseif { [$box xMax] >= [$die xMax] } {
    set side east
  } elseif { [$box yMax] >= [$die yMax] } {
    set side north
  } else {
    set side south
  }
  if { $design == "jam_port" } {
    set want east
    foreach pattern [dict get $target outer] {
      if { [string match $pattern $name] } {
        set want west
      }
    }
  } elseif { [regexp {^(?:rdi_[rt]x|rx_clk|rx_rst_n)([0-9]+)} $name -> port] } {
    set want [expr { $port < [dict get $target ports] / 2 ? "west" : "east" }]
  } else {
    set want north
  }
  if { $side != $want } {
    incr wrong
    if { $wrong <= 10 } {
      miss pins "$name is on the $side edge, target $want"
    }
  }
}
if { $wrong == 0 } {
  pass pins "[llength [$block getBTerms]] pins on their edges and layers"
}

# scan chains
# Each chain is traced from its scan_in port through the SI and QN pins to
# its scan_out port. At the top a chain may pass through a partition.
proc clock_ports { iterm } {
  set ports {}
  set nets [list [$iterm getNet]]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        lappend ports [$bterm getName]
      }
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set inst [$driver getInst]
      if { [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]] } {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if { $clock_pin != "NULL" } {
        lappend nets [$clock_pin getNet]
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [lsort -unique [lsearch -all -inline -not -regexp $ports {^(scan_clk|test_mode)$}]]
}

proc scan_step { net } {
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain] } {
        return [list port $chain]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SI" } {
        return [list flop $inst]
      }
      if { $master == "jam_port" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain] } {
        return [list partition $inst $chain]
      }
      if { [regexp {^(BUF|INV|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set found {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set partitions {}
  set end ""
  while { [llength $flops] < 100000 } {
    set step [scan_step $net]
    if { [llength $step] == 0 } {
      break
    }
    lassign $step kind what inner
    if { $kind == "port" } {
      set end $what
      break
    } elseif { $kind == "partition" } {
      lappend partitions [$what getName]
      set net [[$what findITerm "scan_out\[$inner\]"] getNet]
    } else {
      lappend flops $what
      set net [[$what findITerm QN] getNet]
    }
  }
  if { [llength $flops] == 0 && [llength $partitions] == 0 } {
    continue
  }
  if { $end != $chain } {
    miss scan "chain $chain from scan_in\[$chain\] ends at [expr { $end == "" ? "no port" : "scan_out\[$end\]" }]"
    continue
  }
  if { [llength $flops] == 0 } {
    lappend found $chain
    continue
  }
  set domains {}
  foreach flop $flops {
    lappend domains {*}[clock_ports [$flop findITerm CLK]]
  }
  set domains [lsort -unique $domains]
  if { [llength $domains] != 1 } {
    miss scan "chain $chain mixes clock domains {$domains}"
    continue
  }
  set want ""
  dict for {domain indices} [dict get $target chains] {
    if { $chain in $indices } {
      set want $domain
    }
  }
  if { $domains != $want } {
    miss scan "chain $chain is on $domains, target $want"
  }

  # A first stage samples a port or another domain's register directly.
  set last [lindex $flops end]
  set source [[$last findITerm D] getNet]
  set first_stage [expr { [llength [$source getBTerms]] > 0 }]
  foreach driver [$source getITerms] {
    if { [$driver isOutputSignal] && [regexp {^(DFF|SDF|ASYNC_DFF)} [[[$driver getInst] getMaster] getName]]
         && [clock_ports [[$driver getInst] findITerm CLK]] != $domains } {
      set first_stage 1
    }
  }
  if { $first_stage } {
    miss scan "chain $chain ends on the synchroniser first stage [$last getName]"
  }
  lappend found $chain
  puts [format "     chain %2d %-9s %5d flops" $chain $domains [llength $flops]]
}
set wanted {}
dict for {domain indices} [dict get $target chains] {
  lappend wanted {*}$indices
}
foreach chain $wanted {
  if { $chain ni $found } {
    miss scan "chain $chain is not stitched"
  }
}
if { [llength $found] > 0 } {
  pass scan "[llength $found] chains traced from scan_in to scan_out"
}

if { $misses > 0 } {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
