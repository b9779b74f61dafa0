# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the final database
# ----------------------------------------------------------------------------
source flow/config.tcl
set build  $::env(BUILD_DIR)
set level  $::env(LEVEL)
set out    $build/views
set view   $::env(VIEW)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
file mkdir $out

set_thread_count $::env(THREADS)
read_db $build/8_final.odb

# Every revision keeps the cell name of the database, so that its views
# replace those of another revision in the chip unchanged
set cell [[ord::get_db_block] getName]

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
    write_verilog -remove_cells $physical $out/$level.v
  }

  lef {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  }

  spef {
    # The kit has one extraction model, which serves every corner
    file delete $out/${level}_$corner.spef
    set_cut_resistance
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/${level}_$corner.spef

    # write_spef only warns when nothing was extracted, as from an unrouted
    # database
    if {![file exists $out/${level}_$corner.spef]} {
      error "no parasitics extracted from $build/8_final.odb"
    }
  }

  lib {
    foreach lib [corner_libs [dict get {slow SS typical TT fast FF} $corner]] {
      read_liberty $lib
    }

    # Parasitics go ahead of the SDC, whose port delays follow the clock
    # arrival at the registers
    read_spef $out/${level}_$corner.spef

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
    read_spef $out/${level}_$corner.spef
    report_parasitic_annotation
    write_timing_model -library_name ${level}_$corner -cell_name $cell $out/${level}_$corner.lib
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
      read_spef -corner $name $out/${level}_$name.spef
    }
    set ::clock_tree_built 1
    read_sdc flow/constraints/kva_$mode.sdc
    write_sdc -no_timestamp $out/${level}_$mode.sdc

    # The reset bounds are timed through set and clear arcs, a timer setting
    # that write_sdc leaves out
    if {$::sta_preset_clear_arcs_enabled} {
      set file [open $out/${level}_$mode.sdc]
      set text [read $file]
      close $file
      set file [open $out/${level}_$mode.sdc w]
      puts $file "# Reset bounds are timed through set and clear arcs\nset ::sta_preset_clear_arcs_enabled 1\n"
      puts -nonewline $file $text
      close $file
    }
  }

  spares {
    # A spare is free while its inputs, but for clock and scan, sit on its
    # cluster's tie net and its output drives nothing outside its cluster. A
    # spare flop's output runs on in its scan chain, so a flop is judged by
    # its inputs alone.
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set rows  {}
    set used  0
    foreach inst [$block getInsts] {
      if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
        continue
      }
      set state free
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isInputSignal]} {
          if {[[$iterm getMTerm] getName] ni {CLK SE SI} && [$net getName] ne "spare_${cluster}_low"} {
            set state used
          }
        } elseif {[$iterm isOutputSignal] && [[$inst getMaster] findMTerm SI] eq "NULL"} {
          if {[llength [$net getBTerms]]} {
            set state used
          }
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![string match spare_${cluster}_* [[$load getInst] getName]]} {
              set state used
            }
          }
        }
      }
      incr used [expr {$state eq "used"}]
      set box [$inst getBBox]
      lappend rows [list $cluster [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $state]
    }
    if {![llength $rows]} {
      error "no spare cells in $build/8_final.odb"
    }

    set channel [open $out/${level}_spares.txt w]
    puts $channel "# $level: [llength $rows] spare cells, $used used, [expr {[llength $rows] - $used}] free"
    puts $channel [format "%-9s %-20s %-24s %10s %10s  %s" "# cluster" cell master x_um y_um state]
    foreach row [lsort -dictionary -index 1 $rows] {
      puts $channel [format "%-9s %-20s %-24s %10.3f %10.3f  %s" {*}$row]
    }
    close $channel
    puts "spares: [llength $rows] cells, $used used"
  }

  default {
    error "unknown view $view"
  }
}
