module ibuf_queue
  import ibuf_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  input  logic              event_valid,
  input  logic              event_dequeue,
  input  logic              event_admit,
  input  logic [1:0]        event_port,
  input  logic [4:0]        event_queue,
  input  logic [9:0]        event_cell,
  input  logic [6:0]        event_bytes,
  input  logic              event_first,
  input  logic              event_last,
  input  logic              event_error,
  input  logic              event_pooled,
  input  logic [9:0]        event_next,
  input  logic              event_end,
  input  logic              event_stale,

  input  logic              tail_taken,
  input  logic [4:0]        tail_taken_queue,

  output logic [31:0]       queue_nonempty,
  output logic [32*10-1:0]  queue_head,
  output logic [32*10-1:0]  queue_tail,
  output logic [32*20-1:0]  queue_tail_entry,

  output logic              append_write,
  output logic [9:0]        append_cell,
  output logic [19:0]       append_entry,
  output logic              chain_write,
  output logic [9:0]        chain_cell,
  output logic [19:0]       chain_entry
);

  // entry fields: pooled 19, error 18, end 17, bytes 16:10, next 9:0

  // open chains, one per port
  logic [NUM_PORTS-1:0] open_valid;
  logic [9:0]           open_head [NUM_PORTS];
  logic [9:0]           open_tail [NUM_PORTS];
  logic [6:0]           open_bytes [NUM_PORTS];
  logic                 open_pooled [NUM_PORTS];

  logic                 enqueue;
  logic                 admitted;
  logic                 cut;
  logic                 commit;
  logic [9:0]           commit_head;
  logic [9:0]           commit_tail;
  logic [19:0]          commit_entry;
  logic                 port_open;

  assign enqueue = event_valid & ~event_dequeue;
  assign admitted = enqueue & event_admit;
  assign port_open = open_valid[event_port];

  // a refused cell in the middle of a frame closes the chain on the cell before it
  assign cut = enqueue & ~event_admit & port_open;
  assign commit = (admitted & event_last) | cut;

  assign append_write = admitted & ~event_first & port_open;
  assign append_cell = open_tail[event_port];
  assign append_entry = {open_pooled[event_port], 2'b00, open_bytes[event_port], event_cell};

  always_comb begin
    if (cut) begin
      commit_head = open_head[event_port];
      commit_tail = open_tail[event_port];
      commit_entry = {open_pooled[event_port], 2'b11, open_bytes[event_port], 10'd0};
    end else begin
      commit_head = event_first ? event_cell : open_head[event_port];
      commit_tail = event_cell;
      commit_entry = {event_pooled, event_error, 1'b1, event_bytes, 10'd0};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_valid <= '0;
    end else begin
      if (commit) begin
        open_valid[event_port] <= 1'b0;
      end else if (admitted & event_first) begin
        open_valid[event_port] <= 1'b1;
      end
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_open
    logic       open_clock;
    logic [9:0] head_cell;
    logic [9:0] tail_cell;
    logic [6:0] bytes;
    logic       pooled;

    ibuf_clock_gate u_gate_open (
      .clk       (core_clk),
      .enable    (admitted & ~event_last & (event_port == 2'(p))),
      .scan_en   (scan_en),
      .gated_clk (open_clock)
    );

    always_ff @(posedge open_clock) begin
      if (event_first) begin
        head_cell <= event_cell;
      end
      tail_cell <= event_cell;
      bytes <= event_bytes;
      pooled <= event_pooled;
    end

    assign open_head[p] = head_cell;
    assign open_tail[p] = tail_cell;
    assign open_bytes[p] = bytes;
    assign open_pooled[p] = pooled;
  end

  // class queues
  logic [31:0]  nonempty;
  logic [9:0]   head [32];
  logic [9:0]   tail [32];
  logic [19:0]  tail_entry [32];
  logic [9:0]   handoff [32];
  logic [31:0]  taken;
  logic         here_nonempty;
  logic [9:0]   here_tail;
  logic [19:0]  here_tail_entry;
  logic         link_valid;
  logic [4:0]   link_queue;
  logic [9:0]   link_head;
  logic [31:0]  capture;
  logic [9:0]   here_handoff;

  assign here_nonempty = nonempty[event_queue];
  assign here_tail = tail[event_queue];
  assign here_tail_entry = tail_entry[event_queue];

  assign chain_write = commit & here_nonempty;
  assign chain_cell = here_tail;
  assign chain_entry = {here_tail_entry[19:10], commit_head};

  // queue state is read and written in this one stage, so back-to-back events on one queue see each other directly.
  // a stale dequeue read its cell while the cell was still the tail. the head that the next commit links behind it is
  // kept in handoff, one cycle after that commit, because the egress reports the stale read one cycle late.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= chain_write;
    end
  end

  always_ff @(posedge core_clk) begin
    link_queue <= event_queue;
    link_head <= commit_head;
  end

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      capture[q] = link_valid & (link_queue == 5'(q)) & (taken[q] | (tail_taken & (tail_taken_queue == 5'(q))));
    end
  end

  assign here_handoff = capture[event_queue] ? link_head : handoff[event_queue];

  for (genvar q = 0; q < 32; q++) begin : g_queue
    if ((q % 8) < NUM_CLASSES) begin : g_used
      logic        here;
      logic        dequeue_here;
      logic        commit_here;
      logic        tail_clock;
      logic [9:0]  tail_cell;
      logic [19:0] tail_value;

      assign here = event_valid & (event_queue == 5'(q));
      assign dequeue_here = here & event_dequeue;
      assign commit_here = here & commit;

      always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
          nonempty[q] <= 1'b0;
          taken[q] <= 1'b0;
        end else begin
          if (commit_here) begin
            nonempty[q] <= 1'b1;
          end else if (dequeue_here & event_end & (event_cell == tail[q])) begin
            nonempty[q] <= 1'b0;
          end
          if (capture[q] | (dequeue_here & event_end)) begin
            taken[q] <= 1'b0;
          end else if (tail_taken & (tail_taken_queue == 5'(q))) begin
            taken[q] <= 1'b1;
          end
        end
      end

      ibuf_clock_gate u_gate_tail (
        .clk       (core_clk),
        .enable    (commit_here),
        .scan_en   (scan_en),
        .gated_clk (tail_clock)
      );

      always_ff @(posedge tail_clock) begin
        tail_cell <= commit_tail;
        tail_value <= commit_entry;
      end

      assign tail[q] = tail_cell;
      assign tail_entry[q] = tail_value;

      always_ff @(posedge core_clk) begin
        if (capture[q]) begin
          handoff[q] <= link_head;
        end
        if (commit_here) begin
          if (!nonempty[q]) begin
            head[q] <= commit_head;
          end
        end else if (dequeue_here) begin
          if (!event_end) begin
            head[q] <= event_next;
          end else if (event_cell != tail[q]) begin
            head[q] <= event_stale ? here_handoff : event_next;
          end
        end
      end
    end else begin : g_unused
      assign nonempty[q] = 1'b0;
      assign taken[q] = 1'b0;
      assign head[q] = '0;
      assign tail[q] = '0;
      assign tail_entry[q] = '0;
      assign handoff[q] = '0;
    end
  end

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      queue_head[10*q +: 10] = head[q];
      queue_tail[10*q +: 10] = tail[q];
      queue_tail_entry[20*q +: 20] = tail_entry[q];
    end
  end

  assign queue_nonempty = nonempty;

  assert property (@(posedge core_clk) disable iff (!core_rst_n) (event_valid & event_dequeue) |-> (nonempty[event_queue] & (head[event_queue] == event_cell)));
  assert property (@(posedge core_clk) disable iff (!core_rst_n) (enqueue & event_admit & ~event_first) |-> port_open);

endmodule
