# Deliberate test fault: turns the first pattern bank of a placed slice to N,
# so that its pins face away from the lane channel.
# Run: ODB=build/am_slice/3_place.odb openroad -no_init -exit checks/faults/turn_bank.tcl

read_db $::env(ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}
write_db $::env(ODB)
