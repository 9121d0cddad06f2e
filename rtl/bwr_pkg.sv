package bwr_pkg;

  // block shape
  localparam int PORTS = 4;
  localparam int LANES = 2;
  localparam int DESTINATIONS = 16;
  localparam int SOURCES = 32;

  // header and sideband
  localparam int HEADER_BITS = 128;
  localparam int SIDEBAND_BITS = 32;
  localparam int LENGTH_BITS = 13;
  localparam int SOURCE_BITS = 5;
  localparam int DESTINATION_BITS = 4;
  localparam int RELAXED_ORDERING_BIT = 109;

  localparam int SIDEBAND_LENGTH_LSB = 0;
  localparam int SIDEBAND_SOURCE_LSB = 13;
  localparam int SIDEBAND_DESTINATION_LSB = 18;
  localparam int SIDEBAND_CLASS_LSB = 22;

  typedef enum logic [1:0] {
    CLASS_POSTED = 2'd0,
    CLASS_NONPOSTED = 2'd1,
    CLASS_COMPLETION = 2'd2,
    CLASS_RESERVED = 2'd3
  } tlp_class_t;

  // buckets and banks
  localparam int BUCKET_BITS = 9;
  localparam int BUCKETS = 512;
  localparam int BANKS = 8;
  localparam int BANK_BITS = 3;
  localparam int BANK_WORDS = 64;
  localparam int BANK_ADDRESS_BITS = 6;

  // bucket word
  localparam int TOKEN_BITS = 22;
  localparam int TOKEN_FRACTION_BITS = 4;
  localparam int TIMESTAMP_BITS = 14;
  localparam int RATE_BITS = 16;
  localparam int RATE_FRACTION_BITS = 8;
  localparam int BURST_BITS = 12;
  localparam int BURST_UNIT_SHIFT = 4;
  localparam int TICK_BITS = 4;
  localparam int TIME_BITS = TIMESTAMP_BITS + TICK_BITS;
  localparam int SHORT_BITS = 21;
  localparam int REST_LIMIT = 8191;
  localparam int OPERATION_WAIT = 16;
  localparam int OPERATION_WAIT_BITS = 4;

  typedef struct packed {
    logic signed [TOKEN_BITS-1:0] tokens;
    logic [TIMESTAMP_BITS-1:0] timestamp;
    logic [RATE_BITS-1:0] rate;
    logic [BURST_BITS-1:0] burst;
  } bucket_word_t;

  // queues: {nonposted or completion, destination}
  localparam int QUEUE_BITS = 5;
  localparam int QUEUES = 32;
  localparam int BLOCK_QUEUE_BITS = 7;
  localparam int BLOCK_QUEUES = 128;

  // scheduler
  localparam int QUANTUM_BITS = 24;
  localparam int QUANTUM_MINIMUM = 98304;
  localparam int GRANTS_BEFORE_DEBIT = 11;
  localparam int CHARGE_MINIMUM = 64;
  localparam int CREDIT_BITS = 8;

  // register ring word: {operation, node, register, data}
  localparam int RING_BITS = 48;
  localparam int RING_OPERATION_LSB = 45;
  localparam int RING_NODE_LSB = 42;
  localparam int RING_REGISTER_LSB = 32;
  localparam int RING_REGISTER_BITS = 10;

  typedef enum logic [2:0] {
    RING_READ = 3'd0,
    RING_WRITE = 3'd1,
    RING_READ_RESPONSE = 3'd2,
    RING_WRITE_RESPONSE = 3'd3,
    RING_RETRY = 3'd4,
    RING_ERROR = 3'd5
  } ring_operation_t;

  localparam logic [2:0] TOP_NODE = 3'd0;

  // partition registers
  localparam logic [9:0] PORT_REG_ID = 10'h000;
  localparam logic [9:0] PORT_REG_CONTROL = 10'h001;
  localparam logic [9:0] PORT_REG_BUCKET_SELECT = 10'h002;
  localparam logic [9:0] PORT_REG_BUCKET_CONFIG = 10'h003;
  localparam logic [9:0] PORT_REG_BUCKET_COMMAND = 10'h004;
  localparam logic [9:0] PORT_REG_BUCKET_WORD_LOW = 10'h005;
  localparam logic [9:0] PORT_REG_BUCKET_WORD_HIGH = 10'h006;
  localparam logic [9:0] PORT_REG_NONPOSTED_LIMIT = 10'h007;
  localparam logic [9:0] PORT_REG_PASSED_COUNT = 10'h008;
  localparam logic [9:0] PORT_REG_HELD_COUNT = 10'h009;
  localparam logic [9:0] PORT_REG_RELEASED_COUNT = 10'h00a;
  localparam logic [9:0] PORT_REG_STATUS = 10'h00b;
  localparam logic [31:0] PORT_ID_VALUE = 32'h4257_5250;

  // top registers
  localparam logic [9:0] TOP_REG_ID = 10'h000;
  localparam logic [9:0] TOP_REG_QUEUE_SELECT = 10'h001;
  localparam logic [9:0] TOP_REG_QUANTUM = 10'h002;
  localparam logic [9:0] TOP_REG_QUEUE_COMMAND = 10'h003;
  localparam logic [9:0] TOP_REG_DEFICIT = 10'h004;
  localparam logic [9:0] TOP_REG_SERVED_LOW = 10'h005;
  localparam logic [9:0] TOP_REG_SERVED_HIGH = 10'h006;
  localparam logic [9:0] TOP_REG_RELEASE_COUNT = 10'h007;
  localparam logic [9:0] TOP_REG_STATUS = 10'h008;
  localparam logic [9:0] TOP_REG_CREDIT_BASE = 10'h010;
  localparam logic [31:0] TOP_ID_VALUE = 32'h4257_5254;

  // bucket index to bank and word
  function automatic logic [BANK_BITS-1:0] bank_of(input logic [BUCKET_BITS-1:0] bucket);
    return bucket[6:4] ^ bucket[2:0];
  endfunction

  function automatic logic [BANK_ADDRESS_BITS-1:0] word_of(input logic [BUCKET_BITS-1:0] bucket);
    return {bucket[8:7], bucket[3:0]};
  endfunction

  function automatic logic [BUCKET_BITS-1:0] bucket_of(input logic [SIDEBAND_BITS-1:0] sideband);
    return {sideband[SIDEBAND_SOURCE_LSB +: SOURCE_BITS], sideband[SIDEBAND_DESTINATION_LSB +: DESTINATION_BITS]};
  endfunction

  function automatic logic [QUEUE_BITS-1:0] queue_of(input logic [SIDEBAND_BITS-1:0] sideband);
    return {sideband[SIDEBAND_CLASS_LSB +: 2] != CLASS_POSTED, sideband[SIDEBAND_DESTINATION_LSB +: DESTINATION_BITS]};
  endfunction

endpackage
