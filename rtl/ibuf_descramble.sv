module ibuf_descramble (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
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
  logic        history_clock;
  logic        payload_clock;

  // stream bit 58 + i is payload bit i, and stream bit i came 58 bits before it
  assign stream = {in_payload, history};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      plain[i] = stream[58 + i] ^ stream[19 + i] ^ stream[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_abort <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_abort <= in_abort;
    end
  end

  ibuf_clock_gate u_gate_history (
    .clk       (clk),
    .enable    (rst | in_valid),
    .scan_en   (scan_en),
    .gated_clk (history_clock)
  );

  always_ff @(posedge history_clock) begin
    if (rst) begin
      history <= '0;
      out_sync <= 2'b00;
    end else begin
      history <= in_payload[63:6];
      out_sync <= in_sync;
    end
  end

  ibuf_clock_gate u_gate_payload (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    out_payload <= plain;
  end

endmodule
