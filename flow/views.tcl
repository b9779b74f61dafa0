# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the final database
# ----------------------------------------------------------------------------
source flow/config.tcl
set build  $::env(BUILD_DIR)
set out    $build/views
set view   $::env(VIEW)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
file mkdir $out

set_thread_count $::env(THREADS)
read_db $build/8_final.odb

switch $view {
  netlist {
    # Taps, fill and decap have supply pins only and stay out of the netlist
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
          incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out/kva.v
  }

  lef {
    write_abstract_lef -bloat_occupied_layers $out/kva.lef
  }

  spef {
    # The kit has one extraction model, which serves both corners
    file delete $out/kva_$corner.spef
    set_cut_resistance
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/kva_$corner.spef

    # write_spef only warns when nothing was extracted, as from an unrouted
    # database
    if {![file exists $out/kva_$corner.spef]} {
      error "no parasitics extracted from $build/8_final.odb"
    }
  }

  lib {
    foreach lib [corner_libs [dict get {slow SS fast FF} $corner]] {
      read_liberty $lib
    }

    # Parasitics go ahead of the SDC, whose port delays follow the clock
    # arrival at the registers
    read_spef $out/kva_$corner.spef

    # The model would count the driving cell of each input into every arc of
    # that port, the clocks too, so the SDC is read with set_driving_cell
    # disabled. One corner is loaded, since with two the fast model gets the
    # slow clock-to-output.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc flow/constraints/kva_func.sdc
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell

    # The arrivals that the SDC asks for leave each net with a reduced model
    # that misses the port loads set later, until the parasitics are read again
    read_spef $out/kva_$corner.spef
    report_parasitic_annotation
    write_timing_model -library_name kva_$corner -cell_name kva $out/kva_$corner.lib
  }

  sdc {
    # The timer writes the constraints after the tree, so that they stand
    # without /opt/signoff/sdc.tcl, which the committed SDC sources, and name
    # the reference registers of this layout. Both corners are loaded, so
    # that each reference is the register nearest the mean arrival at either.
    define_corners slow fast
    foreach {name kit} {slow SS fast FF} {
      foreach lib [corner_libs $kit] {
        read_liberty -corner $name $lib
      }
    }
    foreach name {slow fast} {
      read_spef -corner $name $out/kva_$name.spef
    }
    set ::clock_tree_built 1
    read_sdc flow/constraints/kva_$mode.sdc
    write_sdc -no_timestamp $out/kva_$mode.sdc
  }

  default {
    error "unknown view $view"
  }
}
