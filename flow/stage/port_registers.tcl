# Late port registers one buffer higher, on the parasitics at hand
# A port register more than 30 ps after its clock's mean is hung on the net
# above its leaf buffer, which arrives one buffer delay earlier, where that is
# nearer the mean and the net above is short. Returns the number moved.

proc pin_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach {clock corners} $times {
    if {[dict exists $corners slow]} {
      return [list $clock [dict get $corners slow]]
    }
  }
  return {}
}
proc raise_late_port_registers {} {
  global clock_leaf_max_span
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set control_ports [get_ports -quiet {core_clk axi_clk core_rst_n axi_rst_n scan_en scan_mode}]
  set data_inputs [lmap port [all_inputs] {expr {[lsearch -exact $control_ports $port] < 0 ? $port : [continue]}}]
  set port_registers {}
  foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" \
        && ![string match ICG* [[$inst getMaster] getName]]} {
      dict set port_registers [$inst getName] [pin_arrival [get_pins [$inst getName]/CLK]]
    }
  }
  set means {}
  dict for {name found} $port_registers {
    if {$found ne ""} {
      dict lappend means [lindex $found 0] [lindex $found 1]
    }
  }
  set means [dict map {clock times} $means {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  set raised 0
  dict for {name found} $port_registers {
    if {$found eq ""} {
      continue
    }
    lassign $found clock time
    set mean [dict get $means $clock]
    if {$time - $mean <= 30e-12} {
      continue
    }
    set clock_pin [[$block findInst $name] findITerm CLK]
    set leaf [$clock_pin getNet]
    set leaf_buffer ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
      }
    }
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
      continue
    }
    set above [[$leaf_buffer findITerm A] getNet]
    set above_found [pin_arrival [get_pins [$leaf_buffer getName]/A]]
    if {$above_found eq "" || abs([lindex $above_found 1] - $mean) >= $time - $mean} {
      continue
    }
    # Only onto a short net above the leaf
    # The net above is rerouted once a register joins it. In R24 one register
    # went onto the net that feeds eleven of the south band's leaves, 132 um
    # long: rerouted, it rose from 4.0 to 6.2 kOhm of wire, the farthest
    # leaf's input slew reached 280 ps at FF and another register on that net
    # 337 ps at SS (limit 320), and hold fell from +15.7 to -2.4 ps at FF. A
    # register stays on its leaf unless the pins of the net above span at
    # most clock_leaf_max_span (60 um); it stood 33.5 ps after the mean there,
    # against the port skew limit of 47.2 ps.
    set xs {}
    set ys {}
    foreach iterm [$above getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set above_span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$above_span > $clock_leaf_max_span} {
      puts [format "Port register %s: %.1f ps after the mean, left on %s, since %s spans %.1f um" $name \
        [expr {($time - $mean) * 1e12}] [$leaf getName] [$above getName] $above_span]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $above
    incr raised
    puts [format "Port register %s: %.1f ps after the mean, moved from %s to %s (%.1f ps)" $name \
      [expr {($time - $mean) * 1e12}] [$leaf getName] [$above getName] [expr {([lindex $above_found 1] - $mean) * 1e12}]]
  }
  return $raised
}

# Late port registers onto an earlier leaf of their own tree
# A register may move only to a leaf whose buffers lead back to the same
# clock gate or port as its own leaf, so that gating stays as it was. A
# register more than 40 ps from its clock's mean takes, among the leaves
# within 30 um, the one that arrives nearest the mean, where that is at least
# 5 ps nearer than its own. Each leaf takes at most three, worst first,
# because every register added slows the leaf: in R33 six on one leaf of the
# slice moved it from 33.7 to 48.9 ps after the mean. Returns the number moved.
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc move_late_port_registers {} {
  set block [ord::get_db_block]
  set reach [expr {30 * [$block getDbUnitsPerMicron]}]
  sta::worst_slack_cmd max
  set control_ports [get_ports -quiet {core_clk axi_clk core_rst_n axi_rst_n scan_en scan_mode}]
  set data_inputs [lmap port [all_inputs] {expr {[lsearch -exact $control_ports $port] < 0 ? $port : [continue]}}]
  set port_registers {}
  foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" \
        && ![string match ICG* [[$inst getMaster] getName]]} {
      dict set port_registers [$inst getName] [pin_arrival [get_pins [$inst getName]/CLK]]
    }
  }
  set means {}
  dict for {name found} $port_registers {
    if {$found ne ""} {
      dict lappend means [lindex $found 0] [lindex $found 1]
    }
  }
  set means [dict map {clock times} $means {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]

  # Leaves with their root and the arrival at one of their registers
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sink ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" \
          && ![string match BUF* [[[$iterm getInst] getMaster] getName]] \
          && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set sink [$iterm getInst]
        break
      }
    }
    if {$sink eq ""} {
      continue
    }
    set found [pin_arrival [get_pins [$sink getName]/CLK]]
    if {$found ne ""} {
      dict set leaves [$net getName] [list $net [clock_root $net] {*}$found]
    }
  }

  set late {}
  dict for {name found} $port_registers {
    if {$found eq ""} {
      continue
    }
    lassign $found clock time
    set mean [dict get $means $clock]
    if {abs($time - $mean) > 40e-12} {
      lappend late [list $name $clock $time [expr {abs($time - $mean)}]]
    }
  }

  set moved 0
  set taken {}
  foreach item [lsort -real -decreasing -index 3 $late] {
    lassign $item name clock time
    set mean [dict get $means $clock]
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set root [clock_root $leaf]
    lassign [$inst getLocation] x y
    set best ""
    set best_error [expr {abs($time - $mean) - 5e-12}]
    dict for {leaf_name candidate} $leaves {
      lassign $candidate net net_root net_clock net_time
      if {$net eq $leaf || $net_root ne $root || $net_clock ne $clock} {
        continue
      }
      if {[dict exists $taken $leaf_name] && [dict get $taken $leaf_name] >= 3} {
        continue
      }
      set error [expr {abs($net_time - $mean)}]
      if {$error >= $best_error} {
        continue
      }
      set near 0
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] sx sy
        if {abs($sx - $x) + abs($sy - $y) < $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq ""} {
      puts [format "Port register %s: %.1f ps from the mean, no nearer leaf of its tree" $name \
        [expr {($time - $mean) * 1e12}]]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr taken [$best getName]
    incr moved
    puts [format "Port register %s: %.1f ps from the mean, moved from %s to %s (%.1f ps)" $name \
      [expr {($time - $mean) * 1e12}] [$leaf getName] [$best getName] [expr {$best_error * 1e12}]]
  }
  return $moved
}
