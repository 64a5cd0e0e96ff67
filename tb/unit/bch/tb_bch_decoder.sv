`timescale 1ns / 1ps

module tb_bch_decoder;

  localparam int MAX_SECTORS = 64;
  localparam int RECORD_BYTES = 4 + 1068 + 1040;

  logic             clk = 1'b0;
  logic [2:0]       rst = 3'b111;
  logic [2:0]       in_valid = '0, in_last = '0, space = '1;
  logic [71:0]      in_word = '0;
  logic [2:0]       in_ready, sector_start, out_write, done, bad;
  logic [2:0][7:0]  out_index;
  logic [71:0]      out_word;
  logic [2:0][4:0]  corrected_bits;
  logic [2:0]       raw_we, raw_re;
  logic [2:0][8:0]  raw_waddr, raw_raddr;
  logic [71:0]      raw_rdata, raw_wdata;

  bch_decoder dut (.*);

  // the raw store as the playback decoder provides it, with a read latency of two
  ram_secded #(.DEPTH(512), .READ_LATENCY(2)) raw_store (
    .clk,
    .rst,
    .we                 (raw_we),
    .waddr              (raw_waddr),
    .wdata              ({3{raw_wdata}}),
    .re                 (raw_re),
    .raddr              (raw_raddr),
    .rdata              (raw_rdata),
    .scrub_corrected    (),
    .scrub_uncorrectable(),
    .scrub_single       (),
    .scrub_double       ()
  );

  always #5 clk = ~clk;

  logic [7:0] records [MAX_SECTORS * RECORD_BYTES];
  int sectors;
  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // words of one raw sector
  function automatic logic [71:0] raw_word(input int sector, input int index);
    logic [63:0] data;
    for (int b = 0; b < 8; b++) begin
      int position;
      position = index * 8 + b;
      data[b*8 +: 8] = (position < 1068) ? records[sector * RECORD_BYTES + 4 + position] : 8'h00;
    end
    return secded_pkg::secded_encode(data);
  endfunction

  // source: sectors in order, with gaps when asked
  int     order [$];
  bit     gaps = 1'b0;
  bit     abort = 1'b0;

  // a sector can be cut short: its last word comes at index truncate_at
  int truncate_at = -1;

  task automatic send_all();
    foreach (order[n]) begin
      for (int w = 0; w < 134 && !abort && (truncate_at < 0 || w <= truncate_at); w++) begin
        // gaps of up to 23 cycles, long enough to move a word to any cycle of a pass
        if (gaps && ($urandom % 3) == 0) begin
          in_valid = '0;
          repeat ($urandom % 24) @(negedge clk);
        end
        in_valid = '1;
        in_word = raw_word(order[n], w);
        in_last = {3{w == 133 || w == truncate_at}};
        @(posedge clk);
        while (in_ready[0] !== 1'b1 && !abort) @(posedge clk);
        @(negedge clk);
      end
      in_valid = '0;
      in_last = '0;
    end
  endtask

  // a raw word is never read back before its write has settled; the playback decoder writes it a
  // cycle later than this testbench's store, so two cycles must lie between the take and the read
  int     check_collisions = 0;
  longint written_at [512];

  initial foreach (written_at[i]) written_at[i] = -100;

  always @(posedge clk) begin
    if (raw_re[0] && cycle - written_at[raw_raddr[0]] < 2) check_collisions++;
    if (raw_we[0]) written_at[raw_waddr[0]] = cycle;
  end

  // second attempts, counted where the lanes start one
  int retries = 0;
  int retries_before;

  always @(posedge clk) if (dut.tmr[0].lane.next.attempt && !dut.tmr[0].lane.voted.attempt) retries++;

  // sink: words by index, verdict at done
  logic [129:0][71:0] image;
  int     received = 0;
  longint done_cycles [$];
  int     retry_sector = -1;
  bit     bad_only = 1'b0;

  always @(posedge clk) begin
    if (out_write != 3'b000) begin
      if (out_write != 3'b111 || out_index[0] != out_index[1] || out_index[0] != out_index[2]) begin
        failed++;
        $display("FAIL copies of a decoded word's write differ");
      end
      image[out_index[0]] <= out_word;
    end
    if (done != 3'b000) begin
      if (bad_only) check(done == 3'b111 && bad == 3'b111, "a sector of the wrong length is marked bad");
      else verdict(order[received], bad, corrected_bits);
      done_cycles.push_back(cycle);
      received <= received + 1;
    end
  end

  task automatic verdict(input int sector, input logic [2:0] flags, input logic [2:0][4:0] counts);
    int base;
    bit data_ok;
    secded_pkg::secded_result_t word;
    logic [63:0] data;
    base = sector * RECORD_BYTES;
    data_ok = 1'b1;
    for (int w = 0; w < 130; w++) begin
      word = secded_pkg::secded_decode(image[w]);
      if (word.corrected || word.uncorrectable) data_ok = 1'b0;
      data = word.data;
      for (int b = 0; b < 8; b++) begin
        if (data[b*8 +: 8] != records[base + 4 + 1068 + w * 8 + b]) data_ok = 1'b0;
      end
    end
    check(done == 3'b111, $sformatf("sector %0d done on all copies", sector));
    check(flags == {3{records[base][0]}}, $sformatf("sector %0d bad flag %b, model %0d", sector, flags, records[base]));
    check(data_ok, $sformatf("sector %0d decoded bytes equal the model", sector));
    if (!records[base][0]) begin
      check(counts[0] == 5'(records[base + 1]) && counts[1] == counts[0] && counts[2] == counts[0],
            $sformatf("sector %0d corrected %0d bits, model %0d", sector, counts[0], records[base + 1]));
    end
  endtask

  task automatic wait_for(input int count);
    while (received < count) @(posedge clk);
    @(negedge clk);
  endtask

  initial begin
    string directory;
    int handle;
    longint start_cycle, retry_cycles;
    if (!$value$plusargs("cases=%s", directory)) directory = "tests/cases/bch";
    handle = $fopen({directory, "/count.txt"}, "r");
    if (handle == 0 || $fscanf(handle, "%d", sectors) != 1 || sectors > MAX_SECTORS || sectors < 1) begin
      $display("FAIL cannot read %s/count.txt", directory);
      $display("0 passed, 1 failed");
      $finish;
    end
    $fclose(handle);
    $readmemh({directory, "/decoder.hex"}, records, 0, sectors * RECORD_BYTES - 1);

    repeat (3) @(negedge clk);
    rst = '0;
    repeat (2) @(negedge clk);

    // every sector back to back, the last 16 form a page
    for (int n = 0; n < sectors; n++) order.push_back(n);
    send_all();
    wait_for(sectors);
    check(received == sectors, "every sector decoded");
    if (sectors > 20) begin
      $display("cycles between verdicts, back to back: %0d", done_cycles[20] - done_cycles[19]);
      check(done_cycles[20] - done_cycles[19] <= 3072, "at most 3072 cycles a sector (25 MB/s of data at 75 MHz)");
    end
    // a sector that the model corrects is decoded once, so no input word was disturbed by the pass
    for (int n = 1; n < sectors; n++) begin
      if (!records[n * RECORD_BYTES][0] && done_cycles[n] - done_cycles[n - 1] > 3072) begin
        failed++;
        $display("FAIL sector %0d took %0d cycles after the one before", n, done_cycles[n] - done_cycles[n - 1]);
      end
    end

    // again with gaps and no space for a while
    gaps = 1'b1;
    order.delete();
    for (int n = 0; n < 6; n++) order.push_back((n * 7) % sectors);
    received = 0;
    fork
      send_all();
      begin
        space = '0;
        repeat (500) @(negedge clk);
        check(sector_start == 3'b000 && dut.tmr[0].lane.voted.in_words == 0, "no sector taken without space");
        space = '1;
      end
    join
    wait_for(6);
    gaps = 1'b0;

    // an upset in the key equation datapath is caught by the check pass and decoded again
    order.delete();
    order.push_back(7);
    received = 0;
    start_cycle = cycle;
    fork
      send_all();
      begin
        while (dut.engine_phase != 3'd3) @(negedge clk);
        repeat (300) @(negedge clk);
        dut.delta = dut.delta ^ 14'h0100;
      end
    join
    wait_for(1);
    retry_cycles = done_cycles[$] - start_cycle;
    $display("cycles for a sector decoded twice: %0d", retry_cycles);
    check(retry_cycles > 4000, "upset in delta leads to a second decode");

    // an upset in the chien registers during the pass
    order.delete();
    order.push_back(8);
    received = 0;
    fork
      send_all();
      begin
        while (dut.tmr[0].lane.voted.pass != 2'd2) @(negedge clk);
        repeat (300) @(negedge clk);
        dut.search[3] = dut.search[3] ^ 14'h0001;
      end
    join
    wait_for(1);

    // an upset in a packed byte reaches the encoded word and the check pass, so the sector is decoded again
    order.delete();
    order.push_back(10);
    received = 0;
    retries_before = retries;
    fork
      send_all();
      begin
        while (dut.tmr[0].lane.voted.pass != 2'd2) @(negedge clk);
        repeat (400) @(negedge clk);
        while (!(dut.pack_step && dut.pack_position == 3'd1)) @(negedge clk);
        dut.pack_bytes[0] = dut.pack_bytes[0] ^ 8'h10;
      end
    join
    wait_for(1);
    check(retries == retries_before + 1, $sformatf("a packer upset gives one second attempt, %0d", retries - retries_before));

    // an upset in the pass of a sector while the next two are taken and the next one's locator waits:
    // the work on the next sector is dropped and done again, and all three leave in order
    order.delete();
    order.push_back(13);
    order.push_back(14);
    order.push_back(21);
    received = 0;
    retries_before = retries;
    fork
      send_all();
      begin
        while (dut.tmr[0].lane.voted.pass != 2'd2) @(negedge clk);
        while (dut.tmr[0].lane.voted.engine != 2'd3) @(negedge clk);
        repeat (100) @(negedge clk);
        dut.search[5] = dut.search[5] ^ 14'h0200;
      end
    join
    wait_for(3);
    check(retries == retries_before + 1, $sformatf("one second attempt in the stream, %0d", retries - retries_before));
    check(dut.tmr[0].lane.voted.attempt == 1'b0, "second attempt flag cleared after the stream");

    // lane upsets are outvoted
    order.delete();
    order.push_back(9);
    received = 0;
    fork
      send_all();
      begin
        repeat (700) @(negedge clk);
        dut.tmr[1].lane.state_own = dut.tmr[1].lane.state_own ^ 64'h1;
        repeat (900) @(negedge clk);
        dut.tmr[2].lane.state_own = dut.tmr[2].lane.state_own ^ (64'h1 << 20);
        repeat (900) @(negedge clk);
        dut.tmr[0].lane.state_own = dut.tmr[0].lane.state_own ^ (64'h1 << 40);
      end
    join
    wait_for(1);

    // reset in the middle of a sector, with the source still offering words
    order.delete();
    order.push_back(11);
    received = 0;
    fork
      send_all();
      begin
        repeat (600) @(negedge clk);
        rst = '1;
        repeat (2) @(negedge clk);
        check(in_ready == 3'b000, "in_ready low during reset");
        abort = 1'b1;
        @(negedge clk);
        rst = '0;
      end
    join
    abort = 1'b0;
    in_valid = '0;
    in_last = '0;

    // decoding starts cleanly in the first cycle after reset
    order.delete();
    order.push_back(12);
    order.push_back(16);
    received = 0;
    send_all();
    wait_for(2);

    // a sector whose last word comes early is marked bad, and the next one decodes
    order.delete();
    order.push_back(5);
    received = 0;
    truncate_at = 99;
    bad_only = 1'b1;
    send_all();
    wait_for(1);
    truncate_at = -1;
    bad_only = 1'b0;
    order.delete();
    order.push_back(6);
    received = 0;
    send_all();
    wait_for(1);

    check(check_collisions == 0, $sformatf("raw words read back too early %0d times", check_collisions));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
