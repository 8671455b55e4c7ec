module ibuf_lane_write (
  input  logic         clk,
  input  logic         rst,
  input  logic [65:0]  rx_data,
  input  logic         rx_valid,
  input  logic [6:0]   read_gray,
  input  logic         overflow_clear_request,
  output logic         overflow_clear_ack,
  output logic [6:0]   write_gray,
  output logic         overflow,
  output logic [127:0] header_array,
  output logic         store_write_enable,
  output logic [5:0]   store_write_address,
  output logic [63:0]  store_write_data
);

  logic [65:0] rx_data_q;
  logic        rx_valid_q;
  logic [6:0]  write_binary;
  logic [6:0]  write_binary_next;
  logic [6:0]  read_gray_synced;
  logic [6:0]  read_binary;
  logic        store_full;
  logic        clear_synced;
  logic [1:0]  header [64];

  // input capture
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_data_q <= rx_data;
  end

  // read pointer from the core
  ibuf_sync #(
    .WIDTH  (7),
    .STAGES (3)
  ) u_read_gray_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_binary[i] = ^(read_gray_synced >> i);
    end
  end

  // store write
  assign store_full = (write_binary[6] != read_binary[6]) && (write_binary[5:0] == read_binary[5:0]);
  assign store_write_enable = rx_valid_q & ~store_full;
  assign store_write_address = write_binary[5:0];
  assign store_write_data = rx_data_q[65:2];
  assign write_binary_next = write_binary + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (store_write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // sync header array
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 64; i++) begin
        header[i] <= 2'b00;
      end
    end else if (store_write_enable) begin
      header[write_binary[5:0]] <= rx_data_q[1:0];
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      header_array[2*i +: 2] = header[i];
    end
  end

  // sticky overflow
  ibuf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_clear_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (overflow_clear_request),
    .data_out (clear_synced)
  );

  assign overflow_clear_ack = clear_synced;

  // a block dropped in the same cycle as a clear sets the flag again
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else if (rx_valid_q & store_full) begin
      overflow <= 1'b1;
    end else if (clear_synced) begin
      overflow <= 1'b0;
    end
  end

endmodule
