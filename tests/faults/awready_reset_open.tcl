# ----------------------------------------------------------------------------
# awready_reset_open.tcl  Deliberate test bug: axi_awready flop reset open
# ----------------------------------------------------------------------------
# Disconnects the RESETN pin of the flop behind axi_awready in
# build/kva/8_final.odb, in place. The flop then never leaves the unknown
# state, so the four-state reset simulation must fail on axi_awready.
set path build/kva/8_final.odb
read_db $path
set block [ord::get_db_block]

# Back from the port through buffers and inverters
set net [[$block findBTerm axi_awready] getNet]
set flop ""
while {$flop eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "fault: no flop drives axi_awready"
  }
  if {[string match DFFASRHQN* [[$driver getMaster] getName]]} {
    set flop $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}

[$flop findITerm RESETN] disconnect
puts "fault: [$flop getName] RESETN open"
write_db $path
