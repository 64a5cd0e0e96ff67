package cmd_pkg;

  // platform packet framing
  localparam logic [7:0] RECORDER_ADDRESS = 8'hFE;
  localparam logic [7:0] PROTOCOL_ID = 8'hF0;
  localparam logic [7:0] TYPE_REPLY = 8'h80;
  localparam logic [7:0] TYPE_HOUSEKEEPING = 8'h90;
  localparam logic [7:0] DESTINATION_RESET = 8'h20;
  localparam logic [31:0] IDENTITY = 32'h5353_5201;

  // reply status
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_CRC = 3'd1;
  localparam logic [2:0] STATUS_COMMAND = 3'd2;
  localparam logic [2:0] STATUS_LENGTH = 3'd3;
  localparam logic [2:0] STATUS_ADDRESS = 3'd4;

  localparam int MAX_REGISTERS = 16;
  localparam int WINDOWS = 36;

  // every window drives zero outside the cycle after its read strobe, so read data is the OR of all windows

  // window 0x00
  localparam logic [7:0] REGISTER_SCRATCH = 8'h01;
  localparam logic [7:0] REGISTER_HOUSEKEEPING = 8'h03;
  localparam logic [7:0] REGISTER_DESTINATION = 8'h04;
  localparam logic [7:0] REGISTER_CONTROL = 8'h05;
  localparam logic [7:0] REGISTER_FIRST_COUNTER = 8'h06;

  // counters in the bank, one for each platform port (port 6 at the even index), at register 0x06 + index
  localparam int COUNTER_EXECUTED = 0;
  localparam int COUNTER_REPLIES = 2;
  localparam int COUNTER_CRC_ERRORS = 4;
  localparam int COUNTER_REJECTED = 6;
  localparam int COUNTER_DROPPED = 8;
  localparam int COUNTER_HOUSEKEEPING = 10;
  localparam int COUNTERS = 12;

  // header bytes of a command kept for its reply, at the reply position that carries them
  localparam logic [2:0] HEADER_WINDOW = 3'd5;
  localparam logic [2:0] HEADER_REGISTER = 3'd6;

  // crc of ECSS-E-ST-50-52C: x^8 + x^2 + x + 1, least significant bit first
  function automatic logic [7:0] crc8_update(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++) value = value[0] ? ((value >> 1) ^ 8'hE0) : (value >> 1);
    return value;
  endfunction

  function automatic logic window_exists(input logic [7:0] window);
    return window <= 8'h01 || (window >= 8'h08 && window <= 8'h15) || (window >= 8'h18 && window <= 8'h1D)
           || (window >= 8'h20 && window <= 8'h23);
  endfunction

  // housekeeping list: time, commands executed on each port, manager state and page counts, the status of every
  // codec and the playback packets of both transmitters
  function automatic logic [5:0] housekeeping_window(input logic [3:0] entry);
    case (entry)
      4'd0, 4'd1, 4'd2: return 6'h00;
      4'd3, 4'd4, 4'd5: return 6'h01;
      4'd14: return 6'h22;
      4'd15: return 6'h23;
      default: return 6'(entry) + 6'd2;
    endcase
  endfunction

  function automatic logic [7:0] housekeeping_register(input logic [3:0] entry);
    case (entry)
      4'd0: return 8'h02;
      4'd1: return 8'h06;
      4'd2: return 8'h07;
      4'd3: return 8'h03;
      4'd4: return 8'h11;
      4'd5: return 8'h14;
      4'd14, 4'd15: return 8'h00;
      default: return 8'h01;
    endcase
  endfunction

  // command unit lane state
  typedef enum logic [1:0] {RX_OPEN, RX_SKIP, RX_PENDING, RX_REPLY} receive_phase_t;
  typedef enum logic [1:0] {KIND_NOP, KIND_READ, KIND_WRITE, KIND_OTHER} kind_t;

  // check holds the crc while the packet arrives and the reply status once it is judged; field holds the low
  // register bits while the length byte is awaited and the length after it
  typedef struct packed {
    receive_phase_t phase;
    logic [6:0]     count;
    logic [7:0]     check;
    kind_t          kind;
    logic [4:0]     field;
    logic           length_ok;
    logic           address_ok;
  } receiver_t;

  typedef struct packed {
    logic       busy;
    logic       housekeeping;
    logic [6:0] position;
    logic [7:0] crc;
  } sender_t;

  typedef enum logic [1:0] {EXECUTE_IDLE, EXECUTE_WINDOW, EXECUTE_REGISTER, EXECUTE_ACCESS} execute_phase_t;

  typedef struct packed {
    execute_phase_t phase;
    logic           port;
    logic           housekeeping;
    logic           write;
    logic [4:0]     index;
    logic [5:0]     window;
    logic [7:0]     target;
    logic           capture;
    logic           read_identity;
    logic           read_scratch;
    logic           read_housekeeping;
    logic           read_time;
    logic           read_destination;
    logic           bank_read;
    logic [3:0]     bank_index;
  } executor_t;

  typedef struct packed {
    logic             live;
    logic             older;
    receiver_t [1:0]  receiver;
    sender_t [1:0]    sender;
    executor_t        executor;
    logic [7:0]       time_code;
    logic [23:0]      sub_time;
    logic [6:0]       microsecond;
    logic [9:0]       millisecond;
    logic [15:0]      elapsed;
    logic             housekeeping_port;
    logic             housekeeping_due;
    logic [7:0]       serial;
    logic [7:0]       destination;
    logic [5:0]       flush;
    logic [7:0]       port_reset;
    logic             clear;
  } command_state_t;

endpackage
