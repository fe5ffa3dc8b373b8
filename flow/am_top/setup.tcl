# am_top settings by stage

# Floorplan
# The partitions stand in a row between a south and a north band of the
# top's own logic.
set site_width 0.054
# The base outline holds the converter and four slices at 161.57 um, with
# channels of 8 um; the narrowed outline gives up 11.5 um of each slice.
set narrowing [expr {4 * 11.502}]
set die_width [expr {$variant eq "narrow" ? 680.0 : 726.0}]
set die_height 287.0
set core_margin 0.54
set west_gap 6.0
set channel 8.0
set clock_pin_span 4.0
set clock_pin_gap 8.0
# Height of the rows kept at half height in every channel
set channel_repeater_rows 6.0
set macro_halo {1.0 1.08}
set tap_distance 25
set pin_length 0.384
set road_pin_span 30.0
set slice_pattern {slice\D*(\d+)}

# Power grid
set strap_pitch_m5 5.4
set strap_offset_m5 1.2
set strap_pitch_m6 5.4
set strap_offset_m6 1.5
# The M7 straps carry the partitions' current from the die's edges, and at a
# 10.8 um pitch the drop in the middle of slice 3 was 1.005% (R17).
set strap_pitch_m7 5.4
set strap_offset_m7 2.0

# Placement
set tie_separation 2.0
set place_density 0.55
set place_padding 1
set legal_padding 0
set setup_margin 0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set max_clock_layer M7
set routing_adjustment 0.25
set route_iterations 20

# One ECO round, and no port register step in it: the sign-off ECO
# (flow/stage/fix.tcl) raises late port registers and repairs on the
# extracted final database after it.
set eco_rounds 1
set eco_port_registers 0

# An ECO route that stops with DRT-1231 goes straight to the full route from
# the guides (flow/lib/eco_route.tcl gives the runs behind it).
set eco_full_on_access_error 1

# Scan controls in the flow
# The flow frees scan_en and scan_mode with a zero input delay so that repair
# buffers their nets. At the top they reach registers of both clocks and the
# partitions' pins, whose clocks arrive 200 to 300 ps after the port, and
# hold repair strung 30 buffers on every branch. Sign-off holds both at a
# constant in every mode, so here scan_en gets no hold check and four cycles
# for setup, which keeps its endpoints constrained. scan_mode goes back to 0:
# free, it opened the reset bypass, and the reset pins then timed as data
# into hundreds of registers, 600 ps short. It has few loads at this level.
if {[info commands read_flow_constraints] eq ""} {
  rename read_constraints read_flow_constraints
}
proc read_constraints {} {
  read_flow_constraints
  set_false_path -hold -from [get_ports scan_en]
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# Design repair sees scan_mode
# A net under case analysis has no slew in the timer, so with scan_mode held
# at 0 repair_design left its wire from the south edge's port to the reset
# bypasses in the north band unbuffered: 1.17 ns of slew at sign-off (R15).
# Repair therefore runs with scan_mode free, and timing repair with it held.
if {[info commands flow_repair_design] eq ""} {
  rename repair_design flow_repair_design
}
proc repair_design {args} {
  repeat_crossing_nets
  unset_case_analysis [get_ports scan_mode]
  flow_repair_design -slew_margin $::repair_slew_margin {*}$args
  set_case_analysis 0 [get_ports scan_mode]
}

# Repair aims below the slew limit
# Sign-off's extraction read up to 50 ps more slew than the flow's on the
# band's long wires into the partitions (R17).
set repair_slew_margin 20

# Repeaters between the bands
# A net with pins in both bands gets a repeater on the rows at half height
# in a channel, which drives its loads in the far band. Repair cannot place
# one there on its own, because legalization pulls its buffers into the
# bands. A net that has one is left alone.
set channel_repeater BUFx6f_ASAP7_75t_R

proc repeat_crossing_nets {} {
  global channel_repeater channel_repeater_rows
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  set south_edge [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
  set north_edge [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set middle [expr {($south_edge + $north_edge) / 2}]
  set channels {}
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lappend channels [expr {([lindex $boxes [expr {$i - 1}] 1] + [lindex $boxes $i 0]) / 2}]
  }

  # Clock nets are CLOCK once the tree is built, and before that the ports'
  set clock_nets [lmap port {core_clk axi_clk} {[[$block findBTerm $port] getNet] getName}]

  set added 0
  set skipped 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET} || [$net getName] in $clock_nets} {
      continue
    }
    set driver_side ""
    set driver_x 0
    set loads {north {} south {}}
    set repeated 0
    set port_load 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set inst [$iterm getInst]
      if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
      if {[[$inst getMaster] isBlock]} {
        set side [expr {$y > $middle ? "north" : "south"}]
      } elseif {$y > $north_edge} {
        set side north
      } elseif {$y < $south_edge} {
        set side south
      } else {
        if {abs($y - $middle) < $channel_repeater_rows} {
          set repeated 1
        }
        set side other
      }
      if {[$iterm isOutputSignal]} {
        set driver_side $side
        set driver_x $x
      } elseif {$side ne "other"} {
        dict lappend loads $side [list "[$inst getName]/[[$iterm getMTerm] getName]" $x]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      set y [ord::dbu_to_microns $y]
      set side [expr {$y > $north_edge ? "north" : ($y < $south_edge ? "south" : "other")}]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_side $side
        set driver_x [ord::dbu_to_microns $x]
      } elseif {$side ne "other"} {
        set port_load 1
      }
    }
    if {$repeated || $driver_side ni {north south}} {
      continue
    }
    set far_side [expr {$driver_side eq "north" ? "south" : "north"}]
    set far [dict get $loads $far_side]
    if {[llength $far] == 0} {
      continue
    }
    if {$port_load} {
      incr skipped
      puts "Net [$net getName] reaches a port in the far band and gets no channel repeater."
      continue
    }

    # Channel nearest the far loads
    set far_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
    set channel_x [lindex $channels 0]
    foreach x $channels {
      if {abs($x - $far_x) < abs($channel_x - $far_x)} {
        set channel_x $x
      }
    }
    insert_buffer -buffer_cell $channel_repeater -net [$net getName] \
      -load_pins [lmap load $far {lindex $load 0}] -location [list $channel_x $middle] \
      -buffer_name channel_repeater -net_name channel_net
    incr added
  }
  puts "Channel repeaters: $added added, $skipped nets left without"
}

# Timing repair may take a repeater out as a plain buffer, so each call is
# followed by a check that puts one back.
if {[info commands flow_repair_timing] eq ""} {
  rename repair_timing flow_repair_timing
}
proc repair_timing {args} {
  flow_repair_timing {*}$args
  repeat_crossing_nets
}

# Buffers at the partitions' constant outputs
# A partition output that the RTL holds at a constant has no arc in the
# partition's view, so the top's timer puts no drive and no slew on its net.
# R28's repair took such pins for ideal drivers: slice 2's cfg_rdata[30] drove
# 168 um of the north band through its BUFx2, 329.9 ps of slew at SS in the
# flat timing against 320. The views now give these pins a max_capacitance
# of 23.04 fF (flow/tools/view_tables.py), but repair cannot meet it after
# routing, since it sees no drive resistance to buffer against: R30's base top
# kept slice 1's road_data[10] at 25.3 fF through 5_route, 5_eco and 7_fix,
# and sign-off failed it. Each such pin therefore gets a buffer of the top's
# own, placed at the pin before repair, which leaves the pin a stub and gives
# the net a driver with arcs for repair to work on.
set constant_output_buffer BUFx4f_ASAP7_75t_R

# Output pins of the partitions' slow views that have no timing group
proc constant_partition_outputs {} {
  set names {}
  foreach lib [env_list BLOCK_LIBS_SLOW] {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regexp {\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> cell]} {
      error "constant_partition_outputs: no cell in $lib"
    }
    set ports [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : [0-9.]+;\s*(?:max_capacitance : [0-9.]+;\s*)?\}} $text]
    foreach {all port} $ports {
      foreach inst [get_cells -filter "ref_name == $cell"] {
        lappend names [get_full_name $inst]/$port
      }
    }
  }
  return $names
}

proc buffer_constant_outputs {} {
  set block [ord::get_db_block]
  set count 0
  foreach name [constant_partition_outputs] {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name port]} {
      error "buffer_constant_outputs: $name is not an instance pin"
    }
    set iterm [[$block findInst $inst_name] findITerm $port]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell $::constant_output_buffer -net [$net getName] \
      -location $location -buffer_name constant_output
    incr count
  }
  puts "Buffers at the partitions' constant outputs: $count"
}
