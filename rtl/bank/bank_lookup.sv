module bank_lookup
  import ctrl_pkg::*;
  import bank_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // stage 1 winner
  input  logic                   issue_valid,
  input  lookup_t                issue,

  // table matches of the stage 2 line, and the stage 5 changes that update them
  input  match_t                 table_match,
  input  table_change_t          change,
  input  key_t                   victim_key,
  input  logic                   squash,
  input  logic [2:0]             squash_port,

  // entry bytes of the stage 4 dword, open entry over closed entry, named in stage 3
  output logic [NENTRY-1:0]      early_entry,
  output logic [1:0]             early_word,
  output logic [NCORE-1:0]       early_fill,
  output key_t                   read_key,
  output logic [1:0]             read_word,
  output match_t                 read_match,
  output logic                   read_load,
  output logic [2:0]             read_port,
  output logic [SEQ_W-1:0]       read_seq,
  output logic [7:0]             read_set,
  input  logic [63:0]            buffer_data,
  input  logic [7:0]             buffer_mask,
  input  logic [7:0]             buffer_open,
  input  logic [63:0]            evict_data,
  input  store_merge_t           merge,

  // port b writes of this cycle
  input  logic                   port_b_data_write,
  input  logic [1:0]             port_b_way,
  input  logic [9:0]             port_b_index,
  input  logic [71:0]            port_b_data,
  input  logic [7:0]             port_b_syndrome,
  input  logic                   port_b_tag_write,
  input  logic [7:0]             port_b_set,
  input  tag_set_t               port_b_tags,
  input  logic                   port_b_next_data_write,
  input  logic [1:0]             port_b_next_way,
  input  logic [9:0]             port_b_next_index,
  input  logic                   port_b_next_tag_write,
  input  logic [7:0]             port_b_next_set,
  input  tag_set_t               port_b_next_tags,
  input  logic [NWAY-1:0][71:0]  array_word,
  input  tag_set_t               array_tags,
  output logic [9:0]             array_index,
  output logic                   array_read,

  output key_t                   stage2_key,
  output logic                   stage5_valid,
  output stage5_t                stage5
);

  typedef struct packed {
    lookup_t op;
  } stage2_t;

  typedef struct packed {
    lookup_t               op;
    match_t                match;
    logic                  bypass_tags;
    logic                  bypass_data;
    logic [1:0]            bypass_way;
    logic [71:0]           bypass_word;
    tag_set_t              bypassed_tags;
  } stage3_t;

  typedef struct packed {
    lookup_t               op;
    match_t                match;
    logic [NWAY-1:0]       hit;
    logic [NWAY-1:0][71:0] word;
    logic                  write_live;
    logic [1:0]            write_way;
    logic                  bypass_data;
    logic [1:0]            bypass_way;
    logic [71:0]           bypass_word;
  } stage4_t;

  stage2_t s2;
  stage3_t s3;
  stage4_t s4;
  logic    s2_valid, s3_valid, s4_valid;

  // The key compares of a match vector update are made a cycle ahead: same_line says whether
  // the lookup's line equals that of the stage 5 lookup (opens and fills), same_victim
  // whether it equals port B's victim line (evictions).
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic match_t updated(input match_t m, input logic same_line,
                                     input logic same_victim, input table_change_t c);
    match_t            u;
    logic [NENTRY-1:0] entry;
    logic [NCORE-1:0]  fills;
    logic [NEVICT-1:0] evicts;
    entry = m.entry & ~c.entry_clear;
    fills  = m.fill & ~c.fill_clear;
    evicts = m.evict & ~c.evict_clear;
    for (int e = 0; e < NENTRY; e++)
      if (c.open_valid && c.open_entry == 3'(e)) entry[e] = same_line;
    for (int k = 0; k < NCORE; k++)
      if (c.fill_valid && c.fill_core == 3'(k)) fills[k] = same_line;
    for (int k = 0; k < NEVICT; k++)
      if (c.evict_valid && c.evict_core == 3'(k)) evicts[k] = same_victim;
    u.entry = entry;
    u.fill  = fills;
    u.evict = evicts;
    return u;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  typedef struct packed {
    logic       store;
    logic [2:0] port;
  } squash_key_t;

  function automatic logic squashed(input logic valid, input squash_key_t op);
    return valid && squash && op.store && op.port == squash_port;
  endfunction

  // stage 2: array read on port a, buffer compare
  assign array_index = {s2.op.dword[11:4], s2.op.dword[1:0]};
  assign array_read  = s2_valid;
  assign stage2_key  = s2.op.dword[22:4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) s2_valid <= 1'b0;
    else     s2_valid <= issue_valid && !squashed(issue_valid, {issue.store, issue.port});
  end

  always_ff @(posedge clk) s2.op <= issue;

  // Compares for the match vector updates, a cycle ahead. The lookup that reaches stage 5
  // next is the one now in stage 4, and each other lookup moves up one stage, because the
  // pipeline never stalls. Port B holds its victim key for several cycles before it places
  // the victim, so the key seen a cycle early is the one placed.
  logic line_2, line_3, line_4, victim_2, victim_3, victim_4;

  always_ff @(posedge clk) begin
    line_2   <= issue.dword[22:4] == s4.op.dword[22:4];
    line_3   <= s2.op.dword[22:4] == s4.op.dword[22:4];
    line_4   <= s3.op.dword[22:4] == s4.op.dword[22:4];
    victim_2 <= issue.dword[22:4] == victim_key;
    victim_3 <= s2.op.dword[22:4] == victim_key;
    victim_4 <= s3.op.dword[22:4] == victim_key;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
      if ((change.open_valid || change.fill_valid)
          && (line_2 != (stage2_key == change.open_key) || line_3 != (s3.op.dword[22:4] == change.open_key)
              || line_4 != (read_key == change.open_key)))
        $error("lookup: line compare made a cycle ahead is stale");
      if (change.evict_valid
          && (victim_2 != (stage2_key == change.evict_key) || victim_3 != (s3.op.dword[22:4] == change.evict_key)
              || victim_4 != (read_key == change.evict_key)))
        $error("lookup: victim compare made a cycle ahead is stale");
    end
`endif

  // stage 3: tag compare, a port b write in the cycle of the read is bypassed

  always_ff @(posedge clk or posedge rst) begin
    if (rst) s3_valid <= 1'b0;
    else     s3_valid <= s2_valid && !squashed(s2_valid, {s2.op.store, s2.op.port});
  end

  always_ff @(posedge clk) begin
    s3.op            <= s2.op;
    s3.match         <= updated(table_match, line_2, victim_2, change);
    s3.bypass_tags   <= port_b_tag_write && port_b_set == s2.op.dword[11:4];
    s3.bypassed_tags <= port_b_tags;
    s3.bypass_data   <= port_b_data_write && port_b_index == array_index;
    s3.bypass_way    <= port_b_way;
    s3.bypass_word   <= port_b_data;
  end

  function automatic logic tag_hit(input tag_t tag, input logic [10:0] line_tag);
    return tag.valid && tag.tag == line_tag;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) s4_valid <= 1'b0;
    else     s4_valid <= s3_valid && !squashed(s3_valid, {s3.op.store, s3.op.port});
  end

  // Port B writes a given word at most once in five cycles, so one bypass word carried
  // with the lookup covers stages 2 to 4, and it is applied after the way select.
  logic [9:0] s3_index;
  logic       s3_data_written, s3_tags_written;

  assign s3_index        = {s3.op.dword[11:4], s3.op.dword[1:0]};
  assign s3_data_written = port_b_data_write && port_b_index == s3_index;
  assign s3_tags_written = port_b_tag_write && port_b_set == s3.op.dword[11:4];

  logic s4_tags_written;

  assign s4_tags_written = port_b_next_tag_write && port_b_next_set == s3.op.dword[11:4];

  logic [NWAY-1:0]       s3_hit;
  tag_set_t              s3_bypassed;

  assign s3_bypassed = s3.bypassed_tags;

  always_comb begin
    for (int w = 0; w < NWAY; w++) begin
      if (s3_tags_written)     s3_hit[w] = tag_hit(port_b_tags[w], s3.op.dword[22:12]);
      else if (s3.bypass_tags) s3_hit[w] = tag_hit(s3_bypassed[w], s3.op.dword[22:12]);
      else                     s3_hit[w] = tag_hit(array_tags[w], s3.op.dword[22:12]);
    end
  end

  // Port B's writes of the stage 4 cycle are issued in the stage 3 cycle, so their compares
  // are made here and stage 4 starts from registers.
  logic [NWAY-1:0] s4_next_hit;

  always_comb begin
    for (int w = 0; w < NWAY; w++)
      s4_next_hit[w] = tag_hit(port_b_next_tags[w], s3.op.dword[22:12]);
  end

  always_ff @(posedge clk) begin
    s4.op    <= s3.op;
    s4.match <= updated(s3.match, line_3, victim_3, change);
    s4.word  <= array_word;
    s4.hit   <= s4_tags_written ? s4_next_hit : s3_hit;
    s4.write_live <= port_b_next_data_write && port_b_next_index == s3_index;
    s4.write_way  <= port_b_next_way;
    if (s3_data_written) begin
      s4.bypass_data <= 1'b1;
      s4.bypass_way  <= port_b_way;
      s4.bypass_word <= port_b_data;
    end else begin
      s4.bypass_data <= s3.bypass_data;
      s4.bypass_way  <= s3.bypass_way;
      s4.bypass_word <= s3.bypass_word;
    end
  end

  // stage 4: way select, syndrome, buffer read. The syndrome is taken after the
  // select, and the correction moves to stage 5, because the array output is
  // not registered and leaves no time for both in stage 3.
  logic [71:0] hit_word;
  logic [1:0]  hit_way;
  logic        live_hit;
  logic [63:0] merged_data;
  logic [7:0]  merged_mask;

  logic [NWAY-1:0]       s4_hit;
  logic [NWAY-1:0][71:0] s4_word;
  logic [63:0]           merge_data;
  logic [7:0]            merge_be;

  assign s4_word    = s4.word;
  assign merge_data = merge.data;
  assign merge_be   = merge.be;

  assign s4_hit = s4.hit;

  always_comb begin
    hit_word = '0;
    hit_way  = '0;
    for (int w = 0; w < NWAY; w++) begin
      if (s4_hit[w]) begin
        hit_word |= s4_word[w];
        hit_way  |= 2'(w);
      end
    end
    if (s4.bypass_data && s4_hit[s4.bypass_way]) hit_word = s4.bypass_word;
    live_hit = s4.write_live && s4_hit[s4.write_way];
  end

  assign early_entry = s3.match.entry;
  assign early_word  = s3.op.dword[1:0];
  assign early_fill  = s3.match.fill;
  assign read_key    = s4.op.dword[22:4];
  assign read_word  = s4.op.dword[1:0];
  assign read_match = s4.match;
  assign read_load  = s4_valid && !s4.op.store;
  assign read_port  = s4.op.port;
  assign read_seq   = s4.op.seq;
  assign read_set   = s4.op.dword[11:4];

  // A store merged in this cycle reaches the stage 5 copy of its dword, and its entry is
  // then the line's open one. Its line is that of stage 5, so the compare made a cycle
  // ahead for the vector update serves.
  logic [7:0] merged_open;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (merge.valid && line_4 != (merge.key == read_key))
      $error("lookup: line compare of the merged store is stale");
`endif

  always_comb begin
    merged_data = buffer_data;
    merged_mask = buffer_mask;
    merged_open = buffer_open;
    if (merge.valid && line_4 && merge.word == read_word) begin
      for (int i = 0; i < 8; i++) begin
        if (merge_be[i]) merged_data[8*i +: 8] = merge_data[8*i +: 8];
      end
      merged_mask |= merge_be;
      merged_open  = merge.flags;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) stage5_valid <= 1'b0;
    else     stage5_valid <= s4_valid && !squashed(s4_valid, {s4.op.store, s4.op.port});
  end

  always_ff @(posedge clk) begin
    stage5.op            <= s4.op;
    stage5.match         <= updated(s4.match, line_4, victim_4, change);
    stage5.hit           <= |s4_hit;
    stage5.way           <= hit_way;
    // a lookup without a hit carries the eviction buffer or fill line word instead
    // A write of port B that lands in this cycle gives its data bits and its syndrome from
    // port B's registers, so the encoder of that write is not in front of this syndrome.
    stage5.array_data    <= !(|s4_hit) ? evict_data : live_hit ? port_b_data[63:0] : hit_word[63:0];
    stage5.syndrome      <= !(|s4_hit) ? 8'h00 : live_hit ? port_b_syndrome : ecc_syndrome(hit_word);
    stage5.buffer_data   <= merged_data;
    stage5.buffer_mask   <= merged_mask;
    stage5.open_mask     <= merged_open;
  end

endmodule
