// ----------------------------------------------------------------------------
// kva_seq_cmd_queue.sv  Command queue and ordered dispatch pick
// ----------------------------------------------------------------------------
module kva_seq_cmd_queue
  import kva_pkg::*;
#(
  parameter int NAMES = 12
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 open_ports,

  // Command port
  input  logic                                 cmd_valid,
  output logic                                 cmd_ready,
  input  seq_cmd_t                             cmd_data,

  // Entries
  output seq_cmd_t [CMD_QUEUE_DEPTH-1:0]       entry,

  // Sequences of commands past the queue
  input  logic [NAMES-1:0]                     busy_valid,
  input  logic [NAMES-1:0][SEQ_W-1:0]          busy_sequence,
  input  logic                                 fence_active,
  input  logic                                 in_flight,
  input  logic                                 grow_room,
  input  logic                                 release_room,

  // Pick of the oldest command free to go
  input  logic                                 exclude_valid,
  input  logic [1:0]                           exclude_index,
  output logic                                 pick_valid,
  output logic [1:0]                           pick_index,
  output logic                                 fence_pending,

  // Removal when the command leaves for the check stage
  input  logic                                 remove_valid,
  input  logic [1:0]                           remove_index
);

  localparam int DEPTH = CMD_QUEUE_DEPTH;

  // ==========================================================================
  // Entries
  // ==========================================================================
  // older[e][j] is set when entry j was accepted before entry e.
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic [DEPTH-1:0]            entry_write;
  logic [DEPTH-1:0]            entry_remove;
  logic [DEPTH-1:0]            entry_valid_next;
  logic                        accept;
  logic [DEPTH:0]              occupancy_next;

  assign accept = cmd_valid & cmd_ready;

  // Lowest free entry
  always_comb begin
    entry_write = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        entry_write    = '0;
        entry_write[e] = accept;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gated_clk;

    assign entry_remove[e]     = remove_valid && remove_index == e;
    assign entry_valid_next[e] = (entry_valid[e] & !entry_remove[e]) | entry_write[e];

    kva_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    seq_cmd_t command;

    always_ff @(posedge gated_clk) begin
      command <= cmd_data;
    end

    assign entry[e] = command;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else begin
        entry_valid[e] <= entry_valid_next[e];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        older[e] <= '0;
      end else if (entry_write[e]) begin
        older[e] <= entry_valid & ~entry_remove;
      end else begin
        older[e] <= older[e] & ~entry_write;
      end
    end
  end

  always_comb begin
    occupancy_next = '0;
    for (int e = 0; e < DEPTH; e++) begin
      occupancy_next = occupancy_next + (DEPTH + 1)'(entry_valid_next[e]);
    end
  end

  // Cleared asynchronously so that no command is taken from the first edge
  // after the reset pin falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= open_ports && occupancy_next < (DEPTH + 1)'(DEPTH);
    end
  end

  // ==========================================================================
  // Pick
  // ==========================================================================
  logic [DEPTH-1:0] is_fork;
  logic [DEPTH-1:0] is_grow;
  logic [DEPTH-1:0] is_release;
  logic [DEPTH-1:0] busy;
  logic [DEPTH-1:0] older_conflict;
  logic [DEPTH-1:0] older_fence;
  logic [DEPTH-1:0] older_any;
  logic [DEPTH-1:0] room;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] oldest;

  for (genvar e = 0; e < DEPTH; e++) begin : g_pick
    assign is_fork[e]    = entry[e].opcode == OP_FORK;
    assign is_grow[e]    = entry[e].opcode == OP_APPEND || is_fork[e];
    assign is_release[e] = entry[e].opcode == OP_RELEASE;

    // Sequences past the queue
    always_comb begin
      busy[e] = 1'b0;
      for (int name = 0; name < NAMES; name++) begin
        if (busy_valid[name]) begin
          if (busy_sequence[name] == entry[e].sequence_id) begin
            busy[e] = 1'b1;
          end
          if (is_fork[e] && busy_sequence[name] == entry[e].parent) begin
            busy[e] = 1'b1;
          end
        end
      end
    end

    // Older commands still waiting
    always_comb begin
      older_conflict[e] = 1'b0;
      older_fence[e]    = 1'b0;
      older_any[e]      = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (j != e && entry_valid[j] && older[e][j]) begin
          older_any[e] = 1'b1;
          if (entry[j].fence) begin
            older_fence[e] = 1'b1;
          end
          if (entry[j].sequence_id == entry[e].sequence_id) begin
            older_conflict[e] = 1'b1;
          end
          if (is_fork[j] && entry[j].parent == entry[e].sequence_id) begin
            older_conflict[e] = 1'b1;
          end
          if (is_fork[e] && entry[j].sequence_id == entry[e].parent) begin
            older_conflict[e] = 1'b1;
          end
          if (is_fork[e] && is_fork[j] && entry[j].parent == entry[e].parent) begin
            older_conflict[e] = 1'b1;
          end
        end
      end
    end

    assign room[e] = is_grow[e] ? grow_room : (is_release[e] ? release_room : 1'b1);

    assign eligible[e] = entry_valid[e]
                       && !(exclude_valid && exclude_index == e)
                       && !fence_active
                       && !busy[e]
                       && !older_conflict[e]
                       && !older_fence[e]
                       && room[e]
                       && !(entry[e].fence && (older_any[e] || in_flight));
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_oldest
    assign oldest[e] = eligible[e] && (eligible & older[e]) == '0;
  end

  always_comb begin
    pick_index = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (oldest[e]) begin
        pick_index = 2'(e);
      end
    end
  end

  assign pick_valid = |oldest;

  always_comb begin
    fence_pending = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_valid[e] && entry[e].fence) begin
        fence_pending = 1'b1;
      end
    end
  end

  one_oldest: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(oldest));

  no_write_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && &entry_valid));

endmodule
