package ibuf_pkg;

  localparam int NUM_PORTS = 4;
  localparam int LANES_PER_PORT = 4;
  localparam int NUM_LANES = NUM_PORTS * LANES_PER_PORT;
  localparam int BLOCK_BITS = 66;

  // cell store
  localparam int CELL_BYTES = 64;
  localparam int CELL_BITS = CELL_BYTES * 8;
  localparam int NUM_BANKS = 4;
  localparam int BANK_CELLS = 256;
  localparam int NUM_CELLS = NUM_BANKS * BANK_CELLS;
  localparam int CELL_ADDR_BITS = 10;
  localparam int BYTES_BITS = 7;
  localparam int MAX_FRAME_CELLS = 24;
  localparam int MAX_FRAME_BYTES = MAX_FRAME_CELLS * CELL_BYTES;

  // occupancy counters and thresholds
  localparam int COUNT_BITS = 12;
  localparam int THRESHOLD_BITS = 11;

  // lane store
  localparam int LANE_DEPTH = 64;
  localparam int LANE_POINTER_BITS = 7;

  localparam int CLASS_FIELD_BITS = 3;
  localparam int PORT_BITS = 2;

endpackage
