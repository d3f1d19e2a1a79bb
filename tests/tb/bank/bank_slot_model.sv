`timescale 1ns / 1ps

module bank_slot_model
  import ctrl_pkg::*;
#(
  parameter int BANK = 0
)
(
  input  logic     clk_bank,
  input  logic     clk_sdram,
  input  logic     rst,
  input  longint   now,

  input  logic      fill_valid,
  output logic      fill_ready,
  input  b2s_fill_t fill,

  input  logic     b2s_valid,
  output logic     b2s_ready,
  input  b2s_msg_t b2s,

  output logic     s2b_valid,
  input  logic     s2b_ready,
  output s2b_msg_t s2b
);

  localparam int MODE_RANDOM = 0;
  localparam int MODE_FRAME = 1;

  localparam int READ_LENGTH = 12;
  localparam int WRITE_LENGTH = 14;
  localparam int REFRESH_LENGTH = 12;
  localparam int CRIT_AT = 8;
  localparam int LINE_AT = 14;
  localparam int WRITE_AFTER_READ = 72;
  localparam int CROSSING = 4;
  localparam int FIFO_DEPTH = 4;

  // settings, written by the test before or during the run
  int mode = MODE_RANDOM;
  int max_gap = 12;
  int max_wait = 600;
  int stall_percent = 0;
  bit hold_fills = 1'b0;
  bit hold_evicts = 1'b0;
  bit hold_drains = 1'b0;
  bit hold_flush = 1'b0;
  bit hold_messages = 1'b0;
  bit hold_answers = 1'b0;
  int messages_allowed = 0;
  bit release_fill [int];

  // Planted fault of the fill test: fills are taken only while the b2s channel moves, as
  // if they shared the message path.
  bit fills_behind_messages = 1'b0;
  initial fills_behind_messages = $test$plusargs("FILLS_BEHIND_MESSAGES");

  int errors = 0;
  int trace_line = -1;
  initial void'($value$plusargs("TRACE_LINE=%h", trace_line));

  // message log for the directed tests
  int fill_messages [int];
  int drain_messages [int];
  int partial_drains [int];
  int evict_messages [int];
  b2s_msg_t evict_log [$];
  b2s_msg_t urgent_log [$];
  int urgent_count [NCORE];
  int urgent_entry [NCORE];
  int urgent_shared [NCORE];
  longint urgent_edge [NCORE];
  int drain_done_count [NCORE];
  int fill_served [NCORE];
  longint last_done_edge [NCORE][2];
  int last_done_entry [NCORE][2];
  int sdram_writes = 0;

  // flush write-backs, logged at the bank side of the crossing
  typedef struct {
    b2s_msg_t msg;
    longint   taken;
    longint   answered;
  } flush_record_t;

  flush_record_t flush_log [$];
  bit            flush_outstanding = 1'b0;
  int            flush_answers = 0;

  typedef struct {
    b2s_msg_t msg;
    longint   arrival;
  } incoming_t;

  typedef struct {
    s2b_msg_t msg;
    longint   ready_at;
  } outgoing_t;

  incoming_t incoming [$];
  outgoing_t outgoing [$];

  logic [7:0] image [int];

  // places of (core, this bank)
  bit       fill_full [NCORE];
  line_t    fill_line [NCORE];
  logic [1:0] fill_dword [NCORE];
  longint   fill_since [NCORE];

  bit       evict_full [NCORE];
  b2s_msg_t evict_msg [NCORE];
  longint   evict_since [NCORE];

  bit       drain_full [NCORE][2];
  b2s_msg_t drain_msg [NCORE][2];
  longint   drain_since [NCORE][2];
  bit       urgent_set [NCORE][2];
  int       urgent_for [NCORE][2];
  int       rotation [NCORE];

  bit       flush_full;
  b2s_msg_t flush_msg;

  bit       write_next [NCORE];
  longint   read_end [NCORE];

  longint   sdram_cycle = 0;
  longint   busy_until = 0;
  int       frame_slot = 0;
  longint   frame_count = 0;

  function automatic void error(string text);
    errors++;
    $display("[%0t] slot side: %s", $realtime, text);
  endfunction

  function automatic logic [7:0] read_byte(int address);
    if (image.exists(address)) return image[address];
    return mem_model::initial_byte(address);
  endfunction

  function automatic logic [255:0] read_line(line_t line);
    logic [255:0] data;
    for (int i = 0; i < 32; i++) data[8*i +: 8] = read_byte((int'(line) << 5) + i);
    return data;
  endfunction

  function automatic void write_line(line_t line, logic [255:0] data, logic [31:0] mask,
                                     string what);
    string why;
    for (int i = 0; i < 32; i++) begin
      if (mask[i]) begin
        int address;
        address = (int'(line) << 5) + i;
        if (!mem_model::sdram_write(address, data[8*i +: 8], why))
          error({what, " wrote an older value: ", why});
        image[address] = data[8*i +: 8];
      end
    end
    sdram_writes++;
  endfunction

  function automatic void send(s2b_kind_t kind, int core, logic shared, logic [2:0] entry,
                               logic [255:0] data, int delay);
    outgoing_t o;
    o.msg.kind = kind;
    o.msg.core = 3'(core);
    o.msg.shared = shared;
    o.msg.entry = entry;
    o.msg.data = data;
    o.ready_at = sdram_cycle + delay + CROSSING;
    outgoing.push_back(o);
  endfunction

  // bank side of the crossings, handshakes sampled at the falling edge
  logic      b2s_taken, s2b_taken, fill_taken;
  b2s_msg_t  b2s_sample;
  b2s_fill_t fill_sample;

  always @(negedge clk_bank) begin
    b2s_taken <= b2s_valid && b2s_ready;
    b2s_sample <= b2s;
    s2b_taken <= s2b_valid && s2b_ready;
    fill_taken <= fill_valid && fill_ready;
    fill_sample <= fill;
  end

  // Both crossings feed one queue in the order of their bank-side handshakes, so that the
  // places see fills and other messages in the order in which the bank let them go.
  function automatic int queued(bit fills);
    int n;
    n = 0;
    foreach (incoming[i]) n += int'((incoming[i].msg.kind == B2S_FILL) == fills);
    return n;
  endfunction

  always @(posedge clk_bank) begin
    if (rst) begin
      incoming.delete();
      b2s_ready <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      if (b2s_taken) take(b2s_sample);
      if (b2s_taken && messages_allowed > 0) messages_allowed--;
      if (fill_taken) take_fill(fill_sample);
      b2s_ready <= (queued(1'b0) < FIFO_DEPTH - 1) && ($urandom_range(99) >= stall_percent)
                   && (!hold_messages || messages_allowed > 0);
      fill_ready <= (queued(1'b1) < FIFO_DEPTH - 1) && ($urandom_range(99) >= stall_percent)
                    && !(fills_behind_messages && b2s_valid && !b2s_ready);
    end
  end

  function automatic void take_fill(b2s_fill_t f);
    incoming_t i;
    int line;
    line = int'(f.line);
    if (f.core >= NCORE) begin
      error($sformatf("fill for core %0d", f.core));
      return;
    end
    if (f.line[1:0] != 2'(BANK)) error($sformatf("FILL for line %06h of another bank", f.line));
    fill_messages[line] = fill_messages.exists(line) ? fill_messages[line] + 1 : 1;
    if (line == trace_line)
      $display("edge %0d fill core %0d dword %0d", now, f.core, f.dword);
    i.msg = '0;
    i.msg.kind = B2S_FILL;
    i.msg.core = f.core;
    i.msg.line = f.line;
    i.msg.dword = f.dword;
    i.arrival = sdram_cycle;
    incoming.push_back(i);
  endfunction

  always @(posedge clk_bank) begin
    if (rst) begin
      outgoing.delete();
      flush_outstanding = 1'b0;
      s2b_valid <= 1'b0;
    end else begin
      if (s2b_taken && trace_line >= 0)
        $display("edge %0d s2b %s core %0d entry %0d data %064h", now, outgoing[0].msg.kind.name(),
                 outgoing[0].msg.core, outgoing[0].msg.entry, outgoing[0].msg.data);
      if (s2b_taken && outgoing[0].msg.kind == S2B_EVICT_DONE && outgoing[0].msg.core == FLUSH_CORE)
        flush_answered();
      if (s2b_taken) void'(outgoing.pop_front());
      if (s2b_valid && !s2b_taken) begin
        s2b_valid <= 1'b1;
      end else if (outgoing.size() > 0 && outgoing[0].ready_at <= sdram_cycle && !hold_answers
                   && $urandom_range(99) >= stall_percent) begin
        s2b_valid <= 1'b1;
        s2b <= outgoing[0].msg;
      end else begin
        s2b_valid <= 1'b0;
      end
    end
  end

  function automatic void take(b2s_msg_t m);
    incoming_t i;
    int line;
    line = int'(m.line);
    if (m.kind == B2S_EVICT && m.core == FLUSH_CORE) begin
      flush_taken(m);
      return;
    end
    if (m.core >= NCORE) begin
      error($sformatf("message for core %0d", m.core));
      return;
    end
    if (m.kind != B2S_URGENT && m.line[1:0] != 2'(BANK))
      error($sformatf("%s for line %06h of another bank", m.kind.name(), m.line));
    case (m.kind)
      B2S_FILL: error($sformatf("FILL of line %06h on the b2s channel", m.line));
      B2S_EVICT: begin
        evict_messages[line] = evict_messages.exists(line) ? evict_messages[line] + 1 : 1;
        evict_log.push_back(m);
      end
      B2S_DRAIN: begin
        drain_messages[line] = drain_messages.exists(line) ? drain_messages[line] + 1 : 1;
        if (m.mask != '1)
          partial_drains[line] = partial_drains.exists(line) ? partial_drains[line] + 1 : 1;
      end
      B2S_URGENT: begin
        urgent_log.push_back(m);
        urgent_count[m.core]++;
        urgent_entry[m.core] = int'(m.entry);
        urgent_shared[m.core] = int'(m.shared);
        urgent_edge[m.core] = now;
      end
      default: error($sformatf("unknown message kind %0d", m.kind));
    endcase
    if (line == trace_line)
      $display("edge %0d b2s %s core %0d shared %0d entry %0d mask %08h data %064h", now, m.kind.name(), m.core,
               m.shared, m.entry, m.mask, m.data);
    i.msg = m;
    i.arrival = sdram_cycle;
    incoming.push_back(i);
  endfunction

  // one flush write-back per bank from its issue to the answer the bank takes
  function automatic void flush_taken(b2s_msg_t m);
    incoming_t i;
    flush_record_t r;
    if (m.line[1:0] != 2'(BANK)) error($sformatf("flush write-back of line %06h of another bank", m.line));
    if (flush_outstanding)
      error($sformatf("second flush write-back (line %06h) while line %06h waits for its answer", m.line,
                      flush_log[$].msg.line));
    flush_outstanding = 1'b1;
    r.msg = m;
    r.taken = now;
    r.answered = -1;
    flush_log.push_back(r);
    if (int'(m.line) == trace_line)
      $display("edge %0d b2s flush write-back mask %08h data %064h", now, m.mask, m.data);
    i.msg = m;
    i.arrival = sdram_cycle;
    incoming.push_back(i);
  endfunction

  function automatic void flush_answered();
    if (!flush_outstanding || flush_log.size() == 0) begin
      error("flush answer with no flush write-back outstanding");
      return;
    end
    flush_outstanding = 1'b0;
    flush_log[$].answered = now;
    flush_answers++;
  endfunction

  function automatic void place_flush(b2s_msg_t m);
    if (flush_full) error($sformatf("flush write-back of line %06h into the full flush place", m.line));
    if (m.mask == '0) error($sformatf("flush write-back of line %06h with an empty mask", m.line));
    for (int w = 0; w < 8; w++)
      if (m.mask[4*w +: 4] != 4'h0 && m.mask[4*w +: 4] != 4'hF)
        error($sformatf("flush write-back of line %06h masks part of word %0d", m.line, w));
    flush_full = 1'b1;
    flush_msg = m;
  endfunction

  // places fill from the crossing
  function automatic void place(b2s_msg_t m);
    int c, p;
    c = int'(m.core);
    p = int'(m.shared);
    if (m.kind == B2S_EVICT && m.core == FLUSH_CORE) begin
      place_flush(m);
      return;
    end
    if (m.kind == B2S_DRAIN && flush_full && flush_msg.line == m.line)
      error($sformatf("DRAIN of line %06h issued while its flush write-back waits", m.line));
    case (m.kind)
      B2S_FILL: begin
        for (int k = 0; k < NCORE; k++)
          if (fill_full[k] && fill_line[k] == m.line)
            error($sformatf("second FILL of line %06h while the first waits", m.line));
        if (fill_full[c]) error($sformatf("FILL of core %0d into a full place", c));
        fill_full[c] = 1'b1;
        fill_line[c] = m.line;
        fill_dword[c] = m.dword;
        fill_since[c] = sdram_cycle;
      end
      B2S_EVICT: begin
        if (evict_full[c]) error($sformatf("EVICT of core %0d into a full place", c));
        if (m.mask == '0) error($sformatf("EVICT of core %0d with an empty mask", c));
        for (int w = 0; w < 8; w++)
          if (m.mask[4*w +: 4] != 4'h0 && m.mask[4*w +: 4] != 4'hF)
            error($sformatf("EVICT of core %0d masks part of word %0d", c, w));
        evict_full[c] = 1'b1;
        evict_msg[c] = m;
        evict_since[c] = sdram_cycle;
      end
      B2S_DRAIN: begin
        for (int k = 0; k < NCORE; k++) begin
          if (evict_full[k] && evict_msg[k].line == m.line)
            error($sformatf("DRAIN of line %06h issued while its eviction waits", m.line));
          if (fill_full[k] && fill_line[k] == m.line)
            error($sformatf("DRAIN of line %06h issued while its fill waits", m.line));
        end
        if (drain_full[c][p])
          error($sformatf("DRAIN of core %0d into its full %s place", c, p ? "shared" : "reserved"));
        drain_full[c][p] = 1'b1;
        drain_msg[c][p] = m;
        drain_since[c][p] = sdram_cycle;
      end
      B2S_URGENT: begin
        urgent_set[c][p] = 1'b1;
        urgent_for[c][p] = int'(m.entry);
      end
      default: ;
    endcase
  endfunction

  // slot work
  function automatic void serve_fill(int c);
    logic [255:0] line;
    if (!fill_full[c]) return;
    line = read_line(fill_line[c]);
    send(S2B_FILL_CRIT, c, 1'b0, 3'd0, {192'h0, line[64*fill_dword[c] +: 64]}, CRIT_AT);
    send(S2B_FILL_LINE, c, 1'b0, 3'd0, line, LINE_AT);
    fill_full[c] = 1'b0;
    fill_served[c]++;
  endfunction

  function automatic void serve_evict(int c);
    write_line(evict_msg[c].line, evict_msg[c].data, evict_msg[c].mask,
               $sformatf("eviction of core %0d", c));
    evict_full[c] = 1'b0;
    send(S2B_EVICT_DONE, c, 1'b0, 3'd0, '0, WRITE_LENGTH);
  endfunction

  function automatic void serve_drain(int c, int p);
    write_line(drain_msg[c][p].line, drain_msg[c][p].data, drain_msg[c][p].mask,
               $sformatf("drain of core %0d entry %0d", c, drain_msg[c][p].entry));
    drain_full[c][p] = 1'b0;
    if (urgent_set[c][p] && urgent_for[c][p] == int'(drain_msg[c][p].entry))
      urgent_set[c][p] = 1'b0;
    drain_done_count[c]++;
    last_done_edge[c][p] = now;
    last_done_entry[c][p] = int'(drain_msg[c][p].entry);
    send(S2B_DRAIN_DONE, c, drain_msg[c][p].shared, drain_msg[c][p].entry, '0, WRITE_LENGTH);
  endfunction

  function automatic void serve_flush();
    write_line(flush_msg.line, flush_msg.data, flush_msg.mask, "flush write-back");
    flush_full = 1'b0;
    send(S2B_EVICT_DONE, int'(FLUSH_CORE), 1'b0, 3'd0, '0, WRITE_LENGTH);
  endfunction

  // urgent places first, then the full places, each in rotation as the slot side does
  function automatic int drain_choice(int c);
    for (int k = 0; k < 2; k++) begin
      int p;
      p = (rotation[c] + k) % 2;
      if (drain_full[c][p] && urgent_set[c][p] && urgent_for[c][p] == int'(drain_msg[c][p].entry)) begin
        rotation[c] = (p + 1) % 2;
        return p;
      end
    end
    for (int k = 0; k < 2; k++) begin
      int p;
      p = (rotation[c] + k) % 2;
      if (drain_full[c][p]) begin
        rotation[c] = (p + 1) % 2;
        return p;
      end
    end
    return -1;
  endfunction

  function automatic bit has_drain(int c);
    return drain_full[c][0] || drain_full[c][1];
  endfunction

  function automatic int write_slot(int c);
    int p;
    if (evict_full[c] && !hold_evicts) begin
      serve_evict(c);
      return WRITE_LENGTH;
    end
    if (hold_drains) return 0;
    p = drain_choice(c);
    if (p >= 0) begin
      serve_drain(c, p);
      return WRITE_LENGTH;
    end
    if (flush_full && !hold_flush && !evict_full[c] && !has_drain(c)) begin
      serve_flush();
      return WRITE_LENGTH;
    end
    return 0;
  endfunction

  function automatic void drain_slot(int turn);
    bit waiting;
    waiting = 1'b0;
    for (int c = 0; c < NCORE; c++) waiting |= has_drain(c);
    if (flush_full && !hold_flush && !waiting) serve_flush();
    if (hold_drains) return;
    for (int k = 0; k < NCORE; k++) begin
      int c, p;
      c = (turn + k) % NCORE;
      if (has_drain(c)) begin
        p = drain_choice(c);
        serve_drain(c, p);
        return;
      end
    end
  endfunction

  // frame order R0..R5, W0..W5, D, F
  function automatic void frame_step();
    if (sdram_cycle < busy_until) return;
    if (frame_slot < NCORE) begin
      if (!(hold_fills && !fill_released(frame_slot))) serve_fill(frame_slot);
      busy_until = sdram_cycle + READ_LENGTH;
    end else if (frame_slot < 2 * NCORE) begin
      void'(write_slot(frame_slot - NCORE));
      busy_until = sdram_cycle + WRITE_LENGTH;
    end else if (frame_slot == 2 * NCORE) begin
      drain_slot(int'(frame_count % NCORE));
      busy_until = sdram_cycle + WRITE_LENGTH;
    end else begin
      busy_until = sdram_cycle + REFRESH_LENGTH;
    end
    frame_slot++;
    if (frame_slot == 2 * NCORE + 2) begin
      frame_slot = 0;
      frame_count++;
    end
  endfunction

  function automatic bit fill_released(int c);
    return release_fill.exists(int'(fill_line[c])) && release_fill[int'(fill_line[c])];
  endfunction

  function automatic bit read_ready(int c);
    return !write_next[c] && fill_full[c] && !(hold_fills && !fill_released(c));
  endfunction

  function automatic bit write_ready(int c);
    return sdram_cycle >= read_end[c] + WRITE_AFTER_READ;
  endfunction

  function automatic longint oldest_wait(int c);
    longint t;
    t = sdram_cycle;
    if (fill_full[c] && fill_since[c] < t) t = fill_since[c];
    if (evict_full[c] && evict_since[c] < t) t = evict_since[c];
    for (int p = 0; p < 2; p++) if (drain_full[c][p] && drain_since[c][p] < t) t = drain_since[c][p];
    return sdram_cycle - t;
  endfunction

  // One access at a time in random order. Each core still alternates its read and write
  // opportunities with the frame's spacing, because the bank may rely on a victim leaving
  // its eviction buffer before the same core's next fill.
  function automatic void random_step();
    int choices [$];
    int pick, c;
    if (sdram_cycle < busy_until) return;
    for (int k = 0; k < NCORE; k++) begin
      if (read_ready(k)) choices.push_back(k);
      if (write_ready(k) && ((evict_full[k] && !hold_evicts) || (has_drain(k) && !hold_drains)
                             || (write_next[k] && $urandom_range(3) == 0)))
        choices.push_back(NCORE + k);
      if (has_drain(k) && !hold_drains) choices.push_back(2 * NCORE + k);
    end
    if (flush_full && !hold_flush && $urandom_range(3) == 0) begin
      serve_flush();
      busy_until = sdram_cycle + WRITE_LENGTH + $urandom_range(max_gap);
      return;
    end
    if (choices.size() == 0) return;
    pick = choices[$urandom_range(choices.size() - 1)];
    foreach (choices[i]) begin
      c = choices[i] % NCORE;
      if (oldest_wait(c) > max_wait) pick = choices[i];
    end
    c = pick % NCORE;
    if (pick < NCORE) begin
      serve_fill(c);
      write_next[c] = 1'b1;
      read_end[c] = sdram_cycle + READ_LENGTH;
      busy_until = sdram_cycle + READ_LENGTH;
    end else if (pick < 2 * NCORE) begin
      busy_until = sdram_cycle + write_slot(c);
      write_next[c] = 1'b0;
    end else begin
      serve_drain(c, drain_choice(c));
      busy_until = sdram_cycle + WRITE_LENGTH;
    end
    busy_until += $urandom_range(max_gap);
  endfunction

  always @(posedge clk_sdram) begin
    if (rst) begin
      sdram_cycle <= 0;
      busy_until = 0;
      frame_slot = 0;
      frame_count = 0;
      flush_full = 1'b0;
      for (int c = 0; c < NCORE; c++) begin
        fill_full[c] = 1'b0;
        evict_full[c] = 1'b0;
        write_next[c] = 1'b0;
        read_end[c] = 0;
        rotation[c] = 0;
        for (int p = 0; p < 2; p++) begin
          drain_full[c][p] = 1'b0;
          urgent_set[c][p] = 1'b0;
        end
      end
    end else begin
      sdram_cycle <= sdram_cycle + 1;
      while (incoming.size() > 0 && incoming[0].arrival + CROSSING <= sdram_cycle)
        place(incoming.pop_front().msg);
      if (mode == MODE_FRAME) frame_step();
      else random_step();
    end
  end

  // an answer of this kind for core c is queued and due
  function automatic bit answer_due(s2b_kind_t kind, int c);
    foreach (outgoing[i])
      if (outgoing[i].msg.kind == kind && int'(outgoing[i].msg.core) == c && outgoing[i].ready_at <= sdram_cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit idle();
    bit busy;
    busy = incoming.size() > 0 || outgoing.size() > 0 || flush_full;
    for (int c = 0; c < NCORE; c++)
      busy |= fill_full[c] || evict_full[c] || drain_full[c][0] || drain_full[c][1];
    return !busy;
  endfunction

  function automatic int places_full();
    int n;
    n = int'(flush_full);
    for (int c = 0; c < NCORE; c++)
      n += int'(fill_full[c]) + int'(evict_full[c]) + int'(drain_full[c][0]) + int'(drain_full[c][1]);
    return n;
  endfunction

endmodule
