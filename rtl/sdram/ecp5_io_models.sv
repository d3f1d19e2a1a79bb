/* verilator lint_off DECLFILENAME */
`ifndef SYNTHESIS

module OFS1P3DX (input logic D, SP, SCLK, CD, output logic Q);
  always_ff @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end
endmodule

module OFS1P3BX (input logic D, SP, SCLK, PD, output logic Q);
  always_ff @(posedge SCLK or posedge PD) begin
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
  end
endmodule

module IFS1P3DX (input logic D, SP, SCLK, CD, output logic Q);
  always_ff @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end
endmodule

module ODDRX1F (input logic SCLK, RST, D0, D1, output logic Q);
  logic first, second;
  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end
  assign Q = SCLK ? first : second;
endmodule

module OB (input logic I, output wire O);
  assign O = I;
endmodule

module BB (input logic I, T, output logic O, inout wire B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

`endif
