// ----------------------------------------------------------------------------
// kva_tb.sv  Self-checking top-level testbench of kva
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module kva_tb;
  import kva_ref_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam bit [11:0] REG_ID               = 12'h000;
  localparam bit [11:0] REG_STATUS           = 12'h004;
  localparam bit [11:0] REG_LOW_THRESHOLD    = 12'h008;
  localparam bit [11:0] REG_FREE_COUNT       = 12'h00C;
  localparam bit [11:0] REG_COUNTER_CLEAR    = 12'h010;
  localparam bit [11:0] REG_TRANSLATIONS     = 12'h020;
  localparam bit [11:0] REG_CACHE_HITS       = 12'h024;
  localparam int        CACHE_ENTRIES        = 4;
  localparam bit [11:0] REG_FAULTS           = 12'h028;
  localparam bit [11:0] REG_NEW_SEQUENCES    = 12'h02C;
  localparam bit [11:0] REG_PAGE_ALLOCATIONS = 12'h030;
  localparam bit [11:0] REG_PAGE_RELEASES    = 12'h034;
  localparam bit [11:0] REG_COPIES           = 12'h038;
  localparam bit [11:0] REG_REFUSALS         = 12'h03C;
  localparam bit [11:0] REG_COMMANDS         = 12'h040;

  localparam bit [31:0] ID_VALUE      = 32'h4B56_4130;
  localparam int        OKAY          = 0;
  localparam int        SLVERR        = 2;
  localparam int        OPEN_LIMIT    = 300;
  localparam int        LANE_COUNT    = 8;

  localparam int LANE_QUEUE    = 0;
  localparam int LANE_WORKLOAD = 1;
  localparam int LANE_RANDOM   = 2;
  localparam int LANE_HAMMER   = 3;
  localparam int LANE_BANKS    = 4;

  localparam int WRITE_TOGETHER = 0;
  localparam int WRITE_AW_FIRST = 1;
  localparam int WRITE_W_FIRST  = 2;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  real period_ns;
  real half_ns;
  real drive_ns;

  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;

  logic [7:0]   gather_req_valid;
  logic [7:0]   gather_req_ready;
  logic [175:0] gather_req_data;
  logic [7:0]   gather_rsp_valid;
  logic [7:0]   gather_rsp_ready;
  logic [159:0] gather_rsp_data;
  logic         seq_cmd_valid;
  logic         seq_cmd_ready;
  logic [39:0]  seq_cmd_data;
  logic         seq_cpl_valid;
  logic         seq_cpl_ready;
  logic [15:0]  seq_cpl_data;
  logic         copy_valid;
  logic         copy_ready;
  logic [23:0]  copy_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  kva dut (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .gather_req_valid (gather_req_valid),
    .gather_req_ready (gather_req_ready),
    .gather_req_data  (gather_req_data),
    .gather_rsp_valid (gather_rsp_valid),
    .gather_rsp_ready (gather_rsp_ready),
    .gather_rsp_data  (gather_rsp_data),
    .seq_cmd_valid    (seq_cmd_valid),
    .seq_cmd_ready    (seq_cmd_ready),
    .seq_cmd_data     (seq_cmd_data),
    .seq_cpl_valid    (seq_cpl_valid),
    .seq_cpl_ready    (seq_cpl_ready),
    .seq_cpl_data     (seq_cpl_data),
    .copy_valid       (copy_valid),
    .copy_ready       (copy_ready),
    .copy_data        (copy_data),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct packed {
    bit [63:0] request_cycle;
    bit [7:0]  tag;
    bit [6:0]  block;
    bit [6:0]  sequence_id;
  } gather_t;

  kva_ref_model model;
  kva_random    random;
  string        test_name;
  int           seed;
  longint       cycle;
  bit           checks_on;
  bit           finished;
  bit           started;
  bit           trace;
  bit           isolating;
  bit [39:0]    held_append;
  int           trace_sequence;

  // Reset tracking
  int     core_epoch;
  int     cfg_epoch;
  int     cfg_epoch_seen;
  bit     core_closed;
  bit     cfg_closed;
  longint core_rise_cycle;
  longint core_open_cycle;
  bit     core_waiting_open;

  // Lanes
  bit [13:0] lane_queue[LANE_COUNT][$];
  gather_t lane_owed[LANE_COUNT][$];
  gather_t lane_hold[LANE_COUNT];
  bit      lane_holding[LANE_COUNT];
  int      lane_tag[LANE_COUNT];
  int      lane_mode[LANE_COUNT];
  int      rsp_ready_percent[LANE_COUNT];
  int      lane_valid_percent;
  int      random_sequences;
  int      workload_blocks;
  int      hammer_sequence;
  int      hammer_blocks;
  int      bank_hold_sequence;
  int      bank_hold_first;
  int      bank_hold_count;

  // Commands
  bit [39:0] command_queue[$];
  int        command_queue_id[$];
  bit [39:0] command_hold;
  int        command_hold_id;
  bit        command_holding;
  int        command_serial;
  int        cpl_ready_percent;
  int        copy_ready_percent;
  int        done_status[int];
  longint    done_cycle[int];
  longint    accept_cycle[int];
  longint    copy_cycle;
  int        copy_source_seen;
  int        copy_destination_seen;
  int        pool_guard;

  // Tallies since the last counter clear or core reset
  longint translations_seen;
  longint faults_seen;
  longint completions_seen;
  longint copies_seen;

  // Latency and throughput
  bit     measure_on;
  longint latency_worst;
  longint latency_cycle;
  longint response_log[longint];
  longint latency_log[longint];

  // Samples, and the handshakes they make at the next edge
  logic [7:0]   sample_req_ready;
  logic [7:0]   sample_rsp_valid;
  logic [159:0] sample_rsp_data;
  logic         sample_cmd_ready;
  logic         sample_cpl_valid;
  logic [15:0]  sample_cpl_data;
  logic         sample_copy_valid;
  logic [23:0]  sample_copy_data;
  bit [7:0]     take_req;
  bit [7:0]     take_rsp;
  bit           take_cmd;
  bit           take_cpl;
  bit           take_copy;
  int           take_epoch;

  // AXI bookkeeping
  bit     axi_write_open;
  bit     axi_read_open;
  longint axi_ar_cycle;
  int     axi_ready_delay;

  // ==========================================================================
  // Failure and messages
  // ==========================================================================
  function automatic void fail(string why);
    if (finished) return;
    finished = 1;
    $display("[%0t ps] cycle %0d: %s", $time, cycle, why);
    $display("BENCH FAIL %s: %s", test_name, why);
    $error("%s", why);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d] %s", cycle, text);
  endfunction

  // ==========================================================================
  // Clock generation
  // ==========================================================================
  initial begin
    core_clk = 0;
    cfg_clk  = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    half_ns  = period_ns / 2.0;
    drive_ns = period_ns / 10.0;
    forever begin
      #(half_ns);
      core_clk = 1;
      cfg_clk  = ~cfg_clk;
      #(half_ns);
      core_clk = 0;
    end
  end

  always @(posedge core_clk) cycle++;

  always @(negedge core_rst_n) begin
    core_epoch++;
    core_closed = 1;
  end

  always @(negedge cfg_rst_n) begin
    cfg_epoch++;
    cfg_closed = 1;
  end

  // ==========================================================================
  // Core-domain step: handshakes, samples, checks and drive
  // ==========================================================================
  always @(posedge core_clk) begin
    #(drive_ns);
    if (!finished) core_step();
  end

  task automatic core_step();
    bit     valid_edge = (take_epoch == core_epoch) && core_rst_n;
    logic [7:0]   previous_rsp_valid = sample_rsp_valid;
    logic [159:0] previous_rsp_data  = sample_rsp_data;
    logic         previous_cpl_valid = sample_cpl_valid;
    logic [15:0]  previous_cpl_data  = sample_cpl_data;
    logic         previous_copy_valid = sample_copy_valid;
    logic [23:0]  previous_copy_data  = sample_copy_data;

    // Handshakes of the edge just passed
    latency_cycle = 0;
    if (valid_edge && checks_on) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (take_rsp[lane]) check_response(lane, previous_rsp_data[lane*20 +: 20]);
      end
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (take_req[lane]) begin
          gather_t request = lane_hold[lane];
          request.request_cycle = cycle;
          lane_owed[lane].push_back(request);
          lane_holding[lane] = 0;
        end
      end
      if (take_cpl) check_completion(previous_cpl_data);
      if (take_copy) check_copy(previous_copy_data);
      if (take_cmd) begin
        kva_ref_command command = model.accept(command_hold, cycle, command_hold_id);
        if (trace) note($sformatf("accepted %s fence %0d, expect %s", command.describe(), command.fence,
                                  status_set(command.allowed)));
        accept_cycle[command_hold_id] = cycle;
        command_holding = 0;
      end
    end

    if (measure_on) begin
      response_log[cycle] = translations_seen;
      latency_log[cycle]  = latency_cycle;
    end

    // Samples for the next edge
    sample_req_ready  = gather_req_ready;
    sample_rsp_valid  = gather_rsp_valid;
    sample_rsp_data   = gather_rsp_data;
    sample_cmd_ready  = seq_cmd_ready;
    sample_cpl_valid  = seq_cpl_valid;
    sample_cpl_data   = seq_cpl_data;
    sample_copy_valid = copy_valid;
    sample_copy_data  = copy_data;

    if (checks_on) begin
      // Closed ports
      if (!core_rst_n || (core_closed && core_epoch != take_epoch))
        check_core_closed("core reset asserted");

      // Open after initialization
      if (core_waiting_open && core_rst_n) begin
        if (&sample_req_ready && sample_cmd_ready) begin
          core_waiting_open = 0;
          core_open_cycle   = cycle + 1;
        end
        else if (cycle - core_rise_cycle > OPEN_LIMIT)
          fail($sformatf("core ports still closed %0d cycles after core_rst_n rose", cycle - core_rise_cycle));
      end

      // Valid outputs are held until taken
      if (valid_edge) begin
        for (int lane = 0; lane < LANE_COUNT; lane++) begin
          if (previous_rsp_valid[lane] && !take_rsp[lane] &&
              (!sample_rsp_valid[lane] || sample_rsp_data[lane*20 +: 20] != previous_rsp_data[lane*20 +: 20]))
            fail($sformatf("lane %0d: response valid or data changed before the handshake", lane));
        end
        if (previous_cpl_valid && !take_cpl && (!sample_cpl_valid || sample_cpl_data != previous_cpl_data))
          fail("completion valid or data changed before the handshake");
        if (previous_copy_valid && !take_copy && (!sample_copy_valid || sample_copy_data != previous_copy_data))
          fail("copy valid or data changed before the handshake");
      end

      // Nothing is offered that is not owed, and no ninth request is taken
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (sample_req_ready[lane] && lane_owed[lane].size() >= 8)
          fail($sformatf("lane %0d: request ready with %0d responses owed", lane, lane_owed[lane].size()));
        if (sample_rsp_valid[lane] && lane_owed[lane].size() == 0)
          fail($sformatf("lane %0d: response valid with no request outstanding (data %h)", lane, sample_rsp_data[lane*20 +: 20]));
      end
    end

    drive_core();

    take_req   = gather_req_valid & sample_req_ready;
    take_rsp   = sample_rsp_valid & gather_rsp_ready;
    take_cmd   = seq_cmd_valid & sample_cmd_ready;
    take_cpl   = sample_cpl_valid & seq_cpl_ready;
    take_copy  = sample_copy_valid & copy_ready;
    take_epoch = core_epoch;
    if (core_rst_n && core_closed && core_epoch == take_epoch && cycle > core_rise_cycle) core_closed = 0;
  endtask

  function automatic void check_core_closed(string where);
    if (gather_req_ready != 0 || gather_rsp_valid != 0 || seq_cmd_ready || seq_cpl_valid || copy_valid)
      fail($sformatf("%s: core handshake output high (req_ready %b rsp_valid %b cmd_ready %b cpl_valid %b copy_valid %b)",
                     where, gather_req_ready, gather_rsp_valid, seq_cmd_ready, seq_cpl_valid, copy_valid));
  endfunction

  // ==========================================================================
  // Lane drive and response check
  // ==========================================================================
  function automatic gather_t make_gather(int lane, int sequence_id, int block);
    gather_t request;
    request.sequence_id   = sequence_id[6:0];
    request.block         = block[6:0];
    request.tag           = lane_tag[lane][7:0];
    request.request_cycle = 0;
    lane_tag[lane]++;
    return request;
  endfunction

  function automatic void drive_core();
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (!lane_holding[lane]) begin
        if (lane_queue[lane].size() != 0) begin
          bit [13:0] target = lane_queue[lane].pop_front();
          lane_hold[lane]    = make_gather(lane, target[13:7], target[6:0]);
          lane_holding[lane] = 1;
        end
        else begin
          case (lane_mode[lane])
            LANE_WORKLOAD: begin
              lane_hold[lane]    = make_gather(lane, lane, int'((cycle + 1) % workload_blocks));
              lane_holding[lane] = 1;
            end
            LANE_RANDOM: begin
              if (random.chance(lane_valid_percent)) begin
                int sequence_id = random.range(0, random_sequences - 1);
                int limit       = blocks_of(model.length[sequence_id]) + 1;
                lane_hold[lane]    = make_gather(lane, sequence_id, random.range(0, limit > 127 ? 127 : limit));
                lane_holding[lane] = 1;
              end
            end
            LANE_HAMMER: begin
              lane_hold[lane]    = make_gather(lane, hammer_sequence, int'((cycle + 4*lane) % hammer_blocks));
              lane_holding[lane] = 1;
            end
            // Faults of an empty sequence, which reach the bank every time
            LANE_BANKS: begin
              int bank = (bank_hold_first + lane % bank_hold_count) % 16;
              lane_hold[lane]    = make_gather(lane, bank_hold_sequence,
                                               (bank ^ (bank_hold_sequence % 16)) + 16 * int'(cycle % 8));
              lane_holding[lane] = 1;
            end
            default: ;
          endcase
        end
      end
      gather_req_valid[lane]            = lane_holding[lane];
      gather_req_data[lane*22 +: 22]    = {lane_hold[lane].sequence_id, lane_hold[lane].block, lane_hold[lane].tag};
      gather_rsp_ready[lane]            = rsp_ready_percent[lane] >= 100 ? 1'b1 : random.chance(rsp_ready_percent[lane]);
    end

    if (!command_holding && command_queue.size() != 0) begin
      command_hold    = command_queue.pop_front();
      command_hold_id = command_queue_id.pop_front();
      command_holding = 1;
    end
    seq_cmd_valid = command_holding;
    seq_cmd_data  = command_hold;
    seq_cpl_ready = cpl_ready_percent >= 100 ? 1'b1 : random.chance(cpl_ready_percent);
    copy_ready    = copy_ready_percent >= 100 ? 1'b1 : random.chance(copy_ready_percent);
  endfunction

  function automatic void check_response(int lane, logic [19:0] data);
    gather_t request;
    string   why;
    longint  latency;
    if (lane_owed[lane].size() == 0) begin
      fail($sformatf("lane %0d: response %h with no request outstanding", lane, data));
      return;
    end
    request = lane_owed[lane].pop_front();
    if (data[19:12] != request.tag) begin
      fail($sformatf("lane %0d: response tag %0d, expected %0d (seq %0d block %0d accepted at cycle %0d)",
                     lane, data[19:12], request.tag, request.sequence_id, request.block, request.request_cycle));
      return;
    end
    if (!model.check_gather(request.sequence_id, request.block, data[11], data[10:0], request.request_cycle, cycle, why)) begin
      note(model.history_of(request.sequence_id, request.block));
      fail($sformatf("lane %0d: gather seq %0d block %0d tag %0d (request cycle %0d): %s",
                     lane, request.sequence_id, request.block, request.tag, request.request_cycle, why));
      return;
    end
    if (request.sequence_id == trace_sequence)
      note($sformatf("lane %0d: seq %0d block %0d tag %0d accepted at %0d: fault %0d page %0d", lane, request.sequence_id,
                     request.block, request.tag, request.request_cycle, data[11], data[10:0]));
    latency = cycle - longint'(request.request_cycle);
    translations_seen++;
    if (data[11]) faults_seen++;
    if (latency > latency_worst) latency_worst = latency;
    if (latency > latency_cycle) latency_cycle = latency;
  endfunction

  // ==========================================================================
  // Completion and copy check
  // ==========================================================================
  function automatic void check_completion(logic [15:0] data);
    kva_ref_command command;
    string          why;
    if (!model.complete(data[15:8], data[7:5], data[4:0], cycle, command, why)) begin
      fail($sformatf("completion %h: %s", data, why));
      return;
    end
    if (trace) note($sformatf("completed %s: %s level %0d", command.describe(), status_name(data[7:5]), data[4:0]));
    done_status[command.id] = data[7:5];
    done_cycle[command.id]  = cycle;
    completions_seen++;
  endfunction

  function automatic void check_copy(logic [23:0] data);
    string why;
    if (!model.copy(data[23:13], data[12:2], data[1:0], cycle, why)) begin
      fail($sformatf("copy command %h: %s", data, why));
      return;
    end
    if (trace) note($sformatf("copy %0d -> %0d quarters %0d", data[23:13], data[12:2], data[1:0]));
    copy_cycle            = cycle;
    copy_source_seen      = data[23:13];
    copy_destination_seen = data[12:2];
    copies_seen++;
  endfunction

  // ==========================================================================
  // Configuration-domain monitor
  // ==========================================================================
  always @(posedge cfg_clk) begin
    #(drive_ns);
    #(drive_ns);
    if (!finished && checks_on) begin
      if (!cfg_rst_n || (cfg_closed && cfg_epoch_seen != cfg_epoch))
        check_cfg_closed("configuration reset asserted");
      else begin
        if (axi_bvalid && !axi_write_open) fail("AXI write response valid with no write outstanding");
        if (axi_rvalid && !axi_read_open) fail("AXI read data valid with no read outstanding");
      end
      cfg_epoch_seen = cfg_epoch;
      if (cfg_rst_n) cfg_closed = 0;
    end
  end

  function automatic void check_cfg_closed(string where);
    if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)
      fail($sformatf("%s: AXI handshake output high (awready %b wready %b bvalid %b arready %b rvalid %b)",
                     where, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
  endfunction

  // ==========================================================================
  // Core-side tasks
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic int send(int opcode, int sequence_id, int parent, int tokens, bit fence = 0);
    int id = command_serial++;
    command_queue.push_back(pack_command(opcode, sequence_id, parent, tokens, id % 256, fence));
    command_queue_id.push_back(id);
    return id;
  endfunction

  task automatic wait_done(int id, int limit, string what);
    int waited = 0;
    while (!done_cycle.exists(id)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) fail($sformatf("%s: no completion within %0d cycles", what, limit));
    end
  endtask

  task automatic expect_status(int id, int status, string what);
    wait_done(id, 3000, what);
    if (done_status[id] != status)
      fail($sformatf("%s: status %s, expected %s", what, status_name(done_status[id]), status_name(status)));
  endtask

  task automatic run_command(int opcode, int sequence_id, int parent, int tokens, int status, string what);
    int id = send(opcode, sequence_id, parent, tokens);
    expect_status(id, status, what);
  endtask

  function automatic bit lanes_quiet();
    for (int lane = 0; lane < LANE_COUNT; lane++)
      if (lane_queue[lane].size() != 0 || lane_holding[lane] || lane_owed[lane].size() != 0) return 0;
    return 1;
  endfunction

  task automatic wait_gathers(int limit);
    int waited = 0;
    while (!lanes_quiet()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        for (int lane = 0; lane < LANE_COUNT; lane++)
          note($sformatf("lane %0d: %0d queued, holding %0d, %0d owed", lane, lane_queue[lane].size(),
                         lane_holding[lane], lane_owed[lane].size()));
        fail($sformatf("gathers not answered within %0d cycles", limit));
      end
    end
  endtask

  task automatic wait_quiet(int limit);
    int waited = 0;
    while (!lanes_quiet() || command_queue.size() != 0 || command_holding || !model.quiet()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        foreach (model.inflight[index])
          note($sformatf("outstanding: %s parked %0d", model.inflight[index].describe(), model.inflight[index].parked));
        fail($sformatf("traffic not drained within %0d cycles", limit));
      end
    end
    wait_cycles(4);
  endtask

  function automatic void set_lanes(int mode);
    for (int lane = 0; lane < LANE_COUNT; lane++) lane_mode[lane] = mode;
  endfunction

  function automatic void set_rsp_ready(int percent);
    for (int lane = 0; lane < LANE_COUNT; lane++) rsp_ready_percent[lane] = percent;
  endfunction

  function automatic void gather(int lane, int sequence_id, int block);
    lane_queue[lane].push_back({sequence_id[6:0], block[6:0]});
  endfunction

  // Every block of a sequence and one beyond, spread over the lanes
  task automatic sweep(int sequence_id, int limit_blocks = -1);
    int blocks = limit_blocks >= 0 ? limit_blocks : blocks_of(model.length[sequence_id]) + 1;
    if (blocks > 128) blocks = 128;
    for (int block = 0; block < blocks; block++) gather(block % LANE_COUNT, sequence_id, block);
    wait_gathers(2000);
  endtask

  // Fills a sequence and waits for its completion
  task automatic build(int sequence_id, int tokens);
    int id = send(OP_APPEND, sequence_id, 0, tokens);
    expect_status(id, ST_OK, $sformatf("append seq %0d tokens %0d", sequence_id, tokens));
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  task automatic cfg_sync();
    @(posedge cfg_clk);
    #(drive_ns);
  endtask

  task automatic axi_idle();
    axi_awvalid = 0;
    axi_wvalid  = 0;
    axi_arvalid = 0;
    axi_bready  = 0;
    axi_rready  = 0;
  endtask

  task automatic axi_read_raw(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response, output bit aborted);
    int  epoch;
    int  waited;
    bit  handshake;
    aborted  = 0;
    data     = 0;
    response = 0;
    cfg_sync();
    epoch       = cfg_epoch;
    axi_arvalid = 1;
    axi_araddr  = address;
    axi_rready  = 0;
    waited      = 0;
    do begin
      handshake = axi_arready;
      cfg_sync();
      if (epoch != cfg_epoch) begin
        aborted = 1;
        axi_idle();
        return;
      end
      if (++waited > 200) fail($sformatf("AXI read %h: no address handshake", address));
    end while (!handshake);
    axi_ar_cycle  = cycle;
    axi_read_open = 1;
    axi_arvalid   = 0;
    waited        = 0;
    do begin
      axi_rready = (waited >= axi_ready_delay);
      handshake  = axi_rvalid && axi_rready;
      if (axi_rvalid) begin
        data     = axi_rdata;
        response = axi_rresp;
      end
      cfg_sync();
      if (epoch != cfg_epoch) begin
        aborted       = 1;
        axi_read_open = 0;
        axi_idle();
        return;
      end
      if (axi_rvalid && !handshake && (axi_rdata != data || axi_rresp != response) && waited > 0)
        fail($sformatf("AXI read %h: data changed before the handshake", address));
      if (++waited > 200) fail($sformatf("AXI read %h: no read data", address));
    end while (!handshake);
    axi_rready    = 0;
    axi_read_open = 0;
  endtask

  task automatic axi_write_raw(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, input int mode,
                               output bit [1:0] response, output bit aborted);
    int  epoch;
    int  waited;
    bit  address_done;
    bit  data_done;
    bit  address_take;
    bit  data_take;
    bit  handshake;
    aborted  = 0;
    response = 0;
    cfg_sync();
    epoch        = cfg_epoch;
    axi_awaddr   = address;
    axi_wdata    = data;
    axi_wstrb    = strobe;
    axi_awvalid  = (mode != WRITE_W_FIRST);
    axi_wvalid   = (mode != WRITE_AW_FIRST);
    axi_bready   = 0;
    address_done = 0;
    data_done    = 0;
    waited       = 0;
    while (!(address_done && data_done)) begin
      address_take = axi_awvalid && axi_awready;
      data_take    = axi_wvalid && axi_wready;
      cfg_sync();
      if (epoch != cfg_epoch) begin
        aborted        = 1;
        axi_write_open = 0;
        axi_idle();
        return;
      end
      if (address_take) begin
        address_done = 1;
        axi_awvalid  = 0;
        if (!data_done && mode == WRITE_AW_FIRST) axi_wvalid = 1;
      end
      if (data_take) begin
        data_done  = 1;
        axi_wvalid = 0;
        if (!address_done && mode == WRITE_W_FIRST) axi_awvalid = 1;
      end
      if (address_done || data_done) axi_write_open = 1;
      if (++waited > 200) fail($sformatf("AXI write %h: address or data not taken", address));
    end
    waited = 0;
    do begin
      axi_bready = (waited >= axi_ready_delay);
      handshake  = axi_bvalid && axi_bready;
      if (axi_bvalid) response = axi_bresp;
      cfg_sync();
      if (epoch != cfg_epoch) begin
        aborted        = 1;
        axi_write_open = 0;
        axi_idle();
        return;
      end
      if (++waited > 200) fail($sformatf("AXI write %h: no write response", address));
    end while (!handshake);
    axi_bready     = 0;
    axi_write_open = 0;
  endtask


  // One process drives the AXI port, so that the transfer tasks are
  // elaborated once and callers only post a request.
  bit        axi_request_valid;
  bit        axi_request_done;
  bit        axi_request_write;
  bit [11:0] axi_request_address;
  bit [31:0] axi_request_data;
  bit [3:0]  axi_request_strobe;
  int        axi_request_mode;
  bit [31:0] axi_result_data;
  bit [1:0]  axi_result_response;
  bit        axi_result_aborted;

  initial begin
    axi_request_valid = 0;
    axi_request_done  = 0;
    forever begin
      wait (axi_request_valid);
      if (axi_request_write)
        axi_write_raw(axi_request_address, axi_request_data, axi_request_strobe, axi_request_mode,
                      axi_result_response, axi_result_aborted);
      else
        axi_read_raw(axi_request_address, axi_result_data, axi_result_response, axi_result_aborted);
      axi_request_valid = 0;
      axi_request_done  = 1;
    end
  end

  task automatic axi_transfer(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                              input int mode, output bit [31:0] read_data, output bit [1:0] response, output bit aborted);
    while (axi_request_valid) @(posedge cfg_clk);
    axi_request_write   = write;
    axi_request_address = address;
    axi_request_data    = data;
    axi_request_strobe  = strobe;
    axi_request_mode    = mode;
    axi_request_done    = 0;
    axi_request_valid   = 1;
    wait (axi_request_done);
    read_data = axi_result_data;
    response  = axi_result_response;
    aborted   = axi_result_aborted;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response, output bit aborted);
    axi_transfer(0, address, 0, 0, 0, data, response, aborted);
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, input int mode,
                           output bit [1:0] response, output bit aborted);
    bit [31:0] unused;
    axi_transfer(1, address, data, strobe, mode, unused, response, aborted);
  endtask

  task automatic read_register(input bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit       aborted;
    axi_read(address, data, response, aborted);
    if (aborted) fail($sformatf("AXI read %h dropped by a reset", address));
    if (response != OKAY) fail($sformatf("AXI read %h: response %0d, expected OKAY", address, response));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    read_register(address, data);
    if (data != expected) fail($sformatf("%s (register %h): read %h, expected %h", what, address, data, expected));
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int mode = WRITE_TOGETHER);
    bit [1:0] response;
    bit       aborted;
    axi_write(address, data, strobe, mode, response, aborted);
    if (aborted) fail($sformatf("AXI write %h dropped by a reset", address));
    if (response != OKAY) fail($sformatf("AXI write %h: response %0d, expected OKAY", address, response));
  endtask

  function automatic void clear_tallies();
    translations_seen = 0;
    faults_seen       = 0;
    completions_seen  = 0;
    copies_seen       = 0;
    model.clear_counters();
  endfunction

  task automatic clear_counters();
    write_register(REG_COUNTER_CLEAR, 32'h1);
    clear_tallies();
  endtask

  // Counters against the tallies, at quiescence
  task automatic check_counters(string where, bit with_new_sequences = 1);
    bit [31:0] hits;
    expect_register(REG_TRANSLATIONS, translations_seen, {where, ": TRANSLATIONS"});
    expect_register(REG_FAULTS, faults_seen, {where, ": FAULTS"});
    expect_register(REG_COMMANDS, completions_seen, {where, ": COMMANDS"});
    expect_register(REG_COPIES, copies_seen, {where, ": COPIES"});
    expect_register(REG_PAGE_ALLOCATIONS, model.allocations, {where, ": PAGE_ALLOCATIONS"});
    expect_register(REG_PAGE_RELEASES, model.releases, {where, ": PAGE_RELEASES"});
    expect_register(REG_REFUSALS, model.refusals, {where, ": REFUSALS"});
    if (with_new_sequences) expect_register(REG_NEW_SEQUENCES, model.new_sequence_pages, {where, ": NEW_SEQUENCES"});
    read_register(REG_CACHE_HITS, hits);
    if (hits > translations_seen - faults_seen)
      fail($sformatf("%s: CACHE_HITS %0d above the %0d translations without fault", where, hits, translations_seen - faults_seen));
  endtask

  task automatic check_free_count(string where);
    expect_register(REG_FREE_COUNT, model.free_count(), {where, ": FREE_COUNT"});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  function automatic void core_reset_effects();
    model.reset();
    for (int lane = 0; lane < LANE_COUNT; lane++) lane_owed[lane].delete();
    translations_seen = 0;
    faults_seen       = 0;
    completions_seen  = 0;
    copies_seen       = 0;
  endfunction

  // Pulls core_rst_n low at an offset into a core cycle for a number of
  // cycles. The handshake outputs are checked just before the first edge.
  task automatic core_reset_pulse(real offset_ns, int cycles_low);
    @(posedge core_clk);
    #(drive_ns + offset_ns);
    core_rst_n = 0;
    if (trace) note("core_rst_n falls");
    core_reset_effects();
    #(period_ns - drive_ns - offset_ns - period_ns / 50.0);
    check_core_closed("just before the first core_clk edge after core_rst_n fell");
    #(period_ns * cycles_low - (period_ns - drive_ns - offset_ns - period_ns / 50.0));
    core_rst_n        = 1;
    core_rise_cycle   = cycle;
    core_waiting_open = 1;
  endtask

  task automatic cfg_reset_pulse(real offset_ns, int cycles_low);
    @(posedge cfg_clk);
    #(drive_ns + offset_ns);
    cfg_rst_n = 0;
    if (trace) note("cfg_rst_n falls");
    #(2.0 * period_ns - drive_ns - offset_ns - period_ns / 50.0);
    check_cfg_closed("just before the first cfg_clk edge after cfg_rst_n fell");
    #(2.0 * period_ns * cycles_low - (2.0 * period_ns - drive_ns - offset_ns - period_ns / 50.0));
    cfg_rst_n = 1;
  endtask

  task automatic wait_core_open();
    while (core_waiting_open) @(posedge core_clk);
    note($sformatf("core ports open %0d cycles after core_rst_n rose", core_open_cycle - core_rise_cycle));
  endtask

  // Power-on reset of both domains
  task automatic power_on();
    #(period_ns / 4.0);
    core_rst_n = 0;
    cfg_rst_n  = 0;
    checks_on  = 1;
    wait_cycles(8);
    #(drive_ns);
    cfg_rst_n = 1;
    wait_cycles(2);
    #(drive_ns);
    core_rst_n        = 1;
    core_rise_cycle   = cycle;
    core_waiting_open = 1;
    core_reset_effects();
    wait_core_open();
  endtask

  // ==========================================================================
  // Random commands
  // ==========================================================================
  function automatic int empty_sequence(int limit);
    for (int attempt = 0; attempt < 8; attempt++) begin
      int candidate = random.range(0, limit - 1);
      if (model.length[candidate] == 0) return candidate;
    end
    return random.range(0, limit - 1);
  endfunction

  function automatic void push_random_command(int limit);
    int kind        = random.range(0, 99);
    int sequence_id = random.range(0, limit - 1);
    int parent      = random.range(0, limit - 1);
    bit fence       = random.chance(8);
    int tokens;
    if (kind < 45) begin
      tokens = random.chance(80) ? random.range(1, 200) : random.range(1, 1200);
      if (model.live_pages + blocks_of(tokens) + 1 > pool_guard) begin
        void'(send(OP_RELEASE, sequence_id, 0, 0, fence));
        return;
      end
      if (random.chance(3)) tokens = 0;
      else if (random.chance(3)) tokens = MAX_TOKENS - model.length[sequence_id] + random.range(1, 64);
      if (model.copy_uncertain(sequence_id) && tokens != 0 && model.length[sequence_id] + tokens <= MAX_TOKENS) begin
        held_append = pack_command(OP_APPEND, sequence_id, parent, tokens, 0, fence);
        isolating   = 1;
        return;
      end
      void'(send(OP_APPEND, sequence_id, parent, tokens, fence));
    end
    else if (kind < 65) begin
      sequence_id = random.chance(75) ? empty_sequence(limit) : sequence_id;
      if (model.length[parent] > 0) tokens = random.range(1, model.length[parent]);
      else tokens = random.range(1, 64);
      if (random.chance(5)) tokens = model.length[parent] + random.range(1, 64);
      if (random.chance(3)) tokens = 0;
      void'(send(OP_FORK, sequence_id, parent, tokens, fence));
    end
    else if (kind < 95) begin
      void'(send(OP_RELEASE, sequence_id, parent, random.range(0, 100), fence));
    end
    else begin
      int opcodes[5] = '{0, 4, 5, 6, 7};
      void'(send(opcodes[random.range(0, 4)], sequence_id, parent, random.range(0, 100), fence));
    end
  endfunction

  task automatic random_traffic(int cycles, int command_percent, int limit);
    repeat (cycles) begin
      @(posedge core_clk);
      // A held append goes out alone once every earlier command completed
      if (isolating && command_queue.size() == 0 && !command_holding && model.quiet()) begin
        if (held_append != 0) begin
          void'(send(OP_APPEND, held_append[36:30], held_append[29:23], held_append[22:9], held_append[0]));
          held_append = 0;
        end
        else isolating = 0;
      end
      if (!isolating && command_queue.size() == 0 && random.chance(command_percent)) push_random_command(limit);
    end
  endtask

  function automatic void random_readiness();
    for (int lane = 0; lane < LANE_COUNT; lane++)
      rsp_ready_percent[lane] = random.chance(40) ? 100 : random.range(30, 95);
    cpl_ready_percent  = random.chance(30) ? 100 : random.range(30, 90);
    copy_ready_percent = random.chance(30) ? 100 : random.range(10, 80);
  endfunction

  function automatic void calm();
    set_lanes(LANE_QUEUE);
    set_rsp_ready(100);
    cpl_ready_percent  = 100;
    copy_ready_percent = 100;
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic test_workload();
    int         churn[$];
    int         next_churn = 16;
    int         window_cycles = 2000;
    bit [31:0]  allocations_start;
    bit [31:0]  allocations_end;
    bit [31:0]  releases_start;
    bit [31:0]  releases_end;
    longint     allocations_start_cycle;
    longint     allocations_end_cycle;
    longint     releases_start_cycle;
    longint     releases_end_cycle;
    longint     window_start;
    longint     window_end;
    longint     window_responses;
    longint     window_latency = 0;
    bit         release_next = 0;
    bit         stream_on = 1;
    real        translations_rate;
    real        allocations_rate;
    real        releases_rate;

    // Gather targets, 32 blocks each
    for (int sequence_id = 0; sequence_id < LANE_COUNT; sequence_id++)
      void'(send(OP_APPEND, sequence_id, 0, 32 * TOKENS_PER_PAGE));
    for (int sequence_id = 16; sequence_id < 22; sequence_id++) begin
      void'(send(OP_APPEND, sequence_id, 0, MAX_TOKENS));
      churn.push_back(sequence_id);
    end
    next_churn = 22;
    wait_quiet(5000);

    workload_blocks = 32;
    set_lanes(LANE_WORKLOAD);

    // Appends of 128 blocks alternate with releases of 128 blocks
    fork
      begin
        while (stream_on) begin
          @(posedge core_clk);
          if (command_queue.size() == 0) begin
            if (release_next) begin
              void'(send(OP_RELEASE, churn.pop_front(), 0, 0));
            end
            else begin
              void'(send(OP_APPEND, next_churn, 0, MAX_TOKENS));
              churn.push_back(next_churn);
              next_churn = (next_churn == 127) ? 16 : next_churn + 1;
            end
            release_next = !release_next;
          end
        end
      end
      begin
        wait_cycles(600);
        measure_on = 1;
        read_register(REG_PAGE_ALLOCATIONS, allocations_start);
        allocations_start_cycle = axi_ar_cycle;
        read_register(REG_PAGE_RELEASES, releases_start);
        releases_start_cycle = axi_ar_cycle;
        wait_cycles(window_cycles);
        read_register(REG_PAGE_ALLOCATIONS, allocations_end);
        allocations_end_cycle = axi_ar_cycle;
        read_register(REG_PAGE_RELEASES, releases_end);
        releases_end_cycle = axi_ar_cycle;
        measure_on         = 0;
        stream_on          = 0;
      end
    join

    // Responses and latency by response handshake in (start, end]
    window_start     = allocations_start_cycle;
    window_end       = allocations_end_cycle;
    window_responses = response_log[window_end] - response_log[window_start];
    for (longint index = window_start + 1; index <= window_end; index++)
      if (latency_log[index] > window_latency) window_latency = latency_log[index];
    translations_rate = real'(window_responses) / real'(window_end - window_start);
    allocations_rate  = real'(allocations_end - allocations_start) / real'(allocations_end_cycle - allocations_start_cycle);
    releases_rate     = real'(releases_end - releases_start) / real'(releases_end_cycle - releases_start_cycle);
    note($sformatf("window %0d cycles: %0d responses, %0d allocations, %0d releases",
                   window_end - window_start, window_responses, allocations_end - allocations_start,
                   releases_end - releases_start));

    calm();
    wait_quiet(20000);
    check_free_count("after the workload");
    check_counters("after the workload");

    $display("FIGURE translations_per_cycle %0.4f", translations_rate);
    $display("FIGURE allocations_per_cycle %0.4f", allocations_rate);
    $display("FIGURE releases_per_cycle %0.4f", releases_rate);
    $display("FIGURE translation_latency_cycles %0d", window_latency);
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================
  task automatic test_random();
    random_sequences   = 24;
    lane_valid_percent = 70;
    pool_guard         = 1200;
    random_readiness();
    set_lanes(LANE_RANDOM);
    for (int phase = 0; phase < 4; phase++) begin
      random_traffic(900, 35, random_sequences);
      random_readiness();
    end
    calm();
    wait_quiet(20000);
    for (int sequence_id = 0; sequence_id < random_sequences; sequence_id++) sweep(sequence_id);
    check_free_count("after random traffic");
    check_counters("after random traffic");
    note($sformatf("random: %0d translations, %0d completions, %0d copies", translations_seen, completions_seen, copies_seen));
  endtask

  // ==========================================================================
  // Run: conflicts
  // ==========================================================================
  task automatic test_conflicts();
    longint start;
    longint responses;
    int     bank;

    for (int sequence_id = 0; sequence_id < LANE_COUNT; sequence_id++)
      void'(send(OP_APPEND, sequence_id, 0, 32 * TOKENS_PER_PAGE));
    wait_quiet(3000);

    // One request per lane, all on one bank, in one cycle
    for (int round = 0; round < 4; round++) begin
      bank = (3 + 5 * round) % 16;
      latency_worst = 0;
      for (int lane = 0; lane < LANE_COUNT; lane++) gather(lane, lane, (bank ^ lane) + 16 * (round % 2));
      wait_gathers(500);
      note($sformatf("eight lanes on bank %0d in one cycle: worst latency %0d cycles", bank, latency_worst));
      if (latency_worst > 6 + LANE_COUNT - 1)
        fail($sformatf("eight lanes on one bank: worst latency %0d, round robin allows %0d", latency_worst, 6 + LANE_COUNT - 1));
    end

    // Sustained, all lanes on one bank; faults always reach the bank
    for (int mode = 0; mode < 2; mode++) begin
      latency_worst = 0;
      start         = cycle;
      responses     = translations_seen;
      if (mode == 1) set_rsp_ready(60);
      for (int step = 0; step < 40; step++)
        for (int lane = 0; lane < LANE_COUNT; lane++)
          gather(lane, 64 + lane + 16 * (step % 4), ((9 ^ lane) & 15) + 16 * (step % 8));
      wait_gathers(5000);
      set_rsp_ready(100);
      note($sformatf("eight lanes on bank 9, %s: %0.3f translations per cycle, worst latency %0d cycles",
                     mode == 0 ? "rsp_ready high" : "rsp_ready random",
                     real'(translations_seen - responses) / real'(cycle - start), latency_worst));
    end

    // Pairs of lanes on four banks
    latency_worst = 0;
    start         = cycle;
    responses     = translations_seen;
    for (int step = 0; step < 60; step++)
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        bank = 2 * (lane / 2) + 1;
        if (step % 3 == 0) gather(lane, lane, (bank ^ lane) + 16 * (step % 2));
        else gather(lane, 64 + lane, (bank ^ lane) + 16 * (step % 8));
      end
    wait_gathers(5000);
    note($sformatf("lane pairs on four banks: %0.3f translations per cycle, worst latency %0d cycles",
                   real'(translations_seen - responses) / real'(cycle - start), latency_worst));

    writes_behind_held_banks();

    // Conflicts while commands use the banks
    lane_valid_percent = 100;
    random_sequences   = 8;
    pool_guard         = 900;
    set_lanes(LANE_RANDOM);
    random_traffic(600, 50, 12);
    calm();
    wait_quiet(20000);
    check_free_count("after conflicts");
    check_counters("after conflicts");
  endtask

  // Lanes keep some banks busy while the grow engine's write buffer fills. A
  // copy-on-write and a long fork follow two long appends, and a release of
  // another sequence runs beside them, so that they meet a full buffer and
  // the release engine at the count port. In the rounds with eight held banks
  // the second append ends on one of them (its last block, 90 or 91 of seq
  // 101, is in bank 15 or 14).
  task automatic writes_behind_held_banks();
    int ids[6];
    int parent_tokens;
    int shared_tokens;

    bank_hold_sequence = 99;
    for (int round = 0; round < 16; round++) begin
      bank_hold_count = (round % 4 == 3) ? 8 : 2;
      bank_hold_first = (round % 4 == 3) ? 8 + round / 4 : (5 * round) % 16;
      parent_tokens   = 100 * TOKENS_PER_PAGE + 10 + round;
      shared_tokens   = 3 * TOKENS_PER_PAGE + 20 + round;
      build(104, (40 + 4 * round) * TOKENS_PER_PAGE);
      build(105, shared_tokens);
      build(107, parent_tokens);
      run_command(OP_FORK, 106, 105, shared_tokens, ST_OK, "fork 105->106");
      set_lanes(LANE_BANKS);
      wait_cycles(20);
      ids[0] = send(OP_APPEND, 100, 0, parent_tokens);
      ids[1] = send(OP_APPEND, 101, 0, 90 * TOKENS_PER_PAGE + 7 * round + 1);
      ids[2] = send(OP_APPEND, round % 2 ? 106 : 105, 0, 5);
      ids[3] = send(OP_FORK, 102, 107, parent_tokens);
      wait_done(ids[2], 3000, "copy-on-write append behind held banks");
      ids[4] = send(OP_RELEASE, 104, 0, 0);
      ids[5] = send(OP_APPEND, 103, 0, (120 - 2 * round) * TOKENS_PER_PAGE);
      foreach (ids[index]) expect_status(ids[index], ST_OK, $sformatf("command %0d behind held banks, round %0d", index, round));
      set_lanes(LANE_QUEUE);
      wait_gathers(2000);
      for (int sequence_id = 100; sequence_id < 108; sequence_id++) sweep(sequence_id);
      for (int sequence_id = 100; sequence_id < 108; sequence_id++)
        if (sequence_id != 104) void'(send(OP_RELEASE, sequence_id, 0, 0));
      wait_quiet(3000);
    end
    check_free_count("after writes behind held banks");
    buffer_end_states();
  endtask

  // Two appends of 128 blocks stream behind two held banks, so that the
  // buffer stays full and then drains from another state for each pair of
  // banks. An entry left behind in the buffer hangs the second append.
  task automatic buffer_end_states();
    int ids[3];

    bank_hold_count = 2;
    for (int pair = 0; pair < 16; pair++) begin
      bank_hold_first = pair;
      set_lanes(LANE_BANKS);
      wait_cycles(20);
      ids[0] = send(OP_APPEND, 110, 0, MAX_TOKENS);
      ids[1] = send(OP_APPEND, 111, 0, MAX_TOKENS);
      ids[2] = send(OP_APPEND, 112, 0, 1);
      foreach (ids[index]) expect_status(ids[index], ST_OK, $sformatf("append %0d behind held banks %0d and %0d", index, pair, (pair + 1) % 16));
      set_lanes(LANE_QUEUE);
      sweep(110);
      sweep(111);
      for (int sequence_id = 110; sequence_id < 113; sequence_id++) void'(send(OP_RELEASE, sequence_id, 0, 0));
      wait_quiet(3000);
    end
  endtask

  // ==========================================================================
  // Run: coherence
  // ==========================================================================
  task automatic test_coherence();
    int target = 40;
    int id;

    // Release across gathers that miss every cycle
    for (int round = 0; round < 12; round++) begin
      build(target, 32 * TOKENS_PER_PAGE);
      hammer_sequence = target;
      hammer_blocks   = 32;
      set_lanes(LANE_HAMMER);
      wait_cycles(10 + 3 * round);
      id = send(OP_RELEASE, target, 0, 0);
      expect_status(id, ST_OK, "release under gathers");
      if (round % 2 == 0) build(target + 1 + round, 16 * TOKENS_PER_PAGE);
      wait_cycles(round % 4);
      set_lanes(LANE_QUEUE);
      wait_gathers(500);
      sweep(target, 32);
      if (round % 2 == 0) begin
        sweep(target + 1 + round);
        run_command(OP_RELEASE, target + 1 + round, 0, 0, ST_OK, "release");
      end
    end

    // Long release with gathers in flight, then reuse of its pages
    build(9, MAX_TOKENS);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      for (int step = 0; step < 16; step++) gather(lane, 9, 127 - lane - 8 * step);
    id = send(OP_RELEASE, 9, 0, 0);
    for (int step = 0; step < 30; step++) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) gather(lane, 9, (step * 8 + lane * 5) % 128);
      wait_cycles(4);
    end
    expect_status(id, ST_OK, "release of seq 9");
    build(10, MAX_TOKENS);
    sweep(9, 128);
    sweep(10);

    // Copy-on-write across gathers that miss every cycle
    for (int round = 0; round < 8; round++) begin
      int parent = 50;
      int child  = 51;
      build(parent, 20 * TOKENS_PER_PAGE + 10 + 4 * round);
      run_command(OP_FORK, child, parent, 20 * TOKENS_PER_PAGE + 10 + 4 * round, ST_OK, "fork");
      hammer_sequence = child;
      hammer_blocks   = 21;
      set_lanes(LANE_HAMMER);
      wait_cycles(10 + 2 * round);
      id = send(OP_APPEND, round % 2 ? child : parent, 0, 100);
      expect_status(id, ST_OK, "copy-on-write append under gathers");
      wait_cycles(round % 3);
      set_lanes(LANE_QUEUE);
      wait_gathers(500);
      sweep(child);
      sweep(parent);
      run_command(OP_RELEASE, parent, 0, 0, ST_OK, "release parent");
      run_command(OP_RELEASE, child, 0, 0, ST_OK, "release child");
      sweep(child, 24);
    end

    // Appends while every lane hammers the banks, gathered as each completes
    begin
      int ids[$];
      build(61, 32 * TOKENS_PER_PAGE);
      hammer_sequence = 61;
      hammer_blocks   = 32;
      set_lanes(LANE_HAMMER);
      for (int index = 0; index < 12; index++) ids.push_back(send(OP_APPEND, 70 + index, 0, (9 + 5 * index) * TOKENS_PER_PAGE - index));
      foreach (ids[index]) begin
        wait_done(ids[index], 3000, "append under hammering lanes");
        for (int block = 0; block < 9 + 5 * index; block++) gather(block % LANE_COUNT, 70 + index, block);
      end
      set_lanes(LANE_QUEUE);
      wait_gathers(3000);
      for (int index = 0; index < 12; index++) begin
        sweep(70 + index);
        void'(send(OP_RELEASE, 70 + index, 0, 0));
      end
      void'(send(OP_RELEASE, 61, 0, 0));
      wait_quiet(3000);
    end

    // Append under gathers of its new blocks
    build(60, 100);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      for (int step = 0; step < 24; step++) gather(lane, 60, 2 + (lane + step) % 20);
    id = send(OP_APPEND, 60, 0, 20 * TOKENS_PER_PAGE);
    expect_status(id, ST_OK, "append under gathers");
    wait_gathers(2000);
    sweep(60);

    calm();
    wait_quiet(5000);
    check_free_count("after coherence");
    check_counters("after coherence");
  endtask

  // ==========================================================================
  // Run: copy-on-write
  // ==========================================================================
  task automatic test_cow();
    int  id;
    int  release_id;
    int  lengths[8] = '{1, 16, 17, 32, 33, 48, 49, 63};
    int  source;

    // Copy held back while the parent is released
    build(1, 100);
    run_command(OP_FORK, 2, 1, 100, ST_OK, "fork 1->2");
    sweep(1);
    sweep(2);
    copy_ready_percent = 0;
    id = send(OP_APPEND, 2, 0, 10);
    for (int waited = 0; !sample_copy_valid; waited++) begin
      if (waited > 500) fail("no copy command for a copy-on-write append");
      @(posedge core_clk);
    end
    source = sample_copy_data[23:13];
    if (source != model.page_of(1, 1))
      fail($sformatf("copy source %0d, expected page %0d of seq 1 block 1", source, model.page_of(1, 1)));
    if (sample_copy_data[1:0] != 2) fail($sformatf("copy quarters %0d, expected 2", sample_copy_data[1:0]));
    release_id = send(OP_RELEASE, 1, 0, 0);
    for (int step = 0; step < 20; step++) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) gather(lane, 2, lane % 2);
      wait_cycles(10);
    end
    wait_gathers(500);
    expect_status(release_id, ST_OK, "release of the parent while the copy waits");
    if (done_cycle.exists(id)) fail("copy-on-write append completed before its copy handshake");
    if (!sample_copy_valid) fail("copy command withdrawn before its handshake");
    check_free_count("while the copy waits");
    expect_register(REG_FREE_COUNT, PAGES - 3, "source page held until the copy handshake");
    wait_cycles(200);
    if (done_cycle.exists(id)) fail("copy-on-write append completed before its copy handshake");
    copy_ready_percent = 100;
    expect_status(id, ST_OK, "copy-on-write append");
    if (done_cycle[id] <= copy_cycle) fail("completion not after the copy handshake");
    sweep(2);
    check_free_count("after the copy");
    expect_register(REG_FREE_COUNT, PAGES - 2, "source page freed after the copy");
    run_command(OP_RELEASE, 2, 0, 0, ST_OK, "release 2");

    // Quarters for every partial length, by child and by parent
    for (int index = 0; index < 8; index++) begin
      int tokens = 3 * TOKENS_PER_PAGE + lengths[index];
      int appender;
      build(20, tokens);
      run_command(OP_FORK, 21, 20, tokens, ST_OK, "fork 20->21");
      appender = (index % 2) ? 20 : 21;
      copy_ready_percent = 30;
      for (int lane = 0; lane < LANE_COUNT; lane++)
        for (int step = 0; step < 6; step++) gather(lane, appender, 3);
      id = send(OP_APPEND, appender, 0, 70);
      expect_status(id, ST_OK, "copy-on-write append");
      copy_ready_percent = 100;
      if (copy_source_seen == copy_destination_seen) fail("copy source equals destination");
      sweep(20);
      sweep(21);
      run_command(OP_APPEND, index % 2 ? 21 : 20, 0, 5, ST_OK, "append to the sole owner");
      run_command(OP_RELEASE, 20, 0, 0, ST_OK, "release 20");
      run_command(OP_RELEASE, 21, 0, 0, ST_OK, "release 21");
    end

    // Full last block shares without a copy
    build(30, 2 * TOKENS_PER_PAGE);
    run_command(OP_FORK, 31, 30, 2 * TOKENS_PER_PAGE, ST_OK, "fork of whole blocks");
    run_command(OP_APPEND, 31, 0, 10, ST_OK, "append after whole blocks");
    if (model.copies != copies_seen) fail("copy count mismatch");
    sweep(30);
    sweep(31);

    cow_beside_release();

    calm();
    wait_quiet(5000);
    check_free_count("after copy-on-write");
    check_counters("after copy-on-write");
  endtask

  // The parent's release and the child's copy-on-write append drop the last
  // two references of the shared page. The copy handshake is moved across
  // the release one cycle per round, so that the two engines ask for the
  // count port and for the invalidate broadcast in the same cycle in some
  // rounds. In every order the page returns to the pool exactly once.
  task automatic cow_beside_release();
    int parent = 100;
    int child  = 101;
    int append_id;
    int release_id;
    int shared_page;
    int free_before;

    for (int offset = -8; offset <= 24; offset++) begin
      build(parent, 2 * TOKENS_PER_PAGE + 40);
      run_command(OP_FORK, child, parent, 2 * TOKENS_PER_PAGE + 40, ST_OK, "fork for the copy beside a release");
      sweep(child);
      shared_page = model.page_of(parent, 2);
      free_before = model.free_count();
      copy_ready_percent = 0;
      append_id = send(OP_APPEND, child, 0, 10);
      for (int waited = 0; !sample_copy_valid; waited++) begin
        if (waited > 500) fail("no copy command for a copy-on-write append");
        @(posedge core_clk);
      end
      if (sample_copy_data[23:13] != shared_page)
        fail($sformatf("copy source %0d, expected the shared page %0d", sample_copy_data[23:13], shared_page));
      if (offset < 0) begin
        copy_ready_percent = 100;
        wait_cycles(-offset);
        release_id = send(OP_RELEASE, parent, 0, 0);
      end
      else begin
        release_id = send(OP_RELEASE, parent, 0, 0);
        wait_cycles(offset);
        copy_ready_percent = 100;
      end
      expect_status(release_id, ST_OK, "release beside a copy-on-write append");
      expect_status(append_id, ST_OK, "copy-on-write append beside a release");
      if (done_cycle[append_id] <= copy_cycle) fail("completion not after the copy handshake");
      wait_quiet(500);
      sweep(child);
      sweep(parent, 4);

      // The shared page freed and the copy's page taken
      expect_register(REG_FREE_COUNT, free_before, "shared page returned once beside the release");
      check_free_count("after a copy beside a release");
      run_command(OP_RELEASE, child, 0, 0, ST_OK, "release of the child");
    end
  endtask

  // ==========================================================================
  // Run: exhaust
  // ==========================================================================
  task automatic expect_parked(int id, string what);
    wait_cycles(150);
    if (done_cycle.exists(id)) fail($sformatf("%s: completed, expected parked", what));
  endtask

  task automatic test_exhaust();
    int ids[8];

    // Every page taken
    for (int sequence_id = 0; sequence_id < 16; sequence_id++) void'(send(OP_APPEND, sequence_id, 0, 120 * TOKENS_PER_PAGE));
    void'(send(OP_APPEND, 16, 0, 125 * TOKENS_PER_PAGE));
    void'(send(OP_APPEND, 17, 0, 3 * TOKENS_PER_PAGE));
    wait_quiet(8000);
    expect_register(REG_FREE_COUNT, 0, "pool empty");
    expect_register(REG_STATUS, 32'h3, "ready and low, not exhausted");

    // Park, release three pages, resume
    ids[0] = send(OP_APPEND, 20, 0, 10);
    expect_parked(ids[0], "append on an empty pool");
    expect_register(REG_STATUS, 32'h7, "exhausted after parking");
    expect_register(REG_REFUSALS, 1, "one refusal");
    ids[1] = send(OP_RELEASE, 17, 0, 0);
    expect_status(ids[1], ST_OK, "release of three pages");
    expect_status(ids[0], ST_OK, "parked append resumed");
    run_command(OP_APPEND, 21, 0, 2 * TOKENS_PER_PAGE, ST_OK, "allocation of the last two pages");
    wait_quiet(1000);
    expect_register(REG_FREE_COUNT, 0, "pool empty again");
    sweep(20);
    sweep(21);

    // Sticky flag, write 1 to clear
    write_register(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, 32'h7, "exhausted kept by a write of 0");
    write_register(REG_STATUS, 32'h4);
    expect_register(REG_STATUS, 32'h3, "exhausted cleared by a write of 1");

    // Four running sequences parked, a release still enters
    for (int index = 0; index < 4; index++) ids[index] = send(OP_APPEND, index, 0, TOKENS_PER_PAGE);
    wait_cycles(60);
    ids[4] = send(OP_RELEASE, 16, 0, 0);
    expect_status(ids[4], ST_OK, "release behind four parked appends");
    for (int index = 0; index < 4; index++) expect_status(ids[index], ST_OK, "parked append resumed");
    expect_register(REG_REFUSALS, 5, "five refusals");
    wait_quiet(2000);
    check_free_count("after resuming four appends");
    for (int index = 0; index < 4; index++) sweep(index);

    // Busy and cancelled
    run_command(OP_APPEND, 22, 0, 121 * TOKENS_PER_PAGE, ST_OK, "refill");
    ids[0] = send(OP_APPEND, 4, 0, 2 * TOKENS_PER_PAGE);
    expect_parked(ids[0], "append to seq 4 on an empty pool");
    run_command(OP_APPEND, 4, 0, 5, ST_BUSY, "append to a parked sequence");
    run_command(OP_FORK, 30, 4, 64, ST_BUSY, "fork from a parked parent");
    run_command(OP_FORK, 4, 5, 64, ST_BUSY, "fork into a parked child");
    run_command(OP_RELEASE, 4, 0, 0, ST_OK, "release of a parked sequence");
    if (done_status[ids[0]] != ST_CANCELLED)
      fail($sformatf("parked append completed %s, expected CANCELLED", status_name(done_status[ids[0]])));
    if (done_cycle[ids[0]] > done_cycle[command_serial - 1]) fail("CANCELLED completion after the release completion");
    wait_quiet(2000);
    sweep(4);
    check_free_count("after cancelling");

    // A fork and a release pass an append parked on an empty pool
    run_command(OP_APPEND, 23, 0, model.free_count() * TOKENS_PER_PAGE, ST_OK, "refill");
    expect_register(REG_FREE_COUNT, 0, "pool empty for the third time");
    ids[0] = send(OP_APPEND, 5, 0, TOKENS_PER_PAGE);
    expect_parked(ids[0], "append to seq 5 on an empty pool");
    run_command(OP_FORK, 40, 6, 100, ST_OK, "fork while an append is parked");
    if (done_cycle.exists(ids[0])) fail("parked append completed without free pages");
    run_command(OP_RELEASE, 7, 0, 0, ST_OK, "release while an append is parked");
    expect_status(ids[0], ST_OK, "parked append resumed after the release");
    wait_quiet(2000);
    sweep(5);
    sweep(40);
    check_free_count("after the third exhaustion");

    // Parked sequences with each value of every sequence bit
    release_all();
    park_every_bit();
    park_offsets();
    cow_parks();
    park_each_sequence();
    parked_fence();
    check_counters("after exhaustion");
  endtask

  // Appends to empty sequences from first_sequence on take every free page
  task automatic fill_pool(int first_sequence);
    int free_pages;
    int sequence_id = first_sequence;
    wait_quiet(8000);
    free_pages = model.free_count();
    while (free_pages > 0) begin
      int pages = free_pages > BLOCKS ? BLOCKS : free_pages;
      void'(send(OP_APPEND, sequence_id++, 0, pages * TOKENS_PER_PAGE));
      free_pages -= pages;
    end
    wait_quiet(8000);
    expect_register(REG_FREE_COUNT, 0, "pool empty");
  endtask

  // A copy-on-write append that finds no page for the copy parks before the
  // copy command, resumes with the copy, and is cancelled by a release
  task automatic cow_parks();
    int     id;
    longint copies_before;

    release_all();
    build(10, 3 * TOKENS_PER_PAGE + 20);
    run_command(OP_FORK, 11, 10, 3 * TOKENS_PER_PAGE + 20, ST_OK, "fork 10->11");
    fill_pool(16);
    write_register(REG_STATUS, 32'h4);
    copies_before = copies_seen;
    id = send(OP_APPEND, 11, 0, 10);
    expect_parked(id, "copy-on-write append on an empty pool");
    if (copies_seen != copies_before) fail("copy command sent with no page for its destination");
    expect_register(REG_STATUS, 32'h7, "exhausted after a copy-on-write append parked");
    expect_register(REG_REFUSALS, model.refusals, "REFUSALS after a copy-on-write append parked");
    run_command(OP_APPEND, 11, 0, 5, ST_BUSY, "append to a sequence parked before its copy");
    run_command(OP_FORK, 12, 11, 64, ST_BUSY, "fork from a sequence parked before its copy");
    sweep(11);
    run_command(OP_RELEASE, 31, 0, 0, ST_OK, "release of a filler");
    expect_status(id, ST_OK, "copy-on-write append resumed");
    if (copies_seen != copies_before + 1) fail("resumed copy-on-write append sent no copy command");
    if (copy_source_seen != model.page_of(10, 3))
      fail($sformatf("copy source %0d, expected page %0d of seq 10 block 3", copy_source_seen, model.page_of(10, 3)));
    sweep(10);
    sweep(11);

    run_command(OP_FORK, 12, 11, 3 * TOKENS_PER_PAGE + 30, ST_OK, "fork 11->12");
    fill_pool(31);
    id = send(OP_APPEND, 12, 0, 40);
    expect_parked(id, "second copy-on-write append on an empty pool");
    run_command(OP_RELEASE, 12, 0, 0, ST_OK, "release of a sequence parked before its copy");
    if (done_status[id] != ST_CANCELLED)
      fail($sformatf("parked copy-on-write append completed %s, expected CANCELLED", status_name(done_status[id])));
    sweep(11);
    release_all();
  endtask

  // Every sequence parks in turn. It answers BUSY, its seven one-bit
  // neighbours answer RANGE to an empty append, and after the release it
  // answers RANGE again.
  task automatic park_each_sequence();
    for (int phase = 0; phase < 2; phase++) begin
      int fillers = phase == 0 ? 112 : 0;
      for (int index = 0; index < 16; index++) void'(send(OP_APPEND, fillers + index, 0, MAX_TOKENS));
      wait_quiet(8000);
      expect_register(REG_FREE_COUNT, 0, "pool empty before parking each sequence");
      for (int target = phase * 112; target < (phase == 0 ? 112 : 128); target++) park_and_probe(target);
      for (int index = 0; index < 16; index++) void'(send(OP_RELEASE, fillers + index, 0, 0));
      wait_quiet(8000);
    end
    expect_register(REG_REFUSALS, model.refusals, "REFUSALS after parking each sequence");
  endtask

  task automatic park_and_probe(int target);
    int id;
    int probe;
    int release_id;
    int neighbours[7];

    id    = send(OP_APPEND, target, 0, TOKENS_PER_PAGE);
    probe = send(OP_APPEND, target, 0, 0);
    expect_status(probe, ST_BUSY, $sformatf("empty append to parked seq %0d", target));
    for (int bit_index = 0; bit_index < 7; bit_index++)
      neighbours[bit_index] = send(OP_APPEND, target ^ (1 << bit_index), 0, 0);
    foreach (neighbours[bit_index])
      expect_status(neighbours[bit_index], ST_RANGE,
                    $sformatf("empty append to seq %0d beside parked seq %0d", target ^ (1 << bit_index), target));
    release_id = send(OP_RELEASE, target, 0, 0);
    probe      = send(OP_APPEND, target, 0, 0);
    expect_status(release_id, ST_OK, $sformatf("release of parked seq %0d", target));
    expect_status(id, ST_CANCELLED, $sformatf("append parked on seq %0d", target));
    expect_status(probe, ST_RANGE, $sformatf("empty append to seq %0d after its release", target));
  endtask

  // Commands naming a sequence meet its parking append at every offset, with
  // no, one and two pages left before the park
  task automatic park_offsets();
    int targets[6] = '{1, 4, 45, 88, 125, 2};
    int id;
    int probe;
    int release_id;

    release_all();
    for (int index = 0; index < 15; index++) void'(send(OP_APPEND, 16 + index, 0, MAX_TOKENS));
    void'(send(OP_APPEND, 31, 0, 126 * TOKENS_PER_PAGE));
    void'(send(OP_APPEND, 32, 0, 1));
    void'(send(OP_APPEND, 33, 0, 1));
    wait_quiet(8000);
    expect_register(REG_FREE_COUNT, 0, "pool empty before the offsets");

    for (int spare = 0; spare < 3; spare++) begin
      for (int offset = 0; offset < 10; offset++) begin
        int target = targets[(offset + spare) % 6];
        id = send(OP_APPEND, target, 0, 3 * TOKENS_PER_PAGE);
        wait_cycles(offset);
        probe = -1;
        case (offset % 4)
          0: probe = send(OP_APPEND, target, 0, 5);
          1: probe = send(OP_FORK, 120, target, 64);
          2: probe = send(OP_FORK, target, 121, 64);
          default: ;
        endcase
        release_id = send(OP_RELEASE, target, 0, 0);
        if (probe >= 0) expect_status(probe, ST_BUSY, $sformatf("command %0d cycles after a parking append to seq %0d", offset, target));
        expect_status(release_id, ST_OK, $sformatf("release %0d cycles after a parking append to seq %0d", offset, target));
        expect_status(id, ST_CANCELLED, $sformatf("append to seq %0d with %0d spare pages", target, spare));
        wait_quiet(500);
        sweep(target, 4);
      end
      check_free_count($sformatf("after parks with %0d spare pages", spare));
      expect_register(REG_FREE_COUNT, spare, "spare pages back after each cancelled append");
      if (spare < 2) run_command(OP_RELEASE, 32 + spare, 0, 0, ST_OK, "release of one more spare page");
    end
    release_all();
  endtask

  // A parked sequence answers BUSY, and each sequence one bit away does not.
  // The probes are queued at once so that the first of them meets the park.
  task automatic probe_parked(int target, string what);
    int ids[10];
    ids[0] = send(OP_APPEND, target, 0, 0);
    ids[1] = send(OP_FORK, 120, target, 64);
    ids[2] = send(OP_FORK, target, 121, 64);
    for (int bit_index = 0; bit_index < 7; bit_index++) ids[3 + bit_index] = send(OP_APPEND, target ^ (1 << bit_index), 0, 0);
    expect_status(ids[0], ST_BUSY, $sformatf("%s: append to parked seq %0d", what, target));
    expect_status(ids[1], ST_BUSY, $sformatf("%s: fork from parked seq %0d", what, target));
    expect_status(ids[2], ST_BUSY, $sformatf("%s: fork into parked seq %0d", what, target));
    for (int bit_index = 0; bit_index < 7; bit_index++)
      expect_status(ids[3 + bit_index], ST_RANGE,
                    $sformatf("%s: empty append to seq %0d beside parked seq %0d", what, target ^ (1 << bit_index), target));
  endtask

  task automatic release_all();
    for (int sequence_id = 0; sequence_id < 128; sequence_id++)
      if (model.length[sequence_id] != 0) void'(send(OP_RELEASE, sequence_id, 0, 0));
    wait_quiet(8000);
    expect_register(REG_FREE_COUNT, PAGES, "pool full after releasing every sequence");
  endtask

  task automatic park_every_bit();
    int targets[4] = '{0, 127, 42, 85};
    int single     = 100;
    int id;
    int release_id;
    bit [31:0] new_before;
    longint    new_expected;

    // Twelve one-page sequences, the rest of the pool in fillers
    for (int index = 0; index < 12; index++) void'(send(OP_APPEND, 100 + index, 0, 1));
    wait_quiet(2000);
    for (int index = 0; index < 15; index++) void'(send(OP_APPEND, 16 + index, 0, MAX_TOKENS));
    wait_quiet(8000);
    run_command(OP_APPEND, 31, 0, model.free_count() * TOKENS_PER_PAGE, ST_OK, "last pages");
    expect_register(REG_FREE_COUNT, 0, "pool empty before parking");

    // Each append needs three pages and gets one per release
    read_register(REG_NEW_SEQUENCES, new_before);
    new_expected = model.new_sequence_pages;
    foreach (targets[index]) begin
      int target = targets[index];
      id = send(OP_APPEND, target, 0, 3 * TOKENS_PER_PAGE);
      probe_parked(target, "parking");
      expect_parked(id, $sformatf("append of three pages to seq %0d", target));
      probe_parked(target, "parked");
      for (int step = 0; step < 2; step++) begin
        release_id = send(OP_RELEASE, single++, 0, 0);
        probe_parked(target, "parking again");
        expect_status(release_id, ST_OK, "release of one page");
        wait_cycles(100);
        if (done_cycle.exists(id)) fail($sformatf("append to seq %0d completed with pages missing", target));
        probe_parked(target, "parked again");
      end
      if (index == 3) begin
        run_command(OP_RELEASE, target, 0, 0, ST_OK, "release of a parked sequence");
        if (done_status[id] != ST_CANCELLED)
          fail($sformatf("parked append to seq %0d completed %s, expected CANCELLED", target, status_name(done_status[id])));
      end
      else begin
        run_command(OP_RELEASE, single++, 0, 0, ST_OK, "release of the third page");
        expect_status(id, ST_OK, $sformatf("append to seq %0d after three releases", target));
        run_command(OP_APPEND, target, 0, 0, ST_RANGE, $sformatf("empty append to seq %0d once resumed", target));
      end
      sweep(target, 4);
    end
    wait_quiet(2000);

    // A release that follows its parking append at once cancels it
    foreach (targets[index]) begin
      int target = targets[index] ^ (index < 2 ? 2 : 0);
      if (model.free_count() != 0) run_command(OP_APPEND, 60, 0, model.free_count() * TOKENS_PER_PAGE, ST_OK, "refill");
      id         = send(OP_APPEND, target, 0, 3 * TOKENS_PER_PAGE);
      release_id = send(OP_RELEASE, target, 0, 0);
      expect_status(release_id, ST_OK, $sformatf("release of seq %0d behind its parking append", target));
      expect_status(id, ST_CANCELLED, $sformatf("append to seq %0d released as it parked", target));
    end
    wait_quiet(2000);
    check_free_count("after parking every bit");
    expect_register(REG_NEW_SEQUENCES, new_before + model.new_sequence_pages - new_expected,
                    "NEW_SEQUENCES after resumed appends to new sequences");
    expect_register(REG_REFUSALS, model.refusals, "REFUSALS after parking every bit");
  endtask

  // A fenced append parks on an empty pool. Forks of a long sequence and
  // releases of its children, which take and free no page, keep both engines
  // busy, and six releases of one-page sequences among them free a page
  // each. Every free meets an engine at work, and the fenced append is the
  // only parked command, so each free is its turn. Four pages short, it must
  // complete while the forks and releases go on.
  task automatic parked_fence();
    int fenced = 71;
    int fenced_id;
    int last_id;
    int refusals_parked;
    bit [31:0] refusals;

    release_all();
    build(fenced, TOKENS_PER_PAGE);
    build(74, MAX_TOKENS);
    for (int child = 20; child < 28; child++) void'(send(OP_FORK, child, 74, MAX_TOKENS));
    for (int index = 0; index < 6; index++) void'(send(OP_APPEND, 80 + index, 0, 1));
    fill_pool(100);

    fenced_id = send(OP_APPEND, fenced, 0, 4 * TOKENS_PER_PAGE, 1);
    expect_parked(fenced_id, "fenced append on an empty pool");
    refusals_parked = model.refusals;

    // One page between forks and releases that take and free none
    for (int index = 0; index < 8; index++) begin
      void'(send(OP_RELEASE, 20 + index, 0, 0));
      last_id = send(OP_FORK, 40 + index, 74, MAX_TOKENS);
      if (index < 6) void'(send(OP_RELEASE, 80 + index, 0, 0));
    end
    wait_done(last_id, 8000, "forks beside the retries");
    if (!done_cycle.exists(fenced_id))
      fail($sformatf("fenced parked append to seq %0d still parked after six one-page frees", fenced));
    expect_status(fenced_id, ST_OK, "fenced parked append");
    if (done_cycle[fenced_id] > done_cycle[last_id])
      fail("fenced parked append completed only after the forks and releases beside its retries");
    wait_quiet(2000);
    sweep(fenced, 6);

    // Each retry of the only parked append finds a page, so it parks again at
    // most three times. How many frees one retry takes does not show.
    read_register(REG_REFUSALS, refusals);
    if (refusals < refusals_parked || refusals > refusals_parked + 3)
      fail($sformatf("REFUSALS %0d, expected %0d to %0d", refusals, refusals_parked, refusals_parked + 3));
    model.refusals = refusals;
    check_free_count("after the fenced retries");
    release_all();
  endtask

  // ==========================================================================
  // Run: counts
  // ==========================================================================
  task automatic test_counts();
    int order[$];
    int parent = 0;

    for (int round = 0; round < 3; round++) begin
      build(parent, 100);
      for (int child = 1; child < 128; child++) void'(send(OP_FORK, child, parent, round == 2 ? 64 : 100));
      wait_quiet(8000);
      if (model.refs_of(parent, 0) != 128) fail("model: page should hold 128 references");
      check_free_count("128 references");
      sweep(parent);
      sweep(127);

      order.delete();
      for (int sequence_id = 0; sequence_id < 128; sequence_id++) order.push_back(sequence_id);
      if (round == 0) order.reverse();
      if (round == 2) begin
        for (int index = 127; index > 0; index--) begin
          int other = random.range(0, index);
          int value = order[index];
          order[index] = order[other];
          order[other] = value;
        end
      end
      while (order.size() > 1) begin
        run_command(OP_RELEASE, order.pop_front(), 0, 0, ST_OK, "release of one reference");
        if (order.size() % 16 == 1) begin
          wait_quiet(200);
          check_free_count("references remain");
        end
      end
      wait_quiet(200);
      check_free_count("pages kept by the last reference");
      if (model.free_count() == PAGES) fail("model: pool full before the last reference went");
      run_command(OP_RELEASE, order.pop_front(), 0, 0, ST_OK, "release of the last reference");
      wait_quiet(200);
      expect_register(REG_FREE_COUNT, PAGES, "pages returned with the last reference");
    end

    // Copy-on-write on a widely shared page, then the whole pool
    build(0, 100);
    for (int child = 1; child < 64; child++) void'(send(OP_FORK, child, 0, 100));
    wait_quiet(4000);
    run_command(OP_APPEND, 33, 0, 20, ST_OK, "copy-on-write of a shared page");
    for (int sequence_id = 0; sequence_id < 64; sequence_id++) void'(send(OP_RELEASE, sequence_id, 0, 0));
    wait_quiet(4000);
    expect_register(REG_FREE_COUNT, PAGES, "pool full after the releases");
    for (int sequence_id = 0; sequence_id < 16; sequence_id++) void'(send(OP_APPEND, 64 + sequence_id, 0, MAX_TOKENS));
    wait_quiet(8000);
    expect_register(REG_FREE_COUNT, 0, "every page allocated again");
    sweep(64);
    sweep(79);

    // Every page released, each entry position answers fault with page 0
    for (int sequence_id = 64; sequence_id < 80; sequence_id++) void'(send(OP_RELEASE, sequence_id, 0, 0));
    wait_quiet(8000);
    for (int sequence_id = 64; sequence_id < 80; sequence_id++) sweep(sequence_id, 128);
    expect_register(REG_FREE_COUNT, PAGES, "pool full after releasing every page");

    churn_near_empty();
    refills_beside_pushes();
    shared_count_bursts();
    check_counters("after counts");
  endtask

  // Pops and pushes a few slots apart, around all four free-list macros
  task automatic churn_near_empty();
    int pages[3] = '{4, 3, 7};
    int holder;
    int spare;
    int id;

    foreach (pages[phase]) begin
      int free_pages = pages[phase];
      for (int sequence_id = 0; sequence_id < 15; sequence_id++) void'(send(OP_APPEND, sequence_id, 0, MAX_TOKENS));
      void'(send(OP_APPEND, 15, 0, (128 - 2 * free_pages) * TOKENS_PER_PAGE));
      void'(send(OP_APPEND, 16, 0, free_pages * TOKENS_PER_PAGE));
      wait_quiet(8000);
      expect_register(REG_FREE_COUNT, free_pages, "pool nearly empty");
      holder = 16;
      spare  = 17;
      for (int round = 0; round < 24; round++) begin
        if (round % 3 == 2) begin
          void'(send(OP_RELEASE, holder, 0, 0));
          id = send(OP_APPEND, spare, 0, free_pages * TOKENS_PER_PAGE - round % 5);
        end
        else begin
          id = send(OP_APPEND, spare, 0, free_pages * TOKENS_PER_PAGE - round % 5);
          void'(send(OP_RELEASE, holder, 0, 0));
        end
        expect_status(id, ST_OK, "append beside a release on a nearly empty pool");
        wait_quiet(500);
        sweep(spare);
        if (round % 6 == 5) check_free_count("churn on a nearly empty pool");
        holder = spare;
        spare  = 33 - spare;
      end
      release_all();
    end
  endtask

  // A release streams pages back while an append takes as many, with five to
  // nine pages free, so that the refill read of a list word falls in the
  // cycle of a push into that word in some rounds. The append never needs
  // more pages than are free when it is sent, so it never parks.
  task automatic refills_beside_pushes();
    int free_pages[5] = '{5, 6, 7, 8, 9};
    int holder;
    int spare;
    int id;

    foreach (free_pages[phase]) begin
      int pages = free_pages[phase];
      for (int sequence_id = 0; sequence_id < 15; sequence_id++) void'(send(OP_APPEND, sequence_id, 0, MAX_TOKENS));
      void'(send(OP_APPEND, 15, 0, (128 - 2 * pages) * TOKENS_PER_PAGE));
      void'(send(OP_APPEND, 16, 0, pages * TOKENS_PER_PAGE));
      wait_quiet(8000);
      expect_register(REG_FREE_COUNT, pages, "pool nearly empty");
      holder = 16;
      spare  = 17;
      for (int delay = -6; delay < 10; delay++) begin
        if (delay < 0) begin
          id = send(OP_APPEND, spare, 0, pages * TOKENS_PER_PAGE);
          wait_cycles(-delay);
          void'(send(OP_RELEASE, holder, 0, 0));
        end
        else begin
          void'(send(OP_RELEASE, holder, 0, 0));
          wait_cycles(delay);
          id = send(OP_APPEND, spare, 0, pages * TOKENS_PER_PAGE);
        end
        expect_status(id, ST_OK, "append beside a release on a nearly empty pool");
        wait_quiet(500);
        holder = spare;
        spare  = 33 - spare;
      end
      sweep(holder);
      check_free_count("refills beside pushes");
      release_all();
    end
  endtask

  // Count updates of one page from sequences that share no name, back to back
  task automatic shared_count_bursts();
    int order[$];

    build(0, 100);
    for (int child = 1; child < 16; child++) run_command(OP_FORK, child, child - 1, 100, ST_OK, "fork chain");
    for (int index = 0; index < 16; index++) void'(send(OP_FORK, 16 + index, index, 30));
    wait_quiet(2000);
    check_free_count("after sixteen forks of one page");
    for (int index = 0; index < 16; index++) begin
      void'(send(OP_FORK, 32 + index, 16 + index, 20));
      void'(send(OP_RELEASE, index, 0, 0));
    end
    wait_quiet(2000);
    check_free_count("after forks beside releases");
    for (int index = 0; index < 16; index++) begin
      void'(send(OP_FORK, 48 + index, 32 + index, 10));
      void'(send(OP_RELEASE, 16 + index, 0, 0));
    end
    wait_quiet(2000);
    check_free_count("after forks beside releases of their parents' sharers");
    for (int sequence_id = 0; sequence_id < 64; sequence_id++) sweep(sequence_id, 3);

    for (int sequence_id = 32; sequence_id < 64; sequence_id++) order.push_back(sequence_id);
    for (int index = order.size() - 1; index > 0; index--) begin
      int other = random.range(0, index);
      int value = order[index];
      order[index] = order[other];
      order[other] = value;
    end
    while (order.size() != 0) begin
      run_command(OP_RELEASE, order.pop_front(), 0, 0, ST_OK, "release of one sharer");
      wait_quiet(200);
      check_free_count("sharers remain");
    end
    expect_register(REG_FREE_COUNT, PAGES, "page returned with its last sharer");
  endtask

  // ==========================================================================
  // Run: order
  // ==========================================================================
  task automatic test_order();
    int        ids[8];
    bit [39:0] cases[64];
    int        script_lines = 0;

    // First completion after reset
    cpl_ready_percent = 100;
    ids[0] = send(OP_RELEASE, 90, 0, 0);
    expect_status(ids[0], ST_OK, "release of an empty sequence");

    // Fork queued behind a busy parent, then an append to the child
    ids[0] = send(OP_APPEND, 1, 0, 4000);
    ids[1] = send(OP_FORK, 2, 1, 4000);
    ids[2] = send(OP_APPEND, 2, 0, 100);
    for (int index = 0; index < 3; index++) expect_status(ids[index], ST_OK, "ordered commands");
    if (!(done_cycle[ids[0]] < done_cycle[ids[1]] && done_cycle[ids[1]] < done_cycle[ids[2]]))
      fail("append, fork and append of a common sequence completed out of order");
    sweep(1);
    sweep(2);

    // Same again with the completion port stalled
    cpl_ready_percent = 20;
    ids[0] = send(OP_APPEND, 3, 0, 3000);
    ids[1] = send(OP_FORK, 4, 3, 3000);
    ids[2] = send(OP_APPEND, 4, 0, 50);
    for (int index = 0; index < 3; index++) expect_status(ids[index], ST_OK, "ordered commands under back-pressure");
    ids[3] = send(OP_RELEASE, 3, 0, 0);
    expect_status(ids[3], ST_OK, "release of the parent");
    cpl_ready_percent = 100;
    sweep(3);
    sweep(4);

    // Fences
    ids[0] = send(OP_APPEND, 10, 0, 6000);
    ids[1] = send(OP_APPEND, 11, 0, 100);
    ids[2] = send(OP_RELEASE, 4, 0, 0, 1);
    ids[3] = send(OP_APPEND, 12, 0, 64);
    ids[4] = send(OP_RELEASE, 12, 0, 0, 1);
    ids[5] = send(OP_APPEND, 13, 0, 64);
    for (int index = 0; index < 6; index++) expect_status(ids[index], ST_OK, "fenced group");
    if (done_cycle[ids[2]] < done_cycle[ids[0]] || done_cycle[ids[2]] < done_cycle[ids[1]])
      fail("fenced release completed before earlier commands");
    if (done_cycle[ids[3]] < done_cycle[ids[2]] || done_cycle[ids[5]] < done_cycle[ids[4]])
      fail("command after a fence completed before it");

    // Status codes, from a command script
    for (int index = 0; index < 64; index++) cases[index] = '1;
    $readmemh("tests/cases/status_codes.hex", cases);
    for (int index = 0; cases[index] != '1; index++) begin
      if (index == 63) fail("status_codes.hex: no end line");
      run_command(cases[index][35:32], cases[index][31:24], cases[index][23:16], cases[index][15:0], cases[index][39:36],
                  $sformatf("status_codes.hex line %0d", index));
      script_lines++;
    end
    if (script_lines != 17) fail($sformatf("status_codes.hex: %0d commands read, expected 17", script_lines));
    sweep(10);
    sweep(11);
    sweep(22);

    // Commands sharing no sequence, back to back
    for (int index = 0; index < 8; index++) ids[index] = send(index % 2 ? OP_RELEASE : OP_APPEND, 30 + index / 2, 0, 200 * (index + 1));
    wait_quiet(3000);
    same_sequence_behind_engines();
    completions_side_by_side();
    completions_held();
    cancel_order();
    calm();
    check_free_count("after order");
    check_counters("after order");
  endtask

  // A command to a sequence waits while that sequence sits in an engine's
  // next-command register behind a long command, then sees its outcome.
  task automatic same_sequence_behind_engines();
    int target = 41;
    int ids[4];

    // Release in the release engine's next-command register, sent at offsets
    // over the long release ahead of it
    for (int trial = 0; trial < 12; trial++) begin
      int offsets[12] = '{0, 0, 0, 0, 4, 24, 60, 100, 118, 126, 132, 138};
      int variant = trial % 4;
      build(40, MAX_TOKENS);
      build(target, 20 * TOKENS_PER_PAGE + 10);
      build(42, 3 * TOKENS_PER_PAGE);
      ids[0] = send(OP_RELEASE, 40, 0, 0);
      wait_cycles(offsets[trial]);
      ids[1] = send(OP_RELEASE, target, 0, 0);
      case (variant)
        0: ids[2] = send(OP_APPEND, target, 0, 100);
        1: ids[2] = send(OP_FORK, 43, target, 64);
        2: ids[2] = send(OP_FORK, target, 42, 130);
        default: ids[2] = send(OP_APPEND, target, 0, MAX_TOKENS);
      endcase
      expect_status(ids[0], ST_OK, "long release ahead");
      expect_status(ids[1], ST_OK, "release waiting behind a long release");
      expect_status(ids[2], variant == 1 ? ST_RANGE : ST_OK,
                    $sformatf("command %0d to seq %0d behind its release", variant, target));
      if (done_cycle[ids[2]] < done_cycle[ids[1]]) fail("command to a released sequence completed before the release");
      wait_quiet(2000);
      if (model.length[target] != (variant == 0 ? 100 : variant == 2 ? 130 : variant == 3 ? MAX_TOKENS : 0))
        fail($sformatf("model: seq %0d length %0d after variant %0d", target, model.length[target], variant));
      sweep(target, 128);
      sweep(43, 4);
      check_free_count($sformatf("after release and command %0d of one sequence", variant));
      void'(send(OP_RELEASE, target, 0, 0));
      void'(send(OP_RELEASE, 42, 0, 0));
      wait_quiet(2000);
    end

    // Append in the grow engine's next-command register, at offsets over the
    // long append ahead of it
    for (int trial = 0; trial < 9; trial++) begin
      int offsets[9] = '{0, 0, 0, 3, 30, 90, 120, 128, 134};
      int variant = trial % 3;
      build(target, 7 * TOKENS_PER_PAGE + 33);
      ids[0] = send(OP_APPEND, 44, 0, MAX_TOKENS);
      wait_cycles(offsets[trial]);
      case (variant)
        0: ids[1] = send(OP_APPEND, target, 0, 5 * TOKENS_PER_PAGE + 3);
        1: ids[1] = send(OP_FORK, 45, target, 7 * TOKENS_PER_PAGE + 33);
        default: ids[1] = send(OP_RELEASE, 45, 0, 0);
      endcase
      ids[2] = send(OP_RELEASE, target, 0, 0);
      ids[3] = send(variant == 2 ? OP_FORK : OP_APPEND, target, 44, 70);
      for (int index = 0; index < 4; index++) expect_status(ids[index], ST_OK, $sformatf("grow variant %0d command %0d", variant, index));
      if ((variant < 2 && done_cycle[ids[1]] > done_cycle[ids[2]]) || done_cycle[ids[2]] > done_cycle[ids[3]])
        fail("commands of one sequence behind a long append completed out of order");
      wait_quiet(2000);
      sweep(target, 128);
      sweep(45);
      sweep(44, 3);
      check_free_count($sformatf("after grow variant %0d", variant));
      void'(send(OP_RELEASE, 44, 0, 0));
      void'(send(OP_RELEASE, 45, 0, 0));
      void'(send(OP_RELEASE, target, 0, 0));
      wait_quiet(2000);
      check_free_count("sequences released");
    end
  endtask

  // Completions from the check stage meet engine completions in every phase
  task automatic completions_side_by_side();
    for (int gap = 0; gap < 4; gap++) begin
      for (int index = 0; index < 16; index++) begin
        void'(send(OP_APPEND, 50 + index % 6, 0, 1 + 9 * index));
        for (int bad = 0; bad < gap; bad++) void'(send(bad % 2 ? 6 : OP_APPEND, 56 + bad, 0, 0));
        void'(send(OP_RELEASE, 60 + index % 3, 0, 0));
        if (gap == 3) void'(send(OP_FORK, 63, 50, 0));
      end
      cpl_ready_percent = gap == 2 ? 40 : 100;
      wait_quiet(4000);
      cpl_ready_percent = 100;
      for (int sequence_id = 50; sequence_id < 56; sequence_id++) sweep(sequence_id);
      check_free_count($sformatf("after check-stage completions with gap %0d", gap));
    end
  endtask

  // The completion queue is held full until results of two or three sources
  // wait together, after each source in turn was the last one served. Source
  // 0 is the check stage, 1 the grow engine and 2 the release engine, and
  // bit n of waiting stands for source n.
  task automatic completions_held();
    for (int last = 0; last < 3; last++) begin
      for (int waiting = 3; waiting < 8; waiting++) begin
        int ids[$];
        int statuses[$];
        if (waiting == 4) continue;
        cpl_ready_percent = 0;
        for (int index = 0; index < 5; index++) begin
          case (last)
            0: begin
              ids.push_back(send(OP_APPEND, 90, 0, 0));
              statuses.push_back(ST_RANGE);
            end
            1: begin
              ids.push_back(send(OP_APPEND, 70 + index, 0, 1));
              statuses.push_back(ST_OK);
            end
            default: begin
              ids.push_back(send(OP_RELEASE, 75 + index, 0, 0));
              statuses.push_back(ST_OK);
            end
          endcase
        end
        wait_cycles(60);
        if (waiting[1]) begin
          ids.push_back(send(OP_APPEND, 80, 0, 3 * TOKENS_PER_PAGE));
          statuses.push_back(ST_OK);
        end
        if (waiting[2]) begin
          ids.push_back(send(OP_RELEASE, 81, 0, 0));
          statuses.push_back(ST_OK);
        end
        if (waiting[0]) begin
          ids.push_back(send(7, 82, 0, 0));
          statuses.push_back(ST_OPCODE);
        end
        wait_cycles(100);
        cpl_ready_percent = 100;
        foreach (ids[index])
          expect_status(ids[index], statuses[index],
                        $sformatf("command %0d after a full completion queue (last source %0d, waiting %03b)", index, last, waiting[2:0]));
        for (int sequence_id = 70; sequence_id < 75; sequence_id++) void'(send(OP_RELEASE, sequence_id, 0, 0));
        void'(send(OP_RELEASE, 80, 0, 0));
        wait_quiet(2000);
      end
    end
  endtask

  // A release of a parked sequence meets held completions. Results of
  // opcode 5 commands fill the completion queue while seq_cpl_ready is low,
  // and the CANCELLED completion of the parked append must still leave ahead
  // of the release's OK. The held results, the release's length and a grow
  // completion beside them are varied on an empty pool.
  task automatic cancel_order();
    int lengths[3] = '{3 * TOKENS_PER_PAGE + 20, TOKENS_PER_PAGE, 0};
    int target = 40;
    int sink = 41;
    int partial = 42;

    release_all();
    build(sink, 8 * TOKENS_PER_PAGE);
    build(partial, 10);
    build(target, lengths[0]);
    fill_pool(50);

    foreach (lengths[step]) begin
      for (int held = 0; held < 8; held++) begin
        for (int beside = 0; beside < 2; beside++) begin
          int next_length = (held == 7 && beside == 1) ? (step < 2 ? lengths[step + 1] : 0) : lengths[step];
          cancel_behind_held(target, held, beside ? partial : -1,
                             $sformatf("release of %0d tokens behind %0d held results%s", lengths[step], held,
                                       beside ? " and an append" : ""));
          wait_quiet(2000);
          if (next_length != 0) build(target, next_length);
          if (model.free_count() != 0)
            run_command(OP_APPEND, sink, 0, model.free_count() * TOKENS_PER_PAGE, ST_OK, "append of the spare pages");
          expect_register(REG_FREE_COUNT, 0, "pool empty for the next release");
        end
      end
    end
    sweep(partial);
    release_all();
  endtask

  task automatic cancel_behind_held(int target, int held, int beside, string what);
    int parked_id;
    int release_id;
    int beside_id = -1;
    int refused[$];

    parked_id = send(OP_APPEND, target, 0, TOKENS_PER_PAGE);
    expect_parked(parked_id, what);
    cpl_ready_percent = 0;
    for (int index = 0; index < held; index++) refused.push_back(send(5, 100 + index, 0, 0));
    if (beside >= 0) beside_id = send(OP_APPEND, beside, 0, 1);
    release_id = send(OP_RELEASE, target, 0, 0);
    wait_cycles(60);
    cpl_ready_percent = 100;

    expect_status(release_id, ST_OK, {what, ": release"});
    expect_status(parked_id, ST_CANCELLED, {what, ": parked append"});
    if (done_cycle[parked_id] > done_cycle[release_id]) fail({what, ": CANCELLED completion after the release's OK"});
    foreach (refused[index]) expect_status(refused[index], ST_OPCODE, {what, ": opcode 5"});
    if (beside_id >= 0) expect_status(beside_id, ST_OK, {what, ": append beside"});
  endtask

  // ==========================================================================
  // Run: axi
  // ==========================================================================
  task automatic check_write_error(bit [11:0] address);
    bit [1:0] response;
    bit       aborted;
    axi_write(address, 32'hFFFF_FFFF, 4'hF, WRITE_TOGETHER, response, aborted);
    if (aborted || response != SLVERR) fail($sformatf("write to unmapped %h: response %0d, expected SLVERR", address, response));
  endtask

  task automatic check_read_error(bit [11:0] address);
    bit [31:0] data;
    bit [1:0]  response;
    bit        aborted;
    axi_read(address, data, response, aborted);
    if (aborted || response != SLVERR || data != 0)
      fail($sformatf("read of unmapped %h: data %h response %0d, expected 0 with SLVERR", address, data, response));
  endtask

  // Blocks never gathered before, each gathered once and then repeated
  task automatic exact_cache_hits();
    int        first_block = 0;
    bit        churn_on;
    bit [31:0] hits_before;
    bit [31:0] hits_after;

    run_command(OP_APPEND, 8, 0, 32 * TOKENS_PER_PAGE, ST_OK, "append of 32 blocks for the caches");
    wait_quiet(500);
    for (int round = 0; round < 8; round++) begin
      int entries = round == 1 ? CACHE_ENTRIES - 1 : round == 2 ? CACHE_ENTRIES - 2 : CACHE_ENTRIES;
      // Rounds 5 to 7 fill from misses that lost arbitration to the other lanes
      bit conflict = round >= 5;
      // Round 7 sends them back to back, so each miss waits in lookup behind a lost round
      bit back_to_back = round == 7;
      read_register(REG_CACHE_HITS, hits_before);
      // Rounds 3 and 4 fill while releases of another sequence invalidate it
      churn_on = round >= 3;
      fork
        while (churn_on) begin
          @(posedge core_clk);
          if (command_queue.size() == 0 && !command_holding && model.quiet())
            void'(send(model.length[9] == 0 ? OP_APPEND : OP_RELEASE, 9, 0, 1 + round));
        end
        begin
          if (round == 6) set_rsp_ready(40);
          for (int index = 0; index < entries; index++) begin
            for (int lane = 0; lane < LANE_COUNT; lane++)
              gather(lane, 8, first_block + (conflict ? index : (index + lane) % entries));
            if (!back_to_back) wait_gathers(200);
          end
          wait_gathers(200);
          set_rsp_ready(100);
          churn_on = 0;
        end
      join
      wait_quiet(500);
      for (int index = 0; index < entries; index++) begin
        for (int lane = 0; lane < LANE_COUNT; lane++) gather(lane, 8, first_block + (index + 3 * lane) % entries);
        wait_gathers(200);
      end
      for (int visit = 0; visit < 2; visit++) begin
        for (int lane = 0; lane < LANE_COUNT; lane++) gather(lane, 8, 32 + lane);
        wait_gathers(200);
      end
      read_register(REG_CACHE_HITS, hits_after);
      if (hits_after - hits_before != LANE_COUNT * entries)
        fail($sformatf("CACHE_HITS rose by %0d when %0d cached blocks and one fault were gathered again on each lane, expected %0d",
                       hits_after - hits_before, entries, LANE_COUNT * entries));
      first_block += entries;
    end
    check_counters("after exact cache hits");
  endtask

  task automatic test_axi();
    bit [11:0] counters[9] = '{REG_TRANSLATIONS, REG_CACHE_HITS, REG_FAULTS, REG_NEW_SEQUENCES, REG_PAGE_ALLOCATIONS,
                               REG_PAGE_RELEASES, REG_COPIES, REG_REFUSALS, REG_COMMANDS};
    bit [11:0] unmapped[8] = '{12'h014, 12'h018, 12'h01C, 12'h044, 12'h048, 12'h100, 12'h800, 12'hFFC};
    bit [31:0] data;
    bit [31:0] hits;
    bit [1:0]  response;
    int        id;

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'h1, "STATUS after initialization");
    expect_register(REG_LOW_THRESHOLD, 64, "LOW_THRESHOLD reset");
    expect_register(REG_FREE_COUNT, PAGES, "FREE_COUNT reset");
    foreach (counters[index]) expect_register(counters[index], 0, "counter reset");
    read_register(REG_COUNTER_CLEAR, data);

    // Read-only registers keep their value
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    write_register(REG_FREE_COUNT, 32'h0);
    expect_register(REG_FREE_COUNT, PAGES, "FREE_COUNT after a write");
    write_register(REG_STATUS, 32'hFFFF_FFFB);
    expect_register(REG_STATUS, 32'h1, "STATUS after writes to read-only bits");

    // Strobes and write orders
    write_register(REG_LOW_THRESHOLD, 32'hFFFF_FFFF, 4'b0001);
    expect_register(REG_LOW_THRESHOLD, 32'h0FF, "LOW_THRESHOLD byte 0");
    write_register(REG_LOW_THRESHOLD, 32'hFFFF_FFFF, 4'b0010, WRITE_AW_FIRST);
    expect_register(REG_LOW_THRESHOLD, 32'hFFF, "LOW_THRESHOLD byte 1");
    write_register(REG_LOW_THRESHOLD, 32'h0000_0000, 4'b1100, WRITE_W_FIRST);
    expect_register(REG_LOW_THRESHOLD, 32'hFFF, "LOW_THRESHOLD bytes 2 and 3");
    write_register(REG_LOW_THRESHOLD, 32'h1234_5678, 4'b1111, WRITE_AW_FIRST);
    expect_register(REG_LOW_THRESHOLD, 32'h678, "LOW_THRESHOLD bits 11:0");
    write_register(REG_LOW_THRESHOLD, 32'h0000_0123, 4'b0011, WRITE_W_FIRST);
    expect_register(REG_LOW_THRESHOLD, 32'h123, "LOW_THRESHOLD full write");

    // Response back-pressure
    axi_ready_delay = 3;
    write_register(REG_LOW_THRESHOLD, 32'h0000_0801);
    expect_register(REG_LOW_THRESHOLD, 32'h801, "LOW_THRESHOLD under response back-pressure");
    axi_ready_delay = 0;

    // Low flag follows the threshold
    expect_register(REG_STATUS, 32'h3, "low with threshold 2049");
    write_register(REG_LOW_THRESHOLD, PAGES);
    expect_register(REG_STATUS, 32'h1, "not low with threshold 2048");
    id = send(OP_APPEND, 5, 0, 8 * TOKENS_PER_PAGE);
    expect_status(id, ST_OK, "append of 8 new blocks");
    wait_quiet(500);
    expect_register(REG_STATUS, 32'h3, "low with 2040 free pages");
    write_register(REG_LOW_THRESHOLD, PAGES - 8);
    expect_register(REG_STATUS, 32'h1, "not low at the threshold");
    write_register(REG_LOW_THRESHOLD, PAGES - 7);
    expect_register(REG_STATUS, 32'h3, "low one below the threshold");
    write_register(REG_LOW_THRESHOLD, 64);

    // Unmapped addresses
    foreach (unmapped[index]) begin
      check_read_error(unmapped[index]);
      check_write_error(unmapped[index]);
    end
    expect_register(REG_LOW_THRESHOLD, 64, "LOW_THRESHOLD after unmapped writes");

    // Read and write of one register in one cycle
    cfg_sync();
    axi_arvalid = 1;
    axi_araddr  = REG_LOW_THRESHOLD;
    axi_awvalid = 1;
    axi_awaddr  = REG_LOW_THRESHOLD;
    axi_wvalid  = 1;
    axi_wdata   = 32'h0000_0500;
    axi_wstrb   = 4'hF;
    begin
      bit r_done  = 0;
      bit b_done  = 0;
      int same    = 0;
      int waited  = 0;
      bit ar_take;
      bit aw_take;
      bit w_take;
      bit r_take;
      bit b_take;
      axi_rready = 1;
      axi_bready = 1;
      while (!(r_done && b_done)) begin
        ar_take = axi_arvalid && axi_arready;
        aw_take = axi_awvalid && axi_awready;
        w_take  = axi_wvalid && axi_wready;
        r_take  = axi_rvalid;
        b_take  = axi_bvalid;
        if (r_take) data = axi_rdata;
        if (b_take) response = axi_bresp;
        if (ar_take && aw_take && w_take) same = 1;
        if (ar_take || aw_take || w_take) begin
          axi_read_open  = axi_read_open || ar_take;
          axi_write_open = axi_write_open || aw_take || w_take;
        end
        cfg_sync();
        if (ar_take) axi_arvalid = 0;
        if (aw_take) axi_awvalid = 0;
        if (w_take)  axi_wvalid  = 0;
        if (r_take)  begin r_done  = 1; axi_rready  = 0; axi_read_open  = 0; end
        if (b_take)  begin b_done  = 1; axi_bready  = 0; axi_write_open = 0; end
        if (++waited > 100) fail("read and write in one cycle: no response");
      end
      if (response != OKAY) fail($sformatf("write in the cycle of a read: response %0d", response));
      if (same && data != 64) fail($sformatf("read in the cycle of a write: %h, expected the old value 040", data));
      if (!same) note("read and write of one cycle were taken in different cycles; old-value rule not exercised");
    end
    expect_register(REG_LOW_THRESHOLD, 32'h500, "LOW_THRESHOLD after the simultaneous write");
    write_register(REG_LOW_THRESHOLD, 64);

    // Counters under back-to-back events
    clear_counters();
    foreach (counters[index]) expect_register(counters[index], 0, "counter after COUNTER_CLEAR");
    expect_register(REG_FREE_COUNT, PAGES - 8, "FREE_COUNT kept by COUNTER_CLEAR");
    id = send(OP_APPEND, 6, 0, 8 * TOKENS_PER_PAGE);
    expect_status(id, ST_OK, "append of 8 new blocks");
    wait_quiet(500);
    expect_register(REG_PAGE_ALLOCATIONS, 8, "PAGE_ALLOCATIONS after 8 new blocks");
    expect_register(REG_NEW_SEQUENCES, 8, "NEW_SEQUENCES after 8 new blocks");
    for (int step = 0; step < 100; step++)
      for (int lane = 0; lane < LANE_COUNT; lane++) gather(lane, 6, lane);
    wait_gathers(3000);
    expect_register(REG_TRANSLATIONS, 800, "TRANSLATIONS after 8 lanes x 100");
    read_register(REG_CACHE_HITS, hits);
    if (hits < 800 - 8 * 8 || hits > 800)
      fail($sformatf("CACHE_HITS %0d after 100 repeats of one block on each lane, expected 736 to 800", hits));
    for (int step = 0; step < 50; step++)
      for (int lane = 0; lane < LANE_COUNT; lane++) gather(lane, 6, 8 + lane);
    wait_gathers(3000);
    expect_register(REG_FAULTS, 400, "FAULTS after 8 lanes x 50 faults");
    run_command(OP_FORK, 7, 6, 8 * TOKENS_PER_PAGE - 10, ST_OK, "fork");
    run_command(OP_APPEND, 7, 0, 30, ST_OK, "copy-on-write append");
    run_command(OP_RELEASE, 5, 0, 0, ST_OK, "release of 8 pages");
    wait_quiet(500);
    check_counters("after counter traffic");
    exact_cache_hits();

    // Exhausted flag
    id = model.free_count() / 128;
    for (int sequence_id = 0; sequence_id < id; sequence_id++)
      void'(send(OP_APPEND, 20 + sequence_id, 0, MAX_TOKENS));
    wait_quiet(8000);
    run_command(OP_APPEND, 40, 0, model.free_count() * TOKENS_PER_PAGE, ST_OK, "last pages");
    expect_register(REG_FREE_COUNT, 0, "pool empty");
    id = send(OP_APPEND, 41, 0, 10);
    expect_parked(id, "append on an empty pool");
    expect_register(REG_STATUS, 32'h7, "exhausted set");
    write_register(REG_STATUS, 32'h3);
    expect_register(REG_STATUS, 32'h7, "exhausted kept by writes to bits 0 and 1");
    write_register(REG_STATUS, 32'h4, 4'b0001, WRITE_AW_FIRST);
    expect_register(REG_STATUS, 32'h3, "exhausted cleared");
    run_command(OP_RELEASE, 40, 0, 0, ST_OK, "release");
    expect_status(id, ST_OK, "parked append resumed");
    wait_quiet(2000);
    expect_register(REG_REFUSALS, 1, "REFUSALS");
    check_counters("after exhaustion");

    // Counter clear of one byte lane
    write_register(REG_COUNTER_CLEAR, 32'h0);
    expect_register(REG_COMMANDS, completions_seen, "COMMANDS kept by a write of 0 to COUNTER_CLEAR");
    write_register(REG_COUNTER_CLEAR, 32'h1, 4'b0001, WRITE_W_FIRST);
    clear_tallies();
    check_counters("after the second clear");
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================
  task automatic test_reset_core();
    int        live[$];
    int        id;

    write_register(REG_LOW_THRESHOLD, 300);
    random_sequences   = 16;
    lane_valid_percent = 80;
    pool_guard         = 1200;
    set_lanes(LANE_RANDOM);
    random_traffic(400, 60, 16);

    for (int round = 0; round < 3; round++) begin
      // Requests held on every port through the reset
      lane_valid_percent = 100;
      cpl_ready_percent  = 100;
      copy_ready_percent = 100;
      set_rsp_ready(100);
      if (command_queue.size() == 0) void'(send(OP_APPEND, 3, 0, 200));
      for (int sequence_id = 0; sequence_id < 16; sequence_id++)
        if (model.length[sequence_id] != 0) live.push_back(sequence_id);
      fork
        core_reset_pulse(period_ns * (0.2 + 0.25 * round), 160);
        begin
          wait_cycles(4);
          expect_register(REG_STATUS, 0, "STATUS during core reset");
          expect_register(REG_FREE_COUNT, PAGES, "FREE_COUNT during core reset");
          expect_register(REG_COMMANDS, 0, "COMMANDS during core reset");
          expect_register(REG_TRANSLATIONS, 0, "TRANSLATIONS during core reset");
          expect_register(REG_PAGE_ALLOCATIONS, 0, "PAGE_ALLOCATIONS during core reset");
          expect_register(REG_LOW_THRESHOLD, 300, "LOW_THRESHOLD kept by a core reset");
          if (core_rst_n) fail("register reads outlasted the core reset; lengthen it");
        end
      join
      wait_core_open();
      expect_register(REG_STATUS, 1, "STATUS after core reset");

      // State empty
      set_lanes(LANE_QUEUE);
      wait_quiet(3000);
      foreach (live[index]) sweep(live[index], blocks_of(8192));
      live.delete();
      check_free_count("after core reset");
      check_counters("after core reset");
      id = send(OP_APPEND, 3, 0, 10);
      expect_status(id, ST_OK, "append after core reset");
      set_lanes(LANE_RANDOM);
      random_traffic(300, 60, 16);
    end
    calm();
    wait_quiet(10000);
    check_free_count("end of reset_core");
    check_counters("end of reset_core");
  endtask

  // ==========================================================================
  // Run: reset_cfg
  // ==========================================================================
  task automatic test_reset_cfg();
    bit [31:0] data;
    bit [1:0]  response;
    bit        aborted;

    random_sequences   = 16;
    lane_valid_percent = 70;
    pool_guard         = 1200;
    set_lanes(LANE_RANDOM);
    write_register(REG_LOW_THRESHOLD, 1000);

    for (int round = 0; round < 4; round++) begin
      write_register(REG_LOW_THRESHOLD, 4000 + round);
      axi_ready_delay = 1000;
      fork
        random_traffic(200, 40, 16);
        begin
          if (round % 2 == 0) axi_write(REG_LOW_THRESHOLD, 32'h200, 4'hF, round / 2, response, aborted);
          else axi_read(REG_TRANSLATIONS, data, response, aborted);
          if (!aborted) fail("AXI transfer completed through a configuration reset");
        end
        begin
          wait_cycles(40);
          cfg_reset_pulse(period_ns * (0.2 + 0.5 * (round % 2)), 2 + round);
        end
      join
      axi_ready_delay = 0;

      // An access in the first cycle after the reset
      begin
        bit handshake;
        int waited = 0;
        axi_arvalid = 1;
        axi_araddr  = REG_LOW_THRESHOLD;
        axi_rready  = 1;
        do begin
          handshake = axi_arready;
          cfg_sync();
          if (++waited > 20) fail("AXI read after configuration reset not taken");
        end while (!handshake);
        axi_arvalid   = 0;
        axi_read_open = 1;
        while (!axi_rvalid) cfg_sync();
        data     = axi_rdata;
        response = axi_rresp;
        cfg_sync();
        axi_rready    = 0;
        axi_read_open = 0;
        if (data != 64 || response != OKAY)
          fail($sformatf("LOW_THRESHOLD after configuration reset: %h response %0d, expected 040 OKAY", data, response));
      end
      expect_register(REG_STATUS, 32'h1, "low flag follows the reset threshold");
      random_traffic(200, 40, 16);
    end
    calm();
    wait_quiet(10000);
    check_free_count("end of reset_cfg");
    check_counters("end of reset_cfg");
  endtask

  // ==========================================================================
  // Run: reset_both
  // ==========================================================================
  task automatic after_resets(bit core_was_reset, bit cfg_was_reset, int threshold, string where);
    bit [31:0] status;
    bit [31:0] free;
    if (core_was_reset) wait_core_open();
    set_lanes(LANE_QUEUE);
    wait_quiet(10000);
    expect_register(REG_LOW_THRESHOLD, cfg_was_reset ? 64 : threshold, {where, ": LOW_THRESHOLD"});
    read_register(REG_FREE_COUNT, free);
    read_register(REG_STATUS, status);
    if (status[0] != 1 || status[1] != (free < (cfg_was_reset ? 64 : threshold)))
      fail($sformatf("%s: STATUS %h with FREE_COUNT %0d and threshold %0d", where, status, free,
                     cfg_was_reset ? 64 : threshold));
    check_free_count(where);
    check_counters(where, 0);
    for (int sequence_id = 0; sequence_id < 4; sequence_id++) sweep(sequence_id);
  endtask

  task automatic test_reset_both();
    int threshold = 64;
    bit [1:0] response;
    bit aborted;

    random_sequences   = 12;
    lane_valid_percent = 75;
    pool_guard         = 1000;
    random_readiness();

    for (int scenario = 0; scenario < 10; scenario++) begin
      int phase = scenario % 2;
      set_lanes(LANE_RANDOM);
      random_traffic(random.range(80, 300), 50, 12);
      while ((cycle % 2) != phase) @(posedge core_clk);
      case (scenario)
        0, 1: begin
          core_reset_pulse(period_ns * 0.3, 2);
          after_resets(1, 0, threshold, $sformatf("core reset of 2 cycles, phase %0d", phase));
        end
        2, 3: begin
          core_reset_pulse(period_ns * 0.6, 3);
          after_resets(1, 0, threshold, $sformatf("core reset of 3 cycles, phase %0d", phase));
        end
        4, 5: begin
          cfg_reset_pulse(period_ns * (0.3 + phase), 2);
          threshold = 64;
          after_resets(0, 1, threshold, $sformatf("cfg reset of 2 cycles, phase %0d", phase));
        end
        6, 7: begin
          fork
            core_reset_pulse(period_ns * 0.3, 2);
            cfg_reset_pulse(period_ns * 0.3, 2);
          join
          threshold = 64;
          after_resets(1, 1, threshold, $sformatf("both resets, phase %0d", phase));
        end
        default: begin
          // Core reset during a threshold write, and configuration reset during another
          threshold = 2049 + scenario;
          fork
            write_register(REG_LOW_THRESHOLD, threshold);
            begin
              wait_cycles(1 + 2 * phase);
              core_reset_pulse(period_ns * 0.4, 2);
            end
          join
          after_resets(1, 0, threshold, $sformatf("core reset during a threshold write, phase %0d", phase));
          fork
            begin
              axi_write(REG_LOW_THRESHOLD, 4000, 4'hF, WRITE_TOGETHER, response, aborted);
              if (!aborted && response != OKAY) fail("threshold write before a configuration reset refused");
            end
            begin
              wait_cycles(1 + phase);
              cfg_reset_pulse(period_ns * 0.4, 2);
            end
          join
          threshold = 64;
          after_resets(0, 1, threshold, $sformatf("cfg reset during a threshold write, phase %0d", phase));
        end
      endcase
      random_readiness();
    end
    calm();
    wait_quiet(10000);
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================
  initial begin
    finished           = 0;
    started            = 0;
    isolating          = 0;
    held_append        = 0;
    checks_on          = 0;
    cycle              = 0;
    core_epoch         = 0;
    cfg_epoch          = 0;
    cfg_epoch_seen     = 0;
    core_closed        = 0;
    cfg_closed         = 0;
    core_waiting_open  = 0;
    core_rise_cycle    = 0;
    core_open_cycle    = 0;
    command_serial     = 0;
    command_holding    = 0;
    command_hold       = 0;
    command_hold_id    = 0;
    cpl_ready_percent  = 100;
    copy_ready_percent = 100;
    lane_valid_percent = 0;
    random_sequences   = 16;
    workload_blocks    = 32;
    hammer_sequence    = 0;
    hammer_blocks      = 32;
    bank_hold_sequence = 127;
    bank_hold_first    = 0;
    bank_hold_count    = 1;
    pool_guard         = 1200;
    copy_cycle         = 0;
    copy_source_seen   = 0;
    copy_destination_seen = 0;
    measure_on         = 0;
    latency_worst      = 0;
    latency_cycle      = 0;
    axi_write_open     = 0;
    axi_read_open      = 0;
    axi_ar_cycle       = 0;
    axi_ready_delay    = 0;
    take_req           = 0;
    take_rsp           = 0;
    take_cmd           = 0;
    take_cpl           = 0;
    take_copy          = 0;
    take_epoch         = 0;
    sample_req_ready   = 0;
    sample_rsp_valid   = 0;
    sample_rsp_data    = 0;
    sample_cmd_ready   = 0;
    sample_cpl_valid   = 0;
    sample_cpl_data    = 0;
    sample_copy_valid  = 0;
    sample_copy_data   = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_holding[lane]      = 0;
      lane_hold[lane]         = '0;
      lane_tag[lane]          = 0;
      lane_mode[lane]         = LANE_QUEUE;
      rsp_ready_percent[lane] = 100;
    end
    translations_seen  = 0;
    faults_seen        = 0;
    completions_seen   = 0;
    copies_seen        = 0;

    core_rst_n       = 1;
    cfg_rst_n        = 1;
    gather_req_valid = 0;
    gather_req_data  = 0;
    gather_rsp_ready = 0;
    seq_cmd_valid    = 0;
    seq_cmd_data     = 0;
    seq_cpl_ready    = 0;
    copy_ready       = 0;
    axi_awvalid      = 0;
    axi_awaddr       = 0;
    axi_wvalid       = 0;
    axi_wdata        = 0;
    axi_wstrb        = 0;
    axi_bready       = 0;
    axi_arvalid      = 0;
    axi_araddr       = 0;
    axi_rready       = 0;
    scan_en          = 0;
    test_mode        = 0;
    scan_in          = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("trace_sequence=%d", trace_sequence)) trace_sequence = -1;
    random = new(seed);
    model  = new;
    $display("kva_tb: test %s seed %0d core_clk period %0.3f ns", test_name, seed, period_ns);

    power_on();
    started = 1;
  end

  // Each run is its own process, which keeps the generated code of one
  // process small enough to compile quickly.
  initial begin wait (started); if (test_name == "workload")   begin test_workload();   pass(); end end
  initial begin wait (started); if (test_name == "random")     begin test_random();     pass(); end end
  initial begin wait (started); if (test_name == "conflicts")  begin test_conflicts();  pass(); end end
  initial begin wait (started); if (test_name == "coherence")  begin test_coherence();  pass(); end end
  initial begin wait (started); if (test_name == "cow")        begin test_cow();        pass(); end end
  initial begin wait (started); if (test_name == "exhaust")    begin test_exhaust();    pass(); end end
  initial begin wait (started); if (test_name == "counts")     begin test_counts();     pass(); end end
  initial begin wait (started); if (test_name == "order")      begin test_order();      pass(); end end
  initial begin wait (started); if (test_name == "axi")        begin test_axi();        pass(); end end
  initial begin wait (started); if (test_name == "reset_core") begin test_reset_core(); pass(); end end
  initial begin wait (started); if (test_name == "reset_cfg")  begin test_reset_cfg();  pass(); end end
  initial begin wait (started); if (test_name == "reset_both") begin test_reset_both(); pass(); end end

  // Parts of the exhaust and order runs that can also be run alone
  initial begin wait (started); if (test_name == "parked_fence") begin parked_fence(); pass(); end end
  initial begin wait (started); if (test_name == "cancel_order") begin cancel_order(); pass(); end end

  initial begin
    automatic string known[14] = '{"workload", "random", "conflicts", "coherence", "cow", "exhaust", "counts", "order", "axi",
                                   "reset_core", "reset_cfg", "reset_both", "parked_fence", "cancel_order"};
    automatic bit found = 0;
    wait (started);
    foreach (known[index]) if (test_name == known[index]) found = 1;
    if (!found) fail($sformatf("unknown test %s", test_name));
  end

  function automatic void pass();
    if (finished) return;
    finished = 1;
    note($sformatf("%0d translations, %0d completions, %0d copies since the last counter clear or core reset",
                   translations_seen, completions_seen, copies_seen));
    $display("BENCH PASS");
    $finish;
  endfunction

  initial begin
    #(1.0);
    #(period_ns * 200000.0);
    fail("watchdog: run exceeded 200,000 core_clk cycles");
  end

endmodule
