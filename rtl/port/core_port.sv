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

  localparam int REQUEST_W = $bits(cp_req_t);

  logic        up_valid, up_ready, up_read_valid, up_read_ready;
  cp_req_t     up_data, up_read_data;
  logic        down_valid, down_ready, down_read_valid, down_read_ready;
  logic [64:0] down_data, down_read_data;

  logic        bank_running, slot_busy;
  logic [2:0]  stores_taken, stores_freed;
  logic        running_at_core, slot_busy_at_core;
  logic [2:0]  taken_at_core, freed_at_core;
  logic        fifo_clear_core, fifo_clear_bank, core_reset_at_bank;
  logic        bank_side_reset, fifo_clear_at_bank;

  // the fifos are cleared only in a port reset, which comes with rst_core. a bank
  // domain reset alone leaves them, so no request or answer in the crossing is lost
  assign fifo_clear_core = rst_fifo_core && rst_core;

  // reset synchronizers, asserted at once and released on the second clk_bank edge
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_core_reset (
    .clk (clk_bank),
    .rst (rst_core),
    .d   (1'b0),
    .q   (core_reset_at_bank)
  );

  assign fifo_clear_bank = rst_fifo_bank && core_reset_at_bank;

  // the bank side is reset only when its fifo end is cleared with the banks in reset
  // (power-up), so no request it sent earlier can still be answered
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_bank_side_reset (
    .clk (clk_bank),
    .rst (fifo_clear_bank && rst_bank),
    .d   (1'b0),
    .q   (bank_side_reset)
  );

  port_core core_side (
    .clk_core,
    .rst_core,
    .fifo_clear     (fifo_clear_core),
    .fifo_reset     (rst_fifo_core),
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
    .request_valid  (up_valid),
    .request_ready  (up_ready),
    .request        (up_data),
    .response_valid (down_read_valid),
    .response_ready (down_read_ready),
    .response       (down_read_data),
    .bank_running   (running_at_core),
    .slot_busy      (slot_busy_at_core),
    .stores_taken   (taken_at_core),
    .stores_freed   (freed_at_core)
  );

  // requests, clk_core to clk_bank
  async_fifo #(.WIDTH(REQUEST_W), .DEPTH_LOG2(2)) request_fifo (
    .wr_clk   (clk_core),
    .wr_rst   (fifo_clear_core),
    .wr_valid (up_valid),
    .wr_ready (up_ready),
    .wr_data  (up_data),
    .rd_clk   (clk_bank),
    .rd_rst   (fifo_clear_bank),
    .rd_valid (up_read_valid),
    .rd_ready (up_read_ready),
    .rd_data  (up_read_data)
  );

  // load answers, clk_bank to clk_core
  async_fifo #(.WIDTH(65), .DEPTH_LOG2(2)) response_fifo (
    .wr_clk   (clk_bank),
    .wr_rst   (fifo_clear_bank),
    .wr_valid (down_valid),
    .wr_ready (down_ready),
    .wr_data  (down_data),
    .rd_clk   (clk_core),
    .rd_rst   (fifo_clear_core),
    .rd_valid (down_read_valid),
    .rd_ready (down_read_ready),
    .rd_data  (down_read_data)
  );

  // store counts are gray coded. the slot flag reads busy until its synchronizer
  // has filled, so port_busy never drops during a port reset
  sync_bits #(.WIDTH(8), .RESET_VALUE(8'b0100_0000)) sync_to_core (
    .clk (clk_core),
    .rst (fifo_clear_core),
    .d   ({bank_running, slot_busy, stores_taken, stores_freed}),
    .q   ({running_at_core, slot_busy_at_core, taken_at_core, freed_at_core})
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
    .fifo_reset     (fifo_clear_at_bank),
    .request_valid  (up_read_valid),
    .request_ready  (up_read_ready),
    .request        (up_read_data),
    .response_valid (down_valid),
    .response_ready (down_ready),
    .response       (down_data),
    .running        (bank_running),
    .slot_busy,
    .stores_taken,
    .stores_freed,
    .req_valid,
    .req_ready,
    .req,
    .rsp_valid,
    .rsp
  );

endmodule
