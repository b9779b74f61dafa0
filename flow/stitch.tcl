# ----------------------------------------------------------------------------
# stitch.tcl  Scan chains ordered by placement
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Follow a clock net back through gates and buffers to its port
proc clock_source {net} {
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
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  global block
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_qn"]
    $pin connect $net
  }
  return $net
}

# ============================================================================
# Flops by clock domain
# ============================================================================
set domains [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  # Timing-driven placement may have resized some scan flops already
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    error "stitch: [$inst getName] is clocked from '$source'"
  }
  lassign [$inst getLocation] x y
  set leaf [[[$inst findITerm CLK] getNet] getName]
  dict lappend domains $source [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $leaf]
}

# ============================================================================
# Chain order
# ============================================================================
# A domain is cut into vertical stripes of equal flop count, one a chain. Each
# chain runs down the west half of its stripe and back up the east half in
# bands of 10 um, so it starts and ends near the north edge.
#
# Flops behind one clock gate then follow each other, in the order of the
# gate's first flop. A gated branch arrives up to 120 ps apart from the free
# tree at the fast corner, and each shift path between the two needed about
# three hold cells (1,876 of 2,092 SI hold chains in the first tree).
set band 10.0

proc stripe_order {flops} {
  global band
  set flops  [lsort -real -index 1 $flops]
  set middle [expr {[llength $flops] / 2}]
  set west   [lrange $flops 0 [expr {$middle - 1}]]
  set east   [lrange $flops $middle end]
  set ordered {}
  foreach half [list $west $east] direction {-1 1} {
    set keyed {}
    foreach flop $half {
      lassign $flop inst x y leaf
      set row [expr {int(floor($direction * $y / $band))}]
      set across [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $across $inst $leaf]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend ordered [lrange $entry 2 3]
    }
  }

  set rank [dict create]
  foreach entry $ordered {
    lassign $entry inst leaf
    if {![dict exists $rank $leaf]} {
      dict set rank $leaf [dict size $rank]
    }
  }
  set grouped [lsort -integer -index 0 [lmap entry $ordered { list [dict get $rank [lindex $entry 1]] [lindex $entry 0] }]]
  return [lmap entry $grouped { lindex $entry 1 }]
}

set chains {}
foreach {source count} [list core_clk $core_chains cfg_clk $cfg_chains] {
  set flops [lsort -real -index 1 [dict get $domains $source]]
  set total [llength $flops]
  set start 0
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set end [expr {($stripe + 1) * $total / $count}]
    lappend chains [stripe_order [lrange $flops $start [expr {$end - 1}]]]
    set start $end
  }
}

# ============================================================================
# Connections
# ============================================================================
# scan_out is tied low in the RTL. The tie and its buffer are removed once the
# port is moved to the gate after the last flop of its chain. The gate holds
# scan_out low in functional mode, since the last flop holds data that no
# reset clears and the port must not show it.
set report      [open $build/reports/scan_chains.txt w]
set scan_enable [[$block findBTerm scan_en] getNet]
set and_master  [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
  set chain    [lindex $chains $chain_index]
  set previous [port_net "scan_in\[$chain_index\]"]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  set port     [$block findBTerm "scan_out\[$chain_index\]"]
  set tied_net [$port getNet]
  set gate     [odb::dbInst_create $block $and_master "scan_out_gate_$chain_index"]
  set gated    [odb::dbNet_create $block "scan_out_gated_$chain_index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  set pin_box  [[lindex [$port getBPins] 0] getBBox]
  set core     [$block getCoreArea]
  set gate_x   [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set gate_y   [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 2 * $dbu)}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  $port disconnect
  $port connect $gated
  while {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
    set driver ""
    set loads  0
    foreach iterm [$tied_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }] 0]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied_net
    set tied_net [expr {$input eq "" ? "NULL" : $input}]
  }

  puts $report "chain $chain_index [llength $chain] [expr {$chain_index < $core_chains ? "core_clk" : "cfg_clk"}]"
  foreach flop $chain {
    puts $report "  [$flop getName]"
  }
}
close $report
puts "stitch: [join [lmap chain $chains { llength $chain }] { }] flops in [llength $chains] chains"
