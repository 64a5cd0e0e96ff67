`timescale 1ns/1ps

module tb_ingest;

  localparam int PORT = 3;
  localparam int CYCLES_PER_US = 75;
  localparam int CYCLES_PER_MS = 1000 * CYCLES_PER_US;

  logic clk = 0;
  logic [2:0] rst = 3'b111;
  always #5 clk = ~clk;

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s at %0t", what, $time);
    end
  endtask

  // device
  logic [2:0]       in_valid = '0, in_ready;
  logic [2:0][8:0]  in_char = '0;
  logic [2:0]       sec_valid, sec_ready = '0, sec_last;
  logic [71:0]      sec_word;
  logic [2:0][7:0]  time_code = '0;
  logic [2:0][23:0] sub_time = '0;
  logic [2:0]       flush = '0, idle;
  logic [2:0]       rb_sel = '0, rb_write = '0;
  logic [2:0][7:0]  rb_addr = '0;
  logic [2:0][31:0] rb_wdata = '0, rb_rdata;

  ingest #(.PORT(PORT), .CYCLES_PER_US(CYCLES_PER_US)) dut (.*);

  // time base: the header time is the cycle number at sector open
  int unsigned cycle = 0;
  always @(negedge clk) begin
    cycle <= cycle + 1;
    time_code <= {3{8'((cycle + 1) >> 24)}};
    sub_time <= {3{24'(cycle + 1)}};
  end

  // stimulus queue and bookkeeping
  int          char_queue[$];
  int unsigned accept_cycle[$];
  int unsigned flush_cycle[$];
  int          accepted = 0;
  int unsigned accepted_bytes = 0;
  int          input_rate = 100;
  int          output_rate = 100;
  int          timeout_ms = 2;

  typedef struct {
    byte unsigned data[$];
    int           marker;
  } packet_t;

  packet_t     expected[$];
  int          sent_packets = 0, sent_errors = 0, sent_bytes = 0;

  task automatic queue_packet(input int length, input bit error_end);
    packet_t packet;
    for (int i = 0; i < length; i++) begin
      byte unsigned value;
      value = 8'($urandom);
      packet.data.push_back(value);
      char_queue.push_back(int'(value));
    end
    packet.marker = error_end ? 2 : 1;
    char_queue.push_back(error_end ? 32'h101 : 32'h100);
    expected.push_back(packet);
    sent_packets++;
    if (error_end) sent_errors++;
    sent_bytes += length;
  endtask

  // input driver, valid held until taken
  bit ready_mismatch = 0;
  bit fired = 0;
  always @(posedge clk) begin
    if (in_ready[0] != in_ready[1] || in_ready[0] != in_ready[2]) ready_mismatch = 1;
    if (in_valid[0] && in_ready[0]) begin
      accept_cycle.push_back(cycle);
      void'(char_queue.pop_front());
      accepted++;
      if (!in_char[0][8]) accepted_bytes++;
      fired = 1;
    end
  end

  always @(negedge clk) begin
    if (!in_valid[0] || fired) begin
      if (char_queue.size() != 0 && $urandom_range(99) < input_rate) begin
        in_valid <= '1;
        in_char <= {3{9'(char_queue[0])}};
      end else in_valid <= '0;
    end
    fired = 0;
  end

  always @(negedge clk) sec_ready <= ($urandom_range(99) < output_rate) ? '1 : '0;

  // sector scoreboard
  logic [71:0] words[130];
  int          word_count = 0;
  int          sectors = 0, early_sectors = 0;
  int unsigned next_sequence = 0;
  int          stream_chars = 0;
  packet_t     assembling;
  bit          continuing = 0;
  int          bad_codewords = 0, bad_last = 0, corrected_words = 0, clean_from = 0;
  int          sector_errors = 0;
  int          packets_ok = 0, packets_bad = 0;
  int unsigned first_word_cycle = 0;
  bit          full_rate_sector = 0;
  int          full_rate_sectors = 0, slow_sectors = 0;

  task automatic sector_error(input string what);
    sector_errors++;
    if (sector_errors < 10) $display("sector %0d: %s at %0t", sectors, what, $time);
  endtask

  function automatic bit flush_between(input int unsigned first, input int unsigned last);
    foreach (flush_cycle[i]) if (flush_cycle[i] > first && flush_cycle[i] < last) return 1;
    return 0;
  endfunction

  task automatic check_sector();
    byte unsigned data[1040];
    int used, flags, offset, first_char;
    int unsigned seq_number, stamp;
    for (int w = 0; w < 130; w++) for (int b = 0; b < 8; b++) data[w * 8 + b] = words[w][b * 8 +: 8];

    // header
    used = int'(data[1026]) | (int'(data[1027]) << 8);
    flags = data[1025];
    seq_number = {data[1031], data[1030], data[1029], data[1028]};
    stamp = {data[1032], data[1035], data[1034], data[1033]};
    if (data[1024] != PORT) sector_error("port");
    if (flags > 1) sector_error("flags");
    if (used > 1024 || used < 2) sector_error($sformatf("used length %0d", used));
    if (flags == 0 && used < 1022) sector_error($sformatf("full sector with used length %0d", used));
    if (seq_number != next_sequence) sector_error($sformatf("sequence %0d expected %0d", seq_number, next_sequence));
    for (int i = 1036; i < 1040; i++) if (data[i] != 0) sector_error("header zero bytes");
    next_sequence = seq_number + 1;
    if (flags != 0) early_sectors++;

    // segments
    first_char = stream_chars;
    offset = 0;
    while (used - offset >= 2) begin
      int length, marker;
      length = int'(data[offset]) | ((int'(data[offset + 1]) & 3) << 8);
      marker = data[offset + 1] >> 6;
      if ((data[offset + 1] & 8'h3c) != 0) sector_error("prefix reserved bits");
      if (marker == 3) sector_error("reserved marker");
      offset += 2;
      if (offset + length > used) begin
        sector_error($sformatf("segment of %0d at %0d overruns used length %0d", length, offset, used));
        break;
      end
      for (int i = 0; i < length; i++) assembling.data.push_back(data[offset + i]);
      offset += length;
      stream_chars += length;
      if (marker != 0) begin
        packet_t want;
        stream_chars++;
        assembling.marker = marker;
        if (expected.size() == 0) begin
          packets_bad++;
          sector_error("packet nobody sent");
        end else begin
          want = expected.pop_front();
          if (want.data == assembling.data && want.marker == assembling.marker) packets_ok++;
          else begin
            packets_bad++;
            sector_error($sformatf("packet mismatch: got %0d bytes marker %0d, sent %0d bytes marker %0d",
                                   assembling.data.size(), assembling.marker, want.data.size(), want.marker));
          end
        end
        assembling.data.delete();
      end else if (offset != used) sector_error("continued segment is not the last of its sector");
    end
    if (offset != used) sector_error($sformatf("parse ended at %0d, used length %0d", offset, used));

    // time at open lies between the previous character and the sector's first one
    if (first_char < accept_cycle.size() && stream_chars > first_char) begin
      if (stamp > accept_cycle[first_char]) sector_error("time after first character");
      if (first_char > 0 && stamp <= accept_cycle[first_char - 1]) sector_error("time sectors_before previous character");
    end

    // an early close needs a flush or an idle gap, and a full close needs neither
    if (stream_chars > first_char) begin
      int unsigned last_in, next_in;
      last_in = accept_cycle[stream_chars - 1];
      next_in = (stream_chars < accept_cycle.size()) ? accept_cycle[stream_chars] : cycle;
      if (flags != 0 && !flush_between(last_in - 4, next_in) && next_in - last_in < (timeout_ms - 1) * CYCLES_PER_MS)
        sector_error("early close without flush or idle gap");
      for (int i = first_char; i + 1 < stream_chars; i++) begin
        if (accept_cycle[i + 1] - accept_cycle[i] > (timeout_ms + 1) * CYCLES_PER_MS + 20)
          sector_error("idle gap inside a sector");
        if (flush_between(accept_cycle[i], accept_cycle[i + 1] - 4)) sector_error("flush inside a sector");
      end
    end
    sectors++;
  endtask

  always @(posedge clk) begin
    if (sec_valid[0] && sec_ready[0]) begin
      secded_pkg::secded_result_t result;
      // a word leaves as stored, so an upset reaches the port as a single error that the consumer corrects
      result = secded_pkg::secded_decode(sec_word);
      if (result.uncorrectable) bad_codewords++;
      if (result.corrected) corrected_words++;
      if (sec_last[0] != (word_count == 129)) bad_last++;
      words[word_count] = {8'h00, result.data};
      if (word_count == 0) begin
        first_word_cycle = cycle;
        full_rate_sector = (output_rate == 100);
      end
      if (output_rate != 100) full_rate_sector = 0;
      if (word_count == 129 && full_rate_sector) begin
        full_rate_sectors++;
        if (cycle - first_word_cycle > 174) slow_sectors++;
      end
      word_count++;
      if (word_count == 130) begin
        check_sector();
        word_count = 0;
      end
    end
  end

  // register bus
  task automatic bus_write(input logic [7:0] address, input logic [31:0] value);
    @(negedge clk);
    rb_sel = '1;
    rb_write = '1;
    rb_addr = {3{address}};
    rb_wdata = {3{value}};
    @(negedge clk);
    rb_sel = '0;
    rb_write = '0;
  endtask

  task automatic bus_read(input logic [7:0] address, output logic [31:0] value);
    @(negedge clk);
    rb_sel = '1;
    rb_write = '0;
    rb_addr = {3{address}};
    @(negedge clk);
    rb_sel = '0;
    value = rb_rdata[0];
    if (rb_rdata[1] != value || rb_rdata[2] != value) begin
      failed++;
      $display("FAIL: register copies differ at %0t", $time);
    end
  endtask

  task automatic pulse_flush();
    @(negedge clk);
    flush = '1;
    flush_cycle.push_back(cycle);
    @(negedge clk);
    flush = '0;
  endtask

  task automatic wait_quiet(input int cycles);
    wait (char_queue.size() == 0 && !in_valid[0]);
    repeat (cycles) @(negedge clk);
  endtask

  // everything sent has left as sectors
  task automatic drain(input string what);
    int limit;
    wait_quiet(20);
    pulse_flush();
    limit = 0;
    while (!(idle[0] && expected.size() == 0) && limit < 200000) begin
      @(negedge clk);
      limit++;
    end
    check(expected.size() == 0, {what, ": every packet came out"});
    check(idle[0] && idle[1] && idle[2], {what, ": idle after drain"});
  endtask

  // upsets in the fifo ram
  int ram_flips = 0;
  bit ram_upsets = 0;
  int unsigned last_flip_base = 32'hffffffff;

  task automatic flip_ram(input int address, input int bit_index);
    case (address >> 9)
      0: dut.ram.banks[0].cells[address & 511][bit_index] = ~dut.ram.banks[0].cells[address & 511][bit_index];
      1: dut.ram.banks[1].cells[address & 511][bit_index] = ~dut.ram.banks[1].cells[address & 511][bit_index];
      2: dut.ram.banks[2].cells[address & 511][bit_index] = ~dut.ram.banks[2].cells[address & 511][bit_index];
      default: dut.ram.banks[3].cells[address & 511][bit_index] = ~dut.ram.banks[3].cells[address & 511][bit_index];
    endcase
  endtask

  always @(negedge clk) begin
    if (ram_upsets && $urandom_range(199) == 0) begin
      ingest_pkg::state_t state;
      int unsigned base;
      state = dut.tmr[0].lane.voted;
      // one upset in one word of a closed sector that the reader has not started
      if (state.read.reading && state.read.filled >= 2) begin
        int word;
        base = (int'(state.read.read_slot) + 1) % ingest_pkg::SLOTS;
        word = $urandom_range(129);
        if (base != last_flip_base) begin
          flip_ram(word < 128 ? int'(base) * 128 + word : 1920 + 2 * int'(base) + word - 128, $urandom_range(71));
          last_flip_base = base;
          ram_flips++;
        end
      end
    end
  end

  // upsets in one lane's state and counters
  int lane_flips = 0;
  bit lane_upsets = 0;

  always @(negedge clk) begin
    if (lane_upsets && $urandom_range(29) == 0) begin
      int bit_index;
      bit_index = $urandom_range(ingest_pkg::STATE_BITS + ingest_pkg::COUNT_BITS - 1);
      if (bit_index < ingest_pkg::STATE_BITS) begin
        case ($urandom_range(2))
          0: dut.tmr[0].lane.state_own[bit_index] = ~dut.tmr[0].lane.state_own[bit_index];
          1: dut.tmr[1].lane.state_own[bit_index] = ~dut.tmr[1].lane.state_own[bit_index];
          default: dut.tmr[2].lane.state_own[bit_index] = ~dut.tmr[2].lane.state_own[bit_index];
        endcase
      end else begin
        bit_index -= ingest_pkg::STATE_BITS;
        case ($urandom_range(2))
          0: dut.tmr[0].lane.count_register[bit_index] = ~dut.tmr[0].lane.count_register[bit_index];
          1: dut.tmr[1].lane.count_register[bit_index] = ~dut.tmr[1].lane.count_register[bit_index];
          default: dut.tmr[2].lane.count_register[bit_index] = ~dut.tmr[2].lane.count_register[bit_index];
        endcase
      end
      lane_flips++;
    end
  end

  // upsets in the single-copy codeword registers, spaced so that no word can carry two of them: an error in the
  // assembly or code word is copied into a held word, and a held word is written again with a second code word
  int word_flips = 0;
  bit word_upsets = 0;
  int unsigned last_word_flip = 0;
  logic [71:0] flipped_value[5];

  always @(negedge clk) begin
    if (word_upsets && cycle - last_word_flip > 6000 && $urandom_range(19) == 0) begin
      int target, bit_index;
      last_word_flip = cycle;
      target = $urandom_range(4);
      bit_index = $urandom_range(71);
      case (target)
        0: if (dut.held_first != flipped_value[0]) begin
          dut.held_first[bit_index] = ~dut.held_first[bit_index];
          flipped_value[0] = dut.held_first;
          word_flips++;
        end
        1: if (dut.held_second != flipped_value[1]) begin
          dut.held_second[bit_index] = ~dut.held_second[bit_index];
          flipped_value[1] = dut.held_second;
          word_flips++;
        end
        2: if (dut.code_word != flipped_value[2]) begin
          dut.code_word[bit_index] = ~dut.code_word[bit_index];
          flipped_value[2] = dut.code_word;
          word_flips++;
        end
        3: if (dut.assembly != flipped_value[4]) begin
          dut.assembly[bit_index] = ~dut.assembly[bit_index];
          flipped_value[4] = dut.assembly;
          word_flips++;
        end
        default: if (dut.out_word != flipped_value[3]) begin
          dut.out_word[bit_index] = ~dut.out_word[bit_index];
          flipped_value[3] = dut.out_word;
          word_flips++;
        end
      endcase
    end
  end

  task automatic random_traffic(input int packets, input int shortest, input int longest, input int error_percent);
    for (int i = 0; i < packets; i++) queue_packet($urandom_range(longest, shortest), $urandom_range(99) < error_percent);
  endtask

  logic [31:0] value, withheld_before;
  bit in_reset = 0;
  int sectors_after_reset, packets_ok_after_reset;
  int in_ready_high;

  initial begin
    repeat (4) @(negedge clk);
    rst = '0;
    repeat (2) @(negedge clk);

    // reset values
    bus_read(ingest_pkg::REG_CONTROL, value);
    check(value == 32'd1, "control resets to enabled");
    bus_read(ingest_pkg::REG_TIMEOUT, value);
    check(value == 32'd100, "timeout resets to 100 ms");
    bus_write(ingest_pkg::REG_TIMEOUT, timeout_ms);
    bus_read(ingest_pkg::REG_TIMEOUT, value);
    check(value == 32'(timeout_ms), "timeout written");

    // long packets with stalls on both sides
    input_rate = 70;
    output_rate = 60;
    random_traffic(40, 1, 5000, 10);
    drain("long packets");

    // short packets into a stalled reader, so credit is withheld
    bus_read(ingest_pkg::REG_WITHHELD, withheld_before);
    input_rate = 100;
    output_rate = 0;
    random_traffic(3000, 1, 16, 5);
    for (int i = 0; i < 20; i++) queue_packet(0, 0);
    random_traffic(1000, 1, 16, 5);
    repeat (30000) @(negedge clk);
    bus_read(ingest_pkg::REG_STATUS, value);
    check(value[3:0] == 4'd15, "fifo fills to fifteen sectors");
    check(!in_ready[0] && in_valid[0], "credit withheld when full");
    output_rate = 30;
    drain("short packets");
    bus_read(ingest_pkg::REG_WITHHELD, value);
    check(value > withheld_before + 1000, "withheld cycles counted");

    // sector boundaries at exact packet ends
    input_rate = 100;
    output_rate = 100;
    for (int length = 1017; length <= 1024; length++) begin
      queue_packet(length, 0);
      queue_packet(1, 0);
      wait_quiet(20);
      pulse_flush();
    end
    queue_packet(2044, 0);
    queue_packet(2045, 1);
    queue_packet(2046, 0);
    drain("boundaries");

    // idle timeout closes a partial sector
    begin
      int sectors_before;
      sectors_before = sectors;
      queue_packet(100, 0);
      wait_quiet(0);
      repeat ((timeout_ms - 1) * CYCLES_PER_MS - 40) @(negedge clk);
      check(sectors == sectors_before, "no close before the timeout");
      repeat (2 * CYCLES_PER_MS + 400) @(negedge clk);
      check(sectors == sectors_before + 1, "idle timeout closed the sector");
    end

    // a slow packet lasts many timeouts, and every accepted character restarts the idle timer; it fills sectors,
    // which close full, so only the early closes count here
    begin
      int early_before, cycle_before;
      early_before = early_sectors;
      cycle_before = cycle;
      input_rate = 1;
      queue_packet(10000, 0);
      wait_quiet(0);
      input_rate = 100;
      repeat (400) @(negedge clk);
      check(cycle - cycle_before > 5 * timeout_ms * CYCLES_PER_MS, "slow packet lasts five timeouts");
      check(early_sectors == early_before, "slow characters restart the idle timer");
      repeat ((timeout_ms + 1) * CYCLES_PER_MS) @(negedge clk);
      check(early_sectors == early_before + 1, "idle timeout after the slow packet");
    end

    // flush with and without an open sector
    bus_write(ingest_pkg::REG_TIMEOUT, 0);
    timeout_ms = 1000000;
    begin
      int sectors_before;
      sectors_before = sectors;
      pulse_flush();
      repeat (400) @(negedge clk);
      check(sectors == sectors_before, "flush with nothing open is ignored");
      queue_packet(300, 0);
      wait_quiet(2000);
      check(sectors == sectors_before, "no close while timeout disabled");
      pulse_flush();
      repeat (200) @(negedge clk);
      check(sectors == sectors_before + 1, "flush closed the sector");
    end

    // sectors closed back to back by flushes a few cycles apart, so the bank folds the sequence between headers
    input_rate = 100;
    output_rate = 100;
    for (int i = 0; i < 60; i++) begin
      queue_packet($urandom_range(2), 0);
      repeat ($urandom_range(4, 1)) @(negedge clk);
      pulse_flush();
    end
    drain("back to back closes");

    // the same with bursts of counter reads, which hold the bank's pointer, so that a header can be due before the
    // bank has counted the previous close; each burst is followed by a full round of the pointer, so that no counter
    // takes more events between two visits than the bank keeps
    fork
      for (int i = 0; i < 60; i++) begin
        queue_packet($urandom_range(2), 0);
        repeat ($urandom_range(4, 1)) @(negedge clk);
        pulse_flush();
      end
      repeat (60) begin
        @(negedge clk);
        rb_sel = '1;
        rb_write = '0;
        rb_addr = {3{ingest_pkg::REG_PACKETS}};
        repeat ($urandom_range(12, 2)) @(negedge clk);
        rb_sel = '0;
        repeat ($urandom_range(16, 9)) @(negedge clk);
      end
    join
    drain("back to back closes with counter reads");

    // flushes in traffic
    input_rate = 60;
    output_rate = 70;
    random_traffic(60, 1, 700, 10);
    fork
      while (char_queue.size() != 0) begin
        repeat ($urandom_range(3000, 200)) @(negedge clk);
        pulse_flush();
      end
    join
    drain("flushes in traffic");
    flush_cycle.delete();
    bus_write(ingest_pkg::REG_TIMEOUT, 2);
    timeout_ms = 2;

    // record disable withholds credit
    bus_write(ingest_pkg::REG_CONTROL, 0);
    bus_read(ingest_pkg::REG_WITHHELD, withheld_before);
    begin
      int accepted_before;
    accepted_before = accepted;
    queue_packet(50, 0);
    in_ready_high = 0;
    repeat (500) begin
      @(negedge clk);
      if (in_ready[0]) in_ready_high++;
    end
    check(in_ready_high == 0 && accepted == accepted_before && in_valid[0], "disabled port takes nothing");
    end
    bus_read(ingest_pkg::REG_WITHHELD, value);
    check(value >= withheld_before + 490, "disabled cycles counted as withheld");
    bus_write(ingest_pkg::REG_CONTROL, 1);
    drain("record enable");

    // ram upsets leave as single errors in at most one word each, and every other word is clean
    check(corrected_words == 0, $sformatf("%0d words with a single error before any upset", corrected_words));
    input_rate = 100;
    output_rate = 6;
    ram_upsets = 1;
    random_traffic(200, 1, 2000, 10);
    drain("ram upsets");
    ram_upsets = 0;
    begin
      logic [31:0] corrected, uncorrectable;
      bus_read(ingest_pkg::REG_SCRUB_CORRECTED, corrected);
      bus_read(ingest_pkg::REG_SCRUB_UNCORRECTABLE, uncorrectable);
      $display("ram flips %0d, corrected by scrub %0d", ram_flips, corrected);
      check(ram_flips > 10, "ram upsets injected");
      check(corrected_words <= ram_flips, $sformatf("%0d words with a single error from %0d ram upsets",
                                                    corrected_words, ram_flips));
      check(corrected <= ram_flips, "scrub corrections no more than the upsets");
      check(uncorrectable == 0, "no uncorrectable words");
    end

    // scrub events counted in the bank: a single error is repaired and counted once, a double error is counted
    // on every pass
    begin
      logic [31:0] corrected_before, uncorrectable_before, corrected, uncorrectable;
      // words of sectors already sent keep their upsets until the scrubber has passed
      repeat (2 * 2048 * 70) @(negedge clk);
      bus_read(ingest_pkg::REG_SCRUB_CORRECTED, corrected_before);
      bus_read(ingest_pkg::REG_SCRUB_UNCORRECTABLE, uncorrectable_before);
      flip_ram(2000, 17);
      flip_ram(2040, 3);
      flip_ram(2040, 40);
      repeat (2 * 2048 * 70) @(negedge clk);
      bus_read(ingest_pkg::REG_SCRUB_CORRECTED, corrected);
      bus_read(ingest_pkg::REG_SCRUB_UNCORRECTABLE, uncorrectable);
      check(corrected == corrected_before + 1, $sformatf("scrub correction counted once, %0d to %0d",
                                                          corrected_before, corrected));
      check(uncorrectable >= uncorrectable_before + 1 && uncorrectable <= uncorrectable_before + 3,
            $sformatf("uncorrectable word counted on each pass, %0d to %0d", uncorrectable_before, uncorrectable));
      flip_ram(2040, 3);
      flip_ram(2040, 40);
    end

    // upsets in the held, code, assembly and output words leave as single errors in at most one word each
    begin
      int corrected_before;
      corrected_before = corrected_words;
      input_rate = 90;
      output_rate = 100;
      word_upsets = 1;
      random_traffic(160, 1, 1500, 10);
      wait_quiet(100);
      word_upsets = 0;
      drain("word register upsets");
      $display("word register flips %0d", word_flips);
      check(word_flips > 10, "word register upsets injected");
      check(corrected_words - corrected_before <= word_flips,
            $sformatf("%0d words with a single error from %0d word register upsets",
                      corrected_words - corrected_before, word_flips));
      corrected_before = corrected_words;
      clean_from = corrected_words;
    end

    // upsets in single lanes are voted out
    input_rate = 80;
    output_rate = 60;
    lane_upsets = 1;
    random_traffic(60, 1, 3000, 10);
    wait_quiet(100);
    lane_upsets = 0;
    drain("lane upsets");
    $display("lane flips %0d", lane_flips);

    // counters
    bus_read(ingest_pkg::REG_PACKETS, value);
    check(value == 32'(sent_packets), $sformatf("packet counter %0d, sent %0d", value, sent_packets));
    bus_read(ingest_pkg::REG_ERROR_PACKETS, value);
    check(value == 32'(sent_errors), $sformatf("eep counter %0d, sent %0d", value, sent_errors));
    bus_read(ingest_pkg::REG_BYTES, value);
    check(value == 32'(sent_bytes), $sformatf("byte counter %0d, sent %0d", value, sent_bytes));
    bus_read(ingest_pkg::REG_SECTORS, value);
    check(value == 32'(sectors), $sformatf("sector counter %0d, seen %0d", value, sectors));
    bus_read(ingest_pkg::REG_EARLY, value);
    check(value == 32'(early_sectors), $sformatf("early counter %0d, seen %0d", value, early_sectors));

    // fast counters read in bursts of back-to-back reads during full-rate traffic never go down, never pass the
    // count and lag it by fewer than four carries
    begin
      logic [31:0] last_bytes, last_packets, value_read;
      logic [7:0]  address_read;
      int          bad_order, bad_lag, reads;
      bad_order = 0;
      bad_lag = 0;
      reads = 0;
      last_bytes = 0;
      last_packets = 0;
      input_rate = 100;
      output_rate = 100;
      random_traffic(300, 0, 300, 10);
      while (char_queue.size() > 200) begin
        address_read = 8'h00;
        for (int i = 0; i <= 16; i++) begin
          @(negedge clk);
          if (address_read == ingest_pkg::REG_BYTES) begin
            value_read = rb_rdata[0];
            reads++;
            if (value_read < last_bytes || value_read > accepted_bytes) bad_order++;
            if (accepted_bytes - value_read >= 4 * 32) bad_lag++;
            last_bytes = value_read;
          end else if (address_read == ingest_pkg::REG_PACKETS) begin
            value_read = rb_rdata[0];
            if (value_read < last_packets) bad_order++;
            last_packets = value_read;
          end
          rb_sel = (i < 16) ? '1 : '0;
          rb_write = '0;
          address_read = (i % 2 == 0) ? ingest_pkg::REG_BYTES : ingest_pkg::REG_PACKETS;
          rb_addr = {3{address_read}};
        end
        repeat ($urandom_range(40)) @(negedge clk);
      end
      check(reads > 100 && bad_order == 0, $sformatf("%0d fast counter reads, %0d out of order", reads, bad_order));
      check(bad_lag == 0, $sformatf("%0d byte counter reads lag by four carries or more", bad_lag));
      wait_quiet(20);
    end
    bus_read(ingest_pkg::REG_BYTES, value);
    check(value == 32'(sent_bytes), $sformatf("byte counter after bursts %0d, sent %0d", value, sent_bytes));
    bus_read(ingest_pkg::REG_PACKETS, value);
    check(value == 32'(sent_packets), $sformatf("packet counter after bursts %0d, sent %0d", value, sent_packets));
    drain("counter bursts");

    // scoreboard totals
    check(packets_bad == 0 && packets_ok == sent_packets, $sformatf("packets %0d good, %0d bad of %0d", packets_ok, packets_bad, sent_packets));
    check(sector_errors == 0, $sformatf("%0d sector format errors in %0d sectors", sector_errors, sectors));
    check(bad_codewords == 0, $sformatf("%0d output words uncorrectable", bad_codewords));
    check(corrected_words == clean_from, $sformatf("%0d words with a single error after the word register upsets",
                                                    corrected_words - clean_from));
    check(bad_last == 0, "last marks word 129 only");
    check(full_rate_sectors > 10 && slow_sectors == 0,
          $sformatf("%0d of %0d sectors took more than 174 cycles with sec_ready high", slow_sectors, full_rate_sectors));
    check(!ready_mismatch, "in_ready copies agree");

    $display("%0d sectors, %0d early, %0d packets", sectors, early_sectors, sent_packets);

    // reset in mid-traffic, then traffic from the first cycle after it
    input_rate = 100;
    output_rate = 50;
    random_traffic(30, 1, 3000, 10);
    begin
      int target;
      target = sectors + 5;
      wait (sectors >= target);
    end
    repeat ($urandom_range(200)) @(negedge clk);
    rst = '1;
    in_reset = 1;
    begin
      int quiet;
      quiet = 1;
      repeat (6) begin
        @(negedge clk);
        if (in_ready != 3'b000 || sec_valid != 3'b000) quiet = 0;
      end
      check(quiet == 1, "ports quiet during reset");
    end
    char_queue.delete();
    expected.delete();
    accept_cycle.delete();
    flush_cycle.delete();
    assembling.data.delete();
    in_valid = '0;
    stream_chars = 0;
    word_count = 0;
    next_sequence = 0;
    sent_packets = 0;
    sent_errors = 0;
    sent_bytes = 0;
    sectors_after_reset = sectors;
    packets_ok_after_reset = packets_ok;
    timeout_ms = 100;
    queue_packet(700, 0);
    in_valid = '1;
    in_char = {3{9'(char_queue[0])}};
    rb_sel = '1;
    rb_write = '0;
    rb_addr = {3{ingest_pkg::REG_CONTROL}};
    rst = '0;
    in_reset = 0;
    @(negedge clk);
    rb_sel = '0;
    check(rb_rdata[0] == 32'd1 && rb_rdata[1] == 32'd1 && rb_rdata[2] == 32'd1, "register read in the first cycle after reset");
    random_traffic(40, 1, 2000, 10);
    drain("after reset");
    bus_read(ingest_pkg::REG_PACKETS, value);
    check(value == 32'(sent_packets), $sformatf("packet counter after reset %0d, sent %0d", value, sent_packets));
    bus_read(ingest_pkg::REG_SECTORS, value);
    check(value == 32'(sectors - sectors_after_reset), $sformatf("sector counter after reset %0d", value));
    check(packets_ok - packets_ok_after_reset == sent_packets, "every packet after the reset came out");
    check(sector_errors == 0, $sformatf("%0d sector format errors after reset", sector_errors));
    check(bad_codewords == 0, "no uncorrectable words after reset");
    check(corrected_words == clean_from, "no single errors after reset");

    // wrap of the sequence and the counters, with the lanes and the bank loaded near the end of their range
    wait_quiet(20);
    repeat (40) @(negedge clk);
    begin
      ingest_pkg::state_t lane_state;
      lane_state = dut.tmr[0].lane.state_own;
      lane_state.write.sequence_low = 2'b10;
      lane_state.bus.bytes_low = (ingest_pkg::LOW_BITS + 2)'(32'hffff_ffe0);
      dut.tmr[0].lane.state_own = lane_state;
      dut.tmr[1].lane.state_own = lane_state;
      dut.tmr[2].lane.state_own = lane_state;
      dut.counters.store[0].cells[ingest_pkg::COUNT_SECTORS] = 32'hffff_fffe;
      dut.counters.store[1].cells[ingest_pkg::COUNT_SECTORS] = 32'hffff_fffe;
      dut.counters.store[2].cells[ingest_pkg::COUNT_SECTORS] = 32'hffff_fffe;
      dut.counters.store[0].cells[ingest_pkg::COUNT_PACKETS] = 32'hffff_ffff;
      dut.counters.store[1].cells[ingest_pkg::COUNT_PACKETS] = 32'hffff_ffff;
      dut.counters.store[2].cells[ingest_pkg::COUNT_PACKETS] = 32'hffff_ffff;
      dut.counters.store[0].cells[ingest_pkg::COUNT_ERROR_PACKETS] = 32'hffff_fffe;
      dut.counters.store[1].cells[ingest_pkg::COUNT_ERROR_PACKETS] = 32'hffff_fffe;
      dut.counters.store[2].cells[ingest_pkg::COUNT_ERROR_PACKETS] = 32'hffff_fffe;
      dut.counters.store[0].cells[ingest_pkg::COUNT_BYTES] = 32'hffff_ffe0 >> ingest_pkg::LOW_BITS;
      dut.counters.store[1].cells[ingest_pkg::COUNT_BYTES] = 32'hffff_ffe0 >> ingest_pkg::LOW_BITS;
      dut.counters.store[2].cells[ingest_pkg::COUNT_BYTES] = 32'hffff_ffe0 >> ingest_pkg::LOW_BITS;
      next_sequence = 32'hffff_fffe;
    end
    bus_read(ingest_pkg::REG_BYTES, value);
    check(value == 32'hffff_ffe0, $sformatf("byte counter loaded, read %h", value));
    for (int i = 0; i < 3; i++) begin
      queue_packet(100, 1);
      wait_quiet(20);
      pulse_flush();
    end
    drain("sequence wrap");
    check(next_sequence == 32'd1, $sformatf("sequence wrapped through zero, next %0d", next_sequence));
    bus_read(ingest_pkg::REG_ERROR_PACKETS, value);
    check(value == 32'd1, $sformatf("eep counter wraps, read %0d", value));
    bus_read(ingest_pkg::REG_PACKETS, value);
    check(value == 32'd2, $sformatf("packet counter wraps, read %0d", value));
    bus_read(ingest_pkg::REG_BYTES, value);
    check(value == 32'd268, $sformatf("byte counter wraps, read %0d", value));
    check(sector_errors == 0, $sformatf("%0d sector format errors at the wrap", sector_errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ingest unit test failed");
    $finish;
  end

  initial begin
    #400ms;
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time limit");
  end

endmodule
