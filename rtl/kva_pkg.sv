// ----------------------------------------------------------------------------
// kva_pkg.sv  Shared sizes, fields and codes
// ----------------------------------------------------------------------------
package kva_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int LANES         = 8;
  localparam int BANKS         = 16;
  localparam int SEQUENCES     = 128;
  localparam int BLOCKS        = 128;
  localparam int PAGES         = 2048;
  localparam int TOKENS_PER_PAGE = 64;
  localparam int SEQ_W         = 7;
  localparam int BLOCK_W       = 7;
  localparam int PAGE_W        = 11;
  localparam int TAG_W         = 8;
  localparam int TOKENS_W      = 14;
  localparam int BANK_W        = 4;
  localparam int WORD_W        = 8;
  localparam int COUNT_W       = 12;
  localparam int CMD_QUEUE_DEPTH = 4;

  // ==========================================================================
  // Port fields
  // ==========================================================================
  typedef struct packed {
    logic [SEQ_W-1:0]   sequence_id;
    logic [BLOCK_W-1:0] block;
    logic [TAG_W-1:0]   tag;
  } gather_req_t;

  typedef struct packed {
    logic [TAG_W-1:0]   tag;
    logic               fault;
    logic [PAGE_W-1:0]  page;
  } gather_rsp_t;

  typedef struct packed {
    logic [2:0]          opcode;
    logic [SEQ_W-1:0]    sequence_id;
    logic [SEQ_W-1:0]    parent;
    logic [TOKENS_W-1:0] tokens;
    logic [TAG_W-1:0]    tag;
    logic                fence;
  } seq_cmd_t;

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [2:0]       status;
    logic [4:0]       free_level;
  } seq_cpl_t;

  typedef struct packed {
    logic [PAGE_W-1:0] source;
    logic [PAGE_W-1:0] destination;
    logic [1:0]        quarters;
  } copy_cmd_t;

  // ==========================================================================
  // Command opcodes and completion status
  // ==========================================================================
  localparam logic [2:0] OP_APPEND  = 3'd1;
  localparam logic [2:0] OP_FORK    = 3'd2;
  localparam logic [2:0] OP_RELEASE = 3'd3;

  localparam logic [2:0] ST_OK        = 3'd0;
  localparam logic [2:0] ST_BUSY      = 3'd1;
  localparam logic [2:0] ST_CANCELLED = 3'd2;
  localparam logic [2:0] ST_RANGE     = 3'd3;
  localparam logic [2:0] ST_STATE     = 3'd4;
  localparam logic [2:0] ST_OPCODE    = 3'd5;

  // ==========================================================================
  // Block table
  // ==========================================================================
  // Entry: valid, four unused bits, page. Word: four entries, entry 0 in [15:0].
  typedef struct packed {
    logic              valid;
    logic [3:0]        unused;
    logic [PAGE_W-1:0] page;
  } table_entry_t;

  function automatic logic [BANK_W-1:0] bank_of(input logic [SEQ_W-1:0] sequence_id, input logic [BLOCK_W-1:0] block);
    return block[3:0] ^ sequence_id[3:0];
  endfunction

  function automatic logic [WORD_W-1:0] word_of(input logic [SEQ_W-1:0] sequence_id, input logic [BLOCK_W-1:0] block);
    return {sequence_id, block[6]};
  endfunction

  function automatic logic [1:0] entry_of(input logic [BLOCK_W-1:0] block);
    return block[5:4];
  endfunction

  // ==========================================================================
  // Command-side bank operations
  // ==========================================================================
  localparam logic [1:0] BANK_READ        = 2'd0;
  localparam logic [1:0] BANK_READ_CLEAR  = 2'd1;
  localparam logic [1:0] BANK_ENTRY_WRITE = 2'd2;

  typedef struct packed {
    logic [1:0]        op;
    logic [WORD_W-1:0] word;
    logic [1:0]        entry;
    logic [15:0]       value;
  } bank_cmd_t;

  // Channels into each bank
  localparam int CH_GROW    = 0;
  localparam int CH_RELEASE = 1;

  // ==========================================================================
  // Reference-count operations
  // ==========================================================================
  localparam logic [1:0] RC_INCREMENT = 2'd0;
  localparam logic [1:0] RC_DECREMENT = 2'd1;
  localparam logic [1:0] RC_QUERY     = 2'd2;

endpackage
