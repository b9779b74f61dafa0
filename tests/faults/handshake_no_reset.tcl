# ----------------------------------------------------------------------------
# handshake_no_reset.tcl  Deliberate test bug: axi_awready flop without reset
# ----------------------------------------------------------------------------
# Moves the RESETN pin of the flop behind axi_awready in build/kva/5_place.odb
# onto its tied-high SETN net, in place. The flop then starts unknown and is
# not cleared by cfg_rst_n, so the four-state reset simulation must fail on
# axi_awready.
set path build/kva/5_place.odb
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

[$flop findITerm RESETN] connect [[$flop findITerm SETN] getNet]
puts "fault: [$flop getName] RESETN tied high"
write_db $path
