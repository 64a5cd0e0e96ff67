`timescale 1ns/1ps

`ifdef ONFI_DIE_MODEL
`define DIE_MODEL onfi_die
`else
`define DIE_MODEL flash_dev_die
`endif

// one-way delay of every trace with its pads, so the read capture sees twice this
`ifndef BOARD_DELAY
`define BOARD_DELAY 1.5
`endif

module tb_flash_channel;

  import ssr_pkg::*;
  import flash_pkg::*;

`include "bch_constants.svh"

  localparam int CHANNEL = 3;

  // register offsets of the channel window
  localparam logic [7:0] REG_PAGES_PROGRAMMED = 8'h00;
  localparam logic [7:0] REG_PROGRAM_FAILURES = 8'h01;
  localparam logic [7:0] REG_ERASE_FAILURES = 8'h02;
  localparam logic [7:0] REG_SECTORS_RESENT = 8'h03;
  localparam logic [7:0] REG_STATUS_POLLS = 8'h04;
  localparam logic [7:0] REG_TIMEOUTS = 8'h05;
  localparam logic [7:0] REG_BUS_BUSY = 8'h06;
  localparam logic [7:0] REG_SCRUB_CORRECTED = 8'h07;
  localparam logic [7:0] REG_SCRUB_UNCORRECTABLE = 8'h08;
  localparam real BOARD_DELAY = `BOARD_DELAY;

  logic clk = 0, clk_flash = 0;
  always #6.667 clk = ~clk;
  always #4.1667 clk_flash = ~clk_flash;

  logic [2:0] rst = '1, rst_flash = '1;

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s at %0t", what, $time);
    end
  endtask

  // device under test
  logic [2:0]       pb_valid = '0, pb_last = '0;
  logic [2:0]       pb_ready, pb_free;
  logic [71:0]      pb_word = '0;
  logic [2:0][3:0]  pb_slot = '0;
  logic [2:0]       op_valid = '0, op_ready;
  flash_op_t [2:0]  op = '0;
  logic [2:0]       done_valid;
  flash_done_t [2:0] done;
  logic [2:0]       rd_valid, rd_ready = '1, rd_last;
  logic [71:0]      rd_word;
  logic [2:0][1:0]  rd_tag;
  logic [7:0]       dq_o, dq_i;
  logic             dq_oe, cle, ale, wp_n;
  logic [1:0]       we_n, re_n, ce_n;
  logic [2:0]       rb_sel = '0, rb_write = '0;
  logic [2:0][7:0]  rb_addr = '0;
  logic [2:0][31:0] rb_wdata = '0, rb_rdata;

  flash_channel #(.CHANNEL(CHANNEL), .BLOCKS_PER_DIE(1024)) dut (.*);

  // I/O registers as placed in the top: one output register on every pin, ODDRX1F on the strobes,
  // one input register on DQ
  logic [7:0] pin_dq_o;
  logic       pin_dq_oe = 0, pin_cle = 0, pin_ale = 0;
  logic [1:0] pin_ce_n = '1, we_q = '1, re_q = '1;
  logic       pin_we_n = 1, pin_re_n = 1;
  wire  [7:0] pin_dq;

  always @(posedge clk_flash) begin
    pin_dq_o <= dq_o;
    pin_dq_oe <= dq_oe;
    pin_cle <= cle;
    pin_ale <= ale;
    pin_ce_n <= ce_n;
    we_q <= we_n;
    re_q <= re_n;
    pin_we_n <= we_n[0];
    pin_re_n <= re_n[0];
    dq_i <= pin_dq;
  end

  always @(negedge clk_flash) begin
    pin_we_n <= we_q[1];
    pin_re_n <= re_q[1];
  end

  // board, the same delay on every trace
  logic [7:0] die_dq_in = 8'h00;
  logic       die_cle = 0, die_ale = 0, die_we_n = 1, die_re_n = 1;
  logic [1:0] die_ce_n = 2'b11;
  logic [1:0][7:0] die_dq_out;
  logic [1:0] die_dq_oe;
  logic [7:0] dies_dq;

  logic [7:0] pin_bus, pin_dq_in = 8'h00;
  assign pin_bus = pin_dq_oe ? pin_dq_o : dies_dq;
  assign dies_dq = die_dq_oe[0] ? die_dq_out[0] : die_dq_oe[1] ? die_dq_out[1] : 8'hzz;

  // transport delays, so that no edge is swallowed however long the trace
  always @(pin_cle) die_cle <= #(BOARD_DELAY) pin_cle;
  always @(pin_ale) die_ale <= #(BOARD_DELAY) pin_ale;
  always @(pin_we_n) die_we_n <= #(BOARD_DELAY) pin_we_n;
  always @(pin_re_n) die_re_n <= #(BOARD_DELAY) pin_re_n;
  always @(pin_ce_n) die_ce_n <= #(BOARD_DELAY) pin_ce_n;
  always @(pin_bus) die_dq_in <= #(BOARD_DELAY) pin_bus;
  always @(pin_bus) pin_dq_in <= #(BOARD_DELAY) pin_bus;
  assign pin_dq = pin_dq_oe ? pin_dq_o : pin_dq_in;

  int contention = 0;
  always @(posedge clk_flash) if ((pin_dq_oe && die_dq_oe != 0) || die_dq_oe == 2'b11) contention++;

  `DIE_MODEL #(.DIE(2 * CHANNEL)) die0 (
    .ce_n(die_ce_n[0]), .cle(die_cle), .ale(die_ale), .we_n(die_we_n), .re_n(die_re_n), .wp_n,
    .dq_in(die_dq_in), .dq_out(die_dq_out[0]), .dq_oe(die_dq_oe[0])
  );

  `DIE_MODEL #(.DIE(2 * CHANNEL + 1)) die1 (
    .ce_n(die_ce_n[1]), .cle(die_cle), .ale(die_ale), .we_n(die_we_n), .re_n(die_re_n), .wp_n,
    .dq_in(die_dq_in), .dq_out(die_dq_out[1]), .dq_oe(die_dq_oe[1])
  );

  // copies of every triplicated output must agree
  int copy_mismatch = 0;
  always @(posedge clk) begin
    if (!(done_valid[0] == done_valid[1] && done_valid[1] == done_valid[2] &&
          rd_valid[0] == rd_valid[1] && rd_valid[1] == rd_valid[2] &&
          op_ready[0] == op_ready[1] && op_ready[1] == op_ready[2] &&
          pb_free[0] == pb_free[1] && pb_free[1] == pb_free[2])) copy_mismatch++;
  end

  // results
  flash_done_t done_queue[$];
  always @(posedge clk) if (done_valid[0]) done_queue.push_back(done[0]);

  // read bursts, with stalls on rd_ready
  typedef struct {
    logic [1:0] tag;
    logic [71:0] words[$];
  } burst_t;

  burst_t burst_queue[$];
  logic [71:0] burst_words[$];
  int word_errors = 0;
  bit stall_reads = 0;
  int unsigned stall_lfsr = 32'h1234_5678;

  realtime burst_first = 0, burst_span = 0;
  logic [2:0][1:0] last_tags;

  always @(posedge clk) begin
    if (rd_valid[0] && rd_ready[0]) begin
      burst_t b;
      secded_pkg::secded_result_t r;
      if (burst_words.size() == 0) burst_first = $realtime;
      if (rd_last[0]) burst_span = $realtime - burst_first;
      if (rd_last[0]) last_tags = rd_tag;
      r = secded_pkg::secded_decode(rd_word);
      if (r.corrected || r.uncorrectable) word_errors++;
      burst_words.push_back(rd_word);
      if (rd_last[0]) begin
        b.tag = rd_tag[0];
        b.words = burst_words;
        burst_queue.push_back(b);
        burst_words.delete();
      end
    end
    stall_lfsr = stall_lfsr ^ (stall_lfsr << 13);
    stall_lfsr = stall_lfsr ^ (stall_lfsr >> 17);
    stall_lfsr = stall_lfsr ^ (stall_lfsr << 5);
    rd_ready <= (stall_reads && stall_lfsr[2:0] == 3'd0) ? 3'b000 : 3'b111;
  end

  // stimulus tasks
  task automatic send_op(input flash_op_t o);
    @(negedge clk);
    op = {3{o}};
    op_valid = '1;
    do @(posedge clk); while (!op_ready[0]);
    @(negedge clk);
    op_valid = '0;
  endtask

  function automatic flash_op_t make_op(input flash_opcode_t code, input int ce, input int block, input int page,
                                        input int sector = 0, input int tag = 2);
    flash_op_t o;
    o = '0;
    o.code = code;
    o.ce = 1'(ce);
    o.block = 12'(block);
    o.page = 7'(page);
    o.sector = 4'(sector);
    o.tag = 2'(tag);
    o.next_die = 8'hFF;
    o.slot_valid = 16'hFFFF;
    return o;
  endfunction

  task automatic wait_done(output flash_done_t d, input int timeout_us = 20000);
    int waited = 0;
    while (done_queue.size() == 0 && waited < timeout_us * 75) begin
      @(posedge clk);
      waited++;
    end
    if (done_queue.size() == 0) begin
      d = '0;
      check(0, "result did not arrive");
    end else d = done_queue.pop_front();
  endtask

  task automatic expect_done(input flash_opcode_t code, input int ce, input int block, input int page,
                             input flash_status_t status, input string what);
    flash_done_t d;
    wait_done(d);
    check(d.code == code && d.ce == 1'(ce) && d.block == 12'(block) && d.page == 7'(page) && d.status == status,
          $sformatf("%s: result code %0d ce %0d block %0d page %0d status %0d", what, d.code, d.ce, d.block,
                    d.page, d.status));
  endtask

  task automatic wait_burst(output burst_t b, input int timeout_us = 5000);
    int waited = 0;
    while (burst_queue.size() == 0 && waited < timeout_us * 75) begin
      @(posedge clk);
      waited++;
    end
    if (burst_queue.size() == 0) begin
      b.tag = '0;
      b.words.delete();
      check(0, "read burst did not arrive");
    end else b = burst_queue.pop_front();
  endtask

  function automatic byte unsigned burst_byte(input burst_t b, input int index);
    return b.words[index / 8][8 * (index % 8) +: 8];
  endfunction

  // expected page images
  typedef byte unsigned page_image_t[18432];

  byte unsigned sector_data[16][1040];

  function automatic logic [223:0] parity_of(input int slot);
    logic [223:0] register;
    logic feedback;
    register = '0;
    for (int i = 0; i < 1040; i++)
      for (int b = 7; b >= 0; b--) begin
        feedback = register[223] ^ sector_data[slot][i][b];
        register = {register[222:0], 1'b0};
        if (feedback) register = register ^ BCH_GENERATOR;
      end
    return register;
  endfunction

  task automatic make_sectors(input int seed);
    int unsigned value = 32'h9E37_79B9 * (seed + 1);
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < 1024; i++) begin
        value = value * 1664525 + 1013904223;
        sector_data[k][i] = value[31:24];
      end
      for (int i = 1024; i < 1040; i++) sector_data[k][i] = 8'h00;
      sector_data[k][1024] = 8'(k % 6);
      sector_data[k][1025] = 8'(k & 1);
      sector_data[k][1026] = 8'h00;
      sector_data[k][1027] = 8'h04;
      sector_data[k][1028] = 8'(seed);
      sector_data[k][1029] = 8'(k);
      sector_data[k][1030] = 8'h5A;
      sector_data[k][1031] = 8'hC3;
      sector_data[k][1032] = 8'(8'h40 + k);
      sector_data[k][1033] = 8'(seed * 3 + k);
      sector_data[k][1034] = 8'h12;
      sector_data[k][1035] = 8'h34;
    end
  endtask

  task automatic fill_page_buffer(input logic [15:0] slots);
    for (int k = 0; k < 16; k++) begin
      if (!slots[k]) continue;
      for (int w = 0; w < 130; w++) begin
        logic [63:0] data;
        for (int i = 0; i < 8; i++) data[8 * i +: 8] = sector_data[k][8 * w + i];
        @(negedge clk);
        pb_valid = '1;
        pb_word = secded_pkg::secded_encode(data);
        pb_slot = {3{4'(k)}};
        pb_last = (w == 129) ? '1 : '0;
        do @(posedge clk); while (!pb_ready[0]);
      end
      @(negedge clk);
      pb_valid = '0;
      pb_last = '0;
    end
  endtask

  function automatic logic [63:0] map_word(input flash_op_t o, input int ce, input int w);
    if (w == 0) return {o.page_sequence, 8'($countones(o.slot_valid)), 8'd1, 16'h5352};
    if (w == 1) return {24'd0, 1'b0, o.page, 4'd0, o.block, o.next_die, 8'(2 * CHANNEL + ce)};
    if (!o.slot_valid[w - 2]) return 64'd0;
    return {sector_data[w - 2][1030], sector_data[w - 2][1029], sector_data[w - 2][1028],
            sector_data[w - 2][1035], sector_data[w - 2][1034], sector_data[w - 2][1033],
            sector_data[w - 2][1032], 3'd0, sector_data[w - 2][1025][0], 1'b1, sector_data[w - 2][1024][2:0]};
  endfunction

  function automatic void expected_page(input flash_op_t o, input int ce, output page_image_t image);
    foreach (image[i]) image[i] = 8'hFF;
    for (int k = 0; k < 16; k++) begin
      logic [223:0] parity;
      if (!o.slot_valid[k]) continue;
      parity = parity_of(k);
      for (int i = 0; i < 1040; i++) image[1068 * k + i] = sector_data[k][i];
      for (int i = 0; i < 28; i++) image[1068 * k + 1040 + i] = parity[223 - 8 * i -: 8];
    end
    for (int copy = 0; copy < 2; copy++)
      for (int w = 0; w < 18; w++) begin
        logic [71:0] word;
        word = secded_pkg::secded_encode(map_word(o, ce, w));
        for (int i = 0; i < 9; i++) image[17088 + 162 * copy + 9 * w + i] = word[8 * i +: 8];
      end
  endfunction

  task automatic compare_die_page(input int ce, input flash_op_t o, input string what, input int flip_column = 0,
                                  input byte unsigned flip_mask = 8'h00);
    page_image_t image;
    int row, mismatches, first;
    expected_page(o, ce, image);
    image[flip_column] = image[flip_column] ^ flip_mask;
    row = (int'(o.block) << 7) | int'(o.page);
    mismatches = 0;
    first = -1;
    for (int i = 0; i < 18432; i++) begin
      byte unsigned actual;
      actual = ce == 0 ? die0.peek(row, i) : die1.peek(row, i);
      if (actual != image[i]) begin
        if (first < 0) first = i;
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d bytes differ in the die, first at column %0d", what, mismatches,
                                     first));
  endtask

  task automatic program_page(input int ce, input int block, input int page, input int seed,
                              input logic [15:0] slots, output flash_op_t o);
    make_sectors(seed);
    wait (pb_free[0]);
    fill_page_buffer(slots);
    o = make_op(OP_PROGRAM, ce, block, page, 0, 2);
    o.page_sequence = 32'(1000 + seed);
    o.next_die = 8'(2 * CHANNEL + (1 - ce));
    o.slot_valid = slots;
    send_op(o);
  endtask

  // register bus
  // a counter shows an event once the bank's pointer has visited it, at most 16 cycles later
  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    repeat (16) @(posedge clk);
    @(negedge clk);
    rb_sel = '1;
    rb_write = '0;
    rb_addr = {3{address}};
    @(negedge clk);
    rb_sel = '0;
    value = rb_rdata[0];
    check(rb_rdata[0] == rb_rdata[1] && rb_rdata[1] == rb_rdata[2], "register copies agree");
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    @(negedge clk);
    rb_sel = '1;
    rb_write = '1;
    rb_addr = {3{address}};
    rb_wdata = {3{value}};
    @(negedge clk);
    rb_sel = '0;
    rb_write = '0;
  endtask

  // tests
  flash_op_t programs[$];
  int        program_dies[$];

  task automatic read_sector_check(input int ce, input flash_op_t o, input int sector, input int tag,
                                   input int seed);
    burst_t b;
    page_image_t image;
    int mismatches;
    make_sectors(seed);
    expected_page(o, ce, image);
    send_op(make_op(OP_READ_SECTOR, ce, o.block, o.page, sector, tag));
    wait_burst(b);
    check(b.tag == 2'(tag) && b.words.size() == 134,
          $sformatf("sector read: tag %0d, %0d words", b.tag, b.words.size()));
    mismatches = 0;
    if (b.words.size() == 134) begin
      for (int i = 0; i < 1068; i++) if (burst_byte(b, i) != image[1068 * sector + i]) mismatches++;
      for (int i = 1068; i < 1072; i++) if (burst_byte(b, i) != 8'h00) mismatches++;
    end
    check(mismatches == 0, $sformatf("sector %0d of die %0d block %0d page %0d read back, %0d bytes differ",
                                     sector, ce, o.block, o.page, mismatches));
    if (!stall_reads) check(burst_span < 28_000.0, $sformatf("sector data streamed in %0.1f us", burst_span / 1000.0));
    expect_done(OP_READ_SECTOR, ce, o.block, o.page, STATUS_OK, "sector read result");
  endtask

  task automatic read_map_check(input int ce, input flash_op_t o, input int seed);
    burst_t b;
    page_image_t image;
    int mismatches;
    make_sectors(seed);
    expected_page(o, ce, image);
    send_op(make_op(OP_READ_MAP, ce, o.block, o.page, 0, 2));
    wait_burst(b);
    check(b.tag == 2'd2 && b.words.size() == 41, $sformatf("map read: tag %0d, %0d words", b.tag, b.words.size()));
    mismatches = 0;
    if (b.words.size() == 41) for (int i = 0; i < 324; i++) if (burst_byte(b, i) != image[17088 + i]) mismatches++;
    check(mismatches == 0, $sformatf("page map read back, %0d bytes differ", mismatches));
    expect_done(OP_READ_MAP, ce, o.block, o.page, STATUS_OK, "map read result");
  endtask

  flash_op_t o0, o1, o2, o3;
  store_entry_t upset_entry;
  int        scrub_wait;
  realtime   load_start;
  flash_done_t d;
  burst_t b;
  logic [31:0] value;

  initial begin
    die0.t_prog = 600_000.0;
    die1.t_prog = 600_000.0;
    die0.t_bers = 300_000.0;
    die1.t_bers = 300_000.0;

    // reset: no port takes a transfer
    repeat (5) @(posedge clk);
    check(op_ready == '0 && pb_ready == '0 && pb_free == '0 && done_valid == '0 && rd_valid == '0,
          "ports closed in reset");
    check(ce_n == 2'b11 && we_n == 2'b11 && re_n == 2'b11 && !dq_oe && !wp_n, "pins idle in reset");
    rst_flash = '0;
    repeat (3) @(posedge clk);
    check(op_ready == '0 && pb_free == '0, "ports closed while the core side is in reset");
    rst = '0;

    // an operation offered in the first cycle after reset is taken
    op = {3{make_op(OP_READ_ID, 1, 0, 0, 0, 2)}};
    op_valid = '1;
    @(posedge clk);
    while (!op_ready[0]) @(posedge clk);
    @(negedge clk);
    op_valid = '0;
    check(pb_free == '1 && wp_n, "page buffer free and writes enabled after reset");
    wait_burst(b);
    value = 0;
    for (int i = 0; i < 8; i++) if (burst_byte(b, i) != die1.id_bytes[i % 5]) value++;
    check(b.tag == 2'd2 && b.words.size() == 1 && value == 0, "read ID returns the die's identifier");
    expect_done(OP_READ_ID, 1, 0, 0, STATUS_OK, "read ID result");

    // erase
    send_op(make_op(OP_ERASE, 0, 4, 0));
    expect_done(OP_ERASE, 0, 4, 0, STATUS_OK, "erase result");

    // full page program, then read back
    program_page(0, 4, 0, 1, 16'hFFFF, o0);
    load_start = $realtime;
    check(pb_free == '0, "page buffer held by the program");
    wait (pb_free[0] || done_queue.size() != 0);
    check(done_queue.size() == 0, "page buffer freed before the program result");
    $display("page load took %0.1f us", ($realtime - load_start) / 1000.0);
    check($realtime - load_start < 372_000.0, "page loaded in less than 372 us");
    expect_done(OP_PROGRAM, 0, 4, 0, STATUS_OK, "program result");
    compare_die_page(0, o0, "full page in the die");
    read_sector_check(0, o0, 0, 0, 1);
    stall_reads = 1;
    read_sector_check(0, o0, 7, 1, 1);
    stall_reads = 0;
    read_sector_check(0, o0, 15, 0, 1);
    read_map_check(0, o0, 1);
    check(die0.cnt_reads == 1, $sformatf("page read once for four reads of one page (%0d)", die0.cnt_reads));

    // cache programs on two dies, each page loaded as soon as the buffer frees
    send_op(make_op(OP_ERASE, 1, 4, 0));
    expect_done(OP_ERASE, 1, 4, 0, STATUS_OK, "erase die 1");
    program_page(0, 4, 1, 2, 16'hFFFF, o0);
    program_page(1, 4, 0, 3, 16'hFFFF, o1);
    program_page(0, 4, 2, 4, 16'hFFFF, o2);
    program_page(1, 4, 1, 5, 16'hFFFF, o3);
    for (int i = 0; i < 4; i++) begin
      wait_done(d);
      check(d.code == OP_PROGRAM && d.status == STATUS_OK, $sformatf("cache program result %0d status %0d", i,
                                                                      d.status));
    end
    make_sectors(2);
    compare_die_page(0, o0, "cache program die 0 page 1");
    make_sectors(3);
    compare_die_page(1, o1, "cache program die 1 page 0");
    make_sectors(4);
    compare_die_page(0, o2, "cache program die 0 page 2");
    make_sectors(5);
    compare_die_page(1, o3, "cache program die 1 page 1");
    check(die0.cnt_cache_programs == 3 && die1.cnt_cache_programs == 2, "pages confirmed with 15h");
    read_sector_check(1, o3, 3, 1, 5);

    // program failure in a chain of cached pages on one die
    die0.inject_program_fail((4 << 7) | 3);
    program_page(0, 4, 3, 6, 16'hFFFF, o0);
    program_page(0, 4, 4, 7, 16'hFFFF, o1);
    expect_done(OP_PROGRAM, 0, 4, 3, STATUS_FAIL, "failed page reported");
    expect_done(OP_PROGRAM, 0, 4, 4, STATUS_OK, "next page of the chain reported good");
    reg_read(REG_PROGRAM_FAILURES, value);
    check(value == 1, $sformatf("program failures counted (%0d)", value));

    // partial page
    program_page(1, 4, 2, 8, 16'hA5F6, o0);
    expect_done(OP_PROGRAM, 1, 4, 2, STATUS_OK, "partial page result");
    make_sectors(8);
    compare_die_page(1, o0, "partial page in the die");
    read_map_check(1, o0, 8);

    // bad-block marker
    die1.set_bad_block(9);
    send_op(make_op(OP_READ_MARKER, 1, 9, 0));
    wait_burst(b);
    check(b.words.size() == 1 && b.words[0][63:0] == 64'h0, "marker of a factory bad block");
    expect_done(OP_READ_MARKER, 1, 9, 0, STATUS_OK, "marker result");
    send_op(make_op(OP_READ_MARKER, 1, 10, 0));
    wait_burst(b);
    check(b.words.size() == 1 && b.words[0][63:0] == 64'hFF, "marker of a good block");
    expect_done(OP_READ_MARKER, 1, 10, 0, STATUS_OK, "marker result");

    // address outside the die and an unknown code fail without a bus access
    send_op(make_op(OP_PROGRAM, 0, 1024, 0));
    expect_done(OP_PROGRAM, 0, 1024, 0, STATUS_FAIL, "program outside the die");
    check(pb_free == '1, "page buffer released after a refused program");
    send_op(make_op(OP_NONE, 1, 0, 0));
    expect_done(OP_NONE, 1, 0, 0, STATUS_FAIL, "unknown operation");

    // erase failure
    die1.inject_erase_fail(5);
    send_op(make_op(OP_ERASE, 1, 5, 0));
    expect_done(OP_ERASE, 1, 5, 0, STATUS_FAIL, "erase failure reported");
    reg_read(REG_ERASE_FAILURES, value);
    check(value == 1, "erase failures counted");

    // an upset in one copy of the operation store or of the poll counts is outvoted, and so is an upset in the
    // state of lane 0, which forms the micro-operations of all three FIFO copies
    send_op(make_op(OP_ERASE, 0, 6, 0));
    @(negedge clk);
    upset_entry = dut.store[1].cells[{1'b0, dut.tmr[0].lane.voted.die[0].head}];
    upset_entry.operation.block = upset_entry.operation.block ^ 12'h003;
    dut.store[1].cells[{1'b0, dut.tmr[0].lane.voted.die[0].head}] = upset_entry;
    wait (dut.tmr[0].lane.voted.die[0].state == SLOT_ARRAY);
    @(negedge clk);
    dut.polls[2].cells[0] = 10'h3FF;
    expect_done(OP_ERASE, 0, 6, 0, STATUS_OK, "erase with one store copy and one poll copy disturbed");
    make_sectors(12);
    fill_page_buffer(16'hFFFF);
    o0 = make_op(OP_PROGRAM, 0, 6, 0, 0, 2);
    o0.page_sequence = 32'd1012;
    o0.next_die = 8'(2 * CHANNEL + 1);
    send_op(o0);
    @(negedge clk);
    upset_entry = dut.store[1].cells[{1'b0, dut.tmr[0].lane.voted.die[0].head}];
    upset_entry.map.page_sequence = upset_entry.map.page_sequence ^ 32'h0001_0000;
    upset_entry.operation.page = upset_entry.operation.page ^ 7'h01;
    dut.store[1].cells[{1'b0, dut.tmr[0].lane.voted.die[0].head}] = upset_entry;
    wait (dut.tmr[0].lane.voted.slot == 5'd3 && dut.tmr[0].lane.voted.step == flash_pkg::STEP_SECTOR_BYTES &&
          dut.tmr[0].lane.voted.count == 11'd200);
    @(negedge clk);
    dut.tmr[0].lane.state_own.count[4] = ~dut.tmr[0].lane.state_own.count[4];
    wait (dut.tmr[0].lane.voted.map_phase && dut.tmr[0].lane.voted.slot == 5'd5);
    @(negedge clk);
    dut.tmr[0].lane.state_own.position[1] = ~dut.tmr[0].lane.state_own.position[1];
    // an upset in the single check register while map word 5 of copy A is built leaves one wrong check bit
    wait (dut.tmr[0].lane.voted.map_phase && dut.tmr[0].lane.voted.slot == 5'd5 &&
          dut.tmr[0].lane.voted.count == 11'd3);
    @(negedge clk);
    dut.check[2] = ~dut.check[2];
    expect_done(OP_PROGRAM, 0, 6, 0, STATUS_OK, "program with one store copy and lane 0 disturbed");
    compare_die_page(0, o0, "page with one store copy and lane 0 disturbed", 17088 + 9 * 5 + 8, 8'h04);
    begin
      logic [71:0] word;
      secded_pkg::secded_result_t r;
      for (int i = 0; i < 9; i++) word[8 * i +: 8] = die0.peek((6 << 7) | 0, 17088 + 9 * 5 + i);
      r = secded_pkg::secded_decode(word);
      check(r.corrected && !r.uncorrectable && r.data == map_word(o0, 0, 5),
            "map word with a disturbed check register corrects to its data");
    end

    // lanes decide from their own copy of the store, so an upset in copy 0 of a read's tag reaches copy 0 of rd_tag
    // alone, which the receiving lanes outvote
    send_op(make_op(OP_READ_SECTOR, 0, 6, 0, 1, 1));
    @(negedge clk);
    upset_entry = dut.store[0].cells[{1'b0, dut.tmr[0].lane.voted.die[0].head}];
    upset_entry.operation.tag = 2'd2;
    dut.store[0].cells[{1'b0, dut.tmr[0].lane.voted.die[0].head}] = upset_entry;
    wait_burst(b);
    check(b.words.size() == 134 && last_tags[0] == 2'd2 && last_tags[1] == 2'd1 && last_tags[2] == 2'd1,
          $sformatf("read with copy 0 of its tag disturbed: tags %0d %0d %0d, %0d words", last_tags[0], last_tags[1],
                    last_tags[2], b.words.size()));
    expect_done(OP_READ_SECTOR, 0, 6, 0, STATUS_OK, "read with copy 0 of its tag disturbed");

    // a die that never becomes ready times out, and a reset brings it back
    die1.t_r = 1.0e9;
    send_op(make_op(OP_READ_SECTOR, 1, 4, 0, 0, 1));
    wait_done(d, 60000);
    check(d.code == OP_READ_SECTOR && d.ce == 1'b1 && d.status == STATUS_TIMEOUT,
          $sformatf("read of a stuck die times out (status %0d)", d.status));
    check(burst_queue.size() == 0, "no data from a read that timed out");
    reg_read(REG_TIMEOUTS, value);
    check(value == 1, "timeouts counted");
    die1.t_r = 50_000.0;
    send_op(make_op(OP_RESET, 1, 0, 0));
    expect_done(OP_RESET, 1, 0, 0, STATUS_OK, "reset of the stuck die");

    // reset operation
    send_op(make_op(OP_RESET, 0, 0, 0));
    expect_done(OP_RESET, 0, 0, 0, STATUS_OK, "reset result");

`ifndef ONFI_DIE_MODEL
    // a disturbed parity store sends the sector again before the confirm
    make_sectors(9);
    fill_page_buffer(16'hFFFF);
    o0 = make_op(OP_PROGRAM, 0, 4, 5, 0, 2);
    o0.page_sequence = 32'd1009;
    o0.next_die = 8'(2 * CHANNEL + 1);
    send_op(o0);
    wait (dut.tmr[0].lane.voted.slot == 5'd2 && dut.tmr[0].lane.voted.step == flash_pkg::STEP_SECTOR_BYTES &&
          dut.tmr[0].lane.voted.count == 11'd500);
    @(negedge clk);
    dut.encoder.parity[17] = ~dut.encoder.parity[17];
    expect_done(OP_PROGRAM, 0, 4, 5, STATUS_OK, "program with a resent sector");
    compare_die_page(0, o0, "page with a resent sector");
    reg_read(REG_SECTORS_RESENT, value);
    check(value == 1, $sformatf("resent sectors counted (%0d)", value));
`endif

    // registers
    reg_read(REG_PAGES_PROGRAMMED, value);
`ifdef ONFI_DIE_MODEL
    check(value == 9, $sformatf("pages programmed (%0d)", value));
`else
    check(value == 10, $sformatf("pages programmed (%0d)", value));
`endif
    reg_read(REG_STATUS_POLLS, value);
    check(value > 0, "status polls counted");
    reg_read(REG_BUS_BUSY, value);
    check(value > 0, "bus busy cycles counted");
    reg_write(REG_BUS_BUSY, 32'd0);
    reg_read(REG_BUS_BUSY, value);
    check(value > 4, "counters ignore bus writes");
    reg_write(REG_CONTROL, 32'd2);
    reg_read(REG_BUS_BUSY, value);
    check(value < 4, "counters cleared through CONTROL");
    reg_read(REG_PAGES_PROGRAMMED, value);
    check(value == 0, "pages programmed cleared through CONTROL");
    reg_write(REG_CONTROL, 32'd1);
    repeat (2) @(posedge clk);
    check(!wp_n, "write protect asserted by CONTROL");
    reg_write(REG_CONTROL, 32'd0);
    repeat (2) @(posedge clk);
    check(wp_n, "write protect released");

    // upsets in two unused RAM words reach the scrub counters
    dut.page_buffer.banks[4].cells[52][9] = ~dut.page_buffer.banks[4].cells[52][9];
    dut.page_buffer.banks[4].cells[53][3:2] = ~dut.page_buffer.banks[4].cells[53][3:2];
    scrub_wait = 0;
    while (dut.page_buffer.tmr[0].lane.voted.address != 12'd2102 && scrub_wait < 400_000) begin
      @(posedge clk);
      scrub_wait++;
    end
    repeat (8) @(posedge clk);
    dut.page_buffer.banks[4].cells[53] = '0;
    check(dut.page_buffer.banks[4].cells[52] == '0, "scrubber wrote the corrected word back");
    reg_read(REG_SCRUB_CORRECTED, value);
    check(value == 1, $sformatf("scrub corrections counted (%0d)", value));
    reg_read(REG_SCRUB_UNCORRECTABLE, value);
    check(value == 1, $sformatf("uncorrectable words counted (%0d)", value));

    // flash-domain reset in the middle of a page load: the operation is lost, the channel takes new ones
    make_sectors(10);
    fill_page_buffer(16'hFFFF);
    o0 = make_op(OP_PROGRAM, 1, 4, 3, 0, 2);
    send_op(o0);
    repeat (3000) @(posedge clk);
    die0.expect_violation = 1;
    die1.expect_violation = 1;
    rst_flash = '1;
    repeat (4) @(posedge clk);
    check(op_ready == '0 && pb_free == '0 && pb_ready == '0, "ports closed during a flash-domain reset");
    repeat (10) @(posedge clk_flash);
    check(ce_n == 2'b11 && we_n == 2'b11 && !dq_oe, "pins idle during a flash-domain reset");
    rst_flash = '0;
    repeat (2000) @(posedge clk);
    check(done_queue.size() == 0 && pb_free == '1, "operation in flight lost, page buffer free");
    send_op(make_op(OP_RESET, 1, 0, 0));
    expect_done(OP_RESET, 1, 0, 0, STATUS_OK, "die reset after the channel reset");
    die0.expect_violation = 0;
    die1.expect_violation = 0;
    // counters are 24 bits wide and wrap
    @(negedge clk);
    dut.counters.store[0].cells[COUNT_PAGES_PROGRAMMED] = 24'hFF_FFFF;
    dut.counters.store[1].cells[COUNT_PAGES_PROGRAMMED] = 24'hFF_FFFF;
    dut.counters.store[2].cells[COUNT_PAGES_PROGRAMMED] = 24'hFF_FFFF;
    reg_read(REG_PAGES_PROGRAMMED, value);
    check(value == 32'h00FF_FFFF, $sformatf("counter preset to its largest value (%0h)", value));
    program_page(1, 4, 4, 11, 16'hFFFF, o0);
    expect_done(OP_PROGRAM, 1, 4, 4, STATUS_OK, "program after the channel reset");
    reg_read(REG_PAGES_PROGRAMMED, value);
    check(value == 0, $sformatf("counter wraps at 2^24 (%0h)", value));
    make_sectors(11);
    compare_die_page(1, o0, "page after the channel reset");

    // core reset in the middle of a read
    send_op(make_op(OP_READ_SECTOR, 1, 4, 4, 2, 1));
    repeat (800) @(posedge clk);
    die0.expect_violation = 1;
    die1.expect_violation = 1;
    rst = '1;
    repeat (4) @(posedge clk);
    check(op_ready == '0 && rd_valid == '0 && done_valid == '0, "ports closed during a core reset");
    rst = '0;
    repeat (20) @(posedge clk);
    reg_read(REG_PAGES_PROGRAMMED, value);
    check(value == 0, "counters cleared by a core reset");
    burst_queue.delete();
    done_queue.delete();
    send_op(make_op(OP_RESET, 1, 0, 0));
    expect_done(OP_RESET, 1, 0, 0, STATUS_OK, "die reset after the core reset");
    die0.expect_violation = 0;
    die1.expect_violation = 0;
    read_sector_check(1, o0, 2, 1, 11);

    // end
    repeat (200) @(posedge clk);
    check(word_errors == 0, $sformatf("read words carry valid check bits (%0d bad)", word_errors));
    check(copy_mismatch == 0, $sformatf("output copies agree (%0d cycles differ)", copy_mismatch));
    check(contention == 0, $sformatf("no DQ contention (%0d cycles)", contention));
    check(die0.errors == die0.expected_errors && die1.errors == die1.expected_errors,
          $sformatf("die models saw no protocol or timing violation (%0d, %0d)", die0.errors, die1.errors));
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
