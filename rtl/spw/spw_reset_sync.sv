module spw_reset_sync (
  input  logic       clk,
  input  logic [2:0] hold,
  output logic [2:0] rst
);

  for (genvar k = 0; k < 3; k++) begin : tmr
    spw_reset_lane lane (.clk, .hold(hold[k]), .rst(rst[k]));
  end

endmodule

// a lane released early or late only restarts from the vote of the other two, so the stages are not voted
(* keep_hierarchy *)
module spw_reset_lane (
  input  logic clk,
  input  logic hold,
  output logic rst
);

  logic first;

  always_ff @(posedge clk or posedge hold) begin
    if (hold) begin
      first <= 1'b1;
      rst <= 1'b1;
    end else begin
      first <= 1'b0;
      rst <= first;
    end
  end

endmodule

// three independent two-flop chains, copy k fed by source copy k only
// the chains are not voted: a copy that resolves a cycle later than its peers, or takes an upset, disagrees
// for a cycle and is outvoted in the state of the lane it feeds
module spw_sync #(
  parameter int           W = 1,
  parameter logic [W-1:0] RESET_VALUE = '0
) (
  input  logic              clk,
  input  logic [2:0]        rst,
  input  logic [2:0][W-1:0] d,
  output logic [2:0][W-1:0] q
);

  for (genvar k = 0; k < 3; k++) begin : tmr
    spw_sync_lane #(.W(W), .RESET_VALUE(RESET_VALUE)) lane (.clk, .rst(rst[k]), .d(d[k]), .q(q[k]));
  end

endmodule

(* keep_hierarchy *)
module spw_sync_lane #(
  parameter int           W = 1,
  parameter logic [W-1:0] RESET_VALUE = '0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  logic [W-1:0] first;

  // a hold that resets one domain is also sampled here as a level by another domain
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      first <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      first <= d;
      q <= first;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
