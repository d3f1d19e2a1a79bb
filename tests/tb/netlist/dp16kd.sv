`timescale 1ns / 1ps

// Yosys's ECP5 library declares DP16KD without behaviour, so the netlist run has this one.
// It covers what synth_ecp5 writes: no output register, chip select decode 0b000, ports of
// 1 to 18 bits each, or a 36-bit write on port A with a 36-bit read on port B. Anything
// else stops the run at time 0 rather than simulate a cell that is not modelled.
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0,
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0,
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0,
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0,
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0,
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0,
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0,
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0,
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0,
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0,
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0,
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0,
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam bit WIDE = (DATA_WIDTH_A == 36);

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                     ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                     ADB3, ADB2, ADB1, ADB0};

  reg [17:0] doa = 18'h0;
  reg [17:0] dob = 18'h0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire select_a = ({CSA2, CSA1, CSA0} == 3'b000);
  wire select_b = ({CSB2, CSB1, CSB0} == 3'b000);

  // 1024 rows of 18 bits, in the order of the INITVAL words
  reg [17:0] rows [0:1023];

  localparam [64*320-1:0] INITIAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  integer r;

  initial begin
    for (r = 0; r < 1024; r = r + 1) rows[r] = INITIAL[320 * (r / 16) + 20 * (r % 16) +: 18];
  end

  // unsupported settings
  function automatic bit width_known(input integer width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18;
  endfunction

  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD %m: output register (REGMODE) is not modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: chip select decode other than 0b000 is not modelled");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: RESETMODE %s is not known", RESETMODE);
    if (WIDE ? DATA_WIDTH_B != 36 : !(width_known(DATA_WIDTH_A) && width_known(DATA_WIDTH_B)))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
  end

  // A narrow word sits in a row as the 9-bit halves split it: a 9-bit word holds two 4-bit
  // words and a spare bit, a 4-bit word two 2-bit words, a 2-bit word two 1-bit words.
  function automatic integer bit_base(input integer width, input integer index);
    integer nibble;
    if (width == 18) return 0;
    if (width == 9) return 9 * (index % 2);
    nibble = index / (4 / width);
    return 9 * ((nibble / 2) % 2) + 4 * (nibble % 2) + width * (index % (4 / width));
  endfunction

  function automatic integer row_of(input integer width, input logic [13:0] address);
    case (width)
      18:      return address[13:4];
      9:       return address[13:3] / 2;
      4:       return address[13:2] / 4;
      2:       return address[13:1] / 8;
      default: return address / 16;
    endcase
  endfunction

  function automatic integer index_of(input integer width, input logic [13:0] address);
    case (width)
      18:      return 0;
      9:       return address[13:3];
      4:       return address[13:2];
      2:       return address[13:1];
      default: return address;
    endcase
  endfunction

  // read of one port as it stands before this edge
  function automatic [17:0] read_word(input integer width, input logic [13:0] address);
    reg [17:0] row;
    integer base;
    row = rows[row_of(width, address)];
    base = bit_base(width, index_of(width, address));
    read_word = '0;
    for (int i = 0; i < 18; i++) if (i < width) read_word[i] = row[base + i];
  endfunction

  // x18 writes its two 9-bit bytes under AD[1:0], narrower widths the whole word
  task automatic write_word(input integer width, input logic [13:0] address, input [17:0] data);
    integer row, base;
    row = row_of(width, address);
    base = bit_base(width, index_of(width, address));
    for (int i = 0; i < 18; i++) begin
      if (width == 18 ? address[i / 9] : i < width) rows[row][base + i] <= data[i];
    end
  endtask

  generate
    if (WIDE) begin : g_wide
      // port A writes {DIB, DIA} under AD[3:0], port B reads {DOB, DOA}
      always @(posedge clock_a) begin
        if (CEA && WEA && select_a) begin
          for (int i = 0; i < 36; i++) begin
            if (ada[i / 9]) rows[{ada[13:5], i >= 18}][i % 18] <= (i < 18) ? dia[i] : dib[i - 18];
          end
        end
      end

      if (RESETMODE == "ASYNC") begin : g_async
        always @(posedge clock_b or posedge RSTB) begin
          if (RSTB) {dob, doa} <= '0;
          else if (CEB && select_b) {dob, doa} <= {rows[{adb[13:5], 1'b1}], rows[{adb[13:5], 1'b0}]};
        end
      end else begin : g_sync
        always @(posedge clock_b) begin
          if (RSTB) {dob, doa} <= '0;
          else if (CEB && select_b) {dob, doa} <= {rows[{adb[13:5], 1'b1}], rows[{adb[13:5], 1'b0}]};
        end
      end
    end else begin : g_ports
      for (genvar p = 0; p < 2; p++) begin : g_port
        localparam integer WIDTH = p ? DATA_WIDTH_B : DATA_WIDTH_A;
        localparam MODE = p ? WRITEMODE_B : WRITEMODE_A;

        wire        clock = p ? clock_b : clock_a;
        wire        reset = p ? RSTB : RSTA;
        wire        enable = p ? (CEB && select_b) : (CEA && select_a);
        wire        write = p ? WEB : WEA;
        wire [13:0] address = p ? adb : ada;
        wire [17:0] data = p ? dib : dia;

        // the reset acts on the output only, a write goes ahead
        always @(posedge clock) if (enable && write) write_word(WIDTH, address, data);

        function automatic [17:0] next_out();
          reg [17:0] merged;
          merged = read_word(WIDTH, address);
          if (write && MODE == "WRITETHROUGH") begin
            for (int i = 0; i < 18; i++)
              if (WIDTH == 18 ? address[i / 9] : i < WIDTH) merged[i] = data[i];
          end
          return merged;
        endfunction

        wire hold = !enable || (write && MODE == "NORMAL");

        if (RESETMODE == "ASYNC") begin : g_async
          always @(posedge clock or posedge reset) begin
            if (reset)     begin if (p) dob <= '0; else doa <= '0; end
            else if (!hold) begin if (p) dob <= next_out(); else doa <= next_out(); end
          end
        end else begin : g_sync
          always @(posedge clock) begin
            if (reset)     begin if (p) dob <= '0; else doa <= '0; end
            else if (!hold) begin if (p) dob <= next_out(); else doa <= next_out(); end
          end
        end
      end
    end
  endgenerate

endmodule
