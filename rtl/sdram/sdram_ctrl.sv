module sdram_ctrl
  import sdram_pkg::*;
#(
  parameter int INIT_WAIT    = 20_000,
  parameter int READ_CAPTURE = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_power,

  input  slot_cmd_t   slot_cmd,
  input  logic [3:0]  slot_pos,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_mask,
  output logic        init_done,
  output logic        read_valid,
  output logic        read_valid_next,
  output logic [31:0] read_data,

  output logic        pin_cke,
  output logic        pin_cs_n,
  output logic        pin_ras_n,
  output logic        pin_cas_n,
  output logic        pin_we_n,
  output logic [1:0]  pin_ba,
  output logic [12:0] pin_a,
  output logic [3:0]  pin_dqm,
  output logic [31:0] pin_dq_out,
  output logic        pin_dq_oe,
  input  logic [31:0] pin_dq_in
);

  // cs_n, ras_n, cas_n, we_n
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // burst of 8, sequential, cas latency 3, burst writes
  localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_011;

  // gaps after each init command: tRP, tRFC, tRFC, tMRD
  localparam int GAP_PRECHARGE = 2;
  localparam int GAP_REFRESH   = 7;
  localparam int GAP_MODE      = 2;
  localparam int WARM_WAIT     = 8;

  typedef enum logic [2:0] {
    INIT_START,
    INIT_WAIT_POWER,
    INIT_PRECHARGE,
    INIT_REFRESH_1,
    INIT_REFRESH_2,
    INIT_MODE,
    INIT_FINISHED
  } init_state_t;

  init_state_t init_state;
  logic [14:0] init_count;
  logic        warm;

  // CKE and the warm flag survive a requested reset, so the part idles
  // through it and is not made to wait for power again.
  always_ff @(posedge clk or posedge rst_power) begin
    if (rst_power) begin
      pin_cke <= 1'b0;
      warm    <= 1'b0;
    end else begin
      pin_cke <= 1'b1;
      if (init_done) warm <= 1'b1;
    end
  end

  // power-up sequence

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      init_state <= INIT_START;
      init_count <= '0;
      init_done  <= 1'b0;
    end else if (init_state == INIT_START) begin
      init_state <= INIT_WAIT_POWER;
      init_count <= warm ? 15'(WARM_WAIT - 1) : 15'(INIT_WAIT - 1);
    end else if (init_count != '0) begin
      init_count <= init_count - 15'd1;
    end else begin
      case (init_state)
        INIT_WAIT_POWER: init_state <= INIT_PRECHARGE;
        INIT_PRECHARGE: begin
          init_state <= INIT_REFRESH_1;
          init_count <= 15'(GAP_PRECHARGE - 1);
        end
        INIT_REFRESH_1: begin
          init_state <= INIT_REFRESH_2;
          init_count <= 15'(GAP_REFRESH - 1);
        end
        INIT_REFRESH_2: begin
          init_state <= INIT_MODE;
          init_count <= 15'(GAP_REFRESH - 1);
        end
        INIT_MODE: begin
          init_state <= INIT_FINISHED;
          init_count <= 15'(GAP_MODE - 1);
        end
        default: init_done <= 1'b1;
      endcase
    end
  end

  // commands for the slot position

  logic [3:0]  command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;
  logic        write_beat, issue_read;

  assign write_beat = init_done && slot_cmd.op == SLOT_WRITE && slot_pos >= 4'd2 && slot_pos <= 4'd9;
  assign issue_read = init_done && slot_cmd.op == SLOT_READ && slot_pos == 4'd2;

  always_comb begin
    // ba and a stay low outside active, read and write, so idle and refresh slots
    // never show a place word that was not written
    command         = CMD_NOP;
    command_bank    = '0;
    command_address = '0;

    if (!init_done) begin
      if (init_count == '0) begin
        case (init_state)
          INIT_PRECHARGE: begin
            command         = CMD_PRECHARGE;
            command_address = 13'h0400;
          end
          INIT_REFRESH_1, INIT_REFRESH_2: command = CMD_REFRESH;
          INIT_MODE: begin
            command         = CMD_MODE;
            command_address = MODE_WORD;
          end
          default: ;
        endcase
      end
    end else begin
      case (slot_cmd.op)
        SLOT_READ, SLOT_WRITE: begin
          if (slot_pos == 4'd0) begin
            command         = CMD_ACTIVE;
            command_bank    = slot_cmd.bank;
            command_address = slot_cmd.row;
          end else if (slot_pos == 4'd2) begin
            command         = (slot_cmd.op == SLOT_READ) ? CMD_READ : CMD_WRITE;
            command_bank    = slot_cmd.bank;
            command_address = {2'b00, 1'b1, 1'b0, slot_cmd.column};
          end
        end
        SLOT_REFRESH: if (slot_pos == 4'd0) command = CMD_REFRESH;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= CMD_NOP;
      pin_ba     <= '0;
      pin_a      <= '0;
      pin_dqm    <= '1;
      pin_dq_out <= '0;
      pin_dq_oe  <= 1'b0;
    end else begin
      {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= command;
      pin_ba     <= command_bank;
      pin_a      <= command_address;
      pin_dq_out <= write_data;
      pin_dq_oe  <= write_beat;
      if (write_beat)    pin_dqm <= ~write_mask;
      else if (init_done) pin_dqm <= '0;
      else               pin_dqm <= '1;
    end
  end

  // read capture

  // The READ leaves this register at slot position 3 and the output
  // register at 4. Beat 0 is in the input register READ_CAPTURE cycles
  // after that (cas latency plus the edge on which the part takes the
  // command), and in read_data one cycle later.
  logic [READ_CAPTURE+1:0] read_launch;
  logic [2:0]              beats_left;

  assign read_valid_next = read_launch[READ_CAPTURE+1] || beats_left != '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_launch <= '0;
      beats_left  <= '0;
      read_valid  <= 1'b0;
    end else begin
      read_launch <= {read_launch[READ_CAPTURE:0], issue_read};
      read_valid  <= read_valid_next;
      if (read_launch[READ_CAPTURE+1]) beats_left <= 3'd7;
      else if (beats_left != '0)       beats_left <= beats_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= pin_dq_in;
  end

endmodule
