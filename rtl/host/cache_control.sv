module cache_control
  import ctrl_pkg::*;
  import host_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core,

  input  logic                   access,
  input  target_req_t            req,
  output logic [31:0]            rdata,
  output logic                   error,

  output logic [NBANK-1:0]       cc_flush,
  output logic [NBANK-1:0]       cc_invalidate,
  output logic [NBANK-1:0][7:0]  cc_inject,
  input  logic [NBANK-1:0]       cc_done_toggle,
  input  logic [NBANK-1:0][15:0] cc_corrected_gray,
  input  logic [NBANK-1:0][15:0] cc_uncorrectable_gray,
  input  logic [NBANK-1:0][3:0]  cc_occupancy_gray,
  input  logic                   bank_in_reset
);

  localparam logic [5:0] REG_COMMAND       = 6'h00;
  localparam logic [5:0] REG_STATUS        = 6'h01;
  localparam logic [5:0] REG_CORRECTED     = 6'h02;
  localparam logic [5:0] REG_UNCORRECTABLE = 6'h03;
  localparam logic [5:0] REG_INJECT        = 6'h04;

  logic [NBANK-1:0]       done_sync, done_mark, pending;
  logic [NBANK-1:0][15:0] corrected_sync, uncorrectable_sync;
  logic [NBANK-1:0][3:0]  occupancy_sync;
  logic [15:0]            corrected, uncorrectable;
  logic [3:0]             occupancy;
  logic [1:0]             settle;

  logic [1:0] bank;
  logic       at_bank, write, command;
  logic [7:0]  inject_value;
  logic [1:0]  command_bits;

  function automatic logic [15:0] from_gray(input logic [15:0] g);
    logic [15:0] b;
    b[15] = g[15];
    for (int i = 14; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // bank status crossings, counters gray-coded by the bank
  sync_bits #(.WIDTH(NBANK)) sync_done (
    .clk(clk_core), .rst(rst_core), .d(cc_done_toggle), .q(done_sync)
  );
  sync_bits #(.WIDTH(NBANK*16)) sync_corrected (
    .clk(clk_core), .rst(rst_core), .d(cc_corrected_gray), .q(corrected_sync)
  );
  sync_bits #(.WIDTH(NBANK*16)) sync_uncorrectable (
    .clk(clk_core), .rst(rst_core), .d(cc_uncorrectable_gray), .q(uncorrectable_sync)
  );
  sync_bits #(.WIDTH(NBANK*4)) sync_occupancy (
    .clk(clk_core), .rst(rst_core), .d(cc_occupancy_gray), .q(occupancy_sync)
  );

  // register decode, 0x100 per bank
  assign bank    = req.offset[9:8];
  assign at_bank = (req.offset[15:10] == 6'd0);
  assign write   = access && req.write && at_bank;
  assign inject_value = req.wdata[7:0];
  assign command = write && req.offset[7:2] == REG_COMMAND;
  assign command_bits = req.be[0] ? req.wdata[1:0] : 2'b00;

  // only the addressed bank's counters are converted from gray
  assign corrected     = from_gray(corrected_sync[bank]);
  assign uncorrectable = from_gray(uncorrectable_sync[bank]);
  assign occupancy     = 4'(from_gray(16'(occupancy_sync[bank])));

  always_comb begin
    rdata = '0;
    error = !at_bank;
    if (at_bank) begin
      case (req.offset[7:2])
        REG_COMMAND:       rdata[0] = pending[bank];
        REG_STATUS:        rdata = {20'h0, occupancy, 7'h0, pending[bank]};
        REG_CORRECTED:     rdata[15:0] = corrected;
        REG_UNCORRECTABLE: rdata[15:0] = uncorrectable;
        REG_INJECT:        rdata[7:0] = cc_inject[bank];
        default:           error = 1'b1;
      endcase
    end
  end

  // commands: one at a time per bank, done when the bank's toggle moves
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      settle        <= '0;
      pending       <= '0;
      done_mark     <= '0;
      cc_flush      <= '0;
      cc_invalidate <= '0;
      cc_inject     <= '0;
    end else begin
      if (settle != 2'd3) settle <= settle + 2'd1;
      cc_flush      <= '0;
      cc_invalidate <= '0;

      for (int b = 0; b < NBANK; b++) begin
        if (!pending[b])                      done_mark[b] <= done_sync[b];
        else if (done_sync[b] != done_mark[b]) pending[b]  <= 1'b0;
        if (bank_in_reset)                    pending[b]   <= 1'b0;
      end

      for (int b = 0; b < NBANK; b++) begin
        if (bank == 2'(b)) begin
          if (command && settle == 2'd3 && !pending[b] && !bank_in_reset &&
              command_bits != 2'b00) begin
            cc_flush[b]      <= command_bits[0];
            cc_invalidate[b] <= command_bits[1];
            pending[b]       <= 1'b1;
          end
          if (write && req.offset[7:2] == REG_INJECT && req.be[0]) cc_inject[b] <= inject_value;
        end
      end
    end
  end

endmodule
