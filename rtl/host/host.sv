module host
  import ctrl_pkg::*;
  import host_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core,

  // qspi pins
  input  logic                   qspi_sclk,
  input  logic                   qspi_cs_n,
  input  logic                   rst_qspi,
  input  logic [3:0]             qspi_io_in,
  output logic [3:0]             qspi_io_out,
  output logic [3:0]             qspi_io_oe,

  // cores as register bus masters 0..5
  input  logic [NCORE-1:0]       rb_req_valid,
  output logic [NCORE-1:0]       rb_req_ready,
  input  rb_req_t [NCORE-1:0]    rb_req,
  output logic [NCORE-1:0]       rb_rsp_valid,
  output rb_rsp_t                rb_rsp,

  // scratchpad host ports
  output logic [NCORE-1:0]       hs_req_valid,
  input  logic [NCORE-1:0]       hs_req_ready,
  output rb_req_t                hs_req,
  input  logic [NCORE-1:0]       hs_rsp_valid,
  input  rb_rsp_t [NCORE-1:0]    hs_rsp,

  // core control
  output logic [NCORE-1:0]       core_hold,
  output logic [NCORE-1:0]       core_reset,
  input  logic [NCORE-1:0]       port_busy,
  output logic [NCORE-1:0]       mtip,
  output logic [NCORE-1:0]       msip,

  // reset sequencer
  output logic [6:0]             domain_reset_request,
  input  logic [6:0]             domain_reset_active,
  input  logic                   sdram_kept,
  input  logic                   sdram_init_done,
  input  logic                   sdram_protocol_error,

  // cache banks
  output logic [NBANK-1:0]       cc_flush,
  output logic [NBANK-1:0]       cc_invalidate,
  output logic [NBANK-1:0][7:0]  cc_inject,
  input  logic [NBANK-1:0]       cc_done_toggle,
  input  logic [NBANK-1:0][15:0] cc_corrected_gray,
  input  logic [NBANK-1:0][15:0] cc_uncorrectable_gray,
  input  logic [NBANK-1:0][3:0]  cc_occupancy_gray,

  // latency monitor probes
  input  logic [NCORE-1:0]       mon_load_start,
  input  logic [NCORE-1:0]       mon_load_done,
  input  logic [NCORE-1:0]       mon_load_local,

  // register targets outside the block, DIO and both MACs
  output logic [NEXTERNAL-1:0]       external_access,
  output target_req_t                external_req,
  input  logic [NEXTERNAL-1:0][31:0] external_rdata,
  input  logic [NEXTERNAL-1:0]       external_error,

  output logic                   host_irq_n
);

  localparam int BRIDGE = NCORE;

  qspi_word_t   word;
  logic         word_toggle;
  qspi_answer_t answer;

  logic [RB_MASTERS-1:0]    req_valid, req_ready, rsp_valid;
  rb_req_t [RB_MASTERS-1:0] req;
  rb_rsp_t                  rsp;

  logic [NTARGET-1:0]       target_access;
  target_req_t              target_req;
  logic [2:0]               target_master;
  logic [10:2]              target_next;
  logic [NTARGET-1:0][31:0] target_rdata;
  logic [NTARGET-1:0]       target_error;

  logic overflow, write_error, clear_overflow, clear_write_error;
  logic bank_in_reset;
  logic host_interrupt;

  // qspi side
  qspi_target target (
    .qspi_sclk, .qspi_cs_n, .rst_qspi,
    .io_in(qspi_io_in), .io_out(qspi_io_out), .io_oe(qspi_io_oe),
    .word_toggle, .word, .answer, .rst_core
  );

  qspi_bridge bridge (
    .clk_core, .rst_core, .rst_qspi,
    .word_toggle, .word, .answer,
    .rb_req_valid(req_valid[BRIDGE]), .rb_req_ready(req_ready[BRIDGE]), .rb_req(req[BRIDGE]),
    .rb_rsp_valid(rsp_valid[BRIDGE]), .rb_rsp(rsp),
    .overflow, .write_error, .clear_overflow, .clear_write_error
  );

  // register bus
  assign req_valid[NCORE-1:0] = rb_req_valid;
  assign req[NCORE-1:0]       = rb_req;
  assign rb_req_ready         = req_ready[NCORE-1:0];
  assign rb_rsp_valid         = rsp_valid[NCORE-1:0];
  assign rb_rsp               = rsp;

  regbus bus (
    .clk_core, .rst_core,
    .req_valid, .req_ready, .req, .rsp_valid, .rsp,
    .target_access, .target_req, .target_master, .target_next, .target_rdata, .target_error,
    .hs_req_valid, .hs_req_ready, .hs_req, .hs_rsp_valid, .hs_rsp
  );

  // targets
  sysctl control (
    .clk_core, .rst_core,
    .access(target_access[TARGET_SYSCTL]), .req(target_req),
    .rdata(target_rdata[TARGET_SYSCTL]), .error(target_error[TARGET_SYSCTL]),
    .core_hold, .core_reset, .port_busy,
    .domain_reset_request, .domain_reset_active,
    .sdram_kept, .sdram_init_done, .sdram_protocol_error,
    .qspi_overflow(overflow), .qspi_write_error(write_error),
    .clear_qspi_overflow(clear_overflow), .clear_qspi_write_error(clear_write_error)
  );

  timer machine_timer (
    .clk_core, .rst_core,
    .access(target_access[TARGET_TIMER]), .req(target_req),
    .rdata(target_rdata[TARGET_TIMER]), .error(target_error[TARGET_TIMER]),
    .mtip, .msip
  );

  semaphores locks (
    .clk_core, .rst_core,
    .access(target_access[TARGET_SEMAPHORE]), .req(target_req), .master(target_master),
    .rdata(target_rdata[TARGET_SEMAPHORE]), .error(target_error[TARGET_SEMAPHORE]),
    .core_reset, .host_interrupt
  );

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) host_irq_n <= 1'b1;
    else          host_irq_n <= !host_interrupt;
  end

  sync_bits #(.WIDTH(1)) sync_bank_reset (
    .clk(clk_core), .rst(rst_core), .d(domain_reset_active[1]), .q(bank_in_reset)
  );

  cache_control cache (
    .clk_core, .rst_core,
    .access(target_access[TARGET_CACHE]), .req(target_req),
    .rdata(target_rdata[TARGET_CACHE]), .error(target_error[TARGET_CACHE]),
    .cc_flush, .cc_invalidate, .cc_inject, .cc_done_toggle,
    .cc_corrected_gray, .cc_uncorrectable_gray, .cc_occupancy_gray, .bank_in_reset
  );

  latency_monitor monitors (
    .clk_core, .rst_core,
    .mon_load_start, .mon_load_done, .mon_load_local,
    .access(target_access[TARGET_MONITOR]), .req(target_req), .next_offset(target_next),
    .rdata(target_rdata[TARGET_MONITOR]), .error(target_error[TARGET_MONITOR])
  );

  assign external_access                = target_access[NTARGET-1:NLOCAL];
  assign external_req                   = target_req;
  assign target_rdata[NTARGET-1:NLOCAL] = external_rdata;
  assign target_error[NTARGET-1:NLOCAL] = external_error;

endmodule
