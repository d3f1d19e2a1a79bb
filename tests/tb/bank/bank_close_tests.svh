  // An open entry waiting for its line's closed entry must not hold back the close of
  // another line's entry. Core 1's closed entry of an absent line waits for a drain slot,
  // core 2 opens a second entry of that line, and another core stores to a resident line,
  // whose entry must close after its idle cycles and drain on port B. Core 0 writes first,
  // then cores 3 to 5.
  task automatic close_behind_sibling();
    slots.mode = 1;
    for (int round = 0; round < 4; round++) begin
      dword_t absent_line, resident_line;
      int drains_before, writer;
      wait_empty_buffer();
      absent_line = fresh_dword(190 + round);
      resident_line = fresh_dword(194 + round, round);
      writer = round == 0 ? 0 : 2 + round;
      make_resident(0, resident_line);
      slots.hold_drains = 1'b1;
      post_store(1, absent_line, random64(), 8'h0F);
      stores_done(1);
      drains_before = drains_of(absent_line);
      for (int k = 0; k < 2000 && drains_of(absent_line) == drains_before; k++) @(posedge clk_bank);
      if (drains_of(absent_line) == drains_before) fail("partial entry of an absent line was not issued");
      post_store(2, absent_line, random64(), 8'hF0);
      stores_done(2);
      edges(80);
      post_store(writer, resident_line, random64(), 8'hFF);
      stores_done(writer);
      edges(100);
      if (occupancy != 2)
        fail($sformatf("core %0d's entry of resident line %06h still in the buffer 100 edges after its store (%0d entries in use, 2 expected)",
                       writer, line_of(resident_line), occupancy));
      slots.hold_drains = 1'b0;
      wait_empty_buffer();
    end
  endtask

  // Core 0's store waits behind core 1's closed entry of the same line while core 1 keeps
  // being refused. Core 1's shared entry of line x is closed and issued, core 0's reserved
  // entry is open on x behind it, and core 2 keeps the other shared entry open, so core 0's
  // next store is refused. Its mark must name core 1's closed entry, and core 1's urgent
  // places are then served in rotation although core 1 is refused at every turn. Once that
  // entry retires the mark must be sent again for core 0's own reserved entry. The wait
  // is checked against the specification's bound for this case, 359,741 ns.
  localparam int BEHIND_ENTRY_BOUND_NS = 359741;

  task automatic store_behind_refused_entry();
    dword_t x, y;
    longint refused_at, accepted_at;
    int previous, marks_before, refusals_before, drains_before, bound;
    bit named, resent, keep_going;
    slots.mode = 1;
    wait_empty_buffer();
    slots.hold_drains = 1'b1;
    x = fresh_dword(230);
    y = fresh_dword(231);

    // core 1: reserved entry on another line, then shared entry 6 on x
    post_store(1, fresh_dword(232), random64(), 8'h0F);
    stores_done(1);
    post_store(1, x, random64(), 8'h0F);
    stores_done(1);

    // core 2: reserved entry on another line, then shared entry 7, kept open by its stores
    post_store(2, fresh_dword(233), random64(), 8'h0F);
    stores_done(2);
    keep_going = 1'b1;
    threads++;
    fork
      begin
        dword_t z;
        z = fresh_dword(234);
        while (keep_going) begin
          post_store(2, z, random64(), 8'h0F);
          stores_done(2);
          edges(20);
        end
        threads--;
      end
    join_none

    // core 1's entry of x closes and is issued, then core 0 opens its reserved entry on x
    drains_before = drains_of(x);
    for (int k = 0; k < 3000 && drains_of(x) == drains_before; k++) @(posedge clk_bank);
    if (drains_of(x) == drains_before) fail("core 1's entry of the absent line was not issued");
    post_store(0, x, random64(), 8'hF0);
    stores_done(0);

    // core 0's store to another line is refused and marks core 1's closed entry
    marks_before = slots.urgent_log.size();
    previous = refusals[0];
    post_store(0, y, random64(), 8'hFF);
    wait_refusal(0, previous);
    refused_at = now;

    // core 1 is refused again and again, four stores queued at a time
    refusals_before = refusals[1];
    threads++;
    fork
      begin
        while (keep_going) begin
          if (posted_count[1] + queue_count[1] < SQ_DEPTH)
            post_store(1, fresh_dword(235 + $urandom_range(3)), random64(), 8'h0F);
          @(posedge clk_bank);
        end
        threads--;
      end
    join_none
    edges(200);
    slots.hold_drains = 1'b0;

    bound = BEHIND_ENTRY_BOUND_NS * 3 / 40;
    for (int k = 0; k < bound && (posted_count[0] > 0 || queue_count[0] > 0); k++) @(posedge clk_bank);
    accepted_at = now;
    keep_going = 1'b0;
    join_threads();

    named = 1'b0;
    resent = 1'b0;
    for (int i = marks_before; i < slots.urgent_log.size(); i++) begin
      if (named && slots.urgent_log[i].core == 3'd0 && !slots.urgent_log[i].shared && slots.urgent_log[i].entry == 3'd0)
        resent = 1'b1;
      if (slots.urgent_log[i].core == 3'd1 && slots.urgent_log[i].shared && slots.urgent_log[i].entry == 3'(NCORE))
        named = 1'b1;
    end
    if (!named) fail("core 0's refusal sent no mark for core 1's closed entry of the line");
    else if (!resent) fail("no mark for core 0's reserved entry after core 1's closed entry retired");
    if (posted_count[0] > 0 || queue_count[0] > 0)
      fail($sformatf("core 0's store behind core 1's closed entry not accepted within %0d edges of its refusal",
                     bound));
    if (refusals[1] - refusals_before < 4)
      fail($sformatf("core 1 was refused only %0d times while core 0 waited", refusals[1] - refusals_before));
    $display("store behind another core's closed entry: accepted %0d edges (%0d ns) after its refusal, core 1 refused %0d times meanwhile, bound %0d edges (%0d ns)",
             accepted_at - refused_at, (accepted_at - refused_at) * 40 / 3, refusals[1] - refusals_before,
             bound, BEHIND_ENTRY_BOUND_NS);
    for (int c = 0; c < 3; c++) stores_done(c);
  endtask

  // Core 0's reserved entry is open on line x behind core 1's closed shared entry of x, and
  // core 1's other shared entry is closed on line z. Core 0's mark is sent while neither
  // shared entry holds core 1's shared place, so it names the entry of x, and when the DRAIN
  // of z takes the place first the mark must be sent again naming the entry of z. A fill of
  // x held at the slot side keeps the entry of x from being issued, and a DRAIN of core 3
  // held on b2s keeps the others back until core 0 has been refused.
  task automatic urgent_shared_place();
    dword_t held, a, x, z, y;
    int previous, marks_before, first_mark, second_mark;
    slots.mode = 1;
    wait_empty_buffer();
    held = fresh_dword(240);
    a = fresh_dword(241);
    x = fresh_dword(242);
    z = fresh_dword(243);
    y = fresh_dword(244);

    // core 3's DRAIN held on b2s
    slots.hold_messages = 1'b1;
    slots.messages_allowed = 0;
    post_store(3, held, random64(), 8'h0F);
    stores_done(3);
    edges(120);
    if (!b2s_valid) fail("core 3's DRAIN is not held on b2s");

    // core 1: reserved entry on a, shared entries on x and z, and a fill of x held
    post_store(1, a, random64(), 8'h0F);
    post_store(1, x, random64(), 8'h0F);
    post_store(1, z, random64(), 8'h0F);
    stores_done(1);
    slots.hold_fills = 1'b1;
    start_load(2, x);
    edges(150);

    // core 0 opens its reserved entry on x behind core 1's entry, then is refused
    post_store(0, x, random64(), 8'hF0);
    stores_done(0);
    previous = refusals[0];
    marks_before = slots.urgent_log.size();
    post_store(0, y, random64(), 8'hFF);
    wait_refusal(0, previous);
    slots.hold_messages = 1'b0;
    for (int k = 0; k < 400 && drains_of(z) == 0; k++) @(posedge clk_bank);
    edges(40);

    first_mark = -1;
    second_mark = -1;
    for (int i = marks_before; i < slots.urgent_log.size(); i++) begin
      if (slots.urgent_log[i].core == 3'd1 && slots.urgent_log[i].shared) begin
        if (first_mark < 0 && slots.urgent_log[i].entry == 3'(NCORE)) first_mark = i;
        if (first_mark >= 0 && second_mark < 0 && slots.urgent_log[i].entry == 3'(NCORE + 1)) second_mark = i;
      end
    end
    if (drains_of(z) == 0) fail("core 1's DRAIN of z did not leave the bank");
    if (first_mark < 0) fail("core 0's refusal sent no mark for core 1's closed entry of x");
    else if (second_mark < 0)
      fail("no mark for core 1's entry of z after its DRAIN took core 1's shared place");

    slots.hold_fills = 1'b0;
    finish_load(2);
    for (int c = 0; c < 4; c++) stores_done(c);
  endtask
