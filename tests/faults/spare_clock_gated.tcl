# ----------------------------------------------------------------------------
# spare_clock_gated.tcl  Deliberate test bug: spare flop behind a clock gate
# ----------------------------------------------------------------------------
# Moves the clock pin of the first spare flop in build/kva/8_final.odb onto
# the output of a clock gate, in place. The spare check must fail on the
# spare flops' clocks.
set path build/kva/8_final.odb
read_db $path
set block [ord::get_db_block]

set gated ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] connect $gated
    puts "fault: [$inst getName] clocked by [$gated getName]"
    break
  }
}
write_db $path
