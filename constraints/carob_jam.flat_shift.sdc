# flat timing of both levels in shift mode, for the project's own report
# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1, which would leave every gated register untimed. The flat report holds
# scan_en on the scan flops' enables instead, and the gates' test enables are
# left free, which times the gated clock through them.
source [file join [file dirname [info script]] carob_jam.shift.sdc]

# scan flops that shift
# In shift scan_en holds SE at 1 on every scan flop that it reaches, and
# such a flop takes SI: its D pin is deselected (the flop's function is
# QN = !(SE ? SI : D) at the clock edge), so a hold check at D times no path
# of shift mode. The flops are those whose SE takes the constant 1 from the
# scan_en port through the netlist; the scan shift simulation, which drives
# random RDI and register-port data on every cycle of shift and checks every
# chain, shows each chain flop taking SI. These D pins get no hold check
# here. Inside the partitions they are the ends of the rx-to-core paths,
# whose two sides take scan_clk from different top branches in shift.
set shifting {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
  set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  if { [sta::pin_sim_logic_value $enable] == "1" } {
    lappend shifting [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
}
if { [llength $shifting] > 0 } {
  set_false_path -hold -to $shifting
}
puts "shift: [llength $shifting] scan flops take SI from scan_en, and their D pins have no hold check"

# synchronisers' first stages
# Each first stage of a jam_sync synchroniser (every such instance name ends
# in sync; a reset synchroniser's first stage takes a constant and has no
# path) takes a crossing's data from another clock domain: in func the
# crossing is bounded by its set_max_delay and has no hold check. In shift
# both domains take scan_clk, from different top branches, and the stage is
# in no chain. Shifting does not depend on its value: each chain flop's SI
# comes from the chain's previous flop or its scan_in port, and scan_clk
# passes the test multiplexers and the clock gates' test enables whatever
# the gates' enables are. The stage takes a chain flop's bit, which changes
# with the pattern on every shift cycle, and the scan shift simulation
# passes every chain with it. The stages keep their hold check in func.
set first_stages {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ DFF*"] {
  if { [string match {*sync.first_stage*} [get_full_name $cell]] } {
    lappend first_stages [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
}
if { [llength $first_stages] > 0 } {
  set_false_path -hold -to $first_stages
}
puts "shift: [llength $first_stages] synchroniser first stages have no hold check"

# scan enable at the flops
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

# The port is free here only so that the gated clocks pass the gates. In shift it stays high, so
# its own paths keep the tester's setup budget and have no hold check.
set_input_delay {*}$tester -max 4000 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
