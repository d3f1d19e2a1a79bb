`timescale 1ns / 1ps

module bank_tb;

  import ctrl_pkg::*;

  localparam int BANK = 0;

  // Cycles from the edge that takes a request to the edge that samples its stage 6 answer.
  // A store answered sooner, or later than the one cycle of the skid, is an error, because
  // the load windows and the store dates below rest on it.
  localparam int PIPE_LATENCY = 5;

  localparam int LOAD_BOUND = 3000;
  localparam int STORE_BOUND = 40000;
  localparam int STALL_BOUND = 20000;

  logic clk_bank = 1'b0;
  logic clk_sdram = 1'b0;
  logic rst_bank = 1'b1;

  always #6.667 clk_bank = ~clk_bank;
  always #5 clk_sdram = ~clk_sdram;

  logic      [NCORE-1:0] req_valid = '0, req_ready, rsp_valid;
  bank_req_t [NCORE-1:0] req;
  bank_rsp_t [NCORE-1:0] rsp;

  logic      fill_valid, fill_ready;
  b2s_fill_t fill;
  logic      b2s_valid, b2s_ready, s2b_valid, s2b_ready;
  b2s_msg_t  b2s;
  s2b_msg_t  s2b;

  logic [7:0]  cc_inject = '0;
  logic [15:0] corrected, uncorrectable;
  logic [3:0]  occupancy;
  logic        cc_flush = 1'b0;
  logic        cc_done_toggle;

  logic       inject_valid = 1'b0;
  dword_t     inject_dword = '0;
  logic [6:0] inject_bit = '0;
  logic       close_valid = 1'b0;
  logic [2:0] close_entry = '0;
  logic       lookup_valid, port_b_write;
  logic [9:0] lookup_index, port_b_index;
  logic [2:0] hooks;

  longint now = 0;

  bank_dut dut (
    .clk_bank, .rst_bank,
    .req_valid, .req_ready, .req, .rsp_valid, .rsp,
    .fill_valid, .fill_ready, .fill,
    .b2s_valid, .b2s_ready, .b2s, .s2b_valid, .s2b_ready, .s2b,
    .cc_inject, .corrected, .uncorrectable, .occupancy,
    .cc_flush, .cc_done_toggle,
    .inject_valid, .inject_dword, .inject_bit, .close_valid, .close_entry,
    .lookup_valid, .lookup_index, .port_b_write, .port_b_index, .hooks
  );

  bank_slot_model #(.BANK(BANK)) slots (
    .clk_bank, .clk_sdram, .rst(rst_bank), .now,
    .fill_valid, .fill_ready, .fill,
    .b2s_valid, .b2s_ready, .b2s,
    .s2b_valid, .s2b_ready, .s2b
  );

  int errors = 0;
  int watchdog_errors = 0;
  bit trace = 1'b0;
  bit stop = 1'b0;
  longint edge_limit = 3_000_000;

  // a watchdog ends the test, since whatever waits on the lost answer would hang
  always @(posedge stop) finish();
  string test_name;

  function automatic void watchdog(string text);
    watchdog_errors++;
    fail(text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("[%0t] edge %0d: %s", $realtime, now, text);
  endfunction

  // port drivers

  typedef struct {
    int         id;
    dword_t     dword;
    logic [63:0] data;
    logic [7:0] be;
    logic [SEQ_W-1:0] seq;
    longint     posted;
    longint     sent_edge;
    int         tag;
  } store_t;

  typedef enum int { LOAD_EMPTY, LOAD_ISSUE, LOAD_WAIT } load_state_t;
  typedef enum int { SENT_NONE, SENT_LOAD, SENT_STORE } sent_kind_t;

  // fixed rings, not arrays of queues, which Verilator 5.046 corrupts in clocked processes
  localparam int POSTED_DEPTH = 64;
  store_t      posted_buf [NCORE][POSTED_DEPTH];
  int          posted_head [NCORE];
  int          posted_count [NCORE];
  store_t      queue [NCORE][SQ_DEPTH];
  int          queue_count [NCORE];
  int          sent [NCORE];
  logic [SEQ_W-1:0] next_seq [NCORE];
  sent_kind_t  presented [NCORE];
  int          presented_index [NCORE];

  load_state_t load_state [NCORE];
  dword_t      load_dword [NCORE];
  longint      load_edge [NCORE];
  longint      load_start [NCORE];
  logic [7:0]  load_skip [NCORE];
  logic [63:0] load_snapshot [NCORE];
  int          load_tag [NCORE];
  bit          load_discard [NCORE];
  bit          load_error_expected [NCORE];
  logic [63:0] load_result [NCORE];
  logic        load_result_error [NCORE];
  longint      load_latency [NCORE];
  longint      load_taken_edge [NCORE];
  int          loads_done [NCORE];

  int  stores_accepted [NCORE];
  int  refusals [NCORE];
  longint last_refusal [NCORE];
  longint last_accept [NCORE];
  longint last_store_handshake [NCORE];
  int  store_ids = 0;
  int  error_answers = 0;
  longint last_progress = 0;
  int  store_latency_min = 1 << 30;
  int  store_latency_max = 0;
  int  load_latency_max = 0;

  typedef struct {
    int          port;
    dword_t      dword;
    logic [63:0] data;
    int          tag;
  } expectation_t;

  expectation_t expected_loads [$];

  // edges at which a tagged request was first offered to the bank, first taken and first
  // answered, and whether a tagged store was refused
  longint tag_offered [int];
  longint tag_taken [int];
  longint tag_answered [int];
  bit     tag_refused [int];

  // array port coincidence, the case of the port B bypass
  int coincidences = 0;
  always @(negedge clk_bank)
    if (!rst_bank && lookup_valid && port_b_write && lookup_index == port_b_index) coincidences++;

  // answers of one watched port, with the store latency, -1 for a load
  bit     watch_answers = 1'b0;
  int     watched_port = -1;
  longint answer_edges [$];
  int     answer_latency [$];

  function automatic void answer_load(int p);
    string why;
    longint low;
    load_latency[p] = now - load_edge[p];
    if (load_latency[p] < PIPE_LATENCY)
      fail($sformatf("port %0d load answered %0d edges after it was taken", p, load_latency[p]));
    if (load_latency[p] > load_latency_max) load_latency_max = int'(load_latency[p]);
    low = load_edge[p] + PIPE_LATENCY - 1;
    if (low > now - 1) low = now - 1;
    if (watch_answers && p == watched_port) begin
      answer_edges.push_back(now);
      answer_latency.push_back(-1);
    end
    note_answered(load_tag[p], 1'b0);
    load_result[p] = answer[p].rdata;
    load_result_error[p] = answer[p].error;
    load_taken_edge[p] = now;
    if (answer[p].error) begin
      error_answers++;
      if (!load_error_expected[p])
        fail($sformatf("port %0d load of %06h answered with the error flag", p, load_dword[p]));
    end else if (!mem_model::check_load(load_dword[p], low, now - 1, load_skip[p], answer[p].rdata, why)) begin
      fail($sformatf("port %0d load stale or wrong: %s", p, why));
    end
    // Expectations are checked against what the core sees, the answer with its own queued
    // stores merged over it. A load discarded by a core reset never reaches the core.
    for (int k = 0; k < expected_loads.size() && !load_discard[p]; k++) begin
      if (expected_loads[k].tag >= 0 ? expected_loads[k].tag == load_tag[p]
          : expected_loads[k].port == p && expected_loads[k].dword == load_dword[p]) begin
        logic [63:0] mask, seen;
        mask = '0;
        for (int i = 0; i < 8; i++) if (load_skip[p][i]) mask[8*i +: 8] = 8'hFF;
        seen = (answer[p].rdata & ~mask) | (load_snapshot[p] & mask);
        if (seen != expected_loads[k].data)
          fail($sformatf("port %0d load of %06h got %016h (bank %016h, own stores under mask %02h), case expects %016h",
                         p, load_dword[p], seen, answer[p].rdata, load_skip[p], expected_loads[k].data));
        expected_loads.delete(k);
        break;
      end
    end
    load_state[p] = LOAD_EMPTY;
    load_discard[p] = 1'b0;
    loads_done[p]++;
  endfunction

  function automatic bit head_answered(int p);
    return queue_count[p] > 0 && sent[p] > 0 && answer[p].seq == queue[p][0].seq;
  endfunction

  // A store is dated by the edge after its stage 5 cycle, not by the edge that samples its
  // RSP_ACCEPT, because an accept that meets a fill answer of its port leaves a cycle late
  // through the skid while a load one cycle behind has already taken its bytes. The stores
  // of an edge are applied before its loads are checked, the delayed ones first.
  function automatic void apply_accepts();
    for (int late = 1; late >= 0; late--)
      for (int p = 0; p < NCORE; p++)
        if (answer_valid[p] && answer[p].kind == RSP_ACCEPT && head_answered(p)
            && (now - queue[p][0].sent_edge > PIPE_LATENCY) == (late == 1))
          mem_model::store(queue[p][0].sent_edge + PIPE_LATENCY, queue[p][0].dword, queue[p][0].data,
                           queue[p][0].be);
  endfunction

  function automatic void answer_store(int p);
    if (!head_answered(p)) begin
      fail($sformatf("port %0d %s for seq %0d, oldest unaccepted store has seq %0d (squashed or stale store answered)",
                     p, answer[p].kind.name(), answer[p].seq, queue_count[p] > 0 ? int'(queue[p][0].seq) : -1));
      return;
    end
    if (now - queue[p][0].sent_edge < PIPE_LATENCY || now - queue[p][0].sent_edge > PIPE_LATENCY + 1)
      fail($sformatf("port %0d store answered %0d edges after it was taken", p, now - queue[p][0].sent_edge));
    if (watch_answers && p == watched_port) begin
      answer_edges.push_back(now);
      answer_latency.push_back(int'(now - queue[p][0].sent_edge));
    end
    note_answered(queue[p][0].tag, answer[p].kind == RSP_REFUSE);
    if (answer[p].kind == RSP_ACCEPT) begin
      int latency;
      latency = int'(now - queue[p][0].sent_edge);
      if (latency < store_latency_min) store_latency_min = latency;
      if (latency > store_latency_max) store_latency_max = latency;
      for (int k = 0; k + 1 < SQ_DEPTH; k++) queue[p][k] = queue[p][k + 1];
      queue_count[p]--;
      sent[p]--;
      stores_accepted[p]++;
      last_accept[p] = now;
    end else begin
      sent[p] = 0;
      refusals[p]++;
      last_refusal[p] = now;
    end
  endfunction

  // The bank's outputs are taken at the falling edge, when they are settled for the cycle,
  // and used at the next rising edge. This keeps the drivers free of races with a bank that
  // updates state with blocking assignments.
  logic      [NCORE-1:0] taken_sample, answer_valid;
  bank_rsp_t [NCORE-1:0] answer;

  always @(negedge clk_bank) begin
    taken_sample <= req_valid & req_ready;
    answer_valid <= rsp_valid;
    answer <= rsp;
  end

  always @(posedge clk_bank) begin
    if (rst_bank) begin
      for (int p = 0; p < NCORE; p++) begin
        sent[p] = 0;
        next_seq[p] = '0;
        presented[p] = SENT_NONE;
        queue_count[p] = 0;
        if (load_state[p] == LOAD_WAIT) load_state[p] = LOAD_ISSUE;
      end
      req_valid <= '0;
      last_progress = now;
    end else begin
      now = now + 1;
      apply_accepts();
      for (int p = 0; p < NCORE; p++) begin
        bit taken;
        taken = taken_sample[p];
        if (trace && (taken || answer_valid[p]))
          $display("edge %0d port %0d taken %0d %s idx %0d sent %0d queue %0d answer %0d %s seq %0d", now, p,
                   taken, presented[p].name(), presented_index[p], sent[p], queue_count[p],
                   answer_valid[p], answer[p].kind.name(), answer[p].seq);

        if (taken && presented[p] == SENT_STORE) begin
          last_store_handshake[p] = now;
          if (presented_index[p] < queue_count[p]) begin
            queue[p][presented_index[p]].sent_edge = now;
            note_taken(queue[p][presented_index[p]].tag);
          end
        end

        if (taken && presented[p] == SENT_LOAD) begin
          load_state[p] = LOAD_WAIT;
          load_edge[p] = now;
          load_skip[p] = '0;
          note_taken(load_tag[p]);
          for (int k = 0; k < queue_count[p]; k++) begin
            if (queue[p][k].dword != load_dword[p]) continue;
            load_skip[p] |= queue[p][k].be;
            for (int i = 0; i < 8; i++)
              if (queue[p][k].be[i]) load_snapshot[p][8*i +: 8] = queue[p][k].data[8*i +: 8];
          end
        end

        if (answer_valid[p]) begin
          last_progress = now;
          case (answer[p].kind)
            RSP_LOAD:
              if (load_state[p] == LOAD_WAIT) answer_load(p);
              else fail($sformatf("port %0d load answer without a load outstanding", p));
            RSP_ACCEPT, RSP_REFUSE: answer_store(p);
            default: fail($sformatf("port %0d answer of kind %0d", p, answer[p].kind));
          endcase
        end

        // the port counts a store taken in the cycle of a refusal as never sent
        if (taken && presented[p] == SENT_STORE && last_refusal[p] != now)
          sent[p]++;

        if (posted_count[p] > 0 && queue_count[p] < SQ_DEPTH) begin
          queue[p][queue_count[p]] = posted_buf[p][posted_head[p]];
          queue[p][queue_count[p]].seq = next_seq[p];
          queue_count[p]++;
          posted_head[p] = (posted_head[p] + 1) % POSTED_DEPTH;
          posted_count[p]--;
          next_seq[p] = next_seq[p] + 1'b1;
        end

        if (load_state[p] == LOAD_ISSUE) begin
          presented[p] = SENT_LOAD;
          note_offered(load_tag[p]);
          req_valid[p] <= 1'b1;
          req[p] <= '{store: 1'b0, seq: '0, dword: load_dword[p], wdata: '0, be: 8'hFF};
        end else if (sent[p] < queue_count[p]) begin
          presented[p] = SENT_STORE;
          presented_index[p] = sent[p];
          note_offered(queue[p][sent[p]].tag);
          req_valid[p] <= 1'b1;
          req[p] <= '{store: 1'b1, seq: queue[p][sent[p]].seq, dword: queue[p][sent[p]].dword,
                      wdata: queue[p][sent[p]].data, be: queue[p][sent[p]].be};
        end else begin
          presented[p] = SENT_NONE;
          req_valid[p] <= 1'b0;
        end

        if (load_state[p] == LOAD_WAIT && now - load_edge[p] == LOAD_BOUND)
          watchdog($sformatf("port %0d load of %06h not answered within %0d edges", p, load_dword[p], LOAD_BOUND));
        if (queue_count[p] > 0 && now - queue[p][0].posted == STORE_BOUND)
          watchdog($sformatf("port %0d store to %06h not accepted within %0d edges", p, queue[p][0].dword,
                         STORE_BOUND));
      end
      if (busy() && now - last_progress == STALL_BOUND)
        watchdog($sformatf("no answer on any port for %0d edges with work outstanding", STALL_BOUND));
      if (now == edge_limit) fail($sformatf("test still running after %0d edges", edge_limit));
      if (watchdog_errors > 0 || now == edge_limit) stop = 1'b1;
    end
  end

  function automatic void note_offered(int tag);
    if (tag >= 0 && !tag_offered.exists(tag)) tag_offered[tag] = now + 1;
  endfunction

  function automatic void note_taken(int tag);
    if (tag >= 0 && !tag_taken.exists(tag)) tag_taken[tag] = now;
  endfunction

  function automatic void note_answered(int tag, bit refused);
    if (tag >= 0 && !tag_answered.exists(tag)) tag_answered[tag] = now;
    if (tag >= 0 && refused) tag_refused[tag] = 1'b1;
  endfunction

  function automatic bit busy();
    for (int p = 0; p < NCORE; p++)
      if (posted_count[p] > 0 || queue_count[p] > 0 || load_state[p] != LOAD_EMPTY) return 1'b1;
    return 1'b0;
  endfunction

  // test api

  function automatic void post_store(int p, dword_t dword, logic [63:0] data, logic [7:0] be,
                                     int tag = -1);
    store_t s;
    s.id = store_ids++;
    s.tag = tag;
    s.dword = dword;
    s.data = data;
    s.be = be;
    s.posted = now;
    s.sent_edge = now;
    s.seq = '0;
    if (posted_count[p] == POSTED_DEPTH) begin
      fail($sformatf("port %0d posted more than %0d stores", p, POSTED_DEPTH));
      return;
    end
    posted_buf[p][(posted_head[p] + posted_count[p]) % POSTED_DEPTH] = s;
    posted_count[p]++;
  endfunction

  task automatic start_load(int p, dword_t dword, int tag = -1);
    while (load_state[p] != LOAD_EMPTY) @(posedge clk_bank);
    load_tag[p] = tag;
    load_dword[p] = dword;
    load_start[p] = now;
    load_state[p] = LOAD_ISSUE;
  endtask

  task automatic finish_load(int p);
    while (load_state[p] != LOAD_EMPTY) @(posedge clk_bank);
  endtask

  task automatic load(int p, dword_t dword, output logic [63:0] data);
    start_load(p, dword);
    finish_load(p);
    data = load_result[p];
  endtask

  task automatic stores_done(int p);
    while (posted_count[p] > 0 || queue_count[p] > 0) @(posedge clk_bank);
  endtask

  task automatic quiet(int limit = 200000);
    longint start;
    start = now;
    while (busy() && now - start < limit) @(posedge clk_bank);
    if (busy()) fail("ports still busy at the end of the wait");
  endtask

  task automatic edges(int n);
    repeat (n) @(posedge clk_bank);
  endtask

  function automatic dword_t dword_of(int tag, int set, int word);
    return {11'(tag), 8'(set), 2'(BANK), 2'(word)};
  endfunction

  function automatic line_t line_of(dword_t d);
    return d[22:2];
  endfunction

  function automatic int fills_of(dword_t d);
    int l;
    l = int'(line_of(d));
    return slots.fill_messages.exists(l) ? slots.fill_messages[l] : 0;
  endfunction

  function automatic int partial_drains_of(dword_t d);
    int l;
    l = int'(line_of(d));
    return slots.partial_drains.exists(l) ? slots.partial_drains[l] : 0;
  endfunction

  function automatic int drains_of(dword_t d);
    int l;
    l = int'(line_of(d));
    return slots.drain_messages.exists(l) ? slots.drain_messages[l] : 0;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  // loads every dword that a store touched from port 0 with nothing else running, so each
  // must return exactly the last accepted value
  task automatic final_reads();
    logic [63:0] data;
    int count;
    count = 0;
    quiet();
    foreach (mem_model::touched_list[k]) begin
      dword_t d;
      d = mem_model::touched_list[k];
      load(0, d, data);
      if (data != mem_model::current(d))
        fail($sformatf("final read of %06h got %016h, last accepted %016h", d, data, mem_model::current(d)));
      count++;
    end
    $display("final reads: %0d dwords", count);
  endtask

  task automatic reset_bank();
    rst_bank = 1'b1;
    edges(4);
    @(negedge clk_bank);
    rst_bank = 1'b0;
    edges(2);
  endtask

  task automatic need_hook(int index, string name);
    if (!hooks[index]) begin
      fail($sformatf("cache_bank has no %s test hook, so %s cannot run", name, test_name));
      finish();
    end
  endtask

  task automatic inject(dword_t dword, int bit_index);
    need_hook(0, "dbg_inject");
    @(negedge clk_bank);
    inject_valid = 1'b1;
    inject_dword = dword;
    inject_bit = 7'(bit_index);
    @(negedge clk_bank);
    inject_valid = 1'b0;
  endtask

  task automatic force_close(int entry);
    need_hook(1, "dbg_close");
    @(negedge clk_bank);
    close_valid = 1'b1;
    close_entry = 3'(entry);
    @(negedge clk_bank);
    close_valid = 1'b0;
  endtask

  // brings a line in and waits for its install
  task automatic make_resident(int p, dword_t d);
    logic [63:0] data;
    load(p, d, data);
    edges(40);
  endtask

  task automatic finish();
    int passed;
    if (slots.errors > 0) begin
      errors += slots.errors;
      $display("slot side reported %0d errors", slots.errors);
    end
    passed = errors == 0 ? 1 : 0;
    $display("%s: stores accepted %0d, refusals %0d, loads %0d, store latency %0d..%0d, load latency max %0d, sdram writes %0d",
             test_name, sum(stores_accepted), sum(refusals), sum(loads_done), store_latency_min,
             store_latency_max, load_latency_max, slots.sdram_writes);
    $display("%s %s", test_name, passed ? "PASS" : "FAIL");
    $display("%0d passed, %0d failed", passed, 1 - passed);
    if (passed) $finish;
    else $fatal(1, "%s failed with %0d errors", test_name, errors);
  endtask

  function automatic int sum(int values [NCORE]);
    int s;
    s = 0;
    foreach (values[i]) s += values[i];
    return s;
  endfunction

  `include "bank_tests.svh"

  initial begin
    int seed;
    if (!$value$plusargs("TEST=%s", test_name)) begin
      $display("no +TEST given");
      $fatal(1, "no test");
    end
    if (!$value$plusargs("SEED=%d", seed)) seed = 1;
    trace = $test$plusargs("TRACE_PORTS");
    void'($value$plusargs("EDGES=%d", edge_limit));
    void'($urandom(seed));
    mem_model::clear();
    for (int p = 0; p < NCORE; p++) begin
      load_state[p] = LOAD_EMPTY;
      load_tag[p] = -1;
      load_discard[p] = 1'b0;
      load_error_expected[p] = 1'b0;
      stores_accepted[p] = 0;
      refusals[p] = 0;
      loads_done[p] = 0;
      last_refusal[p] = -1;
      posted_head[p] = 0;
      posted_count[p] = 0;
      queue_count[p] = 0;
      last_accept[p] = -1;
    end
    $display("%s seed %0d, hooks inject %0d close %0d array %0d", test_name, seed, hooks[0], hooks[1],
             hooks[2]);
    reset_bank();
    run_test(test_name);
    finish();
  end

endmodule
