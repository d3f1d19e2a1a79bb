package mem_model;

  import ctrl_pkg::*;

  // One entry per value a byte has held, in order of acceptance at the bank, linked per
  // byte. Edges count clk_bank cycles, and a store takes effect at the edge after its stage 5
  // cycle, which the bank testbench derives from the edge that took it. Arrays of queues are avoided because Verilator 5.046 loses their contents
  // when they are indexed by a variable in a clocked process.
  typedef struct {
    longint     at;
    logic [7:0] value;
    int         order;
    int         next;
  } version_t;

  version_t versions [$];
  int       first [int];
  int       last [int];
  int       sdram_index [int];
  bit       touched [int];
  dword_t   touched_list [$];
  int       stores_applied;

  function automatic logic [7:0] initial_byte(int address);
    logic [31:0] h;
    h = address * 32'h9E37_79B1;
    h = h ^ (h >> 15);
    return h[7:0] ^ h[23:16];
  endfunction

  function automatic void clear();
    versions.delete();
    first.delete();
    last.delete();
    sdram_index.delete();
    touched.delete();
    touched_list.delete();
    stores_applied = 0;
  endfunction

  function automatic void append(int address, longint at, logic [7:0] value);
    version_t v;
    v.at = at;
    v.value = value;
    v.next = -1;
    if (first.exists(address)) begin
      v.order = versions[last[address]].order + 1;
      versions[last[address]].next = versions.size();
    end else begin
      v.order = 0;
      first[address] = versions.size();
      sdram_index[address] = versions.size();
    end
    last[address] = versions.size();
    versions.push_back(v);
  endfunction

  function automatic void open_byte(int address);
    if (!first.exists(address)) append(address, -1, initial_byte(address));
  endfunction

  function automatic int byte_address(dword_t dword, int i);
    return (int'(dword) << 3) + i;
  endfunction

  function automatic void store(longint at, dword_t dword, logic [63:0] data, logic [7:0] be);
    for (int i = 0; i < 8; i++) begin
      if (be[i]) begin
        open_byte(byte_address(dword, i));
        append(byte_address(dword, i), at, data[8*i +: 8]);
      end
    end
    if (!touched.exists(int'(dword))) touched_list.push_back(dword);
    touched[int'(dword)] = 1'b1;
    stores_applied++;
  endfunction

  function automatic logic [7:0] value_at(int address, longint t);
    logic [7:0] value;
    open_byte(address);
    value = versions[first[address]].value;
    for (int k = first[address]; k >= 0; k = versions[k].next)
      if (versions[k].at <= t) value = versions[k].value;
    return value;
  endfunction

  function automatic logic [63:0] dword_at(dword_t dword, longint t);
    logic [63:0] d;
    for (int i = 0; i < 8; i++) d[8*i +: 8] = value_at(byte_address(dword, i), t);
    return d;
  endfunction

  function automatic logic [63:0] current(dword_t dword);
    return dword_at(dword, 64'h7FFF_FFFF_FFFF_FFFF);
  endfunction

  // A load must equal the serialized dword at one instant of [low, high] in every byte
  // that is not skipped. Skipped bytes belong to older stores of the loading port that were
  // queued at issue, which the port merges over the answer.
  function automatic bit check_load(dword_t dword, longint low, longint high, logic [7:0] skip,
                                    logic [63:0] data, output string why);
    longint     instants [$];
    logic [63:0] expected;
    logic [63:0] mask;
    mask = '0;
    for (int i = 0; i < 8; i++) if (!skip[i]) mask[8*i +: 8] = 8'hFF;
    instants.push_back(low);
    for (int i = 0; i < 8; i++) begin
      int a;
      if (skip[i]) continue;
      a = byte_address(dword, i);
      open_byte(a);
      for (int k = first[a]; k >= 0; k = versions[k].next)
        if (versions[k].at > low && versions[k].at <= high) instants.push_back(versions[k].at);
    end
    foreach (instants[k]) begin
      expected = dword_at(dword, instants[k]);
      if (((expected ^ data) & mask) == '0) begin
        why = "";
        return 1'b1;
      end
    end
    why = $sformatf("dword %06h got %016h mask %016h, serialized %016h at edge %0d, %016h at edge %0d, byte 0 held",
                    dword, data, mask, dword_at(dword, low), low, dword_at(dword, high), high);
    for (int k = first[byte_address(dword, 0)]; k >= 0; k = versions[k].next)
      why = {why, $sformatf(" %02h@%0d", versions[k].value, versions[k].at)};
    return 1'b0;
  endfunction

  // An SDRAM write of a byte must carry a value the byte held no earlier than the value
  // last written to it. The earliest matching version is taken, so a repeated value never
  // raises a false alarm.
  function automatic bit sdram_write(int address, logic [7:0] value, output string why);
    open_byte(address);
    for (int k = sdram_index[address]; k >= 0; k = versions[k].next) begin
      if (versions[k].value == value) begin
        sdram_index[address] = k;
        why = "";
        return 1'b1;
      end
    end
    why = $sformatf("byte %07h written %02h, last write was version %0d (value %02h), newest %02h",
                    address, value, versions[sdram_index[address]].order,
                    versions[sdram_index[address]].value, versions[last[address]].value);
    return 1'b0;
  endfunction

endpackage
