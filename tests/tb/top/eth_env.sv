`timescale 1ns / 1ps

module eth_env
  import eth_model_pkg::*;
#(
  parameter int SEED = 1,
  parameter int STOP_PORT = 0
) (
  output logic       rgmii0_rxc,         // port 0 line into the device
  output logic       rgmii0_rx_ctl,
  output logic [3:0] rgmii0_rxd,
  input  logic       rgmii0_txc,         // port 0 line out of the device
  input  logic       rgmii0_tx_ctl,
  input  logic [3:0] rgmii0_txd,
  input  logic       rgmii0_mdc,         // port 0 management, pulled up here
  inout  wire        rgmii0_mdio,
  input  logic       rgmii0_phy_rst_n,
  output logic       rgmii0_int_n,

  output logic       rgmii1_rxc,         // port 1, the same
  output logic       rgmii1_rx_ctl,
  output logic [3:0] rgmii1_rxd,
  input  logic       rgmii1_txc,
  input  logic       rgmii1_tx_ctl,
  input  logic [3:0] rgmii1_txd,
  input  logic       rgmii1_mdc,
  inout  wire        rgmii1_mdio,
  input  logic       rgmii1_phy_rst_n,
  output logic       rgmii1_int_n,

  input  logic       clock_stop,         // high stops the receive clock of port STOP_PORT
  output int         sent [2],           // frames put on each receive line
  output int         received [2],       // frames seen from each transmitter
  output int         matched [2],        // frames equal to the expected one
  output int         errors              // failures reported by every model
);

  // phys
  logic mdio0_out, mdio0_oe, mdio1_out, mdio1_oe;

  rgmii_phy #(.PPM(0.0), .SEED(SEED)) phy0 (
    .rxc(rgmii0_rxc), .rx_ctl(rgmii0_rx_ctl), .rxd(rgmii0_rxd),
    .txc(rgmii0_txc), .tx_ctl(rgmii0_tx_ctl), .txd(rgmii0_txd)
  );

  rgmii_phy #(.PPM(0.0), .SEED(SEED + 1)) phy1 (
    .rxc(rgmii1_rxc), .rx_ctl(rgmii1_rx_ctl), .rxd(rgmii1_rxd),
    .txc(rgmii1_txc), .tx_ctl(rgmii1_tx_ctl), .txd(rgmii1_txd)
  );

  mdio_phy #(.ADDRESS(5'd1)) mdio0 (
    .mdc(rgmii0_mdc), .mdio(rgmii0_mdio), .mdio_out(mdio0_out), .mdio_oe(mdio0_oe),
    .rst_n(rgmii0_phy_rst_n), .int_n(rgmii0_int_n)
  );

  mdio_phy #(.ADDRESS(5'd1)) mdio1 (
    .mdc(rgmii1_mdc), .mdio(rgmii1_mdio), .mdio_out(mdio1_out), .mdio_oe(mdio1_oe),
    .rst_n(rgmii1_phy_rst_n), .int_n(rgmii1_int_n)
  );

  assign rgmii0_mdio = mdio0_oe ? mdio0_out : 1'bz;
  assign rgmii1_mdio = mdio1_oe ? mdio1_out : 1'bz;

  pullup (rgmii0_mdio);
  pullup (rgmii1_mdio);

  // counts
  assign sent[0] = phy0.frames_sent;
  assign sent[1] = phy1.frames_sent;
  assign received[0] = phy0.frames_seen;
  assign received[1] = phy1.frames_seen;
  assign matched[0] = phy0.frames_matched;
  assign matched[1] = phy1.frames_matched;
  assign errors = phy0.errors + phy1.errors + mdio0.errors + mdio1.errors;

  // traffic settings, per port
  int  frames [2] = '{100, 100};
  int  size_low [2] = '{MIN_FRAME, MIN_FRAME};
  int  size_high [2] = '{MAX_FRAME, MAX_FRAME};
  int  gap [2] = '{MIN_GAP, MIN_GAP};
  int  bad_percent [2] = '{0, 0};
  bit  echo [2] = '{1'b1, 1'b1};

  // results beyond the counts
  int  planted [2] = '{0, 0};
  int  cut [2] = '{0, 0};
  bit  running [2] = '{1'b0, 1'b0};

  frame_source source = new(SEED);

  function automatic int put(int port, bytes_t frame, int frame_gap, int error_at);
    return port == 0 ? phy0.send_wire(frame, frame_gap, error_at)
                     : phy1.send_wire(frame, frame_gap, error_at);
  endfunction

  function automatic int line_depth(int port);
    return port == 0 ? phy0.line.size() : phy1.line.size();
  endfunction

  // Frames of the configured sizes, of which bad_percent carry a CRC error, RX_ER or a runt
  // length. With echo set, every good frame is expected back on the same port in order, and
  // frames the device drops are skipped and counted by the checker.
  task automatic traffic(int port);
    running[port] = 1'b1;
    if (port == 0) phy0.allow_skip = echo[0];
    else phy1.allow_skip = echo[1];
    for (int n = 0; n < frames[port]; n++) begin
      bytes_t data, frame;
      int kind, error_at, position;
      kind = source.range(0, 99) < bad_percent[port] ? source.range(1, 3) : 0;
      data = source.data(kind == 3 ? source.range(20, MIN_FRAME - 1) :
                         source.range(size_low[port], size_high[port]), n);
      frame = with_fcs(data);
      error_at = kind == 2 ? source.range(0, frame.size() - 1) : -1;
      if (kind == 1) begin
        position = frame.size() - 1 - source.range(0, 3);
        frame[position] = frame[position] ^ 8'h01;
      end
      if (kind != 0) planted[port]++;
      else if (echo[port] && port == 0) phy0.expect_frame(data);
      else if (echo[port]) phy1.expect_frame(data);

      // a short line queue keeps a clock stop near the frame it cuts
      while (line_depth(port) > 2 * MAX_FRAME) #(1000);
      void'(put(port, frame, gap[port], error_at));
    end
    wait_idle(port);
    running[port] = 1'b0;
  endtask

  task automatic start_traffic(int port);
    fork
      traffic(port);
    join_none
  endtask

  task automatic wait_idle(int port);
    if (port == 0) phy0.wait_idle();
    else phy1.wait_idle();
  endtask

  // receive clocks wander within 100 ppm unless set otherwise
  initial begin
    phy0.wander_ppm = 100.0;
    phy1.wander_ppm = 100.0;
  end

  function automatic void drift(int port, real offset_ppm, real wander_limit_ppm);
    if (port == 0) begin
      phy0.ppm = offset_ppm;
      phy0.wander_ppm = wander_limit_ppm;
    end else begin
      phy1.ppm = offset_ppm;
      phy1.wander_ppm = wander_limit_ppm;
    end
  endfunction

  // clock stop of one port, back at another phase each time
  always @(clock_stop) begin
    int cut_before;
    if (STOP_PORT == 0) cut_before = phy0.cut.size();
    else cut_before = phy1.cut.size();
    if (clock_stop && STOP_PORT == 0) phy0.stop_clock();
    else if (clock_stop) phy1.stop_clock();
    else if (STOP_PORT == 0) phy0.start_clock(real'(source.range(0, 7999)) / 1000.0);
    else phy1.start_clock(real'(source.range(0, 7999)) / 1000.0);
    if (STOP_PORT == 0) cut[0] += phy0.cut.size() - cut_before;
    else cut[1] += phy1.cut.size() - cut_before;
  end

  function automatic void report();
    $display("eth_env port 0: sent %0d (%0d planted bad, %0d cut), received %0d, matched %0d, skipped %0d",
             sent[0], planted[0], cut[0], received[0], matched[0], phy0.frames_skipped);
    $display("eth_env port 1: sent %0d (%0d planted bad, %0d cut), received %0d, matched %0d, skipped %0d",
             sent[1], planted[1], cut[1], received[1], matched[1], phy1.frames_skipped);
    $display("eth_env receive clocks from %0.1f to %0.1f ppm and from %0.1f to %0.1f ppm, %0d failures",
             phy0.lowest_ppm, phy0.highest_ppm, phy1.lowest_ppm, phy1.highest_ppm, errors);
  endfunction

endmodule
