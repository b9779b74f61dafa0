# ----------------------------------------------------------------------------
# route.tcl  Detailed route and antenna repair
# ----------------------------------------------------------------------------
source flow/config.tcl
set build   $::env(BUILD_DIR)
set reports $build/reports

read_db $build/7_1_groute.odb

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

set_thread_count $::env(THREADS)

# ============================================================================
# Detailed route
# ============================================================================
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set route_options [list \
  -output_drc           $reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose              1]

detailed_route {*}$route_options

# The kit's technology LEF states no antenna rules, so the check finds
# nothing to repair. It runs to keep that on record.
check_antennas -report_file $reports/route_antennas.rpt

write_db $build/7_2_route.odb
