# ----------------------------------------------------------------------------
# a1_cell_moved.tcl  Deliberate test bug: A1 cell moved by one site
# ----------------------------------------------------------------------------
# Moves the first logic cell of build/kva_a1/8_final.odb one site east, in
# place, and streams the A1 GDS again. Its cell layers then differ from A0's,
# so the layout XOR must fail.
set path build/kva_a1/8_final.odb
read_db $path
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    break
  }
}
lassign [$inst getLocation] x y
set step [[$master getSite] getWidth]
$inst setLocation [expr {$x + $step}] $y
puts "fault: [$inst getName] ([$master getName]) moved [expr {$step / double([$block getDbUnitsPerMicron])}] um east"
write_db $path

exec make --no-print-directory gds-as-is LEVEL=kva_a1 >@ stdout 2>@ stderr
