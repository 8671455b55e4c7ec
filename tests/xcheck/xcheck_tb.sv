`timescale 1ns/1ps

module xcheck_tb;

  import pcs_model::*;

  localparam real CORE_HALF = 0.3546;
  localparam real LANE_HALF = 3.2;
  localparam real HOST_HALF = 1.25;
  localparam int SPACING = 128;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_EDGES = 8;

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

  // lane rows, with a marker row every SPACING rows
  logic [65:0] port_blocks [4][$];
  int          rows = 0;
  scrambler    transmit [4];

  initial begin
    for (int p = 0; p < 4; p++) begin
      transmit[p] = new();
    end
  end

  always @(negedge lane_clock) begin
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 4; l++) begin
        if (rows % SPACING == 0) begin
          rx_data[66*(4*p + l) +: 66] <= marker_block(l);
        end else if (port_blocks[p].size() != 0) begin
          rx_data[66*(4*p + l) +: 66] <= transmit[p].scramble(port_blocks[p].pop_front());
        end else begin
          rx_data[66*(4*p + l) +: 66] <= transmit[p].scramble(idle_block());
        end
      end
    end
    rows++;
    rx_valid <= 16'hffff;
  end

  task automatic queue_frames(int port, int count, int seed);
    logic [65:0] blocks [$];
    for (int i = 0; i < count; i++) begin
      encode(make_frame(64 + 97 * ((seed + i) % 7), 1'b1, seed + i), blocks);
      for (int k = 0; k < 4; k++) begin
        blocks.push_back(idle_block());
      end
    end
    foreach (blocks[i]) begin
      port_blocks[port].push_back(blocks[i]);
    end
  endtask

  // register access, one at a time
  task automatic register_access(bit write, logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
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
  endtask

  // Every control output is sampled on its own clock, from a few edges into reset to the end of the run.
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  string first_unknown = "";

  task automatic note(string name, bit is_unknown);
    samples++;
    if (is_unknown) begin
      unknown++;
      if (first_unknown == "") begin
        first_unknown = $sformatf("%s at %0t", name, $time);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      note("m_axis_tvalid", $isunknown(m_axis_tvalid));
      note("m_axis_tlast", $isunknown(m_axis_tlast));
      note("m_axis_tuser", $isunknown(m_axis_tuser));
      note("m_axis_tdest", $isunknown(m_axis_tdest));
      note("m_axis_tkeep", $isunknown(m_axis_tkeep));
      note("pause_req", $isunknown(pause_req));
      note("scan_out", $isunknown(scan_out));
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      note("hreadyout", $isunknown(hreadyout));
      note("hresp", $isunknown(hresp));
    end
  end

  int frames = 0;

  always @(posedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tlast === 1'b1) begin
      frames++;
    end
  end

  task automatic verdict(string fault);
    $display("xcheck: %0d samples of the control outputs, %0d unknown, %0d frames out", samples, unknown, frames);
    if (unknown != 0) begin
      $error("XCHECK FAIL: the first unknown output was %s", first_unknown);
    end else if (fault != "") begin
      $error("XCHECK FAIL: %s", fault);
    end else if (samples == 0 || frames == 0) begin
      $error("XCHECK FAIL: the run sampled nothing or sent no frame");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  endtask

  initial begin
    #(100us);
    verdict("watchdog");
  end

  initial begin
    // a test case may leave the core out of reset, which must show as unknown outputs
    if ($test$plusargs("skip_core_reset")) begin
      core_rst_n = 1'b1;
    end

    // every reset asserted from the start, with the clocks running
    repeat (SETTLE_EDGES) @(posedge hclk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    hresetn <= 1'b1;
    lane_rst_n <= '1;
    core_rst_n <= 1'b1;

    // registers, then traffic on every port with the stream stalling now and then
    repeat (40) @(posedge core_clk);
    register_access(1'b1, 12'h004, SPACING);
    register_access(1'b0, 12'h000, 0);
    register_access(1'b0, 12'h014, 0);
    fork
      wait (&dut.port_aligned);
      begin
        #(50us);
        verdict("the ports never aligned");
      end
    join_any
    disable fork;
    for (int p = 0; p < 4; p++) begin
      queue_frames(p, 6, 10 * p);
    end
    fork
      begin
        repeat (3000) begin
          @(posedge core_clk);
          m_axis_tready <= ($urandom % 4) != 0;
        end
        m_axis_tready <= 1'b1;
      end
      begin
        register_access(1'b0, 12'h01c, 0);
        register_access(1'b0, 12'h114, 0);
        register_access(1'b1, 12'h118, 0);
      end
    join
    repeat (2000) @(posedge core_clk);

    verdict("");
  end

endmodule
