# ----------------------------------------------------------------------------
# pins.tcl  Pin order on the south and north edges
# ----------------------------------------------------------------------------
set die        [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set track_x0   0.012
set track_step 0.048

# Spread pins evenly from west to east between two x positions, on M5 tracks.
# The location is the pin's centre, half its length inside the edge.
proc place_row {pins centre_y from to} {
  global pin_layer track_x0 track_step
  set step [expr {($to - $from) / max(1, [llength $pins] - 1)}]
  set x    $from
  foreach pin $pins {
    set track [expr {$track_x0 + round(($x - $track_x0) / $track_step) * $track_step}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $track $centre_y] \
      -pin_size {0.024 0.5} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

proc bits {name width {base 0}} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[[expr {$base + $bit}]\]"
  }
  return $names
}

# ============================================================================
# South edge
# ============================================================================
# Attention-tile order, lanes 0 to 7 west to east, each lane's request and
# response pins interleaved, then the sequence, completion and copy ports.
set south {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend south \
    "gather_req_valid\[$lane\]" "gather_rsp_valid\[$lane\]" \
    "gather_req_ready\[$lane\]" "gather_rsp_ready\[$lane\]"
  set request  [bits gather_req_data 22 [expr {$lane * 22}]]
  set response [bits gather_rsp_data 20 [expr {$lane * 20}]]
  for {set bit 0} {$bit < 22} {incr bit} {
    lappend south [lindex $request $bit]
    if {$bit < 20} {
      lappend south [lindex $response $bit]
    }
  }
}
lappend south seq_cmd_valid seq_cmd_ready {*}[bits seq_cmd_data 40]
lappend south seq_cpl_valid seq_cpl_ready {*}[bits seq_cpl_data 16]
lappend south copy_valid copy_ready {*}[bits copy_data 24]

place_row $south 0.25 [expr {$core_llx + 1.0}] [expr {$core_urx - 1.0}]

# ============================================================================
# North edge
# ============================================================================
# AXI4-Lite over the west half, clocks and resets at the middle so that the
# trees start central, scan ports over the east half.
set axi {}
foreach field {
  awvalid awready awaddr:12
  wvalid  wready  wdata:32 wstrb:4
  bvalid  bready  bresp:2
  arvalid arready araddr:12
  rvalid  rready  rdata:32 rresp:2
} {
  lassign [split $field :] name width
  if {$width eq ""} {
    lappend axi axi_$name
  } else {
    lappend axi {*}[bits axi_$name $width]
  }
}

set scan [list scan_en test_mode]
for {set chain 0} {$chain < $core_chains + $cfg_chains} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set pin_centre [expr {$die_height - 0.25}]
set middle [expr {($core_llx + $core_urx) / 2}]
place_row $axi                                       $pin_centre [expr {$core_llx + 4.0}] [expr {$middle - 8.0}]
place_row {core_rst_n core_clk cfg_clk cfg_rst_n}    $pin_centre [expr {$middle - 3.0}]   [expr {$middle + 3.0}]
place_row $scan                                      $pin_centre [expr {$middle + 8.0}]   [expr {$core_urx - 4.0}]
