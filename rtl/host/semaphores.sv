module semaphores
  import ctrl_pkg::*;
  import host_pkg::*;
#(
  parameter int NSEMAPHORE = 32,
  parameter int NMAILBOX   = 8
) (
  input  logic             clk_core,
  input  logic             rst_core,

  input  logic             access,
  input  target_req_t      req,
  input  logic [2:0]       master,
  output logic [31:0]      rdata,
  output logic             error,

  input  logic [NCORE-1:0] core_reset,
  output logic             host_interrupt
);

  localparam int EW = 6;

  logic [NSEMAPHORE-1:0] taken;
  logic [31:0]           message [NMAILBOX];
  logic [31:0]           message_read;

  // semaphores at 0x000 + 4n, mailboxes at 0x100 + 4n
  logic       at_semaphore, at_mailbox;
  logic [4:0] semaphore_index;
  logic [2:0] mailbox_index;

  assign semaphore_index = req.offset[6:2];
  assign mailbox_index   = req.offset[4:2];
  assign at_semaphore    = (req.offset[15:7] == 9'd0) && (int'(semaphore_index) < NSEMAPHORE);
  assign at_mailbox      = (req.offset[15:5] == 11'h008) && (int'(mailbox_index) < NMAILBOX);

  // a reset of core c releases every semaphore it holds. each core has an
  // epoch, a six-bit lfsr of period 63, that steps at the end of a reset
  // cycle if the core took a semaphore since the last step. a semaphore
  // keeps the epoch of its taking and is held while its owner's epoch has
  // not moved on. a walk over the semaphores clears stale ones in cycles
  // without a semaphore access. each step needs a write of CORE_RESET, which
  // is such a cycle, so the walk reaches every stale semaphore within 32
  // steps, before its epoch can come round again
  logic [2:0]             owner       [NSEMAPHORE];
  logic [EW-1:0]          taken_epoch [NSEMAPHORE];
  logic [NCORE-1:0][EW-1:0] epoch;
  logic [NCORE-1:0]       dirty, step;

  logic          semaphore_access, held, stale, take, give_back;
  logic [4:0]    walk, look;
  logic [2:0]    look_owner;
  logic [EW-1:0] look_epoch, owner_epoch, master_epoch;
  logic          master_step;

  function automatic logic [EW-1:0] next_epoch(input logic [EW-1:0] e);
    return {e[EW-2:0], e[EW-1] ^ e[EW-2]};
  endfunction

  assign semaphore_access = access && at_semaphore;
  assign look             = semaphore_access ? semaphore_index : walk;
  assign look_owner       = owner[look];
  assign look_epoch       = taken_epoch[look];

  always_comb begin
    owner_epoch  = '0;
    master_epoch = '0;
    master_step  = 1'b0;
    for (int c = 0; c < NCORE; c++) begin
      if (look_owner == 3'(c)) owner_epoch = epoch[c];
      if (master == 3'(c)) begin
        master_epoch = epoch[c];
        master_step  = step[c];
      end
    end
  end

  assign held      = taken[look] && (int'(look_owner) >= NCORE || look_epoch == owner_epoch);
  assign stale     = !semaphore_access && taken[look] && !held;
  assign take      = semaphore_access && !req.write && !held;
  assign give_back = semaphore_access && req.write && held && look_owner == master;
  assign step      = core_reset & dirty;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      taken <= '0;
      walk  <= '0;
      epoch <= {NCORE{EW'(1)}};
      dirty <= '0;
    end else begin
      if (!semaphore_access) walk <= walk + 5'd1;

      for (int n = 0; n < NSEMAPHORE; n++) begin
        if (look == 5'(n)) begin
          if (take)                    taken[n] <= 1'b1;
          else if (give_back || stale) taken[n] <= 1'b0;
        end
      end

      for (int c = 0; c < NCORE; c++) begin
        if (step[c]) begin
          epoch[c] <= next_epoch(epoch[c]);
          dirty[c] <= 1'b0;
        end
        if (take && master == 3'(c)) dirty[c] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      owner[semaphore_index]       <= master;
      taken_epoch[semaphore_index] <= master_step ? next_epoch(master_epoch) : master_epoch;
    end
  end

  always_comb begin
    rdata = '0;
    error = 1'b0;
    if (at_semaphore)    rdata = {31'h0, !held};
    else if (at_mailbox) rdata = message_read;
    else                 error = 1'b1;
  end

  // mailboxes in lut ram, where a byte never written since reset reads as zero
  logic [3:0]  byte_written [NMAILBOX];
  logic [3:0]  be, message_written;
  logic [31:0] wdata, message_word;

  assign be              = req.be;
  assign wdata           = req.wdata;
  assign message_word    = message[mailbox_index];
  assign message_written = byte_written[mailbox_index];

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      if (access && at_mailbox && req.write && be[b]) message[mailbox_index][8*b +: 8] <= wdata[8*b +: 8];
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      for (int i = 0; i < NMAILBOX; i++) byte_written[i] <= '0;
    end else if (access && at_mailbox && req.write) begin
      byte_written[mailbox_index] <= byte_written[mailbox_index] | be;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) message_read[8*b +: 8] = message_word[8*b +: 8] & {8{message_written[b]}};
  end

  // the last mailbox drives the host interrupt. a flag per byte follows each write, so
  // the lut ram needs no second read port
  logic [3:0] last_nonzero;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      last_nonzero <= '0;
    end else if (access && at_mailbox && req.write && int'(mailbox_index) == NMAILBOX - 1) begin
      for (int b = 0; b < 4; b++) begin
        if (be[b]) last_nonzero[b] <= |wdata[8*b +: 8];
      end
    end
  end

  assign host_interrupt = |last_nonzero;

endmodule
