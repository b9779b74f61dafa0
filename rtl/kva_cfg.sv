// ----------------------------------------------------------------------------
// kva_cfg.sv  AXI4-Lite registers, status and event counters
// ----------------------------------------------------------------------------
module kva_cfg
  import kva_pkg::*;
(
  input  logic               cfg_clk,
  input  logic               cfg_rst_n,
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  // AXI4-Lite slave
  input  logic               axi_awvalid,
  output logic               axi_awready,
  input  logic [11:0]        axi_awaddr,
  input  logic               axi_wvalid,
  output logic               axi_wready,
  input  logic [31:0]        axi_wdata,
  input  logic [3:0]         axi_wstrb,
  output logic               axi_bvalid,
  input  logic               axi_bready,
  output logic [1:0]         axi_bresp,
  input  logic               axi_arvalid,
  output logic               axi_arready,
  input  logic [11:0]        axi_araddr,
  output logic               axi_rvalid,
  input  logic               axi_rready,
  output logic [31:0]        axi_rdata,
  output logic [1:0]         axi_rresp,

  // Core state
  input  logic               open_ports,
  input  logic [COUNT_W-1:0] free_count,
  input  logic               low_free,
  output logic [COUNT_W-1:0] low_threshold,

  // Core events
  input  logic [LANES-1:0]   event_translation,
  input  logic [LANES-1:0]   event_hit,
  input  logic [LANES-1:0]   event_fault,
  input  logic               event_new_sequence,
  input  logic               event_page_alloc,
  input  logic               event_page_free,
  input  logic               event_copy,
  input  logic               event_refused,
  input  logic               event_command
);

  // ==========================================================================
  // Register map, word offsets
  // ==========================================================================
  localparam logic [9:0] REG_ID               = 10'h000;
  localparam logic [9:0] REG_STATUS           = 10'h001;
  localparam logic [9:0] REG_LOW_THRESHOLD    = 10'h002;
  localparam logic [9:0] REG_FREE_COUNT       = 10'h003;
  localparam logic [9:0] REG_COUNTER_CLEAR    = 10'h004;
  localparam logic [9:0] REG_TRANSLATIONS     = 10'h008;
  localparam logic [9:0] REG_CACHE_HITS       = 10'h009;
  localparam logic [9:0] REG_FAULTS           = 10'h00A;
  localparam logic [9:0] REG_NEW_SEQUENCES    = 10'h00B;
  localparam logic [9:0] REG_PAGE_ALLOCATIONS = 10'h00C;
  localparam logic [9:0] REG_PAGE_RELEASES    = 10'h00D;
  localparam logic [9:0] REG_COPIES           = 10'h00E;
  localparam logic [9:0] REG_REFUSALS         = 10'h00F;
  localparam logic [9:0] REG_COMMANDS         = 10'h010;

  localparam logic [31:0]        BLOCK_ID          = 32'h4B56_4130;
  localparam logic [COUNT_W-1:0] THRESHOLD_RESET   = COUNT_W'(64);
  localparam logic [1:0]         RESP_OKAY         = 2'b00;
  localparam logic [1:0]         RESP_SLVERR       = 2'b10;
  localparam int                 COUNTERS          = 9;

  localparam int COUNT_TRANSLATIONS     = 0;
  localparam int COUNT_CACHE_HITS       = 1;
  localparam int COUNT_FAULTS           = 2;
  localparam int COUNT_NEW_SEQUENCES    = 3;
  localparam int COUNT_PAGE_ALLOCATIONS = 4;
  localparam int COUNT_PAGE_RELEASES    = 5;
  localparam int COUNT_COPIES           = 6;
  localparam int COUNT_REFUSALS         = 7;
  localparam int COUNT_COMMANDS         = 8;

  function automatic logic mapped(input logic [9:0] index);
    return (index <= REG_COUNTER_CLEAR) || ((index >= REG_TRANSLATIONS) && (index <= REG_COMMANDS));
  endfunction

  // ==========================================================================
  // Write channel (cfg_clk)
  // ==========================================================================
  // Address and data are taken in either order and held until both are
  // present. The byte lanes of the address are ignored, and only the data
  // bits that some register takes are held.
  logic        aw_take;
  logic        w_take;
  logic        aw_held;
  logic        w_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        write_fire;
  logic [9:0]  write_index;
  logic [COUNT_W-1:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_data_clk;

  assign aw_take    = axi_awvalid & axi_awready;
  assign w_take     = axi_wvalid & axi_wready;
  assign write_fire = aw_held & w_held;

  assign aw_held_next = aw_take | (aw_held & !write_fire);
  assign w_held_next  = w_take | (w_held & !write_fire);
  assign bvalid_next  = write_fire | (axi_bvalid & !axi_bready);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
    end else begin
      axi_awready <= !aw_held_next & !bvalid_next;
      axi_wready  <= !w_held_next & !bvalid_next;
      axi_bvalid  <= bvalid_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      write_index <= axi_awaddr[11:2];
    end
  end

  kva_clock_gate u_write_data_gate (
    .clk         (cfg_clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data   <= axi_wdata[COUNT_W-1:0];
    write_strobe <= axi_wstrb[1:0];
  end

  always_ff @(posedge cfg_clk) begin
    if (write_fire) begin
      axi_bresp <= mapped(write_index) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // ==========================================================================
  // Configuration registers (cfg_clk)
  // ==========================================================================
  // The synchronized reset asserts at once, between cfg_clk edges. The core
  // reads these registers while it runs, so they take the reset through two
  // more cfg_clk flops and it reaches them on an edge, as a write does.
  logic [1:0] shared_reset_stage;
  logic       shared_rst_n;

  always_ff @(posedge cfg_clk) begin
    shared_reset_stage <= {shared_reset_stage[0], cfg_rst_n};
  end

  assign shared_rst_n = shared_reset_stage[1];

  logic       status_write;
  logic       threshold_write;
  logic [1:0] threshold_byte_write;
  logic [1:0] threshold_clk;
  logic       counter_clear;
  logic       exhausted_clear;

  assign status_write    = write_fire & (write_index == REG_STATUS);
  assign threshold_write = write_fire & (write_index == REG_LOW_THRESHOLD);

  for (genvar byte_lane = 0; byte_lane < 2; byte_lane++) begin : g_threshold
    localparam int LOW  = 8 * byte_lane;
    localparam int HIGH = (byte_lane == 0) ? 7 : COUNT_W - 1;

    // The reset value is loaded through the gate, so it is enabled in reset
    assign threshold_byte_write[byte_lane] = (threshold_write & write_strobe[byte_lane]) | !shared_rst_n;

    kva_clock_gate u_threshold_gate (
      .clk         (cfg_clk),
      .enable      (threshold_byte_write[byte_lane]),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk[byte_lane])
    );

    logic [HIGH:LOW] threshold_byte;

    always_ff @(posedge threshold_clk[byte_lane]) begin
      if (!shared_rst_n) begin
        threshold_byte <= THRESHOLD_RESET[HIGH:LOW];
      end else begin
        threshold_byte <= write_data[HIGH:LOW];
      end
    end

    assign low_threshold[HIGH:LOW] = threshold_byte;
  end

  // Strobes into the core domain last one cfg_clk cycle, which spans two
  // core_clk edges. The core acts on the first edge only, so an event on
  // the second edge is kept.
  always_ff @(posedge cfg_clk) begin
    if (!shared_rst_n) begin
      counter_clear   <= 1'b0;
      exhausted_clear <= 1'b0;
    end else begin
      counter_clear   <= write_fire & (write_index == REG_COUNTER_CLEAR) & write_strobe[0] & write_data[0];
      exhausted_clear <= status_write & write_strobe[0] & write_data[2];
    end
  end

  // ==========================================================================
  // Core events and counters (core_clk)
  // ==========================================================================
  logic [LANES-1:0] translation_events;
  logic [LANES-1:0] hit_events;
  logic [LANES-1:0] fault_events;
  logic [5:0]       single_events;
  logic [3:0]       translation_increment;
  logic [3:0]       hit_increment;
  logic [3:0]       fault_increment;
  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;
  logic             exhausted;

  function automatic logic [3:0] ones(input logic [LANES-1:0] events);
    logic [3:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + 4'(events[lane]);
    end
    return total;
  endfunction

  // Events are registered, then the lane events are summed a cycle later
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      translation_events    <= '0;
      hit_events            <= '0;
      fault_events          <= '0;
      single_events         <= '0;
      translation_increment <= '0;
      hit_increment         <= '0;
      fault_increment       <= '0;
    end else begin
      translation_events    <= event_translation;
      hit_events            <= event_hit;
      fault_events          <= event_fault;
      single_events         <= {event_command, event_refused, event_copy, event_page_free, event_page_alloc, event_new_sequence};
      translation_increment <= ones(translation_events);
      hit_increment         <= ones(hit_events);
      fault_increment       <= ones(fault_events);
    end
  end

  always_comb begin
    increment                         = '0;
    increment[COUNT_TRANSLATIONS]     = translation_increment;
    increment[COUNT_CACHE_HITS]       = hit_increment;
    increment[COUNT_FAULTS]           = fault_increment;
    increment[COUNT_NEW_SEQUENCES]    = 4'(single_events[0]);
    increment[COUNT_PAGE_ALLOCATIONS] = 4'(single_events[1]);
    increment[COUNT_PAGE_RELEASES]    = 4'(single_events[2]);
    increment[COUNT_COPIES]           = 4'(single_events[3]);
    increment[COUNT_REFUSALS]         = 4'(single_events[4]);
    increment[COUNT_COMMANDS]         = 4'(single_events[5]);
  end

  // First core edge of each strobe
  logic counter_clear_seen;
  logic exhausted_clear_seen;
  logic counter_clear_edge;
  logic exhausted_clear_edge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      counter_clear_seen   <= 1'b0;
      exhausted_clear_seen <= 1'b0;
    end else begin
      counter_clear_seen   <= counter_clear;
      exhausted_clear_seen <= exhausted_clear;
    end
  end

  assign counter_clear_edge   = counter_clear & !counter_clear_seen;
  assign exhausted_clear_edge = exhausted_clear & !exhausted_clear_seen;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= (counter_clear_edge ? 32'd0 : counter[index]) + 32'(increment[index]);
      end
    end
  end

  // A refusal on the clearing edge wins
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      exhausted <= 1'b0;
    end else begin
      exhausted <= single_events[4] | (exhausted & !exhausted_clear_edge);
    end
  end

  // ==========================================================================
  // Read channel (cfg_clk)
  // ==========================================================================
  // Core values are read over an ordinary synchronous path, because both
  // clocks come from one source and are edge-aligned.
  logic        ar_held;
  logic        rvalid_next;
  logic [9:0]  read_index;
  logic [31:0] read_value;
  logic        read_data_clk;

  assign rvalid_next = ar_held | (axi_rvalid & !axi_rready);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ar_held <= 1'b0;
    end else begin
      ar_held <= axi_arvalid & axi_arready;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
    end else begin
      axi_arready <= !(axi_arvalid & axi_arready) & !rvalid_next;
      axi_rvalid  <= rvalid_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (axi_arvalid && axi_arready) begin
      read_index <= axi_araddr[11:2];
    end
  end

  always_comb begin
    read_value = '0;
    case (read_index)
      REG_ID:               read_value = BLOCK_ID;
      REG_STATUS:           read_value = {29'd0, exhausted, low_free, open_ports};
      REG_LOW_THRESHOLD:    read_value = 32'(low_threshold);
      REG_FREE_COUNT:       read_value = 32'(free_count);
      REG_TRANSLATIONS:     read_value = counter[COUNT_TRANSLATIONS];
      REG_CACHE_HITS:       read_value = counter[COUNT_CACHE_HITS];
      REG_FAULTS:           read_value = counter[COUNT_FAULTS];
      REG_NEW_SEQUENCES:    read_value = counter[COUNT_NEW_SEQUENCES];
      REG_PAGE_ALLOCATIONS: read_value = counter[COUNT_PAGE_ALLOCATIONS];
      REG_PAGE_RELEASES:    read_value = counter[COUNT_PAGE_RELEASES];
      REG_COPIES:           read_value = counter[COUNT_COPIES];
      REG_REFUSALS:         read_value = counter[COUNT_REFUSALS];
      REG_COMMANDS:         read_value = counter[COUNT_COMMANDS];
      default:              read_value = '0;
    endcase
  end

  kva_clock_gate u_read_data_gate (
    .clk         (cfg_clk),
    .enable      (ar_held),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    axi_rdata <= read_value;
    axi_rresp <= mapped(read_index) ? RESP_OKAY : RESP_SLVERR;
  end

endmodule
