module bank_lru_array (
  input  logic       clk,

  input  logic [7:0] read_set,
  output logic [2:0] read_data,

  input  logic       enable,
  input  logic       write,
  input  logic [7:0] set,
  input  logic [2:0] write_data,
  output logic [2:0] port_b_data
);

  // Pseudo-lru bits per set in lut ram, one copy for stage 4 and one for the sequencer.
  // Both reads are registered and return the old bits of a set written at the same edge.
  (* ram_style = "distributed" *) logic [2:0] sets [256];

  always_ff @(posedge clk) read_data <= sets[read_set];

  always_ff @(posedge clk) begin
    if (enable) begin
      if (write) sets[set] <= write_data;
      port_b_data <= sets[set];
    end
  end

endmodule
