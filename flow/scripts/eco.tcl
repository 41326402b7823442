source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl

# parasitics of the routed layout
set spef $::env(RESULTS_DIR)/11_eco_before.spef
set ::env(EXTRACT_DB) $::env(RESULTS_DIR)/10_detail_route.odb
set ::env(EXTRACT_SPEF) $spef
exec [info nameofexecutable] -no_init -no_splash -exit [file dirname [info script]]/extract.tcl \
  >@ stdout 2>@ stderr

# shift-mode hold
exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  [file dirname [info script]]/eco_shift.tcl >@ stdout 2>@ stderr

open_corners 11_eco_shift
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
read_spef -corner slow $spef
read_spef -corner fast $spef
report_tns
report_wns
report_worst_slack -min

# Nothing is changed when setup, hold and slew are met.
if { [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
     && [sta::max_slew_violation_count] == 0 } {
  utl::info FLW 163 "setup, hold and slew met on the routed layout, no ECO"
  write_db $::env(RESULTS_DIR)/11_eco.odb
  exit
}

remove_fillers

# TX nets as routed
# Each net from an rdi_tx port back through its buffers and delay cells to
# the TX flop, with its pins, so that the ones the repair leaves alone keep
# their wires (below).
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set tx_pins [dict create]
foreach bterm [$block getBTerms] {
  if { ![string match rdi_tx* [$bterm getName]] } {
    continue
  }
  foreach net [tx_nets $bterm] {
    dict set tx_pins [$net getName] [net_pins $net]
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# TX delay trim
# A TX bit within 6 ps of missing setup at SS loses the delay cell whose
# delay at FF its hold slack can spare with 3 ps left, one cell a round.
# After routing only threshold voltages change (below), which cannot speed
# up a path that is all SLVT (run R21: three bits 1 to 3 ps short of setup,
# with 20 ps of hold to spare).
# The slowest setup is at SS and the fastest hold at FF. Paths found by
# find_timing_paths after a swap crashed the session, so the port's own
# worst slacks are read.
proc window_slack { port } {
  return [list [get_property $port slack_max] [get_property $port slack_min]]
}

# The trim aims at 6 ps of setup, since routing again took up to 4.6 ps from
# bits that it had left at 3 ps (run R28).
set margin 3.0
set setup_target 6.0
set removed 0
foreach port [get_ports rdi_tx*] {
  for { set round 0 } { $round < 4 } { incr round } {
    lassign [window_slack $port] setup hold
    if { $setup >= $setup_target } {
      break
    }
    lassign [spare_delay_cell $port $hold $margin] cell
    if { $cell == "" } {
      break
    }
    remove_buffers $cell
    incr removed
  }
}
utl::info FLW 173 "$removed TX delay cells removed"

# slew and capacitance
# Nets that came out longer after routing than placement estimated them.
# The margin allows for the routing again below, which lengthened nets at
# the top past the limit (run R29: 111 pins over at SS after the ECO, the
# worst 0.60 ns against the partition inputs' 250 ps).
repair_design -slew_margin 20 -cap_margin 10

# hold cells on setup misses
# At the top, hold repair in the tree stage put chains of HB4xp67 cells on
# paths whose clocks the routed layout then brought closer (run R29: three
# cells, 350 ps at SS, on a path 125 ps short of setup). A hold cell on a
# path that misses setup at SS goes when the hold slack at its output at FF
# can spare its delay there with 3 ps left, a few cells a round.
if { [llength [get_cells -quiet -filter "ref_name == jam_port" *]] > 0 } {
  set removed 0
  for { set round 0 } { $round < 8 } { incr round } {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if { [regexp {^(hold\d+)/Y$} $pin -> name] && ![dict exists $candidates $name] } {
          dict set candidates $name 1
        }
      }
    }
    set taken {}
    dict for {name unused} $candidates {
      set delay [expr { [get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise] }]
      if { [get_property [get_pins $name/Y] slack_min] >= $delay + $margin } {
        lappend taken $name
      }
    }
    if { [llength $taken] == 0 } {
      break
    }
    # neighbouring cells share their hold slack, so one cell of each path goes a round
    set gone {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if { [regexp {^(hold\d+)/Y$} $pin -> name] && $name in $taken } {
          if { $name ni $gone } {
            lappend gone $name
          }
          break
        }
      }
    }
    if { [llength $gone] == 0 } {
      break
    }
    remove_buffers {*}$gone
    incr removed [llength $gone]
  }
  utl::info FLW 183 "$removed hold cells removed from setup misses"
}

# setup
# The TX outputs are left to their own window trim after routing (below).
set_false_path -setup -to [get_ports rdi_tx*]
repair_timing -setup -setup_margin 2 -skip_last_gasp -max_passes 200
unset_path_exceptions -setup -to [get_ports rdi_tx*]

# hold
# The TX outputs get no hold margin here. Their delay cells come in steps of
# 15 ps at FF and 35 ps at SS, so a margin of a few ps cost bits their setup
# (run R21: a cell for 1.5 ps of hold left three bits 1 to 3 ps short of
# setup); what hold they lose in routing, the threshold-voltage trim after
# routing adds back in smaller steps.
# The 6 ps of margin cover the 4 to 6 ps by which flat timing reads hold
# inside the partition worse than the partition alone.
repair_hold 6 0
# The hold cells are weak drivers, and some stand far from their loads (run
# R29: hold cells' outputs at up to 0.45 ns of slew at SS), so their nets
# are repaired for slew once more.
repair_design -slew_margin 20 -cap_margin 10

# legalisation and routing
detailed_placement
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name]
       || [dict get $before $name] != [list [$inst getLocation] [[$inst getMaster] getName]] } {
    incr changed
  }
}
utl::info FLW 164 "$changed cells new, moved or resized"

# Rerouting only the changed cells' nets, and then their neighbours' too,
# stopped in detailed routing on pins of untouched nets without an access
# point (DRT-1231): the kept wires block the access that pin analysis needs.
# Every wire is destroyed, so the pins are analysed as in the first routing,
# except those of the TX nets whose pins and cells the repair left as they
# were: routed again, they moved the TX window by up to 20 ps (run R17),
# while kept they routed clean (run R19). Rerouting the changed nets alone,
# then clearing the net that DRT-1231 named and routing again in the same
# session, ended in a segmentation fault after a connectivity error on an
# rdi_tx net (run R28).
proc unchanged { net } {
  global before
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if { ![dict exists $before $name]
         || [dict get $before $name] != [list [$inst getLocation] [[$inst getMaster] getName]] } {
      return 0
    }
  }
  return 1
}
#
# Clock nets whose pins the repair left as they were keep their wires too.
# Routed again with the rest, the scan branch to port 4's rx multiplexer came
# out 78 ps later at FF than the first routing had it, which made the RDI
# inputs miss hold in shift (run R29: -38.6 ps), and the core_clk trunk's
# rows moved apart.
set destroyed 0
set kept 0
set kept_clocks 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $tx_pins $name] && [dict get $tx_pins $name] == [net_pins $net] && [unchanged $net] } {
    incr kept
    continue
  }
  if { [$net getSigType] == "CLOCK" && [$net getWire] != "NULL" && [unchanged $net] } {
    incr kept_clocks
    continue
  }
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 161 "$destroyed nets rerouted, $kept TX nets and $kept_clocks clock nets kept"
# The router's incremental mode loses the routed pins of changed nets, so the
# guides are made again for every net and only the nets without wires are
# routed afresh.
# Should the kept clock wires block a pin's access (DRT-1231), the routing
# is done once more as in run R29, with every wire but the kept TX nets'
# destroyed.
if { [catch { route_unrouted eco } message] } {
  utl::warn FLW 186 "ECO routing with the clock wires kept stopped: $message"
  set destroyed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [dict exists $tx_pins $name] && [dict get $tx_pins $name] == [net_pins $net] && [unchanged $net] } {
      continue
    }
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 187 "$destroyed nets rerouted with the clock nets"
  route_unrouted eco
}

write_routed 11_eco

# TX window trim by threshold voltage
# A TX bit with less than 3 ps of setup at SS or hold at FF on the routed
# layout gets one cell of its output path swapped to the next faster or
# slower flavour, one cell a round, and a swap is kept only where the worse
# of the two slacks gains. The flavours share footprint and pins, so the
# wires stay as they are. Routing took up to 20 ps of hold from some bits
# (runs R22 and R23), so a bit may take up to eight rounds, and a cell may
# go down to RVT when the bit has the setup to pay for RVT's wider delay
# ratio.
read_extracted 11_eco

# buffers, delay cells and inverters from a port back to its launch
proc tx_path { bterm } {
  lmap net [lrange [tx_nets $bterm] 0 end-1] { [$net getFirstOutput] getInst }
}

set faster {R L L SL}
set slower {SL L L R}
set swapped 0
foreach port [get_ports rdi_tx*] {
  for { set round 0 } { $round < 8 } { incr round } {
    lassign [window_slack $port] setup hold
    if { min($setup, $hold) >= $margin } {
      break
    }
    set steps [expr { $setup < $hold ? $faster : $slower }]
    set best_score [expr { min($setup, $hold) }]
    set best ""
    foreach inst [tx_path [[ord::get_db_block] findBTerm [get_full_name $port]]] {
      set master [[$inst getMaster] getName]
      if { ![regexp {^(BUF|HB|INV)} $master]
           || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]
           || ![dict exists $steps $flavour] } {
        continue
      }
      set twin [vt_twin $inst [dict get $steps $flavour]]
      if { $twin == "NULL" } {
        continue
      }
      set cell [get_cells [$inst getName]]
      replace_cell $cell [lindex [get_lib_cells */[$twin getName]] 0]
      lassign [window_slack $port] trial_setup trial_hold
      set score [expr { min($trial_setup, $trial_hold) }]
      if { $score > $best_score } {
        set best_score $score
        set best [list $cell [$twin getName]]
      }
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
    if { $best == "" } {
      break
    }
    replace_cell [lindex $best 0] [lindex [get_lib_cells */[lindex $best 1]] 0]
    incr swapped
  }
}
utl::info FLW 169 "$swapped TX path cells swapped to another threshold voltage"
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/11_eco.odb
