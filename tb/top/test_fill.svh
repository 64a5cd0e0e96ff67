  // fill runs on a flash prepared before power-up

  bit fill_good[longint];
  int fill_earlier = 0;
  int fill_capacity = 0;
  bit fill_fits = 1;
  bit fill_ready = 0;
  page_image_t fill_images[longint];
  bit fill_bad[longint];

  function automatic page_image_t fill_map_page(int die, int block, int page, int next_die, int unsigned global);
    page_image_t image = new[PAGE_TOTAL];
    longint unsigned words[MAP_WORDS];
    foreach (words[w]) words[w] = 0;
    words[0] = {global, 8'd0, 8'd1, 16'h5352};
    words[1] = {24'd0, 8'(page), 16'(block), 8'(next_die), 8'(die)};
    foreach (image[i]) image[i] = 8'hFF;
    for (int w = 0; w < MAP_WORDS; w++)
      for (int i = 0; i < 9; i++) begin
        byte unsigned value = i < 8 ? byte'(words[w] >> (8 * i)) : secded_pkg::secded_check(words[w]);
        image[MAP_A + 9 * w + i] = value;
        image[MAP_B + 9 * w + i] = value;
      end
    return image;
  endfunction

  function automatic bit fill_is_good(int die, int block);
    return fill_good.exists((longint'(die) << 32) | block);
  endfunction

  function automatic int fill_first_good(int die);
    for (int b = 4; b < BLOCKS; b++) if (fill_is_good(die, b)) return b;
    return -1;
  endfunction

  function automatic int fill_good_blocks(int die);
    int count = 0;
    for (int b = 4; b < BLOCKS; b++) count += fill_is_good(die, b);
    return count;
  endfunction

  function automatic bit fill_same(page_image_t a, page_image_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  // a table in block 0 of every die names the bad data blocks, and the first good block of each die that has
  // one starts with earlier pages, numbered in the recorder's die order (0, 2, ..., 10, 1, 3, ..., 11)
  function automatic void fill_prepare(int earlier_per_die);
    int order[12] = '{0, 2, 4, 6, 8, 10, 1, 3, 5, 7, 9, 11};
    int writers[$];
    int page_bits = $clog2(PAGES);

    // header, one entry a bad block, end record
    for (int d = 0; d < 12; d++) begin
      int unsigned records[$];
      records.push_back(0);
      for (int b = 4; b < BLOCKS; b++)
        if (!fill_is_good(d, b)) begin
          records.push_back((1 << 30) | (1 << 13) | b);
          fill_bad[(longint'(d) << 32) | b] = 1;
        end
      records.push_back(3 << 30);
      if (records.size() > PAGES) fill_fits = 0;
      foreach (records[p])
        if (p < PAGES) fill_images[(longint'(d) << 32) | p] = fill_map_page(d, 0, p, 8'hBB, records[p]);
    end

    foreach (order[i]) if (fill_first_good(order[i]) >= 0) writers.push_back(order[i]);
    for (int p = 0; p < earlier_per_die; p++)
      foreach (writers[i]) begin
        int d = writers[i];
        int block = fill_first_good(d);
        fill_images[(longint'(d) << 32) | (block << page_bits) | p] =
          fill_map_page(d, block, p, writers[(i + 1) % writers.size()], p * writers.size() + i);
      end
    fill_earlier = earlier_per_die * writers.size();
    foreach (writers[i]) fill_capacity += fill_good_blocks(writers[i]) * PAGES - earlier_per_die;
  endfunction

  initial begin
    string name = "";
    void'($value$plusargs("test=%s", name));
    if (name == "fill_channel") begin
      fill_good[4] = 1;
      fill_good[5] = 1;
      fill_good[(longint'(2) << 32) | 4] = 1;
      fill_prepare(PAGES - 1);
      fill_ready = 1;
    end else if (name == "fill_all") begin
      for (int d = 0; d < 12; d++) fill_good[(longint'(d) << 32) | (d == 8 ? 5 : 4)] = 1;
      fill_prepare(PAGES - 2);
      fill_ready = 1;
    end
  end

  // bad blocks are also factory bad in the die, so a program or erase of one is a model violation
  for (genvar d = 0; d < 12; d++) begin : fill_flash
    initial begin
      wait (fill_ready);
      #1;
      foreach (fill_images[key])
        if ((key >> 32) == d) die[d].model.load_page(int'(key & 32'hFFFF_FFFF), fill_images[key]);
      for (int b = 4; b < BLOCKS; b++) if (fill_bad.exists((longint'(d) << 32) | b)) die[d].model.set_bad_block(b);
    end
  end

  task automatic fill_start();
    int status;
    int unsigned tail;
    bit ok;
    check(fill_fits, $sformatf("prepared flash fits %0d blocks of %0d pages: %0d earlier pages, room for %0d",
                               BLOCKS, PAGES, fill_earlier, fill_capacity));
    wait_started(20_000_000.0, ok);
    check(ok, "start phase over on the prepared flash");
    reg_read(6, 16'h0110, tail, status);
    check(status == 0 && tail == fill_earlier,
          $sformatf("TAIL %0d, one above the newest earlier page %0d", tail, fill_earlier - 1));
  endtask

  // until the pages reach the target and the last program has ended, or no page is written for a while
  task automatic fill_wait(int unsigned target, real stall, real timeout);
    realtime limit = $realtime + timeout;
    realtime moved = $realtime;
    int unsigned written = 0, last = 0, state = 0, dies = 0;
    int status;
    bit done;
    do begin
      #50_000;
      reg_read(6, 16'h0111, written, status);
      if (written != last) moved = $realtime;
      last = written;
      reg_read(6, 16'h0103, state, status);
      reg_read(6, 16'h0116, dies, status);
      done = written >= target && !state[15] && !state[13] && dies[27:16] == 0 && $realtime - last_strobe > 20_000.0;
    end while (!done && $realtime - moved < stall && $realtime < limit);
    $display("%0t: %0d pages written of %0d, manager state %08h dies %08h", $realtime, written, target, state, dies);
  endtask

  task automatic fill_wait_packets(int p, int unsigned count, real timeout);
    realtime limit = $realtime + timeout;
    int unsigned packets = 0;
    int status;
    do begin
      #5_000;
      reg_read(6, 16'h1005 + 16'h0100 * p, packets, status);
    end while (packets < count && $realtime < limit);
    if (packets < count) check(0, $sformatf("ingest %0d took %0d packets of %0d", p, packets, count));
  endtask

  function automatic longint unsigned fill_map_word(int die, int row, int w);
    bit ok;
    return recorded_pages.map_word(flash_image[(longint'(die) << 32) | row], MAP_A, w, ok);
  endfunction

  // the flash and the manager's registers while recording is still enabled
  task automatic check_fill(string what, int sectors_a_page);
    page_checker pages = new();
    int status;
    int unsigned control, state, dies, written, lost;
    int unsigned first, last;
    int missing = 0, changed = 0, unordered = 0, links = 0, unnamed = 0, short_pages = 0, count = 0;
    byte unsigned next_die;
    int last_row[int];
    int page_bits = $clog2(PAGES);

    reg_read(6, 16'h0100, control, status);
    reg_read(6, 16'h0103, state, status);
    reg_read(6, 16'h0116, dies, status);
    reg_read(6, 16'h0111, written, status);
    reg_read(6, 16'h0114, lost, status);
    dump_pages(pages);
    recorded_pages = pages;
    check(pages.errors == 0 && pages.pages > 0,
          $sformatf("%s: %0d pages decode against the formats (%0d sectors)", what, pages.pages, pages.sectors_found));

    // tables and earlier pages as prepared, so the manager started from them
    foreach (fill_images[key])
      if (!flash_image.exists(key) || !fill_same(flash_image[key], fill_images[key])) changed++;
    check(changed == 0, $sformatf("%s: bad-block tables and earlier pages unchanged (%0d of %0d differ)", what, changed,
                                  fill_images.size()));

    // every page of every good block holds a recording page
    foreach (fill_good[good])
      for (int p = 0; p < PAGES; p++) begin
        int die = int'(good >> 32);
        int block = int'(good & 32'hFFFF_FFFF);
        int row = (block << page_bits) | p;
        longint key = (longint'(die) << 32) | row;
        if (!flash_image.exists(key) || flash_failed.exists(key) || 8'(fill_map_word(die, row, 1) >> 8) == 8'hBB) begin
          missing++;
          if (missing <= 5) $display("%s: die %0d block %0d page %0d not written", what, die, block, p);
        end
      end
    check(missing == 0, $sformatf("%s: every page of every good block written (%0d missing)", what, missing));

    // pages of this run follow TAIL without a gap, each die's rows ascend, and every page is full. A map may
    // name no next die (0xFF), which sends playback to a scan, but never a wrong one
    first = fill_earlier;
    last = 0;
    foreach (pages.global_seen[g]) begin
      int die = pages.global_seen[g] >> 24;
      int row = pages.global_seen[g] & 24'hFFFFFF;
      if (last_row.exists(die) && row <= last_row[die]) unordered++;
      last_row[die] = row;
      if (g < first) continue;
      count++;
      last = g;
      next_die = 8'(fill_map_word(die, row, 1) >> 8);
      if (next_die == 8'hFF) unnamed++;
      else if (!pages.global_seen.exists(g + 1) || next_die != pages.global_seen[g + 1] >> 24) links++;
      if (8'(fill_map_word(die, row, 0) >> 24) != sectors_a_page) short_pages++;
    end
    check(count == fill_capacity && (count == 0 || last == first + count - 1) && unordered == 0,
          $sformatf("%s: %0d pages written of %0d, sequences %0d to %0d, %0d out of row order", what, count,
                    fill_capacity, first, last, unordered));
    check(links == 0 && short_pages == 0,
          $sformatf("%s: every page names the die of the next one or none (%0d name another, %0d none) and holds %0d sectors (%0d do not)",
                    what, links, unnamed, sectors_a_page, short_pages));

    check(control == 1 && state[31] && state[23:22] == 2'd3 && !state[15] && !state[13] && !state[12],
          $sformatf("%s: recording still enabled, no flush pending, no page waiting for its program, no page open (CONTROL %08h, STATE %08h)",
                    what, control, state));
    check(dies[11:0] == 0, $sformatf("%s: no die can take a page (DIES %08h)", what, dies));
    check(written == fill_capacity && lost == 0,
          $sformatf("%s: PAGES_WRITTEN %0d of %0d, LOST_PAGES %0d", what, written, fill_capacity, lost));
  endtask

  // each port's recorded packets are the first ones its instrument sent, in order
  task automatic check_fill_packets(string what, int expected_port0);
    for (int p = 0; p < 6; p++) begin
      packet recorded[$];
      int gaps = recorded_pages.port_packets(p, recorded);
      int matched = 0;
      bit expected_count = expected_port0 < 0 ? recorded.size() > 0
                                              : recorded.size() == (p == 0 ? expected_port0 : 0);
      while (matched < recorded.size() && matched < sent[p].size()
             && packet_matches(sent[p][matched], recorded[matched], 0)) matched++;
      check(gaps == 0 && matched == recorded.size() && expected_count,
            $sformatf("%s port %0d: %0d packets recorded, the first %0d sent match, %0d sent, %0d gaps", what, p,
                      recorded.size(), matched, sent[p].size(), gaps));
    end
  endtask

  // every sector an ingest closed is in flash or still held in it, and flash holds its sequences from 0 without a
  // gap
  task automatic check_fill_sectors(string what, int held_expected);
    int status;
    for (int p = 0; p < 6; p++) begin
      int unsigned ingest, closed;
      int unsigned in_flash = 0;
      int holes = 0;
      bit seen[int unsigned];
      reg_read(6, 16'h1002 + 16'h0100 * p, ingest, status);
      reg_read(6, 16'h1003 + 16'h0100 * p, closed, status);
      foreach (recorded_pages.by_order[key])
        if ((key >> 56) == p) begin
          seen[recorded_pages.by_order[key].seq] = 1;
          in_flash++;
        end
      for (int unsigned s = 0; s < in_flash; s++) if (!seen.exists(s)) holes++;
      check(status == 0 && holes == 0 && closed == in_flash + ingest[3:0] && !ingest[4]
            && (held_expected < 0 || (p == 0 ? ingest[3:0] == held_expected : ingest[3:0] == 0)),
            $sformatf("%s ingest %0d: %0d sectors closed, %0d in flash (%0d holes), %0d held (STATUS %08h)", what, p,
                      closed, in_flash, holes, ingest[3:0], ingest));
    end
  endtask

  // once the flash is full, disabling recording leaves nothing to program
  task automatic check_fill_disable(string what);
    page_checker pages = new();
    int status;
    int unsigned written_before, written_after, state;
    int pages_before = recorded_pages.pages;
    reg_read(6, 16'h0111, written_before, status);
    reg_write(6, 16'h0100, 0, status);
    check(status == 0, "record disabled");
    #1_000_000;
    reg_read(6, 16'h0111, written_after, status);
    reg_read(6, 16'h0103, state, status);
    dump_pages(pages);
    check(written_after == written_before && pages.pages == pages_before && !state[13],
          $sformatf("%s: disabling recording programs nothing more (PAGES_WRITTEN %0d then %0d, %0d recording pages then %0d, STATE %08h)",
                    what, written_before, written_after, pages_before, pages.pages, state));
  endtask

  // the last good blocks lie on channel 0 (blocks 4 and 5 of die 0) once die 2 has taken its last page. Each
  // packet on port 0 fills a page that FLUSH closes, and two more follow once the flash is full
  task automatic fill_channel_test();
    int status;
    int unsigned written, state, dies;
    page_checker pages = new();
    int rounds = fill_capacity + 2;
    fill_start();
    reg_write(6, 16'h0100, 1, status);
    check(status == 0, "record enabled");

    for (int round = 0; round < rounds; round++) begin
      if (round == fill_capacity) begin
        fill_wait(fill_capacity, 500_000.0, 5_000_000.0);
        check_fill("one channel", 1);
        check_fill_packets("one channel", fill_capacity);
      end
      send_random(0, 1, 1, 100);
      fill_wait_packets(0, round + 1, 2_000_000.0);
      reg_write(6, 16'h0101, 1, status);
      #150_000;
      reg_read(6, 16'h0111, written, status);
      reg_read(6, 16'h0103, state, status);
      $display("%0t: packet %0d flushed, %0d pages written, manager state %08h", $realtime, round, written, state);
    end

    // the packets after the last page stay in ingest 0
    #300_000;
    reg_read(6, 16'h0111, written, status);
    reg_read(6, 16'h0103, state, status);
    reg_read(6, 16'h0116, dies, status);
    dump_pages(pages);
    check(written == fill_capacity && pages.pages == recorded_pages.pages && !state[13] && !state[12]
          && dies[11:0] == 0,
          $sformatf("one channel, full: later packets program nothing (PAGES_WRITTEN %0d, %0d recording pages, STATE %08h, DIES %08h)",
                    written, pages.pages, state, dies));
    check_fill_sectors("one channel, full:", 2);
    check_fill_disable("one channel");
  endtask

  // one good block a die (block 5 of die 8, block 4 of the others) with two pages free, and six instruments
  // that send more than the flash can take
  task automatic fill_all_test();
    int status;
    int unsigned written, state, dies;
    int unsigned withheld_before[6], waits_before[6];
    bit stalled = 0;
    realtime limit;
    fill_start();
    reg_write(6, 16'h0100, 1, status);
    check(status == 0, "record enabled");
    for (int p = 0; p < 6; p++) send_random(p, 240, 1, 1000);

    fill_wait(fill_capacity, 1_000_000.0, 20_000_000.0);
    check_fill("every die", 16);
    check_fill_packets("every die", -1);

    // later data fills the 15 slots of each ingest, which then withholds credit
    limit = $realtime + 3_000_000.0;
    while (!stalled && $realtime < limit) begin
      #100_000;
      stalled = 1;
      for (int i = 0; i < 6 && stalled; i++) begin
        int unsigned ingest;
        reg_read(6, 16'h1002 + 16'h0100 * i, ingest, status);
        stalled &= status == 0 && ingest[3:0] == 15;
      end
    end
    for (int i = 0; i < 6; i++) begin
      reg_read(6, 16'h1008 + 16'h0100 * i, withheld_before[i], status);
      waits_before[i] = peer_credit_waits[i];
    end
    #300_000;
    reg_read(6, 16'h0111, written, status);
    reg_read(6, 16'h0103, state, status);
    reg_read(6, 16'h0116, dies, status);
    check(written == fill_capacity && !state[13] && !state[12] && dies[11:0] == 0,
          $sformatf("every die, full: later data programs nothing (PAGES_WRITTEN %0d, STATE %08h, DIES %08h)", written,
                    state, dies));
    for (int i = 0; i < 6; i++) begin
      int unsigned withheld;
      reg_read(6, 16'h1008 + 16'h0100 * i, withheld, status);
      check(stalled && withheld > withheld_before[i] && peer_credit_waits[i] > waits_before[i] && peer_pending[i] > 0
            && peer_run[i],
            $sformatf("every die, full: ingest %0d holds 15 sectors and withholds credit (%0d cycles, instrument waited %0d characters, link in Run %0d)",
                      i, withheld - withheld_before[i], peer_credit_waits[i] - waits_before[i], peer_run[i]));
    end
    check_fill_sectors("every die, full:", -1);
    check_fill_disable("every die");
  endtask
