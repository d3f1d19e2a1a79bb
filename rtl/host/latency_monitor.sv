module latency_monitor
  import ctrl_pkg::*;
  import host_pkg::*;
#(
  parameter int OVER_LIMIT = 125,
  parameter int BIN_SHIFT  = 3
) (
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        mon_load_start,
  input  logic        mon_load_done,
  input  logic        mon_load_local,

  input  logic        access,
  input  target_req_t req,
  output logic [31:0] rdata,
  output logic        error
);

  localparam int TW = 20;

  localparam logic [5:0] REG_MAX     = 6'h00;
  localparam logic [5:0] REG_COUNT   = 6'h01;
  localparam logic [5:0] REG_OVER    = 6'h02;
  localparam logic [5:0] REG_CONTROL = 6'h03;
  localparam logic [5:0] REG_LOCAL   = 6'h04;

  logic          timing, local_load;
  logic [TW-1:0] elapsed, longest;
  logic [31:0]   loads, over, held_loads;
  logic          clearing;
  logic [3:0]    clear_index;
  logic          record, clear;

  logic [31:0]   histogram [16];
  logic [3:0]    bin, hist_addr;
  logic [31:0]   bin_count, hist_data, hist_read;
  logic          hist_write;

  // latency of the load now ending, elapsed counts from its request cycle
  assign record = mon_load_done && timing && !clearing;
  assign bin    = (elapsed[TW-1:BIN_SHIFT+4] != '0) ? 4'hF : elapsed[BIN_SHIFT+3:BIN_SHIFT];
  assign clear  = access && req.write && req.offset[7:2] == REG_CONTROL && req.be[0] &&
                  req.wdata[0];

  // histogram in lut ram, cleared one bin per cycle
  assign bin_count  = histogram[bin];
  assign hist_addr  = clearing ? clear_index : bin;
  assign hist_data  = clearing ? 32'h0 : bin_count + 32'd1;
  assign hist_write = clearing || (record && bin_count != '1);

  always_ff @(posedge clk_core) begin
    if (hist_write) histogram[hist_addr] <= hist_data;
  end

  assign hist_read = histogram[req.offset[5:2]];

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      timing      <= 1'b0;
      local_load  <= 1'b0;
      elapsed     <= '0;
      longest     <= '0;
      loads       <= '0;
      over        <= '0;
      held_loads  <= '0;
      clearing    <= 1'b1;
      clear_index <= '0;
    end else begin
      if (mon_load_start) begin
        timing     <= 1'b1;
        local_load <= mon_load_local;
        elapsed    <= TW'(1);
      end else if (mon_load_done) begin
        timing <= 1'b0;
      end else if (timing && elapsed != '1) begin
        elapsed <= elapsed + TW'(1);
      end

      if (record) begin
        if (loads != '1) loads <= loads + 32'd1;
        if (local_load && held_loads != '1) held_loads <= held_loads + 32'd1;
        if (elapsed > longest) longest <= elapsed;
        if (elapsed > TW'(OVER_LIMIT) && over != '1) over <= over + 32'd1;
      end

      if (clearing) begin
        clear_index <= clear_index + 4'd1;
        if (clear_index == 4'hF) clearing <= 1'b0;
      end

      if (clear) begin
        clearing    <= 1'b1;
        clear_index <= '0;
        longest     <= '0;
        loads       <= '0;
        over        <= '0;
        held_loads  <= '0;
      end
    end
  end

  always_comb begin
    rdata = '0;
    error = 1'b0;
    case (req.offset[7:2])
      REG_MAX:     rdata = 32'(longest);
      REG_COUNT:   rdata = loads;
      REG_OVER:    rdata = over;
      REG_CONTROL: rdata = {30'h0, timing, clearing};
      REG_LOCAL:   rdata = held_loads;
      default: begin
        if (req.offset[7:6] == 2'b01) rdata = clearing ? 32'h0 : hist_read;
        else                          error = 1'b1;
      end
    endcase
  end

endmodule
