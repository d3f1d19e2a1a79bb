module port_core
  import ctrl_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        fifo_clear,
  input  logic        fifo_reset,
  input  logic        queue_reset,

  input  logic        cp_req_valid,
  output logic        cp_req_ready,
  input  cp_req_t     cp_req,
  output logic        cp_rsp_valid,
  output cp_rsp_t     cp_rsp,
  output logic        cp_fence_done,
  input  logic        cp_discard,
  output logic        port_busy,

  output logic        mon_load_start,
  output logic        mon_load_done,
  output logic        mon_load_local,

  input  logic [1:0]  read_index,
  output logic [59:0] entry,
  output logic [2:0]  posted,
  output logic [2:0]  posted_gray,
  output logic        load_phase,
  output dword_t      load_dword,

  input  logic        answer_phase,
  input  logic [63:0] answer_data,
  input  logic        answer_error,

  input  logic        bank_running,
  input  logic        slot_busy,
  input  logic [SEQ_W-1:0] stores_freed
);

  // the accepted count, kept by the bank side in gray code, modulo the queue's count width
  function automatic logic [2:0] accepted_from_gray(input logic [SEQ_W-1:0] g);
    logic [SEQ_W-1:0] b;
    b[SEQ_W-1] = g[SEQ_W-1];
    for (int i = SEQ_W - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b[2:0];
  endfunction

  function automatic logic [2:0] to_gray(input logic [2:0] b);
    return b ^ (b >> 1);
  endfunction

  logic        is_load, is_store, is_fence;
  logic        open_port, held_hit, local_go, local_done;
  logic        load_free, store_room;
  logic        forward_load, forward_store;
  logic        load_wanted, fence_wait, start_seen;
  logic [2:0]  queued;
  logic        held_valid;
  logic [25:2] load_address;
  logic [23:0] held_word;
  logic        answer, upper_half, drops_half;
  logic [59:0] queue [SQ_DEPTH];

  assign is_load  = (cp_req.op == CP_LOAD);
  assign is_store = (cp_req.op == CP_STORE);
  assign is_fence = (cp_req.op == CP_FENCE);

  // stores held by the port, counted against the store queue depth
  assign queued     = posted - accepted_from_gray(stores_freed);
  assign open_port  = bank_running && !rst_core && !fifo_reset && !queue_reset;
  assign store_room = (queued < 3'(SQ_DEPTH));
  assign load_free  = !load_wanted;

  // held half, the other half of the last bank answer
  assign held_word = {load_address[25:3], ~load_address[2]};
  assign held_hit  = held_valid && !cp_discard && is_load && cp_req.addr[25:2] == held_word;
  assign local_go  = cp_req_valid && open_port && held_hit;

  assign forward_load  = cp_req_valid && open_port && is_load && !held_hit && load_free;
  assign forward_store = cp_req_valid && open_port && is_store && store_room;

  assign drops_half = cp_req_valid && open_port
                   && (is_load || (is_store && store_room) || (is_fence && !fence_wait));

  // The core waits for every load's answer, so a new load never finds the slot busy and
  // a load is ready on load_free alone. This keeps the held half compare off the path
  // into the core's pipeline advance.
  always_comb begin
    cp_req_ready = 1'b0;
    if (open_port) begin
      if (is_load)       cp_req_ready = load_free;
      else if (is_store) cp_req_ready = store_room;
      else               cp_req_ready = !fence_wait;
    end
  end

  assign cp_fence_done = fence_wait && queued == '0;

  // answers
  assign load_dword = load_address[25:3];
  assign answer     = load_wanted && answer_phase == load_phase;
  assign upper_half = load_address[2] == load_wanted;

  assign port_busy = load_wanted || slot_busy;

  // load monitor
  assign mon_load_start = cp_req_valid && is_load && !start_seen;
  assign mon_load_done  = cp_rsp_valid;
  assign mon_load_local = (mon_load_start && held_hit) || (cp_rsp_valid && local_done);

  // posted stores outlive a port reset and are cleared only with the bank side
  always_ff @(posedge clk_core or posedge queue_reset) begin
    if (queue_reset) begin
      posted      <= '0;
      posted_gray <= '0;
    end else if (forward_store) begin
      posted      <= posted + 1'b1;
      posted_gray <= to_gray(posted + 1'b1);
    end
  end

  always_ff @(posedge clk_core or posedge fifo_clear) begin
    if (fifo_clear)        load_phase <= 1'b0;
    else if (forward_load) load_phase <= ~load_phase;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      load_wanted  <= 1'b0;
      fence_wait   <= 1'b0;
      start_seen   <= 1'b0;
      held_valid   <= 1'b0;
      cp_rsp_valid <= 1'b0;
      local_done   <= 1'b0;
    end else begin
      if (forward_load) load_wanted <= 1'b1;
      else if (answer)  load_wanted <= 1'b0;

      if (cp_req_valid && open_port && is_fence && !fence_wait) fence_wait <= 1'b1;
      else if (cp_fence_done)                                   fence_wait <= 1'b0;

      start_seen <= cp_req_valid && is_load && !cp_req_ready;

      cp_rsp_valid <= local_go || answer;
      local_done   <= local_go;

      // any other access of the core drops the held half. a load with the held half
      // valid is always taken, so the held half compare is left out of this path
      if (cp_discard)                      held_valid <= 1'b0;
      else if (answer)                     held_valid <= 1'b1;
      else if (drops_half)                 held_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk_core) begin
    if (cp_req_valid && open_port && held_hit && !load_free)
      $error("core port: load of the held half while a load is outstanding");
  end
`endif

  // store queue, read on clk_bank. an entry is read only after its count has passed a
  // synchronizer, and it is not written again until its store has been accepted
  always_ff @(posedge clk_core) begin
    if (forward_store) queue[posted[1:0]] <= {cp_req.addr[25:2], cp_req.be, cp_req.wdata};
  end

  assign entry = queue[read_index];

  // the answer register on the bank side stays put until the next load is sent, so the
  // held half is read from it again. it is sampled only while it holds still
  always_ff @(posedge clk_core) begin
    if (forward_load) load_address <= cp_req.addr[25:2];

    if (answer || held_valid) begin
      cp_rsp.rdata <= upper_half ? answer_data[63:32] : answer_data[31:0];
      cp_rsp.error <= answer_error;
    end
  end

endmodule
