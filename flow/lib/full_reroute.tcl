# Full detailed route of a saved database from its guides
#
# Run as a session of its own by eco_full_reroute (flow/lib/eco_route.tcl),
# never sourced: REROUTE_DB is read, the wire of every signal net is
# destroyed, detailed_route routes the block again from the guides that
# global routing left in the database, and REROUTE_DB (and REROUTE_DEF,
# where given) are written back. The last line gives the marker count.

source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/lib/eco_route.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl

set db $::env(REROUTE_DB)
read_libraries
read_db $db
set_routing_limits
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "full_reroute: $destroyed signal wires destroyed"
eco_detailed_route_attempts -droute_end_iter $route_iterations -output_drc $::env(REROUTE_DRC) -verbose 1
write_db $db.tmp
file rename -force $db.tmp $db
if {$::env(REROUTE_DEF) ne ""} {
  write_def $::env(REROUTE_DEF)
}
puts "full_reroute: [detailed_route_num_drvs] router violations after the full route of $destroyed nets"
