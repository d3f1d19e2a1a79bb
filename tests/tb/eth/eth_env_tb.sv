`timescale 1ns / 1ps

module eth_env_tb;

  import ctrl_pkg::*;
  import host_pkg::*;
  import eth_model_pkg::*;

  string test_name = "tb_eth_env_echo";
  string fault = "none";
  int    errors = 0;
  int    checks = 0;

  `include "checks.svh"

  logic clk_core = 1'b0, clk_tx = 1'b0, clk_tx90 = 1'b0;
  logic rst_core = 1'b1, rst_tx = 1'b1;
  logic [1:0] rst_rx = 2'b11;

  initial begin
    #3.7;
    forever #10 clk_core = ~clk_core;
  end

  initial forever #4 clk_tx = ~clk_tx;

  initial begin
    #2;
    forever #4 clk_tx90 = ~clk_tx90;
  end

  // per port
  logic        reg_access [2];
  target_req_t reg_req [2];
  logic [31:0] reg_rdata [2];
  logic        reg_error [2];
  logic        buf_req_valid [2];
  logic        buf_req_ready [2];
  rb_req_t     buf_req [2];
  logic        buf_rsp_valid [2];
  rb_rsp_t     buf_rsp [2];
  logic        irq [2];
  logic        rxc [2], rx_ctl [2], txc [2], tx_ctl [2];
  logic [3:0]  rxd [2], txd [2];
  logic        mdc [2], mdio_out [2], mdio_oe [2], mdio_in [2], phy_rst_n [2], int_n [2];
  wire         mdio0, mdio1;

  BB pad0 (.I(mdio_out[0]), .T(!mdio_oe[0]), .O(mdio_in[0]), .B(mdio0));
  BB pad1 (.I(mdio_out[1]), .T(!mdio_oe[1]), .O(mdio_in[1]), .B(mdio1));

  for (genvar p = 0; p < 2; p++) begin : g_port
    eth_mac mac (
      .clk_core, .rst_core,
      .reg_access(reg_access[p]), .reg_req(reg_req[p]), .reg_rdata(reg_rdata[p]),
      .reg_error(reg_error[p]),
      .buf_req_valid(buf_req_valid[p]), .buf_req_ready(buf_req_ready[p]), .buf_req(buf_req[p]),
      .buf_rsp_valid(buf_rsp_valid[p]), .buf_rsp(buf_rsp[p]),
      .irq(irq[p]),
      .clk_tx, .clk_tx90, .rst_tx, .rst_rx(rst_rx[p]),
      .rgmii_rxc(rxc[p]), .rgmii_rx_ctl(rx_ctl[p]), .rgmii_rxd(rxd[p]),
      .rgmii_txc(txc[p]), .rgmii_tx_ctl(tx_ctl[p]), .rgmii_txd(txd[p]),
      .mdc(mdc[p]), .mdio_out(mdio_out[p]), .mdio_oe(mdio_oe[p]), .mdio_in(mdio_in[p]),
      .phy_rst_n(phy_rst_n[p]), .phy_int_n(int_n[p])
    );
  end

  logic clock_stop = 1'b0;
  int   sent [2], received [2], matched [2], env_errors;

  eth_env #(.SEED(3), .STOP_PORT(0)) env (
    .rgmii0_rxc(rxc[0]), .rgmii0_rx_ctl(rx_ctl[0]), .rgmii0_rxd(rxd[0]),
    .rgmii0_txc(txc[0]), .rgmii0_tx_ctl(tx_ctl[0]), .rgmii0_txd(txd[0]),
    .rgmii0_mdc(mdc[0]), .rgmii0_mdio(mdio0), .rgmii0_phy_rst_n(phy_rst_n[0]),
    .rgmii0_int_n(int_n[0]),
    .rgmii1_rxc(rxc[1]), .rgmii1_rx_ctl(rx_ctl[1]), .rgmii1_rxd(rxd[1]),
    .rgmii1_txc(txc[1]), .rgmii1_tx_ctl(tx_ctl[1]), .rgmii1_txd(txd[1]),
    .rgmii1_mdc(mdc[1]), .rgmii1_mdio(mdio1), .rgmii1_phy_rst_n(phy_rst_n[1]),
    .rgmii1_int_n(int_n[1]),
    .clock_stop, .sent, .received, .matched, .errors(env_errors)
  );

  // register and buffer windows of one port, one access at a time
  task automatic register(int p, bit write, logic [15:0] offset, logic [31:0] wdata,
                          output logic [31:0] rdata);
    @(posedge clk_core);
    #1;
    reg_access[p] = 1'b1;
    reg_req[p] = '{write, offset[15:2], wdata, 4'hF};
    @(negedge clk_core);
    rdata = reg_rdata[p];
    if (reg_error[p]) fail($sformatf("port %0d register %02x answered an error", p, offset));
    @(posedge clk_core);
    #1;
    reg_access[p] = 1'b0;
  endtask

  task automatic buffer(int p, bit write, logic [15:0] address, logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(posedge clk_core);
    #1;
    buf_req_valid[p] = 1'b1;
    buf_req[p] = '{write, 32'h2000_0000 | 32'(address), wdata, 4'hF};
    do @(negedge clk_core); while (!buf_req_ready[p]);
    @(posedge clk_core);
    #1;
    buf_req_valid[p] = 1'b0;
    @(negedge clk_core);
    while (!buf_rsp_valid[p]) @(negedge clk_core);
    rdata = buf_rsp[p].rdata;
    if (buf_rsp[p].error) fail($sformatf("port %0d buffer %04x answered an error", p, address));
  endtask

  // the received frame without its fcs goes back out of the same port
  int echoed [2] = '{0, 0};
  bit echo_on = 1'b1;

  task automatic echo(int p);
    logic [31:0] head, tail, header, word, value;
    int length, slot;
    slot = 0;
    while (echo_on) begin
      register(p, 1'b0, 16'h0C, 0, tail);
      register(p, 1'b0, 16'h08, 0, head);
      if (head == tail) continue;
      buffer(p, 1'b0, 16'(head), 0, header);
      length = int'(header[10:0]) - 4;
      do register(p, 1'b0, 16'h1C, 0, value); while (value[1]);
      for (int n = 0; n < length; n += 4) begin
        buffer(p, 1'b0, 16'((head + 4 + n) % 8192), 0, word);
        buffer(p, 1'b1, 16'(32'h2000 + slot * 2048 + n), word, value);
      end
      register(p, 1'b1, 16'h14, 32'(slot * 2048), value);
      register(p, 1'b1, 16'h18, 32'(length), value);
      register(p, 1'b1, 16'h1C, 32'h1, value);
      register(p, 1'b1, 16'h10, 32'h0, value);
      echoed[p]++;
      slot ^= 1;
    end
  endtask

  initial begin
    logic [31:0] value, counts [2][9];
    int good [2], left [2], dropped [2], bad, ignored;
    localparam logic [15:0] OFFSETS [9] = '{16'h20, 16'h24, 16'h28, 16'h2C, 16'h30, 16'h34,
                                            16'h38, 16'h50, 16'h54};
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("fault=%s", fault));
    for (int p = 0; p < 2; p++) begin
      reg_access[p] = 1'b0;
      reg_req[p] = '0;
      buf_req_valid[p] = 1'b0;
      buf_req[p] = '0;
    end
    #100;
    rst_tx = 1'b0;
    rst_rx = 2'b00;
    #20 rst_core = 1'b0;
    for (int p = 0; p < 2; p++) register(p, 1'b1, 16'h00, 32'h3, value);
    #22000;

    // echo both ports, with bad frames planted and a clock stop on port 0 in mid-traffic
    env.frames = '{60, 60};
    env.size_low = '{MIN_FRAME, MIN_FRAME};
    env.size_high = '{400, 400};
    env.gap = '{1500, 1500};
    env.bad_percent = '{20, 20};
    if (fault == "env_echo") env.echo[1] = 1'b0;
    fork
      echo(0);
      echo(1);
    join_none
    env.start_traffic(0);
    env.start_traffic(1);
    #40000;
    wait (rx_ctl[0]);
    #300;
    clock_stop = 1'b1;
    #5000;
    clock_stop = 1'b0;
    #100;
    wait (!env.running[0] && !env.running[1]);
    #60000;
    echo_on = 1'b0;
    #2000;

    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 9; c++) register(p, 1'b0, OFFSETS[c], 0, counts[p][c]);
      good[p] = env.frames[p] - env.planted[p];
      left[p] = p == 0 ? env.phy0.expected_count() : env.phy1.expected_count();
      dropped[p] = counts[p][1] + counts[p][4];
      $display("port %0d: %0d good frames, %0d echoed, MAC stored %0d, dropped %0d full and %0d reset, %0d bad",
               p, good[p], echoed[p], counts[p][0], counts[p][1], counts[p][4],
               counts[p][2] + counts[p][3] + counts[p][7] + counts[p][8]);
      check(matched[p] == echoed[p] && received[p] == echoed[p],
            $sformatf("port %0d: %0d frames echoed, environment received %0d and matched %0d", p,
                      echoed[p], received[p], matched[p]));
      check(counts[p][0] == 32'(echoed[p]), $sformatf("port %0d: RX frames %0d, echoed %0d", p,
                                                      counts[p][0], echoed[p]));

      // frames that arrive while RX waits after its clock returns are neither stored nor counted
      bad = counts[p][2] + counts[p][3] + counts[p][7] + counts[p][8];
      ignored = sent[p] + env.cut[p] - (counts[p][0] + dropped[p] + bad);
      check(ignored >= 0 && ignored <= (p == 0 ? 2 : 0),
            $sformatf("port %0d: %0d frames neither stored nor counted", p, ignored));
      check(bad <= env.planted[p] && bad + ignored + env.cut[p] >= env.planted[p],
            $sformatf("port %0d: the MAC counted %0d bad frames, the environment planted %0d", p,
                      bad, env.planted[p]));
      check(matched[p] + (p == 0 ? env.phy0.frames_skipped : env.phy1.frames_skipped) + left[p] ==
            good[p], $sformatf("port %0d: matched, skipped and left do not add up to %0d good frames",
                               p, good[p]));
    end
    check(counts[0][4] == 32'(env.cut[0]), $sformatf("port 0: RX reset %0d, frames cut %0d",
                                                     counts[0][4], env.cut[0]));
    check(env.cut[0] == 1, "the clock stop did not cut a frame");
    check(env_errors == 0, $sformatf("%0d failures in the environment", env_errors));
    env.report();

    $display("%s: %0d checks, %0d failed", test_name, checks, errors);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #2ms;
    fail("time limit reached");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
