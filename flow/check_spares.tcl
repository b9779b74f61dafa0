# ----------------------------------------------------------------------------
# check_spares.tcl  Spare area, coverage, clock leaves and spare-cell map
# ----------------------------------------------------------------------------
source flow/config.tcl
set build $::env(BUILD_DIR)

set share_low  0.02
set share_high 0.03
set reach      25.0
set sample_x   1.0
set sample_row 2
set failures   0

proc result {ok item detail} {
  global failures
  puts [format "%s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Spare cells and area
# ============================================================================
# Spare area counts the gates and flops of the clusters, not their tie cells
set standard_area 0.0
set spare_area    0.0
set spares        {}
set clusters      [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set standard_area [expr {$standard_area + $area}]
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    continue
  }
  lappend spares $inst
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {![string match TIE* [$master getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set share [expr {$standard_area > 0 ? $spare_area / $standard_area : 0}]
result [expr {$share >= $share_low && $share <= $share_high}] spare_area \
  [format "%.1f um2 in %d clusters, %.2f%% of %.1f um2 standard-cell area" \
    $spare_area [dict size $clusters] [expr {100 * $share}] $standard_area]

# A cluster stands at the mean centre of its cells
set centers {}
dict for {cluster points} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centers [list $cluster [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# ============================================================================
# Coverage
# ============================================================================
# Row sites are sampled every 1 um along every second row and at both ends of
# each row segment, so a point between samples is at most 0.8 um worse than
# the worst sample
set worst      -1.0
set worst_site {}
set sampled    0
set rows       [$block getRows]
foreach row $rows {
  set box    [$row getBBox]
  set left   [microns [$box xMin]]
  set right  [expr {[microns [$box xMax]] - $site_width}]
  set bottom [microns [$box yMin]]
  set index  [expr {round(($bottom - [microns [[$block getCoreArea] yMin]]) / $row_height)}]
  if {$index % $sample_row != 0 && $row ne [lindex $rows end]} {
    continue
  }
  set nearby {}
  foreach center $centers {
    if {abs([lindex $center 2] - $bottom) < 2 * $reach} {
      lappend nearby $center
    }
  }
  if {[llength $nearby] == 0} {
    set nearby $centers
  }
  set points {}
  for {set x $left} {$x < $right} {set x [expr {$x + $sample_x}]} {
    lappend points $x
  }
  lappend points $right
  foreach x $points {
    set nearest 1e9
    foreach center $nearby {
      lassign $center cluster center_x center_y
      set distance [expr {abs($x - $center_x) + abs($bottom - $center_y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst      $nearest
      set worst_site [format "%.2f %.2f" $x $bottom]
    }
    incr sampled
  }
}
result [expr {$sampled > 0 && [llength $centers] > 0 && $worst <= $reach}] coverage \
  [format "worst row site (%s) %.1f um Manhattan from a cluster, limit %.0f um, %d sites sampled" \
    $worst_site $worst $reach $sampled]

# ============================================================================
# Clock leaves
# ============================================================================
# A spare flop's clock is followed back through the clock tree's buffers and
# inverters to a port. A clock gate or any other cell on the way, or an odd
# count of inverters, fails it.
proc clock_root {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {$inversions % 2} {
        return "[$bterm getName] inverted"
      }
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven net [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return "clock gate [$driver getName]"
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return "$master [$driver getName]"
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return "undriven"
}

set flops      0
set bad_clocks {}
set touchable  {}
foreach inst $spares {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {core_clk cfg_clk}} {
      lappend bad_clocks "[$inst getName] from $root"
    }
  } elseif {![string match TIE* $master] && ![$inst isDoNotTouch]} {
    lappend touchable [$inst getName]
  }
}
result [expr {$flops > 0 && [llength $bad_clocks] == 0}] spare_clocks \
  "$flops spare flops, [llength $bad_clocks] not on an ungated core_clk or cfg_clk leaf: [lrange $bad_clocks 0 2]"
result [expr {[llength $touchable] == 0}] spare_dont_touch \
  "spare gates without dont_touch: [llength $touchable] [lrange $touchable 0 2]"

# ============================================================================
# Spare-cell map
# ============================================================================
file mkdir $build/reports
set map [open $build/reports/spare_map.txt w]
puts $map [format "%-9s %-20s %-24s %10s %10s" "# cluster" cell master x_um y_um]
foreach inst [lsort -dictionary [lmap inst $spares { $inst getName }]] {
  set cell [$block findInst $inst]
  regexp {^spare_([0-9]+)_} $inst -> cluster
  set box  [$cell getBBox]
  puts $map [format "%-9s %-20s %-24s %10.3f %10.3f" $cluster $inst [[$cell getMaster] getName] [microns [$box xMin]] [microns [$box yMin]]]
}
close $map
puts "spare map: [llength $spares] cells in $build/reports/spare_map.txt"

puts [expr {$failures ? "CHECK FAIL" : "CHECK PASS"}]
