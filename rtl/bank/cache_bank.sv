module cache_bank
  import ctrl_pkg::*;
  import bank_pkg::*;
(
  input  logic                  clk_bank,
  input  logic                  rst_bank,
  input  logic                  rst_slot,

  input  logic      [NCORE-1:0] req_valid,
  output logic      [NCORE-1:0] req_ready,
  input  bank_req_t [NCORE-1:0] req,
  output logic      [NCORE-1:0] rsp_valid,
  output bank_rsp_t [NCORE-1:0] rsp,

  output logic                  fill_valid,
  input  logic                  fill_ready,
  output b2s_fill_t             fill,
  output logic                  b2s_valid,
  input  logic                  b2s_ready,
  output b2s_msg_t              b2s,
  input  logic                  s2b_valid,
  output logic                  s2b_ready,
  input  s2b_msg_t              s2b,

  input  logic                  cc_flush,
  input  logic                  cc_invalidate,
  input  logic [7:0]            cc_inject,
  output logic                  cc_done_toggle,
  output logic [15:0]           cc_corrected_gray,
  output logic [15:0]           cc_uncorrectable_gray,
  output logic [3:0]            cc_occupancy_gray,

  // test hooks, inactive when left open
  input  logic                  dbg_inject_valid = 1'b0,
  input  dword_t                dbg_inject_dword = '0,
  input  logic [6:0]            dbg_inject_bit = '0,
  input  logic                  dbg_close_valid = 1'b0,
  input  logic [2:0]            dbg_close_entry = '0,
  output logic                  dbg_lookup_valid,
  output logic [9:0]            dbg_lookup_index,
  output logic                  dbg_port_b_write,
  output logic [9:0]            dbg_port_b_index
);

  typedef enum logic [1:0] {
    FREE,
    OPEN,
    CLOSED
  } entry_state_t;

  typedef enum logic [2:0] {
    MISS_FREE,
    MISS_BOOKED,
    MISS_ANSWERED,
    MISS_FILLED,
    MISS_ATTACHED
  } miss_state_t;

  function automatic logic [63:0] dword_of(input logic [255:0] line, input logic [1:0] w);
    case (w)
      2'd0:    return line[63:0];
      2'd1:    return line[127:64];
      2'd2:    return line[191:128];
      default: return line[255:192];
    endcase
  endfunction

  localparam int IDLE_RESIDENT = 4;
  localparam int IDLE_ABSENT   = 63;

  // Write buffer. The byte mask of a dword is kept beside its data in the entry memory, and
  // is valid only once the dword has been written since the entry opened.
  entry_state_t      wb_state [NENTRY];
  key_t              wb_key [NENTRY];
  logic [2:0]        wb_owner [NENTRY];
  logic [3:0]        wb_touched [NENTRY];
  logic [3:0]        wb_dword_full [NENTRY];
  logic [7:0]        wb_words [NENTRY];
  logic [NENTRY-1:0] wb_issued, wb_absent, wb_done, wb_resident, wb_close_request;
  logic [5:0]        wb_idle [NENTRY];
  logic [NENTRY-1:0] wb_full;
  logic [3:0][3:0]   touched_read;
  logic [2:0]        dword_read;

  // lines that an entry shares with the miss table, the eviction buffer and a closed
  // entry, kept per entry so that the keys are compared once, when either side is made
  logic [NCORE-1:0]  wb_fill [NENTRY];
  logic [NEVICT-1:0] wb_evict [NENTRY];
  logic [NENTRY-1:0] wb_sibling_valid, victim_line, victim_seen;
  logic [2:0]        wb_sibling [NENTRY];

  // miss table, with the line of each fill
  miss_state_t       miss_state [NCORE];
  key_t              miss_key [NCORE];
  logic [1:0]        miss_word [NCORE];
  logic [2:0]        miss_owner [NCORE];
  logic [NCORE-1:0]  miss_issued;

  // eviction buffer, FLUSH_CORE for the flush write-back
  logic [NEVICT-1:0] evict_valid, evict_issued;
  key_t              evict_key [NEVICT];
  logic [7:0]        evict_words_read;

  // dwords of an install's victim that have reached its eviction buffer
  logic              victim_filling, s5_evict_stale;
  logic [3:0]        victim_loaded;

  // entry rows of byte flags and data and the fill lines in block ram, eviction lines in lut ram
  logic [2:0][71:0] entry_read;
  logic [63:0]      evict_line_read;
  logic [63:0]      fill_line_read, fill_lookup_read;
  logic             fill_line_write, fill_line_pending;
  logic             fill_read_valid, s5_fill_read;

  // loads sent back to stage 1, stores refused, urgent marks to send
  logic [NCORE-1:0]  replay_valid, replay_ready;
  dword_t            replay_dword;
  logic [NCORE-1:0]  refused;
  logic [SEQ_W-1:0]  refused_seq;
  logic [NCORE-1:0]  urgent_pending;
  logic [2:0]        urgent_sent [NCORE];

  // scrub of a corrected word
  logic              scrub_valid, scrub_written;
  logic [1:0]        scrub_way;
  logic [9:0]        scrub_index;
  logic [63:0]       scrub_data;

  logic              running;
  logic [1:0]        bank_id;

  // port b results
  logic        victim_load, victim_valid, victim_cycle, fill_done, entry_done, entry_absent, set_clean;
  logic [2:0]  victim_index;
  logic [1:0]  victim_word;
  logic [63:0] victim_data;
  key_t        victim_key;
  logic [7:0]  victim_mask;
  logic [2:0]  done_index;
  logic        evict_set;

  // cache control
  logic              flush_active, invalidate_after, command_active;
  logic [NENTRY-1:0] flush_entries;
  logic              flush_armed, flush_sweep;
  logic [7:0]        flush_set;

  // injection register from clk_core, acted on when it settles on a new armed value
  logic [7:0] inject_sync, inject_seen, inject_last;
  logic       inject_arm;

  sync_bits #(.WIDTH(8)) sync_inject (
    .clk(clk_bank), .rst(rst_bank), .d(cc_inject), .q(inject_sync)
  );

  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank) begin
      inject_seen <= '0;
      inject_last <= '0;
    end else begin
      inject_seen <= inject_sync;
      if (inject_sync == inject_seen) inject_last <= inject_seen;
    end
  end

  assign inject_arm = inject_sync == inject_seen && inject_sync[0] && inject_seen != inject_last;

  // stage 1: the ports round-robin, a replayed load in its port's turn ahead of its stores
  logic [NCORE-1:0] eligible, grant, hold, winner;
  logic [NCORE-1:0] after_last;
  logic [2:0]       replay_core;
  logic             issue_valid, replay_issue;
  lookup_t          issue;

  function automatic logic [2:0] index_of(input logic [7:0] onehot);
    logic [2:0] p;
    p = '0;
    for (int i = 0; i < 8; i++) if (onehot[i]) p |= 3'(i);
    return p;
  endfunction

  function automatic logic [7:0] lowest(input logic [7:0] bits);
    logic [7:0] pick;
    pick = '0;
    for (int i = 7; i >= 0; i--) if (bits[i]) pick = 8'd1 << i;
    return pick;
  endfunction

  function automatic logic [NENTRY-1:0] rotation(input logic [NENTRY-1:0] request,
                                                  input logic [NENTRY-1:0] after);
    logic [NENTRY-1:0] late;
    late = request & after;
    return |late ? lowest(late) : lowest(request);
  endfunction

  function automatic logic [NENTRY-1:0] after_entry(input logic [2:0] index);
    logic [NENTRY-1:0] mask;
    for (int e = 0; e < NENTRY; e++) mask[e] = 3'(e) > index;
    return mask;
  endfunction

  function automatic logic [NCORE-1:0] round_robin(input logic [NCORE-1:0] request,
                                                   input logic [NCORE-1:0] after);
    logic [NCORE-1:0] late;
    late = request & after;
    return |late ? NCORE'(lowest(8'(late))) : NCORE'(lowest(8'(request)));
  endfunction

  assign eligible     = (req_valid | replay_ready) & ~hold;
  assign winner       = round_robin(eligible, after_last);
  assign replay_issue = |(winner & replay_ready);
  assign replay_core  = index_of(8'(winner));
  assign grant        = winner & ~replay_ready;
  assign req_ready    = grant;
  assign issue_valid  = |winner;

  // the grant is one-hot, so the request is taken as an and-or rather than a priority chain
  bank_req_t granted;
  logic [2:0] granted_port;

  always_comb begin
    granted      = '0;
    granted_port = '0;
    for (int p = 0; p < NCORE; p++) begin
      granted      |= grant[p] ? req[p] : '0;
      granted_port |= grant[p] ? 3'(p) : 3'd0;
    end
  end

  always_comb begin
    issue = '0;
    if (replay_issue) begin
      issue.replay = 1'b1;
      issue.port   = replay_core;
      issue.dword  = replay_dword;
      issue.be     = 8'hFF;
    end else begin
      issue.store = granted.store;
      issue.port  = granted_port;
      issue.seq   = granted.seq;
      issue.dword = granted.dword;
      issue.wdata = granted.wdata;
      issue.be    = granted.be;
    end
  end

  // the ports after the last one picked, which go first
  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank) begin
      after_last <= '0;
    end else if (|winner) begin
      for (int p = 0; p < NCORE; p++) after_last[p] <= |(winner & NCORE'((1 << p) - 1));
    end
  end

  // every request sent to this bank carries its index, taken here off the grant path
  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank) begin
      bank_id <= '0;
    end else if (|req_valid) begin
      for (int p = 0; p < NCORE; p++)
        if (req_valid[p]) bank_id <= req[p].dword[3:2];
    end
  end

  // lookup pipeline, stages 2 to 5
  logic                  stage5_valid;
  stage5_t               stage5;
  key_t                  stage2_key;
  logic [1:0]            read_word;
  match_t                table_match, read_match;
  table_change_t         change;
  store_merge_t          merge;
  logic                  squash;
  logic [2:0]            squash_port;
  logic [63:0]           buffer_data, evict_read;
  logic                  read_load;
  logic [2:0]            read_port;
  logic [SEQ_W-1:0]      read_seq;
  logic [7:0]            read_set;
  logic [7:0]            buffer_mask, buffer_open;
  logic [NENTRY-1:0]     early_entry;
  logic [1:0]            early_word;
  logic [NCORE-1:0]      early_fill;
  key_t                  read_key;

  logic [NWAY-1:0][71:0] array_word;
  tag_set_t              array_tags;
  logic [9:0]            array_index;
  logic                  array_read;

  logic                  pb_data_enable, pb_data_write, pb_tag_enable, pb_tag_write;
  logic [1:0]            pb_way;
  logic [9:0]            pb_index;
  logic [71:0]           pb_wdata, pb_word;
  logic [7:0]            pb_syndrome;
  logic [7:0]            pb_set;
  tag_set_t              pb_tag_wdata, pb_tags;
  logic                  pb_write;
  logic                  pb_next_write, pb_next_tag_write;
  logic [1:0]            pb_next_way;
  logic [9:0]            pb_next_index;
  logic [7:0]            pb_next_set;
  tag_set_t              pb_next_tags;

  assign pb_write = pb_data_enable && pb_data_write;

  bank_lookup lookup (
    .clk(clk_bank), .rst(rst_bank),
    .issue_valid, .issue,
    .table_match, .change, .victim_key, .squash, .squash_port,
    .early_entry, .early_word, .early_fill, .read_key,
    .read_word, .read_match, .read_load, .read_port, .read_seq, .read_set, .buffer_data,
    .buffer_mask, .buffer_open,
    .evict_data(evict_read), .merge,
    .port_b_data_write(pb_write), .port_b_way(pb_way),
    .port_b_index(pb_index), .port_b_data(pb_wdata), .port_b_syndrome(pb_syndrome),
    .port_b_tag_write(pb_tag_enable && pb_tag_write), .port_b_set(pb_set),
    .port_b_tags(pb_tag_wdata),
    .port_b_next_data_write(pb_next_write), .port_b_next_way(pb_next_way),
    .port_b_next_index(pb_next_index), .port_b_next_tag_write(pb_next_tag_write),
    .port_b_next_set(pb_next_set), .port_b_next_tags(pb_next_tags),
    .array_word, .array_tags, .array_index, .array_read,
    .stage2_key, .stage5_valid, .stage5
  );

  bank_data_array data_array (
    .clk(clk_bank),
    .read_index(array_index), .read_word(array_word),
    .port_b_enable(pb_data_enable), .port_b_write(pb_data_write), .port_b_way(pb_way),
    .port_b_index(pb_index), .port_b_data(pb_wdata), .port_b_word(pb_word)
  );

  bank_tag_array tag_array (
    .clk(clk_bank),
    .read_set(array_index[9:2]), .read_tags(array_tags),
    .port_b_enable(pb_tag_enable), .port_b_write(pb_tag_write), .port_b_set(pb_set),
    .port_b_data(pb_tag_wdata), .port_b_tags(pb_tags)
  );

  // stage 2 compare against the tables
  logic [NENTRY-1:0] match_entry;
  logic [NCORE-1:0]  match_fill;
  logic [NEVICT-1:0] match_evict;

  always_comb begin
    for (int e = 0; e < NENTRY; e++)
      match_entry[e] = wb_state[e] != FREE && wb_key[e] == stage2_key;
    for (int c = 0; c < NCORE; c++)
      match_fill[c] = (miss_state[c] == MISS_BOOKED || miss_state[c] == MISS_ANSWERED
                       || miss_state[c] == MISS_FILLED) && miss_key[c] == stage2_key;
    for (int c = 0; c < NEVICT; c++)
      match_evict[c] = evict_valid[c] && evict_key[c] == stage2_key;
    table_match.entry = match_entry;
    table_match.fill  = match_fill;
    table_match.evict = match_evict;
  end

  always_comb for (int e = 0; e < NENTRY; e++) wb_full[e] = &wb_dword_full[e];

  // Stage 3 names the line's open entry, else its closed one, and the closed one when it has
  // both. Stage 4 takes their rows from the block ram copies.
  logic [NENTRY-1:0] early_open, early_closed;
  logic [2:0]        first_next, second_next;
  logic [2:0]        first_index, second_index;
  logic              first_named, second_named, first_open, first_touched, second_touched;

  always_comb begin
    for (int e = 0; e < NENTRY; e++) begin
      early_open[e]   = early_entry[e] && wb_state[e] == OPEN;
      early_closed[e] = early_entry[e] && wb_state[e] == CLOSED;
    end
    second_next = index_of(early_closed);
    first_next  = |early_open ? index_of(early_open) : second_next;
  end

  always_ff @(posedge clk_bank) begin
    first_index    <= first_next;
    second_index   <= second_next;
    first_named    <= |early_open || |early_closed;
    second_named   <= |early_open && |early_closed;
    first_open     <= |early_open;
    first_touched  <= touched_read[0][early_word];
    second_touched <= touched_read[1][early_word];
  end

  // The store merged in the cycle of the read wrote the open entry's row, whose read is then
  // undefined. That store's own copy of the row, flags and data complete, takes its place.
  logic              last_valid;
  key_t              last_key;
  logic [1:0]        last_word;
  logic [63:0]       last_data;
  logic [7:0]        last_flags;
  logic              last_match, first_live, second_live;
  logic [7:0]        first_flags, second_flags, last_bytes;
  logic [63:0]       first_data, second_data;

  // With no line named, the buffer of a victim placed in this cycle is read. Stage 5 uses
  // the data only where the vector update names that buffer.
  logic [2:0] evict_index;

  assign evict_index = |read_match.evict ? index_of(8'(read_match.evict)) : done_index;

  logic [NENTRY-1:0] read_entry;

  assign read_entry = read_match.entry;

  always_comb begin
    last_match   = last_valid && last_key == read_key && last_word == read_word;
    first_live   = first_named && first_touched && read_entry[first_index]
                && !(last_match && first_open);
    second_live  = second_named && second_touched && read_entry[second_index];
    first_data   = entry_read[0][63:0];
    second_data  = entry_read[1][63:0];
    first_flags  = first_live ? entry_read[0][71:64] : '0;
    second_flags = second_live ? entry_read[1][71:64] : '0;
    last_bytes   = last_match ? last_flags : '0;
    evict_read   = fill_read_valid ? fill_lookup_read : evict_line_read;
    for (int i = 0; i < 8; i++)
      buffer_data[8*i +: 8] = last_bytes[i]  ? last_data[8*i +: 8]
                            : first_flags[i] ? first_data[8*i +: 8] : second_data[8*i +: 8];
    buffer_mask = last_bytes | first_flags | second_flags;
    buffer_open = last_match ? last_flags : first_open ? first_flags : '0;
  end

  // stage 5 data: correction, then buffered bytes over the array, eviction buffer or fill line
  logic        s5_uncorrectable, s5_corrected;
  logic [63:0] s5_array, s5_hit_data;
  logic [63:0] s5_buffer_data, s5_wdata;
  logic [7:0]  s5_buffer_mask, s5_be;
  lookup_t     s5_op;
  match_t      s5_match;
  logic [2:0]  s5_port;
  key_t        s5_key;
  logic [1:0]  s5_word;

  assign s5_op          = stage5.op;
  assign s5_match       = stage5.match;
  assign s5_port        = s5_op.port;
  assign s5_key         = s5_op.dword[22:4];
  assign s5_word        = s5_op.dword[1:0];
  assign s5_wdata       = s5_op.wdata;
  assign s5_be          = s5_op.be;
  assign s5_buffer_data = stage5.buffer_data;
  assign s5_buffer_mask = stage5.buffer_mask;

  // the row of a store: its bytes over the open entry's, whose bytes lead the stage 5 copy
  logic [63:0] s5_row_data;
  logic [7:0]  s5_row_flags;

  // A dword stored again in part since an uncorrectable error is answered clean once the
  // buffered bytes complete it, before the drain that writes it clean.
  logic s5_restored;

  assign s5_restored      = restored_full(stage5.array_data, stage5.syndrome, s5_buffer_mask);
  assign s5_uncorrectable = ecc_uncorrectable(stage5.syndrome) && !s5_restored;
  assign s5_corrected     = stage5.syndrome != '0 && !ecc_uncorrectable(stage5.syndrome);
  assign s5_array         = stage5.array_data ^ ecc_flip(stage5.syndrome);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      s5_hit_data[8*i +: 8] = s5_buffer_mask[i] ? s5_buffer_data[8*i +: 8] : s5_array[8*i +: 8];
    end
  end

  // The port of stage 5 is decoded and its store compared with the port's refused sequence
  // number a cycle ahead. A refusal in that cycle squashes the port's stores behind it, so
  // the compare only has to see the number that stands.
  logic [NCORE-1:0] s5_port_hot;
  logic             s5_seq_differs;

  always_ff @(posedge clk_bank) begin
    for (int p = 0; p < NCORE; p++) s5_port_hot[p] <= read_port == 3'(p);
    s5_seq_differs <= read_seq != refused_seq;
  end

  // stage 5 decision
  logic [NENTRY-1:0] s5_open, s5_entry;
  logic [NCORE-1:0]  s5_fill;
  logic [NEVICT-1:0] s5_evict;

  assign s5_entry = s5_match.entry;
  assign s5_fill  = s5_match.fill;
  assign s5_evict = s5_match.evict;
  logic              s5_load, s5_store, s5_drop, s5_accept, s5_refuse, s5_open_new, s5_has_open;
  logic              refused_here, own_free, miss_busy;
  logic [2:0]        s5_target;
  logic              s5_answer, s5_error, s5_replay, s5_attach, s5_book;
  // Kept as nets, so that the merges are made once and not again in each of the six
  // response registers.
  (* keep *) logic [63:0] s5_data;
  logic [2:0]        s5_fill_owner;
  logic              s5_fill_live, s5_fill_held, s5_fill_taken;
  logic              line_at_head;
  logic [2:0]        line_core;

  always_comb begin
    s5_load     = stage5_valid && !s5_op.store;
    s5_store    = stage5_valid && s5_op.store;
    refused_here = |(s5_port_hot & refused);
    own_free     = 1'b0;
    miss_busy    = 1'b0;
    for (int p = 0; p < NCORE; p++) begin
      own_free  |= s5_port_hot[p] && wb_state[p] == FREE;
      miss_busy |= s5_port_hot[p] && miss_state[p] != MISS_FREE;
    end
    s5_drop     = s5_store && refused_here && s5_seq_differs;
    s5_target   = '0;
    s5_open_new = 1'b0;
    s5_accept   = 1'b0;
    s5_refuse   = 1'b0;
    for (int e = 0; e < NENTRY; e++) begin
      s5_open[e]       = s5_entry[e] && wb_state[e] == OPEN;
    end
    s5_has_open = |s5_open;
    if (s5_store && !s5_drop) begin
      if (s5_has_open) begin
        s5_target = index_of(s5_open);
        s5_accept = 1'b1;
      end else if (own_free) begin
        s5_target   = s5_port;
        s5_accept   = 1'b1;
        s5_open_new = 1'b1;
      end else if (wb_state[NCORE] == FREE) begin
        s5_target   = 3'(NCORE);
        s5_accept   = 1'b1;
        s5_open_new = 1'b1;
      end else if (wb_state[NCORE+1] == FREE) begin
        s5_target   = 3'(NCORE + 1);
        s5_accept   = 1'b1;
        s5_open_new = 1'b1;
      end else begin
        s5_refuse = 1'b1;
      end
    end

    // loads: buffered bytes, array, eviction buffer, taken fill line, else a fill
    s5_answer     = 1'b0;
    s5_error      = 1'b0;
    s5_replay     = 1'b0;
    s5_attach     = 1'b0;
    s5_book       = 1'b0;
    s5_data       = s5_hit_data;
    s5_fill_owner = '0;
    s5_fill_live  = 1'b0;
    s5_fill_held  = 1'b0;
    s5_fill_taken = 1'b0;
    for (int c = 0; c < NCORE; c++) begin
      if (s5_fill[c]) begin
        s5_fill_owner = 3'(c);
        if ((miss_state[c] == MISS_BOOKED || miss_state[c] == MISS_ANSWERED)
            && !(line_at_head && line_core == 3'(c)))
          s5_fill_live = 1'b1;
        else
          s5_fill_held = 1'b1;
        if (miss_state[c] == MISS_FILLED) s5_fill_taken = 1'b1;
      end
    end
    if (s5_load) begin
      if (s5_buffer_mask == 8'hFF) begin
        s5_answer = 1'b1;
      end else if (stage5.hit) begin
        s5_answer = 1'b1;
        s5_error  = s5_uncorrectable;
      end else if (|(s5_evict & evict_valid)) begin
        s5_answer = !s5_evict_stale;
        s5_replay = s5_evict_stale;
      end else if (s5_fill_taken && s5_fill_read) begin
        s5_answer = 1'b1;
      end else if (miss_busy || s5_fill_held) begin
        s5_replay = 1'b1;
      end else if (s5_fill_live) begin
        s5_attach = 1'b1;
      end else begin
        s5_book = 1'b1;
      end
    end
  end

  always_comb begin
    s5_row_flags = s5_has_open ? stage5.open_mask | s5_be : s5_be;
    for (int i = 0; i < 8; i++)
      s5_row_data[8*i +: 8] = s5_be[i] ? s5_wdata[8*i +: 8] : s5_buffer_data[8*i +: 8];
  end

  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank) last_valid <= 1'b0;
    else          last_valid <= s5_accept;
  end

  always_ff @(posedge clk_bank) begin
    last_key   <= s5_key;
    last_word  <= s5_word;
    last_data  <= s5_row_data;
    last_flags <= s5_row_flags;
  end

  assign squash      = s5_refuse;
  assign squash_port = s5_port;

  // the store merged this cycle, seen by the stage 5 copy of the next lookup
  assign merge.valid = s5_accept;
  assign merge.key   = s5_key;
  assign merge.word  = s5_word;
  assign merge.data  = s5_wdata;
  assign merge.be    = s5_be;
  assign merge.flags = s5_row_flags;

  // answers of fills, one a cycle, from the slot-to-bank queue head
  logic        message_ok, message_take;
  logic        fill_answer;
  logic [2:0]  fill_port, message_core;
  logic [1:0]  fill_word;
  logic [63:0] fill_raw;
  (* keep *) logic [63:0] fill_merged;
  logic [255:0] head_line;
  logic        line_blocked;
  logic [NCORE-1:0] fill_for, head_core;

  assign message_core = s2b.core;
  assign head_line    = s2b.data;
  assign message_ok   = !rst_slot && s2b_valid;
  assign line_at_head = message_ok && s2b.kind == S2B_FILL_LINE;
  assign line_core    = message_core;

  // The first load attached to each core's fill is chosen a cycle ahead, off the path
  // from the queue head to the entry read. A choice made stale by an answer in the cycle
  // before is skipped, and the line waits a cycle.
  logic [NCORE-1:0] attached_to [NCORE];
  logic [NCORE-1:0] attach_valid, attach_next_valid, attach_taken, attach_new, has_attached;
  logic [2:0]       attach_first [NCORE];
  logic [1:0]       attach_word [NCORE];
  logic [2:0]       attach_next [NCORE];
  logic [1:0]       attach_next_word [NCORE];
  logic [2:0]       answered_port;

  always_comb begin
    for (int o = 0; o < NCORE; o++)
      for (int c = 0; c < NCORE; c++)
        attached_to[o][c] = miss_state[c] == MISS_ATTACHED && miss_owner[c] == 3'(o);
  end

  // The second load is chosen as well. A choice answered in the cycle before is still
  // attached when the next one is made, so the second is used in its place, and the loads
  // of a line are answered one a cycle.
  always_ff @(posedge clk_bank) begin
    for (int o = 0; o < NCORE; o++) begin
      logic [NCORE-1:0] rest;
      rest = attached_to[o] & ~NCORE'(lowest(8'(attached_to[o])));
      attach_valid[o]      <= |attached_to[o];
      attach_first[o]      <= index_of(8'(lowest(8'(attached_to[o]))));
      attach_word[o]       <= miss_word[index_of(8'(lowest(8'(attached_to[o]))))];
      attach_next_valid[o] <= |rest;
      attach_next[o]       <= index_of(8'(lowest(8'(rest))));
      attach_next_word[o]  <= miss_word[index_of(8'(lowest(8'(rest))))];
      attach_taken[o]      <= fill_answer && s2b.kind == S2B_FILL_LINE && message_core == 3'(o)
                              && fill_port != message_core;
      attach_new[o]        <= s5_attach && s5_fill_owner == 3'(o);
    end
    answered_port <= fill_port;
  end

  // Whether a fill has attached loads follows from the choices of the cycle before, the
  // answer then and the loads attached then, which keeps the attach compares off the take.
  always_comb begin
    for (int o = 0; o < NCORE; o++)
      has_attached[o] = (attach_valid[o] && !(attach_taken[o] && !attach_next_valid[o]))
                     || attach_new[o];
  end

`ifndef SYNTHESIS
  always @(posedge clk_bank)
    for (int o = 0; o < NCORE; o++)
      if (running && has_attached[o] != |attached_to[o])
        $error("bank: attached loads of fill %0d mistracked", o);
`endif

  // The answer that each owner's FILL_LINE would give at the head is worked out from
  // registers, so that only the pick by the head's core lies on the path to the answer rows.
  logic [NCORE-1:0] line_answer, line_free, crit_answer, answered;
  logic [2:0]       line_port [NCORE];
  logic [1:0]       line_word [NCORE];

  always_comb begin
    for (int o = 0; o < NCORE; o++) begin
      head_core[o]   = message_core == 3'(o);
      crit_answer[o] = miss_state[o] == MISS_BOOKED;
      answered[o]    = miss_state[o] == MISS_ANSWERED;
      line_free[o]   = miss_state[o] != MISS_BOOKED && !(answered[o] && has_attached[o]);
      line_port[o]   = 3'(o);
      line_word[o]   = miss_word[o];
      line_answer[o] = 1'b0;
      if (miss_state[o] == MISS_BOOKED) begin
        line_answer[o] = 1'b1;
      end else if (miss_state[o] == MISS_ANSWERED && attach_taken[o]) begin
        line_port[o]   = attach_next[o];
        line_word[o]   = attach_next_word[o];
        line_answer[o] = attach_next_valid[o] && attach_next[o] != answered_port;
      end else if (miss_state[o] == MISS_ANSWERED && attach_valid[o]) begin
        line_port[o]   = attach_first[o];
        line_word[o]   = attach_word[o];
        line_answer[o] = attach_valid[o];
      end
    end
  end

  // A load chosen in the cycle before is still attached unless it was answered then.
`ifndef SYNTHESIS
  always @(posedge clk_bank)
    for (int o = 0; o < NCORE; o++)
      if (running && miss_state[o] == MISS_ANSWERED
          && line_answer[o] != (attach_taken[o]
                                ? attach_next_valid[o] && attached_to[o][attach_next[o]]
                                : attach_valid[o] && attached_to[o][attach_first[o]]))
        $error("bank: stale attached load chosen for fill %0d", o);
`endif

  always_comb begin
    fill_answer  = 1'b0;
    fill_port    = '0;
    fill_word    = '0;
    line_blocked = 1'b0;
    for (int o = 0; o < NCORE; o++) begin
      if (head_core[o]) begin
        fill_port |= s2b.kind == S2B_FILL_LINE ? line_port[o] : 3'(o);
        fill_word |= s2b.kind == S2B_FILL_LINE ? line_word[o] : miss_word[o];
        if (s2b.kind == S2B_FILL_CRIT) fill_answer |= crit_answer[o];
        if (s2b.kind == S2B_FILL_LINE) fill_answer |= line_answer[o];
        line_blocked |= !line_free[o];
      end
    end
    fill_answer = message_ok && fill_answer;
    for (int p = 0; p < NCORE; p++) fill_for[p] = fill_answer && fill_port == 3'(p);
  end


  // Answer stage. The answer decided at the head is registered with its dword, and the
  // buffered bytes of its row are merged over it in the next cycle, which is its
  // serialization point.
  logic [NCORE-1:0] answer_for;
  logic [4:0]       answer_read_row;
  logic [1:0]       answer_word;
  logic [255:0]     answer_line;

  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank) answer_for <= '0;
    else          answer_for <= fill_for;
  end

  always_ff @(posedge clk_bank) begin
    answer_read_row <= {message_core, fill_word};
    answer_line     <= head_line;
    answer_word     <= s2b.kind == S2B_FILL_LINE ? fill_word : 2'd0;
  end

  // the critical dword comes first in a FILL_CRIT
  assign fill_raw = dword_of(answer_line, answer_word);

  // Buffered bytes of the dwords that fills answer, a row per fill owner and dword. A load
  // that books or attaches sets its row from the stage 5 copy, and a store to a line with a
  // fill in flight merges into the owner's row. Attached loads read the owner's rows.
  logic        answer_start, answer_write;
  logic [4:0]  answer_row;
  logic [7:0]  answer_bytes, answer_flags_old, answer_flags;
  logic [63:0] answer_data, fill_held_data;
  logic [7:0]  fill_held_mask;

  always_comb begin
    answer_start = s5_book || s5_attach;
    answer_write = answer_start || (s5_accept && |s5_fill);
    answer_row   = {s5_book ? s5_port : s5_fill_owner, s5_word};
    answer_bytes = answer_start ? 8'hFF : s5_be;
    answer_data  = answer_start ? s5_buffer_data : s5_wdata;
    answer_flags = answer_start ? s5_buffer_mask : answer_flags_old | s5_be;
  end

  bank_line_ram #(.ROW_BITS(5), .READS(1)) answer_ram (
    .clk(clk_bank),
    .write(answer_write), .write_row(answer_row), .write_bytes(answer_bytes),
    .write_data(answer_data),
    .read_row(answer_read_row), .read_data(fill_held_data)
  );

  // only a store merges over the old flags, and its row is the fill owner's
  bank_row_ram #(.ROW_BITS(5), .WIDTH(8), .READS(2), .BLOCK(1'b0)) answer_flag_ram (
    .clk(clk_bank),
    .write(answer_write), .write_row(answer_row), .write_data(answer_flags),
    .read_row({{s5_fill_owner, s5_word}, answer_read_row}),
    .read_data({answer_flags_old, fill_held_mask})
  );

  always_comb begin
    for (int i = 0; i < 8; i++)
      fill_merged[8*i +: 8] = fill_held_mask[i] ? fill_held_data[8*i +: 8] : fill_raw[8*i +: 8];
  end

  assign message_take = running && message_ok
                        && !(s2b.kind == S2B_FILL_LINE && fill_line_pending)
                        && !(s2b.kind == S2B_FILL_LINE && line_blocked);
  assign s2b_ready    = message_take;

  // Every port is held until the reset sweep has ended, which keeps the sweep flag off the
  // path through the stage 1 grant.
  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank) hold <= '1;
    else          hold <= {NCORE{!running}};
  end

  // port b sequencer
  logic        pb_start, pb_busy;
  port_b_cmd_t pb_cmd, pb_op;
  logic [1:0]  pb_source_word;
  logic [1:0]  pb_source_word_next;
  logic        pb_source_next;
  logic [63:0] pb_fill_data, pb_buffer_data;
  logic [7:0]  pb_buffer_mask;
  logic        pb_buffer_used, pb_buffer_full;
  logic [3:0]  pb_entry_touched;
  logic        pb_evict_free;
  logic        pb_uncorrectable;
  logic        lru_update;

  bank_port_b port_b (
    .clk(clk_bank), .rst(rst_bank),
    .start(pb_start), .cmd(pb_cmd), .busy(pb_busy),
    .source_word(pb_source_word), .source_word_next(pb_source_word_next),
    .source_next(pb_source_next), .fill_data(pb_fill_data),
    .buffer_data(pb_buffer_data), .buffer_mask(pb_buffer_mask),
    .buffer_used(pb_buffer_used), .buffer_full(pb_buffer_full),
    .entry_touched(pb_entry_touched), .evict_free(pb_evict_free),
    .victim_load, .victim_index, .victim_word, .victim_data, .victim_valid, .victim_cycle, .victim_key,
    .victim_mask,
    .fill_done, .entry_done, .set_clean, .entry_absent, .done_index,
    .uncorrectable(pb_uncorrectable),
    .inject_arm, .inject_double(inject_sync[1]), .inject_bit(inject_sync[7:2]),
    .data_enable(pb_data_enable), .data_write(pb_data_write), .data_way(pb_way),
    .data_index(pb_index), .data_wdata(pb_wdata), .data_syndrome(pb_syndrome),
    .data_word(pb_word),
    .tag_enable(pb_tag_enable), .tag_write(pb_tag_write), .tag_set(pb_set),
    .tag_wdata(pb_tag_wdata), .tags(pb_tags),
    .next_data_write(pb_next_write), .next_data_way(pb_next_way),
    .next_data_index(pb_next_index), .next_tag_write(pb_next_tag_write),
    .next_tag_set(pb_next_set), .next_tag_wdata(pb_next_tags),
    .hit_update(lru_update), .hit_set(s5_key[7:0]), .hit_way(stage5.way),
    .hit_read_set(read_set)
  );

  assign lru_update = s5_load && stage5.hit && s5_answer;

  // The eviction buffer of an install is set when the victim is placed, and its dwords land
  // from the fill writes on, up to two cycles after the install ends. A load in stage 4 that
  // reads a dword not yet landed, including in the cycle of the placement, goes back to stage
  // 1 and is issued again at once. Its EVICT waits for the last dword.
  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank) begin
      victim_filling <= 1'b0;
      victim_loaded  <= '0;
    end else if (evict_set && pb_op.kind == PB_INSTALL) begin
      victim_filling <= 1'b1;
      victim_loaded  <= '0;
    end else if (victim_load) begin
      victim_loaded[victim_word] <= 1'b1;
      if ((victim_loaded | 4'(1 << victim_word)) == 4'hF) victim_filling <= 1'b0;
    end
  end

  always_ff @(posedge clk_bank) begin
    s5_evict_stale <= victim_cycle && pb_op.kind == PB_INSTALL && !(|read_match.evict)
                   || victim_filling && |read_match.evict && evict_index == victim_index
                      && !victim_loaded[read_word];
  end

  // sources of the dword that port b writes: the fill line or the scrub word, and the
  // closed entry of an installed line or the drained entry
  logic [NENTRY-1:0] pb_closed;

  // The entry merged by port B is found a cycle ahead, off the path into the encoder. A
  // line's closed entry stays until its install ends, and one that closes meanwhile is
  // merged from the next word on, its other words following by its own drain.
  logic [2:0] pb_entry, pb_entry_next;
  logic       pb_entry_valid, pb_entry_valid_next;

  always_comb begin
    pb_fill_data = fill_line_read;
    if (pb_op.kind == PB_SCRUB) pb_fill_data = scrub_data;
    for (int e = 0; e < NENTRY; e++)
      pb_closed[e] = wb_state[e] == CLOSED && wb_fill[e][pb_op.index];
    pb_entry_next       = pb_op.kind == PB_INSTALL ? index_of(pb_closed) : pb_op.index;
    pb_entry_valid_next = pb_op.kind == PB_INSTALL ? |pb_closed : pb_op.kind == PB_ENTRY;
  end

  always_ff @(posedge clk_bank) begin
    pb_entry       <= pb_entry_next;
    pb_entry_valid <= pb_entry_valid_next;
  end

  // Whether the merged dword is written, used and full is registered with its name, off the
  // path from those bits to the next name. The entry of a job is closed and does not change.
  logic pb_touched;

  always_ff @(posedge clk_bank) begin
    pb_entry_touched <= touched_read[2];
    pb_touched     <= pb_entry_valid_next && touched_read[2][pb_source_word_next];
    pb_buffer_used <= pb_entry_valid_next && touched_read[2][pb_source_word_next]
                   && |dword_read[2:1];
    pb_buffer_full <= pb_entry_valid_next && touched_read[2][pb_source_word_next] && dword_read[0];
  end

  // Port B reads them only in the states in which it names dwords, and its entry is then
  // closed.
`ifndef SYNTHESIS
  always @(posedge clk_bank)
    if (running && pb_source_next && pb_entry_valid && wb_state[pb_entry] == CLOSED
        && (pb_touched != wb_touched[pb_entry][pb_source_word]
            || pb_buffer_full != wb_dword_full[pb_entry][pb_source_word]
            || pb_buffer_used != (wb_words[pb_entry][{pb_source_word, 1'b0}]
                                  || wb_words[pb_entry][{pb_source_word, 1'b1}])))
      $error("bank: port b dword flags of entry %0d stale", pb_entry);
`endif

  always_comb begin
    pb_buffer_data = entry_read[2][63:0];
    pb_buffer_mask = pb_touched ? entry_read[2][71:64] : '0;
    pb_evict_free  = !evict_valid[pb_op.index];
  end

  // lines that have a fill in flight or sit in an eviction buffer, per entry
  logic [NENTRY-1:0] line_filling, line_evicting, line_installing;
  logic [NCORE-1:0]  shared_busy;

  logic [NCORE-1:0] filled;

  always_comb begin
    shared_busy = '0;
    for (int c = 0; c < NCORE; c++) filled[c] = miss_state[c] == MISS_FILLED;
    for (int e = 0; e < NENTRY; e++) begin
      victim_line[e]     = wb_state[e] != FREE && victim_seen[e];
      line_filling[e]    = |wb_fill[e] || (s5_book && s5_entry[e]);
      line_installing[e] = |(wb_fill[e] & filled);
      line_evicting[e]   = |wb_evict[e] || (victim_valid && victim_line[e]);
      if (e >= NCORE && wb_state[e] == CLOSED && wb_issued[e])
        shared_busy[wb_owner[e]] = 1'b1;
    end
  end

  // The victim line is compared with the entries a cycle ahead, off the path into the
  // match vectors. Port B holds the victim key from the first victim read until the
  // eviction buffer is set, and an entry that opens is compared with its new key.
  always_ff @(posedge clk_bank) begin
    for (int e = 0; e < NENTRY; e++) begin
      if (s5_accept && s5_open_new && s5_target == 3'(e)) victim_seen[e] <= s5_key == victim_key;
      else                                                victim_seen[e] <= wb_key[e] == victim_key;
    end
  end

  // port b work, in order: invalidate, install, injection, closed entries, flush, scrub
  logic              sweep_request, inject_request;
  dword_t            inject_dword;
  logic [6:0]        inject_bit;
  logic [NENTRY-1:0] entry_waiting;
  logic [NCORE-1:0]  install_ready;
  logic [2:0]        entry_pick, install_pick;
  logic [NENTRY-1:0] entry_first, entry_after;
  logic [NCORE-1:0]  install_first;
  key_t              entry_key, install_key, fill_key, out_entry_key, out_evict_key;
  logic              entry_full;
  port_b_cmd_t       next_cmd, queued_cmd, inject_cmd;
  logic              next_valid, cmd_valid, cmd_live, inject_now, flush_ready;

  // a flush sweep starts a set only with the flush buffer empty, so port b never waits
  // for the slot side
  assign flush_ready = flush_sweep && !evict_valid[FLUSH_CORE];

  // The next job is chosen a cycle ahead from registered state. It starts only if it is
  // still wanted in the cycle of the start, which also sees a fill booked in that cycle. A
  // victim is placed only while port B is busy, so the start does not look for one. The line
  // of an install or entry job is read by its queued index as it starts.
  always_comb begin
    // An install starts only with its core's eviction buffer empty, so that it never waits
    // in its decision for the slot side and holds back the installs behind it.
    for (int c = 0; c < NCORE; c++) install_ready[c] = miss_state[c] == MISS_FILLED && !evict_valid[c];
    for (int e = 0; e < NENTRY; e++) begin
      entry_waiting[e] = wb_state[e] == CLOSED && !wb_issued[e] && !wb_absent[e] && !wb_done[e]
                      && wb_fill[e] == '0 && wb_evict[e] == '0;
    end
    install_first = NCORE'(lowest(8'(install_ready)));
    entry_first   = rotation(entry_waiting, entry_after);
    install_pick  = index_of(8'(install_first));
    entry_pick    = index_of(entry_first);
    entry_full    = 1'b0;
    for (int e = 0; e < NENTRY; e++) entry_full |= entry_first[e] && wb_full[e];
  end

  always_comb begin
    next_valid = 1'b1;
    next_cmd   = '0;
    if (sweep_request) begin
      next_cmd.kind  = PB_SWEEP;
    end else if (|install_ready) begin
      next_cmd.kind  = PB_INSTALL;
      next_cmd.index = install_pick;
    end else if (inject_request) begin
      next_cmd.kind       = PB_INJECT;
      next_cmd.key        = inject_dword[22:4];
      next_cmd.word       = inject_dword[1:0];
      next_cmd.bit_index  = inject_bit;
    end else if (|entry_waiting) begin
      next_cmd.kind       = PB_ENTRY;
      next_cmd.index      = entry_pick;
      next_cmd.allocate   = entry_full;
    end else if (flush_ready) begin
      next_cmd.kind       = PB_FLUSH;
      next_cmd.index      = FLUSH_CORE;
      next_cmd.key        = {11'd0, flush_set};
    end else if (scrub_valid && !scrub_written) begin
      next_cmd.kind       = PB_SCRUB;
      next_cmd.key        = {11'd0, scrub_index[9:2]};
      next_cmd.word       = scrub_index[1:0];
      next_cmd.way        = scrub_way;
    end else begin
      next_valid = 1'b0;
    end
  end

  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank) cmd_valid <= 1'b0;
    else          cmd_valid <= next_valid;
  end

  always_ff @(posedge clk_bank) queued_cmd <= next_cmd;

  // an injection starts from its own registers without the wait, so that it lands
  // within a few cycles of the request
  always_comb begin
    inject_cmd           = '0;
    inject_cmd.kind      = PB_INJECT;
    inject_cmd.key       = inject_dword[22:4];
    inject_cmd.word      = inject_dword[1:0];
    inject_cmd.bit_index = inject_bit;
    case (queued_cmd.kind)
      PB_SWEEP:   cmd_live = sweep_request;
      PB_INSTALL: cmd_live = install_ready[queued_cmd.index];
      PB_INJECT:  cmd_live = inject_request;
      PB_ENTRY:   cmd_live = entry_waiting[queued_cmd.index] && !(s5_book && s5_entry[queued_cmd.index]);
      PB_FLUSH:   cmd_live = flush_ready && queued_cmd.key[7:0] == flush_set;
      default:    cmd_live = scrub_valid && !scrub_written;
    endcase
    cmd_live   = cmd_valid && cmd_live;
    inject_now = inject_request
              && !(cmd_valid && (queued_cmd.kind == PB_SWEEP && sweep_request
                                 || queued_cmd.kind == PB_INSTALL
                                    && install_ready[queued_cmd.index]));
    pb_cmd     = inject_now ? inject_cmd : queued_cmd;
    if (!inject_now && queued_cmd.kind == PB_INSTALL) pb_cmd.key = install_key;
    if (!inject_now && queued_cmd.kind == PB_ENTRY)   pb_cmd.key = entry_key;
    pb_start   = running && !pb_busy && (inject_now || cmd_live);
  end

`ifndef SYNTHESIS
  always @(posedge clk_bank)
    if (victim_valid && !pb_busy) $error("bank: victim placed while port b is idle");
`endif

  // Loaded in every idle cycle, not only at the start, which keeps the start off the enables.
  // Nothing reads it while port B is idle.
  always_ff @(posedge clk_bank) if (!pb_busy) pb_op <= pb_cmd;

  // closed entries take port B in rotation, so that no entry waits for more than the
  // seven others
  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank)
      entry_after <= '0;
    else if (pb_start && !inject_now && queued_cmd.kind == PB_ENTRY)
      entry_after <= after_entry(queued_cmd.index);
  end

  // drain scheduler: closes one entry a cycle, an entry open at the start of the cycle
  // whose line has no closed entry, which is no candidate, so that it blocks no other
  logic [NENTRY-1:0] close_want;
  logic [2:0]        close_pick;
  logic              close_valid;

  always_comb begin
    for (int e = 0; e < NENTRY; e++)
      close_want[e] = wb_state[e] == OPEN && !wb_sibling_valid[e]
                   && (wb_full[e] || wb_close_request[e] || flush_entries[e]
                       || (e < NCORE && refused[e])
                       || wb_idle[e] >= (wb_resident[e] ? 6'(IDLE_RESIDENT) : 6'(IDLE_ABSENT)));
    close_pick  = index_of(lowest(close_want));
    close_valid = |close_want;
  end

  // Fill requests have a channel of their own, written by stage 5 at the edge at which it
  // books the miss. A miss left unsent goes out later, lowest-numbered core first.
  logic [NCORE-1:0] fill_wanted;
  logic [2:0]       fill_pick;
  logic             fill_free, issue_fill, issue_booked;

  always_comb begin
    for (int c = 0; c < NCORE; c++)
      fill_wanted[c] = (miss_state[c] == MISS_BOOKED || miss_state[c] == MISS_ANSWERED)
                    && !miss_issued[c];
    fill_pick    = index_of(8'(lowest(8'(fill_wanted))));
    fill_free    = running && !rst_slot && fill_ready;
    issue_fill   = fill_free && |fill_wanted;
    issue_booked = fill_free && !issue_fill && s5_book;
  end

  always_comb begin
    fill_valid = running && !rst_slot && (|fill_wanted || s5_book);
    fill       = '0;
    if (|fill_wanted) begin
      fill.core  = fill_pick;
      fill.line  = {fill_key, bank_id};
      fill.dword = miss_word[fill_pick];
    end else begin
      fill.core  = s5_port;
      fill.line  = {s5_key, bank_id};
      fill.dword = s5_word;
    end
  end

  // other messages to the slot side: eviction, then urgent, then drain
  typedef enum logic [1:0] {
    OUT_IDLE,
    OUT_COPY,
    OUT_SEND
  } out_state_t;

  out_state_t        out_state;
  b2s_msg_t          out_msg;
  logic [255:0]      out_data;
  logic [31:0]       out_flags;
  logic              out_evict;
  logic [2:0]        out_index;
  logic [2:0]        out_word;
  logic [NEVICT-1:0] evict_ready;
  logic [NENTRY-1:0] drain_ready, drain_after, drain_choice;
  logic [2:0]        urgent_pick, evict_pick, drain_pick, urgent_entry;
  logic [2:0]        urgent_front [NCORE];
  logic [NCORE-1:0]  urgent_again;

  logic              out_free, issue_urgent, issue_evict, issue_drain;

  always_comb begin
    for (int c = 0; c < NEVICT; c++)
      evict_ready[c] = evict_valid[c] && !evict_issued[c]
                    && !(victim_filling && victim_index == 3'(c));
    for (int e = 0; e < NENTRY; e++)
      drain_ready[e] = wb_state[e] == CLOSED && wb_absent[e] && !wb_issued[e] && !wb_done[e]
                    && !line_filling[e] && !line_evicting[e]
                    && (e < NCORE || !shared_busy[wb_owner[e]]);
    urgent_pick  = index_of(8'(lowest(8'(urgent_pending))));
    urgent_entry = urgent_front[urgent_pick];
    evict_pick   = index_of(8'(lowest(8'(evict_ready))));
    drain_pick   = index_of(drain_choice);
    out_free     = out_state == OUT_IDLE && running && !rst_slot;
    issue_evict  = out_free && |evict_ready;
    issue_urgent = out_free && !issue_evict && |urgent_pending;
    issue_drain  = out_free && !issue_urgent && !issue_evict && |(drain_choice & drain_ready);
  end

  // Drains leave in the same rotation. The drain is chosen a cycle ahead and leaves only if
  // it is still ready, which keeps the victim and fill compares off the message register.
  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank) begin
      drain_after  <= '0;
      drain_choice <= '0;
    end else begin
      if (issue_drain) drain_after <= after_entry(drain_pick);
      drain_choice <= issue_drain ? '0 : rotation(drain_ready, drain_after);
    end
  end

  // A fill booked for the line of a drain that has not yet left withdraws the drain, which
  // is issued again after the install. The fill crossing is faster than the b2s crossing, so
  // the drain would otherwise reach the slot side behind a fill that the bank booked after it.
  logic drain_withdrawn;

  assign drain_withdrawn = s5_book && out_state != OUT_IDLE && !out_evict
                        && out_msg.kind == B2S_DRAIN && b2s.line[20:2] == s5_key
                        && !(out_state == OUT_SEND && b2s_ready);

  // A drain copy reads its entry on the block ram copy of port B, a cycle after it names the
  // row, and only when port B cannot merge in that cycle. An eviction copy shares the
  // eviction buffer's one read port with stage 4 and waits while stage 4 holds a load whose
  // line is in an eviction buffer, or in a cycle in which port B may place a victim.
  logic       evict_step, evict_needed, pb_source_claim, drain_read, drain_copied;
  logic [1:0] drain_word;

  assign evict_needed    = read_load && (|read_match.evict || victim_cycle);
  assign evict_step      = out_state == OUT_COPY && out_evict && !evict_needed;
  assign pb_source_claim = pb_source_next && pb_entry_valid_next;
  assign drain_read      = out_state == OUT_COPY && !out_evict && !out_word[2] && !pb_source_claim;

  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank)                         drain_copied <= 1'b0;
    else if (rst_slot || drain_withdrawn) drain_copied <= 1'b0;
    else                                  drain_copied <= drain_read;
  end

  always_ff @(posedge clk_bank) drain_word <= out_word[1:0];

  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank) begin
      out_state <= OUT_IDLE;
      out_msg   <= '0;
      out_evict <= 1'b0;
      out_index <= '0;
      out_word  <= '0;
      out_flags <= '0;
    end else if (rst_slot) begin
      out_state <= OUT_IDLE;
    end else begin
      case (out_state)
        OUT_IDLE: begin
          out_word  <= '0;
          out_flags <= '0;
          if (issue_urgent) begin
            out_msg        <= '0;
            out_msg.kind   <= B2S_URGENT;
            out_msg.core   <= wb_owner[urgent_entry];
            out_msg.entry  <= urgent_entry;
            out_msg.shared <= urgent_entry >= 3'(NCORE);
            out_evict      <= 1'b0;
            out_index      <= urgent_pick;
            out_state      <= OUT_SEND;
          end else if (issue_evict) begin
            out_msg       <= '0;
            out_msg.kind  <= B2S_EVICT;
            out_msg.core  <= evict_pick;
            out_evict     <= 1'b1;
            out_index     <= evict_pick;
            out_state     <= OUT_COPY;
          end else if (issue_drain) begin
            out_msg        <= '0;
            out_msg.kind   <= B2S_DRAIN;
            out_msg.core   <= wb_owner[drain_pick];
            out_msg.shared <= drain_pick >= 3'(NCORE);
            out_msg.entry  <= drain_pick;
            out_evict      <= 1'b0;
            out_index      <= drain_pick;
            out_state      <= OUT_COPY;
          end
        end
        OUT_COPY: begin
          if (evict_step || drain_read) out_word <= out_word + 3'd1;
          if (evict_step && out_word[1:0] == 2'd3) out_state <= OUT_SEND;
          if (drain_copied) begin
            for (int w = 0; w < 4; w++)
              if (drain_word == 2'(w))
                out_flags[8*w +: 8] <= touched_read[3][w] ? entry_read[2][71:64] : '0;
            if (drain_word == 2'd3) out_state <= OUT_SEND;
          end
        end
        default: if (b2s_ready) out_state <= OUT_IDLE;
      endcase
      if (drain_withdrawn) out_state <= OUT_IDLE;
    end
  end

  // The line and eviction mask are taken from the tables as the message leaves, since a
  // closed entry and an eviction buffer line do not change while their message is out. The
  // data and drain flags are copied a dword a cycle, and an urgent mark carries a zero mask
  // and stale data.
  logic [63:0] copy_data;
  logic [1:0]  copy_word;

  assign copy_data = drain_copied ? entry_read[2][63:0] : evict_line_read;
  assign copy_word = drain_copied ? drain_word : out_word[1:0];

  always_ff @(posedge clk_bank) begin
    for (int w = 0; w < 4; w++)
      if ((evict_step || drain_copied) && copy_word == 2'(w)) out_data[64*w +: 64] <= copy_data;
  end

  logic [31:0] out_mask;
  logic [7:0]  out_words;
  key_t        out_key;

  always_comb begin
    out_key   = out_evict ? out_evict_key : out_entry_key;
    out_mask  = out_flags;
    out_words = out_evict ? evict_words_read : '0;
    for (int w = 0; w < 8; w++) out_mask[4*w +: 4] |= {4{out_words[w]}};
    b2s      = out_msg;
    b2s.line = {out_key, bank_id};
    b2s.data = out_data;
    b2s.mask = out_mask;
  end

  assign b2s_valid = out_state == OUT_SEND && !rst_slot;

  // table changes of this cycle, for the match vectors in flight
  logic [NENTRY-1:0] retire_now;
  logic [NCORE-1:0]  free_miss_now;
  logic [NEVICT-1:0] free_evict_now;
  logic [7:0]        victim_words;

  always_comb begin
    retire_now     = '0;
    free_miss_now  = '0;
    free_evict_now = '0;
    if (entry_done) retire_now[done_index] = 1'b1;
    if (fill_done) begin
      free_miss_now[done_index] = 1'b1;
      for (int e = 0; e < NENTRY; e++)
        if (wb_done[e] && wb_fill[e][done_index]) retire_now[e] = 1'b1;
    end
    // A drain done in the cycle in which its line's install ends retires at once. Waiting
    // for the install would wait for ever, because that install is the one ending now.
    if (message_take && s2b.kind == S2B_DRAIN_DONE && wb_state[s2b.entry] == CLOSED
        && wb_issued[s2b.entry]
        && (!line_installing[s2b.entry] || (fill_done && wb_fill[s2b.entry][done_index])))
      retire_now[s2b.entry] = 1'b1;
    if (message_take && s2b.kind == S2B_EVICT_DONE && evict_valid[message_core])
      free_evict_now[message_core] = 1'b1;

    // a victim leaves out the words of its line's closed entry whose drain is issued
    victim_words = victim_mask;
    for (int e = 0; e < NENTRY; e++)
      if (wb_state[e] == CLOSED && wb_issued[e] && victim_line[e])
        victim_words &= ~wb_words[e];
    evict_set = victim_valid && victim_words != '0;

    change             = '0;
    change.open_valid  = s5_accept && s5_open_new;
    change.open_entry  = s5_target;
    change.open_key    = s5_key;
    change.entry_clear = retire_now;
    change.fill_valid  = s5_book;
    change.fill_core   = s5_port;
    change.fill_key    = s5_key;
    change.fill_clear  = free_miss_now;
    change.evict_valid = evict_set;
    change.evict_core  = done_index;
    change.evict_key   = victim_key;
    change.evict_clear = free_evict_now;
  end

  // A mark names the entry that blocks the refused store: its core's reserved entry, or the
  // closed entry of that entry's line, or the other shared entry of the same owner that
  // still holds their drain place. The mark is sent again whenever that entry retires or
  // another entry takes the owner's shared place, so that the marked place always holds
  // the entry that must drain next.
  // the two shared entries are the only candidates of both owner compares below
  logic shared_same_owner;

  assign shared_same_owner = wb_owner[NCORE] == wb_owner[NCORE + 1];

  always_comb begin
    for (int c = 0; c < NCORE; c++) begin
      logic [2:0] blocking, other;
      blocking = (wb_state[c] == OPEN && wb_sibling_valid[c]) ? wb_sibling[c] : 3'(c);
      other    = blocking == 3'(NCORE) ? 3'(NCORE + 1) : 3'(NCORE);
      urgent_front[c] = blocking;
      if (blocking >= 3'(NCORE) && wb_state[other] == CLOSED && wb_issued[other]
          && shared_same_owner)
        urgent_front[c] = other;
      urgent_again[c] = refused[c] && urgent_sent[c] != 3'(c)
                     && (retire_now[urgent_sent[c]]
                         || (issue_drain && drain_pick >= 3'(NCORE) && urgent_sent[c] >= 3'(NCORE)
                             && drain_pick != urgent_sent[c]
                             && shared_same_owner));
    end
  end

  // table state
  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank) begin
      for (int e = 0; e < NENTRY; e++) begin
        wb_state[e] <= FREE;
        wb_key[e]   <= '0;
        wb_owner[e] <= '0;
        wb_fill[e]  <= '0;
        wb_evict[e] <= '0;
        wb_sibling[e] <= '0;
      end
      wb_sibling_valid <= '0;
      wb_issued        <= '0;
      wb_absent        <= '0;
      wb_done          <= '0;
      wb_resident      <= '0;
      wb_close_request <= '0;
      for (int c = 0; c < NCORE; c++) begin
        miss_state[c]  <= MISS_FREE;
        miss_key[c]    <= '0;
        miss_word[c]   <= '0;
        miss_owner[c]  <= '0;
      end
      for (int c = 0; c < NEVICT; c++) evict_key[c] <= '0;
      miss_issued    <= '0;
      evict_valid    <= '0;
      evict_issued   <= '0;
      replay_valid   <= '0;
      replay_ready   <= '0;
      refused        <= '0;
      urgent_pending <= '0;
      for (int c = 0; c < NCORE; c++) urgent_sent[c] <= 3'(c);
      scrub_valid    <= 1'b0;
      scrub_written  <= 1'b0;
      scrub_way      <= '0;
      scrub_index    <= '0;
      sweep_request  <= 1'b0;
      inject_request <= 1'b0;
      inject_dword   <= '0;
      inject_bit     <= '0;
    end else begin
      // write buffer: store, then close, then retire
      for (int e = 0; e < NENTRY; e++) begin
        if (dbg_close_valid && dbg_close_entry == 3'(e)) wb_close_request[e] <= 1'b1;
        if (wb_state[e] != OPEN) wb_close_request[e] <= 1'b0;
      end

      if (s5_accept) begin
        if (s5_open_new) begin
          wb_state[s5_target]      <= OPEN;
          wb_key[s5_target]        <= s5_key;
          wb_owner[s5_target]      <= s5_port;
          wb_issued[s5_target]     <= 1'b0;
          wb_absent[s5_target]     <= 1'b0;
          wb_done[s5_target]       <= 1'b0;
          wb_resident[s5_target]   <= stage5.hit;
        end else begin
          wb_resident[s5_target] <= wb_resident[s5_target] | stage5.hit;
        end
      end

      if (close_valid) wb_state[close_pick] <= CLOSED;

      if (entry_absent) wb_absent[done_index] <= 1'b1;
      if (fill_done)
        for (int e = 0; e < NENTRY; e++)
          if (wb_fill[e][done_index]) wb_absent[e] <= 1'b0;
      if (message_take && s2b.kind == S2B_DRAIN_DONE && line_installing[s2b.entry])
        wb_done[s2b.entry] <= 1'b1;

      for (int e = 0; e < NENTRY; e++) begin
        if (retire_now[e]) begin
          wb_state[e]  <= FREE;
          wb_issued[e] <= 1'b0;
          wb_absent[e] <= 1'b0;
          wb_done[e]   <= 1'b0;
        end
      end

      // stores refused and dropped until the refused one returns
      if (s5_refuse) begin
        refused[s5_port]     <= 1'b1;
        if (!refused[s5_port] && wb_state[s5_port] != FREE) urgent_pending[s5_port] <= 1'b1;
      end else if (s5_store && refused[s5_port] && !s5_drop) begin
        refused[s5_port] <= 1'b0;
      end

      // miss table
      if (s5_book || s5_attach) begin
        miss_key[s5_port]  <= s5_key;
        miss_word[s5_port] <= s5_word;
      end
      if (s5_book) begin
        miss_state[s5_port]  <= MISS_BOOKED;
        miss_issued[s5_port] <= issue_booked;
      end
      if (s5_attach) begin
        miss_state[s5_port] <= MISS_ATTACHED;
        miss_owner[s5_port] <= s5_fill_owner;
      end
      if (message_take && s2b.kind == S2B_FILL_CRIT && fill_answer)
        miss_state[message_core] <= MISS_ANSWERED;
      if (message_ok && s2b.kind == S2B_FILL_LINE && fill_answer) begin
        if (fill_port == message_core) miss_state[message_core] <= MISS_ANSWERED;
        else                           miss_state[fill_port] <= MISS_FREE;
      end
      if (message_take && s2b.kind == S2B_FILL_LINE
          && miss_state[message_core] == MISS_ANSWERED) begin
        miss_state[message_core] <= MISS_FILLED;
      end
      for (int c = 0; c < NCORE; c++)
        if (free_miss_now[c]) miss_state[c] <= MISS_FREE;

      // Loads sent back to stage 1 wait for an install, or go again at once when their
      // eviction buffer dword had not landed. A load issued again in the cycle in which an
      // install ends is not released a second time.
      for (int c = 0; c < NCORE; c++)
        if (replay_valid[c] && |free_miss_now) replay_ready[c] <= 1'b1;
      if (replay_issue) begin
        replay_valid[replay_core] <= 1'b0;
        replay_ready[replay_core] <= 1'b0;
      end
      if (s5_replay) begin
        replay_valid[s5_port] <= 1'b1;
        replay_ready[s5_port] <= |free_miss_now || s5_evict_stale;
      end

      // eviction buffer
      if (evict_set) begin
        evict_valid[done_index]  <= 1'b1;
        evict_issued[done_index] <= 1'b0;
        evict_key[done_index]    <= victim_key;
      end
      for (int c = 0; c < NEVICT; c++)
        if (free_evict_now[c]) evict_valid[c] <= 1'b0;

      // lines shared with the tables, set when either side is made
      for (int e = 0; e < NENTRY; e++) begin
        for (int c = 0; c < NCORE; c++)
          if (free_miss_now[c]) wb_fill[e][c] <= 1'b0;
        for (int c = 0; c < NEVICT; c++)
          if (free_evict_now[c]) wb_evict[e][c] <= 1'b0;
        if (s5_book)                   wb_fill[e][s5_port]     <= s5_entry[e];
        if (evict_set)                 wb_evict[e][done_index] <= victim_line[e];
        if (retire_now[wb_sibling[e]]) wb_sibling_valid[e]     <= 1'b0;
      end
      if (s5_accept && s5_open_new) begin
        wb_fill[s5_target]          <= s5_fill & ~free_miss_now;
        wb_evict[s5_target]         <= s5_evict & ~free_evict_now;
        if (evict_set && victim_key == s5_key) wb_evict[s5_target][done_index] <= 1'b1;
        wb_sibling_valid[s5_target] <= |(s5_entry & ~retire_now);
        wb_sibling[s5_target]       <= index_of(s5_entry & ~retire_now);
      end

      // messages issued, all issued again after a reset of the slot side
      if (issue_fill)   miss_issued[fill_pick] <= 1'b1;
      if (issue_urgent) begin
        urgent_pending[urgent_pick] <= 1'b0;
        urgent_sent[urgent_pick]    <= urgent_entry;
      end
      for (int c = 0; c < NCORE; c++) if (urgent_again[c]) urgent_pending[c] <= 1'b1;
      if (issue_evict)  evict_issued[evict_pick] <= 1'b1;
      if (issue_drain)  wb_issued[drain_pick] <= 1'b1;
      if (drain_withdrawn) wb_issued[out_index] <= 1'b0;
      if (rst_slot) begin
        miss_issued  <= '0;
        evict_issued <= '0;
        for (int e = 0; e < NENTRY; e++)
          if (!retire_now[e] && !wb_done[e]) wb_issued[e] <= 1'b0;
      end

      // scrub of a word corrected by a load, dropped when port b writes the word
      if (pb_start && pb_cmd.kind == PB_SCRUB) scrub_valid <= 1'b0;
      if (scrub_valid && pb_write && pb_way == scrub_way && pb_index == scrub_index)
        scrub_written <= 1'b1;
      if (scrub_valid && scrub_written) scrub_valid <= 1'b0;
      if (s5_load && s5_answer && stage5.hit && s5_corrected && !scrub_valid) begin
        scrub_valid   <= 1'b1;
        scrub_way     <= stage5.way;
        scrub_index   <= {s5_key[7:0], s5_word};
        scrub_written <= pb_write && pb_way == stage5.way && pb_index == {s5_key[7:0], s5_word};
      end

      // invalidate and test injection requests
      if ((cc_invalidate && !cc_flush) || (invalidate_after && !flush_active)) sweep_request <= 1'b1;
      if (pb_start && pb_cmd.kind == PB_SWEEP) sweep_request <= 1'b0;
      if (dbg_inject_valid) begin
        inject_request <= 1'b1;
        inject_dword   <= dbg_inject_dword;
        inject_bit     <= dbg_inject_bit;
      end
      if (pb_start && pb_cmd.kind == PB_INJECT) inject_request <= 1'b0;
    end
  end

  // Idle counts and dword flags of the entries, without reset. An entry opens only by a
  // stage 5 accept, which clears them, and they are read only while it is open or closed.
  always_ff @(posedge clk_bank) begin
    for (int e = 0; e < NENTRY; e++)
      if (wb_state[e] == OPEN && wb_idle[e] != '1) wb_idle[e] <= wb_idle[e] + 6'd1;
    if (s5_accept) begin
      wb_idle[s5_target] <= '0;
      if (s5_open_new) begin
        wb_touched[s5_target]    <= '0;
        wb_dword_full[s5_target] <= '0;
        wb_words[s5_target]      <= '0;
      end
      for (int w = 0; w < 4; w++) begin
        if (s5_word == 2'(w)) begin
          wb_touched[s5_target][w]    <= 1'b1;
          wb_dword_full[s5_target][w] <= &s5_row_flags;
          wb_words[s5_target][2*w]    <= (s5_open_new ? 1'b0 : wb_words[s5_target][2*w])
                                         || |s5_be[3:0];
          wb_words[s5_target][2*w+1]  <= (s5_open_new ? 1'b0 : wb_words[s5_target][2*w+1])
                                         || |s5_be[7:4];
        end
      end
    end
  end

  // data of the tables, without reset
  always_ff @(posedge clk_bank) begin
    if (s5_load && s5_answer && stage5.hit && s5_corrected && !scrub_valid)
      scrub_data <= s5_array;
  end

  // port b names its next row a cycle ahead, and a drain copy takes the cycles it leaves
  logic [4:0] shared_row;

  assign shared_row = pb_source_claim ? {pb_entry_next, pb_source_word_next}
                                      : {out_index, out_word[1:0]};

  bank_row_ram #(.ROW_BITS(5), .WIDTH(72), .READS(3), .BLOCK(1'b1)) entry_ram (
    .clk(clk_bank),
    .write(s5_accept), .write_row({s5_target, s5_word}), .write_data({s5_row_flags, s5_row_data}),
    .read_row({shared_row, {second_next, early_word}, {first_next, early_word}}),
    .read_data(entry_read)
  );

  // The dword flags of an entry read by one index come from lut ram copies. A copy of the
  // written dwords of each entry is kept per read, and the halves and fullness of a dword
  // are kept by row, where only a written dword's row is read.
  logic [3:0]      touched_write;

  assign touched_write = (s5_open_new ? 4'd0 : wb_touched[s5_target]) | 4'(1 << s5_word);

  bank_row_ram #(.ROW_BITS(3), .WIDTH(4), .READS(4), .BLOCK(1'b0)) touched_ram (
    .clk(clk_bank),
    .write(s5_accept), .write_row(s5_target), .write_data(touched_write),
    .read_row({out_index, pb_entry_next, second_next, first_next}), .read_data(touched_read)
  );

  bank_row_ram #(.ROW_BITS(5), .WIDTH(3), .READS(1), .BLOCK(1'b0)) dword_ram (
    .clk(clk_bank),
    .write(s5_accept), .write_row({s5_target, s5_word}),
    .write_data({|s5_row_flags[7:4], |s5_row_flags[3:0], &s5_row_flags}),
    .read_row({pb_entry_next, pb_source_word_next}), .read_data(dword_read)
  );

  // keys read by one index come from lut ram copies, the flip-flops serve the compares
  bank_row_ram #(.ROW_BITS(3), .WIDTH(19), .READS(2), .BLOCK(1'b0)) entry_key_ram (
    .clk(clk_bank),
    .write(s5_accept && s5_open_new), .write_row(s5_target), .write_data(s5_key),
    .read_row({queued_cmd.index, out_index}), .read_data({entry_key, out_entry_key})
  );

  bank_row_ram #(.ROW_BITS(3), .WIDTH(19), .READS(2), .BLOCK(1'b0)) miss_key_ram (
    .clk(clk_bank),
    .write(s5_book || s5_attach), .write_row(s5_port), .write_data(s5_key),
    .read_row({queued_cmd.index, fill_pick}), .read_data({install_key, fill_key})
  );

  bank_row_ram #(.ROW_BITS(3), .WIDTH(8), .READS(1), .BLOCK(1'b0)) evict_words_ram (
    .clk(clk_bank),
    .write(evict_set), .write_row(done_index), .write_data(victim_words),
    .read_row(out_index), .read_data(evict_words_read)
  );

  // the refused sequence number and the replayed dword are read by one port index each
  bank_row_ram #(.ROW_BITS(3), .WIDTH(SEQ_W), .READS(1), .BLOCK(1'b0)) refused_seq_ram (
    .clk(clk_bank),
    .write(s5_refuse), .write_row(s5_port), .write_data(s5_op.seq),
    .read_row(read_port), .read_data(refused_seq)
  );

  bank_row_ram #(.ROW_BITS(3), .WIDTH($bits(dword_t)), .READS(1), .BLOCK(1'b0)) replay_ram (
    .clk(clk_bank),
    .write(s5_replay), .write_row(s5_port), .write_data(s5_op.dword),
    .read_row(replay_core), .read_data(replay_dword)
  );

  bank_row_ram #(.ROW_BITS(3), .WIDTH(19), .READS(1), .BLOCK(1'b0)) evict_key_ram (
    .clk(clk_bank),
    .write(evict_set), .write_row(done_index), .write_data(victim_key),
    .read_row(out_index), .read_data(out_evict_key)
  );

  bank_line_ram #(.ROW_BITS(5), .READS(1)) evict_ram (
    .clk(clk_bank),
    .write(victim_load), .write_row({victim_index, victim_word}), .write_bytes(8'hFF),
    .write_data(victim_data),
    .read_row(evict_step ? {out_index, out_word[1:0]} : {evict_index, read_word}),
    .read_data(evict_line_read)
  );

  // A fill line is written into block ram a dword a cycle, the first when it is taken and the
  // others from a shift register, and no other line is taken meanwhile. Port B reads the line
  // a cycle after it names the dword, and a second copy serves the lookups. The shift register
  // and the write row and data follow the pending flag, not the take, which keeps the take
  // decision off their enables and selects: a line is never taken while one is pending.
  logic [2:0]   fill_line_core, early_owner;
  logic [1:0]   fill_line_word;
  logic [191:0] fill_line_rest;
  logic         early_fill_read;

  assign fill_line_write = message_take && s2b.kind == S2B_FILL_LINE && |(head_core & answered);

  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank)               fill_line_word <= '0;
    else if (fill_line_write)   fill_line_word <= 2'd1;
    else if (fill_line_pending) fill_line_word <= fill_line_word + 2'd1;
  end

  assign fill_line_pending = fill_line_word != '0;

  always_ff @(posedge clk_bank) begin
    if (!fill_line_pending) begin
      fill_line_rest <= head_line[255:64];
      fill_line_core <= message_core;
    end else begin
      fill_line_rest[127:0] <= fill_line_rest[191:64];
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk_bank)
    if (fill_line_write && fill_line_pending) $error("bank: fill line taken while one is pending");
`endif

  bank_row_ram #(.ROW_BITS(5), .WIDTH(64), .READS(2), .BLOCK(1'b1)) fill_ram (
    .clk(clk_bank),
    .write(fill_line_write || fill_line_pending),
    .write_row(fill_line_pending ? {fill_line_core, fill_line_word} : {message_core, 2'd0}),
    .write_data(fill_line_pending ? fill_line_rest[63:0] : head_line[63:0]),
    .read_row({{early_owner, early_word}, {pb_op.index, pb_source_word_next}}),
    .read_data({fill_lookup_read, fill_line_read})
  );

  // A load of a line taken but not yet installed reads the owner's line in stage 3, and
  // stage 5 answers from it. The read counts only if the line was taken before it and no
  // dword of that line is written at the read edge, because a block ram read of the row
  // being written is undefined. Otherwise the load goes back to stage 1 to wait for the
  // install.
  logic [NCORE-1:0] fill_writing;

  always_comb begin
    for (int c = 0; c < NCORE; c++) fill_writing[c] = fill_line_pending && fill_line_core == 3'(c);
    early_owner     = index_of(8'(early_fill));
    early_fill_read = |(early_fill & filled & ~fill_writing);
  end

  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank) begin
      fill_read_valid <= 1'b0;
      s5_fill_read    <= 1'b0;
    end else begin
      fill_read_valid <= early_fill_read;
      s5_fill_read    <= fill_read_valid;
    end
  end

  // responses, stage 6
  logic [NCORE-1:0] rsp_valid_next;
  bank_rsp_t        lookup_rsp, fill_rsp;
  logic [NCORE-1:0] lookup_for, skid_valid;
  logic [$bits(bank_rsp_kind_t)+SEQ_W-1:0] skid_answer [NCORE];

  always_comb begin
    lookup_rsp       = '0;
    lookup_rsp.seq   = s5_op.seq;
    lookup_rsp.rdata = s5_data;
    lookup_rsp.error = s5_error;
    if (s5_answer)      lookup_rsp.kind = RSP_LOAD;
    else if (s5_accept) lookup_rsp.kind = RSP_ACCEPT;
    else                lookup_rsp.kind = RSP_REFUSE;
    fill_rsp       = '0;
    fill_rsp.kind  = RSP_LOAD;
    fill_rsp.rdata = fill_merged;
    for (int p = 0; p < NCORE; p++) begin
      lookup_for[p]     = (s5_answer || s5_accept || s5_refuse) && s5_port_hot[p];
      rsp_valid_next[p] = lookup_for[p] || answer_for[p] || skid_valid[p];
    end
  end

  // A fill answer never waits. A store answer of stage 5 that meets it goes to the port's
  // skid register and leaves a cycle later, and the port's later stage 5 answers follow
  // through the skid until a cycle without one. A load of the port cannot meet its own
  // fill answer, because a port has one load in flight.
  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank) begin
      rsp_valid  <= '0;
      skid_valid <= '0;
    end else begin
      rsp_valid <= rsp_valid_next;
      for (int p = 0; p < NCORE; p++)
        skid_valid[p] <= lookup_for[p] && (answer_for[p] || skid_valid[p]);
    end
  end

  always_ff @(posedge clk_bank) begin
    for (int p = 0; p < NCORE; p++) begin
      if (answer_for[p])      rsp[p] <= fill_rsp;
      else if (skid_valid[p]) rsp[p] <= bank_rsp_t'({skid_answer[p], 64'd0, 1'b0});
      else if (lookup_for[p]) rsp[p] <= lookup_rsp;
      if (lookup_for[p]) skid_answer[p] <= {lookup_rsp.kind, lookup_rsp.seq};
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk_bank)
    for (int p = 0; p < NCORE; p++)
      if (lookup_for[p] && (answer_for[p] || skid_valid[p]) && s5_answer)
        $error("bank: a load answer of port %0d met its fill answer or skid", p);
`endif

  // start after the reset sweep of the tags
  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank)      running <= 1'b0;
    else if (!pb_busy) running <= 1'b1;
  end

  // cache control: invalidate through the sweep, flush by closing every entry present

  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank) begin
      flush_active     <= 1'b0;
      invalidate_after <= 1'b0;
      command_active   <= 1'b0;
      flush_entries    <= '0;
      flush_armed      <= 1'b0;
      flush_sweep      <= 1'b0;
      flush_set        <= '0;
      cc_done_toggle   <= 1'b0;
    end else begin
      if (cc_flush || cc_invalidate) command_active <= 1'b1;

      // the entries present at the start drain first, so that those of resident lines are
      // merged into the array before the sweep writes their lines back
      if (cc_flush) begin
        flush_active <= 1'b1;
        flush_armed  <= 1'b1;
        flush_sweep  <= 1'b0;
        for (int e = 0; e < NENTRY; e++) flush_entries[e] <= wb_state[e] != FREE;
      end else if (flush_armed && flush_entries == '0) begin
        flush_armed <= 1'b0;
        flush_sweep <= 1'b1;
        flush_set   <= '0;
      end else if (set_clean) begin
        flush_set <= flush_set + 8'd1;
        if (flush_set == 8'hFF) flush_sweep <= 1'b0;
      end
      if (cc_flush && cc_invalidate) invalidate_after <= 1'b1;
      if (invalidate_after && !flush_active) invalidate_after <= 1'b0;
      for (int e = 0; e < NENTRY; e++) if (retire_now[e]) flush_entries[e] <= 1'b0;
      if (flush_active && !cc_flush && !flush_armed && !flush_sweep && !evict_valid[FLUSH_CORE])
        flush_active <= 1'b0;
      if (command_active && !flush_active && !invalidate_after && !sweep_request && !pb_busy
          && !cc_flush && !cc_invalidate) begin
        command_active <= 1'b0;
        cc_done_toggle <= ~cc_done_toggle;
      end
    end
  end

  // ecc counters, saturating, and write-buffer occupancy, gray coded for clk_core. The counts
  // of a cycle are added a cycle late, off the stage 5 decode, and the gray copies take the
  // sum, so they change at the same edge as they would without the delay.
  logic [15:0] corrected_count, uncorrectable_count, corrected_next, uncorrectable_next;
  logic [3:0]  occupancy;
  logic        count_corrected;
  logic [1:0]  count_uncorrectable;

  function automatic logic [15:0] to_gray(input logic [15:0] b);
    return b ^ (b >> 1);
  endfunction

  always_comb begin
    occupancy = '0;
    for (int e = 0; e < NENTRY; e++) occupancy += 4'(wb_state[e] != FREE);
    corrected_next     = count_corrected && corrected_count != '1 ? corrected_count + 16'd1
                       : corrected_count;
    uncorrectable_next = count_uncorrectable == '0 ? uncorrectable_count
                       : uncorrectable_count > 16'hFFFD ? 16'hFFFF
                       : uncorrectable_count + 16'(count_uncorrectable);
  end

  always_ff @(posedge clk_bank or posedge rst_bank) begin
    if (rst_bank) begin
      count_corrected       <= 1'b0;
      count_uncorrectable   <= '0;
      corrected_count       <= '0;
      uncorrectable_count   <= '0;
      cc_corrected_gray     <= '0;
      cc_uncorrectable_gray <= '0;
      cc_occupancy_gray     <= '0;
    end else begin
      count_corrected       <= s5_load && stage5.hit && s5_corrected;
      count_uncorrectable   <= 2'(s5_load && stage5.hit && s5_uncorrectable) + 2'(pb_uncorrectable);
      corrected_count       <= corrected_next;
      uncorrectable_count   <= uncorrectable_next;
      cc_corrected_gray     <= to_gray(corrected_next);
      cc_uncorrectable_gray <= to_gray(uncorrectable_next);
      cc_occupancy_gray     <= 4'(to_gray(16'(occupancy)));
    end
  end

  // fields that the bank carries but does not read
  logic unused_fields;

  assign unused_fields = ^{s2b.shared, read_match.fill, s5_op.replay, pb_op.allocate,
                           pb_op.way, pb_op.word, pb_op.bit_index, pb_op.key,
                           inject_dword[3:2]};

  // test observation of the array ports
  assign dbg_lookup_valid = array_read;
  assign dbg_lookup_index = array_index;
  assign dbg_port_b_write = pb_write;
  assign dbg_port_b_index = pb_index;

endmodule
