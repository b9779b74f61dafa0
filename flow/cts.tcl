# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, macro clocks and timing repair
# ----------------------------------------------------------------------------
source flow/config.tcl
set build   $::env(BUILD_DIR)
set reports $build/reports

read_db $build/5_place.odb

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_sdc flow/constraints/kva_func.sdc
source $platform_dir/setRC.tcl

# The platform's clock wire estimate is M2-like, about 2.5 times the
# resistance of the M5 and M6 wires that the tree is routed on
set_wire_rc -clock -layer M5

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_thread_count $::env(THREADS)
set_dont_use $dont_use_place
unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# Macro clock pins off the tree
# ============================================================================
# The tree builder puts the 23 macros on a tree of their own, which clocks
# them apart from the registers that feed and read them. Their clock pins are
# taken off the net here and hung on register leaves once the tree is built.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_names} {
      lappend macro_clock_pins $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off: [expr {[llength $macro_clock_pins] / 2}]"

# ============================================================================
# Clock trees
# ============================================================================
clock_tree_synthesis \
  -root_buf         $clock_root_buffer \
  -buf_list         $clock_buffers \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

set_propagated_clock [all_clocks]

# ============================================================================
# Macro clock pins on leaf drivers of their own
# ============================================================================
# Each macro clock pin gets a buffer of its own, fed from the tree two
# levels above the ungated leaf driver nearest to the pin. A leaf shared by a
# macro clock pin and registers missed the clock-pin slew limit, and it
# clocked the macros 10 to 54 ps after the mean register arrival, which cost
# a hold delay cell on most write-data pins. A BUFx4 fed one level up still
# landed the macros 28 to 77 ps late, since it takes 100 ps to drive the
# 25 fF of a macro clock pin at SS. A leaf-size buffer fed two levels up
# lands the macro clock about one buffer ahead of the registers around it,
# within the setup slack into the macros.
proc ungated_leaves {port} {
  set leaves {}
  set front [list [[ord::get_db_block] findNet $port]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set feeds_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend front [$out getNet]
          }
        }
      } elseif {[$master isSequential] && ![string match {ICG*} [$master getName]]} {
        set feeds_register 1
      }
    }
    if {$feeds_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

set core_leaves {}
foreach net [ungated_leaves core_clk] {
  set driver [net_driver $net]
  if {$driver ne "" && [[[$driver getInst] getMaster] getName] ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend core_leaves [list $net $driver {*}[[$driver getInst] getLocation]]
  }
}
puts "ungated core_clk leaves: [llength $core_leaves]"

set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach {iterm old_net} $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e12
  foreach leaf $core_leaves {
    lassign $leaf net driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[[$best getInst] findITerm A] getNet]
  set upper  [net_driver $parent]
  if {$upper ne "" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
    set parent [[[$upper getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
  set net    [odb::dbNet_create $block macro_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%-45s %-5s on %-24s fed from %-30s %6.1f um" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$parent getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}

# ============================================================================
# Timing after the tree
# ============================================================================
# The SDC is read again with the tree in place, so port delays count from the
# registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc flow/constraints/kva_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# ============================================================================
# cfg_clk balanced to core_clk
# ============================================================================
# The configuration tree is far smaller than the core tree, so it arrives
# early. Buffers at its root bring its mean arrival to within half a buffer
# of core_clk's at the slow corner, so paths between the clocks see no skew.
proc arrival_gap {} {
  expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}
}

set cfg_root [[[$block findBTerm cfg_clk] getNet] getName]
set dbu [$block getDbUnitsPerMicron]
set cfg_port [[$block findBTerm cfg_clk] getBBox]
set cfg_location [list [expr {[$cfg_port xCenter] / double($dbu)}] [expr {[$cfg_port yMin] / double($dbu) - 3.0}]]
set added 0
while {[arrival_gap] > $clock_balance_step_ps / 2.0 && $added < 20} {
  insert_buffer -buffer_cell $clock_balance_buffer -net $cfg_root -location $cfg_location \
    -buffer_name cfg_clk_balance_$added -net_name cfg_clk_balance_net
  incr added
  estimate_parasitics -placement
}
puts [format "cfg_clk balance buffers: %d, core_clk minus cfg_clk at slow: %.1f ps" $added [arrival_gap]]

detailed_placement
estimate_parasitics -placement

# The mean arrival moved, so the port delays are set again
read_sdc flow/constraints/kva_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# ============================================================================
# Macro clock feed points
# ============================================================================
# A macro clocked with the registers around it needs a delay cell on nearly
# every write-data pin, since its inputs hold for 50 ps and the write data
# leaves a register through one gate. Each macro clock buffer is moved up
# the tree to the feed net that gives the macro the best worst hold slack at
# FF, up to a goal, while every setup slack at its pins keeps a reserve for
# routing at SS. Among feeds at the goal the one with most setup is taken.
# The early macro clock is a stated useful skew.
proc macro_clock_score {inst} {
  global macro_clock_names macro_setup_reserve_ps a1_edit_macros a1_macro_setup_reserve_ps macro_hold_goal_ps
  set reserve $macro_setup_reserve_ps
  foreach pattern $a1_edit_macros {
    if {[string match $pattern [$inst getName]]} {
      set reserve $a1_macro_setup_reserve_ps
    }
  }
  set hold  1e9
  set setup 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin lib_pin_name] in $macro_clock_names} {
      continue
    }
    set pin_hold  [get_property $pin slack_min]
    set pin_setup [get_property $pin slack_max]
    if {$pin_hold ne "" && $pin_hold < $hold} {
      set hold $pin_hold
    }
    if {$pin_setup ne "" && $pin_setup < $setup} {
      set setup $pin_setup
    }
  }
  set score [expr {$setup >= $reserve ? min($hold, $macro_hold_goal_ps) : -1e9}]
  return [list $score $hold $setup]
}

# The buffer sits at the driver of its feed net, so that the upper tree net
# takes one input pin and no wire across the block. Hung at the macro from
# nets near the root, 14 buffers slowed the ungated registers by 40 ps.
proc hang_macro_buffer {buffer net} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  set driver [net_driver $net]
  if {$driver ne ""} {
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
  }
}

proc feed_candidates {net} {
  set nets [list $net]
  while {[set driver [net_driver $net]] ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

# Every buffer is tried at the same level at once, since one estimate of
# the whole block takes half a minute
set root_net [[$block findBTerm core_clk] getNet]
set feeds [dict create]
foreach buffer [$block getInsts] {
  if {![string match macro_clock_buffer_* [$buffer getName]]} {
    continue
  }
  set candidates {}
  foreach net [feed_candidates [[$buffer findITerm A] getNet]] {
    if {$net ne $root_net} {
      lappend candidates $net
    }
  }
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro [$iterm getInst]
    }
  }
  dict set feeds $buffer [list $macro $candidates]
}

set levels [tcl::mathfunc::max {*}[lmap {buffer feed} $feeds { llength [lindex $feed 1] }]]
set tried [dict create]
for {set level 0} {$level < $levels} {incr level} {
  dict for {buffer feed} $feeds {
    lassign $feed macro candidates
    hang_macro_buffer $buffer [lindex $candidates [expr {min($level, [llength $candidates] - 1)}]]
  }
  estimate_parasitics -placement
  dict for {buffer feed} $feeds {
    dict lappend tried $buffer [macro_clock_score [lindex $feed 0]]
  }
}

dict for {buffer feed} $feeds {
  lassign $feed macro candidates
  set scores [dict get $tried $buffer]
  set best 0
  for {set level 1} {$level < [llength $candidates]} {incr level} {
    lassign [lindex $scores $level] score hold setup
    lassign [lindex $scores $best] best_score best_hold best_setup
    if {$score > $best_score || ($score == $best_score && $setup > $best_setup)} {
      set best $level
    }
  }
  hang_macro_buffer $buffer [lindex $candidates $best]
  puts [format "macro clock %-22s level %d up %-32s hold %6.1f setup %6.1f ps (first feed %6.1f %6.1f)" \
    [$buffer getName] [expr {$best + 2}] [[lindex $candidates $best] getName] \
    {*}[lrange [lindex $scores $best] 1 2] {*}[lrange [lindex $scores 0] 1 2]]
}
estimate_parasitics -placement

read_sdc flow/constraints/kva_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# ============================================================================
# Timing repair at both corners
# ============================================================================
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin $slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold  -hold_margin  $hold_margin_ps  -max_buffer_percent 40

detailed_placement
source flow/mirror.tcl
mirror_cells 6_cts
check_placement -verbose
global_connect

write_db $build/6_cts.odb

# ============================================================================
# Reports
# ============================================================================
read_sdc flow/constraints/kva_func.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
set report_stage cts
source flow/report.tcl
