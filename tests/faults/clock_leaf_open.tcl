# ----------------------------------------------------------------------------
# clock_leaf_open.tcl  Deliberate test bug: clock buffer of chain 3 open
# ----------------------------------------------------------------------------
# Disconnects the input of the clock buffer that drives the first flop of
# chain 3 in build/kva/8_final.odb, in place. Every flop on that leaf loses
# its clock, so the scan shift simulation must fail on chain 3.
set path build/kva/8_final.odb
read_db $path
set block [ord::get_db_block]

# Forward from the port through buffers and hold delay cells to the first SI pin
set nets [list [[$block findBTerm "scan_in\[3\]"] getNet]]
set flop ""
while {$flop eq "" && [llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop $inst
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}

set leaf ""
foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf [$iterm getInst]
  }
}
[$leaf findITerm A] disconnect
puts "fault: [$leaf getName] ([[$leaf getMaster] getName]) input open, clock of [$flop getName]"
write_db $path
