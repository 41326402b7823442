source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl

# One routing attempt after a repair on the routed layout (post_route.tcl):
# the nets of the pins listed in ROUTE_CLEAR lose their wires as well, the
# nets without wires are routed, and the stage's database is written.
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set file [open $::env(ROUTE_CLEAR)]
set pins [split [string trim [read $file]] "\n"]
close $file
foreach pin $pins {
  if { $pin == "" } {
    continue
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
  if { $inst == "NULL" } {
    utl::error FLW 202 "no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 203 "no net at pin $pin"
  }
  set net [$iterm getNet]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 204 "[$net getName] at $pin cleared"
}
route_unrouted $::env(ROUTE_STAGE)
write_routed $::env(ROUTE_STAGE)
utl::info FLW 196 "$::env(ROUTE_STAGE) routed and written"
