`timescale 1ns / 1ps

module bank_dut
  import ctrl_pkg::*;
(
  input  logic                   clk_bank,
  input  logic                   rst_bank,

  input  logic      [NCORE-1:0]  req_valid,
  output logic      [NCORE-1:0]  req_ready,
  input  bank_req_t [NCORE-1:0]  req,
  output logic      [NCORE-1:0]  rsp_valid,
  output bank_rsp_t [NCORE-1:0]  rsp,

  output logic                   fill_valid,
  input  logic                   fill_ready,
  output b2s_fill_t              fill,
  output logic                   b2s_valid,
  input  logic                   b2s_ready,
  output b2s_msg_t               b2s,
  input  logic                   s2b_valid,
  output logic                   s2b_ready,
  input  s2b_msg_t               s2b,

  input  logic [7:0]             cc_inject,
  input  logic                   cc_flush,
  output logic                   cc_done_toggle,
  output logic [15:0]            corrected,
  output logic [15:0]            uncorrectable,
  output logic [3:0]             occupancy,

  input  logic                   inject_valid,
  input  dword_t                 inject_dword,
  input  logic [6:0]             inject_bit,
  input  logic                   close_valid,
  input  logic [2:0]             close_entry,
  output logic                   lookup_valid,
  output logic [9:0]             lookup_index,
  output logic                   port_b_write,
  output logic [9:0]             port_b_index,
  output logic [2:0]             hooks
);

  logic [15:0] corrected_gray, uncorrectable_gray;
  logic [3:0]  occupancy_gray;

  function automatic logic [15:0] from_gray(input logic [15:0] g);
    logic [15:0] b;
    b[15] = g[15];
    for (int i = 14; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  assign corrected     = from_gray(corrected_gray);
  assign uncorrectable = from_gray(uncorrectable_gray);
  assign occupancy     = 4'(from_gray(16'(occupancy_gray)));

  // Test hooks are connected only where the bank declares them (the runner sets BANK_HOOK_*
  // from the bank source), so a missing hook reads as absent and its test fails by name.
`ifdef BANK_HOOK_INJECT
  localparam bit HAS_INJECT = 1'b1;
`else
  localparam bit HAS_INJECT = 1'b0;
`endif
`ifdef BANK_HOOK_CLOSE
  localparam bit HAS_CLOSE = 1'b1;
`else
  localparam bit HAS_CLOSE = 1'b0;
`endif
`ifdef BANK_HOOK_ARRAY
  localparam bit HAS_ARRAY = 1'b1;
`else
  localparam bit HAS_ARRAY = 1'b0;
  assign lookup_valid = 1'b0;
  assign lookup_index = '0;
  assign port_b_write = 1'b0;
  assign port_b_index = '0;
`endif

  assign hooks = {HAS_ARRAY, HAS_CLOSE, HAS_INJECT};

  cache_bank bank (
    .clk_bank,
    .rst_bank,
    .rst_slot              (rst_bank),
    .req_valid,
    .req_ready,
    .req,
    .rsp_valid,
    .rsp,
    .fill_valid,
    .fill_ready,
    .fill,
    .b2s_valid,
    .b2s_ready,
    .b2s,
    .s2b_valid,
    .s2b_ready,
    .s2b,
    .cc_flush,
    .cc_invalidate         (1'b0),
    .cc_inject,
    .cc_done_toggle,
    .cc_corrected_gray     (corrected_gray),
    .cc_uncorrectable_gray (uncorrectable_gray),
    .cc_occupancy_gray     (occupancy_gray)
`ifdef BANK_HOOK_INJECT
    ,
    .dbg_inject_valid      (inject_valid),
    .dbg_inject_dword      (inject_dword),
    .dbg_inject_bit        (inject_bit)
`endif
`ifdef BANK_HOOK_CLOSE
    ,
    .dbg_close_valid       (close_valid),
    .dbg_close_entry       (close_entry)
`endif
`ifdef BANK_HOOK_ARRAY
    ,
    .dbg_lookup_valid      (lookup_valid),
    .dbg_lookup_index      (lookup_index),
    .dbg_port_b_write      (port_b_write),
    .dbg_port_b_index      (port_b_index)
`endif
  );

endmodule
