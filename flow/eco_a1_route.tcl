# ----------------------------------------------------------------------------
# eco_a1_route.tcl  Route of the A1 nets with every other wire held
# ----------------------------------------------------------------------------
source flow/config.tcl
set out     $::env(A1_BUILD)/eco
set reports $::env(A1_BUILD)/reports

# ============================================================================
# Pin access inside M1
# ============================================================================
# The router drops a pin's V1 via on a track and lets its M1 enclosure
# (0.018 x 0.022 um) overhang the pin's end or a 0.018 um tab, which adds
# M1. Spare outputs that A0 left open are therefore seen here with only
# their vertical 0.018 um strips, shortened by half the enclosure at each
# end, so that any via the router picks lies inside A0's M1. The copies are
# read by this session alone.
set access [dict create]
set channel [open $out/pin_access.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line ne ""} {
    lassign [split $line "\t"] master pin
    dict lappend access $master $pin
  }
}
close $channel

proc strip_pins {master text pins} {
  set lines {}
  set inside 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set inside [expr {$name in $pins}]
      set kept 0
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name in $pins} {
      if {!$kept} {
        error "eco_a1_route: $master $name has no upright M1 strip"
      }
      set inside 0
    } elseif {$inside && [regexp {^(\s*)RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $line -> indent x0 y0 x1 y1]} {
      if {abs(($x1 - $x0) - 0.018) > 1e-6 || $y1 - $y0 < 0.022 + 0.018} {
        continue
      }
      set line [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x0 [expr {$y0 + 0.011}] $x1 [expr {$y1 - 0.011}]]
      incr kept
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

set lefs {}
foreach lef $cell_lefs {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set changed_lef 0
  dict for {master pins} $access {
    set start [string first "MACRO $master\n" $text]
    set end   [string first "END $master\n" $text $start]
    if {$start < 0 || $end < 0} {
      continue
    }
    set text [string replace $text $start [expr {$end - 1}] [strip_pins $master [string range $text $start [expr {$end - 1}]] $pins]]
    set changed_lef 1
    dict unset access $master
  }
  if {$changed_lef} {
    set lef $out/[file tail $lef]
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
  }
  lappend lefs $lef
}
if {[dict size $access]} {
  error "eco_a1_route: no LEF macro for [dict keys $access]"
}

# The detailed router crashes on a routed block read from the database, so
# this scratch session starts from the patched DEF
read_lef $tech_lef
foreach lef [concat $lefs $macro_lefs] {
  read_lef $lef
}
read_def $out/patched.def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set channel [open $out/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set changed $name 1
}
close $channel

# ============================================================================
# Held wires
# ============================================================================
# The router moves any regular wire that is in its way, so every net but
# the changed ones becomes special, with each shape of its wire as a special
# wire shape. A via's origin is its shape less the via's own offset.
set held   0
set shapes 0
set walk   [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set step   [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_a1_route: $held nets held as $shapes special shapes, [dict size $changed] nets to route"

# ============================================================================
# A0 vias kept
# ============================================================================
# A pin with A0 vias leaves its net here, and a block pin on each via's M2
# enclosure takes its place. The splice puts the vias back, so the new
# wiring starts on M2 and M1 stays as in A0.
set m2      [[$block getTech] findLayer M2]
set bterms  [dict create]
set stubs   [open $out/stubs.txt w]
set channel [open $out/pin_vias.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] inst_name pin x y via_name
  set key [list $inst_name $pin]
  if {![dict exists $bterms $key]} {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net   [$iterm getNet]
    $iterm disconnect
    set bterm [odb::dbBTerm_create $net eco_a1_stub_[dict size $bterms]]
    $bterm setSigType SIGNAL
    $bterm setIoType INOUT
    dict set bterms $key $bterm
  }
  set bterm [dict get $bterms $key]
  set via   [[$block getTech] findVia $via_name]
  set bpin  [odb::dbBPin_create $bterm]
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m2} {
      odb::dbBox_create $bpin $m2 [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
  $bpin setPlacementStatus FIRM
  puts $stubs [join [list [[$bterm getNet] getName] $x $y $via_name] "\t"]
}
close $channel
close $stubs
puts "eco_a1_route: [dict size $bterms] pins reached on their A0 vias"

# ============================================================================
# Corner keep-outs
# ============================================================================
# The router does not see the convex corners of held wires, so a route
# that breaks a corner spacing to one is run again with a keep-out in that
# corner. The keep-outs found by earlier runs are read here.
# Corner spacing of M2 and M3 in the kit's LEF, 0.020 um
set corner_limit [dict create M2 [expr {round(0.020 * $dbu)}] M3 [expr {round(0.020 * $dbu)}]]
set keepouts $out/corner_keepouts.txt
if {[file exists $keepouts]} {
  set channel [open $keepouts]
  set blocked 0
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line ne ""} {
      lassign $line layer x0 y0 x1 y1
      odb::dbObstruction_create $block [[$block getTech] findLayer $layer] $x0 $y0 $x1 $y1
      incr blocked
    }
  }
  close $channel
  puts "eco_a1_route: $blocked corner keep-outs"
}

# ============================================================================
# Route
# ============================================================================
set_thread_count 4
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -allow_congestion -congestion_report_file $reports/eco_a1_congestion.rpt
detailed_route -output_drc $reports/eco_a1_drc.rpt -verbose 1

set open {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open]} {
  error "eco_a1_route: nets left without wires: $open"
}

write_def $out/routed.def

# ============================================================================
# Corner spacing to held wires
# ============================================================================
# Boxes on the checked layers of a via at a point
proc via_boxes {via x y} {
  global corner_limit
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [dict exists $corner_limit [$layer getName]]} {
      lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                           [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# New shapes, bucketed by micron
set new {}
dict for {name flag} $changed {
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        foreach item [via_boxes $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]] {
          lappend new [list $name {*}$item]
        }
      } elseif {[dict exists $corner_limit [[$shape getTechLayer] getName]]} {
        lappend new [list $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
set buckets [dict create]
foreach item $new {
  lassign $item name layer x0 y0 x1 y1
  set limit [dict get $corner_limit $layer]
  for {set bx [expr {($x0 - $limit) / $dbu}]} {$bx <= ($x1 + $limit) / $dbu} {incr bx} {
    for {set by [expr {($y0 - $limit) / $dbu}]} {$by <= ($y1 + $limit) / $dbu} {incr by} {
      dict lappend buckets "$layer $bx $by" $item
    }
  }
}

# Held shapes and the A0 vias' M2 against them. Two boxes whose
# projections do not overlap meet corner to corner, and closer than the
# limit is a violation. The keep-out fills the quarter disc of the limit's
# radius outside the held corner, as a staircase of boxes.
set violations {}
set corners [dict create]
proc check_corners {owner item} {
  global buckets corner_limit violations corners dbu
  lassign $item layer x0 y0 x1 y1
  set limit [dict get $corner_limit $layer]
  set seen {}
  for {set bx [expr {$x0 / $dbu}]} {$bx <= $x1 / $dbu} {incr bx} {
    for {set by [expr {$y0 / $dbu}]} {$by <= $y1 / $dbu} {incr by} {
      if {![dict exists $buckets "$layer $bx $by"]} {
        continue
      }
      foreach other [dict get $buckets "$layer $bx $by"] {
        lassign $other name - a0 b0 a1 b1
        if {$name eq $owner || $other in $seen} {
          continue
        }
        lappend seen $other
        set dx [expr {max($a0 - $x1, $x0 - $a1)}]
        set dy [expr {max($b0 - $y1, $y0 - $b1)}]
        if {$dx < 0 || $dy < 0 || $dx * $dx + $dy * $dy >= $limit * $limit} {
          continue
        }
        set cx [expr {$a0 >= $x1 ? $x1 : $x0}]
        set cy [expr {$b0 >= $y1 ? $y1 : $y0}]
        set sx [expr {$a0 >= $x1 ? 1 : -1}]
        set sy [expr {$b0 >= $y1 ? 1 : -1}]
        lappend violations [format "%s %s and %s at %.3f %.3f um" $layer $owner $name \
          [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
        dict set corners "$layer $cx $cy $sx $sy" 1
      }
    }
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set box   [$via getBBox]
        set items [via_boxes $via [expr {[$sbox xMin] - [$box xMin]}] [expr {[$sbox yMin] - [$box yMin]}]]
      } elseif {[dict exists $corner_limit [[$sbox getTechLayer] getName]]} {
        set items [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      } else {
        continue
      }
      foreach item $items {
        check_corners [$net getName] $item
      }
    }
  }
}
dict for {key bterm} $bterms {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check_corners [[$bterm getNet] getName] [list M2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach line $violations {
  puts "eco_a1_route: corner spacing $line"
}

# A staircase under the arc of radius 20 (units of the limit)
set stairs {{20 9} {18 13} {16 15} {15 16} {13 18} {9 20}}
set channel [open $keepouts a]
dict for {key flag} $corners {
  lassign $key layer cx cy sx sy
  set limit [dict get $corner_limit $layer]
  foreach stair $stairs {
    lassign $stair ax ay
    set ex [expr {$cx + $sx * $ax * $limit / 20}]
    set ey [expr {$cy + $sy * $ay * $limit / 20}]
    puts $channel [list $layer [expr {min($cx, $ex)}] [expr {min($cy, $ey)}] [expr {max($cx, $ex)}] [expr {max($cy, $ey)}]]
  }
}
close $channel
puts "eco_a1_route: [llength $violations] corner spacing violations to held wires"
set channel [open $out/corner_violations.txt w]
foreach line $violations {
  puts $channel $line
}
close $channel
