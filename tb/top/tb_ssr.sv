`timescale 1ns/1ps

module tb_ssr;
  import tb_pkg::*;
  import ref_model_pkg::*;

  parameter int BLOCKS = 16;
  parameter int PAGES = 8;

  int passed = 0;
  int failed = 0;
  string test_name = "short";

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
      $display("%0t pass: %s", $realtime, what);
    end else begin
      failed++;
      $display("ERROR %0t fail: %s", $realtime, what);
    end
    $fflush();
  endfunction

  // 25 MHz oscillator, 30 ppm fast, stoppable
  logic osc = 0;
  bit osc_running = 1;

  always begin
    #(20.0 * (1.0 - 30e-6));
    if (osc_running) osc = ~osc;
  end

  // dut
  logic [7:0] spw_din, spw_sin, spw_dout, spw_sout;
  wire [47:0] flash_dq;
  logic [5:0] flash_cle, flash_ale, flash_we_n, flash_re_n;
  logic [11:0] flash_ce_n;
  logic flash_wp_n;

  ssr_top #(.BLOCKS_PER_DIE(BLOCKS), .PAGES_PER_BLOCK(PAGES)) dut (
    .osc_25m(osc),
    .spw_din,
    .spw_sin,
    .spw_dout,
    .spw_sout,
    .flash_dq,
    .flash_cle,
    .flash_ale,
    .flash_we_n,
    .flash_re_n,
    .flash_ce_n,
    .flash_wp_n
  );

  // the ODDRX1F stand-in updates its output from two sources in one time step, which shows as a
  // zero-width pulse, so the strobes and serial outputs are sampled 10 ps after each change
  logic [7:0] dout_pin, sout_pin;
  logic [5:0] we_n_pin, re_n_pin;

  for (genvar i = 0; i < 8; i++) begin : deglitch_spw
    always @(spw_dout[i]) begin #0.01; dout_pin[i] = spw_dout[i]; end
    always @(spw_sout[i]) begin #0.01; sout_pin[i] = spw_sout[i]; end
  end

  for (genvar i = 0; i < 6; i++) begin : deglitch_flash
    initial begin
      we_n_pin[i] = 1;
      re_n_pin[i] = 1;
    end
    always @(flash_we_n[i]) begin #0.01; we_n_pin[i] = flash_we_n[i]; end
    always @(flash_re_n[i]) begin #0.01; re_n_pin[i] = flash_re_n[i]; end
  end

  // spacewire peers, each with its own drifting clock
  packet to_send[8][$];
  packet received[8][$];
  packet sent[8][$];
  int inject[8];
  bit peer_strict[8];
  bit peer_expect[8];
  bit peer_hold[8];
  real peer_uncertain_ns[8] = '{default: 1500.0};
  int peer_uncertain_chars[8] = '{default: 1};
  bit peer_run[8];
  int unsigned peer_errors[8];
  int unsigned peer_expected[8];
  int unsigned peer_resets[8];
  int peer_pending[8];
  int unsigned peer_rx_chars[8];
  int unsigned peer_credit_waits[8];
  string peer_counters[8];

  localparam int INJ_PARITY = 1;
  localparam int INJ_BITFLIP = 2;
  localparam int INJ_ESCAPE = 3;
  localparam int INJ_CREDIT = 4;
  localparam int INJ_DISCONNECT = 5;
  localparam int INJ_REPLACE = 6;
  localparam int INJ_FCT = 7;

  for (genvar p = 0; p < 8; p++) begin : port
    spw_peer #(.ID(p)) peer (.d_out(spw_din[p]), .s_out(spw_sin[p]), .d_in(dout_pin[p]), .s_in(sout_pin[p]));

    initial begin
      packet item;
      peer_strict[p] = 1;
      forever begin
        #200;
        while (to_send[p].size() > 0) begin
          item = to_send[p].pop_front();
          peer.send_packet(item.data, item.endm);
        end
        while (peer.rx_available() > 0) received[p].push_back(peer.get_packet());
        while (peer.sent_available() > 0) sent[p].push_back(peer.get_sent());
        peer.strict = peer_strict[p];
        peer.expect_violation = peer_expect[p];
        peer.rx_hold = peer_hold[p];
        peer.uncertain_ns = peer_uncertain_ns[p];
        peer.uncertain_chars = peer_uncertain_chars[p];
        case (inject[p])
          INJ_PARITY: peer.inj_parity = 1;
          INJ_BITFLIP: peer.inj_bitflip = 4;
          INJ_ESCAPE: peer.inj_escape = 257;
          INJ_CREDIT: peer.inj_credit = 2;
          INJ_DISCONNECT: peer.disconnect(2000.0);
          INJ_REPLACE: peer.inj_replace = 256;
          INJ_FCT: peer.inj_extra_fct = 8;
          default: ;
        endcase
        inject[p] = 0;
        peer_run[p] = peer.state == peer.RUN;
        peer_errors[p] = peer.errors;
        peer_expected[p] = peer.expected_errors;
        peer_resets[p] = peer.cnt_resets;
        peer_pending[p] = peer.tx_queue.size() + peer.sent_log.size() + (peer.cur_tx != null);
        peer_counters[p] = peer.counters();
        peer_rx_chars[p] = peer.rx_chars;
        peer_credit_waits[p] = peer.credit_waits;
      end
    end
  end

  // link trace of one port, selected by +debug_port
  int debug_port = -1;
  bit debug_die_any = 0;

  initial begin
    int d;
    debug_die_any = $value$plusargs("debug_die=%d", d);
  end

  // a netlist keeps no lane signals, so the gate-level run has no probes inside the design
  for (genvar p = 0; p < 8; p++) begin : link_trace
`ifndef GATE_LEVEL
    always @(dut.core.codec[p].port_codec.tmr[0].lane.link_state) begin
      if (debug_port == p) $display("%0t dut port %0d link state %0d", $realtime, p,
                                   dut.core.codec[p].port_codec.tmr[0].lane.link_state);
    end
    always @(posedge dut.core.codec[p].port_codec.tmr[0].lane.link_error) begin
      if (debug_port == p) $display("%0t dut port %0d link error: disconnect %0d parity %0d escape %0d sequence %0d credit %0d",
                                   $realtime, p, dut.core.codec[p].port_codec.tmr[0].lane.disconnect_error,
                                   dut.core.codec[p].port_codec.tmr[0].lane.parity_error,
                                   dut.core.codec[p].port_codec.tmr[0].lane.escape_error,
                                   dut.core.codec[p].port_codec.tmr[0].lane.sequence_error,
                                   dut.core.codec[p].port_codec.tmr[0].lane.credit_error);
    end
`endif
    initial begin
      int nulls = 1;
      #1;
      if (debug_port == p) port[p].peer.verbose = 1;
      if ($value$plusargs("nulls_before_fct=%d", nulls)) port[p].peer.nulls_before_fct = nulls;
    end
  end

  // flash: two dies a channel on one bus
  typedef byte unsigned page_image_t[];

  logic [7:0] die_dq[12];
  logic [11:0] die_oe;
  real t_prog = 20_000.0;
  real t_bers = 60_000.0;
  real t_r = 5_000.0;
  real raw_ber = 0.0;
  int sector_errors = 0;
  int fail_request[12];
  int unsigned die_errors[12];
  int unsigned die_expected[12];
  int unsigned die_programs[12];
  int unsigned die_program_fails[12];
  string die_counters[12];
  bit die_busy[12];
  page_image_t flash_image[longint];
  bit flash_failed[longint];
  page_image_t failed_image[longint];
  int error_bits[longint][$];
  event dump_flash;
  int dumps_done = 0;

  for (genvar d = 0; d < 12; d++) begin : die
    localparam int CHANNEL = d / 2;

    onfi_die #(.DIE(d)) model (.ce_n(flash_ce_n[d]), .cle(flash_cle[CHANNEL]), .ale(flash_ale[CHANNEL]),
                               .we_n(we_n_pin[CHANNEL]), .re_n(re_n_pin[CHANNEL]), .wp_n(flash_wp_n),
                               .dq_in(flash_dq[8 * CHANNEL +: 8]), .dq_out(die_dq[d]), .dq_oe(die_oe[d]));

    assign flash_dq[8 * CHANNEL +: 8] = die_oe[d] ? die_dq[d] : 8'bz;

    initial begin
      model.blocks = BLOCKS;
      model.pages_per_block = PAGES;
      if (d == 3) model.set_bad_block(6);
      if (d == 8) model.set_bad_block(4);
      begin
        int trace_die = -1;
        real hold_ns = 0.0;
        if ($value$plusargs("debug_die=%d", trace_die) && trace_die == d) model.verbose = 1;
        // diagnosis aids that move the output window away from the part's limits
        if ($value$plusargs("die_hold_ns=%f", hold_ns)) begin
          model.tRLOH = hold_ns;
          model.tRHOH = hold_ns;
        end
        if ($value$plusargs("die_access_ns=%f", hold_ns)) begin
          model.tREA = hold_ns;
          model.tCEA = hold_ns;
        end
      end
      forever begin
        model.t_prog = t_prog;
        model.t_bers = t_bers;
        model.t_r = t_r;
        model.raw_ber = raw_ber;
        model.sector_errors = sector_errors;
        model.fail_next_programs += fail_request[d];
        fail_request[d] = 0;
        die_errors[d] = model.errors;
        die_expected[d] = model.expected_errors;
        die_programs[d] = model.cnt_programs + model.cnt_cache_programs;
        die_program_fails[d] = model.cnt_program_fails;
        die_busy[d] = !model.ardy || !model.rdy;
        die_counters[d] = model.counters();
        #1000;
      end
    end

    always @(dump_flash) begin
      foreach (model.store[row]) begin
        flash_image[(longint'(d) << 32) | row] = model.store[row];
        if (model.failed_row.exists(row)) flash_failed[(longint'(d) << 32) | row] = 1;
        if (model.sector_errors > 0 && (row >> $clog2(PAGES)) >= model.reserved_blocks)
          for (int k = 0; k < 16; k++)
            if (model.sector_error_slots[k] && model.slot_written(row, k)) begin
              int positions[$];
              model.error_positions(row, k, positions);
              error_bits[(longint'(d) << 40) | (longint'(row) << 8) | k] = positions;
            end
      end
      foreach (model.failed_data[row]) failed_image[(longint'(d) << 32) | row] = model.failed_data[row];
      dumps_done++;
    end
  end

  // operations between the manager and the flash channels, for +debug_ops
  bit debug_ops = 0;

  initial debug_ops = $test$plusargs("debug_ops");

`ifndef GATE_LEVEL
  for (genvar c = 0; c < 6; c++) begin : op_trace
    always @(posedge dut.clk_core) begin
      if (debug_ops && dut.core.op_valid[c][0] && dut.core.op_ready[c][0])
        $display("%0t channel %0d takes op %0d ce %0d block %0d page %0d sector %0d tag %0d sequence %0d next die %0d slots %04h",
                 $realtime, c, dut.core.op[0].code, dut.core.op[0].ce, dut.core.op[0].block, dut.core.op[0].page,
                 dut.core.op[0].sector, dut.core.op[0].tag, dut.core.op[0].page_sequence, dut.core.op[0].next_die,
                 dut.core.op[0].slot_valid);
      if (debug_ops && dut.core.done_valid[c][0])
        $display("%0t channel %0d done op %0d ce %0d block %0d page %0d tag %0d status %0d", $realtime, c,
                 dut.core.done[c][0].code, dut.core.done[c][0].ce, dut.core.done[c][0].block, dut.core.done[c][0].page,
                 dut.core.done[c][0].tag, dut.core.done[c][0].status);
    end
    always @(dut.core.pb_free[c][0]) if (debug_ops) $display("%0t channel %0d pb_free %0d", $realtime, c, dut.core.pb_free[c][0]);
    always @(posedge dut.clk_core)
      if (debug_ops && dut.core.pb_valid[c][0] && dut.core.pb_ready[c][0] && dut.core.pb_last[0])
        $display("%0t channel %0d page buffer slot %0d filled", $realtime, c, dut.core.pb_slot[0]);
  end

  for (genvar p = 0; p < 6; p++) begin : sector_trace
    always @(posedge dut.clk_core)
      if (debug_ops && dut.core.sec_valid[p][0] && dut.core.sec_ready[p][0] && dut.core.sec_last[p][0])
        $display("%0t ingest %0d sector leaves", $realtime, p);
  end

  always @(posedge dut.clk_core) begin
    if (debug_ops && dut.core.sector_done[0])
      $display("%0t sector done, fill channel %0d slot %0d", $realtime, dut.core.fill_channel[0], dut.core.fill_slot[0]);
    if (debug_ops && dut.core.manager_flush[0]) $display("%0t ingest flush", $realtime);
  end
`endif

  // bus values seen at a read strobe of channel 0, for +debug_die
  always @(negedge re_n_pin[0]) begin
    if (debug_die_any) begin
      #18;
      $display("%0t channel 0 read: pin %02h die0 oe %0d value %02h, recorder oe %0d dq_i %02h", $realtime,
               flash_dq[7:0], die_oe[0], die_dq[0], dut.dq_oe[0], dut.dq_i[0]);
    end
  end

  // the flash bus has one driver at a time
  int unsigned contention = 0;

  for (genvar c = 0; c < 6; c++) begin : bus_check
    always @(dut.dq_oe[c] or die_oe[2 * c] or die_oe[2 * c + 1]) begin
      if (dut.dq_oe[c] + die_oe[2 * c] + die_oe[2 * c + 1] > 1) begin
        contention++;
        $display("ERROR %0t: flash channel %0d bus driven by more than one side", $realtime, c);
      end
    end
  end

  // platform packets sorted by type
  packet replies[8][$];
  packet housekeeping[8][$];
  packet playback[8][$];
  int unsigned other_packets = 0;

  initial begin
    forever begin
      #500;
      for (int p = 6; p < 8; p++) begin
        while (received[p].size() > 0) begin
          packet r;
          r = received[p].pop_front();
          if (r.data.size() >= 3 && r.data[2] == TYPE_PLAYBACK) playback[p].push_back(r);
          else if (r.data.size() >= 3 && r.data[2] == TYPE_HOUSEKEEPING) housekeeping[p].push_back(r);
          else if (r.data.size() >= 3 && r.data[2] >= 8'h80 && r.data[2] <= 8'h8F) replies[p].push_back(r);
          else begin
            other_packets++;
            $display("ERROR %0t: port %0d unexpected packet %s", $realtime, p, r.describe());
          end
        end
      end
      for (int p = 0; p < 6; p++) begin
        if (received[p].size() > 0) begin
          other_packets += received[p].size();
          $display("ERROR %0t: instrument port %0d received a packet from the recorder", $realtime, p);
          received[p].delete();
        end
      end
    end
  end

  // register access through command packets
  byte unsigned transaction = 0;

  task automatic command(int p, byte unsigned code, int address, int count, int unsigned wdata[$],
                         output int status, output int unsigned rdata[$], input bit corrupt = 0);
    bytes_t bytes = command_packet(code, transaction, address, count, wdata);
    packet c = new();
    packet r;
    realtime limit;
    byte unsigned id = transaction;
    transaction++;
    if (corrupt) bytes[bytes.size() - 1] ^= 8'h01;
    c.data = bytes;
    c.endm = END_EOP;
    to_send[p].push_back(c);
    rdata.delete();
    status = -1;
    limit = $realtime + 200_000.0;
    while (replies[p].size() == 0 && $realtime < limit) #500;
    if (replies[p].size() == 0) begin
      $display("ERROR %0t: no reply on port %0d to command %02h at %04h", $realtime, p, code, address);
      return;
    end
    r = replies[p].pop_front();
    if (r.data.size() < 9 || crc8(r.data, r.data.size()) != 0 || r.data[0] != 8'h20 || r.data[1] != PROTOCOL
        || r.data[2] != (8'h80 | code) || r.data[3] != id || r.endm != END_EOP) begin
      $display("ERROR %0t: bad reply on port %0d: %s", $realtime, p, r.describe());
      status = -2;
      return;
    end
    status = r.data[4];
    if (status == 0 && code == 8'h01)
      for (int i = 0; i < count; i++)
        rdata.push_back({r.data[8 + 4 * i], r.data[9 + 4 * i], r.data[10 + 4 * i], r.data[11 + 4 * i]});
  endtask

  task automatic reg_read(int p, int address, output int unsigned value, output int status);
    int unsigned rdata[$];
    command(p, 8'h01, address, 1, '{}, status, rdata);
    value = rdata.size() > 0 ? rdata[0] : 32'hDEAD_BEEF;
  endtask

  task automatic reg_write(int p, int address, int unsigned value, output int status);
    int unsigned rdata[$];
    command(p, 8'h02, address, 1, '{value}, status, rdata);
  endtask

  // instrument traffic
  task automatic send_random(int p, int count, int min_len, int max_len, bit fixed = 0);
    for (int i = 0; i < count; i++) begin
      packet x = new();
      int len = fixed ? max_len : min_len + $urandom_range(max_len - min_len);
      x.port = p;
      for (int b = 0; b < len; b++) x.data.push_back(byte'($urandom));
      x.endm = $urandom_range(15) == 0 ? END_EEP : END_EOP;
      to_send[p].push_back(x);
    end
  endtask

  task automatic wait_links(real timeout, output bit ok);
    realtime limit = $realtime + timeout;
    do begin
      #1000;
      ok = 1;
      for (int p = 0; p < 8; p++) ok &= peer_run[p];
    end while (!ok && $realtime < limit);
  endtask

  task automatic wait_sent(real timeout);
    realtime limit = $realtime + timeout;
    bit busy;
    do begin
      #2000;
      busy = 0;
      for (int p = 0; p < 6; p++) busy |= peer_pending[p] > 0 || to_send[p].size() > 0;
    end while (busy && $realtime < limit);
    #3000;
  endtask

  // a page load keeps the bus busy for hundreds of microseconds before its die turns busy
  realtime last_strobe = 0;

  always @(flash_we_n or flash_re_n) last_strobe = $realtime;

  // the recorder has written everything it took: start phase over, no flush pending, no sector in the open
  // page, no page waiting, no die busy in the manager's view, no sector held in an ingest, and the flash bus
  // quiet. A page with no sector stays open while recording is enabled.
  task automatic wait_recorded(real timeout, output bit ok);
    realtime limit = $realtime + timeout;
    int status;
    int unsigned state, dies, ingest;
    do begin
      #10_000;
      ok = 1;
      reg_read(6, 16'h0103, state, status);
      ok &= status == 0 && state[23:22] == 2'd3 && !state[15] && !state[13] && state[11:7] == 0;
      reg_read(6, 16'h0116, dies, status);
      ok &= status == 0 && dies[27:16] == 0;
      for (int i = 0; i < 6 && ok; i++) begin
        reg_read(6, 16'h1002 + 16'h0100 * i, ingest, status);
        ok &= status == 0 && ingest[4:0] == 0;
      end
      ok &= $realtime - last_strobe > 20_000.0;
    end while (!ok && $realtime < limit);
    if (!ok) $display("%0t: recorder still busy, manager state %08h dies %08h", $realtime, state, dies);
  endtask

  task automatic wait_recorded_check(real timeout);
    bit ok;
    wait_recorded(timeout, ok);
    check(ok, "recorder idle after the flush: start phase over, pages closed and programmed");
  endtask

  // pages in flash against the packets sent
  packet recorded_packets[6][$];
  page_checker recorded_pages;

  task automatic check_recording(string what, output int sectors, input int allowed_gaps = 0);
    page_checker pages = new();
    int total_matched = 0;
    pages.page_bits = $clog2(PAGES);
    flash_image.delete();
    flash_failed.delete();
    dumps_done = 0;
    ->dump_flash;
    wait (dumps_done == 12);
    recorded_pages = pages;
    foreach (flash_image[key]) pages.check_page(int'(key >> 32), int'(key & 32'hFFFF_FFFF), flash_image[key],
                                                 flash_failed.exists(key));
    check(pages.errors == 0 && pages.pages > 0, $sformatf("%s: %0d pages decode against the formats (%0d sectors)", what,
                                         pages.pages, pages.sectors_found));
    check(pages.table_pages >= 12 && pages.table_entries.exists({8'd3, 13'd6}) && pages.table_entries[{8'd3, 13'd6}] == 1
          && pages.table_entries.exists({8'd8, 13'd4}) && pages.table_entries[{8'd8, 13'd4}] == 1,
          $sformatf("%s: bad-block tables in flash name the factory bad blocks (%0d table pages, %0d entries)", what,
                    pages.table_pages, pages.table_entries.size()));
    sectors = pages.sectors_found;
    for (int p = 0; p < 6; p++) begin
      packet recorded[$];
      int gaps = pages.port_packets(p, recorded);
      int matched, lost, mismatches;
      recorded_packets[p] = recorded;
      mismatches = compare_packets($sformatf("%s port %0d", what, p), sent[p], recorded, 1, matched, lost, gaps);
      total_matched += matched;
      check(mismatches == 0 && gaps <= allowed_gaps && pages.errors == 0,
            $sformatf("%s port %0d: %0d sent, %0d recorded, %0d matched, %0d lost at a link reset, %0d gaps", what, p,
                      sent[p].size(), recorded.size(), matched, lost, gaps));
    end
  endtask

  // playback is over once no packet has come on either platform port for a while after the first one
  task automatic wait_playback(real quiet, real timeout);
    realtime limit = $realtime + timeout;
    realtime quiet_since = $realtime;
    int last = 0;
    while ($realtime < limit && (last == 0 || $realtime - quiet_since < quiet)) begin
      #5000;
      if (playback[6].size() + playback[7].size() != last) quiet_since = $realtime;
      last = playback[6].size() + playback[7].size();
    end
  endtask

  // first_global names the first page played, when a stream starts after a cursor
  task automatic check_playback(string what, int p, int sectors_expected, bit wait_first = 1,
                                longint unsigned first_global = 0);
    playback_joiner joiner[6];
    int errors = 0;
    int parts = 0;
    if (wait_first) wait_playback(100_000.0, 60_000_000.0);
    for (int port = 0; port < 6; port++) begin
      joiner[port] = new(port);
      foreach (playback[p][i]) joiner[port].add(playback[p][i]);
      errors += joiner[port].errors;
      parts += joiner[port].parts;
    end
    playback[p].delete();
    check(errors == 0 && parts > 0, $sformatf("%s: %0d playback packets well formed", what, parts));
    // a user discards the first packet at offset 0 of each run of sectors, so it is not expected
    for (int port = 0; port < 6; port++) begin
      packet played[$];
      packet expected[$];
      int matched, lost, mismatches;
      if (recorded_pages != null) void'(recorded_pages.port_packets(port, played, first_global));
      foreach (played[i]) if (!played[i].opens_run) expected.push_back(played[i]);
      mismatches = compare_packets($sformatf("%s port %0d", what, port), expected, joiner[port].joined, 0, matched,
                                   lost);
      check(mismatches == 0 && (expected.size() > 0 || first_global > 0),
            $sformatf("%s port %0d: %0d recorded, %0d expected after rejoining, %0d rejoined, %0d matched, %0d discarded",
                      what, port, played.size(), expected.size(), joiner[port].joined.size(), matched,
                      joiner[port].discarded));
    end
  endtask

  // the recorder's own view, printed to explain a failure
  task automatic diagnostics();
    int status;
    int unsigned rdata[$];
    for (int p = 0; p < 8; p++) begin
      command(6, 8'h01, 16'h0801 + 16'h0100 * p, 11, '{}, status, rdata);
      if (status == 0)
        $display("codec %0d: status %08h disconnect %0d parity %0d escape %0d credit %0d sequence %0d chars %0d packets %0d eeps %0d",
                 p, rdata[0], rdata[1], rdata[2], rdata[3], rdata[4], rdata[5], rdata[6], rdata[7], rdata[8]);
      $display("peer %0d: %s", p, peer_counters[p]);
    end
    for (int i = 0; i < 6; i++) begin
      command(6, 8'h01, 16'h1002 + 16'h0100 * i, 7, '{}, status, rdata);
      if (status == 0)
        $display("ingest %0d: status %08h sectors %0d early %0d packets %0d eeps %0d bytes %0d withheld %0d", i, rdata[0],
                 rdata[1], rdata[2], rdata[3], rdata[4], rdata[5], rdata[6]);
      command(6, 8'h01, 16'h1800 + 16'h0100 * i, 7, '{}, status, rdata);
      if (status == 0)
        $display("flash channel %0d: programmed %0d program failures %0d erase failures %0d resent %0d polls %0d timeouts %0d busy %0d",
                 i, rdata[0], rdata[1], rdata[2], rdata[3], rdata[4], rdata[5], rdata[6]);
    end
    command(6, 8'h01, 16'h0100, 8, '{}, status, rdata);
    if (status == 0) foreach (rdata[i]) $display("manager register %02h: %08h", i, rdata[i]);
    command(6, 8'h01, 16'h0110, 8, '{}, status, rdata);
    if (status == 0) foreach (rdata[i]) $display("manager register %02h: %08h", 16 + i, rdata[i]);
    for (int d = 0; d < 12; d++) $display("die %0d: %s", d, die_counters[d]);
  endtask

  // final tally of every model's own checks
  task automatic model_checks();
    int unsigned unexpected = 0;
    for (int p = 0; p < 8; p++) unexpected += peer_errors[p] - peer_expected[p];
    check(unexpected == 0, $sformatf("no unexpected SpaceWire protocol violation by the recorder (%0d)", unexpected));
    unexpected = 0;
    for (int d = 0; d < 12; d++) unexpected += die_errors[d] - die_expected[d];
    check(unexpected == 0 && contention == 0,
          $sformatf("no ONFI timing or protocol violation (%0d) and no bus contention (%0d)", unexpected, contention));
    check(other_packets == 0, "no unexpected packet from the recorder");
  endtask

  task automatic commands_test();
    int status;
    int unsigned value;
    int unsigned rdata[$];
    bytes_t vector;

    vector = '{8'hFE, 8'hF0, 8'h01, 8'h07, 8'h00, 8'h00, 8'h01};
    check(crc8(vector, vector.size()) == 8'h24, "testbench CRC-8 matches the worked vector");

    for (int p = 6; p < 8; p++) begin
      reg_read(p, 16'h0000, value, status);
      check(status == 0 && value == 32'h5353_5201, $sformatf("port %0d reads IDENTITY %08h (status %0d)", p, value, status));
      reg_write(p, 16'h0001, 32'h1234_5678 + p, status);
      reg_read(p, 16'h0001, value, status);
      check(status == 0 && value == 32'h1234_5678 + p, $sformatf("port %0d SCRATCH write and read back %08h", p, value));
    end
    command(6, 8'h01, 16'h0001, 1, '{}, status, rdata, 1);
    check(status == 1, $sformatf("bad CRC answered with status 1 (%0d)", status));
    command(6, 8'h05, 16'h0001, 1, '{}, status, rdata);
    check(status == 2, $sformatf("unknown command answered with status 2 (%0d)", status));
    command(6, 8'h01, 16'h0001, 0, '{}, status, rdata);
    check(status == 3, $sformatf("zero length answered with status 3 (%0d)", status));
    command(6, 8'h01, 16'h3000, 1, '{}, status, rdata);
    check(status == 4, $sformatf("missing window answered with status 4 (%0d)", status));
    command(6, 8'h01, 16'h00F8, 16, '{}, status, rdata);
    check(status == 4, $sformatf("register range beyond 256 answered with status 4 (%0d)", status));
    begin
      packet c = new();
      c.data = command_packet(8'h01, 8'h99, 16'h0000, 1, '{});
      c.endm = END_EEP;
      to_send[6].push_back(c);
      #30_000;
      check(replies[6].size() == 0, "command ending with EEP is dropped without a reply");
    end
    command(7, 8'h01, 16'h0000, 4, '{}, status, rdata);
    check(status == 0 && rdata.size() == 4 && rdata[0] == 32'h5353_5201, "four-register read on the redundant port");
  endtask

  task automatic record_test(output int sectors);
    int status;
    realtime stall_until;

    reg_write(6, 16'h0100, 1, status);
    check(status == 0, "record enabled");

    // short frames with stalls between bursts
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 6; p++) send_random(p, 4 + $urandom_range(6), 1, 300);
      #($urandom_range(40_000));
      peer_hold[6] = round[0];
    end
    peer_hold[6] = 0;

    // link errors on the instrument ports in mid-packet
    for (int p = 0; p < 6; p++) begin
      peer_expect[p] = 1;
      send_random(p, 3, 200, 400);
    end
    #20_000;
    inject[0] = INJ_PARITY;
    inject[1] = INJ_ESCAPE;
    inject[2] = INJ_DISCONNECT;
    inject[3] = INJ_REPLACE;
    inject[4] = INJ_BITFLIP;
    inject[5] = INJ_FCT;
    #60_000;
    begin
      bit ok;
      wait_links(300_000.0, ok);
      check(ok, "instrument links recover after injected errors");
    end
    for (int p = 0; p < 6; p++) peer_expect[p] = 0;

    // the recorder grants credit as fast as a peer can send while it records, so characters beyond credit
    // are sent while the ingest of port 3 refuses characters and its codec's receive buffer has filled
    reg_write(6, 16'h1300, 0, status);
    check(status == 0, "ingest of port 3 disabled to stop its credit");
    peer_expect[3] = 1;
    send_random(3, 1, 400, 400, 1);
    #30_000;
    begin
      int unsigned resets = peer_resets[3];
      realtime limit = $realtime + 100_000.0;
      bit ok;
      inject[3] = INJ_CREDIT;
      while (peer_resets[3] == resets && $realtime < limit) #1000;
      check(peer_resets[3] != resets, "characters beyond credit on port 3 reset its link");
      reg_write(6, 16'h1300, 1, status);
      check(status == 0, "ingest of port 3 enabled again");
      wait_links(300_000.0, ok);
      check(ok, "port 3 link recovers after its credit error");
    end
    peer_expect[3] = 0;

    // port reset of one instrument port alone, in mid-packet
    // a port reset empties the codec's receive buffer, so up to its 64 characters are lost on top of what a
    // link reset loses, however long ago they arrived
    send_random(2, 4, 300, 600);
    #10_000;
    peer_expect[2] = 1;
    peer_uncertain_ns[2] = 5000.0;
    peer_uncertain_chars[2] = 65;
    reg_write(6, 16'h0A00, 32'h17, status);
    check(status == 0, "port reset of instrument port 2 set");
    reg_write(6, 16'h0A00, 32'h07, status);
    check(status == 0, "port reset of instrument port 2 cleared");
    begin
      bit ok;
      wait_links(300_000.0, ok);
      check(ok, "instrument port 2 link recovers after its port reset");
    end
    peer_expect[2] = 0;
    #5_000;
    peer_uncertain_ns[2] = 1500.0;
    peer_uncertain_chars[2] = 1;

    for (int p = 0; p < 6; p++) send_random(p, 6, 1, 200);
    wait_sent(2_000_000.0);

    reg_write(6, 16'h0101, 1, status);
    check(status == 0, "flush command accepted");
    begin
      bit ok;
      wait_recorded(10_000_000.0, ok);
      check(ok, "recorder idle after the flush: start phase over, pages closed and programmed");
    end
    begin
      int failures_before = failed;
      check_recording("record", sectors);
      if (failed > failures_before) diagnostics();
    end
  endtask

  task automatic playback_test(int sectors);
    int status;
    int unsigned first_page;
    reg_write(6, 16'h0104, 1, status);
    check(status == 0, "playback stream 0 started from the beginning");
    // stream 1 starts after the first recorded page, so its first part of a port may continue a packet
    if (recorded_pages == null || !recorded_pages.global_seen.first(first_page)) first_page = 0;
    reg_write(7, 16'h0109, first_page, status);
    check(status == 0, $sformatf("playback stream 1 cursor set to page %0d", first_page));
    reg_write(7, 16'h0108, 2, status);
    check(status == 0, "playback stream 1 started after its cursor");
    check_playback("playback stream 0", 6, sectors);
    check_playback("playback stream 1", 7, sectors, 0, longint'(first_page) + 1);
  endtask

  // long runs, selected by +test and run outside CI

  // figures of the specification that the long runs check against
  localparam int SHORTEST_PACKET = 6;
  localparam real PLAYBACK_CHARS_PER_S = 19.0e6;
  localparam int BCH_T = 16;

  // +break=<test> damages the stimulus or the expectation of one long run, so that its checks are seen to fail
  string break_test = "";

  initial void'($value$plusargs("break=%s", break_test));

  // characters received on each platform port, sampled every 100 µs while rate_sampling is set
  bit rate_sampling = 0;
  realtime rate_time[$];
  int unsigned rate_chars[2][$];

  initial begin
    forever begin
      #100_000;
      if (rate_sampling) begin
        rate_time.push_back($realtime);
        rate_chars[0].push_back(port[6].peer.rx_chars);
        rate_chars[1].push_back(port[7].peer.rx_chars);
      end
    end
  end

  // every packet sent in the last span before a core reset may still have been in the recorder's
  // buffers, so it may be lost
  task automatic mark_lost_before(realtime span);
    #5_000;
    for (int p = 0; p < 6; p++)
      foreach (sent[p][i])
        if (sent[p][i].sent_time > $realtime - span) begin
          sent[p][i].uncertain = 1;
          sent[p][i].maybe_lost = 1;
          sent[p][i].sure = 0;
        end
  endtask

  task automatic start_streams(bit both);
    int status;
    reg_write(6, 16'h0104, 1, status);
    check(status == 0, "playback stream 0 started");
    if (both) begin
      reg_write(7, 16'h0108, 1, status);
      check(status == 0, "playback stream 1 started");
    end
  endtask

  task automatic stop_streams();
    int status;
    reg_write(6, 16'h0104, 4, status);
    reg_write(7, 16'h0108, 4, status);
    #200_000;
  endtask

  task automatic wait_pages_written(int unsigned count, real timeout, output int unsigned written);
    int status;
    realtime limit = $realtime + timeout;
    do begin
      #20_000;
      reg_read(6, 16'h0111, written, status);
    end while ((status != 0 || written < count) && $realtime < limit);
    if (status != 0) written = 0;
  endtask

  task automatic wait_drained(real timeout);
    realtime limit = $realtime + timeout;
    bit busy;
    do begin
      #1000;
      busy = 0;
      for (int p = 0; p < 6; p++) busy |= peer_pending[p] > 0 || to_send[p].size() > 0;
    end while (busy && $realtime < limit);
  endtask

  task automatic wait_started(real timeout, output bit ok);
    int status;
    int unsigned state;
    realtime limit = $realtime + timeout;
    do begin
      #20_000;
      reg_read(6, 16'h0103, state, status);
      ok = status == 0 && state[23:22] == 2'd3;
    end while (!ok && $realtime < limit);
  endtask

  // each platform port carries at least 19 MB/s in every window that starts a settling time after its
  // first playback character
  function automatic void check_windows(string what, int window_ms, int settle_samples);
    int steps = window_ms * 10;
    for (int k = 0; k < 2; k++) begin
      int first = -1;
      int windows = 0;
      int unsigned fewest = '1;
      realtime fewest_at = 0;
      int unsigned required = int'(PLAYBACK_CHARS_PER_S * window_ms / 1000.0);
      int unsigned slowest_ms = '1;
      for (int i = 1; i < rate_chars[k].size() && first < 0; i++)
        if (rate_chars[k][i] != rate_chars[k][0]) first = i - 1;
      if (first >= 0)
        for (int i = first + settle_samples; i + steps < rate_chars[k].size(); i++) begin
          int unsigned count = rate_chars[k][i + steps] - rate_chars[k][i];
          windows++;
          if (count < fewest) begin
            fewest = count;
            fewest_at = rate_time[i];
          end
          if (i + 10 < rate_chars[k].size() && rate_chars[k][i + 10] - rate_chars[k][i] < slowest_ms)
            slowest_ms = rate_chars[k][i + 10] - rate_chars[k][i];
        end
      $display("%s port %0d: slowest 1 ms inside the windows carried %0d characters", what, 6 + k, slowest_ms);
      check(windows > 0 && fewest >= required,
            $sformatf("%s port %0d: %0d windows of %0d ms, fewest %0d characters (%.3f MB/s) in the window from %0.1f us, %0d required",
                      what, 6 + k, windows, window_ms, fewest, fewest / (window_ms * 1000.0), fewest_at / 1000.0,
                      required));
    end
  endfunction

  // a stream that is stopped or still playing has played a prefix of its packets
  task automatic check_played_prefix(string what, int p, longint unsigned first_global = 0);
    playback_joiner joiner[6];
    int errors = 0;
    int parts = 0;
    for (int port = 0; port < 6; port++) begin
      joiner[port] = new(port);
      foreach (playback[p][i]) joiner[port].add(playback[p][i]);
      errors += joiner[port].errors;
      parts += joiner[port].parts;
    end
    playback[p].delete();
    check(errors == 0 && parts > 0, $sformatf("%s: %0d playback packets well formed", what, parts));
    for (int port = 0; port < 6; port++) begin
      packet played[$];
      packet expected[$];
      int matched, lost, mismatches;
      if (recorded_pages != null) void'(recorded_pages.port_packets(port, played, first_global));
      foreach (played[i])
        if (!played[i].opens_run && expected.size() < joiner[port].joined.size()) expected.push_back(played[i]);
      mismatches = compare_packets($sformatf("%s port %0d", what, port), expected, joiner[port].joined, 0, matched,
                                   lost);
      check(mismatches == 0 && joiner[port].joined.size() > 0,
            $sformatf("%s port %0d: %0d rejoined, the first %0d of %0d recorded, %0d discarded", what, port,
                      joiner[port].joined.size(), matched, played.size(), joiner[port].discarded));
    end
  endtask

  // flash content without the comparison, for checks in mid-run
  task automatic dump_pages(page_checker pages);
    pages.page_bits = $clog2(PAGES);
    flash_image.delete();
    flash_failed.delete();
    failed_image.delete();
    dumps_done = 0;
    ->dump_flash;
    wait (dumps_done == 12);
    foreach (flash_image[key]) pages.check_page(int'(key >> 32), int'(key & 32'hFFFF_FFFF), flash_image[key],
                                                 flash_failed.exists(key));
  endtask

  // six instruments at full rate with packets of each length while both platform ports play back. At or
  // above the shortest packet no credit is withheld; below it credit may be withheld; no packet is dropped
  task automatic rates_test();
    int status, sectors;
    int sizes[$] = '{8, 16, 32, 64, 2, 1};
    int phase_us = 2000;
    int unsigned written;
    bit ok;
    void'($value$plusargs("phase_us=%d", phase_us));

    // the start phase runs on the short busy times, because only recording and playback are measured
    wait_started(50_000_000.0, ok);
    check(ok, "start phase over");
    t_prog = 600_000.0;
    t_bers = 3_000_000.0;
    t_r = 50_000.0;
    reg_write(6, 16'h0100, 1, status);
    check(status == 0, "record enabled");

    // long packets first, so that both streams have pages to play through every phase
    for (int p = 0; p < 6; p++) send_random(p, 50, 1000, 1000, 1);
    wait_pages_written(8, 30_000_000.0, written);
    check(written >= 8, $sformatf("%0d pages written before playback starts", written));
    start_streams(1);
    wait_drained(30_000_000.0);

    foreach (sizes[k]) begin
      int size = sizes[k];
      int count = (size < SHORTEST_PACKET ? phase_us / 2 : phase_us) * 20 / (size + 1);
      int unsigned withheld_before[6], waits_before[6], played_before[2];
      int unsigned withheld = 0, waits = 0, value;
      real played_rate[2];
      realtime start, duration;
      for (int i = 0; i < 6; i++) begin
        reg_read(6, 16'h1008 + 16'h0100 * i, withheld_before[i], status);
        waits_before[i] = peer_credit_waits[i];
      end
      for (int j = 0; j < 2; j++) played_before[j] = peer_rx_chars[6 + j];
      start = $realtime;
      for (int p = 0; p < 6; p++) send_random(p, count, size, size, 1);
      if (break_test == "rates" && k == 0) begin
        // ingest 0 refuses characters for a while, so its credit is withheld
        #300_000;
        reg_write(6, 16'h1000, 0, status);
        #200_000;
        reg_write(6, 16'h1000, 1, status);
      end
      wait_drained(50_000_000.0);
      duration = $realtime - start;
      for (int j = 0; j < 2; j++) played_rate[j] = (peer_rx_chars[6 + j] - played_before[j]) / duration * 1e9;
      #20_000;
      for (int i = 0; i < 6; i++) begin
        reg_read(6, 16'h1008 + 16'h0100 * i, value, status);
        withheld += value - withheld_before[i];
        waits += peer_credit_waits[i] - waits_before[i];
      end
      if (size >= SHORTEST_PACKET)
        check(withheld == 0 && waits == 0,
              $sformatf("%0d-byte packets at full rate, %0d a port in %0.1f us: ingests withheld %0d cycles, instruments waited %0d characters for credit",
                        size, count, duration / 1000.0, withheld, waits));
      else
        $display("%0t below the shortest packet, %0d-byte packets, %0d a port in %0.1f us: ingests withheld %0d cycles, instruments waited %0d characters for credit",
                 $realtime, size, count, duration / 1000.0, withheld, waits);
      check(played_rate[0] >= 0.9 * PLAYBACK_CHARS_PER_S && played_rate[1] >= 0.9 * PLAYBACK_CHARS_PER_S,
            $sformatf("%0d-byte phase: both platform ports busy with playback (%.2f and %.2f M characters/s)", size,
                      played_rate[0] / 1e6, played_rate[1] / 1e6));
    end

    stop_streams();
    reg_write(6, 16'h0101, 1, status);
    wait_recorded_check(100_000_000.0);
    for (int i = 0; i < 6; i++) begin
      int unsigned packets;
      reg_read(6, 16'h1005 + 16'h0100 * i, packets, status);
      check(status == 0 && packets == sent[i].size(),
            $sformatf("no packet dropped on port %0d: %0d sent, %0d taken by its ingest", i, sent[i].size(), packets));
    end
    check_recording("full rate", sectors);
    check_played_prefix("full-rate playback stream 0", 6);
    check_played_prefix("full-rate playback stream 1", 7);
  endtask

  // both platform ports play back while six instruments record at full rate with the dies at maximum tPROG
  // and tBERS; every window of window_ms carries at least 19 MB/s on each platform port
  task automatic playback_rate_test();
    int status, sectors;
    int window_ms = 100;
    int play_ms;
    int unsigned written, erases_before, erases_after;
    int unsigned waits_before[6];
    int unsigned waits = 0;
    bit queued = 1;
    bit ok;
    void'($value$plusargs("window_ms=%d", window_ms));
    play_ms = window_ms + 3;
    void'($value$plusargs("play_ms=%d", play_ms));
    wait_started(50_000_000.0, ok);
    check(ok, "start phase over");
    t_prog = 900_000.0;
    t_bers = 10_000_000.0;
    t_r = 50_000.0;
    reg_write(6, 16'h0100, 1, status);
    check(status == 0, "record enabled");

    // 20 packets of 1,000 bytes take 1 ms at full rate
    for (int p = 0; p < 6; p++) send_random(p, (play_ms + 8) * 20, 1000, 1000, 1);
    wait_pages_written(12, 30_000_000.0, written);
    check(written >= 12, $sformatf("%0d pages written before playback starts", written));
    reg_read(6, 16'h0112, erases_before, status);
    for (int i = 0; i < 6; i++) waits_before[i] = peer_credit_waits[i];
    start_streams(1);
    rate_sampling = 1;
    if (break_test == "playback") begin
      // the user of port 6 holds its credit for 2 ms
      #((play_ms / 2) * 1e6);
      peer_hold[6] = 1;
      #2_000_000;
      peer_hold[6] = 0;
      #((play_ms - play_ms / 2 - 2) * 1e6);
    end else #(play_ms * 1e6);
    rate_sampling = 0;
    reg_read(6, 16'h0112, erases_after, status);
    for (int i = 0; i < 6; i++) begin
      waits += peer_credit_waits[i] - waits_before[i];
      queued &= peer_pending[i] > 0;
    end
    check(erases_after > erases_before, $sformatf("%0d erases at maximum tBERS during the measurement",
                                                  erases_after - erases_before));
    check(waits == 0 && queued, $sformatf("six instruments recorded at full rate through the measurement (%0d characters waited for credit, data left %0d)",
                                          waits, queued));
    check_windows("playback at maximum tPROG and tBERS", window_ms, 10);

    stop_streams();
    wait_drained(50_000_000.0);
    reg_write(6, 16'h0101, 1, status);
    wait_recorded_check(100_000_000.0);
    check_recording("recording under playback at maximum tPROG and tBERS", sectors);
    check_played_prefix("playback stream 0 at maximum tPROG and tBERS", 6);
    check_played_prefix("playback stream 1 at maximum tPROG and tBERS", 7);
  endtask

  // a program failure while six instruments send at full rate: exactly the failed page's sectors are
  // missing, it is reported, and playback crosses it
  task automatic program_fail_test();
    int status, sectors;
    int unsigned lost, retired, last_lost, programs, cursor;
    realtime fail_time = 0;
    bit busy_at_failure = 1;
    bit found = 0;
    int unsigned failed_global = 0;
    int failed_sectors[$];
    reg_write(6, 16'h0100, 1, status);
    for (int p = 0; p < 6; p++) send_random(p, 600, 1, 300);

    // the failure must hit a recording page, not a bad-block table page of the start phase
    wait_pages_written(2, 20_000_000.0, programs);
    check(programs >= 2, $sformatf("recording reaches the flash before the failure is injected (%0d pages written)", programs));
    if (break_test != "program_fail") fail_request[5] = 1;
    begin
      realtime limit = $realtime + 5_000_000.0;
      while (die_program_fails[5] == 0 && $realtime < limit) #1000;
      fail_time = $realtime;
      for (int p = 0; p < 6; p++) busy_at_failure &= peer_pending[p] > 0;
    end
    check(die_program_fails[5] == 1 && busy_at_failure,
          $sformatf("program failure on die 5 at %0.1f us while every instrument port was still sending", fail_time / 1000.0));
    wait_sent(50_000_000.0);
    reg_write(6, 16'h0101, 1, status);
    wait_recorded_check(50_000_000.0);
    reg_read(6, 16'h0114, lost, status);
    reg_read(6, 16'h0113, retired, status);
    reg_read(6, 16'h0115, last_lost, status);
    check_recording("after a program failure", sectors, 1);

    // the failed page as it was sent to the die
    foreach (failed_image[key]) begin
      longint unsigned map[MAP_WORDS];
      bit ok;
      for (int w = 0; w < MAP_WORDS; w++) map[w] = recorded_pages.map_word(failed_image[key], MAP_A, w, ok);
      found = 1;
      failed_global = map[0][63:32];
      for (int k = 0; k < 16; k++)
        if (map[2 + k][3]) failed_sectors.push_back({map[2 + k][2:0], map[2 + k][63:40]});
    end
    check(found && lost == 1 && retired >= 1 && last_lost == failed_global,
          $sformatf("program failure reported: %0d lost pages, %0d retired blocks, last lost page %0d, failed page %0d",
                    lost, retired, last_lost, failed_global));
    for (int p = 0; p < 6; p++) begin
      int unsigned closed;
      bit present[int unsigned];
      int missing[$];
      int held[$];
      int unexpected = 0;
      reg_read(6, 16'h1003 + 16'h0100 * p, closed, status);
      foreach (recorded_pages.by_order[key])
        if ((key >> 56) == p) present[recorded_pages.by_order[key].seq & 24'hFFFFFF] = 1;
      for (int unsigned s = 0; s < closed; s++) if (!present.exists(s)) missing.push_back(s);
      // an unpacked array of queues in a task loses entries in Verilator 5.046, so one flat queue is filtered
      foreach (failed_sectors[i]) if (failed_sectors[i] >> 24 == p) held.push_back(failed_sectors[i] & 24'hFFFFFF);
      foreach (held[i]) if (present.exists(held[i])) unexpected++;
      held.sort();
      if (missing.size() != held.size()) unexpected++;
      else foreach (missing[i]) if (missing[i] != held[i]) unexpected++;
      check(status == 0 && unexpected == 0,
            $sformatf("port %0d: %0d sectors closed, missing %p, failed page held %p", p, closed, missing, held));
    end

    // playback from a few pages before the lost one to a few after it
    cursor = failed_global > 3 ? failed_global - 3 : 0;
    reg_write(6, 16'h0105, cursor, status);
    reg_write(6, 16'h0104, 2, status);
    check(status == 0, $sformatf("playback stream 0 started after page %0d", cursor));
    begin
      int unsigned played = 0;
      realtime limit = $realtime + 30_000_000.0;
      do begin
        #100_000;
        reg_read(6, 16'h0105, played, status);
      end while (played < failed_global + 3 && $realtime < limit);
      check(played >= failed_global + 3, $sformatf("playback passes the lost page %0d (cursor at %0d)", failed_global, played));
    end
    stop_streams();
    check_played_prefix("playback across the lost page", 6, longint'(cursor) + 1);
  endtask

  // a core reset in mid-record once every die has started its second block, the tail search against the
  // flash, recording continued, and a core reset in mid-playback
  task automatic reset_record_test();
    int status, sectors;
    bit ok;
    int unsigned written, tail;
    realtime reset_at;
    int unsigned newest = 0;
    page_checker flash_before = new();
    int needed = 12 * PAGES + 12;
    void'($value$plusargs("reset_pages=%d", needed));
    reg_write(6, 16'h0100, 1, status);
    for (int p = 0; p < 6; p++) send_random(p, needed * 16 * 1024 * 6 / 5 / 6 / 300, 1, 600);

    wait_pages_written(needed, 60_000_000.0, written);
    check(written >= needed, $sformatf("%0d pages written before the core reset, every die into its second block", written));
    for (int p = 0; p < 8; p++) peer_expect[p] = 1;
    reset_at = $realtime;
    osc_running = 0;
    #8_000;
    osc_running = 1;

    // a packet waits in its ingest for as long as the start phase lasts, so whatever was sent before the
    // reset and not yet programmed may be lost; the comparison then requires that the loss is a tail
    mark_lost_before($realtime);
    wait_links(400_000.0, ok);
    check(ok, "links recover after a core reset in mid-record");
    for (int p = 0; p < 8; p++) peer_expect[p] = 0;
    wait_started(20_000_000.0, ok);
    check(ok, "start phase ends after the core reset");

    // the tail that the search found is the page after the newest in flash
    dump_pages(flash_before);
    foreach (flash_before.global_seen[g]) newest = g;
    reg_read(6, 16'h0110, tail, status);
    if (break_test == "reset") tail++;
    check(status == 0 && flash_before.errors == 0 && tail == newest + 1,
          $sformatf("tail found after the reset: TAIL %0d, newest page in flash %0d of %0d", tail, newest, flash_before.pages));

    reg_write(6, 16'h0100, 1, status);
    for (int p = 0; p < 6; p++) send_random(p, 100, 1, 300);
    wait_sent(50_000_000.0);
    reg_write(6, 16'h0101, 1, status);
    wait_recorded_check(50_000_000.0);
    check_recording("around a core reset in mid-record", sectors);
    check_fill_order(newest);
    check_lost_tail(reset_at);

    // playback: stream 0 from the oldest page is reset in mid-playback, then stream 0 plays from the oldest
    // page again and stream 1 from a few pages before the reset's tail to the end
    start_streams(0);
    #2_000_000;
    for (int p = 0; p < 8; p++) peer_expect[p] = 1;
    osc_running = 0;
    #8_000;
    osc_running = 1;
    wait_links(400_000.0, ok);
    check(ok, "links recover after a core reset in mid-playback");
    for (int p = 0; p < 8; p++) peer_expect[p] = 0;
    wait_started(20_000_000.0, ok);
    playback[6].delete();
    playback[7].delete();
    start_streams(0);
    reg_write(7, 16'h0109, newest - 4, status);
    reg_write(7, 16'h0108, 2, status);
    check(status == 0, $sformatf("playback stream 1 started after page %0d", newest - 4));
    // a stream may wait 1.31 ms for a die (program, then its page read), so its end is taken after 2 ms without
    // a packet
    begin
      realtime limit = $realtime + 60_000_000.0;
      realtime quiet_since = $realtime;
      int last = 0;
      while ($realtime < limit && (last == 0 || $realtime - quiet_since < 2_000_000.0)) begin
        #5000;
        if (playback[7].size() != last) quiet_since = $realtime;
        last = playback[7].size();
      end
    end
    stop_streams();
    check_playback("playback after a core reset in mid-playback, stream 1 to the end", 7, sectors, 0,
                   longint'(newest) - 3);
    check_played_prefix("playback after a core reset in mid-playback, stream 0 from the oldest page", 6);
  endtask

  // each die fills its pages in ascending order, and pages written after the reset follow the old tail
  function automatic void check_fill_order(int unsigned newest_before);
    int unsigned last_global[int];
    int unsigned last_row[int];
    int disorder = 0;
    int after = 0;
    foreach (recorded_pages.global_seen[g]) begin
      int die = recorded_pages.global_seen[g] >> 24;
      int row = recorded_pages.global_seen[g] & 24'hFFFFFF;
      if (last_row.exists(die) && row <= last_row[die]) begin
        disorder++;
        if (disorder <= 5) $display("die %0d: page %0d at row %0d after page %0d at row %0d", die, g, row,
                                    last_global[die], last_row[die]);
      end
      last_row[die] = row;
      last_global[die] = g;
      if (g > newest_before) after++;
    end
    check(disorder == 0 && after > 0,
          $sformatf("every die filled in ascending order across the reset, %0d pages after the old tail", after));
  endfunction

  // what a core reset loses of the packets sent before it is a tail of each port's stream
  function automatic void check_lost_tail(realtime reset_at);
    for (int p = 0; p < 6; p++) begin
      int last_arrived = -1;
      int holes = 0;
      int sent_before = 0;
      foreach (sent[p][i])
        if (sent[p][i].sent_time < reset_at) begin
          sent_before++;
          if (sent[p][i].arrived) last_arrived = i;
        end
      for (int i = 0; i < last_arrived; i++) if (!sent[p][i].arrived) holes++;
      check(holes == 0 && last_arrived >= 0,
            $sformatf("port %0d: the reset lost only a tail, %0d of %0d packets sent before it recorded, %0d holes", p,
                      last_arrived + 1, sent_before, holes));
    end
  endfunction

  // links, one command, a few packets recorded and their page played back, short enough for a netlist
  task automatic smoke_test();
    int status, sectors;
    int unsigned value;
    reg_read(6, 16'h0000, value, status);
    check(status == 0 && value == 32'h5353_5201, $sformatf("port 6 reads IDENTITY %08h (status %0d)", value, status));
    reg_write(6, 16'h0100, 1, status);
    check(status == 0, "record enabled");
    for (int p = 0; p < 6; p++) send_random(p, 4, 1, 200);
    wait_sent(2_000_000.0);
    reg_write(6, 16'h0101, 1, status);
    check(status == 0, "flush command accepted");
    wait_recorded_check(10_000_000.0);
    check_recording("smoke", sectors);
    reg_write(6, 16'h0104, 1, status);
    check(status == 0, "playback stream 0 started from the beginning");
    check_playback("smoke playback", 6, sectors);
  endtask

  // six long packets recorded together interleave by sector, and playback returns each as parts that the
  // user rejoins; a short packet goes first on every port because the first part after a start is discarded
  task automatic interleaved_test();
    int status, sectors;
    reg_write(6, 16'h0100, 1, status);
    for (int p = 0; p < 6; p++) send_random(p, 1, 16, 16, 1);
    wait_sent(2_000_000.0);
    for (int p = 0; p < 6; p++) send_random(p, 1, 8192, 8192, 1);
    for (int p = 0; p < 6; p++) send_random(p, 2, 100, 100, 1);
    wait_sent(20_000_000.0);
    reg_write(6, 16'h0101, 1, status);
    wait_recorded_check(20_000_000.0);
    check_recording("interleaved long packets", sectors);
    reg_write(6, 16'h0104, 1, status);
    check(status == 0, "playback stream 0 started from the beginning");
    check_playback("interleaved long packets playback", 6, sectors);
  endtask

  // whole pages with t bit errors in sectors 0 and 15 on every read: the parity written is the bit-exact
  // model's, and both decoders correct every pattern
  task automatic bch_test();
    int status, sectors;
    int errors = BCH_T;
    int slots_with_errors = 0;
    int full_pages = 0;
    string dump_name = "";
    void'($value$plusargs("sector_errors=%d", errors));
    sector_errors = errors;
    reg_write(6, 16'h0100, 1, status);
    for (int p = 0; p < 6; p++) send_random(p, 60, 1, 1000);
    wait_sent(20_000_000.0);
    reg_write(6, 16'h0101, 1, status);
    wait_recorded_check(20_000_000.0);
    check_recording("t errors in sectors 0 and 15", sectors);
    foreach (recorded_pages.by_order[key]) begin
      if (recorded_pages.by_order[key].slot == 0 || recorded_pages.by_order[key].slot == 15) slots_with_errors++;
      if (recorded_pages.by_order[key].slot == 15) full_pages++;
    end
    check(full_pages >= 4, $sformatf("%0d full pages, %0d sectors in slots 0 and 15", full_pages, slots_with_errors));

    // every written sector goes to the bit-exact model after the run
    if ($value$plusargs("bch_dump=%s", dump_name)) write_bch_dump(dump_name, errors);

    start_streams(1);
    check_playback("playback with t errors in sectors 0 and 15, stream 0", 6, sectors);
    check_playback("playback with t errors in sectors 0 and 15, stream 1", 7, sectors, 0);
    for (int i = 0; i < 2; i++) begin
      int unsigned rdata[$];
      command(6, 8'h01, 16'h2000 + 16'h0100 * i, 3, '{}, status, rdata);
      check(status == 0 && rdata.size() == 3 && rdata[0] == sectors && rdata[2] == 0
            && rdata[1] == errors * slots_with_errors,
            $sformatf("decoder %0d: %0d sectors decoded of %0d, %0d bits corrected of %0d injected, %0d uncorrectable", i,
                      rdata.size() > 0 ? rdata[0] : -1, sectors, rdata.size() > 1 ? rdata[1] : -1,
                      errors * slots_with_errors, rdata.size() > 2 ? rdata[2] : -1));
    end
  endtask

  // one line a written sector slot with its 1,068 bytes, and one a slot that is read with errors, with the
  // bit positions the die model flips (byte position / 8, bit position % 8 counted from the lsb)
  task automatic write_bch_dump(string name, int errors);
    int file = $fopen(name, "w");
    bit first = 1;
    if (file == 0) begin
      check(0, $sformatf("BCH dump %s opened", name));
      return;
    end
    foreach (flash_image[key]) begin
      int die = int'(key >> 32);
      int row = int'(key & 32'hFFFF_FFFF);
      longint unsigned map[MAP_WORDS];
      bit ok;
      if (flash_failed.exists(key) || (row >> $clog2(PAGES)) < 4) continue;
      for (int w = 0; w < MAP_WORDS; w++) map[w] = recorded_pages.map_word(flash_image[key], MAP_A, w, ok);
      if (map[1][15:8] == 8'hBB) continue;
      for (int k = 0; k < 16; k++) begin
        if (!map[2 + k][3]) continue;
        $fwrite(file, "sector %0d %0d %0d ", die, row, k);
        for (int i = 0; i < SECTOR_SLOT; i++) begin
          byte unsigned b = flash_image[key][SECTOR_SLOT * k + i];
          if (first && break_test == "bch" && i == SECTOR_SLOT - 1) b ^= 8'h10;
          $fwrite(file, "%02h", b);
        end
        $fwrite(file, "\n");
        first = 0;
        if (errors > 0 && (k == 0 || k == 15)) begin
          int positions[$];
          positions = error_bits[(longint'(die) << 40) | (longint'(row) << 8) | k];
          $fwrite(file, "errors %0d %0d %0d", die, row, k);
          foreach (positions[i]) $fwrite(file, " %0d", positions[i] - SECTOR_SLOT * k * 8);
          $fwrite(file, "\n");
        end
      end
    end
    $fclose(file);
  endtask

  task automatic scrub_test();
    int status, sectors;
    int unsigned scrub;
    record_test(sectors);
`ifndef GATE_LEVEL
    if (break_test == "scrub")
      for (int i = 0; i < 512; i++) dut.core.record_manager.tables.banks[0].cells[i][3] ^= 1'b1;
`endif
    playback_test(sectors);
    reg_read(6, 16'h0117, scrub, status);
    check(status == 0 && scrub == 0, $sformatf("manager table RAM: no scrubber correction or double error (%08h)", scrub));
    for (int i = 0; i < 6; i++) begin
      int unsigned corrected, uncorrectable;
      reg_read(6, 16'h1009 + 16'h0100 * i, corrected, status);
      reg_read(6, 16'h100A + 16'h0100 * i, uncorrectable, status);
      check(status == 0 && corrected == 0 && uncorrectable == 0,
            $sformatf("ingest %0d RAM: no scrubber correction or double error (%0d, %0d)", i, corrected, uncorrectable));
      reg_read(6, 16'h1807 + 16'h0100 * i, corrected, status);
      reg_read(6, 16'h1808 + 16'h0100 * i, uncorrectable, status);
      check(status == 0 && corrected == 0 && uncorrectable == 0,
            $sformatf("flash channel %0d page buffer and header RAM: no scrubber correction or double error (%08h, %08h)",
                      i, corrected, uncorrectable));
    end
    for (int i = 0; i < 2; i++) begin
      int unsigned rdata[$];
      int unsigned transmit, transmit_bad;
      command(6, 8'h01, 16'h2000 + 16'h0100 * i, 6, '{}, status, rdata);
      check(status == 0 && rdata.size() == 6 && rdata[0] > 0 && rdata[1] == 0 && rdata[2] == 0,
            $sformatf("playback decoder %0d: no false correction by the sector code (%p)", i, rdata));
      check(status == 0 && rdata.size() == 6 && rdata[4] == 0 && rdata[5] == 0,
            $sformatf("playback decoder %0d read-ahead RAM: no scrubber correction or double error", i));
      reg_read(6, 16'h2205 + 16'h0100 * i, transmit, status);
      reg_read(6, 16'h2206 + 16'h0100 * i, transmit_bad, status);
      check(status == 0 && transmit == 0 && transmit_bad == 0,
            $sformatf("platform transmitter %0d sector RAM: no scrubber correction or double error (%08h, %08h)", i,
                      transmit, transmit_bad));
    end
  endtask

  // a core reset by oscillator loss, then a command as soon as the platform link runs again
  task automatic core_reset_test();
    int status;
    int unsigned value;
    bit ok;
    for (int p = 0; p < 8; p++) peer_expect[p] = 1;
    send_random(0, 4, 200, 400);
    #5_000;
    osc_running = 0;
    #8_000;
    check(dut.rst_core == 3'b111, "oscillator loss holds the core in reset");
    osc_running = 1;
    wait (dut.rst_core == 3'b000);
    @(posedge dut.clk_core);
`ifndef GATE_LEVEL
    check(dut.core.running[6] == 3'b000 && dut.core.rx_valid[6] == 3'b000,
          "platform port neither running nor offering a character in the first cycle after the core reset");
`endif
    wait_links(400_000.0, ok);
    check(ok, "all links recover after the core reset");
    for (int p = 0; p < 8; p++) peer_expect[p] = 0;
    reg_read(6, 16'h0000, value, status);
    check(status == 0 && value == 32'h5353_5201, "first command after the core reset is answered");
    reg_read(6, 16'h0001, value, status);
    check(status == 0 && value == 0, $sformatf("SCRATCH back at its reset value after the core reset (%08h)", value));
  endtask

  `include "test_cut.svh"
  `include "test_fill.svh"
  `include "test_lastblock.svh"

  initial begin
    bit ok;
    int sectors;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("debug_port=%d", debug_port));
    $display("tb_ssr: test %s, %0d blocks of %0d pages a die", test_name, BLOCKS, PAGES);

    wait_links(400_000.0, ok);
    check(ok, "all eight links reach Run");
    if (!ok) for (int p = 0; p < 8; p++) $display("port %0d: %s", p, peer_counters[p]);

    if (ok) begin
      case (test_name)
        "rates": rates_test();
        "playback": playback_rate_test();
        "program_fail": program_fail_test();
        "reset": reset_record_test();
        "scrub": scrub_test();
        "interleaved": interleaved_test();
        "bch": bch_test();
        "smoke": smoke_test();
        "cut": cut_test();
        "fill_channel": fill_channel_test();
        "fill_all": fill_all_test();
        "last_block_fail", "last_block_timeout", "last_block_open", "last_block_channel": last_block_test(test_name);
        default: begin
          commands_test();
          record_test(sectors);
          playback_test(sectors);
          core_reset_test();
        end
      endcase
    end

    #10_000;
    if (failed > 0) diagnostics();
    model_checks();
    $display("simulated %0.3f ms", $realtime / 1e6);
    $display("%0d passed, %0d failed", passed, failed);
    // the result is the summary line; $finish rather than $fatal lets a coverage build write its data
    $finish;
  end

  initial begin
    real limit_ms = 200.0;
    void'($value$plusargs("limit_ms=%f", limit_ms));
    #(limit_ms * 1e6);
    $display("ERROR time-out at %0.1f ms", limit_ms);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_ssr timed out");
  end

endmodule
