package eth_model_pkg;

  typedef byte unsigned bytes_t[$];

  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1522;
  localparam int MIN_GAP = 12;
  localparam int PREAMBLE_BYTES = 7;
  localparam byte unsigned PREAMBLE = 8'h55;
  localparam byte unsigned SFD = 8'hD5;

  // ethernet fcs, reflected polynomial, sent low byte first
  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bytes_t with_fcs(bytes_t data);
    bytes_t frame;
    logic [31:0] fcs;
    frame = data;
    fcs = crc32(data);
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
    return frame;
  endfunction

  function automatic bit fcs_good(bytes_t frame);
    bytes_t data;
    logic [31:0] fcs;
    if (frame.size() < 4) return 1'b0;
    data = frame[0 : frame.size() - 5];
    for (int i = 0; i < 4; i++) fcs[8*i +: 8] = frame[frame.size() - 4 + i];
    return crc32(data) == fcs;
  endfunction

  // frame contents, sized with the fcs, from a small generator of their own
  class frame_source;
    logic [31:0] state;

    function new(int seed);
      state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    // destination, source, length or type, then numbered payload
    function bytes_t data(int total, int number);
      bytes_t result;
      for (int i = 0; i < total - 4; i++) begin
        if (i < 6) result.push_back(i == 0 ? 8'h02 : 8'(next()));
        else if (i < 12) result.push_back(i == 6 ? 8'h06 : 8'(next()));
        else if (i == 12) result.push_back(8'(number >> 8));
        else if (i == 13) result.push_back(8'(number));
        else result.push_back(8'(next()));
      end
      return result;
    endfunction
  endclass

  function automatic string hex_of(bytes_t data, int first, int count);
    string text;
    text = "";
    for (int i = first; i < first + count && i < data.size(); i++)
      text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

endpackage
