module clock_reset #(
  parameter int SDRAM_OUT_CPHASE = 6,
  parameter int SDRAM_OUT_FPHASE = 1,
  parameter int PULSE_CYCLES = 64,
  parameter int SDRAM_WAIT_CYCLES = 256
) (
  input  logic       clk_ref,
  input  logic       reset_pin,
  input  logic       rgmii0_rxc,
  input  logic       rgmii1_rxc,

  output logic       clk_core,
  output logic       clk_bank,
  output logic       clk_sdram,
  output logic       clk_sdram_out,
  output logic       clk_tx,
  output logic       clk_tx90,

  input  logic [6:0] domain_reset_request,
  output logic [6:0] domain_reset_active,
  output logic       sdram_kept_at_core,
  input  logic       slot_end,

  output logic       rst_core,
  output logic       rst_bank,
  output logic       rst_sdram,
  output logic       rst_tx0,
  output logic       rst_tx1,
  output logic       rst_rx0,
  output logic       rst_rx1,

  output logic       rst_port_core,
  output logic       rst_port_bank,
  output logic       rst_slot_bank,
  output logic       rst_slot_sdram
);

  localparam int NDOMAIN = 7;
  localparam int CORE = 0;
  localparam int BANK = 1;
  localparam int SDRAM = 2;
  localparam int TX0 = 3;
  localparam int TX1 = 4;
  localparam int RX0 = 5;
  localparam int RX1 = 6;

  localparam int COUNT_W = $clog2(PULSE_CYCLES > SDRAM_WAIT_CYCLES ? PULSE_CYCLES + 1
                                                                   : SDRAM_WAIT_CYCLES + 1);

  // pll a: 25 in, vco 600
  logic clk_sdram_feedback;
  logic lock_a;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "100", FREQUENCY_PIN_CLKOS = "100",
     FREQUENCY_PIN_CLKOS2 = "75", FREQUENCY_PIN_CLKOS3 = "50" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(4),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(6),
    .CLKOP_CPHASE(2),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(6),
    .CLKOS_CPHASE(SDRAM_OUT_CPHASE),
    .CLKOS_FPHASE(SDRAM_OUT_FPHASE),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(8),
    .CLKOS2_CPHASE(2),
    .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"),
    .CLKOS3_DIV(12),
    .CLKOS3_CPHASE(2),
    .CLKOS3_FPHASE(0)
  ) pll_a (
    .CLKI(clk_ref),
    .CLKFB(clk_sdram_feedback),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(clk_sdram_feedback),
    .CLKOS(clk_sdram_out),
    .CLKOS2(clk_bank),
    .CLKOS3(clk_core),
    .LOCK(lock_a)
  );

  assign clk_sdram = clk_sdram_feedback;

  // pll b: reference over the global network, vco 500
  logic clk_tx_feedback;
  logic lock_b;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(4),
    .CLKOP_CPHASE(2),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(4),
    .CLKOS_CPHASE(3),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("DISABLED"),
    .CLKOS3_ENABLE("DISABLED")
  ) pll_b (
    .CLKI(clk_ref),
    .CLKFB(clk_tx_feedback),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(clk_tx_feedback),
    .CLKOS(clk_tx90),
    .LOCK(lock_b)
  );

  assign clk_tx = clk_tx_feedback;

  // asynchronous reset sources per domain
  logic [NDOMAIN-1:0] hard;

  assign hard[CORE]  = reset_pin | ~lock_a;
  assign hard[BANK]  = reset_pin | ~lock_a;
  assign hard[SDRAM] = reset_pin | ~lock_a;
  assign hard[TX0]   = reset_pin | ~lock_b;
  assign hard[TX1]   = reset_pin | ~lock_b;
  assign hard[RX0]   = reset_pin;
  assign hard[RX1]   = reset_pin;

  logic rst_ref;

  reset_sync sync_ref (.clk(clk_ref), .rst_in(reset_pin), .rst_out(rst_ref));

  logic [NDOMAIN-1:0] hard_at_ref;

  sync_bits #(.WIDTH(NDOMAIN), .RESET_VALUE('1)) sync_hard (
    .clk(clk_ref), .rst(rst_ref), .d(hard), .q(hard_at_ref)
  );

  // host requests, clk_core to clk_ref
  logic rst_core_power;
  logic [NDOMAIN-1:0] request_at_ref;

  reset_sync sync_core_power (.clk(clk_core), .rst_in(hard[CORE]), .rst_out(rst_core_power));

  for (genvar d = 0; d < NDOMAIN; d++) begin : g_request
    pulse_sync sync_request (
      .src_clk(clk_core), .src_rst(rst_core_power), .src_pulse(domain_reset_request[d]),
      .dst_clk(clk_ref), .dst_rst(rst_ref), .dst_pulse(request_at_ref[d])
    );
  end

  // domain and fifo resets, each seen back in clk_ref
  logic [NDOMAIN-1:0] hold;
  logic [NDOMAIN-1:0] domain_rst;
  logic [NDOMAIN-1:0] domain_rst_at_ref;
  logic               sdram_request;
  logic               sdram_armed;
  logic               port_hold, slot_hold;
  logic [3:0]         fifo_rst_at_ref;

  reset_sync sync_core  (.clk(clk_core),   .rst_in(hard[CORE] | hold[CORE]), .rst_out(rst_core));
  reset_sync sync_bank  (.clk(clk_bank),   .rst_in(hard[BANK] | hold[BANK]), .rst_out(rst_bank));
  reset_sync sync_sdram (.clk(clk_sdram),
                         .rst_in(hard[SDRAM] | hold[SDRAM] | sdram_armed), .rst_out(rst_sdram));
  reset_sync sync_tx0   (.clk(clk_tx),     .rst_in(hard[TX0] | hold[TX0]),   .rst_out(rst_tx0));
  reset_sync sync_tx1   (.clk(clk_tx),     .rst_in(hard[TX1] | hold[TX1]),   .rst_out(rst_tx1));
  reset_sync sync_rx0   (.clk(rgmii0_rxc), .rst_in(hard[RX0] | hold[RX0]),   .rst_out(rst_rx0));
  reset_sync sync_rx1   (.clk(rgmii1_rxc), .rst_in(hard[RX1] | hold[RX1]),   .rst_out(rst_rx1));

  reset_sync sync_port_core  (.clk(clk_core),  .rst_in(hard[CORE] | port_hold),
                              .rst_out(rst_port_core));
  reset_sync sync_port_bank  (.clk(clk_bank),  .rst_in(hard[BANK] | port_hold),
                              .rst_out(rst_port_bank));
  reset_sync sync_slot_bank  (.clk(clk_bank),  .rst_in(hard[BANK] | slot_hold),
                              .rst_out(rst_slot_bank));
  reset_sync sync_slot_sdram (.clk(clk_sdram), .rst_in(hard[SDRAM] | slot_hold),
                              .rst_out(rst_slot_sdram));

  assign domain_rst = {rst_rx1, rst_rx0, rst_tx1, rst_tx0, rst_sdram, rst_bank, rst_core};

  sync_bits #(.WIDTH(NDOMAIN), .RESET_VALUE('1)) sync_domain_rst (
    .clk(clk_ref), .rst(rst_ref), .d(domain_rst), .q(domain_rst_at_ref)
  );

  sync_bits #(.WIDTH(4), .RESET_VALUE('1)) sync_fifo_rst (
    .clk(clk_ref), .rst(rst_ref),
    .d({rst_slot_sdram, rst_slot_bank, rst_port_bank, rst_port_core}), .q(fifo_rst_at_ref)
  );

  // sdram host reset waits for the end of the current slot
  logic rst_sdram_power;
  logic request_at_sdram;

  reset_sync sync_sdram_power (.clk(clk_sdram), .rst_in(hard[SDRAM]), .rst_out(rst_sdram_power));

  sync_bits #(.WIDTH(1)) sync_sdram_request (
    .clk(clk_sdram), .rst(rst_sdram_power), .d(sdram_request), .q(request_at_sdram)
  );

  always_ff @(posedge clk_sdram or posedge rst_sdram_power) begin
    if (rst_sdram_power)        sdram_armed <= 1'b0;
    else if (!request_at_sdram) sdram_armed <= 1'b0;
    else if (slot_end)          sdram_armed <= 1'b1;
  end

  // sequencer
  typedef enum logic [2:0] {
    RUN,
    REQUEST,
    ASSERT,
    PULSE,
    FIFO_WAIT,
    RELEASE
  } step_t;

  step_t [NDOMAIN-1:0] step;
  logic  [NDOMAIN-1:0] resetting;
  logic                port_clear, slot_clear;
  logic                port_free, slot_free;
  logic                sdram_kept;

  // both ends of a fifo seen asserted, then both seen released
  assign port_clear = fifo_rst_at_ref[0] && fifo_rst_at_ref[1];
  assign slot_clear = fifo_rst_at_ref[2] && fifo_rst_at_ref[3];
  assign port_free  = !port_hold && !fifo_rst_at_ref[0] && !fifo_rst_at_ref[1];
  assign slot_free  = !slot_hold && !fifo_rst_at_ref[2] && !fifo_rst_at_ref[3];

  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref) begin
      port_hold <= 1'b1;
      slot_hold <= 1'b1;
    end else begin
      if (resetting[CORE] || resetting[BANK]) port_hold <= 1'b1;
      else if (port_clear)                    port_hold <= 1'b0;
      if (resetting[BANK] || resetting[SDRAM]) slot_hold <= 1'b1;
      else if (slot_clear)                     slot_hold <= 1'b0;
    end
  end

  for (genvar d = 0; d < NDOMAIN; d++) begin : g_domain
    localparam bit GRACEFUL = (d == SDRAM);

    step_t              state;
    logic               holding;
    logic [COUNT_W-1:0] count;
    logic               fifos_free;

    if (d == CORE) begin : g_core_fifos
      assign fifos_free = port_free;
    end else if (d == BANK) begin : g_bank_fifos
      assign fifos_free = port_free && slot_free;
    end else if (d == SDRAM) begin : g_sdram_fifos
      assign fifos_free = slot_free;
    end else begin : g_no_fifos
      assign fifos_free = 1'b1;
    end

    assign step[d]      = state;
    assign hold[d]      = holding;
    assign resetting[d] = (state == ASSERT) || (state == PULSE);

    always_ff @(posedge clk_ref or posedge rst_ref) begin
      if (rst_ref) begin
        state   <= ASSERT;
        holding <= 1'b1;
        count   <= '0;
      end else if (hard_at_ref[d]) begin
        state   <= ASSERT;
        holding <= 1'b1;
        count   <= '0;
      end else begin
        case (state)
          RUN: begin
            if (request_at_ref[d] && GRACEFUL) begin
              state <= REQUEST;
              count <= COUNT_W'(SDRAM_WAIT_CYCLES);
            end else if (request_at_ref[d]) begin
              state   <= ASSERT;
              holding <= 1'b1;
            end
          end

          // a slot that never ends is cut short, and the contents are then lost
          REQUEST: begin
            if (domain_rst_at_ref[d]) begin
              state <= PULSE;
              count <= COUNT_W'(PULSE_CYCLES);
            end else if (count == '0) begin
              state   <= ASSERT;
              holding <= 1'b1;
            end else begin
              count <= count - 1'b1;
            end
          end

          ASSERT: begin
            if (domain_rst_at_ref[d]) begin
              state <= PULSE;
              count <= COUNT_W'(PULSE_CYCLES);
            end
          end

          PULSE: begin
            if (count == '0) state <= FIFO_WAIT;
            else             count <= count - 1'b1;
          end

          FIFO_WAIT: begin
            if (fifos_free) begin
              state   <= RELEASE;
              holding <= 1'b0;
            end
          end

          RELEASE: begin
            if (!domain_rst_at_ref[d]) state <= RUN;
          end

          default: begin
            state   <= ASSERT;
            holding <= 1'b1;
          end
        endcase
      end
    end
  end

  // the graceful sdram request stays up until the pulse has ended
  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref) begin
      sdram_request <= 1'b0;
      sdram_kept    <= 1'b0;
    end else begin
      if (step[SDRAM] == REQUEST)                     sdram_request <= 1'b1;
      else if (step[SDRAM] == RELEASE || hold[SDRAM]) sdram_request <= 1'b0;

      if (hold[SDRAM])                                   sdram_kept <= 1'b0;
      else if (step[SDRAM] == REQUEST && domain_rst_at_ref[SDRAM]) sdram_kept <= 1'b1;
    end
  end

  // status, clk_ref to clk_core
  logic [7:0] status_at_ref;

  for (genvar d = 0; d < NDOMAIN; d++) begin : g_status
    assign status_at_ref[d] = (step[d] != RUN);
  end
  assign status_at_ref[7] = sdram_kept;

  sync_bits #(.WIDTH(8), .RESET_VALUE(8'h7F)) sync_status (
    .clk(clk_core), .rst(rst_core_power), .d(status_at_ref),
    .q({sdram_kept_at_core, domain_reset_active})
  );

endmodule
