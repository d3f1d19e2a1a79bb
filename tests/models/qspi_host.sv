`timescale 1ns / 1ps

module qspi_host #(
  parameter real SCLK_PERIOD_NS = 40.0,
  parameter int DUMMY_CYCLES = 22,
  parameter real CS_SETUP_NS = 10.0,
  // hold of CS_N after the last rising SCLK edge when raised early
  parameter real CS_HOLD_NS = 10.0,
  parameter real CS_HIGH_NS = 40.0
) (
  output logic      sclk,
  output logic      cs_n,
  inout  wire [3:0] io
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ = 8'h0B;

  logic [3:0] io_out;
  logic [3:0] io_oe;

  assign io[0] = io_oe[0] ? io_out[0] : 1'bz;
  assign io[1] = io_oe[1] ? io_out[1] : 1'bz;
  assign io[2] = io_oe[2] ? io_out[2] : 1'bz;
  assign io[3] = io_oe[3] ? io_out[3] : 1'bz;

  // raise CS_N CS_HOLD_NS after the last rising edge instead of after the falling edge
  bit early_cs = 1'b1;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    io_out = '0;
    io_oe = '0;
  end

  // one clock: data set while SCLK is low, sampled by the target on the rising edge
  task automatic clock_out(logic [3:0] value, logic [3:0] enable);
    io_out = value;
    io_oe = enable;
    #(SCLK_PERIOD_NS / 2);
    sclk = 1'b1;
    #(SCLK_PERIOD_NS / 2);
    sclk = 1'b0;
  endtask

  // one clock with the lines released; the value is taken on the rising edge
  task automatic clock_in(output logic [3:0] value);
    io_oe = '0;
    #(SCLK_PERIOD_NS / 2);
    value = io;
    sclk = 1'b1;
    #(SCLK_PERIOD_NS / 2);
    sclk = 1'b0;
  endtask

  task automatic select();
    cs_n = 1'b0;
    #(CS_SETUP_NS);
  endtask

  task automatic deselect();
    io_oe = '0;
    cs_n = 1'b1;
    sclk = 1'b0;
    #(CS_HIGH_NS);
  endtask

  task automatic send_command(logic [7:0] command);
    for (int i = 7; i >= 0; i--) clock_out({3'b000, command[i]}, 4'b0001);
  endtask

  task automatic send_word(logic [31:0] value, bit last_edge_early = 0);
    for (int i = 7; i >= 0; i--) begin
      if (last_edge_early && i == 0) begin
        io_out = value[4*i +: 4];
        io_oe = 4'hf;
        #(SCLK_PERIOD_NS / 2);
        sclk = 1'b1;
        #(CS_HOLD_NS);
      end else begin
        clock_out(value[4*i +: 4], 4'hf);
      end
    end
  endtask

  task automatic write_words(logic [31:0] addr, logic [31:0] data []);
    select();
    send_command(CMD_WRITE);
    send_word(addr);
    foreach (data[i]) send_word(data[i], early_cs && i == data.size() - 1);
    deselect();
  endtask

  task automatic write_word(logic [31:0] addr, logic [31:0] value);
    logic [31:0] data [];
    data = new[1];
    data[0] = value;
    write_words(addr, data);
  endtask

  task automatic read_word(logic [31:0] addr, output logic [31:0] data, output logic [7:0] status);
    logic [3:0] nibble;
    select();
    send_command(CMD_READ);
    send_word(addr);
    repeat (DUMMY_CYCLES) clock_in(nibble);
    for (int i = 1; i >= 0; i--) begin
      clock_in(nibble);
      status[4*i +: 4] = nibble;
    end
    for (int i = 7; i >= 0; i--) begin
      if (early_cs && i == 0) begin
        io_oe = '0;
        #(SCLK_PERIOD_NS / 2);
        data[4*i +: 4] = io;
        sclk = 1'b1;
        #(CS_HOLD_NS);
      end else begin
        clock_in(nibble);
        data[4*i +: 4] = nibble;
      end
    end
    deselect();
  endtask

  // a read given up after dummy_clocks of its dummy cycles
  task automatic read_abort(logic [31:0] addr, int dummy_clocks);
    logic [3:0] nibble;
    select();
    send_command(CMD_READ);
    send_word(addr);
    repeat (dummy_clocks) clock_in(nibble);
    deselect();
  endtask

endmodule
