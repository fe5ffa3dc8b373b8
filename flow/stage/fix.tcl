# Sign-off ECO: one round on the extracted parasitics of the final database

source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/lib/eco_route.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl

# Parasitics of the final database
set spef $build_dir/6_final.spef
exec env EXTRACT_DB=$build_dir/6_final.odb EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -exit flow/stage/extract.tcl >& $build_dir/logs/6_final.extract.log

# Parasitics before the SDC, as in the ECO stage
read_libraries
read_db $build_dir/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_limits
set_flow_dont_use
report_stage_timing 7_fix_before

set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
global_route -start_incremental

# Port registers
# The ECO stage's hold buffers move some arrivals after the clock stage has
# placed the port registers: in R21 one register of core_clk came 64 ps
# after its clock's mean at SS, against 47 ps.
# The clock stage's procedure estimates parasitics from the placement first.
# Here it judges the arrivals on the extracted parasitics instead, which put
# that register 64 ps after the mean where the estimates gave 34 ps.
set clock_nets {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    dict set clock_nets [$inst getName] [$clock_pin getNet]
  }
}
rename estimate_parasitics flow_estimate_parasitics
proc estimate_parasitics {args} {}
move_port_registers
rename estimate_parasitics {}
rename flow_estimate_parasitics estimate_parasitics

# Late port registers one buffer higher
# The north band's leaves arrive 569 to 596 ps at SS, and core_clk's port
# registers have their mean at 513 ps, since most of them sit in the south
# band (R21). No leaf near a north port register is early enough, so one
# still more than 30 ps after its clock's mean is hung on the net above its
# leaf buffer, which arrives one buffer delay earlier, where that is nearer
# the mean.
source flow/stage/port_registers.tcl
set raised [raise_late_port_registers]
puts "7_fix: $raised port registers moved one buffer higher"

set touched {}
dict for {name net} $clock_nets {
  set now [[[$block findInst $name] findITerm CLK] getNet]
  if {$now ne $net} {
    dict set touched [$net getName] $net
    dict set touched [$now getName] $now
  }
}

# Repair
# The ECO stage's repair sized its new buffers' nets without wires
# (EST-0027), and two paths from the register block into slice 3 lost
# 37 ps once they were routed (R21). Here every net has its extracted wire.
# Hold keeps fix_hold_margin here where a level sets one. The registers
# moved above hang on clock nets whose new wires the repair does not see,
# and hold into a partition's pins reads worse in flat timing than through
# the partition's view.
if {[info exists fix_hold_margin]} {
  set eco_hold_margin $fix_hold_margin
}
eco_repair_level
set_placement_padding -global -left $legal_padding -right $legal_padding
detailed_placement
eco_release_level
check_placement -verbose

# Route every net whose pins were added, resized, moved or reconnected
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "7_fix: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file [report_dir]/7_fix.congestion.rpt
global_connect
eco_detailed_route -droute_end_iter $route_iterations -output_drc [report_dir]/7_fix.drc.rpt -verbose 1
puts "7_fix: [eco_route_result]"

# Fill
set fillers {}
foreach vt $::env(VT_LIST) {
  set tag [dict get $vt_tags $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 7_fix
write_def $build_dir/7_fix.def
write_verilog $build_dir/7_fix.v
eco_full_reroute 7_fix $build_dir/7_fix.def
report_stage_area 7_fix
