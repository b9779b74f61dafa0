# ----------------------------------------------------------------------------
# gds.tcl  Final DEF and KLayout technology for stream-out
# ----------------------------------------------------------------------------
source flow/config.tcl
set out $::env(BUILD_DIR)/gds
file mkdir $out

read_db $::env(BUILD_DIR)/8_final.odb
write_def $out/kva.def

# ============================================================================
# Technology file
# ============================================================================
# KLayout looks for the LEF files of a technology file relative to the DEF,
# and a via whose LEF it misses is dropped with a warning only. The run-time
# copy names every LEF by its absolute path.
set channel [open $platform_dir/KLayout/asap7.lyt]
set technology [read $channel]
close $channel

set lef_files ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  append lef_files "<lef-files>[file normalize $lef]</lef-files>"
}
if {![regsub {<lef-files>.*</lef-files>} $technology $lef_files technology]} {
  error "no LEF list in $platform_dir/KLayout/asap7.lyt"
}

set channel [open $out/kva.lyt w]
puts -nonewline $channel $technology
close $channel
