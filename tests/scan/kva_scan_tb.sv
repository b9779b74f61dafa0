// ----------------------------------------------------------------------------
// kva_scan_tb.sv  Shift through every scan chain of the netlist
// ----------------------------------------------------------------------------
`timescale 1ns / 10ps

module kva_scan_tb;

  localparam int CHAINS  = 9;
  localparam int PERIOD  = 10;

  // Alternating bits, a run of ones, then a single one as the last one
  localparam int PATTERN_LENGTH = 33;
  localparam logic [PATTERN_LENGTH-1:0] PATTERN = 33'b1_00000000_11110000_10101010_01010101;

  logic             core_clk = 1'b0;
  logic             cfg_clk  = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  // Both clocks at 100 MHz and edge-aligned in shift
  always #(PERIOD / 2) core_clk = !core_clk;
  always #(PERIOD / 2) cfg_clk  = !cfg_clk;

  kva dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .core_rst_n       (1'b1),
    .cfg_rst_n        (1'b1),
    .gather_req_valid ('0),
    .gather_req_ready (),
    .gather_req_data  ('0),
    .gather_rsp_valid (),
    .gather_rsp_ready ('0),
    .gather_rsp_data  (),
    .seq_cmd_valid    (1'b0),
    .seq_cmd_ready    (),
    .seq_cmd_data     ('0),
    .seq_cpl_valid    (),
    .seq_cpl_ready    (1'b0),
    .seq_cpl_data     (),
    .copy_valid       (),
    .copy_ready       (1'b0),
    .copy_data        (),
    .axi_awvalid      (1'b0),
    .axi_awready      (),
    .axi_awaddr       ('0),
    .axi_wvalid       (1'b0),
    .axi_wready       (),
    .axi_wdata        ('0),
    .axi_wstrb        ('0),
    .axi_bvalid       (),
    .axi_bready       (1'b0),
    .axi_bresp        (),
    .axi_arvalid      (1'b0),
    .axi_arready      (),
    .axi_araddr       ('0),
    .axi_rvalid       (),
    .axi_rready       (1'b0),
    .axi_rdata        (),
    .axi_rresp        (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Chain order from the database
  // ==========================================================================
  // One line a chain: index, flops, inversion parity and end port. A chain
  // that could not be traced has a length below zero.
  int    length   [CHAINS];
  bit    inverted [CHAINS];
  string ends     [CHAINS];
  int    longest;

  initial begin
    string path;
    int    file;
    int    index;
    int    flops;
    int    parity;
    string port;

    foreach (length[chain]) begin
      length[chain] = -1;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d %s\n", index, flops, parity, port) == 4) begin
      length[index]   = flops;
      inverted[index] = parity[0];
      ends[index]     = port;
    end
    $fclose(file);
    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // Bit k of the stream enters at edge k+1 and must reach scan_out after edge
  // k+length, so each chain is compared from its own length on. Inputs change
  // and outputs are sampled on the falling edge.
  int mismatches [CHAINS];
  int last_one   [CHAINS];

  function automatic logic stream(int edge_index);
    return (edge_index >= 1 && edge_index <= PATTERN_LENGTH) ? PATTERN[edge_index - 1] : 1'b0;
  endfunction

  initial begin
    int edges;
    int failures;
    bit    ok;
    string seen;

    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      last_one[chain]   = -1;
    end
    @(negedge core_clk);
    scan_in = {CHAINS{stream(1)}};

    for (edges = 1; edges <= longest + PATTERN_LENGTH + 8; edges++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && edges >= length[chain]) begin
          if ((scan_out[chain] ^ inverted[chain]) !== stream(edges - length[chain] + 1)) begin
            if (mismatches[chain] < 3) begin
              $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edges, scan_out[chain],
                       stream(edges - length[chain] + 1) ^ inverted[chain]);
            end
            mismatches[chain]++;
          end
        end
        if ((scan_out[chain] ^ inverted[chain]) === 1'b1) begin
          last_one[chain] = edges;
        end
      end
      scan_in = {CHAINS{stream(edges + 1)}};
    end

    // One line a chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      ok = length[chain] > 0 && mismatches[chain] == 0 && ends[chain] == $sformatf("scan_out[%0d]", chain);
      seen = "none seen";
      if (last_one[chain] >= 0) begin
        seen = $sformatf("%0d shifts", last_one[chain] - PATTERN_LENGTH + 1);
      end
      $display("%s chain %0d %-8s %5d flops %-13s last one after %s, %0d mismatches",
               ok ? "PASS" : "FAIL", chain, chain < CHAINS - 1 ? "core_clk" : "cfg_clk", length[chain],
               inverted[chain] ? "inverting" : "not inverting", seen, mismatches[chain]);
      failures += !ok;
    end
    $display("%s", failures ? "SCAN FAIL" : "SCAN PASS");
    $finish;
  end

endmodule
