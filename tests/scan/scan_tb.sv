`timescale 1ns/10ps

module scan_tb;

  localparam int CHAINS = 32;
  localparam int EXTRA = 96;
  localparam int DEPTH = 4096;
  localparam real HALF_PERIOD = 5.0;

  logic        scan_clk;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  int length [CHAINS];
  int invert [CHAINS];
  bit sent [CHAINS][DEPTH];
  logic [15:0] pattern [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int failed;
  logic expected;

  // every input but the test controls is held at rest
  dalkeith_ibuf dut (
    .core_clk      (1'b0),
    .core_rst_n    (1'b1),
    .rxclk         (16'h0000),
    .lane_rst_n    (16'hffff),
    .rx_data       ('0),
    .rx_valid      (16'h0000),
    .pause_req     (),
    .pause_quanta  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .m_axis_tkeep  (),
    .m_axis_tlast  (),
    .m_axis_tdest  (),
    .m_axis_tuser  (),
    .hclk          (1'b0),
    .hresetn       (1'b1),
    .hsel          (1'b0),
    .haddr         (12'h000),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'b010),
    .hwdata        (32'h0),
    .hready        (1'b1),
    .hrdata        (),
    .hreadyout     (),
    .hresp         (),
    .scan_clk      (scan_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    scan_clk = 1'b0;
    scan_in = '0;
    failed = 0;

    // chain lengths and inversions from the traced netlist
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "no inversion for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      pattern[chain] = 16'hace1 ^ 16'(chain * 40503);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    if (longest + EXTRA > DEPTH) begin
      $fatal(1, "chains of %0d flops exceed the bench", longest);
    end

    // shift
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][14:0], pattern[chain][15] ^ pattern[chain][13] ^ pattern[chain][12] ^ pattern[chain][10]};
        sent[chain][cycle] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
      #(HALF_PERIOD);
      scan_clk = 1'b1;
      #(HALF_PERIOD / 2);

      // a chain of n flops shows the bit sent n - 1 cycles before
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          expected = sent[chain][cycle - length[chain] + 1] ^ invert[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
      end
      #(HALF_PERIOD / 2);
      scan_clk = 1'b0;
    end

    // verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain], compared[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < EXTRA) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
