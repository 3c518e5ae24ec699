// Shared field positions, register map and configuration type
package cic_pkg;

  // descriptor in
  localparam int DESC_IN_BITS = 176;
  localparam int KEY_LSB = 0;
  localparam int KEY_BITS = 128;
  localparam int INGRESS_LSB = 128;
  localparam int INGRESS_BITS = 13;
  localparam int PRIORITY_LSB = 141;
  localparam int PRIORITY_BITS = 3;
  localparam int QUEUE_LSB = 144;
  localparam int QUEUE_BITS = 6;
  localparam int LENGTH_LSB = 150;
  localparam int LENGTH_BITS = 14;
  localparam int TAG_LSB = 164;
  localparam int TAG_BITS = 12;

  // descriptor out
  localparam int DESC_OUT_BITS = 184;
  localparam int OUT_QUEUE_LSB = 176;
  localparam int OUT_ISOLATED = 182;
  localparam int OUT_MARKER = 183;

  // message
  localparam int MSG_BITS = 144;
  localparam int MSG_DEPTH = 8;

  // depth update
  localparam int DEPTH_BITS = 24;
  localparam int UPDATE_QUEUE_LSB = 24;
  localparam int UPDATE_RESERVED_LSB = 30;

  // sizes
  localparam int PORTS = 16;
  localparam int QUEUES = 64;
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int PENDING_DEPTH = 8;
  localparam int SIGNATURE_BITS = 24;
  localparam int SET_BITS = 8;
  localparam int INDEX_BITS = 10;
  localparam int COUNTER_BITS = 16;
  localparam int INIT_CYCLES = 256;
  localparam int SLOT_SPACING = 64;

  // register addresses
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_CONGEST_DEPTH = 12'h001;
  localparam logic [11:0] REG_GRADIENT_MIN = 12'h002;
  localparam logic [11:0] REG_XOFF_DEPTH = 12'h003;
  localparam logic [11:0] REG_XON_DEPTH = 12'h004;
  localparam logic [11:0] REG_SWEEP_PERIOD = 12'h005;
  localparam logic [11:0] REG_AGE_PERIOD = 12'h006;
  localparam logic [11:0] REG_RETIRE_DELAY = 12'h007;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_PAUSE = 12'h011;
  localparam logic [11:0] REG_DESCRIPTORS = 12'h020;
  localparam logic [11:0] REG_ISOLATED = 12'h021;
  localparam logic [11:0] REG_INSERTED = 12'h022;
  localparam logic [11:0] REG_REFUSED = 12'h023;
  localparam logic [11:0] REG_MESSAGES = 12'h024;
  localparam logic [11:0] REG_MSG_DROPPED = 12'h025;
  localparam logic [11:0] REG_DEFERRED = 12'h026;
  localparam logic [11:0] REG_RETIRED = 12'h027;
  localparam logic [11:0] REG_DEPTH_UPDATES = 12'h028;
  localparam logic [11:0] REG_DEPTH_MALFORMED = 12'h029;

  // ring frame
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] RING_OTHER = 2'd3;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd2;
  localparam logic [1:0] STATUS_BUSY = 2'd3;
  localparam int RING_DELAY = 3;

  // configuration, as held in the core domain
  typedef struct packed {
    logic enable;
    logic [1:0] iso_class;
    logic [2:0] unit_shift;
    logic [2:0] share_shift;
    logic [3:0] filter_shift;
    logic [23:0] congest_depth;
    logic [15:0] gradient_min;
    logic [23:0] xoff_depth;
    logic [23:0] xon_depth;
    logic [31:0] sweep_period;
    logic [31:0] age_period;
    logic [15:0] retire_delay;
  } cic_config_t;

  // Concatenated in field order, since Icarus has no named assignment patterns
  localparam cic_config_t CONFIG_RESET = {
    1'b0,          // enable
    2'd3,          // iso_class
    3'd3,          // unit_shift
    3'd2,          // share_shift
    4'd3,          // filter_shift
    24'h004000,    // congest_depth
    16'h0000,      // gradient_min
    24'h010000,    // xoff_depth
    24'h008000,    // xon_depth
    32'h00100000,  // sweep_period
    32'h00020000,  // age_period
    16'h0400       // retire_delay
  };

endpackage
