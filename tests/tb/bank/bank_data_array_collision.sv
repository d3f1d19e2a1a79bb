module bank_data_array
  import ctrl_pkg::*;
(
  input  logic                   clk,

  input  logic [9:0]             read_index,
  output logic [NWAY-1:0][71:0]  read_word,

  input  logic                   port_b_enable,
  input  logic                   port_b_write,
  input  logic [1:0]             port_b_way,
  input  logic [9:0]             port_b_index,
  input  logic [71:0]            port_b_data,
  output logic [71:0]            port_b_word
);

  logic [NWAY-1:0][71:0] cells_word;
  logic                  collided;
  logic [1:0]            collided_way;
  logic [71:0]           poison;

  bank_data_array_cells cells (
    .clk,
    .read_index, .read_word(cells_word),
    .port_b_enable, .port_b_write, .port_b_way, .port_b_index, .port_b_data, .port_b_word
  );

  // The EBR gives no defined word to a port A read of the word that port B writes at the
  // same edge. That way reads the complement of the written word for one cycle, so a
  // lookup that uses it answers wrong data or an ECC error.
  always_ff @(posedge clk) begin
    collided     <= port_b_enable && port_b_write && port_b_index == read_index;
    collided_way <= port_b_way;
    poison       <= ~port_b_data;
  end

  always_comb begin
    read_word = cells_word;
    if (collided) read_word[collided_way] = poison;
  end

endmodule
