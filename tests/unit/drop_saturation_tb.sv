`timescale 1ns/1ps

module drop_saturation_tb;

  import ibuf_pkg::*;

  localparam logic [31:0] TOP = 32'hFFFF_FFFF;

  logic                    core_clk = 1'b0;
  logic                    core_rst_n = 1'b0;
  logic                    enqueue_valid = 1'b0;
  logic [1:0]              enqueue_port = '0;
  logic [2:0]              enqueue_class = '0;
  logic                    enqueue_cut = 1'b0;
  logic [NUM_PORTS-1:0]    frame_lost = '0;
  logic                    stat_read = 1'b0;
  logic                    stat_clear = 1'b0;
  logic [11:0]             stat_addr = '0;
  logic [31:0]             stat_data;
  logic [32*11-1:0]        guarantee;
  logic [NUM_PORTS-1:0]    frame_refused;
  int                      cases = 0;
  int                      failed = 0;

  always #5 core_clk = ~core_clk;

  // class 0 of every port is always admitted and class 1 always refused
  always_comb begin
    guarantee = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      guarantee[11*(8*p) +: 11] = 11'h7FF;
    end
  end

  ibuf_admit #(
    .NUM_CLASSES (8)
  ) dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .stall          (1'b0),
    .enqueue_valid  (enqueue_valid),
    .enqueue_port   (enqueue_port),
    .enqueue_class  (enqueue_class),
    .enqueue_first  (1'b1),
    .enqueue_last   (1'b1),
    .enqueue_error  (1'b0),
    .enqueue_cut    (enqueue_cut),
    .enqueue_cell   (10'd0),
    .enqueue_bytes  (7'd64),
    .dequeue_valid  (1'b0),
    .dequeue_queue  (5'd0),
    .dequeue_cell   (10'd0),
    .dequeue_next   (10'd0),
    .dequeue_end    (1'b0),
    .dequeue_stale  (1'b0),
    .dequeue_pooled (1'b0),
    .dequeue_take   (),
    .pool_limit     (11'h7FF),
    .port_quota     ('0),
    .lossless_mask  ('0),
    .xoff           ('0),
    .xon            ('0),
    .guarantee      (guarantee),
    .limit          ('0),
    .event_valid    (),
    .event_dequeue  (),
    .event_admit    (),
    .event_port     (),
    .event_queue    (),
    .event_cell     (),
    .event_bytes    (),
    .event_first    (),
    .event_last     (),
    .event_error    (),
    .event_pooled   (),
    .event_next     (),
    .event_end      (),
    .event_stale    (),
    .frame_refused  (frame_refused),
    .cell_decided   (),
    .frame_lost     (frame_lost),
    .xoff_state     (),
    .stat_read      (stat_read),
    .stat_clear     (stat_clear),
    .stat_addr      (stat_addr),
    .stat_data      (stat_data),
    .pool_count     (),
    .free_count     ()
  );

  function automatic logic [11:0] drops_address(int port);
    return 12'(32'h118 + 32'h20 * port);
  endfunction

  // The counter is preset between edges, when no step and no clear is pending, so the counter's own process
  // leaves the value alone until the events of the case arrive.
  task automatic preset(int port, logic [31:0] value);
    @(negedge core_clk);
    dut.frame_drops[port] = value;
  endtask

  task automatic read_drops(int port, output logic [31:0] value);
    @(negedge core_clk);
    stat_read = 1'b1;
    stat_addr = drops_address(port);
    @(negedge core_clk);
    stat_read = 1'b0;
    @(negedge core_clk);
    value = stat_data;
  endtask

  // A cut cell is admitted and a refused cell follows it in the next cycle, so the cut (one cycle after the
  // commit) and the refusal (at the commit) of one port reach the counter together, on the fourth edge after
  // the first cell. frame_lost and the clear are lined up with them.
  task automatic step_case(int port, logic [31:0] start, bit refusal, bit cut, bit lost, bit clear,
                           logic [31:0] expected, string name);
    logic [31:0] value;
    int          step;
    bit          ok = 1'b1;

    step = int'(refusal) + int'(cut) + int'(lost);
    preset(port, start);

    @(negedge core_clk);
    enqueue_valid = cut;
    enqueue_port = 2'(port);
    enqueue_class = 3'd0;
    enqueue_cut = 1'b1;

    @(negedge core_clk);
    enqueue_valid = refusal;
    enqueue_class = 3'd1;
    enqueue_cut = 1'b0;

    @(negedge core_clk);
    enqueue_valid = 1'b0;
    stat_clear = clear;
    stat_addr = drops_address(port);

    @(negedge core_clk);
    stat_clear = 1'b0;
    frame_lost[port] = lost;
    if ({dut.drop_port[port], dut.cut_port[port], dut.clear_port[port]} != {refusal, cut, clear}) begin
      $display("DROP SATURATION FAIL: %s, port %0d: the events did not meet in one cycle", name, port);
      ok = 1'b0;
    end

    @(negedge core_clk);
    frame_lost = '0;

    read_drops(port, value);
    if (value !== expected) begin
      $display("DROP SATURATION FAIL: %s, port %0d: 0x%08h plus %0d reads 0x%08h, expected 0x%08h",
               name, port, start, step, value, expected);
      ok = 1'b0;
    end else begin
      $display("port %0d %s: 0x%08h + %0d -> 0x%08h", port, name, start, step, value);
    end

    cases++;
    if (!ok) begin
      failed++;
    end
  endtask

  initial begin
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    for (int p = 0; p < NUM_PORTS; p++) begin
      step_case(p, 32'hFFFF_FFFE, 1, 1, 0, 0, TOP, "two below the top");
      step_case(p, 32'hFFFF_FFFE, 0, 1, 1, 0, TOP, "two below the top");
      step_case(p, 32'hFFFF_FFFD, 1, 1, 1, 0, TOP, "three below the top");
      step_case(p, 32'hFFFF_FFFD, 1, 0, 1, 0, TOP, "three below the top");
      step_case(p, TOP, 1, 1, 1, 0, TOP, "at the top");
      step_case(p, TOP, 1, 1, 0, 0, TOP, "at the top");
      step_case(p, TOP, 0, 0, 1, 0, TOP, "at the top");
      step_case(p, 32'hFFFF_FFFC, 1, 1, 1, 0, TOP, "four below the top");
      step_case(p, 32'hFFFF_FFFC, 1, 1, 0, 0, 32'hFFFF_FFFE, "four below the top");
      step_case(p, TOP, 1, 1, 0, 1, 32'd2, "clear at the top");
      step_case(p, TOP, 1, 1, 1, 1, 32'd3, "clear at the top");
    end

    if (failed == 0) begin
      $display("DROP SATURATION PASS");
      $finish;
    end
    $fatal(1, "DROP SATURATION FAIL: %0d of %0d cases", failed, cases);
  end

  initial begin
    #100us;
    $fatal(1, "DROP SATURATION FAIL: watchdog");
  end

endmodule
