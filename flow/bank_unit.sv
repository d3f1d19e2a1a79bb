// out-of-context harness: one cache bank and its crossing, as ctrl_top joins them
module bank_unit
  import ctrl_pkg::*;
  import bank_pkg::*;
  import sdram_pkg::*;
(
  input  logic                  clk_bank,
  input  logic                  rst_bank,
  input  logic                  bank_clear,
  input  logic      [NCORE-1:0] req_valid,
  output logic      [NCORE-1:0] req_ready,
  input  bank_req_t [NCORE-1:0] req,
  output logic      [NCORE-1:0] rsp_valid,
  output bank_rsp_t [NCORE-1:0] rsp,
  input  logic                  cc_flush,
  input  logic                  cc_invalidate,
  input  logic [7:0]            cc_inject,
  output logic                  cc_done_toggle,
  output logic [15:0]           cc_corrected_gray,
  output logic [15:0]           cc_uncorrectable_gray,
  output logic [3:0]            cc_occupancy_gray,

  input  logic                  clk_sdram,
  input  logic                  sdram_clear,
  output logic                  slot_fill_valid,
  input  logic                  slot_fill_ready,
  output b2s_fill_t             slot_fill,
  output logic                  slot_b2s_valid,
  input  logic                  slot_b2s_ready,
  output b2s_msg_t              slot_b2s,
  input  logic                  answer_push,
  input  answer_t               answer,
  output logic                  answer_room,
  input  line_write_t           line_write
);

  logic      fill_valid, fill_ready, b2s_valid, b2s_ready, s2b_valid, s2b_ready;
  b2s_fill_t fill;
  b2s_msg_t  b2s;
  s2b_msg_t  s2b;

  cache_bank bank (
    .clk_bank, .rst_bank, .rst_slot(bank_clear),
    .req_valid, .req_ready, .req, .rsp_valid, .rsp,
    .fill_valid, .fill_ready, .fill, .b2s_valid, .b2s_ready, .b2s,
    .s2b_valid, .s2b_ready, .s2b,
    .cc_flush, .cc_invalidate, .cc_inject, .cc_done_toggle, .cc_corrected_gray,
    .cc_uncorrectable_gray, .cc_occupancy_gray,
    .dbg_lookup_valid(), .dbg_lookup_index(), .dbg_port_b_write(), .dbg_port_b_index()
  );

  bank_crossing crossing (
    .clk_bank, .bank_clear, .fill_valid, .fill_ready, .fill, .b2s_valid, .b2s_ready, .b2s,
    .s2b_valid, .s2b_ready, .s2b,
    .clk_sdram, .sdram_clear, .slot_fill_valid, .slot_fill_ready, .slot_fill,
    .slot_b2s_valid, .slot_b2s_ready, .slot_b2s, .answer_push, .answer, .answer_room,
    .line_write
  );

endmodule
