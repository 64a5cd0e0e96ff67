`timescale 1ns/1ps

module tb_command_unit;

  localparam int CYCLES_PER_US = 2;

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

  logic [1:0][2:0]        rx_valid = '0, rx_ready;
  logic [1:0][2:0][8:0]   rx_char;
  logic [1:0][2:0]        tc_rx_valid = '0;
  logic [1:0][2:0][7:0]   tc_rx = '0;
  logic [1:0][2:0]        reply_valid, reply_ready = '0;
  logic [1:0][2:0][8:0]   reply_char;
  logic [2:0][7:0]        time_code, destination;
  logic [2:0][23:0]       sub_time;
  logic [5:0][2:0]        flush;
  logic [7:0][2:0]        port_reset;
  logic [35:0][2:0]       rb_sel;
  logic [2:0]             rb_write;
  logic [2:0][7:0]        rb_addr;
  logic [2:0][31:0]       rb_wdata;
  logic [35:0][2:0][31:0] rb_rdata;

  command_unit #(.CYCLES_PER_US(CYCLES_PER_US)) dut (.*);

  // crc of the interface page, written out here apart from the design
  function automatic logic [7:0] crc8(input logic [7:0] data[$]);
    logic [7:0] crc = 8'h00;
    foreach (data[i]) begin
      crc ^= data[i];
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 8'hE0 : crc >> 1;
    end
    return crc;
  endfunction

  // register bus stand-in
  logic [31:0] registers [36][256];
  logic [31:0] read_data [36];
  bit          read_valid [36];
  typedef struct { int window; int register; bit write; logic [31:0] data; longint cycle; } access_t;
  longint cycle = 0;

  always @(posedge clk) cycle++;
  access_t accesses[$];
  int bus_copy_errors = 0, bus_multi_select = 0;

  initial foreach (registers[w, r]) registers[w][r] = {8'(w), 8'(r), 16'h0};

  always @(posedge clk) begin
    int selected;
    selected = 0;
    for (int w = 0; w < 36; w++) begin
      read_valid[w] <= 1'b0;
      if (rb_sel[w] != 3'b000) begin
        selected++;
        if (rb_sel[w] != 3'b111 || rb_write[0] != rb_write[1] || rb_write[0] != rb_write[2]
            || rb_addr[0] != rb_addr[1] || rb_addr[0] != rb_addr[2]
            || (rb_write[0] && (rb_wdata[0] != rb_wdata[1] || rb_wdata[0] != rb_wdata[2])))
          bus_copy_errors++;
        accesses.push_back('{w, int'(rb_addr[0]), rb_write[0], rb_wdata[0], cycle});
        if (rb_write[0]) registers[w][rb_addr[0]] <= rb_wdata[0];
        else begin
          read_data[w] <= registers[w][rb_addr[0]];
          read_valid[w] <= 1'b1;
        end
      end
    end
    if (selected > 1) bus_multi_select++;
  end

  // read data is valid in the cycle after the strobe and zero in other cycles
  always_comb
    for (int w = 0; w < 36; w++)
      for (int k = 0; k < 3; k++)
        rb_rdata[w][k] = read_valid[w] ? read_data[w] : 32'h0;

  // character sources, one queue a platform port
  logic [8:0] source[2][$];
  int         source_gap = 2;

  for (genvar p = 0; p < 2; p++) begin : drive
    always @(posedge clk) begin
      bit took;
      took = rx_valid[p][0] && rx_ready[p][0];
      if (took) void'(source[p].pop_front());
      if (!rx_valid[p][0] || took) begin
        if (source[p].size() > 0 && $urandom_range(source_gap) == 0) begin
          rx_valid[p] <= '1;
          rx_char[p] <= {3{source[p][0]}};
        end else begin
          rx_valid[p] <= '0;
        end
      end
    end
  end

  // reply sinks
  logic [8:0] sink[2][$];
  int         sink_gap = 2;
  bit         sink_hold[2] = '{0, 0};

  // with vote_sink set, the sink takes the majority of the three reply copies, as the transmit FIFO copies do, and
  // counts the characters whose copies differ instead of counting them as errors
  bit vote_sink = 0;
  int copy_differences = 0;

  for (genvar p = 0; p < 2; p++) begin : receive
    always @(posedge clk) begin
      if (reply_valid[p][0] && reply_ready[p][0]) begin
        if (vote_sink) begin
          sink[p].push_back((reply_char[p][0] & reply_char[p][1]) | (reply_char[p][0] & reply_char[p][2])
                            | (reply_char[p][1] & reply_char[p][2]));
          if (reply_char[p][0] != reply_char[p][1] || reply_char[p][0] != reply_char[p][2]) copy_differences++;
        end else begin
          sink[p].push_back(reply_char[p][0]);
          if (reply_char[p][0] != reply_char[p][1] || reply_char[p][0] != reply_char[p][2]) bus_copy_errors++;
        end
      end
      reply_ready[p] <= (!sink_hold[p] && $urandom_range(sink_gap) == 0) ? '1 : '0;
    end
  end

  task automatic send(input int port, input logic [7:0] data[$], input bit with_crc = 1, input bit eep = 0);
    if (with_crc) data.push_back(crc8(data));
    foreach (data[i]) source[port].push_back({1'b0, data[i]});
    source[port].push_back(eep ? ssr_pkg::CHAR_EEP : ssr_pkg::CHAR_EOP);
  endtask

  function automatic bit packet_waiting(input int port);
    foreach (sink[port][i]) if (sink[port][i][8]) return 1;
    return 0;
  endfunction

  task automatic take_reply(input int port, output logic [8:0] packet[$], input int timeout = 20000);
    packet = {};
    for (int t = 0; t < timeout && !packet_waiting(port); t++) @(posedge clk);
    if (!packet_waiting(port)) return;
    while (1) begin
      logic [8:0] c;
      c = sink[port].pop_front();
      packet.push_back(c);
      if (c[8]) break;
    end
  endtask

  task automatic expect_reply(input int port, input logic [7:0] expected[$], input string what);
    logic [8:0] packet[$];
    logic [8:0] wanted[$];
    foreach (expected[i]) wanted.push_back({1'b0, expected[i]});
    wanted.push_back(ssr_pkg::CHAR_EOP);
    take_reply(port, packet);
    if (packet != wanted) begin
      string text;
      text = "";
      foreach (packet[i]) text = {text, $sformatf(" %03h", packet[i])};
      $display("  got     %s", text);
      text = "";
      foreach (wanted[i]) text = {text, $sformatf(" %03h", wanted[i])};
      $display("  expected%s", text);
    end
    check(packet == wanted, what);
  endtask

  logic [7:0] target = 8'h20;

  function automatic void reply_bytes(output logic [7:0] reply[$], input logic [7:0] command,
                                      input logic [7:0] transaction, input logic [7:0] status,
                                      input logic [15:0] address, input logic [7:0] length,
                                      input logic [31:0] data[$]);
    reply = {target, 8'hF0, 8'h80 | command, transaction, status, address[15:8], address[7:0], length};
    foreach (data[i]) reply = {reply, data[i][31:24], data[i][23:16], data[i][15:8], data[i][7:0]};
    reply.push_back(crc8(reply));
  endfunction

  task automatic write_registers(input int port, input logic [7:0] transaction, input logic [15:0] address,
                                 input logic [31:0] data[$]);
    logic [7:0] packet[$];
    logic [7:0] reply[$];
    logic [31:0] none[$];
    packet = {8'hFE, 8'hF0, 8'h02, transaction, address[15:8], address[7:0], 8'(data.size())};
    foreach (data[i]) packet = {packet, data[i][31:24], data[i][23:16], data[i][15:8], data[i][7:0]};
    send(port, packet);
    reply_bytes(reply, 8'h02, transaction, 8'h00, address, 8'(data.size()), none);
    expect_reply(port, reply, $sformatf("write reply port %0d address %04h", port, address));
  endtask

  task automatic read_registers(input int port, input logic [7:0] transaction, input logic [15:0] address,
                                input int count, output logic [31:0] data[$]);
    logic [8:0] packet[$];
    send(port, {8'hFE, 8'hF0, 8'h01, transaction, address[15:8], address[7:0], 8'(count)});
    take_reply(port, packet);
    data = {};
    check(packet.size() == 10 + 4 * count, $sformatf("read reply length at %04h", address));
    if (packet.size() == 10 + 4 * count) begin
      for (int i = 0; i < count; i++)
        data.push_back({packet[8 + 4 * i][7:0], packet[9 + 4 * i][7:0], packet[10 + 4 * i][7:0], packet[11 + 4 * i][7:0]});
      check(packet[4] == 9'h000, "read reply status ok");
    end
  endtask

  task automatic expect_silence(input int port, input int cycles, input string what);
    repeat (cycles) @(posedge clk);
    check(sink[port].size() == 0, what);
    sink[port] = {};
  endtask

  logic [7:0]  reply[$];
  logic [8:0]  readback_packet[$];
  logic [31:0] values[$], readback[$];
  logic [31:0] none[$];
  int          first_count;
  bit          flush_seen;

  always @(posedge clk) if (flush[3] == 3'b111 && flush[0] == 3'b000) flush_seen = 1;

  initial begin
    // in reset and the first cycle after it nothing is taken
    source[0].push_back(9'h0FE);
    rx_valid[0] = '1;
    rx_char[0] = {3{9'h0FE}};
    repeat (4) @(posedge clk);
    check(rx_ready == '0 && reply_valid == '0, "no transfer while in reset");
    @(negedge clk) rst = 3'b000;
    check(rx_ready == '0, "no transfer in the first cycle after reset");
    rx_valid[0] = '0;
    source[0] = {};
    @(posedge clk);
    @(negedge clk);
    check(rx_ready == {2{3'b111}}, "receivers open after reset");
    check(destination == {3{8'h20}}, "destination reset value");

    // worked examples of the interface page, byte for byte
    send(0, {8'hFE, 8'hF0, 8'h02, 8'h01, 8'h00, 8'h01, 8'h01, 8'h12, 8'h34, 8'h56, 8'h78, 8'h9A}, 0);
    expect_reply(0, {8'h20, 8'hF0, 8'h82, 8'h01, 8'h00, 8'h00, 8'h01, 8'h01, 8'h42}, "scratch write example");
    send(0, {8'hFE, 8'hF0, 8'h01, 8'h07, 8'h00, 8'h00, 8'h01, 8'h24}, 0);
    expect_reply(0, {8'h20, 8'hF0, 8'h81, 8'h07, 8'h00, 8'h00, 8'h00, 8'h01, 8'h53, 8'h53, 8'h52, 8'h01, 8'h57},
                 "identity read example");
    read_registers(1, 8'h02, 16'h0001, 1, readback);
    check(readback.size() == 1 && readback[0] == 32'h12345678, "scratch read back on the redundant port");

    // sixteen registers of a codec window
    values = {};
    for (int i = 0; i < 16; i++) values.push_back($urandom);
    accesses = {};
    write_registers(0, 8'h10, 16'h0A10, values);
    begin
      bit in_order;
      in_order = accesses.size() == 16;
      foreach (accesses[i])
        if (accesses[i].window != 10 || accesses[i].register != 16 + i || !accesses[i].write
            || accesses[i].cycle != accesses[0].cycle + i) in_order = 0;
      check(in_order, "sixteen writes in consecutive cycles at ascending registers");
    end
    for (int i = 0; i < 16; i++) check(registers[10][16 + i] == values[i], $sformatf("stand-in register %0d written", i));
    accesses = {};
    read_registers(0, 8'h11, 16'h0A10, 16, readback);
    begin
      bit in_order;
      in_order = accesses.size() == 16;
      foreach (accesses[i])
        if (accesses[i].register != 16 + i || accesses[i].write || accesses[i].cycle != accesses[0].cycle + i) in_order = 0;
      check(in_order, "sixteen reads in consecutive cycles at ascending registers");
    end
    check(readback == values, "sixteen registers read back");
    read_registers(1, 8'h12, 16'h2300, 3, readback);
    check(readback.size() == 3 && readback[0] == 32'h23000000 && readback[2] == 32'h23020000,
          "window 0x23 read through the bus");

    // bad crc, nothing written
    registers[1][5] = 32'h0;
    send(0, {8'hFE, 8'hF0, 8'h02, 8'h20, 8'h01, 8'h05, 8'h01, 8'hDE, 8'hAD, 8'hBE, 8'hEF, 8'h00}, 0);
    reply_bytes(reply, 8'h02, 8'h20, 8'h01, 16'h0105, 8'h01, none);
    expect_reply(0, reply, "bad crc answered with status 0x01");
    check(registers[1][5] == 32'h0, "bad crc writes nothing");

    // unknown command, bad lengths, bad addresses
    send(1, {8'hFE, 8'hF0, 8'h05, 8'h21, 8'h00, 8'h01, 8'h01});
    reply_bytes(reply, 8'h05, 8'h21, 8'h02, 16'h0001, 8'h01, none);
    expect_reply(1, reply, "unknown command status 0x02");
    send(1, {8'hFE, 8'hF0, 8'h01, 8'h22, 8'h00, 8'h01, 8'h00});
    reply_bytes(reply, 8'h01, 8'h22, 8'h03, 16'h0001, 8'h00, none);
    expect_reply(1, reply, "read of length 0 status 0x03");
    send(1, {8'hFE, 8'hF0, 8'h01, 8'h23, 8'h00, 8'h01, 8'h11});
    reply_bytes(reply, 8'h01, 8'h23, 8'h03, 16'h0001, 8'h11, none);
    expect_reply(1, reply, "read of length 17 status 0x03");
    send(1, {8'hFE, 8'hF0, 8'h02, 8'h24, 8'h01, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h01});
    reply_bytes(reply, 8'h02, 8'h24, 8'h03, 16'h0100, 8'h02, none);
    expect_reply(1, reply, "write with missing data status 0x03");
    send(1, {8'hFE, 8'hF0, 8'h01, 8'h25, 8'h00, 8'h01, 8'h01, 8'h00});
    reply_bytes(reply, 8'h01, 8'h25, 8'h03, 16'h0001, 8'h01, none);
    expect_reply(1, reply, "read with a data byte status 0x03");
    send(0, {8'hFE, 8'hF0, 8'h01, 8'h26, 8'h02, 8'h00, 8'h01});
    reply_bytes(reply, 8'h01, 8'h26, 8'h04, 16'h0200, 8'h01, none);
    expect_reply(0, reply, "window 0x02 status 0x04");
    send(0, {8'hFE, 8'hF0, 8'h01, 8'h27, 8'h24, 8'h00, 8'h01});
    reply_bytes(reply, 8'h01, 8'h27, 8'h04, 16'h2400, 8'h01, none);
    expect_reply(0, reply, "window 0x24 status 0x04");
    send(0, {8'hFE, 8'hF0, 8'h01, 8'h28, 8'h08, 8'hF8, 8'h09});
    reply_bytes(reply, 8'h01, 8'h28, 8'h04, 16'h08F8, 8'h09, none);
    expect_reply(0, reply, "range past the window end status 0x04");
    send(0, {8'hFE, 8'hF0, 8'h01, 8'h29, 8'h08, 8'hF8, 8'h08});
    take_reply(0, readback_packet);
    check(readback_packet.size() == 42 && readback_packet[4] == 9'h000, "range up to the window end is executed");

    // a packet longer than 72 bytes
    values = {};
    for (int i = 0; i < 17; i++) values.push_back(i);
    begin
      logic [7:0] packet[$];
      packet = {8'hFE, 8'hF0, 8'h02, 8'h2A, 8'h00, 8'h01, 8'h10};
      foreach (values[i]) packet = {packet, values[i][31:24], values[i][23:16], values[i][15:8], values[i][7:0]};
      send(0, packet);
    end
    reply_bytes(reply, 8'h02, 8'h2A, 8'h03, 16'h0001, 8'h10, none);
    expect_reply(0, reply, "76-byte write status 0x03");

    // no-operation
    send(1, {8'hFE, 8'hF0, 8'h00, 8'h2B, 8'h12, 8'h34, 8'h56});
    reply_bytes(reply, 8'h00, 8'h2B, 8'h00, 16'h1234, 8'h56, none);
    expect_reply(1, reply, "no-operation reply");

    // dropped packets
    send(0, {8'hFD, 8'hF0, 8'h01, 8'h30, 8'h00, 8'h01, 8'h01});
    send(0, {8'hFE, 8'hF1, 8'h01, 8'h31, 8'h00, 8'h01, 8'h01});
    send(0, {8'hFE, 8'hF0, 8'h01, 8'h32, 8'h00, 8'h01, 8'h01}, 1, 1);
    send(0, {8'hFE, 8'hF0, 8'h01, 8'h33, 8'h00, 8'h01}, 0);
    source[1].push_back(ssr_pkg::CHAR_EOP);
    expect_silence(0, 400, "dropped packets get no reply");
    read_registers(0, 8'h34, 16'h0006, 12, readback);
    check(readback.size() == 12, "counters read");
    if (readback.size() == 12) begin
      logic [31:0] wanted[$];
      wanted = {32'd5, 32'd3, 32'd10, 32'd8, 32'd1, 32'd0, 32'd4, 32'd5, 32'd4, 32'd1, 32'd0, 32'd0};
      foreach (wanted[i])
        check(readback[i] == wanted[i], $sformatf("counter at 0x%02h: %0d, expected %0d", 6 + i, readback[i], wanted[i]));
    end
    write_registers(0, 8'h35, 16'h0006, {32'h0, 32'h0, 32'h0});
    read_registers(0, 8'h36, 16'h0006, 1, readback);
    check(readback.size() == 1 && readback[0] == 32'd7, "a write to a counter leaves it");
    write_registers(1, 8'h37, 16'h0005, {32'h0001_0000});
    read_registers(1, 8'h38, 16'h0006, 12, readback);
    begin
      bit cleared;
      cleared = readback.size() == 12;
      foreach (readback[i]) if (readback[i] != ((i == 3) ? 32'd1 : 32'd0)) cleared = 0;
      check(cleared, "counters cleared by CONTROL bit 16, the reply to that write counted after it");
    end

    // both ports on one register: simultaneous end of packet, nominal first
    source_gap = 0;
    wait (source[0].size() == 0 && source[1].size() == 0);
    accesses = {};
    send(0, {8'hFE, 8'hF0, 8'h02, 8'h40, 8'h09, 8'h03, 8'h01, 8'hAA, 8'hAA, 8'hAA, 8'hAA});
    send(1, {8'hFE, 8'hF0, 8'h02, 8'h41, 8'h09, 8'h03, 8'h01, 8'hBB, 8'hBB, 8'hBB, 8'hBB});
    take_reply(0, readback_packet);
    take_reply(1, readback_packet);
    check(accesses.size() == 2 && accesses[0].data == 32'hAAAAAAAA && accesses[1].data == 32'hBBBBBBBB,
          "same-cycle commands: nominal executed first");
    check(registers[9][3] == 32'hBBBBBBBB, "same-cycle commands: redundant value stays");

    // redundant port completes first
    accesses = {};
    send(1, {8'hFE, 8'hF0, 8'h02, 8'h42, 8'h09, 8'h03, 8'h01, 8'hCC, 8'hCC, 8'hCC, 8'hCC});
    repeat (3) @(posedge clk);
    send(0, {8'hFE, 8'hF0, 8'h02, 8'h43, 8'h09, 8'h03, 8'h02, 8'hDD, 8'hDD, 8'hDD, 8'hDD, 8'hEE, 8'hEE, 8'hEE, 8'hEE});
    take_reply(0, readback_packet);
    take_reply(1, readback_packet);
    check(accesses.size() == 3 && accesses[0].data == 32'hCCCCCCCC && accesses[1].data == 32'hDDDDDDDD,
          "earlier packet executed first");
    check(registers[9][3] == 32'hDDDDDDDD && registers[9][4] == 32'hEEEEEEEE, "later packet's value stays");
    source_gap = 2;

    // a blocked reply path does not hold back the other port
    sink_hold[0] = 1;
    send(0, {8'hFE, 8'hF0, 8'h01, 8'h50, 8'h00, 8'h01, 8'h01});
    send(0, {8'hFE, 8'hF0, 8'h01, 8'h51, 8'h00, 8'h01, 8'h01});
    repeat (200) @(posedge clk);
    send(1, {8'hFE, 8'hF0, 8'h00, 8'h52, 8'h00, 8'h00, 8'h00});
    reply_bytes(reply, 8'h00, 8'h52, 8'h00, 16'h0000, 8'h00, none);
    expect_reply(1, reply, "redundant port served while the nominal reply waits");
    sink_hold[0] = 0;
    take_reply(0, readback_packet);
    check(readback_packet.size() == 14 && readback_packet[3] == 9'h050, "first blocked reply delivered");
    take_reply(0, readback_packet);
    check(readback_packet.size() == 14 && readback_packet[3] == 9'h051, "second blocked command answered");

    // time
    @(negedge clk);
    tc_rx_valid[1] = '1;
    tc_rx[1] = {3{8'h2A}};
    @(negedge clk);
    tc_rx_valid[1] = '0;
    repeat (20 * CYCLES_PER_US) @(posedge clk);
    read_registers(0, 8'h60, 16'h0002, 1, readback);
    check(readback.size() == 1 && readback[0][31:24] == 8'h2A, "time-code taken from the redundant port");
    check(readback.size() == 1 && readback[0][23:0] >= 24'd20 && readback[0][23:0] < 24'd200,
          $sformatf("sub-time counts microseconds (%0d)", readback[0][23:0]));
    @(negedge clk);
    tc_rx_valid = '1;
    tc_rx[0] = {3{8'h11}};
    tc_rx[1] = {3{8'h22}};
    @(negedge clk);
    tc_rx_valid = '0;
    check(time_code == {3{8'h11}} && sub_time == '0, "same-cycle time-codes: nominal taken");

    // control pulses
    flush_seen = 0;
    write_registers(1, 8'h61, 16'h0005, {32'h0000_0008});
    check(flush_seen, "flush pulse on instrument port 3");

    // housekeeping on the redundant port, 1 ms period
    read_registers(0, 8'h5F, 16'h0006, 2, values);
    target = 8'h31;
    write_registers(0, 8'h62, 16'h0004, {32'h0000_0031});
    write_registers(0, 8'h63, 16'h0003, {32'h0001_0001});
    begin
      logic [8:0] packet[$];
      logic [7:0] bytes[$];
      take_reply(1, packet, 4000 * CYCLES_PER_US);
      check(packet.size() == 74, $sformatf("housekeeping packet length %0d", packet.size()));
      if (packet.size() == 74) begin
        for (int i = 0; i < 73; i++) bytes.push_back(packet[i][7:0]);
        check(bytes[0] == 8'h31 && bytes[1] == 8'hF0 && bytes[2] == 8'h90 && bytes[3] == 8'h01 && bytes[7] == 8'd16,
              "housekeeping header");
        check(crc8(bytes) == 8'h00, "housekeeping crc");
        check(values.size() == 2 && {bytes[12], bytes[13], bytes[14], bytes[15]} == values[0] + 32'd3,
              "housekeeping entry 1 is EXECUTED of port 6");
        check(values.size() == 2 && {bytes[16], bytes[17], bytes[18], bytes[19]} == values[1],
              "housekeeping entry 2 is EXECUTED of port 7");
        check(bytes[8] == 8'h11, "housekeeping entry 0 is TIME");
        check({bytes[20], bytes[21], bytes[22], bytes[23]} == 32'h0103_0000, "housekeeping entry 3 is manager STATE");
        check({bytes[24], bytes[25], bytes[26], bytes[27]} == 32'h0111_0000,
              "housekeeping entry 4 is manager PAGES_WRITTEN");
        check({bytes[28], bytes[29], bytes[30], bytes[31]} == 32'h0114_0000, "housekeeping entry 5 is manager LOST_PAGES");
        for (int i = 0; i < 8; i++)
          check({bytes[32 + 4 * i], bytes[33 + 4 * i], bytes[34 + 4 * i], bytes[35 + 4 * i]} == {8'(8 + i), 24'h01_0000},
                $sformatf("housekeeping entry %0d is STATUS of codec %0d", 6 + i, i));
        check({bytes[64], bytes[65], bytes[66], bytes[67]} == 32'h2200_0000, "housekeeping entry 14 from window 0x22");
        check({bytes[68], bytes[69], bytes[70], bytes[71]} == 32'h2300_0000, "housekeeping entry 15 from window 0x23");
      end
      take_reply(1, packet, 4000 * CYCLES_PER_US);
      check(packet.size() == 74 && packet[3] == 9'h002, "second housekeeping packet");
    end
    write_registers(1, 8'h64, 16'h0003, {32'h0});
    expect_silence(1, 3000 * CYCLES_PER_US, "housekeeping off");
    read_registers(1, 8'h65, 16'h0010, 2, readback);
    check(readback.size() == 2 && readback[0] == 32'd0 && readback[1] == 32'd2,
          "HOUSEKEEPING counts the packets of port 7");

    // a command whose end arrives while housekeeping is built is answered as a command afterwards
    write_registers(0, 8'h66, 16'h0003, {32'h0001_0001});
    begin
      logic [7:0] packet[$];
      packet = {8'hFE, 8'hF0, 8'h00, 8'h67, 8'h00, 8'h00, 8'h00};
      packet.push_back(crc8(packet));
      foreach (packet[i]) source[0].push_back({1'b0, packet[i]});
    end
    wait (source[0].size() == 0);
    @(posedge clk iff rb_sel[1] != 3'b000);
    source[0].push_back(ssr_pkg::CHAR_EOP);
    reply_bytes(reply, 8'h00, 8'h67, 8'h00, 16'h0000, 8'h00, none);
    expect_reply(0, reply, "command judged during a housekeeping build answered as a command");
    write_registers(0, 8'h68, 16'h0003, {32'h0});
    repeat (200) @(posedge clk);
    sink[1] = {};

    check(bus_copy_errors == 0, $sformatf("bus and reply copies agree (%0d)", bus_copy_errors));
    check(bus_multi_select == 0, "one window selected at a time");

    // read data of one window through the OR of the windows, between reads of a codec window
    read_registers(0, 8'h69, 16'h0F40, 2, readback);
    check(readback.size() == 2 && readback[1] == 32'h0F41_0000, "codec window 0x0F read");
    begin
      int windows[$] = '{8'h01, 8'h15, 8'h1D, 8'h20, 8'h22};
      foreach (windows[i]) begin
        read_registers(1, 8'h6A + 8'(i), {8'(windows[i]), 8'h33}, 2, readback);
        check(readback.size() == 2 && readback[0] == {8'(windows[i]), 24'h33_0000}
              && readback[1] == {8'(windows[i]), 24'h34_0000},
              $sformatf("window 0x%02h read alone through the OR of the windows", windows[i]));
      end
    end

    // an upset in one copy of a buffer reaches one lane only and is outvoted at the sink
    write_registers(0, 8'h70, 16'h0001, {32'hA5A5_5A5A});
    dut.store[1].register_cells[0] = dut.store[1].register_cells[0] ^ 32'h0000_FF00;
    vote_sink = 1;
    copy_differences = 0;
    read_registers(1, 8'h71, 16'h0001, 1, readback);
    check(readback.size() == 1 && readback[0] == 32'hA5A5_5A5A, "SCRATCH with one upset copy reads back by vote");
    check(copy_differences > 0, $sformatf("the upset copy differs in one lane (%0d characters)", copy_differences));
    vote_sink = 0;
    write_registers(0, 8'h72, 16'h0001, {32'h0});

    // reset in mid-packet, then an access in the first cycle after it
    send(0, {8'hFE, 8'hF0, 8'h01, 8'h70, 8'h00, 8'h01, 8'h01});
    repeat (6) @(posedge clk);
    @(negedge clk) rst = 3'b111;
    source[0] = {};
    rx_valid[0] = '0;
    repeat (3) @(negedge clk);
    rst = 3'b000;
    sink[0] = {};
    target = 8'h20;
    send(0, {8'hFE, 8'hF0, 8'h01, 8'h71, 8'h00, 8'h04, 8'h01});
    reply_bytes(reply, 8'h01, 8'h71, 8'h00, 16'h0004, 8'h01, {32'h0000_0020});
    expect_reply(0, reply, "first command after a reset in mid-packet");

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
