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
# M5 straps at 5.4 um put at least two pairs in every macro channel. Above
# them the rails alternate on M7, M8 and M9, and each layer's straps are
# spread so that the first and last lie within 2 um of the core edges. M7
# straps every 5.2 um keep the M6 runs short under the register files, which
# draw about 20 W/mm2. M8 and M9 carry no signal, so they take the widest
# strap that the deck allows (2 um) every 4 um. Every fifth M9 strap, 20 um
# apart and so alternating between the rails, is a column of bump pads 40 um
# apart on each rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 4.912 -pitch 10.40 -offset 1.144
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 2.000 -pitch 8.00  -offset 1.775
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 2.000 -pitch 8.00  -offset 2.744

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
