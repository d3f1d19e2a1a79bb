module reset_link #(
  parameter int COPIES = 1,
  parameter int CLEAR_COPIES = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic hold,
  input  logic far_in_reset,
  input  logic far_seen,
  output logic in_reset,
  output logic seen,
  output logic fifo_clear,
  output logic [COPIES-1:0] in_reset_copy,
  output logic [CLEAR_COPIES-1:0] fifo_clear_copy
);

  logic far_in_reset_s;
  logic far_seen_s;
  logic [3:0] settle;
  logic       release_now;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_far_reset (
    .clk(clk), .rst(rst), .d(far_in_reset), .q(far_in_reset_s)
  );

  sync_bits #(.WIDTH(1)) sync_far_seen (
    .clk(clk), .rst(rst), .d(far_seen), .q(far_seen_s)
  );

  assign release_now = in_reset && !hold && settle == '1 && far_seen_s;

  // The acknowledgement is taken only after 16 cycles in reset, so that one
  // left over from a previous reset has gone low or now belongs to this one.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_reset <= 1'b1;
      settle   <= '0;
    end else if (hold) begin
      in_reset <= 1'b1;
      settle   <= '0;
    end else if (in_reset) begin
      if (settle != '1)    settle   <= settle + 4'd1;
      else if (far_seen_s) in_reset <= 1'b0;
    end
  end

  // Copies of in_reset and fifo_clear for units far apart, one register each so that the
  // placer can put every copy beside its loads. Each changes in the same cycle as its
  // original, and keep stops synthesis from merging them.
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst)              in_reset_copy[k] <= 1'b1;
      else if (hold)        in_reset_copy[k] <= 1'b1;
      else if (release_now) in_reset_copy[k] <= 1'b0;
    end
  end

  logic clear_next;

  assign clear_next = in_reset || far_in_reset_s;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) fifo_clear <= 1'b1;
    else     fifo_clear <= clear_next;
  end

  for (genvar k = 0; k < CLEAR_COPIES; k++) begin : g_clear_copy
    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) fifo_clear_copy[k] <= 1'b1;
      else     fifo_clear_copy[k] <= clear_next;
    end
  end

  assign seen = far_in_reset_s;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (in_reset_copy != {COPIES{in_reset}} || fifo_clear_copy != {CLEAR_COPIES{fifo_clear}})
      $error("reset link: a copy of in_reset or fifo_clear differs from it");
`endif

endmodule
