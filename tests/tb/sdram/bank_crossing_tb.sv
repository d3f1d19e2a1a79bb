`timescale 1ns / 1ps

module bank_crossing_tb;

  import ctrl_pkg::*;
  import sdram_pkg::*;

  logic clk_bank = 1'b0;
  logic clk_sdram = 1'b0;

  always #6.667 clk_bank = ~clk_bank;
  always #5 clk_sdram = ~clk_sdram;

  // domain resets and the reset link, wired as in the image

  logic rst_bank_domain = 1'b1;
  logic rst_sdram_domain = 1'b1;
  logic bank_in_reset, bank_seen, bank_clear;
  logic sdram_in_reset, sdram_seen, sdram_clear;
  logic unused_copies;
  logic [1:0] bank_copy, sdram_copy;

  reset_link bank_link (
    .clk(clk_bank), .rst(rst_bank_domain), .hold(1'b0),
    .far_in_reset(sdram_in_reset), .far_seen(sdram_seen),
    .in_reset(bank_in_reset), .seen(bank_seen), .fifo_clear(bank_clear),
    .in_reset_copy(bank_copy[0]), .fifo_clear_copy(bank_copy[1])
  );

  reset_link sdram_link (
    .clk(clk_sdram), .rst(rst_sdram_domain), .hold(1'b0),
    .far_in_reset(bank_in_reset), .far_seen(bank_seen),
    .in_reset(sdram_in_reset), .seen(sdram_seen), .fifo_clear(sdram_clear),
    .in_reset_copy(sdram_copy[0]), .fifo_clear_copy(sdram_copy[1])
  );

  assign unused_copies = ^{bank_copy, sdram_copy};

  // crossing

  logic        fill_valid, fill_ready, b2s_valid, b2s_ready, s2b_valid, s2b_ready;
  b2s_fill_t   fill = '0;
  b2s_msg_t    b2s = '0;
  s2b_msg_t    s2b;
  logic        slot_fill_valid, slot_fill_ready, slot_b2s_valid, slot_b2s_ready;
  b2s_fill_t   slot_fill;
  b2s_msg_t    slot_b2s;
  logic        answer_push, answer_room;
  answer_t     answer = '0;
  line_write_t line_write = '0;

  bank_crossing crossing (
    .clk_bank, .bank_clear,
    .fill_valid, .fill_ready, .fill, .b2s_valid, .b2s_ready, .b2s,
    .s2b_valid, .s2b_ready, .s2b,
    .clk_sdram, .sdram_clear,
    .slot_fill_valid, .slot_fill_ready, .slot_fill, .slot_b2s_valid, .slot_b2s_ready, .slot_b2s,
    .answer_push, .answer, .answer_room, .line_write
  );

  // bookkeeping

  int passed = 0, failed = 0;
  int stale_answers = 0, stale_fills = 0, stale_messages = 0, reported = 0;
  int fills_taken = 0, messages_taken = 0, answers_taken = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  function automatic void report(string what);
    reported++;
    if (reported <= 40) $display("stale at %0t: %s", $time, what);
  endfunction

  // Each message carries a serial number: a fill in its line, a held message in data[31:0]
  // and an answer in its nine header bits. Every message used must be the oldest one sent
  // and not yet used. Once both sides hold the crossing cleared, nothing sent before counts.
  int fills_sent [$], messages_sent [$], answers_sent [$];
  int fill_serial = 0, message_serial = 0, answer_serial = 0;

  function automatic string owed(int count, int oldest, string what);
    if (count == 0) return "none is owed";
    return $sformatf("%s %0d is owed", what, oldest);
  endfunction

  function automatic int answer_tag(s2b_kind_t kind, logic [2:0] core, logic shared,
                                    logic [2:0] entry);
    return int'({entry, shared, core, kind});
  endfunction

  always @(posedge clk_bank or posedge clk_sdram) begin
    if (bank_clear && sdram_clear) begin
      fills_sent.delete();
      messages_sent.delete();
      answers_sent.delete();
    end
  end

  // bank side: sends while rst_slot is low and uses an answer only then

  bit   traffic = 1'b0;
  logic fill_held = 1'b0, b2s_held = 1'b0, s2b_take = 1'b0;

  assign fill_valid = fill_held && !bank_clear;
  assign b2s_valid  = b2s_held && !bank_clear;
  assign s2b_ready  = s2b_take && !bank_clear;

  always @(posedge clk_bank) begin
    if (fill_valid && fill_ready) fills_sent.push_back(int'(fill.line));
    if (b2s_valid && b2s_ready) messages_sent.push_back(int'(b2s.data[31:0]));

    if (bank_clear) begin
      fill_held <= 1'b0;
      b2s_held  <= 1'b0;
      s2b_take  <= 1'b0;
    end else begin
      if (!fill_held || fill_ready) begin
        fill_held <= 1'b0;
        if (traffic && $urandom_range(3) == 0) begin
          fill_serial++;
          fill.core <= 3'($urandom_range(NCORE - 1));
          fill.line <= 21'(fill_serial);
          fill_held <= 1'b1;
        end
      end

      if (!b2s_held || b2s_ready) begin
        b2s_held <= 1'b0;
        if (traffic && $urandom_range(3) == 0) begin
          message_serial++;
          b2s            <= '0;
          b2s.kind       <= b2s_kind_t'(3'(1 + $urandom_range(2)));
          b2s.core       <= 3'($urandom_range(NCORE - 1));
          b2s.data[31:0] <= 32'(message_serial);
          b2s_held       <= 1'b1;
        end
      end

      if (s2b_valid) begin
        int tag;
        tag = answer_tag(s2b.kind, s2b.core, s2b.shared, s2b.entry);
        if (answers_sent.size() == 0 || answers_sent[0] != tag) begin
          stale_answers++;
          report($sformatf("the bank is handed answer %0d (kind %0d, core %0d, entry %0d), %s",
                           tag, s2b.kind, s2b.core, s2b.entry,
                           owed(answers_sent.size(), answers_sent.size() != 0 ? answers_sent[0] : -1,
                                "answer")));
        end
        if (s2b_ready) begin
          answers_taken++;
          if (answers_sent.size() != 0 && answers_sent[0] == tag) void'(answers_sent.pop_front());
        end
      end
      s2b_take <= $urandom_range(3) != 0;
    end
  end

  // A register loaded at an edge must hold until the next edge, the cycle in which a clear
  // rises included. The answer register is loaded when head_load is high and the bank side's
  // clear low, and a clear that rises in that cycle must not cut it into a runt pulse.
  logic loaded = 1'b0;
  int   clears_at_load = 0, cut_loads = 0;
  time  load_time = 0, clear_time = 0;

  always @(posedge bank_clear) clear_time = $time;

  always @(posedge clk_bank) begin
    if (loaded && bank_clear) clears_at_load++;
    if (loaded && !s2b_valid) begin
      string when;
      when = "before the next edge";
      if (clear_time == load_time) when = "at the same edge";
      cut_loads++;
      if (cut_loads <= 20)
        $display("cut at %0t: the answer register loaded at %0t was cleared %s", $time, load_time,
                 when);
    end
    loaded    <= crossing.head_load && !bank_clear;
    load_time <= $time;
  end

  // slot side: takes while its clear is low and answers with fresh serials

  logic fill_take = 1'b0, message_take = 1'b0, push = 1'b0;

  assign slot_fill_ready = fill_take && !sdram_clear;
  assign slot_b2s_ready  = message_take && !sdram_clear;
  assign answer_push     = push && !sdram_clear;

  always @(posedge clk_sdram) begin
    if (answer_push) answers_sent.push_back(answer_tag(answer.kind, answer.core, answer.shared,
                                                       answer.entry));

    if (sdram_clear) begin
      fill_take    <= 1'b0;
      message_take <= 1'b0;
      push         <= 1'b0;
    end else begin
      if (slot_fill_valid && slot_fill_ready) begin
        fills_taken++;
        if (fills_sent.size() == 0 || fills_sent[0] != int'(slot_fill.line)) begin
          stale_fills++;
          report($sformatf("the slot side takes fill %0d, %s", slot_fill.line,
                           owed(fills_sent.size(), fills_sent.size() != 0 ? fills_sent[0] : -1,
                                "fill")));
        end else void'(fills_sent.pop_front());
      end

      if (slot_b2s_valid && slot_b2s_ready) begin
        messages_taken++;
        if (messages_sent.size() == 0 || messages_sent[0] != int'(slot_b2s.data[31:0])) begin
          stale_messages++;
          report($sformatf("the slot side takes held message %0d (kind %0d), %s",
                           slot_b2s.data[31:0], slot_b2s.kind,
                           owed(messages_sent.size(), messages_sent.size() != 0 ? messages_sent[0] : -1,
                                "message")));
        end else void'(messages_sent.pop_front());
      end

      fill_take    <= $urandom_range(7) != 0;
      message_take <= $urandom_range(3) != 0 && !(slot_b2s_valid && slot_b2s_ready);

      push <= 1'b0;
      if (traffic && answer_room && $urandom_range(2) == 0) begin
        answer_serial++;
        answer.kind   <= s2b_kind_t'(answer_serial[1:0]);
        answer.core   <= 3'(answer_serial >> 2);
        answer.shared <= answer_serial[5];
        answer.entry  <= 3'(answer_serial >> 6);
        push          <= 1'b1;
      end
    end
  end

  // episodes

  task automatic wait_running();
    do @(posedge clk_bank); while (bank_clear || sdram_clear);
    repeat (20) @(posedge clk_bank);
  endtask

  task automatic settle();
    traffic = 1'b0;
    repeat (300) @(posedge clk_bank);
  endtask

  task automatic episode(int number, int side, bit busy);
    int    before_answers, before_fills, before_messages, before_cuts;
    string what, domain, state;
    domain = "both domains";
    if (side == 0) domain = "sdram domain";
    if (side == 1) domain = "bank domain";
    state = busy ? "in mid-traffic" : "with the crossing idle";
    what = $sformatf("reset %0d of the %s %s", number, domain, state);

    traffic = 1'b1;
    repeat (150 + $urandom_range(100)) @(posedge clk_bank);
    if (!busy) begin
      settle();
      for (int tries = 0; tries < 8 && (crossing.answers.rd_bin == '0 || crossing.fills.rd_bin == '0);
           tries++) begin
        traffic = 1'b1;
        repeat (10) @(posedge clk_bank);
        settle();
      end
      check(crossing.answers.wr_bin == crossing.answers.rd_bin && crossing.answers.rd_bin != '0 &&
            crossing.fills.wr_bin == crossing.fills.rd_bin && crossing.fills.rd_bin != '0 &&
            crossing.sent == crossing.taken,
            $sformatf("before %s: the crossing is idle with its pointers away from 0", what));
    end
    before_answers  = stale_answers;
    before_fills    = stale_fills;
    before_messages = stale_messages;
    before_cuts     = cut_loads;

    // assert at any phase of either clock
    #($urandom_range(40000) * 1ps);
    if (side != 1) rst_sdram_domain = 1'b1;
    if (side != 0) rst_bank_domain = 1'b1;
    repeat (2 + $urandom_range(30)) @(posedge clk_sdram);
    if (side != 1) begin
      @(posedge clk_sdram);
      rst_sdram_domain <= 1'b0;
    end
    if (side != 0) begin
      @(posedge clk_bank);
      rst_bank_domain <= 1'b0;
    end
    wait_running();

    check(stale_answers == before_answers && stale_fills == before_fills &&
          stale_messages == before_messages,
          $sformatf("%s: %0d stale answers used by the bank, %0d stale fills and %0d stale held messages taken by the slot side",
                    what, stale_answers - before_answers, stale_fills - before_fills,
                    stale_messages - before_messages));
    check(cut_loads == before_cuts,
          $sformatf("%s: %0d answer register loads cut by the clear", what, cut_loads - before_cuts));
  endtask

  int episodes;

  initial begin
    if (!$value$plusargs("episodes=%d", episodes)) episodes = 60;

    repeat (5) @(posedge clk_sdram);
    rst_sdram_domain <= 1'b0;
    @(posedge clk_bank);
    rst_bank_domain <= 1'b0;
    wait_running();

    for (int k = 0; k < episodes; k++) episode(k, k % 3, k % 2 == 1);

    traffic = 1'b1;
    repeat (300) @(posedge clk_bank);
    settle();
    check(fills_sent.size() == 0 && messages_sent.size() == 0 && answers_sent.size() == 0,
          $sformatf("after the last episode every message is used (%0d fills, %0d held messages, %0d answers left)",
                    fills_sent.size(), messages_sent.size(), answers_sent.size()));
    check(fills_taken > 10 * episodes && messages_taken > 10 * episodes &&
          answers_taken > 10 * episodes,
          $sformatf("traffic flowed (%0d fills, %0d held messages, %0d answers)",
                    fills_taken, messages_taken, answers_taken));

    check(clears_at_load > 0,
          $sformatf("a clear rose in the cycle of an answer register load (%0d times)",
                    clears_at_load));

    $display("stale: %0d answers used by the bank, %0d fills and %0d held messages taken by the slot side",
             stale_answers, stale_fills, stale_messages);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "bank crossing reset test failed");
    $finish;
  end

endmodule
