`timescale 1ns/1ps

module tb_spw;

  import spw_pkg::*;

  // clocks, the two ends drift against each other
  logic clk = 0, clk_fast_a = 0, clk_fast_b = 0, clk_osc_a = 0, clk_osc_b = 0;
  always #6.667 clk = ~clk;
  always #5.0 clk_fast_a = ~clk_fast_a;
  always #5.013 clk_fast_b = ~clk_fast_b;
  always #20.0 clk_osc_a = ~clk_osc_a;
  always #20.011 clk_osc_b = ~clk_osc_b;

  logic [2:0] rst = '1, rst_fast = '1, rst_osc = '1;
  logic [2:0] rst_b_core = '0, rst_b_fast = '0, rst_b_osc = '0;
  logic [2:0] rst_b, rst_fast_b, rst_osc_b;
  assign rst_b = rst | rst_b_core;
  assign rst_fast_b = rst_fast | rst_b_fast;
  assign rst_osc_b = rst_osc | rst_b_osc;

  int passed = 0, failed = 0;

  localparam logic [31:0] COUNTER_MASK = (32'd1 << COUNTER_BITS) - 1;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s at %0t", what, $time);
    end
  endtask

  logic [2:0]       rx_valid_a, rx_ready_a, tx_valid_a, tx_ready_a, tc_rx_valid_a, tc_tx_valid_a, running_a;
  logic [2:0][8:0]  rx_char_a, tx_char_a;
  logic [2:0][7:0]  tc_rx_a, tc_tx_a;
  logic [2:0]       rb_sel_a, rb_write_a;
  logic [2:0][7:0]  rb_addr_a;
  logic [2:0][31:0] rb_wdata_a, rb_rdata_a;
  logic [2:0]       rx_valid_b, rx_ready_b, tx_valid_b, tx_ready_b, tc_rx_valid_b, tc_tx_valid_b, running_b;
  logic [2:0][8:0]  rx_char_b, tx_char_b;
  logic [2:0][7:0]  tc_rx_b, tc_tx_b;
  logic [2:0]       rb_sel_b, rb_write_b;
  logic [2:0][7:0]  rb_addr_b;
  logic [2:0][31:0] rb_wdata_b, rb_rdata_b;
  logic [2:0]       port_reset_a = '0, port_reset_b = '0;

  logic [1:0] dout_a, sout_a, dout_b, sout_b;
  logic din_a, sin_a, din_b, sin_b, rx_clk_a, rx_clk_b;

  spw_codec codec_a (
    .clk, .rst, .clk_fast(clk_fast_a), .rst_fast, .clk_osc(clk_osc_a), .rst_osc,
    .rx_clk(rx_clk_a), .din(din_a), .sin(sin_a), .dout(dout_a), .sout(sout_a),
    .rx_valid(rx_valid_a), .rx_ready(rx_ready_a), .rx_char(rx_char_a),
    .tx_valid(tx_valid_a), .tx_ready(tx_ready_a), .tx_char(tx_char_a),
    .tc_rx_valid(tc_rx_valid_a), .tc_rx(tc_rx_a), .tc_tx_valid(tc_tx_valid_a), .tc_tx(tc_tx_a),
    .running(running_a), .port_reset(port_reset_a),
    .rb_sel(rb_sel_a), .rb_write(rb_write_a), .rb_addr(rb_addr_a), .rb_wdata(rb_wdata_a), .rb_rdata(rb_rdata_a)
  );

  spw_codec codec_b (
    .clk, .rst(rst_b), .clk_fast(clk_fast_b), .rst_fast(rst_fast_b), .clk_osc(clk_osc_b), .rst_osc(rst_osc_b),
    .rx_clk(rx_clk_b), .din(din_b), .sin(sin_b), .dout(dout_b), .sout(sout_b),
    .rx_valid(rx_valid_b), .rx_ready(rx_ready_b), .rx_char(rx_char_b),
    .tx_valid(tx_valid_b), .tx_ready(tx_ready_b), .tx_char(tx_char_b),
    .tc_rx_valid(tc_rx_valid_b), .tc_rx(tc_rx_b), .tc_tx_valid(tc_tx_valid_b), .tc_tx(tc_tx_b),
    .running(running_b), .port_reset(port_reset_b),
    .rb_sel(rb_sel_b), .rb_write(rb_write_b), .rb_addr(rb_addr_b), .rb_wdata(rb_wdata_b), .rb_rdata(rb_rdata_b)
  );

  // output registers in the pads, bit 0 in the first half-cycle
  logic line_d_a = 0, line_s_a = 0, line_d_b = 0, line_s_b = 0;
  logic [1:0] pair_d_a, pair_s_a, pair_d_b, pair_s_b;
  logic flip_a = 0, freeze_a = 0, freeze_b = 0;

  always @(posedge clk_fast_a) begin
    pair_d_a = dout_a;
    pair_s_a = sout_a;
    if (!freeze_a) begin
      line_d_a = pair_d_a[0] ^ flip_a;
      line_s_a = pair_s_a[0] ^ flip_a;
    end
  end
  always @(negedge clk_fast_a) if (!freeze_a) begin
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

  // harness with D/S skew, or a behavioural peer driving B at any rate
  logic peer_on = 0, peer_d = 0, peer_s = 0;
  logic wire_d_ab, wire_s_ab, wire_d_ba, wire_s_ba;

  assign #1.0 wire_d_ab = line_d_a;
  assign #2.2 wire_s_ab = line_s_a;
  assign #1.9 wire_d_ba = line_d_b;
  assign #0.8 wire_s_ba = line_s_b;

  assign din_b = peer_on ? peer_d : wire_d_ab;
  assign sin_b = peer_on ? peer_s : wire_s_ab;
  assign din_a = wire_d_ba;
  assign sin_a = wire_s_ba;

  // the clock path through pad, XOR and clock tree is longer than the data path
  assign #0.4 rx_clk_a = din_a ^ sin_a;
  assign #0.4 rx_clk_b = din_b ^ sin_b;

  spw_line_monitor monitor_ab (.d(wire_d_ab), .s(wire_s_ab));
  spw_line_monitor monitor_ba (.d(wire_d_ba), .s(wire_s_ba));

  spw_timer_monitor timers_a (.state(codec_a.tmr[0].lane.link_state));
  spw_timer_monitor timers_b (.state(codec_b.tmr[0].lane.link_state));

  // credit held by one end equals credit given by the other once nothing is in flight
  task automatic check_credit(input string when);
    logic [31:0] status_a, status_b;
    #3000;
    bus_read(0, REG_STATUS, status_a);
    bus_read(1, REG_STATUS, status_b);
    check(status_a[9:4] == status_b[15:10] && status_b[9:4] == status_a[15:10],
          $sformatf("credit held equals credit given %s (A %0d/%0d, B %0d/%0d)", when,
                    status_a[9:4], status_a[15:10], status_b[9:4], status_b[15:10]));
  endtask

  // register bus
  task automatic bus_write(input bit port_b, input logic [7:0] address, input logic [31:0] value);
    @(negedge clk);
    if (port_b) begin
      rb_sel_b = '1; rb_write_b = '1; rb_addr_b = {3{address}}; rb_wdata_b = {3{value}};
    end else begin
      rb_sel_a = '1; rb_write_a = '1; rb_addr_a = {3{address}}; rb_wdata_a = {3{value}};
    end
    @(negedge clk);
    rb_sel_a = '0; rb_write_a = '0; rb_sel_b = '0; rb_write_b = '0;
  endtask

  task automatic bus_read(input bit port_b, input logic [7:0] address, output logic [31:0] value);
    @(negedge clk);
    if (port_b) begin
      rb_sel_b = '1; rb_write_b = '0; rb_addr_b = {3{address}};
    end else begin
      rb_sel_a = '1; rb_write_a = '0; rb_addr_a = {3{address}};
    end
    @(negedge clk);
    rb_sel_a = '0; rb_sel_b = '0;
    value = port_b ? rb_rdata_b[0] : rb_rdata_a[0];
    check(port_b ? (rb_rdata_b[1] == value && rb_rdata_b[2] == value)
                 : (rb_rdata_a[1] == value && rb_rdata_a[2] == value), "read copies agree");
  endtask

  // traffic sources and scoreboards, packets as queues of 9-bit characters
  typedef logic [8:0] packet_t[$];

  packet_t sent_ab[$], sent_ba[$];
  packet_t got_ab[$], got_ba[$];
  packet_t current_ab, current_ba;
  bit      send_on_a = 0, send_on_b = 0;
  int      stall_percent_a = 0, stall_percent_b = 0;
  int      packets_to_send_a = 0, packets_to_send_b = 0;
  int      next_length_a = 0;

  function automatic packet_t make_packet(input int length, input bit error_end);
    packet_t packet;
    for (int i = 0; i < length; i++) packet.push_back({1'b0, 8'($urandom)});
    packet.push_back(error_end ? 9'h101 : 9'h100);
    return packet;
  endfunction

  // sender A
  initial begin
    packet_t packet;
    int position;
    tx_valid_a = '0;
    tx_char_a = '0;
    position = 0;
    forever begin
      bit fire;
      @(posedge clk);
      fire = tx_valid_a[0] && tx_ready_a[0];
      @(negedge clk);
      if (fire) begin
        position++;
        if (position == packet.size()) begin
          sent_ab.push_back(packet);
          packet.delete();
          position = 0;
          packets_to_send_a--;
        end
      end
      // the codec keeps no packet state across a link reset, so the producer drops the rest of a cut packet
      if (!running_a[0] && position != 0) begin
        sent_ab.push_back(packet);
        packet.delete();
        position = 0;
        packets_to_send_a--;
      end
      if (packet.size() == 0 && send_on_a && packets_to_send_a > 0) begin
        packet = make_packet(next_length_a != 0 ? next_length_a : 1 + $urandom_range(0, 40), $urandom_range(0, 9) == 0);
        next_length_a = 0;
      end
      tx_valid_a = (packet.size() != 0 && $urandom_range(0, 99) >= stall_percent_a) ? '1 : '0;
      if (packet.size() != 0) tx_char_a = {3{packet[position]}};
    end
  end

  // sender B
  initial begin
    packet_t packet;
    int position;
    tx_valid_b = '0;
    tx_char_b = '0;
    position = 0;
    forever begin
      bit fire;
      @(posedge clk);
      fire = tx_valid_b[0] && tx_ready_b[0];
      @(negedge clk);
      if (fire) begin
        position++;
        if (position == packet.size()) begin
          sent_ba.push_back(packet);
          packet.delete();
          position = 0;
          packets_to_send_b--;
        end
      end
      // the producer shares clk_core with the codec, so a core reset abandons its packet too
      if (rst_b_core[0]) begin
        if (position != 0) sent_ba.push_back(packet);
        packet.delete();
        position = 0;
      end
      if (!running_b[0] && position != 0) begin
        sent_ba.push_back(packet);
        packet.delete();
        position = 0;
        packets_to_send_b--;
      end
      if (packet.size() == 0 && send_on_b && packets_to_send_b > 0)
        packet = make_packet(1 + $urandom_range(0, 40), $urandom_range(0, 9) == 0);
      tx_valid_b = (packet.size() != 0 && $urandom_range(0, 99) >= stall_percent_b) ? '1 : '0;
      if (packet.size() != 0) tx_char_b = {3{packet[position]}};
    end
  end

  // tx_ready is never high outside Run
  int ready_outside_run = 0;

  always @(posedge clk) begin
    if (rst == '0 && tx_ready_a != '0 && !running_a[0]) ready_outside_run++;
    if (rst_b == '0 && tx_ready_b != '0 && !running_b[0]) ready_outside_run++;
  end

  // receivers, with random stalls on rx_ready
  int  rx_stall_a = 0, rx_stall_b = 0;
  bit  copies_ok = 1;
  int  partial_b = 0;
  int  received_count_b = 0;

  initial begin
    packet_t packet;
    rx_ready_b = '0;
    forever begin
      bit fire;
      logic [8:0] character;
      @(posedge clk);
      fire = rx_valid_b[0] && rx_ready_b[0];
      character = rx_char_b[0];
      @(negedge clk);
      if (fire) begin
        received_count_b++;
        packet.push_back(character);
        if (character[8]) begin
          got_ab.push_back(packet);
          packet.delete();
        end
      end
      if (rst_b_core[0]) packet.delete();
      partial_b = packet.size();
      if (rx_valid_b != {3{rx_valid_b[0]}} || (rx_valid_b[0] && rx_char_b != {3{rx_char_b[0]}})) copies_ok = 0;
      rx_ready_b = ($urandom_range(0, 99) >= rx_stall_b) ? '1 : '0;
    end
  end

  initial begin
    packet_t packet;
    rx_ready_a = '0;
    forever begin
      bit fire;
      logic [8:0] character;
      @(posedge clk);
      fire = rx_valid_a[0] && rx_ready_a[0];
      character = rx_char_a[0];
      @(negedge clk);
      if (fire) begin
        packet.push_back(character);
        if (character[8]) begin
          got_ba.push_back(packet);
          packet.delete();
        end
      end
      if (rx_valid_a != {3{rx_valid_a[0]}} || (rx_valid_a[0] && rx_char_a != {3{rx_char_a[0]}})) copies_ok = 0;
      rx_ready_a = ($urandom_range(0, 99) >= rx_stall_a) ? '1 : '0;
    end
  end

  // a link error loses at most what is queued between the sender's tx_ready and the receiver's buffer: the
  // stage register, 16 tokens in the transmit FIFO, the serializer, the receiver and 16 tokens in the
  // receive FIFO, about 36 characters, and a lost packet holds at least two of them
  localparam int LOST_BOUND = 18;

  // compare received packets with sent ones; around an injected error a packet may be cut short
  // and closed by EEP, and packets still queued in the transmitter may be lost
  function automatic bit is_prefix_with_eep(packet_t received, packet_t sent);
    if (received.size() == 0 || received[received.size() - 1] != 9'h101) return 0;
    if (received.size() - 1 > sent.size() - 1) return 0;
    for (int i = 0; i < received.size() - 1; i++) if (received[i] != sent[i]) return 0;
    return 1;
  endfunction

  task automatic score(inout packet_t sent[$], inout packet_t got[$], input bit allow_loss, input string name,
                       output int exact, output int cut, output int lost);
    exact = 0;
    cut = 0;
    lost = 0;
    while (got.size() != 0) begin
      packet_t received;
      bit matched;
      received = got.pop_front();
      matched = 0;
      while (sent.size() != 0 && !matched) begin
        packet_t expected;
        expected = sent.pop_front();
        if (received == expected) begin
          exact++;
          matched = 1;
        end else if (allow_loss && is_prefix_with_eep(received, expected)) begin
          cut++;
          matched = 1;
        end else if (allow_loss) begin
          lost++;
        end else begin
          check(0, $sformatf("%s packet of %0d characters differs from the one sent", name, received.size()));
          if (failed < 3) begin
            $display("  received %p", received);
            $display("  expected %p", expected);
          end
          matched = 1;
        end
      end
      if (!matched) begin
        check(0, $sformatf("%s received a packet that was never sent", name));
        if (failed < 3) $display("  received %p", received);
      end
    end
    if (allow_loss) lost += sent.size();
    else check(sent.size() == 0, $sformatf("%s: %0d packets sent were not received", name, sent.size()));
    sent.delete();
  endtask

  task automatic wait_running(input int timeout_ns, input string what);
    int waited;
    waited = 0;
    while (!(running_a[0] && running_b[0]) && waited < timeout_ns) begin
      #100;
      waited += 100;
    end
    check(running_a == '1 && running_b == '1, what);
  endtask

  task automatic drain(input int timeout_ns);
    int waited;
    waited = 0;
    while ((packets_to_send_a > 0 || packets_to_send_b > 0) && waited < timeout_ns) begin
      #100;
      waited += 100;
    end
    #5000;
  endtask

  // behavioural transmitter for the rate sweep of the disconnect detector
  task automatic peer_send_nulls(input real bit_ns, input int count);
    bit parity;
    logic [7:0] bits;
    parity = 0;
    for (int n = 0; n < count; n++) begin
      bits = {4'b0010, 3'b111, parity};
      for (int i = 0; i < 8; i++) begin
        if (bits[i] == peer_d) peer_s = !peer_s;
        peer_d = bits[i];
        #(bit_ns);
      end
      parity = 0;
    end
  endtask

  // behavioural peer that keeps the line busy with NULLs and sends queued characters in between:
  // 0 to 255 data, 256 EOP, 257 EEP, 258 FCT, 259 ESC
  int  peer_queue[$];
  bit  peer_fill = 0;
  bit  peer_parity = 0;

  task automatic peer_bits(input logic [13:0] bits, input int length);
    for (int i = 0; i < length; i++) begin
      if (bits[i] == peer_d) peer_s = !peer_s;
      peer_d = bits[i];
      #20;
    end
  endtask

  task automatic peer_char(input int code);
    case (code)
      256: begin peer_bits({10'd0, 3'b101, peer_parity}, 4); peer_parity = 1; end
      257: begin peer_bits({10'd0, 3'b011, peer_parity}, 4); peer_parity = 1; end
      258: begin peer_bits({10'd0, 3'b001, peer_parity}, 4); peer_parity = 0; end
      259: begin peer_bits({10'd0, 3'b111, peer_parity}, 4); peer_parity = 0; end
      default: begin
        peer_bits({4'd0, 8'(code), 1'b0, !peer_parity}, 10);
        peer_parity = ^8'(code);
      end
    endcase
  endtask

  initial forever begin
    if (peer_fill) begin
      if (peer_queue.size() != 0) peer_char(peer_queue.pop_front());
      else begin
        peer_char(259);
        peer_char(258);
      end
    end else #20;
  end

  task automatic read_state_b(output logic [2:0] state);
    logic [31:0] status;
    bus_read(1, REG_STATUS, status);
    state = status[2:0];
  endtask

  // time from the last edge on B's input to B leaving Run
  realtime last_edge_b;
  always @(posedge rx_clk_b or negedge rx_clk_b) last_edge_b = $realtime;

  logic [31:0] value;
  int exact, cut, lost;
  realtime t0;

  // a port reset one cycle long, from the port_reset input or from two CONTROL writes in a row, taken while
  // B's link side has a packet open: the link restarts, the buffer is emptied, CONTROL is unchanged, and the
  // only EEP added is the one that closes a packet the consumer had begun
  task automatic short_port_reset(input bit by_input, input string name);
    int          waited, first, lone;
    bit          consumer_partial;
    link_t       link_b;
    logic [31:0] control;
    packets_to_send_a = 50;
    #2000;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      link_b = codec_b.tmr[0].lane.state_own;
    end while (!link_b.rx_packet && waited < 10000);
    check(waited < 10000, $sformatf("B's link side has a packet open before the %s", name));
    if (by_input) port_reset_b = '1;
    else begin
      rb_sel_b = '1; rb_write_b = '1; rb_addr_b = {3{REG_CONTROL}}; rb_wdata_b = {3{32'h17}};
    end
    @(negedge clk);
    port_reset_b = '0;
    rb_wdata_b = {3{32'h07}};
    check(rx_valid_b == '0 && tx_ready_b == '0, $sformatf("no transfer offered in the cycle of the %s", name));
    #1;
    consumer_partial = partial_b != 0;
    first = got_ab.size();
    @(negedge clk);
    rb_sel_b = '0; rb_write_b = '0;
    @(negedge clk);
    check(running_b == '0, $sformatf("B leaves Run on the %s", name));
    bus_read(1, REG_CONTROL, control);
    check(control == 32'h7, $sformatf("CONTROL unchanged by the %s (%0h)", name, control));
    wait_running(60000, $sformatf("link recovers after the %s", name));
    drain(2000000);
    check_credit($sformatf("after the %s", name));
    lone = 0;
    for (int i = first; i < got_ab.size(); i++) if (got_ab[i].size() == 1 && got_ab[i][0] == 9'h101) lone++;
    check(lone == 0, $sformatf("no EEP on its own after the %s (%0d)", name, lone));
    check(!consumer_partial || (got_ab.size() > first && got_ab[first][got_ab[first].size() - 1] == 9'h101),
          $sformatf("a packet begun by the consumer is closed by EEP after the %s", name));
    score(sent_ab, got_ab, 1, $sformatf("A to B across the %s", name), exact, cut, lost);
    $display("A to B across the %s: %0d exact, %0d cut, %0d lost, consumer mid-packet %0d", name, exact, cut,
             lost, consumer_partial);
    check(lost <= LOST_BOUND && exact + cut + lost == 50, $sformatf("A to B traffic resumes after the %s", name));
  endtask

  // A's link is cut in the middle of a long packet, which its producer then drops; the packet that the producer
  // offers next, already while A is in ErrorReset, must arrive whole after the restart
  task automatic cut_then_next(input bit by_disconnect, input string name);
    int      first;
    packet_t cut_packet, next_packet;
    #3000;
    first = got_ab.size();
    rx_stall_b = 100;
    next_length_a = 200;
    packets_to_send_a = 2;
    #20000;
    check(sent_ab.size() == 0 && running_a[0], $sformatf("A holds a long packet, stalled on credit, before the %s", name));
    if (by_disconnect) begin
      freeze_b = 1;
      #3000;
      freeze_b = 0;
    end else begin
      @(negedge clk);
      port_reset_a = '1;
      @(negedge clk);
      port_reset_a = '0;
    end
    #1000;
    check(!running_a[0], $sformatf("A leaves Run on the %s", name));
    rx_stall_b = 10;
    wait_running(60000, $sformatf("link recovers after the %s of A", name));
    drain(200000);
    check(packets_to_send_a == 0 && sent_ab.size() == 2,
          $sformatf("both packets left the producer across the %s (%0d)", name, sent_ab.size()));
    check(got_ab.size() == first + 2, $sformatf("two packets arrive across the %s (%0d)", name, got_ab.size() - first));
    if (sent_ab.size() == 2 && got_ab.size() == first + 2) begin
      cut_packet = sent_ab[0];
      next_packet = sent_ab[1];
      check(is_prefix_with_eep(got_ab[first], cut_packet) && got_ab[first].size() > 1,
            $sformatf("the cut packet arrives as a prefix closed by EEP after the %s", name));
      check(got_ab[first + 1] == next_packet, $sformatf("the packet after the %s arrives whole", name));
    end
    score(sent_ab, got_ab, 1, $sformatf("A to B across the %s of A", name), exact, cut, lost);
    $display("A to B across the %s of A: %0d exact, %0d cut, %0d lost", name, exact, cut, lost);
  endtask

  task automatic reset_alone(input int domain, input string name);
    logic [31:0] first_value;
    bit          quiet;
    packets_to_send_a = 60;
    packets_to_send_b = 60;
    bus_write(1, REG_CREDIT_ERRORS, 32'h0000_1234);
    #3000;
    @(negedge clk);
    case (domain)
      0: rst_b_core = '1;
      1: rst_b_fast = '1;
      default: rst_b_osc = '1;
    endcase
    quiet = 1;
    repeat (50) begin
      @(negedge clk);
      if (domain == 0 && (rx_valid_b != '0 || tx_ready_b != '0 || tc_rx_valid_b != '0)) quiet = 0;
    end
    check(quiet, $sformatf("B offers no transfer while its %s reset is held", name));

    // an access in the first cycle after the reset ends
    rst_b_core = '0;
    rst_b_fast = '0;
    rst_b_osc = '0;
    rb_sel_b = '1; rb_write_b = '0; rb_addr_b = {3{REG_CONTROL}};
    @(negedge clk);
    rb_sel_b = '0;
    first_value = rb_rdata_b[0];
    check(first_value == 32'h7, $sformatf("control register readable right after the %s reset (%0h)", name, first_value));
    bus_read(1, REG_CREDIT_ERRORS, first_value);
    if (domain == 0) check(first_value == 0, "counters cleared by a core reset");
    else check(first_value == (COUNTER_MASK & 32'h1234), $sformatf("counters kept through a %s reset (%0h)", name, first_value));
    bus_write(1, REG_CREDIT_ERRORS, 0);
    wait_running(80000, $sformatf("link recovers after a %s reset of B", name));
    drain(2000000);
    check_credit($sformatf("after a %s reset", name));
    score(sent_ab, got_ab, 1, $sformatf("A to B across %s reset", name), exact, cut, lost);
    $display("A to B across %s reset of B: %0d exact, %0d cut, %0d lost", name, exact, cut, lost);
    check(lost <= LOST_BOUND, $sformatf("A to B traffic resumes after a %s reset", name));
    score(sent_ba, got_ba, 1, $sformatf("B to A across %s reset", name), exact, cut, lost);
    $display("B to A across %s reset of B: %0d exact, %0d cut, %0d lost", name, exact, cut, lost);
    check(lost <= LOST_BOUND, $sformatf("B to A traffic resumes after a %s reset", name));
  endtask

  initial begin
    rb_sel_a = '0; rb_write_a = '0; rb_addr_a = '0; rb_wdata_a = '0;
    rb_sel_b = '0; rb_write_b = '0; rb_addr_b = '0; rb_wdata_b = '0;
    tc_tx_valid_a = '0; tc_tx_a = '0; tc_tx_valid_b = '0; tc_tx_b = '0;

    #100;
    rst_osc = '0;
    #50;
    rst_fast = '0;
    @(negedge clk);

    // link start, an access in the first cycle after reset
    rst = '0;
    rb_sel_b = '1; rb_write_b = '0; rb_addr_b = {3{REG_CONTROL}};
    @(negedge clk);
    rb_sel_b = '0;
    check(rb_rdata_b == {3{32'h7}}, "control register resets to enable, start and autostart");
    bus_read(0, REG_STATUS, value);
    check(value[2:0] == ERROR_RESET, "state after reset is ErrorReset");
    bus_read(0, REG_SEQUENCE_ERRORS, value);
    check(value == 0, "counters read zero right after reset");
    wait_running(40000, "both ends reach Run after reset");
    t0 = $realtime;
    $display("running at %0t", t0);
    check(monitor_ab.start_period_min > 90.0 && monitor_ab.start_period_max < 111.0,
          $sformatf("start rate A to B %0.1f to %0.1f ns a bit", monitor_ab.start_period_min, monitor_ab.start_period_max));
    check(monitor_ba.start_period_min > 90.0 && monitor_ba.start_period_max < 111.0, "start rate B to A");
    #2000;
    void'(monitor_ab.rate_mbps());
    #2000;
    value = 32'(int'(monitor_ab.rate_mbps()));
    check(value >= 198 && value <= 202, $sformatf("line rate in Run %0d Mb/s", value));
    check_credit("after start");

    // packets both ways at 200 Mb/s
    packets_to_send_a = 200;
    packets_to_send_b = 200;
    send_on_a = 1;
    send_on_b = 1;
    stall_percent_a = 10;
    stall_percent_b = 30;
    rx_stall_b = 20;
    rx_stall_a = 50;
    drain(2000000);
    check(packets_to_send_a == 0 && packets_to_send_b == 0, "all packets accepted by the transmitters");
    score(sent_ab, got_ab, 0, "A to B", exact, cut, lost);
    check(exact == 200, $sformatf("A to B exact packets %0d", exact));
    score(sent_ba, got_ba, 0, "B to A", exact, cut, lost);
    check(exact == 200, $sformatf("B to A exact packets %0d", exact));
    check(copies_ok, "the three copies of rx_valid and rx_char agree");
    check_credit("after traffic");

    // counters, and the registers above them read zero and ignore writes
    for (int r = REG_SEQUENCE_ERRORS + 1; r <= 12; r++) begin
      bus_write(1, 8'(r), 32'hffff_ffff);
      bus_read(1, 8'(r), value);
      check(value == 0, $sformatf("register %0d reads zero after a write (%h)", r, value));
    end
    for (int r = REG_DISCONNECT_ERRORS; r <= REG_SEQUENCE_ERRORS; r++) begin
      bus_read(0, 8'(r), value);
      check(value == 0, $sformatf("A error counter %0d is zero", r));
      bus_read(1, 8'(r), value);
      check(value == 0, $sformatf("B error counter %0d is zero", r));
    end

    // a consumer that stops withholds credit and loses nothing
    rx_stall_b = 100;
    stall_percent_a = 0;
    packets_to_send_a = 60;
    #200000;
    bus_read(1, REG_STATUS, value);
    check(value[25:16] >= RX_BUFFER_DEPTH - 8 && value[25:16] <= RX_BUFFER_DEPTH - 1, $sformatf("B buffer fills while its consumer stops (%0d)", value[25:16]));
    check(value[15:10] <= 56, "outstanding credit never exceeds 56");
    rx_stall_b = 0;
    drain(2000000);
    score(sent_ab, got_ab, 0, "A to B with stalled consumer", exact, cut, lost);
    check(exact == 60, $sformatf("A to B exact packets after stall %0d", exact));
    bus_read(1, REG_CREDIT_ERRORS, value);
    check(value == 0, "no credit error while the consumer stalls");

    // a consumer that never stalls sees the line's full rate, because the credit round trip fits in the buffer
    packets_to_send_a = 100;
    #5000;
    begin
      int  start_count;
      real rate;
      start_count = received_count_b;
      #20000;
      rate = (received_count_b - start_count) / 20.0;
      $display("A to B with a ready consumer: %0.2f characters a microsecond", rate);
      check(rate >= 18.0, $sformatf("A to B at %0.1f characters a microsecond with a ready consumer", rate));
    end
    drain(2000000);
    score(sent_ab, got_ab, 0, "A to B at full rate", exact, cut, lost);
    check(exact == 100, $sformatf("A to B exact packets at full rate %0d", exact));

    // with the buffer empty an idle peer holds at least 24 characters of credit, the window that a peer acting late
    // on an FCT needs and that a buffer of 16 could not give
    #3000;
    bus_read(1, REG_STATUS, value);
    check(value[15:10] >= 24, $sformatf("B credits an idle A with at least 24 characters (%0d)", value[15:10]));

    // time-codes
    fork
      begin
        @(negedge clk);
        tc_tx_a = {3{8'h2a}};
        tc_tx_valid_a = '1;
        @(negedge clk);
        tc_tx_valid_a = '0;
      end
      begin : wait_tc
        int waited;
        waited = 0;
        while (!tc_rx_valid_b[0] && waited < 2000) begin
          @(posedge clk);
          #1;
          waited++;
        end
        check(tc_rx_valid_b == '1 && tc_rx_b == {3{8'h2a}}, "time-code A to B");
      end
    join

    // disconnect on the A to B wire in mid-traffic
    stall_percent_a = 0;
    stall_percent_b = 0;
    rx_stall_b = 10;
    rx_stall_a = 10;
    packets_to_send_a = 100;
    packets_to_send_b = 100;
    #3000;
    freeze_a = 1;
    begin
      realtime frozen_at;
      frozen_at = $realtime;
      while (running_b[0] && $realtime - frozen_at < 5000.0) #1;
      $display("B left Run %0.1f ns after its last input edge", $realtime - last_edge_b);
      check($realtime - last_edge_b >= 727.0 && $realtime - last_edge_b <= 1000.0,
            $sformatf("disconnect seen %0.1f ns after the last edge", $realtime - last_edge_b));
    end
    #2000;
    freeze_a = 0;
    wait_running(60000, "link recovers after a disconnect");
    drain(2000000);
    check_credit("after a disconnect");
    score(sent_ab, got_ab, 1, "A to B across disconnect", exact, cut, lost);
    $display("A to B across disconnect: %0d exact, %0d cut, %0d lost", exact, cut, lost);
    check(lost <= LOST_BOUND, "A to B traffic resumes after a disconnect");
    score(sent_ba, got_ba, 1, "B to A across disconnect", exact, cut, lost);
    $display("B to A across disconnect: %0d exact, %0d cut, %0d lost", exact, cut, lost);
    check(lost <= LOST_BOUND, "B to A traffic resumes after a disconnect");
    bus_read(1, REG_DISCONNECT_ERRORS, value);
    check(value == 1, $sformatf("B counts one disconnect (%0d)", value));
    bus_read(0, REG_DISCONNECT_ERRORS, value);
    check(value == 1, $sformatf("A counts one disconnect by exchange of silence (%0d)", value));
    bus_read(1, REG_PARITY_ERRORS, value);
    check(value == 0, "no parity error from a disconnect");

    // parity error: D and S both inverted for one bit keeps the clock and flips the bit
    packets_to_send_a = 100;
    packets_to_send_b = 100;
    #3000;
    @(negedge clk_fast_a);
    flip_a = 1;
    @(posedge clk_fast_a);
    #0.1;
    flip_a = 0;
    begin
      int waited;
      waited = 0;
      while (running_b[0] && waited < 2000) begin
        #1;
        waited++;
      end
      check(!running_b[0], "the inverted bit takes B out of Run within 2 us");
    end
    wait_running(60000, "link recovers after a parity error");
    drain(2000000);
    check_credit("after a parity error");
    score(sent_ab, got_ab, 1, "A to B across parity error", exact, cut, lost);
    $display("A to B across parity error: %0d exact, %0d cut, %0d lost", exact, cut, lost);
    check(lost <= LOST_BOUND, "A to B traffic resumes after a parity error");
    score(sent_ba, got_ba, 1, "B to A across parity error", exact, cut, lost);
    check(lost <= LOST_BOUND, "B to A traffic resumes after a parity error");
    bus_read(1, REG_PARITY_ERRORS, value);
    check(value == 1, $sformatf("B counts one parity error (%0d)", value));
    bus_read(1, REG_DISCONNECT_ERRORS, value);
    check(value == 1, $sformatf("B disconnect count unchanged by the parity error (%0d)", value));
    bus_read(0, REG_DISCONNECT_ERRORS, value);
    check(value == 2, $sformatf("A sees the silence as its second disconnect (%0d)", value));
    bus_write(1, REG_PARITY_ERRORS, 0);
    bus_read(1, REG_PARITY_ERRORS, value);
    check(value == 0, "counter cleared by a bus write");

    // a packet cut on A's side by a disconnect and by a port reset of A, then the next packet
    cut_then_next(1, "disconnect");
    cut_then_next(0, "port reset");

    // counters saturate: A sees a disconnect in each of the port resets of B below
    bus_write(0, REG_DISCONNECT_ERRORS, 32'h1234_fffe);
    bus_read(0, REG_DISCONNECT_ERRORS, value);
    check(value == COUNTER_MASK - 1, $sformatf("counter takes the low bits of a bus write (%h)", value));
    bus_write(1, REG_ESCAPE_ERRORS, 32'h0000_00a5);

    // port reset of B from its control register
    packets_to_send_a = 50;
    #2000;
    bus_write(1, REG_CONTROL, 32'h17);
    repeat (2) @(negedge clk);
    check(rx_valid_b == '0 && tx_ready_b == '0, "no transfer offered while B is in port reset");
    #30000;
    check(running_b == '0 && running_a == '0, "both ends down while B is held in port reset");
    check(rx_valid_b == '0, "rx_valid low through the port reset");
    bus_write(1, REG_CONTROL, 32'h07);
    wait_running(60000, "link recovers after a port reset");
    drain(2000000);
    check_credit("after a port reset");
    begin
      int cut_head;
      // a packet cut at B's output by the reset is closed by an EEP on its own
      cut_head = 0;
      if (got_ab.size() != 0 && got_ab[0].size() == 1 && got_ab[0][0] == 9'h101) begin
        void'(got_ab.pop_front());
        cut_head = 1;
      end
      score(sent_ab, got_ab, 1, "A to B across port reset", exact, cut, lost);
      $display("A to B across port reset: %0d exact, %0d cut, %0d lost, %0d lone EEP", exact, cut, lost, cut_head);
      check(lost <= LOST_BOUND && exact + cut + lost == 50, "A to B traffic resumes after a port reset");
    end
    bus_read(1, REG_ESCAPE_ERRORS, value);
    check(value == 32'h00a5, $sformatf("counters keep their values through a port reset (%0h)", value));

    short_port_reset(1, "port_reset pulse");
    short_port_reset(0, "one-cycle PORT_RESET");
    bus_read(1, REG_ESCAPE_ERRORS, value);
    check(value == 32'h00a5, $sformatf("counters keep their values through a port_reset pulse (%0h)", value));
    bus_write(1, REG_ESCAPE_ERRORS, 0);
    bus_read(0, REG_DISCONNECT_ERRORS, value);
    check(value == COUNTER_MASK, $sformatf("disconnect counter saturates (%h)", value));
    bus_write(0, REG_DISCONNECT_ERRORS, 0);

    // each clock domain of B reset alone in mid-traffic
    reset_alone(0, "core");
    reset_alone(1, "fast");
    reset_alone(2, "osc");

    // link disabled on B: B stays in Ready while A waits, and A, which never hears a NULL, sends no FCT
    bus_write(1, REG_CONTROL, 32'h0f);
    #10000;
    begin
      int fcts_before;
      fcts_before = monitor_ab.fcts;
      #30000;
      check(monitor_ab.fcts == fcts_before, $sformatf("A sends no FCT while B is disabled (%0d)",
                                                      monitor_ab.fcts - fcts_before));
    end
    bus_read(1, REG_STATUS, value);
    check(value[2:0] <= READY, $sformatf("disabled B does not start (state %0d)", value[2:0]));
    check(running_a == '0, "A not running while B is disabled");

    // ENABLE clear holds B in ErrorReset with its receiver off
    bus_write(1, REG_CONTROL, 32'h06);
    #30000;
    bus_read(1, REG_STATUS, value);
    check(value[2:0] == ERROR_RESET, $sformatf("B with ENABLE clear stays in ErrorReset (state %0d)", value[2:0]));
    bus_read(1, REG_DISCONNECT_ERRORS, value);
    begin
      logic [31:0] later;
      #30000;
      bus_read(1, REG_DISCONNECT_ERRORS, later);
      check(later == value, "B counts no disconnect while ENABLE is clear");
    end

    // rate sweep of the disconnect detector with a behavioural peer on B
    peer_on = 1;
    peer_d = 0;
    peer_s = 0;
    bus_write(1, REG_CONTROL, 32'h09);
    bus_write(1, REG_DISCONNECT_ERRORS, 0);
    #30000;
    begin
      real rates[4] = '{500.0, 100.0, 10.0, 5.0};
      for (int i = 0; i < 4; i++) begin
        logic [31:0] count_before;
        bus_read(1, REG_DISCONNECT_ERRORS, count_before);
        fork
          peer_send_nulls(rates[i], (rates[i] > 100.0) ? 12 : 60);
        join
        bus_read(1, REG_DISCONNECT_ERRORS, value);
        check(value == count_before, $sformatf("no disconnect while NULLs arrive every %0.0f ns a bit", rates[i]));
        #2000;
        bus_read(1, REG_DISCONNECT_ERRORS, value);
        check(value == count_before + 1, $sformatf("disconnect after NULLs at %0.0f ns a bit stop", rates[i]));
        #30000;
      end
    end
    // escape, sequence and credit errors from the behavioural peer
    peer_d = 0;
    peer_s = 0;
    peer_parity = 0;
    for (int r = REG_DISCONNECT_ERRORS; r <= REG_SEQUENCE_ERRORS; r++) bus_write(1, 8'(r), 0);
    bus_write(1, REG_CONTROL, 32'h09);
    #30000;
    peer_fill = 1;
    #2000;
    peer_queue.push_back(259);
    peer_queue.push_back(259);
    #2000;
    peer_fill = 0;
    #1000;
    bus_read(1, REG_ESCAPE_ERRORS, value);
    check(value == 1, $sformatf("ESC followed by ESC counts one escape error (%0d)", value));
    bus_read(1, REG_PARITY_ERRORS, value);
    check(value == 0, "the escape error is no parity error");

    #30000;
    peer_parity = 0;
    peer_fill = 1;
    #2000;
    peer_queue.push_back(258);
    #2000;
    peer_fill = 0;
    #1000;
    bus_read(1, REG_SEQUENCE_ERRORS, value);
    check(value == 1, $sformatf("an FCT in Ready counts one sequence error (%0d)", value));

    // B starts, the peer answers its FCTs with eight of its own, one more than 56 characters of credit
    #30000;
    peer_parity = 0;
    bus_write(1, REG_CONTROL, 32'h07);
    peer_fill = 1;
    begin
      logic [2:0] state;
      int polls;
      polls = 0;
      state = ERROR_RESET;
      while (state != CONNECTING && polls < 2000) begin
        read_state_b(state);
        polls++;
      end
      check(state == CONNECTING, "B reaches Connecting on the peer's NULLs");
    end
    repeat (8) peer_queue.push_back(258);
    #3000;
    peer_fill = 0;
    #1000;
    bus_read(1, REG_CREDIT_ERRORS, value);
    check(value == 1, $sformatf("an FCT beyond 56 characters of credit counts one credit error (%0d)", value));
    bus_read(1, REG_DISCONNECT_ERRORS, value);
    check(value == 0, $sformatf("no disconnect while the peer keeps the line busy (%0d)", value));
    peer_on = 0;

    check(ready_outside_run == 0, $sformatf("tx_ready low whenever the link is not in Run (%0d cycles)",
                                            ready_outside_run));

    // line checks over the whole run
    $display("line A to B: %0d restarts, %0d NULL, %0d FCT, %0d data, %0d EOP/EEP, %0d time-codes",
             monitor_ab.restarts, monitor_ab.nulls, monitor_ab.fcts, monitor_ab.data, monitor_ab.ends, monitor_ab.time_codes);
    check(monitor_ab.restarts >= 4 && monitor_ba.restarts >= 4, "the line monitors saw every restart");
    check(monitor_ab.bad_first == 0 && monitor_ba.bad_first == 0, "the first character after silence is a NULL");
    check(monitor_ab.early_fct == 0 && monitor_ba.early_fct == 0, "no FCT before the first NULL of a session");
    check(monitor_ab.time_codes == 1, "one time-code on the line A to B");

    // timed states of both link state machines over the whole run
    $display("timed states: %0d ErrorReset of 6.4 us, %0d ErrorWait, %0d time-outs of Started or Connecting",
             timers_a.resets_exact + timers_b.resets_exact, timers_a.waits + timers_b.waits,
             timers_a.timeouts + timers_b.timeouts);
    check(timers_a.resets_short == 0 && timers_b.resets_short == 0, "ErrorReset never shorter than 6.4 us");
    check(timers_a.resets_exact > 0 && timers_b.resets_exact > 0, "ErrorReset left 6.40 to 6.43 us after entry");
    check(timers_a.waits > 0 && timers_b.waits > 0 && timers_a.waits_off == 0 && timers_b.waits_off == 0,
          "ErrorWait left for Ready 12.80 to 12.83 us after entry");
    check(timers_a.timeouts + timers_b.timeouts > 0 && timers_a.long_tries == 0 && timers_b.long_tries == 0,
          "Started and Connecting time out 12.80 to 12.83 us after entry and never later");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

// watches one direction of the line: the first character after every silence must be a NULL, no
// FCT may come before it, and the bit rate is measured at start and in Run
module spw_line_monitor (
  input logic d,
  input logic s
);

  logic line_clock;
  assign #0.4 line_clock = d ^ s;

  realtime last_edge = 0, first_edge = 0;
  int      bit_count = 0;
  logic    bits[$];
  bit      escape = 0, null_seen = 0, expect_first = 1;
  int      restarts = 0, bad_first = 0, early_fct = 0, nulls = 0, fcts = 0, data = 0, ends = 0, time_codes = 0;
  realtime start_period = 0, start_period_min = 1e9, start_period_max = 0;
  realtime window_start = 0;
  int      window_bits = 0;

  always @(posedge line_clock or negedge line_clock) begin
    if ($realtime - last_edge > 600.0) begin
      restarts++;
      bits.delete();
      escape = 0;
      null_seen = 0;
      expect_first = 1;
      bit_count = 0;
      first_edge = $realtime;
    end else if (bit_count == 1) begin
      start_period = $realtime - last_edge;
      if (start_period < start_period_min) start_period_min = start_period;
      if (start_period > start_period_max) start_period_max = start_period;
    end
    last_edge = $realtime;
    bit_count++;
    window_bits++;
    bits.push_back(d);

    // decode whole characters
    forever begin
      if (bits.size() < 2) break;
      if (bits[1] == 1'b1) begin
        logic [1:0] code;
        if (bits.size() < 4) break;
        code = {bits[3], bits[2]};
        repeat (4) void'(bits.pop_front());
        if (expect_first && !(code == 2'b11)) bad_first++;
        if (expect_first && code == 2'b11) expect_first = 0;
        if (escape) begin
          if (code == 2'b00) begin
            nulls++;
            null_seen = 1;
          end
          escape = 0;
        end else if (code == 2'b11) escape = 1;
        else if (code == 2'b00) begin
          fcts++;
          if (!null_seen) early_fct++;
        end else ends++;
      end else begin
        if (bits.size() < 10) break;
        repeat (10) void'(bits.pop_front());
        if (expect_first) begin
          bad_first++;
          expect_first = 0;
        end
        if (escape) time_codes++;
        else data++;
        escape = 0;
      end
    end
  end

  // bits counted over a window, for the rate in Run
  function automatic real rate_mbps();
    real result;
    result = window_bits * 1000.0 / ($realtime - window_start);
    window_start = $realtime;
    window_bits = 0;
    return result;
  endfunction

endmodule

// times each state of one link state machine from its entry to its exit
module spw_timer_monitor
  import spw_pkg::*;
(
  input link_state_t state
);

  realtime     entered = 0;
  link_state_t previous = ERROR_RESET;
  int          resets_exact = 0, resets_short = 0, waits = 0, waits_off = 0, timeouts = 0, long_tries = 0;

  // a change from an unknown value at the start is not a state change
  always @(state) if (state != previous) begin
    realtime spent;
    spent = $realtime - entered;
    case (previous)
      ERROR_RESET: begin
        if (spent < 6400.0) begin
          resets_short++;
          $display("- %m: ErrorReset left after %0.1f ns at %0t", spent, $time);
        end else if (spent <= 6430.0) resets_exact++;
      end
      ERROR_WAIT: begin
        if (state == READY) begin
          waits++;
          if (spent < 12800.0 || spent > 12830.0) begin
            waits_off++;
            $display("- %m: ErrorWait left after %0.1f ns at %0t", spent, $time);
          end
        end
      end
      STARTED, CONNECTING: begin
        if (state == ERROR_RESET && spent > 12830.0) long_tries++;
        else if (state == ERROR_RESET && spent >= 12800.0) timeouts++;
      end
      default: ;
    endcase
    previous = state;
    entered = $realtime;
  end

endmodule
