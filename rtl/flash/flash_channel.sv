`include "ssr_defs.svh"

module flash_channel #(
  parameter int CHANNEL = 0,
  parameter int PAGES_PER_BLOCK = 128,
  parameter int BLOCKS_PER_DIE = 4096,
  parameter int POLL_TICK_CYCLES = 64
) (
  input  logic                        clk,
  input  logic [2:0]                  rst,
  input  logic                        clk_flash,
  input  logic [2:0]                  rst_flash,

  input  logic [2:0]                  pb_valid,
  output logic [2:0]                  pb_ready,
  input  logic [71:0]                 pb_word,
  input  logic [2:0]                  pb_last,
  input  logic [2:0][3:0]             pb_slot,
  output logic [2:0]                  pb_free,

  input  logic [2:0]                  op_valid,
  output logic [2:0]                  op_ready,
  input  ssr_pkg::flash_op_t [2:0]    op,
  output logic [2:0]                  done_valid,
  output ssr_pkg::flash_done_t [2:0]  done,

  output logic [2:0]                  rd_valid,
  input  logic [2:0]                  rd_ready,
  output logic [71:0]                 rd_word,
  output logic [2:0]                  rd_last,
  output logic [2:0][1:0]             rd_tag,

  output logic [7:0]                  dq_o,
  output logic                        dq_oe,
  input  logic [7:0]                  dq_i,
  output logic                        cle,
  output logic                        ale,
  output logic [1:0]                  we_n,
  output logic [1:0]                  re_n,
  output logic [1:0]                  ce_n,
  output logic                        wp_n,

  input  logic [2:0]                  rb_sel,
  input  logic [2:0]                  rb_write,
  input  logic [2:0][7:0]             rb_addr,
  input  logic [2:0][31:0]            rb_wdata,
  output logic [2:0][31:0]            rb_rdata
);

  import flash_pkg::*;

  // check bits that one byte at its position in a word adds
  function automatic logic [7:0] check_part(input logic [2:0] position, input logic [7:0] value);
    logic [7:0] part;
    for (int row = 0; row < 8; row++)
      part[row] = ^(value & secded_pkg::CHECK_MASK[row * 64 + 8 * position +: 8]);
    return part;
  endfunction

  // each domain's logic is also held in reset while the other domain is
  logic [2:0] rst_sequencer, rst_phy;

  for (genvar k = 0; k < 3; k++) begin : reset_bridge
    flash_reset_lane core_side (.clk, .own_rst(rst[k]), .other_rst(rst_flash[k]), .rst_out(rst_sequencer[k]));
    flash_reset_lane flash_side (.clk(clk_flash), .own_rst(rst_flash[k]), .other_rst(rst[k]),
                                 .rst_out(rst_phy[k]));
  end

  // page buffer and sector headers in one protected RAM; a word from the router is written in the cycle it is taken,
  // and a read word arrives two cycles after its read, the bank multiplexer registered
  logic [2:0]        ram_we, ram_re;
  logic [2:0][11:0]  ram_waddr, ram_raddr;
  logic [71:0]       ram_rdata;
  logic [2:0]        scrub_single, scrub_double;
  logic [2:0][15:0]  unused_corrected, unused_uncorrectable;

  ram_secded #(.DEPTH(RAM_WORDS), .SCRUB_COUNTERS(1'b0), .READ_LATENCY(2)) page_buffer (
    .clk,
    .rst,
    .we                 (ram_we),
    .waddr              (ram_waddr),
    .wdata              ({3{pb_word}}),
    .re                 (ram_re),
    .raddr              (ram_raddr),
    .rdata              (ram_rdata),
    .scrub_corrected    (unused_corrected),
    .scrub_uncorrectable(unused_uncorrectable),
    .scrub_single,
    .scrub_double
  );

  logic unused_scrub_counts;
  assign unused_scrub_counts = ^{unused_corrected, unused_uncorrectable};

  // operation store: three copies in distributed RAM, each written by its own lane; the second read port gives the
  // block and page that the slot's entry held before an operation is taken
  logic [2:0]                       store_write;
  logic [2:0][2:0]                  store_write_address, store_read_address;
  logic [2:0][OPERATION_BITS-1:0]   store_operation;
  map_parameters_t [2:0]            store_map;
  logic [2:0][PAGE_ID_BITS-1:0]     store_page;

  for (genvar k = 0; k < 3; k++) begin : store
    logic [STORE_BITS-1:0] cells [8];
    store_entry_t written, read;
    operation_t   last_operation;
    logic         unused_last;

`ifndef SYNTHESIS
    initial for (int i = 0; i < 8; i++) cells[i] = '0;
`endif

    assign written.operation.code = op[k].code;
    assign written.operation.block = op[k].block;
    assign written.operation.page = op[k].page;
    assign written.operation.sector = op[k].sector;
    assign written.operation.tag = op[k].tag;
    assign written.operation.slot_valid = op[k].slot_valid;
    assign written.map.page_sequence = op[k].page_sequence;
    assign written.map.next_die = op[k].next_die;

    always_ff @(posedge clk) if (store_write[k]) cells[store_write_address[k]] <= written;

    assign read = cells[store_read_address[k]];
    assign last_operation = cells[store_write_address[k]][STORE_BITS-1 -: OPERATION_BITS];
    assign store_operation[k] = read.operation;
    assign store_map[k] = read.map;
    assign store_page[k] = {last_operation.block, last_operation.page};
    assign unused_last = ^{last_operation.code, last_operation.sector, last_operation.tag, last_operation.slot_valid};
  end

  // busy polls of each die, three copies in distributed RAM written by their own lanes
  logic [2:0]       poll_die, poll_write;
  logic [2:0][9:0]  poll_write_value, poll_count;

  for (genvar k = 0; k < 3; k++) begin : polls
    logic [9:0] cells [2];

`ifndef SYNTHESIS
    initial for (int i = 0; i < 2; i++) cells[i] = '0;
`endif

    always_ff @(posedge clk) if (poll_write[k]) cells[poll_die[k]] <= poll_write_value[k];
    assign poll_count[k] = cells[poll_die[k]];
  end

  // sector code
  logic [2:0]       encoder_start, encoder_valid, encoder_last;
  logic [7:0]       encoder_byte;
  logic [2:0]       parity_valid, parity_ready, parity_last, encoder_done, guard_error;
  logic [7:0]       parity_byte;


  bch_encoder encoder (
    .clk,
    .rst         (rst_sequencer),
    .start       (encoder_start),
    .in_valid    (encoder_valid),
    .in_byte     (encoder_byte),
    .in_last     (encoder_last),
    .parity_valid,
    .parity_ready,
    .parity_byte,
    .parity_last,
    .done        (encoder_done),
    .guard_error
  );

  logic unused_parity_last;
  assign unused_parity_last = ^parity_last;

  // the RAM word is corrected once on its way into the source register, which then feeds the lanes through no other
  // cell and shifts down a byte for each byte taken
  logic [63:0] source_word;
  logic [2:0]  source_load, source_shift;
  logic        source_load_voted, source_shift_voted;
  logic [71:0] flip;

  assign source_load_voted = `SSR_MAJ(source_load[0], source_load[1], source_load[2]);
  assign source_shift_voted = `SSR_MAJ(source_shift[0], source_shift[1], source_shift[2]);
  assign flip = secded_pkg::secded_flip(secded_pkg::secded_syndrome(ram_rdata));

  logic unused_check_flip;
  assign unused_check_flip = ^flip[71:64];

  // the encoder takes a byte the cycle after it left; an upset in this register only makes the flash copy of that
  // byte disagree with its parity, which the sector code corrects on the way back
  always_ff @(posedge clk) encoder_byte <= source_word[7:0];

  always_ff @(posedge clk) begin
    if (source_load_voted) source_word <= ram_rdata[63:0] ^ flip[63:0];
    else if (source_shift_voted) source_word <= {8'h00, source_word[63:8]};
  end

  // micro-operations to the PHY and read bytes back
  logic [2:0]                  micro_valid, micro_ready, phy_micro_valid, phy_micro_ready;
  logic [2:0][MICRO_BITS-1:0]  micro, phy_micro;
  logic [2:0][7:0]             map_data;
  logic [2:0]                  read_valid, read_ready, capture, capture_ready;
  logic [2:0][7:0]             read_byte;

  async_fifo_tmr #(.W(MICRO_BITS), .DEPTH(MICRO_FIFO_DEPTH)) micro_fifo (
    .wclk  (clk),
    .wrst  (rst_sequencer),
    .wvalid(micro_valid),
    .wready(micro_ready),
    .wdata ({3{micro[0]}}),
    .rclk  (clk_flash),
    .rrst  (rst_phy),
    .rvalid(phy_micro_valid),
    .rready(phy_micro_ready),
    .rdata (phy_micro)
  );

  async_fifo_tmr #(.W(8), .DEPTH(READ_FIFO_DEPTH)) read_fifo (
    .wclk  (clk_flash),
    .wrst  (rst_phy),
    .wvalid(capture),
    .wready(capture_ready),
    .wdata ({3{dq_i}}),
    .rclk  (clk),
    .rrst  (rst_sequencer),
    .rvalid(read_valid),
    .rready(read_ready),
    .rdata (read_byte)
  );

  // lane 0 forms the micro-operations for all three copies
  logic unused_micro;

  assign unused_micro = ^{micro[2:1], map_data[2:1]};

  // the sequencer requests no more bytes than the read FIFO has room for
  logic unused_capture_ready;
  assign unused_capture_ready = ^capture_ready;

  // sequencer
  sequencer_state_t [2:0]  sequencer_state;
  sequencer_events_t [2:0] events;
  logic [2:0]              byte_write, byte_zero, map_write;
  logic [2:0][2:0]         byte_position;
  logic [7:0]              check;

  for (genvar k = 0; k < 3; k++) begin : tmr
    flash_sequencer_lane #(
      .LANE           (k),
      .CHANNEL        (CHANNEL),
      .PAGES_PER_BLOCK(PAGES_PER_BLOCK),
      .BLOCKS_PER_DIE (BLOCKS_PER_DIE),
      .POLL_TICK_CYCLES(POLL_TICK_CYCLES)
    ) lane (
      .clk,
      .rst                (rst_sequencer[k]),
      .state_peer_a       (sequencer_state[(k + 1) % 3]),
      .state_peer_b       (sequencer_state[(k + 2) % 3]),
      .state_own          (sequencer_state[k]),
      .op_valid           (op_valid[k]),
      .op_ready           (op_ready[k]),
      .op                 (op[k]),
      .done_valid         (done_valid[k]),
      .done               (done[k]),
      .store_write        (store_write[k]),
      .store_write_address(store_write_address[k]),
      .store_read_address (store_read_address[k]),
      .store_operation,
      .store_map,
      .store_page,
      .poll_die           (poll_die[k]),
      .poll_write         (poll_write[k]),
      .poll_write_value   (poll_write_value[k]),
      .poll_count,
      .pb_valid           (pb_valid[k]),
      .pb_ready           (pb_ready[k]),
      .pb_last            (pb_last[k]),
      .pb_slot            (pb_slot[k]),
      .pb_free            (pb_free[k]),
      .ram_we             (ram_we[k]),
      .ram_waddr          (ram_waddr[k]),
      .ram_re             (ram_re[k]),
      .ram_raddr          (ram_raddr[k]),
      .source_word,
      .source_load        (source_load[k]),
      .source_shift       (source_shift[k]),
      .encoder_start      (encoder_start[k]),
      .encoder_valid      (encoder_valid[k]),
      .encoder_last       (encoder_last[k]),
      .parity_valid       (parity_valid[k]),
      .parity_ready       (parity_ready[k]),
      .parity_byte,
      .encoder_done       (encoder_done[k]),
      .guard_error        (guard_error[k]),
      .micro_valid        (micro_valid[k]),
      .micro_ready        (micro_ready[k]),
      .micro_formed       (micro[k]),
      .read_valid         (read_valid[k]),
      .read_ready         (read_ready[k]),
      .read_byte          (read_byte[k]),
      .rd_valid           (rd_valid[k]),
      .rd_ready           (rd_ready[k]),
      .rd_last            (rd_last[k]),
      .rd_tag             (rd_tag[k]),
      .map_check          (check),
      .map_data           (map_data[k]),
      .byte_write         (byte_write[k]),
      .byte_zero          (byte_zero[k]),
      .map_write          (map_write[k]),
      .byte_position      (byte_position[k]),
      .events             (events[k])
    );
  end

  // read bytes shift into the one word register as they leave the FIFO
  logic        byte_write_voted, byte_zero_voted, map_write_voted;
  logic [2:0]  byte_position_voted;
  logic [7:0]  read_byte_voted, shift_byte;
  logic [63:0] read_data;

  assign byte_write_voted = `SSR_MAJ(byte_write[0], byte_write[1], byte_write[2]);
  assign byte_zero_voted = `SSR_MAJ(byte_zero[0], byte_zero[1], byte_zero[2]);
  assign map_write_voted = `SSR_MAJ(map_write[0], map_write[1], map_write[2]);
  assign byte_position_voted = `SSR_MAJ(byte_position[0], byte_position[1], byte_position[2]);
  assign read_byte_voted = `SSR_MAJ(read_byte[0], read_byte[1], read_byte[2]);

  assign shift_byte = byte_zero_voted ? 8'h00 : read_byte_voted;

  always_ff @(posedge clk) if (byte_write_voted) read_data <= {shift_byte, read_data[63:8]};

  // check byte of a read word or a page-map word, built as its bytes move; the sum is linear in every bit it holds,
  // so an upset in this single register is one wrong check bit of the finished word, which the reader corrects
  logic [7:0] check_byte;

  assign check_byte = byte_write_voted ? shift_byte : map_data[0];

  always_ff @(posedge clk) begin
    if (byte_write_voted || map_write_voted)
      check <= (byte_position_voted == 3'd0 ? 8'd0 : check) ^ check_part(byte_position_voted, check_byte);
  end

  assign rd_word = {check, read_data};

  // registers, counters in the bank
  register_state_t [2:0]         register_state;
  logic [2:0]                    wp_n_lane, busy_event, read_request, clear;
  logic [2:0][3:0]               read_index;
  logic [2:0][COUNTER_BITS-1:0]  read_value;
  logic [2:0][COUNTERS-1:0]      counter_events;

  if (1) begin : registers
    for (genvar k = 0; k < 3; k++) begin : tmr
      flash_registers_lane lane (
        .clk,
        .rst         (rst[k]),
        .state_peer_a(register_state[(k + 1) % 3]),
        .state_peer_b(register_state[(k + 2) % 3]),
        .state_own   (register_state[k]),
        .rb_sel      (rb_sel[k]),
        .rb_write    (rb_write[k]),
        .rb_addr     (rb_addr[k]),
        .rb_wdata    (rb_wdata[k]),
        .rb_rdata    (rb_rdata[k]),
        .bus_busy    (events[k].bus_busy),
        .busy_event  (busy_event[k]),
        .read_request(read_request[k]),
        .read_index  (read_index[k]),
        .read_value  (read_value[k]),
        .clear       (clear[k]),
        .wp_n        (wp_n_lane[k])
      );

      assign counter_events[k][COUNT_PAGES_PROGRAMMED] = events[k].page_programmed;
      assign counter_events[k][COUNT_PROGRAM_FAILURES] = events[k].program_failure;
      assign counter_events[k][COUNT_ERASE_FAILURES] = events[k].erase_failure;
      assign counter_events[k][COUNT_SECTORS_RESENT] = events[k].sector_resent;
      assign counter_events[k][COUNT_STATUS_POLLS] = events[k].status_poll;
      assign counter_events[k][COUNT_TIMEOUTS] = events[k].timeout;
      assign counter_events[k][COUNT_BUS_BUSY] = busy_event[k];
      assign counter_events[k][COUNT_SCRUB_CORRECTED] = scrub_single[k];
      assign counter_events[k][COUNT_SCRUB_UNCORRECTABLE] = scrub_double[k];
    end
  end

  counter_bank #(.COUNTERS(COUNTERS), .WIDTH(COUNTER_BITS)) counters (
    .clk,
    .rst,
    .events      (counter_events),
    .clear,
    .read_request,
    .read_index,
    .read_value
  );

  assign wp_n = `SSR_MAJ(wp_n_lane[0], wp_n_lane[1], wp_n_lane[2]);

  // PHY
  phy_state_t [2:0] phy_state;

  if (1) begin : phy
    for (genvar k = 0; k < 3; k++) begin : tmr
      flash_phy_lane lane (
        .clk         (clk_flash),
        .rst         (rst_phy[k]),
        .state_peer_a(phy_state[(k + 1) % 3]),
        .state_peer_b(phy_state[(k + 2) % 3]),
        .state_own   (phy_state[k]),
        .micro_valid (phy_micro_valid[k]),
        .micro       (phy_micro[k]),
        .micro_ready (phy_micro_ready[k]),
        .capture     (capture[k])
      );
    end
  end

  // pins, voted next to the I/O registers
  assign dq_o = `SSR_MAJ(phy_state[0].dq, phy_state[1].dq, phy_state[2].dq);
  assign dq_oe = `SSR_MAJ(phy_state[0].dq_oe, phy_state[1].dq_oe, phy_state[2].dq_oe);
  assign cle = `SSR_MAJ(phy_state[0].cle, phy_state[1].cle, phy_state[2].cle);
  assign ale = `SSR_MAJ(phy_state[0].ale, phy_state[1].ale, phy_state[2].ale);
  assign we_n = `SSR_MAJ(phy_state[0].we_n, phy_state[1].we_n, phy_state[2].we_n);
  assign re_n = `SSR_MAJ(phy_state[0].re_n, phy_state[1].re_n, phy_state[2].re_n);
  assign ce_n = `SSR_MAJ(phy_state[0].ce_n, phy_state[1].ce_n, phy_state[2].ce_n);

endmodule
