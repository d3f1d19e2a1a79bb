module qspi_target
  import host_pkg::*;
#(
  parameter int DUMMY = DUMMY_CYCLES
) (
  input  logic         qspi_sclk,
  input  logic         qspi_cs_n,
  input  logic         rst_qspi,
  input  logic [3:0]   io_in,
  output logic [3:0]   io_out,
  output logic [3:0]   io_oe,

  output logic         word_toggle,
  output qspi_word_t   word,
  input  qspi_answer_t answer,
  input  logic         rst_core
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h0B;

  typedef enum logic [2:0] {
    COMMAND,
    ADDRESS,
    WRITE_DATA,
    DUMMY_WAIT,
    RESPOND,
    IGNORE
  } phase_t;

  phase_t      phase;
  logic [4:0]  count;
  logic [27:0] shifter;
  logic        is_read;
  logic [39:0] reply;
  logic        reply_in_time;
  logic        drive;

  logic [7:0]  command_next;
  logic [31:0] nibble_next;
  logic        post_address, post_read, post_write;
  logic        repeat_read, last_nibble;

  logic [31:0] address;
  logic [2:0]  read_count;
  logic [2:0]  read_tag;
  logic [31:0] read_address;
  logic        delivered;

  logic [2:0]  answer_tag;
  logic        core_in_reset;
  logic        in_time;
  logic [7:0]  status;

  assign command_next = {shifter[6:0], io_in[0]};
  assign nibble_next  = {shifter[27:0], io_in};

  // a READ of the address of an undelivered answer posts nothing and returns that
  // answer, so a read with a side effect is performed once however often it is repeated
  assign repeat_read  = !delivered && (nibble_next == read_address);
  assign post_address = (phase == ADDRESS) && (count == 5'd7);
  assign post_read    = post_address && is_read && !repeat_read;
  assign post_write   = (phase == WRITE_DATA) && (count == 5'd7);
  assign last_nibble  = (phase == RESPOND) && (count == 5'd9);

  assign read_tag = to_gray3(read_count);

  // answer crossing: the tag is gray and moves one step per answer, so a
  // synchronized tag equal to read_tag means the data settled a cycle ago
  sync_bits #(.WIDTH(3)) sync_tag (
    .clk(qspi_sclk), .rst(rst_qspi), .d(answer.tag), .q(answer_tag)
  );

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_core_reset (
    .clk(qspi_sclk), .rst(rst_qspi), .d(rst_core), .q(core_in_reset)
  );

  assign in_time = (answer_tag == read_tag) && !core_in_reset;
  assign status  = {3'b000,
                    in_time && answer.write_error,
                    in_time && answer.error,
                    in_time && answer.overflow,
                    core_in_reset,
                    in_time};

  // transaction state, held clear while CS_N is high so that the first
  // rising edge after CS_N falls samples command bit 7
  always_ff @(posedge qspi_sclk or posedge qspi_cs_n) begin
    if (qspi_cs_n) begin
      phase   <= COMMAND;
      count   <= '0;
      shifter <= '0;
      is_read <= 1'b0;
      reply   <= '0;
      reply_in_time <= 1'b0;
    end else begin
      count <= count + 5'd1;
      case (phase)
        COMMAND: begin
          shifter <= {shifter[26:0], io_in[0]};
          if (count == 5'd7) begin
            count   <= '0;
            is_read <= (command_next == CMD_READ);
            if (command_next == CMD_READ || command_next == CMD_WRITE) phase <= ADDRESS;
            else                                                       phase <= IGNORE;
          end
        end

        ADDRESS: begin
          shifter <= nibble_next[27:0];
          if (count == 5'd7) begin
            count <= '0;
            if (is_read) phase <= DUMMY_WAIT;
            else         phase <= WRITE_DATA;
          end
        end

        WRITE_DATA: begin
          shifter <= nibble_next[27:0];
          if (count == 5'd7) count <= '0;
        end

        DUMMY_WAIT: begin
          if (count == 5'(DUMMY - 1)) begin
            count <= '0;
            phase <= RESPOND;
            reply <= {status, answer.data};
            reply_in_time <= in_time;
          end
        end

        RESPOND: begin
          reply <= {reply[35:0], 4'h0};
          if (count == 5'd9) phase <= IGNORE;
        end

        default: count <= count;
      endcase
    end
  end

  // posted words, addresses and delivery, kept across CS_N
  always_ff @(posedge qspi_sclk or posedge rst_qspi) begin
    if (rst_qspi) begin
      word         <= '0;
      word_toggle  <= 1'b0;
      address      <= '0;
      read_count   <= '0;
      read_address <= '0;
      delivered    <= 1'b1;
    end else begin
      if (post_address) address <= nibble_next;

      // the data field of a read is never used; it takes the same bits as a
      // write's data so that the field needs no multiplexer
      if (post_read) begin
        word         <= {1'b1, to_gray3(read_count + 3'd1), nibble_next, nibble_next};
        word_toggle  <= ~word_toggle;
        read_count   <= read_count + 3'd1;
        read_address <= nibble_next;
        delivered    <= 1'b0;
      end

      // delivered once the host has clocked in the last nibble of an answer in time
      if (last_nibble && reply_in_time) delivered <= 1'b1;

      if (post_write) begin
        word        <= {1'b0, read_tag, address, nibble_next};
        word_toggle <= ~word_toggle;
        address     <= address + 32'd4;
      end
    end
  end

  // output on the falling edge, released at once when CS_N rises
  always_ff @(negedge qspi_sclk or posedge qspi_cs_n) begin
    if (qspi_cs_n) begin
      io_out <= 4'h0;
      drive  <= 1'b0;
    end else begin
      io_out <= reply[39:36];
      drive  <= (phase == RESPOND);
    end
  end

  assign io_oe = {4{drive}};

endmodule
