# ----------------------------------------------------------------------------
# macro_clock_open.tcl  Deliberate test bug: bank macro clock pin open
# ----------------------------------------------------------------------------
# Takes the clock pin of the first bank macro by name off its net in
# build/kva/8_final.odb, in place, so the final check finds a macro clock
# pin with no core_clk arrival.
set path build/kva/8_final.odb
read_db $path
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set macro [lindex [lsort -index 0 $banks] 0 1]
set pin [$macro findITerm clk]
puts "fault: [$macro getName]/clk taken off [[$pin getNet] getName]"
$pin disconnect
write_db $path
