`timescale 1ns / 1ps

module eth_model_tb;

  import eth_model_pkg::*;

  string test_name = "tb_eth_model_loopback";
  string fault = "none";
  int    seed = 1;
  int    errors = 0;
  int    checks = 0;

  `include "checks.svh"

  // two phys, each line looped into the other's transmit checker
  logic       a_rxc, a_rx_ctl, b_rxc, b_rx_ctl;
  logic [3:0] a_rxd, b_rxd;

  rgmii_phy #(.PPM(100.0), .SEED(3)) phy_a (
    .rxc(a_rxc), .rx_ctl(a_rx_ctl), .rxd(a_rxd),
    .txc(b_rxc), .tx_ctl(b_rx_ctl), .txd(b_rxd)
  );

  rgmii_phy #(.PPM(-100.0), .SEED(4)) phy_b (
    .rxc(b_rxc), .rx_ctl(b_rx_ctl), .rxd(b_rxd),
    .txc(a_rxc), .tx_ctl(a_rx_ctl), .txd(a_rxd)
  );

  // mdio station written here, 2.5 MHz, line changed in the middle of mdc low
  logic mdc = 1'b0, station_out = 1'b1, station_oe = 1'b0;
  logic phy_out, phy_oe, phy_rst_n = 1'b1, phy_int_n;
  logic mdio_line;
  int   station_preamble = 32;

  bit   use_env = 1'b0;

  assign mdio_line = phy_oe ? phy_out : station_oe && !use_env ? station_out : 1'b1;

  always @(posedge mdc) if (phy_oe && station_oe) fail("both ends drive mdio");

  mdio_phy #(.ADDRESS(5'd3)) mdio (
    .mdc, .mdio(mdio_line), .mdio_out(phy_out), .mdio_oe(phy_oe), .rst_n(phy_rst_n),
    .int_n(phy_int_n)
  );

  task automatic station_bit(bit drive, bit value, output bit seen);
    station_oe = drive;
    station_out = value;
    #100 mdc = 1'b1;
    seen = use_env ? env_mdio : mdio_line;
    #200 mdc = 1'b0;
    #100;
  endtask

  task automatic station(bit read, logic [4:0] phy, logic [4:0] register,
                         logic [15:0] value, output logic [15:0] result);
    bit seen;
    logic [13:0] head;
    head = {2'b01, read ? 2'b10 : 2'b01, phy, register};
    repeat (station_preamble) station_bit(1'b1, 1'b1, seen);
    for (int i = 13; i >= 0; i--) station_bit(1'b1, head[i], seen);
    if (read) begin
      station_bit(1'b0, 1'b1, seen);
      station_bit(1'b0, 1'b1, seen);
      for (int i = 15; i >= 0; i--) begin
        station_bit(1'b0, 1'b1, seen);
        result[i] = seen;
      end
    end else begin
      station_bit(1'b1, 1'b1, seen);
      station_bit(1'b1, 1'b0, seen);
      for (int i = 15; i >= 0; i--) station_bit(1'b1, value[i], seen);
      result = value;
    end
    station_oe = 1'b0;
    station_bit(1'b0, 1'b1, seen);
  endtask

  frame_source source;

  // the top-level environment with each port's line looped back into its own checker
  logic       env_rxc [2], env_rx_ctl [2], env_int_n [2], env_stop = 1'b0;
  logic [3:0] env_rxd [2];
  wire        env_mdio, env_mdio_other;
  int         env_sent [2], env_received [2], env_matched [2], env_errors;

  assign env_mdio = station_oe && use_env ? station_out : 1'bz;

  eth_env #(.SEED(5), .STOP_PORT(1)) env (
    .rgmii0_rxc(env_rxc[0]), .rgmii0_rx_ctl(env_rx_ctl[0]), .rgmii0_rxd(env_rxd[0]),
    .rgmii0_txc(env_rxc[0]), .rgmii0_tx_ctl(env_rx_ctl[0]), .rgmii0_txd(env_rxd[0]),
    .rgmii0_mdc(use_env && mdc), .rgmii0_mdio(env_mdio), .rgmii0_phy_rst_n(1'b1),
    .rgmii0_int_n(env_int_n[0]),
    .rgmii1_rxc(env_rxc[1]), .rgmii1_rx_ctl(env_rx_ctl[1]), .rgmii1_rxd(env_rxd[1]),
    .rgmii1_txc(env_rxc[1]), .rgmii1_tx_ctl(env_rx_ctl[1]), .rgmii1_txd(env_rxd[1]),
    .rgmii1_mdc(1'b0), .rgmii1_mdio(env_mdio_other), .rgmii1_phy_rst_n(1'b1),
    .rgmii1_int_n(env_int_n[1]),
    .clock_stop(env_stop), .sent(env_sent), .received(env_received), .matched(env_matched),
    .errors(env_errors)
  );

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // check a model's own failures, then forget them
  function automatic void take_failures(string who, ref string failures[$], input int expected);
    if (failures.size() != expected)
      fail($sformatf("%s reported %0d failures, expected %0d%s", who, failures.size(), expected,
                     failures.size() > 0 ? {": ", failures[0]} : ""));
    else checks++;
    failures.delete();
  endfunction

  task automatic loopback_frames(int count, bit short_frames);
    bytes_t data;
    int     total, id;
    for (int n = 0; n < count; n++) begin
      if (short_frames) total = source.range(20, 64);
      else if (n % 4 == 0) total = MIN_FRAME;
      else if (n % 4 == 1) total = MAX_FRAME;
      else total = source.range(MIN_FRAME, MAX_FRAME);
      data = source.data(total, n);
      phy_b.expect_frame(data);
      phy_a.expect_frame(data);
      if (fault == "drop_expected" && n == 1) phy_b.drop_head();
      id = phy_a.send_wire(phy_a.wire_body(data), MIN_GAP + (n % 3 == 2 ? n % 7 : 0));
      id = phy_b.send_wire(phy_b.wire_body(data), MIN_GAP);
    end
    phy_a.wait_idle();
    phy_b.wait_idle();
    #200;
  endtask

  task automatic measure_ppm(bit phy, output real ppm);
    realtime start;
    if (phy) @(posedge b_rxc);
    else @(posedge a_rxc);
    start = $realtime;
    if (phy) repeat (5000) @(posedge b_rxc);
    else repeat (5000) @(posedge a_rxc);
    ppm = (8.0 / (($realtime - start) / 5000.0) - 1.0) * 1.0e6;
  endtask

  task automatic test_loopback();
    int matched_before;
    real measured_a, measured_b;

    // known fcs values
    check(crc32('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}) ==
          32'hCBF4_3926, "crc32 of the check string");
    check(fcs_good(with_fcs(source.data(100, 1))), "a frame with its own fcs checks good");

    // back to back at the minimum gap, both directions
    loopback_frames(24, 1'b0);
    check(phy_b.frames_matched == 24 && phy_a.frames_matched == 24,
          $sformatf("frames matched %0d and %0d of 24", phy_b.frames_matched, phy_a.frames_matched));
    check(phy_b.gap_lowest == MIN_GAP, $sformatf("lowest gap %0d", phy_b.gap_lowest));
    check(phy_b.expected_count() == 0 && phy_a.expected_count() == 0, "expected queues empty");

    // short frames padded by the sender
    matched_before = phy_b.frames_matched;
    loopback_frames(8, 1'b1);
    check(phy_b.frames_matched == matched_before + 8, "padded frames matched");

    // drift, measured over 40 us on each clock
    fork
      measure_ppm(1'b0, measured_a);
      measure_ppm(1'b1, measured_b);
    join
    check(measured_a > 99.0 && measured_a < 101.0, $sformatf("phy a runs at %0.2f ppm", measured_a));
    check(measured_b < -99.0 && measured_b > -101.0, $sformatf("phy b runs at %0.2f ppm", measured_b));
    phy_a.ppm = -40.0;
    measure_ppm(1'b0, measured_a);
    check(measured_a < -39.0 && measured_a > -41.0,
          $sformatf("phy a changed to %0.2f ppm", measured_a));

    // clock stopped mid-frame, restarted at an offset
    begin
      bytes_t data;
      int id, cut_id;
      data = source.data(MAX_FRAME, 100);
      phy_b.expect_frame(data);
      cut_id = phy_a.send_wire(phy_a.wire_body(data));
      data = source.data(200, 101);
      phy_b.expect_frame(data);
      id = phy_a.send_wire(phy_a.wire_body(data));
      #3000;
      phy_a.stop_clock();
      phy_b.abort_head();
      #1000;
      phy_a.start_clock(3.3);
      phy_a.wait_idle();
      #200;
      check(phy_a.frame_cut(cut_id), "the frame on the line was cut");
      check(phy_b.frames_aborted == 1, $sformatf("%0d frames seen cut", phy_b.frames_aborted));
      check(phy_a.last_sent == id, "the frame after the cut went out");
    end
    take_failures("phy a", phy_a.failures, 0);
    take_failures("phy b", phy_b.failures, 0);
  endtask

  // each check of the transmit checker sees a bad line once
  task automatic test_checker_faults();
    bytes_t data, frame;
    int id, position;

    data = source.data(100, 1);
    phy_b.expect_frame(data);
    frame = phy_a.wire_body(data);
    position = frame.size() - 2;
    frame[position] = frame[position] ^ 8'h10;
    id = phy_a.send_wire(frame);
    phy_a.wait_idle();
    #100;
    check(phy_b.failures.size() > 0 && contains(phy_b.failures[0], "fcs"), "a bad fcs is seen");
    take_failures("phy b on a bad fcs", phy_b.failures, 1);

    phy_b.expect_frame(data);
    id = phy_a.send_wire(phy_a.wire_body(data), MIN_GAP, 30);
    phy_b.expect_frame(data);
    id = phy_a.send_wire(phy_a.wire_body(data), MIN_GAP - 1);
    phy_b.expect_frame(data);
    id = phy_a.send_wire(phy_a.wire_body(data), MIN_GAP, -1, PREAMBLE_BYTES - 1);
    frame = phy_a.wire_body(data);
    void'(frame.pop_front());
    phy_b.expect_frame(data);
    id = phy_a.send_wire(frame);
    phy_a.wait_idle();
    #100;
    take_failures("phy b on error, short gap, short preamble and short frame", phy_b.failures, 5);
    check(phy_b.expected_count() == 0, "each bad frame took its expected entry");

    phy_b.forget_gap();
    phy_a.send_idle(50);
    id = phy_a.send_wire(phy_a.wire_body(data));
    phy_a.wait_idle();
    #100;
    take_failures("phy b on an unexpected frame", phy_b.failures, 1);
  endtask

  task automatic test_mdio();
    logic [15:0] value;

    station(1'b1, 5'd3, 5'd1, 16'h0, value);
    check(value == 16'h796D, $sformatf("status register reads %04x", value));
    station(1'b0, 5'd3, 5'd4, 16'h1234, value);
    station(1'b1, 5'd3, 5'd4, 16'h0, value);
    check(value == 16'h1234, $sformatf("register 4 reads %04x after a write of 1234", value));
    station(1'b0, 5'd3, 5'd1, 16'h0000, value);
    station(1'b1, 5'd3, 5'd1, 16'h0, value);
    check(value == 16'h796D, "status register is read-only");
    station(1'b1, 5'd7, 5'd4, 16'h0, value);
    check(value == 16'hFFFF, "another address leaves the line pulled up");
    check(mdio.reads == 3 && mdio.writes == 2 && mdio.foreign == 1,
          $sformatf("mdio reads %0d, writes %0d, other %0d", mdio.reads, mdio.writes, mdio.foreign));

    phy_rst_n = 1'b0;
    #1000 phy_rst_n = 1'b1;
    station(1'b1, 5'd3, 5'd4, 16'h0, value);
    check(value == 16'hA504, $sformatf("register 4 reads %04x after reset", value));
    check(mdio.resets == 1 && mdio.reset_low_ns > 999.0, "reset pulse measured");

    // the model must refuse a short preamble
    station_preamble = 20;
    station(1'b0, 5'd3, 5'd4, 16'h5555, value);
    station_preamble = 32;
    take_failures("mdio on a short preamble", mdio.failures, 1);
    station(1'b1, 5'd3, 5'd4, 16'h0, value);
    check(value == 16'hA504, "a write with a short preamble is ignored");
    take_failures("mdio", mdio.failures, 0);
  endtask

  // traffic both ways, a clock stop between frames, management through the pin
  task automatic test_env();
    logic [15:0] value;
    env.frames = '{40, 25};
    env.size_low = '{MIN_FRAME, 200};
    env.size_high = '{MAX_FRAME, 300};
    env.drift(1, -100.0, 0.0);
    if (fault == "env_drop") begin
      #1 env.phy0.drop_head();
    end
    env.start_traffic(0);
    env.start_traffic(1);
    #1000;
    if (fault == "env_drop") env.phy0.drop_head();
    wait (!env.running[1]);
    env_stop = 1'b1;
    #2000;
    env_stop = 1'b0;
    #100;
    env.frames[1] = 10;
    env.start_traffic(1);
    #100;
    wait (!env.running[0] && !env.running[1]);
    #500;
    env.report();
    check(env_sent[0] == 40 && env_received[0] == 40 && env_matched[0] == 40,
          $sformatf("port 0 sent %0d, received %0d, matched %0d of 40", env_sent[0],
                    env_received[0], env_matched[0]));
    check(env_sent[1] == 35 && env_received[1] == 35 && env_matched[1] == 35,
          $sformatf("port 1 sent %0d, received %0d, matched %0d of 35", env_sent[1],
                    env_received[1], env_matched[1]));
    check(env.cut[1] == 0 && env.phy1.clock_stopped == 1'b0, "the clock stop between frames");
    use_env = 1'b1;
    station(1'b0, 5'd1, 5'd9, 16'hBEEF, value);
    station(1'b1, 5'd1, 5'd9, 16'h0, value);
    check(value == 16'hBEEF, $sformatf("register 9 reads %04x through the pin", value));
    use_env = 1'b0;
    check(env_errors == 0, $sformatf("%0d failures in the environment", env_errors));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("seed=%d", seed));
    source = new(seed);
    phy_b.plant = fault;
    #100;

    case (test_name)
      "tb_eth_model_loopback": test_loopback();
      "tb_eth_model_checker": test_checker_faults();
      "tb_eth_model_mdio": test_mdio();
      "tb_eth_env": test_env();
      default: fail("unknown test");
    endcase

    $display("%s: %0d checks, %0d failed", test_name, checks, errors);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #5ms;
    fail("time limit reached");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
