# ----------------------------------------------------------------------------
# kva_shift.sdc  Scan shift mode constraints (ps, fF)
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
# Both clocks shift at 100 MHz and stay edge-aligned
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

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
# Shift: every scan flop takes SI, and test_mode holds the synchronized
# resets inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Port drive and load
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Scan chains
# ============================================================================
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# Chains 0 to 7 shift on core_clk, chain 8 on cfg_clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 4000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out

set_input_delay  {*}$cfg_outside  -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$cfg_outside  -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside  -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside  -min 0    [get_ports {scan_out[8]}]

# ============================================================================
# Functional ports
# ============================================================================
# The links keep their functional external delays against the shift clocks

# Gather request and response
set_input_delay  {*}$core_outside -max 500 [get_ports {gather_req_valid gather_req_data}]
set_input_delay  {*}$core_outside -min 0   [get_ports {gather_req_valid gather_req_data}]
set_output_delay {*}$core_outside -max 500 [get_ports gather_req_ready]
set_output_delay {*}$core_outside -min 0   [get_ports gather_req_ready]
set_input_delay  {*}$core_outside -max 550 [get_ports gather_rsp_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports gather_rsp_ready]
set_output_delay {*}$core_outside -max 550 [get_ports {gather_rsp_valid gather_rsp_data}]
set_output_delay {*}$core_outside -min 0   [get_ports {gather_rsp_valid gather_rsp_data}]

# Sequence command and completion
set_input_delay  {*}$core_outside -max 625 [get_ports {seq_cmd_valid seq_cmd_data seq_cpl_ready}]
set_input_delay  {*}$core_outside -min 0   [get_ports {seq_cmd_valid seq_cmd_data seq_cpl_ready}]
set_output_delay {*}$core_outside -max 625 [get_ports {seq_cmd_ready seq_cpl_valid seq_cpl_data}]
set_output_delay {*}$core_outside -min 0   [get_ports {seq_cmd_ready seq_cpl_valid seq_cpl_data}]

# Copy command
set_input_delay  {*}$core_outside -max 600 [get_ports copy_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports copy_ready]
set_output_delay {*}$core_outside -max 600 [get_ports {copy_valid copy_data}]
set_output_delay {*}$core_outside -min 0   [get_ports {copy_valid copy_data}]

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
# The reset pins assert asynchronously and reach only the clear pins of their
# synchronizers. They keep the functional bound and have no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
