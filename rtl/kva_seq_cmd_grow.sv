// ----------------------------------------------------------------------------
// kva_seq_cmd_grow.sv  Grow engine: append, fork and copy-on-write
// ----------------------------------------------------------------------------
module kva_seq_cmd_grow
  import kva_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Command from the check stage
  input  logic                        load_valid,
  input  logic                        load_fork,
  input  logic [SEQ_W-1:0]            load_sequence,
  input  logic [SEQ_W-1:0]            load_parent,
  input  logic [TOKENS_W-1:0]         load_tokens,
  input  logic [TAG_W-1:0]            load_tag,
  input  logic                        load_fenced,
  input  logic [TOKENS_W-1:0]         load_length,
  input  logic [PAGE_W-1:0]           load_last_page,
  output logic                        next_valid,

  // Sequences held by the engine
  output logic [5:0]                  busy_valid,
  output logic [5:0][SEQ_W-1:0]       busy_sequence,
  output logic                        active,

  // Reference counts
  output logic                        count_request,
  output logic [1:0]                  count_request_op,
  output logic [PAGE_W-1:0]           count_request_page,
  input  logic                        count_grant,
  input  logic                        query_valid,
  input  logic [7:0]                  query_count,

  // Allocator
  output logic                        pop_request,
  output logic                        pop_new_sequence,
  input  logic                        pop_grant,
  input  logic [PAGE_W-1:0]           pop_page,

  // Grow channel of the banks
  output logic                        bank_cmd_valid,
  output logic [BANK_W-1:0]           bank_cmd_bank,
  output bank_cmd_t                   bank_cmd,
  input  logic [BANKS-1:0]            bank_cmd_ready,
  input  logic [BANKS-1:0]            bank_done,
  output logic                        return_want,
  output logic [BANK_W-1:0]           return_bank,
  input  logic                        return_ready,
  input  logic [63:0]                 return_word,
  output logic                        return_take,

  // Copy command
  output logic                        copy_valid,
  input  logic                        copy_ready,
  output copy_cmd_t                   copy_data,

  // Shared resources of the unit
  output logic                        invalidate_request,
  output logic [SEQ_W-1:0]            invalidate_request_sequence,
  input  logic                        invalidate_grant,
  output logic                        descriptor_request,
  output logic [SEQ_W-1:0]            descriptor_sequence,
  output logic [47:0]                 descriptor_data,
  input  logic                        descriptor_grant,
  output logic                        completion_request,
  output logic [TAG_W-1:0]            completion_tag,
  input  logic                        completion_grant,

  // Parking and fence
  output logic                        park_valid,
  output logic [SEQ_W-1:0]            park_sequence,
  output logic                        fence_done,

  // Events
  output logic                        event_new_sequence,
  output logic                        event_copy,
  output logic                        event_refused
);

  // ==========================================================================
  // Next command
  // ==========================================================================
  // The next command waits here while the running one issues. An append that
  // lands in a partial block asks for its page's count ahead of time.
  logic                next_fork;
  logic [SEQ_W-1:0]    next_sequence;
  logic [SEQ_W-1:0]    next_parent;
  logic [TOKENS_W-1:0] next_tokens;
  logic [TAG_W-1:0]    next_tag;
  logic                next_fenced;
  logic [TOKENS_W-1:0] next_length;
  logic [PAGE_W-1:0]   next_last_page;
  logic                next_query_issued;
  logic                next_query_done;
  logic                next_shared;
  logic                next_query;
  logic                next_ready;
  logic                next_gated_clk;
  logic                run_load;
  logic                query_request;

  assign next_query = !next_fork && next_length[5:0] != 6'd0;
  assign next_ready = next_valid && (!next_query || next_query_done);

  kva_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (next_gated_clk)
  );

  always_ff @(posedge next_gated_clk) begin
    next_fork      <= load_fork;
    next_sequence  <= load_sequence;
    next_parent    <= load_parent;
    next_tokens    <= load_tokens;
    next_tag       <= load_tag;
    next_fenced    <= load_fenced;
    next_length    <= load_length;
    next_last_page <= load_last_page;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (load_valid) begin
      next_valid <= 1'b1;
    end else if (run_load) begin
      next_valid <= 1'b0;
    end
  end

  // Only this engine asks queries, one at a time, so a result is always the
  // next command's.
  always_ff @(posedge clk) begin
    if (!rst_n || load_valid) begin
      next_query_issued <= 1'b0;
      next_query_done   <= 1'b0;
      next_shared       <= 1'b0;
    end else begin
      if (query_request && count_grant) begin
        next_query_issued <= 1'b1;
      end
      if (query_valid) begin
        next_query_done <= 1'b1;
        next_shared     <= query_count != 8'd0;
      end
    end
  end

  // ==========================================================================
  // Bank command buffer
  // ==========================================================================
  // Commands wait here and leave for any bank whose grow channel is free, the
  // oldest first and in order within a bank, so a write held by a busy bank
  // does not hold up the pages behind it. A bank's ready is registered, so a
  // command is moved to the output register only when its bank is ready and
  // not taking the command in the output register, and it is then taken in
  // the next cycle.
  // The buffer drains at most one command a cycle, the rate at which pages
  // arrive, so a cycle without a pick raises its fill for as long as appends
  // stream. Sixteen entries absorb the cycles lost where consecutive appends
  // meet on the same banks.
  localparam int PENDING   = 16;
  localparam int PENDING_W = $clog2(PENDING + 1);

  logic [PENDING-1:0]                 pending_valid;
  logic [PENDING-1:0][BANK_W-1:0]     pending_bank;
  bank_cmd_t [PENDING-1:0]            pending_cmd;
  logic [PENDING-1:0][PENDING-1:0]    pending_older;
  logic [PENDING-1:0]                 pending_write;
  logic [PENDING-1:0]                 pending_eligible;
  logic [PENDING-1:0]                 pending_pick;
  logic [PENDING_W-1:0]               pending_count;
  logic [PENDING_W-1:0]               pending_count_next;
  logic                               out_valid;
  logic [BANK_W-1:0]                  out_bank;
  bank_cmd_t                          out_cmd;
  logic                               buffer_room;
  logic                               enqueue;
  logic [BANK_W-1:0]                  enqueue_bank;
  bank_cmd_t                          enqueue_cmd;
  logic [BANK_W-1:0]                  pick_bank;
  bank_cmd_t                          pick_cmd;

  // Lowest free entry
  always_comb begin
    pending_write = '0;
    for (int e = PENDING - 1; e >= 0; e--) begin
      if (!pending_valid[e]) begin
        pending_write    = '0;
        pending_write[e] = enqueue;
      end
    end
  end

  for (genvar e = 0; e < PENDING; e++) begin : g_pending
    logic same_bank_older;

    always_comb begin
      same_bank_older = 1'b0;
      for (int j = 0; j < PENDING; j++) begin
        if (j != e && pending_valid[j] && pending_older[e][j] && pending_bank[j] == pending_bank[e]) begin
          same_bank_older = 1'b1;
        end
      end
    end

    assign pending_eligible[e] = pending_valid[e] && !same_bank_older && bank_cmd_ready[pending_bank[e]]
                              && !(out_valid && out_bank == pending_bank[e]);
    assign pending_pick[e]     = pending_eligible[e] && (pending_eligible & pending_older[e]) == '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_valid[e] <= 1'b0;
        pending_older[e] <= '0;
      end else begin
        pending_valid[e] <= (pending_valid[e] && !pending_pick[e]) || pending_write[e];
        if (pending_write[e]) begin
          pending_older[e] <= pending_valid & ~pending_pick;
        end else begin
          pending_older[e] <= pending_older[e] & ~pending_write;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pending_write[e]) begin
        pending_bank[e] <= enqueue_bank;
        pending_cmd[e]  <= enqueue_cmd;
      end
    end
  end

  always_comb begin
    pick_bank = '0;
    pick_cmd  = '0;
    for (int e = 0; e < PENDING; e++) begin
      if (pending_pick[e]) begin
        pick_bank = pending_bank[e];
        pick_cmd  = pending_cmd[e];
      end
    end
  end

  assign buffer_room        = pending_count != PENDING_W'(PENDING);
  assign pending_count_next = pending_count + PENDING_W'(enqueue) - PENDING_W'(pending_pick != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      pending_count <= '0;
    end else begin
      out_valid     <= pending_pick != '0;
      pending_count <= pending_count_next;
    end
  end

  always_ff @(posedge clk) begin
    out_bank <= pick_bank;
    out_cmd  <= pick_cmd;
  end

  assign bank_cmd_valid = out_valid;
  assign bank_cmd_bank  = out_bank;
  assign bank_cmd       = out_cmd;

  no_enqueue_without_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(enqueue && !buffer_room));

  output_always_taken: assert property (@(posedge clk) disable iff (!rst_n)
    !(out_valid && !bank_cmd_ready[out_bank]));

  one_pick: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(pending_pick));

  // ==========================================================================
  // Drain
  // ==========================================================================
  // A bank reports reads as done as well as writes, so every command counts.
  logic finish;
  logic drained;
  logic channel_idle;

  kva_seq_cmd_drain u_drain (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue_valid (enqueue),
    .issue_bank  (enqueue_bank),
    .done        (bank_done),
    .close       (finish),
    .drained     (drained),
    .idle        (channel_idle)
  );

  // ==========================================================================
  // Running command
  // ==========================================================================
  typedef enum logic [3:0] {
    RUN_IDLE,
    RUN_COW_POP,
    RUN_COW_COPY,
    RUN_COW_WRITE,
    RUN_COW_WAIT,
    RUN_COW_INVALIDATE,
    RUN_COW_RELEASE,
    RUN_ALLOCATE,
    RUN_FORK_READ,
    RUN_FORK_RETURN,
    RUN_FORK_WRITE,
    RUN_CLOSE
  } run_state_t;

  run_state_t          run_state;
  logic                run_fork;
  logic [SEQ_W-1:0]    run_sequence;
  logic [SEQ_W-1:0]    run_parent;
  logic [TAG_W-1:0]    run_tag;
  logic                run_fenced;
  logic                run_new;
  logic [TOKENS_W-1:0] run_length;
  logic [TOKENS_W-1:0] run_target;
  logic [7:0]          run_block;
  logic [7:0]          run_end_block;
  logic [PAGE_W-1:0]   run_last_page;
  logic [PAGE_W-1:0]   run_old_page;
  logic [4:0]          run_word;
  logic [3:0]          run_mask;
  logic [3:0][15:0]    run_entries;
  logic                run_park;

  run_state_t          state_next;
  logic [TOKENS_W-1:0] length_next;
  logic [7:0]          block_next;
  logic [PAGE_W-1:0]   last_page_next;
  logic [4:0]          word_next;
  logic [3:0]          mask_next;
  logic                park_next;
  logic                issue_done;
  logic                refused;
  logic                copy_load;
  logic                run_count_request;
  logic [1:0]          run_count_op;
  logic [PAGE_W-1:0]   run_count_page;
  logic                drain_free;

  // Loaded command
  logic [TOKENS_W-1:0] load_target;
  logic                load_partial;
  logic [7:0]          load_first_block;
  logic [7:0]          load_end_block;
  logic [TOKENS_W-1:0] load_filled;
  run_state_t          load_state;

  function automatic logic [TOKENS_W-1:0] smaller(input logic [TOKENS_W-1:0] a, input logic [TOKENS_W-1:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [7:0] blocks_of(input logic [TOKENS_W-1:0] tokens);
    return tokens[13:6] + 8'(tokens[5:0] != 6'd0);
  endfunction

  // Fork word walk: word {hi, lo} holds blocks hi*64 + e*16 + lo
  function automatic logic word_needed(input logic [4:0] word, input logic [7:0] blocks);
    return {1'b0, word[4], 2'b00, word[3:0]} < blocks;
  endfunction

  assign load_target      = next_fork ? next_tokens : next_length + next_tokens;
  assign load_partial     = next_length[5:0] != 6'd0;
  assign load_first_block = blocks_of(next_length);
  assign load_end_block   = blocks_of(load_target);
  assign load_filled      = smaller(load_target, {load_first_block, 6'b0});

  always_comb begin
    if (next_fork) begin
      load_state = RUN_FORK_READ;
    end else if (load_partial && next_shared) begin
      load_state = RUN_COW_POP;
    end else if (load_first_block < load_end_block) begin
      load_state = RUN_ALLOCATE;
    end else begin
      load_state = RUN_CLOSE;
    end
  end

  // Fork entry in flight
  logic [1:0]          fork_entry;
  logic [6:0]          fork_block;
  logic [3:0]          fork_mask_left;
  logic [PAGE_W-1:0]   fork_page;
  logic [3:0]          fork_return_mask;

  always_comb begin
    fork_entry = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (run_mask[e]) begin
        fork_entry = 2'(e);
      end
    end
  end

  assign fork_block     = {run_word[4], fork_entry, run_word[3:0]};
  assign fork_page      = run_entries[fork_entry][PAGE_W-1:0];
  assign fork_mask_left = run_mask & ~(4'b1 << fork_entry);

  for (genvar e = 0; e < 4; e++) begin : g_fork_mask
    assign fork_return_mask[e] = {1'b0, run_word[4], 2'(e), run_word[3:0]} < run_end_block;
  end

  // State machine
  always_comb begin
    state_next        = run_state;
    length_next       = run_length;
    block_next        = run_block;
    last_page_next    = run_last_page;
    word_next         = run_word;
    mask_next         = run_mask;
    park_next         = run_park;
    issue_done        = 1'b0;
    refused           = 1'b0;
    copy_load         = 1'b0;
    enqueue           = 1'b0;
    enqueue_bank      = '0;
    enqueue_cmd       = '0;
    return_take       = 1'b0;

    case (run_state)
      RUN_COW_POP: begin
        if (pop_request) begin
          if (pop_grant) begin
            copy_load      = 1'b1;
            last_page_next = pop_page;
            state_next     = RUN_COW_COPY;
          end else begin
            refused    = 1'b1;
            park_next  = 1'b1;
            issue_done = 1'b1;
          end
        end
      end

      RUN_COW_COPY: begin
        if (copy_valid && copy_ready) begin
          state_next = RUN_COW_WRITE;
        end
      end

      // The new page enters the table only after the copy handshake
      RUN_COW_WRITE: begin
        if (buffer_room) begin
          enqueue           = 1'b1;
          enqueue_bank      = bank_of(run_sequence, run_length[12:6]);
          enqueue_cmd.op    = BANK_ENTRY_WRITE;
          enqueue_cmd.word  = word_of(run_sequence, run_length[12:6]);
          enqueue_cmd.entry = entry_of(run_length[12:6]);
          enqueue_cmd.value = {1'b1, 4'b0, run_last_page};
          state_next        = RUN_COW_WAIT;
        end
      end

      RUN_COW_WAIT: begin
        if (channel_idle) begin
          state_next = RUN_COW_INVALIDATE;
        end
      end

      RUN_COW_INVALIDATE: begin
        if (invalidate_grant) begin
          state_next = RUN_COW_RELEASE;
        end
      end

      // The source page keeps this sequence's reference until here
      RUN_COW_RELEASE: begin
        if (count_grant) begin
          length_next = smaller(run_target, {run_block, 6'b0});
          if (run_block < run_end_block) begin
            state_next = RUN_ALLOCATE;
          end else begin
            issue_done = 1'b1;
          end
        end
      end

      RUN_ALLOCATE: begin
        if (pop_request) begin
          if (pop_grant) begin
            enqueue           = 1'b1;
            enqueue_bank      = bank_of(run_sequence, run_block[6:0]);
            enqueue_cmd.op    = BANK_ENTRY_WRITE;
            enqueue_cmd.word  = word_of(run_sequence, run_block[6:0]);
            enqueue_cmd.entry = entry_of(run_block[6:0]);
            enqueue_cmd.value = {1'b1, 4'b0, pop_page};
            block_next        = run_block + 8'd1;
            last_page_next    = pop_page;
            length_next       = smaller(run_target, {block_next, 6'b0});
            if (block_next == run_end_block) begin
              issue_done = 1'b1;
            end
          end else begin
            refused    = 1'b1;
            park_next  = 1'b1;
            issue_done = 1'b1;
          end
        end
      end

      RUN_FORK_READ: begin
        if (buffer_room) begin
          enqueue          = 1'b1;
          enqueue_bank     = run_word[3:0] ^ run_parent[3:0];
          enqueue_cmd.op   = BANK_READ;
          enqueue_cmd.word = {run_parent, run_word[4]};
          state_next       = RUN_FORK_RETURN;
        end
      end

      RUN_FORK_RETURN: begin
        if (return_ready) begin
          return_take = 1'b1;
          mask_next   = fork_return_mask;
          state_next  = RUN_FORK_WRITE;
        end
      end

      // One block per cycle: the child's entry and the page's increment
      RUN_FORK_WRITE: begin
        if (buffer_room) begin
          if (count_grant) begin
            enqueue           = 1'b1;
            enqueue_bank      = bank_of(run_sequence, fork_block);
            enqueue_cmd.op    = BANK_ENTRY_WRITE;
            enqueue_cmd.word  = word_of(run_sequence, fork_block);
            enqueue_cmd.entry = entry_of(fork_block);
            enqueue_cmd.value = {1'b1, 4'b0, fork_page};
            mask_next         = fork_mask_left;
            if ({1'b0, fork_block} == run_end_block - 8'd1) begin
              last_page_next = fork_page;
            end
            if (fork_mask_left == 4'b0) begin
              if (run_word[3:0] != 4'd15 && word_needed(run_word + 5'd1, run_end_block)) begin
                word_next  = run_word + 5'd1;
                state_next = RUN_FORK_READ;
              end else if (!run_word[4] && word_needed(5'd16, run_end_block)) begin
                word_next  = 5'd16;
                state_next = RUN_FORK_READ;
              end else begin
                issue_done = 1'b1;
              end
            end
          end
        end
      end

      default: begin
      end
    endcase
  end

  // Requests of the running command
  assign run_count_request  = run_state == RUN_COW_RELEASE || (run_state == RUN_FORK_WRITE && buffer_room);
  assign run_count_op       = (run_state == RUN_COW_RELEASE) ? RC_DECREMENT : RC_INCREMENT;
  assign run_count_page     = (run_state == RUN_COW_RELEASE) ? run_old_page : fork_page;
  assign invalidate_request = run_state == RUN_COW_INVALIDATE;

  // Close: hand the command to the drain slot
  assign finish   = (issue_done || run_state == RUN_CLOSE) && drain_free;
  assign run_load = (run_state == RUN_IDLE || finish) && next_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_state <= RUN_IDLE;
    end else if (run_load) begin
      run_state <= load_state;
    end else if (finish) begin
      run_state <= RUN_IDLE;
    end else if (issue_done) begin
      run_state <= RUN_CLOSE;
    end else begin
      run_state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (run_load) begin
      run_fork      <= next_fork;
      run_sequence  <= next_sequence;
      run_parent    <= next_parent;
      run_tag       <= next_tag;
      run_fenced    <= next_fenced;
      run_new       <= next_length == '0 && !next_fork;
      run_target    <= load_target;
      if (next_fork) begin
        run_length <= next_tokens;
      end else if (load_state == RUN_COW_POP) begin
        run_length <= next_length;
      end else begin
        run_length <= load_filled;
      end
      run_block     <= load_first_block;
      run_end_block <= load_end_block;
      run_last_page <= next_last_page;
      run_old_page  <= next_last_page;
      run_word      <= '0;
      run_mask      <= '0;
      run_park      <= 1'b0;
    end else begin
      run_length    <= length_next;
      run_block     <= block_next;
      run_last_page <= last_page_next;
      run_word      <= word_next;
      run_mask      <= mask_next;
      run_park      <= park_next;
    end
  end

  always_ff @(posedge clk) begin
    if (return_take) begin
      run_entries <= return_word;
    end
  end

  assign return_want = run_state == RUN_FORK_RETURN;
  assign return_bank = run_word[3:0] ^ run_parent[3:0];

  // Pop request for the next cycle, only with room for the page's write
  logic pop_request_next;
  logic pop_new_next;

  always_comb begin
    pop_request_next = 1'b0;
    pop_new_next     = run_new;
    if (run_load) begin
      pop_new_next = next_length == '0 && !next_fork;
      if (load_state == RUN_COW_POP) begin
        pop_request_next = 1'b1;
      end else if (load_state == RUN_ALLOCATE) begin
        pop_request_next = pending_count_next != PENDING_W'(PENDING);
      end
    end else if (!finish && !issue_done) begin
      if (state_next == RUN_COW_POP) begin
        pop_request_next = 1'b1;
      end else if (state_next == RUN_ALLOCATE) begin
        pop_request_next = block_next < run_end_block && pending_count_next != PENDING_W'(PENDING);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_request      <= 1'b0;
      pop_new_sequence <= 1'b0;
    end else begin
      pop_request      <= pop_request_next;
      pop_new_sequence <= pop_new_next;
    end
  end

  // Count requests: the running command first, then the next one's query
  assign query_request      = next_valid && next_query && !next_query_issued && !run_count_request;
  assign count_request      = run_count_request || query_request;
  assign count_request_op   = run_count_request ? run_count_op : RC_QUERY;
  assign count_request_page = run_count_request ? run_count_page : next_last_page;

  assign invalidate_request_sequence = run_sequence;

  // ==========================================================================
  // Copy command
  // ==========================================================================
  // Quarters to copy, minus one, of a partial block of 1 to 63 tokens
  logic [1:0] copy_quarters;

  assign copy_quarters = 2'((run_length[5:0] - 6'd1) >> 4);

  // Cleared asynchronously with the other handshake outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
    end else if (copy_load) begin
      copy_valid <= 1'b1;
    end else if (copy_ready) begin
      copy_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_load) begin
      copy_data.source      <= run_old_page;
      copy_data.destination <= pop_page;
      copy_data.quarters    <= copy_quarters;
    end
  end

  // ==========================================================================
  // Drain slot
  // ==========================================================================
  // A closed command waits here for its table writes and its descriptor
  // write, then completes, or parks when it was refused a page.
  logic                drain_valid;
  logic [SEQ_W-1:0]    drain_sequence;
  logic [SEQ_W-1:0]    drain_parent;
  logic                drain_fork;
  logic [TAG_W-1:0]    drain_tag;
  logic                drain_fenced;
  logic                drain_park;
  logic [47:0]         drain_descriptor;
  logic                drain_written;
  logic                drain_ready;
  logic                drain_leaving;
  logic [TOKENS_W-1:0] remaining_next;

  assign remaining_next = run_target - length_next;

  assign drain_ready   = drain_valid && drain_written && drained;
  assign drain_leaving = drain_ready && (drain_park || completion_grant);
  assign drain_free    = !drain_valid || drain_leaving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else if (finish) begin
      drain_valid <= 1'b1;
    end else if (drain_leaving) begin
      drain_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      drain_sequence <= run_sequence;
      drain_parent   <= run_parent;
      drain_fork     <= run_fork;
      drain_tag      <= run_tag;
      drain_fenced   <= run_fenced;
      drain_park     <= park_next;
      if (park_next) begin
        drain_descriptor <= {run_fenced, run_tag, remaining_next, last_page_next, length_next};
      end else begin
        drain_descriptor <= {1'b0, {TAG_W{1'b0}}, {TOKENS_W{1'b0}}, last_page_next, length_next};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || finish) begin
      drain_written <= 1'b0;
    end else if (descriptor_grant) begin
      drain_written <= 1'b1;
    end
  end

  assign descriptor_request  = drain_valid && !drain_written;
  assign descriptor_sequence = drain_sequence;
  assign descriptor_data     = drain_descriptor;

  assign completion_request = drain_ready && !drain_park;
  assign completion_tag     = drain_tag;

  assign park_valid    = drain_ready && drain_park;
  assign park_sequence = drain_sequence;
  assign fence_done    = drain_leaving && drain_fenced;

  // ==========================================================================
  // Sequences held
  // ==========================================================================
  assign busy_valid[0]    = next_valid;
  assign busy_sequence[0] = next_sequence;
  assign busy_valid[1]    = next_valid && next_fork;
  assign busy_sequence[1] = next_parent;
  assign busy_valid[2]    = run_state != RUN_IDLE;
  assign busy_sequence[2] = run_sequence;
  assign busy_valid[3]    = run_state != RUN_IDLE && run_fork;
  assign busy_sequence[3] = run_parent;
  assign busy_valid[4]    = drain_valid;
  assign busy_sequence[4] = drain_sequence;
  assign busy_valid[5]    = drain_valid && drain_fork;
  assign busy_sequence[5] = drain_parent;

  assign active = next_valid || run_state != RUN_IDLE || drain_valid;

  // ==========================================================================
  // Events
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_new_sequence <= 1'b0;
      event_copy         <= 1'b0;
      event_refused      <= 1'b0;
    end else begin
      event_new_sequence <= pop_request && pop_grant && pop_new_sequence;
      event_copy         <= copy_valid && copy_ready;
      event_refused      <= refused;
    end
  end

  no_load_while_full: assert property (@(posedge clk) disable iff (!rst_n)
    !(load_valid && next_valid && !run_load));

  pop_only_when_running: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop_request && !(run_state == RUN_ALLOCATE || run_state == RUN_COW_POP)));

endmodule
