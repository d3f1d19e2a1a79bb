module port_core
  import ctrl_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        fifo_clear,
  input  logic        fifo_reset,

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

  output logic        request_valid,
  input  logic        request_ready,
  output cp_req_t     request,

  input  logic        response_valid,
  output logic        response_ready,
  input  logic [64:0] response,

  input  logic        bank_running,
  input  logic        slot_busy,
  input  logic [2:0]  stores_taken,
  input  logic [2:0]  stores_freed
);

  localparam int SETTLE_CYCLES = 4;

  function automatic logic [2:0] from_gray(input logic [2:0] g);
    return {g[2], g[2] ^ g[1], g[2] ^ g[1] ^ g[0]};
  endfunction

  logic        is_load, is_store, is_fence;
  logic        open_port, settled, held_hit, local_go, local_done;
  logic        load_free, store_room;
  logic        forward_load, forward_store, pushed, pushed_load, pushed_store;
  logic        load_wanted, fence_wait, start_seen;
  logic [2:0]  settle;
  logic [2:0]  posted, queued;
  logic        held_valid, held_error;
  logic [23:0] held_word;
  logic [31:0] held_data;
  logic [25:2] load_address;
  logic [63:0] response_data;
  logic        response_error;
  logic        answer;

  assign is_load  = (cp_req.op == CP_LOAD);
  assign is_store = (cp_req.op == CP_STORE);
  assign is_fence = (cp_req.op == CP_FENCE);

  // stores held by the port, counted against the store queue depth
  assign queued     = posted - from_gray(stores_freed);
  assign settled    = (settle == '0);
  assign open_port  = settled && bank_running && !rst_core && !fifo_reset;
  assign store_room = (queued < 3'(SQ_DEPTH));
  assign load_free  = !load_wanted;

  // held half
  assign held_hit = held_valid && !cp_discard && is_load && cp_req.addr[25:2] == held_word;
  assign local_go = cp_req_valid && open_port && held_hit;

  assign forward_load  = cp_req_valid && open_port && is_load && !held_hit && load_free;
  assign forward_store = cp_req_valid && open_port && is_store && store_room;

  assign request_valid = forward_load || forward_store;
  assign request       = cp_req;
  assign pushed        = request_valid && request_ready;
  assign pushed_load   = pushed && forward_load;
  assign pushed_store  = pushed && forward_store;

  always_comb begin
    cp_req_ready = 1'b0;
    if (open_port) begin
      if (is_load)       cp_req_ready = held_hit || (load_free && request_ready);
      else if (is_store) cp_req_ready = store_room && request_ready;
      else               cp_req_ready = !fence_wait;
    end
  end

  assign cp_fence_done = fence_wait && settled && queued == '0;

  // responses
  assign response_ready = 1'b1;
  assign response_data  = response[64:1];
  assign response_error = response[0];
  assign answer         = response_valid && load_wanted;

  assign port_busy = load_wanted || slot_busy;

  // load monitor
  assign mon_load_start = cp_req_valid && is_load && !start_seen;
  assign mon_load_done  = cp_rsp_valid;
  assign mon_load_local = (mon_load_start && held_hit) || (cp_rsp_valid && local_done);

  // store count: after a port reset it restarts from the stores that reached the
  // queue, so the ones lost in the crossing do not hold a fence forever
  always_ff @(posedge clk_core or posedge fifo_clear) begin
    if (fifo_clear) begin
      settle <= 3'(SETTLE_CYCLES);
      posted <= '0;
    end else if (!settled) begin
      settle <= settle - 1'b1;
      posted <= from_gray(stores_taken);
    end else if (pushed_store) begin
      posted <= posted + 1'b1;
    end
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
      if (pushed_load) load_wanted <= 1'b1;
      else if (answer) load_wanted <= 1'b0;

      if (cp_req_valid && cp_req_ready && is_fence) fence_wait <= 1'b1;
      else if (cp_fence_done)                       fence_wait <= 1'b0;

      start_seen <= cp_req_valid && is_load && !cp_req_ready;

      cp_rsp_valid <= local_go || answer;
      local_done   <= local_go;

      // any other access of the core drops the held half
      if (cp_discard || !settled)            held_valid <= 1'b0;
      else if (answer)                       held_valid <= 1'b1;
      else if (cp_req_valid && cp_req_ready) held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (pushed_load) load_address <= cp_req.addr[25:2];

    if (local_go) begin
      cp_rsp.rdata <= held_data;
      cp_rsp.error <= held_error;
    end else begin
      cp_rsp.rdata <= load_address[2] ? response_data[63:32] : response_data[31:0];
      cp_rsp.error <= response_error;
    end

    if (answer) begin
      held_word  <= {load_address[25:3], ~load_address[2]};
      held_data  <= load_address[2] ? response_data[31:0] : response_data[63:32];
      held_error <= response_error;
    end
  end

endmodule
