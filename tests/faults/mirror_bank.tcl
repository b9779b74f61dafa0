# ----------------------------------------------------------------------------
# mirror_bank.tcl  Deliberate test bug: one bank macro turned to MY
# ----------------------------------------------------------------------------
# Turns the first R0 bank in build/kva/5_place.odb to MY in place, so that
# its pins face its back-to-back partner. The floorplan check must fail.
set path build/kva/5_place.odb
read_db $path
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "R0"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] turned to MY"
    break
  }
}
write_db $path
