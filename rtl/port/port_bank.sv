module port_bank
  import ctrl_pkg::*;
(
  input  logic                   clk_bank,
  input  logic                   rst,
  input  logic                   bank_in_reset,
  input  logic                   fifo_reset,

  input  logic                   request_valid,
  output logic                   request_ready,
  input  cp_req_t                request,

  output logic                   response_valid,
  input  logic                   response_ready,
  output logic [64:0]            response,

  output logic                   running,
  output logic                   slot_busy,
  output logic [2:0]             stores_taken,
  output logic [2:0]             stores_freed,

  output logic [NBANK-1:0]       req_valid,
  input  logic [NBANK-1:0]       req_ready,
  output bank_req_t              req,
  input  logic [NBANK-1:0]       rsp_valid,
  input  bank_rsp_t [NBANK-1:0]  rsp
);

  localparam int QW = $clog2(SQ_DEPTH);

  typedef enum logic [1:0] {
    SLOT_EMPTY,
    SLOT_ISSUE,
    SLOT_WAIT,
    SLOT_DONE
  } slot_state_t;

  function automatic logic [2:0] to_gray(input logic [2:0] b);
    return b ^ (b >> 1);
  endfunction

  // store queue, oldest entry first, moving down as the oldest is accepted
  dword_t           entry_dword [SQ_DEPTH];
  logic             entry_half  [SQ_DEPTH];
  logic [31:0]      entry_data  [SQ_DEPTH];
  logic [3:0]       entry_be    [SQ_DEPTH];
  logic [SEQ_W-1:0] entry_seq   [SQ_DEPTH];

  logic [QW:0]      count, sent, tail;
  logic [SEQ_W-1:0] next_seq;
  logic [2:0]       taken_count, freed_count;

  // load slot
  slot_state_t slot_state, slot_next;
  logic        slot_orphan;
  dword_t      slot_dword;
  logic [7:0]  snap_mask;
  logic [63:0] snap_data;
  logic [63:0] slot_data;
  logic        slot_error;
  logic        fifo_reset_q;
  logic        started, bank_hold;
  logic [63:0] load_data;
  logic        load_error;

  logic [1:0]  load_bank, store_bank, oldest_bank;
  logic [QW-1:0] send_index;
  logic        load_go, store_go, granted;
  logic        load_sent, store_sent;
  logic        request_load, request_store;
  logic        take_load, take_store;
  logic        oldest_answer, accepted, refused, load_answer;
  logic [7:0]  snapshot_mask;
  logic [63:0] snapshot_data;

  // request split
  assign request_load  = (request.op == CP_LOAD);
  assign request_store = (request.op == CP_STORE);

  always_comb begin
    request_ready = 1'b0;
    if (started) begin
      if (request_load)       request_ready = (slot_state == SLOT_EMPTY);
      else if (request_store) request_ready = (count < (QW+1)'(SQ_DEPTH));
      else                    request_ready = 1'b1;
    end
  end

  assign take_load  = request_valid && request_ready && request_load;
  assign take_store = request_valid && request_ready && request_store;

  // bank channel, a waiting load goes ahead of the stores
  assign load_bank  = slot_dword[3:2];
  assign send_index = sent[QW-1:0];
  assign store_bank = entry_dword[send_index][3:2];
  assign oldest_bank = entry_dword[0][3:2];

  assign load_go  = (slot_state == SLOT_ISSUE) && !slot_orphan && !bank_hold;
  assign store_go = (sent < count) && (sent == '0 || store_bank == oldest_bank) && !bank_hold;

  always_comb begin
    req_valid = '0;
    if (load_go) begin
      req_valid[load_bank] = 1'b1;
      req.store = 1'b0;
      req.seq   = '0;
      req.dword = slot_dword;
      req.wdata = '0;
      req.be    = 8'hFF;
    end else begin
      req_valid[store_bank] = store_go;
      req.store = 1'b1;
      req.seq   = entry_seq[send_index];
      req.dword = entry_dword[send_index];
      req.wdata = entry_half[send_index] ? {entry_data[send_index], 32'h0}
                                         : {32'h0, entry_data[send_index]};
      req.be    = entry_half[send_index] ? {entry_be[send_index], 4'h0}
                                         : {4'h0, entry_be[send_index]};
    end
  end

  assign granted    = |(req_valid & req_ready);
  assign load_sent  = load_go && granted;
  assign store_sent = !load_go && granted;

  // a store answer for any seq other than the oldest store's is stale
  assign oldest_answer = (sent != '0) && rsp_valid[oldest_bank]
                      && rsp[oldest_bank].seq == entry_seq[0];
  assign accepted      = oldest_answer && rsp[oldest_bank].kind == RSP_ACCEPT;
  assign refused       = oldest_answer && rsp[oldest_bank].kind == RSP_REFUSE;

  assign load_answer = (slot_state == SLOT_WAIT) && rsp_valid[load_bank]
                    && rsp[load_bank].kind == RSP_LOAD;
  assign load_data   = rsp[load_bank].rdata;
  assign load_error  = rsp[load_bank].error;

  // older stores over the load's word, youngest last
  always_comb begin
    snapshot_mask = '0;
    snapshot_data = '0;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      if ((QW+1)'(i) < count && entry_dword[i] == slot_dword) begin
        for (int j = 0; j < 4; j++) begin
          if (entry_be[i][j] && entry_half[i]) begin
            snapshot_mask[j+4]         = 1'b1;
            snapshot_data[j*8+32 +: 8] = entry_data[i][j*8 +: 8];
          end
          if (entry_be[i][j] && !entry_half[i]) begin
            snapshot_mask[j]       = 1'b1;
            snapshot_data[j*8 +: 8] = entry_data[i][j*8 +: 8];
          end
        end
      end
    end
  end

  // store queue
  assign tail = count - (QW+1)'(accepted);

  always_ff @(posedge clk_bank) begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      if (take_store && tail == (QW+1)'(i)) begin
        entry_dword[i] <= request.addr[25:3];
        entry_half[i]  <= request.addr[2];
        entry_data[i]  <= request.wdata;
        entry_be[i]    <= request.be;
        entry_seq[i]   <= next_seq;
      end else if (accepted && i < SQ_DEPTH - 1) begin
        entry_dword[i] <= entry_dword[i+1];
        entry_half[i]  <= entry_half[i+1];
        entry_data[i]  <= entry_data[i+1];
        entry_be[i]    <= entry_be[i+1];
        entry_seq[i]   <= entry_seq[i+1];
      end
    end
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

  // unsynchronized here, so the core side stops taking requests two clk_core edges
  // after rst_bank rises
  assign running = started && !bank_in_reset;

  always_ff @(posedge clk_bank or posedge rst) begin
    if (rst) begin
      started      <= 1'b0;
      count        <= '0;
      sent         <= '0;
      next_seq     <= '0;
      taken_count  <= '0;
      freed_count  <= '0;
      stores_taken <= '0;
      stores_freed <= '0;
    end else begin
      started <= 1'b1;

      if (take_store) begin
        next_seq     <= next_seq + 1'b1;
        taken_count  <= taken_count + 1'b1;
        stores_taken <= to_gray(taken_count + 1'b1);
      end

      if (accepted) begin
        freed_count  <= freed_count + 1'b1;
        stores_freed <= to_gray(freed_count + 1'b1);
      end

      count <= count + (QW+1)'(take_store) - (QW+1)'(accepted);

      // a refused store is sent again with every younger one, which the bank squashed
      if (refused || bank_hold) sent <= '0;
      else                      sent <= sent + (QW+1)'(store_sent) - (QW+1)'(accepted);
    end
  end

  // load slot
  always_comb begin
    slot_next = slot_state;
    case (slot_state)
      SLOT_EMPTY: if (take_load)                     slot_next = SLOT_ISSUE;
      SLOT_ISSUE: if (load_sent)                     slot_next = SLOT_WAIT;
                  else if (slot_orphan)              slot_next = SLOT_EMPTY;
      SLOT_WAIT:  if (load_answer && slot_orphan)    slot_next = SLOT_EMPTY;
                  else if (load_answer)              slot_next = SLOT_DONE;
                  else if (bank_hold)                slot_next = SLOT_ISSUE;
      SLOT_DONE:  if (response_ready || slot_orphan) slot_next = SLOT_EMPTY;
      default:                                       slot_next = SLOT_EMPTY;
    endcase
  end

  assign response_valid = (slot_state == SLOT_DONE) && !slot_orphan;
  assign response       = {slot_data, slot_error};

  always_ff @(posedge clk_bank) begin
    if (take_load) slot_dword <= request.addr[25:3];

    if (load_sent) begin
      snap_mask <= snapshot_mask;
      snap_data <= snapshot_data;
    end

    if (load_answer) begin
      for (int j = 0; j < 8; j++)
        slot_data[j*8 +: 8] <= snap_mask[j] ? snap_data[j*8 +: 8] : load_data[j*8 +: 8];
      slot_error <= load_error;
    end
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

endmodule
