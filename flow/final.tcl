# ----------------------------------------------------------------------------
# final.tcl  Fill, supply connection and final database
# ----------------------------------------------------------------------------
source flow/config.tcl
set build   $::env(BUILD_DIR)
set reports $build/reports

read_db $build/7_3_eco.odb

# ============================================================================
# Fill
# ============================================================================
# Decaps first, then plain fillers close the remaining gaps in every row.
# The placer fills beside each threshold flavor with cells of that flavor.
set fill_cells {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db  $build/8_final.odb
write_def $build/8_final.def

# ============================================================================
# Reports
# ============================================================================
foreach lib $slow_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc flow/constraints/kva_func.sdc
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set report_stage final
source flow/report.tcl
