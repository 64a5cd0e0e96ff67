`include "ssr_defs.svh"

module ingest #(
  parameter int PORT = 0,
  parameter int CYCLES_PER_US = 75,
  parameter int SCRUB_INTERVAL = 64
) (
  input  logic             clk,
  input  logic [2:0]       rst,

  input  logic [2:0]       in_valid,
  output logic [2:0]       in_ready,
  input  logic [2:0][8:0]  in_char,

  output logic [2:0]       sec_valid,
  input  logic [2:0]       sec_ready,
  output logic [71:0]      sec_word,
  output logic [2:0]       sec_last,

  input  logic [2:0][7:0]  time_code,
  input  logic [2:0][23:0] sub_time,
  input  logic [2:0]       flush,
  output logic [2:0]       idle,

  input  logic [2:0]       rb_sel,
  input  logic [2:0]       rb_write,
  input  logic [2:0][7:0]  rb_addr,
  input  logic [2:0][31:0] rb_wdata,
  output logic [2:0][31:0] rb_rdata
);

  import ingest_pkg::*;

  localparam int AW = 11;
  localparam int IW = $clog2(COUNTERS);

  logic [2:0][STATE_BITS-1:0]  state;
  logic [2:0][COUNT_BITS-1:0]  count;
  logic [2:0][SOURCE_BITS-1:0] source_copy;
  logic [2:0][HEADER_BITS-1:0] header_copy;

  logic [2:0]         ram_we, ram_re;
  logic [2:0][AW-1:0] ram_waddr, ram_raddr;
  logic [2:0][71:0]   ram_wdata;
  logic [71:0]        ram_rdata;
  logic [2:0]         scrub_single, scrub_double;

  logic [2:0][1:0]    write_base;
  logic [2:0]         assembly_apply, assembly_clear, hold_first_load, hold_second_load, out_load;

  logic [2:0][COUNTERS-1:0] events;
  logic [2:0][7:0]          lane_events;
  logic [2:0]               read_request;
  logic [2:0][IW-1:0]       read_index;
  logic [2:0][31:0]         read_value;

  for (genvar k = 0; k < 3; k++) begin : tmr
    ingest_lane #(.CYCLES_PER_US(CYCLES_PER_US)) lane (
      .clk,
      .rst             (rst[k]),
      .state_peer_a    (state[(k + 1) % 3]),
      .state_peer_b    (state[(k + 2) % 3]),
      .state_own       (state[k]),
      .count_peer_a    (count[(k + 1) % 3]),
      .count_peer_b    (count[(k + 2) % 3]),
      .count_own       (count[k]),
      .in_valid        (in_valid[k]),
      .in_ready        (in_ready[k]),
      .in_char         (in_char[k]),
      .flush           (flush[k]),
      .idle            (idle[k]),
      .sec_valid       (sec_valid[k]),
      .sec_ready       (sec_ready[k]),
      .sec_last        (sec_last[k]),
      .rb_sel          (rb_sel[k]),
      .rb_write        (rb_write[k]),
      .rb_addr         (rb_addr[k]),
      .rb_wdata        (rb_wdata[k]),
      .rb_rdata        (rb_rdata[k]),
      .scrub_single    (scrub_single[k]),
      .scrub_double    (scrub_double[k]),
      .events          (lane_events[k]),
      .read_request    (read_request[k]),
      .read_index      (read_index[k]),
      .read_value      (read_value[k]),
      .source          (source_copy[k]),
      .header          (header_copy[k]),
      .ram_we          (ram_we[k]),
      .ram_waddr       (ram_waddr[k]),
      .write_base      (write_base[k]),
      .assembly_apply  (assembly_apply[k]),
      .assembly_clear  (assembly_clear[k]),
      .hold_first_load (hold_first_load[k]),
      .hold_second_load(hold_second_load[k]),
      .ram_re          (ram_re[k]),
      .ram_raddr       (ram_raddr[k]),
      .out_load        (out_load[k])
    );

    assign events[k] = lane_events[k];
  end

  counter_bank #(.COUNTERS(COUNTERS), .WIDTH(32)) counters (
    .clk,
    .rst,
    .events,
    .clear       (3'b000),
    .read_request,
    .read_index,
    .read_value
  );

  // the scrub events are counted in the bank, so the ram's own counters are left open
  /* verilator lint_off PINCONNECTEMPTY */
  ram_secded #(.DEPTH(RAM_WORDS), .SCRUB_INTERVAL(SCRUB_INTERVAL), .SCRUB_COUNTERS(1'b0)) ram (
    .clk,
    .rst,
    .we                 (ram_we),
    .waddr              (ram_waddr),
    .wdata              (ram_wdata),
    .re                 (ram_re),
    .raddr              (ram_raddr),
    .rdata              (ram_rdata),
    .scrub_corrected    (),
    .scrub_uncorrectable(),
    .scrub_single,
    .scrub_double
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // codeword of this cycle's source, voted next to the encoder
  source_t     source;
  header_t     header;
  logic [7:0]  time_code_voted;
  logic [23:0] sub_time_voted;
  logic [63:0] code_data;
  logic [71:0] code_word;

  assign source = source_t'(`SSR_MAJ(source_copy[0], source_copy[1], source_copy[2]));
  assign header = header_t'(`SSR_MAJ(header_copy[0], header_copy[1], header_copy[2]));
  assign time_code_voted = `SSR_MAJ(time_code[0], time_code[1], time_code[2]);
  assign sub_time_voted = `SSR_MAJ(sub_time[0], sub_time[1], sub_time[2]);

  // the sources are exclusive, so each is gated where it is voted and the results are merged by an or
  always_comb begin
    code_data = source.second ? 64'(source.pair[15:8]) : 64'(source.pair) << (8 * source.lane);
    code_data = ({64{source.place}} & code_data) |
                ({64{source.header}} & {header.sector_sequence, 5'd0, header.used_length, 7'd0, header.early, 8'(PORT)}) |
                ({64{source.time_word}} & {32'd0, sub_time_voted, time_code_voted});
  end

  always_ff @(posedge clk) code_word <= secded_pkg::secded_encode(code_data);

  // payload words, each a codeword: the code is linear, so adding the codeword of a byte to the assembly word, or
  // of the prefix bytes to a held word, gives the codeword of the result without a decode
  logic [71:0] assembly, held_first, held_second;
  logic [71:0] base_word, write_word;
  logic [1:0]  base_voted;

  assign base_voted = `SSR_MAJ(write_base[0], write_base[1], write_base[2]);

  always_comb begin
    case (base_t'(base_voted))
      BASE_ASSEMBLY: base_word = assembly;
      BASE_FIRST: base_word = held_first;
      BASE_SECOND: base_word = held_second;
      default: base_word = '0;
    endcase
  end

  assign write_word = base_word ^ code_word;
  assign ram_wdata = {3{write_word}};

  always_ff @(posedge clk) begin
    if (`SSR_MAJ(assembly_clear[0], assembly_clear[1], assembly_clear[2])) assembly <= '0;
    else if (`SSR_MAJ(assembly_apply[0], assembly_apply[1], assembly_apply[2])) assembly <= write_word;
    if (`SSR_MAJ(hold_first_load[0], hold_first_load[1], hold_first_load[2])) held_first <= write_word;
    if (`SSR_MAJ(hold_second_load[0], hold_second_load[1], hold_second_load[2])) held_second <= write_word;
  end

  // read path; a word leaves as it was stored, and its consumer corrects it where words become bytes
  logic [71:0] out_word;

  always_ff @(posedge clk) if (`SSR_MAJ(out_load[0], out_load[1], out_load[2])) out_word <= ram_rdata;

  assign sec_word = out_word;

endmodule

(* keep_hierarchy *)
module ingest_lane #(
  parameter int CYCLES_PER_US = 75
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [ingest_pkg::STATE_BITS-1:0] state_peer_a,
  input  logic [ingest_pkg::STATE_BITS-1:0] state_peer_b,
  output logic [ingest_pkg::STATE_BITS-1:0] state_own,
  input  logic [ingest_pkg::COUNT_BITS-1:0] count_peer_a,
  input  logic [ingest_pkg::COUNT_BITS-1:0] count_peer_b,
  output logic [ingest_pkg::COUNT_BITS-1:0] count_own,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [8:0]  in_char,
  input  logic        flush,
  output logic        idle,

  output logic        sec_valid,
  input  logic        sec_ready,
  output logic        sec_last,

  input  logic        rb_sel,
  input  logic        rb_write,
  input  logic [7:0]  rb_addr,
  input  logic [31:0] rb_wdata,
  output logic [31:0] rb_rdata,

  input  logic        scrub_single,
  input  logic        scrub_double,
  output logic [7:0]  events,
  output logic        read_request,
  output logic [$clog2(ingest_pkg::COUNTERS)-1:0] read_index,
  input  logic [31:0] read_value,

  output logic [ingest_pkg::SOURCE_BITS-1:0] source,
  output logic [ingest_pkg::HEADER_BITS-1:0] header,
  output logic        ram_we,
  output logic [10:0] ram_waddr,
  output logic [1:0]  write_base,
  output logic        assembly_apply,
  output logic        assembly_clear,
  output logic        hold_first_load,
  output logic        hold_second_load,
  output logic        ram_re,
  output logic [10:0] ram_raddr,
  output logic        out_load
);

  import ingest_pkg::*;

  localparam int IW = $clog2(COUNTERS);

  function automatic state_t reset_state();
    state_t initial_state;
    initial_state = '0;
    initial_state.write.phase = RUN;
    initial_state.bus.enable = 1'b1;
    initial_state.bus.timeout = DEFAULT_TIMEOUT_MS;
    return initial_state;
  endfunction

  localparam state_t RESET_STATE = reset_state();

  if (1000 * CYCLES_PER_US > 2 ** PRESCALE_BITS) begin : prescale_check
    $error("ingest_lane: a millisecond of %0d cycles does not fit the prescaler", 1000 * CYCLES_PER_US);
  end

  state_t       voted;
  count_t       count;
  write_state_t w, write_next;
  read_state_t  r, read_next;
  bus_state_t   b, bus_next;

  assign voted = state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));
  assign count = count_t'(`SSR_MAJ(count_own, count_peer_a, count_peer_b));
  assign w = voted.write;
  assign r = voted.read;
  assign b = voted.bus;

  logic [2:0] offset_lane, prefix_lane;
  logic [6:0] prefix_word;
  logic [9:0] segment_length;

  // the prefix and the data bytes of the open segment lie between the prefix offset and the write offset
  assign offset_lane = count.offset[2:0];
  assign prefix_lane = w.prefix_offset[2:0];
  assign prefix_word = w.prefix_offset[9:3];
  assign segment_length = count.offset[9:0] - w.prefix_offset - 10'd2;

  // write side
  logic tick, idle_expired, close_request, fresh_segment, after_segment_close;
  logic push, data_push, accepted, opening, closing, publish, refused;
  phase_t close_phase;
  source_t source_next;

  logic        write, apply, clear, hold_first, hold_second;
  base_t       base;
  logic [10:0] write_address;

  assign tick = count.prescale == PRESCALE_BITS'(1000 * CYCLES_PER_US - 1);
  assign idle_expired = (b.timeout != 8'd0) && (count.idle_time == b.timeout);
  assign close_request = w.flush_pending || w.timed_out;
  assign fresh_segment = w.segment_open && w.segment_empty;
  assign after_segment_close = w.early || (count.offset > 11'(LAST_SEGMENT_START));
  // a partial last word is written padded with zeros before the header
  assign close_phase = phase_t'((offset_lane != 3'd0) ? CLOSE_PAD : CLOSE_SEQUENCE);

  // ready does not depend on valid: a just-opened segment always takes its first character; an open segment
  // implies an open sector
  assign in_ready = w.phase == RUN && w.segment_open && (fresh_segment || (b.enable && !close_request));

  always_comb begin
    write_next = w;
    push = 1'b0;
    data_push = 1'b0;
    accepted = 1'b0;
    opening = 1'b0;
    closing = 1'b0;
    publish = 1'b0;
    source_next = '0;
    write = 1'b0;
    write_address = {w.write_slot, count.offset[9:3]};
    base = BASE_NONE;
    apply = 1'b0;
    clear = 1'b0;
    hold_first = 1'b0;
    hold_second = 1'b0;

    case (w.phase)
      RUN: begin
        if (close_request && w.sector_open && !(fresh_segment && in_valid)) begin
          closing = 1'b1;
          write_next.early = 1'b1;
          write_next.marker = ssr_pkg::MARK_NONE;
          write_next.phase = phase_t'(w.segment_open ? CLOSE_SEGMENT : close_phase);
        end else if (w.segment_open) begin
          if (in_valid && in_ready) begin
            accepted = 1'b1;
            write_next.segment_empty = 1'b0;
            if (!in_char[8]) begin
              push = 1'b1;
              data_push = 1'b1;
              source_next.place = 1'b1;
              source_next.lane = offset_lane;
              source_next.pair = {8'h00, in_char[7:0]};
              if (count.offset == 11'd1023) begin
                write_next.marker = ssr_pkg::MARK_NONE;
                write_next.phase = CLOSE_SEGMENT;
              end
            end else begin
              write_next.marker = in_char[0] ? ssr_pkg::MARK_EEP : ssr_pkg::MARK_EOP;
              write_next.phase = CLOSE_SEGMENT;
            end
          end
        end else if (in_valid && b.enable && (w.sector_open || r.filled != 4'(SLOTS))) begin
          // the prefix goes in as two zero bytes and is patched when the segment closes
          opening = 1'b1;
          push = 1'b1;
          write_next.prefix_offset = count.offset[9:0];
          write_next.segment_open = 1'b1;
          write_next.segment_empty = 1'b1;
          write_next.prefix_held = 1'b0;
          write_next.second_held = 1'b0;
          write_next.sector_open = 1'b1;
          write_next.phase = OPEN_SECOND;
        end
        if (!w.sector_open) write_next.flush_pending = 1'b0;
      end

      // a segment at offset 0 opened the sector, and the time word is written now
      OPEN_SECOND: begin
        push = 1'b1;
        write_next.phase = RUN;
        if (w.prefix_offset == 10'd0) begin
          source_next.time_word = 1'b1;
          write = 1'b1;
          write_address = {HEADER_REGION, 2'b00, w.write_slot, 1'b1};
        end
      end

      // the prefix bytes are added to the word that holds them, in the ram or still in assembly; a prefix that
      // starts in lane 7 has its second byte in lane 0 of the next word
      CLOSE_SEGMENT: begin
        write_next.segment_open = 1'b0;
        source_next.place = 1'b1;
        source_next.lane = prefix_lane;
        source_next.pair = {end_byte(segment_length[9:8], w.marker), segment_length[7:0]};
        if (w.prefix_held) begin
          write = 1'b1;
          write_address = {w.write_slot, prefix_word};
          base = BASE_FIRST;
        end else apply = 1'b1;
        if (prefix_lane == 3'd7) write_next.phase = CLOSE_SECOND;
        else if (after_segment_close) write_next.phase = close_phase;
        else write_next.phase = RUN;
      end

      CLOSE_SECOND: begin
        source_next.place = 1'b1;
        source_next.second = 1'b1;
        source_next.lane = prefix_lane;
        source_next.pair = {end_byte(segment_length[9:8], w.marker), segment_length[7:0]};
        if (w.second_held) begin
          write = 1'b1;
          write_address = {w.write_slot, prefix_word + 7'd1};
          base = BASE_SECOND;
        end else apply = 1'b1;
        if (after_segment_close) write_next.phase = close_phase;
        else write_next.phase = RUN;
      end

      CLOSE_PAD: begin
        write = 1'b1;
        base = BASE_ASSEMBLY;
        clear = 1'b1;
        write_next.phase = CLOSE_SEQUENCE;
      end

      // the header takes the sequence from the bank's read port when the bus leaves it free; before that, the
      // bank must have folded in the last sector's event, which the two low bits of the sequence kept here tell
      CLOSE_SEQUENCE: if (w.sequence_ready) write_next.phase = CLOSE_HEADER;

      CLOSE_HEADER: if (b.sequence_request) begin
        publish = 1'b1;
        source_next.header = 1'b1;
        write = 1'b1;
        write_address = {HEADER_REGION, 2'b00, w.write_slot, 1'b0};
        write_next.sector_open = 1'b0;
        write_next.segment_open = 1'b0;
        write_next.early = 1'b0;
        write_next.flush_pending = 1'b0;
        write_next.sequence_low = w.sequence_low + 2'd1;
        write_next.write_slot = (w.write_slot == 4'(SLOTS - 1)) ? 4'd0 : w.write_slot + 4'd1;
        write_next.phase = RUN;
      end

      default: write_next.phase = RUN;
    endcase

    // a byte in lane 7 fills the assembly word, which is written in the next cycle; the first full word of an
    // open segment holds its prefix, and the next one its second byte when the prefix starts in lane 7, so both
    // are also kept to be patched when the segment ends
    if (push) begin
      if (offset_lane == 3'd7) begin
        write = 1'b1;
        base = BASE_ASSEMBLY;
        clear = 1'b1;
        hold_first = opening || (w.segment_open && !w.prefix_held);
        hold_second = w.segment_open && w.prefix_held && !w.second_held && prefix_lane == 3'd7;
        if (hold_first) write_next.prefix_held = 1'b1;
        if (hold_second) write_next.second_held = 1'b1;
      end else if (data_push) apply = 1'b1;
    end

    // the assembly word takes the write word, so a byte or patch added to it needs the assembly word as its base
    if (apply) base = BASE_ASSEMBLY;

    // the bank's answer is compared into a flop, which keeps the bank's read path off the phase logic
    write_next.sequence_ready = w.phase == CLOSE_SEQUENCE && b.sequence_request && read_value[1:0] == w.sequence_low;

    write_next.flush_pending = write_next.flush_pending || flush;
    write_next.timed_out = (w.timed_out || idle_expired) && w.sector_open && !accepted;

    // refused characters, not sequencing bubbles
    refused = w.phase == RUN && in_valid && !accepted && !opening && !closing;
  end

  // read side: the ram output holds the last word read, so it is the first stage, and the output word the
  // second; a read is issued in the cycle in which the word on the ram output moves on
  logic out_take, out_free, memory_move, release_slot, start_read, issue;

  assign out_take = r.out_valid && sec_ready;
  assign out_free = !r.out_valid || sec_ready;
  assign memory_move = r.memory_valid && out_free;
  assign release_slot = out_take && r.out_last;
  assign start_read = !r.reading && r.filled != 4'd0;
  assign issue = r.reading && count.read_count != 8'(SLOT_WORDS) && (!r.memory_valid || out_free);

  always_comb begin
    read_next = r;
    if (start_read) read_next.reading = 1'b1;
    if (issue) read_next.memory_last = (count.read_count == 8'(SLOT_WORDS - 1));
    read_next.memory_valid = issue || (r.memory_valid && !memory_move);
    if (memory_move) read_next.out_last = r.memory_last;
    read_next.out_valid = memory_move || (r.out_valid && !out_take);
    if (release_slot) begin
      read_next.reading = 1'b0;
      read_next.read_slot = (r.read_slot == 4'(SLOTS - 1)) ? 4'd0 : r.read_slot + 4'd1;
    end
    read_next.filled = r.filled + 4'(publish) - 4'(release_slot);
  end

  // register bus; a write of TIMEOUT restarts the idle timer
  logic bus_counter_read, timeout_write;

  assign timeout_write = rb_sel && rb_write && rb_addr == REG_TIMEOUT;

  always_comb begin
    bus_next = b;
    bus_next.bus_read = rb_sel && !rb_write && rb_addr <= REG_LAST;
    bus_next.bus_address = rb_addr[3:0];
    if (rb_sel && rb_write && rb_addr == REG_CONTROL) bus_next.enable = rb_wdata[0];
    if (timeout_write) bus_next.timeout = rb_wdata[7:0];
    bus_next.bytes_low = b.bytes_low + (LOW_BITS + 2)'(data_push);
    bus_next.withheld_low = b.withheld_low + (LOW_BITS + 2)'(refused);

    // the bank's read port for the next cycle, decided now so that its address comes straight from flops; the
    // sequence is asked for every other cycle so that the bank's pointer can move on in between
    bus_counter_read = bus_next.bus_read && rb_addr[3:0] >= 4'(REG_SECTORS);
    bus_next.sequence_request = (write_next.phase == CLOSE_SEQUENCE && count.prescale[0] ||
                                 write_next.phase == CLOSE_HEADER) && !bus_counter_read;
    bus_next.bank_request = bus_counter_read || bus_next.sequence_request;
    bus_next.bank_index = bus_counter_read ? IW'(rb_addr[3:0] - 4'(REG_SECTORS)) : IW'(COUNT_SECTORS);
  end

  // counter events
  assign events[COUNT_SECTORS] = publish;
  assign events[COUNT_EARLY] = publish && w.early;
  assign events[COUNT_PACKETS] = accepted && in_char[8];
  assign events[COUNT_ERROR_PACKETS] = accepted && in_char[8] && in_char[0];
  assign events[COUNT_BYTES] = data_push && b.bytes_low[LOW_BITS-1:0] == '1;
  assign events[COUNT_WITHHELD] = refused && b.withheld_low[LOW_BITS-1:0] == '1;

  // scrub events are registered here, which keeps the scrubber's syndrome off the bank's pending counts
  always_ff @(posedge clk or posedge rst) begin
    if (rst) events[COUNT_SCRUB_UNCORRECTABLE:COUNT_SCRUB_CORRECTED] <= 2'b00;
    else events[COUNT_SCRUB_UNCORRECTABLE:COUNT_SCRUB_CORRECTED] <= {scrub_double, scrub_single};
  end

  // the source of a codeword is registered here and encoded next to the ram in the next cycle, so the write and
  // its effect on the payload words follow two cycles after the decision
  source_t source_registered;
  header_t header_registered;
  write_t  write_decided, write_encoding, write_now;

  // the assembly word is cleared through the reset, since a reset can cut a word
  localparam write_t WRITE_RESET = write_t'({1'b0, 11'd0, BASE_NONE, 1'b0, 1'b1, 1'b0, 1'b0});

  assign write_decided = write_t'({write, write_address, base, apply, clear, hold_first, hold_second});

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      source_registered <= '0;
      header_registered <= '0;
      write_encoding <= WRITE_RESET;
      write_now <= WRITE_RESET;
    end else begin
      source_registered <= source_next;
      header_registered <= {read_value, count.offset, w.early};
      write_encoding <= write_decided;
      write_now <= write_encoding;
    end
  end

  assign source = source_registered;
  assign header = header_registered;
  assign ram_we = write_now.write;
  assign ram_waddr = write_now.address;
  assign write_base = write_now.base;
  assign assembly_apply = write_now.apply;
  assign assembly_clear = write_now.clear;
  assign hold_first_load = write_now.hold_first;
  assign hold_second_load = write_now.hold_second;

  assign ram_re = issue;
  assign ram_raddr = count.read_count[7] ? {HEADER_REGION, 2'b00, r.read_slot, count.read_count[0]}
                                         : {r.read_slot, count.read_count[6:0]};
  assign out_load = memory_move;

  assign sec_valid = r.out_valid;
  assign sec_last = r.out_last;
  assign idle = w.phase == RUN && !w.sector_open && r.filled == 4'd0 && !r.reading;

  // the bank's read port is driven from this lane's own flops without the vote, which takes a level off the
  // bank's read-add-write path; an upset there misdirects this lane's copy for one cycle only
  state_t own;

  assign own = state_t'(state_own);
  assign read_request = own.bus.bank_request;
  assign read_index = own.bus.bank_index;

  // register read data as an and-or of few sources: counters from the bank, the two fast counters shifted
  // above their low bits, and the lane's own registers
  logic read_plain, read_bytes, read_withheld, read_timeout, read_status, read_control;
  logic [31:0] split_value;

  assign read_plain = b.bus_read && b.bus_address >= 4'(REG_SECTORS) &&
                      b.bus_address != 4'(REG_BYTES) && b.bus_address != 4'(REG_WITHHELD);
  assign read_bytes = b.bus_read && b.bus_address == 4'(REG_BYTES);
  assign read_withheld = b.bus_read && b.bus_address == 4'(REG_WITHHELD);
  assign read_timeout = b.bus_read && b.bus_address == 4'(REG_TIMEOUT);
  assign read_status = b.bus_read && b.bus_address == 4'(REG_STATUS);
  assign read_control = b.bus_read && b.bus_address == 4'(REG_CONTROL);
  assign split_value = split_count(read_value[31-LOW_BITS:0], read_bytes ? b.bytes_low : b.withheld_low);

  assign rb_rdata = ({32{read_plain}} & read_value) | ({32{read_bytes || read_withheld}} & split_value) |
                    ({32{read_timeout}} & {24'd0, b.timeout}) |
                    ({32{read_status}} & {22'd0, w.phase, r.reading, w.segment_open, w.sector_open, r.filled}) |
                    {31'd0, read_control && b.enable};

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{rb_wdata[31:8], own};
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state_own <= RESET_STATE;
    else state_own <= {write_next, read_next, bus_next};
  end

  // the counters return to zero through a synchronous clear, which the flop does without a multiplexer; the
  // reset clears them at the first clock edge it covers, before any of them is used
  count_t count_register;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (rst || publish) count_register.offset <= '0;
    else count_register.offset <= count.offset + 11'(push);
    if (rst || start_read) count_register.read_count <= '0;
    else count_register.read_count <= count.read_count + 8'(issue);
    if (rst || tick) count_register.prescale <= '0;
    else count_register.prescale <= count.prescale + PRESCALE_BITS'(1);
    if (rst || !w.sector_open || accepted || timeout_write) count_register.idle_time <= '0;
    else count_register.idle_time <= count.idle_time + 8'(tick);
  end
  /* verilator lint_on SYNCASYNCNET */

  assign count_own = count_register;

endmodule
