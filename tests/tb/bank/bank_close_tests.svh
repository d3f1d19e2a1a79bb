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
