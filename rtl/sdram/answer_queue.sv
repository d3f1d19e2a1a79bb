module answer_queue
  import sdram_pkg::*;
#(
  parameter int DEPTH_LOG2 = 5,
  parameter int ROOM = 4
) (
  input  logic    wr_clk,
  input  logic    wr_rst,
  input  logic    push,
  input  answer_t push_data,
  output logic    room,

  input  logic    rd_clk,
  input  logic    rd_rst,
  output logic    rd_valid,
  input  logic    rd_ready,
  output answer_t head
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  answer_t             mem [DEPTH];
  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [DEPTH_LOG2:0] wr_gray_at_rd, rd_gray_at_wr, rd_bin_at_wr, rd_bin_seen;
  logic [DEPTH_LOG2:0] wr_bin_next, rd_bin_next, used;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] g);
    logic [DEPTH_LOG2:0] b;
    b[DEPTH_LOG2] = g[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // a compare in LUTs, where a carry chain would cost more
  function automatic logic above_room(input logic [DEPTH_LOG2:0] count);
    logic [DEPTH_LOG2:0] limit;
    limit      = (DEPTH_LOG2+1)'(DEPTH - ROOM - 1);
    above_room = 1'b0;
    for (int i = 0; i <= DEPTH_LOG2; i++)
      above_room = (count[i] && !limit[i]) || (count[i] == limit[i] && above_room);
  endfunction

  // write side
  assign wr_bin_next  = wr_bin + (DEPTH_LOG2+1)'(push);
  assign rd_bin_at_wr = from_gray(rd_gray_at_wr);
  assign used         = wr_bin - rd_bin_seen;

  always_ff @(posedge wr_clk) begin
    if (push) mem[wr_bin[DEPTH_LOG2-1:0]] <= push_data;
  end

  // Room counts answers not yet seen taken, a cycle late, and leaves out this cycle's
  // push, so it is never too high. The push stays off the path into the compare.
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_bin      <= '0;
      wr_gray     <= '0;
      rd_bin_seen <= '0;
      room        <= 1'b1;
    end else begin
      wr_bin      <= wr_bin_next;
      wr_gray     <= to_gray(wr_bin_next);
      rd_bin_seen <= rd_bin_at_wr;
      room        <= !above_room(used);
    end
  end

  sync_bits #(.WIDTH(DEPTH_LOG2+1)) sync_rd_ptr (
    .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_at_wr)
  );

  // read side
  assign rd_valid    = rd_gray != wr_gray_at_rd;
  assign head        = mem[rd_bin[DEPTH_LOG2-1:0]];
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

`ifndef SYNTHESIS
  always @(posedge wr_clk) begin
    if (push && wr_bin - rd_bin_at_wr == (DEPTH_LOG2+1)'(DEPTH))
      $error("answer queue: push into a full queue");
  end
`endif

endmodule
