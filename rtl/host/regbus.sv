module regbus
  import ctrl_pkg::*;
  import host_pkg::*;
#(
  parameter int ACCEPT_LIMIT = 8
) (
  input  logic                         clk_core,
  input  logic                         rst_core,

  input  logic [RB_MASTERS-1:0]        req_valid,
  output logic [RB_MASTERS-1:0]        req_ready,
  input  rb_req_t [RB_MASTERS-1:0]     req,
  output logic [RB_MASTERS-1:0]        rsp_valid,
  output rb_rsp_t                      rsp,

  output logic [NTARGET-1:0]           target_access,
  output target_req_t                  target_req,
  output logic [2:0]                   target_master,
  input  logic [NTARGET-1:0][31:0]     target_rdata,
  input  logic [NTARGET-1:0]           target_error,

  output logic [NCORE-1:0]             hs_req_valid,
  input  logic [NCORE-1:0]             hs_req_ready,
  output rb_req_t                      hs_req,
  input  logic [NCORE-1:0]             hs_rsp_valid,
  input  rb_rsp_t [NCORE-1:0]          hs_rsp
);

  typedef enum logic [1:0] {
    TO_NONE,
    TO_TARGET,
    TO_SCRATCH
  } route_t;

  typedef struct packed {
    route_t     route;
    logic [3:0] index;
  } decode_t;

  localparam int MW = $clog2(RB_MASTERS);
  localparam int LW = $clog2(ACCEPT_LIMIT + 1);

  logic                  busy;
  rb_req_t               current;
  decode_t               place;
  logic [MW-1:0]         master;
  logic [MW-1:0]         pointer;
  logic                  accepted;
  logic [LW-1:0]         waited;

  logic                  grant_any;
  logic [MW-1:0]         grant;
  decode_t               grant_place;
  decode_t [RB_MASTERS-1:0] places;
  logic                  done, free, timed_out;
  rb_rsp_t               answer;

  // address map, by 64 KB block
  function automatic decode_t decode(input logic [31:8] addr);
    decode_t d;
    d = {TO_NONE, 4'd0};
    case (addr[31:16])
      16'h1000: d = {TO_TARGET, 4'(TARGET_SYSCTL)};
      16'h1001: d = {TO_TARGET, 4'(TARGET_TIMER)};
      16'h1002: d = {TO_TARGET, 4'(TARGET_SEMAPHORE)};
      16'h1003: d = {TO_TARGET, 4'(TARGET_CACHE)};
      16'h1004: begin
        if (addr[15:8] < 8'(NCORE)) d = {TO_TARGET, 4'(TARGET_MONITOR) + addr[11:8]};
      end
      default: begin
        if (addr[31:20] == 12'h110 && addr[19:16] < 4'(NCORE) && addr[15:14] == 2'b00)
          d = {TO_SCRATCH, addr[19:16]};
      end
    endcase
    return d;
  endfunction

  // round-robin from the master after the last one served
  always_comb begin
    logic [MW:0] candidate;
    grant_any = 1'b0;
    grant     = '0;
    for (int i = 0; i < RB_MASTERS; i++) begin
      candidate = {1'b0, pointer} + (MW+1)'(i);
      if (candidate >= (MW+1)'(RB_MASTERS)) candidate = candidate - (MW+1)'(RB_MASTERS);
      if (!grant_any && req_valid[candidate[MW-1:0]]) begin
        grant_any = 1'b1;
        grant     = candidate[MW-1:0];
      end
    end
  end

  // every request is decoded before the grant, to keep the decode off the
  // arbitration path
  always_comb begin
    for (int m = 0; m < RB_MASTERS; m++) places[m] = decode(req[m].addr[31:8]);
  end

  assign grant_place = places[grant];

  always_comb begin
    for (int m = 0; m < RB_MASTERS; m++) begin
      req_ready[m] = free && grant_any && (grant == MW'(m));
    end
  end

  // completion, decided from registered state only
  // a scratchpad answers two or more cycles after it accepts, later while its core holds port b
  assign timed_out = (place.route == TO_SCRATCH) && (waited == LW'(ACCEPT_LIMIT));

  always_comb begin
    case (place.route)
      TO_TARGET:  done = busy;
      TO_SCRATCH: done = busy && ((accepted && hs_rsp_valid[place.index[2:0]]) || timed_out);
      default:    done = busy;
    endcase
  end

  assign free = !busy || done;

  always_comb begin
    answer = {32'h0, 1'b1};
    case (place.route)
      TO_TARGET: begin
        if (int'(place.index) < NTARGET)
          answer = {target_rdata[place.index], target_error[place.index]};
      end
      TO_SCRATCH: begin
        if (accepted && hs_rsp_valid[place.index[2:0]]) answer = hs_rsp[place.index[2:0]];
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      busy     <= 1'b0;
      current  <= '0;
      place    <= {TO_NONE, 4'd0};
      master   <= '0;
      pointer  <= '0;
      accepted <= 1'b0;
      waited   <= '0;
    end else begin
      if (busy && place.route == TO_SCRATCH && !timed_out) begin
        waited <= waited + 1'b1;
        if (hs_req_valid[place.index[2:0]] && hs_req_ready[place.index[2:0]]) accepted <= 1'b1;
      end

      if (free) begin
        busy     <= grant_any;
        accepted <= 1'b0;
        waited   <= '0;
        if (grant_any) begin
          current <= req[grant];
          place   <= grant_place;
          master  <= grant;
          pointer <= (grant == MW'(RB_MASTERS - 1)) ? '0 : grant + 1'b1;
        end
      end
    end
  end

  // response to the master, one cycle after completion
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      rsp_valid <= '0;
      rsp       <= '0;
    end else begin
      rsp_valid <= '0;
      if (done) begin
        rsp_valid[master] <= 1'b1;
        rsp               <= answer;
      end
    end
  end

  // local targets see a single-cycle access
  always_comb begin
    target_access = '0;
    if (busy && place.route == TO_TARGET && int'(place.index) < NTARGET)
      target_access[place.index] = 1'b1;
  end

  assign target_req = {current.write, current.addr[15:2], current.wdata, current.be};
  assign target_master = 3'(master);

  // scratchpads see the byte offset inside the 16 KB
  always_comb begin
    hs_req_valid = '0;
    if (busy && place.route == TO_SCRATCH && !accepted && !timed_out && place.index < 4'(NCORE))
      hs_req_valid[place.index[2:0]] = 1'b1;
  end

  assign hs_req = {current.write, 18'h0, current.addr[13:0], current.wdata, current.be};

endmodule
