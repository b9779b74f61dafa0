# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins and taps
# ----------------------------------------------------------------------------
source flow/config.tcl
set build $::env(BUILD_DIR)

read_db $build/2_scan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================
# The outline was set at RTL freeze from the synthesized cell area with scan
# plus the macro area at 47% starting utilization, on a 1.3:1 rectangle with
# the long edge south, widened to the bank array, its five channels and the
# two register-file columns. It is frozen with the limits, so a later RTL
# change keeps it, and the starting utilization is reported against it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width  $frozen_core_width
set core_height $frozen_core_height
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, aspect %.3f, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Macros and pins
# ============================================================================
source flow/macros.tcl
source flow/pins.tcl

# ============================================================================
# Taps and keep-outs
# ============================================================================
# Rows within the halo of a macro are cut, which keeps cells off the macro
# pin edges and out of the slivers between the bank rows.
tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

report_design_area
write_db $build/3_floorplan.odb
