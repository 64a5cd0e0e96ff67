`include "ssr_defs.svh"

module bch_encoder (
  input  logic       clk,
  input  logic [2:0] rst,
  input  logic [2:0] start,
  input  logic [2:0] in_valid,
  input  logic [7:0] in_byte,
  input  logic [2:0] in_last,
  output logic [2:0] parity_valid,
  input  logic [2:0] parity_ready,
  output logic [7:0] parity_byte,
  output logic [2:0] parity_last,
  output logic [2:0] done,
  output logic [2:0] guard_error
);

  import bch_pkg::*;

  localparam logic [BCH_PARITY_BITS+7:0] CHANGE_MASK = parity_change_mask();

  logic [2:0][15:0] state;
  logic [2:0]       clear, absorb, emit;
  logic [BCH_PARITY_BITS-1:0] parity, base;
  logic             guard, guard_base, predicted_change;

  for (genvar k = 0; k < 3; k++) begin : tmr
    bch_encoder_lane lane (
      .clk,
      .rst          (rst[k]),
      .state_peer_a (state[(k + 1) % 3]),
      .state_peer_b (state[(k + 2) % 3]),
      .state_own    (state[k]),
      .start        (start[k]),
      .in_valid     (in_valid[k]),
      .in_last      (in_last[k]),
      .parity_ready (parity_ready[k]),
      .parity,
      .guard,
      .clear        (clear[k]),
      .absorb       (absorb[k]),
      .emit         (emit[k]),
      .parity_valid (parity_valid[k]),
      .parity_last  (parity_last[k]),
      .done         (done[k]),
      .guard_error  (guard_error[k])
    );
  end

  // parity store and its guard bit, voted control next to them
  logic clear_voted, absorb_voted, emit_voted;

  assign clear_voted = `SSR_MAJ(clear[0], clear[1], clear[2]);
  assign absorb_voted = `SSR_MAJ(absorb[0], absorb[1], absorb[2]);
  assign emit_voted = `SSR_MAJ(emit[0], emit[1], emit[2]);

  assign base = clear_voted ? '0 : parity;
  assign guard_base = clear_voted ? 1'b0 : guard;

  // a byte step shifts the store by eight and adds the remainder of its top byte with the message byte, which is
  // linear in those eight bits; an emit is the same shift with no remainder
  localparam logic [8*BCH_PARITY_BITS-1:0] REMAINDER = remainder_rows();

  function automatic logic [8*BCH_PARITY_BITS-1:0] remainder_rows();
    logic [8*BCH_PARITY_BITS-1:0] rows;
    for (int j = 0; j < 8; j++) rows[j * BCH_PARITY_BITS +: BCH_PARITY_BITS] = encode_byte('0, 8'(1 << j));
    return rows;
  endfunction

  logic [7:0]                 feedback;
  logic [BCH_PARITY_BITS-1:0] remainder;

  assign feedback = absorb_voted ? base[BCH_PARITY_BITS-1 -: 8] ^ in_byte : 8'h00;

  always_comb begin
    remainder = '0;
    for (int j = 0; j < 8; j++)
      if (feedback[j]) remainder = remainder ^ REMAINDER[j * BCH_PARITY_BITS +: BCH_PARITY_BITS];
  end

  // the guard bit is advanced from a mask of the store, not from the new store, so it predicts the
  // store's parity independently and any odd number of flips in store or guard shows at the end
  assign predicted_change = ^({base, in_byte} & CHANGE_MASK);

  always_ff @(posedge clk) begin
    if (absorb_voted || emit_voted || clear_voted) parity <= {base[BCH_PARITY_BITS-9:0], 8'h00} ^ remainder;
    if (absorb_voted) guard <= guard_base ^ predicted_change;
    else if (emit_voted) guard <= guard ^ (^parity[BCH_PARITY_BITS-1 -: 8]);
    else if (clear_voted) guard <= 1'b0;
  end

  assign parity_byte = parity[BCH_PARITY_BITS-1 -: 8];

endmodule

(* keep_hierarchy *)
module bch_encoder_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] state_peer_a,
  input  logic [15:0] state_peer_b,
  output logic [15:0] state_own,
  input  logic        start,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic        parity_ready,
  input  logic [bch_pkg::BCH_PARITY_BITS-1:0] parity,
  input  logic        guard,
  output logic        clear,
  output logic        absorb,
  output logic        emit,
  output logic        parity_valid,
  output logic        parity_last,
  output logic        done,
  output logic        guard_error
);

  localparam int MESSAGE_BYTES = 1040;
  localparam int PARITY_BYTES = 28;

  // bytes are counted in an 11-bit LFSR (x^11 + x^9 + 1), which needs no carry chain; a count of n is the state n
  // steps after COUNT_ZERO
  localparam logic [10:0] COUNT_ZERO = 11'd1;

  function automatic logic [10:0] count_step(input logic [10:0] count);
    return {count[9:0], count[10] ^ count[8]};
  endfunction

  function automatic logic [10:0] count_of(input int n);
    logic [10:0] count;
    count = COUNT_ZERO;
    for (int i = 0; i < n; i++) count = count_step(count);
    return count;
  endfunction

  localparam logic [10:0] COUNT_MESSAGE_LAST = count_of(MESSAGE_BYTES - 1);
  localparam logic [10:0] COUNT_PARITY_LAST = count_of(PARITY_BYTES - 1);

  typedef enum logic [2:0] {IDLE, MESSAGE, PARITY, CHECK, REPORT} phase_t;

  typedef struct packed {
    phase_t      phase;
    logic [10:0] count;
    logic        length_ok;
    logic        error;
  } state_t;

  state_t voted, next;

  assign voted = state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));

  // the guard tracks the parity of the store, and the store is all shifted out when the check comes, so the guard
  // alone is the mismatch; an upset in a bit already shifted out reaches no byte and raises nothing
  logic taking, mismatch;
  logic unused_parity;

  assign mismatch = guard;
  assign unused_parity = ^parity;

  assign taking = in_valid && (start || voted.phase == MESSAGE);

  always_comb begin
    next = voted;
    clear = start;
    absorb = taking;
    emit = voted.phase == PARITY && parity_ready;

    if (start) begin
      next.phase = MESSAGE;
      next.count = COUNT_ZERO;
      next.error = 1'b0;
    end

    // message bytes, length checked at the last one
    if (taking) begin
      next.count = count_step(start ? COUNT_ZERO : voted.count);
      if (in_last) begin
        next.length_ok = (start ? COUNT_ZERO : voted.count) == COUNT_MESSAGE_LAST;
        next.phase = PARITY;
        next.count = COUNT_ZERO;
      end
    end

    // parity bytes
    if (!start) begin
      case (voted.phase)
        PARITY: if (parity_ready) begin
          next.count = count_step(voted.count);
          if (voted.count == COUNT_PARITY_LAST) next.phase = CHECK;
        end

        CHECK: begin
          next.error = mismatch || !voted.length_ok;
          next.phase = REPORT;
        end

        REPORT: next.phase = IDLE;

        default: ;
      endcase
    end
  end

  assign parity_valid = voted.phase == PARITY;
  assign parity_last = voted.phase == PARITY && voted.count == COUNT_PARITY_LAST;
  assign done = voted.phase == REPORT;
  assign guard_error = voted.phase == REPORT && voted.error;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state_own <= '0;
    else state_own <= next;
  end

endmodule
