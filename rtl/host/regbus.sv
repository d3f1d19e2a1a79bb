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
  output logic [10:2]                  target_next,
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

  localparam int MW = $clog2(RB_MASTERS);
  localparam int LW = $clog2(ACCEPT_LIMIT + 1);

  logic                    busy;
  rb_req_t                 current;
  route_t                  route;
  logic [2:0]              index;
  logic [MW-1:0]           master;
  logic [MW-1:0]           pointer;
  logic                    accepted;
  logic [LW-1:0]           waited;

  logic                    grant_any;
  logic [MW-1:0]           grant;
  route_t [RB_MASTERS-1:0] routes;
  logic                    done, free, timed_out;
  rb_rsp_t                 answer;
  rb_req_t                 granted;

  // register block n sits at 0x1000_0000 + 0x1_0000 * n and scratchpad c at
  // 0x1100_0000 + 0x1_0000 * c, so address bits [18:16] give the target or the core
  function automatic route_t route_of(input logic [31:8] addr);
    route_t r;
    r = TO_NONE;
    if (addr[31:19] == 13'h0200) begin
      if (addr[18:16] != 3'(TARGET_MONITOR) ||
          (addr[15:11] == '0 && addr[10:8] < 3'(NCORE)))
        r = TO_TARGET;
    end else if (addr[31:19] == 13'h0220 && addr[18:16] < 3'(NCORE) && addr[15:14] == 2'b00) begin
      r = TO_SCRATCH;
    end
    return r;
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
    for (int m = 0; m < RB_MASTERS; m++) routes[m] = route_of(req[m].addr[31:8]);
  end

  always_comb begin
    granted = '0;
    for (int m = 0; m < RB_MASTERS; m++) begin
      req_ready[m] = free && grant_any && (grant == MW'(m));
      if (grant == MW'(m)) granted = granted | req[m];
    end
  end

  assign index = current.addr[18:16];

  // completion, decided from registered state only
  // a scratchpad answers two or more cycles after it accepts, later while its core holds port b
  assign timed_out = (route == TO_SCRATCH) && (waited == LW'(ACCEPT_LIMIT));

  always_comb begin
    case (route)
      TO_TARGET:  done = busy;
      TO_SCRATCH: done = busy && ((accepted && hs_rsp_valid[index]) || timed_out);
      default:    done = busy;
    endcase
  end

  assign free = !busy || done;

  always_comb begin
    logic answered;
    answer   = '0;
    answered = 1'b0;
    for (int t = 0; t < NTARGET; t++) begin
      if (route == TO_TARGET && index == 3'(t)) begin
        answer   = answer | {target_rdata[t], target_error[t]};
        answered = 1'b1;
      end
    end
    for (int c = 0; c < NCORE; c++) begin
      if (route == TO_SCRATCH && index == 3'(c) && accepted && hs_rsp_valid[c]) begin
        answer   = answer | hs_rsp[c];
        answered = 1'b1;
      end
    end
    if (!answered) answer = {32'h0, 1'b1};
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      busy     <= 1'b0;
      current  <= '0;
      route    <= TO_NONE;
      master   <= '0;
      pointer  <= '0;
      accepted <= 1'b0;
      waited   <= '0;
    end else begin
      if (busy && route == TO_SCRATCH && !timed_out) begin
        waited <= waited + 1'b1;
        if (hs_req_valid[index] && hs_req_ready[index]) accepted <= 1'b1;
      end

      if (free) begin
        busy     <= grant_any;
        accepted <= 1'b0;
        waited   <= '0;
        if (grant_any) begin
          current <= granted;
          route   <= route_t'(routes[grant]);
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
    if (busy && route == TO_TARGET) target_access[index] = 1'b1;
  end

  assign target_req    = {current.write, current.addr[15:2], current.wdata, current.be};
  assign target_master = 3'(master);
  assign target_next   = granted.addr[10:2];

  // scratchpads see the byte offset inside the 16 KB
  always_comb begin
    hs_req_valid = '0;
    if (busy && route == TO_SCRATCH && !accepted && !timed_out) hs_req_valid[index] = 1'b1;
  end

  assign hs_req = {current.write, 18'h0, current.addr[13:0], current.wdata, current.be};

endmodule
