module port_bank
  import ctrl_pkg::*;
(
  input  logic                   clk_bank,
  input  logic                   rst,
  input  logic                   bank_in_reset,
  input  logic                   fifo_clear,
  input  logic                   fifo_reset,

  input  logic                   load_phase,
  input  dword_t                 load_dword,
  input  logic [2:0]             posted,
  input  logic [2:0]             posted_gray,

  output logic [1:0]             queue_index,
  input  dword_t                 entry_dword,
  input  logic                   entry_half,
  input  logic [3:0]             entry_be,
  input  logic [31:0]            entry_data,

  output logic                   answer_phase,
  output logic [63:0]            slot_data,
  output logic                   slot_error,

  output logic                   running,
  output logic                   slot_busy,
  output logic [SEQ_W-1:0]       stores_freed,

  output logic [NBANK-1:0]       req_valid,
  input  logic [NBANK-1:0]       req_ready,
  output bank_req_t              req,
  input  logic [NBANK-1:0]       rsp_valid,
  input  bank_rsp_t [NBANK-1:0]  rsp
);

  localparam int QW = $clog2(SQ_DEPTH);

  // The step from SLOT_ISSUE to SLOT_WAIT follows the bank's req_ready, which a bank reset
  // clears at any moment, so that step changes one bit only.
  typedef enum logic [1:0] {
    SLOT_EMPTY = 2'b00,
    SLOT_ISSUE = 2'b01,
    SLOT_WAIT  = 2'b11
  } slot_state_t;

  function automatic logic [2:0] from_gray(input logic [2:0] g);
    return {g[2], g[2] ^ g[1], g[2] ^ g[1] ^ g[0]};
  endfunction

  function automatic logic [SEQ_W-1:0] seq_to_gray(input logic [SEQ_W-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [SEQ_W-1:0] seq_from_gray(input logic [SEQ_W-1:0] g);
    logic [SEQ_W-1:0] b;
    b[SEQ_W-1] = g[SEQ_W-1];
    for (int i = SEQ_W - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // store queue, kept in the core side's memory. the oldest store has sequence number
  // oldest_seq, sent of them are with a bank, and send_seq is the next to go
  logic [2:0]       posted_here, count;
  logic [SEQ_W-1:0] oldest_seq, send_seq;
  logic [QW:0]      sent;
  logic [1:0]       flight_bank;

  // load slot
  slot_state_t slot_state, slot_next;
  logic        slot_orphan, fifo_reset_q;
  logic        taken_phase, answered, finish, answer_lost, delivered, capture, slot_done;
  logic [1:0]  load_bank;
  logic [2:0]  scan_seq;
  logic [7:0]  covered;
  logic        started, bank_hold;
  logic [63:0] load_data;
  logic        load_error;

  logic        load_pending, take_load, scanning, entry_hit;
  logic        snap_hit, snap_half;
  logic [3:0]  snap_be;
  logic [31:0] snap_word;
  logic        load_go, store_go, load_sent, store_sent;
  logic        oldest_answer, accepted, refused, load_answer;
  logic [7:0]  snap_mask;
  logic [63:0] snap_data;

  assign posted_here = from_gray(posted_gray);

  // The accepted count is held only in gray code and crosses to clk_core as it stands. A bank
  // reset can clear rsp_valid inside the setup window of an RSP_ACCEPT's edge, and one bit
  // changing leaves the count at its old or its new value. sent and send_seq are set again
  // from it when the reset reaches the port.
  assign oldest_seq = seq_from_gray(stores_freed);
  assign count       = posted_here - oldest_seq[2:0];

  // a load is taken once every older store is visible here. posted and load_dword are
  // read straight from clk_core registers, which hold still while a load is outstanding
  assign load_pending = started && load_phase != taken_phase && posted_here == posted;
  assign take_load    = load_pending && slot_state == SLOT_EMPTY;

  // the queue's read port serves the forwarding scan ahead of the stores
  assign load_go     = (slot_state == SLOT_ISSUE) && !slot_orphan && !bank_hold;
  assign store_go    = !load_go && !scanning && (QW+1)'(count) > sent
                    && (sent == '0 || entry_dword[3:2] == flight_bank) && !bank_hold;
  assign queue_index = scanning ? scan_seq[1:0] : send_seq[1:0];

  // bank channel
  always_comb begin
    req_valid = '0;
    if (load_go) req_valid[load_bank] = 1'b1;
    else         req_valid[entry_dword[3:2]] = store_go;
    req.store = !load_go;
    req.seq   = load_go ? '0 : send_seq;
    req.dword = load_go ? load_dword : entry_dword;
    // the word goes out in both halves, and be selects one of them
    req.wdata = {entry_data, entry_data};
    req.be    = load_go    ? 8'hFF
              : entry_half ? {entry_be, 4'h0}
                           : {4'h0, entry_be};
  end

  assign load_sent  = load_go && req_ready[load_bank];
  assign store_sent = store_go && req_ready[entry_dword[3:2]];

  // a store answer for any seq other than the oldest store's is stale
  assign oldest_answer = (sent != '0) && rsp_valid[flight_bank]
                      && rsp[flight_bank].seq == oldest_seq;
  assign accepted      = oldest_answer && rsp[flight_bank].kind == RSP_ACCEPT;
  assign refused       = oldest_answer && rsp[flight_bank].kind == RSP_REFUSE;

  assign load_answer = (slot_state == SLOT_WAIT) && !answered && rsp_valid[load_bank]
                    && rsp[load_bank].kind == RSP_LOAD;
  assign load_data   = rsp[load_bank].rdata;
  assign load_error  = rsp[load_bank].error;

  // forwarding scan over the stores queued when the load is granted, one a cycle from
  // the oldest, so the youngest overlapping store writes each byte last. the compare is
  // registered before the byte lanes are decoded
  assign entry_hit = scanning && entry_dword == load_dword;
  assign snap_data = {snap_word, snap_word};

  always_comb begin
    for (int j = 0; j < 8; j++)
      snap_mask[j] = snap_hit && snap_half == j[2] && snap_be[j % 4];
  end

  // requests are held while the banks are in reset, and the load and every queued store
  // are sent again afterwards. a bank in reset takes nothing, so the synchronizer delay
  // at its start is harmless
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_bank_reset (
    .clk (clk_bank),
    .rst,
    .d   (bank_in_reset),
    .q   (bank_hold)
  );

  // registered once in clk_bank, because both terms can change at one edge and the core
  // side's synchronizer must not see the gate between them. The core side stops taking
  // requests one clk_bank edge and two clk_core edges after rst_bank rises.
  always_ff @(posedge clk_bank or posedge rst) begin
    if (rst) running <= 1'b0;
    else     running <= started && !bank_in_reset;
  end

  always_ff @(posedge clk_bank or posedge rst) begin
    if (rst) begin
      started      <= 1'b0;
      scanning     <= 1'b0;
      sent         <= '0;
      send_seq     <= '0;
      stores_freed <= '0;
    end else begin
      started <= 1'b1;

      if (load_sent)     scanning <= (count != '0);
      else if (scanning) scanning <= (scan_seq + 1'b1 != posted_here);

      if (accepted) stores_freed <= seq_to_gray(oldest_seq + 1'b1);

      // a refused store is sent again with every younger one, which the bank squashed
      if (refused || bank_hold) sent <= '0;
      else                      sent <= sent + (QW+1)'(store_sent) - (QW+1)'(accepted);

      if (refused || bank_hold) send_seq <= oldest_seq + SEQ_W'(accepted);
      else if (store_sent)      send_seq <= send_seq + 1'b1;
    end
  end

  // load slot. the answer is passed on once the scan is over, and a load whose answer
  // the bank reset has swallowed is sent again
  assign finish      = (answered || load_answer) && !scanning;
  assign answer_lost = bank_hold && !answered;
  assign delivered   = answer_phase == taken_phase;

  // A bank reset clears rsp_valid at any moment, also inside the setup window of the edge
  // that takes the answer. Only answered and answer_phase take rsp_valid at that edge, and
  // either of them alone leaves the port consistent. The answer register follows the bank's
  // word all the while the slot waits, so it holds the answer whichever of the two took it.
  // The slot leaves SLOT_WAIT a cycle later on answered, or at the bank reset if only
  // answer_phase took the answer.
  assign capture   = slot_state == SLOT_WAIT && !answered && !delivered;
  assign slot_done = (answered && (!scanning || slot_orphan)) || (bank_hold && delivered && !slot_orphan);

  always_comb begin
    slot_next = slot_state;
    case (slot_state)
      SLOT_EMPTY: if (take_load)             slot_next = SLOT_ISSUE;
      SLOT_ISSUE: if (load_sent)             slot_next = SLOT_WAIT;
                  else if (slot_orphan)      slot_next = SLOT_EMPTY;
      SLOT_WAIT:  if (slot_done)             slot_next = SLOT_EMPTY;
                  else if (answer_lost)      slot_next = SLOT_ISSUE;
      default:                               slot_next = SLOT_EMPTY;
    endcase
  end

  // the bank word fills only the bytes that no queued store has written, and a store
  // found later overwrites it
  always_ff @(posedge clk_bank) begin
    // the entry at the send index may be in the middle of a write from clk_core, so the
    // scan registers load only while they point at queued stores
    snap_hit <= entry_hit && !load_sent;
    if (scanning) begin
      snap_half <= entry_half;
      snap_be   <= entry_be;
      snap_word <= entry_data;
    end

    for (int j = 0; j < 8; j++) begin
      if (snap_mask[j] || (capture && !covered[j]))
        slot_data[j*8 +: 8] <= snap_mask[j] ? snap_data[j*8 +: 8] : load_data[j*8 +: 8];
    end
    if (capture) slot_error <= load_error;

    if (take_load) begin
      load_bank <= load_dword[3:2];
      answered  <= 1'b0;
    end else if (load_answer) begin
      answered  <= 1'b1;
    end

    if (load_sent) begin
      scan_seq <= oldest_seq[2:0];
      covered  <= '0;
    end else begin
      if (scanning) scan_seq <= scan_seq + 1'b1;
      covered <= covered | snap_mask;
    end

    if (store_sent) flight_bank <= entry_dword[3:2];
  end

  // a load caught by a port reset is still answered by its bank, and that answer
  // is dropped here. only the rising edge marks the load, because a new load can
  // be taken while the synchronized reset is still high
  always_ff @(posedge clk_bank or posedge rst) begin
    if (rst) begin
      slot_state   <= SLOT_EMPTY;
      slot_busy    <= 1'b0;
      slot_orphan  <= 1'b0;
      fifo_reset_q <= 1'b1;
    end else begin
      slot_state   <= slot_next;
      slot_busy    <= (slot_next != SLOT_EMPTY);
      fifo_reset_q <= fifo_reset;
      if (slot_next == SLOT_EMPTY)          slot_orphan <= 1'b0;
      else if (fifo_reset && !fifo_reset_q) slot_orphan <= 1'b1;
    end
  end

  // the load handshake is cleared with the port's crossing
  always_ff @(posedge clk_bank or posedge fifo_clear) begin
    if (fifo_clear) begin
      taken_phase  <= 1'b0;
      answer_phase <= 1'b0;
    end else begin
      if (take_load) taken_phase <= load_phase;
      if (slot_state == SLOT_WAIT && finish && !slot_orphan) answer_phase <= taken_phase;
    end
  end

endmodule
