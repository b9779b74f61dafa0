# ----------------------------------------------------------------------------
# config.tcl  Kit views and flow settings by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Kit views
# ============================================================================
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# LVT comes first, so flops, ties and clock buffers are LVT cells
set flavors      {LVT RVT SLVT}
set flop_cell    DFFHQNx1_ASAP7_75t_L
set scan_cell    SDFHx1_ASAP7_75t_L
set tie_high     {TIEHIx1_ASAP7_75t_L H}
set tie_low      {TIELOx1_ASAP7_75t_L L}
set tap_cell     TAPCELL_ASAP7_75t_L
set driver_cell  BUFx2_ASAP7_75t_L
set macro_names  {fakeram_256x64 fakeregfile_128x64}

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs   [lmap name $macro_names { file join $lef_dir $name.lef }]

# Liberty of one corner (SS, TT or FF) in every flavor. The macros have a
# typical view only, which serves every corner under a 10% derate.
proc corner_libs {corner} {
  global lib_dir flavors macro_names
  set libs {}
  foreach vt $flavors {
    lappend libs \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach name $macro_names {
    lappend libs $lib_dir/$name.lib
  }
  return $libs
}

set slow_libs    [corner_libs SS]
set fast_libs    [corner_libs FF]

# The technology LEF gives the cuts no resistance, so extraction would take
# every via as a short. Each cut layer gets the platform's figure (kohm in
# its RC script, ohm in the database) before a routed design is extracted.
proc set_cut_resistance {} {
  global platform_dir
  set script [open $platform_dir/setRC.tcl]
  foreach line [split [read $script] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    }
  }
  close $script
}

# ============================================================================
# Synthesis
# ============================================================================
set clock_period_ps 1250

# Half-size cells are barred by the kit for congestion. Only DFFHQNx1 and the
# RTL's own DFFASRHQNx1 map flops, since the scan stage swaps DFFHQN for SDFH.
set dont_use_synth {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DHL* DLL*
}

# ============================================================================
# Scan
# ============================================================================
set core_chains  8
set cfg_chains   1

# ============================================================================
# Floorplan
# ============================================================================
set target_utilization 0.47
set aspect_ratio       1.3
set frozen_core_width  241.488
set frozen_core_height 179.550
set site_name          asap7sc7p5t
set row_height         0.270
set site_width         0.054

# Channel widths, macro halo and margins
set outer_channel      12.0
set inner_channel      18.0
set regfile_channel    12.0
set macro_halo         2.0
set core_margin        2.16
set north_strip        12.0

# ============================================================================
# Routing layers and power grid
# ============================================================================
set signal_layers      {M2 M7}
set clock_layers       {M4 M7}
set supply_layers      {M8 M9}
set pin_layer          M5

# ============================================================================
# Placement
# ============================================================================
set place_density      0.60
set dont_use_place {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*
}

# ============================================================================
# Clock tree synthesis and repair
# ============================================================================
# The HB delay cells, which the placement list bars with the other half-size
# cells, are freed for hold repair. One of them replaces two or three buffers
# on a macro input, whose hold constraint is 50 ps.
set hold_delay_cells     {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set clock_root_buffer    BUFx24_ASAP7_75t_L
set clock_buffers        {BUFx12_ASAP7_75t_L}
set clock_balance_buffer BUFx4_ASAP7_75t_L
set macro_clock_buffer   BUFx12_ASAP7_75t_L
set clock_balance_step_ps 20
set macro_clock_names    {clk rclk wclk}
# Macro clock feeds. The setup reserve is the 10 ps sign-off margin plus the
# 35 ps that bank address pins lost from the tree stage to global route.
# Macros that the A1 edits reach keep 100 ps more for spare gates and their
# wires. Hold beyond the goal buys no cell, so setup decides above it.
set macro_setup_reserve_ps    45
set a1_edit_macros            {u_alloc.g_count* u_alloc.g_list*}
set a1_macro_setup_reserve_ps 145
set macro_hold_goal_ps        30
set setup_margin_ps      10
set hold_margin_ps       5

# Repair aims at 80% of the Liberty slew limit. Two data pins that the
# routed repair left under 320 ps read 364 and 372 ps in sign-off.
set slew_margin_pct      20

# The ECO routes every signal net again after its repair, which moves each
# endpoint's hold slack by a standard deviation of 2.8 ps at register pins
# and 6.5 ps at macro pins. Each margin is the 5 ps kept at sign-off plus
# the loss that one endpoint in a hundred exceeds (2.33 deviations), and the
# swap stage takes the rest.
set eco_hold_margin_ps       12
set eco_macro_hold_margin_ps 20
