module timer
  import ctrl_pkg::*;
  import host_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core,

  input  logic             access,
  input  target_req_t      req,
  output logic [31:0]      rdata,
  output logic             error,

  output logic [NCORE-1:0] mtip,
  output logic [NCORE-1:0] msip
);

  logic [63:0]             mtime;
  logic [63:0]             mtimecmp [NCORE];
  logic [63:0]             compare;
  logic                    write;
  logic [31:0]             written;

  // offset decode: 0x00/0x04 mtime, 0x08 + 8c mtimecmp, 0x40 + 4c msip
  logic       at_time, at_compare, at_soft;
  logic [2:0] compare_index;
  logic [2:0] soft_index;
  logic       high;

  assign write         = access && req.write;
  assign high          = req.offset[2];
  assign at_time       = (req.offset[15:3] == 13'd0);
  assign compare_index = req.offset[5:3] - 3'd1;
  assign at_compare    = (req.offset[15:3] >= 13'd1) && (req.offset[15:3] <= 13'(NCORE));
  assign soft_index    = req.offset[4:2];
  assign compare       = mtimecmp[compare_index];
  assign at_soft       = (req.offset[15:6] == 10'd1) && (req.offset[5:2] < 4'(NCORE));

  always_comb begin
    rdata   = '0;
    error   = 1'b0;
    written = merge_bytes(32'h0, req.wdata, req.be);
    if (at_time) begin
      rdata   = high ? mtime[63:32] : mtime[31:0];
      written = merge_bytes(rdata, req.wdata, req.be);
    end else if (at_compare) begin
      rdata   = high ? compare[63:32] : compare[31:0];
      written = merge_bytes(rdata, req.wdata, req.be);
    end else if (at_soft) begin
      rdata   = {31'h0, msip[soft_index]};
      written = merge_bytes(rdata, req.wdata, req.be);
    end else begin
      error = 1'b1;
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      mtime    <= '0;
      for (int c = 0; c < NCORE; c++) mtimecmp[c] <= '1;
      msip     <= '0;
    end else begin
      mtime <= mtime + 64'd1;
      if (write && at_time) begin
        if (high) mtime[63:32] <= written;
        else      mtime[31:0]  <= written;
      end
      if (write && at_compare) begin
        mtimecmp[compare_index] <= high ? {written, compare[31:0]} : {compare[63:32], written};
      end
      if (write && at_soft) msip[soft_index] <= written[0];
    end
  end

  // compare registered, one cycle behind mtime
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      mtip <= '0;
    end else begin
      for (int c = 0; c < NCORE; c++) mtip[c] <= (mtime >= mtimecmp[c]);
    end
  end

endmodule
