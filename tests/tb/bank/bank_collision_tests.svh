  // port b data writes of one watched word, by the edge that starts their cycle
  bit         watch_writes = 1'b0;
  logic [9:0] watched_index;
  longint     write_edges [$];

  // first edge at which each line's EVICT was offered, and the last FILL_LINE of each core
  longint evict_offered [int];
  longint fill_line_taken [NCORE];

  always @(negedge clk_bank) begin
    if (!rst_bank && watch_writes && port_b_write && port_b_index == watched_index) write_edges.push_back(now);
    if (!rst_bank && b2s_valid && b2s.kind == B2S_EVICT && !evict_offered.exists(int'(b2s.line)))
      evict_offered[int'(b2s.line)] = now + 1;
    if (!rst_bank && s2b_valid && s2b_ready && s2b.kind == S2B_FILL_LINE && s2b.core < NCORE)
      fill_line_taken[s2b.core] = now + 1;
  end

  task automatic need_data_collision_model();
`ifndef BANK_COLLISION_DATA
    fail($sformatf("bank_data_array is not wrapped in the collision model (its ports differ), so %s cannot run",
                   test_name));
    finish();
`endif
  endtask

  task automatic wait_answer_due(s2b_kind_t kind, int c);
    for (int k = 0; k < 4000 && !slots.answer_due(kind, c); k++) @(posedge clk_bank);
    if (!slots.answer_due(kind, c)) begin
      fail($sformatf("no %s for core %0d came due at the slot side", kind.name(), c));
      finish();
    end
  endtask

  // R9: core 0 polls the low half of a resident word while core 1's store to the high half
  // drains into it on port B. The load starts one edge later in each round, so that the
  // array write falls in its stage 2, 3 and 4 in some rounds. The drain writes a later
  // dword of the line later, so the sweep is made for the first and the last dword.
  task automatic r9_forced_collision();
    int met [3];
    string offsets;
    need_hook(2, "dbg_lookup and dbg_port_b");
    need_data_collision_model();
    foreach (met[k]) met[k] = 0;
    offsets = "";
    for (int round = 0; round < 80; round++) begin
      dword_t d;
      logic [63:0] original, value;
      d = fresh_dword(8 + round % 32, round < 40 ? 0 : 3);
      make_resident(5, d);
      original = mem_model::current(d);
      value = random64();
      write_edges.delete();
      watched_index = {d[11:4], d[1:0]};
      watch_writes = 1'b1;

      @(negedge clk_bank);
      post_store(1, d, value, 8'hF0);
      edges(round % 40);
      @(negedge clk_bank);
      start_load(0, d);
      finish_load(0);
      stores_done(1);
      wait_empty_buffer();
      edges(10);
      watch_writes = 1'b0;

      if (load_result[0][31:0] != original[31:0])
        fail($sformatf("polled half of %06h read %08h while a drain wrote the other half, holds %08h", d,
                       load_result[0][31:0], original[31:0]));
      foreach (write_edges[k]) begin
        offsets = $sformatf("%s %0d", offsets, write_edges[k] - load_edge[0]);
        if (write_edges[k] - load_edge[0] inside {[0:2]}) met[write_edges[k] - load_edge[0]]++;
      end
      if (write_edges.size() == 0) fail($sformatf("store to resident %06h was not drained on port B", d));
    end
    for (int stage = 2; stage <= 4; stage++)
      if (met[stage - 2] == 0)
        fail($sformatf("no load met the port B write of its word in stage %0d (writes at%s cycles from the take)",
                       stage, offsets));
    $display("loads that met the port B write of their word: stage 2 %0d, stage 3 %0d, stage 4 %0d", met[0],
             met[1], met[2]);
  endtask

  // Partial stores to a resident line drain on port B, merged under their byte masks over
  // the array word, and a load after the entry has retired reads the merged word from the
  // array. The masks are asymmetric so that a reversed or shifted mask shows.
  localparam logic [63:0] DRAIN_MASKS = 64'h1F_C1_80_70_30_0E_06_01;

  task automatic resident_drain_merge();
    for (int round = 0; round < 16; round++) begin
      dword_t d, other;
      logic [7:0] first_mask, second_mask;
      logic [63:0] data;
      d = fresh_dword(40 + round % 8, round % 4);
      other = d ^ dword_t'(1);
      first_mask = DRAIN_MASKS[8 * (round % 8) +: 8];
      second_mask = DRAIN_MASKS[8 * ((round + 3) % 8) +: 8];
      make_resident(5, d);

      post_store(round % 5, d, random64(), first_mask);
      if (round % 2 == 1) post_store((round + 1) % 5, d, random64(), second_mask);
      if (round % 4 == 3) post_store((round + 2) % 5, other, random64(), ~first_mask);
      for (int c = 0; c < 5; c++) stores_done(c);
      wait_empty_buffer();
      edges(20);

      if (drains_of(d) != 0) fail($sformatf("entry of resident line %06h was drained to SDRAM", line_of(d)));
      if (fills_of(d) != 1) fail($sformatf("resident line %06h was filled %0d times", line_of(d), fills_of(d)));
      load(5, d, data);
      if (data != mem_model::current(d))
        fail($sformatf("%06h read %016h after its drain on port B under masks %02h and %02h, stores leave %016h", d,
                       data, first_mask, round % 2 == 1 ? second_mask : 8'h00, mem_model::current(d)));
      if (round % 4 == 3) begin
        load(5, other, data);
        if (data != mem_model::current(other))
          fail($sformatf("%06h read %016h after its drain on port B, stores leave %016h", other, data,
                         mem_model::current(other)));
      end
    end
  endtask

  // A load of a dirty victim must be served from the eviction buffer from the cycle in
  // which port B places the victim there. Each round fills a fresh set with four dirty
  // lines, core 4 misses in it, and core 5 loads the victim one edge later than in the round
  // before, counted from the fill answer, so that some load is in stages 2 to 4 when the
  // victim is placed. The first round only finds the victim and the edges of the install.
  task automatic eviction_placement();
    int victim_index, rounds, last_changed;
    int load_offsets [$];
    int evict_offsets [$];
    victim_index = -1;
    rounds = 1;
    last_changed = -1000;
    for (int round = 0; round < rounds; round++) begin
      dword_t lines [4];
      dword_t miss, victim;
      int set, logged, index;
      longint released;
      set = 16 + round;
      for (int k = 0; k < 4; k++) lines[k] = dword_of(600 + 5 * round + k, set, k);
      miss = dword_of(600 + 5 * round + 4, set, 1);

      for (int k = 0; k < 4; k++) make_resident(k, lines[k]);
      for (int k = 0; k < 4; k++) post_store(k, lines[k], random64(), 8'h0F);
      for (int k = 0; k < 4; k++) stores_done(k);
      wait_empty_buffer();
      edges(20);

      slots.hold_evicts = 1'b1;
      slots.hold_answers = 1'b1;
      logged = slots.evict_log.size();
      start_load(4, miss);
      wait_answer_due(S2B_FILL_LINE, 4);
      @(negedge clk_bank);
      slots.hold_answers = 1'b0;
      released = now;
      if (round > 0) begin
        edges(round - 1);
        @(negedge clk_bank);
        start_load(5, lines[victim_index]);
        finish_load(5);
      end
      finish_load(4);

      for (int k = 0; k < 3000 && slots.evict_log.size() == logged; k++) @(posedge clk_bank);
      if (slots.evict_log.size() == logged) begin
        fail($sformatf("miss on %06h in a set of four dirty lines evicted nothing", miss));
        finish();
      end
      index = -1;
      for (int k = 0; k < 4; k++) if (line_of(lines[k]) == slots.evict_log[logged].line) index = k;
      if (index < 0) begin
        fail($sformatf("evicted line %06h is none of set %0d's lines", slots.evict_log[logged].line, set));
        finish();
      end
      victim = lines[index];

      if (round == 0) begin
        victim_index = index;
        rounds = int'(evict_offered[int'(line_of(victim))] - fill_line_taken[4]) + 6;
        if (rounds > 80) rounds = 80;
        $display("victim is line %0d of the set, EVICT offered %0d edges after the fill answer, fill answer %0d edges after the release",
                 index, evict_offered[int'(line_of(victim))] - fill_line_taken[4], fill_line_taken[4] - released);
      end else if (index != victim_index) begin
        $display("round %0d: the load at %0d edges from the fill answer changed the victim to line %0d", round,
                 load_edge[5] - fill_line_taken[4], index);
        last_changed = int'(load_edge[5] - fill_line_taken[4]);
      end else begin
        load_offsets.push_back(int'(load_edge[5] - fill_line_taken[4]));
        evict_offsets.push_back(int'(evict_offered[int'(line_of(victim))] - fill_line_taken[4]));
      end
      if (fills_of(victim) != 1)
        fail($sformatf("victim %06h was filled %0d times, the load in round %0d went to SDRAM", line_of(victim),
                       fills_of(victim), round));

      slots.hold_evicts = 1'b0;
      for (int k = 0; k < 20000 && !slots.idle(); k++) @(posedge clk_bank);
      edges(20);
    end

    // The victim is chosen before it is placed, and a load before the choice may change it.
    // The loads that kept the victim must therefore run without a gap from the edge after
    // the last one that changed it, or from the fill answer, to the latest EVICT offer.
    load_offsets.sort();
    evict_offsets.sort();
    if (load_offsets.size() == 0) begin
      fail("no round loaded the victim");
    end else begin
      int first, last;
      first = load_offsets[0];
      last = load_offsets[load_offsets.size() - 1];
      if (first > 0 && first > last_changed + 1)
        fail($sformatf("no victim load between %0d and %0d edges from the fill answer", last_changed + 1, first - 1));
      if (last < evict_offsets[evict_offsets.size() - 1])
        fail($sformatf("victim loads end at %0d edges from the fill answer, before the EVICT offer at %0d", last,
                       evict_offsets[evict_offsets.size() - 1]));
      for (int k = 1; k < load_offsets.size(); k++)
        if (load_offsets[k] > load_offsets[k - 1] + 1)
          fail($sformatf("no victim load between %0d and %0d edges from the fill answer", load_offsets[k - 1] + 1,
                         load_offsets[k] - 1));
      $display("victim loads at %0d..%0d edges from the fill answer (%0d loads), EVICT offered at %0d..%0d",
               first, last, load_offsets.size(), evict_offsets[0], evict_offsets[evict_offsets.size() - 1]);
    end
  endtask

  // A fill answer of core 2 meets its stage 5 store answers. Core 2 has a miss waiting
  // and sends four stores in consecutive cycles, and the fill answer is let go one edge later
  // in each round, so that in some rounds it meets the first, second or third of them. A
  // store answer may leave one cycle late, and then only right behind another answer of
  // its port, and the answers keep their order.
  task automatic fill_answer_chain();
    int skids, chains;
    skids = 0;
    chains = 0;
    watched_port = 2;
    for (int round = 0; round < 12; round++) begin
      dword_t miss, target;
      int done_at;
      miss = fresh_dword(64 + round % 8, round % 4);
      target = fresh_dword(72 + round % 8, 0);
      make_resident(5, target);
      answer_edges.delete();
      answer_latency.delete();
      watch_answers = 1'b1;

      slots.hold_answers = 1'b1;
      start_load(2, miss);
      wait_answer_due(S2B_FILL_CRIT, 2);
      @(negedge clk_bank);
      for (int k = 0; k < SQ_DEPTH; k++) post_store(2, target + dword_t'(k), random64(), 8'hFF);
      edges(round);
      @(negedge clk_bank);
      slots.hold_answers = 1'b0;
      finish_load(2);
      for (done_at = 0; done_at < 400 && queue_count[2] + posted_count[2] > 0; done_at++) @(posedge clk_bank);
      if (queue_count[2] + posted_count[2] > 0) begin
        fail($sformatf("round %0d: %0d stores of port 2 still unanswered 400 edges after its fill answer", round,
                       queue_count[2] + posted_count[2]));
        finish();
      end
      watch_answers = 1'b0;

      for (int k = 0; k < answer_edges.size(); k++) begin
        if (answer_latency[k] < 0) continue;
        if (answer_latency[k] > PIPE_LATENCY + 1)
          fail($sformatf("round %0d: store answer of port 2 left %0d edges after its take", round, answer_latency[k]));
        if (answer_latency[k] == PIPE_LATENCY + 1) begin
          if (k == 0 || answer_edges[k - 1] != answer_edges[k] - 1)
            fail($sformatf("round %0d: store answer of port 2 a cycle late without an answer in the cycle before",
                           round));
          else if (answer_latency[k - 1] < 0) skids++;
          else chains++;
        end
      end
      edges(20);
    end
    if (skids == 0) fail("no store answer met the fill answer of its port");
    if (chains == 0) fail("no store answer followed a delayed store answer through the skid");
    $display("store answers delayed by a fill answer: %0d, following a delayed answer: %0d", skids, chains);
  endtask

  // Core 2's store to a resident dword meets the fill answer of its own miss in stage 5, so
  // its RSP_ACCEPT leaves through the skid a cycle late. Core 4 loads the dword one cycle
  // behind the store and takes the store's bytes in stage 5, and its answer leaves at the
  // edge of the delayed RSP_ACCEPT. The fill answer is let go one edge later in each round.
  task automatic skid_load_behind_store();
    int met;
    met = 0;
    for (int round = 0; round < 16; round++) begin
      dword_t miss, target;
      logic [63:0] data;
      int store_tag, load_tag;
      miss = fresh_dword(80 + round % 8, round % 4);
      target = fresh_dword(88 + round % 8, 1);
      store_tag = 2 * round;
      load_tag = 2 * round + 1;
      data = random64();
      make_resident(5, target);

      slots.hold_answers = 1'b1;
      start_load(2, miss);
      wait_answer_due(S2B_FILL_CRIT, 2);
      for (int k = -6; k < 12; k++) begin
        @(negedge clk_bank);
        if (k == round - 6) slots.hold_answers = 1'b0;
        if (k == 0) post_store(2, target, data, 8'hF0, store_tag);
        if (k == 1) start_load(4, target, load_tag);
      end
      slots.hold_answers = 1'b0;
      finish_load(2);
      finish_load(4);
      stores_done(2);

      if (!tag_answered.exists(store_tag) || !tag_taken.exists(load_tag)) begin
        fail($sformatf("round %0d: the store or the load was never taken", round));
      end else if (!tag_refused.exists(store_tag) && tag_taken[load_tag] == tag_taken[store_tag] + 1
                   && tag_answered[store_tag] - tag_taken[store_tag] == PIPE_LATENCY + 1) begin
        met++;
        if (load_result[4][63:32] != data[63:32])
          fail($sformatf("round %0d: load one cycle behind the store got %016h, store wrote %08h to the high half",
                         round, load_result[4], data[63:32]));
      end
      wait_empty_buffer();
      edges(20);
    end
    if (met == 0) fail("no load one cycle behind a store met that store's delayed answer");
    $display("loads one cycle behind a store whose answer left through the skid: %0d", met);
  endtask

  // Core 1's fill line is taken while port B still installs core 0's line, so its own install
  // starts late. Core 3 loads a dword of core 1's line, with core 2's partial store to it in
  // the buffer, one edge later in each round, from a few edges before the take to well after
  // it. A load taken two edges or more after the take reads the fill line with every dword
  // written, and it must be answered from stage 6 whether or not the install has ended.
  // Loads closer to the take read the line while it is written, and must wait.
  localparam int TAKEN_LINE_OFFSETS = 24;

  task automatic taken_line_round(int round, int delay, output int offset, output longint last_write);
    dword_t first, second;
    longint taken, released;
    first = fresh_dword(96 + round % 16, round % 4);
    second = fresh_dword(112 + round % 16, round / TAKEN_LINE_OFFSETS);

    slots.hold_answers = 1'b1;
    start_load(0, first);
    wait_answer_due(S2B_FILL_LINE, 0);
    start_load(1, second);
    wait_answer_due(S2B_FILL_LINE, 1);
    post_store(2, second, random64(), 8'h3C);
    stores_done(2);
    watched_index = {second[11:4], 2'd3};
    write_edges.delete();
    watch_writes = 1'b1;
    taken = fill_line_taken[1];

    @(negedge clk_bank);
    slots.hold_answers = 1'b0;
    released = now;
    if (delay >= 0) begin
      edges(delay);
      start_load(3, second);
    end
    for (int k = 0; k < 400 && fill_line_taken[1] == taken; k++) @(posedge clk_bank);
    if (fill_line_taken[1] == taken) begin
      fail($sformatf("round %0d: the fill line of core 1 was never taken", round));
      finish();
    end
    taken = fill_line_taken[1];
    finish_load(0);
    finish_load(1);
    finish_load(3);
    offset = delay < 0 ? int'(taken - released) : int'(load_edge[3] - taken);
    for (int k = 0; k < 400 && write_edges.size() == 0; k++) @(posedge clk_bank);
    watch_writes = 1'b0;
    if (write_edges.size() == 0) begin
      fail($sformatf("round %0d: the install of line %06h wrote no dword 3", round, line_of(second)));
      finish();
    end
    last_write = write_edges[0];
    if (delay >= 0 && load_result[3] != mem_model::current(second))
      fail($sformatf("round %0d: load of %06h taken %0d edges after its fill line got %016h, holds %016h",
                     round, second, offset, load_result[3], mem_model::current(second)));
    edges(20);
  endtask

  task automatic taken_line_load();
    int before_install, waited, written, offset, delay;
    longint last_write, released;
    string offsets;
    need_hook(2, "dbg_lookup and dbg_port_b");
    before_install = 0;
    waited = 0;
    written = 0;
    offsets = "";

    // the first round only finds how long the release takes to reach core 1's line
    taken_line_round(0, -1, delay, last_write);
    delay = delay - 6;
    if (delay < 0) delay = 0;

    for (int round = 0; round < 4 * TAKEN_LINE_OFFSETS; round++) begin
      taken_line_round(round, delay + round % TAKEN_LINE_OFFSETS, offset, last_write);
      if (offset >= 2 && load_latency[3] != PIPE_LATENCY)
        fail($sformatf("round %0d: load taken %0d edges after its fill line, %0d before its install wrote dword 3, took %0d edges",
                       round, offset, last_write - load_edge[3], load_latency[3]));
      if (offset >= 2 && load_edge[3] + PIPE_LATENCY - 2 < last_write) before_install++;
      if (offset >= -1 && offset <= 1 && round / TAKEN_LINE_OFFSETS > 0) written++;
      if (load_latency[3] != PIPE_LATENCY) waited++;
      offsets = $sformatf("%s %0d/%0d", offsets, offset, load_latency[3]);
    end
    if (before_install == 0)
      fail("no load of a taken line reached stage 5 before its install ended");
    if (written == 0)
      fail("no load of dword 1 to 3 was taken within an edge of its fill line's take");
    $display("loads of a taken line answered in stage 5 before its install: %0d, loads taken while the line was written: %0d, loads that waited: %0d",
             before_install, written, waited);
    $display("load offset from the take/latency, in edges:%s", offsets);
  endtask
