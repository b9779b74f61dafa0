# ----------------------------------------------------------------------------
# final.tcl  Fill, supply connection and final database
# ----------------------------------------------------------------------------
source flow/config.tcl
set build   $::env(BUILD_DIR)
set reports $build/reports

read_db $build/7_3_eco.odb

# ============================================================================
# Threshold swaps
# ============================================================================
set db    [ord::get_db]
set block [ord::get_db_block]
set swaps 0
set channel [open $build/7_4_swap.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line " "] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
    error "final: no instance $name or master $master for a threshold swap"
  }
  $inst swapMaster [$db findMaster $master]
  incr swaps
}
close $channel
puts "final: $swaps threshold swaps applied"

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
# One extraction read at both corners, as in the ECO
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc flow/constraints/kva_func.sdc
set_cut_resistance
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/final.spef
read_spef -corner slow $reports/final.spef
read_spef -corner fast $reports/final.spef
set report_stage final
source flow/report.tcl
