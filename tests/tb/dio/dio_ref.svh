  // register offsets
  localparam logic [15:0] IN_LOW     = 16'h00;
  localparam logic [15:0] IN_HIGH    = 16'h04;
  localparam logic [15:0] OUT_LOW    = 16'h08;
  localparam logic [15:0] OUT_HIGH   = 16'h0C;
  localparam logic [15:0] DIR_LOW    = 16'h10;
  localparam logic [15:0] DIR_HIGH   = 16'h14;
  localparam logic [15:0] SET_LOW    = 16'h18;
  localparam logic [15:0] SET_HIGH   = 16'h1C;
  localparam logic [15:0] CLEAR_LOW  = 16'h20;
  localparam logic [15:0] CLEAR_HIGH = 16'h24;
  localparam logic [15:0] FILTER     = 16'h28;
  localparam logic [15:0] RISE_LOW   = 16'h30;
  localparam logic [15:0] RISE_HIGH  = 16'h34;
  localparam logic [15:0] FALL_LOW   = 16'h38;
  localparam logic [15:0] FALL_HIGH  = 16'h3C;
  localparam logic [15:0] EDGE_LOW   = 16'h40;
  localparam logic [15:0] EDGE_HIGH  = 16'h44;
  localparam logic [15:0] ROUTE      = 16'h60;

  localparam int          LINES = 64;
  localparam logic [31:0] ROUTE_RESET = 32'hFFFF_FFFF;

  // a pad level sampled first at edge k is in IN from edge k + FILTER + 2, so a read in the
  // cycle that ends at edge k + IN_DELAY is the first to see it with FILTER = 0
  localparam int          IN_DELAY = 3;

  // model state
  logic [63:0] ref_sync [2];
  logic [63:0] ref_in, ref_out, ref_dir, ref_rise, ref_fall, ref_edge;
  logic [7:0]  ref_filter;
  logic [31:0] ref_route [8];
  logic [5:0]  ref_irq;

  // filter of each line: the FILTER value latched in the last cycle that the synchronizer
  // output equalled IN, and the cycles it has differed since
  int          ref_limit [LINES];
  int          ref_count [LINES];

  // event counts
  int          ref_edges_taken, ref_edges_cleared, ref_edge_races, ref_filtered;

  function automatic logic [3:0] model_route_of(int line);
    logic [31:0] word;
    word = ref_route[line / 8];
    if (plant == "model_route_shift") return word[4 * ((line + 1) % 8) +: 4];
    return word[4 * (line % 8) +: 4];
  endfunction

  function automatic logic [5:0] model_irq();
    logic [5:0] irq;
    irq = '0;
    for (int n = 0; n < LINES; n++) begin
      logic [3:0] core;
      core = model_route_of(n);
      if (ref_edge[n] && core < 6) irq[core] = 1'b1;
    end
    return irq;
  endfunction

  function automatic void model_reset();
    ref_sync[0] = '0;
    ref_sync[1] = '0;
    ref_in      = '0;
    ref_out     = (plant == "model_keep_out") ? ref_out : '0;
    ref_dir     = '0;
    ref_rise    = '0;
    ref_fall    = '0;
    ref_edge    = '0;
    ref_filter  = '0;
    ref_irq     = '0;
    for (int k = 0; k < 8; k++) ref_route[k] = (plant == "model_route_reset") ? '0 : ROUTE_RESET;
    for (int n = 0; n < LINES; n++) begin
      ref_limit[n] = 0;
      ref_count[n] = 0;
    end
  endfunction

  function automatic logic [31:0] byte_mask(logic [3:0] be);
    return {{8{be[3]}}, {8{be[2]}}, {8{be[1]}}, {8{be[0]}}};
  endfunction

  function automatic logic [63:0] word_mask(logic [15:0] offset, logic [3:0] be);
    logic [31:0] mask;
    mask = (plant == "model_ignore_be") ? 32'hFFFF_FFFF : byte_mask(be);
    return offset[2] ? {mask, 32'h0} : {32'h0, mask};
  endfunction

  function automatic logic [63:0] widen(logic [15:0] offset, logic [31:0] data);
    return offset[2] ? {data, 32'h0} : {32'h0, data};
  endfunction

  // expected answers
  function automatic bit model_error(logic [15:0] offset);
    if (offset[15:7] != 0) return 1'b1;
    if (offset >= ROUTE) return 1'b0;
    if (offset == 16'h2C && plant != "model_unmapped") return 1'b1;
    if (offset >= 16'h48) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] model_read(logic [15:0] offset);
    logic [63:0] word;
    case ({offset[15:3], 3'b000})
      IN_LOW:    word = ref_in;
      OUT_LOW:   word = ref_out;
      DIR_LOW:   word = ref_dir;
      SET_LOW:   word = '0;
      CLEAR_LOW: word = '0;
      RISE_LOW:  word = ref_rise;
      FALL_LOW:  word = ref_fall;
      EDGE_LOW:  word = ref_edge;
      default:   word = '0;
    endcase
    if (offset == FILTER) return {24'h0, ref_filter};
    if (offset >= ROUTE && offset < ROUTE + 16'h20) return ref_route[offset[4:2]];
    return offset[2] ? word[63:32] : word[31:0];
  endfunction

  // one clk_core edge, from the pad levels and the access of the cycle that it ends
  function automatic void model_clock(logic [63:0] levels, bit access, target_req_t req);
    logic [63:0] in_next, rising, falling, taken, mask, data, clear;
    logic [15:0] offset;

    // registered interrupt outputs
    ref_irq = model_irq();

    // synchronizer and glitch filter
    in_next = ref_in;
    for (int n = 0; n < LINES; n++) begin
      if (ref_sync[1][n] == ref_in[n]) begin
        ref_limit[n] = int'(ref_filter);
        ref_count[n] = 0;
      end else begin
        ref_count[n]++;
        if (ref_count[n] == ref_limit[n] + ((plant == "model_filter_short") ? 0 : 1)) begin
          in_next[n]   = ref_sync[1][n];
          ref_count[n] = 0;
        end
      end
    end
    if (plant == "model_sync_one") ref_sync[1] = levels;
    else ref_sync[1] = ref_sync[0];
    ref_sync[0] = levels;

    // edges of the filtered level
    rising  = in_next & ~ref_in;
    falling = ~in_next & ref_in;
    if (plant == "model_swap_edges") begin
      rising  = ~in_next & ref_in;
      falling = in_next & ~ref_in;
    end
    taken = (rising & ref_rise) | (falling & ref_fall);
    ref_filtered += $countones(in_next ^ ref_in);
    ref_in = in_next;

    // register write
    clear = '0;
    if (access && req.write && !model_error({req.offset, 2'b00})) begin
      offset = {req.offset, 2'b00};
      mask   = word_mask(offset, req.be);
      data   = widen(offset, req.wdata) & mask;
      case ({offset[15:3], 3'b000})
        OUT_LOW:   ref_out = (ref_out & ~mask) | data;
        DIR_LOW:   ref_dir = (plant == "model_dir_low_only" && offset[2]) ? ref_dir : (ref_dir & ~mask) | data;
        SET_LOW:   if (plant == "model_set_as_write") ref_out = (ref_out & ~mask) | data;
                   else if (!(plant == "model_set_high_lost" && offset[2])) ref_out = ref_out | data;
        CLEAR_LOW: ref_out = ref_out & ~data;
        RISE_LOW:  ref_rise = (ref_rise & ~mask) | data;
        FALL_LOW:  ref_fall = (ref_fall & ~mask) | data;
        EDGE_LOW:  clear = (plant == "model_w1c_all") ? mask : data;
        default: ;
      endcase
      if (offset == FILTER && req.be[0]) ref_filter = req.wdata[7:0];
      if (offset >= ROUTE && offset < ROUTE + 16'h20)
        ref_route[offset[4:2]] = (ref_route[offset[4:2]] & ~byte_mask(req.be)) | (req.wdata & byte_mask(req.be));
    end

    // a new edge wins over its own W1C in the same cycle
    ref_edges_cleared += $countones(clear & ref_edge);
    if (plant == "model_clear_wins") ref_edge = (ref_edge | taken) & ~clear;
    else ref_edge = (ref_edge & ~clear) | taken;
    ref_edges_taken += $countones(taken);
    ref_edge_races  += $countones(clear & taken);
  endfunction
