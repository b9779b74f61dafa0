# ----------------------------------------------------------------------------
# macro_off_track.tcl  Deliberate test bug: one bank macro off the M4 tracks
# ----------------------------------------------------------------------------
# Raises the first bank in build/kva/5_place.odb by 6 nm in place, so that
# its pin centres fall between M4 tracks. The floorplan check must fail.
set path build/kva/5_place.odb
read_db $path
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 6}]
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] raised by 6 nm"
    break
  }
}
write_db $path
