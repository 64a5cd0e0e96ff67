`timescale 1ns / 1ps

module tb_playback_decoder;

  localparam int MAX_SECTORS = 64;
  localparam int RECORD_BYTES = 4 + 1068 + 1040;
  localparam int SLOTS = 45;
  localparam int SLOW = 6;

  logic             clk = 1'b0;
  logic [2:0]       rst = 3'b111;
  logic [2:0]       in_valid = '0, in_last = '0, out_ready = '0;
  logic [71:0]      in_word = '0;
  logic [2:0]       in_ready, out_valid, out_last, out_bad;
  logic [71:0]      out_word;
  logic [2:0][7:0]  free_slots;
  logic [2:0]       rb_sel = '0, rb_write = '0;
  logic [2:0][7:0]  rb_addr = '0;
  logic [2:0][31:0] rb_wdata = '0;
  logic [2:0][31:0] rb_rdata;

  playback_decoder dut (.*);

  always #5 clk = ~clk;

  logic [7:0] records [MAX_SECTORS * RECORD_BYTES];
  int sectors;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  function automatic logic [71:0] raw_word(input int sector, input int index);
    logic [63:0] data;
    for (int b = 0; b < 8; b++) begin
      int position;
      position = index * 8 + b;
      data[b*8 +: 8] = (position < 1068) ? records[sector * RECORD_BYTES + 4 + position] : 8'h00;
    end
    return secded_pkg::secded_encode(data);
  endfunction

  task automatic send(input int sector);
    for (int w = 0; w < 134; w++) begin
      in_valid = '1;
      in_word = raw_word(sector, w);
      in_last = {3{w == 133}};
      @(posedge clk);
      while (in_ready[0] !== 1'b1) @(posedge clk);
      @(negedge clk);
    end
    in_valid = '0;
    in_last = '0;
  endtask

  // output checker against the queue of expected sectors
  int expected [$];
  int words = 0;
  int sectors_out = 0;
  bit stall = 1'b0;
  bit slow = 1'b0;

  always @(negedge clk) out_ready <= (stall || (($urandom % 4) == 0) != slow) ? 3'b000 : 3'b111;

  // output reads that meet a raw read of the decoder and must be issued again
  int collisions = 0;

  always @(posedge clk) if (dut.tmr[0].lane.issue && dut.raw_re[0]) collisions++;

  int sector, base;
  secded_pkg::secded_result_t word;
  bit ok;
  logic [63:0] data;

  always @(posedge clk) begin
    if (out_valid[0] && out_ready[0]) begin
      sector = expected[0];
      base = sector * RECORD_BYTES;
      word = secded_pkg::secded_decode(out_word);
      ok = !word.corrected && !word.uncorrectable;
      data = word.data;
      for (int b = 0; b < 8; b++) if (data[b*8 +: 8] != records[base + 4 + 1068 + words * 8 + b]) ok = 1'b0;
      if (!ok) begin
        failed++;
        $display("FAIL sector %0d word %0d differs from the model", sector, words);
      end
      if (out_valid != 3'b111 || out_last != {3{words == 129}}) begin
        failed++;
        $display("FAIL sector %0d word %0d valid or last wrong", sector, words);
      end
      if (words == 0) begin
        if (out_bad == {3{records[base][0]}}) passed++;
        else begin
          failed++;
          $display("FAIL sector %0d out_bad %b, model %0d", sector, out_bad, records[base]);
        end
      end else if (out_bad != 3'b000) begin
        failed++;
        $display("FAIL out_bad after the first word");
      end
      if (words == 129) begin
        words = 0;
        sectors_out++;
        void'(expected.pop_front());
      end else words++;
    end
  end

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    @(negedge clk);
    rb_sel = '1;
    rb_write = '0;
    rb_addr = {3{address}};
    @(negedge clk);
    rb_sel = '0;
    value = rb_rdata[0];
    if (rb_rdata[1] != value || rb_rdata[2] != value) begin
      failed++;
      $display("FAIL register copies differ");
    end
  endtask

  initial begin
    string directory;
    int handle;
    int bad_total, corrected_total;
    logic [31:0] value;
    if (!$value$plusargs("cases=%s", directory)) directory = "tests/cases/bch";
    handle = $fopen({directory, "/count.txt"}, "r");
    if (handle == 0 || $fscanf(handle, "%d", sectors) != 1 || sectors > MAX_SECTORS || sectors < 17) begin
      $display("FAIL cannot read %s/count.txt", directory);
      $display("0 passed, 1 failed");
      $finish;
    end
    $fclose(handle);
    $readmemh({directory, "/decoder.hex"}, records, 0, sectors * RECORD_BYTES - 1);

    repeat (3) @(negedge clk);
    rst = '0;
    repeat (2) @(negedge clk);
    check(free_slots == {3{8'(SLOTS)}}, "all slots free after reset");

    // a whole page while the output drains at random
    bad_total = 0;
    corrected_total = 0;
    for (int n = sectors - 16; n < sectors; n++) begin
      expected.push_back(n);
      send(n);
      if (records[n * RECORD_BYTES][0]) bad_total++;
      else corrected_total += records[n * RECORD_BYTES + 1];
    end
    while (sectors_out < 16) @(negedge clk);

    // a slow output, so that output reads meet the raw reads of the passes
    slow = 1'b1;
    for (int n = 0; n < SLOW; n++) begin
      expected.push_back(n);
      send(n);
      if (records[n * RECORD_BYTES][0]) bad_total++;
      else corrected_total += records[n * RECORD_BYTES + 1];
    end
    while (sectors_out < 16 + SLOW) @(negedge clk);
    slow = 1'b0;
    check(collisions > 0, $sformatf("output reads met raw reads %0d times", collisions));
    check(free_slots == {3{8'(SLOTS)}}, "all slots free after the page left");

    // every other case, output held until the buffer is full
    stall = 1'b1;
    for (int n = 0; n < sectors - 16; n++) begin
      expected.push_back(n);
      send(n);
      if (records[n * RECORD_BYTES][0]) bad_total++;
      else corrected_total += records[n * RECORD_BYTES + 1];
    end
    for (int n = 0; n < SLOTS - (sectors - 16); n++) begin
      expected.push_back(n % 4);
      send(n % 4);
      if (records[(n % 4) * RECORD_BYTES][0]) bad_total++;
      else corrected_total += records[(n % 4) * RECORD_BYTES + 1];
    end
    check(free_slots == {3{8'd0}}, $sformatf("no slot free with every slot held, free_slots %0d", free_slots[0]));
    in_valid = '1;
    in_word = raw_word(0, 0);
    repeat (20) @(negedge clk);
    check(in_ready == 3'b000, "first word of one more sector refused");
    in_valid = '0;
    // the last sector may wait for the one before it in the decoder
    repeat (6000) @(negedge clk);
    read_register(8'h03, value);
    check(value[7:0] == 8'd0 && value[13:8] == 6'(SLOTS), $sformatf("occupancy register %h", value));
    stall = 1'b0;
    while (sectors_out < 16 + SLOW + SLOTS) @(negedge clk);
    check(free_slots == {3{8'(SLOTS)}}, "all slots free at the end");

    read_register(8'h00, value);
    check(value == 32'(16 + SLOW + SLOTS), $sformatf("decoded sectors %0d", value));
    read_register(8'h01, value);
    check(value == 32'(corrected_total), $sformatf("corrected bits %0d, expected %0d", value, corrected_total));
    read_register(8'h02, value);
    check(value == 32'(bad_total), $sformatf("uncorrectable sectors %0d, expected %0d", value, bad_total));
    read_register(8'h05, value);
    check(value == 32'd0, "read-ahead scrub saw no double error");
    for (int address = 6; address < 10; address++) begin
      read_register(8'(address), value);
      check(value == 32'd0, $sformatf("unused address %0d reads zero", address));
    end

    // a write to a counter clears the bank within its clearing pass of eight cycles
    @(negedge clk);
    rb_sel = '1;
    rb_write = '1;
    rb_addr = {3{8'h02}};
    rb_wdata = '0;
    @(negedge clk);
    rb_sel = '0;
    repeat (8) @(negedge clk);
    read_register(8'h02, value);
    check(value == 32'd0, "uncorrectable counter cleared by a write");
    read_register(8'h00, value);
    check(value == 32'd0, "decoded counter cleared by the same write");

    // counting goes on after the clear
    expected.push_back(1);
    send(1);
    while (sectors_out < 17 + SLOW + SLOTS) @(negedge clk);
    repeat (40) @(negedge clk);
    read_register(8'h00, value);
    check(value == 32'd1, $sformatf("decoded sectors after the clear %0d", value));
    read_register(8'h01, value);
    corrected_total = records[RECORD_BYTES][0] ? 0 : int'(records[RECORD_BYTES + 1]);
    check(value == 32'(corrected_total),
          $sformatf("corrected bits after the clear %0d, expected %0d", value, corrected_total));

    // the counters are 24 bits wide and wrap, and bits 31 to 24 read zero
    @(negedge clk);
    dut.counters.store[0].cells[0] = 24'hffffff;
    dut.counters.store[1].cells[0] = 24'hffffff;
    dut.counters.store[2].cells[0] = 24'hffffff;
    read_register(8'h00, value);
    check(value == 32'h00ffffff, $sformatf("decoded sectors set to the top of 24 bits, %h", value));
    expected.push_back(2);
    send(2);
    while (sectors_out < 18 + SLOW + SLOTS) @(negedge clk);
    repeat (40) @(negedge clk);
    read_register(8'h00, value);
    check(value == 32'd0, $sformatf("decoded sectors wrap at 2^24, %h", value));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
