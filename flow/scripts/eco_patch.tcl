source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/post_route.tcl

# the frozen top's final layout
read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# edits of scripts/eco_patch.py
# Every net whose pins change loses its wires, the nets of removed cells
# too, so that the router joins what is left.
set touched [dict create]
proc eco_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  dict set ::touched $name 1
  return $net
}

proc eco_cell { name master_name connections } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 231 "no master $master_name for $name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 232 "$master_name has no pin $pin"
    }
    $iterm connect [eco_net $net]
  }
}

proc eco_reconnect { inst_name pin net } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 233 "no instance $inst_name to reconnect"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    dict set ::touched [$old getName] 1
  }
  $iterm disconnect
  $iterm connect [eco_net $net]
}

proc eco_remove { inst_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 234 "no instance $inst_name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set ::touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

source $::env(ECO_EDITS)

set destroyed_nets 0
set cleared 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    incr destroyed_nets
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 235 "[dict size $touched] nets touched, $cleared lost their wires, $destroyed_nets left empty and removed"

# first places of the new cells
# Each new cell starts at the mean of the placed cells that it connects
# to, in a few rounds, so that chains of new cells settle between their
# ends; detailed_placement then legalises the new cells alone.
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $placed [$inst getName]] } {
    lappend new_cells $inst
  }
}
set known [dict create]
for { set round 0 } { $round < 8 } { incr round } {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if { $neighbour == $inst || (![dict exists $placed $name] && ![dict exists $known $name]) } {
          continue
        }
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if { $count > 0 } {
      $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
      $inst setPlacementStatus PLACED
      dict set known [$inst getName] 1
    }
  }
}
if { [dict size $known] != [llength $new_cells] } {
  utl::error FLW 236 "[expr { [llength $new_cells] - [dict size $known] }] new cells connect to no placed cell"
}
place_changed $placed
utl::info FLW 237 "[llength $new_cells] cells added"

set patched_db $::env(RESULTS_DIR)/13_eco_patch_placed.odb
write_db $patched_db
route_in_sessions $patched_db 13_eco_patch
