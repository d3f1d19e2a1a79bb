`timescale 1ns / 1ps

module dio_tb;
  import host_pkg::*;

  // run options
  string       test_name = "all";
  string       plant = "none";
  int unsigned seed = 1;
  int          cycles = 4000;

  `include "random.svh"

  // clock and reset
  localparam realtime PERIOD = 20.0;

  logic clk_core = 1'b0;
  logic rst_core = 1'b1;

  always #(PERIOD / 2) clk_core = ~clk_core;

  // register port, driven at the falling edge
  logic        reg_access = 1'b0;
  target_req_t reg_req = '0;
  logic [31:0] reg_rdata;
  logic        reg_error;

  logic [63:0] line_in, line_out, line_oe;
  logic [5:0]  core_irq;

  dio dut (
    .clk_core,
    .rst_core,
    .reg_access,
    .reg_req,
    .reg_rdata,
    .reg_error,
    .line_in,
    .line_out,
    .line_oe,
    .core_irq
  );

  dio_pins pins (
    .line_out,
    .line_oe,
    .line_in
  );

  // failures by test and class of check
  string current = "setup";
  int    test_failures = 0;
  int    tests_passed = 0;
  int    tests_failed = 0;
  bit    verbose = 1'b0;

  function automatic void fail(string check, string message);
    test_failures++;
    if (test_failures <= 10 || verbose)
      $display("FAIL %s [%s]: %s (t=%0t)", current, check, message, $time);
  endfunction

  function automatic void expect_equal(string check, logic [63:0] got, logic [63:0] want, string what);
    if (got !== want) fail(check, $sformatf("%s is 0x%0h, expected 0x%0h", what, got, want));
  endfunction

  function automatic void expect_cycles(string check, int got, int want, string what);
    if (got != want) fail(check, $sformatf("%s is %0d, expected %0d", what, got, want));
  endfunction

  `include "dio_ref.svh"

  // the model follows every clk_core edge and judges the outputs and every answer before it
  // takes the edge, so each cycle is checked against the state the cycle began with
  bit   model_on = 1'b0;
  int   cycle = 0;
  int   reads_checked = 0;

  always @(posedge clk_core) begin
    cycle++;
    if (model_on) begin
      logic [5:0] irq_want;

      if (rst_core) model_reset();

      expect_equal("model_pins", line_oe, ref_dir, "line_oe");
      expect_equal("model_pins", line_out & ref_dir, ref_out & ref_dir, "line_out where driven");
      irq_want = (plant == "model_irq_early") ? model_irq() : ref_irq;
      expect_equal("model_irq", core_irq, irq_want, "core_irq");

      if (!rst_core && reg_access) begin
        logic [15:0] offset;
        bit          error_want;
        offset     = {reg_req.offset, 2'b00};
        error_want = model_error(offset);
        if (reg_error !== error_want)
          fail("model_error", $sformatf("%s of 0x%02h answered error %0b, expected %0b",
                                        reg_req.write ? "write" : "read", offset, reg_error, error_want));
        else if (!reg_req.write && !error_want) begin
          expect_equal("model_read", reg_rdata, model_read(offset), $sformatf("read of 0x%02h", offset));
          reads_checked++;
        end
      end

      if (!rst_core) model_clock(line_in, reg_access, reg_req);
    end
  end

  // register accesses, one per cycle when called back to back
  logic [31:0] last_rdata;
  logic        last_error;

  task automatic access(bit write, logic [15:0] offset, logic [31:0] wdata, logic [3:0] be);
    @(negedge clk_core);
    reg_access    = 1'b1;
    reg_req.write = write;
    reg_req.offset = offset[15:2];
    reg_req.wdata = wdata;
    reg_req.be    = be;
    #(PERIOD / 2 - 1.0);
    last_rdata = reg_rdata;
    last_error = reg_error;
    @(posedge clk_core);
    #0.5;
    reg_access = 1'b0;
    reg_req    = '0;
  endtask

  task automatic write_reg(logic [15:0] offset, logic [31:0] data, logic [3:0] be = 4'hF);
    access(1'b1, offset, data, be);
  endtask

  task automatic read_reg(logic [15:0] offset, output logic [31:0] data);
    access(1'b0, offset, 32'h0, 4'hF);
    data = last_rdata;
  endtask

  task automatic write64(logic [15:0] offset, logic [63:0] data);
    write_reg(offset, data[31:0]);
    write_reg(offset + 16'h4, data[63:32]);
  endtask

  task automatic read64(logic [15:0] offset, output logic [63:0] data);
    logic [31:0] low, high;
    read_reg(offset, low);
    read_reg(offset + 16'h4, high);
    data = {high, low};
  endtask

  task automatic expect_reg(string check, logic [15:0] offset, logic [31:0] want, string what);
    logic [31:0] got;
    read_reg(offset, got);
    if (last_error) fail(check, $sformatf("%s (0x%02h) answered a bus error", what, offset));
    else expect_equal(check, got, want, what);
  endtask

  task automatic idle(int count);
    repeat (count) @(posedge clk_core);
    #0.5;
  endtask

  // reset asserted between edges and released just after one, as the reset synchronizer does
  task automatic reset_dio(int length = 3);
    @(negedge clk_core);
    #3 rst_core = 1'b1;
    repeat (length) @(posedge clk_core);
    #0.5 rst_core = 1'b0;
  endtask

  `include "dio_tests.svh"

  task automatic run_one(string name);
    current = name;
    test_failures = 0;
    pins.drive_all('0, '0);
    pins.pull_level = '0;
    pins.conflicts = 0;
    pins.conflict_log.delete();
    reset_dio();
    idle(2);
    case (name)
      "tb_dio_reset_values": test_reset_values();
      "tb_dio_rw":           test_rw();
      "tb_dio_set_clear":    test_set_clear();
      "tb_dio_outputs":      test_outputs();
      "tb_dio_sync_delay":   test_sync_delay();
      "tb_dio_filter":       test_filter();
      "tb_dio_edges":        test_edges();
      "tb_dio_edge_race":    test_edge_race();
      "tb_dio_route":        test_route();
      "tb_dio_meet":         test_meet();
      "tb_dio_reset":        test_reset();
      "tb_dio_random":       test_random();
      "tb_dio_skew":         test_skew();
      default: fail("run", $sformatf("unknown test %s", name));
    endcase
    idle(4);
    if (pins.conflicts != 0 && name != "tb_dio_outputs")
      fail("pins_conflict", $sformatf("%0d lines driven from both sides, first: %s", pins.conflicts,
                                      pins.conflict_log[0]));
    if (test_failures == 0) begin
      tests_passed++;
      $display("ok   %s", name);
    end else begin
      tests_failed++;
      $display("FAIL %s: %0d failing checks", name, test_failures);
    end
  endtask

  localparam string ALL_TESTS [12] = '{
    "tb_dio_reset_values", "tb_dio_rw", "tb_dio_set_clear", "tb_dio_outputs", "tb_dio_sync_delay",
    "tb_dio_filter", "tb_dio_edges", "tb_dio_edge_race", "tb_dio_route", "tb_dio_meet",
    "tb_dio_reset", "tb_dio_random"
  };

  localparam string PLANTS [30] = '{
    "none", "expect_be_ignored", "expect_clear_wins", "expect_enable_new", "expect_filter_new",
    "expect_filter_reset", "expect_hole_open", "expect_out_kept", "expect_route_shift",
    "expect_set_as_write", "expect_skew_exact", "expect_swap_edges", "expect_sync",
    "model_clear_wins", "model_dir_low_only", "model_filter_short", "model_ignore_be",
    "model_irq_early", "model_keep_out", "model_route_reset", "model_route_shift",
    "model_set_as_write", "model_set_high_lost", "model_swap_edges", "model_sync_one",
    "model_unmapped", "pins_blind", "pins_open", "pins_stretch", "random_no_pads"
  };

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    verbose = $test$plusargs("verbose");
    rng_state = rng_state ^ {32'(seed) * 32'h2545_f491, 32'(seed)};
    repeat (4) void'(rand32());
    if (plant == "pins_stretch") pins.pulse_stretch = PERIOD;
    if (plant == "pins_blind") pins.check_conflicts = 1'b0;
    if (plant == "pins_open") pins.loop_back = 1'b0;

    // a misspelt plant would run clean and pass for a caught one
    if (!(plant inside {PLANTS})) begin
      fail("run", $sformatf("unknown plant %s", plant));
      tests_failed++;
    end

    model_reset();
    model_on = 1'b1;
    #(PERIOD * 3.25);

    if (test_name == "all") foreach (ALL_TESTS[i]) run_one(ALL_TESTS[i]);
    else run_one(test_name);

    $display("seed %0d plant %s: %0d cycles, %0d reads checked, %0d edges taken, %0d cleared, %0d races, %0d filtered changes",
             seed, plant, cycle, reads_checked, ref_edges_taken, ref_edges_cleared, ref_edge_races, ref_filtered);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) $fatal(1, "dio testbench failed");
    $finish;
  end

  // a hung test fails
  initial begin
    #(5.0e6);
    fail("run", "time limit of 5 ms reached");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $fatal(1, "dio testbench timed out");
  end

endmodule
