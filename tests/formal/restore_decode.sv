module restore_decode_equiv import bank_pkg::*; (
  input logic [63:0] data,
  input logic [7:0]  syndrome,
  input logic [7:0]  buffered
);

  // A dword is marked for its lowest byte k not yet stored again when its syndrome is the
  // mark of k, byte k holds the mask M of the stored bytes (M[k] clear, every bit below k
  // set), and every byte above k that M leaves out holds M.
  function automatic logic [7:0] rule(input logic [63:0] data, input logic [7:0] syndrome);
    logic [7:0] stored, mask, below;
    logic       match;
    stored = '0;
    for (int k = 0; k < 8; k++) begin
      mask  = data[8*k +: 8];
      below = 8'((9'd1 << k) - 9'd1);
      match = syndrome == RESTORE_MARKS[8*k +: 8] && !mask[k] && (mask & below) == below;
      for (int i = k + 1; i < 8; i++) match &= mask[i] || data[8*i +: 8] == mask;
      stored |= match ? mask : 8'h00;
    end
    return stored;
  endfunction

  // both decodes agree with the rule for every word, syndrome and buffered mask
  always_comb begin
    assert (restored_bytes(data, syndrome) == rule(data, syndrome));
    assert (restored_full(data, syndrome, buffered) == ((rule(data, syndrome) | buffered) == 8'hFF));
  end

endmodule
