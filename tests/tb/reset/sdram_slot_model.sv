`timescale 1ns / 1ps

// reset end of the sdram side, taking a requested reset at a slot end
module sdram_slot_model (
  input  logic       clk_sdram,
  input  logic       rst_sdram,
  input  logic       reset_request,
  input  logic [1:0] quiet_mode,

  input  logic       bank_in_reset,
  input  logic       bank_reset_seen,
  output logic       sdram_in_reset,
  output logic       sdram_reset_seen,
  output logic       fifo_clear,

  output logic       slot_last
);

  localparam logic [1:0] QUIET_EVERY_SLOT = 2'd0;
  localparam logic [1:0] QUIET_REFRESH_SLOT = 2'd1;

  // frame R0..R5, W0..W5, D, F
  localparam int NSLOT = 14;
  localparam logic [3:0] SLOT_LENGTH [NSLOT] = '{4'd12, 4'd12, 4'd12, 4'd12, 4'd12, 4'd12,
                                                4'd14, 4'd14, 4'd14, 4'd14, 4'd14, 4'd14,
                                                4'd14, 4'd8};

  logic       request_s, hold, slot_quiet, rst_local, rst_local_copy, fifo_clear_copy;
  logic [3:0] slot, cycle;

  sync_bits #(.WIDTH(1)) sync_request (
    .clk(clk_sdram), .rst(rst_sdram), .d(reset_request), .q(request_s)
  );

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
    .in_reset_copy(rst_local_copy),
    .fifo_clear_copy(fifo_clear_copy)
  );

  assign sdram_in_reset = rst_local;

  // slot position, restarted by the local reset
  always_ff @(posedge clk_sdram or posedge rst_local) begin
    if (rst_local) begin
      slot  <= '0;
      cycle <= '0;
    end else if (slot_last) begin
      slot  <= (slot == 4'(NSLOT - 1)) ? '0 : slot + 4'd1;
      cycle <= '0;
    end else begin
      cycle <= cycle + 4'd1;
    end
  end

  assign slot_last = (cycle == SLOT_LENGTH[slot] - 4'd1);

  // quiet one cycle before the last cycle, so the reset lands on the slot boundary
  always_comb begin
    case (quiet_mode)
      QUIET_EVERY_SLOT:   slot_quiet = (cycle == SLOT_LENGTH[slot] - 4'd2);
      QUIET_REFRESH_SLOT: slot_quiet = (slot == 4'(NSLOT - 1)) && (cycle == SLOT_LENGTH[slot] - 4'd2);
      default:            slot_quiet = 1'b0;
    endcase
  end

endmodule
