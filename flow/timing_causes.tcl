# ----------------------------------------------------------------------------
# timing_causes.tcl  Origins of hold cells, setup losses and tree shape
# ----------------------------------------------------------------------------
source flow/config.tcl

# ============================================================================
# Design at one corner
# ============================================================================
set build   $::env(BUILD_DIR)
set outputs $::env(CAUSE_DIR)
set corner  $::env(CORNER)
file mkdir $outputs

# One corner a session, as sign-off reads them: FF for hold, SS for setup
# and the tree
if {$corner ni {FF SS}} {
  error "timing_causes: CORNER must be FF or SS, not $corner"
}

read_db $build/8_final.odb
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc flow/constraints/kva_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_thread_count $::env(THREADS)
read_spef $build/reports/final.spef

set block   [ord::get_db_block]
set started [clock seconds]

# Uncertainty of kva_func.sdc, against which the CRPR credit is recovered
# from each path's required time
set uncertainty [dict create min 10.0 max 40.0]

# ============================================================================
# Shared helpers
# ============================================================================
proc percentile {values share} {
  if {![llength $values]} {
    return ""
  }
  set sorted [lsort -real $values]
  set index  [expr {int(ceil($share * [llength $sorted])) - 1}]
  return [lindex $sorted [expr {max(0, $index)}]]
}

proc median {values} {
  if {![llength $values]} {
    return ""
  }
  set sorted [lsort -real $values]
  set count  [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# A figure that could not be computed is printed as n/a, never as zero
proc figure {value {digits 1}} {
  if {$value eq ""} {
    return n/a
  }
  set text [format "%.${digits}f" $value]
  if {[regexp {^-0\.0*$} $text]} {
    set text [string range $text 1 end]
  }
  return $text
}

proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc cell_kind {cell} {
  global macro_names
  set master [get_property $cell ref_name]
  if {$master in $macro_names} {
    return macro
  }
  switch -regexp -- $master {
    {^HB[0-9]}               { return delay }
    {^(BUF|INV|CKINV)}       { return buffer }
    {^ICG}                   { return gate }
    {^(DFF|SDF|DHL|DLL)}     { return register }
  }
  return logic
}

# The design is flat, so only a port has a name without a slash
proc is_port {pin} {
  expr {[string first / [get_full_name $pin]] < 0}
}

proc net_of {pin} {
  get_nets -quiet -of_objects $pin
}

proc net_driver {net} {
  lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0
}

proc net_loads {net} {
  get_pins -quiet -of_objects $net -filter "direction == input"
}

proc output_pin {cell} {
  lindex [get_pins -quiet -of_objects $cell -filter "direction == output"] 0
}

# Clock pin of a register or macro
proc clock_pin_of {cell} {
  global macro_clock_names
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in [concat CLK $macro_clock_names]} {
      return $pin
    }
  }
  return ""
}

# Mean of the early and late rising arrival, so that the derates cancel
proc nominal_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Clock driver cells from a clock net up to its port, leaf first
array set parent_net {}
proc clock_chain {net} {
  global parent_net
  set chain {}
  set seen {}
  while {$net ne ""} {
    set name [get_full_name $net]
    if {$name in $seen} {
      break
    }
    lappend seen $name
    if {![info exists parent_net($name)]} {
      set driver [net_driver $net]
      set parent_net($name) [list "" ""]
      if {$driver ne ""} {
        set cell  [get_cells -of_objects $driver]
        set input [lindex [get_pins -quiet -of_objects $cell -filter "direction == input"] 0]
        if {[cell_kind $cell] eq "gate"} {
          set input [get_pins -quiet [get_full_name $cell]/CLK]
        }
        set parent_net($name) [list $cell [expr {$input eq "" ? "" : [net_of $input]}]]
      }
    }
    lassign $parent_net($name) cell net
    if {$cell ne ""} {
      lappend chain $cell
    }
  }
  return $chain
}

proc is_gated {chain} {
  foreach cell $chain {
    if {[cell_kind $cell] eq "gate"} {
      return 1
    }
  }
  return 0
}

# Relation of two register clock pins in the tree
proc clock_relation {launch capture} {
  set launch_net  [net_of $launch]
  set capture_net [net_of $capture]
  if {[get_full_name $launch_net] eq [get_full_name $capture_net]} {
    return "same leaf"
  }
  set launch_chain  [clock_chain $launch_net]
  set capture_chain [clock_chain $capture_net]
  set launch_parent  [lindex $launch_chain 1]
  set capture_parent [lindex $capture_chain 1]
  if {$launch_parent ne "" && [get_full_name $launch_parent] eq [get_full_name $capture_parent]} {
    return "sibling leaves"
  }
  set launch_gated  [is_gated $launch_chain]
  set capture_gated [is_gated $capture_chain]
  if {$capture_gated && !$launch_gated} {
    return "apart, capture gated"
  } elseif {$launch_gated && !$capture_gated} {
    return "apart, launch gated"
  } elseif {$launch_gated} {
    return "apart, both gated"
  }
  return "apart, both free"
}

# Path figures in ps: launch pin, launch and capture clock arrival, data
# path delay, delay of hold cells on the path, CRPR credit and slack. The
# path arrivals count from the launch edge, the required time from zero.
# Everything is read off the path before any pin arrival is asked for,
# because a pin arrival query frees the path ends found so far.
proc path_figures {path_end side} {
  global uncertainty
  set points [get_property $path_end points]
  set start  [[lindex $points 0] pin]
  set first_arrival [ps [[lindex $points 0] arrival]]
  set last_arrival  [ps [[lindex $points end] arrival]]
  set pins   [[$path_end path] pins]
  set launch [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]

  set hold_delay 0.0
  set hold_cells {}
  set previous ""
  foreach point $points {
    set pin [$point pin]
    if {[string match hold* [get_full_name $pin]] && [string match */Y [get_full_name $pin]] && $previous ne ""} {
      set hold_delay [expr {$hold_delay + [ps [$point arrival]] - [ps [$previous arrival]]}]
      lappend hold_cells [get_full_name [get_cells -of_objects $pin]]
    }
    set previous $point
  }

  # The capture edge is a multiple of 1250 ps and the credit is far smaller
  set capture_time [ps [$path_end target_clk_delay]]
  set margin       [ps [$path_end margin]]
  set required     [ps [$path_end data_required_time]]
  set unc          [dict get $uncertainty $side]
  if {$side eq "min"} {
    set credit [expr {$capture_time + $unc + $margin - $required}]
  } else {
    set credit [expr {$required - $capture_time + $unc + $margin}]
  }
  set credit [expr {$credit - 1250.0 * round($credit / 1250.0)}]

  set capture      [$path_end target_clk_path]
  set capture_pin  ""
  set capture_pins {}
  if {$capture ne "" && $capture ne "NULL"} {
    set capture_pin  [$capture pin]
    set capture_pins [$capture pins]
  }
  return [dict create launch $launch start $start first_arrival $first_arrival \
    last_arrival $last_arrival capture_pin $capture_pin capture_pins $capture_pins \
    capture_time $capture_time hold_delay $hold_delay hold_cells $hold_cells \
    credit $credit slack [ps [$path_end slack]] pins $pins side $side]
}

proc clock_name {clock} {
  expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
}

# Launch clock arrival and data path delay. A path from a port counts from
# its input arrival.
proc launch_figures {figures} {
  if {[dict get $figures launch] eq ""} {
    dict set figures launch      [dict get $figures start]
    dict set figures launch_time [dict get $figures first_arrival]
  } else {
    dict set figures launch_time [get_property [dict get $figures launch] arrival_[dict get $figures side]_rise]
  }
  dict set figures data [expr {[dict get $figures last_arrival] - [dict get $figures launch_time]}]
  return $figures
}

if {$corner eq "FF"} {

  # ==========================================================================
  # Hold delay cells
  # ==========================================================================
  set hold_cells {}
  foreach cell [get_cells hold*] {
    if {[cell_kind $cell] eq "delay"} {
      lappend hold_cells $cell
    }
  }

  # Cells already present after the tree stage came from its repair, the rest
  # from the routed repair. The tree stage database is read into a second
  # database object, so the loaded design is left alone.
  set cts_names [dict create]
  set cts_known 0
  set cts_db    [odb::dbDatabase_create]
  if {[file exists $build/6_cts.odb] && ![catch {odb::read_db $cts_db $build/6_cts.odb}]} {
    set cts_known 1
    foreach inst [[[$cts_db getChip] getBlock] getInsts] {
      if {[string match hold* [$inst getName]]} {
        dict set cts_names [$inst getName] 1
      }
    }
  }
  odb::dbDatabase_destroy $cts_db

  # Forward through delay cells and buffers to the pins the cell delays.
  # Where the chain ends on a logic input, the endpoint is taken from the
  # worst hold path through the cell, since the logic cone beyond it also
  # holds endpoints that the cell does not limit.
  proc delayed_endpoints {cell} {
    set found   {}
    set logic   0
    set visited {}
    set front   [list [net_of [output_pin $cell]]]
    while {[llength $front]} {
      set net   [lindex $front 0]
      set front [lrange $front 1 end]
      if {$net eq "" || [get_full_name $net] in $visited} {
        continue
      }
      lappend visited [get_full_name $net]
      foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend found $port
      }
      foreach load [net_loads $net] {
        set load_cell [get_cells -of_objects $load]
        switch [cell_kind $load_cell] {
          delay - buffer {
            lappend front [net_of [output_pin $load_cell]]
          }
          logic {
            set logic 1
          }
          default {
            lappend found $load
          }
        }
      }
    }
    if {$logic} {
      set path_end [lindex [find_timing_paths -path_delay min -through [output_pin $cell] -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path_end ne ""} {
        lappend found [get_property $path_end endpoint]
      }
    }
    return [list $found $logic]
  }

  proc endpoint_type {pin} {
    if {[is_port $pin]} {
      return "output port"
    }
    set cell [get_cells -of_objects $pin]
    set name [get_property $pin lib_pin_name]
    switch [cell_kind $cell] {
      macro {
        regsub {\[[0-9]+\]$} $name {} group
        return "macro [get_property $cell ref_name] $group"
      }
      gate {
        return "clock gate $name"
      }
      register {
        return [expr {$name in {D SI} ? "register $name" : "register pin $name"}]
      }
    }
    return "other $name"
  }

  set endpoint_cells [dict create]
  set endpoint_pins  [dict create]
  set through_logic  [dict create]
  set cell_endpoints [dict create]
  foreach cell $hold_cells {
    set name [get_full_name $cell]
    lassign [delayed_endpoints $cell] found logic
    set names {}
    foreach pin $found {
      set pin_name [get_full_name $pin]
      dict lappend endpoint_cells $pin_name $name
      dict set endpoint_pins $pin_name $pin
      if {$logic} {
        dict set through_logic $pin_name 1
      }
      lappend names $pin_name
    }
    dict set cell_endpoints $name [lsort -unique $names]
  }
  puts "timing_causes: [llength $hold_cells] hold cells reach [dict size $endpoint_pins] endpoints"

  # Each endpoint's worst hold path gives its slack. The figures are taken
  # from the worst path through the endpoint's own hold cells, and the bare
  # path is the shorter of the two with the cells' delay taken out.
  set records   [dict create]
  set rechecked 0
  dict for {pin_name pin} $endpoint_pins {
    set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
      dict set records $pin_name [dict create class "[endpoint_type $pin], no hold check"]
      continue
    }
    set worst [path_figures $path_end min]
    set clocks [list [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]]]
    set own [lsort -unique [dict get $endpoint_cells $pin_name]]
    set crossed 0
    foreach cell [dict get $worst hold_cells] {
      if {$cell in $own} {
        set crossed 1
        break
      }
    }
    set primary $worst
    if {!$crossed} {
      incr rechecked
      set through [get_pins [lmap cell $own { string cat $cell /Y }]]
      set other [lindex [find_timing_paths -path_delay min -through $through -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
      if {$other ne ""} {
        set primary [path_figures $other min]
        set clocks [list [clock_name [get_property $other startpoint_clock]] [clock_name [get_property $other endpoint_clock]]]
      }
    }
    set worst   [launch_figures $worst]
    set primary [launch_figures $primary]
    set bare [expr {min([dict get $worst data] - [dict get $worst hold_delay], \
      [dict get $primary data] - [dict get $primary hold_delay])}]

    set type   [endpoint_type $pin]
    set launch [dict get $primary launch]
    lassign $clocks start_clock end_clock
    if {[is_port $launch]} {
      set class "from input port, to [lindex [split $type] 0] [lindex [split $type] 1]"
    } elseif {$type in {"register D" "register SI"}} {
      if {$start_clock ne $end_clock} {
        set class "$type, $start_clock to $end_clock"
      } elseif {[cell_kind [get_cells -of_objects $launch]] eq "macro"} {
        set class "$type, macro launch"
      } else {
        set class "$type, [clock_relation $launch [dict get $primary capture_pin]]"
      }
    } else {
      set class $type
    }

    set nominal ""
    set capture_pin [dict get $primary capture_pin]
    if {$capture_pin ne "" && ![is_port $launch]} {
      set nominal [expr {[nominal_arrival $capture_pin] - [nominal_arrival $launch]}]
    }
    dict set records $pin_name [dict create class $class \
      skew [expr {[dict get $primary capture_time] - [dict get $primary launch_time]}] \
      nominal $nominal credit [dict get $primary credit] bare $bare \
      hold_delay [dict get $primary hold_delay] slack [dict get $worst slack] \
      bare_slack [expr {[dict get $primary slack] - [dict get $primary hold_delay]}] \
      logic [dict exists $through_logic $pin_name]]
  }

  # A cell is counted once, under the endpoint with the least hold slack
  set classes     [dict create]
  set class_cells [dict create]
  dict for {cell names} [dict get $cell_endpoints] {
    set best ""
    set least 1e9
    foreach pin_name $names {
      set record [dict get $records $pin_name]
      set slack  [expr {[dict exists $record slack] ? [dict get $record slack] : 1e8}]
      if {$slack < $least} {
        set least $slack
        set best  $pin_name
      }
    }
    set class [expr {$best eq "" ? "no endpoint found" : [dict get $records $best class]}]
    dict incr classes $class
    dict lappend class_cells $class $cell
  }

  set channel [open $outputs/hold_$corner.txt w]
  puts $channel "Hold delay cells by endpoint class, corner $corner, func mode"
  set tree_stage 0
  foreach cell $hold_cells {
    if {[dict exists $cts_names [get_full_name $cell]]} {
      incr tree_stage
    }
  }
  puts $channel [format "%d hold cells (%s present after the tree stage, %s added later), %d endpoints, %d whose worst path misses their own cells" \
    [llength $hold_cells] [expr {$cts_known ? $tree_stage : "n/a"}] \
    [expr {$cts_known ? [llength $hold_cells] - $tree_stage : "n/a"}] [dict size $endpoint_pins] $rechecked]
  puts $channel "skew is capture minus launch clock arrival in ps (late capture, early launch as timed), nominal is the same without derates,"
  puts $channel "CRPR is the credit the tool applied, bare path is the shortest data path less the hold cells' own delay,"
  puts $channel "cell is the hold cell delay on the path, slack is the worst hold slack now and bare slack the slack less the cell delay,"
  puts $channel "<0 to <15 count the endpoints whose bare slack is under 0, 5, 10 and 15 ps"
  puts $channel ""
  puts $channel [format "%-48s %6s %5s %5s %6s %6s %8s %8s %8s %7s %8s %8s %8s %8s %5s %5s %5s %5s" \
    class cells cts later ends logic "skew med" "skew p90" "nom med" "CRPR" "bare med" "cell med" "slack" "bare slk" "<0" "<5" "<10" "<15"]

  set class_stats [dict create]
  dict for {pin_name record} $records {
    set class [dict get $record class]
    dict lappend class_stats $class $record
  }
  foreach class [lsort [lsort -unique [concat [dict keys $class_stats] [dict keys $classes]]]] {
    set cells [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
    set cts 0
    if {[dict exists $class_cells $class]} {
      foreach cell [dict get $class_cells $class] {
        if {[dict exists $cts_names $cell]} {
          incr cts
        }
      }
    }
    set values [dict create skew {} nominal {} credit {} bare {} hold_delay {} slack {} bare_slack {}]
    set ends  0
    set logic 0
    if {[dict exists $class_stats $class]} {
      foreach record [dict get $class_stats $class] {
        incr ends
        if {![dict exists $record slack]} {
          continue
        }
        incr logic [dict get $record logic]
        foreach key [dict keys $values] {
          if {[dict get $record $key] ne ""} {
            dict lappend values $key [dict get $record $key]
          }
        }
      }
    }
    set short [lmap limit {0 5 10 15} {
      llength [lmap value [dict get $values bare_slack] { expr {$value < $limit ? 1 : [continue]} }]
    }]
    puts $channel [format "%-48s %6d %5s %5s %6d %6d %8s %8s %8s %7s %8s %8s %8s %8s %5d %5d %5d %5d" \
      $class $cells [expr {$cts_known ? $cts : "n/a"}] [expr {$cts_known ? $cells - $cts : "n/a"}] $ends $logic \
      [figure [median [dict get $values skew]]] [figure [percentile [dict get $values skew] 0.9]] \
      [figure [median [dict get $values nominal]]] [figure [median [dict get $values credit]]] \
      [figure [median [dict get $values bare]]] [figure [median [dict get $values hold_delay]]] \
      [figure [median [dict get $values slack]]] [figure [median [dict get $values bare_slack]]] {*}$short]
  }

  foreach type {"output port" "clock gate"} {
    if {![llength [lsearch -all -glob [dict keys $class_stats] "*$type*"]]} {
      puts $channel "No hold cell delays an endpoint of type $type."
    }
  }

  # ==========================================================================
  # Macro clock pins
  # ==========================================================================
  # Registers launching into a macro are found backwards through logic from
  # its data, address and enable pins
  proc launching_registers {macro} {
    global macro_clock_names
    set registers [dict create]
    set visited   {}
    set front     {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni $macro_clock_names} {
        lappend front [net_of $pin]
      }
    }
    while {[llength $front]} {
      set net   [lindex $front 0]
      set front [lrange $front 1 end]
      if {$net eq "" || [get_full_name $net] in $visited} {
        continue
      }
      lappend visited [get_full_name $net]
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      switch [cell_kind $cell] {
        register {
          dict set registers [get_full_name $cell] [clock_pin_of $cell]
        }
        macro - gate {
        }
        default {
          foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            lappend front [net_of $input]
          }
        }
      }
    }
    return [dict values $registers]
  }

  puts $channel ""
  puts $channel "Macro clock pins against the registers launching into them, nominal arrival in ps at $corner"
  puts $channel [format "%-44s %-5s %-22s %8s %6s %9s %8s %6s" macro pin driver arrival regs "reg med" "macro-reg" "cells"]
  foreach macro [get_cells -hierarchical *] {
    if {[cell_kind $macro] ne "macro"} {
      continue
    }
    set macro_name [get_full_name $macro]
    set cells 0
    dict for {pin_name names} $endpoint_cells {
      if {[string first "$macro_name/" $pin_name] == 0} {
        incr cells [llength [lsort -unique $names]]
      }
    }
    set launches [lmap pin [launching_registers $macro] { expr {$pin eq "" ? [continue] : [nominal_arrival $pin]} }]
    set launch_median [median $launches]
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni $macro_clock_names} {
        continue
      }
      set arrival [nominal_arrival $pin]
      set driver  [net_driver [net_of $pin]]
      puts $channel [format "%-44s %-5s %-22s %8.1f %6d %9s %8s %6d" $macro_name [get_property $pin lib_pin_name] \
        [expr {$driver eq "" ? "none" : [get_full_name [get_cells -of_objects $driver]]}] $arrival [llength $launches] \
        [figure $launch_median] [figure [expr {$launch_median eq "" ? "" : $arrival - $launch_median}]] $cells]
    }
  }

  # ==========================================================================
  # Scan inputs in shift mode
  # ==========================================================================
  # The SI hold arc of SDFH has no condition, so SI is timed for hold in func
  # mode as well. Shift mode is taken as scan_en and test_mode at 1 on the
  # func clocks. This gives the hold checks of kva_shift.sdc, which differs
  # otherwise in clock periods and maximum delays. With scan_en at 1,
  # OpenSTA passes no clock through a gate whose SE pin it drives, so the
  # registers behind such gates are untimed in shift mode.
  set modes [dict create]
  dict for {pin_name record} $records {
    if {![dict exists $record slack]} {
      continue
    }
    regexp {^(register SI|register D|from input port, to register SI|from input port, to register D)} [dict get $record class] -> group
    if {[info exists group]} {
      dict lappend modes "$group func" [dict get $record slack]
      dict lappend group_pins $group $pin_name
      unset group
    }
  }
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  set dead_gates 0
  foreach cell [get_cells -hierarchical *] {
    if {[cell_kind $cell] eq "gate" && [get_property [output_pin $cell] arrival_min_rise] > 1e6} {
      incr dead_gates
    }
  }
  set dead_registers 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[cell_kind [get_cells -of_objects $pin]] eq "register" && [get_property $pin arrival_min_rise] > 1e6} {
      incr dead_registers
    }
  }
  dict for {group names} $group_pins {
    foreach pin_name $names {
      set path_end [lindex [find_timing_paths -path_delay min -to [dict get $endpoint_pins $pin_name] -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path_end ne ""} {
        dict lappend modes "$group shift" [ps [$path_end slack]]
      }
    }
  }

  puts $channel ""
  puts $channel "Register data and scan pins with hold cells, hold slack in func mode (scan_en 0) and shift mode (scan_en 1), ps"
  puts $channel [format "In shift mode %d clock gates pass no clock arrival and %d register clock pins are unclocked." $dead_gates $dead_registers]
  puts $channel [format "%-36s %-6s %6s %9s %8s %8s" endpoints mode timed untimed "slack min" "median"]
  foreach group [lsort [dict keys $group_pins]] {
    set total [llength [dict get $group_pins $group]]
    foreach mode {func shift} {
      set slacks [expr {[dict exists $modes "$group $mode"] ? [dict get $modes "$group $mode"] : {}}]
      puts $channel [format "%-36s %-6s %6d %9d %8s %8s" $group $mode [llength $slacks] [expr {$total - [llength $slacks]}] \
        [figure [percentile $slacks 0]] [figure [median $slacks]]]
    }
  }
  close $channel
}

if {$corner eq "SS"} {

  # ==========================================================================
  # Worst setup paths
  # ==========================================================================
  # One path per endpoint, checks against core_clk and cfg_clk only
  set path_ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    if {[$path_end check_role] ni {setup "output setup"}} {
      continue
    }
    set clock [get_property $path_end endpoint_clock]
    if {$clock eq "" || [get_name $clock] ni {core_clk cfg_clk}} {
      continue
    }
    lappend path_ends $path_end
    if {[llength $path_ends] == 50} {
      break
    }
  }

  set raw {}
  foreach path_end $path_ends {
    lappend raw [list [path_figures $path_end max] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }

  set rows {}
  foreach entry $raw {
    lassign $entry figures start end
    set figures [launch_figures $figures]
    set launch  [dict get $figures launch]

    # Common point, walked from the clock root down both clock paths
    set launch_path  [lreverse [lrange [dict get $figures pins] [expr {[lsearch -exact [dict get $figures pins] [dict get $figures start]] + 1}] end]]
    set capture_path [lreverse [dict get $figures capture_pins]]
    set common ""
    foreach launch_pin $launch_path capture_pin $capture_path {
      if {$launch_pin eq "" || $capture_pin eq "" || [get_full_name $launch_pin] ne [get_full_name $capture_pin]} {
        break
      }
      set common $launch_pin
    }

    set row [dict create slack [dict get $figures slack] start $start end $end data [dict get $figures data] \
      launch [dict get $figures launch_time] capture [dict get $figures capture_time] \
      credit [dict get $figures credit] hold [dict get $figures hold_delay] common none uncommon_launch "" uncommon_capture "" \
      ocv "" ocv_five "" skew "" loss ""]
    set capture_pin [dict get $figures capture_pin]
    if {![is_port $launch] && $capture_pin ne ""} {
      dict set row loss [expr {[dict get $figures launch_time] - [dict get $figures capture_time] - [dict get $figures credit]}]
      dict set row skew [expr {[nominal_arrival $launch] - [nominal_arrival $capture_pin]}]
    }
    if {$common ne "" && ![is_port $launch] && $capture_pin ne ""} {
      set common_name [get_full_name $common]
      if {![is_port $common]} {
        set common_name [get_full_name [get_cells -of_objects $common]]
      }
      set launch_late   [expr {[get_property $launch arrival_max_rise] - [get_property $common arrival_max_rise]}]
      set launch_early  [expr {[get_property $launch arrival_min_rise] - [get_property $common arrival_min_rise]}]
      set capture_late  [expr {[get_property $capture_pin arrival_max_rise] - [get_property $common arrival_max_rise]}]
      set capture_early [expr {[get_property $capture_pin arrival_min_rise] - [get_property $common arrival_min_rise]}]
      dict set row common $common_name
      dict set row uncommon_launch  $launch_late
      dict set row uncommon_capture $capture_early
      dict set row ocv      [expr {($launch_late - $launch_early) / 2.0 + ($capture_late - $capture_early) / 2.0}]
      dict set row ocv_five [expr {0.05 * ($launch_late + $launch_early) / 2.0 + 0.05 * ($capture_late + $capture_early) / 2.0}]
    }
    lappend rows $row
  }

  set channel [open $outputs/setup_$corner.txt w]
  puts $channel "Worst [llength $rows] setup paths, corner $corner, func mode, one per endpoint, times in ps"
  puts $channel "launch is the late launch clock arrival, capture the early capture clock arrival, as timed"
  puts $channel "common is the deepest cell shared by both clock paths, uncommon launch is late and uncommon capture early from it"
  puts $channel "OCV is the derate share of the uncommon part from late and early arrivals, 5% is the same estimated from nominal delays"
  puts $channel "skew is nominal launch minus capture arrival, loss is launch minus capture minus CRPR"
  puts $channel "hold is the delay of hold cells within the data path"
  puts $channel ""
  puts $channel [format "%4s %7s %8s %6s %8s %8s %6s %8s %8s %6s %6s %6s %6s  %-30s %-62s %s" \
    rank slack data hold launch capture CRPR "unc lau" "unc cap" OCV "5%" skew loss common startpoint endpoint]
  set rank 0
  foreach row $rows {
    incr rank
    puts $channel [format "%4d %7.1f %8.1f %6.1f %8.1f %8.1f %6s %8s %8s %6s %6s %6s %6s  %-30s %-62s %s" $rank \
      [dict get $row slack] [dict get $row data] [dict get $row hold] [dict get $row launch] [dict get $row capture] \
      [figure [dict get $row credit]] \
      [figure [dict get $row uncommon_launch]] [figure [dict get $row uncommon_capture]] [figure [dict get $row ocv]] \
      [figure [dict get $row ocv_five]] [figure [dict get $row skew]] [figure [dict get $row loss]] \
      [dict get $row common] [dict get $row start] [dict get $row end]]
  }

  # Summary of the clock share
  set losses {}
  set skews  {}
  set ocvs   {}
  set fives  {}
  set credits {}
  foreach row $rows {
    lappend credits [dict get $row credit]
    if {[dict get $row loss] ne ""} {
      lappend losses [dict get $row loss]
      lappend skews  [dict get $row skew]
    }
    if {[dict get $row ocv] ne ""} {
      lappend ocvs  [dict get $row ocv]
      lappend fives [dict get $row ocv_five]
    }
  }
  puts $channel ""
  puts $channel "Clock share of the lost margin over these paths (ps)"
  puts $channel [format "%-44s %8s %8s %8s %8s" item mean median min max]
  foreach {item values} [list "clock loss (launch - capture - CRPR)" $losses "nominal skew (launch - capture)" $skews \
      "OCV on the uncommon clock path" $ocvs "OCV at 5% of nominal uncommon delay" $fives "CRPR credit" $credits] {
    puts $channel [format "%-44s %8s %8s %8s %8s" $item [figure [mean $values]] [figure [median $values]] \
      [figure [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]] \
      [figure [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]]]
  }
  puts $channel [format "%-44s %8.1f" "setup uncertainty" [dict get $uncertainty max]]

  # The loss is the nominal skew plus the OCV on the uncommon path, because
  # the nominal arrival is the mean of the late and early one and the CRPR
  # credit is the late to early spread at the common cell
  set mean_loss [mean $losses]
  if {$mean_loss ne "" && $mean_loss != 0} {
    puts $channel ""
    puts $channel [format "Of the mean clock loss of %.1f ps over %d paths, %.1f ps (%.0f%%) is nominal skew and %.1f ps (%.0f%%) is OCV on the uncommon clock path." \
      $mean_loss [llength $losses] [mean $skews] [expr {100.0 * [mean $skews] / $mean_loss}] \
      [expr {$mean_loss - [mean $skews]}] [expr {100.0 * ($mean_loss - [mean $skews]) / $mean_loss}]]
  } else {
    puts $channel "The split of the clock loss could not be computed, no path has a register launch and a capture clock pin."
  }
  close $channel

  # ==========================================================================
  # core_clk tree
  # ==========================================================================
  # Walked from the port through buffers, inverters and clock gates. A sink
  # is a register or macro clock pin, and a leaf net is one that drives a
  # register clock pin.
  set dbu [$block getDbUnitsPerMicron]
  proc location {cell} {
    global dbu
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    format "(%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }

  # Each queued net carries its buffer level, its clock gate, its depth in
  # cells, the splits above it and the split loads it hangs from
  set registers {}
  set macro_sinks {}
  set leaves [dict create]
  set gates  {}
  set splits {}
  set below  [dict create]
  set front  [list [list [get_nets [[[$block findBTerm core_clk] getNet] getName]] 0 "" 0 0 {}]]
  while {[llength $front]} {
    lassign [lindex $front 0] net level gate depth split marks
    set front [lrange $front 1 end]
    set children {}
    set sinks    {}
    foreach load [net_loads $net] {
      set cell [get_cells -of_objects $load]
      switch [cell_kind $cell] {
        buffer {
          lappend children [list $cell [expr {$level + 1}] $gate]
        }
        gate {
          if {[get_property $load lib_pin_name] eq "CLK"} {
            lappend gates [list $cell [net_of [output_pin $cell]]]
            lappend children [list $cell $level $cell]
          }
        }
        register {
          lappend registers [list $load $level $gate]
          lappend sinks $load
          foreach mark $marks {
            dict incr below $mark
          }
        }
        macro {
          lappend macro_sinks [list $load $level]
        }
      }
    }
    if {[llength $sinks]} {
      dict set leaves [get_full_name $net] [list [llength $sinks] [expr {$gate ne ""}]]
    }
    set branch [expr {[llength $children] > 1}]
    if {$branch && $split < 3} {
      lappend splits [list [expr {$split + 1}] $depth [net_driver $net] [lmap child $children { lindex $child 0 }]]
    }
    foreach child $children {
      lassign $child cell child_level child_gate
      set child_marks $marks
      if {$branch && $split < 3} {
        lappend child_marks [get_full_name $cell]
      }
      lappend front [list [net_of [output_pin $cell]] $child_level $child_gate [expr {$depth + 1}] \
        [expr {$split + $branch}] $child_marks]
    }
  }

  set histogram [dict create]
  set arrivals  {}
  set lates     {}
  set gated     0
  foreach entry $registers {
    lassign $entry pin level gate
    dict incr histogram "$level [expr {$gate eq "" ? "free" : "gated"}]"
    lappend arrivals [list [nominal_arrival $pin] [get_full_name $pin]]
    lappend lates [get_property $pin arrival_max_rise]
    if {$gate ne ""} {
      incr gated
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]

  set channel [open $outputs/tree_$corner.txt w]
  puts $channel "core_clk tree at $corner, [llength $registers] registers, [llength $macro_sinks] macro clock pins"
  puts $channel ""
  puts $channel "Buffer levels from the port to each register (clock gates not counted as levels)"
  puts $channel [format "%6s %8s %8s %8s" levels free gated total]
  set levels [lsort -integer -unique [lmap key [dict keys $histogram] { lindex $key 0 }]]
  foreach level $levels {
    set free  [expr {[dict exists $histogram "$level free"] ? [dict get $histogram "$level free"] : 0}]
    set under [expr {[dict exists $histogram "$level gated"] ? [dict get $histogram "$level gated"] : 0}]
    puts $channel [format "%6d %8d %8d %8d" $level $free $under [expr {$free + $under}]]
  }

  puts $channel ""
  puts $channel "Insertion delay to the register clock pins (ps), nominal is the mean of early and late"
  set nominals [lmap entry $arrivals { lindex $entry 0 }]
  puts $channel [format "%-10s %8s %8s %8s %8s" "" min median max skew]
  puts $channel [format "%-10s %8.1f %8.1f %8.1f %8.1f" nominal [lindex $nominals 0] [median $nominals] [lindex $nominals end] \
    [expr {[lindex $nominals end] - [lindex $nominals 0]}]]
  puts $channel [format "%-10s %8.1f %8.1f %8.1f %8.1f" late [percentile $lates 0] [median $lates] [percentile $lates 1.0] \
    [expr {[percentile $lates 1.0] - [percentile $lates 0]}]]
  puts $channel "earliest [lindex $arrivals 0 1], latest [lindex $arrivals end 1]"

  set macro_arrivals [lmap entry $macro_sinks { nominal_arrival [lindex $entry 0] }]
  puts $channel [format "macro clock pins: nominal %s to %s ps, %s to %s buffer levels" \
    [figure [percentile $macro_arrivals 0]] [figure [percentile $macro_arrivals 1.0]] \
    [percentile [lmap entry $macro_sinks { lindex $entry 1 }] 0] [percentile [lmap entry $macro_sinks { lindex $entry 1 }] 1.0]]

  puts $channel ""
  set sizes [lmap entry [dict values $leaves] { lindex $entry 0 }]
  set gated_leaves [llength [lmap entry [dict values $leaves] { expr {[lindex $entry 1] ? 1 : [continue]} }]]
  puts $channel [format "Leaf nets: %d (%d behind clock gates), register sinks per leaf min %d, median %s, max %d" \
    [dict size $leaves] $gated_leaves [tcl::mathfunc::min {*}$sizes] [median $sizes] [tcl::mathfunc::max {*}$sizes]]
  set bins [dict create]
  foreach size $sizes {
    set low [expr {($size - 1) / 5 * 5 + 1}]
    dict incr bins $low
  }
  puts $channel [format "%10s %6s" sinks leaves]
  foreach low [lsort -integer [dict keys $bins]] {
    puts $channel [format "%10s %6d" "$low-[expr {$low + 4}]" [dict get $bins $low]]
  }

  puts $channel ""
  puts $channel [format "Clock gates: %d, registers behind them %d, on the free tree %d" \
    [llength $gates] $gated [expr {[llength $registers] - $gated}]]
  set gate_counts [dict create]
  foreach entry $registers {
    lassign $entry pin level gate
    if {$gate ne ""} {
      dict incr gate_counts [get_full_name $gate]
    }
  }
  puts $channel [format "%-56s %-22s %6s" gate master regs]
  foreach entry [lsort -dictionary -index 0 [lmap entry $gates { list [get_full_name [lindex $entry 0]] [lindex $entry 0] }]] {
    set name [lindex $entry 0]
    puts $channel [format "%-56s %-22s %6d" $name [get_property [lindex $entry 1] ref_name] \
      [expr {[dict exists $gate_counts $name] ? [dict get $gate_counts $name] : 0}]]
  }

  # First three splits below the port, with the cell locations in um
  puts $channel ""
  puts $channel "Splits of the tree: the first three nets below the port with more than one clock cell load,"
  puts $channel "each load with its location and the registers below it"
  puts $channel [format "%5s %5s %-28s %-16s %s" split depth driver "at" "loads"]
  foreach entry [lsort -integer -index 0 $splits] {
    lassign $entry split depth driver children
    set driver_name [expr {$driver eq "" ? "port core_clk" : [get_full_name [get_cells -of_objects $driver]]}]
    set driver_at   [expr {$driver eq "" ? "" : [location [get_cells -of_objects $driver]]}]
    set loads {}
    foreach cell $children {
      set name [get_full_name $cell]
      lappend loads "$name [location $cell] [expr {[dict exists $below $name] ? [dict get $below $name] : 0}]"
    }
    puts $channel [format "%5d %5d %-28s %-16s %s" $split $depth $driver_name $driver_at [lindex $loads 0]]
    foreach load [lrange $loads 1 end] {
      puts $channel [format "%5s %5s %-28s %-16s %s" "" "" "" "" $load]
    }
  }
  close $channel
}

puts [format "timing_causes: %s done in %d s" $corner [expr {[clock seconds] - $started}]]
