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

# A0 vias of the changed nets' pins, noted by the edit
set channel [open $out/pin_vias.txt]
set via_lines [split [string trim [read $channel]] "\n"]
close $channel

# ============================================================================
# Held nets rerouted
# ============================================================================
# A held net that an earlier pass found too close to a corner of a new wire
# is routed again with the changed nets, so that the router sees both. Its
# pins keep their A0 vias in the same way.
source flow/eco_a1_vias.tcl
set extra 0
if {[file exists $out/extra_nets.txt]} {
  set channel [open $out/extra_nets.txt]
  foreach name [lsort -unique [split [string trim [read $channel]] "\n"]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $changed $name]} {
      error "eco_a1_route: $name cannot be rerouted"
    }
    foreach iterm [$net getITerms] {
      foreach via [pin_vias $iterm] {
        lappend via_lines [join [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}$via] "\t"]
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set changed $name 1
    incr extra
  }
  close $channel
}
puts "eco_a1_route: $extra held nets rerouted for corner spacing"

# ============================================================================
# Patches of routed nets
# ============================================================================
# The router's patches (RECT in a DEF's wiring) are not shapes of the wire's
# paths, so they are read from the DEF: a dictionary of each net's patches
# as {layer x0 y0 x1 y1} in database units. A patch counts from the point
# before it, on the layer that the path has reached there.
proc via_layers {name} {
  global block via_cache
  if {![info exists via_cache($name)]} {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set via [[$block getTech] findVia $name]
    }
    if {$via eq "NULL"} {
      error "eco_a1_route: unknown via $name in a DEF wiring"
    }
    set via_cache($name) [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return $via_cache($name)
}

proc def_patches {path nets} {
  global dbu
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    error "eco_a1_route: $path has no UNITS"
  }
  set scale [expr {double($dbu) / $units}]
  set start [string first "\nNETS " $text]
  set end   [string first "\nEND NETS" $text $start]
  if {$start < 0 || $end < 0} {
    error "eco_a1_route: $path has no NETS section"
  }
  set patches [dict create]
  foreach entry [lrange [split [string range $text $start $end] ";"] 0 end-1] {
    if {[string first RECT $entry] < 0} {
      continue
    }
    if {![regexp {^\s*(?:NETS \d+\s*)?- (\S+)} $entry -> name]} {
      error "eco_a1_route: $path: a net entry without a name: [string range [string trim $entry] 0 80]"
    }
    if {![dict exists $nets $name]} {
      continue
    }
    set wiring [regexp -indices -inline {\+ (ROUTED|FIXED|COVER|NOSHIELD) } $entry]
    if {![llength $wiring]} {
      error "eco_a1_route: $path: $name has a RECT outside its wiring"
    }
    set tokens [regexp -all -inline {\S+} [string range $entry [lindex $wiring 0 0] end]]
    set layer ""
    set x ""
    set y ""
    set count [llength $tokens]
    for {set index 0} {$index < $count} {incr index} {
      set token [lindex $tokens $index]
      switch -- $token {
        + {
          if {[lindex $tokens [expr {$index + 1}]] ni {ROUTED FIXED COVER NOSHIELD}} {
            break
          }
        }
        ROUTED - FIXED - COVER - NOSHIELD - NEW {
          set layer [lindex $tokens [incr index]]
          set x ""
          set y ""
        }
        ( - VIRTUAL {
          if {$token eq "VIRTUAL"} {
            incr index
          }
          set px [lindex $tokens [incr index]]
          set py [lindex $tokens [incr index]]
          if {$px ne "*"} {
            set x $px
          }
          if {$py ne "*"} {
            set y $py
          }
          while {[lindex $tokens [incr index]] ne ")"} {
            if {$index >= $count} {
              error "eco_a1_route: $path: $name has an unclosed point"
            }
          }
        }
        RECT {
          lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 6}]] open dx0 dy0 dx1 dy1 close
          if {$open ne "(" || $close ne ")" || $x eq "" || $y eq "" || $layer eq ""} {
            error "eco_a1_route: $path: $name has an unread RECT"
          }
          incr index 6
          dict lappend patches $name [list $layer \
            [expr {round(($x + min($dx0, $dx1)) * $scale)}] [expr {round(($y + min($dy0, $dy1)) * $scale)}] \
            [expr {round(($x + max($dx0, $dx1)) * $scale)}] [expr {round(($y + max($dy0, $dy1)) * $scale)}]]
        }
        MASK - STYLE - TAPERRULE {
          incr index
        }
        TAPER - N - S - E - W - FN - FS - FE - FW {
        }
        default {
          if {$layer eq ""} {
            error "eco_a1_route: $path: $name has a via before its layer"
          }
          lassign [via_layers $token] bottom top
          if {$layer eq $bottom} {
            set layer $top
          } elseif {$layer eq $top} {
            set layer $bottom
          } else {
            error "eco_a1_route: $path: $name has via $token off its layer $layer"
          }
        }
      }
    }
  }
  return $patches
}

# ============================================================================
# Held wires
# ============================================================================
# The router moves any regular wire that is in its way, so every net but
# the changed ones becomes special, with each shape of its wire as a special
# wire shape, its patches too. A via's origin is its shape less the via's
# own offset.
set held_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
    dict set held_nets [$net getName] 1
  }
}
set held_patches [def_patches $out/patched.def $held_nets]
set held    0
set shapes  0
set patched 0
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
    if {[dict exists $held_patches [$net getName]]} {
      foreach patch [dict get $held_patches [$net getName]] {
        lassign $patch layer x0 y0 x1 y1
        odb::dbSBox_create $swire [[$block getTech] findLayer $layer] $x0 $y0 $x1 $y1 NONE
        incr shapes
        incr patched
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_a1_route: $held nets held as $shapes special shapes ($patched router patches), [dict size $changed] nets to route"

# ============================================================================
# A0 vias kept
# ============================================================================
# A pin with A0 vias leaves its net here, and a block pin on each via's M2
# enclosure takes its place. The splice puts the vias back, so the new
# wiring starts on M2 and M1 stays as in A0.
set m2      [[$block getTech] findLayer M2]
set bterms  [dict create]
set stubs   [open $out/stubs.txt w]
foreach line $via_lines {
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
close $stubs
puts "eco_a1_route: [dict size $bterms] pins reached on their A0 vias"

# ============================================================================
# Corner keep-outs
# ============================================================================
# The router does not see the convex corners of held wires. A corner of a
# wire that may not be rerouted, which an earlier pass found too close to a
# new wire, gets a keep-out, read here.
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
detailed_route -output_drc $reports/eco_a1_drc.rpt -droute_end_iter 12 -verbose 1

# A fault that the router leaves against a held net that may be rerouted
# sends that net into the next pass with the changed ones, as a corner
# does. Any other fault stops the ECO.
set channel [open $reports/eco_a1_drc.rpt]
set text [read $channel]
close $channel
set faults [regexp -all -inline {srcs:[^\n]*} $text]
if {[llength $faults] != [regexp -all {violation type} $text]} {
  error "eco_a1_route: a violation without its nets in $reports/eco_a1_drc.rpt"
}
set reroute {}
foreach fault $faults {
  set held {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $fault] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $changed $name] && [held_kind $net] eq "H"} {
      lappend held $name
    }
  }
  if {![llength $held]} {
    error "eco_a1_route: the router left a violation that no reroute mends ($fault) in $reports/eco_a1_drc.rpt"
  }
  lappend reroute {*}$held
}
set channel [open $out/route_violations.txt w]
puts -nonewline $channel [join $faults "\n"]
close $channel
if {[llength $reroute]} {
  set channel [open $out/extra_nets.txt a]
  puts $channel [join [lsort -unique $reroute] "\n"]
  close $channel
}
puts "eco_a1_route: [llength $faults] router violations[expr {[llength $reroute] ? ", held nets [lsort -unique $reroute] rerouted in the next pass" : ""}]"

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

set channel [open $out/routed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $channel $name
}
close $channel

# ============================================================================
# Shapes for the corner check
# ============================================================================
# The route set's wires and patches (R) and A0 vias (S) on M2 and M3, and
# every held shape within a micron of them, patches included. Supplies, clocks and nets near their timing
# limits keep their wires, and any other held net may be rerouted.
set checked [dict create M2 1 M3 1]
proc via_items {via x y} {
  global checked
  set items {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [dict exists $checked [$layer getName]]} {
      lappend items [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                           [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $items
}

set lines   {}
set buckets [dict create]
proc note_shape {name kind item} {
  global lines buckets dbu
  lassign $item layer x0 y0 x1 y1
  lappend lines "$name $kind $layer $x0 $y0 $x1 $y1"
  if {$kind in {R S}} {
    for {set bx [expr {$x0 / $dbu - 1}]} {$bx <= $x1 / $dbu + 1} {incr bx} {
      for {set by [expr {$y0 / $dbu - 1}]} {$by <= $y1 / $dbu + 1} {incr by} {
        dict set buckets "$layer $bx $by" 1
      }
    }
  }
}

set route_patches [def_patches $out/routed.def $changed]
dict for {name flag} $changed {
  set net  [$block findNet $name]
  if {[dict exists $route_patches $name]} {
    foreach patch [dict get $route_patches $name] {
      if {[dict exists $checked [lindex $patch 0]]} {
        note_shape $name R $patch
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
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
          foreach item [via_items $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]] {
            note_shape $name R $item
          }
        } elseif {[dict exists $checked [[$shape getTechLayer] getName]]} {
          note_shape $name R [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[dict exists $checked [[$box getTechLayer] getName]]} {
          note_shape $name S [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}

proc near {item} {
  global buckets dbu
  lassign $item layer x0 y0 x1 y1
  for {set bx [expr {$x0 / $dbu}]} {$bx <= $x1 / $dbu} {incr bx} {
    for {set by [expr {$y0 / $dbu}]} {$by <= $y1 / $dbu} {incr by} {
      if {[dict exists $buckets "$layer $bx $by"]} {
        return 1
      }
    }
  }
  return 0
}

foreach net [$block getNets] {
  if {![$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set kind [held_kind $net]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set box   [$via getBBox]
        set items [via_items $via [expr {[$sbox xMin] - [$box xMin]}] [expr {[$sbox yMin] - [$box yMin]}]]
      } elseif {[dict exists $checked [[$sbox getTechLayer] getName]]} {
        set items [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      } else {
        continue
      }
      foreach item $items {
        if {[near $item]} {
          note_shape [$net getName] $kind $item
        }
      }
    }
  }
}
set channel [open $out/corner_shapes.txt w]
puts $channel [join $lines "\n"]
close $channel
puts "eco_a1_route: [llength $lines] shapes written for the corner check"
