module bank_dirty_array (
  input  logic        clk,

  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  set,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // dirty words per set in block ram, read and written by port b only
  (* ram_style = "block", no_rw_check *) logic [31:0] sets [256];

  always_ff @(posedge clk) begin
    if (enable) begin
      if (write) sets[set] <= write_data;
      read_data <= sets[set];
    end
  end

endmodule
