# Placement stage: global placement, scan order, repair and legalization

source flow/lib/common.tcl
source flow/lib/macros.tcl
source flow/lib/report.tcl
source flow/scan.tcl
source flow/$level/setup.tcl

open_stage 2_floorplan
set_flow_dont_use

# Port buffers
buffer_ports -inputs -outputs

# Global placement
global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# Scan chains in placement order
# The scan inputs drive nothing until the chains are stitched, so the port
# buffers above skip them. They get theirs now.
scan_stitch $level [report_dir]/3_place.scan.rpt
buffer_ports -inputs

# The top's buffers at the partitions' constant outputs (flow/am_top/setup.tcl)
if {[info commands buffer_constant_outputs] ne ""} {
  buffer_constant_outputs
}

# Design repair and legalization
estimate_parasitics -placement
repair_design
set_placement_padding -global -left $legal_padding -right $legal_padding
detailed_placement
optimize_mirroring

# Setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Repair buffers and ties come without supply connections
global_connect

check_constraints
save_stage 3_place
estimate_parasitics -placement
report_stage_timing 3_place
report_stage_area 3_place
write_def $build_dir/3_place.def
report_stage_congestion 3_place
