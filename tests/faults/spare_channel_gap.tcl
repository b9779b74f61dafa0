# ----------------------------------------------------------------------------
# spare_channel_gap.tcl  Deliberate test bug: spares of one channel removed
# ----------------------------------------------------------------------------
# Removes every spare cluster in the channel east of banks 1 and 9 from
# build/kva/5_place.odb in place. The spare check must fail on coverage.
set path build/kva/5_place.odb
read_db $path
set block [ord::get_db_block]

set bank  [[$block findInst {g_bank\[1\].u_bank.u_table.u_macro}] getBBox]
set west  [$bank xMax]
set east  [[$block getCoreArea] xMax]
set south [$bank yMin]
set north [$bank yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$box xMin] >= $west && [$box yMax] > $south && [$box yMin] < [$bank yMax]} {
    set east [expr {min($east, [$box xMin])}]
  }
  if {[$box xMax] == $west} {
    set north [expr {max($north, [$box yMax])}]
  }
}

set clusters {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster] && $x > $west && $x < $east && [$box yMin] >= $south && [$box yMax] <= $north} {
    lappend clusters $cluster
  }
}
set clusters [lsort -unique $clusters]

set removed 0
foreach cluster $clusters {
  set low [$block findNet spare_${cluster}_low]
  if {$low ne "NULL"} {
    $low setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster] && $cluster in $clusters} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "fault: $removed cells of clusters $clusters removed"
write_db $path
