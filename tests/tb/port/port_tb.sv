`timescale 1ns/1ps

module port_tb;
  import ctrl_pkg::*;

  // run options
  string       test_name = "tb_port_random";
  string       fault = "none";
  int unsigned seed = 1;
  int          ops = 2000;

  `include "random.svh"

  function automatic logic [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  bit trace = 1'b0;

  // failures
  int errors = 0;

  bit stop_at_first = 1'b0;

  // a planted fault needs to be caught once, and a failing port is left after twenty lines
  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL %s: %s (t=%0t)", test_name, message, $time);
    if (stop_at_first || errors == 20) begin
      $display("0 passed, 1 failed");
      $fatal(1, "%s stopped at its failures", test_name);
    end
  endfunction

  // clocks, 50 and 75 MHz, unrelated phases and a slow drift
  logic clk_core = 1'b0;
  logic clk_bank = 1'b0;
  real  core_half = 10.0;
  real  bank_half = 20.0 / 3.0;
  bit   clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    #(real'(rand_range(0, 19999)) / 1000.0);
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_on);
    #(real'(rand_range(0, 13333)) / 1000.0);
    forever #(bank_half) clk_bank = ~clk_bank;
  end

  initial begin
    real core_drift, bank_drift;
    core_drift = 0.0;
    bank_drift = 0.0;
    wait (clocks_on);
    forever begin
      #997;
      core_drift += real'(rand_range(-10, 10)) * 0.0002;
      bank_drift += real'(rand_range(-10, 10)) * 0.0002;
      if (core_drift > 0.01)  core_drift = 0.01;
      if (core_drift < -0.01) core_drift = -0.01;
      if (bank_drift > 0.01)  bank_drift = 0.01;
      if (bank_drift < -0.01) bank_drift = -0.01;
      core_half = 10.0 * (1.0 + core_drift);
      bank_half = 20.0 / 3.0 * (1.0 + bank_drift);
    end
  end

  // resets
  logic rst_core = 1'b1;
  logic rst_fifo_core = 1'b1;
  logic rst_bank = 1'b1;
  logic rst_fifo_bank = 1'b1;

  // core side
  logic      cp_req_valid = 1'b0;
  logic      cp_req_ready;
  cp_req_t   cp_req;
  logic      cp_rsp_valid;
  cp_rsp_t   cp_rsp;
  logic      cp_fence_done;
  logic      cp_discard = 1'b0;
  logic      port_busy;
  logic      mon_load_start, mon_load_done, mon_load_local;

  // bank side
  logic [NBANK-1:0]      req_valid;
  logic [NBANK-1:0]      req_ready = '0;
  bank_req_t             req;
  logic [NBANK-1:0]      rsp_valid = '0;
  bank_rsp_t [NBANK-1:0] rsp;

  // planted faults at the port boundary
  logic discard_to_port;
  logic fence_done_seen;
  logic early_fence = 1'b0;
  logic fence_faked = 1'b0;

  assign discard_to_port = cp_discard && fault != "ignore_discard";
  assign fence_done_seen = (fault == "early_fence") ? early_fence : cp_fence_done;

  core_port dut (
    .clk_core,
    .rst_core,
    .rst_fifo_core,
    .clk_bank,
    .rst_bank,
    .rst_fifo_bank,
    .cp_req_valid,
    .cp_req_ready,
    .cp_req,
    .cp_rsp_valid,
    .cp_rsp,
    .cp_fence_done,
    .cp_discard     (discard_to_port),
    .port_busy,
    .mon_load_start,
    .mon_load_done,
    .mon_load_local,
    .req_valid,
    .req_ready,
    .req,
    .rsp_valid,
    .rsp
  );

  // A twin of the port that sees a bank reset land just before a clk_bank edge, while the port
  // sees it just after. The bank's rsp_valid and req_ready are then cleared at the edge
  // itself, so every register of the port's bank side that samples them may take either value.
  // At such an edge the test takes each bit from the port or from the twin at random, and then
  // copies the result into the twin, which runs in step with the port everywhere else.
  logic                  cut_early = 1'b0;
  logic                  twin_req_ready, twin_rsp_valid, twin_fence_done, twin_busy;
  cp_rsp_t               twin_rsp;
  logic                  twin_load_start, twin_load_done, twin_load_local;
  logic [NBANK-1:0]      twin_req_valid;
  bank_req_t             twin_req;

  core_port twin (
    .clk_core,
    .rst_core,
    .rst_fifo_core,
    .clk_bank,
    .rst_bank       (rst_bank || cut_early),
    .rst_fifo_bank,
    .cp_req_valid,
    .cp_req_ready   (twin_req_ready),
    .cp_req,
    .cp_rsp_valid   (twin_rsp_valid),
    .cp_rsp         (twin_rsp),
    .cp_fence_done  (twin_fence_done),
    .cp_discard     (discard_to_port),
    .port_busy      (twin_busy),
    .mon_load_start (twin_load_start),
    .mon_load_done  (twin_load_done),
    .mon_load_local (twin_load_local),
    .req_valid      (twin_req_valid),
    .req_ready      (req_ready & ~{NBANK{cut_early}}),
    .req            (twin_req),
    .rsp_valid      (rsp_valid & ~{NBANK{cut_early}}),
    .rsp
  );

  int cut_edges = 0, cut_bits = 0;

  function automatic logic [63:0] cut_mix(logic [63:0] port, logic [63:0] early);
    logic [63:0] keep;
    keep = rand64();
    cut_bits += $countones(port ^ early);
    return (port & keep) | (early & ~keep);
  endfunction

  task automatic cut_port();
    logic [1:0] state;
    cut_edges++;
    dut.bank_side.started      = 1'(cut_mix(64'(dut.bank_side.started), 64'(twin.bank_side.started)));
    dut.bank_side.running      = 1'(cut_mix(64'(dut.bank_side.running), 64'(twin.bank_side.running)));
    dut.bank_side.scanning     = 1'(cut_mix(64'(dut.bank_side.scanning), 64'(twin.bank_side.scanning)));
    dut.bank_side.sent         = 3'(cut_mix(64'(dut.bank_side.sent), 64'(twin.bank_side.sent)));
    dut.bank_side.send_seq     = SEQ_W'(cut_mix(64'(dut.bank_side.send_seq), 64'(twin.bank_side.send_seq)));
    dut.bank_side.stores_freed = SEQ_W'(cut_mix(64'(dut.bank_side.stores_freed), 64'(twin.bank_side.stores_freed)));
    state = 2'(cut_mix(64'(dut.bank_side.slot_state), 64'(twin.bank_side.slot_state)));
    dut.bank_side.slot_busy    = 1'(cut_mix(64'(dut.bank_side.slot_busy), 64'(twin.bank_side.slot_busy)));
    dut.bank_side.slot_orphan  = 1'(cut_mix(64'(dut.bank_side.slot_orphan), 64'(twin.bank_side.slot_orphan)));
    dut.bank_side.fifo_reset_q = 1'(cut_mix(64'(dut.bank_side.fifo_reset_q), 64'(twin.bank_side.fifo_reset_q)));
    dut.bank_side.taken_phase  = 1'(cut_mix(64'(dut.bank_side.taken_phase), 64'(twin.bank_side.taken_phase)));
    dut.bank_side.answer_phase = 1'(cut_mix(64'(dut.bank_side.answer_phase), 64'(twin.bank_side.answer_phase)));
    dut.bank_side.answered     = 1'(cut_mix(64'(dut.bank_side.answered), 64'(twin.bank_side.answered)));
    dut.bank_side.snap_hit     = 1'(cut_mix(64'(dut.bank_side.snap_hit), 64'(twin.bank_side.snap_hit)));
    dut.bank_side.snap_half    = 1'(cut_mix(64'(dut.bank_side.snap_half), 64'(twin.bank_side.snap_half)));
    dut.bank_side.snap_be      = 4'(cut_mix(64'(dut.bank_side.snap_be), 64'(twin.bank_side.snap_be)));
    dut.bank_side.snap_word    = 32'(cut_mix(64'(dut.bank_side.snap_word), 64'(twin.bank_side.snap_word)));
    dut.bank_side.slot_data    = cut_mix(dut.bank_side.slot_data, twin.bank_side.slot_data);
    dut.bank_side.slot_error   = 1'(cut_mix(64'(dut.bank_side.slot_error), 64'(twin.bank_side.slot_error)));
    dut.bank_side.load_bank    = 2'(cut_mix(64'(dut.bank_side.load_bank), 64'(twin.bank_side.load_bank)));
    dut.bank_side.scan_seq     = 3'(cut_mix(64'(dut.bank_side.scan_seq), 64'(twin.bank_side.scan_seq)));
    dut.bank_side.covered      = 8'(cut_mix(64'(dut.bank_side.covered), 64'(twin.bank_side.covered)));
    dut.bank_side.flight_bank  = 2'(cut_mix(64'(dut.bank_side.flight_bank), 64'(twin.bank_side.flight_bank)));
    dut.bank_side.sync_bank_reset.meta = 1'(cut_mix(64'(dut.bank_side.sync_bank_reset.meta),
                                                    64'(twin.bank_side.sync_bank_reset.meta)));
    dut.bank_side.sync_bank_reset.q    = 1'(cut_mix(64'(dut.bank_side.sync_bank_reset.q),
                                                    64'(twin.bank_side.sync_bank_reset.q)));
    dut.sync_to_core.meta      = 3'(cut_mix(64'(dut.sync_to_core.meta), 64'(twin.sync_to_core.meta)));
    dut.sync_to_core.q         = 3'(cut_mix(64'(dut.sync_to_core.q), 64'(twin.sync_to_core.q)));

    // an unused state code is where a real register could land as well
    /* verilator lint_off ENUMVALUE */
    dut.bank_side.slot_state = state;
    /* verilator lint_on ENUMVALUE */

    twin.bank_side.started      = dut.bank_side.started;
    twin.bank_side.running      = dut.bank_side.running;
    twin.bank_side.scanning     = dut.bank_side.scanning;
    twin.bank_side.sent         = dut.bank_side.sent;
    twin.bank_side.send_seq     = dut.bank_side.send_seq;
    twin.bank_side.stores_freed = dut.bank_side.stores_freed;
    twin.bank_side.slot_state   = dut.bank_side.slot_state;
    twin.bank_side.slot_busy    = dut.bank_side.slot_busy;
    twin.bank_side.slot_orphan  = dut.bank_side.slot_orphan;
    twin.bank_side.fifo_reset_q = dut.bank_side.fifo_reset_q;
    twin.bank_side.taken_phase  = dut.bank_side.taken_phase;
    twin.bank_side.answer_phase = dut.bank_side.answer_phase;
    twin.bank_side.answered     = dut.bank_side.answered;
    twin.bank_side.snap_hit     = dut.bank_side.snap_hit;
    twin.bank_side.snap_half    = dut.bank_side.snap_half;
    twin.bank_side.snap_be      = dut.bank_side.snap_be;
    twin.bank_side.snap_word    = dut.bank_side.snap_word;
    twin.bank_side.slot_data    = dut.bank_side.slot_data;
    twin.bank_side.slot_error   = dut.bank_side.slot_error;
    twin.bank_side.load_bank    = dut.bank_side.load_bank;
    twin.bank_side.scan_seq     = dut.bank_side.scan_seq;
    twin.bank_side.covered      = dut.bank_side.covered;
    twin.bank_side.flight_bank  = dut.bank_side.flight_bank;
    twin.bank_side.sync_bank_reset.meta = dut.bank_side.sync_bank_reset.meta;
    twin.bank_side.sync_bank_reset.q    = dut.bank_side.sync_bank_reset.q;
    twin.sync_to_core.meta      = dut.sync_to_core.meta;
    twin.sync_to_core.q         = dut.sync_to_core.q;
  endtask

  // outside a cut the twin must match the port, or a register left out above has diverged
  always @(negedge clk_bank or negedge clk_core) begin
    if (!cut_early && {twin_req_ready, twin_rsp_valid, twin_fence_done, twin_busy, twin_req_valid} !=
                      {cp_req_ready, cp_rsp_valid, cp_fence_done, port_busy, req_valid})
      fail("the twin of the port differs from it outside a cut edge");
  end

  // memory model, serialized at acceptance. a store's epoch counts the clk_core domain resets
  // before it was posted, and reached marks a store that a bank has taken at least once
  typedef struct {
    int          id;
    int          epoch;
    bit          reached;
    int          accepted_before;
    dword_t      dword;
    logic [63:0] data;
    logic [7:0]  be;
  } store_t;

  typedef logic [63:0] word_list_t [$];

  logic [63:0] memory [dword_t];
  store_t      pending [$];
  dword_t      pool [$];
  int          core_resets, stores_lost, stores_over_reset, loads_over_reset;

  function automatic logic [63:0] merge(logic [63:0] base, logic [63:0] data, logic [7:0] be);
    logic [63:0] result;
    result = base;
    for (int i = 0; i < 8; i++) if (be[i]) result[8*i +: 8] = data[8*i +: 8];
    return result;
  endfunction

  function automatic logic [63:0] memory_read(dword_t dword);
    if (!memory.exists(dword)) memory[dword] = {dword, 9'h0, 32'(seed)} ^ 64'ha5a5_0f0f_3c3c_9696;
    return memory[dword];
  endfunction

  // bank word merged with every own store not yet accepted, youngest last
  function automatic logic [63:0] expected_word(dword_t dword);
    logic [63:0] word;
    word = memory_read(dword);
    foreach (pending[i]) if (pending[i].dword == dword) word = merge(word, pending[i].data, pending[i].be);
    return word;
  endfunction

  // a clk_core domain reset may lose the stores still in the port's request fifo, which are the
  // youngest posted before it and have never been sent to a bank. bit i of lost marks pending[i]
  function automatic bit loss_allowed(logic [15:0] lost, int survivors);
    for (int i = 0; i < survivors; i++) begin
      if (lost[i] && pending[i].reached) return 1'b0;
      for (int j = i + 1; j < pending.size(); j++)
        if (lost[i] && !(j < survivors && lost[j]) && pending[j].epoch <= pending[i].epoch) return 1'b0;
    end
    return 1'b1;
  endfunction

  // every bank word a load may see, one per allowed set of lost stores, the keep-all one first
  function automatic word_list_t expected_words(dword_t dword);
    word_list_t words;
    int survivors;
    survivors = 0;
    while (survivors < pending.size() && survivors < 12 && pending[survivors].epoch < core_resets) survivors++;
    for (int lost = 0; lost < (1 << survivors); lost++) begin
      logic [63:0] word;
      bit known;
      if (!loss_allowed(16'(lost), survivors)) continue;
      word = memory_read(dword);
      foreach (pending[i])
        if (pending[i].dword == dword && !(i < survivors && lost[i])) word = merge(word, pending[i].data, pending[i].be);
      known = 1'b0;
      foreach (words[k]) if (words[k] == word) known = 1'b1;
      if (!known) words.push_back(word);
    end
    return words;
  endfunction

  function automatic logic [7:0] pending_bytes(dword_t dword);
    logic [7:0] mask;
    mask = '0;
    foreach (pending[i]) if (pending[i].dword == dword) mask |= pending[i].be;
    return mask;
  endfunction

  // sdram byte offset of a word: [25:15] tag, [14:7] set, [6:5] bank, [4:3] dword, [2] half
  function automatic logic [25:0] word_address(int tag, int set, int bank, int dword, int half);
    return {11'(tag), 8'(set), 2'(bank), 2'(dword), 1'(half), 2'b00};
  endfunction

  function automatic dword_t dword_of(logic [25:0] address);
    return address[25:3];
  endfunction

  // statistics
  int loads_checked, loads_local, loads_forwarded, stores_accepted, refusals, squashed,
      stale_dropped, fences_done, foreign_writes, bank_loads, answers_discarded;

  // core side scoreboard
  int          core_cycle;
  int          store_ids, load_ids;
  bit          presenting;
  int          present_cycle;
  int          load_id;
  logic [25:0] load_address;
  bit          load_open, load_taken, load_local, load_abandoned;
  int          load_taken_cycle;
  int          last_answer_cycle = -100;
  time         orphan_answer = 0;
  bit          held_valid;
  logic [25:2] held_address;
  logic [31:0] held_data [$];
  logic        held_error;
  bit          held_optional;
  bit          fence_waiting;
  int          fence_need;
  int          fence_epoch;
  int          fence_taken_cycle;
  logic [3:0]  bank_reset_at_core;
  bit          core_reset_active;
  bit          taken_now, answer_now, fence_now, busy_now;
  bit          dead_window;
  int          reset_cycle;
  int          dead_id;
  dword_t      dead_dword;

  // bank answers by load id
  logic [63:0] answer_word [int];
  word_list_t  answer_options [int];
  logic [63:0] answer_raw [int];
  logic        answer_error [int];

  always @(posedge clk_core) begin
    bit handshake;
    core_cycle++;
    bank_reset_at_core = {bank_reset_at_core[2:0], rst_bank};
    early_fence <= 1'b0;
    if (trace && (cp_req_valid || cp_rsp_valid || fence_done_seen || cp_discard || mon_load_start ||
                  port_busy != busy_now || rst_core || rst_fifo_core))
      $display("%0t core %0d: rst %b%b valid %b ready %b op %0d addr %07h | rsp %b %08h %b | fence %b discard %b busy %b | mon %b%b%b",
               $time, core_cycle, rst_core, rst_fifo_core, cp_req_valid, cp_req_ready, cp_req.op, cp_req.addr,
               cp_rsp_valid, cp_rsp.rdata, cp_rsp.error, fence_done_seen, cp_discard, port_busy,
               mon_load_start, mon_load_local, mon_load_done);
    taken_now = 1'b0;
    answer_now = cp_rsp_valid;
    fence_now = fence_done_seen;

    // early_fence_after_reset ends only a FENCE that has stores from before a reset to wait
    // for, and swallows the port's own answer to it
    if (fault == "early_fence_after_reset") begin
      fence_now = early_fence || (cp_fence_done && !fence_faked);
      if (early_fence) fence_faked = 1'b1;
      else if (cp_fence_done) fence_faked = 1'b0;
    end
    busy_now = port_busy;

    if (rst_core) begin
      presenting = 1'b0;
      reset_cycle = core_cycle;
      if (cp_req_valid && cp_req_ready) fail("request taken while the core side is in reset");
    end else begin
      handshake = cp_req_valid && cp_req_ready;

      // a bank reset clears the port fifos but not the core, which keeps waiting
      // the held half may or may not survive it
      if (rst_fifo_core) begin
        reset_cycle = core_cycle;
        held_optional = 1'b1;
      end
      if (rst_fifo_core && handshake) fail("request taken while the port fifos are cleared");
      if ((&bank_reset_at_core) && handshake) fail("request taken while the banks are in reset");

      // first cycle of a request
      if (cp_req_valid && !presenting) begin
        presenting = 1'b1;
        present_cycle = core_cycle;
        if (cp_req.op == CP_LOAD) begin
          if (load_open && !load_abandoned) fail("load presented while a load is open");
          load_ids++;
          load_id = load_ids;
          load_address = cp_req.addr;
          load_open = 1'b1;
          load_taken = 1'b0;
          load_abandoned = 1'b0;
          load_local = held_valid && held_address == cp_req.addr[25:2] && !cp_discard;
          if (load_local && held_optional) load_local = mon_load_local;
          held_valid = 1'b0;
          if (!mon_load_start) fail($sformatf("mon_load_start low in the first cycle of load %0d", load_id));
          if (mon_load_start && mon_load_local != load_local)
            fail($sformatf("mon_load_local %0b for load %0d of 0x%07h, held half %s", mon_load_local,
                           load_id, cp_req.addr, load_local ? "expected" : "not expected"));
        end else begin
          held_valid = 1'b0;
          if (mon_load_start) fail("mon_load_start on a store or FENCE");
        end
      end else if (mon_load_start) begin
        fail("mon_load_start outside the first cycle of a load");
      end
      if (cp_discard) held_valid = 1'b0;

      if (handshake) begin
        taken_now = 1'b1;
        presenting = 1'b0;
        case (cp_req.op)
          CP_STORE: begin
            store_t entry;
            store_ids++;
            entry.id = store_ids;
            entry.epoch = core_resets;
            entry.reached = 1'b0;
            entry.accepted_before = (fault == "uncounted_accepts") ? 0 : stores_accepted;
            // the count is exact unless stores from before a reset may still be lost
            if ((pending.size() == 0 || pending[0].epoch == core_resets) && pending.size() >= SQ_DEPTH)
              fail($sformatf("store bound: store %0d taken with %0d stores held", entry.id, pending.size()));
            entry.dword = dword_of(cp_req.addr);
            entry.data = {cp_req.wdata, cp_req.wdata};
            entry.be = cp_req.addr[2] ? {cp_req.be, 4'b0} : {4'b0, cp_req.be};
            pending.push_back(entry);
          end
          CP_LOAD: begin
            load_taken = 1'b1;
            load_taken_cycle = core_cycle;
          end
          CP_FENCE: begin
            if (fence_waiting) fail("FENCE taken while a FENCE waits");
            fence_waiting = 1'b1;
            fence_need = store_ids;
            fence_epoch = core_resets;
            fence_taken_cycle = core_cycle;
            early_fence <= fault == "early_fence" || (pending.size() > 0 && pending[0].epoch < core_resets);
          end
          default: fail("request with an unknown op");
        endcase
      end

      // load answers
      if (mon_load_done != cp_rsp_valid) fail("mon_load_done differs from cp_rsp_valid");
      if (cp_rsp_valid) begin
        if (!load_open || !load_taken) begin
          fail("answer with no load outstanding");
        end else if (load_abandoned) begin
          answers_discarded++;
          load_open = 1'b0;
          last_answer_cycle = core_cycle;
        end else if (load_local) begin
          loads_checked++;
          loads_local++;
          if (core_cycle != present_cycle + 1 && core_cycle != load_taken_cycle + 1)
            fail($sformatf("held half of 0x%07h answered %0d cycles after its request", load_address,
                           core_cycle - present_cycle));
          if (cp_rsp.error != held_error) fail("held half lost its error mark");
          if (!held_error && !(cp_rsp.rdata inside {held_data}))
            fail($sformatf("held half of 0x%07h returned %08h, expected %08h", load_address,
                           cp_rsp.rdata, held_data[0]));
          load_open = 1'b0;
          last_answer_cycle = core_cycle;
        end else begin
          loads_checked++;
          if (!answer_word.exists(load_id)) begin
            fail($sformatf("load %0d of 0x%07h answered before any bank answer for it", load_id,
                           load_address));
          end else begin
            logic [31:0] expected;
            bit found;
            expected = answer_word[load_id][32*load_address[2] +: 32];
            if (expected != answer_raw[load_id][32*load_address[2] +: 32]) loads_forwarded++;
            if (cp_rsp.error != answer_error[load_id])
              fail($sformatf("load %0d of 0x%07h error %0b, bank said %0b", load_id, load_address,
                             cp_rsp.error, answer_error[load_id]));

            // the other half must come from the same bank word as this one
            held_data.delete();
            found = 1'b0;
            foreach (answer_options[load_id][k])
              if (answer_error[load_id] || answer_options[load_id][k][32*load_address[2] +: 32] == cp_rsp.rdata) begin
                found = 1'b1;
                held_data.push_back(answer_options[load_id][k][32*(~load_address[2]) +: 32]);
              end
            if (!found)
              fail($sformatf("load %0d of 0x%07h returned %08h, expected %08h (bank word %016h)",
                             load_id, load_address, cp_rsp.rdata, expected, answer_raw[load_id]));
            held_valid = 1'b1;
            held_optional = 1'b0;
            held_address = {load_address[25:3], ~load_address[2]};
            held_error = answer_error[load_id];
          end
          load_open = 1'b0;
          last_answer_cycle = core_cycle;
        end
      end

      // FENCE answers
      if (fence_now) begin
        if (!fence_waiting) begin
          fail("cp_fence_done with no FENCE waiting");
        end else begin
          // stores from before a reset that are still not accepted were lost with it
          begin
            int survivors;
            survivors = 0;
            while (survivors < pending.size() && survivors < 12 && pending[survivors].id <= fence_need &&
                   pending[survivors].epoch < fence_epoch)
              survivors++;
            if (survivors > 0 && loss_allowed(16'((1 << survivors) - 1), survivors)) begin
              repeat (survivors) void'(pending.pop_front());
              stores_lost += survivors;
            end
          end
          if (pending.size() > 0 && pending[0].id <= fence_need)
            fail($sformatf("FENCE done with store %0d of %0d older stores not accepted", pending[0].id,
                           fence_need));
          fences_done++;
          fence_waiting = 1'b0;
        end
      end

      // port_busy follows the outstanding load
      if (load_open && load_taken && !load_local && !cp_rsp_valid && core_cycle > load_taken_cycle + 1 &&
          !port_busy && !core_reset_active)
        fail($sformatf("port_busy low with load %0d outstanding", load_id));
      // port_busy may stay high for a few cycles after a reset of the core side, and until a
      // load caught by a clk_core domain reset has been answered
      if (!load_open && core_cycle > last_answer_cycle + 2 && core_cycle > reset_cycle + 4 && port_busy &&
          !core_reset_active && !loads_at_banks() && $time > orphan_answer + 300)
        fail("port_busy high with no load outstanding");
    end
  end

  // bank model, four banks behind one port
  typedef struct {
    bit               store;
    int               load_id;
    logic [SEQ_W-1:0] seq;
    dword_t           dword;
    logic [63:0]      data;
    logic [7:0]       be;
    longint           ready_at;
  } bank_op_t;

  bank_op_t         store_pipe [NBANK][$];
  bank_op_t         load_pipe [NBANK][$];
  bank_op_t         wire_op [NBANK];
  bit               dropping [NBANK];
  logic [SEQ_W-1:0] wanted [NBANK];
  logic [SEQ_W-1:0] next_seq;
  bit               seq_free = 1'b1;
  longint           bank_cycle;
  event             load_granted;

  // bank behaviour, changed by the tests
  int     ready_percent = 80;
  int     store_delay_min = 3, store_delay_max = 10;
  int     load_delay_min = 4, load_delay_max = 40;
  int     slow_bank = -1;
  int     slow_delay_min = 100, slow_delay_max = 300;
  int     refuse_percent = 0;
  longint refuse_until = 0;
  int     refuse_next = 0;
  int     error_percent = 0;
  int     foreign_permille = 0;
  bit     swap_done = 1'b0;
  int     stale_target = -1;
  logic [63:0] stale_word;

  // a store counts as in flight until the port can have seen its answer
  function automatic bit store_in_flight(int bank);
    if (rsp_valid[bank] && rsp[bank].kind != RSP_LOAD) return 1'b1;
    foreach (store_pipe[bank][i])
      if (!(dropping[bank] && store_pipe[bank][i].seq != wanted[bank])) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit refuse_now();
    if (bank_cycle < refuse_until) return 1'b1;
    if (refuse_next > 0) begin
      refuse_next--;
      return 1'b1;
    end
    return chance(refuse_percent);
  endfunction

  function automatic bit loads_at_banks();
    for (int b = 0; b < NBANK; b++) if (load_pipe[b].size() > 0) return 1'b1;
    return 1'b0;
  endfunction

  // the store takes effect when its RSP_ACCEPT reaches the port
  function automatic void accept_store(int bank, bank_op_t op);
    if (repeat_due && op.dword == repeat_op.dword && op.be == repeat_op.be &&
        merge(64'h0, op.data, op.be) == merge(64'h0, repeat_op.data, repeat_op.be)) begin
      repeat_due = 1'b0;
      stores_repeated++;
      seq_free = 1'b0;
      next_seq = op.seq + 1'b1;
      memory[op.dword] = merge(memory_read(op.dword), op.data, op.be);
      return;
    end
    repeat_due = 1'b0;
    if (pending.size() == 0) begin
      fail($sformatf("bank %0d accepted a store to %06h with no store posted", bank, op.dword));
    end else begin
      store_t oldest;
      int match, held;
      oldest = pending[0];
      match = -1;
      foreach (pending[i])
        if (match < 0 && pending[i].dword == op.dword && pending[i].be == op.be &&
            merge(64'h0, pending[i].data, pending[i].be) == merge(64'h0, op.data, op.be))
          match = i;

      // stores skipped over were lost with a clk_core domain reset, if it may have lost them
      if (match > 0 && match <= 12 && loss_allowed(16'((1 << match) - 1), match)) begin
        repeat (match) void'(pending.pop_front());
        stores_lost += match;
        match = 0;
      end

      // a younger store accepted first: the older ones count as lost, to avoid a cascade
      if (match > 0) begin
        fail($sformatf("store order: bank %0d accepted store %0d (seq %0d) while stores %0d to %0d were never accepted",
                       bank, pending[match].id, op.seq, oldest.id, pending[match - 1].id));
        repeat (match) void'(pending.pop_front());
        oldest = pending[0];
      end else if (match < 0)
        fail($sformatf("store order: bank %0d accepted %06h/%02h/%016h seq %0d, oldest posted is store %0d %06h/%02h/%016h",
                       bank, op.dword, op.be, merge(64'h0, op.data, op.be), op.seq, oldest.id,
                       oldest.dword, oldest.be, merge(64'h0, oldest.data, oldest.be)));
      if (!seq_free && op.seq != next_seq)
        fail($sformatf("store accepted with seq %0d, expected %0d", op.seq, next_seq));

      // stores held when it was taken, known only now that every older store is settled
      held = pending[0].id - 1 - pending[0].accepted_before - stores_lost;
      if (match == 0 && held >= SQ_DEPTH)
        fail($sformatf("store bound: store %0d was taken with %0d stores held", pending[0].id, held));
      void'(pending.pop_front());
    end
    seq_free = 1'b0;
    next_seq = op.seq + 1'b1;
    memory[op.dword] = merge(memory_read(op.dword), op.data, op.be);
    stores_accepted++;
  endfunction

  // reset clears the answer registers at once, so an answer on the wire is lost
  always @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank) begin
      if (trace) $display("%0t bank in reset", $time);
      for (int b = 0; b < NBANK; b++) begin
        store_pipe[b].delete();
        load_pipe[b].delete();
        dropping[b] = 1'b0;
      end
      seq_free = 1'b1;
      req_ready <= (fault == "ready_in_reset") ? 4'hF : 4'h0;
      rsp_valid <= '0;
    end else begin
      logic [NBANK-1:0] ready_next, valid_next;
      bank_rsp_t [NBANK-1:0] rsp_next;
      bank_cycle++;
      if (trace && ((req_valid & req_ready) != '0 || rsp_valid != '0))
        $display("%0t bank %0d: taken %b store %b seq %0d dword %06h be %02h data %016h | answer %b kind %0d seq %0d data %016h",
                 $time, bank_cycle, req_valid & req_ready, req.store, req.seq, req.dword, req.be, req.wdata,
                 rsp_valid, rsp[rsp_valid[1] ? 1 : rsp_valid[2] ? 2 : rsp_valid[3] ? 3 : 0].kind,
                 rsp[rsp_valid[1] ? 1 : rsp_valid[2] ? 2 : rsp_valid[3] ? 3 : 0].seq,
                 rsp[rsp_valid[1] ? 1 : rsp_valid[2] ? 2 : rsp_valid[3] ? 3 : 0].rdata);

      // requests taken in this cycle
      if ($countones(req_valid) > 1) fail($sformatf("req_valid %b names more than one bank", req_valid));
      for (int b = 0; b < NBANK; b++) begin
        if (req_valid[b] && req_ready[b]) begin
          bank_op_t op;
          op.store = req.store;
          op.seq = req.seq;
          op.dword = req.dword;
          op.data = req.wdata;
          op.be = req.be;
          op.load_id = 0;
          if (int'(req.dword[3:2]) != b) fail($sformatf("request for %06h sent to bank %0d", req.dword, b));
          if (req.store) begin
            for (int c = 0; c < NBANK; c++)
              if (c != b && store_in_flight(c))
                fail($sformatf("store seq %0d sent to bank %0d while a store is in flight at bank %0d",
                               req.seq, b, c));
            if (req.be == '0 || (req.be[7:4] != '0 && req.be[3:0] != '0))
              fail($sformatf("store with byte enables %02h", req.be));
            foreach (pending[i])
              if (pending[i].dword == req.dword && pending[i].be == req.be &&
                  merge(64'h0, pending[i].data, pending[i].be) == merge(64'h0, req.wdata, req.be)) begin
                pending[i].reached = 1'b1;
                break;
              end
            op.ready_at = bank_cycle + rand_range(store_delay_min, store_delay_max);
            if (store_pipe[b].size() > 0 && store_pipe[b][$].ready_at >= op.ready_at)
              op.ready_at = store_pipe[b][$].ready_at + 1;
            store_pipe[b].push_back(op);
          end else begin
            bank_loads++;
            -> load_granted;
            for (int c = 0; c < NBANK; c++)
              if (load_pipe[c].size() > 0)
                fail($sformatf("load of %06h sent to bank %0d while an older load waits at bank %0d", req.dword,
                               b, c));
            op.load_id = load_id;
            if (dead_window && req.dword == dead_dword && (!load_open || dword_of(load_address) != req.dword)) begin
              op.load_id = dead_id;
              if (trace) $display("%0t load of %06h from before the core reset sent, fifo reset %b", $time, req.dword,
                                  rst_fifo_bank);
            end else if (!load_open || dword_of(load_address) != req.dword)
              fail($sformatf("bank load of %06h that the core has not asked for", req.dword));
            else if (load_local)
              fail($sformatf("bank load of %06h for a load of the held half", req.dword));
            if (b == slow_bank) op.ready_at = bank_cycle + rand_range(slow_delay_min, slow_delay_max);
            else                op.ready_at = bank_cycle + rand_range(load_delay_min, load_delay_max);
            if (load_pipe[b].size() > 0 && load_pipe[b][$].ready_at >= op.ready_at)
              op.ready_at = load_pipe[b][$].ready_at + 1;
            load_pipe[b].push_back(op);
          end
        end
      end

      // answers on the wire reach the port now
      for (int b = 0; b < NBANK; b++)
        if (rsp_valid[b] && rsp[b].kind == RSP_ACCEPT) accept_store(b, wire_op[b]);

      // at most one answer per bank and cycle
      for (int b = 0; b < NBANK; b++) begin
        bit store_due, load_due;
        valid_next[b] = 1'b0;
        rsp_next[b].kind = bank_rsp_kind_t'(rand32() % 3);
        rsp_next[b].seq = SEQ_W'(rand32());
        rsp_next[b].rdata = rand64();
        rsp_next[b].error = 1'(rand32());
        store_due = store_pipe[b].size() > 0 && store_pipe[b][0].ready_at <= bank_cycle;
        load_due = load_pipe[b].size() > 0 && load_pipe[b][0].ready_at <= bank_cycle;
        if (store_due && (!load_due || chance(50))) begin
          bank_op_t op;
          if ((fault == "swap_accept" ||
               (fault == "swap_after_reset" && pending.size() > 1 && pending[1].epoch == pending[0].epoch &&
                pending[0].epoch < core_resets)) &&
              !swap_done && store_pipe[b].size() > 1 && !dropping[b]) begin
            op = store_pipe[b][1];
            store_pipe[b].delete(1);
            swap_done = 1'b1;
          end else begin
            op = store_pipe[b].pop_front();
          end
          if (dropping[b] && op.seq != wanted[b] && fault != "no_squash") begin
            stale_dropped++;
          end else begin
            dropping[b] = 1'b0;
            valid_next[b] = 1'b1;
            rsp_next[b].seq = op.seq;
            wire_op[b] = op;
            if (refuse_now()) begin
              rsp_next[b].kind = RSP_REFUSE;
              refusals++;
              if (fault != "no_squash") begin
                squashed += store_pipe[b].size();
                store_pipe[b].delete();
                dropping[b] = 1'b1;
                wanted[b] = op.seq;
              end
            end else begin
              rsp_next[b].kind = RSP_ACCEPT;
            end
          end
        end else if (load_due) begin
          bank_op_t op;
          op = load_pipe[b].pop_front();
          valid_next[b] = 1'b1;
          rsp_next[b].kind = RSP_LOAD;
          rsp_next[b].rdata = memory_read(op.dword);
          rsp_next[b].error = chance(error_percent);
          answer_raw[op.load_id] = rsp_next[b].rdata;
          answer_word[op.load_id] = expected_word(op.dword);
          answer_options[op.load_id] = expected_words(op.dword);
          if (!load_open || op.load_id != load_id) orphan_answer = $time;
          answer_error[op.load_id] = rsp_next[b].error;
          if (fault == "stale_answer" && op.load_id == stale_target) rsp_next[b].rdata = stale_word;
        end
        ready_next[b] = chance(ready_percent);
      end

      // stores of another core, to bytes this core has no store for and never during a load
      if (foreign_permille > 0 && !load_open && pool.size() > 0 && rand_range(0, 999) < foreign_permille) begin
        dword_t dword;
        logic [7:0] mask;
        dword = pool[rand_range(0, pool.size() - 1)];
        mask = 8'(rand32()) & ~pending_bytes(dword);
        if (mask != '0) begin
          memory[dword] = merge(memory_read(dword), rand64(), mask);
          foreign_writes++;
        end
      end

      req_ready <= ready_next;
      rsp_valid <= valid_next;
      rsp <= rsp_next;
    end
  end

  // core driver, one request at a time like the core tile. Verilator runs a nonblocking
  // assignment of an initial block as a blocking one, so the driver changes its outputs 1 ns
  // after the edge and reads what the monitor sampled at the edge.
  task automatic core_edge();
    @(posedge clk_core);
    #1;
  endtask

  // a clk_core domain reset drops the request in hand, as the core is reset with it
  int driver_epoch;

  task automatic present(cp_op_t op, logic [25:0] address, logic [31:0] wdata, logic [3:0] be,
                         bit discard = 1'b0);
    int waited;
    driver_epoch = core_resets;
    cp_req_valid = 1'b1;
    cp_req = '{op: op, addr: address, wdata: wdata, be: be};
    cp_discard = discard;
    waited = 0;
    do begin
      core_edge();
      cp_discard = 1'b0;
      waited++;
      if (core_resets != driver_epoch) break;
      if (waited > 50000) begin
        fail($sformatf("request op %0d for 0x%07h not taken", op, address));
        break;
      end
    end while (!taken_now);
    cp_req_valid = 1'b0;
    cp_req = cp_req_t'({rand32(), rand32(), rand32()});
  endtask

  task automatic store_word(logic [25:0] address, logic [31:0] data, logic [3:0] be = 4'hF);
    logic [31:0] wdata;
    wdata = rand32();
    for (int i = 0; i < 4; i++) if (be[i]) wdata[8*i +: 8] = data[8*i +: 8];
    present(CP_STORE, {address[25:2], 2'b00}, wdata, be);
  endtask

  task automatic store_byte(logic [25:0] address, logic [7:0] data);
    store_word(address, {4{data}}, 4'b0001 << address[1:0]);
  endtask

  task automatic wait_answer();
    int waited;
    waited = 0;
    while (!answer_now && core_resets == driver_epoch) begin
      if (waited > 50000) begin
        fail("load not answered");
        break;
      end
      core_edge();
      waited++;
    end
  endtask

  task automatic load_word(logic [25:0] address, bit discard = 1'b0);
    present(CP_LOAD, {address[25:2], 2'b00}, rand32(), 4'(rand32()), discard);
    wait_answer();
  endtask

  task automatic fence();
    int waited;
    present(CP_FENCE, 26'(rand32()), rand32(), 4'(rand32()));
    waited = 0;
    while (!fence_now && core_resets == driver_epoch) begin
      if (waited > 100000) begin
        fail("FENCE not answered");
        break;
      end
      core_edge();
      waited++;
    end
  endtask

  task automatic discard_pulse();
    cp_discard = 1'b1;
    core_edge();
    cp_discard = 1'b0;
  endtask

  task automatic core_idle(int cycles);
    repeat (cycles) core_edge();
  endtask

  // clk_core domain reset: both fifo ends cleared, fifo resets released before the core side,
  // a negative delay is drawn at random
  task automatic core_domain_reset(real length, real start_delay = -1.0, real fifo_delay = -1.0);
    if (start_delay < 0.0) start_delay = real'(rand_range(0, 19999)) / 1000.0;
    if (fifo_delay < 0.0) fifo_delay = real'(rand_range(0, 60000)) / 1000.0;

    // reset_when_idle lets the port empty first, so no store or load meets the reset
    if (fault == "reset_when_idle") begin
      refuse_until = 0;
      for (int i = 0; i < 4000 && (pending.size() > 0 || load_open); i++) @(posedge clk_core);
    end
    #(start_delay);
    rst_core = 1'b1;
    core_reset_active = 1'b1;
    cp_req_valid = 1'b0;

    // the stores posted so far are kept or lost from here on, the request in hand is dropped
    core_resets++;
    stores_over_reset += pending.size();
    if (load_open && load_taken) loads_over_reset++;
    if (trace) $display("%0t clk_core domain reset %0d, %0d stores held, load open %b", $time, core_resets,
                        pending.size(), load_open);
    held_valid = 1'b0;
    fence_waiting = 1'b0;
    presenting = 1'b0;

    // the load in flight may still reach the bank until the bank side fifo end is cleared
    dead_window = load_open;
    dead_id = load_id;
    dead_dword = dword_of(load_address);
    load_open = 1'b0;
    #(fifo_delay);
    rst_fifo_core = 1'b1;
    rst_fifo_bank = 1'b1;
    load_abandoned = 1'b0;
    #(length);
    @(posedge clk_core);
    #0.1 rst_fifo_core = 1'b0;
    @(posedge clk_bank);
    #0.1 rst_fifo_bank = 1'b0;
    dead_window = 1'b0;
    #120;
    @(posedge clk_core);
    #0.1 rst_core = 1'b0;
    core_reset_active = 1'b0;
  endtask

  // clk_bank domain reset: the port keeps its load and unaccepted stores
  task automatic bank_domain_reset(real length);
    #(real'(rand_range(0, 13333)) / 1000.0);
    rst_bank = 1'b1;
    #(real'(rand_range(0, 60000)) / 1000.0);
    rst_fifo_core = 1'b1;
    rst_fifo_bank = 1'b1;
    #(length);
    @(posedge clk_core);
    #0.1 rst_fifo_core = 1'b0;
    @(posedge clk_bank);
    #0.1 rst_fifo_bank = 1'b0;
    #120;
    @(posedge clk_bank);
    #0.1 rst_bank = 1'b0;
    core_edge();
  endtask

  // A bank reset that lands on the edge at which the port takes a load answer (CUT_ANSWER),
  // at which a bank grants the load (CUT_GRANT) or at which the port takes an RSP_ACCEPT
  // (CUT_ACCEPT), then the rest of a clk_bank domain reset. A store whose acceptance the port
  // did not take at the cut is sent again after the reset.
  localparam int CUT_ANSWER = 0, CUT_GRANT = 1, CUT_ACCEPT = 2;

  bank_op_t repeat_op;
  bit       repeat_due = 1'b0;
  int       stores_repeated = 0;

  task automatic cut_next(int kind, real length);
    bit               due;
    bank_op_t         on_wire;
    logic [SEQ_W-1:0] freed_early;
    do begin
      @(posedge clk_bank);
      #0.05;
      due = 1'b0;
      for (int b = 0; b < NBANK; b++) begin
        if (kind == CUT_ANSWER && rsp_valid[b] && rsp[b].kind == RSP_LOAD) due = 1'b1;
        if (kind == CUT_GRANT && req_valid[b] && req_ready[b] && !req.store) due = 1'b1;
        if (kind == CUT_ACCEPT && rsp_valid[b] && rsp[b].kind == RSP_ACCEPT) begin
          due = 1'b1;
          on_wire = wire_op[b];
        end
      end
    end while (!due);
    #(2.0 * bank_half - 0.25);
    cut_early = 1'b1;
    @(posedge clk_bank);
    #0.05;
    freed_early = twin.bank_side.stores_freed;
    cut_port();
    if (kind == CUT_ACCEPT && dut.bank_side.stores_freed == freed_early) begin
      repeat_op  = on_wire;
      repeat_due = 1'b1;
    end
    rst_bank = 1'b1;
    cut_early = 1'b0;
    #(real'(rand_range(0, 60000)) / 1000.0);
    rst_fifo_core = 1'b1;
    rst_fifo_bank = 1'b1;
    #(length);
    @(posedge clk_core);
    #0.1 rst_fifo_core = 1'b0;
    @(posedge clk_bank);
    #0.1 rst_fifo_bank = 1'b0;
    #120;
    @(posedge clk_bank);
    #0.1 rst_bank = 1'b0;
    core_edge();
  endtask

  // every pool word read back through the port once the stores have settled
  task automatic read_back();
    foreach (pool[i]) begin
      load_word({pool[i], 3'b000});
      core_idle(rand_range(0, 2));
      load_word({pool[i], 3'b100});
      core_idle(rand_range(0, 2));
    end
  endtask

  task automatic settle();
    int saved_ready;
    refuse_percent = 0;
    refuse_until = 0;
    refuse_next = 0;
    error_percent = 0;
    foreign_permille = 0;
    saved_ready = ready_percent;
    if (ready_percent < 30) ready_percent = 30;
    fence();
    if (pending.size() != 0) fail($sformatf("%0d stores still pending after the closing FENCE", pending.size()));
    read_back();
    ready_percent = saved_ready;
  endtask

  `include "port_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ops=%d", ops));
    trace = $test$plusargs("trace");
    stop_at_first = $test$plusargs("stop");
    rng_state = rng_state ^ {32'(seed) * 32'h2545_f491, 32'(seed)};
    repeat (4) void'(rand32());
    cp_req = '0;
    bank_reset_at_core = '1;
    clocks_on = 1'b1;

    // power-up order: fifo ends, then the domains
    #200;
    @(posedge clk_core);
    #0.1 rst_fifo_core = 1'b0;
    @(posedge clk_bank);
    #0.1 rst_fifo_bank = 1'b0;
    #120;
    @(posedge clk_bank);
    #0.1 rst_bank = 1'b0;
    @(posedge clk_core);
    #0.1 rst_core = 1'b0;
    core_idle(10);

    run_test();

    core_idle(20);
    if (load_open) fail("a load is still open at the end");
    if (fence_waiting) fail("a FENCE still waits at the end");
    $display("%s seed %0d fault %s: loads %0d (held half %0d, forwarded %0d), bank loads %0d, stores accepted %0d, refusals %0d, squashed %0d, stale dropped %0d, fences %0d, foreign writes %0d, answers discarded %0d",
             test_name, seed, fault, loads_checked, loads_local, loads_forwarded, bank_loads, stores_accepted,
             refusals, squashed, stale_dropped, fences_done, foreign_writes, answers_discarded);
    if (core_resets > 0)
      $display("clk_core domain resets %0d: stores held at a reset %0d, lost %0d, loads caught %0d", core_resets,
               stores_over_reset, stores_lost, loads_over_reset);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("0 passed, 1 failed");
      $fatal(1, "%s failed", test_name);
    end
  end

  // a test that hangs fails
  initial begin
    int limit_us;
    limit_us = 20000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    fail($sformatf("time limit of %0d us reached", limit_us));
    $display("0 passed, 1 failed");
    $fatal(1, "%s timed out", test_name);
  end

endmodule
