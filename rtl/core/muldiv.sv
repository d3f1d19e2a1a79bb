module muldiv (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [2:0]  op,
  input  logic        shift,
  input  logic        arithmetic,
  input  logic [4:0]  amount,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        done,
  output logic [31:0] result
);

  // op is funct3 of the M instruction or the shift
  localparam logic [2:0] OP_MUL    = 3'b000;
  localparam logic [2:0] OP_MULH   = 3'b001;
  localparam logic [2:0] OP_MULHSU = 3'b010;

  // multiply on a extended to 33 bits and b extended to 34, split into a
  // signed upper part and a 16-bit unsigned lower part, one 18x18 multiplier
  // per product
  logic        a_signed, b_signed;
  logic [16:0] a_high;
  logic [17:0] b_high;
  logic [15:0] a_low, b_low;
  logic [33:0] b_extended;

  // a shift multiplies by a power of two. A left shift by n takes the low
  // word of a * 2^n, a right shift the high word of a * 2^(32 - n), which
  // needs bit 32 of the multiplier for n = 0.
  logic        shift_right;
  logic [5:0]  shift_exponent;
  logic [32:0] shift_multiplier;

  assign shift_right      = op[2];
  assign shift_exponent   = shift_right ? 6'd32 - 6'(amount) : 6'(amount);
  assign shift_multiplier = 33'(1) << shift_exponent;

  assign a_signed   = shift ? (shift_right && arithmetic) : (op == OP_MULH) || (op == OP_MULHSU);
  assign b_signed   = !shift && (op == OP_MULH);
  assign b_extended = shift ? {1'b0, shift_multiplier} : {{2{b_signed & b[31]}}, b};
  assign a_high     = {a_signed & a[31], a[31:16]};
  assign b_high     = b_extended[33:16];
  assign a_low      = a[15:0];
  assign b_low      = b_extended[15:0];

  logic        [31:0] product_ll, product_hh;
  logic signed [33:0] product_lh, product_hl;
  logic               mul_sum, mul_high;
  logic               mul_done, div_done;
  logic        [63:0] product_result;
  logic        [31:0] div_result;
  logic signed [33:0] product_middle;
  logic        [63:0] product;

  always_ff @(posedge clk) begin
    if (start) begin
      product_ll <= a_low * b_low;
      product_lh <= 34'($signed({1'b0, a_low}) * $signed(b_high));
      product_hl <= $signed(a_high) * $signed({1'b0, b_low});
      product_hh <= 32'($signed(a_high) * $signed(b_high));
    end
  end

  // the outer products do not overlap, so they are concatenated and only
  // the middle sum is added at bit 16
  assign product_middle = product_lh + product_hl;
  assign product = {product_hh, product_ll} + {{14{product_middle[33]}}, product_middle, 16'b0};

  // restoring divide on magnitudes, one quotient bit per cycle. The divisor
  // is kept as b or ~b with a carry, so the trial step adds minus its
  // magnitude without a negated copy.
  logic        div_prepare, div_busy, div_fix;
  logic [4:0]  div_count;
  logic [31:0] divisor, quotient, remainder;
  logic        divisor_carry;
  logic        div_rem, negate_quotient, dividend_negative;
  logic [32:0] partial, difference;
  logic        is_div, op_signed, divisor_negative;

  assign is_div           = op[2];
  assign op_signed        = !op[0];
  assign divisor_negative = op_signed && b[31];

  assign partial    = {remainder, quotient[31]};
  assign difference = partial + {1'b1, divisor} + 33'(divisor_carry);

  // one negator takes the dividend magnitude and the signed result
  logic        negate_invert;
  logic [31:0] negate_input, negate_output;

  assign negate_invert = div_prepare ? dividend_negative
                       : div_rem     ? dividend_negative
                                     : negate_quotient;
  assign negate_input  = ((div_fix && div_rem) ? remainder : quotient) ^ {32{negate_invert}};
  assign negate_output = negate_input + 32'(negate_invert);

  always_ff @(posedge clk) begin
    if (start && !shift && is_div) begin
      quotient          <= a;
      divisor           <= divisor_negative ? b : ~b;
      divisor_carry     <= !divisor_negative;
      remainder         <= '0;
      div_rem           <= op[1];
      dividend_negative <= op_signed && a[31];
      negate_quotient   <= op_signed && (a[31] ^ b[31]) && (b != '0);
    end else if (div_prepare) begin
      quotient <= negate_output;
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
      mul_sum     <= 1'b0;
      mul_high    <= 1'b0;
      mul_done    <= 1'b0;
      div_done    <= 1'b0;
      div_prepare <= 1'b0;
      div_busy    <= 1'b0;
      div_fix     <= 1'b0;
      div_count   <= '0;
      done        <= 1'b0;
    end else begin
      mul_sum     <= start && (shift || !is_div);
      div_prepare <= start && !shift && is_div;
      if (start) mul_high <= shift ? shift_right : (op != OP_MUL);

      if (div_prepare) begin
        div_busy  <= 1'b1;
        div_count <= 5'd31;
      end else if (div_busy) begin
        div_count <= div_count - 5'd1;
        if (div_count == '0) div_busy <= 1'b0;
      end
      div_fix <= div_busy && (div_count == '0);

      mul_done <= mul_sum;
      div_done <= div_fix;
      done     <= mul_sum || div_fix;
    end
  end

  // result registers, the result is zero outside the done cycle
  always_ff @(posedge clk) begin
    if (mul_sum) product_result <= product;
    if (div_fix) div_result     <= negate_output;
  end

  always_comb begin
    result = '0;
    if (mul_done && !mul_high) result |= product_result[31:0];
    if (mul_done && mul_high)  result |= product_result[63:32];
    if (div_done)              result |= div_result;
  end

endmodule
