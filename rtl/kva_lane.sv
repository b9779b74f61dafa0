// ----------------------------------------------------------------------------
// kva_lane.sv  Gather lane: cache, dispatch and response FIFO
// ----------------------------------------------------------------------------
module kva_lane
  import kva_pkg::*;
#(
  parameter int CACHE_ENTRIES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       open_ports,

  // Gather port
  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [21:0]                req_data,
  output logic                       rsp_valid,
  input  logic                       rsp_ready,
  output logic [19:0]                rsp_data,

  // Bank array
  output logic                       dispatch_valid,
  output logic [BANK_W-1:0]          dispatch_bank,
  output logic [WORD_W-1:0]          dispatch_word,
  output logic [1:0]                 dispatch_entry,
  input  logic                       dispatch_grant,
  input  logic [BANKS-1:0][PAGE_W:0] bank_entry,

  // Cache invalidate
  input  logic                       invalidate_valid,
  input  logic [SEQ_W-1:0]           invalidate_sequence,

  // Events
  output logic                       event_translation,
  output logic                       event_hit,
  output logic                       event_fault
);

  // CACHE_ENTRIES is 4 to 16
  localparam int VICTIM_W    = (CACHE_ENTRIES > 8) ? 4 : (CACHE_ENTRIES > 4) ? 3 : 2;
  localparam int FIFO_SLOTS  = 8;
  localparam int STORE_DEPTH = FIFO_SLOTS - 1;
  localparam int POINTER_W   = 3;

  typedef struct packed {
    logic [SEQ_W-1:0]   sequence_id;
    logic [BLOCK_W-1:0] block;
  } cache_key_t;

  typedef struct packed {
    logic        hit;
    gather_rsp_t response;
  } fifo_entry_t;

  // ==========================================================================
  // Stall
  // ==========================================================================
  // A miss that loses arbitration holds the dispatch register, and the
  // stages behind it hold with it. The grant arrives late in the cycle.
  logic hold;

  assign hold = dispatch_valid & !dispatch_grant;

  // ==========================================================================
  // E0 accept: skid and input registers
  // ==========================================================================
  gather_req_t request;
  logic        request_taken;
  logic        skid_valid;
  logic        skid_valid_next;
  gather_req_t skid_request;
  logic        accept_valid;
  gather_req_t accept_request;

  assign request       = gather_req_t'(req_data);
  assign request_taken = req_valid & req_ready;

  // A request taken while the lane stalls waits in the skid register, and
  // req_ready falls until it has moved on.
  assign skid_valid_next = hold & (skid_valid | request_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (hold && request_taken) begin
      skid_request <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else if (!hold) begin
      accept_valid <= skid_valid | request_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      accept_request <= skid_valid ? skid_request : request;
    end
  end

  // ==========================================================================
  // Response slot reservation
  // ==========================================================================
  // A slot is taken at the request handshake and given back one cycle after
  // the response handshake, so a lane never owes more responses than the
  // FIFO holds.
  logic [3:0] reserved;
  logic [3:0] reserved_next;

  assign reserved_next = reserved + 4'(request_taken) - 4'(event_translation);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= open_ports & (reserved_next < 4'(FIFO_SLOTS)) & !skid_valid_next;
    end
  end

  // ==========================================================================
  // Cache storage
  // ==========================================================================
  logic [CACHE_ENTRIES-1:0]              cache_valid;
  cache_key_t [CACHE_ENTRIES-1:0]        cache_key;
  logic [CACHE_ENTRIES-1:0][PAGE_W-1:0]  cache_page;
  logic [CACHE_ENTRIES-1:0]              cache_write;
  logic [CACHE_ENTRIES-1:0]              cache_dropped;
  logic [CACHE_ENTRIES-1:0]              cache_clk;
  cache_key_t                            fill_key;
  logic [PAGE_W-1:0]                     fill_page;

  for (genvar index = 0; index < CACHE_ENTRIES; index++) begin : g_cache
    assign cache_dropped[index] = invalidate_valid & (cache_key[index].sequence_id == invalidate_sequence);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cache_valid[index] <= 1'b0;
      end else begin
        cache_valid[index] <= cache_write[index] | (cache_valid[index] & !cache_dropped[index]);
      end
    end

    kva_clock_gate u_cache_gate (
      .clk         (clk),
      .enable      (cache_write[index]),
      .test_enable (scan_en),
      .gated_clk   (cache_clk[index])
    );

    cache_key_t        key;
    logic [PAGE_W-1:0] page;

    always_ff @(posedge cache_clk[index]) begin
      key  <= fill_key;
      page <= fill_page;
    end

    assign cache_key[index]  = key;
    assign cache_page[index] = page;
  end

  // ==========================================================================
  // E1 lookup: cache compare and bank hash
  // ==========================================================================
  cache_key_t               accept_key;
  logic [CACHE_ENTRIES-1:0] lookup_match;
  logic [PAGE_W-1:0]        lookup_match_page;

  assign accept_key = {accept_request.sequence_id, accept_request.block};

  // At most one entry holds a key, so the page select is a plain AND-OR
  always_comb begin
    lookup_match_page = '0;
    for (int index = 0; index < CACHE_ENTRIES; index++) begin
      lookup_match[index] = cache_valid[index] & (cache_key[index] == accept_key);
      lookup_match_page  |= cache_page[index] & {PAGE_W{lookup_match[index]}};
    end
  end

  logic               lookup_valid;
  logic               lookup_hit;
  logic               lookup_fillable;
  logic [PAGE_W-1:0]  lookup_page;
  logic [BANK_W-1:0]  lookup_bank;
  cache_key_t         lookup_key;
  logic [TAG_W-1:0]   lookup_tag;
  logic               lookup_dropped;
  logic               accept_dropped;

  assign accept_dropped = invalidate_valid & (accept_request.sequence_id == invalidate_sequence);
  assign lookup_dropped = invalidate_valid & (lookup_key.sequence_id == invalidate_sequence);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (!hold) begin
      lookup_valid <= accept_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      lookup_hit      <= |lookup_match;
      lookup_fillable <= !accept_dropped;
      lookup_page     <= lookup_match_page;
      lookup_bank     <= bank_of(accept_request.sequence_id, accept_request.block);
      lookup_key      <= accept_key;
      lookup_tag      <= accept_request.tag;
    end else if (lookup_dropped) begin
      lookup_fillable <= 1'b0;
    end
  end

  // ==========================================================================
  // E2 dispatch register
  // ==========================================================================
  logic               dispatch_full;
  logic               dispatch_hit;
  logic               dispatch_fillable;
  logic [PAGE_W-1:0]  dispatch_page;
  cache_key_t         dispatch_key;
  logic [TAG_W-1:0]   dispatch_tag;
  logic               dispatch_dropped;

  assign dispatch_dropped = invalidate_valid & (dispatch_key.sequence_id == invalidate_sequence);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_full  <= 1'b0;
      dispatch_valid <= 1'b0;
    end else if (!hold) begin
      dispatch_full  <= lookup_valid;
      dispatch_valid <= lookup_valid & !lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      dispatch_hit      <= lookup_hit;
      dispatch_fillable <= lookup_fillable & !lookup_dropped;
      dispatch_page     <= lookup_page;
      dispatch_bank     <= lookup_bank;
      dispatch_key      <= lookup_key;
      dispatch_tag      <= lookup_tag;
    end else if (dispatch_dropped) begin
      dispatch_fillable <= 1'b0;
    end
  end

  assign dispatch_word  = word_of(dispatch_key.sequence_id, dispatch_key.block);
  assign dispatch_entry = entry_of(dispatch_key.block);

  // ==========================================================================
  // E3 granted and E4 read tracking
  // ==========================================================================
  logic               granted_valid;
  logic               granted_hit;
  logic               granted_fillable;
  logic [PAGE_W-1:0]  granted_page;
  logic [BANK_W-1:0]  granted_bank;
  cache_key_t         granted_key;
  logic [TAG_W-1:0]   granted_tag;
  logic               granted_dropped;

  assign granted_dropped = invalidate_valid & (granted_key.sequence_id == invalidate_sequence);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_valid <= 1'b0;
    end else begin
      granted_valid <= dispatch_full & !hold;
    end
  end

  always_ff @(posedge clk) begin
    granted_hit      <= dispatch_hit;
    granted_fillable <= dispatch_fillable & !dispatch_dropped;
    granted_page     <= dispatch_page;
    granted_bank     <= dispatch_bank;
    granted_key      <= dispatch_key;
    granted_tag      <= dispatch_tag;
  end

  logic               read_valid;
  logic               read_hit;
  logic               read_fillable;
  logic [PAGE_W-1:0]  read_page;
  logic [BANK_W-1:0]  read_bank;
  cache_key_t         read_key;
  logic [TAG_W-1:0]   read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= granted_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_hit      <= granted_hit;
    read_fillable <= granted_fillable & !granted_dropped;
    read_page     <= granted_page;
    read_bank     <= granted_bank;
    read_key      <= granted_key;
    read_tag      <= granted_tag;
  end

  // ==========================================================================
  // E5 return: bank select, hit merge and cache fill
  // ==========================================================================
  logic [PAGE_W:0]   returned;
  logic              returned_valid;
  logic [PAGE_W-1:0] returned_page;
  fifo_entry_t       response;

  // A page of an invalid entry is forced to 0 for the fault response
  assign returned       = bank_entry[read_bank];
  assign returned_valid = returned[PAGE_W];
  assign returned_page  = returned[PAGE_W-1:0] & {PAGE_W{returned_valid}};

  always_comb begin
    response.hit            = read_hit;
    response.response.tag   = read_tag;
    response.response.fault = !read_hit & !returned_valid;
    response.response.page  = read_hit ? read_page : returned_page;
  end

  // The fill overwrites an entry that already holds the key, else the
  // round-robin victim. Two misses of one block can then never leave two
  // entries with different pages behind a copy-on-write.
  logic [CACHE_ENTRIES-1:0] fill_match;
  logic [CACHE_ENTRIES-1:0] fill_target;
  logic [VICTIM_W-1:0]      victim;
  logic                     fill_allowed;
  logic                     fill;

  always_comb begin
    for (int index = 0; index < CACHE_ENTRIES; index++) begin
      fill_match[index] = cache_valid[index] & (cache_key[index] == read_key);
    end
  end

  always_comb begin
    fill_target = fill_match;
    if (fill_match == '0) begin
      fill_target         = '0;
      fill_target[victim] = 1'b1;
    end
  end

  // An invalidate in the same cycle wins over the fill
  assign fill_allowed = read_valid & !read_hit & read_fillable
                      & !(invalidate_valid & (read_key.sequence_id == invalidate_sequence));
  assign fill         = fill_allowed & returned_valid;
  assign cache_write  = fill_target & {CACHE_ENTRIES{fill}};
  assign fill_key     = read_key;
  assign fill_page    = returned_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= '0;
    end else if (fill && fill_match == '0) begin
      victim <= (victim == VICTIM_W'(CACHE_ENTRIES - 1)) ? '0 : victim + 1'b1;
    end
  end

  // ==========================================================================
  // Response FIFO
  // ==========================================================================
  // The head register drives the port and the storage behind it holds the
  // other seven responses that a lane can owe.
  fifo_entry_t                   head;
  fifo_entry_t [STORE_DEPTH-1:0] store;
  logic [STORE_DEPTH-1:0]        store_clk;
  logic [STORE_DEPTH-1:0]        store_write;
  logic [POINTER_W-1:0]          store_read_pointer;
  logic [POINTER_W-1:0]          store_write_pointer;
  logic [POINTER_W-1:0]          store_count;
  logic                          store_empty;
  logic                          pop;
  logic                          head_free;
  logic                          store_push;
  logic                          store_pull;

  assign pop         = rsp_valid & rsp_ready;
  assign head_free   = !rsp_valid | pop;
  assign store_empty = (store_count == '0);
  assign store_pull  = head_free & !store_empty;
  assign store_push  = read_valid & !(head_free & store_empty);

  for (genvar index = 0; index < STORE_DEPTH; index++) begin : g_store
    assign store_write[index] = store_push & (store_write_pointer == POINTER_W'(index));

    kva_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_write[index]),
      .test_enable (scan_en),
      .gated_clk   (store_clk[index])
    );

    fifo_entry_t held;

    always_ff @(posedge store_clk[index]) begin
      held <= response;
    end

    assign store[index] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_read_pointer  <= '0;
      store_write_pointer <= '0;
      store_count         <= '0;
    end else begin
      if (store_pull) begin
        store_read_pointer <= (store_read_pointer == POINTER_W'(STORE_DEPTH - 1)) ? '0 : store_read_pointer + 1'b1;
      end
      if (store_push) begin
        store_write_pointer <= (store_write_pointer == POINTER_W'(STORE_DEPTH - 1)) ? '0 : store_write_pointer + 1'b1;
      end
      store_count <= store_count + POINTER_W'(store_push) - POINTER_W'(store_pull);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (head_free) begin
      rsp_valid <= !store_empty | read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= store_empty ? response : store[store_read_pointer];
    end
  end

  assign rsp_data = head.response;

  // ==========================================================================
  // Events
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_translation <= 1'b0;
      event_hit         <= 1'b0;
      event_fault       <= 1'b0;
    end else begin
      event_translation <= pop;
      event_hit         <= pop & head.hit;
      event_fault       <= pop & head.response.fault;
    end
  end

endmodule
