module scratchpad #(
  parameter INIT_FILE = ""
) (
  input  logic        clk,

  input  logic        a_en,
  input  logic [11:0] a_index,
  output logic [31:0] a_rdata,

  input  logic        b_en,
  input  logic [3:0]  b_we,
  input  logic [11:0] b_index,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  logic [31:0] memory [4096];

  initial begin
    if (INIT_FILE != "") $readmemh(INIT_FILE, memory);
  end

  // a fetch of a word that port b writes in the same cycle returns x. saying
  // so lets synthesis place both ports on one set of eight blocks, because
  // otherwise it copies the memory to give the fetch the old data.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (b_en && b_we[i]) memory[b_index][8*i +: 8] <= b_wdata[8*i +: 8];
    end

    if (b_en) b_rdata <= memory[b_index];

    if (a_en) begin
      a_rdata <= memory[a_index];
      for (int i = 0; i < 4; i++) begin
        if (b_en && b_we[i] && a_index == b_index) a_rdata[8*i +: 8] <= 'x;
      end
    end
  end

endmodule
