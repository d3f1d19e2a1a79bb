module bank_port_b
  import ctrl_pkg::*;
  import bank_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // one operation at a time
  input  logic                 start,
  input  port_b_cmd_t          cmd,
  output logic                 busy,

  // bytes merged into the dword being written
  output logic [1:0]           source_word,
  output logic [1:0]           source_word_next,
  output logic                 source_next,
  input  logic [63:0]          fill_data,
  input  logic [63:0]          buffer_data,
  input  logic [7:0]           buffer_mask,
  input  logic                 buffer_used,
  input  logic                 buffer_full,
  input  logic [3:0]           entry_touched,
  input  logic                 evict_free,

  // results
  output logic                 victim_load,
  output logic [2:0]           victim_index,
  output logic [1:0]           victim_word,
  output logic [63:0]          victim_data,
  output logic                 victim_valid,
  output logic                 victim_cycle,
  output key_t                 victim_key,
  output logic [7:0]           victim_mask,
  output logic                 fill_done,
  output logic                 entry_done,
  output logic                 set_clean,
  output logic                 entry_absent,
  output logic [2:0]           done_index,
  output logic                 uncorrectable,

  // error injection of the cache control register, and the test hook
  input  logic                 inject_arm,
  input  logic                 inject_double,
  input  logic [5:0]           inject_bit,

  // port b of the arrays
  output logic                 data_enable,
  output logic                 data_write,
  output logic [1:0]           data_way,
  output logic [9:0]           data_index,
  output logic [71:0]          data_wdata,
  output logic [7:0]           data_syndrome,
  input  logic [71:0]          data_word,
  output logic                 tag_enable,
  output logic                 tag_write,
  output logic [7:0]           tag_set,
  output tag_set_t             tag_wdata,
  input  tag_set_t             tags,

  // writes issued in this cycle, which reach the arrays in the next
  output logic                 next_data_write,
  output logic [1:0]           next_data_way,
  output logic [9:0]           next_data_index,
  output logic                 next_tag_write,
  output logic [7:0]           next_tag_set,
  output tag_set_t             next_tag_wdata,

  // pseudo-lru of the lookups' hits
  input  logic                 hit_update,
  input  logic [7:0]           hit_set,
  input  logic [1:0]           hit_way,
  input  logic [7:0]           hit_read_set
);

  typedef enum logic [3:0] {
    IDLE,
    SWEEP,
    TAGS,
    LATCH,
    DECIDE,
    VICTIM,
    INVALIDATE,
    WRITE,
    READ,
    WAIT,
    MERGE,
    INSTALL_TAG,
    DONE,
    CLEAN
  } state_t;

  state_t      state;
  port_b_cmd_t op;
  tag_set_t    set_tags;
  logic [1:0]  way, word;
  logic [7:0]  sweep_set;
  logic [3:0]  victim_pending;
  logic [7:0]  dirty_words;
  logic        allocate;

  // an install over a dirty victim reads each victim dword in the cycle that writes its
  // fill dword, and those reads land after the install has ended
  logic        victim_in_write;
  logic [2:0]  victim_owner;

  // dirty words per set, way w in bits [8w+7:8w], and the pseudo-lru bits
  logic [31:0] dirty_set, dirty_write_data;
  logic        dirty_enable, dirty_write;
  logic [7:0]  dirty_index;
  logic [2:0]  lru_set, lru_read, lru_old, lru_write_data;

  // the decision works from registered copies of the tags, dirty bits and lru bits
  logic [31:0] dirty_held;
  logic [2:0]  lru_held;
  logic        lru_enable, lru_write, hit_write;
  logic [7:0]  lru_write_set;

  bank_dirty_array dirty_array (
    .clk, .enable(dirty_enable), .write(dirty_write), .set(dirty_index),
    .write_data(dirty_write_data), .read_data(dirty_set)
  );

  // The lookups read the lru bits in stage 4 and write them back in stage 5. Bits written
  // in the cycle of that read are taken from the last write, because the block ram gives no
  // defined result for a read of the set that its other port writes.
  logic       last_valid;
  logic [7:0] last_set;
  logic [2:0] last_data;

  bank_lru_array lru_array (
    .clk, .read_set(hit_read_set), .read_data(lru_read),
    .enable(lru_enable), .write(lru_write), .set(lru_write_set), .write_data(lru_write_data),
    .port_b_data(lru_set)
  );

  assign lru_old = (last_valid && last_set == hit_set) ? last_data : lru_read;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) last_valid <= 1'b0;
    else     last_valid <= lru_write;
  end

  always_ff @(posedge clk) begin
    last_set  <= lru_write_set;
    last_data <= lru_write_data;
  end

  // tree bit 0 picks the pair, bits 1 and 2 the way in pairs 0 and 1
  function automatic logic [2:0] lru_touch(input logic [2:0] bits, input logic [1:0] w);
    logic [2:0] next;
    next = bits;
    next[0] = ~w[1];
    if (w[1]) next[2] = ~w[0];
    else      next[1] = ~w[0];
    return next;
  endfunction

  function automatic logic [1:0] lru_victim(input logic [2:0] bits);
    return bits[0] ? {1'b1, bits[2]} : {1'b0, bits[1]};
  endfunction

  // flat copies, way w in bits [12w+11:12w], valid on top
  logic [47:0] read_flat, held_flat;

  assign read_flat = set_tags;
  assign held_flat = set_tags;

  // selects by a variable way or word are written as loops over constant slices,
  // because a scaled index such as 8 * way is synthesized as a multiplier
  function automatic logic way_valid(input logic [47:0] flat, input logic [1:0] w);
    logic valid;
    valid = 1'b0;
    for (int k = 0; k < NWAY; k++) if (w == 2'(k)) valid = flat[12*k + 11];
    return valid;
  endfunction

  function automatic logic [10:0] way_tag(input logic [47:0] flat, input logic [1:0] w);
    logic [10:0] tag;
    tag = '0;
    for (int k = 0; k < NWAY; k++) if (w == 2'(k)) tag = flat[12*k +: 11];
    return tag;
  endfunction

  function automatic logic [7:0] with_pair(input logic [7:0] bits, input logic [1:0] w,
                                          input logic [1:0] pair);
    logic [7:0] value;
    value = bits;
    for (int k = 0; k < 4; k++) if (w == 2'(k)) value[2*k +: 2] = pair;
    return value;
  endfunction

  function automatic logic [7:0] way_byte(input logic [31:0] bits, input logic [1:0] w);
    logic [7:0] value;
    value = '0;
    for (int k = 0; k < 4; k++) if (w == 2'(k)) value = bits[8*k +: 8];
    return value;
  endfunction

  // victim of an install: an invalid way, else the pseudo-lru way
  // way of an allocation: an invalid way, else a clean way, else none
  logic [1:0] resident_way, invalid_way, clean_way, install_way, dirty_way;
  logic       resident, any_invalid, any_clean, any_dirty;

  always_comb begin
    resident     = 1'b0;
    resident_way = '0;
    any_invalid  = 1'b0;
    invalid_way  = '0;
    any_clean    = 1'b0;
    clean_way    = '0;
    any_dirty    = 1'b0;
    dirty_way    = '0;
    for (int w = NWAY - 1; w >= 0; w--) begin
      if (way_valid(read_flat, 2'(w)) && way_tag(read_flat, 2'(w)) == op.key[18:8]) begin
        resident     = 1'b1;
        resident_way = 2'(w);
      end
      if (!way_valid(read_flat, 2'(w))) begin
        any_invalid = 1'b1;
        invalid_way = 2'(w);
      end
      if (way_valid(read_flat, 2'(w)) && dirty_held[8*w +: 8] == '0) begin
        any_clean = 1'b1;
        clean_way = 2'(w);
      end
      if (way_valid(read_flat, 2'(w)) && dirty_held[8*w +: 8] != '0) begin
        any_dirty = 1'b1;
        dirty_way = 2'(w);
      end
    end
    install_way = any_invalid ? invalid_way : lru_victim(lru_held);
  end

  logic        victim_dirty;

  assign victim_dirty = way_valid(read_flat, install_way) && way_byte(dirty_held, install_way) != '0;

  // A read is used three cycles after it is issued. The array output and the ecc
  // decode each get a cycle of their own, because together they exceed the period.
  logic        issue_enable, issue_write, read_issue, write_pending;
  logic [1:0]  issue_way, issue_word, write_way;
  logic [9:0]  write_index;
  logic [63:0] issue_wdata;
  logic [2:0]  read_valid, capture_valid;
  logic [1:0]  read_word_pipe [3];
  logic [71:0] read_word_q;
  logic [63:0] read_corrected;
  logic        read_uncorrectable;
  logic [7:0]  read_restored;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_valid    <= '0;
      capture_valid <= '0;
    end else begin
      read_valid    <= {read_valid[1:0], read_issue};
      capture_valid <= {capture_valid[1:0], write_pending && victim_in_write};
    end
  end

  // A correctable word is corrected, an uncorrectable one kept as read. The bytes that a marked
  // dword has had stored again are decoded in the same cycle, which keeps the decode off the
  // merge path.
  always_ff @(posedge clk) begin
    read_word_pipe[0]  <= write_pending ? write_index[1:0] : issue_word;
    read_word_pipe[1]  <= read_word_pipe[0];
    read_word_pipe[2]  <= read_word_pipe[1];
    read_word_q        <= data_word;
    read_corrected     <= read_word_q[63:0] ^ ecc_flip(ecc_syndrome(read_word_q));
    read_uncorrectable <= ecc_uncorrectable(ecc_syndrome(read_word_q));
    read_restored      <= restored_bytes(read_word_q[63:0], ecc_syndrome(read_word_q));
  end

  // Merge of the dword written. The merged dword is registered with the write and encoded
  // in the cycle of the write, which keeps the block ram outputs of the fill line and the
  // entry memory off the encoder.
  logic [63:0] base, merged;
  logic [7:0]  restored;
  logic        restoring;

  // A drain into an uncorrectable dword adds its bytes to those already stored again. Until
  // every byte is stored the dword stays marked, so its loads still fault.
  always_comb begin
    case (op.kind)
      PB_INSTALL, PB_SCRUB: base = fill_data;
      default:    base = read_corrected;
    endcase
    restoring = state == MERGE && read_uncorrectable;
    restored  = read_restored | buffer_mask;
    for (int i = 0; i < 8; i++)
      merged[8*i +: 8] = buffer_mask[i] ? buffer_data[8*i +: 8]
                       : restoring && !restored[i] ? restored : base[8*i +: 8];
  end

  // Injection of one or two inverted bits into the next data write, or of the hook's bit into
  // the word it reads. Both share one decoder, so a register injection skips the write of a
  // hook injection and lands on the next write.
  logic        inject_pending, hook_flip, flip_used;
  logic [6:0]  flip_index;
  logic [71:0] flip_one, inject_flip;

  function automatic logic [71:0] bit_of(input logic [6:0] index);
    logic [71:0] one;
    for (int i = 0; i < 72; i++) one[i] = index == 7'(i);
    return one;
  endfunction

  // column of the check matrix for one bit of the 72-bit word
  function automatic logic [7:0] column_of(input logic [6:0] index);
    logic [7:0] column;
    column = '0;
    for (int i = 0; i < 64; i++) if (index == 7'(i)) column = HSIAO[8*i +: 8];
    for (int i = 0; i < 8; i++) if (index == 7'(64 + i)) column = 8'(1 << i);
    return column;
  endfunction

  // the second bit of a double error is the next data bit, wrapping at 63
  logic [7:0] flip_syndrome;

  assign hook_flip   = state == MERGE && op.kind == PB_INJECT;
  assign flip_index  = hook_flip ? op.bit_index : {1'b0, inject_bit};
  assign flip_one    = bit_of(flip_index);
  assign inject_flip = flip_one | (!hook_flip && inject_double
                                   ? {8'd0, flip_one[62:0], flip_one[63]} : '0);

  // the syndrome of the inverted bits, taken from the index rather than from the 72 bits
  assign flip_syndrome = column_of(flip_index)
                       ^ (!hook_flip && inject_double && flip_index < 7'd64
                          ? column_of(flip_index == 7'd63 ? 7'd0 : flip_index + 7'd1) : 8'h00);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                           inject_pending <= 1'b0;
    else if (inject_arm)                               inject_pending <= 1'b1;
    else if (issue_enable && issue_write && !hook_flip) inject_pending <= 1'b0;
  end

  // A drain takes the bytes of its dword from the merge input, which then shows its entry.
  // Whether the dword is used or full comes from registers, to keep the entry memory output
  // off the path to its own read address.
  logic       drain_write, dword_full, dword_used;
  logic [1:0] drain_halves, victim_next;

  assign drain_write  = op.kind == PB_ENTRY && !allocate;
  assign dword_used   = buffer_used;
  assign dword_full   = buffer_full;
  assign drain_halves = {|buffer_mask[7:4], |buffer_mask[3:0]};

  always_comb begin
    victim_next = '0;
    for (int k = 3; k >= 0; k--) if (victim_pending[k]) victim_next = 2'(k);
  end

  // a drain steps only over the dwords that its entry wrote
  logic [1:0] touched_first, touched_after;
  logic       touched_more;

  always_comb begin
    touched_first = '0;
    touched_after = word;
    touched_more  = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (entry_touched[k]) touched_first = 2'(k);
      if (entry_touched[k] && 2'(k) > word) begin
        touched_after = 2'(k);
        touched_more  = 1'b1;
      end
    end
  end

  // tag writes, issued here and landing a cycle later
  logic       issue_tag_enable, issue_tag_write, tag_pending;
  logic [7:0] issue_tag_set, tag_pending_set;
  tag_set_t   issue_tag_wdata, tag_pending_data;

  // The entry memory has a registered read, so the dword merged next is named a cycle
  // ahead. Port B claims the read in every state that can lead to a merge in the next cycle.
  // An install or flush claims nothing in DECIDE. It starts only with its eviction buffer
  // empty, and were it to wait there, a drain copy held by the claim would keep the EVICT
  // that frees the buffer from leaving.
  always_comb begin
    source_word_next = word;
    case (state)
      DECIDE:     source_word_next = (op.kind == PB_SCRUB || op.kind == PB_INJECT) ? op.word
                                   : op.kind == PB_ENTRY ? touched_first : '0;
      INVALIDATE: source_word_next = '0;
      WRITE:      if (drain_write && !(dword_used && !dword_full))
                    source_word_next = touched_after;
                  else if (op.kind != PB_SCRUB && !drain_write)
                    source_word_next = word + 2'd1;
      MERGE:      if (op.kind == PB_ENTRY) source_word_next = touched_after;
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) word <= '0;
    else     word <= source_word_next;
  end

  assign source_next = (state == DECIDE && op.kind == PB_ENTRY) || state == INVALIDATE
                    || state == WRITE || state == WAIT || state == MERGE;

  // sequencer
  assign busy = state != IDLE || write_pending || tag_pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state             <= SWEEP;
      op                <= '0;
      sweep_set         <= '0;
      set_tags          <= '0;
      dirty_held        <= '0;
      lru_held          <= '0;
      way               <= '0;
      victim_pending    <= '0;
      dirty_words       <= '0;
      allocate          <= 1'b0;
      victim_in_write   <= 1'b0;
      victim_owner      <= '0;
    end else begin
      case (state)
        // op and sweep_set are loaded in every idle cycle, off the start, and are not read
        // while idle
        IDLE: begin
          op        <= cmd;
          sweep_set <= '0;
          if (start) begin
            if (cmd.kind == PB_SWEEP) state <= SWEEP;
            else                      state <= TAGS;
          end
        end

        SWEEP: begin
          sweep_set <= sweep_set + 8'd1;
          if (sweep_set == 8'hFF) state <= IDLE;
        end

        TAGS: state <= LATCH;

        LATCH: begin
          set_tags   <= tags;
          dirty_held <= dirty_set;
          lru_held   <= lru_set;
          state      <= DECIDE;
        end

        DECIDE: begin
          dirty_words <= '0;
          allocate    <= 1'b0;
          state       <= IDLE;
          case (op.kind)
            PB_INSTALL: begin
              way          <= install_way;
              victim_owner <= op.index;
              if (!victim_dirty) begin
                state <= INVALIDATE;
              end else if (evict_free) begin
                victim_in_write <= 1'b1;
                state           <= VICTIM;
              end else begin
                state <= DECIDE;
              end
            end
            PB_ENTRY: begin
              if (resident) begin
                way   <= resident_way;
                state <= WRITE;
              end else if (op.allocate && (any_invalid || any_clean)) begin
                way      <= any_invalid ? invalid_way : clean_way;
                allocate <= 1'b1;
                state    <= INVALIDATE;
              end
            end
            PB_SCRUB: begin
              way   <= op.way;
              state <= WRITE;
            end
            PB_INJECT: begin
              way  <= resident_way;
              if (resident) state <= READ;
            end
            // one dirty line of the set a time, written back through the flush buffer
            PB_FLUSH: begin
              way          <= dirty_way;
              victim_owner <= op.index;
              if (any_dirty) begin
                if (evict_free) begin
                  victim_pending <= 4'hF;
                  state          <= VICTIM;
                end else begin
                  state <= DECIDE;
                end
              end
            end
            default: ;
          endcase
        end

        // The dwords of a flush victim are read one a cycle. An install holds its victim key
        // here for one cycle, because the lookups compare with it a cycle ahead.
        VICTIM: begin
          if (victim_pending != '0) begin
            victim_pending[victim_next] <= 1'b0;
          end else if (read_valid == '0 && op.kind == PB_FLUSH) begin
            state <= CLEAN;
          end else if (read_valid == '0) begin
            state <= INVALIDATE;
          end
        end

        INVALIDATE: state <= WRITE;

        // install and allocation write every dword, a drain only its own, and a
        // partial dword of a drain is read first
        WRITE: begin
          if (op.kind == PB_SCRUB) begin
            state <= IDLE;
          end else if (drain_write) begin
            if (dword_used && !dword_full) begin
              if (!write_pending) state <= WAIT;
            end else begin
              dirty_words <= with_pair(dirty_words, word, drain_halves);
              if (!touched_more) state <= INSTALL_TAG;
            end
          end else begin
            dirty_words <= with_pair(dirty_words, word,
                                     allocate ? 2'b11 : {|buffer_mask[7:4], |buffer_mask[3:0]});
            if (word == 2'd3) state <= INSTALL_TAG;
          end
        end

        READ: state <= WAIT;

        // an injection flips the word as read and needs no correction
        WAIT: if (op.kind == PB_INJECT ? read_valid[0] : read_valid[1]) state <= MERGE;

        MERGE: begin
          if (op.kind == PB_ENTRY) begin
            dirty_words <= with_pair(dirty_words, word, drain_halves);
            if (!touched_more) state <= INSTALL_TAG;
            else               state <= WRITE;
          end else begin
            state <= IDLE;
          end
        end

        INSTALL_TAG: begin
          if (drain_write) state <= IDLE;
          else             state <= DONE;
        end

        DONE: begin
          victim_in_write <= 1'b0;
          state           <= IDLE;
        end

        CLEAN: state <= IDLE;

        default: state <= IDLE;
      endcase

      // the held lru bits follow hits to the set of the operation
      if (hit_write && hit_set == op.key[7:0]) lru_held <= lru_write_data;
    end
  end

  // port b commands of the current state
  logic [47:0] new_tags;

  always_comb begin
    new_tags = held_flat;
    for (int k = 0; k < NWAY; k++) begin
      if (way == 2'(k) && state == INVALIDATE)  new_tags[12*k + 11] = 1'b0;
      if (way == 2'(k) && state == INSTALL_TAG) new_tags[12*k +: 12] = {1'b1, op.key[18:8]};
    end
  end

  always_comb begin
    issue_tag_enable = 1'b0;
    issue_tag_write  = 1'b0;
    issue_tag_set    = op.key[7:0];
    issue_tag_wdata  = new_tags;
    issue_enable = 1'b0;
    issue_write  = 1'b0;
    issue_way    = way;
    issue_word   = word;
    issue_wdata  = merged;
    source_word  = word;

    case (state)
      SWEEP: begin
        issue_tag_enable = 1'b1;
        issue_tag_write  = 1'b1;
        issue_tag_set    = sweep_set;
        issue_tag_wdata  = '0;
      end
      TAGS: issue_tag_enable = 1'b1;
      VICTIM: begin
        issue_enable = victim_pending != '0;
        issue_word   = victim_next;
      end
      INVALIDATE: begin
        issue_tag_enable = way_valid(held_flat, way);
        issue_tag_write  = 1'b1;
      end
      WRITE: begin
        issue_enable = !drain_write || (dword_used && (dword_full || !write_pending));
        issue_write  = !drain_write || (dword_used && dword_full);
      end
      READ: issue_enable = 1'b1;
      MERGE: begin
        issue_enable = 1'b1;
        issue_write  = 1'b1;
        if (op.kind == PB_INJECT) issue_wdata = read_word_q[63:0];
      end
      INSTALL_TAG: begin
        issue_tag_enable = !drain_write;
        issue_tag_write  = 1'b1;
      end
      default: ;
    endcase

    flip_used = hook_flip || (issue_write && inject_pending);
  end

  // Tag writes reach the array a cycle after they are issued, so that the tag bypass of the
  // lookups starts from registers, and an install or allocation ends in the cycle in which
  // its new tag lands. A tag read is never issued in that cycle.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) tag_pending <= 1'b0;
    else     tag_pending <= issue_tag_enable && issue_tag_write;
  end

  always_ff @(posedge clk) begin
    if (issue_tag_enable && issue_tag_write) begin
      tag_pending_set  <= issue_tag_set;
      tag_pending_data <= issue_tag_wdata;
    end
  end

  assign next_tag_write = issue_tag_enable && issue_tag_write;
  assign next_tag_set   = issue_tag_set;
  assign next_tag_wdata = issue_tag_wdata;

  assign tag_enable = tag_pending || (issue_tag_enable && !issue_tag_write);
  assign tag_write  = tag_pending;
  assign tag_set    = tag_pending ? tag_pending_set : issue_tag_set;
  assign tag_wdata  = tag_pending_data;

  // Writes reach the array a cycle after they are issued, so that the encoder output and
  // the bypass of the lookups start from registers. A read is never issued in that cycle.
  assign read_issue = issue_enable && !issue_write;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_pending <= 1'b0;
    else     write_pending <= issue_enable && issue_write;
  end

  // The written word is the merged dword with its check bits, or the hook's word as read,
  // with the injected bits inverted. Its syndrome follows from the registers alone (zero,
  // a restore mark, the injected columns, or the read word's own syndrome), so the
  // lookup that meets the write in stage 4 does not wait for the encoder. The restore mark
  // and the choice of the injected bits are applied in the cycle of the write, which keeps
  // the entry memory output and the write decision off them.
  logic [63:0] write_bits;
  logic [7:0]  write_mark, write_syndrome, write_stored, write_restore, write_flip_syndrome;
  logic        write_raw, write_restoring, write_flipped;
  logic [71:0] write_flip;
  logic [71:0] write_word;

  always_ff @(posedge clk) begin
    if (issue_enable && issue_write) begin
      write_way       <= issue_way;
      write_index     <= {op.key[7:0], issue_word};
      write_raw       <= state == MERGE && op.kind == PB_INJECT;
      write_restoring <= restoring && op.kind != PB_INJECT;
      write_stored    <= restored;
      write_bits      <= issue_wdata;
      write_mark      <= read_word_q[71:64];
      write_flipped   <= flip_used;
      write_flip      <= inject_flip;
      write_flip_syndrome <= flip_syndrome;
      write_syndrome  <= state == MERGE && op.kind == PB_INJECT ? ecc_syndrome(read_word_q) : 8'h00;
    end
  end

  always_comb begin
    write_restore = write_restoring ? restore_mark(write_stored) : 8'h00;
    write_word    = {write_raw ? write_mark : ecc_check(write_bits) ^ write_restore, write_bits};
    write_word    = write_word ^ (write_flipped ? write_flip : '0);
  end

  assign next_data_write = issue_enable && issue_write;
  assign next_data_way   = issue_way;
  assign next_data_index = {op.key[7:0], issue_word};

  // The array port is enabled in every drain write state, whether the dword is read or not,
  // to keep the byte mask of the entry off the path to the block ram enables.
  assign data_enable = write_pending || state == READ || (state == VICTIM && victim_pending != '0)
                    || (state == WRITE && drain_write);
  assign data_write  = write_pending;
  assign data_way    = write_pending ? write_way : issue_way;
  assign data_index  = write_pending ? write_index : {op.key[7:0], issue_word};
  assign data_wdata    = write_word;
  assign data_syndrome = write_syndrome ^ write_restore ^ (write_flipped ? write_flip_syndrome : 8'h00);

  // dirty and lru state, read with the tags and written with the new tag
  always_comb begin
    dirty_write      = state == SWEEP || state == INSTALL_TAG || state == CLEAN;
    dirty_enable     = dirty_write || state == TAGS;
    dirty_index      = state == SWEEP ? sweep_set : op.key[7:0];
    dirty_write_data = dirty_held;
    if (state == CLEAN)
      for (int k = 0; k < NWAY; k++) if (way == 2'(k)) dirty_write_data[8*k +: 8] = '0;
    if (state == INSTALL_TAG) begin
      for (int k = 0; k < NWAY; k++) begin
        if (way == 2'(k) && op.kind == PB_ENTRY && !allocate)
          dirty_write_data[8*k +: 8] = dirty_held[8*k +: 8] | dirty_words;
        else if (way == 2'(k))
          dirty_write_data[8*k +: 8] = dirty_words;
      end
    end
    if (state == SWEEP) dirty_write_data = '0;

    // a hit in a cycle in which the sequencer reads or writes the bits is not recorded
    hit_write      = 1'b0;
    lru_write      = 1'b0;
    lru_write_set  = op.key[7:0];
    lru_write_data = lru_touch(lru_old, hit_way);
    if (state == SWEEP) begin
      lru_write      = 1'b1;
      lru_write_set  = sweep_set;
      lru_write_data = '0;
    end else if (state == INSTALL_TAG && (op.kind == PB_INSTALL || allocate)) begin
      lru_write      = 1'b1;
      lru_write_data = lru_touch(lru_held, way);
    end else if (hit_update && state != TAGS) begin
      hit_write     = 1'b1;
      lru_write     = 1'b1;
      lru_write_set = hit_set;
    end
    lru_enable = lru_write || state == TAGS;
  end

  // results
  assign victim_load  = read_valid[2] && state == VICTIM || capture_valid[2];
  assign victim_index = victim_owner;
  assign victim_word  = read_word_pipe[2];
  assign victim_data  = read_corrected;
  assign victim_cycle = state == INVALIDATE && op.kind == PB_INSTALL
                     || state == CLEAN && op.kind == PB_FLUSH;
  assign victim_valid = victim_cycle && way_valid(held_flat, way)
                     && way_byte(dirty_held, way) != '0;
  assign victim_key   = {way_tag(held_flat, way), op.key[7:0]};
  assign victim_mask  = way_byte(dirty_held, way);
  assign fill_done    = state == DONE && op.kind == PB_INSTALL;
  assign entry_done   = op.kind == PB_ENTRY && (drain_write ? state == INSTALL_TAG : state == DONE);
  assign set_clean    = state == DECIDE && op.kind == PB_FLUSH && !any_dirty;
  assign entry_absent = state == DECIDE && op.kind == PB_ENTRY && !resident
                     && !(op.allocate && (any_invalid || any_clean));
  assign done_index   = op.index;
  assign uncorrectable = victim_load && read_uncorrectable;

endmodule
