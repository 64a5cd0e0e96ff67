`include "ssr_defs.svh"

(* keep_hierarchy *)
module flash_phy_lane (
  input  logic                  clk,
  input  logic                  rst,
  input  flash_pkg::phy_state_t state_peer_a,
  input  flash_pkg::phy_state_t state_peer_b,
  output flash_pkg::phy_state_t state_own,
  input  logic                  micro_valid,
  input  flash_pkg::micro_op_t  micro,
  output logic                  micro_ready,
  output logic                  capture
);

  import flash_pkg::*;

  phy_state_t voted, next;
  logic       try_start;
  logic       take;
  logic       was_active;

  assign voted = phy_state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));
  assign was_active = voted.phase != PHY_IDLE && voted.phase != PHY_WAIT;
  assign capture = voted.capture[3];
  assign micro_ready = !voted.hold_valid;

  always_comb begin
    next = voted;
    take = 1'b0;
    try_start = 1'b0;

    // the byte of a read strobe reaches dq_i four cycles after its first cycle here
    next.capture = {voted.capture[2:0], voted.phase == PHY_R0};

    case (voted.phase)
      PHY_IDLE: try_start = 1'b1;

      PHY_WAIT: begin
        next.count = voted.count - 6'd1;
        next.count_last = voted.count == 6'd2;
        if (voted.count_last) try_start = 1'b1;
      end

      // command and address cycles: WE_n low for three half-cycles in the middle of four cycles
      PHY_C0: begin
        next.phase = PHY_C1;
        next.we_n = 2'b00;
      end
      PHY_C1: begin
        next.phase = PHY_C2;
        next.we_n = 2'b10;
      end
      PHY_C2: begin
        next.phase = PHY_C3;
        next.we_n = 2'b11;
      end
      PHY_C3: try_start = 1'b1;

      // data cycles: two bytes in five cycles, the second strobe starts in the middle of A2
      PHY_A0: begin
        next.phase = PHY_A1;
        next.we_n = 2'b10;
      end
      PHY_A1: begin
        if (voted.hold_valid && voted.hold.kind == MICRO_DATA) begin
          next.phase = PHY_A2B;
          next.we_n = 2'b01;
        end else begin
          next.phase = PHY_A2;
          next.we_n = 2'b11;
        end
      end
      PHY_A2: try_start = 1'b1;
      PHY_A2B: begin
        take = 1'b1;
        next.phase = PHY_B0;
        next.dq = voted.hold.argument[7:0];
        next.we_n = 2'b00;
      end
      PHY_B0: begin
        next.phase = PHY_B1;
        next.we_n = 2'b11;
      end
      PHY_B1: try_start = 1'b1;

      // read cycles: RE_n low three half-cycles, high three
      PHY_R0: begin
        next.phase = PHY_R1;
        next.re_n = 2'b10;
      end
      PHY_R1: begin
        next.phase = PHY_R2;
        next.re_n = 2'b11;
      end
      PHY_R2: begin
        if (!voted.count_last) begin
          next.phase = PHY_R0;
          next.count = voted.count - 6'd1;
          next.count_last = voted.count == 6'd2;
          next.re_n = 2'b00;
        end else try_start = 1'b1;
      end

      default: try_start = 1'b1;
    endcase

    // next micro-operation, held back until its guard time has passed
    if (try_start) begin
      next.phase = PHY_IDLE;
      next.cle = 1'b0;
      next.ale = 1'b0;
      next.we_n = 2'b11;
      next.re_n = 2'b11;
      if (voted.hold_valid) begin
        case (voted.hold.kind)
          MICRO_COMMAND, MICRO_ADDRESS: begin
            if (!voted.last_read || voted.since >= SINCE_BITS'(GUARD_WRITE_AFTER_READ)) begin
              take = 1'b1;
              next.phase = PHY_C0;
              next.cle = voted.hold.kind == MICRO_COMMAND;
              next.ale = voted.hold.kind == MICRO_ADDRESS;
              next.dq = voted.hold.argument[7:0];
              next.dq_oe = 1'b1;
              next.last_read = 1'b0;
              next.last_address = voted.hold.kind == MICRO_ADDRESS;
            end
          end

          MICRO_DATA: begin
            if ((!voted.last_read || voted.since >= SINCE_BITS'(GUARD_WRITE_AFTER_READ)) &&
                (!voted.last_address || voted.since >= SINCE_BITS'(GUARD_DATA_AFTER_ADDRESS))) begin
              take = 1'b1;
              next.phase = PHY_A0;
              next.dq = voted.hold.argument[7:0];
              next.dq_oe = 1'b1;
              next.we_n = 2'b00;
              next.last_read = 1'b0;
              next.last_address = 1'b0;
            end
          end

          // the bus is released one cycle before the first RE_n strobe
          MICRO_READ: begin
            if (voted.dq_oe) next.dq_oe = 1'b0;
            else if (voted.last_read || voted.since >= SINCE_BITS'(GUARD_READ_AFTER_WRITE)) begin
              take = 1'b1;
              next.phase = PHY_R0;
              next.re_n = 2'b00;
              next.last_read = 1'b1;
              next.last_address = 1'b0;
            end
          end

          MICRO_WAIT: begin
            take = 1'b1;
            next.phase = PHY_WAIT;
          end

          MICRO_SELECT: begin
            take = 1'b1;
            next.ce_n = voted.hold.argument[1:0];
          end

          default: take = 1'b1;
        endcase
      end
    end

    // the count of a read or wait is loaded whenever a micro-operation may start, taken or not, so that it does not
    // wait on the decision; only the read and wait phases use it
    if (try_start) begin
      next.count = voted.hold.argument[5:0];
      next.count_last = voted.hold.argument[5:1] == 5'd0;
    end

    // the held micro-operation is replaced from the FIFO once it has been taken
    if (voted.hold_valid) next.hold_valid = !take;
    else begin
      next.hold_valid = micro_valid;
      next.hold = micro;
    end

    // idle cycles since the last strobe cycle, held at the longest guard
    if (next.phase == PHY_IDLE || next.phase == PHY_WAIT)
      next.since = was_active ? '0 : voted.since == SINCE_LIMIT ? SINCE_LIMIT : voted.since + 1'b1;
    else next.since = '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state_own <= '0;
      state_own.since <= SINCE_LIMIT;
      state_own.we_n <= 2'b11;
      state_own.re_n <= 2'b11;
      state_own.ce_n <= SELECT_NONE;
    end else state_own <= next;
  end

endmodule
