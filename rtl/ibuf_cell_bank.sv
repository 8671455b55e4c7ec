module ibuf_cell_bank (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         write_enable,
  input  logic [7:0]   write_index,
  input  logic [511:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_index,

  output logic         read_valid,
  output logic [511:0] read_data
);

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_index;
  logic [511:0] macro_data;
  logic         read_capture;
  logic [511:0] macro_read_data;
  logic         write_clock;
  logic         macro_clock;
  logic         read_clock;

  // bank channel address and write data
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_enable <= write_enable | read_enable;
      macro_write <= write_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_enable) begin
      macro_index <= write_index;
    end else if (read_enable) begin
      macro_index <= read_index;
    end
  end

  ibuf_clock_gate u_gate_write (
    .clk       (core_clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    macro_data <= write_data;
  end

  // Both macros are clocked only in cycles where they are enabled, to save their clock pin power. The gate takes the
  // same registered enable that the macros sample.
  ibuf_clock_gate u_gate_macro (
    .clk       (core_clk),
    .enable    (macro_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clock)
  );

  fakeram7_256x256 u_low (
    .clk     (macro_clock),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_index),
    .wd_in   (macro_data[255:0]),
    .rd_out  (macro_read_data[255:0])
  );

  fakeram7_256x256 u_high (
    .clk     (macro_clock),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_index),
    .wd_in   (macro_data[511:256]),
    .rd_out  (macro_read_data[511:256])
  );

  // read data register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_capture <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_capture <= macro_enable & ~macro_write;
      read_valid <= read_capture;
    end
  end

  ibuf_clock_gate u_gate_read (
    .clk       (core_clk),
    .enable    (read_capture),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_read_data;
  end

  // the write side never picks the bank that is being read
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(write_enable & read_enable));

endmodule
