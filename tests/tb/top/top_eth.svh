  // ethernet phase, CONFIG bit 15: cores 4 and 5 serve MAC 0 and MAC 1 while cores 0 to 3
  // stream through their own sets, shared with tests/cases/top_eth.h
  import eth_model_pkg::*;

  localparam logic [31:0] CONFIG_ETH = 32'h8000;
  localparam logic [31:0] HOST_ETH = 32'h1_0000;
  localparam logic [31:0] STATUS_ETH = 32'h7e10_0000;
  localparam logic [31:0] STATUS_ETH_DONE = 32'h7e11_0000;
  localparam logic [31:0] MAC = 32'h1006_0000;
  localparam int ETH_CONTROL = 'hF00;
  localparam int ETH_RESULTS = 'hE00;
  localparam logic [31:0] ETH_RELEASE = 32'h1;
  localparam logic [31:0] ETH_ECHO = 32'h2;
  localparam logic [31:0] ETH_FLOOD = 32'h4;
  localparam logic [31:0] ETH_PROBE = 32'h8;
  localparam logic [31:0] ETH_STOP = 32'h10;
  localparam int ECHO_SLOT_WORDS = 64;
  localparam int ECHO_MAX = 252;
  localparam int FLOOD_WORD = 'h200;
  localparam int PROBE_WORD = 'h280;
  localparam int RX_RING_WORDS = 2048;

  localparam int MAC_CONTROL = 'h00;
  localparam int MAC_STATUS = 'h04;
  localparam int MAC_RX_HEAD = 'h08;
  localparam int MAC_RX_TAIL = 'h0C;
  localparam int MAC_COUNTER_CLEAR = 'h3C;
  localparam int MAC_MDIO_COMMAND = 'h40;
  localparam int MAC_MDIO_DATA = 'h44;
  localparam int MAC_IRQ_ENABLE = 'h48;
  localparam int MAC_IRQ_STATUS = 'h4C;

  // outcomes in the order of the receive verdict bits, then RX reset, TX frames, TX aborted
  localparam int STORE = 0;
  localparam int FULL = 1;
  localparam int CRC = 2;
  localparam int RUNT = 3;
  localparam int OVERSIZE = 4;
  localparam int RX_ER = 5;
  localparam int RX_CUT = 6;
  localparam int TX_SENT = 7;
  localparam int TX_ABORT = 8;
  localparam int NCOUNT = 9;
  localparam int COUNTER_OFFSET [NCOUNT] = '{'h20, 'h24, 'h28, 'h2C, 'h50, 'h54, 'h30, 'h34, 'h38};
  localparam string COUNTER_NAME [NCOUNT] = '{"RX frames", "RX ring full", "RX CRC", "RX runt",
                                              "RX oversize", "RX error", "RX reset", "TX frames",
                                              "TX aborted"};

  // A release reaches the receive side about 100 ns after its write. A drop as ring full is
  // judged against the head of 300 ns before the frame started, which can only be older.
  localparam real HEAD_SLACK_NS = 300.0;

  // phys with clocks of their own, wandering within 100 ppm
  logic mdio0_out, mdio0_oe, mdio1_out, mdio1_oe;

  rgmii_phy #(.PPM(80.0), .SEED(11)) phy0 (
    .rxc(rgmii0_rxc), .rx_ctl(rgmii0_rx_ctl), .rxd(rgmii0_rxd),
    .txc(rgmii0_txc), .tx_ctl(rgmii0_tx_ctl), .txd(rgmii0_txd)
  );

  rgmii_phy #(.PPM(-80.0), .SEED(29)) phy1 (
    .rxc(rgmii1_rxc), .rx_ctl(rgmii1_rx_ctl), .rxd(rgmii1_rxd),
    .txc(rgmii1_txc), .tx_ctl(rgmii1_tx_ctl), .txd(rgmii1_txd)
  );

  mdio_phy #(.ADDRESS(5'd1)) mdio0 (
    .mdc(rgmii0_mdc), .mdio(rgmii0_mdio), .mdio_out(mdio0_out), .mdio_oe(mdio0_oe),
    .rst_n(rgmii0_phy_rst_n), .int_n(rgmii0_int_n)
  );

  mdio_phy #(.ADDRESS(5'd2)) mdio1 (
    .mdc(rgmii1_mdc), .mdio(rgmii1_mdio), .mdio_out(mdio1_out), .mdio_oe(mdio1_oe),
    .rst_n(rgmii1_phy_rst_n), .int_n(rgmii1_int_n)
  );

  assign rgmii0_mdio = mdio0_oe ? mdio0_out : 1'bz;
  assign rgmii1_mdio = mdio1_oe ? mdio1_out : 1'bz;
  pullup (rgmii0_mdio);
  pullup (rgmii1_mdio);

  initial begin
    phy0.wander_ppm = 100.0;
    phy1.wander_ppm = 100.0;
  end

  // phy access by port number
  function automatic int phy_send(int p, bytes_t data, int gap, bit bad_fcs, int error_at);
    return p == 0 ? phy0.send_frame(data, gap, bad_fcs, error_at)
                  : phy1.send_frame(data, gap, bad_fcs, error_at);
  endfunction

  function automatic int phy_queued(int p);
    return p == 0 ? phy0.line.size() : phy1.line.size();
  endfunction

  function automatic bit phy_line_busy(int p);
    return p == 0 ? phy0.line.size() != 0 || phy0.line_busy : phy1.line.size() != 0 || phy1.line_busy;
  endfunction

  task automatic eth_lines_idle();
    while (phy_line_busy(0) || phy_line_busy(1)) #(100);
    #(1000);
  endtask

  function automatic int phy_last_sent(int p);
    return p == 0 ? phy0.last_sent : phy1.last_sent;
  endfunction

  // zero for a frame that the phy cut or has not finished
  function automatic realtime phy_frame_end(int p, int id);
    if (p == 0) return phy0.frame_end.exists(id) ? phy0.frame_end[id] : 0.0;
    return phy1.frame_end.exists(id) ? phy1.frame_end[id] : 0.0;
  endfunction

  function automatic bit phy_in_frame(int p);
    return p == 0 ? phy0.in_frame : phy1.in_frame;
  endfunction

  function automatic int phy_tx_size(int p);
    return p == 0 ? phy0.tx_bytes.size() : phy1.tx_bytes.size();
  endfunction

  function automatic byte unsigned phy_tx_byte(int p, int i);
    return p == 0 ? phy0.tx_bytes[i] : phy1.tx_bytes[i];
  endfunction

  function automatic int phy_expected(int p);
    return p == 0 ? phy0.expected_count() : phy1.expected_count();
  endfunction

  function automatic void phy_expect(int p, bytes_t data, bit may_abort);
    if (p == 0) begin
      phy0.expect_frame(data);
      if (may_abort) phy0.abort_head();
    end else begin
      phy1.expect_frame(data);
      if (may_abort) phy1.abort_head();
    end
  endfunction

  function automatic void phy_allow_cut(int p, int count);
    if (p == 0) phy0.cut_allowed = count;
    else phy1.cut_allowed = count;
  endfunction

  function automatic int phy_cuts_left(int p);
    return p == 0 ? phy0.cut_allowed : phy1.cut_allowed;
  endfunction

  function automatic int phy_errors(int p);
    return p == 0 ? phy0.errors : phy1.errors;
  endfunction

  function automatic int phy_matched(int p);
    return p == 0 ? phy0.frames_matched : phy1.frames_matched;
  endfunction

  function automatic int phy_aborted(int p);
    return p == 0 ? phy0.frames_aborted : phy1.frames_aborted;
  endfunction

  // gaps seen by a phy checker, all or only those of exactly 12 bytes
  function automatic int phy_gaps(int p, bit exact);
    int count;
    count = 0;
    if (p == 0) begin
      foreach (phy0.gaps[i]) if (!exact || phy0.gaps[i] == MIN_GAP) count++;
    end else begin
      foreach (phy1.gaps[i]) if (!exact || phy1.gaps[i] == MIN_GAP) count++;
    end
    return count;
  endfunction

  function automatic int phy_cuts(int p);
    return p == 0 ? phy0.cut.size() : phy1.cut.size();
  endfunction

  // every frame the phys send, by phy frame id
  class eth_frame;
    bytes_t  data;
    int      number;
    int      kind;
    int      total;
    int      fate = -1;
    int      epoch;
    bit      lossy;
    realtime stored_at;
  endclass

  eth_frame eth_sent [2][int];
  eth_frame eth_waiting [2][$];
  frame_source eth_source [2];
  int eth_next_number [2] = '{1, 1};

  // tallies, per port
  int          eth_count [2][NCOUNT];
  int          eth_rx_problems [2];
  int          eth_tx_problems [2];
  int          eth_skipped [2];
  int          eth_early_cuts [2];
  int          eth_flood_seen [2];
  int          eth_probes [2];
  int          eth_echo_on [2];
  bit          eth_lossy [2];
  bit          eth_tx_window [2];
  int          eth_tx_epoch [2];
  logic [31:0] eth_number_sum [2];
  logic [31:0] eth_first_mix [2];
  realtime     eth_probe_start [2];
  realtime     eth_tx_reset_end [2];
  realtime     eth_probe_send [2];

  function automatic void eth_problem(int p, bit receive, string text);
    if (receive) eth_rx_problems[p]++;
    else eth_tx_problems[p]++;
    if (eth_rx_problems[p] + eth_tx_problems[p] <= 20) $display("ETH port %0d: %s (t=%0t)", p, text, $time);
  endfunction

  // ring model: the tail after every stored frame, and the heads the register side has held
  int      ring_tail [2];
  int      head_value [2][$];
  realtime head_time [2][$];

  // releases that leave frames in the ring, timed to give the firmware's cycles per frame
  int      backlog_releases [2];
  realtime backlog_time [2];
  bit      backlog [2];

  function automatic void head_moved(int p, int head);
    if (backlog[p] && head_value[p].size() != 0) begin
      backlog_releases[p]++;
      backlog_time[p] += $realtime - head_time[p][$];
    end
    backlog[p] = head != ring_tail[p];
    head_value[p].push_back(head);
    head_time[p].push_back($realtime);
    while (head_time[p].size() > 2 && head_time[p][1] < $realtime - 50000.0) begin
      void'(head_value[p].pop_front());
      void'(head_time[p].pop_front());
    end
  endfunction

  function automatic int head_before(int p, realtime moment);
    for (int i = head_value[p].size() - 1; i > 0; i--)
      if (head_time[p][i] <= moment) return head_value[p][i];
    return head_value[p][0];
  endfunction

  function automatic int ring_free(int p, int head);
    return (head - ring_tail[p] - 1 + RX_RING_WORDS) % RX_RING_WORDS;
  endfunction

  int head_seen [2] = '{0, 0};

  always @(posedge dut.clk_core) begin
    if (int'(dut.g_mac[0].mac.rx_head) != head_seen[0]) begin
      head_seen[0] = int'(dut.g_mac[0].mac.rx_head);
      head_moved(0, head_seen[0]);
    end
    if (int'(dut.g_mac[1].mac.rx_head) != head_seen[1]) begin
      head_seen[1] = int'(dut.g_mac[1].mac.rx_head);
      head_moved(1, head_seen[1]);
    end
  end

  // The receive engine decides each frame in one cycle, a few cycles after the frame's last
  // byte and long before the next one ends, so the frame is the one the phy finished last.
  // A verdict met by the engine's reset is not counted by the MAC and is skipped here too.
  function automatic void eth_verdict(int p, logic [5:0] verdict, int id);
    eth_frame frame;
    int reason, needed, free_then, free_now;
    realtime start;
    if (!$onehot(verdict) || !eth_sent[p].exists(id)) begin
      eth_problem(p, 1, $sformatf("verdict %b for phy frame %0d, which is not a frame sent", verdict, id));
      return;
    end
    reason = $clog2(verdict);
    frame = eth_sent[p][id];
    if (frame.fate >= 0) begin
      eth_problem(p, 1, $sformatf("frame %0d decided twice", frame.number));
      return;
    end
    frame.fate = reason;
    eth_count[p][reason]++;
    if (frame.kind == STORE ? reason > FULL : reason != frame.kind)
      eth_problem(p, 1, $sformatf("frame %0d of %0d bytes sent as %s was counted as %s", frame.number,
                                  frame.total, COUNTER_NAME[frame.kind], COUNTER_NAME[reason]));
    if (reason > FULL) return;

    needed = 1 + (frame.total + 3) / 4;
    start = phy_frame_end(p, id) - (PREAMBLE_BYTES + 1 + frame.total) * 8.0;
    free_now = ring_free(p, head_seen[p]);

    // The room at the start is counted back from the room now by the head's moves since then.
    // A head older than a release that the previous frame already filled then gives no room,
    // where the ring arithmetic on that head alone would wrap to an almost empty ring.
    free_then = free_now - (head_seen[p] - head_before(p, start - HEAD_SLACK_NS) + RX_RING_WORDS) % RX_RING_WORDS;
    if (reason == FULL && needed <= free_then)
      eth_problem(p, 1, $sformatf("frame %0d dropped as ring full, but %0d words were free for its %0d",
                                  frame.number, free_then, needed));
    if (reason == STORE && needed > free_now)
      eth_problem(p, 1, $sformatf("frame %0d stored in %0d words with only %0d free", frame.number,
                                  needed, free_now));
    if (reason == FULL) return;

    ring_tail[p] = (ring_tail[p] + needed) % RX_RING_WORDS;
    frame.stored_at = $realtime;
    frame.epoch = eth_tx_epoch[p];
    eth_number_sum[p] += {frame.data[15], frame.data[14], frame.data[13], frame.data[12]};
    eth_first_mix[p] ^= {frame.data[3], frame.data[2], frame.data[1], frame.data[0]};
    if (eth_echo_on[p]) eth_waiting[p].push_back(frame);
  endfunction

  always @(negedge rgmii0_rxc)
    if (dut.g_mac[0].mac.receive.verdict != 0 && !dut.g_mac[0].mac.receive.receive_reset)
      eth_verdict(0, dut.g_mac[0].mac.receive.verdict, phy_last_sent(0));

  always @(negedge rgmii1_rxc)
    if (dut.g_mac[1].mac.receive.verdict != 0 && !dut.g_mac[1].mac.receive.receive_reset)
      eth_verdict(1, dut.g_mac[1].mac.receive.verdict, phy_last_sent(1));

  // transmit frames, as the firmware builds them from the tx buffer it prepared
  function automatic logic [31:0] tx_template(int p, int word);
    return (word * 32'h9e37_79b1) ^ (32'(4 + p) << 28) ^ 32'h00c3_a500;
  endfunction

  function automatic bytes_t tx_words(int p, int first, logic [31:0] word0, int length);
    bytes_t data;
    logic [31:0] word;
    for (int i = 0; i < length; i++) begin
      word = i < 4 ? word0 : tx_template(p, first + i / 4);
      data.push_back(word[8 * (i % 4) +: 8]);
    end
    return data;
  endfunction

  function automatic bytes_t echo_of(int p, eth_frame frame);
    bytes_t data;
    int length;
    length = frame.total - 4 > ECHO_MAX ? ECHO_MAX : frame.total - 4;
    data = tx_words(p, 0, 0, length);
    for (int i = 0; i < 4; i++) begin
      data[i] = frame.data[12 + i];
      data[4 + i] = ~frame.data[i];
    end
    return data;
  endfunction

  // The expected frame is named by its first data bytes (frame number, flood marker or probe
  // marker) and handed to the phy checker, which compares every byte and its own FCS.
  bit eth_sniffed [2];

  function automatic void eth_sniff(int p);
    byte unsigned head [4];
    int number, found, hart;
    bytes_t data;
    if (!phy_in_frame(p)) begin
      eth_sniffed[p] = 1'b0;
      return;
    end
    if (eth_sniffed[p] || phy_tx_size(p) < 12) return;
    eth_sniffed[p] = 1'b1;
    for (int i = 0; i < 4; i++) head[i] = phy_tx_byte(p, 8 + i);
    hart = 4 + p;
    if (phy_expected(p) != 0) eth_problem(p, 0, "a transmit frame started with an earlier one still expected");

    if (head[0] == 8'hFF && head[1] == 8'hF0 && head[2] == hart) begin
      eth_flood_seen[p]++;
      data = tx_words(p, FLOOD_WORD, {8'h00, head[2], 8'hF0, 8'hFF}, 60);
    end else if (head[0] == 8'hFE && head[1] == 8'hFE && head[2] == hart) begin
      eth_probes[p]++;
      eth_probe_start[p] = $realtime - 12 * 8.0;
      data = tx_words(p, PROBE_WORD, {8'h00, head[2], 8'hFE, 8'hFE}, 60);
    end else begin
      number = {head[0], head[1]};
      found = -1;
      foreach (eth_waiting[p][i])
        if (eth_waiting[p][i].number == number) begin
          found = i;
          break;
        end
      if (found < 0) begin
        eth_problem(p, 0, $sformatf("transmit frame carries number %0d, which no stored frame waiting for its echo has", number));
        return;
      end
      for (int i = 0; i < found; i++) begin
        if (eth_waiting[p][0].epoch == eth_tx_epoch[p])
          eth_problem(p, 0, $sformatf("echo of frame %0d missing, and no TX reset ended since it was stored", eth_waiting[p][0].number));
        eth_skipped[p]++;
        void'(eth_waiting[p].pop_front());
      end
      data = echo_of(p, eth_waiting[p].pop_front());
    end
    phy_expect(p, data, eth_tx_window[p]);
  endfunction

  always @(posedge rgmii0_txc) eth_sniff(0);
  always @(posedge rgmii1_txc) eth_sniff(1);

  // TX resets: the epoch moves when one ends, the first send after it is timed
  always @(negedge dut.rst_tx0) begin
    eth_tx_epoch[0]++;
    eth_tx_reset_end[0] = $realtime;
    eth_probe_send[0] = 0.0;
  end

  always @(negedge dut.rst_tx1) begin
    eth_tx_epoch[1]++;
    eth_tx_reset_end[1] = $realtime;
    eth_probe_send[1] = 0.0;
  end

  always @(posedge dut.clk_core) begin
    if (dut.g_mac[0].mac.send_push && eth_probe_send[0] == 0.0 && eth_tx_reset_end[0] > 0.0)
      eth_probe_send[0] = $realtime;
    if (dut.g_mac[1].mac.send_push && eth_probe_send[1] == 0.0 && eth_tx_reset_end[1] > 0.0)
      eth_probe_send[1] = $realtime;
  end

  // frames from the generator, numbered in bytes 12 and 13
  function automatic int eth_send(int p, int kind, int total, int gap = MIN_GAP);
    eth_frame frame;
    int id;
    frame = new();
    frame.number = eth_next_number[p];
    eth_next_number[p] = eth_next_number[p] % 16'hE000 + 1;
    frame.kind = kind;
    frame.total = total;
    frame.lossy = eth_lossy[p];
    frame.data = eth_source[p].data(total, frame.number);
    id = phy_send(p, frame.data, gap, kind == CRC, kind == RX_ER ? total / 2 : -1);
    eth_sent[p][id] = frame;
    return id;
  endfunction

  // back-to-back frames, queued just ahead of the line so that a test can stop them in time
  int eth_feed_stop [2];
  bit eth_stop_on_reset [2];
  realtime rx_reset_rise [2], rx_reset_fall [2];

  always @(posedge dut.rst_rx0) rx_reset_rise[0] = $realtime;
  always @(posedge dut.rst_rx1) rx_reset_rise[1] = $realtime;
  always @(negedge dut.rst_rx0) rx_reset_fall[0] = $realtime;
  always @(negedge dut.rst_rx1) rx_reset_fall[1] = $realtime;

  always @(posedge dut.rst_rx0) if (eth_stop_on_reset[0]) eth_feed_stop[0] = 1;
  always @(posedge dut.rst_rx1) if (eth_stop_on_reset[1]) eth_feed_stop[1] = 1;

  function automatic int size_of(int pattern, int index);
    case (pattern)
      0: return 64;
      1: return 64 + (index * 53) % 537;
      2: return 256;
      3: return 128;
      4: return 230;
      6: return MAX_FRAME;
      default: return 64 + (index * 211) % 1459;
    endcase
  endfunction

  task automatic eth_feed(int p, int count, int pattern, int kind = STORE);
    for (int i = 0; i < count && !eth_feed_stop[p]; i++) begin
      while (phy_queued(p) > 90) #(64);
      if (eth_feed_stop[p]) break;
      void'(eth_send(p, kind, size_of(pattern, i)));
    end
  endtask

  // every waiting echo sent, the lines idle and the rings empty
  task automatic eth_settle(input string what, input real limit_ns = 400000.0);
    realtime start;
    start = $realtime;
    while ($realtime - start < limit_ns &&
           (phy_queued(0) != 0 || phy_queued(1) != 0 || eth_waiting[0].size() != 0 ||
            eth_waiting[1].size() != 0 || phy_in_frame(0) || phy_in_frame(1) ||
            dut.g_mac[0].mac.rx_head != dut.g_mac[0].mac.rx_tail ||
            dut.g_mac[1].mac.rx_head != dut.g_mac[1].mac.rx_tail ||
            dut.g_mac[0].mac.sending || dut.g_mac[1].mac.sending))
      #(1000);
    #(2000);
    check($realtime - start < limit_ns + 2000.0,
          $sformatf("%s: lines idle, rings released and echoes sent within %0.0f us (%0d and %0d echoes still waiting)",
                    what, limit_ns / 1000.0, eth_waiting[0].size(), eth_waiting[1].size()));
  endtask

  task automatic eth_set_control(input logic [31:0] value);
    for (int p = 0; p < 2; p++) begin
      write(SCRATCHPAD + 'h1_0000 * (4 + p) + ETH_CONTROL, value);
      eth_echo_on[p] = (value & ETH_ECHO) != 0;
    end
  endtask

  task automatic mac_read(input int p, input int offset, output logic [31:0] value);
    read(MAC + 'h1_0000 * p + offset, value);
  endtask

  task automatic mac_write(input int p, input int offset, input logic [31:0] value);
    write(MAC + 'h1_0000 * p + offset, value);
  endtask

  // counters against the tallies of a window
  // A window starts from the counters read at the end of the one before, because the lines,
  // rings and queues are idle in between and every qspi read costs about 3 us.
  logic [31:0] counter_start [2][NCOUNT];
  logic [31:0] counter_last [2][NCOUNT];
  bit          counters_read = 1'b0;
  int          count_start [2][NCOUNT];
  int          matched_start [2], aborted_start [2], skipped_start [2];

  task automatic eth_window_start();
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < NCOUNT; k++) begin
        if (!counters_read) mac_read(p, COUNTER_OFFSET[k], counter_last[p][k]);
        counter_start[p][k] = counter_last[p][k];
        count_start[p][k] = eth_count[p][k];
      end
      matched_start[p] = phy_matched(p);
      aborted_start[p] = phy_aborted(p);
      skipped_start[p] = eth_skipped[p];
    end
  endtask

  // The caller gives the RX reset count (-1 for any) and the TX aborted count, -1 where it is
  // the frames cut on the line and the echoes that never left the queue. A frame cut before
  // its fourth data byte is named by no echo, so it counts once as cut and once as missing.
  task automatic eth_window_check(input string window, input int cut0 = 0, input int cut1 = 0,
                                  input int abort0 = 0, input int abort1 = 0);
    logic [31:0] value;
    int want, mismatches;
    int cuts [2], aborts [2];
    string text;
    cuts = '{cut0, cut1};
    aborts = '{abort0, abort1};
    for (int p = 0; p < 2; p++) begin
      eth_count[p][TX_SENT] = phy_matched(p) - matched_start[p] + count_start[p][TX_SENT];
      mismatches = 0;
      text = "";
      for (int k = 0; k < NCOUNT; k++) begin
        mac_read(p, COUNTER_OFFSET[k], value);
        counter_last[p][k] = value;
        value -= counter_start[p][k];
        want = eth_count[p][k] - count_start[p][k];
        if (k == RX_CUT) want = cuts[p];
        if (k == TX_ABORT && aborts[p] < 0)
          want = phy_aborted(p) - aborted_start[p] + eth_skipped[p] - skipped_start[p] - eth_early_cuts[p];
        else if (k == TX_ABORT)
          want = aborts[p];
        if (want >= 0 && value != want) begin
          mismatches++;
          text = {text, $sformatf("%s%s %0d (%0d)", k == 0 ? "" : ", ", COUNTER_NAME[k], value, want)};
        end else begin
          text = {text, $sformatf("%s%s %0d", k == 0 ? "" : ", ", COUNTER_NAME[k], value)};
        end
        if (k == RX_CUT) eth_count[p][k] = count_start[p][k] + value;
      end
      check(mismatches == 0 && !$isunknown(value),
            $sformatf("port %0d counters %s over qspi match the frames sent: %s", p, window, text));
      note($sformatf("port %0d %s at %0.1f us: %s, tx aborted on the line %0d, echoes missing %0d", p, window,
                     $realtime / 1000.0, text, phy_aborted(p) - aborted_start[p], eth_skipped[p] - skipped_start[p]));
      mac_read(p, MAC_RX_TAIL, value);
      check(value[12:2] == ring_tail[p],
            $sformatf("port %0d RX_TAIL %s at word %0d, as the ring model (%0d)", p, window, value[12:2], ring_tail[p]));
      check(eth_rx_problems[p] == 0 && eth_tx_problems[p] == 0 && phy_errors(p) == 0,
            $sformatf("port %0d frames %s: %0d receive and %0d transmit problems, %0d phy checker errors",
                      p, window, eth_rx_problems[p], eth_tx_problems[p], phy_errors(p)));
    end
    counters_read = 1'b1;
  endtask

  // frames of a port that were never decided, apart from those sent in a lossy window
  function automatic int eth_undecided(int p, output int lossy);
    int lost;
    lost = 0;
    lossy = 0;
    foreach (eth_sent[p][id])
      if (eth_sent[p][id].fate < 0) begin
        if (eth_sent[p][id].lossy) begin
          lossy++;
        end else begin
          lost++;
          if (lost <= 4) $display("ETH port %0d: frame %0d (phy frame %0d, %0d bytes) never decided", p,
                                  eth_sent[p][id].number, id, eth_sent[p][id].total);
        end
      end
    return lost;
  endfunction

  // frames from now on, and those still on the line, may be lost to a reset or a clock loss
  function automatic void eth_mark_lossy(int p);
    int last;
    last = phy_last_sent(p);
    eth_lossy[p] = 1'b1;
    foreach (eth_sent[p][id]) if (id > last) eth_sent[p][id].lossy = 1'b1;
  endfunction

  function automatic void eth_forget();
    for (int p = 0; p < 2; p++) eth_sent[p].delete();
  endfunction

  // management frames, the phy reset pin and the phy interrupt pin
  task automatic mdio(input int p, input bit write_access, input logic [4:0] phy_address,
                      input logic [4:0] register, input logic [15:0] data, output logic [15:0] result);
    logic [31:0] value;
    mac_write(p, MAC_MDIO_COMMAND, {1'b1, 4'h0, write_access, phy_address, register, data});
    poll(MAC + 'h1_0000 * p + MAC_MDIO_COMMAND, 32'h8000_0000, 32'h0, 100000.0,
         $sformatf("port %0d mdio %s of phy %0d register %0d ends", p, write_access ? "write" : "read",
                   phy_address, register), 5000.0);
    mac_read(p, MAC_MDIO_DATA, value);
    result = value[15:0];
  endtask

  function automatic int mdio_count(int p, string what);
    case (what)
      "reads": return p == 0 ? mdio0.reads : mdio1.reads;
      "writes": return p == 0 ? mdio0.writes : mdio1.writes;
      "foreign": return p == 0 ? mdio0.foreign : mdio1.foreign;
      "resets": return p == 0 ? mdio0.resets : mdio1.resets;
      default: return p == 0 ? mdio0.errors : mdio1.errors;
    endcase
  endfunction

  task automatic mdio_checks(input int p);
    logic [15:0] data;
    logic [31:0] value;
    logic [4:0] own;
    int reads, resets;
    own = 5'(1 + p);

    // phy in reset answers nothing, the line stays high
    reads = mdio_count(p, "reads");
    mdio(p, 1'b0, own, 5'd2, 16'h0, data);
    check(data === 16'hFFFF && mdio_count(p, "reads") == reads,
          $sformatf("port %0d mdio read while PHY_RESET holds the phy: %04h (FFFF), phy answered %0d",
                    p, data, mdio_count(p, "reads") - reads));

    resets = mdio_count(p, "resets");
    mac_write(p, MAC_CONTROL, 32'h3);
    #(1000);
    check(mdio_count(p, "resets") == resets + 1 && (p == 0 ? rgmii0_phy_rst_n : rgmii1_phy_rst_n) === 1'b1,
          $sformatf("port %0d phy leaves reset when CONTROL [2] is cleared", p));

    mdio(p, 1'b0, own, 5'd1, 16'h0, data);
    check(data === 16'h796D, $sformatf("port %0d mdio read of register 1: %04h (796D)", p, data));
    mdio(p, 1'b1, own, 5'd4, 16'h1E1 + 16'(p), data);
    mdio(p, 1'b0, own, 5'd4, 16'h0, data);
    check(data === 16'h1E1 + 16'(p) && (p == 0 ? mdio0.peek(4) : mdio1.peek(4)) === 16'h1E1 + 16'(p),
          $sformatf("port %0d mdio write of register 4 read back: %04h (%04h)", p, data, 16'h1E1 + 16'(p)));
    if (p == 0) begin
      mdio(p, 1'b0, 5'd7, 5'd2, 16'h0, data);
      check(data === 16'hFFFF && mdio_count(p, "foreign") == 1,
            $sformatf("port %0d mdio read of an absent phy address: %04h (FFFF)", p, data));
    end

    mac_read(p, MAC_IRQ_STATUS, value);
    check(value[4] === 1'b1, $sformatf("port %0d IRQ_STATUS [4] set by the management frames (%08h)", p, value));

    // a second phy reset restores register 4
    mac_write(p, MAC_CONTROL, 32'h7);
    #(1000);
    mac_write(p, MAC_CONTROL, 32'h3);
    mdio(p, 1'b0, own, 5'd4, 16'h0, data);
    check(data === 16'hA504 && mdio_count(p, "resets") == resets + 2,
          $sformatf("port %0d register 4 after another PHY_RESET pulse: %04h (A504)", p, data));

    // interrupt pin: status level, falling edge event, core interrupt while enabled
    mac_write(p, MAC_IRQ_STATUS, 32'h1F);
    mac_write(p, MAC_IRQ_ENABLE, 32'h8);
    if (p == 0) mdio0.interrupt(1'b1);
    else mdio1.interrupt(1'b1);
    #(500);
    mac_read(p, MAC_STATUS, value);
    check(value[3] === 1'b1 && dut.meip[4 + p] === 1'b1,
          $sformatf("port %0d phy interrupt pin low: STATUS %08h, interrupt of core %0d %b", p, value,
                    4 + p, dut.meip[4 + p]));
    if (p == 0) mdio0.interrupt(1'b0);
    else mdio1.interrupt(1'b0);
    mac_read(p, MAC_IRQ_STATUS, value);
    check(value[3] === 1'b1, $sformatf("port %0d IRQ_STATUS [3] holds the interrupt edge after the pin rose (%08h)", p, value));
    mac_write(p, MAC_IRQ_STATUS, 32'h8);
    #(200);
    mac_read(p, MAC_IRQ_STATUS, value);
    check(value[3] === 1'b0 && dut.meip[4 + p] === 1'b0,
          $sformatf("port %0d IRQ_STATUS [3] cleared by writing 1, core interrupt low (%08h)", p, value));
    mac_write(p, MAC_IRQ_ENABLE, 32'h0);
    check(mdio_count(p, "errors") == 0, $sformatf("port %0d mdio timing and frames as the phy model checks them (%0d errors)",
                                                  p, mdio_count(p, "errors")));
  endtask

  // a run of traffic on both ports at once
  task automatic eth_both(input int count, input int pattern0, input int pattern1 = -1);
    fork
      eth_feed(0, count, pattern0);
      eth_feed(1, count, pattern1 < 0 ? pattern0 : pattern1);
    join
  endtask

  task automatic eth_error_frames(input int p);
    int kinds [8] = '{STORE, CRC, STORE, RX_ER, STORE, RUNT, STORE, OVERSIZE};
    for (int i = 0; i < 24; i++) begin
      int total;
      while (phy_queued(p) > 90) #(64);
      case (kinds[i % 8])
        RUNT: total = 40 + (i * 7) % 24;
        OVERSIZE: total = 1523 + i % 8;
        default: total = 64 + (i * 37) % 200;
      endcase
      void'(eth_send(p, kinds[i % 8], total));
    end
  endtask

  // the receive clock of port 0 stops in the middle of a frame and comes back at an offset
  task automatic eth_clock_loss();
    logic [31:0] value;
    int cuts, lossy, lost, id;
    realtime back;
    clear_monitors();
    eth_window_start();
    eth_feed_stop = '{0, 0};
    fork
      eth_feed(0, 1000, 3);
      eth_feed(1, 1000, 2);
      begin
        #(15000);
        id = phy0.last_sent;
        while (phy0.last_sent == id) #(8);
        #((PREAMBLE_BYTES + 1 + 40) * 8.0);
        eth_mark_lossy(0);
        cuts = phy_cuts(0);
        phy0.stop_clock();
        check(phy_cuts(0) == cuts + 1, "port 0 receive clock stopped in the middle of a frame");
        #(3000);
        mac_read(0, MAC_STATUS, value);
        check(value[1:0] === 2'b10, $sformatf("port 0 STATUS while its clock is stopped: clock present 0, RX in reset 1 (%08h)", value));
        #(6000);
        phy0.start_clock(3.3);
        back = $realtime;
        poll(MAC + MAC_STATUS, 32'h3, 32'h1, 60000.0, "port 0 RX leaves reset after its clock returns", 2000.0);
        check($realtime - back > 20000.0,
              $sformatf("port 0 RX stayed in reset for the 1,024 cycles after the clock returned (%0.1f us)",
                        ($realtime - back) / 1000.0));
        while (dut.g_mac[0].mac.rx_hold) #(20);
        id = eth_next_number[0];
        #(2000);
        eth_lossy[0] = 1'b0;
        #(30000);
        eth_feed_stop = '{1, 1};
      end
    join
    eth_settle("after the port 0 clock loss");
    check_monitors("while port 0 lost its receive clock", 6'b00_1111);
    lost = eth_undecided(0, lossy);
    check(lost == 0, $sformatf("port 0 frames outside the clock loss all decided (%0d lost, %0d in the loss window)", lost, lossy));
    lost = eth_undecided(1, lossy);
    check(lost == 0 && lossy == 0 && eth_count[1][FULL] == count_start[1][FULL],
          $sformatf("port 1 lost nothing while port 0 had no clock (%0d undecided, %0d dropped as ring full)",
                    lost, eth_count[1][FULL] - count_start[1][FULL]));
    check(eth_count[0][STORE] > count_start[0][STORE] + 20,
          $sformatf("port 0 stored the frames after its clock returned (%0d stored in the window)",
                    eth_count[0][STORE] - count_start[0][STORE]));
    eth_window_check("over the clock loss", 1, 0);
    eth_forget();
  endtask

  // A receive clock of 2.5 MHz counts as lost. STATUS is read at moments drawn from a fixed
  // seed, so that a run repeats, and spread over several periods of the slow clock.
  localparam real SLOW_RXC_NS = 400.0;
  localparam int SLOW_STATUS_READS = 20;

  task automatic eth_slow_clock();
    logic [31:0] value, state;
    int present, running, stored, lossy, lost;
    string seen;
    poll(MAC + MAC_STATUS, 32'h3, 32'h1, 60000.0,
         "port 0 receive clock present at 125 MHz and RX out of reset before the slow clock", 2000.0);
    eth_window_start();
    phy0.nominal_ns = SLOW_RXC_NS;
    #(30000);

    // status at random moments
    state = 32'h2545_f491;
    present = 0;
    running = 0;
    seen = "";
    for (int i = 0; i < SLOW_STATUS_READS; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      #(real'(state % 400000) / 100.0);
      mac_read(0, MAC_STATUS, value);
      if (value[0] !== 1'b0) present++;
      if (value[1] !== 1'b1) running++;
      if (i != 0) seen = {seen, " "};
      seen = {seen, $sformatf("%0d%0d", value[1], value[0])};
    end
    check(present == 0,
          $sformatf("port 0 STATUS [0] reads 0 with a 2.5 MHz receive clock: 1 in %0d of %0d reads ([1:0] read %s)",
                    present, SLOW_STATUS_READS, seen));
    check(running == 0,
          $sformatf("port 0 STATUS [1] reads 1 with a 2.5 MHz receive clock, RX held in reset: 0 in %0d of %0d reads",
                    running, SLOW_STATUS_READS));

    // 125 MHz again, then frames
    phy0.nominal_ns = 8.0;
    poll(MAC + MAC_STATUS, 32'h1, 32'h1, 60000.0, "port 0 STATUS [0] reads 1 again once the 125 MHz clock returns",
         500.0);
    poll(MAC + MAC_STATUS, 32'h3, 32'h1, 60000.0, "port 0 RX leaves reset after the 125 MHz clock returns", 2000.0);
    eth_feed_stop = '{0, 0};
    eth_feed(0, 20, 3);
    eth_settle("after the 2.5 MHz receive clock");
    stored = eth_count[0][STORE] - count_start[0][STORE];
    lost = eth_undecided(0, lossy);
    check(stored == 20 && lost == 0 && lossy == 0,
          $sformatf("port 0 stores frames again after the 2.5 MHz receive clock: %0d of 20 stored, %0d lost",
                    stored, lost + lossy));
    eth_window_check("over the 2.5 MHz receive clock", -1, 0);
    eth_forget();
  endtask

  // DOMAIN_RESET of one MAC RX domain in mid-traffic, a frame on the line as soon as it ends
  task automatic eth_rx_reset(input int p);
    int first, lossy, lost, met, stored;
    eth_window_start();
    eth_feed_stop = '{0, 0};
    first = -1;
    fork
      eth_feed(p, 1000, 3);
      eth_feed(1 - p, 1000, 2);
      begin
        #(8000);
        eth_mark_lossy(p);
        eth_stop_on_reset[p] = 1'b1;
        write(DOMAIN_RESET, 32'h1 << (5 + p));
        while (!(p == 0 ? dut.rst_rx0 : dut.rst_rx1)) #(8);
        eth_stop_on_reset[p] = 1'b0;
        if (p == 0) @(negedge dut.rst_rx0);
        else @(negedge dut.rst_rx1);
        check(!phy_line_busy(p), $sformatf("port %0d line idle when its RX reset ends", p));
        eth_lossy[p] = 1'b0;
        first = eth_send(p, STORE, 128, 0);
        #(5000);
        eth_feed_stop[p] = 0;
        eth_feed(p, 20, 3);
        eth_feed_stop[1 - p] = 1;
      end
    join
    eth_settle($sformatf("after the port %0d RX reset", p));
    check(eth_sent[p][first].fate == STORE,
          $sformatf("port %0d frame started in the first RX clock cycle after its RX reset ended is stored (outcome %0d)",
                    p, eth_sent[p][first].fate));
    lost = eth_undecided(p, lossy);
    check(lost == 0 && lossy <= 3, $sformatf("port %0d lost only frames that met its RX reset (%0d lost, %0d met it)", p, lost, lossy));
    lost = eth_undecided(1 - p, lossy);
    check(lost == 0 && lossy == 0, $sformatf("port %0d lost nothing during the port %0d RX reset", 1 - p, p));

    // a frame that ends while the reset has reached the receive engine is never stored
    met = 0;
    stored = 0;
    foreach (eth_sent[p][id]) begin
      realtime ended;
      ended = phy_frame_end(p, id);
      if (ended > rx_reset_rise[p] + 100.0 && ended < rx_reset_fall[p]) begin
        met++;
        if (eth_sent[p][id].fate == STORE) stored++;
      end
    end
    check(met >= 1 && stored == 0,
          $sformatf("port %0d frames that met its RX reset were not stored (%0d met it, %0d stored)", p, met, stored));
    eth_window_check($sformatf("over the port %0d RX reset", p), p == 0 ? -1 : 0, p == 1 ? -1 : 0);
    eth_forget();
  endtask

  // DOMAIN_RESET of one MAC TX domain while echoes leave, the probe as soon as it ends
  task automatic eth_tx_reset(input int p);
    realtime ended;
    eth_window_start();
    eth_feed_stop = '{0, 0};
    eth_probes[p] = 0;
    fork
      eth_feed(0, 1000, 0);
      eth_feed(1, 1000, 0);
      begin
        #(10000);
        eth_tx_window[p] = 1'b1;
        phy_allow_cut(p, 1);
        write(DOMAIN_RESET, 32'h1 << (3 + p));
        if (p == 0) @(negedge dut.rst_tx0);
        else @(negedge dut.rst_tx1);
        ended = $realtime;
        eth_tx_window[p] = 1'b0;
        while (eth_probes[p] == 0 && $realtime - ended < 20000.0) #(100);
        #(10000);
        eth_feed_stop = '{1, 1};
      end
    join
    eth_settle($sformatf("after the port %0d TX reset", p));
    check(eth_probes[p] == 1 && eth_probe_send[p] > ended,
          $sformatf("port %0d probe frame sent whole after the TX reset: TX_SEND %0.0f ns and preamble %0.0f ns after the reset ended",
                    p, eth_probe_send[p] - ended, eth_probe_start[p] - ended));
    note($sformatf("port %0d first TX_SEND %0d clk_core cycles after rst_tx%0d fell", p,
                   int'((eth_probe_send[p] - ended) / CORE_NS), p));
    eth_early_cuts[p] = 1 - phy_cuts_left(p);
    eth_window_check($sformatf("over the port %0d TX reset", p), 0, 0, p == 0 ? -1 : 0, p == 1 ? -1 : 0);
    eth_early_cuts[p] = 0;
    check(phy_aborted(p) - aborted_start[p] + eth_skipped[p] - skipped_start[p] >= 1,
          $sformatf("port %0d TX reset in mid-traffic aborted a frame on the line or in the queue (%0d on the line, %0d queued)",
                    p, phy_aborted(p) - aborted_start[p], eth_skipped[p] - skipped_start[p]));
    phy_allow_cut(p, 0);
    eth_forget();
  endtask

  // the line-rate run outside ci: pattern 0 (64 bytes) with flood frames out, then pattern 4
  // (230 bytes) with every frame echoed
  int eth_long_frames = 20000;

  task automatic eth_line_rate(input string what, input int pattern, input logic [31:0] control,
                               input int count);
    int lossy, lost;
    realtime start;
    clear_monitors();
    eth_window_start();
    eth_set_control(control);
    eth_feed_stop = '{0, 0};
    backlog_releases = '{0, 0};
    backlog_time = '{0.0, 0.0};
    start = $realtime;
    eth_both(count, pattern);
    if (control & ETH_FLOOD) eth_set_control(ETH_RELEASE);
    eth_settle(what, 2.0e6);
    check_monitors(what, 6'b00_1111);
    for (int p = 0; p < 2; p++) begin
      lost = eth_undecided(p, lossy);
      check(lost == 0, $sformatf("port %0d every frame %s decided (%0d lost)", p, what, lost));
      if (backlog_releases[p] != 0)
        note($sformatf("port %0d %s: %0d releases with frames behind them, %0.1f core cycles apart", p, what,
                       backlog_releases[p], backlog_time[p] / backlog_releases[p] / CORE_NS));
      if (pattern == 4)
        check(eth_count[p][FULL] == count_start[p][FULL],
              $sformatf("port %0d firmware kept up %s: %0d frames dropped as ring full", p, what,
                        eth_count[p][FULL] - count_start[p][FULL]));
    end
    eth_window_check(what);
    note($sformatf("%s: %0d frames a port in %0.1f us", what, count, ($realtime - start) / 1000.0));
    eth_forget();
  endtask

  task automatic ethernet_phase(input logic [31:0] pause);
    logic [31:0] value, result [2][9];
    int busy, handled;
    for (int p = 0; p < 2; p++) begin
      eth_source[p] = new(100 + p);
      eth_number_sum[p] = '0;
      eth_first_mix[p] = '0;
    end
    for (int c = 0; c < NCORE; c++)
      poll(MAILBOX + 4 * c, 32'hffff_ffff, STATUS_ETH | c, 300000.0, $sformatf("core %0d at the ethernet phase", c),
           5000.0);
    clear_monitors();
    note($sformatf("ethernet phase starts at %0.1f us", $realtime / 1000.0));

    // both macs running with the rings empty and the phys still held in reset
    for (int p = 0; p < 2; p++) begin
      mac_read(p, MAC_RX_TAIL, value);
      ring_tail[p] = value[12:2];
      head_moved(p, int'(p == 0 ? dut.g_mac[0].mac.rx_head : dut.g_mac[1].mac.rx_head));
      mac_write(p, MAC_CONTROL, 32'h7);
    end
    eth_set_control(ETH_RELEASE | ETH_ECHO);

    if (mode != "ci" && !$test$plusargs("eth_short")) begin
      void'($value$plusargs("eth_frames=%d", eth_long_frames));
      for (int p = 0; p < 2; p++) mdio_checks(p);
      eth_line_rate("at 64 bytes, flood frames out", 0, ETH_RELEASE | ETH_FLOOD, eth_long_frames);
      eth_line_rate("at 64 bytes, every frame echoed", 0, ETH_RELEASE | ETH_ECHO, eth_long_frames / 4);
      eth_line_rate("at 230 bytes, every frame echoed", 4, ETH_RELEASE | ETH_ECHO, eth_long_frames / 3);
    end else begin
      // back-to-back frames echoed, then mixed sizes, while the management checks run
      eth_window_start();
      fork
        begin
          eth_both(150, 0);
          eth_both(30, 1);
        end
        for (int p = 0; p < 2; p++) mdio_checks(p);
      join
      eth_settle("after 64-byte and mixed frames echoed");
      eth_window_check("with 64-byte and mixed frames echoed");

      // flood frames out at line rate while 64-byte frames come in
      eth_window_start();
      phy0.gaps.delete();
      phy1.gaps.delete();
      eth_set_control(ETH_RELEASE | ETH_FLOOD);
      eth_both(100, 0);
      eth_set_control(ETH_RELEASE);
      eth_settle("after the flood frames");
      eth_window_check("with flood frames out and 64-byte frames in");
      for (int p = 0; p < 2; p++)
        check(phy_gaps(p, 1) >= 40, $sformatf("port %0d sent queued flood frames back to back at the 12-byte gap (%0d of %0d gaps)",
                                              p, phy_gaps(p, 1), phy_gaps(p, 0)));

      // frames with RX_ER, a bad FCS, runts and oversize frames among good ones
      eth_set_control(ETH_RELEASE | ETH_ECHO);
      eth_window_start();
      fork
        eth_error_frames(0);
        eth_error_frames(1);
      join
      eth_settle("after the frames with errors");
      eth_window_check("with RX_ER, FCS, runt and oversize frames");

      // largest frames held in the ring until it is full, then released
      eth_set_control(ETH_ECHO);
      #(5000);
      eth_window_start();
      eth_both(7, 6);
      eth_lines_idle();
      for (int p = 0; p < 2; p++)
        check(eth_count[p][STORE] - count_start[p][STORE] == 5 && eth_count[p][FULL] - count_start[p][FULL] == 2,
              $sformatf("port %0d ring full at five held 1,522-byte frames: %0d stored, %0d dropped as ring full (5, 2)",
                        p, eth_count[p][STORE] - count_start[p][STORE], eth_count[p][FULL] - count_start[p][FULL]));
      eth_set_control(ETH_RELEASE | ETH_ECHO);
      eth_settle("after the full ring was released");
      eth_window_check("with the ring filled and released");
      eth_forget();

      eth_clock_loss();
      eth_set_control(ETH_RELEASE | ETH_ECHO);
      eth_slow_clock();
      for (int p = 0; p < 2; p++) eth_rx_reset(p);
      eth_set_control(ETH_RELEASE | ETH_ECHO | ETH_PROBE);
      for (int p = 0; p < 2; p++) eth_tx_reset(p);
    end

    // firmware results against the frames it was given
    eth_set_control(ETH_STOP);
    for (int p = 0; p < 2; p++) begin
      poll(MAILBOX + 4 * (4 + p), 32'hffff_ffff, STATUS_ETH_DONE | (4 + p), 100000.0,
           $sformatf("core %0d leaves its MAC service loop", 4 + p), 2000.0);
      for (int w = 0; w < 9; w++) read(SCRATCHPAD + 'h1_0000 * (4 + p) + ETH_RESULTS + 4 * w, result[p][w]);
      mac_read(p, COUNTER_OFFSET[STORE], value);
      check(result[p][0] == value && result[p][4] == eth_number_sum[p] && result[p][5] == eth_first_mix[p],
            $sformatf("core %0d handled every stored frame and read its fields: %0d frames (RX frames %0d), number sum %08h (%08h), first-word xor %08h (%08h)",
                      4 + p, result[p][0], value, result[p][4], eth_number_sum[p], result[p][5], eth_first_mix[p]));
      handled = result[p][0];
      busy = result[p][2];
      note($sformatf("core %0d firmware: %0d frames, %0d sends (%0d flood, %0d probes), %0.1f cycles a frame on average, %0d runs of frames, %0d sdram loads while idle",
                     4 + p, handled, result[p][1], result[p][8], result[p][6],
                     handled == 0 ? 0.0 : real'(busy) / real'(handled), result[p][3], result[p][7]));
      check(eth_flood_seen[p] == result[p][8],
            $sformatf("port %0d carried every flood frame that core %0d queued (%0d of %0d)", p, 4 + p,
                      eth_flood_seen[p], result[p][8]));
      mac_read(p, COUNTER_OFFSET[TX_SENT], value);
      busy = value;
      mac_read(p, COUNTER_OFFSET[TX_ABORT], value);
      check(busy + value == result[p][1],
            $sformatf("port %0d TX frames %0d and TX aborted %0d add up to the sends of core %0d (%0d)",
                      p, busy, value, 4 + p, result[p][1]));
    end
    check_monitors("through the ethernet phase", 6'b00_1111);

    // counters cleared with the lines idle
    for (int p = 0; p < 2; p++) begin
      logic [31:0] frames, full;
      mac_write(p, MAC_COUNTER_CLEAR, 32'h1);
      mac_read(p, COUNTER_OFFSET[STORE], frames);
      mac_read(p, COUNTER_OFFSET[FULL], full);
      mac_read(p, COUNTER_OFFSET[TX_SENT], value);
      check(frames === 0 && full === 0 && value === 0,
            $sformatf("port %0d COUNTER_CLEAR clears RX frames, RX ring full and TX frames (%0d, %0d, %0d)", p,
                      frames, full, value));
    end
    note($sformatf("ethernet phase ends at %0.1f us", $realtime / 1000.0));
    release_cores(HOST_ETH, pause);
  endtask
