`timescale 1ns / 1ps

// takes the place of ssr_top around the synthesized netlist (module ssr_top_netlist) and gives the testbench
// the few top-level nets it reads by name
module ssr_top #(
  parameter int BLOCKS_PER_DIE = 4096,
  parameter int PAGES_PER_BLOCK = 128
) (
  input  logic        osc_25m,

  input  logic [7:0]  spw_din,
  input  logic [7:0]  spw_sin,
  output logic [7:0]  spw_dout,
  output logic [7:0]  spw_sout,

  inout  wire  [47:0] flash_dq,
  output logic [5:0]  flash_cle,
  output logic [5:0]  flash_ale,
  output logic [5:0]  flash_we_n,
  output logic [5:0]  flash_re_n,
  output logic [11:0] flash_ce_n,
  output logic        flash_wp_n
);

  ssr_top_netlist netlist (
    .osc_25m,
    .spw_din,
    .spw_sin,
    .spw_dout,
    .spw_sout,
    .flash_dq,
    .flash_cle,
    .flash_ale,
    .flash_we_n,
    .flash_re_n,
    .flash_ce_n,
    .flash_wp_n
  );

  // the geometry is fixed at synthesis, so the testbench must ask for the one the netlist was built with
  initial
    if (BLOCKS_PER_DIE != `GATE_BLOCKS_PER_DIE || PAGES_PER_BLOCK != `GATE_PAGES_PER_BLOCK)
      $fatal(1, "gate_top: testbench asks for %0d blocks of %0d pages, netlist has %0d of %0d", BLOCKS_PER_DIE,
             PAGES_PER_BLOCK, `GATE_BLOCKS_PER_DIE, `GATE_PAGES_PER_BLOCK);

  wire            clk_core = netlist.clk_core;
  wire [2:0]      rst_core = netlist.rst_core;
  wire [5:0]      dq_oe = netlist.dq_oe;
  wire [5:0][7:0] dq_i = netlist.dq_i;

`ifdef FAULT_CAMPAIGN
  `include "fault_monitor.svh"
`endif

endmodule
