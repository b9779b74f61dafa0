# ----------------------------------------------------------------------------
# hold.tcl  Slew and hold repair on the routed ECO database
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
set_dont_use $dont_use_place
unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# Extracted timing
# ============================================================================
# The ECO repaired hold before it routed every net again, and the new routes
# left some endpoints short (-17.8 ps at FF after r11's ECO). This round
# repairs on the routed wires and routes only the nets it touched, so the
# other wires and their parasitics stay as extracted.
set_cut_resistance
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_4_hold.spef
read_spef -corner slow $build/7_4_hold.spef
read_spef -corner fast $build/7_4_hold.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set short [llength [find_timing_paths -path_delay min -slack_max $eco_hold_margin_ps -group_path_count 10000 -endpoint_path_count 1]]
puts "hold: $short endpoints within $eco_hold_margin_ps ps at the start"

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
# Repair
# ============================================================================
global_route -start_incremental
repair_design -slew_margin $slew_margin_pct
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 10

# Only the new cells move: every cell placed before is locked around the
# legalization and placed again after it
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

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
puts "hold: [dict size $touched] nets routed again"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/hold_congestion.rpt

# ============================================================================
# Route
# ============================================================================
detailed_route -output_drc $reports/hold_drc.rpt -verbose 1
check_placement -verbose
global_connect

write_db $build/7_4_hold.odb

# ============================================================================
# Reports
# ============================================================================
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_4_hold.spef
read_spef -corner slow $build/7_4_hold.spef
read_spef -corner fast $build/7_4_hold.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
