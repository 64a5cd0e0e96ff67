package manager_pkg;

  // steps from 32 up use the table word just read, and the page-map parser waits for the shared decoder
  typedef enum logic [5:0] {
    E_IDLE,
    E_INIT,
    E_ISSUE,
    E_ISSUED,
    E_FIND_READ,
    E_COUNT,
    E_MARK_READ,
    E_PROGRAM_READ,
    E_PROGRAM_WRITE,
    E_DONE,
    E_FAIL_READ,
    E_FAIL_COUNT_RETIRED,
    E_FAIL_MARK,
    E_FAIL_RECORD_READ,
    E_ERASED_READ,
    E_ERASED_MARK,
    E_ERASED_COUNT,
    E_MAINTAIN_READ,
    E_MAINTAIN_REREAD,
    E_START_WRITE,
    E_STREAM_READ,
    E_STREAM_RECORD,
    E_ADVANCE_READ,
    E_ADVANCE_WRITE,
    E_MAP_RESULT,
    E_MAP_STREAM,
    E_MAP_CURSOR,
    E_CHAIN,
    E_JOB_READ,
    E_JOB_FOUND_READ,
    E_JOB_RESULT_READ,
    E_JOURNAL_READ,
    E_FIND_CHECK = 6'd32,
    E_MARK_WRITE,
    E_PROGRAM_DATA,
    E_FAIL_DATA,
    E_FAIL_RECORD_DATA,
    E_JOURNAL_WRITE,
    E_ERASED_DATA,
    E_MAINTAIN_DATA,
    E_MAINTAIN_FOUND,
    E_STREAM_DATA,
    E_STREAM_COMPARE,
    E_ADVANCE_DATA,
    E_JOB_DATA,
    E_JOB_FOUND,
    E_JOB_RESULT
  } engine_t;

  // where the engine's block comes from in a step
  typedef enum logic [3:0] {
    B_HOLD,
    B_FIRST,
    B_END,
    B_ZERO,
    B_GROUP,
    B_NEXT_GROUP,
    B_WORD,
    B_WORD_NEXT,
    B_AHEAD,
    B_JOB,
    B_JOB_BELOW,
    B_PROBE,
    B_MIDDLE,
    B_SEQUENCE
  } block_source_t;

  // where the engine's page comes from in a step
  typedef enum logic [2:0] {
    G_HOLD,
    G_ZERO,
    G_WORD,
    G_WORD_NEXT,
    G_JOB,
    G_MIDDLE
  } page_source_t;

  typedef enum logic [2:0] {
    S_IDLE,
    S_INIT,
    S_SCAN,
    S_MAP,
    S_SECTORS,
    S_WAIT
  } stream_mode_t;

  // die operation in flight
  typedef enum logic [3:0] {
    D_NONE,
    D_PROGRAM,
    D_ERASE,
    D_MAP,
    D_SECTOR0,
    D_SECTOR1,
    D_MARKER,
    D_TABLE_PROGRAM,
    D_TABLE_ERASE,
    D_RESET
  } die_op_t;

  // what a die's result is for
  typedef enum logic [2:0] {
    C_NONE,
    C_PROGRAM,
    C_ERASE,
    C_READ,
    C_SECTOR0,
    C_SECTOR1,
    C_TABLE,
    C_RESET
  } die_class_t;

  function automatic die_class_t die_class(input die_op_t code);
    case (code)
      D_PROGRAM: return C_PROGRAM;
      D_ERASE: return C_ERASE;
      D_MAP, D_MARKER: return C_READ;
      D_SECTOR0: return C_SECTOR0;
      D_SECTOR1: return C_SECTOR1;
      D_TABLE_PROGRAM, D_TABLE_ERASE: return C_TABLE;
      D_RESET: return C_RESET;
      default: return C_NONE;
    endcase
  endfunction

  // startup phases
  typedef enum logic [1:0] {
    P_INIT,
    P_TABLE,
    P_TAIL,
    P_RUN
  } phase_t;

  // per-die jobs: bad-block table load or build, then tail search
  typedef enum logic [3:0] {
    J_PROBE,
    J_LOAD,
    J_MARKERS,
    J_TABLE_ERASE,
    J_HEADER,
    J_RECORD,
    J_END,
    J_APPEND,
    J_IDLE,
    J_SEARCH_BLOCK,
    J_SEARCH_PAGE
  } job_phase_t;

  // table page types in the page sequence field
  localparam logic [1:0] TABLE_HEADER = 2'd0;
  localparam logic [1:0] TABLE_ENTRY = 2'd1;
  localparam logic [1:0] TABLE_END = 2'd3;
  localparam logic [7:0] TABLE_MARK = 8'hbb;

  // block and erase states
  localparam logic [1:0] BLOCK_GOOD = 2'd0;
  localparam logic [1:0] BLOCK_BAD = 2'd1;
  localparam logic [1:0] BLOCK_RETIRED = 2'd2;

  localparam logic [1:0] SLOT_NONE = 2'd0;
  localparam logic [1:0] SLOT_FOUND = 2'd1;
  localparam logic [1:0] SLOT_ERASED = 2'd2;
  localparam logic [1:0] SLOT_EXHAUSTED = 2'd3;

  // register offsets
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_FLUSH = 8'h01;
  localparam logic [7:0] REG_IDLE_TIMEOUT = 8'h02;
  localparam logic [7:0] REG_STATE = 8'h03;
  localparam logic [7:0] REG_STREAM_CONTROL = 8'h04;
  localparam logic [7:0] REG_STREAM_CURSOR = 8'h05;
  localparam logic [7:0] REG_STREAM_STATUS = 8'h06;
  localparam logic [7:0] REG_TAIL = 8'h10;
  localparam logic [7:0] REG_PAGES_WRITTEN = 8'h11;
  localparam logic [7:0] REG_ERASES = 8'h12;
  localparam logic [7:0] REG_BLOCKS_RETIRED = 8'h13;
  localparam logic [7:0] REG_LOST_PAGES = 8'h14;
  localparam logic [7:0] REG_LAST_LOST = 8'h15;
  localparam logic [7:0] REG_DIES = 8'h16;
  localparam logic [7:0] REG_SCRUB = 8'h17;

  // words of the record file: cursors, sequences of the streams, counters
  localparam logic [3:0] WORD_CURSOR = 4'd0;
  localparam logic [3:0] WORD_SEQUENCE = 4'd2;
  localparam logic [3:0] WORD_COUNT = 4'd8;
  localparam int COUNT_PAGES = 0;
  localparam int COUNT_ERASES = 1;
  localparam int COUNT_RETIRED = 2;
  localparam int COUNT_LOST = 3;
  localparam int COUNT_LAST_LOST = 4;

  typedef struct packed {
    logic         active;
    stream_mode_t mode;
    logic         has_last;
    logic         cursor_written;
    logic         hold;
    logic [3:0]   die;
    logic [3:0]   previous_die;
    logic [3:0]   scan_die;
    logic [11:0]  scanned;
    logic [3:0]   best_die;
    logic         found;
    logic         accept_any;
    logic         slots_left;
    logic [4:0]   next_die;
    logic         in_flight;
    logic         map_wait;
  } stream_t;

  typedef struct packed {
    logic         busy;
    logic [2:0]   byte_index;
    logic [3:0]   map_byte;
    logic [5:0]   word_index;
    logic         full;
    logic         loaded;
    logic         decoded;
    logic         ending;
    logic         done;
    logic [2:0]   channel;
    logic [1:0]   got;
    logic         magic_ok;
    logic [31:0]  page_sequence;
    logic [4:0]   next_die;
    logic         table_mark;
    logic [15:0]  slots;
    logic         marker_good;
  } parser_t;

  typedef struct packed {
    // startup
    phase_t       phase;
    logic [4:0]   init_die;
    logic [11:0]  job_active;

    // engine and its temporaries
    engine_t      engine;
    engine_t      ret;
    logic [12:0]  block;
    logic [7:0]   page;
    logic [3:0]   die;
    logic         stream;
    logic         ahead;
    logic [1:0]   mark;
    logic [3:0]   sector;
    die_op_t      code;
    logic         found;
    logic         readable;
    logic         above;
    logic [2:0]   counter;

    // record fill
    logic         record_enable;
    logic         flush_pending;
    logic         flush_pulse;
    logic [3:0]   settle;
    logic         fill_active;
    logic [3:0]   fill_die;
    logic [4:0]   fill_count;
    logic [5:0]   next_ce;
    logic [5:0]   buffer_used;
    logic         program_pending;
    logic         program_linked;
    logic         program_follow;
    logic [3:0]   program_die;
    logic [4:0]   program_count;
    logic [4:0]   program_next;
    logic [31:0]  issued;
    logic [15:0]  idle_timeout;
    logic [16:0]  prescaler;
    logic [15:0]  idle_ms;

    // dies
    logic [11:0]  busy;
    logic [11:0]  reset_needed;
    logic [11:0]  done_pending;
    logic [11:0]  done_fail;
    logic [11:0]  ready;
    logic [11:0]  maintain;
    logic [11:0]  erasing;

    // one page-map read in flight a channel
    logic [5:0]   map_busy;
    logic [5:0]   map_ce;
    logic [5:0]   map_owner;

    parser_t      parser;
    stream_t [1:0] streams;

    // table RAM read in progress: word at the RAM, then in the source register
    logic [1:0]   read_wait;

    // register read in progress
    logic         read_pending;
    logic [7:0]   read_address;
    logic [3:0]   record_address;
  } state_t;

  // table words
  typedef struct packed {
    logic [24:0] zero;
    logic [1:0]  ahead_state;
    logic [12:0] ahead_block;
    logic [1:0]  state;
    logic [7:0]  page;
    logic [12:0] block;
  } die_record_t;

  typedef struct packed {
    logic [10:0] zero;
    logic [31:0] page_sequence;
    logic [7:0]  page;
    logic [12:0] block;
  } program_record_t;

  typedef struct packed {
    logic [42:0] zero;
    logic [7:0]  page;
    logic [12:0] block;
  } position_t;

  // job word: table block, scanned block and next table page, or search bounds and probe
  typedef struct packed {
    logic [2:0]  zero;
    job_phase_t  phase;
    logic        table_ok;
    logic        table_end;
    logic [12:0] block;
    logic [12:0] high;
    logic [12:0] probe;
    logic [7:0]  page;
    logic [7:0]  page_high;
  } job_t;

endpackage
