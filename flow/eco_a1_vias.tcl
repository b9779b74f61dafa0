# ----------------------------------------------------------------------------
# eco_a1_vias.tcl  Pin shapes, A0 V1 vias and held-net kinds of the A1 ECO
# ----------------------------------------------------------------------------
# M1 shapes of a pin in block coordinates
proc pin_boxes {iterm} {
  set inst   [$iterm getInst]
  set box    [$inst getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M1"} {
        continue
      }
      set x0 [$shape xMin]
      set x1 [$shape xMax]
      set y0 [$shape yMin]
      set y1 [$shape yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend boxes [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                          [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
    }
  }
  return $boxes
}

# A pin with shapes above M1 (a scan input's M2) is reached there
proc reached_above_m1 {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 1} {
        return 1
      }
    }
  }
  return 0
}

# The V1 vias that A0 landed on a pin, each as its origin and via name. A
# via's origin is its shape less the via's own offset.
proc pin_vias {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return {}
  }
  set boxes [pin_boxes $iterm]
  set vias  {}
  set walk  [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set step  [odb::dbWirePathShape]
  $walk begin [$net getWire]
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $step]} {
      set shape [$step cget -shape]
      if {![$shape isVia] || [$shape getTechVia] eq "NULL"} {
        continue
      }
      set via [$shape getTechVia]
      if {[[$via getBottomLayer] getName] ne "M1"} {
        continue
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      foreach pin $boxes {
        lassign $pin x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && [list $x $y [$via getName]] ni $vias} {
          lappend vias [list $x $y [$via getName]]
        }
      }
    }
  }
  return $vias
}

# Kind of a net that the A1 route holds: F for supplies, clocks and nets on
# paths near their timing limits (critical_nets.txt of the edit), which keep
# their wires, and H for any other, which may be rerouted
proc held_kind {net} {
  global out critical
  if {![info exists critical]} {
    set critical [dict create]
    set channel [open $out/critical_nets.txt]
    foreach name [split [string trim [read $channel]] "\n"] {
      dict set critical $name 1
    }
    close $channel
  }
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $critical [$net getName]]} {
    return F
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return F
    }
  }
  return H
}
