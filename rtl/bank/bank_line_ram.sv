module bank_line_ram #(
  parameter int ROW_BITS = 5,
  parameter int READS    = 1
) (
  input  logic                               clk,

  input  logic                               write,
  input  logic [ROW_BITS-1:0]                write_row,
  input  logic [7:0]                         write_bytes,
  input  logic [63:0]                        write_data,

  input  logic [READS-1:0][ROW_BITS-1:0]     read_row,
  output logic [READS-1:0][63:0]             read_data
);

  // one dword a row in lut ram, one copy per read port
  for (genvar r = 0; r < READS; r++) begin : g_copy
    (* ram_style = "distributed" *) logic [63:0] rows [2**ROW_BITS];

    always_ff @(posedge clk) begin
      for (int i = 0; i < 8; i++)
        if (write && write_bytes[i]) rows[write_row][8*i +: 8] <= write_data[8*i +: 8];
    end

    assign read_data[r] = rows[read_row[r]];
  end

endmodule
