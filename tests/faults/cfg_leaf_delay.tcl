# ----------------------------------------------------------------------------
# cfg_leaf_delay.tcl  Deliberate test bug: cfg_clk register behind delay cells
# ----------------------------------------------------------------------------
# Puts three hold delay cells between a cfg_clk leaf and one of its registers
# in build/kva/8_final.odb. That register then sees the clock about 250 ps
# late at SS, beyond the final check's bound on the cfg_clk arrival.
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

# First register clock pin on a cfg_clk leaf
set victim ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [root_port [$clock getNet]] eq "cfg_clk"} {
    set victim $clock
    break
  }
}

set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set net   [$victim getNet]
lassign [[$victim getInst] getLocation] x y
foreach index {0 1 2} {
  set cell [odb::dbInst_create $block $delay fault_cfg_delay_$index]
  set out  [odb::dbNet_create $block fault_cfg_delay_net_$index]
  $out setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $out
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net $out
}
$victim connect $net
puts "fault: [[$victim getInst] getName] clocked through three [$delay getName]"
write_db $path
