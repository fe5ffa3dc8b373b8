# Last setup misses: RVT cells on the failing paths swapped to LVT in place

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$level/setup.tcl

# Parasitics of the sign-off ECO's database
set spef $build_dir/7_fix.spef
exec env EXTRACT_DB=$build_dir/7_fix.odb EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -exit flow/stage/extract.tcl >& $build_dir/logs/7_fix.extract.log

# Parasitics before the SDC, as in the ECO stage
read_libraries
read_db $build_dir/7_fix.odb
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_limits
set_flow_dont_use
report_stage_timing 8_vt_before

# Swap
# The sign-off ECO's design repair put two BUFx2 on a 33 fF wire into
# slice 3 (cfg_clear), sized before their nets had wires, and sign-off found
# the path 1.5 ps short (R21). An LVT cell has the footprint and pins of its
# RVT twin, so the routed wires stay and only the GDS is written again. The
# swap stops at a margin of 10 ps on the flow's extraction (the timer's
# unit here is the libraries' ps).
set vt_margin 10
set swapped {}
for {set pass 0} {$pass < 5} {incr pass} {
  set paths [find_timing_paths -path_delay max -slack_max $vt_margin -group_path_count 50 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_R $name] || [dict exists $swapped [$inst getName]]} {
        continue
      }
      set twin [[ord::get_db] findMaster [string replace $name end end L]]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      dict set swapped [$inst getName] $name
      incr count
    }
  }
  puts "8_vt: pass $pass, [llength $paths] paths within the margin, $count cells swapped to LVT"
  if {$count == 0} {
    break
  }
}
dict for {name master} $swapped {
  puts "8_vt: $name $master to LVT"
}
report_stage_timing 8_vt

save_stage 8_vt
write_def $build_dir/8_vt.def
write_verilog $build_dir/8_vt.v
report_stage_area 8_vt
