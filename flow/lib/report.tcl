# Stage reports

proc report_dir {} {
  file mkdir $::build_dir/reports
  return $::build_dir/reports
}

# Slack at the slow corner (setup) and both corners (hold)
proc report_stage_timing {name} {
  set file [report_dir]/$name.timing.rpt
  set setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]
  set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]
  set summary "$name: setup WNS $setup_wns ps, TNS $setup_tns ps; hold WNS $hold_wns ps"
  puts $summary

  set out [open $file w]
  puts $out $summary
  close $out
  report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 \
    -endpoint_path_count 1 -format end -digits 1 >> $file
  report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 3 \
    -endpoint_path_count 1 -fields {capacitance slew fanout input_pin net} \
    -format full_clock_expanded -digits 1 >> $file
  report_checks -path_delay min -sort_by_slack -group_path_count 5 \
    -fields {slew input_pin} -format full_clock_expanded -digits 1 >> $file
  report_check_types -violators -max_slew -max_capacitance -max_fanout \
    -digits 1 >> $file
  report_clock_skew -digits 1 >> $file
  return $summary
}

# Area, cell mix and utilization over the core
proc report_stage_area {name} {
  set file [report_dir]/$name.area.rpt
  report_design_area
  report_cell_usage -file $file
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set line [format "%s: core %.0f um2, cells and taps %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $name $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $line
  set out [open $file a]
  puts $out $line
  close $out
  return $line
}

# Global route for its overflow only
# The stage database is written before this, so the guides are not kept. The
# router writes a report only when overflow is left, so an old one is removed
# first.
proc report_stage_congestion {name} {
  set file [report_dir]/$name.congestion.rpt
  file delete -force $file
  global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $file -verbose
  set overflow 0
  if {[file exists $file]} {
    set handle [open $file]
    set overflow [regexp -all {violation type} [read $handle]]
    close $handle
  }
  puts "$name: global route overflow in $overflow gcells"
}
