`include "ssr_defs.svh"

module spw_rx (
  input  logic                                rx_clk,
  input  logic [2:0]                          hold,
  input  logic                                din,
  output logic [2:0][2:0]                     token_write,
  output logic [2:0][3:0]                     token_address,
  output logic [2:0][3:0]                     token_nibble,
  output logic [2:0][2:0]                     token_kind,
  output logic [2:0][3:0]                     write_pointer,
  output logic [2:0][2:0]                     rise_count,
  output logic [2:0][2:0]                     fall_count
);

  logic [2:0][spw_pkg::RX_STATE_BITS-1:0] state;
  logic [2:0][2:0]  fall_state;
  logic [2:0][1:0]  pair_state;
  logic [2:0]       rst;

  // the receive domain leaves reset as soon as the core releases it: the line is silent then or the first
  // character is lost to a restart anyway, while a release on the peer's first edges would eat its first NULL
  assign rst = hold;

  for (genvar k = 0; k < 3; k++) begin : tmr
    spw_rx_lane lane (
      .rx_clk,
      .rst            (rst[k]),
      .din,
      .state_peer_a   (state[(k + 1) % 3]),
      .state_peer_b   (state[(k + 2) % 3]),
      .state_own      (state[k]),
      .fall_peer_a    (fall_state[(k + 1) % 3]),
      .fall_peer_b    (fall_state[(k + 2) % 3]),
      .fall_own       (fall_state[k]),
      .pair_peer_a    (pair_state[(k + 1) % 3]),
      .pair_peer_b    (pair_state[(k + 2) % 3]),
      .pair_own       (pair_state[k]),
      .token_write    (token_write[k]),
      .token_address  (token_address[k]),
      .token_nibble   (token_nibble[k]),
      .token_kind     (token_kind[k]),
      .write_pointer  (write_pointer[k]),
      .rise_count     (rise_count[k])
    );
  end

  assign fall_count = fall_state;

endmodule

(* keep_hierarchy *)
module spw_rx_lane
  import spw_pkg::*;
(
  input  logic                  rx_clk,
  input  logic                  rst,
  input  logic                  din,
  input  logic [RX_STATE_BITS-1:0]           state_peer_a,
  input  logic [RX_STATE_BITS-1:0]           state_peer_b,
  output logic [RX_STATE_BITS-1:0]           state_own,
  input  logic [2:0]            fall_peer_a,
  input  logic [2:0]            fall_peer_b,
  output logic [2:0]            fall_own,
  input  logic [1:0]            pair_peer_a,
  input  logic [1:0]            pair_peer_b,
  output logic [1:0]            pair_own,
  output logic [2:0]            token_write,
  output logic [3:0]            token_address,
  output logic [3:0]            token_nibble,
  output logic [2:0]            token_kind,
  output logic [3:0]            write_pointer,
  output logic [2:0]            rise_count
);

  rx_state_t voted, next;
  logic [2:0] fall_voted;

  assign voted = rx_state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));
  assign fall_voted = `SSR_MAJ(fall_own, fall_peer_a, fall_peer_b);
  // the detector and the core read each copy straight from its flops
  rx_state_t own;
  logic      unused_own;

  assign own = rx_state_t'(state_own);
  assign rise_count = own.rise;
  assign write_pointer = own.write_pointer;
  assign unused_own = ^own.decode;

  // capture on both edges
  // even bits arrive on rising edges because a transmitter leaves reset with D and S low and every
  // character has an even number of bits, so a pair taken at a rising edge is aligned to characters
  // the pair is voted, so that a bit that the three capture flops resolve differently still reaches every
  // lane and every copy of the token FIFO alike; the pairs before it are reloaded from the vote every cycle and
  // so are kept per lane without one
  logic rise_bit, fall_bit;
  logic [1:0] pair, pair_1, pair_2;
  logic       pair_3;

  assign pair = `SSR_MAJ(pair_own, pair_peer_a, pair_peer_b);

  always_ff @(posedge rx_clk or posedge rst) begin
    if (rst) begin
      rise_bit <= 1'b0;
      pair_own <= '0;
      pair_1 <= '0;
      pair_2 <= '0;
      pair_3 <= 1'b0;
    end else begin
      rise_bit <= din;
      pair_own <= {fall_bit, rise_bit};
      pair_1 <= pair;
      pair_2 <= pair_1;
      pair_3 <= pair_2[1];
    end
  end

  always_ff @(negedge rx_clk or posedge rst) begin
    if (rst) fall_bit <= 1'b0;
    else fall_bit <= din;
  end

  // edge counters for the disconnect detector, 3-bit Johnson counters: six states, one bit changes a step
  function automatic logic [2:0] edge_step(input logic [2:0] count);
    return {count[1:0], !count[2]};
  endfunction

  always_ff @(negedge rx_clk or posedge rst) begin
    if (rst) fall_own <= '0;
    else fall_own <= edge_step(fall_voted);
  end

  // character decoder
  // a character goes into the word at the FIFO's write pointer as it arrives, a nibble of data every second
  // pair and its kind at the end, and the pointer passes over it only once the parity bit of the next
  // character has checked it, so a character damaged on the line never reaches the core
  logic [7:1] window;
  logic       commit, write_low, write_high, write_kind;
  rx_kind_t   kind;

  assign window = {pair, pair_1, pair_2, pair_3};

  always_comb begin
    next = voted;
    next.rise = edge_step(voted.rise);
    commit = 1'b0;
    write_low = 1'b0;
    write_high = 1'b0;
    write_kind = 1'b0;
    kind = RX_NULL;

    if (!voted.decode.aligned) begin
      // NULL is P 1 1 1 0 1 0 0 in line order and the first parity bit is not known yet
      if (window[7:1] == 7'b0010111) begin
        next.decode.aligned = 1'b1;
        next.decode.phase = PHASE_START;
        next.decode.parity = 1'b0;
        next.decode.escape = 1'b0;
        next.decode.pending_valid = 1'b1;
        write_kind = 1'b1;
      end
    end else if (!voted.decode.halted) begin
      case (voted.decode.phase)
        PHASE_START: begin
          next.decode.pending_valid = 1'b0;
          if ((pair[0] ^ pair[1] ^ voted.decode.parity) != 1'b1) begin
            next.decode.halted = 1'b1;
            commit = 1'b1;
            write_kind = 1'b1;
            kind = RX_PARITY_ERROR;
          end else begin
            commit = voted.decode.pending_valid;
            if (pair[1]) next.decode.phase = PHASE_CONTROL;
            else next.decode.phase = PHASE_DATA_0;
          end
        end

        PHASE_CONTROL: begin
          next.decode.phase = PHASE_START;
          next.decode.parity = pair[0] ^ pair[1];
          next.decode.pending_valid = 1'b1;
          write_kind = 1'b1;
          if (voted.decode.escape) begin
            next.decode.escape = 1'b0;
            if (pair != 2'b00) begin
              next.decode.pending_valid = 1'b0;
              next.decode.halted = 1'b1;
              commit = 1'b1;
              kind = RX_ESCAPE_ERROR;
            end
          end else begin
            case (pair)
              2'b00: kind = RX_FCT;
              2'b10: kind = RX_EOP;
              2'b01: kind = RX_EEP;
              default: begin
                next.decode.pending_valid = 1'b0;
                next.decode.escape = 1'b1;
                write_kind = 1'b0;
              end
            endcase
          end
        end

        PHASE_DATA_3: begin
          next.decode.phase = PHASE_START;
          next.decode.parity = voted.decode.parity ^ pair[0] ^ pair[1];
          next.decode.escape = 1'b0;
          next.decode.pending_valid = 1'b1;
          write_high = 1'b1;
          write_kind = 1'b1;
          if (voted.decode.escape) kind = RX_TIME_CODE;
          else kind = RX_DATA;
        end

        default: begin
          next.decode.parity = (voted.decode.phase == PHASE_DATA_0 ? 1'b0 : voted.decode.parity) ^ pair[0] ^ pair[1];
          next.decode.phase = phase_t'(voted.decode.phase + 3'd1);
          write_low = voted.decode.phase == PHASE_DATA_1;
        end
      endcase
    end

    if (commit) next.write_pointer = johnson_step(voted.write_pointer);
  end

  // each lane writes its own copy of the token FIFO; the core reads every cycle and a token arrives at most
  // every second cycle, so the FIFO never fills and the write side needs no full flag
  assign token_write = {write_kind, write_high, write_low};
  assign token_address = voted.write_pointer;
  assign token_nibble = {pair, pair_1};
  assign token_kind = kind;

  always_ff @(posedge rx_clk or posedge rst) begin
    if (rst) state_own <= '0;
    else state_own <= next;
  end

endmodule
