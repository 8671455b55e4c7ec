module ibuf_deskew (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   blk_valid,
  input  logic [263:0] blk_data,
  input  logic [3:0]   blk_marker,
  input  logic [7:0]   blk_marker_lane,
  output logic [3:0]   blk_ready,
  input  logic [3:0]   lane_locked,
  input  logic [27:0]  lane_level,
  input  logic [15:0]  marker_spacing,
  output logic         valid,
  output logic [1:0]   sync,
  output logic [63:0]  payload,
  output logic         aligned,
  output logic         skew_error,
  output logic         abort
);

  // 36 blocks behind the held marker, plus the marker itself
  localparam logic [6:0] SKEW_LEVEL = 7'd38;

  localparam logic [1:0] DRAIN = 2'd0;
  localparam logic [1:0] HUNT = 2'd1;
  localparam logic [1:0] ALIGNED = 2'd2;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [1:0]  marker_lane [4];
  logic [1:0]  assigned_lane [4];
  logic [3:0]  order [4];
  logic [3:0]  order_next [4];
  logic [3:0]  current;
  logic [3:0]  current_next;
  logic [1:0]  turn;
  logic [1:0]  turn_next;
  logic        all_locked;
  logic [3:0]  held;
  logic [3:0]  too_deep;
  logic [3:0]  seen;
  logic        all_held;
  logic        distinct;
  logic        skew_found;
  logic [3:0]  same_lane;
  logic        all_held_q;
  logic        distinct_q;
  logic        skew_found_q;
  logic        group_ok_q;
  logic [3:0]  order_q [4];
  logic [1:0]  marker_lane_q [4];
  logic        settled;
  logic        current_valid;
  logic        current_marker;
  logic [15:0] row;
  logic [15:0] row_next;
  logic        row_start;
  logic        due;
  logic        out_of_turn;
  logic        group_ok;
  logic        send;
  logic        lost;
  logic [65:0] current_block;
  logic        realign;
  logic        order_clock;
  logic        payload_clock;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      marker_lane[l] = blk_marker_lane[2*l +: 2];
    end
  end

  // hunt for one marker on every lane
  assign all_locked = &lane_locked;
  assign held = blk_valid & blk_marker;
  assign all_held = &held;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      too_deep[l] = held[l] && (lane_level[7*l +: 7] >= SKEW_LEVEL);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < 4; l++) begin
        order_next[k][l] = (marker_lane[l] == 2'(k));
      end
      seen[k] = |order_next[k];
    end
  end

  assign distinct = &seen;
  assign skew_found = !all_held && (|too_deep);

  // aligned reading in lane order
  for (genvar l = 0; l < 4; l++) begin : g_same
    assign same_lane[l] = (marker_lane[l] == assigned_lane[l]);
  end

  assign current_valid = |(blk_valid & current);
  assign current_marker = |(blk_marker & current);

  // a marker where none is due, or any other block where one is due
  assign out_of_turn = current_marker ? ((turn != 2'd0) || !due) : due;
  assign group_ok = all_held && (&same_lane);

  // the checks over all four lanes are taken from the cycle before, because a held lane does not move
  always_ff @(posedge clk) begin
    if (rst) begin
      all_held_q <= 1'b0;
      distinct_q <= 1'b0;
      skew_found_q <= 1'b0;
      group_ok_q <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        order_q[k] <= 4'(1 << k);
        marker_lane_q[k] <= 2'(k);
      end
    end else begin
      all_held_q <= all_held && (blk_ready == 4'b0000);
      distinct_q <= distinct;
      skew_found_q <= skew_found;
      group_ok_q <= group_ok;
      order_q <= order_next;
      marker_lane_q <= marker_lane;
    end
  end

  assign settled = all_held && all_held_q;

  always_comb begin
    current_block = '0;
    for (int l = 0; l < 4; l++) begin
      current_block = current_block | (blk_data[66*l +: 66] & {66{current[l]}});
    end
  end

  always_comb begin
    state_next = state;
    blk_ready = 4'b0000;
    send = 1'b0;
    lost = 1'b0;
    row_start = 1'b0;
    turn_next = turn;
    current_next = current;
    case (state)
      DRAIN: begin
        blk_ready = blk_valid;
        if (all_locked) begin
          state_next = HUNT;
        end
      end
      HUNT: begin
        if (!all_locked) begin
          state_next = DRAIN;
          blk_ready = blk_valid;
        end else if (settled) begin
          blk_ready = 4'b1111;
          if (distinct_q) begin
            state_next = ALIGNED;
            row_start = 1'b1;
            turn_next = 2'd0;
            current_next = order_q[0];
          end
        end else if (all_held) begin
          blk_ready = 4'b0000;
        end else if (skew_found_q) begin
          blk_ready = blk_valid;
        end else begin
          blk_ready = blk_valid & ~blk_marker;
        end
      end
      default: begin
        if (!all_locked) begin
          state_next = DRAIN;
          lost = 1'b1;
        end else if (current_valid && out_of_turn) begin
          state_next = HUNT;
          lost = 1'b1;
        end else if (current_valid && current_marker) begin
          if (settled) begin
            if (group_ok_q) begin
              blk_ready = 4'b1111;
              row_start = 1'b1;
            end else begin
              state_next = HUNT;
              lost = 1'b1;
            end
          end else if ((&blk_valid) && !all_held) begin
            // a lane without its marker in the group would hold the port for good, so alignment is dropped
            state_next = HUNT;
            lost = 1'b1;
          end
        end else if (current_valid) begin
          blk_ready = current;
          send = 1'b1;
          turn_next = turn + 2'd1;
          current_next = order[turn + 2'd1];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= DRAIN;
      turn <= 2'd0;
      current <= 4'b0001;
    end else begin
      state <= state_next;
      turn <= turn_next;
      current <= current_next;
    end
  end

  // Rows since the last marker row. The compare is registered from the next count, since it would otherwise lie
  // on the path from the lanes' flags to their ready.
  always_comb begin
    if (row_start) begin
      row_next = 16'd1;
    end else if (send && (turn == 2'd3)) begin
      row_next = row + 16'd1;
    end else begin
      row_next = row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row <= '0;
      due <= 1'b0;
    end else begin
      row <= row_next;
      due <= (row_next >= marker_spacing);
    end
  end

  // lane order, taken once for each alignment
  assign realign = (state == HUNT) && all_locked && settled && distinct_q;

  ibuf_clock_gate u_gate_order (
    .clk       (clk),
    .enable    (rst | realign),
    .scan_en   (scan_en),
    .gated_clk (order_clock)
  );

  always_ff @(posedge order_clock) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        order[k] <= 4'(1 << k);
        assigned_lane[k] <= 2'(k);
      end
    end else begin
      order <= order_q;
      assigned_lane <= marker_lane_q;
    end
  end

  // outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      aligned <= 1'b0;
      skew_error <= 1'b0;
      abort <= 1'b0;
      sync <= 2'b00;
    end else begin
      valid <= send;
      aligned <= (state_next == ALIGNED);
      skew_error <= (state == HUNT) && all_locked && !all_held && skew_found_q;
      abort <= lost;
      sync <= current_block[1:0];
    end
  end

  ibuf_clock_gate u_gate_payload (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    payload <= current_block[65:2];
  end

endmodule
