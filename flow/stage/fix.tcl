# Sign-off ECO: last clock slew, port skew and setup misses, fixed on the routed and filled database

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl

# Parasitics of the final database
set spef $build_dir/6_final.spef
exec env EXTRACT_DB=$build_dir/6_final.odb EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -exit flow/stage/extract.tcl >& $build_dir/logs/6_final.extract.log

open_stage 6_final 1
set_flow_dont_use
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_stage_timing 7_fix_before

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placement before a round of changes
proc placement_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  return $before
}

# Route again every net whose pins were added, resized, moved or reconnected
proc route_touched {before touched round} {
  global route_iterations
  set block [ord::get_db_block]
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
  puts "7_fix: round $round, [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file [report_dir]/7_fix.congestion_$round.rpt
  global_connect
  detailed_route -droute_end_iter $route_iterations -output_drc [report_dir]/7_fix.drc_$round.rpt -verbose 1
  puts "7_fix: round $round, [detailed_route_num_drvs] router violations"
}

remove_fillers
set before [placement_snapshot]
set touched {}
global_route -start_incremental

# Clock leaf buffers
# The tree builder leaves some leaf buffers beside their parent, up to 45 um
# from their registers, and sign-off then reads up to 74 ps of clock slew at
# TT against 60 (R18). Such a buffer is moved to its registers' centroid.
set leaf_far [expr {40 * $dbu}]
set leaf_offset [expr {15 * $dbu}]
set moved_leaves 0
set moved_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      set leaf 0
    } elseif {![string match clkload* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver eq "" || !$leaf || [llength $xs] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] dx dy
  set far 0
  foreach x $xs y $ys {
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  if {$far > $leaf_far && abs($cx - $dx) + abs($cy - $dy) > $leaf_offset} {
    $driver setLocation $cx $cy
    $driver setPlacementStatus PLACED
    dict set moved_buffers [$driver getName] 1
    incr moved_leaves
    puts [format "Clock leaf %s: buffer moved %.1f um to its %d registers" [$net getName] \
      [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}] [llength $xs]]
  }
}
puts "7_fix: $moved_leaves clock leaf buffers moved"

# The rest of the tree stays where it is
# Every clock driver but the moved leaf buffers is held in place (FIRM)
# until the fill, so that legalizing the buffers that repair adds cannot
# push one aside. This does not guard the trunk's wires from their new
# neighbours: in R20 the trunk kept its buffers and routes, yet the root
# net's extracted load grew from 48.7 to 56.1 fF and the east trunk's from
# 14.2 to 26.1 fF, by coupling to the repair's new wires in the channel, so
# the slices' launch clock came later and the second round began 13 ps short
# of setup into u_regs, which its repair recovered.
set held_clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![dict exists $moved_buffers [$inst getName]] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      dict set held_clock_drivers [$inst getName] $inst
    }
  }
}
puts "7_fix: [dict size $held_clock_drivers] clock drivers held in place"

# Port registers near their mean arrival
# Sign-off holds each clock's port registers within 5% of the period of their
# mean arrival at SS and TT. The scan chains' first and last flops count as
# port registers in the functional mode, and they sit wherever the chains
# run, so a few came 56 ps early (R18). Such a register moves to the nearest
# leaf whose registers arrive closer to the mean.
set port_skew_target 30e-12
set leaf_reach [expr {30 * $dbu}]
set control_ports [get_ports {core_clk axi_clk core_rst_n axi_rst_n scan_en scan_mode}]
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $control_ports $port] < 0} {
    lappend data_inputs $port
  }
}
proc add_registers {pins} {
  upvar port_registers port_registers
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
      dict set port_registers [$inst getName] 1
    }
  }
}
set port_registers {}
add_registers [get_fanout -from $data_inputs -endpoints_only -flat]
add_registers [get_fanin -to [all_outputs] -startpoints_only -flat]

# Arrivals are computed on demand, so the timer is updated first.
proc clock_pin_arrival {inst_name} {
  sta::worst_slack_cmd max
  set pin [get_pins $inst_name/CLK]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach {clock corners} $times {
    if {[dict exists $corners slow]} {
      return [list $clock [dict get $corners slow]]
    }
  }
  return {}
}

set arrivals {}
foreach name [dict keys $port_registers] {
  set found [clock_pin_arrival $name]
  if {$found ne ""} {
    dict lappend arrivals [lindex $found 0] [list $name [lindex $found 1]]
  }
}
set moved_registers 0
dict for {clock registers} $arrivals {
  set times [lmap item $registers {lindex $item 1}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "Port registers of %s: %d, mean arrival %.1f ps, spread %.1f to %.1f ps" $clock \
    [llength $times] [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
  foreach item $registers {
    lassign $item name time
    if {abs($time - $mean) <= $port_skew_target} {
      continue
    }
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    set old_net [$clock_iterm getNet]
    lassign [$inst getLocation] x y
    set best ""
    set best_error [expr {abs($time - $mean)}]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || $net eq $old_net} {
        continue
      }
      set sinks {}
      set near 0
      foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" \
            && ![string match BUF* [[$sink getMaster] getName]]} {
          lappend sinks [$sink getName]
          lassign [$sink getLocation] sx sy
          if {abs($sx - $x) + abs($sy - $y) < $leaf_reach} {
            set near 1
          }
        }
      }
      if {!$near} {
        continue
      }
      set found [clock_pin_arrival [lindex $sinks 0]]
      if {$found eq "" || [lindex $found 0] ne $clock} {
        continue
      }
      set error [expr {abs([lindex $found 1] - $mean)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      puts [format "Port register %s: %.1f ps from the mean, no nearer leaf" $name [expr {($time - $mean) * 1e12}]]
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    dict set touched [$old_net getName] $old_net
    dict set touched [$best getName] $best
    incr moved_registers
    puts [format "Port register %s: %.1f ps from the mean, moved from %s to %s (%.1f ps)" $name \
      [expr {($time - $mean) * 1e12}] [$old_net getName] [$best getName] [expr {$best_error * 1e12}]]
  }
}
puts "7_fix: $moved_registers port registers moved to another leaf"

# Slew at the partitions' inputs
# The partitions' Liberty views carry no slew limit on their input pins, so
# neither design repair nor the top's sign-off judged the slew there, and the
# configuration bus's long channel wires reached up to 1.15 ns at a slice pin
# (R19: 163 partition pins above 320 ps; flat timing -163.2 ps at SS on
# cfg_wdata[12] into slice 3). The library's own limit, 320 ps, is set on the
# whole design, so that it holds at the partition pins as well, and design
# repair buffers the nets that miss it.
set partition_max_slew 320
set_max_transition $partition_max_slew [current_design]
repair_design

# Setup and hold
# The flow's extraction reads up to 17 ps more setup slack than sign-off's on
# the road port's paths (R18), so the setup margin here covers that.
# Setup repair keeps every buffer: its buffer removal crashed OpenROAD
# (signal 11 in Resizer::stitchTrees) in the second round of the R20 trial,
# and the channel repeaters are buffers that it must not take out.
set fix_setup_margin 20
set fix_hold_margin 5
repair_timing -setup -repair_tns 100 -setup_margin $fix_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $fix_hold_margin
set_placement_padding -global -left $legal_padding -right $legal_padding
detailed_placement
check_placement -verbose
route_touched $before $touched 1

# Second round on the first round's parasitics
# The moved clock buffers change their nets' wires, which the first round's
# repair saw only as they were before. After that round, sign-off found ten
# crossing paths into axi_clk up to 8.8 ps short of hold at FF.
save_stage 7_fix
set spef $build_dir/7_fix.spef
exec env EXTRACT_DB=$build_dir/7_fix.odb EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -exit flow/stage/extract.tcl >& $build_dir/logs/7_fix.extract.log
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_stage_timing 7_fix_round_2
set before [placement_snapshot]
global_route -start_incremental
repair_timing -setup -repair_tns 100 -setup_margin $fix_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
route_touched $before {} 2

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

save_stage 7_fix
write_def $build_dir/7_fix.def
write_verilog $build_dir/7_fix.v
report_stage_area 7_fix
