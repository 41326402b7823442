source [file dirname [info script]]/open.tcl
open_stage 4_pdn

# tie cells
# Synthesis leaves one tie cell of each kind to a module. At the top the one
# TIEHI held the write masks of all 32 SRAMs, over 2,000 pins across the die
# (run R18), so there each load instance gets a tie cell of its own, placed
# at its first pin. The partition's tie nets meet the slew limit as they are.
if { [llength [get_cells -quiet -filter "ref_name == jam_port" *]] > 0 } {
  set block [ord::get_db_block]
  set added 0
  foreach tie [$block getInsts] {
    set master [$tie getMaster]
    if { ![string match TIE* [$master getName]] } {
      continue
    }
    set output [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] { $iterm isOutputSignal }] 1]]
    set net [$output getNet]
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        dict lappend groups [[$iterm getInst] getName] $iterm
      }
    }
    foreach name [lrange [dict keys $groups] 1 end] {
      set loads [dict get $groups $name]
      set new_tie [odb::dbInst_create $block $master tie_[incr added]]
      set new_net [odb::dbNet_create $block tie_net_$added]
      [$new_tie findITerm [[$output getMTerm] getName]] connect $new_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
      }
      lassign [[lindex $loads 0] getAvgXY] ok x y
      $new_tie setLocation $x $y
      $new_tie setPlacementStatus PLACED
    }
  }
  global_connect
  utl::info FLW 171 "$added tie cells added, one for each load instance"
}

set args {}
if { [info exists ::env(GLOBAL_PLACEMENT_ARGS)] } {
  set args $::env(GLOBAL_PLACEMENT_ARGS)
}
global_placement \
  -density $::env(PLACE_DENSITY) \
  -pad_left 1 \
  -pad_right 1 \
  -timing_driven \
  -routability_driven \
  {*}$args

# cells added by repair and scan need their supplies
global_connect

write_db $::env(RESULTS_DIR)/5_global_place.odb
