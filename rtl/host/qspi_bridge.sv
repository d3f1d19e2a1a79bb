module qspi_bridge
  import ctrl_pkg::*;
  import host_pkg::*;
#(
  parameter int DEPTH_LOG2 = 2
) (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         rst_qspi,

  input  logic         word_toggle,
  input  qspi_word_t   word,
  output qspi_answer_t answer,

  output logic         rb_req_valid,
  input  logic         rb_req_ready,
  output rb_req_t      rb_req,
  input  logic         rb_rsp_valid,
  input  rb_rsp_t      rb_rsp,

  output logic         overflow,
  output logic         write_error,
  input  logic         clear_overflow,
  input  logic         clear_write_error
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic       toggle_sync, toggle_seen;
  logic [1:0] settle;
  logic       arrived, answered, accept;

  qspi_word_t          queue [DEPTH];
  logic [DEPTH_LOG2:0] head, tail;
  logic                empty, full;
  qspi_word_t          front;

  logic       busy;
  logic       busy_read;
  logic [2:0] busy_tag;

  logic       lost;
  logic [2:0] lost_tag;

  // word crossing
  sync_bits #(.WIDTH(1)) sync_toggle (
    .clk(clk_core), .rst(rst_core), .d(word_toggle), .q(toggle_sync)
  );

  // after a reset the toggle is adopted as seen, so a word posted before the
  // reset is never replayed
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      settle      <= '0;
      toggle_seen <= 1'b0;
    end else begin
      if (settle != 2'd3) settle <= settle + 2'd1;
      toggle_seen <= toggle_sync;
    end
  end

  assign arrived = (settle == 2'd3) && (toggle_sync != toggle_seen);

  // a read that the reset catch-up below has already answered is dropped
  assign answered = word.read && (word.tag == answer.tag);
  assign accept   = arrived && !answered;

  // word queue
  assign empty = (head == tail);
  assign full  = (head[DEPTH_LOG2-1:0] == tail[DEPTH_LOG2-1:0]) &&
                 (head[DEPTH_LOG2] != tail[DEPTH_LOG2]);
  assign front = queue[head[DEPTH_LOG2-1:0]];

  always_ff @(posedge clk_core) begin
    if (accept && !full) queue[tail[DEPTH_LOG2-1:0]] <= word;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (accept && !full)           tail <= tail + 1'b1;
      if (rb_req_valid && rb_req_ready) head <= head + 1'b1;
    end
  end

  // one transfer at a time
  assign rb_req_valid = !empty && !busy;
  assign rb_req       = {!front.read, front.addr, front.data, 4'hF};

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      busy      <= 1'b0;
      busy_read <= 1'b0;
      busy_tag  <= '0;
    end else if (rb_req_valid && rb_req_ready) begin
      busy      <= 1'b1;
      busy_read <= front.read;
      busy_tag  <= front.tag;
    end else if (rb_rsp_valid) begin
      busy <= 1'b0;
    end
  end

  // sticky flags
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      overflow    <= 1'b0;
      write_error <= 1'b0;
    end else begin
      if (accept && full)                            overflow <= 1'b1;
      else if (clear_overflow)                       overflow <= 1'b0;
      if (busy && !busy_read && rb_rsp_valid && rb_rsp.error) write_error <= 1'b1;
      else if (clear_write_error)                             write_error <= 1'b0;
    end
  end

  // a read dropped on overflow is answered with the error bit once every older word is
  // done, because the target posts no repeat of it. a newer read means the host gave it up
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      lost     <= 1'b0;
      lost_tag <= '0;
    end else if (accept && word.read) begin
      lost     <= full;
      lost_tag <= word.tag;
    end else if (empty && !busy) begin
      lost     <= 1'b0;
    end
  end

  // the answer is cleared only by the device reset: a clk_core reset would
  // move several tag bits at once and could fake a match on the qspi side.
  // after a clk_core reset the tag catches up with the last read posted
  // (every word carries it) and answers with error, so reads lost in the
  // reset never leave the tags far enough apart to wrap.
  always_ff @(posedge clk_core or posedge rst_qspi) begin
    if (rst_qspi) begin
      answer <= '0;
    end else if (settle == 2'd2 && answer.tag != word.tag) begin
      answer <= {word.tag, 1'b1, 1'b0, 1'b0, 32'h0};
    end else if (busy && busy_read && rb_rsp_valid) begin
      answer <= {busy_tag, rb_rsp.error, overflow, write_error, rb_rsp.rdata};
    end else if (lost && empty && !busy) begin
      answer <= {lost_tag, 1'b1, overflow, write_error, 32'h0};
    end
  end

endmodule
