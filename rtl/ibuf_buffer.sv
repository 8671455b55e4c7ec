module ibuf_buffer
  import ibuf_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,

  // packer cell interfaces, port p in slice p
  input  logic [NUM_PORTS-1:0]       cell_req,
  input  logic [NUM_PORTS*512-1:0]   cell_data,
  input  logic [NUM_PORTS*7-1:0]     cell_bytes,
  input  logic [NUM_PORTS-1:0]       cell_first,
  input  logic [NUM_PORTS-1:0]       cell_last,
  input  logic [NUM_PORTS-1:0]       cell_error,
  input  logic [NUM_PORTS*3-1:0]     cell_class,
  input  logic [NUM_PORTS-1:0]       cell_cut,
  output logic [NUM_PORTS-1:0]       cell_gnt,
  output logic [NUM_PORTS-1:0]       frame_refused,
  output logic [NUM_PORTS-1:0]       cell_decided,
  input  logic [NUM_PORTS-1:0]       frame_lost,

  // configuration
  input  logic [10:0]                pool_limit,
  input  logic [NUM_PORTS*11-1:0]    port_quota,
  input  logic [NUM_PORTS*8-1:0]     lossless_mask,
  input  logic [32*11-1:0]           xoff,
  input  logic [32*11-1:0]           xon,
  input  logic [32*11-1:0]           guarantee,
  input  logic [32*11-1:0]           limit,
  input  logic [63:0]                pause_quanta_config,

  // statistics read port
  input  logic                       stat_read,
  input  logic                       stat_clear,
  input  logic [11:0]                stat_addr,
  output logic [31:0]                stat_data,
  output logic [10:0]                pool_count,
  output logic [10:0]                free_count,

  // pause toward the mac
  output logic [NUM_PORTS-1:0]       pause_req,
  output logic [63:0]                pause_quanta,

  // egress stream
  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,
  output logic [511:0]               m_axis_tdata,
  output logic [63:0]                m_axis_tkeep,
  output logic                       m_axis_tlast,
  output logic [4:0]                 m_axis_tdest,
  output logic                       m_axis_tuser
);

  // write side
  logic                     stall;
  logic                     read_valid;
  logic [9:0]               read_cell;
  logic [NUM_BANKS-1:0]     cache_ready;
  logic [NUM_BANKS*8-1:0]   cache_index;
  logic [NUM_BANKS-1:0]     cache_pop;
  logic [NUM_BANKS-1:0]     bank_write;
  logic [511:0]             write_data;
  logic                     enqueue_valid;
  logic [1:0]               enqueue_port;
  logic [2:0]               enqueue_class;
  logic                     enqueue_first;
  logic                     enqueue_last;
  logic                     enqueue_error;
  logic                     enqueue_cut;
  logic [9:0]               enqueue_cell;
  logic [6:0]               enqueue_bytes;

  ibuf_cell_write u_cell_write (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .cell_req      (cell_req),
    .cell_data     (cell_data),
    .cell_bytes    (cell_bytes),
    .cell_first    (cell_first),
    .cell_last     (cell_last),
    .cell_error    (cell_error),
    .cell_class    (cell_class),
    .cell_cut      (cell_cut),
    .cell_gnt      (cell_gnt),
    .stall         (stall),
    .read_valid    (read_valid),
    .read_bank     (read_cell[9:8]),
    .cache_ready   (cache_ready),
    .cache_index   (cache_index),
    .cache_pop     (cache_pop),
    .bank_write    (bank_write),
    .write_data    (write_data),
    .enqueue_valid (enqueue_valid),
    .enqueue_port  (enqueue_port),
    .enqueue_class (enqueue_class),
    .enqueue_first (enqueue_first),
    .enqueue_last  (enqueue_last),
    .enqueue_error (enqueue_error),
    .enqueue_cut   (enqueue_cut),
    .enqueue_cell  (enqueue_cell),
    .enqueue_bytes (enqueue_bytes)
  );

  // update pipeline
  logic                     dequeue_valid;
  logic [4:0]               dequeue_queue;
  logic [9:0]               dequeue_cell;
  logic [9:0]               dequeue_next;
  logic                     dequeue_end;
  logic                     dequeue_stale;
  logic                     dequeue_pooled;
  logic                     dequeue_take;
  logic                     event_valid;
  logic                     event_dequeue;
  logic                     event_admit;
  logic [1:0]               event_port;
  logic [4:0]               event_queue;
  logic [9:0]               event_cell;
  logic [6:0]               event_bytes;
  logic                     event_first;
  logic                     event_last;
  logic                     event_error;
  logic                     event_pooled;
  logic [9:0]               event_next;
  logic                     event_end;
  logic                     event_stale;
  logic [31:0]              xoff_state;

  ibuf_admit #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_admit (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .stall          (stall),
    .enqueue_valid  (enqueue_valid),
    .enqueue_port   (enqueue_port),
    .enqueue_class  (enqueue_class),
    .enqueue_first  (enqueue_first),
    .enqueue_last   (enqueue_last),
    .enqueue_error  (enqueue_error),
    .enqueue_cut    (enqueue_cut),
    .enqueue_cell   (enqueue_cell),
    .enqueue_bytes  (enqueue_bytes),
    .dequeue_valid  (dequeue_valid),
    .dequeue_queue  (dequeue_queue),
    .dequeue_cell   (dequeue_cell),
    .dequeue_next   (dequeue_next),
    .dequeue_end    (dequeue_end),
    .dequeue_stale  (dequeue_stale),
    .dequeue_pooled (dequeue_pooled),
    .dequeue_take   (dequeue_take),
    .pool_limit     (pool_limit),
    .port_quota     (port_quota),
    .lossless_mask  (lossless_mask),
    .xoff           (xoff),
    .xon            (xon),
    .guarantee      (guarantee),
    .limit          (limit),
    .event_valid    (event_valid),
    .event_dequeue  (event_dequeue),
    .event_admit    (event_admit),
    .event_port     (event_port),
    .event_queue    (event_queue),
    .event_cell     (event_cell),
    .event_bytes    (event_bytes),
    .event_first    (event_first),
    .event_last     (event_last),
    .event_error    (event_error),
    .event_pooled   (event_pooled),
    .event_next     (event_next),
    .event_end      (event_end),
    .event_stale    (event_stale),
    .frame_refused  (frame_refused),
    .cell_decided   (cell_decided),
    .frame_lost     (frame_lost),
    .xoff_state     (xoff_state),
    .stat_read      (stat_read),
    .stat_clear     (stat_clear),
    .stat_addr      (stat_addr),
    .stat_data      (stat_data),
    .pool_count     (pool_count),
    .free_count     (free_count)
  );

  ibuf_pause u_pause (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .xoff_state          (xoff_state),
    .lossless_mask       (lossless_mask),
    .pause_quanta_config (pause_quanta_config),
    .pause_req           (pause_req),
    .pause_quanta        (pause_quanta)
  );

  // queues
  logic [31:0]              queue_nonempty;
  logic [32*10-1:0]         queue_head;
  logic [32*10-1:0]         queue_tail;
  logic [32*20-1:0]         queue_tail_entry;
  logic                     tail_taken;
  logic [4:0]               tail_taken_queue;
  logic                     append_write;
  logic [9:0]               append_cell;
  logic [19:0]              append_entry;
  logic                     chain_write;
  logic [9:0]               chain_cell;
  logic [19:0]              chain_entry;

  ibuf_queue #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_queue (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .event_valid      (event_valid),
    .event_dequeue    (event_dequeue),
    .event_admit      (event_admit),
    .event_port       (event_port),
    .event_queue      (event_queue),
    .event_cell       (event_cell),
    .event_bytes      (event_bytes),
    .event_first      (event_first),
    .event_last       (event_last),
    .event_error      (event_error),
    .event_pooled     (event_pooled),
    .event_next       (event_next),
    .event_end        (event_end),
    .event_stale      (event_stale),
    .tail_taken       (tail_taken),
    .tail_taken_queue (tail_taken_queue),
    .queue_nonempty   (queue_nonempty),
    .queue_head       (queue_head),
    .queue_tail       (queue_tail),
    .queue_tail_entry (queue_tail_entry),
    .append_write     (append_write),
    .append_cell      (append_cell),
    .append_entry     (append_entry),
    .chain_write      (chain_write),
    .chain_cell       (chain_cell),
    .chain_entry      (chain_entry)
  );

  // free lists
  logic [NUM_BANKS-1:0]     refill_request;
  logic [NUM_BANKS*8-1:0]   refill_index;
  logic [NUM_BANKS-1:0]     refill_issue;
  logic [NUM_BANKS-1:0]     refill_return;
  logic [NUM_BANKS*8-1:0]   refill_next;
  logic [NUM_BANKS-1:0]     push_write;
  logic [NUM_BANKS*8-1:0]   push_index;
  logic [NUM_BANKS*8-1:0]   push_next;

  ibuf_alloc u_alloc (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cache_pop      (cache_pop),
    .cache_ready    (cache_ready),
    .cache_index    (cache_index),
    .free_valid     (event_valid & (event_dequeue | ~event_admit)),
    .free_cell      (event_cell),
    .refill_request (refill_request),
    .refill_index   (refill_index),
    .refill_issue   (refill_issue),
    .refill_return  (refill_return),
    .refill_next    (refill_next),
    .push_write     (push_write),
    .push_index     (push_index),
    .push_next      (push_next)
  );

  // link scheduler and macros
  logic                     head_read;
  logic [9:0]               head_cell;
  logic [19:0]              head_entry;
  logic [NUM_BANKS-1:0]     link_enable;
  logic [NUM_BANKS-1:0]     link_write;
  logic [NUM_BANKS*8-1:0]   link_index;
  logic [NUM_BANKS*20-1:0]  link_write_entry;
  logic [NUM_BANKS-1:0]     link_read_valid;
  logic [NUM_BANKS*20-1:0]  link_read_entry;

  ibuf_link u_link (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .head_read        (head_read),
    .head_cell        (head_cell),
    .head_entry       (head_entry),
    .refill_request   (refill_request),
    .refill_index     (refill_index),
    .refill_issue     (refill_issue),
    .refill_return    (refill_return),
    .refill_next      (refill_next),
    .append_write     (append_write),
    .append_cell      (append_cell),
    .append_entry     (append_entry),
    .chain_write      (chain_write),
    .chain_cell       (chain_cell),
    .chain_entry      (chain_entry),
    .push_write       (push_write),
    .push_index       (push_index),
    .push_next        (push_next),
    .stall            (stall),
    .link_enable      (link_enable),
    .link_write       (link_write),
    .link_index       (link_index),
    .link_write_entry (link_write_entry),
    .link_read_valid  (link_read_valid),
    .link_read_entry  (link_read_entry)
  );

  // banks
  logic [NUM_BANKS-1:0]     bank_read_valid;
  logic [NUM_BANKS*512-1:0] bank_read_data;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    ibuf_cell_bank u_cell_bank (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (scan_en),
      .write_enable (bank_write[b]),
      .write_index  (cache_index[8*b +: 8]),
      .write_data   (write_data),
      .read_enable  (read_valid & (read_cell[9:8] == 2'(b))),
      .read_index   (read_cell[7:0]),
      .read_valid   (bank_read_valid[b]),
      .read_data    (bank_read_data[512*b +: 512])
    );

    ibuf_link_ram u_link_ram (
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .scan_en     (scan_en),
      .enable      (link_enable[b]),
      .write       (link_write[b]),
      .index       (link_index[8*b +: 8]),
      .write_entry (link_write_entry[20*b +: 20]),
      .read_valid  (link_read_valid[b]),
      .read_entry  (link_read_entry[20*b +: 20])
    );
  end

  // egress
  ibuf_egress #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_egress (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .queue_nonempty   (queue_nonempty),
    .queue_head       (queue_head),
    .queue_tail       (queue_tail),
    .queue_tail_entry (queue_tail_entry),
    .frame_done       (event_valid & event_dequeue & event_end),
    .frame_done_queue (event_queue),
    .tail_taken       (tail_taken),
    .tail_taken_queue (tail_taken_queue),
    .head_read        (head_read),
    .head_cell        (head_cell),
    .head_entry       (head_entry),
    .read_valid       (read_valid),
    .read_cell        (read_cell),
    .bank_read_valid  (bank_read_valid),
    .bank_read_data   (bank_read_data),
    .dequeue_valid    (dequeue_valid),
    .dequeue_queue    (dequeue_queue),
    .dequeue_cell     (dequeue_cell),
    .dequeue_next     (dequeue_next),
    .dequeue_end      (dequeue_end),
    .dequeue_stale    (dequeue_stale),
    .dequeue_pooled   (dequeue_pooled),
    .dequeue_take     (dequeue_take),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tdest     (m_axis_tdest),
    .m_axis_tuser     (m_axis_tuser)
  );

endmodule
