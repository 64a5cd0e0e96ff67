package ingest_pkg;

  // fifo ram: data words of slot s at {s, word}, the two header words of every slot above the last slot
  localparam int SLOTS = 15;
  localparam int SLOT_WORDS = 130;
  localparam int RAM_WORDS = 2048;
  localparam logic [3:0] HEADER_REGION = 4'hf;

  // a segment may only start where its prefix and one more byte fit
  localparam int LAST_SEGMENT_START = 1021;

  localparam logic [7:0] DEFAULT_TIMEOUT_MS = 8'd100;

  // the idle timer counts milliseconds of a prescaler of up to 2**17 cycles
  localparam int PRESCALE_BITS = 17;

  // register indices, also used by the testbench
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_TIMEOUT = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_SECTORS = 8'h03;
  localparam logic [7:0] REG_EARLY = 8'h04;
  localparam logic [7:0] REG_PACKETS = 8'h05;
  localparam logic [7:0] REG_ERROR_PACKETS = 8'h06;
  localparam logic [7:0] REG_BYTES = 8'h07;
  localparam logic [7:0] REG_WITHHELD = 8'h08;
  localparam logic [7:0] REG_SCRUB_CORRECTED = 8'h09;
  localparam logic [7:0] REG_SCRUB_UNCORRECTABLE = 8'h0a;
  /* verilator lint_on UNUSEDPARAM */
  localparam logic [7:0] REG_LAST = REG_SCRUB_UNCORRECTABLE;

  // counter bank entries, register REG_SECTORS + entry; a reset clears the bank in this order, so the events that
  // can come first after a reset have the lowest entries
  /* verilator lint_off UNUSEDPARAM */
  localparam int COUNTERS = 8;
  localparam int COUNT_SECTORS = 0;
  localparam int COUNT_EARLY = 1;
  localparam int COUNT_PACKETS = 2;
  localparam int COUNT_ERROR_PACKETS = 3;
  localparam int COUNT_BYTES = 4;
  localparam int COUNT_WITHHELD = 5;
  localparam int COUNT_SCRUB_CORRECTED = 6;
  localparam int COUNT_SCRUB_UNCORRECTABLE = 7;
  /* verilator lint_on UNUSEDPARAM */

  // bytes and withheld cycles can count every cycle, faster than the bank visits a counter, so the lanes keep
  // the low bits and the bank counts their carries
  localparam int LOW_BITS = 5;

  typedef enum logic [2:0] {
    RUN = 3'd0,
    OPEN_SECOND = 3'd2,
    CLOSE_SEGMENT = 3'd3,
    CLOSE_SECOND = 3'd4,
    CLOSE_PAD = 3'd5,
    CLOSE_SEQUENCE = 3'd6,
    CLOSE_HEADER = 3'd7
  } phase_t;

  // base of a ram write, added to the registered codeword
  typedef enum logic [1:0] {
    BASE_NONE = 2'd0,
    BASE_ASSEMBLY = 2'd1,
    BASE_FIRST = 2'd2,
    BASE_SECOND = 2'd3
  } base_t;

  // lane state with a reset value, in three groups that have their own next-state logic
  typedef struct packed {
    phase_t      phase;
    logic        sector_open;
    logic        segment_open;
    logic        segment_empty;
    logic        early;
    logic        flush_pending;
    logic        timed_out;
    logic [1:0]  marker;
    logic [9:0]  prefix_offset;
    logic [3:0]  write_slot;
    logic        prefix_held;
    logic        second_held;
    logic [1:0]  sequence_low;
    logic        sequence_ready;
  } write_state_t;

  typedef struct packed {
    logic [3:0]  filled;
    logic        reading;
    logic [3:0]  read_slot;
    logic        memory_valid;
    logic        memory_last;
    logic        out_valid;
    logic        out_last;
  } read_state_t;

  // registers, with the low bits of the two fast counters and two bits that tell whether the bank has folded
  // in every carry
  typedef struct packed {
    logic        enable;
    logic [7:0]  timeout;
    logic        bus_read;
    logic [3:0]  bus_address;
    logic        sequence_request;
    logic        bank_request;
    logic [2:0]  bank_index;
    logic [LOW_BITS+1:0] bytes_low;
    logic [LOW_BITS+1:0] withheld_low;
  } bus_state_t;

  typedef struct packed {
    write_state_t write;
    read_state_t  read;
    bus_state_t   bus;
  } state_t;

  localparam int STATE_BITS = $bits(state_t);

  // counters that only count up and return to zero; their flops clear synchronously and need no reset value
  typedef struct packed {
    logic [10:0] offset;
    logic [7:0]  read_count;
    logic [PRESCALE_BITS-1:0] prescale;
    logic [7:0]  idle_time;
  } count_t;

  localparam int COUNT_BITS = $bits(count_t);

  // codeword sources: a byte pair placed at a lane (the second byte alone in lane 0 for the second word of a
  // prefix), the header word, the time word
  typedef struct packed {
    logic        place;
    logic        second;
    logic        header;
    logic        time_word;
    logic [2:0]  lane;
    logic [15:0] pair;
  } source_t;

  localparam int SOURCE_BITS = $bits(source_t);

  // the fields of the header word, the sequence as read from the bank
  typedef struct packed {
    logic [31:0] sector_sequence;
    logic [10:0] used_length;
    logic        early;
  } header_t;

  // a ram write and what it does to the payload words, in the cycle of the write
  typedef struct packed {
    logic        write;
    logic [10:0] address;
    base_t       base;
    logic        apply;
    logic        clear;
    logic        hold_first;
    logic        hold_second;
  } write_t;

  localparam int HEADER_BITS = $bits(header_t);

  function automatic logic [7:0] end_byte(input logic [1:0] length_high, input logic [1:0] marker);
    return {marker, 4'b0000, length_high};
  endfunction

  // a fast counter read as the bank's count of carries above the lane's low bits; while a carry is still pending
  // in the bank the low bits read as all ones, so that successive reads never go down
  function automatic logic [31:0] split_count(input logic [31-LOW_BITS:0] carries, input logic [LOW_BITS+1:0] low);
    logic folded;
    folded = carries[1:0] == low[LOW_BITS+1:LOW_BITS];
    return {carries, folded ? low[LOW_BITS-1:0] : {LOW_BITS{1'b1}}};
  endfunction

endpackage
