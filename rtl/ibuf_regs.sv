module ibuf_regs
  import ibuf_pkg::*;
#(
  parameter int NUM_CLASSES = 8
) (
  input  logic                      core_clk,
  input  logic                      core_reset,
  input  logic                      scan_en,

  // register handshake from hclk
  input  logic                      request,
  input  logic [11:0]               request_addr,
  input  logic                      request_write,
  input  logic [31:0]               request_wdata,
  output logic                      acknowledge,
  output logic [31:0]               response_rdata,

  // configuration
  output logic [15:0]               marker_spacing,
  output logic [10:0]               max_frame,
  output logic [10:0]               pool_limit,
  output logic [NUM_PORTS*11-1:0]   port_quota,
  output logic [NUM_PORTS*8-1:0]    lossless_mask,
  output logic [NUM_PORTS*3-1:0]    default_class,
  output logic [NUM_PORTS*24-1:0]   pcp_map,
  output logic [NUM_PORTS*16-1:0]   pause_quanta,
  output logic [32*11-1:0]          xoff,
  output logic [32*11-1:0]          xon,
  output logic [32*11-1:0]          guarantee,
  output logic [32*11-1:0]          limit,

  // status
  input  logic [NUM_LANES-1:0]      lane_locked,
  input  logic [NUM_PORTS-1:0]      port_aligned,
  input  logic [NUM_PORTS-1:0]      skew_error,
  input  logic [NUM_LANES-1:0]      lane_overflow,
  output logic [NUM_LANES-1:0]      lane_overflow_clear,
  input  logic [NUM_PORTS-1:0]      pause_req,
  input  logic [10:0]               pool_count,
  input  logic [10:0]               free_count,

  // statistics read port
  output logic                      stat_read,
  output logic                      stat_clear,
  output logic [11:0]               stat_addr,
  input  logic [31:0]               stat_data
);

  // one cell may stay parked in each bank's free list, and lossy guarantees reset to 0
  localparam int POOL_LIMIT_RESET = 1020 - 4 * 96 - 4 * 24;
  localparam logic [2:0] TOP_CLASS = 3'(NUM_CLASSES - 1);
  localparam logic [7:0] LOSSLESS_RESET = 8'(1 << (NUM_CLASSES - 1));
  localparam logic [31:0] ID_VALUE = {16'h1B0F, 8'(NUM_CLASSES), 8'h01};

  function automatic logic [23:0] pcp_map_reset();
    logic [23:0] value;
    for (int k = 0; k < 8; k++) begin
      value[3*k +: 3] = 3'((k * NUM_CLASSES) / 8);
    end
    return value;
  endfunction

  function automatic logic [2:0] class_clamp(input logic [2:0] value);
    return (value > TOP_CLASS) ? TOP_CLASS : value;
  endfunction

  // handshake, core side
  logic request_low;
  logic request_sync;
  logic armed;
  logic busy;
  logic start;

  // the synchronizer carries the inverted request, so that its reset value reads as a request still high
  // and only a low seen after the core reset arms the core side
  ibuf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk      (core_clk),
    .rst      (core_reset),
    .data_in  (~request),
    .data_out (request_low)
  );

  assign request_sync = ~request_low;

  assign start = armed & request_sync & ~busy;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      armed <= 1'b0;
    end else if (~request_sync) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (acknowledge & ~request_sync) begin
      busy <= 1'b0;
    end
  end

  // access capture
  logic [4:1] stage_valid;
  logic [11:0] access_addr;
  logic access_write;
  logic [31:0] access_wdata;
  logic access_clock;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], start};
    end
  end

  ibuf_clock_gate u_gate_access (
    .clk       (core_clk),
    .enable    (start | core_reset),
    .scan_en   (scan_en),
    .gated_clk (access_clock)
  );

  always_ff @(posedge access_clock) begin
    if (core_reset) begin
      access_addr <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
    end else begin
      access_addr <= request_addr;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  // address decode
  logic global_hit;
  logic port_hit;
  logic class_hit;
  logic [3:0] global_word;
  logic [2:0] local_word;
  logic [1:0] access_port;
  logic [2:0] access_class;
  logic [15:0] marker_clamped;
  logic [10:0] max_frame_clamped;
  logic [23:0] classes_clamped;
  logic [23:0] write_value;

  assign global_hit = (access_addr[11:6] == 6'b000000);
  assign port_hit = (access_addr[11:7] == 5'b00010);
  assign class_hit = (access_addr[11:10] == 2'b01) & (int'(access_addr[7:5]) < NUM_CLASSES);
  assign global_word = access_addr[5:2];
  assign local_word = access_addr[4:2];
  assign access_port = class_hit ? access_addr[9:8] : access_addr[6:5];
  assign access_class = access_addr[7:5];

  // values below 128 and above 1536 behave as the limits, so they are stored that way
  assign marker_clamped = (access_wdata[15:0] < 16'd128) ? 16'd128 : access_wdata[15:0];
  assign max_frame_clamped = (access_wdata[10:0] > 11'd1536) ? 11'd1536 : access_wdata[10:0];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      classes_clamped[3*k +: 3] = class_clamp(access_wdata[3*k +: 3]);
    end
  end

  always_comb begin
    write_value = access_wdata[23:0];
    if (global_hit & (global_word == 4'd1)) begin
      write_value = {8'b0, marker_clamped};
    end else if (global_hit & (global_word == 4'd2)) begin
      write_value = {13'b0, max_frame_clamped};
    end else if (port_hit & ((local_word == 3'd2) | (local_word == 3'd3))) begin
      write_value = classes_clamped;
    end
  end

  // decoded access, held until the next one
  logic [23:0] write_data;
  logic write_marker;
  logic write_max_frame;
  logic write_pool_limit;
  logic write_port_status;
  logic [NUM_PORTS-1:0] gate_port_enable;
  logic [NUM_PORTS-1:0] gate_class_enable;
  logic [4:0] write_port_word;
  logic [7:0] write_class_select;
  logic [3:0] write_class_word;
  logic read_global;
  logic read_port;
  logic read_class;
  logic read_stat;
  logic [3:0] read_word;
  logic [1:0] read_port_index;
  logic [2:0] read_class_index;
  logic stage_write;
  logic decode_clock;

  assign stage_write = stage_valid[1] & access_write;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_data <= '0;
      write_marker <= 1'b0;
      write_max_frame <= 1'b0;
      write_pool_limit <= 1'b0;
      write_port_status <= 1'b0;
      gate_port_enable <= '0;
      gate_class_enable <= '0;
      write_port_word <= '0;
      write_class_select <= '0;
      write_class_word <= '0;
      lane_overflow_clear <= '0;
      stat_read <= 1'b0;
      stat_clear <= 1'b0;
    end else begin
      write_data <= write_value;
      write_marker <= stage_write & global_hit & (global_word == 4'd1);
      write_max_frame <= stage_write & global_hit & (global_word == 4'd2);
      write_pool_limit <= stage_write & global_hit & (global_word == 4'd3);
      write_port_status <= stage_write & global_hit & (global_word == 4'd5);
      for (int p = 0; p < NUM_PORTS; p++) begin
        gate_port_enable[p] <= stage_write & port_hit & (local_word < 3'd5) & (access_port == 2'(p));
        gate_class_enable[p] <= stage_write & class_hit & (local_word < 3'd4) & (access_port == 2'(p));
      end
      for (int k = 0; k < 5; k++) begin
        write_port_word[k] <= (local_word == 3'(k));
      end
      for (int c = 0; c < 8; c++) begin
        write_class_select[c] <= (access_class == 3'(c));
      end
      for (int k = 0; k < 4; k++) begin
        write_class_word[k] <= (local_word == 3'(k));
      end
      if (stage_write & global_hit & (global_word == 4'd6)) begin
        lane_overflow_clear <= access_wdata[15:0];
      end else begin
        lane_overflow_clear <= '0;
      end
      stat_read <= stage_valid[1] & ~access_write & ((port_hit & (local_word == 3'd5)) | (port_hit & (local_word == 3'd6)) | (class_hit & (local_word == 3'd4)) | (class_hit & (local_word == 3'd5)));
      stat_clear <= stage_write & ((port_hit & (local_word == 3'd6)) | (class_hit & (local_word == 3'd5)));
    end
  end

  ibuf_clock_gate u_gate_decode (
    .clk       (core_clk),
    .enable    (stage_valid[1] | core_reset),
    .scan_en   (scan_en),
    .gated_clk (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    if (core_reset) begin
      stat_addr <= '0;
      read_global <= 1'b0;
      read_port <= 1'b0;
      read_class <= 1'b0;
      read_stat <= 1'b0;
      read_word <= '0;
      read_port_index <= '0;
      read_class_index <= '0;
    end else begin
      stat_addr <= access_addr;
      read_global <= global_hit;
      read_port <= port_hit & (local_word < 3'd5);
      read_class <= class_hit & (local_word < 3'd4);
      read_stat <= (port_hit & ((local_word == 3'd5) | (local_word == 3'd6))) | (class_hit & ((local_word == 3'd4) | (local_word == 3'd5)));
      read_word <= class_hit | port_hit ? {1'b0, local_word} : global_word;
      read_port_index <= access_port;
      read_class_index <= access_class;
    end
  end

  // global registers
  logic global_clock;
  logic [NUM_PORTS-1:0] skew_sticky;

  // the gates open during reset as well, because the storage flops take their reset synchronously
  ibuf_clock_gate u_gate_global (
    .clk       (core_clk),
    .enable    (write_marker | write_max_frame | write_pool_limit | core_reset),
    .scan_en   (scan_en),
    .gated_clk (global_clock)
  );

  always_ff @(posedge global_clock) begin
    if (core_reset) begin
      marker_spacing <= 16'd16384;
      max_frame <= 11'd1522;
      pool_limit <= 11'(POOL_LIMIT_RESET);
    end else begin
      if (write_marker) begin
        marker_spacing <= write_data[15:0];
      end
      if (write_max_frame) begin
        max_frame <= write_data[10:0];
      end
      if (write_pool_limit) begin
        pool_limit <= write_data[10:0];
      end
    end
  end

  // a skew error in the cycle of its clear is kept
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      skew_sticky <= '0;
    end else if (write_port_status) begin
      skew_sticky <= skew_error | (skew_sticky & ~write_data[11:8]);
    end else begin
      skew_sticky <= skew_error | skew_sticky;
    end
  end

  // per-port and per-class registers
  logic [10:0] class_read_port [NUM_PORTS];
  logic [23:0] port_read_port [NUM_PORTS];
  logic first_read_clock;

  ibuf_clock_gate u_gate_first_read (
    .clk       (core_clk),
    .enable    (stage_valid[2] | core_reset),
    .scan_en   (scan_en),
    .gated_clk (first_read_clock)
  );

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic port_clock;
    logic class_clock;
    logic [10:0] quota_value;
    logic [NUM_CLASSES-1:0] mask_value;
    logic [2:0] default_value;
    logic [23:0] pcp_value;
    logic [15:0] quanta_value;
    logic [10:0] class_word;

    ibuf_clock_gate u_gate_port (
      .clk       (core_clk),
      .enable    (gate_port_enable[p] | core_reset),
      .scan_en   (scan_en),
      .gated_clk (port_clock)
    );

    always_ff @(posedge port_clock) begin
      if (core_reset) begin
        quota_value <= 11'd512;
        mask_value <= LOSSLESS_RESET[NUM_CLASSES-1:0];
        default_value <= 3'd0;
        pcp_value <= pcp_map_reset();
        quanta_value <= 16'hFFFF;
      end else begin
        if (write_port_word[0]) begin
          quota_value <= write_data[10:0];
        end
        if (write_port_word[1]) begin
          mask_value <= write_data[NUM_CLASSES-1:0];
        end
        if (write_port_word[2]) begin
          default_value <= write_data[2:0];
        end
        if (write_port_word[3]) begin
          pcp_value <= write_data[23:0];
        end
        if (write_port_word[4]) begin
          quanta_value <= write_data[15:0];
        end
      end
    end

    assign port_quota[11*p +: 11] = quota_value;
    assign lossless_mask[8*p +: 8] = 8'(mask_value);
    assign default_class[3*p +: 3] = default_value;
    assign pcp_map[24*p +: 24] = pcp_value;
    assign pause_quanta[16*p +: 16] = quanta_value;

    always_comb begin
      case (read_word[2:0])
        3'd0: port_read_port[p] = 24'(quota_value);
        3'd1: port_read_port[p] = 24'(mask_value);
        3'd2: port_read_port[p] = 24'(default_value);
        3'd3: port_read_port[p] = pcp_value;
        3'd4: port_read_port[p] = 24'(quanta_value);
        default: port_read_port[p] = '0;
      endcase
    end

    ibuf_clock_gate u_gate_class (
      .clk       (core_clk),
      .enable    (gate_class_enable[p] | core_reset),
      .scan_en   (scan_en),
      .gated_clk (class_clock)
    );

    for (genvar c = 0; c < 8; c++) begin : g_class
      localparam int Q = 8 * p + c;

      if (c < NUM_CLASSES) begin : g_used
        logic [10:0] xoff_value;
        logic [10:0] xon_value;
        logic [10:0] guarantee_value;
        logic [10:0] limit_value;

        always_ff @(posedge class_clock) begin
          if (core_reset) begin
            xoff_value <= 11'd64;
            xon_value <= 11'd32;
            guarantee_value <= 11'd0;
            limit_value <= 11'd96;
          end else if (write_class_select[c]) begin
            if (write_class_word[0]) begin
              xoff_value <= write_data[10:0];
            end
            if (write_class_word[1]) begin
              xon_value <= write_data[10:0];
            end
            if (write_class_word[2]) begin
              guarantee_value <= write_data[10:0];
            end
            if (write_class_word[3]) begin
              limit_value <= write_data[10:0];
            end
          end
        end

        assign xoff[11*Q +: 11] = xoff_value;
        assign xon[11*Q +: 11] = xon_value;
        assign guarantee[11*Q +: 11] = guarantee_value;
        assign limit[11*Q +: 11] = limit_value;
      end else begin : g_unused
        assign xoff[11*Q +: 11] = '0;
        assign xon[11*Q +: 11] = '0;
        assign guarantee[11*Q +: 11] = '0;
        assign limit[11*Q +: 11] = '0;
      end
    end

    // class word of this port, first read stage
    always_comb begin
      case (read_word[1:0])
        2'd0: class_word = xoff[11*(8*p) + 11*read_class_index +: 11];
        2'd1: class_word = xon[11*(8*p) + 11*read_class_index +: 11];
        2'd2: class_word = guarantee[11*(8*p) + 11*read_class_index +: 11];
        default: class_word = limit[11*(8*p) + 11*read_class_index +: 11];
      endcase
    end

    always_ff @(posedge first_read_clock) begin
      if (core_reset) begin
        class_read_port[p] <= '0;
      end else begin
        class_read_port[p] <= class_word;
      end
    end
  end

  // read, first stage
  logic [31:0] global_read;
  logic [31:0] global_read_q;
  logic [23:0] port_read_q;

  always_comb begin
    case (read_word)
      4'd0: global_read = ID_VALUE;
      4'd1: global_read = 32'(marker_spacing);
      4'd2: global_read = 32'(max_frame);
      4'd3: global_read = 32'(pool_limit);
      4'd4: global_read = 32'(lane_locked);
      4'd5: global_read = {20'b0, skew_sticky, pause_req, port_aligned};
      4'd6: global_read = 32'(lane_overflow);
      4'd7: global_read = 32'(pool_count);
      4'd8: global_read = 32'(free_count);
      default: global_read = '0;
    endcase
  end

  always_ff @(posedge first_read_clock) begin
    if (core_reset) begin
      global_read_q <= '0;
      port_read_q <= '0;
    end else begin
      global_read_q <= global_read;
      port_read_q <= port_read_port[read_port_index];
    end
  end

  // read, second stage
  logic [31:0] local_read;
  logic second_read_clock;

  ibuf_clock_gate u_gate_second_read (
    .clk       (core_clk),
    .enable    (stage_valid[3] | core_reset),
    .scan_en   (scan_en),
    .gated_clk (second_read_clock)
  );

  always_ff @(posedge second_read_clock) begin
    if (core_reset) begin
      local_read <= '0;
    end else begin
      if (read_global) begin
        local_read <= global_read_q;
      end else if (read_port) begin
        local_read <= 32'(port_read_q);
      end else if (read_class) begin
        local_read <= 32'(class_read_port[read_port_index]);
      end else begin
        local_read <= '0;
      end
    end
  end

  // response
  logic response_clock;

  ibuf_clock_gate u_gate_response (
    .clk       (core_clk),
    .enable    (stage_valid[4]),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  // the read data has no reset, so that a core reset just after the acknowledge rises cannot change it
  // while hclk samples it
  always_ff @(posedge response_clock) begin
    response_rdata <= read_stat ? stat_data : local_read;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
    end else if (stage_valid[4]) begin
      acknowledge <= 1'b1;
    end else if (~request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
