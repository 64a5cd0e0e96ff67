`timescale 1ns/1ps

// the platform transmitter feeding a codec (A) whose link goes to a second codec (B) as the far end
module tb_platform_link;

  logic clk = 0, clk_fast_a = 0, clk_fast_b = 0, clk_osc = 0;
  always #6.667 clk = ~clk;
  always #5.0 clk_fast_a = ~clk_fast_a;
  always #5.013 clk_fast_b = ~clk_fast_b;
  always #20.0 clk_osc = ~clk_osc;

  logic [2:0] rst = '1, rst_fast = '1, rst_osc = '1;

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s at %0t", what, $time);
    end
  endtask

  // platform transmitter
  logic [2:0]       in_valid = '0, in_ready, in_last = '0, in_bad = '0;
  logic [71:0]      in_word = '0;
  logic [2:0]       reply_valid = '0, reply_ready;
  logic [2:0][8:0]  reply_char = '0;
  logic [2:0][7:0]  destination = {3{8'h20}};
  logic [2:0]       running_a, tx_valid_a, tx_ready_a;
  logic [2:0][8:0]  tx_char_a;
  logic [2:0]       rb_sel = '0, rb_write = '0;
  logic [2:0][7:0]  rb_addr = '0;
  logic [2:0][31:0] rb_wdata = '0, rb_rdata;

  platform_tx transmitter (
    .clk, .rst, .in_valid, .in_ready, .in_word, .in_last, .in_bad,
    .reply_valid, .reply_ready, .reply_char, .destination, .running(running_a),
    .tx_valid(tx_valid_a), .tx_ready(tx_ready_a), .tx_char(tx_char_a),
    .rb_sel, .rb_write, .rb_addr, .rb_wdata, .rb_rdata
  );

  // codecs
  logic [2:0]       rx_valid_a, rx_valid_b, rx_ready_b, tx_ready_b, running_b, tc_unused_a, tc_unused_b;
  logic [2:0][8:0]  rx_char_a, rx_char_b, tx_unused_b;
  logic [2:0][7:0]  tc_rx_a, tc_rx_b;
  logic [2:0][31:0] rb_rdata_a, rb_rdata_b;
  logic [2:0]       port_reset_a = '0;
  logic [1:0]       dout_a, sout_a, dout_b, sout_b;
  logic             din_a, sin_a, din_b, sin_b, rx_clk_a, rx_clk_b;

  spw_codec codec_a (
    .clk, .rst, .clk_fast(clk_fast_a), .rst_fast, .clk_osc, .rst_osc,
    .rx_clk(rx_clk_a), .din(din_a), .sin(sin_a), .dout(dout_a), .sout(sout_a),
    .rx_valid(rx_valid_a), .rx_ready(3'b111), .rx_char(rx_char_a),
    .tx_valid(tx_valid_a), .tx_ready(tx_ready_a), .tx_char(tx_char_a),
    .tc_rx_valid(tc_unused_a), .tc_rx(tc_rx_a), .tc_tx_valid(3'b000), .tc_tx('0),
    .running(running_a), .port_reset(port_reset_a),
    .rb_sel(3'b000), .rb_write(3'b000), .rb_addr('0), .rb_wdata('0), .rb_rdata(rb_rdata_a)
  );

  spw_codec codec_b (
    .clk, .rst, .clk_fast(clk_fast_b), .rst_fast, .clk_osc, .rst_osc,
    .rx_clk(rx_clk_b), .din(din_b), .sin(sin_b), .dout(dout_b), .sout(sout_b),
    .rx_valid(rx_valid_b), .rx_ready(rx_ready_b), .rx_char(rx_char_b),
    .tx_valid(3'b000), .tx_ready(tx_ready_b), .tx_char('0),
    .tc_rx_valid(tc_unused_b), .tc_rx(tc_rx_b), .tc_tx_valid(3'b000), .tc_tx('0),
    .running(running_b), .port_reset(3'b000),
    .rb_sel(3'b000), .rb_write(3'b000), .rb_addr('0), .rb_wdata('0), .rb_rdata(rb_rdata_b)
  );

  // output registers in the pads, bit 0 in the first half-cycle; freezing B's pads silences the line into A
  logic       line_d_a = 0, line_s_a = 0, line_d_b = 0, line_s_b = 0, freeze_b = 0;
  logic [1:0] pair_d_a, pair_s_a, pair_d_b, pair_s_b;

  always @(posedge clk_fast_a) begin
    pair_d_a = dout_a;
    pair_s_a = sout_a;
    line_d_a = pair_d_a[0];
    line_s_a = pair_s_a[0];
  end
  always @(negedge clk_fast_a) begin
    line_d_a = pair_d_a[1];
    line_s_a = pair_s_a[1];
  end

  always @(posedge clk_fast_b) begin
    pair_d_b = dout_b;
    pair_s_b = sout_b;
    if (!freeze_b) begin
      line_d_b = pair_d_b[0];
      line_s_b = pair_s_b[0];
    end
  end
  always @(negedge clk_fast_b) if (!freeze_b) begin
    line_d_b = pair_d_b[1];
    line_s_b = pair_s_b[1];
  end

  assign #1.0 din_b = line_d_a;
  assign #2.2 sin_b = line_s_a;
  assign #1.9 din_a = line_d_b;
  assign #0.8 sin_a = line_s_b;
  assign #0.4 rx_clk_a = din_a ^ sin_a;
  assign #0.4 rx_clk_b = din_b ^ sin_b;

  typedef logic [8:0] packet_t[$];

  // far end: takes a character in one cycle out of four, below the line rate, so a long packet is still being
  // sent when the link is cut
  packet_t received[$];
  packet_t partial;
  int      characters_b = 0;

  always @(posedge clk) begin
    if (rx_valid_b[0] && rx_ready_b[0]) begin
      partial.push_back(rx_char_b[0]);
      characters_b++;
      if (rx_char_b[0][8]) begin
        received.push_back(partial);
        partial = {};
      end
    end
    rx_ready_b <= ($urandom_range(3) == 0) ? '1 : '0;
  end

  // reply source, as the command unit hands replies over
  packet_t reply_feed[$];

  always @(posedge clk) begin
    bit took;
    took = reply_valid[0] && reply_ready[0];
    if (took) begin
      void'(reply_feed[0].pop_front());
      if (reply_feed[0].size() == 0) void'(reply_feed.pop_front());
    end
    if (!reply_valid[0] || took) begin
      if (reply_feed.size() > 0 && rst == 3'b000) begin
        reply_valid <= '1;
        reply_char <= {3{reply_feed[0][0]}};
      end else reply_valid <= '0;
    end
  end

  function automatic packet_t make_reply(input logic [7:0] transaction, input int length);
    packet_t packet;
    packet = {9'h020, 9'h0F0, 9'h081, {1'b0, transaction}};
    for (int i = 4; i < length; i++) packet.push_back({1'b0, 8'($urandom)});
    packet.push_back(ssr_pkg::CHAR_EOP);
    return packet;
  endfunction

  // one sector of two segments on instrument port 3, and the playback packets that it gives
  logic [7:0]  sector_data[1024];
  logic [7:0]  sector_header[16];
  packet_t     playback[2];
  logic [31:0] serial = 32'h0000_0104;
  logic [7:0]  time_code = 8'h5a;
  logic [23:0] sub_time = 24'h01_2345;

  task automatic build_sector(input int first_length, input int second_length);
    int lengths[2];
    int used;
    lengths = '{first_length, second_length};
    sector_data = '{default: 8'h00};
    used = 0;
    for (int s = 0; s < 2; s++) begin
      logic [119:0] header;
      sector_data[used] = 8'(lengths[s]);
      sector_data[used + 1] = {ssr_pkg::MARK_EOP, 4'h0, 2'(lengths[s] >> 8)};
      header = {8'h20, 8'hF0, 8'hA0, 8'h03, {5'h0, 1'b1, ssr_pkg::MARK_EOP}, serial, 8'(used >> 8), 8'(used),
                time_code, sub_time};
      playback[s] = {};
      for (int i = 14; i >= 0; i--) playback[s].push_back({1'b0, header[8 * i +: 8]});
      for (int i = 0; i < lengths[s]; i++) begin
        sector_data[used + 2 + i] = 8'($urandom);
        playback[s].push_back({1'b0, sector_data[used + 2 + i]});
      end
      playback[s].push_back(ssr_pkg::CHAR_EOP);
      used += 2 + lengths[s];
    end
    sector_header = '{default: 8'h00};
    sector_header[0] = 8'h03;
    sector_header[1] = 8'h01;
    sector_header[2] = 8'(used);
    sector_header[3] = 8'(used >> 8);
    {sector_header[7], sector_header[6], sector_header[5], sector_header[4]} = serial;
    sector_header[8] = time_code;
    {sector_header[11], sector_header[10], sector_header[9]} = sub_time;
  endtask

  task automatic send_sector();
    for (int index = 0; index < 130; index++) begin
      logic [63:0] payload;
      for (int b = 0; b < 8; b++)
        payload[8 * b +: 8] = (index < 128) ? sector_data[8 * index + b] : sector_header[8 * (index - 128) + b];
      @(negedge clk);
      in_valid = '1;
      in_word = secded_pkg::secded_encode(payload);
      in_last = (index == 129) ? '1 : '0;
      do @(posedge clk); while (!in_ready[0]);
    end
    @(negedge clk);
    in_valid = '0;
    in_last = '0;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    @(negedge clk);
    rb_sel = '1;
    rb_write = '0;
    rb_addr = {3{address}};
    @(negedge clk);
    rb_sel = '0;
    value = rb_rdata[0];
  endtask

  task automatic wait_running(input string what);
    int waited;
    waited = 0;
    while (!(running_a[0] && running_b[0]) && waited < 800) begin
      #100;
      waited++;
    end
    check(running_a == '1 && running_b == '1, what);
  endtask

  task automatic wait_received(input int count, input int timeout_us);
    for (int t = 0; t < timeout_us && received.size() < count; t++) #1000;
  endtask

  function automatic bit is_prefix_with_eep(packet_t got, packet_t sent);
    if (got.size() < 2 || got[got.size() - 1] != ssr_pkg::CHAR_EEP || got.size() > sent.size()) return 0;
    for (int i = 0; i < got.size() - 1; i++) if (got[i] != sent[i]) return 0;
    return 1;
  endfunction

  task automatic cut_link(input bit by_disconnect);
    if (by_disconnect) begin
      freeze_b = 1;
      #3000;
      freeze_b = 0;
    end else begin
      @(negedge clk);
      port_reset_a = '1;
      @(negedge clk);
      port_reset_a = '0;
      #1000;
    end
    check(!running_a[0], "the codec has left Run");
  endtask

  // a long reply cut when the far end has taken 11 of its characters, then a short reply on the same port
  task automatic reply_across_cut(input bit by_disconnect, input string name);
    packet_t     long_reply, short_reply;
    logic [31:0] cut_before, replies_before, value;
    int          start;
    register_read(8'h04, cut_before);
    register_read(8'h03, replies_before);
    received = {};
    long_reply = make_reply(8'h31, 73);
    short_reply = make_reply(8'h32, 12);
    start = characters_b;
    reply_feed.push_back(long_reply);
    for (int t = 0; t < 100000 && characters_b - start < 11; t++) @(posedge clk);
    check(characters_b - start == 11, $sformatf("far end has 11 characters of the long reply before the %s", name));
    cut_link(by_disconnect);
    wait_running($sformatf("link back in Run after the %s", name));
    reply_feed.push_back(short_reply);
    wait_received(2, 200);
    #2000;
    check(received.size() == 2, $sformatf("two packets at the far end across the %s (%0d)", name, received.size()));
    if (received.size() >= 1)
      check(is_prefix_with_eep(received[0], long_reply), $sformatf("long reply cut by the %s ends in EEP", name));
    if (received.size() >= 2)
      check(received[1] == short_reply, $sformatf("the reply after the %s arrives whole", name));
    register_read(8'h04, value);
    check(value == cut_before + 1, $sformatf("CUT counts the reply cut by the %s (%0d)", name, value - cut_before));
    register_read(8'h03, value);
    check(value == replies_before + 1, $sformatf("REPLIES counts the reply after the %s (%0d)", name,
                                                 value - replies_before));
  endtask

  // a playback packet cut by the link, then the next segment of the same sector
  task automatic playback_across_cut(input bit by_disconnect, input string name);
    logic [31:0] packets_before, value;
    int          start;
    register_read(8'h00, packets_before);
    received = {};
    build_sector(600, 20);
    start = characters_b;
    send_sector();
    for (int t = 0; t < 100000 && characters_b - start < 100; t++) @(posedge clk);
    check(characters_b - start == 100, $sformatf("far end has 100 characters of the playback packet before the %s",
                                                  name));
    cut_link(by_disconnect);
    wait_running($sformatf("link back in Run after the playback %s", name));
    wait_received(2, 200);
    #2000;
    check(received.size() == 2, $sformatf("two playback packets at the far end across the %s (%0d)", name,
                                          received.size()));
    if (received.size() >= 1)
      check(is_prefix_with_eep(received[0], playback[0]), $sformatf("playback packet cut by the %s ends in EEP",
                                                                    name));
    if (received.size() >= 2)
      check(received[1] == playback[1], $sformatf("the next segment after the %s arrives whole", name));
    register_read(8'h00, value);
    check(value == packets_before + 1, $sformatf("PACKETS counts the segment after the %s (%0d)", name,
                                                 value - packets_before));
  endtask

  initial begin
    #100;
    rst_osc = '0;
    #50;
    rst_fast = '0;
    @(negedge clk);
    rst = '0;
    wait_running("both ends reach Run after reset");

    reply_across_cut(0, "port reset");
    reply_across_cut(1, "disconnect");
    playback_across_cut(1, "disconnect");
    playback_across_cut(0, "port reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
