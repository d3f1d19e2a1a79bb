`timescale 1ns / 1ps

module sdram_model_tb;

  logic        clk = 0;
  logic        cke = 1;
  logic        cs_n = 1, ras_n = 1, cas_n = 1, we_n = 1;
  logic [1:0]  ba = 0;
  logic [12:0] a = 0;
  logic [3:0]  dqm = 4'hf;
  logic        ctrl_reset = 0;
  logic [31:0] dq_drive_value;
  logic        dq_drive = 0;
  wire  [31:0] dq = dq_drive ? dq_drive_value : 'z;

  int passed = 0, failed = 0;

  always #5 clk = ~clk;

  sdram_model #(
    .POWER_UP_NS(1000.0),
    .REFRESH_ROWS(4),
    .REFRESH_PERIOD_NS(20000.0),
    .VERBOSE(1'b1)
  ) model (
    .clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dq, .dqm, .ctrl_reset
  );

  task automatic expect_true(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // command for one cycle, set up on the falling edge
  task automatic command(logic [2:0] rcw, logic [1:0] bank = 0, logic [12:0] addr = 0);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, rcw};
    ba = bank;
    a = addr;
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  localparam logic [2:0] ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100, PRECHARGE = 3'b010,
                         REFRESH = 3'b001, MODE = 3'b000;

  task automatic initialize();
    command(PRECHARGE, 0, 13'h400);
    idle(2);
    command(REFRESH);
    idle(7);
    command(REFRESH);
    idle(7);
    command(MODE, 0, 13'h033);
    idle(2);
  endtask

  // write burst with auto precharge, one mask nibble per beat
  task automatic write_burst(logic [1:0] bank, logic [12:0] row, logic [8:0] column,
                             logic [31:0] data [8], logic [3:0] mask [8]);
    command(ACTIVE, bank, row);
    idle(1);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, WRITE};
    ba = bank;
    a = {2'b00, 1'b1, 1'b0, column};
    for (int i = 0; i < 8; i++) begin
      dq_drive = 1;
      dq_drive_value = data[i];
      dqm = mask[i];
      @(negedge clk);
      {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    end
    dq_drive = 0;
    dqm = 4'hf;
    idle(4);
  endtask

  task automatic read_burst(logic [1:0] bank, logic [12:0] row, logic [8:0] column,
                            logic [3:0] mask_beat2, output logic [31:0] data [8],
                            output logic [3:0] driven [8]);
    command(ACTIVE, bank, row);
    idle(1);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = {1'b0, READ};
    ba = bank;
    a = {2'b00, 1'b1, 1'b0, column};
    dqm = 4'h0;

    // dqm on edge 3 masks beat 2 on edge 5; beat i is sampled on edge 3 + i
    for (int c = 0; c <= 10; c++) begin
      @(posedge clk);
      if (c >= 3) begin
        #0.5;
        data[c - 3] = dq;
        driven[c - 3] = model.dq_drive;
      end
      @(negedge clk);
      {cs_n, ras_n, cas_n, we_n} = 4'b0111;
      dqm = (c == 2) ? mask_beat2 : 4'h0;
    end
    dqm = 4'hf;
    idle(4);
  endtask

  initial begin
    logic [31:0] data [8];
    logic [31:0] readback [8];
    logic [3:0] mask [8];
    logic [3:0] driven [8];
    int count_before;

    // command before initialization
    idle(110);
    command(ACTIVE, 1, 5);
    expect_true(model.init_errors == 1, "ACTIVE before initialization is flagged");
    idle(5);

    // initialization
    count_before = model.errors;
    initialize();
    expect_true(model.errors == count_before && model.initialized, "legal initialization");

    // write with masks, read with wrap and a read mask
    for (int i = 0; i < 8; i++) begin
      data[i] = 32'h1000_0000 * i + 32'h0011_2233 + i;
      mask[i] = 4'h0;
    end
    mask[3] = 4'b0101;
    model.poke({13'd77, 2'd2, 9'd19, 2'b00}, 32'hAAAA_BBBB);
    write_burst(2, 77, 9'd16, data, mask);
    expect_true(model.errors == count_before, "legal masked write burst");
    expect_true(model.peek({13'd77, 2'd2, 9'd19, 2'b00}) == {data[3][31:24], 8'hAA, data[3][15:8], 8'hBB},
                "write mask keeps masked bytes");
    expect_true(model.peek({13'd77, 2'd2, 9'd22, 2'b00}) == data[6], "write burst beat 6");

    read_burst(2, 77, 9'd21, 4'b0011, readback, driven);
    expect_true(model.errors == count_before, "legal read burst");
    expect_true(readback[0] == data[5] && readback[1] == data[6] && readback[4] == data[1],
                "read burst starts at the column");
    expect_true(readback[3] == data[0] && readback[7] == data[4], "read burst wraps in 8");
    expect_true(readback[2][31:16] == data[7][31:16] && driven[2] == 4'b1100 && driven[3] == 4'hf,
                "read DQM masks with latency 2");

    // tRCD violation
    count_before = model.timing_errors;
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n, ba, a} = {1'b0, ACTIVE, 2'd1, 13'd9};
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n, ba, a} = {1'b0, READ, 2'd1, 13'h400};
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    idle(12);
    expect_true(model.timing_errors == count_before + 1, "tRCD violation is flagged once");

    // refreshes keep every row young
    count_before = model.errors;
    for (int i = 0; i < 20; i++) begin
      command(REFRESH);
      idle(200);
    end
    expect_true(model.errors == count_before, "regular refresh keeps the age");

    // controller reset: NOP with DQM high is legal, a write is not
    ctrl_reset = 1;
    idle(10);
    expect_true(model.errors == count_before, "NOP and DQM high during reset");
    command(ACTIVE, 0, 3);
    expect_true(model.reset_errors == 1, "command during reset is flagged");
    @(negedge clk);
    dqm = 4'h0;
    @(negedge clk);
    dqm = 4'hf;
    expect_true(model.reset_errors == 2, "DQM low during reset is flagged");
    ctrl_reset = 0;
    idle(10);
    command(PRECHARGE, 0, 13'h400);
    idle(4);

    // refresh age with the scaled rows
    count_before = model.refresh_errors;
    idle(3000);
    expect_true(model.refresh_errors > count_before, "refresh age violation is flagged");
    expect_true(!model.holds({13'd77, 2'd2, 9'd22, 2'b00}), "contents lost after age");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sdram model self test failed");
    $finish;
  end

endmodule
