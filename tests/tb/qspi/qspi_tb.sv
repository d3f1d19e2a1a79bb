`timescale 1ns / 1ps

module qspi_tb;

  import ctrl_pkg::*;

  localparam logic [31:0] SYSCTL_ID = 32'h1000_0000;
  localparam logic [31:0] SYSCTL_STATUS = 32'h1000_0004;
  localparam logic [31:0] SYSCTL_SCRATCH = 32'h1000_0018;
  localparam logic [31:0] SEMAPHORE = 32'h1002_0000;
  localparam logic [31:0] MAILBOX = 32'h1002_0100;
  localparam logic [31:0] SCRATCHPAD = 32'h1100_0000;
  localparam logic [31:0] DIO = 32'h1005_0000;
  localparam logic [31:0] MTIME = 32'h1001_0000;
  localparam logic [31:0] MONITOR = 32'h1004_0000;

  localparam int STATUS_IN_TIME = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_OVERFLOW = 2;
  localparam int STATUS_BUS_ERROR = 3;

  logic clk_core = 1'b0;
  logic rst_core = 1'b0;
  logic rst_qspi = 1'b0;

  // clk_core is slowed below 50 MHz only to make a host read later than one repeat
  realtime core_half_period = 10.0;

  always #(core_half_period) clk_core = ~clk_core;

  logic       qspi_sclk, qspi_cs_n;
  wire  [3:0] qspi_io;
  logic [3:0] io_out, io_oe;

  assign qspi_io[0] = io_oe[0] ? io_out[0] : 1'bz;
  assign qspi_io[1] = io_oe[1] ? io_out[1] : 1'bz;
  assign qspi_io[2] = io_oe[2] ? io_out[2] : 1'bz;
  assign qspi_io[3] = io_oe[3] ? io_out[3] : 1'bz;

  qspi_host #(.DUMMY_CYCLES(22)) qspi (.sclk(qspi_sclk), .cs_n(qspi_cs_n), .io(qspi_io));

  logic [NCORE-1:0]    rb_req_valid, rb_req_ready, rb_rsp_valid;
  rb_req_t [NCORE-1:0] rb_req;
  rb_rsp_t             rb_rsp;

  logic [NCORE-1:0]    hs_req_valid, hs_req_ready, hs_rsp_valid;
  rb_req_t             hs_req;
  rb_rsp_t [NCORE-1:0] hs_rsp;

  logic [NCORE-1:0]    core_hold, core_reset, mtip, msip;
  logic [6:0]          domain_reset_request;
  logic [NBANK-1:0]    cc_flush, cc_invalidate;
  logic [NBANK-1:0][7:0] cc_inject;
  logic                host_irq_n;

  host dut (
    .clk_core, .rst_core,
    .qspi_sclk, .qspi_cs_n, .rst_qspi,
    .qspi_io_in(qspi_io), .qspi_io_out(io_out), .qspi_io_oe(io_oe),
    .rb_req_valid, .rb_req_ready, .rb_req, .rb_rsp_valid, .rb_rsp,
    .hs_req_valid, .hs_req_ready, .hs_req, .hs_rsp_valid, .hs_rsp,
    .core_hold, .core_reset, .port_busy('0), .mtip, .msip,
    .domain_reset_request, .domain_reset_active('0),
    .sdram_kept(1'b0), .sdram_init_done(1'b1), .sdram_protocol_error(1'b0),
    .cc_flush, .cc_invalidate, .cc_inject, .cc_done_toggle('0),
    .cc_corrected_gray('0), .cc_uncorrectable_gray('0), .cc_occupancy_gray('0),
    .mon_load_start, .mon_load_done, .mon_load_local,
    .external_access(), .external_req(), .external_rdata('0), .external_error('1),
    .host_irq_n
  );

  logic [NCORE-1:0] mon_load_start = '0, mon_load_done = '0, mon_load_local = '0;

  int passed = 0, failed = 0;

  // read transfers of the bridge and words posted by the target
  int bridge_reads = 0, words_posted = 0;

  always @(posedge clk_core)
    if (dut.req_valid[NCORE] && dut.req_ready[NCORE] && !dut.req[NCORE].write) bridge_reads++;

  always @(dut.word_toggle) if (!rst_qspi) words_posted++;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // scratchpad host ports, one word array per core; a core can be stalled
  logic [31:0] scratch [NCORE][4096];
  logic [NCORE-1:0] scratch_stall = '0;
  int flooding = 0;

  initial begin
    for (int c = 0; c < NCORE; c++)
      for (int i = 0; i < 4096; i++) scratch[c][i] = '0;
  end

  for (genvar c = 0; c < NCORE; c++) begin : g_scratch
    logic pending = 0;
    rb_req_t request;
    assign hs_req_ready[c] = !scratch_stall[c] && !pending;
    always @(posedge clk_core) begin
      hs_rsp_valid[c] <= 1'b0;
      if (pending) begin
        pending <= 1'b0;
        hs_rsp_valid[c] <= 1'b1;
        hs_rsp[c].error <= 1'b0;
        hs_rsp[c].rdata <= scratch[c][request.addr[13:2]];
        if (request.write)
          for (int k = 0; k < 4; k++)
            if (request.be[k]) scratch[c][request.addr[13:2]][8*k +: 8] <= request.wdata[8*k +: 8];
      end else if (hs_req_valid[c] && hs_req_ready[c]) begin
        pending <= 1'b1;
        request <= hs_req;
      end
    end
  end

  // core masters on the register bus
  initial begin
    rb_req_valid = '0;
    rb_req = '0;
  end

  task automatic core_access(int core, bit write, logic [31:0] addr, logic [31:0] wdata,
                             output logic [31:0] rdata, output logic error);
    @(negedge clk_core);
    rb_req_valid[core] = 1'b1;
    rb_req[core].write = write;
    rb_req[core].addr = addr;
    rb_req[core].wdata = wdata;
    rb_req[core].be = 4'hf;
    // ready is sampled mid-cycle, once the arbiter has seen valid
    #1;
    while (!rb_req_ready[core]) begin
      @(negedge clk_core);
      #1;
    end
    @(negedge clk_core);
    rb_req_valid[core] = 1'b0;
    while (!rb_rsp_valid[core]) @(negedge clk_core);
    rdata = rb_rsp.rdata;
    error = rb_rsp.error;
  endtask

  // reference figures of each monitor, kept by the flood below
  int          flood_count [NCORE], flood_local [NCORE], flood_over [NCORE], flood_max [NCORE];
  int          flood_bins [NCORE][16];
  int          flood_dropped = 0;

  // A load of the given length on one core, the next one starting in the cycle this one ends.
  // With +monitor_drop the monitor misses one finished load that the reference counts.
  task automatic flood_load(int core, int cycles, bit local_load, bit last);
    mon_load_start[core] = 1'b1;
    mon_load_local[core] = local_load;
    @(negedge clk_core);
    mon_load_start[core] = 1'b0;
    mon_load_local[core] = 1'b0;
    mon_load_done[core]  = 1'b0;
    repeat (cycles - 1) @(negedge clk_core);
    if (core == 3) flood_dropped++;
    mon_load_done[core]  = !($test$plusargs("monitor_drop") && core == 3 && flood_dropped == 6);
    mon_load_local[core] = local_load;
    flood_count[core]++;
    if (local_load) flood_local[core]++;
    if (cycles > 125) flood_over[core]++;
    if (cycles > flood_max[core]) flood_max[core] = cycles;
    flood_bins[core][(cycles >> 3) > 15 ? 15 : cycles >> 3]++;
    if (last) begin
      @(negedge clk_core);
      mon_load_done[core]  = 1'b0;
      mon_load_local[core] = 1'b0;
    end
  endtask

  // every monitor read back against the reference
  task automatic check_monitors(string what);
    logic [31:0] value;
    for (int c = 0; c < NCORE; c++) begin
      logic [31:0] base;
      base = MONITOR + 32'h100 * 32'(c);
      core_read(0, base, value);
      check(value == 32'(flood_max[c]), $sformatf("%s: monitor %0d MAX %0d, expected %0d", what, c, value, flood_max[c]));
      core_read(0, base + 32'h04, value);
      check(value == 32'(flood_count[c]), $sformatf("%s: monitor %0d COUNT %0d, expected %0d", what, c, value, flood_count[c]));
      core_read(0, base + 32'h08, value);
      check(value == 32'(flood_over[c]), $sformatf("%s: monitor %0d OVER %0d, expected %0d", what, c, value, flood_over[c]));
      core_read(0, base + 32'h10, value);
      check(value == 32'(flood_local[c]), $sformatf("%s: monitor %0d LOCAL %0d, expected %0d", what, c, value, flood_local[c]));
      for (int b = 0; b < 16; b++) begin
        core_read(0, base + 32'h40 + 32'(4 * b), value);
        check(value == 32'(flood_bins[c][b]),
              $sformatf("%s: monitor %0d bin %0d holds %0d, expected %0d", what, c, b, value, flood_bins[c][b]));
      end
    end
  endtask

  // a load answered the given number of clk_core cycles after its request cycle
  task automatic timed_load(int core, int cycles, bit local_load);
    @(negedge clk_core);
    mon_load_start[core] = 1'b1;
    mon_load_local[core] = local_load;
    @(negedge clk_core);
    mon_load_start[core] = 1'b0;
    mon_load_local[core] = 1'b0;
    repeat (cycles - 1) @(negedge clk_core);
    mon_load_done[core] = 1'b1;
    mon_load_local[core] = local_load;
    @(negedge clk_core);
    mon_load_done[core] = 1'b0;
    mon_load_local[core] = 1'b0;
    repeat (4) @(negedge clk_core);
  endtask

  task automatic core_read(int core, logic [31:0] addr, output logic [31:0] rdata);
    logic error;
    core_access(core, 0, addr, '0, rdata, error);
    check(!error, $sformatf("core %0d read of %h without error", core, addr));
  endtask

  task automatic core_write(int core, logic [31:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    core_access(core, 1, addr, wdata, rdata, error);
    check(!error, $sformatf("core %0d write of %h without error", core, addr));
  endtask

  task automatic qspi_read(logic [31:0] addr, output logic [31:0] data, output logic [7:0] status);
    qspi.read_word(addr, data, status);
  endtask

  // READ repeated while status bit 0 is 0, at most 16 times
  task automatic read_until_answered(logic [31:0] addr, output logic [31:0] data,
                                     output logic [7:0] status, output int reads);
    reads = 0;
    do begin
      qspi_read(addr, data, status);
      reads++;
    end while (!status[STATUS_IN_TIME] && reads < 16);
  endtask

  // every core reads the stalled scratchpad of core 5 in a loop, so each of its
  // transfers holds the bus for nine cycles, as when core 5 is in reset
  bit hog = 1'b0;
  int hogging = 0;

  task automatic start_hog();
    scratch_stall[5] = 1'b1;
    hog = 1'b1;
    hogging = NCORE;
    for (int c = 0; c < NCORE; c++) begin
      fork
        automatic int core = c;
        begin
          while (hog) begin
            logic [31:0] ignored;
            logic error;
            core_access(core, 0, SCRATCHPAD + 32'h5_0000, '0, ignored, error);
          end
          hogging--;
        end
      join_none
    end
    repeat (20) @(negedge clk_core);
  endtask

  task automatic stop_hog();
    hog = 1'b0;
    wait (hogging == 0);
    scratch_stall[5] = 1'b0;
    repeat (4) @(negedge clk_core);
  endtask

  // two host words queued in the bridge ahead of the read, each served only after a
  // round of the six cores
  task automatic queue_two_writes(logic [31:0] first);
    logic [31:0] words [];
    words = new[2];
    words[0] = first;
    words[1] = first + 32'h1;
    qspi.write_words(MAILBOX, words);
  endtask

  // semaphore n held by the host: refused to core 0, then released by the host and taken by core 0
  task automatic host_releases(int n, string what);
    logic [31:0] value;
    core_read(0, SEMAPHORE + 32'(4 * n), value);
    check(value == 0, $sformatf("%s: core 0 is refused semaphore %0d held by the host", what, n));
    qspi.write_word(SEMAPHORE + 32'(4 * n), 32'h0);
    repeat (30) @(posedge clk_core);
    core_read(0, SEMAPHORE + 32'(4 * n), value);
    check(value == 1, $sformatf("%s: core 0 takes semaphore %0d after the host released it", what, n));
    core_write(0, SEMAPHORE + 32'(4 * n), 32'h0);
  endtask

  // host reads must be answered in time with the expected word
  task automatic expect_read(logic [31:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    logic [7:0] status;
    qspi_read(addr, data, status);
    check(status[STATUS_IN_TIME] && !status[STATUS_CORE_RESET],
          $sformatf("%s: status %b answered in time", what, status));
    check(data === expected, $sformatf("%s: read %h, expected %h (status %b)", what, data,
                                       expected, status));
  endtask

  initial begin
    logic [31:0] data, value;
    logic [7:0] status;
    logic [31:0] words [];
    int reads, posted, attempts;

    // asserted after time 0, so that every flop sees the edge of its reset
    #1;
    rst_qspi = 1'b1;
    rst_core = 1'b1;
    repeat (4) @(posedge clk_core);
    rst_qspi = 1'b0;
    #1 rst_core = 1'b0;
    repeat (10) @(posedge clk_core);

    // Floods of finished loads, every core at once. First every core finishes a one-cycle
    // load every other cycle, then one every cycle, then each core runs its own mix of loads
    // of 1 to 9 cycles, back to back, with held-half loads and loads over 2.5 us among them.
    // The monitors must count every load.
    foreach (flood_count[c]) begin
      flood_count[c] = 0;
      flood_local[c] = 0;
      flood_over[c]  = 0;
      flood_max[c]   = 0;
      foreach (flood_bins[c][b]) flood_bins[c][b] = 0;
    end
    repeat (20) @(negedge clk_core);
    for (int i = 0; i < 24; i++) begin
      mon_load_start = '1;
      @(negedge clk_core);
      mon_load_start = '0;
      mon_load_done  = '1;
      @(negedge clk_core);
      mon_load_done  = '0;
      foreach (flood_count[c]) begin
        flood_count[c]++;
        flood_bins[c][0]++;
        flood_max[c] = 1;
      end
    end
    repeat (4) @(negedge clk_core);
    flooding = NCORE;
    for (int c = 0; c < NCORE; c++) begin
      fork
        automatic int core = c;
        begin
          for (int i = 0; i < 40; i++) flood_load(core, 1, 1'b0, i == 39);
          flooding--;
        end
      join_none
    end
    wait (flooding == 0);
    repeat (4) @(negedge clk_core);
    flooding = NCORE;
    for (int c = 0; c < NCORE; c++) begin
      fork
        automatic int core = c;
        begin
          for (int i = 0; i < 200; i++) begin
            int cycles;
            cycles = (i + core) % 4 == 0 ? 8 + (i + core) % 2 : 1 + (i * 7 + core) % 7;
            if (i % 50 == 10 + 7 * core) cycles = 126 + core;
            flood_load(core, cycles, cycles == 1 && (i + core) % 3 == 0, i == 199);
          end
          flooding--;
        end
      join_none
    end
    wait (flooding == 0);
    repeat (40) @(negedge clk_core);
    check_monitors("after the floods");
    for (int c = 0; c < NCORE; c++) core_write(0, MONITOR + 32'h100 * 32'(c) + 32'h0C, 32'h1);
    repeat (40) @(negedge clk_core);

    // the device reset leaves no answer to repeat, so even a READ of address 0 is performed
    reads = bridge_reads;
    qspi_read(32'h0, data, status);
    check(status[STATUS_IN_TIME] && status[STATUS_BUS_ERROR] && bridge_reads - reads == 1,
          $sformatf("first READ, of address 0: status %b and %0d bus reads", status, bridge_reads - reads));

    // chip id, or a wrong one that must make the run fail
    expect_read(SYSCTL_ID, $test$plusargs("negative") ? 32'h5256_3600 : 32'h5256_3601, "ID");

    check(host_irq_n === 1'b1, "host_irq_n high after reset");

    // single-word writes with CS_N raised at the earliest legal time
    qspi.early_cs = 1'b1;
    for (int i = 0; i < 8; i++) qspi.write_word(MAILBOX + 4 * i, 32'hA5A5_0000 + 32'(i * 'h111));
    qspi.write_word(SYSCTL_SCRATCH, 32'h0BAD_F00D);
    repeat (20) @(posedge clk_core);
    for (int i = 0; i < 8; i++) begin
      core_read(1, MAILBOX + 4 * i, value);
      check(value == 32'hA5A5_0000 + 32'(i * 'h111),
            $sformatf("early CS_N write %0d reached mailbox (%h)", i, value));
    end
    core_read(1, SYSCTL_SCRATCH, value);
    check(value == 32'h0BAD_F00D, "early CS_N write reached SCRATCH");
    check(host_irq_n === 1'b0, "host_irq_n low while MAILBOX 7 is not zero");

    // host_irq_n follows MAILBOX 7 at the second edge after the access cycle, which is the
    // edge after the core sees the answer
    core_write(2, MAILBOX + 28, 32'h0);
    check(host_irq_n === 1'b0, "host_irq_n still low in the answer cycle of the write of 0");
    @(posedge clk_core);
    #1 check(host_irq_n === 1'b1, "host_irq_n high once MAILBOX 7 reads 0");
    core_write(2, MAILBOX + 28, 32'h8000_0000);
    @(posedge clk_core);
    #1 check(host_irq_n === 1'b0, "host_irq_n low for a word with only its top bit set");
    qspi.write_word(MAILBOX + 28, 32'h0);
    repeat (20) @(posedge clk_core);
    check(host_irq_n === 1'b1, "host_irq_n high after the host writes 0 to MAILBOX 7");
    expect_read(MAILBOX + 12, 32'hA5A5_0333, "read with early CS_N");

    // auto-increment into a scratchpad
    words = new[16];
    foreach (words[i]) words[i] = 32'h1234_0000 + 32'(i);
    qspi.write_words(SCRATCHPAD + 32'h2_0000 + 32'h100, words);
    repeat (40) @(posedge clk_core);
    begin
      int wrong;
      wrong = 0;
      foreach (words[i]) if (scratch[2][64 + i] !== words[i]) wrong++;
      check(wrong == 0, $sformatf("auto-increment write of 16 words to scratchpad 2 (%0d wrong)", wrong));
    end
    expect_read(SCRATCHPAD + 32'h2_0000 + 32'h13c, 32'h1234_000f, "scratchpad read back");

    // read aborted in its dummy cycles, then a read of another address
    core_write(0, MAILBOX + 4, 32'h1111_1111);
    core_write(0, MAILBOX + 8, 32'h2222_2222);
    for (int dummy = 0; dummy <= 20; dummy += 4) begin
      qspi.read_abort(MAILBOX + 4, dummy);
      expect_read(MAILBOX + 8, 32'h2222_2222, $sformatf("read after a read aborted after %0d dummy clocks", dummy));
    end
    qspi.read_abort(SYSCTL_ID, 2);
    qspi.read_abort(MAILBOX + 4, 7);
    expect_read(MAILBOX + 8, 32'h2222_2222, "read after two aborted reads");
    expect_read(MAILBOX + 4, 32'h1111_1111, "read of the aborted address");

    // read while clk_core is held in reset
    @(negedge clk_core);
    rst_core = 1'b1;
    repeat (4) @(posedge clk_core);
    qspi_read(MAILBOX + 8, data, status);
    check(status[STATUS_CORE_RESET], $sformatf("status %b shows clk_core in reset", status));
    check(!status[STATUS_IN_TIME], $sformatf("status %b does not claim an answer in reset", status));
    qspi.write_word(MAILBOX + 16, 32'hDEAD_0001);
    @(negedge clk_core);
    rst_core = 1'b0;
    repeat (10) @(posedge clk_core);
    expect_read(SYSCTL_ID, 32'h5256_3601, "first read after clk_core reset");
    core_read(3, MAILBOX + 16, value);
    check(value == 32'h0, $sformatf("write sent during clk_core reset is not applied later (%h)", value));

    // semaphores taken and released by two masters
    qspi_read(SEMAPHORE + 12, data, status);
    check(status[STATUS_IN_TIME] && data == 1, "host takes free semaphore 3");
    core_read(4, SEMAPHORE + 12, value);
    check(value == 0, "core 4 is refused semaphore 3 held by the host");
    core_write(4, SEMAPHORE + 12, 0);
    core_read(4, SEMAPHORE + 12, value);
    check(value == 0, "release by core 4, not the owner, is ignored");
    qspi.write_word(SEMAPHORE + 12, 0);
    repeat (30) @(posedge clk_core);
    core_read(4, SEMAPHORE + 12, value);
    check(value == 1, "core 4 takes semaphore 3 after the host released it");
    qspi_read(SEMAPHORE + 12, data, status);
    check(status[STATUS_IN_TIME] && data == 0, "host is refused semaphore 3 held by core 4");
    qspi_read(SEMAPHORE + 16, data, status);
    check(status[STATUS_IN_TIME] && data == 1, "host takes semaphore 4 while core 4 holds 3");
    core_write(4, SEMAPHORE + 12, 0);
    qspi_read(SEMAPHORE + 12, data, status);
    check(status[STATUS_IN_TIME] && data == 1, "host takes semaphore 3 after core 4 released it");
    core_read(5, SEMAPHORE + 16, value);
    check(value == 0, "core 5 is refused semaphore 4 held by the host");

    // late answer: the repeat returns the answer of the one bus read
    start_hog();
    reads = bridge_reads;
    posted = words_posted;
    queue_two_writes(32'hC0DE_0000);
    qspi_read(SEMAPHORE + 24, data, status);
    check(!status[STATUS_IN_TIME] && !status[STATUS_CORE_RESET],
          $sformatf("late answer: status %b of the first READ of semaphore 6", status));
    qspi_read(SEMAPHORE + 24, data, status);
    check(status[STATUS_IN_TIME] && data == 1,
          $sformatf("late answer: the repeat returns %0d with status %b, the semaphore taken", data, status));
    check(bridge_reads - reads == 1, $sformatf("late answer: %0d bus reads, expected 1", bridge_reads - reads));
    check(words_posted - posted == 3, $sformatf("late answer: %0d words posted, expected 3", words_posted - posted));
    stop_hog();
    host_releases(6, "late answer");

    // a repeat that is still late, with clk_core at 10 MHz
    core_half_period = 50.0;
    start_hog();
    reads = bridge_reads;
    posted = words_posted;
    queue_two_writes(32'hC0DE_0010);
    read_until_answered(SEMAPHORE + 28, data, status, attempts);
    check(attempts >= 3, $sformatf("still late: %0d READs, expected two late repeats at least", attempts));
    check(status[STATUS_IN_TIME] && !status[STATUS_BUS_ERROR] && data == 1,
          $sformatf("still late: the last repeat returns %0d with status %b", data, status));
    check(bridge_reads - reads == 1, $sformatf("still late: %0d bus reads, expected 1", bridge_reads - reads));
    check(words_posted - posted == 3, $sformatf("still late: %0d words posted, expected 3", words_posted - posted));
    stop_hog();
    core_half_period = 10.0;
    repeat (4) @(negedge clk_core);
    host_releases(7, "still late");

    // READs given up by CS_N before the last data nibble, then repeated
    reads = bridge_reads;
    qspi.read_abort(SEMAPHORE + 32, 22 + 2 + 7);
    qspi_read(SEMAPHORE + 32, data, status);
    check(status[STATUS_IN_TIME] && data == 1,
          $sformatf("abort before the last nibble: the repeat returns %0d with status %b", data, status));
    qspi.read_abort(SEMAPHORE + 36, 7);
    qspi_read(SEMAPHORE + 36, data, status);
    check(status[STATUS_IN_TIME] && data == 1,
          $sformatf("abort in the dummy clocks: the repeat returns %0d with status %b", data, status));
    check(bridge_reads - reads == 2, $sformatf("aborted reads: %0d bus reads, expected 2", bridge_reads - reads));
    qspi_read(SEMAPHORE + 32, data, status);
    check(status[STATUS_IN_TIME] && data == 0,
          $sformatf("a READ after a delivered one is read again: %0d with status %b", data, status));
    check(bridge_reads - reads == 3, $sformatf("aborted reads: %0d bus reads, expected 3", bridge_reads - reads));
    host_releases(8, "abort before the last nibble");
    host_releases(9, "abort in the dummy clocks");

    // a READ of another address gives up the late answer, whose read stands
    start_hog();
    reads = bridge_reads;
    queue_two_writes(32'hC0DE_0020);
    qspi_read(SEMAPHORE + 40, data, status);
    check(!status[STATUS_IN_TIME], $sformatf("another address: status %b of the READ of semaphore 10", status));
    read_until_answered(SEMAPHORE + 44, data, status, attempts);
    check(status[STATUS_IN_TIME] && data == 1,
          $sformatf("another address: semaphore 11 returns %0d with status %b", data, status));
    check(bridge_reads - reads == 2, $sformatf("another address: %0d bus reads, expected 2", bridge_reads - reads));
    stop_hog();
    host_releases(10, "another address");
    host_releases(11, "another address");

    // clk_core reset in the cycle after a read is posted: it is never performed, and its
    // repeat after the reset is answered with the error bit
    reads = bridge_reads;
    posted = words_posted;
    fork
      qspi_read(SEMAPHORE + 48, data, status);
      begin
        wait (words_posted != posted);
        @(negedge clk_core);
        rst_core = 1'b1;
      end
    join
    check(status[STATUS_CORE_RESET] && !status[STATUS_IN_TIME],
          $sformatf("reset after the post: status %b of the first READ", status));
    qspi_read(SEMAPHORE + 48, data, status);
    check(status[STATUS_CORE_RESET] && !status[STATUS_IN_TIME],
          $sformatf("reset after the post: status %b of the repeat in the reset", status));
    @(negedge clk_core);
    rst_core = 1'b0;
    repeat (10) @(posedge clk_core);
    qspi_read(SEMAPHORE + 48, data, status);
    check(status[STATUS_IN_TIME] && status[STATUS_BUS_ERROR] && !status[STATUS_CORE_RESET],
          $sformatf("reset after the post: the repeat after the reset has status %b", status));
    check(bridge_reads == reads && words_posted - posted == 1,
          $sformatf("reset after the post: %0d bus reads and %0d words posted, expected 0 and 1",
                    bridge_reads - reads, words_posted - posted));
    qspi_read(SEMAPHORE + 48, data, status);
    check(status[STATUS_IN_TIME] && !status[STATUS_BUS_ERROR] && data == 1,
          $sformatf("reset after the post: the next READ returns %0d with status %b", data, status));
    host_releases(12, "reset after the post");

    // clk_core reset after the answer crossed: the repeat returns the answer from before it
    reads = bridge_reads;
    posted = words_posted;
    fork
      qspi_read(SEMAPHORE + 52, data, status);
      begin
        wait (words_posted != posted);
        repeat (20) @(negedge clk_core);
        rst_core = 1'b1;
      end
    join
    check(status[STATUS_CORE_RESET] && !status[STATUS_IN_TIME],
          $sformatf("reset after the answer: status %b of the first READ", status));
    @(negedge clk_core);
    rst_core = 1'b0;
    repeat (10) @(posedge clk_core);
    qspi_read(SEMAPHORE + 52, data, status);
    check(status[STATUS_IN_TIME] && !status[STATUS_BUS_ERROR] && data == 1,
          $sformatf("reset after the answer: the repeat returns %0d with status %b", data, status));
    check(bridge_reads - reads == 1 && words_posted - posted == 1,
          $sformatf("reset after the answer: %0d bus reads and %0d words posted, expected 1 and 1",
                    bridge_reads - reads, words_posted - posted));
    core_read(0, SEMAPHORE + 52, value);
    check(value == 1, "reset after the answer: the reset released semaphore 13 and core 0 takes it");
    core_write(0, SEMAPHORE + 52, 0);

    // a READ that finds the bridge queue full of posted words is dropped, and its repeat
    // is answered with the error and overflow bits once the words ahead of it are done.
    // clk_core at 10 MHz keeps the queue full until the READ arrives
    core_half_period = 50.0;
    start_hog();
    words = new[12];
    foreach (words[i]) words[i] = 32'h7700_0000 + 32'(i);
    reads = bridge_reads;
    qspi.write_words(MAILBOX, words);
    read_until_answered(SYSCTL_ID, data, status, attempts);
    check(status[STATUS_IN_TIME] && status[STATUS_BUS_ERROR] && status[STATUS_OVERFLOW] &&
          bridge_reads == reads,
          $sformatf("queue full: READ %0d has status %b after %0d bus reads, expected a dropped read answered with the error bit",
                    attempts, status, bridge_reads - reads));
    stop_hog();
    core_half_period = 10.0;
    repeat (4) @(negedge clk_core);
    expect_read(SYSCTL_ID, 32'h5256_3601, "queue full: the next READ");

    // a write to a window with no block behind it sets the write error flag
    core_write(0, SYSCTL_STATUS, 32'h0003_0000);
    core_read(0, SYSCTL_STATUS, value);
    check(!value[17] && !value[16], $sformatf("STATUS %h flags cleared", value));
    qspi.write_word(DIO, 32'h1);
    repeat (30) @(posedge clk_core);
    core_read(0, SYSCTL_STATUS, value);
    check(value[17], $sformatf("STATUS %h flags the failed host write", value));

    // latency monitor of core 2: a bank load of 40 cycles, a held-half load, a load over 2.5 us
    core_write(0, MONITOR + 32'h200 + 32'h0C, 32'h1);
    repeat (40) @(posedge clk_core);
    timed_load(2, 40, 1'b0);
    timed_load(2, 1, 1'b1);
    timed_load(2, 130, 1'b0);
    core_read(0, MONITOR + 32'h200, value);
    check(value == 130, $sformatf("monitor 2 MAX %0d cycles after loads of 40, 1 and 130", value));
    core_read(0, MONITOR + 32'h204, value);
    check(value == 3, $sformatf("monitor 2 COUNT %0d after three loads", value));
    core_read(0, MONITOR + 32'h208, value);
    check(value == 1, $sformatf("monitor 2 OVER %0d after one load over 125 cycles", value));
    core_read(0, MONITOR + 32'h210, value);
    check(value == 1, $sformatf("monitor 2 LOCAL %0d after one held-half load", value));
    core_read(0, MONITOR + 32'h100 + 32'h04, value);
    check(value == 0, $sformatf("monitor 1 COUNT %0d with no load of core 1", value));

    // mtime takes a written low word and counts on from it
    core_write(0, MTIME + 32'h4, 32'h0);
    core_write(0, MTIME, 32'h0000_1000);
    core_read(0, MTIME, value);
    check(value >= 32'h1000 && value < 32'h1040, $sformatf("mtime %h read just after writing 00001000", value));

    // host writes starved by six cores on stalled scratchpads overflow the bridge
    scratch_stall = '1;
    words = new[12];
    foreach (words[i]) words[i] = 32'h5500_0000 + 32'(i);
    // counted by hand: wait fork does not wait for these under verilator
    flooding = NCORE;
    for (int c = 0; c < NCORE; c++) begin
      fork
        automatic int core = c;
        begin
          repeat (40) begin
            logic [31:0] ignored;
            logic error;
            core_access(core, 0, SCRATCHPAD + 32'h1_0000 * core, '0, ignored, error);
          end
          flooding--;
        end
      join_none
    end
    qspi.write_words(MAILBOX, words);
    wait (flooding == 0);
    scratch_stall = '0;
    repeat (50) @(posedge clk_core);
    qspi_read(SYSCTL_ID, data, status);
    check(status[STATUS_OVERFLOW], $sformatf("status %b reports the write overflow", status));
    core_read(0, SYSCTL_STATUS, value);
    check(value[16], $sformatf("STATUS %h keeps the overflow flag", value));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "qspi_tb failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "qspi_tb timed out");
  end

endmodule
