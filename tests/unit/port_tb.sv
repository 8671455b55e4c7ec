`timescale 1ps/1ps

module tb;

  import pcs_model::*;

  localparam int CORE_PERIOD = 709;
  localparam int SPACING = 128;
  localparam int FEED_CYCLES = 5;
  localparam logic [2:0] DEFAULT_CLASS = 3'd6;

  class expected_frame;
    byte_queue bytes;
    int        length;
    bit        error;
    bit        exact;
    bit        refused;
    logic [2:0] frame_class;
  endclass

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CORE_PERIOD / 2) clk = ~clk;

  logic [3:0]   blk_valid = '0;
  logic [263:0] blk_data = '0;
  logic [3:0]   blk_marker = '0;
  logic [7:0]   blk_marker_lane = '0;
  logic [3:0]   blk_ready;
  logic [27:0]  lane_level = '0;
  logic         aligned;
  logic         skew_error;
  logic         cell_req;
  logic [511:0] cell_data;
  logic [6:0]   cell_bytes;
  logic         cell_first;
  logic         cell_last;
  logic         cell_error;
  logic [2:0]   cell_class;
  logic         cell_gnt = 1'b0;
  logic         frame_refused = 1'b0;
  logic [23:0]  pcp_map;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pcp_map[3*k +: 3] = 3'((k + 3) % 8);
    end
  end

  ibuf_port #(
    .NUM_CLASSES (8)
  ) u_port (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .blk_valid       (blk_valid),
    .blk_data        (blk_data),
    .blk_marker      (blk_marker),
    .blk_marker_lane (blk_marker_lane),
    .blk_ready       (blk_ready),
    .lane_locked     (4'b1111),
    .lane_level      (lane_level),
    .max_frame       (11'd1522),
    .default_class   (DEFAULT_CLASS),
    .pcp_map         (pcp_map),
    .aligned         (aligned),
    .skew_error      (skew_error),
    .cell_req        (cell_req),
    .cell_data       (cell_data),
    .cell_bytes      (cell_bytes),
    .cell_first      (cell_first),
    .cell_last       (cell_last),
    .cell_error      (cell_error),
    .cell_class      (cell_class),
    .cell_gnt        (cell_gnt),
    .frame_refused   (frame_refused)
  );

  // port block stream
  logic [65:0]   stream [$];
  expected_frame expected [$];

  task automatic idle(int count);
    for (int i = 0; i < count; i++) begin
      stream.push_back(idle_block());
    end
  endtask

  task automatic send(int length, bit good, bit error, logic [2:0] frame_class, bit refused = 1'b0, int vlan_pcp = -1);
    expected_frame frame;
    byte_queue bytes;
    logic [65:0] blocks [$];
    bytes = make_frame(length, 1'b1, $urandom);
    if (vlan_pcp >= 0) begin
      bytes[12] = 8'h81;
      bytes[13] = 8'h00;
      bytes[14] = 8'(vlan_pcp << 5);
    end
    bytes = make_frame_fcs(bytes, good);
    encode(bytes, blocks);
    foreach (blocks[i]) begin
      stream.push_back(blocks[i]);
    end
    frame = new();
    frame.bytes = bytes;
    frame.length = length;
    frame.error = error;
    frame.exact = 1'b1;
    frame.refused = refused;
    frame.frame_class = frame_class;
    expected.push_back(frame);
    idle(2);
  endtask

  function automatic byte_queue make_frame_fcs(byte_queue bytes, bit good);
    byte_queue body;
    logic [31:0] fcs;
    for (int i = 0; i < bytes.size() - 4; i++) begin
      body.push_back(bytes[i]);
    end
    fcs = crc32(body) ^ (good ? 32'd0 : 32'h00000100);
    for (int i = 0; i < 4; i++) begin
      body.push_back(byte'(fcs >> (8 * i)));
    end
    return body;
  endfunction

  // a frame cut by a block that is not data: the cut frame keeps its first five words
  task automatic send_cut(logic [65:0] intruder);
    expected_frame frame;
    byte_queue bytes;
    logic [65:0] blocks [$];
    bytes = make_frame(100, 1'b1, $urandom);
    encode(bytes, blocks);
    for (int i = 0; i < 6; i++) begin
      stream.push_back(blocks[i]);
    end
    stream.push_back(intruder);
    frame = new();
    frame.bytes = bytes;
    frame.length = 40;
    frame.error = 1'b1;
    frame.exact = 1'b0;
    frame.refused = 1'b0;
    frame.frame_class = DEFAULT_CLASS;
    expected.push_back(frame);
    if (intruder[9:2] == 8'h78 && intruder[1:0] == SYNC_CONTROL) begin
      frame = new();
      for (int i = 40; i < 100; i++) begin
        frame.bytes.push_back(bytes[i]);
      end
      frame.length = 60;
      frame.error = 1'b1;
      frame.exact = 1'b1;
      frame.refused = 1'b0;
      frame.frame_class = DEFAULT_CLASS;
      expected.push_back(frame);
    end
    for (int i = 6; i < blocks.size(); i++) begin
      stream.push_back(blocks[i]);
    end
    idle(2);
  endtask

  // lanes: rows of four blocks, a marker row every SPACING rows, lane skew in rows
  logic [65:0] lane_queue [4][$];
  bit          lane_is_marker [4][$];
  int          lane_of_pcs [4] = '{3, 1, 0, 2};
  int          skew [4] = '{0, 5, 2, 11};
  int          rows_pushed [4] = '{0, 0, 0, 0};
  logic [263:0] rows [$];
  bit          row_marker [$];

  task automatic build_rows();
    scrambler tx;
    int index;
    logic [263:0] row;
    tx = new();
    index = 0;
    while (index < stream.size()) begin
      if (rows.size() % SPACING == 0) begin
        for (int l = 0; l < 4; l++) begin
          row[66*l +: 66] = marker_block(l);
        end
        row_marker.push_back(1'b1);
      end else begin
        for (int l = 0; l < 4; l++) begin
          row[66*l +: 66] = tx.scramble(index < stream.size() ? stream[index] : idle_block());
          index++;
        end
        row_marker.push_back(1'b0);
      end
      rows.push_back(row);
    end
  endtask

  int tick = 0;
  int feed_count = 0;
  int stall_cycles = 0;
  int refuse_delay = -1;

  always @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < 4; p++) begin
        if (blk_valid[p] && blk_ready[p]) begin
          void'(lane_queue[p].pop_front());
          void'(lane_is_marker[p].pop_front());
        end
      end
      feed_count = feed_count + 1;
      if (feed_count == FEED_CYCLES) begin
        feed_count = 0;
        tick = tick + 1;
        for (int l = 0; l < 4; l++) begin
          int p;
          p = lane_of_pcs[l];
          if (tick > skew[p] && rows_pushed[p] < rows.size()) begin
            lane_queue[p].push_back(rows[rows_pushed[p]][66*l +: 66]);
            lane_is_marker[p].push_back(row_marker[rows_pushed[p]]);
            rows_pushed[p] = rows_pushed[p] + 1;
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        int l;
        l = 0;
        for (int k = 0; k < 4; k++) begin
          if (lane_of_pcs[k] == p) begin
            l = k;
          end
        end
        blk_valid[p] <= (lane_queue[p].size() != 0);
        blk_data[66*p +: 66] <= (lane_queue[p].size() != 0) ? lane_queue[p][0] : 66'd0;
        blk_marker[p] <= (lane_queue[p].size() != 0) && lane_is_marker[p][0];
        blk_marker_lane[2*p +: 2] <= 2'(l);
        lane_level[7*p +: 7] <= 7'(lane_queue[p].size());
      end
    end
  end

  // cell write side: random grants, a long stall, one refusal
  typedef struct {
    logic [511:0] data;
    logic [6:0]   bytes;
    logic         first;
    logic         last;
    logic         error;
    logic [2:0]   frame_class;
  } cell_record;

  cell_record cells [$];
  int         refuse_frame = -1;
  int         stall_frame = -1;
  int         first_cells = 0;

  always @(posedge clk) begin
    frame_refused <= 1'b0;
    if (refuse_delay > 0) begin
      refuse_delay = refuse_delay - 1;
      if (refuse_delay == 0) begin
        frame_refused <= 1'b1;
        refuse_delay = -1;
      end
    end
    if (cell_req && cell_gnt) begin
      cells.push_back('{cell_data, cell_bytes, cell_first, cell_last, cell_error, cell_class});
      if (cell_first) begin
        if (first_cells == refuse_frame) begin
          refuse_delay = 2;
        end
        if (first_cells == stall_frame) begin
          stall_cycles = 100;
        end
        first_cells = first_cells + 1;
      end
    end
    if (stall_cycles > 0) begin
      stall_cycles = stall_cycles - 1;
      cell_gnt <= 1'b0;
    end else begin
      cell_gnt <= ($urandom % 10) < 7;
    end
  end

  // frame check alone, with end words of 1 to 8 bytes
  logic        check_word = 1'b0;
  logic [63:0] check_data = '0;
  logic [3:0]  check_nbytes = '0;
  logic        check_sof = 1'b0;
  logic        check_eof = 1'b0;
  logic        check_valid;
  logic        check_good;

  ibuf_fcs u_fcs_alone (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .word_valid (check_word),
    .data       (check_data),
    .nbytes     (check_nbytes),
    .sof        (check_sof),
    .eof        (check_eof),
    .fcs_valid  (check_valid),
    .fcs_good   (check_good)
  );

  task automatic check_fcs_alone();
    byte_queue bytes;
    int words;
    int verdicts;
    verdicts = 0;
    for (int last = 1; last <= 8; last++) begin
      for (int good = 0; good < 2; good++) begin
        bytes = make_frame(64 + last, good, $urandom);
        words = (bytes.size() + 7) / 8;
        for (int w = 0; w < words; w++) begin
          @(negedge clk);
          check_word = 1'b1;
          check_sof = (w == 0);
          check_eof = (w == words - 1);
          check_nbytes = (w == words - 1) ? 4'(last) : 4'd8;
          check_data = '0;
          for (int j = 0; j < 8 && 8 * w + j < bytes.size(); j++) begin
            check_data[8*j +: 8] = bytes[8*w + j];
          end
        end
        @(negedge clk);
        check_word = 1'b0;
        while (!check_valid) begin
          @(negedge clk);
        end
        verdicts++;
        if (check_good !== 1'(good)) begin
          $error("frame check alone: end word of %0d bytes, good %0d, verdict %b", last, good, check_good);
        end
      end
    end
    $display("frame check alone: %0d verdicts", verdicts);
  endtask

  // clock mux in both modes
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic muxed_clk;

  ibuf_clock_mux u_clock_mux (
    .clk_in    (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (muxed_clk)
  );

  task automatic check_clock_mux();
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      for (int i = 0; i < 8; i++) begin
        scan_clk = 1'(i % 3 == 0);
        if (i % 2 == 0) begin
          @(posedge clk);
        end else begin
          @(negedge clk);
        end
        #50;
        if (muxed_clk !== (test_mode ? scan_clk : clk)) begin
          $error("clock mux: test_mode %b gives %b", test_mode, muxed_clk);
        end
      end
    end
    test_mode = 1'b0;
  endtask

  // no control output is unknown once reset has been seen
  always @(posedge clk) begin
    if (!rst && $isunknown({blk_ready, aligned, skew_error, cell_req, cell_bytes, cell_first, cell_last, cell_error, cell_class})) begin
      $error("unknown control output at %0t", $time);
    end
  end

  // frames rebuilt from the cells
  task automatic check_cells();
    int c;
    int errors;
    c = 0;
    errors = 0;
    foreach (expected[f]) begin
      byte_queue got;
      bit error;
      bit done;
      logic [2:0] frame_class;
      if (c >= cells.size()) begin
        $error("frame %0d: no cells left", f);
        return;
      end
      if (!cells[c].first) begin
        $error("frame %0d: cell %0d is not a first cell", f, c);
        return;
      end
      frame_class = cells[c].frame_class;
      done = 1'b0;
      error = 1'b0;
      while (!done && c < cells.size()) begin
        if (c != 0 && got.size() != 0 && cells[c].first) begin
          break;
        end
        for (int k = 0; k < cells[c].bytes; k++) begin
          got.push_back(cells[c].data[8*k +: 8]);
        end
        if (cells[c].frame_class !== expected[f].frame_class) begin
          $error("frame %0d: class %0d, expected %0d", f, cells[c].frame_class, expected[f].frame_class);
          errors++;
        end
        done = cells[c].last;
        error = cells[c].error;
        c++;
        if (expected[f].refused) begin
          break;
        end
      end
      if (expected[f].refused) begin
        if (done) begin
          $error("frame %0d: refused frame was written to its end", f);
          errors++;
        end
        continue;
      end
      if (!done) begin
        $error("frame %0d: no last cell", f);
        errors++;
        return;
      end
      if (error !== expected[f].error) begin
        $error("frame %0d: error %b, expected %b (length %0d)", f, error, expected[f].error, expected[f].length);
        errors++;
      end
      if (expected[f].exact && got.size() != expected[f].length) begin
        $error("frame %0d: %0d bytes, expected %0d", f, got.size(), expected[f].length);
        errors++;
      end
      if (!expected[f].exact && got.size() > expected[f].bytes.size()) begin
        $error("frame %0d: %0d bytes, more than sent", f, got.size());
        errors++;
      end
      for (int i = 0; i < got.size() && i < expected[f].bytes.size(); i++) begin
        if (got[i] !== expected[f].bytes[i]) begin
          $error("frame %0d: byte %0d is %h, expected %h", f, i, got[i], expected[f].bytes[i]);
          errors++;
          break;
        end
      end
    end
    if (c != cells.size()) begin
      $error("%0d cells left over after %0d frames", cells.size() - c, expected.size());
      errors++;
    end
    $display("checked %0d frames in %0d cells, %0d errors", expected.size(), cells.size(), errors);
  endtask

  initial begin
    idle(24);

    // exactly one cell, then one byte over
    send(64, 1'b1, 1'b0, DEFAULT_CLASS);
    send(65, 1'b1, 1'b0, DEFAULT_CLASS);

    // end words of 0 to 7 bytes, good and bad
    for (int length = 64; length < 72; length++) begin
      send(length, 1'b1, 1'b0, DEFAULT_CLASS);
      send(length, 1'b0, 1'b1, DEFAULT_CLASS);
    end
    send(128, 1'b1, 1'b0, DEFAULT_CLASS);

    // priority tag, runt, giant
    send(200, 1'b1, 1'b0, 3'd0, 1'b0, 5);
    send(80, 1'b1, 1'b0, 3'd4, 1'b0, 1);
    send(60, 1'b1, 1'b1, DEFAULT_CLASS);
    send(1522, 1'b1, 1'b0, DEFAULT_CLASS);
    send(1600, 1'b1, 1'b1, DEFAULT_CLASS);
    expected[expected.size() - 1].length = 1528;

    // blocks outside a frame are ignored
    stream.push_back(control_block(8'h4b, 56'h0000000002009c));
    stream.push_back(control_block(8'h33, 56'h55555555555555));
    stream.push_back(control_block(8'h1e, 56'h1e1e1e1e1e1e1e));
    stream.push_back({64'h0123456789abcdef, SYNC_DATA});
    stream.push_back(control_block(8'hff, 56'h01020304050607));
    stream.push_back({64'h0123456789abcdef, 2'b00});
    idle(2);

    // every other block inside a frame ends it with error
    send_cut(control_block(8'h33, 56'h55555555555555));
    send_cut(control_block(8'h66, 56'h55555555555555));
    send_cut(control_block(8'h55, 56'h0));
    send_cut(control_block(8'h2d, 56'h0));
    send_cut(control_block(8'h1e, 56'h0));
    send_cut(control_block(8'h1e, 56'h1e1e1e1e1e1e1e));
    send_cut(control_block(8'h4b, 56'h0000000002009c));
    send_cut(control_block(8'h78, 56'hd5555555555555));
    send_cut({64'h0123456789abcdef, 2'b00});
    send_cut({64'h0123456789abcdef, 2'b11});
    send(64, 1'b1, 1'b0, DEFAULT_CLASS);

    // refused on the first cell, then a stall that fills all three cell registers
    refuse_frame = expected.size();
    send(1000, 1'b1, 1'b0, DEFAULT_CLASS, 1'b1);
    send(65, 1'b1, 1'b0, DEFAULT_CLASS);
    stall_frame = expected.size() + 1;
    send(64, 1'b1, 1'b0, DEFAULT_CLASS);
    send(1000, 1'b1, 1'b1, DEFAULT_CLASS);
    expected[expected.size() - 1].exact = 1'b0;
    send(65, 1'b1, 1'b0, DEFAULT_CLASS);
    idle(400);

    build_rows();
    repeat (10) @(posedge clk);
    rst = 1'b0;
    wait (rows_pushed[0] == rows.size() && rows_pushed[1] == rows.size() && rows_pushed[2] == rows.size() && rows_pushed[3] == rows.size());
    repeat (2000) @(posedge clk);
    if (!aligned || skew_error) begin
      $error("aligned %b skew_error %b", aligned, skew_error);
    end
    check_cells();
    check_fcs_alone();
    check_clock_mux();
    $display("port_tb done");
    $finish;
  end

endmodule
