# ----------------------------------------------------------------------------
# cfg_leaf_delay.tcl  Deliberate test bug: cfg_clk leaf as a delay cell
# ----------------------------------------------------------------------------
# Swaps the cfg_clk tree buffer that drives the most register clock pins in
# build/kva/8_final.odb for a hold delay cell, in place. Its registers then
# see the clock late, so the final check must fail on the cfg_clk skew.
set path build/kva/8_final.odb
read_db $path
set block [ord::get_db_block]

proc root_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] findMTerm A] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaf  ""
set sinks 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  if {$count > $sinks && [root_port $net] eq "cfg_clk"} {
    set leaf  $inst
    set sinks $count
  }
}

set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
puts "fault: [$leaf getName] ([[$leaf getMaster] getName], $sinks registers) swapped for [$delay getName]"
$leaf swapMaster $delay
write_db $path
