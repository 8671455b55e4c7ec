module ibuf_egress
  import ibuf_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  input  logic [31:0]              queue_nonempty,
  input  logic [32*10-1:0]         queue_head,
  input  logic [32*10-1:0]         queue_tail,
  input  logic [32*20-1:0]         queue_tail_entry,
  input  logic                     frame_done,
  input  logic [4:0]               frame_done_queue,
  output logic                     tail_taken,
  output logic [4:0]               tail_taken_queue,

  output logic                     head_read,
  output logic [9:0]               head_cell,
  input  logic [19:0]              head_entry,

  output logic                     read_valid,
  output logic [9:0]               read_cell,
  input  logic [NUM_BANKS-1:0]     bank_read_valid,
  input  logic [NUM_BANKS*512-1:0] bank_read_data,

  output logic                     dequeue_valid,
  output logic [4:0]               dequeue_queue,
  output logic [9:0]               dequeue_cell,
  output logic [9:0]               dequeue_next,
  output logic                     dequeue_end,
  output logic                     dequeue_stale,
  output logic                     dequeue_pooled,
  input  logic                     dequeue_take,

  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready,
  output logic [511:0]             m_axis_tdata,
  output logic [63:0]              m_axis_tkeep,
  output logic                     m_axis_tlast,
  output logic [4:0]               m_axis_tdest,
  output logic                     m_axis_tuser
);

  localparam int OUTPUT_SLOTS = 4;
  localparam int SKID_DEPTH = OUTPUT_SLOTS - 1;
  localparam int DEQUEUE_DEPTH = 4;

  logic [31:0]           pending;
  logic [31:0]           eligible;
  logic [NUM_PORTS-1:0]  port_eligible;
  logic [1:0]            port_pointer;
  logic [2:0]            class_pointer [NUM_PORTS];
  logic [2:0]            class_choice [NUM_PORTS];
  logic [1:0]            port_choice;
  logic                  pick_valid;
  logic [4:0]            pick_queue;
  logic [31:0]           pick_select;
  logic [9:0]            pick_head;

  logic                  frame_active;
  logic [4:0]            frame_queue;
  logic                  hold_valid;
  logic [9:0]            hold_cell;
  logic [2:0]            credits;
  logic [2:0]            dequeue_count;
  logic                  credit_ok;

  logic [4:0]            stage1_queue;
  logic                  stage2_valid;
  logic [9:0]            stage2_cell;
  logic [4:0]            stage2_queue;
  logic                  tail_match;
  logic [19:0]           tail_entry;
  logic [19:0]           entry;
  logic                  entry_end;
  logic                  chain_next;
  logic                  frame_free;
  logic                  start;
  logic                  issue;

  // eligible queues
  always_comb begin
    for (int q = 0; q < 32; q++) begin
      eligible[q] = queue_nonempty[q] & ~pending[q] & ((q % 8) < NUM_CLASSES);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_eligible[p] = |eligible[8*p +: 8];
    end
  end

  // round robin over ports, then over the port's classes
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      class_choice[p] = class_pointer[p];
      for (int i = 7; i >= 0; i--) begin
        if (eligible[8*p + 32'(3'(class_pointer[p] + 3'(i)))]) begin
          class_choice[p] = 3'(class_pointer[p] + 3'(i));
        end
      end
    end
    port_choice = port_pointer;
    for (int i = NUM_PORTS - 1; i >= 0; i--) begin
      if (port_eligible[2'(port_pointer + 2'(i))]) begin
        port_choice = 2'(port_pointer + 2'(i));
      end
    end
  end

  // read issue
  assign entry = tail_match ? tail_entry : head_entry;
  assign entry_end = entry[17];
  assign chain_next = stage2_valid & ~entry_end;
  assign frame_free = ~frame_active | (stage2_valid & entry_end);
  assign credit_ok = (credits != 3'd0) & ((32'(dequeue_count) + 32'(read_valid) + 32'(stage2_valid)) < DEQUEUE_DEPTH);
  assign start = frame_free & pick_valid & credit_ok & core_rst_n;
  assign issue = ((hold_valid | chain_next) & credit_ok) | start;

  always_comb begin
    if (hold_valid) begin
      head_cell = hold_cell;
    end else if (chain_next) begin
      head_cell = entry[9:0];
    end else begin
      head_cell = pick_head;
    end
  end

  // one-hot pick keeps the head select shallow on the frame start path
  always_comb begin
    pick_head = '0;
    for (int q = 0; q < 32; q++) begin
      pick_head = pick_head | (queue_head[10*q +: 10] & {10{pick_select[q]}});
    end
  end

  assign head_read = issue;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending <= '0;
      port_pointer <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        class_pointer[p] <= '0;
      end
      pick_valid <= 1'b0;
      frame_active <= 1'b0;
      hold_valid <= 1'b0;
      read_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      for (int q = 0; q < 32; q++) begin
        if (start & (pick_queue == 5'(q))) begin
          pending[q] <= 1'b1;
        end else if (frame_done & (frame_done_queue == 5'(q))) begin
          pending[q] <= 1'b0;
        end
      end
      if (start) begin
        port_pointer <= 2'(pick_queue[4:3] + 2'd1);
        class_pointer[pick_queue[4:3]] <= 3'(pick_queue[2:0] + 3'd1);
      end
      pick_valid <= ~start & (|port_eligible);
      if (start) begin
        frame_active <= 1'b1;
      end else if (stage2_valid & entry_end) begin
        frame_active <= 1'b0;
      end
      if (hold_valid) begin
        hold_valid <= ~credit_ok;
      end else begin
        hold_valid <= chain_next & ~credit_ok;
      end
      read_valid <= issue;
      stage2_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pick_queue <= {port_choice, class_choice[port_choice]};
    for (int q = 0; q < 32; q++) begin
      pick_select[q] <= {port_choice, class_choice[port_choice]} == 5'(q);
    end
    if (start) begin
      frame_queue <= pick_queue;
    end
    if (chain_next & ~credit_ok) begin
      hold_cell <= entry[9:0];
    end
    if (issue) begin
      read_cell <= head_cell;
    end
    if (issue) begin
      stage1_queue <= start ? pick_queue : frame_queue;
    end
    stage2_cell <= read_cell;
    stage2_queue <= stage1_queue;
  end

  // a cell that is still its queue's tail has no next pointer yet, so its entry comes from the tail flops and the
  // dequeue is marked stale. the queue then takes the next frame's head from the commit that follows.
  always_ff @(posedge core_clk) begin
    tail_match <= read_valid & queue_nonempty[stage1_queue] & (queue_tail[10*stage1_queue +: 10] == read_cell);
    tail_entry <= queue_tail_entry[20*stage1_queue +: 20];
  end

  assign tail_taken = stage2_valid & tail_match;
  assign tail_taken_queue = stage2_queue;

  // dequeue events
  logic [35:0] dequeue_fifo [DEQUEUE_DEPTH];
  logic [1:0]  dequeue_read;
  logic [1:0]  dequeue_write;
  logic [35:0] dequeue_word;

  assign dequeue_word = {stage2_queue, stage2_cell, entry[9:0], entry_end, tail_match, entry[19], 8'd0};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dequeue_read <= '0;
      dequeue_write <= '0;
      dequeue_count <= '0;
    end else begin
      if (stage2_valid) begin
        dequeue_write <= 2'(dequeue_write + 2'd1);
      end
      if (dequeue_valid & dequeue_take) begin
        dequeue_read <= 2'(dequeue_read + 2'd1);
      end
      dequeue_count <= 3'(dequeue_count + 3'(stage2_valid) - 3'(dequeue_valid & dequeue_take));
    end
  end

  // one gated register per entry
  for (genvar i = 0; i < DEQUEUE_DEPTH; i++) begin : g_dequeue
    logic        entry_clock;
    logic [35:0] word;

    ibuf_clock_gate u_gate_entry (
      .clk       (core_clk),
      .enable    (stage2_valid & (dequeue_write == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= dequeue_word;
    end

    assign dequeue_fifo[i] = word;
  end

  assign dequeue_valid = dequeue_count != 3'd0;
  assign dequeue_queue = dequeue_fifo[dequeue_read][35:31];
  assign dequeue_cell = dequeue_fifo[dequeue_read][30:21];
  assign dequeue_next = dequeue_fifo[dequeue_read][20:11];
  assign dequeue_end = dequeue_fifo[dequeue_read][10];
  assign dequeue_stale = dequeue_fifo[dequeue_read][9];
  assign dequeue_pooled = dequeue_fifo[dequeue_read][8];

  // beat information, aligned with the read bus
  logic [13:0] info [4];
  logic [63:0] info_keep;

  always_ff @(posedge core_clk) begin
    info[0] <= {stage2_queue, entry[16:10], entry_end, entry_end & entry[18]};
    info[1] <= info[0];
    info[2] <= info[1];
    info[3] <= info[2];
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 64; k++) begin
      info_keep[k] <= 7'(k) < info[2][8:2];
    end
  end

  // read bus, two register stages toward the east edge
  logic         bus1_valid;
  logic         bus2_valid;
  logic [511:0] bus_select;
  logic [511:0] bus1_data;
  logic [511:0] bus2_data;
  logic         bus1_clock;
  logic         bus2_clock;

  always_comb begin
    bus_select = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      bus_select = bus_select | (bank_read_data[512*b +: 512] & {512{bank_read_valid[b]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bus1_valid <= 1'b0;
      bus2_valid <= 1'b0;
    end else begin
      bus1_valid <= |bank_read_valid;
      bus2_valid <= bus1_valid;
    end
  end

  ibuf_clock_gate u_gate_bus1 (
    .clk       (core_clk),
    .enable    (|bank_read_valid),
    .scan_en   (scan_en),
    .gated_clk (bus1_clock)
  );

  always_ff @(posedge bus1_clock) begin
    bus1_data <= bus_select;
  end

  ibuf_clock_gate u_gate_bus2 (
    .clk       (core_clk),
    .enable    (bus1_valid),
    .scan_en   (scan_en),
    .gated_clk (bus2_clock)
  );

  always_ff @(posedge bus2_clock) begin
    bus2_data <= bus1_data;
  end

  // output register and skid entries
  localparam int BEAT_BITS = 512 + 64 + 1 + 5 + 1;

  logic [BEAT_BITS-1:0] beat_in;
  logic [BEAT_BITS-1:0] beat_out;
  logic [BEAT_BITS-1:0] skid_out;
  logic [SKID_DEPTH*BEAT_BITS-1:0] skid;
  logic [1:0]           skid_head;
  logic [1:0]           skid_tail;
  logic [1:0]           skid_count;
  logic                 out_pop;
  logic                 out_load;
  logic                 skid_push;
  logic                 out_clock;
  logic [SKID_DEPTH-1:0] skid_clock;
  logic [SKID_DEPTH-1:0] skid_write;

  assign beat_in = {bus2_data, info_keep, info[3][1], info[3][13:9], info[3][0]};
  assign out_pop = m_axis_tvalid & m_axis_tready;
  assign out_load = (~m_axis_tvalid | out_pop) & ((skid_count != 2'd0) | bus2_valid);
  assign skid_push = bus2_valid & ~(out_load & (skid_count == 2'd0));

  always_comb begin
    skid_out = skid[0 +: BEAT_BITS];
    for (int i = 0; i < SKID_DEPTH; i++) begin
      skid_write[i] = skid_push & (skid_tail == 2'(i));
      if (skid_head == 2'(i)) begin
        skid_out = skid[BEAT_BITS*i +: BEAT_BITS];
      end
    end
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    ibuf_clock_gate u_gate_skid (
      .clk       (core_clk),
      .enable    (skid_write[i]),
      .scan_en   (scan_en),
      .gated_clk (skid_clock[i])
    );

    logic [BEAT_BITS-1:0] beat;

    always_ff @(posedge skid_clock[i]) begin
      beat <= beat_in;
    end

    assign skid[BEAT_BITS*i +: BEAT_BITS] = beat;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
      m_axis_tvalid <= 1'b0;
      credits <= 3'(OUTPUT_SLOTS);
    end else begin
      if (skid_push) begin
        skid_tail <= (skid_tail == 2'(SKID_DEPTH - 1)) ? 2'd0 : 2'(skid_tail + 2'd1);
      end
      if (out_load & (skid_count != 2'd0)) begin
        skid_head <= (skid_head == 2'(SKID_DEPTH - 1)) ? 2'd0 : 2'(skid_head + 2'd1);
      end
      skid_count <= 2'(skid_count + 2'(skid_push) - 2'(out_load & (skid_count != 2'd0)));
      m_axis_tvalid <= out_load | (m_axis_tvalid & ~m_axis_tready);
      credits <= 3'(credits - 3'(issue) + 3'(out_pop));
    end
  end

  ibuf_clock_gate u_gate_out (
    .clk       (core_clk),
    .enable    (out_load | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (!core_rst_n) begin
      beat_out <= '0;
    end else begin
      beat_out <= (skid_count != 2'd0) ? skid_out : beat_in;
    end
  end

  assign m_axis_tdata = beat_out[BEAT_BITS-1 -: 512];
  assign m_axis_tkeep = beat_out[70:7];
  assign m_axis_tlast = beat_out[6];
  assign m_axis_tdest = beat_out[5:1];
  assign m_axis_tuser = beat_out[0];

endmodule
