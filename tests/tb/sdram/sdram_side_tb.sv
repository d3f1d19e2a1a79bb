`timescale 1ns / 1ps

module sdram_side_tb;

  import ctrl_pkg::*;

  localparam int FRAME = 182;
  localparam int REFRESH_CYCLES = 12;
  localparam int PLACE_FILL = 0, PLACE_EVICT = 1, PLACE_RESERVED = 2, PLACE_SHARED = 3;

  logic clk_sdram = 1'b0;
  logic clk_sdram_out = 1'b0;
  logic rst_sdram = 1'b1;
  logic reset_request = 1'b0;

  // pin clock at the 247.5 degree phase of the interface budget; the 4 ns of
  // pad and trace delay on the round trip are folded into the model's tAC and tOH
  always #5 clk_sdram = ~clk_sdram;
  initial begin
    #6.875;
    forever #5 clk_sdram_out = ~clk_sdram_out;
  end

  logic bank_in_reset = 1'b0;
  logic bank_reset_seen;
  logic sdram_in_reset, sdram_reset_seen, fifo_clear;

  logic     [NBANK-1:0] b2s_valid, b2s_ready, s2b_valid, s2b_ready;
  b2s_msg_t [NBANK-1:0] b2s_data;
  s2b_msg_t [NBANK-1:0] s2b_data;

  logic        init_done, protocol_error;
  logic [31:0] frame_count;

  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  // the banks' messages and answers pass the crossings, both sides on clk_sdram
  logic                  [NBANK-1:0] slot_fill_valid, slot_fill_ready, slot_b2s_valid, slot_b2s_ready;
  sdram_pkg::fill_msg_t  [NBANK-1:0] slot_fill;
  b2s_msg_t              [NBANK-1:0] slot_b2s;
  logic                  [NBANK-1:0] answer_push, answer_room, fill_ready, wide_ready;
  sdram_pkg::answer_t                answer;
  sdram_pkg::line_write_t [NBANK-1:0] line_write;

  for (genvar b = 0; b < NBANK; b++) begin : g_crossing
    assign b2s_ready[b] = (b2s_data[b].kind == B2S_FILL) ? fill_ready[b] : wide_ready[b];

    bank_crossing crossing (
      .clk_bank(clk_sdram), .bank_clear(fifo_clear),
      .fill_valid(b2s_valid[b] && b2s_data[b].kind == B2S_FILL), .fill_ready(fill_ready[b]),
      .fill({b2s_data[b].core, b2s_data[b].line, b2s_data[b].dword}),
      .b2s_valid(b2s_valid[b] && b2s_data[b].kind != B2S_FILL), .b2s_ready(wide_ready[b]),
      .b2s(b2s_data[b]), .s2b_valid(s2b_valid[b]), .s2b_ready(s2b_ready[b]), .s2b(s2b_data[b]),
      .clk_sdram, .sdram_clear(fifo_clear),
      .slot_fill_valid(slot_fill_valid[b]), .slot_fill_ready(slot_fill_ready[b]),
      .slot_fill(slot_fill[b]), .slot_b2s_valid(slot_b2s_valid[b]),
      .slot_b2s_ready(slot_b2s_ready[b]), .slot_b2s(slot_b2s[b]),
      .answer_push(answer_push[b]), .answer, .answer_room(answer_room[b]),
      .line_write(line_write[b])
    );
  end

  sdram_side #(.INIT_WAIT(10_100)) dut (
    .clk_sdram, .clk_sdram_out, .rst_sdram, .reset_request,
    .bank_in_reset, .bank_reset_seen, .sdram_in_reset, .sdram_reset_seen, .fifo_clear,
    .fill_valid(slot_fill_valid), .fill_ready(slot_fill_ready), .fill_data(slot_fill),
    .b2s_valid(slot_b2s_valid), .b2s_ready(slot_b2s_ready), .b2s_data(slot_b2s),
    .answer_push, .answer, .answer_room, .line_write,
    .init_done, .protocol_error, .frame_count,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // refresh age scaled to 64 rows: each must come round within 500 us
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

  // the bank side acknowledges an sdram reset two cycles after it sees it
  logic [1:0] seen_delay;
  always @(posedge clk_sdram) seen_delay <= {seen_delay[0], sdram_in_reset};
  assign bank_reset_seen = seen_delay[1];

  int passed = 0, failed = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  int errors_logged = 0;
  function automatic void note_error(ref int counter, input string what);
    counter++;
    errors_logged++;
    if (errors_logged <= 30) $display("error at %0t: %s", $time, what);
  endfunction

  // reference contents, by 32-bit word index (byte address [25:2])
  logic [31:0] reference [logic [23:0]];

  function automatic logic [25:0] word_address(line_t line, int word);
    return {line, 3'(word), 2'b00};
  endfunction

  function automatic logic [31:0] expected_word(line_t line, int word);
    logic [23:0] index;
    index = {line, 3'(word)};
    return reference.exists(index) ? reference[index] : 32'h0;
  endfunction

  // places issued and not yet answered, by core, bank and place; core FLUSH_CORE has only
  // its evict place, the flush place of the bank
  typedef struct packed {
    logic     busy;
    logic     crit_seen;
    logic     in_flight;
    longint   since;
    b2s_msg_t message;
  } place_t;

  place_t places [NCORE + 1][NBANK][4];

  int data_errors = 0;
  int answer_errors = 0;
  int slot_errors = 0;
  int fills_answered = 0, evicts_answered = 0, drains_answered = 0, flushes_answered = 0;

  longint cycle = 0;
  always @(posedge clk_sdram) cycle <= cycle + 1;

  // one sender per bank, messages held until accepted
  b2s_msg_t send_queue [NBANK][$];
  bit       hold_sending = 0;

  function automatic int place_of(b2s_msg_t message);
    case (message.kind)
      B2S_FILL: return PLACE_FILL;
      B2S_EVICT: return PLACE_EVICT;
      default: return message.shared ? PLACE_SHARED : PLACE_RESERVED;
    endcase
  endfunction

  for (genvar b = 0; b < NBANK; b++) begin : g_sender
    initial begin
      b2s_valid[b] = 1'b0;
      b2s_data[b] = '0;
      forever begin
        @(posedge clk_sdram);
        #1;
        if (b2s_valid[b] && (fifo_clear || hold_sending)) begin
          b2s_valid[b] = 1'b0;
          continue;
        end
        if (!b2s_valid[b] && send_queue[b].size() != 0 && !fifo_clear && !hold_sending) begin
          b2s_data[b] = send_queue[b].pop_front();
          b2s_valid[b] = 1'b1;
        end
      end
    end

    always @(posedge clk_sdram) begin
      if (b2s_valid[b] && b2s_ready[b] && !fifo_clear) begin
        b2s_msg_t message;
        message = b2s_data[b];
        if (message.kind != B2S_URGENT) begin
          places[message.core][b][place_of(message)].in_flight = 1'b1;
          places[message.core][b][place_of(message)].since = cycle;
        end
        #1 b2s_valid[b] = 1'b0;
      end
    end
  end

  // issue a message into a place that the bank side holds empty
  task automatic issue(b2s_msg_t message);
    int b, p;
    b = int'(message.line[1:0]);
    p = place_of(message);
    // a fill crosses without entry and shared, and its answers carry zeros
    if (message.kind == B2S_FILL) begin
      message.entry = '0;
      message.shared = 1'b0;
    end
    if (message.kind == B2S_URGENT) begin
      send_queue[b].push_back(message);
      return;
    end
    if (places[message.core][b][p].busy) $fatal(1, "testbench issued into a busy place");
    places[message.core][b][p] = '{busy: 1'b1, crit_seen: 1'b0, in_flight: 1'b0, since: cycle,
                                   message: message};
    if ((message.kind == B2S_EVICT || message.kind == B2S_DRAIN) &&
        !reference.exists({message.line, 3'd0}))
      for (int w = 0; w < 8; w++) begin
        memory.poke(word_address(message.line, w), 32'h0);
        reference[{message.line, 3'(w)}] = 32'h0;
      end
    if (message.kind == B2S_EVICT || message.kind == B2S_DRAIN)
      for (int w = 0; w < 8; w++)
        for (int k = 0; k < 4; k++)
          if (message.mask[4 * w + k]) begin
            logic [23:0] index;
            logic [31:0] word;
            index = {message.line, 3'(w)};
            word = reference.exists(index) ? reference[index] : 32'h0;
            word[8*k +: 8] = message.data[32*w + 8*k +: 8];
            reference[index] = word;
          end
    send_queue[b].push_back(message);
  endtask

  function automatic b2s_msg_t fill_message(int core, line_t line, int dword, int entry);
    b2s_msg_t m;
    m = '0;
    m.kind = B2S_FILL;
    m.core = 3'(core);
    m.line = line;
    m.dword = 2'(dword);
    m.entry = 3'(entry);
    return m;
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

  function automatic b2s_msg_t urgent_message(int core, int bank, bit shared, int entry);
    b2s_msg_t m;
    m = '0;
    m.kind = B2S_URGENT;
    m.core = 3'(core);
    m.line = line_t'(bank);
    m.shared = shared;
    m.entry = 3'(entry);
    return m;
  endfunction

  // lines: bank bits [1:0] pick the cache bank, the rest spread over sdram banks and rows
  function automatic line_t make_line(int region, int bank, int n);
    logic [12:0] row;
    row = 13'(region * 900 + n * 7);
    return {row, 2'(n), 4'(n * 5), 2'(bank)};
  endfunction

  // answers
  for (genvar b = 0; b < NBANK; b++) begin : g_answer
    initial s2b_ready[b] = 1'b1;

    always @(posedge clk_sdram) begin
      if (s2b_valid[b] && s2b_ready[b] && !fifo_clear) begin
        s2b_msg_t answer;
        int core, p;
        answer = s2b_data[b];
        core = int'(answer.core);
        case (answer.kind)
          S2B_FILL_CRIT, S2B_FILL_LINE: p = PLACE_FILL;
          S2B_EVICT_DONE: p = PLACE_EVICT;
          default: p = answer.shared ? PLACE_SHARED : PLACE_RESERVED;
        endcase
        if (core > NCORE || (core == NCORE && p != PLACE_EVICT) || !places[core][b][p].busy) begin
          note_error(answer_errors, $sformatf("bank %0d: answer %s for core %0d with no place issued",
                                              b, answer.kind.name(), core));
        end else begin
          place_t place;
          place = places[core][b][p];
          if (answer.entry != place.message.entry || answer.shared != place.message.shared)
            note_error(answer_errors, $sformatf("bank %0d core %0d: %s carries entry %0d shared %0d, issued %0d %0d",
                                                b, core, answer.kind.name(), answer.entry,
                                                answer.shared, place.message.entry,
                                                place.message.shared));
          case (answer.kind)
            S2B_FILL_CRIT: begin
              int d;
              d = int'(place.message.dword);
              if (place.crit_seen)
                note_error(answer_errors, $sformatf("bank %0d core %0d: second FILL_CRIT", b, core));
              if (answer.data[63:0] != {expected_word(place.message.line, 2 * d + 1),
                                        expected_word(place.message.line, 2 * d)})
                note_error(data_errors, $sformatf("bank %0d core %0d line %h: FILL_CRIT %h, expected dword %0d %h",
                                                  b, core, place.message.line, answer.data[63:0], d,
                                                  {expected_word(place.message.line, 2 * d + 1),
                                                   expected_word(place.message.line, 2 * d)}));
              places[core][b][p].crit_seen = 1'b1;
            end
            S2B_FILL_LINE: begin
              if (!place.crit_seen)
                note_error(answer_errors, $sformatf("bank %0d core %0d: FILL_LINE before FILL_CRIT", b, core));
              for (int w = 0; w < 8; w++)
                if (answer.data[32*w +: 32] != expected_word(place.message.line, w))
                  note_error(data_errors, $sformatf("bank %0d core %0d line %h word %0d: FILL_LINE %h, expected %h",
                                                    b, core, place.message.line, w,
                                                    answer.data[32*w +: 32],
                                                    expected_word(place.message.line, w)));
              places[core][b][p].busy = 1'b0;
              fills_answered++;
            end
            S2B_EVICT_DONE: begin
              places[core][b][p].busy = 1'b0;
              if (core == NCORE) flushes_answered++;
              else evicts_answered++;
            end
            default: begin
              places[core][b][p].busy = 1'b0;
              drains_answered++;
            end
          endcase
        end
      end
    end
  end

  // slot monitor on the pins: frame position from the refresh, owner from the places
  longint pin_cycle = 0;
  longint last_refresh = -1;
  longint refresh_gap_errors = 0;
  int     refreshes_seen = 0;
  int     refreshes_since_reset = 0;
  longint active_cycle = -1;
  int     active_slot = -1;
  int     drain_slot_cores [$];
  int     core_write_kinds [$];
  int     core_write_banks [$];
  int     watch_core = -1;

  function automatic int slot_of(longint offset);
    if (offset < 72) return (offset % 12 == 0) ? int'(offset / 12) : -1;
    if (offset < 156) return ((offset - 72) % 14 == 0) ? 6 + int'((offset - 72) / 14) : -1;
    if (offset == 156) return 12;
    return -1;
  endfunction

  // which place of which core a burst belongs to
  function automatic bit find_owner(int core, bit is_read, line_t line, int column_low,
                                    output int bank, output int place);
    for (int b = 0; b < NBANK; b++)
      for (int p = 0; p < 4; p++) begin
        place_t pl;
        pl = places[core][b][p];
        if (!pl.busy || pl.message.line != line) continue;
        if (is_read && p == PLACE_FILL && column_low == {pl.message.dword, 1'b0}) begin
          bank = b;
          place = p;
          return 1;
        end
        if (!is_read && p != PLACE_FILL && column_low == 0) begin
          bank = b;
          place = p;
          return 1;
        end
      end
    return 0;
  endfunction

  // with +phantom_work every flush write-back breaks the slot rules
  bit phantom_work = 1'b0;
  initial phantom_work = $test$plusargs("phantom_work");

  // work of a core that was in its places before the slot was decided
  function automatic bit core_waiting(int core, bit drains_only);
    if (phantom_work) return 1'b1;
    for (int b = 0; b < NBANK; b++)
      for (int p = drains_only ? PLACE_RESERVED : PLACE_EVICT; p < 4; p++)
        if (places[core][b][p].busy && places[core][b][p].in_flight && places[core][b][p].since < cycle - 20)
          return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge sdram_clk) begin
    logic [3:0] command;
    pin_cycle++;
    command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    if (sdram_in_reset || !init_done) begin
      last_refresh = -1;
      refreshes_since_reset = 0;
    end
    if (init_done && !sdram_in_reset) begin
      if (command == 4'b0001) begin
        if (last_refresh >= 0 && pin_cycle - last_refresh != FRAME && refreshes_since_reset > 0)
          note_error(slot_errors, $sformatf("refresh %0d cycles after the previous one",
                                            pin_cycle - last_refresh));
        last_refresh = pin_cycle;
        refreshes_seen++;
        refreshes_since_reset++;
      end
      if (command == 4'b0011) begin
        active_cycle = pin_cycle;
        active_slot = (last_refresh < 0) ? -1 : slot_of(pin_cycle - last_refresh - REFRESH_CYCLES);
        if (last_refresh >= 0 && active_slot < 0)
          note_error(slot_errors, $sformatf("ACTIVE at frame offset %0d, not a slot start",
                                            pin_cycle - last_refresh - REFRESH_CYCLES));
      end
      if (command == 4'b0101 || command == 4'b0100) begin
        bit is_read;
        line_t line;
        int bank, place;
        is_read = (command == 4'b0101);
        line = {sdram_a_row_at_active, sdram_ba, sdram_a[8:3]};
        if (pin_cycle - active_cycle != 2)
          note_error(slot_errors, $sformatf("%s %0d cycles after ACTIVE", is_read ? "READ" : "WRITE",
                                            pin_cycle - active_cycle));
        if (active_slot >= 0 && active_slot < 6) begin
          if (!is_read)
            note_error(slot_errors, $sformatf("WRITE in read slot R%0d", active_slot));
          else if (!find_owner(active_slot, 1, line, int'(sdram_a[2:0]), bank, place))
            note_error(slot_errors, $sformatf("READ of line %h in R%0d matches no fill of core %0d",
                                              line, active_slot, active_slot));
        end else if (active_slot >= 6 && active_slot < 12) begin
          int core;
          core = active_slot - 6;
          if (is_read)
            note_error(slot_errors, $sformatf("READ in write slot W%0d", core));
          else if (find_owner(NCORE, 0, line, int'(sdram_a[2:0]), bank, place)) begin
            if (core_waiting(core, 1'b0))
              note_error(slot_errors, $sformatf("flush write-back of bank %0d in W%0d while core %0d had work waiting",
                                                bank, core, core));
          end else if (!find_owner(core, 0, line, int'(sdram_a[2:0]), bank, place))
            note_error(slot_errors, $sformatf("WRITE of line %h in W%0d matches no eviction or drain of core %0d",
                                              line, core, core));
          else begin
            // an eviction waiting since before the slot was decided goes first
            if (place != PLACE_EVICT)
              for (int b = 0; b < NBANK; b++)
                if (places[core][b][PLACE_EVICT].busy && places[core][b][PLACE_EVICT].in_flight &&
                    places[core][b][PLACE_EVICT].since < cycle - 20)
                  note_error(slot_errors, $sformatf("W%0d carried a drain while bank %0d's eviction waited",
                                                    core, b));
            if (core == watch_core) begin
              core_write_kinds.push_back(place);
              core_write_banks.push_back(bank);
            end
          end
        end else if (active_slot == 12) begin
          int owner;
          owner = -1;
          if (is_read) note_error(slot_errors, "READ in the drain slot");
          for (int c = 0; c < NCORE; c++)
            if (owner < 0 && find_owner(c, 0, line, int'(sdram_a[2:0]), bank, place) &&
                place >= PLACE_RESERVED)
              owner = c;
          if (owner < 0 && find_owner(NCORE, 0, line, int'(sdram_a[2:0]), bank, place)) begin
            for (int c = 0; c < NCORE; c++)
              if (core_waiting(c, 1'b1))
                note_error(slot_errors, $sformatf("flush write-back of bank %0d in D while core %0d had a drain waiting",
                                                  bank, c));
          end else if (owner < 0)
            note_error(slot_errors, $sformatf("WRITE of line %h in D matches no drain", line));
          else begin
            drain_slot_cores.push_back(owner);
            if (owner == watch_core) begin
              core_write_kinds.push_back(place);
              core_write_banks.push_back(bank);
            end
          end
        end
      end
    end
  end

  logic [12:0] sdram_a_row_at_active;
  always @(posedge sdram_clk)
    if ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} == 4'b0011) sdram_a_row_at_active <= sdram_a;

  // waits

  function automatic int outstanding();
    int n;
    n = 0;
    for (int c = 0; c <= NCORE; c++)
      for (int b = 0; b < NBANK; b++)
        for (int p = 0; p < 4; p++) n += places[c][b][p].busy;
    return n;
  endfunction

  task automatic wait_idle(int limit_frames, string what);
    int waited;
    waited = 0;
    while (outstanding() != 0 && waited < limit_frames * FRAME) begin
      @(posedge clk_sdram);
      waited++;
    end
    check(outstanding() == 0, $sformatf("%s: every message answered (%0d open)", what, outstanding()));
  endtask

  task automatic wait_frames(int n);
    repeat (n * FRAME) @(posedge clk_sdram);
  endtask

  task automatic wait_refresh();
    int seen;
    seen = refreshes_seen;
    while (refreshes_seen == seen) @(posedge clk_sdram);
  endtask

  // memory contents against the reference
  task automatic compare_memory(string what);
    int wrong;
    wrong = 0;
    foreach (reference[index]) begin
      logic [25:0] address;
      address = {index, 2'b00};
      if (!memory.holds(address) || memory.peek(address) != reference[index]) begin
        wrong++;
        if (wrong <= 5)
          $display("  word %h: sdram %h, reference %h", address, memory.peek(address), reference[index]);
      end
    end
    check(wrong == 0, $sformatf("%s: sdram contents match the reference (%0d words differ)", what, wrong));
  endtask

  // re-send every place whose answer is still missing, as the banks do after an sdram reset
  task automatic resend_open();
    for (int c = 0; c <= NCORE; c++)
      for (int b = 0; b < NBANK; b++)
        for (int p = 0; p < 4; p++)
          if (places[c][b][p].busy && !(c == 5 && b == 2 && p == PLACE_FILL)) begin
            places[c][b][p].crit_seen = 1'b0;
            places[c][b][p].in_flight = 1'b0;
            send_queue[b].push_back(places[c][b][p].message);
          end
  endtask

  initial begin
    int rotation_ok;
    int errors_before;

    // preload the fill region
    for (int c = 0; c < NCORE; c++)
      for (int b = 0; b < NBANK; b++)
        for (int n = 0; n < 8; n++) begin
          line_t line;
          line = make_line(0, b, c * 8 + n);
          for (int w = 0; w < 8; w++) begin
            logic [31:0] value;
            value = $urandom();
            memory.poke(word_address(line, w), value);
            reference[{line, 3'(w)}] = value;
          end
        end

    // a corrupted reference word must make the run fail
    if ($test$plusargs("negative")) reference[{make_line(0, 1, 9), 3'd2}] ^= 32'h0000_0100;

    // power-up and initialization
    repeat (10) @(posedge clk_sdram);
    #1 rst_sdram = 1'b0;
    for (int i = 0; i < 12_000 && !init_done; i++) @(posedge clk_sdram);
    check(init_done, "initialization completes");
    check(memory.errors == 0 && memory.initialized, $sformatf("initialization legal for the model (%0d errors)", memory.errors));
    repeat (3) wait_refresh();

    // fills of every core at every bank, every critical dword
    for (int c = 0; c < NCORE; c++)
      for (int b = 0; b < NBANK; b++)
        issue(fill_message(c, make_line(0, b, c * 8 + b), (c + b) % 4, c + b));
    wait_idle(8, "fills of every core and bank");
    check(fills_answered == NCORE * NBANK, $sformatf("%0d fills answered", fills_answered));

    // evictions under word masks, drains under byte masks, a whole-line drain
    for (int c = 0; c < NCORE; c++)
      for (int b = 0; b < NBANK; b++) begin
        logic [31:0] word_mask;
        word_mask = '0;
        for (int w = 0; w < 8; w++) if ((c + b + w) % 3 != 0) word_mask[4*w +: 4] = 4'hf;
        issue(write_message(B2S_EVICT, c, make_line(1, b, c * 8 + b), word_mask, 0, 0));
        issue(write_message(B2S_DRAIN, c, make_line(2, b, c * 8 + b), $urandom() & 32'h7ff7_effe,
                            0, c));
        issue(write_message(B2S_DRAIN, c, make_line(3, b, c * 8 + b), '1, 1, 6));
      end
    for (int b = 0; b < NBANK; b++)
      issue(write_message(B2S_EVICT, NCORE, make_line(9, b, b), b % 2 ? '1 : 32'hf0ff_0f0f, 0, 0));
    wait_idle(12, "evictions and drains");
    compare_memory("after masked writes");

    // written lines read back through fills
    for (int c = 0; c < NCORE; c++)
      for (int b = 0; b < NBANK; b++)
        issue(fill_message(c, make_line(2, b, c * 8 + b), b, 1));
    wait_idle(8, "fills of drained lines");
    check(data_errors == 0, $sformatf("fill data (%0d errors)", data_errors));

    // drain slot rotation: every write slot carries an eviction, drains from cores 1 and 4
    drain_slot_cores.delete();
    begin
      begin
        for (int round = 0; round < 14; round++) begin
          for (int c = 0; c < NCORE; c++)
            for (int b = 0; b < NBANK; b++)
              if (!places[c][b][PLACE_EVICT].busy)
                issue(write_message(B2S_EVICT, c, make_line(4, b, round * 8 + c), '1, 0, 0));
          for (int k = 0; k < 2; k++) begin
            int c;
            c = (k == 0) ? 1 : 4;
            for (int b = 0; b < NBANK; b++)
              if (!places[c][b][PLACE_RESERVED].busy)
                issue(write_message(B2S_DRAIN, c, make_line(5, b, round * 8 + c), 32'h0f0f_00ff, 0, c));
          end
          wait_refresh();
        end
      end
    end
    wait_idle(30, "rotation traffic");
    begin
      int picks [$];
      picks = drain_slot_cores;
      rotation_ok = 0;
      // with cores 1 and 4 waiting, turn t picks 1 for t in {0, 1, 5} and 4 for t in {2, 3, 4}
      for (int start = 0; start < NCORE; start++) begin
        bit match;
        // the first two picks may come before every drain has arrived
        match = picks.size() >= 12;
        for (int i = 2; i < 12 && i < picks.size(); i++) begin
          int turn, expect_core;
          turn = (start + i) % NCORE;
          expect_core = (turn == 2 || turn == 3 || turn == 4) ? 4 : 1;
          if (picks[i] != expect_core) match = 0;
        end
        if (match) rotation_ok = 1;
      end
      $display("drain slot cores: %p", picks);
      check(rotation_ok == 1, $sformatf("drain slot follows the turn over cores 1 and 4 (%p)", picks));
    end
    compare_memory("after rotation traffic");

    // urgent drain first: core 2 has drains at banks 0, 1 and 3, bank 3's marked urgent
    watch_core = 2;
    core_write_kinds.delete();
    core_write_banks.delete();
    wait_refresh();
    issue(write_message(B2S_DRAIN, 2, make_line(6, 0, 2), 32'h0000_ffff, 0, 2));
    issue(write_message(B2S_DRAIN, 2, make_line(6, 1, 2), 32'hffff_0000, 0, 2));
    issue(write_message(B2S_DRAIN, 2, make_line(6, 3, 2), 32'h00ff_ff00, 0, 2));
    issue(urgent_message(2, 3, 0, 2));
    wait_idle(6, "urgent drains");
    check(core_write_banks.size() == 3 && core_write_banks[0] == 3,
          $sformatf("urgent drain of bank 3 goes first (order %p)", core_write_banks));
    watch_core = -1;
    compare_memory("after urgent drains");

    // host-requested sdram reset in mid-traffic
    errors_before = memory.errors;
    begin
      int modes_before;
      modes_before = memory.mode_count;
      for (int c = 0; c < NCORE; c++)
        for (int b = 0; b < NBANK; b++) begin
          if (!(c == 5 && b == 2))
            issue(fill_message(c, make_line(0, b, c * 8 + 4 + (b % 4)), 3 - b, 5));
          issue(write_message(B2S_DRAIN, c, make_line(7, b, c * 8 + b), $urandom(), c % 2, 7));
          if (c % 2 == 0) issue(write_message(B2S_EVICT, c, make_line(8, b, c * 8 + b), '1, 0, 0));
        end
      for (int b = 0; b < NBANK; b++)
        issue(write_message(B2S_EVICT, NCORE, make_line(9, b, 4 + b), 32'h0fff_fff0, 0, 0));
      wait_frames(2);
      repeat ($urandom_range(100, 0)) @(posedge clk_sdram);
      @(negedge clk_sdram);
      reset_request = 1'b1;
      wait (sdram_in_reset);
      hold_sending = 1'b1;
      $display("sdram reset with %0d places open", outstanding());
      check(outstanding() > 20, "reset falls in mid-traffic");
      repeat (300) @(posedge clk_sdram);
      @(negedge clk_sdram);
      reset_request = 1'b0;
      wait (!fifo_clear);
      for (int b = 0; b < NBANK; b++) send_queue[b].delete();

      // a fill in the first cycle after the reset, then the banks re-send
      issue(fill_message(5, make_line(0, 2, 47), 1, 3));
      resend_open();
      hold_sending = 1'b0;
      wait_idle(20, "traffic across an sdram reset");
      check(memory.mode_count == modes_before + 1, "sdram re-initialized after the reset");
      check(memory.reset_errors == 0, $sformatf("NOP and DQM high during the reset (%0d errors)", memory.reset_errors));
      compare_memory("after an sdram reset in mid-traffic");
    end

    // totals
    wait_frames(2);
    check(data_errors == 0, $sformatf("data returned (%0d errors)", data_errors));
    check(answer_errors == 0, $sformatf("answers (%0d errors)", answer_errors));
    check(slot_errors == 0, $sformatf("slot order of the frame (%0d errors)", slot_errors));
    check(memory.errors == 0, $sformatf("sdram model timing and protocol (%0d errors)", memory.errors));
    check(memory.refresh_errors == 0, "refresh age within the scaled period");
    check(!protocol_error, "slot side reports no protocol error");
    check(refreshes_seen > 0 && memory.refresh_count >= int'(frame_count),
          $sformatf("one refresh per frame (%0d refreshes, %0d frames)", memory.refresh_count, frame_count));

    $display("%0d frames, %0d fills, %0d evictions, %0d drains, %0d flush write-backs answered", frame_count,
             fills_answered, evicts_answered, drains_answered, flushes_answered);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sdram_side_tb failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "sdram_side_tb timed out");
  end

endmodule
