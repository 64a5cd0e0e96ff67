`include "ssr_defs.svh"

module async_fifo_tmr #(
  parameter int W = 9,
  parameter int DEPTH = 16,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic              wclk,
  input  logic [2:0]        wrst,
  input  logic [2:0]        wvalid,
  output logic [2:0]        wready,
  input  logic [2:0][W-1:0] wdata,
  input  logic              rclk,
  input  logic [2:0]        rrst,
  output logic [2:0]        rvalid,
  input  logic [2:0]        rready,
  output logic [2:0][W-1:0] rdata
);

  logic [2:0][AW:0]   wptr_gray, rptr_gray;
  logic [2:0][AW:0]   wptr_gray_sync, rptr_gray_sync;
  logic [2:0][AW:0]   wptr_state, rptr_state;
  logic [2:0][AW-1:0] waddr, raddr;
  logic [2:0]         wen;
  logic [2:0][W-1:0]  cell_q;

  // three copies of the storage in distributed RAM
  for (genvar k = 0; k < 3; k++) begin : store
    logic [W-1:0] cells [DEPTH];

    always_ff @(posedge wclk) if (wen[k]) cells[waddr[k]] <= wdata[k];
    assign cell_q[k] = cells[raddr[k]];
  end

  for (genvar k = 0; k < 3; k++) begin : tmr
    fifo_write_lane #(.AW(AW)) write_lane (
      .clk         (wclk),
      .rst         (wrst[k]),
      .state_peer_a(wptr_state[(k + 1) % 3]),
      .state_peer_b(wptr_state[(k + 2) % 3]),
      .state_own   (wptr_state[k]),
      .rptr_gray   (rptr_gray_sync[k]),
      .valid       (wvalid[k]),
      .ready       (wready[k]),
      .wen         (wen[k]),
      .waddr       (waddr[k]),
      .wptr_gray   (wptr_gray[k])
    );

    fifo_read_lane #(.AW(AW), .W(W)) read_lane (
      .clk         (rclk),
      .rst         (rrst[k]),
      .state_peer_a(rptr_state[(k + 1) % 3]),
      .state_peer_b(rptr_state[(k + 2) % 3]),
      .state_own   (rptr_state[k]),
      .wptr_gray   (wptr_gray_sync[k]),
      .cell_q,
      .valid       (rvalid[k]),
      .ready       (rready[k]),
      .raddr       (raddr[k]),
      .data        (rdata[k]),
      .rptr_gray   (rptr_gray[k])
    );
  end

  sync_tmr #(.W(AW + 1)) write_to_read (.clk(rclk), .rst(rrst), .d(wptr_gray), .q(wptr_gray_sync));
  sync_tmr #(.W(AW + 1)) read_to_write (.clk(wclk), .rst(wrst), .d(rptr_gray), .q(rptr_gray_sync));

endmodule

(* keep_hierarchy *)
module fifo_write_lane #(
  parameter int AW = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic [AW:0]   state_peer_a,
  input  logic [AW:0]   state_peer_b,
  output logic [AW:0]   state_own,
  input  logic [AW:0]   rptr_gray,
  input  logic          valid,
  output logic          ready,
  output logic          wen,
  output logic [AW-1:0] waddr,
  output logic [AW:0]   wptr_gray
);

  logic [AW:0] wptr, wptr_next;

  assign wptr = `SSR_MAJ(state_own, state_peer_a, state_peer_b);

  // full is compared on this lane's own Gray register, which is rewritten from the voted pointer every cycle, so
  // an upset in it misleads this lane for a cycle and no more
  assign ready = |(wptr_gray ^ rptr_gray ^ {2'b11, {(AW - 1){1'b0}}});
  assign wen = valid && ready;
  assign waddr = wptr[AW-1:0];
  assign wptr_next = wptr + (AW + 1)'(wen);

  // the Gray pointer leaves from a flop, so the synchronizer copies share no logic in front of them
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state_own <= '0;
      wptr_gray <= '0;
    end else begin
      state_own <= wptr_next;
      wptr_gray <= wptr_next ^ (wptr_next >> 1);
    end
  end

endmodule

(* keep_hierarchy *)
module fifo_read_lane #(
  parameter int AW = 4,
  parameter int W = 9
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [AW:0]       state_peer_a,
  input  logic [AW:0]       state_peer_b,
  output logic [AW:0]       state_own,
  input  logic [AW:0]       wptr_gray,
  input  logic [2:0][W-1:0] cell_q,
  output logic              valid,
  input  logic              ready,
  output logic [AW-1:0]     raddr,
  output logic [W-1:0]      data,
  output logic [AW:0]       rptr_gray
);

  logic [AW:0] rptr, rptr_next;

  assign rptr = `SSR_MAJ(state_own, state_peer_a, state_peer_b);

  // empty is compared on this lane's own Gray register, as full is on the write side
  assign valid = |(rptr_gray ^ wptr_gray);
  assign raddr = rptr[AW-1:0];
  assign data = `SSR_MAJ(cell_q[0], cell_q[1], cell_q[2]);
  assign rptr_next = rptr + (AW + 1)'(valid && ready);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state_own <= '0;
      rptr_gray <= '0;
    end else begin
      state_own <= rptr_next;
      rptr_gray <= rptr_next ^ (rptr_next >> 1);
    end
  end

endmodule
