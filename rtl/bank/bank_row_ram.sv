module bank_row_ram #(
  parameter int ROW_BITS = 5,
  parameter int WIDTH    = 72,
  parameter int READS    = 1,
  parameter bit BLOCK    = 1'b1
) (
  input  logic                           clk,

  input  logic                           write,
  input  logic [ROW_BITS-1:0]            write_row,
  input  logic [WIDTH-1:0]               write_data,

  input  logic [READS-1:0][ROW_BITS-1:0] read_row,
  output logic [READS-1:0][WIDTH-1:0]    read_data
);

  // whole rows, one copy per read port
  for (genvar r = 0; r < READS; r++) begin : g_copy
    if (BLOCK) begin : g_block
      // registered read, and undefined for the row written in the same cycle
      (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] rows [2**ROW_BITS];

      always_ff @(posedge clk) begin
        if (write) rows[write_row] <= write_data;
        read_data[r] <= rows[read_row[r]];
      end
    end else begin : g_distributed
      (* ram_style = "distributed" *) logic [WIDTH-1:0] rows [2**ROW_BITS];

      always_ff @(posedge clk) if (write) rows[write_row] <= write_data;

      assign read_data[r] = rows[read_row[r]];
    end
  end

endmodule
