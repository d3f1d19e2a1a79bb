package ctrl_pkg;

  localparam int NCORE = 6;
  localparam int NBANK = 4;
  localparam int NWAY = 4;
  localparam int NSET = 256;
  localparam int WB_ENTRIES = 8;
  localparam int SQ_DEPTH = 4;

  // sdram byte offset [25:0]
  //   [25:15] tag  [14:7] set  [6:5] bank  [4:3] dword in line  [2] half  [1:0] byte
  typedef logic [25:0] saddr_t;
  typedef logic [20:0] line_t;
  typedef logic [22:0] dword_t;

  // address map seen by a core
  localparam logic [31:0] SCRATCH_BASE = 32'h0000_0000;
  localparam logic [31:0] REGBUS_BASE  = 32'h1000_0000;
  localparam logic [31:0] MACBUF_BASE  = 32'h2000_0000;
  localparam logic [31:0] SDRAM_BASE   = 32'h4000_0000;

  // core tile to core port, clk_core
  typedef enum logic [1:0] {
    CP_LOAD  = 2'd0,
    CP_STORE = 2'd1,
    CP_FENCE = 2'd2
  } cp_op_t;

  typedef struct packed {
    cp_op_t      op;
    logic [25:0] addr;
    logic [31:0] wdata;
    logic [3:0]  be;
  } cp_req_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic        error;
  } cp_rsp_t;

  // core port to cache bank, clk_bank
  localparam int SEQ_W = 4;

  typedef struct packed {
    logic             store;
    logic [SEQ_W-1:0] seq;
    dword_t           dword;
    logic [63:0]      wdata;
    logic [7:0]       be;
  } bank_req_t;

  typedef enum logic [1:0] {
    RSP_LOAD   = 2'd0,
    RSP_ACCEPT = 2'd1,
    RSP_REFUSE = 2'd2
  } bank_rsp_kind_t;

  typedef struct packed {
    bank_rsp_kind_t   kind;
    logic [SEQ_W-1:0] seq;
    logic [63:0]      rdata;
    logic             error;
  } bank_rsp_t;

  // cache bank to slot side, crossing clk_bank to clk_sdram
  typedef enum logic [2:0] {
    B2S_FILL     = 3'd0,
    B2S_EVICT    = 3'd1,
    B2S_DRAIN    = 3'd2,
    B2S_URGENT   = 3'd3
  } b2s_kind_t;

  typedef struct packed {
    b2s_kind_t    kind;
    logic [2:0]   core;
    logic         shared;
    logic [2:0]   entry;
    line_t        line;
    logic [1:0]   dword;
    logic [31:0]  mask;
    logic [255:0] data;
  } b2s_msg_t;

  // a fill request, on a crossing of its own beside b2s_msg_t
  typedef struct packed {
    logic [2:0] core;
    line_t      line;
    logic [1:0] dword;
  } b2s_fill_t;

  // a flush write-back travels as an eviction of this buffer and place
  localparam logic [2:0] FLUSH_CORE = 3'(NCORE);

  // slot side to cache bank, crossing clk_sdram to clk_bank
  typedef enum logic [1:0] {
    S2B_FILL_CRIT  = 2'd0,
    S2B_FILL_LINE  = 2'd1,
    S2B_EVICT_DONE = 2'd2,
    S2B_DRAIN_DONE = 2'd3
  } s2b_kind_t;

  typedef struct packed {
    s2b_kind_t    kind;
    logic [2:0]   core;
    logic         shared;
    logic [2:0]   entry;
    logic [255:0] data;
  } s2b_msg_t;

  // register bus, clk_core
  localparam int RB_MASTERS = NCORE + 1;

  typedef struct packed {
    logic        write;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [3:0]  be;
  } rb_req_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic        error;
  } rb_rsp_t;

  function automatic logic [1:0] bank_of(input logic [25:0] addr);
    return addr[6:5];
  endfunction

endpackage
