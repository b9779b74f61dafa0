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

# Hold is taken to 10 ps and data slew at SS to 300 ps, 20 ps inside the
# 320 ps limit, to cover the difference from sign-off's extraction
set swap_hold_margin_ps 10
set swap_slew_target_ps 300
set swap_rounds         6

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
      if {$setup < $setup_margin_ps} {
        break
      }
      set old [get_property $cell ref_name]
      set new [flavor_swap $cell $slower]
      replace_cell $cell $new
      if {[worst_pin_slack [output_pins $cell] slack_max] < $setup_margin_ps} {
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
puts "swap: $hold_swaps cells slowed for hold, $slew_swaps drivers sped up for slew"

write_db $build/7_4_swap.odb

# ============================================================================
# Reports
# ============================================================================
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
