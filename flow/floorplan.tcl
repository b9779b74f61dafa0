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
# Core area is the synthesized cell area with scan plus the macro area at the
# starting utilization, on a 1.3:1 rectangle with the long edge south.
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
set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width  [expr {$core_height * $aspect_ratio}]

# The bank array with its five channels and the two register-file columns
# set the least core width. A narrower rectangle is widened at the same area,
# so the utilization holds and the aspect ratio gives way.
set bank_width    [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($dbu)}]
set regfile_width [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getWidth] / double($dbu)}]
set array_width   [expr {8 * $bank_width + 2 * $outer_channel + 3 * $inner_channel \
  + 2 * $regfile_width + $regfile_channel + 1.0}]
if {$core_width < $array_width} {
  puts [format "floorplan: %.2f um at aspect %.2f is narrower than the macros' %.2f um" \
    $core_width $aspect_ratio $array_width]
  set core_width  $array_width
  set core_height [expr {$core_area / $core_width}]
}

# Snap to whole sites and rows
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, aspect %.3f" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}]]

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
