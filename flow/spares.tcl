# ----------------------------------------------------------------------------
# spares.tcl  Spare-cell clusters over the row area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set spare_share   0.025
set channel_pitch 32.0
set grid_pitch    24.0
set coverage      23.5
set sample_step   2.0

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ============================================================================
# Row area and macros
# ============================================================================
set core     [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]]]
}

set macros {}
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    set standard_area [expr {$standard_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# The row site nearest to a point, as its x, y and distance
proc nearest_site {x y} {
  global rows site_width
  set best {0 0 1e9}
  foreach row $rows {
    lassign $row left bottom right
    set site_x [expr {min(max($x, $left), $right - $site_width)}]
    set distance [expr {abs($site_x - $x) + abs($bottom - $y)}]
    if {$distance < [lindex $best 2]} {
      set best [list $site_x $bottom $distance]
    }
  }
  return $best
}

proc inside_macro {x y} {
  global macros macro_halo
  foreach macro $macros {
    lassign $macro left bottom right top
    if {$x > $left - $macro_halo && $x < $right + $macro_halo && $y > $bottom - $macro_halo && $y < $top + $macro_halo} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Macro channels
# ============================================================================
# A channel runs from a side of a macro to the next macro or the core edge,
# over the height of the macro. Spans with the same edges are merged, so a
# column passes both bank rows. Gaps of a grid pitch or more are left to the
# grid.
set channels [dict create]
foreach macro $macros {
  lassign $macro left bottom right top
  set west $core_llx
  set east $core_urx
  foreach other $macros {
    lassign $other other_left other_bottom other_right other_top
    if {$other_top <= $bottom || $other_bottom >= $top} {
      continue
    }
    if {$other_left >= $right} {
      set east [expr {min($east, $other_left)}]
    }
    if {$other_right <= $left} {
      set west [expr {max($west, $other_right)}]
    }
  }
  foreach span [list [list $west $left] [list $right $east]] {
    lassign $span span_west span_east
    set width [expr {$span_east - $span_west}]
    if {$width < 2 * $macro_halo + 1.0 || $width >= $grid_pitch} {
      continue
    }
    set low  $bottom
    set high $top
    set key  [format "%.3f %.3f" $span_west $span_east]
    if {[dict exists $channels $key]} {
      lassign [dict get $channels $key] old_low old_high
      set low  [expr {min($low, $old_low)}]
      set high [expr {max($high, $old_high)}]
    }
    dict set channels $key [list $low $high]
  }
}

# ============================================================================
# Cluster sites
# ============================================================================
proc inside_channel {x y} {
  global channels
  dict for {key span} $channels {
    lassign $key west east
    lassign $span low high
    if {$x > $west && $x < $east && $y > $low && $y < $high} {
      return 1
    }
  }
  return 0
}

set sites {}
dict for {key span} $channels {
  lassign $key west east
  lassign $span low high
  set count [expr {int(ceil(($high - $low) / $channel_pitch))}]
  set pitch [expr {($high - $low) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [nearest_site [expr {($west + $east) / 2}] [expr {$low + ($index + 0.5) * $pitch}]] x y
    lappend sites [list $x $y]
  }
}
set channel_sites [llength $sites]

# The grid is spread evenly over the core at a pitch of at most 24 um. Grid
# points in a macro, its halo or a channel are dropped, since the channel
# columns and the next grid points cover the rows around them.
set columns [expr {int(ceil(($core_urx - $core_llx) / $grid_pitch))}]
set levels  [expr {int(ceil(($core_ury - $core_lly) / $grid_pitch))}]
set pitch_x [expr {($core_urx - $core_llx) / $columns}]
set pitch_y [expr {($core_ury - $core_lly) / $levels}]
for {set level 0} {$level < $levels} {incr level} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_llx + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_lly + ($level + 0.5) * $pitch_y}]
    if {[inside_macro $x $y] || [inside_channel $x $y]} {
      continue
    }
    lassign [nearest_site $x $y] site_x site_y
    lappend sites [list $site_x $site_y]
  }
}
set grid_sites [expr {[llength $sites] - $channel_sites}]

# Coverage on a coarse sample of row sites. A cluster is added at the worst
# sample until every sample is covered, which closes the corners that the
# grid leaves beside macros and the core edge.
set samples {}
foreach row $rows {
  lassign $row left bottom right
  if {round(($bottom - $core_lly) / $row_height) % 8 != 0} {
    continue
  }
  for {set x $left} {$x < $right} {set x [expr {$x + $sample_step}]} {
    lappend samples [list $x $bottom]
  }
  lappend samples [list [expr {$right - $site_width}] $bottom]
}

set distances [lrepeat [llength $samples] 1e9]
proc cover {site} {
  global samples distances
  lassign $site site_x site_y
  set index 0
  foreach sample $samples {
    lassign $sample x y
    set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
    if {$distance < [lindex $distances $index]} {
      lset distances $index $distance
    }
    incr index
  }
}
foreach site $sites {
  cover $site
}
set added 0
while {1} {
  set worst [tcl::mathfunc::max {*}$distances]
  if {$worst <= $coverage} {
    break
  }
  set site [lindex $samples [lsearch -exact -real $distances $worst]]
  lappend sites $site
  cover $site
  incr added
}

# ============================================================================
# Clock domains
# ============================================================================
# A cluster takes cfg_clk where configuration flops outnumber core flops in
# its grid bin, and core_clk elsewhere. Both nets come straight from their
# ports, with no clock gate on the way.
set bins [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source ni {core_clk cfg_clk}} {
    continue
  }
  lassign [$inst getLocation] x y
  set bin [list [expr {int(([microns $x] - $core_llx) / $grid_pitch)}] [expr {int(([microns $y] - $core_lly) / $grid_pitch)}]]
  dict incr bins "$bin $source"
}
proc cluster_clock {x y} {
  global bins core_llx core_lly grid_pitch
  set bin [list [expr {int(($x - $core_llx) / $grid_pitch)}] [expr {int(($y - $core_lly) / $grid_pitch)}]]
  set core   [expr {[dict exists $bins "$bin core_clk"] ? [dict get $bins "$bin core_clk"] : 0}]
  set config [expr {[dict exists $bins "$bin cfg_clk"] ? [dict get $bins "$bin cfg_clk"] : 0}]
  return [expr {$config > $core ? "cfg_clk" : "core_clk"}]
}

# ============================================================================
# Cluster contents
# ============================================================================
# Units of one scan flop and five gates are dealt to the clusters in turn
# until the spare area reaches its share of the standard-cell area
set unit {
  SDFHx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  INVx1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
}
set unit_area 0.0
foreach name $unit {
  set master [$db findMaster $name]
  set unit_area [expr {$unit_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set target [expr {$spare_share * $standard_area}]
set units  [expr {int(ceil($target / $unit_area))}]
set count  [llength $sites]

# ============================================================================
# Cells
# ============================================================================
# Each cluster has one tie cell for all its inputs. The gates and the tie are
# dont_touch so that repair leaves them alone, while the flops stay free for
# the clock tree builder.
set tie_master  [$db findMaster [lindex $tie_low 0]]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_area  0.0
set spare_flops 0
set spare_cells 0
set fixed       {}
for {set cluster 0} {$cluster < $count} {incr cluster} {
  lassign [lindex $sites $cluster] center_x center_y
  set clock_net [[$block findBTerm [cluster_clock $center_x $center_y]] getNet]
  set cluster_units [expr {$units / $count + ($cluster < $units % $count)}]

  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm [lindex $tie_low 1]] connect $low
  set cells [list $tie]

  for {set index 0} {$index < $cluster_units * [llength $unit]} {incr index} {
    set master [$db findMaster [lindex $unit [expr {$index % [llength $unit]}]]]
    set inst   [odb::dbInst_create $block $master spare_${cluster}_$index]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK     { $iterm connect $clock_net }
        SE      { $iterm connect $scan_enable }
        SI      {}
        default { $iterm connect $low }
      }
    }
    if {[$master getName] eq $scan_cell} {
      incr spare_flops
    } else {
      lappend fixed $inst
    }
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    lappend cells $inst
  }
  lappend fixed $tie $low

  # Two rows, centred on the site, for detailed placement to legalize
  set lines  {{} {}}
  set widths {0.0 0.0}
  foreach inst $cells {
    set width [microns [[$inst getMaster] getWidth]]
    set line  [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset widths $line [expr {[lindex $widths $line] + $width}]
    lset lines $line end+1 [list $inst $width]
  }
  foreach line {0 1} {
    set x [expr {$center_x - [lindex $widths $line] / 2}]
    set y [expr {$center_y + ($center_y + $row_height < $core_ury ? $line : -$line) * $row_height}]
    foreach entry [lindex $lines $line] {
      lassign $entry inst width
      set x [expr {min(max($x, $core_llx), $core_urx - $width)}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set x [expr {$x + $width}]
    }
  }
  incr spare_cells [llength $cells]
}

# Global connection skips a dont_touch cell, so the supply pins are connected
# before dont_touch is set
global_connect
foreach object $fixed {
  $object setDoNotTouch 1
}

puts [format "spares: %d clusters (%d in %d channels, %d on the grid, %d added), %d cells, %d flops" \
  $count $channel_sites [dict size $channels] $grid_sites $added $spare_cells $spare_flops]
puts [format "spares: %.1f um2 of gates and flops, %.2f%% of %.1f um2 standard-cell area" \
  $spare_area [expr {100 * $spare_area / $standard_area}] $standard_area]
