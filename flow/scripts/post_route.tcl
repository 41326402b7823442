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
