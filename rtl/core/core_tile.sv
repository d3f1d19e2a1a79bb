module core_tile #(
  parameter SCRATCH_INIT = "",
  parameter bit MAC_BUFFER = 1'b0
) (
  input  logic               clk_core,
  input  logic               rst,
  input  logic               hold,
  input  logic [31:0]        hart_id,
  input  logic               mtip,
  input  logic               msip,
  input  logic               meip,

  // cache port
  output logic               cp_req_valid,
  input  logic               cp_req_ready,
  output ctrl_pkg::cp_req_t  cp_req,
  input  logic               cp_rsp_valid,
  input  ctrl_pkg::cp_rsp_t  cp_rsp,
  input  logic               cp_fence_done,
  output logic               cp_discard,

  // register bus master
  output logic               rb_req_valid,
  input  logic               rb_req_ready,
  output ctrl_pkg::rb_req_t  rb_req,
  input  logic               rb_rsp_valid,
  input  ctrl_pkg::rb_rsp_t  rb_rsp,

  // host scratchpad access
  input  logic               hs_req_valid,
  output logic               hs_req_ready,
  input  ctrl_pkg::rb_req_t  hs_req,
  output logic               hs_rsp_valid,
  output ctrl_pkg::rb_rsp_t  hs_rsp,

  // mac buffer port, used only where MAC_BUFFER is set
  output logic               mb_req_valid,
  input  logic               mb_req_ready,
  output ctrl_pkg::rb_req_t  mb_req,
  input  logic               mb_rsp_valid,
  input  ctrl_pkg::rb_rsp_t  mb_rsp
);

  import ctrl_pkg::*;

  logic        fetch_en;
  logic [11:0] fetch_index;
  logic [31:0] fetch_data;
  logic        data_valid, data_write, data_fence;
  logic [31:2] data_addr;
  logic [31:0] data_wdata, data_rdata;
  logic [3:0]  data_be;
  logic        data_done, data_fault;
  logic        trap_enter;

  rv_core core (
    .clk        (clk_core),
    .rst        (rst),
    .hold       (hold),
    .hart_id    (hart_id),
    .mtip       (mtip),
    .msip       (msip),
    .meip       (meip),
    .fetch_en   (fetch_en),
    .fetch_index(fetch_index),
    .fetch_data (fetch_data),
    .data_valid (data_valid),
    .data_write (data_write),
    .data_fence (data_fence),
    .data_addr  (data_addr),
    .data_be    (data_be),
    .data_wdata (data_wdata),
    .data_done  (data_done),
    .data_fault (data_fault),
    .data_rdata (data_rdata),
    .trap_enter (trap_enter)
  );

  // address decode
  logic to_scratch, to_regbus, to_sdram, to_mac;

  assign to_scratch = !data_fence && (data_addr[31:14] == SCRATCH_BASE[31:14]);
  assign to_regbus  = !data_fence && (data_addr[31:28] == REGBUS_BASE[31:28]);
  assign to_sdram   = !data_fence && (data_addr[31:26] == SDRAM_BASE[31:26]);
  assign to_mac     = MAC_BUFFER && !data_fence && (data_addr[31:14] == MACBUF_BASE[31:14])
                   && (data_addr[13:12] != 2'b11);

  // data access sequencing
  typedef enum logic [3:0] {
    ACCESS_IDLE, ACCESS_SCRATCH_READ, ACCESS_CP_SEND, ACCESS_CP_LOAD,
    ACCESS_CP_FENCE, ACCESS_RB_SEND, ACCESS_RB_WAIT, ACCESS_MB_SEND, ACCESS_MB_WAIT
  } access_state_t;

  access_state_t access_state;
  logic          response_ready, response_fault;
  logic [31:0]   response_data;
  logic          cp_store_done, cp_load_done, mb_done;
  logic [31:0]   scratch_rdata;

  assign cp_store_done = (access_state == ACCESS_CP_SEND) && cp_req_ready
                      && (cp_req.op == CP_STORE);

  // a port load completes in the cycle its answer arrives
  assign cp_load_done = (access_state == ACCESS_CP_LOAD) && cp_rsp_valid;

  // a mac buffer access completes in the cycle its answer arrives
  assign mb_done = (access_state == ACCESS_MB_WAIT) && mb_rsp_valid;

  assign data_done  = response_ready || cp_store_done || cp_load_done || mb_done
                   || (access_state == ACCESS_SCRATCH_READ);
  assign data_fault = (response_ready && response_fault) || (cp_load_done && cp_rsp.error)
                   || (mb_done && mb_rsp.error);

  // load data, one source per state
  always_comb begin
    data_rdata = '0;
    if (access_state == ACCESS_SCRATCH_READ) data_rdata |= scratch_rdata;
    if (access_state == ACCESS_CP_LOAD)      data_rdata |= cp_rsp.rdata;
    if (access_state == ACCESS_MB_WAIT)      data_rdata |= mb_rsp.rdata;
    if (access_state != ACCESS_SCRATCH_READ && access_state != ACCESS_CP_LOAD
        && access_state != ACCESS_MB_WAIT)   data_rdata |= response_data;
  end

  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) begin
      access_state   <= ACCESS_IDLE;
      response_ready <= 1'b0;
      response_fault <= 1'b0;
      cp_req_valid   <= 1'b0;
      rb_req_valid   <= 1'b0;
      mb_req_valid   <= 1'b0;
      cp_discard     <= 1'b0;
    end else begin
      response_ready <= 1'b0;
      response_fault <= 1'b0;
      cp_discard     <= (data_valid && !data_fence && !to_sdram) || trap_enter;

      case (access_state)
        ACCESS_IDLE: begin
          if (data_valid) begin
            if (data_fence || to_sdram) begin
              cp_req_valid <= 1'b1;
              access_state <= ACCESS_CP_SEND;
            end else if (to_regbus) begin
              rb_req_valid <= 1'b1;
              access_state <= ACCESS_RB_SEND;
            end else if (to_mac) begin
              mb_req_valid <= 1'b1;
              access_state <= ACCESS_MB_SEND;
            end else if (to_scratch) begin
              if (data_write) response_ready <= 1'b1;
              else            access_state   <= ACCESS_SCRATCH_READ;
            end else begin
              response_ready <= 1'b1;
              response_fault <= 1'b1;
            end
          end
        end

        ACCESS_SCRATCH_READ: access_state <= ACCESS_IDLE;

        ACCESS_CP_SEND: begin
          if (cp_req_ready) begin
            cp_req_valid <= 1'b0;
            case (cp_req.op)
              CP_LOAD:  access_state <= ACCESS_CP_LOAD;
              CP_FENCE: begin
                // a port with no stores queued may answer in the accept cycle
                if (cp_fence_done) begin
                  response_ready <= 1'b1;
                  access_state   <= ACCESS_IDLE;
                end else begin
                  access_state   <= ACCESS_CP_FENCE;
                end
              end
              default:  access_state <= ACCESS_IDLE;
            endcase
          end
        end

        ACCESS_CP_LOAD: if (cp_rsp_valid) access_state <= ACCESS_IDLE;

        ACCESS_CP_FENCE: begin
          if (cp_fence_done) begin
            response_ready <= 1'b1;
            access_state   <= ACCESS_IDLE;
          end
        end

        ACCESS_RB_SEND: begin
          if (rb_req_ready) begin
            rb_req_valid <= 1'b0;
            if (rb_rsp_valid) begin
              response_ready <= 1'b1;
              response_fault <= rb_rsp.error;
              access_state   <= ACCESS_IDLE;
            end else begin
              access_state   <= ACCESS_RB_WAIT;
            end
          end
        end

        ACCESS_RB_WAIT: begin
          if (rb_rsp_valid) begin
            response_ready <= 1'b1;
            response_fault <= rb_rsp.error;
            access_state   <= ACCESS_IDLE;
          end
        end

        ACCESS_MB_SEND: begin
          if (mb_req_ready) begin
            mb_req_valid <= 1'b0;
            access_state <= ACCESS_MB_WAIT;
          end
        end

        ACCESS_MB_WAIT: if (mb_rsp_valid) access_state <= ACCESS_IDLE;

        default: access_state <= ACCESS_IDLE;
      endcase
    end
  end

  // request and response data
  always_ff @(posedge clk_core) begin
    if (data_valid) begin
      if (data_fence)      cp_req.op <= CP_FENCE;
      else if (data_write) cp_req.op <= CP_STORE;
      else                 cp_req.op <= CP_LOAD;
      cp_req.addr  <= {data_addr[25:2], 2'b00};
      cp_req.wdata <= data_wdata;
      cp_req.be    <= data_fence ? 4'b0000 : data_write ? data_be : 4'b1111;

      rb_req.write <= data_write;
      rb_req.addr  <= {data_addr[31:2], 2'b00};
      rb_req.wdata <= data_wdata;
      rb_req.be    <= data_be;
    end

    if (rb_rsp_valid) response_data <= rb_rsp.rdata;
  end

  // host access waits for a cycle in which the core leaves port b free
  typedef enum logic [1:0] {
    HOST_IDLE, HOST_PENDING, HOST_CAPTURE
  } host_state_t;

  host_state_t host_state;
  ctrl_pkg::rb_req_t host_request;
  logic [31:0] host_rdata;
  logic        core_port_b, host_port_b;
  logic        host_open;

  assign core_port_b  = data_valid && to_scratch;
  assign host_port_b  = (host_state == HOST_PENDING) && !core_port_b;
  assign hs_req_ready = (host_state == HOST_IDLE) && host_open;

  // ready stays low in reset and for one cycle after it
  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) begin
      host_open    <= 1'b0;
      host_state   <= HOST_IDLE;
      hs_rsp_valid <= 1'b0;
    end else begin
      host_open    <= 1'b1;
      hs_rsp_valid <= 1'b0;
      case (host_state)
        HOST_IDLE:    if (hs_req_valid && host_open) host_state <= HOST_PENDING;
        HOST_PENDING: if (host_port_b) host_state <= HOST_CAPTURE;
        default: begin
          hs_rsp_valid <= 1'b1;
          host_state   <= HOST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (hs_req_valid && hs_req_ready) host_request <= hs_req;
    if (host_state == HOST_CAPTURE)   host_rdata <= scratch_rdata;
  end

  assign hs_rsp.rdata = host_rdata;
  assign hs_rsp.error = 1'b0;

  // scratchpad
  logic        port_b_en;
  logic [3:0]  port_b_we;
  logic [11:0] port_b_index;
  logic [31:0] port_b_wdata;

  always_comb begin
    if (core_port_b) begin
      port_b_en    = 1'b1;
      port_b_we    = data_write ? data_be : 4'b0000;
      port_b_index = data_addr[13:2];
      port_b_wdata = data_wdata;
    end else begin
      port_b_en    = host_port_b;
      port_b_we    = host_request.write ? host_request.be : 4'b0000;
      port_b_index = host_request.addr[13:2];
      port_b_wdata = host_request.wdata;
    end
  end

  scratchpad #(
    .INIT_FILE(SCRATCH_INIT)
  ) scratch (
    .clk    (clk_core),
    .a_en   (fetch_en),
    .a_index(fetch_index),
    .a_rdata(fetch_data),
    .b_en   (port_b_en),
    .b_we   (port_b_we),
    .b_index(port_b_index),
    .b_wdata(port_b_wdata),
    .b_rdata(scratch_rdata)
  );

  // the mac buffer request shares the register bus request register
  assign mb_req = rb_req;

endmodule
