package platform_pkg;

  localparam logic [7:0] PROTOCOL_ID = 8'hF0;
  localparam logic [7:0] TYPE_PLAYBACK = 8'hA0;
  localparam int HEADER_CHARACTERS = 15;

  // counters in the bank, indexed by register offset
  localparam int COUNTER_PACKETS = 0;
  localparam int COUNTER_BYTES = 1;
  localparam int COUNTER_BAD_SECTORS = 2;
  localparam int COUNTER_REPLIES = 3;
  localparam int COUNTER_CUT = 4;
  localparam int COUNTER_RAM_CORRECTED = 5;
  localparam int COUNTER_RAM_UNCORRECTABLE = 6;
  localparam int COUNTERS = 7;

  localparam logic [7:0] REGISTER_STATUS = 8'h07;
  localparam logic [7:0] REGISTER_CLEAR = 8'h08;

  typedef enum logic [2:0] {
    EMIT_IDLE,
    EMIT_SECTOR,
    EMIT_PREFIX,
    EMIT_HEADER,
    EMIT_DATA,
    EMIT_END,
    EMIT_REPLY
  } emit_phase_t;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_READ,
    FETCH_WAIT,
    FETCH_SETTLE,
    FETCH_READY
  } fetch_phase_t;

  typedef struct packed {
    logic         live;
    logic         load_slot;
    logic [7:0]   load_index;
    logic         load_bad;
    logic [1:0]   full;
    emit_phase_t  phase;
    logic         emit_slot;
    logic         in_sector;
    logic         closed;
    logic [10:0]  left;
    logic [9:0]   cursor;
    logic [9:0]   length;
    logic [1:0]   marker;
    logic [3:0]   count;
    logic         cut;
    fetch_phase_t fetch;
    logic [8:0]   word_tag;
    logic         word_valid;
    logic [7:0]   syndrome;
    logic [7:0]   value;
    logic         read_counter;
    logic         read_status;
    logic [2:0]   read_index;
  } platform_state_t;

endpackage
