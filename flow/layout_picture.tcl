# ----------------------------------------------------------------------------
# layout_picture.tcl  Shape list of the final database for its picture
# ----------------------------------------------------------------------------
set build $::env(BUILD_DIR)
read_db $build/8_final.odb
set block [ord::get_db_block]

file mkdir $build/reports
set channel [open $build/reports/layout_shapes.txt w]
puts $channel "dbu [$block getDbUnitsPerMicron]"

set die  [$block getDieArea]
set core [$block getCoreArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $channel "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# ============================================================================
# Instances
# ============================================================================
# Fill, decap and taps are physical only and stay out of the density
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    puts $channel "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    puts $channel "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# ============================================================================
# Signal pins and wires
# ============================================================================
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $channel "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        puts $channel "wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
close $channel
