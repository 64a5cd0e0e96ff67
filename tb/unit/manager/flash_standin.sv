module flash_standin
  import ssr_pkg::*;
#(
  parameter int BLOCKS_PER_DIE = 16,
  parameter int PAGES_PER_BLOCK = 8,
  parameter int PROGRAM_CYCLES = 300,
  parameter int ERASE_CYCLES = 800,
  parameter int READ_CYCLES = 30,
  parameter int BUFFER_CYCLES = 40
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [5:0][2:0]        op_valid,
  output logic [5:0][2:0]        op_ready,
  input  flash_op_t [2:0]        op,
  output logic [5:0][2:0]        done_valid,
  output flash_done_t [5:0][2:0] done,
  output logic [5:0][2:0]        rd_valid,
  input  logic [5:0][2:0]        rd_ready,
  output logic [5:0][71:0]       rd_word,
  output logic [5:0][2:0]        rd_last,
  output logic [5:0][2:0][1:0]   rd_tag,
  output logic [5:0][2:0]        pb_free
);

  typedef struct {
    int unsigned page_sequence;
    int          next_die;
    logic [15:0] slots;
    bit          readable;
  } page_t;

  // flash contents
  page_t  pages [int];
  bit     erased [int];
  int     last_page [int];
  bit     factory_bad [int];
  int     fail_program_sequence [$];
  int     fail_erase_block [$];
  int     fail_program_key [$];
  int     timeout_program_key [$];
  int     hold_program_key;
  bit     program_held;
  int     held_die;
  int     timeout_map_reads;
  bit     corrupt_copy_a;
  int     copies_corrupted;

  // per die operation in flight
  flash_op_t die_op [12];
  bit        die_busy [12];
  longint    die_until [12];
  bit        die_fail [12];
  bit        die_silent [12];
  bit        die_timeout [12];
  int        op_count [int];
  int        errors;

  // read bursts waiting a channel, in rings
  localparam int RING = 4096;
  logic [71:0] burst_word [6][RING];
  logic [1:0]  burst_tag [6][RING];
  bit          burst_end [6][RING];
  int          burst_die [6][RING];
  int          head [6];
  int          tail [6];

  function automatic int waiting(int channel);
    return tail[channel] - head[channel];
  endfunction

  task automatic push(int channel, logic [71:0] word, logic [1:0] tag, bit last, int die);
    burst_word[channel][tail[channel] % RING] = word;
    burst_tag[channel][tail[channel] % RING] = tag;
    burst_end[channel][tail[channel] % RING] = last;
    burst_die[channel][tail[channel] % RING] = die;
    tail[channel]++;
  endtask
  int          buffer_timer [6];
  longint      now;

  function automatic int key(int die, int block, int page);
    return (die * 4096 + block) * 256 + page;
  endfunction

  function automatic int block_key(int die, int block);
    return die * 4096 + block;
  endfunction

  initial begin
    errors = 0;
    now = 0;
    timeout_map_reads = 0;
    corrupt_copy_a = 0;
    copies_corrupted = 0;
    hold_program_key = -1;
    program_held = 0;
    for (int d = 0; d < 12; d++) begin
      die_busy[d] = 0;
      die_silent[d] = 0;
      die_timeout[d] = 0;
    end
    for (int c = 0; c < 6; c++) begin
      buffer_timer[c] = 0;
      head[c] = 0;
      tail[c] = 0;
    end
    done_valid = '0;
    done = '0;
    rd_valid = '0;
    rd_word = '0;
    rd_last = '0;
    rd_tag = '0;
    op_ready = '1;
    pb_free = '1;
  end

  // page map bytes as stored: 18 words of 9 bytes, two copies
  task automatic queue_map(int channel, int die, int block, int page, logic [1:0] tag);
    logic [7:0]  bytes [$];
    logic [63:0] payload [18];
    logic [71:0] coded;
    logic [63:0] packed_word;
    page_t       p;
    bit          present;

    present = 0;
    if (pages.exists(key(die, block, page))) begin
      p = pages[key(die, block, page)];
      present = p.readable;
    end
    for (int w = 0; w < 18; w++) payload[w] = '0;
    if (present) begin
      payload[0] = {p.page_sequence, 8'($countones(p.slots)), 8'd1, MAP_MAGIC};
      payload[1] = {24'd0, 8'(page), 16'(block), 8'(p.next_die), 8'(die)};
      for (int k = 0; k < 16; k++) payload[2 + k] = {56'd0, 4'd0, p.slots[k], 3'd0};
    end
    for (int copy = 0; copy < 2; copy++) begin
      for (int w = 0; w < 18; w++) begin
        coded = secded_pkg::secded_encode(payload[w]);

        // a double error in copy A of the first word and of slot 15's word, so the reader must take copy B
        if (corrupt_copy_a && present && copy == 0 && (w == 0 || w == 17)) begin
          coded[1:0] = ~coded[1:0];
          copies_corrupted++;
        end
        for (int b = 0; b < 9; b++) bytes.push_back(present ? coded[8 * b +: 8] : 8'hff);
      end
    end
    while (bytes.size() % 8 != 0) bytes.push_back(8'h00);
    for (int i = 0; i < bytes.size() / 8; i++) begin
      for (int b = 0; b < 8; b++) packed_word[8 * b +: 8] = bytes[8 * i + b];
      push(channel, secded_pkg::secded_encode(packed_word), tag, i == bytes.size() / 8 - 1, die);
    end
  endtask

  // a raw sector names itself in its first word
  task automatic queue_sector(int channel, int die, int block, int page, int sector, logic [1:0] tag);
    page_t p;
    logic [63:0] first;
    p = '{32'hffffffff, -1, 16'h0, 1'b0};
    if (pages.exists(key(die, block, page))) p = pages[key(die, block, page)];
    first = {p.page_sequence, 8'(die), 8'(block), 4'(page), 4'(sector), 8'hA5};
    for (int i = 0; i < RAW_SECTOR_WORDS; i++) begin
      push(channel, {8'd0, i == 0 ? first : 64'(i)}, tag, i == RAW_SECTOR_WORDS - 1, die);
    end
  endtask

  task automatic queue_marker(int channel, int die, int block, logic [1:0] tag);
    logic [7:0] marker;
    marker = 8'hff;
    if (factory_bad.exists(block_key(die, block))) marker = 8'h00;
    push(channel, {64'd0, marker}, tag, 1'b1, die);
  endtask

  task automatic accept(int channel, flash_op_t o);
    longint now_start;
    int die;
    int b;
    int p;
    die = 2 * channel + int'(o.ce);
    b = int'(o.block);
    p = int'(o.page);
    // after a reset the channel waits for the die to finish what it was doing
    if (die_busy[die] && !die_silent[die]) begin
      $display("ERROR flash: op %s to busy die %0d", o.code.name(), die);
      errors++;
    end
    if (die_busy[die] && die_silent[die]) now_start = die_until[die];
    else now_start = now;
    die_silent[die] = 0;
    if (op_count.exists(int'(o.code))) op_count[int'(o.code)] = op_count[int'(o.code)] + 1;
    else op_count[int'(o.code)] = 1;
    die_op[die] = o;
    die_busy[die] = 1;
    die_fail[die] = 0;
    case (o.code)
      OP_PROGRAM: begin
        die_until[die] = now_start + PROGRAM_CYCLES;
        buffer_timer[channel] = BUFFER_CYCLES;
        if (b >= BLOCKS_PER_DIE || p >= PAGES_PER_BLOCK ||
            (b < RESERVED_BLOCKS && !(o.next_die == 8'hbb && o.slot_valid == '0))) begin
          $display("ERROR flash: program outside its area die %0d block %0d page %0d", die, b, p);
          errors++;
        end
        if (factory_bad.exists(block_key(die, b))) begin
          $display("ERROR flash: program into factory bad block die %0d block %0d", die, b);
          errors++;
        end
        if (!erased.exists(block_key(die, b))) begin
          $display("ERROR flash: program into block never erased, die %0d block %0d", die, b);
          errors++;
        end else if (!erased[block_key(die, b)]) begin
          $display("ERROR flash: program into block whose erase failed, die %0d block %0d", die, b);
          errors++;
        end
        if (last_page.exists(block_key(die, b))) begin
          if (last_page[block_key(die, b)] >= p) begin
            $display("ERROR flash: page order die %0d block %0d page %0d after %0d", die, b, p,
                     last_page[block_key(die, b)]);
            errors++;
          end
        end
        last_page[block_key(die, b)] = p;
        if (fail_program_sequence.size() != 0 && fail_program_sequence[0] == int'(o.page_sequence)) begin
          void'(fail_program_sequence.pop_front());
          die_fail[die] = 1;
        end
        if (fail_program_key.size() != 0 && fail_program_key[0] == key(die, b, p)) begin
          void'(fail_program_key.pop_front());
          die_fail[die] = 1;
        end
        if (timeout_program_key.size() != 0 && timeout_program_key[0] == key(die, b, p)) begin
          void'(timeout_program_key.pop_front());
          die_fail[die] = 1;
          die_timeout[die] = 1;
        end

        // a held program answers only once the testbench releases it
        if (hold_program_key == key(die, b, p)) begin
          hold_program_key = -1;
          program_held = 1;
          held_die = die;
          die_until[die] = now_start + 64'h0000_0fff_ffff_ffff;
        end
        pages[key(die, b, p)] = '{o.page_sequence, int'(o.next_die), o.slot_valid, !die_fail[die]};
      end
      OP_ERASE: begin
        die_until[die] = now_start + ERASE_CYCLES;
        if (factory_bad.exists(block_key(die, b))) begin
          $display("ERROR flash: erase of factory bad block die %0d block %0d", die, b);
          errors++;
        end
        if (fail_erase_block.size() != 0 && fail_erase_block[0] == block_key(die, b)) begin
          void'(fail_erase_block.pop_front());
          die_fail[die] = 1;
        end
        erased[block_key(die, b)] = !die_fail[die];
        last_page.delete(block_key(die, b));
        for (int i = 0; i < PAGES_PER_BLOCK; i++) pages.delete(key(die, b, i));
      end
      OP_READ_MAP: begin
        die_until[die] = now_start + READ_CYCLES;
        if (timeout_map_reads > 0) begin
          timeout_map_reads--;
          die_timeout[die] = 1;
        end else begin
          queue_map(channel, die, b, p, o.tag);
        end
      end
      OP_READ_SECTOR: begin
        die_until[die] = now_start + READ_CYCLES;
        queue_sector(channel, die, b, p, int'(o.sector), o.tag);
      end
      OP_READ_MARKER: begin
        die_until[die] = now_start + READ_CYCLES;
        queue_marker(channel, die, b, o.tag);
      end
      default: begin
        die_until[die] = now_start + 5;
      end
    endcase
  endtask

  task automatic release_program();
    if (program_held) die_until[held_die] = now;
    program_held = 0;
  endtask

  // one done pulse a channel a cycle, reads only after their burst left
  // a core reset drops the channel's queued read data and the results still owed
  always @(posedge clk) if (rst) begin
    for (int c = 0; c < 6; c++) head[c] = tail[c];
    for (int d = 0; d < 12; d++) if (die_busy[d]) die_silent[d] = 1;
  end

  always @(posedge clk) if (!rst) begin
    now <= now + 1;
    for (int c = 0; c < 6; c++) begin
      bit sent;
      sent = 0;
      for (int k = 0; k < 3; k++) done_valid[c][k] <= 1'b0;
      if (op_valid[c][0] && op_ready[c][0]) accept(c, op[0]);
      if (buffer_timer[c] > 0) buffer_timer[c]--;
      if (rd_valid[c][0] && rd_ready[c][0]) begin
        head[c]++;
      end
      for (int e = 0; e < 2; e++) begin
        int d;
        bit burst_pending;
        d = 2 * c + e;
        burst_pending = 0;
        for (int i = head[c]; i < tail[c]; i++) if (burst_die[c][i % RING] == d) burst_pending = 1;
        if (die_busy[d] && die_silent[d] && now >= die_until[d]) begin
          die_busy[d] = 0;
          die_silent[d] = 0;
        end else if (die_busy[d] && now >= die_until[d] && !burst_pending && !sent) begin
          flash_done_t result;
          result.code = die_op[d].code;
          result.ce = die_op[d].ce;
          result.block = die_op[d].block;
          result.page = die_op[d].page;
          result.tag = die_op[d].tag;
          result.status = die_timeout[d] ? STATUS_TIMEOUT : die_fail[d] ? STATUS_FAIL : STATUS_OK;
          die_timeout[d] = 0;
          for (int k = 0; k < 3; k++) begin
            done_valid[c][k] <= 1'b1;
            done[c][k] <= result;
          end
          die_busy[d] = 0;
          sent = 1;
        end
      end
      for (int k = 0; k < 3; k++) begin
        op_ready[c][k] <= 1'b1;
        pb_free[c][k] <= buffer_timer[c] == 0;
        rd_valid[c][k] <= waiting(c) != 0;
        rd_last[c][k] <= waiting(c) != 0 && burst_end[c][head[c] % RING];
        rd_tag[c][k] <= waiting(c) != 0 ? burst_tag[c][head[c] % RING] : 2'd0;
      end
      rd_word[c] <= waiting(c) != 0 ? burst_word[c][head[c] % RING] : '0;
    end
  end

endmodule
