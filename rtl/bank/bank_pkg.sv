package bank_pkg;

  import ctrl_pkg::*;

  localparam int NENTRY = WB_ENTRIES;

  // one eviction buffer per core and one, FLUSH_CORE, for the flush write-back
  localparam int NEVICT = NCORE + 1;

  // bank-local line key {tag, set}, the bank bits being fixed
  typedef logic [18:0] key_t;

  typedef struct packed {
    logic        valid;
    logic [10:0] tag;
  } tag_t;

  typedef tag_t [NWAY-1:0] tag_set_t;

  // one lookup, from a port or a replayed load
  typedef struct packed {
    logic             replay;
    logic             store;
    logic [2:0]       port;
    logic [SEQ_W-1:0] seq;
    dword_t           dword;
    logic [63:0]      wdata;
    logic [7:0]       be;
  } lookup_t;

  // lines in the tables that equal the lookup's line
  typedef struct packed {
    logic [NENTRY-1:0] entry;
    logic [NCORE-1:0]  fill;
    logic [NEVICT-1:0] evict;
  } match_t;

  // table changes of one stage 5 cycle, applied to the match vectors in flight
  typedef struct packed {
    logic              open_valid;
    logic [2:0]        open_entry;
    key_t              open_key;
    logic [NENTRY-1:0] entry_clear;
    logic              fill_valid;
    logic [2:0]        fill_core;
    key_t              fill_key;
    logic [NCORE-1:0]  fill_clear;
    logic              evict_valid;
    logic [2:0]        evict_core;
    key_t              evict_key;
    logic [NEVICT-1:0] evict_clear;
  } table_change_t;

  // the store merged into the write buffer in this cycle, with the byte flags of its
  // entry's dword after the merge
  typedef struct packed {
    logic        valid;
    key_t        key;
    logic [1:0]  word;
    logic [63:0] data;
    logic [7:0]  be;
    logic [7:0]  flags;
  } store_merge_t;

  typedef struct packed {
    lookup_t     op;
    match_t      match;
    logic        hit;
    logic [1:0]  way;
    logic [63:0] array_data;
    logic [7:0]  syndrome;
    logic [63:0] buffer_data;
    logic [7:0]  buffer_mask;
    logic [7:0]  open_mask;
  } stage5_t;

  typedef enum logic [2:0] {
    PB_SWEEP,
    PB_INSTALL,
    PB_ENTRY,
    PB_SCRUB,
    PB_INJECT,
    PB_FLUSH
  } port_b_kind_t;

  // install of a fill, drain or allocation of a closed entry, scrub, injection
  typedef struct packed {
    port_b_kind_t kind;
    logic [2:0]   index;
    key_t         key;
    logic         allocate;
    logic [1:0]   way;
    logic [1:0]   word;
    logic [6:0]   bit_index;
  } port_b_cmd_t;

  // hsiao (72,64): the 56 weight-3 columns, then the first 8 weight-5 columns
  typedef logic [511:0] column_t;

  function automatic column_t hsiao_columns();
    column_t columns;
    int n;
    n = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(8'(value)) == weight && n < 64) begin
          columns[8*n +: 8] = 8'(value);
          n++;
        end
      end
    end
    return columns;
  endfunction

  localparam column_t HSIAO = hsiao_columns();

  function automatic logic [7:0] ecc_check(input logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++) check ^= data[i] ? HSIAO[8*i +: 8] : 8'h00;
    return check;
  endfunction

  function automatic logic [71:0] ecc_encode(input logic [63:0] data);
    return {ecc_check(data), data};
  endfunction

  function automatic logic [7:0] ecc_syndrome(input logic [71:0] word);
    return ecc_check(word[63:0]) ^ word[71:64];
  endfunction

  // a syndrome that equals one data column flips that bit, one of weight one
  // is a check bit error, any other nonzero syndrome is uncorrectable. Every
  // weight-3 value is a data column.
  function automatic logic [63:0] ecc_flip(input logic [7:0] syndrome);
    logic [15:0] high, low;
    logic [63:0] flip;
    for (int v = 0; v < 16; v++) begin
      high[v] = syndrome[7:4] == 4'(v);
      low[v]  = syndrome[3:0] == 4'(v);
    end
    for (int i = 0; i < 64; i++) flip[i] = high[HSIAO[8*i+4 +: 4]] && low[HSIAO[8*i +: 4]];
    return flip;
  endfunction

  function automatic logic ecc_uncorrectable(input logic [7:0] syndrome);
    logic single;
    single = $countones(syndrome) == 1 || $countones(syndrome) == 3;
    for (int i = 56; i < 64; i++) single |= syndrome == HSIAO[8*i +: 8];
    return syndrome != '0 && !single;
  endfunction

  // A dword with an uncorrectable error that has been stored again in part holds the stored
  // bytes, the mask of those bytes in every other byte, and check bits offset by the mark of
  // its lowest byte not yet stored. The marks are the even syndromes that the fewest pairs of
  // columns reach, leaving out those of the injection register's adjacent bit pairs. A real
  // double error is then rarely taken for a mark, and a single upset of a marked dword is
  // rarely miscorrected.
  localparam logic [63:0] RESTORE_MARKS = 64'hF6F5_EEED_EBFC_FAF9;

  function automatic logic [7:0] restore_mark(input logic [7:0] stored);
    logic [7:0] mark;
    mark = '0;
    for (int k = 7; k >= 0; k--) if (!stored[k]) mark = RESTORE_MARKS[8*k +: 8];
    return mark;
  endfunction

  // bytes stored again, as read from a marked dword, else none. Byte k is compared with the
  // bytes above it only in the bits above k, the lower bits against their known values.
  function automatic logic [7:0] restored_bytes(input logic [63:0] data, input logic [7:0] syndrome);
    logic [7:0] stored, mask, low, upto, other;
    logic       match;
    stored = '0;
    for (int k = 0; k < 8; k++) begin
      mask  = data[8*k +: 8];
      low   = 8'((9'd1 << k) - 9'd1);
      upto  = 8'((9'd2 << k) - 9'd1);
      match = syndrome == RESTORE_MARKS[8*k +: 8] && (mask & upto) == low;
      for (int i = k + 1; i < 8; i++) begin
        other  = data[8*i +: 8];
        match &= mask[i] || (other & upto) == low && (other & ~upto) == (mask & ~upto);
      end
      stored |= match ? mask : 8'h00;
    end
    return stored;
  endfunction

  // whether a marked dword and the buffered bytes together hold every byte, as
  // (restored_bytes(data, syndrome) | buffered) == 8'hFF, in fewer levels
  function automatic logic restored_full(input logic [63:0] data, input logic [7:0] syndrome,
                                         input logic [7:0] buffered);
    logic [7:0] mask, low, upto, other;
    logic       match, full;
    full = buffered == 8'hFF;
    for (int k = 0; k < 8; k++) begin
      mask  = data[8*k +: 8];
      low   = 8'((9'd1 << k) - 9'd1);
      upto  = 8'((9'd2 << k) - 9'd1);
      match = syndrome == RESTORE_MARKS[8*k +: 8] && (mask & upto) == low && (mask | buffered) == 8'hFF;
      for (int i = k + 1; i < 8; i++) begin
        other  = data[8*i +: 8];
        match &= mask[i] || (other & upto) == low && (other & ~upto) == (mask & ~upto);
      end
      full |= match;
    end
    return full;
  endfunction

endpackage
