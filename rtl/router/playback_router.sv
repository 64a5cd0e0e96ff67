`include "ssr_defs.svh"

module playback_router (
  input  logic                 clk,
  input  logic [2:0]           rst,

  // channel read streams
  input  logic [5:0][2:0]      rd_valid,
  output logic [5:0][2:0]      rd_ready,
  input  logic [5:0][71:0]     rd_word,
  input  logic [5:0][2:0]      rd_last,
  input  logic [5:0][2:0][1:0] rd_tag,

  // decoder inputs
  output logic [1:0][2:0]      dec_valid,
  input  logic [1:0][2:0]      dec_ready,
  output logic [1:0][71:0]     dec_word,
  output logic [1:0][2:0]      dec_last,

  // manager page-map input
  output logic [2:0]           map_valid,
  input  logic [2:0]           map_ready,
  output logic [71:0]          map_word,
  output logic [2:0]           map_last,
  output logic [2:0][2:0]      map_channel
);

  localparam int STATE_BITS = 1 + 3 * 4 + 3 * 2 + 2;

  logic [2:0][STATE_BITS-1:0] state;
  logic [2:0][5:0]            pick;
  logic [2:0][2:0]            load;
  logic [2:0][2:0]            out_valid, out_last;

  for (genvar k = 0; k < 3; k++) begin : tmr
    playback_router_lane lane (
      .clk,
      .rst         (rst[k]),
      .state_peer_a(state[(k + 1) % 3]),
      .state_peer_b(state[(k + 2) % 3]),
      .state_own   (state[k]),
      .rd_valid    ({rd_valid[5][k], rd_valid[4][k], rd_valid[3][k], rd_valid[2][k], rd_valid[1][k], rd_valid[0][k]}),
      .rd_last     ({rd_last[5][k], rd_last[4][k], rd_last[3][k], rd_last[2][k], rd_last[1][k], rd_last[0][k]}),
      .rd_tag      ({rd_tag[5][k], rd_tag[4][k], rd_tag[3][k], rd_tag[2][k], rd_tag[1][k], rd_tag[0][k]}),
      .dest_ready  ({map_ready[k], dec_ready[1][k], dec_ready[0][k]}),
      .rd_ready    ({rd_ready[5][k], rd_ready[4][k], rd_ready[3][k], rd_ready[2][k], rd_ready[1][k], rd_ready[0][k]}),
      .dest_valid  (out_valid[k]),
      .dest_last   (out_last[k]),
      .map_channel (map_channel[k]),
      .pick        (pick[k]),
      .load        (load[k])
    );
    assign {map_valid[k], dec_valid[1][k], dec_valid[0][k]} = out_valid[k];
    assign {map_last[k], dec_last[1][k], dec_last[0][k]} = out_last[k];
  end

  // one word multiplexer for all destinations, each with its own output register; a word is protected by its
  // check bits, so neither the multiplexer nor the registers are triplicated, and their selects are voted here
  logic [5:0]  pick_voted;
  logic [2:0]  load_voted;
  logic [71:0] word;

  playback_router_vote vote (.pick, .load, .pick_voted, .load_voted);

  logic [2:0][71:0] pair;

  for (genvar i = 0; i < 3; i++) begin : select
    playback_router_pair pair_select (
      .a     (rd_word[2 * i]),
      .b     (rd_word[2 * i + 1]),
      .pick_a(pick_voted[2 * i]),
      .pick_b(pick_voted[2 * i + 1]),
      .y     (pair[i])
    );
  end

  assign word = pair[0] | pair[1] | pair[2];

  always_ff @(posedge clk) begin
    if (load_voted[0]) dec_word[0] <= word;
    if (load_voted[1]) dec_word[1] <= word;
    if (load_voted[2]) map_word <= word;
  end

endmodule

(* keep_hierarchy *)
module playback_router_lane (
  input  logic            clk,
  input  logic            rst,
  input  logic [20:0]     state_peer_a,
  input  logic [20:0]     state_peer_b,
  output logic [20:0]     state_own,
  input  logic [5:0]      rd_valid,
  input  logic [5:0]      rd_last,
  input  logic [5:0][1:0] rd_tag,
  input  logic [2:0]      dest_ready,
  output logic [5:0]      rd_ready,
  output logic [2:0]      dest_valid,
  output logic [2:0]      dest_last,
  output logic [2:0]      map_channel,
  output logic [5:0]      pick,
  output logic [2:0]      load
);

  typedef struct packed {
    logic            live;
    logic [2:0]      busy;
    logic [2:0][2:0] source;
    logic [2:0]      valid;
    logic [2:0]      last;
    logic [1:0]      turn;
  } state_t;

  state_t voted, next;

  assign voted = state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));

  logic [2:0]      busy;
  logic [2:0][2:0] source;
  logic [2:0]      valid, last;

  assign busy = voted.busy;
  assign source = voted.source;
  assign valid = voted.valid;
  assign last = voted.last;

  // the destination served in a cycle is chosen in the cycle before, and the multiplexer picks its channel; the
  // chosen destination takes the word if its burst runs and its output register is free or being emptied, and
  // keeps the turn while no other destination has a word waiting
  logic [1:0] turn;
  logic [2:0] open, waiting;

  assign turn = voted.turn;

  always_comb begin
    pick = '0;
    if (turn != 2'd3) pick[source[turn]] = 1'b1;
  end

  always_comb
    for (int d = 0; d < 3; d++) begin
      waiting[d] = busy[d] && !(valid[d] && last[d]) && rd_valid[source[d]];
      open[d] = waiting[d] && (!valid[d] || dest_ready[d]);
    end

  always_comb begin
    load = '0;
    if (turn != 2'd3) load[turn] = open[turn];
    // words with the unused tag are taken and dropped as they come, since nothing sees their order, but not while
    // the lane is in reset
    for (int c = 0; c < 6; c++) rd_ready[c] = (pick[c] && load != 3'b000) || (voted.live && rd_tag[c] == 2'd3);
  end

  logic [1:0] turn_new;

  always_comb begin
    case (turn)
      2'd0: turn_new = waiting[1] ? 2'd1 : waiting[2] ? 2'd2 : waiting[0] ? 2'd0 : 2'd3;
      2'd1: turn_new = waiting[2] ? 2'd2 : waiting[0] ? 2'd0 : waiting[1] ? 2'd1 : 2'd3;
      default: turn_new = waiting[0] ? 2'd0 : waiting[1] ? 2'd1 : waiting[2] ? 2'd2 : 2'd3;
    endcase
  end

  // a free destination looks at one channel a cycle, in turn, and takes the burst it finds there with its tag;
  // after a burst it goes on with the next channel, so waiting channels are served round robin
  function automatic logic [2:0] following(input logic [2:0] channel);
    return (channel == 3'd5) ? 3'd0 : channel + 3'd1;
  endfunction

  logic [2:0]      busy_new;
  logic [2:0][2:0] source_new;
  logic [2:0]      valid_new, last_new;

  always_comb begin
    busy_new = busy;
    source_new = source;
    valid_new = valid;
    last_new = last;

    for (int d = 0; d < 3; d++)
      if (!busy[d]) begin
        if (rd_valid[source[d]] && rd_tag[source[d]] == 2'(d)) busy_new[d] = 1'b1;
        else source_new[d] = following(source[d]);
      end

    // output registers; a burst ends when its last word leaves the register
    for (int d = 0; d < 3; d++) begin
      valid_new[d] = (valid[d] && !dest_ready[d]) || load[d];
      if (load[d]) last_new[d] = (pick & rd_last) != 6'd0;
      if (valid[d] && dest_ready[d] && last[d]) begin
        busy_new[d] = 1'b0;
        source_new[d] = following(source[d]);
      end
    end
  end

  always_comb begin
    next.busy = busy_new;
    next.source = source_new;
    next.valid = valid_new;
    next.last = last_new;
    next.live = 1'b1;
    next.turn = turn_new;
  end

  assign dest_valid = valid;
  assign dest_last = last;
  assign map_channel = source[2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state_own <= '0;
    else state_own <= next;
  end

endmodule

// the selects are voted in a module of their own so that synthesis keeps the vote out of each data bit's logic
(* keep_hierarchy *)
module playback_router_vote (
  input  logic [2:0][5:0] pick,
  input  logic [2:0][2:0] load,
  output logic [5:0]      pick_voted,
  output logic [2:0]      load_voted
);

  assign pick_voted = `SSR_MAJ(pick[0], pick[1], pick[2]);
  assign load_voted = `SSR_MAJ(load[0], load[1], load[2]);

endmodule

// two channels of the word multiplexer; kept whole so that each bit takes exactly one LUT4
(* keep_hierarchy *)
module playback_router_pair (
  input  logic [71:0] a,
  input  logic [71:0] b,
  input  logic        pick_a,
  input  logic        pick_b,
  output logic [71:0] y
);

  assign y = ({72{pick_a}} & a) | ({72{pick_b}} & b);

endmodule
