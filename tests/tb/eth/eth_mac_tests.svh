  // registers
  localparam logic [15:0] CONTROL = 16'h00;
  localparam logic [15:0] STATUS = 16'h04;
  localparam logic [15:0] RX_HEAD = 16'h08;
  localparam logic [15:0] RX_TAIL = 16'h0C;
  localparam logic [15:0] RX_RELEASE = 16'h10;
  localparam logic [15:0] TX_START = 16'h14;
  localparam logic [15:0] TX_LENGTH = 16'h18;
  localparam logic [15:0] TX_SEND = 16'h1C;
  localparam logic [15:0] COUNTERS = 16'h20;
  localparam logic [15:0] COUNTER_CLEAR = 16'h3C;
  localparam logic [15:0] MDIO_COMMAND = 16'h40;
  localparam logic [15:0] MDIO_DATA = 16'h44;
  localparam logic [15:0] IRQ_ENABLE = 16'h48;
  localparam logic [15:0] IRQ_STATUS = 16'h4C;

  localparam int RX_FRAMES = 0;
  localparam int RX_FULL = 1;
  localparam int RX_CRC = 2;
  localparam int RX_LENGTH = 3;
  localparam int RX_RESET = 4;
  localparam int TX_FRAMES = 5;
  localparam int TX_ABORTED = 6;
  localparam int NCOUNTER = 7;

  localparam string COUNTER_NAMES [NCOUNTER] = '{"RX frames", "RX full", "RX CRC", "RX length",
                                                "RX reset", "TX frames", "TX aborted"};

  localparam int RING_BYTES = 8192;
  localparam int TX_BASE = 32'h2000;
  localparam int TX_BYTES = 4096;

  // one agent process drives both windows, so the access sequence is built once
  bit          agent_go = 1'b0;
  bit          agent_done = 1'b0;
  bit          agent_buffer, agent_write;
  logic [31:0] agent_address, agent_wdata, agent_rdata;
  logic [3:0]  agent_be;
  logic        agent_error;
  bit          agent_expect_ok, agent_compare;
  logic [31:0] agent_expected, agent_mask;
  string       agent_what;
  realtime     access_edge;
  int          buf_wait_limit = 200;

  initial forever begin
    int waited;
    wait (agent_go);
    @(posedge clk_core);
    #1;
    if (!agent_buffer) begin

      // register window, answer taken in the access cycle
      reg_access = 1'b1;
      reg_req.write = agent_write;
      reg_req.offset = agent_address[15:2];
      reg_req.wdata = agent_wdata;
      reg_req.be = agent_be;
      @(negedge clk_core);
      agent_rdata = reg_rdata;
      agent_error = reg_error;
      @(posedge clk_core);
      access_edge = $realtime;
      #1;
      reg_access = 1'b0;
      reg_req = '0;
    end else begin

      // buffer window, one request at a time as a core load or store
      buf_req_valid = 1'b1;
      buf_req.write = agent_write;
      buf_req.addr = 32'h2000_0000 | agent_address;
      buf_req.wdata = agent_wdata;
      buf_req.be = agent_be;
      waited = 0;
      forever begin
        @(negedge clk_core);
        if (buf_req_ready) break;
        if (++waited > buf_wait_limit) begin
          fail($sformatf("buffer request at %04x not accepted in %0d cycles", agent_address, waited));
          break;
        end
      end
      @(posedge clk_core);
      #1;
      buf_req_valid = 1'b0;
      buf_req = '0;
      waited = 0;
      while (!buf_rsp_valid) begin
        @(negedge clk_core);
        if (buf_rsp_valid) break;
        @(posedge clk_core);
        #1;
        if (++waited > buf_wait_limit) begin
          fail($sformatf("no buffer answer at %04x in %0d cycles", agent_address, waited));
          break;
        end
      end
      agent_rdata = buf_rsp.rdata;
      agent_error = buf_rsp.error;
    end
    if (agent_expect_ok && agent_error)
      fail($sformatf("%s %s at %04x answered an error", agent_buffer ? "buffer" : "register",
                     agent_write ? "write" : "read", agent_address));
    if (agent_compare && (agent_rdata & agent_mask) != (agent_expected & agent_mask))
      fail($sformatf("%s reads %08x, expected %08x under mask %08x", agent_what, agent_rdata,
                     agent_expected, agent_mask));
    else if (agent_compare) checks++;
    agent_done = 1'b1;
    wait (!agent_go);
    agent_done = 1'b0;
  end

  task automatic agent_access(bit buffer, bit write, logic [31:0] address, logic [31:0] wdata,
                              logic [3:0] be, output logic [31:0] rdata, output logic error);
    if (agent_go) fail("two processes used the bus agent at once");
    agent_expect_ok = 1'b0;
    agent_compare = 1'b0;
    agent_run(buffer, write, address, wdata, be);
    rdata = agent_rdata;
    error = agent_error;
  endtask

  task automatic agent_run(bit buffer, bit write, logic [31:0] address, logic [31:0] wdata,
                           logic [3:0] be);
    agent_buffer = buffer;
    agent_write = write;
    agent_address = address;
    agent_wdata = wdata;
    agent_be = be;
    agent_go = 1'b1;
    wait (agent_done);
    agent_go = 1'b0;
    wait (!agent_done);
  endtask

  task automatic reg_access_cycle(bit write, logic [15:0] offset, logic [31:0] wdata,
                                  logic [3:0] be, output logic [31:0] rdata, output logic error);
    agent_access(1'b0, write, 32'(offset), wdata, be, rdata, error);
  endtask

  task automatic reg_write(logic [15:0] offset, logic [31:0] value, logic [3:0] be = 4'hF);
    agent_expect_ok = 1'b1;
    agent_compare = 1'b0;
    agent_run(1'b0, 1'b1, 32'(offset), value, be);
  endtask

  task automatic reg_read(logic [15:0] offset, output logic [31:0] value);
    agent_expect_ok = 1'b1;
    agent_compare = 1'b0;
    agent_run(1'b0, 1'b0, 32'(offset), '0, 4'hF);
    value = agent_rdata;
  endtask

  task automatic reg_expect(logic [15:0] offset, logic [31:0] expected, logic [31:0] mask,
                            string what);
    agent_expect_ok = 1'b1;
    agent_compare = 1'b1;
    agent_expected = expected;
    agent_mask = mask;
    agent_what = what;
    agent_run(1'b0, 1'b0, 32'(offset), '0, 4'hF);
  endtask

  task automatic buf_access(bit write, logic [31:0] address, logic [31:0] wdata, logic [3:0] be,
                            output logic [31:0] rdata, output logic error);
    agent_access(1'b1, write, address, wdata, be, rdata, error);
  endtask

  task automatic buf_write(logic [31:0] address, logic [31:0] value, logic [3:0] be = 4'hF);
    agent_expect_ok = 1'b1;
    agent_compare = 1'b0;
    agent_run(1'b1, 1'b1, address, value, be);
  endtask

  task automatic buf_read(logic [31:0] address, output logic [31:0] value);
    agent_expect_ok = 1'b1;
    agent_compare = 1'b0;
    agent_run(1'b1, 1'b0, address, '0, 4'hF);
    value = agent_rdata;
  endtask

  // counters by offset, in the order of the interface's table
  localparam int NCOUNT = 9;
  localparam logic [15:0] COUNTER_OFFSET [NCOUNT] = '{16'h20, 16'h54, 16'h50, 16'h2C, 16'h28,
                                                      16'h24, 16'h30, 16'h34, 16'h38};
  localparam string COUNTER_NAME [NCOUNT] = '{"RX frames", "RX error", "RX oversize", "RX runt",
                                              "RX CRC", "RX ring full", "RX reset", "TX frames",
                                              "TX aborted"};
  localparam int C_RX_FRAMES = 0;
  localparam int C_RX_ERROR = 1;
  localparam int C_RX_OVERSIZE = 2;
  localparam int C_RX_RUNT = 3;
  localparam int C_RX_CRC = 4;
  localparam int C_RX_FULL = 5;
  localparam int C_RX_RESET = 6;
  localparam int C_TX_FRAMES = 7;
  localparam int C_TX_ABORTED = 8;

  localparam int IRQ_STORED = 0;
  localparam int IRQ_SENT = 1;
  localparam int IRQ_DROPPED = 2;
  localparam int IRQ_PHY = 3;
  localparam int IRQ_MDIO = 4;

  // reference state of the mac
  typedef struct {
    int     offset;
    bytes_t frame;
  } stored_t;

  typedef struct {
    bytes_t frame;
    bit     error;
    bit     ignore;
  } received_t;

  int           ref_head = 0;
  int           ref_tail = 0;
  stored_t      ring[$];
  longint       ref_count [NCOUNT];
  logic [4:0]   ref_irq = '0;
  logic [4:0]   ref_irq_enable = '0;
  bit           rx_enabled = 1'b0;
  byte unsigned tx_image [TX_BYTES];
  received_t    rx_pending[int];
  bit           rx_cut[int];
  int           rx_judged = 0;
  int           ring_words = RING_BYTES / 4 - 1;

  function automatic int ring_need(int length);
    return 4 + ((length + 3) / 4) * 4;
  endfunction

  function automatic int ring_used();
    return (ref_tail - ref_head + RING_BYTES) % RING_BYTES;
  endfunction

  function automatic void count(int counter);
    if (ref_count[counter] < 64'hFFFF_FFFF) ref_count[counter]++;
    if (counter == C_RX_FRAMES) ref_irq[IRQ_STORED] = 1'b1;
    else if (counter == C_TX_FRAMES || counter == C_TX_ABORTED) ref_irq[IRQ_SENT] = 1'b1;
    else ref_irq[IRQ_DROPPED] = 1'b1;
  endfunction

  // the verdict on one received frame, first reason of the counter table
  function automatic void judge_rx(received_t item, bit was_cut);
    int length;
    bit good_fcs;
    length = item.frame.size();
    good_fcs = fcs_good(item.frame);
    if (fault == "ref_fcs" && rx_judged == 3) good_fcs = !good_fcs;
    if (was_cut) begin
      if (!item.ignore) count(C_RX_RESET);
    end else if (item.ignore) begin
    end else if (item.error) count(C_RX_ERROR);
    else if (length > MAX_FRAME) count(C_RX_OVERSIZE);
    else if (length < MIN_FRAME) count(C_RX_RUNT);
    else if (!good_fcs) count(C_RX_CRC);
    else if (ring_used() + ring_need(length) > ring_words * 4 + (fault == "ref_full" ? 4 : 0))
      count(C_RX_FULL);
    else begin
      ring.push_back('{ref_tail, item.frame});
      ref_tail = (ref_tail + ring_need(length)) % RING_BYTES;
      count(C_RX_FRAMES);
    end
    rx_judged++;
  endfunction

  // verdicts follow the line, so a release written while the line is idle counts
  initial begin
    forever begin
      #8;
      while (rx_pending.exists(rx_judged) &&
             (phy.last_sent >= rx_judged || phy.frame_cut(rx_judged))) begin
        received_t item;
        item = rx_pending[rx_judged];
        rx_pending.delete(rx_judged);
        judge_rx(item, phy.frame_cut(rx_judged) || rx_cut.exists(rx_judged));
      end
    end
  end

  // frame given without fcs, a bad fcs has one bit inverted
  task automatic rx_send(bytes_t data, int gap = MIN_GAP, bit bad_fcs = 1'b0, int error_at = -1,
                         bit ignore = 1'b0);
    bytes_t frame;
    int id, position;
    frame = with_fcs(data);
    if (bad_fcs) begin
      position = frame.size() - 1 - source.range(0, 3);
      frame[position] = frame[position] ^ 8'(1 << source.range(0, 7));
    end
    id = phy.send_wire(frame, gap, error_at);
    rx_pending[id] = '{frame, error_at >= 0, ignore || !rx_enabled};
  endtask

  task automatic rx_send_sized(int total, int gap = MIN_GAP);
    rx_send(source.data(total, phy.frames_queued), gap);
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  // after the line, the tail and the report crossings have settled
  task automatic rx_settle();
    phy.wait_idle();
    #300;
    while (rx_pending.exists(rx_judged)) #8;
  endtask

  task automatic check_counters_body(string where);
    logic [31:0] value;
    for (int c = 0; c < NCOUNT; c++) begin
      longint expected;
      expected = ref_count[c];
      if (fault == "ref_counter" && c == C_RX_FRAMES) expected++;
      reg_read(COUNTER_OFFSET[c], value);
      check(value == 32'(expected), $sformatf("%s: counter %s reads %0d, expected %0d", where,
                                               COUNTER_NAME[c], value, expected));
    end
  endtask

  task automatic check_irq_body(string where);
    logic [31:0] value;
    logic [4:0]  expected;
    expected = ref_irq;
    if (fault == "ref_irq") expected[IRQ_STORED] = !expected[IRQ_STORED];
    reg_read(IRQ_STATUS, value);
    check(value == {27'd0, expected},
          $sformatf("%s: IRQ_STATUS reads %02x, expected %02x", where, value, expected));
    @(negedge clk_core);
    check(irq == |(value[4:0] & ref_irq_enable),
          $sformatf("%s: irq is %b with IRQ_STATUS %02x and IRQ_ENABLE %02x", where, irq, value,
                    ref_irq_enable));
  endtask

  task automatic clear_irq(logic [4:0] bits = 5'h1F);
    reg_write(IRQ_STATUS, {27'd0, bits});
    ref_irq &= ~bits;
  endtask

  // head, tail and every frame not released, byte for byte
  task automatic check_ring_body(string where);
    logic [31:0] value;
    int length, address;
    reg_read(RX_TAIL, value);
    check(value == 32'(ref_tail), $sformatf("%s: RX_TAIL reads %04x, expected %04x", where, value,
                                            ref_tail));
    reg_read(RX_HEAD, value);
    check(value == 32'(ref_head), $sformatf("%s: RX_HEAD reads %04x, expected %04x", where, value,
                                            ref_head));
    foreach (ring[f]) begin
      bytes_t expected;
      expected = ring[f].frame;
      if (fault == "ref_ring_byte" && f == 1) expected[17] = expected[17] ^ 8'h40;
      buf_read(32'(ring[f].offset), value);
      check(value == 32'(expected.size()), $sformatf("%s: header at %04x reads %08x, expected %08x",
                                                     where, ring[f].offset, value, expected.size()));
      for (int n = 0; n < expected.size(); n += 4) begin
        logic [31:0] want, mask;
        want = '0;
        mask = '0;
        for (int b = 0; b < 4 && n + b < expected.size(); b++) begin
          want[8*b +: 8] = expected[n + b];
          mask[8*b +: 8] = 8'hFF;
        end
        address = (ring[f].offset + 4 + n) % RING_BYTES;
        buf_read(32'(address), value);
        if ((value & mask) != want) begin
          fail($sformatf("%s: frame at %04x, bytes %0d to %0d read %08x, expected %08x", where,
                         ring[f].offset, n, n + 3, value & mask, want));
          break;
        end
      end
      checks++;
    end
  endtask

  task automatic release_frames_body(int n);
    logic [31:0] value;
    for (int i = 0; i < n; i++) begin
      reg_write(RX_RELEASE, 32'h0);
      if (ring.size() > 0) begin
        stored_t gone;
        gone = ring.pop_front();
        ref_head = (gone.offset + ring_need(gone.frame.size())) % RING_BYTES;
      end
    end
    core_cycles(4);
    reg_read(RX_HEAD, value);
    check(value == 32'(ref_head), $sformatf("RX_HEAD reads %04x four cycles after %0d releases, expected %04x",
                                            value, n, ref_head));
  endtask

  task automatic check_rx_body(string where);
    rx_settle();
    check_counters_body(where);
    check_ring_body(where);
  endtask

  // transmit side
  task automatic tx_store(int offset, bytes_t data);
    int position;
    logic [31:0] word;
    logic [3:0] be;
    position = 0;
    while (position < data.size()) begin
      int address;
      address = (offset + position) % TX_BYTES;
      word = '0;
      be = '0;
      for (int b = address % 4; b < 4 && position < data.size(); b++) begin
        word[8*b +: 8] = data[position];
        be[b] = 1'b1;
        tx_image[(address & ~3) + b] = data[position];
        position++;
      end
      buf_write(32'(TX_BASE + (address & ~3)), word, be);
    end
  endtask

  function automatic bytes_t tx_bytes(int offset, int length);
    bytes_t data;
    for (int i = 0; i < length; i++) data.push_back(tx_image[(offset + i) % TX_BYTES]);
    return data;
  endfunction

  int tx_queued = 0;

  task automatic tx_send(int offset, int length, bit expect_queued = 1'b1);
    reg_write(TX_START, 32'(offset));
    reg_write(TX_LENGTH, 32'(length));
    reg_write(TX_SEND, 32'h1);
    if (length > 1518) count(C_TX_ABORTED);
    else if (expect_queued) begin
      phy.expect_frame(tx_bytes(offset, length));
      tx_queued++;
    end
  endtask

  task automatic tx_wait_body(int limit_us);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(TX_SEND, value);
      if (!value[0]) break;
      if ($realtime - start > real'(limit_us) * 1000.0) begin
        fail($sformatf("TX_SEND still reads %08x after %0d us", value, limit_us));
        break;
      end
      core_cycles(20);
    end
    #200;
    repeat (tx_queued) count(C_TX_FRAMES);
    tx_queued = 0;
    check(phy.expected_count() == 0, $sformatf("%0d expected frames did not leave",
                                              phy.expected_count()));
  endtask

  // model failures become failures of the test
  task automatic take_model_failures();
    foreach (phy.failures[i]) fail({"tx line: ", phy.failures[i]});
    phy.failures.delete();
    foreach (mdio.failures[i]) fail({"mdio line: ", mdio.failures[i]});
    mdio.failures.delete();
  endtask

  // resets
  task automatic release_core_reset();
    @(posedge clk_core);
    #1 rst_core = 1'b0;
  endtask

  task automatic reset_state();
    ref_head = 0;
    ref_tail = 0;
    ring.delete();
    foreach (ref_count[c]) ref_count[c] = 0;
    ref_irq = '0;
    ref_irq_enable = '0;
    rx_enabled = 1'b0;
    tx_queued = 0;
  endtask

  task automatic wait_rx_ready_body(int limit_us);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(STATUS, value);
      if (value[0] && !value[1]) break;
      if ($realtime - start > real'(limit_us) * 1000.0) begin
        fail($sformatf("RX still in reset after %0d us (STATUS %02x)", limit_us, value));
        break;
      end
      core_cycles(10);
    end
  endtask

  // shared checks run in one service process, so their bodies are built once
  typedef enum {CHECK_COUNTERS, CHECK_IRQ, CHECK_RING, CHECK_RX, RELEASE, TX_WAIT,
                RX_READY} service_t;

  service_t service_kind;
  string    service_text;
  int       service_number;
  bit       service_go = 1'b0;
  bit       service_done = 1'b0;

  initial forever begin
    wait (service_go);
    case (service_kind)
      CHECK_COUNTERS: check_counters_body(service_text);
      CHECK_IRQ:      check_irq_body(service_text);
      CHECK_RING:     check_ring_body(service_text);
      CHECK_RX:       check_rx_body(service_text);
      RELEASE:        release_frames_body(service_number);
      TX_WAIT:        tx_wait_body(service_number);
      RX_READY:       wait_rx_ready_body(service_number);
    endcase
    service_done = 1'b1;
    wait (!service_go);
    service_done = 1'b0;
  end

  task automatic service(service_t kind, string text, int number);
    service_kind = kind;
    service_text = text;
    service_number = number;
    service_go = 1'b1;
    wait (service_done);
    service_go = 1'b0;
    wait (!service_done);
  endtask

  task automatic check_counters(string where);
    service(CHECK_COUNTERS, where, 0);
  endtask

  task automatic check_irq(string where);
    service(CHECK_IRQ, where, 0);
  endtask

  task automatic check_ring(string where);
    service(CHECK_RING, where, 0);
  endtask

  task automatic check_rx(string where);
    service(CHECK_RX, where, 0);
  endtask

  task automatic release_frames(int n);
    service(RELEASE, "", n);
  endtask

  task automatic tx_wait(int limit_us = 200);
    service(TX_WAIT, "", limit_us);
  endtask

  task automatic wait_rx_ready(int limit_us = 40);
    service(RX_READY, "", limit_us);
  endtask

  task automatic set_control(bit rx, bit tx, bit phy_reset);
    reg_write(CONTROL, {29'd0, phy_reset, tx, rx});
    rx_enabled = rx;
  endtask

  task automatic start_up();
    reset_state();
    phy.ppm = real'(source.range(-100, 100));
    #100;
    @(posedge clk_tx);
    #0.5 rst_tx = 1'b0;
    @(posedge rgmii_rxc);
    #0.5 rst_rx = 1'b0;
    release_core_reset();
    core_cycles(2);
    set_control(1'b1, 1'b1, 1'b0);
    wait_rx_ready();
  endtask

  // register reset values, fields, byte enables and the windows
  task automatic test_registers();
    logic [31:0] value;
    logic error;
    logic [15:0] unlisted [6] = '{16'h58, 16'h5C, 16'h60, 16'h80, 16'h100, 16'hFFFC};

    // first cycle after the clk_core reset
    reset_state();
    #100;
    @(posedge clk_tx);
    #0.5 rst_tx = 1'b0;
    @(posedge rgmii_rxc);
    #0.5 rst_rx = 1'b0;
    @(posedge clk_core);
    #1 rst_core = 1'b0;
    buf_req_valid = 1'b1;
    buf_req = '{1'b0, 32'h2000_2000, 32'h0, 4'hF};
    @(negedge clk_core);
    check(buf_req_ready, "the buffer window takes no request in the first cycle after reset");
    @(posedge clk_core);
    #1 buf_req_valid = 1'b0;
    @(negedge clk_core);
    check(buf_rsp_valid, "no buffer answer in the cycle after the first request");

    reg_expect(CONTROL, 32'h4, '1, "CONTROL after reset");
    check(phy_rst_n === 1'b0, "phy_rst_n is not low after reset");
    reg_expect(STATUS, 32'h2, 32'hFFFF_FFFE, "STATUS after reset");
    reg_expect(RX_HEAD, 0, '1, "RX_HEAD after reset");
    reg_expect(RX_TAIL, 0, '1, "RX_TAIL after reset");
    reg_expect(TX_START, 0, '1, "TX_START after reset");
    reg_expect(TX_LENGTH, 0, '1, "TX_LENGTH after reset");
    reg_expect(TX_SEND, 0, '1, "TX_SEND after reset");
    reg_expect(MDIO_COMMAND, 0, '1, "MDIO_COMMAND after reset");
    reg_expect(MDIO_DATA, 0, '1, "MDIO_DATA after reset");
    reg_expect(IRQ_ENABLE, 0, '1, "IRQ_ENABLE after reset");
    reg_expect(IRQ_STATUS, 0, '1, "IRQ_STATUS after reset");
    check_counters("after reset");
    @(negedge clk_core);
    check(irq === 1'b0, "irq after reset");
    check(mdc === 1'b0 && mdio_oe === 1'b0, "mdc or mdio_oe not low after reset");

    // writable fields, unused bits zero
    reg_write(TX_START, 32'hFFFF_FFFF);
    reg_expect(TX_START, 32'h0000_0FFC, '1, "TX_START after writing ones");
    reg_write(TX_LENGTH, 32'hFFFF_FFFF);
    reg_expect(TX_LENGTH, 32'h0000_07FF, '1, "TX_LENGTH after writing ones");
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(IRQ_ENABLE, 32'h0000_001F, '1, "IRQ_ENABLE after writing ones");
    reg_write(CONTROL, 32'hFFFF_FFF8);
    reg_expect(CONTROL, 32'h0, '1, "CONTROL after writing ones to unused bits");
    check(phy_rst_n === 1'b1, "phy_rst_n is not high with PHY_RESET clear");

    // byte enables
    reg_write(TX_LENGTH, 32'h0000_0123, 4'b0001);
    reg_expect(TX_LENGTH, 32'h0000_0723, '1, "TX_LENGTH after a write of byte 0");
    reg_write(TX_LENGTH, 32'h0000_0400, 4'b0010);
    reg_expect(TX_LENGTH, 32'h0000_0423, '1, "TX_LENGTH after a write of byte 1");
    reg_write(TX_START, 32'h0000_0000, 4'b1100);
    reg_expect(TX_START, 32'h0000_0FFC, '1, "TX_START after a write of bytes 2 and 3");
    reg_write(IRQ_ENABLE, 32'h0, 4'b0000);
    reg_expect(IRQ_ENABLE, 32'h1F, '1, "IRQ_ENABLE after a write without byte enables");
    reg_write(IRQ_ENABLE, 32'h0);

    // read-only registers keep their value
    reg_write(RX_HEAD, 32'h100);
    reg_write(RX_TAIL, 32'h100);
    reg_write(COUNTER_OFFSET[C_RX_FRAMES], 32'h5);
    reg_write(MDIO_DATA, 32'h1234);
    reg_expect(RX_HEAD, 0, '1, "RX_HEAD after a write");
    reg_expect(RX_TAIL, 0, '1, "RX_TAIL after a write");
    reg_expect(MDIO_DATA, 0, '1, "MDIO_DATA after a write");
    check_counters("after writes to counters");

    // offsets that no table lists
    foreach (unlisted[i]) begin
      logic [15:0] offset;
      offset = unlisted[i];
      reg_access_cycle(1'b0, offset, '0, 4'hF, value, error);
      check(error, $sformatf("read of offset %04x answers no bus error", offset));
      reg_access_cycle(1'b1, offset, '1, 4'hF, value, error);
      check(error, $sformatf("write of offset %04x answers no bus error", offset));
    end
    reg_access_cycle(1'b0, STATUS, '0, 4'hF, value, error);
    check(!error, "read of STATUS answers a bus error");

    // ring read-only, 0x3000 and above answer an error
    buf_access(1'b1, 32'h0000_0010, 32'hDEAD_BEEF, 4'hF, value, error);
    check(error, "a store to the ring answers no bus error");
    buf_access(1'b0, 32'h0000_0010, 32'h0, 4'hF, value, error);
    check(!error && value != 32'hDEAD_BEEF, $sformatf("a ring store took effect (%08x)", value));
    buf_access(1'b0, 32'h0000_3000, 32'h0, 4'hF, value, error);
    check(error, "a load at 0x3000 answers no bus error");
    buf_access(1'b1, 32'h0000_3FFC, 32'h0, 4'hF, value, error);
    check(error, "a store at 0x3FFC answers no bus error");

    // tx buffer bytes
    for (int i = 0; i < TX_BYTES; i++) tx_image[i] = 8'(i * 7 + 3);
    tx_store(0, tx_bytes(0, 64));
    tx_store(TX_BYTES - 16, tx_bytes(TX_BYTES - 16, 16));
    buf_write(32'(TX_BASE + 8), 32'hAABB_CCDD, 4'b0101);
    tx_image[8] = 8'hDD;
    tx_image[10] = 8'hBB;
    buf_write(32'(TX_BASE + 12), 32'h1122_3344, 4'b1000);
    tx_image[15] = 8'h11;
    for (int address = 0; address < 64; address += 4) begin
      logic [31:0] want;
      want = {tx_image[address + 3], tx_image[address + 2], tx_image[address + 1], tx_image[address]};
      if (fault == "ref_buffer" && address == 8) want ^= 32'h100;
      buf_read(32'(TX_BASE + address), value);
      check(value == want, $sformatf("TX buffer word %03x reads %08x, expected %08x", address,
                                     value, want));
    end
  endtask

  // mixed sizes back to back at the minimum gap, three times round the ring
  task automatic test_rx_frames();
    int sizes [$];
    start_up();
    reg_write(IRQ_ENABLE, 32'h1F);
    ref_irq_enable = 5'h1F;
    for (int round = 0; round < 3; round++) begin
      int room;
      sizes = '{MIN_FRAME, MAX_FRAME, 65, 66, 67, MAX_FRAME - 1};
      room = 0;
      foreach (sizes[i]) room += ring_need(sizes[i]);
      while (room < 7000) begin
        int total;
        total = source.range(MIN_FRAME, 700);
        sizes.push_back(total);
        room += ring_need(total);
      end
      foreach (sizes[i]) rx_send_sized(sizes[i]);
      check_rx($sformatf("round %0d", round));
      check_irq($sformatf("round %0d", round));
      clear_irq();
      check_irq($sformatf("round %0d after clearing", round));
      release_frames(ring.size());
      check_ring($sformatf("round %0d released", round));
    end
    take_model_failures();
  endtask

  // 64-byte frames at line rate until the ring is full, then with software keeping up
  task automatic test_rx_line_rate();
    logic [31:0] value;
    int released;
    start_up();
    repeat (121) rx_send_sized(MIN_FRAME);
    check_rx("121 frames of 64 bytes");
    check(ref_count[C_RX_FRAMES] == 120 && ref_count[C_RX_FULL] == 1,
          "reference did not store 120 frames and drop one");
    release_frames(ring.size());

    // a release for each frame, as software would
    released = 0;
    repeat (300) rx_send_sized(MIN_FRAME);
    while (released < 300) begin
      logic [31:0] head, tail;
      reg_read(RX_TAIL, tail);
      reg_read(RX_HEAD, head);
      if (head != tail) begin
        if (ring.size() == 0) begin
          fail("RX_TAIL moved without a stored frame in the reference");
          break;
        end
        check(head == 32'(ring[0].offset), $sformatf("RX_HEAD reads %04x, expected %04x", head,
                                                     ring[0].offset));
        buf_read(head, value);
        check(value == 32'(ring[0].frame.size()), $sformatf("header at %04x reads %08x", head, value));
        reg_write(RX_RELEASE, 32'h0);
        ref_head = (ring[0].offset + ring_need(ring[0].frame.size())) % RING_BYTES;
        void'(ring.pop_front());
        released++;
        core_cycles(4);
      end else if (phy.line.size() == 0 && !rx_pending.exists(rx_judged) && ring.size() == 0) begin
        core_cycles(50);
        reg_read(RX_TAIL, tail);
        if (tail == head) break;
      end
    end
    check(released == 300, $sformatf("%0d of 300 frames seen while software kept up", released));
    check_rx("300 frames released as they came");
    take_model_failures();
  endtask

  // every drop reason between good frames at the minimum gap
  task automatic test_rx_errors();
    bytes_t data;
    start_up();
    reg_write(IRQ_ENABLE, 32'h1F);
    ref_irq_enable = 5'h1F;
    for (int round = 0; round < 2; round++) begin
      rx_send_sized(MIN_FRAME);
      rx_send(source.data(200, 1), MIN_GAP, 1'b1);
      rx_send_sized(MIN_FRAME);
      rx_send(source.data(300, 2), MIN_GAP, 1'b0, source.range(0, 295));
      rx_send(source.data(MIN_FRAME - 1, 3));
      rx_send(source.data(20, 4));
      rx_send(source.data(5, 5));
      rx_send(source.data(MAX_FRAME + 1, 6));
      rx_send(source.data(2000, 7));
      rx_send_sized(MAX_FRAME);
      rx_send(source.data(40, 8), MIN_GAP, 1'b1);
      rx_send(source.data(1600, 9), MIN_GAP, 1'b1, 1000);
      rx_send(source.data(MIN_FRAME, 10), MIN_GAP, 1'b0, MIN_FRAME - 1);
      rx_send(source.data(MIN_FRAME, 11), MIN_GAP, 1'b1);
      rx_send_sized(100, 40);
      check_rx($sformatf("error round %0d", round));
      check_irq($sformatf("error round %0d", round));
      clear_irq();
      release_frames(ring.size());
    end

    // a short preamble and idle bytes before the start delimiter
    data = source.data(100, 20);
    begin
      bytes_t frame;
      int id;
      frame = with_fcs(data);
      id = phy.send_wire(frame, MIN_GAP, -1, 1);
      rx_pending[id] = '{frame, 1'b0, 1'b0};
    end
    check_rx("short preamble");

    // junk before the delimiter, no delimiter, a delimiter alone, a false carrier
    begin
      bytes_t frame, line_bytes;
      int id;
      frame = with_fcs(source.data(120, 22));
      line_bytes = '{8'h55, 8'h55, 8'h12, 8'h55, 8'hD5};
      foreach (frame[i]) line_bytes.push_back(frame[i]);
      id = phy.send_symbols(line_bytes);
      rx_pending[id] = '{frame, 1'b0, 1'b0};
      line_bytes = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55};
      id = phy.send_symbols(line_bytes);
      rx_pending[id] = '{line_bytes, 1'b0, 1'b1};
      frame.delete();
      line_bytes = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
      id = phy.send_symbols(line_bytes);
      rx_pending[id] = '{frame, 1'b0, 1'b0};
      line_bytes = '{8'hD5};
      frame = with_fcs(source.data(90, 23));
      foreach (frame[i]) line_bytes.push_back(frame[i]);
      id = phy.send_symbols(line_bytes);
      rx_pending[id] = '{frame, 1'b0, 1'b0};
      phy.send_idle(20, 1'b1);
      phy.send_idle(12);
      rx_send_sized(MIN_FRAME);
    end
    check_rx("preamble without delimiter, delimiter alone, false carrier");

    // a frame that starts with RX disabled is ignored and not counted
    set_control(1'b0, 1'b1, 1'b0);
    rx_send_sized(200);
    rx_send(source.data(200, 21), MIN_GAP, 1'b1);
    check_rx("RX disabled");
    set_control(1'b1, 1'b1, 1'b0);
    rx_send_sized(200);
    check_rx("RX enabled again");
    rx_send_sized(MAX_FRAME);
    #4000;
    set_control(1'b0, 1'b1, 1'b0);
    rx_enabled = 1'b1;
    phy.wait_idle();
    rx_enabled = 1'b0;
    rx_send_sized(300);
    check_rx("RX enable cleared in a frame");
    set_control(1'b1, 1'b1, 1'b0);

    // drop counts cross faster than any frame could be stored
    begin
      bytes_t empty;
      int id;
      for (int i = 0; i < 300; i++) begin
        id = phy.send_symbols('{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5});
        rx_pending[id] = '{empty, 1'b0, 1'b0};
      end
      for (int i = 0; i < 100; i++) rx_send(source.data(MIN_FRAME, 30 + i), MIN_GAP, 1'b1);
      rx_send_sized(MIN_FRAME);
    end
    check_rx("300 delimiters alone and 100 bad frames back to back");
    take_model_failures();
  endtask

  // drop while full, store whenever the frame fits, the word before the head kept free
  task automatic test_rx_full();
    start_up();
    repeat (5) rx_send_sized(MAX_FRAME);
    rx_send_sized(548);
    rx_send_sized(544);
    rx_send_sized(MIN_FRAME);
    check_rx("five large frames and one of 544 bytes");
    check(ring_used() == 8188 && ref_count[C_RX_FULL] == 2,
          $sformatf("reference holds %0d bytes with %0d full drops", ring_used(),
                    ref_count[C_RX_FULL]));
    rx_send_sized(MIN_FRAME);
    rx_send_sized(MAX_FRAME);
    rx_send(source.data(3000, 40));
    check_rx("ring full");
    release_frames(1);
    #300;
    rx_send_sized(MAX_FRAME);
    rx_send_sized(MIN_FRAME);
    check_rx("one large frame released");
    release_frames(2);
    #300;
    rx_send_sized(MAX_FRAME + 1);
    rx_send_sized(MAX_FRAME - 3);
    rx_send_sized(MAX_FRAME);
    rx_send_sized(1400);
    rx_send_sized(1400);
    check_rx("two frames released");

    // RX_HEAD within four cycles of a release
    begin
      logic [15:0] offsets [] = '{RX_RELEASE, RX_HEAD, RX_HEAD, RX_HEAD, RX_HEAD, RX_HEAD};
      bit writes [] = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      logic [31:0] reads [];
      stored_t gone;
      int moved;
      reg_burst(offsets, writes, reads);
      gone = ring.pop_front();
      ref_head = (gone.offset + ring_need(gone.frame.size())) % RING_BYTES;
      moved = 0;
      for (int i = 1; i < 6; i++) if (moved == 0 && reads[i] == 32'(ref_head)) moved = i;
      check(moved > 0 && moved <= (fault == "head_latency" ? 1 : 4) && reads[5] == 32'(ref_head),
            $sformatf("RX_HEAD read %04x to %04x in the five cycles after a release, new head %04x in cycle %0d",
                      reads[1], reads[5], ref_head, moved));
      $display("RX_HEAD moved in cycle %0d after the release", moved);
    end

    // releases with nothing stored, then in quick succession
    release_frames(ring.size());
    release_frames(1);
    repeat (20) rx_send_sized(100);
    check_rx("twenty frames");
    for (int i = 0; i < 25; i++) begin
      @(posedge clk_core);
      #1;
      reg_access = 1'b1;
      reg_req = '{1'b1, RX_RELEASE[15:2], 32'h0, 4'hF};
    end
    @(posedge clk_core);
    #1;
    reg_access = 1'b0;
    reg_req = '0;
    while (ring.size() > 0) begin
      stored_t gone;
      gone = ring.pop_front();
      ref_head = (gone.offset + ring_need(gone.frame.size())) % RING_BYTES;
    end
    core_cycles(40);
    check_ring("twenty-five releases in twenty-five cycles for twenty frames");
    rx_send_sized(MIN_FRAME);
    rx_send_sized(MIN_FRAME);
    check_rx("two frames after the surplus releases");
    take_model_failures();
  endtask

  // transmit start measured at the pin
  realtime tx_rise[$];

  always @(posedge rgmii_tx_ctl) tx_rise.push_back($realtime);

  task automatic fill_tx(int offset, int length);
    for (int i = 0; i < length; i++) tx_image[(offset + i) % TX_BYTES] = 8'(source.next());
    tx_store(offset, tx_bytes(offset, length));
  endtask

  // gaps of the frames since forget_gap, which must all be the minimum
  task automatic check_gaps(string where, int first);
    int lowest, highest;
    lowest = 1 << 30;
    highest = 0;
    for (int i = first; i < phy.gaps.size(); i++) begin
      if (phy.gaps[i] < lowest) lowest = phy.gaps[i];
      if (phy.gaps[i] > highest) highest = phy.gaps[i];
    end
    check(phy.gaps.size() > first && highest == MIN_GAP && lowest == MIN_GAP,
          $sformatf("%s: gaps of %0d frames from %0d to %0d cycles, expected %0d", where,
                    phy.gaps.size() - first, lowest, highest, MIN_GAP));
  endtask

  // lengths around the padding, the largest, a frame across the buffer end, and latency
  task automatic test_tx_frames();
    int lengths [$] = '{60, 0, 1, 59, 61, 1518, 64, 100};
    int offsets [$] = '{0, 64, 128, 256, 512, 1024, 2600, TX_BYTES - 40};
    realtime latency, worst;
    int first;
    start_up();
    reg_write(IRQ_ENABLE, 32'h2);
    ref_irq_enable = 5'h2;
    foreach (lengths[i]) fill_tx(offsets[i], lengths[i] > 0 ? lengths[i] : 64);
    worst = 0.0;
    foreach (lengths[i]) begin
      tx_rise.delete();
      tx_send(offsets[i], lengths[i]);
      latency = 0.0;
      for (int t = 0; t < 250 && tx_rise.size() == 0; t++) #8;
      if (tx_rise.size() > 0) latency = tx_rise[0] - access_edge;
      if (latency > worst) worst = latency;
      check(latency > 0.0 && latency <= (fault == "latency" ? 40.0 : 144.0),
            $sformatf("frame of %0d bytes: first preamble byte %0.1f ns after the TX_SEND write, bound 144 ns",
                      lengths[i], latency));
      tx_wait();
    end
    $display("TX_SEND to first preamble byte at most %0.1f ns", worst);
    check_irq("single frames");
    clear_irq();

    // four queued at once leave at the minimum gap
    phy.forget_gap();
    first = phy.gaps.size();
    tx_send(offsets[5], 1518);
    tx_send(offsets[0], 60);
    tx_send(offsets[7], 100);
    tx_send(offsets[4], 61);
    begin
      logic [31:0] value;
      reg_read(TX_SEND, value);
      check(value[0] == 1'b1, $sformatf("TX_SEND reads %08x while frames are queued", value));
      reg_read(STATUS, value);
      check(value[2] == 1'b1, $sformatf("STATUS reads %08x while frames are queued", value));
    end
    tx_wait();
    check_gaps("four queued frames", first);
    check_counters("after the frames");
    check_irq("queued frames");
    take_model_failures();
  endtask

  // the queue kept fed by software, 64-byte frames then mixed sizes
  task automatic test_tx_line_rate();
    int first, sent;
    logic [31:0] value;
    start_up();
    if (fault == "gap_min") phy.min_gap = MIN_GAP + 1;
    fill_tx(0, TX_BYTES);
    for (int phase = 0; phase < 2; phase++) begin
      int frames;
      frames = phase == 0 ? 150 : 24;
      phy.forget_gap();
      first = phy.gaps.size();
      sent = 0;
      while (sent < frames) begin
        reg_read(TX_SEND, value);
        if (!value[1]) begin
          int length;
          length = phase == 0 ? 60 : (sent % 3 == 0 ? 1518 : source.range(60, 1518));
          tx_send(phase == 0 ? (sent % 4) * 1024 : (sent % 2) * 2048, length);
          sent++;
        end
      end
      tx_wait();
      check_gaps(phase == 0 ? "64-byte frames" : "mixed frames", first);
    end
    check_counters("after line rate");
    take_model_failures();
  endtask

  // queue full, length refused, enable, changed registers while queued
  task automatic test_tx_queue();
    logic [31:0] value;
    int seen;
    start_up();
    set_control(1'b1, 1'b0, 1'b0);
    for (int k = 0; k < 4; k++) fill_tx(k * 256, 256);
    for (int k = 0; k < 4; k++) tx_send(k * 256, 100 + k);
    reg_read(TX_SEND, value);
    check(value == 32'h3, $sformatf("TX_SEND reads %08x with four frames queued", value));
    tx_send(0, 90, 1'b0);
    reg_read(TX_SEND, value);
    check(value == 32'h3, $sformatf("TX_SEND reads %08x after a write to a full queue", value));
    #3000;
    check(phy.frames_seen == 0, "a frame left with TX enable clear");
    check_counters("queue full");
    set_control(1'b1, 1'b1, 1'b0);
    tx_wait();
    check_counters("queue sent");

    // a length above 1,518 is refused and counted
    tx_send(0, 1519, 1'b0);
    tx_send(0, 2047, 1'b0);
    #1000;
    check(phy.frames_seen == 4, "a frame above 1,518 bytes left");
    check_counters("lengths refused");
    check_irq("lengths refused");
    clear_irq();

    // registers written while frames wait apply to later sends only
    set_control(1'b1, 1'b0, 1'b0);
    tx_send(256, 80);
    tx_send(512, 81);
    reg_write(TX_START, 32'd768);
    reg_write(TX_LENGTH, 32'd82);
    reg_write(TX_SEND, 32'h0);
    reg_read(TX_SEND, value);
    check(value == 32'h1, $sformatf("TX_SEND reads %08x after a write of 0", value));
    set_control(1'b1, 1'b1, 1'b0);
    tx_wait();

    // TX enable cleared during a frame lets it finish and holds the next
    fill_tx(1024, 1518);
    seen = phy.frames_seen;
    tx_send(1024, 1518);
    tx_send(0, 60);
    #4000;
    set_control(1'b1, 1'b0, 1'b0);
    #20000;
    check(phy.frames_seen == seen + 1, $sformatf("%0d frames left after TX enable was cleared, expected 1",
                                                 phy.frames_seen - seen));
    reg_read(TX_SEND, value);
    check(value[0] == 1'b1, "TX_SEND does not read sending while a frame waits");
    set_control(1'b1, 1'b1, 1'b0);
    tx_wait();
    check_counters("enable cleared and set");

    // stores into a frame while it is sent give old or new bytes and a matching fcs
    begin
      bytes_t old_data, new_data;
      old_data = tx_bytes(1024, 1518);
      for (int i = 0; i < 1518; i++) new_data.push_back(8'(source.next()));
      tx_send(1024, 1518, 1'b0);
      phy.expect_either(old_data, new_data);

      // stored from the end backwards, so the stores meet the read in the middle
      tx_queued++;
      #1000;
      for (int i = 0; i < 1518; i++) tx_image[1024 + i] = new_data[i];
      for (int address = 1024 + 1516; address >= 1024; address -= 4)
        buf_write(32'(TX_BASE + address), {tx_image[address + 3], tx_image[address + 2],
                                            tx_image[address + 1], tx_image[address]});
      tx_wait();
      $display("frame changed while sent: %0d of 1,518 bytes new", phy.alternative_bytes);
      check(phy.alternative_bytes > 0 && phy.alternative_bytes < 1518,
            "the stores did not meet the frame while it was sent");
    end

    // a send waits while clk_tx is stopped
    seen = phy.frames_seen;
    tx_clock_on = 1'b0;
    #100;
    tx_send(0, 200);
    #3000;
    check(phy.frames_seen == seen, "a frame left while clk_tx was stopped");
    reg_read(TX_SEND, value);
    check(value[0] == 1'b1, "TX_SEND does not read sending while clk_tx is stopped");
    tx_clock_on = 1'b1;
    tx_wait();
    check_counters("after clk_tx stopped");
    take_model_failures();
  endtask

  // each event alone, enabled and not, cleared by a write of one
  task automatic test_irq();
    logic [31:0] value;
    start_up();
    fill_tx(0, 64);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      for (int enabled = 0; enabled < 2; enabled++) begin
        ref_irq_enable = enabled ? 5'(1 << bit_index) : 5'h0;
        reg_write(IRQ_ENABLE, 32'(ref_irq_enable));
        case (bit_index)
          IRQ_STORED: begin
            rx_send_sized(80);
            check_rx("stored event");
            release_frames(1);
          end
          IRQ_SENT: begin
            tx_send(0, 60);
            tx_wait();
          end
          IRQ_DROPPED: begin
            rx_send(source.data(80, 1), MIN_GAP, 1'b1);
            check_rx("dropped event");
          end
          IRQ_PHY: begin
            mdio.interrupt(1'b1);
            core_cycles(6);
            ref_irq[IRQ_PHY] = 1'b1;
            reg_read(STATUS, value);
            check(value[3] == 1'b1, $sformatf("STATUS reads %02x with the PHY interrupt low", value));
            mdio.interrupt(1'b0);
            core_cycles(6);
            reg_read(STATUS, value);
            check(value[3] == 1'b0, $sformatf("STATUS reads %02x with the PHY interrupt high", value));
          end
          IRQ_MDIO: begin
            mdio_run(1'b0, 5'd1, 5'd9, 16'h0);
            ref_irq[IRQ_MDIO] = 1'b1;
          end
        endcase
        check_irq($sformatf("event %0d, enable %0d", bit_index, enabled));
        clear_irq(5'(1 << bit_index));
        check_irq($sformatf("event %0d cleared", bit_index));
      end
    end
    take_model_failures();
  endtask

  // management frames through MDIO_COMMAND
  task automatic mdio_run(bit write, logic [4:0] phy_address, logic [4:0] register,
                          logic [15:0] data, int limit_us = 40);
    logic [31:0] value;
    realtime start;
    int rises;
    rises = mdio.mdc_rises;
    reg_write(MDIO_COMMAND, {1'b1, 4'd0, write, phy_address, register, data});
    start = $realtime;
    reg_read(MDIO_COMMAND, value);
    check(value[31], "MDIO_COMMAND [31] does not read 1 while the frame runs");
    forever begin
      reg_read(MDIO_COMMAND, value);
      if (!value[31]) break;
      if ($realtime - start > real'(limit_us) * 1000.0) begin
        fail($sformatf("management frame still running after %0d us", limit_us));
        break;
      end
      core_cycles(2);
    end
    check($realtime - start > 25600.0 && $realtime - start < 26400.0,
          $sformatf("management frame ended after %0.0f ns, expected 64 bits of 400 ns",
                    $realtime - start));
    check(mdio.mdc_rises == rises + 64, $sformatf("%0d rising edges of mdc in a frame, expected 64",
                                                  mdio.mdc_rises - rises));
  endtask

  task automatic mdio_read(logic [4:0] phy_address, logic [4:0] register, logic [15:0] expected,
                           string what);
    logic [31:0] value;
    mdio_run(1'b0, phy_address, register, 16'h0);
    reg_read(MDIO_DATA, value);
    if (fault == "mdio_data") expected ^= 16'h0001;
    check(value == {16'd0, expected}, $sformatf("%s: MDIO_DATA reads %08x, expected %04x", what,
                                                value, expected));
  endtask

  task automatic test_mdio();
    logic [31:0] value;
    int writes;
    logic [15:0] patterns [4] = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    start_up();
    mdio.setup_ns = 190.0;
    mdio.hold_ns = 190.0;
    mdio.mdc_level_ns = 195.0;
    mdio.mdc_period_ns = 395.0;
    check(mdc === 1'b0 && mdio_oe === 1'b0, "mdc or mdio_oe active outside a frame");
    mdio_read(5'd1, 5'd1, 16'h796D, "status register");
    mdio_run(1'b1, 5'd1, 5'd4, 16'h1234);
    check(mdio.peek(4) == 16'h1234, $sformatf("PHY register 4 holds %04x after a write of 1234",
                                              mdio.peek(4)));
    mdio_read(5'd1, 5'd4, 16'h1234, "register 4");
    mdio_run(1'b1, 5'd1, 5'd31, 16'h8001);
    mdio_read(5'd1, 5'd31, 16'h8001, "register 31");
    mdio_read(5'd2, 5'd4, 16'hFFFF, "another PHY address");
    reg_expect(MDIO_COMMAND, {1'b0, 4'd0, 1'b0, 5'd2, 5'd4, 16'h0}, '1, "MDIO_COMMAND after a read");
    foreach (patterns[i]) begin
      mdio_run(1'b1, 5'd1, 5'(16 + i), patterns[i]);
      reg_expect(MDIO_COMMAND, {1'b0, 4'd0, 1'b1, 5'd1, 5'(16 + i), patterns[i]}, '1,
                 "MDIO_COMMAND after a write");
      mdio_read(5'd1, 5'(16 + i), patterns[i], "pattern");
    end

    // read data late and early within the bit
    mdio.output_delay_ns = 300.0;
    mdio_read(5'd1, 5'd4, 16'h1234, "read data 300 ns after MDC rises");
    mdio.output_delay_ns = 5.0;
    mdio_read(5'd1, 5'd31, 16'h8001, "read data 5 ns after MDC rises");
    mdio.output_delay_ns = 100.0;

    // read data right only from 65 to 35 ns before the rising edge
    mdio.window_ns = 30.0;
    mdio.window_centre_ns = fault == "mdio_window" ? 120.0 : 50.0;
    mdio.output_delay_ns = 20.0;
    mdio_read(5'd1, 5'd4, 16'h1234, "read data held 30 ns around the sampling point");
    mdio_read(5'd1, 5'd31, 16'h8001, "read data held 30 ns around the sampling point");
    mdio.window_ns = 0.0;
    mdio.output_delay_ns = 100.0;

    // a command written while a frame runs is ignored
    writes = mdio.writes;
    reg_write(MDIO_COMMAND, {1'b1, 4'd0, 1'b0, 5'd1, 5'd0, 16'h0});
    core_cycles(100);
    reg_write(MDIO_COMMAND, {1'b1, 4'd0, 1'b1, 5'd1, 5'd5, 16'h5555});
    begin
      realtime start;
      start = $realtime;
      forever begin
        reg_read(MDIO_COMMAND, value);
        if (!value[31] || $realtime - start > 40000.0) break;
        core_cycles(20);
      end
    end
    #2000;
    check(mdio.writes == writes && mdio.peek(5) == 16'hA505,
          "a command written while a frame ran was carried out");
    reg_read(MDIO_DATA, value);
    check(value == 32'h1140, $sformatf("MDIO_DATA reads %08x after the first command, expected 1140",
                                       value));
    check(mdio.reads == 12, $sformatf("the PHY saw %0d reads, expected 12", mdio.reads));
    check(mdc === 1'b0 && mdio_oe === 1'b0, "mdc or mdio_oe active after the frames");
    take_model_failures();
  endtask

  // PHY reset and interrupt pins
  task automatic test_phy_pins();
    logic [31:0] value;
    int resets;
    bit expected_level;
    start_up();
    expected_level = fault == "phy_reset_pin" ? 1'b0 : 1'b1;
    check(phy_rst_n === expected_level, "phy_rst_n with PHY_RESET clear");
    resets = mdio.resets;
    set_control(1'b1, 1'b1, 1'b1);
    @(negedge clk_core);
    check(phy_rst_n === !expected_level, "phy_rst_n with PHY_RESET set");
    core_cycles(50);
    set_control(1'b1, 1'b1, 1'b0);
    @(negedge clk_core);
    check(phy_rst_n === expected_level, "phy_rst_n with PHY_RESET cleared again");
    check(mdio.resets == resets + 1 && mdio.reset_low_ns > 900.0,
          $sformatf("PHY saw %0d resets, %0.0f ns low", mdio.resets - resets, mdio.reset_low_ns));
    reg_expect(CONTROL, 32'h3, '1, "CONTROL");

    // interrupt level and falling edge
    mdio.interrupt(1'b1);
    core_cycles(4);
    reg_expect(STATUS, 32'h8, 32'h8, "STATUS with the PHY interrupt low");
    reg_expect(IRQ_STATUS, 32'h8, '1, "IRQ_STATUS after the falling edge");
    clear_irq(5'h8);
    reg_expect(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS cleared while the interrupt stays low");
    mdio.interrupt(1'b0);
    core_cycles(4);
    reg_expect(STATUS, 32'h0, 32'h8, "STATUS with the PHY interrupt high");
    reg_expect(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after the rising edge");
    take_model_failures();
  endtask

  // RX clock lost in the middle of a frame and back at another phase
  task automatic test_rx_clock_loss();
    logic [31:0] value;
    realtime restart, left;
    int cut_id;
    start_up();
    repeat (3) rx_send_sized(300);
    check_rx("before the loss");
    for (int loss = 0; loss < 2; loss++) begin
      if (loss == 0) begin
        cut_id = phy.frames_queued;
        rx_send_sized(MAX_FRAME);
        #5000;
      end
      phy.stop_clock();
      core_cycles(16);
      reg_read(STATUS, value);
      if (fault == "status_loss") value ^= 32'h1;
      check(value[1:0] == 2'b10, $sformatf("loss %0d: STATUS reads %02x 16 cycles after the clock stopped",
                                           loss, value));
      check_ring("clock lost");
      if (loss == 0) begin
        release_frames(1);
        check_ring("released while the clock is lost");
      end
      #8000;
      phy.start_clock(1.7 + 2.3 * real'(loss));
      restart = $realtime;

      // a frame inside the hold is not stored
      #4000;
      rx_send(source.data(200, 50 + loss), MIN_GAP, 1'b0, -1, 1'b1);
      reg_read(STATUS, value);
      check(value[1:0] == 2'b11, $sformatf("loss %0d: STATUS reads %02x during the hold", loss, value));
      forever begin
        reg_read(STATUS, value);
        if (!value[1] || $realtime - restart > 40000.0) break;
      end
      left = $realtime - restart;
      check(left > 20480.0 && left < 21500.0,
            $sformatf("loss %0d: RX left reset %0.0f ns after the clock returned, expected 1,024 cycles",
                      loss, left));
      check(loss == 1 || phy.frame_cut(cut_id), "the model did not cut the frame");
      repeat (4) rx_send_sized(source.range(MIN_FRAME, MAX_FRAME));
      check_rx($sformatf("after loss %0d", loss));
      release_frames(ring.size());
    end

    // a 10 Mb/s receive clock is treated as lost
    phy.nominal_ns = 400.0;
    #3000;
    reg_read(STATUS, value);
    check(value[1:0] == 2'b10, $sformatf("STATUS reads %02x with a 2.5 MHz receive clock", value));
    phy.nominal_ns = 8.0;
    restart = $realtime;
    wait_rx_ready();
    check($realtime - restart > 20240.0, $sformatf("RX left reset %0.0f ns after the clock came back to 125 MHz",
                                                   $realtime - restart));
    repeat (3) rx_send_sized(source.range(MIN_FRAME, MAX_FRAME));
    check_rx("after a 2.5 MHz clock");
    take_model_failures();
  endtask

  // STATUS read at random moments while the receive clock runs at one rate
  task automatic sample_status(int reads, logic [1:0] expected, string rate);
    logic [31:0] value;
    int wrong;
    wrong = 0;
    for (int i = 0; i < reads; i++) begin
      #(real'(source.range(100, 1500)) + 0.1 * real'(source.range(0, 199)));
      reg_read(STATUS, value);
      if (fault == "status_slow") value ^= 32'h1;
      if (value[1:0] != expected) wrong++;
    end
    check(wrong == 0, $sformatf("STATUS [1:0] read other than %02b in %0d of %0d reads with a %s receive clock",
                                expected, wrong, reads, rate));
  endtask

  // a slow receive clock reads as lost at every read, and a 125 MHz one as present
  task automatic test_rx_clock_slow();
    realtime restart;
    start_up();
    sample_status(40, 2'b01, "125 MHz");
    for (int pass = 0; pass < 2; pass++) begin
      phy.nominal_ns = 40.0;
      #3000;
      sample_status(100, 2'b10, "25 MHz");
      phy.nominal_ns = 400.0;
      #3000;
      sample_status(100, 2'b10, "2.5 MHz");
      phy.nominal_ns = 8.0;
      restart = $realtime;
      wait_rx_ready();
      check($realtime - restart > 20240.0, $sformatf("RX left reset %0.0f ns after the clock came back to 125 MHz",
                                                     $realtime - restart));
      sample_status(40, 2'b01, "125 MHz");
    end
    repeat (3) rx_send_sized(source.range(MIN_FRAME, MAX_FRAME));
    check_rx("after slow receive clocks");
    take_model_failures();
  endtask

  task automatic assert_rst_rx(realtime length);
    rst_rx = 1'b1;
    #(length);
    @(posedge rgmii_rxc);
    #0.5 rst_rx = 1'b0;
  endtask

  // RX reset in a frame, in the gap, and released in a frame
  task automatic test_rst_rx();
    logic [31:0] value;
    int id;
    start_up();
    rx_send_sized(200);
    id = phy.frames_queued;
    rx_send_sized(MAX_FRAME);
    rx_cut[id] = 1'b1;
    #6000;
    rst_rx = 1'b1;
    core_cycles(4);
    reg_read(STATUS, value);
    check(value[1:0] == 2'b11, $sformatf("STATUS reads %02x during rst_rx", value));
    phy.wait_idle();
    #500;
    @(posedge rgmii_rxc);
    #0.5 rst_rx = 1'b0;
    core_cycles(10);
    reg_read(STATUS, value);
    check(value[1:0] == 2'b01, $sformatf("STATUS reads %02x after rst_rx", value));
    rx_send_sized(MIN_FRAME);
    check_rx("reset in a frame");

    // reset in the gap only
    assert_rst_rx(1000.0);
    core_cycles(10);
    rx_send_sized(MIN_FRAME);
    check_rx("reset in the gap");

    // released in the middle of a frame that started during the reset
    rst_rx = 1'b1;
    #200;
    id = phy.frames_queued;
    rx_send(source.data(1000, 60), MIN_GAP, 1'b0, -1, 1'b1);
    #3000;
    @(posedge rgmii_rxc);
    #0.5 rst_rx = 1'b0;
    rx_send_sized(MIN_FRAME);
    rx_send_sized(MAX_FRAME);
    check_rx("released in a frame");
    take_model_failures();
  endtask

  // TX reset in a frame with frames queued, and sends during the reset
  task automatic test_rst_tx();
    logic [31:0] value;
    start_up();
    fill_tx(0, 1518);
    fill_tx(2048, 200);
    tx_send(0, 1518);
    tx_send(2048, 200);
    tx_send(2048, 100);
    #4000;
    phy.abort_all();
    rst_tx = 1'b1;
    core_cycles(6);
    reg_read(STATUS, value);
    check(value[4] == 1'b1, $sformatf("STATUS reads %02x during rst_tx", value));
    tx_send(2048, 150, 1'b0);
    tx_queued = 0;
    ref_count[C_TX_ABORTED] += fault == "tx_abort_count" ? 3 : 4;
    ref_irq[IRQ_SENT] = 1'b1;
    #2000;
    @(posedge clk_tx);
    #0.5 rst_tx = 1'b0;
    core_cycles(10);
    check(phy.frames_aborted == 1 && phy.aborts_with_error == 1,
          $sformatf("%0d frames seen cut, %0d with an error symbol, expected one with", phy.frames_aborted,
                    phy.aborts_with_error));
    check(phy.drop_aborted() == 2, "the queued frames were not all dropped");
    reg_read(TX_SEND, value);
    check(value == 32'h0, $sformatf("TX_SEND reads %08x after rst_tx", value));
    reg_read(STATUS, value);
    check(value[4] == 1'b0, $sformatf("STATUS reads %02x after rst_tx", value));
    check_counters("after rst_tx");

    // the kept buffer goes out whole
    phy.forget_gap();
    tx_send(0, 1518);
    tx_send(2048, 200);
    tx_wait();
    check_counters("sent again");
    take_model_failures();
  endtask

  // clk_core reset with traffic both ways
  task automatic test_rst_core();
    logic [31:0] value;
    realtime released;
    int cut_id;
    start_up();
    fill_tx(0, 1518);
    repeat (3) rx_send_sized(400);
    check_rx("before the reset");
    tx_send(0, 1518);
    tx_send(0, 100);
    cut_id = phy.frames_queued;
    rx_send_sized(MAX_FRAME);
    reg_write(MDIO_COMMAND, {1'b1, 4'd0, 1'b0, 5'd1, 5'd2, 16'h0});
    #5000;
    rst_core = 1'b1;
    phy.abort_all();
    rx_pending[cut_id].ignore = 1'b1;
    #200;
    release_core_reset();
    released = $realtime;
    buf_read(32'(TX_BASE), value);
    check(value == {tx_image[3], tx_image[2], tx_image[1], tx_image[0]},
          "TX buffer word 0 changed by the reset");

    // RX waits 1,024 cycles of clk_core after the reset
    forever begin
      reg_read(STATUS, value);
      if (!value[1] || $realtime - released > 40000.0) break;
    end
    check($realtime - released > 20480.0 && $realtime - released < 21500.0,
          $sformatf("RX left reset %0.0f ns after rst_core", $realtime - released));
    reg_expect(CONTROL, 32'h4, '1, "CONTROL after rst_core");
    reg_expect(RX_HEAD, 32'h0, '1, "RX_HEAD after rst_core");
    reg_expect(RX_TAIL, 32'h0, '1, "RX_TAIL after rst_core");
    reg_expect(TX_SEND, 32'h0, '1, "TX_SEND after rst_core");
    reg_expect(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after rst_core");
    reg_expect(MDIO_COMMAND, 32'h0, '1, "MDIO_COMMAND after rst_core");
    check(phy_rst_n === 1'b0, "phy_rst_n not low after rst_core");
    check(mdc === 1'b0 && mdio_oe === 1'b0, "the management frame was not cut by rst_core");
    mdio.resync();
    ring.delete();
    ref_head = 0;
    ref_tail = 0;
    ref_irq = '0;
    foreach (ref_count[c]) ref_count[c] = 0;
    rx_enabled = 1'b0;
    tx_queued = 0;
    phy.wait_idle();
    #2000;
    check(phy.frames_aborted == 1 && phy.aborts_with_error == 0,
          $sformatf("%0d frames seen cut by rst_core, %0d with an error symbol, expected one without",
                    phy.frames_aborted, phy.aborts_with_error));
    void'(phy.drop_aborted());
    while (rx_pending.exists(rx_judged)) #8;

    // the documents leave open whether the frame cut by rst_core counts under RX reset
    reg_read(COUNTER_OFFSET[C_RX_RESET], value);
    if (value == 1) $display("NOTE %s: the frame cut by rst_core counts under RX reset", test_name);
    ref_count[C_RX_RESET] = value <= 1 ? longint'(value) : 0;
    check_counters("after rst_core");
    for (int address = 0; address < 1520; address += 4) begin
      buf_read(32'(TX_BASE + address), value);
      if (value != {tx_image[address + 3], tx_image[address + 2], tx_image[address + 1],
                    tx_image[address]}) begin
        fail($sformatf("TX buffer word %03x changed by rst_core", address));
        break;
      end
    end

    set_control(1'b1, 1'b1, 1'b0);
    phy.forget_gap();
    repeat (3) rx_send_sized(source.range(MIN_FRAME, MAX_FRAME));
    tx_send(0, 1518);
    tx_wait();
    check_rx("after rst_core");
    take_model_failures();
  endtask

  // receive clock off by up to 100 ppm while both directions run
  int rounds = 2;

  task automatic test_drift();
    real settings [4] = '{100.0, -100.0, 0.0, 55.0};
    start_up();
    fill_tx(0, 1518);
    fill_tx(2048, 1024);
    for (int round = 0; round < rounds * 2; round++) begin
      int room;
      phy.ppm = settings[round % 4];
      phy.wander_ppm = (round % 4 == 2) ? 100.0 : 0.0;
      room = 0;
      while (room < 7000) begin
        int total;
        total = round % 2 == 0 ? source.range(MIN_FRAME, MAX_FRAME) : MIN_FRAME;
        if (room + ring_need(total) > 8188) break;
        rx_send_sized(total);
        room += ring_need(total);
      end
      fork
        begin
          #(real'(room) * 4.0);
          phy.ppm = -phy.ppm;
        end
        for (int k = 0; k < 8; k++) begin
          logic [31:0] value;
          forever begin
            reg_read(TX_SEND, value);
            if (!value[1]) break;
          end
          tx_send(k % 2 == 0 ? 0 : 2048, k % 2 == 0 ? source.range(60, 1518) : 60);
        end
      join
      tx_wait();
      check_rx($sformatf("drift round %0d at %0.0f ppm", round, phy.ppm));
      release_frames(ring.size());
    end
    $display("receive clock from %0.1f to %0.1f ppm", phy.lowest_ppm, phy.highest_ppm);
    check(phy.lowest_ppm <= -99.0 && phy.highest_ppm >= 99.0, "the drift did not reach 100 ppm");
    take_model_failures();
  endtask

  // counters one by one and COUNTER_CLEAR
  task automatic test_counters();
    start_up();
    fill_tx(0, 64);
    rx_send_sized(100);
    rx_send(source.data(100, 1), MIN_GAP, 1'b0, 20);
    rx_send(source.data(1600, 2));
    rx_send(source.data(30, 3));
    rx_send(source.data(100, 4), MIN_GAP, 1'b1);
    tx_send(0, 60);
    tx_send(0, 1600, 1'b0);
    tx_wait();
    check_rx("one of each");
    repeat (6) rx_send_sized(MAX_FRAME);
    check_rx("ring full");
    begin
      int id;
      id = phy.frames_queued;
      release_frames(ring.size());
      rx_send_sized(MAX_FRAME);
      rx_cut[id] = 1'b1;
      #3000;
      assert_rst_rx(10000.0);
    end
    check_rx("cut by rst_rx");
    for (int c = 0; c < NCOUNT; c++)
      check(ref_count[c] > 0, $sformatf("counter %s was not stepped", COUNTER_NAME[c]));
    reg_write(COUNTER_CLEAR, 32'h0);
    check_rx("COUNTER_CLEAR [0] = 0");
    reg_write(COUNTER_CLEAR, 32'h1);
    if (fault != "ref_counter_clear") foreach (ref_count[c]) ref_count[c] = 0;
    check_counters("cleared");
    rx_send_sized(MIN_FRAME);
    rx_send_sized(MIN_FRAME);
    check_rx("after clearing");
    take_model_failures();
  endtask

  // clk_core cycles, and the first cycle in which irq is seen high
  longint core_cycle = 0;
  longint irq_cycle = -1;
  longint burst_cycle [8];

  always @(posedge clk_core) core_cycle++;

  realtime core_edge, irq_time;

  always @(posedge clk_core) core_edge = $realtime;

  always @(negedge clk_core)
    if (irq && irq_cycle < 0) begin
      irq_cycle = core_cycle;
      irq_time = core_edge;
    end

  // register accesses in consecutive cycles, driven here without the agent
  task automatic reg_burst(logic [15:0] offsets [], bit writes [], output logic [31:0] reads []);
    reads = new[offsets.size()];
    @(posedge clk_core);
    for (int i = 0; i < offsets.size(); i++) begin
      #1;
      reg_access = 1'b1;
      reg_req = '{writes[i], offsets[i][15:2], 32'h0, 4'hF};
      @(negedge clk_core);
      reads[i] = reg_rdata;
      burst_cycle[i] = core_cycle;
      @(posedge clk_core);
    end
    #1;
    reg_access = 1'b0;
    reg_req = '0;
  endtask

  // a release in every cycle around the store of a frame takes it only if RX_TAIL shows it in
  // the write cycle, which irq marks because IRQ_STATUS [0] is set in the cycle the tail moves
  task automatic test_release_race();
    logic [15:0] offsets [] = '{RX_TAIL, RX_RELEASE, RX_TAIL};
    bit writes [] = '{1'b0, 1'b1, 1'b0};
    logic [31:0] reads [], value;
    int taken, missed, id;
    realtime latency, worst;
    start_up();
    worst = 0.0;
    reg_write(IRQ_ENABLE, 32'h1);
    ref_irq_enable = 5'h1;
    taken = 0;
    missed = 0;
    for (int delay = 0; delay < 40; delay++) begin
      int old_tail, new_tail;
      bit visible;
      clear_irq();
      irq_cycle = -1;
      old_tail = ref_tail;
      id = phy.frames_queued;
      rx_send_sized(MIN_FRAME + delay);
      phy.wait_sent(id);
      #(real'(delay) * 5.0);
      reg_burst(offsets, writes, reads);
      while (rx_pending.exists(rx_judged)) #8;
      new_tail = ref_tail;
      core_cycles(20);
      check(irq_cycle >= 0, $sformatf("delay %0d: irq did not rise for the stored frame", delay));
      latency = irq_time - phy.frame_end[id];
      if (latency > worst) worst = latency;
      check(latency <= (fault == "tail_latency" ? 100.0 : 164.0),
            $sformatf("delay %0d: RX_TAIL moved %0.1f ns after the frame ended, bound 164 ns", delay,
                      latency));
      check((reads[0] == 32'(new_tail)) == (irq_cycle >= 0 && irq_cycle <= burst_cycle[0]) &&
            (reads[2] == 32'(new_tail)) == (irq_cycle >= 0 && irq_cycle <= burst_cycle[2]),
            $sformatf("delay %0d: RX_TAIL read %04x and %04x in cycles %0d and %0d, irq rose in cycle %0d",
                      delay, reads[0], reads[2], burst_cycle[0], burst_cycle[2], irq_cycle));
      visible = irq_cycle >= 0 && irq_cycle <= burst_cycle[1] + (fault == "release_cycle" ? 1 : 0);
      reg_read(RX_HEAD, value);
      if (visible) begin
        taken++;
        check(value == 32'(new_tail), $sformatf("delay %0d: RX_TAIL showed the frame in the write cycle, yet RX_HEAD reads %04x, expected %04x",
                                                delay, value, new_tail));
      end else begin
        missed++;
        check(value == 32'(old_tail), $sformatf("delay %0d: a release written before RX_TAIL showed the frame moved RX_HEAD to %04x, expected %04x",
                                                delay, value, old_tail));
        reg_write(RX_RELEASE, 32'h0);
      end
      void'(ring.pop_front());
      ref_head = new_tail;
      core_cycles(4);
      check_ring($sformatf("delay %0d", delay));
    end
    $display("releases written after the store %0d, before or with it %0d", taken, missed);
    $display("frame end to RX_TAIL at most %0.1f ns", worst);
    check(taken > 0 && missed > 0, "the release times did not reach both sides of the store");
    take_model_failures();
  endtask

  // COUNTER_CLEAR and a W1C of IRQ_STATUS [0] in every cycle around the store of a frame,
  // judged against the cycle in which irq rises
  task automatic test_same_cycle();
    logic [15:0] offsets [3];
    bit writes [3] = '{1'b0, 1'b1, 1'b0};
    logic [31:0] reads [3], value;
    int kept [2], cleared [2], same [2], id;
    start_up();
    reg_write(IRQ_ENABLE, 32'h1);
    ref_irq_enable = 5'h1;
    kept = '{0, 0};
    cleared = '{0, 0};
    same = '{0, 0};
    for (int scan = 0; scan < 2; scan++) begin
      offsets = scan == 0 ? '{STATUS, COUNTER_CLEAR, STATUS} : '{STATUS, IRQ_STATUS, STATUS};
      for (int delay = 0; delay < 30; delay++) begin
        bit after;
        reg_write(COUNTER_CLEAR, 32'h1);
        foreach (ref_count[c]) ref_count[c] = 0;
        clear_irq();
        irq_cycle = -1;
        id = phy.frames_queued;
        rx_send_sized(MIN_FRAME + delay);
        phy.wait_sent(id);
        #(real'(delay) * 5.0);
        @(posedge clk_core);
        #1;
        reg_access = 1'b1;
        reg_req = '{1'b0, offsets[0][15:2], 32'h0, 4'hF};
        @(posedge clk_core);
        #1;
        reg_req = '{1'b1, offsets[1][15:2], scan == 0 ? 32'h1 : 32'h1, 4'hF};
        @(negedge clk_core);
        burst_cycle[1] = core_cycle;
        @(posedge clk_core);
        #1;
        reg_access = 1'b0;
        reg_req = '0;
        while (rx_pending.exists(rx_judged)) #8;
        core_cycles(20);
        check(irq_cycle >= 0, $sformatf("scan %0d delay %0d: irq did not rise", scan, delay));

        // the event landed with or after the write when irq first shows it in the next cycle
        after = irq_cycle >= burst_cycle[1] + (fault == "same_cycle" ? 0 : 1);
        if (scan == 0) begin
          reg_read(COUNTER_OFFSET[C_RX_FRAMES], value);
          check(value == (after ? 32'd1 : 32'd0),
                $sformatf("delay %0d: RX frames reads %0d after COUNTER_CLEAR in cycle %0d, irq rose in cycle %0d",
                          delay, value, burst_cycle[1], irq_cycle));
          ref_count[C_RX_FRAMES] = value;
        end else begin
          reg_read(IRQ_STATUS, value);
          check(value[0] == after,
                $sformatf("delay %0d: IRQ_STATUS reads %02x after a W1C in cycle %0d, irq rose in cycle %0d",
                          delay, value, burst_cycle[1], irq_cycle));
          ref_irq[IRQ_STORED] = value[0];
        end
        if (after) kept[scan]++;
        else cleared[scan]++;
        if (irq_cycle == burst_cycle[1] + 1) same[scan]++;
        release_frames(1);
      end
      check(kept[scan] > 0 && cleared[scan] > 0 && same[scan] > 0,
            $sformatf("scan %0d did not reach both sides of the store and the cycle of it", scan));
    end
    $display("COUNTER_CLEAR: frame counted %0d (%0d in the write cycle), cleared %0d",
             kept[0], same[0], cleared[0]);
    $display("W1C of IRQ_STATUS [0]: bit kept %0d (%0d in the write cycle), cleared %0d", kept[1],
             same[1], cleared[1]);
    take_model_failures();
  endtask

  // one buffer request in every cycle while releases read their headers
  bit          stream_on = 1'b0;
  int          stream_words[$];
  logic [31:0] stream_expected[$];
  int          stream_accepted, stream_stalls, stream_answers, stream_next;
  int          answer_due = -1;

  always @(negedge clk_core) begin
    if (stream_on || answer_due >= 0) begin
      if (answer_due >= 0) begin
        if (!buf_rsp_valid) fail($sformatf("no answer in the cycle after the request for %04x",
                                           stream_words[answer_due]));
        else if (buf_rsp.error || buf_rsp.rdata != stream_expected[answer_due])
          fail($sformatf("buffer word %04x reads %08x (error %b), expected %08x",
                         stream_words[answer_due], buf_rsp.rdata, buf_rsp.error,
                         stream_expected[answer_due]));
        else stream_answers++;
      end else if (buf_rsp_valid) fail("a buffer answer without a request");
      answer_due = -1;
      if (stream_on && buf_req_valid) begin
        if (buf_req_ready) begin
          answer_due = stream_next;
          stream_accepted++;
        end else stream_stalls++;
      end
    end
  end

  always @(posedge clk_core) begin
    #1;
    if (stream_on) begin
      if (answer_due >= 0) stream_next = (stream_next + 1) % stream_words.size();
      buf_req_valid = 1'b1;
      buf_req = '{1'b0, 32'h2000_0000 | 32'(stream_words[stream_next]), 32'h0, 4'hF};
    end else if (buf_req_valid && stream_words.size() > 0 && !agent_go) begin
      buf_req_valid = 1'b0;
      buf_req = '0;
    end
  end

  task automatic test_buffer_stream();
    logic [31:0] value;
    int releases, cycles;
    start_up();
    repeat (12) rx_send_sized(source.range(MIN_FRAME, 600));
    check_rx("frames for the stream");
    foreach (ring[f]) begin
      stream_words.push_back(ring[f].offset);
      stream_expected.push_back(32'(ring[f].frame.size()));
      for (int n = 0; n + 3 < ring[f].frame.size(); n += 4) begin
        stream_words.push_back((ring[f].offset + 4 + n) % RING_BYTES);
        stream_expected.push_back({ring[f].frame[n + 3], ring[f].frame[n + 2], ring[f].frame[n + 1],
                                   ring[f].frame[n]});
      end
    end
    if (fault == "stream_word") stream_expected[5] ^= 32'h0000_8000;
    stream_next = 0;
    stream_accepted = 0;
    stream_stalls = 0;
    stream_answers = 0;
    @(posedge clk_core);
    stream_on = 1'b1;
    core_cycles(200);
    releases = 6;
    for (int i = 0; i < releases; i++) begin
      reg_write(RX_RELEASE, 32'h0);
      core_cycles(i % 3);
    end
    core_cycles(200);
    stream_on = 1'b0;
    @(posedge clk_core);
    core_cycles(3);
    cycles = stream_accepted + stream_stalls;
    $display("buffer stream: %0d requests accepted in %0d cycles, %0d stalls, %0d answers",
             stream_accepted, cycles, stream_stalls, stream_answers);
    check(stream_stalls == releases, $sformatf("%0d cycles without ready for %0d releases",
                                               stream_stalls, releases));
    check(stream_answers == stream_accepted, "answers and accepted requests differ");
    for (int i = 0; i < releases; i++) begin
      stored_t gone;
      gone = ring.pop_front();
      ref_head = (gone.offset + ring_need(gone.frame.size())) % RING_BYTES;
    end
    check_ring("after the stream");
    take_model_failures();
  endtask

  // an access in the first cycle after each reset
  task automatic test_reset_edges();
    logic [31:0] value;
    start_up();
    fill_tx(0, 200);

    // a send in the first clk_core cycle after rst_tx, at several phases
    for (int phase = 0; phase < 5; phase++) begin
      reg_write(TX_START, 32'h0);
      reg_write(TX_LENGTH, 32'd100 + 32'(phase));
      rst_tx = 1'b1;
      #500;
      @(posedge clk_core);
      #(1.0 + 4.0 * real'(phase));
      @(posedge clk_tx);
      #0.5 rst_tx = 1'b0;
      reg_write(TX_SEND, 32'h1);
      phy.expect_frame(tx_bytes(0, 100 + phase));
      tx_queued++;
      tx_wait();
      phy.forget_gap();
    end
    check_counters("sends after rst_tx");

    // a frame a few receive cycles after rst_rx
    for (int cycles = 3; cycles < 9; cycles++) begin
      rst_rx = 1'b1;
      #400;
      @(posedge rgmii_rxc);
      #0.5 rst_rx = 1'b0;
      phy.send_idle(cycles - 1);
      rx_send_sized(MIN_FRAME + cycles);
      phy.wait_idle();
    end
    check_rx("frames after rst_rx");
    release_frames(ring.size());

    // register and buffer windows in the first cycle after rst_core
    rst_core = 1'b1;
    #100;
    buf_req_valid = 1'b1;
    buf_req = '{1'b0, 32'h2000_2000, 32'h0, 4'hF};
    repeat (5) begin
      @(negedge clk_core);
      check(!buf_req_ready && !buf_rsp_valid, "the buffer window is open during rst_core");
    end
    #100;
    @(posedge clk_core);
    #1;
    rst_core = 1'b0;
    reg_access = 1'b1;
    reg_req = '{1'b0, CONTROL[15:2], 32'h0, 4'hF};
    buf_req_valid = 1'b1;
    buf_req = '{1'b0, 32'h2000_2000, 32'h0, 4'hF};
    @(negedge clk_core);
    check(reg_rdata == (fault == "first_cycle" ? 32'h3 : 32'h4) && !reg_error,
          $sformatf("CONTROL reads %08x in the first cycle after rst_core",
                                                     reg_rdata));
    check(buf_req_ready, "no buffer request taken in the first cycle after rst_core");
    @(posedge clk_core);
    #1;
    reg_access = 1'b0;
    reg_req = '0;
    buf_req_valid = 1'b0;
    buf_req = '0;
    @(negedge clk_core);
    check(buf_rsp_valid && buf_rsp.rdata == {tx_image[3], tx_image[2], tx_image[1], tx_image[0]},
          "the first buffer load after rst_core was not answered with the TX buffer word");
    take_model_failures();
  endtask

  // 64-byte frames both ways at line rate, software releasing and sending as it goes
  task automatic test_line_rate_both();
    logic [31:0] value, head, tail;
    int released, sent, first, frames;
    start_up();
    if (fault == "gap_min") phy.min_gap = MIN_GAP + 1;
    frames = 300;
    fill_tx(0, 64);
    reg_write(TX_START, 32'h0);
    reg_write(TX_LENGTH, 32'd60);
    phy.forget_gap();
    first = phy.gaps.size();
    repeat (frames) rx_send_sized(MIN_FRAME);
    released = 0;
    sent = 0;
    while (released < frames || sent < frames) begin
      if (sent < frames) begin
        reg_read(TX_SEND, value);
        if (!value[1]) begin
          reg_write(TX_SEND, 32'h1);
          phy.expect_frame(tx_bytes(0, 60));
          tx_queued++;
          sent++;
        end
      end
      reg_read(RX_TAIL, tail);
      reg_read(RX_HEAD, head);
      if (head != tail && ring.size() > 0) begin
        buf_read(head, value);
        check(value == 32'(ring[0].frame.size()), $sformatf("header at %04x reads %08x", head, value));
        reg_write(RX_RELEASE, 32'h0);
        ref_head = (ring[0].offset + ring_need(ring[0].frame.size())) % RING_BYTES;
        void'(ring.pop_front());
        released++;
      end else if (released < frames && phy.line.size() == 0 && !rx_pending.exists(rx_judged) &&
                   ring.size() == 0) begin
        core_cycles(50);
        reg_read(RX_TAIL, tail);
        if (tail == head) break;
      end
    end
    tx_wait();
    check(released == frames, $sformatf("%0d of %0d received frames seen", released, frames));
    check_gaps("transmit at line rate while receiving", first);
    core_cycles(4);
    check_rx("both directions");
    take_model_failures();
  endtask

  // every test is a process of its own, which keeps each generated function small
  bit tests_go = 1'b0;
  bit test_done = 1'b0;

  initial begin wait (tests_go); if (test_name == "tb_eth_registers")     begin test_registers();     test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_rx_frames")     begin test_rx_frames();     test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_rx_line_rate")  begin test_rx_line_rate();  test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_rx_errors")     begin test_rx_errors();     test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_rx_full")       begin test_rx_full();       test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_tx_frames")     begin test_tx_frames();     test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_tx_line_rate")  begin test_tx_line_rate();  test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_tx_queue")      begin test_tx_queue();      test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_irq")           begin test_irq();           test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_mdio")          begin test_mdio();          test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_phy_pins")      begin test_phy_pins();      test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_rx_clock_loss") begin test_rx_clock_loss(); test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_rx_clock_slow") begin test_rx_clock_slow(); test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_rst_rx")        begin test_rst_rx();        test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_rst_tx")        begin test_rst_tx();        test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_rst_core")      begin test_rst_core();      test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_drift")         begin test_drift();         test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_counters")      begin test_counters();      test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_line_rate_both") begin test_line_rate_both(); test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_reset_edges")   begin test_reset_edges();   test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_buffer_stream") begin test_buffer_stream(); test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_release_race")  begin test_release_race();  test_done = 1'b1; end end
  initial begin wait (tests_go); if (test_name == "tb_eth_same_cycle")    begin test_same_cycle();    test_done = 1'b1; end end

  task automatic run_test();
    string known [$] = '{"tb_eth_registers", "tb_eth_rx_frames", "tb_eth_rx_line_rate",
                         "tb_eth_rx_errors", "tb_eth_rx_full", "tb_eth_tx_frames",
                         "tb_eth_tx_line_rate", "tb_eth_tx_queue", "tb_eth_irq", "tb_eth_mdio",
                         "tb_eth_phy_pins", "tb_eth_rx_clock_loss", "tb_eth_rx_clock_slow", "tb_eth_rst_rx",
                         "tb_eth_rst_tx", "tb_eth_rst_core", "tb_eth_drift", "tb_eth_counters",
                         "tb_eth_release_race", "tb_eth_buffer_stream", "tb_eth_reset_edges",
                         "tb_eth_line_rate_both", "tb_eth_same_cycle"};
    bit found;
    void'($value$plusargs("rounds=%d", rounds));
    found = 1'b0;
    foreach (known[i]) if (known[i] == test_name) found = 1'b1;
    if (!found) begin
      fail("unknown test");
      return;
    end
    tests_go = 1'b1;
    wait (test_done);
    if (phy.expected_count() != 0) fail($sformatf("%0d expected TX frames never left", phy.expected_count()));
  endtask
