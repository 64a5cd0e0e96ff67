`include "ssr_defs.svh"

module bch_decoder (
  input  logic             clk,
  input  logic [2:0]       rst,
  input  logic [2:0]       in_valid,
  output logic [2:0]       in_ready,
  input  logic [71:0]      in_word,
  input  logic [2:0]       in_last,
  input  logic [2:0]       space,
  output logic [2:0]       sector_start,
  output logic [2:0]       raw_we,
  output logic [2:0][8:0]  raw_waddr,
  output logic [2:0]       raw_re,
  output logic [2:0][8:0]  raw_raddr,
  input  logic [71:0]      raw_rdata,
  output logic [71:0]      raw_wdata,
  output logic [2:0]       out_write,
  output logic [2:0][7:0]  out_index,
  output logic [71:0]      out_word,
  output logic [2:0]       done,
  output logic [2:0]       bad,
  output logic [2:0][4:0]  corrected_bits
);

  import bch_pkg::*;

  localparam int SYNDROME_BITS = BCH_T * GF_M;

  // control lanes
  logic [2:0][DECODER_STATE_BITS-1:0]   state;
  logic [2:0][DECODER_CONTROL_BITS-1:0] control;
  logic                                 check_nonzero, engine_done;
  logic [4:0]                           root_count;

  for (genvar k = 0; k < 3; k++) begin : tmr
    bch_decoder_lane lane (
      .clk,
      .rst           (rst[k]),
      .state_peer_a  (state[(k + 1) % 3]),
      .state_peer_b  (state[(k + 2) % 3]),
      .state_own     (state[k]),
      .in_valid      (in_valid[k]),
      .in_last       (in_last[k]),
      .space         (space[k]),
      .check_nonzero,
      .engine_done,
      .in_ready      (in_ready[k]),
      .sector_start  (sector_start[k]),
      .raw_we        (raw_we[k]),
      .raw_waddr     (raw_waddr[k]),
      .raw_re        (raw_re[k]),
      .raw_raddr     (raw_raddr[k]),
      .control       (control[k]),
      .out_write     (out_write[k]),
      .out_index     (out_index[k]),
      .done          (done[k]),
      .bad           (bad[k])
    );
    assign corrected_bits[k] = root_count;
  end

  decoder_control_t c;

  assign c = decoder_control_t'(`SSR_MAJ(control[0], control[1], control[2]));

  // raw words go to the raw store as they come; every word read back is checked once, a cycle after it
  // arrives, and a double error is left to the BCH code, which sees it as two bit errors
  logic [71:0] read_word;
  logic [63:0] read_data;
  secded_pkg::secded_result_t read_check;
  logic        unused_flags;

  assign raw_wdata = in_word;

  always_ff @(posedge clk) read_word <= raw_rdata;

  assign read_check = secded_pkg::secded_decode(read_word);
  assign read_data = read_check.data;
  assign unused_flags = ^{read_check.corrected, read_check.uncorrectable};

  // a word read for either side is taken three cycles after its read
  logic [2:0] syn_pipe, pass_pipe;
  logic [2:0] last_pipe;

  always_ff @(posedge clk) begin
    syn_pipe <= {syn_pipe[1:0], c.syn_read};
    last_pipe <= {last_pipe[1:0], c.syn_last};
    pass_pipe <= {pass_pipe[1:0], c.pass_read};
  end

  // syndrome side, a byte a cycle into the remainders of the sector; the last word holds four bytes.
  // These flops are single: an upset in them gives wrong remainders, which the check pass catches.
  logic [63:0]              syn_word;
  logic [SYNDROME_BITS-1:0] bank;
  logic [2:0]               syn_byte;
  logic                     syn_have, syn_last;

  always_ff @(posedge clk) begin
    if (syn_pipe[2]) begin
      syn_word <= read_data;
      syn_have <= 1'b1;
      syn_byte <= '0;
      syn_last <= last_pipe[2];
    end else if (syn_have) begin
      syn_byte <= syn_byte + 3'd1;
      if (syn_byte == 3'd7 || (syn_last && syn_byte == 3'd3)) syn_have <= 1'b0;
    end
  end

  bch_syndrome #(.BITS(8)) input_bank (
    .clk,
    .clear     (c.syn_clear),
    .enable    (syn_have),
    .data      (syn_word[syn_byte*8 +: 8]),
    .remainders(bank)
  );

  // key-equation engine with one multiplier. It evaluates each syndrome S_v from the remainder of its
  // class by Horner's rule, fills a ring of S_1 to S_32 that turns one place a coefficient, runs a
  // round that only forms S_1 as the first discrepancy and then sixteen rounds of inversionless
  // Berlekamp-Massey, three cycles a coefficient, and finally scales coefficient k by alpha^(-8543k).
  // Its counters are single: an upset in them gives a wrong locator, which the check pass catches.
  typedef enum logic [2:0] {
    ENGINE_IDLE, ENGINE_CONVERT, ENGINE_ROTATE, ENGINE_SOLVE, ENGINE_SCALE, ENGINE_DONE
  } engine_phase_t;

  localparam gf_t ALPHA_INVERSE = gf_alpha((1 << GF_M) - 2);
  localparam gf_t ALPHA_33 = gf_alpha(33);
  localparam gf_t CHIEN_STEP = gf_alpha((1 << GF_M) - 1 - (BCH_N - 1));

  engine_phase_t            engine_phase;
  logic [4:0]               count, round;
  logic [3:0]               cycle;
  logic [31:0][GF_M-1:0]    ring;
  logic [BCH_T:0][GF_M-1:0] locator, previous;
  gf_t                      factor, accumulator, delta, delta_sum, previous_1, previous_2, locator_1;
  gf_t                      left, right, product, result, constant;
  logic signed [5:0]        balance;
  logic                     swap, gate, first_round, coefficient, horner_bit, scaling;
  logic                     convert_first, convert_step, rotate, rotate_first, solving, solve_0, solve_1, solve_2;
  logic                     close, init, scale_0, scale_1, update, turn, insert;

  // class of S_v, v = 32 - count: the odd part o of v, slice (o - 1) / 2
  function automatic logic [3:0] class_of(input logic [4:0] position);
    logic [5:0] v;
    v = 6'd32 - 6'(position);
    for (int shift = 0; shift < 5; shift++) if (v[0] == 1'b0) v = v >> 1;
    return 4'(v >> 1);
  endfunction

  // sequence: the counters and the step flags are registered from their next values, so that the
  // multiplier operands are chosen by flops
  engine_phase_t phase_next;
  logic [4:0]    count_next, round_next;
  logic [3:0]    cycle_next;
  logic          coefficient_next;

  always_comb begin
    phase_next = engine_phase;
    count_next = count;
    cycle_next = cycle;
    round_next = round;
    if (c.engine_start) begin
      phase_next = ENGINE_CONVERT;
      count_next = '0;
      cycle_next = '0;
      round_next = '0;
    end else begin
      case (engine_phase)
        ENGINE_CONVERT: begin
          cycle_next = (cycle == 4'd14) ? 4'd0 : cycle + 4'd1;
          if (cycle == 4'd14) begin
            count_next = count + 5'd1;
            if (count == 5'd31) phase_next = ENGINE_ROTATE;
          end
        end

        ENGINE_ROTATE: begin
          count_next = count + 5'd1;
          if (count == 5'd31) phase_next = ENGINE_SOLVE;
        end

        ENGINE_SOLVE: begin
          if (coefficient) cycle_next = (cycle == 4'd2) ? 4'd0 : cycle + 4'd1;
          if (!coefficient || cycle == 4'd2) count_next = (count == 5'd29) ? 5'd0 : count + 5'd1;
          if (count == 5'd29) begin
            round_next = round + 5'd1;
            if (round == 5'(BCH_T)) phase_next = ENGINE_SCALE;
          end
        end

        ENGINE_SCALE: begin
          cycle_next[0] = !cycle[0];
          if (cycle[0]) begin
            count_next = count + 5'd1;
            if (count == 5'(BCH_T)) phase_next = ENGINE_DONE;
          end
        end

        ENGINE_IDLE, ENGINE_DONE: ;
        default: phase_next = ENGINE_DONE;
      endcase
    end
  end

  assign coefficient_next = !count_next[4] || count_next[3:0] == 4'd0;

  always_ff @(posedge clk) begin
    engine_phase <= phase_next;
    count <= count_next;
    cycle <= cycle_next;
    round <= round_next;
    coefficient <= coefficient_next;
    convert_first <= phase_next == ENGINE_CONVERT && cycle_next == 4'd0;
    convert_step <= phase_next == ENGINE_CONVERT && cycle_next != 4'd0;
    rotate <= phase_next == ENGINE_ROTATE;
    rotate_first <= phase_next == ENGINE_ROTATE && count_next == 5'd0;
    init <= phase_next == ENGINE_ROTATE && count_next == 5'd31;
    solving <= phase_next == ENGINE_SOLVE;
    solve_0 <= phase_next == ENGINE_SOLVE && coefficient_next && cycle_next[1:0] == 2'd0;
    solve_1 <= phase_next == ENGINE_SOLVE && coefficient_next && cycle_next[1:0] == 2'd1;
    solve_2 <= phase_next == ENGINE_SOLVE && coefficient_next && cycle_next[1:0] == 2'd2;
    close <= phase_next == ENGINE_SOLVE && count_next == 5'(BCH_T + 1);
    scaling <= phase_next == ENGINE_SCALE;
    scale_0 <= phase_next == ENGINE_SCALE && !cycle_next[0];
    scale_1 <= phase_next == ENGINE_SCALE && cycle_next[0];
    first_round <= round_next == 5'd0;
    update <= phase_next == ENGINE_SOLVE && coefficient_next && cycle_next[1:0] == 2'd1 && round_next != 5'd0;
    // syndromes outside S_1 to S_32 are zero: index 2r + 1 - i below 1, or 33 in the last round
    gate <= 6'(count_next) > {round_next, 1'b0} || (round_next == 5'(BCH_T) && count_next == 5'd0);
  end

  assign insert = (convert_first && count != 5'd0) || rotate_first;
  assign turn = insert || rotate || solve_2 || (solving && !coefficient);

  // the Horner bits of a syndrome come from a copy of its class's remainder, taken in the cycle that
  // starts it and shifted out from the top; the class is selected one-hot from a register, which takes
  // fewer LUTs than a binary multiplexer
  logic [BCH_T-1:0][GF_M-1:0] remainder_words;
  logic [BCH_T-1:0]           class_select;
  gf_t                        horner_word, horner_pick;

  assign remainder_words = bank;
  assign horner_bit = horner_word[GF_M-1];

  always_ff @(posedge clk) for (int j = 0; j < BCH_T; j++) class_select[j] <= class_of(count_next) == 4'(j);

  always_comb begin
    horner_pick = '0;
    for (int j = 0; j < BCH_T; j++) if (class_select[j]) horner_pick |= remainder_words[j];
  end

  always_ff @(posedge clk) begin
    if (convert_first) horner_word <= horner_pick;
    else if (convert_step) horner_word <= {horner_word[GF_M-2:0], 1'b0};
  end

  // binary BM keeps k even, so half of it is kept
  assign swap = (delta != '0) && !balance[5];
  assign constant = scaling ? CHIEN_STEP : ALPHA_INVERSE;

  // one multiplier: the factor times the constant, the Horner sum, a locator coefficient or a
  // B coefficient; the ring head times the new coefficient
  always_comb begin
    left = factor;
    if (solve_1) left = delta;
    else if (solve_2) left = gate ? '0 : ring[0];

    right = constant;
    if (convert_step || solve_2) right = accumulator;
    else if (solve_0 || scale_0) right = locator[0];
    else if (solve_1) right = previous_1;
  end

  assign product = gf_mul(left, right);
  assign result = product ^ (solve_1 ? accumulator : '0) ^ {{(GF_M - 1){1'b0}}, convert_step && horner_bit};

  // registers, each with one enable
  always_ff @(posedge clk) begin
    if (convert_first) accumulator <= '0;
    else if (convert_step || solve_0 || solve_1) accumulator <= result;

    if (turn) ring <= {insert ? accumulator : ring[0], ring[31:1]};

    if (c.engine_start) factor <= ALPHA_33;
    else if (close && !first_round && swap) factor <= delta;
    else if (convert_first || rotate_first || scale_1) factor <= product;

    if (init) locator <= ((BCH_T + 1) * GF_M)'(1);
    else if (update || scale_0) locator <= {result, locator[BCH_T:1]};

    if (init) previous <= ((BCH_T + 1) * GF_M)'(1);
    else if (update) previous <= {swap ? locator_1 : previous_2, previous[BCH_T:1]};

    if (init || close) begin
      previous_1 <= '0;
      previous_2 <= '0;
      locator_1 <= '0;
    end else if (update) begin
      previous_1 <= previous[0];
      previous_2 <= previous_1;
      locator_1 <= locator[0];
    end

    if (init || close) delta_sum <= '0;
    else if (solve_2) delta_sum <= delta_sum ^ product;

    if (init) delta <= '0;
    else if (close) delta <= delta_sum;

    if (init) balance <= '0;
    else if (close && !first_round) balance <= swap ? -balance : balance + 6'sd1;
  end

  always_ff @(posedge clk) engine_done <= !c.engine_start && engine_phase == ENGINE_DONE;

  // chien search, three positions a cycle, position 3c + q tested in way q; coefficient k is taken to
  // the next two positions and the next cycle by three multiplications by alpha^k, which synthesize
  // smaller than one multiplication by alpha^2k and one by alpha^3k
  logic [BCH_T:0][GF_M-1:0] search, position_1, position_2, handoff;
  logic [CHIEN_WAYS-1:0]    root;
  gf_t                      way_0, way_1, way_2;

  for (genvar k = 0; k <= BCH_T; k++) begin : step
    localparam gf_t STEP = gf_alpha(k);
    assign position_1[k] = gf_mul(search[k], STEP);
    assign position_2[k] = gf_mul(position_1[k], STEP);
    always_ff @(posedge clk) begin
      if (c.chien_load) search[k] <= '0;
      else search[k] <= gf_mul(position_2[k], STEP) ^ handoff[k];
    end
  end

  always_comb begin
    way_0 = '0;
    way_1 = '0;
    way_2 = '0;
    for (int k = 0; k <= BCH_T; k++) begin
      way_0 ^= search[k];
      way_1 ^= position_1[k];
      way_2 ^= position_2[k];
    end
  end

  always_ff @(posedge clk) root <= {way_2 == '0, way_1 == '0, way_0 == '0};

  // the locator enters the search as an xor from a register that holds it for one cycle only, with the
  // search cleared the cycle before, which costs less than a load multiplexer in front of every search bit
  logic handoff_live;

  always_ff @(posedge clk) begin
    handoff_live <= c.chien_load;
    if (handoff_live) handoff <= '0;
    else if (c.chien_load) handoff <= locator;
  end

  // correction: the roots of a cycle fall on three bits of the current byte and at most two of the next;
  // phase m of the pass puts them at bit 3m mod 8, and a byte is complete in phases 2, 5 and 7
  logic [63:0] pass_next, pass_word;
  logic [7:0]  raw_byte, errors, flips, carry, window_low, corrected_byte;
  logic [9:0]  window;
  logic [2:0]  base;
  logic        byte_done;

  always_ff @(posedge clk) begin
    if (pass_pipe[2]) pass_next <= read_data;
    if (c.pass_advance) pass_word <= pass_next;
  end

  assign raw_byte = pass_word[c.gear_byte*8 +: 8];
  always_comb begin
    case (c.gear_phase)
      3'd0: base = 3'd0;
      3'd1: base = 3'd3;
      3'd2: base = 3'd6;
      3'd3: base = 3'd1;
      3'd4: base = 3'd4;
      3'd5: base = 3'd7;
      3'd6: base = 3'd2;
      default: base = 3'd5;
    endcase
  end
  assign byte_done = c.gear_enable && (c.gear_phase == 3'd2 || c.gear_phase == 3'd5 || c.gear_phase == 3'd7);

  always_comb begin
    window = '0;
    for (int q = 0; q < CHIEN_WAYS; q++) window[4'(base) + 4'(q)] = root[q];
  end

  // window bit 0 is the first bit on flash, the most significant of the byte
  assign window_low = window[7:0];
  assign errors = carry | window_low;

  always_comb for (int b = 0; b < 8; b++) flips[7 - b] = errors[b];

  always_ff @(posedge clk) begin
    if (c.pass_clear) begin
      carry <= '0;
      root_count <= '0;
    end else if (c.gear_enable) begin
      carry <= byte_done ? {6'd0, window[9:8]} : errors;
      root_count <= (root_count > 5'd28) ? 5'd31 : root_count + 5'(root[0]) + 5'(root[1]) + 5'(root[2]);
    end
    if (byte_done) corrected_byte <= raw_byte ^ flips;
  end

  // the packer is single: the check pass steps over the encoded word from which the buffer is written, so
  // an upset in a packed byte shows as a wrong corrected sector and is decoded again
  logic [7:0][7:0] pack_bytes;
  logic [2:0]      pack_position;
  logic            pack_step;

  always_ff @(posedge clk) begin
    pack_step <= byte_done;
    pack_position <= c.gear_byte;
    if (pack_step) pack_bytes[pack_position] <= corrected_byte;
    if (c.pack_word) out_word <= secded_pkg::secded_encode(pack_bytes);
  end

  // check pass, a nibble of the encoded word a cycle, most significant first; the last word holds four bytes
  logic [3:0]               check_count, check_data;
  logic                     check_run, check_short;
  logic [SYNDROME_BITS-1:0] check_remainders;
  logic [4*BCH_T-1:0]       check_top;

  always_ff @(posedge clk) begin
    if (c.pass_clear) check_run <= 1'b0;
    else if (c.pack_word) begin
      check_run <= 1'b1;
      check_short <= c.pack_short;
      check_count <= '0;
    end else if (check_run) begin
      check_count <= check_count + 4'd1;
      if (check_count == {!check_short, 3'd7}) check_run <= 1'b0;
    end
  end

  assign check_data = out_word[{1'b0, check_count[3:1], !check_count[0], 2'b00} +: 4];

  bch_syndrome #(.BITS(4)) check_bank (
    .clk,
    .clear     (c.pass_clear),
    .enable    (check_run || c.check_flush),
    .data      (c.check_flush ? 4'h0 : check_data),
    .remainders(check_remainders)
  );

  // a remainder is zero when no one bit reaches its top in fourteen further steps with zero data, so
  // the top four bits of each are watched over four such steps instead of testing all 224 bits; the
  // result flop is single and is read once, like any zero test of the check
  for (genvar j = 0; j < BCH_T; j++) begin : tops
    assign check_top[4*j +: 4] = check_remainders[j*GF_M + GF_M - 4 +: 4];
  end

  always_ff @(posedge clk) begin
    if (c.pass_clear) check_nonzero <= 1'b0;
    else if (c.check_flush && check_top != '0) check_nonzero <= 1'b1;
  end

endmodule

(* keep_hierarchy *)
module bch_decoder_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic [bch_pkg::DECODER_STATE_BITS-1:0] state_peer_a,
  input  logic [bch_pkg::DECODER_STATE_BITS-1:0] state_peer_b,
  output logic [bch_pkg::DECODER_STATE_BITS-1:0] state_own,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic        space,
  input  logic        check_nonzero,
  input  logic        engine_done,
  output logic        in_ready,
  output logic        sector_start,
  output logic        raw_we,
  output logic [8:0]  raw_waddr,
  output logic        raw_re,
  output logic [8:0]  raw_raddr,
  output logic [bch_pkg::DECODER_CONTROL_BITS-1:0] control,
  output logic        out_write,
  output logic [7:0]  out_index,
  output logic        done,
  output logic        bad
);

  import bch_pkg::*;

  localparam int RAW_WORDS = 134;
  localparam int LAST_BYTE = 1067;
  localparam int EPILOGUE_PACK = LAST_BYTE + 11;
  localparam int EPILOGUE_FLUSH = LAST_BYTE + 21;
  localparam int EPILOGUE_VERDICT = LAST_BYTE + 25;

  decoder_state_t voted, next;

  assign voted = decoder_state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));

  function automatic logic byte_done_in(input decoder_state_t s);
    return s.pass == PASS_RUN && (s.phase == 3'd2 || s.phase == 3'd5 || s.phase == 3'd7);
  endfunction

  // the pass moves to the next raw word after the last byte of a word, and in two prologue cycles
  function automatic logic advance_in(input decoder_state_t s);
    return (s.pass == PASS_PROLOGUE && (s.phase == 3'd0 || s.phase == 3'd5))
           || (byte_done_in(s) && s.byte_index[2:0] == 3'd7);
  endfunction

  logic accept, available, pass_read, syn_read, verdict_final, verdict_bad, word_end;
  logic [7:0] pass_word_index;

  // Icarus takes no variable index into a member, so the slot flags are worked on as plain vectors
  logic [1:0] full_now, length_ok_now, full, length_ok;

  assign full_now = voted.full;
  assign length_ok_now = voted.length_ok;

  // the caller writes a raw word at the end of the cycle after it is taken; a read is decided on the
  // counts of the cycle after the take and issued a cycle later, so it never meets the write
  assign in_ready = !rst && (voted.in_words != 8'd0 || (space && !full_now[voted.in_slot])) && !out_write;
  assign accept = in_valid && in_ready;
  assign sector_start = accept && voted.in_words == 8'd0;
  assign raw_we = accept && voted.in_words != 8'(RAW_WORDS);
  assign raw_waddr = {voted.in_slot, voted.in_words};

  // the syndrome side is at most one sector ahead of the pass, so the slot of the sector in the pass
  // is never read again until the verdict, unless a second attempt sends the syndrome side back to it;
  // the word count of the slot being filled never runs behind the syndrome side's
  assign available = (voted.syn_slot != voted.pass_slot || voted.pass == PASS_IDLE)
                     && (full_now[voted.syn_slot]
                         || (voted.syn_slot == voted.in_slot && voted.syn_word != voted.in_words));

  always_comb begin
    next = voted;
    full = full_now;
    length_ok = length_ok_now;
    verdict_final = 1'b0;
    verdict_bad = 1'b0;

    // input side; words past the 134th are not written
    if (accept) begin
      if (voted.in_words != 8'(RAW_WORDS)) next.in_words = voted.in_words + 8'd1;
      if (in_last) begin
        full[voted.in_slot] = 1'b1;
        length_ok[voted.in_slot] = voted.in_words == 8'(RAW_WORDS - 1);
        next.in_slot = !voted.in_slot;
        next.in_words = '0;
      end
    end

    // syndrome side: reads at least eight cycles apart, each word stepped by the datapath from the
    // fourth cycle after its read; the remainders are complete seven cycles after the last read
    if (voted.syn_wait != 3'd0) next.syn_wait = voted.syn_wait - 3'd1;
    case (voted.syn_phase)
      SYN_IDLE: if (available && voted.engine != ENGINE_START && voted.engine != ENGINE_BUSY) begin
        next.syn_phase = SYN_RUN;
      end

      SYN_RUN: ;

      default: if (voted.syn_wait == 3'd0 && voted.engine == ENGINE_FREE) begin
        next.syn_phase = SYN_IDLE;
        next.syn_slot = !voted.syn_slot;
        next.syn_word = '0;
        next.engine = ENGINE_START;
      end
    endcase

    // engine hand-off
    case (voted.engine)
      ENGINE_START: next.engine = ENGINE_BUSY;
      ENGINE_BUSY: if (engine_done) next.engine = ENGINE_READY;
      default: ;
    endcase

    // correction pass
    case (voted.pass)
      PASS_IDLE: if (voted.engine == ENGINE_READY) begin
        next.pass = PASS_PROLOGUE;
        next.phase = '0;
        next.byte_index = 11'h7f0;
      end

      // word 0 is read in cycle 1 and taken in cycle 4, moved to the working register in cycle 5 while
      // word 1 is read, the locator enters the search in cycles 4 and 5, and the search starts in cycle 6
      PASS_PROLOGUE: begin
        next.phase = voted.phase + 3'd1;
        if (voted.phase == 3'd4) next.byte_index = 11'h7f8;
        if (voted.phase == 3'd5) next.engine = ENGINE_FREE;
        if (voted.phase == 3'd6) begin
          next.pass = PASS_RUN;
          next.phase = '0;
          next.byte_index = '0;
        end
      end

      PASS_RUN: begin
        next.phase = voted.phase + 3'd1;
        if (byte_done_in(voted)) begin
          next.byte_index = voted.byte_index + 11'd1;
          if (voted.byte_index == 11'(LAST_BYTE)) begin
            next.pass = PASS_EPILOGUE;
            next.phase = '0;
          end
        end
      end

      // the byte index counts on through the epilogue; the last word, of four bytes, is packed once the
      // check of the word before has ended, the remainders are flushed, and the result is read
      default: begin
        next.byte_index = voted.byte_index + 11'd1;
        if (voted.byte_index == 11'(EPILOGUE_VERDICT)) begin
          next.pass = PASS_IDLE;
          if ((!check_nonzero && length_ok_now[voted.pass_slot]) || voted.attempt) begin
            verdict_final = 1'b1;
            verdict_bad = !(!check_nonzero && length_ok_now[voted.pass_slot]);
            full[voted.pass_slot] = 1'b0;
            next.pass_slot = !voted.pass_slot;
            next.attempt = 1'b0;
          end else begin
            // decode again from the raw slot; whatever is under way for the next sector is dropped
            next.attempt = 1'b1;
            next.syn_phase = SYN_IDLE;
            next.syn_slot = voted.pass_slot;
            next.syn_word = '0;
            next.engine = ENGINE_FREE;
          end
        end
      end
    endcase

    next.full = full;
    next.length_ok = length_ok;

    // read port: the pass has the fixed slots, a syndrome read takes any other
    pass_read = advance_in(voted) && voted.byte_index[10:3] != 8'(RAW_WORDS - 2);
    syn_read = voted.syn_phase == SYN_RUN && next.syn_phase == SYN_RUN && voted.syn_wait == 3'd0
               && available && !pass_read;
    if (syn_read) begin
      next.syn_wait = 3'd7;
      next.syn_word = voted.syn_word + 8'd1;
      if (voted.syn_word == 8'(RAW_WORDS - 1)) next.syn_phase = SYN_DRAIN;
    end
  end

  assign pass_word_index = voted.byte_index[10:3] + 8'd2;

  // datapath controls are registered from the next state
  decoder_control_t control_next;

  always_comb begin
    control_next.syn_read = syn_read;
    control_next.syn_last = voted.syn_word == 8'(RAW_WORDS - 1);
    control_next.syn_clear = next.syn_phase == SYN_RUN && voted.syn_phase == SYN_IDLE;
    control_next.engine_start = next.engine == ENGINE_START;
    control_next.pass_read = pass_read;
    control_next.pass_advance = advance_in(next);
    control_next.chien_load = next.pass == PASS_PROLOGUE && next.phase == 3'd4;
    control_next.pass_clear = next.pass == PASS_PROLOGUE && next.phase == 3'd0;
    control_next.check_flush = next.pass == PASS_EPILOGUE && next.byte_index[10:2] == 9'(EPILOGUE_FLUSH / 4);
    control_next.pack_word = word_end || (next.pass == PASS_EPILOGUE && next.byte_index == 11'(EPILOGUE_PACK));
    control_next.pack_short = next.pass == PASS_EPILOGUE;
    control_next.gear_enable = next.pass == PASS_RUN;
    control_next.gear_phase = next.phase;
    control_next.gear_byte = next.byte_index[2:0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      control <= '0;
      raw_re <= 1'b0;
      raw_raddr <= '0;
      done <= 1'b0;
      bad <= 1'b0;
    end else begin
      control <= control_next;
      raw_re <= pass_read || syn_read;
      raw_raddr <= pass_read ? {voted.pass_slot, pass_word_index} : {voted.syn_slot, voted.syn_word};
      done <= verdict_final;
      bad <= verdict_bad;
    end
  end

  // a word is packed two cycles after its last byte and written a cycle later; bytes 1,040 to 1,067 are
  // parity and only checked
  logic message, word_done, word_write, write_due;

  assign message = !(voted.byte_index[10] && (voted.byte_index[5] || voted.byte_index[4]));
  assign word_done = byte_done_in(voted) && voted.byte_index[2:0] == 3'd7;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_end <= 1'b0;
      word_write <= 1'b0;
      write_due <= 1'b0;
      out_write <= 1'b0;
      out_index <= '0;
    end else begin
      word_end <= word_done;
      word_write <= word_done && message;
      write_due <= word_write;
      out_write <= write_due;
      if (word_done) out_index <= voted.byte_index[10:3];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state_own <= '0;
    else state_own <= next;
  end

endmodule
