module sysctl
  import ctrl_pkg::*;
  import host_pkg::*;
#(
  parameter int NDOMAIN = 7
) (
  input  logic               clk_core,
  input  logic               rst_core,

  input  logic               access,
  input  target_req_t        req,
  output logic [31:0]        rdata,
  output logic               error,

  output logic [NCORE-1:0]   core_hold,
  output logic [NCORE-1:0]   core_reset,
  input  logic [NCORE-1:0]   port_busy,

  output logic [NDOMAIN-1:0] domain_reset_request,
  input  logic [NDOMAIN-1:0] domain_reset_active,
  input  logic               sdram_kept,
  input  logic               sdram_init_done,
  input  logic               sdram_protocol_error,

  input  logic               qspi_overflow,
  input  logic               qspi_write_error,
  output logic               clear_qspi_overflow,
  output logic               clear_qspi_write_error
);

  localparam logic [31:0] CHIP_ID = 32'h5256_3601;

  localparam logic [13:0] REG_ID           = 14'h00;
  localparam logic [13:0] REG_STATUS       = 14'h01;
  localparam logic [13:0] REG_CORE_HOLD    = 14'h02;
  localparam logic [13:0] REG_CORE_RESET   = 14'h03;
  localparam logic [13:0] REG_DOMAIN_RESET = 14'h04;
  localparam logic [13:0] REG_RESET_STATUS = 14'h05;
  localparam logic [13:0] REG_SCRATCH      = 14'h06;

  logic [NCORE-1:0]   hold_bits;
  logic [NCORE-1:0]   reset_bits;
  logic [31:0]        scratch;
  logic [NDOMAIN-1:0] active;
  logic [2:0]         sdram_status;
  logic [2:0]         request_age;
  logic [31:0]        status, written;
  logic [3:0]         be;
  logic               write;

  sync_bits #(.WIDTH(NDOMAIN)) sync_active (
    .clk(clk_core), .rst(rst_core), .d(domain_reset_active), .q(active)
  );

  sync_bits #(.WIDTH(3)) sync_sdram_status (
    .clk(clk_core), .rst(rst_core),
    .d({sdram_protocol_error, sdram_init_done, sdram_kept}), .q(sdram_status)
  );

  assign write = access && req.write;

  always_comb begin
    status = '0;
    status[NCORE-1:0]  = core_reset;
    status[8 +: NCORE] = port_busy;
    status[16]         = qspi_overflow;
    status[17]         = qspi_write_error;
    status[18]         = sdram_status[1];
    status[19]         = sdram_status[2];
  end

  always_comb begin
    rdata = '0;
    error = 1'b0;
    case (req.offset)
      REG_ID:           rdata = CHIP_ID;
      REG_STATUS:       rdata = status;
      REG_CORE_HOLD:    rdata[NCORE-1:0] = hold_bits;
      REG_CORE_RESET:   rdata[NCORE-1:0] = reset_bits;
      REG_DOMAIN_RESET: rdata[NDOMAIN-1:0] = domain_reset_request;
      REG_RESET_STATUS: rdata[7:0] = {sdram_status[0], active};
      REG_SCRATCH:      rdata = scratch;
      default:          error = 1'b1;
    endcase
  end

  // bytes without their enable keep their value
  assign be      = req.be;
  assign written = req.wdata;

  assign clear_qspi_overflow    = write && req.offset == REG_STATUS && be[2] && written[16];
  assign clear_qspi_write_error = write && req.offset == REG_STATUS && be[2] && written[17];

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      hold_bits  <= '1;
      reset_bits <= '0;
      scratch    <= '0;
    end else if (write) begin
      if (req.offset == REG_CORE_HOLD && be[0])  hold_bits  <= written[NCORE-1:0];
      if (req.offset == REG_CORE_RESET && be[0]) reset_bits <= written[NCORE-1:0];
      for (int b = 0; b < 4; b++) begin
        if (req.offset == REG_SCRATCH && be[b]) scratch[8*b +: 8] <= written[8*b +: 8];
      end
    end
  end

  assign core_hold = hold_bits;

  // a core leaves reset only once its port has no load outstanding
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) core_reset <= '0;
    else          core_reset <= reset_bits | (core_reset & port_busy);
  end

  // domain reset requests are levels held until the sequencer shows the
  // reset, and for at least eight cycles so that clk_ref always sees them
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      domain_reset_request <= '0;
      request_age          <= '0;
    end else begin
      if (request_age != 3'd7) request_age <= request_age + 3'd1;

      if (request_age == 3'd7) domain_reset_request <= domain_reset_request & ~active;

      if (write && req.offset == REG_DOMAIN_RESET && be[0] && written[NDOMAIN-1:0] != '0) begin
        domain_reset_request <= domain_reset_request | written[NDOMAIN-1:0];
        request_age          <= '0;
      end
    end
  end

endmodule
