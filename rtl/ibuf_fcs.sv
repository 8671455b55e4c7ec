module ibuf_fcs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [63:0] data,
  input  logic [3:0]  nbytes,
  input  logic        sof,
  input  logic        eof,
  output logic        fcs_valid,
  output logic        fcs_good
);

  localparam logic [31:0] POLYNOMIAL = 32'hedb88320;
  localparam logic [31:0] INITIAL = 32'hffffffff;

  // residue of a good frame after its end word, which carries zero bytes past nbytes
  localparam logic [31:0] RESIDUE [9] = '{
    32'h842a3990,
    32'h94784e13,
    32'h1c759789,
    32'h19f6eb51,
    32'h9add2096,
    32'h62932081,
    32'h4e3d5e5c,
    32'h39dd08e2,
    32'hdebb20e3
  };

  function automatic logic [31:0] advance(input logic [31:0] state, input logic [63:0] bits);
    logic [31:0] value;
    value = state;
    for (int i = 0; i < 64; i++) begin
      value = (value >> 1) ^ (POLYNOMIAL & {32{value[0] ^ bits[i]}});
    end
    return value;
  endfunction

  // row j of each matrix lists the inputs whose parity gives bit j, so every bit is one balanced tree
  function automatic logic [32*32-1:0] state_masks();
    logic [32*32-1:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int i = 0; i < 32; i++) begin
      column = advance(32'd1 << i, 64'd0);
      for (int j = 0; j < 32; j++) begin
        masks[32*j + i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [32*64-1:0] data_masks();
    logic [32*64-1:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int i = 0; i < 64; i++) begin
      column = advance(32'd0, 64'd1 << i);
      for (int j = 0; j < 32; j++) begin
        masks[64*j + i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [32*32-1:0] STATE_MASKS = state_masks();
  localparam logic [32*64-1:0] DATA_MASKS = data_masks();
  localparam logic [31:0] FIRST_TERM = advance(INITIAL, 64'd0);

  logic        word_q;
  logic        sof_q;
  logic        eof_q;
  logic [3:0]  nbytes_q;
  logic [31:0] data_term;
  logic [31:0] crc;
  logic [31:0] data_next;
  logic [31:0] state_term;
  logic        end_q;
  logic [3:0]  end_nbytes;
  logic        word_clock;
  logic        crc_clock;

  // data term of the word
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      data_next[j] = ^(data & DATA_MASKS[64*j +: 64]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_q <= 1'b0;
    end else begin
      word_q <= word_valid;
    end
  end

  ibuf_clock_gate u_gate_word (
    .clk       (clk),
    .enable    (rst | word_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (rst) begin
      sof_q <= 1'b0;
      eof_q <= 1'b0;
      nbytes_q <= 4'd0;
      data_term <= '0;
    end else begin
      sof_q <= sof;
      eof_q <= eof;
      nbytes_q <= nbytes;
      data_term <= data_next;
    end
  end

  // state term and update
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      state_term[j] = ^(crc & STATE_MASKS[32*j +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_q <= 1'b0;
    end else begin
      end_q <= word_q & eof_q;
    end
  end

  ibuf_clock_gate u_gate_crc (
    .clk       (clk),
    .enable    (rst | word_q),
    .scan_en   (scan_en),
    .gated_clk (crc_clock)
  );

  always_ff @(posedge crc_clock) begin
    if (rst) begin
      crc <= INITIAL;
      end_nbytes <= 4'd0;
    end else begin
      crc <= data_term ^ (sof_q ? FIRST_TERM : state_term);
      end_nbytes <= nbytes_q;
    end
  end

  // verdict
  always_ff @(posedge clk) begin
    if (rst) begin
      fcs_valid <= 1'b0;
      fcs_good <= 1'b0;
    end else begin
      fcs_valid <= end_q;
      fcs_good <= (crc == RESIDUE[end_nbytes[3] ? 4'd8 : {1'b0, end_nbytes[2:0]}]);
    end
  end

endmodule
