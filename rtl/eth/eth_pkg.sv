package eth_pkg;

  localparam int RING_WORD_BITS   = 11;
  localparam int BUFFER_WORD_BITS = 10;

  // reflected crc-32, one byte, least significant bit first
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return value;
  endfunction

  // receive side to register side, counts wrap at eight
  typedef struct packed {
    logic [RING_WORD_BITS-1:0] tail;
    logic [2:0]                stored;
    logic [2:0]                full;
    logic [2:0]                crc;
    logic [2:0]                error;
    logic [2:0]                runt;
    logic [2:0]                oversize;
    logic [2:0]                cut;
  } rx_report_t;

  // register side to transmit side
  typedef struct packed {
    logic [2:0]                  number;
    logic [BUFFER_WORD_BITS-1:0] start;
    logic [10:0]                 length;
  } offer_t;

  // transmit side to register side
  typedef struct packed {
    logic [2:0] taken;
    logic [2:0] sent;
    logic [2:0] aborted;
  } tx_report_t;

endpackage
