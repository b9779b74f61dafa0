# ----------------------------------------------------------------------------
# kva_func.sdc  Functional mode constraints (ps, fF)
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
# cfg_clk is synchronous to core_clk and edge-aligned with it, so paths
# between the two are timed as ordinary synchronous paths.
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name cfg_clk  -period 2500 [get_ports cfg_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so their delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# ============================================================================
# Mode
# ============================================================================
# Scan shift and test mode are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Port drive and load
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# core_clk interfaces
# ============================================================================
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Gather request
set_input_delay  {*}$core_outside -max 500 [get_ports {gather_req_valid gather_req_data}]
set_input_delay  {*}$core_outside -min 0   [get_ports {gather_req_valid gather_req_data}]
set_output_delay {*}$core_outside -max 500 [get_ports gather_req_ready]
set_output_delay {*}$core_outside -min 0   [get_ports gather_req_ready]

# Gather response
set_input_delay  {*}$core_outside -max 550 [get_ports gather_rsp_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports gather_rsp_ready]
set_output_delay {*}$core_outside -max 550 [get_ports {gather_rsp_valid gather_rsp_data}]
set_output_delay {*}$core_outside -min 0   [get_ports {gather_rsp_valid gather_rsp_data}]

# Sequence command
set_input_delay  {*}$core_outside -max 625 [get_ports {seq_cmd_valid seq_cmd_data}]
set_input_delay  {*}$core_outside -min 0   [get_ports {seq_cmd_valid seq_cmd_data}]
set_output_delay {*}$core_outside -max 625 [get_ports seq_cmd_ready]
set_output_delay {*}$core_outside -min 0   [get_ports seq_cmd_ready]

# Completion
set_input_delay  {*}$core_outside -max 625 [get_ports seq_cpl_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports seq_cpl_ready]
set_output_delay {*}$core_outside -max 625 [get_ports {seq_cpl_valid seq_cpl_data}]
set_output_delay {*}$core_outside -min 0   [get_ports {seq_cpl_valid seq_cpl_data}]

# Copy command
set_input_delay  {*}$core_outside -max 600 [get_ports copy_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports copy_ready]
set_output_delay {*}$core_outside -max 600 [get_ports {copy_valid copy_data}]
set_output_delay {*}$core_outside -min 0   [get_ports {copy_valid copy_data}]

# ============================================================================
# cfg_clk interfaces
# ============================================================================
set cfg_outside [at_mean_arrival cfg_clk]

# AXI4-Lite
set axi_inputs  [get_ports {axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]
set_input_delay  {*}$cfg_outside -max 1100 $axi_inputs
set_input_delay  {*}$cfg_outside -min 0    $axi_inputs
set_output_delay {*}$cfg_outside -max 1100 $axi_outputs
set_output_delay {*}$cfg_outside -min 0    $axi_outputs

# ============================================================================
# Asynchronous inputs
# ============================================================================
# A reset pin sets its synchronizer at once, and the synchronized reset clears
# the handshake flops through their clear pins. The timer follows set and
# clear arcs here, so that a pin's fall is timed through to the ports.
set ::sta_preset_clear_arcs_enabled 1

# Each pin reaches its synchronizer and every synchronous reset within one
# period of its clock, and has no hold check
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Each pin to every handshake output, the port's budget included, and to the
# logic behind the handshake flops. The Interface Specification (Resets and
# initialization) closes the ports from the first edge that follows the fall
# by 2.5 ns. A cleared flop disturbs the registers behind it in the cycle of
# the fall, as the pin itself does, and they are reset by the same reset from
# the next edge on or hold data that no state in reset reads, so the logic
# behind the flops has the same bound.
set cleared_outputs {}
foreach flop [get_cells -filter "ref_name =~ DFFASRHQNx1_*"] {
  if {![string match u_*_reset.u_* [get_full_name $flop]]} {
    lappend cleared_outputs {*}[get_pins -of_objects $flop -filter "direction == output"]
  }
}
set_max_delay 2500 -ignore_clock_latency -from [get_ports core_rst_n] -through $cleared_outputs
set_max_delay 2500 -ignore_clock_latency -from [get_ports cfg_rst_n] -through $cleared_outputs

# The second synchronizer flop falls only through its set pin. At a clock
# edge it takes the first flop's output, which is high only from the pin's
# fall to the first edge after its rise, while the second flop is already set
# (asserted in the bench on every run). Its clocked fall is therefore false.
set second_flops [get_cells {u_core_reset.u_second u_cfg_reset.u_second}]
set_false_path -from $second_flops -fall_through [get_pins -of_objects $second_flops -filter "direction == output"]

# ============================================================================
# Test ports
# ============================================================================
# The chains carry no data while scan_en is low. Their ports keep a core port
# budget so that the first and last flop of every chain are timed.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 625 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 625 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

set_input_delay  {*}$cfg_outside  -max 625 [get_ports {scan_in[8]}]
set_input_delay  {*}$cfg_outside  -min 0   [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside  -max 625 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside  -min 0   [get_ports {scan_out[8]}]
