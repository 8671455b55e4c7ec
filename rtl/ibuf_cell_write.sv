module ibuf_cell_write
  import ibuf_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  input  logic [NUM_PORTS-1:0]     cell_req,
  input  logic [NUM_PORTS*512-1:0] cell_data,
  input  logic [NUM_PORTS*7-1:0]   cell_bytes,
  input  logic [NUM_PORTS-1:0]     cell_first,
  input  logic [NUM_PORTS-1:0]     cell_last,
  input  logic [NUM_PORTS-1:0]     cell_error,
  input  logic [NUM_PORTS*3-1:0]   cell_class,
  input  logic [NUM_PORTS-1:0]     cell_cut,
  output logic [NUM_PORTS-1:0]     cell_gnt,

  input  logic                     stall,
  input  logic                     read_valid,
  input  logic [1:0]               read_bank,

  input  logic [NUM_BANKS-1:0]     cache_ready,
  input  logic [NUM_BANKS*8-1:0]   cache_index,
  output logic [NUM_BANKS-1:0]     cache_pop,

  output logic [NUM_BANKS-1:0]     bank_write,
  output logic [511:0]             write_data,

  output logic                     enqueue_valid,
  output logic [1:0]               enqueue_port,
  output logic [2:0]               enqueue_class,
  output logic                     enqueue_first,
  output logic                     enqueue_last,
  output logic                     enqueue_error,
  output logic                     enqueue_cut,
  output logic [9:0]               enqueue_cell,
  output logic [6:0]               enqueue_bytes
);

  logic [1:0]           port_pointer;
  logic [1:0]           bank_pointer;
  logic                 bus_valid;
  logic [1:0]           bus_port;
  logic [2:0]           bus_class;
  logic                 bus_first;
  logic                 bus_last;
  logic                 bus_error;
  logic                 bus_cut;
  logic [6:0]           bus_bytes;
  logic [NUM_BANKS-1:0] bank_free;
  logic [NUM_BANKS-1:0] bank_pick;
  logic [1:0]           bank_choice;
  logic                 bus_drain;
  logic                 accept;
  logic                 choice_valid;
  logic [1:0]           port_choice;
  logic [1:0]           next_choice;
  logic [1:0]           start_port;
  logic [NUM_PORTS-1:0] eligible;
  logic                 bus_clock;
  logic                 enqueue_clock;

  // bank choice for the cell on the write bus
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_free[b] = cache_ready[b] & ~(read_valid & (read_bank == 2'(b)));
    end
  end

  always_comb begin
    bank_pick = '0;
    bank_choice = bank_pointer;
    for (int i = NUM_BANKS - 1; i >= 0; i--) begin
      if (bank_free[2'(bank_pointer + 2'(i))]) begin
        bank_choice = 2'(bank_pointer + 2'(i));
      end
    end
    bus_drain = bus_valid & ~stall & (|bank_free);
    if (bus_drain) begin
      bank_pick[bank_choice] = 1'b1;
    end
  end

  assign bank_write = bank_pick;
  assign cache_pop = bank_pick;

  // packer round robin
  // the choice is registered a cycle ahead, so the wide data select comes from a flop. the grant is registered too,
  // and the packer sees it a cycle after its cell was taken, so that port sits out one choice.
  assign accept = core_rst_n & ~stall & choice_valid & cell_req[port_choice] & ~cell_gnt[port_choice] & (~bus_valid | bus_drain);

  always_comb begin
    eligible = cell_req & ~cell_gnt;
    if (accept) begin
      eligible[port_choice] = 1'b0;
    end
    start_port = accept ? 2'(port_choice + 2'd1) : port_pointer;
    next_choice = start_port;
    for (int i = NUM_PORTS - 1; i >= 0; i--) begin
      if (eligible[2'(start_port + 2'(i))]) begin
        next_choice = 2'(start_port + 2'(i));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_pointer <= '0;
      bank_pointer <= '0;
      bus_valid <= 1'b0;
      choice_valid <= 1'b0;
      port_choice <= '0;
      cell_gnt <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        cell_gnt[p] <= accept & (port_choice == 2'(p));
      end
      if (accept) begin
        port_pointer <= 2'(port_choice + 2'd1);
      end
      if (accept | ~choice_valid | ~cell_req[port_choice] | cell_gnt[port_choice]) begin
        choice_valid <= |eligible;
        port_choice <= next_choice;
      end
      if (bus_drain) begin
        bank_pointer <= 2'(bank_choice + 2'd1);
      end
      bus_valid <= accept | (bus_valid & ~bus_drain);
    end
  end

  // write bus register
  ibuf_clock_gate u_gate_write_bus (
    .clk       (core_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    bus_port <= port_choice;
    bus_class <= cell_class[3*port_choice +: 3];
    bus_first <= cell_first[port_choice];
    bus_last <= cell_last[port_choice];
    bus_error <= cell_error[port_choice];
    bus_cut <= cell_cut[port_choice];
    bus_bytes <= cell_bytes[7*port_choice +: 7];
    write_data <= cell_data[512*port_choice +: 512];
  end

  // enqueue event
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enqueue_valid <= 1'b0;
    end else begin
      enqueue_valid <= bus_drain;
    end
  end

  ibuf_clock_gate u_gate_enqueue (
    .clk       (core_clk),
    .enable    (bus_drain),
    .scan_en   (scan_en),
    .gated_clk (enqueue_clock)
  );

  always_ff @(posedge enqueue_clock) begin
    enqueue_port <= bus_port;
    enqueue_class <= bus_class;
    enqueue_first <= bus_first;
    enqueue_last <= bus_last;
    enqueue_error <= bus_error;
    enqueue_cut <= bus_cut;
    enqueue_bytes <= bus_bytes;
    enqueue_cell <= {bank_choice, cache_index[8*bank_choice +: 8]};
  end

endmodule
