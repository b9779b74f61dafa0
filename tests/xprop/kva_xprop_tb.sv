// ----------------------------------------------------------------------------
// kva_xprop_tb.sv  Four-state reset of the netlist, known control outputs
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module kva_xprop_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real CFG_PERIOD  = 2.5;
  localparam int  CYCLES      = 500;

  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n  = 1'b1;

  logic [7:0] gather_req_ready;
  logic [7:0] gather_rsp_valid;
  logic       seq_cmd_ready;
  logic       seq_cpl_valid;
  logic       copy_valid;
  logic       axi_awready;
  logic       axi_wready;
  logic       axi_bvalid;
  logic       axi_arready;
  logic       axi_rvalid;
  logic [8:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(CFG_PERIOD / 2)  cfg_clk  = !cfg_clk;

  // Requests idle, responses always taken, functional mode
  kva dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .gather_req_valid ('0),
    .gather_req_ready (gather_req_ready),
    .gather_req_data  ('0),
    .gather_rsp_valid (gather_rsp_valid),
    .gather_rsp_ready ('1),
    .gather_rsp_data  (),
    .seq_cmd_valid    (1'b0),
    .seq_cmd_ready    (seq_cmd_ready),
    .seq_cmd_data     ('0),
    .seq_cpl_valid    (seq_cpl_valid),
    .seq_cpl_ready    (1'b1),
    .seq_cpl_data     (),
    .copy_valid       (copy_valid),
    .copy_ready       (1'b1),
    .copy_data        (),
    .axi_awvalid      (1'b0),
    .axi_awready      (axi_awready),
    .axi_awaddr       ('0),
    .axi_wvalid       (1'b0),
    .axi_wready       (axi_wready),
    .axi_wdata        ('0),
    .axi_wstrb        ('0),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (1'b1),
    .axi_bresp        (),
    .axi_arvalid      (1'b0),
    .axi_arready      (axi_arready),
    .axi_araddr       ('0),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (1'b1),
    .axi_rdata        (),
    .axi_rresp        (),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  localparam int CONTROLS = 35;

  logic [CONTROLS-1:0] controls;
  string               names [CONTROLS];

  assign controls = {scan_out, axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready,
                     copy_valid, seq_cpl_valid, seq_cmd_ready, gather_rsp_valid, gather_req_ready};

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      names[lane]     = $sformatf("gather_req_ready[%0d]", lane);
      names[8 + lane] = $sformatf("gather_rsp_valid[%0d]", lane);
    end
    names[16] = "seq_cmd_ready";
    names[17] = "seq_cpl_valid";
    names[18] = "copy_valid";
    names[19] = "axi_awready";
    names[20] = "axi_wready";
    names[21] = "axi_bvalid";
    names[22] = "axi_arready";
    names[23] = "axi_rvalid";
    for (int chain = 0; chain < 9; chain++) begin
      names[24 + chain] = $sformatf("scan_out[%0d]", chain);
    end
  end

  // ==========================================================================
  // Reset and sampling
  // ==========================================================================
  // The pins fall a quarter core cycle after an edge where both clocks rise
  // and are held for two cycles of their own clock. Outputs are sampled
  // 100 ps ahead of every core_clk edge, which covers every cfg_clk edge too,
  // from the first edge after the pins fall.
  int unknown [CONTROLS];
  int first_high [CONTROLS];

  initial begin
    int failures;

    foreach (unknown[index]) begin
      unknown[index]    = 0;
      first_high[index] = -1;
    end
    repeat (4) @(posedge cfg_clk);
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;

    fork
      begin
        #(2 * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
      begin
        #(2 * CFG_PERIOD);
        cfg_rst_n = 1'b1;
      end
    join_none

    #(CORE_PERIOD * 3 / 4 - 0.1);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) begin
            $display("%s is %b before core_clk edge %0d after the reset pins fell", names[index],
                     controls[index], cycle);
          end
          unknown[index]++;
        end else if (controls[index] && first_high[index] < 0) begin
          first_high[index] = cycle;
        end
      end
      #(CORE_PERIOD);
    end

    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0 || first_high[index] >= 0) begin
        $display("%s %-20s unknown at %0d of %0d edges, first high at edge %0d",
                 unknown[index] ? "FAIL" : "PASS", names[index], unknown[index], CYCLES, first_high[index]);
      end
      failures += unknown[index] != 0;
    end
    $display("%0d of %0d control outputs known at all %0d edges", CONTROLS - failures, CONTROLS, CYCLES);
    $display("%s", failures ? "XPROP FAIL" : "XPROP PASS");
    $finish;
  end

endmodule
