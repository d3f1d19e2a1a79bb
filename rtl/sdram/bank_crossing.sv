module bank_crossing
  import ctrl_pkg::*;
  import sdram_pkg::*;
(
  input  logic        clk_bank,
  input  logic        bank_clear,
  input  logic        fill_valid,
  output logic        fill_ready,
  input  b2s_fill_t   fill,
  input  logic        b2s_valid,
  output logic        b2s_ready,
  input  b2s_msg_t    b2s,
  output logic        s2b_valid,
  input  logic        s2b_ready,
  output s2b_msg_t    s2b,

  input  logic        clk_sdram,
  input  logic        sdram_clear,
  output logic        slot_fill_valid,
  input  logic        slot_fill_ready,
  output b2s_fill_t   slot_fill,
  output logic        slot_b2s_valid,
  input  logic        slot_b2s_ready,
  output b2s_msg_t    slot_b2s,
  input  logic        answer_push,
  input  answer_t     answer,
  output logic        answer_room,
  input  line_write_t line_write
);

  // A side stops using the crossing as soon as its clear rises, but clears its ends of the
  // pointers and toggles only once it also sees the far side's clear. Otherwise a side that
  // enters reset alone shows the other a pointer jump or a toggle flip while the other still
  // takes messages. The ends leave their clear a cycle after the side's clear falls, and the
  // bank side's readies stay low until then.
  logic sdram_clear_at_bank, bank_clear_at_sdram, fills_ready;
  /* verilator lint_off SYNCASYNCNET */
  logic bank_end_clear, sdram_end_clear;
  /* verilator lint_on SYNCASYNCNET */

  sync_bits sync_sdram_clear (.clk(clk_bank), .rst(1'b0), .d(sdram_clear), .q(sdram_clear_at_bank));
  sync_bits sync_bank_clear (.clk(clk_sdram), .rst(1'b0), .d(bank_clear), .q(bank_clear_at_sdram));

  always_ff @(posedge clk_bank) bank_end_clear <= bank_clear && sdram_clear_at_bank;
  always_ff @(posedge clk_sdram) sdram_end_clear <= sdram_clear && bank_clear_at_sdram;

  // fills
  assign fill_ready = fills_ready && !bank_end_clear;

  async_fifo #(.WIDTH($bits(b2s_fill_t)), .DEPTH_LOG2(2)) fills (
    .wr_clk(clk_bank), .wr_rst(bank_end_clear),
    .wr_valid(fill_valid), .wr_ready(fills_ready), .wr_data(fill),
    .rd_clk(clk_sdram), .rd_rst(sdram_end_clear),
    .rd_valid(slot_fill_valid), .rd_ready(slot_fill_ready), .rd_data(slot_fill)
  );

  // evictions, drains and urgent marks

  // The message is held in one register and read by the slot side in place.
  // The register is written only while the toggles agree, and the slot side
  // flips its toggle only when it has taken the message, so the register
  // never changes while the slot side can see it.
  b2s_msg_t held;
  logic     sent, sent_at_slot, taken, taken_at_bank;

  assign b2s_ready = sent == taken_at_bank;

  always_ff @(posedge clk_bank) begin
    if (b2s_valid && b2s_ready) held <= b2s;
  end

  always_ff @(posedge clk_bank or posedge bank_end_clear) begin
    if (bank_end_clear)              sent <= 1'b0;
    else if (b2s_valid && b2s_ready) sent <= ~sent;
  end

  // The copy of taken clears to 1, against sent at 0, so the held register is not written
  // until the slot side's toggle has been seen again after a clear.
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_taken (
    .clk(clk_bank), .rst(bank_end_clear), .d(taken), .q(taken_at_bank)
  );
  sync_bits sync_sent (.clk(clk_sdram), .rst(sdram_end_clear), .d(sent), .q(sent_at_slot));

  assign slot_b2s_valid = sent_at_slot != taken;
  assign slot_b2s       = held;

  always_ff @(posedge clk_sdram or posedge sdram_end_clear) begin
    if (sdram_end_clear)                       taken <= 1'b0;
    else if (slot_b2s_valid && slot_b2s_ready) taken <= ~taken;
  end

  // answers
  localparam int ANSWER_LOG2 = 6;

  answer_t  head;
  logic     head_valid, head_load, head_crit;
  s2b_msg_t head_message;

  // four entries stay free for the answers of the slots chosen before the
  // room was seen
  answer_queue #(.DEPTH_LOG2(ANSWER_LOG2), .ROOM(4)) answers (
    .wr_clk(clk_sdram), .wr_rst(sdram_end_clear),
    .push(answer_push), .push_data(answer), .room(answer_room),
    .rd_clk(clk_bank), .rd_rst(bank_end_clear),
    .rd_valid(head_valid), .rd_ready(head_load), .head(head)
  );

  // Line store, a row per core and a second row per core for a critical
  // dword other than dword 0. A row is written no later than its answer is
  // queued, and again only by the next fill of its place, which the bank
  // issues after it has taken FILL_LINE. The bank therefore reads it without
  // a handshake of its own.
  logic [255:0] line_data;

  assign head_crit = head.kind == S2B_FILL_CRIT && head.dword != 2'd0;

  for (genvar w = 0; w < 8; w++) begin : column
    logic [31:0] rows [16];
    logic        crit_row;

    assign crit_row = line_write.crit && w < 2;

    always_ff @(posedge clk_sdram) begin
      if (line_write.column[w]) rows[{crit_row, line_write.core}] <= line_write.data;
    end

    assign line_data[32*w +: 32] = rows[{head_crit, head.core}];
  end

  assign head_message = {head.kind, head.core, head.shared, head.entry, line_data};

  // The answer and its line are registered here, so both reads of the queue
  // head stay off the bank's paths. The register is loaded only while empty,
  // which keeps the bank's take off the queue pointer. This costs every
  // answer a clk_bank cycle, and an answer behind another one more.
  assign head_load = head_valid && !s2b_valid;

  always_ff @(posedge clk_bank) begin
    if (head_load) s2b <= head_message;
  end

  // Cleared on the clock. The clear rises at a clk_bank edge when the SDRAM domain is reset,
  // and an asynchronous clear would cut a register loaded at that edge into a runt pulse. The
  // one cycle of s2b_valid that can remain is ignored by the bank, whose rst_slot rises with
  // the clear.
  always_ff @(posedge clk_bank) begin
    if (bank_clear)     s2b_valid <= 1'b0;
    else if (head_load) s2b_valid <= 1'b1;
    else if (s2b_ready) s2b_valid <= 1'b0;
  end

`ifndef SYNTHESIS
  // the bank side writes the held message only after the slot side has taken the one before
  always @(posedge clk_bank) begin
    if (b2s_valid && b2s_ready && taken != sent)
      $error("bank crossing: held message written before the slot side took the last one");
  end

  // the slot side has no ready to hold its answers back
  always @(posedge clk_sdram) begin
    if (sdram_end_clear && answer_push)
      $error("bank crossing: an answer was pushed while the slot end was cleared");
  end

  // both ends are cleared before either side uses the crossing again
  logic bank_clear_before, sdram_clear_before;
  logic bank_saw_bank_end, bank_saw_sdram_end, sdram_saw_bank_end, sdram_saw_sdram_end;

  initial begin
    bank_clear_before   = 1'b0;
    sdram_clear_before  = 1'b0;
    bank_saw_bank_end   = 1'b0;
    bank_saw_sdram_end  = 1'b0;
    sdram_saw_bank_end  = 1'b0;
    sdram_saw_sdram_end = 1'b0;
  end

  always @(posedge clk_bank) begin
    bank_clear_before <= bank_clear;
    if (bank_clear && !bank_clear_before) begin
      bank_saw_bank_end  <= 1'b0;
      bank_saw_sdram_end <= 1'b0;
    end else begin
      if (bank_end_clear)  bank_saw_bank_end  <= 1'b1;
      if (sdram_end_clear) bank_saw_sdram_end <= 1'b1;
    end
    if (!bank_clear && bank_clear_before && !(bank_saw_bank_end && bank_saw_sdram_end))
      $error("bank crossing: the bank side left its clear before both ends were cleared");
  end

  always @(posedge clk_sdram) begin
    sdram_clear_before <= sdram_clear;
    if (sdram_clear && !sdram_clear_before) begin
      sdram_saw_bank_end  <= 1'b0;
      sdram_saw_sdram_end <= 1'b0;
    end else begin
      if (bank_end_clear)  sdram_saw_bank_end  <= 1'b1;
      if (sdram_end_clear) sdram_saw_sdram_end <= 1'b1;
    end
    if (!sdram_clear && sdram_clear_before && !(sdram_saw_bank_end && sdram_saw_sdram_end))
      $error("bank crossing: the slot side left its clear before both ends were cleared");
  end

  b2s_msg_t seen;
  logic     seen_valid;

  always @(posedge clk_sdram) begin
    if (seen_valid && slot_b2s_valid && slot_b2s != seen)
      $error("bank crossing: held message changed while the slot side could see it");
    seen       <= slot_b2s;
    seen_valid <= slot_b2s_valid && !slot_b2s_ready;
  end

  // no column of a row is written while a queued answer still reads it
  logic [7:0] written;

  assign written = line_write.column;

  always @(posedge clk_sdram) begin
    for (int k = 0; k < 2**ANSWER_LOG2; k++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      answer_t    queued;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [3:0] row;
      queued = answers.mem[(ANSWER_LOG2)'(answers.rd_bin + (ANSWER_LOG2+1)'(k))];
      row    = {queued.kind == S2B_FILL_CRIT && queued.dword != 2'd0, queued.core};
      if ((ANSWER_LOG2+1)'(k) < answers.wr_bin - answers.rd_bin)
        for (int w = 0; w < 8; w++)
          if (written[w] && {line_write.crit && w < 2, line_write.core} == row &&
              (queued.kind == S2B_FILL_LINE || queued.kind == S2B_FILL_CRIT && w < 2))
            $error("bank crossing: line store row %0d column %0d written under queued kind %0d",
                   row, w, queued.kind);
    end
  end
`endif

endmodule
