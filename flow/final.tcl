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
# Decaps first, then plain fillers close the remaining gaps in every row
set fill_cells {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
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
