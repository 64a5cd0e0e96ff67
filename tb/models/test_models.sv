`timescale 1ns/1ps

module test_models;
  import tb_pkg::*;
  import ref_model_pkg::*;

  localparam int CH_EOP = 256;
  localparam int CH_EEP = 257;
  localparam int CH_ESC = 259;

  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
      $display("%0t pass: %s", $realtime, what);
    end else begin
      failed++;
      $display("ERROR %0t fail: %s", $realtime, what);
    end
  endfunction

  // spacewire pair
  logic a_d, a_s, b_d, b_s;

  spw_peer #(.ID(0)) peer_a (.d_out(a_d), .s_out(a_s), .d_in(b_d), .s_in(b_s));
  spw_peer #(.ID(1)) peer_b (.d_out(b_d), .s_out(b_s), .d_in(a_d), .s_in(a_s));

  // onfi channel, two dies
  logic [1:0] ce_n = 2'b11;
  logic cle = 0, ale = 0, we_n = 1, re_n = 1, wp_n = 1;
  logic [7:0] host_dq = 0;
  logic host_oe = 0;
  logic [7:0] die_dq[2];
  logic [1:0] die_oe;
  wire [7:0] bus_dq = host_oe ? host_dq : die_oe[0] ? die_dq[0] : die_oe[1] ? die_dq[1] : 8'h00;

  onfi_die #(.DIE(0)) die0 (.ce_n(ce_n[0]), .cle, .ale, .we_n, .re_n, .wp_n, .dq_in(bus_dq),
                            .dq_out(die_dq[0]), .dq_oe(die_oe[0]));
  onfi_die #(.DIE(1)) die1 (.ce_n(ce_n[1]), .cle, .ale, .we_n, .re_n, .wp_n, .dq_in(bus_dq),
                            .dq_out(die_dq[1]), .dq_oe(die_oe[1]));

  int unsigned contention = 0;
  int unsigned contention_expected = 0;

  always @(host_oe or die_oe) begin
    if ((host_oe && |die_oe) || &die_oe) begin
      contention++;
      if (die0.expect_violation) begin
        contention_expected++;
        $display("%0t: expected violation: flash bus driven by two sides", $realtime);
      end else $display("ERROR %0t: flash bus driven by two sides", $realtime);
    end
  end

  // scripted flash host, 48 MT/s strobes by default
  real h_pre = 0.5;
  real h_wp = 12.5;
  real h_wh = 8.3;
  real h_rp = 12.5;
  real h_reh = 8.3;
  real h_sample = 18.0;
  real h_whr = 100.0;
  real h_adl = 100.0;
  real h_ccs = 320.0;
  real h_wb = 120.0;
  real h_rhw = 110.0;

  task automatic wr(bit c, bit a, byte unsigned d);
    cle = c;
    ale = a;
    host_dq = d;
    host_oe = 1;
    #(h_pre);
    we_n = 0;
    #(h_wp);
    we_n = 1;
    #(h_wh);
  endtask

  task automatic rd(output byte unsigned d);
    host_oe = 0;
    cle = 0;
    ale = 0;
    re_n = 0;
    #(h_rp);
    re_n = 1;
    #(h_sample - h_rp);
    d = bus_dq;
    if (h_rp + h_reh > h_sample) #(h_rp + h_reh - h_sample);
  endtask

  task automatic cmd(byte unsigned c);
    wr(1, 0, c);
  endtask

  task automatic addr5(int row, int column);
    wr(0, 1, column[7:0]);
    wr(0, 1, column[15:8]);
    wr(0, 1, row[7:0]);
    wr(0, 1, row[15:8]);
    wr(0, 1, row[23:16]);
  endtask

  task automatic to_read();
    cle = 0;
    ale = 0;
    #(h_whr);
  endtask

  task automatic to_write();
    #(h_rhw);
  endtask

  task automatic poll(output byte unsigned status);
    to_write();
    cmd(8'h70);
    to_read();
    do begin
      rd(status);
      if (!status[6]) #500;
    end while (!status[6]);
  endtask

  task automatic select(int die);
    ce_n = 2'b11;
    #50;
    ce_n = die == 0 ? 2'b10 : 2'b01;
    #20;
  endtask

  task automatic flash_reset();
    byte unsigned status;
    cmd(8'hFF);
    #(h_wb);
    poll(status);
  endtask

  function automatic int row_of(int block);
    return block << die0.page_bits();
  endfunction

  task automatic erase(int block, output byte unsigned status);
    int row = row_of(block);
    to_write();
    cmd(8'h60);
    wr(0, 1, row[7:0]);
    wr(0, 1, row[15:8]);
    wr(0, 1, row[23:16]);
    cmd(8'hD0);
    #(h_wb);
    poll(status);
  endtask

  task automatic load(int row, int column, byte unsigned data[$]);
    to_write();
    cmd(8'h80);
    addr5(row, column);
    #(h_adl);
    foreach (data[i]) wr(0, 0, data[i]);
  endtask

  task automatic change_write(int column, byte unsigned data[$]);
    cmd(8'h85);
    wr(0, 1, column[7:0]);
    wr(0, 1, column[15:8]);
    #(h_ccs);
    foreach (data[i]) wr(0, 0, data[i]);
  endtask

  task automatic confirm(byte unsigned c, output byte unsigned status);
    cmd(c);
    #(h_wb);
    poll(status);
  endtask

  task automatic read_page(int row, int column, int n, output byte unsigned data[$]);
    byte unsigned status, b;
    data.delete();
    to_write();
    cmd(8'h00);
    addr5(row, column);
    cmd(8'h30);
    #(h_wb);
    poll(status);
    to_write();
    cmd(8'h00);
    to_read();
    repeat (n) begin
      rd(b);
      data.push_back(b);
    end
  endtask

  task automatic change_read(int column, int n, output byte unsigned data[$]);
    byte unsigned b;
    data.delete();
    to_write();
    cmd(8'h05);
    wr(0, 1, column[7:0]);
    wr(0, 1, column[15:8]);
    cmd(8'hE0);
    cle = 0;
    #(h_ccs);
    repeat (n) begin
      rd(b);
      data.push_back(b);
    end
  endtask

  function automatic byte unsigned pattern(int row, int column);
    return byte'((row * 7 + column * 13 + (column >> 8)) ^ 8'h3C);
  endfunction

  function automatic bit same(byte unsigned x[$], byte unsigned y[$]);
    if (x.size() != y.size()) return 0;
    foreach (x[i]) if (x[i] != y[i]) return 0;
    return 1;
  endfunction

  // one deliberately bad access must raise the named check
  task automatic expect_die_check(int die, string kind, int count_before);
    int now_count = die == 0 ? (die0.vcount.exists(kind) ? die0.vcount[kind] : 0)
                             : (die1.vcount.exists(kind) ? die1.vcount[kind] : 0);
    check(now_count > count_before, $sformatf("die check %s fires on a bad input", kind));
  endtask

  function automatic int die_count(string kind);
    return die0.vcount.exists(kind) ? die0.vcount[kind] : 0;
  endfunction

  task automatic recover_die0();
    byte unsigned status;
    #2000;
    h_pre = 0.5; h_wp = 12.5; h_wh = 8.3; h_rp = 12.5; h_reh = 8.3; h_sample = 18.0;
    h_whr = 100.0; h_adl = 100.0; h_ccs = 320.0; h_wb = 120.0; h_rhw = 110.0;
    while (!die0.rdy) #1000;
    select(0);
    #200;
    flash_reset();
    die0.expect_violation = 0;
  endtask

  task automatic flash_tests();
    byte unsigned status, b;
    byte unsigned data[$], back[$], expect_bytes[$];
    int base;

    die0.t_r = 5_000.0;
    die0.t_prog = 20_000.0;
    die0.t_bers = 30_000.0;
    die0.t_cbsy = 1_000.0;
    die0.pages_per_block = 8;
    die0.blocks = 64;
    die1.t_r = 5_000.0;
    die1.t_prog = 20_000.0;
    die1.t_bers = 30_000.0;

    // reset and identification
    select(0);
    flash_reset();
    to_write();
    cmd(8'h90);
    wr(0, 1, 8'h20);
    to_read();
    data.delete();
    repeat (4) begin rd(b); data.push_back(b); end
    check(same(data, '{8'h4F, 8'h4E, 8'h46, 8'h49}), "read id 20h returns ONFI");
    to_write();
    cmd(8'h90);
    wr(0, 1, 8'h00);
    to_read();
    rd(b);
    check(b == 8'hA5, "read id 00h returns the first id byte");

    // erase, program, read back
    erase(5, status);
    check(status == 8'hE0, $sformatf("erase status %02h", status));
    data.delete();
    for (int i = 0; i < 1068; i++) data.push_back(pattern(row_of(5), i));
    load(row_of(5), 0, data);
    expect_bytes.delete();
    for (int i = 0; i < 324; i++) expect_bytes.push_back(pattern(row_of(5), 17088 + i));
    change_write(17088, expect_bytes);
    confirm(8'h10, status);
    check(status == 8'hE0, $sformatf("program status %02h", status));
    read_page(row_of(5), 0, 1068, back);
    check(same(back, data), "page read returns programmed sector");
    change_read(17088, 324, back);
    check(same(back, expect_bytes), "change read column returns the page map");
    change_read(17412, 8, back);
    check(same(back, '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF}), "unwritten columns read as FFh");

    // cache program of pages 1 and 2, then final program of page 3
    for (int p = 1; p <= 3; p++) begin
      int row = row_of(5) | p;
      data.delete();
      for (int i = 0; i < 64; i++) data.push_back(pattern(row, i));
      load(row, 0, data);
      confirm(p < 3 ? 8'h15 : 8'h10, status);
      if (p < 3) check(status[6] && (p == 1 ? !status[5] : 1), $sformatf("cache program page %0d leaves RDY set (status %02h)", p, status));
    end
    check(status[6:5] == 2'b11 && status[1:0] == 2'b00, $sformatf("final program status %02h", status));
    check(die0.cnt_cache_programs == 2, "two cache programs counted");
    for (int p = 1; p <= 3; p++) begin
      int row = row_of(5) | p;
      data.delete();
      for (int i = 0; i < 64; i++) data.push_back(pattern(row, i));
      read_page(row, 0, 64, back);
      check(same(back, data), $sformatf("cache-programmed page %0d reads back", p));
    end

    // a failed page inside a cache chain shows in FAILC once the next page is in the array
    die0.inject_program_fail(row_of(15));
    for (int p = 0; p < 3; p++) begin
      load(row_of(15) | p, 0, '{8'h5A, byte'(p)});
      confirm(p < 2 ? 8'h15 : 8'h10, status);
      if (p == 1) check(status[6:5] == 2'b10 && status[1] == 1,
                        $sformatf("FAILC reports the failed page before the one in the array (status %02h)", status));
    end
    check(status[6:5] == 2'b11 && status[1:0] == 2'b00,
          $sformatf("after the chain FAIL and FAILC report the last two pages (status %02h)", status));

    // factory bad block marker
    die0.set_bad_block(7);
    read_page(row_of(7), 16384, 2, back);
    check(back[0] == 8'h00 && back[1] == 8'hFF, "factory bad block marker at column 16384 of page 0");

    // injected program and erase failures
    die0.inject_program_fail(row_of(5) | 4);
    load(row_of(5) | 4, 0, '{8'h11, 8'h22});
    confirm(8'h10, status);
    check(status[0] == 1, $sformatf("injected program failure sets FAIL (status %02h)", status));
    die0.inject_erase_fail(6);
    erase(6, status);
    check(status[0] == 1, $sformatf("injected erase failure sets FAIL (status %02h)", status));

    // raw bit errors at a set rate
    die0.raw_ber = 1e-3;
    base = die0.cnt_bit_errors;
    read_page(row_of(5), 0, 1068, back);
    begin
      int flips = 0;
      data.delete();
      for (int i = 0; i < 1068; i++) data.push_back(pattern(row_of(5), i));
      foreach (back[i]) flips += $countones(back[i] ^ data[i]);
      check(flips > 0 && flips < 40 && die0.cnt_bit_errors - base > 60 && die0.cnt_bit_errors - base < 250,
            $sformatf("raw bit errors: %0d in the sector, %0d in the page", flips, die0.cnt_bit_errors - base));
    end
    die0.raw_ber = 0.0;

    // every timing and protocol check fires once on a bad input
    die0.expect_violation = 1;

    base = die_count("tWP");
    h_wp = 8.0;
    to_write(); cmd(8'h70);
    expect_die_check(0, "tWP", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("tWH");
    h_wh = 5.0;
    to_write(); cmd(8'h70); cmd(8'h70);
    expect_die_check(0, "tWH", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("tWC");
    h_wh = 7.2; h_wp = 10.2; h_pre = 0.0;
    to_write(); cmd(8'h70); cmd(8'h70);
    expect_die_check(0, "tWC", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("tDS");
    h_pre = 0.0; h_wp = 20.0;
    to_write(); cmd(8'h70); cle = 1; host_dq = 8'h70; #5; we_n = 0; #10; host_dq = 8'h71; #3; we_n = 1; #20;
    expect_die_check(0, "tDS", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("tDH");
    to_write(); cmd(8'h70); host_dq = 8'h00; we_n = 0; host_dq = 8'h70; #15; we_n = 1; #2; host_dq = 8'h11; #20;
    expect_die_check(0, "tDH", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("tCLS");
    to_write(); cle = 0; ale = 0; host_dq = 8'h70; #20; we_n = 0; #8; cle = 1; #4; we_n = 1; #20;
    expect_die_check(0, "tCLS", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("tCLH");
    to_write(); cmd(8'h70); cle = 1; host_dq = 8'h70; #5; we_n = 0; #12.5; we_n = 1; #2; cle = 0; #20;
    expect_die_check(0, "tCLH", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("tALS");
    to_write(); cmd(8'h90); cle = 0; ale = 0; host_dq = 8'h00; #20; we_n = 0; #8; ale = 1; #4; we_n = 1; #20; ale = 0;
    expect_die_check(0, "tALS", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("tALH");
    to_write(); cmd(8'h90); ale = 1; cle = 0; host_dq = 8'h00; #5; we_n = 0; #12.5; we_n = 1; #2; ale = 0; #20;
    expect_die_check(0, "tALH", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("tRP");
    h_rp = 8.0; h_sample = 9.0;
    to_write(); cmd(8'h70); to_read(); rd(b);
    expect_die_check(0, "tRP", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("tREH");
    h_rp = 12.5; h_reh = 5.0; h_sample = 14.0;
    to_write(); cmd(8'h70); to_read(); rd(b); rd(b);
    expect_die_check(0, "tREH", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("tRC");
    h_rp = 10.5; h_reh = 7.5; h_sample = 11.0;
    to_write(); cmd(8'h70); to_read(); rd(b); rd(b);
    expect_die_check(0, "tRC", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("tWHR");
    to_write(); cmd(8'h70); cle = 0; #40; rd(b);
    expect_die_check(0, "tWHR", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("tRHW");
    to_write(); cmd(8'h70); to_read(); rd(b); #30; cmd(8'h70);
    expect_die_check(0, "tRHW", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("tADL");
    h_adl = 40.0;
    erase(8, status);
    load(row_of(8), 0, '{8'h01, 8'h02});
    expect_die_check(0, "tADL", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("tCCS");
    load(row_of(9), 0, '{8'h01});
    h_ccs = 150.0;
    change_write(100, '{8'h02});
    expect_die_check(0, "tCCS", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("tCCS");
    read_page(row_of(5), 0, 4, back);
    h_ccs = 100.0;
    change_read(17088, 2, back);
    expect_die_check(0, "tCCS", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("tWB");
    load(row_of(10), 0, '{8'h01});
    cmd(8'h10);
    #40;
    cmd(8'h70);
    expect_die_check(0, "tWB", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("busy");
    erase(11, status);
    load(row_of(11), 0, '{8'h01});
    cmd(8'h10);
    #(h_wb);
    cmd(8'h00);
    expect_die_check(0, "busy", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("program twice");
    erase(12, status);
    load(row_of(12), 0, '{8'h01});
    confirm(8'h10, status);
    load(row_of(12), 0, '{8'h02});
    confirm(8'h10, status);
    expect_die_check(0, "program twice", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("page order");
    erase(13, status);
    load(row_of(13) | 3, 0, '{8'h01});
    confirm(8'h10, status);
    load(row_of(13) | 1, 0, '{8'h02});
    confirm(8'h10, status);
    expect_die_check(0, "page order", base);
    recover_die0();

    // a page loaded before the run reads back, and the die takes neither it nor a lower page again
    data.delete();
    for (int i = 0; i < 64; i++) data.push_back(pattern(row_of(16) | 2, i));
    die0.load_page(row_of(16) | 2, data);
    read_page(row_of(16) | 2, 0, 64, back);
    check(same(back, data), "page loaded before the run reads back");
    die0.expect_violation = 1;
    base = die_count("program twice");
    load(row_of(16) | 2, 0, '{8'h01});
    confirm(8'h10, status);
    expect_die_check(0, "program twice", base);
    recover_die0();
    die0.expect_violation = 1;
    base = die_count("page order");
    load(row_of(16) | 1, 0, '{8'h01});
    confirm(8'h10, status);
    expect_die_check(0, "page order", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("column order");
    erase(14, status);
    load(row_of(14), 1000, '{8'h01, 8'h02});
    change_write(500, '{8'h03});
    confirm(8'h10, status);
    expect_die_check(0, "column order", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("address");
    to_write();
    cmd(8'h00);
    wr(0, 1, 0); wr(0, 1, 0); wr(0, 1, 0); wr(0, 1, 0);
    cmd(8'h30);
    expect_die_check(0, "address", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("address");
    to_write();
    cmd(8'h00);
    addr5(row_of(64), 0);
    cmd(8'h30);
    expect_die_check(0, "address", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("bad block");
    erase(7, status);
    expect_die_check(0, "bad block", base);
    recover_die0();

    die0.expect_violation = 1;
    base = die_count("command");
    to_write();
    cmd(8'hEE);
    expect_die_check(0, "command", base);
    recover_die0();

    // the bus decoder sees two drivers
    die0.expect_violation = 1;
    base = contention;
    select(0);
    to_write(); cmd(8'h70); cle = 0; #(h_whr); re_n = 0; host_oe = 1; #12; re_n = 1; #5; host_oe = 0; #200;
    check(contention > base, "bus contention check fires on a bad input");
    recover_die0();

    // second die answers on its own chip enable
    select(1);
    flash_reset();
    erase(4, status);
    load(row_of(4), 0, '{8'hDE, 8'hAD});
    confirm(8'h10, status);
    read_page(row_of(4), 0, 2, back);
    check(same(back, '{8'hDE, 8'hAD}) && !die0.programmed(row_of(4)), "second die stores its own page");
    ce_n = 2'b11;
  endtask

  // spacewire link checks
  function automatic bit prefix_equal(byte unsigned x[$], byte unsigned y[$], int n);
    if (x.size() < n || y.size() < n) return 0;
    for (int i = 0; i < n; i++) if (x[i] != y[i]) return 0;
    return 1;
  endfunction

  // compares everything the sender logged with what the receiver got
  task automatic compare_link(string what, int tx_side);
    packet sent[$], got[$];
    int matched, lost, mismatches;
    #2000;
    if (tx_side == 0) begin
      while (peer_a.sent_available() > 0) sent.push_back(peer_a.get_sent());
      while (peer_b.rx_available() > 0) got.push_back(peer_b.get_packet());
    end else begin
      while (peer_b.sent_available() > 0) sent.push_back(peer_b.get_sent());
      while (peer_a.rx_available() > 0) got.push_back(peer_a.get_packet());
    end
    mismatches = compare_packets(what, sent, got, 0, matched, lost);
    check(mismatches == 0 && matched > 0, $sformatf("%s: %0d sent, %0d matched, %0d lost at a reset", what,
                                                    sent.size(), matched, lost));
  endtask

  task automatic random_packets(int side, int count, int max_len);
    for (int p = 0; p < count; p++) begin
      byte unsigned data[$];
      int len = 1 + $urandom_range(max_len - 1);
      repeat (len) data.push_back(byte'($urandom));
      if (side == 0) peer_a.send_packet(data, $urandom_range(9) == 0 ? END_EEP : END_EOP);
      else peer_b.send_packet(data, $urandom_range(9) == 0 ? END_EEP : END_EOP);
    end
  endtask

  task automatic both_run(string what);
    bit ok_a, ok_b;
    peer_a.wait_run(200_000.0, ok_a);
    peer_b.wait_run(200_000.0, ok_b);
    check(ok_a && ok_b, what);
  endtask

  task automatic drain(int side);
    bit ok;
    if (side == 0) peer_a.wait_idle(500_000.0, ok);
    else peer_b.wait_idle(500_000.0, ok);
    #5000;
  endtask

  task automatic expect_errors(bit on);
    peer_a.expect_violation = on;
    peer_b.expect_violation = on;
  endtask

  task automatic spw_tests();
    int base, base2, runs;
    bit ok;

    // start-up and traffic both ways with drift and jitter
    both_run("link reaches Run from both ends");
    random_packets(0, 40, 300);
    random_packets(1, 40, 300);
    drain(0);
    drain(1);
    compare_link("a to b traffic", 0);
    compare_link("b to a traffic", 1);
    check(peer_a.errors == 0 && peer_b.errors == 0, "no violations in clean traffic");

    // flow control holds the sender at the credit given
    peer_b.rx_hold = 1;
    #2000;
    base = peer_b.rx_chars;
    random_packets(0, 4, 200);
    #40_000;
    check(peer_b.rx_chars - base <= 56 && peer_b.rx_chars - base > 0,
          $sformatf("held receiver takes %0d characters, at most 56", peer_b.rx_chars - base));
    peer_b.rx_hold = 0;
    drain(0);
    compare_link("traffic after a credit stall", 0);

    // time-code
    peer_a.send_timecode(8'h2A);
    #2000;
    check(peer_b.rx_timecodes.size() == 1 && peer_b.rx_timecodes[0] == 8'h2A, "time-code arrives");

    // parity error
    expect_errors(1);
    base = peer_b.cnt_parity;
    runs = peer_b.cnt_runs;
    random_packets(0, 3, 200);
    #3000;
    peer_a.inj_parity = 1;
    #5000;
    check(peer_b.cnt_parity == base + 1, "parity error detected by the receiver");
    both_run("link recovers after a parity error");
    check(peer_b.cnt_runs == runs + 1 && peer_a.cnt_disconnect > 0, "exchange of silence after a parity error");
    drain(0);
    compare_link("packets around a parity error", 0);

    // data bit flip
    base = peer_b.cnt_parity;
    random_packets(0, 3, 200);
    #3000;
    peer_a.inj_bitflip = 5;
    #5000;
    check(peer_b.cnt_parity == base + 1, "data bit flip detected as a parity error");
    both_run("link recovers after a bit flip");
    drain(0);
    compare_link("packets around a bit flip", 0);

    // escape errors
    for (int k = 0; k < 3; k++) begin
      int code = k == 0 ? CH_ESC : k == 1 ? CH_EOP : CH_EEP;
      base = peer_b.cnt_escape;
      random_packets(0, 2, 200);
      #3000;
      peer_a.inj_escape = code;
      #5000;
      check(peer_b.cnt_escape == base + 1, $sformatf("escape followed by code %0d detected", code));
      both_run("link recovers after an escape error");
      drain(0);
    end
    compare_link("packets around escape errors", 0);

    // credit error from characters beyond credit
    base = peer_b.cnt_credit;
    peer_b.rx_hold = 1;
    random_packets(0, 2, 200);
    #30_000;
    peer_a.inj_credit = 2;
    #3000;
    peer_b.rx_hold = 0;
    check(peer_b.cnt_credit == base + 1, "characters beyond credit detected");
    both_run("link recovers after a credit error");
    drain(0);
    compare_link("packets around a credit error", 0);

    // credit error from too many flow control tokens
    base = peer_b.cnt_credit;
    peer_a.inj_extra_fct = 8;
    #3000;
    check(peer_b.cnt_credit == base + 1, "credit above 56 detected");
    both_run("link recovers after an fct overflow");

    // disconnect and exchange of silence
    base = peer_b.cnt_disconnect;
    base2 = peer_a.cnt_disconnect;
    peer_a.disconnect(3000.0);
    #5000;
    check(peer_b.cnt_disconnect == base + 1 && peer_a.cnt_disconnect == base2 + 1,
          "disconnect seen at both ends (exchange of silence)");
    both_run("link recovers after a disconnect");

    // character sequence error: n-char before run
    base = peer_b.cnt_sequence;
    peer_a.link_disable = 1;
    #2000;
    peer_a.link_disable = 0;
    peer_a.inj_early_nchar = 1;
    #60_000;
    check(peer_b.cnt_sequence > base, "n-char before Run detected as a sequence error");
    both_run("link recovers after a sequence error");

    // data and strobe changing together
    base = peer_b.cnt_ds;
    peer_a.inj_ds_glitch = 1;
    #3000;
    check(peer_b.cnt_ds > base, "simultaneous data and strobe edge detected");
    both_run("link recovers after a data-strobe glitch");

    // wrong start-up rate
    base = peer_b.cnt_rate;
    peer_a.start_mbps = 20.0;
    peer_a.link_disable = 1;
    #2000;
    peer_a.link_disable = 0;
    #40_000;
    check(peer_b.cnt_rate > base, "start-up rate other than 10 Mb/s detected");
    peer_a.start_mbps = 10.0;
    both_run("link recovers at 10 Mb/s start-up");
    drain(0);
    drain(1);
    #2000;
    while (peer_a.sent_available() > 0) void'(peer_a.get_sent());
    while (peer_b.rx_available() > 0) void'(peer_b.get_packet());
    expect_errors(0);
    base = peer_a.errors;
    base2 = peer_b.errors;

    // character replacement, seen at the packet level only
    begin
      byte unsigned data[$];
      for (int i = 0; i < 40; i++) data.push_back(byte'(i));
      peer_a.send_packet(data, END_EOP);
      #1000;
      peer_a.inj_replace = CH_EOP;
      #5000;
      peer_a.send_packet(data, END_EOP);
      peer_a.inj_replace_eop = 8'h77;
      peer_a.send_packet(data, END_EOP);
      drain(0);
      compare_link("data replaced by EOP and EOP replaced by data", 0);
    end
    check(peer_a.errors == base && peer_b.errors == base2, "character replacement raises no link error");
  endtask

  // reference model on pages and playback parts built by hand from the formats
  typedef byte unsigned page_image_t[];

  function automatic void put_word(ref page_image_t page, input int w, input longint unsigned value);
    for (int i = 0; i < 8; i++) begin
      page[MAP_A + 9 * w + i] = byte'(value >> (8 * i));
      page[MAP_B + 9 * w + i] = byte'(value >> (8 * i));
    end
    page[MAP_A + 9 * w + 8] = secded_pkg::secded_check(value);
    page[MAP_B + 9 * w + 8] = secded_pkg::secded_check(value);
  endfunction

  function automatic page_image_t good_page();
    page_image_t page = new[PAGE_TOTAL];
    byte unsigned data[$] = '{8'h05, 8'h40, 1, 2, 3, 4, 5, 8'h03, 8'h80, 6, 7, 8};
    foreach (page[i]) page[i] = 8'hFF;
    foreach (data[i]) page[i] = data[i];
    for (int i = 12; i < SECTOR_DATA; i++) page[i] = 8'h00;
    page[1024] = 2;
    page[1025] = 1;
    page[1026] = 12;
    page[1027] = 0;
    for (int i = 1028; i < 1040; i++) page[i] = 0;
    page[1032] = 7;
    page[1033] = 8'h56;
    page[1034] = 8'h34;
    page[1035] = 8'h12;
    put_word(page, 0, {32'd5, 8'd1, 8'd1, 16'h5352});
    put_word(page, 1, {24'd0, 8'd0, 16'd4, 8'hFF, 8'd1});
    put_word(page, 2, {24'd0, 24'h123456, 8'd7, 3'd0, 1'b1, 1'b1, 3'd2});
    for (int w = 3; w < MAP_WORDS; w++) put_word(page, w, 64'd0);
    return page;
  endfunction

  function automatic packet playback_part(int port, int unsigned seq, int offset, int marker, int length);
    packet p = new();
    p.data = '{8'h20, 8'hF0, 8'hA0, byte'(port), byte'(marker), byte'(seq >> 24), byte'(seq >> 16), byte'(seq >> 8),
               byte'(seq), byte'(offset >> 8), byte'(offset), 0, 0, 0, 0};
    for (int i = 0; i < length; i++) p.data.push_back(byte'(i + 1));
    p.endm = END_EOP;
    return p;
  endfunction

  task automatic reference_tests();
    page_checker decoder;
    playback_joiner joiner;
    page_image_t page;
    packet parts[$];
    packet out[$];
    int gaps;

    decoder = new();
    page = good_page();
    decoder.check_page(1, 4 << 7, page, 0);
    gaps = decoder.port_packets(2, out);
    check(decoder.errors == 0 && decoder.pages == 1 && out.size() == 2 && out[0].endm == END_EOP
          && out[0].data.size() == 5 && out[1].endm == END_EEP && out[1].data[2] == 8 && gaps == 0,
          "page checker decodes a page built from the formats");

    decoder = new();
    decoder.quiet = 1;
    page = good_page();
    page[MAP_B + 9 * 2 + 3] ^= 8'h10;
    decoder.check_page(1, 4 << 7, page, 0);
    check(decoder.errors > 0, "page checker finds page-map copies that differ");

    decoder = new();
    decoder.quiet = 1;
    page = good_page();
    page[1024] = 3;
    decoder.check_page(1, 4 << 7, page, 0);
    check(decoder.errors > 0, "page checker finds a header port that disagrees with the page map");

    decoder = new();
    decoder.quiet = 1;
    page = good_page();
    decoder.check_page(1, 5 << 7, page, 0);
    check(decoder.errors > 0, "page checker finds a page map naming another block");

    decoder = new();
    decoder.quiet = 1;
    page = good_page();
    page[7] = 8'h09;
    decoder.check_page(1, 4 << 7, page, 0);
    gaps = decoder.port_packets(2, out);
    check(decoder.errors > 0, "page checker finds a segment beyond the used length");

    decoder = new();
    decoder.quiet = 1;
    page = good_page();
    page[2000] = 8'h00;
    decoder.check_page(1, 4 << 7, page, 0);
    check(decoder.errors > 0, "page checker finds an invalid slot that was written");

    decoder = new();
    page = good_page();
    decoder.check_page(1, 4 << 7, page, 0);
    out.delete();
    gaps = decoder.port_packets(2, out, 6);
    check(decoder.errors == 0 && out.size() == 0, "page checker leaves out pages below the first one played");
    out.delete();
    gaps = decoder.port_packets(2, out, 5);
    check(decoder.errors == 0 && out.size() == 2 && out[0].opens_run && !out[1].opens_run,
          "page checker marks the packet that opens a run of sectors");

    decoder = new();
    page = new[PAGE_TOTAL];
    foreach (page[i]) page[i] = 8'hFF;
    put_word(page, 0, {32'd0, 8'd0, 8'd1, 16'h5352});
    put_word(page, 1, {24'd0, 8'd0, 16'd1, 8'hBB, 8'd3});
    for (int w = 2; w < MAP_WORDS; w++) put_word(page, w, 64'd0);
    decoder.check_page(3, 1 << 7, page, 0);
    put_word(page, 0, {32'h4000_4006, 8'd0, 8'd1, 16'h5352});
    put_word(page, 1, {24'd0, 8'd1, 16'd1, 8'hBB, 8'd3});
    decoder.check_page(3, (1 << 7) | 1, page, 0);
    check(decoder.errors == 0 && decoder.pages == 0 && decoder.table_pages == 2 && decoder.table_entries.size() == 1
          && decoder.table_entries[{8'd3, 13'd6}] == 2, "page checker reads a bad-block table header and entry");
    decoder = new();
    decoder.quiet = 1;
    decoder.check_page(3, (4 << 7) | 1, page, 0);
    check(decoder.errors == 1, "page checker finds a table page outside the reserved blocks");
    decoder = new();
    decoder.quiet = 1;
    put_word(page, 0, {32'h8000_0000, 8'd0, 8'd1, 16'h5352});
    decoder.check_page(3, (1 << 7) | 1, page, 0);
    check(decoder.errors == 1, "page checker finds a table record of an unknown kind");

    decoder = new();
    decoder.quiet = 1;
    page = good_page();
    page[1025] = 0;
    put_word(page, 2, {24'd0, 24'h123456, 8'd7, 3'd0, 1'b0, 1'b1, 3'd2});
    decoder.check_page(1, 4 << 7, page, 0);
    check(decoder.errors == 1, "page checker finds a short sector without the closed flag");
    decoder = new();
    page[1026] = 8'hFE;
    page[1027] = 8'h03;
    decoder.check_page(1, 4 << 7, page, 0);
    check(decoder.errors == 0, "page checker takes a full sector of 1,022 bytes without the closed flag");

    // a packet that may be lost does not take a short EEP packet that is sent after it
    begin
      packet maybe = new();
      packet later = new();
      packet sent_list[$];
      packet got_list[$];
      int matched, lost, mismatches;
      for (int i = 0; i < 60; i++) maybe.data.push_back(byte'(i));
      maybe.endm = END_CUT;
      maybe.uncertain = 1;
      maybe.maybe_lost = 1;
      for (int i = 0; i < 49; i++) later.data.push_back(byte'(100 + i));
      later.endm = END_EEP;
      later.sure = 49;
      sent_list = '{maybe, later};
      got_list = '{later};
      mismatches = compare_packets("lost before an EEP packet", sent_list, got_list, 1, matched, lost);
      check(mismatches == 0 && matched == 1 && lost == 1, "comparison passes over a lost packet before an EEP packet");
    end

    // packets missing at a gap of the recording are passed over only where a gap is allowed
    begin
      packet sent_list[$];
      packet got_list[$];
      int matched, lost, mismatches, strict;
      packet p;
      for (int k = 0; k < 4; k++) begin
        p = new();
        for (int i = 0; i < 10 + k; i++) p.data.push_back(byte'(k));
        p.endm = END_EOP;
        p.sure = p.data.size();
        sent_list.push_back(p);
      end
      got_list.push_back(sent_list[0]);
      got_list.push_back(sent_list[3]);
      mismatches = compare_packets("gap", sent_list, got_list, 0, matched, lost, 1);
      strict = compare_packets("no gap", sent_list, got_list, 0, matched, lost);
      check(mismatches == 0 && strict > 0, "comparison passes over packets missing at an allowed gap only");
    end

    // the first part of a port is discarded, a packet over two sectors is rejoined, a part after a
    // lost sector is discarded and the next sector starts a packet again
    parts.delete();
    parts.push_back(playback_part(1, 0, 0, 1, 2));
    parts.push_back(playback_part(1, 0, 4, 0, 2));
    parts.push_back(playback_part(1, 1, 0, 1, 2));
    parts.push_back(playback_part(1, 3, 0, 1, 2));
    parts.push_back(playback_part(1, 4, 0, 1, 3));
    joiner = new(1);
    foreach (parts[i]) joiner.add(parts[i]);
    check(joiner.errors == 0 && joiner.joined.size() == 2 && joiner.joined[0].data.size() == 4
          && joiner.joined[1].data.size() == 3 && joiner.discarded == 2,
          "playback rejoin discards the first part and the part after a lost sector, joins across a sector");

    // a first packet over three sectors is discarded whole
    parts.delete();
    parts.push_back(playback_part(1, 7, 0, 0, 2));
    parts.push_back(playback_part(1, 8, 0, 0, 2));
    parts.push_back(playback_part(1, 9, 0, 2, 2));
    parts.push_back(playback_part(1, 9, 4, 1, 5));
    joiner = new(1);
    foreach (parts[i]) joiner.add(parts[i]);
    check(joiner.errors == 0 && joiner.joined.size() == 1 && joiner.joined[0].data.size() == 5
          && joiner.discarded_parts == 3, "playback rejoin discards a first packet over three sectors");

    joiner = new(0);
    joiner.quiet = 1;
    parts.delete();
    parts.push_back(playback_part(0, 0, 1020, 0, 4));
    parts.push_back(playback_part(0, 1, 0, 3, 2));
    parts.push_back(playback_part(0, 2, 6, 1, 2));
    foreach (parts[i]) joiner.add(parts[i]);
    check(joiner.errors >= 3,
          "playback rejoin finds a part beyond the sector, a reserved end marker and a sector not starting at offset 0");
  endtask

  bit spw_done = 0;
  bit flash_done = 0;

  initial begin
    reference_tests();
    spw_tests();
    spw_done = 1;
  end

  initial begin
    flash_tests();
    flash_done = 1;
  end

  initial begin
    wait (spw_done && flash_done);
    #1000;
    check(peer_a.errors == peer_a.expected_errors && peer_b.errors == peer_b.expected_errors,
          $sformatf("no unexpected spacewire violations (a %0d/%0d, b %0d/%0d)", peer_a.errors,
                    peer_a.expected_errors, peer_b.errors, peer_b.expected_errors));
    check(die0.errors == die0.expected_errors && die1.errors == die1.expected_errors && contention == contention_expected,
          $sformatf("no unexpected flash violations (die0 %0d/%0d, die1 %0d/%0d)", die0.errors,
                    die0.expected_errors, die1.errors, die1.expected_errors));
    $display("peer a: %s", peer_a.counters());
    $display("peer b: %s", peer_b.counters());
    $display("die 0: %s", die0.counters());
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "model test failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "model test timed out");
  end

endmodule
