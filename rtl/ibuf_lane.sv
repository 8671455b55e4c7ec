module ibuf_lane (
  input  logic        rxclk,
  input  logic        rx_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic [65:0] rx_data,
  input  logic        rx_valid,
  input  logic [15:0] marker_spacing,
  output logic        blk_valid,
  output logic [65:0] blk_data,
  output logic        blk_marker,
  output logic [1:0]  blk_marker_lane,
  input  logic        blk_ready,
  output logic [6:0]  lane_level,
  output logic        lane_locked,
  output logic        lane_in_reset,
  output logic        lane_overflow,
  input  logic        lane_overflow_clear
);

  logic [6:0]   write_gray;
  logic [6:0]   read_gray;
  logic [127:0] header_array;
  logic         store_write_enable;
  logic [5:0]   store_write_address;
  logic [63:0]  store_write_data;
  logic         store_read_enable;
  logic [5:0]   store_read_address;
  logic [63:0]  store_read_data;
  logic         overflow;
  logic         clear_request;
  logic         clear_ack;
  logic         clear_ack_synced;
  logic         clear_pending;
  logic         clear_start;
  logic         lane_active_synced;
  logic         overflow_synced;

  ibuf_lane_write u_write (
    .clk                    (rxclk),
    .rst                    (rx_rst),
    .rx_data                (rx_data),
    .rx_valid               (rx_valid),
    .read_gray              (read_gray),
    .overflow_clear_request (clear_request),
    .overflow_clear_ack     (clear_ack),
    .write_gray             (write_gray),
    .overflow               (overflow),
    .header_array           (header_array),
    .store_write_enable     (store_write_enable),
    .store_write_address    (store_write_address),
    .store_write_data       (store_write_data)
  );

  ibuf_lane_store u_store (
    .read_clk      (core_clk),
    .scan_en       (scan_en),
    .read_enable   (store_read_enable),
    .read_address  (store_read_address),
    .read_data     (store_read_data),
    .write_clk     (rxclk),
    .write_enable  (store_write_enable),
    .write_address (store_write_address),
    .write_data    (store_write_data)
  );

  ibuf_lane_read u_read (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .lane_in_reset      (lane_in_reset),
    .marker_spacing     (marker_spacing),
    .write_gray         (write_gray),
    .header_array       (header_array),
    .store_read_enable  (store_read_enable),
    .store_read_address (store_read_address),
    .store_read_data    (store_read_data),
    .read_gray          (read_gray),
    .blk_valid          (blk_valid),
    .blk_data           (blk_data),
    .blk_marker         (blk_marker),
    .blk_marker_lane    (blk_marker_lane),
    .blk_ready          (blk_ready),
    .lane_locked        (lane_locked),
    .lane_level         (lane_level)
  );

  // lane reset status into core_clk
  ibuf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_reset_status_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .data_in  (~rx_rst),
    .data_out (lane_active_synced)
  );

  assign lane_in_reset = ~lane_active_synced;

  // overflow status and its clear handshake
  ibuf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_overflow_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .data_in  (overflow),
    .data_out (overflow_synced)
  );

  // the sticky flop keeps whatever it held when rxclk stopped in reset, so it is not shown until the lane is out
  assign lane_overflow = overflow_synced & ~lane_in_reset;

  ibuf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_clear_ack_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .data_in  (clear_ack),
    .data_out (clear_ack_synced)
  );

  // a new request waits until the previous acknowledge has fallen
  assign clear_start = (lane_overflow_clear | clear_pending) & ~clear_request & ~clear_ack_synced;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clear_request <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      clear_request <= clear_start | (clear_request & ~clear_ack_synced);
      clear_pending <= (lane_overflow_clear | clear_pending) & ~clear_start;
    end
  end

endmodule
