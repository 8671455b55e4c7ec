module ibuf_pause
  import ibuf_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic [NUM_PORTS*8-1:0] xoff_state,
  input  logic [NUM_PORTS*8-1:0] lossless_mask,
  input  logic [63:0]            pause_quanta_config,

  output logic [NUM_PORTS-1:0]   pause_req,
  output logic [63:0]            pause_quanta
);

  logic [NUM_PORTS-1:0] pause_next;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      pause_next[p] = |(xoff_state[8*p +: 8] & lossless_mask[8*p +: 8]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pause_req <= '0;
      pause_quanta <= {NUM_PORTS{16'hFFFF}};
    end else begin
      pause_req <= pause_next;
      pause_quanta <= pause_quanta_config;
    end
  end

endmodule
