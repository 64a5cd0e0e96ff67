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
  logic [2:0]                  rx_rst, rx_token_valid, rx_fifo_rst;
  logic [2:0][TOKEN_BITS-1:0]  rx_token;
  logic [2:0][2:0]             rise_count, fall_count;
  logic [2:0]                  core_token_valid;
  logic [2:0][TOKEN_BITS-1:0]  core_token;

  spw_rx receiver (
    .rx_clk,
    .hold       (rx_hold),
    .din,
    .rst        (rx_rst),
    .token_valid(rx_token_valid),
    .token      (rx_token),
    .rise_count,
    .fall_count
  );

  // both sides of the token FIFO are reset together by the same hold flops
  assign rx_fifo_rst = rst | rx_hold;

  // the core drains a token every cycle and tokens arrive at most every second rx_clk cycle,
  // so the write side never finds the FIFO full
  logic [2:0] rx_fifo_wready;
  logic       unused_rx_fifo_wready;
  assign unused_rx_fifo_wready = ^rx_fifo_wready;

  async_fifo_tmr #(.W(TOKEN_BITS), .DEPTH(16)) rx_fifo (
    .wclk  (rx_clk),
    .wrst  (rx_rst),
    .wvalid(rx_token_valid),
    .wready(rx_fifo_wready),
    .wdata (rx_token),
    .rclk  (clk),
    .rrst  (rx_fifo_rst),
    .rvalid(core_token_valid),
    .rready(3'b111),
    .rdata (core_token)
  );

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

  // transmitter on clk_fast
  logic [2:0]                 tx_fifo_wvalid, tx_fifo_wready, tx_fifo_rvalid, tx_fifo_rready;
  logic [2:0][TOKEN_BITS-1:0] tx_fifo_wdata, tx_fifo_rdata;
  logic [2:0]                 tx_link_rst, tx_fifo_wrst, fast_armed, fast_armed_sync;

  assign tx_fifo_wrst = rst | tx_hold;

  async_fifo_tmr #(.W(TOKEN_BITS), .DEPTH(16)) tx_fifo (
    .wclk  (clk),
    .wrst  (tx_fifo_wrst),
    .wvalid(tx_fifo_wvalid),
    .wready(tx_fifo_wready),
    .wdata (tx_fifo_wdata),
    .rclk  (clk_fast),
    .rrst  (tx_link_rst),
    .rvalid(tx_fifo_rvalid),
    .rready(tx_fifo_rready),
    .rdata (tx_fifo_rdata)
  );

  spw_tx #(.SLOW_DIVIDER(SLOW_DIVIDER)) transmitter (
    .clk_fast,
    .rst_fast,
    .hold       (tx_hold),
    .fast_rate,
    .armed      (fast_armed),
    .link_rst   (tx_link_rst),
    .token_valid(tx_fifo_rvalid),
    .token_ready(tx_fifo_rready),
    .token      (tx_fifo_rdata),
    .dout,
    .sout
  );

  spw_sync #(.W(1)) armed_sync (.clk, .rst, .d(fast_armed), .q(fast_armed_sync));

  // receive buffer, three copies in distributed RAM of four banks of 16 words; each lane picks the bank and
  // votes, so that no cell outside a lane sits in the read path of two lanes
  logic [2:0]                     buffer_we;
  logic [2:0][RX_BUFFER_BITS-1:0] buffer_waddr, buffer_raddr;
  logic [2:0][8:0]                buffer_wdata;
  logic [2:0][3:0][8:0]           buffer_q;

  for (genvar k = 0; k < 3; k++) begin : buffer
    for (genvar bank = 0; bank < 4; bank++) begin : banks
      logic [8:0] cells [16];

      always_ff @(posedge clk)
        if (buffer_we[k] && buffer_waddr[k][5:4] == 2'(bank)) cells[buffer_waddr[k][3:0]] <= buffer_wdata[k];
      assign buffer_q[k][bank] = cells[buffer_raddr[k][3:0]];
    end
  end

  // counters, three copies in distributed RAM voted in each lane
  logic [2:0]       counter_we;
  logic [2:0][3:0]  counter_waddr, counter_raddr;
  logic [2:0][31:0] counter_wdata, counter_q;

  for (genvar k = 0; k < 3; k++) begin : counters
    logic [31:0] cells [16];

    always_ff @(posedge clk) if (counter_we[k]) cells[counter_waddr[k]] <= counter_wdata[k];
    assign counter_q[k] = cells[counter_raddr[k]];
  end

  // link state machine, credit, buffer control and registers on clk
  logic [2:0][LINK_BITS-1:0] link_state;

  for (genvar k = 0; k < 3; k++) begin : tmr
    spw_link_lane #(.CORE_MHZ(CORE_MHZ), .CONTROL_RESET(CONTROL_RESET)) lane (
      .clk,
      .rst              (rst[k]),
      .state_peer_a     (link_state[(k + 1) % 3]),
      .state_peer_b     (link_state[(k + 2) % 3]),
      .state_own        (link_state[k]),
      .token_valid      (core_token_valid[k]),
      .token            (core_token[k]),
      .disconnect_toggle(disconnect_toggle_sync[k]),
      .fast_armed       (fast_armed_sync[k]),
      .tx_fifo_ready    (tx_fifo_wready[k]),
      .tx_fifo_valid    (tx_fifo_wvalid[k]),
      .tx_fifo_data     (tx_fifo_wdata[k]),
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
