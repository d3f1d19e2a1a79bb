`timescale 1ns / 1ps

// one event a line: time in ps, a letter, then its fields, as slot_trace.py reads them
module slot_trace;

  import ctrl_pkg::*;

  int file = 0;

  initial begin
    string path;
    if ($value$plusargs("trace=%s", path)) begin
      file = $fopen(path, "w");
      top_tb.check(file != 0, $sformatf("trace file %s opened", path));
    end
  end

  function automatic void mark(string what);
    if (file != 0) $fdisplay(file, "%0t T %s", $time, what);
  endfunction

  // slot decisions, fills placed, write places set and freed
  always @(posedge top_tb.dut.sdram.slots.clk) if (file != 0) begin
    if (top_tb.dut.sdram.slots.decide)
      $fdisplay(file, "%0t D %0d %0d %0d %0d %0d %0d", $time,
                top_tb.dut.sdram.slots.next_slot, top_tb.dut.sdram.slots.take_read,
                top_tb.dut.sdram.slots.take_write, top_tb.dut.sdram.slots.choose_core,
                top_tb.dut.sdram.slots.choose_place, top_tb.dut.sdram.slots.choose_bank);
    for (int b = 0; b < NBANK; b++) begin
      if (top_tb.dut.sdram.slots.set_fill[b])
        $fdisplay(file, "%0t F %0d %0d", $time, b, top_tb.dut.sdram.slots.set_core[b]);
      if (top_tb.dut.sdram.slots.set_write[b])
        $fdisplay(file, "%0t W %0d %0d %0d %0d", $time, b, top_tb.dut.sdram.slots.hold_core[b],
                  top_tb.dut.sdram.slots.hold_place[b], top_tb.dut.sdram.slots.hold_flush[b]);
    end
    if (top_tb.dut.sdram.slots.clear_write)
      $fdisplay(file, "%0t C %0d %0d %0d", $time, top_tb.dut.sdram.slots.write_context.bank,
                top_tb.dut.sdram.slots.write_context.core,
                top_tb.dut.sdram.slots.write_context.place);
  end

  // bookings, replays, refusals, port B jobs and their ends, installs, victims, messages both ways
  bit busy_before [NBANK];

  for (genvar b = 0; b < NBANK; b++) begin : g_bank
    always @(posedge top_tb.dut.clk_bank) if (file != 0) begin
      if (top_tb.dut.g_bank[b].bank.s5_book)
        $fdisplay(file, "%0t B %0d %0d", $time, b, top_tb.dut.g_bank[b].bank.s5_port);
      if (top_tb.dut.g_bank[b].bank.s5_replay)
        $fdisplay(file, "%0t R %0d %0d", $time, b, top_tb.dut.g_bank[b].bank.s5_port);
      if (top_tb.dut.g_bank[b].bank.s5_refuse)
        $fdisplay(file, "%0t N %0d %0d", $time, b, top_tb.dut.g_bank[b].bank.s5_port);
      if (top_tb.dut.g_bank[b].bank.pb_start)
        $fdisplay(file, "%0t P %0d %0d %0d", $time, b, top_tb.dut.g_bank[b].bank.pb_cmd.kind,
                  top_tb.dut.g_bank[b].bank.pb_cmd.index);
      if (!top_tb.dut.g_bank[b].bank.pb_busy && busy_before[b])
        $fdisplay(file, "%0t E %0d", $time, b);
      busy_before[b] = top_tb.dut.g_bank[b].bank.pb_busy;
      if (top_tb.dut.g_bank[b].bank.fill_done)
        $fdisplay(file, "%0t I %0d %0d", $time, b, top_tb.dut.g_bank[b].bank.done_index);
      if (top_tb.dut.g_bank[b].bank.evict_set)
        $fdisplay(file, "%0t V %0d %0d", $time, b, top_tb.dut.g_bank[b].bank.done_index);
      if (top_tb.dut.g_bank[b].bank.b2s_valid && top_tb.dut.g_bank[b].bank.b2s_ready)
        $fdisplay(file, "%0t M %0d %0d %0d", $time, b, top_tb.dut.g_bank[b].bank.b2s.kind,
                  top_tb.dut.g_bank[b].bank.b2s.core);
      if (top_tb.dut.g_bank[b].bank.s2b_valid && top_tb.dut.g_bank[b].bank.s2b_ready)
        $fdisplay(file, "%0t A %0d %0d %0d", $time, b, top_tb.dut.g_bank[b].bank.s2b.kind,
                  top_tb.dut.g_bank[b].bank.s2b.core);
    end
  end

  // bank loads sent by the core side, answers, stores posted
  for (genvar c = 0; c < NCORE; c++) begin : g_core
    always @(posedge top_tb.dut.clk_core) if (file != 0) begin
      if (top_tb.dut.g_core[c].port.core_side.forward_load)
        $fdisplay(file, "%0t L %0d %07h", $time, c, top_tb.dut.g_core[c].port.core_side.cp_req.addr);
      if (top_tb.dut.g_core[c].port.core_side.answer)
        $fdisplay(file, "%0t Q %0d", $time, c);
      if (top_tb.dut.g_core[c].port.core_side.forward_store)
        $fdisplay(file, "%0t S %0d %07h", $time, c, top_tb.dut.g_core[c].port.core_side.cp_req.addr);
    end
  end

endmodule
