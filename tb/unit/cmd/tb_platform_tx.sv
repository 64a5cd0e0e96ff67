`timescale 1ns/1ps

module tb_platform_tx;

  logic clk = 0;
  logic [2:0] rst = 3'b111;
  always #5 clk = ~clk;

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s at %0t", what, $time);
    end
  endtask

  logic [2:0]       in_valid = '0, in_ready, in_last = '0, in_bad = '0;
  logic [71:0]      in_word = '0;
  logic [2:0]       reply_valid = '0, reply_ready;
  logic [2:0][8:0]  reply_char = '0;
  logic [2:0][7:0]  destination = {3{8'h20}};
  logic [2:0]       running = '1;
  logic [2:0]       tx_valid, tx_ready = '0;
  logic [2:0][8:0]  tx_char;
  logic [2:0]       rb_sel = '0, rb_write = '0;
  logic [2:0][7:0]  rb_addr = '0;
  logic [2:0][31:0] rb_wdata = '0, rb_rdata;

  platform_tx dut (.*);

  typedef logic [8:0] packet_t[$];

  // sector model of the data formats page
  class Sector;
    logic [7:0]  data[1024];
    int          used = 0;
    logic [7:0]  port;
    logic [31:0] serial;
    logic [7:0]  time_code;
    logic [23:0] sub_time;
    bit          closed = 0;
    bit          bad = 0;
    int          flipped_word = -1;
    int          flipped_bit = 0;
    packet_t     packets[$];
  endclass

  Sector  sectors[$];
  packet_t expected[$];
  packet_t replies[$];

  Sector       open_sector[6];
  logic [31:0] serial_of_port[6] = '{default: 0};

  function automatic void open_new(input int port);
    open_sector[port] = new();
    open_sector[port].port = 8'(port);
    open_sector[port].serial = serial_of_port[port]++;
    open_sector[port].time_code = 8'($urandom);
    open_sector[port].sub_time = 24'($urandom);
    foreach (open_sector[port].data[i]) open_sector[port].data[i] = 8'($urandom);
  endfunction

  function automatic void close_sector(input int port, input bit early);
    open_sector[port].closed = early;
    sectors.push_back(open_sector[port]);
    open_new(port);
  endfunction

  function automatic void segment(input int port, input logic [7:0] bytes[$], input logic [1:0] marker);
    Sector s = open_sector[port];
    packet_t packet;
    int offset = s.used;
    logic [119:0] header;
    packet = {};
    s.data[s.used] = 8'(bytes.size());
    s.data[s.used + 1] = {marker, 4'h0, 2'(bytes.size() >> 8)};
    s.used += 2;
    foreach (bytes[i]) s.data[s.used + i] = bytes[i];
    s.used += bytes.size();
    header = {8'h20, 8'hF0, 8'hA0, s.port, {6'h0, marker}, s.serial[31:24], s.serial[23:16], s.serial[15:8],
              s.serial[7:0], 8'(offset >> 8), 8'(offset), s.time_code, s.sub_time[23:16], s.sub_time[15:8],
              s.sub_time[7:0]};
    for (int i = 14; i >= 0; i--) packet.push_back({1'b0, header[8 * i +: 8]});
    foreach (bytes[i]) packet.push_back({1'b0, bytes[i]});
    packet.push_back(ssr_pkg::CHAR_EOP);
    s.packets.push_back(packet);
  endfunction

  // the closed flag is known only once the sector is closed
  function automatic packet_t playback(input Sector s, input int index);
    packet_t packet = s.packets[index];
    packet[4][2] = s.closed;
    return packet;
  endfunction

  // one instrument packet, cut into segments as the ingest stores it
  function automatic void record(input int port, input int length, input logic [1:0] marker);
    logic [7:0] bytes[$];
    bytes = {};
    for (int i = 0; i < length; i++) bytes.push_back(8'($urandom));
    while (1) begin
      int space;
      if (1024 - open_sector[port].used < 2) close_sector(port, 0);
      space = 1024 - open_sector[port].used - 2;
      if (bytes.size() < space || (bytes.size() == space && $urandom_range(1))) begin
        segment(port, bytes, marker);
        return;
      end else begin
        logic [7:0] part[$];
        part = {};
        for (int i = 0; i < space; i++) part.push_back(bytes.pop_front());
        segment(port, part, ssr_pkg::MARK_NONE);
        close_sector(port, 0);
        if (bytes.size() == 0) begin
          segment(port, bytes, marker);
          return;
        end
      end
    end
  endfunction

  function automatic logic [71:0] sector_word(input Sector s, input int index);
    logic [63:0] payload;
    logic [7:0]  header[16];
    header = '{default: 8'h00};
    header[0] = s.port;
    header[1] = {7'h0, s.closed};
    header[2] = 8'(s.used);
    header[3] = 8'(s.used >> 8);
    {header[7], header[6], header[5], header[4]} = s.serial;
    header[8] = s.time_code;
    {header[11], header[10], header[9]} = s.sub_time;
    for (int b = 0; b < 8; b++) payload[8 * b +: 8] = (index < 128) ? s.data[8 * index + b] : header[8 * (index - 128) + b];
    return secded_pkg::secded_encode(payload);
  endfunction

  // sector source
  Sector feed[$];
  Sector feeding;
  int    feed_gap = 3;
  int    feed_index = 0;

  always @(posedge clk) begin
    logic [71:0] word;
    bit          took;
    took = in_valid[0] && in_ready[0];
    if (took) begin
      feed_index++;
      if (feed_index == 130) begin
        feeding = null;
        feed_index = 0;
      end
    end
    if (!in_valid[0] || took) begin
      if (feeding == null && feed.size() > 0) feeding = feed.pop_front();
      if (feeding != null && rst == 3'b000 && $urandom_range(feed_gap) == 0) begin
        word = sector_word(feeding, feed_index);
        if (feed_index == feeding.flipped_word) word[feeding.flipped_bit] = ~word[feeding.flipped_bit];
        in_valid <= '1;
        in_word <= word;
        in_last <= (feed_index == 129) ? '1 : '0;
        in_bad <= (feed_index == 0 && feeding.bad) ? '1 : '0;
      end else begin
        in_valid <= '0;
        in_last <= '0;
        in_bad <= '0;
      end
    end
  end

  // reply source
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
      end else begin
        reply_valid <= '0;
      end
    end
  end

  // output collector
  packet_t received_playback[$], received_replies[$];
  packet_t current;
  int      ready_gap = 2;
  int      copy_errors = 0;
  int      offered_down = 0;
  logic    running_before = 1'b1;

  always @(posedge clk) begin
    if (tx_valid[0] && tx_ready[0]) begin
      current.push_back(tx_char[0]);
      if (tx_char[0][8]) begin
        if (current.size() > 2 && current[2] == 9'h0A0) received_playback.push_back(current);
        else received_replies.push_back(current);
        current = {};
      end
    end
    if (tx_valid != 3'b000 && tx_valid != 3'b111) copy_errors++;
    // a character may still be offered in the first cycle after running falls, never later
    if (tx_valid[0] && !running[0] && !running_before) offered_down++;
    running_before <= running[0];
    if (tx_valid[0] && (tx_char[0] != tx_char[1] || tx_char[0] != tx_char[2])) copy_errors++;
    // as the codec, no character is taken while the link is not in Run
    tx_ready <= ($urandom_range(ready_gap) == 0 && running[0]) ? '1 : '0;
  end

  // the bus is driven and sampled on the falling edge, away from the edge where the unit samples it
  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    @(negedge clk);
    rb_sel = '1;
    rb_write = '0;
    rb_addr = {3{address}};
    @(negedge clk);
    rb_sel = '0;
    value = rb_rdata[0];
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    @(negedge clk);
    rb_sel = '1;
    rb_write = '1;
    rb_addr = {3{address}};
    rb_wdata = {3{value}};
    @(negedge clk);
    rb_sel = '0;
    rb_write = '0;
  endtask

  function automatic string show(input packet_t packet);
    string text = "";
    foreach (packet[i]) if (i < 24) text = {text, $sformatf(" %03h", packet[i])};
    return $sformatf("%s (%0d characters)", text, packet.size());
  endfunction

  task automatic drain(input int want_playback, input int want_replies, input int timeout);
    for (int t = 0; t < timeout; t++) begin
      if (received_playback.size() >= want_playback && received_replies.size() >= want_replies
          && feed.size() == 0 && reply_feed.size() == 0) break;
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
  endtask

  task automatic compare_all(input string what);
    int mismatches = 0;
    check(received_playback.size() == expected.size(),
          $sformatf("%s: %0d playback packets, expected %0d", what, received_playback.size(), expected.size()));
    foreach (expected[i]) begin
      if (i >= received_playback.size()) break;
      if (received_playback[i] != expected[i]) begin
        if (mismatches < 3) begin
          $display("  packet %0d got     %s", i, show(received_playback[i]));
          $display("  packet %0d expected%s", i, show(expected[i]));
        end
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("%s: playback packets byte for byte (%0d differ)", what, mismatches));
    check(received_replies.size() == replies.size(), $sformatf("%s: reply count", what));
    foreach (replies[i]) if (i < received_replies.size()) check(received_replies[i] == replies[i],
                                                                 $sformatf("%s: reply %0d intact", what, i));
  endtask

  logic [31:0] value;
  int          bad_count, byte_count, flipped_count;

  initial begin
    for (int p = 0; p < 6; p++) open_new(p);

    // in reset nothing moves
    repeat (3) @(posedge clk);
    check(in_ready == '0 && reply_ready == '0 && tx_valid == '0, "no transfer while in reset");
    @(negedge clk) rst = '0;
    check(in_ready == '0 && reply_ready == '0 && tx_valid == '0, "no transfer in the first cycle after reset");
    @(negedge clk);
    check(in_ready == '1, "sector input open in the second cycle after reset");

    // mixed traffic: short and long packets, continuations, zero-length closes, early closes
    for (int n = 0; n < 120; n++) begin
      int port;
      int length;
      port = $urandom_range(5);
      case ($urandom_range(5))
        0: length = $urandom_range(8);
        1: length = $urandom_range(64);
        2: length = $urandom_range(1500, 3000);
        3: length = 1022;
        default: length = $urandom_range(300);
      endcase
      record(port, length, ($urandom_range(9) == 0) ? ssr_pkg::MARK_EEP : ssr_pkg::MARK_EOP);
      if ($urandom_range(15) == 0 && open_sector[port].used > 0) close_sector(port, 1);
    end

    // exact fits: a packet that fills the sector to its end
    if (open_sector[2].used > 1000) close_sector(2, 1);
    record(2, 1024 - open_sector[2].used - 2, ssr_pkg::MARK_EOP);
    record(2, 10, ssr_pkg::MARK_EOP);
    for (int p = 0; p < 6; p++) if (open_sector[p].used > 0) close_sector(p, 1);

    // bad sectors and single-bit errors on the word path
    bad_count = 0;
    flipped_count = 0;
    foreach (sectors[i]) begin
      if (i % 11 == 5) begin
        sectors[i].bad = 1;
        bad_count++;
      end else if (i % 7 == 3) begin
        flipped_count++;
        sectors[i].flipped_word = $urandom_range(129);
        sectors[i].flipped_bit = $urandom_range(71);
      end
    end

    byte_count = 0;
    foreach (sectors[i]) begin
      if (!sectors[i].bad) foreach (sectors[i].packets[j]) begin
        expected.push_back(playback(sectors[i], j));
        byte_count += sectors[i].packets[j].size() - 16;
      end
      feed.push_back(sectors[i]);
    end

    for (int r = 0; r < 20; r++) begin
      packet_t packet;
      int length;
      length = $urandom_range(9, 73);
      packet = {};
      packet.push_back(9'h020);
      packet.push_back(9'h0F0);
      packet.push_back(9'h081);
      packet.push_back(9'(r));
      for (int i = 4; i < length; i++) packet.push_back(9'($urandom_range(255)));
      packet.push_back(ssr_pkg::CHAR_EOP);
      replies.push_back(packet);
    end

    fork
      foreach (replies[r]) begin
        repeat ($urandom_range(3000)) @(posedge clk);
        reply_feed.push_back(replies[r]);
      end
    join_none

    $display("%0d sectors (%0d bad), %0d playback packets expected", sectors.size(), bad_count, expected.size());
    drain(expected.size(), replies.size(), 2000000);
    compare_all("mixed traffic");

    register_read(8'h00, value);
    check(value == expected.size(), $sformatf("PACKETS %0d", value));
    register_read(8'h01, value);
    check(value == byte_count, $sformatf("BYTES %0d, expected %0d", value, byte_count));
    register_read(8'h02, value);
    check(value == bad_count, $sformatf("BAD_SECTORS %0d", value));
    register_read(8'h03, value);
    check(value == replies.size(), $sformatf("REPLIES %0d", value));
    register_read(8'h05, value);
    check(value <= flipped_count, $sformatf("RAM_CORRECTED %0d, at most %0d flipped words", value, flipped_count));
    register_read(8'h06, value);
    check(value == 32'h0, "no uncorrectable word in the sector buffer");
    register_read(8'h07, value);
    check(value == 32'h1, $sformatf("STATUS idle and running (%08h)", value));
    register_write(8'h00, 32'h1234);
    register_read(8'h00, value);
    check(value == expected.size(), "a write to a counter leaves it");
    register_write(8'h08, 32'h0);
    repeat (8) @(posedge clk);
    for (int r = 0; r < 7; r++) begin
      register_read(8'(r), value);
      check(value == 32'h0, $sformatf("counter %0d cleared by a write of CLEAR", r));
    end
    check(copy_errors == 0, "output copies agree");

    // link leaves Run in the middle of a playback packet
    received_playback = {};
    received_replies = {};
    expected = {};
    replies = {};
    sectors = {};
    record(4, 900, ssr_pkg::MARK_EOP);
    close_sector(4, 1);
    record(4, 20, ssr_pkg::MARK_EOP);
    close_sector(4, 1);
    feed.push_back(sectors[0]);
    wait (current.size() > 300);
    @(negedge clk) running = '0;
    repeat (2000) @(posedge clk);
    check(current.size() < 310, "nothing sent after the link left Run");
    current = {};
    begin
      packet_t packet;
      packet = {};
      packet.push_back(9'h020);
      packet.push_back(9'h0F0);
      packet.push_back(9'h081);
      packet.push_back(9'h077);
      packet.push_back(ssr_pkg::CHAR_EOP);
      reply_feed.push_back(packet);
    end
    repeat (500) @(posedge clk);
    check(reply_feed.size() == 0 && received_replies.size() == 0, "reply discarded while the link is down");
    register_read(8'h04, value);
    check(value == 2, $sformatf("CUT counts the cut playback packet and the discarded reply (%0d)", value));
    feed.push_back(sectors[1]);
    repeat (500) @(posedge clk);
    check(received_playback.size() == 0, "playback waits while the link is down");
    @(negedge clk) running = '1;
    drain(1, 0, 100000);
    check(received_playback.size() == 1 && received_playback[0] == playback(sectors[1], 0)
          && received_replies.size() == 0, "playback resumes with the next sector and nothing else");

    // link leaves Run in the middle of a reply, and the next reply goes out whole once it is back
    begin
      packet_t long_reply, short_reply;
      long_reply = {9'h020, 9'h0F0, 9'h081, 9'h078};
      for (int i = 4; i < 73; i++) long_reply.push_back(9'($urandom_range(255)));
      long_reply.push_back(ssr_pkg::CHAR_EOP);
      short_reply = {9'h020, 9'h0F0, 9'h081, 9'h079, 9'h000, 9'h000, 9'h000, 9'h001, ssr_pkg::CHAR_EOP};
      received_replies = {};
      current = {};
      reply_feed.push_back(long_reply);
      wait (current.size() == 11);
      @(negedge clk) running = '0;
      repeat (200) @(posedge clk);
      check(current.size() == 11 && reply_feed.size() == 0, "rest of the cut reply consumed and not offered");
      register_read(8'h04, value);
      check(value == 3, $sformatf("CUT counts the reply cut in progress (%0d)", value));
      current = {};
      repeat (2000) @(posedge clk);
      @(negedge clk) running = '1;
      reply_feed.push_back(short_reply);
      drain(1, 1, 100000);
      check(received_replies.size() == 1 && received_replies[0] == short_reply,
            "the reply after the cut goes out whole from its first character");
      register_read(8'h03, value);
      check(value == 1, $sformatf("REPLIES counts the reply after the cut (%0d)", value));
    end
    check(offered_down == 0, $sformatf("nothing offered while the link is down (%0d cycles)", offered_down));

    // reset in mid-packet, then a sector in the first cycles after it
    received_playback = {};
    sectors = {};
    record(1, 700, ssr_pkg::MARK_EOP);
    close_sector(1, 1);
    record(1, 30, ssr_pkg::MARK_EEP);
    record(1, 3, ssr_pkg::MARK_EOP);
    close_sector(1, 0);
    feed.push_back(sectors[0]);
    wait (current.size() > 100);
    @(negedge clk);
    rst = '1;
    feeding = null;
    feed_index = 0;
    feed = {};
    in_valid = '0;
    repeat (3) @(negedge clk);
    check(in_ready == '0 && tx_valid == '0 && reply_ready == '0, "no transfer during a reset in mid-packet");
    current = {};
    rst = '0;
    feed.push_back(sectors[1]);
    drain(2, 0, 100000);
    check(received_playback.size() == 2 && received_playback[0] == playback(sectors[1], 0)
          && received_playback[1] == playback(sectors[1], 1), "sector after a reset in mid-packet played whole");
    register_read(8'h00, value);
    check(value == 2, $sformatf("PACKETS counts from the reset (%0d)", value));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
