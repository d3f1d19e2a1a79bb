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

  input  logic [NCORE-1:0] core_reset
);

  logic [NSEMAPHORE-1:0]      taken;
  logic [NSEMAPHORE-1:0][2:0] owner;
  logic [NMAILBOX-1:0][31:0]  message;

  // semaphores at 0x000 + 4n, mailboxes at 0x100 + 4n
  logic       at_semaphore, at_mailbox;
  logic [4:0] semaphore_index;
  logic [2:0] mailbox_index;

  assign semaphore_index = req.offset[6:2];
  assign mailbox_index   = req.offset[4:2];
  assign at_semaphore    = (req.offset[15:7] == 9'd0) && (int'(semaphore_index) < NSEMAPHORE);
  assign at_mailbox      = (req.offset[15:5] == 11'h008) && (int'(mailbox_index) < NMAILBOX);

  always_comb begin
    rdata = '0;
    error = 1'b0;
    if (at_semaphore)    rdata = {31'h0, !taken[semaphore_index]};
    else if (at_mailbox) rdata = message[mailbox_index];
    else                 error = 1'b1;
  end

  // a core reset releases what that core holds, so a reset core cannot
  // leave a semaphore taken for good
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      taken <= '0;
      owner <= '0;
    end else begin
      for (int n = 0; n < NSEMAPHORE; n++) begin
        if (taken[n] && int'(owner[n]) < NCORE && core_reset[owner[n]]) taken[n] <= 1'b0;
      end

      if (access && at_semaphore) begin
        if (!req.write && !taken[semaphore_index]) begin
          taken[semaphore_index] <= 1'b1;
          owner[semaphore_index] <= master;
        end
        if (req.write && taken[semaphore_index] && owner[semaphore_index] == master)
          taken[semaphore_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      message <= '0;
    end else if (access && at_mailbox && req.write) begin
      message[mailbox_index] <= merge_bytes(message[mailbox_index], req.wdata, req.be);
    end
  end

endmodule
