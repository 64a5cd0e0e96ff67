`include "ssr_defs.svh"

module spw_codec
  import spw_pkg::*;
#(
  parameter int         CORE_MHZ = 75,
  parameter logic [4:0] CONTROL_RESET = 5'b00111,
  parameter int         DISCONNECT_CYCLES = 18,
  parameter int         SLOW_DIVIDER = 10
) (
  input  logic                  clk,
  input  logic [2:0]            rst,
  input  logic                  clk_fast,
  input  logic [2:0]            rst_fast,
  input  logic                  clk_osc,
  input  logic [2:0]            rst_osc,

  // line
  input  logic                  rx_clk,
  input  logic                  din,
  input  logic                  sin,
  output logic [1:0]            dout,
  output logic [1:0]            sout,

  // characters
  output logic [2:0]            rx_valid,
  input  logic [2:0]            rx_ready,
  output logic [2:0][8:0]       rx_char,
  input  logic [2:0]            tx_valid,
  output logic [2:0]            tx_ready,
  input  logic [2:0][8:0]       tx_char,
  output logic [2:0]            tc_rx_valid,
  output logic [2:0][7:0]       tc_rx,
  input  logic [2:0]            tc_tx_valid,
  input  logic [2:0][7:0]       tc_tx,
  output logic [2:0]            running,
  input  logic [2:0]            port_reset,

  // register window
  input  logic [2:0]            rb_sel,
  input  logic [2:0]            rb_write,
  input  logic [2:0][7:0]       rb_addr,
  input  logic [2:0][31:0]      rb_wdata,
  output logic [2:0][31:0]      rb_rdata
);

  // strobe is only seen through rx_clk
  logic unused_sin;
  assign unused_sin = sin;

  logic [2:0] rx_hold, tx_hold, fast_rate;

  // receive front end on rx_clk
  logic [2:0][2:0]             rx_token_write, rise_count, fall_count, rx_token_kind;
  logic [2:0][3:0]             rx_token_waddr, rx_token_raddr, rx_write_pointer, rx_write_pointer_sync;
  logic [2:0][3:0]             rx_token_nibble;
  logic [2:0][TOKEN_BITS-1:0]  rx_token_q;

  spw_rx receiver (
    .rx_clk,
    .hold         (rx_hold),
    .din,
    .token_write  (rx_token_write),
    .token_address(rx_token_waddr),
    .token_nibble (rx_token_nibble),
    .token_kind   (rx_token_kind),
    .write_pointer(rx_write_pointer),
    .rise_count,
    .fall_count
  );

  // receive token FIFO: each lane writes and reads its own copy, the value a nibble at a time, and the write
  // pointer crosses to the core
  for (genvar k = 0; k < 3; k++) begin : rx_tokens
    logic [3:0] low [16];
    logic [3:0] high [16];
    logic [2:0] kind [16];

    always_ff @(posedge rx_clk) begin
      if (rx_token_write[k][0]) low[rx_token_waddr[k]] <= rx_token_nibble[k];
      if (rx_token_write[k][1]) high[rx_token_waddr[k]] <= rx_token_nibble[k];
      if (rx_token_write[k][2]) kind[rx_token_waddr[k]] <= rx_token_kind[k];
    end
    assign rx_token_q[k] = {kind[rx_token_raddr[k]], high[rx_token_raddr[k]], low[rx_token_raddr[k]]};
  end

  spw_sync #(.W(4)) rx_pointer_sync (.clk, .rst, .d(rx_write_pointer), .q(rx_write_pointer_sync));

  // disconnect detector on clk_osc
  logic [2:0] disconnect_toggle, disconnect_toggle_sync;

  spw_disconnect #(.TIMEOUT_CYCLES(DISCONNECT_CYCLES)) disconnect (
    .clk_osc,
    .rst_osc,
    .rise_count,
    .fall_count,
    .hold        (rx_hold),
    .event_toggle(disconnect_toggle)
  );

  spw_sync #(.W(1)) disconnect_sync (.clk, .rst, .d(disconnect_toggle), .q(disconnect_toggle_sync));

  // transmitter on clk_fast, with the transmit token FIFO written by the core lanes
  logic [2:0]                 tx_token_write, fast_armed, fast_armed_sync;
  logic [2:0][3:0]            tx_token_waddr, tx_token_raddr, tx_write_pointer, tx_read_pointer;
  logic [2:0][3:0]            tx_read_pointer_sync;
  logic [2:0][TOKEN_BITS-1:0] tx_token_wdata, tx_token_q;

  for (genvar k = 0; k < 3; k++) begin : tx_tokens
    logic [TOKEN_BITS-1:0] cells [16];

    always_ff @(posedge clk) if (tx_token_write[k]) cells[tx_token_waddr[k]] <= tx_token_wdata[k];
    assign tx_token_q[k] = cells[tx_token_raddr[k]];
  end

  spw_tx #(.SLOW_DIVIDER(SLOW_DIVIDER)) transmitter (
    .clk_fast,
    .rst_fast,
    .hold         (tx_hold),
    .fast_rate,
    .armed        (fast_armed),
    .write_pointer(tx_write_pointer),
    .read_pointer (tx_read_pointer),
    .token_address(tx_token_raddr),
    .token        (tx_token_q),
    .dout,
    .sout
  );

  spw_sync #(.W(1)) armed_sync (.clk, .rst, .d(fast_armed), .q(fast_armed_sync));
  spw_sync #(.W(4)) tx_pointer_sync (.clk, .rst, .d(tx_read_pointer), .q(tx_read_pointer_sync));

  // receive buffer, three copies in distributed RAM of banks of 16 words, each written and read by its own lane
  logic [2:0]                     buffer_we;
  logic [2:0][RX_BUFFER_BITS-1:0] buffer_waddr, buffer_raddr;
  logic [2:0][8:0]                buffer_wdata;
  logic [2:0][RX_BUFFER_BANKS-1:0][8:0] buffer_q;

  for (genvar k = 0; k < 3; k++) begin : buffer
    for (genvar bank = 0; bank < RX_BUFFER_BANKS; bank++) begin : banks
      logic [8:0] cells [16];

      always_ff @(posedge clk)
        if (buffer_we[k] && buffer_waddr[k] >> 4 == RX_BUFFER_BITS'(bank)) cells[buffer_waddr[k][3:0]] <= buffer_wdata[k];
      assign buffer_q[k][bank] = cells[buffer_raddr[k][3:0]];
    end
  end

  // counters, three copies in distributed RAM voted in each lane
  logic [2:0]                   counter_we;
  logic [2:0][2:0]              counter_waddr, counter_raddr;
  logic [2:0][COUNTER_BITS-1:0] counter_wdata, counter_q;

  for (genvar k = 0; k < 3; k++) begin : counters
    logic [COUNTER_BITS-1:0] cells [8];

    always_ff @(posedge clk) if (counter_we[k]) cells[counter_waddr[k]] <= counter_wdata[k];
    assign counter_q[k] = cells[counter_raddr[k]];
  end

  // link state machine, credit, buffer control and registers on clk
  localparam int TIMER_BITS = $clog2(CORE_MHZ * 128 / 10 + 1);

  logic [2:0][LINK_BITS-1:0]  link_state;
  logic [2:0][TIMER_BITS-1:0] link_timer;

  for (genvar k = 0; k < 3; k++) begin : tmr
    spw_link_lane #(.CORE_MHZ(CORE_MHZ), .CONTROL_RESET(CONTROL_RESET)) lane (
      .clk,
      .rst              (rst[k]),
      .state_peer_a     (link_state[(k + 1) % 3]),
      .state_peer_b     (link_state[(k + 2) % 3]),
      .state_own        (link_state[k]),
      .timer_peer_a     (link_timer[(k + 1) % 3]),
      .timer_peer_b     (link_timer[(k + 2) % 3]),
      .timer_own        (link_timer[k]),
      .rx_write_pointer (rx_write_pointer_sync[k]),
      .rx_token_address (rx_token_raddr[k]),
      .rx_token         (rx_token_q[k]),
      .disconnect_toggle(disconnect_toggle_sync[k]),
      .fast_armed       (fast_armed_sync[k]),
      .tx_read_pointer  (tx_read_pointer_sync[k]),
      .tx_write_pointer (tx_write_pointer[k]),
      .tx_token_write   (tx_token_write[k]),
      .tx_token_address (tx_token_waddr[k]),
      .tx_token         (tx_token_wdata[k]),
      .buffer_we        (buffer_we[k]),
      .buffer_waddr     (buffer_waddr[k]),
      .buffer_wdata     (buffer_wdata[k]),
      .buffer_raddr     (buffer_raddr[k]),
      .buffer_q         (buffer_q[k]),
      .rx_valid         (rx_valid[k]),
      .rx_ready         (rx_ready[k]),
      .rx_char          (rx_char[k]),
      .tx_valid         (tx_valid[k]),
      .tx_ready         (tx_ready[k]),
      .tx_char          (tx_char[k]),
      .tc_rx_valid      (tc_rx_valid[k]),
      .tc_rx            (tc_rx[k]),
      .tc_tx_valid      (tc_tx_valid[k]),
      .tc_tx            (tc_tx[k]),
      .running          (running[k]),
      .port_reset       (port_reset[k]),
      .rb_sel           (rb_sel[k]),
      .rb_write         (rb_write[k]),
      .rb_addr          (rb_addr[k]),
      .rb_wdata         (rb_wdata[k]),
      .rb_rdata         (rb_rdata[k]),
      .counter_we       (counter_we[k]),
      .counter_waddr    (counter_waddr[k]),
      .counter_wdata    (counter_wdata[k]),
      .counter_raddr    (counter_raddr[k]),
      .counter_q,
      .rx_hold          (rx_hold[k]),
      .tx_hold          (tx_hold[k]),
      .fast_rate        (fast_rate[k])
    );
  end

endmodule
