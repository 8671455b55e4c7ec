`timescale 1ns / 1ps

module ahb_regs_tb #(
  parameter int NUM_CLASSES = 8
);

  localparam logic [2:0] TOP_CLASS = 3'(NUM_CLASSES - 1);
  localparam int POOL_LIMIT_RESET = 1020 - 4 * 96 - 4 * 24;

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_reset;
  logic core_reset;
  logic core_in_reset;

  always #0.3546 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  assign ahb_reset = ~hresetn;

  // ahb master side
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // crossing
  logic        request;
  logic [11:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;

  // configuration and status
  logic [15:0]  marker_spacing;
  logic [10:0]  max_frame;
  logic [10:0]  pool_limit;
  logic [43:0]  port_quota;
  logic [31:0]  lossless_mask;
  logic [11:0]  default_class;
  logic [95:0]  pcp_map;
  logic [63:0]  pause_quanta;
  logic [351:0] xoff;
  logic [351:0] xon;
  logic [351:0] guarantee;
  logic [351:0] limit;
  logic [15:0]  lane_locked = '0;
  logic [3:0]   port_aligned = '0;
  logic [3:0]   skew_error = '0;
  logic [15:0]  lane_overflow = '0;
  logic [15:0]  lane_overflow_clear;
  logic [3:0]   pause_req = '0;
  logic [10:0]  pool_count = '0;
  logic [10:0]  free_count = 11'd1024;
  logic         stat_read;
  logic         stat_clear;
  logic [11:0]  stat_addr;
  logic [31:0]  stat_data;

  ibuf_sync_reset u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out   (core_reset)
  );

  ibuf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_hreset_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  ibuf_ahb u_ahb (
    .hclk           (hclk),
    .ahb_reset      (ahb_reset),
    .core_in_reset  (core_in_reset),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata)
  );

  ibuf_regs #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_regs (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .scan_en             (1'b0),
    .request             (request),
    .request_addr        (request_addr),
    .request_write       (request_write),
    .request_wdata       (request_wdata),
    .acknowledge         (acknowledge),
    .response_rdata      (response_rdata),
    .marker_spacing      (marker_spacing),
    .max_frame           (max_frame),
    .pool_limit          (pool_limit),
    .port_quota          (port_quota),
    .lossless_mask       (lossless_mask),
    .default_class       (default_class),
    .pcp_map             (pcp_map),
    .pause_quanta        (pause_quanta),
    .xoff                (xoff),
    .xon                 (xon),
    .guarantee           (guarantee),
    .limit               (limit),
    .lane_locked         (lane_locked),
    .port_aligned        (port_aligned),
    .skew_error          (skew_error),
    .lane_overflow       (lane_overflow),
    .lane_overflow_clear (lane_overflow_clear),
    .pause_req           (pause_req),
    .pool_count          (pool_count),
    .free_count          (free_count),
    .stat_read           (stat_read),
    .stat_clear          (stat_clear),
    .stat_addr           (stat_addr),
    .stat_data           (stat_data)
  );

  // statistics port model, data two cycles after the read
  logic [31:0] stat_stage = '0;
  logic [31:0] stat_data_q = '0;
  int stat_reads = 0;
  int stat_clears = 0;
  logic [11:0] last_clear_addr = '0;
  int overflow_clear_pulses = 0;
  logic [15:0] last_overflow_clear = '0;

  function automatic logic [31:0] stat_value(input logic [11:0] addr);
    return {8'hC3, 12'h5A0, addr};
  endfunction

  always @(posedge core_clk) begin
    stat_stage <= stat_read ? stat_value(stat_addr) : 32'hDEAD_BEEF;
    stat_data_q <= stat_stage;
    if (stat_read) begin
      stat_reads <= stat_reads + 1;
    end
    if (stat_clear) begin
      stat_clears <= stat_clears + 1;
      last_clear_addr <= stat_addr;
    end
    if (lane_overflow_clear != '0) begin
      overflow_clear_pulses <= overflow_clear_pulses + 1;
      last_overflow_clear <= lane_overflow_clear;
    end
  end

  assign stat_data = stat_data_q;

  // error bookkeeping
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("%s at %0t", text, $time);
  endtask

  // response shape and reset behaviour
  logic error_first = 1'b0;
  int reset_edges = 0;

  always @(negedge hclk) begin
    if (error_first & ~(hresp & hreadyout)) begin
      fail("second error cycle missing");
    end
    if (hresp & hreadyout & ~error_first) begin
      fail("error without a first cycle");
    end
    error_first <= hresp & ~hreadyout;
    reset_edges <= hresetn ? 0 : reset_edges + 1;
    if ((reset_edges > 0) & ~(hreadyout & ~hresp)) begin
      fail("slave not idle during hresetn");
    end
  end

  // request and core reset edges, for the rule that only a request raised after a core reset is performed
  realtime request_rise_time = 0;
  realtime core_reset_end_time = 0;

  always @(posedge request) begin
    request_rise_time = $realtime;
  end

  always @(negedge core_reset) begin
    core_reset_end_time = $realtime;
  end

  // watchdog
  initial begin
    #200000;
    fail("watchdog");
    $finish;
  end

  // ahb transfers
  // the master drives and samples at the falling edge, every task starts and ends there
  task automatic address_phase(input logic [11:0] addr, input logic write, input logic [2:0] size);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic wait_ready();
    while (!hreadyout) begin
      @(negedge hclk);
    end
  endtask

  task automatic transfer(input logic [11:0] addr, input logic write, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    address_phase(addr, write, size);
    wait_ready();
    @(negedge hclk);
    bus_idle();
    hwdata = wdata;
    wait_ready();
    rdata = hrdata;
    error = hresp;
    @(negedge hclk);
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    transfer(addr, 1'b1, 3'b010, data, rdata, error);
    if (error) begin
      fail($sformatf("write %h got ERROR", addr));
    end
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    transfer(addr, 1'b0, 3'b010, 32'h0, data, error);
    if (error) begin
      fail($sformatf("read %h got ERROR", addr));
    end
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read_word(addr, data);
    if (data !== expected) begin
      fail($sformatf("read %h gave %h, expected %h", addr, data, expected));
    end
  endtask

  // register model
  logic [15:0] model_marker;
  logic [10:0] model_max_frame;
  logic [10:0] model_pool_limit;
  logic [10:0] model_quota [4];
  logic [7:0]  model_mask [4];
  logic [2:0]  model_default [4];
  logic [23:0] model_pcp [4];
  logic [15:0] model_quanta [4];
  logic [10:0] model_class [32][4];

  function automatic logic [2:0] clamp_class(input logic [2:0] value);
    return (value > TOP_CLASS) ? TOP_CLASS : value;
  endfunction

  function automatic logic [23:0] clamp_map(input logic [23:0] value);
    logic [23:0] result;
    for (int k = 0; k < 8; k++) begin
      result[3*k +: 3] = clamp_class(value[3*k +: 3]);
    end
    return result;
  endfunction

  task automatic model_reset();
    model_marker = 16'd16384;
    model_max_frame = 11'd1522;
    model_pool_limit = 11'(POOL_LIMIT_RESET);
    for (int p = 0; p < 4; p++) begin
      model_quota[p] = 11'd512;
      model_mask[p] = 8'(1 << (NUM_CLASSES - 1));
      model_default[p] = 3'd0;
      for (int k = 0; k < 8; k++) begin
        model_pcp[p][3*k +: 3] = 3'((k * NUM_CLASSES) / 8);
      end
      model_quanta[p] = 16'hFFFF;
    end
    for (int q = 0; q < 32; q++) begin
      model_class[q][0] = 11'd64;
      model_class[q][1] = 11'd32;
      model_class[q][2] = 11'd0;
      model_class[q][3] = 11'd96;
    end
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    int p;
    int c;
    int q;
    int word;
    if (addr == 12'h000) return {16'h1B0F, 8'(NUM_CLASSES), 8'h01};
    if (addr == 12'h004) return 32'(model_marker);
    if (addr == 12'h008) return 32'(model_max_frame);
    if (addr == 12'h00C) return 32'(model_pool_limit);
    if (addr == 12'h010) return 32'(lane_locked);
    if (addr == 12'h014) return {24'b0, pause_req, port_aligned};
    if (addr == 12'h018) return 32'(lane_overflow);
    if (addr == 12'h01C) return 32'(pool_count);
    if (addr == 12'h020) return 32'(free_count);
    if (addr >= 12'h100 && addr < 12'h180) begin
      p = (addr >> 5) & 3;
      word = (addr >> 2) & 7;
      case (word)
        0: return 32'(model_quota[p]);
        1: return 32'(model_mask[p]);
        2: return 32'(model_default[p]);
        3: return 32'(model_pcp[p]);
        4: return 32'(model_quanta[p]);
        5: return stat_value(addr);
        6: return stat_value(addr);
        default: return 32'h0;
      endcase
    end
    if (addr >= 12'h400 && addr < 12'h800) begin
      q = (addr >> 5) & 31;
      c = q % 8;
      word = (addr >> 2) & 7;
      if (c >= NUM_CLASSES) return 32'h0;
      if (word < 4) return 32'(model_class[q][word]);
      if (word < 6) return stat_value(addr);
      return 32'h0;
    end
    return 32'h0;
  endfunction

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data);
    int p;
    int c;
    int q;
    int word;
    if (addr == 12'h004) model_marker = (data[15:0] < 16'd128) ? 16'd128 : data[15:0];
    if (addr == 12'h008) model_max_frame = (data[10:0] > 11'd1536) ? 11'd1536 : data[10:0];
    if (addr == 12'h00C) model_pool_limit = data[10:0];
    if (addr >= 12'h100 && addr < 12'h180) begin
      p = (addr >> 5) & 3;
      word = (addr >> 2) & 7;
      case (word)
        0: model_quota[p] = data[10:0];
        1: model_mask[p] = data[7:0] & 8'((1 << NUM_CLASSES) - 1);
        2: model_default[p] = clamp_class(data[2:0]);
        3: model_pcp[p] = clamp_map(data[23:0]);
        4: model_quanta[p] = data[15:0];
        default: ;
      endcase
    end
    if (addr >= 12'h400 && addr < 12'h800) begin
      q = (addr >> 5) & 31;
      c = q % 8;
      word = (addr >> 2) & 7;
      if (c < NUM_CLASSES && word < 4) model_class[q][word] = data[10:0];
    end
  endtask

  task automatic check_outputs(input string where);
    if (marker_spacing !== model_marker) fail({where, ": marker_spacing"});
    if (max_frame !== model_max_frame) fail({where, ": max_frame"});
    if (pool_limit !== model_pool_limit) fail({where, ": pool_limit"});
    for (int p = 0; p < 4; p++) begin
      if (port_quota[11*p +: 11] !== model_quota[p]) fail($sformatf("%s: port_quota %0d", where, p));
      if (lossless_mask[8*p +: 8] !== model_mask[p]) fail($sformatf("%s: lossless_mask %0d", where, p));
      if (default_class[3*p +: 3] !== model_default[p]) fail($sformatf("%s: default_class %0d", where, p));
      if (pcp_map[24*p +: 24] !== model_pcp[p]) fail($sformatf("%s: pcp_map %0d", where, p));
      if (pause_quanta[16*p +: 16] !== model_quanta[p]) fail($sformatf("%s: pause_quanta %0d", where, p));
    end
    for (int q = 0; q < 32; q++) begin
      logic [10:0] expected [4];
      for (int k = 0; k < 4; k++) begin
        expected[k] = ((q % 8) < NUM_CLASSES) ? model_class[q][k] : 11'd0;
      end
      if (xoff[11*q +: 11] !== expected[0]) fail($sformatf("%s: xoff %0d", where, q));
      if (xon[11*q +: 11] !== expected[1]) fail($sformatf("%s: xon %0d", where, q));
      if (guarantee[11*q +: 11] !== expected[2]) fail($sformatf("%s: guarantee %0d", where, q));
      if (limit[11*q +: 11] !== expected[3]) fail($sformatf("%s: limit %0d", where, q));
    end
  endtask

  task automatic write_checked(input logic [11:0] addr, input logic [31:0] data);
    write_word(addr, data);
    model_write(addr, data);
    check_read(addr, model_read(addr));
  endtask

  // every register address of the map, mapped or not
  logic [11:0] addresses [$];

  task automatic build_addresses();
    for (int a = 0; a < 12'h028; a += 4) addresses.push_back(12'(a));
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 8; w++) addresses.push_back(12'(12'h100 + 32 * p + 4 * w));
    end
    for (int q = 0; q < 32; q++) begin
      for (int w = 0; w < 8; w++) addresses.push_back(12'(12'h400 + 32 * q + 4 * w));
    end
    addresses.push_back(12'h0FC);
    addresses.push_back(12'h200);
    addresses.push_back(12'h800);
    addresses.push_back(12'hFFC);
  endtask

  task automatic full_reset();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (40) @(posedge core_clk);
    @(negedge hclk);
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge hclk);
    model_reset();
  endtask

  task automatic wait_core_ready();
    while (core_in_reset !== 1'b0) @(negedge hclk);
    @(negedge hclk);
  endtask

  // core reset of 32 cycles, delay counted in core cycles from the address phase
  task automatic core_reset_pulse(input int delay);
    repeat (delay) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (32) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  logic [31:0] data;
  logic error;
  int before_reads;
  int before_clears;
  int outcome_okay;
  int outcome_error;
  int written;
  int unwritten;

  initial begin
    build_addresses();
    full_reset();

    // reset values and read of every address
    check_read(12'h000, {16'h1B0F, 8'(NUM_CLASSES), 8'h01});
    foreach (addresses[i]) begin
      check_read(addresses[i], model_read(addresses[i]));
    end
    check_outputs("reset");
    if (pool_limit != 11'(POOL_LIMIT_RESET)) fail("pool limit reset");

    // every read-write register
    foreach (addresses[i]) begin
      data = $urandom();
      write_checked(addresses[i], data);
    end
    check_outputs("random writes");

    // limits of the clamped fields
    write_checked(12'h004, 32'd5);
    write_checked(12'h004, 32'd128);
    write_checked(12'h004, 32'd129);
    write_checked(12'h008, 32'd2047);
    write_checked(12'h008, 32'd1536);
    write_checked(12'h008, 32'd64);
    write_checked(12'h108, 32'h7);
    write_checked(12'h12C, 32'hFFFFFF);
    write_checked(12'h14C, 32'h0FAC688);
    check_outputs("clamps");

    // read-only status
    lane_locked = 16'hA5C3;
    port_aligned = 4'b1010;
    pause_req = 4'b0110;
    lane_overflow = 16'h0F0F;
    pool_count = 11'd345;
    free_count = 11'd678;
    write_word(12'h010, 32'h0);
    write_word(12'h01C, 32'h0);
    write_word(12'h020, 32'h0);
    check_read(12'h010, 32'hA5C3);
    check_read(12'h014, 32'h0000_006A);
    check_read(12'h01C, 32'd345);
    check_read(12'h020, 32'd678);
    check_outputs("read-only writes");

    // skew error sticky and its clear
    @(negedge core_clk);
    skew_error = 4'b1001;
    @(negedge core_clk);
    skew_error = 4'b0000;
    @(negedge hclk);
    check_read(12'h014, 32'h0000_096A);
    write_word(12'h014, 32'h0000_0100);
    check_read(12'h014, 32'h0000_086A);
    write_word(12'h014, 32'hFFFF_FFFF);
    check_read(12'h014, 32'h0000_006A);

    // overflow clear is one pulse with the written ones
    before_clears = overflow_clear_pulses;
    write_word(12'h018, 32'h0000_0303);
    if (overflow_clear_pulses != before_clears + 1) fail("lane overflow clear pulse count");
    if (last_overflow_clear != 16'h0303) fail("lane overflow clear value");
    check_read(12'h018, 32'h0F0F);

    // statistics reads and clears
    before_reads = stat_reads;
    check_read(12'h114, stat_value(12'h114));
    check_read(12'h178, stat_value(12'h178));
    check_read(12'h410, stat_value(12'h410));
    check_read(12'h7F4, ((31 % 8) < NUM_CLASSES) ? stat_value(12'h7F4) : 32'h0);
    if (stat_reads != before_reads + (((31 % 8) < NUM_CLASSES) ? 4 : 3)) fail("stat read count");
    before_clears = stat_clears;
    write_word(12'h138, 32'h0);
    if (stat_clears != before_clears + 1 || last_clear_addr != 12'h138) fail("frame drop clear");
    write_word(12'h434, 32'h1234);
    if (stat_clears != before_clears + 2 || last_clear_addr != 12'h434) fail("class drop clear");
    write_word(12'h114, 32'h0);
    write_word(12'h430, 32'h0);
    if (stat_clears != before_clears + 2) fail("clear on a count register");

    // illegal sizes and alignments
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      transfer(12'h004, 1'b1, 3'(size), 32'd999, data, error);
      if (!error) fail($sformatf("size %0d not refused", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      transfer(12'(12'h004 + offset), 1'b1, 3'b010, 32'd999, data, error);
      if (!error) fail($sformatf("offset %0d not refused", offset));
      transfer(12'(12'h004 + offset), 1'b0, 3'b010, 32'd0, data, error);
      if (!error) fail($sformatf("read offset %0d not refused", offset));
    end
    check_outputs("illegal writes");
    check_read(12'h004, model_read(12'h004));

    // a legal write in the second cycle of an error response
    address_phase(12'h00A, 1'b1, 3'b010);
    wait_ready();
    @(negedge hclk);
    address_phase(12'h00C, 1'b1, 3'b010);
    hwdata = 32'd1;
    wait_ready();
    if (!hresp) fail("pipelined error missing");
    @(negedge hclk);
    bus_idle();
    hwdata = 32'd300;
    wait_ready();
    if (hresp) fail("write after error refused");
    @(negedge hclk);
    model_write(12'h00C, 32'd300);
    check_read(12'h00C, 32'd300);

    // access while the core is in reset
    core_rst_n = 1'b0;
    repeat (8) @(negedge hclk);
    transfer(12'h004, 1'b1, 3'b010, 32'd4000, data, error);
    if (!error) fail("write during core reset not refused");
    transfer(12'h000, 1'b0, 3'b010, 32'd0, data, error);
    if (!error) fail("read during core reset not refused");
    core_rst_n = 1'b1;
    model_reset();
    wait_core_ready();
    check_read(12'h000, {16'h1B0F, 8'(NUM_CLASSES), 8'h01});
    check_outputs("after core reset");

    // access in the first cycle after hresetn
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    address_phase(12'h008, 1'b1, 3'b010);
    wait_ready();
    @(negedge hclk);
    bus_idle();
    hwdata = 32'd777;
    wait_ready();
    if (hresp) fail("first write after hresetn refused");
    @(negedge hclk);
    model_write(12'h008, 32'd777);
    check_read(12'h008, 32'd777);
    hresetn = 1'b0;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    check_read(12'h008, 32'd777);

    // core reset in each cycle of a write
    outcome_okay = 0;
    outcome_error = 0;
    for (int delay = 0; delay < 26; delay++) begin
      write_word(12'h420, 32'd500);
      model_write(12'h420, 32'd500);
      fork
        transfer(12'h420, 1'b1, 3'b010, 32'd321, data, error);
        core_reset_pulse(delay);
      join
      if (error) outcome_error++;
      else outcome_okay++;
      model_reset();
      wait_core_ready();
      check_read(12'h420, 32'd64);
      check_outputs($sformatf("core reset in write, cycle %0d", delay));
    end
    $display("core reset in write: %0d okay, %0d error", outcome_okay, outcome_error);
    if (outcome_okay == 0 || outcome_error == 0) fail("core reset sweep missed one outcome");

    // a core reset below the minimum length must still never perform a request from before it
    for (int delay = 0; delay < 26; delay++) begin
      write_word(12'h420, 32'd500);
      fork
        transfer(12'h420, 1'b1, 3'b010, 32'd321, data, error);
        begin
          repeat (delay) @(posedge core_clk);
          #0.1;
          core_rst_n = 1'b0;
          repeat (4) @(posedge core_clk);
          #0.1;
          core_rst_n = 1'b1;
        end
      join
      repeat (4) @(negedge hclk);
      wait_core_ready();
      read_word(12'h420, data);
      if (data == 32'd321 && request_rise_time < core_reset_end_time) begin
        fail($sformatf("request from before a short core reset performed, cycle %0d", delay));
      end else if (data != 32'd321 && data != 32'd64) begin
        fail($sformatf("short core reset left %h", data));
      end
      model_reset();
      model_write(12'h420, data);
      check_outputs($sformatf("short core reset in write, cycle %0d", delay));
    end

    // core reset in each cycle of a read
    outcome_okay = 0;
    outcome_error = 0;
    for (int delay = 0; delay < 26; delay++) begin
      write_word(12'h428, 32'd17);
      model_write(12'h428, 32'd17);
      fork
        transfer(12'h428, 1'b0, 3'b010, 32'd0, data, error);
        core_reset_pulse(delay);
      join
      if (error) begin
        outcome_error++;
      end else begin
        outcome_okay++;
        if (data !== 32'd17) fail($sformatf("read cut by core reset gave %h", data));
      end
      model_reset();
      wait_core_ready();
      check_read(12'h428, 32'd0);
    end
    $display("core reset in read: %0d okay, %0d error", outcome_okay, outcome_error);
    if (outcome_okay == 0 || outcome_error == 0) fail("core reset sweep missed one outcome");

    // hresetn in mid-write, then a write in the first cycle after it
    written = 0;
    unwritten = 0;
    for (int delay = 0; delay < 8; delay++) begin
      write_word(12'h420, 32'd11);
      model_write(12'h420, 32'd11);
      write_word(12'h424, 32'd22);
      model_write(12'h424, 32'd22);
      address_phase(12'h420, 1'b1, 3'b010);
      wait_ready();
      @(negedge hclk);
      bus_idle();
      hwdata = 32'd1000;
      repeat (delay) @(negedge hclk);
      hresetn = 1'b0;
      hwdata = 32'hFFFF_FFFF;
      repeat (4) @(negedge hclk);
      hresetn = 1'b1;
      address_phase(12'h424, 1'b1, 3'b010);
      wait_ready();
      @(negedge hclk);
      bus_idle();
      hwdata = 32'd2000;
      wait_ready();
      if (hresp) fail("first write after mid-write hresetn refused");
      @(negedge hclk);
      read_word(12'h420, data);
      if (data == 32'd1000) begin
        written++;
      end else if (data == 32'd11) begin
        unwritten++;
      end else begin
        fail($sformatf("register cut by hresetn holds %h", data));
      end
      model_write(12'h420, data);
      model_write(12'h424, 32'd2000);
      check_read(12'h424, 32'd2000);
      check_outputs($sformatf("hresetn in write, cycle %0d", delay));
    end
    $display("hresetn in write: %0d written, %0d not written", written, unwritten);
    if (written == 0 || unwritten == 0) fail("hresetn sweep missed one outcome");

    repeat (4) @(negedge hclk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
