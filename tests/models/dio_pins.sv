`timescale 1ns / 1ps

module dio_pins #(
  parameter int LINES = 64
) (
  input  logic [LINES-1:0] line_out,
  input  logic [LINES-1:0] line_oe,
  output logic [LINES-1:0] line_in
);

  // outside drivers and the level an undriven line floats to
  logic [LINES-1:0] drive_enable = '0;
  logic [LINES-1:0] drive_level = '0;
  logic [LINES-1:0] pull_level = '0;

  // the pad loops the output back to its own input buffer. loop_back off is a broken pad for
  // the planted faults
  bit loop_back = 1'b1;

  always_comb begin
    for (int n = 0; n < LINES; n++)
      line_in[n] = (line_oe[n] && loop_back) ? line_out[n] : drive_enable[n] ? drive_level[n] : pull_level[n];
  end

  // a line driven from both sides is reported once per start of the fight, even at equal
  // levels, because the two drivers only agree by chance
  int               conflicts = 0;
  string            conflict_log [$];
  logic [LINES-1:0] both, both_before = '0;
  bit               check_conflicts = 1'b1;

  assign both = line_oe & drive_enable;

  always @(both) begin
    for (int n = 0; n < LINES; n++) begin
      if (check_conflicts && both[n] && !both_before[n]) begin
        conflicts++;
        conflict_log.push_back($sformatf("line %0d driven by both sides (dio %0b, outside %0b) at %0t",
                                         n, line_out[n], drive_level[n], $time));
      end
    end
    both_before = both;
  end

  // outside drive
  int changes = 0;

  task automatic drive(int line, logic level);
    if (!drive_enable[line] || drive_level[line] != level) changes++;
    drive_level[line]  = level;
    drive_enable[line] = 1'b1;
  endtask

  // a release also cancels the end of a glitch still running on the line
  int released [LINES];

  initial foreach (released[n]) released[n] = 0;

  task automatic release_line(int line);
    drive_enable[line] = 1'b0;
    released[line]++;
  endtask

  task automatic drive_all(logic [LINES-1:0] enable, logic [LINES-1:0] level);
    drive_level  = level;
    drive_enable = enable;
  endtask

  task automatic pull(int line, logic level);
    pull_level[line] = level;
  endtask

  // a glitch drives the opposite level for width ns and then restores the line as it was.
  // pulse_stretch widens every glitch by that many ns, a broken model for the planted faults
  realtime pulse_stretch = 0.0;

  task automatic glitch(int line, realtime width);
    logic was_enabled, was_level;
    int   generation;
    was_enabled = drive_enable[line];
    was_level   = drive_level[line];
    generation  = released[line];
    drive(line, !level(line));
    #(width + pulse_stretch);
    if (released[line] == generation) begin
      drive_level[line]  = was_level;
      drive_enable[line] = was_enabled;
    end
  endtask

  // an edge at a chosen time from now, without blocking the caller
  task automatic edge_after(int line, logic new_level, realtime delay);
    fork
      begin
        #(delay);
        drive(line, new_level);
      end
    join_none
  endtask

  task automatic glitch_after(int line, realtime delay, realtime width);
    fork
      begin
        #(delay);
        glitch(line, width);
      end
    join_none
  endtask

  // pad levels and who drives them
  function automatic logic level(int line);
    return line_in[line];
  endfunction

  function automatic logic [LINES-1:0] dio_driven();
    return line_oe;
  endfunction

  function automatic logic [LINES-1:0] dio_levels();
    return line_out & line_oe;
  endfunction

endmodule
