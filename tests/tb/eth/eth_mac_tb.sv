`timescale 1ns / 1ps

module eth_mac_tb;

  import ctrl_pkg::*;
  import host_pkg::*;
  import eth_model_pkg::*;

  // run options
  string test_name = "tb_eth_rx_basic";
  string fault = "none";
  int    seed = 1;
  int    errors = 0;
  int    checks = 0;

  `include "checks.svh"

  frame_source source;

  // clk_core and clk_tx share a reference, the phy clock is its own
  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_tx90 = 1'b0;
  real  core_phase_ns = 3.1;

  initial begin
    #(core_phase_ns);
    forever #10 clk_core = ~clk_core;
  end

  // clk_tx and clk_tx90 stop low while tx_clock_on is clear
  bit tx_clock_on = 1'b1;

  initial forever begin
    #4;
    if (tx_clock_on || clk_tx) clk_tx = ~clk_tx;
  end

  initial begin
    #2;
    forever begin
      #4;
      if (tx_clock_on || clk_tx90) clk_tx90 = ~clk_tx90;
    end
  end

  logic rst_core = 1'b1;
  logic rst_tx = 1'b1;
  logic rst_rx = 1'b1;

  // register window
  logic        reg_access = 1'b0;
  target_req_t reg_req = '0;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // buffer window
  logic    buf_req_valid = 1'b0;
  logic    buf_req_ready;
  rb_req_t buf_req = '0;
  logic    buf_rsp_valid;
  rb_rsp_t buf_rsp;

  logic irq;

  // pins
  logic       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_rxd, rgmii_txd;
  logic       mdc, mdio_out, mdio_oe, mdio_in, phy_rst_n, phy_int_n;
  logic       phy_mdio_out, phy_mdio_oe;

  eth_mac dut (
    .clk_core, .rst_core,
    .reg_access, .reg_req, .reg_rdata, .reg_error,
    .buf_req_valid, .buf_req_ready, .buf_req, .buf_rsp_valid, .buf_rsp,
    .irq,
    .clk_tx, .clk_tx90, .rst_tx, .rst_rx,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio_out, .mdio_oe, .mdio_in, .phy_rst_n, .phy_int_n
  );

  rgmii_phy #(.PPM(0.0), .SEED(7)) phy (
    .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
    .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd)
  );

  // mdio line with its pull-up
  assign mdio_in = phy_mdio_oe ? phy_mdio_out : mdio_oe ? mdio_out : 1'b1;

  mdio_phy #(.ADDRESS(5'd1)) mdio (
    .mdc, .mdio(mdio_in), .mdio_out(phy_mdio_out), .mdio_oe(phy_mdio_oe), .rst_n(phy_rst_n),
    .int_n(phy_int_n)
  );

  int mdio_contention = 0;

  always @(posedge mdc or negedge mdc)
    if (phy_mdio_oe && mdio_oe) begin
      if (mdio_contention == 0) fail("the mac and the phy both drive mdio");
      mdio_contention++;
    end

  // +trace prints the line and reset edges
  bit trace = 1'b0;

  always @(rgmii_tx_ctl or rst_tx or rst_rx or rst_core)
    if (trace) $display("%0t tx_ctl %b rst_tx %b rst_rx %b rst_core %b checker frames %0d", $time,
                        rgmii_tx_ctl, rst_tx, rst_rx, rst_core, phy.frames_seen);

  `include "eth_mac_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    source = new(seed);
    core_phase_ns = 1.0 + real'(seed % 17);
    phy.plant = fault;

    run_test();

    $display("%s: %0d checks, %0d failed", test_name, checks, errors);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    int limit_us;
    limit_us = 20000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    fail($sformatf("time limit of %0d us reached", limit_us));
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
