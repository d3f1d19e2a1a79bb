package sdram_pkg;

  import ctrl_pkg::*;

  // frame R0..R5, W0..W5, D, F
  localparam int SLOTS = 2 * NCORE + 2;
  localparam int DRAIN_SLOT = 2 * NCORE;
  localparam int REFRESH_SLOT = 2 * NCORE + 1;
  localparam int READ_SLOT_CYCLES = 12;
  localparam int WRITE_SLOT_CYCLES = 14;
  localparam int REFRESH_SLOT_CYCLES = 12;

  typedef enum logic [1:0] {
    SLOT_IDLE    = 2'd0,
    SLOT_READ    = 2'd1,
    SLOT_WRITE   = 2'd2,
    SLOT_REFRESH = 2'd3
  } slot_op_t;

  typedef struct packed {
    slot_op_t    op;
    logic [1:0]  bank;
    logic [12:0] row;
    logic [8:0]  column;
  } slot_cmd_t;

  // places of one (core, bank)
  localparam logic [1:0] PLACE_FILL     = 2'd0;
  localparam logic [1:0] PLACE_EVICT    = 2'd1;
  localparam logic [1:0] PLACE_RESERVED = 2'd2;
  localparam logic [1:0] PLACE_SHARED   = 2'd3;

  typedef struct packed {
    line_t      line;
    logic [1:0] dword;
    logic [2:0] entry;
    logic       shared;
  } place_info_t;

  typedef b2s_fill_t fill_msg_t;

  typedef struct packed {
    s2b_kind_t  kind;
    logic [2:0] core;
    logic       shared;
    logic [2:0] entry;
    logic [1:0] dword;
  } answer_t;

  // one fill beat into the line store of a bank crossing; columns 0 and 1
  // take the critical dword's row when crit is set
  typedef struct packed {
    logic [7:0]  column;
    logic        crit;
    logic [2:0]  core;
    logic [31:0] data;
  } line_write_t;

  function automatic logic [3:0] slot_last_pos(input logic [3:0] slot);
    if (slot < 4'(NCORE))          return 4'(READ_SLOT_CYCLES - 1);
    else if (slot < 4'(REFRESH_SLOT)) return 4'(WRITE_SLOT_CYCLES - 1);
    else                           return 4'(REFRESH_SLOT_CYCLES - 1);
  endfunction

  function automatic logic [2:0] lowest_set(input logic [7:0] mask);
    lowest_set = '0;
    for (int i = 7; i >= 0; i--) if (mask[i]) lowest_set = 3'(i);
  endfunction

  // first set bit of mask at or after start, wrapping round
  function automatic logic [2:0] rotate_pick(input logic [7:0] mask, input logic [2:0] start);
    logic [7:0] upper;
    for (int i = 0; i < 8; i++) upper[i] = mask[i] && (3'(i) >= start);
    return lowest_set((upper != '0) ? upper : mask);
  endfunction

endpackage
