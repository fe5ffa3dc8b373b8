# am_slice outline, macros, pins and power grid

# Outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros by lane
set banks [macros_by_index fakeram_256x128 $bank_pattern]
set bitmaps [macros_by_index fakeregfile_128x64 $bitmap_pattern]
set lanes [lsort -integer -unique [lmap key [dict keys $bitmaps] {lindex $key 0}]]
set lane_count [llength $lanes]
set layers [lsort -integer -unique [lmap key [dict keys $bitmaps] {lindex $key 1}]]
if {[dict size $banks] != 2 * $lane_count || [dict size $bitmaps] != [llength $layers] * $lane_count} {
  utl::error FLW 121 "Expected 2 banks and [llength $layers] bitmaps in each of $lane_count lanes."
}

set bank_width [macro_width fakeram_256x128]
set bank_height [macro_height fakeram_256x128]
set bitmap_width [macro_width fakeregfile_128x64]
set bitmap_height [macro_height fakeregfile_128x64]
set lane_pitch [expr {$core_width / $lane_count}]
set channel [expr {$lane_pitch - $bank_width - $bitmap_width}]
puts [format "Slice: %d lanes at %.2f um, logic channel %.2f um" $lane_count $lane_pitch $channel]

# Bitmaps face west and banks face east into their lane's channel. The lane
# boundary is where a lane's bitmaps meet the next lane's banks back to back.
# Macro corners sit on the M4 track pitch, so their pins lie on tracks.
# Stacked macros keep a small gap, because the lowest pin of each lies too
# close to the M4 obstruction of the macro below for the spacing rule.
set track_m4 0.048
set bitmap_pitch [expr {$bitmap_height + $macro_spacing}]
set bank_pitch [expr {$bank_height + $macro_spacing}]
set bitmap_y0 [snap [expr {$core_y0 + $south_band}] $track_m4]
set stack_offset [expr {([llength $layers] * $bitmap_pitch - 2 * $bank_pitch) / 2}]
set bank_y0 [snap [expr {$bitmap_y0 + $stack_offset}] $track_m4]
foreach lane $lanes {
  set lane_x0 [snap [expr {$core_x0 + $lane * $lane_pitch}] $site_width $core_x0]
  set lane_x1 [snap [expr {$core_x0 + ($lane + 1) * $lane_pitch}] $site_width $core_x0]
  for {set bank 0} {$bank < 2} {incr bank} {
    place_macro_at [dict get $banks [list $lane $bank]] \
      $lane_x0 [expr {$bank_y0 + $bank * $bank_pitch}] MY
  }
  foreach layer $layers {
    place_macro_at [dict get $bitmaps [list $lane $layer]] \
      [expr {$lane_x1 - $bitmap_width}] [expr {$bitmap_y0 + $layer * $bitmap_pitch}] R0
  }
}

# Rows and taps
# Rows stop short of the macros by the halo, which keeps the cells clear of
# the macro pins on M4.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Power grid
partition_grid {fakeram_256x128 fakeregfile_128x64}

# Pins
# South: ID bus and road stream for the fill and drain at the south end.
# North: configuration, clock and reset. Nothing goes east.
place_edge_ports south M5 [ports_in_order {
  ss_valid* ss_last* ss_id* ss_release
  road_ready road_valid road_data*
  scan_en scan_mode scan_in* scan_out*
}] {*}$pin_span
place_edge_ports north M5 [ports_in_order {
  cfg_threshold* cfg_clear cfg_valid cfg_write cfg_addr* cfg_wdata*
  core_clk core_rst_n slice_index*
  cfg_resp cfg_err cfg_rdata*
}] {*}$pin_span
