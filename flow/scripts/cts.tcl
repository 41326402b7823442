source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl
open_corners 7_detail_place
set block [ord::get_db_block]

# TX launch cells
# The TX window needs a slow-to-fast delay ratio under 1.88, which RVT flops
# and buffers exceed, so the flops and cells that drive rdi_tx are SLVT.
set swapped 0
foreach inst [port_drivers rdi_tx*] {
  set twin [vt_twin $inst SL]
  if { $twin != "NULL" && $twin != [$inst getMaster] } {
    $inst swapMaster $twin
    incr swapped
  }
}
utl::info FLW 140 "$swapped TX launch cells moved to SLVT"

# test inputs
# Case analysis holds scan_en and test_mode constant in the flow's
# constraints, so repair sees no transition on them and leaves each port
# driving every scan flop and clock gate. They are buffered here with the
# case analysis lifted.
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design
foreach port {scan_en test_mode} {
  set_case_analysis 0 [get_ports $port]
}
move_to_rows

# clock gates
# Synthesis maps every gate to ICGx1, which drives a whole branch too slowly
# at SS, so each gate becomes the LVT ICGx4 before the tree is built.
set resized 0
foreach inst [$block getInsts] {
  if { [string match ICGx1_* [[$inst getMaster] getName]] } {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    incr resized
  }
}
utl::info FLW 142 "$resized clock gates resized"
detailed_placement

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops that write them, so their clock pins leave the net
# here and join the leaf net of the nearest flop that drives their inputs
# afterwards: the write side's for wclk, the read address's for rclk.
proc input_flops { inst pattern } {
  set flops {}
  foreach iterm [$inst getITerms] {
    if { ![string match $pattern [[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    while { $net != "NULL" } {
      set driver ""
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver [$other getInst]
        }
      }
      if { $driver == "" } {
        break
      }
      set master [[$driver getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master] } {
        lappend flops [$driver findITerm CLK]
        break
      }
      if { ![regexp {^(BUF|INV|HB)} $master] } {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return [lsort -unique $flops]
}

set sram_clocks {}
foreach inst [$block getInsts] {
  if { ![string match fakeregfile* [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin {wclk rclk} pattern {wdata_in* raddr_in*} {
    set iterm [$inst findITerm $pin]
    lappend sram_clocks $iterm [$iterm getNet] [input_flops $inst $pattern]
    $iterm disconnect
  }
}

# core_clk trunk
set partitions [get_cells -quiet -filter "ref_name == jam_port" *]
set tree_nets {}
if { [llength $partitions] > 0 } {
  source [file dirname [info script]]/clock_trunk.tcl
  set tree_nets [list -clk_nets [join [build_trunk [lmap cell $partitions { sta::sta_to_db_inst $cell }]]]]
}

# clock trees
# Clock wires are routed on M5 and above, so their parasitics are estimated
# there. LVT buffers keep the core_clk branch to the TX flops inside the TX
# window's delay ratio, and the rx trees short for the receive window's hold.
# With a trunk, only the listed nets get a tree: the trunk stays as placed,
# and every gated net needs its own entry.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none \
  {*}$tree_nets

# SRAM clock buffers
# Each pin gets a buffer of its own, fed from the input of its flop's leaf
# buffer. Hung on the leaf net itself, the pin's 25 fF made that leaf up to
# 90 ps later than its siblings.
foreach {iterm net flops} $sram_clocks {
  lassign [[$iterm getInst] getLocation] sram_x sram_y
  set best ""
  set target ""
  foreach sink $flops {
    lassign [[$sink getInst] getLocation] x y
    set distance [expr { abs($x - $sram_x) + abs($y - $sram_y) }]
    if { $best == "" || $distance < $best } {
      set best $distance
      set target [$sink getNet]
    }
  }
  if { $target == "" } {
    utl::error FLW 146 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no flop to pair with"
  }
  set leaf [[$target getFirstOutput] getInst]
  if { [string match BUF* [[$leaf getMaster] getName]] } {
    set target [[$leaf findITerm A] getNet]
  }

  # The flop may sit behind a clock gate, whose enable must not stop the
  # SRAM, so the buffer is fed above the highest gate on the way to the root.
  set up $target
  while { [$up getFirstOutput] != "NULL" } {
    set driver [[$up getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set up [[$driver findITerm CLK] getNet]
      set target $up
    } elseif { [string match BUF* $master] } {
      set up [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  # The buffer stands beside the pin, on the SRAM's side that faces the
  # logic. Placed half way to the SRAM's origin at its far corner, it drove
  # up to 45 um of wire into the pin's 25 fF: 69 ps of wire delay and 157 ps
  # of slew at FF, which made the SRAM clock pins the latest sinks of
  # core_clk (642.7 ps at SS) and cost the write data 16.5 ps of hold at FF
  # (run R29).
  set pin_box [$iterm getBBox]
  set sram_box [[$iterm getInst] getBBox]
  set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  if { [$pin_box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xMax] } {
    set x [expr { [$sram_box xMin] - [dbu 1.08] - [$buffer_master getWidth] }]
  } else {
    set x [expr { [$sram_box xMax] + [dbu 1.08] }]
  }
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set name "clock_[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]_[[$iterm getMTerm] getName]"
  $iterm connect [clock_buffer $name BUFx8_ASAP7_75t_L $x $y $target]
  utl::info FLW 141 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] clocked beside [$leaf getName]"
}

# TX clock branch
# The branch from the root to the TX flops is SLVT too, for the same ratio.
set swapped 0
foreach inst [port_drivers rdi_tx*] {
  if { [$inst findITerm CLK] == "NULL" } {
    continue
  }
  foreach buffer [clock_drivers $inst] {
    set twin [vt_twin $buffer SL]
    if { $twin != [$buffer getMaster] } {
      $buffer swapMaster $twin
      incr swapped
    }
  }
}
utl::info FLW 143 "$swapped clock buffers on the TX branch moved to SLVT"

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if { [llength $partitions] > 0 } {
  balance_trunk
  detailed_placement
  estimate_parasitics -placement
}

# timing repair
repair_design
repair_timing -setup -setup_margin 10
repair_hold 6 6
repair_timing -setup -setup_margin 5

# Hold buffers at the SRAM pins can land in the SRAMs' halos, far from a row.
move_to_rows
detailed_placement
mirror_cells

# Legalisation moves the TX delay cells apart, which adds to both corners,
# so the TX outputs are trimmed once more at SS.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_design_area

write_db $::env(RESULTS_DIR)/8_cts.odb
