module eth_buffer_ram #(
  parameter int ADDRESS_BITS = 10
) (
  input  logic                    clk_a,
  input  logic                    enable_a,
  input  logic [3:0]              write_a,
  input  logic [ADDRESS_BITS-1:0] address_a,
  input  logic [31:0]             write_data_a,
  output logic [31:0]             read_data_a,

  input  logic                    clk_b,
  input  logic                    enable_b,
  input  logic [ADDRESS_BITS-1:0] address_b,
  output logic [31:0]             read_data_b
);

  // a read of a word that the other port writes in the same cycle is undefined
  (* ram_style = "block", no_rw_check *) logic [31:0] words [2**ADDRESS_BITS];

  always_ff @(posedge clk_a) begin
    if (enable_a) begin
      for (int i = 0; i < 4; i++)
        if (write_a[i]) words[address_a][8*i +: 8] <= write_data_a[8*i +: 8];
      if (write_a == 4'b0) read_data_a <= words[address_a];
    end
  end

  always_ff @(posedge clk_b) begin
    if (enable_b) read_data_b <= words[address_b];
  end

endmodule
