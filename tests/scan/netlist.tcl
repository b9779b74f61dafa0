# ----------------------------------------------------------------------------
# netlist.tcl  Layout netlist and scan chain order for simulation
# ----------------------------------------------------------------------------
set out $::env(SIM_DIR)
file mkdir $out

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Fill, decap and tap cells have no signal pin and no function, so they are
# removed from this session's copy before the netlist is written
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] ni {POWER GROUND}} }]
    if {1 ni $signals} {
      lappend physical_masters $master
    }
  }
}
set physical 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] in $physical_masters} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
puts "$physical physical-only cells left out"
write_verilog $out/kva.v

set scan_enable [[$block findBTerm scan_en] getNet]

# ============================================================================
# Chain order
# ============================================================================
# Each chain is followed from its scan_in port through SI pins, buffers,
# hold delay cells and inverters to a scan_out port. A flop inverts the
# shifted bit (SDFH has only QN), and so does every inverter on the way. An
# AND gate whose other inputs are all on scan_en passes the chain in shift.
# Repair may have buffered scan_en, so a net counts as scan_en when buffers
# or delay cells alone lead back to the port.
proc buffered_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc scan_gate {inst input} {
  global scan_enable
  if {![string match AND* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {$iterm ne $input && [$iterm isInputSignal] && [buffered_root [$iterm getNet]] ne $scan_enable} {
      return 0
    }
  }
  return 1
}

proc next_link {net port} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inversions
    if {$port in [$net getBTerms]} {
      lappend found [list port [$port getName] $inversions]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] || [scan_gate $inst $iterm]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
        }
      }
    }
  }
  return $found
}

set report [open $out/chains.txt w]
set limit  [llength [$block getInsts]]
set chain  0
while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set port       [$block findBTerm "scan_out\[$chain\]"]
  set net        [$bterm getNet]
  set length     0
  set inversions 0
  set end        none
  while {$net ne "NULL"} {
    set found [next_link $net $port]
    if {[llength $found] != 1 || $length > $limit} {
      set end broken
      break
    }
    lassign [lindex $found 0] kind object count
    incr inversions $count
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  puts $report "$chain $length [expr {$inversions % 2}] $end"
  puts "chain $chain: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}], ends at $end"
  incr chain
}
close $report
