# Floorplan and scan targets of a placed level
# Run: LEVEL=am_slice ODB=build/am_slice/3_place.odb [VARIANT=narrow]
#      [CHAINS=build/am_slice/reports/3_place.scan.rpt] openroad -no_init -exit checks/floorplan_targets.tcl

set level $::env(LEVEL)
set odb_file $::env(ODB)
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set chain_report [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "build/$level/reports/3_place.scan.rpt"}]
set failures 0

proc fail {message} {
  puts "floorplan_targets: FAIL $message"
  incr ::failures
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

if {[catch {read_db $odb_file} error]} {
  puts "floorplan_targets: FAIL cannot read $odb_file: $error"
  exit 1
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Targets by level
# Utilization is held within -8 and +2 points at placement, because the clock
# tree and hold repair still add cells. Narrow this once the outline is fixed.
set utilization_target(am_slice,base) 52.0
set utilization_target(am_slice,narrow) 56.0
set utilization_target(am_converter,base) 56.0
set utilization_below 8.0
set utilization_above 2.0
set top_layer(am_slice) M6
set top_layer(am_converter) M6
set top_layer(am_top) M7
set pin_sides(am_slice) {
  north {core_clk core_rst_n slice_index* cfg_*}
  south {ss_* road_* scan_*}
}
set pin_sides(am_converter) {
  north {core_clk core_rst_n cfg_*}
  west {stub_*}
  south {ss_* scan_*}
}
set pin_sides(am_top) {
  north {core_clk axi_clk core_rst_n axi_rst_n s_axi_*}
  west {stub_*}
  east {road_*}
  south {scan_*}
}
set macro_orientation(am_slice,fakeram_256x128) MY
set macro_orientation(am_slice,fakeregfile_128x64) R0

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[info exists utilization_target($level,$variant)]} {
  set target $utilization_target($level,$variant)
  if {$utilization < $target - $utilization_below || $utilization > $target + $utilization_above} {
    fail [format "utilization %.1f%% is outside %.0f%% -%.0f/+%.0f" $utilization $target $utilization_below $utilization_above]
  }
}
puts [format "floorplan_targets: utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]

# Macros: inside the core, N or FN, with keep-outs, no overlap
# The SRAM pins are on one vertical edge, west in N and east in FN. That edge
# needs a halo, a placement blockage, or rows that stop short of it by at least
# the keep-out width.
set keep_out_um 0.5

proc keep_out_on_pin_edge {inst} {
  if {[$inst getHalo] ne "NULL"} {
    return 1
  }
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
  foreach blockage [[ord::get_db_block] getBlockages] {
    set area [$blockage getBBox]
    if {([$area xMin] == $edge || [$area xMax] == $edge) &&
        [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
      return 1
    }
  }
  set width [ord::microns_to_dbu $::keep_out_um]
  set strip_x0 [expr {$pins_east ? $edge : $edge - $width}]
  set strip_x1 [expr {$pins_east ? $edge + $width : $edge}]
  foreach row [[ord::get_db_block] getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $strip_x1 && $strip_x0 < [$area xMax] &&
        [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
      return 0
    }
  }
  return 1
}

proc overlaps {first second} {
  return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
                [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}

foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    fail "macro $name has orientation $orientation, not N or FN"
  }
  if {[info exists macro_orientation($level,$master)] && $orientation ne $macro_orientation($level,$master)} {
    fail "macro $name ($master) has orientation $orientation, expected $macro_orientation($level,$master)"
  }
  if {![keep_out_on_pin_edge $inst]} {
    fail "macro $name has no keep-out on its pin edge"
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    if {[overlaps $first [[lindex $macros $j] getBBox]]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps $first [$row getBBox]]} {
      fail "row [$row getName] runs under macro [[lindex $macros $i] getName]"
      break
    }
  }
}
puts "floorplan_targets: [llength $macros] macros"

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr unconnected
      }
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins are not on a supply net"
}

# Pin sides
# For the base outline every pin must also lie west of the narrowed east edge.
set east_limit [$die xMax]
if {$variant eq "base" && $level eq "am_slice"} {
  set east_limit [expr {[$die xMax] - [ord::microns_to_dbu 11.3]}]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] == 0 && [$box xMax] == 0 && [$box yMin] == 0 && [$box yMax] == 0} {
    fail "pin $name is not placed"
    continue
  }
  if {[$box xMax] <= [$die xMin] + 1 || [$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  set expected ""
  foreach {edge patterns} $pin_sides($level) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$expected eq ""} {
    fail "pin $name has no side in the plan"
  } elseif {$side ne $expected} {
    fail "pin $name is on the $side side, expected $expected"
  }
  if {$level eq "am_slice" && [$box xMax] > $east_limit} {
    fail [format "pin %s reaches x = %.3f um, east of the narrowed edge at %.3f um" $name [um [$box xMax]] [um $east_limit]]
  }
}

# Routing layers from the flow settings
set setup_file flow/$level/setup.tcl
if {[catch {open $setup_file} handle]} {
  fail "cannot read $setup_file"
} else {
  set text [read $handle]
  close $handle
  foreach setting {max_routing_layer max_clock_layer} {
    if {![regexp "set\\s+$setting\\s+(\\S+)" $text -> layer]} {
      fail "$setup_file sets no $setting"
    } elseif {$layer ne $top_layer($level)} {
      fail "$setup_file routes up to $layer, the plan allows $top_layer($level)"
    }
  }
}

# Scan chains
# Chain counts come from am_pkg, and every scan flop must be on one chain.
set handle [open rtl/am_pkg.sv]
set package [read $handle]
close $handle
foreach name {SLICE_SCAN_CHAINS CONV_SCAN_CHAINS TOP_CORE_SCAN_CHAINS TOP_AXI_SCAN_CHAINS} {
  regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)" $package -> count($name)
}
switch $level {
  am_slice {set expected_domains [lrepeat $count(SLICE_SCAN_CHAINS) core_clk]}
  am_converter {set expected_domains [lrepeat $count(CONV_SCAN_CHAINS) core_clk]}
  am_top {set expected_domains [concat [lrepeat $count(TOP_CORE_SCAN_CHAINS) core_clk] [lrepeat $count(TOP_AXI_SCAN_CHAINS) axi_clk]]}
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[catch {open $chain_report} handle]} {
  fail "cannot read the chain report $chain_report"
} else {
  set chained 0
  set rows {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain domain length]} {
      lappend rows [list $chain $domain $length]
    }
  }
  close $handle
  if {[llength $rows] != [llength $expected_domains]} {
    fail "[llength $rows] chains in the report, am_pkg gives [llength $expected_domains]"
  }
  foreach row $rows expected $expected_domains {
    lassign $row chain domain length
    if {$row eq ""} {
      continue
    }
    incr chained $length
    if {$length > 256} {
      fail "chain $chain has $length flops, more than 256"
    }
    if {$domain ne $expected} {
      fail "chain $chain is on $domain, expected $expected"
    }
  }
  if {$chained != $scan_flops} {
    fail "chains hold $chained flops, the database has $scan_flops scan flops"
  }
  puts "floorplan_targets: [llength $rows] chains, $chained flops"
}

if {$failures} {
  puts "floorplan_targets: FAIL $failures target(s) missed on $level ($variant)"
  exit 1
}
puts "floorplan_targets: PASS $level ($variant)"
exit 0
