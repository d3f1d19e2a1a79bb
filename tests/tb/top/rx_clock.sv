`timescale 1ns / 1ps

// phy receive clock, wandering within DRIFT_PPM, stopped while stopped is set
module rx_clock #(
  parameter real NOMINAL_NS = 8.0,
  parameter real DRIFT_PPM = 300.0,
  parameter int SEED = 1
) (
  output logic clk
);

  bit      stopped = 1'b0;
  real     ppm = 0.0;
  real     lowest_ppm = 0.0;
  real     highest_ppm = 0.0;
  longint  edges = 0;
  int      state = SEED;

  function automatic real step();
    state = state * 1103515245 + 12345;
    return real'((state >>> 8) & 32'hffff) / 65536.0 - 0.5;
  endfunction

  initial begin
    real half;
    clk = 1'b0;
    ppm = DRIFT_PPM * step();
    forever begin
      if (stopped) begin
        clk = 1'b0;
        wait (!stopped);
      end
      half = NOMINAL_NS * (1.0 + ppm * 1.0e-6) / 2.0;
      #(half);
      clk = 1'b1;
      #(half);
      clk = 1'b0;
      edges++;
      if (edges % 256 == 0) begin
        ppm += DRIFT_PPM * 0.2 * step();
        if (ppm > DRIFT_PPM) ppm = DRIFT_PPM;
        if (ppm < -DRIFT_PPM) ppm = -DRIFT_PPM;
        if (ppm < lowest_ppm) lowest_ppm = ppm;
        if (ppm > highest_ppm) highest_ppm = ppm;
      end
    end
  end

endmodule
