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

  tag_set_t cells_tags;
  logic     collided;
  tag_set_t poison;

  bank_tag_array_cells cells (
    .clk,
    .read_set, .read_tags(cells_tags),
    .port_b_enable, .port_b_write, .port_b_set, .port_b_data, .port_b_tags
  );

  // a read of the set that port b writes at the same edge is undefined in the EBR, and
  // reads the complement of the written tags for one cycle
  always_ff @(posedge clk) begin
    collided <= port_b_enable && port_b_write && port_b_set == read_set;
    poison   <= ~port_b_data;
  end

  assign read_tags = collided ? poison : cells_tags;

  // tag writes for the collision checks of the replay, sampled at the falling edge like
  // the data array's writes
  always @(negedge clk)
    if (port_b_enable && port_b_write) bank_tb.note_tag_write(port_b_set);

endmodule
