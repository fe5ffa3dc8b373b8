# Routing stage: global route without overflow, repair on its parasitics, detailed route

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl

open_stage 4_cts 1
set_flow_dont_use

# A level may prepare its nets for routing, as the procedure
# route_prepare_level, and act ahead of the detailed route, as
# route_detail_level.
if {[info procs route_prepare_level] ne ""} {
  route_prepare_level
}

# Global route
# Without -allow_congestion the router stops on any overflow that is left.
global_route -congestion_iterations 50 \
  -congestion_report_file [report_dir]/5_route.congestion.rpt
estimate_parasitics -global_routing

# Repair on global route parasitics
global_route -start_incremental
repair_design
if {![info exists route_repair] || $route_repair} {
  set setup_options {}
  if {[info exists route_keep_buffers] && $route_keep_buffers} {
    lappend setup_options -skip_buffer_removal
  }
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin {*}$setup_options
  repair_timing -hold -hold_margin $hold_margin
}
set_placement_padding -global -left $legal_padding -right $legal_padding
detailed_placement
global_route -end_incremental -congestion_report_file [report_dir]/5_route.incremental.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage_timing 5_route_global

# Detailed route
if {[info procs route_detail_level] ne ""} {
  route_detail_level
}
detailed_route -droute_end_iter $route_iterations -output_drc [report_dir]/5_route.drc.rpt -verbose 1
puts "5_route: [detailed_route_num_drvs] router violations"

save_stage 5_route
