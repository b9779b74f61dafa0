// ----------------------------------------------------------------------------
// kva_bank.sv  Block-table bank: arbiter, macro and entry select
// ----------------------------------------------------------------------------
module kva_bank
  import kva_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  output logic                         init_done,

  // Lane dispatch registers
  input  logic [LANES-1:0]             lane_valid,
  input  logic [LANES-1:0][BANK_W-1:0] lane_bank,
  input  logic [LANES-1:0][WORD_W-1:0] lane_word,
  input  logic [LANES-1:0][1:0]        lane_entry,
  output logic [LANES-1:0]             lane_grant,
  output logic [PAGE_W:0]              out_entry,

  // Command unit, one channel each for grow and release
  input  logic [1:0]                   cmd_valid,
  input  logic [1:0][BANK_W-1:0]       cmd_bank,
  input  bank_cmd_t [1:0]              cmd,
  output logic [1:0]                   cmd_ready,
  output logic                         ret_valid,
  output logic                         ret_channel,
  output logic [63:0]                  ret_data,
  input  logic                         ret_take,
  output logic [1:0]                   done
);

  localparam logic [BANK_W-1:0] THIS_BANK = BANK_W'(BANK);
  localparam int                AGE_LIMIT = 16;

  // ==========================================================================
  // Initialization
  // ==========================================================================
  // Every word is written with zeros once after reset, one word a cycle
  logic              init_active;
  logic [WORD_W-1:0] init_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_word   <= '0;
      init_done   <= 1'b0;
    end else if (init_active) begin
      init_word   <= init_word + 1'b1;
      init_active <= (init_word != '1);
      init_done   <= (init_word == '1);
    end
  end

  // ==========================================================================
  // Command holding registers
  // ==========================================================================
  logic [1:0]      hold_valid;
  bank_cmd_t [1:0] hold_cmd;
  logic [1:0]      cmd_accept;
  logic [1:0]      cmd_finish;
  logic [1:0]      hold_valid_next;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    assign cmd_accept[channel]      = cmd_valid[channel] & (cmd_bank[channel] == THIS_BANK) & cmd_ready[channel];
    assign hold_valid_next[channel] = (hold_valid[channel] & !cmd_finish[channel]) | cmd_accept[channel];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[channel] <= 1'b0;
        cmd_ready[channel]  <= 1'b0;
      end else begin
        hold_valid[channel] <= hold_valid_next[channel];
        cmd_ready[channel]  <= !hold_valid_next[channel] & !init_active;
      end
    end

    always_ff @(posedge clk) begin
      if (cmd_accept[channel]) begin
        hold_cmd[channel] <= cmd[channel];
      end
    end
  end

  // ==========================================================================
  // Command operation sequencer
  // ==========================================================================
  // One operation at a time, channels alternate. Every operation reads the
  // word first. The word register holds the read word (for a return) or the
  // merged word (for an entry write), so an operation starts only while no
  // returned word is waiting.
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_READ,
    PHASE_CAPTURE,
    PHASE_WRITE
  } phase_t;

  phase_t     phase;
  logic       active_channel;
  logic       last_channel;
  bank_cmd_t  active_cmd;
  logic       start;
  logic       start_channel;
  logic       cmd_pending;
  logic       write_allowed;
  logic       cmd_slot;
  logic       cmd_win;
  logic [4:0] age;

  assign active_cmd    = hold_cmd[active_channel];
  assign start         = (phase == PHASE_IDLE) & (|hold_valid) & !ret_valid;
  assign start_channel = (&hold_valid) ? !last_channel : hold_valid[1];
  // A read-clear writes its zeros only after the word has been taken, so that
  // its done pulse never reaches the command unit ahead of the word.
  assign write_allowed = !((active_cmd.op == BANK_READ_CLEAR) & ret_valid);
  assign cmd_pending   = (phase == PHASE_READ) | ((phase == PHASE_WRITE) & write_allowed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase          <= PHASE_IDLE;
      active_channel <= 1'b0;
      last_channel   <= 1'b1;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase          <= PHASE_READ;
            active_channel <= start_channel;
            last_channel   <= start_channel;
          end
        end
        PHASE_READ: begin
          if (cmd_slot) begin
            phase <= PHASE_CAPTURE;
          end
        end
        PHASE_CAPTURE: begin
          if (active_cmd.op == BANK_READ) begin
            phase <= PHASE_IDLE;
          end else begin
            phase <= PHASE_WRITE;
          end
        end
        default: begin
          if (cmd_slot) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    cmd_finish = '0;
    if ((phase == PHASE_CAPTURE && active_cmd.op == BANK_READ) || (phase == PHASE_WRITE && cmd_slot)) begin
      cmd_finish[active_channel] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      done <= cmd_finish;
    end
  end

  // A command that has waited AGE_LIMIT cycles takes the next slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
    end else if (!cmd_pending || cmd_slot) begin
      age <= '0;
    end else if (age != 5'(AGE_LIMIT)) begin
      age <= age + 1'b1;
    end
  end

  assign cmd_win = cmd_pending & (age == 5'(AGE_LIMIT));

  // ==========================================================================
  // Lane arbiter
  // ==========================================================================
  // Round robin. The mask holds the lanes after the last granted one, and the
  // first request inside the mask wins, else the first request overall.
  logic [LANES-1:0] lane_request;
  logic [LANES-1:0] masked_request;
  logic [LANES-1:0] priority_mask;
  logic [LANES-1:0] first_masked;
  logic [LANES-1:0] first_any;
  logic             lane_requesting;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_request
    assign lane_request[lane] = lane_valid[lane] & (lane_bank[lane] == THIS_BANK) & init_done;
  end

  assign masked_request  = lane_request & priority_mask;
  assign lane_requesting = |lane_request;

  always_comb begin
    logic masked_below;
    logic any_below;
    masked_below = 1'b0;
    any_below    = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_masked[lane] = masked_request[lane] & !masked_below;
      first_any[lane]    = lane_request[lane] & !any_below;
      masked_below       = masked_below | masked_request[lane];
      any_below          = any_below | lane_request[lane];
    end
  end

  always_comb begin
    lane_grant = '0;
    if (!cmd_win) begin
      lane_grant = (|masked_request) ? first_masked : first_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (|lane_grant) begin
      for (int lane = 0; lane < LANES; lane++) begin
        priority_mask[lane] <= |(lane_grant & LANES'((1 << lane) - 1));
      end
    end
  end

  assign cmd_slot = cmd_pending & (cmd_win | !lane_requesting);

  // ==========================================================================
  // Macro access
  // ==========================================================================
  logic              macro_enable;
  logic              macro_write;
  logic [WORD_W-1:0] macro_address;
  logic [63:0]       macro_write_data;
  logic [63:0]       macro_read_data;
  logic [63:0]       word;
  logic              merge_write;

  always_comb begin
    macro_address = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      macro_address |= lane_word[lane] & {WORD_W{lane_grant[lane]}};
    end
    if (cmd_slot) begin
      macro_address = active_cmd.word;
    end
    if (init_active) begin
      macro_address = init_word;
    end
  end

  // A read-clear writes zeros, an entry write writes the merged word
  assign merge_write      = (active_cmd.op == BANK_ENTRY_WRITE) & !init_active;
  assign macro_enable     = (|lane_grant) | cmd_slot | init_active;
  assign macro_write      = (cmd_slot & (phase == PHASE_WRITE)) | init_active;
  assign macro_write_data = word & {64{merge_write}};

  kva_sram_256x64 u_table (
    .clk          (clk),
    .enable       (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data),
    .read_data    (macro_read_data)
  );

  // ==========================================================================
  // Lane read return
  // ==========================================================================
  logic       lane_read;
  logic [1:0] lane_read_entry;
  logic [1:0] granted_entry;

  always_comb begin
    granted_entry = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      granted_entry |= lane_entry[lane] & {2{lane_grant[lane]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_read <= 1'b0;
    end else begin
      lane_read <= |lane_grant;
    end
  end

  always_ff @(posedge clk) begin
    lane_read_entry <= granted_entry;
  end

  // Valid bit and page of the entry, the unused bits are dropped
  always_ff @(posedge clk) begin
    if (lane_read) begin
      out_entry <= {macro_read_data[16*lane_read_entry + 15], macro_read_data[16*lane_read_entry +: PAGE_W]};
    end
  end

  // ==========================================================================
  // Word register and command return
  // ==========================================================================
  logic        capture;
  logic        word_clk;
  logic [63:0] captured_word;

  assign capture = (phase == PHASE_CAPTURE);

  // Entries are merged under constant selects. A part-select write at a
  // variable offset is netlisted as a read from a negative offset, and the
  // netlist simulation in Verilator returns zero for it.
  always_comb begin
    captured_word = macro_read_data;
    for (int entry = 0; entry < 4; entry++) begin
      if (active_cmd.op == BANK_ENTRY_WRITE && active_cmd.entry == 2'(entry)) begin
        captured_word[16*entry +: 16] = active_cmd.value;
      end
    end
  end

  kva_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= captured_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid   <= 1'b0;
      ret_channel <= 1'b0;
    end else if (capture && active_cmd.op != BANK_ENTRY_WRITE) begin
      ret_valid   <= 1'b1;
      ret_channel <= active_channel;
    end else if (ret_take) begin
      ret_valid   <= 1'b0;
    end
  end

  assign ret_data = word;

endmodule
