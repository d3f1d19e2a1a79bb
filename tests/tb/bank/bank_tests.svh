  int next_tag = 1;
  int threads = 0;

  // wait fork is avoided, Verilator 5.046 does not build it inside a task
  task automatic join_threads();
    while (threads > 0) @(posedge clk_bank);
  endtask

  // a line of set s that no earlier step of the test has touched
  function automatic dword_t fresh_dword(int set, int word = 0);
    return dword_of(next_tag++, set, word);
  endfunction

  task automatic wait_empty_buffer();
    for (int k = 0; k < 20000 && occupancy != 0; k++) @(posedge clk_bank);
    if (occupancy != 0) fail($sformatf("write buffer still holds %0d entries", occupancy));
  endtask

  task automatic wait_refusal(int p, int previous);
    for (int k = 0; k < 3000 && refusals[p] == previous; k++) @(posedge clk_bank);
    if (refusals[p] == previous) fail($sformatf("port %0d store was never refused with the write buffer full", p));
  endtask

  // R2: eight word stores to one absent line back to back end in one whole entry, which
  // is allocated without a fill
  task automatic r2_back_to_back_stores();
    dword_t base;
    logic [63:0] data;
    int refused_before;
    for (int round = 0; round < 3; round++) begin
      base = fresh_dword(16 + round);
      refused_before = refusals[round];
      for (int w = 0; w < 8; w++)
        post_store(round, base + dword_t'(w / 2), random64(), (w % 2) ? 8'hF0 : 8'h0F);
      stores_done(round);
      if (refusals[round] != refused_before)
        fail($sformatf("back-to-back stores to line %06h were refused", line_of(base)));
      edges(3 * 134);
      if (partial_drains_of(base) != 0)
        fail($sformatf("line %06h was drained in parts (%0d partial drains)", line_of(base),
                       partial_drains_of(base)));
      for (int w = 0; w < 4; w++) load(3 + round, base + dword_t'(w), data);
      if (fills_of(base) != 0)
        fail($sformatf("whole line %06h was filled from SDRAM (%0d fills)", line_of(base), fills_of(base)));
    end
  endtask

  // R2: two cores missing on one line in adjacent cycles share one fill
  task automatic r2_adjacent_misses();
    dword_t d;
    int adjacent;
    adjacent = 0;
    for (int round = 0; round < 6; round++) begin
      int a, b;
      a = round % NCORE;
      b = (round + 1) % NCORE;
      d = fresh_dword(24 + round);
      @(negedge clk_bank);
      start_load(a, d);
      start_load(b, d + dword_t'(round % 4));
      finish_load(a);
      finish_load(b);
      if (load_edge[a] - load_edge[b] == 1 || load_edge[b] - load_edge[a] == 1) adjacent++;
      if (fills_of(d) != 1)
        fail($sformatf("two misses on line %06h in adjacent cycles made %0d fills", line_of(d), fills_of(d)));
    end
    if (adjacent == 0) fail("no pair of misses was taken in adjacent cycles");
  endtask

  // R2: a load one cycle behind a store to its word takes the stored bytes, with the line
  // resident and with the line absent and the word whole in the buffer
  task automatic r2_load_behind_store();
    dword_t d;
    int behind;
    logic [63:0] value;
    behind = 0;
    for (int round = 0; round < 16; round++) begin
      bit resident;
      resident = round < 12;
      d = fresh_dword(32 + round % 4, round % 4);
      if (resident) make_resident(5, d);
      value = random64();
      @(negedge clk_bank);
      post_store(1, d, value, 8'hFF);
      edges(round % 2);
      @(negedge clk_bank);
      start_load(2, d);
      finish_load(2);
      stores_done(1);
      if (load_edge[2] == last_store_handshake[1] + 1) begin
        behind++;
        if (load_result[2] != value)
          fail($sformatf("load one cycle behind a store to %06h got %016h, stored %016h", d,
                         load_result[2], value));
        if (load_latency[2] != PIPE_LATENCY)
          fail($sformatf("load one cycle behind a store to %06h took %0d edges, not a stage 6 answer",
                         d, load_latency[2]));
      end
      if (!resident && load_edge[2] > last_store_handshake[1] && fills_of(d) != 0)
        fail($sformatf("load of %06h whose bytes were all buffered was filled", d));
    end
    if (behind == 0) fail("no load was taken one cycle behind its store");
  endtask

  // R3: a store sequence to one byte across a refusal, with the blocking entry retiring at
  // each offset from the refusal
  task automatic r3_refusal_order();
    for (int delay = 0; delay < 10; delay++) begin
      dword_t target;
      logic [63:0] data;
      int previous;
      wait_empty_buffer();
      slots.hold_drains = 1'b1;
      for (int c = 0; c < NCORE; c++) post_store(c, fresh_dword(40 + delay % 8), random64(), 8'h01);
      post_store(1, fresh_dword(40 + delay % 8), random64(), 8'h01);
      post_store(2, fresh_dword(40 + delay % 8), random64(), 8'h01);
      for (int c = 1; c < NCORE; c++) stores_done(c);
      stores_done(0);
      edges(20);
      target = fresh_dword(48);
      previous = refusals[0];
      post_store(0, target, 64'h01, 8'h01);
      post_store(0, target, 64'h02, 8'h01);
      post_store(0, target, 64'h03, 8'h01);
      wait_refusal(0, previous);
      edges(delay);
      slots.hold_drains = 1'b0;
      stores_done(0);
      load(3, target, data);
      if (data[7:0] != 8'h03) fail($sformatf("byte after three stores across a refusal is %02h", data[7:0]));
      for (int c = 0; c < NCORE; c++) stores_done(c);
      wait_empty_buffer();
    end
  endtask

  // R8: a corrected word has a drain pending to it, and the scrub must not write the old
  // word back over the drain
  task automatic r8_scrub_drop();
    int previous;
    need_hook(0, "dbg_inject");
    previous = int'(corrected);
    // The load follows the store by up to 24 edges, so that the entry's port B drain, which
    // starts about ten edges after the store, also falls between the lookup and its scrub.
    for (int offset = -24; offset < 16; offset++) begin
      dword_t d;
      logic [63:0] data;
      d = fresh_dword(56 + (offset + 24) % 8, (offset + 24) % 4);
      make_resident(0, d);
      inject(d, (offset * 7 + 256) % 64);
      if (offset < 0) begin
        post_store(1, d, random64(), 8'hF0);
        edges(-offset);
        start_load(2, d);
      end else begin
        start_load(2, d);
        edges(offset);
        post_store(1, d, random64(), 8'hF0);
      end
      finish_load(2);
      stores_done(1);
      edges(30);
      load(3, d, data);
      edges(30);
      load(4, d, data);
    end
    if (int'(corrected) == previous) fail("no lookup corrected the injected errors");
  endtask

  // R9: one half of a word polled while the other half drains into it on port B
  task automatic r9_port_b_bypass();
    dword_t d;
    logic [63:0] data;
    need_hook(2, "dbg_lookup and dbg_port_b");
    for (int round = 0; round < 8; round++) begin
      d = fresh_dword(64 + round, round);
      make_resident(0, d);
      fork
        begin
          for (int k = 0; k < 60; k++) begin
            post_store(1, d, {32'(k + 1), 32'h0}, 8'hF0);
            edges(k % 5);
          end
          stores_done(1);
        end
        begin
          for (int k = 0; k < 200; k++) begin
            load(0, d, data);
            edges($urandom_range(3));
          end
        end
      join
    end
    if (coincidences == 0) fail("no lookup met a port B write of its word in one cycle");
    $display("lookup and port B write of one word in one cycle: %0d times", coincidences);
  endtask

  // R16: a store of another core accepted while a miss waits for its fill is returned
  task automatic r16_miss_race();
    for (int round = 0; round < 8; round++) begin
      dword_t d;
      logic [63:0] value;
      logic [7:0] be;
      d = fresh_dword(72 + round, round % 4);
      value = random64();
      be = (round % 2) ? 8'hFF : 8'h0F;
      slots.hold_fills = 1'b1;
      start_load(0, d);
      while (fills_of(d) == 0) @(posedge clk_bank);
      edges(round);
      post_store(1 + round % 5, d, value, be);
      stores_done(1 + round % 5);
      edges(round * 3);
      slots.release_fill[int'(line_of(d))] = 1'b1;
      finish_load(0);
      for (int i = 0; i < 8; i++)
        if (be[i] && load_result[0][8*i +: 8] != value[8*i +: 8])
          fail($sformatf("miss on %06h missed a store accepted before its fill merge: got %016h, store %016h be %02h",
                         d, load_result[0], value, be));
    end
    slots.hold_fills = 1'b0;
  endtask

  // every single-bit error corrected and every double-bit error detected, through the
  // cache control injection register
  task automatic ecc();
    int corrected_before, uncorrectable_before;
    for (int i = 0; i < 72; i++) begin
      dword_t d;
      logic [63:0] data;
      bit double;
      double = i >= 64;
      d = dword_of(200 + i / 4, 80 + i % 16, i % 4);
      make_resident(0, d);
      cc_inject = 8'h00;
      edges(4);
      cc_inject = {6'(double ? (i - 64) * 9 : i), double, 1'b1};
      edges(8);
      corrected_before = int'(corrected);
      uncorrectable_before = int'(uncorrectable);
      post_store(1, d, random64(), 8'h0F);
      stores_done(1);
      edges(30);
      cc_inject = 8'h00;
      load_error_expected[2] = double;
      load(2, d, data);
      load_error_expected[2] = 1'b0;
      edges(8);
      if (!double && int'(corrected) != corrected_before + 1)
        fail($sformatf("bit %0d of %06h: corrected count moved by %0d", i, d, int'(corrected) - corrected_before));
      if (double && !load_result_error[2])
        fail($sformatf("double error at bits %0d of %06h not flagged", (i - 64) * 9, d));
      if (double && int'(uncorrectable) == uncorrectable_before)
        fail($sformatf("double error at %06h not counted", d));
      if (double) begin
        post_store(1, d, random64(), 8'hFF);
        stores_done(1);
        edges(30);
      end
    end
  endtask

  // a load of a line that waits in an eviction buffer is served from it, and a drain of
  // that line waits for the eviction
  task automatic eviction_buffer();
    for (int round = 0; round < 3; round++) begin
      int set;
      dword_t lines [5];
      logic [63:0] data;
      b2s_msg_t victim;
      int logged, victim_index;
      set = 90 + round;
      for (int k = 0; k < 5; k++) lines[k] = dword_of(300 + k, set, k % 4);
      for (int k = 0; k < 4; k++) begin
        make_resident(k, lines[k]);
        post_store(k, lines[k], random64(), 8'hFF);
        stores_done(k);
      end
      edges(60);
      slots.hold_evicts = 1'b1;
      logged = slots.evict_log.size();
      load(4, lines[4], data);
      for (int k = 0; k < 3000 && slots.evict_log.size() == logged; k++) @(posedge clk_bank);
      if (slots.evict_log.size() == logged) begin
        fail($sformatf("miss in full set %0d of dirty lines evicted nothing", set));
        slots.hold_evicts = 1'b0;
        continue;
      end
      victim = slots.evict_log[logged];
      victim_index = -1;
      for (int k = 0; k < 4; k++) if (line_of(lines[k]) == victim.line) victim_index = k;
      if (victim_index < 0) begin
        fail($sformatf("evicted line %06h is none of the set's lines", victim.line));
        continue;
      end
      begin
        int fills_before, drains_before;
        fills_before = fills_of(lines[victim_index]);
        drains_before = drains_of(lines[victim_index]);
        load(5, lines[victim_index], data);
        if (fills_of(lines[victim_index]) != fills_before)
          fail($sformatf("line %06h in an eviction buffer was filled from SDRAM", victim.line));
        post_store(5, lines[victim_index] ^ 23'h1, random64(), 8'h3C);
        stores_done(5);
        edges(4 * 134);
        if (drains_of(lines[victim_index]) != drains_before)
          fail($sformatf("drain of line %06h issued while its eviction waits", victim.line));
      end
      slots.hold_evicts = 1'b0;
      edges(4 * 134);
      load(5, lines[victim_index] ^ 23'h1, data);
    end
  endtask

  // stores of two cores complete a line, which is allocated without a fill
  task automatic whole_line_allocation();
    for (int round = 0; round < 4; round++) begin
      dword_t base;
      logic [63:0] data;
      base = fresh_dword(100 + round);
      for (int w = 3; w >= 0; w--) post_store(w % 2 ? round : 5 - round, base + dword_t'(w), random64(), 8'hFF);
      for (int c = 0; c < NCORE; c++) stores_done(c);
      edges(4 * 134);
      for (int w = 0; w < 4; w++) load(2, base + dword_t'(w), data);
      if (fills_of(base) != 0) fail($sformatf("whole line %06h was filled", line_of(base)));
      if (partial_drains_of(base) != 0) fail($sformatf("whole line %06h was drained in parts", line_of(base)));
    end
  endtask

  // a partial entry of an absent line is written under its byte mask and not allocated
  task automatic partial_drain();
    for (int round = 0; round < 6; round++) begin
      dword_t d;
      logic [7:0] be;
      logic [63:0] data;
      d = fresh_dword(110 + round, round % 4);
      be = 8'(8'h01 << round) | 8'h40;
      post_store(round, d, random64(), be);
      stores_done(round);
      for (int k = 0; k < 3000 && partial_drains_of(d) == 0; k++) @(posedge clk_bank);
      if (partial_drains_of(d) == 0) fail($sformatf("partial entry of %06h not drained", d));
      edges(4 * 134);
      if (fills_of(d) != 0) fail($sformatf("partial store to %06h caused a fill", d));
      load(5 - round, d, data);
      if (fills_of(d) != 1) fail($sformatf("load after the partial drain of %06h made %0d fills", d, fills_of(d)));
    end
  endtask

  // an eviction writes exactly the dirty 32-bit words of its line
  task automatic dirty_eviction_mask();
    int set;
    dword_t lines [4];
    logic [31:0] dirty [int];
    logic [63:0] data;
    set = 120;
    for (int k = 0; k < 4; k++) begin
      lines[k] = dword_of(400 + k, set, 0);
      make_resident(k, lines[k]);
      dirty[int'(line_of(lines[k]))] = '0;
    end
    for (int k = 0; k < 4; k++) begin
      int word;
      word = (k * 3 + 1) % 8;
      post_store(k, lines[k] + dword_t'(word / 2), random64(), (word % 2) ? 8'h30 : 8'h01);
      dirty[int'(line_of(lines[k]))][4*word +: 4] = 4'hF;
      stores_done(k);
    end
    edges(60);
    for (int k = 0; k < 6; k++) load(k, dword_of(500 + k, set, 1), data);
    edges(6 * 134);
    foreach (slots.evict_log[i]) begin
      int l;
      l = int'(slots.evict_log[i].line);
      if (!dirty.exists(l)) fail($sformatf("eviction of line %06h, which was never dirty", l));
      else if (slots.evict_log[i].mask != dirty[l])
        fail($sformatf("eviction of line %06h under mask %08h, dirty words %08h", l,
                       slots.evict_log[i].mask, dirty[l]));
    end
    if (slots.evict_log.size() == 0) fail("no dirty line was evicted");
  endtask

  // a refused store makes the bank mark its blocking drain place urgent
  task automatic urgent_refused_store();
    dword_t target;
    longint refused_at;
    slots.mode = 1;
    for (int round = 0; round < 3; round++) begin
      int urgent_before, previous;
      wait_empty_buffer();
      slots.hold_drains = 1'b1;
      for (int c = 1; c < NCORE; c++) post_store(c, fresh_dword(130), random64(), 8'hFF);
      post_store(1, fresh_dword(131), random64(), 8'h0F);
      post_store(0, fresh_dword(132), random64(), 8'h0F);
      for (int c = 0; c < NCORE; c++) stores_done(c);
      post_store(0, fresh_dword(133), random64(), 8'hF0);
      edges(10);
      target = fresh_dword(134);
      urgent_before = slots.urgent_count[0];
      previous = refusals[0];
      post_store(0, target, random64(), 8'hFF);
      wait_refusal(0, previous);
      refused_at = now;
      while (slots.urgent_count[0] == urgent_before && now - refused_at < 400) @(posedge clk_bank);
      if (slots.urgent_count[0] == urgent_before)
        fail("no B2S_URGENT within 400 edges of a refused store");
      slots.hold_drains = 1'b0;
      stores_done(0);
      if (now - refused_at > 14 * 134)
        fail($sformatf("refused store accepted %0d edges after its refusal", now - refused_at));
      edges(6 * 134);
    end
  endtask

  // core reset with another core attached to its fill: the fill completes for both, and
  // the reset core's first load after release finds its read slot free
  task automatic core_reset_attached();
    slots.mode = 1;
    for (int round = 0; round < 4; round++) begin
      dword_t d, next;
      int fills_before;
      d = fresh_dword(140 + round);
      next = fresh_dword(150 + round, 2);
      start_load(3, d);
      edges(1 + round);
      start_load(2, d + dword_t'(round % 4));
      load_discard[3] = 1'b1;
      finish_load(3);
      start_load(3, next);
      finish_load(2);
      finish_load(3);
      if (fills_of(d) != 1) fail($sformatf("line %06h filled %0d times", line_of(d), fills_of(d)));
      if (load_latency[3] > 190)
        fail($sformatf("first load after the core reset took %0d edges", load_latency[3]));
      edges(round * 37);
    end
  endtask

  // random traffic of six ports on few lines of few sets
  task automatic random_traffic(int operations, int sets, int tags, bit frame);
    slots.mode = frame ? 1 : 0;
    slots.stall_percent = frame ? 0 : 20;
    for (int i = 0; i < NCORE; i++) begin
      threads++;
      fork
        automatic int p = i;
        begin
          for (int k = 0; k < operations; k++) begin
            dword_t d;
            int choice;
            d = dword_of(1 + $urandom_range(tags - 1), 8 + $urandom_range(sets - 1), $urandom_range(3));
            choice = $urandom_range(99);
            if (choice < 40) begin
              start_load(p, d);
              if ($urandom_range(49) == 0) load_discard[p] = 1'b1;
              finish_load(p);
            end else begin
              logic [7:0] be;
              case ($urandom_range(3))
                0: be = 8'hFF;
                1: be = 8'h0F;
                2: be = 8'hF0;
                default: be = 8'($urandom_range(254) + 1);
              endcase
              while (posted_count[p] + queue_count[p] >= SQ_DEPTH) @(posedge clk_bank);
              post_store(p, d, random64(), be);
            end
            if ($urandom_range(3) == 0) edges($urandom_range(6));
          end
          threads--;
        end
      join_none
    end
    join_threads();
    final_reads();
  endtask

  `include "bank_replay.svh"

  `include "bank_flush_tests.svh"

  `include "bank_close_tests.svh"

  `include "bank_fill_tests.svh"

  `include "bank_collision_tests.svh"

  // A dword with a double-bit error is stored again in parts, each part's entry drained on
  // port B before the next store. Its loads fault until every byte has been stored, and no
  // drain counts as uncorrectable. A flush then writes back one dword still partly stored.
  task automatic uncorrectable_rewrite();
    logic [7:0] parts [$];
    int first_bit, second_bit, corrected_before;
    need_hook(0, "dbg_inject");
    corrected_before = int'(corrected);
    for (int round = 0; round < 6; round++) begin
      dword_t d;
      logic [63:0] data, expected;
      logic [7:0] stored;
      int count_before;
      case (round)
        0: begin parts = '{8'h0F, 8'hF0}; first_bit = 5; second_bit = 40; end
        1: begin parts = '{8'hF0, 8'h0F}; first_bit = 12; second_bit = 66; end
        2: begin parts = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80}; first_bit = 64; second_bit = 70; end
        3: begin parts = '{8'h80, 8'h08, 8'h01, 8'h20, 8'h08, 8'h02, 8'h40, 8'h10, 8'h04}; first_bit = 33; second_bit = 34; end
        4: begin parts = '{8'h06, 8'h3C, 8'h01, 8'h80, 8'h40}; first_bit = 2; second_bit = 61; end
        default: begin parts = '{8'h0F, 8'h30}; first_bit = 17; second_bit = 50; end
      endcase
      d = fresh_dword(160 + round, round % 4);
      make_resident(0, d);
      inject(d, first_bit);
      edges(20);
      inject(d, second_bit);
      edges(20);
      stored = '0;
      expected = '0;

      foreach (parts[k]) begin
        logic [63:0] value;
        value = random64();
        for (int i = 0; i < 8; i++) if (parts[k][i]) expected[8*i +: 8] = value[8*i +: 8];
        stored |= parts[k];
        count_before = int'(uncorrectable);
        post_store(1, d, value, parts[k]);
        stores_done(1);

        // a load before the drain sees the buffered bytes over the array
        load_error_expected[2] = stored != 8'hFF;
        load(2, d, data);
        load_error_expected[2] = 1'b0;
        if (load_result_error[2] != (stored != 8'hFF) || (stored == 8'hFF && data != expected))
          fail($sformatf("%06h with bytes %02h stored again, loaded before the drain: fault %0d, data %016h, stores leave %016h",
                         d, stored, load_result_error[2], data, expected));
        count_before = int'(uncorrectable);
        wait_empty_buffer();
        edges(20);
        if (int'(uncorrectable) != count_before)
          fail($sformatf("drain under %02h into uncorrectable %06h counted %0d", parts[k], d,
                         int'(uncorrectable) - count_before));

        count_before = int'(uncorrectable);
        load_error_expected[2] = stored != 8'hFF;
        load(2, d, data);
        load_error_expected[2] = 1'b0;
        edges(8);
        if (stored != 8'hFF) begin
          if (!load_result_error[2])
            fail($sformatf("%06h with bytes %02h stored again after a double error loaded %016h without a fault",
                           d, stored, data));
          if (int'(uncorrectable) != count_before + 1)
            fail($sformatf("faulting load of %06h moved the uncorrectable count by %0d", d,
                           int'(uncorrectable) - count_before));
        end else begin
          if (load_result_error[2])
            fail($sformatf("%06h still faults after every byte was stored again (last part %02h of %0d)",
                           d, parts[k], parts.size()));
          else if (data != expected)
            fail($sformatf("%06h loaded %016h after every byte was stored again, stores leave %016h", d, data,
                           expected));
          if (int'(uncorrectable) != count_before)
            fail($sformatf("load of restored %06h counted as uncorrectable", d));
        end
      end

      // the bytes never stored again now hold the mask of the stored ones, and the flush
      // must carry that to sdram
      if (stored != 8'hFF) mem_model::store(now, d, {8{stored}}, ~stored);
    end
    if (int'(corrected) != corrected_before)
      fail($sformatf("corrected count moved by %0d on double errors", int'(corrected) - corrected_before));

    // the last dword is still partly stored, and its write-back counts once
    begin
      int count_before;
      count_before = int'(uncorrectable);
      pulse_flush();
      wait_flush_done(400 * 134);
      edges(8);
      if (int'(uncorrectable) != count_before + 1)
        fail($sformatf("flush write-back of one partly stored dword moved the uncorrectable count by %0d",
                       int'(uncorrectable) - count_before));
      check_sdram_at_done();
    end
  endtask

  task automatic run_test(string name);
    string file;
    int operations;
    if (!$value$plusargs("OPS=%d", operations)) operations = 400;
    case (name)
      "tb_bank_r2_back_to_back": begin
        r2_back_to_back_stores();
        r2_adjacent_misses();
        r2_load_behind_store();
        final_reads();
      end
      "tb_bank_r3_refusal_order": begin
        r3_refusal_order();
        final_reads();
      end
      "tb_bank_r8_scrub_drop": begin
        r8_scrub_drop();
        final_reads();
      end
      "tb_bank_r9_port_b_bypass": begin
        r9_port_b_bypass();
        final_reads();
      end
      "tb_bank_r16_miss_race": begin
        r16_miss_race();
        final_reads();
      end
      "tb_bank_ecc": ecc();
      "tb_bank_uncorrectable_rewrite": uncorrectable_rewrite();
      "tb_bank_eviction_buffer": begin
        eviction_buffer();
        final_reads();
      end
      "tb_bank_whole_line_allocation": begin
        whole_line_allocation();
        final_reads();
      end
      "tb_bank_partial_drain": begin
        partial_drain();
        final_reads();
      end
      "tb_bank_dirty_eviction_mask": begin
        dirty_eviction_mask();
        final_reads();
      end
      "tb_bank_urgent_refused_store": begin
        urgent_refused_store();
        final_reads();
      end
      "tb_bank_core_reset_attached": begin
        core_reset_attached();
        final_reads();
      end
      "tb_bank_flush": begin
        flush_clean();
        flush_write_back(1'b1);
      end
      "tb_bank_flush_random": flush_write_back(1'b0);
      "tb_bank_close_behind_sibling": begin
        close_behind_sibling();
        final_reads();
      end
      "tb_bank_store_behind_refused_entry": begin
        store_behind_refused_entry();
        final_reads();
      end
      "tb_bank_urgent_shared_place": begin
        urgent_shared_place();
        final_reads();
      end
      "tb_bank_r27_fill_behind_message": begin
        r27_fill_behind_message();
        final_reads();
      end
      "tb_bank_r9_forced_collision": begin
        r9_forced_collision();
        final_reads();
      end
      "tb_bank_resident_drain_merge": begin
        resident_drain_merge();
        final_reads();
      end
      "tb_bank_eviction_placement": begin
        eviction_placement();
        final_reads();
      end
      "tb_bank_fill_answer_chain": begin
        fill_answer_chain();
        final_reads();
      end
      "tb_bank_skid_load_behind_store": begin
        skid_load_behind_store();
        final_reads();
      end
      "tb_bank_install_waits_behind_drain": begin
        install_waits_behind_drain();
        final_reads();
      end
      "tb_bank_taken_line_load": begin
        taken_line_load();
        final_reads();
      end
      "tb_bank_random": random_traffic(operations, 3, 7, 1'b0);
      "tb_bank_random_frame": random_traffic(operations, 2, 6, 1'b1);
      "tb_bank_replay": begin
        if (!$value$plusargs("CASE=%s", file)) fail("tb_bank_replay needs +CASE=<file>");
        else replay(file);
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
