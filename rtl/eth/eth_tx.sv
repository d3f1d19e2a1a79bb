module eth_tx
  import eth_pkg::*;
(
  input  logic                        clk_tx,
  input  logic                        clk_tx90,
  input  logic                        link_reset,
  input  logic                        rst_tx,
  input  logic                        enable,
  input  offer_t                      offer,

  output logic [BUFFER_WORD_BITS-1:0] buffer_address,
  input  logic [31:0]                 buffer_data,

  output tx_report_t                  report,

  output logic                        rgmii_txc,
  output logic                        rgmii_tx_ctl,
  output logic [3:0]                  rgmii_txd
);

  localparam int MIN_PAYLOAD = 60;

  logic send_reset, enable_at_tx;

  sync_bits #(.RESET_VALUE(1'b1)) sync_reset (
    .clk(clk_tx), .rst(link_reset), .d(rst_tx), .q(send_reset)
  );

  sync_bits sync_enable (.clk(clk_tx), .rst(link_reset), .d(enable), .q(enable_at_tx));

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    FCS,
    GAP
  } state_t;

  state_t      state;
  logic [3:0]  step;
  logic [10:0] position, left;
  logic [31:0] word, crc, fetched;
  logic [2:0]  taken, sent, aborted;
  logic [7:0]  out_byte, payload;
  logic        out_enable, out_error;
  logic        pending, sending, in_data, past_minimum, take;
  logic [2:0]  taken_next;

  // the buffer output is registered once more in the fabric, so a word arrives
  // two cycles after its address, well inside the four cycles of a word
  always_ff @(posedge clk_tx) fetched <= buffer_data;

  // pending is registered, so it follows taken as it will be after this edge
  assign take       = state == IDLE && pending && (send_reset || enable_at_tx);
  assign taken_next = take ? offer.number : taken;
  assign sending    = state == PREAMBLE || state == DATA || state == FCS;
  assign payload    = in_data ? word[7:0] : 8'h00;

  always_ff @(posedge clk_tx or posedge link_reset) begin
    if (link_reset) begin
      state          <= IDLE;
      step           <= '0;
      position       <= '0;
      left           <= '0;
      in_data        <= 1'b0;
      past_minimum   <= 1'b0;
      word           <= '0;
      crc            <= '1;
      buffer_address <= '0;
      taken          <= '0;
      pending        <= 1'b0;
      sent           <= '0;
      aborted        <= '0;
      out_byte       <= '0;
      out_enable     <= 1'b0;
      out_error      <= 1'b0;
    end else begin
      out_byte   <= 8'h00;
      out_enable <= 1'b0;
      out_error  <= 1'b0;
      pending    <= offer.number != taken_next;

      // a reset cuts the frame with one error byte
      if (send_reset && sending) begin
        out_enable <= 1'b1;
        out_error  <= 1'b1;
        aborted    <= aborted + 1'b1;
        state      <= GAP;
        step       <= '0;
      end else begin
        case (state)
          IDLE: begin
            if (pending && send_reset) begin
              taken   <= offer.number;
              aborted <= aborted + 1'b1;
            end else if (pending && enable_at_tx) begin
              taken          <= offer.number;
              left           <= offer.length;
              buffer_address <= offer.start;
              step           <= '0;
              state          <= PREAMBLE;
            end
          end

          // the first word is read during the preamble
          PREAMBLE: begin
            out_enable <= 1'b1;
            out_byte   <= step == 4'd7 ? 8'hD5 : 8'h55;
            step       <= step + 1'b1;
            if (step == 4'd7) begin
              state          <= DATA;
              position       <= '0;
              past_minimum   <= 1'b0;
              crc            <= '1;
              in_data        <= left != '0;
              word           <= fetched;
              buffer_address <= buffer_address + 1'b1;
            end
          end

          DATA: begin
            out_enable <= 1'b1;
            out_byte   <= payload;
            crc        <= crc_byte(crc, payload);
            position   <= position + 1'b1;
            word       <= {8'h00, word[31:8]};
            if (in_data) begin
              left <= left - 1'b1;
              if (left == 11'd1) in_data <= 1'b0;
            end
            if (position[1:0] == 2'd3) begin
              word           <= fetched;
              buffer_address <= buffer_address + 1'b1;
            end
            // the frame ends after its data, but not before 60 bytes
            if (position == 11'(MIN_PAYLOAD - 2)) past_minimum <= 1'b1;
            if (past_minimum && (!in_data || left == 11'd1)) begin
              state <= FCS;
              step  <= '0;
            end
          end

          FCS: begin
            out_enable <= 1'b1;
            out_byte   <= ~crc[7:0];
            crc        <= {8'h00, crc[31:8]};
            step       <= step + 1'b1;
            if (step == 4'd3) begin
              state <= GAP;
              step  <= '0;
              sent  <= sent + 1'b1;
            end
          end

          // eleven cycles here and one in IDLE make the 12-byte gap
          GAP: begin
            step <= step + 1'b1;
            if (step == 4'd10) state <= IDLE;
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

  assign report = {taken, sent, aborted};

  // output cells, txc a quarter period after the data
  ODDRX1F txc_cell (.SCLK(clk_tx90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
  ODDRX1F ctl_cell (.SCLK(clk_tx), .RST(1'b0), .D0(out_enable), .D1(out_enable ^ out_error),
                    .Q(rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F data_cell (.SCLK(clk_tx), .RST(1'b0), .D0(out_byte[i]), .D1(out_byte[i+4]),
                       .Q(rgmii_txd[i]));
  end

endmodule
