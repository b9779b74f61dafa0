// ----------------------------------------------------------------------------
// kva_seq_cmd.sv  Sequence-command unit: dispatch, engines and ports
// ----------------------------------------------------------------------------
module kva_seq_cmd
  import kva_pkg::*;
(
  input  logic                         clk,
  // The handshake outputs clear asynchronously, every other flop synchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic                         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                         scan_en,
  output logic                         init_done,
  input  logic                         open_ports,

  // Sequence command and completion
  input  logic                         cmd_valid,
  output logic                         cmd_ready,
  input  logic [39:0]                  cmd_data,
  output logic                         cpl_valid,
  input  logic                         cpl_ready,
  output logic [15:0]                  cpl_data,

  // Copy command
  output logic                         copy_valid,
  input  logic                         copy_ready,
  output logic [23:0]                  copy_data,

  // Bank channels
  output logic [1:0]                   bank_cmd_valid,
  output logic [1:0][BANK_W-1:0]       bank_cmd_bank,
  output bank_cmd_t [1:0]              bank_cmd,
  input  logic [1:0][BANKS-1:0]        bank_cmd_ready,
  input  logic [BANKS-1:0]             bank_ret_valid,
  input  logic [BANKS-1:0]             bank_ret_channel,
  input  logic [BANKS-1:0][63:0]       bank_ret_data,
  output logic [BANKS-1:0]             bank_ret_take,
  input  logic [1:0][BANKS-1:0]        bank_done,

  // Cache invalidate
  output logic                         invalidate_valid,
  output logic [SEQ_W-1:0]             invalidate_sequence,

  // Allocator
  output logic                         pop_request,
  output logic                         pop_new_sequence,
  input  logic                         pop_grant,
  input  logic [PAGE_W-1:0]            pop_page,
  input  logic                         pop_available,
  output logic                         count_valid,
  output logic [1:0]                   count_op,
  output logic [PAGE_W-1:0]            count_page,
  input  logic                         count_ready,
  input  logic                         query_valid,
  input  logic [7:0]                   query_count,
  // Only the free level, free_count / 64, is reported
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COUNT_W-1:0]           free_count,
  /* verilator lint_on UNUSEDSIGNAL */

  // Events
  output logic                         event_new_sequence,
  output logic                         event_copy,
  output logic                         event_refused,
  output logic                         event_command
);

  // ==========================================================================
  // Descriptor
  // ==========================================================================
  // One word per sequence. The parked fields hold a command refused a page.
  typedef struct packed {
    logic                fence;
    logic [TAG_W-1:0]    tag;
    logic [TOKENS_W-1:0] remaining;
    logic [PAGE_W-1:0]   last_page;
    logic [TOKENS_W-1:0] length;
  } descriptor_t;

  localparam int NAMES = 12;
  localparam logic [TOKENS_W:0] MAX_LENGTH = (TOKENS_W + 1)'(BLOCKS * TOKENS_PER_PAGE);

  // ==========================================================================
  // Initialization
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= !init_busy;
    end
  end

  // ==========================================================================
  // Shared state
  // ==========================================================================
  logic                        fence_active;
  logic                        in_flight;
  logic [NAMES-1:0]            busy_valid;
  logic [NAMES-1:0][SEQ_W-1:0] busy_sequence;
  logic                        grow_room;
  logic                        release_room;

  logic                        grow_next_valid;
  logic                        grow_active;
  logic                        release_next_valid;
  logic                        release_active;

  logic [SEQUENCES-1:0]        parked;

  logic                        result_valid;
  logic [TAG_W-1:0]            result_tag;
  logic [2:0]                  result_status;
  logic                        result_fenced;
  logic                        result_first;
  logic                        result_grant;

  // ==========================================================================
  // Command queue
  // ==========================================================================
  seq_cmd_t [CMD_QUEUE_DEPTH-1:0] entry;
  logic                           pick_valid;
  logic [1:0]                     pick_index;
  logic                           fence_pending;
  logic                           lookup_valid;
  logic                           lookup_retry;
  logic [1:0]                     lookup_index;
  logic [SEQ_W-1:0]               lookup_retry_sequence;
  logic                           lookup_advance;

  kva_seq_cmd_queue #(
    .NAMES (NAMES)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .open_ports    (open_ports),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (seq_cmd_t'(cmd_data)),
    .entry         (entry),
    .busy_valid    (busy_valid),
    .busy_sequence (busy_sequence),
    .fence_active  (fence_active),
    .in_flight     (in_flight),
    .grow_room     (grow_room),
    .release_room  (release_room),
    .exclude_valid (lookup_valid && !lookup_retry),
    .exclude_index (lookup_index),
    .pick_valid    (pick_valid),
    .pick_index    (pick_index),
    .fence_pending (fence_pending),
    .remove_valid  (lookup_advance && !lookup_retry),
    .remove_index  (lookup_index)
  );

  // ==========================================================================
  // Lookup stage
  // ==========================================================================
  // Holds the pick and reads its descriptor. A command stays in the queue
  // until it moves on, and the pick is made afresh every cycle, so a command
  // whose engine is full does not hold back the other engine's commands.
  seq_cmd_t         lookup_entry;
  logic             lookup_grow;
  logic             lookup_release;
  logic [SEQ_W-1:0] lookup_sequence;
  logic             lookup_room;
  logic             retry_launch;
  logic [SEQ_W-1:0] retry_scan;
  logic             check_valid;
  logic             check_retry;
  logic             check_grow;
  logic             check_release;
  logic             check_through;
  logic             check_leaving;
  logic             check_free;

  assign lookup_entry    = entry[lookup_index];
  assign lookup_grow     = lookup_retry || lookup_entry.opcode == OP_APPEND || lookup_entry.opcode == OP_FORK;
  assign lookup_release  = !lookup_retry && lookup_entry.opcode == OP_RELEASE;
  assign lookup_sequence = lookup_retry ? lookup_retry_sequence : lookup_entry.sequence_id;

  assign grow_room    = !grow_next_valid && !(check_valid && check_grow);
  assign release_room = !release_next_valid && !(check_valid && check_release);

  always_comb begin
    if (lookup_grow) begin
      lookup_room = grow_room;
    end else if (lookup_release) begin
      lookup_room = release_room;
    end else begin
      lookup_room = 1'b1;
    end
  end

  // A retry in the check stage may set the fence, so nothing follows it
  // until it has left, and the stage's retry hold needs no term here.
  assign check_free     = !check_valid || check_through;
  assign lookup_advance = lookup_valid && check_free && lookup_room
                       && !(check_valid && check_retry) && !fence_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_retry <= 1'b0;
    end else begin
      lookup_valid <= pick_valid || retry_launch;
      lookup_retry <= !pick_valid && retry_launch;
    end
  end

  always_ff @(posedge clk) begin
    lookup_index          <= pick_index;
    lookup_retry_sequence <= retry_scan;
  end

  // ==========================================================================
  // Parked commands and retry
  // ==========================================================================
  // A parked command is retried when no queued command can go and a page is
  // ready, scanning the sequences in turn.
  logic             park_valid;
  logic [SEQ_W-1:0] park_sequence;
  logic             parked_clear;
  logic             parked_scan;

  assign parked_scan  = parked[retry_scan];
  assign retry_launch = !pick_valid && parked_scan && pop_available
                     && !fence_active && !fence_pending
                     && !lookup_valid && !check_valid && !grow_next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_scan <= '0;
    end else if (!parked_scan || retry_launch) begin
      retry_scan <= retry_scan + 7'd1;
    end
  end

  // ==========================================================================
  // Check stage
  // ==========================================================================
  logic [2:0]          check_opcode;
  logic [SEQ_W-1:0]    check_sequence;
  logic [SEQ_W-1:0]    check_parent;
  logic [TOKENS_W-1:0] check_tokens;
  logic [TAG_W-1:0]    check_tag;
  logic                check_fence;
  logic                check_fork;
  logic                check_phase;
  logic                check_child_used;
  logic                check_final;
  logic                retry_wait;

  logic                descriptor_read_enable;
  logic [SEQ_W-1:0]    descriptor_read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]         descriptor_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  descriptor_t         descriptor;

  logic                result_cpl_free;

  assign check_fork    = !check_retry && check_opcode == OP_FORK;
  assign check_grow    = check_retry || check_opcode == OP_APPEND || check_fork;
  assign check_release = !check_retry && check_opcode == OP_RELEASE;
  assign check_final   = !check_fork || check_phase;
  assign check_through = check_valid && check_final && result_cpl_free;
  assign check_leaving = check_through && !retry_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (lookup_advance) begin
      check_valid <= 1'b1;
    end else if (check_leaving) begin
      check_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_advance) begin
      check_retry    <= lookup_retry;
      check_opcode   <= lookup_entry.opcode;
      check_sequence <= lookup_sequence;
      check_parent   <= lookup_entry.parent;
      check_tokens   <= lookup_entry.tokens;
      check_tag      <= lookup_entry.tag;
      check_fence    <= lookup_entry.fence;
      check_phase    <= 1'b0;
    end else if (check_valid && !check_final) begin
      check_phase      <= 1'b1;
      check_child_used <= descriptor.length != '0;
    end
  end

  // A fork reads the child and then the parent. A stalled check stage, and a
  // retry until it leaves, reads its own descriptor again, so the data is
  // always one cycle old.
  assign descriptor_read_enable = check_valid || lookup_valid;

  always_comb begin
    if (check_valid && (check_retry || !check_through)) begin
      descriptor_read_address = check_fork ? check_parent : check_sequence;
    end else begin
      descriptor_read_address = lookup_sequence;
    end
  end

  assign descriptor = descriptor_t'(descriptor_read_data[47:0]);

  // Outcome
  logic                parked_sequence;
  logic                parked_parent;
  logic [TOKENS_W:0]   append_length;
  logic                route_grow;
  logic                route_release;
  logic                route_cpl;
  logic [2:0]          route_status;
  logic [TAG_W-1:0]    route_cpl_tag;
  logic                route_cpl_fenced;
  logic                route_fenced;
  logic [TOKENS_W-1:0] route_tokens;
  logic [TAG_W-1:0]    route_tag;
  logic                route_set_fence;

  assign parked_sequence = parked[check_sequence];

  // A fenced retry is held here until nothing else is in flight. Dropped, it
  // would stay parked behind the scan and could lose every turn.
  assign retry_wait = check_valid && check_retry && parked_sequence && descriptor.fence
                   && (grow_active || release_active || result_valid);
  assign parked_parent   = parked[check_parent];
  assign append_length   = {1'b0, descriptor.length} + {1'b0, check_tokens};

  always_comb begin
    route_grow       = 1'b0;
    route_release    = 1'b0;
    route_cpl        = 1'b0;
    route_status     = ST_OK;
    route_cpl_tag    = check_tag;
    route_cpl_fenced = check_fence;
    route_fenced     = check_fence;
    route_tokens     = check_tokens;
    route_tag        = check_tag;
    route_set_fence  = 1'b0;
    parked_clear     = 1'b0;

    if (check_retry) begin
      if (parked_sequence) begin
        route_grow      = 1'b1;
        route_tokens    = descriptor.remaining;
        route_tag       = descriptor.tag;
        route_fenced    = descriptor.fence;
        route_set_fence = descriptor.fence;
        parked_clear    = 1'b1;
      end
    end else begin
      case (check_opcode)
        OP_APPEND: begin
          if (parked_sequence) begin
            route_cpl    = 1'b1;
            route_status = ST_BUSY;
          end else if (check_tokens == '0 || append_length > MAX_LENGTH) begin
            route_cpl    = 1'b1;
            route_status = ST_RANGE;
          end else begin
            route_grow = 1'b1;
          end
        end
        OP_FORK: begin
          if (parked_sequence || parked_parent) begin
            route_cpl    = 1'b1;
            route_status = ST_BUSY;
          end else if (check_tokens == '0 || check_tokens > descriptor.length) begin
            route_cpl    = 1'b1;
            route_status = ST_RANGE;
          end else if (check_child_used || check_sequence == check_parent) begin
            route_cpl    = 1'b1;
            route_status = ST_STATE;
          end else begin
            route_grow = 1'b1;
          end
        end
        OP_RELEASE: begin
          // The parked command is cancelled first, then the release runs
          route_release = 1'b1;
          if (parked_sequence) begin
            route_cpl        = 1'b1;
            route_status     = ST_CANCELLED;
            route_cpl_tag    = descriptor.tag;
            route_cpl_fenced = 1'b0;
            parked_clear     = 1'b1;
          end
        end
        default: begin
          route_cpl    = 1'b1;
          route_status = ST_OPCODE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Immediate completion
  // ==========================================================================
  assign result_cpl_free = !result_valid || result_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (check_leaving && route_cpl) begin
      result_valid <= 1'b1;
    end else if (result_grant) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (check_leaving && route_cpl) begin
      result_tag    <= route_cpl_tag;
      result_status <= route_status;
      result_fenced <= route_cpl_fenced;
      result_first  <= route_release;
    end
  end

  // ==========================================================================
  // Parked vector
  // ==========================================================================
  for (genvar sequence_id = 0; sequence_id < SEQUENCES; sequence_id++) begin : g_parked
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        parked[sequence_id] <= 1'b0;
      end else if (park_valid && park_sequence == sequence_id) begin
        parked[sequence_id] <= 1'b1;
      end else if (check_leaving && parked_clear && check_sequence == sequence_id) begin
        parked[sequence_id] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Descriptor macro
  // ==========================================================================
  logic             descriptor_write_enable;
  logic [SEQ_W-1:0] descriptor_write_address;
  logic [63:0]      descriptor_write_data;

  logic             grow_descriptor_request;
  logic [SEQ_W-1:0] grow_descriptor_sequence;
  logic [47:0]      grow_descriptor_data;
  logic             grow_descriptor_grant;
  logic             release_descriptor_request;
  logic [SEQ_W-1:0] release_descriptor_sequence;
  logic             release_descriptor_grant;

  // Initialization first, then the release's clear, then the grow update
  assign release_descriptor_grant = !init_busy && release_descriptor_request;
  assign grow_descriptor_grant    = !init_busy && !release_descriptor_request && grow_descriptor_request;

  always_comb begin
    descriptor_write_enable  = init_busy || release_descriptor_request || grow_descriptor_request;
    descriptor_write_address = grow_descriptor_sequence;
    descriptor_write_data    = {16'b0, grow_descriptor_data};
    if (init_busy) begin
      descriptor_write_address = init_address;
      descriptor_write_data    = '0;
    end else if (release_descriptor_request) begin
      descriptor_write_address = release_descriptor_sequence;
      descriptor_write_data    = '0;
    end
  end

  kva_rf_128x64 u_descriptor (
    .clk           (clk),
    .read_enable   (descriptor_read_enable),
    .read_address  (descriptor_read_address),
    .read_data     (descriptor_read_data),
    .write_enable  (descriptor_write_enable),
    .write_address (descriptor_write_address),
    .write_data    (descriptor_write_data),
    .write_mask    ('1)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================
  logic [5:0]              grow_busy_valid;
  logic [5:0][SEQ_W-1:0]   grow_busy_sequence;
  logic [2:0]              release_busy_valid;
  logic [2:0][SEQ_W-1:0]   release_busy_sequence;

  logic                    grow_count_request;
  logic [1:0]              grow_count_op;
  logic [PAGE_W-1:0]       grow_count_page;
  logic                    grow_count_grant;
  logic                    release_count_request;
  logic [PAGE_W-1:0]       release_count_page;
  logic                    release_count_grant;

  logic                    grow_return_want;
  logic [BANK_W-1:0]       grow_return_bank;
  logic                    grow_return_ready;
  logic                    grow_return_take;
  logic [BANK_W-1:0]       release_return_bank;
  logic                    release_return_take;
  logic [63:0]             return_word;

  logic                    grow_invalidate_request;
  logic [SEQ_W-1:0]        grow_invalidate_sequence;
  logic                    grow_invalidate_grant;
  logic                    release_invalidate_request;
  logic [SEQ_W-1:0]        release_invalidate_sequence;
  logic                    release_invalidate_grant;

  logic                    grow_completion_request;
  logic [TAG_W-1:0]        grow_completion_tag;
  logic                    grow_completion_grant;
  logic                    release_completion_request;
  logic [TAG_W-1:0]        release_completion_tag;
  logic                    release_completion_grant;

  logic                    grow_fence_done;
  logic                    release_fence_done;
  copy_cmd_t               copy_command;

  kva_seq_cmd_grow u_grow (
    .clk                         (clk),
    .rst_n                       (rst_n),
    .scan_en                     (scan_en),
    .load_valid                  (check_leaving && route_grow),
    .load_fork                   (check_fork),
    .load_sequence               (check_sequence),
    .load_parent                 (check_parent),
    .load_tokens                 (route_tokens),
    .load_tag                    (route_tag),
    .load_fenced                 (route_fenced),
    .load_length                 (check_fork ? '0 : descriptor.length),
    .load_last_page              (descriptor.last_page),
    .next_valid                  (grow_next_valid),
    .busy_valid                  (grow_busy_valid),
    .busy_sequence               (grow_busy_sequence),
    .active                      (grow_active),
    .count_request               (grow_count_request),
    .count_request_op            (grow_count_op),
    .count_request_page          (grow_count_page),
    .count_grant                 (grow_count_grant),
    .query_valid                 (query_valid),
    .query_count                 (query_count),
    .pop_request                 (pop_request),
    .pop_new_sequence            (pop_new_sequence),
    .pop_grant                   (pop_grant),
    .pop_page                    (pop_page),
    .bank_cmd_valid              (bank_cmd_valid[CH_GROW]),
    .bank_cmd_bank               (bank_cmd_bank[CH_GROW]),
    .bank_cmd                    (bank_cmd[CH_GROW]),
    .bank_cmd_ready              (bank_cmd_ready[CH_GROW]),
    .bank_done                   (bank_done[CH_GROW]),
    .return_want                 (grow_return_want),
    .return_bank                 (grow_return_bank),
    .return_ready                (grow_return_ready),
    .return_word                 (return_word),
    .return_take                 (grow_return_take),
    .copy_valid                  (copy_valid),
    .copy_ready                  (copy_ready),
    .copy_data                   (copy_command),
    .invalidate_request          (grow_invalidate_request),
    .invalidate_request_sequence (grow_invalidate_sequence),
    .invalidate_grant            (grow_invalidate_grant),
    .descriptor_request          (grow_descriptor_request),
    .descriptor_sequence         (grow_descriptor_sequence),
    .descriptor_data             (grow_descriptor_data),
    .descriptor_grant            (grow_descriptor_grant),
    .completion_request          (grow_completion_request),
    .completion_tag              (grow_completion_tag),
    .completion_grant            (grow_completion_grant),
    .park_valid                  (park_valid),
    .park_sequence               (park_sequence),
    .fence_done                  (grow_fence_done),
    .event_new_sequence          (event_new_sequence),
    .event_copy                  (event_copy),
    .event_refused               (event_refused)
  );

  assign copy_data = copy_command;

  kva_seq_cmd_release u_release (
    .clk                         (clk),
    .rst_n                       (rst_n),
    .load_valid                  (check_leaving && route_release),
    .load_sequence               (check_sequence),
    .load_length                 (descriptor.length),
    .load_tag                    (check_tag),
    .load_fenced                 (check_fence),
    .next_valid                  (release_next_valid),
    .busy_valid                  (release_busy_valid),
    .busy_sequence               (release_busy_sequence),
    .active                      (release_active),
    .descriptor_request          (release_descriptor_request),
    .descriptor_sequence         (release_descriptor_sequence),
    .descriptor_grant            (release_descriptor_grant),
    .count_request               (release_count_request),
    .count_request_page          (release_count_page),
    .count_grant                 (release_count_grant),
    .bank_cmd_valid              (bank_cmd_valid[CH_RELEASE]),
    .bank_cmd_bank               (bank_cmd_bank[CH_RELEASE]),
    .bank_cmd                    (bank_cmd[CH_RELEASE]),
    .bank_cmd_ready              (bank_cmd_ready[CH_RELEASE]),
    .bank_done                   (bank_done[CH_RELEASE]),
    .bank_ret_valid              (bank_ret_valid),
    .bank_ret_channel            (bank_ret_channel),
    .return_bank                 (release_return_bank),
    .return_word                 (return_word),
    .return_take                 (release_return_take),
    .invalidate_request          (release_invalidate_request),
    .invalidate_request_sequence (release_invalidate_sequence),
    .invalidate_grant            (release_invalidate_grant),
    .completion_request          (release_completion_request),
    .completion_tag              (release_completion_tag),
    .completion_grant            (release_completion_grant),
    .fence_done                  (release_fence_done)
  );

  // ==========================================================================
  // Busy names and fence
  // ==========================================================================
  assign busy_valid[0]    = lookup_valid && lookup_retry;
  assign busy_sequence[0] = lookup_retry_sequence;
  assign busy_valid[1]    = check_valid;
  assign busy_sequence[1] = check_sequence;
  assign busy_valid[2]    = check_valid && check_fork;
  assign busy_sequence[2] = check_parent;

  for (genvar name = 0; name < 6; name++) begin : g_grow_busy
    assign busy_valid[3 + name]    = grow_busy_valid[name];
    assign busy_sequence[3 + name] = grow_busy_sequence[name];
  end

  for (genvar name = 0; name < 3; name++) begin : g_release_busy
    assign busy_valid[9 + name]    = release_busy_valid[name];
    assign busy_sequence[9 + name] = release_busy_sequence[name];
  end

  assign in_flight = (lookup_valid && lookup_retry) || check_valid || result_valid
                  || grow_active || release_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_active <= 1'b0;
    end else if ((lookup_advance && !lookup_retry && lookup_entry.fence) || (check_leaving && route_set_fence)) begin
      fence_active <= 1'b1;
    end else if (grow_fence_done || release_fence_done || (result_grant && result_fenced)) begin
      fence_active <= 1'b0;
    end
  end

  // ==========================================================================
  // Bank returns
  // ==========================================================================
  // One return mux serves both engines. The release engine's take comes from
  // a register and has the mux first, so a grow return waits a cycle then.
  logic              grow_return_here;
  logic [BANK_W-1:0] return_select;

  assign grow_return_here  = grow_return_want && bank_ret_valid[grow_return_bank]
                          && bank_ret_channel[grow_return_bank] == 1'(CH_GROW);
  assign return_select     = release_return_take ? release_return_bank : grow_return_bank;
  assign return_word       = bank_ret_data[return_select];
  assign grow_return_ready = grow_return_here && !release_return_take;

  always_comb begin
    bank_ret_take = '0;
    if (release_return_take) begin
      bank_ret_take[release_return_bank] = 1'b1;
    end
    if (grow_return_take) begin
      bank_ret_take[grow_return_bank] = 1'b1;
    end
  end

  // ==========================================================================
  // Reference-count port
  // ==========================================================================
  // The engines take turns when both ask.
  logic count_free;
  logic count_turn_release;

  assign count_free          = !count_valid || count_ready;
  assign release_count_grant = count_free && release_count_request && (!grow_count_request || count_turn_release);
  assign grow_count_grant    = count_free && grow_count_request && !release_count_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid        <= 1'b0;
      count_turn_release <= 1'b0;
    end else begin
      if (count_free) begin
        count_valid <= release_count_grant || grow_count_grant;
      end
      if (grow_count_grant) begin
        count_turn_release <= 1'b1;
      end else if (release_count_grant) begin
        count_turn_release <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_count_grant) begin
      count_op   <= RC_DECREMENT;
      count_page <= release_count_page;
    end else if (grow_count_grant) begin
      count_op   <= grow_count_op;
      count_page <= grow_count_page;
    end
  end

  // ==========================================================================
  // Invalidate broadcast
  // ==========================================================================
  assign release_invalidate_grant = release_invalidate_request;
  assign grow_invalidate_grant    = grow_invalidate_request && !release_invalidate_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_valid <= 1'b0;
    end else begin
      invalidate_valid <= release_invalidate_grant || grow_invalidate_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (release_invalidate_grant) begin
      invalidate_sequence <= release_invalidate_sequence;
    end else if (grow_invalidate_grant) begin
      invalidate_sequence <= grow_invalidate_sequence;
    end
  end

  // ==========================================================================
  // Completion queue
  // ==========================================================================
  localparam int CPL_DEPTH = 4;

  logic [CPL_DEPTH-1:0][15:0] cpl_queue;
  logic [1:0]                 cpl_read;
  logic [1:0]                 cpl_write;
  logic [2:0]                 cpl_count;
  logic                       cpl_room;
  logic                       cpl_push;
  logic                       cpl_pop;
  logic [1:0]                 cpl_turn;
  seq_cpl_t                   cpl_entry;
  logic [4:0]                 free_level;
  logic                       release_completion_ready;

  assign cpl_room   = cpl_count != 3'(CPL_DEPTH);
  assign free_level = free_count[11] ? 5'd31 : free_count[10:6];

  // A cancellation queued with the release that caused it goes out first
  assign release_completion_ready = release_completion_request && !(result_valid && result_first);

  // Round robin over the check stage and the two engines
  always_comb begin
    result_grant             = 1'b0;
    grow_completion_grant    = 1'b0;
    release_completion_grant = 1'b0;
    if (cpl_room) begin
      case (cpl_turn)
        2'd0: begin
          if (result_valid) begin
            result_grant = 1'b1;
          end else if (grow_completion_request) begin
            grow_completion_grant = 1'b1;
          end else if (release_completion_ready) begin
            release_completion_grant = 1'b1;
          end
        end
        2'd1: begin
          if (grow_completion_request) begin
            grow_completion_grant = 1'b1;
          end else if (release_completion_ready) begin
            release_completion_grant = 1'b1;
          end else if (result_valid) begin
            result_grant = 1'b1;
          end
        end
        default: begin
          if (release_completion_ready) begin
            release_completion_grant = 1'b1;
          end else if (result_valid) begin
            result_grant = 1'b1;
          end else if (grow_completion_request) begin
            grow_completion_grant = 1'b1;
          end
        end
      endcase
    end
  end

  assign cpl_push = result_grant || grow_completion_grant || release_completion_grant;

  always_comb begin
    cpl_entry.free_level = free_level;
    if (result_grant) begin
      cpl_entry.tag    = result_tag;
      cpl_entry.status = result_status;
    end else if (grow_completion_grant) begin
      cpl_entry.tag    = grow_completion_tag;
      cpl_entry.status = ST_OK;
    end else begin
      cpl_entry.tag    = release_completion_tag;
      cpl_entry.status = ST_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_turn <= '0;
    end else if (result_grant) begin
      cpl_turn <= 2'd1;
    end else if (grow_completion_grant) begin
      cpl_turn <= 2'd2;
    end else if (release_completion_grant) begin
      cpl_turn <= 2'd0;
    end
  end

  assign cpl_pop = cpl_count != '0 && (!cpl_valid || cpl_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_read  <= '0;
      cpl_write <= '0;
      cpl_count <= '0;
    end else begin
      if (cpl_push) begin
        cpl_write <= cpl_write + 2'd1;
      end
      if (cpl_pop) begin
        cpl_read <= cpl_read + 2'd1;
      end
      if (cpl_push && !cpl_pop) begin
        cpl_count <= cpl_count + 3'd1;
      end else if (!cpl_push && cpl_pop) begin
        cpl_count <= cpl_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_push) begin
      cpl_queue[cpl_write] <= cpl_entry;
    end
  end

  // Cleared asynchronously with the other handshake outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else if (!cpl_valid || cpl_ready) begin
      cpl_valid <= cpl_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_pop) begin
      cpl_data <= cpl_queue[cpl_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_command <= 1'b0;
    end else begin
      event_command <= cpl_valid && cpl_ready;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  no_parked_and_busy: assert property (@(posedge clk) disable iff (!rst_n)
    !(park_valid && check_leaving && parked_clear && park_sequence == check_sequence));

  one_fence: assert property (@(posedge clk) disable iff (!rst_n)
    !(lookup_advance && !lookup_retry && lookup_entry.fence && fence_active));

endmodule
