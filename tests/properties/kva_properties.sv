// ----------------------------------------------------------------------------
// kva_properties.sv  Internal checks bound into the bench
// ----------------------------------------------------------------------------

// ============================================================================
// Free-list read-ahead entries
// ============================================================================
// A read-ahead entry must hold its free-list word as if every write took
// effect before a read at the same edge, whichever edge the macro writes on.
// The shadow list takes the macro write pins at the falling edge, and the
// entries are compared with it there, when both show the state after the
// last rising edge.
module kva_alloc_properties (
  input logic             clk,
  input logic             rst_n,
  input logic [3:0]       list_write,
  input logic [3:0][6:0]  list_address,
  input logic [3:0][63:0] list_data,
  input logic [3:0][63:0] list_mask,
  input logic             fill_issue,
  input logic             fill_issue_entry,
  input logic [8:0]       fill_word,
  input logic [8:0]       head_word,
  input logic [2:0]       tail_slot,
  input logic [1:0]       entry_loaded,
  input logic [1:0][4:0]  entry_forwarded,
  input logic [1:0][54:0] entry_data
);

  logic [54:0] shadow[512];
  bit          forward_owed;
  bit          forward_entry;
  logic [2:0]  forward_slot;

  initial forward_owed = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      forward_owed = 0;
    end
    else begin
      // Push in the cycle of the read
      if (forward_owed && !entry_forwarded[forward_entry][forward_slot])
        $error("free list: slot %0d pushed while its word was read is not marked forwarded in entry %0d",
               forward_slot, forward_entry);
      forward_owed = 0;

      // Entries against the shadow list
      for (int entry = 0; entry < 2; entry++) begin
        automatic logic [8:0] word = (head_word[0] == entry[0]) ? head_word : head_word + 9'd1;
        if (entry_loaded[entry] && entry_data[entry] !== shadow[word])
          $error("free list: read-ahead entry %0d holds %h, word %0d holds %h", entry, entry_data[entry], word,
                 shadow[word]);
      end

      // Read of a word written at the same edge
      for (int macro = 0; macro < 4; macro++) begin
        if (fill_issue && list_write[macro] && {list_address[macro], 2'(macro)} == fill_word) begin
          forward_owed  = 1;
          forward_entry = fill_issue_entry;
          forward_slot  = tail_slot;
        end
      end
    end

    // Writes of the coming edge
    for (int macro = 0; macro < 4; macro++) begin
      if (list_write[macro]) begin
        automatic int word = {list_address[macro], 2'(macro)};
        shadow[word] = (list_data[macro][54:0] & list_mask[macro][54:0]) | (shadow[word] & ~list_mask[macro][54:0]);
      end
    end
  end

endmodule

bind kva_alloc kva_alloc_properties u_alloc_properties (
  .clk              (clk),
  .rst_n            (rst_n),
  .list_write       ({g_list[3].write_enable, g_list[2].write_enable, g_list[1].write_enable, g_list[0].write_enable}),
  .list_address     ({g_list[3].write_address, g_list[2].write_address, g_list[1].write_address, g_list[0].write_address}),
  .list_data        ({g_list[3].write_data, g_list[2].write_data, g_list[1].write_data, g_list[0].write_data}),
  .list_mask        ({g_list[3].write_mask, g_list[2].write_mask, g_list[1].write_mask, g_list[0].write_mask}),
  .fill_issue       (fill_issue),
  .fill_issue_entry (fill_issue_entry),
  .fill_word        (fill_word),
  .head_word        (head_word),
  .tail_slot        (tail_slot),
  .entry_loaded     (entry_loaded),
  .entry_forwarded  (entry_forwarded),
  .entry_data       (entry_data)
);

// ============================================================================
// Invalid table entries
// ============================================================================
// Lane response and cache fill
module kva_lane_properties (
  input logic        clk,
  input logic        rst_n,
  input logic        read_valid,
  input logic        read_hit,
  input logic        returned_valid,
  input logic [10:0] response_page,
  input logic        fill
);

  invalid_entry_page_masked: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_valid && !read_hit && !returned_valid && response_page != '0));

  invalid_entry_not_cached: assert property (@(posedge clk) disable iff (!rst_n)
    !(fill && !returned_valid));

endmodule

bind kva_lane kva_lane_properties u_lane_properties (
  .clk            (clk),
  .rst_n          (rst_n),
  .read_valid     (read_valid),
  .read_hit       (read_hit),
  .returned_valid (returned_valid),
  .response_page  (response.response.page),
  .fill           (fill)
);

// Release walk decrements
module kva_release_properties (
  input logic        clk,
  input logic        rst_n,
  input logic        take_valid,
  input logic [63:0] return_word,
  input logic        count_request,
  input logic        count_grant,
  input logic [10:0] count_request_page
);

  int owed[int];

  // Each decrement must name the page of a valid entry in a taken word
  always @(negedge clk) begin
    if (!rst_n) begin
      owed.delete();
    end
    else begin
      if (take_valid) begin
        for (int entry = 0; entry < 4; entry++)
          if (return_word[16*entry + 15]) owed[int'(return_word[16*entry +: 11])]++;
      end
      if (count_request && count_grant) begin
        if (!owed.exists(int'(count_request_page)))
          $error("release walk: decrement of page %0d, which no valid entry of a taken word holds", count_request_page);
        else if (--owed[int'(count_request_page)] == 0)
          owed.delete(int'(count_request_page));
      end
    end
  end

endmodule

bind kva_seq_cmd_release kva_release_properties u_release_properties (
  .clk                (clk),
  .rst_n              (rst_n),
  .take_valid         (take_valid),
  .return_word        (return_word),
  .count_request      (count_request),
  .count_grant        (count_grant),
  .count_request_page (count_request_page)
);

// Fork copies
module kva_grow_properties (
  input logic        clk,
  input logic        rst_n,
  input logic        fork_write,
  input logic [15:0] parent_entry
);

  fork_copies_valid_entry: assert property (@(posedge clk) disable iff (!rst_n)
    !(fork_write && !parent_entry[15]));

endmodule

bind kva_seq_cmd_grow kva_grow_properties u_grow_properties (
  .clk          (clk),
  .rst_n        (rst_n),
  .fork_write   (run_state == RUN_FORK_WRITE && enqueue),
  .parent_entry (run_entries[fork_entry])
);

// ============================================================================
// Reset synchronizers
// ============================================================================
// The synchronized reset falls only through the second flop's set pin, while
// the pin is low, and never at a clock edge. The timing constraints cut the
// clocked fall of the second flop on this ground.
module kva_sync_properties (
  input logic arst_n,
  input logic second_qn
);

  always @(negedge second_qn) begin
    if (arst_n !== 1'b0)
      $error("reset synchronizer: the synchronized reset fell with the reset pin at %b", arst_n);
  end

endmodule

bind kva_sync kva_sync_properties u_sync_properties (
  .arst_n    (arst_n),
  .second_qn (second_qn)
);
