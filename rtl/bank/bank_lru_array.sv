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

  // pseudo-lru bits per set in block ram, port a read by stage 4 and port b by the sequencer
  (* ram_style = "block", no_rw_check *) logic [2:0] sets [256];

  always_ff @(posedge clk) read_data <= sets[read_set];

  always_ff @(posedge clk) begin
    if (enable) begin
      if (write) sets[set] <= write_data;
      port_b_data <= sets[set];
    end
  end

endmodule
