`include "ssr_defs.svh"

module spw_disconnect #(
  parameter int TIMEOUT_CYCLES = 18
) (
  input  logic            clk_osc,
  input  logic [2:0]      rst_osc,
  input  logic [2:0][2:0] rise_count,
  input  logic [2:0][2:0] fall_count,
  input  logic [2:0]      hold,
  output logic [2:0]      event_toggle
);

  logic [2:0][5:0] counts, counts_sync;
  logic [2:0]      hold_sync;
  logic [2:0][7:0] state;

  for (genvar k = 0; k < 3; k++) begin : pack
    assign counts[k] = {rise_count[k], fall_count[k]};
  end

  // the counters change one bit an edge, so each sample is the count before or after the edge in flight
  spw_sync #(.W(6)) count_sync (.clk(clk_osc), .rst(rst_osc), .d(counts), .q(counts_sync));
  spw_sync #(.W(1), .RESET_VALUE(1'b1)) hold_sync_chain (.clk(clk_osc), .rst(rst_osc), .d(hold), .q(hold_sync));

  for (genvar k = 0; k < 3; k++) begin : tmr
    spw_disconnect_lane #(.TIMEOUT_CYCLES(TIMEOUT_CYCLES)) lane (
      .clk_osc,
      .rst         (rst_osc[k]),
      .state_peer_a(state[(k + 1) % 3]),
      .state_peer_b(state[(k + 2) % 3]),
      .state_own   (state[k]),
      .counts      (counts_sync[k]),
      .hold        (hold_sync[k]),
      .event_toggle(event_toggle[k])
    );
  end

endmodule

(* keep_hierarchy *)
module spw_disconnect_lane
  import spw_pkg::*;
#(
  parameter int TIMEOUT_CYCLES = 18
) (
  input  logic       clk_osc,
  input  logic       rst,
  input  logic [7:0] state_peer_a,
  input  logic [7:0] state_peer_b,
  output logic [7:0] state_own,
  input  logic [5:0] counts,
  input  logic       hold,
  output logic       event_toggle
);

  typedef struct packed {
    logic       armed;
    logic       fired;
    logic       toggle;
    logic [4:0] timer;
  } state_t;

  // the timer is a shift register that runs from its start state to the state 1 in TIMEOUT_CYCLES - 1 steps,
  // and keeps running after it, which the fired flag makes harmless
  localparam logic [4:0] TIMER_START = 5'(shift_start(5, TIMEOUT_CYCLES - 1));

  state_t voted, next;
  logic   activity;

  assign voted = state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));

  // the previous sample is reloaded every cycle, so it is kept per lane without a vote
  logic [5:0] last;

  always_ff @(posedge clk_osc or posedge rst) begin
    if (rst) last <= '0;
    else last <= counts;
  end

  assign activity = counts != last;

  // the core votes the three toggles itself, so each copy leaves straight from its flop
  state_t own;
  logic   unused_own;

  assign own = state_t'(state_own);
  assign event_toggle = own.toggle;
  assign unused_own = ^{own.armed, own.fired, own.timer};

  always_comb begin
    next = voted;

    next.timer = {voted.timer[3:0], voted.timer[4] ^ voted.timer[shift_tap(5) - 1]};
    if (hold) begin
      next.armed = 1'b0;
      next.fired = 1'b0;
      next.timer = TIMER_START;
    end else if (activity) begin
      next.armed = 1'b1;
      next.timer = TIMER_START;
    end else if (voted.armed && !voted.fired && voted.timer == 5'd1) begin
      next.fired = 1'b1;
      next.toggle = !voted.toggle;
    end
  end

  always_ff @(posedge clk_osc or posedge rst) begin
    if (rst) state_own <= {3'b000, TIMER_START};
    else state_own <= next;
  end

endmodule
