module ssr_core
  import ssr_pkg::*;
#(
  parameter int BLOCKS_PER_DIE = 4096,
  parameter int PAGES_PER_BLOCK = 128
) (
  input  logic             clk_core,
  input  logic [2:0]       rst_core,
  input  logic             clk_fast,
  input  logic [2:0]       rst_fast,
  input  logic             clk_flash,
  input  logic [2:0]       rst_flash,
  input  logic             clk_osc,
  input  logic [2:0]       rst_osc,

  input  logic [7:0]       rx_clk,
  input  logic [7:0]       din,
  input  logic [7:0]       sin,
  output logic [7:0][1:0]  dout,
  output logic [7:0][1:0]  sout,

  output logic [5:0][7:0]  dq_o,
  output logic [5:0]       dq_oe,
  input  logic [5:0][7:0]  dq_i,
  output logic [5:0]       cle,
  output logic [5:0]       ale,
  output logic [5:0][1:0]  we_n,
  output logic [5:0][1:0]  re_n,
  output logic [5:0][1:0]  ce_n,
  output logic             wp_n
);

  localparam int WINDOWS = 36;
  localparam int WINDOW_MANAGER = 'h01;
  localparam int WINDOW_CODEC = 'h08;
  localparam int WINDOW_INGEST = 'h10;
  localparam int WINDOW_FLASH = 'h18;
  localparam int WINDOW_DECODER = 'h20;
  localparam int WINDOW_PLATFORM = 'h22;

  // register bus
  logic [WINDOWS-1:0][2:0]       rb_sel;
  logic [2:0]                    rb_write;
  logic [2:0][7:0]               rb_addr;
  logic [2:0][31:0]              rb_wdata;
  logic [WINDOWS-1:0][2:0][31:0] rb_rdata;

  // time and command-side controls
  logic [2:0][7:0]  time_code;
  logic [2:0][23:0] sub_time;
  logic [2:0][7:0]  destination;
  logic [5:0][2:0]  command_flush;
  logic [7:0][2:0]  port_reset;

  // codec character streams
  logic [7:0][2:0]      rx_valid, rx_ready, tx_valid, tx_ready, tc_rx_valid, running;
  logic [7:0][2:0][8:0] rx_char, tx_char;
  logic [7:0][2:0][7:0] tc_rx;

  for (genvar port = 0; port < PORTS; port++) begin : codec
    spw_codec port_codec (
      .clk        (clk_core),
      .rst        (rst_core),
      .clk_fast,
      .rst_fast,
      .clk_osc,
      .rst_osc,
      .rx_clk     (rx_clk[port]),
      .din        (din[port]),
      .sin        (sin[port]),
      .dout       (dout[port]),
      .sout       (sout[port]),
      .rx_valid   (rx_valid[port]),
      .rx_ready   (rx_ready[port]),
      .rx_char    (rx_char[port]),
      .tx_valid   (tx_valid[port]),
      .tx_ready   (tx_ready[port]),
      .tx_char    (tx_char[port]),
      .tc_rx_valid(tc_rx_valid[port]),
      .tc_rx      (tc_rx[port]),
      .tc_tx_valid(3'b000),
      .tc_tx      ('0),
      .running    (running[port]),
      .port_reset (port_reset[port]),
      .rb_sel     (rb_sel[WINDOW_CODEC + port]),
      .rb_write,
      .rb_addr,
      .rb_wdata,
      .rb_rdata   (rb_rdata[WINDOW_CODEC + port])
    );
  end

  // instrument ports only receive, and the spacecraft time comes from the platform ports
  for (genvar port = 0; port < INSTRUMENTS; port++) begin : instrument_tx
    assign tx_valid[port] = '0;
    assign tx_char[port] = '0;
  end

  logic unused_instrument_time;
  assign unused_instrument_time = ^{tc_rx_valid[INSTRUMENTS-1:0], tc_rx[INSTRUMENTS-1:0]};

  // ingest
  logic [5:0][2:0]  sec_valid, sec_ready, sec_last, ingest_idle;
  logic [5:0][71:0] sec_word;
  logic [2:0]       manager_flush;

  for (genvar port = 0; port < INSTRUMENTS; port++) begin : ingest_port
    logic [2:0] flush;

    // each copy ORs its own two requests
    assign flush = command_flush[port] | manager_flush;

    ingest #(.PORT(port)) port_ingest (
      .clk       (clk_core),
      .rst       (rst_core),
      .in_valid  (rx_valid[port]),
      .in_ready  (rx_ready[port]),
      .in_char   (rx_char[port]),
      .sec_valid (sec_valid[port]),
      .sec_ready (sec_ready[port]),
      .sec_word  (sec_word[port]),
      .sec_last  (sec_last[port]),
      .time_code,
      .sub_time,
      .flush,
      .idle      (ingest_idle[port]),
      .rb_sel    (rb_sel[WINDOW_INGEST + port]),
      .rb_write,
      .rb_addr,
      .rb_wdata,
      .rb_rdata  (rb_rdata[WINDOW_INGEST + port])
    );
  end

  // record router
  logic [2:0]       fill_valid, sector_done;
  logic [2:0][2:0]  fill_channel;
  logic [2:0][3:0]  fill_slot;
  logic [5:0][2:0]  pb_valid, pb_ready, pb_free;
  logic [71:0]      pb_word;
  logic [2:0]       pb_last;
  logic [2:0][3:0]  pb_slot;

  record_router router (
    .clk        (clk_core),
    .rst        (rst_core),
    .sec_valid,
    .sec_ready,
    .sec_last,
    .sec_word,
    .fill_valid,
    .fill_channel,
    .fill_slot,
    .sector_done,
    .pb_valid,
    .pb_ready,
    .pb_word,
    .pb_last,
    .pb_slot
  );

  // flash channels
  logic [5:0][2:0]         op_valid, op_ready, done_valid;
  flash_op_t [2:0]         op;
  flash_done_t [5:0][2:0]  done;
  logic [5:0][2:0]         rd_valid, rd_ready, rd_last;
  logic [5:0][71:0]        rd_word;
  logic [5:0][2:0][1:0]    rd_tag;
  logic [5:0]              channel_wp_n;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : flash
    flash_channel #(
      .CHANNEL(channel),
      .PAGES_PER_BLOCK(PAGES_PER_BLOCK),
      .BLOCKS_PER_DIE(BLOCKS_PER_DIE)
    ) channel_unit (
      .clk       (clk_core),
      .rst       (rst_core),
      .clk_flash,
      .rst_flash,
      .pb_valid  (pb_valid[channel]),
      .pb_ready  (pb_ready[channel]),
      .pb_word,
      .pb_last,
      .pb_slot,
      .pb_free   (pb_free[channel]),
      .op_valid  (op_valid[channel]),
      .op_ready  (op_ready[channel]),
      .op,
      .done_valid(done_valid[channel]),
      .done      (done[channel]),
      .rd_valid  (rd_valid[channel]),
      .rd_ready  (rd_ready[channel]),
      .rd_word   (rd_word[channel]),
      .rd_last   (rd_last[channel]),
      .rd_tag    (rd_tag[channel]),
      .dq_o      (dq_o[channel]),
      .dq_oe     (dq_oe[channel]),
      .dq_i      (dq_i[channel]),
      .cle       (cle[channel]),
      .ale       (ale[channel]),
      .we_n      (we_n[channel]),
      .re_n      (re_n[channel]),
      .ce_n      (ce_n[channel]),
      .wp_n      (channel_wp_n[channel]),
      .rb_sel    (rb_sel[WINDOW_FLASH + channel]),
      .rb_write,
      .rb_addr,
      .rb_wdata,
      .rb_rdata  (rb_rdata[WINDOW_FLASH + channel])
    );
  end

  // one shared write-protect pin, released while all three channels of either group release it
  assign wp_n = (channel_wp_n[0] & channel_wp_n[1] & channel_wp_n[2]) |
                (channel_wp_n[3] & channel_wp_n[4] & channel_wp_n[5]);

  // playback router
  logic [1:0][2:0]  dec_valid, dec_ready, dec_last;
  logic [1:0][71:0] dec_word;
  logic [2:0]       map_valid, map_ready, map_last;
  logic [71:0]      map_word;
  logic [2:0][2:0]  map_channel;

  playback_router read_router (
    .clk        (clk_core),
    .rst        (rst_core),
    .rd_valid,
    .rd_ready,
    .rd_word,
    .rd_last,
    .rd_tag,
    .dec_valid,
    .dec_ready,
    .dec_word,
    .dec_last,
    .map_valid,
    .map_ready,
    .map_word,
    .map_last,
    .map_channel
  );

  // playback decoders and platform transmitters
  logic [1:0][2:0][7:0] free_slots;
  logic [1:0][2:0]      out_valid, out_ready, out_last, out_bad;
  logic [1:0][71:0]     out_word;
  logic [1:0][2:0]      reply_valid, reply_ready;
  logic [1:0][2:0][8:0] reply_char;

  for (genvar platform = 0; platform < PLATFORMS; platform++) begin : playback
    playback_decoder decoder (
      .clk       (clk_core),
      .rst       (rst_core),
      .in_valid  (dec_valid[platform]),
      .in_ready  (dec_ready[platform]),
      .in_word   (dec_word[platform]),
      .in_last   (dec_last[platform]),
      .free_slots(free_slots[platform]),
      .out_valid (out_valid[platform]),
      .out_ready (out_ready[platform]),
      .out_word  (out_word[platform]),
      .out_last  (out_last[platform]),
      .out_bad   (out_bad[platform]),
      .rb_sel    (rb_sel[WINDOW_DECODER + platform]),
      .rb_write,
      .rb_addr,
      .rb_wdata,
      .rb_rdata  (rb_rdata[WINDOW_DECODER + platform])
    );

    platform_tx transmitter (
      .clk        (clk_core),
      .rst        (rst_core),
      .in_valid   (out_valid[platform]),
      .in_ready   (out_ready[platform]),
      .in_word    (out_word[platform]),
      .in_last    (out_last[platform]),
      .in_bad     (out_bad[platform]),
      .reply_valid(reply_valid[platform]),
      .reply_ready(reply_ready[platform]),
      .reply_char (reply_char[platform]),
      .destination,
      .running    (running[INSTRUMENTS + platform]),
      .tx_valid   (tx_valid[INSTRUMENTS + platform]),
      .tx_ready   (tx_ready[INSTRUMENTS + platform]),
      .tx_char    (tx_char[INSTRUMENTS + platform]),
      .rb_sel     (rb_sel[WINDOW_PLATFORM + platform]),
      .rb_write,
      .rb_addr,
      .rb_wdata,
      .rb_rdata   (rb_rdata[WINDOW_PLATFORM + platform])
    );
  end

  // manager
  manager #(
    .BLOCKS_PER_DIE(BLOCKS_PER_DIE),
    .PAGES_PER_BLOCK(PAGES_PER_BLOCK)
  ) record_manager (
    .clk         (clk_core),
    .rst         (rst_core),
    .fill_valid,
    .fill_channel,
    .fill_slot,
    .sector_done,
    .pb_free,
    .op_valid,
    .op_ready,
    .op,
    .done_valid,
    .done,
    .map_valid,
    .map_ready,
    .map_word,
    .map_last,
    .map_channel,
    .free_slots,
    .ingest_idle,
    .ingest_flush(manager_flush),
    .rb_sel      (rb_sel[WINDOW_MANAGER]),
    .rb_write,
    .rb_addr,
    .rb_wdata,
    .rb_rdata    (rb_rdata[WINDOW_MANAGER])
  );

  // command unit
  command_unit commands (
    .clk         (clk_core),
    .rst         (rst_core),
    .rx_valid    (rx_valid[PORTS-1:INSTRUMENTS]),
    .rx_ready    (rx_ready[PORTS-1:INSTRUMENTS]),
    .rx_char     (rx_char[PORTS-1:INSTRUMENTS]),
    .tc_rx_valid (tc_rx_valid[PORTS-1:INSTRUMENTS]),
    .tc_rx       (tc_rx[PORTS-1:INSTRUMENTS]),
    .reply_valid,
    .reply_ready,
    .reply_char,
    .time_code,
    .sub_time,
    .destination,
    .flush       (command_flush),
    .port_reset,
    .rb_sel,
    .rb_write,
    .rb_addr,
    .rb_wdata,
    .rb_rdata
  );

  // windows with no unit read as zero
  for (genvar window = 0; window < WINDOWS; window++) begin : empty_window
    if (window == 0 || (window > WINDOW_MANAGER && window < WINDOW_CODEC) || window == 'h16 || window == 'h17
        || window == 'h1E || window == 'h1F) begin : unused
      assign rb_rdata[window] = '0;
    end
  end

endmodule
