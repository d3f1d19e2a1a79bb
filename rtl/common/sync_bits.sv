module sync_bits #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* keep *) logic [WIDTH-1:0] meta;

`ifndef SYNTHESIS
  // Metastability model for simulation only. With +sync_skew=N every bit that changes
  // resolves to its old value at one edge in N, and with +sync_late=NAME each instance whose
  // path contains NAME takes every change a cycle late.
  int unsigned      skew_chance;
  bit               late_always;
  logic [WIDTH-1:0] late, d_before;

  function automatic bit path_contains(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string name;
    late        = '0;
    d_before    = '0;
    late_always = 1'b0;
    if (!$value$plusargs("sync_skew=%d", skew_chance)) skew_chance = 0;
    if ($value$plusargs("sync_late=%s", name)) late_always = path_contains($sformatf("%m"), name);
  end

  always @(posedge clk) begin
    d_before <= d;
    for (int i = 0; i < WIDTH; i++)
      late[i] <= late_always || (skew_chance != 0 && $urandom_range(skew_chance - 1) == 0);
  end
`endif

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      meta <= RESET_VALUE;
      q    <= RESET_VALUE;
    end else begin
`ifdef SYNTHESIS
      meta <= d;
`else
      meta <= (d & ~late) | (d_before & late);
`endif
      q    <= meta;
    end
  end

endmodule
