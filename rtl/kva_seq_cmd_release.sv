// ----------------------------------------------------------------------------
// kva_seq_cmd_release.sv  Release engine: table walk and page release
// ----------------------------------------------------------------------------
module kva_seq_cmd_release
  import kva_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Command from the check stage
  input  logic                        load_valid,
  input  logic [SEQ_W-1:0]            load_sequence,
  input  logic [TOKENS_W-1:0]         load_length,
  input  logic [TAG_W-1:0]            load_tag,
  input  logic                        load_fenced,
  output logic                        next_valid,

  // Sequences held by the engine
  output logic [2:0]                  busy_valid,
  output logic [2:0][SEQ_W-1:0]       busy_sequence,
  output logic                        active,

  // Descriptor clear at the start of the walk
  output logic                        descriptor_request,
  output logic [SEQ_W-1:0]            descriptor_sequence,
  input  logic                        descriptor_grant,

  // Reference counts
  output logic                        count_request,
  output logic [PAGE_W-1:0]           count_request_page,
  input  logic                        count_grant,

  // Release channel of the banks
  output logic                        bank_cmd_valid,
  output logic [BANK_W-1:0]           bank_cmd_bank,
  output bank_cmd_t                   bank_cmd,
  input  logic [BANKS-1:0]            bank_cmd_ready,
  input  logic [BANKS-1:0]            bank_done,
  output logic                        return_want,
  output logic [BANK_W-1:0]           return_bank,
  input  logic                        return_ready,
  // Only the valid bit and page of each entry are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                 return_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        return_take,

  // Invalidate and completion
  output logic                        invalidate_request,
  output logic [SEQ_W-1:0]            invalidate_request_sequence,
  input  logic                        invalidate_grant,
  output logic                        completion_request,
  output logic [TAG_W-1:0]            completion_tag,
  input  logic                        completion_grant,
  output logic                        fence_done
);

  localparam int OUTSTANDING = 4;

  // ==========================================================================
  // Next command
  // ==========================================================================
  logic [SEQ_W-1:0] next_sequence;
  logic [7:0]       next_blocks;
  logic [TAG_W-1:0] next_tag;
  logic             next_fenced;
  logic             run_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (load_valid) begin
      next_valid <= 1'b1;
    end else if (run_load) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      next_sequence <= load_sequence;
      next_blocks   <= load_length[13:6] + 8'(load_length[5:0] != 6'd0);
      next_tag      <= load_tag;
      next_fenced   <= load_fenced;
    end
  end

  // ==========================================================================
  // Walk
  // ==========================================================================
  // Word {hi, lo} of the sequence holds blocks hi*64 + e*16 + lo. The words
  // that hold blocks below the length are read and cleared in turn, with up
  // to four returns outstanding, taken back in issue order.
  logic                         run_valid;
  logic [SEQ_W-1:0]             run_sequence;
  logic [7:0]                   run_blocks;
  logic [4:0]                   run_word;
  logic                         run_issuing;
  logic [TAG_W-1:0]             run_tag;
  logic                         run_fenced;
  logic                         run_close;
  logic                         run_free;
  logic                         drain_free;

  logic                         out_valid;
  logic [BANK_W-1:0]            out_bank;
  bank_cmd_t                    out_cmd;
  logic                         transfer;
  logic                         issue;
  logic [BANK_W-1:0]            issue_bank;

  logic [OUTSTANDING-1:0][BANK_W-1:0] return_banks;
  logic [1:0]                   return_read;
  logic [1:0]                   return_write;
  logic [2:0]                   return_count;

  logic [3:0]                   walk_mask;
  logic [3:0][PAGE_W-1:0]       walk_pages;
  logic [1:0]                   walk_entry;
  logic [3:0]                   walk_left;
  logic                         walk_accept;
  logic [3:0]                   return_mask;

  function automatic logic word_needed(input logic [4:0] word, input logic [7:0] blocks);
    return {1'b0, word[4], 2'b00, word[3:0]} < blocks;
  endfunction

  assign run_free = !run_valid || run_close;
  assign run_load = next_valid && run_free && descriptor_grant;

  assign descriptor_request  = next_valid && run_free;
  assign descriptor_sequence = next_sequence;

  assign run_close = run_valid && !run_issuing && return_count == '0 && walk_mask == '0 && drain_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else if (run_load) begin
      run_valid <= 1'b1;
    end else if (run_close) begin
      run_valid <= 1'b0;
    end
  end

  // Read-clear issue
  assign transfer   = out_valid && bank_cmd_ready[out_bank];
  assign issue      = run_valid && run_issuing && return_count < 3'(OUTSTANDING) && (!out_valid || transfer);
  assign issue_bank = run_word[3:0] ^ run_sequence[3:0];

  always_ff @(posedge clk) begin
    if (run_load) begin
      run_sequence <= next_sequence;
      run_blocks   <= next_blocks;
      run_tag      <= next_tag;
      run_fenced   <= next_fenced;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_issuing <= 1'b0;
      run_word    <= '0;
    end else if (run_load) begin
      run_issuing <= next_blocks != 8'd0;
      run_word    <= '0;
    end else if (issue) begin
      if (run_word[3:0] != 4'd15 && word_needed(run_word + 5'd1, run_blocks)) begin
        run_word <= run_word + 5'd1;
      end else if (!run_word[4] && word_needed(5'd16, run_blocks)) begin
        run_word <= 5'd16;
      end else begin
        run_issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (issue) begin
      out_valid <= 1'b1;
    end else if (transfer) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      out_bank      <= issue_bank;
      out_cmd.op    <= BANK_READ_CLEAR;
      out_cmd.word  <= {run_sequence, run_word[4]};
      out_cmd.entry <= 2'd0;
      out_cmd.value <= 16'd0;
    end
  end

  assign bank_cmd_valid = out_valid;
  assign bank_cmd_bank  = out_bank;
  assign bank_cmd       = out_cmd;

  // Returns in issue order
  assign return_want = return_count != '0;
  assign return_bank = return_banks[return_read];

  always_comb begin
    walk_entry = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (walk_mask[e]) begin
        walk_entry = 2'(e);
      end
    end
  end

  assign walk_left   = walk_mask & ~(4'b1 << walk_entry);
  assign walk_accept = walk_mask == '0 || (walk_left == '0 && count_grant);
  assign return_take = return_want && return_ready && walk_accept;

  for (genvar e = 0; e < 4; e++) begin : g_return
    assign return_mask[e] = return_word[e*16 + 15];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_read  <= '0;
      return_write <= '0;
      return_count <= '0;
    end else begin
      if (issue) begin
        return_write <= return_write + 2'd1;
      end
      if (return_take) begin
        return_read <= return_read + 2'd1;
      end
      if (issue && !return_take) begin
        return_count <= return_count + 3'd1;
      end else if (!issue && return_take) begin
        return_count <= return_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      return_banks[return_write] <= issue_bank;
    end
  end

  // One page per cycle
  assign count_request      = walk_mask != '0;
  assign count_request_page = walk_pages[walk_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_mask <= '0;
    end else if (return_take) begin
      walk_mask <= return_mask;
    end else if (count_grant) begin
      walk_mask <= walk_left;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_pages
    always_ff @(posedge clk) begin
      if (return_take) begin
        walk_pages[e] <= return_word[e*16 +: PAGE_W];
      end
    end
  end

  // ==========================================================================
  // Write drain
  // ==========================================================================
  logic drained;

  kva_seq_cmd_drain u_drain (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue_valid (issue),
    .issue_bank  (issue_bank),
    .done        (bank_done),
    .close       (run_close),
    .drained     (drained),
    /* verilator lint_off PINCONNECTEMPTY */
    .idle        ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // ==========================================================================
  // Drain slot
  // ==========================================================================
  // The invalidate follows the last clear, and the completion follows the
  // invalidate by a cycle so that the lanes have applied it.
  typedef enum logic [1:0] {
    DRAIN_WAIT,
    DRAIN_INVALIDATE,
    DRAIN_COMPLETE
  } drain_state_t;

  logic             drain_valid;
  drain_state_t     drain_state;
  logic [SEQ_W-1:0] drain_sequence;
  logic [TAG_W-1:0] drain_tag;
  logic             drain_fenced;
  logic             drain_leaving;

  assign drain_leaving = drain_valid && drain_state == DRAIN_COMPLETE && completion_grant;
  assign drain_free    = !drain_valid || drain_leaving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_state <= DRAIN_WAIT;
    end else if (run_close) begin
      drain_valid <= 1'b1;
      drain_state <= DRAIN_WAIT;
    end else if (drain_valid) begin
      case (drain_state)
        DRAIN_WAIT: begin
          if (drained) begin
            drain_state <= DRAIN_INVALIDATE;
          end
        end
        DRAIN_INVALIDATE: begin
          if (invalidate_grant) begin
            drain_state <= DRAIN_COMPLETE;
          end
        end
        default: begin
          if (completion_grant) begin
            drain_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (run_close) begin
      drain_sequence <= run_sequence;
      drain_tag      <= run_tag;
      drain_fenced   <= run_fenced;
    end
  end

  assign invalidate_request          = drain_valid && drain_state == DRAIN_INVALIDATE;
  assign invalidate_request_sequence = drain_sequence;
  assign completion_request          = drain_valid && drain_state == DRAIN_COMPLETE;
  assign completion_tag              = drain_tag;
  assign fence_done                  = drain_leaving && drain_fenced;

  // ==========================================================================
  // Sequences held
  // ==========================================================================
  assign busy_valid[0]    = next_valid;
  assign busy_sequence[0] = next_sequence;
  assign busy_valid[1]    = run_valid;
  assign busy_sequence[1] = run_sequence;
  assign busy_valid[2]    = drain_valid;
  assign busy_sequence[2] = drain_sequence;

  assign active = next_valid || run_valid || drain_valid;

  no_load_while_full: assert property (@(posedge clk) disable iff (!rst_n)
    !(load_valid && next_valid && !run_load));

endmodule
