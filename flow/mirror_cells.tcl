# ----------------------------------------------------------------------------
# mirror_cells.tcl  Orientations from mirroring a legal database
# ----------------------------------------------------------------------------
read_db $::env(MIRROR_IN)
optimize_mirroring

set channel [open $::env(MIRROR_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel [list [$inst getName] [$inst getOrient]]
}
close $channel
