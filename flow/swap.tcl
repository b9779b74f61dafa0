# ----------------------------------------------------------------------------
# swap.tcl  Threshold swaps for the last hold and slew misses
# ----------------------------------------------------------------------------
source flow/config.tcl
set build   $::env(BUILD_DIR)
set reports $build/reports

read_db $build/7_3_eco.odb

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc flow/constraints/kva_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_thread_count $::env(THREADS)

# ============================================================================
# Extracted timing
# ============================================================================
set_cut_resistance
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_4_swap.spef
read_spef -corner slow $build/7_4_swap.spef
read_spef -corner fast $build/7_4_swap.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Threshold flavors
# ============================================================================
# The L, R and SL views of a cell have the same size and pins and differ
# only in their threshold implant, so a swap needs no placement or wire
# change. SL is the fastest flavor and R the slowest.
set slower {SL L L R}
set faster {R L L SL}

# Hold is taken to 10 ps, setup to 12 ps and data slew at SS to 300 ps,
# 20 ps inside the 320 ps limit, to cover the difference from sign-off's
# extraction
set swap_hold_margin_ps  10
set swap_setup_target_ps 12
set swap_slew_target_ps  300
set swap_rounds          6

proc flavor_swap {cell order} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavor]} {
    return ""
  }
  if {![dict exists $order $flavor]} {
    return ""
  }
  return $stem[dict get $order $flavor]
}

proc output_pins {cell} {
  get_pins -quiet -of_objects $cell -filter "direction == output"
}

proc worst_pin_slack {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set log [open $reports/swap.txt w]

set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Setup
# ============================================================================
# Each endpoint under the setup target gets the slowest cell of its worst
# path moved to a faster flavor per round. A swap that takes any output of
# the cell under the hold margin, or leaves the endpoint no better, is
# taken back.
set setup_swaps 0
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set late {}
  foreach path [find_timing_paths -path_delay max -slack_max $swap_setup_target_ps -group_path_count 2000 -endpoint_path_count 1] {
    set ranked {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
        lappend ranked [list [get_cells -of_objects $pin] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    lappend late [get_full_name [get_property $path endpoint]] [lsort -real -decreasing -index 1 $ranked]
  }
  puts "swap: setup round $round, [expr {[llength $late] / 2}] endpoints under $swap_setup_target_ps ps of setup"
  if {![llength $late]} {
    break
  }

  set swapped 0
  foreach {endpoint ranked} $late {
    set end_pin [get_pins -quiet $endpoint]
    if {![llength $end_pin]} {
      set end_pin [get_ports $endpoint]
    }
    set before [get_property $end_pin slack_max]
    if {$before >= $swap_setup_target_ps} {
      continue
    }
    foreach candidate $ranked {
      set cell [lindex $candidate 0]
      set new [flavor_swap $cell $faster]
      if {$new eq ""} {
        continue
      }
      set old [get_property $cell ref_name]
      replace_cell $cell $new
      if {[worst_pin_slack [output_pins $cell] slack_min] < $swap_hold_margin_ps
          || [get_property $end_pin slack_max] <= $before} {
        replace_cell $cell $old
        continue
      }
      puts $log [format "setup %s %s %s %s %.1f to %.1f" $endpoint [get_full_name $cell] $old $new \
        $before [get_property $end_pin slack_max]]
      incr swapped
      break
    }
  }
  incr setup_swaps $swapped
  puts "swap: setup round $round, $swapped cells sped up"
  if {!$swapped} {
    break
  }
}

# ============================================================================
# Hold
# ============================================================================
# Each endpoint still within the margin gets one cell of its shortest path
# moved to a slower flavor per round, the cell with the most setup slack
# first. A swap that leaves its cell's outputs under the setup margin is
# taken back.
set hold_swaps 0
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max $swap_hold_margin_ps -group_path_count 10000 -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
        lappend cells [get_cells -of_objects $pin]
      }
    }
    lappend short [get_full_name [get_property $path endpoint]] $cells
  }
  puts "swap: round $round, [expr {[llength $short] / 2}] endpoints under $swap_hold_margin_ps ps of hold"
  if {![llength $short]} {
    break
  }

  set swapped 0
  foreach {endpoint cells} $short {
    set end_pin [get_pins -quiet $endpoint]
    if {[llength $end_pin] && [get_property $end_pin slack_min] >= $swap_hold_margin_ps} {
      continue
    }
    set ranked {}
    foreach cell [lsort -unique $cells] {
      if {[flavor_swap $cell $slower] ne ""} {
        lappend ranked [list $cell [worst_pin_slack [output_pins $cell] slack_max]]
      }
    }
    foreach candidate [lsort -real -decreasing -index 1 $ranked] {
      lassign $candidate cell setup
      if {$setup < $swap_setup_target_ps} {
        break
      }
      set old [get_property $cell ref_name]
      set new [flavor_swap $cell $slower]
      replace_cell $cell $new
      if {[worst_pin_slack [output_pins $cell] slack_max] < $swap_setup_target_ps} {
        replace_cell $cell $old
        continue
      }
      puts $log "hold $endpoint [get_full_name $cell] $old $new"
      incr swapped
      break
    }
  }
  incr hold_swaps $swapped
  puts "swap: round $round, $swapped cells slowed"
  if {!$swapped} {
    break
  }
}

# ============================================================================
# Clock arrival
# ============================================================================
# An endpoint with no data cell left to slow gets an earlier capture clock
# or a later launch clock: the clock driver of the capturing cell moves to a
# faster flavor, or that of the launching register to a slower one. A swap
# is taken back if any pin of a cell on that clock net ends under its hold
# or setup margin, or under its slack before the swap where that was lower.
set clock_pins {CLK clk rclk wclk}

proc clock_driver {cell} {
  global clock_pins
  foreach name $clock_pins {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin]} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver]} {
        return [get_cells -of_objects $driver]
      }
    }
  }
  return ""
}

# Registers and macros below a clock driver, through buffers, inverters
# and clock gates
proc clocked_cells {driver} {
  global clock_pins
  set cells {}
  set net [get_nets -of_objects [output_pins $driver]]
  foreach sink [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $sink]
    if {[regexp {^ICG} [get_property $cell ref_name]]} {
      lappend cells $cell {*}[clocked_cells $cell]
    } elseif {[regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
      lappend cells {*}[clocked_cells $cell]
    } elseif {[get_property $sink lib_pin_name] in $clock_pins} {
      lappend cells $cell
    }
  }
  return $cells
}

proc clocked_slack {driver} {
  global clock_pins
  set hold  1e9
  set setup 1e9
  foreach cell [clocked_cells $driver] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in $clock_pins} {
        continue
      }
      set hold  [expr {min($hold, [worst_pin_slack [list $pin] slack_min])}]
      set setup [expr {min($setup, [worst_pin_slack [list $pin] slack_max])}]
    }
  }
  return [list $hold $setup]
}

# The first driver up the tree from a clocked cell that has a flavor left,
# at most three levels up
proc clock_driver_to_swap {cell order} {
  set driver [clock_driver $cell]
  for {set level 0} {$level < 3 && $driver ne ""} {incr level} {
    if {[flavor_swap $driver $order] ne ""} {
      return $driver
    }
    set input [get_pins -quiet -of_objects $driver -filter "direction == input"]
    set upstream [get_pins -quiet -of_objects [get_nets -of_objects [lindex $input 0]] -filter "direction == output"]
    set driver [expr {[llength $upstream] ? [get_cells -of_objects $upstream] : ""}]
  }
  return ""
}

proc try_clock_swap {driver order} {
  global swap_hold_margin_ps swap_setup_target_ps log
  set new [flavor_swap $driver $order]
  if {$new eq ""} {
    return 0
  }
  set old [get_property $driver ref_name]
  lassign [clocked_slack $driver] hold setup
  replace_cell $driver $new
  lassign [clocked_slack $driver] hold_now setup_now
  if {$hold_now < min($hold, $swap_hold_margin_ps) || $setup_now < min($setup, $swap_setup_target_ps)} {
    replace_cell $driver $old
    return 0
  }
  puts $log [format "clock %s %s %s hold %.1f to %.1f setup %.1f to %.1f" \
    [get_full_name $driver] $old $new $hold $hold_now $setup $setup_now]
  return 1
}

set clock_swaps 0
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max $swap_hold_margin_ps -group_path_count 1000 -endpoint_path_count 1] {
    lappend short [get_property $path endpoint] [get_property $path startpoint]
  }
  set swapped 0
  foreach {end_pin start_pin} $short {
    if {[string first / [get_full_name $end_pin]] < 0 || [get_property $end_pin slack_min] >= $swap_hold_margin_ps} {
      continue
    }
    set capture [clock_driver_to_swap [get_cells -of_objects $end_pin] $faster]
    if {$capture ne "" && [try_clock_swap $capture $faster]} {
      incr swapped
      continue
    }
    if {[string first / [get_full_name $start_pin]] >= 0} {
      set launch [clock_driver_to_swap [get_cells -of_objects $start_pin] $slower]
      if {$launch ne "" && [try_clock_swap $launch $slower]} {
        incr swapped
      }
    }
  }
  incr clock_swaps $swapped
  puts "swap: clock round $round, $swapped clock drivers swapped"
  if {!$swapped} {
    break
  }
}
puts "swap: $clock_swaps clock drivers swapped for hold"

# ============================================================================
# Slew
# ============================================================================
# A data pin over the slew target at SS gets its driver moved to a faster
# flavor, unless that takes any of the driver's fanout under the hold margin.
set slew_swaps 0
set over {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $swap_slew_target_ps} {
    lappend over $pin $slew
  }
}
puts "swap: [expr {[llength $over] / 2}] data pins over $swap_slew_target_ps ps of slew"
foreach {pin slew} $over {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[string first / [get_full_name $driver]] < 0} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    while {[set new [flavor_swap $cell $faster]] ne ""} {
      set old  [get_property $cell ref_name]
      set hold [worst_pin_slack [output_pins $cell] slack_min]
      replace_cell $cell $new
      if {[worst_pin_slack [output_pins $cell] slack_min] < min($hold, $swap_hold_margin_ps)} {
        replace_cell $cell $old
        break
      }
      puts $log "slew [get_full_name $pin] [get_full_name $cell] $old $new"
      incr slew_swaps
      if {[get_property $pin slew_max] <= $swap_slew_target_ps} {
        break
      }
    }
  }
  puts [format "swap: %s slew %.1f ps, now %.1f ps" [get_full_name $pin] $slew [get_property $pin slew_max]]
}
close $log
puts "swap: $setup_swaps cells sped up for setup, $hold_swaps slowed for hold, $slew_swaps drivers sped up for slew"

# Extraction drops the wires' patches from the database, so the final stage
# applies the swaps to the ECO database instead of this one being written
set channel [open $build/7_4_swap.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $masters_before [$inst getName]] && [dict get $masters_before [$inst getName]] ne $master} {
    puts $channel "[$inst getName] $master"
  }
}
close $channel

# ============================================================================
# Reports
# ============================================================================
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
