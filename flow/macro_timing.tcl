# ----------------------------------------------------------------------------
# macro_timing.tcl  Macro clock arrival, slack and hold cells at the macros
# ----------------------------------------------------------------------------
# Sourced by report.tcl once the tree is built, in a session with the slow
# and fast corners loaded.
set macro_data_pins  {}
set macro_out_pins   {}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getName] in $macro_clock_names} {
      lappend macro_clock_pins $name
    } elseif {[$iterm isInputSignal]} {
      lappend macro_data_pins $name
    } else {
      lappend macro_out_pins $name
    }
  }
}

proc worst_path_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    return NaN
  }
  return [get_property [lindex $paths 0] slack]
}

# Hold delay cells in front of a macro input, counted back along the chain
proc hold_chain_length {pin_name} {
  set count 0
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(eco_)?hold} [[$driver getInst] getName]]} {
      break
    }
    incr count
    set input [lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set net [$input getNet]
  }
  return $count
}

set hold_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(eco_)?hold} [$inst getName]]} {
    incr hold_cells
  }
}
set macro_hold_cells 0
foreach pin $macro_data_pins {
  incr macro_hold_cells [hold_chain_length $pin]
}

# Clock arrival at each macro against the mean register arrival
set channel [open $reports/${report_stage}_macros.txt w]
puts $channel [format "setup into macros (SS)     %7.1f ps" [worst_path_slack max -to [get_pins $macro_data_pins]]]
puts $channel [format "setup out of macros (SS)   %7.1f ps" [worst_path_slack max -from [get_pins $macro_out_pins]]]
puts $channel [format "hold into macros (FF)      %7.1f ps" [worst_path_slack min -to [get_pins $macro_data_pins]]]
puts $channel [format "hold cells                 %7d" $hold_cells]
puts $channel [format "hold cells at macro inputs %7d" $macro_hold_cells]
puts $channel ""
set mean_slow [mean_clock_arrival core_clk slow]
set mean_fast [mean_clock_arrival core_clk fast]
puts $channel [format "%-46s %10s %10s" "macro clock pin" "SS - mean" "FF - mean"]
foreach pin $macro_clock_pins {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $arrival core_clk]} {
    puts $channel [format "%-46s %10s" $pin "no clock"]
    continue
  }
  puts $channel [format "%-46s %10.1f %10.1f" $pin \
    [expr {[sta::time_sta_ui [dict get $arrival core_clk slow]] - $mean_slow}] \
    [expr {[sta::time_sta_ui [dict get $arrival core_clk fast]] - $mean_fast}]]
}
close $channel

# Free-list loop of the allocator, which keeps 100 ps at SS for the A1 grant
set loop_cells [get_cells -quiet {u_alloc.head_* u_alloc.tail_* free_count* low_free*}]
set channel [open $reports/${report_stage}_macros.txt a]
puts $channel ""
puts $channel [format "free-list loop (SS)        %7.1f ps over %d registers" \
  [worst_path_slack max -to $loop_cells] [llength $loop_cells]]
close $channel
