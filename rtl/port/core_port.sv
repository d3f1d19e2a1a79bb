module core_port
  import ctrl_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core,
  input  logic                   rst_fifo_core,
  input  logic                   clk_bank,
  input  logic                   rst_bank,
  input  logic                   rst_fifo_bank,

  input  logic                   cp_req_valid,
  output logic                   cp_req_ready,
  input  cp_req_t                cp_req,
  output logic                   cp_rsp_valid,
  output cp_rsp_t                cp_rsp,
  output logic                   cp_fence_done,
  input  logic                   cp_discard,
  output logic                   port_busy,

  output logic                   mon_load_start,
  output logic                   mon_load_done,
  output logic                   mon_load_local,

  output logic [NBANK-1:0]       req_valid,
  input  logic [NBANK-1:0]       req_ready,
  output bank_req_t              req,
  input  logic [NBANK-1:0]       rsp_valid,
  input  bank_rsp_t [NBANK-1:0]  rsp
);

  typedef struct packed {
    dword_t      dword;
    logic        half;
    logic [3:0]  be;
    logic [31:0] data;
  } queue_entry_t;

  queue_entry_t entry;
  logic [1:0]   read_index;

  logic        load_phase, load_phase_at_bank;
  dword_t      load_dword;
  logic [2:0]  posted, posted_gray, posted_at_bank;
  logic        answer_phase, answer_at_core;
  logic [63:0] slot_data;
  logic        slot_error;

  logic        bank_running, slot_busy;
  logic [SEQ_W-1:0] stores_freed, freed_at_core;
  logic        running_at_core, slot_busy_at_core;
  logic        fifo_clear_core, fifo_clear_bank, core_reset_at_bank;
  logic        bank_side_reset, fifo_clear_at_bank, queue_reset;

  // the crossing is cleared only in a port reset, which comes with rst_core. a bank
  // domain reset alone leaves it, so no request or answer in the crossing is lost
  assign fifo_clear_core = rst_fifo_core && rst_core;

  // reset synchronizers, asserted at once and released on the second clk_bank edge
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_core_reset (
    .clk (clk_bank),
    .rst (rst_core),
    .d   (1'b0),
    .q   (core_reset_at_bank)
  );

  assign fifo_clear_bank = rst_fifo_bank && core_reset_at_bank;

  // the bank side is reset only when its crossing end is cleared with the banks in reset
  // (power-up), so no request it sent earlier can still be answered
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_bank_side_reset (
    .clk (clk_bank),
    .rst (fifo_clear_bank && rst_bank),
    .d   (1'b0),
    .q   (bank_side_reset)
  );

  // the posted count and the store queue belong to both sides and are cleared together
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_queue_reset (
    .clk (clk_core),
    .rst (bank_side_reset),
    .d   (1'b0),
    .q   (queue_reset)
  );

  port_core core_side (
    .clk_core,
    .rst_core,
    .fifo_clear     (fifo_clear_core),
    .fifo_reset     (rst_fifo_core),
    .queue_reset,
    .cp_req_valid,
    .cp_req_ready,
    .cp_req,
    .cp_rsp_valid,
    .cp_rsp,
    .cp_fence_done,
    .cp_discard,
    .port_busy,
    .mon_load_start,
    .mon_load_done,
    .mon_load_local,
    .read_index,
    .entry,
    .posted,
    .posted_gray,
    .load_phase,
    .load_dword,
    .answer_phase   (answer_at_core),
    .answer_data    (slot_data),
    .answer_error   (slot_error),
    .bank_running   (running_at_core),
    .slot_busy      (slot_busy_at_core),
    .stores_freed   (freed_at_core)
  );

  // to clk_bank
  sync_bits #(.WIDTH(1)) sync_load_phase (
    .clk (clk_bank),
    .rst (fifo_clear_bank),
    .d   (load_phase),
    .q   (load_phase_at_bank)
  );

  sync_bits #(.WIDTH(3)) sync_posted (
    .clk (clk_bank),
    .rst (bank_side_reset),
    .d   (posted_gray),
    .q   (posted_at_bank)
  );

  // to clk_core. the slot flag reads busy until its synchronizer has filled, so
  // port_busy never drops during a port reset
  sync_bits #(.WIDTH(3), .RESET_VALUE(3'b010)) sync_to_core (
    .clk (clk_core),
    .rst (fifo_clear_core),
    .d   ({bank_running, slot_busy, answer_phase}),
    .q   ({running_at_core, slot_busy_at_core, answer_at_core})
  );

  sync_bits #(.WIDTH(SEQ_W)) sync_freed (
    .clk (clk_core),
    .rst (queue_reset),
    .d   (stores_freed),
    .q   (freed_at_core)
  );

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_fifo_clear (
    .clk (clk_bank),
    .rst (bank_side_reset),
    .d   (fifo_clear_bank),
    .q   (fifo_clear_at_bank)
  );

  port_bank bank_side (
    .clk_bank,
    .rst            (bank_side_reset),
    .bank_in_reset  (rst_bank),
    .fifo_clear     (fifo_clear_bank),
    .fifo_reset     (fifo_clear_at_bank),
    .load_phase     (load_phase_at_bank),
    .load_dword,
    .posted,
    .posted_gray    (posted_at_bank),
    .queue_index    (read_index),
    .entry_dword    (entry.dword),
    .entry_half     (entry.half),
    .entry_be       (entry.be),
    .entry_data     (entry.data),
    .answer_phase,
    .slot_data,
    .slot_error,
    .running        (bank_running),
    .slot_busy,
    .stores_freed,
    .req_valid,
    .req_ready,
    .req,
    .rsp_valid,
    .rsp
  );

endmodule
