module eth_rx
  import eth_pkg::*;
(
  input  logic                      rgmii_rxc,
  input  logic                      rgmii_rx_ctl,
  input  logic [3:0]                rgmii_rxd,

  input  logic                      ring_reset,
  input  logic                      hold_reset,
  input  logic                      enable,
  input  logic [RING_WORD_BITS-1:0] head,

  output logic                      ring_write,
  output logic [RING_WORD_BITS-1:0] ring_write_address,
  output logic [31:0]               ring_write_data,

  output rx_report_t                report,
  output logic                      presence
);

  // capture, data delayed to centre it on the clock after its global network delay
  logic       ctl_delayed, ctl_rise, ctl_fall;
  logic [3:0] data_delayed, data_rise, data_fall;

  DELAYG #(.DEL_MODE("SCLK_CENTERED")) ctl_delay (.A(rgmii_rx_ctl), .Z(ctl_delayed));
  IDDRX1F ctl_cell (.D(ctl_delayed), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  for (genvar i = 0; i < 4; i++) begin : g_data
    DELAYG #(.DEL_MODE("SCLK_CENTERED")) data_delay (.A(rgmii_rxd[i]), .Z(data_delayed[i]));
    IDDRX1F data_cell (.D(data_delayed[i]), .SCLK(rgmii_rxc), .RST(1'b0),
                       .Q0(data_rise[i]), .Q1(data_fall[i]));
  end

  logic       valid, error;
  logic [7:0] data;

  always_ff @(posedge rgmii_rxc or posedge ring_reset) begin
    if (ring_reset) begin
      valid <= 1'b0;
      error <= 1'b0;
      data  <= '0;
    end else begin
      valid <= ctl_rise;
      error <= ctl_rise ^ ctl_fall;
      data  <= {data_fall, data_rise};
    end
  end

  // the engine takes its reset and enable through two flops of its own clock,
  // so it never leaves the tail or the counts half updated
  logic receive_reset, enable_at_rx;

  sync_bits #(.RESET_VALUE(1'b1)) sync_reset (
    .clk(rgmii_rxc), .rst(ring_reset), .d(hold_reset), .q(receive_reset)
  );

  sync_bits sync_enable (.clk(rgmii_rxc), .rst(ring_reset), .d(enable), .q(enable_at_rx));

  always_ff @(posedge rgmii_rxc or posedge ring_reset) begin
    if (ring_reset) presence <= 1'b0;
    else            presence <= ~presence;
  end

  // receive engine
  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    FRAME,
    SKIP,
    LAST_WORD,
    HEADER
  } state_t;

  state_t                    state;
  logic [10:0]               count;
  logic [31:0]               crc;
  logic [23:0]               gathered;
  logic                      errored, too_long, full;
  logic [RING_WORD_BITS-1:0] tail, write_address;
  logic                      no_room;

  logic [2:0] stored, full_count, crc_count, error_count, runt_count, oversize_count, cut_count;

  assign no_room = write_address + 1'b1 == head;

  always_ff @(posedge rgmii_rxc or posedge ring_reset) begin
    if (ring_reset) begin
      state              <= WAIT_IDLE;
      count              <= '0;
      crc                <= '1;
      gathered           <= '0;
      errored            <= 1'b0;
      too_long           <= 1'b0;
      full               <= 1'b0;
      tail               <= '0;
      write_address      <= '0;
      ring_write         <= 1'b0;
      ring_write_address <= '0;
      ring_write_data    <= '0;
      stored             <= '0;
      full_count         <= '0;
      crc_count          <= '0;
      error_count        <= '0;
      runt_count         <= '0;
      oversize_count     <= '0;
      cut_count          <= '0;
    end else if (receive_reset) begin
      ring_write <= 1'b0;
      if (state == FRAME || state == LAST_WORD || state == HEADER) cut_count <= cut_count + 1'b1;
      state <= WAIT_IDLE;
    end else begin
      ring_write <= 1'b0;

      case (state)
        WAIT_IDLE: if (!valid) state <= IDLE;

        // bytes before the first start delimiter are preamble
        IDLE: begin
          if (valid && data == 8'hD5) begin
            if (enable_at_rx) state <= FRAME;
            else              state <= SKIP;
            count         <= '0;
            crc           <= '1;
            errored       <= 1'b0;
            too_long      <= 1'b0;
            full          <= tail + 1'b1 == head;
            write_address <= tail + 1'b1;
          end
        end

        SKIP: if (!valid) state <= IDLE;

        FRAME: begin
          if (!valid) begin
            state <= LAST_WORD;
          end else begin
            crc     <= crc_byte(crc, data);
            errored <= errored | error;
            if (count == 11'(MAX_FRAME)) begin
              too_long <= 1'b1;
            end else begin
              count <= count + 1'b1;
              case (count[1:0])
                2'd0: gathered[7:0]   <= data;
                2'd1: gathered[15:8]  <= data;
                2'd2: gathered[23:16] <= data;
                default: begin
                  if (no_room) full <= 1'b1;
                  if (!full && !no_room) begin
                    ring_write         <= 1'b1;
                    ring_write_address <= write_address;
                    ring_write_data    <= {data, gathered};
                    write_address      <= write_address + 1'b1;
                  end
                end
              endcase
            end
          end
        end

        LAST_WORD: begin
          state <= HEADER;
          if (count[1:0] != 2'd0 && !too_long) begin
            if (no_room) full <= 1'b1;
            if (!full && !no_room) begin
              ring_write         <= 1'b1;
              ring_write_address <= write_address;
              ring_write_data    <= {8'h00, gathered};
              write_address      <= write_address + 1'b1;
            end
          end
        end

        // first reason that applies, in the order of the counter table
        HEADER: begin
          state <= IDLE;
          if (errored)                          error_count    <= error_count + 1'b1;
          else if (too_long)                    oversize_count <= oversize_count + 1'b1;
          else if (count < 11'(MIN_FRAME))      runt_count     <= runt_count + 1'b1;
          else if (crc != CRC_RESIDUE)          crc_count      <= crc_count + 1'b1;
          else if (full)                        full_count     <= full_count + 1'b1;
          else begin
            ring_write         <= 1'b1;
            ring_write_address <= tail;
            ring_write_data    <= {21'h0, count};
            tail               <= write_address;
            stored             <= stored + 1'b1;
          end
        end

        default: state <= WAIT_IDLE;
      endcase
    end
  end

  assign report = {tail, stored, full_count, crc_count, error_count, runt_count, oversize_count,
                   cut_count};

endmodule
