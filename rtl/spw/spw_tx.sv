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

  // the token at the head of the FIFO is read from this lane's own copy and used while the pointer still
  // covers it, so it needs no register of its own
  tx_state_t own;
  logic      unused_own;

  assign own = tx_state_t'(state_own);
  assign read_pointer = own.read_pointer;
  assign token_address = voted.read_pointer;
  assign unused_own = ^{own.d, own.s, own.shift, own.count, own.parity, own.fast, own.divider, own.primed};

  // character in line order, bit 0 first
  // the first character after reset is a NULL even if a token waits, so the peer aligns before any FCT
  logic        use_staged;
  logic [13:0] built;
  logic [3:0]  built_length;
  logic        built_parity;
  tx_token_t   head;

  assign head = tx_token_t'(token);
  assign use_staged = write_pointer != voted.read_pointer && voted.primed;

  always_comb begin
    built = '0;
    built_length = 4'd8;
    built_parity = 1'b0;
    if (!use_staged) begin
      built[7:0] = {4'b0010, 3'b111, voted.parity};
    end else begin
      case (head.kind)
        TX_FCT: begin
          built[3:0] = {3'b001, voted.parity};
          built_length = 4'd4;
        end
        TX_EOP: begin
          built[3:0] = {3'b101, voted.parity};
          built_length = 4'd4;
          built_parity = 1'b1;
        end
        TX_EEP: begin
          built[3:0] = {3'b011, voted.parity};
          built_length = 4'd4;
          built_parity = 1'b1;
        end
        TX_DATA: begin
          built[9:0] = {head.value, 1'b0, !voted.parity};
          built_length = 4'd10;
          built_parity = ^head.value;
        end
        default: begin
          built = {head.value, 2'b01, 3'b111, voted.parity};
          built_length = 4'd14;
          built_parity = ^head.value;
        end
      endcase
    end
  end

  // serializer
  logic        step, load, current_fast;
  logic [13:0] current;
  logic [3:0]  current_count;
  logic        d0, s0, d1, s1;

  assign step = voted.divider == '0;
  assign load = step && voted.count == '0;
  assign current = load ? built : voted.shift;
  assign current_count = load ? built_length : voted.count;
  assign current_fast = load ? fast_rate : voted.fast;

  assign d0 = current[0];
  assign s0 = voted.s ^ !(current[0] ^ voted.d);
  assign d1 = current[1];
  assign s1 = s0 ^ !(current[1] ^ current[0]);

  always_comb begin
    next = voted;
    if (load) begin
      next.primed = 1'b1;
      next.parity = built_parity;
      next.fast = fast_rate;
    end

    if (step) begin
      if (current_fast) begin
        next.d = d1;
        next.s = s1;
        next.shift = current >> 2;
        next.count = current_count - 4'd2;
        next.divider = '0;
      end else begin
        next.d = d0;
        next.s = s0;
        next.shift = current >> 1;
        next.count = current_count - 4'd1;
        next.divider = 4'(SLOW_DIVIDER - 1);
      end
    end else begin
      next.divider = voted.divider - 4'd1;
    end

    if (load && use_staged) next.read_pointer = johnson_step(voted.read_pointer);
  end

  always_ff @(posedge clk_fast or posedge link_rst) begin
    if (link_rst) begin
      state_own <= '0;
      d <= '0;
      s <= '0;
    end else begin
      state_own <= next;
      d <= {next.d, step ? d0 : voted.d};
      s <= {next.s, step ? s0 : voted.s};
    end
  end

endmodule
