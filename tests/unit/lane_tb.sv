`timescale 1ps/1ps

module tb;

  import pcs_model::*;

  localparam int SPACING = 128;
  localparam int ROWS = 5 * SPACING + 1;
  localparam int CORE_PERIOD = 709;

  logic        core_clk = 1'b0;
  logic [3:0]  rxclk = 4'b0000;
  logic        core_rst_n = 1'b0;
  logic [3:0]  lane_rst_n = 4'b0000;
  logic        core_rst;
  logic [3:0]  rx_rst;
  logic [65:0] rx_data [4];
  logic [3:0]  rx_valid = 4'b0000;

  logic [3:0]   blk_valid;
  logic [263:0] blk_data;
  logic [3:0]   blk_marker;
  logic [7:0]   blk_marker_lane;
  logic [3:0]   blk_ready;
  logic [27:0]  lane_level;
  logic [3:0]   lane_locked;
  logic [3:0]   lane_in_reset;
  logic [3:0]   lane_overflow;

  logic        deskew_valid;
  logic [1:0]  deskew_sync;
  logic [63:0] deskew_payload;
  logic        aligned;
  logic        skew_error;
  logic        deskew_abort;
  logic        plain_valid;
  logic [1:0]  plain_sync;
  logic [63:0] plain_payload;
  logic        plain_abort;

  // clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  for (genvar p = 0; p < 4; p++) begin : g_clock
    initial begin
      #(1000 * p + 300);
      forever #(3200 + p) rxclk[p] = ~rxclk[p];
    end
  end

  // resets as the top builds them
  ibuf_sync_reset u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out   (core_rst)
  );

  for (genvar p = 0; p < 4; p++) begin : g_lane
    ibuf_sync_reset u_rx_reset_sync (
      .clk       (rxclk[p]),
      .rst_in_n  (lane_rst_n[p] & core_rst_n),
      .test_mode (1'b0),
      .rst_out   (rx_rst[p])
    );

    ibuf_lane u_lane (
      .rxclk               (rxclk[p]),
      .rx_rst              (rx_rst[p]),
      .core_clk            (core_clk),
      .core_rst            (core_rst),
      .scan_en             (1'b0),
      .rx_data             (rx_data[p]),
      .rx_valid            (rx_valid[p]),
      .marker_spacing      (16'(SPACING)),
      .blk_valid           (blk_valid[p]),
      .blk_data            (blk_data[66*p +: 66]),
      .blk_marker          (blk_marker[p]),
      .blk_marker_lane     (blk_marker_lane[2*p +: 2]),
      .blk_ready           (blk_ready[p]),
      .lane_level          (lane_level[7*p +: 7]),
      .lane_locked         (lane_locked[p]),
      .lane_in_reset       (lane_in_reset[p]),
      .lane_overflow       (lane_overflow[p]),
      .lane_overflow_clear (1'b0)
    );
  end

  ibuf_deskew u_deskew (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (1'b0),
    .blk_valid       (blk_valid),
    .blk_data        (blk_data),
    .blk_marker      (blk_marker),
    .blk_marker_lane (blk_marker_lane),
    .blk_ready       (blk_ready),
    .lane_locked     (lane_locked),
    .lane_level      (lane_level),
    .valid           (deskew_valid),
    .sync            (deskew_sync),
    .payload         (deskew_payload),
    .aligned         (aligned),
    .skew_error      (skew_error),
    .abort           (deskew_abort)
  );

  ibuf_descramble u_descramble (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (1'b0),
    .in_valid    (deskew_valid),
    .in_sync     (deskew_sync),
    .in_payload  (deskew_payload),
    .in_abort    (deskew_abort),
    .out_valid   (plain_valid),
    .out_sync    (plain_sync),
    .out_payload (plain_payload),
    .out_abort   (plain_abort)
  );

  // transmit side: PCS lane rows, markers on every lane at once
  logic [65:0] rows [ROWS][4];
  logic [65:0] plain [$];
  int          lane_of_pcs [4] = '{2, 0, 3, 1};
  int          skew [4];
  int          sent [4];
  bit          running = 1'b0;

  task automatic build_rows();
    scrambler tx;
    logic [65:0] block;
    tx = new();
    plain.delete();
    for (int r = 0; r < ROWS; r++) begin
      for (int l = 0; l < 4; l++) begin
        if (r % SPACING == 0) begin
          rows[r][l] = marker_block(l);
        end else begin
          block[65:2] = {$urandom, $urandom};
          block[1:0] = ($urandom % 2) ? SYNC_DATA : SYNC_CONTROL;
          plain.push_back(block);
          rows[r][l] = tx.scramble(block);
        end
      end
    end
  endtask

  for (genvar p = 0; p < 4; p++) begin : g_source
    always @(posedge rxclk[p]) begin
      int row;
      int pcs;
      pcs = 0;
      for (int l = 0; l < 4; l++) begin
        if (lane_of_pcs[l] == p) begin
          pcs = l;
        end
      end
      if (!running || rx_rst[p]) begin
        rx_valid[p] <= 1'b0;
        sent[p] <= 0;
      end else begin
        row = sent[p] - skew[p];
        sent[p] <= sent[p] + 1;
        rx_valid[p] <= (row < ROWS);
        rx_data[p] <= (row >= 0 && row < ROWS) ? rows[row][pcs] : idle_block();
      end
    end
  end

  // receive side
  logic [65:0] received [$];
  int          skew_errors;
  int          aborts;
  bit          was_aligned;
  bit          lost_alignment;

  always @(posedge core_clk) begin
    if (core_rst) begin
      skew_errors <= 0;
      aborts <= 0;
      was_aligned <= 1'b0;
      lost_alignment <= 1'b0;
    end else begin
      if (plain_valid) begin
        received.push_back({plain_payload, plain_sync});
      end
      if (skew_error) begin
        skew_errors <= skew_errors + 1;
      end
      if (plain_abort) begin
        aborts <= aborts + 1;
      end
      if (aligned) begin
        was_aligned <= 1'b1;
      end
      if (was_aligned && !aligned) begin
        lost_alignment <= 1'b1;
      end
    end
  end

  // no control output is unknown once reset has been seen
  bit reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && $isunknown({blk_valid, blk_marker, blk_marker_lane, lane_level, lane_locked, lane_in_reset, lane_overflow, blk_ready, aligned, skew_error, deskew_abort, plain_valid, plain_sync})) begin
      $error("unknown control output at %0t", $time);
    end
  end

  task automatic start_phase(int skew0, int skew1, int skew2, int skew3);
    running = 1'b0;
    core_rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    skew = '{skew0, skew1, skew2, skew3};
    build_rows();
    received.delete();
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    lane_rst_n = 4'b1111;
    repeat (10) @(posedge core_clk);
    running = 1'b1;
  endtask

  task automatic check_stream(int minimum);
    int base;
    int matched;
    base = -1;
    for (int i = 0; i < plain.size(); i++) begin
      if (received.size() > 1 && plain[i] == received[1]) begin
        base = i - 1;
      end
    end
    if (base < 0) begin
      $error("no received block found in the sent stream (%0d received)", received.size());
      return;
    end
    matched = 0;
    for (int k = 1; k < received.size(); k++) begin
      if (base + k >= plain.size() || received[k] !== plain[base + k]) begin
        $error("block %0d: got %h, sent %h", k, received[k], plain[base + k]);
        return;
      end
      matched++;
    end
    if (matched < minimum) begin
      $error("only %0d blocks matched, expected at least %0d", matched, minimum);
    end
    $display("matched %0d descrambled blocks in order from port block %0d", matched, base);
  endtask

  initial begin
    // skew within the budget, lanes in a shuffled order
    start_phase(0, 9, 27, 14);
    repeat (ROWS + 40) @(posedge rxclk[0]);
    if (lane_locked !== 4'b1111) begin
      $error("lanes locked %b", lane_locked);
    end
    if (!was_aligned || lost_alignment) begin
      $error("alignment was_aligned %b lost %b", was_aligned, lost_alignment);
    end
    if (skew_errors != 0 || lane_overflow != 4'b0000) begin
      $error("skew errors %0d overflow %b", skew_errors, lane_overflow);
    end
    check_stream(2 * SPACING * 4);

    // a lane reset drops lock and alignment
    running = 1'b1;
    lane_rst_n[1] = 1'b0;
    repeat (5) @(posedge rxclk[1]);
    repeat (4) @(posedge core_clk);
    if (lane_locked[1] || !lane_in_reset[1] || aligned || aborts != 1) begin
      $error("lane reset: locked %b in_reset %b aligned %b aborts %0d", lane_locked, lane_in_reset, aligned, aborts);
    end
    lane_rst_n[1] = 1'b1;

    // skew beyond the store budget
    start_phase(0, 45, 3, 3);
    repeat (ROWS + 40) @(posedge rxclk[0]);
    if (skew_errors == 0 || was_aligned) begin
      $error("skew of 45 blocks: skew errors %0d aligned %b", skew_errors, was_aligned);
    end
    $display("skew of 45 blocks: %0d skew errors", skew_errors);
    $display("lane_tb done");
    $finish;
  end

endmodule
