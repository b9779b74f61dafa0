# ----------------------------------------------------------------------------
# eco_a1_route.tcl  Route of the A1 nets with every other wire held
# ----------------------------------------------------------------------------
source flow/config.tcl
set out     $::env(A1_BUILD)/eco
set reports $::env(A1_BUILD)/reports

# The detailed router crashes on a routed block read from the database, so
# this scratch session starts from the patched DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out/patched.def
set block [ord::get_db_block]

set channel [open $out/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set changed $name 1
}
close $channel

# ============================================================================
# Held wires
# ============================================================================
# The router moves any regular wire that is in its way, so every net but
# the changed ones becomes special, with each shape of its wire as a special
# wire shape. A via's origin is its shape less the via's own offset.
set held   0
set shapes 0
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
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_a1_route: $held nets held as $shapes special shapes, [dict size $changed] nets to route"

# ============================================================================
# Route
# ============================================================================
set_thread_count 4
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -allow_congestion -congestion_report_file $reports/eco_a1_congestion.rpt
detailed_route -output_drc $reports/eco_a1_drc.rpt -verbose 1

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
