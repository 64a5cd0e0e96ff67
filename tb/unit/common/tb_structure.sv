`timescale 1ns/1ps

module tb_structure;

  logic clk = 0, wclk = 0, rclk = 0;
  logic [2:0] rst = 3'b111;
  always #5 clk = ~clk;
  always #3.1 wclk = ~wclk;
  always #4.7 rclk = ~rclk;

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s at %0t", what, $time);
    end
  endtask

  // RAM of two banks of different sizes as synthesis builds them, whose depth is not a power of two
  localparam int DEPTH = 2560;

  logic [2:0]       we = '0, re = '0;
  logic [2:0][11:0] waddr, raddr;
  logic [2:0][71:0] wdata;
  logic [71:0]      rdata;
  logic [2:0][15:0] corrected, uncorrectable;
  logic [2:0]       single_pulse, double_pulse;
  int               single_count = 0;

  ram_secded #(.DEPTH(DEPTH), .SCRUB_INTERVAL(4), .READ_LATENCY(2), .BANK_ADDRESS_BITS(11)) ram (
    .clk, .rst, .we, .waddr, .wdata, .re, .raddr, .rdata,
    .scrub_corrected(corrected), .scrub_uncorrectable(uncorrectable),
    .scrub_single(single_pulse), .scrub_double(double_pulse)
  );

  always @(posedge clk) if (single_pulse[0]) single_count++;

  logic [71:0] model [DEPTH];

  function automatic logic [71:0] word_at(input int address);
    return address < 2048 ? ram.banks[0].cells[address] : ram.banks[1].cells[address - 2048];
  endfunction

  task automatic upset(input int address, input int bit_index);
    if (address < 2048) ram.banks[0].cells[address][bit_index] = ~ram.banks[0].cells[address][bit_index];
    else ram.banks[1].cells[address - 2048][bit_index] = ~ram.banks[1].cells[address - 2048][bit_index];
  endtask

  task automatic ram_read(input int address, output logic [71:0] word);
    @(negedge clk);
    re = '1;
    raddr = {3{12'(address)}};
    @(negedge clk);
    re = '0;
    @(negedge clk);
    word = rdata;
  endtask

  // FIFO
  logic [2:0]      fifo_wrst = '1, fifo_rrst = '1;
  logic [2:0]      wvalid = '0, wready, rvalid, rready = '0;
  logic [2:0][7:0] fifo_wdata = '0, fifo_rdata;

  async_fifo_tmr #(.W(8), .DEPTH(16)) fifo (
    .wclk, .wrst(fifo_wrst), .wvalid, .wready, .wdata(fifo_wdata),
    .rclk, .rrst(fifo_rrst), .rvalid, .rready, .rdata(fifo_rdata)
  );

  // counter bank of a count that is not a power of two
  logic [2:0][4:0]  events = '0;
  logic [2:0]       clear = '0, read_request = '0;
  logic [2:0][2:0]  read_index = '0;
  logic [2:0][31:0] read_value;

  counter_bank #(.COUNTERS(5), .WIDTH(32)) bank (
    .clk, .rst, .events, .clear, .read_request, .read_index, .read_value
  );

  task automatic read_counter(input int index, output logic [31:0] value);
    @(negedge clk);
    read_request = '1;
    read_index = {3{3'(index)}};
    #1;
    value = read_value[0];
    check(read_value[1] == value && read_value[2] == value, "counter copies agree");
    @(negedge clk);
    read_request = '0;
  endtask

  initial begin
    logic [71:0] word, held;
    int          addresses [4] = '{0, 2047, 2048, DEPTH - 1};

    repeat (3) @(negedge clk);
    rst = '0;

    // functional writes with random gaps race the scrubber; a write-back over a newer word would show on read
    for (int i = 0; i < DEPTH; i++) model[i] = '0;
    for (int i = 0; i < 20000; i++) begin
      int address;
      @(negedge clk);
      we = '0;
      if ($urandom_range(2) == 0) begin
        address = (i % 5 == 0) ? DEPTH - 1 - $urandom_range(7) : $urandom_range(DEPTH - 1);
        model[address] = secded_pkg::secded_encode({32'(i), 32'(address)});
        we = '1;
        waddr = {3{12'(address)}};
        wdata = {3{model[address]}};
      end
    end
    @(negedge clk);
    we = '0;
    begin
      int mismatches = 0;
      for (int i = 0; i < DEPTH; i++) if (word_at(i) != model[i]) mismatches++;
      check(mismatches == 0, "no scrub write-back overwrote a newer functional word");
    end
    foreach (addresses[i]) begin
      ram_read(addresses[i], word);
      check(word == model[addresses[i]], $sformatf("read back across banks at %0d", addresses[i]));
    end

    // the output holds the last functional read while the scrubber reads
    held = rdata;
    repeat (200) @(negedge clk);
    check(rdata == held, "rdata held across scrub reads");

    // upsets in both banks and at the last address are repaired and counted in one pass
    single_count = 0;
    foreach (addresses[i]) upset(addresses[i], 7 + i);
    repeat (DEPTH * 10) @(negedge clk);
    begin
      int repaired = 0;
      foreach (addresses[i]) if (word_at(addresses[i]) == model[addresses[i]]) repaired++;
      check(repaired == 4, "upsets in both banks and at the last address repaired");
    end
    check(corrected[0] == 16'd4 && corrected[1] == 16'd4 && corrected[2] == 16'd4, "four corrections counted");
    check(single_count == 4, "four correction pulses");

    // the scrubber wraps to address 0 after the last one and keeps going
    upset(1, 30);
    repeat (DEPTH * 10) @(negedge clk);
    check(word_at(1) == model[1], "address 1 repaired on the next pass");
    check(corrected[0] == 16'd5, "fifth correction counted");
  end

  // FIFO holds exactly 16 entries, empties, and hides an upset in one lane's Gray register
  initial begin
    int stored, taken;
    bit order_ok;
    repeat (4) @(negedge wclk);
    fifo_wrst = '0;
    fifo_rrst = '0;
    repeat (4) @(negedge wclk);
    stored = 0;
    while (wready[0] && stored < 40) begin
      wvalid = '1;
      fifo_wdata = {3{8'(stored)}};
      @(negedge wclk);
      stored++;
    end
    wvalid = '0;
    check(stored == 16, $sformatf("fifo took %0d entries before full", stored));
    check(wready == 3'b000, "all copies report full");
    repeat (10) @(negedge rclk);
    order_ok = 1;
    taken = 0;
    while (rvalid[0] && taken < 40) begin
      if (fifo_rdata != {3{8'(taken)}}) order_ok = 0;
      rready = '1;
      @(negedge rclk);
      taken++;
    end
    rready = '0;
    check(taken == 16 && order_ok, "fifo returned its 16 entries in order");
    check(rvalid == 3'b000, "all copies report empty");

    // upsets in one lane's Gray registers during traffic
    fork
      begin
        for (int i = 0; i < 300; i++) begin
          @(negedge wclk);
          wvalid = '0;
          if (wready[0] && $urandom_range(3) != 0) begin
            wvalid = '1;
            fifo_wdata = {3{8'(i)}};
          end else i--;
          if (i == 100 && wvalid[0]) fifo.tmr[1].write_lane.wptr_gray = fifo.tmr[1].write_lane.wptr_gray ^ 5'b00100;
        end
        @(negedge wclk);
        wvalid = '0;
      end
      begin
        order_ok = 1;
        for (int i = 0; i < 300; i++) begin
          @(negedge rclk);
          rready = '0;
          if (rvalid[0] && $urandom_range(2) != 0) begin
            if (fifo_rdata[0] != 8'(i)) order_ok = 0;
            rready = '1;
          end else i--;
          if (i == 150 && rready[0]) fifo.tmr[2].read_lane.rptr_gray = fifo.tmr[2].read_lane.rptr_gray ^ 5'b00010;
        end
        @(negedge rclk);
        rready = '0;
      end
    join
    check(order_ok, "fifo order under Gray register upsets");
    repeat (10) @(negedge rclk);
    check(rvalid == 3'b000, "fifo empty after upset traffic");
  end

  // counter bank: a pulse every cycle on one counter stays below the pending limit with five counters, and
  // upsets in one lane's pointer and pending count are outvoted
  initial begin
    logic [31:0] value;
    int          expected [5];
    repeat (3) @(negedge clk);
    repeat (20) @(negedge clk);
    foreach (expected[i]) expected[i] = 0;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk);
      events = '0;
      events[0][0] = 1'b1;
      expected[0]++;
      if (cycle % 3 == 0) begin
        events[0][4] = 1'b1;
        expected[4]++;
      end
      if ($urandom_range(7) == 0) begin
        events[0][2] = 1'b1;
        expected[2]++;
      end
      events[1] = events[0];
      events[2] = events[0];
      if (cycle == 700) bank.tmr[0].lane.state_own[2:0] = bank.tmr[0].lane.state_own[2:0] ^ 3'b101;
      if (cycle == 900) bank.tmr[0].lane.pending[4] = bank.tmr[0].lane.pending[4] ^ 3'b100;
    end
    @(negedge clk);
    events = '0;
    repeat (20) @(negedge clk);
    for (int index = 0; index < 5; index++) begin
      read_counter(index, value);
      check(value == 32'(expected[index]),
            $sformatf("counter %0d is %0d, expected %0d", index, value, expected[index]));
    end

    // a clear empties every counter, and events after its pass are counted
    @(negedge clk);
    clear = '1;
    @(negedge clk);
    clear = '0;
    repeat (8) @(negedge clk);
    events[0][3] = 1'b1;
    events[1] = events[0];
    events[2] = events[0];
    repeat (12) @(negedge clk);
    events = '0;
    repeat (20) @(negedge clk);
    read_counter(0, value);
    check(value == 0, "counter 0 cleared");
    read_counter(3, value);
    check(value == 32'd12, $sformatf("counter 3 counts after the clear, %0d", value));
  end

  initial begin
    #2_000_000;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "common structure failed");
    $finish;
  end

endmodule
