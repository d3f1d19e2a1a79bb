package host_pkg;

  import ctrl_pkg::*;

  // dummy cycles of a READ at 25 MHz SCLK and 50 MHz clk_core. six masters
  // ahead of the bridge on five-cycle transfers use the whole window, and a
  // later answer is returned to a repeat of the READ
  localparam int DUMMY_CYCLES = 22;

  // register targets on the register bus, numbered as their blocks in the address map.
  // the host block holds the first five, ctrl_top the others
  localparam int TARGET_SYSCTL    = 0;
  localparam int TARGET_TIMER     = 1;
  localparam int TARGET_SEMAPHORE = 2;
  localparam int TARGET_CACHE     = 3;
  localparam int TARGET_MONITOR   = 4;
  localparam int TARGET_DIO       = 5;
  localparam int TARGET_MAC0      = 6;
  localparam int TARGET_MAC1      = 7;
  localparam int NLOCAL           = TARGET_MONITOR + 1;
  localparam int NTARGET          = TARGET_MAC1 + 1;
  localparam int NEXTERNAL        = NTARGET - NLOCAL;

  // word posted by the qspi target, qspi_sclk to clk_core
  typedef struct packed {
    logic        read;
    logic [2:0]  tag;
    logic [31:0] addr;
    logic [31:0] data;
  } qspi_word_t;

  // read answer of the bridge, clk_core to qspi_sclk
  typedef struct packed {
    logic [2:0]  tag;
    logic        error;
    logic        overflow;
    logic        write_error;
    logic [31:0] data;
  } qspi_answer_t;

  // access of the register bus to a local target
  typedef struct packed {
    logic        write;
    logic [15:2] offset;
    logic [31:0] wdata;
    logic [3:0]  be;
  } target_req_t;

  function automatic logic [2:0] to_gray3(input logic [2:0] b);
    return b ^ (b >> 1);
  endfunction

endpackage
