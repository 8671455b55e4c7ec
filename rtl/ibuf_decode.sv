module ibuf_decode (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  in_sync,
  input  logic [63:0] in_payload,
  input  logic        in_abort,
  output logic        word_valid,
  output logic [63:0] data,
  output logic [3:0]  nbytes,
  output logic        sof,
  output logic        eof,
  output logic        err
);

  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;
  localparam logic [7:0] TYPE_START = 8'h78;

  logic [7:0]  block_type;
  logic        is_data;
  logic        is_control;
  logic        is_start;
  logic        is_terminate;
  logic [2:0]  terminate_bytes;
  logic [63:0] terminate_data;
  logic        in_frame;
  logic        start_pending;
  logic        emit_data;
  logic        emit_end;
  logic        emit_error;
  logic        data_clock;

  assign block_type = in_payload[7:0];
  assign is_data = (in_sync == SYNC_DATA);
  assign is_control = (in_sync == SYNC_CONTROL);
  assign is_start = is_control && (block_type == TYPE_START);

  // terminate type to byte count
  always_comb begin
    is_terminate = is_control;
    terminate_bytes = 3'd0;
    case (block_type)
      8'h87: terminate_bytes = 3'd0;
      8'h99: terminate_bytes = 3'd1;
      8'haa: terminate_bytes = 3'd2;
      8'hb4: terminate_bytes = 3'd3;
      8'hcc: terminate_bytes = 3'd4;
      8'hd2: terminate_bytes = 3'd5;
      8'he1: terminate_bytes = 3'd6;
      8'hff: terminate_bytes = 3'd7;
      default: is_terminate = 1'b0;
    endcase
  end

  // bytes past the end are zero, which the frame check relies on
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (j < 7 && 3'(j) < terminate_bytes) begin
        terminate_data[8*j +: 8] = in_payload[8*(j+1) +: 8];
      end else begin
        terminate_data[8*j +: 8] = 8'h00;
      end
    end
  end

  // every block other than data or terminate ends an open frame with error
  assign emit_data = in_valid && in_frame && is_data;
  assign emit_end = in_valid && in_frame && is_terminate;
  assign emit_error = in_frame && ((in_valid && !is_data && !is_terminate) || in_abort);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      start_pending <= 1'b0;
      word_valid <= 1'b0;
      nbytes <= 4'd0;
      sof <= 1'b0;
      eof <= 1'b0;
      err <= 1'b0;
    end else begin
      word_valid <= emit_data | emit_end | emit_error;
      sof <= start_pending;
      eof <= emit_end | emit_error;
      err <= emit_error;
      if (emit_data) begin
        nbytes <= 4'd8;
      end else if (emit_end && !emit_error) begin
        nbytes <= {1'b0, terminate_bytes};
      end else begin
        nbytes <= 4'd0;
      end
      if (in_abort) begin
        in_frame <= 1'b0;
        start_pending <= 1'b0;
      end else if (in_valid && is_start) begin
        in_frame <= 1'b1;
        start_pending <= 1'b1;
      end else if (emit_data) begin
        start_pending <= 1'b0;
      end else if (emit_end | emit_error) begin
        in_frame <= 1'b0;
        start_pending <= 1'b0;
      end
    end
  end

  ibuf_clock_gate u_gate_data (
    .clk       (clk),
    .enable    (emit_data | emit_end | emit_error),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (emit_data) begin
      data <= in_payload;
    end else begin
      data <= emit_error ? 64'd0 : terminate_data;
    end
  end

endmodule
