  // words of each line that a flush write-back must and may carry
  logic [31:0] flush_required [int];
  logic [31:0] flush_allowed [int];
  bit          flush_stored [int];
  longint      flush_started = -1;
  longint      flush_completed = -1;
  logic        done_seen, done_at_start;

  always @(negedge clk_bank) done_seen <= cc_done_toggle;

  function automatic logic [31:0] line_words(dword_t d, logic [7:0] be);
    logic [31:0] mask;
    mask = '0;
    for (int h = 0; h < 2; h++)
      if (be[4*h +: 4] != 4'h0) mask[4 * (2 * int'(d[1:0]) + h) +: 4] = 4'hF;
    return mask;
  endfunction

  // a store to a resident line; required words must be in that line's write-back
  task automatic dirty_store(int p, dword_t d, logic [7:0] be, bit required);
    int l;
    l = int'(line_of(d));
    if (!flush_allowed.exists(l)) begin
      flush_allowed[l] = '0;
      flush_required[l] = '0;
    end
    flush_allowed[l] |= line_words(d, be);
    if (required) flush_required[l] |= line_words(d, be);
    post_store(p, d, random64(), be);
  endtask

  task automatic pulse_flush();
    @(negedge clk_bank);
    done_at_start = cc_done_toggle;
    cc_flush = 1'b1;
    @(negedge clk_bank);
    cc_flush = 1'b0;
    flush_started = now;
    flush_completed = -1;
  endtask

  task automatic wait_flush_done(longint limit);
    while (done_seen == done_at_start && now - flush_started < limit) @(posedge clk_bank);
    if (done_seen == done_at_start) begin
      fail($sformatf("flush not complete %0d edges after its start (cc_done_toggle never moved)", limit));
      flush_completed = -1;
    end else begin
      flush_completed = now;
      $display("flush complete %0d bank cycles after its start", flush_completed - flush_started);
    end
  endtask

  // value of a byte in the slot model's sdram, which must be its value at the flush start or
  // a later one
  function automatic bit sdram_current(int address, longint since, output string why);
    logic [7:0] held;
    int start;
    held = slots.read_byte(address);
    mem_model::open_byte(address);
    start = mem_model::first[address];
    for (int k = mem_model::first[address]; k >= 0; k = mem_model::versions[k].next)
      if (mem_model::versions[k].at <= since) start = k;
    for (int k = start; k >= 0; k = mem_model::versions[k].next)
      if (mem_model::versions[k].value == held) begin
        why = "";
        return 1'b1;
      end
    why = $sformatf("byte %07h holds %02h in sdram, %02h at the flush start, %02h now, versions", address,
                    held, mem_model::versions[start].value, mem_model::versions[mem_model::last[address]].value);
    for (int k = mem_model::first[address]; k >= 0; k = mem_model::versions[k].next)
      why = {why, $sformatf(" %02h@%0d", mem_model::versions[k].value, mem_model::versions[k].at)};
    return 1'b0;
  endfunction

  // every byte stored before the flush start must be in sdram when the flush completes
  task automatic check_sdram_at_done();
    int lines_wrong [int];
    int bytes_checked, wrong;
    string why;
    bytes_checked = 0;
    wrong = 0;
    foreach (mem_model::touched_list[k]) begin
      dword_t d;
      d = mem_model::touched_list[k];
      for (int i = 0; i < 8; i++) begin
        int a;
        a = mem_model::byte_address(d, i);
        if (!mem_model::first.exists(a)) continue;
        if (mem_model::versions[mem_model::first[a]].next < 0) continue;
        if (mem_model::versions[mem_model::versions[mem_model::first[a]].next].at > flush_started) continue;
        bytes_checked++;
        if (!sdram_current(a, flush_started, why)) begin
          wrong++;
          if (!lines_wrong.exists(int'(line_of(d)))) begin
            lines_wrong[int'(line_of(d))] = 1;
            fail($sformatf("line %06h stale in sdram when the flush completed: %s", line_of(d), why));
          end
        end
      end
    end
    $display("sdram at the flush completion: %0d bytes stored before the flush start, %0d stale",
             bytes_checked, wrong);
    if (bytes_checked == 0) fail("no byte was stored before the flush start");
  endtask

  // each flush write-back: a line dirty at the start, once, its dirty words, current bytes
  task automatic check_flush_write_backs();
    int count [int];
    foreach (slots.flush_log[i]) begin
      int l;
      b2s_msg_t m;
      m = slots.flush_log[i].msg;
      l = int'(m.line);
      count[l] = count.exists(l) ? count[l] + 1 : 1;
      if (!flush_allowed.exists(l)) begin
        fail($sformatf("flush write-back of line %06h, which no store made dirty", m.line));
        continue;
      end
      if ((m.mask & ~flush_allowed[l]) != '0)
        fail($sformatf("flush write-back of line %06h under mask %08h, which holds clean words (dirty %08h)",
                       m.line, m.mask, flush_allowed[l]));
      if ((flush_required[l] & ~m.mask) != '0)
        fail($sformatf("flush write-back of line %06h under mask %08h leaves out dirty words %08h",
                       m.line, m.mask, flush_required[l] & ~m.mask));
      if (!flush_stored.exists(l))
        for (int b = 0; b < 32; b++) begin
          logic [63:0] current;
          current = mem_model::dword_at({m.line, 2'(b / 8)}, slots.flush_log[i].taken);
          if (m.mask[b] && m.data[8*b +: 8] != current[8*(b%8) +: 8])
            fail($sformatf("flush write-back of line %06h carries %02h in byte %0d, the line holds %02h",
                           m.line, m.data[8*b +: 8], b, current[8*(b%8) +: 8]));
        end
      if (flush_completed >= 0 && slots.flush_log[i].taken <= flush_completed &&
          (slots.flush_log[i].answered < 0 || slots.flush_log[i].answered >= flush_completed))
        fail($sformatf("flush completed at edge %0d before the answer to the write-back of line %06h (edge %0d)",
                       flush_completed, m.line, slots.flush_log[i].answered));
    end
    foreach (count[l])
      if (count[l] > 1) fail($sformatf("line %06h written back %0d times by one flush", l, count[l]));
    foreach (flush_required[l])
      if (flush_required[l] != '0 && !count.exists(l))
        fail($sformatf("line %06h, dirty (words %08h) at the flush start, was never written back as a FLUSH_CORE eviction",
                       l, flush_required[l]));
    $display("flush write-backs: %0d of %0d lines dirty at the start, %0d answered", slots.flush_log.size(),
             flush_required.size(), slots.flush_answers);
  endtask

  // cores working during the flush: hits on the flushed lines, misses in empty sets,
  // partial stores to absent lines and one store to a line waiting for its write-back
  task automatic flush_traffic(dword_t hits [$], dword_t stored);
    for (int i = 0; i < NCORE; i++) begin
      threads++;
      fork
        automatic int p = i;
        begin
          for (int k = 0; k < 30 && (flush_completed < 0 || k < 6); k++) begin
            dword_t d;
            case ((p * 5 + k * 3 + k / 4) % 4)
              0: begin
                d = hits[(p * 7 + k) % hits.size()];
                start_load(p, d);
                finish_load(p);
              end
              1: begin
                d = dword_of(600 + p * 40 + k, 176 + p, (p + k) % 4);
                start_load(p, d);
                finish_load(p);
              end
              default: begin
                d = dword_of(900 + p * 40 + k, 184 + p % 4, (p + 2 * k) % 4);
                while (posted_count[p] + queue_count[p] >= SQ_DEPTH) @(posedge clk_bank);
                post_store(p, d, random64(), 8'(8'h01 << ((p + k) % 8)));
              end
            endcase
            if (p == 2 && k == 3) begin
              flush_stored[int'(line_of(stored))] = 1'b1;
              flush_allowed[int'(line_of(stored))] |= line_words(stored, 8'h0F);
              post_store(p, stored, random64(), 8'h0F);
            end
            edges((p * 13 + k * 7) % 41);
          end
          threads--;
        end
      join_none
    end
  endtask

  // dirty lines in several sets and ways, entries open and closed at the start, then a
  // flush with the write-back answers and the drains held back for a while
  task automatic flush_write_back(bit frame);
    dword_t lines [$];
    dword_t absent_line, filled_line, late_line, clean_line;
    int drains_before;
    slots.mode = frame ? 1 : 0;
    slots.stall_percent = frame ? 0 : 20;

    // whole, partly and sparsely dirty lines in four ways of one set, one clean
    for (int way = 0; way < 4; way++) begin
      lines.push_back(dword_of(10 + way, 160, 0));
      make_resident(way, lines[way]);
    end
    for (int w = 0; w < 4; w++) dirty_store(0, lines[0] + dword_t'(w), 8'hFF, 1'b1);
    dirty_store(1, lines[1] + 2, 8'h0F, 1'b1);
    dirty_store(2, lines[2], 8'hF0, 1'b1);
    dirty_store(3, lines[2] + 3, 8'h01, 1'b1);
    clean_line = lines[3];

    // more sets, stores of several cores, byte and half-word stores
    for (int set = 161; set < 164; set++)
      for (int way = 0; way < set - 159; way++) begin
        dword_t d;
        d = dword_of(20 + way, set, way % 4);
        make_resident(4, d);
        dirty_store(way % NCORE, d, 8'(8'h03 << (2 * way)), 1'b1);
        dirty_store((way + 1) % NCORE, d ^ 23'h1, 8'h80, 1'b1);
        lines.push_back(d);
      end
    for (int p = 0; p < NCORE; p++) stores_done(p);
    edges(60);

    // a line filled over its issued closed entry, with a newer open entry. The bank closes
    // only its lowest candidate entry and an open entry whose line has a closed one is not
    // closed, so the lines below are set up in order of entry index.
    slots.hold_drains = 1'b1;
    filled_line = dword_of(41, 166, 0);
    post_store(3, filled_line, random64(), 8'h0F);
    stores_done(3);
    drains_before = drains_of(filled_line);
    for (int k = 0; k < 2000 && drains_of(filled_line) == drains_before; k++) @(posedge clk_bank);
    if (drains_of(filled_line) == drains_before) fail("partial entry of the line to be filled was not issued");
    begin
      int l;
      logic [63:0] data;
      l = int'(line_of(filled_line));
      load(4, filled_line + 2, data);
      edges(40);
      flush_allowed[l] = line_words(filled_line, 8'h0F);
      flush_required[l] = '0;
    end
    dirty_store(5, filled_line + 3, 8'hF0, 1'b1);
    stores_done(5);
    lines.push_back(filled_line);

    // an absent line with a closed entry waiting for its drain and an open one
    absent_line = dword_of(40, 165, 0);
    post_store(1, absent_line, random64(), 8'h0F);
    stores_done(1);
    drains_before = drains_of(absent_line);
    for (int k = 0; k < 2000 && drains_of(absent_line) == drains_before; k++) @(posedge clk_bank);
    if (drains_of(absent_line) == drains_before) fail("partial entry of an absent line was not closed and issued");
    post_store(2, absent_line + 1, random64(), 8'hFF);
    stores_done(2);

    // a dirty line whose newest store is still in an open entry
    late_line = dword_of(42, 167, 1);
    make_resident(0, late_line);
    dirty_store(0, late_line, 8'hFF, 1'b1);
    stores_done(0);
    edges(60);
    dirty_store(1, late_line + 1, 8'hF0, 1'b1);
    stores_done(1);
    lines.push_back(late_line);

    // the flush, with its write-back answers held for three frames
    slots.hold_flush = 1'b1;
    pulse_flush();
    $display("flush started in bank cycle %0d with %0d lines dirty, %0d entries in use", flush_started,
             flush_required.size(), occupancy);
    flush_traffic(lines, lines[1]);
    edges(3 * 134);
    if (done_seen != done_at_start)
      fail("flush reported complete while its write-back answers and drains were held");
    if (slots.flush_log.size() > 1)
      fail($sformatf("%0d flush write-backs issued while the first was unanswered", slots.flush_log.size()));
    slots.hold_flush = 1'b0;
    edges(2 * 134);
    slots.hold_drains = 1'b0;
    wait_flush_done(400 * 134);
    if (flush_completed >= 0 && slots.flush_log.size() == 0)
      fail($sformatf("flush completed without a FLUSH_CORE write-back, %0d lines were dirty at its start",
                     flush_required.size()));
    if (flush_completed >= 0) check_sdram_at_done();
    join_threads();
    quiet();
    for (int k = 0; k < 100 * 134 && !slots.idle(); k++) @(posedge clk_bank);
    check_flush_write_backs();
    if (drains_of(absent_line) < 2)
      fail($sformatf("absent line %06h drained %0d times, its closed and open entries need two",
                     line_of(absent_line), drains_of(absent_line)));
    foreach (slots.flush_log[i])
      if (slots.flush_log[i].msg.line == line_of(clean_line))
        fail($sformatf("clean line %06h written back", line_of(clean_line)));
    final_reads();
  endtask

  // a flush of a bank with nothing dirty completes and writes nothing back
  task automatic flush_clean();
    dword_t d;
    logic [63:0] data;
    slots.mode = 1;
    d = dword_of(50, 168, 0);
    load(0, d, data);
    edges(60);
    pulse_flush();
    wait_flush_done(20 * 134);
    if (slots.flush_log.size() != 0)
      fail($sformatf("flush of a clean bank wrote back %0d lines", slots.flush_log.size()));
  endtask
