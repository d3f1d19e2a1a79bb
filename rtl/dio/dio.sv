module dio (
  input  logic                  clk_core,
  input  logic                  rst_core,
  input  logic                  reg_access,
  input  host_pkg::target_req_t reg_req,
  output logic [31:0]           reg_rdata,
  output logic                  reg_error,
  input  logic [63:0]           line_in,
  output logic [63:0]           line_out,
  output logic [63:0]           line_oe,
  output logic [5:0]            core_irq
);

  localparam int NLINE = 64;
  localparam int NCORE = 6;

  // word offsets, low word first where a register covers every line
  localparam logic [13:0] REG_IN     = 14'h00;
  localparam logic [13:0] REG_OUT    = 14'h02;
  localparam logic [13:0] REG_DIR    = 14'h04;
  localparam logic [13:0] REG_SET    = 14'h06;
  localparam logic [13:0] REG_CLEAR  = 14'h08;
  localparam logic [13:0] REG_FILTER = 14'h0A;
  localparam logic [13:0] REG_RISE   = 14'h0C;
  localparam logic [13:0] REG_FALL   = 14'h0E;
  localparam logic [13:0] REG_EDGE   = 14'h10;
  localparam logic [13:0] REG_ROUTE  = 14'h18;

  logic [NLINE-1:0] synced, level, quiet, match, take, seen;
  logic [NLINE-1:0] out, direction, rise, fall, edges;
  logic [NCORE-1:0] route_core [NLINE];
  logic [7:0]       filter, count, next_deadline;
  logic [7:0]       deadline [NLINE];

  // register access
  logic [13:0]      offset, pair;
  logic [3:0]       be;
  logic             write;
  logic [31:0]      byte_mask;
  logic [NLINE-1:0] mask, written, ones;

  assign offset    = reg_req.offset;
  assign pair      = {offset[13:1], 1'b0};
  assign be        = reg_req.be;
  assign write     = reg_access && reg_req.write;
  assign byte_mask = {{8{be[3]}}, {8{be[2]}}, {8{be[1]}}, {8{be[0]}}};
  assign mask      = offset[0] ? {byte_mask, 32'h0} : {32'h0, byte_mask};
  assign written   = {reg_req.wdata, reg_req.wdata};
  assign ones      = written & mask;

  function automatic logic [NCORE-1:0] decode_route(input logic [3:0] value);
    decode_route = '0;
    for (int c = 0; c < NCORE; c++) decode_route[c] = (value == 4'(c));
  endfunction

  // input synchronizer
  sync_bits #(.WIDTH(NLINE)) sync_lines (
    .clk(clk_core), .rst(rst_core), .d(line_in), .q(synced)
  );

  // glitch filter. a deadline is reloaded while its line is quiet or taking a level, and
  // holds once the synchronizer differs, so a level is taken after exactly FILTER + 1
  // cycles with no counter per line
  assign next_deadline = count + filter + 8'd1;

  always_comb begin
    for (int n = 0; n < NLINE; n++) begin
      quiet[n] = synced[n] == level[n];
      match[n] = count == deadline[n];
    end
  end

  assign take = ~quiet & match;

  // quiet or match loads in the same cycles as quiet or take, and maps to far fewer LUTs
  always_ff @(posedge clk_core) begin
    for (int n = 0; n < NLINE; n++) begin
      if (quiet[n] || match[n]) deadline[n] <= next_deadline;
    end
  end

  // edges of the filtered level
  assign seen = take & ((synced & rise) | (~synced & fall));

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      count <= '0;
      level <= '0;
      edges <= '0;
    end else begin
      count <= count + 8'd1;
      level <= (level & ~take) | (synced & take);
      if (write && pair == REG_EDGE) edges <= (edges & ~ones) | seen;
      else                           edges <= edges | seen;
    end
  end

  // control registers
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      out        <= '0;
      direction  <= '0;
      rise       <= '0;
      fall       <= '0;
      filter     <= '0;
      for (int n = 0; n < NLINE; n++) route_core[n] <= '0;
    end else if (write) begin
      for (int n = 0; n < NLINE; n++) begin
        if (mask[n]) begin
          if (pair == REG_OUT)                  out[n]       <= written[n];
          if (pair == REG_SET && written[n])    out[n]       <= 1'b1;
          if (pair == REG_CLEAR && written[n])  out[n]       <= 1'b0;
          if (pair == REG_DIR)                  direction[n] <= written[n];
          if (pair == REG_RISE)                 rise[n]      <= written[n];
          if (pair == REG_FALL)                 fall[n]      <= written[n];
        end
      end

      if (offset == REG_FILTER && be[0]) filter <= written[7:0];

      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < 8; i++) begin
          if (offset == REG_ROUTE + 14'(k) && be[i / 2]) route_core[8*k + i] <= decode_route(written[4*i +: 4]);
        end
      end
    end
  end

  assign line_out = out;
  assign line_oe  = direction;

  // interrupt level per core
  logic [NCORE-1:0] raised;

  always_comb begin
    raised = '0;
    for (int c = 0; c < NCORE; c++) begin
      for (int n = 0; n < NLINE; n++) raised[c] = raised[c] | (edges[n] & route_core[n][c]);
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) core_irq <= '0;
    else          core_irq <= raised;
  end

  // readback copy of DIR, RISE, FALL and ROUTE in LUT RAM, one word per register. The RAM
  // has no reset, so a byte reads its reset value until it is written after a reset
  logic [31:0] shadow;
  logic [3:0]  shadow_written [16];
  logic [3:0]  shadow_address;
  logic [31:0] shadow_word;
  logic        at_route, at_shadow;

  assign at_route       = offset[13:3] == REG_ROUTE[13:3];
  assign at_shadow      = at_route || pair == REG_DIR || pair == REG_RISE || pair == REG_FALL;
  assign shadow_address = offset[4] ? {1'b1, offset[2:0]} : {1'b0, offset[3], offset[1:0]};

  for (genvar j = 0; j < 4; j++) begin : g_lane
    logic [7:0] lane [16];

    always_ff @(posedge clk_core) begin
      if (write && at_shadow && be[j]) lane[shadow_address] <= reg_req.wdata[8*j +: 8];
    end

    assign shadow[8*j +: 8] = lane[shadow_address];
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      for (int a = 0; a < 16; a++) shadow_written[a] <= '0;
    end else if (write && at_shadow) begin
      shadow_written[shadow_address] <= shadow_written[shadow_address] | be;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      shadow_word[8*j +: 8] = shadow_written[shadow_address][j] ? shadow[8*j +: 8] : {8{at_route}};
    end
  end

  // read data
  logic [NLINE-1:0] word_pair;
  logic             at_pair;

  always_comb begin
    at_pair   = 1'b1;
    word_pair = '0;
    case (pair)
      REG_IN:    word_pair = level;
      REG_OUT:   word_pair = out;
      REG_SET:   word_pair = '0;
      REG_CLEAR: word_pair = '0;
      REG_EDGE:  word_pair = edges;
      default:   at_pair   = 1'b0;
    endcase
  end

  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    if (at_shadow) begin
      reg_rdata = shadow_word;
    end else if (at_pair) begin
      reg_rdata = offset[0] ? word_pair[63:32] : word_pair[31:0];
    end else if (offset == REG_FILTER) begin
      reg_rdata[7:0] = filter;
    end else begin
      reg_error = 1'b1;
    end
  end

endmodule
