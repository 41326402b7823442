source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl
open_stage 6_scan

set block [ord::get_db_block]
move_to_rows

# port buffers
# Every port that switches has a buffer of its own. buffer_ports leaves out
# the inputs under case analysis, so the scan inputs, which switch in shift,
# are freed for it. At the top the buffers stand in the io strips, whose
# rows the floorplan kept under a blockage that comes off here; each buffer
# starts at its pin, so legalisation puts it in the strip row beside it.
# The small blockages beside the partitions' core_clk pins stay for the tree
# stage's feed buffers.
set top [expr { [llength [get_cells -quiet -filter "ref_name == jam_port" *]] > 0 }]
if { $top } {
  foreach blockage [$block getBlockages] {
    if { [[$blockage getBBox] getDY] > [dbu 10.0] } {
      odb::dbBlockage_destroy $blockage
    }
  }
}
unset_case_analysis [get_ports {scan_in[*]}]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set_case_analysis 0 [get_ports {scan_in[*]}]

# RDI input delay for shift
# In shift the tester drives the RDI inputs from the mean clock arrival at
# the registers, while scan_clk reaches the capture registers through the rx
# multiplexers at the die edges, some 65 ps later at FF even on its own
# branches (a placed estimate). The top's RDI input buffers are therefore
# the kit's longest delay buffer, about 30 ps more at FF than BUFx2 and
# about 60 ps more at SS, out of the receive window's 500 ps of setup room.
if { $top } {
  set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  set swapped 0
  foreach bterm [$block getBTerms] {
    if { ![string match rdi_rx* [$bterm getName]] || [$bterm getIoType] != "INPUT" } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        [$iterm getInst] swapMaster $delay_master
        incr swapped
      }
    }
  }
  utl::info FLW 168 "$swapped RDI input buffers made delay buffers"
}

# electrical repair
estimate_parasitics -placement
repair_design

# legalisation
move_to_rows
detailed_placement
mirror_cells
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_tns
report_wns

# cells added by repair and scan need their supplies
global_connect

write_db $::env(RESULTS_DIR)/7_detail_place.odb
