package spw_pkg;

  localparam int RX_BUFFER_DEPTH = 32;
  localparam int RX_BUFFER_BANKS = RX_BUFFER_DEPTH / 16;
  localparam int RX_BUFFER_BITS = $clog2(RX_BUFFER_DEPTH);
  localparam int MAX_CREDIT = 56;
  localparam int COUNTERS = 5;
  localparam int COUNTER_BITS = 8;

  // receive tokens, rx_clk to clk_core
  typedef enum logic [2:0] {
    RX_NULL = 3'd0,
    RX_FCT = 3'd1,
    RX_DATA = 3'd2,
    RX_EOP = 3'd3,
    RX_EEP = 3'd4,
    RX_TIME_CODE = 3'd5,
    RX_PARITY_ERROR = 3'd6,
    RX_ESCAPE_ERROR = 3'd7
  } rx_kind_t;

  typedef struct packed {
    rx_kind_t   kind;
    logic [7:0] value;
  } rx_token_t;

  // transmit tokens, clk_core to clk_fast
  typedef enum logic [2:0] {
    TX_FCT = 3'd0,
    TX_DATA = 3'd1,
    TX_EOP = 3'd2,
    TX_EEP = 3'd3,
    TX_TIME_CODE = 3'd4
  } tx_kind_t;

  typedef struct packed {
    tx_kind_t   kind;
    logic [7:0] value;
  } tx_token_t;

  localparam int TOKEN_BITS = 11;

  // timers are maximal-length shift registers (x^n + x^m + 1), which count without a carry chain; a timer is
  // loaded with the state that lies its count of steps before the state 1 and is done when it reaches 1
  function automatic int shift_tap(input int width);
    case (width)
      5: return 3;
      6: return 5;
      7: return 6;
      9: return 5;
      10: return 7;
      11: return 9;
      default: return 0;
    endcase
  endfunction

  function automatic logic [15:0] shift_start(input int width, input int steps);
    logic [15:0] value;
    logic        top;
    value = 16'd1;
    for (int i = 0; i < steps; i++) begin
      top = value[0] ^ value[shift_tap(width)];
      value = value >> 1;
      value[width - 1] = top;
    end
    return value;
  endfunction

  // token FIFO pointers are 4-bit Johnson counters: eight states, one bit changes a step, so they cross
  // clock domains without conversion and address the 16-word RAM directly
  function automatic logic [3:0] johnson_step(input logic [3:0] pointer);
    return {pointer[2:0], !pointer[3]};
  endfunction

  typedef enum logic [2:0] {
    ERROR_RESET = 3'd0,
    ERROR_WAIT = 3'd1,
    READY = 3'd2,
    STARTED = 3'd3,
    CONNECTING = 3'd4,
    RUN = 3'd5
  } link_state_t;

  // control register bits
  localparam int CONTROL_ENABLE = 0;
  localparam int CONTROL_START = 1;
  localparam int CONTROL_AUTOSTART = 2;
  localparam int CONTROL_DISABLE = 3;
  localparam int CONTROL_PORT_RESET = 4;

  // register indices in the window, each one named for the testbench and the register map even where the
  // RTL reaches it as an offset from the first counter
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [7:0] REG_CONTROL = 8'd0;
  localparam logic [7:0] REG_STATUS = 8'd1;
  localparam logic [7:0] REG_DISCONNECT_ERRORS = 8'd2;
  localparam logic [7:0] REG_PARITY_ERRORS = 8'd3;
  localparam logic [7:0] REG_ESCAPE_ERRORS = 8'd4;
  localparam logic [7:0] REG_CREDIT_ERRORS = 8'd5;
  localparam logic [7:0] REG_SEQUENCE_ERRORS = 8'd6;
  localparam logic [7:0] REG_FIRST_COUNTER = REG_DISCONNECT_ERRORS;
  /* verilator lint_on UNUSEDPARAM */

  // receive decoder, one lane's state
  typedef enum logic [2:0] {
    PHASE_START = 3'd0,
    PHASE_CONTROL = 3'd1,
    PHASE_DATA_0 = 3'd2,
    PHASE_DATA_1 = 3'd3,
    PHASE_DATA_2 = 3'd4,
    PHASE_DATA_3 = 3'd5
  } phase_t;

  typedef struct packed {
    logic       aligned;
    logic       halted;
    phase_t     phase;
    logic       escape;
    logic       parity;
    logic       pending_valid;
  } decode_t;

  typedef struct packed {
    decode_t    decode;
    logic [3:0] write_pointer;
    logic [2:0] rise;
  } rx_state_t;

  localparam int RX_STATE_BITS = $bits(rx_state_t);

  // serializer, one lane's state
  typedef struct packed {
    logic       sending;
    logic       second;
    logic       long_part;
    logic       two_part;
    logic [2:0] pair;
    logic       half;
    logic [3:0] divider;
    logic       parity;
    logic       fast;
    logic [3:0] read_pointer;
  } tx_state_t;

  localparam int TX_STATE_BITS = $bits(tx_state_t);

  // core side of the link, one lane's state
  typedef struct packed {
    link_state_t               state;
    logic                      got_null;
    logic [5:0]                tx_credit;
    logic [RX_BUFFER_BITS-1:0] rx_credit;
    logic [RX_BUFFER_BITS:0]   rx_count;
    logic [RX_BUFFER_BITS-1:0] read_pointer;
    logic                      rx_packet;
    logic                      out_tail;
    logic                      eep_due;
    logic [3:0]                rx_read_pointer;
    logic [3:0]                tx_write_pointer;
    logic                      tc_pending;
    logic [4:0]                control;
    logic                      clearing;
    logic [2:0]                counter_index;
  } link_t;

  localparam int LINK_BITS = $bits(link_t);

endpackage
