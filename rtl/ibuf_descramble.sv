module ibuf_descramble (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [1:0]  in_sync,
  input  logic [63:0] in_payload,
  input  logic        in_abort,
  output logic        out_valid,
  output logic [1:0]  out_sync,
  output logic [63:0] out_payload,
  output logic        out_abort
);

  logic [57:0] history;
  logic [121:0] stream;
  logic [63:0] plain;

  // stream bit 58 + i is payload bit i, and stream bit i came 58 bits before it
  assign stream = {in_payload, history};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      plain[i] = stream[58 + i] ^ stream[19 + i] ^ stream[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      history <= '0;
      out_valid <= 1'b0;
      out_sync <= 2'b00;
      out_abort <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_abort <= in_abort;
      if (in_valid) begin
        history <= in_payload[63:6];
        out_sync <= in_sync;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_payload <= plain;
    end
  end

endmodule
