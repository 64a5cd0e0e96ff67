`include "ssr_defs.svh"

module platform_tx (
  input  logic             clk,
  input  logic [2:0]       rst,

  input  logic [2:0]       in_valid,
  output logic [2:0]       in_ready,
  input  logic [71:0]      in_word,
  input  logic [2:0]       in_last,
  input  logic [2:0]       in_bad,

  input  logic [2:0]       reply_valid,
  output logic [2:0]       reply_ready,
  input  logic [2:0][8:0]  reply_char,
  input  logic [2:0][7:0]  destination,
  input  logic [2:0]       running,

  output logic [2:0]       tx_valid,
  input  logic [2:0]       tx_ready,
  output logic [2:0][8:0]  tx_char,

  input  logic [2:0]       rb_sel,
  input  logic [2:0]       rb_write,
  input  logic [2:0][7:0]  rb_addr,
  input  logic [2:0][31:0] rb_wdata,
  output logic [2:0][31:0] rb_rdata
);

  localparam int COUNTERS = platform_pkg::COUNTERS;

  platform_pkg::platform_state_t [2:0] state;

  // two sector slots of 256 words
  logic [2:0]       we, re;
  logic [2:0][8:0]  waddr, raddr;
  logic [71:0]      rdata;
  logic [2:0]       scrub_single, scrub_double;
  logic [2:0][15:0] scrub_corrected, scrub_uncorrectable;

  ram_secded #(.DEPTH(512), .SCRUB_COUNTERS(1'b0)) sectors (
    .clk,
    .rst,
    .we,
    .waddr,
    .wdata              ({3{in_word}}),
    .re,
    .raddr,
    .rdata,
    .scrub_corrected,
    .scrub_uncorrectable,
    .scrub_single,
    .scrub_double
  );

  // the fetched word is registered once as a codeword, so no multiplexer outside the lanes feeds their flops
  logic [71:0] word;

  always_ff @(posedge clk) word <= rdata;

  // counters
  logic [2:0][COUNTERS-1:0] events;
  logic [2:0][COUNTERS-3:0] lane_events;
  logic [2:0]               clear, read_request;
  logic [2:0][2:0]          read_index;
  logic [2:0][31:0]         read_value;

  counter_bank #(.COUNTERS(COUNTERS), .WIDTH(32)) counters (
    .clk,
    .rst,
    .events,
    .clear,
    .read_request,
    .read_index,
    .read_value
  );

  for (genvar k = 0; k < 3; k++) begin : tmr
    assign events[k][platform_pkg::COUNTER_RAM_CORRECTED] = scrub_single[k];
    assign events[k][platform_pkg::COUNTER_RAM_UNCORRECTABLE] = scrub_double[k];
    assign events[k][COUNTERS-3:0] = lane_events[k];

    platform_lane lane (
      .clk,
      .rst         (rst[k]),
      .state_peer_a(state[(k + 1) % 3]),
      .state_peer_b(state[(k + 2) % 3]),
      .state_own   (state[k]),
      .in_valid    (in_valid[k]),
      .in_ready    (in_ready[k]),
      .in_last     (in_last[k]),
      .in_bad      (in_bad[k]),
      .we          (we[k]),
      .waddr       (waddr[k]),
      .re          (re[k]),
      .raddr       (raddr[k]),
      .word,
      .reply_valid (reply_valid[k]),
      .reply_ready (reply_ready[k]),
      .reply_char  (reply_char[k]),
      .destination (destination[k]),
      .running     (running[k]),
      .tx_valid    (tx_valid[k]),
      .tx_ready    (tx_ready[k]),
      .tx_char     (tx_char[k]),
      .events      (lane_events[k]),
      .clear       (clear[k]),
      .read_request(read_request[k]),
      .read_index  (read_index[k]),
      .read_value  (read_value[k]),
      .rb_sel      (rb_sel[k]),
      .rb_write    (rb_write[k]),
      .rb_addr     (rb_addr[k]),
      .rb_rdata    (rb_rdata[k])
    );
  end

  logic unused;
  assign unused = ^{rb_wdata, scrub_corrected, scrub_uncorrectable};

endmodule

(* keep_hierarchy *)
module platform_lane (
  input  logic                            clk,
  input  logic                            rst,
  input  platform_pkg::platform_state_t   state_peer_a,
  input  platform_pkg::platform_state_t   state_peer_b,
  output platform_pkg::platform_state_t   state_own,

  input  logic                            in_valid,
  output logic                            in_ready,
  input  logic                            in_last,
  input  logic                            in_bad,
  output logic                            we,
  output logic [8:0]                      waddr,
  output logic                            re,
  output logic [8:0]                      raddr,
  input  logic [71:0]                     word,

  input  logic                            reply_valid,
  output logic                            reply_ready,
  input  logic [8:0]                      reply_char,
  input  logic [7:0]                      destination,
  input  logic                            running,
  output logic                            tx_valid,
  input  logic                            tx_ready,
  output logic [8:0]                      tx_char,

  output logic [platform_pkg::COUNTERS-3:0] events,
  output logic                            clear,
  output logic                            read_request,
  output logic [2:0]                      read_index,
  input  logic [31:0]                     read_value,
  input  logic                            rb_sel,
  input  logic                            rb_write,
  input  logic [7:0]                      rb_addr,
  output logic [31:0]                     rb_rdata
);

  import platform_pkg::*;

  platform_state_t voted, next;

  assign voted = platform_state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));

  // sector byte that the emitter needs next
  logic        need;
  logic [10:0] want;

  always_comb begin
    need = 1'b0;
    want = {1'b0, voted.cursor};
    case (voted.phase)
      EMIT_SECTOR: begin
        need = 1'b1;
        want = 11'd1025 + 11'(voted.count[1:0]);
      end
      EMIT_PREFIX, EMIT_DATA: need = 1'b1;
      EMIT_HEADER: begin
        need = 1'b1;
        case (voted.count)
          4'd3: want = 11'd1024;
          4'd5: want = 11'd1031;
          4'd6: want = 11'd1030;
          4'd7: want = 11'd1029;
          4'd8: want = 11'd1028;
          4'd11: want = 11'd1032;
          4'd12: want = 11'd1035;
          4'd13: want = 11'd1034;
          4'd14: want = 11'd1033;
          default: need = 1'b0;
        endcase
      end
      default: ;
    endcase
  end

  // byte correction from the registered syndrome of the fetched word
  logic [7:0]   syndrome, raw, corrected;
  logic [511:0] column;

  assign syndrome = secded_pkg::secded_syndrome(word);
  assign raw = word[{1'b0, want[2:0], 3'b000} +: 8];
  assign column = secded_pkg::COLUMN;

  always_comb
    for (int j = 0; j < 8; j++)
      corrected[j] = raw[j] ^ (voted.syndrome == column[{want[2:0], 3'(j), 3'b000} +: 8]);

  // the segment prefix lies just before the cursor while the header is sent
  logic [9:0]  offset;

  assign offset = voted.cursor - 10'd2;

  logic        present, available, moved;
  logic [1:0]  full_now, full_new;
  logic [15:0] used;
  logic [9:0]  prefix_length;

  assign full_now = voted.full;
  assign present = voted.word_valid && voted.word_tag == {voted.emit_slot, want[10:3]};
  assign available = voted.fetch == FETCH_READY;
  assign re = voted.fetch == FETCH_READ;
  assign raddr = voted.word_tag;

  always_comb begin
    next = voted;
    next.live = 1'b1;
    next.syndrome = syndrome;
    events = '0;

    // sector load
    full_new = full_now;
    in_ready = voted.live && !full_now[voted.load_slot];
    we = in_valid && in_ready;
    waddr = {voted.load_slot, voted.load_index};
    if (we) begin
      if (voted.load_index != 8'hff) next.load_index = voted.load_index + 8'd1;
      if (voted.load_index == 8'd0) next.load_bad = in_bad;
      if (in_last) begin
        next.load_index = '0;
        next.load_bad = 1'b0;
        if (voted.load_bad || (voted.load_index == 8'd0 && in_bad)) begin
          events[COUNTER_BAD_SECTORS] = 1'b1;
        end else begin
          full_new[voted.load_slot] = 1'b1;
          next.load_slot = !voted.load_slot;
        end
      end
    end

    // word fetch: a word is read, registered as a codeword and its syndrome registered in the lane before bytes
    // are taken from it
    case (voted.fetch)
      FETCH_IDLE: if (need) begin
        if (present) begin
          next.value = corrected;
          next.fetch = FETCH_READY;
        end else begin
          next.word_tag = {voted.emit_slot, want[10:3]};
          next.word_valid = 1'b0;
          next.fetch = FETCH_READ;
        end
      end
      FETCH_READ: next.fetch = FETCH_WAIT;
      FETCH_WAIT: next.fetch = FETCH_SETTLE;
      FETCH_SETTLE: begin
        next.fetch = FETCH_IDLE;
        next.word_valid = 1'b1;
      end
      default: ;
    endcase

    // emitter
    tx_valid = 1'b0;
    tx_char = {1'b0, voted.value};
    reply_ready = 1'b0;
    moved = 1'b0;
    used = {voted.value, voted.left[7:0]};
    prefix_length = {voted.value[1:0], voted.length[7:0]};

    case (voted.phase)
      EMIT_IDLE: begin
        next.cut = 1'b0;
        next.count = '0;
        if (voted.live && reply_valid) begin
          next.phase = EMIT_REPLY;
          next.cut = !running;
        end else if (voted.in_sector) begin
          if (voted.left >= 11'd2) begin
            if (running) next.phase = EMIT_PREFIX;
          end else begin
            next.in_sector = 1'b0;
            full_new[voted.emit_slot] = 1'b0;
            next.emit_slot = !voted.emit_slot;
            next.word_valid = 1'b0;
          end
        end else if (full_now[voted.emit_slot]) begin
          next.phase = EMIT_SECTOR;
        end
      end

      EMIT_SECTOR: if (available) begin
        moved = 1'b1;
        next.count = voted.count + 4'd1;
        case (voted.count[1:0])
          2'd0: next.closed = voted.value[0];
          2'd1: next.left[7:0] = voted.value;
          default: begin
            next.left = (used > 16'd1024) ? 11'd1024 : used[10:0];
            next.cursor = '0;
            next.in_sector = 1'b1;
            next.phase = EMIT_IDLE;
          end
        endcase
      end

      EMIT_PREFIX: if (available) begin
        moved = 1'b1;
        next.cursor = voted.cursor + 10'd1;
        next.left = voted.left - 11'd1;
        next.count = voted.count + 4'd1;
        if (voted.count[0]) begin
          next.length = (11'(prefix_length) >= voted.left) ? 10'(voted.left - 11'd1) : prefix_length;
          next.marker = voted.value[7:6];
          next.count = '0;
          next.cut = !running;
          next.phase = EMIT_HEADER;
        end else begin
          next.length[7:0] = voted.value;
        end
      end

      EMIT_HEADER: begin
        case (voted.count)
          4'd0: tx_char = {1'b0, destination};
          4'd1: tx_char = {1'b0, PROTOCOL_ID};
          4'd2: tx_char = {1'b0, TYPE_PLAYBACK};
          4'd4: tx_char = {6'h0, voted.closed, voted.marker};
          4'd9: tx_char = {7'h0, offset[9:8]};
          4'd10: tx_char = {1'b0, offset[7:0]};
          default: ;
        endcase
        tx_valid = (!need || available) && !voted.cut;
        moved = (!need || available) && (voted.cut || tx_ready);
        if (moved) begin
          next.count = voted.count + 4'd1;
          if (voted.count == 4'(HEADER_CHARACTERS - 1)) begin
            next.count = '0;
            if (voted.length == 10'd0) next.phase = EMIT_END;
            else next.phase = EMIT_DATA;
          end
        end
      end

      EMIT_DATA: begin
        tx_valid = available && !voted.cut;
        moved = available && (voted.cut || tx_ready);
        if (moved) begin
          next.cursor = voted.cursor + 10'd1;
          next.left = voted.left - 11'd1;
          next.length = voted.length - 10'd1;
          events[COUNTER_BYTES] = !voted.cut;
          if (voted.length == 10'd1) next.phase = EMIT_END;
        end
      end

      EMIT_END: begin
        tx_char = ssr_pkg::CHAR_EOP;
        tx_valid = !voted.cut;
        if (voted.cut || tx_ready) begin
          next.phase = EMIT_IDLE;
          events[COUNTER_CUT] = voted.cut;
          events[COUNTER_PACKETS] = !voted.cut;
        end
      end

      EMIT_REPLY: begin
        tx_char = reply_char;
        tx_valid = reply_valid && !voted.cut;
        reply_ready = voted.cut || tx_ready;
        if (reply_valid && reply_ready && reply_char[8]) begin
          next.phase = EMIT_IDLE;
          events[COUNTER_CUT] = voted.cut;
          events[COUNTER_REPLIES] = !voted.cut;
        end
      end

      default: next.phase = EMIT_IDLE;
    endcase

    if (moved) next.fetch = FETCH_IDLE;
    next.full = full_new;

    // a link that leaves Run cuts the packet in progress, whose rest is dropped here alone because the codec keeps
    // no packet state
    if (!running && (voted.phase == EMIT_HEADER || voted.phase == EMIT_DATA || voted.phase == EMIT_END
                     || voted.phase == EMIT_REPLY)) next.cut = 1'b1;
    if (!voted.live) begin
      tx_valid = 1'b0;
      reply_ready = 1'b0;
    end

    // register bus: the address is captured with rb_sel and the bank is read in the next cycle
    next.read_counter = rb_sel && !rb_write && rb_addr < 8'(COUNTERS);
    next.read_status = rb_sel && !rb_write && rb_addr == REGISTER_STATUS;
    next.read_index = rb_addr[2:0];
  end

  // the bank read comes from this lane's own flops, not the vote, to keep a LUT off the bank's read-add-write path;
  // both are rewritten every cycle, so an upset misleads one copy for one cycle
  assign clear = rb_sel && rb_write && rb_addr == REGISTER_CLEAR;
  assign read_request = state_own.read_counter;
  assign read_index = state_own.read_index;
  assign rb_rdata = voted.read_counter ? read_value
                  : voted.read_status ? {28'h0, voted.in_sector, voted.full, running} : 32'h0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state_own <= '0;
    else state_own <= next;
  end

endmodule
