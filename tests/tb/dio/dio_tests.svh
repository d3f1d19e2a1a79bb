  function automatic logic [15:0] word_of(int line, logic [15:0] low);
    return (line < 32) ? low : low + 16'h4;
  endfunction

  function automatic logic [31:0] bit_of(int line);
    return 32'h1 << (line % 32);
  endfunction

  // read IN every cycle until line shows level, and return the edge of the first read that
  // shows it, or -1 after limit reads
  task automatic wait_in(int line, logic level, int limit, output int seen_at);
    logic [31:0] word;
    seen_at = -1;
    for (int i = 0; i < limit; i++) begin
      read_reg(word_of(line, IN_LOW), word);
      if (word[line % 32] == level) begin
        seen_at = cycle;
        return;
      end
    end
  endtask

  // drive a pad level from outside at a point inside the current cycle, and return the edge
  // that samples it first
  task automatic drive_between_edges(int line, logic level, realtime after_edge, output int sampled_at);
    @(posedge clk_core);
    #(after_edge);
    pins.drive(line, level);
    sampled_at = cycle + 1;
  endtask

  // reset values and the holes of the window
  task automatic test_reset_values();
    logic [15:0] holes [$];
    expect_reg("reset", IN_LOW, 32'h0, "IN low with every line low");
    expect_reg("reset", IN_HIGH, 32'h0, "IN high with every line low");
    expect_reg("reset", OUT_LOW, 32'h0, "OUT low");
    expect_reg("reset", OUT_HIGH, 32'h0, "OUT high");
    expect_reg("reset", DIR_LOW, 32'h0, "DIR low");
    expect_reg("reset", DIR_HIGH, 32'h0, "DIR high");
    expect_reg("reset", FILTER, (plant == "expect_filter_reset") ? 32'h1 : 32'h0, "FILTER");
    expect_reg("reset", RISE_LOW, 32'h0, "RISE low");
    expect_reg("reset", RISE_HIGH, 32'h0, "RISE high");
    expect_reg("reset", FALL_LOW, 32'h0, "FALL low");
    expect_reg("reset", FALL_HIGH, 32'h0, "FALL high");
    expect_reg("reset", EDGE_LOW, 32'h0, "EDGE low");
    expect_reg("reset", EDGE_HIGH, 32'h0, "EDGE high");
    for (int k = 0; k < 8; k++)
      expect_reg("reset", ROUTE + 16'(4 * k), ROUTE_RESET, $sformatf("ROUTE %0d", k));
    expect_equal("reset", line_oe, 64'h0, "line_oe after reset");
    expect_equal("reset", core_irq, 6'h0, "core_irq after reset");

    // every offset that the table leaves out answers a bus error, reads and writes alike
    holes = '{(plant == "expect_hole_open") ? 16'h28 : 16'h2C, 16'h48, 16'h4C, 16'h50, 16'h54, 16'h58,
              16'h5C, 16'h80, 16'h84, 16'hFC, 16'h100, 16'h400, 16'h1000, 16'h8000, 16'hFFFC};
    foreach (holes[i]) begin
      access(1'b0, holes[i], 32'h0, 4'hF);
      if (!last_error) fail("bus_error", $sformatf("read of hole 0x%04h answered without error", holes[i]));
      access(1'b1, holes[i], 32'hFFFF_FFFF, 4'hF);
      if (!last_error) fail("bus_error", $sformatf("write of hole 0x%04h answered without error", holes[i]));
    end
    expect_reg("reset", OUT_LOW, 32'h0, "OUT low after writes to the holes");
    expect_reg("reset", DIR_LOW, 32'h0, "DIR low after writes to the holes");
  endtask

  // read and write of every RW register, with byte enables
  task automatic test_rw();
    logic [15:0] registers [$];
    logic [31:0] patterns [$];
    registers = '{OUT_LOW, OUT_HIGH, DIR_LOW, DIR_HIGH, RISE_LOW, RISE_HIGH, FALL_LOW, FALL_HIGH,
                  ROUTE, ROUTE + 16'h4, ROUTE + 16'h8, ROUTE + 16'hC, ROUTE + 16'h10,
                  ROUTE + 16'h14, ROUTE + 16'h18, ROUTE + 16'h1C};
    patterns = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0123_4567, 32'h8000_0001};
    foreach (registers[r]) begin
      foreach (patterns[p]) begin
        write_reg(registers[r], patterns[p]);
        expect_reg("rw", registers[r], patterns[p], $sformatf("0x%02h after writing 0x%08h", registers[r], patterns[p]));
      end
      for (int b = 0; b < 32; b++) begin
        write_reg(registers[r], 32'h1 << b);
        expect_reg("rw", registers[r], 32'h1 << b, $sformatf("0x%02h walking one %0d", registers[r], b));
      end

      // byte enables
      write_reg(registers[r], 32'hFFFF_FFFF);
      for (int be = 0; be < 16; be++) begin
        logic [31:0] want;
        write_reg(registers[r], 32'hFFFF_FFFF);
        write_reg(registers[r], 32'h0, 4'(be));
        want = (plant == "expect_be_ignored") ? 32'h0 : ~byte_mask(4'(be));
        expect_reg("rw", registers[r], want, $sformatf("0x%02h after a zero write with byte enables %04b",
                                                        registers[r], 4'(be)));
      end
      write_reg(registers[r], (registers[r] >= ROUTE) ? ROUTE_RESET : 32'h0);
    end

    // the two words are independent
    write_reg(OUT_LOW, 32'h1234_5678);
    write_reg(OUT_HIGH, 32'h9ABC_DEF0);
    expect_reg("rw", OUT_LOW, 32'h1234_5678, "OUT low beside a high write");
    write_reg(DIR_HIGH, 32'hFFFF_0000);
    expect_reg("rw", DIR_LOW, 32'h0, "DIR low beside a high write");

    // FILTER keeps [7:0]
    write_reg(FILTER, 32'hFFFF_FFFF);
    expect_reg("rw", FILTER, 32'h0000_00FF, "FILTER after writing ones");
    write_reg(FILTER, 32'h0000_0000, 4'b1110);
    expect_reg("rw", FILTER, 32'h0000_00FF, "FILTER after a write without byte 0");
    write_reg(FILTER, 32'h0000_0042, 4'b0001);
    expect_reg("rw", FILTER, 32'h0000_0042, "FILTER after a byte 0 write");
    write_reg(FILTER, 32'h0);

    // IN, SET and CLEAR
    write64(DIR_LOW, 64'h0);
    idle(IN_DELAY);
    write_reg(IN_LOW, 32'hFFFF_FFFF);
    write_reg(IN_HIGH, 32'hFFFF_FFFF);
    expect_reg("rw", IN_LOW, 32'h0, "IN low after a write");
    expect_reg("rw", IN_HIGH, 32'h0, "IN high after a write");
    write_reg(OUT_LOW, 32'hF0F0_F0F0);
    expect_reg("rw", SET_LOW, 32'h0, "SET low read");
    expect_reg("rw", CLEAR_LOW, 32'h0, "CLEAR low read");
    expect_reg("rw", SET_HIGH, 32'h0, "SET high read");
    expect_reg("rw", CLEAR_HIGH, 32'h0, "CLEAR high read");
  endtask

  // SET and CLEAR against OUT
  task automatic test_set_clear();
    logic [63:0] out;
    write64(DIR_LOW, 64'hFFFF_FFFF_FFFF_FFFF);
    write64(OUT_LOW, 64'h0);

    out = 64'h0;
    for (int i = 0; i < 40; i++) begin
      logic [31:0] data;
      logic [3:0]  be;
      bit          high, set;
      data = rand32() & rand32();
      be   = chance(70) ? 4'hF : 4'(rand32());
      high = chance(50);
      set  = chance(50);
      write_reg(set ? (high ? SET_HIGH : SET_LOW) : (high ? CLEAR_HIGH : CLEAR_LOW), data, be);
      if (plant != "expect_set_as_write") data &= byte_mask(be);
      if (set) out |= high ? {data, 32'h0} : {32'h0, data};
      else out &= ~(high ? {data, 32'h0} : {32'h0, data});
      expect_reg("set_clear", high ? OUT_HIGH : OUT_LOW, high ? out[63:32] : out[31:0],
                 $sformatf("OUT after %s 0x%08h be %04b", set ? "SET" : "CLEAR", data, be));
      expect_equal("set_clear", line_out, out, "line_out");
    end

    // one line set and cleared in consecutive accesses, both orders, every line
    for (int n = 0; n < LINES; n++) begin
      write_reg(word_of(n, SET_LOW), bit_of(n));
      expect_equal("set_clear", pins.level(n), 1'b1, $sformatf("pad %0d between SET and CLEAR", n));
      write_reg(word_of(n, CLEAR_LOW), bit_of(n));
      expect_equal("set_clear", pins.level(n), 1'b0, $sformatf("pad %0d after SET then CLEAR", n));
      write_reg(word_of(n, CLEAR_LOW), bit_of(n));
      write_reg(word_of(n, SET_LOW), bit_of(n));
      expect_equal("set_clear", pins.level(n), 1'b1, $sformatf("pad %0d after CLEAR then SET", n));
    end
    expect_equal("set_clear", line_out, 64'hFFFF_FFFF_FFFF_FFFF, "line_out after every line was set");

    // SET and CLEAR leave other lines alone, and zero bits do nothing
    write64(OUT_LOW, 64'h0F0F_0F0F_0F0F_0F0F);
    write_reg(SET_LOW, 32'h0);
    write_reg(CLEAR_HIGH, 32'h0);
    expect_equal("set_clear", line_out, 64'h0F0F_0F0F_0F0F_0F0F, "line_out after zero SET and CLEAR");
    write_reg(SET_LOW, 32'hFFFF_FFFF, 4'h0);
    write_reg(CLEAR_HIGH, 32'hFFFF_FFFF, 4'h0);
    expect_equal("set_clear", line_out, 64'h0F0F_0F0F_0F0F_0F0F, "line_out after SET and CLEAR without byte enables");

    // OUT written, then SET and CLEAR in the next cycles
    write_reg(OUT_LOW, 32'h0000_00FF);
    write_reg(SET_LOW, 32'h0000_FF00);
    write_reg(CLEAR_LOW, 32'h0000_000F);
    expect_reg("set_clear", OUT_LOW, 32'h0000_FFF0, "OUT after OUT, SET and CLEAR back to back");
    write64(DIR_LOW, 64'h0);
  endtask

  // outputs, directions and the pad
  task automatic test_outputs();
    int seen_at, sampled_at;

    // a write changes line_out and line_oe at the edge that ends it
    write_reg(OUT_LOW, 32'hDEAD_BEEF);
    expect_equal("outputs", line_oe, 64'h0, "line_oe before any DIR write");
    write_reg(DIR_LOW, 32'hFFFF_0000);
    expect_equal("outputs", line_oe, 64'h0000_0000_FFFF_0000, "line_oe after DIR low");
    expect_equal("outputs", line_out[31:16], 16'hDEAD, "line_out of the driven lines");
    write_reg(DIR_HIGH, 32'h8000_0001);
    expect_equal("outputs", line_oe, 64'h8000_0001_FFFF_0000, "line_oe after DIR high");
    write_reg(OUT_HIGH, 32'h8000_0000);
    expect_equal("outputs", pins.dio_levels(), 64'h8000_0000_DEAD_0000, "pad levels driven by the DIO");

    // a driven line loops back into IN through the synchronizer
    write_reg(OUT_LOW, 32'h0);
    idle(IN_DELAY + 1);
    write_reg(SET_LOW, 32'h0001_0000);
    sampled_at = cycle + 1;
    wait_in(16, 1'b1, 8, seen_at);
    if (seen_at < 0) fail("outputs", "a driven line never showed its level in IN");
    else expect_cycles("outputs", seen_at - sampled_at, IN_DELAY, "cycles from SET to IN of a driven line");

    // a line is driven from outside only while DIR is 0, so no fight is seen
    pins.drive(3, 1'b1);
    idle(2);
    pins.release_line(3);
    write_reg(DIR_LOW, 32'h0000_0008);
    write_reg(DIR_LOW, 32'h0);
    pins.drive(3, 1'b0);
    idle(2);
    if (pins.conflicts != 0) fail("pins_conflict", $sformatf("fight reported on a clean handover: %s", pins.conflict_log[0]));

    // a fight must be reported exactly once
    write_reg(DIR_LOW, 32'h0000_0008);
    idle(3);
    pins.release_line(3);
    if (pins.conflicts != 1) fail("pins_conflict", $sformatf("a fight on line 3 was reported %0d times, expected once", pins.conflicts));

    write64(DIR_LOW, 64'h0);
    write64(OUT_LOW, 64'h0);
    idle(2);
    pins.conflicts = 0;
  endtask

  // exact cycles from a pad change to IN with FILTER = 0, each line, both levels, at points
  // spread over the cycle
  task automatic test_sync_delay();
    int seen_at, sampled_at, want;
    want = (plant == "expect_sync") ? IN_DELAY - 1 : IN_DELAY;
    for (int n = 0; n < LINES; n++) begin
      for (int level = 1; level >= 0; level--) begin
        drive_between_edges(n, 1'(level), 1.0 + real'((n * 7 + level * 5) % 18), sampled_at);
        wait_in(n, 1'(level), 8, seen_at);
        if (seen_at < 0) fail("sync", $sformatf("line %0d never showed %0d in IN", n, level));
        else expect_cycles("sync", seen_at - sampled_at, want, $sformatf("cycles from pad to IN, line %0d level %0d", n, level));
      end
    end

    // every line at once
    drive_between_edges(0, 1'b0, 4.0, sampled_at);
    pins.drive_all('1, 64'hFFFF_FFFF_FFFF_FFFF);
    wait_in(63, 1'b1, 8, seen_at);
    if (seen_at < 0) fail("sync", "line 63 never showed 1 in IN");
    else expect_cycles("sync", seen_at - sampled_at, want, "cycles from pad to IN, every line");
    expect_reg("sync", IN_LOW, 32'hFFFF_FFFF, "IN low with every line high");
    pins.drive_all('1, '0);
    idle(4);
  endtask

  // FILTER = N takes a level after N + 1 samples at the synchronizer output, so a pulse of N
  // samples is the longest that must never reach IN
  task automatic test_filter();
    int filters [$];
    real phases [$];
    filters = '{1, 2, 3, 5, 8, 17, 255};
    phases = '{0.1, 5.0, 13.0, 19.9};
    write64(RISE_LOW, 64'hFFFF_FFFF_FFFF_FFFF);
    write64(FALL_LOW, 64'hFFFF_FFFF_FFFF_FFFF);

    foreach (filters[f]) begin
      int filter, line, seen_at, sampled_at;
      logic [63:0] edges;
      filter = filters[f];
      line = (f * 13 + 5) % LINES;
      write_reg(FILTER, 32'(filter));

      // a pulse of filter samples
      @(posedge clk_core);
      #7.0;
      pins.glitch(line, real'(filter) * PERIOD);
      idle(filter + 6);
      read64(EDGE_LOW, edges);
      expect_equal("filter", edges[line], 1'b0, $sformatf("EDGE after a %0d sample pulse with FILTER %0d", filter, filter));
      expect_reg("filter", word_of(line, IN_LOW), 32'h0, $sformatf("IN after a %0d sample pulse with FILTER %0d", filter, filter));

      // a bouncing level, each run one sample short
      for (int b = 0; b < 3; b++) begin
        @(posedge clk_core);
        #7.0;
        pins.drive(line, 1'b1);
        #(real'(filter) * PERIOD);
        pins.drive(line, 1'b0);
        #(PERIOD);
      end
      idle(filter + 6);
      read64(EDGE_LOW, edges);
      expect_equal("filter", edges[line], 1'b0, $sformatf("EDGE after a bouncing line with FILTER %0d", filter));

      // a level of filter + 1 samples is taken, filter cycles after an unfiltered one
      @(posedge clk_core);
      #7.0;
      sampled_at = cycle + 1;
      pins.drive(line, 1'b1);
      #(real'(filter + 1) * PERIOD - 4.0);
      pins.drive(line, 1'b0);
      wait_in(line, 1'b1, filter + 8, seen_at);
      if (seen_at < 0) fail("filter", $sformatf("a %0d sample level never reached IN with FILTER %0d", filter + 1, filter));
      else expect_cycles("filter", seen_at - sampled_at, IN_DELAY + filter,
                        $sformatf("cycles from pad to IN with FILTER %0d", filter));
      wait_in(line, 1'b0, filter + 8, seen_at);
      read64(EDGE_LOW, edges);
      expect_equal("filter", edges[line], 1'b1, $sformatf("EDGE after a %0d sample level with FILTER %0d", filter + 1, filter));
      write64(EDGE_LOW, 64'hFFFF_FFFF_FFFF_FFFF);

      // the interface's bounds in ns, at phases from just after an edge to just before one
      foreach (phases[p]) begin
        if (filter >= 2) begin
          @(posedge clk_core);
          #(phases[p]);
          pins.glitch(line, real'(filter - 1) * PERIOD);
          idle(filter + 6);
          expect_reg("filter", word_of(line, EDGE_LOW), 32'h0,
                     $sformatf("EDGE after a pulse of %0d ns at %.1f ns with FILTER %0d", (filter - 1) * 20, phases[p], filter));
        end
        @(posedge clk_core);
        #(phases[p]);
        pins.glitch(line, real'(filter + 2) * PERIOD);
        idle(filter + 6);
        expect_reg("filter", word_of(line, EDGE_LOW), bit_of(line),
                   $sformatf("EDGE after a pulse of %0d ns at %.1f ns with FILTER %0d", (filter + 2) * 20, phases[p], filter));
        write64(EDGE_LOW, 64'hFFFF_FFFF_FFFF_FFFF);
      end
    end

    // FILTER = 0 passes a single sample to IN for one cycle
    begin
      logic [31:0] word;
      int sampled_at;
      write_reg(FILTER, 32'h0);
      @(posedge clk_core);
      #7.0;
      sampled_at = cycle + 1;
      pins.glitch(9, PERIOD - 4.0);
      repeat (IN_DELAY - 1) read_reg(IN_LOW, word);
      expect_reg("filter", IN_LOW, bit_of(9), "IN in the one cycle of a one sample pulse with FILTER 0");
      expect_reg("filter", IN_LOW, 32'h0, "IN a cycle after a one sample pulse with FILTER 0");
      expect_reg("filter", EDGE_LOW, bit_of(9), "EDGE after a one sample pulse with FILTER 0");
    end
    write64(EDGE_LOW, 64'hFFFF_FFFF_FFFF_FFFF);
    write64(RISE_LOW, 64'h0);
    write64(FALL_LOW, 64'h0);
  endtask

  // rising and falling edges, their enables and W1C
  task automatic test_edges();
    logic [63:0] rise, fall, want;
    rise = 64'h00FF_00FF_0F0F_3333;
    fall = 64'h0F0F_00FF_00FF_5555;
    write64(RISE_LOW, rise);
    write64(FALL_LOW, fall);

    // rising
    pins.drive_all('1, 64'hFFFF_FFFF_FFFF_FFFF);
    idle(IN_DELAY + 1);
    want = (plant == "expect_swap_edges") ? fall : rise;
    expect_reg("edges", EDGE_LOW, want[31:0], "EDGE low after every line rose");
    expect_reg("edges", EDGE_HIGH, want[63:32], "EDGE high after every line rose");

    // W1C of zero bits, without byte enables, then of one byte
    write64(EDGE_LOW, 64'h0);
    write_reg(EDGE_LOW, 32'hFFFF_FFFF, 4'h0);
    expect_reg("edges", EDGE_LOW, rise[31:0], "EDGE low after W1C of nothing");
    write_reg(EDGE_LOW, 32'hFFFF_FFFF, 4'b0010);
    want = rise & ~64'h0000_0000_0000_FF00;
    expect_reg("edges", EDGE_LOW, want[31:0], "EDGE low after W1C of byte 1");
    write_reg(EDGE_HIGH, 32'h0001_0000);
    want &= ~64'h0001_0000_0000_0000;
    expect_reg("edges", EDGE_HIGH, want[63:32], "EDGE high after W1C of line 48");
    write64(EDGE_LOW, 64'hFFFF_FFFF_FFFF_FFFF);
    expect_reg("edges", EDGE_LOW, 32'h0, "EDGE low after W1C of every line");

    // falling
    pins.drive_all('1, '0);
    idle(IN_DELAY + 1);
    expect_reg("edges", EDGE_LOW, fall[31:0], "EDGE low after every line fell");
    expect_reg("edges", EDGE_HIGH, fall[63:32], "EDGE high after every line fell");
    write64(EDGE_LOW, 64'hFFFF_FFFF_FFFF_FFFF);

    // no enable, no edge
    write64(RISE_LOW, 64'h0);
    write64(FALL_LOW, 64'h0);
    pins.drive_all('1, 64'hFFFF_FFFF_FFFF_FFFF);
    idle(IN_DELAY + 1);
    pins.drive_all('1, '0);
    idle(IN_DELAY + 1);
    expect_reg("edges", EDGE_LOW, 32'h0, "EDGE low with no enable");
    expect_reg("edges", EDGE_HIGH, 32'h0, "EDGE high with no enable");

    // a seen edge stays after its enable is cleared
    write_reg(RISE_LOW, 32'h1);
    pins.drive(0, 1'b1);
    idle(IN_DELAY + 1);
    write_reg(RISE_LOW, 32'h0);
    expect_reg("edges", EDGE_LOW, 32'h1, "EDGE after its enable was cleared");
    write_reg(EDGE_LOW, 32'h1);
    pins.drive(0, 1'b0);
    idle(4);
  endtask

  // an edge taken in the cycle of the W1C write of its own bit. the neighbour line's bit is
  // cleared by the same write and takes no edge
  task automatic test_edge_race();
    write64(RISE_LOW, 64'hFFFF_FFFF_FFFF_FFFF);
    write64(FALL_LOW, 64'hFFFF_FFFF_FFFF_FFFF);
    for (int n = 0; n < LINES; n += 7) begin
      for (int delay = -2; delay <= 2; delay++) begin
        int          sampled_at, neighbour;
        logic        want;
        logic [31:0] word;
        neighbour = n ^ 1;

        // both bits set by earlier edges, then line n changes again so that its edge is taken
        // at sampled_at + IN_DELAY - 1, and the W1C ends delay edges after that
        pins.drive(n, !pins.level(n));
        pins.drive(neighbour, !pins.level(neighbour));
        idle(IN_DELAY + 1);
        drive_between_edges(n, !pins.level(n), 6.0, sampled_at);
        repeat (IN_DELAY - 1 + delay) @(posedge clk_core);
        write_reg(word_of(n, EDGE_LOW), bit_of(n) | bit_of(neighbour));
        want = (delay <= 0) ? 1'b1 : 1'b0;
        if (plant == "expect_clear_wins" && delay == 0) want = 1'b0;
        idle(IN_DELAY);
        read_reg(word_of(n, EDGE_LOW), word);
        expect_equal("edge_race", word[n % 32], want,
                     $sformatf("EDGE of line %0d, W1C %0d cycles after the edge is taken", n, delay));
        expect_equal("edge_race", word[neighbour % 32], 1'b0,
                     $sformatf("EDGE of line %0d cleared beside the edge of line %0d", neighbour, n));
        write64(EDGE_LOW, 64'hFFFF_FFFF_FFFF_FFFF);
      end
    end
    write64(RISE_LOW, 64'h0);
    write64(FALL_LOW, 64'h0);
  endtask

  function automatic logic [5:0] irq_of(int core);
    if (plant == "expect_route_shift") core++;
    return (core < 6) ? 6'(1 << core) : 6'h0;
  endfunction

  function automatic logic [31:0] route_word(int line, int core);
    logic [31:0] word;
    word = 32'hFFFF_FFFF;
    word[4 * (line % 8) +: 4] = 4'(core);
    return word;
  endfunction

  // each line routed to each core and to none. the interrupt is registered, so it follows a
  // ROUTE or EDGE write one edge after the edge that ends the access
  task automatic test_route();
    write64(RISE_LOW, 64'hFFFF_FFFF_FFFF_FFFF);
    for (int n = 0; n < LINES; n++) begin
      logic [15:0] route;
      logic [5:0]  previous;
      int          sampled_at;
      route = ROUTE + 16'(4 * (n / 8));

      // EDGE with IN, and meip one edge later
      write_reg(route, route_word(n, n % 6));
      drive_between_edges(n, 1'b1, 6.0, sampled_at);
      for (int i = 0; i <= IN_DELAY; i++) begin
        logic [31:0] word;
        read_reg(word_of(n, EDGE_LOW), word);
        expect_equal("route", word[n % 32], i == IN_DELAY, $sformatf("EDGE of line %0d read %0d cycles after sampling", n, i));
        expect_equal("route", core_irq, (i == IN_DELAY) ? irq_of(n % 6) : 6'h0,
                     $sformatf("core_irq %0d edges after line %0d is sampled", i, n));
      end

      // every ROUTE value
      previous = irq_of(n % 6);
      for (int core = 0; core < 16; core++) begin
        write_reg(route, route_word(n, core));
        expect_equal("route", core_irq, previous, $sformatf("core_irq at the edge of the ROUTE write, line %0d to %0d", n, core));
        idle(1);
        expect_equal("route", core_irq, irq_of(core), $sformatf("core_irq with line %0d routed to %0d", n, core));
        previous = irq_of(core);
      end
      write_reg(route, route_word(n, 2));
      idle(1);
      write_reg(word_of(n, EDGE_LOW), bit_of(n));
      expect_equal("route", core_irq, irq_of(2), $sformatf("core_irq at the edge of the W1C of line %0d", n));
      idle(1);
      expect_equal("route", core_irq, 6'h0, $sformatf("core_irq after W1C of line %0d", n));
      write_reg(route, 32'hFFFF_FFFF);
      pins.drive(n, 1'b0);
      idle(IN_DELAY + 1);
    end

    // byte writes of ROUTE with every EDGE bit set
    pins.drive_all('1, 64'hFFFF_FFFF_FFFF_FFFF);
    idle(IN_DELAY + 1);
    for (int k = 0; k < 8; k++) begin
      write_reg(ROUTE + 16'(4 * k), 32'hFFFF_FFFF);
      for (int b = 0; b < 4; b++) begin
        write_reg(ROUTE + 16'(4 * k), 32'h4444_4444, 4'(1 << b));
        idle(1);
        expect_equal("route", core_irq, irq_of(4), $sformatf("core_irq after ROUTE %0d byte %0d to core 4", k, b));
        write_reg(ROUTE + 16'(4 * k), 32'h0000_00F1 << (8 * b), 4'(1 << b));
        idle(1);
        expect_equal("route", core_irq, irq_of(1), $sformatf("core_irq after ROUTE %0d byte %0d to cores 1 and none", k, b));
        write_reg(ROUTE + 16'(4 * k), 32'hFFFF_FFFF);
      end
    end
    write64(EDGE_LOW, 64'hFFFF_FFFF_FFFF_FFFF);
    pins.drive_all('1, '0);
    idle(IN_DELAY + 1);

    // several lines to one core, the level holds until the last is cleared
    write_reg(ROUTE, 32'hFFF3_FF3F);
    write_reg(ROUTE + 16'h1C, 32'h3FFF_FFFF);
    pins.drive(1, 1'b1);
    pins.drive(4, 1'b1);
    pins.drive(63, 1'b1);
    idle(IN_DELAY + 2);
    expect_equal("route", core_irq, 6'b001000, "core_irq with three lines on core 3");
    write_reg(EDGE_LOW, 32'h12);
    idle(1);
    expect_equal("route", core_irq, 6'b001000, "core_irq with line 63 left on core 3");
    write_reg(EDGE_HIGH, 32'h8000_0000);
    idle(1);
    expect_equal("route", core_irq, 6'b000000, "core_irq with every line cleared");

    // every core at once, and EDGE still polled on lines routed to none
    for (int k = 0; k < 8; k++) write_reg(ROUTE + 16'(4 * k), (k % 2 == 0) ? 32'hFE76_5432 : 32'h10FF_FF98);
    pins.drive_all('1, '0);
    idle(IN_DELAY + 1);
    write64(EDGE_LOW, 64'hFFFF_FFFF_FFFF_FFFF);
    pins.drive_all('1, 64'hFFFF_FFFF_FFFF_FFFF);
    idle(IN_DELAY + 2);
    expect_equal("route", core_irq, 6'h3F, "core_irq with every line high");
    expect_reg("route", EDGE_LOW, 32'hFFFF_FFFF, "EDGE low with every line high");
    expect_reg("route", EDGE_HIGH, 32'hFFFF_FFFF, "EDGE high with every line high");
    write64(EDGE_LOW, 64'hFFFF_FFFF_FFFF_FFFF);
    write64(RISE_LOW, 64'h0);
    for (int k = 0; k < 8; k++) write_reg(ROUTE + 16'(4 * k), ROUTE_RESET);
    pins.drive_all('1, '0);
    idle(IN_DELAY + 1);
  endtask

  // a pad change placed m cycles ahead without blocking, 6 ns after an edge, so the edge
  // sampled_at takes it first
  task automatic edge_later(int line, logic level, int m, output int sampled_at);
    @(posedge clk_core);
    #0.5;
    sampled_at = cycle + m + 1;
    pins.edge_after(line, level, real'(m) * PERIOD + 5.5);
  endtask

  // requests that meet in one cycle or in consecutive ones
  task automatic test_meet();
    logic [31:0] word;

    // an enable written in the cycle that the edge is taken is not yet in force, and one
    // cleared in that cycle still is
    for (int fall = 0; fall < 2; fall++) begin
      for (int delay = -1; delay <= 1; delay++) begin
        for (int clear = 0; clear < 2; clear++) begin
          int sampled_at;
          logic want;
          logic [15:0] enable;
          enable = fall ? FALL_HIGH : RISE_HIGH;
          if (fall) begin
            pins.drive(52, 1'b1);
            idle(IN_DELAY + 1);
          end
          write_reg(enable, clear ? bit_of(52) : 32'h0);
          write_reg(EDGE_HIGH, bit_of(52));
          drive_between_edges(52, fall ? 1'b0 : 1'b1, 6.0, sampled_at);
          repeat (IN_DELAY - 1 + delay) @(posedge clk_core);
          write_reg(enable, clear ? 32'h0 : bit_of(52));
          idle(IN_DELAY);
          read_reg(EDGE_HIGH, word);
          want = (delay < 0) ? !clear : clear;
          if (plant == "expect_enable_new" && delay == 0) want = !clear;
          expect_equal("meet", word[20], want, $sformatf("EDGE with %s %s %0d cycles after the edge is taken",
                                                         fall ? "FALL" : "RISE", clear ? "cleared" : "set", delay));
          write_reg(enable, 32'h0);
          write_reg(EDGE_HIGH, bit_of(52));
          pins.drive(52, 1'b0);
          idle(IN_DELAY + 1);
        end
      end
    end

    // FILTER rewritten from 10 to 2 around the edge at which a level reaches the synchronizer
    // output (sampled_at + 1). the level keeps the FILTER of the cycle that ends at that edge
    for (int delay = -1; delay <= 4; delay++) begin
      int sampled_at, seen_at, want;
      write_reg(FILTER, 32'd10);
      edge_later(21, 1'b1, 2, sampled_at);
      repeat (delay + 2) @(posedge clk_core);
      write_reg(FILTER, 32'd2);
      want = (delay <= 0 || plant == "expect_filter_new") ? 2 : 10;
      wait_in(21, 1'b1, 20, seen_at);
      if (seen_at < 0) fail("meet", "line 21 never showed 1 in IN");
      else expect_cycles("meet", seen_at - sampled_at, IN_DELAY + want,
                   $sformatf("cycles to IN with FILTER written from 10 to 2 at the edge %0d after sampling", delay));
      write_reg(FILTER, 32'd0);
      pins.drive(21, 1'b0);
      idle(IN_DELAY + 11);
    end

    // ROUTE rewritten in the cycle that an edge is taken
    write_reg(RISE_LOW, bit_of(22));
    begin
      int sampled_at;
      drive_between_edges(22, 1'b1, 6.0, sampled_at);
      repeat (IN_DELAY - 1) @(posedge clk_core);
      write_reg(ROUTE + 16'h8, route_word(22, 2));
      expect_equal("meet", core_irq, 6'b000000, "core_irq at the edge that takes the edge and ROUTE");
      idle(1);
      expect_equal("meet", core_irq, 6'b000100, "core_irq an edge after ROUTE and the edge");
    end
    write_reg(EDGE_LOW, bit_of(22));
    write_reg(RISE_LOW, 32'h0);
    write_reg(ROUTE + 16'h8, ROUTE_RESET);
    pins.drive(22, 1'b0);
    idle(IN_DELAY + 1);

    // OUT, DIR and CLEAR in consecutive accesses reach the pad in order
    write_reg(OUT_LOW, 32'h0000_0001);
    write_reg(DIR_LOW, 32'h0000_0001);
    expect_equal("meet", pins.dio_levels(), 64'h1, "pad after OUT then DIR");
    write_reg(CLEAR_LOW, 32'h0000_0001);
    expect_equal("meet", pins.dio_levels(), 64'h0, "pad after CLEAR of a driven line");
    write_reg(DIR_LOW, 32'h0);
    write_reg(OUT_LOW, 32'h0);
  endtask

  // rst_core in the middle of work, and an access in the first cycle after it
  task automatic test_reset();
    logic [31:0] word;
    write64(OUT_LOW, 64'hCAFE_F00D_1234_5678);
    write64(DIR_LOW, 64'hFF00_FF00_FF00_FF00);
    write_reg(FILTER, 32'd3);
    write64(RISE_LOW, 64'h00FF_00FF_00FF_00FF);
    write64(FALL_LOW, 64'h00FF_00FF_00FF_00FF);
    write_reg(ROUTE, 32'h0123_4501);
    pins.drive(0, 1'b1);
    pins.drive(1, 1'b1);
    idle(IN_DELAY + 5);
    expect_equal("reset", core_irq, 6'b000011, "core_irq before the reset");

    // outputs fall with the reset, not at the next edge
    pins.drive(2, 1'b1);
    @(negedge clk_core);
    #3 rst_core = 1'b1;
    #1;
    expect_equal("reset", line_oe, 64'h0, "line_oe 1 ns into the reset");
    expect_equal("reset", core_irq, 6'h0, "core_irq 1 ns into the reset");
    repeat (2) @(posedge clk_core);
    #0.5 rst_core = 1'b0;

    // first cycle after the reset
    write_reg(OUT_LOW, 32'h5555_AAAA);
    expect_reg("reset", OUT_LOW, 32'h5555_AAAA, "OUT written in the first cycle after the reset");
    expect_reg("reset", OUT_HIGH, (plant == "expect_out_kept") ? 32'hCAFE_F00D : 32'h0, "OUT high after the reset");
    expect_reg("reset", DIR_HIGH, 32'h0, "DIR high after the reset");
    expect_reg("reset", FILTER, 32'h0, "FILTER after the reset");
    expect_reg("reset", EDGE_LOW, 32'h0, "EDGE after the reset");
    expect_reg("reset", ROUTE, ROUTE_RESET, "ROUTE 0 after the reset");
    expect_reg("reset", IN_LOW, 32'h7, "IN with lines 0 to 2 held high over the reset");

    // IN reads 0 until the synchronizer has passed the held levels, from the first cycle
    reset_dio();
    for (int i = 0; i < IN_DELAY; i++)
      expect_reg("reset", IN_LOW, 32'h0, $sformatf("IN read %0d cycles after the reset", i + 1));
    expect_reg("reset", IN_LOW, 32'h7, $sformatf("IN read %0d cycles after the reset", IN_DELAY + 1));
    expect_reg("reset", EDGE_LOW, 32'h0, "EDGE after IN took the held levels");
    pins.drive_all('1, '0);
    idle(IN_DELAY + 1);
    write_reg(OUT_LOW, 32'h0);
  endtask

  // the interface's bounds with the synchronizer's metastability model on (+sync_skew), where
  // a changing bit can resolve a cycle late, so the cycle model is left out
  task automatic test_skew();
    int late, on_time, filters [$];
    if (!$test$plusargs("sync_skew")) begin
      fail("skew", "needs +sync_skew, the synchronizer's metastability model");
      return;
    end
    model_on = 1'b0;
    late = 0;
    on_time = 0;

    // latency from the first sampling edge, with FILTER 0
    for (int i = 0; i < 200; i++) begin
      int   line, seen_at, sampled_at, want;
      logic level;
      line  = rand_range(0, LINES - 1);
      level = !pins.level(line);
      drive_between_edges(line, level, real'(rand_range(1, 18)), sampled_at);
      wait_in(line, level, 8, seen_at);
      want = (plant == "expect_skew_exact") ? IN_DELAY : IN_DELAY + 1;
      if (seen_at < 0) fail("skew", $sformatf("line %0d never reached IN", line));
      else if (seen_at - sampled_at == IN_DELAY) on_time++;
      else if (seen_at - sampled_at == want) late++;
      else fail("skew", $sformatf("line %0d reached IN %0d cycles after sampling, expected %0d or %0d",
                                  line, seen_at - sampled_at, IN_DELAY, want));
    end
    if (late == 0 || on_time == 0)
      fail("skew", $sformatf("%0d late and %0d on time of 200, so the metastability model was not in effect", late, on_time));

    // pulses of (FILTER - 1) x 20 ns never reach IN and levels of (FILTER + 2) x 20 ns always do
    write64(RISE_LOW, 64'hFFFF_FFFF_FFFF_FFFF);
    write64(FALL_LOW, 64'hFFFF_FFFF_FFFF_FFFF);
    filters = '{0, 1, 2, 3, 8};
    foreach (filters[f]) begin
      write_reg(FILTER, 32'(filters[f]));
      for (int i = 0; i < 40; i++) begin
        int          line;
        logic [31:0] word;
        bit          long;
        line = rand_range(0, LINES - 1);
        long = (i % 2 == 1) || filters[f] < 2;
        @(posedge clk_core);
        #(real'(rand_range(1, 199)) / 10.0);
        pins.glitch(line, real'(long ? filters[f] + 2 : filters[f] - 1) * PERIOD);
        idle(filters[f] + 6);
        read_reg(word_of(line, EDGE_LOW), word);
        if (word[line % 32] != long)
          fail("skew", $sformatf("a pulse of %0d ns on line %0d with FILTER %0d %s IN", (long ? filters[f] + 2 : filters[f] - 1) * 20,
                                 line, filters[f], long ? "never reached" : "reached"));
        write64(EDGE_LOW, 64'hFFFF_FFFF_FFFF_FFFF);
      end
    end
    $display("skew: %0d of 200 changes resolved a cycle late", late);

    pins.drive_all('1, '0);
    idle(filters[filters.size() - 1] + 6);
    reset_dio();
    model_reset();
    model_on = 1'b1;
  endtask

  // random traffic against the model
  bit          pads_running = 1'b0;
  logic [63:0] pads_reserved = '0;

  task automatic test_random();
    logic [15:0] registers [$];
    int          start, resets, changes, edges, races, reads;
    registers = '{IN_LOW, IN_HIGH, OUT_LOW, OUT_HIGH, DIR_LOW, DIR_HIGH, SET_LOW, SET_HIGH,
                  CLEAR_LOW, CLEAR_HIGH, FILTER, RISE_LOW, RISE_HIGH, FALL_LOW, FALL_HIGH,
                  EDGE_LOW, EDGE_HIGH, ROUTE, ROUTE + 16'h4, ROUTE + 16'h8, ROUTE + 16'hC,
                  ROUTE + 16'h10, ROUTE + 16'h14, ROUTE + 16'h18, ROUTE + 16'h1C, 16'h2C, 16'h48, 16'h80};
    resets = 0;
    changes = pins.changes;
    edges = ref_edges_taken;
    races = ref_edge_races;
    reads = reads_checked;

    // pad activity, kept off the lines that the DIO drives or is about to drive
    pads_running = 1'b1;
    fork
      begin
        while (pads_running) begin
          int line;
          @(posedge clk_core);
          #(real'(rand_range(1, 18)));
          line = rand_range(0, LINES - 1);
          if (!ref_dir[line] && !line_oe[line] && !pads_reserved[line] && !rst_core && plant != "random_no_pads") begin
            if (chance(15)) pins.glitch(line, real'(rand_range(1, 3 * int'(PERIOD))));
            else pins.drive(line, chance(50));
          end
        end
      end
    join_none

    start = cycle;
    while (cycle - start < cycles) begin
      logic [15:0] offset;
      logic [31:0] data;
      logic [3:0]  be;
      offset = registers[rand_range(0, registers.size() - 1)];
      data   = rand32();
      be     = chance(80) ? 4'hF : 4'(rand32());
      if (offset == FILTER) data = chance(70) ? 32'(rand_range(0, 4)) : data;
      if (offset == DIR_LOW || offset == DIR_HIGH) data &= rand32() & rand32();
      if (chance(40)) begin
        idle(rand_range(1, 3));
      end else if (chance(50)) begin
        // lines about to be driven are released by the outside a cycle ahead
        if (offset == DIR_LOW || offset == DIR_HIGH) begin
          pads_reserved = widen(offset, data & byte_mask(be));
          for (int n = 0; n < LINES; n++) if (pads_reserved[n]) pins.release_line(n);
        end
        write_reg(offset, data, be);
        pads_reserved = '0;
      end else begin
        access(1'b0, offset, 32'h0, 4'hF);
      end
      if (chance(1) && chance(10)) begin
        reset_dio(rand_range(1, 4));
        resets++;
      end
    end
    pads_running = 1'b0;
    idle(4);
    pins.drive_all('0, '0);
    changes = pins.changes - changes;
    edges = ref_edges_taken - edges;
    races = ref_edge_races - races;
    reads = reads_checked - reads;
    $display("random: %0d cycles, %0d resets, %0d pad changes, %0d reads checked, %0d edges taken, %0d W1C races",
             cycles, resets, changes, reads, edges, races);

    // traffic that never moved a pad or took an edge checks little
    if (changes < cycles / 8) fail("random", $sformatf("only %0d pad changes in %0d cycles", changes, cycles));
    if (edges < cycles / 40) fail("random", $sformatf("only %0d edges taken in %0d cycles", edges, cycles));
    if (reads < cycles / 8) fail("random", $sformatf("only %0d reads checked in %0d cycles", reads, cycles));
  endtask
