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

  logic [NWAY-1:0][71:0] way_word;

  // One true dual-port memory per way, port A reads, port B reads or writes. Port B clears
  // the output register of the ways it does not read, so the word is an or of the ways.
  for (genvar w = 0; w < NWAY; w++) begin : g_way
    (* no_rw_check *) logic [71:0] words [1024];

    always_ff @(posedge clk) read_word[w] <= words[read_index];

    always_ff @(posedge clk) begin
      if (port_b_enable) begin
        if (port_b_way == 2'(w)) begin
          if (port_b_write) words[port_b_index] <= port_b_data;
          way_word[w] <= words[port_b_index];
        end else begin
          way_word[w] <= '0;
        end
      end
    end
  end

  always_comb begin
    port_b_word = '0;
    for (int w = 0; w < NWAY; w++) port_b_word |= way_word[w];
  end

endmodule
