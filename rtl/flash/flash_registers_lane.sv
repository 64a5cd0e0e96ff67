`include "ssr_defs.svh"

(* keep_hierarchy *)
module flash_registers_lane (
  input  logic                          clk,
  input  logic                          rst,
  input  flash_pkg::register_state_t    state_peer_a,
  input  flash_pkg::register_state_t    state_peer_b,
  output flash_pkg::register_state_t    state_own,
  input  logic                          rb_sel,
  input  logic                          rb_write,
  input  logic [7:0]                    rb_addr,
  input  logic [31:0]                   rb_wdata,
  output logic [31:0]                   rb_rdata,
  input  logic                          bus_busy,
  output logic                          busy_event,
  output logic                          read_request,
  output logic [3:0]                    read_index,
  input  logic [flash_pkg::COUNTER_BITS-1:0] read_value,
  output logic                          clear,
  output logic                          wp_n
);

  import flash_pkg::*;

  register_state_t voted, next;

  assign voted = register_state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));
  assign wp_n = !rst && !voted.write_protect;

  // the bank answers in the cycle after rb_sel, which is when the bus samples rb_rdata
  assign read_request = voted.read_counter;
  assign read_index = voted.read_index;
  assign rb_rdata = voted.read_counter ? 32'(read_value) : {31'd0, voted.read_control && voted.write_protect};

  // bus busy cycles reach the bank in units of 16, so that the bank never misses one
  assign busy_event = bus_busy && voted.busy_cycles == '1;

  logic control_write;
  logic unused_wdata;

  assign control_write = rb_sel && rb_write && rb_addr == REG_CONTROL;
  assign clear = control_write && rb_wdata[1];
  assign unused_wdata = ^rb_wdata[31:2];

  always_comb begin
    next = voted;
    next.busy_cycles = voted.busy_cycles + BUSY_UNIT_BITS'(bus_busy);
    next.read_counter = rb_sel && !rb_write && rb_addr < 8'(COUNTERS);
    next.read_control = rb_sel && !rb_write && rb_addr == REG_CONTROL;
    next.read_index = rb_addr[3:0];
    if (control_write) next.write_protect = rb_wdata[0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state_own <= '0;
    else state_own <= next;
  end

endmodule
