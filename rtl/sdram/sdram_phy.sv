module sdram_phy (
  input  logic        clk,
  input  logic        clk_out,
  input  logic        rst,
  input  logic        rst_power,

  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,

  output wire         sdram_clk,
  output wire         sdram_cke,
  output wire         sdram_cs_n,
  output wire         sdram_ras_n,
  output wire         sdram_cas_n,
  output wire         sdram_we_n,
  output wire  [1:0]  sdram_ba,
  output wire  [12:0] sdram_a,
  output wire  [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // clock
  logic clk_q;

  ODDRX1F clock_ddr (.SCLK(clk_out), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(clk_q));
  OB clock_pad (.I(clk_q), .O(sdram_clk));

  // clock enable, cleared by the power reset only
  logic cke_q;

  OFS1P3DX cke_reg (.D(cke), .SP(1'b1), .SCLK(clk), .CD(rst_power), .Q(cke_q));
  OB cke_pad (.I(cke_q), .O(sdram_cke));

  // command and mask, set during reset
  logic [7:0] high_d, high_q;
  wire  [7:0] high_pins;

  assign high_d = {dqm, we_n, cas_n, ras_n, cs_n};

  for (genvar i = 0; i < 8; i++) begin : high_bit
    OFS1P3BX register (.D(high_d[i]), .SP(1'b1), .SCLK(clk), .PD(rst), .Q(high_q[i]));
    OB pad (.I(high_q[i]), .O(high_pins[i]));
  end

  assign {sdram_dqm, sdram_we_n, sdram_cas_n, sdram_ras_n, sdram_cs_n} = high_pins;

  // address and bank
  logic [14:0] low_d, low_q;
  wire  [14:0] low_pins;

  assign low_d = {ba, a};

  for (genvar i = 0; i < 15; i++) begin : low_bit
    OFS1P3DX register (.D(low_d[i]), .SP(1'b1), .SCLK(clk), .CD(rst), .Q(low_q[i]));
    OB pad (.I(low_q[i]), .O(low_pins[i]));
  end

  assign {sdram_ba, sdram_a} = low_pins;

  // data: out, tristate and in registers share the reset, as the IOLOGIC requires
  for (genvar i = 0; i < 32; i++) begin : dq_bit
    logic out_q, off_q, in_d;

    OFS1P3DX out_reg (.D(dq_out[i]), .SP(1'b1), .SCLK(clk), .CD(rst), .Q(out_q));
    OFS1P3BX off_reg (.D(!dq_oe), .SP(1'b1), .SCLK(clk), .PD(rst), .Q(off_q));
    IFS1P3DX in_reg (.D(in_d), .SP(1'b1), .SCLK(clk), .CD(rst), .Q(dq_in[i]));
    BB pad (.I(out_q), .T(off_q), .O(in_d), .B(sdram_dq[i]));
  end

endmodule
