`timescale 1ns / 1ps

module netlist_tb;

  localparam logic [31:0] SYSCTL = 32'h1000_0000;
  localparam logic [31:0] ID = SYSCTL + 'h00;
  localparam logic [31:0] CORE_HOLD = SYSCTL + 'h08;
  localparam logic [31:0] RESET_STATUS = SYSCTL + 'h14;
  localparam logic [31:0] MAILBOX = 32'h1002_0100;
  localparam logic [31:0] SCRATCHPAD = 32'h1100_0000;

  localparam logic [31:0] CHIP_ID = 32'h5256_3601;
  localparam int CORE = 3;
  localparam logic [31:0] CORE_BASE = SCRATCHPAD + 'h1_0000 * CORE;
  localparam int DATA_OFFSET = 'h200;

  // clocks and reset, as in the four-state run
  logic clk_ref = 1'b0;
  logic reset_n = 1'b1;
  logic rgmii0_rxc = 1'b0;
  logic rgmii1_rxc = 1'b0;

  always #20 clk_ref = ~clk_ref;

  initial begin
    #3;
    forever #4 rgmii1_rxc = ~rgmii1_rxc;
  end

  always #4 rgmii0_rxc = ~rgmii0_rxc;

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
  wire        qspi_sclk, host_cs_n, qspi_cs_n;
  wire [3:0]  qspi_io;
  wire        host_irq_n;
  wire [63:0] dio;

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

  // The host model raises CS_N at time 0, which gives the asynchronous clear of the RTL no
  // edge. CS_N is therefore held low for the first 10 ns, as in the four-state run.
  logic cs_started = 1'b0;

  assign qspi_cs_n = host_cs_n & cs_started;

  qspi_host #(.CS_HOLD_NS(10.0)) host (.sclk(qspi_sclk), .cs_n(host_cs_n), .io(qspi_io));

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  // register bus through qspi, repeated while the bus did not answer in time
  logic [7:0] last_status;
  int         retries = 0;

  task automatic read_register(input logic [31:0] address, output logic [31:0] data,
                               output bit ok);
    logic [7:0] status;
    ok = 1'b0;
    data = 'x;
    for (int attempt = 0; attempt < 8; attempt++) begin
      host.read_word(address, data, status);
      last_status = status;
      if (status === 8'h01) begin
        ok = !$isunknown(data);
        return;
      end
      if (status[0] !== 1'b0) return;
      retries++;
    end
  endtask

  task automatic read_check(input logic [31:0] address, input logic [31:0] want,
                            input string what);
    logic [31:0] value;
    bit ok;
    read_register(address, value, ok);
    check(ok && value === want,
          $sformatf("%s: %08h reads %08h, expected %08h (status %02h, %0.2f us)", what,
                    address, value, want, last_status, now_us()));
  endtask

  // The first read answered after reset decides, so a wrong value fails at once rather
  // than at the limit.
  task automatic read_after_reset(input logic [31:0] address, input logic [31:0] want,
                                  input real limit_us, input string what);
    logic [31:0] value;
    bit ok;
    do read_register(address, value, ok);
    while (!ok && now_us() < limit_us);
    check(ok && value === want,
          $sformatf("%s: %08h reads %08h, expected %08h (status %02h, %0.2f us)", what,
                    address, value, want, last_status, now_us()));
  endtask

  // polls until the bus answers with want under mask, or the limit passes
  task automatic poll(input logic [31:0] address, input logic [31:0] mask,
                      input logic [31:0] want, input real limit_us, input string what);
    logic [31:0] value;
    bit ok;
    realtime start;
    start = $realtime;
    forever begin
      read_register(address, value, ok);
      if (ok && (value & mask) === want) begin
        check(1, $sformatf("%s: %08h reads %08h (at %0.2f us)", what, address, value, now_us()));
        return;
      end
      if (($realtime - start) / 1000.0 > limit_us) begin
        check(0, $sformatf("%s within %0.0f us: %08h last read %08h (status %02h)", what,
                           limit_us, address, value, last_status));
        return;
      end
    end
  endtask

  // rv32 encodings for the program
  function automatic logic [31:0] lui(input int rd, input logic [31:0] value);
    return {value[31:12] + value[11], 5'(rd), 7'b0110111};
  endfunction

  function automatic logic [31:0] addi(input int rd, input int rs, input logic [11:0] value);
    return {value, 5'(rs), 3'b000, 5'(rd), 7'b0010011};
  endfunction

  function automatic logic [31:0] mul(input int rd, input int rs1, input int rs2,
                                      input logic [2:0] funct);
    return {7'b0000001, 5'(rs2), 5'(rs1), funct, 5'(rd), 7'b0110011};
  endfunction

  function automatic logic [31:0] lw(input int rd, input int rs, input logic [11:0] offset);
    return {offset, 5'(rs), 3'b010, 5'(rd), 7'b0000011};
  endfunction

  function automatic logic [31:0] sw(input int rs2, input int rs, input logic [11:0] offset);
    return {offset[11:5], 5'(rs2), 5'(rs), 3'b010, offset[4:0], 7'b0100011};
  endfunction

  localparam int T0 = 5, A0 = 10, A1 = 11, A2 = 12, A3 = 13, A4 = 14;
  localparam logic [2:0] MUL = 3'b000, MULHU = 3'b011;
  localparam logic [31:0] JUMP_SELF = 32'h0000_006F;

  // The program multiplies two constants, stores the low and high words of the product in
  // mailboxes 0 and 1, and copies the first data word, plus one, to mailbox 2.
  localparam logic [31:0] FACTOR_A = 32'h1234_5678;
  localparam logic [31:0] FACTOR_B = 32'h9ABC_DEF1;
  localparam logic [63:0] PRODUCT = 64'(FACTOR_A) * 64'(FACTOR_B);

  logic [31:0] data_words [4] = '{32'hA5A5_5A5A, 32'h0123_4567, 32'hFEDC_BA98, 32'h3C3C_C3C3};

  function automatic logic [31:0] program_word(input int i);
    case (i)
      0:  return lui(T0, MAILBOX);
      1:  return lui(A0, FACTOR_A);
      2:  return addi(A0, A0, FACTOR_A[11:0]);
      3:  return lui(A1, FACTOR_B);
      4:  return addi(A1, A1, FACTOR_B[11:0]);
      5:  return mul(A2, A0, A1, MUL);
      6:  return mul(A3, A0, A1, MULHU);
      7:  return sw(A2, T0, MAILBOX[11:0]);
      8:  return sw(A3, T0, MAILBOX[11:0] + 12'h004);
      9:  return lw(A4, 0, 12'(DATA_OFFSET));
      10: return addi(A4, A4, 12'h001);
      11: return sw(A4, T0, MAILBOX[11:0] + 12'h008);
      default: return JUMP_SELF;
    endcase
  endfunction

  localparam int PROGRAM_WORDS = 13;

  // run
  int reset_us = 2;
  int limit_us = 60;
  string stop_after = "";

  initial begin
    logic [31:0] block [];

    void'($value$plusargs("reset_us=%d", reset_us));
    void'($value$plusargs("limit_us=%d", limit_us));
    void'($value$plusargs("stop_after=%s", stop_after));
    $display("NOTE reset pin low to %0d us, core %0d runs the program", reset_us, CORE);

    #10;
    reset_n = 1'b0;
    cs_started = 1'b1;

    #(reset_us * 1000.0 - 10.0);
    reset_n = 1'b1;
    $display("NOTE reset pin released at %0.3f us", now_us());

    // the pll locks and the domains leave reset
    read_after_reset(ID, CHIP_ID, limit_us, "ID after reset");
    if (stop_after != "id") begin
      poll(RESET_STATUS, 32'h7F, 32'h0, limit_us, "every domain out of reset");
      read_check(CORE_HOLD, 32'h3F, "CORE_HOLD holds every core");
      read_check(MAILBOX + 8, 32'h0, "mailbox 2 at its reset value");

      // scratchpad words
      block = new[4];
      foreach (block[i]) block[i] = data_words[i];
      host.write_words(CORE_BASE + DATA_OFFSET, block);
      foreach (block[i])
        read_check(CORE_BASE + DATA_OFFSET + 4 * i, block[i],
                   $sformatf("scratchpad %0d word %0d", CORE, i));

      // program, then release the core
      block = new[PROGRAM_WORDS];
      foreach (block[i]) block[i] = program_word(i);
      host.write_words(CORE_BASE, block);
      host.write_word(CORE_HOLD, 32'h3F & ~(32'h1 << CORE));
      $display("NOTE core %0d released at %0.3f us", CORE, now_us());

      poll(MAILBOX + 8, 32'hffff_ffff, data_words[0] + 1, 20,
           "program result in mailbox 2");
      read_check(MAILBOX, PRODUCT[31:0], "mul result in mailbox 0");
      read_check(MAILBOX + 4, PRODUCT[63:32], "mulhu result in mailbox 1");
      read_check(CORE_HOLD, 32'h3F & ~(32'h1 << CORE), "CORE_HOLD after the release");

      if (failed != 0) begin
        for (int i = 0; i < PROGRAM_WORDS; i++)
          read_check(CORE_BASE + 4 * i, program_word(i), $sformatf("program word %0d", i));
      end
    end

    $display("NOTE %0d qspi reads repeated, simulated %0.3f us", retries, now_us());
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "netlist smoke test failed");
    $finish;
  end

endmodule
