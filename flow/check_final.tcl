# ----------------------------------------------------------------------------
# check_final.tcl  Final layout against outline, layer and clock targets
# ----------------------------------------------------------------------------
source flow/config.tcl

# Skew between the registers of one path is part of that path's timing. Of
# the tree as a whole, only the port budgets, which count from the mean
# arrival, depend on where a register's clock lands, and sign-off holds port
# registers within 5% of the period of the mean. Every register of a clock
# is held to that bound. The cfg_clk tree is balanced to core_clk, so their
# mean arrivals are compared.
set clock_offset_share     0.05
set clock_balance_limit_ps 30
set corner $::env(CORNER)

set aspect_tolerance 0.10
set slvt_limit       0.35
set failures         0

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
set core  [$block getCoreArea]

# The layout items do not depend on the corner and are judged in the SS
# session alone
if {$corner eq "SS"} {

  # ==========================================================================
  # Utilization, outline and threshold voltage
  # ==========================================================================
  # Fill and decap cells are CORE SPACER in the kit and are not counted
  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  set slvt       0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  result [expr {$cell_area > 0 && $utilization < 1.0}] utilization \
    [format "%.1f%% of %.0f um2 (standard cells %.0f um2, macros %.0f um2), reported without a limit" \
      [expr {100 * $utilization}] $core_area $cell_area $macro_area]

  set aspect [expr {double([$core dx]) / [$core dy]}]
  result [expr {abs($aspect - $aspect_ratio) <= $aspect_tolerance && [$core dx] > [$core dy]}] outline \
    [format "core %.2f x %.2f um, aspect %.3f, long edge south" [microns [$core dx]] [microns [$core dy]] $aspect]

  set share [expr {$cells ? double($slvt) / $cells : 1.0}]
  result [expr {$cells > 0 && $share <= $slvt_limit}] slvt_share \
    [format "%d SLVT of %d standard cells, %.1f%%, limit %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]

  # ==========================================================================
  # Signal routing layers
  # ==========================================================================
  # Every wire of a signal net is decoded. A segment is two points on one
  # layer. M1 is reached only by the vias of pin access, so a segment on M1 is
  # listed, and any shape or via above M7 fails.
  set top_level    [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
  set bottom_level [[[ord::get_db_tech] findLayer [lindex $signal_layers 0]] getRoutingLevel]
  set decoder      [odb::dbWireDecoder]
  set routed       0
  set unrouted     0
  set signals      0
  set above        {}
  set below        {}
  set used         {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr signals
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia]} {
          set via   [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layer [$via getTopLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
          lappend above "[$net getName] special wire on [$layer getName]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
      }
      continue
    }
    incr routed
    $decoder begin $wire
    set layer ""
    set point ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set point ""
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set next [lrange [$decoder getPoint] 0 1]
        if {$point ne "" && $next ne $point} {
          set level [$layer getRoutingLevel]
          dict incr used [$layer getName]
          if {$level > $top_level} {
            lappend above "[$net getName] wire on [$layer getName]"
          } elseif {$level < $bottom_level} {
            lappend below "[$net getName] wire on [$layer getName]"
          }
        }
        set point $next
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        if {[[$via getTopLayer] getRoutingLevel] > $top_level} {
          lappend above "[$net getName] via [$via getName]"
        }
        set layer [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_RECT && $layer ne "" && [$layer getRoutingLevel] > $top_level} {
        lappend above "[$net getName] patch on [$layer getName]"
      }
    }
  }
  set layers [lsort -dictionary [dict keys $used]]
  if {$routed == 0} {
    result 0 signal_layers "no signal net of $signals has a routed wire"
    result 0 m1_wires "no signal net of $signals has a routed wire"
  } else {
    result [expr {[llength $above] == 0}] signal_layers \
      "$routed of $signals signal nets routed on [join $layers " "], $unrouted nets of two or more pins without a wire, shapes above [lindex $signal_layers 1]: [llength $above] [lrange $above 0 2]"
    result [expr {[llength $below] == 0}] m1_wires \
      "signal wire segments on M1: [llength $below] [lrange $below 0 2]"
  }

  # ==========================================================================
  # Supply pins and straps
  # ==========================================================================
  set strap_levels [lmap name $supply_layers { [[ord::get_db_tech] findLayer $name] getRoutingLevel }]
  set pin_wrong    {}
  set strap_wrong  {}
  set supplies     {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    lappend supplies [$net getName]
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    if {[lsort -unique $pin_layers] ne [lindex $supply_layers 1]} {
      lappend pin_wrong "[$net getName] pins on [lsort -unique $pin_layers]"
    }
    set strap_layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend strap_layers [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
    set strap_layers [lsort -integer -unique $strap_layers]
    if {[lrange $strap_layers end-1 end] ne $strap_levels} {
      lappend strap_wrong "[$net getName] top straps on levels [lrange $strap_layers end-1 end]"
    }
  }
  result [expr {[llength $supplies] > 0 && [llength $pin_wrong] == 0}] supply_pins \
    "terminals of $supplies on [lindex $supply_layers 1]; [lrange $pin_wrong 0 2]"
  result [expr {[llength $supplies] > 0 && [llength $strap_wrong] == 0}] supply_straps \
    "top straps of $supplies on [join $supply_layers -]; [lrange $strap_wrong 0 2]"
}

# ============================================================================
# Clock trees
# ============================================================================
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
set clock_tree_built 1
read_sdc flow/constraints/kva_func.sdc
source $platform_dir/setRC.tcl
set_thread_count $::env(THREADS)

# A database without routed signal wires gets parasitics from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $::env(BUILD_DIR)/reports/check_final_$corner.spef
  file mkdir [file dirname $spef]
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "parasitics: $corner, extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "parasitics: $corner, estimated from placement, the database has no routed signal wire"
}

# Rising clock arrival at every register of the clock, macros and clock
# gates left out. The mean of the early and the late arrival is taken, so
# that the timing derates cancel.
proc register_arrivals {clock} {
  global macro_names
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell ni $macro_names && ![string match ICG* $cell]} {
      lappend arrivals [list [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}] \
        [get_full_name $pin]]
    }
  }
  return [lsort -real -index 0 $arrivals]
}

set means {}
foreach clock {core_clk cfg_clk} {
  set arrivals [register_arrivals $clock]
  set count    [llength $arrivals]
  if {$count == 0} {
    result 0 ${clock}_skew "$corner, no register of $clock found"
    continue
  }
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  set mean   [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals { lindex $arrival 0 }]] / $count}]
  set offset [expr {max($mean - $earliest, $latest - $mean)}]
  set limit  [expr {$clock_offset_share * [get_property [get_clocks $clock] period]}]
  dict set means $clock $mean
  result [expr {$offset <= $limit}] ${clock}_skew \
    [format "%s, %.1f ps from the mean at most, limit %.1f ps; skew %.1f ps over %d registers, insertion delay %.1f ps (%s) to %.1f ps (%s), mean %.1f ps" \
      $corner $offset $limit [expr {$latest - $earliest}] $count $earliest $first $latest $last $mean]
}

# Macro clocks against the registers
# The macros are clocked early on purpose, a stated useful skew, so their
# arrival is reported against the register mean without a limit. A macro
# clock pin that no core_clk edge reaches fails.
set macro_clock_pins {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*" *]] {
  if {[get_property $pin lib_pin_name] in $macro_clock_names} {
    lappend macro_clock_pins $pin
  }
}
set macro_offsets {}
foreach pin $macro_clock_pins {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set clocked [expr {"core_clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]}]
  if {$clocked && [dict exists $means core_clk]} {
    lappend macro_offsets [expr {($early + $late) / 2 - [dict get $means core_clk]}]
  }
}
set macro_offsets [lsort -real $macro_offsets]
if {[llength $macro_offsets] && [llength $macro_offsets] == [llength $macro_clock_pins]} {
  result 1 core_clk_macros \
    [format "%s, %d macro clock pins %+.1f to %+.1f ps from the register mean, reported without a limit" \
      $corner [llength $macro_offsets] [lindex $macro_offsets 0] [lindex $macro_offsets end]]
} else {
  result 0 core_clk_macros \
    [format "%s, %d of %d macro clock pins with a core_clk arrival" $corner [llength $macro_offsets] [llength $macro_clock_pins]]
}

# Macro clock slew
# The macro views are characterized up to their library's default maximum
# transition, and sign-off's clock-pin slew limit covers registers only, so
# each macro clock pin is held to the range of its own view.
set slew_limits {}
foreach name $macro_names {
  set liberty [file join $lib_dir $name.lib]
  set text [read [set channel [open $liberty]]]
  close $channel
  if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit_ns]} {
    dict set slew_limits $name [expr {$limit_ns * 1000.0}]
  }
}
set slew_over {}
set slew_worst {}
set slew_read 0
foreach pin $macro_clock_pins {
  set cell [get_property [$pin instance] ref_name]
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![dict exists $slew_limits $cell]} {
    continue
  }
  incr slew_read
  set limit [dict get $slew_limits $cell]
  if {$slew_worst eq "" || $slew > [lindex $slew_worst 0]} {
    set slew_worst [list $slew [get_full_name $pin] $limit]
  }
  if {$slew > $limit} {
    lappend slew_over [format "%s %.1f ps" [get_full_name $pin] $slew]
  }
}
if {$slew_read > 0 && $slew_read == [llength $macro_clock_pins]} {
  result [expr {[llength $slew_over] == 0}] macro_clock_slew \
    [format "%s, %d macro clock pins, worst %.1f ps at %s, limit %.1f ps; %d over %s" \
      $corner $slew_read {*}$slew_worst [llength $slew_over] [lrange $slew_over 0 3]]
} else {
  result 0 macro_clock_slew \
    [format "%s, slew read at %d of %d macro clock pins" $corner $slew_read [llength $macro_clock_pins]]
}

if {[dict size $means] == 2} {
  set gap [expr {[dict get $means cfg_clk] - [dict get $means core_clk]}]
  result [expr {abs($gap) <= $clock_balance_limit_ps}] clock_balance \
    [format "%s, mean insertion delay cfg_clk %.1f ps, core_clk %.1f ps, %+.1f ps apart, limit %d ps" \
      $corner [dict get $means cfg_clk] [dict get $means core_clk] $gap $clock_balance_limit_ps]
} else {
  result 0 clock_balance "$corner, mean insertion delay of a clock missing"
}

puts [expr {$failures ? "CHECK FAIL" : "CHECK PASS"}]
