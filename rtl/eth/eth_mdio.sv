module eth_mdio (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic        done,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int HALF_BIT = 10;
  localparam int TURNAROUND = 46;

  logic [63:0] frame, bits;
  logic [5:0]  index;
  logic [4:0]  phase;
  logic [15:0] gathered;
  logic        reading, mdio_at_clk;

  sync_bits #(.RESET_VALUE(1'b1)) sync_mdio (.clk(clk), .rst(rst), .d(mdio_in), .q(mdio_at_clk));

  // the bits after the one on the pin wait in bits, most significant first
  assign frame = {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy_address, register_address, 2'b10,
                  write_data};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bits      <= '0;
      index     <= '0;
      phase     <= '0;
      gathered  <= '0;
      reading   <= 1'b0;
      busy      <= 1'b0;
      done      <= 1'b0;
      read_data <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b0;
      mdio_oe   <= 1'b0;
    end else begin
      done <= 1'b0;

      if (!busy) begin
        if (start) begin
          bits     <= {frame[62:0], 1'b0};
          mdio_out <= frame[63];
          mdio_oe  <= 1'b1;
          reading  <= !write;
          busy     <= 1'b1;
          index    <= '0;
          phase    <= '0;
        end
      end else begin
        phase <= phase + 1'b1;

        // rising edge: the phy takes the bit, a read takes the pin
        if (phase == 5'(HALF_BIT - 1)) begin
          mdc <= 1'b1;
          if (reading) gathered <= {gathered[14:0], mdio_at_clk};
        end

        // falling edge: next bit
        if (phase == 5'(2 * HALF_BIT - 1)) begin
          phase    <= '0;
          mdc      <= 1'b0;
          index    <= index + 1'b1;
          bits     <= {bits[62:0], 1'b0};
          mdio_out <= bits[63];
          mdio_oe  <= !(reading && index + 1'b1 >= 6'(TURNAROUND));
          if (index == 6'd63) begin
            busy     <= 1'b0;
            done     <= 1'b1;
            mdio_out <= 1'b0;
            mdio_oe  <= 1'b0;
            if (reading) read_data <= gathered;
          end
        end
      end
    end
  end

endmodule
