module sdram_side
  import ctrl_pkg::*;
  import sdram_pkg::*;
#(
  parameter int INIT_WAIT    = 20_000,
  parameter int READ_CAPTURE = 4
) (
  input  logic                    clk_sdram,
  input  logic                    clk_sdram_out,
  input  logic                    rst_sdram,
  input  logic                    reset_request,

  input  logic                    bank_in_reset,
  input  logic                    bank_reset_seen,
  output logic                    sdram_in_reset,
  output logic                    sdram_reset_seen,
  output logic                    fifo_clear,

  input  logic        [NBANK-1:0] fill_valid,
  output logic        [NBANK-1:0] fill_ready,
  input  fill_msg_t   [NBANK-1:0] fill_data,
  input  logic        [NBANK-1:0] b2s_valid,
  output logic        [NBANK-1:0] b2s_ready,
  input  b2s_msg_t    [NBANK-1:0] b2s_data,
  output logic        [NBANK-1:0] answer_push,
  output answer_t                 answer,
  input  logic        [NBANK-1:0] answer_room,
  output line_write_t [NBANK-1:0] line_write,

  output logic                    init_done,
  output logic                    protocol_error,
  output logic        [31:0]      frame_count,

  output wire                     sdram_clk,
  output wire                     sdram_cke,
  output wire                     sdram_cs_n,
  output wire                     sdram_ras_n,
  output wire                     sdram_cas_n,
  output wire                     sdram_we_n,
  output wire         [1:0]       sdram_ba,
  output wire         [12:0]      sdram_a,
  output wire         [3:0]       sdram_dqm,
  inout  wire         [31:0]      sdram_dq
);

  // requested reset, taken at the end of a slot

  logic request_s, hold, slot_quiet;

  // a register, used as the domain reset and as data in reset_link
  /* verilator lint_off SYNCASYNCNET */
  logic rst_local, rst_slots, slot_clear;
  /* verilator lint_on SYNCASYNCNET */

  sync_bits #(.WIDTH(1)) sync_request (
    .clk(clk_sdram), .rst(rst_sdram), .d(reset_request), .q(request_s)
  );

  // slot_quiet is high one cycle before a slot ends that leaves no read
  // burst behind, so the reset takes hold exactly at the slot boundary
  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram)       hold <= 1'b0;
    else if (!request_s) hold <= 1'b0;
    else if (slot_quiet) hold <= 1'b1;
  end

  reset_link link (
    .clk(clk_sdram),
    .rst(rst_sdram),
    .hold(hold),
    .far_in_reset(bank_in_reset),
    .far_seen(bank_reset_seen),
    .in_reset(rst_local),
    .seen(sdram_reset_seen),
    .fifo_clear(fifo_clear),
    .in_reset_copy(rst_slots),
    .fifo_clear_copy(slot_clear)
  );

  assign sdram_in_reset = rst_local;

  // slots and controller

  slot_cmd_t   slot_cmd;
  logic [3:0]  slot_pos;
  logic [31:0] write_data, read_data;
  logic [3:0]  write_mask;
  logic        read_valid, read_valid_next;

  slot_side slots (
    .clk(clk_sdram),
    .rst(rst_slots),
    .bank_clear(slot_clear),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .b2s_valid(b2s_valid),
    .b2s_ready(b2s_ready),
    .b2s_data(b2s_data),
    .answer_push(answer_push),
    .answer(answer),
    .answer_room(answer_room),
    .line_write(line_write),
    .init_done(init_done),
    .slot_cmd(slot_cmd),
    .slot_pos(slot_pos),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_valid(read_valid),
    .read_valid_next(read_valid_next),
    .read_data(read_data),
    .slot_quiet(slot_quiet),
    .frame_count(frame_count),
    .protocol_error(protocol_error)
  );

  logic        pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_dq_oe;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [3:0]  pin_dqm;
  logic [31:0] pin_dq_out, pin_dq_in;

  sdram_ctrl #(.INIT_WAIT(INIT_WAIT), .READ_CAPTURE(READ_CAPTURE)) ctrl (
    .clk(clk_sdram),
    .rst(rst_local),
    .rst_power(rst_sdram),
    .slot_cmd(slot_cmd),
    .slot_pos(slot_pos),
    .write_data(write_data),
    .write_mask(write_mask),
    .init_done(init_done),
    .read_valid(read_valid),
    .read_valid_next(read_valid_next),
    .read_data(read_data),
    .pin_cke(pin_cke),
    .pin_cs_n(pin_cs_n),
    .pin_ras_n(pin_ras_n),
    .pin_cas_n(pin_cas_n),
    .pin_we_n(pin_we_n),
    .pin_ba(pin_ba),
    .pin_a(pin_a),
    .pin_dqm(pin_dqm),
    .pin_dq_out(pin_dq_out),
    .pin_dq_oe(pin_dq_oe),
    .pin_dq_in(pin_dq_in)
  );

  sdram_phy phy (
    .clk(clk_sdram),
    .clk_out(clk_sdram_out),
    .rst(rst_local),
    .rst_power(rst_sdram),
    .cke(pin_cke),
    .cs_n(pin_cs_n),
    .ras_n(pin_ras_n),
    .cas_n(pin_cas_n),
    .we_n(pin_we_n),
    .ba(pin_ba),
    .a(pin_a),
    .dqm(pin_dqm),
    .dq_out(pin_dq_out),
    .dq_oe(pin_dq_oe),
    .dq_in(pin_dq_in),
    .sdram_clk(sdram_clk),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm),
    .sdram_dq(sdram_dq)
  );

endmodule
