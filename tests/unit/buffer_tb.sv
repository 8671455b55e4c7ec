`timescale 1ns/1ps

module buffer_tb;

  import ibuf_pkg::*;

  localparam int CLASSES = 8;
  localparam int QUEUES = 32;
  localparam int LATENCY_BOUND = 12;
  localparam int RACE_CLASS = (CLASSES > 2) ? 2 : 0;

  typedef struct packed {
    logic [511:0] data;
    logic [6:0]   bytes;
    logic         first;
    logic         last;
    logic         error;
    logic [2:0]   class_index;
    logic [15:0]  frame;
  } cell_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic         user;
  } beat_t;

  logic                       core_clk = 1'b0;
  logic                       core_rst_n = 1'b0;
  logic [NUM_PORTS-1:0]       cell_req = '0;
  logic [NUM_PORTS*512-1:0]   cell_data = '0;
  logic [NUM_PORTS*7-1:0]     cell_bytes = '0;
  logic [NUM_PORTS-1:0]       cell_first = '0;
  logic [NUM_PORTS-1:0]       cell_last = '0;
  logic [NUM_PORTS-1:0]       cell_error = '0;
  logic [NUM_PORTS*3-1:0]     cell_class = '0;
  logic [NUM_PORTS-1:0]       cell_gnt;
  logic [NUM_PORTS-1:0]       frame_refused;
  logic [10:0]                pool_limit;
  logic [NUM_PORTS*11-1:0]    port_quota;
  logic [NUM_PORTS*8-1:0]     lossless_mask;
  logic [32*11-1:0]           xoff;
  logic [32*11-1:0]           xon;
  logic [32*11-1:0]           guarantee;
  logic [32*11-1:0]           limit;
  logic [63:0]                pause_quanta_config;
  logic                       stat_read = 1'b0;
  logic                       stat_clear = 1'b0;
  logic [11:0]                stat_addr = '0;
  logic [31:0]                stat_data;
  logic [10:0]                pool_count;
  logic [10:0]                free_count;
  logic [NUM_PORTS-1:0]       pause_req;
  logic [63:0]                pause_quanta;
  logic                       m_axis_tvalid;
  logic                       m_axis_tready = 1'b0;
  logic [511:0]               m_axis_tdata;
  logic [63:0]                m_axis_tkeep;
  logic                       m_axis_tlast;
  logic [4:0]                 m_axis_tdest;
  logic                       m_axis_tuser;

  real half_period_ns = 0.3546;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period_ns = period_ns / 2.0;
    end
  end

  always #(half_period_ns) core_clk = ~core_clk;

  ibuf_buffer dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (1'b0),
    .cell_req            (cell_req),
    .cell_data           (cell_data),
    .cell_bytes          (cell_bytes),
    .cell_first          (cell_first),
    .cell_last           (cell_last),
    .cell_error          (cell_error),
    .cell_class          (cell_class),
    .cell_gnt            (cell_gnt),
    .frame_refused       (frame_refused),
    .pool_limit          (pool_limit),
    .port_quota          (port_quota),
    .lossless_mask       (lossless_mask),
    .xoff                (xoff),
    .xon                 (xon),
    .guarantee           (guarantee),
    .limit               (limit),
    .pause_quanta_config (pause_quanta_config),
    .stat_read           (stat_read),
    .stat_clear          (stat_clear),
    .stat_addr           (stat_addr),
    .stat_data           (stat_data),
    .pool_count          (pool_count),
    .free_count          (free_count),
    .pause_req           (pause_req),
    .pause_quanta        (pause_quanta),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tkeep        (m_axis_tkeep),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tdest        (m_axis_tdest),
    .m_axis_tuser        (m_axis_tuser)
  );

  // bench state
  int    errors = 0;
  int    cycle = 0;
  int    frame_count = 0;
  int    refused_count [NUM_PORTS];
  int    beats_seen = 0;
  int    gap [NUM_PORTS];
  int    ready_mode = 0;
  cell_t port_cells [NUM_PORTS][$];
  beat_t expected [QUEUES][$];
  bit    sending [NUM_PORTS];
  int    wait_count [NUM_PORTS];
  logic [15:0] granted_frame [NUM_PORTS];
  logic [15:0] refused_frame [NUM_PORTS];
  bit    refused_valid [NUM_PORTS];
  bit    in_frame = 1'b0;
  logic [4:0] frame_dest;
  bit    latency_watch = 1'b0;
  bit    latency_armed = 1'b0;
  int    write_cycle = 0;
  int    latency = -1;
  bit    pause_seen [NUM_PORTS];

  wire bank_write_edge = (dut.g_bank[0].u_cell_bank.u_low.ce_in & dut.g_bank[0].u_cell_bank.u_low.we_in)
                       | (dut.g_bank[1].u_cell_bank.u_low.ce_in & dut.g_bank[1].u_cell_bank.u_low.we_in)
                       | (dut.g_bank[2].u_cell_bank.u_low.ce_in & dut.g_bank[2].u_cell_bank.u_low.we_in)
                       | (dut.g_bank[3].u_cell_bank.u_low.ce_in & dut.g_bank[3].u_cell_bank.u_low.we_in);

  function automatic logic [511:0] cell_pattern(int port, int frame, int index);
    logic [511:0] value;
    for (int j = 0; j < 16; j++) begin
      value[32*j +: 32] = {8'(port), 8'(frame), 8'(index), 8'(j)} ^ 32'(frame * 32'h9E3779B1);
    end
    return value;
  endfunction

  function automatic logic [63:0] keep_mask(int bytes);
    logic [63:0] value;
    for (int k = 0; k < 64; k++) begin
      value[k] = k < bytes;
    end
    return value;
  endfunction

  // a frame of nbytes; kept is the number of cells expected on the stream (-1 for all)
  task automatic make_frame(int port, int class_index, int nbytes, bit error, int kept);
    int cells;
    int frame;
    cell_t entry;
    beat_t beat;
    int queue;
    cells = (nbytes + 63) / 64;
    frame = frame_count;
    frame_count++;
    queue = 8 * port + class_index;
    if (kept < 0) begin
      kept = cells;
    end
    for (int i = 0; i < cells; i++) begin
      entry.data = cell_pattern(port, frame, i);
      entry.bytes = (i == cells - 1) ? 7'(nbytes - 64 * i) : 7'd64;
      entry.first = i == 0;
      entry.last = i == cells - 1;
      entry.error = error & (i == cells - 1);
      entry.class_index = 3'(class_index);
      entry.frame = 16'(frame);
      port_cells[port].push_back(entry);
      if (i < kept) begin
        beat.data = entry.data;
        beat.keep = keep_mask(int'(entry.bytes));
        beat.last = (i == kept - 1);
        beat.user = (i == kept - 1) & (error | (kept < cells));
        expected[queue].push_back(beat);
      end
    end
  endtask

  // every cell has one owner: it is written once between two frees
  bit owned [1024];

  always @(posedge core_clk) begin
    int written;
    if (core_rst_n) begin
      if (dut.u_cell_write.bus_drain) begin
        written = {dut.u_cell_write.bank_choice, dut.cache_index[8*dut.u_cell_write.bank_choice +: 8]};
        if (owned[written]) begin
          $display("ERROR cycle %0d: cell %0d written while it holds data", cycle, written);
          errors++;
        end
        owned[written] = 1'b1;
      end
      if (dut.u_alloc.freed) begin
        if (!owned[dut.u_alloc.freed_cell]) begin
          $display("ERROR cycle %0d: cell %0d freed twice", cycle, dut.u_alloc.freed_cell);
          errors++;
        end
        owned[dut.u_alloc.freed_cell] = 1'b0;
      end
    end else begin
      for (int i = 0; i < 1024; i++) begin
        owned[i] = 1'b0;
      end
    end
  end

  // packers
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (sending[p] & cell_gnt[p]) begin
        granted_frame[p] = port_cells[p][0].frame;
        if (latency_watch & port_cells[p][0].last) begin
          latency_armed = 1'b1;
          latency_watch = 1'b0;
        end
        void'(port_cells[p].pop_front());
        sending[p] = 1'b0;
        wait_count[p] = gap[p];
      end
      if (frame_refused[p]) begin
        refused_count[p]++;
        refused_frame[p] = granted_frame[p];
        refused_valid[p] = 1'b1;
      end
      if (!sending[p]) begin
        while ((port_cells[p].size() != 0) && refused_valid[p] && !port_cells[p][0].first && (port_cells[p][0].frame == refused_frame[p])) begin
          void'(port_cells[p].pop_front());
        end
        if (wait_count[p] > 0) begin
          wait_count[p]--;
        end else if (port_cells[p].size() != 0) begin
          sending[p] = 1'b1;
        end
      end
      cell_req[p] <= sending[p];
      if (sending[p]) begin
        cell_data[512*p +: 512] <= port_cells[p][0].data;
        cell_bytes[7*p +: 7] <= port_cells[p][0].bytes;
        cell_first[p] <= port_cells[p][0].first;
        cell_last[p] <= port_cells[p][0].last;
        cell_error[p] <= port_cells[p][0].error;
        cell_class[3*p +: 3] <= port_cells[p][0].class_index;
      end
      if (pause_req[p]) begin
        pause_seen[p] = 1'b1;
      end
    end
  end

  // stream sink
  always @(posedge core_clk) begin
    beat_t beat;
    if (latency_armed & bank_write_edge) begin
      write_cycle = cycle;
      latency_armed = 1'b0;
    end
    if (m_axis_tvalid & (latency < 0) & (write_cycle > 0)) begin
      latency = cycle - 1 - write_cycle;
    end
    if (m_axis_tvalid & m_axis_tready) begin
      beats_seen++;
      if (in_frame & (m_axis_tdest != frame_dest)) begin
        $display("ERROR cycle %0d: beat for dest %0d inside a frame of dest %0d", cycle, m_axis_tdest, frame_dest);
        errors++;
      end
      if (expected[m_axis_tdest].size() == 0) begin
        $display("ERROR cycle %0d: unexpected beat for dest %0d", cycle, m_axis_tdest);
        errors++;
      end else begin
        beat = expected[m_axis_tdest].pop_front();
        if ((beat.data != m_axis_tdata) | (beat.keep != m_axis_tkeep) | (beat.last != m_axis_tlast) | (beat.user != m_axis_tuser)) begin
          $display("ERROR cycle %0d: dest %0d beat mismatch keep %h/%h last %0d/%0d user %0d/%0d data %0d",
                   cycle, m_axis_tdest, m_axis_tkeep, beat.keep, m_axis_tlast, beat.last, m_axis_tuser, beat.user,
                   beat.data == m_axis_tdata);
          errors++;
        end
      end
      in_frame = ~m_axis_tlast;
      frame_dest = m_axis_tdest;
    end
    case (ready_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= 1'($urandom_range(0, 1));
      default: m_axis_tready <= 1'b0;
    endcase
  end

  always @(posedge core_clk) begin
    if (cycle > 400000) begin
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // configuration at the register reset values
  task automatic default_config();
    pool_limit = 11'd540;
    pause_quanta_config = {NUM_PORTS{16'hFFFF}};
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_quota[11*p +: 11] = 11'd512;
      lossless_mask[8*p +: 8] = 8'(1 << (CLASSES - 1));
      for (int c = 0; c < 8; c++) begin
        xoff[11*(8*p+c) +: 11] = 11'd64;
        xon[11*(8*p+c) +: 11] = 11'd32;
        guarantee[11*(8*p+c) +: 11] = 11'd0;
        limit[11*(8*p+c) +: 11] = 11'd96;
      end
    end
  endtask

  task automatic reset_dut();
    core_rst_n <= 1'b0;
    repeat (32) @(posedge core_clk);
    if (m_axis_tvalid | (|pause_req) | (|cell_gnt)) begin
      $display("ERROR: an output is active in reset");
      errors++;
    end
    if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdest, m_axis_tkeep, pause_req, pause_quanta,
                    cell_gnt, frame_refused, stat_data, pool_count, free_count})) begin
      $display("ERROR: a control output is unknown in reset");
      errors++;
    end
    core_rst_n <= 1'b1;
    @(posedge core_clk);
  endtask

  task automatic read_stat(input logic [11:0] address, output logic [31:0] value);
    stat_read <= 1'b1;
    stat_addr <= address;
    @(posedge core_clk);
    stat_read <= 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    @(posedge core_clk);
    value = stat_data;
  endtask

  task automatic clear_stat(input logic [11:0] address);
    stat_clear <= 1'b1;
    stat_addr <= address;
    @(posedge core_clk);
    stat_clear <= 1'b0;
    @(posedge core_clk);
  endtask

  task automatic expect_stat(input logic [11:0] address, input int value, input string name);
    logic [31:0] data;
    read_stat(address, data);
    if (data != 32'(value)) begin
      $display("ERROR: %s at %h reads %0d, expected %0d", name, address, data, value);
      errors++;
    end
  endtask

  function automatic bit bench_idle();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if ((port_cells[p].size() != 0) | sending[p]) begin
        return 1'b0;
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (expected[q].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain(int limit_cycles);
    int count;
    count = 0;
    while (!bench_idle() && (count < limit_cycles)) begin
      @(posedge core_clk);
      count++;
    end
    repeat (40) @(posedge core_clk);
    if (!bench_idle()) begin
      $display("ERROR: not drained after %0d cycles", limit_cycles);
      for (int q = 0; q < QUEUES; q++) begin
        if (expected[q].size() != 0) begin
          $display("  queue %0d still expects %0d beats", q, expected[q].size());
        end
      end
      errors++;
    end
  endtask

  task automatic check_empty(string name);
    for (int p = 0; p < NUM_PORTS; p++) begin
      expect_stat(12'(32'h114 + 32'h20 * p), 0, "PORT_COUNT");
      for (int c = 0; c < CLASSES; c++) begin
        expect_stat(12'(32'h410 + 32'h20 * (8 * p + c)), 0, "CLASS_COUNT");
      end
    end
    if ((pool_count != 11'd0) | (free_count != 11'd1024)) begin
      $display("ERROR: %s pool_count %0d free_count %0d after drain", name, pool_count, free_count);
      errors++;
    end
    if (|pause_req) begin
      $display("ERROR: %s pause_req %b after drain", name, pause_req);
      errors++;
    end
    $display("%s: drained, %0d beats so far", name, beats_seen);
  endtask

  // tests
  task automatic test_basic();
    ready_mode = 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      gap[p] = 8;
    end
    for (int i = 0; i < 160; i++) begin
      make_frame(i % 4, $urandom_range(0, CLASSES - 1), $urandom_range(64, 400), 1'($urandom_range(0, 7) == 0), -1);
    end
    drain(60000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (refused_count[p] != 0) begin
        $display("ERROR: basic refused %0d frames on port %0d", refused_count[p], p);
        errors++;
      end
    end
    check_empty("basic");
  endtask

  task automatic test_refuse();
    int start_refused;
    ready_mode = 0;
    start_refused = refused_count[0];
    pool_limit = 11'd0;
    repeat (4) @(posedge core_clk);
    make_frame(0, 0, 100, 1'b0, 0);
    make_frame(0, 0, 200, 1'b0, 0);
    make_frame(0, 0, 200, 1'b0, 0);
    make_frame(0, CLASSES - 1, 130, 1'b0, -1);
    drain(5000);
    if (refused_count[0] - start_refused != 3) begin
      $display("ERROR: refuse saw %0d refusals, expected 3", refused_count[0] - start_refused);
      errors++;
    end
    expect_stat(12'h118, 3, "FRAME_DROPS");
    expect_stat(12'h414, 3, "CLASS_DROPS");
    clear_stat(12'h118);
    expect_stat(12'h118, 0, "FRAME_DROPS after clear");
    expect_stat(12'h414, 3, "CLASS_DROPS kept");

    // a lossy class below its guarantee passes the pool limit, for the whole frame
    guarantee[0 +: 11] = 11'd1;
    ready_mode = 2;
    repeat (4) @(posedge core_clk);
    make_frame(0, 0, 200, 1'b0, -1);
    make_frame(0, 0, 64, 1'b0, 0);
    repeat (200) @(posedge core_clk);
    ready_mode = 0;
    drain(5000);
    guarantee[0 +: 11] = 11'd0;
    pool_limit = 11'd540;
    make_frame(0, 0, 64, 1'b0, -1);
    drain(5000);
    expect_stat(12'h414, 4, "CLASS_DROPS");
    clear_stat(12'h414);
    expect_stat(12'h414, 0, "CLASS_DROPS after clear");
    clear_stat(12'h118);
    default_config();
    check_empty("refuse");
  endtask

  // a lossless frame at LIMIT - 1 keeps its first cell and leaves with tlast and tuser
  task automatic test_close();
    int start_refused;
    ready_mode = 0;
    start_refused = refused_count[1];
    limit[11*(8+CLASSES-1) +: 11] = 11'd1;
    repeat (4) @(posedge core_clk);
    make_frame(1, CLASSES - 1, 128, 1'b0, 1);
    drain(5000);
    if (refused_count[1] - start_refused != 1) begin
      $display("ERROR: close saw %0d refusals, expected 1", refused_count[1] - start_refused);
      errors++;
    end
    expect_stat(12'h138, 1, "FRAME_DROPS");
    expect_stat(12'(32'h414 + 32'h20 * (8 + CLASSES - 1)), 1, "CLASS_DROPS");
    clear_stat(12'h138);
    clear_stat(12'(32'h414 + 32'h20 * (8 + CLASSES - 1)));
    default_config();
    check_empty("close");
  endtask

  // with tready low the egress still takes as many cells as its output registers hold, so a four-cell frame is
  // sent first to fill them.
  task automatic fill_egress();
    ready_mode = 2;
    make_frame(3, 1, 256, 1'b0, -1);
    repeat (60) @(posedge core_clk);
  endtask

  // two enqueues on one class in consecutive cycles go through the loop bypass
  task automatic test_bypass();
    fill_egress();
    gap[0] = 0;
    make_frame(0, 0, 64, 1'b0, -1);
    make_frame(0, 0, 64, 1'b0, -1);
    repeat (40) @(posedge core_clk);
    expect_stat(12'h410, 2, "CLASS_COUNT");
    expect_stat(12'h114, 2, "PORT_COUNT");
    if (pool_count != 11'd2) begin
      $display("ERROR: bypass pool_count %0d, expected 2", pool_count);
      errors++;
    end
    ready_mode = 0;
    gap[0] = 8;
    drain(5000);
    check_empty("bypass");
  endtask

  task automatic test_cut();
    int start_refused;
    fill_egress();
    start_refused = refused_count[2];
    limit[11*(16+CLASSES-1) +: 11] = 11'd2;
    xoff[11*(16+CLASSES-1) +: 11] = 11'd2;
    xon[11*(16+CLASSES-1) +: 11] = 11'd0;
    pause_seen[2] = 1'b0;
    repeat (4) @(posedge core_clk);
    make_frame(2, CLASSES - 1, 300, 1'b0, 2);
    repeat (200) @(posedge core_clk);
    if (!pause_seen[2] | !pause_req[2]) begin
      $display("ERROR: cut did not raise pause_req[2]");
      errors++;
    end
    ready_mode = 0;
    drain(5000);
    if (refused_count[2] - start_refused != 1) begin
      $display("ERROR: cut saw %0d refusals, expected 1", refused_count[2] - start_refused);
      errors++;
    end
    expect_stat(12'h158, 1, "FRAME_DROPS");
    clear_stat(12'h158);
    clear_stat(12'(32'h414 + 32'h20 * (16 + CLASSES - 1)));
    default_config();
    check_empty("cut");
  endtask

  // full write rate on every port with thresholds out of the way, so that no frame is refused
  task automatic test_stress();
    ready_mode = 1;
    pool_limit = 11'd1020;
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_quota[11*p +: 11] = 11'd1024;
      for (int c = 0; c < 8; c++) begin
        limit[11*(8*p+c) +: 11] = 11'd1024;
        xoff[11*(8*p+c) +: 11] = 11'd1024;
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      gap[p] = 1;
    end
    for (int i = 0; i < 400; i++) begin
      make_frame(i % 4, $urandom_range(0, CLASSES - 1), ($urandom_range(0, 3) == 0) ? $urandom_range(65, 1518) : $urandom_range(64, 200), 1'($urandom_range(0, 7) == 0), -1);
    end
    drain(100000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      gap[p] = 8;
      if (refused_count[p] != 0) begin
        $display("ERROR: stress refused %0d frames on port %0d", refused_count[p], p);
        errors++;
      end
    end
    default_config();
    check_empty("stress");
  endtask

  // a second frame commits to the queue while its single frame is leaving
  task automatic test_tail_race();
    ready_mode = 1;
    for (int delay = 1; delay <= 20; delay++) begin
      gap[3] = delay;
      make_frame(3, RACE_CLASS, 64, 1'b0, -1);
      make_frame(3, RACE_CLASS, 64 + 64 * (delay % 2), 1'b0, -1);
      make_frame(3, RACE_CLASS, 64, 1'b0, -1);
      drain(2000);
    end
    gap[3] = 8;
    check_empty("tail race");
  endtask

  task automatic test_latency();
    int sizes [4] = '{64, 65, 128, 1518};
    ready_mode = 0;
    gap[0] = 8;
    for (int i = 0; i < 4; i++) begin
      repeat (20) @(posedge core_clk);
      latency = -1;
      write_cycle = 0;
      latency_watch = 1'b1;
      make_frame(0, 0, sizes[i], 1'b0, -1);
      drain(5000);
      if ((latency < 0) | (latency > LATENCY_BOUND)) begin
        $display("ERROR: latency %0d cycles for %0d bytes", latency, sizes[i]);
        errors++;
      end else begin
        $display("latency: %0d bytes, %0d cycles from the last cell write to tvalid", sizes[i], latency);
      end
    end
    check_empty("latency");
  endtask

  initial begin
    string test;
    for (int p = 0; p < NUM_PORTS; p++) begin
      gap[p] = 8;
      refused_count[p] = 0;
      sending[p] = 1'b0;
      wait_count[p] = 0;
      refused_valid[p] = 1'b0;
      pause_seen[p] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    default_config();
    reset_dut();
    if ((pool_count != 11'd0) | (free_count != 11'd1024)) begin
      $display("ERROR: counts after reset %0d %0d", pool_count, free_count);
      errors++;
    end
    if ((test == "all") | (test == "latency")) begin
      test_latency();
    end
    if ((test == "all") | (test == "basic")) begin
      test_basic();
    end
    if ((test == "all") | (test == "stress")) begin
      test_stress();
    end
    if ((test == "all") | (test == "refuse")) begin
      test_refuse();
    end
    if ((test == "all") | (test == "close")) begin
      test_close();
    end
    if ((test == "all") | (test == "bypass")) begin
      test_bypass();
    end
    if ((test == "all") | (test == "cut")) begin
      test_cut();
    end
    if ((test == "all") | (test == "tail_race")) begin
      test_tail_race();
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
