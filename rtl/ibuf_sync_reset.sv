module ibuf_sync_reset (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out
);

  logic rst_async_n;
  logic [1:0] stage;

  // test_mode holds the reset off so that a shift never clears a chain
  assign rst_async_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_out = ~stage[1] & ~test_mode;

endmodule
