module eth_rx
  import eth_pkg::*;
(
  input  logic                      rgmii_rxc,
  input  logic                      rgmii_rx_ctl,
  input  logic [3:0]                rgmii_rxd,

  input  logic                      ring_reset,
  input  logic                      rst_rx,
  input  logic                      clock_hold,
  input  logic                      enable,
  input  logic [RING_WORD_BITS-1:0] head,

  output logic                      ring_write,
  output logic [RING_WORD_BITS-1:0] ring_write_address,
  output logic [31:0]               ring_write_data,

  output rx_report_t                report,
  output logic                      presence
);

  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1522;

  // crc register after a good frame and its fcs
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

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

  logic       valid, error, delimiter;
  logic [7:0] data;

  always_ff @(posedge rgmii_rxc or posedge ring_reset) begin
    if (ring_reset) begin
      valid     <= 1'b0;
      error     <= 1'b0;
      delimiter <= 1'b0;
      data      <= '0;
    end else begin
      valid     <= ctl_rise;
      error     <= ctl_rise ^ ctl_fall;
      delimiter <= ctl_rise && {data_fall, data_rise} == 8'hD5;
      data      <= {data_fall, data_rise};
    end
  end

  // the engine takes its reset and enable through two flops of its own clock,
  // so it never leaves the tail or the counts half updated
  logic       receive_reset, enable_at_rx;
  logic [1:0] reset_at_rx;

  // rst_rx and the clk_core hold cross apart and are joined here, because an OR of
  // two clocks' levels can glitch at the first flop
  sync_bits #(.WIDTH(2), .RESET_VALUE(2'b11)) sync_reset (
    .clk(rgmii_rxc), .rst(ring_reset), .d({rst_rx, clock_hold}), .q(reset_at_rx)
  );

  assign receive_reset = |reset_at_rx;

  sync_bits sync_enable (.clk(rgmii_rxc), .rst(ring_reset), .d(enable), .q(enable_at_rx));

  // presence toggle, the clock divided by eight so that clk_core sees every change
  logic [2:0] edges;

  always_ff @(posedge rgmii_rxc or posedge ring_reset) begin
    if (ring_reset) edges <= '0;
    else            edges <= edges + 1'b1;
  end

  assign presence = edges[2];

  // receive engine
  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    FRAME,
    SKIP,
    LAST_WORD,
    HEADER
  } state_t;

  // outcome of a frame, one-hot, in the order of the counter table
  typedef struct packed {
    logic error;
    logic oversize;
    logic runt;
    logic crc;
    logic full;
    logic store;
  } verdict_t;

  state_t                    state;
  verdict_t                  verdict;
  logic [10:0]               count;
  logic [31:0]               crc;
  logic [23:0]               gathered;
  logic                      errored, too_long, full, at_limit, short, crc_good, partial;
  logic [RING_WORD_BITS-1:0] tail, write_address;
  logic                      no_room, header_blocked, cut;

  logic [2:0] stored, full_count, crc_count, error_count, runt_count, oversize_count, cut_count;

  assign partial = count[1:0] != 2'd0 && !too_long;

  always_ff @(posedge rgmii_rxc or posedge ring_reset) begin
    if (ring_reset) begin
      state              <= WAIT_IDLE;
      verdict            <= '0;
      count              <= '0;
      crc                <= '1;
      gathered           <= '0;
      errored            <= 1'b0;
      too_long           <= 1'b0;
      full               <= 1'b0;
      at_limit           <= 1'b0;
      short              <= 1'b1;
      crc_good           <= 1'b0;
      tail               <= '0;
      write_address      <= '0;
      no_room            <= 1'b0;
      header_blocked     <= 1'b0;
      cut                <= 1'b0;
      ring_write         <= 1'b0;
      ring_write_address <= '0;
      ring_write_data    <= '0;
    end else if (receive_reset) begin
      ring_write <= 1'b0;
      verdict    <= '0;
      cut        <= state == FRAME || state == LAST_WORD || state == HEADER;
      state      <= WAIT_IDLE;
    end else begin
      ring_write <= 1'b0;
      verdict    <= '0;
      cut        <= 1'b0;

      // a cycle late, which is safe: every use is at least two cycles after the
      // last move of write_address or tail, and the head never moves onto them
      no_room        <= write_address + 1'b1 == head;
      header_blocked <= tail + 1'b1 == head;

      case (state)
        WAIT_IDLE: if (!valid) state <= IDLE;

        // bytes before the first start delimiter are preamble
        IDLE: begin
          if (delimiter) begin
            if (enable_at_rx) state <= FRAME;
            else              state <= SKIP;
            count         <= '0;
            crc           <= '1;
            errored       <= 1'b0;
            too_long      <= 1'b0;
            at_limit      <= 1'b0;
            short         <= 1'b1;
            full          <= header_blocked;
            write_address <= tail + 1'b1;
          end
        end

        SKIP: if (!valid) state <= IDLE;

        FRAME: begin
          if (!valid) begin
            state    <= LAST_WORD;
            crc_good <= crc == CRC_RESIDUE;
          end else begin
            crc     <= crc_byte(crc, data);
            errored <= errored | error;
            if (at_limit) begin
              too_long <= 1'b1;
            end else begin
              count    <= count + 1'b1;
              at_limit <= count == 11'(MAX_FRAME - 1);
              if (count == 11'(MIN_FRAME - 1)) short <= 1'b0;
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
          if (partial && !full && !no_room) begin
            ring_write         <= 1'b1;
            ring_write_address <= write_address;
            ring_write_data    <= {8'h00, gathered};
            write_address      <= write_address + 1'b1;
          end
          verdict.error    <= errored;
          verdict.oversize <= !errored && too_long;
          verdict.runt     <= !errored && !too_long && short;
          verdict.crc      <= !errored && !too_long && !short && !crc_good;
          verdict.full     <= !errored && !too_long && !short && crc_good &&
                              (full || (partial && no_room));
          verdict.store    <= !errored && !too_long && !short && crc_good &&
                              !(full || (partial && no_room));
        end

        // the header goes in last, and the tail moves with it
        HEADER: begin
          state <= IDLE;
          if (verdict.store) begin
            ring_write         <= 1'b1;
            ring_write_address <= tail;
            ring_write_data    <= {21'h0, count};
            tail               <= write_address;
          end
        end

        default: state <= WAIT_IDLE;
      endcase
    end
  end

  // counts for the report, stepped a cycle after the verdict
  always_ff @(posedge rgmii_rxc or posedge ring_reset) begin
    if (ring_reset) begin
      stored         <= '0;
      full_count     <= '0;
      crc_count      <= '0;
      error_count    <= '0;
      runt_count     <= '0;
      oversize_count <= '0;
      cut_count      <= '0;
    end else begin
      stored         <= stored + 3'(verdict.store && !receive_reset);
      full_count     <= full_count + 3'(verdict.full && !receive_reset);
      crc_count      <= crc_count + 3'(verdict.crc && !receive_reset);
      error_count    <= error_count + 3'(verdict.error && !receive_reset);
      runt_count     <= runt_count + 3'(verdict.runt && !receive_reset);
      oversize_count <= oversize_count + 3'(verdict.oversize && !receive_reset);
      cut_count      <= cut_count + 3'(cut);
    end
  end

  assign report = {tail, stored, full_count, crc_count, error_count, runt_count, oversize_count,
                   cut_count};

endmodule
