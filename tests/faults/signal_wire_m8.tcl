# ----------------------------------------------------------------------------
# signal_wire_m8.tcl  Deliberate test bug: a signal wire on M8
# ----------------------------------------------------------------------------
# Adds a 2 um segment on M8 to the wire of the first routed signal net in
# build/kva/8_final.odb, in place. The final check must fail on the signal
# routing layers.
set path build/kva/8_final.odb
read_db $path
set block [ord::get_db_block]

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    break
  }
}
set box [[[lindex [$net getITerms] 0] getInst] getBBox]
set x   [$box xMin]
set y   [$box yMin]

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
$encoder end
puts "fault: [$net getName] has a segment on M8"
write_db $path
