# ----------------------------------------------------------------------------
# report.tcl  Timing, size, congestion and picture of a placed stage
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {![info exists report_stage]} {
  set report_stage place
}

# ============================================================================
# Timing
# ============================================================================
# Func mode with scan flops, clock gates, derates and uncertainty as the SDC
# sets them, on ideal clocks before the tree and propagated after it
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${report_stage}_setup_paths.txt
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format end -digits 1 > $reports/${report_stage}_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${report_stage}_hold_paths.txt
report_tns -digits 1 > $reports/${report_stage}_summary.txt
report_wns -digits 1 >> $reports/${report_stage}_summary.txt
report_worst_slack -max -digits 1 >> $reports/${report_stage}_summary.txt
report_worst_slack -min -digits 1 >> $reports/${report_stage}_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${report_stage}_electrical.txt
check_setup -verbose > $reports/${report_stage}_check_setup.txt

# Macro clocks, slack at the macros and the free-list loop, once the tree is
# built and both corners are loaded
if {$report_stage ni {place}} {
  source flow/macro_timing.tcl
}

# Worst slack and endpoints within 100 ps, grouped by the units at both ends
proc unit_of {pin} {
  set name [get_full_name $pin]
  foreach {pattern unit} {
    {^g_lane\\?\[([0-9]+)\\?\]}  lane
    {^g_bank\\?\[([0-9]+)\\?\]}  bank
    {^u_seq_cmd}                 seq_cmd
    {^u_alloc}                   alloc
    {^u_cfg}                     cfg
    {^u_(core|cfg)_reset}        reset
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return [expr {[string first / $name] < 0 ? "port" : "top"}]
}

set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 100] {
  set key   "[unit_of [get_property $path_end startpoint]] -> [unit_of [get_property $path_end endpoint]]"
  set slack [get_property $path_end slack]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      [expr {[dict exists $worst $key] ? [lindex [dict get $worst $key] 3] + 1 : 1}]]
  } else {
    dict set worst $key [lreplace [dict get $worst $key] 3 3 [expr {[lindex [dict get $worst $key] 3] + 1}]]
  }
}
set channel [open $reports/${report_stage}_units.txt w]
puts $channel [format "%-22s %9s %9s  %s" "start -> end" "wns (ps)" "< 100 ps" "worst path"]
foreach {key entry} [lsort -real -index {1 0} -stride 2 $worst] {
  lassign $entry slack start end count
  puts $channel [format "%-22s %9.1f %9d  %s -> %s" $key $slack $count $start $end]
}
close $channel

# ============================================================================
# CI checks
# ============================================================================
# Every endpoint constrained, every register clocked, no loop, and every
# supply pin on its net and the grid
set failures {}
foreach {item option} {
  unconstrained_endpoints -unconstrained_endpoints
  unclocked_registers     -no_clock
  combinational_loops     -loops
} {
  check_setup $option > $reports/${report_stage}_check_$item.txt
  if {[file size $reports/${report_stage}_check_$item.txt] > 0} {
    lappend failures $item
  }
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "unconnected_supply_pins $unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid_$net $message"
  }
}

set channel [open $reports/${report_stage}_ci.txt w]
foreach failure $failures {
  puts $channel "FAIL $failure"
}
puts $channel [expr {[llength $failures] ? "CI FAIL" : "CI PASS"}]
close $channel

# ============================================================================
# Size
# ============================================================================
# Instances are counted as standard cells without taps, end caps and fill
set cells  0
set area   0.0
set slvt   0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set channel [open $reports/${report_stage}_size.txt w]
puts $channel [format "standard cells   %d" $cells]
puts $channel [format "macros           %d" $macros]
puts $channel [format "cell area        %.1f um2" $area]
puts $channel [format "slvt share       %.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $channel [format "core             %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
close $channel
report_design_area >> $reports/${report_stage}_size.txt

# ============================================================================
# Congestion
# ============================================================================
# A routed stage has its own global route, so only placed stages get one here
if {$report_stage in {place cts}} {
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route -allow_congestion -congestion_report_file $reports/${report_stage}_congestion.rpt -verbose
}

# ============================================================================
# Picture
# ============================================================================
set channel [open $reports/${report_stage}_boxes.txt w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $channel "[expr {[$master isBlock] ? "macro" : "cell"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $channel "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $channel
exec klayout -zz -r flow/picture.py -rd boxes=$reports/${report_stage}_boxes.txt \
  -rd png=$reports/place.png -rd width=900 -rd height=660
