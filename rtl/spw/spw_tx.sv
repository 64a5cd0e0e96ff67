`include "ssr_defs.svh"

module spw_tx #(
  parameter int SLOW_DIVIDER = 10
) (
  input  logic                                clk_fast,
  input  logic [2:0]                          rst_fast,
  input  logic [2:0]                          hold,
  input  logic [2:0]                          fast_rate,
  output logic [2:0]                          armed,
  input  logic [2:0][3:0]                     write_pointer,
  output logic [2:0][3:0]                     read_pointer,
  output logic [2:0][3:0]                     token_address,
  input  logic [2:0][spw_pkg::TOKEN_BITS-1:0] token,
  output logic [1:0]                          dout,
  output logic [1:0]                          sout
);

  logic [2:0]       hold_sync, fast_rate_sync;
  logic [2:0][3:0]  write_pointer_sync;
  logic [2:0]       link_rst;
  logic [2:0][spw_pkg::TX_STATE_BITS-1:0] state;
  logic [2:0][1:0]  lane_d, lane_s;

  spw_reset_sync hold_release (.clk(clk_fast), .hold, .rst(hold_sync));
  spw_sync #(.W(1)) rate_sync (.clk(clk_fast), .rst(rst_fast), .d(fast_rate), .q(fast_rate_sync));
  spw_sync #(.W(4)) pointer_sync (.clk(clk_fast), .rst(link_rst), .d(write_pointer), .q(write_pointer_sync));

  for (genvar k = 0; k < 3; k++) begin : tmr
    spw_tx_lane #(.SLOW_DIVIDER(SLOW_DIVIDER)) lane (
      .clk_fast,
      .rst_fast    (rst_fast[k]),
      .hold        (hold_sync[k]),
      .fast_rate   (fast_rate_sync[k]),
      .armed_peer_a(armed[(k + 1) % 3]),
      .armed_peer_b(armed[(k + 2) % 3]),
      .armed_own   (armed[k]),
      .state_peer_a(state[(k + 1) % 3]),
      .state_peer_b(state[(k + 2) % 3]),
      .state_own   (state[k]),
      .link_rst    (link_rst[k]),
      .write_pointer(write_pointer_sync[k]),
      .read_pointer(read_pointer[k]),
      .token_address(token_address[k]),
      .token       (token[k]),
      .d           (lane_d[k]),
      .s           (lane_s[k])
    );
  end

  // one copy leaves for the output register in the pad
  assign dout = `SSR_MAJ(lane_d[0], lane_d[1], lane_d[2]);
  assign sout = `SSR_MAJ(lane_s[0], lane_s[1], lane_s[2]);

endmodule

(* keep_hierarchy *)
module spw_tx_lane
  import spw_pkg::*;
#(
  parameter int SLOW_DIVIDER = 10
) (
  input  logic                  clk_fast,
  input  logic                  rst_fast,
  input  logic                  hold,
  input  logic                  fast_rate,
  input  logic                  armed_peer_a,
  input  logic                  armed_peer_b,
  output logic                  armed_own,
  input  logic [TX_STATE_BITS-1:0]           state_peer_a,
  input  logic [TX_STATE_BITS-1:0]           state_peer_b,
  output logic [TX_STATE_BITS-1:0]           state_own,
  output logic                  link_rst,
  input  logic [3:0]            write_pointer,
  output logic [3:0]            read_pointer,
  output logic [3:0]            token_address,
  input  logic [TOKEN_BITS-1:0] token,
  output logic [1:0]            d,
  output logic [1:0]            s
);

  tx_state_t voted, next;
  logic   armed;

  assign voted = tx_state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));
  assign armed = `SSR_MAJ(armed_own, armed_peer_a, armed_peer_b);

  // after a reset of clk_fast alone the transmitter stays silent until the core has reset the
  // token FIFO, because the FIFO's write side may still hold pointers from before
  always_ff @(posedge clk_fast or posedge rst_fast) begin
    if (rst_fast) armed_own <= 1'b0;
    else armed_own <= armed | hold;
  end

  assign link_rst = rst_fast | hold | !armed_own;

  // the token on the line stays in the FIFO until its last pair has gone, so it needs no register of its
  // own; each lane reads its own copy at its own pointer, and a wrong copy upsets one lane for a cycle
  tx_state_t own;
  logic      unused_own;

  assign own = tx_state_t'(state_own);
  assign read_pointer = own.read_pointer;
  assign token_address = own.read_pointer;
  assign unused_own = ^{own.sending, own.second, own.long_part, own.two_part, own.pair, own.half, own.divider, own.parity,
                        own.fast};

  // character in line order, bit 0 first, as pairs of bits
  // a NULL is an ESC and an FCT and a time-code an ESC and a data character, so each goes out in two parts
  // the state resets to a NULL, so the first character after reset is a NULL even if a token waits and the
  // peer aligns before any FCT
  tx_token_t  head;
  logic       two_part, data_char, part_parity;
  logic [1:0] code;
  logic [7:0] even_bits, odd_bits;

  assign head = tx_token_t'(token);
  assign two_part = !voted.sending || head.kind == TX_TIME_CODE;
  assign data_char = voted.sending && (head.kind == TX_DATA || (head.kind == TX_TIME_CODE && voted.second));

  always_comb begin
    if (!voted.sending) code = voted.second ? 2'b00 : 2'b11;
    else begin
      case (head.kind)
        TX_EOP: code = 2'b10;
        TX_EEP: code = 2'b01;
        TX_TIME_CODE: code = 2'b11;
        default: code = 2'b00;
      endcase
    end
  end

  assign even_bits = {3'b000, head.value[6], head.value[4], head.value[2],
                      data_char ? head.value[0] : code[0], data_char ? !voted.parity : voted.parity};
  assign odd_bits = {3'b000, head.value[7], head.value[5], head.value[3],
                     data_char ? head.value[1] : code[1], !data_char};
  assign part_parity = data_char ? ^head.value : code[0] ^ code[1];

  // serializer, a pair of bits a cycle in Run, else one bit every SLOW_DIVIDER cycles in both halves
  // every character has an even number of bits, so the first bit of each pair has an even index and
  // D xor S is 1 on it and 0 on the second
  logic step, pair_end, char_end, even_bit, odd_bit, d0, d1;

  assign even_bit = even_bits[voted.pair];
  assign odd_bit = odd_bits[voted.pair];
  assign step = voted.fast || voted.divider == 4'(SLOW_DIVIDER - 1);
  assign pair_end = voted.fast || voted.half;
  // the length and form of the part under way are taken from the token during its first pair and kept, so
  // that the end of a part does not wait for the FIFO read
  assign char_end = step && pair_end && voted.pair == (voted.long_part ? 3'd4 : 3'd1);
  assign d0 = (!voted.fast && voted.half) ? odd_bit : even_bit;
  assign d1 = (!voted.fast && !voted.half) ? even_bit : odd_bit;

  always_comb begin
    next = voted;
    next.divider = step ? '0 : voted.divider + 4'd1;
    if (voted.pair == '0) begin
      next.long_part = data_char;
      next.two_part = two_part;
    end
    if (step) begin
      next.half = !voted.fast && !voted.half;
      if (pair_end) next.pair = voted.pair + 3'd1;
    end

    // the next character is a token if one is waiting, at the rate chosen now
    if (char_end) begin
      next.pair = '0;
      next.parity = part_parity;
      next.fast = fast_rate;
      next.second = voted.two_part && !voted.second;
      if (!next.second) begin
        if (voted.sending) next.read_pointer = johnson_step(voted.read_pointer);
        next.sending = write_pointer != next.read_pointer;
      end
    end
  end

  always_ff @(posedge clk_fast or posedge link_rst) begin
    if (link_rst) begin
      state_own <= '0;
      d <= '0;
      s <= '0;
    end else begin
      state_own <= next;
      d <= {d1, d0};
      s <= {d1 ^ (!voted.fast && !voted.half), d0 ^ (voted.fast || !voted.half)};
    end
  end

endmodule
