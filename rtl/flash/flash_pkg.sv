package flash_pkg;

  import ssr_pkg::*;

  // micro-operations from the sequencer to the PHY
  typedef enum logic [2:0] {
    MICRO_COMMAND = 3'd0,
    MICRO_ADDRESS = 3'd1,
    MICRO_DATA = 3'd2,
    MICRO_READ = 3'd3,
    MICRO_WAIT = 3'd4,
    MICRO_SELECT = 3'd5
  } micro_kind_t;

  typedef struct packed {
    micro_kind_t kind;
    logic [7:0]  argument;
  } micro_op_t;

  localparam int MICRO_BITS = $bits(micro_op_t);

  // chip enable patterns on ce_n
  localparam logic [1:0] SELECT_NONE = 2'b11;

  // PHY guards in clk_flash cycles counted from the end of the last strobe cycle
  localparam int GUARD_WRITE_AFTER_READ = 11;
  localparam int GUARD_READ_AFTER_WRITE = 8;
  localparam int GUARD_DATA_AFTER_ADDRESS = 7;
  localparam int SINCE_BITS = 4;
  localparam logic [SINCE_BITS-1:0] SINCE_LIMIT = SINCE_BITS'(GUARD_WRITE_AFTER_READ);

  // explicit waits in clk_flash cycles
  localparam logic [7:0] WAIT_BUSY = 8'd12;
  localparam logic [7:0] WAIT_COLUMN = 8'd36;

  // status polling in ticks of 64 clk_core cycles
  localparam int TICK_BITS = 6;
  localparam logic [5:0] POLL_READ_FIRST = 6'd47;
  localparam logic [5:0] POLL_SHORT = 6'd4;
  localparam logic [5:0] POLL_MEDIUM = 6'd16;
  localparam logic [5:0] POLL_LONG = 6'd63;
  localparam logic [9:0] POLL_LIMIT = 10'd1023;

  // 16 entries fit one distributed RAM, so each read lane votes the copies without a shared bank mux
  localparam int READ_CHUNK = 8;
  localparam int READ_FIFO_DEPTH = 16;
  localparam int MICRO_FIFO_DEPTH = 4;
  localparam int RESEND_LIMIT = 2;

  // read lengths in bytes
  localparam int ID_BYTES = 8;

  // one protected RAM: sector data of slot k at 128 k, headers of slot k at HEADER_BASE + 2 k
  localparam int RAM_WORDS = 2560;
  localparam logic [11:0] HEADER_BASE = 12'd2048;

  typedef enum logic [3:0] {
    PHY_IDLE, PHY_WAIT,
    PHY_C0, PHY_C1, PHY_C2, PHY_C3,
    PHY_A0, PHY_A1, PHY_A2, PHY_A2B, PHY_B0, PHY_B1,
    PHY_R0, PHY_R1, PHY_R2
  } phy_phase_t;

  typedef struct packed {
    logic        hold_valid;
    micro_op_t   hold;
    phy_phase_t  phase;
    logic [5:0]  count;
    logic        count_last;
    logic [SINCE_BITS-1:0] since;
    logic        last_read;
    logic        last_address;
    logic [3:0]  capture;
    logic [7:0]  dq;
    logic        dq_oe;
    logic        cle;
    logic        ale;
    logic [1:0]  we_n;
    logic [1:0]  re_n;
    logic [1:0]  ce_n;
  } phy_state_t;

  // operation store: one entry a die and ring position, written when the operation is taken; the pages that a die
  // still programs stay in the entries behind the slot's own
  typedef struct packed {
    flash_opcode_t code;
    logic [11:0]   block;
    logic [6:0]    page;
    logic [3:0]    sector;
    logic [1:0]    tag;
    logic [15:0]   slot_valid;
  } operation_t;

  typedef struct packed {
    logic [31:0] page_sequence;
    logic [7:0]  next_die;
  } map_parameters_t;

  typedef struct packed {
    operation_t      operation;
    map_parameters_t map;
  } store_entry_t;

  localparam int STORE_BITS = $bits(store_entry_t);
  localparam int OPERATION_BITS = $bits(operation_t);
  localparam int PAGE_ID_BITS = 19;

  // sequencer
  typedef enum logic [2:0] {SLOT_EMPTY, SLOT_WAITING, SLOT_ACTIVE, SLOT_ARRAY, SLOT_READY} slot_state_t;

  // array and cache name the die's pages in programming, held in the ring entries just behind head: the array page
  // at head - array_valid - cache_valid and the cache page after it
  typedef struct packed {
    slot_state_t          state;
    logic                 program_op;
    logic                 loaded;
    logic                 array_valid;
    logic                 cache_valid;
    logic [1:0]           head;
    logic [TICK_BITS-1:0] timer;
  } die_t;

  typedef enum logic [2:0] {
    JOB_POLL, JOB_READ_OUT, JOB_PAGE_READ, JOB_ERASE, JOB_RESET, JOB_READ_ID, JOB_PROGRAM, JOB_START
  } job_t;

  typedef enum logic [3:0] {
    PHRASE_POLL, PHRASE_PAGE_READ, PHRASE_ERASE, PHRASE_RESET, PHRASE_COLUMN_READ, PHRASE_READ_ID,
    PHRASE_PROGRAM, PHRASE_COLUMN_WRITE, PHRASE_CONFIRM
  } phrase_t;

  typedef enum logic [4:0] {
    STEP_IDLE, STEP_PICKED, STEP_DISPATCH, STEP_SELECT, STEP_PHRASE, STEP_DESELECT, STEP_REJECT, STEP_ARRAY_END,
    STEP_POLL_READ, STEP_POLL_WAIT, STEP_POLL_CACHE, STEP_POLL_ARRAY, STEP_POLL_OPERATION, STEP_POLL_END,
    STEP_READ_DATA, STEP_READ_REPORT,
    STEP_PROGRAM_SLOT, STEP_FETCH, STEP_FETCH_WAIT, STEP_LOAD, STEP_SECTOR_BYTES, STEP_PARITY, STEP_GUARD,
    STEP_MAP_BYTES, STEP_PROGRAM_END
  } step_t;

  typedef struct packed {
    logic page_programmed;
    logic program_failure;
    logic erase_failure;
    logic sector_resent;
    logic status_poll;
    logic timeout;
    logic bus_busy;
  } sequencer_events_t;

  typedef struct packed {
    die_t [1:0]           die;
    logic                 program_held;
    logic [TICK_BITS-1:0] tick;
    step_t                step;
    job_t                 job;
    logic                 job_die;
    logic                 preferred_die;
    phrase_t              phrase;
    logic [2:0]           pc;
    logic [3:0]           status;
    logic                 poll_limit;
    logic [4:0]           slot;
    logic [1:0]           retry;
    logic                 column_ok;
    logic                 map_phase;
    logic                 map_copy;
    logic                 map_header;
    logic [4:0]           slot_count;
    logic [10:0]          count;
    logic [10:0]          request_left;
    logic [4:0]           outstanding;
    logic                 encoder_start;
    logic                 encoder_valid;
    logic                 encoder_last;
    logic [2:0]           position;
    logic                 source_ready;
    logic                 read_valid;
    logic                 read_last;
    logic [7:0]           fill_count;
    logic [2:0]           store_address;
  } sequencer_state_t;

  // register window: the counter of index i at offset i, then CONTROL
  localparam int COUNTERS = 9;
  localparam int COUNTER_BITS = 24;
  localparam int COUNT_PAGES_PROGRAMMED = 0;
  localparam int COUNT_PROGRAM_FAILURES = 1;
  localparam int COUNT_ERASE_FAILURES = 2;
  localparam int COUNT_SECTORS_RESENT = 3;
  localparam int COUNT_STATUS_POLLS = 4;
  localparam int COUNT_TIMEOUTS = 5;
  localparam int COUNT_BUS_BUSY = 6;
  localparam int COUNT_SCRUB_CORRECTED = 7;
  localparam int COUNT_SCRUB_UNCORRECTABLE = 8;
  localparam int BUSY_UNIT_BITS = 4;

  typedef struct packed {
    logic                      write_protect;
    logic                      read_counter;
    logic                      read_control;
    logic [3:0]                read_index;
    logic [BUSY_UNIT_BITS-1:0] busy_cycles;
  } register_state_t;

  localparam logic [7:0] REG_CONTROL = 8'h09;

endpackage
