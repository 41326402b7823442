set result [open $::env(CELL_CLASSES_RESULT) w]
set failures {}

proc fail { reason } {
  lappend ::failures $reason
}

proc finish { } {
  foreach reason $::failures {
    puts $::result "fail\t$reason"
  }
  close $::result
  set verdict PASS
  if { [llength $::failures] > 0 } {
    set verdict "FAIL [join $::failures {; }]"
  }
  if { [info exists ::env(CELL_CLASSES_TABLE)] } {
    set table [open $::env(CELL_CLASSES_TABLE) a]
    puts $table $verdict
    close $table
  }
  puts $verdict
  exit [expr { $verdict ne "PASS" }]
}

# Each layout gets a database of its own, so that the final and the routed
# one can be read side by side.
proc open_block { path } {
  set db [odb::dbDatabase_create]
  if { [file extension $path] == ".def" } {
    foreach lef $::env(CELL_CLASSES_LEFS) {
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
  } else {
    odb::read_db $db $path
  }
  return [[$db getChip] getBlock]
}

# instance names and kept module paths of the synthesised netlist
proc synthesised_names { path top } {
  set channel [open $path]
  set modules [dict create]
  set module ""
  while { [gets $channel line] >= 0 } {
    if { [regexp {^module\s+\\?([^\s(]+)} $line -> module] } {
      dict set modules $module {}
    } elseif { $module ne "" && [regexp {^\s+(\\\S+|[A-Za-z_]\S*)\s+(\\\S+|[A-Za-z_]\S*)\s+\($} $line -> type name] } {
      dict lappend modules $module [string trimleft $type \\] [string trimleft $name \\]
    }
  }
  close $channel
  set names [dict create]
  set scopes [dict create "" 1]
  if { ![dict exists $modules $top] } {
    return [list $names $scopes]
  }
  set pending [list $top ""]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending module prefix]
    foreach {type name} [dict get $modules $module] {
      if { [dict exists $modules $type] } {
        lappend pending $type $prefix$name/
        dict set scopes $prefix$name/ 1
      } else {
        dict set names $prefix$name $type
      }
    }
  }
  return [list $names $scopes]
}

proc plain { name } {
  return [string map {\\ ""} $name]
}

# inputs
if { [info exists ::env(CELL_CLASSES_TABLE)] } {
  file delete $::env(CELL_CLASSES_TABLE)
}
set level $::env(CELL_CLASSES_LEVEL)
foreach file [list $::env(CELL_CLASSES_DB) $::env(CELL_CLASSES_ROUTED_DB) $::env(CELL_CLASSES_SYNTH)] {
  if { ![file readable $file] } {
    fail "missing input $file"
  }
}
if { [llength $failures] > 0 } {
  finish
}
set block [open_block $::env(CELL_CLASSES_DB)]
set routed [dict create]
foreach inst [[open_block $::env(CELL_CLASSES_ROUTED_DB)] getInsts] {
  dict set routed [plain [$inst getName]] 1
}
lassign [synthesised_names $::env(CELL_CLASSES_SYNTH) $level] synthesised scopes
if { [$block getName] ne $level } {
  fail "$::env(CELL_CLASSES_DB) holds [$block getName], not $level"
}
if { [dict size $synthesised] == 0 } {
  fail "no cells of $level in $::env(CELL_CLASSES_SYNTH)"
}
if { [dict size $routed] == 0 } {
  fail "no cells in $::env(CELL_CLASSES_ROUTED_DB)"
}
if { [llength $failures] > 0 } {
  finish
}

# TX path
# The hold cells between a TX flop and its rdi_tx pin are the TX delay cells.
set tx_path [dict create]
foreach bterm [$block getBTerms] {
  if { ![string match rdi_tx* [$bterm getName]] || [$bterm getIoType] != "OUTPUT" } {
    continue
  }
  set net [$bterm getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    dict set tx_path [plain [[$driver getInst] getName]] 1
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# kinds
# Each cell must match exactly one kind. Cells added by the flow are known
# by the names that their stage gives them.
set kinds {
  "synthesised logic"
  "tie cells"
  "port buffers"
  "repeaters"
  "clock tree cells"
  "clock delay cells"
  "hold cells"
  "TX delay cells"
}

# The resizer names the cells that it adds inside a kept module under that
# module's path.
proc kinds_of { name master } {
  set found {}
  set prefix ""
  set local $name
  regexp {^(.*/)([^/]+)$} $name -> prefix local
  if { ![dict exists $::scopes $prefix] } {
    set local ""
  }
  set tie [regexp {^TIE(HI|LO)} $master]
  if { [dict exists $::synthesised $name] && !$tie } {
    lappend found "synthesised logic"
  }
  if { $tie && ([dict exists $::synthesised $name] || [regexp {^tie_\d+$} $local]) } {
    lappend found "tie cells"
  }
  if { [regexp {^(input|output)\d+$} $local] } {
    lappend found "port buffers"
  }
  # slew_split_* are the setup trim's buffers for loads over their slew limit
  if { [regexp {^((wire|load_slew|place|rebuffer|split)\d+|slew_split_\d+)$} $local] } {
    lappend found "repeaters"
  }
  if { [regexp {^(clkbuf_.+|clkload\d+|clock_trunk_(entry|spine|half\d+|level\d+|row\d+|free\d+|ports\d+|feed_.+)|scan_trunk_(entry|spine|row\d+_(west|east))|clock_.+_(wclk|rclk))$} $local]
       || ([regexp {^(.+)_row\d+$} $local -> gate] && [string match ICG* $master]
           && [dict exists $::synthesised $prefix$gate]) } {
    lappend found "clock tree cells"
  }
  # clock_feed_trim_* and clock_leaf_trim_* are the setup trim's delay cells
  # on the routed layout, ahead of a partition feed and of an early top leaf
  if { [regexp {^(clock_delay_\d+|cfg_clock_delay_\d+|scan_clock_delay_(core|cfg)_(routed_)?\d+|delaybuf_\d+_.+|clock_feed_trim_.+_\d+|clock_leaf_trim_\d+)$} $local] } {
    lappend found "clock delay cells"
  }
  if { [regexp {^hold\d+$} $local] } {
    lappend found [expr { [dict exists $::tx_path $name] ? "TX delay cells" : "hold cells" }]
  }
  return $found
}

# classes
# Physical cells and macros are listed apart, so the logic cells are the
# placed cells of the runs. A cell missing from the routed layout before the
# ECO stage is an ECO cell, whatever its kind.
set eco_classes {"ECO cells"}

# A functional ECO on the final layout copies its cells in as eco_cell_N.
# They form a class only where CELL_CLASSES_FUNCTIONAL_ECO is set, because
# no stage of the flow gives that name.
set functional_eco [expr { [info exists ::env(CELL_CLASSES_FUNCTIONAL_ECO)] && $::env(CELL_CLASSES_FUNCTIONAL_ECO) }]
if { $functional_eco } {
  lappend eco_classes "functional ECO cells"
}

set counts [dict create]
foreach class [concat $kinds $eco_classes {"taps and end caps" "fillers and decaps" SRAMs partitions}] {
  dict set counts $class 0
}
set eco_kinds [dict create]
set unclassified {}
set ambiguous {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if { [$master isBlock] } {
    dict incr counts [expr { $master_name eq "jam_port" ? "partitions" : "SRAMs" }]
    continue
  }
  if { $type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
    dict incr counts "taps and end caps"
    continue
  }
  if { $type in {CORE_SPACER CORE_ANTENNACELL} || [$master isFiller] } {
    dict incr counts "fillers and decaps"
    continue
  }
  if { $functional_eco && [regexp {^eco_cell_\d+$} $name] } {
    dict incr counts "functional ECO cells"
    continue
  }
  set found [kinds_of $name $master_name]
  if { [llength $found] == 0 } {
    lappend unclassified "$name ($master_name)"
    continue
  }
  if { [llength $found] > 1 } {
    lappend ambiguous "$name ($master_name: [join $found {, }])"
    continue
  }
  if { ![dict exists $routed $name] } {
    dict incr counts "ECO cells"
    dict incr eco_kinds [lindex $found 0]
    continue
  }
  dict incr counts [lindex $found 0]
}

foreach {list reason} [list $unclassified "of no class" $ambiguous "in more than one class"] {
  if { [llength $list] > 0 } {
    set count [llength $list]
    fail "$count [expr { $count == 1 ? "cell" : "cells" }] of $level $reason:\
      [join [lrange $list 0 4] {; }][expr { $count > 5 ? " ..." : "" }]"
  }
}
set logic 0
foreach class [concat $kinds $eco_classes] {
  incr logic [dict get $counts $class]
}
dict set counts "logic cells" $logic
puts "$level: $logic logic cells"
dict for {kind count} $eco_kinds {
  puts "  ECO cells: $count $kind"
}

# results
set rows [concat $kinds $eco_classes {"logic cells" "taps and end caps" "fillers and decaps" SRAMs partitions}]
puts $result "level\t$level"
foreach class $rows {
  puts $result "$class\t[dict get $counts $class]"
}

# table
if { [info exists ::env(CELL_CLASSES_TABLE)] } {
  set columns [list $level]
  set column_counts [list $counts]
  if { [info exists ::env(CELL_CLASSES_PARTITION)] } {
    set partition [dict create]
    if { ![file readable $::env(CELL_CLASSES_PARTITION)] } {
      fail "missing partition results $::env(CELL_CLASSES_PARTITION)"
    } else {
      set channel [open $::env(CELL_CLASSES_PARTITION)]
      foreach line [split [string trim [read $channel]] "\n"] {
        lassign [split $line "\t"] key value
        if { $key eq "fail" } {
          fail "jam_port: $value"
        } else {
          dict set partition $key $value
        }
      }
      close $channel
    }
    if { [dict exists $partition level] && [dict get $partition level] eq "jam_port" } {
      set copies [dict get $counts partitions]
      set total [dict create]
      foreach class $rows {
        dict set total $class [expr { [dict get $counts $class] + $copies * [dict get $partition $class] }]
      }
      dict set total partitions $copies
      set columns [list jam_port "$level own" "$level + $copies x jam_port"]
      set column_counts [list $partition $counts $total]
    } else {
      fail "no jam_port results in $::env(CELL_CLASSES_PARTITION)"
    }
  }
  set table [open $::env(CELL_CLASSES_TABLE) w]
  set line [format "%-20s" class]
  foreach column $columns {
    append line [format " %22s" $column]
  }
  puts $table $line
  foreach class $rows {
    set line [format "%-20s" $class]
    foreach column $column_counts {
      append line [format " %22s" [dict get $column $class]]
    }
    puts $table $line
  }
  close $table
  set channel [open $::env(CELL_CLASSES_TABLE)]
  puts -nonewline [read $channel]
  close $channel
}
finish
