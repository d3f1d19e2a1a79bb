`timescale 1ns / 1ps

// Icarus cannot read the pll of tests/models/ecp5_prims.sv (unpacked array parameters,
// automatic variables in a named block), so this one keeps to what it accepts. It locks
// once, LOCK_NS after the second reference edge, and never loses lock.
module EHXPLLL #(
  parameter CLKI_DIV_MODE = "",
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = "0",
  parameter PLL_LOCK_DELAY = "200",
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  parameter real LOCK_NS = 2000.0
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  localparam integer FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV :
                                    (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                                    (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam integer FEEDBACK_STEPS = (FEEDBK_PATH == "CLKOS")  ? 8 * CLKOS_CPHASE + CLKOS_FPHASE :
                                      (FEEDBK_PATH == "CLKOS2") ? 8 * CLKOS2_CPHASE + CLKOS2_FPHASE :
                                      (FEEDBK_PATH == "CLKOS3") ? 8 * CLKOS3_CPHASE + CLKOS3_FPHASE :
                                                                  8 * CLKOP_CPHASE + CLKOP_FPHASE;

  realtime first_edge = -1.0;
  realtime anchor = 0.0;
  realtime vco = 0.0;
  reg      running = 1'b0;
  reg [3:0] outputs = 4'h0;

  assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = outputs;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;
  assign INTLOCK = LOCK;

  initial LOCK = 1'b0;

  // vco period from the first two reference edges
  always @(posedge CLKI) begin
    if (!running && first_edge < 0.0) begin
      first_edge = $realtime;
    end else if (!running) begin
      vco = ($realtime - first_edge) * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
      anchor = $realtime;
      running = 1'b1;
      if (1000.0 / vco < 400.0 || 1000.0 / vco > 800.0)
        $display("EHXPLLL %m: VCO %0.1f MHz is outside 400 to 800 MHz", 1000.0 / vco);
      #(LOCK_NS) LOCK = 1'b1;
    end
  end

  // edges at anchor + offset + k half periods, so no rounding builds up
  for (genvar o = 0; o < 4; o++) begin : g_output
    localparam integer DIVIDER = (o == 0) ? CLKOP_DIV : (o == 1) ? CLKOS_DIV :
                                 (o == 2) ? CLKOS2_DIV : CLKOS3_DIV;
    localparam integer STEPS = (o == 0) ? 8 * CLKOP_CPHASE + CLKOP_FPHASE :
                               (o == 1) ? 8 * CLKOS_CPHASE + CLKOS_FPHASE :
                               (o == 2) ? 8 * CLKOS2_CPHASE + CLKOS2_FPHASE :
                                          8 * CLKOS3_CPHASE + CLKOS3_FPHASE;
    localparam ENABLE = (o == 0) ? CLKOP_ENABLE : (o == 1) ? CLKOS_ENABLE :
                        (o == 2) ? CLKOS2_ENABLE : CLKOS3_ENABLE;

    realtime half, offset;
    integer  k;

    initial begin
      wait (running);
      half = vco * DIVIDER / 2.0;
      offset = (STEPS - FEEDBACK_STEPS) * vco / 8.0;
      while (offset < 0.0) offset = offset + 2.0 * half;
      k = 0;
      if (ENABLE == "ENABLED") begin
        forever begin
          #(anchor + offset + k * half - $realtime);
          outputs[o] = ~k[0];
          k = k + 1;
        end
      end
    end
  end

endmodule
