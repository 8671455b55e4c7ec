module ibuf_classify #(
  parameter int NUM_CLASSES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [10:0] max_frame,
  input  logic [2:0]  default_class,
  input  logic [23:0] pcp_map,
  input  logic        word_valid,
  input  logic [63:0] data,
  input  logic [3:0]  nbytes,
  input  logic        sof,
  input  logic        eof,
  output logic [2:0]  frame_class,
  output logic        giant,
  output logic        runt
);

  localparam logic [2:0] TOP_CLASS = 3'(NUM_CLASSES - 1);
  localparam logic [10:0] LARGEST_FRAME = 11'd1536;

  logic [10:0] max_limit;
  logic [2:0]  default_limited;
  logic [2:0]  pcp;
  logic [2:0]  mapped;
  logic [2:0]  mapped_limited;
  logic        vlan_tagged;
  logic [1:0]  word_index;
  logic [1:0]  word_index_q;
  logic [3:0]  full_words;
  logic [3:0]  full_words_q;
  logic [12:0] remaining;
  logic [12:0] remaining_q;
  logic        word_clock;

  // configuration, registered once
  always_ff @(posedge clk) begin
    if (rst) begin
      max_limit <= 11'd1522;
      default_limited <= 3'd0;
    end else begin
      max_limit <= (max_frame > LARGEST_FRAME) ? LARGEST_FRAME : max_frame;
      default_limited <= (default_class > TOP_CLASS) ? TOP_CLASS : default_class;
    end
  end

  // vlan priority in bytes 12 to 14
  assign vlan_tagged = (data[39:32] == 8'h81) && (data[47:40] == 8'h00);
  assign pcp = data[55:53];
  assign mapped = pcp_map[3*pcp +: 3];
  assign mapped_limited = (mapped > TOP_CLASS) ? TOP_CLASS : mapped;
  assign word_index = sof ? 2'd0 : word_index_q;

  ibuf_clock_gate u_gate_word (
    .clk       (clk),
    .enable    (rst | word_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (rst) begin
      frame_class <= 3'd0;
      word_index_q <= 2'd0;
    end else begin
      word_index_q <= (word_index == 2'd2) ? 2'd2 : word_index + 2'd1;
      if (word_index == 2'd0) begin
        frame_class <= default_limited;
      end else if (word_index == 2'd1 && vlan_tagged) begin
        frame_class <= mapped_limited;
      end
    end
  end

  // length checks
  assign full_words = sof ? 4'd0 : full_words_q;
  assign remaining = (sof ? {2'b00, max_limit} : remaining_q) - {9'd0, nbytes};

  always_ff @(posedge clk) begin
    if (rst) begin
      giant <= 1'b0;
      runt <= 1'b0;
    end else begin
      giant <= word_valid && remaining[12];
      runt <= word_valid && eof && (full_words < 4'd8);
    end
  end

  always_ff @(posedge word_clock) begin
    if (rst) begin
      full_words_q <= 4'd0;
      remaining_q <= '0;
    end else begin
      full_words_q <= full_words[3] ? 4'd8 : full_words + 4'd1;
      remaining_q <= remaining;
    end
  end

endmodule
