# ----------------------------------------------------------------------------
# groute.tcl  Global route, repair and antenna diodes
# ----------------------------------------------------------------------------
source flow/config.tcl
set build   $::env(BUILD_DIR)
set reports $build/reports

read_db $build/6_cts.odb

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

# ============================================================================
# Global route
# ============================================================================
# Signals stay on M2 to M7, and the clock nets on M4 to M7. Only the
# resistance-aware router keeps clock nets to their layers: without it 442
# of 1,379 clock nets ran partly on M2 and M3, macro clock wires of 160 um
# among them.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

global_route -resistance_aware \
  -congestion_iterations 50 \
  -congestion_report_file $reports/groute_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Repair on routed wire estimates
# ============================================================================
global_route -start_incremental
repair_design -slew_margin $slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold  -hold_margin  $hold_margin_ps  -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt

check_placement -verbose
global_connect

write_db $build/7_1_groute.odb

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -global_routing
set report_stage groute
source flow/report.tcl
