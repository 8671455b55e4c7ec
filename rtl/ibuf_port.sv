module ibuf_port #(
  parameter int NUM_CLASSES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // four lanes of the port
  input  logic [3:0]   blk_valid,
  input  logic [263:0] blk_data,
  input  logic [3:0]   blk_marker,
  input  logic [7:0]   blk_marker_lane,
  output logic [3:0]   blk_ready,
  input  logic [3:0]   lane_locked,
  input  logic [27:0]  lane_level,
  input  logic [15:0]  marker_spacing,

  // configuration and status
  input  logic [10:0]  max_frame,
  input  logic [2:0]   default_class,
  input  logic [23:0]  pcp_map,
  output logic         aligned,
  output logic         skew_error,

  // cell write request
  output logic         cell_req,
  output logic [511:0] cell_data,
  output logic [6:0]   cell_bytes,
  output logic         cell_first,
  output logic         cell_last,
  output logic         cell_error,
  output logic [2:0]   cell_class,
  output logic         cell_cut,
  input  logic         cell_gnt,
  input  logic         frame_refused,
  input  logic         cell_decided,
  output logic         frame_lost
);

  logic        deskew_valid;
  logic [1:0]  deskew_sync;
  logic [63:0] deskew_payload;
  logic        deskew_abort;
  logic        plain_valid;
  logic [1:0]  plain_sync;
  logic [63:0] plain_payload;
  logic        plain_abort;
  logic        word_valid;
  logic [63:0] word_data;
  logic [3:0]  word_nbytes;
  logic        word_sof;
  logic        word_eof;
  logic        word_err;
  logic        fcs_valid;
  logic        fcs_good;
  logic [2:0]  frame_class;
  logic        giant;
  logic        runt;

  ibuf_deskew u_deskew (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .blk_valid       (blk_valid),
    .blk_data        (blk_data),
    .blk_marker      (blk_marker),
    .blk_marker_lane (blk_marker_lane),
    .blk_ready       (blk_ready),
    .lane_locked     (lane_locked),
    .lane_level      (lane_level),
    .marker_spacing  (marker_spacing),
    .valid           (deskew_valid),
    .sync            (deskew_sync),
    .payload         (deskew_payload),
    .aligned         (aligned),
    .skew_error      (skew_error),
    .abort           (deskew_abort)
  );

  ibuf_descramble u_descramble (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (deskew_valid),
    .in_sync     (deskew_sync),
    .in_payload  (deskew_payload),
    .in_abort    (deskew_abort),
    .out_valid   (plain_valid),
    .out_sync    (plain_sync),
    .out_payload (plain_payload),
    .out_abort   (plain_abort)
  );

  ibuf_decode u_decode (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (plain_valid),
    .in_sync    (plain_sync),
    .in_payload (plain_payload),
    .in_abort   (plain_abort),
    .word_valid (word_valid),
    .data       (word_data),
    .nbytes     (word_nbytes),
    .sof        (word_sof),
    .eof        (word_eof),
    .err        (word_err)
  );

  ibuf_fcs u_fcs (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .data       (word_data),
    .nbytes     (word_nbytes),
    .sof        (word_sof),
    .eof        (word_eof),
    .fcs_valid  (fcs_valid),
    .fcs_good   (fcs_good)
  );

  ibuf_classify #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_classify (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .max_frame     (max_frame),
    .default_class (default_class),
    .pcp_map       (pcp_map),
    .word_valid    (word_valid),
    .data          (word_data),
    .nbytes        (word_nbytes),
    .sof           (word_sof),
    .eof           (word_eof),
    .frame_class   (frame_class),
    .giant         (giant),
    .runt          (runt)
  );

  ibuf_packer u_packer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .data          (word_data),
    .nbytes        (word_nbytes),
    .sof           (word_sof),
    .eof           (word_eof),
    .err           (word_err),
    .frame_class   (frame_class),
    .giant         (giant),
    .runt          (runt),
    .fcs_valid     (fcs_valid),
    .fcs_good      (fcs_good),
    .cell_req      (cell_req),
    .cell_data     (cell_data),
    .cell_bytes    (cell_bytes),
    .cell_first    (cell_first),
    .cell_last     (cell_last),
    .cell_error    (cell_error),
    .cell_class    (cell_class),
    .cell_cut      (cell_cut),
    .cell_gnt      (cell_gnt),
    .frame_refused (frame_refused),
    .cell_decided  (cell_decided),
    .frame_lost    (frame_lost)
  );

endmodule
