`timescale 1ns/1ps

module latency_tb;

  import pcs_model::*;

  localparam real CORE_HALF = 0.3546;
  localparam real LANE_HALF = 3.2;
  localparam real HOST_HALF = 1.25;
  localparam int SPACING = 128;
  localparam int BOUND = 12;
  localparam int FRAME_GAP = 2;
  localparam int LOADED_DELAY = 48;

  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          lane_clock = 1'b0;
  logic [15:0]   lane_rst_n = '0;
  logic [1055:0] rx_data = '0;
  logic [15:0]   rx_valid = '0;
  logic [3:0]    pause_req;
  logic [63:0]   pause_quanta;
  logic          m_axis_tvalid;
  logic          m_axis_tready = 1'b1;
  logic [511:0]  m_axis_tdata;
  logic [63:0]   m_axis_tkeep;
  logic          m_axis_tlast;
  logic [4:0]    m_axis_tdest;
  logic          m_axis_tuser;
  logic          hclk = 1'b0;
  logic          hresetn = 1'b0;
  logic          hsel = 1'b0;
  logic [11:0]   haddr = '0;
  logic [1:0]    htrans = '0;
  logic          hwrite = 1'b0;
  logic [2:0]    hsize = 3'b010;
  logic [31:0]   hwdata = '0;
  logic [31:0]   hrdata;
  logic          hreadyout;
  logic          hresp;
  logic [31:0]   scan_out;

  dalkeith_ibuf dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rxclk         ({16{lane_clock}}),
    .lane_rst_n    (lane_rst_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .pause_req     (pause_req),
    .pause_quanta  (pause_quanta),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .m_axis_tuser  (m_axis_tuser),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (32'h0),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(LANE_HALF) lane_clock = ~lane_clock;
  always #(HOST_HALF) hclk = ~hclk;

  // lane rows, PCS lane l on physical lane l and a marker row every SPACING rows
  logic [65:0] port_blocks [4][$];
  int          rows [4];
  scrambler    transmit [4];

  initial begin
    for (int p = 0; p < 4; p++) begin
      transmit[p] = new();
      rows[p] = 0;
    end
  end

  always @(negedge lane_clock) begin
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 4; l++) begin
        if (rows[p] % SPACING == 0) begin
          rx_data[66*(4*p + l) +: 66] <= marker_block(l);
        end else if (port_blocks[p].size() != 0) begin
          rx_data[66*(4*p + l) +: 66] <= transmit[p].scramble(port_blocks[p].pop_front());
        end else begin
          rx_data[66*(4*p + l) +: 66] <= transmit[p].scramble(idle_block());
        end
      end
      rows[p]++;
    end
    rx_valid <= 16'hffff;
  end

  // Blocks are queued only while the queue is empty and the next row is a data row, so the first block
  // lands on PCS lane 0. Leading idles then set the lane of the start block.
  task automatic queue_frame(int port, int length, int lead_idles, int seed, output int last_lane);
    byte_queue frame;
    byte_queue body;
    logic [31:0] fcs;
    logic [65:0] blocks [$];
    wait (port_blocks[port].size() == 0);
    @(posedge lane_clock);
    while ((rows[port] % SPACING) == 0) begin
      @(posedge lane_clock);
    end
    // an untagged frame, so that it takes the default class
    frame = make_frame(length, 1'b1, seed);
    frame[12] = 8'h08;
    frame[13] = 8'h00;
    body = frame[0:length-5];
    fcs = crc32(body);
    for (int i = 0; i < 4; i++) begin
      frame[length - 4 + i] = fcs[8*i +: 8];
    end
    for (int i = 0; i < lead_idles; i++) begin
      blocks.push_back(idle_block());
    end
    encode(frame, blocks);
    for (int i = 0; i < FRAME_GAP * 4; i++) begin
      blocks.push_back(idle_block());
    end
    // the block that carries the last byte: the terminate block, or the data block before a T0
    last_lane = (lead_idles + 1 + (length + 7) / 8 - (length % 8 == 0 ? 1 : 0)) % 4;
    foreach (blocks[i]) begin
      port_blocks[port].push_back(blocks[i]);
    end
  endtask

  // register writes
  task automatic register_write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    hsize <= 3'b010;
    @(posedge hclk);
    while (!hreadyout) begin
      @(posedge hclk);
    end
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= data;
    @(posedge hclk);
    while (!hreadyout) begin
      @(posedge hclk);
    end
    if (hresp) begin
      $error("register write to %h answered with ERROR", address);
    end
  endtask

  // The write edge of a frame's last cell is counted as cycle 0, and the latency is the edge after which
  // m_axis_tvalid first shows a beat of that frame.
  longint cycle = 0;
  longint write_edge [4][$];
  longint first_beat [$];
  longint last_beat [$];
  int     beat_port [$];
  bit     in_frame = 1'b0;

  bit     last_pending = 1'b0;
  int     last_port;
  bit     bank_write;
  int     stall_cycles = 0;
  int     stall_left = 0;
  bit     unloaded = 1'b1;

  // The bank channel registers a cell from the write bus, so the macros take it one edge after the bus drains.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    bank_write = (dut.u_buffer.g_bank[0].u_cell_bank.macro_enable && dut.u_buffer.g_bank[0].u_cell_bank.macro_write)
              || (dut.u_buffer.g_bank[1].u_cell_bank.macro_enable && dut.u_buffer.g_bank[1].u_cell_bank.macro_write)
              || (dut.u_buffer.g_bank[2].u_cell_bank.macro_enable && dut.u_buffer.g_bank[2].u_cell_bank.macro_write)
              || (dut.u_buffer.g_bank[3].u_cell_bank.macro_enable && dut.u_buffer.g_bank[3].u_cell_bank.macro_write);
    if (last_pending) begin
      if (!bank_write) begin
        $error("no cell store write in the edge after the last cell left the write bus");
      end
      write_edge[last_port].push_back(cycle);
      if (unloaded && stall_cycles > 0) begin
        m_axis_tready <= 1'b0;
        stall_left = stall_cycles;
      end
    end
    last_pending = dut.u_buffer.u_cell_write.bus_drain && dut.u_buffer.u_cell_write.bus_last;
    last_port = dut.u_buffer.u_cell_write.bus_port;
    if (stall_left > 0) begin
      stall_left--;
      if (stall_left == 0) begin
        m_axis_tready <= 1'b1;
      end
    end
    if (m_axis_tvalid && m_axis_tready) begin
      if (!in_frame) begin
        first_beat.push_back(cycle - 1);
        beat_port.push_back(m_axis_tdest[4:3]);
      end
      in_frame = !m_axis_tlast;
      if (m_axis_tlast) begin
        last_beat.push_back(cycle - 1);
      end
    end
  end

  task automatic wait_frames(int count);
    fork
      begin
        wait (last_beat.size() >= count);
      end
      begin
        #(20us);
        $fatal(1, "LATENCY FAIL: only %0d of %0d frames left the stream", last_beat.size(), count);
      end
    join_any
    disable fork;
    repeat (8) @(posedge core_clk);
  endtask

  int failures = 0;
  int lengths [4] = '{64, 65, 128, 1518};
  int last_lane;
  int worst = 0;
  int frames = 0;
  longint latency;
  longint written;

  initial begin
    #(2000us);
    $fatal(1, "LATENCY FAIL: watchdog");
  end

  initial begin
    // a test case may hold TREADY low after each write, which the bound does not allow for
    void'($value$plusargs("tready_low=%d", stall_cycles));

    // resets, then a short marker spacing
    repeat (40) @(posedge core_clk);
    hresetn <= 1'b1;
    lane_rst_n <= '1;
    core_rst_n <= 1'b1;
    repeat (40) @(posedge core_clk);
    register_write(12'h004, SPACING);

    fork
      begin
        wait (&dut.port_aligned);
      end
      begin
        #(200us);
        $fatal(1, "LATENCY FAIL: the ports never aligned");
      end
    join_any
    disable fork;
    repeat (2 * SPACING) @(posedge lane_clock);

    // one frame at a time, the last byte on each PCS lane in turn
    $display("| frame (bytes) | last byte on PCS lane | latency (cycles) |");
    foreach (lengths[i]) begin
      for (int phase = 0; phase < 4; phase++) begin
        queue_frame(0, lengths[i], phase, 100 * i + phase, last_lane);
        wait_frames(frames + 1);
        written = write_edge[0][$];
        latency = first_beat[frames] - written;
        if (beat_port[frames] != 0 || write_edge[0].size() != frames + 1) begin
          $error("frame %0d: the stream shows port %0d after %0d cell writes", frames, beat_port[frames],
                 write_edge[0].size());
          failures++;
        end
        $display("| %13d | %21d | %16d |", lengths[i], last_lane, latency);
        if (latency > BOUND || latency < 1) begin
          $error("a %0d-byte frame took %0d cycles, against %0d", lengths[i], latency, BOUND);
          failures++;
        end
        if (latency > worst) begin
          worst = latency;
        end
        frames++;
      end
    end

    unloaded = 1'b0;

    // Loaded: port 1's long frame is leaving while port 2 and then port 0 commit. Round-robin serves port 2
    // before port 0, and each next frame's first beat follows the last beat of the one before by one read slot.
    fork
      queue_frame(1, 1518, 0, 901, last_lane);
      begin
        repeat (LOADED_DELAY) @(posedge lane_clock);
        queue_frame(2, 64, 0, 902, last_lane);
      end
      begin
        repeat (LOADED_DELAY) @(posedge lane_clock);
        queue_frame(0, 64, 0, 903, last_lane);
      end
    join
    wait_frames(frames + 3);
    $display("| loaded frame | port | commit edge | first beat | last beat |");
    for (int k = frames; k < frames + 3; k++) begin
      written = write_edge[beat_port[k]][$];
      $display("| %12d | %4d | %11d | %10d | %9d |", k - frames, beat_port[k], written, first_beat[k], last_beat[k]);
    end
    if (beat_port[frames] != 1 || beat_port[frames + 1] != 2 || beat_port[frames + 2] != 0) begin
      $error("loaded case: ports left in the order %0d %0d %0d, not 1 2 0", beat_port[frames], beat_port[frames + 1],
             beat_port[frames + 2]);
      failures++;
    end
    for (int k = frames + 1; k < frames + 3; k++) begin
      written = write_edge[beat_port[k]][$];
      if (written < first_beat[frames] || written > last_beat[frames]) begin
        $error("loaded case: port %0d committed at %0d, while the long frame was not leaving", beat_port[k], written);
        failures++;
      end
      if (first_beat[k] != last_beat[k - 1] + 2) begin
        $error("loaded case: port %0d began %0d cycles after the frame ahead ended, not 2", beat_port[k],
               first_beat[k] - last_beat[k - 1]);
        failures++;
      end
    end

    $display("FIGURE latency_cycles %0d", worst);
    if (failures != 0) begin
      $error("LATENCY FAIL: %0d faults", failures);
    end else begin
      $display("LATENCY PASS: worst %0d cycles against %0d", worst, BOUND);
    end
    $finish;
  end

endmodule
