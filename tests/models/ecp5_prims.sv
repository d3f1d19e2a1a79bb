`timescale 1ns / 1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

// pll: outputs follow the programmed dividers and phases once the reference is stable,
// LOCK rises LOCK_NS later (+pll_lock_ns=N overrides it at run time)
module EHXPLLL #(
  parameter string CLKI_DIV_MODE = "",
  parameter int CLKI_DIV = 1,
  parameter int CLKFB_DIV = 1,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int CLKOP_DIV = 8,
  parameter int CLKOS_DIV = 8,
  parameter int CLKOS2_DIV = 8,
  parameter int CLKOS3_DIV = 8,
  parameter int CLKOP_CPHASE = 0,
  parameter int CLKOS_CPHASE = 0,
  parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOP_FPHASE = 0,
  parameter int CLKOS_FPHASE = 0,
  parameter int CLKOS2_FPHASE = 0,
  parameter int CLKOS3_FPHASE = 0,
  parameter string CLKOP_TRIM_POL = "RISING",
  parameter int CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING",
  parameter int CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter string PLL_LOCK_MODE = "0",
  parameter string PLL_LOCK_DELAY = "200",
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED",
  parameter string SYNC_ENABLE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED",
  parameter real LOCK_NS = 2000.0
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  localparam int FEEDBACK_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV :
                                (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                                (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam int FEEDBACK_STEPS = (FEEDBK_PATH == "CLKOS")  ? 8 * CLKOS_CPHASE + CLKOS_FPHASE :
                                  (FEEDBK_PATH == "CLKOS2") ? 8 * CLKOS2_CPHASE + CLKOS2_FPHASE :
                                  (FEEDBK_PATH == "CLKOS3") ? 8 * CLKOS3_CPHASE + CLKOS3_FPHASE :
                                                              8 * CLKOP_CPHASE + CLKOP_FPHASE;

  // reference period, measured on every rising edge
  realtime last_edge = -1.0;
  realtime period = 0.0;
  realtime anchor = 0.0;
  realtime vco = 0.0;
  realtime lock_ns = LOCK_NS;
  bit      running = 1'b0;
  int      generation = 0;

  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;
  assign INTLOCK = LOCK;

  initial begin
    int value;
    LOCK = 1'b0;
    if ($value$plusargs("pll_lock_ns=%d", value)) lock_ns = realtime'(value);
    if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "CLKOS" && FEEDBK_PATH != "CLKOS2" &&
        FEEDBK_PATH != "CLKOS3" && FEEDBK_PATH != "INT_OP")
      $fatal(1, "EHXPLLL %m: feedback path %s is not modelled", FEEDBK_PATH);
    if (CLKI_DIV < 1 || CLKFB_DIV < 1 || FEEDBACK_DIV < 1)
      $fatal(1, "EHXPLLL %m: divider below 1");
  end

  // a new or changed reference restarts the lock
  always @(posedge CLKI or posedge RST) begin
    realtime now, measured;
    now = $realtime;
    if (RST) begin
      running = 1'b0;
      LOCK = 1'b0;
      generation++;
      last_edge = -1.0;
    end else begin
      measured = (last_edge < 0.0) ? 0.0 : now - last_edge;
      last_edge = now;
      if (measured > 0.0 && (period == 0.0 || measured > period * 1.001 ||
                             measured < period * 0.999)) begin
        period = measured;
        running = 1'b0;
        LOCK = 1'b0;
        generation++;
      end else if (measured > 0.0 && !running) begin
        vco = period * realtime'(CLKI_DIV) / realtime'(CLKFB_DIV * FEEDBACK_DIV);
        anchor = now;
        running = 1'b1;
        generation++;
        begin
          automatic int started = generation;
          fork
            begin
              #(lock_ns);
              if (running && generation == started) LOCK = 1'b1;
            end
          join_none
        end
        check_range();
      end
    end
  end

  // a reference that stops for two periods drops the lock and the outputs
  always begin
    #(period > 0.0 ? period : 10.0);
    if (running && last_edge >= 0.0 && $realtime - last_edge > 2.5 * period) begin
      running = 1'b0;
      LOCK = 1'b0;
      period = 0.0;
      last_edge = -1.0;
      generation++;
    end
  end

  function automatic void check_range();
    realtime vco_mhz, pfd_mhz;
    vco_mhz = 1000.0 / vco;
    pfd_mhz = 1000.0 / (period * realtime'(CLKI_DIV));
    if (vco_mhz < 400.0 || vco_mhz > 800.0)
      $display("EHXPLLL %m: VCO %0.1f MHz is outside 400 to 800 MHz", vco_mhz);
    if (pfd_mhz < 3.125 || pfd_mhz > 400.0)
      $display("EHXPLLL %m: phase detector %0.3f MHz is outside 3.125 to 400 MHz", pfd_mhz);
  endfunction

  // one output each: rising edges at anchor + offset + k * divided period
  localparam int DIVIDERS [4] = '{CLKOP_DIV, CLKOS_DIV, CLKOS2_DIV, CLKOS3_DIV};
  localparam int STEPS [4] = '{8 * CLKOP_CPHASE + CLKOP_FPHASE, 8 * CLKOS_CPHASE + CLKOS_FPHASE,
                               8 * CLKOS2_CPHASE + CLKOS2_FPHASE, 8 * CLKOS3_CPHASE + CLKOS3_FPHASE};
  localparam bit ENABLED [4] = '{CLKOP_ENABLE == "ENABLED", CLKOS_ENABLE == "ENABLED",
                                 CLKOS2_ENABLE == "ENABLED", CLKOS3_ENABLE == "ENABLED"};

  logic [3:0] outputs;

  assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = outputs;

  for (genvar o = 0; o < 4; o++) begin : g_output
    initial begin
      realtime out_period, offset, next;
      int started;
      longint k;
      outputs[o] = 1'b0;
      forever begin
        wait (running);
        started = generation;
        out_period = vco * realtime'(DIVIDERS[o]);
        offset = realtime'(STEPS[o] - FEEDBACK_STEPS) * vco / 8.0;
        while (offset < 0.0) offset += out_period;
        k = 0;
        next = anchor + offset;
        while (next < $realtime) begin
          k++;
          next = anchor + offset + realtime'(k) * out_period;
        end
        while (running && generation == started) begin
          #(next - $realtime);
          if (!(running && generation == started)) break;
          outputs[o] = ENABLED[o];
          #(anchor + offset + (realtime'(k) + 0.5) * out_period - $realtime);
          outputs[o] = 1'b0;
          k++;
          next = anchor + offset + realtime'(k) * out_period;
        end
        outputs[o] = 1'b0;
      end
    end
  end

endmodule

// output register with asynchronous clear
module OFS1P3DX (input logic D, SP, SCLK, CD, output logic Q);
  always_ff @(posedge SCLK or posedge CD) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end
endmodule

// output register with asynchronous preset
module OFS1P3BX (input logic D, SP, SCLK, PD, output logic Q);
  always_ff @(posedge SCLK or posedge PD) begin
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
  end
endmodule

// output register with synchronous clear
module OFS1P3IX (input logic D, SP, SCLK, CD, output logic Q);
  always_ff @(posedge SCLK) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end
endmodule

// output register with synchronous preset
module OFS1P3JX (input logic D, SP, SCLK, PD, output logic Q);
  always_ff @(posedge SCLK) begin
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

module IFS1P3BX (input logic D, SP, SCLK, PD, output logic Q);
  always_ff @(posedge SCLK or posedge PD) begin
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
  end
endmodule

module IFS1P3IX (input logic D, SP, SCLK, CD, output logic Q);
  always_ff @(posedge SCLK) begin
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
  end
endmodule

module IFS1P3JX (input logic D, SP, SCLK, PD, output logic Q);
  always_ff @(posedge SCLK) begin
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
  end
endmodule

// D0 and D1 taken on the rising edge, D0 driven while SCLK is high, D1 while low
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

// Q0 is the level taken on the rising edge, Q1 the one taken on the falling edge before it
module IDDRX1F (input logic D, SCLK, RST, output logic Q0, Q1);
  logic rise, fall;
  always_ff @(negedge SCLK or posedge RST) begin
    if (RST) fall <= 1'b0;
    else     fall <= D;
  end
  always_ff @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise <= 1'b0;
      Q0   <= 1'b0;
      Q1   <= 1'b0;
    end else begin
      rise <= D;
      Q0   <= rise;
      Q1   <= fall;
    end
  end
endmodule

// input delay, passed through without delay
module DELAYG #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int DEL_VALUE = 0
) (input logic A, output logic Z);
  assign Z = A;
endmodule

module BB (input logic I, T, output logic O, inout wire B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

module IB (input logic I, output logic O);
  assign O = I;
endmodule

module OB (input logic I, output wire O);
  assign O = I;
endmodule

module OBZ (input logic I, T, output wire O);
  assign O = T ? 1'bz : I;
endmodule

module DCCA (input logic CLKI, CE, output logic CLKO);
  assign CLKO = CLKI & CE;
endmodule
