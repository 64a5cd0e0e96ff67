`timescale 1ns/1ps

module tb_counter_bank;

  logic clk = 0;
  logic [2:0] rst = '1;
  always #5 clk = ~clk;

  logic [2:0][15:0] events = '0;
  logic [2:0]       clear = '0, read_request = '0;
  logic [2:0][3:0]  read_index = '0;
  logic [2:0][31:0] read_value;

  counter_bank #(.COUNTERS(16), .WIDTH(32)) bank (
    .clk, .rst, .events, .clear, .read_request, .read_index, .read_value
  );

  int expected [16];
  int passed = 0, failed = 0;
  bit upset_seen;

  task automatic read_counter(input int index, output logic [31:0] value);
    @(negedge clk);
    read_request = '1;
    read_index = {3{4'(index)}};
    #1;
    value = read_value[0];
    @(negedge clk);
    read_request = '0;
  endtask

  initial begin
    logic [31:0] value;
    repeat (3) @(negedge clk);
    rst = '0;
    repeat (40) @(negedge clk);

    // random events within the rate limit, counter 3 every fourth cycle, with bus reads between
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(negedge clk);
      events = '0;
      for (int index = 0; index < 16; index++) begin
        if ((index == 3 && cycle % 4 == 0) || $urandom_range(31) == 0) begin
          events[0][index] = 1'b1;
          expected[index]++;
        end
      end
      events[1] = events[0];
      events[2] = events[0];
      read_request = ($urandom_range(15) == 0) ? '1 : '0;
      read_index = {3{4'($urandom_range(15))}};
      if (cycle == 1500) bank.store[2].cells[5] = ~bank.store[2].cells[5];
      // an upset in one lane's own pending count reaches only that lane's stored copy
      if (cycle == 2000) bank.tmr[1].lane.pending[7] = bank.tmr[1].lane.pending[7] ^ 3'b010;
    end
    @(negedge clk);
    events = '0;
    read_request = '0;
    repeat (100) @(negedge clk);

    for (int index = 0; index < 16; index++) begin
      read_counter(index, value);
      if (value == 32'(expected[index])) passed++;
      else begin
        failed++;
        $display("FAIL: counter %0d is %0d, expected %0d", index, value, expected[index]);
      end
    end

    // an extra pending count in one lane must never show in a read, while that lane's copy is wrong and after
    @(negedge clk);
    bank.tmr[1].lane.pending[3] = 3'd1;
    upset_seen = 0;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge clk);
      read_request = (cycle % 2 == 0) ? '1 : '0;
      read_index = {3{4'd3}};
      #1;
      if (read_request[0] && read_value[0] != 32'(expected[3])) begin
        upset_seen = 1;
        $display("FAIL: counter 3 read %0d during a lane upset, expected %0d", read_value[0], expected[3]);
        break;
      end
    end
    @(negedge clk);
    read_request = '0;
    if (upset_seen) failed++;
    else passed++;

    // clear
    @(negedge clk);
    clear = '1;
    @(negedge clk);
    clear = '0;
    repeat (40) @(negedge clk);
    read_counter(3, value);
    if (value == 0) passed++;
    else begin
      failed++;
      $display("FAIL: counter 3 not cleared");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "counter bank failed");
    $finish;
  end

endmodule
