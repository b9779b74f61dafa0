# ----------------------------------------------------------------------------
# pdn.tcl  Power grid from rails to the M8/M9 mesh
# ----------------------------------------------------------------------------
source flow/config.tcl
set build $::env(BUILD_DIR)

read_db $build/3_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# M5 straps at 5.4 um put at least two pairs in every macro channel, and the
# M8/M9 mesh carries the bump feed. M9 straps of one rail are 40 um apart,
# the pitch of the bump pads modelled over the block.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 9.456 -pitch 20.00 -offset 4.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 8.400 -pitch 20.00 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 18.40 -pitch 40.00 -offset 10.00

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the cut spacing of V6 and V8, so the cut pitch
# is widened on those connections. M7 straps only join M6 to M8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Macro grids
# ============================================================================
# Straps over each macro column land on the macros' M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells $macro_names -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.000
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ============================================================================
# Checks
# ============================================================================
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_pdn.odb
