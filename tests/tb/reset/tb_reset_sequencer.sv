`timescale 1ns / 1ps

module tb_reset_sequencer;

  localparam realtime REF_NS = 40.0;
  localparam int PULSE_CYCLES = 64;
  localparam int SDRAM_WAIT_CYCLES = 256;
  localparam realtime SETTLE_NS = 3000.0;

  // two flops to clk_ref, a sequencer step and two flops to clk_core
  localparam realtime STATUS_LAG_NS = 6.0 * REF_NS;

  localparam int NDOMAIN = 7;
  localparam int CORE = 0;
  localparam int BANK = 1;
  localparam int SDRAM = 2;
  localparam int TX0 = 3;
  localparam int TX1 = 4;
  localparam int RX0 = 5;
  localparam int RX1 = 6;
  localparam string DOMAIN_NAME [NDOMAIN] = '{"core", "bank", "sdram", "tx0", "tx1", "rx0",
                                               "rx1"};

  localparam logic [1:0] QUIET_EVERY_SLOT = 2'd0;
  localparam logic [1:0] QUIET_REFRESH_SLOT = 2'd1;
  localparam logic [1:0] QUIET_NEVER = 2'd2;

  // watched outputs
  localparam int NWATCH = 16;
  localparam int W_CORE = 0;
  localparam int W_BANK_DOMAIN = 1;
  localparam int W_SDRAM_DOMAIN = 2;
  localparam int W_TX0 = 3;
  localparam int W_TX1 = 4;
  localparam int W_RX0 = 5;
  localparam int W_RX1 = 6;
  localparam int W_BANK = 7;
  localparam int W_SDRAM = 8;
  localparam int W_CORE_POWER = 9;
  localparam int W_BANK_POWER = 10;
  localparam int W_PORT_CORE = 11;
  localparam int W_PORT_BANK = 12;
  localparam int W_BANK_CLEAR = 13;
  localparam int W_SDRAM_CLEAR = 14;
  localparam int W_SDRAM_REQUEST = 15;
  localparam string WATCH_NAME [NWATCH] = '{
    "rst_core", "rst_bank_domain", "rst_sdram_domain", "rst_tx0", "rst_tx1", "rst_rx0",
    "rst_rx1", "rst_bank", "rst_sdram", "rst_core_power", "rst_bank_power", "rst_port_core",
    "rst_port_bank", "bank_fifo_clear", "sdram_fifo_clear", "sdram_reset_request"};

  // reset each domain's logic sees, bit order as DOMAIN_RESET
  localparam int UNIT [NDOMAIN] = '{W_CORE, W_BANK, W_SDRAM, W_TX0, W_TX1, W_RX0, W_RX1};

  // outputs a host request of each domain drives, and the fifo clears it needs
  localparam logic [NWATCH-1:0] PORT_CLEARS = (1 << W_PORT_CORE) | (1 << W_PORT_BANK);
  localparam logic [NWATCH-1:0] LINK_CLEARS = (1 << W_BANK_CLEAR) | (1 << W_SDRAM_CLEAR);
  localparam logic [NWATCH-1:0] CLEARS [NDOMAIN] = '{
    PORT_CLEARS, PORT_CLEARS | LINK_CLEARS, LINK_CLEARS, '0, '0, '0, '0};
  localparam logic [NWATCH-1:0] DRIVES [NDOMAIN] = '{
    (1 << W_CORE) | PORT_CLEARS,
    (1 << W_BANK_DOMAIN) | (1 << W_BANK) | PORT_CLEARS | LINK_CLEARS,
    (1 << W_SDRAM) | (1 << W_SDRAM_REQUEST) | LINK_CLEARS,
    1 << W_TX0, 1 << W_TX1, 1 << W_RX0, 1 << W_RX1};

  localparam logic [NWATCH-1:0] PLL_A_RESETS =
    (1 << W_CORE) | (1 << W_BANK_DOMAIN) | (1 << W_SDRAM_DOMAIN) | (1 << W_BANK) |
    (1 << W_SDRAM) | (1 << W_CORE_POWER) | (1 << W_BANK_POWER) | PORT_CLEARS | LINK_CLEARS;
  localparam logic [NWATCH-1:0] PLL_B_RESETS = (1 << W_TX0) | (1 << W_TX1);
  localparam logic [NWATCH-1:0] ALL_RESETS = PLL_A_RESETS | PLL_B_RESETS | (1 << W_RX0) |
                                             (1 << W_RX1);

  // clocks and pins
  logic    clk_ref = 1'b0;
  logic    rgmii0_rxc = 1'b0;
  logic    rgmii1_rxc = 1'b0;
  realtime ref_half = 20.0;
  logic    reset_pin = 1'b0;

  initial forever #(ref_half) clk_ref = ~clk_ref;
  initial forever #4.0 rgmii0_rxc = ~rgmii0_rxc;
  initial forever #4.0013 rgmii1_rxc = ~rgmii1_rxc;

  logic       clk_core, clk_bank, clk_sdram, clk_sdram_out, clk_tx, clk_tx90;
  logic [6:0] domain_reset_request = '0;
  logic [6:0] domain_reset_active;
  logic       sdram_kept_at_core, sdram_reset_request;
  logic       rst_core, rst_bank_domain, rst_sdram_domain, rst_tx0, rst_tx1, rst_rx0, rst_rx1;
  logic       rst_core_power, rst_bank_power, rst_port_core, rst_port_bank;
  logic       rst_bank, rst_sdram, bank_reset_seen, sdram_reset_seen, rst_bank_copy;
  logic       bank_fifo_clear_copy;
  logic       bank_fifo_clear, sdram_fifo_clear, slot_last;
  logic [1:0] slot_mode = QUIET_EVERY_SLOT;

  clock_reset dut (
    .clk_ref, .reset_pin, .rgmii0_rxc, .rgmii1_rxc,
    .clk_core, .clk_bank, .clk_sdram, .clk_sdram_out, .clk_tx, .clk_tx90,
    .domain_reset_request, .domain_reset_active, .sdram_kept_at_core,
    .sdram_reset_request,
    .bank_in_reset (rst_bank),
    .sdram_in_reset(rst_sdram),
    .rst_core, .rst_bank_domain, .rst_sdram_domain, .rst_tx0, .rst_tx1, .rst_rx0, .rst_rx1,
    .rst_core_power, .rst_bank_power, .rst_port_core, .rst_port_bank
  );

  // bank end of the bank and sdram handshake, wired as in the top level
  reset_link bank_link (
    .clk          (clk_bank),
    .rst          (rst_bank_domain),
    .hold         (1'b0),
    .far_in_reset (rst_sdram),
    .far_seen     (sdram_reset_seen),
    .in_reset     (rst_bank),
    .seen         (bank_reset_seen),
    .fifo_clear   (bank_fifo_clear),
    .in_reset_copy(rst_bank_copy),
    .fifo_clear_copy(bank_fifo_clear_copy)
  );

  sdram_slot_model sdram_side (
    .clk_sdram,
    .rst_sdram       (rst_sdram_domain),
    .reset_request   (sdram_reset_request),
    .quiet_mode      (slot_mode),
    .bank_in_reset   (rst_bank),
    .bank_reset_seen (bank_reset_seen),
    .sdram_in_reset  (rst_sdram),
    .sdram_reset_seen(sdram_reset_seen),
    .fifo_clear      (sdram_fifo_clear),
    .slot_last       (slot_last)
  );

  // results
  string current = "tb_reset_power_up";
  int    test_failures = 0;
  int    passed = 0;
  int    failed = 0;

  function automatic void fail(string message);
    $display("FAIL %s: %s (at %0.3f ns)", current, message, $realtime);
    test_failures++;
  endfunction

  function automatic void note(string message);
    $display("NOTE %s: %s", current, message);
  endfunction

  function automatic void begin_test(string name);
    current = name;
    test_failures = 0;
  endfunction

  function automatic void end_test();
    if (test_failures == 0) begin
      passed++;
      $display("PASS %s", current);
    end else begin
      failed++;
    end
  endfunction

  // edge log of every watched output
  logic [NWATCH-1:0] watched, watched_clock;
  realtime           rise_time [NWATCH][$];
  realtime           fall_time [NWATCH][$];
  realtime           last_clock [NWATCH];

  assign watched = {sdram_reset_request, sdram_fifo_clear, bank_fifo_clear, rst_port_bank,
                    rst_port_core, rst_bank_power, rst_core_power, rst_sdram, rst_bank, rst_rx1,
                    rst_rx0, rst_tx1, rst_tx0, rst_sdram_domain, rst_bank_domain, rst_core};
  assign watched_clock = {clk_ref, clk_sdram, clk_bank, clk_bank, clk_core, clk_bank, clk_core,
                          clk_sdram, clk_bank, rgmii1_rxc, rgmii0_rxc, clk_tx, clk_tx, clk_sdram,
                          clk_bank, clk_core};

  for (genvar w = 0; w < NWATCH; w++) begin : g_watch
    initial last_clock[w] = -1.0;

    always @(posedge watched_clock[w]) last_clock[w] = $realtime;

    always @(posedge watched[w]) rise_time[w].push_back($realtime);

    // every release lands on a rising edge of the output's own clock
    always @(negedge watched[w]) begin
      fall_time[w].push_back($realtime);
      if ($realtime - last_clock[w] > 0.001)
        fail($sformatf("%s released %0.3f ns after the last rising edge of its clock",
                       WATCH_NAME[w], $realtime - last_clock[w]));
    end
  end

  function automatic int rises(int w, realtime from, realtime window_end);
    int count = 0;
    foreach (rise_time[w][i])
      if (rise_time[w][i] >= from && rise_time[w][i] <= window_end) count++;
    return count;
  endfunction

  function automatic realtime first_rise(int w, realtime from);
    foreach (rise_time[w][i]) if (rise_time[w][i] >= from) return rise_time[w][i];
    return -1.0;
  endfunction

  function automatic realtime first_fall(int w, realtime from);
    foreach (fall_time[w][i]) if (fall_time[w][i] >= from) return fall_time[w][i];
    return -1.0;
  endfunction

  function automatic realtime last_fall(int w, realtime from, realtime window_end);
    realtime found = -1.0;
    foreach (fall_time[w][i])
      if (fall_time[w][i] >= from && fall_time[w][i] <= window_end) found = fall_time[w][i];
    return found;
  endfunction

  // pll locks, read from the model
  realtime lock_a_rise = -1.0;
  realtime lock_b_rise = -1.0;
  realtime lock_a_fall = -1.0;

  always @(posedge dut.pll_a.LOCK) lock_a_rise = $realtime;
  always @(posedge dut.pll_b.LOCK) lock_b_rise = $realtime;
  always @(negedge dut.pll_a.LOCK) lock_a_fall = $realtime;

  // last slot boundary of the sdram side, and where its reset landed
  realtime last_boundary = -1.0;
  realtime sdram_rise_boundary = -1.0;

  always @(posedge clk_sdram) if (slot_last) last_boundary = $realtime;
  always @(posedge rst_sdram) sdram_rise_boundary = last_boundary;

  realtime last_ref_rise = 0.0;
  always @(posedge clk_ref) last_ref_rise = $realtime;

  // requesting register in clk_core, cleared by rst_core like the system control block
  logic [NDOMAIN-1:0] active_meta, active_sync;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) {active_sync, active_meta} <= '0;
    else          {active_sync, active_meta} <= {active_meta, domain_reset_active};
  end

  // With hold_cycles 0 the request is kept until the domain shows its reset, and for at least
  // eight cycles. A sticky request survives rst_core.
  task automatic raise_request(int d, int hold_cycles, bit sticky, bit on_ref_edge);
    bit aligned;
    do begin
      @(posedge clk_core);
      aligned = ($realtime - last_ref_rise) < 1.0 || ($realtime - last_ref_rise) > REF_NS - 1.0;
    end while (aligned != on_ref_edge || rst_core);
    domain_reset_request[d] <= 1'b1;
    fork
      begin
        int age = 0;
        forever begin
          @(posedge clk_core or posedge rst_core);
          if (!domain_reset_request[d]) break;
          if (rst_core && !sticky) begin
            domain_reset_request[d] <= 1'b0;
            break;
          end
          if (!rst_core) age++;
          if ((hold_cycles == 0 && age >= 8 && active_sync[d]) ||
              (hold_cycles != 0 && age >= hold_cycles)) begin
            domain_reset_request[d] <= 1'b0;
            break;
          end
        end
      end
    join_none
  endtask

  // reset status against each domain's reset
  logic    [NDOMAIN-1:0] unit;
  realtime               unit_change [NDOMAIN];
  bit      [NDOMAIN-1:0] pending = '0;
  bit      [NDOMAIN-1:0] active_seen = '0;
  int                    status_failures [NDOMAIN];
  int                    core_up = 0;

  assign unit = {rst_rx1, rst_rx0, rst_tx1, rst_tx0, rst_sdram, rst_bank, rst_core};

  for (genvar d = 0; d < NDOMAIN; d++) begin : g_unit
    initial unit_change[d] = 0.0;
    always @(posedge unit[d]) unit_change[d] = $realtime;
    always @(negedge unit[d]) begin
      unit_change[d] = $realtime;
      pending[d] = 1'b0;
    end
  end

  function automatic void status_fail(int d, string message);
    if (status_failures[d] < 2) fail(message);
    status_failures[d]++;
  endfunction

  // the register can be read only while clk_core runs out of reset
  always @(posedge clk_core) begin
    if (rst_core) core_up = 0;
    else if (core_up < 100) core_up++;
    if (core_up >= 4) begin
      for (int d = 0; d < NDOMAIN; d++) begin
        if (domain_reset_active[d]) active_seen[d] = 1'b1;
        if (unit[d] && $realtime - unit_change[d] >= STATUS_LAG_NS && !domain_reset_active[d])
          status_fail(d, $sformatf("RESET_STATUS bit %0d (%s) reads 0 while %s is asserted",
                                   d, DOMAIN_NAME[d], WATCH_NAME[UNIT[d]]));
        if (!unit[d] && !pending[d] && $realtime - unit_change[d] >= 2.0 * STATUS_LAG_NS &&
            domain_reset_active[d])
          status_fail(d, $sformatf("RESET_STATUS bit %0d (%s) reads 1 %0.0f ns after %s was released",
                                   d, DOMAIN_NAME[d], $realtime - unit_change[d],
                                   WATCH_NAME[UNIT[d]]));
      end
    end
  end

  // bank and sdram fifo ends stay cleared while either side is in reset
  int clear_failures = 0;

  always @(posedge clk_sdram) begin
    if (rst_bank && !sdram_fifo_clear && $realtime - unit_change[BANK] > 40.0 &&
        clear_failures < 3) begin
      fail("sdram_fifo_clear is low while rst_bank is asserted");
      clear_failures++;
    end
    if (rst_sdram && !sdram_fifo_clear && $realtime - unit_change[SDRAM] > 20.0 &&
        clear_failures < 3) begin
      fail("sdram_fifo_clear is low while rst_sdram is asserted");
      clear_failures++;
    end
  end

  always @(posedge clk_bank) begin
    if (rst_sdram && !bank_fifo_clear && $realtime - unit_change[SDRAM] > 54.0 &&
        clear_failures < 3) begin
      fail("bank_fifo_clear is low while rst_sdram is asserted");
      clear_failures++;
    end
    if (rst_bank && !bank_fifo_clear && $realtime - unit_change[BANK] > 27.0 &&
        clear_failures < 3) begin
      fail("bank_fifo_clear is low while rst_bank is asserted");
      clear_failures++;
    end
  end

  // helpers
  task automatic wait_quiet(realtime timeout_ns);
    realtime start = $realtime;
    int      calm = 0;
    while (calm < 10) begin
      @(posedge clk_ref);
      if (watched == '0 && domain_reset_request == '0 && domain_reset_active == '0 && core_up >= 4)
        calm++;
      else
        calm = 0;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("outputs not quiet after %0.0f ns (resets %b, requests %b, status %b)",
                       timeout_ns, watched, domain_reset_request, domain_reset_active));
        return;
      end
    end
  endtask

  task automatic wait_released(logic [NWATCH-1:0] mask, realtime timeout_ns);
    realtime start = $realtime;
    while ((watched & mask) != '0) begin
      @(posedge clk_ref);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("still in reset after %0.0f ns: %b", timeout_ns, watched & mask));
        return;
      end
    end
  endtask

  function automatic string names(logic [NWATCH-1:0] mask);
    string text = "";
    for (int w = 0; w < NWATCH; w++)
      if (mask[w]) text = {text, (text == "") ? "" : " ", WATCH_NAME[w]};
    return text;
  endfunction

  function automatic void check_kept(bit expected, string reason);
    if (sdram_kept_at_core !== expected)
      fail($sformatf("RESET_STATUS bit 7 (contents kept) is %b after %s, expected %b",
                     sdram_kept_at_core, reason, expected));
  endfunction

  // every fifo clear of the event is asserted before the domain leaves reset, and the
  // port fifo clears are released first
  function automatic void check_clears(logic [NWATCH-1:0] clears, int w_domain, realtime from,
                                       realtime window_end);
    realtime leave = first_fall(w_domain, from);
    if (leave < 0.0 || leave > window_end) return;
    for (int w = 0; w < NWATCH; w++) begin
      if (!clears[w]) continue;
      if (first_rise(w, from) < 0.0 || first_rise(w, from) > leave)
        fail($sformatf("%s left reset at %0.3f ns before %s was asserted", WATCH_NAME[w_domain],
                       leave, WATCH_NAME[w]));
      if ((w == W_PORT_CORE || w == W_PORT_BANK) && last_fall(w, from, window_end) > leave)
        fail($sformatf("%s left reset at %0.3f ns before %s was released (%0.3f ns)",
                       WATCH_NAME[w_domain], leave, WATCH_NAME[w], last_fall(w, from, window_end)));
    end
  endfunction

  // reset pin or pll lock loss
  task automatic check_hard(realtime event_time, logic [NWATCH-1:0] expected,
                            logic [NWATCH-1:0] forbidden, bit kept_after, string reason);
    realtime window_end;
    @(posedge clk_ref);
    wait_released(ALL_RESETS, 40000.0);
    repeat (8) @(posedge clk_ref);
    #(SETTLE_NS);
    window_end = $realtime;

    for (int w = 0; w < NWATCH; w++) begin
      if (expected[w] && event_time > 0.0) begin
        if (rises(w, event_time - 0.001, window_end) != 1)
          fail($sformatf("%s asserted %0d times, expected once", WATCH_NAME[w],
                         rises(w, event_time - 0.001, window_end)));
        else if (first_rise(w, event_time - 0.001) - event_time > 0.001)
          fail($sformatf("%s asserted %0.3f ns after the %s, not at once", WATCH_NAME[w],
                         first_rise(w, event_time - 0.001) - event_time, reason));
      end
      if (forbidden[w] && rises(w, event_time - 0.001, window_end) != 0)
        fail($sformatf("%s asserted on %s", WATCH_NAME[w], reason));
    end

    // release after lock, port fifos before their domains
    for (int w = 0; w < NWATCH; w++) begin
      realtime leave = first_fall(w, event_time);
      if (!expected[w] || w == W_SDRAM_REQUEST) continue;
      if (PLL_A_RESETS[w] && leave < lock_a_rise)
        fail($sformatf("%s released at %0.3f ns before pll a locked at %0.3f ns", WATCH_NAME[w],
                       leave, lock_a_rise));
      if (PLL_B_RESETS[w] && leave < lock_b_rise)
        fail($sformatf("%s released at %0.3f ns before pll b locked at %0.3f ns", WATCH_NAME[w],
                       leave, lock_b_rise));
      if (w < W_CORE_POWER)
        note($sformatf("%s released %0.1f ns after the event", WATCH_NAME[w], leave - event_time));
    end
    if (expected[W_CORE]) check_clears(PORT_CLEARS, W_CORE, event_time - 0.001, window_end);
    if (expected[W_BANK_DOMAIN]) check_clears(PORT_CLEARS, W_BANK_DOMAIN, event_time - 0.001, window_end);
    if (expected[W_BANK]) check_clears(LINK_CLEARS, W_BANK, event_time - 0.001, window_end);
    if (expected[W_SDRAM]) check_clears(LINK_CLEARS, W_SDRAM, event_time - 0.001, window_end);
    check_kept(kept_after, reason);
  endtask

  function automatic void start_window();
    active_seen = '0;
    status_failures = '{default: 0};
    clear_failures = 0;
  endfunction

  // host request of domain d
  task automatic host_case(string name, int d, int hold_cycles, bit sticky, bit on_ref_edge,
                           logic [1:0] mode, int sdram_phase);
    realtime start, asserted, released, window_end, length, upper, dest_period;
    int      unit_w = UNIT[d];
    logic [NWATCH-1:0] expected = DRIVES[d];
    bit      cut = (mode == QUIET_NEVER);

    begin_test(name);
    wait_quiet(60000.0);
    slot_mode = mode;
    repeat (sdram_phase) @(posedge clk_sdram);
    start_window();
    if (cut) expected |= 1 << W_SDRAM_DOMAIN;
    start = $realtime;
    pending[d] = 1'b1;
    raise_request(d, hold_cycles, sticky, on_ref_edge);

    // assertion, pulse and release
    while (first_rise(unit_w, start) < 0.0 &&
           $realtime - start < REF_NS * real'(SDRAM_WAIT_CYCLES + 40)) @(posedge clk_ref);
    asserted = first_rise(unit_w, start);
    if (asserted < 0.0) begin
      fail($sformatf("%s never asserted (request lost)", WATCH_NAME[unit_w]));
    end else begin
      while (first_fall(unit_w, asserted) < 0.0 &&
             $realtime - asserted < REF_NS * real'(PULSE_CYCLES + 200)) @(posedge clk_ref);
      if (first_fall(unit_w, asserted) < 0.0)
        fail($sformatf("%s not released %0.0f ns after it asserted", WATCH_NAME[unit_w],
                       $realtime - asserted));
    end
    while (domain_reset_request[d] && $realtime - start < 20.0 * real'(hold_cycles) + 20000.0)
      @(posedge clk_core);
    #(SETTLE_NS);
    window_end = $realtime;
    released = first_fall(unit_w, start);

    // exactly one pulse of the specified length
    if (rises(unit_w, start, window_end) != 1)
      fail($sformatf("%s asserted %0d times for one request", WATCH_NAME[unit_w],
                     rises(unit_w, start, window_end)));
    if (asserted >= 0.0 && released > asserted) begin
      length = released - asserted;
      dest_period = (d == TX0 || d == TX1 || d == RX0 || d == RX1) ? 8.0 : 0.0;
      upper = (d >= TX0) ? REF_NS * real'(PULSE_CYCLES + 8) + 3.0 * dest_period
                         : REF_NS * real'(PULSE_CYCLES + 24);
      note($sformatf("%s asserted %0.1f ns after the request for %0.1f ns (%0.2f clk_ref cycles)",
                     WATCH_NAME[unit_w], asserted - start, length, length / REF_NS));
      if (length < REF_NS * real'(PULSE_CYCLES) - 0.5)
        fail($sformatf("%s lasted %0.1f ns, shorter than %0d clk_ref cycles", WATCH_NAME[unit_w],
                       length, PULSE_CYCLES));
      if (length > upper)
        fail($sformatf("%s lasted %0.1f ns, longer than %0.1f ns", WATCH_NAME[unit_w], length,
                       upper));
    end

    // only this domain and its fifo ends
    for (int w = 0; w < NWATCH; w++) begin
      if (expected[w] && w != unit_w && rises(w, start, window_end) != 1)
        fail($sformatf("%s asserted %0d times, expected once", WATCH_NAME[w],
                       rises(w, start, window_end)));
      if (!expected[w] && rises(w, start, window_end) != 0)
        fail($sformatf("%s asserted on a host request of the %s domain", WATCH_NAME[w],
                       DOMAIN_NAME[d]));
    end
    if (d == CORE) check_clears(PORT_CLEARS, W_CORE, start, window_end);
    if (d == BANK) begin
      check_clears(PORT_CLEARS, W_BANK_DOMAIN, start, window_end);
      check_clears(LINK_CLEARS, W_BANK, start, window_end);
    end
    if (d == SDRAM) check_clears(LINK_CLEARS, W_SDRAM, start, window_end);

    // sdram request taken at a slot end, or cut at the wait limit
    if (d == SDRAM && asserted >= 0.0) begin
      realtime requested = first_rise(W_SDRAM_REQUEST, start);
      realtime withdrawn = first_fall(W_SDRAM_REQUEST, start);
      if (requested < 0.0 || requested > asserted)
        fail("rst_sdram asserted without sdram_reset_request");
      else if (!cut && asserted - requested > REF_NS * real'(SDRAM_WAIT_CYCLES))
        fail($sformatf("the slot end came %0.1f ns after the request, beyond the wait limit",
                       asserted - requested));
      if (withdrawn < 0.0 || (released >= 0.0 && withdrawn > released))
        fail("sdram_reset_request still high when rst_sdram was released");
      if (!cut && sdram_rise_boundary != asserted)
        fail($sformatf("rst_sdram asserted at %0.3f ns, not at a slot end (last at %0.3f ns)",
                       asserted, sdram_rise_boundary));
      if (cut) begin
        if (first_rise(W_SDRAM_DOMAIN, start) != asserted)
          fail("rst_sdram_domain did not assert with rst_sdram when the wait limit ran out");
        if (requested >= 0.0 &&
            (asserted - requested < REF_NS * real'(SDRAM_WAIT_CYCLES) ||
             asserted - requested > REF_NS * real'(SDRAM_WAIT_CYCLES + 8)))
          fail($sformatf("slot wait cut %0.1f ns after the request, expected %0d clk_ref cycles",
                         asserted - requested, SDRAM_WAIT_CYCLES));
        note($sformatf("slot wait cut %0.1f ns after sdram_reset_request", asserted - requested));
      end else if (requested >= 0.0) begin
        note($sformatf("taken at the slot end %0.1f ns after sdram_reset_request",
                       asserted - requested));
      end
    end

    if (!active_seen[d] && d != CORE)
      fail($sformatf("RESET_STATUS bit %0d (%s) never read 1", d, DOMAIN_NAME[d]));
    if (d == SDRAM) check_kept(!cut, cut ? "a cut slot wait" : "a host-requested reset");

    domain_reset_request[d] <= 1'b0;
    pending[d] = 1'b0;
    slot_mode = QUIET_EVERY_SLOT;
    end_test();
  endtask

  // one host sdram reset first, so that a loss of the contents can be seen
  task automatic keep_contents();
    wait_quiet(60000.0);
    pending[SDRAM] = 1'b1;
    raise_request(SDRAM, 0, 1'b0, 1'b1);
    wait (sdram_reset_request);
    wait_quiet(60000.0);
    check_kept(1'b1, "the host-requested reset before the event");
    start_window();
  endtask

  // host cases
  typedef struct {
    string      name;
    int         domain;
    int         hold_cycles;
    bit         sticky;
    bit         on_ref_edge;
    logic [1:0] mode;
    int         phase;
    int         group;
  } host_case_t;

  host_case_t cases [$];

  function automatic void add_case(string name, int d, int hold_cycles, bit sticky,
                                   bit on_ref_edge, logic [1:0] mode, int phase, int group);
    host_case_t entry;
    entry.name = name;
    entry.domain = d;
    entry.hold_cycles = hold_cycles;
    entry.sticky = sticky;
    entry.on_ref_edge = on_ref_edge;
    entry.mode = mode;
    entry.phase = phase;
    entry.group = group;
    cases.push_back(entry);
  endfunction

  initial begin
    for (int d = 0; d < NDOMAIN; d++)
      add_case($sformatf("tb_reset_host_%s", DOMAIN_NAME[d]), d, 0, 1'b0, 1'b1,
               QUIET_EVERY_SLOT, 0, 0);
    for (int d = 0; d < NDOMAIN; d++) begin
      add_case($sformatf("tb_reset_host_%s_held", DOMAIN_NAME[d]), d, 400, 1'b1, 1'b1,
               QUIET_EVERY_SLOT, 0, 0);
      add_case($sformatf("tb_reset_host_%s_held_odd_edge", DOMAIN_NAME[d]), d, 401, 1'b1, 1'b0,
               QUIET_EVERY_SLOT, 0, 0);
      add_case($sformatf("tb_reset_host_%s_short", DOMAIN_NAME[d]), d, 8, 1'b0, 1'b1,
               QUIET_EVERY_SLOT, 0, 0);
      add_case($sformatf("tb_reset_host_%s_short_odd_edge", DOMAIN_NAME[d]), d, 8, 1'b0, 1'b0,
               QUIET_EVERY_SLOT, 0, 0);
    end
    for (int phase = 0; phase < 178; phase += 37)
      add_case($sformatf("tb_reset_sdram_slot_end_phase%0d", phase), SDRAM, 0, 1'b0, phase[0],
               QUIET_EVERY_SLOT, phase, 1);
    add_case("tb_reset_sdram_refresh_slot_end", SDRAM, 0, 1'b0, 1'b1, QUIET_REFRESH_SLOT, 60, 1);
    add_case("tb_reset_sdram_slot_cut", SDRAM, 0, 1'b0, 1'b1, QUIET_NEVER, 0, 1);
  end

  // hard events
  localparam int NHARD = 5;
  localparam string HARD_NAME [NHARD] = '{"tb_reset_power_up", "tb_reset_pin",
    "tb_reset_pll_loss", "tb_reset_pll_a_loss", "tb_reset_pll_b_loss"};
  localparam string HARD_REASON [NHARD] = '{"power-up", "reset pin", "loss of both pll locks",
    "loss of pll a lock", "loss of pll b lock"};
  localparam logic [NWATCH-1:0] RX_RESETS = (1 << W_RX0) | (1 << W_RX1);
  localparam logic [NWATCH-1:0] HARD_EXPECTED [NHARD] = '{ALL_RESETS, ALL_RESETS,
    PLL_A_RESETS | PLL_B_RESETS, PLL_A_RESETS, PLL_B_RESETS};
  localparam logic [NWATCH-1:0] HARD_FORBIDDEN [NHARD] = '{'0, '0, RX_RESETS,
    PLL_B_RESETS | RX_RESETS, PLL_A_RESETS | RX_RESETS};
  localparam bit HARD_KEPT [NHARD] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1};

  task automatic hard_event(int kind, output realtime event_time);
    @(posedge clk_ref);
    #(5.0 + 2.3 * real'(kind));
    event_time = $realtime;
    case (kind)
      1: begin
        reset_pin = 1'b1;
        #200.0;
        reset_pin = 1'b0;
      end
      2: begin
        ref_half = 30.0;
        @(posedge clk_ref);
        ref_half = 20.0;
        wait (lock_a_fall >= event_time);
        event_time = lock_a_fall;
      end
      3: begin
        force dut.pll_a.RST = 1'b1;
        #100.0;
        force dut.pll_a.RST = 1'b0;
        release dut.pll_a.RST;
      end
      default: begin
        force dut.pll_b.RST = 1'b1;
        #100.0;
        force dut.pll_b.RST = 1'b0;
        release dut.pll_b.RST;
      end
    endcase
  endtask

  initial begin
    realtime event_time;
    int      only_mask = '1;

    void'($value$plusargs("only=%d", only_mask));

    // The pin falls just after time zero, because a level present from time zero gives the
    // simulator no edge for the asynchronous sets.
    begin_test(HARD_NAME[0]);
    start_window();
    #0.5;
    reset_pin = 1'b1;
    #0.5;
    for (int w = 0; w < NWATCH - 1; w++)
      if (!watched[w]) fail($sformatf("%s not asserted at power-up", WATCH_NAME[w]));
    #999.0;
    reset_pin = 1'b0;

    for (int kind = 0; kind < NHARD; kind++) begin
      if (kind > 0) begin
        if (!only_mask[2]) break;
        begin_test(HARD_NAME[kind]);
        keep_contents();
        hard_event(kind, event_time);
      end else begin
        event_time = 0.0;
      end
      check_hard(event_time, HARD_EXPECTED[kind], HARD_FORBIDDEN[kind], HARD_KEPT[kind],
                 HARD_REASON[kind]);
      end_test();
    end

    foreach (cases[i])
      if (only_mask[cases[i].group])
        host_case(cases[i].name, cases[i].domain, cases[i].hold_cycles, cases[i].sticky,
                  cases[i].on_ref_edge, cases[i].mode, cases[i].phase);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "reset sequencer testbench failed");
    $finish;
  end

  // a hang fails the run
  initial begin
    #5ms;
    $display("FAIL %s: simulation time limit reached", current);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time limit");
  end

endmodule
