`timescale 1ns / 1ps

module fourstate_tb;

  // judged bits, grouped by the clock they are sampled on
  localparam int CKE = 0;
  localparam int CS_N = 1;
  localparam int RAS_N = 2;
  localparam int CAS_N = 3;
  localparam int WE_N = 4;
  localparam int BA = 5;
  localparam int A = 7;
  localparam int DQM = 20;
  localparam int DQ = 24;
  localparam int DQ_T = 56;
  localparam int SDRAM_CLK = 88;
  localparam int TX = 89;
  localparam int TXC = 99;
  localparam int MDC = 101;
  localparam int PHY_RST_N = 103;
  localparam int HOST_IRQ_N = 105;
  localparam int MDIO = 106;
  localparam int MDIO_T = 108;
  localparam int DIO = 110;
  localparam int DIO_T = 174;
  localparam int QSPI_IO = 238;
  localparam int QSPI_T = 242;
  localparam int NBIT = 246;

  localparam int SHOWN_PER_BIT = 4;

  // clocks and reset
  logic clk_ref = 1'b0;
  logic reset_n = 1'b1;
  logic qspi_cs_n = 1'b0;
  logic rgmii0_rxc = 1'b0;
  logic rgmii1_rxc = 1'b0;
  logic qspi_sclk = 1'b0;
  logic sclk_running = 1'b0;

  always #20 clk_ref = ~clk_ref;

  initial begin
    #3;
    forever #4 rgmii1_rxc = ~rgmii1_rxc;
  end

  always #4 rgmii0_rxc = ~rgmii0_rxc;

  always #20 if (sclk_running) qspi_sclk = ~qspi_sclk;

  // pins
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [31:0] sdram_dq;
  wire [3:0]  sdram_dqm;
  wire        rgmii0_txc, rgmii0_tx_ctl, rgmii0_mdc, rgmii0_phy_rst_n;
  wire        rgmii1_txc, rgmii1_tx_ctl, rgmii1_mdc, rgmii1_phy_rst_n;
  wire [3:0]  rgmii0_txd, rgmii1_txd;
  wire        rgmii0_mdio, rgmii1_mdio;
  wire [3:0]  qspi_io;
  wire        host_irq_n;
  wire [63:0] dio;

  // The shared lines are pulled, so an idle pad reads a level and an unknown drive from
  // the image shows as X. The SDRAM data lines float, as between bursts on the board.
  pullup (rgmii0_mdio);
  pullup (rgmii1_mdio);

  for (genvar i = 0; i < 4; i++) begin : g_qspi_pull
    pullup (qspi_io[i]);
  end

  for (genvar i = 0; i < 64; i++) begin : g_dio_pull
    pulldown (dio[i]);
  end

  ctrl_top dut (
    .clk_ref, .reset_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dq, .sdram_dqm,
    .rgmii0_rxc, .rgmii0_rx_ctl(1'b0), .rgmii0_rxd(4'h0), .rgmii0_txc, .rgmii0_tx_ctl,
    .rgmii0_txd, .rgmii0_mdc, .rgmii0_mdio, .rgmii0_phy_rst_n, .rgmii0_int_n(1'b1),
    .rgmii1_rxc, .rgmii1_rx_ctl(1'b0), .rgmii1_rxd(4'h0), .rgmii1_txc, .rgmii1_tx_ctl,
    .rgmii1_txd, .rgmii1_mdc, .rgmii1_mdio, .rgmii1_phy_rst_n, .rgmii1_int_n(1'b1),
    .qspi_sclk, .qspi_cs_n, .qspi_io, .host_irq_n,
    .dio
  );

  // drive enables (T, high for no drive) at the pads
  wire [31:0] dq_t;
  wire [63:0] dio_t;
  wire [3:0]  qspi_t;
  wire [1:0]  mdio_t;

  for (genvar i = 0; i < 32; i++) begin : g_dq_t
    assign dq_t[i] = dut.sdram.phy.dq_bit[i].off_q;
  end

  for (genvar i = 0; i < 64; i++) begin : g_dio_t
    assign dio_t[i] = dut.g_dio[i].pad.T;
  end

  for (genvar i = 0; i < 4; i++) begin : g_qspi_t
    assign qspi_t[i] = dut.g_qspi_pin[i].pad.T;
  end

  assign mdio_t = {dut.mdio1_cell.T, dut.mdio0_cell.T};

  // internal clocks, resets and status
  wire clk_core = dut.clk_core;
  wire clk_sdram = dut.clk_sdram;
  wire clk_sdram_out = dut.clk_sdram_out;
  wire clk_tx = dut.clk_tx;
  wire clk_tx90 = dut.clk_tx90;
  wire sdram_in_reset = dut.rst_sdram;
  wire sdram_power_reset = dut.rst_sdram_domain;

  // results per bit
  string       bit_name [NBIT];
  int unsigned unknown_count [NBIT];
  realtime     first_unknown [NBIT];
  realtime     last_unknown [NBIT];
  int unsigned samples [6];
  int          passed = 0;
  int          failed = 0;

  task automatic name_bus(input int first, input string base, input int width);
    for (int i = 0; i < width; i++) begin
      if (width == 1) bit_name[first + i] = base;
      else            bit_name[first + i] = $sformatf("%s[%0d]", base, i);
    end
  endtask

  initial begin
    name_bus(CKE, "sdram_cke", 1);
    name_bus(CS_N, "sdram_cs_n", 1);
    name_bus(RAS_N, "sdram_ras_n", 1);
    name_bus(CAS_N, "sdram_cas_n", 1);
    name_bus(WE_N, "sdram_we_n", 1);
    name_bus(BA, "sdram_ba", 2);
    name_bus(A, "sdram_a", 13);
    name_bus(DQM, "sdram_dqm", 4);
    name_bus(DQ, "sdram_dq", 32);
    name_bus(DQ_T, "sdram_dq drive enable", 32);
    name_bus(SDRAM_CLK, "sdram_clk", 1);
    name_bus(TX, "rgmii0_tx_ctl", 1);
    name_bus(TX + 1, "rgmii0_txd", 4);
    name_bus(TX + 5, "rgmii1_tx_ctl", 1);
    name_bus(TX + 6, "rgmii1_txd", 4);
    name_bus(TXC, "rgmii0_txc", 1);
    name_bus(TXC + 1, "rgmii1_txc", 1);
    name_bus(MDC, "rgmii0_mdc", 1);
    name_bus(MDC + 1, "rgmii1_mdc", 1);
    name_bus(PHY_RST_N, "rgmii0_phy_rst_n", 1);
    name_bus(PHY_RST_N + 1, "rgmii1_phy_rst_n", 1);
    name_bus(HOST_IRQ_N, "host_irq_n", 1);
    name_bus(MDIO, "rgmii0_mdio", 1);
    name_bus(MDIO + 1, "rgmii1_mdio", 1);
    name_bus(MDIO_T, "rgmii0_mdio drive enable", 1);
    name_bus(MDIO_T + 1, "rgmii1_mdio drive enable", 1);
    name_bus(DIO, "dio", 64);
    name_bus(DIO_T, "dio drive enable", 64);
    name_bus(QSPI_IO, "qspi_io", 4);
    name_bus(QSPI_T, "qspi_io drive enable", 4);
  end

  // A floating SDRAM data line is Z by design, so only X fails there. Every other
  // judged bit must be 0 or 1.
  task automatic judge(input int first, input logic [63:0] value, input int width,
                       input bit float_allowed);
    for (int i = 0; i < width; i++) begin
      if (value[i] === 1'bx || (value[i] === 1'bz && !float_allowed)) begin
        if (unknown_count[first + i] == 0) first_unknown[first + i] = $realtime;
        last_unknown[first + i] = $realtime;
        if (unknown_count[first + i] < SHOWN_PER_BIT)
          $display("UNKNOWN %s is %b at %0.3f ns", bit_name[first + i], value[i], $realtime);
        unknown_count[first + i]++;
      end
    end
  endtask

  // Every judged bit is sampled 1 ps after each edge of its own clock, when the edge's
  // updates have settled. The SDRAM pins are judged from their first edge, through reset,
  // and the others from the release of the reset pin.
  logic judging = 1'b0;

  always @(clk_sdram) begin
    #0.001;
    judge(CKE, sdram_cke, 1, 1'b0);
    judge(CS_N, {sdram_we_n, sdram_cas_n, sdram_ras_n, sdram_cs_n}, 4, 1'b0);
    judge(BA, sdram_ba, 2, 1'b0);
    judge(A, sdram_a, 13, 1'b0);
    judge(DQM, sdram_dqm, 4, 1'b0);
    judge(DQ, sdram_dq, 32, 1'b1);
    judge(DQ_T, dq_t, 32, 1'b0);
    samples[0]++;
  end

  always @(clk_sdram_out) begin
    #0.001;
    judge(SDRAM_CLK, sdram_clk, 1, 1'b0);
    samples[1]++;
  end

  always @(clk_tx) if (judging) begin
    #0.001;
    judge(TX, {rgmii1_txd, rgmii1_tx_ctl, rgmii0_txd, rgmii0_tx_ctl}, 10, 1'b0);
    samples[2]++;
  end

  always @(clk_tx90) if (judging) begin
    #0.001;
    judge(TXC, {rgmii1_txc, rgmii0_txc}, 2, 1'b0);
    samples[3]++;
  end

  always @(clk_core) if (judging) begin
    #0.001;
    judge(MDC, {host_irq_n, rgmii1_phy_rst_n, rgmii0_phy_rst_n, rgmii1_mdc, rgmii0_mdc}, 5, 1'b0);
    judge(MDIO, {mdio_t, rgmii1_mdio, rgmii0_mdio}, 4, 1'b0);
    judge(DIO, dio, 64, 1'b0);
    judge(DIO_T, dio_t, 64, 1'b0);
    samples[4]++;
  end

  always @(qspi_sclk) if (judging) begin
    #0.001;
    judge(QSPI_IO, {qspi_t, qspi_io}, 8, 1'b0);
    samples[5]++;
  end

  // SDRAM pins in reset carry NOP or deselect with DQM high and drive no data. CKE is
  // low only while the power reset lasts, which ends before the reset link lets the
  // controller go.
  int unsigned reset_samples = 0;
  int unsigned reset_errors = 0;
  int unsigned power_samples = 0;
  int unsigned power_errors = 0;

  always @(posedge clk_sdram) begin
    #0.001;
    if (sdram_in_reset === 1'b1) begin
      reset_samples++;
      if (!(sdram_cs_n === 1'b1 || {sdram_ras_n, sdram_cas_n, sdram_we_n} === 3'b111) ||
          sdram_dqm !== 4'hF || dq_t !== '1) begin
        if (reset_errors < SHOWN_PER_BIT)
          $display("WRONG sdram in reset at %0.3f ns: cs_n %b ras_n %b cas_n %b we_n %b dqm %b",
                   $realtime, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm);
        reset_errors++;
      end
    end
    if (sdram_power_reset === 1'b1) begin
      power_samples++;
      if (sdram_cke !== 1'b0) begin
        if (power_errors < SHOWN_PER_BIT)
          $display("WRONG sdram_cke is %b in the power reset at %0.3f ns", sdram_cke, $realtime);
        power_errors++;
      end
    end
  end

  // sdram commands after reset, for the record
  int unsigned commands_shown = 0;

  always @(posedge clk_sdram) begin
    #0.001;
    if (sdram_cs_n === 1'b0 && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111 &&
        commands_shown < 8) begin
      $display("NOTE sdram command ras_n %b cas_n %b we_n %b ba %h a %h at %0.3f us",
               sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, $realtime / 1000.0);
      commands_shown++;
    end
  end

  // domains in reset, seen at the end
  wire [6:0] domain_in_reset = {dut.rst_rx1, dut.rst_rx0, dut.rst_tx1, dut.rst_tx0,
                                dut.rst_sdram, dut.rst_bank, dut.rst_core};
  string domain_name [7] = '{"core", "bank", "sdram", "tx0", "tx1", "rx0", "rx1"};

  realtime domain_release [7];

  for (genvar d = 0; d < 7; d++) begin : g_release
    always @(negedge domain_in_reset[d]) domain_release[d] = $realtime;
  end

  realtime init_done_at = 0.0;

  always @(posedge dut.sdram_init_done)
    if (dut.sdram_init_done === 1'b1 && init_done_at == 0.0) init_done_at = $realtime;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // run
  int reset_us = 5;
  int run_us = 240;

  initial begin
    void'($value$plusargs("reset_us=%d", reset_us));
    void'($value$plusargs("run_us=%d", run_us));
    $display("NOTE reset pin low for %0d us, run to %0d us", reset_us, run_us);

    // Both levels change once the processes are waiting, so every asynchronous clear sees
    // its edge. A level held from time 0 gives none in simulation.
    #10;
    reset_n = 1'b0;
    qspi_cs_n = 1'b1;

    #(reset_us * 1000.0 - 10.0);
    reset_n = 1'b1;
    judging = 1'b1;
    $display("NOTE reset pin released at %0.3f us", $realtime / 1000.0);

    #1000.0;
    sclk_running = 1'b1;

    for (int t = reset_us + 1; t < run_us; t++) begin
      #1000.0;
      if (t % 20 == 0) $display("NOTE %0d us", t);
    end

    for (int d = 0; d < 7; d++)
      check(domain_in_reset[d] === 1'b0,
            $sformatf("%s domain out of reset (released at %0.3f us)", domain_name[d],
                      domain_release[d] / 1000.0));
    check(init_done_at > 0.0,
          $sformatf("sdram initialization done (at %0.3f us)", init_done_at / 1000.0));
    check(reset_samples > 0 && reset_errors == 0,
          $sformatf("sdram pins in reset: NOP, DQM high, no data driven (%0d edges, %0d wrong)",
                    reset_samples, reset_errors));
    check(power_samples > 0 && power_errors == 0,
          $sformatf("sdram_cke low in the power reset (%0d edges, %0d wrong)",
                    power_samples, power_errors));
    check(samples[0] > 0 && samples[1] > 0 && samples[2] > 0 && samples[3] > 0 &&
          samples[4] > 0 && samples[5] > 0,
          $sformatf("every sampling clock ran (edges sdram %0d, sdram_out %0d, tx %0d, tx90 %0d, core %0d, qspi %0d)",
                    samples[0], samples[1], samples[2], samples[3], samples[4], samples[5]));

    for (int i = 0; i < NBIT; i++) begin
      if (unknown_count[i] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s unknown at %0d samples, first at %0.3f ns, last at %0.3f ns",
                 bit_name[i], unknown_count[i], first_unknown[i], last_unknown[i]);
      end
    end
    $display("NOTE %0d judged bits, simulated %0.3f us", NBIT, $realtime / 1000.0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "unknown control outputs");
    $finish;
  end

endmodule
