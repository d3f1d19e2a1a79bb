`timescale 1ns / 1ps

module rgmii_phy
  import eth_model_pkg::*;
#(
  parameter real PPM = 0.0,
  parameter int  SEED = 1
) (
  output logic       rxc,     // to the mac receiver, own clock
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,     // from the mac transmitter
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  // run-time settings
  real nominal_ns = 8.0;
  real ppm = PPM;
  real wander_ppm = 0.0;
  real skew_ns = 2.0;
  bit  inband_status = 1'b1;
  int  min_gap = MIN_GAP;
  byte unsigned pad_value = 8'h00;

  // results
  int     errors = 0;
  string  failures[$];
  real    lowest_ppm = PPM;
  real    highest_ppm = PPM;

  function automatic void fail(string message);
    errors++;
    failures.push_back(message);
    $display("rgmii_phy %m: %s (t=%0t)", message, $time);
  endfunction

  logic [31:0] random_state = 32'(SEED) * 32'h2545_F491 + 1;

  function automatic logic [31:0] random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // receive line, one symbol per rxc cycle
  typedef struct packed {
    logic        dv;
    logic        er;
    logic [7:0]  data;
    logic [31:0] frame;
  } symbol_t;

  symbol_t line[$];
  int      frames_queued = 0;
  int      frames_sent = 0;
  int      last_sent = -1;
  int      cut[$];
  realtime frame_end[int];
  bit      line_busy = 1'b0;

  // data excludes the fcs, which is appended here, inverted in one bit when bad_fcs is set
  function automatic int send_frame(bytes_t data, int gap = MIN_GAP, bit bad_fcs = 1'b0,
                                    int error_at = -1);
    bytes_t frame;
    int     position;
    frame = with_fcs(data);
    position = frame.size() - 1 - int'(random() % 4);
    if (bad_fcs) frame[position] ^= 8'(1 << (random() % 8));
    return send_wire(frame, gap, error_at, PREAMBLE_BYTES);
  endfunction

  // frame bytes after the start delimiter, error_at counting from the first of them
  function automatic int send_wire(bytes_t frame, int gap = MIN_GAP, int error_at = -1,
                                   int preamble = PREAMBLE_BYTES);
    int id;
    id = frames_queued++;
    for (int i = 0; i < preamble; i++) line.push_back('{1'b1, 1'b0, PREAMBLE, id});
    line.push_back('{1'b1, 1'b0, SFD, id});
    foreach (frame[i]) line.push_back('{1'b1, i == error_at, frame[i], id});
    for (int i = 0; i < gap; i++) line.push_back('{1'b0, 1'b0, 8'h00, -1});
    return id;
  endfunction

  // bytes with DV high exactly as given, for lines without a proper preamble
  function automatic int send_symbols(bytes_t bytes, int gap = MIN_GAP);
    int id;
    id = frames_queued++;
    foreach (bytes[i]) line.push_back('{1'b1, 1'b0, bytes[i], id});
    for (int i = 0; i < gap; i++) line.push_back('{1'b0, 1'b0, 8'h00, -1});
    return id;
  endfunction

  // idle cycles, with RX_ER set they signal a false carrier
  function automatic void send_idle(int cycles, bit error = 1'b0);
    for (int i = 0; i < cycles; i++) line.push_back('{1'b0, error, error ? 8'h0E : 8'h00, -1});
  endfunction

  task automatic wait_idle();
    while (line.size() > 0 || line_busy) #(8.0);
  endtask

  task automatic wait_sent(int id);
    while (last_sent < id && !frame_cut(id)) #(8.0);
  endtask

  function automatic bit frame_cut(int id);
    foreach (cut[i]) if (cut[i] == id) return 1'b1;
    return 1'b0;
  endfunction

  // clock control, which cuts off a frame on the line when the clock stops
  bit  clock_on = 1'b1;
  bit  clock_stopped = 1'b0;
  real restart_offset_ns = 0.0;

  task automatic stop_clock();
    clock_on = 1'b0;
    wait (clock_stopped);
  endtask

  task automatic start_clock(real offset_ns = 0.0);
    restart_offset_ns = offset_ns;
    clock_on = 1'b1;
    wait (!clock_stopped);
  endtask

  task automatic pause_until(realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // edges are scheduled from an anchor, so sub-picosecond drift adds up over a run
  initial begin
    realtime anchor, period, edge_at;
    real     used_ppm, used_nominal;
    longint  k;
    symbol_t symbol;
    int      current, ended;

    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
    current = -1;
    used_ppm = ppm;
    used_nominal = nominal_ns;
    period = used_nominal / (1.0 + used_ppm * 1.0e-6);
    anchor = $realtime + used_nominal;
    k = 0;

    forever begin
      if (!clock_on) begin
        if (current >= 0) begin
          while (line.size() > 0 && line[0].frame == current) void'(line.pop_front());
          cut.push_back(current);
        end
        current = -1;
        line_busy = 1'b0;
        rx_ctl = 1'b0;
        rxd = 4'h0;
        clock_stopped = 1'b1;
        wait (clock_on);
        anchor = $realtime + restart_offset_ns + nominal_ns;
        k = 0;
        clock_stopped = 1'b0;
      end

      // drift and re-anchoring
      if (wander_ppm > 0.0 && k % 256 == 255) begin
        ppm += wander_ppm * 0.2 * (real'(random() % 1001) / 1000.0 - 0.5);
        if (ppm > wander_ppm) ppm = wander_ppm;
        if (ppm < -wander_ppm) ppm = -wander_ppm;
      end
      if (ppm != used_ppm || nominal_ns != used_nominal) begin
        anchor = anchor + real'(k) * period;
        k = 0;
        used_ppm = ppm;
        used_nominal = nominal_ns;
        period = used_nominal / (1.0 + used_ppm * 1.0e-6);
        if (ppm < lowest_ppm) lowest_ppm = ppm;
        if (ppm > highest_ppm) highest_ppm = ppm;
      end
      edge_at = anchor + real'(k) * period;

      if (line.size() > 0) begin
        symbol = line.pop_front();
        line_busy = 1'b1;
      end else begin
        symbol = '{1'b0, 1'b0, 8'h00, -1};
        line_busy = 1'b0;
      end
      ended = current >= 0 && (!symbol.dv || symbol.frame != current) ? current : -1;
      if (symbol.dv) current = symbol.frame;
      else current = -1;

      // rising edge carries dv and the low nibble, falling edge dv ^ er and the high nibble
      pause_until(edge_at - skew_ns);
      rx_ctl = symbol.dv;
      rxd = symbol.dv || symbol.er || !inband_status ? symbol.data[3:0] : 4'hD;
      pause_until(edge_at);
      rxc = 1'b1;

      // a frame ends at the first rising edge with rx_ctl low
      if (ended >= 0) begin
        frame_end[ended] = $realtime;
        frames_sent++;
        last_sent = ended;
      end
      pause_until(edge_at + period / 2.0 - skew_ns);
      rx_ctl = symbol.dv ^ symbol.er;
      rxd = symbol.dv || symbol.er || !inband_status ? symbol.data[7:4] : 4'hD;
      pause_until(edge_at + period / 2.0);
      rxc = 1'b0;
      k++;
    end
  end

  // transmit checker, expected frames end to end in one byte queue
  byte unsigned expected_bytes[$];
  byte unsigned expected_other[$];
  int           expected_length[$];
  bit           expected_abort[$];
  int           frames_seen = 0;
  int           frames_matched = 0;
  int           frames_aborted = 0;
  int           aborts_with_error = 0;
  int           alternative_bytes = 0;
  int           gap_lowest = 1 << 30;
  int           gap_last = 0;
  int           gaps[$];
  realtime      tx_start_time[$];

  // data as placed in the tx buffer, without padding or fcs
  function automatic void expect_frame(bytes_t data);
    expect_either(data, data);
  endfunction

  // each byte may come from either version, for a buffer changed while its frame is sent
  function automatic void expect_either(bytes_t data, bytes_t other);
    foreach (data[i]) begin
      expected_bytes.push_back(data[i]);
      expected_other.push_back(other[i]);
    end
    expected_length.push_back(data.size());
    expected_abort.push_back(1'b0);
  endfunction

  function automatic int expected_count();
    return expected_length.size();
  endfunction

  function automatic bytes_t expected_entry(int k, bit other = 1'b0);
    bytes_t data;
    int first;
    first = 0;
    for (int i = 0; i < k; i++) first += expected_length[i];
    for (int i = first; i < first + expected_length[k]; i++)
      data.push_back(other ? expected_other[i] : expected_bytes[i]);
    return data;
  endfunction

  function automatic bytes_t expected_head(bit other = 1'b0);
    return expected_entry(0, other);
  endfunction

  function automatic void drop_head();
    if (expected_length.size() == 0) return;
    repeat (expected_length[0]) begin
      void'(expected_bytes.pop_front());
      void'(expected_other.pop_front());
    end
    void'(expected_length.pop_front());
    void'(expected_abort.pop_front());
  endfunction

  // the oldest expected frame may be cut short or not appear at all
  function automatic void abort_head();
    if (expected_abort.size() > 0) expected_abort[0] = 1'b1;
  endfunction

  function automatic void abort_all();
    foreach (expected_abort[i]) expected_abort[i] = 1'b1;
  endfunction

  function automatic int drop_aborted();
    int dropped;
    dropped = 0;
    while (expected_abort.size() > 0 && expected_abort[0]) begin
      drop_head();
      dropped++;
    end
    return dropped;
  endfunction

  function automatic bytes_t wire_body(bytes_t data);
    bytes_t body;
    body = data;
    while (body.size() < MIN_FRAME - 4) body.push_back(pad_value);
    return with_fcs(body);
  endfunction

  // planted checker faults, so a broken comparison shows up as a failing test
  string plant = "none";

  // with allow_skip set, expected frames ahead of the one that arrives are dropped and counted,
  // for frames that the device may drop
  bit allow_skip = 1'b0;
  int frames_skipped = 0;

  // frames that a transmitter reset may cut before any expectation is given for them
  int cut_allowed = 0;

  function automatic void judge(bytes_t line_bytes, bit had_error);
    bytes_t body, want, data, alternative;
    int     n, prefix, start;
    bit     good;

    frames_seen++;
    if (had_error && cut_allowed > 0 && expected_count() == 0) begin
      cut_allowed--;
      frames_aborted++;
      return;
    end
    n = line_bytes.size();
    start = -1;
    for (int i = 0; i < n && i <= PREAMBLE_BYTES; i++)
      if (line_bytes[i] != PREAMBLE) begin
        start = i;
        break;
      end
    if (start < 0 || line_bytes[start] != SFD) begin
      fail($sformatf("tx frame %0d: no start delimiter", frames_seen));
      drop_head();
      return;
    end
    if (start != PREAMBLE_BYTES)
      fail($sformatf("tx frame %0d: start delimiter after %0d preamble bytes", frames_seen, start));
    for (int i = start + 1; i < n; i++) body.push_back(line_bytes[i]);

    if (expected_count() == 0) begin
      fail($sformatf("tx frame %0d of %0d bytes was not expected", frames_seen, body.size()));
      return;
    end
    if (plant == "checker_drop" && frames_seen == 2) begin
      drop_head();
      if (expected_count() == 0) begin
        fail($sformatf("tx frame %0d was not expected", frames_seen));
        return;
      end
    end
    if (allow_skip)
      for (int k = 1; k < expected_count(); k++)
        if (same_bytes(wire_body(expected_entry(k)), body)) begin
          repeat (k) drop_head();
          frames_skipped += k;
          break;
        end
    data = expected_head();
    want = wire_body(data);
    alternative = wire_body(expected_head(1'b1));

    // an aborted frame is a clean prefix of the frame it replaced
    if (expected_abort[0] && (had_error || body.size() < want.size() || !fcs_good(body))) begin
      prefix = 0;
      while (prefix < body.size() && prefix < want.size() && body[prefix] == want[prefix]) prefix++;
      if (prefix + 1 < body.size())
        fail($sformatf("tx frame %0d: aborted frame differs from its data at byte %0d",
                       frames_seen, prefix));
      if (body.size() >= want.size() && fcs_good(body))
        fail($sformatf("tx frame %0d: aborted frame went out whole", frames_seen));
      frames_aborted++;
      if (had_error) aborts_with_error++;
      drop_head();
      return;
    end

    good = 1'b1;
    if (had_error) begin
      fail($sformatf("tx frame %0d: TX_ER inside the frame", frames_seen));
      good = 1'b0;
    end
    if (body.size() < MIN_FRAME) begin
      fail($sformatf("tx frame %0d: %0d bytes, below %0d", frames_seen, body.size(), MIN_FRAME));
      good = 1'b0;
    end
    if (fcs_good(body) == (plant == "checker_crc")) begin
      fail($sformatf("tx frame %0d: fcs %s is wrong", frames_seen,
                     hex_of(body, body.size() - 4, 4)));
      good = 1'b0;
    end
    if (body.size() != want.size()) begin
      fail($sformatf("tx frame %0d: %0d bytes, expected %0d (data %0d)", frames_seen, body.size(),
                     want.size(), data.size()));
      good = 1'b0;
    end else
      for (int i = 0; i < body.size() - 4; i++)
        if (body[i] != want[i] && body[i] == alternative[i]) alternative_bytes++;
        else if (body[i] != want[i]) begin
          fail($sformatf("tx frame %0d: byte %0d is %02x, expected %02x%s", frames_seen, i,
                         body[i], want[i], i >= data.size() ?
                         " (padding)" : ""));
          good = 1'b0;
          break;
        end
    if (good) frames_matched++;
    drop_head();
  endfunction

  logic        rise_ctl;
  logic [3:0]  rise_data;
  bit          in_frame = 1'b0;
  bit          frame_error = 1'b0;
  bytes_t      tx_bytes;
  int          idle_cycles = -1;

  always @(posedge txc) begin
    rise_ctl = tx_ctl;
    rise_data = txd;
  end

  always @(negedge txc) begin
    logic enable, error;
    enable = rise_ctl;
    error = rise_ctl ^ tx_ctl;
    if (enable) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        frame_error = 1'b0;
        tx_bytes.delete();
        tx_start_time.push_back($realtime);
        if (idle_cycles >= 0) begin
          gap_last = idle_cycles;
          gaps.push_back(idle_cycles);
          if (idle_cycles < gap_lowest) gap_lowest = idle_cycles;
          if (idle_cycles < min_gap)
            fail($sformatf("tx gap of %0d cycles before frame %0d, below %0d", idle_cycles,
                           frames_seen + 1, min_gap));
        end
      end
      tx_bytes.push_back({txd, rise_data});
      if (error) frame_error = 1'b1;
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        idle_cycles = 0;
        judge(tx_bytes, frame_error);
      end
      if (idle_cycles >= 0) idle_cycles++;
      if (error) fail("TX_ER outside a frame");
    end
  end

  // the gap after a reset of the transmitter is not judged
  function automatic void forget_gap();
    idle_cycles = -1;
  endfunction

endmodule
