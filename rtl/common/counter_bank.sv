`include "ssr_defs.svh"

module counter_bank #(
  parameter int COUNTERS = 16,
  parameter int WIDTH = 32,
  localparam int IW = (COUNTERS > 1) ? $clog2(COUNTERS) : 1
) (
  input  logic                      clk,
  input  logic [2:0]                rst,
  input  logic [2:0][COUNTERS-1:0]  events,
  input  logic [2:0]                clear,
  input  logic [2:0]                read_request,
  input  logic [2:0][IW-1:0]        read_index,
  output logic [2:0][WIDTH-1:0]     read_value
);

  localparam int SW = 1 + IW;

  logic [2:0][SW-1:0]    state;
  logic [2:0][IW-1:0]    address;
  logic [2:0]            write;
  logic [2:0]            clearing;
  logic [2:0][2:0]       visited_pending;
  logic [WIDTH-1:0]      write_value;
  logic [2:0][WIDTH-1:0] store_q;

  // three copies of the counters in distributed RAM, voted on read
  for (genvar k = 0; k < 3; k++) begin : store
    logic [WIDTH-1:0] cells [COUNTERS];

`ifndef SYNTHESIS
    initial for (int i = 0; i < COUNTERS; i++) cells[i] = '0;
`endif

    always_ff @(posedge clk) if (write[k]) cells[address[k]] <= write_value;
    assign store_q[k] = cells[address[k]];
  end

  // one adder writes the three copies from the vote of the stored copies and of the lanes' pending counts, so an
  // upset copy or count is outvoted before the sum; the copies end every cone, so no lane flop sees this logic
  logic             clearing_voted;
  logic [WIDTH-1:0] stored_voted;
  logic [2:0]       pending_voted;

  assign clearing_voted = `SSR_MAJ(clearing[0], clearing[1], clearing[2]);
  assign stored_voted = `SSR_MAJ(store_q[0], store_q[1], store_q[2]) & {WIDTH{!clearing_voted}};
  assign pending_voted = `SSR_MAJ(visited_pending[0], visited_pending[1], visited_pending[2]) & {3{!clearing_voted}};
  assign write_value = stored_voted + WIDTH'(pending_voted);

  for (genvar k = 0; k < 3; k++) begin : tmr
    counter_bank_lane #(.COUNTERS(COUNTERS), .WIDTH(WIDTH), .IW(IW), .SW(SW)) lane (
      .clk,
      .rst            (rst[k]),
      .state_peer_a   (state[(k + 1) % 3]),
      .state_peer_b   (state[(k + 2) % 3]),
      .state_own      (state[k]),
      .events         (events[k]),
      .clear          (clear[k]),
      .read_request   (read_request[k]),
      .read_index     (read_index[k]),
      .store_q,
      .address        (address[k]),
      .write          (write[k]),
      .clearing       (clearing[k]),
      .visited_pending(visited_pending[k]),
      .read_value     (read_value[k])
    );
  end

endmodule

(* keep_hierarchy *)
module counter_bank_lane #(
  parameter int COUNTERS = 16,
  parameter int WIDTH = 32,
  parameter int IW = 4,
  parameter int SW = 1 + IW
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [SW-1:0]         state_peer_a,
  input  logic [SW-1:0]         state_peer_b,
  output logic [SW-1:0]         state_own,
  input  logic [COUNTERS-1:0]   events,
  input  logic                  clear,
  input  logic                  read_request,
  input  logic [IW-1:0]         read_index,
  input  logic [2:0][WIDTH-1:0] store_q,
  output logic [IW-1:0]         address,
  output logic                  write,
  output logic                  clearing,
  output logic [2:0]            visited_pending,
  output logic [WIDTH-1:0]      read_value
);

  typedef struct packed {
    logic          clearing;
    logic [IW-1:0] pointer;
  } state_t;

  if ($bits(state_t) != SW) begin : width_check
    $error("counter_bank_lane: state is %0d bits, SW is %0d", $bits(state_t), SW);
  end

  state_t voted, next;
  logic   wrapped;

  assign voted = state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));
  assign read_value = `SSR_MAJ(store_q[0], store_q[1], store_q[2]);
  assign wrapped = (voted.pointer == IW'(COUNTERS - 1));

  // the pending counts are this lane's own and are not voted: a count upset in one lane is outvoted where the
  // counts meet the adder, and the visit empties it
  // kept by name, so that the netlist check pairs the three copies of each count
  (* keep *) logic [COUNTERS-1:0][2:0] pending;
  logic [COUNTERS-1:0][2:0] pending_next;
  logic [COUNTERS-1:0]      visit;

  assign write = !read_request;
  assign address = read_request ? read_index : voted.pointer;
  assign clearing = voted.clearing;
  assign visited_pending = pending[voted.pointer];

  // saturating count that a visit empties, written bit by bit because that maps to fewer LUTs than an adder
  function automatic logic [2:0] pending_step(input logic [2:0] count, input logic pulse, input logic emptied);
    logic full;
    full = &count;
    pending_step[0] = emptied ? pulse : (count[0] ^ pulse) | full;
    pending_step[1] = !emptied && ((count[1] ^ (count[0] & pulse)) | full);
    pending_step[2] = !emptied && (count[2] | (&count[1:0] & pulse));
  endfunction

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      visit[index] = !read_request && voted.pointer == IW'(index);
      pending_next[index] = pending_step(pending[index], events[index], visit[index]);
    end
  end

  always_comb begin
    next = voted;
    if (!read_request) begin
      next.pointer = wrapped ? '0 : voted.pointer + IW'(1);
      if (wrapped) next.clearing = 1'b0;
    end
    if (clear) begin
      next.clearing = 1'b1;
      next.pointer = '0;
    end
  end

  // a reset starts a clearing pass over the bank
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state_own <= SW'({1'b1, {(SW - 1){1'b0}}});
      pending <= '0;
    end else begin
      state_own <= next;
      pending <= pending_next;
    end
  end

endmodule
