module slot_side
  import ctrl_pkg::*;
  import sdram_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    bank_clear,

  input  logic        [NBANK-1:0] fill_valid,
  output logic        [NBANK-1:0] fill_ready,
  input  fill_msg_t   [NBANK-1:0] fill_data,
  input  logic        [NBANK-1:0] b2s_valid,
  output logic        [NBANK-1:0] b2s_ready,
  input  b2s_msg_t    [NBANK-1:0] b2s_data,
  output logic        [NBANK-1:0] answer_push,
  output answer_t                 answer,
  input  logic        [NBANK-1:0] answer_room,
  output line_write_t [NBANK-1:0] line_write,

  input  logic                    init_done,
  output slot_cmd_t               slot_cmd,
  output logic [3:0]              slot_pos,
  output logic [31:0]             write_data,
  output logic [3:0]              write_mask,
  input  logic                    read_valid,
  input  logic                    read_valid_next,
  input  logic [31:0]             read_data,

  output logic                    slot_quiet,
  output logic [31:0]             frame_count,
  output logic                    protocol_error
);

  typedef struct packed {
    logic       valid;
    logic [1:0] bank;
    logic [2:0] core;
    logic [1:0] place;
    logic [2:0] entry;
    logic       shared;
    logic [1:0] dword;
  } context_t;

  // frame position

  logic [3:0] next_slot, pos, remaining;
  logic       running, last, decide, prepare, prepare_next;
  logic       early, early_next, ahead, ahead_next;

  // last, prepare, early and ahead mark remaining at 0 to 3, registered a cycle ahead
  assign running = init_done;
  assign decide  = running && last;
  assign prepare = running && prepare_next;
  assign early   = running && early_next;
  assign ahead   = running && ahead_next;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      last         <= 1'b1;
      prepare_next <= 1'b0;
      early_next   <= 1'b0;
      ahead_next   <= 1'b0;
    end else begin
      last         <= !running || remaining == 4'd1;
      prepare_next <= running && remaining == 4'd2;
      early_next   <= running && remaining == 4'd3;
      ahead_next   <= running && remaining == 4'd4;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      next_slot   <= '0;
      pos         <= '0;
      remaining   <= '0;
      frame_count <= '0;
    end else if (!running) begin
      next_slot <= '0;
      pos       <= '0;
      remaining <= '0;
    end else if (last) begin
      next_slot <= (next_slot == 4'(SLOTS - 1)) ? 4'd0 : next_slot + 4'd1;
      pos       <= '0;
      remaining <= slot_last_pos(next_slot);
      if (next_slot == '0) frame_count <= frame_count + 32'd1;
    end else begin
      pos       <= pos + 4'd1;
      remaining <= remaining - 4'd1;
    end
  end

  assign slot_pos   = pos;
  assign slot_quiet = !running || (prepare && slot_cmd.op != SLOT_READ);

  // places

  // flat index {core, bank}, drains {core, bank, shared}
  localparam int PLACES = NCORE * NBANK;

  function automatic logic [4:0] place_index(input logic [2:0] core, input logic [1:0] bank);
    return {core, bank};
  endfunction

  function automatic logic [5:0] drain_index(input logic [2:0] core, input logic [1:0] bank,
                                             input logic shared);
    return {core, bank, shared};
  endfunction

  logic [PLACES-1:0]   fill_full;
  logic [PLACES-1:0]   evict_valid;
  logic [2*PLACES-1:0] drain_valid;
  logic [2*PLACES-1:0] urgent_flag;
  logic [2:0]          drain_entry  [2*PLACES];
  logic [2:0]          urgent_entry [2*PLACES];
  logic [NBANK-1:0]    flush_valid;

  // a write needs no dword and a capture no place
  /* verilator lint_off UNUSEDSIGNAL */
  context_t write_context, read_context, capture;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [NBANK-1:0]       set_urgent, bad_message;
  logic [NBANK-1:0][2:0]  set_core, urgent_core;
  logic [NBANK-1:0][2:0]  set_entry;
  logic [NBANK-1:0]       set_shared;

  logic [NBANK-1:0][22:0] fill_read;
  logic [2:0]             read_core;
  logic [2:0]             choose_core;
  logic [1:0]             choose_place;

  logic [NBANK-1:0][35:0] fetch_word, fetch_hold;
  logic [8:0]             fetch_address;
  logic [1:0]             fetch_bank, fetch_bank_word;
  logic [35:0]            fetch_out;

  // message intake, three engines per bank

  // A write slot taken just before a bank reset still reads its place for
  // up to eight cycles. Intake waits that long after the reset, so a new
  // message cannot overwrite the words being read.
  logic [3:0] clear_settle;
  logic       intake_open;

  // intake_open is clear_settle == 0, registered
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clear_settle <= 4'd8;
      intake_open  <= 1'b0;
    end else begin
      if (bank_clear)              clear_settle <= 4'd8;
      else if (clear_settle != '0) clear_settle <= clear_settle - 4'd1;
      intake_open <= !bank_clear && clear_settle <= 4'd1;
    end
  end

  // A FILL on the fill crossing is checked and placed in the cycle it is
  // seen. URGENT and malformed b2s heads are latched, checked and then acted
  // on and popped. EVICT and DRAIN heads are copied into a hold register and
  // popped at once. An EVICT of FLUSH_CORE goes to the bank's flush place.
  typedef enum logic [1:0] {
    INTAKE_IDLE,
    INTAKE_CHECK,
    INTAKE_ACT
  } intake_state_t;

  logic [NBANK-1:0]      set_fill, set_write, head_fill;
  logic [NBANK-1:0][2:0] hold_core;
  logic [NBANK-1:0][1:0] hold_place;
  logic [NBANK-1:0][2:0] hold_entry;
  logic [NBANK-1:0]      hold_shared, hold_flush;

  for (genvar b = 0; b < NBANK; b++) begin : intake
    // a fill never comes on b2s, so its dword field is unused
    /* verilator lint_off UNUSEDSIGNAL */
    b2s_msg_t      message;
    /* verilator lint_on UNUSEDSIGNAL */
    intake_state_t state;
    logic          head_data, take_data, flush_message;
    logic          malformed, bad;
    logic          fill_take, fill_bad;
    logic [2:0]    fill_core, control_core;
    logic [1:0]    hold_state;
    logic          hold_malformed, hold_bad, hold_occupied, hold_last;
    line_t         hold_line;
    logic [31:0]   hold_mask;
    logic [255:0]  hold_data;
    logic [3:0]    word;
    logic [8:0]    word_select;
    logic [35:0]   hold_word;
    logic [22:0]   fill_info [8];
    // a place's words are written only while no slot reads them
    (* no_rw_check *) logic [35:0] data_mem [512];

    assign message       = b2s_data[b];
    assign head_data     = message.kind == B2S_EVICT || message.kind == B2S_DRAIN;
    assign flush_message = message.kind == B2S_EVICT && message.core == FLUSH_CORE;
    assign take_data     = b2s_valid[b] && head_data && state == INTAKE_IDLE && hold_state == 2'd0 &&
                           intake_open && !bank_clear;

    // fill crossing
    assign fill_ready[b] = intake_open && !bank_clear;
    assign fill_take     = fill_valid[b] && fill_ready[b];
    assign fill_core     = (fill_data[b].core < 3'(NCORE)) ? fill_data[b].core : 3'd0;
    assign fill_bad      = fill_data[b].core >= 3'(NCORE) || fill_full[place_index(fill_core, 2'(b))];

    // urgent marks and malformed heads
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        state        <= INTAKE_IDLE;
        control_core <= '0;
        malformed    <= 1'b0;
        bad          <= 1'b0;
      end else if (bank_clear) begin
        state <= INTAKE_IDLE;
      end else begin
        case (state)
          INTAKE_IDLE: if (b2s_valid[b] && !head_data && intake_open) begin
            state        <= INTAKE_CHECK;
            control_core <= (message.core < 3'(NCORE)) ? message.core : 3'd0;
            malformed    <= message.core >= 3'(NCORE) || message.kind != B2S_URGENT;
          end
          INTAKE_CHECK: begin
            state <= INTAKE_ACT;
            bad   <= malformed;
          end
          default: state <= INTAKE_IDLE;
        endcase
      end
    end

    assign set_fill[b]    = fill_take && !fill_bad;
    assign set_core[b]    = fill_core;
    assign set_urgent[b]  = state == INTAKE_ACT && !bad;
    assign urgent_core[b] = control_core;
    assign set_entry[b]   = message.entry;
    assign set_shared[b]  = message.shared;
    assign b2s_ready[b]   = take_data || state == INTAKE_ACT;

    always_ff @(posedge clk) begin
      if (set_fill[b]) fill_info[fill_core] <= {fill_data[b].line, fill_data[b].dword};
    end

    // evictions and drains: check, eight words, then the place's line and
    // entry in the upper half of the data memory
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        hold_state     <= 2'd0;
        hold_bad       <= 1'b0;
        hold_last      <= 1'b0;
        word           <= '0;
      end else if (bank_clear) begin
        hold_state <= 2'd0;
      end else begin
        case (hold_state)
          2'd0: if (take_data) hold_state <= 2'd1;
          2'd1: begin
            hold_state <= 2'd2;
            hold_bad   <= hold_malformed || hold_occupied;
            hold_last  <= 1'b0;
            word       <= '0;
          end
          default: begin
            if (hold_bad || hold_last) hold_state <= 2'd0;
            word      <= word + 4'd1;
            hold_last <= word == 4'd7;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (take_data) begin
        hold_core[b]   <= (message.core < 3'(NCORE) || flush_message) ? message.core : 3'd0;
        hold_flush[b]  <= flush_message;
        hold_malformed <= message.core >= 3'(NCORE) && !flush_message;
        hold_place[b]  <= (message.kind == B2S_EVICT) ? PLACE_EVICT :
                          message.shared ? PLACE_SHARED : PLACE_RESERVED;
        hold_entry[b]  <= message.entry;
        hold_shared[b] <= message.shared;
        hold_line      <= message.line;
        hold_mask      <= message.mask;
        hold_data      <= message.data;
      end
    end

    always_comb begin
      if (hold_flush[b]) hold_occupied = flush_valid[b];
      else case (hold_place[b])
        PLACE_EVICT:    hold_occupied = evict_valid[place_index(hold_core[b], 2'(b))];
        PLACE_RESERVED: hold_occupied = drain_valid[drain_index(hold_core[b], 2'(b), 1'b0)];
        default:        hold_occupied = drain_valid[drain_index(hold_core[b], 2'(b), 1'b1)];
      endcase
    end

    assign set_write[b]   = hold_state == 2'd2 && !hold_bad && hold_last;
    assign bad_message[b] = (fill_take && fill_bad) || (state == INTAKE_ACT && bad) ||
                            (hold_state == 2'd2 && hold_bad);

    // a one-hot copy of word picks the word with an and-or, which maps to
    // fewer LUTs than a select by index
    always_ff @(posedge clk) begin
      word_select <= (hold_state == 2'd1) ? 9'd1 : word_select << 1;
    end

    always_comb begin
      hold_word = word_select[8] ? 36'({hold_line, 2'd0, hold_entry[b], hold_shared[b]}) : '0;
      for (int k = 0; k < 8; k++)
        hold_word = hold_word | ({hold_mask[4*k +: 4], hold_data[32*k +: 32]} & {36{word_select[k]}});
    end

    always_ff @(posedge clk) begin
      if (hold_state == 2'd2 && !hold_bad)
        data_mem[{word[3], hold_core[b], hold_place[b], word[3] ? 3'd0 : word[2:0]}] <= hold_word;
    end

    // only the addressed bank's word passes, so the four can be ORed
    always_ff @(posedge clk) begin
      fetch_word[b] <= data_mem[fetch_address];
      if (fetch_bank_word == 2'(b)) fetch_hold[b] <= fetch_word[b];
      else                          fetch_hold[b] <= '0;
    end

    assign fill_read[b] = fill_info[read_core];
  end

  // candidates, registered every cycle

  logic [NBANK-1:0]    room;
  logic [2*PLACES-1:0] drain_ready, urgent_ready, drain_select;
  logic [NCORE-1:0]    drain_seen, core_quiet;
  logic                drains_quiet;

  // the answer queues' room is registered in the crossings
  assign room = answer_room;

  always_comb begin
    for (int i = 0; i < 2*PLACES; i++) begin
      drain_ready[i]  = drain_valid[i] && room[(i/2) % NBANK];
      urgent_ready[i] = drain_ready[i] && urgent_flag[i] && urgent_entry[i] == drain_entry[i];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      drain_select  <= '0;
      drain_seen    <= '0;
      core_quiet    <= '0;
      drains_quiet  <= 1'b0;
    end else if (bank_clear) begin
      drain_select  <= '0;
      drain_seen    <= '0;
      core_quiet    <= '0;
      drains_quiet  <= 1'b0;
    end else begin
      drains_quiet <= drain_valid == '0;
      for (int c = 0; c < NCORE; c++) begin
        drain_seen[c]          <= |drain_ready[8*c +: 8];
        drain_select[8*c +: 8] <= (|urgent_ready[8*c +: 8]) ? urgent_ready[8*c +: 8]
                                                            : drain_ready[8*c +: 8];
        core_quiet[c]          <= evict_valid[NBANK*c +: NBANK] == '0 &&
                                  drain_valid[8*c +: 8] == '0;
      end
    end
  end

  // choice, one cycle before the slot boundary

  logic [1:0] fill_turn  [NCORE];
  logic [1:0] evict_turn [NCORE];
  logic [2:0] drain_turn [NCORE];
  logic [1:0] flush_turn;
  logic [2:0] turn_core;

  logic       pick_valid;
  logic [1:0] pick_bank, pick_place;
  logic [2:0] pick_core, pick_drain, slot_core;
  slot_op_t   pick_op;

  logic       choose_read, choose_write;
  logic [1:0] choose_bank;
  logic [2:0] choose_drain;
  slot_op_t   choose_op;
  place_info_t choose_info;

  // best place of each core, drains urgent first
  logic [1:0]       fill_pick  [NCORE];
  logic [1:0]       evict_pick [NCORE];
  logic [2:0]       drain_pick [NCORE];
  logic [NCORE-1:0] fill_any, evict_any, drain_any;
  logic [2:0]       turn_pick;
  logic             turn_any;
  logic [1:0]       flush_pick;
  logic             flush_any;
  logic [NBANK-1:0] fill_mask  [NCORE];
  logic [NBANK-1:0] evict_mask [NCORE];

  always_comb begin
    for (int c = 0; c < NCORE; c++) begin
      fill_mask[c]  = fill_full[NBANK*c +: NBANK] & room;
      evict_mask[c] = evict_valid[NBANK*c +: NBANK] & room;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fill_any  <= '0;
      evict_any <= '0;
      drain_any <= '0;
      for (int c = 0; c < NCORE; c++) begin
        fill_pick[c]  <= '0;
        evict_pick[c] <= '0;
        drain_pick[c] <= '0;
      end
      turn_pick  <= '0;
      turn_any   <= 1'b0;
      flush_pick <= '0;
      flush_any  <= 1'b0;
    end else if (bank_clear) begin
      fill_any  <= '0;
      evict_any <= '0;
      drain_any <= '0;
      turn_any  <= 1'b0;
      flush_any <= 1'b0;
    end else begin
      turn_any   <= |drain_any;
      turn_pick  <= rotate_pick({2'd0, drain_any}, turn_core);
      flush_any  <= |(flush_valid & room);
      flush_pick <= 2'(rotate_pick({4'd0, flush_valid & room}, {1'b0, flush_turn}));
      for (int c = 0; c < NCORE; c++) begin
        fill_any[c]   <= |fill_mask[c];
        fill_pick[c]  <= 2'(rotate_pick({4'd0, fill_mask[c]}, {1'b0, fill_turn[c]}));
        evict_any[c]  <= |evict_mask[c];
        evict_pick[c] <= 2'(rotate_pick({4'd0, evict_mask[c]}, {1'b0, evict_turn[c]}));
        drain_any[c]  <= drain_seen[c];
        drain_pick[c] <= rotate_pick(drain_select[8*c +: 8], drain_turn[c]);
      end
    end
  end

  // A fill at the head of the fill crossing, or placed in the last two cycles,
  // is not yet among the registered candidates. It is taken here directly,
  // so that a head valid at the choice is served by the slot after it. The
  // gates and the read core's candidates are registered once more, and a
  // placed fill counts as recent for two cycles to cover that.
  logic                   slot_read, fill_any_read;
  logic [1:0]             fill_pick_read;
  logic [NBANK-1:0][7:0]  head_gate;
  logic [NBANK-1:0]       recent_gate, recent_late, fast;
  logic                   fast_any;
  logic [1:0]             fast_bank;

  assign read_core = 3'(next_slot);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_read      <= 1'b0;
      fill_any_read  <= 1'b0;
      fill_pick_read <= '0;
      head_gate      <= '0;
      recent_gate    <= '0;
      recent_late    <= '0;
    end else begin
      slot_read      <= next_slot < 4'(NCORE);
      fill_any_read  <= fill_any[read_core] && !bank_clear;
      fill_pick_read <= fill_pick[read_core];
      for (int b = 0; b < NBANK; b++) begin
        head_gate[b]   <= (8'd1 << read_core) & {8{!fill_full[place_index(read_core, 2'(b))] &&
                          !(set_fill[b] && set_core[b] == read_core) && room[b] &&
                          intake_open && !bank_clear}};
        recent_gate[b] <= set_fill[b] && set_core[b] == read_core && room[b] && !bank_clear;
      end
      recent_late <= bank_clear ? '0 : recent_gate;
    end
  end

  always_comb begin
    for (int b = 0; b < NBANK; b++) begin
      head_fill[b] = fill_valid[b] && |(head_gate[b] & (8'd1 << fill_data[b].core));
      fast[b]      = head_fill[b] || recent_gate[b] || recent_late[b];
    end
    fast_any  = |fast;
    fast_bank = 2'(lowest_set({4'd0, fast}));
  end

  // Each bank's read descriptor is registered with the choice, a head in
  // place of the fill place, because the head leaves its crossing in this
  // cycle. A fill placed up to this cycle is already in fill_info.
  place_info_t [NBANK-1:0] read_info;

  always_ff @(posedge clk) begin
    if (prepare)
      for (int b = 0; b < NBANK; b++)
        read_info[b] <= {(!fill_any_read && head_fill[b]) ? {fill_data[b].line, fill_data[b].dword}
                                                         : fill_read[b], 3'd0, 1'b0};
  end

  // A write slot with nothing of its own core writes a flush place, and so
  // does the drain slot with no drain waiting. The core counts as idle only
  // with every evict and drain place empty, whatever the answer room.
  always_comb begin
    pick_valid = 1'b0;
    pick_op    = SLOT_IDLE;
    pick_bank  = '0;
    pick_core  = '0;
    pick_place = PLACE_FILL;
    pick_drain = '0;
    slot_core  = '0;

    if (slot_read) begin
      slot_core  = read_core;
      pick_core  = slot_core;
      pick_op    = SLOT_READ;
      pick_valid = fill_any_read || fast_any;
      pick_bank  = fill_any_read ? fill_pick_read : fast_bank;
    end else if (next_slot < 4'(DRAIN_SLOT)) begin
      slot_core = 3'(next_slot - 4'(NCORE));
      pick_core = slot_core;
      pick_op   = SLOT_WRITE;
      if (evict_any[slot_core]) begin
        pick_valid = 1'b1;
        pick_place = PLACE_EVICT;
        pick_bank  = evict_pick[slot_core];
      end else if (drain_any[slot_core]) begin
        pick_valid = 1'b1;
        pick_drain = drain_pick[slot_core];
        pick_place = pick_drain[0] ? PLACE_SHARED : PLACE_RESERVED;
        pick_bank  = pick_drain[2:1];
      end else if (flush_any && core_quiet[slot_core]) begin
        pick_valid = 1'b1;
        pick_core  = FLUSH_CORE;
        pick_place = PLACE_EVICT;
        pick_bank  = flush_pick;
      end
    end else if (next_slot == 4'(DRAIN_SLOT)) begin
      pick_op = SLOT_WRITE;
      if (turn_any) begin
        pick_valid = 1'b1;
        pick_core  = turn_pick;
        pick_drain = drain_pick[pick_core];
        pick_place = pick_drain[0] ? PLACE_SHARED : PLACE_RESERVED;
        pick_bank  = pick_drain[2:1];
      end else if (flush_any && drains_quiet) begin
        pick_valid = 1'b1;
        pick_core  = FLUSH_CORE;
        pick_place = PLACE_EVICT;
        pick_bank  = flush_pick;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      choose_read  <= 1'b0;
      choose_write <= 1'b0;
      choose_op    <= SLOT_IDLE;
      choose_bank  <= '0;
      choose_core  <= '0;
      choose_place <= '0;
      choose_drain <= '0;
    end else if (bank_clear) begin
      choose_read  <= 1'b0;
      choose_write <= 1'b0;
    end else if (slot_read ? prepare : ahead) begin
      choose_read  <= pick_valid && pick_op == SLOT_READ;
      choose_write <= pick_valid && pick_op == SLOT_WRITE;
      choose_op    <= pick_op;
      choose_bank  <= pick_bank;
      choose_core  <= pick_core;
      choose_place <= pick_place;
      choose_drain <= pick_drain;
    end else if (decide) begin
      choose_read  <= 1'b0;
      choose_write <= 1'b0;
    end
  end

  // descriptor at the slot boundary

  logic take_read, take_write, take_flush;

  // the upper half holds 27 bits of a place in each 36-bit word
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] choose_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign choose_word = fetch_out;

  always_comb begin
    if (choose_op != SLOT_READ) choose_info = place_info_t'(choose_word[26:0]);
    else                        choose_info = read_info[choose_bank];
  end

  assign take_read  = decide && choose_read && !bank_clear;
  assign take_write = decide && choose_write && !bank_clear;
  assign take_flush = take_write && choose_core == FLUSH_CORE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_cmd <= '0;
      for (int c = 0; c < NCORE; c++) begin
        fill_turn[c]  <= '0;
        evict_turn[c] <= '0;
        drain_turn[c] <= '0;
      end
      flush_turn <= '0;
      turn_core  <= '0;
    end else if (decide) begin
      slot_cmd.op     <= SLOT_IDLE;
      slot_cmd.bank   <= choose_info.line[7:6];
      slot_cmd.row    <= choose_info.line[20:8];
      slot_cmd.column <= {choose_info.line[5:0],
                          (choose_op == SLOT_READ) ? {choose_info.dword, 1'b0} : 3'd0};

      if (next_slot == 4'(REFRESH_SLOT)) begin
        slot_cmd.op <= SLOT_REFRESH;
        turn_core   <= (turn_core == 3'(NCORE - 1)) ? 3'd0 : turn_core + 3'd1;
      end else if (take_read) begin
        slot_cmd.op            <= SLOT_READ;
        fill_turn[choose_core] <= choose_bank + 2'd1;
      end else if (take_flush) begin
        slot_cmd.op <= SLOT_WRITE;
        flush_turn  <= choose_bank + 2'd1;
      end else if (take_write) begin
        slot_cmd.op <= SLOT_WRITE;
        if (choose_place == PLACE_EVICT) evict_turn[choose_core] <= choose_bank + 2'd1;
        else                             drain_turn[choose_core] <= choose_drain + 3'd1;
      end
    end
  end

  // write slot: eight words out, then the answer

  logic push_done, push_crit, push_line;
  logic clear_fill, clear_write, free_place;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_context <= '0;
    end else begin
      if (take_write)
        write_context <= {1'b1, choose_bank, choose_core, choose_place,
                           choose_info.entry, choose_info.shared, 2'd0};
      else if (push_done || bank_clear)
        write_context.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    {write_mask, write_data} <= fetch_out;
  end

  // The block RAM output is registered once more before the bank is chosen,
  // so each word is read one cycle earlier, word 0 at the slot decision. A
  // write slot is chosen two cycles before a read slot would be, so that its
  // line and entry are read from the upper half in time for the decision.
  always_comb begin
    if (decide) begin
      fetch_address = {1'b0, choose_core, choose_place, 3'd0};
      fetch_bank    = choose_bank;
    end else if (early) begin
      fetch_address = {1'b1, choose_core, choose_place, 3'd0};
      fetch_bank    = choose_bank;
    end else begin
      fetch_address = {1'b0, write_context.core, write_context.place, pos[2:0] + 3'd1};
      fetch_bank    = write_context.bank;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank_word <= fetch_bank;
  end

  always_comb begin
    fetch_out = '0;
    for (int b = 0; b < NBANK; b++) fetch_out |= fetch_hold[b];
  end

  // read slot: beats into the line store of the bank's crossing

  logic [2:0] beat;
  /* verilator lint_off UNUSEDSIGNAL */
  context_t   beat_context;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] beat_word;

  assign beat_context = (beat == 3'd0) ? read_context : capture;
  assign beat_word    = {beat_context.dword, 1'b0} + beat;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_context <= '0;
      capture      <= '0;
      beat         <= '0;
    end else begin
      if (take_read)
        read_context <= {1'b1, choose_bank, choose_core, PLACE_FILL,
                          choose_info.entry, choose_info.shared, choose_info.dword};
      else if (bank_clear || (read_valid && beat == 3'd0))
        read_context.valid <= 1'b0;

      if (read_valid) beat <= beat + 3'd1;

      if (read_valid && beat == 3'd0) begin
        capture       <= read_context;
        capture.valid <= read_context.valid && !bank_clear;
      end else if (bank_clear || push_line) begin
        capture.valid <= 1'b0;
      end
    end
  end

  // The first two beats also go to the critical row, columns 0 and 1, when
  // the critical dword is not dword 0.
  logic       line_crit, line_beat;
  logic [7:0] line_column;

  assign line_crit   = beat < 3'd2 && beat_context.dword != 2'd0;
  assign line_beat   = read_valid && beat_context.valid;
  assign line_column = (8'd1 << beat_word) | (line_crit ? 8'd1 << beat : 8'd0);

  // The column enables are decided a cycle ahead from the next beat and its
  // context, so that they leave flip-flops for the crossings across the die.
  // A read is never taken in the cycle before its own beat 0, so the context
  // of that beat is the one held now.
  logic [2:0]             beat_next, word_next;
  /* verilator lint_off UNUSEDSIGNAL */
  context_t               context_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   crit_next;
  logic [7:0]             column_next;
  logic [NBANK-1:0][7:0]  write_column;
  logic                   write_crit;
  logic [2:0]             write_core;

  assign beat_next = read_valid ? beat + 3'd1 : beat;

  always_comb begin
    if (read_valid && beat == 3'd0) begin
      context_next       = read_context;
      context_next.valid = read_context.valid && !bank_clear;
    end else if (beat_next == 3'd0) begin
      context_next = read_context;
      if (bank_clear) context_next.valid = 1'b0;
    end else begin
      context_next = capture;
      if (bank_clear || push_line) context_next.valid = 1'b0;
    end
  end

  assign crit_next   = beat_next < 3'd2 && context_next.dword != 2'd0;
  assign word_next   = {context_next.dword, 1'b0} + beat_next;
  assign column_next = (8'd1 << word_next) | (crit_next ? 8'd1 << beat_next : 8'd0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_column <= '0;
      write_crit   <= 1'b0;
      write_core   <= '0;
    end else begin
      for (int b = 0; b < NBANK; b++)
        write_column[b] <= (read_valid_next && context_next.valid && context_next.bank == 2'(b))
                           ? column_next : 8'd0;
      write_crit <= crit_next;
      write_core <= context_next.core;
    end
  end

  for (genvar b = 0; b < NBANK; b++) begin : line
    assign line_write[b] = {write_column[b], write_crit, write_core, read_data};
  end

  // answer strobes, each decided one cycle ahead, a fill's written into the
  // crossing with the beat that completes it
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      free_place <= 1'b0;
      push_done  <= 1'b0;
      push_crit  <= 1'b0;
      push_line  <= 1'b0;
    end else begin
      free_place <= write_context.valid && slot_cmd.op == SLOT_WRITE && pos == 4'd5 && !bank_clear;
      push_done  <= write_context.valid && slot_cmd.op == SLOT_WRITE && pos == 4'd10 && !bank_clear;
      push_crit  <= read_valid && beat == 3'd0 && read_context.valid && !bank_clear;
      push_line  <= read_valid && beat == 3'd6 && capture.valid && !bank_clear;
    end
  end

  // The place is released at position 6, while its last word is read, so
  // that the drain turn no longer shows it at position 10, where the next
  // write slot is chosen. Its words stay, because no new message can reach
  // the place before the bank has seen the answer, which is written at
  // position 11 after the last beat has left the pins.
  assign clear_write = free_place;
  assign clear_fill  = push_line;

  always_comb begin
    answer_push = '0;
    answer      = {(write_context.place == PLACE_EVICT) ? S2B_EVICT_DONE : S2B_DRAIN_DONE,
                    write_context.core, write_context.shared, write_context.entry, 2'd0};
    if (push_crit || push_line) begin
      answer = {push_line ? S2B_FILL_LINE : S2B_FILL_CRIT, capture.core,
                capture.shared, capture.entry, capture.dword};
      answer_push[capture.bank] = !bank_clear;
    end else if (push_done) begin
      answer_push[write_context.bank] = !bank_clear;
    end
  end

  // place state

  logic [4:0] write_place;
  logic [5:0] write_drain;
  logic       bad_seen;

  // sticky error, a cycle late
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bad_seen       <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      bad_seen <= |bad_message && !bank_clear;
      if (bad_seen) protocol_error <= 1'b1;
    end
  end

  assign write_place = place_index(write_context.core, write_context.bank);
  assign write_drain = {write_place, write_context.shared};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fill_full   <= '0;
      evict_valid <= '0;
      drain_valid <= '0;
      urgent_flag <= '0;
      flush_valid <= '0;
      for (int i = 0; i < 2*PLACES; i++) begin
        drain_entry[i]  <= '0;
        urgent_entry[i] <= '0;
      end
    end else if (bank_clear) begin
      fill_full   <= '0;
      evict_valid <= '0;
      drain_valid <= '0;
      urgent_flag <= '0;
      flush_valid <= '0;
    end else begin

      if (clear_fill) fill_full[place_index(capture.core, capture.bank)] <= 1'b0;

      if (clear_write) begin
        if (write_context.core == FLUSH_CORE) begin
          flush_valid[write_context.bank] <= 1'b0;
        end else if (write_context.place == PLACE_EVICT) begin
          evict_valid[write_place] <= 1'b0;
        end else begin
          drain_valid[write_drain] <= 1'b0;
          // per place, to avoid a wide mux: the place still holds the entry written
          for (int i = 0; i < 2*PLACES; i++)
            if (write_drain == 6'(i) && urgent_entry[i] == drain_entry[i]) urgent_flag[i] <= 1'b0;
        end
      end

      for (int b = 0; b < NBANK; b++) begin
        if (set_fill[b]) fill_full[place_index(set_core[b], 2'(b))] <= 1'b1;
        if (set_write[b]) begin
          if (hold_flush[b]) begin
            flush_valid[b] <= 1'b1;
          end else if (hold_place[b] == PLACE_EVICT) begin
            evict_valid[place_index(hold_core[b], 2'(b))] <= 1'b1;
          end else begin
            drain_valid[drain_index(hold_core[b], 2'(b), hold_shared[b])] <= 1'b1;
            drain_entry[drain_index(hold_core[b], 2'(b), hold_shared[b])] <= hold_entry[b];
          end
        end
        if (set_urgent[b] && !(clear_write && write_context.place != PLACE_EVICT &&
                               write_context.bank == 2'(b) && write_context.core == urgent_core[b] &&
                               write_context.shared == set_shared[b] &&
                               write_context.entry == set_entry[b])) begin
          urgent_flag[drain_index(urgent_core[b], 2'(b), set_shared[b])]  <= 1'b1;
          urgent_entry[drain_index(urgent_core[b], 2'(b), set_shared[b])] <= set_entry[b];
        end
      end
    end
  end

`ifndef SYNTHESIS
`ifndef SDRAM_NO_PROTOCOL_ASSERT
  always @(posedge clk) begin
    if (!rst && |bad_message)
      $error("slot side: message for an occupied place or an unknown core or kind, banks %b",
             bad_message);
  end
`endif
  always @(posedge clk) begin
    if (!rst && 32'(push_done) + 32'(push_crit) + 32'(push_line) > 1)
      $error("slot side: two answers in one cycle");
    if (!rst && take_read && read_valid && beat == 3'd0)
      $error("slot side: read capture overlaps the next read decision");
    if (!rst && take_read && read_valid_next && beat_next == 3'd0)
      $error("slot side: read decision in the cycle before a beat 0");
    for (int b = 0; b < NBANK; b++)
      if (!rst && (write_column[b] != ((line_beat && beat_context.bank == 2'(b)) ? line_column : 8'd0)
                   || write_column[b] != '0 && (write_crit != line_crit
                                                || write_core != beat_context.core)))
        $error("slot side: line store enables decided ahead differ from the beat's own");
    if (!rst && take_write && !(choose_core == FLUSH_CORE ? flush_valid[choose_bank] :
                                choose_place == PLACE_EVICT ?
                                  evict_valid[place_index(choose_core, choose_bank)] :
                                  drain_valid[drain_index(choose_core, choose_bank,
                                                          choose_place == PLACE_SHARED)]))
      $error("slot side: write slot taken for an empty place");
  end
`endif

endmodule
