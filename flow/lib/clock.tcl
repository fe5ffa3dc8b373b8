# SRAM clock pins and the clock tree

# The tree builder puts SRAMs on a macro tree of their own, clocked well
# ahead of the registers that feed them. Their clock pins are therefore taken
# off the clock nets before the tree is built and put back on its leaves.
proc detach_sram_clocks {masters pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] in $pins && $net ne "NULL"} {
        lappend detached [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# Nets driven by the buffers of the tree below a root net
proc clock_leaf_nets {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set branches 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match CKINV* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
            incr branches
          }
        }
      }
    }
    if {$branches == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each detached pin goes onto the leaf of its own tree whose driver is nearest
proc attach_sram_clocks {detached} {
  foreach item $detached {
    lassign $item iterm root_name
    set pin_box [$iterm getBBox]
    set best ""
    set best_distance 0
    foreach leaf [clock_leaf_nets $root_name] {
      set driver_box ""
      foreach candidate [$leaf getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver_box [[$candidate getInst] getBBox]
        }
      }
      if {$driver_box eq ""} {
        continue
      }
      set distance [expr {abs([$driver_box xMin] + [$driver_box xMax] - [$pin_box xMin] - [$pin_box xMax]) \
        + abs([$driver_box yMin] + [$driver_box yMax] - [$pin_box yMin] - [$pin_box yMax])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best [[ord::get_db_block] findNet $root_name]
    }
    $iterm connect $best
  }
}
