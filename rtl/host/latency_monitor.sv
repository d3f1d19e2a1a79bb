module latency_monitor
  import ctrl_pkg::*;
  import host_pkg::*;
#(
  parameter int OVER_LIMIT = 125,
  parameter int BIN_SHIFT  = 3
) (
  input  logic             clk_core,
  input  logic             rst_core,

  input  logic [NCORE-1:0] mon_load_start,
  input  logic [NCORE-1:0] mon_load_done,
  input  logic [NCORE-1:0] mon_load_local,

  input  logic             access,
  input  target_req_t      req,
  input  logic [10:2]      next_offset,
  output logic [31:0]      rdata,
  output logic             error
);

  localparam int TW = 20;
  localparam int CW = $clog2(NCORE);
  localparam int VW = 16;

  // the engine takes a core's batch within 24 cycles, so five bits hold every short load
  // that can finish meanwhile at one a cycle
  localparam int BW = 5;

  localparam logic [5:0] REG_MAX     = 6'h00;
  localparam logic [5:0] REG_COUNT   = 6'h01;
  localparam logic [5:0] REG_OVER    = 6'h02;
  localparam logic [5:0] REG_CONTROL = 6'h03;
  localparam logic [5:0] REG_LOCAL   = 6'h04;

  typedef struct packed {
    logic          local_load;
    logic [TW-1:0] latency;
  } load_t;

  // one update of the engine, a long load from its core's slot or a batch of short loads
  typedef struct packed {
    logic          batch;
    logic [BW-1:0] loads;
    logic [BW-1:0] locals;
    load_t         load;
  } pick_t;

  function automatic logic [3:0] bin_of(input logic [TW-1:BIN_SHIFT] latency);
    return (latency[TW-1:BIN_SHIFT+4] != '0) ? 4'hF : latency[BIN_SHIFT+3:BIN_SHIFT];
  endfunction

  // The batch counts and these compares are built in LUTs. An adder or a compare here
  // would take a carry chain and still need the LUTs around it.
  function automatic logic [BW-1:0] step_count(input logic [BW-1:0] count, input logic step);
    for (int i = 0; i < BW; i++) step_count[i] = count[i] ^ (step && &(count | ~BW'((1 << i) - 1)));
  endfunction

  function automatic logic above(input logic [BW-1:0] a, input logic [BW-1:0] b);
    above = 1'b0;
    for (int i = 0; i < BW; i++) above = (a[i] && !b[i]) || (a[i] == b[i] && above);
  endfunction

  function automatic logic over_limit(input logic [TW-1:0] latency);
    logic [TW-1:0] limit;
    limit      = TW'(OVER_LIMIT);
    over_limit = 1'b0;
    for (int i = 0; i < TW; i++)
      over_limit = (latency[i] && !limit[i]) || (latency[i] == limit[i] && over_limit);
  endfunction

  // the step is cut to the headroom near the top, which keeps the wide carry out of a mux
  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [BW-1:0] add);
    logic [BW-1:0] headroom, step;
    headroom = ~count[BW-1:0];
    step     = (&count[31:BW] && above(add, headroom)) ? headroom : add;
    return count + 32'(step);
  endfunction

  logic [NCORE-1:0]     timing, clearing, fresh, clear, taken, waiting, held;
  load_t                slot [NCORE];
  logic [BW-1:0]        batch_loads [NCORE], batch_locals [NCORE];
  logic [BIN_SHIFT-1:0] batch_max [NCORE];

  logic [CW-1:0] bus_core;
  logic [5:0]    bus_register;

  assign bus_core     = req.offset[CW+7:8];
  assign bus_register = req.offset[7:2];

  always_comb begin
    clear = '0;
    if (access && req.write && bus_register == REG_CONTROL && req.be[0] && req.wdata[0])
      clear[bus_core] = 1'b1;
  end

  // a clear lasts until the shared tick comes round to its value again, 16 cycles
  logic [3:0] clear_tick;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) clear_tick <= '0;
    else          clear_tick <= clear_tick + 4'd1;
  end

  // Per core timing. A load of eight cycles or more waits alone in the core's slot, because
  // the engine takes it within six cycles and the core's next such load ends eight cycles
  // later at the earliest. Shorter loads fall into bin 0 and are counted in a batch.
  for (genvar c = 0; c < NCORE; c++) begin : core
    logic          local_load, record, long_load, short_record, batch_taken;
    logic [TW-1:0] elapsed;
    logic [TW:0]   elapsed_next;
    logic [3:0]    clear_start;

    assign record       = mon_load_done[c] && timing[c] && !clearing[c];
    assign long_load    = elapsed[TW-1:BIN_SHIFT] != '0;
    assign short_record = record && !long_load;
    assign batch_taken  = taken[c] && !held[c];
    assign elapsed_next = {1'b0, elapsed} + (TW+1)'(1);
    assign waiting[c]   = held[c] || batch_loads[c] != '0;

    always_ff @(posedge clk_core or posedge rst_core) begin
      if (rst_core) begin
        timing[c]       <= 1'b0;
        clearing[c]     <= 1'b1;
        clear_start     <= 4'hF;
        held[c]         <= 1'b0;
        batch_loads[c]  <= '0;
        batch_locals[c] <= '0;
        batch_max[c]    <= '0;
      end else begin
        if (mon_load_start[c])     timing[c] <= 1'b1;
        else if (mon_load_done[c]) timing[c] <= 1'b0;

        if (clear_tick == clear_start) clearing[c] <= 1'b0;

        held[c] <= (held[c] && !taken[c]) || (record && long_load);

        // a short load of the cycle in which the batch is taken starts the next batch
        if (batch_taken) begin
          batch_loads[c]  <= BW'(short_record);
          batch_locals[c] <= BW'(short_record && local_load);
          batch_max[c]    <= short_record ? elapsed[BIN_SHIFT-1:0] : '0;
        end else if (short_record) begin
          batch_loads[c]  <= step_count(batch_loads[c], 1'b1);
          batch_locals[c] <= step_count(batch_locals[c], local_load);
          if (elapsed[BIN_SHIFT-1:0] > batch_max[c]) batch_max[c] <= elapsed[BIN_SHIFT-1:0];
        end

        // loads finished before the clear are dropped with it
        if (clear[c]) begin
          clearing[c]     <= 1'b1;
          clear_start     <= clear_tick;
          held[c]         <= 1'b0;
          batch_loads[c]  <= '0;
          batch_locals[c] <= '0;
          batch_max[c]    <= '0;
        end
      end
    end

    // the count has no reset, so that the start loads it through the
    // flip-flops' own set and reset. it is read only while timing
    always_ff @(posedge clk_core) begin
      if (mon_load_start[c]) begin
        local_load <= mon_load_local[c];
        elapsed    <= TW'(1);
      end else if (timing[c] && !mon_load_done[c] && !elapsed_next[TW]) begin
        elapsed <= elapsed_next[TW-1:0];
      end
    end

`ifndef SYNTHESIS
    always @(posedge clk_core) begin
      if (!rst_core && !clear[c] && record && long_load && held[c] && !taken[c])
        $error("latency monitor: core %0d finished a long load with its slot waiting, load lost", c);
      if (!rst_core && !clear[c] && short_record && !batch_taken && batch_loads[c] == '1)
        $error("latency monitor: core %0d finished a short load with its batch full, load lost", c);
    end
`endif

    always_ff @(posedge clk_core) begin
      if (record) begin
        if (long_load) slot[c] <= {local_load, elapsed};
      end
    end
  end

  // Update engine. A waiting core is picked round-robin, its slot ahead of its batch, and
  // its words are read and then updated, one pick per cycle. A core is never picked twice in
  // a row, so that no read meets the write of the same word.
  (* ram_style = "block", no_rw_check *) logic [31:0] histogram [2**(CW+4)];
  (* ram_style = "block", no_rw_check *) logic [95:0] counts    [2**CW];
  logic [TW-1:0] max_engine   [2**CW];
  logic [VW-1:0] valid_engine [2**CW];

  logic [31:0]   count_copy [2**CW];
  logic [31:0]   local_copy [2**CW];
  logic [31:0]   over_copy  [2**CW];
  logic [TW-1:0] max_copy   [2**CW];
  logic [VW-1:0] valid_copy [2**CW];

  logic [CW-1:0] pointer, chosen;
  logic          chosen_any;
  pick_t         picked;

  logic          read_valid;
  logic [CW-1:0] read_core;
  pick_t         read_pick;
  logic [3:0]    read_bin;
  logic [VW-1:0] read_bin_valid;
  logic          word_blank;

  logic          stage_valid, stage_write, stage_over;
  logic [CW-1:0] stage_core;
  pick_t         stage_pick;
  logic [3:0]    stage_bin;
  logic [BW-1:0] stage_loads, stage_locals;
  logic [95:0]   stage_counts;
  logic [31:0]   stage_word_count;
  logic [TW-1:0] stage_max;
  logic [VW-1:0] stage_bin_valid;

  logic [31:0]   count_next, local_next, over_next, word_next;
  logic [TW-1:0] max_next;
  logic [VW-1:0] valid_next;

  // pick
  always_comb begin
    logic [CW:0] candidate;
    chosen_any = 1'b0;
    chosen     = '0;
    for (int i = 0; i < NCORE; i++) begin
      candidate = {1'b0, pointer} + (CW+1)'(i);
      if (candidate >= (CW+1)'(NCORE)) candidate = candidate - (CW+1)'(NCORE);
      if (!chosen_any && waiting[candidate[CW-1:0]] &&
          !(read_valid && read_core == candidate[CW-1:0])) begin
        chosen_any = 1'b1;
        chosen     = candidate[CW-1:0];
      end
    end
  end

  always_comb begin
    taken  = '0;
    picked = '0;
    for (int c = 0; c < NCORE; c++) begin
      if (chosen_any && chosen == CW'(c)) begin
        taken[c]      = 1'b1;
        picked.batch  = !held[c];
        picked.loads  = batch_loads[c];
        picked.locals = batch_locals[c];
        picked.load   = held[c] ? slot[c] : {1'b0, TW'(batch_max[c])};
      end
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      pointer     <= '0;
      read_valid  <= 1'b0;
      read_core   <= '0;
      stage_valid <= 1'b0;
      stage_core  <= '0;
      fresh       <= '1;
    end else begin
      if (chosen_any) pointer <= (chosen == CW'(NCORE - 1)) ? '0 : chosen + 1'b1;
      read_valid  <= chosen_any;
      read_core   <= chosen;
      stage_valid <= read_valid;
      stage_core  <= read_core;
      fresh <= (fresh & ~(stage_write ? NCORE'(1) << stage_core : '0)) | clear;
    end
  end

  always_ff @(posedge clk_core) begin
    read_pick <= picked;
  end

  // read, where a cleared core reads as zero until its first update
  assign read_bin       = read_pick.batch ? 4'd0 : bin_of(read_pick.load.latency[TW-1:BIN_SHIFT]);
  assign read_bin_valid = valid_engine[read_core];
  assign word_blank     = fresh[read_core] || !read_bin_valid[read_bin];

  always_ff @(posedge clk_core) begin
    stage_pick <= read_pick;
    stage_bin  <= read_bin;
    if (fresh[read_core]) begin
      stage_counts    <= '0;
      stage_max       <= '0;
      stage_bin_valid <= '0;
    end else begin
      stage_counts    <= counts[read_core];
      stage_max       <= max_engine[read_core];
      stage_bin_valid <= read_bin_valid;
    end

    if (word_blank) stage_word_count <= '0;
    else            stage_word_count <= histogram[{read_core, read_bin}];
  end

  // update, dropping a pick whose core was cleared after it was made
  assign stage_write  = stage_valid && !clearing[stage_core];
  assign stage_loads  = stage_pick.batch ? stage_pick.loads : BW'(1);
  assign stage_locals = stage_pick.batch ? stage_pick.locals : BW'(stage_pick.load.local_load);
  assign stage_over   = !stage_pick.batch && over_limit(stage_pick.load.latency);

  assign count_next = saturating_add(stage_counts[31:0], stage_loads);
  assign local_next = saturating_add(stage_counts[63:32], stage_locals);
  assign over_next  = saturating_add(stage_counts[95:64], BW'(stage_over));
  assign max_next   = (stage_pick.load.latency > stage_max) ? stage_pick.load.latency : stage_max;
  assign valid_next = stage_bin_valid | (VW'(1) << stage_bin);
  assign word_next  = saturating_add(stage_word_count, stage_loads);

  always_ff @(posedge clk_core) begin
    if (stage_write) begin
      histogram[{stage_core, stage_bin}] <= word_next;
      counts[stage_core]       <= {over_next, local_next, count_next};
      max_engine[stage_core]   <= max_next;
      valid_engine[stage_core] <= valid_next;
      count_copy[stage_core]   <= count_next;
      local_copy[stage_core]   <= local_next;
      over_copy[stage_core]    <= over_next;
      max_copy[stage_core]     <= max_next;
      valid_copy[stage_core]   <= valid_next;
    end
  end

  // register reads. a histogram word is read in the grant cycle from the
  // next offset, and a word written in that same cycle comes from the bypass
  logic [31:0]   bus_word_count, bypass_count, word_count;
  logic [CW+3:0] bypass_address;
  logic [3:0]    bus_word;
  logic          bypass, bus_blank;

  assign bus_word = bus_register[3:0];

  always_ff @(posedge clk_core) begin
    if (next_offset[7:6] == 2'b01)
      bus_word_count <= histogram[{next_offset[CW+7:8], next_offset[5:2]}];
    bypass_address <= {stage_core, stage_bin};
    bypass_count   <= word_next;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) bypass <= 1'b0;
    else          bypass <= stage_write;
  end

  always_comb begin
    word_count = '0;
    if (bypass && bypass_address == {bus_core, bus_word}) word_count = bypass_count;
    else if (valid_copy[bus_core][bus_word])              word_count = bus_word_count;
  end

  assign bus_blank = fresh[bus_core] || clearing[bus_core];

  always_comb begin
    rdata = '0;
    error = 1'b0;
    case (bus_register)
      REG_MAX:     rdata = 32'(max_copy[bus_core]);
      REG_COUNT:   rdata = count_copy[bus_core];
      REG_OVER:    rdata = over_copy[bus_core];
      REG_CONTROL: rdata = {30'h0, timing[bus_core], clearing[bus_core]};
      REG_LOCAL:   rdata = local_copy[bus_core];
      default: begin
        if (bus_register[5:4] == 2'b01) rdata = word_count;
        else                            error = 1'b1;
      end
    endcase
    if (bus_blank && bus_register != REG_CONTROL) rdata = '0;
  end

endmodule
