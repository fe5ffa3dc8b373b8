# am_slice clock tree settings

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 16
set clock_cluster_diameter 40
set sram_clock_pins {clk rclk wclk}
set hold_margin 20
# The last hold repair on extracted parasitics keeps 20 ps, the margin of the
# route stage. Hold inside a partition reads a few ps worse in flat timing of
# the hierarchy than alone (the converter held by +1.4 ps at FF and the flat
# hierarchy by +2.0 ps with 5 ps, R16 and R20), and the ECO repairs on
# estimated wires for the nets that it changes: in R23 the narrowed slice's
# ECO left a scan hop at +10.2 ps against 10, and the same hop read -6.6 ps
# at FF on the rerouted database, since the ECO does not time that database.
set eco_hold_margin 20
# Setup keeps 20 ps in the narrowed outline. Its ECO repair sizes a changed
# net on estimated wires, which drop the detour that the extracted wire had:
# in R33 the narrowed slice's first round took write_first_q[4] of lane 2
# from -29.2 to -8.5 ps, and its second round resized a buffer on that path
# (BUFx2 to BUFx3, 27.8 ps of wire after it) for no gain on the rerouted
# database, since the repair had counted the path met at 5 ps. The base
# outline, at 52%, passed sign-off with 5 ps (+7.6 ps at SS, R33).
set eco_setup_margin [expr {$variant eq "narrow" ? 20 : 5}]
set sram_clock_buffer BUFx4_ASAP7_75t_L

# Leaves spread by legalization
# Clusters are at most 40 um across when the tree is built, but the hold
# buffers' legalization along the lane columns spread one leaf's flops over
# 116 um (83 ps of clock slew at TT against 60). A leaf whose sinks span more
# than clock_leaf_max_span gets a second buffer of the same master, driven by
# the same net. Its sinks are cut in two along the longer side where the
# larger part spans least (the median where they spread evenly, the widest
# gap where they sit in groups), and each buffer then sits at the centre of
# its own sinks. Only leaves split, so a trunk net gains one load per split
# leaf. Passes repeat until no leaf spans more than the limit (at most four),
# since a leaf of three groups needs two cuts.
set clock_leaf_max_span 60

# The tree builder's dummy loads (clkload*, a buffer whose output drives
# nothing) balance a leaf's load and are no branch of it: a leaf that carries
# one is still split, and the dummy load stays on the first buffer's net. In
# R22's narrowed slice a 200 um leaf of 14 flops in lane 2 was skipped for
# its dummy load and reached 147.8 ps of clock slew at TT.
proc is_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set out [$iterm getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
        return 0
      }
    }
  }
  return 1
}

set leaf_split_count 0

proc split_spread_leaves {} {
  set total 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set split [split_spread_leaves_pass]
    incr total $split
    if {$split == 0} {
      break
    }
  }
  return $total
}

proc split_spread_leaves_pass {} {
  global clock_leaf_max_span leaf_split_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$clock_leaf_max_span * $dbu}]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        if {[string match BUF* $master_name] || [string match CKINV* $master_name] || [string match ICG* $master_name]} {
          if {[is_dummy_load [$iterm getInst]]} {
            continue
          }
          set leaf 0
        }
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || !$leaf || [llength $sinks] < 4 \
        || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set points {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($dx, $dy) <= $limit} {
      continue
    }
    set axis [expr {$dx > $dy ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set coords [lmap p $points {lindex $p $axis}]
    set count [llength $points]
    set half [expr {$count / 2}]
    set best_span ""
    for {set k 1} {$k < $count} {incr k} {
      set span [expr {max([lindex $coords $k-1] - [lindex $coords 0], [lindex $coords end] - [lindex $coords $k])}]
      if {$best_span eq "" || $span < $best_span
          || ($span == $best_span && abs($k - $count / 2.0) < abs($half - $count / 2.0))} {
        set best_span $span
        set half $k
      }
    }
    set near [lrange $points 0 [expr {$half - 1}]]
    set far [lrange $points $half end]

    set master [$driver getMaster]
    set inst [odb::dbInst_create $block $master clkbuf_leafsplit_$leaf_split_count]
    set new_net [odb::dbNet_create $block clknet_leafsplit_$leaf_split_count]
    $new_net setSigType CLOCK
    [$inst findITerm A] connect [[$driver findITerm A] getNet]
    [$inst findITerm Y] connect $new_net
    foreach p $far {
      set iterm [lindex $p 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    foreach group [list $near $far] buffer [list $driver $inst] {
      set cx [expr {round([::tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / double([llength $group]))}]
      set cy [expr {round([::tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / double([llength $group]))}]
      $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
    }
    puts [format "Clock leaf %s: sinks over %.1f um, split %d + %d" [$net getName] \
      [expr {max($dx, $dy) / double($dbu)}] [llength $near] [llength $far]]
    incr split
    incr leaf_split_count
  }
  puts "Clock leaves split: $split"
  return $split
}
