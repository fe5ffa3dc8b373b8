# Macro queries and placement

# Instances of one master, keyed by the indices that a pattern with one or two
# groups takes from their hierarchical names
proc macros_by_index {master_name pattern} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    set indices [lrange [regexp -inline $pattern $name] 1 end]
    if {$indices eq ""} {
      utl::error FLW 111 "Macro $name does not match $pattern."
    }
    if {[dict exists $result $indices]} {
      utl::error FLW 112 "Macros $name and [[dict get $result $indices] getName] share the indices $indices."
    }
    dict set result $indices $inst
  }
  if {[dict size $result] == 0} {
    utl::error FLW 113 "No instance of $master_name."
  }
  return $result
}

# Lower-left corner in um; orientation R0 (N) or MY (FN)
proc place_macro_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set box [$inst getBBox]
  if {[$box xMin] != [ord::microns_to_dbu $x] || [$box yMin] != [ord::microns_to_dbu $y]} {
    utl::error FLW 114 "[$inst getName] landed at [$box xMin] [$box yMin], not at $x $y."
  }
  $inst setPlacementStatus FIRM
}

proc macro_width {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [ord::dbu_to_microns [$master getWidth]]
}

proc macro_height {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [ord::dbu_to_microns [$master getHeight]]
}
