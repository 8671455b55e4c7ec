module ibuf_admit
  import ibuf_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic                    stall,

  input  logic                    enqueue_valid,
  input  logic [1:0]              enqueue_port,
  input  logic [2:0]              enqueue_class,
  input  logic                    enqueue_first,
  input  logic                    enqueue_last,
  input  logic                    enqueue_error,
  input  logic                    enqueue_cut,
  input  logic [9:0]              enqueue_cell,
  input  logic [6:0]              enqueue_bytes,

  input  logic                    dequeue_valid,
  input  logic [4:0]              dequeue_queue,
  input  logic [9:0]              dequeue_cell,
  input  logic [9:0]              dequeue_next,
  input  logic                    dequeue_end,
  input  logic                    dequeue_stale,
  input  logic                    dequeue_pooled,
  output logic                    dequeue_take,

  input  logic [10:0]             pool_limit,
  input  logic [NUM_PORTS*11-1:0] port_quota,
  input  logic [NUM_PORTS*8-1:0]  lossless_mask,
  input  logic [32*11-1:0]        xoff,
  input  logic [32*11-1:0]        xon,
  input  logic [32*11-1:0]        guarantee,
  input  logic [32*11-1:0]        limit,

  output logic                    event_valid,
  output logic                    event_dequeue,
  output logic                    event_admit,
  output logic [1:0]              event_port,
  output logic [4:0]              event_queue,
  output logic [9:0]              event_cell,
  output logic [6:0]              event_bytes,
  output logic                    event_first,
  output logic                    event_last,
  output logic                    event_error,
  output logic                    event_pooled,
  output logic [9:0]              event_next,
  output logic                    event_end,
  output logic                    event_stale,

  output logic [NUM_PORTS-1:0]    frame_refused,
  output logic [NUM_PORTS-1:0]    cell_decided,
  input  logic [NUM_PORTS-1:0]    frame_lost,
  output logic [31:0]             xoff_state,

  input  logic                    stat_read,
  input  logic                    stat_clear,
  input  logic [11:0]             stat_addr,
  output logic [31:0]             stat_data,
  output logic [10:0]             pool_count,
  output logic [10:0]             free_count
);

  localparam logic [2:0] TOP_CLASS = 3'(NUM_CLASSES - 1);

  logic [11:0] class_count [32];
  logic [11:0] port_count [NUM_PORTS];
  logic [11:0] pool_total;
  logic [11:0] free_total;

  // event select, enqueues first
  logic       select_valid;
  logic       select_dequeue;
  logic [1:0] select_port;
  logic [2:0] select_class;
  logic [4:0] select_queue;

  assign dequeue_take = dequeue_valid & ~enqueue_valid & ~stall & core_rst_n;
  assign select_valid = enqueue_valid | dequeue_take;
  assign select_dequeue = ~enqueue_valid;
  assign select_port = enqueue_valid ? enqueue_port : dequeue_queue[4:3];

  always_comb begin
    if (!enqueue_valid) begin
      select_class = dequeue_queue[2:0];
    end else if (enqueue_class > TOP_CLASS) begin
      select_class = TOP_CLASS;
    end else begin
      select_class = enqueue_class;
    end
  end

  assign select_queue = {select_port, select_class};

  // read stage: counts and thresholds registered ahead of the loop
  logic        read_valid;
  logic        read_dequeue;
  logic [1:0]  read_port;
  logic [4:0]  read_queue;
  logic [9:0]  read_cell;
  logic [6:0]  read_bytes;
  logic        read_first;
  logic        read_last;
  logic        read_error;
  logic        read_cut;
  logic        read_pooled;
  logic [9:0]  read_next;
  logic        read_end;
  logic        read_stale;
  logic [11:0] read_class_count;
  logic [11:0] read_port_count;
  logic [11:0] read_pool;
  logic [11:0] read_free;
  logic [11:0] read_guarantee;
  logic [11:0] read_limit;
  logic [11:0] read_quota;
  logic [11:0] read_pool_limit;
  logic [10:0] read_xoff;
  logic [10:0] read_xon;
  logic        read_lossless;
  logic        read_same_class;
  logic        read_same_port;
  logic        read_follows;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= select_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    read_dequeue <= select_dequeue;
    read_port <= select_port;
    read_queue <= select_queue;
    read_cell <= enqueue_valid ? enqueue_cell : dequeue_cell;
    read_bytes <= enqueue_bytes;
    read_first <= enqueue_first;
    read_last <= enqueue_last;
    read_error <= enqueue_error;
    read_cut <= enqueue_cut;
    read_pooled <= dequeue_pooled;
    read_next <= dequeue_next;
    read_end <= dequeue_end;
    read_stale <= dequeue_stale;
    read_class_count <= class_count[select_queue];
    read_port_count <= port_count[select_port];
    read_pool <= pool_total;
    read_free <= free_total;
    read_guarantee <= {1'b0, guarantee[11*select_queue +: 11]};
    read_limit <= {1'b0, limit[11*select_queue +: 11]};
    read_quota <= {1'b0, port_quota[11*select_port +: 11]};
    read_pool_limit <= {1'b0, pool_limit};
    read_xoff <= xoff[11*select_queue +: 11];
    read_xon <= xon[11*select_queue +: 11];
    read_lossless <= lossless_mask[8*select_port + 32'(select_class)];
    read_same_class <= read_valid & (read_queue == select_queue);
    read_same_port <= read_valid & (read_port == select_port);
    read_follows <= read_valid;
  end

  // the one-cycle loop
  logic [11:0]          last_class;
  logic [11:0]          last_port;
  logic [11:0]          last_pool;
  logic [11:0]          last_free;
  logic [NUM_PORTS-1:0] refusing;
  logic [11:0]          class_value;
  logic [11:0]          port_value;
  logic [11:0]          pool_value;
  logic [11:0]          free_value;
  logic [11:0]          class_sum;
  logic [11:0]          port_sum;
  logic [11:0]          pool_sum;
  logic [11:0]          free_sum;
  logic                 below_guarantee;
  logic                 below_limit;
  logic                 below_quota;
  logic                 below_pool_limit;
  logic                 port_refusing;
  logic                 pooled;
  logic                 admit;
  logic                 drop;
  logic [11:0]          class_writeback;
  logic [11:0]          port_writeback;
  logic [11:0]          pool_writeback;
  logic [11:0]          free_writeback;
  logic                 count_clock;

  assign class_value = read_same_class ? last_class : read_class_count;
  assign port_value = read_same_port ? last_port : read_port_count;
  assign pool_value = read_follows ? last_pool : read_pool;
  assign free_value = read_follows ? last_free : read_free;

  // compares run on both bypass choices, so the select comes after them
  assign below_guarantee = read_same_class ? (last_class < read_guarantee) : (read_class_count < read_guarantee);
  assign below_limit = read_same_class ? (last_class < read_limit) : (read_class_count < read_limit);
  assign below_quota = read_same_port ? (last_port < read_quota) : (read_port_count < read_quota);
  assign below_pool_limit = read_follows ? (last_pool < read_pool_limit) : (read_pool < read_pool_limit);

  // increment and decrement are built apart and chosen last, to keep a full adder out of the loop
  assign class_sum = read_dequeue ? class_value - 12'd1 : class_value + 12'd1;
  assign port_sum = read_dequeue ? port_value - 12'd1 : port_value + 12'd1;
  assign pool_sum = read_dequeue ? pool_value - 12'd1 : pool_value + 12'd1;
  assign free_sum = read_dequeue ? free_value + 12'd1 : free_value - 12'd1;

  assign port_refusing = refusing[read_port];
  assign pooled = read_dequeue ? read_pooled : ~read_lossless;

  always_comb begin
    if (read_dequeue) begin
      admit = 1'b1;
    end else if (read_first) begin
      admit = read_lossless ? below_limit : (below_guarantee | (below_quota & below_pool_limit));
    end else begin
      admit = ~port_refusing & (~read_lossless | below_limit);
    end
  end

  assign drop = read_valid & ~read_dequeue & ~admit & (read_first | ~port_refusing);
  assign class_writeback = admit ? class_sum : class_value;
  assign port_writeback = admit ? port_sum : port_value;
  assign pool_writeback = (admit & pooled) ? pool_sum : pool_value;
  assign free_writeback = admit ? free_sum : free_value;

  // occupancy counters
  ibuf_clock_gate u_gate_count (
    .clk       (core_clk),
    .enable    (read_valid | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!core_rst_n) begin
      for (int q = 0; q < 32; q++) begin
        class_count[q] <= '0;
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_count[p] <= '0;
      end
      pool_total <= '0;
      free_total <= 12'(NUM_CELLS);
    end else begin
      for (int q = 0; q < 32; q++) begin
        if ((read_queue == 5'(q)) & ((q % 8) < NUM_CLASSES)) begin
          class_count[q] <= class_writeback;
        end
      end
      port_count[read_port] <= port_writeback;
      pool_total <= pool_writeback;
      free_total <= free_writeback;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      refusing <= '0;
    end else if (read_valid & ~read_dequeue) begin
      refusing[read_port] <= read_first ? ~admit : (port_refusing | ~admit);
    end
  end

  always_ff @(posedge core_clk) begin
    last_class <= class_writeback;
    last_port <= port_writeback;
    last_pool <= pool_writeback;
    last_free <= free_writeback;
  end

  // commit stage
  logic [31:0]          drop_class;
  logic [NUM_PORTS-1:0] drop_port;
  logic [NUM_PORTS-1:0] decided_port;
  logic [11:0] event_class_count;
  logic [10:0] event_xoff;
  logic [10:0] event_xon;
  logic        event_lossless;
  logic        event_cut;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_valid <= 1'b0;
      drop_class <= '0;
      drop_port <= '0;
      decided_port <= '0;
    end else begin
      event_valid <= read_valid;
      for (int q = 0; q < 32; q++) begin
        drop_class[q] <= drop & (read_queue == 5'(q));
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        drop_port[p] <= drop & (read_port == 2'(p));
        decided_port[p] <= read_valid & ~read_dequeue & (read_port == 2'(p));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    event_dequeue <= read_dequeue;
    event_admit <= admit;
    event_port <= read_port;
    event_queue <= read_queue;
    event_cell <= read_cell;
    event_bytes <= read_bytes;
    event_first <= read_first;
    event_last <= read_last;
    event_error <= read_error;
    event_cut <= read_cut;
    event_pooled <= pooled;
    event_next <= read_next;
    event_end <= read_end;
    event_stale <= read_stale;
    event_class_count <= class_writeback;
    event_xoff <= read_xoff;
    event_xon <= read_xon;
    event_lossless <= read_lossless;
  end

  assign frame_refused = drop_port;
  assign cell_decided = decided_port;

  // pause state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      xoff_state <= '0;
    end else begin
      for (int q = 0; q < 32; q++) begin
        if (event_valid & (event_queue == 5'(q)) & ((q % 8) < NUM_CLASSES)) begin
          if (!event_lossless) begin
            xoff_state[q] <= 1'b0;
          end else if (event_class_count >= {1'b0, event_xoff}) begin
            xoff_state[q] <= 1'b1;
          end else if (event_class_count <= {1'b0, event_xon}) begin
            xoff_state[q] <= 1'b0;
          end
        end
      end
    end
  end

  // drop counters: a clear and a count in one cycle leave the count
  logic [31:0]          clear_class;
  logic [NUM_PORTS-1:0] clear_port;
  logic [31:0]          class_drops [32];
  logic [31:0]          frame_drops [NUM_PORTS];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_class <= '0;
      clear_port <= '0;
    end else begin
      for (int q = 0; q < 32; q++) begin
        clear_class[q] <= stat_clear & (stat_addr == 12'(32'h414 + 32'h20 * q));
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        clear_port[p] <= stat_clear & (stat_addr == 12'(32'h118 + 32'h20 * p));
      end
    end
  end

  // One gate serves each counter array, because the elements of an array that several blocks write must share
  // one clock.
  logic [31:0] class_event;
  logic        class_drops_clock;
  logic        frame_drops_clock;

  ibuf_clock_gate u_gate_class_drops (
    .clk       (core_clk),
    .enable    ((|class_event) | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (class_drops_clock)
  );

  for (genvar q = 0; q < 32; q++) begin : g_class_drops
    if ((q % 8) < NUM_CLASSES) begin : g_used
      logic        clear_here;
      logic        count_here;
      logic [31:0] base;

      assign clear_here = clear_class[q];
      assign count_here = drop_class[q];
      assign class_event[q] = count_here | clear_here;
      assign base = (class_drops[q] == 32'hFFFF_FFFF) ? class_drops[q] : class_drops[q] + 32'd1;

      always_ff @(posedge class_drops_clock) begin
        if (!core_rst_n) begin
          class_drops[q] <= '0;
        end else if (count_here) begin
          class_drops[q] <= clear_here ? 32'd1 : base;
        end else if (clear_here) begin
          class_drops[q] <= '0;
        end
      end
    end else begin : g_unused
      assign class_event[q] = 1'b0;
      assign class_drops[q] = '0;
    end
  end

  // A frame that the packer cut reaches the pipeline as an admitted cell with its cut flag, and one that admission
  // refuses is counted as a refusal instead, so each frame counts once. The cut is counted a cycle after the
  // commit, because the event registers sit far from the counters, so it can meet a refusal of the next event and
  // a whole frame lost in the packer in one cycle.
  logic [NUM_PORTS-1:0] cut_port;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cut_port <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        cut_port[p] <= event_valid & ~event_dequeue & event_admit & event_cut & (event_port == 2'(p));
      end
    end
  end

  ibuf_clock_gate u_gate_frame_drops (
    .clk       (core_clk),
    .enable    ((|drop_port) | (|cut_port) | (|frame_lost) | (|clear_port) | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (frame_drops_clock)
  );

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_frame_drops
    logic        clear_here;
    logic [1:0]  step;
    logic [32:0] sum;

    assign clear_here = clear_port[p];
    assign step = 2'(drop_port[p]) + 2'(cut_port[p]) + 2'(frame_lost[p]);
    assign sum = {1'b0, frame_drops[p]} + {31'd0, step};

    always_ff @(posedge frame_drops_clock) begin
      if (!core_rst_n) begin
        frame_drops[p] <= '0;
      end else if (step != 2'd0) begin
        frame_drops[p] <= clear_here ? 32'(step) : (sum[32] ? 32'hFFFF_FFFF : sum[31:0]);
      end else if (clear_here) begin
        frame_drops[p] <= '0;
      end
    end
  end

  // statistics read port
  logic        stat_valid;
  logic [11:0] stat_address;
  logic [31:0] stat_value;
  logic [1:0]  stat_port;
  logic [4:0]  stat_queue;
  logic [2:0]  stat_word;
  logic        stat_clock;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_valid <= 1'b0;
    end else begin
      stat_valid <= stat_read;
    end
  end

  always_ff @(posedge core_clk) begin
    stat_address <= stat_addr;
  end

  assign stat_port = stat_address[6:5];
  assign stat_queue = stat_address[9:5];
  assign stat_word = stat_address[4:2];

  always_comb begin
    stat_value = '0;
    if (stat_address == 12'h01C) begin
      stat_value = 32'(pool_total[10:0]);
    end else if (stat_address == 12'h020) begin
      stat_value = 32'(free_total[10:0]);
    end else if ((stat_address[11:7] == 5'b00010) & (stat_address[1:0] == 2'b00)) begin
      if (stat_word == 3'd5) begin
        stat_value = 32'(port_count[stat_port][10:0]);
      end else if (stat_word == 3'd6) begin
        stat_value = frame_drops[stat_port];
      end
    end else if ((stat_address[11:10] == 2'b01) & (stat_address[1:0] == 2'b00) & (32'(stat_queue[2:0]) < NUM_CLASSES)) begin
      if (stat_word == 3'd4) begin
        stat_value = 32'(class_count[stat_queue][10:0]);
      end else if (stat_word == 3'd5) begin
        stat_value = class_drops[stat_queue];
      end
    end
  end

  ibuf_clock_gate u_gate_stat (
    .clk       (core_clk),
    .enable    (stat_valid | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (stat_clock)
  );

  always_ff @(posedge stat_clock) begin
    if (!core_rst_n) begin
      stat_data <= '0;
    end else begin
      stat_data <= stat_value;
    end
  end

  assign pool_count = pool_total[10:0];
  assign free_count = free_total[10:0];

endmodule
