module ibuf_link_ram (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  index,
  input  logic [19:0] write_entry,

  output logic        read_valid,
  output logic [19:0] read_entry
);

  logic        read_capture;
  logic [31:0] macro_read_data;
  logic        macro_clock;
  logic        read_clock;

  // The macro is clocked only in cycles where it is enabled, to save its clock pin power. Its enable comes straight
  // from the scheduler, so that a head read and the next one can follow two cycles apart, and the gate takes the
  // same signal.
  ibuf_clock_gate u_gate_macro (
    .clk       (core_clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clock)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (index),
    .wd_in   ({12'd0, write_entry}),
    .rd_out  (macro_read_data)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_capture <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_capture <= enable & ~write;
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
    read_entry <= macro_read_data[19:0];
  end

endmodule
