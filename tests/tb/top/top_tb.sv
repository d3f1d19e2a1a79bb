`timescale 1ns / 1ps

module top_tb;

  localparam int NCORE = 6;
  localparam int NBANK = 4;
  localparam int SCRATCH_WORDS = 4096;
  localparam int SIG_BASE = 'h080;
  localparam int SIG_WORDS = ('h1000 - 'h080) / 4;

  localparam logic [31:0] SYSCTL = 32'h1000_0000;
  localparam logic [31:0] ID = SYSCTL + 'h00;
  localparam logic [31:0] STATUS = SYSCTL + 'h04;
  localparam logic [31:0] CORE_HOLD = SYSCTL + 'h08;
  localparam logic [31:0] CORE_RESET = SYSCTL + 'h0C;
  localparam logic [31:0] DOMAIN_RESET = SYSCTL + 'h10;
  localparam logic [31:0] RESET_STATUS = SYSCTL + 'h14;
  localparam logic [31:0] TIMER = 32'h1001_0000;
  localparam logic [31:0] MAILBOX = 32'h1002_0100;
  localparam logic [31:0] CACHE = 32'h1003_0000;
  localparam logic [31:0] MONITOR = 32'h1004_0000;
  localparam logic [31:0] SCRATCHPAD = 32'h1100_0000;

  // firmware conventions, shared with tests/cases/top_common.h
  localparam int CONFIG_ADDR = 'h070;
  localparam int PROBE_ADDR = 'h074;
  localparam int TAIL_CYCLES = 'h078;
  localparam int TAIL_WORDS = 'h07C;
  localparam int SIG_RECORDS = 'hC00;
  localparam int RECORD_MAX = 32;
  localparam int TAIL_RECORD = 24;
  localparam logic [31:0] CONFIG_TAIL_ONLY = 32'h0100_0000;
  localparam logic [31:0] CONFIG_ONE_BANK_ONLY = 32'h4000;
  localparam logic [31:0] CONFIG_ONE_BANK = 32'h80_0000;
  localparam logic [25:0] COUNTER_ADDR = 26'h031_0000;
  localparam logic [25:0] BARRIER_ADDR = 26'h031_0100;
  localparam logic [31:0] HOST_PAUSE = 32'h1;
  localparam logic [31:0] HOST_HOLD_EARLY = 32'h2;
  localparam logic [31:0] HOST_HOLD_AFTER = 32'h4;
  localparam logic [31:0] STATUS_EARLY = 32'h7a10_0000;
  localparam logic [31:0] STATUS_EARLY_DONE = 32'h7a13_0000;
  localparam int LINE_BYTES = 32;
  localparam logic [31:0] STATUS_PAUSED = 32'ha5e0_0000;
  localparam logic [31:0] STATUS_UNDER = 32'h7a12_0000;
  localparam logic [31:0] STATUS_DONE = 32'hd0e0_0000;
  localparam logic [31:0] PROBE_BASE = 32'h0180_0000;
  localparam logic [31:0] WAY_STRIDE = 32'h8000;

  // checks phase, CONFIG bit 6
  localparam logic [31:0] CONFIG_CHECKS = 32'h40;
  localparam logic [31:0] HOST_HOLD_CHECKS = 32'h8;
  localparam logic [31:0] HOST_ECC_SINGLE = 32'h10;
  localparam logic [31:0] HOST_ECC_DOUBLE = 32'h20;
  localparam logic [31:0] HOST_HOLD_CHECKS_END = 32'h40;
  localparam logic [31:0] STATUS_CHECKS = 32'h7c10_0000;
  localparam logic [31:0] STATUS_BUFFERED = 32'h7c11_0000;
  localparam logic [31:0] STATUS_ECC_SINGLE = 32'h7c12_0000;
  localparam logic [31:0] STATUS_ECC_DOUBLE = 32'h7c13_0000;
  localparam logic [31:0] STATUS_CHECKS_DONE = 32'h7c14_0000;
  localparam int SIG_FAILS = 'h100;
  localparam int SIG_TRAPS = 'h104;
  localparam int SIG_TRAP_LOG = 'h110;
  localparam int TRAP_MAX = 42;
  localparam int SIG_CHECKS = 'h310;
  localparam int TRAP_KINDS = 16;
  localparam logic [25:0] BUFFERED_BASE = 26'h051_0000;
  localparam logic [25:0] ECC_SINGLE_LINE = 26'h052_2a80;
  localparam logic [25:0] ECC_DOUBLE_LINE = 26'h052_2b00;
  localparam logic [63:0] MTIME_WRITTEN = 64'h0000_0007_ffff_0000;
  localparam logic [5:0] ECC_SINGLE_BIT = 6'd13;
  localparam logic [5:0] ECC_DOUBLE_BIT = 6'd40;

  // domain resets after the run, CONFIG bit 7
  localparam logic [31:0] CONFIG_RESETS = 32'h80;
  localparam logic [31:0] STATUS_TRAFFIC = 32'h7d10_0000;
  localparam logic [31:0] STATUS_FENCED = 32'h7d11_0000;
  localparam logic [31:0] MODE_TRAFFIC = 32'h1;
  localparam logic [31:0] MODE_FENCE = 32'h2;
  localparam int RESET_MODE = 'h064;
  localparam int RESET_SEQUENCE = 'h068;
  localparam int RESET_ERRORS = 'h06C;
  localparam logic [25:0] RESET_STORES = 26'h053_0000;
  localparam int RING_WORDS = 128;
  localparam logic [31:0] SEMAPHORES = 32'h1002_0000;
  localparam logic [31:0] SCRATCH_REGISTER = SYSCTL + 'h18;
  localparam int SWEEP_CYCLES = 256;
  localparam int FRAME_CYCLES = 182;
  localparam logic [31:0] DIO = 32'h1005_0000;
  localparam logic [31:0] STATUS_DIO = 32'h7d12_0000;
  localparam logic [31:0] MODE_DIO = 32'h3;
  localparam int DIO_CAUSE = 'h054;
  localparam int DIO_FIRST_LINE = 8;
  localparam logic [31:0] DIO_FILTER = 32'd10;

  localparam int BOUND_CYCLES = 125;
  localparam real CORE_NS = 20.0;
  localparam real REQUIRED_MB_S = 16.0;

  // clocks and reset
  logic clk_ref = 1'b0;
  logic reset_n = 1'b0;

  always #20 clk_ref = ~clk_ref;

  // phy side of both ports, driven by the models of top_eth.svh
  wire rgmii0_rxc, rgmii1_rxc, rgmii0_rx_ctl, rgmii1_rx_ctl, rgmii0_int_n, rgmii1_int_n;
  wire [3:0] rgmii0_rxd, rgmii1_rxd;

  // device
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;
  wire         qspi_sclk, qspi_cs_n;
  wire  [3:0]  qspi_io;
  wire         host_irq_n;
  wire         rgmii0_txc, rgmii0_tx_ctl, rgmii0_mdc, rgmii0_phy_rst_n;
  wire         rgmii1_txc, rgmii1_tx_ctl, rgmii1_mdc, rgmii1_phy_rst_n;
  wire  [3:0]  rgmii0_txd, rgmii1_txd;
  wire         rgmii0_mdio, rgmii1_mdio;
  wire  [63:0] dio;

  // dio pins: the testbench holds lines 8 to 62 and leaves lines 0 to 7 and 63 to the device
  logic [63:0] dio_level = '0;
  logic [63:0] dio_drive = {1'b0, {55{1'b1}}, 8'h00};

  for (genvar i = 0; i < 64; i++) begin : g_dio_pin
    assign dio[i] = dio_drive[i] ? dio_level[i] : 1'bz;
  end

  ctrl_top dut (
    .clk_ref, .reset_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dq, .sdram_dqm,
    .rgmii0_rxc, .rgmii0_rx_ctl, .rgmii0_rxd, .rgmii0_txc, .rgmii0_tx_ctl,
    .rgmii0_txd, .rgmii0_mdc, .rgmii0_mdio, .rgmii0_phy_rst_n, .rgmii0_int_n,
    .rgmii1_rxc, .rgmii1_rx_ctl, .rgmii1_rxd, .rgmii1_txc, .rgmii1_tx_ctl,
    .rgmii1_txd, .rgmii1_mdc, .rgmii1_mdio, .rgmii1_phy_rst_n, .rgmii1_int_n,
    .qspi_sclk, .qspi_cs_n, .qspi_io, .host_irq_n,
    .dio
  );

  // board: the SDRAM clock and the commands pass the same kind of pad and trace, so only
  // the read round trip (4.0 ns of pad and traces, within the budget's 2.6 to 6.8 ns) is
  // added, folded into the access and hold times; refresh age scaled to 64 rows in 500 us
  sdram_model #(
    .T_AC_NS(5.4 + 4.0),
    .T_OH_NS(2.5 + 4.0),
    .REFRESH_ROWS(64),
    .REFRESH_PERIOD_NS(500000.0)
  ) memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dq(sdram_dq),
    .dqm(sdram_dqm), .ctrl_reset(!reset_n || dut.rst_sdram)
  );

  qspi_host host (.sclk(qspi_sclk), .cs_n(qspi_cs_n), .io(qspi_io));

`ifdef TOP_TB_TRACE
  slot_trace trace ();
`endif

  // the reference model starts from zeroed SDRAM, so every row is zeroed when it is first opened
  bit row_ready [logic [14:0]];

  always @(posedge sdram_clk) begin
    if (sdram_cs_n === 1'b0 && sdram_ras_n === 1'b0 && sdram_cas_n === 1'b1 &&
        sdram_we_n === 1'b1 && !row_ready.exists({sdram_ba, sdram_a})) begin
      row_ready[{sdram_ba, sdram_a}] = 1'b1;
      for (int column = 0; column < 512; column++) begin
        logic [25:0] offset;
        offset = {sdram_a, sdram_ba, column[8:0], 2'b00};
        if (!memory.holds(offset)) memory.poke(offset, 32'h0);
      end
    end
  end

  // fills on the sdram pins by read slot, the frame placed by its refresh command, which
  // opens a refresh slot of 12 cycles before R0
  localparam int REFRESH_CYCLES = 12;
  longint pin_cycle = 0;
  longint refresh_cycle = -1;
  int     read_owner = -1;
  int     fills_seen [NCORE];
  realtime first_fill [NCORE], last_fill [NCORE];

  // writes by write slot, which follow the six read slots in core order
  localparam int WRITE_CYCLES = 14;
  int     write_owner = -1;
  int     writes_seen [NCORE];

  // reads of every line on the pins, the row taken from the bank's last ACT
  logic [12:0] open_row [4];
  int          line_reads [logic [20:0]];

  always @(posedge sdram_clk) begin
    pin_cycle++;
    case ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n})
      4'b0001: refresh_cycle = pin_cycle;
      4'b0011: begin
        longint offset;
        open_row[sdram_ba] = sdram_a;
        offset = pin_cycle - refresh_cycle - REFRESH_CYCLES;
        read_owner = (refresh_cycle >= 0 && offset >= 0 && offset < 12 * NCORE && offset % 12 == 0)
                   ? int'(offset / 12) : -1;
        offset -= 12 * NCORE;
        write_owner = (refresh_cycle >= 0 && offset >= 0 && offset < WRITE_CYCLES * NCORE &&
                       offset % WRITE_CYCLES == 0) ? int'(offset / WRITE_CYCLES) : -1;
      end
      4'b0100: if (write_owner >= 0) writes_seen[write_owner]++;
      4'b0101: begin
        logic [20:0] line;
        line = {open_row[sdram_ba], sdram_ba, sdram_a[8:3]};
        line_reads[line] = line_reads.exists(line) ? line_reads[line] + 1 : 1;
        if (read_owner >= 0) begin
          if (fills_seen[read_owner] == 0) first_fill[read_owner] = $realtime;
          last_fill[read_owner] = $realtime;
          fills_seen[read_owner]++;
        end
      end
      default: ;
    endcase
  end

  // domain resets seen at ctrl_top, to tell a request that never arrived from a slow one
  int resets_seen [string];

  initial begin
    resets_seen["bank"] = 0;
    resets_seen["sdram"] = 0;
    resets_seen["rx0"] = 0;
    resets_seen["core"] = 0;
  end

  always @(posedge dut.rst_bank) resets_seen["bank"]++;
  always @(posedge dut.rst_sdram) resets_seen["sdram"]++;
  always @(posedge dut.rst_rx0) resets_seen["rx0"]++;
  always @(posedge dut.rst_core) resets_seen["core"]++;

  // results
  int passed = 0;
  int failed = 0;
  string mode = "ci";
  string bank_kind = "cache";
  string summary_path = "";
  int summary = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  function automatic void note(string line);
    $display("NOTE %s", line);
    if (summary != 0) $fdisplay(summary, "%s", line);
  endfunction

  task automatic finish();
    memory_model_errors();
    $display("%0d passed, %0d failed", passed, failed);
    if (summary != 0) begin
      $fdisplay(summary, "%0d passed, %0d failed", passed, failed);
      $fclose(summary);
    end
    if (failed != 0 || passed == 0) $fatal(1, "top_tb: %0d checks failed", failed);
    $finish;
  endtask

  function automatic void memory_model_errors();
    check(memory.initialized && memory.refresh_count > 100,
          $sformatf("sdram initialized and refreshed (%0d refreshes)", memory.refresh_count));
    check(memory.errors == 0,
          $sformatf("sdram model rules: %0d timing, %0d init, %0d reset, %0d refresh, %0d protocol errors",
                    memory.timing_errors, memory.init_errors, memory.reset_errors,
                    memory.refresh_errors, memory.protocol_errors));
  endfunction

  // firmware image and reference signatures
  logic [31:0] image [SCRATCH_WORDS];
  logic [31:0] expected [NCORE][SIG_WORDS];
  int image_end = 0;

  // hex words, one a line; returns the count read, -1 for a file that cannot be opened
  function automatic int read_hex(input string path, ref logic [31:0] words [],
                                  input int size);
    int file, count, got;
    logic [31:0] word;
    words = new[size];
    file = $fopen(path, "r");
    if (file == 0) return -1;
    count = 0;
    forever begin
      got = $fscanf(file, "%h\n", word);
      if (got != 1) break;
      if (count < size) words[count] = word;
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  task automatic load_references();
    string path;
    logic [31:0] words [];
    int count;
    if (!$value$plusargs("image=%s", path)) begin
      check(0, "firmware image named by +image");
      finish();
    end
    count = read_hex(path, words, SCRATCH_WORDS);
    check(count == SCRATCH_WORDS && words[CONFIG_ADDR / 4][5:0] == 6'h3F,
          $sformatf("firmware image %s read whole (%0d words), its CONFIG word naming all six cores",
                    path, count));
    if (count != SCRATCH_WORDS) finish();
    for (int i = 0; i < SCRATCH_WORDS; i++) image[i] = words[i];
    for (int i = 'h1000 / 4; i < SCRATCH_WORDS; i++) if (image[i] != 0) image_end = i + 1;
    for (int c = 0; c < NCORE; c++) begin
      string name;
      name = $sformatf("signature%0d=%%s", c);
      if (!$value$plusargs(name, path)) begin
        check(0, $sformatf("reference signature of core %0d named by +signature%0d", c, c));
        finish();
      end
      count = read_hex(path, words, SIG_WORDS);
      check(count == SIG_WORDS,
            $sformatf("reference signature of core %0d read whole (%0d of %0d words)", c, count,
                      SIG_WORDS));
      if (count != SIG_WORDS) finish();
      for (int i = 0; i < SIG_WORDS; i++) expected[c][i] = words[i];
    end
    if ((image[CONFIG_ADDR / 4] & CONFIG_CHECKS) != 0)
      check(reference_kinds() == TRAP_KINDS,
            $sformatf("the reference model's trap records hold %0d kinds of trap, %0d expected",
                      reference_kinds(), TRAP_KINDS));
  endtask

  function automatic int reference_kinds();
    bit kinds [string];
    for (int c = 0; c < NCORE; c++)
      for (int k = 0; k < TRAP_MAX && k < reference(c, SIG_TRAPS); k++)
        kinds[trap_kind(reference(c, SIG_TRAP_LOG + 12 * k), reference(c, SIG_TRAP_LOG + 12 * k + 8))] = 1'b1;
    return kinds.num();
  endfunction

  function automatic logic [31:0] reference(int core, int address);
    return expected[core][(address - SIG_BASE) / 4];
  endfunction

  // register bus through qspi, repeated while the bus did not answer in time
  int retries = 0;

  logic [7:0] last_status;

  task automatic read_register(input logic [31:0] address, output logic [31:0] data,
                               output bit ok);
    logic [7:0] status;
    ok = 1'b0;
    data = 'x;
    for (int attempt = 0; attempt < 16; attempt++) begin
      host.read_word(address, data, status);
      last_status = status;
      if (status[0] === 1'b1) begin
        ok = (status[3] === 1'b0) && (status[7:5] === 3'b000) && !$isunknown(data);
        return;
      end
      retries++;
      #(2000);
    end
  endtask

  task automatic read(input logic [31:0] address, output logic [31:0] data);
    bit ok;
    read_register(address, data, ok);
    if (!ok) begin
      check(0, $sformatf("qspi read of %08h answered (status %02h, data %08h)", address,
                         last_status, data));
      data = 'x;
    end
  endtask

  task automatic write(input logic [31:0] address, input logic [31:0] value);
    host.write_word(address, value);
  endtask

  // polls a register until (value & mask) == want, every interval_ns
  task automatic poll(input logic [31:0] address, input logic [31:0] mask,
                      input logic [31:0] want, input real limit_ns, input string what,
                      input real interval_ns = 2000.0);
    logic [31:0] value;
    bit ok;
    realtime start;
    start = $realtime;
    forever begin
      read_register(address, value, ok);
      if (ok && (value & mask) == want) begin
        check(1, $sformatf("%s (%0.1f us)", what, ($realtime - start) / 1000.0));
        return;
      end
      if ($realtime - start > limit_ns) begin
        check(0, $sformatf("%s within %0.0f us, last read %08h", what, limit_ns / 1000.0, value));
        return;
      end
      #(interval_ns);
    end
  endtask

  task automatic wait_cores(input logic [31:0] code, input real limit_ns, input string what);
    for (int c = 0; c < NCORE; c++)
      poll(MAILBOX + 4 * c, 32'hffff_ffff, code | c, limit_ns,
           $sformatf("core %0d %s", c, what), 10000.0);
  endtask

  // loading, the product path: one auto-incrementing WRITE per range and core
  task automatic load_scratchpads();
    logic [31:0] block [];
    logic [31:0] value;
    block = new[32];
    for (int i = 0; i < 32; i++) block[i] = image[i];
    for (int c = 0; c < NCORE; c++) host.write_words(SCRATCHPAD + 'h1_0000 * c, block);
    block = new[image_end - 'h1000 / 4];
    for (int i = 0; i < block.size(); i++) block[i] = image['h1000 / 4 + i];
    for (int c = 0; c < NCORE; c++) host.write_words(SCRATCHPAD + 'h1_0000 * c + 'h1000, block);
    for (int c = 0; c < NCORE; c++) begin
      bit same;
      same = 1'b1;
      foreach (block[i]) begin
        if (i % 97 != 0 && i != block.size() - 1) continue;
        read(SCRATCHPAD + 'h1_0000 * c + 'h1000 + 4 * i, value);
        if (value !== block[i]) same = 1'b0;
      end
      read(SCRATCHPAD + 'h1_0000 * c + CONFIG_ADDR, value);
      if (value !== image[CONFIG_ADDR / 4]) same = 1'b0;
      check(same, $sformatf("scratchpad %0d loaded over qspi (%0d words, sampled read-back)", c,
                            block.size() + 32));
    end
    read(STATUS, value);
    check(value[17:16] === 2'b00, $sformatf("no qspi write overflow or error while loading (STATUS %08h)", value));
  endtask

  // latency monitors
  task automatic clear_monitors();
    for (int c = 0; c < NCORE; c++) write(MONITOR + 'h100 * c + 'h0C, 32'h1);
  endtask

  task automatic check_monitor(input int c, input string window, input bit need_loads);
    logic [31:0] maximum, count, over;
    read(MONITOR + 'h100 * c + 'h00, maximum);
    read(MONITOR + 'h100 * c + 'h04, count);
    read(MONITOR + 'h100 * c + 'h08, over);
    check(maximum <= BOUND_CYCLES && over == 0 && (!need_loads || count != 0),
          $sformatf("monitor %0d %s: MAX %0d cycles (%0.0f ns) against 2500 ns, COUNT %0d, OVER %0d",
                    c, window, maximum, real'(maximum) * CORE_NS, count, over));
    note($sformatf("monitor %0d %s: max %0.0f ns, count %0d, over %0d", c, window,
                   real'(maximum) * CORE_NS, count, over));
  endtask

  task automatic check_monitors(input string window, input logic [NCORE-1:0] need_loads = '1);
    for (int c = 0; c < NCORE; c++) check_monitor(c, window, need_loads[c]);
  endtask

  task automatic flush_banks(input string why);
    for (int b = 0; b < NBANK; b++) begin
      write(CACHE + 'h100 * b, 32'h1);
      poll(CACHE + 'h100 * b + 'h04, 32'h1, 32'h0, 2.0e6,
           $sformatf("bank %0d flush %s completes", b, why), 5000.0);
    end
  endtask

  // signatures over qspi against the reference model, then sdram against the records
  int device_records [NCORE];

  task automatic compare_signature(input int c);
    int first_miss;
    int misses;
    int last;
    logic [31:0] value;
    int ranges [3][2] = '{'{'h100, 'h110}, '{'h400, 'h800}, '{'h800, 'hC00}};
    misses = 0;
    first_miss = -1;
    for (int r = 0; r < 3; r++) begin
      last = ranges[r][0];
      for (int a = ranges[r][0]; a < ranges[r][1]; a += 4) if (reference(c, a) != 0) last = a + 4;
      if (r == 0) last = ranges[r][1];
      for (int a = ranges[r][0]; a < last; a += 4) begin
        read(SCRATCHPAD + 'h1_0000 * c + a, value);
        if (value !== reference(c, a)) begin
          misses++;
          if (first_miss < 0) first_miss = a;
          if (misses <= 4)
            $display("  core %0d signature word %03h: read %08h, reference %08h", c, a, value,
                     reference(c, a));
        end
      end
    end
    check(misses == 0, $sformatf("core %0d signature equals the reference model (%0d words differ)",
                                 c, misses));
    misses = 0;
    device_records[c] = 0;
    for (int k = 0; k < 2 * RECORD_MAX; k++) begin
      read(SCRATCHPAD + 'h1_0000 * c + SIG_RECORDS + 4 * k, value);
      if (value !== reference(c, SIG_RECORDS + 4 * k)) misses++;
      if (k % 2 == 0 && value != 0) device_records[c]++;
    end
    check(misses == 0, $sformatf("core %0d sdram records read by the core equal the reference model (%0d words differ)",
                                 c, misses));
  endtask

  task automatic compare_records(input int first, input int last, output int records,
                                 output int misses);
    records = 0;
    misses = 0;
    for (int c = 0; c < NCORE; c++)
      for (int k = first; k < last; k++) begin
        logic [31:0] offset, value, stored;
        offset = reference(c, SIG_RECORDS + 8 * k);
        value = reference(c, SIG_RECORDS + 8 * k + 4);
        if (offset == 0) continue;
        records++;
        stored = memory.peek(offset[25:0]);
        if (stored !== value) begin
          misses++;
          if (misses <= 8)
            $display("  sdram word %07h: model holds %08h, reference %08h (core %0d record %0d)",
                     offset, stored, value, c, k);
        end
      end
  endtask

  // the device's records must be those the reference model predicts, no fewer than the run's
  // floor, and every one equal in sdram
  function automatic bit records_ok(int device, int predicted, int floor, int misses);
    return device == predicted && predicted >= floor && misses == 0;
  endfunction

  // a tail-only image records eight lines per core and nothing else, so its floor is 48,
  // and a full run keeps the floor of more than 100
  task automatic compare_memory();
    int predicted, misses, floor, device;
    compare_records(0, RECORD_MAX, predicted, misses);
    floor = (image[CONFIG_ADDR / 4] & CONFIG_TAIL_ONLY) != 0 ? 8 * NCORE : 101;
    device = 0;
    for (int c = 0; c < NCORE; c++) device += device_records[c];
    check(records_ok(device, predicted, floor, misses),
          $sformatf("sdram contents after the flush equal the reference model (%0d records predicted, %0d made by the cores, at least %0d, %0d words differ)",
                    predicted, device, floor, misses));
  endtask

  // the firmware reads its first-run data and the barrier count again after the bank reset,
  // so the flush must have written them back
  task automatic compare_flushed();
    int records, misses;
    logic [31:0] counter, barrier;
    compare_records(0, TAIL_RECORD, records, misses);
    counter = memory.peek(COUNTER_ADDR);
    barrier = memory.peek(BARRIER_ADDR);
    check(records > 80 && misses == 0,
          $sformatf("sdram contents after the flush before the bank reset equal the reference model (%0d words, %0d differ)",
                    records, misses));
    check(counter === 8 * NCORE && barrier === 3 * NCORE,
          $sformatf("shared counter %0d and barrier count %0d in sdram after the flush before the bank reset (%0d and %0d written)",
                    counter, barrier, 8 * NCORE, 3 * NCORE));
  endtask

  // clocks from the pll models
  task automatic measure_clock(input string name, input real period_ns, input real offset_ns);
    realtime first, last, sdram_edge;
    case (name)
      "clk_core": begin
        @(posedge dut.clk_core) first = $realtime;
        repeat (50) @(posedge dut.clk_core);
        last = $realtime;
      end
      "clk_bank": begin
        @(posedge dut.clk_bank) first = $realtime;
        repeat (50) @(posedge dut.clk_bank);
        last = $realtime;
      end
      "clk_tx": begin
        @(posedge dut.clk_tx) first = $realtime;
        repeat (50) @(posedge dut.clk_tx);
        last = $realtime;
      end
      default: begin
        @(posedge dut.clk_sdram) first = $realtime;
        repeat (50) @(posedge dut.clk_sdram);
        last = $realtime;
      end
    endcase
    check((last - first) / 50.0 > period_ns - 0.01 && (last - first) / 50.0 < period_ns + 0.01,
          $sformatf("%s period %0.3f ns from the pll model, %0.3f ns programmed", name,
                    (last - first) / 50.0, period_ns));
    if (offset_ns >= 0.0) begin
      @(posedge dut.clk_sdram) sdram_edge = $realtime;
      @(posedge sdram_clk) last = $realtime;
      check(last - sdram_edge > offset_ns - 0.01 && last - sdram_edge < offset_ns + 0.01,
            $sformatf("sdram_clk %0.3f ns after clk_sdram, %0.3f ns (247.5 degrees) programmed",
                      last - sdram_edge, offset_ns));
    end
  endtask

  task automatic check_clocks();
    measure_clock("clk_core", 20.0, -1.0);
    measure_clock("clk_bank", 40.0 / 3.0, -1.0);
    measure_clock("clk_tx", 8.0, -1.0);
    measure_clock("clk_sdram", 10.0, 6.875);
  endtask

  // reset of core 5 in its tail: the first instructions after release load the probe word
  task automatic reset_one_core(input int c);
    logic [31:0] value, jump, block [];
    int target;
    read(MAILBOX + 4 * c, value);
    check(value == (STATUS_UNDER | c), $sformatf("core %0d still in its traffic when reset (status %08h)", c, value));

    // lui t0, probe[31:12]; lw t1, probe[11:0](t0); sw t1, PROBE_ADDR(x0); j _start
    value = 32'h4000_0000 + PROBE_BASE + WAY_STRIDE * c;
    jump = image[0];
    target = {{12{jump[31]}}, jump[19:12], jump[20], jump[30:21], 1'b0} - 12;
    block = new[4];
    block[0] = {value[31:12] + value[11], 5'd5, 7'b0110111};
    block[1] = {value[11:0], 5'd5, 3'b010, 5'd6, 7'b0000011};
    block[2] = {7'(PROBE_ADDR >> 5), 5'd6, 5'd0, 3'b010, 5'(PROBE_ADDR), 7'b0100011};
    block[3] = {target[20], target[10:1], target[11], target[19:12], 5'd0, 7'b1101111};
    host.write_words(SCRATCHPAD + 'h1_0000 * c, block);
    jump = '0;
    for (int i = 0; i < 4; i++) begin
      read(SCRATCHPAD + 'h1_0000 * c + 4 * i, value);
      if (value !== block[i]) jump = 32'h1;
    end
    check(jump == 0, $sformatf("reset prologue written into scratchpad %0d while it runs", c));

    write(CORE_RESET, 32'h1 << c);
    poll(STATUS, 32'h1 << c, 32'h1 << c, 20000.0, $sformatf("core %0d in reset after CORE_RESET", c), 500.0);
    write(MONITOR + 'h100 * c + 'h0C, 32'h1);
    write(CORE_RESET, 32'h0);
    poll(STATUS, 32'h1 << c, 32'h0, 20000.0, $sformatf("core %0d leaves reset", c), 500.0);
  endtask

  // loss and return of the rx clock of port 0 while the memory keeps running
  task automatic rx_clock_loss();
    logic [31:0] earlier [NCORE], later [NCORE], value;
    int count;
    bit moving;
    for (int c = 0; c < NCORE; c++) read(MONITOR + 'h100 * c + 'h04, earlier[c]);
    phy0.stop_clock();
    count = resets_seen["rx0"];
    write(DOMAIN_RESET, 32'h1 << 5);
    #(30000);
    check(resets_seen["rx0"] == count + 1,
          $sformatf("DOMAIN_RESET bit 5 asserts rst_rx0 with its clock stopped (%0d times)",
                    resets_seen["rx0"] - count));
    read(RESET_STATUS, value);
    check(value[5] === 1'b1, $sformatf("rx0 domain held in reset while its clock is stopped (RESET_STATUS %08h)", value));
    moving = 1'b1;
    for (int c = 0; c < NCORE; c++) begin
      read(MONITOR + 'h100 * c + 'h04, later[c]);
      if (later[c] == earlier[c]) moving = 1'b0;
    end
    check(moving, "every core keeps loading from sdram while the rx0 clock is stopped");
    phy0.start_clock();
    poll(RESET_STATUS, 32'h1 << 5, 32'h0, 100000.0, "rx0 domain leaves reset after its clock returns");
  endtask

  function automatic bit latency_ok(logic [31:0] maximum, logic [31:0] over, logic [31:0] count,
                                    int bound = BOUND_CYCLES);
    return maximum <= bound && over == 0 && count != 0 && !$isunknown({maximum, over, count});
  endfunction

  // +plant_bound_ns lowers the bound of the worst-case phases alone, so that a run shows
  // their checks failing
  int phase_bound = BOUND_CYCLES;

  function automatic real rate_mb_s(logic [31:0] words, logic [31:0] cycles);
    if (cycles == 0 || $isunknown(cycles) || $isunknown(words)) return 0.0;
    return real'(words) * 4.0 / (real'(cycles) * CORE_NS * 1.0e-9) / 1.0e6;
  endfunction

  // the limits must reject figures just beyond them
  task automatic check_figure_limits();
    check(latency_ok(125, 0, 1) && !latency_ok(126, 0, 1) && !latency_ok(100, 1, 1) &&
          !latency_ok(100, 0, 0) && rate_mb_s(801, 10000) >= REQUIRED_MB_S &&
          rate_mb_s(799, 10000) < REQUIRED_MB_S && rate_mb_s(800, 0) < REQUIRED_MB_S,
          "worst-case limits reject MAX 126 cycles, OVER 1, COUNT 0 and 15.98 MB/s");
    check(records_ok(48, 48, 48, 0) && !records_ok(47, 48, 48, 0) && !records_ok(49, 48, 48, 0) &&
          !records_ok(48, 48, 48, 1) && !records_ok(100, 100, 101, 0) && records_ok(134, 134, 101, 0),
          "sdram comparison rejects a record count one off the prediction, a prediction below its floor and a differing word");
  endtask

  // worst-case figures of every core: monitor and words-read rate against their limits, and
  // the fills seen on the pins, of which an own-sets or one-bank phase needs one per line and
  // pass. In a one-bank phase every fill evicts a dirty line, written in the core's write
  // slot, and the last two victims may still wait when the host counts.
  task automatic worst_case_figures(input string window, input int fills_needed,
                                    input bit evicts = 1'b0);
    logic [31:0] maximum, count, over, cycles, words;
    real mb_s, fill_mb_s;
    for (int c = 0; c < NCORE; c++) begin
      fill_mb_s = (fills_seen[c] < 2) ? 0.0 :
                  real'(fills_seen[c] - 1) * LINE_BYTES / ((last_fill[c] - first_fill[c]) * 1.0e-9) / 1.0e6;
      read(MONITOR + 'h100 * c + 'h00, maximum);
      read(MONITOR + 'h100 * c + 'h04, count);
      read(MONITOR + 'h100 * c + 'h08, over);
      read(SCRATCHPAD + 'h1_0000 * c + TAIL_CYCLES, cycles);
      read(SCRATCHPAD + 'h1_0000 * c + TAIL_WORDS, words);
      mb_s = rate_mb_s(words, cycles);
      check(latency_ok(maximum, over, count, phase_bound),
            $sformatf("core %0d latency %s: MAX %0d cycles (%0.0f ns, limit %0.0f ns), OVER %0d (limit 0), COUNT %0d",
                      c, window, maximum, real'(maximum) * CORE_NS, real'(phase_bound) * CORE_NS,
                      over, count));
      check(mb_s >= REQUIRED_MB_S,
            $sformatf("core %0d words read %s: %0.2f MB/s (limit %0.1f MB/s), %0d words in %0d cycles",
                      c, window, mb_s, REQUIRED_MB_S, words, cycles));
      if (fills_needed > 0)
        check(fills_seen[c] >= fills_needed,
              $sformatf("core %0d missed on every line %s: %0d fills on the pins, %0d lines read",
                        c, window, fills_seen[c], fills_needed));
      if (evicts)
        check(writes_seen[c] + 2 >= fills_seen[c],
              $sformatf("core %0d evicted a dirty line with every fill %s: %0d writes in its write slots, %0d fills",
                        c, window, writes_seen[c], fills_seen[c]));
      note($sformatf("worst case %s, %s bank, core %0d: MAX %0.0f ns, OVER %0d, COUNT %0d, words read %0.2f MB/s, fills %0d at %0.2f MB/s, writes %0d",
                     window, bank_kind, c, real'(maximum) * CORE_NS, over, count, mb_s, fills_seen[c],
                     fill_mb_s, writes_seen[c]));
    end
  endtask

  // six cores in the worst-case traffic together, the monitors cleared at its start and
  // read at its end while the cores wait on the register bus
  task automatic early_worst_phases(input logic [31:0] pause, input real limit_ns);
    string layout [5] = '{"shared sets, summing loop", "shared sets, streaming loop",
                          "own sets, streaming loop", "bank 0 alone, stride of four lines",
                          "bank 3 alone, stride of four lines"};
    logic [31:0] setting;
    int first, last, passes;
    setting = image[CONFIG_ADDR / 4];
    first = (setting & CONFIG_ONE_BANK_ONLY) != 0 ? 3 : 0;
    last = (setting & CONFIG_ONE_BANK) != 0 ? 5 : 3;
    passes = int'(setting[31:25]);
    for (int phase = first; phase < last; phase++) begin
      wait_cores(STATUS_EARLY | (phase << 8), 3.0e6, $sformatf("waiting for the worst-case phase on %s", layout[phase]));
      clear_monitors();
      for (int c = 0; c < NCORE; c++) begin
        fills_seen[c] = 0;
        writes_seen[c] = 0;
      end
      write(MAILBOX + 4 * 6, pause | HOST_HOLD_AFTER | held_checks);
`ifdef TOP_TB_TRACE
      trace.mark($sformatf("start %s", layout[phase]));
`endif
      wait_cores(STATUS_EARLY_DONE | (phase << 8), limit_ns, $sformatf("through the worst-case phase on %s", layout[phase]));
`ifdef TOP_TB_TRACE
      trace.mark($sformatf("end %s", layout[phase]));
`endif
      worst_case_figures($sformatf("on %s", layout[phase]), phase >= 2 ? 32 * passes : 0, phase >= 3);
      write(MAILBOX + 4 * 6, (phase < last - 1 ? pause | HOST_HOLD_EARLY : pause) | held_checks);
    end
  endtask

  task automatic bandwidth(input string window);
    logic [31:0] cycles, words;
    real mb_s;
    for (int c = 0; c < NCORE; c++) begin
      read(SCRATCHPAD + 'h1_0000 * c + TAIL_CYCLES, cycles);
      read(SCRATCHPAD + 'h1_0000 * c + TAIL_WORDS, words);
      mb_s = (cycles == 0 || $isunknown(cycles)) ? 0.0 :
             real'(words) * 4.0 / (real'(cycles) * CORE_NS * 1.0e-9) / 1.0e6;
      check(mb_s >= REQUIRED_MB_S,
            $sformatf("core %0d words read %s: %0d words in %0d cycles, %0.2f MB/s against %0.1f MB/s",
                      c, window, words, cycles, mb_s, REQUIRED_MB_S));
      note($sformatf("core %0d words read %s: %0.2f MB/s (%0d words, %0.1f us)", c, window,
                     mb_s, words, real'(cycles) * CORE_NS / 1000.0));
    end
  endtask

  // checks phase: the host holds the cores at each step with bits of MAILBOX 6
  logic [31:0] held_checks = '0;

  task automatic release_cores(input logic [31:0] bits, input logic [31:0] pause);
    held_checks &= ~bits;
    write(MAILBOX + 4 * 6, pause | held_checks);
  endtask

  function automatic int reads_of(logic [25:0] offset);
    return line_reads.exists(offset[25:5]) ? line_reads[offset[25:5]] : 0;
  endfunction

  // high, low, high, and the low word again when the high word moved
  task automatic read_mtime(output logic [63:0] value);
    logic [31:0] high, low, again;
    read(TIMER + 4, high);
    read(TIMER, low);
    read(TIMER + 4, again);
    if (again !== high) read(TIMER, low);
    value = {again, low};
  endtask

  task automatic mtime_write_readback();
    logic [63:0] value, gained;
    longint elapsed;
    realtime start;
    start = $realtime;
    write(TIMER, MTIME_WRITTEN[31:0]);
    write(TIMER + 4, MTIME_WRITTEN[63:32]);
    read_mtime(value);
    elapsed = longint'(($realtime - start) / CORE_NS);
    gained = value - MTIME_WRITTEN;
    check(!$isunknown(value) && value[63:32] == MTIME_WRITTEN[63:32] && value >= MTIME_WRITTEN &&
          gained <= 64'(elapsed),
          $sformatf("MTIME written over qspi as %016h reads back %016h, %0d cycles on, within the %0d cycles since the write began",
                    MTIME_WRITTEN, value, gained, elapsed));
  endtask

  function automatic string trap_kind(logic [31:0] cause, logic [31:0] value);
    string access;
    access = cause == 5 ? "load" : "store";
    case (cause)
      0: return "instruction address misaligned";
      1: return "instruction access fault";
      2: return "illegal instruction";
      3: return "ebreak";
      4: return "load address misaligned";
      6: return "store address misaligned";
      5, 7: case (value[31:28])
        4'h1: return {access, " access fault on a register bus error"};
        4'h2: return {access, " access fault in the MAC window"};
        4'h4: return {access, " access fault on an uncorrectable ECC error"};
        default: return {access, " access fault at an unmapped address"};
      endcase
      11: return "ecall";
      32'h8000_0003: return "software interrupt";
      32'h8000_0007: return "timer interrupt";
      default: return $sformatf("mcause %08h", cause);
    endcase
  endfunction

  // every trap record of the reference model, grouped by kind, against the device's
  task automatic compare_traps();
    int records [string], misses [string];
    logic [NCORE-1:0] cores [string];
    int count_misses;
    count_misses = 0;
    for (int c = 0; c < NCORE; c++) begin
      logic [31:0] value;
      int traps;
      for (int k = 0; k < 3; k++) begin
        read(SCRATCHPAD + 'h1_0000 * c + SIG_FAILS + 4 * k, value);
        if (value !== reference(c, SIG_FAILS + 4 * k)) begin
          count_misses++;
          $display("  core %0d word %03h: read %08h, reference %08h", c, SIG_FAILS + 4 * k, value,
                   reference(c, SIG_FAILS + 4 * k));
        end
      end
      traps = reference(c, SIG_TRAPS) > TRAP_MAX ? TRAP_MAX : int'(reference(c, SIG_TRAPS));
      for (int k = 0; k < traps; k++) begin
        logic [31:0] device [3], expected [3];
        string kind;
        bit same;
        same = 1'b1;
        for (int w = 0; w < 3; w++) begin
          read(SCRATCHPAD + 'h1_0000 * c + SIG_TRAP_LOG + 12 * k + 4 * w, device[w]);
          expected[w] = reference(c, SIG_TRAP_LOG + 12 * k + 4 * w);
          if (device[w] !== expected[w]) same = 1'b0;
        end
        kind = trap_kind(expected[0], expected[2]);
        if (!records.exists(kind)) begin
          records[kind] = 0;
          misses[kind] = 0;
          cores[kind] = '0;
        end
        records[kind]++;
        cores[kind] = cores[kind] | (NCORE'(1) << c);
        if (!same) begin
          misses[kind]++;
          $display("  core %0d trap %0d: mcause %08h mepc %08h mtval %08h, reference %08h %08h %08h",
                   c, k, device[0], device[1], device[2], expected[0], expected[1], expected[2]);
        end
      end
    end
    check(count_misses == 0,
          $sformatf("self-check failures, traps and interrupts of every core equal the reference model after the checks phase (%0d words differ)",
                    count_misses));
    foreach (records[kind])
      check(misses[kind] == 0,
            $sformatf("%s: %0d trap records (mcause, mepc, mtval) of cores %b (5 to 0) equal the reference model, %0d differ",
                      kind, records[kind], cores[kind], misses[kind]));
  endtask

  // the checks-phase words of every core, in the groups the firmware writes them
  task automatic compare_check_words();
    string names [4] = '{"mstatush and the user copies of the counters",
                         "interrupts taken once after wfi",
                         "loads of a dword held in the write buffer",
                         "loads of the lines with injected errors (core 0)"};
    int bounds [5] = '{0, 5, 7, 9, 14};
    for (int g = 0; g < 4; g++) begin
      int misses;
      logic [31:0] value;
      misses = 0;
      for (int c = 0; c < NCORE; c++)
        for (int w = bounds[g]; w < bounds[g + 1]; w++) begin
          if (g == 3 && c != 0) continue;
          read(SCRATCHPAD + 'h1_0000 * c + SIG_CHECKS + 4 * w, value);
          if (value !== reference(c, SIG_CHECKS + 4 * w)) begin
            misses++;
            $display("  core %0d checks word %0d: read %08h, reference %08h", c, w, value,
                     reference(c, SIG_CHECKS + 4 * w));
          end
        end
      check(misses == 0, $sformatf("%s equal the reference model (%0d words differ)", names[g], misses));
    end
  endtask

  task automatic ecc_counts(input int bank, output logic [31:0] corrected,
                            output logic [31:0] uncorrectable);
    read(CACHE + 'h100 * bank + 'h08, corrected);
    read(CACHE + 'h100 * bank + 'h0C, uncorrectable);
  endtask

  // Errors are armed in bank 0 with its write buffer empty and the other cores on the register
  // bus, so the next data write is the first dword of the install that core 0 starts.
  task automatic ecc_injection(input logic [31:0] pause);
    logic [31:0] corrected, uncorrectable, others;
    poll(CACHE + 'h04, 32'h0F01, 32'h0, 200000.0,
         "bank 0 write buffer empty and no command pending before the injection", 1000.0);
    others = '0;
    for (int b = 0; b < NBANK; b++) begin
      ecc_counts(b, corrected, uncorrectable);
      others |= corrected | uncorrectable;
    end
    check(others === 0, "CORRECTED and UNCORRECTABLE of every bank read 0 before the injection");

    write(CACHE + 'h10, {24'h0, ECC_SINGLE_BIT, 2'b01});
    release_cores(HOST_ECC_SINGLE, pause);
    poll(MAILBOX, 32'hffff_ffff, STATUS_ECC_SINGLE, 300000.0, "core 0 through the loads of the single-bit error line",
         2000.0);
    ecc_counts(0, corrected, uncorrectable);
    check(corrected === 1 && uncorrectable === 0,
          $sformatf("single-bit error at data bit %0d of the first dword installed in bank 0: CORRECTED %0d (1 after two passes over the line, corrected and scrubbed), UNCORRECTABLE %0d (0)",
                    ECC_SINGLE_BIT, corrected, uncorrectable));

    write(CACHE + 'h10, {24'h0, ECC_DOUBLE_BIT, 2'b11});
    release_cores(HOST_ECC_DOUBLE, pause);
    poll(MAILBOX, 32'hffff_ffff, STATUS_ECC_DOUBLE, 300000.0, "core 0 through the loads of the double-bit error line",
         2000.0);
    ecc_counts(0, corrected, uncorrectable);
    check(corrected === 1 && uncorrectable === 1,
          $sformatf("double-bit error at data bits %0d and %0d of the first dword installed in bank 0: UNCORRECTABLE %0d (1), CORRECTED %0d (still 1)",
                    ECC_DOUBLE_BIT, ECC_DOUBLE_BIT + 1, uncorrectable, corrected));
    write(CACHE + 'h10, 32'h0);
    others = '0;
    for (int b = 1; b < NBANK; b++) begin
      ecc_counts(b, corrected, uncorrectable);
      others |= corrected | uncorrectable;
    end
    check(others === 0, "CORRECTED and UNCORRECTABLE of banks 1 to 3 still read 0 after the injection");
    check(reads_of(ECC_SINGLE_LINE) == 1 && reads_of(ECC_DOUBLE_LINE) == 1,
          $sformatf("each line with an injected error was filled by one SDRAM read (%0d and %0d reads)",
                    reads_of(ECC_SINGLE_LINE), reads_of(ECC_DOUBLE_LINE)));
  endtask

  // Rewrite of an uncorrectable dword by core 0 after the ECC checks: word stores to a line of
  // bank 1, byte stores to the first dword of a line of bank 2. Each line holds pattern(0, n)
  // from n = 1000 and 1100 in its first seven words. Shared with tests/cases/top_common.h.
  localparam int REWRITE_WORD_BANK = 1;
  localparam int REWRITE_BYTE_BANK = 2;
  localparam logic [25:0] REWRITE_WORD_LINE = 26'h052_2c20;
  localparam logic [25:0] REWRITE_BYTE_LINE = 26'h052_2c40;
  localparam logic [5:0] REWRITE_WORD_BIT = 6'd5;
  localparam logic [5:0] REWRITE_BYTE_BIT = 6'd50;
  localparam logic [31:0] REWRITE_VALUE = 32'ha0a0_a000;
  localparam logic [63:0] REWRITE_BYTES = 64'hb7b6_b5b4_b3b2_b1b0;
  localparam int REWRITE_RESULTS = 'h380;
  localparam int REWRITE_FIRST_TRAP = 0;
  localparam int REWRITE_FAULTS = 1;
  localparam int REWRITE_AFTER_STORES = 3;
  localparam int REWRITE_LATER = 14;
  localparam int REWRITE_WORDS = 25;
  localparam int REWRITE_FAULTS_PER_LINE = 4;
  localparam logic [31:0] HOST_REWRITE_ARM = 32'h10_0000;
  localparam logic [31:0] HOST_REWRITE_STORE = 32'h20_0000;
  localparam logic [31:0] STATUS_REWRITE_FAULTED = 32'h7c20_0000;
  localparam logic [31:0] STATUS_REWRITE_DONE = 32'h7c21_0000;

  function automatic logic [31:0] firmware_pattern(int hart, int index);
    return (32'(hart) << 28) ^ (32'(index) * 32'h9e37_79b1) ^ 32'h5a5a_0000;
  endfunction

  function automatic string words_text(logic [31:0] words []);
    string text;
    text = "";
    foreach (words[i]) text = {text, i == 0 ? "" : " ", $sformatf("%08h", words[i])};
    return text;
  endfunction

  task automatic read_rewrite_results(input int first, input int count, output logic [31:0] words []);
    words = new[count];
    for (int i = 0; i < count; i++) read(SCRATCHPAD + REWRITE_RESULTS + 4 * (first + i), words[i]);
  endtask

  // the loads of one step: no trap, the stored words and the stored bytes (0xdeadbeef for a
  // load that trapped)
  task automatic check_rewrite_loads(input int first, input string step);
    logic [31:0] block [], words [], bytes [];
    int wrong;
    read_rewrite_results(first, 11, block);
    words = new[8];
    bytes = new[2];
    wrong = 0;
    for (int k = 0; k < 8; k++) begin
      words[k] = block[1 + k];
      if (words[k] !== REWRITE_VALUE + k) wrong++;
    end
    bytes[0] = block[9];
    bytes[1] = block[10];
    check(block[0] === 0,
          $sformatf("rewritten dwords, %s: the loads take no load access fault (%0d taken)", step, block[0]));
    check(wrong == 0,
          $sformatf("rewritten dwords, %s: the words of line %07h in bank %0d return a0a0a000 + k (read %s, %0d differ)",
                    step, REWRITE_WORD_LINE, REWRITE_WORD_BANK, words_text(words), wrong));
    check({bytes[1], bytes[0]} === REWRITE_BYTES,
          $sformatf("rewritten dwords, %s: the dword at %07h in bank %0d returns its eight stored bytes %016h (read %08h %08h)",
                    step, REWRITE_BYTE_LINE, REWRITE_BYTE_BANK, REWRITE_BYTES, bytes[0], bytes[1]));
  endtask

  // The host arms a double-bit error in banks 1 and 2 while core 0 waits on the register bus
  // and the other cores hold. The install that a load of word 4 starts writes the first dword
  // of its line first, so the error lands in that dword.
  task automatic rewrite_after_error(input logic [31:0] pause);
    logic [31:0] corrected, word_before, byte_before, word_faulted, byte_faulted, word_loaded, byte_loaded;
    logic [31:0] word_flushed, byte_flushed, results [], record [3];
    int bank, wrong;

    for (int i = 0; i < 2; i++) begin
      bank = i == 0 ? REWRITE_WORD_BANK : REWRITE_BYTE_BANK;
      poll(CACHE + 'h100 * bank + 'h04, 32'h0F01, 32'h0, 200000.0,
           $sformatf("bank %0d write buffer empty and no command pending before the rewrite injection", bank), 1000.0);
    end
    ecc_counts(REWRITE_WORD_BANK, corrected, word_before);
    ecc_counts(REWRITE_BYTE_BANK, corrected, byte_before);
    check(word_before === 0 && byte_before === 0,
          $sformatf("UNCORRECTABLE of banks %0d and %0d reads 0 before the rewrite injection (%0d and %0d)",
                    REWRITE_WORD_BANK, REWRITE_BYTE_BANK, word_before, byte_before));
    write(CACHE + 'h100 * REWRITE_WORD_BANK + 'h10, {24'h0, REWRITE_WORD_BIT, 2'b11});
    write(CACHE + 'h100 * REWRITE_BYTE_BANK + 'h10, {24'h0, REWRITE_BYTE_BIT, 2'b11});
    release_cores(HOST_REWRITE_ARM, pause);

    // faults of the damaged dwords
    poll(MAILBOX, 32'hffff_ffff, STATUS_REWRITE_FAULTED, 300000.0,
         "core 0 through the loads of the lines with a damaged dword", 2000.0);
    write(CACHE + 'h100 * REWRITE_WORD_BANK + 'h10, 32'h0);
    write(CACHE + 'h100 * REWRITE_BYTE_BANK + 'h10, 32'h0);
    ecc_counts(REWRITE_WORD_BANK, corrected, word_faulted);
    ecc_counts(REWRITE_BYTE_BANK, corrected, byte_faulted);
    read_rewrite_results(REWRITE_FIRST_TRAP, 3, results);
    check(results[REWRITE_FAULTS] === REWRITE_FAULTS_PER_LINE && word_faulted === REWRITE_FAULTS_PER_LINE,
          $sformatf("double-bit error at data bits %0d and %0d of dword %07h in bank %0d: two passes over the line take %0d load access faults (%0d), UNCORRECTABLE %0d (%0d)",
                    REWRITE_WORD_BIT, REWRITE_WORD_BIT + 1, REWRITE_WORD_LINE, REWRITE_WORD_BANK,
                    results[REWRITE_FAULTS], REWRITE_FAULTS_PER_LINE, word_faulted, REWRITE_FAULTS_PER_LINE));
    check(results[REWRITE_FAULTS + 1] === REWRITE_FAULTS_PER_LINE && byte_faulted === REWRITE_FAULTS_PER_LINE,
          $sformatf("double-bit error at data bits %0d and %0d of dword %07h in bank %0d: two passes over the line take %0d load access faults (%0d), UNCORRECTABLE %0d (%0d)",
                    REWRITE_BYTE_BIT, REWRITE_BYTE_BIT + 1, REWRITE_BYTE_LINE, REWRITE_BYTE_BANK,
                    results[REWRITE_FAULTS + 1], REWRITE_FAULTS_PER_LINE, byte_faulted, REWRITE_FAULTS_PER_LINE));
    wrong = 0;
    for (int k = 0; k < 2 * REWRITE_FAULTS_PER_LINE; k++) begin
      logic [31:0] dword;
      dword = 32'h4000_0000 + (k < REWRITE_FAULTS_PER_LINE ? REWRITE_WORD_LINE : REWRITE_BYTE_LINE);
      for (int w = 0; w < 3; w++) read(SCRATCHPAD + SIG_TRAP_LOG + 12 * (results[REWRITE_FIRST_TRAP] + k) + 4 * w, record[w]);
      if (record[0] !== 5 || record[2][31:3] !== dword[31:3]) begin
        wrong++;
        $display("  core 0 trap %0d: mcause %08h mtval %08h, dword %08h", results[REWRITE_FIRST_TRAP] + k,
                 record[0], record[2], dword);
      end
    end
    check(wrong == 0 && results[REWRITE_FIRST_TRAP] + 2 * REWRITE_FAULTS_PER_LINE <= TRAP_MAX,
          $sformatf("the %0d faults from trap record %0d have mcause 5 and mtval in the damaged dword (%0d differ)",
                    2 * REWRITE_FAULTS_PER_LINE, results[REWRITE_FIRST_TRAP], wrong));

    // stores to every byte, loads right after them and 20 us later, then a flush
    release_cores(HOST_REWRITE_STORE, pause);
    poll(MAILBOX, 32'hffff_ffff, STATUS_REWRITE_DONE, 300000.0,
         "core 0 through the stores and loads of the rewritten dwords", 2000.0);
    ecc_counts(REWRITE_WORD_BANK, corrected, word_loaded);
    ecc_counts(REWRITE_BYTE_BANK, corrected, byte_loaded);
    for (int i = 0; i < 2; i++) write(CACHE + 'h100 * (i == 0 ? REWRITE_WORD_BANK : REWRITE_BYTE_BANK), 32'h1);
    for (int i = 0; i < 2; i++) begin
      bank = i == 0 ? REWRITE_WORD_BANK : REWRITE_BYTE_BANK;
      poll(CACHE + 'h100 * bank + 'h04, 32'h1, 32'h0, 2.0e6,
           $sformatf("bank %0d flush after the rewrite completes", bank), 5000.0);
    end
    check_rewrite_loads(REWRITE_AFTER_STORES, "right after the stores and a FENCE");
    check_rewrite_loads(REWRITE_LATER, "20 us later");
    ecc_counts(REWRITE_WORD_BANK, corrected, word_flushed);
    ecc_counts(REWRITE_BYTE_BANK, corrected, byte_flushed);
    check(word_loaded === word_faulted && word_flushed === word_faulted,
          $sformatf("UNCORRECTABLE of bank %0d does not rise after the faults: %0d, then %0d after the loads of the rewritten words and %0d after the flush",
                    REWRITE_WORD_BANK, word_faulted, word_loaded, word_flushed));
    check(byte_loaded === byte_faulted && byte_flushed === byte_faulted,
          $sformatf("UNCORRECTABLE of bank %0d does not rise after the faults: %0d, then %0d after the loads of the rewritten bytes and %0d after the flush",
                    REWRITE_BYTE_BANK, byte_faulted, byte_loaded, byte_flushed));

    // the same words from the reference model, which must expect them too
    read_rewrite_results(0, REWRITE_WORDS, results);
    wrong = 0;
    for (int i = 0; i < REWRITE_WORDS; i++) if (results[i] !== reference(0, REWRITE_RESULTS + 4 * i)) wrong++;
    check(wrong == 0,
          $sformatf("the %0d result words of the rewrite equal the reference model (%0d differ)", REWRITE_WORDS, wrong));

    // sdram after the flush
    wrong = 0;
    for (int k = 0; k < 8; k++) if (memory.peek(REWRITE_WORD_LINE + 4 * k) !== REWRITE_VALUE + k) wrong++;
    check(wrong == 0,
          $sformatf("sdram holds a0a0a000 + k in line %07h after the flush (%0d words differ)", REWRITE_WORD_LINE, wrong));
    wrong = 0;
    for (int k = 0; k < 8; k++) begin
      logic [31:0] want;
      want = k < 2 ? REWRITE_BYTES[32 * k +: 32] : k < 7 ? firmware_pattern(0, 1100 + k) : 32'h0;
      if (memory.peek(REWRITE_BYTE_LINE + 4 * k) !== want) begin
        wrong++;
        $display("  sdram word %07h: model holds %08h, written %08h", REWRITE_BYTE_LINE + 4 * k,
                 memory.peek(REWRITE_BYTE_LINE + 4 * k), want);
      end
    end
    check(wrong == 0,
          $sformatf("sdram holds the stored bytes in the first dword of line %07h and the words written before in the rest after the flush (%0d words differ)",
                    REWRITE_BYTE_LINE, wrong));
  endtask

  task automatic checks_phase(input logic [31:0] pause);
    int reads;
    logic [31:0] value, compare;
    wait_cores(STATUS_CHECKS, 300000.0, "at the checks phase");
    mtime_write_readback();
    release_cores(HOST_HOLD_CHECKS, pause);

    wait_cores(STATUS_BUFFERED, 300000.0, "through the trap, interrupt and buffered load checks");
    reads = 0;
    for (int c = 0; c < NCORE; c++) reads += reads_of(BUFFERED_BASE + 'h20 * c);
    check(reads == 0,
          $sformatf("a load of a dword held whole in the write buffer is answered without a fill: %0d SDRAM reads of the six lines",
                    reads));
    ecc_injection(pause);

    for (int c = 1; c < NCORE; c++)
      poll(MAILBOX + 4 * c, 32'hffff_ffff, STATUS_CHECKS_DONE | c, 300000.0,
           $sformatf("core %0d through the checks phase", c), 10000.0);
    rewrite_after_error(pause);
    compare_traps();
    compare_check_words();
    compare = '0;
    for (int c = 0; c < NCORE; c++) begin
      read(TIMER + 'h08 + 8 * c, value);
      compare |= ~value;
      read(TIMER + 'h0C + 8 * c, value);
      compare |= ~value;
      read(TIMER + 'h40 + 4 * c, value);
      compare |= value;
    end
    check(compare === 0, "every MTIMECMP reads all ones again and every MSIP 0 after the interrupt handlers");
    release_cores(HOST_HOLD_CHECKS_END, pause);
  endtask

  // domain resets after the run: each core runs stores, their sequence numbers and missing
  // loads, or fences and stops, as RESET_MODE in its scratchpad says
  task automatic set_mode(input logic [31:0] mode);
    for (int c = 0; c < NCORE; c++) write(SCRATCHPAD + 'h1_0000 * c + RESET_MODE, mode);
  endtask

  task automatic restart_cores(input logic [31:0] mode, input logic [31:0] status, input string why);
    set_mode(mode);
    write(CORE_RESET, 32'h3F);
    poll(STATUS, 32'h3F, 32'h3F, 50000.0, $sformatf("every core in reset by CORE_RESET %s", why), 500.0);
    write(CORE_RESET, 32'h0);
    wait_cores(status, 200000.0, why);
  endtask

  task automatic read_sequences(output logic [31:0] sequences [NCORE]);
    for (int c = 0; c < NCORE; c++) read(SCRATCHPAD + 'h1_0000 * c + RESET_SEQUENCE, sequences[c]);
  endtask

  // a whole ring written after the given sequence numbers
  task automatic wait_ring(input logic [31:0] after [NCORE], input string why);
    logic [31:0] now [NCORE];
    realtime start;
    bit done;
    start = $realtime;
    do begin
      #(20000);
      read_sequences(now);
      done = 1'b1;
      for (int c = 0; c < NCORE; c++) if (now[c] < after[c] + RING_WORDS + 8) done = 1'b0;
    end while (!done && $realtime - start < 2.0e6);
    check(done, $sformatf("every core stored a ring of %0d words %s (%0.1f us)", RING_WORDS, why,
                          ($realtime - start) / 1000.0));
  endtask

  // The newest ring of each core must be in SDRAM. The four oldest words may already hold
  // the stores of the next loop, which the port can have taken before the reset.
  task automatic check_rings(input string why);
    logic [31:0] sequences [NCORE];
    int misses, words;
    restart_cores(MODE_FENCE, STATUS_FENCED, $sformatf("fenced %s", why));
    flush_banks(why);
    read_sequences(sequences);
    misses = 0;
    words = 0;
    for (int c = 0; c < NCORE; c++)
      for (int k = 0; k < RING_WORDS && k < sequences[c]; k++) begin
        logic [31:0] newest, stored;
        newest = sequences[c] - k;
        stored = memory.peek(RESET_STORES + 'h1000 * c + 32 * (newest % RING_WORDS));
        words++;
        if (stored !== newest && !(k >= RING_WORDS - 4 && stored === newest + RING_WORDS)) begin
          misses++;
          if (misses <= 4)
            $display("  core %0d ring word %0d: sdram holds %08h, store %08h", c, newest % RING_WORDS,
                     stored, newest);
        end
      end
    check(misses == 0 && words == NCORE * RING_WORDS,
          $sformatf("%s: every store in the last ring of each core is in sdram after a fence and a flush (%0d words, %0d differ)",
                    why, words, misses));
  endtask

  // first request waiting for each bank when its reset ends, and the cycles to its grant
  bit first_valid [NBANK], first_taken [NBANK];
  int first_grant [NBANK];

`ifndef TOP_TB_BANK_STUB
  for (genvar b = 0; b < NBANK; b++) begin : g_first_access
    int since = -1;

    always @(negedge dut.clk_bank) begin
      if (dut.rst_bank_near[b]) begin
        since = 0;
        first_valid[b] = 1'b0;
        first_taken[b] = 1'b0;
      end else if (since >= 0) begin
        since++;
        if (dut.g_bank[b].bank.hold == '0) begin
          first_valid[b] = |dut.g_bank[b].req_valid;
          first_taken[b] = |(dut.g_bank[b].req_valid & dut.g_bank[b].req_ready);
          first_grant[b] = since;
          since = -1;
        end
      end
    end
  end
`endif

  // clk_sdram cycles from the end of an initialization to the first ACTIVE
  longint init_cycle = -1;
  longint first_active = -1;

  always @(posedge dut.sdram_init_done) begin
    init_cycle = pin_cycle;
    first_active = -1;
  end

  always @(posedge sdram_clk)
    if (init_cycle >= 0 && first_active < 0 && sdram_cs_n === 1'b0 && sdram_ras_n === 1'b0 &&
        sdram_cas_n === 1'b1 && sdram_we_n === 1'b1)
      first_active = pin_cycle - init_cycle;

  // a bank that finds no request waiting in that cycle proves nothing, so one at least must
  task automatic check_first_bank_access(input string why);
    int waiting, taken, earliest, latest;
    waiting = 0;
    taken = 0;
    earliest = first_grant[0];
    latest = first_grant[0];
    for (int b = 0; b < NBANK; b++) begin
      waiting += first_valid[b];
      taken += first_valid[b] && first_taken[b];
      if (first_grant[b] < earliest) earliest = first_grant[b];
      if (first_grant[b] > latest) latest = first_grant[b];
    end
    check(waiting > 0 && taken == waiting && latest <= SWEEP_CYCLES + 16,
          $sformatf("%s: a waiting request is granted in the first cycle its bank takes requests, %0d to %0d cycles after the reset (%0d cycles of tag sweep), in %0d of the %0d banks that had one",
                    why, earliest, latest, SWEEP_CYCLES, taken, waiting));
  endtask

  task automatic check_first_active(input string why);
    check(first_active >= 0 && first_active <= FRAME_CYCLES,
          $sformatf("%s: the first ACTIVE comes %0d clk_sdram cycles after the initialization ends, within a frame of %0d",
                    why, first_active, FRAME_CYCLES));
  endtask

  task automatic monitors_after(input string why);
    #(10000);
    clear_monitors();
    #(60000);
    check_monitors(why);
  endtask

  // clk_core domain: stores posted to the ports survive, the registers restart, and the
  // host is answered again once the reset ends
  task automatic core_domain_reset();
    logic [31:0] value, sequences [NCORE];
    logic [7:0] status;
    int in_reset, errors, count;
    bit answered;
    read(SEMAPHORES + 4 * 5, value);
    check(value === 1, $sformatf("the host takes semaphore 5 before the clk_core reset (read %0d)", value));
    write(SCRATCH_REGISTER, 32'h00a5_0001);
    count = resets_seen["core"];
    write(DOMAIN_RESET, 32'h1);
    write(SCRATCH_REGISTER, 32'h5c5c_5c5c);

    in_reset = 0;
    errors = 0;
    answered = 1'b0;
    for (int attempt = 0; attempt < 32 && !answered; attempt++) begin
      host.read_word(ID, value, status);
      if (status[1] === 1'b1 && status[0] === 1'b0) in_reset++;
      else if (status[0] === 1'b1 && status[3] === 1'b1) errors++;
      else if (status[0] === 1'b1) answered = 1'b1;
    end
    check(in_reset > 0 && answered && value === 32'h5256_3601,
          $sformatf("qspi reads during the clk_core reset report status bit 1 (%0d reads, %0d bus errors at its end), and the first read answered after it returns the ID (%08h)",
                    in_reset, errors, value));
    check(resets_seen["core"] == count + 1,
          $sformatf("DOMAIN_RESET bit 0 asserts rst_core once (%0d times)", resets_seen["core"] - count));
    poll(RESET_STATUS, 32'h1, 32'h0, 50000.0, "clk_core domain reset completes", 500.0);

    read(CORE_HOLD, value);
    check(value === 32'h3F, $sformatf("CORE_HOLD holds every core after the clk_core reset (%08h)", value));
    read(SCRATCH_REGISTER, value);
    check(value === 32'h0,
          $sformatf("SCRATCH reads 0 after the clk_core reset, its value from before cleared and the word posted during it dropped (%08h)",
                    value));
    errors = 0;
    for (int n = 0; n < 8; n++) begin
      read(MAILBOX + 4 * n, value);
      if (value !== 0) errors++;
    end
    for (int c = 0; c < NCORE; c++) begin
      read(MONITOR + 'h100 * c + 'h04, value);
      if (value !== 0) errors++;
    end
    read(TIMER + 4, value);
    if (value !== 0) errors++;
    check(errors == 0,
          $sformatf("mailboxes, monitor counts and MTIME restart from 0 after the clk_core reset (%0d registers differ)",
                    errors));
    read(SEMAPHORES + 4 * 5, value);
    check(value === 1, $sformatf("semaphore 5 is free again after the clk_core reset (read %0d)", value));
    write(SEMAPHORES + 4 * 5, 32'h0);
    read_sequences(sequences);
    errors = 0;
    for (int c = 0; c < NCORE; c++) if (sequences[c] == 0 || $isunknown(sequences[c])) errors++;
    read(SCRATCHPAD + CONFIG_ADDR, value);
    check(errors == 0 && value === image[CONFIG_ADDR / 4],
          "scratchpads keep their contents through the clk_core reset");

    // the released cores fence first, so the ring shows every store that survived
    set_mode(MODE_FENCE);
    write(CORE_HOLD, 32'h0);
    wait_cores(STATUS_FENCED, 200000.0, "fenced after the clk_core reset");
    check_rings("clk_core domain reset");
    restart_cores(MODE_TRAFFIC, STATUS_TRAFFIC, "running again after the clk_core reset");
    monitors_after("after the clk_core reset");
  endtask

  // clk_bank domain: dirty data is lost, the ports hold their requests and send them once
  // the tag sweep is over
  task automatic bank_domain_reset();
    logic [31:0] value, sequences [NCORE];
    int count;
    count = resets_seen["bank"];
    write(DOMAIN_RESET, 32'h2);
    poll(RESET_STATUS, 32'h2, 32'h2, 20000.0, "bank domain reset taken in mid-traffic", 200.0);
    poll(RESET_STATUS, 32'h2, 32'h0, 100000.0, "bank domain reset in mid-traffic completes", 500.0);
    check(resets_seen["bank"] == count + 1,
          $sformatf("DOMAIN_RESET bit 1 asserts rst_bank once (%0d times)", resets_seen["bank"] - count));
    #(5000);
    check_first_bank_access("clk_bank domain reset");
    read_sequences(sequences);
    monitors_after("after the bank reset in mid-traffic");
    wait_ring(sequences, "after the bank reset");
    check_rings("clk_bank domain reset");
    restart_cores(MODE_TRAFFIC, STATUS_TRAFFIC, "running again after the bank reset");
  endtask

  // clk_sdram domain, requested: the contents are kept and the first misses meet the bound
  task automatic sdram_domain_reset();
    logic [31:0] value;
    int count;
    count = resets_seen["sdram"];
    write(DOMAIN_RESET, 32'h4);
    poll(RESET_STATUS, 32'h4, 32'h4, 20000.0, "sdram domain reset taken in mid-traffic", 200.0);
    poll(RESET_STATUS, 32'h4, 32'h0, 100000.0, "sdram domain reset in mid-traffic completes", 500.0);
    read(RESET_STATUS, value);
    check(value[7] === 1'b1 && resets_seen["sdram"] == count + 1,
          $sformatf("the sdram reset in mid-traffic kept the contents (RESET_STATUS %08h) and asserted rst_sdram once",
                    value));
    poll(STATUS, 32'h4_0000, 32'h4_0000, 20000.0, "sdram initialized again", 500.0);
    check_first_active("clk_sdram domain reset");
    monitors_after("after the sdram reset in mid-traffic");
    check_rings("clk_sdram domain reset");
    restart_cores(MODE_TRAFFIC, STATUS_TRAFFIC, "running again after the sdram reset");
  endtask

  // the reset pin pulsed in mid-traffic resets every domain and declares the sdram lost
  task automatic reset_pin();
    logic [31:0] value, sequences [NCORE];
    int count;
    count = resets_seen["sdram"];
    // the pin falls between sdram_clk edges, because the model judges the pins in reset at
    // the very edge at which the pin falls, before the reset has reached them
    @(negedge sdram_clk);
    memory.power_reset();
    reset_n = 1'b0;
    #(2000);
    reset_n = 1'b1;
    poll(ID, 32'hffff_ffff, 32'h5256_3601, 100000.0, "sysctl ID over qspi after the reset pin");
    read(CORE_HOLD, value);
    check(value === 32'h3F, $sformatf("CORE_HOLD holds every core after the reset pin (%08h)", value));
    poll(RESET_STATUS, 32'h7F, 32'h0, 100000.0, "every domain out of reset after the reset pin");
    read(RESET_STATUS, value);
    check(value[7] === 1'b0 && resets_seen["sdram"] == count + 1,
          $sformatf("the reset pin declares the sdram contents lost (RESET_STATUS %08h) and asserts rst_sdram once",
                    value));
    poll(STATUS, 32'h4_0000, 32'h4_0000, 400000.0, "sdram initialized after the reset pin", 5000.0);
    read_sequences(sequences);
    set_mode(MODE_TRAFFIC);
    write(CORE_HOLD, 32'h0);
    wait_cores(STATUS_TRAFFIC, 200000.0, "running after the reset pin");
    monitors_after("after the reset pin");
    wait_ring(sequences, "after the reset pin");
    check_rings("reset pin");
  endtask

  task automatic resets_phase();
    logic [31:0] value, sequences [NCORE];
    int errors;
    for (int c = 0; c < NCORE; c++) begin
      write(SCRATCHPAD + 'h1_0000 * c + RESET_SEQUENCE, 32'h0);
      write(SCRATCHPAD + 'h1_0000 * c + RESET_ERRORS, 32'h0);
    end
    restart_cores(MODE_TRAFFIC, STATUS_TRAFFIC, "running the reset traffic");
    for (int c = 0; c < NCORE; c++) sequences[c] = 0;
    wait_ring(sequences, "before the clk_core reset");
    note($sformatf("domain resets from %0.1f us", $realtime / 1000.0));
    core_domain_reset();
    bank_domain_reset();
    sdram_domain_reset();
    reset_pin();
    note($sformatf("domain resets end at %0.1f us", $realtime / 1000.0));
    dio_phase();
    errors = 0;
    for (int c = 0; c < NCORE; c++) begin
      read(SCRATCHPAD + 'h1_0000 * c + RESET_ERRORS, value);
      errors += value;
    end
    check(errors == 0, $sformatf("every load of unwritten sdram returned zero through the resets (%0d did not)", errors));
  endtask

  // dio: outputs from the registers, inputs through the glitch filter, and edge interrupts
  // routed to the cores
  task automatic dio_phase();
    logic [31:0] value, edges, level, cause;
    logic [8:0] first_pins, later_pins;
    int wrong;

    write(DIO + 'h10, 32'h0000_00FF);
    write(DIO + 'h14, 32'h8000_0000);
    write(DIO + 'h08, 32'h0000_00A5);
    #(400);
    first_pins = {dio[63], dio[7:0]};
    write(DIO + 'h18, 32'h0000_000A);
    write(DIO + 'h1C, 32'h8000_0000);
    write(DIO + 'h20, 32'h0000_0081);
    #(400);
    later_pins = {dio[63], dio[7:0]};
    read(DIO + 'h08, value);
    read(DIO + 'h00, level);
    check(first_pins === 9'h0A5 && later_pins === 9'h12E && value === 32'h2E && level[7:0] === 8'h2E,
          $sformatf("dio lines 0 to 7 and 63 follow OUT (%03h), SET and CLEAR (%03h), OUT reads %08h and IN %02h",
                    first_pins, later_pins, value, level[7:0]));

    // a pulse of FILTER - 1 cycles never reaches IN, a level of FILTER + 2 cycles always does
    write(DIO + 'h28, DIO_FILTER);
    write(DIO + 'h30, 32'h0003_0000);
    #(1000);
    @(negedge dut.clk_core);
    #(3);
    dio_level[16] = 1'b1;
    dio_level[17] = 1'b1;
    #((DIO_FILTER - 1) * CORE_NS);
    dio_level[16] = 1'b0;
    #(3 * CORE_NS);
    dio_level[17] = 1'b0;
    #(1000);
    read(DIO + 'h40, edges);
    check(edges[17:16] === 2'b10,
          $sformatf("FILTER %0d: a rise held %0.0f ns sets EDGE, a pulse of %0.0f ns does not (EDGE low %08h)",
                    DIO_FILTER, (DIO_FILTER + 2) * CORE_NS, (DIO_FILTER - 1) * CORE_NS, edges));
    write(DIO + 'h40, 32'h0003_0000);
    read(DIO + 'h40, edges);
    read(DIO + 'h00, level);
    check(edges === 0 && level[17:16] === 2'b00,
          $sformatf("EDGE cleared by writing 1, and the fall of line 17 with FALL 0 sets none (EDGE %08h, IN %08h)",
                    edges, level));

    // line 8 + c raises the external interrupt of core c alone
    write(DIO + 'h28, 32'h0);
    write(DIO + 'h30, 32'h0000_3F00);
    write(DIO + 'h64, 32'hFF54_3210);
    restart_cores(MODE_DIO, STATUS_DIO, "waiting for dio interrupts");
    for (int c = 0; c < NCORE; c++) begin
      dio_level[DIO_FIRST_LINE + c] = 1'b1;
      poll(MAILBOX + 4 * c, 32'hffff_ffff, STATUS_DIO | 32'h100 | c, 50000.0,
           $sformatf("core %0d takes the interrupt of dio line %0d", c, DIO_FIRST_LINE + c), 1000.0);
      read(SCRATCHPAD + 'h1_0000 * c + DIO_CAUSE, cause);
      wrong = 0;
      for (int k = 0; k < NCORE; k++) begin
        read(MAILBOX + 4 * k, value);
        if (value !== (STATUS_DIO | ((k <= c ? 1 : 0) << 8) | k)) wrong++;
      end
      check(cause === 32'h8000_000B && wrong == 0,
            $sformatf("dio line %0d interrupts core %0d only, mcause %08h, %0d other cores differ", DIO_FIRST_LINE + c,
                      c, cause, wrong));
    end
    read(DIO + 'h40, edges);
    check(edges === 0, $sformatf("every core cleared the EDGE bit of its line (EDGE low %08h)", edges));
  endtask

  // semaphores read by the host while cores 0 to 4 load from the scratchpad of core 5, held in
  // reset, each load a transfer that ends in a bus error and keeps the register bus busy
  localparam logic [31:0] MODE_LATE_READ = 32'h4;
  localparam logic [31:0] MODE_SEMAPHORES = 32'h5;
  localparam logic [31:0] STATUS_LATE_READ = 32'h7d13_0000;
  localparam logic [31:0] STATUS_SWEPT = 32'h7d14_0000;
  localparam int SEMAPHORE_SEEN = 'h058;
  localparam int SEMAPHORE_COUNT = 16;
  localparam int READ_ATTEMPTS = 32;

  // every core reset and then held, so that its scratchpad takes writes and no core fetches
  task automatic hold_cores_at_reset(input string why);
    write(CORE_HOLD, 32'h3F);
    write(CORE_RESET, 32'h3F);
    poll(STATUS, 32'h3F, 32'h3F, 50000.0, $sformatf("every core in reset %s", why), 500.0);
    write(CORE_RESET, 32'h0);
    poll(STATUS, 32'h3F, 32'h0, 50000.0, $sformatf("every core out of reset and held %s", why), 500.0);
  endtask

  // a READ repeated at once while status bit 0 is 0, as the interface tells the host
  task automatic read_by_hand(input logic [31:0] address, output logic [31:0] data,
                              output logic [7:0] first_status, output logic [7:0] status,
                              output int reads);
    reads = 0;
    do begin
      host.read_word(address, data, status);
      if (reads == 0) first_status = status;
      reads++;
    end while (status[0] !== 1'b1 && reads < READ_ATTEMPTS);
  endtask

  function automatic bit took_semaphore(logic [7:0] status, logic [31:0] data);
    return status[0] === 1'b1 && status[3] === 1'b0 && data === 32'h1;
  endfunction

  task automatic late_semaphore_phase();
    logic [31:0] data, value;
    logic [7:0] first, status, write_errors;
    int late, taken, reads, total, wrong;
    string missing;

    // cores 0 to 4 load from core 5 in reset
    hold_cores_at_reset("before the late semaphore READs");
    for (int c = 0; c < NCORE; c++)
      write(SCRATCHPAD + 'h1_0000 * c + RESET_MODE, c == 5 ? MODE_FENCE : MODE_LATE_READ);
    write(STATUS, 32'h3_0000);
    write(CORE_RESET, 32'h20);
    poll(STATUS, 32'h3F, 32'h20, 50000.0, "core 5 alone in reset by CORE_RESET 0x20", 500.0);
    write(CORE_HOLD, 32'h20);
    #(3000);

    // take and release semaphores 0 to 15
    late = 0;
    taken = 0;
    total = 0;
    write_errors = '0;
    missing = "";
    for (int n = 0; n < SEMAPHORE_COUNT; n++) begin
      read_by_hand(SEMAPHORES + 4 * n, data, first, status, reads);
      total += reads;
      if (first[0] !== 1'b1) late++;
      if (status[0] === 1'b1) write_errors |= status & 8'h14;
      if (took_semaphore(status, data)) begin
        taken++;
        write(SEMAPHORES + 4 * n, 32'h0);
      end else begin
        missing = {missing, $sformatf(" %0d (%0d READs, status %02h, data %08h)", n, reads, status, data)};
      end
    end
    note($sformatf("late semaphore READs: %0d of %0d first READs answered late, %0d READs in all",
                   late, SEMAPHORE_COUNT, total));
    check(late > 0,
          $sformatf("a first READ of a free semaphore came back late (status bit 0 = 0) while cores 0 to 4 loaded from core 5 in reset: %0d of %0d",
                    late, SEMAPHORE_COUNT));
    check(taken == SEMAPHORE_COUNT,
          $sformatf("every READ sequence of a free semaphore ended with data 1, so the host knows it took it: %0d of %0d, not taken:%s",
                    taken, SEMAPHORE_COUNT, missing.len() == 0 ? " none" : missing));
    wrong = 0;
    for (int c = 0; c < 5; c++) begin
      read(MAILBOX + 4 * c, value);
      if (value !== (STATUS_LATE_READ | c)) wrong++;
    end
    check(wrong == 0, $sformatf("cores 0 to 4 ran their loads from core 5 through the READs (%0d did not)", wrong));
    read(STATUS, value);
    check(value[17:16] === 2'b00 && write_errors == 0,
          $sformatf("no release written by the host was dropped or met a bus error (STATUS %08h, status bits %02h)",
                    value, write_errors));

    // every semaphore free for a core, then for the host
    hold_cores_at_reset("after the late semaphore READs");
    for (int c = 0; c < NCORE; c++)
      write(SCRATCHPAD + 'h1_0000 * c + RESET_MODE, c == 0 ? MODE_SEMAPHORES : MODE_FENCE);
    write(CORE_HOLD, 32'h0);
    poll(MAILBOX, 32'hffff_ffff, STATUS_SWEPT, 50000.0, "core 0 through its sweep of the semaphores", 1000.0);
    read(SCRATCHPAD + SEMAPHORE_SEEN, value);
    check(value === 32'h0000_ffff,
          $sformatf("core 0 takes and releases every semaphore after the host released them (taken %04h, ffff)",
                    value));
    taken = 0;
    missing = "";
    for (int n = 0; n < SEMAPHORE_COUNT; n++) begin
      read_by_hand(SEMAPHORES + 4 * n, data, first, status, reads);
      if (took_semaphore(status, data)) begin
        taken++;
        write(SEMAPHORES + 4 * n, 32'h0);
      end else begin
        missing = {missing, $sformatf(" %0d", n)};
      end
    end
    check(taken == SEMAPHORE_COUNT,
          $sformatf("the host takes and releases every semaphore again: %0d of %0d, not taken:%s", taken,
                    SEMAPHORE_COUNT, missing.len() == 0 ? " none" : missing));
  endtask

`include "top_eth.svh"

  // main sequence
  real timeout_us = 8000.0;

  initial begin
    logic [31:0] value, pause, corrected, uncorrectable;
    int count;
    bit early, checks, resets;
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    if ($value$plusargs("plant_bound_ns=%d", phase_bound)) begin
      phase_bound = phase_bound / int'(CORE_NS);
      note($sformatf("worst-case phases judged against a planted bound of %0d cycles", phase_bound));
    end
    if ($test$plusargs("bank_stub")) bank_kind = "behavioral stub";
    if ($value$plusargs("summary=%s", summary_path)) begin
      summary = $fopen(summary_path, "w");
      check(summary != 0, $sformatf("summary file %s opened", summary_path));
      $fdisplay(summary, "top_tb mode %s", mode);
    end
    load_references();
    check_figure_limits();

    #(1000);
    reset_n = 1'b1;
    check_clocks();

    // blocks not built yet: transmit idle, phys in reset, host interrupt high, dio inputs
    check(rgmii0_phy_rst_n === 1'b0 && rgmii1_phy_rst_n === 1'b0 && rgmii0_tx_ctl === 1'b0 &&
          rgmii1_tx_ctl === 1'b0 && rgmii0_txd === 4'h0 && rgmii1_txd === 4'h0 &&
          rgmii0_mdc === 1'b0 && rgmii1_mdc === 1'b0 && host_irq_n === 1'b1,
          "rgmii transmit idle, phys held in reset, host_irq_n high");

    // wait for the pll and the domain resets, then the register bus answers
    poll(ID, 32'hffff_ffff, 32'h5256_3601, 100000.0, "sysctl ID over qspi after reset");
    read(CORE_HOLD, value);
    check(value === 32'h3F, $sformatf("CORE_HOLD holds every core after reset (%08h)", value));
    poll(RESET_STATUS, 32'h7F, 32'h0, 100000.0, "every domain out of reset");

    // +late_semaphores_only runs that phase alone, for quick iteration
    if ($test$plusargs("late_semaphores_only")) begin
      poll(STATUS, 32'h4_0000, 32'h4_0000, 400000.0, "sdram initialized", 5000.0);
      load_scratchpads();
      late_semaphore_phase();
      finish();
    end

    pause = (mode == "ci") ? HOST_PAUSE : 32'h0;
    early = image[CONFIG_ADDR / 4][31:25] != 0;
    checks = (image[CONFIG_ADDR / 4] & CONFIG_CHECKS) != 0;
    resets = (image[CONFIG_ADDR / 4] & CONFIG_RESETS) != 0;
    if (checks) held_checks = HOST_HOLD_CHECKS | HOST_ECC_SINGLE | HOST_ECC_DOUBLE | HOST_HOLD_CHECKS_END;
    if (checks) held_checks |= HOST_REWRITE_ARM | HOST_REWRITE_STORE;
    if ((image[CONFIG_ADDR / 4] & CONFIG_ETH) != 0) held_checks |= HOST_ETH;
    write(MAILBOX + 4 * 6, (early ? pause | HOST_HOLD_EARLY | HOST_HOLD_AFTER : pause) | held_checks);
    load_scratchpads();
    write(CORE_HOLD, 32'h0);
    if (early) early_worst_phases(pause, timeout_us * 1000.0);
    if (checks) checks_phase(pause);

    // a run with a fault planted for the checks phase has nothing more to show
    if ($test$plusargs("stop_after_checks")) begin
      note("stopped after the checks phase by +stop_after_checks");
      finish();
    end

    if ((image[CONFIG_ADDR / 4] & CONFIG_ETH) != 0) ethernet_phase(pause);
    if ($test$plusargs("stop_after_eth")) begin
      note("stopped after the ethernet phase by +stop_after_eth");
      finish();
    end

    if (mode == "ci") begin
      wait_cores(STATUS_PAUSED, 3.0e6, "paused at the checkpoint, stores accepted");
      check_monitors("before the bank reset");

      // bank domain reset with loads in flight, after a flush
      flush_banks("before the bank reset");
      compare_flushed();
      if (checks) ecc_counts(0, corrected, uncorrectable);
      count = resets_seen["bank"];
      write(DOMAIN_RESET, 32'h2);
      #(20000);
      check(resets_seen["bank"] == count + 1,
            $sformatf("DOMAIN_RESET bit 1 asserts rst_bank once (%0d times)", resets_seen["bank"] - count));
      poll(RESET_STATUS, 32'h2, 32'h0, 100000.0, "bank domain reset completes", 500.0);
      if (checks) begin
        logic [31:0] after_corrected, after_uncorrectable;
        ecc_counts(0, after_corrected, after_uncorrectable);
        check(corrected === 1 && uncorrectable === 1 && after_corrected === 0 && after_uncorrectable === 0,
              $sformatf("the bank reset clears the ECC counters of bank 0 (CORRECTED %0d to %0d, UNCORRECTABLE %0d to %0d)",
                        corrected, after_corrected, uncorrectable, after_uncorrectable));
      end
      clear_monitors();
      write(MAILBOX + 4 * 6, 32'h0);

      wait_cores(STATUS_UNDER, 4.0e6, "through the measured worst-case traffic");
      check_monitors("after the bank reset, measured worst-case traffic");
      bandwidth("in the short worst-case run");

      rx_clock_loss();
      check_monitors("during the rx clock loss");

      // core reset in mid-traffic, the first load after release within the bound
      reset_one_core(5);
      #(20000);
      check_monitor(5, "over 20 us from the release of core 5", 1'b1);

      // sdram domain reset in mid-traffic, contents kept
      count = resets_seen["sdram"];
      write(DOMAIN_RESET, 32'h4);
      poll(RESET_STATUS, 32'h4, 32'h4, 20000.0, "sdram domain reset taken", 200.0);
      poll(RESET_STATUS, 32'h4, 32'h0, 100000.0, "sdram domain reset completes", 500.0);
      read(RESET_STATUS, value);
      check(value[7] === 1'b1, $sformatf("RESET_STATUS says the sdram contents were kept (%08h)", value));
      check(resets_seen["sdram"] == count + 1,
            $sformatf("DOMAIN_RESET bit 2 asserts rst_sdram once (%0d times)", resets_seen["sdram"] - count));
      #(210000);
      clear_monitors();

      wait_cores(STATUS_DONE, 6.0e6, "done");
      check_monitors("after the sdram reset", 6'b10_0000);
      read(SCRATCHPAD + 'h1_0000 * 5 + PROBE_ADDR, value);
      check(value === (32'hc0de_0000 | 5),
            $sformatf("first load of core 5 after its reset returned the probe word (%08h)", value));
    end else begin
      wait_cores(STATUS_DONE, timeout_us * 1000.0, "done");
    end

    for (int c = 0; c < NCORE; c++) compare_signature(c);
    flush_banks("at the end");
    compare_memory();
    if (resets) begin
      resets_phase();
      late_semaphore_phase();
    end
    note($sformatf("rx clock drift seen: port 0 %0.0f to %0.0f ppm, port 1 %0.0f to %0.0f ppm",
                   phy0.lowest_ppm, phy0.highest_ppm, phy1.lowest_ppm, phy1.highest_ppm));
    note($sformatf("qspi reads repeated %0d times, simulated %0.1f us", retries, $realtime / 1000.0));
    finish();
  end

  // watchdog
  initial begin
    #1;
    #(timeout_us * 1000.0);
    check(0, $sformatf("test finished within %0.0f us of simulated time", timeout_us));
    finish();
  end

endmodule
