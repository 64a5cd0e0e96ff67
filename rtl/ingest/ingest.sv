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
  logic [2:0][SOURCE_BITS-1:0] source_copy;
  logic [2:0][HEADER_BITS-1:0] header_copy;

  logic [2:0]         ram_we, ram_re;
  logic [2:0][AW-1:0] ram_waddr, ram_raddr;
  logic [2:0][71:0]   ram_wdata;
  logic [71:0]        ram_rdata;
  logic [2:0]         scrub_single, scrub_double;

  logic [2:0][1:0]    write_base;
  logic [2:0]         assembly_apply, assembly_clear, hold_first_load, hold_second_load, staged_load, out_load;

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
      .staged_load     (staged_load[k]),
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

  always_comb begin
    code_data = '0;
    if (source.place) code_data = 64'(source.pair) << (8 * source.lane);
    if (source.header) code_data = {header.sector_sequence, 5'd0, header.used_length, 7'd0, header.early, 8'(PORT)};
    if (source.time_word) code_data = {32'd0, sub_time_voted, time_code_voted};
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
    else if (`SSR_MAJ(assembly_apply[0], assembly_apply[1], assembly_apply[2])) assembly <= assembly ^ code_word;
    if (`SSR_MAJ(hold_first_load[0], hold_first_load[1], hold_first_load[2])) held_first <= write_word;
    if (`SSR_MAJ(hold_second_load[0], hold_second_load[1], hold_second_load[2])) held_second <= write_word;
  end

  // read path, corrected on the way out
  logic [71:0] staged_word, out_word;

  always_ff @(posedge clk) begin
    if (`SSR_MAJ(staged_load[0], staged_load[1], staged_load[2])) staged_word <= ram_rdata;
    if (`SSR_MAJ(out_load[0], out_load[1], out_load[2]))
      out_word <= staged_word ^ secded_pkg::secded_flip(secded_pkg::secded_syndrome(staged_word));
  end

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
  output logic        staged_load,
  output logic        out_load
);

  import ingest_pkg::*;

  localparam int IW = $clog2(COUNTERS);

  function automatic state_t reset_state();
    state_t initial_state;
    initial_state = '0;
    initial_state.phase = RUN;
    initial_state.enable = 1'b1;
    initial_state.timeout = DEFAULT_TIMEOUT_US;
    initial_state.idle_left = DEFAULT_TIMEOUT_US;
    initial_state.prescale = 7'(CYCLES_PER_US - 1);
    return initial_state;
  endfunction

  localparam state_t RESET_STATE = reset_state();

  state_t voted, next;

  assign voted = state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));

  logic [2:0] prefix_lane, offset_lane;
  logic [6:0] prefix_word;

  logic [9:0] segment_length;

  // the prefix and the data bytes of the open segment lie between the prefix offset and the write offset
  assign segment_length = voted.offset[9:0] - voted.prefix_offset - 10'd2;
  assign prefix_lane = voted.prefix_offset[2:0];
  assign prefix_word = voted.prefix_offset[9:3];
  assign offset_lane = voted.offset[2:0];

  // read pipeline moves
  logic out_take, out_free, staged_move, staged_free, memory_move, issue, release_slot;

  assign out_take = voted.out_valid && sec_ready;
  assign out_free = !voted.out_valid || out_take;
  assign staged_move = voted.staged_valid && out_free;
  assign staged_free = !voted.staged_valid || staged_move;
  assign memory_move = voted.memory_valid && staged_free;
  // reads are issued on credit, decided in the cycle before, so that the ram read port never waits for sec_ready;
  // three credits give three words in four cycles, and a free credit means the word on the ram output moves now
  assign issue = voted.issue;
  assign release_slot = out_take && voted.out_last;

  // write side
  logic tick, idle_expired, close_request, fresh_segment, after_segment_close, countdown;
  logic push, data_push, accepted, opening, closing, publish, refused, bus_counter_read, sequence_read;
  phase_t close_phase;
  source_t source_next;

  logic       write, apply, clear, hold_first, hold_second;
  base_t      base;
  logic [10:0] write_address;

  assign tick = (voted.prescale == 7'd0);
  assign idle_expired = (voted.timeout != 24'd0) && (voted.idle_left == 24'd0);
  assign countdown = tick && (voted.idle_left != 24'd0);
  assign close_request = voted.flush_pending || voted.timed_out;
  assign fresh_segment = voted.segment_open && voted.segment_empty;
  assign after_segment_close = voted.early || (voted.offset > 11'(LAST_SEGMENT_START));
  // a partial last word is written padded with zeros before the header
  assign close_phase = phase_t'((offset_lane != 3'd0) ? CLOSE_PAD : CLOSE_SEQUENCE);

  // the header takes the sequence from the bank's read port when the bus leaves it free; before that, the bank
  // must have folded in the last sector's event, which the two low bits of the sequence kept here tell, and it is
  // checked only every other cycle so that the bank's pointer can move on in between
  assign sequence_read = voted.sequence_request;

  // ready does not depend on valid: a just-opened segment always takes its first character
  assign in_ready = voted.phase == RUN && voted.segment_open &&
                    (fresh_segment || (voted.enable && !(close_request && voted.sector_open)));

  always_comb begin
    next = voted;
    push = 1'b0;
    data_push = 1'b0;
    accepted = 1'b0;
    opening = 1'b0;
    closing = 1'b0;
    publish = 1'b0;
    source_next = '0;
    write = 1'b0;
    write_address = {voted.write_slot, voted.offset[9:3]};
    base = BASE_NONE;
    apply = 1'b0;
    clear = 1'b0;
    hold_first = 1'b0;
    hold_second = 1'b0;

    case (voted.phase)
      RUN: begin
        if (close_request && voted.sector_open && !(fresh_segment && in_valid)) begin
          closing = 1'b1;
          next.early = 1'b1;
          next.marker = ssr_pkg::MARK_NONE;
          next.phase = phase_t'(voted.segment_open ? CLOSE_SEGMENT : close_phase);
        end else if (voted.segment_open) begin
          if (in_valid && in_ready) begin
            accepted = 1'b1;
            next.segment_empty = 1'b0;
            if (!in_char[8]) begin
              push = 1'b1;
              data_push = 1'b1;
              source_next.place = 1'b1;
              source_next.lane = offset_lane;
              source_next.pair = {8'h00, in_char[7:0]};
              if (voted.offset == 11'd1023) begin
                next.marker = ssr_pkg::MARK_NONE;
                next.phase = CLOSE_SEGMENT;
              end
            end else begin
              next.marker = in_char[0] ? ssr_pkg::MARK_EEP : ssr_pkg::MARK_EOP;
              next.phase = CLOSE_SEGMENT;
            end
          end
        end else if (in_valid && voted.enable && (voted.sector_open || voted.filled != 4'(SLOTS))) begin
          // the prefix goes in as two zero bytes and is patched when the segment closes
          opening = 1'b1;
          push = 1'b1;
          next.prefix_offset = voted.offset[9:0];
          next.segment_open = 1'b1;
          next.segment_empty = 1'b1;
          next.prefix_held = 1'b0;
          next.second_held = 1'b0;
          next.sector_open = 1'b1;
          next.phase = OPEN_SECOND;
        end
        if (!voted.sector_open) next.flush_pending = 1'b0;
      end

      // a segment at offset 0 opened the sector, and the time word is written now
      OPEN_SECOND: begin
        push = 1'b1;
        next.phase = RUN;
        if (voted.prefix_offset == 10'd0) begin
          source_next.time_word = 1'b1;
          write = 1'b1;
          write_address = {HEADER_REGION, 2'b00, voted.write_slot, 1'b1};
        end
      end

      // the prefix bytes are added to the word that holds them, in the ram or still in assembly
      CLOSE_SEGMENT: begin
        next.segment_open = 1'b0;
        source_next.place = 1'b1;
        source_next.lane = prefix_lane;
        source_next.pair = {end_byte(segment_length[9:8], voted.marker), segment_length[7:0]};
        if (voted.prefix_held) begin
          write = 1'b1;
          write_address = {voted.write_slot, prefix_word};
          base = BASE_FIRST;
        end else apply = 1'b1;
        if (prefix_lane == 3'd7) next.phase = CLOSE_SECOND;
        else if (after_segment_close) next.phase = close_phase;
        else next.phase = RUN;
      end

      CLOSE_SECOND: begin
        source_next.place = 1'b1;
        source_next.lane = 3'd0;
        source_next.pair = {8'h00, end_byte(segment_length[9:8], voted.marker)};
        if (voted.second_held) begin
          write = 1'b1;
          write_address = {voted.write_slot, prefix_word + 7'd1};
          base = BASE_SECOND;
        end else apply = 1'b1;
        if (after_segment_close) next.phase = close_phase;
        else next.phase = RUN;
      end

      CLOSE_PAD: begin
        write = 1'b1;
        base = BASE_ASSEMBLY;
        clear = 1'b1;
        next.phase = CLOSE_SEQUENCE;
      end

      CLOSE_SEQUENCE: if (sequence_read && read_value[1:0] == voted.sequence_low) next.phase = CLOSE_HEADER;

      CLOSE_HEADER: if (sequence_read) begin
        publish = 1'b1;
        source_next.header = 1'b1;
        write = 1'b1;
        write_address = {HEADER_REGION, 2'b00, voted.write_slot, 1'b0};
        next.sector_open = 1'b0;
        next.segment_open = 1'b0;
        next.early = 1'b0;
        next.flush_pending = 1'b0;
        next.offset = 11'd0;
        next.sequence_low = voted.sequence_low + 2'd1;
        next.write_slot = (voted.write_slot == 4'(SLOTS - 1)) ? 4'd0 : voted.write_slot + 4'd1;
        next.phase = RUN;
      end

      default: next.phase = RUN;
    endcase

    // a byte in lane 7 fills the assembly word, which is written in the next cycle; a full word that holds a byte
    // of the open prefix is also kept, to be patched when the segment ends
    if (push) begin
      next.offset = voted.offset + 11'd1;
      if (offset_lane == 3'd7) begin
        write = 1'b1;
        base = BASE_ASSEMBLY;
        clear = 1'b1;
        // the first full word of an open segment holds its prefix, and the next one its second byte when the
        // prefix starts in lane 7
        hold_first = opening || (voted.segment_open && !voted.prefix_held);
        hold_second = voted.segment_open && voted.prefix_held && !voted.second_held && prefix_lane == 3'd7;
        if (hold_first) next.prefix_held = 1'b1;
        if (hold_second) next.second_held = 1'b1;
      end else if (data_push) apply = 1'b1;
    end

    // refused characters, not sequencing bubbles
    refused = voted.phase == RUN && in_valid && !accepted && !opening && !closing;
    next.bytes_low = voted.bytes_low + (LOW_BITS + 2)'(data_push);
    next.withheld_low = voted.withheld_low + (LOW_BITS + 2)'(refused);

    next.flush_pending = next.flush_pending || flush;

    // idle timer, counting down whole microseconds from the last accepted character
    next.prescale = tick ? 7'(CYCLES_PER_US - 1) : voted.prescale - 7'd1;
    next.restart = 1'b0;
    if (!voted.sector_open || accepted || voted.restart) next.idle_left = voted.timeout;
    else next.idle_left = voted.idle_left - 24'(countdown);
    next.timed_out = idle_expired && voted.sector_open && !accepted;

    // read side
    if (!voted.reading && voted.filled != 4'd0) begin
      next.reading = 1'b1;
      next.read_count = 8'd0;
    end
    if (issue) begin
      next.read_count = voted.read_count + 8'd1;
      next.memory_last = (voted.read_count == 8'(SLOT_WORDS - 1));
    end
    next.memory_valid = issue || (voted.memory_valid && !memory_move);
    if (memory_move) next.staged_last = voted.memory_last;
    next.staged_valid = memory_move || (voted.staged_valid && !staged_move);
    if (staged_move) next.out_last = voted.staged_last;
    next.out_valid = staged_move || (voted.out_valid && !out_take);
    next.in_flight = voted.in_flight + 2'(issue) - 2'(out_take);
    if (release_slot) begin
      next.reading = 1'b0;
      next.read_slot = (voted.read_slot == 4'(SLOTS - 1)) ? 4'd0 : voted.read_slot + 4'd1;
    end
    next.issue = next.reading && next.read_count != 8'(SLOT_WORDS) && next.in_flight != 2'd3;
    next.filled = voted.filled + 4'(publish) - 4'(release_slot);

    // register bus; a write of TIMEOUT restarts the idle timer
    next.bus_read = rb_sel && !rb_write && rb_addr <= REG_LAST;
    if (rb_sel) next.bus_address = rb_addr[3:0];
    if (rb_sel && rb_write) begin
      if (rb_addr == REG_CONTROL) next.enable = rb_wdata[0];
      if (rb_addr == REG_TIMEOUT) begin
        next.timeout = rb_wdata[23:0];
        next.restart = 1'b1;
      end
    end

    // the bank's read port for the next cycle, decided now so that its address comes straight from flops
    bus_counter_read = next.bus_read && next.bus_address >= 4'(REG_SECTORS);
    next.sequence_request = (next.phase == CLOSE_SEQUENCE && next.prescale[0] || next.phase == CLOSE_HEADER) &&
                            !bus_counter_read;
    next.bank_request = bus_counter_read || next.sequence_request;
    next.bank_index = bus_counter_read ? IW'(next.bus_address - 4'(REG_SECTORS)) : IW'(COUNT_SECTORS);
  end

  // counter events
  assign events[COUNT_SECTORS] = publish;
  assign events[COUNT_EARLY] = publish && voted.early;
  assign events[COUNT_PACKETS] = accepted && in_char[8];
  assign events[COUNT_ERROR_PACKETS] = accepted && in_char[8] && in_char[0];
  assign events[COUNT_BYTES] = data_push && voted.bytes_low[LOW_BITS-1:0] == '1;
  assign events[COUNT_WITHHELD] = refused && voted.withheld_low[LOW_BITS-1:0] == '1;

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
      header_registered <= {read_value, voted.offset, voted.early};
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
  assign ram_raddr = voted.read_count[7] ? {HEADER_REGION, 2'b00, voted.read_slot, voted.read_count[0]}
                                         : {voted.read_slot, voted.read_count[6:0]};
  assign staged_load = memory_move;
  assign out_load = staged_move;

  assign sec_valid = voted.out_valid;
  assign sec_last = voted.out_last;
  assign idle = voted.phase == RUN && !voted.sector_open && voted.filled == 4'd0 && !voted.reading;

  // register read data, the cycle after the access; counters come from the bank in that cycle. The bank's read
  // port is driven from this lane's own flops without the vote, which takes a level off the bank's read-add-write
  // path; an upset there misdirects this lane's copy for one cycle only
  /* verilator lint_off UNUSEDSIGNAL */
  state_t own;
  /* verilator lint_on UNUSEDSIGNAL */

  assign own = state_t'(state_own);
  assign read_request = own.bank_request;
  assign read_index = own.bank_index;

  // register read data as an and-or of few sources: counters from the bank, the two fast counters shifted
  // above their low bits, and the lane's own registers
  logic read_plain, read_bytes, read_withheld, read_timeout, read_status, read_control;
  logic [31:0] split_value;

  assign read_plain = voted.bus_read && voted.bus_address >= 4'(REG_SECTORS) &&
                      voted.bus_address != 4'(REG_BYTES) && voted.bus_address != 4'(REG_WITHHELD);
  assign read_bytes = voted.bus_read && voted.bus_address == 4'(REG_BYTES);
  assign read_withheld = voted.bus_read && voted.bus_address == 4'(REG_WITHHELD);
  assign read_timeout = voted.bus_read && voted.bus_address == 4'(REG_TIMEOUT);
  assign read_status = voted.bus_read && voted.bus_address == 4'(REG_STATUS);
  assign read_control = voted.bus_read && voted.bus_address == 4'(REG_CONTROL);
  assign split_value = split_count(read_value[31-LOW_BITS:0], read_bytes ? voted.bytes_low : voted.withheld_low);

  assign rb_rdata = ({32{read_plain}} & read_value) | ({32{read_bytes || read_withheld}} & split_value) |
                    ({32{read_timeout}} & {8'd0, voted.timeout}) |
                    ({32{read_status}} & {22'd0, voted.phase, voted.reading, voted.segment_open, voted.sector_open,
                                          voted.filled}) |
                    {31'd0, read_control && voted.enable};

  logic unused;
  assign unused = ^{rb_wdata[31:24]};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state_own <= RESET_STATE;
    else state_own <= next;
  end

endmodule
