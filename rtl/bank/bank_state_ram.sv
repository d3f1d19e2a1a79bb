module bank_state_ram #(
  parameter int WIDTH = 32
) (
  input  logic             clk,

  input  logic [7:0]       read_set,
  output logic [WIDTH-1:0] read_data,

  input  logic             write,
  input  logic [7:0]       write_set,
  input  logic [WIDTH-1:0] write_data
);

  // per-set state in lut ram, one write port and one asynchronous read port
  (* ram_style = "distributed" *) logic [WIDTH-1:0] sets [256];

  always_ff @(posedge clk) if (write) sets[write_set] <= write_data;

  assign read_data = sets[read_set];

endmodule
