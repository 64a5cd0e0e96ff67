`include "ssr_defs.svh"

module playback_decoder (
  input  logic             clk,
  input  logic [2:0]       rst,
  input  logic [2:0]       in_valid,
  output logic [2:0]       in_ready,
  input  logic [71:0]      in_word,
  input  logic [2:0]       in_last,
  output logic [2:0][7:0]  free_slots,
  output logic [2:0]       out_valid,
  input  logic [2:0]       out_ready,
  output logic [71:0]      out_word,
  output logic [2:0]       out_last,
  output logic [2:0]       out_bad,
  input  logic [2:0]       rb_sel,
  input  logic [2:0]       rb_write,
  input  logic [2:0][7:0]  rb_addr,
  input  logic [2:0][31:0] rb_wdata,
  output logic [2:0][31:0] rb_rdata
);

  localparam int BUFFER_WORDS = 6144;
  localparam int AW = $clog2(BUFFER_WORDS);
  localparam int COUNTERS = 5;

  // decoder
  logic [2:0]       space, sector_start, decoded_write, decoded_done, decoded_bad;
  logic [2:0][7:0]  decoded_index;
  logic [71:0]      decoded_word;
  logic [2:0][4:0]  corrected_bits;
  logic [2:0]       raw_we, raw_re;
  logic [2:0][8:0]  raw_waddr, raw_raddr;
  logic [71:0]      buffer_rdata, raw_wdata;

  bch_decoder decoder (
    .clk,
    .rst,
    .in_valid,
    .in_ready,
    .in_word,
    .in_last,
    .space,
    .sector_start,
    .raw_we,
    .raw_waddr,
    .raw_re,
    .raw_raddr,
    .raw_rdata   (buffer_rdata),
    .raw_wdata,
    .out_write   (decoded_write),
    .out_index   (decoded_index),
    .out_word    (decoded_word),
    .done        (decoded_done),
    .bad         (decoded_bad),
    .corrected_bits
  );

  // read-ahead buffer with the raw sectors behind the slots, its bank multiplexer registered
  logic [2:0]          buffer_we, buffer_re, out_load;
  logic [2:0][AW-1:0]  buffer_waddr, buffer_raddr;
  logic [71:0]         buffer_wdata;
  logic [2:0]          buffer_scrub_single, buffer_scrub_double;

  // every write leaves a cycle later from registers, which keeps the address arithmetic out of the block RAM
  // write path
  always_ff @(posedge clk) begin
    buffer_wdata <= `SSR_MAJ(decoded_write[0], decoded_write[1], decoded_write[2]) ? decoded_word : raw_wdata;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  ram_secded #(.DEPTH(BUFFER_WORDS), .SCRUB_COUNTERS(1'b0), .READ_LATENCY(2)) read_ahead (
    .clk,
    .rst,
    .we                 (buffer_we),
    .waddr              (buffer_waddr),
    .wdata              ({3{buffer_wdata}}),
    .re                 (buffer_re),
    .raddr              (buffer_raddr),
    .rdata              (buffer_rdata),
    .scrub_corrected    (),
    .scrub_uncorrectable(),
    .scrub_single       (buffer_scrub_single),
    .scrub_double       (buffer_scrub_double)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the output word has its own register, since the decoder's raw reads share the read port
  always_ff @(posedge clk) begin
    if (`SSR_MAJ(out_load[0], out_load[1], out_load[2])) out_word <= buffer_rdata;
  end

  // statistics counters; registers 0x04 and 0x05 are counters 3 and 4, since 0x03 is the occupancy
  logic [2:0][COUNTERS-1:0] counter_events;
  logic [2:0]               counter_clear, read_request;
  logic [2:0][2:0]          read_index;
  logic [2:0][bch_pkg::PLAYBACK_COUNTER_BITS-1:0] read_value;
  logic [2:0]               decoded_event, corrected_event, uncorrectable_event;

  for (genvar k = 0; k < 3; k++) begin : events
    assign counter_events[k] = {buffer_scrub_double[k], buffer_scrub_single[k], uncorrectable_event[k],
                                corrected_event[k], decoded_event[k]};
  end

  counter_bank #(.COUNTERS(COUNTERS), .WIDTH(bch_pkg::PLAYBACK_COUNTER_BITS)) counters (
    .clk,
    .rst,
    .events      (counter_events),
    .clear       (counter_clear),
    .read_request,
    .read_index,
    .read_value
  );

  logic [2:0][bch_pkg::PLAYBACK_STATE_BITS-1:0] state;
  logic [2:0][5:0]                              write_slot, read_slot;
  logic [2:0][2:0]                              bad_copies;

  for (genvar k = 0; k < 3; k++) begin : tmr
    playback_decoder_lane lane (
      .clk,
      .rst                (rst[k]),
      .state_peer_a       (state[(k + 1) % 3]),
      .state_peer_b       (state[(k + 2) % 3]),
      .state_own          (state[k]),
      .sector_start       (sector_start[k]),
      .decoded_write      (decoded_write[k]),
      .decoded_index      (decoded_index[k]),
      .decoded_done       (decoded_done[k]),
      .decoded_bad        (decoded_bad[k]),
      .raw_we             (raw_we[k]),
      .raw_waddr          (raw_waddr[k]),
      .raw_re             (raw_re[k]),
      .raw_raddr          (raw_raddr[k]),
      .corrected_bits     (corrected_bits[k]),
      .out_ready          (out_ready[k]),
      .rb_sel             (rb_sel[k]),
      .rb_write           (rb_write[k]),
      .rb_addr            (rb_addr[k]),
      .read_value         (read_value[k]),
      .space              (space[k]),
      .free_slots         (free_slots[k]),
      .buffer_we          (buffer_we[k]),
      .buffer_waddr       (buffer_waddr[k]),
      .buffer_re          (buffer_re[k]),
      .buffer_raddr       (buffer_raddr[k]),
      .out_load           (out_load[k]),
      .out_valid          (out_valid[k]),
      .out_last           (out_last[k]),
      .out_bad            (out_bad[k]),
      .decoded_event      (decoded_event[k]),
      .corrected_event    (corrected_event[k]),
      .uncorrectable_event(uncorrectable_event[k]),
      .counter_clear      (counter_clear[k]),
      .read_request       (read_request[k]),
      .read_index         (read_index[k]),
      .rb_rdata           (rb_rdata[k]),
      .write_slot         (write_slot[k]),
      .read_slot          (read_slot[k]),
      .bad_copies         (bad_copies)
    );
  end

  // verdicts of the decoded sectors by slot, three copies in distributed RAM voted on read; each copy is three
  // 16-entry RAMs read side by side, and the lane picks the bit, so no read multiplexer sits outside the lanes
  for (genvar k = 0; k < 3; k++) begin : verdicts
    for (genvar part = 0; part < 3; part++) begin : parts
      logic cells [16];

`ifndef SYNTHESIS
      initial for (int i = 0; i < 16; i++) cells[i] = 1'b0;
`endif

      always_ff @(posedge clk)
        if (decoded_done[k] && write_slot[k][5:4] == 2'(part)) cells[write_slot[k][3:0]] <= decoded_bad[k];
      assign bad_copies[k][part] = cells[read_slot[k][3:0]];
    end
  end

  logic unused;
  assign unused = ^rb_wdata;

endmodule

(* keep_hierarchy *)
module playback_decoder_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic [bch_pkg::PLAYBACK_STATE_BITS-1:0] state_peer_a,
  input  logic [bch_pkg::PLAYBACK_STATE_BITS-1:0] state_peer_b,
  output logic [bch_pkg::PLAYBACK_STATE_BITS-1:0] state_own,
  input  logic        sector_start,
  input  logic        decoded_write,
  input  logic [7:0]  decoded_index,
  input  logic        decoded_done,
  input  logic        decoded_bad,
  input  logic        raw_we,
  input  logic [8:0]  raw_waddr,
  input  logic        raw_re,
  input  logic [8:0]  raw_raddr,
  input  logic [4:0]  corrected_bits,
  input  logic        out_ready,
  input  logic        rb_sel,
  input  logic        rb_write,
  input  logic [7:0]  rb_addr,
  input  logic [bch_pkg::PLAYBACK_COUNTER_BITS-1:0] read_value,
  output logic        space,
  output logic [7:0]  free_slots,
  output logic        buffer_we,
  output logic [12:0] buffer_waddr,
  output logic        buffer_re,
  output logic [12:0] buffer_raddr,
  output logic        out_load,
  output logic        out_valid,
  output logic        out_last,
  output logic        out_bad,
  output logic        decoded_event,
  output logic        corrected_event,
  output logic        uncorrectable_event,
  output logic        counter_clear,
  output logic        read_request,
  output logic [2:0]  read_index,
  output logic [31:0] rb_rdata,
  output logic [5:0]  write_slot,
  output logic [5:0]  read_slot,
  input  logic [2:0][2:0] bad_copies
);

  import bch_pkg::*;

  localparam logic [2:0] REG_OCCUPANCY = 3'd3;

  playback_state_t voted, next;

  assign voted = playback_state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));

  // words 0 to 127 of slot s at 128 s, words 128 and 129 at 5,760 + 2 s
  function automatic logic [12:0] slot_address(input logic [5:0] slot, input logic [7:0] index);
    return index[7] ? {6'(PLAYBACK_SLOTS), slot, index[0]} : {slot, index[6:0]};
  endfunction

  // raw slot and word of the decoder
  function automatic logic [12:0] raw_address(input logic [8:0] index);
    return index[7] ? PLAYBACK_RAW_TAIL | {9'd0, index[8], index[2:0]} : PLAYBACK_RAW_BASE | {5'd0, index[8], index[6:0]};
  endfunction

  function automatic logic [5:0] slot_after(input logic [5:0] slot);
    return (slot == 6'(PLAYBACK_SLOTS - 1)) ? 6'd0 : slot + 6'd1;
  endfunction

  // slots and output stream; a read is decided a cycle before it is issued from registers, it is dropped and
  // decided again when the decoder's raw read takes the port in that cycle, and its word reaches the output
  // register two cycles after the issue, so a word leaves every fourth cycle at most
  logic                      move, fetch, issued, sector_leaves, window, present_first, present_last;
  logic                      issue;
  // kept by name, so that the cone check can pair the three copies of these flops
  (* keep *) logic [12:0]    issue_address;

  assign read_slot = voted.read_slot;
  assign write_slot = voted.write_slot;

  assign move = voted.present && out_ready;
  assign fetch = voted.waiting != 6'd0 && voted.fetch_index != 8'(PLAYBACK_SECTOR_WORDS) && !issue
                 && !voted.requested && !voted.arriving && (!voted.present || move);
  assign issued = issue && !raw_re;
  assign present_first = voted.fetch_index == 8'd1;
  assign present_last = voted.fetch_index == 8'(PLAYBACK_SECTOR_WORDS);
  assign sector_leaves = move && present_last;

  assign space = voted.free != 6'd0;
  assign free_slots = {2'b00, voted.free};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      buffer_we <= 1'b0;
      buffer_waddr <= '0;
    end else begin
      buffer_we <= decoded_write || raw_we;
      buffer_waddr <= decoded_write ? slot_address(voted.write_slot, decoded_index) : raw_address(raw_waddr);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      issue <= 1'b0;
      issue_address <= '0;
    end else begin
      issue <= fetch;
      issue_address <= slot_address(voted.read_slot, voted.fetch_index);
    end
  end

  assign buffer_re = issue || raw_re;
  assign buffer_raddr = raw_re ? raw_address(raw_raddr) : issue_address;
  assign out_load = voted.arriving;
  assign out_valid = voted.present;
  assign out_last = voted.present && present_last;
  assign out_bad = voted.present && present_first
                   && `SSR_MAJ(bad_copies[0][voted.read_slot[5:4]], bad_copies[1][voted.read_slot[5:4]],
                               bad_copies[2][voted.read_slot[5:4]]);

  // counter events; corrected bits leave as one pulse every second cycle, which the bank folds
  // in faster than they come
  assign decoded_event = decoded_done;
  assign uncorrectable_event = decoded_done && decoded_bad;
  assign corrected_event = voted.corrected_pending != 5'd0 && voted.pulse_phase;

  // register window, read in the cycle after the strobe; the bank's read request comes straight from a
  // flop of the lane, registered from the next state, since the bank adds to the value it reads in the
  // same cycle
  assign window = rb_addr[7:3] == 5'd0 && rb_addr[2:1] != 2'b11 && rb_addr[2:0] != REG_OCCUPANCY;
  assign counter_clear = rb_sel && rb_write && window;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_request <= 1'b0;
      read_index <= '0;
    end else begin
      read_request <= next.bus_counter_read;
      read_index <= rb_addr[2] ? {rb_addr[0], {2{!rb_addr[0]}}} : rb_addr[2:0];
    end
  end

  always_comb begin
    if (voted.bus_counter_read) rb_rdata = 32'(read_value);
    else if (voted.bus_occupancy_read) rb_rdata = {18'd0, voted.waiting, free_slots};
    else rb_rdata = '0;
  end

  always_comb begin
    next = voted;

    next.free = voted.free - 6'(sector_start) + 6'(sector_leaves);
    next.waiting = voted.waiting + 6'(decoded_done) - 6'(sector_leaves);

    if (decoded_done) next.write_slot = slot_after(voted.write_slot);

    next.requested = issued;
    next.arriving = voted.requested;
    if (issued) next.fetch_index = voted.fetch_index + 8'd1;
    if (voted.arriving) next.present = 1'b1;
    else if (move) next.present = 1'b0;

    if (sector_leaves) begin
      next.read_slot = slot_after(voted.read_slot);
      next.fetch_index = '0;
    end

    next.pulse_phase = !voted.pulse_phase;
    if (decoded_done && !decoded_bad) next.corrected_pending = corrected_bits;
    else if (corrected_event) next.corrected_pending = voted.corrected_pending - 5'd1;

    next.bus_counter_read = rb_sel && !rb_write && window;
    next.bus_occupancy_read = rb_sel && !rb_write && rb_addr == 8'(REG_OCCUPANCY);
  end

  // all slots free after a reset, the count of free slots being the first field
  playback_state_t reset_state;

  assign reset_state = playback_state_t'({6'(PLAYBACK_SLOTS), (PLAYBACK_STATE_BITS - 6)'(0)});

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state_own <= reset_state;
    else state_own <= next;
  end

endmodule
