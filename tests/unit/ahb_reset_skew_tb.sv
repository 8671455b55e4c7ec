`timescale 1ns/1ps

module ahb_reset_skew_tb;

  localparam int ACCESSES_PER_CASE = 3;
  localparam int SANITY_ACCESSES = 8;
  localparam int RESET_CYCLES = 4;

  logic hclk = 1'b0;
  logic core_clk = 1'b0;

  always #1.25 hclk = ~hclk;
  always #0.3546 core_clk = ~core_clk;

  // two copies of the slave on one bus, standing for flops that hresetn reaches an hclk cycle apart
  logic        request_reset = 1'b1;
  logic        crossing_reset = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        request;
  logic [11:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge = 1'b0;
  logic [31:0] response_rdata = '0;

  assign hready = hreadyout;

  // request and the bus response are taken from this copy
  ibuf_ahb u_request_copy (
    .hclk           (hclk),
    .ahb_reset      (request_reset),
    .core_in_reset  (1'b0),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .request        (request),
    .request_addr   (),
    .request_write  (),
    .request_wdata  (),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata)
  );

  // the address, write flag and write data of the crossing are taken from this one
  ibuf_ahb u_crossing_copy (
    .hclk           (hclk),
    .ahb_reset      (crossing_reset),
    .core_in_reset  (1'b0),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (),
    .hreadyout      (),
    .hresp          (),
    .request        (),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata)
  );

  function automatic logic [31:0] read_value(logic [11:0] address);
    return {address, 8'h5A, address};
  endfunction

  // core side of the handshake: request through two stages, armed by a low request, acknowledge on the fifth edge
  // from the one that takes the request, held until the request falls
  logic [1:0]  request_stage = '0;
  logic        armed = 1'b0;
  int          countdown = 0;
  logic [11:0] core_addr = '0;

  always @(posedge core_clk) begin
    request_stage <= {request_stage[0], request};
    if (!request_stage[1]) begin
      armed <= 1'b1;
    end
    if (acknowledge) begin
      if (!request_stage[1]) begin
        acknowledge <= 1'b0;
      end
    end else if (countdown > 1) begin
      countdown <= countdown - 1;
    end else if (countdown == 1) begin
      countdown <= 0;
      acknowledge <= 1'b1;
      response_rdata <= read_value(core_addr);
    end else if (armed && request_stage[1]) begin
      armed <= 1'b0;
      countdown <= 4;
      core_addr <= request_addr;
    end
  end

  // the access that the bus handed to the slave last, kept through a reset
  logic [11:0] handed_addr = '0;
  logic        handed_write = 1'b0;
  logic [31:0] handed_wdata = '0;
  int          access_number = 0;
  string       case_name = "sanity";
  int          cases = 0;
  int          failed = 0;
  int          rises = 0;

  // every rise of request must find the crossing registers loaded with the access that was handed over
  logic request_before = 1'b0;

  always @(negedge hclk) begin
    if (request === 1'b1 && request_before !== 1'b1) begin
      rises++;
      if (request_addr !== handed_addr || request_write !== handed_write
          || (handed_write && request_wdata !== handed_wdata)) begin
        $display("AHB RESET SKEW FAIL: %s: request rose over address 0x%03h, write %0d, data 0x%08h, the launched access is 0x%03h, write %0d, data 0x%08h",
                 case_name, request_addr, request_write, request_wdata, handed_addr, handed_write, handed_wdata);
        failed++;
      end
    end
    request_before = request;
  end

  // one word access from a falling edge, given up when either copy is in reset
  task automatic access(bit write, output bit completed, output bit error, output logic [31:0] rdata);
    logic [11:0] address;
    logic [31:0] data;
    logic ready;
    address = 12'(4 * ((37 * access_number + 5) % 1024));
    data = 32'hC000_0000 ^ (32'(access_number) * 32'h0001_0101);
    access_number++;
    completed = 1'b0;
    error = 1'b0;
    rdata = '0;

    @(negedge hclk);
    if (request_reset || crossing_reset) begin
      return;
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;

    // address phase
    do begin
      ready = hreadyout;
      @(negedge hclk);
      if (request_reset || crossing_reset) begin
        hsel = 1'b0;
        htrans = 2'b00;
        return;
      end
    end while (ready !== 1'b1);
    handed_addr = address;
    handed_write = write;
    handed_wdata = data;
    hsel = 1'b0;
    htrans = 2'b00;
    if (write) begin
      hwdata = data;
    end

    // data phase
    do begin
      ready = hreadyout;
      error = hresp;
      rdata = hrdata;
      @(negedge hclk);
      if (request_reset || crossing_reset) begin
        return;
      end
    end while (ready !== 1'b1);
    completed = 1'b1;
    if (error) begin
      $display("AHB RESET SKEW FAIL: %s: %s of 0x%03h got ERROR", case_name, write ? "write" : "read", address);
      failed++;
    end else if (!write && rdata !== read_value(address)) begin
      $display("AHB RESET SKEW FAIL: %s: read of 0x%03h returned 0x%08h", case_name, address, rdata);
      failed++;
    end
  endtask

  // accesses back to back, writes and reads in turn, until one is cut by a reset
  task automatic accesses(int count);
    bit completed;
    bit error;
    logic [31:0] rdata;
    for (int i = 0; i < count; i++) begin
      access(i % 2 == 0, completed, error, rdata);
      if (!completed) begin
        break;
      end
    end
  endtask

  // hresetn reaches one copy at a falling edge offset cycles after the first address phase, and the other copy
  // one cycle later. both leave it at the same edge
  task automatic skewed_reset(bit crossing_first, int offset);
    case_name = $sformatf("%s reset first, offset %0d", crossing_first ? "crossing copy" : "request copy", offset);
    fork
      accesses(ACCESSES_PER_CASE);
      begin
        repeat (offset + 1) @(negedge hclk);
        if (crossing_first) begin
          crossing_reset = 1'b1;
        end else begin
          request_reset = 1'b1;
        end
        @(negedge hclk);
        crossing_reset = 1'b1;
        request_reset = 1'b1;
        repeat (RESET_CYCLES) @(negedge hclk);
        crossing_reset = 1'b0;
        request_reset = 1'b0;
      end
    join

    // served normally after the reset
    accesses(2);
    cases++;
  endtask

  int rises_before;
  int sweep_cycles;
  realtime started;

  initial begin
    repeat (RESET_CYCLES) @(negedge hclk);
    request_reset = 1'b0;
    crossing_reset = 1'b0;

    // no reset: every access raises request once, over its own address and data
    started = $realtime;
    accesses(SANITY_ACCESSES);
    sweep_cycles = int'(($realtime - started) / 2.5) * ACCESSES_PER_CASE / SANITY_ACCESSES + 4;
    $display("sanity: %0d accesses in %0.1f ns, %0d rises of request", SANITY_ACCESSES, $realtime - started, rises);
    if (rises != SANITY_ACCESSES) begin
      $display("AHB RESET SKEW FAIL: sanity: %0d rises of request for %0d accesses", rises, SANITY_ACCESSES);
      failed++;
    end

    // the reset edge swept over every hclk cycle of three accesses, in both orders
    for (int order = 0; order < 2; order++) begin
      rises_before = rises;
      for (int offset = 0; offset <= sweep_cycles; offset++) begin
        skewed_reset(order == 0, offset);
      end
      $display("%s reset first: offsets 0 to %0d, %0d rises of request checked",
               order == 0 ? "crossing copy" : "request copy", sweep_cycles, rises - rises_before);
      if (rises - rises_before < 2 * sweep_cycles) begin
        $display("AHB RESET SKEW FAIL: only %0d rises of request over %0d offsets", rises - rises_before, sweep_cycles + 1);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("AHB RESET SKEW PASS");
      $finish;
    end
    $fatal(1, "AHB RESET SKEW FAIL: %0d checks failed in %0d cases", failed, cases);
  end

  initial begin
    #100us;
    $fatal(1, "AHB RESET SKEW FAIL: watchdog");
  end

endmodule
