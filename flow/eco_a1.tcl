# ----------------------------------------------------------------------------
# eco_a1.tcl  Revision A1 netlist edit from A0's spare cells
# ----------------------------------------------------------------------------
source flow/config.tcl
set build   $::env(A1_BUILD)
set out     $build/eco
set reports $build/reports
file mkdir $out $reports

read_db $::env(A1_BASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Liberty gives the cell functions that nets are matched by, and the hold
# timing below
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set_thread_count 4

# ============================================================================
# Netlist queries
# ============================================================================
# Registers keep the names that synthesis gave them, with brackets escaped
# in the database. Every flop has QN only, so a register's net is its
# complement.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco_a1: no instance $name"
  }
  return $inst
}

proc register_qn {name} {
  return [[[find_inst $name] findITerm QN] getNet]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Input pins on a net, scan inputs left out
proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The net and every buffered copy of it
proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend nets {*}[buffer_tree [output_net $inst]]
    }
  }
  return $nets
}

# Logic loads behind buffers
proc logic_loads {net} {
  set pins {}
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend pins {*}[logic_loads [output_net $inst]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

source flow/eco_a1_vias.tcl

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ============================================================================
# Cell functions
# ============================================================================
# A net's value is computed from its driver's Liberty function, back to
# nets whose values are given. A cone that reaches any other register or
# port is not a function of those nets and raises an error.
set functions [dict create]
proc output_function {inst} {
  global functions
  set master [[$inst getMaster] getName]
  if {![dict exists $functions $master]} {
    set cell [lindex [get_lib_cells */$master] 0]
    set expression ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set expression [[$cell find_liberty_port [[$iterm getMTerm] getName]] function]
      }
    }
    if {$expression eq ""} {
      error "eco_a1: no function for $master"
    }
    set expression [string map {* " && " + " || "} $expression]
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {$pins(\1)} expression
    dict set functions $master $expression
  }
  return [dict get $functions $master]
}

proc net_value {net values} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [is_register [$driver getInst]]} {
    error "eco_a1: $name is outside the cone"
  }
  set inst [$driver getInst]
  array set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pins([[$iterm getMTerm] getName]) [net_value [$iterm getNet] $values]
    }
  }
  return [expr [output_function $inst]]
}

# A net within a few gates of the leaves whose value equals the given
# function of theirs, over every combination. The function is a lambda of
# the list of leaf values, in the order of the leaves.
proc find_function {leaves depth function} {
  set candidates [dict create]
  set frontier $leaves
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [load_pins $net] {
        set inst [$iterm getInst]
        if {[is_register $inst] || [output_net $inst] eq "NULL"} {
          continue
        }
        set output [output_net $inst]
        if {![dict exists $candidates [$output getName]]} {
          dict set candidates [$output getName] $output
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  set count [llength $leaves]
  dict for {name net} $candidates {
    set match 1
    for {set pattern 0} {$pattern < (1 << $count) && $match} {incr pattern} {
      set values [dict create]
      set bits {}
      for {set index 0} {$index < $count} {incr index} {
        set bit [expr {($pattern >> $index) & 1}]
        dict set values [[lindex $leaves $index] getName] $bit
        lappend bits $bit
      }
      if {[catch {net_value $net $values} value] || $value != [apply $function $bits]} {
        set match 0
      }
    }
    if {$match} {
      return $net
    }
  }
  return NULL
}

# The active-high reset of a domain, as the synchronizer's output ORed with
# test_mode and inverted
proc domain_reset {synchronizer} {
  set second [pin_net [find_inst $synchronizer.u_second] QN]
  set test   [[[ord::get_db_block] findBTerm test_mode] getNet]
  set leaves [list $second $test]
  set net [find_function $leaves 8 {bits {expr {!([lindex $bits 0] || [lindex $bits 1])}}}]
  if {$net eq "NULL"} {
    error "eco_a1: no reset net of $synchronizer"
  }
  return $net
}

# ============================================================================
# Spare cells
# ============================================================================
# A spare is free while every input but clock and scan sits on its cluster's
# tie net. Its flops are used only on a clock leaf that reaches the port
# through buffers and inverters alone.
proc clock_root {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {$inversions % 2 ? "inverted" : [$bterm getName]}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return undriven
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return gated
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set net [pin_net [$driver getInst] A]
  }
  return undriven
}

proc is_tie {net} {
  expr {$net eq "NULL" || [regexp {^spare_[0-9]+_low$} [$net getName]]}
}

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && ![is_tie [$iterm getNet]]} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match SDF* [[$inst getMaster] getName]]} {
      if {[llength [load_pins [$iterm getNet]]] > 0} {
        return 0
      }
    }
  }
  return 1
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set kind [clock_root [pin_net $inst CLK]]
    if {$kind ni {core_clk cfg_clk} || [pin_net $inst SI] eq "NULL" || [pin_net $inst QN] eq "NULL"} {
      continue
    }
  } else {
    regexp {^([A-Z]+[0-9]*)x} $master -> kind
  }
  if {[spare_free $inst]} {
    dict lappend spares $kind $inst
  }
}
dict for {kind insts} $spares {
  puts [format "eco_a1: %4d free spare %s" [llength $insts] $kind]
}

# Nets whose pins change, whose wires are routed again
set changed [dict create]
proc touch {net} {
  global changed
  if {$net ne "NULL"} {
    dict set changed [$net getName] 1
  }
}

# Each pin that changes net keeps the V1 via that A0 gave it, so its A0 via
# is noted before the first move
set a0_vias [dict create]
proc note_via {iterm} {
  global a0_vias
  set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  if {![dict exists $a0_vias $key]} {
    dict set a0_vias $key [pin_vias $iterm]
  }
}

proc reconnect {iterm net} {
  note_via $iterm
  set inst [$iterm getInst]
  set old  [$iterm getNet]
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
    $old setDoNotTouch $old_keep
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $keep
}

# The spare of a kind nearest to the middle of the cells it joins, or to
# a given point
set table {}
set used  [dict create]
proc middle {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [location $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc take_spare {kind anchors {point {}}} {
  global spares
  lassign [expr {[llength $point] ? $point : [middle $anchors]}] x y
  set best ""
  set best_distance 1e9
  foreach inst [dict get $spares $kind] {
    lassign [location $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_a1: no free spare $kind"
  }
  dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
  return [list $best $best_distance]
}

# A spare gate on the given input nets, driving a new net. Anchors are
# further cells that its output will reach.
proc spare_gate {change kind inputs name function {anchors {}}} {
  global block table used
  foreach {pin net} $inputs {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      lappend anchors [$driver getInst]
    }
  }
  lassign [take_spare $kind $anchors] inst distance
  foreach {pin net} $inputs {
    reconnect [$inst findITerm $pin] $net
  }
  set net [odb::dbNet_create $block eco_a1_$name]
  reconnect [$inst findITerm Y] $net
  lappend table [list $change [$inst getName] [[$inst getMaster] getName] $function]
  dict incr used $change
  puts [format "eco_a1: change %-4s %-14s %-22s %-40s %5.1f um from its cells" $change [$inst getName] [[$inst getMaster] getName] $function $distance]
  return $net
}

# A spare flop of a clock domain, placed among its anchors. Its D is
# connected by the caller.
proc spare_flop {change clock function anchors} {
  global table used
  lassign [take_spare $clock $anchors] inst distance
  lappend table [list $change [$inst getName] [[$inst getMaster] getName] $function]
  dict incr used $change
  puts [format "eco_a1: change %-4s %-14s %-22s %-40s %5.1f um from its cells" $change [$inst getName] [[$inst getMaster] getName] $function $distance]
  return $inst
}

# A net that is 1 when every literal is 0, as a tree of NOR2 and NAND2
proc none_of {change literals name} {
  set count [llength $literals]
  if {$count == 1} {
    return [spare_gate $change INV [list A [lindex $literals 0]] $name "$name = ![[lindex $literals 0] getName]"]
  }
  if {$count == 2} {
    return [spare_gate $change NOR2 [list A [lindex $literals 0] B [lindex $literals 1]] $name \
      "$name = !([[lindex $literals 0] getName] | [[lindex $literals 1] getName])"]
  }
  set half  [expr {$count / 2}]
  set left  [any_of $change [lrange $literals 0 [expr {$half - 1}]] ${name}_a]
  set right [any_of $change [lrange $literals $half end] ${name}_b]
  return [spare_gate $change NOR2 [list A $left B $right] $name "$name = !(${name}_a | ${name}_b)"]
}

# A net that is 1 when any literal is 1
proc any_of {change literals name} {
  if {[llength $literals] == 1} {
    return [lindex $literals 0]
  }
  set half  [expr {[llength $literals] / 2}]
  set left  [none_of $change [lrange $literals 0 [expr {$half - 1}]] ${name}_a]
  set right [none_of $change [lrange $literals $half end] ${name}_b]
  return [spare_gate $change NAND2 [list A $left B $right] $name "$name = !(${name}_a & ${name}_b)"]
}

# A net that is 1 when every net is 1, as a tree of NAND2 and NOR2
proc all_of {change nets name} {
  set count [llength $nets]
  if {$count == 1} {
    return [lindex $nets 0]
  }
  if {$count == 2} {
    set both_n [not_all $change $nets ${name}_n]
    return [spare_gate $change INV [list A $both_n] $name "$name = !${name}_n"]
  }
  set half  [expr {$count / 2}]
  set left  [not_all $change [lrange $nets 0 [expr {$half - 1}]] ${name}_a]
  set right [not_all $change [lrange $nets $half end] ${name}_b]
  return [spare_gate $change NOR2 [list A $left B $right] $name "$name = !(${name}_a | ${name}_b)"]
}

# A net that is 0 when every net is 1
proc not_all {change nets name} {
  set count [llength $nets]
  if {$count == 1} {
    return [spare_gate $change INV [list A [lindex $nets 0]] $name "$name = ![[lindex $nets 0] getName]"]
  }
  if {$count == 2} {
    return [spare_gate $change NAND2 [list A [lindex $nets 0] B [lindex $nets 1]] $name \
      "$name = !([[lindex $nets 0] getName] & [[lindex $nets 1] getName])"]
  }
  set half  [expr {$count / 2}]
  set left  [all_of $change [lrange $nets 0 [expr {$half - 1}]] ${name}_a]
  set right [all_of $change [lrange $nets $half end] ${name}_b]
  return [spare_gate $change NAND2 [list A $left B $right] $name "$name = !(${name}_a & ${name}_b)"]
}

# A distant net reaches a point through pairs of spare inverters spread
# evenly on the way, so that no stage drives more than the reach
set repeater_reach 40.0
proc repeated {change net point name} {
  global table used repeater_reach
  lassign [location [[driver_of $net] getInst]] from_x from_y
  lassign $point to_x to_y
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  if {$distance <= $repeater_reach} {
    return $net
  }
  set stages [expr {2 * int(ceil($distance / (3 * $repeater_reach)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / ($stages + 1)}]
    set spot  [list [expr {$from_x + $share * ($to_x - $from_x)}] [expr {$from_y + $share * ($to_y - $from_y)}]]
    lassign [take_spare INV {} $spot] inst offset
    reconnect [$inst findITerm A] $net
    set net [odb::dbNet_create [ord::get_db_block] eco_a1_${name}_$stage]
    reconnect [$inst findITerm Y] $net
    lappend table [list $change [$inst getName] [[$inst getMaster] getName] "${name}_$stage, repeater $stage of $stages"]
    dict incr used $change
    puts [format "eco_a1: change %-4s %-14s %-22s %-40s %5.1f um from its point" $change [$inst getName] \
      [[$inst getMaster] getName] "repeater $stage of $stages for $name" $offset]
  }
  return $net
}

# A register far from where its output is needed gets a clone there: a
# spare flop of its clock whose D follows the register's D. The long wire
# then lies on the D side, which has the slack, and is repeated so that
# its slew stays within Liberty's limit.
set clone_reach 60.0
proc near_register {change name point} {
  global table used clone_reach
  set inst [find_inst $name]
  lassign [location $inst] from_x from_y
  lassign $point to_x to_y
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  if {$distance <= $clone_reach} {
    return [pin_net $inst QN]
  }
  set clock [clock_root [pin_net $inst CLK]]
  if {$clock ni {core_clk cfg_clk}} {
    error "eco_a1: $name is not on an ungated clock leaf and cannot be cloned"
  }
  lassign [take_spare $clock {} $point] clone offset
  reconnect [$clone findITerm D] [repeated $change [pin_net $inst D] [location $clone] clone_d]
  lappend table [list $change [$clone getName] [[$clone getMaster] getName] "clone of $name ($clock)"]
  dict incr used $change
  puts [format "eco_a1: change %-4s %-14s %-22s %-40s %5.1f um from its point, %.1f um from $name" $change \
    [$clone getName] [[$clone getMaster] getName] "clone of $name" $offset $distance]
  return [pin_net $clone QN]
}

# The complement of a net: an inverter that A0 already has, else a spare
proc complement {change net name} {
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
      return [output_net $inst]
    }
  }
  return [spare_gate $change INV [list A $net] $name "$name = ![$net getName]"]
}

# ============================================================================
# Hold ends of A0
# ============================================================================
# A0's final database can carry a hold miss. Its ends are found on A0's own
# extraction, and each gets a pair of spare inverters in front of its pin
# further down, where the setup slack allows. The SPEF is read, since an
# extraction here would reorder every wire of the database and so change
# the text of every net in the patched DEF.
set hold_setup_ps 150
set ::clock_tree_built 1
read_sdc flow/constraints/kva_func.sdc
read_spef -corner slow $::env(A1_SPEF)
read_spef -corner fast $::env(A1_SPEF)

# The ends are listed before any other query, which would free the paths
set short {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max -0.01 \
                -group_path_count 100 -endpoint_path_count 1] {
  lappend short [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set hold_ends {}
foreach {name slack} $short {
  set setup [get_property [get_pins $name] slack_max]
  puts [format "eco_a1: A0 hold end %s %.1f ps at FF, setup slack %.1f ps" $name $slack $setup]
  if {$setup > $hold_setup_ps && [regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    lappend hold_ends [list $inst_name $pin_name]
  }
}

# Nets on paths within a few picoseconds of their limit keep their A0 wires,
# so the route session never reroutes them to clear a corner spacing
set critical_setup_ps 25
set critical_hold_ps  12
# A pin with no net in the timer's view (a top-level port) comes back as a
# NULL net and is passed over, since it has no wire of its own to hold
set critical [dict create]
set without_net {}
foreach {kind corner margin} [list max slow $critical_setup_ps min fast $critical_hold_ps] {
  foreach path [find_timing_paths -path_delay $kind -corner $corner -slack_max $margin \
                  -group_path_count 5000 -endpoint_path_count 4] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      foreach net [get_nets -quiet -of_objects $pin] {
        if {$net eq "NULL"} {
          lappend without_net [get_full_name $pin]
        } else {
          dict set critical [get_full_name $net] 1
        }
      }
    }
  }
}
puts "eco_a1: pins on critical paths with no net of their own: [lsort -unique $without_net]"
set channel [open $out/critical_nets.txt w]
foreach name [lsort [dict keys $critical]] {
  puts $channel $name
}
close $channel
puts "eco_a1: [dict size $critical] nets on paths within $critical_setup_ps ps of setup or $critical_hold_ps ps of hold"

# A net whose cone reaches one of the target nets within a few gates
proc reaches {net targets depth} {
  if {[lsearch -exact $targets $net] >= 0} {
    return 1
  }
  set driver [driver_of $net]
  if {$depth == 0 || $driver eq "NULL" || [is_register [$driver getInst]]} {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches [$iterm getNet] $targets [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Change 1: no page for a new sequence while the pool is low
# ============================================================================
# The grant is pop_request and pop_available. Synthesis folds it into every
# gate that also reads pop_request, so those gates take a qualified
# availability instead. The retry of parked commands reads pop_available
# alone and keeps it.
set request_n   [register_qn pop_request\$_SDFF_PN0_]
set available_n [register_qn pop_available\$_SDFF_PN0_]
set new_n       [register_qn pop_new_sequence\$_SDFF_PN0_]
set available   [complement 1 $available_n available]
set request_nets [buffer_tree $request_n]

# A gate reads pop_request when an input's cone reaches the register, its
# buffered copies included, within a few gates. Synthesis folds the request
# into the gate's other inputs, through its complement too.
proc reads_request {inst} {
  global request_nets
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches [$iterm getNet] $request_nets 3]} {
      return 1
    }
  }
  return 0
}

# A load is on the grant when its gate reads pop_request, or when every
# gate that its output reaches does
proc on_grant {iterm} {
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    return 0
  }
  if {[reads_request $inst]} {
    return 1
  }
  set loads [logic_loads [output_net $inst]]
  if {[llength $loads] == 0} {
    return 0
  }
  foreach load $loads {
    if {![reads_request [$load getInst]]} {
      return 0
    }
  }
  return 1
}

# An inverter on the availability or a buffered copy of it is passed
# through, so that each of its loads is judged alone. Each grant pin keeps
# the polarity of the net that it reads: 0 for pop_available's QN, 1 for
# its complement.
set grant_pins {}
set kept_pins  {}
proc classify {net polarity} {
  global grant_pins kept_pins
  foreach iterm [logic_loads $net] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
      classify [output_net $inst] [expr {!$polarity}]
    } elseif {[on_grant $iterm]} {
      lappend grant_pins [list $polarity $iterm]
    } else {
      lappend kept_pins $iterm
    }
  }
}
classify $available_n 0
if {[llength $grant_pins] == 0 || [llength $kept_pins] == 0} {
  error "eco_a1: grant loads [llength $grant_pins], other loads [llength $kept_pins]"
}

# A grant load far from the others is left out of the gates' placement and
# is reached through repeaters, since one spare gate cannot drive that wire
# within the slew limit. The centre is a median, so that one far load does
# not pull it.
proc median {values} {
  set sorted [lsort -real $values]
  set count  [llength $sorted]
  expr {([lindex $sorted [expr {($count - 1) / 2}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}
set points [lmap pair $grant_pins { location [[lindex $pair 1] getInst] }]
set centre_x [median [lmap point $points { lindex $point 0 }]]
set centre_y [median [lmap point $points { lindex $point 1 }]]
set near_pins {}
set far_pins  {}
foreach pair $grant_pins point $points {
  lassign $point x y
  if {abs($x - $centre_x) + abs($y - $centre_y) > $clone_reach} {
    lappend far_pins $pair
  } else {
    lappend near_pins $pair
  }
}

# Qualified availability, pop_available and not (pop_new_sequence and low_free).
# low_free is registered beside the status logic, far from the grant, and is
# cloned beside it.
set anchors   [lmap pair $near_pins { [lindex $pair 1] getInst }]
set low_near  [near_register 1 low_free\$_SDFF_PN0_ [middle $anchors]]
set blocked_n [spare_gate 1 OAI21 [list A1 $new_n A2 $low_near B $available] grant_available_n \
  "grant_available_n = !(pop_available & !(pop_new_sequence & low_free))" $anchors]
set blocked   [spare_gate 1 INV [list A $blocked_n] grant_available \
  "grant_available = !grant_available_n" $anchors]

foreach pair $near_pins {
  lassign $pair polarity iterm
  set net [$iterm getNet]
  reconnect $iterm [expr {$polarity ? $blocked : $blocked_n}]
  puts "eco_a1: grant load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$net getName]"
}
set index 0
foreach pair $far_pins {
  lassign $pair polarity iterm
  set net [$iterm getNet]
  incr index
  set source [expr {$polarity ? $blocked : $blocked_n}]
  reconnect $iterm [repeated 1 $source [location [$iterm getInst]] grant_far_$index]
  puts "eco_a1: grant load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$net getName] through repeaters"
}
foreach iterm $kept_pins {
  puts "eco_a1: availability load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] kept"
}

# ============================================================================
# Change 2: saturating count and STATUS bit 3
# ============================================================================
# The update stage's count registers hold the count read, and the opcode
# registers the operation (00 increment, 01 decrement, 10 query). An
# increment of a full count is shown to the result and write logic as a
# query, which passes the count on and writes nothing.
set count_n {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend count_n [register_qn "query_count\[$bit\]\$_DFFE_PP_"]
}
set op0_n   [register_qn "u_alloc.update_op\[0\]\$_DFFE_PP_"]
set op1_n   [register_qn "u_alloc.update_op\[1\]\$_DFFE_PP_"]
set valid_n [register_qn "u_alloc.update_valid\$_SDFF_PN0_"]

# The incrementer's carry into bit 7 serves when A0 has it as a net
set carry_n [find_function [lrange $count_n 0 6] 4 {bits {expr {[lsearch $bits 1] >= 0}}}]
if {$carry_n ne "NULL"} {
  puts "eco_a1: carry into count bit 7 is [$carry_n getName]"
  set full [none_of 2 [list $carry_n [lindex $count_n 7]] count_full]
} else {
  set full [none_of 2 $count_n count_full]
}

set op1 [complement 2 $op1_n op1]

# Loads of the opcode's high bit that reach only the count result: the
# count registers of the update and retired stages and the count macros
proc count_datapath {inst} {
  expr {[regexp {^(query_count|u_alloc\.retired_count)\\\[} [$inst getName]] ||
        [string match u_alloc.g_count* [$inst getName]]}
}

proc endpoints {net visited_name} {
  upvar $visited_name visited
  set ends {}
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[info exists visited([$inst getName])]} {
      continue
    }
    set visited([$inst getName]) 1
    if {[is_register $inst]} {
      lappend ends $inst
    } elseif {[output_net $inst] ne "NULL"} {
      lappend ends {*}[endpoints [output_net $inst] visited]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends $bterm
  }
  return $ends
}

# A gate that reaches both keeps the opcode when it reads op0 and ignores op1
# whenever op0 is clear, which is the only case where the two differ
proc reads_op1_with_op0_clear {inst op1_pin} {
  global op0_n
  set free  {}
  set fixed 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    set net  [$iterm getNet]
    set driver [driver_of $net]
    if {$name eq $op1_pin} {
      continue
    } elseif {$net eq $op0_n} {
      set pins($name) 1
      incr fixed
    } elseif {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]] &&
              [pin_net [$driver getInst] A] eq $op0_n} {
      set pins($name) 0
      incr fixed
    } else {
      lappend free $name
    }
  }
  if {!$fixed} {
    return 1
  }
  set function [output_function $inst]
  for {set pattern 0} {$pattern < (1 << [llength $free])} {incr pattern} {
    foreach name $free index [lsearch -all $free *] {
      set pins($name) [expr {($pattern >> $index) & 1}]
    }
    set pins($op1_pin) 0
    set low [expr $function]
    set pins($op1_pin) 1
    if {[expr $function] != $low} {
      return 1
    }
  }
  return 0
}

set result_pins {}
foreach net [list $op1_n $op1] {
  foreach iterm [load_pins $net] {
    set inst [$iterm getInst]
    if {[is_register $inst] || [output_net $inst] eq $op1} {
      continue
    }
    array unset visited
    set ends   [endpoints [output_net $inst] visited]
    set inside [llength [lsearch -all -inline -not [lmap end $ends { expr {[string match *dbInst* $end] && [count_datapath $end]} }] 0]]
    if {$inside == [llength $ends] && $inside > 0} {
      lappend result_pins [list $net $iterm]
    } elseif {$inside == 0} {
      puts "eco_a1: opcode load [$inst getName]/[[$iterm getMTerm] getName] kept"
    } elseif {$inside > 0} {
      if {[reads_op1_with_op0_clear $inst [[$iterm getMTerm] getName]]} {
        error "eco_a1: [$inst getName] reaches the count result and other registers"
      }
      puts "eco_a1: opcode load [$inst getName] kept, it ignores op1 while op0 is clear"
    }
  }
}
if {[llength $result_pins] == 0} {
  error "eco_a1: no opcode load reaches the count result"
}

# Opcode bit 1 as the result logic sees it, op1 or (op0 clear and full)
set anchors [lmap pair $result_pins { [lindex $pair 1] getInst }]
set result_op1_n [spare_gate 2 AOI21 [list A1 $op0_n A2 $full B $op1] result_op1_n \
  "result_op1_n = !(op1 | (!op0 & count_full))" $anchors]
set result_op1 [spare_gate 2 INV [list A $result_op1_n] result_op1 \
  "result_op1 = !result_op1_n" $anchors]
foreach pair $result_pins {
  lassign $pair net iterm
  reconnect $iterm [expr {$net eq $op1_n ? $result_op1_n : $result_op1}]
  puts "eco_a1: result load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$net getName]"
}

# count_overflow, a valid increment of a full count
set saturated_n [spare_gate 2 NAND2 [list A $result_op1 B $op1_n] saturated_n \
  "saturated_n = !(result_op1 & !op1)"]
set overflow_event [spare_gate 2 NOR2 [list A $saturated_n B $valid_n] count_overflow \
  "count_overflow = !saturated_n & update_valid"]

# STATUS bit 3 follows the exhausted bit: a cfg_clk strobe of a write of 1,
# its first core_clk edge, and a sticky flag that a new overflow wins over
# The copy of the core reset nearest to the status logic
set core_reset ""
set nearest    1e9
lassign [location [find_inst u_cfg.exhausted\$_SDFF_PN0_]] status_x status_y
foreach net [buffer_tree [domain_reset u_core_reset]] {
  lassign [location [[driver_of $net] getInst]] x y
  if {abs($x - $status_x) + abs($y - $status_y) < $nearest} {
    set core_reset $net
    set nearest    [expr {abs($x - $status_x) + abs($y - $status_y)}]
  }
}
puts "eco_a1: core reset taken from [$core_reset getName]"

# The clear strobe takes every condition of the exhausted bit's strobe, the
# write data bit 2 replaced by bit 3. The strobe's D is taken apart only
# along the gates that lead to bit 2, into terms that must each be 1 or 0.
# Every other term is a net that A0 already has.
proc strobe_terms {net value targets} {
  if {[lsearch -exact $targets $net] >= 0 || ![reaches $net $targets 8]} {
    return [list [list $net $value]]
  }
  set inst   [[driver_of $net] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    set need $value
  } elseif {[string match INV* $master]} {
    set need [expr {!$value}]
  } elseif {$value && [regexp {^AND[2-5]x} $master]} {
    set need 1
  } elseif {$value && [regexp {^NOR[2-5]x} $master]} {
    set need 0
  } elseif {!$value && [regexp {^OR[2-5]x} $master]} {
    set need 0
  } elseif {!$value && [regexp {^NAND[2-5]x} $master]} {
    set need 1
  } else {
    error "eco_a1: the exhausted strobe reaches write data bit 2 through $master, which is not one term"
  }
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend terms {*}[strobe_terms [$iterm getNet] $need $targets]
    }
  }
  return $terms
}

set exhausted_d [pin_net [find_inst u_cfg.exhausted_clear\$_SDFF_PN0_] D]
set data2_n     [register_qn "u_cfg.write_data\[2\]\$_DFF_P_"]
set data3_n     [register_qn "u_cfg.write_data\[3\]\$_DFF_P_"]
set data2_nets  [buffer_tree $data2_n]
set high {}
set low  {}
set replaced 0
foreach term [strobe_terms $exhausted_d 1 $data2_nets] {
  lassign $term net value
  if {[lsearch -exact $data2_nets $net] >= 0} {
    if {$value != 0} {
      error "eco_a1: the exhausted strobe takes write data bit 2 inverted"
    }
    set net $data3_n
    incr replaced
  }
  if {$value} {
    lappend high $net
  } else {
    lappend low $net
  }
}
if {$replaced != 1} {
  error "eco_a1: write data bit 2 is $replaced terms of the exhausted strobe, not one"
}
puts "eco_a1: overflow strobe terms high [lmap net $high { $net getName }], low [lmap net $low { $net getName }]"
if {[llength $low]} {
  lappend high [none_of 2 $low overflow_clear_low]
}
set clear_d  [all_of 2 $high overflow_clear_next]
set clear    [spare_flop 2 cfg_clk "overflow_clear (cfg_clk)" [list [[driver_of $clear_d] getInst]]]
reconnect [$clear findITerm D] $clear_d
set clear_n  [pin_net $clear QN]

# The flag's flop is taken first, so that its D logic lands beside it
set exhausted [find_inst u_cfg.exhausted\$_SDFF_PN0_]
set rdata3    [find_inst "axi_rdata\[3\]\$_SDFF_PN0_"]
set flag      [spare_flop 2 core_clk "overflow (core_clk)" [list $exhausted $rdata3 [[driver_of $overflow_event] getInst]]]
set flag_n    [pin_net $flag QN]

set seen     [spare_flop 2 core_clk "overflow_clear_seen (core_clk)" [list $clear $flag]]
set seen_d   [spare_gate 2 NOR2 [list A $clear_n B $core_reset] overflow_clear_seen_next \
  "overflow_clear_seen_next = overflow_clear & !reset" [list $seen]]
reconnect [$seen findITerm D] $seen_d
set seen_n   [pin_net $seen QN]
set clear_p  [spare_gate 2 INV [list A $clear_n] overflow_clear \
  "overflow_clear = !overflow_clear_n" [list $flag]]
set held     [spare_gate 2 AOI21 [list A1 $clear_p A2 $seen_n B $flag_n] overflow_held \
  "overflow_held = overflow & !(overflow_clear & !overflow_clear_seen)" [list $flag]]
set next_n   [spare_gate 2 NOR2 [list A $overflow_event B $held] overflow_next_n \
  "overflow_next_n = !(count_overflow | overflow_held)" [list $flag]]
set flag_d   [spare_gate 2 NOR2 [list A $core_reset B $next_n] overflow_next \
  "overflow_next = !reset & !overflow_next_n" [list $flag]]
reconnect [$flag findITerm D] $flag_d

# STATUS read: bit 3 is ORed with overflow under the STATUS decode that the
# exhausted bit uses in the read mux
set exhausted_n [register_qn u_cfg.exhausted\$_SDFF_PN0_]
set status_n ""
foreach iterm [load_pins $exhausted_n] {
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  if {[string match OA* [[$inst getMaster] getName]] && [regexp {^([A-Z])([12])$} $pin -> group member]} {
    set status_n [pin_net $inst $group[expr {3 - $member}]]
  }
}
if {$status_n eq ""} {
  error "eco_a1: no STATUS decode beside the exhausted bit in the read mux"
}
puts "eco_a1: STATUS read decode (inverted) is [$status_n getName]"
set read_old  [pin_net $rdata3 D]
set read_old_n [spare_gate 2 INV [list A $read_old] status_read_n \
  "status_read_n = !read_value\[3\] of A0" [list $rdata3]]
set read_new  [spare_gate 2 OAI21 [list A1 $status_n A2 $flag_n B $read_old_n] status_read \
  "status_read = read_value\[3\] | (STATUS & overflow)" [list $rdata3]]
reconnect [$rdata3 findITerm D] $read_new

# ============================================================================
# Hold
# ============================================================================
set index 0
foreach end $hold_ends {
  lassign $end inst_name pin_name
  set inst  [find_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set first [spare_gate hold INV [list A [$iterm getNet]] hold_${index}_a \
    "hold_${index}_a = ![[$iterm getNet] getName], delay for $inst_name/$pin_name" [list $inst]]
  set second [spare_gate hold INV [list A $first] hold_${index}_b "hold_${index}_b = !hold_${index}_a" [list $inst]]
  reconnect $iterm $second
  incr index
}

# ============================================================================
# Report and hand-off to routing
# ============================================================================
set limit 30
set failures 0
foreach change {1 2 hold} {
  set count [expr {[dict exists $used $change] ? [dict get $used $change] : 0}]
  if {$change eq "hold"} {
    puts "eco_a1: hold uses $count spare cells"
    continue
  }
  puts [format "eco_a1: change %d uses %d spare cells, limit %d" $change $count $limit]
  if {$count > $limit} {
    incr failures
  }
}
set channel [open $reports/eco_a1_spares.txt w]
puts $channel [format "%-7s %-16s %-22s %s" "# change" cell master function]
foreach row $table {
  puts $channel [format "%-8s %-16s %-22s %s" {*}$row]
}
close $channel

# Every M1 pin of a changed net keeps the V1 vias that A0 gave it, and the
# route session reaches them on M2. A spare output that A0 left open gets
# its via from the router, inside the pin's M1.
foreach name [dict keys $changed] {
  foreach iterm [[$block findNet $name] getITerms] {
    note_via $iterm
  }
}
set stubs  [open $out/pin_vias.txt w]
set access [dict create]
set open_outputs 0
foreach name [lsort [dict keys $changed]] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [[$iterm getInst] getName]
    set pin  [[$iterm getMTerm] getName]
    set vias [dict get $a0_vias [list $inst $pin]]
    foreach via $vias {
      puts $stubs [join [list $inst $pin {*}$via] "\t"]
    }
    if {[llength $vias] || ![llength [pin_boxes $iterm]] || [reached_above_m1 $iterm]} {
      continue
    }
    if {![regexp {^spare_[0-9]+_[0-9]+$} $inst] || ![$iterm isOutputSignal]} {
      error "eco_a1: $inst/$pin has M1 and no V1 via in A0"
    }
    dict set access "[[[$iterm getInst] getMaster] getName]\t$pin" 1
    incr open_outputs
  }
}
close $stubs
set channel [open $out/pin_access.txt w]
foreach key [lsort [dict keys $access]] {
  puts $channel $key
}
close $channel
puts "eco_a1: $open_outputs open spare outputs reached inside their M1"

# The changed nets lose their wires, and the route session connects them
# again with every other wire held
set channel [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $name
}
close $channel
puts "eco_a1: [dict size $changed] nets to route"

write_db  $out/patched.odb
write_def $out/patched.def
if {$failures} {
  error "eco_a1: a change uses more than $limit spare cells"
}
