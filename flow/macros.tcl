# ----------------------------------------------------------------------------
# macros.tcl  Bank array and register-file columns
# ----------------------------------------------------------------------------
set core     [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Round a coordinate up to the next site or row of the core
proc snap {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# The macro pins are 24 nm squares on M4, and the router reaches one only
# along an M4 track through its centre (DRT-0419 on every bank pin, and
# DRT-0255 on the most crowded, in the first detailed route). Each macro is
# lowered by less than one track pitch to put its pins on the tracks.
set m4_tracks   [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_step

proc pin_offset {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  error "macros: [$master getName] has no signal pin on M4"
}

proc place_block {inst x y orient} {
  global dbu track_origin track_step
  set y_dbu [expr {round($y * $dbu)}]
  set y_dbu [expr {$y_dbu - ($y_dbu + [pin_offset [$inst getMaster]] - $track_origin) % $track_step}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] $y_dbu
  $inst setPlacementStatus FIRM
}

set banks    {}
set regfiles {}
foreach name [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
  set inst [$block findInst $name]
  switch [[$inst getMaster] getName] {
    fakeram_256x64     { lappend banks $inst }
    fakeregfile_128x64 { lappend regfiles $inst }
  }
}
if {[llength $banks] != 16 || [llength $regfiles] != 7} {
  error "macros: found [llength $banks] fakeram_256x64 and [llength $regfiles] fakeregfile_128x64, expected 16 and 7"
}

set bank_master    [[lindex $banks 0] getMaster]
set regfile_master [[lindex $regfiles 0] getMaster]
set bank_width     [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height    [expr {[$bank_master getHeight] / double($dbu)}]
set regfile_width  [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]

# ============================================================================
# Bank array
# ============================================================================
# Eight columns in four back-to-back pairs. The west macro of a pair is R0
# with its pins west, the east one MY with its pins east, so every pin edge
# faces a channel. Banks 0 to 7 form the south row, 8 to 15 the north row.
set array_top [expr {$core_ury - $north_strip}]
set row_pitch [expr {[snap [expr {$core_lly + $bank_height}] $core_lly $row_height] - $core_lly}]
set north_row [expr {$core_lly + floor(($array_top - $bank_height - $core_lly) / $row_height) * $row_height}]
set south_row [expr {$north_row - $row_pitch}]
set half_pair [expr {[snap [expr {$core_llx + $bank_width}] $core_llx $site_width] - $core_llx}]

set x [snap [expr {$core_llx + $outer_channel}] $core_llx $site_width]
for {set column 0} {$column < 8} {incr column} {
  set orient [expr {$column % 2 ? "MY" : "R0"}]
  place_block [lindex $banks $column]       $x $south_row $orient
  place_block [lindex $banks $column+8]     $x $north_row $orient
  if {$column % 2 == 0} {
    set x [expr {$x + $half_pair}]
  } elseif {$column < 7} {
    set x [snap [expr {$x + $half_pair + $inner_channel}] $core_llx $site_width]
  } else {
    set x [expr {$x + $half_pair}]
  }
}
set array_east $x

# ============================================================================
# Register-file columns
# ============================================================================
# Two columns against the east edge, top-aligned with the array. The west
# column is MY and the east column R0, so both pin edges face the shared
# channel between them. What is left of the width widens the array's east
# channel, which must keep at least its planned width.
set east_column [expr {$core_llx + floor(($core_urx - $regfile_width - $core_llx) / $site_width) * $site_width}]
set west_column [expr {$core_llx + floor(($east_column - $regfile_channel - $regfile_width - $core_llx) / $site_width) * $site_width}]
if {$west_column - $array_east < $outer_channel - 0.5} {
  error [format "macros: the array's east channel is %.2f um, planned %.2f um" \
    [expr {$west_column - $array_east}] $outer_channel]
}

set slot_pitch [expr {[snap [expr {$core_lly + $regfile_height}] $core_lly $row_height] - $core_lly}]
set top_slot   [expr {$core_lly + floor(($array_top - $regfile_height - $core_lly) / $row_height) * $row_height}]
# The four free-list macros fill the west column; the reference counts and
# the descriptors take the east column.
set free_list [lsearch -all -inline -glob [lmap inst $regfiles { $inst getName }] *u_list*]
if {[llength $free_list] != 4} {
  error "macros: found [llength $free_list] free-list macros, expected 4"
}
set west_slot 0
set east_slot 0
foreach inst $regfiles {
  if {[$inst getName] in $free_list} {
    place_block $inst $west_column [expr {$top_slot - $west_slot * $slot_pitch}] MY
    incr west_slot
  } else {
    place_block $inst $east_column [expr {$top_slot - $east_slot * $slot_pitch}] R0
    incr east_slot
  }
}

puts [format "macros: array %.2f to %.2f um, register files %.2f to %.2f um, core %.2f um wide" \
  $core_llx $array_east $west_column [expr {$east_column + $regfile_width}] $core_urx]
