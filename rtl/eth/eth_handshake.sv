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

  logic [WIDTH-1:0] held;
  logic             source_toggle, returned_at_source;
  logic             toggle_at_target, target_toggle;

  // the held register changes only after the target has returned the toggle,
  // so the target always takes a settled value
  always_ff @(posedge source_clk or posedge source_rst) begin
    if (source_rst) begin
      held          <= '0;
      source_toggle <= 1'b0;
    end else if (source_toggle == returned_at_source && source_value != held) begin
      held          <= source_value;
      source_toggle <= ~source_toggle;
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
