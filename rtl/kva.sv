// ----------------------------------------------------------------------------
// kva.sv  Hongze-KVA block top
// ----------------------------------------------------------------------------
module kva
  import kva_pkg::*;
#(
  parameter int CACHE_ENTRIES = 4
) (
  // Clocks and resets
  input  logic                   core_clk,
  input  logic                   cfg_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_rst_n,

  // Gather request and response, lane n in bits [n*W +: W]
  input  logic [LANES-1:0]       gather_req_valid,
  output logic [LANES-1:0]       gather_req_ready,
  input  logic [LANES*22-1:0]    gather_req_data,
  output logic [LANES-1:0]       gather_rsp_valid,
  input  logic [LANES-1:0]       gather_rsp_ready,
  output logic [LANES*20-1:0]    gather_rsp_data,

  // Sequence command and completion
  input  logic                   seq_cmd_valid,
  output logic                   seq_cmd_ready,
  input  logic [39:0]            seq_cmd_data,
  output logic                   seq_cpl_valid,
  input  logic                   seq_cpl_ready,
  output logic [15:0]            seq_cpl_data,

  // Copy command
  output logic                   copy_valid,
  input  logic                   copy_ready,
  output logic [23:0]            copy_data,

  // Configuration, AXI4-Lite
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [11:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [11:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [8:0]             scan_in,
  output logic [8:0]             scan_out
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  logic core_reset_n;
  logic cfg_reset_n;

  kva_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  kva_sync u_cfg_reset (
    .clk       (cfg_clk),
    .arst_n    (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n     (cfg_reset_n)
  );

  // Chains are stitched after synthesis; the ports stand here so that the
  // netlist and the RTL agree.
  assign scan_out = '0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================
  logic                          open_ports;
  logic [BANKS-1:0]              bank_init_done;
  logic                          alloc_init_done;
  logic                          seq_init_done;

  // Lanes to banks
  logic [LANES-1:0]              dispatch_valid;
  logic [LANES-1:0][BANK_W-1:0]  dispatch_bank;
  logic [LANES-1:0][WORD_W-1:0]  dispatch_word;
  logic [LANES-1:0][1:0]         dispatch_entry;
  logic [BANKS-1:0][LANES-1:0]   bank_grant;
  logic [LANES-1:0][BANKS-1:0]   lane_grants;
  logic [LANES-1:0]              dispatch_grant;
  logic [BANKS-1:0][PAGE_W:0]    bank_entry;

  // Command unit to banks
  logic [1:0]                    bank_cmd_valid;
  logic [1:0][BANK_W-1:0]        bank_cmd_bank;
  bank_cmd_t [1:0]               bank_cmd;
  logic [BANKS-1:0][1:0]         bank_cmd_ready;
  logic [1:0][BANKS-1:0]         channel_ready;
  logic [BANKS-1:0]              bank_ret_valid;
  logic [BANKS-1:0]              bank_ret_channel;
  logic [BANKS-1:0][63:0]        bank_ret_data;
  logic [BANKS-1:0]              bank_ret_take;
  logic [BANKS-1:0][1:0]         bank_done;
  logic [1:0][BANKS-1:0]         channel_done;

  // Cache invalidate
  logic                          invalidate_valid;
  logic [SEQ_W-1:0]              invalidate_sequence;

  // Command unit to allocator
  logic                          pop_request;
  logic                          pop_new_sequence;
  logic                          pop_grant;
  logic [PAGE_W-1:0]             pop_page;
  logic                          pop_available;
  logic                          count_valid;
  logic [1:0]                    count_op;
  logic [PAGE_W-1:0]             count_page;
  logic                          count_ready;
  logic                          query_valid;
  logic [7:0]                    query_count;

  // Allocator state and configuration
  logic [COUNT_W-1:0]            free_count;
  logic                          low_free;
  logic [COUNT_W-1:0]            low_threshold;

  // Events for counters and status
  logic [LANES-1:0]              event_translation;
  logic [LANES-1:0]              event_hit;
  logic [LANES-1:0]              event_fault;
  logic                          event_new_sequence;
  logic                          event_page_alloc;
  logic                          event_page_free;
  logic                          event_copy;
  logic                          event_refused;
  logic                          event_command;

  assign open_ports = &bank_init_done & alloc_init_done & seq_init_done;

  // ==========================================================================
  // Lanes
  // ==========================================================================
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_grant
      assign lane_grants[lane][bank] = bank_grant[bank][lane];
    end

    assign dispatch_grant[lane] = |lane_grants[lane];

    kva_lane #(
      .CACHE_ENTRIES (CACHE_ENTRIES)
    ) u_lane (
      .clk                 (core_clk),
      .rst_n               (core_reset_n),
      .scan_en             (scan_en),
      .open_ports          (open_ports),
      .req_valid           (gather_req_valid[lane]),
      .req_ready           (gather_req_ready[lane]),
      .req_data            (gather_req_data[lane*22 +: 22]),
      .rsp_valid           (gather_rsp_valid[lane]),
      .rsp_ready           (gather_rsp_ready[lane]),
      .rsp_data            (gather_rsp_data[lane*20 +: 20]),
      .dispatch_valid      (dispatch_valid[lane]),
      .dispatch_bank       (dispatch_bank[lane]),
      .dispatch_word       (dispatch_word[lane]),
      .dispatch_entry      (dispatch_entry[lane]),
      .dispatch_grant      (dispatch_grant[lane]),
      .bank_entry          (bank_entry),
      .invalidate_valid    (invalidate_valid),
      .invalidate_sequence (invalidate_sequence),
      .event_translation   (event_translation[lane]),
      .event_hit           (event_hit[lane]),
      .event_fault         (event_fault[lane])
    );
  end

  // ==========================================================================
  // Bank array
  // ==========================================================================
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar channel = 0; channel < 2; channel++) begin : g_channel
      assign channel_ready[channel][bank] = bank_cmd_ready[bank][channel];
      assign channel_done[channel][bank]  = bank_done[bank][channel];
    end

    kva_bank #(
      .BANK (bank)
    ) u_bank (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .init_done      (bank_init_done[bank]),
      .lane_valid     (dispatch_valid),
      .lane_bank      (dispatch_bank),
      .lane_word      (dispatch_word),
      .lane_entry     (dispatch_entry),
      .lane_grant     (bank_grant[bank]),
      .out_entry      (bank_entry[bank]),
      .cmd_valid      (bank_cmd_valid),
      .cmd_bank       (bank_cmd_bank),
      .cmd            (bank_cmd),
      .cmd_ready      (bank_cmd_ready[bank]),
      .ret_valid      (bank_ret_valid[bank]),
      .ret_channel    (bank_ret_channel[bank]),
      .ret_data       (bank_ret_data[bank]),
      .ret_take       (bank_ret_take[bank]),
      .done           (bank_done[bank])
    );
  end

  // ==========================================================================
  // Sequence-command unit
  // ==========================================================================
  kva_seq_cmd u_seq_cmd (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .init_done           (seq_init_done),
    .open_ports          (open_ports),
    .cmd_valid           (seq_cmd_valid),
    .cmd_ready           (seq_cmd_ready),
    .cmd_data            (seq_cmd_data),
    .cpl_valid           (seq_cpl_valid),
    .cpl_ready           (seq_cpl_ready),
    .cpl_data            (seq_cpl_data),
    .copy_valid          (copy_valid),
    .copy_ready          (copy_ready),
    .copy_data           (copy_data),
    .bank_cmd_valid      (bank_cmd_valid),
    .bank_cmd_bank       (bank_cmd_bank),
    .bank_cmd            (bank_cmd),
    .bank_cmd_ready      (channel_ready),
    .bank_ret_valid      (bank_ret_valid),
    .bank_ret_channel    (bank_ret_channel),
    .bank_ret_data       (bank_ret_data),
    .bank_ret_take       (bank_ret_take),
    .bank_done           (channel_done),
    .invalidate_valid    (invalidate_valid),
    .invalidate_sequence (invalidate_sequence),
    .pop_request         (pop_request),
    .pop_new_sequence    (pop_new_sequence),
    .pop_grant           (pop_grant),
    .pop_page            (pop_page),
    .pop_available       (pop_available),
    .count_valid         (count_valid),
    .count_op            (count_op),
    .count_page          (count_page),
    .count_ready         (count_ready),
    .query_valid         (query_valid),
    .query_count         (query_count),
    .free_count          (free_count),
    .event_new_sequence  (event_new_sequence),
    .event_copy          (event_copy),
    .event_refused       (event_refused),
    .event_command       (event_command)
  );

  // ==========================================================================
  // Allocator
  // ==========================================================================
  kva_alloc u_alloc (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .init_done         (alloc_init_done),
    .pop_request       (pop_request),
    .pop_new_sequence  (pop_new_sequence),
    .pop_grant         (pop_grant),
    .pop_page          (pop_page),
    .pop_available     (pop_available),
    .count_valid       (count_valid),
    .count_op          (count_op),
    .count_page        (count_page),
    .count_ready       (count_ready),
    .query_valid       (query_valid),
    .query_count       (query_count),
    .low_threshold     (low_threshold),
    .free_count        (free_count),
    .low_free          (low_free),
    .event_page_alloc  (event_page_alloc),
    .event_page_free   (event_page_free)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================
  kva_cfg u_cfg (
    .cfg_clk            (cfg_clk),
    .cfg_rst_n          (cfg_reset_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .open_ports         (open_ports),
    .free_count         (free_count),
    .low_free           (low_free),
    .low_threshold      (low_threshold),
    .event_translation  (event_translation),
    .event_hit          (event_hit),
    .event_fault        (event_fault),
    .event_new_sequence (event_new_sequence),
    .event_page_alloc   (event_page_alloc),
    .event_page_free    (event_page_free),
    .event_copy         (event_copy),
    .event_refused      (event_refused),
    .event_command      (event_command)
  );

endmodule
