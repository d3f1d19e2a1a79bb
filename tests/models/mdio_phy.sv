`timescale 1ns / 1ps

module mdio_phy #(
  parameter logic [4:0] ADDRESS = 5'd1
) (
  input  logic mdc,
  input  logic mdio,        // resolved line, pulled up
  output logic mdio_out,
  output logic mdio_oe,     // 1 = the phy drives mdio_out
  input  logic rst_n,       // phy reset pin
  output logic int_n        // set with interrupt()
);

  // run-time settings
  logic [4:0] address = ADDRESS;
  real        output_delay_ns = 100.0;
  int         preamble_bits = 32;
  real        mdc_period_ns = 400.0;
  real        mdc_level_ns = 160.0;
  real        setup_ns = 10.0;
  real        hold_ns = 10.0;

  // results
  int      errors = 0;
  string   failures[$];
  int      reads = 0;
  int      writes = 0;
  int      foreign = 0;
  int      resets = 0;
  realtime reset_low_ns = 0.0;
  logic [4:0]  last_register;
  logic [15:0] last_data;

  function automatic void fail(string message);
    errors++;
    failures.push_back(message);
    $display("mdio_phy %m: %s (t=%0t)", message, $time);
  endfunction

  logic [15:0] registers [32];

  function automatic logic [15:0] reset_value(int r);
    case (r)
      0:       return 16'h1140;
      1:       return 16'h796D;
      default: return 16'hA500 | 16'(r);
    endcase
  endfunction

  function automatic void reset_registers();
    for (int r = 0; r < 32; r++) registers[r] = reset_value(r);
  endfunction

  function automatic logic [15:0] peek(int r);
    return registers[r];
  endfunction

  initial begin
    reset_registers();
    mdio_out = 1'b1;
    mdio_oe = 1'b0;
    int_n = 1'b1;
  end

  task automatic interrupt(bit active);
    int_n = !active;
  endtask

  // reset pin
  realtime reset_fell;

  always @(negedge rst_n) reset_fell = $realtime;

  always @(posedge rst_n) begin
    resets++;
    reset_low_ns = $realtime - reset_fell;
    reset_registers();
  end

  // frame decoder on the rising edge of mdc
  typedef enum {IDLE, START, OPCODE, PHY_ADDRESS, REGISTER, TURN, DATA, SKIP} phase_t;

  phase_t      phase = IDLE;
  int          ones = 0;
  int          count = 0;
  bit          reading;
  logic [1:0]  opcode;
  logic [4:0]  phy_field, register_field;
  logic [15:0] data;
  bit          driving = 1'b0;
  int          drive_serial = 0;

  function automatic bit station_drives();
    return !(phase == TURN && reading) && !(phase == DATA && reading);
  endfunction

  task automatic drive_later(bit enable, bit value);
    automatic int serial = ++drive_serial;
    fork
      begin
        #(output_delay_ns);
        if (serial == drive_serial) begin
          mdio_oe = enable && rst_n;
          mdio_out = value;
        end
      end
    join_none
  endtask

  // line timing
  realtime mdc_rose = -1.0, mdc_fell = -1.0, line_changed = -1.0;
  bit      hold_window = 1'b0;

  always @(mdio) begin
    if (hold_window && $realtime - mdc_rose < hold_ns && !driving)
      fail($sformatf("mdio changed %0.1f ns after the rising edge of mdc", $realtime - mdc_rose));
    line_changed = $realtime;
  end

  always @(negedge mdc) begin
    if (mdc_rose >= 0.0 && $realtime - mdc_rose < mdc_level_ns)
      fail($sformatf("mdc high for %0.1f ns", $realtime - mdc_rose));
    mdc_fell = $realtime;
  end

  always @(posedge mdc) begin
    bit value;
    if (mdc_fell >= 0.0 && $realtime - mdc_fell < mdc_level_ns)
      fail($sformatf("mdc low for %0.1f ns", $realtime - mdc_fell));
    if (mdc_rose >= 0.0 && $realtime - mdc_rose < mdc_period_ns)
      fail($sformatf("mdc period of %0.1f ns", $realtime - mdc_rose));
    mdc_rose = $realtime;
    value = mdio;
    hold_window = rst_n && phase != IDLE && station_drives();
    if (hold_window && line_changed >= 0.0 && $realtime - line_changed < setup_ns)
      fail($sformatf("mdio changed %0.1f ns before the rising edge of mdc",
                     $realtime - line_changed));

    if (!rst_n) begin
      phase = IDLE;
      ones = 0;
    end else begin
      case (phase)
        IDLE, SKIP: begin
          if (value) ones++;
          else if (ones >= preamble_bits) phase = START;
          else begin
            if (phase == IDLE && ones > 0)
              fail($sformatf("frame after %0d preamble bits", ones));
            phase = SKIP;
            ones = 0;
          end
          if (phase == SKIP && ones >= preamble_bits) phase = IDLE;
        end
        START: begin
          if (!value) begin
            fail("start field is 00");
            phase = SKIP;
            ones = 0;
          end else begin
            phase = OPCODE;
            count = 0;
          end
        end
        OPCODE: begin
          opcode[1 - count] = value;
          count++;
          if (count == 2) begin
            if (opcode != 2'b10 && opcode != 2'b01) begin
              fail($sformatf("opcode %b", opcode));
              phase = SKIP;
              ones = 0;
            end else begin
              reading = opcode == 2'b10;
              phase = PHY_ADDRESS;
              count = 0;
            end
          end
        end
        PHY_ADDRESS: begin
          phy_field[4 - count] = value;
          count++;
          if (count == 5) begin
            phase = REGISTER;
            count = 0;
          end
        end
        REGISTER: begin
          register_field[4 - count] = value;
          count++;
          if (count == 5) begin
            phase = TURN;
            count = 0;
            if (reading && phy_field == address) begin
              data = registers[register_field];
              driving = 1'b1;
              drive_later(1'b0, 1'b1);
            end
          end
        end
        TURN: begin
          if (reading) begin
            if (count == 0 && !value) fail("line low in the first turnaround bit of a read");
            if (count == 0 && phy_field == address) drive_later(1'b1, 1'b0);
          end else if (count == 0 && !value) fail("write turnaround 0x");
          else if (count == 1 && value) fail("write turnaround 11");
          count++;
          if (count == 2) begin
            phase = DATA;
            count = 0;
            if (reading && phy_field == address) drive_later(1'b1, data[15]);
          end
        end
        DATA: begin
          if (!reading) data[15 - count] = value;
          else if (phy_field == address && value != data[15 - count])
            fail($sformatf("read data bit %0d did not reach the line", 15 - count));
          count++;
          if (reading && phy_field == address) begin
            if (count < 16) drive_later(1'b1, data[15 - count]);
            else drive_later(1'b0, 1'b1);
          end
          if (count == 16) begin
            if (phy_field != address) foreign++;
            else if (reading) reads++;
            else begin
              writes++;
              if (register_field != 5'd1) registers[register_field] = data;
            end
            last_register = register_field;
            last_data = data;
            phase = IDLE;
            ones = 0;
          end
        end
      endcase
    end
  end

  // the phy lets go of the line once its last bit is out
  always @(negedge mdio_oe) driving = 1'b0;

  always @(negedge rst_n) begin
    drive_serial++;
    mdio_oe = 1'b0;
    mdio_out = 1'b1;
    driving = 1'b0;
  end

endmodule
