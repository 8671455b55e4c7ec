module dalkeith_ibuf
  import ibuf_pkg::*;
#(
  parameter int NUM_CLASSES = 2
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  // lanes
  input  logic [15:0]   rxclk,
  input  logic [15:0]   lane_rst_n,
  input  logic [1055:0] rx_data,
  input  logic [15:0]   rx_valid,

  // pause
  output logic [3:0]    pause_req,
  output logic [63:0]   pause_quanta,

  // egress stream
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [511:0]  m_axis_tdata,
  output logic [63:0]   m_axis_tkeep,
  output logic          m_axis_tlast,
  output logic [4:0]    m_axis_tdest,
  output logic          m_axis_tuser,

  // ahb-lite
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic [31:0]   hrdata,
  output logic          hreadyout,
  output logic          hresp,

  // test
  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out
);

  // clock roots and resets
  logic core_clock;
  logic host_clock;
  logic core_reset;
  logic ahb_reset;
  logic core_in_reset;

  ibuf_clock_mux u_core_clock_mux (
    .clk_in    (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  ibuf_clock_mux u_hclk_mux (
    .clk_in    (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (host_clock)
  );

  ibuf_sync_reset u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_reset)
  );

  // hresetn is released on an hclk edge by the fabric, so the slave takes it directly
  assign ahb_reset = ~hresetn & ~test_mode;

  ibuf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_hreset_sync (
    .clk      (host_clock),
    .rst      (1'b0),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  // configuration and status
  logic [15:0] marker_spacing;
  logic [10:0] max_frame;
  logic [10:0] pool_limit;
  logic [NUM_PORTS*11-1:0] port_quota;
  logic [NUM_PORTS*8-1:0] lossless_mask;
  logic [NUM_PORTS*3-1:0] default_class;
  logic [NUM_PORTS*24-1:0] pcp_map;
  logic [NUM_PORTS*16-1:0] pause_quanta_config;
  logic [32*11-1:0] xoff;
  logic [32*11-1:0] xon;
  logic [32*11-1:0] guarantee;
  logic [32*11-1:0] limit;
  logic [NUM_LANES-1:0] lane_locked;
  logic [NUM_LANES-1:0] lane_overflow;
  logic [NUM_LANES-1:0] lane_overflow_clear;
  logic [NUM_PORTS-1:0] port_aligned;
  logic [NUM_PORTS-1:0] skew_error;
  logic [10:0] pool_count;
  logic [10:0] free_count;
  logic stat_read;
  logic stat_clear;
  logic [11:0] stat_addr;
  logic [31:0] stat_data;

  // lane block interface
  logic [NUM_LANES-1:0] blk_valid;
  logic [NUM_LANES*66-1:0] blk_data;
  logic [NUM_LANES-1:0] blk_marker;
  logic [NUM_LANES*2-1:0] blk_marker_lane;
  logic [NUM_LANES-1:0] blk_ready;
  logic [NUM_LANES*7-1:0] lane_level;

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane
    logic rx_clock;
    logic rx_reset;

    ibuf_clock_mux u_rx_clock_mux (
      .clk_in    (rxclk[n]),
      .scan_clk  (scan_clk),
      .test_mode (test_mode),
      .clk_out   (rx_clock)
    );

    // a core reset restarts the lane write side too
    ibuf_sync_reset u_rx_reset_sync (
      .clk       (rx_clock),
      .rst_in_n  (lane_rst_n[n] & core_rst_n),
      .test_mode (test_mode),
      .rst_out   (rx_reset)
    );

    ibuf_lane u_lane (
      .rxclk               (rx_clock),
      .rx_rst              (rx_reset),
      .core_clk            (core_clock),
      .core_rst            (core_reset),
      .scan_en             (scan_en),
      .rx_data             (rx_data[66*n +: 66]),
      .rx_valid            (rx_valid[n]),
      .marker_spacing      (marker_spacing),
      .blk_valid           (blk_valid[n]),
      .blk_data            (blk_data[66*n +: 66]),
      .blk_marker          (blk_marker[n]),
      .blk_marker_lane     (blk_marker_lane[2*n +: 2]),
      .blk_ready           (blk_ready[n]),
      .lane_level          (lane_level[7*n +: 7]),
      .lane_locked         (lane_locked[n]),
      .lane_in_reset       (),
      .lane_overflow       (lane_overflow[n]),
      .lane_overflow_clear (lane_overflow_clear[n])
    );
  end

  // port pipelines
  logic [NUM_PORTS-1:0] cell_req;
  logic [NUM_PORTS*512-1:0] cell_data;
  logic [NUM_PORTS*7-1:0] cell_bytes;
  logic [NUM_PORTS-1:0] cell_first;
  logic [NUM_PORTS-1:0] cell_last;
  logic [NUM_PORTS-1:0] cell_error;
  logic [NUM_PORTS*3-1:0] cell_class;
  logic [NUM_PORTS-1:0] cell_gnt;
  logic [NUM_PORTS-1:0] frame_refused;
  logic [NUM_PORTS-1:0] cell_decided;
  logic [NUM_PORTS-1:0] cell_cut;
  logic [NUM_PORTS-1:0] frame_lost;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    ibuf_port #(
      .NUM_CLASSES (NUM_CLASSES)
    ) u_port (
      .clk             (core_clock),
      .rst             (core_reset),
      .scan_en         (scan_en),
      .blk_valid       (blk_valid[4*p +: 4]),
      .blk_data        (blk_data[264*p +: 264]),
      .blk_marker      (blk_marker[4*p +: 4]),
      .blk_marker_lane (blk_marker_lane[8*p +: 8]),
      .blk_ready       (blk_ready[4*p +: 4]),
      .lane_locked     (lane_locked[4*p +: 4]),
      .lane_level      (lane_level[28*p +: 28]),
      .marker_spacing  (marker_spacing),
      .max_frame       (max_frame),
      .default_class   (default_class[3*p +: 3]),
      .pcp_map         (pcp_map[24*p +: 24]),
      .aligned         (port_aligned[p]),
      .skew_error      (skew_error[p]),
      .cell_req        (cell_req[p]),
      .cell_data       (cell_data[512*p +: 512]),
      .cell_bytes      (cell_bytes[7*p +: 7]),
      .cell_first      (cell_first[p]),
      .cell_last       (cell_last[p]),
      .cell_error      (cell_error[p]),
      .cell_class      (cell_class[3*p +: 3]),
      .cell_cut        (cell_cut[p]),
      .cell_gnt        (cell_gnt[p]),
      .frame_refused   (frame_refused[p]),
      .cell_decided    (cell_decided[p]),
      .frame_lost      (frame_lost[p])
    );
  end

  // cell buffer and egress
  ibuf_buffer #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_buffer (
    .core_clk            (core_clock),
    .core_rst_n          (~core_reset),
    .scan_en             (scan_en),
    .cell_req            (cell_req),
    .cell_data           (cell_data),
    .cell_bytes          (cell_bytes),
    .cell_first          (cell_first),
    .cell_last           (cell_last),
    .cell_error          (cell_error),
    .cell_class          (cell_class),
    .cell_cut            (cell_cut),
    .cell_gnt            (cell_gnt),
    .frame_refused       (frame_refused),
    .cell_decided        (cell_decided),
    .frame_lost          (frame_lost),
    .pool_limit          (pool_limit),
    .port_quota          (port_quota),
    .lossless_mask       (lossless_mask),
    .xoff                (xoff),
    .xon                 (xon),
    .guarantee           (guarantee),
    .limit               (limit),
    .pause_quanta_config (pause_quanta_config),
    .stat_read           (stat_read),
    .stat_clear          (stat_clear),
    .stat_addr           (stat_addr),
    .stat_data           (stat_data),
    .pool_count          (pool_count),
    .free_count          (free_count),
    .pause_req           (pause_req),
    .pause_quanta        (pause_quanta),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tkeep        (m_axis_tkeep),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tdest        (m_axis_tdest),
    .m_axis_tuser        (m_axis_tuser)
  );

  // host interface and registers
  logic request;
  logic [11:0] request_addr;
  logic request_write;
  logic [31:0] request_wdata;
  logic acknowledge;
  logic [31:0] response_rdata;

  ibuf_ahb u_ahb (
    .hclk           (host_clock),
    .ahb_reset      (ahb_reset),
    .core_in_reset  (core_in_reset),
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
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata)
  );

  ibuf_regs #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_regs (
    .core_clk            (core_clock),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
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
    .pause_quanta        (pause_quanta_config),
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

  // scan chains are stitched after the floorplan
  assign scan_out = '0;

endmodule
