# ECO stage: last setup and hold repair on extracted parasitics of the routed database

source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/report.tcl
source flow/lib/eco_route.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl

# Parasitics of the detailed route
set spef $build_dir/5_route.spef
exec env EXTRACT_DB=$build_dir/5_route.odb EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -exit flow/stage/extract.tcl >& $build_dir/logs/5_route.extract.log

# The parasitics come before the SDC, because the port budgets count from
# the register nearest the mean clock arrival when the SDC is read, as at
# sign-off. Read the other way round, the narrowed slice's budgets counted
# from a register 14 ps later on its extracted wires, and the flow saw
# +14.2 ps on road_ready where sign-off found -0.2 ps (R26).
read_libraries
read_db $build_dir/5_route.odb
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_limits
set_flow_dont_use
report_stage_timing 5_eco_before

# Rounds
# A round repairs on the parasitics at hand, legalizes, and routes again the
# nets whose pins were added, resized or moved. The repair's new nets are
# sized without wires, and the rerouted nets are not the ones it timed, so
# the round's own result can miss: the narrowed slice built beside R25 came
# out of one round 0.2 ps short of setup at sign-off. From the second round
# on, the rerouted database is extracted in a session of its own and timed
# first, and a round runs only while setup or hold is short of
# eco_recheck_margin on those parasitics. A level sets eco_rounds 1 where a
# later stage does the same (the top's sign-off ECO).
if {![info exists eco_rounds]} {
  set eco_rounds 3
}
if {![info exists eco_recheck_margin]} {
  set eco_recheck_margin 3
}

# In-place swap to LVT
# A repair sizes each net that it changes on estimated wires, which leave
# out the detour of the extracted wire. The narrowed slice's first round
# took write_first_q[4] of lane 2 from +11.1 to -8.5 ps, and its second
# round resized two gates on that path and counted it at +11.8 ps; in R33
# the path read -8.5 ps again once routed. An LVT cell has the footprint and
# pins of its RVT twin, so a swap keeps every wire, and the timing on the
# round's extracted parasitics stays exact. The RVT cells of the paths
# within eco_swap_margin of setup are swapped, as the top's last stage does
# (flow/stage/vt.tcl).
if {![info exists eco_swap_margin]} {
  set eco_swap_margin 5
}
# Registers and clock gates keep their cells: a swap there would move clock
# arrivals, which the path's own slack does not judge.
proc eco_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc eco_swap_to_lvt {margin} {
  set swapped {}
  for {set pass 0} {$pass < 5} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 50 -endpoint_path_count 1]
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
        if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE" || [eco_on_clock $inst]} {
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
    puts "5_eco: swap pass $pass, [llength $paths] paths within $margin ps of setup, $count cells swapped to LVT"
    if {$count == 0} {
      break
    }
  }
  dict for {name master} $swapped {
    puts "5_eco: $name $master to LVT"
  }
  return [dict size $swapped]
}

# From the second round on, a round starts with the check of the round
# before on its own extracted parasitics. A round that falls short of
# setup there, with hold held, first gets the swap, and the repair runs
# only if the swap does not reach the margin. One check more follows the
# last round where a level has more than one, and it can swap but does not
# repair. (The top's one round is followed by its sign-off ECO.)
set block [ord::get_db_block]
set eco_checks [expr {$eco_rounds > 1 ? $eco_rounds + 1 : $eco_rounds}]
for {set round 1} {$round <= $eco_checks} {incr round} {
  if {$round > 1} {
    set checked $build_dir/5_eco.round[expr {$round - 1}]
    write_db $checked.odb
    exec env EXTRACT_DB=$checked.odb EXTRACT_SPEF=$checked.spef \
      openroad -no_init -no_splash -exit flow/stage/extract.tcl >& $build_dir/logs/5_eco.round[expr {$round - 1}].extract.log
    foreach corner {slow fast} {
      read_spef -corner $corner $checked.spef
    }
    report_stage_timing 5_eco_round[expr {$round - 1}]
    set setup_wns [sta::worst_slack_cmd max]
    set hold_wns [sta::worst_slack_cmd min]
    file delete $checked.odb
    if {$setup_wns >= $eco_recheck_margin * 1e-12 && $hold_wns >= $eco_recheck_margin * 1e-12} {
      puts "5_eco: round [expr {$round - 1}] holds $eco_recheck_margin ps of setup and hold on its own parasitics"
      break
    }
    if {$setup_wns < $eco_recheck_margin * 1e-12 && $hold_wns >= $eco_recheck_margin * 1e-12} {
      set swaps [eco_swap_to_lvt $eco_swap_margin]
      report_stage_timing 5_eco_round[expr {$round - 1}]_swap
      set setup_wns [sta::worst_slack_cmd max]
      set hold_wns [sta::worst_slack_cmd min]
      if {$setup_wns >= $eco_recheck_margin * 1e-12 && $hold_wns >= $eco_recheck_margin * 1e-12} {
        puts "5_eco: round [expr {$round - 1}] holds $eco_recheck_margin ps of setup and hold after $swaps cells swapped to LVT"
        break
      }
    }
    if {$round > $eco_rounds} {
      puts "5_eco: the last round ends [sta::format_time $setup_wns 1] ps of setup and [sta::format_time $hold_wns 1] ps of hold on its own parasitics"
      break
    }
    puts "5_eco: round $round repairs on round [expr {$round - 1}]'s parasitics"
  }

  # Placement before the repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }

  # The routed wires stay, and only nets whose pins were added, resized or
  # moved are routed again.
  global_route -start_incremental

  if {$round == 1} {
    # Clock leaves
    # Legalization after the tree can leave a leaf's flops spread over 100 um
    # of a lane column, and the far ones then miss the clock slew limit. Such a
    # leaf's buffer is made stronger in place. Giving the far flops a buffer of
    # their own on the leaf buffer's input net slowed the trunk nets and broke
    # timing at hundreds of endpoints (R13).
    set strong_leaf [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set leaf_span [expr {100 * [$block getDbUnitsPerMicron]}]
    set leaf_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] getType] eq "CORE"} {
          lassign [[$iterm getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {$driver eq "" || ![string match BUFx8* [[$driver getMaster] getName]] || [llength $xs] < 4} {
        continue
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span > $leaf_span} {
        $driver swapMaster $strong_leaf
        lappend leaf_nets $net
      }
    }
    puts "5_eco: [llength $leaf_nets] clock leaf buffers made stronger"

    # Port registers far from their clock's mean
    # A scan chain's last register drives scan_out, so where the chain ends on
    # a late leaf its clock can stand beyond the port skew limit: in R33 four
    # such registers of slice lane 2 came 52 to 61 ps after the clock's mean
    # at SS, against 47.2 ps, while a leaf of the same clock gate 8 to 27 um
    # away arrived 30 to 38 ps after it. The net above their leaves spans
    # 146 um, too long to take a register (flow/stage/fix.tcl). Such port
    # registers move to a nearer leaf before the repair, and the wires of
    # both clock nets are routed again. The top does its own in its sign-off
    # ECO.
    if {![info exists eco_port_registers] || $eco_port_registers} {
      set clock_nets {}
      foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
          dict set clock_nets [$inst getName] [$clock_pin getNet]
        }
      }
      source flow/stage/port_registers.tcl
      set moved [move_late_port_registers]
      dict for {name net} $clock_nets {
        set now [[[$block findInst $name] findITerm CLK] getNet]
        if {$now ne $net} {
          foreach changed [list $net $now] {
            set wire [$changed getWire]
            if {$wire ne "NULL"} {
              odb::dbWire_destroy $wire
            }
          }
        }
      }
      puts "5_eco: $moved port registers moved to another leaf of their tree"
    }
  }

  # Repair
  # Small margins, since these parasitics are close to sign-off's. A level may
  # set its own margins, or its own repair as the procedure eco_repair_level,
  # with eco_release_level to follow legalization.
  if {![info exists eco_setup_margin]} {
    set eco_setup_margin 5
  }
  if {![info exists eco_hold_margin]} {
    set eco_hold_margin 5
  }
  if {[info procs eco_repair_level] ne ""} {
    eco_repair_level
  } elseif {![info exists eco_repair] || $eco_repair} {
    # From the second round on, buffers stay: in R33 the narrowed slice's
    # second round crashed in repair_timing's buffer removal (a segmentation
    # fault in Resizer::stitchTrees).
    # A later round repairs design rules only where its parasitics show a
    # slew, capacitance or fanout violation: in R33 the narrowed slice's
    # third round stopped at the start of repair_design with RSZ-0074 (no
    # tree from the global routes of a net that the second round had routed
    # again), with no violation to repair.
    if {$round == 1} {
      repair_design
    } else {
      set design_violations [expr {[sta::max_slew_violation_count] \
        + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
      puts "5_eco: round $round: $design_violations slew, capacitance and fanout violations"
      if {$design_violations > 0} {
        repair_design
      }
    }
    if {$round > 1} {
      repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -skip_buffer_removal
    } else {
      repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
    }
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  set_placement_padding -global -left $legal_padding -right $legal_padding
  detailed_placement
  if {[info procs eco_release_level] ne ""} {
    eco_release_level
  }
  check_placement -verbose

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

  # Repair can insert a buffer and take it out again, which leaves the net
  # without its wire, so every net without one is routed too.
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
  puts "5_eco: round $round: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file [report_dir]/5_eco.round$round.congestion.rpt
  global_connect

  # Detailed route of the touched nets
  # The router walks the whole block even for a few nets, so it runs only when
  # the repair changed something.
  if {[dict size $touched] > 0} {
    eco_detailed_route -droute_end_iter $route_iterations -output_drc [report_dir]/5_eco.round$round.drc.rpt -verbose 1
    puts "5_eco: round $round: [eco_route_result]"
  }
}

save_stage 5_eco
eco_full_reroute 5_eco
