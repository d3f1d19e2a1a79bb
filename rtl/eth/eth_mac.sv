module eth_mac
  import eth_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core,

  input  logic                  reg_access,
  input  host_pkg::target_req_t reg_req,
  output logic [31:0]           reg_rdata,
  output logic                  reg_error,

  input  logic                  buf_req_valid,
  output logic                  buf_req_ready,
  input  ctrl_pkg::rb_req_t     buf_req,
  output logic                  buf_rsp_valid,
  output ctrl_pkg::rb_rsp_t     buf_rsp,

  output logic                  irq,

  input  logic                  clk_tx,
  input  logic                  clk_tx90,
  input  logic                  rst_tx,

  input  logic                  rst_rx,

  input  logic                  rgmii_rxc,
  input  logic                  rgmii_rx_ctl,
  input  logic [3:0]            rgmii_rxd,
  output logic                  rgmii_txc,
  output logic                  rgmii_tx_ctl,
  output logic [3:0]            rgmii_txd,
  output logic                  mdc,
  output logic                  mdio_out,
  output logic                  mdio_oe,
  input  logic                  mdio_in,
  output logic                  phy_rst_n,
  input  logic                  phy_int_n
);

  localparam int QUEUE = 4;
  localparam int MAX_PAYLOAD = 1518;
  localparam int WINDOW_CYCLES = 64;
  localparam int PRESENT_CHANGES = 32;
  localparam int QUIET_CYCLES = 8;
  localparam int STEADY_CYCLES = 1024 - WINDOW_CYCLES;

  // register offsets, in words
  localparam logic [13:0] CONTROL       = 14'h00;
  localparam logic [13:0] STATUS        = 14'h01;
  localparam logic [13:0] RX_HEAD       = 14'h02;
  localparam logic [13:0] RX_TAIL       = 14'h03;
  localparam logic [13:0] RX_RELEASE    = 14'h04;
  localparam logic [13:0] TX_START      = 14'h05;
  localparam logic [13:0] TX_LENGTH     = 14'h06;
  localparam logic [13:0] TX_SEND       = 14'h07;
  localparam logic [13:0] RX_FRAMES     = 14'h08;
  localparam logic [13:0] RX_FULL       = 14'h09;
  localparam logic [13:0] RX_CRC        = 14'h0A;
  localparam logic [13:0] RX_RUNT       = 14'h0B;
  localparam logic [13:0] RX_CUT        = 14'h0C;
  localparam logic [13:0] TX_FRAMES     = 14'h0D;
  localparam logic [13:0] TX_ABORTED    = 14'h0E;
  localparam logic [13:0] COUNTER_CLEAR = 14'h0F;
  localparam logic [13:0] MDIO_COMMAND  = 14'h10;
  localparam logic [13:0] MDIO_DATA     = 14'h11;
  localparam logic [13:0] IRQ_ENABLE    = 14'h12;
  localparam logic [13:0] IRQ_STATUS    = 14'h13;
  localparam logic [13:0] RX_OVERSIZE   = 14'h14;
  localparam logic [13:0] RX_ERROR      = 14'h15;

  // counters, by index
  localparam int C_RX_FRAMES   = 0;
  localparam int C_RX_FULL     = 1;
  localparam int C_RX_CRC      = 2;
  localparam int C_RX_RUNT     = 3;
  localparam int C_RX_CUT      = 4;
  localparam int C_TX_FRAMES   = 5;
  localparam int C_TX_ABORTED  = 6;
  localparam int C_RX_OVERSIZE = 7;
  localparam int C_RX_ERROR    = 8;
  localparam int NCOUNTER      = 9;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data,
                                        input logic [3:0] be);
    for (int b = 0; b < 4; b++)
      if (be[b]) old[8*b +: 8] = data[8*b +: 8];
    return old;
  endfunction

  // resets of the far sides, asserted with rst_core
  logic ring_reset, link_reset;

  reset_sync sync_ring_reset (.clk(rgmii_rxc), .rst_in(rst_core), .rst_out(ring_reset));
  reset_sync sync_link_reset (.clk(clk_tx), .rst_in(rst_core), .rst_out(link_reset));

  // levels seen in clk_core
  logic rx_reset_at_core, tx_reset_at_core, phy_int_at_core, presence_at_core;
  logic presence;

  sync_bits #(.WIDTH(3), .RESET_VALUE(3'b111)) sync_levels (
    .clk(clk_core), .rst(rst_core), .d({rst_rx, rst_tx, phy_int_n}),
    .q({rx_reset_at_core, tx_reset_at_core, phy_int_at_core})
  );

  sync_bits sync_presence (.clk(clk_core), .rst(rst_core), .d(presence), .q(presence_at_core));

  // rx clock presence. A window of 64 cycles needs 32 changes of the toggle, which a
  // clock below about 100 MHz never gives. Eight cycles without a change mark the clock
  // lost and hold the window, which then starts at the next change.
  logic        presence_last, presence_changed, presence_idle, clock_lost, rx_hold;
  logic [5:0]  window, changes;
  logic [2:0]  quiet;
  logic [10:0] steady;

  assign presence_changed = presence_at_core != presence_last;
  assign presence_idle    = !presence_changed && quiet == 3'(QUIET_CYCLES - 1);

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      presence_last <= 1'b0;
      window        <= '0;
      changes       <= '0;
      quiet         <= '0;
      clock_lost    <= 1'b1;
      steady        <= '0;
      rx_hold       <= 1'b1;
    end else begin
      presence_last <= presence_at_core;

      if (presence_changed)                    quiet <= '0;
      else if (quiet != 3'(QUIET_CYCLES - 1)) quiet <= quiet + 1'b1;

      if (presence_idle) begin
        window  <= '0;
        changes <= '0;
      end else begin
        window <= window + 1'b1;
        if (window == 6'(WINDOW_CYCLES - 1))                          changes <= '0;
        else if (presence_changed && changes != 6'(PRESENT_CHANGES)) changes <= changes + 1'b1;
      end

      if (presence_idle)                         clock_lost <= 1'b1;
      else if (window == 6'(WINDOW_CYCLES - 1)) clock_lost <= changes != 6'(PRESENT_CHANGES);

      if (clock_lost) begin
        steady  <= '0;
        rx_hold <= 1'b1;
      end else if (rx_hold) begin
        steady <= steady + 1'b1;
        if (steady == 11'(STEADY_CYCLES - 1)) rx_hold <= 1'b0;
      end
    end
  end

  // registers
  logic [2:0]                  control;
  logic [BUFFER_WORD_BITS-1:0] tx_start;
  logic [10:0]                 tx_length;
  logic [4:0]                  irq_enable, irq_status;
  logic [26:0]                 mdio_command;
  logic [31:0]                 counter [NCOUNTER];

  logic [RING_WORD_BITS-1:0] rx_head, rx_tail;
  logic [6:0]                unreleased, releases;
  logic                      release_read, release_wait;

  logic                  mdio_busy, mdio_done;
  logic [15:0]           mdio_data;
  logic                  sending, queue_full;
  logic [2:0]            queue_count;

  logic [13:0] index;
  logic        write;

  assign index = reg_req.offset[15:2];
  assign write = reg_access && reg_req.write;

  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (index)
      CONTROL:       reg_rdata = {29'h0, control};
      STATUS:        reg_rdata = {27'h0, tx_reset_at_core, !phy_int_at_core, sending,
                                  rx_hold || rx_reset_at_core, !clock_lost};
      RX_HEAD:       reg_rdata = {19'h0, rx_head, 2'b00};
      RX_TAIL:       reg_rdata = {19'h0, rx_tail, 2'b00};
      RX_RELEASE:    reg_rdata = '0;
      TX_START:      reg_rdata = {20'h0, tx_start, 2'b00};
      TX_LENGTH:     reg_rdata = {21'h0, tx_length};
      TX_SEND:       reg_rdata = {30'h0, queue_full, sending};
      RX_FRAMES:     reg_rdata = counter[C_RX_FRAMES];
      RX_FULL:       reg_rdata = counter[C_RX_FULL];
      RX_CRC:        reg_rdata = counter[C_RX_CRC];
      RX_RUNT:       reg_rdata = counter[C_RX_RUNT];
      RX_CUT:        reg_rdata = counter[C_RX_CUT];
      TX_FRAMES:     reg_rdata = counter[C_TX_FRAMES];
      TX_ABORTED:    reg_rdata = counter[C_TX_ABORTED];
      COUNTER_CLEAR: reg_rdata = '0;
      MDIO_COMMAND:  reg_rdata = {mdio_busy, 4'h0, mdio_command};
      MDIO_DATA:     reg_rdata = {16'h0, mdio_data};
      IRQ_ENABLE:    reg_rdata = {27'h0, irq_enable};
      IRQ_STATUS:    reg_rdata = {27'h0, irq_status};
      RX_OVERSIZE:   reg_rdata = counter[C_RX_OVERSIZE];
      RX_ERROR:      reg_rdata = counter[C_RX_ERROR];
      default:       reg_error = 1'b1;
    endcase
  end

  logic [31:0] mdio_written, start_written, length_written;
  logic        mdio_start, send_write, send_refused, send_push;

  assign mdio_written   = merge({5'h0, mdio_command}, reg_req.wdata, reg_req.be);
  assign start_written  = merge({20'h0, tx_start, 2'b00}, reg_req.wdata, reg_req.be);
  assign length_written = merge({21'h0, tx_length}, reg_req.wdata, reg_req.be);
  assign mdio_start   = write && index == MDIO_COMMAND && !mdio_busy && mdio_written[31];
  assign send_write   = write && index == TX_SEND && reg_req.be[0] && reg_req.wdata[0];
  assign send_refused = send_write && tx_length > 11'(MAX_PAYLOAD);
  assign send_push    = send_write && !send_refused && !queue_full;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      control      <= 3'b100;
      phy_rst_n    <= 1'b0;
      tx_start     <= '0;
      tx_length    <= '0;
      irq_enable   <= '0;
      mdio_command <= '0;
    end else if (write) begin
      case (index)
        CONTROL: if (reg_req.be[0]) begin
          control   <= reg_req.wdata[2:0];
          phy_rst_n <= !reg_req.wdata[2];
        end
        TX_START:     tx_start   <= start_written[11:2];
        TX_LENGTH:    tx_length  <= length_written[10:0];
        IRQ_ENABLE:   if (reg_req.be[0]) irq_enable <= reg_req.wdata[4:0];
        MDIO_COMMAND: if (!mdio_busy) mdio_command <= mdio_written[26:0];
        default: ;
      endcase
    end
  end

  // the four value handshakes
  rx_report_t rx_report, rx_report_at_core, rx_report_seen;
  tx_report_t tx_report, tx_report_at_core, tx_report_seen;
  offer_t     offer, offer_at_tx;
  logic       rx_report_update, tx_report_update, unused_offer_update, unused_head_update;
  logic [RING_WORD_BITS-1:0] head_at_rx;

  eth_handshake #(.WIDTH($bits(rx_report_t))) rx_report_handshake (
    .source_clk(rgmii_rxc), .source_rst(ring_reset), .source_value(rx_report),
    .target_clk(clk_core), .target_rst(rst_core), .target_value(rx_report_at_core),
    .target_update(rx_report_update)
  );

  eth_handshake #(.WIDTH(RING_WORD_BITS)) head_handshake (
    .source_clk(clk_core), .source_rst(rst_core), .source_value(rx_head),
    .target_clk(rgmii_rxc), .target_rst(ring_reset), .target_value(head_at_rx),
    .target_update(unused_head_update)
  );

  eth_handshake #(.WIDTH($bits(offer_t))) offer_handshake (
    .source_clk(clk_core), .source_rst(rst_core), .source_value(offer),
    .target_clk(clk_tx), .target_rst(link_reset), .target_value(offer_at_tx),
    .target_update(unused_offer_update)
  );

  eth_handshake #(.WIDTH($bits(tx_report_t))) tx_report_handshake (
    .source_clk(clk_tx), .source_rst(link_reset), .source_value(tx_report),
    .target_clk(clk_core), .target_rst(rst_core), .target_value(tx_report_at_core),
    .target_update(tx_report_update)
  );

  // differences since the last report taken, zero between reports
  logic [2:0] stored_step, full_step, crc_step, error_step, runt_step, oversize_step, cut_step;
  logic [2:0] taken_step, sent_step, aborted_step;

  assign stored_step   = rx_report_update ? rx_report_at_core.stored   - rx_report_seen.stored   : '0;
  assign full_step     = rx_report_update ? rx_report_at_core.full     - rx_report_seen.full     : '0;
  assign crc_step      = rx_report_update ? rx_report_at_core.crc      - rx_report_seen.crc      : '0;
  assign error_step    = rx_report_update ? rx_report_at_core.error    - rx_report_seen.error    : '0;
  assign runt_step     = rx_report_update ? rx_report_at_core.runt     - rx_report_seen.runt     : '0;
  assign oversize_step = rx_report_update ? rx_report_at_core.oversize - rx_report_seen.oversize : '0;
  assign cut_step      = rx_report_update ? rx_report_at_core.cut      - rx_report_seen.cut      : '0;

  assign taken_step   = tx_report_update ? tx_report_at_core.taken   - tx_report_seen.taken   : '0;
  assign sent_step    = tx_report_update ? tx_report_at_core.sent    - tx_report_seen.sent    : '0;
  assign aborted_step = tx_report_update ? tx_report_at_core.aborted - tx_report_seen.aborted : '0;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      rx_report_seen <= '0;
      tx_report_seen <= '0;
      rx_tail        <= '0;
    end else begin
      if (rx_report_update) begin
        rx_report_seen <= rx_report_at_core;
        rx_tail        <= rx_report_at_core.tail;
      end
      if (tx_report_update) tx_report_seen <= tx_report_at_core;
    end
  end

  // counters and interrupts
  logic       counter_clear;
  logic [3:0] counter_step [NCOUNTER];
  logic [4:0] irq_event;
  logic       phy_int_last;

  assign counter_clear = write && index == COUNTER_CLEAR && reg_req.be[0] && reg_req.wdata[0];

  always_comb begin
    counter_step[C_RX_FRAMES]   = {1'b0, stored_step};
    counter_step[C_RX_FULL]     = {1'b0, full_step};
    counter_step[C_RX_CRC]      = {1'b0, crc_step};
    counter_step[C_RX_RUNT]     = {1'b0, runt_step};
    counter_step[C_RX_CUT]      = {1'b0, cut_step};
    counter_step[C_TX_FRAMES]   = {1'b0, sent_step};
    counter_step[C_TX_ABORTED]  = {1'b0, aborted_step} + {3'b0, send_refused};
    counter_step[C_RX_OVERSIZE] = {1'b0, oversize_step};
    counter_step[C_RX_ERROR]    = {1'b0, error_step};
  end

  // a carry out of the sum saturates the counter
  logic [32:0] counter_sum [NCOUNTER];

  always_comb begin
    for (int c = 0; c < NCOUNTER; c++) counter_sum[c] = {1'b0, counter[c]} + 33'(counter_step[c]);
  end

  assign irq_event[0] = stored_step != '0;
  assign irq_event[1] = sent_step != '0 || aborted_step != '0 || send_refused;
  assign irq_event[2] = full_step != '0 || crc_step != '0 || error_step != '0 ||
                        runt_step != '0 || oversize_step != '0 || cut_step != '0;
  assign irq_event[3] = phy_int_last && !phy_int_at_core;
  assign irq_event[4] = mdio_done;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      for (int c = 0; c < NCOUNTER; c++) counter[c] <= '0;
      irq_status   <= '0;
      phy_int_last <= 1'b1;
    end else begin
      for (int c = 0; c < NCOUNTER; c++) begin
        if (counter_clear)           counter[c] <= 32'(counter_step[c]);
        else if (counter_sum[c][32]) counter[c] <= 32'hFFFF_FFFF;
        else                         counter[c] <= counter_sum[c][31:0];
      end

      phy_int_last <= phy_int_at_core;

      if (write && index == IRQ_STATUS && reg_req.be[0])
        irq_status <= (irq_status & ~reg_req.wdata[4:0]) | irq_event;
      else
        irq_status <= irq_status | irq_event;
    end
  end

  assign irq = |(irq_status & irq_enable);

  // send queue, the oldest entry offered to the transmit side
  logic [BUFFER_WORD_BITS-1:0] queue_start  [QUEUE];
  logic [10:0]                 queue_length [QUEUE];
  logic [1:0]                  queue_read, queue_write;
  logic                        offer_open, offer_taken;
  logic [2:0]                  in_flight;

  assign queue_full  = queue_count == 3'(QUEUE);
  assign offer_taken = offer_open && tx_report_at_core.taken == offer.number;
  assign sending     = queue_count != '0 || in_flight != '0;

  always_ff @(posedge clk_core) begin
    if (send_push) begin
      queue_start[queue_write]  <= tx_start;
      queue_length[queue_write] <= tx_length;
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
      offer_open  <= 1'b0;
      offer       <= '0;
      in_flight   <= '0;
    end else begin
      if (send_push) queue_write <= queue_write + 1'b1;
      if (offer_taken) queue_read <= queue_read + 1'b1;
      queue_count <= queue_count + 3'(send_push) - 3'(offer_taken);

      // a send into an empty queue is offered in its own cycle
      if (offer_taken) begin
        offer_open <= 1'b0;
      end else if (!offer_open && queue_count != '0) begin
        offer_open   <= 1'b1;
        offer.number <= offer.number + 1'b1;
        offer.start  <= queue_start[queue_read];
        offer.length <= queue_length[queue_read];
      end else if (!offer_open && send_push) begin
        offer_open   <= 1'b1;
        offer.number <= offer.number + 1'b1;
        offer.start  <= tx_start;
        offer.length <= tx_length;
      end

      in_flight <= in_flight + taken_step - sent_step - aborted_step;
    end
  end

  // releases: each reads its header at the head through the ring's core port
  logic                      release_write, release_taken;
  logic [31:0]               ring_read_data;
  logic [RING_WORD_BITS-1:0] frame_words;

  assign release_write = write && index == RX_RELEASE;
  assign release_taken = release_write && unreleased != '0;
  assign release_read  = releases != '0 && !release_wait;
  assign frame_words   = RING_WORD_BITS'((ring_read_data[10:0] + 11'd3) >> 2) + 1'b1;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      rx_head      <= '0;
      unreleased   <= '0;
      releases     <= '0;
      release_wait <= 1'b0;
    end else begin
      unreleased   <= unreleased + 7'(stored_step) - 7'(release_taken);
      releases     <= releases + 7'(release_taken) - 7'(release_wait);
      release_wait <= release_read;
      if (release_wait) rx_head <= rx_head + frame_words;
    end
  end

  // buffer window: ring 0x0000-0x1fff read only, tx buffer 0x2000-0x2fff
  logic        accept, at_ring, at_buffer;
  logic        answer_ring, answer_buffer;
  logic [31:0] buffer_read_data;

  assign buf_req_ready = !rst_core && !release_read;
  assign accept        = buf_req_valid && buf_req_ready;
  assign at_ring       = !buf_req.addr[13];
  assign at_buffer     = buf_req.addr[13:12] == 2'b10;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      buf_rsp_valid <= 1'b0;
      buf_rsp.error <= 1'b0;
      answer_ring   <= 1'b0;
      answer_buffer <= 1'b0;
    end else begin
      buf_rsp_valid <= accept;
      buf_rsp.error <= accept && !(at_buffer || (at_ring && !buf_req.write));
      answer_ring   <= accept && at_ring && !buf_req.write;
      answer_buffer <= accept && at_buffer && !buf_req.write;
    end
  end

  always_comb begin
    buf_rsp.rdata = '0;
    if (answer_ring)   buf_rsp.rdata = ring_read_data;
    if (answer_buffer) buf_rsp.rdata = buffer_read_data;
  end

  // rx ring, written on the rx clock, read by the core
  logic                      ring_write;
  logic [RING_WORD_BITS-1:0] ring_write_address;
  logic [31:0]               ring_write_data, unused_ring_data;

  eth_buffer_ram #(.ADDRESS_BITS(RING_WORD_BITS)) ring (
    .clk_a(rgmii_rxc), .enable_a(ring_write), .write_a({4{ring_write}}),
    .address_a(ring_write_address), .write_data_a(ring_write_data),
    .read_data_a(unused_ring_data),
    .clk_b(clk_core), .enable_b(release_read || (accept && at_ring)),
    .address_b(release_read ? rx_head : buf_req.addr[12:2]), .read_data_b(ring_read_data)
  );

  // tx buffer, written and read by the core, read on clk_tx
  logic [BUFFER_WORD_BITS-1:0] tx_read_address;
  logic [31:0]                 tx_read_data;

  eth_buffer_ram #(.ADDRESS_BITS(BUFFER_WORD_BITS)) buffer (
    .clk_a(clk_core), .enable_a(accept && at_buffer),
    .write_a(buf_req.write ? buf_req.be : 4'b0000),
    .address_a(buf_req.addr[11:2]), .write_data_a(buf_req.wdata),
    .read_data_a(buffer_read_data),
    .clk_b(clk_tx), .enable_b(1'b1), .address_b(tx_read_address), .read_data_b(tx_read_data)
  );

  eth_rx receive (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .ring_reset, .rst_rx, .clock_hold(rx_hold), .enable(control[0]), .head(head_at_rx),
    .ring_write, .ring_write_address, .ring_write_data,
    .report(rx_report), .presence
  );

  eth_tx transmit (
    .clk_tx, .clk_tx90, .link_reset, .rst_tx, .enable(control[1]), .offer(offer_at_tx),
    .buffer_address(tx_read_address), .buffer_data(tx_read_data),
    .report(tx_report),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  eth_mdio management (
    .clk(clk_core), .rst(rst_core),
    .start(mdio_start), .write(mdio_written[26]), .phy_address(mdio_written[25:21]),
    .register_address(mdio_written[20:16]), .write_data(mdio_written[15:0]),
    .busy(mdio_busy), .done(mdio_done), .read_data(mdio_data),
    .mdc, .mdio_out, .mdio_oe, .mdio_in
  );

  logic unused;

  assign unused = ^{buf_req.addr[31:14], buf_req.addr[1:0], unused_ring_data, unused_offer_update,
                    unused_head_update, rx_report_seen.tail, start_written, length_written[31:11],
                    mdio_written[30:27]};

endmodule
