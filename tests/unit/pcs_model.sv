package pcs_model;

  typedef byte unsigned byte_queue [$];

  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;

  function automatic logic [31:0] crc32(byte_queue bytes);
    logic [31:0] crc;
    crc = 32'hffffffff;
    foreach (bytes[i]) begin
      for (int k = 0; k < 8; k++) begin
        crc = (crc >> 1) ^ (32'hedb88320 & {32{crc[0] ^ bytes[i][k]}});
      end
    end
    return ~crc;
  endfunction

  // frame of the given length including a good or bad frame check sequence
  function automatic byte_queue make_frame(int length, bit good, int seed);
    byte_queue frame;
    logic [31:0] fcs;
    int value;
    value = seed;
    for (int i = 0; i < length - 4; i++) begin
      value = value * 1103515245 + 12345;
      frame.push_back(byte'(value >> 16));
    end
    fcs = crc32(frame);
    if (!good) begin
      fcs = fcs ^ 32'h00010000;
    end
    for (int i = 0; i < 4; i++) begin
      frame.push_back(byte'(fcs >> (8 * i)));
    end
    return frame;
  endfunction

  function automatic logic [65:0] control_block(logic [7:0] block_type, logic [55:0] rest);
    return {rest, block_type, SYNC_CONTROL};
  endfunction

  function automatic logic [65:0] idle_block();
    return control_block(8'h1e, 56'd0);
  endfunction

  function automatic logic [65:0] start_block();
    return control_block(8'h78, 56'hd5555555555555);
  endfunction

  function automatic logic [65:0] marker_block(int lane);
    logic [23:0] m;
    case (lane)
      0: m = 24'h477690;
      1: m = 24'he6c4f0;
      2: m = 24'h9b65c5;
      default: m = 24'h3d79a2;
    endcase
    return {8'h5a, ~m, 8'ha5, m, SYNC_CONTROL};
  endfunction

  // start, data blocks and terminate of one frame
  function automatic void encode(byte_queue frame, ref logic [65:0] blocks [$]);
    logic [7:0] terminate_type [8] = '{8'h87, 8'h99, 8'haa, 8'hb4, 8'hcc, 8'hd2, 8'he1, 8'hff};
    logic [63:0] payload;
    int full;
    int rest;
    full = frame.size() / 8;
    rest = frame.size() % 8;
    blocks.push_back(start_block());
    for (int w = 0; w < full; w++) begin
      for (int j = 0; j < 8; j++) begin
        payload[8*j +: 8] = frame[8*w + j];
      end
      blocks.push_back({payload, SYNC_DATA});
    end
    payload = '0;
    payload[7:0] = terminate_type[rest];
    for (int j = 0; j < rest; j++) begin
      payload[8*(j+1) +: 8] = frame[8*full + j];
    end
    blocks.push_back({payload, SYNC_CONTROL});
  endfunction

  class scrambler;
    logic [57:0] history;

    function new();
      history = 58'h2aaaaaaaaaaaaaa;
    endfunction

    // transmit bit i becomes in_i ^ out_{i-39} ^ out_{i-58}
    function logic [65:0] scramble(logic [65:0] block);
      logic [63:0] out;
      logic [121:0] stream;
      stream = {64'd0, history};
      for (int i = 0; i < 64; i++) begin
        stream[58 + i] = block[2 + i] ^ stream[19 + i] ^ stream[i];
      end
      out = stream[121:58];
      history = out[63:6];
      return {out, block[1:0]};
    endfunction
  endclass

endpackage
