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
  localparam int VW = 17;

  localparam logic [5:0] REG_MAX     = 6'h00;
  localparam logic [5:0] REG_COUNT   = 6'h01;
  localparam logic [5:0] REG_OVER    = 6'h02;
  localparam logic [5:0] REG_CONTROL = 6'h03;
  localparam logic [5:0] REG_LOCAL   = 6'h04;

  // OVER is kept as a seventeenth histogram word
  localparam logic [4:0] OVER_WORD = 5'd16;

  typedef struct packed {
    logic          local_load;
    logic [TW-1:0] latency;
  } load_t;

  function automatic logic [3:0] bin_of(input logic [TW-1:BIN_SHIFT] latency);
    return (latency[TW-1:BIN_SHIFT+4] != '0) ? 4'hF : latency[BIN_SHIFT+3:BIN_SHIFT];
  endfunction

  logic [NCORE-1:0] timing, clearing, fresh, clear, taken, waiting;
  load_t slot [NCORE][2];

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

  // per core timing, and up to two finished loads waiting for the update engine
  for (genvar c = 0; c < NCORE; c++) begin : core
    logic          local_load, record;
    logic [TW-1:0] elapsed;
    logic [TW:0]   elapsed_next;
    logic [3:0]    clear_start;
    logic [1:0]    held;

    assign record       = mon_load_done[c] && timing[c] && !clearing[c];
    assign elapsed_next = {1'b0, elapsed} + (TW+1)'(1);
    assign waiting[c]   = (held != 2'd0);

    always_ff @(posedge clk_core or posedge rst_core) begin
      if (rst_core) begin
        timing[c]    <= 1'b0;
        clearing[c]  <= 1'b1;
        clear_start  <= 4'hF;
        held         <= '0;
      end else begin
        if (mon_load_start[c])     timing[c] <= 1'b1;
        else if (mon_load_done[c]) timing[c] <= 1'b0;

        if (clear_tick == clear_start) clearing[c] <= 1'b0;

        held <= held + {1'b0, record} - {1'b0, taken[c]};

        // loads finished before the clear are dropped with it
        if (clear[c]) begin
          clearing[c]  <= 1'b1;
          clear_start  <= clear_tick;
          held         <= '0;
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
      if (!rst_core && !clear[c] && record && held == 2'd2 && !taken[c])
        $error("latency monitor: core %0d finished a load with both slots waiting, load lost", c);
    end
`endif

    always_ff @(posedge clk_core) begin
      if (taken[c] && held == 2'd2) slot[c][0] <= slot[c][1];
      if (record) begin
        if (held == 2'd0 || (held == 2'd1 && taken[c])) slot[c][0] <= {local_load, elapsed};
        else                                           slot[c][1] <= {local_load, elapsed};
      end
    end
  end

  // update engine. a finished load is picked round-robin, its words are read
  // and then updated, one load per cycle. a core is never picked twice in a
  // row, so that no read meets the write of the same word. a load over the
  // limit holds the update a second cycle to count OVER
  (* ram_style = "block", no_rw_check *) logic [31:0] histogram [2**(CW+5)];
  (* ram_style = "block", no_rw_check *) logic [63:0] counts    [2**CW];
  logic [TW-1:0] max_engine   [2**CW];
  logic [VW-1:0] valid_engine [2**CW];

  logic [31:0]   count_copy [2**CW];
  logic [31:0]   local_copy [2**CW];
  logic [TW-1:0] max_copy   [2**CW];
  logic [VW-1:0] valid_copy [2**CW];

  logic [CW-1:0] pointer, chosen;
  logic          chosen_any, repeat_stage;
  load_t         picked;

  logic          read_valid;
  logic [CW-1:0] read_core;
  load_t         read_load;
  logic [3:0]    read_bin;
  logic [VW-1:0] read_bin_valid;
  logic [CW+4:0] word_address;
  logic          word_blank;

  logic          stage_valid, stage_second, stage_write, stage_over;
  logic [CW-1:0] stage_core;
  load_t         stage_load;
  logic [3:0]    stage_bin;
  logic [4:0]    stage_word;
  logic [63:0]   stage_counts;
  logic [31:0]   stage_word_count;
  logic [TW-1:0] stage_max;
  logic [VW-1:0] stage_bin_valid;

  logic [31:0]   count_next, local_next, word_next;
  logic [TW-1:0] max_next;
  logic [VW-1:0] valid_next;

  assign repeat_stage = stage_valid && stage_over && !stage_second;

  // pick
  always_comb begin
    logic [CW:0] candidate;
    chosen_any = 1'b0;
    chosen     = '0;
    for (int i = 0; i < NCORE; i++) begin
      candidate = {1'b0, pointer} + (CW+1)'(i);
      if (candidate >= (CW+1)'(NCORE)) candidate = candidate - (CW+1)'(NCORE);
      if (!chosen_any && !repeat_stage && waiting[candidate[CW-1:0]] &&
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
        taken[c] = 1'b1;
        picked   = slot[c][0];
      end
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      pointer      <= '0;
      read_valid   <= 1'b0;
      read_core    <= '0;
      stage_valid  <= 1'b0;
      stage_second <= 1'b0;
      stage_core   <= '0;
      fresh        <= '1;
    end else begin
      if (chosen_any) pointer <= (chosen == CW'(NCORE - 1)) ? '0 : chosen + 1'b1;
      stage_second <= repeat_stage;
      if (!repeat_stage) begin
        read_valid  <= chosen_any;
        read_core   <= chosen;
        stage_valid <= read_valid;
        stage_core  <= read_core;
      end
      fresh <= (fresh & ~(stage_write ? NCORE'(1) << stage_core : '0)) | clear;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!repeat_stage) read_load <= picked;
  end

  // read, where a cleared core reads as zero until its first update
  assign read_bin       = bin_of(read_load.latency[TW-1:BIN_SHIFT]);
  assign read_bin_valid = valid_engine[read_core];
  assign word_address   = repeat_stage ? {stage_core, OVER_WORD} : {read_core, 1'b0, read_bin};
  assign word_blank     = repeat_stage ? !stage_bin_valid[OVER_WORD] :
                                         (fresh[read_core] || !read_bin_valid[{1'b0, read_bin}]);

  always_ff @(posedge clk_core) begin
    if (!repeat_stage) begin
      stage_load <= read_load;
      stage_bin  <= read_bin;
      stage_over <= read_load.latency > TW'(OVER_LIMIT);
      if (fresh[read_core]) begin
        stage_counts    <= '0;
        stage_max       <= '0;
        stage_bin_valid <= '0;
      end else begin
        stage_counts    <= counts[read_core];
        stage_max       <= max_engine[read_core];
        stage_bin_valid <= read_bin_valid;
      end
    end

    if (word_blank) stage_word_count <= '0;
    else            stage_word_count <= histogram[word_address];
  end

  // update, dropping a load whose core was cleared after it was picked
  assign stage_write = stage_valid && !clearing[stage_core];
  assign stage_word  = stage_second ? OVER_WORD : {1'b0, stage_bin};

  assign count_next = stage_counts[31:0] + 32'(!(&stage_counts[31:0]));
  assign local_next = stage_counts[63:32] +
                      32'(stage_load.local_load && !(&stage_counts[63:32]));
  assign max_next   = (stage_load.latency > stage_max) ? stage_load.latency : stage_max;
  assign valid_next = stage_bin_valid | (VW'(1) << stage_bin) |
                      (stage_second ? VW'(1) << OVER_WORD : '0);
  assign word_next  = stage_word_count + 32'(!(&stage_word_count));

  always_ff @(posedge clk_core) begin
    if (stage_write) begin
      histogram[{stage_core, stage_word}] <= word_next;
      counts[stage_core]       <= {local_next, count_next};
      max_engine[stage_core]   <= max_next;
      valid_engine[stage_core] <= valid_next;
      count_copy[stage_core]   <= count_next;
      local_copy[stage_core]   <= local_next;
      max_copy[stage_core]     <= max_next;
      valid_copy[stage_core]   <= valid_next;
    end
  end

  // register reads. a histogram word is read in the grant cycle from the
  // next offset, and a word written in that same cycle comes from the bypass
  logic [31:0]   bus_word_count, bypass_count, word_count;
  logic [CW+4:0] bypass_address;
  logic [4:0]    bus_word, next_word;
  logic          bypass, bus_blank;

  assign next_word = (next_offset[7:2] == REG_OVER) ? OVER_WORD : {1'b0, next_offset[5:2]};
  assign bus_word  = (bus_register == REG_OVER) ? OVER_WORD : {1'b0, bus_register[3:0]};

  always_ff @(posedge clk_core) begin
    bus_word_count <= histogram[{next_offset[CW+7:8], next_word}];
    bypass_address <= {stage_core, stage_word};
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
      REG_OVER:    rdata = word_count;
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
