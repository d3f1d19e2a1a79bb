module sync_decode (
  input  logic clk_source,
  input  logic clk_target,
  input  logic rst,
  output logic ready_at_target
);

  logic [1:0] phase;

  always_ff @(posedge clk_source or posedge rst) begin
    if (rst) phase <= 2'b00;
    else     phase <= {phase[0], ~phase[1]};
  end

  // the decode of two source flops reaches the first flop of the target directly
  sync_bits sync_ready (
    .clk(clk_target), .rst(rst), .d(phase == 2'b11), .q(ready_at_target)
  );

endmodule
