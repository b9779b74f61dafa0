# ----------------------------------------------------------------------------
# mirror.tcl  Cell mirroring in a process of its own
# ----------------------------------------------------------------------------
# optimize_mirroring settles ties between equal wire lengths in an order set
# by object addresses, which the threaded steps earlier in a stage leave
# different from run to run. It is run on the legal database in a new
# process, where the addresses repeat, and its orientations are applied here.
proc mirror_cells {stage} {
  global build
  set legal   $build/${stage}_legal.odb
  set orients $build/${stage}_orients.txt
  write_db $legal
  exec env MIRROR_IN=$legal MIRROR_OUT=$orients openroad -no_init -exit flow/mirror_cells.tcl >@ stdout 2>@ stderr

  set block   [ord::get_db_block]
  set channel [open $orients]
  set flipped 0
  while {[gets $channel line] >= 0} {
    lassign $line name orient
    set inst [$block findInst $name]
    if {[$inst getOrient] ne $orient} {
      lassign [$inst getLocation] x y
      $inst setOrient $orient
      $inst setLocation $x $y
      incr flipped
    }
  }
  close $channel
  puts "mirror: $flipped instances flipped"
}
