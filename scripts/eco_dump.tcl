# flat connectivity of a netlist or database, one line a pin

set design $::env(DUMP_DESIGN)
if { [file extension $design] == ".odb" } {
  read_db $design
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(PARTITION_LEFS)] {
    read_lef $lef
  }
  read_verilog $design
  link_design $::env(DESIGN_NAME)
}
set block [ord::get_db_block]

set out [open $::env(DUMP_FILE) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  puts $out "B [$bterm getName] [$bterm getIoType] [$net getName]"
}
foreach inst [$block getInsts] {
  puts $out "I [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set mterm [$iterm getMTerm]
    puts $out "P [$mterm getName] [$mterm getIoType] [$net getName]"
  }
}
close $out
utl::info FLW 230 "[llength [$block getInsts]] instances written to $::env(DUMP_FILE)"
