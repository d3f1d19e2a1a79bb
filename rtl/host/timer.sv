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
  logic                    write;

  // offset decode: 0x00/0x04 mtime, 0x08 + 8c mtimecmp, 0x40 + 4c msip
  logic       at_time, at_compare, at_soft;
  logic [2:0] compare_slot;
  logic [2:0] soft_index;
  logic       high;

  assign write         = access && req.write;
  assign high          = req.offset[2];
  assign at_time       = (req.offset[15:3] == 13'd0);
  assign compare_slot  = req.offset[5:3];
  assign at_compare    = (req.offset[15:6] == 10'd0) && (compare_slot != 3'd0) &&
                         (compare_slot <= 3'(NCORE));
  assign soft_index    = req.offset[4:2];
  assign at_soft       = (req.offset[15:6] == 10'd1) && (req.offset[5:2] < 4'(NCORE));

  // a written half takes the new bytes and keeps the others as they were
  // before the write, not incremented. the other half counts on
  logic [63:0] mtime_next;
  logic [3:0]  be;
  logic [31:0] wdata;
  logic        time_low, time_high, compare_low, compare_high;
  logic [31:0] time_half;

  assign be           = req.be;
  assign wdata        = req.wdata;
  assign time_low     = write && at_time && !high;
  assign time_high    = write && at_time && high;
  assign compare_low  = write && at_compare && !high;
  assign compare_high = write && at_compare && high;
  assign mtime_next   = mtime + 64'd1;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      mtime <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (!time_low)  mtime[8*b +: 8] <= mtime_next[8*b +: 8];
        else if (be[b]) mtime[8*b +: 8] <= wdata[8*b +: 8];
        if (!time_high)  mtime[32 + 8*b +: 8] <= mtime_next[32 + 8*b +: 8];
        else if (be[b])  mtime[32 + 8*b +: 8] <= wdata[8*b +: 8];
      end
    end
  end

  // compare values, byte by byte
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      for (int c = 0; c < NCORE; c++) mtimecmp[c] <= '1;
      msip <= '0;
    end else begin
      for (int c = 0; c < NCORE; c++) begin
        for (int b = 0; b < 4; b++) begin
          if (compare_low && compare_slot == 3'(c + 1) && be[b])
            mtimecmp[c][8*b +: 8] <= wdata[8*b +: 8];
          if (compare_high && compare_slot == 3'(c + 1) && be[b])
            mtimecmp[c][32 + 8*b +: 8] <= wdata[8*b +: 8];
        end
      end
      if (write && at_soft && be[0]) msip[soft_index] <= wdata[0];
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

  // reads of the compare values come from a copy in lut ram, where a byte
  // never written since reset reads as its reset value of all ones
  logic [31:0] compare_copy [16];
  logic [3:0]  byte_written [16];
  logic [3:0]  copy_index, copy_written;
  logic [31:0] copy_word, compare_half;

  assign copy_index = req.offset[5:2];

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      if (write && at_compare && be[b]) compare_copy[copy_index][8*b +: 8] <= wdata[8*b +: 8];
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      for (int i = 0; i < 16; i++) byte_written[i] <= '0;
    end else if (write && at_compare) begin
      byte_written[copy_index] <= byte_written[copy_index] | be;
    end
  end

  assign copy_word    = compare_copy[copy_index];
  assign copy_written = byte_written[copy_index];

  always_comb begin
    for (int b = 0; b < 4; b++) compare_half[8*b +: 8] = copy_word[8*b +: 8] | {8{!copy_written[b]}};
  end

  assign time_half = high ? mtime[63:32] : mtime[31:0];

  always_comb begin
    rdata = '0;
    error = 1'b0;
    if (at_time)         rdata = time_half;
    else if (at_compare) rdata = compare_half;
    else if (at_soft)    rdata = {31'h0, msip[soft_index]};
    else                 error = 1'b1;
  end

endmodule
