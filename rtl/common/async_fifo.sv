module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    mem [DEPTH];
  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [DEPTH_LOG2:0] wr_gray_at_rd, rd_gray_at_wr;
  logic [DEPTH_LOG2:0] wr_bin_next, rd_bin_next;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  // write side
  assign wr_ready    = (wr_gray != {~rd_gray_at_wr[DEPTH_LOG2:DEPTH_LOG2-1],
                                    rd_gray_at_wr[DEPTH_LOG2-2:0]});
  assign wr_bin_next = wr_bin + (DEPTH_LOG2+1)'(wr_valid && wr_ready);

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  sync_bits #(.WIDTH(DEPTH_LOG2+1)) sync_rd_ptr (
    .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_at_wr)
  );

  // read side, data taken straight from the memory: it was written at least
  // three read cycles before its pointer arrives
  assign rd_valid    = (rd_gray != wr_gray_at_rd);
  assign rd_data     = mem[rd_bin[DEPTH_LOG2-1:0]];
  assign rd_bin_next = rd_bin + (DEPTH_LOG2+1)'(rd_valid && rd_ready);

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

  sync_bits #(.WIDTH(DEPTH_LOG2+1)) sync_wr_ptr (
    .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_at_rd)
  );

endmodule
