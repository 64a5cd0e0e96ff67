`include "ssr_defs.svh"

module sync_tmr #(
  parameter int W = 1,
  parameter logic [W-1:0] RESET_VALUE = '0
) (
  input  logic              clk,
  input  logic [2:0]        rst,
  input  logic [2:0][W-1:0] d,
  output logic [2:0][W-1:0] q
);

  logic [2:0][W-1:0] first;
  logic [2:0][W-1:0] second;

  for (genvar k = 0; k < 3; k++) begin : tmr
    sync_lane #(.W(W), .RESET_VALUE(RESET_VALUE)) lane (
      .clk,
      .rst   (rst[k]),
      .d         (d[k]),
      .first_all (first),
      .first_own (first[k]),
      .second_all(second),
      .second_own(second[k])
    );
  end

  assign q = second;

endmodule

(* keep_hierarchy *)
module sync_lane #(
  parameter int W = 1,
  parameter logic [W-1:0] RESET_VALUE = '0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [W-1:0]      d,
  input  logic [2:0][W-1:0] first_all,
  output logic [W-1:0]      first_own,
  input  logic [2:0][W-1:0] second_all,
  output logic [W-1:0]      second_own
);

  // the first stage samples its own source copy, so an upset there lasts one cycle in one copy; the second stage
  // votes the first, so metastability that settles differently in the three copies still gives one value
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      first_own <= RESET_VALUE;
      second_own <= RESET_VALUE;
    end else begin
      first_own <= d;
      second_own <= `SSR_MAJ(first_all[0], first_all[1], first_all[2]);
    end
  end

  logic unused;
  assign unused = ^second_all;

endmodule
