module ctrl_top (
  input  logic        clk_ref,
  input  logic        reset_n,

  output wire         sdram_clk,
  output wire         sdram_cke,
  output wire         sdram_cs_n,
  output wire         sdram_ras_n,
  output wire         sdram_cas_n,
  output wire         sdram_we_n,
  output wire  [1:0]  sdram_ba,
  output wire  [12:0] sdram_a,
  inout  wire  [31:0] sdram_dq,
  output wire  [3:0]  sdram_dqm,

  input  logic        rgmii0_rxc,
  input  logic        rgmii0_rx_ctl,
  input  logic [3:0]  rgmii0_rxd,
  output logic        rgmii0_txc,
  output logic        rgmii0_tx_ctl,
  output logic [3:0]  rgmii0_txd,
  output logic        rgmii0_mdc,
  inout  wire         rgmii0_mdio,
  output logic        rgmii0_phy_rst_n,
  input  logic        rgmii0_int_n,

  input  logic        rgmii1_rxc,
  input  logic        rgmii1_rx_ctl,
  input  logic [3:0]  rgmii1_rxd,
  output logic        rgmii1_txc,
  output logic        rgmii1_tx_ctl,
  output logic [3:0]  rgmii1_txd,
  output logic        rgmii1_mdc,
  inout  wire         rgmii1_mdio,
  output logic        rgmii1_phy_rst_n,
  input  logic        rgmii1_int_n,

  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        host_irq_n,

  inout  wire  [63:0] dio
);

  import ctrl_pkg::*;

  // clocks and resets
  logic clk_core, clk_bank, clk_sdram, clk_sdram_out, clk_tx, clk_tx90;
  logic rst_core, rst_tx0, rst_tx1, rst_rx0, rst_rx1;
  logic rst_core_power, rst_bank_power, rst_port_core, rst_port_bank;
  logic rst_bank_domain, rst_sdram_domain;
  logic reset_pin;
  logic [6:0] domain_reset_request, domain_reset_active;
  logic sdram_kept, sdram_reset_request;

  // The units see rst_bank and rst_sdram, which the reset link holds until the other
  // side has cleared its fifo ends. rst_sdram also covers a host-requested reset,
  // which the sdram side takes at the end of a slot.
  logic rst_bank, rst_sdram;
  logic [NBANK+NCORE-1:0] rst_bank_near;
  logic [NBANK-1:0]       fifo_clear_near;

  assign reset_pin = ~reset_n;

  clock_reset clocks (
    .clk_ref, .reset_pin, .rgmii0_rxc, .rgmii1_rxc,
    .clk_core, .clk_bank, .clk_sdram, .clk_sdram_out, .clk_tx, .clk_tx90,
    .domain_reset_request, .domain_reset_active, .sdram_kept_at_core(sdram_kept),
    .sdram_reset_request,
    .bank_in_reset (rst_bank),
    .sdram_in_reset(rst_sdram),
    .rst_core, .rst_bank_domain, .rst_sdram_domain, .rst_tx0, .rst_tx1, .rst_rx0, .rst_rx1,
    .rst_core_power, .rst_bank_power, .rst_port_core, .rst_port_bank
  );

  // cores and their ports
  logic [NCORE-1:0]                   core_hold, core_reset, port_busy;
  logic [NCORE-1:0]                   mtip, msip;
  logic [NCORE-1:0]                   mon_load_start, mon_load_done, mon_load_local;
  logic [NCORE-1:0]                   cp_req_valid, cp_req_ready, cp_rsp_valid;
  logic [NCORE-1:0]                   cp_fence_done, cp_discard;
  cp_req_t [NCORE-1:0]                cp_req;
  cp_rsp_t [NCORE-1:0]                cp_rsp;

  logic [NCORE-1:0]                   rb_req_valid, rb_req_ready, rb_rsp_valid;
  rb_req_t [NCORE-1:0]                rb_req;
  rb_rsp_t                            rb_rsp;
  logic [NCORE-1:0]                   hs_req_valid, hs_req_ready, hs_rsp_valid;
  rb_req_t                            hs_req;
  rb_rsp_t [NCORE-1:0]                hs_rsp;

  logic [NCORE-1:0]                   meip;

  // mac buffer ports, used by the serving cores only
  localparam int MAC_CORE = 4;

  logic [NCORE-1:0]                   mb_req_valid, mb_req_ready, mb_rsp_valid;
  rb_req_t [NCORE-1:0]                mb_req;
  rb_rsp_t [NCORE-1:0]                mb_rsp;

  logic [NCORE-1:0][NBANK-1:0]        bank_req_valid, bank_req_ready;
  bank_req_t [NCORE-1:0]              bank_req;
  logic [NBANK-1:0][NCORE-1:0]        bank_rsp_valid;
  bank_rsp_t [NBANK-1:0][NCORE-1:0]   bank_rsp;
  logic [NCORE-1:0][NBANK-1:0]        port_rsp_valid;
  bank_rsp_t [NCORE-1:0][NBANK-1:0]   port_rsp;

  for (genvar c = 0; c < NCORE; c++) begin : g_core
    logic core_rst;

    // sysctl keeps core_reset up until the port has no load outstanding
    assign core_rst = rst_core | core_reset[c];

    core_tile #(.MAC_BUFFER(c >= MAC_CORE)) tile (
      .clk_core,
      .rst           (core_rst),
      .hold          (core_hold[c]),
      .hart_id       (32'(c)),
      .mtip          (mtip[c]),
      .msip          (msip[c]),
      .meip          (meip[c]),
      .cp_req_valid  (cp_req_valid[c]),
      .cp_req_ready  (cp_req_ready[c]),
      .cp_req        (cp_req[c]),
      .cp_rsp_valid  (cp_rsp_valid[c]),
      .cp_rsp        (cp_rsp[c]),
      .cp_fence_done (cp_fence_done[c]),
      .cp_discard    (cp_discard[c]),
      .rb_req_valid  (rb_req_valid[c]),
      .rb_req_ready  (rb_req_ready[c]),
      .rb_req        (rb_req[c]),
      .rb_rsp_valid  (rb_rsp_valid[c]),
      .rb_rsp        (rb_rsp),
      .hs_req_valid  (hs_req_valid[c]),
      .hs_req_ready  (hs_req_ready[c]),
      .hs_req        (hs_req),
      .hs_rsp_valid  (hs_rsp_valid[c]),
      .hs_rsp        (hs_rsp[c]),
      .mb_req_valid  (mb_req_valid[c]),
      .mb_req_ready  (mb_req_ready[c]),
      .mb_req        (mb_req[c]),
      .mb_rsp_valid  (mb_rsp_valid[c]),
      .mb_rsp        (mb_rsp[c])
    );

    // a core reset leaves the port running, so a booked fill completes
    core_port port (
      .clk_core,
      .rst_core,
      .rst_fifo_core  (rst_port_core),
      .clk_bank,
      .rst_bank       (rst_bank_near[NBANK + c]),
      .rst_fifo_bank  (rst_port_bank),
      .cp_req_valid   (cp_req_valid[c]),
      .cp_req_ready   (cp_req_ready[c]),
      .cp_req         (cp_req[c]),
      .cp_rsp_valid   (cp_rsp_valid[c]),
      .cp_rsp         (cp_rsp[c]),
      .cp_fence_done  (cp_fence_done[c]),
      .cp_discard     (cp_discard[c]),
      .port_busy      (port_busy[c]),
      .mon_load_start (mon_load_start[c]),
      .mon_load_done  (mon_load_done[c]),
      .mon_load_local (mon_load_local[c]),
      .req_valid      (bank_req_valid[c]),
      .req_ready      (bank_req_ready[c]),
      .req            (bank_req[c]),
      .rsp_valid      (port_rsp_valid[c]),
      .rsp            (port_rsp[c])
    );
  end

  // bank side of the bank and sdram reset handshake
  logic bank_reset_seen, sdram_reset_seen;
  logic bank_fifo_clear, sdram_fifo_clear;

  reset_link #(.COPIES(NBANK + NCORE), .CLEAR_COPIES(NBANK)) bank_link (
    .clk          (clk_bank),
    .rst          (rst_bank_domain),
    .hold         (1'b0),
    .far_in_reset (rst_sdram),
    .far_seen     (sdram_reset_seen),
    .in_reset     (rst_bank),
    .seen         (bank_reset_seen),
    .fifo_clear   (bank_fifo_clear),
    .in_reset_copy(rst_bank_near),
    .fifo_clear_copy(fifo_clear_near)
  );

  // cache banks and their crossings to the slot side
  logic     [NBANK-1:0] b2s_valid, b2s_ready, b2s_read_valid, b2s_read_ready;
  b2s_msg_t [NBANK-1:0] b2s, b2s_read;
  logic      [NBANK-1:0] fill_write_valid, fill_write_ready, fill_read_valid, fill_read_ready;
  b2s_fill_t [NBANK-1:0] fill_write, fill_read;
  logic     [NBANK-1:0] s2b_read_valid, s2b_read_ready;
  s2b_msg_t [NBANK-1:0] s2b_read;
  logic                   [NBANK-1:0] answer_push, answer_room;
  sdram_pkg::answer_t                 answer;
  sdram_pkg::line_write_t [NBANK-1:0] line_write;

  logic [NBANK-1:0]       cc_flush, cc_invalidate, cc_done_toggle;
  logic [NBANK-1:0][7:0]  cc_inject;
  logic [NBANK-1:0][15:0] cc_corrected_gray, cc_uncorrectable_gray;
  logic [NBANK-1:0][3:0]  cc_occupancy_gray;

  for (genvar b = 0; b < NBANK; b++) begin : g_bank
    logic [NCORE-1:0] req_valid, req_ready;
    logic             flush, invalidate;
    logic [7:0]       inject;
    logic             unused_lookup_valid, unused_port_b_write;
    logic [9:0]       unused_lookup_index, unused_port_b_index;

    for (genvar c = 0; c < NCORE; c++) begin : g_port
      assign req_valid[c]         = bank_req_valid[c][b];
      assign bank_req_ready[c][b] = req_ready[c];
      assign port_rsp_valid[c][b] = bank_rsp_valid[b][c];
      assign port_rsp[c][b]       = bank_rsp[b][c];
    end

    // cache control, clk_core to clk_bank. The toggles are reset only at power-up,
    // because a toggle cleared on one side alone would deliver a command nobody gave.
    pulse_sync sync_flush (
      .src_clk(clk_core), .src_rst(rst_core_power), .src_pulse(cc_flush[b]),
      .dst_clk(clk_bank), .dst_rst(rst_bank_power), .dst_pulse(flush)
    );

    pulse_sync sync_invalidate (
      .src_clk(clk_core), .src_rst(rst_core_power), .src_pulse(cc_invalidate[b]),
      .dst_clk(clk_bank), .dst_rst(rst_bank_power), .dst_pulse(invalidate)
    );

    sync_bits #(.WIDTH(8)) sync_inject (
      .clk(clk_bank), .rst(rst_bank_near[b]), .d(cc_inject[b]), .q(inject)
    );

    cache_bank bank (
      .clk_bank,
      .rst_bank              (rst_bank_near[b]),
      .rst_slot              (fifo_clear_near[b]),
      .req_valid,
      .req_ready,
      .req                   (bank_req),
      .rsp_valid             (bank_rsp_valid[b]),
      .rsp                   (bank_rsp[b]),
      .fill_valid            (fill_write_valid[b]),
      .fill_ready            (fill_write_ready[b]),
      .fill                  (fill_write[b]),
      .b2s_valid             (b2s_valid[b]),
      .b2s_ready             (b2s_ready[b]),
      .b2s                   (b2s[b]),
      .s2b_valid             (s2b_read_valid[b]),
      .s2b_ready             (s2b_read_ready[b]),
      .s2b                   (s2b_read[b]),
      .cc_flush              (flush),
      .cc_invalidate         (invalidate),
      .cc_inject             (inject),
      .cc_done_toggle        (cc_done_toggle[b]),
      .cc_corrected_gray     (cc_corrected_gray[b]),
      .cc_uncorrectable_gray (cc_uncorrectable_gray[b]),
      .cc_occupancy_gray     (cc_occupancy_gray[b]),
      .dbg_lookup_valid      (unused_lookup_valid),
      .dbg_lookup_index      (unused_lookup_index),
      .dbg_port_b_write      (unused_port_b_write),
      .dbg_port_b_index      (unused_port_b_index)
    );

    // each end of every crossing is cleared by its own side of the handshake
    bank_crossing crossing (
      .clk_bank,
      .bank_clear      (bank_fifo_clear),
      .fill_valid      (fill_write_valid[b]),
      .fill_ready      (fill_write_ready[b]),
      .fill            (fill_write[b]),
      .b2s_valid       (b2s_valid[b]),
      .b2s_ready       (b2s_ready[b]),
      .b2s             (b2s[b]),
      .s2b_valid       (s2b_read_valid[b]),
      .s2b_ready       (s2b_read_ready[b]),
      .s2b             (s2b_read[b]),
      .clk_sdram,
      .sdram_clear     (sdram_fifo_clear),
      .slot_fill_valid (fill_read_valid[b]),
      .slot_fill_ready (fill_read_ready[b]),
      .slot_fill       (fill_read[b]),
      .slot_b2s_valid  (b2s_read_valid[b]),
      .slot_b2s_ready  (b2s_read_ready[b]),
      .slot_b2s        (b2s_read[b]),
      .answer_push     (answer_push[b]),
      .answer,
      .answer_room     (answer_room[b]),
      .line_write      (line_write[b])
    );
  end

  // slot side, controller and sdram pins
  logic        sdram_init_done, sdram_protocol_error;
  logic [31:0] frame_count;
  logic        unused_sdram_status;

  assign unused_sdram_status = ^frame_count;

  sdram_side sdram (
    .clk_sdram,
    .clk_sdram_out,
    .rst_sdram        (rst_sdram_domain),
    .reset_request    (sdram_reset_request),
    .bank_in_reset    (rst_bank),
    .bank_reset_seen,
    .sdram_in_reset   (rst_sdram),
    .sdram_reset_seen,
    .fifo_clear       (sdram_fifo_clear),
    .fill_valid       (fill_read_valid),
    .fill_ready       (fill_read_ready),
    .fill_data        (fill_read),
    .b2s_valid        (b2s_read_valid),
    .b2s_ready        (b2s_read_ready),
    .b2s_data         (b2s_read),
    .answer_push,
    .answer,
    .answer_room,
    .line_write,
    .init_done        (sdram_init_done),
    .protocol_error   (sdram_protocol_error),
    .frame_count,
    .sdram_clk,
    .sdram_cke,
    .sdram_cs_n,
    .sdram_ras_n,
    .sdram_cas_n,
    .sdram_we_n,
    .sdram_ba,
    .sdram_a,
    .sdram_dqm,
    .sdram_dq
  );

  // register bus, core control and qspi host port
  logic [3:0] qspi_in, qspi_out, qspi_oe;

  logic [host_pkg::NEXTERNAL-1:0]       external_access, external_error;
  host_pkg::target_req_t                external_req;
  logic [host_pkg::NEXTERNAL-1:0][31:0] external_rdata;

  // the qspi device reset is the pin alone, released asynchronously while sclk is idle
  host host_side (
    .clk_core, .rst_core,
    .qspi_sclk, .qspi_cs_n,
    .rst_qspi              (reset_pin),
    .qspi_io_in            (qspi_in),
    .qspi_io_out           (qspi_out),
    .qspi_io_oe            (qspi_oe),
    .rb_req_valid,
    .rb_req_ready,
    .rb_req,
    .rb_rsp_valid,
    .rb_rsp,
    .hs_req_valid,
    .hs_req_ready,
    .hs_req,
    .hs_rsp_valid,
    .hs_rsp,
    .core_hold,
    .core_reset,
    .port_busy,
    .mtip,
    .msip,
    .domain_reset_request,
    .domain_reset_active,
    .sdram_kept, .sdram_init_done, .sdram_protocol_error,
    .cc_flush,
    .cc_invalidate,
    .cc_inject,
    .cc_done_toggle,
    .cc_corrected_gray,
    .cc_uncorrectable_gray,
    .cc_occupancy_gray,
    .mon_load_start,
    .mon_load_done,
    .mon_load_local,
    .external_access,
    .external_req,
    .external_rdata,
    .external_error,
    .host_irq_n
  );

  for (genvar i = 0; i < 4; i++) begin : g_qspi_pin
    BB pad (.I(qspi_out[i]), .T(~qspi_oe[i]), .O(qspi_in[i]), .B(qspi_io[i]));
  end

  // ethernet macs, mac p served by core MAC_CORE + p
  logic [1:0]      rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [1:0][3:0] rgmii_rxd, rgmii_txd;
  logic [1:0]      rgmii_mdc, rgmii_phy_rst_n, rgmii_int_n;
  logic [1:0]      mdio_out, mdio_oe, mdio_in;
  logic [1:0]      rst_tx, rst_rx, mac_irq;

  assign rgmii_rxc    = {rgmii1_rxc, rgmii0_rxc};
  assign rgmii_rx_ctl = {rgmii1_rx_ctl, rgmii0_rx_ctl};
  assign rgmii_rxd    = {rgmii1_rxd, rgmii0_rxd};
  assign rgmii_int_n  = {rgmii1_int_n, rgmii0_int_n};
  assign rst_tx       = {rst_tx1, rst_tx0};
  assign rst_rx       = {rst_rx1, rst_rx0};

  assign {rgmii1_txc, rgmii0_txc}             = rgmii_txc;
  assign {rgmii1_tx_ctl, rgmii0_tx_ctl}       = rgmii_tx_ctl;
  assign {rgmii1_txd, rgmii0_txd}             = rgmii_txd;
  assign {rgmii1_mdc, rgmii0_mdc}             = rgmii_mdc;
  assign {rgmii1_phy_rst_n, rgmii0_phy_rst_n} = rgmii_phy_rst_n;

  for (genvar p = 0; p < 2; p++) begin : g_mac
    localparam int TARGET = host_pkg::TARGET_MAC0 + p - host_pkg::NLOCAL;
    localparam int CORE   = MAC_CORE + p;

    eth_mac mac (
      .clk_core, .rst_core,
      .reg_access    (external_access[TARGET]),
      .reg_req       (external_req),
      .reg_rdata     (external_rdata[TARGET]),
      .reg_error     (external_error[TARGET]),
      .buf_req_valid (mb_req_valid[CORE]),
      .buf_req_ready (mb_req_ready[CORE]),
      .buf_req       (mb_req[CORE]),
      .buf_rsp_valid (mb_rsp_valid[CORE]),
      .buf_rsp       (mb_rsp[CORE]),
      .irq           (mac_irq[p]),
      .clk_tx, .clk_tx90,
      .rst_tx        (rst_tx[p]),
      .rst_rx        (rst_rx[p]),
      .rgmii_rxc     (rgmii_rxc[p]),
      .rgmii_rx_ctl  (rgmii_rx_ctl[p]),
      .rgmii_rxd     (rgmii_rxd[p]),
      .rgmii_txc     (rgmii_txc[p]),
      .rgmii_tx_ctl  (rgmii_tx_ctl[p]),
      .rgmii_txd     (rgmii_txd[p]),
      .mdc           (rgmii_mdc[p]),
      .mdio_out      (mdio_out[p]),
      .mdio_oe       (mdio_oe[p]),
      .mdio_in       (mdio_in[p]),
      .phy_rst_n     (rgmii_phy_rst_n[p]),
      .phy_int_n     (rgmii_int_n[p])
    );
  end

  BB mdio0_cell (.I(mdio_out[0]), .T(~mdio_oe[0]), .O(mdio_in[0]), .B(rgmii0_mdio));
  BB mdio1_cell (.I(mdio_out[1]), .T(~mdio_oe[1]), .O(mdio_in[1]), .B(rgmii1_mdio));

  // cores without a mac buffer never request
  for (genvar c = 0; c < MAC_CORE; c++) begin : g_no_buffer
    assign mb_req_ready[c] = 1'b0;
    assign mb_rsp_valid[c] = 1'b0;
    assign mb_rsp[c]       = '0;
  end

  // digital i/o
  logic [63:0]      line_in, line_out, line_oe;
  logic [NCORE-1:0] dio_irq;

  dio digital_io (
    .clk_core, .rst_core,
    .reg_access (external_access[host_pkg::TARGET_DIO - host_pkg::NLOCAL]),
    .reg_req    (external_req),
    .reg_rdata  (external_rdata[host_pkg::TARGET_DIO - host_pkg::NLOCAL]),
    .reg_error  (external_error[host_pkg::TARGET_DIO - host_pkg::NLOCAL]),
    .line_in, .line_out, .line_oe,
    .core_irq   (dio_irq)
  );

  for (genvar i = 0; i < 64; i++) begin : g_dio
    BB pad (.I(line_out[i]), .T(~line_oe[i]), .O(line_in[i]), .B(dio[i]));
  end

  assign meip = dio_irq | {mac_irq, {MAC_CORE{1'b0}}};

endmodule
