  // last good block of die 0 retired by a failed program

  localparam int LAST_BLOCK_ROUNDS = 6;
  localparam int LAST_BLOCK_ROUNDS_AFTER = 8;
  localparam int LAST_BLOCK_BURST = 150;

  bit last_block_ready = 0;
  bit last_block_channel = 0;
  bit last_block_timeout = 0;
  real last_block_program_ns = 0.0;

  function automatic bit last_block_run(string name);
    return name == "last_block_fail" || name == "last_block_timeout" || name == "last_block_open"
           || name == "last_block_channel";
  endfunction

  function automatic int last_block_row(int block, int page);
    return (block << $clog2(PAGES)) | page;
  endfunction

  // die 0 keeps only block 4, dies 1 (or 3 with last_block_channel) and 2 keep blocks 4 up, and pages 0 to 5
  // of block 4 on dies 0 and 2 hold the earlier pages 248 to 259
  initial begin
    string name = "";
    void'($value$plusargs("test=%s", name));
    if (last_block_run(name)) begin
      last_block_channel = name == "last_block_channel";
      last_block_timeout = name == "last_block_timeout";
      fill_good[4] = 1;
      for (int b = 4; b < BLOCKS; b++) begin
        fill_good[(longint'(last_block_channel ? 3 : 1) << 32) | b] = 1;
        fill_good[(longint'(2) << 32) | b] = 1;
      end
      fill_prepare(0);
      for (int p = 0; p < 6; p++) begin
        fill_images[last_block_row(4, p)] = fill_map_page(0, 4, p, 2, 248 + 2 * p);
        fill_images[(longint'(2) << 32) | last_block_row(4, p)] = fill_map_page(2, 4, p, 0, 249 + 2 * p);
      end
      fill_earlier = 260;
      fill_capacity -= 12;
      last_block_program_ns = $urandom_range(900, 600) * 1000.0;
      fill_ready = 1;
      last_block_ready = 1;
    end
  end

  // die hooks once the flash is loaded
  initial begin
    wait (last_block_ready);
    #2;
    // the harness marks block 6 of die 3 factory bad, which the tables of last_block_channel call good
    if (last_block_channel) die[3].model.factory_bad.delete(6);
    if (last_block_timeout && break_test != "last_block") die[0].model.set_program_time(last_block_row(4, 6), 1.0e12);
    else die[0].model.set_program_time(last_block_row(4, 6), last_block_program_ns);
    if (!last_block_timeout && break_test != "last_block") die[0].model.inject_program_fail(last_block_row(4, 6));
  end

  // +break=last_block leaves the program to end OK, flushes the page that last_block_open holds, sends two
  // packets on port 2 outside the rounds and makes both copies of the newest page map uncorrectable
  event last_block_damage;
  int last_block_damage_die = -1;
  int last_block_damage_row = -1;

  for (genvar d = 0; d < 4; d++) begin : last_block_flash
    always @(last_block_damage)
      if (last_block_damage_die == d && die[d].model.store.exists(last_block_damage_row)) begin
        die[d].model.store[last_block_damage_row][MAP_A] ^= 8'h03;
        die[d].model.store[last_block_damage_row][MAP_B] ^= 8'h03;
      end
  end

  // one round of the recording: its port, the die of the page open before its flush, and its first packet
  // and first sector on that port
  typedef struct {
    int port;
    int die;
    int packets;
    int first_packet;
    int unsigned first_sector;
  } last_block_round_t;

  last_block_round_t last_block_rounds[$];
  int last_block_queued[6];
  bit last_block_lost[int];

  function automatic bit last_block_same(int unsigned a[$], int unsigned b[$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  task automatic last_block_round(int port, int packets, int min_len, int max_len, bit flush);
    last_block_round_t round;
    int status;
    int unsigned state, first_sector;
    realtime limit;
    reg_read(6, 16'h1003 + 16'h0100 * port, first_sector, status);
    round.port = port;
    round.packets = packets;
    round.first_packet = last_block_queued[port];
    round.first_sector = first_sector;
    send_random(port, packets, min_len, max_len);
    last_block_queued[port] += packets;
    fill_wait_packets(port, last_block_queued[port], 2_000_000.0);

    // the flush puts the sector in the page open at that time, so the die is read once a page is open
    limit = $realtime + 300_000.0;
    do begin
      reg_read(6, 16'h0103, state, status);
      if (!state[12]) #10_000;
    end while (!state[12] && $realtime < limit);
    round.die = state[12] ? int'(state[6:3]) : -1;
    last_block_rounds.push_back(round);
    $display("%0t: round %0d, %0d packets on port %0d, page open on die %0d (STATE %08h)", $realtime,
             last_block_rounds.size() - 1, packets, port, round.die, state);
    if (flush) begin
      reg_write(6, 16'h0101, 1, status);
      #($urandom_range(40_000, 5_000));
    end
  endtask

  // sectors of a round run up to the first sector of the next round on its port, or to the sectors closed
  function automatic void last_block_sectors(int r, int unsigned closed[6], ref int unsigned sectors[$]);
    int unsigned last = closed[last_block_rounds[r].port];
    for (int i = r + 1; i < last_block_rounds.size(); i++)
      if (last_block_rounds[i].port == last_block_rounds[r].port) begin
        last = last_block_rounds[i].first_sector;
        break;
      end
    for (int unsigned s = last_block_rounds[r].first_sector; s < last; s++)
      sectors.push_back((last_block_rounds[r].port << 24) | s);
  endfunction

  // the packets a reader of the flash rejoins on one port: every packet of a round that was not lost, except the
  // first after a lost round, whose sector may continue a packet for all the sector format tells
  function automatic void last_block_expected(int port, bit playback, ref packet expected[$]);
    bit after_loss = 0;
    bit first = playback;
    foreach (last_block_rounds[r]) begin
      if (last_block_rounds[r].port != port) continue;
      if (last_block_lost.exists(r)) begin
        after_loss = 1;
        continue;
      end
      for (int i = 0; i < last_block_rounds[r].packets; i++) begin
        int index = last_block_rounds[r].first_packet + i;
        if (!after_loss && !first && index < sent[port].size()) expected.push_back(sent[port][index]);
        after_loss = 0;
        first = 0;
      end
    end
  endfunction

  task automatic last_block_test(string name);
    int status;
    int unsigned state, state_before = 0, lost = 0, written_at_failure = 0;
    bit seen = 0;
    bit open_variant = name == "last_block_open";
    int held_round = -1;
    realtime limit;

    fill_start();
    $display("%0t: die 0 takes %0.1f us for the program of block 4 page 6", $realtime, last_block_program_ns / 1000.0);
    reg_write(6, 16'h0100, 1, status);

    // one packet and a flush a round. With last_block_open, the second page on die 0 takes more than a sector
    // and stays open until the failure is over
    for (int r = 0; r < LAST_BLOCK_ROUNDS && held_round < 0; r++) begin
      reg_read(6, 16'h0103, state, status);
      if (open_variant && state[12] && state[6:3] == 0 && die_programs[0] > 0) begin
        held_round = r;
        last_block_round(0, 5, 250, 300, break_test == "last_block");
      end else last_block_round($urandom_range(1), 1, 1, 300, 1);
    end

    // the failure as the manager reports it, and the manager's state just before
    limit = $realtime + (last_block_timeout && break_test != "last_block" ? 70_000_000.0 : 2_000_000.0);
    while (!seen && $realtime < limit) begin
      reg_read(6, 16'h0103, state, status);
      reg_read(6, 16'h0114, lost, status);
      seen = status == 0 && lost > 0;
      if (!seen) state_before = state;
      else reg_read(6, 16'h0111, written_at_failure, status);
      #20_000;
    end
    check(seen, $sformatf("program failure reported by the manager (LOST_PAGES %0d at %0.1f us)", lost,
                          $realtime / 1000.0));
    if (open_variant)
      check(held_round >= 0 && state_before[12] && state_before[6:3] == 0 && state_before[11:7] > 0,
            $sformatf("page open on die 0 with %0d sectors when the failure came (STATE %08h)", state_before[11:7],
                      state_before));
    else
      check(state_before[13], $sformatf("a page waiting for its program when the failure came (STATE %08h)",
                                        state_before));
    if (open_variant) begin
      #20_000;
      reg_write(6, 16'h0101, 1, status);
      #($urandom_range(40_000, 5_000));
    end

    if (break_test == "last_block") begin
      send_random(2, 2, 1, 300);
      #50_000;
    end
    for (int r = 0; r < LAST_BLOCK_ROUNDS_AFTER; r++) last_block_round($urandom_range(1), 1, 1, 300, 1);

    // more than the open page and both ingests can hold while the waiting page is stuck
    for (int p = 0; p < 2; p++) begin
      last_block_round_t round;
      int unsigned first_sector;
      reg_read(6, 16'h1003 + 16'h0100 * p, first_sector, status);
      round.port = p;
      round.die = -1;
      round.packets = LAST_BLOCK_BURST;
      round.first_packet = last_block_queued[p];
      round.first_sector = first_sector;
      last_block_rounds.push_back(round);
      send_random(p, LAST_BLOCK_BURST, 250, 300);
      last_block_queued[p] += LAST_BLOCK_BURST;
    end
    wait_sent(4_000_000.0);
    reg_write(6, 16'h0101, 1, status);
    wait_recorded_check(3_000_000.0);
    if (break_test == "last_block") begin
      page_checker newest = new();
      dump_pages(newest);
      foreach (newest.global_seen[g]) begin
        last_block_damage_die = newest.global_seen[g] >> 24;
        last_block_damage_row = newest.global_seen[g] & 24'hFFFFFF;
      end
      ->last_block_damage;
      #1;
    end
    last_block_check(name, written_at_failure, held_round);
    last_block_playback(name);
  endtask

  task automatic last_block_check(string name, int unsigned written_at_failure, int held_round);
    page_checker pages = new();
    int status;
    int unsigned state, dies, written, lost, last_lost, retired, timeouts;
    int unsigned closed[6];
    int unsigned failed_sectors[$], round_sectors[$], missing[$], expected_missing[$], moved_sectors[$];
    int die0_rounds[$];
    int failed_round = -1, moved_round = -1;
    int unsigned failed_global = 0;
    int unsigned program_fails = 0;
    bit found = 0;
    int unsigned dropped[$];
    int unsigned newest = 0;
    int after_on[int];
    int die0_later = 0;
    int survivors[2] = '{1, 2};
    bit channel = name == "last_block_channel";

    reg_read(6, 16'h0103, state, status);
    reg_read(6, 16'h0116, dies, status);
    reg_read(6, 16'h0111, written, status);
    reg_read(6, 16'h0113, retired, status);
    reg_read(6, 16'h0114, lost, status);
    reg_read(6, 16'h0115, last_lost, status);
    reg_read(6, 16'h1805, timeouts, status);
    for (int p = 0; p < 6; p++) reg_read(6, 16'h1003 + 16'h0100 * p, closed[p], status);
    foreach (die_program_fails[d]) program_fails += die_program_fails[d];
    dump_pages(pages);
    recorded_pages = pages;
    check(pages.errors == 0 && pages.pages > 0,
          $sformatf("%s: %0d pages decode against the formats (%0d sectors)", name, pages.pages, pages.sectors_found));

    // the failure itself
    if (last_block_timeout)
      check(timeouts == 1 && die[0].model.aborted_row.exists(last_block_row(4, 6))
            && die[0].model.failed_row.size() == 1 && program_fails == 0,
            $sformatf("%s: the program of die 0 block 4 page 6 ended by TIMEOUT once (%0d timeouts on channel 0, %0d rows cut, %0d program failures)",
                      name, timeouts, die[0].model.aborted_row.size(), program_fails));
    else
      check(die[0].model.failed_row.exists(last_block_row(4, 6)) && die[0].model.failed_row.size() == 1
            && program_fails == 1,
            $sformatf("%s: the program of die 0 block 4 page 6 failed, and no other (%0d failed rows on die 0, %0d program failures)",
                      name, die[0].model.failed_row.size(), program_fails));
    foreach (failed_image[key]) begin
      longint unsigned map[MAP_WORDS];
      bit ok;
      if (key != last_block_row(4, 6)) continue;
      for (int w = 0; w < MAP_WORDS; w++) map[w] = pages.map_word(failed_image[key], MAP_A, w, ok);
      found = 1;
      failed_global = map[0][63:32];
      for (int k = 0; k < 16; k++)
        if (map[2 + k][3]) failed_sectors.push_back({map[2 + k][2:0], map[2 + k][63:40]});
    end
    failed_sectors.sort();

    // the round whose page failed, and the next round recorded on die 0, which waited or was open
    foreach (last_block_rounds[r]) if (last_block_rounds[r].die == 0) die0_rounds.push_back(r);
    foreach (die0_rounds[i]) begin
      round_sectors.delete();
      last_block_sectors(die0_rounds[i], closed, round_sectors);
      round_sectors.sort();
      if (failed_round < 0 && last_block_same(round_sectors, failed_sectors)) begin
        failed_round = die0_rounds[i];
        if (i + 1 < die0_rounds.size()) moved_round = die0_rounds[i + 1];
      end
    end
    if (held_round >= 0) moved_round = held_round;
    check(found && failed_sectors.size() > 0 && failed_round >= 0 && moved_round > failed_round,
          $sformatf("%s: the failed page %0d holds the sectors of round %0d %p, and round %0d came next on die 0",
                    name, failed_global, failed_round, failed_sectors, moved_round));
    last_block_lost.delete();
    if (failed_round >= 0) last_block_lost[failed_round] = 1;
    if (channel && moved_round >= 0) last_block_lost[moved_round] = 1;

    // sequences after the earlier pages: only the failed page and, with last_block_channel, the dropped one
    // are missing
    foreach (pages.global_seen[g]) newest = g;
    for (int unsigned g = fill_earlier; g <= newest; g++)
      if (!pages.global_seen.exists(g) && !(found && g == failed_global)) dropped.push_back(g);
    if (channel)
      check(lost == 2 && dropped.size() == 1 && last_lost == dropped[0] && retired == 1,
            $sformatf("%s: LOST_PAGES %0d of 2, LAST_LOST %0d names the dropped page (sequences missing besides the failed page %p), BLOCKS_RETIRED %0d",
                      name, lost, last_lost, dropped, retired));
    else
      check(lost == 1 && found && last_lost == failed_global && dropped.size() == 0 && retired == 1,
            $sformatf("%s: LOST_PAGES %0d of 1, LAST_LOST %0d names the failed page %0d (other sequences missing %p), BLOCKS_RETIRED %0d",
                      name, lost, last_lost, failed_global, dropped, retired));
    check(pages.table_entries.exists({8'd0, 13'd4}) && pages.table_entries[{8'd0, 13'd4}] == 2,
          $sformatf("%s: block 4 of die 0 retired in its table in flash", name));

    // recording went on over the other dies
    if (channel) survivors = '{2, 3};
    foreach (pages.global_seen[g])
      if (found && g > failed_global) begin
        int owner = pages.global_seen[g] >> 24;
        if (after_on.exists(owner)) after_on[owner]++;
        else after_on[owner] = 1;
        if (owner == 0) die0_later++;
      end
    check(written >= written_at_failure + LAST_BLOCK_ROUNDS_AFTER && die0_later == 0
          && after_on.exists(survivors[0]) && after_on[survivors[0]] >= 2
          && after_on.exists(survivors[1]) && after_on[survivors[1]] >= 2,
          $sformatf("%s: PAGES_WRITTEN %0d, %0d at the failure; pages after the failed one %p by die",
                    name, written, written_at_failure, after_on));
    if (!channel && moved_round >= 0) begin
      int on_die1 = 0;
      last_block_sectors(moved_round, closed, moved_sectors);
      foreach (moved_sectors[i])
        foreach (pages.by_order[key])
          if ((key >> 56) == moved_sectors[i] >> 24 && (pages.by_order[key].seq & 24'hFFFFFF) == (moved_sectors[i] & 24'hFFFFFF)
              && pages.by_order[key].die == 1) on_die1++;
      check(moved_sectors.size() > 0 && on_die1 == moved_sectors.size(),
            $sformatf("%s: the page of round %0d, bound to die 0, programmed on die 1 (%0d of %0d sectors there)", name,
                      moved_round, on_die1, moved_sectors.size()));
    end

    // every sector closed is in flash but those of the lost rounds
    foreach (last_block_lost[r]) last_block_sectors(r, closed, expected_missing);
    expected_missing.sort();
    for (int p = 0; p < 6; p++) begin
      bit present[int unsigned];
      foreach (pages.by_order[key]) if ((key >> 56) == p) present[pages.by_order[key].seq & 24'hFFFFFF] = 1;
      for (int unsigned s = 0; s < closed[p]; s++) if (!present.exists(s)) missing.push_back((p << 24) | s);
    end
    check(last_block_same(missing, expected_missing) && expected_missing.size() > 0,
          $sformatf("%s: sectors closed but not in flash %p, those of the lost rounds %p", name, missing,
                    expected_missing));

    // packets in flash against those sent
    for (int p = 0; p < 2; p++) begin
      packet recorded[$];
      packet expected[$];
      int matched, missed, mismatches;
      int gaps = pages.port_packets(p, recorded);
      last_block_expected(p, 0, expected);
      mismatches = compare_packets($sformatf("%s port %0d", name, p), expected, recorded, 0, matched, missed);
      check(mismatches == 0 && sent[p].size() == last_block_queued[p],
            $sformatf("%s port %0d: %0d sent, %0d recorded, %0d expected, %0d matched, %0d gaps", name, p,
                      sent[p].size(), recorded.size(), expected.size(), matched, gaps));
    end
    begin
      int others = 0;
      foreach (pages.by_order[key]) if ((key >> 56) > 1) others++;
      check(others == 0, $sformatf("%s: no sector of ports 2 to 5 in flash (%0d)", name, others));
    end

    // nothing left behind
    check(!state[15] && !state[13] && state[11:7] == 0 && dies[27:16] == 0,
          $sformatf("%s: no flush pending, no program waiting, no sector in the open page (STATE %08h, DIES %08h)",
                    name, state, dies));
    for (int p = 0; p < 2; p++) begin
      int unsigned ingest, packets;
      reg_read(6, 16'h1002 + 16'h0100 * p, ingest, status);
      reg_read(6, 16'h1005 + 16'h0100 * p, packets, status);
      check(status == 0 && ingest[4:0] == 0 && packets == last_block_queued[p] && peer_pending[p] == 0,
            $sformatf("%s ingest %0d: took %0d packets of %0d, holds %0d sectors (STATUS %08h), instrument has %0d left",
                      name, p, packets, last_block_queued[p], ingest[3:0], ingest, peer_pending[p]));
    end
  endtask

  // stream 0 from the oldest page until its cursor reaches the newest page with no read in flight. The stream
  // then waits in map mode for the chain, or in waiting mode after a scan
  task automatic last_block_playback(string name);
    playback_joiner joiner[6];
    int status;
    int unsigned tail, stream, cursor;
    realtime limit;
    bit done = 0;

    reg_read(6, 16'h0110, tail, status);
    playback[6].delete();
    reg_write(6, 16'h0104, 1, status);
    limit = $realtime + 8_000_000.0;
    while (!done && $realtime < limit) begin
      #50_000;
      reg_read(6, 16'h0106, stream, status);
      reg_read(6, 16'h0105, cursor, status);
      done = stream[31] && (stream[30:28] == 3'd3 || stream[30:28] == 3'd5) && !stream[26] && !stream[25]
             && cursor == tail - 1;
    end
    wait_playback(200_000.0, 1_000_000.0);
    reg_write(6, 16'h0104, 4, status);
    check(done, $sformatf("%s: stream 0 played to page %0d and waits (STATUS %08h, cursor %0d)", name, tail - 1, stream,
                          cursor));

    for (int port = 0; port < 6; port++) begin
      joiner[port] = new(port);
      foreach (playback[6][i]) joiner[port].add(playback[6][i]);
    end
    for (int port = 0; port < 2; port++) begin
      packet expected[$];
      int matched, missed, mismatches;
      last_block_expected(port, 1, expected);
      mismatches = compare_packets($sformatf("%s playback port %0d", name, port), expected, joiner[port].joined, 0,
                                   matched, missed);
      check(mismatches == 0 && joiner[port].errors == 0 && expected.size() > 0,
            $sformatf("%s playback port %0d: %0d expected, %0d rejoined, %0d matched, %0d discarded, %0d malformed",
                      name, port, expected.size(), joiner[port].joined.size(), matched, joiner[port].discarded,
                      joiner[port].errors));
    end
    begin
      int others = 0;
      for (int port = 2; port < 6; port++) others += joiner[port].parts;
      check(others == 0, $sformatf("%s: no playback part of ports 2 to 5 (%0d)", name, others));
    end
    playback[6].delete();
  endtask
