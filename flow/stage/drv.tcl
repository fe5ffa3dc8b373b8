# Design-rule repair on the sign-off ECO's final parasitics
#
# The sign-off ECO (fix.tcl) repairs slew in its first round, on the final
# database's parasitics, and its second round repairs only timing. The
# second round's routes can leave a slew above the limit that no repair has
# seen: on R20's ECO database, sign-off read 335 ps against 320 at _7330_/B1,
# a BUFx2 140 um away in the north channel. This stage extracts the ECO
# database, repairs slew, capacitance and fanout on it with the same limit
# and margin as the ECO, repairs only the timing that the repair itself
# breaks, and routes again the nets that it touched.

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl

# Parasitics of the ECO database
set spef $build_dir/7_fix.spef
exec env EXTRACT_DB=$build_dir/7_fix.odb EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -exit flow/stage/extract.tcl >& $build_dir/logs/7_fix.extract.log

open_stage 7_fix 1
set_flow_dont_use
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_stage_timing 8_drv_before

set block [ord::get_db_block]

# Placement before the changes, as in the sign-off ECO stage
proc placement_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  return $before
}

# Route again every net whose pins were added, resized or moved, as in the
# sign-off ECO stage
proc route_touched {before} {
  global route_iterations
  set block [ord::get_db_block]
  set touched {}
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
  puts "8_drv: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file [report_dir]/8_drv.congestion.rpt
  global_connect
  detailed_route -droute_end_iter $route_iterations -output_drc [report_dir]/8_drv.drc.rpt -verbose 1
  puts "8_drv: [detailed_route_num_drvs] router violations"
}

remove_fillers

# The clock tree stays where it is, as in the sign-off ECO stage
set held_clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      dict set held_clock_drivers [$inst getName] $inst
    }
  }
}

set before [placement_snapshot]
global_route -start_incremental

# Slew, with the library's limit at the partition pins too (see fix.tcl)
set_max_transition 320 [current_design]
repair_design

# Timing the repair may have cost: setup below zero and hold below the
# sign-off ECO's first-round margin only, so that paths the repair did not
# touch stay as the ECO left them.
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_timing -hold -hold_margin 5
set_placement_padding -global -left $legal_padding -right $legal_padding
detailed_placement
check_placement -verbose
route_touched $before

# Fill
dict for {name inst} $held_clock_drivers {
  $inst setPlacementStatus PLACED
}
set fillers {}
foreach vt $::env(VT_LIST) {
  set tag [dict get $vt_tags $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 8_drv
write_def $build_dir/8_drv.def
write_verilog $build_dir/8_drv.v
report_stage_area 8_drv
