`timescale 1ns / 1ps

module tb_manager;
  import ssr_pkg::*;

  localparam int BLOCKS = 16;
  localparam int PAGES = 8;
  localparam int SECTOR_CYCLES = 12;
  localparam int SLOTS = 12;

  logic clk = 1'b0;
  logic [2:0] rst = '1;

  always #5 clk = !clk;

  logic [2:0]             fill_valid;
  logic [2:0][2:0]        fill_channel;
  logic [2:0][3:0]        fill_slot;
  logic [2:0]             sector_done;
  logic [5:0][2:0]        pb_free;
  logic [5:0][2:0]        op_valid, op_ready;
  flash_op_t [2:0]        op;
  logic [5:0][2:0]        done_valid;
  flash_done_t [5:0][2:0] done;
  logic [2:0]             map_valid, map_ready, map_last;
  logic [71:0]            map_word;
  logic [2:0][2:0]        map_channel;
  logic [1:0][2:0][7:0]   free_slots;
  logic [5:0][2:0]        ingest_idle;
  logic [2:0]             ingest_flush;
  logic [2:0]             rb_sel, rb_write;
  logic [2:0][7:0]        rb_addr;
  logic [2:0][31:0]       rb_wdata, rb_rdata;

  logic [5:0][2:0]        rd_valid, rd_ready, rd_last;
  logic [5:0][71:0]       rd_word;
  logic [5:0][2:0][1:0]   rd_tag;
  logic [1:0][2:0]        dec_valid, dec_last;
  logic [1:0][2:0]        dec_ready;
  logic [1:0][71:0]       dec_word;

  manager #(.BLOCKS_PER_DIE(BLOCKS), .PAGES_PER_BLOCK(PAGES), .CYCLES_PER_MS(100)) dut (.*);

  flash_standin #(.BLOCKS_PER_DIE(BLOCKS), .PAGES_PER_BLOCK(PAGES)) flash (
    .clk, .rst(rst[0]), .op_valid, .op_ready, .op, .done_valid, .done,
    .rd_valid, .rd_ready, .rd_word, .rd_last, .rd_tag, .pb_free
  );

  playback_router router (
    .clk, .rst, .rd_valid, .rd_ready, .rd_word, .rd_last, .rd_tag,
    .dec_valid, .dec_ready, .dec_word, .dec_last,
    .map_valid, .map_ready, .map_word, .map_last, .map_channel
  );

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // register bus
  task automatic bus_write(logic [7:0] address, logic [31:0] data);
    @(negedge clk);
    rb_sel = '1;
    rb_write = '1;
    rb_addr = {3{address}};
    rb_wdata = {3{data}};
    @(negedge clk);
    rb_sel = '0;
    rb_write = '0;
  endtask

  task automatic bus_read(logic [7:0] address, output logic [31:0] data);
    @(negedge clk);
    rb_sel = '1;
    rb_write = '0;
    rb_addr = {3{address}};
    @(negedge clk);
    rb_sel = '0;
    data = rb_rdata[0];
    if (rb_rdata[1] != data || rb_rdata[2] != data) begin
      failed++;
      $display("FAIL register copies differ at %h", address);
    end
  endtask

  // ingest and record router stand-in: sectors move into the named slot
  int sectors_waiting = 0;
  int sector_timer = 0;
  int expected_slot = 0;
  int open_channel = -1;
  int sectors_moved = 0;
  logic [2:0] last_fill_channel;

  always @(posedge clk) begin
    sector_done <= '0;
    if (sector_timer > 0) begin
      sector_timer <= sector_timer - 1;
      if (sector_timer == 1) begin
        sector_done <= '1;
        sectors_waiting <= sectors_waiting - 1;
        sectors_moved <= sectors_moved + 1;
      end
    end else if (fill_valid[0] && sectors_waiting > 0 && !sector_done[0]) begin
      if (int'(fill_channel[0]) != open_channel) begin
        if (fill_slot[0] != 4'd0) begin
          failed++;
          $display("FAIL new page buffer %0d starts at slot %0d", fill_channel[0], fill_slot[0]);
        end
        open_channel = int'(fill_channel[0]);
      end else if (int'(fill_slot[0]) != expected_slot) begin
        failed++;
        $display("FAIL slot %0d where %0d was due", fill_slot[0], expected_slot);
      end
      expected_slot = int'(fill_slot[0]) + 1;
      if (expected_slot == 16) open_channel = -1;
      sector_timer <= SECTOR_CYCLES;
    end
    if (!fill_valid[0]) open_channel = -1;
  end

  // an ingest is idle once the router has taken its last word, which is a cycle or two before sector_done
  always_comb begin
    for (int c = 0; c < 6; c++)
      ingest_idle[c] = {3{sectors_waiting == 0 && sector_timer == 0 || sectors_waiting == 1 && sector_timer != 0 &&
                          sector_timer <= 2}};
  end

  // playback decoder stand-ins
  int held [2] = '{0, 0};
  int drain_timer [2] = '{0, 0};
  int unsigned played_sequence [2][$];
  int played_sector [2][$];
  int word_count [2] = '{0, 0};
  int drain_cycles = 60;

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (dec_valid[s][0] && dec_ready[s][0]) begin
        if (word_count[s] == 0) begin
          played_sequence[s].push_back(dec_word[s][63:32]);
          played_sector[s].push_back(int'(dec_word[s][11:8]));
          if (dec_word[s][7:0] != 8'hA5) begin
            failed++;
            $display("FAIL decoder %0d got a burst that is not a sector", s);
          end
          held[s] = held[s] + 1;
        end
        word_count[s] = dec_last[s][0] ? 0 : word_count[s] + 1;
        if (dec_last[s][0] && word_count[s] != 0) begin
          failed++;
          $display("FAIL decoder %0d burst length", s);
        end
      end
      if (held[s] > 0) begin
        if (drain_timer[s] == 0) begin
          held[s] = held[s] - 1;
          drain_timer[s] = drain_cycles;
        end else begin
          drain_timer[s] = drain_timer[s] - 1;
        end
      end
    end
  end

  int awaiting [2];
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      dec_ready[s] = '1;
      free_slots[s] = {3{8'(SLOTS - held[s])}};
    end
  end

  // operations and results on the channel ports
  typedef struct {
    longint    cycle;
    int        die;
    flash_op_t op;
  } issued_t;

  typedef struct {
    longint      cycle;
    int          die;
    flash_done_t result;
  } finished_t;

  longint    cycle = 0;
  issued_t   issued [$];
  finished_t finished [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int c = 0; c < 6; c++) begin
      if (op_valid[c][0] && op_ready[c][0]) issued.push_back('{cycle, 2 * c + int'(op[0].ce), op[0]});
      if (done_valid[c][0]) finished.push_back('{cycle, 2 * c + int'(done[c][0].ce), done[c][0]});
    end
  end

  function automatic bit data_program(flash_op_t o);
    return o.code == OP_PROGRAM && o.next_die != 8'hbb;
  endfunction

  // record order from the flash contents
  task automatic recorded(output int unsigned order_sequence [$], output int order_sector [$],
                          output int pages_found);
    int unsigned sequences [$];
    order_sequence = {};
    order_sector = {};
    foreach (flash.pages[k])
      if (flash.pages[k].readable && flash.pages[k].next_die != 8'hbb) sequences.push_back(flash.pages[k].page_sequence);
    sequences.sort();
    pages_found = sequences.size();
    foreach (sequences[i]) begin
      foreach (flash.pages[k]) begin
        if (flash.pages[k].readable && flash.pages[k].next_die != 8'hbb &&
            flash.pages[k].page_sequence == sequences[i]) begin
          for (int slot = 0; slot < 16; slot++) begin
            if (flash.pages[k].slots[slot]) begin
              order_sequence.push_back(sequences[i]);
              order_sector.push_back(slot);
            end
          end
        end
      end
    end
  endtask

  // chain: each map names the die of the next page
  task automatic check_chain(string what);
    int die_of [int unsigned];
    int next_of [int unsigned];
    int broken;
    int unsigned highest;
    broken = 0;
    highest = 0;
    foreach (flash.pages[k]) begin
      if (flash.pages[k].next_die != 8'hbb) begin
        die_of[flash.pages[k].page_sequence] = (k / 256) / 4096;
        next_of[flash.pages[k].page_sequence] = flash.pages[k].next_die;
        if (flash.pages[k].page_sequence > highest) highest = flash.pages[k].page_sequence;
      end
    end
    foreach (die_of[q]) begin
      if (!die_of.exists(q + 1)) begin
      end else if (next_of[q] != die_of[q + 1]) begin
        broken++;
        $display("  page %0d names die %0d, page %0d is on die %0d", q, next_of[q], q + 1, die_of[q + 1]);
        foreach (flash.pages[k]) if (flash.pages[k].page_sequence == q)
          $display("    key %0d die %0d block %0d page %0d next %0d", k, (k / 256) / 4096, (k / 256) % 4096, k % 256, flash.pages[k].next_die);
      end
    end
    check(broken == 0, $sformatf("%s: chain links (%0d broken)", what, broken));
  endtask

  task automatic wait_idle_flash(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic record_sectors(int count);
    @(negedge clk);
    sectors_waiting = sectors_waiting + count;
    while (sectors_waiting != 0) @(posedge clk);
  endtask

  task automatic play(int s, logic [31:0] control, int timeout_cycles, int expected);
    bus_write(8'h04 + 8'(4 * s), control);
    for (int i = 0; i < timeout_cycles && played_sequence[s].size() < expected; i++) @(posedge clk);
    repeat (2000) @(posedge clk);
  endtask

  // bad-block table pages of one die, in page order
  task automatic table_of(int die, int block, output int unsigned entries [$]);
    entries = {};
    for (int page = 0; page < PAGES; page++) begin
      int k;
      k = flash.key(die, block, page);
      if (flash.pages.exists(k)) begin
        if (flash.pages[k].readable && flash.pages[k].next_die == 8'hbb) entries.push_back(flash.pages[k].page_sequence);
      end
    end
  endtask

  task automatic wait_running(string what);
    logic [31:0] state;
    state = '0;
    for (int i = 0; i < 2000 && !state[31]; i++) begin
      repeat (100) @(posedge clk);
      bus_read(8'h03, state);
    end
    check(state[31] == 1'b1, what);
  endtask

  logic [31:0] value;
  int unsigned entries [$];
  int markers_before;
  int unsigned tail_before;
  int unsigned order_sequence [$];
  int order_sector [$];
  int pages_found;
  int mismatches;
  int sectors_before;
  int pages_before;

  // a new part: no page written, every data block bad except the good ones listed, then a core reset
  task automatic fresh_flash(int good_die [$], int good_block [$]);
    flash.pages.delete();
    flash.erased.delete();
    flash.last_page.delete();
    flash.factory_bad.delete();
    for (int d = 0; d < 12; d++)
      for (int b = RESERVED_BLOCKS; b < BLOCKS; b++) flash.factory_bad[flash.block_key(d, b)] = 1;
    foreach (good_die[i]) flash.factory_bad.delete(flash.block_key(good_die[i], good_block[i]));
    rst = '1;
    repeat (5) @(posedge clk);
    rst = '0;
    wait_running("running on a new part");
    bus_write(8'h02, 32'd20);
    bus_write(8'h00, 32'd1);
  endtask

  // sectors offered to the manager, given up after a time so that a stalled recording shows
  task automatic offer_sectors(int count, int timeout_cycles);
    @(negedge clk);
    sectors_waiting = sectors_waiting + count;
    for (int i = 0; i < timeout_cycles && sectors_waiting != 0; i++) @(posedge clk);
  endtask

  // recording until no die can take a page, checked while recording stays enabled
  task automatic fill_part(string what, int good_die [$], int good_block [$]);
    int pages_left;
    int unwritten;
    int last_key;
    int unsigned last_sequence;
    logic [31:0] state;

    fresh_flash(good_die, good_block);
    offer_sectors(16 * PAGES * good_die.size(), 400000);
    check(sectors_waiting == 0, $sformatf("%s: every sector taken (%0d left)", what, sectors_waiting));
    sectors_waiting = 0;
    repeat (3000) @(posedge clk);

    recorded(order_sequence, order_sector, pages_found);
    check(pages_found == PAGES * good_die.size(),
          $sformatf("%s: %0d of %0d pages programmed while recording is enabled", what, pages_found,
                    PAGES * good_die.size()));
    unwritten = 0;
    foreach (good_die[i])
      for (int page = 0; page < PAGES; page++)
        if (!flash.pages.exists(flash.key(good_die[i], good_block[i], page))) unwritten++;
    check(unwritten == 0, $sformatf("%s: every page of every good block used (%0d unwritten)", what, unwritten));
    bus_read(8'h03, state);
    check(state[13] == 1'b0 && state[12] == 1'b0,
          $sformatf("%s: no page open or waiting for its program (STATE %h)", what, state));
    bus_read(8'h16, value);
    check(value[11:0] == '0, $sformatf("%s: no die can take a page (DIES %h)", what, value));
    check_chain(what);
    last_sequence = 0;
    last_key = -1;
    foreach (flash.pages[k])
      if (flash.pages[k].next_die != 8'hbb && flash.pages[k].page_sequence >= last_sequence) begin
        last_sequence = flash.pages[k].page_sequence;
        last_key = k;
      end
    check(last_key >= 0 && flash.pages[last_key].next_die == 8'hff,
          $sformatf("%s: newest page %0d names no next die", what, last_sequence));
    check(flash.errors == 0, $sformatf("%s: flash stand-in saw no illegal operation", what));

    // a page held back would be programmed now
    pages_left = pages_found;
    bus_write(8'h00, 32'd0);
    repeat (3000) @(posedge clk);
    recorded(order_sequence, order_sector, pages_found);
    check(pages_found == pages_left, $sformatf("%s: no page held until recording is disabled (%0d more)", what,
                                               pages_found - pages_left));

    // playback across the links of the last channel
    played_sequence[0] = {};
    played_sector[0] = {};
    play(0, 32'd1, 400000, order_sequence.size());
    mismatches = 0;
    for (int i = 0; i < order_sequence.size(); i++) begin
      if (i >= played_sequence[0].size() || played_sequence[0][i] != order_sequence[i] ||
          played_sector[0][i] != order_sector[i]) mismatches++;
    end
    check(mismatches == 0 && played_sequence[0].size() == order_sequence.size(),
          $sformatf("%s: stream 0 plays the whole part (%0d of %0d, %0d mismatches)", what, played_sequence[0].size(),
                    order_sequence.size(), mismatches));
    bus_write(8'h04, 32'd4);
  endtask

  typedef enum {LOSS_WAITING, LOSS_TIMEOUT, LOSS_OPEN, LOSS_CHANNEL} loss_t;

  // die 0 has one good block, and the program of its second-to-last page is held until the next page of die 0 has
  // closed (or, with LOSS_OPEN, has taken a few sectors), then ends with FAIL or TIMEOUT
  task automatic lose_last_block(string what, loss_t loss, int good_die [$], int good_block [$], int offered_pages);
    int failed_key;
    bit seen_open;
    bit placed;
    int held_back;
    longint failure_cycle;
    int lost;
    int moved;
    int previous;
    int following;
    int after_moved;
    int on_channel;
    int late_die_zero;
    int steps_wrong;
    int step_from;
    int broken;
    int reset_index;
    int other_index;
    int unsigned lost_sequence;
    int unsigned dropped_sequence;
    int unsigned expected_broken;
    int die_of [int unsigned];
    int next_of [int unsigned];
    flash_status_t status;
    logic [31:0] state;
    logic [31:0] lost_pages;
    logic [31:0] last_lost;
    logic [31:0] retired;
    logic [31:0] dies;

    fresh_flash(good_die, good_block);
    bus_write(8'h02, 32'd0);
    issued = {};
    finished = {};
    failed_key = flash.key(0, 4, PAGES - 2);
    flash.fail_program_key = {};
    flash.timeout_program_key = {};
    if (loss == LOSS_TIMEOUT) flash.timeout_program_key.push_back(failed_key);
    else flash.fail_program_key.push_back(failed_key);
    flash.hold_program_key = failed_key;
    @(negedge clk);
    sectors_waiting = sectors_waiting + 16 * offered_pages;

    // the failing program is issued and held
    for (int i = 0; i < 200000 && !flash.program_held; i++) @(posedge clk);
    check(flash.program_held, $sformatf("%s: program of die 0 block 4 page %0d issued", what, PAGES - 2));

    // the next page of die 0 opens, then closes and waits, or takes a few sectors
    seen_open = 0;
    placed = 0;
    state = '0;
    for (int i = 0; i < 1000 && flash.program_held && !placed; i++) begin
      repeat (20) @(posedge clk);
      bus_read(8'h03, state);
      if (state[12] && state[6:3] == 4'd0) seen_open = 1;
      if (loss == LOSS_OPEN) placed = seen_open && state[12] && state[6:3] == 4'd0 && state[11:7] >= 5'd3;
      else placed = seen_open && !(state[12] && state[6:3] == 4'd0);
    end
    held_back = 0;
    if (loss == LOSS_OPEN) begin
      @(negedge clk);
      held_back = sectors_waiting - (sector_timer != 0 ? 1 : 0);
      sectors_waiting = sectors_waiting - held_back;
      repeat (100) @(posedge clk);
      bus_read(8'h03, state);
      check(placed && state[12] && state[6:3] == 4'd0 && state[11:7] != 5'd0 && state[11:7] < 5'd16,
            $sformatf("%s: next page of die 0 open when the program fails (STATE %h)", what, state));
    end else begin
      check(placed && state[13],
            $sformatf("%s: next page of die 0 closed and waiting when the program fails (STATE %h)", what, state));
    end

    // the result, then the rest of the sectors
    flash.release_program();
    failure_cycle = -1;
    for (int i = 0; i < 2000 && failure_cycle < 0; i++) begin
      @(posedge clk);
      foreach (finished[j])
        if (finished[j].die == 0 && finished[j].result.code == OP_PROGRAM && finished[j].result.block == 12'd4 &&
            finished[j].result.page == 7'(PAGES - 2)) begin
          failure_cycle = finished[j].cycle;
          status = finished[j].result.status;
        end
    end
    @(negedge clk);
    sectors_waiting = sectors_waiting + held_back;
    for (int i = 0; i < 400000 && sectors_waiting != 0; i++) @(posedge clk);
    check(sectors_waiting == 0, $sformatf("%s: every sector taken (%0d left)", what, sectors_waiting));
    sectors_waiting = 0;
    repeat (3000) @(posedge clk);
    bus_write(8'h00, 32'd0);
    repeat (3000) @(posedge clk);

    bus_read(8'h14, lost_pages);
    bus_read(8'h15, last_lost);
    bus_read(8'h13, retired);
    bus_read(8'h03, state);
    bus_read(8'h16, dies);

    // programs in issue order: the failed one, the one before the moved or dropped page, the moved page
    lost = -1;
    moved = -1;
    previous = -1;
    foreach (issued[i]) begin
      if (!data_program(issued[i].op)) continue;
      die_of[issued[i].op.page_sequence] = issued[i].die;
      next_of[issued[i].op.page_sequence] = issued[i].op.next_die;
      if (issued[i].die == 0 && issued[i].op.block == 12'd4 && issued[i].op.page == 7'(PAGES - 2)) lost = i;
      if (failure_cycle >= 0 && issued[i].cycle > failure_cycle && issued[i].die / 2 == 0 && moved < 0) moved = i;
    end
    foreach (issued[i])
      if (data_program(issued[i].op) && (loss == LOSS_CHANNEL ? issued[i].cycle < failure_cycle : i < moved))
        previous = i;
    lost_sequence = lost >= 0 ? issued[lost].op.page_sequence : 32'hffff_ffff;
    dropped_sequence = previous >= 0 ? issued[previous].op.page_sequence + 1 : 32'hffff_ffff;

    check(failure_cycle >= 0 && lost >= 0 && status == (loss == LOSS_TIMEOUT ? STATUS_TIMEOUT : STATUS_FAIL),
          $sformatf("%s: program of die 0 page %0d ended with %s (%s)", what, PAGES - 2,
                    loss == LOSS_TIMEOUT ? "TIMEOUT" : "FAIL", failure_cycle >= 0 ? status.name() : "no result"));
    check(retired == 1, $sformatf("%s: blocks retired register (%0d)", what, retired));

    // nothing more for die 0, and sequences grow by one a program, the dropped page taking its own
    late_die_zero = 0;
    following = 0;
    on_channel = 0;
    steps_wrong = 0;
    foreach (issued[i]) begin
      if (!data_program(issued[i].op) || issued[i].cycle <= failure_cycle) continue;
      if (issued[i].die == 0) late_die_zero++;
      if (issued[i].die / 2 == 0) on_channel++;
      following++;
    end
    step_from = -1;
    foreach (issued[i]) begin
      if (!data_program(issued[i].op)) continue;
      if (step_from >= 0 && issued[i].op.page_sequence != issued[step_from].op.page_sequence + 1 &&
          !(loss == LOSS_CHANNEL && issued[step_from].op.page_sequence + 2 == issued[i].op.page_sequence &&
            issued[i].op.page_sequence == dropped_sequence + 1)) steps_wrong++;
      step_from = i;
    end
    check(late_die_zero == 0, $sformatf("%s: no data page programmed on die 0 after its failure (%0d)", what,
                                        late_die_zero));
    check(steps_wrong == 0, $sformatf("%s: each program takes the next page sequence (%0d wrong steps)", what,
                                      steps_wrong));

    if (loss == LOSS_CHANNEL) begin
      // the waiting page is dropped, counted, and the chain crossed by a scan
      previous = -1;
      foreach (issued[i]) if (data_program(issued[i].op) && issued[i].cycle < failure_cycle) previous = i;
      check(lost_pages == 2, $sformatf("%s: lost pages register counts the failed and the dropped page (%0d)",
                                       what, lost_pages));
      check(last_lost == dropped_sequence, $sformatf("%s: last lost names the dropped page %0d (%0d)", what,
                                                     dropped_sequence, last_lost));
      check(on_channel == 0 && !die_of.exists(dropped_sequence),
            $sformatf("%s: no program for the dropped page (%0d on channel 0, sequence %0d %s)", what, on_channel,
                      dropped_sequence, die_of.exists(dropped_sequence) ? "programmed" : "unused"));
      check(previous >= 0 && issued[previous].op.next_die == 8'd0,
            $sformatf("%s: page %0d before the dropped one names die 0 (%0d)", what,
                      previous >= 0 ? issued[previous].op.page_sequence : 0,
                      previous >= 0 ? issued[previous].op.next_die : 0));
      check(following >= 4 && die_of.exists(dropped_sequence + 1),
            $sformatf("%s: recording goes on with page %0d on other channels (%0d programs after the failure)", what,
                      dropped_sequence + 1, following));
      expected_broken = 32'hffff_ffff;
    end else begin
      // the page moves to die 1 and keeps the chain from there on
      check(lost_pages == 1, $sformatf("%s: lost pages register (%0d)", what, lost_pages));
      check(last_lost == lost_sequence, $sformatf("%s: last lost names the failed program %0d (%0d)", what,
                                                  lost_sequence, last_lost));
      check(moved >= 0 && issued[moved].die == 1,
            $sformatf("%s: next page of channel 0 programmed on die 1 (die %0d)", what,
                      moved >= 0 ? issued[moved].die : -1));
      check(moved >= 0 && previous >= 0 && issued[moved].op.page_sequence == issued[previous].op.page_sequence + 1 &&
            issued[moved].op.slot_valid == 16'hffff,
            $sformatf("%s: moved page takes sequence %0d with all 16 slots (%0d, slots %h)", what,
                      previous >= 0 ? issued[previous].op.page_sequence + 1 : 0,
                      moved >= 0 ? issued[moved].op.page_sequence : 0, moved >= 0 ? issued[moved].op.slot_valid : 0));
      check(previous >= 0 && issued[previous].op.next_die == 8'd0,
            $sformatf("%s: page %0d before the moved one, programmed %s the failure, names die 0 (%0d)", what,
                      previous >= 0 ? issued[previous].op.page_sequence : 0,
                      previous >= 0 && issued[previous].cycle < failure_cycle ? "before" : "after",
                      previous >= 0 ? issued[previous].op.next_die : 0));
      after_moved = 0;
      if (moved >= 0) foreach (issued[i]) if (data_program(issued[i].op) && i > moved) after_moved++;
      check(moved >= 0 && after_moved >= 4 && die_of.exists(issued[moved].op.page_sequence + 1) &&
            issued[moved].op.next_die == 8'(die_of[issued[moved].op.page_sequence + 1]),
            $sformatf("%s: moved page names the die of the next page, and %0d pages follow", what, after_moved));
      expected_broken = previous >= 0 ? issued[previous].op.page_sequence : 32'hffff_ffff;
    end

    // chain links, the only break being the page programmed before its next page moved
    broken = 0;
    foreach (die_of[q]) begin
      if (die_of.exists(q + 1) && next_of[q] != die_of[q + 1] && q != expected_broken) begin
        broken++;
        $display("  page %0d names die %0d, page %0d is on die %0d", q, next_of[q], q + 1, die_of[q + 1]);
      end
    end
    check(broken == 0 &&
          (expected_broken == 32'hffff_ffff ||
           die_of.exists(expected_broken + 1) && next_of[expected_broken] != die_of[expected_broken + 1]),
          $sformatf("%s: chain links (%0d broken elsewhere)", what, broken));

    recorded(order_sequence, order_sector, pages_found);
    check(order_sequence.size() == 16 * (offered_pages - (loss == LOSS_CHANNEL ? 2 : 1)),
          $sformatf("%s: every sector recorded but those of the lost pages (%0d of %0d)", what,
                    order_sequence.size(), 16 * offered_pages));
    check(state[13:12] == 2'b00, $sformatf("%s: no page open or waiting at the end (STATE %h)", what, state));
    check(dies[0] == 1'b0 && (loss != LOSS_CHANNEL || dies[1] == 1'b0),
          $sformatf("%s: die 0%s can take no page (DIES %h)", what, loss == LOSS_CHANNEL ? " nor die 1" : "", dies));
    check(flash.errors == 0, $sformatf("%s: flash stand-in saw no illegal operation", what));

    // playback crosses the failure by a scan and misses nothing
    played_sequence[0] = {};
    played_sector[0] = {};
    play(0, 32'd1, 400000, order_sequence.size());
    mismatches = 0;
    for (int i = 0; i < order_sequence.size(); i++) begin
      if (i >= played_sequence[0].size() || played_sequence[0][i] != order_sequence[i] ||
          played_sector[0][i] != order_sector[i]) mismatches++;
    end
    check(mismatches == 0 && played_sequence[0].size() == order_sequence.size(),
          $sformatf("%s: stream 0 plays every recorded page (%0d of %0d, %0d mismatches)", what,
                    played_sequence[0].size(), order_sequence.size(), mismatches));
    bus_write(8'h04, 32'd4);

    // die 0 is read by playback after the time-out, so its next operation has come
    if (loss == LOSS_TIMEOUT) begin
      reset_index = -1;
      other_index = -1;
      foreach (issued[i]) begin
        if (issued[i].die != 0 || issued[i].cycle <= failure_cycle) continue;
        if (issued[i].op.code == OP_RESET && reset_index < 0 && other_index < 0) reset_index = i;
        if (issued[i].op.code != OP_RESET && other_index < 0) other_index = i;
      end
      check(reset_index >= 0, $sformatf("%s: die 0 reset before its next operation (%s first)", what,
                                        other_index >= 0 ? issued[other_index].op.code.name() : "nothing"));
    end
  endtask

  initial begin
    rb_sel = '0;
    rb_write = '0;
    rb_addr = '0;
    rb_wdata = '0;
    flash.factory_bad[flash.block_key(3, 7)] = 1;
    flash.factory_bad[flash.block_key(8, 4)] = 1;
    flash.factory_bad[flash.block_key(5, 0)] = 1;
    flash.factory_bad[flash.block_key(5, 9)] = 1;
    repeat (5) @(posedge clk);
    rst = '0;
    wait_running("running after the first start");

    // table built from the factory markers
    table_of(3, 0, entries);
    check(entries.size() == 3 && entries[0] == 32'h0 && entries[1] == 32'h4000_2007 && entries[2] == 32'hc000_0000,
          $sformatf("die 3 table: header, block 7, end (%p)", entries));
    table_of(5, 1, entries);
    check(entries.size() == 3 && entries[1] == 32'h4000_2009, $sformatf("die 5 table in block 1 (%p)", entries));
    table_of(0, 0, entries);
    check(entries.size() == 2, $sformatf("die 0 table: header and end (%p)", entries));
    check(flash.op_count[int'(OP_RESET)] == 12, $sformatf("every die reset at start (%0d)", flash.op_count[int'(OP_RESET)]));
    check(flash.op_count[int'(OP_READ_MARKER)] == 12 * BLOCKS,
          $sformatf("one marker read a block (%0d)", flash.op_count[int'(OP_READ_MARKER)]));
    bus_write(8'h02, 32'd20);
    bus_write(8'h00, 32'd1);

    // whole pages across block boundaries
    repeat (4000) @(posedge clk);
    record_sectors(16 * 30);
    wait_idle_flash(3000);
    recorded(order_sequence, order_sector, pages_found);
    check(pages_found == 30, $sformatf("30 full pages written (%0d)", pages_found));
    check(order_sequence.size() == 16 * 30, "every sector in a page map");
    check(flash.errors == 0, "flash stand-in saw no illegal operation");
    check_chain("full pages");

    // partial page closed by the idle timeout
    record_sectors(5);
    repeat (4000) @(posedge clk);
    recorded(order_sequence, order_sector, pages_found);
    check(pages_found == 31, $sformatf("partial page closed after the idle timeout (%0d pages)", pages_found));
    check(order_sequence.size() == 16 * 30 + 5, "partial page marks its 5 slots");
    check_chain("after idle close");

    bus_read(8'h10, value);
    check(value == 31, $sformatf("tail register counts 31 pages (%0d)", value));
    bus_read(8'h11, value);
    check(value == 31, $sformatf("pages written register (%0d)", value));
    bus_read(8'h12, value);
    check(value >= 24, $sformatf("erases done ahead (%0d)", value));

    // playback from the oldest page follows the chain, every map with copy A of its first word and of the last
    // slot's word uncorrectable, so that copy B decides the sequence and the partial page's unused slot 15
    flash.corrupt_copy_a = 1;
    play(0, 32'd1, 400000, order_sequence.size());
    flash.corrupt_copy_a = 0;
    check(flash.copies_corrupted >= 2 * 31, $sformatf("maps read with copy A damaged (%0d words)", flash.copies_corrupted));
    mismatches = 0;
    for (int i = 0; i < order_sequence.size(); i++) begin
      if (i >= played_sequence[0].size() || played_sequence[0][i] != order_sequence[i] ||
          played_sector[0][i] != order_sector[i]) mismatches++;
    end
    check(played_sequence[0].size() == order_sequence.size(),
          $sformatf("stream 0 played %0d of %0d sectors", played_sequence[0].size(), order_sequence.size()));
    check(mismatches == 0, $sformatf("stream 0 order (%0d mismatches)", mismatches));
    bus_read(8'h05, value);
    check(value == 30, $sformatf("stream 0 cursor at the last page (%0d)", value));

    // live playback: new pages reach the running stream
    record_sectors(16 * 4);
    repeat (20000) @(posedge clk);
    recorded(order_sequence, order_sector, pages_found);
    check(played_sequence[0].size() == order_sequence.size(),
          $sformatf("stream 0 follows new pages (%0d of %0d)", played_sequence[0].size(), order_sequence.size()));

    // a map read that times out: the die is reset and the read asked again
    flash.timeout_map_reads = 1;
    record_sectors(16 * 2);
    repeat (20000) @(posedge clk);
    recorded(order_sequence, order_sector, pages_found);
    check(flash.op_count[int'(OP_RESET)] == 13, $sformatf("die reset after a time-out (%0d)", flash.op_count[int'(OP_RESET)]));
    check(played_sequence[0].size() == order_sequence.size(),
          $sformatf("stream 0 goes on after a time-out (%0d of %0d)", played_sequence[0].size(), order_sequence.size()));

    // program failure: the page is lost, the block retired, the chain mended by a scan
    flash.fail_program_sequence.push_back(40);
    record_sectors(16 * 6);
    repeat (30000) @(posedge clk);
    bus_read(8'h14, value);
    check(value == 1, $sformatf("lost pages register (%0d)", value));
    bus_read(8'h15, value);
    check(value == 40, $sformatf("last lost sequence register (%0d)", value));
    bus_read(8'h13, value);
    check(value == 1, $sformatf("blocks retired register (%0d)", value));
    recorded(order_sequence, order_sector, pages_found);
    check(played_sequence[0].size() == order_sequence.size(),
          $sformatf("stream 0 skips only the lost page (%0d of %0d)", played_sequence[0].size(),
                    order_sequence.size()));
    check(flash.errors == 0, "flash stand-in saw no illegal operation");

    // second stream from the oldest page while recording goes on
    fork
      record_sectors(16 * 12);
      play(1, 32'd1, 400000, 16 * 40);
    join
    repeat (60000) @(posedge clk);
    recorded(order_sequence, order_sector, pages_found);
    mismatches = 0;
    for (int i = 0; i < order_sequence.size(); i++) begin
      if (i >= played_sequence[1].size() || played_sequence[1][i] != order_sequence[i] ||
          played_sector[1][i] != order_sector[i]) mismatches++;
    end
    check(mismatches == 0 && played_sequence[1].size() == order_sequence.size(),
          $sformatf("stream 1 order while recording (%0d of %0d, %0d mismatches)", played_sequence[1].size(),
                    order_sequence.size(), mismatches));
    check(flash.errors == 0, "flash stand-in saw no illegal operation");

    // reset in mid-record: table read back, tail found, recording continues after it
    table_of(0, 0, entries);
    markers_before = flash.op_count[int'(OP_READ_MARKER)];
    fork
      record_sectors(16 * 3);
      begin
        repeat (700) @(posedge clk);
        rst = '1;
        repeat (5) @(posedge clk);
        rst = '0;
      end
    join_any
    repeat (3000) @(posedge clk);
    wait_running("running after the second start");
    check(flash.op_count[int'(OP_READ_MARKER)] == markers_before, "no marker read at the second start");
    check(flash.op_count[int'(OP_RESET)] == 25, $sformatf("every die reset at the second start (%0d)", flash.op_count[int'(OP_RESET)]));
    recorded(order_sequence, order_sector, pages_found);
    tail_before = order_sequence.size() != 0 ? order_sequence[order_sequence.size() - 1] + 1 : 0;
    bus_read(8'h10, value);
    check(value == tail_before, $sformatf("tail after reset is the newest page + 1 (%0d, %0d)", value, tail_before));
    begin
      int lost_die;
      int lost_block;
      bit listed;
      lost_die = -1;
      foreach (flash.pages[k]) begin
        if (flash.pages[k].page_sequence == 40 && flash.pages[k].next_die != 8'hbb) begin
          lost_die = (k / 256) / 4096;
          lost_block = (k / 256) % 4096;
        end
      end
      listed = 0;
      for (int b = 0; b < 4; b++) begin
        table_of(lost_die, b, entries);
        foreach (entries[i]) if (entries[i] == (32'h4000_4000 | 32'(lost_block))) listed = 1;
      end
      check(listed, $sformatf("retired block %0d of die %0d appended to its table", lost_block, lost_die));
    end
    bus_write(8'h02, 32'd20);
    bus_write(8'h00, 32'd1);
    wait(sectors_waiting == 0);
    repeat (5000) @(posedge clk);
    record_sectors(16 * 5);
    repeat (5000) @(posedge clk);
    recorded(order_sequence, order_sector, pages_found);
    check(order_sequence[order_sequence.size() - 1] >= tail_before + 4, "recording goes on after the tail");
    check(flash.errors == 0, "flash stand-in saw no illegal operation after the reset");

    // playback after the reset finds every page in order
    played_sequence[0] = {};
    played_sector[0] = {};
    play(0, 32'd1, 400000, order_sequence.size());
    mismatches = 0;
    for (int i = 0; i < order_sequence.size(); i++) begin
      if (i >= played_sequence[0].size() || played_sequence[0][i] != order_sequence[i] ||
          played_sector[0][i] != order_sector[i]) mismatches++;
    end
    check(mismatches == 0 && played_sequence[0].size() == order_sequence.size(),
          $sformatf("stream 0 after reset (%0d of %0d, %0d mismatches)", played_sequence[0].size(),
                    order_sequence.size(), mismatches));

    // flush while the last sector of a partial page is still moving
    recorded(order_sequence, order_sector, pages_found);
    sectors_before = order_sequence.size();
    pages_before = pages_found;
    fork
      record_sectors(7);
      begin
        wait (sectors_waiting == 1 && sector_timer == 8);
        bus_write(8'h01, 32'd1);
      end
    join
    repeat (3000) @(posedge clk);
    recorded(order_sequence, order_sector, pages_found);
    check(pages_found == pages_before + 1 && order_sequence.size() == sectors_before + 7,
          $sformatf("flushed page marks all 7 sectors (%0d pages, %0d sectors)", pages_found - pages_before,
                    order_sequence.size() - sectors_before));
    check(flash.errors == 0, "flash stand-in saw no illegal operation after the flush");

    // the last good blocks on one channel: dies 0 and 1 go on alone once die 2 is full
    fill_part("last blocks on channel 0", '{0, 0, 1, 2}, '{4, 5, 6, 4});

    // only channel 0 from the start, so the first pages close while die 1 erases its block ahead
    fill_part("channel 0 alone", '{0, 1, 1}, '{4, 4, 5});

    // every die fills its one good block at about the same time
    fill_part("even fill", '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11}, '{4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 15});

    // die 0 loses its last good block while its next page waits, is open, or has no other die to go to
    lose_last_block("page waiting, FAIL", LOSS_WAITING, '{0, 1, 1, 2, 2, 3, 3}, '{4, 4, 5, 4, 5, 4, 5}, 36);
    lose_last_block("page waiting, TIMEOUT", LOSS_TIMEOUT, '{0, 1, 1, 2, 2, 3, 3}, '{4, 4, 5, 4, 5, 4, 5}, 36);
    lose_last_block("page open", LOSS_OPEN, '{0, 1, 1, 2, 2, 3, 3}, '{4, 4, 5, 4, 5, 4, 5}, 36);
    lose_last_block("channel lost", LOSS_CHANNEL, '{0, 2, 2, 3, 3}, '{4, 4, 5, 4, 5}, 24);

    $display("%0d passed, %0d failed", passed, failed);
    $finish(failed != 0);
  end

  initial begin
    #100ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(1);
  end

endmodule
