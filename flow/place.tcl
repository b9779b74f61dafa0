# ----------------------------------------------------------------------------
# place.tcl  Global placement, scan stitch, repair, detailed placement
# ----------------------------------------------------------------------------
source flow/config.tcl
set build   $::env(BUILD_DIR)
set reports $build/reports

read_db $build/4_pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc flow/constraints/kva_func.sdc
source $platform_dir/setRC.tcl

# The SDC holds scan_en and test_mode by case analysis, which would leave
# their nets unbuffered. The flow frees them, so they are repaired like any
# other net and shift paths are timed at the functional clock.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_thread_count $::env(THREADS)
set_dont_use $dont_use_place
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# Global placement
# ============================================================================
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Spare flops are placed ahead of the stitch, so that they join the chains
source flow/spares.tcl

source flow/stitch.tcl

# Synthesis leaves one tie cell of each kind for the whole block. Each load
# gets its own copy beside it, so no tie net crosses the die.
foreach {cell pin} [concat $tie_high $tie_low] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

# ============================================================================
# Port buffers
# ============================================================================
# Every port that switches gets a buffer of its own beside its pin, so that
# the port's timing does not depend on the logic behind it. They are added
# after the stitch, which moves each scan_out to its gate. Clock ports feed
# their tree's root buffer instead.
buffer_ports -inputs -outputs -buffer_cell $driver_cell

# ============================================================================
# Repair and legalization
# ============================================================================
estimate_parasitics -placement
repair_design -slew_margin $slew_margin_pct

set_placement_padding -global -left 1 -right 1
detailed_placement
source flow/mirror.tcl
mirror_cells 5_place
check_placement -verbose
global_connect

write_db $build/5_place.odb

# ============================================================================
# Reports
# ============================================================================
# Reports time mode func as sign-off reads it, with the case analysis back
read_sdc flow/constraints/kva_func.sdc
estimate_parasitics -placement
source flow/report.tcl
