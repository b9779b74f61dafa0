# ----------------------------------------------------------------------------
# eco_a1_final.tcl  A1 final database, held-wire check and timing
# ----------------------------------------------------------------------------
source flow/config.tcl
set build   $::env(A1_BUILD)
set out     $build/eco
set reports $build/reports

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out/spliced.def
set block [ord::get_db_block]

# DEF carries no dont_touch, so the spare gates, ties and tie nets get it
# back as in A0
set marked 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_} [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_[0-9]+_low$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco_a1: $marked spare gates and ties marked dont_touch"

check_placement -verbose
write_db  $build/8_final.odb
write_def $build/8_final.def

# ============================================================================
# Held wires
# ============================================================================
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set status [catch {exec $python flow/eco_a1_splice.py --compare $::env(A1_BASE_DEF) $build/8_final.def \
  $out/routed_nets.txt} compared]
foreach line [split $compared "\n"] {
  puts "eco_a1: $line"
}
if {$status} {
  error "eco_a1: the final DEF differs from A0 outside the changed nets"
}

# ============================================================================
# Timing on A1's own extraction
# ============================================================================
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc flow/constraints/kva_func.sdc
set_thread_count 4

set_cut_resistance
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/8_final.spef
read_spef -corner slow $build/8_final.spef
read_spef -corner fast $build/8_final.spef

foreach corner {slow fast} {
  foreach kind {max min} {
    set path [lindex [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack] 0]
    puts [format "eco_a1: %s %s worst slack %.1f ps at %s" $corner [expr {$kind eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# Worst paths through each net that the ECO made, the grant's first
set channel [open $reports/eco_a1_timing.txt w]
foreach net [get_nets eco_a1_*] {
  foreach {corner kind} {slow max fast min} {
    set path [lindex [find_timing_paths -through $net -path_delay $kind -corner $corner -sort_by_slack] 0]
    if {$path eq ""} {
      continue
    }
    set line [format "%-34s %-5s %-4s %8.1f ps  %s -> %s" [get_full_name $net] $corner $kind \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $channel $line
    if {[string match *grant* [get_full_name $net]]} {
      puts "eco_a1: $line"
    }
  }
}
close $channel

report_checks -through [get_nets eco_a1_grant_available_n] -path_delay max -corner slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/eco_a1_grant_path.txt
