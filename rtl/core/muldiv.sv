module muldiv (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [2:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        done,
  output logic [31:0] result
);

  // op is funct3 of the M instruction
  localparam logic [2:0] OP_MUL    = 3'b000;
  localparam logic [2:0] OP_MULH   = 3'b001;
  localparam logic [2:0] OP_MULHSU = 3'b010;

  // multiply on a and b extended to 33 bits, split into a 17-bit signed upper
  // part and a 16-bit unsigned lower part, one 18x18 multiplier per product
  logic        a_signed, b_signed;
  logic [16:0] a_high, b_high;
  logic [15:0] a_low, b_low;

  assign a_signed = (op == OP_MULH) || (op == OP_MULHSU);
  assign b_signed = (op == OP_MULH);
  assign a_high   = {a_signed & a[31], a[31:16]};
  assign b_high   = {b_signed & b[31], b[31:16]};
  assign a_low    = a[15:0];
  assign b_low    = b[15:0];

  logic signed [35:0] product_ll, product_lh, product_hl, product_hh;
  logic               mul_sum, mul_high;
  logic        [63:0] product;

  always_ff @(posedge clk) begin
    if (start) begin
      product_ll <= $signed({2'b00, a_low}) * $signed({2'b00, b_low});
      product_lh <= $signed({2'b00, a_low}) * $signed({b_high[16], b_high});
      product_hl <= $signed({a_high[16], a_high}) * $signed({2'b00, b_low});
      product_hh <= $signed({a_high[16], a_high}) * $signed({b_high[16], b_high});
    end
  end

  assign product = 64'(product_ll)
                 + (64'(product_lh) << 16)
                 + (64'(product_hl) << 16)
                 + (64'(product_hh) << 32);

  // restoring divide on magnitudes, one quotient bit per cycle
  logic        div_busy, div_fix;
  logic [5:0]  div_count;
  logic [31:0] divisor, quotient, remainder;
  logic        div_rem, negate_quotient, negate_remainder;
  logic [32:0] partial, difference;
  logic        is_div, op_signed;

  assign is_div    = op[2];
  assign op_signed = !op[0];

  assign partial    = {remainder, quotient[31]};
  assign difference = partial - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (start && is_div) begin
      quotient         <= (op_signed && a[31]) ? -a : a;
      divisor          <= (op_signed && b[31]) ? -b : b;
      remainder        <= '0;
      div_rem          <= op[1];
      negate_quotient  <= op_signed && (a[31] ^ b[31]) && (b != '0);
      negate_remainder <= op_signed && a[31];
    end else if (div_busy) begin
      if (!difference[32]) begin
        remainder <= difference[31:0];
        quotient  <= {quotient[30:0], 1'b1};
      end else begin
        remainder <= partial[31:0];
        quotient  <= {quotient[30:0], 1'b0};
      end
    end
  end

  // sequencing
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mul_sum   <= 1'b0;
      mul_high  <= 1'b0;
      div_busy  <= 1'b0;
      div_fix   <= 1'b0;
      div_count <= '0;
      done      <= 1'b0;
    end else begin
      mul_sum <= start && !is_div;
      if (start) mul_high <= (op != OP_MUL);

      if (start && is_div) begin
        div_busy  <= 1'b1;
        div_count <= 6'd31;
      end else if (div_busy) begin
        div_count <= div_count - 6'd1;
        if (div_count == '0) div_busy <= 1'b0;
      end
      div_fix <= div_busy && (div_count == '0);

      done <= mul_sum || div_fix;
    end
  end

  // result register
  always_ff @(posedge clk) begin
    if (mul_sum) begin
      result <= mul_high ? product[63:32] : product[31:0];
    end else if (div_fix) begin
      if (div_rem) result <= negate_remainder ? -remainder : remainder;
      else         result <= negate_quotient ? -quotient : quotient;
    end
  end

endmodule
