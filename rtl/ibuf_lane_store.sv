module ibuf_lane_store (
  input  logic        read_clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clock;

  // The read clock reaches the macro only in cycles that read, which saves its clock pin power in the other eight
  // of nine core cycles at line rate. The write side writes in nearly every lane cycle, so its clock stays as it is.
  ibuf_clock_gate u_gate_read (
    .clk       (read_clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
