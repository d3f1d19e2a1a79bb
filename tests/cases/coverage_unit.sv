module coverage_unit (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] mode,
  output logic [7:0] count
);

  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else if (mode == 2'd1)
      count <= count + 8'd1;
    else if (mode == 2'd2)
      count <= count - 8'd1;
    else
      count <= count;
  end

endmodule
