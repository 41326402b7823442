# Repair on the routed layout: legalisation of the changed cells alone, and
# routing of the nets that lost their wires, in sessions of their own.

# legalisation of the cells that a repair added or resized
# Every other cell is LOCKED through detailed_placement, so that only new and
# resized cells move and the untouched cells keep their wires and their pin
# access; run R32's repair after routing let legalisation move neighbours as
# well and routed 898 nets again. placed is a dict of instance name to
# {location master} from before the repair. The nets with a pin on a new,
# moved or resized cell lose their wires.
proc place_changed { placed } {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $placed $name]
         && [dict get $placed $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The io strips beside the partitions hold the port buffers, and in a
  # first trial on run R32's routed top 27 of 376 shift-mode hold cells at
  # the top row's RDI inputs found no site within the default reach of 500
  # sites and 100 rows (27 um each way); they may then go up to 100 um.
  if { [catch { detailed_placement } message] } {
    utl::warn FLW 208 "legalisation within the default reach failed: $message"
    detailed_placement -max_displacement {100 100}
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $placed $name]
         || [dict get $placed $name] != [list [$inst getLocation] [[$inst getMaster] getName]] } {
      incr changed
    }
  }
  set cleared 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if { ![dict exists $placed $name]
           || [dict get $placed $name] != [list [$inst getLocation] [[$inst getMaster] getName]] } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
        break
      }
    }
  }
  utl::info FLW 195 "$changed cells new, moved or resized; $cleared routed nets cleared"
}

# routing in sessions of its own
# The router can stop on a pin without an access point (DRT-1231) on a net
# that it had ripped up near the changed cells (run R32: an untouched
# flop's D pin). Each such stop clears that net's wires too, in the database
# from before routing, and routing starts again in a new session; retrying
# in the same session ended in a segmentation fault (run R28). Four attempts
# at most; any other failure stops the stage.
proc route_in_sessions { db stage } {
  set clear_file $::env(RESULTS_DIR)/${stage}_clear.txt
  set clear {}
  for { set attempt 1 } { $attempt <= 4 } { incr attempt } {
    set file [open $clear_file w]
    puts -nonewline $file [join $clear "\n"]
    close $file
    set log $::env(LOG_DIR)/${stage}_route_$attempt.log
    set ::env(ROUTE_DB) $db
    set ::env(ROUTE_CLEAR) $clear_file
    set ::env(ROUTE_STAGE) $stage
    # the router's exit status is read from its log below
    catch { exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) \
              $::flow_scripts/route_eco.tcl |& tee $log >@ stdout }
    if { ![file exists $log] } {
      utl::error FLW 209 "routing attempt $attempt did not start"
    }
    set file [open $log]
    set text [read $file]
    close $file
    if { [regexp {FLW-0196\]} $text] } {
      utl::info FLW 197 "routed after the repair in attempt $attempt"
      return
    }
    if { [regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin] } {
      if { $pin in $clear } {
        utl::error FLW 198 "routing stopped twice at $pin without an access point (DRT-1231)"
      }
      utl::warn FLW 199 "routing attempt $attempt stopped at $pin without an access point (DRT-1231); its net is cleared as well"
      lappend clear $pin
      continue
    }
    utl::error FLW 200 "routing after the repair failed in attempt $attempt, see $log"
  }
  utl::error FLW 201 "routing after the repair stopped on DRT-1231 in four attempts"
}

# A BUFx2 delay cell put ahead of an input pin, at the pin's cell, on a net of
# its own named after the cell; returns the cell. The caller legalises it.
proc delay_cell_ahead { iterm name } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
  set head [$iterm getNet]
  $iterm disconnect
  [$inst findITerm A] connect $head
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $iterm connect $output
  return $inst
}

# hold sessions, one mode and corner each (hold_session.tcl), on a database
# and its parasitics; sessions is a list of mode and corner pairs
proc hold_sessions { db spef sessions } {
  foreach {mode corner} $sessions {
    set ::env(HOLD_MODE) $mode
    set ::env(HOLD_CORNER) $corner
    set ::env(HOLD_DB) $db
    set ::env(HOLD_SPEF) $spef
    exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) \
      $::flow_scripts/hold_session.tcl >@ stdout 2>@ stderr
  }
}

# The repairs above work on the parasitics of the routing before them, and
# the nets that they change are routed again after them; in run R37 a hold
# cell that the slew repair resized lost a 17 um detour, and the SRAM write
# data behind it went from +13.5 ps at FF at the repair to -2.7 ps on the
# final layout. The routed layout is extracted, and each mode and corner is
# checked and repaired in a session of its own; the nets that a repair
# changes are routed once more.
proc hold_after_routing { routed } {
  set stem [file rootname [file tail $routed]]
  set ::env(EXTRACT_DB) $routed
  set ::env(EXTRACT_SPEF) [file rootname $routed].spef
  exec [info nameofexecutable] -no_init -no_splash -exit $::flow_scripts/extract.tcl >@ stdout 2>@ stderr
  set hold_db [file rootname $routed]_hold.odb
  file copy -force $routed $hold_db
  set before [lindex [exec sha256sum $hold_db] 0]
  hold_sessions $hold_db $::env(EXTRACT_SPEF) {func both shift fast shift slow}
  if { [lindex [exec sha256sum $hold_db] 0] != $before } {
    route_in_sessions $hold_db ${stem}_hold_routed
    file copy -force [file dirname $routed]/${stem}_hold_routed.odb $routed
    utl::info FLW 219 "hold repaired on the parasitics of $stem, and the changed nets routed again"
  } else {
    utl::info FLW 219 "no hold miss on the parasitics of $stem"
  }
}
