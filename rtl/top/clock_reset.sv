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

  output logic       sdram_reset_request,
  input  logic       bank_in_reset,
  input  logic       sdram_in_reset,

  output logic       rst_core,
  output logic       rst_bank_domain,
  output logic       rst_sdram_domain,
  output logic       rst_tx0,
  output logic       rst_tx1,
  output logic       rst_rx0,
  output logic       rst_rx1,

  output logic       rst_core_power,
  output logic       rst_bank_power,

  output logic       rst_port_core,
  output logic       rst_port_bank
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

  // A lock loss shorter than a clk_ref period must still give one full sequence. Each
  // source sets a flop asynchronously, which keeps the domain in reset until the
  // sequencer holds it, so the reset neither goes unseen nor drops in between.
  logic [NDOMAIN-1:0] hard_caught, hard_at_ref;
  logic [NDOMAIN-1:0] hold;
  logic               port_hold;

  for (genvar d = 0; d < NDOMAIN; d++) begin : g_hard
    localparam bit PORTS = (d == CORE || d == BANK);

    logic caught;

    always_ff @(posedge clk_ref or posedge hard[d]) begin
      if (hard[d])                               caught <= 1'b1;
      else if (hold[d] && (port_hold || !PORTS)) caught <= 1'b0;
    end

    assign hard_caught[d] = caught;
  end

  sync_bits #(.WIDTH(NDOMAIN), .RESET_VALUE('1)) sync_hard (
    .clk(clk_ref), .rst(rst_ref), .d(hard_caught), .q(hard_at_ref)
  );

  // power resets, for crossings that must survive a host-requested reset
  reset_sync sync_core_power (.clk(clk_core), .rst_in(hard[CORE]), .rst_out(rst_core_power));
  reset_sync sync_bank_power (.clk(clk_bank), .rst_in(hard[BANK]), .rst_out(rst_bank_power));

  // host requests are levels held until the domain shows its reset, so only
  // the rising edge starts a sequence
  logic [NDOMAIN-1:0] request_level, request_level_q, request_at_ref;

  sync_bits #(.WIDTH(NDOMAIN)) sync_request (
    .clk(clk_ref), .rst(rst_ref), .d(domain_reset_request), .q(request_level)
  );

  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref) request_level_q <= '0;
    else         request_level_q <= request_level;
  end

  assign request_at_ref = request_level & ~request_level_q;

  // domain and port fifo resets, each seen back in clk_ref
  logic [NDOMAIN-1:0] reset_in;
  logic [NDOMAIN-1:0] domain_rst;
  logic [NDOMAIN-1:0] domain_rst_at_ref;
  logic [1:0]         fifo_rst_at_ref;

  assign reset_in = hard | hard_caught | hold;

  reset_sync sync_core  (.clk(clk_core),   .rst_in(reset_in[CORE]),  .rst_out(rst_core));
  reset_sync sync_bank  (.clk(clk_bank),   .rst_in(reset_in[BANK]),  .rst_out(rst_bank_domain));
  reset_sync sync_sdram (.clk(clk_sdram),  .rst_in(reset_in[SDRAM]), .rst_out(rst_sdram_domain));
  reset_sync sync_tx0   (.clk(clk_tx),     .rst_in(reset_in[TX0]),   .rst_out(rst_tx0));
  reset_sync sync_tx1   (.clk(clk_tx),     .rst_in(reset_in[TX1]),   .rst_out(rst_tx1));
  reset_sync sync_rx0   (.clk(rgmii0_rxc), .rst_in(reset_in[RX0]),   .rst_out(rst_rx0));
  reset_sync sync_rx1   (.clk(rgmii1_rxc), .rst_in(reset_in[RX1]),   .rst_out(rst_rx1));

  reset_sync sync_port_core (.clk(clk_core),
                             .rst_in(hard[CORE] | hard_caught[CORE] | port_hold),
                             .rst_out(rst_port_core));
  reset_sync sync_port_bank (.clk(clk_bank),
                             .rst_in(hard[BANK] | hard_caught[BANK] | port_hold),
                             .rst_out(rst_port_bank));

  // the bank and sdram domains count as in reset until their own handshake has
  // cleared both ends of the fifos between them
  assign domain_rst = {rst_rx1, rst_rx0, rst_tx1, rst_tx0, sdram_in_reset, bank_in_reset,
                       rst_core};

  sync_bits #(.WIDTH(NDOMAIN), .RESET_VALUE('1)) sync_domain_rst (
    .clk(clk_ref), .rst(rst_ref), .d(domain_rst), .q(domain_rst_at_ref)
  );

  sync_bits #(.WIDTH(2), .RESET_VALUE('1)) sync_fifo_rst (
    .clk(clk_ref), .rst(rst_ref), .d({rst_port_bank, rst_port_core}), .q(fifo_rst_at_ref)
  );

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
  logic  [NDOMAIN-1:0] resetting, active;
  logic                port_clear, port_free;
  logic                sdram_kept;

  // both ends of a port fifo seen asserted, then both seen released
  assign port_clear = fifo_rst_at_ref[0] && fifo_rst_at_ref[1];
  assign port_free  = !port_hold && !fifo_rst_at_ref[0] && !fifo_rst_at_ref[1];

  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref)                             port_hold <= 1'b1;
    else if (resetting[CORE] || resetting[BANK]) port_hold <= 1'b1;
    else if (port_clear)                     port_hold <= 1'b0;
  end

  for (genvar d = 0; d < NDOMAIN; d++) begin : g_domain
    localparam bit GRACEFUL = (d == SDRAM);

    step_t              state;
    logic               holding, in_sequence;
    logic [COUNT_W-1:0] count;
    logic               fifos_free;

    if (d == CORE || d == BANK) begin : g_port_fifos
      assign fifos_free = port_free;
    end else begin : g_no_fifos
      assign fifos_free = 1'b1;
    end

    assign step[d]      = state;
    assign hold[d]      = holding;
    assign active[d]    = in_sequence;
    assign resetting[d] = (state == ASSERT) || (state == PULSE);

    always_ff @(posedge clk_ref or posedge rst_ref) begin
      if (rst_ref) begin
        state       <= ASSERT;
        holding     <= 1'b1;
        in_sequence <= 1'b1;
        count       <= '0;
      end else if (hard_at_ref[d]) begin
        state       <= ASSERT;
        holding     <= 1'b1;
        in_sequence <= 1'b1;
        count       <= '0;
      end else begin
        case (state)
          RUN: begin
            in_sequence <= request_at_ref[d];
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
            if (!domain_rst_at_ref[d]) begin
              state       <= RUN;
              in_sequence <= 1'b0;
            end
          end

          default: begin
            state       <= ASSERT;
            holding     <= 1'b1;
            in_sequence <= 1'b1;
          end
        endcase
      end
    end

`ifndef SYNTHESIS
    always @(posedge clk_ref)
      if (in_sequence != (state != RUN))
        $error("reset sequencer: the status of domain %0d differs from its step", d);
`endif
  end

  // the graceful sdram request stays up until the pulse has ended; the slot
  // side takes it at the end of a slot
  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref) begin
      sdram_reset_request <= 1'b0;
      sdram_kept          <= 1'b0;
    end else begin
      if (step[SDRAM] == REQUEST)                     sdram_reset_request <= 1'b1;
      else if (step[SDRAM] == RELEASE || hold[SDRAM]) sdram_reset_request <= 1'b0;

      if (hold[SDRAM])                                             sdram_kept <= 1'b0;
      else if (step[SDRAM] == REQUEST && domain_rst_at_ref[SDRAM]) sdram_kept <= 1'b1;
    end
  end

  // status, clk_ref to clk_core. Each bit is a register of its own, set and cleared
  // with the step, because a decode of the three step bits can glitch through RUN.
  sync_bits #(.WIDTH(8), .RESET_VALUE(8'h7F)) sync_status (
    .clk(clk_core), .rst(rst_core_power), .d({sdram_kept, active}),
    .q({sdram_kept_at_core, domain_reset_active})
  );

endmodule
