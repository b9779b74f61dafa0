# ----------------------------------------------------------------------------
# scan_enable_open.tcl  Deliberate test bug: one scan flop loses scan_en
# ----------------------------------------------------------------------------
# Disconnects the SE pin of the first flop of chain 3 in build/kva/5_place.odb
# in place. The chain order is untouched, but the flop no longer shifts, so
# the scan shift simulation must fail on chain 3.
set path build/kva/5_place.odb
read_db $path
set block [ord::get_db_block]

# The port drives its input buffer, whose output reaches the first flop
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set net [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set flop [$iterm getInst]
    [$flop findITerm SE] disconnect
    puts "fault: [$flop getName] SE disconnected"
    break
  }
}
write_db $path
