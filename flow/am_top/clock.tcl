# am_top clock tree settings

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 16
set clock_cluster_diameter 40
set sram_clock_pins {}
set hold_margin 20
set sram_clock_buffer BUFx4_ASAP7_75t_L

# Trunks of core_clk
# core_clk enters at the middle of the north edge, over the channel nearest
# the die's centre. The partitions' clock pins lie along the north band, the
# top's registers in both bands, and the south band lies 263 um away across
# the partitions. The channels have no rows, so the tree builder, left to
# itself, crossed the partitions with long unbuffered wires and reached the
# partitions' pins with 650 ps of slew (R14, and a trial on this flow). The
# trunk is therefore built here, and the tree builder only clusters the
# registers below it:
#   - a root buffer at the port, which drives
#   - the root of the north band's registers,
#   - a feed buffer at the top of the channel, whose wire runs down the
#     channel, through a repeater on the rows kept at half height, to the
#     root of the south band's registers,
#   - one buffer for the partitions west of the port and one for those east
#     of it, each driving a buffer beside every partition's clock pin.
# balance_trunks then brings each group to one arrival.
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_root_buffer BUFx16f_ASAP7_75t_L

proc partition_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 $boxes]
}

proc new_clock_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {round($x - [$master getWidth] / 2.0)}]
  set y [expr {round($y - [$master getHeight] / 2.0)}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A new clock net from a buffer's output to other buffers' inputs and to pins
proc drive {inst net_name buffers iterms} {
  set net [new_clock_net $net_name]
  [$inst findITerm Y] connect $net
  foreach buffer $buffers {
    [$buffer findITerm A] connect $net
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

proc centre_x {iterms} {
  set sum 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Builds the trunk and returns the two register nets for the tree builder.
proc build_core_trunk {port} {
  global trunk_buffer trunk_root_buffer
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set boxes [partition_boxes]
  set south_edge [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set north_edge [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set core [$block getCoreArea]
  set north_y [expr {($north_edge + [$core yMax]) / 2}]
  set south_y [expr {([$core yMin] + $south_edge) / 2}]
  set port_box [[$block findBTerm $port] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

  set north {}
  set south {}
  set pins {}
  foreach iterm [$root getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    } elseif {[$box yMax] <= $south_edge} {
      lappend south $iterm
    } else {
      lappend north $iterm
    }
  }

  # The channel nearest the port
  set channel_x ""
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set x [expr {([lindex $boxes [expr {$i - 1}] 2] + [lindex $boxes $i 0]) / 2}]
    if {$channel_x eq "" || abs($x - $port_x) < abs($channel_x - $port_x)} {
      set channel_x $x
    }
  }

  set top [new_clock_buffer clktrunk_root $trunk_root_buffer $port_x $north_y]
  [$top findITerm A] connect $root
  set upper {}

  set north_buffer [new_clock_buffer clktrunk_north $trunk_buffer [centre_x $north] $north_y]
  drive $north_buffer clknet_trunk_north {} $north
  lappend upper $north_buffer

  set feed [new_clock_buffer clktrunk_feed $trunk_buffer $channel_x $north_y]
  set repeater [new_clock_buffer clktrunk_channel $trunk_buffer $channel_x [expr {($south_edge + $north_edge) / 2}]]
  set south_buffer [new_clock_buffer clktrunk_south $trunk_buffer $channel_x $south_y]
  drive $feed clknet_trunk_feed [list $repeater] {}
  drive $repeater clknet_trunk_channel [list $south_buffer] {}
  drive $south_buffer clknet_trunk_south {} $south
  lappend upper $feed

  foreach side {west east} {
    set group {}
    foreach pin $pins {
      if {($side eq "west") == ([centre_x [list $pin]] < $port_x)} {
        lappend group $pin
      }
    }
    if {![llength $group]} {
      continue
    }
    set leaves {}
    foreach pin $group {
      set name [[$pin getInst] getName]
      set leaf [new_clock_buffer clktrunk_pin_$name $trunk_buffer [centre_x [list $pin]] $north_y]
      drive $leaf clknet_trunk_pin_$name {} [list $pin]
      lappend leaves $leaf
    }
    set x [expr {([tcl::mathfunc::min {*}[lmap pin $group {centre_x [list $pin]}]] \
      + [tcl::mathfunc::max {*}[lmap pin $group {centre_x [list $pin]}]]) / 2}]
    set branch [new_clock_buffer clktrunk_$side $trunk_buffer $x $north_y]
    drive $branch clknet_trunk_$side $leaves {}
    lappend upper $branch
  }
  drive $top clknet_trunk_root $upper {}
  puts [format "Clock trunk %s: %d partition pins, %d registers north, %d south, fed down the channel at x %.1f um" \
    $port [llength $pins] [llength $north] [llength $south] [ord::dbu_to_microns $channel_x]]
  return {clknet_trunk_north clknet_trunk_south}
}

# The stage calls clock_tree_synthesis once. At this level it first builds
# core_clk's trunk, then has the tree builder cluster the registers below the
# trunk's two register nets and below axi_clk's port net. The flow's
# -repair_clock_nets is left out, since it would buffer the channel's wire
# from the bands' rows.
if {[info commands flow_clock_tree_synthesis] eq ""} {
  rename clock_tree_synthesis flow_clock_tree_synthesis
}
proc clock_tree_synthesis {args} {
  set args [lsearch -all -inline -not -exact $args -repair_clock_nets]
  set nets [build_core_trunk core_clk]
  lappend nets [[[[ord::get_db_block] findBTerm axi_clk] getNet] getName]
  flow_clock_tree_synthesis {*}$args -clk_nets $nets
}

# Internal clock latency of a partition at a corner: the middle of its
# view's rising min and max clock tree paths, in seconds.
proc partition_latency {master corner} {
  foreach lib [env_list BLOCK_LIBS_[string toupper $corner]] {
    if {![string match "*/${master}_*" $lib]} {
      continue
    }
    set text [read [set channel [open $lib]]]
    close $channel
    set values {}
    foreach kind {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 151 "No $kind clock tree path in $lib."
      }
      lappend values $value
    }
    return [expr {1e-12 * ([lindex $values 0] + [lindex $values 1]) / 2}]
  }
  utl::error FLW 152 "No $corner view of $master."
}

# Arrival of each trunk group at a corner, in ps: the north and the south
# band's registers by their mean, and each partition at its pin plus its
# internal latency.
proc trunk_groups {corner} {
  set block [ord::get_db_block]
  set side {}
  foreach net {clknet_trunk_north clknet_trunk_south} {
    foreach leaf [clock_leaf_nets $net] {
      dict set side [$leaf getName] $net
    }
  }
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "core_clk"} {
      continue
    }
    dict for {pin corners} $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [dict exists $side [$net getName]]} {
        dict lappend sums [dict get $side [$net getName]] [dict get $corners $corner]
      }
    }
  }
  set groups [dict map {net values} $sums {expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/core_clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set time [dict get $arrival core_clk $corner]
    dict set groups [$inst getName] [expr {1e12 * ($time + [partition_latency [[$inst getMaster] getName] $corner])}]
  }
  return $groups
}

# Buffer that each group's delay goes ahead of
proc trunk_group_buffer {group} {
  switch -- $group {
    clknet_trunk_north { return clktrunk_north }
    clknet_trunk_south { return clktrunk_feed }
    default { return clktrunk_pin_$group }
  }
}

# A chain of delay buffers ahead of a buffer's input, beside it
proc delay_buffer_input {inst count prefix first} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set input [$inst findITerm A]
  set net [$input getNet]
  set box [$inst getBBox]
  for {set i 0} {$i < $count} {incr i} {
    set name [expr {$first + $i}]
    set buffer [odb::dbInst_create $block $master ${prefix}_$name]
    set out [new_clock_net clknet_${prefix}_$name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net $out
  }
  $input disconnect
  $input connect $net
}

# Every group to the latest one's arrival, taken halfway between the slow
# and the fast corner, by delay buffers ahead of the earlier groups' buffers.
proc balance_trunks {} {
  set block [ord::get_db_block]
  if {[$block findInst clktrunk_root] eq "NULL"} {
    return
  }
  set stage_delay {}
  set inserted {}
  set pending {}
  for {set round 0} {$round < 4} {incr round} {
    set slow [trunk_groups slow]
    set fast [trunk_groups fast]
    set mean [dict map {group time} $slow {expr {($time + [dict get $fast $group]) / 2}}]
    set latest [tcl::mathfunc::max {*}[dict values $mean]]
    set changed 0
    dict for {group time} $mean {
      puts [format "Trunk balance %d: %-28s %6.1f ps slow, %6.1f ps fast" $round $group \
        [dict get $slow $group] [dict get $fast $group]]
      # A BUFx4 beside the next is about 25 ps slow and 15 ps fast. The first
      # round goes three quarters of the way.
      set share 1.0
      if {![dict exists $stage_delay $group]} {
        dict set stage_delay $group 20.0
        set share 0.75
      }
      set count [expr {int(round($share * ($latest - $time) / [dict get $stage_delay $group]))}]
      if {$count < 1} {
        continue
      }
      set buffer [$block findInst [trunk_group_buffer $group]]
      set first [expr {[dict exists $inserted $group] ? [dict get $inserted $group] : 0}]
      delay_buffer_input $buffer $count clkdelay_[regsub -all {\W} $group _] $first
      dict incr inserted $group $count
      dict set pending $group [list $count $time]
      set changed 1
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
    set slow [trunk_groups slow]
    set fast [trunk_groups fast]
    dict for {group item} $pending {
      lassign $item count before
      set after [expr {([dict get $slow $group] + [dict get $fast $group]) / 2}]
      dict set stage_delay $group [expr {max(3.0, ($after - $before) / $count)}]
    }
    set pending {}
  }
  puts "Trunk balance: delay buffers $inserted"
}

# Trunk balance on routed parasitics
# The clock stage balances the groups on placement estimates, which take every
# clock wire at M5's resistance. The trunk's long wires to the partitions'
# pins and down the channel are routed on M5 to M7 at double spacing and came
# out faster than estimated, so the north band, which had got 14 delay
# buffers to wait for them, arrived 75 ps after the south band and 117 ps
# after slice 3's registers at SS (R21). Flat timing of the hierarchy then
# missed by 30.4 ps on paths from the north band into slices 0 and 3, and the
# sign-off ECO hung north port registers one buffer higher to meet the port
# skew. Once the database is routed and extracted, each group's chain of
# delay buffers is shortened or lengthened to bring the groups to one
# arrival, halfway between the slow and the fast corner, and axi_clk's chain
# at its root follows the north band. A chain keeps its buffer nearest the
# group's buffer, which drives the same wire as before, so a removed buffer
# takes out its own delay as measured here; the nets that change lose their
# wires and are routed again by the stage. The chain's first buffer, on the
# trunk's own net, stays too, so that the trunk's wires are not touched.

# Delay buffers ahead of an instance, nearest first
proc delay_chain {inst} {
  set chain {}
  while 1 {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkdelay_* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set inst $driver
  }
  return $chain
}

# Rising arrival at an instance's input, halfway between the corners, in ps
proc input_arrival {inst} {
  set pin [get_pins [$inst getName]/A]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set values {}
  dict for {clock corners} $times {
    foreach corner {slow fast} {
      lappend values [dict get $corners $corner]
    }
    break
  }
  return [expr {1e12 * ([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Takes count buffers out of the chain ahead of inst, behind its nearest one,
# or puts count more ahead of it. Returns the nets that lost their wire.
proc resize_delay_chain {inst count prefix} {
  set block [ord::get_db_block]
  set chain [delay_chain $inst]
  if {$count > 0} {
    set names [lmap buffer $chain {$buffer getName}]
    set first 0
    while {[lsearch -exact $names ${prefix}_$first] >= 0 || [$block findInst ${prefix}_$first] ne "NULL"} {
      incr first
    }
    set head [expr {[llength $chain] ? [lindex $chain 0] : $inst}]
    set old [[$head findITerm A] getNet]
    delay_buffer_input $head $count $prefix $first
    return [list $old]
  }
  set count [expr {-$count}]
  if {$count == 0 || [llength $chain] < 3} {
    return {}
  }
  set count [expr {min($count, [llength $chain] - 2)}]
  set keep [lindex $chain 0]
  set upstream [[[lindex $chain $count] findITerm A] getNet]
  foreach buffer [lrange $chain 1 $count] {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  [$keep findITerm A] connect $upstream
  set wire [$upstream getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  return [list $upstream]
}

# Buffers to take out (negative) or put in (positive) to move an instance's
# input from its arrival to target, at the chain's measured stage delay.
proc chain_change {inst target} {
  set chain [delay_chain $inst]
  set now [input_arrival $inst]
  if {[llength $chain] >= 3} {
    # Delay of the buffers between the nearest and the first, one by one
    set stages {}
    set previous [input_arrival [lindex $chain 0]]
    foreach buffer [lrange $chain 1 end-1] {
      set here [input_arrival $buffer]
      lappend stages [expr {$previous - $here}]
      set previous $here
    }
    if {$target < $now} {
      set best 0
      set best_error [expr {abs($now - $target)}]
      set arrival $now
      for {set i 0} {$i < [llength $stages]} {incr i} {
        set arrival [expr {$arrival - [lindex $stages $i]}]
        if {abs($arrival - $target) < $best_error} {
          set best [expr {$i + 1}]
          set best_error [expr {abs($arrival - $target)}]
        }
      }
      return [list [expr {-$best}] $now [expr {$now - [tcl::mathop::+ 0 {*}[lrange $stages 0 [expr {$best - 1}]]]}]]
    }
    set stage [expr {[tcl::mathop::+ {*}$stages] / [llength $stages]}]
  } else {
    set stage 25.0
  }
  set count [expr {int(round(($target - $now) / $stage))}]
  return [list [expr {max(0, $count)}] $now [expr {$now + max(0, $count) * $stage}]]
}

proc rebalance_trunks {} {
  set block [ord::get_db_block]
  if {[$block findInst clktrunk_root] eq "NULL"} {
    return {}
  }
  sta::worst_slack_cmd max
  set slow [trunk_groups slow]
  set fast [trunk_groups fast]
  set mean [dict map {group time} $slow {expr {($time + [dict get $fast $group]) / 2}}]
  # Each group's earliest arrival with its chain cut to two buffers
  set earliest {}
  dict for {group time} $mean {
    set inst [$block findInst [trunk_group_buffer $group]]
    set chain [delay_chain $inst]
    set cut 0.0
    if {[llength $chain] >= 3} {
      set cut [expr {[input_arrival [lindex $chain 0]] - [input_arrival [lindex $chain end-1]]}]
    }
    dict set earliest $group [expr {$time - $cut}]
  }
  # The target is the latest group's earliest arrival, so that the tree
  # stays as short as its groups allow.
  set target [tcl::mathfunc::max {*}[dict values $earliest]]
  set touched {}
  set moved {}
  dict for {group time} $mean {
    set inst [$block findInst [trunk_group_buffer $group]]
    lassign [chain_change $inst [expr {[input_arrival $inst] + $target - $time}]] count before after
    puts [format "Trunk rebalance: %-28s %6.1f ps slow, %6.1f ps fast, mean %6.1f ps, %+d buffers, %+.1f ps" \
      $group [dict get $slow $group] [dict get $fast $group] $time $count [expr {$after - $before}]]
    if {$count != 0} {
      dict set moved $group $count
      lappend touched {*}[resize_delay_chain $inst $count clkdelay_[regsub -all {\W} $group _]]
    }
  }
  puts [format "Trunk rebalance: target %.1f ps, buffers %s" $target $moved]
  return $touched
}

# axi_clk's chain at its root follows the north band, as in the clock stage
proc rebalance_axi {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm axi_clk] getNet]
  set head ""
  foreach iterm [$root getITerms] {
    set head [$iterm getInst]
  }
  if {$head eq "" || ![string match clkdelay_axi_clk_* [$head getName]]} {
    return {}
  }
  # The chain's last buffer and the instance it drives
  set last $head
  while 1 {
    set loads [[[$last findITerm Y] getNet] getITerms]
    set next ""
    foreach iterm $loads {
      if {[$iterm isInputSignal] && [string match clkdelay_axi_clk_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set last $next
  }
  set sink ""
  foreach iterm [[[$last findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set sink [$iterm getInst]
    }
  }
  set offset [axi_offset]
  lassign [chain_change $sink [expr {[input_arrival $sink] + $offset}]] count before after
  puts [format "Trunk rebalance: axi_clk %.1f ps ahead of the north band, %+d buffers, %+.1f ps" \
    $offset $count [expr {$after - $before}]]
  if {$count == 0} {
    return {}
  }
  return [resize_delay_chain $sink $count clkdelay_axi_clk]
}

# Crossing between the clocks
# The tree builder balances core_clk's registers against the partitions'
# insertion delay and crosses the partitions to reach the south band, so the
# register block sits 630 ps (FF) after the port, most of it in long wires,
# while the AXI slave sits 180 ps after its own port. The two clocks meet
# only where the AXI slave hands requests to the register block and takes
# responses back. axi_clk therefore gets a chain of buffers at its root,
# until the worst hold slack of the two directions is about equal. Cells slow
# down at SS and wires do not, so the chain is sized at the fast corner,
# where hold binds, and the slow corner is left to hold repair.
proc crossing_hold {from to} {
  set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to]]
  if {[llength $paths] == 0} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

proc delay_clock_root {port count first} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  set loads [$root getITerms]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 5000)}]
  set net $root
  for {set i 0} {$i < $count} {incr i} {
    set name [expr {$first + $i}]
    set inst [odb::dbInst_create $block $master clkdelay_${port}_$name]
    set out [odb::dbNet_create $block clknet_delay_${port}_$name]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net $out
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# axi_clk's registers meet core_clk's only at the register block in the north
# band, so axi_clk's mean arrival is brought to the north group's, halfway
# between the corners, by a chain at its root.
proc axi_offset {} {
  set offsets {}
  foreach corner {slow fast} {
    set axi [mean_clock_arrival axi_clk $corner]
    set north [dict get [trunk_groups $corner] clknet_trunk_north]
    lappend offsets [expr {$north - $axi}]
  }
  return [expr {([lindex $offsets 0] + [lindex $offsets 1]) / 2}]
}

proc balance_clocks {} {
  balance_trunks
  set inserted 0
  set stage_delay 20.0
  set share 0.75
  for {set round 0} {$round < 4} {incr round} {
    set offset [axi_offset]
    puts [format "Clock balance: axi_clk %.1f ps ahead of the north band; hold slack %.1f ps into core_clk, %.1f ps into axi_clk" \
      $offset [crossing_hold axi_clk core_clk] [crossing_hold core_clk axi_clk]]
    set count [expr {int(round($share * $offset / $stage_delay))}]
    if {$count < 1} {
      break
    }
    delay_clock_root axi_clk $count $inserted
    incr inserted $count
    estimate_parasitics -placement
    set stage_delay [expr {max(3.0, ($offset - [axi_offset]) / $count)}]
    set share 1.0
  }
  puts "Clock balance: $inserted buffers at the root of axi_clk"
}

# Hold repair
# The tree's skew between the bands and the partitions' pins leaves about
# 400 endpoints short by up to 120 ps at the fast corner, more than the
# default cap of buffers allows. The bands have room for them.
set hold_buffer_percent 100

# Repair at global route and in the ECO stage
# With the first tree, 700 ps long, the reset pins' budget was gone and
# repair at global route stopped the router (GRT-0229), so that top was routed
# as the tree stage left it (R14). With the trunk above, both repairs run.
set route_repair 1
set eco_repair 1

# Repair at global route keeps every buffer. In the narrowed top, removing
# buffers swung setup between -14 and -131 ps and then stopped the router's
# incremental update (GRT-0229, an edge usage of 65535 in the north band,
# R26). With the buffers kept, the same start reached +2.0 ps.
set route_keep_buffers 1

# Leaves spread by legalization
# The bands are 11 um tall and crowded, and legalizing the hold buffers
# spread one south leaf over 176 um (60 ps past the group's mean). Leaves
# whose sinks span more than clock_leaf_max_span are split as in the slice's
# flow, whose copy of this procedure stays as the slice was built with it,
# and the split repeats until no leaf is that wide.
# The tree builder's branch nets in the bands can spread too: one south net
# of 12 buffers spanned 285 um and reached its far buffer with 341 ps of slew
# at SS (R17). Branches wider than clock_branch_max_span, below the trunk's
# own buffers, are split in the same way.
set clock_leaf_max_span 60
set clock_branch_max_span 150
set leaf_split_count 0

proc split_spread_leaves {} {
  global port_registers_moved
  set total 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set split [split_spread_leaves_once]
    incr total $split
    if {$split == 0} {
      break
    }
  }
  move_far_leaf_buffers
  if {!$port_registers_moved} {
    move_port_registers
    set port_registers_moved 1
  }
  return $total
}
set port_registers_moved 0

proc split_spread_leaves_once {} {
  global clock_leaf_max_span clock_branch_max_span leaf_split_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        # The tree builder's dummy loads (clkload*) drive nothing: their
        # leaves are leaves. Skipping them left one south leaf spread over
        # 375 um (295 ps of clock slew at TT in R17).
        set dummy [string match clkload* [[$iterm getInst] getName]]
        if {!$dummy && ([string match BUF* $master_name] || [string match CKINV* $master_name] || [string match ICG* $master_name])} {
          set leaf 0
        }
        if {!$dummy} {
          lappend sinks $iterm
        } else {
          lappend dummies [$iterm getInst]
        }
      }
    }
    # A leaf splits down to two sinks. In R24 the tree builder gave one
    # south leaf 7 registers over 398 um; halved by count, its part of 3
    # still spanned 245 um, was never split again, and reached 337 ps of
    # slew at SS (limit 320) on its far register's clock pin.
    if {$driver eq "" || [llength $sinks] < ($leaf ? 2 : 4) \
        || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    if {$leaf} {
      set limit [expr {$clock_leaf_max_span * $dbu}]
    } elseif {[string match clkbuf_* [$driver getName]]} {
      set limit [expr {$clock_branch_max_span * $dbu}]
    } else {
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
    # The cut falls where the larger part spans least along the longer
    # side: the median where the sinks spread evenly, the widest gap where
    # they sit in groups (as in the slice's flow).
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
    while {[$block findInst clkbuf_leafsplit_$leaf_split_count] ne "NULL"} {
      incr leaf_split_count
    }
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
    # A dummy load stays on the first buffer's net and moves with it. Left
    # where it stood, one was 780 ps of slew from its moved buffer at the
    # clock stage (a trial on R24's placement).
    lassign [$driver getLocation] bx by
    foreach dummy $dummies {
      $dummy setLocation $bx $by
      $dummy setPlacementStatus PLACED
    }
    puts [format "Clock leaf %s: sinks over %.1f um, split %d + %d" [$net getName] \
      [expr {max($dx, $dy) / double($dbu)}] [llength $near] [llength $far]]
    incr split
    incr leaf_split_count
  }
  puts "Clock leaves split: $split"
  return $split
}

# Far leaf buffers
# The tree builder leaves some leaf buffers beside their parent, up to 45 um
# from their registers, and sign-off then read up to 74 ps of clock slew at
# TT against 60 (R18). The sign-off ECO moved seven such buffers on the
# routed database (R19, R20); here a leaf buffer whose farthest register lies
# more than 40 um away moves to its registers' centroid before legalization.
# A dummy load of the tree builder (clkload*, a buffer that drives nothing)
# is no branch: it moves with its leaf's buffer. Taken for a branch, it kept
# an axi_clk leaf buffer 49 um east of its 13 registers, which sign-off read
# at 60.5 ps of clock slew at TT against 60 (R23).
proc move_far_leaf_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaf_far [expr {40 * $dbu}]
  set leaf_offset [expr {15 * $dbu}]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set xs {}
    set ys {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        set leaf 0
      } else {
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
      foreach dummy $dummies {
        $dummy setLocation $cx $cy
        $dummy setPlacementStatus PLACED
      }
      incr moved
      puts [format "Clock leaf %s: buffer moved %.1f um to its %d registers" [$net getName] \
        [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($dbu)}] [llength $xs]]
    }
  }
  puts "Clock leaf buffers moved: $moved"
}

# Port registers near their clock's mean arrival
# Sign-off holds each clock's port registers within 5% of the period of their
# mean arrival at SS and TT. The scan chains' first and last flops count as
# port registers in the functional mode, and they sit wherever the chains
# run, so a few came 56 ps early (R18), and the sign-off ECO moved five to
# another leaf on the routed database (R19, R20). Here, once the tree is
# built, a register more than 30 ps from its clock's mean moves to the
# nearest leaf within 30 um whose registers arrive closer to the mean.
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

proc move_port_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set port_skew_target 30e-12
  set leaf_reach [expr {30 * $dbu}]
  set control_ports [get_ports {core_clk axi_clk core_rst_n axi_rst_n scan_en scan_mode}]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $control_ports $port] < 0} {
      lappend data_inputs $port
    }
  }
  set port_registers {}
  foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
      dict set port_registers [$inst getName] 1
    }
  }
  set arrivals {}
  foreach name [dict keys $port_registers] {
    set found [clock_pin_arrival $name]
    if {$found ne ""} {
      dict lappend arrivals [lindex $found 0] [list $name [lindex $found 1]]
    }
  }
  set moved 0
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
      incr moved
      puts [format "Port register %s: %.1f ps from the mean, moved from %s to %s (%.1f ps)" $name \
        [expr {($time - $mean) * 1e12}] [$old_net getName] [$best getName] [expr {$best_error * 1e12}]]
    }
  }
  puts "Port registers moved to another leaf: $moved"
}

# Trunk wires
# In R20 the trunk kept its buffers and routes through the sign-off ECO, yet
# the root net's extracted load grew from 48.7 to 56.1 fF and the east
# trunk's from 14.2 to 26.1 fF, by coupling to the ECO's new wires beside
# them in the north channel. The trunk's nets are therefore routed at double
# spacing on the clock layers, so that later wires keep their distance. The
# width stays, because the kit's width tables allow only 1, 5, 9 and more
# times the minimum on M4 to M7 (double width left 24 Rect Only violations
# on M5 that the router could not clear).
proc route_prepare_level {} {
  create_ndr -name clock_trunk -spacing "$::min_clock_layer:$::max_clock_layer *2"
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clknet_trunk_* [$net getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      lappend nets [$net getName]
    }
  }
  puts "Clock trunk: [llength $nets] nets at double spacing"
}

# Sign-off ECO in the ECO stage
# The repair on the routed database's extracted parasitics is the top's
# sign-off ECO, in one round. Every clock driver is held in place (FIRM) so
# that legalizing the repair's buffers cannot push one aside. Setup is
# repaired with 20 ps of margin, since the flow's extraction read up to 17 ps
# more slack than sign-off's on the road port's paths (R18), and keeps every
# buffer: buffer removal crashed OpenROAD (signal 11 in
# Resizer::stitchTrees, R20 trial), and the channel repeaters must stay.
# Hold keeps 15 ps, which left +11.5 ps at FF after the second round (R20).
# Ahead of the repair, the trunk groups are balanced again on the extracted
# parasitics (rebalance_trunks, rebalance_axi above), in the ECO stage and
# again in the sign-off ECO, where it changes nothing once they are balanced.
set eco_setup_margin 20
set eco_hold_margin 15
# The sign-off ECO keeps 25 ps of hold. In R33 it moved u_admit.stage_id[1]
# to a leaf 11.5 ps later by the estimate and repaired hold with 15 ps on
# that leaf's net as it was before the move; once routed, the path held
# +2.8 ps at FF through the converter's view, and flat timing, which reached
# the converter's output 6.2 ps earlier than the view did, read -3.4 ps.
set fix_hold_margin 25
set eco_held_drivers {}
proc eco_repair_level {} {
  global eco_held_drivers eco_setup_margin eco_hold_margin
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        dict set eco_held_drivers [$inst getName] $inst
      }
    }
  }
  puts "5_eco: [dict size $eco_held_drivers] clock drivers held in place"
  # New delay buffers stay free, so that legalization can place them.
  set changed [concat [rebalance_trunks] [rebalance_axi]]
  puts "5_eco: [llength $changed] clock nets changed by the trunk balance"
  repair_design
  repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin
}

# The held drivers are released once legalization has run.
proc eco_release_level {} {
  dict for {name inst} $::eco_held_drivers {
    $inst setPlacementStatus PLACED
  }
}
