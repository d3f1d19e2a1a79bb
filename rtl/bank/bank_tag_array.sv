module bank_tag_array
  import bank_pkg::*;
(
  input  logic       clk,

  input  logic [7:0] read_set,
  output tag_set_t   read_tags,

  input  logic       port_b_enable,
  input  logic       port_b_write,
  input  logic [7:0] port_b_set,
  input  tag_set_t   port_b_data,
  output tag_set_t   port_b_tags
);

  (* no_rw_check *) tag_set_t sets [256];

  always_ff @(posedge clk) read_tags <= sets[read_set];

  always_ff @(posedge clk) begin
    if (port_b_enable) begin
      if (port_b_write) sets[port_b_set] <= port_b_data;
      port_b_tags <= sets[port_b_set];
    end
  end

endmodule
