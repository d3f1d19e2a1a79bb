module eth_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic [WIDTH-1:0] source_value,

  input  logic             target_clk,
  input  logic             target_rst,
  output logic [WIDTH-1:0] target_value,
  output logic             target_update
);

  localparam int GROUPS = (WIDTH + 7) / 8;

  logic [WIDTH-1:0]    held;
  logic [GROUPS-1:0]   differs;
  logic [8*GROUPS-1:0] value_wide, held_wide;
  logic              source_toggle, returned_at_source;
  logic              toggle_at_target, target_toggle;

  assign value_wide = (8 * GROUPS)'(source_value);
  assign held_wide  = (8 * GROUPS)'(held);

  // The held register changes only after the target has returned the toggle,
  // so the target always takes a settled value. The comparison with the held
  // value is a cycle old, which is safe because the toggle cannot return
  // before the third edge after a load.
  always_ff @(posedge source_clk or posedge source_rst) begin
    if (source_rst) begin
      held          <= '0;
      differs       <= '0;
      source_toggle <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++)
        differs[g] <= value_wide[8*g +: 8] != held_wide[8*g +: 8];
      if (source_toggle == returned_at_source && differs != '0) begin
        held          <= source_value;
        source_toggle <= ~source_toggle;
      end
    end
  end

  sync_bits sync_toggle (
    .clk(target_clk), .rst(target_rst), .d(source_toggle), .q(toggle_at_target)
  );

  always_ff @(posedge target_clk or posedge target_rst) begin
    if (target_rst) begin
      target_toggle <= 1'b0;
      target_value  <= '0;
      target_update <= 1'b0;
    end else begin
      target_update <= toggle_at_target != target_toggle;
      if (toggle_at_target != target_toggle) begin
        target_toggle <= toggle_at_target;
        target_value  <= held;
      end
    end
  end

  sync_bits sync_return (
    .clk(source_clk), .rst(source_rst), .d(target_toggle), .q(returned_at_source)
  );

endmodule
