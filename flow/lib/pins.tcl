# Port placement by bus and bit

# Port names for a list of bus patterns, each bus in bit order
proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
  }
  set result {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
    if {$matched eq ""} {
      utl::error FLW 101 "No port matches $pattern."
    }
    foreach name $matched {
      if {[lsearch -exact $result $name] < 0} {
        lappend result $name
      }
    }
  }
  return $result
}

# Supply wires on a layer, as intervals across the edge direction
proc strap_intervals {layer_name vertical} {
  set block [ord::get_db_block]
  set intervals {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$vertical} {
          lappend intervals [list [$box xMin] [$box xMax]]
        } else {
          lappend intervals [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $intervals
}

# Spread ports evenly along one edge, from and to in um along the edge
# Only tracks clear of the supply straps on the pin layer are used, so a pin
# can always leave straight into the core.
proc place_edge_ports {edge layer_name ports from to} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {$edge in {north south}}]
  if {$vertical} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]
  set blocked [strap_intervals $layer_name $vertical]

  set low [ord::microns_to_dbu $from]
  set high [ord::microns_to_dbu $to]
  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    set clear 1
    foreach interval $blocked {
      if {$track > [lindex $interval 0] - $clearance && $track < [lindex $interval 1] + $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }

  set count [llength $ports]
  if {$count > [llength $free]} {
    utl::error FLW 102 "$count ports need more than the [llength $free] free $layer_name tracks on the $edge edge."
  }
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set length $::pin_length
  set step [expr {double([llength $free]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set track [ord::dbu_to_microns [lindex $free [expr {int(($i + 0.5) * $step)}]]]
    switch $edge {
      south { set location [list $track [ord::dbu_to_microns [$die yMin]]] }
      north { set location [list $track [ord::dbu_to_microns [$die yMax]]] }
      west { set location [list [ord::dbu_to_microns [$die xMin]] $track] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $track] }
    }
    if {$vertical} {
      set size [list $width $length]
    } else {
      set size [list $length $width]
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
  }
}
