# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------
source flow/config.tcl
set build $::env(BUILD_DIR)

# Utilization within 2 points, aspect ratio within 0.1, pin edges of macros
# facing a channel at least the outer width less one site
set utilization_tolerance 0.02
set aspect_tolerance      0.10
set failures              0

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

# ============================================================================
# Utilization at floorplan
# ============================================================================
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/3_floorplan.odb
set block [[$floorplan getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set used  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core        [$block getCoreArea]
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$used / $core_area}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.1f%% of %.0f um2 at floorplan, target %.0f%%" [expr {100 * $utilization}] $core_area [expr {100 * $target_utilization}]]
odb::dbDatabase_destroy $floorplan

# ============================================================================
# Placed design
# ============================================================================
read_db $build/5_place.odb
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]

# Outline
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - $aspect_ratio) <= $aspect_tolerance && [$core dx] > [$core dy]}] outline \
  [format "core %.2f x %.2f um, aspect %.3f, long edge south" [microns [$core dx]] [microns [$core dy]] $aspect]

# ============================================================================
# Macros
# ============================================================================
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 23}] macro_count "[llength $macros] macros"

# A macro is on its grid when it starts on a site column and the centre of
# each of its M4 pins lies on an M4 track, which the router needs
set m4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_step
proc pin_centre {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "M4"} {
          return [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
        }
      }
    }
  }
  return -1
}

set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set x   [expr {[microns [$box xMin]] - $core_llx}]
  set on_track [expr {([$box yMin] + [pin_centre [$inst getMaster]] - $track_origin) % $track_step == 0}]
  set on_grid [expr {abs($x / $site_width - round($x / $site_width)) < 1e-3 && $on_track}]
  set inside  [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed   [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set overlap 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) &&
        min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
      set overlap 1
    }
  }
  if {!($on_grid && $inside && $fixed && !$overlap)} {
    lappend illegal [$inst getName]
  }
}
result [expr {[llength $illegal] == 0}] macro_legal "off the site or M4 track grid, outside the core, not fixed or overlapping: [llength $illegal] [lrange $illegal 0 2]"

# The free distance west or east of a macro up to the next macro or core edge
proc free_distance {inst side} {
  global macros core_llx core_urx
  set box    [$inst getBBox]
  set bottom [$box yMin]
  set top    [$box yMax]
  set limit  [expr {$side eq "west" ? [microns [$box xMin]] - $core_llx : $core_urx - [microns [$box xMax]]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= $bottom || [$other_box yMin] >= $top} {
      continue
    }
    if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set limit [expr {min($limit, [microns [expr {[$box xMin] - [$other_box xMax]}]])}]
    }
    if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set limit [expr {min($limit, [microns [expr {[$other_box xMin] - [$box xMax]}]])}]
    }
  }
  return $limit
}

# Pins are on the west edge of both masters, so R0 faces west and MY east.
# Banks come in back-to-back pairs, R0 west of MY.
set wrong {}
set narrowest 1e9
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend wrong "[$inst getName] $orient"
    continue
  }
  set pin_side  [expr {$orient eq "R0" ? "west" : "east"}]
  set back_side [expr {$orient eq "R0" ? "east" : "west"}]
  set facing    [free_distance $inst $pin_side]
  set narrowest [expr {min($narrowest, $facing)}]
  if {$facing < $outer_channel - $site_width} {
    lappend wrong "[$inst getName] faces [format %.2f $facing] um"
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [free_distance $inst $back_side] > 0.1} {
    lappend wrong "[$inst getName] has no back-to-back partner"
  }
}
result [expr {[llength $wrong] == 0}] macro_orientation \
  [format "pin edges face channels of at least %.2f um; %s" $narrowest [lrange $wrong 0 2]]

# Bank rows and register-file columns
set bank_rows    [dict create]
set regfile_rows [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    dict incr bank_rows [$box yMin]
  } else {
    dict incr regfile_rows [$box xMin]
  }
}
result [expr {[lsort -unique [dict values $bank_rows]] eq {8} && [dict size $bank_rows] == 2}] bank_rows \
  "rows of [dict values $bank_rows] banks"
set columns [lsort -integer [dict keys $regfile_rows]]
set banks_east 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set banks_east [expr {max($banks_east, [[$inst getBBox] xMax])}]
  }
}
result [expr {[dict size $regfile_rows] == 2 && [lindex $columns 0] > $banks_east}] regfile_columns \
  "columns of [dict values $regfile_rows] east of the bank array"

# ============================================================================
# Keep-outs
# ============================================================================
# No row and no standard cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro_box [$inst getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] keep_outs "$intruders rows within the ${macro_halo} um halo of a macro"

# ============================================================================
# Pins
# ============================================================================
proc pin_x {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
}

set south_wrong {}
set north_wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [pin_x $name] x bottom top
  if {[regexp {^(gather_|seq_|copy_)} $name]} {
    if {$bottom != [$die yMin]} {
      lappend south_wrong $name
    }
  } elseif {$top != [$die yMax]} {
    lappend north_wrong $name
  }
}
result [expr {[llength $south_wrong] == 0}] pins_south "wide ports off the south edge: [lrange $south_wrong 0 3]"
result [expr {[llength $north_wrong] == 0}] pins_north "AXI, clock, reset and test ports off the north edge: [lrange $north_wrong 0 3]"

# Lanes west to east, request and response interleaved, then the command ports
set order_wrong {}
set previous_east -1
for {set lane 0} {$lane < 8} {incr lane} {
  set pins {}
  foreach {link width} {req 22 rsp 20} {
    lappend pins [list {*}[lrange [pin_x "gather_${link}_valid\[$lane\]"] 0 0] $link]
    lappend pins [list {*}[lrange [pin_x "gather_${link}_ready\[$lane\]"] 0 0] $link]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend pins [list [lindex [pin_x "gather_${link}_data\[[expr {$lane * $width + $bit}]\]"] 0] $link]
    }
  }
  set pins    [lsort -integer -index 0 $pins]
  set changes 0
  for {set index 1} {$index < [llength $pins]} {incr index} {
    if {[lindex $pins $index 1] ne [lindex $pins $index-1 1]} {
      incr changes
    }
  }
  if {[lindex $pins 0 0] <= $previous_east} {
    lappend order_wrong "lane $lane overlaps lane [expr {$lane - 1}]"
  }
  if {$changes < 2 * 22 - 3} {
    lappend order_wrong "lane $lane request and response not interleaved"
  }
  set previous_east [lindex $pins end 0]
}
foreach name {seq_cmd_valid seq_cpl_valid copy_valid} {
  if {[lindex [pin_x $name] 0] <= $previous_east} {
    lappend order_wrong "$name west of lane 7"
  }
}
result [expr {[llength $order_wrong] == 0}] pin_order "lanes 0 to 7 west to east, then commands; [lrange $order_wrong 0 2]"

# ============================================================================
# Scan chains
# ============================================================================
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# The next link of a chain is the SI pin or scan_out port behind a net,
# looked up through the buffers and inverters that repair has inserted and
# the gate that holds scan_out low outside shift
proc next_link {net port} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$port in [$net getBTerms]} {
      lappend found port
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set lengths     {}
set chained     0
set scan_faults {}
for {set chain 0} {$chain < $core_chains + $cfg_chains} {incr chain} {
  set domain [expr {$chain < $core_chains ? "core_clk" : "cfg_clk"}]
  set port   [$block findBTerm "scan_out\[$chain\]"]
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last   ""
  while {$net ne "NULL"} {
    set found [next_link $net $port]
    if {$found eq "port"} {
      break
    }
    if {[llength $found] != 1 || $length > $scan_flops} {
      lappend scan_faults "chain $chain broken after $length flops"
      break
    }
    set next $found
    if {[clock_source [[$next findITerm CLK] getNet]] ne $domain} {
      lappend scan_faults "chain $chain leaves $domain at [$next getName]"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {$last ne "" && [regexp {u_(core|cfg)_reset} [$last getName]]} {
    lappend scan_faults "chain $chain ends on a synchronizer"
  }
  lappend lengths $length
  incr chained $length
}
set core_lengths [lrange $lengths 0 $core_chains-1]
set balanced [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}]
result [expr {[llength $scan_faults] == 0 && $balanced && $chained == $scan_flops}] scan_chains \
  "lengths $lengths, $chained of $scan_flops scan flops; [lrange $scan_faults 0 2]"

# ============================================================================
# Layers
# ============================================================================
set mesh {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict incr mesh [[$wire getTechLayer] getName]
      }
    }
  }
}
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
set layers_ok [expr {$signal_layers eq {M2 M7} && $supply_layers eq {M8 M9} &&
  [dict exists $mesh M8] && [dict exists $mesh M9] && $pin_layers eq "M5 M9"}]
result $layers_ok layers "signals [join $signal_layers -], supply mesh [join $supply_layers -], grid on [lsort [dict keys $mesh]], pins on $pin_layers"

puts [expr {$failures ? "CHECK FAIL" : "CHECK PASS"}]
