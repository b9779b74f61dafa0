// ----------------------------------------------------------------------------
// kva_alloc.sv  Page allocator: free list and reference counts
// ----------------------------------------------------------------------------
module kva_alloc
  import kva_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  output logic                init_done,

  // Page pop
  input  logic                pop_request,
  // The A1 grant term qualifies new-sequence pops with low_free; A0 leaves it unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                pop_new_sequence,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                pop_grant,
  output logic [PAGE_W-1:0]   pop_page,
  output logic                pop_available,

  // Reference-count operations
  input  logic                count_valid,
  input  logic [1:0]          count_op,
  input  logic [PAGE_W-1:0]   count_page,
  output logic                count_ready,
  output logic                query_valid,
  output logic [7:0]          query_count,

  // Pool state
  input  logic [COUNT_W-1:0]  low_threshold,
  output logic [COUNT_W-1:0]  free_count,
  output logic                low_free,
  output logic                event_page_alloc,
  output logic                event_page_free
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int SLOTS       = 5;
  localparam int LIST_WORDS  = 512;
  localparam int LIST_SLOTS  = LIST_WORDS * SLOTS;
  localparam int LIST_W      = SLOTS * PAGE_W;
  localparam int LIST_WORD_W = 9;

  // Reset fill: pages 0 to 2047 in order end at word 409, slot 3
  localparam logic [LIST_WORD_W-1:0] FILL_TAIL_WORD = 9'd409;
  localparam logic [2:0]             FILL_TAIL_SLOT = 3'd3;

  // ==========================================================================
  // Initialization sequencer
  // ==========================================================================
  logic       init_busy;
  logic [6:0] init_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy    <= 1'b1;
      init_address <= '0;
    end else if (init_busy) begin
      init_address <= init_address + 7'd1;
      if (init_address == 7'd127) begin
        init_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Reference-count pipeline
  // ==========================================================================
  // Counts are stored as references minus one, eight per word: page[3] picks
  // the macro, page[10:4] the word and page[2:0] the byte.
  logic                count_accept;

  logic                read_valid;
  logic [1:0]          read_op;
  logic [PAGE_W-1:0]   read_page;

  logic                update_valid;
  logic [1:0]          update_op;
  logic [PAGE_W-1:0]   update_page;
  logic [7:0]          update_count;

  logic                retired_valid;
  logic [PAGE_W-1:0]   retired_page;
  logic [7:0]          retired_count;

  logic                update_zero;
  logic [7:0]          update_result;
  logic                update_write;
  logic [1:0][63:0]    count_read_data;
  logic [63:0]         read_word;
  logic [7:0]          stored_count;
  logic [7:0]          bypassed_count;

  assign count_accept = count_valid & count_ready;

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= count_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (count_accept) begin
      read_op   <= count_op;
      read_page <= count_page;
    end
  end

  // Bypass from the update stage and from the write retired last cycle,
  // which a read in the same cycle did not see
  assign read_word    = count_read_data[read_page[3]];
  assign stored_count = read_word[read_page[2:0]*8 +: 8];

  always_comb begin
    if (update_valid && update_page == read_page) begin
      bypassed_count = update_result;
    end else if (retired_valid && retired_page == read_page) begin
      bypassed_count = retired_count;
    end else begin
      bypassed_count = stored_count;
    end
  end

  // Update stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      update_op    <= read_op;
      update_page  <= read_page;
      update_count <= bypassed_count;
    end
  end

  // A0 does not saturate: an increment of 255 wraps to 0.
  assign update_zero = update_count == 8'd0;

  always_comb begin
    update_result = update_count;
    update_write  = 1'b0;
    case (update_op)
      RC_INCREMENT: begin
        update_result = update_count + 8'd1;
        update_write  = 1'b1;
      end
      RC_DECREMENT: begin
        update_result = update_zero ? 8'd0 : update_count - 8'd1;
        update_write  = !update_zero;
      end
      default: begin
        update_result = update_count;
        update_write  = 1'b0;
      end
    endcase
  end

  // Retired stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_valid <= 1'b0;
    end else begin
      retired_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      retired_page  <= update_page;
      retired_count <= update_result;
    end
  end

  assign query_valid = update_valid && update_op == RC_QUERY;
  assign query_count = update_count;

  // Count macros
  for (genvar macro = 0; macro < 2; macro++) begin : g_count
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    always_comb begin
      if (init_busy) begin
        write_enable  = 1'b1;
        write_address = init_address;
        write_data    = '0;
        write_mask    = '1;
      end else begin
        write_enable  = update_valid && update_write && update_page[3] == macro[0];
        write_address = update_page[10:4];
        write_data    = {8{update_result}};
        write_mask    = 64'hff << (update_page[2:0] * 8);
      end
    end

    kva_rf_128x64 u_count (
      .clk           (clk),
      .read_enable   (count_accept && count_page[3] == macro[0]),
      .read_address  (count_page[10:4]),
      .read_data     (count_read_data[macro]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  assign count_ready = init_done;

  // ==========================================================================
  // Free list pointers
  // ==========================================================================
  // Head and tail are (word, slot) pairs over 512 words of five slots. Word w
  // is in macro w mod 4 at address w / 4.
  logic [LIST_WORD_W-1:0] head_word;
  logic [2:0]             head_slot;
  logic [LIST_WORD_W-1:0] tail_word;
  logic [2:0]             tail_slot;

  logic                   pop;
  logic                   head_leaves;
  logic [LIST_WORD_W-1:0] head_word_next;
  logic [2:0]             head_slot_next;
  logic [LIST_WORD_W-1:0] tail_word_pushed;
  logic [2:0]             tail_slot_pushed;

  assign pop_grant = pop_request & pop_available;
  assign pop       = pop_grant;

  assign head_leaves = pop && head_slot == 3'd4;

  always_comb begin
    head_word_next = head_word;
    head_slot_next = head_slot;
    if (pop) begin
      if (head_leaves) begin
        head_word_next = head_word + 9'd1;
        head_slot_next = 3'd0;
      end else begin
        head_slot_next = head_slot + 3'd1;
      end
    end
  end

  always_comb begin
    if (tail_slot == 3'd4) begin
      tail_word_pushed = tail_word + 9'd1;
      tail_slot_pushed = 3'd0;
    end else begin
      tail_word_pushed = tail_word;
      tail_slot_pushed = tail_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_word <= '0;
      head_slot <= '0;
    end else begin
      head_word <= head_word_next;
      head_slot <= head_slot_next;
    end
  end

  // ==========================================================================
  // Push and the late zero test
  // ==========================================================================
  // A release frees its page when the registered count is zero. That test
  // arrives late, so every state it touches is computed for both outcomes and
  // selected by it last (cofactoring around a late input, as in ForTER: A
  // Forward Error Correction Scheme for Timing Error Resilience, section 4).
  // The grant term stays off this path.
  logic                   push_candidate;
  logic                   release_zero;
  logic [PAGE_W-1:0]      push_page;

  assign push_candidate = update_valid && update_op == RC_DECREMENT;
  assign release_zero   = update_zero;
  assign push_page      = update_page;

  // Tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_word <= FILL_TAIL_WORD;
      tail_slot <= FILL_TAIL_SLOT;
    end else if (push_candidate && release_zero) begin
      tail_word <= tail_word_pushed;
      tail_slot <= tail_slot_pushed;
    end
  end

  // Free count and low flag, both cofactors precomputed from registers
  logic [COUNT_W-1:0] count_less;
  logic [COUNT_W-1:0] count_more;
  logic               low_less;
  logic               low_same;
  logic               low_more;
  logic [COUNT_W-1:0] free_count_held;
  logic [COUNT_W-1:0] free_count_pushed;
  logic               low_free_held;
  logic               low_free_pushed;

  assign count_less = free_count - 12'd1;
  assign count_more = free_count + 12'd1;
  assign low_less   = count_less < low_threshold;
  assign low_same   = free_count < low_threshold;
  assign low_more   = count_more < low_threshold;

  assign free_count_held   = pop ? count_less : free_count;
  assign free_count_pushed = pop ? free_count : count_more;
  assign low_free_held     = pop ? low_less : low_same;
  assign low_free_pushed   = pop ? low_same : low_more;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= COUNT_W'(PAGES);
      low_free   <= 1'b0;
    end else if (push_candidate && release_zero) begin
      free_count <= free_count_pushed;
      low_free   <= low_free_pushed;
    end else begin
      free_count <= free_count_held;
      low_free   <= low_free_held;
    end
  end

  // ==========================================================================
  // Read-ahead buffer
  // ==========================================================================
  // Entry e holds whichever of the head word and the next word has parity e.
  // A push into either word is forwarded into its entry. A slot pushed while
  // the entry's read is in flight is marked, so the older read data does not
  // overwrite it.
  logic [1:0][LIST_W-1:0] entry_data;
  logic [1:0]             entry_loaded;
  logic [1:0][SLOTS-1:0]  entry_forwarded;

  logic                   fill_valid;
  logic                   fill_entry;
  logic [1:0]             fill_macro;
  logic                   fill_issue;
  logic                   fill_issue_entry;
  logic [LIST_WORD_W-1:0] fill_word;
  logic [3:0][63:0]       list_read_data;
  logic [LIST_W-1:0]      fill_data;

  logic [LIST_WORD_W-1:0] tail_distance;
  logic                   push_forward;
  logic [1:0]             entry_capture;
  logic [1:0]             entry_push;
  logic [1:0]             entry_retarget;
  logic [1:0]             entry_loaded_next;
  logic                   head_entry_next;

  assign tail_distance = tail_word - head_word;
  assign push_forward  = tail_distance == 9'd0 || tail_distance == 9'd1;

  // Refill: the head entry first
  always_comb begin
    fill_issue       = 1'b0;
    fill_issue_entry = head_word[0];
    if (!init_busy) begin
      if (!entry_loaded[head_word[0]] && !(fill_valid && fill_entry == head_word[0])) begin
        fill_issue       = 1'b1;
        fill_issue_entry = head_word[0];
      end else if (!entry_loaded[!head_word[0]] && !(fill_valid && fill_entry != head_word[0])) begin
        fill_issue       = 1'b1;
        fill_issue_entry = !head_word[0];
      end
    end
  end

  assign fill_word = (fill_issue_entry == head_word[0]) ? head_word : head_word + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_issue) begin
      fill_entry <= fill_issue_entry;
      fill_macro <= fill_word[1:0];
    end
  end

  assign fill_data = list_read_data[fill_macro][LIST_W-1:0];

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic              gated_clk;
    logic [LIST_W-1:0] data_held;
    logic [LIST_W-1:0] data_pushed;

    assign entry_capture[entry]  = fill_valid && fill_entry == entry[0];
    assign entry_push[entry]     = push_candidate && push_forward && tail_word[0] == entry[0];
    assign entry_retarget[entry] = head_leaves && head_word[0] == entry[0];

    // Read data merged under forwarded slots
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      always_comb begin
        if (entry_capture[entry] && !entry_forwarded[entry][slot]) begin
          data_held[slot*PAGE_W +: PAGE_W] = fill_data[slot*PAGE_W +: PAGE_W];
        end else begin
          data_held[slot*PAGE_W +: PAGE_W] = entry_data[entry][slot*PAGE_W +: PAGE_W];
        end

        if (entry_push[entry] && tail_slot == slot) begin
          data_pushed[slot*PAGE_W +: PAGE_W] = push_page;
        end else begin
          data_pushed[slot*PAGE_W +: PAGE_W] = data_held[slot*PAGE_W +: PAGE_W];
        end
      end
    end

    kva_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_capture[entry] | entry_push[entry]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [LIST_W-1:0] data;

    always_ff @(posedge gated_clk) begin
      data <= release_zero ? data_pushed : data_held;
    end

    assign entry_data[entry] = data;

    always_ff @(posedge clk) begin
      if (!rst_n || entry_retarget[entry]) begin
        entry_forwarded[entry] <= '0;
      end else if (entry_push[entry] && release_zero) begin
        entry_forwarded[entry] <= entry_forwarded[entry] | (SLOTS'(1) << tail_slot);
      end
    end

    assign entry_loaded_next[entry] = (entry_loaded[entry] & !entry_retarget[entry]) | entry_capture[entry];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_loaded[entry] <= 1'b0;
      end else begin
        entry_loaded[entry] <= entry_loaded_next[entry];
      end
    end
  end

  assign pop_page = entry_data[head_word[0]][head_slot*PAGE_W +: PAGE_W];

  // Availability, both cofactors: a pushed page is held by construction
  logic available_held;
  logic available_pushed;

  assign head_entry_next  = head_word_next[0];
  assign available_pushed = entry_loaded_next[head_entry_next];
  assign available_held   = entry_loaded_next[head_entry_next] && free_count_held != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_available <= 1'b0;
    end else if (push_candidate && release_zero) begin
      pop_available <= available_pushed;
    end else begin
      pop_available <= available_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else if (!init_busy && &entry_loaded) begin
      init_done <= 1'b1;
    end
  end

  // ==========================================================================
  // Free-list macros
  // ==========================================================================
  for (genvar macro = 0; macro < 4; macro++) begin : g_list
    logic        read_enable;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic [LIST_W-1:0] fill_pages;

    // Reset fill of word 4a+m: pages 20a + 5m + k
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_fill
      assign fill_pages[slot*PAGE_W +: PAGE_W] =
          PAGE_W'({init_address, 4'b0}) + PAGE_W'({init_address, 2'b0}) + PAGE_W'(5 * macro + slot);
    end

    always_comb begin
      if (init_busy) begin
        write_enable  = 1'b1;
        write_address = init_address;
        write_data    = {9'b0, fill_pages};
        write_mask    = '1;
      end else begin
        write_enable  = push_candidate && release_zero && tail_word[1:0] == macro[1:0];
        write_address = tail_word[8:2];
        write_data    = {9'b0, {SLOTS{push_page}}};
        write_mask    = 64'(11'h7ff) << (tail_slot * PAGE_W);
      end
    end

    assign read_enable = fill_issue && fill_word[1:0] == macro[1:0];

    kva_rf_128x64 u_list (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (fill_word[8:2]),
      .read_data     (list_read_data[macro]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_page_alloc <= 1'b0;
      event_page_free  <= 1'b0;
    end else begin
      event_page_alloc <= pop;
      event_page_free  <= push_candidate && release_zero;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  function automatic int list_index(input logic [LIST_WORD_W-1:0] word, input logic [2:0] slot);
    return int'(word) * SLOTS + int'(slot);
  endfunction

  free_count_matches_list: assert property (@(posedge clk) disable iff (!rst_n)
    int'(free_count) == (list_index(tail_word, tail_slot) - list_index(head_word, head_slot) + LIST_SLOTS) % LIST_SLOTS);

  no_push_into_full_list: assert property (@(posedge clk) disable iff (!rst_n)
    !(push_candidate && release_zero && free_count == COUNT_W'(PAGES)));

  no_pop_from_empty_list: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && free_count == '0));

  no_pop_before_init: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && !init_done));

endmodule
