`timescale 1ns / 1ps

module sdram_model #(
  parameter real T_RCD_NS = 15.0,
  parameter real T_RP_NS = 15.0,
  parameter real T_RC_NS = 60.0,
  parameter real T_RAS_NS = 42.0,
  parameter real T_RFC_NS = 70.0,
  parameter int T_WR_CYCLES = 2,
  parameter int T_MRD_CYCLES = 2,
  parameter real T_AC_NS = 5.4,
  parameter real T_OH_NS = 2.7,
  parameter real POWER_UP_NS = 100000.0,
  // refresh age: every one of REFRESH_ROWS counter values must come round
  // within REFRESH_PERIOD_NS; 8192 and 64 ms for the part, scaled in short runs
  parameter int REFRESH_ROWS = 8192,
  parameter real REFRESH_PERIOD_NS = 64.0e6,
  parameter bit VERBOSE = 1'b1
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  inout  wire  [31:0] dq,
  input  logic [3:0]  dqm,
  input  logic        ctrl_reset
);

  localparam int BURST = 8;
  localparam int CAS_LATENCY = 3;
  localparam logic [12:0] MODE_WORD = 13'h033;

  typedef enum logic [3:0] {
    CMD_DESELECT, CMD_NOP, CMD_ACTIVE, CMD_READ, CMD_WRITE, CMD_TERMINATE,
    CMD_PRECHARGE, CMD_REFRESH, CMD_MODE
  } command_t;

  typedef struct packed {
    logic [1:0]  bank;
    logic [12:0] row;
    logic [8:0]  column;
  } beat_t;

  // contents, one entry per written word
  logic [31:0] memory [logic [23:0]];

  // error counters by kind
  int timing_errors = 0;
  int init_errors = 0;
  int reset_errors = 0;
  int refresh_errors = 0;
  int protocol_errors = 0;
  int errors = 0;

  // activity counters
  int refresh_count = 0;
  int activate_count = 0;
  int read_count = 0;
  int write_count = 0;
  int mode_count = 0;

  // bank state
  bit          bank_active [4];
  logic [12:0] bank_row [4];
  realtime     activate_time [4];
  realtime     precharge_time [4];
  longint      auto_precharge_cycle [4];
  longint      last_write_cycle [4];

  // init state
  bit          mode_set = 0;
  int          init_refreshes = 0;
  bit          initialized = 0;
  longint      mode_cycle = -100;
  realtime     refresh_time = -1.0e9;
  int          refresh_row = 0;
  realtime     row_refreshed [];

  longint      cycle = 0;
  longint      burst_end_cycle = -1;
  beat_t       read_beats [longint];
  beat_t       write_beats [longint];
  logic [3:0]  dqm_history [longint];

  logic [31:0] dq_out;
  logic [3:0]  dq_drive;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign dq[8*k +: 8] = dq_drive[k] ? dq_out[8*k +: 8] : 'z;
  end

  initial begin
    row_refreshed = new[REFRESH_ROWS];
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 0;
      activate_time[b] = -1.0e9;
      precharge_time[b] = -1.0e9;
      auto_precharge_cycle[b] = -1;
      last_write_cycle[b] = -100;
    end
    dq_drive = '0;
    dq_out = '0;
  end

  function automatic logic [23:0] word_index(logic [1:0] bank, logic [12:0] row, logic [8:0] column);
    return {bank, row, column};
  endfunction

  function automatic logic [31:0] peek(logic [25:0] byte_addr);
    logic [23:0] index;
    index = word_index(byte_addr[12:11], byte_addr[25:13], byte_addr[10:2]);
    return memory.exists(index) ? memory[index] : 32'hxxxx_xxxx;
  endfunction

  // false for a word never written or lost to a refresh age error
  function automatic bit holds(logic [25:0] byte_addr);
    return memory.exists(word_index(byte_addr[12:11], byte_addr[25:13], byte_addr[10:2]));
  endfunction

  function automatic void poke(logic [25:0] byte_addr, logic [31:0] data);
    memory[word_index(byte_addr[12:11], byte_addr[25:13], byte_addr[10:2])] = data;
  endfunction

  // The reset pin cuts the controller anywhere, so the model forgets its bursts and waits for
  // a new initialization. The contents are kept, although the device does not promise them.
  function automatic void power_reset();
    initialized = 0;
    mode_set = 0;
    init_refreshes = 0;
    burst_end_cycle = -1;
    read_beats.delete();
    write_beats.delete();
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 0;
      auto_precharge_cycle[b] = -1;
    end
  endfunction

  function automatic void fail(ref int counter, input string message);
    counter++;
    errors++;
    if (VERBOSE) $display("sdram_model: error at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic string command_name(command_t c);
    case (c)
      CMD_DESELECT: return "DESELECT";
      CMD_NOP: return "NOP";
      CMD_ACTIVE: return "ACTIVE";
      CMD_READ: return "READ";
      CMD_WRITE: return "WRITE";
      CMD_TERMINATE: return "BURST TERMINATE";
      CMD_PRECHARGE: return "PRECHARGE";
      CMD_REFRESH: return "AUTO REFRESH";
      default: return "LOAD MODE REGISTER";
    endcase
  endfunction

  function automatic command_t decode();
    if (cs_n !== 1'b0) return (cs_n === 1'b1) ? CMD_DESELECT : CMD_TERMINATE;
    case ({ras_n, cas_n, we_n})
      3'b111: return CMD_NOP;
      3'b011: return CMD_ACTIVE;
      3'b101: return CMD_READ;
      3'b100: return CMD_WRITE;
      3'b110: return CMD_TERMINATE;
      3'b010: return CMD_PRECHARGE;
      3'b001: return CMD_REFRESH;
      3'b000: return CMD_MODE;
      default: return CMD_TERMINATE;
    endcase
  endfunction

  function automatic void start_precharge(int b, realtime now, string why);
    if (now - activate_time[b] < T_RAS_NS - 0.001)
      fail(timing_errors, $sformatf("tRAS bank %0d: %s %0.1f ns after ACTIVE", b, why,
                                    now - activate_time[b]));
    if (last_write_cycle[b] + longint'(T_WR_CYCLES) > cycle)
      fail(timing_errors, $sformatf("tWR bank %0d: %s %0d cycles after the last write beat", b,
                                    why, cycle - last_write_cycle[b]));
    bank_active[b] = 0;
    precharge_time[b] = now;
    auto_precharge_cycle[b] = -1;
  endfunction

  function automatic bit all_idle(realtime now, string what);
    for (int b = 0; b < 4; b++) begin
      if (bank_active[b] || auto_precharge_cycle[b] >= 0) begin
        fail(protocol_errors, $sformatf("%s with bank %0d open", what, b));
        return 0;
      end
      if (now - precharge_time[b] < T_RP_NS - 0.001) begin
        fail(timing_errors, $sformatf("tRP bank %0d: %s %0.1f ns after precharge", b, what,
                                      now - precharge_time[b]));
        return 0;
      end
    end
    return 1;
  endfunction

  bit lost [logic [23:0]];
  int lost_words = 0;

  function automatic void check_refresh_age(realtime now);
    for (int r = 0; r < REFRESH_ROWS; r++) begin
      if (now - row_refreshed[r] > REFRESH_PERIOD_NS) begin
        fail(refresh_errors, $sformatf("refresh age of row %0d is %0.0f ns", r,
                                       now - row_refreshed[r]));
        // contents of every row on this refresh count are lost
        lost_words = 0;
        foreach (memory[i])
          if (int'(i[21:9]) % REFRESH_ROWS == r) lost[i] = 1'b1;
        foreach (lost[i])
          if (memory.exists(i)) begin
            memory.delete(i);
            lost_words++;
          end
        lost.delete();
        row_refreshed[r] = now;
      end
    end
  endfunction

  // commands
  always @(posedge clk) begin
    realtime now;
    command_t command;
    int b;
    now = $realtime;
    cycle++;
    command = decode();
    b = int'(ba);

    dqm_history[cycle] = dqm;
    if (dqm_history.exists(cycle - 4)) dqm_history.delete(cycle - 4);

    // auto precharge reached
    for (int k = 0; k < 4; k++)
      if (auto_precharge_cycle[k] == cycle) start_precharge(k, now, "auto precharge");

    if (initialized && (cycle % 1024) == 0) check_refresh_age(now);

    if (ctrl_reset === 1'b1 && (command != CMD_DESELECT && command != CMD_NOP))
      fail(reset_errors, $sformatf("%s during controller reset", command_name(command)));
    if (ctrl_reset === 1'b1 && dqm !== 4'hf)
      fail(reset_errors, $sformatf("DQM %b during controller reset", dqm));

    if (cke !== 1'b1 && initialized)
      fail(protocol_errors, "CKE low after initialization");

    if (now < POWER_UP_NS && command != CMD_DESELECT && command != CMD_NOP)
      fail(init_errors, $sformatf("%s before the power-up wait ended", command_name(command)));

    if (command != CMD_DESELECT && command != CMD_NOP && mode_cycle + longint'(T_MRD_CYCLES) > cycle)
      fail(timing_errors, $sformatf("tMRD: %s %0d cycles after LOAD MODE REGISTER",
                                    command_name(command), cycle - mode_cycle));
    if (command != CMD_DESELECT && command != CMD_NOP && now - refresh_time < T_RFC_NS - 0.001)
      fail(timing_errors, $sformatf("tRFC: %s %0.1f ns after AUTO REFRESH",
                                    command_name(command), now - refresh_time));

    case (command)
      CMD_ACTIVE: begin
        activate_count++;
        if (!initialized)
          fail(init_errors, "ACTIVE before initialization");
        if (bank_active[b] || auto_precharge_cycle[b] >= 0)
          fail(protocol_errors, $sformatf("ACTIVE to open bank %0d", b));
        if (now - precharge_time[b] < T_RP_NS - 0.001)
          fail(timing_errors, $sformatf("tRP bank %0d: ACTIVE %0.1f ns after precharge", b,
                                        now - precharge_time[b]));
        if (now - activate_time[b] < T_RC_NS - 0.001)
          fail(timing_errors, $sformatf("tRC bank %0d: ACTIVE %0.1f ns after ACTIVE", b,
                                        now - activate_time[b]));
        bank_active[b] = 1;
        bank_row[b] = a;
        activate_time[b] = now;
      end

      CMD_READ, CMD_WRITE: begin
        bit is_read;
        is_read = (command == CMD_READ);
        if (is_read) read_count++;
        else write_count++;
        if (!initialized)
          fail(init_errors, $sformatf("%s before initialization", command_name(command)));
        if (!bank_active[b] || auto_precharge_cycle[b] >= 0)
          fail(protocol_errors, $sformatf("%s to closed bank %0d", command_name(command), b));
        else if (now - activate_time[b] < T_RCD_NS - 0.001)
          fail(timing_errors, $sformatf("tRCD bank %0d: %s %0.1f ns after ACTIVE", b,
                                        command_name(command), now - activate_time[b]));
        if (cycle <= burst_end_cycle)
          fail(protocol_errors, $sformatf("%s interrupts a burst", command_name(command)));
        if (!is_read)
          for (longint c = cycle; c < cycle + longint'(BURST); c++)
            if (read_beats.exists(c) || read_beats.exists(c + 1))
              fail(protocol_errors, "WRITE data collides with read data on DQ");
        for (int i = 0; i < BURST; i++) begin
          beat_t beat;
          beat.bank = ba;
          beat.row = bank_row[b];
          beat.column = {a[8:3], a[2:0] + 3'(i)};
          if (is_read) read_beats[cycle + longint'(CAS_LATENCY + i)] = beat;
          else write_beats[cycle + longint'(i)] = beat;
        end
        burst_end_cycle = cycle + longint'(BURST - 1);
        if (a[10])
          auto_precharge_cycle[b] = cycle + longint'(is_read ? BURST : BURST - 1 + T_WR_CYCLES);
      end

      CMD_PRECHARGE: begin
        for (int k = 0; k < 4; k++)
          if ((a[10] || k == b) && bank_active[k] && auto_precharge_cycle[k] < 0)
            start_precharge(k, now, "PRECHARGE");
          else if ((a[10] || k == b) && auto_precharge_cycle[k] >= 0)
            fail(protocol_errors, $sformatf("PRECHARGE during auto precharge of bank %0d", k));
      end

      CMD_REFRESH: begin
        void'(all_idle(now, "AUTO REFRESH"));
        if (cke !== 1'b1) fail(protocol_errors, "self refresh is not modelled");
        if (now - refresh_time < T_RFC_NS - 0.001)
          fail(timing_errors, "tRFC: AUTO REFRESH too soon after AUTO REFRESH");
        refresh_count++;
        refresh_time = now;
        if (initialized) begin
          if (now - row_refreshed[refresh_row] > REFRESH_PERIOD_NS) check_refresh_age(now);
          row_refreshed[refresh_row] = now;
          refresh_row = (refresh_row + 1) % REFRESH_ROWS;
        end else begin
          init_refreshes++;
        end
      end

      CMD_MODE: begin
        mode_count++;
        void'(all_idle(now, "LOAD MODE REGISTER"));
        if (a !== MODE_WORD || ba !== 2'b00)
          fail(protocol_errors, $sformatf("mode register %h, only CL 3 burst 8 sequential is modelled", a));
        if (!initialized && init_refreshes < 2)
          fail(init_errors, $sformatf("LOAD MODE REGISTER after %0d refreshes", init_refreshes));
        mode_cycle = cycle;
        if (!initialized) begin
          initialized = 1;
          mode_set = 1;
          for (int r = 0; r < REFRESH_ROWS; r++) row_refreshed[r] = now;
        end
      end

      CMD_TERMINATE:
        fail(protocol_errors, $sformatf("unsupported or undefined command (cs_n %b ras_n %b cas_n %b we_n %b)",
                                        cs_n, ras_n, cas_n, we_n));

      default: ;
    endcase

    // write data, masked per byte with no latency
    if (write_beats.exists(cycle)) begin
      beat_t beat;
      logic [23:0] index;
      logic [31:0] word;
      beat = write_beats[cycle];
      write_beats.delete(cycle);
      index = word_index(beat.bank, beat.row, beat.column);
      word = memory.exists(index) ? memory[index] : 32'hxxxx_xxxx;
      for (int k = 0; k < 4; k++)
        if (dqm[k] === 1'b0) begin
          if ($isunknown(dq[8*k +: 8]))
            fail(protocol_errors, $sformatf("write of undriven DQ byte %0d", k));
          if (ctrl_reset === 1'b1)
            fail(reset_errors, $sformatf("write beat of byte %0d during controller reset", k));
          word[8*k +: 8] = dq[8*k +: 8];
        end
      memory[index] = word;
      last_write_cycle[beat.bank] = cycle;
    end
  end

  // read data, driven tAC after the edge before the one it is sampled on
  longint out_cycle = 0;

  always @(posedge clk) begin
    longint due;
    beat_t beat;
    logic [3:0] drive;
    logic [31:0] word;
    out_cycle++;
    due = out_cycle + 1;
    drive = read_beats.exists(due) ? 4'hf : 4'h0;
    if (drive != 0) begin
      beat = read_beats[due];
      read_beats.delete(due);
      word = memory.exists(word_index(beat.bank, beat.row, beat.column)) ?
             memory[word_index(beat.bank, beat.row, beat.column)] : 32'hxxxx_xxxx;
      for (int k = 0; k < 4; k++)
        if (dqm_history.exists(due - 2) && dqm_history[due - 2][k] !== 1'b0) drive[k] = 1'b0;
    end
    #(T_OH_NS);
    dq_out = 'x;
    dq_drive = drive;
    #(T_AC_NS - T_OH_NS);
    if (drive != 0) dq_out = word;
  end

endmodule
