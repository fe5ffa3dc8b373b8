# am_converter outline, maps, pins and power grid

# Outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Module maps
# One map per layer, stacked in layer order against the east edge with their
# pins facing west, where the layer's stubs come in. Stacked maps keep a small
# gap, because the lowest pin of each lies too close to the M4 obstruction of
# the map below for the spacing rule.
set maps [macros_by_index fakeram7_256x32 $map_pattern]
set layers [lsort -integer [dict keys $maps]]
set map_width [macro_width fakeram7_256x32]
set map_pitch [expr {[macro_height fakeram7_256x32] + $macro_spacing}]
set track_m4 0.048
set stack_height [expr {[llength $layers] * $map_pitch - $macro_spacing}]
set map_y0 [snap [expr {$core_y0 + ($core_height - $stack_height) / 2}] $track_m4]
set map_x [expr {$core_x0 + $core_width - $map_width}]
foreach layer $layers {
  place_macro_at [dict get $maps $layer] $map_x [expr {$map_y0 + $layer * $map_pitch}] R0
}

# Rows and taps
# Rows stop short of the macros by the halo, which keeps the cells clear of
# the macro pins on M4.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Power grid
partition_grid {fakeram7_256x32}

# Pins
# Each layer's stubs enter on the west edge level with its map.
foreach layer $layers {
  set box [[dict get $maps $layer] getBBox]
  set names [list "stub_valid\[$layer\]" "stub_last\[$layer\]"]
  for {set bit [expr {32 * $layer}]} {$bit < 32 * $layer + 32} {incr bit} {
    lappend names "stub_data\[$bit\]"
  }
  place_edge_ports west M4 $names \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}
place_edge_ports south M5 [ports_in_order {
  ss_valid* ss_last* ss_id* scan_en scan_mode scan_in* scan_out*
}] $core_x0 [expr {$core_x0 + $core_width}]
place_edge_ports north M5 [ports_in_order {
  cfg_enable cfg_clear cfg_valid cfg_write cfg_addr* cfg_wdata*
  core_clk core_rst_n
  cfg_resp cfg_err cfg_rdata* cfg_idle
}] $core_x0 [expr {$core_x0 + $core_width}]
