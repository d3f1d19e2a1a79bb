`timescale 1ns / 1ps

module sdram_flush_tb;

  import ctrl_pkg::*;

  localparam int FRAME = 182;
  localparam int REFRESH_CYCLES = 12;
  localparam int ROUNDS = 24;
  localparam int FLUSH_ISSUE_AT = 100;

  logic clk_sdram = 1'b0;
  logic clk_sdram_out = 1'b0;
  logic rst_sdram = 1'b1;

  always #5 clk_sdram = ~clk_sdram;
  initial begin
    #6.875;
    forever #5 clk_sdram_out = ~clk_sdram_out;
  end

  logic sdram_in_reset, sdram_reset_seen, fifo_clear;

  // the bank side acknowledges an sdram reset two cycles after it sees it
  logic [1:0] seen_delay;
  always @(posedge clk_sdram) seen_delay <= {seen_delay[0], sdram_in_reset};

  logic     [NBANK-1:0] b2s_valid, b2s_ready, s2b_valid;
  logic     [NBANK-1:0] s2b_ready = '1;
  b2s_msg_t [NBANK-1:0] b2s_data;
  s2b_msg_t [NBANK-1:0] s2b_data;

  logic        init_done, protocol_error;
  logic [31:0] frame_count;

  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  // bank crossings with both sides on clk_sdram; the fill crossings stay idle
  logic                   [NBANK-1:0] slot_fill_valid, slot_fill_ready, slot_b2s_valid, slot_b2s_ready;
  sdram_pkg::fill_msg_t   [NBANK-1:0] slot_fill;
  b2s_msg_t               [NBANK-1:0] slot_b2s;
  logic                   [NBANK-1:0] answer_push, answer_room, fill_ready;
  sdram_pkg::answer_t                 answer;
  sdram_pkg::line_write_t [NBANK-1:0] line_write;

  for (genvar b = 0; b < NBANK; b++) begin : g_crossing
    bank_crossing crossing (
      .clk_bank(clk_sdram), .bank_clear(fifo_clear),
      .fill_valid(1'b0), .fill_ready(fill_ready[b]), .fill('0),
      .b2s_valid(b2s_valid[b]), .b2s_ready(b2s_ready[b]), .b2s(b2s_data[b]),
      .s2b_valid(s2b_valid[b]), .s2b_ready(s2b_ready[b]), .s2b(s2b_data[b]),
      .clk_sdram, .sdram_clear(fifo_clear),
      .slot_fill_valid(slot_fill_valid[b]), .slot_fill_ready(slot_fill_ready[b]),
      .slot_fill(slot_fill[b]), .slot_b2s_valid(slot_b2s_valid[b]),
      .slot_b2s_ready(slot_b2s_ready[b]), .slot_b2s(slot_b2s[b]),
      .answer_push(answer_push[b]), .answer, .answer_room(answer_room[b]),
      .line_write(line_write[b])
    );
  end

  sdram_side #(.INIT_WAIT(10_100)) dut (
    .clk_sdram, .clk_sdram_out, .rst_sdram, .reset_request(1'b0),
    .bank_in_reset(1'b0), .bank_reset_seen(seen_delay[1]), .sdram_in_reset, .sdram_reset_seen, .fifo_clear,
    .fill_valid(slot_fill_valid), .fill_ready(slot_fill_ready), .fill_data(slot_fill),
    .b2s_valid(slot_b2s_valid), .b2s_ready(slot_b2s_ready), .b2s_data(slot_b2s),
    .answer_push, .answer, .answer_room, .line_write,
    .init_done, .protocol_error, .frame_count,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  sdram_model #(
    .T_AC_NS(9.4),
    .T_OH_NS(6.5),
    .REFRESH_ROWS(64),
    .REFRESH_PERIOD_NS(500000.0)
  ) memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dq(sdram_dq),
    .dqm(sdram_dqm), .ctrl_reset(sdram_in_reset | rst_sdram)
  );

  int passed = 0, failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  int errors_logged = 0;

  function automatic void error(ref int counter, input string what);
    counter++;
    errors_logged++;
    if (errors_logged <= 30) $display("error at %0t: %s", $time, what);
  endfunction

  // every message the test sends, and where its burst landed
  typedef struct {
    b2s_msg_t message;
    int       bank;
    longint   taken;
    bit       answered;
    int       frame;
    int       slot;
  } sent_t;

  sent_t sent [$];
  int    open_by_line [logic [20:0]];

  longint cycle = 0;
  always @(posedge clk_sdram) cycle <= cycle + 1;

  // reference contents by 32-bit word index
  logic [31:0] reference [logic [23:0]];

  function automatic logic [25:0] word_address(line_t line, int word);
    return {line, 3'(word), 2'b00};
  endfunction

  // one sender per b2s crossing
  b2s_msg_t send_queue [NBANK][$];
  int       queue_id [NBANK][$];

  for (genvar b = 0; b < NBANK; b++) begin : g_sender
    int current;

    initial begin
      b2s_valid[b] = 1'b0;
      b2s_data[b] = '0;
    end

    always @(posedge clk_sdram) begin
      if (b2s_valid[b] && b2s_ready[b]) begin
        sent[current].taken = cycle;
        b2s_valid[b] <= 1'b0;
      end
      if ((!b2s_valid[b] || b2s_ready[b]) && send_queue[b].size() != 0) begin
        b2s_data[b] <= send_queue[b].pop_front();
        current = queue_id[b].pop_front();
        b2s_valid[b] <= 1'b1;
      end
    end
  end

  function automatic bit is_flush(b2s_msg_t m);
    return m.kind == B2S_EVICT && m.core == FLUSH_CORE;
  endfunction

  // places the test holds full, as a bank would from its own records
  bit place_busy [NCORE + 1][NBANK][4];

  function automatic int place_of(b2s_msg_t m);
    if (m.kind == B2S_EVICT) return 1;
    return m.shared ? 3 : 2;
  endfunction

  function automatic int issue(b2s_msg_t m);
    int b, id;
    sent_t s;
    b = int'(m.line[1:0]);
    if (place_busy[m.core][b][place_of(m)]) return -1;
    place_busy[m.core][b][place_of(m)] = 1'b1;
    if (!reference.exists({m.line, 3'd0}))
      for (int w = 0; w < 8; w++) begin
        memory.poke(word_address(m.line, w), 32'h0);
        reference[{m.line, 3'(w)}] = 32'h0;
      end
    for (int w = 0; w < 8; w++)
      for (int k = 0; k < 4; k++)
        if (m.mask[4 * w + k]) begin
          logic [23:0] index;
          logic [31:0] word;
          index = {m.line, 3'(w)};
          word = reference[index];
          word[8*k +: 8] = m.data[32*w + 8*k +: 8];
          reference[index] = word;
        end
    s.message = m;
    s.bank = b;
    s.taken = -1;
    s.answered = 1'b0;
    s.frame = -1;
    s.slot = -1;
    id = sent.size();
    sent.push_back(s);
    open_by_line[m.line] = id;
    send_queue[b].push_back(m);
    queue_id[b].push_back(id);
    return id;
  endfunction

  function automatic b2s_msg_t write_message(b2s_kind_t kind, int core, line_t line,
                                            logic [31:0] mask, bit shared, int entry);
    b2s_msg_t m;
    m = '0;
    m.kind = kind;
    m.core = 3'(core);
    m.line = line;
    m.mask = mask;
    m.shared = shared;
    m.entry = 3'(entry);
    for (int w = 0; w < 8; w++) m.data[32*w +: 32] = $urandom();
    return m;
  endfunction

  // lines of a run: the cache bank in [1:0], sdram banks and rows spread
  function automatic line_t make_line(int run, int kind, int n, int bank);
    logic [12:0] row;
    row = 13'(run * 2000 + kind * 300 + n);
    return {row, 2'(n % 4), 4'(kind * 3 + n % 5), 2'(bank)};
  endfunction

  // answers
  int answer_errors = 0;
  int flush_answers = 0;
  int evicts_answered = 0, drains_answered = 0;

  for (genvar b = 0; b < NBANK; b++) begin : g_answer
    always @(posedge clk_sdram) begin
      if (s2b_valid[b] && s2b_ready[b] && (s2b_data[b].kind == S2B_FILL_CRIT ||
                                           s2b_data[b].kind == S2B_FILL_LINE))
        error(answer_errors, $sformatf("bank %0d: %s for core %0d with no fill issued", b,
                                       s2b_data[b].kind.name(), s2b_data[b].core));
      if (s2b_valid[b] && s2b_ready[b] && (s2b_data[b].kind == S2B_EVICT_DONE ||
                                           s2b_data[b].kind == S2B_DRAIN_DONE)) begin
        s2b_msg_t a;
        int core, p, id;
        a = s2b_data[b];
        core = int'(a.core);
        p = (a.kind == S2B_EVICT_DONE) ? 1 : (a.shared ? 3 : 2);
        id = -1;
        foreach (sent[i])
          if (id < 0 && !sent[i].answered && sent[i].bank == b && sent[i].message.core == a.core &&
              place_of(sent[i].message) == p && sent[i].message.kind != B2S_FILL)
            id = i;
        if (core > NCORE || id < 0) begin
          error(answer_errors, $sformatf("bank %0d: %s for core %0d with no place issued", b, a.kind.name(), core));
        end else begin
          if (a.kind == S2B_DRAIN_DONE && a.entry != sent[id].message.entry)
            error(answer_errors, $sformatf("bank %0d core %0d: DRAIN_DONE for entry %0d, issued %0d", b, core,
                                           a.entry, sent[id].message.entry));
          if (core == NCORE && (a.entry != 0 || a.shared))
            error(answer_errors, $sformatf("bank %0d: flush answer carries entry %0d shared %0d", b, a.entry, a.shared));
          if (sent[id].frame < 0)
            error(answer_errors, $sformatf("bank %0d core %0d: %s before its burst", b, core, a.kind.name()));
          sent[id].answered = 1'b1;
          place_busy[core][b][p] = 1'b0;
          if (core == NCORE) flush_answers++;
          else if (a.kind == S2B_EVICT_DONE) evicts_answered++;
          else drains_answered++;
        end
      end
    end
  end

  // write bursts on the pins, placed in the frame by the refresh command
  longint pin_cycle = 0;
  longint last_refresh = -1;
  int     refreshes = 0;
  int     run_first_refresh = 0;
  longint active_cycle = -1;
  int     active_slot = -1;
  logic [12:0] active_row;
  int     slot_errors = 0;

  function automatic int slot_of(longint offset);
    if (offset < 72) return (offset % 12 == 0) ? int'(offset / 12) : -1;
    if (offset < 156) return ((offset - 72) % 14 == 0) ? 6 + int'((offset - 72) / 14) : -1;
    if (offset == 156) return 12;
    return -1;
  endfunction

  // With +phantom_work every core is taken to have work waiting, so every flush write-back
  // breaks the slot rules and the run must fail on them.
  bit phantom_work = 1'b0;

  // work of a core waiting in the slot side at a slot start: taken at least 20 cycles
  // earlier, after the intake, and not yet written
  function automatic bit core_waiting(int core, bit drains_only, longint start);
    if (phantom_work) return 1'b1;
    foreach (sent[i])
      if (sent[i].message.core == 3'(core) && sent[i].taken >= 0 && sent[i].taken < start - 20 &&
          sent[i].frame < 0 && (!drains_only || sent[i].message.kind == B2S_DRAIN))
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge sdram_clk) begin
    logic [3:0] command;
    pin_cycle++;
    command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    if (init_done && command == 4'b0001) begin
      last_refresh = pin_cycle;
      refreshes++;
    end
    if (init_done && command == 4'b0011) begin
      active_cycle = pin_cycle;
      active_row = sdram_a;
      active_slot = (last_refresh < 0) ? -1 : slot_of(pin_cycle - last_refresh - REFRESH_CYCLES);
    end
    if (init_done && command == 4'b0100) begin
      line_t line;
      line = {active_row, sdram_ba, sdram_a[8:3]};
      if (!open_by_line.exists(line)) begin
        error(slot_errors, $sformatf("WRITE of line %h that no message carries", line));
      end else begin
        int id;
        longint start;
        id = open_by_line[line];
        sent[id].frame = refreshes - run_first_refresh;
        sent[id].slot = active_slot;
        open_by_line.delete(line);
        start = cycle - (pin_cycle - active_cycle) - 2;
        if (is_flush(sent[id].message)) begin
          if (active_slot >= 6 && active_slot < 12 && core_waiting(active_slot - 6, 1'b0, start))
            error(slot_errors, $sformatf("flush write-back of line %h in W%0d while core %0d had work waiting",
                                         line, active_slot - 6, active_slot - 6));
          if (active_slot == 12)
            for (int c = 0; c < NCORE; c++)
              if (core_waiting(c, 1'b1, start))
                error(slot_errors, $sformatf("flush write-back of line %h in D while core %0d had a drain waiting",
                                             line, c));
          if (active_slot < 6 || active_slot > 12)
            error(slot_errors, $sformatf("flush write-back of line %h in slot %0d", line, active_slot));
        end
      end
    end
  end

  task automatic wait_refresh();
    int seen;
    seen = refreshes;
    while (refreshes == seen) @(posedge clk_sdram);
  endtask

  function automatic int unanswered(bit flush);
    int n;
    n = 0;
    foreach (sent[i]) if (!sent[i].answered && is_flush(sent[i].message) == flush) n++;
    return n;
  endfunction

  task automatic compare_memory(string what);
    int wrong;
    wrong = 0;
    foreach (reference[index]) begin
      logic [25:0] address;
      address = {index, 2'b00};
      if (memory.peek(address) != reference[index]) begin
        wrong++;
        if (wrong <= 5)
          $display("  word %h: sdram %h, reference %h", address, memory.peek(address), reference[index]);
      end
    end
    check(wrong == 0, $sformatf("%s: sdram holds the written bytes (%0d words differ)", what, wrong));
  endtask

  // the core work of one frame, the same in both runs: cores 0 to 2 keep their write slots
  // busy, cores 3 and 5 use theirs now and then, core 4 never, and core 0's drains wait for
  // the drain slot behind its evictions
  task automatic core_round(int run, int r, ref int ids [$]);
    ids.push_back(issue(write_message(B2S_EVICT, 0, make_line(run, 0, r, r % 4), 32'hffff_0f0f, 0, 0)));
    if (r % 3 == 0) ids.push_back(issue(write_message(B2S_DRAIN, 0, make_line(run, 1, r, (r + 2) % 4),
                                                      32'h0000_00ff, 0, 0)));
    if (r % 2 == 0) ids.push_back(issue(write_message(B2S_EVICT, 1, make_line(run, 2, r, r % 4), '1, 0, 0)));
    ids.push_back(issue(write_message(B2S_DRAIN, 2, make_line(run, 3, r, (r + 1) % 4), 32'h00ff_ff00, 0, 2)));
    if (r % 3 == 1) ids.push_back(issue(write_message(B2S_DRAIN, 3, make_line(run, 4, r, r % 4),
                                                      32'hf000_000f, 1, 7)));
    if (r % 5 == 2) ids.push_back(issue(write_message(B2S_EVICT, 5, make_line(run, 5, r, (r + 3) % 4),
                                                      32'h0f0f_0f0f, 0, 0)));
  endtask

  // one run of the core work, with the flush place of every bank kept full or left empty
  int flush_serial = 0;

  bit negative = 1'b0;

  task automatic run_rounds(int run, bit flush, ref int ids [$]);
    wait_refresh();
    run_first_refresh = refreshes;
    for (int r = 0; r < ROUNDS; r++) begin
      // the negative run holds one round of core work back by a frame when the flush
      // places are full, which the comparison must catch
      if (negative && flush && r == 5) wait_refresh();
      core_round(run, r, ids);
      repeat (FLUSH_ISSUE_AT) @(posedge clk_sdram);
      if (flush)
        for (int b = 0; b < NBANK; b++)
          if (!place_busy[NCORE][b][1]) begin
            void'(issue(write_message(B2S_EVICT, NCORE, make_line(run, 6, flush_serial, b),
                                      32'h0fff_fff0, 0, 0)));
            flush_serial++;
          end
      wait_refresh();
    end
    for (int k = 0; k < 30 * FRAME && unanswered(1'b0) != 0; k++) @(posedge clk_sdram);
  endtask

  initial begin
    int plain [$], flushed [$];
    int moved, lone [NBANK];

    negative = $test$plusargs("negative");
    phantom_work = $test$plusargs("phantom_work");

    // initialization
    repeat (10) @(posedge clk_sdram);
    #1 rst_sdram = 1'b0;
    for (int i = 0; i < 12_000 && !init_done; i++) @(posedge clk_sdram);
    check(init_done, "initialization completes");
    repeat (3) wait_refresh();

    // a lone flush write-back per bank is written in an idle slot and answered
    for (int b = 0; b < NBANK; b++) begin
      b2s_msg_t m;
      m = write_message(B2S_EVICT, NCORE, make_line(0, 7, b, b), b == 2 ? '1 : 32'hf0f0_000f, 0, 0);
      lone[b] = issue(m);
    end
    for (int k = 0; k < 3 * FRAME && unanswered(1'b1) != 0; k++) @(posedge clk_sdram);
    for (int b = 0; b < NBANK; b++)
      check(sent[lone[b]].answered && sent[lone[b]].frame >= 0,
            $sformatf("lone flush write-back of bank %0d written (slot %0d) and answered with core FLUSH_CORE within three frames",
                      b, sent[lone[b]].slot));
    compare_memory("after the lone flush write-backs");

    // the same core work without and with every flush place full
    run_rounds(1, 1'b0, plain);
    run_rounds(2, 1'b1, flushed);
    check(plain.size() == flushed.size() && plain.size() > 3 * ROUNDS,
          $sformatf("both runs issue the same core work (%0d and %0d messages)", plain.size(), flushed.size()));
    moved = 0;
    for (int i = 0; i < plain.size() && i < flushed.size(); i++) begin
      sent_t a, b;
      if (plain[i] < 0 && flushed[i] < 0) continue;
      if (plain[i] < 0 || flushed[i] < 0) begin
        moved++;
        $display("  message %0d of the core work issued in one run only", i);
        continue;
      end
      a = sent[plain[i]];
      b = sent[flushed[i]];
      if (a.frame != b.frame || a.slot != b.slot || b.frame < 0) begin
        moved++;
        if (moved <= 8)
          $display("  %s of core %0d: frame %0d slot %0d without the flush, frame %0d slot %0d with it",
                   b.message.kind.name(), b.message.core, a.frame, a.slot, b.frame, b.slot);
      end
    end
    check(moved == 0, $sformatf("no core eviction or drain lands in another slot with every flush place full (%0d moved)",
                                moved));
    begin
      int written;
      written = 0;
      foreach (sent[i]) if (is_flush(sent[i].message) && sent[i].frame >= 0 && i > lone[NBANK - 1]) written++;
      check(written >= ROUNDS / 2,
            $sformatf("flush write-backs use the idle slots under load (%0d written in %0d frames)", written, ROUNDS));
    end

    // the flush places drain once the cores stop
    for (int k = 0; k < 10 * FRAME && unanswered(1'b1) != 0; k++) @(posedge clk_sdram);
    check(unanswered(1'b1) == 0, $sformatf("every flush write-back answered (%0d open, %0d answers)",
                                           unanswered(1'b1), flush_answers));
    compare_memory("after both runs");

    check(slot_errors == 0, $sformatf("flush write-backs only in free write slots and an empty drain slot (%0d errors)",
                                      slot_errors));
    check(answer_errors == 0, $sformatf("answers (%0d errors)", answer_errors));
    check(!protocol_error, "slot side reports no protocol error");
    check(memory.errors == 0, $sformatf("sdram model timing and protocol (%0d errors)", memory.errors));

    $display("%0d frames, %0d evictions, %0d drains and %0d flush write-backs answered", frame_count,
             evicts_answered, drains_answered, flush_answers);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sdram_flush_tb failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "sdram_flush_tb timed out");
  end

endmodule
