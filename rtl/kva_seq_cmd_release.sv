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
  input  logic [BANKS-1:0]            bank_ret_valid,
  input  logic [BANKS-1:0]            bank_ret_channel,
  output logic [BANK_W-1:0]           return_bank,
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

  localparam int SLOTS = 8;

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
  // that hold blocks below the length are read and cleared in turn. Each read
  // owns a slot from its issue, and its return is taken in the cycle after
  // it arrives, so the bank is soon free for the grow channel again. Slots
  // are walked in issue order, one page per cycle, across command boundaries.
  // A slot's pages are released only after the bank has performed its zero
  // write, since a freed page must not stay mapped in the table.
  logic                         run_valid;
  logic [SEQ_W-1:0]             run_sequence;
  logic [7:0]                   run_blocks;
  logic [4:0]                   run_word;
  logic                         run_issuing;
  logic                         run_walked;
  logic [TAG_W-1:0]             run_tag;
  logic                         run_fenced;
  logic                         run_close;
  logic                         run_free;
  logic                         drain_free;

  logic                         out_valid;
  logic [BANK_W-1:0]            out_bank;
  logic [SLOTS-1:0]             out_slot;
  bank_cmd_t                    out_cmd;
  logic                         transfer;
  logic                         issue;
  logic                         issue_last;
  logic [BANK_W-1:0]            issue_bank;
  logic [4:0]                   word_after;
  logic                         more_words;

  // Slot pointers are one-hot, and slot_upper marks the read slot and every
  // slot above it, which are older than the slots below it.
  logic [SLOTS-1:0]                   slot_valid;
  logic [SLOTS-1:0]                   slot_sent;
  logic [SLOTS-1:0]                   slot_filled;
  logic [SLOTS-1:0]                   slot_cleared;
  logic [SLOTS-1:0][BANK_W-1:0]       slot_bank;
  logic [SLOTS-1:0]                   slot_last;
  logic [SLOTS-1:0][3:0]              slot_mask;
  logic [SLOTS-1:0][3:0][PAGE_W-1:0]  slot_pages;
  logic [SLOTS-1:0]                   slot_read;
  logic [SLOTS-1:0]                   slot_upper;
  logic [SLOTS-1:0]                   slot_write;
  logic [SLOTS-1:0]                   slot_ready;
  logic [SLOTS-1:0]                   ready_upper;
  logic [SLOTS-1:0]                   ready_first;
  logic [SLOTS-1:0]                   slot_pick;
  logic [BANK_W-1:0]                  pick_bank;
  logic [SLOTS-1:0]                   slot_done;

  logic                         take_valid;
  logic [SLOTS-1:0]             take_slot;
  logic [BANK_W-1:0]            take_bank;

  logic                         read_ready;
  logic [3:0]                   read_mask;
  logic [3:0][PAGE_W-1:0]       read_pages;
  logic                         read_last;

  logic                         head_valid;
  logic [3:0]                   head_mask;
  logic [3:0][PAGE_W-1:0]       head_pages;
  logic                         head_last;
  logic [1:0]                   head_entry;
  logic [3:0]                   head_left;
  logic                         head_done;
  logic                         head_load;
  logic                         walk_finished;

  function automatic logic word_needed(input logic [4:0] word, input logic [7:0] blocks);
    return {1'b0, word[4], 2'b00, word[3:0]} < blocks;
  endfunction

  assign run_free = !run_valid || run_close;
  assign run_load = next_valid && run_free && descriptor_grant;

  assign descriptor_request  = next_valid && run_free;
  assign descriptor_sequence = next_sequence;

  assign run_close = run_valid && !run_issuing && drain_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else if (run_load) begin
      run_valid <= 1'b1;
    end else if (run_close) begin
      run_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (run_load) begin
      run_sequence <= next_sequence;
      run_blocks   <= next_blocks;
      run_tag      <= next_tag;
      run_fenced   <= next_fenced;
    end
  end

  // Read-clear issue
  always_comb begin
    word_after = run_word + 5'd1;
    more_words = 1'b1;
    if (run_word[3:0] != 4'd15 && word_needed(run_word + 5'd1, run_blocks)) begin
      word_after = run_word + 5'd1;
    end else if (!run_word[4] && word_needed(5'd16, run_blocks)) begin
      word_after = 5'd16;
    end else begin
      more_words = 1'b0;
    end
  end

  assign transfer   = out_valid && bank_cmd_ready[out_bank];
  assign issue      = run_valid && run_issuing && (slot_valid & slot_write) == '0 && (!out_valid || transfer);
  assign issue_last = !more_words;
  assign issue_bank = run_word[3:0] ^ run_sequence[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_issuing <= 1'b0;
      run_word    <= '0;
    end else if (run_load) begin
      run_issuing <= next_blocks != 8'd0;
      run_word    <= '0;
    end else if (issue) begin
      run_word    <= word_after;
      run_issuing <= more_words;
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
      out_slot      <= slot_write;
      out_cmd.op    <= BANK_READ_CLEAR;
      out_cmd.word  <= {run_sequence, run_word[4]};
      out_cmd.entry <= 2'd0;
      out_cmd.value <= 16'd0;
    end
  end

  assign bank_cmd_valid = out_valid;
  assign bank_cmd_bank  = out_bank;
  assign bank_cmd       = out_cmd;

  // Returns and done pulses
  // A bank accepts a release command only after the zero write of the one
  // before it, so at most one sent slot per bank waits for a return or a
  // done, and a match needs no comparison with older slots.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_match
    assign slot_ready[slot] = slot_sent[slot] && !slot_filled[slot] && bank_ret_valid[slot_bank[slot]]
                           && bank_ret_channel[slot_bank[slot]] == 1'(CH_RELEASE);
    assign slot_done[slot]  = slot_filled[slot] && !slot_cleared[slot] && bank_done[slot_bank[slot]];
  end

  // Oldest ready slot
  assign ready_upper = slot_ready & slot_upper;
  assign ready_first = ready_upper != '0 ? ready_upper : slot_ready;
  assign slot_pick   = ready_first & (~ready_first + SLOTS'(1));

  always_comb begin
    pick_bank = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pick_bank |= slot_bank[slot] & {BANK_W{slot_pick[slot]}};
    end
  end

  // The picked word is taken and written into its slot one cycle later, so
  // the take crosses to the bank from a register. The slot is marked filled
  // at the pick, which keeps the still valid return from being picked again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      take_slot  <= '0;
    end else begin
      take_valid <= slot_ready != '0;
      take_slot  <= slot_pick;
    end
  end

  always_ff @(posedge clk) begin
    take_bank <= pick_bank;
  end

  assign return_take = take_valid;
  assign return_bank = take_bank;

  // Walk of the oldest slot
  // The oldest slot moves into the head register in the cycle of its done
  // pulse, or when the head empties, so that the slot is issued again while
  // its pages are walked.
  always_comb begin
    read_ready = 1'b0;
    read_mask  = '0;
    read_pages = '0;
    read_last  = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_read[slot]) begin
        read_ready |= slot_valid[slot] && slot_filled[slot] && (slot_cleared[slot] || slot_done[slot]);
        read_mask  |= slot_mask[slot];
        read_pages |= slot_pages[slot];
        read_last  |= slot_last[slot];
      end
    end
  end

  always_comb begin
    head_entry = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (head_mask[e]) begin
        head_entry = 2'(e);
      end
    end
  end

  assign head_left          = head_mask & ~(4'b1 << head_entry);
  assign count_request      = head_valid && head_mask != '0;
  assign count_request_page = head_pages[head_entry];
  assign head_done          = head_valid && (head_mask == '0 || (head_left == '0 && count_grant));
  assign head_load          = read_ready && (!head_valid || head_done);
  assign walk_finished      = head_done && head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_done) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_mask  <= read_mask;
      head_pages <= read_pages;
      head_last  <= read_last;
    end else if (count_grant) begin
      head_mask  <= head_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write <= SLOTS'(1);
      slot_read  <= SLOTS'(1);
      slot_upper <= '1;
    end else begin
      if (issue) begin
        slot_write <= {slot_write[SLOTS-2:0], slot_write[SLOTS-1]};
      end
      if (head_load) begin
        slot_read  <= {slot_read[SLOTS-2:0], slot_read[SLOTS-1]};
        slot_upper <= slot_read[SLOTS-1] ? '1 : {slot_upper[SLOTS-2:0], 1'b0};
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic issue_here;

    assign issue_here = issue && slot_write[slot];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
      end else if (issue_here) begin
        slot_valid[slot] <= 1'b1;
      end else if (head_load && slot_read[slot]) begin
        slot_valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_sent[slot]    <= 1'b0;
        slot_filled[slot]  <= 1'b0;
        slot_cleared[slot] <= 1'b0;
      end else if (issue_here) begin
        slot_sent[slot]    <= 1'b0;
        slot_filled[slot]  <= 1'b0;
        slot_cleared[slot] <= 1'b0;
      end else begin
        if (transfer && out_slot[slot]) begin
          slot_sent[slot] <= 1'b1;
        end
        if (slot_pick[slot]) begin
          slot_filled[slot] <= 1'b1;
        end
        if (slot_done[slot]) begin
          slot_cleared[slot] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (issue_here) begin
        slot_bank[slot] <= issue_bank;
        slot_last[slot] <= issue_last;
      end
    end

    always_ff @(posedge clk) begin
      if (take_slot[slot]) begin
        for (int e = 0; e < 4; e++) begin
          slot_mask[slot][e]  <= return_word[e*16 + 15];
          slot_pages[slot][e] <= return_word[e*16 +: PAGE_W];
        end
      end
    end
  end

  for (genvar first = 0; first < SLOTS; first++) begin : g_bank_owner
    for (genvar second = first + 1; second < SLOTS; second++) begin : g_other
      one_command_per_bank: assert property (@(posedge clk) disable iff (!rst_n)
        !(slot_sent[first] && !slot_cleared[first] && slot_sent[second] && !slot_cleared[second]
          && slot_bank[first] == slot_bank[second]));
    end
  end

  // A command's walk ends with its last slot. Walks end in command order, so
  // the end belongs to the drain slot's command if that one is still walking.
  logic drain_walked;
  logic drain_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_walked <= 1'b0;
    end else if (run_load) begin
      run_walked <= next_blocks == 8'd0;
    end else if (walk_finished && !(drain_valid && !drain_walked)) begin
      run_walked <= 1'b1;
    end
  end

  // ==========================================================================
  // Drain slot
  // ==========================================================================
  // A command's walk ends after its last zero write and its last page, then
  // the invalidate follows, and the completion follows the invalidate by a
  // cycle so that the lanes have applied it.
  typedef enum logic [1:0] {
    DRAIN_WAIT,
    DRAIN_INVALIDATE,
    DRAIN_COMPLETE
  } drain_state_t;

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
          if (drain_walked) begin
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
    if (!rst_n) begin
      drain_walked <= 1'b0;
    end else if (run_close) begin
      drain_walked <= run_walked || (walk_finished && !(drain_valid && !drain_walked));
    end else if (walk_finished) begin
      drain_walked <= 1'b1;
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

  no_walk_end_without_command: assert property (@(posedge clk) disable iff (!rst_n)
    !(walk_finished && !(drain_valid && !drain_walked) && !(run_valid && !run_walked)));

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
