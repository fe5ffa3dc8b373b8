# Floorplan stage: netlist to outline, macros, pins, taps and power grid

source flow/lib/common.tcl
source flow/lib/macros.tcl
source flow/lib/pins.tcl
source flow/lib/grid.tcl
source flow/lib/report.tcl
source flow/scan.tcl
source flow/$level/setup.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints

source flow/$level/floorplan.tcl
set_routing_limits

# Every supply shape on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_dir]/2_floorplan.grid_$net.rpt
}

# Every port on an edge
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 131 "Port [$bterm getName] has no place on the outline."
  }
}

# Scan flops
scan_swap

# Tie cells near their loads
set tie_masters [lsort -unique [lmap inst [get_cells -hierarchical -filter "ref_name =~ TIE*"] {get_property $inst ref_name}]]
foreach master $tie_masters {
  set lib_cell [lindex [get_lib_cells */$master] 0]
  set library [get_name [get_property $lib_cell library]]
  set port [get_name [get_lib_pins -of_objects $lib_cell -filter "direction == output"]]
  repair_tie_fanout -separation $tie_separation $library/$master/$port
}

save_stage 2_floorplan
report_stage_area 2_floorplan
write_def $build_dir/2_floorplan.def
