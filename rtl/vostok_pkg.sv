// Vostok-DCV shared constants

package vostok_pkg;

  // Frame geometry
  localparam int LANES = 16;
  localparam int BINS = 252;
  localparam int ELEMENTS = 63;
  localparam int SWEEPS = (BINS + LANES - 1) / LANES;
  localparam int CHANNELS = 8;

  // Core reset replicas: core control and frame store, deconvolver control, one per lane group
  localparam int LANE_GROUPS = (LANES + 7) / 8;
  localparam int CORE_RESETS = LANE_GROUPS + 2;

  // Crossing beat widths
  localparam int EXT_WIDTH = 140;
  localparam int TX_WIDTH = 35;

  // Count of RUN_END events written to the transmit crossing
  // The count wraps at 32, and the crossing holds at most 16 events, so counts of waiting events never meet.
  localparam int RUN_END_COUNT_WIDTH = 5;

  // Receive opcodes
  localparam logic [3:0] OP_SET_PATTERN = 4'd1;
  localparam logic [3:0] OP_SET_TIMING = 4'd2;
  localparam logic [3:0] OP_SET_WEIGHT = 4'd3;
  localparam logic [3:0] OP_SET_CEILING = 4'd4;
  localparam logic [3:0] OP_SET_ITERATIONS = 4'd5;
  localparam logic [3:0] OP_RUN = 4'd6;
  localparam logic [3:0] OP_READ_STATUS = 4'd7;

  // Run end causes
  localparam logic [3:0] CAUSE_HOST_STOP = 4'd1;
  localparam logic [3:0] CAUSE_CORE_RESET = 4'd2;
  localparam logic [3:0] CAUSE_ACQ_RESET = 4'd3;
  localparam logic [3:0] CAUSE_GATE_RESET = 4'd4;
  localparam logic [3:0] CAUSE_ACQ_STOP = 4'd5;
  localparam logic [3:0] CAUSE_DROP_LIMIT = 4'd6;
  localparam logic [3:0] CAUSE_POR = 4'd7;

  // Transmit event codes
  localparam logic [3:0] EVENT_FRAME_DONE = 4'd1;
  localparam logic [3:0] EVENT_FRAME_DISCARDED = 4'd2;
  localparam logic [3:0] EVENT_DROPPED = 4'd3;
  localparam logic [3:0] EVENT_RUN_END = 4'd4;
  localparam logic [3:0] EVENT_CORE_RESTART = 4'd5;
  localparam logic [3:0] EVENT_FRAME_INCOMPLETE = 4'd6;

  // Transmit packet types
  localparam logic [2:0] PACKET_SPECTRUM = 3'd1;
  localparam logic [2:0] PACKET_STATUS = 3'd2;
  localparam logic [2:0] PACKET_TRAILER = 3'd3;

  // Transmit beat fields
  localparam int TX_FIRST = 32;
  localparam int TX_LAST = 33;
  localparam int TX_EVENT = 34;

  // Link run states
  localparam logic [1:0] RUN_STATE_IDLE = 2'd0;
  localparam logic [1:0] RUN_STATE_STARTING = 2'd1;
  localparam logic [1:0] RUN_STATE_RUNNING = 2'd2;
  localparam logic [1:0] RUN_STATE_DRAINING = 2'd3;

  // Status packet
  localparam int STATUS_WORDS = 21;

  // Configuration reset values
  localparam logic [15:0] RESET_BIN_WIDTH = 16'd400;
  localparam logic [30:0] RESET_CEILING = 31'h7FFF_FFFF;
  localparam logic [3:0] RESET_ITERATIONS = 4'd8;

  // Drop count saturation
  localparam int DROP_WIDTH = 12;
  localparam logic [11:0] DROP_MAX = 12'hFFF;

endpackage
