`timescale 1ns/1ps

module onfi_die #(
  parameter int DIE = 0
) (
  input  logic       ce_n,
  input  logic       cle,
  input  logic       ale,
  input  logic       we_n,
  input  logic       re_n,
  input  logic       wp_n,
  input  logic [7:0] dq_in,
  output logic [7:0] dq_out,
  output logic       dq_oe
);

  typedef byte unsigned page_t[];

  // part figures, assumed, settable at run time
  int  page_data = 16384;
  int  page_size = 18432;
  int  pages_per_block = 128;
  int  blocks = 4096;
  real t_r = 50_000.0;
  real t_prog = 600_000.0;
  real t_bers = 3_000_000.0;
  real t_cbsy = 3_000.0;
  real t_rst = 5_000.0;
  real raw_ber = 0.0;
  // a fixed pattern of this many bit errors in each written sector slot named in sector_error_slots, on
  // every read of a page outside the reserved blocks
  int  sector_errors = 0;
  int  sector_error_slots = 16'h8001;
  int  sector_slot_bytes = 1068;
  int  reserved_blocks = 4;
  byte unsigned id_bytes[5] = '{8'hA5, 8'h5A, 8'h01, 8'h02, 8'h03};

  // onfi timing mode 5 limits in ns; tCCS is an assumed figure
  real tWP = 10.0, tWH = 7.0, tWC = 20.0;
  real tRP = 10.0, tREH = 7.0, tRC = 20.0;
  real tCLS = 10.0, tCLH = 5.0, tALS = 10.0, tALH = 5.0;
  real tCS = 15.0, tCH = 5.0, tDS = 7.0, tDH = 5.0;
  real tWHR = 80.0, tADL = 70.0, tCCS = 300.0, tRHW = 100.0;
  real tRR = 20.0, tWB = 100.0, tCLR = 10.0, tAR = 10.0;
  real tREA = 16.0, tRHOH = 15.0, tRLOH = 5.0, tCEA = 25.0, tRHZ = 100.0, tCHZ = 30.0;

  string name = $sformatf("onfi_die%0d", DIE);
  bit expect_violation = 0;
  bit verbose = 0;

  // storage
  page_t store[int];
  int last_page[int];
  bit factory_bad[int];
  bit failed_row[int];
  page_t failed_data[int];
  bit aborted_row[int];
  bit fail_program_row[int];
  bit fail_erase_block[int];
  int fail_next_programs = 0;
  real program_time_row[int];

  // counters
  int unsigned errors = 0;
  int unsigned expected_errors = 0;
  int unsigned vcount[string];
  int unsigned cnt_reads = 0;
  int unsigned cnt_programs = 0;
  int unsigned cnt_cache_programs = 0;
  int unsigned cnt_erases = 0;
  int unsigned cnt_program_fails = 0;
  int unsigned cnt_erase_fails = 0;
  int unsigned cnt_bit_errors = 0;
  int unsigned cnt_sector_errors = 0;
  int unsigned cnt_resets = 0;

  // status
  bit rdy = 1;
  bit ardy = 1;
  bit fail = 0;
  bit failc = 0;
  int op_gen = 0;

  int unsigned rng = 32'h2545_F491;

  function automatic int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic real uniform();
    return (real'(next_random() >> 8) + 0.5) / 16777216.0;
  endfunction

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = 32'h2545_F491 * (DIE + 3) ^ (seed * 32'h27D4_EB2F);
    if (rng == 0) rng = 1;
    repeat (8) void'(next_random());
    dq_out = 8'h00;
    dq_oe = 0;
  end

  function automatic void violation(string kind, string text);
    if ($realtime == 0) return;
    vcount[kind]++;
    errors++;
    if (expect_violation) begin
      expected_errors++;
      $display("%0t %s: expected violation %s: %s", $realtime, name, kind, text);
    end else if (vcount[kind] <= 5) begin
      $display("ERROR %0t %s: %s: %s%s", $realtime, name, kind, text, vcount[kind] == 5 ? " (further ones counted only)" : "");
    end
  endfunction

  function automatic void check_min(string kind, realtime span, real limit);
    if (span < limit - 0.001) violation(kind, $sformatf("%0.3f ns, minimum %0.1f ns", span, limit));
  endfunction

  // edge history
  realtime t_we_fall = -1e9, t_we_rise = -1e9, t_latch = -1e9;
  realtime t_re_fall = -1e9, t_re_rise = -1e9;
  realtime t_cle = -1e9, t_ale = -1e9, t_ce = -1e9, t_dq = -1e9;
  realtime t_cle_fall = -1e9, t_ale_fall = -1e9;
  realtime t_busy_cmd = -1e9, t_ready = -1e9, t_last_addr = -1e9, t_e0 = -1e9;
  bit latch_valid = 0;

  always @(cle) begin
    if (latch_valid) check_min("tCLH", $realtime - t_latch, tCLH);
    if (!cle) t_cle_fall = $realtime;
    t_cle = $realtime;
  end

  always @(ale) begin
    if (latch_valid) check_min("tALH", $realtime - t_latch, tALH);
    if (!ale) t_ale_fall = $realtime;
    t_ale = $realtime;
  end

  always @(dq_in) begin
    if (latch_valid && !dq_oe) check_min("tDH", $realtime - t_latch, tDH);
    t_dq = $realtime;
  end

  always @(ce_n) begin
    if (latch_valid && ce_n) check_min("tCH", $realtime - t_latch, tCH);
    t_ce = $realtime;
    if (ce_n) begin
      latch_valid = 0;
      out_gen++;
      schedule_float(out_gen, tCHZ);
    end
  end

  // command decoding
  typedef enum int {OUT_NONE, OUT_STATUS, OUT_DATA, OUT_ID} out_mode_t;

  out_mode_t out_mode = OUT_NONE;
  int cmd = -1;
  int addr_need = 0;
  int addr_count = 0;
  byte unsigned addr[5];
  bit loading = 0;
  bit data_ready = 0;
  int load_row = 0;
  int col = 0;
  int last_col = -1;
  bit first_data = 0;
  real data_setup = 0.0;
  int read_row = -1;
  int id_index = 0;
  int id_base = 0;
  bit resume_allowed = 0;
  page_t cache_reg;
  page_t page_reg;
  bit page_valid = 0;

  always @(negedge we_n) begin
    if (!ce_n) begin
      check_min("tWH", $realtime - t_we_rise, tWH);
      check_min("tWC", $realtime - t_we_fall, tWC);
      check_min("tRHW", $realtime - t_re_rise, tRHW);
      if (!re_n) violation("strobe", "WE_n and RE_n low together");
      t_we_fall = $realtime;
    end
  end

  always @(posedge we_n) begin
    realtime now;
    now = $realtime;
    if (!ce_n) begin
      check_min("tWP", now - t_we_fall, tWP);
      check_min("tCS", now - t_ce, tCS);
      check_min("tDS", now - t_dq, tDS);
      check_min("tCLS", now - t_cle, tCLS);
      check_min("tALS", now - t_ale, tALS);
      t_latch = now;
      latch_valid = 1;
      if (cle && ale) violation("cycle", "CLE and ALE high together");
      else if (cle) command(dq_in);
      else if (ale) address(dq_in);
      else data_in(dq_in);
      t_we_rise = now;
    end
  end

  function automatic void end_addresses();
    if (addr_count != addr_need)
      violation("address", $sformatf("command %02h took %0d address cycles, expected %0d", cmd, addr_count, addr_need));
  endfunction

  function automatic int addr_col();
    return int'(addr[0]) | (int'(addr[1]) << 8);
  endfunction

  function automatic int addr_row(int first);
    return int'(addr[first]) | (int'(addr[first + 1]) << 8) | (int'(addr[first + 2]) << 16);
  endfunction

  // the row holds as many page bits as a block needs, so a reduced geometry packs its rows
  function automatic int page_bits();
    int bits = 0;
    while ((1 << bits) < pages_per_block) bits++;
    return bits;
  endfunction

  function automatic int block_of(int row);
    return row >> page_bits();
  endfunction

  function automatic int page_of(int row);
    return row & ((1 << page_bits()) - 1);
  endfunction

  function automatic bit row_ok(int row, string what);
    int page = page_of(row);
    int block = block_of(row);
    if (page >= pages_per_block || block >= blocks) begin
      violation("address", $sformatf("%s row %0d (block %0d page %0d) outside the part", what, row, block, page));
      return 0;
    end
    return 1;
  endfunction

  task automatic command(byte unsigned c);
    realtime now = $realtime;
    if (verbose) $display("%0t %s: command %02h (rdy %0d ardy %0d)", now, name, c, rdy, ardy);
    if (now - t_busy_cmd < tWB - 0.001)
      violation("tWB", $sformatf("command %02h %0.1f ns after a busy command", c, now - t_busy_cmd));
    if (cmd >= 0 && addr_need > 0 && c != 8'h30 && c != 8'hE0 && c != 8'hD0 && c != 8'h10 && c != 8'h15)
      end_addresses();
    if (!rdy && c != 8'h70 && c != 8'hFF) begin
      violation("busy", $sformatf("command %02h while busy", c));
      return;
    end
    if (!ardy && !(c inside {8'h70, 8'hFF, 8'h80, 8'h85, 8'h10, 8'h15})) begin
      violation("busy", $sformatf("command %02h while the array programs", c));
      return;
    end
    resume_allowed = 0;
    case (c)
      8'hFF: begin
        start_reset();
        t_busy_cmd = now;
      end
      8'h70: out_mode = OUT_STATUS;
      8'h90: begin
        cmd = c; addr_need = 1; addr_count = 0; out_mode = OUT_NONE;
      end
      8'h00: begin
        cmd = c; addr_need = 5; addr_count = 0;
        resume_allowed = page_valid;
        out_mode = OUT_NONE;
      end
      8'h30: begin
        if (cmd != 8'h00) violation("sequence", "30h without 00h");
        else if (addr_count != 5) end_addresses();
        else begin
          int row = addr_row(2);
          if (row_ok(row, "read")) start_read(row, addr_col());
          t_busy_cmd = now;
        end
        cmd = -1;
      end
      8'h05: begin
        if (!page_valid) violation("sequence", "05h without a page in the register");
        cmd = c; addr_need = 2; addr_count = 0; out_mode = OUT_NONE;
      end
      8'hE0: begin
        if (cmd != 8'h05) violation("sequence", "E0h without 05h");
        else if (addr_count != 2) end_addresses();
        else begin
          col = addr_col();
          check_col(col);
          out_mode = OUT_DATA;
          t_e0 = now;
        end
        cmd = -1;
      end
      8'h80: begin
        cmd = c; addr_need = 5; addr_count = 0; out_mode = OUT_NONE;
        cache_reg = new[page_size];
        foreach (cache_reg[i]) cache_reg[i] = 8'hFF;
        loading = 1;
        data_ready = 0;
        last_col = -1;
      end
      8'h85: begin
        if (!loading || !data_ready) violation("sequence", "85h outside a program");
        cmd = c; addr_need = 2; addr_count = 0;
        data_ready = 0;
      end
      8'h10, 8'h15: begin
        if (!loading) violation("sequence", $sformatf("%02h without 80h", c));
        else if (!data_ready) end_addresses();
        else if (row_ok(load_row, "program")) start_program(load_row, c == 8'h15);
        loading = 0;
        data_ready = 0;
        cmd = -1;
        t_busy_cmd = now;
      end
      8'h60: begin
        cmd = c; addr_need = 3; addr_count = 0; out_mode = OUT_NONE;
      end
      8'hD0: begin
        if (cmd != 8'h60) violation("sequence", "D0h without 60h");
        else if (addr_count != 3) end_addresses();
        else begin
          int row = addr_row(0);
          if (row_ok(row, "erase")) start_erase(block_of(row));
          t_busy_cmd = now;
        end
        cmd = -1;
      end
      default: violation("command", $sformatf("unsupported command %02h", c));
    endcase
  endtask

  function automatic void address(byte unsigned a);
    if (verbose) $display("%0t %s: address %02h", $realtime, name, a);
    if (!rdy) begin
      violation("busy", "address cycle while busy");
      return;
    end
    if (cmd < 0 || addr_count >= addr_need) begin
      violation("address", $sformatf("unexpected address cycle %02h", a));
      return;
    end
    resume_allowed = 0;
    addr[addr_count] = a;
    addr_count++;
    t_last_addr = $realtime;
    if (addr_count == addr_need) begin
      case (cmd)
        8'h90: begin
          out_mode = OUT_ID;
          id_index = 0;
          id_base = a;
          cmd = -1;
        end
        8'h80: begin
          load_row = addr_row(2);
          col = addr_col();
          check_col(col);
          data_ready = 1;
          first_data = 1;
          data_setup = tADL;
        end
        8'h85: begin
          col = addr_col();
          check_col(col);
          data_ready = 1;
          first_data = 1;
          data_setup = tCCS;
        end
        default: ;
      endcase
    end
  endfunction

  function automatic void check_col(int c);
    if (c >= page_size) violation("address", $sformatf("column %0d outside the page", c));
  endfunction

  function automatic void data_in(byte unsigned d);
    if (!rdy) begin
      violation("busy", "data input while busy");
      return;
    end
    if (!loading || !data_ready) begin
      violation("sequence", "data input outside a program load");
      return;
    end
    if (first_data) begin
      check_min(data_setup == tADL ? "tADL" : "tCCS", $realtime - t_last_addr, data_setup);
      first_data = 0;
    end
    if (col <= last_col)
      violation("column order", $sformatf("column %0d written after column %0d", col, last_col));
    if (col >= page_size) violation("address", $sformatf("data beyond the page at column %0d", col));
    else cache_reg[col] = d;
    last_col = col;
    col++;
  endfunction

  // data output
  int out_gen = 0;

  task automatic schedule_float(int g, real delay);
    fork
      begin
        #(delay);
        if (g == out_gen) dq_oe = 0;
      end
    join_none
  endtask

  task automatic schedule_output(int g, byte unsigned value, real t_invalid, real t_valid);
    fork
      begin
        if (t_invalid < t_valid) begin
          if (t_invalid > 0) #(t_invalid);
          if (g == out_gen) begin
            dq_out = ~value;
            dq_oe = 1;
          end
          #(t_valid - t_invalid);
        end else #(t_valid);
        if (g == out_gen) begin
          dq_out = value;
          dq_oe = 1;
        end
      end
    join_none
  endtask

  task automatic schedule_hold_end(int g, byte unsigned value);
    fork
      begin
        #(tRHOH);
        if (g == out_gen) dq_out = ~value;
        #(tRHZ - tRHOH);
        if (g == out_gen) dq_oe = 0;
      end
    join_none
  endtask

  byte unsigned out_value = 0;

  always @(negedge re_n) begin
    realtime now;
    now = $realtime;
    if (!ce_n) begin
      real t_invalid, t_valid;
      check_min("tREH", now - t_re_rise, tREH);
      check_min("tRC", now - t_re_fall, tRC);
      check_min("tWHR", now - t_we_rise, tWHR);
      check_min("tCLR", now - t_cle_fall, tCLR);
      check_min("tAR", now - t_ale_fall, tAR);
      if (!we_n) violation("strobe", "RE_n and WE_n low together");
      if (out_mode == OUT_NONE && resume_allowed && rdy) begin
        out_mode = OUT_DATA;
        resume_allowed = 0;
        cmd = -1;
      end
      case (out_mode)
        OUT_STATUS: begin
          out_value = {wp_n, rdy, ardy, 3'b000, failc, fail};
          if (verbose) $display("%0t %s: status read %02h", now, name, out_value);
        end
        OUT_ID: begin
          out_value = id_base == 8'h20 ? 8'(32'h4F4E4649 >> (8 * (3 - (id_index % 4)))) : id_bytes[id_index % 5];
          id_index++;
        end
        OUT_DATA: begin
          if (!rdy) violation("busy", "data output while busy");
          check_min("tRR", now - t_ready, tRR);
          if (now - t_e0 < 1000.0) check_min("tCCS", now - t_e0, tCCS);
          t_e0 = -1e9;
          if (!page_valid) violation("sequence", "data output without a page read");
          if (col >= page_size) begin
            violation("address", $sformatf("read beyond the page at column %0d", col));
            out_value = 8'h00;
          end else out_value = page_reg[col];
          col++;
        end
        default: begin
          violation("sequence", "RE_n strobe with no output selected");
          out_value = 8'h00;
        end
      endcase
      out_gen++;
      t_invalid = (t_re_rise + tRHOH > now + tRLOH ? t_re_rise + tRHOH : now + tRLOH) - now;
      t_valid = (t_ce + tCEA > now + tREA ? t_ce + tCEA : now + tREA) - now;
      schedule_output(out_gen, out_value, t_invalid, t_valid);
      t_re_fall = now;
    end
  end

  always @(posedge re_n) begin
    realtime now;
    now = $realtime;
    if (!ce_n) begin
      check_min("tRP", now - t_re_fall, tRP);
      schedule_hold_end(out_gen, out_value);
      t_re_rise = now;
    end
  end

  // array operations run one at a time in a single engine, in the order they were confirmed
  typedef enum int {JOB_READ, JOB_PROGRAM, JOB_CACHE, JOB_ERASE} job_kind_t;

  job_kind_t job_kind[$];
  int job_row[$];
  int job_column[$];
  page_t job_data[$];
  event job_added;
  event reset_started;
  page_t array_data;
  int array_row = -1;

  task automatic start_reset();
    cnt_resets++;
    if (!ardy && array_row >= 0) begin
      aborted_row[array_row] = 1;
      if (!store.exists(array_row)) commit_page(array_row, array_data, 1);
    end
    op_gen++;
    job_kind.delete();
    job_row.delete();
    job_column.delete();
    job_data.delete();
    rdy = 0;
    ardy = 0;
    loading = 0;
    data_ready = 0;
    page_valid = 0;
    out_mode = OUT_NONE;
    cmd = -1;
    array_row = -1;
    ->reset_started;
  endtask

  initial begin : reset_engine
    forever begin
      int g;
      @(reset_started);
      g = op_gen;
      #(t_rst);
      if (g == op_gen) begin
        rdy = 1;
        ardy = 1;
        fail = 0;
        failc = 0;
        t_ready = $realtime;
      end
    end
  end

  function automatic void add_job(job_kind_t kind, int row, int column, page_t data);
    job_kind.push_back(kind);
    job_row.push_back(row);
    job_column.push_back(column);
    job_data.push_back(data);
    ->job_added;
  endfunction

  task automatic start_read(int row, int column);
    page_t none;
    cnt_reads++;
    rdy = 0;
    ardy = 0;
    page_valid = 0;
    out_mode = OUT_NONE;
    add_job(JOB_READ, row, column, none);
  endtask

  task automatic start_program(int row, bit cached);
    if (cached) cnt_cache_programs++;
    else cnt_programs++;
    rdy = 0;
    out_mode = OUT_NONE;
    page_valid = 0;
    check_program(row);
    add_job(cached ? JOB_CACHE : JOB_PROGRAM, row, 0, cache_reg);
  endtask

  task automatic start_erase(int block);
    page_t none;
    cnt_erases++;
    rdy = 0;
    ardy = 0;
    out_mode = OUT_NONE;
    page_valid = 0;
    if (factory_bad.exists(block)) violation("bad block", $sformatf("erase of factory bad block %0d", block));
    add_job(JOB_ERASE, block << page_bits(), 0, none);
  endtask

  // waits in steps so that a reset ends the wait early
  task automatic busy_wait(real duration, int g);
    realtime finish_time = $realtime + duration;
    while (finish_time - $realtime > 0.001 && g == op_gen) begin
      if (finish_time - $realtime > 200.0) #200;
      else #(finish_time - $realtime);
    end
  endtask

  function automatic void array_done();
    ardy = 1;
    if (job_kind.size() == 0) begin
      rdy = 1;
      t_ready = $realtime;
    end
  endfunction

  initial begin : array_engine
    forever begin
      if (job_kind.size() == 0) @(job_added);
      else begin
        int g, row, column;
        job_kind_t kind;
        page_t data;
        g = op_gen;
        kind = job_kind.pop_front();
        row = job_row.pop_front();
        column = job_column.pop_front();
        data = job_data.pop_front();
        ardy = 0;
        case (kind)
          JOB_READ: begin
            busy_wait(t_r, g);
            if (g == op_gen) begin
              load_page_register(row);
              read_row = row;
              col = column;
              check_col(col);
              page_valid = 1;
              if (out_mode == OUT_NONE) out_mode = OUT_DATA;
              array_done();
            end
          end
          JOB_PROGRAM, JOB_CACHE: begin
            // the status bits follow the commands issued: once this page is in the array, FAILC reports the
            // page before it and FAIL this one when it ends
            real duration;
            failc = fail;
            array_data = data;
            array_row = row;
            duration = program_time_row.exists(row) ? program_time_row[row] : t_prog;
            if (kind == JOB_CACHE) begin
              busy_wait(t_cbsy, g);
              if (g == op_gen && job_kind.size() == 0) begin
                rdy = 1;
                t_ready = $realtime;
              end
              busy_wait(duration - t_cbsy, g);
            end else busy_wait(duration, g);
            if (g == op_gen) begin
              bit failed;
              failed = program_fails(row);
              if (failed) cnt_program_fails++;
              if (wp_n) commit_page(row, data, failed);
              fail = failed || !wp_n;
              array_row = -1;
              array_done();
            end
          end
          JOB_ERASE: begin
            int block;
            bit failed;
            block = block_of(row);
            failc = fail;
            busy_wait(t_bers, g);
            if (g == op_gen) begin
              failed = fail_erase_block.exists(block) || factory_bad.exists(block);
              if (failed) cnt_erase_fails++;
              else if (wp_n) erase_block(block);
              fail = failed || !wp_n;
              array_done();
            end
          end
          default: ;
        endcase
      end
    end
  end

  function automatic void load_page_register(int row);
    int block = block_of(row);
    int page = page_of(row);
    longint bits = longint'(page_size) * 8;
    page_reg = new[page_size];
    if (store.exists(row)) foreach (page_reg[i]) page_reg[i] = store[row][i];
    else foreach (page_reg[i]) page_reg[i] = 8'hFF;
    if (factory_bad.exists(block) && page == 0) page_reg[page_data] = 8'h00;
    if (sector_errors > 0 && store.exists(row) && block >= reserved_blocks)
      for (int k = 0; k < 16; k++)
        if (sector_error_slots[k] && slot_written(row, k)) begin
          int positions[$];
          error_positions(row, k, positions);
          foreach (positions[i]) page_reg[positions[i] / 8] ^= 8'(1 << (positions[i] % 8));
          cnt_sector_errors += positions.size();
        end
    if (raw_ber > 0.0) begin
      real ln_keep = $ln(1.0 - raw_ber);
      longint position = longint'($floor($ln(uniform()) / ln_keep));
      while (position < bits) begin
        page_reg[position / 8] ^= 8'(1 << (position % 8));
        cnt_bit_errors++;
        position += 1 + longint'($floor($ln(uniform()) / ln_keep));
      end
    end
  endfunction

  function automatic bit slot_written(int row, int k);
    for (int i = 0; i < sector_slot_bytes; i++) if (store[row][k * sector_slot_bytes + i] != 8'hFF) return 1;
    return 0;
  endfunction

  // bit positions in the page of the error pattern of one slot: one in the header, one in the parity, the
  // rest anywhere in the slot, all distinct and the same on every read
  function automatic void error_positions(int row, int k, ref int positions[$]);
    int unsigned state = 32'h9E37_79B9 ^ (DIE * 32'h0100_0193) ^ (row * 32'h2C1B_3C6D) ^ (k * 32'h297A_2D39);
    int base = k * sector_slot_bytes * 8;
    positions.delete();
    while (positions.size() < sector_errors) begin
      int position;
      bit seen = 0;
      state = state * 32'd1664525 + 32'd1013904223;
      case (positions.size())
        0: position = base + 1024 * 8 + (state >> 8) % (16 * 8);
        1: position = base + 1040 * 8 + (state >> 8) % ((sector_slot_bytes - 1040) * 8);
        default: position = base + (state >> 8) % (sector_slot_bytes * 8);
      endcase
      foreach (positions[i]) if (positions[i] == position) seen = 1;
      if (!seen) positions.push_back(position);
    end
  endfunction

  function automatic bit program_fails(int row);
    if (fail_program_row.exists(row)) return 1;
    if (factory_bad.exists(block_of(row))) return 1;
    if (fail_next_programs > 0) begin
      fail_next_programs--;
      return 1;
    end
    return 0;
  endfunction

  function automatic void check_program(int row);
    int block = block_of(row);
    int page = page_of(row);
    if (factory_bad.exists(block)) violation("bad block", $sformatf("program of factory bad block %0d", block));
    if (store.exists(row) || (array_row == row && !ardy))
      violation("program twice", $sformatf("block %0d page %0d programmed again without erase", block, page));
    else if (last_page.exists(block) && page < last_page[block])
      violation("page order", $sformatf("block %0d page %0d programmed after page %0d", block, page, last_page[block]));
    if (!last_page.exists(block) || page > last_page[block]) last_page[block] = page;
  endfunction

  function automatic void commit_page(int row, page_t data, bit damaged);
    page_t image = new[page_size];
    foreach (image[i]) image[i] = data[i];
    if (damaged) begin
      failed_row[row] = 1;
      failed_data[row] = data;
      for (int i = 0; i < page_size; i += 97) image[i] ^= 8'h5A;
    end
    store[row] = image;
  endfunction

  function automatic void erase_block(int block);
    for (int p = 0; p < pages_per_block; p++) begin
      int row = (block << page_bits()) | p;
      store.delete(row);
      failed_row.delete(row);
      failed_data.delete(row);
      aborted_row.delete(row);
    end
    last_page.delete(block);
  endfunction

  // test interface
  function automatic void set_bad_block(int block);
    factory_bad[block] = 1;
  endfunction

  // a page written before the run, padded with the erased value to the whole page
  function automatic void load_page(int row, page_t data);
    page_t image = new[page_size];
    int block = block_of(row);
    foreach (image[i]) image[i] = i < data.size() ? data[i] : 8'hFF;
    store[row] = image;
    if (!last_page.exists(block) || page_of(row) > last_page[block]) last_page[block] = page_of(row);
  endfunction

  function automatic void inject_program_fail(int row);
    fail_program_row[row] = 1;
  endfunction

  // a program of this row stays busy for the time given instead of t_prog; a time longer than the run
  // keeps the die busy until a reset
  function automatic void set_program_time(int row, real duration);
    program_time_row[row] = duration;
  endfunction

  function automatic void inject_erase_fail(int block);
    fail_erase_block[block] = 1;
  endfunction

  function automatic byte unsigned peek(int row, int column);
    if (factory_bad.exists(block_of(row)) && page_of(row) == 0 && column == page_data) return 8'h00;
    if (!store.exists(row)) return 8'hFF;
    return store[row][column];
  endfunction

  function automatic bit programmed(int row);
    return store.exists(row);
  endfunction

  function automatic string counters();
    string text = $sformatf("reads %0d programs %0d cache %0d erases %0d program fails %0d erase fails %0d bit errors %0d sector errors %0d",
                            cnt_reads, cnt_programs, cnt_cache_programs, cnt_erases, cnt_program_fails, cnt_erase_fails,
                            cnt_bit_errors, cnt_sector_errors);
    foreach (vcount[kind]) text = {text, $sformatf(", %s %0d", kind, vcount[kind])};
    return text;
  endfunction

endmodule
