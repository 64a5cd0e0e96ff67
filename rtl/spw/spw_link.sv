`include "ssr_defs.svh"

(* keep_hierarchy *)
module spw_link_lane
  import spw_pkg::*;
#(
  parameter int         CORE_MHZ = 75,
  parameter logic [4:0] CONTROL_RESET = 5'b00111,
  localparam int        RESET_CYCLES = CORE_MHZ * 64 / 10,
  localparam int        WAIT_CYCLES = CORE_MHZ * 128 / 10,
  localparam int        TIMER_BITS = $clog2(WAIT_CYCLES + 1)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [LINK_BITS-1:0]      state_peer_a,
  input  logic [LINK_BITS-1:0]      state_peer_b,
  output logic [LINK_BITS-1:0]      state_own,
  input  logic [TIMER_BITS-1:0]     timer_peer_a,
  input  logic [TIMER_BITS-1:0]     timer_peer_b,
  output logic [TIMER_BITS-1:0]     timer_own,

  // receive tokens and line status
  input  logic [3:0]                rx_write_pointer,
  output logic [3:0]                rx_token_address,
  input  logic [TOKEN_BITS-1:0]     rx_token,
  input  logic                      disconnect_toggle,
  input  logic                      fast_armed,

  // transmit tokens
  input  logic [3:0]                tx_read_pointer,
  output logic [3:0]                tx_write_pointer,
  output logic                      tx_token_write,
  output logic [3:0]                tx_token_address,
  output logic [TOKEN_BITS-1:0]     tx_token,

  // receive buffer
  output logic                      buffer_we,
  output logic [RX_BUFFER_BITS-1:0] buffer_waddr,
  output logic [8:0]                buffer_wdata,
  output logic [RX_BUFFER_BITS-1:0] buffer_raddr,
  input  logic [RX_BUFFER_BANKS-1:0][8:0] buffer_q,

  // core side
  output logic                      rx_valid,
  input  logic                      rx_ready,
  output logic [8:0]                rx_char,
  input  logic                      tx_valid,
  output logic                      tx_ready,
  input  logic [8:0]                tx_char,
  output logic                      tc_rx_valid,
  output logic [7:0]                tc_rx,
  input  logic                      tc_tx_valid,
  input  logic [7:0]                tc_tx,
  output logic                      running,
  input  logic                      port_reset,

  // register window
  input  logic                      rb_sel,
  input  logic                      rb_write,
  input  logic [7:0]                rb_addr,
  input  logic [31:0]               rb_wdata,
  output logic [31:0]               rb_rdata,

  // counter store
  output logic                      counter_we,
  output logic [2:0]                counter_waddr,
  output logic [COUNTER_BITS-1:0]   counter_wdata,
  output logic [2:0]                counter_raddr,
  input  logic [2:0][COUNTER_BITS-1:0] counter_q,

  // domain holds, from own flops
  output logic                      rx_hold,
  output logic                      tx_hold,
  output logic                      fast_rate
);

  localparam int TIMER_TAP = shift_tap(TIMER_BITS);
  localparam logic [TIMER_BITS-1:0] RESET_START = TIMER_BITS'(shift_start(TIMER_BITS, RESET_CYCLES));
  localparam logic [TIMER_BITS-1:0] WAIT_START = TIMER_BITS'(shift_start(TIMER_BITS, WAIT_CYCLES));
  localparam logic [2:0] FIRST_COUNTER = 3'(REG_FIRST_COUNTER);
  localparam logic [2:0] LAST_COUNTER = FIRST_COUNTER + 3'(COUNTERS - 1);

  // compares with constants are tables, so that synthesis keeps them in LUTs rather than carry chains
  function automatic logic [63:0] credit_above(input int limit);
    logic [63:0] table_bits;
    for (int i = 0; i < 64; i++) table_bits[i] = i > limit;
    return table_bits;
  endfunction

  function automatic logic [2*RX_BUFFER_DEPTH-1:0] sum_within(input int limit);
    logic [2*RX_BUFFER_DEPTH-1:0] table_bits;
    for (int i = 0; i < 2 * RX_BUFFER_DEPTH; i++) table_bits[i] = i <= limit;
    return table_bits;
  endfunction

  localparam logic [63:0] CREDIT_FULL = credit_above(MAX_CREDIT - 8);
  localparam logic [2*RX_BUFFER_DEPTH-1:0] ROOM_FOR_FCT = sum_within(RX_BUFFER_DEPTH - 1 - 8);
  // the room rule alone keeps the receive credit within 56 when the buffer holds fewer characters
  localparam bit CREDIT_BY_ROOM = RX_BUFFER_DEPTH - 1 <= MAX_CREDIT;

  typedef struct packed {
    logic rx_hold;
    logic tx_hold;
    logic fast_rate;
    logic reset_pulse;
    logic eep_owed;
    logic tx_pushed;
    logic tc_write;
    logic tc_rx_valid;
    logic fct_room;
  } reload_t;

  function automatic reload_t reload_reset_state();
    reload_t value;
    value = '0;
    value.rx_hold = 1'b1;
    value.tx_hold = 1'b1;
    return value;
  endfunction

  function automatic link_t reset_state();
    link_t value;
    value = '0;
    value.state = ERROR_RESET;
    value.control = CONTROL_RESET;
    value.clearing = 1'b1;
    value.counter_index = FIRST_COUNTER;
    return value;
  endfunction

  link_t voted, next, own;
  reload_t reload, reload_next;
  logic [TIMER_BITS-1:0] timer, timer_next;
  link_state_t link_state, next_state;

  assign voted = link_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));
  assign timer = `SSR_MAJ(timer_own, timer_peer_a, timer_peer_b);
  assign own = link_t'(state_own);
  assign link_state = voted.state;

  // control, the port_reset pulse acts as PORT_RESET set for one cycle
  logic enable, start, autostart, disable_link, resetting, held;

  assign enable = voted.control[CONTROL_ENABLE];
  assign start = voted.control[CONTROL_START];
  assign autostart = voted.control[CONTROL_AUTOSTART];
  assign disable_link = voted.control[CONTROL_DISABLE];
  assign resetting = voted.control[CONTROL_PORT_RESET] || reload.reset_pulse;
  assign held = !enable || resetting;

  // the credits read as zero in ErrorReset and the buffer as empty during a port reset, so the vote of each
  // bit takes the clear and no multiplexer sits behind the adders
  logic [5:0]                tx_credit;
  logic [RX_BUFFER_BITS-1:0] rx_credit;
  logic [RX_BUFFER_BITS:0]   rx_count;
  logic [RX_BUFFER_BITS-1:0] read_pointer;

  assign tx_credit = (link_state == ERROR_RESET) ? '0 : voted.tx_credit;
  assign rx_credit = (link_state == ERROR_RESET) ? '0 : voted.rx_credit;
  assign rx_count = resetting ? '0 : voted.rx_count;
  assign read_pointer = resetting ? '0 : voted.read_pointer;

  // received events
  (* keep *) rx_token_t received;
  (* keep *) logic [COUNTERS-1:0] events;
  logic      receiving, got_null, got_fct, got_nchar, got_time_code;
  logic      parity_error, escape_error, disconnect_error, sequence_error, credit_error, fast_lost;
  logic      link_error, tx_running, credit_full, credit_empty;

  // tokens, counter events and both times pass through registers of their own to keep the voter and FSM
  // paths short, a flip in one of them upsets one lane for one cycle only
  (* keep *) logic token_held;
  (* keep *) logic toggle_seen;
  (* keep *) logic [7:0] time_held;
  (* keep *) logic [7:0] time_to_send;
  logic token_valid;

  // the FIFO is read from this lane's own copy, every cycle while it holds a token
  assign token_valid = rx_write_pointer != voted.rx_read_pointer;
  assign rx_token_address = voted.rx_read_pointer;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      token_held <= 1'b0;
      toggle_seen <= 1'b0;
      received <= '0;
      time_held <= '0;
      time_to_send <= '0;
    end else begin
      token_held <= token_valid;
      toggle_seen <= disconnect_toggle;
      received <= rx_token_t'(rx_token);
      time_held <= received.value;
      time_to_send <= tc_tx;
    end
  end

  assign receiving = token_held && link_state != ERROR_RESET;
  assign got_null = receiving && received.kind == RX_NULL;
  assign got_fct = receiving && received.kind == RX_FCT;
  assign got_nchar = receiving && (received.kind == RX_DATA || received.kind == RX_EOP || received.kind == RX_EEP);
  assign got_time_code = receiving && received.kind == RX_TIME_CODE;
  assign parity_error = receiving && received.kind == RX_PARITY_ERROR;
  assign escape_error = receiving && received.kind == RX_ESCAPE_ERROR;
  assign disconnect_error = link_state != ERROR_RESET && disconnect_toggle != toggle_seen;
  assign tx_running = (link_state == STARTED || link_state == CONNECTING || link_state == RUN);
  assign fast_lost = tx_running && !fast_armed;

  always_comb begin
    sequence_error = 1'b0;
    if (link_state == ERROR_WAIT || link_state == READY || link_state == STARTED) sequence_error = got_fct || got_nchar || got_time_code;
    if (link_state == CONNECTING) sequence_error = got_nchar || got_time_code;
  end

  assign credit_full = CREDIT_FULL[tx_credit];
  assign credit_empty = rx_credit == '0;
  assign credit_error = link_state == RUN && ((got_fct && credit_full) || (got_nchar && credit_empty));
  assign link_error = disconnect_error || parity_error || escape_error || sequence_error || credit_error || fast_lost;

  // link state machine
  // one timer serves every timed state: it is loaded on entry with the state's time and steps to its end
  logic null_seen, link_enabled, timer_done;

  assign null_seen = voted.got_null || got_null;
  assign link_enabled = !disable_link && (start || (autostart && null_seen));
  assign timer_done = timer == TIMER_BITS'(1);

  always_comb begin
    next_state = link_state;
    case (link_state)
      ERROR_RESET: if (timer_done && !held) next_state = ERROR_WAIT;
      ERROR_WAIT: if (timer_done) next_state = READY;
      READY: if (link_enabled) next_state = STARTED;
      STARTED: begin
        if (null_seen) next_state = CONNECTING;
        else if (timer_done) next_state = ERROR_RESET;
      end
      CONNECTING: begin
        if (got_fct) next_state = RUN;
        else if (timer_done) next_state = ERROR_RESET;
      end
      RUN: next_state = RUN;
      default: next_state = ERROR_RESET;
    endcase
    if (link_error || held || (tx_running && disable_link)) next_state = ERROR_RESET;
  end

  // a timed state lasts one cycle more than its count (6.413 us and 12.813 us at 75 MHz)
  always_comb begin
    if (next_state != link_state) timer_next = (next_state == ERROR_RESET) ? RESET_START : WAIT_START;
    else if (timer_done) timer_next = timer;
    else timer_next = {timer[TIMER_BITS-2:0], timer[TIMER_BITS-1] ^ timer[TIMER_TAP-1]};
  end

  // receive buffer
  logic       write_char, insert_eep, deliver, take, leaving_run, packet_open;

  assign leaving_run = link_state == RUN && next_state != RUN;
  assign write_char = link_state == RUN && got_nchar && !credit_empty && !held;
  assign packet_open = write_char ? received.kind == RX_DATA : voted.rx_packet;

  // a packet cut by leaving Run is closed by an EEP in the next cycle, when no character can arrive
  assign insert_eep = reload.eep_owed && !resetting;

  assign buffer_we = write_char || insert_eep;
  // the write pointer is the read pointer plus the count, which takes an adder instead of six voted flops
  assign buffer_waddr = read_pointer + rx_count[RX_BUFFER_BITS-1:0];
  assign buffer_wdata = insert_eep ? ssr_pkg::CHAR_EEP :
                        received.kind == RX_DATA ? {1'b0, received.value} :
                        received.kind == RX_EOP ? ssr_pkg::CHAR_EOP : ssr_pkg::CHAR_EEP;
  assign buffer_raddr = read_pointer;

  // show-ahead output straight from the buffer, an EEP owed after a port reset goes first
  // each lane delivers from its own copy of the buffer without a vote: a character upset in one copy
  // reaches one copy of rx_char once, as an upset output flop would, and the consumer's lanes outvote it
  assign rx_valid = !resetting && (voted.eep_due || rx_count != '0);
  assign rx_char = voted.eep_due ? ssr_pkg::CHAR_EEP : buffer_q[read_pointer >> 4];
  assign deliver = rx_valid && rx_ready;
  assign take = deliver && !voted.eep_due;

  // transmit tokens, time-codes before FCTs before data, at most one every second cycle
  // the FIFO holds at most seven tokens, so the word at the write pointer is always free: a time-code is
  // written there in the cycle after its pulse and the pointer passes over it once it may go
  logic tx_full, push_open, fct_due, time_code_push, fct_push, data_open, data_push;

  assign tx_full = johnson_step(voted.tx_write_pointer) == tx_read_pointer;
  assign push_open = !reload.tx_pushed && !tx_full && !reload.tc_write;
  assign fct_due = (link_state == CONNECTING || link_state == RUN) && reload.fct_room;
  assign time_code_push = push_open && voted.tc_pending && link_state == RUN;
  assign fct_push = push_open && !voted.tc_pending && fct_due;
  assign data_open = link_state == RUN && tx_credit != '0 && push_open && !voted.tc_pending && !fct_due;
  // no packet state is kept across a link reset, so the producer must drop the rest of a packet cut by leaving Run
  assign tx_ready = !resetting && data_open;
  assign data_push = !resetting && data_open && tx_valid;

  tx_token_t push_token;

  always_comb begin
    push_token.kind = TX_FCT;
    push_token.value = tx_char[7:0];
    if (reload.tc_write) begin
      push_token.kind = TX_TIME_CODE;
      push_token.value = time_to_send;
    end else if (!fct_push) begin
      if (!tx_char[8]) push_token.kind = TX_DATA;
      else if (tx_char[0]) push_token.kind = TX_EEP;
      else push_token.kind = TX_EOP;
    end
  end

  assign tx_token_write = reload.tc_write || fct_push || data_push;
  assign tx_token_address = voted.tx_write_pointer;
  assign tx_token = push_token;

  assign tc_rx_valid = reload.tc_rx_valid;
  assign tc_rx = time_held;
  assign running = link_state == RUN;

  // counters live in three voted copies of a small distributed RAM, each at the address of its register index.
  // A pointer visits one counter a cycle, adds its pending event to the voted word and writes the sum back, so
  // every word is rewritten, and an upset in one copy repaired, every five cycles. A bus access to a counter
  // holds the pointer for a cycle.
  logic [2:0]              bus_counter;
  logic                    bus_counter_valid, bus_counter_write, bus_counter_read, visit;
  logic [COUNTER_BITS-1:0] counter_word, counter_sum;
  logic [COUNTER_BITS:0]   counter_wide;
  logic                    unused_own;

  // an error takes the link to ErrorReset for 6.4 us, so one pending bit is enough for each counter
  // the pending bits are this lane's own and are not voted: a bit upset in one lane goes into that lane's
  // stored copy alone, which the vote on the next read and the next visit outvote, and the visit empties it
  // kept by name, so that the netlist check pairs the three copies of each bit
  (* keep *) logic [COUNTERS-1:0] pending;
  logic [COUNTERS-1:0] pending_next, written;

  assign bus_counter = rb_addr[2:0];
  assign bus_counter_valid = rb_addr >= REG_FIRST_COUNTER && rb_addr < REG_FIRST_COUNTER + 8'(COUNTERS);
  assign bus_counter_write = rb_sel && rb_write && bus_counter_valid;
  assign bus_counter_read = rb_sel && !rb_write && bus_counter_valid;
  assign visit = !bus_counter_read && !bus_counter_write;

  // the read address comes from the lane's own pointer copy to keep the path short, a wrong copy misreads
  // one RAM copy for a cycle and the vote masks it
  assign counter_raddr = bus_counter_read ? bus_counter : own.counter_index;

  // the pass after a reset writes zeros, because distributed RAM has no reset; no event can arrive in it
  assign counter_word = `SSR_MAJ(counter_q[0], counter_q[1], counter_q[2]) & ~{COUNTER_BITS{voted.clearing}};

  assign counter_wide = {1'b0, counter_word} + (COUNTER_BITS + 1)'(pending[voted.counter_index - FIRST_COUNTER]);
  assign counter_sum = counter_wide[COUNTER_BITS] ? '1 : counter_wide[COUNTER_BITS-1:0];

  assign counter_we = bus_counter_write || visit;
  assign counter_waddr = bus_counter_write ? bus_counter : voted.counter_index;
  assign counter_wdata = bus_counter_write ? rb_wdata[COUNTER_BITS-1:0] : counter_sum;

  // a visit and a bus write both clear the pending bit of the word they write, the bus write with the event
  // of its cycle
  for (genvar i = 0; i < COUNTERS; i++) begin : writes
    assign written[i] = counter_we && counter_waddr == FIRST_COUNTER + 3'(i);
    assign pending_next[i] = written[i] ? events[i] && !bus_counter_write : pending[i] || events[i];
  end

  logic [RX_BUFFER_BITS:0]   room_sum;
  logic [5:0]                tx_credit_step;
  logic [RX_BUFFER_BITS-1:0] rx_credit_step;
  logic [RX_BUFFER_BITS:0]   count_step;

  // each count moves through one adder, its step chosen from the events of the cycle
  assign tx_credit_step = got_fct ? (data_push ? 6'd7 : 6'd8) : (data_push ? 6'h3F : 6'd0);
  assign rx_credit_step = fct_push ? (write_char ? RX_BUFFER_BITS'(7) : RX_BUFFER_BITS'(8)) :
                          (write_char ? '1 : '0);
  assign count_step = buffer_we ? (take ? '0 : (RX_BUFFER_BITS + 1)'(1)) : (take ? '1 : '0);

  always_comb begin
    next = voted;

    // state
    next.state = next_state;
    next.got_null = null_seen && next_state != ERROR_RESET;

    // credit
    next.tx_credit = tx_credit + tx_credit_step;
    next.rx_credit = rx_credit + rx_credit_step;

    // receive buffer
    next.read_pointer = read_pointer + RX_BUFFER_BITS'(take);
    next.rx_count = rx_count + count_step;
    next.rx_packet = packet_open && !leaving_run && next_state != ERROR_RESET;
    if (deliver) begin
      next.out_tail = !rx_char[8];
      next.eep_due = 1'b0;
    end

    // a port reset empties the buffer, and a packet cut at the output is closed by an EEP after it
    if (resetting) begin
      next.eep_due = voted.out_tail || voted.eep_due;
    end

    // token FIFO pointers, both sides held empty with the domains behind them
    if (time_code_push || fct_push || data_push) next.tx_write_pointer = johnson_step(voted.tx_write_pointer);
    if (reload.tx_hold) next.tx_write_pointer = '0;
    if (token_valid) next.rx_read_pointer = johnson_step(voted.rx_read_pointer);
    if (link_state == ERROR_RESET) next.rx_read_pointer = '0;

    // time-codes
    if (time_code_push || link_state != RUN) next.tc_pending = 1'b0;
    if (reload.tc_write && link_state == RUN) next.tc_pending = 1'b1;

    // counter visits
    if (visit) begin
      next.counter_index = (voted.counter_index == LAST_COUNTER) ? FIRST_COUNTER : voted.counter_index + 3'd1;
      if (voted.counter_index == LAST_COUNTER) next.clearing = 1'b0;
    end

    // the bus wins over the unit's own update
    if (rb_sel && rb_write && rb_addr == REG_CONTROL) next.control = rb_wdata[4:0];
  end

  // flags that are recomputed every cycle and hold no state of their own are kept per lane without a vote,
  // an upset one misleads its own lane for a cycle and the vote of the next cycle repairs the lane
  always_comb begin
    reload_next.rx_hold = next_state == ERROR_RESET;
    reload_next.tx_hold = (next_state == ERROR_RESET || next_state == ERROR_WAIT || next_state == READY);
    reload_next.fast_rate = next_state == RUN;
    reload_next.reset_pulse = port_reset;
    reload_next.eep_owed = leaving_run && packet_open && !resetting;
    reload_next.tx_pushed = time_code_push || fct_push || data_push;
    reload_next.tc_write = tc_tx_valid && link_state == RUN;
    reload_next.tc_rx_valid = got_time_code && link_state == RUN && !link_error;

    // the room flag lags the counts by a cycle, which is safe because no token follows an FCT in the next
    // cycle
    room_sum = rx_count + (RX_BUFFER_BITS + 1)'(rx_credit);
    reload_next.fct_room = (CREDIT_BY_ROOM || !CREDIT_FULL[6'(rx_credit)]) && ROOM_FOR_FCT[room_sum];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) reload <= reload_reset_state();
    else reload <= reload_next;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) pending <= '0;
    else pending <= pending_next;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) events <= '0;
    else events <= {sequence_error, credit_error, escape_error, parity_error, disconnect_error};
  end

  // register read
  logic [31:0] read_value;

  always_comb begin
    case (rb_addr)
      REG_CONTROL: read_value = 32'(voted.control);
      REG_STATUS: read_value = {6'd0, 10'(rx_count), 6'(rx_credit), tx_credit, running, link_state};
      default: read_value = bus_counter_valid ? 32'(counter_word) : '0;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state_own <= reset_state();
      timer_own <= RESET_START;
      rb_rdata <= '0;
    end else begin
      state_own <= next;
      timer_own <= timer_next;
      rb_rdata <= (rb_sel && !rb_write) ? read_value : '0;
    end
  end

  assign tx_write_pointer = own.tx_write_pointer;
  assign rx_hold = reload.rx_hold;
  assign tx_hold = reload.tx_hold;
  assign fast_rate = reload.fast_rate;
  assign unused_own = ^{own, rb_wdata[31:COUNTER_BITS]};

endmodule
