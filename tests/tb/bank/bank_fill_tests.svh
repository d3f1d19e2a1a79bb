  // Edges from the take of a missed load to the edge that writes its fill request into the
  // fill crossing, which is the edge that books the miss.
  localparam int FILL_REQUEST_EDGES = 4;

  longint evict_held_from = -1;
  bit     booked_behind [NCORE];
  bit     watch_fills = 1'b0;
  int     fill_requests = 0, fills_behind_evict = 0;
  int     fill_edges_min = 1 << 30, fill_edges_max = 0, fill_edges_behind_max = 0;
  int     evict_held_edges = 0;
  longint message_left = -1;
  bit     stepping = 1'b0;
  int     step_offsets [$];
  int     booked_in_copy = 0;

  // fill requests of missed loads, and how long an eviction has waited on b2s
  always @(negedge clk_bank) begin
    if (!rst_bank && b2s_valid && !b2s_ready && b2s.kind == B2S_EVICT) begin
      if (evict_held_from < 0) evict_held_from = now;
      if (watch_fills) evict_held_edges++;
    end else begin
      evict_held_from = -1;
    end
    for (int c = 0; c < NCORE; c++)
      if (load_state[c] == LOAD_WAIT && now == load_edge[c] + 3) booked_behind[c] = evict_held_from >= 0;
    if (!rst_bank && b2s_valid && b2s_ready) message_left = now + 1;
    if (!rst_bank && watch_fills && fill_valid && fill_ready) note_fill_request(fill, now + 1);
  end

  function automatic void note_fill_request(b2s_fill_t request, longint written_at);
    int c, cycles;
    bit behind;
    c = int'(request.core);
    if (c >= NCORE || load_state[c] != LOAD_WAIT || line_of(load_dword[c]) != request.line) begin
      fail($sformatf("fill request of core %0d for line %06h matches no load of that core waiting",
                     c, request.line));
      return;
    end
    cycles = int'(written_at - load_edge[c]);
    behind = booked_behind[c];
    fill_requests++;
    if (cycles < fill_edges_min) fill_edges_min = cycles;
    if (cycles > fill_edges_max) fill_edges_max = cycles;
    // booked at the take plus four, counted from the edge at which the last message left
    if (stepping && message_left >= 0) begin
      step_offsets.push_back(int'(load_edge[c] + 4 - message_left));
      if (load_edge[c] + 4 - message_left inside {[1:4]}) booked_in_copy++;
    end
    if (behind) begin
      fills_behind_evict++;
      if (cycles > fill_edges_behind_max) fill_edges_behind_max = cycles;
    end
    if (cycles > FILL_REQUEST_EDGES)
      fail($sformatf("fill request of core %0d for line %06h left %0d edges after its load was taken, bound %0d%s",
                     c, request.line, cycles, FILL_REQUEST_EDGES,
                     behind ? ", booked behind a held EVICT" : ""));
  endfunction

  // R27: cores 0 to 3 evict dirty lines and cores 3 and 4 close partial entries of absent
  // lines while the slot side takes no EVICT or DRAIN, so the bank's message register holds
  // an EVICT and six more messages wait. Core 5 misses on fresh lines meanwhile, and each of
  // its fill requests must leave as if the message channel were idle. The slot side then
  // takes one message at a time, and core 5 books at several offsets from each take, so
  // that some bookings fall while the next message is chosen and copied.
  task automatic r27_fill_behind_message();
    dword_t victims [4];
    dword_t absent [3];
    int evicts_before, drains_before;
    longint held_at;
    slots.mode = 1;

    // four full sets of dirty lines
    for (int c = 0; c < 4; c++) begin
      for (int way = 0; way < 4; way++) begin
        dword_t d;
        d = dword_of(700 + 4 * c + way, 200 + c, way);
        make_resident(c, d);
        post_store(c, d, random64(), 8'hFF);
      end
      stores_done(c);
      victims[c] = dword_of(720 + c, 200 + c, 1);
    end
    for (int k = 0; k < 3; k++) absent[k] = dword_of(730 + k, 204 + k, k);
    wait_empty_buffer();
    edges(60);

    // stall the message channel, evict, and queue the drains behind the first EVICT
    watch_fills = 1'b1;
    slots.hold_messages = 1'b1;
    evicts_before = slots.evict_log.size();
    drains_before = slots.drain_messages.size();
    // spaced, so that the fill crossing always has room
    for (int c = 0; c < 4; c++) begin
      start_load(c, victims[c]);
      edges(8);
    end
    for (int k = 0; k < 2000 && evict_held_from < 0; k++) @(posedge clk_bank);
    if (evict_held_from < 0) fail("no EVICT reached the message register");
    post_store(4, absent[0], random64(), 8'h0F);
    post_store(4, absent[1], random64(), 8'hF0);
    post_store(3, absent[2], random64(), 8'h3C);
    held_at = now;

    // At most three lines per set, so core 5's misses evict nothing. Each load waits 100
    // edges after the answer before it, because the miss table entry stays taken until the
    // install, and the installs of cores 0 to 3 with their victims take port B for up to
    // about 60 edges. A miss that found the entry still taken would return to stage 1.
    threads++;
    fork
      begin
        for (int k = 0; k < 8; k++) begin
          start_load(5, dword_of(740 + k, 208 + k % 4, k % 4));
          finish_load(5);
          edges(100 + k % 5);
        end
        threads--;
      end
    join_none

    // The stall ends after 2000 edges at most, so that a fill held behind it is still
    // measured before the load watchdog stops the test.
    while (threads > 0 && now - held_at < 2000) @(posedge clk_bank);
    if (slots.evict_log.size() != evicts_before || slots.drain_messages.size() != drains_before)
      fail("a message crossed while the slot side took none");
    if (threads > 0) slots.hold_messages = 1'b0;
    join_threads();
    for (int c = 0; c < 4; c++) finish_load(c);
    for (int c = 3; c < 5; c++) stores_done(c);

    // one message at a time
    if (errors == 0 && slots.hold_messages) begin
      for (int round = 0; round < 6; round++) begin
        fork
          begin
            edges(3);
            @(negedge clk_bank);
            slots.messages_allowed = 1;
          end
        join_none
        edges(round);
        stepping = 1'b1;
        start_load(5, dword_of(760 + round, 212 + round % 4, round % 4));
        finish_load(5);
        stepping = 1'b0;
        edges(100);
      end
    end
    slots.hold_messages = 1'b0;

    // the rest of the held messages then leave
    for (int k = 0; k < 3000 && (slots.evict_log.size() < evicts_before + 4
                                 || slots.drain_messages.size() < drains_before + 3); k++)
      @(posedge clk_bank);
    if (slots.evict_log.size() < evicts_before + 4)
      fail($sformatf("%0d of 4 evictions sent after the stall ended", slots.evict_log.size() - evicts_before));
    if (slots.drain_messages.size() < drains_before + 3)
      fail($sformatf("%0d of 3 drains sent after the stall ended", slots.drain_messages.size() - drains_before));
    watch_fills = 1'b0;

    if (fills_behind_evict < 6)
      fail($sformatf("only %0d fill requests were booked behind a held EVICT", fills_behind_evict));
    if (errors == 0 && booked_in_copy == 0)
      fail($sformatf("no fill was booked within four edges after a message left (offsets %p)", step_offsets));
    $display("fill requests: %0d, take to fill crossing %0d..%0d edges, %0d booked behind a held EVICT (at most %0d edges), bound %0d",
             fill_requests, fill_edges_min, fill_edges_max, fills_behind_evict, fill_edges_behind_max,
             FILL_REQUEST_EDGES);
    $display("an EVICT waited in the message register for %0d edges", evict_held_edges);
    $display("bookings after a message left, in edges: %p, %0d of them while the next was chosen or copied",
             step_offsets, booked_in_copy);
  endtask

  // An install held back by its core's full eviction buffer must not hold back the DRAIN
  // copies of the message register. Core 3's first miss in a set of dirty lines leaves its
  // victim at the slot side, which holds evictions, and its second miss is a line with a
  // closed entry, so that install has an entry to merge and a dirty victim. Two DRAINs are
  // held on b2s meanwhile, and the second is copied while the install waits. Both must
  // leave the bank before the eviction is let go, and the install must then place its
  // victim.
  task automatic install_waits_behind_drain();
    slots.mode = 1;
    for (int round = 0; round < 2; round++) begin
      int set, evicts_before, core3_evicts;
      dword_t lines [4];
      dword_t first, second, drained [2];
      logic [63:0] data;
      bit left;

      // every way of the set dirty
      set = 150 + round;
      for (int k = 0; k < 4; k++) begin
        lines[k] = dword_of(700 + 8 * round + k, set, k % 4);
        make_resident(k, lines[k]);
        post_store(k, lines[k], random64(), 8'hFF);
        stores_done(k);
      end
      edges(60);

      // first miss, its victim held at the slot side
      slots.hold_evicts = 1'b1;
      evicts_before = slots.evict_log.size();
      first = dword_of(704 + 8 * round, set, 1);
      load(3, first, data);
      for (int k = 0; k < 3000 && slots.evict_log.size() == evicts_before; k++) @(posedge clk_bank);
      if (slots.evict_log.size() == evicts_before) fail($sformatf("core 3's miss in dirty set %0d evicted nothing", set));

      // second miss booked and held, and a closed entry of its line
      slots.hold_fills = 1'b1;
      second = dword_of(705 + 8 * round, set, 2);
      start_load(3, second);
      edges(20);
      post_store(4, second + 1, random64(), 8'h0F);
      stores_done(4);

      // one DRAIN held on b2s, the other behind it
      slots.hold_messages = 1'b1;
      slots.messages_allowed = 0;
      drained[0] = fresh_dword(160 + round);
      drained[1] = fresh_dword(170 + round);
      post_store(1, drained[0], random64(), 8'h0F);
      post_store(2, drained[1], random64(), 8'hF0);
      stores_done(1);
      stores_done(2);
      edges(200);
      if (!b2s_valid) fail("no message held on b2s before the install");

      // the install waits for core 3's eviction buffer, then b2s moves again
      slots.release_fill[int'(line_of(second))] = 1'b1;
      finish_load(3);
      edges(40);
      evicts_before = slots.evict_log.size();
      slots.hold_messages = 1'b0;
      left = 1'b0;
      for (int k = 0; k < 300 && !left; k++) begin
        @(posedge clk_bank);
        left = drains_of(drained[0]) > 0 && drains_of(drained[1]) > 0;
      end
      if (!left)
        fail($sformatf("DRAINs of lines %06h and %06h still in the bank 300 edges after b2s moved, while core 3's install waited",
                       line_of(drained[0]), line_of(drained[1])));

      // the eviction let go, the install must place its own dirty victim
      slots.hold_evicts = 1'b0;
      slots.hold_fills = 1'b0;
      core3_evicts = 0;
      for (int k = 0; k < 6000 && core3_evicts == 0; k++) begin
        @(posedge clk_bank);
        for (int i = evicts_before; i < slots.evict_log.size(); i++)
          core3_evicts += int'(slots.evict_log[i].core == 3'd3);
      end
      if (core3_evicts == 0) fail("core 3's second install placed no victim, so it never waited for its eviction buffer");
      load(5, second + 1, data);
      load(5, second, data);
      wait_empty_buffer();
    end
  endtask
