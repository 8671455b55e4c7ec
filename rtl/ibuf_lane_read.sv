module ibuf_lane_read (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         lane_in_reset,
  input  logic [15:0]  marker_spacing,
  input  logic [6:0]   write_gray,
  input  logic [127:0] header_array,
  output logic         store_read_enable,
  output logic [5:0]   store_read_address,
  input  logic [63:0]  store_read_data,
  output logic [6:0]   read_gray,
  output logic         blk_valid,
  output logic [65:0]  blk_data,
  output logic         blk_marker,
  output logic [1:0]   blk_marker_lane,
  input  logic         blk_ready,
  output logic         lane_locked,
  output logic [6:0]   lane_level
);

  localparam int DEPTH = 3;
  localparam logic [15:0] MIN_SPACING = 16'd128;

  localparam logic [1:0] UNLOCKED = 2'd0;
  localparam logic [1:0] CANDIDATE = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  logic        flush;
  logic [6:0]  write_gray_synced;
  logic [6:0]  write_binary_raw;
  logic [6:0]  write_binary;
  logic [6:0]  issue_pointer;
  logic [6:0]  issue_pointer_next;
  logic [6:0]  pop_pointer;
  logic [1:0]  count;
  logic        fetch_valid;
  logic [1:0]  fetch_header;
  logic        issue;
  logic        pop;

  logic [65:0] fetch_block;
  logic [7:0]  byte_value [8];
  logic        inverse_ok;
  logic [3:0]  lane_match;
  logic        fetch_marker;
  logic [1:0]  fetch_marker_lane;

  logic [65:0] slot_data [DEPTH];
  logic        slot_marker [DEPTH];
  logic [1:0]  slot_marker_lane [DEPTH];
  logic [1:0]  count_after_pop;

  logic [15:0] spacing;
  logic [15:0] position;
  logic [1:0]  lock_state;
  logic [1:0]  lock_lane;
  logic [1:0]  miss_count;
  logic        expected;
  logic        exact;
  logic        lane_ok;
  logic        lock_clock;

  assign flush = lane_in_reset;

  // write pointer from the lane side
  ibuf_sync #(
    .WIDTH  (7),
    .STAGES (3)
  ) u_write_gray_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_binary_raw[i] = ^(write_gray_synced >> i);
    end
  end

  // the lane side may hold a stale pointer while its clock is stopped in reset
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      write_binary <= '0;
    end else begin
      write_binary <= write_binary_raw;
    end
  end

  // store read issue
  assign issue = (write_binary != issue_pointer) && ({1'b0, count} + {2'b00, fetch_valid} < 3'(DEPTH)) && !flush;
  assign issue_pointer_next = issue_pointer + 7'd1;
  assign store_read_enable = issue;
  assign store_read_address = issue_pointer[5:0];

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      issue_pointer <= '0;
      read_gray <= '0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
      if (issue) begin
        issue_pointer <= issue_pointer_next;
        read_gray <= issue_pointer_next ^ (issue_pointer_next >> 1);
      end
    end
  end

  // the header array is written in rxclk and read here only after the write pointer has passed it
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_header <= 2'b00;
    end else if (issue) begin
      fetch_header <= header_array[2*issue_pointer[5:0] +: 2];
    end
  end

  // marker detection
  assign fetch_block = {store_read_data, fetch_header};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      byte_value[k] = store_read_data[8*k +: 8];
    end
  end

  assign inverse_ok = ({byte_value[6], byte_value[5], byte_value[4]} == ~{byte_value[2], byte_value[1], byte_value[0]});
  assign lane_match[0] = {byte_value[2], byte_value[1], byte_value[0]} == 24'h477690;
  assign lane_match[1] = {byte_value[2], byte_value[1], byte_value[0]} == 24'he6c4f0;
  assign lane_match[2] = {byte_value[2], byte_value[1], byte_value[0]} == 24'h9b65c5;
  assign lane_match[3] = {byte_value[2], byte_value[1], byte_value[0]} == 24'h3d79a2;
  assign fetch_marker = (fetch_header == 2'b01) && inverse_ok && (lane_match != 4'b0000);
  assign fetch_marker_lane = {lane_match[3] | lane_match[2], lane_match[3] | lane_match[1]};

  // output queue, head in slot 0
  assign pop = blk_valid & blk_ready;
  assign count_after_pop = count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      count <= '0;
    end else begin
      count <= count_after_pop + {1'b0, fetch_valid};
    end
  end

  // one gated register per slot, since the slots move only at the lane rate
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic        fill;
    logic        shift;
    logic        slot_clock;
    logic [65:0] data;

    assign fill = fetch_valid && (count_after_pop == 2'(i));
    assign shift = pop && (i < DEPTH - 1);

    ibuf_clock_gate u_gate_slot (
      .clk       (clk),
      .enable    (fill || shift),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    // the last slot is never shifted into, so it only fills
    always_ff @(posedge slot_clock) begin
      if (fill || (i == DEPTH - 1)) begin
        data <= fetch_block;
      end else begin
        data <= slot_data[(i + 1) % DEPTH];
      end
    end

    assign slot_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        slot_marker[i] <= 1'b0;
        slot_marker_lane[i] <= 2'b00;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (fetch_valid && (count_after_pop == 2'(i))) begin
          slot_marker[i] <= fetch_marker;
          slot_marker_lane[i] <= fetch_marker_lane;
        end else if (pop && (i < DEPTH - 1)) begin
          slot_marker[i] <= slot_marker[(i + 1) % DEPTH];
          slot_marker_lane[i] <= slot_marker_lane[(i + 1) % DEPTH];
        end
      end
    end
  end

  assign blk_valid = (count != 2'd0);
  assign blk_data = slot_data[0];
  assign blk_marker = slot_marker[0];
  assign blk_marker_lane = slot_marker_lane[0];

  // blocks held, counted from the pop side
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      pop_pointer <= '0;
      lane_level <= '0;
    end else begin
      if (pop) begin
        pop_pointer <= pop_pointer + 7'd1;
      end
      lane_level <= write_binary - pop_pointer;
    end
  end

  // marker lock
  always_ff @(posedge clk) begin
    if (rst) begin
      spacing <= MIN_SPACING;
    end else if (marker_spacing < MIN_SPACING) begin
      spacing <= MIN_SPACING;
    end else begin
      spacing <= marker_spacing;
    end
  end

  // A locked lane whose count is already past a lowered spacing checks its next block. A searching lane locks
  // only on a marker exactly the spacing after its candidate, and one whose count has passed it searches again.
  assign expected = (position >= spacing);
  assign exact = (position == spacing);
  assign lane_ok = blk_marker && (blk_marker_lane == lock_lane);

  ibuf_clock_gate u_gate_lock (
    .clk       (clk),
    .enable    (rst | flush | pop),
    .scan_en   (scan_en),
    .gated_clk (lock_clock)
  );

  always_ff @(posedge lock_clock) begin
    if (rst | flush) begin
      lock_state <= UNLOCKED;
      lock_lane <= 2'd0;
      miss_count <= 2'd0;
      position <= 16'd0;
    end else begin
      case (lock_state)
        UNLOCKED: begin
          if (blk_marker) begin
            lock_state <= CANDIDATE;
            lock_lane <= blk_marker_lane;
            position <= 16'd1;
          end
        end
        CANDIDATE: begin
          if (exact && lane_ok) begin
            lock_state <= LOCKED;
            miss_count <= 2'd0;
            position <= 16'd1;
          end else if (blk_marker) begin
            lock_lane <= blk_marker_lane;
            position <= 16'd1;
          end else if (expected) begin
            lock_state <= UNLOCKED;
          end else begin
            position <= position + 16'd1;
          end
        end
        default: begin
          if (expected) begin
            position <= 16'd1;
            if (lane_ok) begin
              miss_count <= 2'd0;
            end else if (miss_count == 2'd3) begin
              lock_state <= UNLOCKED;
            end else begin
              miss_count <= miss_count + 2'd1;
            end
          end else begin
            position <= position + 16'd1;
          end
        end
      endcase
    end
  end

  assign lane_locked = (lock_state == LOCKED);

endmodule
