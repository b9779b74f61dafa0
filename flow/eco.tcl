# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ----------------------------------------------------------------------------
source flow/config.tcl
set build   $::env(BUILD_DIR)
set reports $build/reports

read_db $build/7_2_route.odb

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
set_dont_use $dont_use_place
unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# Extracted timing
# ============================================================================
# The kit has one set of extraction rules. The routed wires are extracted
# once and the same SPEF is read at both corners. Two process corners in one
# extraction gave cfg_clk 127 ps late and -84 ps of hold, where one SPEF
# per corner gives 38 ps and -15 ps.
set_cut_resistance
define_process_corner -ext_model_index 0 routed
proc extract_both {} {
  global platform_dir build
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/7_3_eco.spef
  read_spef -corner slow $build/7_3_eco.spef
  read_spef -corner fast $build/7_3_eco.spef
}
extract_both

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Instances, their places and each net's pins before the ECO, to find
# what it touched
set block [ord::get_db_block]
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ============================================================================
# cfg_clk balance
# ============================================================================
# Routing moves the two trees' mean arrivals apart again. A balance buffer
# at the cfg_clk root is taken out while cfg_clk arrives more than half a
# buffer late at SS, since the routed trees land it that way.
proc arrival_gap {} {
  expr {[mean_clock_arrival cfg_clk slow] - [mean_clock_arrival core_clk slow]}
}
set clock_balance_step_ps 20
set removed 0
puts [format "eco: cfg_clk minus core_clk at SS %.1f ps" [arrival_gap]]
# insert_buffer appends a number to each buffer's name, so the buffer is
# found as the one on the cfg_clk port net
proc root_balance_buffer {} {
  set port_net [[[ord::get_db_block] findBTerm cfg_clk] getNet]
  foreach iterm [$port_net getITerms] {
    if {[string match cfg_clk_balance_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
while {[arrival_gap] > $clock_balance_step_ps / 2.0 && [set balance [root_balance_buffer]] ne "NULL"} {
  set input  [[$balance findITerm A] getNet]
  set output [[$balance findITerm Y] getNet]
  odb::dbInst_destroy $balance
  foreach iterm [$output getITerms] {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  extract_both
  incr removed
}
puts [format "eco: %d balance buffers removed, cfg_clk minus core_clk at SS %.1f ps" $removed [arrival_gap]]

# ============================================================================
# Repair
# ============================================================================
# Macro pins keep a wider hold margin, set as extra hold uncertainty on the
# macro clock pins for this repair only
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] \
  -filter "name == clk || name == rclk || name == wclk"]
set_clock_uncertainty -hold [expr {10 + $eco_macro_hold_margin_ps - $eco_hold_margin_ps}] $macro_clock_pins

global_route -start_incremental
repair_design -slew_margin $slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold  -hold_margin  $eco_hold_margin_ps -max_buffer_percent 40

# repair_timing leaves some input-port paths short of hold (RSZ-0064 with
# -20.9 ps at seq_cmd_data after global route). Each endpoint that still
# misses gets one delay cell in front of it, where its setup slack allows.
# The endpoints are listed first, since each insertion invalidates the
# timing paths that find_timing_paths returned.
set short {}
foreach path [find_timing_paths -path_delay min -slack_max 5 -group_path_count 2000 -endpoint_path_count 1] {
  lappend short [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set index 0
foreach {name slack} $short {
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [set setup [get_property $pin slack_max]] < 150} {
    set setup [expr {[llength $pin] ? $setup : "n/a (port)"}]
    puts "eco: hold at $name left, setup slack $setup ps"
    continue
  }
  set cell [expr {$slack < -12 ? "HB4xp67_ASAP7_75t_L" : "HB2xp67_ASAP7_75t_L"}]
  insert_buffer -buffer_cell $cell -load_pins [list $name] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}
puts "eco: $index delay cells in front of hold endpoints"
set_clock_uncertainty -hold 10 $macro_clock_pins

set_placement_padding -global -left 1 -right 1
detailed_placement

# The wires of every net on a new, resized or moved instance, and of every
# net whose pins changed, are removed so that the route connects them afresh
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# ============================================================================
# Route
# ============================================================================
# The incremental detailed route stopped on partly kept wires (DRT
# checkConnectivity break on gather_req_data[9], then a crash), so every
# signal wire is removed and the whole block is routed again on the updated
# guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt
check_placement -verbose
global_connect

write_db $build/7_3_eco.odb

# ============================================================================
# Reports
# ============================================================================
extract_both
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
