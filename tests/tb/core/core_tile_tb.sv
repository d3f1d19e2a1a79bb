`timescale 1ns / 1ps

module core_tile_tb;

  import ctrl_pkg::*;

  localparam int SIG_LO = 'h080;
  localparam int SIG_HI = 'h1000;
  localparam int SIG_WORDS = (SIG_HI - SIG_LO) / 4;
  localparam logic [31:0] DONE_ADDR = 32'h1000_0018;
  localparam int MAX_CYCLES = 400000;

  logic clk_core = 1'b0;
  logic rst = 1'b1;
  logic hold = 1'b1;
  logic [31:0] hart_id;
  logic mtip, msip, meip;

  logic      cp_req_valid, cp_req_ready;
  cp_req_t   cp_req;
  logic      cp_rsp_valid;
  cp_rsp_t   cp_rsp;
  logic      cp_fence_done, cp_discard;

  logic      rb_req_valid, rb_req_ready;
  rb_req_t   rb_req;
  logic      rb_rsp_valid;
  rb_rsp_t   rb_rsp;

  logic      hs_req_valid, hs_req_ready;
  rb_req_t   hs_req;
  logic      hs_rsp_valid;
  rb_rsp_t   hs_rsp;

  logic      mb_req_valid;
  rb_req_t   mb_req;

  always #10 clk_core = ~clk_core;

  core_tile dut (
    .clk_core, .rst, .hold, .hart_id, .mtip, .msip, .meip,
    .cp_req_valid, .cp_req_ready, .cp_req, .cp_rsp_valid, .cp_rsp, .cp_fence_done, .cp_discard,
    .rb_req_valid, .rb_req_ready, .rb_req, .rb_rsp_valid, .rb_rsp,
    .hs_req_valid, .hs_req_ready, .hs_req, .hs_rsp_valid, .hs_rsp,
    .mb_req_valid, .mb_req_ready(1'b0), .mb_req, .mb_rsp_valid(1'b0), .mb_rsp('0)
  );

  int passed = 0, failed = 0;
  int protocol_errors = 0;
  int seed = 1;
  int max_delay = 8;
  string hex_file, sig_file;

  // fixed port timing, zero answer delay keeps the random port
  int answer_delay = 0;
  int take_delay = 0;
  bit check_timing = 0;

  // error answers on every load of one word
  bit error_answers_on = 0;
  logic [31:0] error_addr = '0;
  int error_answers = 0;

  logic [31:0] image [4096];
  logic [31:0] expected [SIG_WORDS];

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  function automatic void protocol_error(string message);
    protocol_errors++;
    if (protocol_errors <= 10) $display("protocol error at %0t: %s", $time, message);
  endfunction

  function automatic int random_delay();
    return $urandom_range(max_delay, 0);
  endfunction

  // register bus target: sysctl, timer, semaphores, mailboxes, bus errors
  logic [63:0] mtime = '0;
  logic [63:0] mtimecmp [6];
  logic [5:0]  msip_bits = '0;
  logic [31:0] mailbox [8];
  int          semaphore_owner [32];
  bit          done = 0;
  logic [31:0] done_value;

  initial begin
    for (int c = 0; c < 6; c++) mtimecmp[c] = '1;
    for (int i = 0; i < 8; i++) mailbox[i] = '0;
    for (int i = 0; i < 32; i++) semaphore_owner[i] = -1;
  end

  always @(posedge clk_core) mtime <= mtime + 64'd1;

  assign mtip = (mtime >= mtimecmp[hart_id[2:0]]);
  assign msip = msip_bits[hart_id[2:0]];
  assign meip = 1'b0;

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] be);
    for (int i = 0; i < 4; i++)
      if (be[i]) old[8*i +: 8] = data[8*i +: 8];
    return old;
  endfunction

  function automatic bit regbus_access(rb_req_t request, output logic [31:0] rdata);
    logic [31:0] a;
    a = {request.addr[31:2], 2'b00};
    rdata = '0;
    if (a >= 32'h1000_0000 && a < 32'h1000_001c) begin
      if (!request.write && a == 32'h1000_0000) rdata = 32'h5256_3601;
      if (request.write && a == DONE_ADDR) begin
        done = 1;
        done_value = request.wdata;
      end
      return 1;
    end
    if (a >= 32'h1001_0000 && a < 32'h1001_0100) begin
      int off;
      off = int'(a - 32'h1001_0000);
      if (off < 8) begin
        if (request.write) begin
          if (off == 0) mtime[31:0] = merge(mtime[31:0], request.wdata, request.be);
          else mtime[63:32] = merge(mtime[63:32], request.wdata, request.be);
        end
        rdata = off == 0 ? mtime[31:0] : mtime[63:32];
      end else if (off < 'h38) begin
        int c;
        c = (off - 8) / 8;
        if (request.write) begin
          if (off % 8 == 0) mtimecmp[c][31:0] = merge(mtimecmp[c][31:0], request.wdata, request.be);
          else mtimecmp[c][63:32] = merge(mtimecmp[c][63:32], request.wdata, request.be);
        end
        rdata = (off % 8 == 0) ? mtimecmp[c][31:0] : mtimecmp[c][63:32];
      end else if (off >= 'h40 && off < 'h58) begin
        int c;
        c = (off - 'h40) / 4;
        if (request.write && request.be[0]) msip_bits[c] = request.wdata[0];
        rdata = {31'b0, msip_bits[c]};
      end
      return 1;
    end
    if (a >= 32'h1002_0000 && a < 32'h1002_0080) begin
      int n;
      n = int'(a - 32'h1002_0000) / 4;
      if (request.write) begin
        if (semaphore_owner[n] == int'(hart_id)) semaphore_owner[n] = -1;
      end else if (semaphore_owner[n] < 0) begin
        semaphore_owner[n] = int'(hart_id);
        rdata = 1;
      end
      return 1;
    end
    if (a >= 32'h1002_0100 && a < 32'h1002_0120) begin
      int n;
      n = int'(a - 32'h1002_0100) / 4;
      if (request.write) mailbox[n] = merge(mailbox[n], request.wdata, request.be);
      rdata = mailbox[n];
      return 1;
    end
    return 0;
  endfunction

  // register bus: random ready, one transfer in flight, random response delay
  initial begin
    rb_req_ready = 1'b0;
    rb_rsp_valid = 1'b0;
    rb_rsp = '0;
    forever begin
      rb_req_t request;
      logic [31:0] rdata;
      bit ok;
      @(posedge clk_core);
      #1;
      rb_rsp_valid = 1'b0;
      if (!rb_req_valid) continue;
      repeat (random_delay()) begin
        @(posedge clk_core);
        #1;
      end
      rb_req_ready = 1'b1;
      request = rb_req;
      @(posedge clk_core);
      #1;
      rb_req_ready = 1'b0;
      repeat (random_delay() / 2) begin
        @(posedge clk_core);
        #1;
      end
      ok = regbus_access(request, rdata);
      rb_rsp_valid = 1'b1;
      rb_rsp.rdata = rdata;
      rb_rsp.error = !ok;
    end
  end

  // cache port memory: posted stores, loads after a random or fixed delay, fence done after a delay
  logic [31:0] sdram [logic [23:0]];
  bit load_outstanding = 0;
  logic cp_waiting = 0;
  int take_wait = 0;

  initial begin
    cp_req_ready = 1'b0;
    cp_rsp_valid = 1'b0;
    cp_rsp = '0;
    cp_fence_done = 1'b0;
  end

  // with a fixed delay, ready rises take_delay cycles after valid and the answer comes
  // answer_delay cycles after the take
  always @(posedge clk_core) begin
    #1;
    if (answer_delay == 0) begin
      cp_req_ready <= ($urandom_range(3, 0) != 0);
    end else begin
      take_wait = (cp_req_valid && cp_waiting) ? take_wait + 1 : 0;
      cp_req_ready <= cp_req_valid && take_wait >= take_delay;
    end
  end

  always @(posedge clk_core) begin
    if (!rst && cp_req_valid && cp_req_ready) begin
      cp_req_t request;
      logic [23:0] index;
      request = cp_req;
      index = request.addr[25:2];
      if (load_outstanding)
        protocol_error("request while a load is outstanding");
      if (request.addr[1:0] != 2'b00) protocol_error($sformatf("unaligned port address %h", request.addr));
      case (request.op)
        CP_STORE: begin
          logic [31:0] old;
          if (request.be == 4'b0000) protocol_error("store with no byte enable");
          old = sdram.exists(index) ? sdram[index] : 32'h0;
          sdram[index] = merge(old, request.wdata, request.be);
        end
        CP_LOAD: begin
          load_outstanding = 1;
          fork
            begin
              automatic logic [23:0] load_index = index;
              automatic bit load_error = error_answers_on && index == error_addr[25:2];
              repeat (answer_delay != 0 ? answer_delay - 1 : 1 + random_delay()) @(posedge clk_core);
              #1;
              cp_rsp_valid = 1'b1;
              cp_rsp.rdata = sdram.exists(load_index) ? sdram[load_index] : 32'h0;
              cp_rsp.error = load_error;
              if (load_error) error_answers++;
              load_outstanding = 0;
              @(posedge clk_core);
              #1;
              cp_rsp_valid = 1'b0;
            end
          join_none
        end
        CP_FENCE: begin
          fork
            begin
              repeat (1 + random_delay()) @(posedge clk_core);
              #1;
              cp_fence_done = 1'b1;
              @(posedge clk_core);
              #1;
              cp_fence_done = 1'b0;
            end
          join_none
        end
        default: protocol_error("unknown port operation");
      endcase
    end
  end

  // requests must hold while not accepted
  cp_req_t cp_req_last;
  rb_req_t rb_req_last;
  logic rb_waiting = 0;

  always @(posedge clk_core) begin
    if (!rst) begin
      if (cp_waiting && (!cp_req_valid || cp_req != cp_req_last))
        protocol_error("port request changed before it was accepted");
      if (rb_waiting && (!rb_req_valid || rb_req != rb_req_last))
        protocol_error("register bus request changed before it was accepted");
    end
    cp_waiting <= cp_req_valid && !cp_req_ready;
    cp_req_last <= cp_req;
    rb_waiting <= rb_req_valid && !rb_req_ready;
    rb_req_last <= rb_req;
  end

  // host port transfers
  task automatic host_write(logic [31:0] addr, logic [31:0] data);
    @(negedge clk_core);
    hs_req_valid = 1'b1;
    hs_req.write = 1'b1;
    hs_req.addr = addr;
    hs_req.wdata = data;
    hs_req.be = 4'hf;
    do @(posedge clk_core); while (!hs_req_ready);
    @(negedge clk_core);
    hs_req_valid = 1'b0;
    while (!hs_rsp_valid) @(posedge clk_core);
  endtask

  task automatic host_read(logic [31:0] addr, output logic [31:0] data);
    @(negedge clk_core);
    hs_req_valid = 1'b1;
    hs_req.write = 1'b0;
    hs_req.addr = addr;
    hs_req.wdata = '0;
    hs_req.be = 4'hf;
    do @(posedge clk_core); while (!hs_req_ready);
    @(negedge clk_core);
    hs_req_valid = 1'b0;
    while (!hs_rsp_valid) @(posedge clk_core);
    data = hs_rsp.rdata;
    if (hs_rsp.error) protocol_error($sformatf("host read of %h answered with an error", addr));
  endtask

  function automatic string word_name(int offset);
    if (offset < 'h100) return $sformatf("x%0d", (offset - 'h80) / 4);
    if (offset == 'h100) return "self-check failures";
    if (offset == 'h104) return "trap count";
    if (offset == 'h108) return "interrupt count";
    if (offset >= 'h110 && offset < 'h110 + 42 * 12) begin
      int entry;
      entry = (offset - 'h110) / 12;
      case ((offset - 'h110) % 12)
        0: return $sformatf("trap %0d mcause", entry);
        4: return $sformatf("trap %0d mepc", entry);
        default: return $sformatf("trap %0d mtval", entry);
      endcase
    end
    if (offset >= 'h400) return $sformatf("result %0d", (offset - 'h400) / 4);
    return "unused";
  endfunction

  // A csrr of mcycle reads the count in its own execute cycle, so two reads around a block
  // differ by one plus the cycles that the block holds execute. An SDRAM access sends its
  // request in the cycle after execution starts, a store completes at the take and a load at
  // the answer. The program writes the block size and the differences into the mailboxes.
  task automatic check_block(string name, int measured, int accesses, int per_access);
    int expected;
    expected = 1 + accesses * per_access;
    $display("timing of the %s: %0d cycles, %0d expected (1 + %0d x %0d)",
             name, measured, expected, accesses, per_access);
    check(measured == expected, $sformatf("timing of the %s: %0d cycles, %0d expected",
                                          name, measured, expected));
  endtask

  task automatic check_access_timing();
    int count, per_store, per_load;
    count = int'(mailbox[0]);
    per_store = 2 + take_delay;
    per_load = 2 + take_delay + answer_delay;
    check(count == 8, $sformatf("timing block size %0d, 8 expected", count));
    check_block("empty block", int'(mailbox[1]), 0, 0);
    check_block("SDRAM store block", int'(mailbox[2]), count, per_store);
    check_block("SDRAM load block", int'(mailbox[3]), count, per_load);
    check_block("scratchpad load block", int'(mailbox[4]), count, 2);
    check_block("SDRAM store and load pair block", int'(mailbox[5]), count / 2, per_store + per_load);
  endtask

  initial begin
    logic [31:0] scratch_base;
    logic [31:0] word;
    int cycles;
    int mismatches;
    int hart;

    if (!$value$plusargs("hex=%s", hex_file) || !$value$plusargs("sig=%s", sig_file))
      $fatal(1, "core_tile_tb: +hex=IMAGE and +sig=EXPECTED are required");
    if (!$value$plusargs("hart=%d", hart)) hart = 2;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_delay=%d", max_delay));
    void'($value$plusargs("answer_delay=%d", answer_delay));
    void'($value$plusargs("take_delay=%d", take_delay));
    check_timing = $test$plusargs("check_timing");
    error_answers_on = $value$plusargs("error_addr=%h", error_addr);
    if (answer_delay < 0 || take_delay < 0)
      $fatal(1, "core_tile_tb: +answer_delay and +take_delay must not be negative");
    if (check_timing && answer_delay == 0)
      $fatal(1, "core_tile_tb: +check_timing needs +answer_delay=N with N at least 1");
    if (error_answers_on && error_addr[31:26] != SDRAM_BASE[31:26])
      $fatal(1, "core_tile_tb: +error_addr=%h is not an SDRAM address", error_addr);
    void'($urandom(seed));
    hart_id = hart;
    for (int i = 0; i < 4096; i++) image[i] = 'x;
    for (int i = 0; i < SIG_WORDS; i++) expected[i] = 'x;
    $readmemh(hex_file, image);
    $readmemh(sig_file, expected);
    if ($isunknown(image[4095]) || $isunknown(expected[SIG_WORDS - 1]))
      $fatal(1, "core_tile_tb: %s or %s is short or unreadable", hex_file, sig_file);

    hs_req_valid = 1'b0;
    hs_req = '0;
    repeat (5) @(posedge clk_core);
    if (error_answers_on) mailbox[7] = error_addr;
    #1 rst = 1'b0;
    repeat (3) @(posedge clk_core);

    // load the image through the host port, read a few words back
    scratch_base = 32'h1100_0000 + 32'h1_0000 * hart;
    for (int i = 0; i < 4096; i++) host_write(scratch_base + 4 * i, image[i]);
    mismatches = 0;
    for (int i = 0; i < 64; i++) begin
      host_read(scratch_base + 4 * i, word);
      if (word !== image[i]) mismatches++;
    end
    check(mismatches == 0, "host port reads back the loaded image");

    // run to the done write
    @(negedge clk_core);
    hold = 1'b0;
    cycles = 0;
    while (!done && cycles < MAX_CYCLES) begin
      @(posedge clk_core);
      cycles++;
    end
    check(done, $sformatf("test done written within %0d cycles", MAX_CYCLES));
    check(done_value == 32'h600d, $sformatf("done value %h", done_value));
    repeat (20) @(posedge clk_core);
    @(negedge clk_core);
    hold = 1'b1;

    // signature through the host port
    mismatches = 0;
    for (int i = 0; i < SIG_WORDS; i++) begin
      host_read(scratch_base + SIG_LO + 4 * i, word);
      if (word !== expected[i]) begin
        mismatches++;
        if (mismatches <= 20)
          $display("signature %03h (%s): core %h, model %h", SIG_LO + 4 * i,
                   word_name(SIG_LO + 4 * i), word, expected[i]);
      end
    end
    check(mismatches == 0, $sformatf("signature matches the model (%0d words differ)", mismatches));
    check(protocol_errors == 0, $sformatf("port and register bus protocol (%0d errors)", protocol_errors));

    if (check_timing) check_access_timing();
    if (error_answers_on) begin
      check(error_answers > 0, $sformatf("error answers %0d, at least one expected", error_answers));
      check(mailbox[6] == error_answers,
            $sformatf("error answers %0d, load access faults taken by the program %0d",
                      error_answers, mailbox[6]));
    end

    $display("%s: %0d cycles", hex_file, cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "core_tile_tb failed");
    $finish;
  end

endmodule
