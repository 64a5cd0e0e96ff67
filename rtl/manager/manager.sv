`include "ssr_defs.svh"

module manager
  import ssr_pkg::*;
#(
  parameter int BLOCKS_PER_DIE = 4096,
  parameter int PAGES_PER_BLOCK = 128,
  parameter int CYCLES_PER_MS = 75000
) (
  input  logic                   clk,
  input  logic [2:0]             rst,

  // page buffer fill, to the record router
  output logic [2:0]             fill_valid,
  output logic [2:0][2:0]        fill_channel,
  output logic [2:0][3:0]        fill_slot,
  input  logic [2:0]             sector_done,
  input  logic [5:0][2:0]        pb_free,

  // flash operations, one bus shared by the channels
  output logic [5:0][2:0]        op_valid,
  input  logic [5:0][2:0]        op_ready,
  output flash_op_t [2:0]        op,
  input  logic [5:0][2:0]        done_valid,
  input  flash_done_t [5:0][2:0] done,

  // page maps and markers from the playback router
  input  logic [2:0]             map_valid,
  output logic [2:0]             map_ready,
  input  logic [71:0]            map_word,
  input  logic [2:0]             map_last,
  input  logic [2:0][2:0]        map_channel,

  // playback decoders
  input  logic [1:0][2:0][7:0]   free_slots,

  // ingest buffers
  input  logic [5:0][2:0]        ingest_idle,
  output logic [2:0]             ingest_flush,

  // register bus, window 0x01
  input  logic [2:0]             rb_sel,
  input  logic [2:0]             rb_write,
  input  logic [2:0][7:0]        rb_addr,
  input  logic [2:0][31:0]       rb_wdata,
  output logic [2:0][31:0]       rb_rdata
);

  // table RAM: bad-block table, then die, program, position and counter words
  localparam int WORDS_PER_DIE = (BLOCKS_PER_DIE + 31) / 32;
  localparam int RECORD_BASE = ((DIES * WORDS_PER_DIE + 127) / 128) * 128;
  localparam int DEPTH = (RECORD_BASE + 128 <= 512) ? 512 : (1 << $clog2(RECORD_BASE + 128));
  localparam int AW = $clog2(DEPTH);

  logic [2:0]         ram_we, ram_re;
  logic [2:0][AW-1:0] ram_waddr, ram_raddr;
  logic [2:0][71:0]   ram_wdata;
  logic [63:0]        write_data;
  logic [71:0]        ram_coded;

  // the write word is formed once, outside the lanes, from the voted state and registered after its encoder
  always_ff @(posedge clk) ram_coded <= secded_pkg::secded_encode(write_data);

  assign ram_wdata = {3{ram_coded}};
  logic [71:0]        ram_rdata;
  logic [2:0][15:0]   scrub_corrected, scrub_uncorrectable;

  ram_secded #(.DEPTH(DEPTH)) tables (
    .clk,
    .rst,
    .we                 (ram_we),
    .waddr              (ram_waddr),
    .wdata              (ram_wdata),
    .re                 (ram_re),
    .raddr              (ram_raddr),
    .rdata              (ram_rdata),
    .scrub_corrected,
    .scrub_uncorrectable
  );

  // page-map bytes are gathered outside the lanes, because every map word carries its own code and a flip in
  // the gathered bytes is corrected with it; the shift and byte choice are voted here
  logic [2:0]       map_shift;
  logic [2:0][2:0]  map_byte_index;
  logic [71:0]      map_assembly;
  logic             map_shift_voted;
  logic [2:0]       map_byte_voted;

  assign map_shift_voted = `SSR_MAJ(map_shift[0], map_shift[1], map_shift[2]);
  assign map_byte_voted = `SSR_MAJ(map_byte_index[0], map_byte_index[1], map_byte_index[2]);

  always_ff @(posedge clk) if (map_shift_voted) map_assembly <= {map_word[8 * map_byte_voted +: 8], map_assembly[71:8]};

  // the table word or the map word is registered once, outside the lanes, in its code, so that no shared cell
  // feeds a lane flop; each lane decodes the register itself
  logic [2:0]  source_table;
  logic [71:0] word_source;

  always_ff @(posedge clk)
    word_source <= `SSR_MAJ(source_table[0], source_table[1], source_table[2]) ? ram_rdata : map_assembly;

  // cursors, sequences and counters in three copies of distributed RAM, each lane votes the three on read
  logic [2:0]       record_we;
  logic [2:0][3:0]  record_waddr, record_raddr;
  logic [2:0][31:0] record_wdata, record_q;

  for (genvar k = 0; k < 3; k++) begin : records
    logic [31:0] cells [16];

`ifndef SYNTHESIS
    initial for (int i = 0; i < 16; i++) cells[i] = '0;
`endif

    always_ff @(posedge clk) if (record_we[k]) cells[record_waddr[k]] <= record_wdata[k];
    assign record_q[k] = cells[record_raddr[k]];
  end

  // class of the operation in flight on each die, likewise
  logic [2:0]       class_we;
  logic [2:0][3:0]  class_address;
  manager_pkg::die_class_t [2:0] class_wdata;
  logic [2:0][2:0]  class_q;

  for (genvar k = 0; k < 3; k++) begin : class_store
    logic [2:0] cells [16];

`ifndef SYNTHESIS
    initial for (int i = 0; i < 16; i++) cells[i] = '0;
`endif

    always_ff @(posedge clk) if (class_we[k]) cells[class_address[k]] <= class_wdata[k];
    assign class_q[k] = cells[class_address[k]];
  end

  // sector slots still to read of each stream, likewise
  logic [2:0]       slot_we, slot_address;
  logic [2:0][15:0] slot_wdata, slot_q;

  for (genvar k = 0; k < 3; k++) begin : slot_store
    logic [15:0] cells [16];

`ifndef SYNTHESIS
    initial for (int i = 0; i < 16; i++) cells[i] = '0;
`endif

    // sixteen words, so that the store maps onto distributed RAM
    always_ff @(posedge clk) if (slot_we[k]) cells[{3'd0, slot_address[k]}] <= slot_wdata[k];
    assign slot_q[k] = cells[{3'd0, slot_address[k]}];
  end

  manager_pkg::state_t [2:0] state;

  // the write word needs one voted state, lane 0's
  /* verilator lint_off UNUSEDSIGNAL */
  manager_pkg::state_t [2:0] state_voted;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < 3; k++) begin : tmr
    logic [5:0]             lane_pb_free, lane_op_valid, lane_op_ready, lane_done_valid, lane_idle;
    flash_done_t [5:0]      lane_done;
    logic [1:0][7:0]        lane_free_slots;

    for (genvar c = 0; c < 6; c++) begin : channel
      assign lane_pb_free[c] = pb_free[c][k];
      assign lane_op_ready[c] = op_ready[c][k];
      assign lane_done_valid[c] = done_valid[c][k];
      assign lane_done[c] = done[c][k];
      assign lane_idle[c] = ingest_idle[c][k];
      assign op_valid[c][k] = lane_op_valid[c];
    end
    assign lane_free_slots = {free_slots[1][k], free_slots[0][k]};

    manager_lane #(
      .BLOCKS_PER_DIE (BLOCKS_PER_DIE),
      .PAGES_PER_BLOCK(PAGES_PER_BLOCK),
      .CYCLES_PER_MS  (CYCLES_PER_MS),
      .AW             (AW),
      .WORDS_PER_DIE  (WORDS_PER_DIE),
      .RECORD_BASE    (RECORD_BASE)
    ) lane (
      .clk,
      .rst               (rst[k]),
      .state_peer_a      (state[(k + 1) % 3]),
      .state_peer_b      (state[(k + 2) % 3]),
      .state_own         (state[k]),
      .state_voted       (state_voted[k]),
      .fill_valid        (fill_valid[k]),
      .fill_channel      (fill_channel[k]),
      .fill_slot         (fill_slot[k]),
      .sector_done       (sector_done[k]),
      .pb_free           (lane_pb_free),
      .op_valid          (lane_op_valid),
      .op_ready          (lane_op_ready),
      .op                (op[k]),
      .done_valid        (lane_done_valid),
      .done              (lane_done),
      .map_valid         (map_valid[k]),
      .map_ready         (map_ready[k]),
      .map_marker        (map_word[7:0]),
      .map_last          (map_last[k]),
      .map_channel       (map_channel[k]),
      .free_slots        (lane_free_slots),
      .ingest_idle       (lane_idle),
      .ingest_flush      (ingest_flush[k]),
      .rb_sel            (rb_sel[k]),
      .rb_write          (rb_write[k]),
      .rb_addr           (rb_addr[k]),
      .rb_wdata          (rb_wdata[k]),
      .rb_rdata          (rb_rdata[k]),
      .ram_we            (ram_we[k]),
      .ram_waddr         (ram_waddr[k]),
      .ram_re            (ram_re[k]),
      .ram_raddr         (ram_raddr[k]),
      .source_table      (source_table[k]),
      .word_source,
      .map_shift         (map_shift[k]),
      .map_byte_index    (map_byte_index[k]),
      .class_we          (class_we[k]),
      .class_wdata       (class_wdata[k]),
      .class_address     (class_address[k]),
      .class_q,
      .slot_we           (slot_we[k]),
      .slot_wdata        (slot_wdata[k]),
      .slot_address      (slot_address[k]),
      .slot_q,
      .record_we         (record_we[k]),
      .record_waddr      (record_waddr[k]),
      .record_wdata      (record_wdata[k]),
      .record_raddr      (record_raddr[k]),
      .record_q,
      .scrub_corrected   (scrub_corrected[k]),
      .scrub_uncorrectable(scrub_uncorrectable[k])
    );
  end

  // write word of the table RAM from the voted state and the voted inputs
  logic [5:0]        voted_pb_free, voted_op_ready, voted_done_valid, voted_idle;
  flash_done_t [5:0] voted_done;
  logic [1:0][7:0]   voted_free_slots;

  for (genvar c = 0; c < 6; c++) begin : vote_channel
    assign voted_pb_free[c] = `SSR_MAJ(pb_free[c][0], pb_free[c][1], pb_free[c][2]);
    assign voted_op_ready[c] = `SSR_MAJ(op_ready[c][0], op_ready[c][1], op_ready[c][2]);
    assign voted_done_valid[c] = `SSR_MAJ(done_valid[c][0], done_valid[c][1], done_valid[c][2]);
    assign voted_done[c] = flash_done_t'(`SSR_MAJ(done[c][0], done[c][1], done[c][2]));
    assign voted_idle[c] = `SSR_MAJ(ingest_idle[c][0], ingest_idle[c][1], ingest_idle[c][2]);
  end

  for (genvar s = 0; s < 2; s++) begin : vote_stream
    assign voted_free_slots[s] = `SSR_MAJ(free_slots[s][0], free_slots[s][1], free_slots[s][2]);
  end

  /* verilator lint_off PINCONNECTEMPTY */
  manager_engine #(
    .BLOCKS_PER_DIE (BLOCKS_PER_DIE),
    .PAGES_PER_BLOCK(PAGES_PER_BLOCK),
    .CYCLES_PER_MS  (CYCLES_PER_MS),
    .AW             (AW),
    .WORDS_PER_DIE  (WORDS_PER_DIE),
    .RECORD_BASE    (RECORD_BASE),
    .SHARED         (1'b1)
  ) writer (
    .clk,
    .rst               (`SSR_MAJ(rst[0], rst[1], rst[2])),
    .state_peer_a      ('0),
    .state_peer_b      ('0),
    .state_voted_in    (state_voted[0]),
    .state_own         (),
    .state_voted       (),
    .fill_valid        (),
    .fill_channel      (),
    .fill_slot         (),
    .sector_done       (`SSR_MAJ(sector_done[0], sector_done[1], sector_done[2])),
    .pb_free           (voted_pb_free),
    .op_valid          (),
    .op_ready          (voted_op_ready),
    .op                (),
    .done_valid        (voted_done_valid),
    .done              (voted_done),
    .map_valid         (`SSR_MAJ(map_valid[0], map_valid[1], map_valid[2])),
    .map_ready         (),
    .map_marker        (map_word[7:0]),
    .map_last          (`SSR_MAJ(map_last[0], map_last[1], map_last[2])),
    .map_channel       (`SSR_MAJ(map_channel[0], map_channel[1], map_channel[2])),
    .free_slots        (voted_free_slots),
    .ingest_idle       (voted_idle),
    .ingest_flush      (),
    .rb_sel            (`SSR_MAJ(rb_sel[0], rb_sel[1], rb_sel[2])),
    .rb_write          (`SSR_MAJ(rb_write[0], rb_write[1], rb_write[2])),
    .rb_addr           (`SSR_MAJ(rb_addr[0], rb_addr[1], rb_addr[2])),
    .rb_wdata          (`SSR_MAJ(rb_wdata[0], rb_wdata[1], rb_wdata[2])),
    .rb_rdata          (),
    .ram_we            (),
    .ram_waddr         (),
    .write_data,
    .ram_re            (),
    .ram_raddr         (),
    .source_table      (),
    .word_source,
    .map_shift         (),
    .map_byte_index    (),
    .class_we          (),
    .class_wdata       (),
    .class_address     (),
    .class_q,
    .slot_we           (),
    .slot_wdata        (),
    .slot_address      (),
    .slot_q,
    .record_we         (),
    .record_waddr      (),
    .record_wdata      (),
    .record_raddr      (),
    .record_q,
    .scrub_corrected   (scrub_corrected[0]),
    .scrub_uncorrectable(scrub_uncorrectable[0])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

(* keep_hierarchy *)
module manager_lane
  import ssr_pkg::*;
  import manager_pkg::*;
#(
  parameter int BLOCKS_PER_DIE = 4096,
  parameter int PAGES_PER_BLOCK = 128,
  parameter int CYCLES_PER_MS = 75000,
  parameter int AW = 11,
  parameter int WORDS_PER_DIE = 128,
  parameter int RECORD_BASE = 1536
) (
  input  logic              clk,
  input  logic              rst,
  input  state_t            state_peer_a,
  input  state_t            state_peer_b,
  output state_t            state_own,
  output state_t            state_voted,
  output logic              fill_valid,
  output logic [2:0]        fill_channel,
  output logic [3:0]        fill_slot,
  input  logic              sector_done,
  input  logic [5:0]        pb_free,
  output logic [5:0]        op_valid,
  input  logic [5:0]        op_ready,
  output flash_op_t         op,
  input  logic [5:0]        done_valid,
  input  flash_done_t [5:0] done,
  input  logic              map_valid,
  output logic              map_ready,
  input  logic [7:0]        map_marker,
  input  logic              map_last,
  input  logic [2:0]        map_channel,
  input  logic [1:0][7:0]   free_slots,
  input  logic [5:0]        ingest_idle,
  output logic              ingest_flush,
  input  logic              rb_sel,
  input  logic              rb_write,
  input  logic [7:0]        rb_addr,
  input  logic [31:0]       rb_wdata,
  output logic [31:0]       rb_rdata,
  output logic              ram_we,
  output logic [AW-1:0]     ram_waddr,
  output logic              ram_re,
  output logic [AW-1:0]     ram_raddr,
  output logic              source_table,
  input  logic [71:0]       word_source,
  output logic              map_shift,
  output logic [2:0]        map_byte_index,
  output logic              class_we,
  output die_class_t        class_wdata,
  output logic [3:0]        class_address,
  input  logic [2:0][2:0]   class_q,
  output logic              slot_we,
  output logic [15:0]       slot_wdata,
  output logic              slot_address,
  input  logic [2:0][15:0]  slot_q,
  output logic              record_we,
  output logic [3:0]        record_waddr,
  output logic [31:0]       record_wdata,
  output logic [3:0]        record_raddr,
  input  logic [2:0][31:0]  record_q,
  input  logic [15:0]       scrub_corrected,
  input  logic [15:0]       scrub_uncorrectable
);

  // the write word of this copy is not used, the body forms it once from the voted state
  /* verilator lint_off PINCONNECTEMPTY */
  manager_engine #(
    .BLOCKS_PER_DIE (BLOCKS_PER_DIE),
    .PAGES_PER_BLOCK(PAGES_PER_BLOCK),
    .CYCLES_PER_MS  (CYCLES_PER_MS),
    .AW             (AW),
    .WORDS_PER_DIE  (WORDS_PER_DIE),
    .RECORD_BASE    (RECORD_BASE),
    .SHARED         (1'b0)
  ) engine (
    .state_voted_in ('0),
    .write_data     (),
    .*
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

module manager_engine
  import ssr_pkg::*;
  import manager_pkg::*;
#(
  parameter int BLOCKS_PER_DIE = 4096,
  parameter int PAGES_PER_BLOCK = 128,
  parameter int CYCLES_PER_MS = 75000,
  parameter int AW = 11,
  parameter int WORDS_PER_DIE = 128,
  parameter int RECORD_BASE = 1536,
  parameter bit SHARED = 1'b0
) (
  input  logic              clk,
  input  logic              rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  state_t            state_peer_a,
  input  state_t            state_peer_b,
  input  state_t            state_voted_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output state_t            state_own,
  output state_t            state_voted,
  output logic              fill_valid,
  output logic [2:0]        fill_channel,
  output logic [3:0]        fill_slot,
  input  logic              sector_done,
  input  logic [5:0]        pb_free,
  output logic [5:0]        op_valid,
  input  logic [5:0]        op_ready,
  output flash_op_t         op,
  input  logic [5:0]        done_valid,
  input  flash_done_t [5:0] done,
  input  logic              map_valid,
  output logic              map_ready,
  input  logic [7:0]        map_marker,
  input  logic              map_last,
  input  logic [2:0]        map_channel,
  input  logic [1:0][7:0]   free_slots,
  input  logic [5:0]        ingest_idle,
  output logic              ingest_flush,
  input  logic              rb_sel,
  input  logic              rb_write,
  input  logic [7:0]        rb_addr,
  input  logic [31:0]       rb_wdata,
  output logic [31:0]       rb_rdata,
  output logic              ram_we,
  output logic [AW-1:0]     ram_waddr,
  output logic [63:0]       write_data,
  output logic              ram_re,
  output logic [AW-1:0]     ram_raddr,
  output logic              source_table,
  input  logic [71:0]       word_source,
  output logic              map_shift,
  output logic [2:0]        map_byte_index,
  output logic              class_we,
  output die_class_t        class_wdata,
  output logic [3:0]        class_address,
  input  logic [2:0][2:0]   class_q,
  output logic              slot_we,
  output logic [15:0]       slot_wdata,
  output logic              slot_address,
  input  logic [2:0][15:0]  slot_q,
  output logic              record_we,
  output logic [3:0]        record_waddr,
  output logic [31:0]       record_wdata,
  output logic [3:0]        record_raddr,
  input  logic [2:0][31:0]  record_q,
  input  logic [15:0]       scrub_corrected,
  input  logic [15:0]       scrub_uncorrectable
);

  localparam logic [12:0] BLOCKS = 13'(BLOCKS_PER_DIE);
  localparam logic [7:0] PAGES = 8'(PAGES_PER_BLOCK);
  localparam int SETTLE_CYCLES = 8;
  localparam int DIE_BASE = RECORD_BASE;
  localparam int PROGRAM_BASE = RECORD_BASE + 16;
  localparam int POSITION_BASE = RECORD_BASE + 32;
  localparam int TABLE_BASE = RECORD_BASE + 96;
  localparam int SEARCH_BASE = RECORD_BASE + 112;

  function automatic logic [AW-1:0] bbt_address(input logic [3:0] die, input logic [7:0] word);
    return AW'(int'(die) * WORDS_PER_DIE + int'(word));
  endfunction

  function automatic logic [AW-1:0] die_address(input logic [3:0] die);
    return AW'(DIE_BASE + int'(die));
  endfunction

  function automatic logic [AW-1:0] program_address(input logic [3:0] die);
    return AW'(PROGRAM_BASE + int'(die));
  endfunction

  function automatic logic [AW-1:0] position_address(input logic stream, input logic [3:0] die);
    return AW'(POSITION_BASE + 16 * int'(stream) + int'(die));
  endfunction

  function automatic logic [AW-1:0] job_address(input logic search, input logic [3:0] die);
    return AW'((search ? SEARCH_BASE : TABLE_BASE) + int'(die));
  endfunction

  function automatic logic [12:0] middle_block(input logic [12:0] low, input logic [12:0] high);
    return 13'(({1'b0, low} + {1'b0, high}) >> 1);
  endfunction

  function automatic logic [7:0] middle_page(input logic [7:0] low, input logic [7:0] high);
    return 8'(({1'b0, low} + {1'b0, high}) >> 1);
  endfunction

  function automatic logic die_ready(input logic [1:0] state);
    return state == SLOT_ERASED;
  endfunction

  function automatic logic die_maintain(input logic [1:0] state, input logic [1:0] ahead_state);
    return state != SLOT_EXHAUSTED &&
           !(state == SLOT_ERASED && (ahead_state == SLOT_ERASED || ahead_state == SLOT_EXHAUSTED));
  endfunction

  function automatic logic written_before(input logic [12:0] block, input logic [7:0] page,
                                          input logic [12:0] write_block, input logic [7:0] write_page);
    return block < write_block || (block == write_block && page < write_page);
  endfunction

  state_t voted, next;

  assign state_voted = voted;

  // the shared copy forming the write word takes the state that lane 0 has voted
  if (SHARED) begin : vote_lanes
    assign voted = state_voted_in;
  end else begin : vote_own
    assign voted = state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));
  end

  // plain copies of the voted vectors, indexed below
  logic [11:0] v_busy;
  logic [11:0] v_reset_needed;
  logic [11:0] v_done_pending;
  logic [11:0] v_done_fail;
  logic [11:0] v_ready;
  logic [11:0] v_maintain;
  logic [11:0] v_job_active;
  logic [5:0] v_map_busy;
  logic [5:0] v_map_ce;
  logic [5:0] v_map_owner;
  logic [5:0] v_buffer_used;
  logic [5:0] v_next_ce;
  stream_t [1:0] v_streams;
  assign v_busy = voted.busy;
  assign v_reset_needed = voted.reset_needed;
  assign v_done_pending = voted.done_pending;
  assign v_done_fail = voted.done_fail;
  assign v_ready = voted.ready;
  assign v_maintain = voted.maintain;
  assign v_job_active = voted.job_active;
  assign v_map_busy = voted.map_busy;
  assign v_map_ce = voted.map_ce;
  assign v_map_owner = voted.map_owner;
  assign v_buffer_used = voted.buffer_used;
  assign v_next_ce = voted.next_ce;
  assign v_streams = voted.streams;

  logic [1:0] voted_stream_active;
  logic [2:0] engine_channel;
  assign engine_channel = voted.die[3:1];
  assign voted_stream_active = {v_streams[1].active, v_streams[0].active};

  // stream the engine works on, one selection shared by the engine steps
  /* verilator lint_off UNUSEDSIGNAL */
  stream_t engine_stream;
  /* verilator lint_on UNUSEDSIGNAL */
  assign engine_stream = v_streams[voted.stream];

  // one decoder for the table word and the page-map word, the map waits while a table step runs
  // the table RAM's scrubber counts its errors and a corrected map word needs no action
  /* verilator lint_off UNUSEDSIGNAL */
  secded_pkg::secded_result_t word_check;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        table_step;
  logic [63:0] table_word;

  // the decoded word is registered in the lane without a vote, because it depends on the lane's inputs only and an
  // upset in one copy is outvoted in the state it feeds; the source register takes the table word from the cycle
  // after a read until the last table step, so a map word waits for a cycle without one
  assign table_step = voted.engine[5];
  assign source_table = table_step || voted.read_wait != 2'd0;

  // the shared copy keeps the word in its code in the register and decodes after it
  if (SHARED) begin : decode_after
    logic [71:0] coded;

    always_ff @(posedge clk) coded <= word_source;

    assign word_check = secded_pkg::secded_decode(coded);
  end else begin : decode_before
    always_ff @(posedge clk) word_check <= secded_pkg::secded_decode(word_source);
  end

  assign table_word = word_check.data;

  // what the operation in flight on the engine's die is for
  die_class_t class_word;

  assign class_address = voted.die;
  assign class_wdata = die_class(voted.code);
  assign class_word = die_class_t'(`SSR_MAJ(class_q[0], class_q[1], class_q[2]));

  // slot mask still to read of the stream the engine works on
  logic [15:0] slot_word;

  assign slot_address = voted.stream;
  assign slot_word = `SSR_MAJ(slot_q[0], slot_q[1], slot_q[2]);

  // the record store address is kept in flops, a cycle ahead of its step, because the store's output feeds the
  // sequence compares
  assign record_raddr = voted.record_address;

  // record file word, voted in the lane
  logic [31:0] record_word;

  assign record_word = `SSR_MAJ(record_q[0], record_q[1], record_q[2]);

  logic all_idle;
  logic record_grant;
  logic bus_cursor_write;

  // a bus read takes the record file's read port in its data cycle and a bus write its write port, so the
  // engine steps that use the record file wait for both
  assign all_idle = &ingest_idle;

  // an ingest turns idle as the router takes its last word, up to two cycles before that sector's
  // sector_done, so a page is closed early only after the ingests have been idle with no sector_done for
  // SETTLE_CYCLES cycles, counted from the flush pulse at the earliest
  logic quiet;

  assign quiet = voted.settle == 4'(SETTLE_CYCLES);
  assign bus_cursor_write = rb_sel && rb_write && (rb_addr == REG_STREAM_CURSOR || rb_addr == REG_STREAM_CURSOR + 8'd4);
  assign record_grant = !voted.read_pending && !bus_cursor_write;

  // table port requests from the engine
  logic          engine_re;
  logic [AW-1:0] engine_raddr;
  logic          engine_we;
  logic [AW-1:0] engine_waddr;
  logic [63:0]   engine_wdata;

  always_comb begin
    ram_re = engine_re;
    ram_raddr = engine_raddr;
  end

  // write port registered in the lane and voted at the RAM, so it needs no vote of its own
  always_ff @(posedge clk or posedge rst) begin
    if (rst) ram_we <= 1'b0;
    else ram_we <= engine_we;
  end

  always_ff @(posedge clk) ram_waddr <= engine_waddr;

  assign write_data = engine_wdata;

  // erase of a die's next block waits until no stream is about to read that die
  logic [11:0] erase_allowed;

  always_comb begin
    // stream temporaries are read one field at a time
    /* verilator lint_off UNUSEDSIGNAL */
    stream_t st;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int d = 0; d < 12; d++) begin
      erase_allowed[d] = 1'b1;
      for (int i = 0; i < 2; i++) begin
        st = v_streams[i];
        if (st.active && st.mode != S_WAIT && !(st.has_last && st.previous_die == 4'(d) && st.die != 4'(d)))
          erase_allowed[d] = 1'b0;
      end
    end
  end

  // page buffer to fill next
  logic       candidate_found;
  logic [2:0] candidate_channel;
  logic [3:0] candidate_die;

  logic [11:0] v_erasing;

  assign v_erasing = voted.erasing;

  // a die that still has a good block, and the dies that may open a page now
  logic [11:0] die_alive, die_open;
  logic [5:0]  channel_alive;
  logic        follow;
  logic        last_channel;
  logic [3:0]  partner_die;

  // a page programmed before the next one opened names the die that must take the next page
  assign die_alive = v_ready | v_maintain;

  // a closed page bound to a die whose last good block was retired
  logic program_stranded;

  assign program_stranded = voted.program_pending && !die_alive[voted.program_die];
  assign follow = voted.program_follow && voted.program_next[4] && die_alive[voted.program_next[3:0]];
  assign partner_die = {voted.program_die[3:1], !voted.program_die[0]};

  // only the chip enable of the named die is compared, because no die on another channel can take a page once a
  // page has been programmed ahead of the next one
  always_comb begin
    for (int d = 0; d < 12; d++)
      die_open[d] = v_ready[d] && !v_erasing[d] && (!follow || voted.program_next[0] == 1'(d % 2));
    for (int c = 0; c < 6; c++) channel_alive[c] = die_alive[2 * c] || die_alive[2 * c + 1];
    last_channel = (channel_alive & ~(6'd1 << voted.program_die[3:1])) == '0;
  end

  // each channel judged on its own, then the first one after the last channel opened
  logic [5:0] channel_ok, channel_ce, above_last;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      logic first_ok, second_ok;
      first_ok = die_open[2 * c + int'(v_next_ce[c])];
      second_ok = die_open[2 * c + int'(!v_next_ce[c])];
      channel_ok[c] = pb_free[c] && !v_buffer_used[c] && !(voted.program_pending && voted.program_die[3:1] == 3'(c)) &&
                      (first_ok || second_ok);
      channel_ce[c] = first_ok ? v_next_ce[c] : !v_next_ce[c];
      above_last[c] = 3'(c) > voted.fill_die[3:1];
    end

    candidate_found = channel_ok != '0;
    candidate_channel = '0;
    for (int c = 5; c >= 0; c--) if (channel_ok[c]) candidate_channel = 3'(c);
    for (int c = 5; c >= 0; c--) if (channel_ok[c] && above_last[c]) candidate_channel = 3'(c);
    candidate_die = {candidate_channel, channel_ce[candidate_channel]};
  end

  // a die is blocked while it runs an operation or still needs its reset
  logic [11:0] blocked;

  assign blocked = voted.busy | voted.reset_needed;

  // engine work available
  logic       reset_work;
  logic [3:0] reset_die;
  logic       stream_work;
  logic       stream_work_id;
  logic       program_work;
  logic       maintain_work;
  logic [3:0] maintain_die;
  logic       done_work;
  logic [3:0] done_die;
  logic       job_work;
  logic [3:0] job_die;
  logic [1:0] scan_free;
  logic [1:0][3:0] scan_pick;

  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    stream_t st;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0] d;
    logic       work;
    logic [11:0] scanned;

    stream_work = 1'b0;
    stream_work_id = 1'b0;
    for (int s = 1; s >= 0; s--) begin
      st = v_streams[s];
      d = st.die;

      // a scan takes the dies in any order, so a die busy with a program does not hold it up
      scanned = st.scanned;
      scan_free[s] = 1'b0;
      scan_pick[s] = '0;
      for (int i = 11; i >= 0; i--) begin
        if (!scanned[i] && !blocked[i] && !v_map_busy[i / 2]) begin
          scan_free[s] = 1'b1;
          scan_pick[s] = 4'(i);
        end
      end

      work = 1'b0;
      if (st.active) begin
        case (st.mode)
          S_INIT: work = 1'b1;
          S_SCAN: work = !st.map_wait && scan_free[s];
          S_MAP: work = !st.map_wait && !st.hold && !blocked[d] && !v_map_busy[d[3:1]];
          S_SECTORS: work = !st.in_flight && (!st.slots_left || (free_slots[s] != '0 && !blocked[d]));
          default: work = 1'b0;
        endcase
      end
      if (work) begin
        stream_work = 1'b1;
        stream_work_id = 1'(s);
      end
    end

    program_work = voted.phase == P_RUN && voted.program_pending && voted.program_linked &&
                   v_ready[voted.program_die] && !blocked[voted.program_die];

    maintain_work = 1'b0;
    maintain_die = '0;
    for (int i = 11; i >= 0; i--) begin
      if (voted.phase == P_RUN && v_maintain[i] && !blocked[i] && (!v_ready[i] || erase_allowed[i])) begin
        maintain_work = 1'b1;
        maintain_die = 4'(i);
      end
    end

    job_work = 1'b0;
    job_die = '0;
    for (int i = 11; i >= 0; i--) begin
      if (voted.phase == P_RUN) begin
        if (v_job_active[i] && !blocked[i] && pb_free[i / 2] && !v_buffer_used[i / 2] &&
            !(voted.fill_active && voted.fill_die[3:1] == 3'(i / 2)) &&
            !(voted.program_pending && voted.program_die[3:1] == 3'(i / 2))) begin
          job_work = 1'b1;
          job_die = 4'(i);
        end
      end else if (v_job_active[i] && !blocked[i] && !v_map_busy[i / 2]) begin
        job_work = 1'b1;
        job_die = 4'(i);
      end
    end

    reset_work = 1'b0;
    reset_die = '0;
    for (int i = 11; i >= 0; i--) begin
      if (voted.phase != P_INIT && v_reset_needed[i] && !v_busy[i]) begin
        reset_work = 1'b1;
        reset_die = 4'(i);
      end
    end

    done_work = 1'b0;
    done_die = '0;
    for (int i = 11; i >= 0; i--) begin
      if (v_done_pending[i]) begin
        done_work = 1'b1;
        done_die = 4'(i);
      end
    end
  end

  // page map words as they complete
  logic [4:0] map_slot;
  logic       map_copy_b;

  assign map_copy_b = voted.parser.word_index >= 6'd18;
  assign map_byte_index = voted.parser.byte_index;
  assign map_slot = 5'(map_copy_b ? voted.parser.word_index - 6'd18 : voted.parser.word_index);

  always_comb begin
    logic [11:0] n_busy;
    logic [11:0] n_reset_needed;
    logic [11:0] n_done_pending;
    logic [11:0] n_done_fail;
    logic [11:0] n_ready;
    logic [11:0] n_maintain;
    logic [11:0] n_job_active;
    logic [11:0] n_erasing;
    logic [5:0] n_map_busy;
    logic [5:0] n_map_ce;
    logic [5:0] n_map_owner;
    logic [5:0] n_buffer_used;
    logic [5:0] n_next_ce;
    stream_t [1:0] n_streams;
    parser_t     parser;
    logic [1:0]  got;
    logic [15:0] slots;
    logic [3:0]  reserved;
    /* verilator lint_off UNUSEDSIGNAL */
    stream_t     st;
    /* verilator lint_on UNUSEDSIGNAL */
    die_record_t record;
    position_t   position;
    program_record_t lost;
    stream_t     focus;
    logic        focus_index;
    logic        focus_used;
    job_t        job;
    logic        table_page;
    logic [12:0] middle;
    logic        finish;
    logic [7:0]  page_middle;
    logic        take;
    logic        map_valid_result;
    logic [15:0] map_slots;
    logic [3:0]  map_die;
    logic        owner;
    logic [2:0]  channel;
    logic [7:0]  found_mask;
    logic [15:0] group_word;
    logic [1:0]  block_state;
    logic [4:0]  fill_count;
    logic        fill_close;
    logic        parser_clear;
    logic        die_write;
    logic        job_write;
    logic        job_search;
    block_source_t block_from;
    page_source_t page_from;
    /* verilator lint_off UNUSEDSIGNAL */
    die_record_t word_record;
    job_t        word_job;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0]  first_found;

    // temporaries start from zero in every cycle, so that none holds a value through a loop
    got = '0;
    slots = '0;
    reserved = '0;
    st = '0;
    record = '0;
    position = '0;
    lost = '0;
    job = '0;
    table_page = 1'b0;
    middle = '0;
    page_middle = '0;
    take = 1'b0;
    map_valid_result = 1'b0;
    map_slots = '0;
    map_die = '0;
    owner = '0;
    channel = '0;
    found_mask = '0;
    group_word = '0;
    block_state = '0;

    next = voted;
    n_busy = voted.busy;
    n_reset_needed = voted.reset_needed;
    n_done_pending = voted.done_pending;
    n_done_fail = voted.done_fail;
    n_ready = voted.ready;
    n_maintain = voted.maintain;
    n_job_active = voted.job_active;
    n_erasing = voted.erasing;
    n_map_busy = voted.map_busy;
    n_map_ce = voted.map_ce;
    n_map_owner = voted.map_owner;
    n_buffer_used = voted.buffer_used;
    n_next_ce = voted.next_ce;
    n_streams = voted.streams;
    finish = 1'b0;
    die_write = 1'b0;
    job_write = 1'b0;
    job_search = 1'b0;
    block_from = B_HOLD;
    page_from = G_HOLD;
    engine_re = 1'b0;
    engine_raddr = '0;
    engine_we = 1'b0;
    engine_waddr = '0;
    engine_wdata = '0;
    slot_we = 1'b0;
    slot_wdata = '0;
    class_we = 1'b0;
    record_we = 1'b0;
    record_waddr = '0;
    record_wdata = '0;
    map_ready = 1'b0;
    map_shift = 1'b0;
    next.flush_pulse = 1'b0;

    // operation results, one held a die
    for (int c = 0; c < 6; c++) begin
      if (done_valid[c]) begin
        n_done_pending[2 * c + int'(done[c].ce)] = 1'b1;
        n_done_fail[2 * c + int'(done[c].ce)] = done[c].status != STATUS_OK;
        if (done[c].status == STATUS_TIMEOUT) n_reset_needed[2 * c + int'(done[c].ce)] = 1'b1;
      end
    end

    // page map parser, one byte a cycle and one cycle to decode each map word
    parser = voted.parser;
    if (!parser.done) begin
      if (parser.full && !parser.loaded) begin
        if (!source_table) parser.loaded = 1'b1;
      end else if (parser.full && !parser.decoded) begin
        parser.decoded = 1'b1;
      end else if (parser.full) begin
        parser.full = 1'b0;
        parser.loaded = 1'b0;
        parser.decoded = 1'b0;
        if (voted.parser.word_index < 6'd36) begin
          got = parser.got;
          slots = parser.slots;
          take = !word_check.uncorrectable && (!map_copy_b || !got[map_slot[0]]);

          // a slot is read when its word says valid or decodes in neither copy; copy B decides when it decodes
          if (map_slot >= 5'd2) begin
            if (!map_copy_b || !word_check.uncorrectable)
              slots[4'(map_slot - 5'd2)] = word_check.uncorrectable || word_check.data[3];
          end else if (take) begin
            got[map_slot[0]] = 1'b1;
            if (map_slot == 5'd0) begin
              parser.magic_ok = word_check.data[15:0] == MAP_MAGIC && word_check.data[23:16] == 8'd1;
              parser.page_sequence = word_check.data[63:32];
            end else begin
              parser.next_die = {word_check.data[15:8] < 8'd12, word_check.data[11:8]};
              parser.table_mark = word_check.data[15:8] == TABLE_MARK;
            end
          end
          parser.got = got;
          parser.slots = slots;
          parser.word_index = voted.parser.word_index + 6'd1;
        end
      end else if (parser.ending) begin
        parser.ending = 1'b0;
        parser.done = 1'b1;
      end else if (map_valid) begin
        map_shift = 1'b1;
        if (!parser.busy) begin
          parser.busy = 1'b1;
          parser.channel = map_channel;
          parser.marker_good = $countones(map_marker) >= 4;
        end
        if (parser.map_byte == 4'd8) begin
          parser.map_byte = '0;
          parser.full = 1'b1;
        end else begin
          parser.map_byte = parser.map_byte + 4'd1;
        end
        parser.byte_index = parser.byte_index + 3'd1;
        if (voted.parser.byte_index == 3'd7) begin
          map_ready = 1'b1;
          if (map_last) begin
            parser.busy = 1'b0;
            parser.ending = 1'b1;
          end
        end
      end
    end
    next.parser = parser;
    parser_clear = 1'b0;

    // fill of the open page buffer
    for (int c = 0; c < 6; c++) if (!pb_free[c]) n_buffer_used[c] = 1'b0;

    if (voted.fill_active && voted.fill_count != 5'd0 && all_idle && voted.idle_timeout != '0) begin
      if (voted.prescaler == 17'(CYCLES_PER_MS - 1)) begin
        next.prescaler = '0;
        if (voted.idle_ms != 16'hffff) next.idle_ms = voted.idle_ms + 16'd1;
      end else begin
        next.prescaler = voted.prescaler + 17'd1;
      end
    end else begin
      next.prescaler = '0;
      next.idle_ms = '0;
    end

    if (!all_idle || sector_done || voted.flush_pulse) next.settle = '0;
    else if (!quiet) next.settle = voted.settle + 4'd1;

    fill_count = voted.fill_count + 5'(sector_done);
    fill_close = 1'b0;
    if (voted.fill_active) begin
      next.fill_count = fill_count;
      fill_close = fill_count == 5'd16 ||
                   (fill_count != 5'd0 && quiet && !sector_done &&
                    (voted.flush_pending || !voted.record_enable ||
                     (voted.idle_timeout != '0 && voted.idle_ms >= voted.idle_timeout))) ||
                   (fill_count != 5'd0 && !voted.record_enable && sector_done);
      if (fill_close && !voted.program_pending) begin
        next.fill_active = 1'b0;
        next.program_pending = 1'b1;
        next.program_linked = !voted.record_enable;
        next.program_next = '0;
        next.program_die = voted.fill_die;
        next.program_count = fill_count;
        if (voted.flush_pending && quiet) next.flush_pending = 1'b0;
      end else if (fill_count == 5'd0 && !voted.record_enable && quiet) begin
        next.fill_active = 1'b0;
      end
    end else if (voted.record_enable && voted.phase == P_RUN && !(voted.program_pending && voted.program_linked)) begin
      if (candidate_found) begin
        next.fill_active = 1'b1;
        next.fill_die = candidate_die;
        next.fill_count = '0;
        next.program_follow = 1'b0;
        n_next_ce[candidate_channel] = !candidate_die[0];
        if (voted.program_pending) begin
          next.program_linked = 1'b1;
          next.program_next = {1'b1, candidate_die};
        end
      end
    end

    // with no die left on another channel the next page can only open in the buffer that the waiting page holds,
    // so the page is programmed first and names the other die of its channel when that die is ready, else its own
    // die, which the program step drops when the die has no erased page left
    if (voted.program_pending && !voted.program_linked && !voted.record_enable) begin
      next.program_linked = 1'b1;
    end else if (voted.program_pending && !voted.program_linked && last_channel) begin
      next.program_linked = 1'b1;
      next.program_next = {1'b1, v_ready[partner_die] ? partner_die : voted.program_die};
      next.program_follow = 1'b1;
    end
    if (voted.flush_pending && quiet && (!voted.fill_active || voted.fill_count == '0)) next.flush_pending = 1'b0;

    // streams that finished a scan
    for (int s = 0; s < 2; s++) begin
      st = v_streams[s];
      if (st.active && st.mode == S_SCAN && st.scanned == 12'hFFF && !st.map_wait) begin
        if (st.found) begin
          st.die = st.best_die;
          st.accept_any = 1'b1;
          st.mode = S_MAP;
        end else begin
          st.mode = S_WAIT;
        end
        n_streams[s] = st;
      end
    end

    // the one stream the engine works on this cycle
    focus_index = voted.stream;
    focus = n_streams[focus_index];
    focus_used = voted.engine == E_ISSUED || voted.engine == E_START_WRITE || voted.engine == E_STREAM_COMPARE ||
                 voted.engine == E_ADVANCE_WRITE || voted.engine == E_MAP_STREAM || voted.engine == E_CHAIN;

    // engine, held for the cycle in which its read word is registered
    if (voted.read_wait != 2'd0) begin
      next.read_wait = voted.read_wait - 2'd1;
    end else case (voted.engine)
      E_IDLE: begin
        if (voted.phase == P_INIT) begin
          next.engine = E_INIT;
        end else if (voted.phase == P_TABLE && voted.job_active == '0) begin
          next.init_die = '0;
          next.engine = E_INIT;
        end else if (voted.phase == P_TAIL && voted.job_active == '0) begin
          next.phase = P_RUN;
        end else if (done_work) begin
          next.die = done_die;
          next.engine = E_DONE;
        end else if (voted.parser.done) begin
          next.engine = E_MAP_RESULT;
        end else if (reset_work) begin
          next.die = reset_die;
          next.code = D_RESET;
          next.ret = E_IDLE;
          next.engine = E_ISSUE;
        end else if (job_work) begin
          next.die = job_die;
          next.engine = E_JOB_READ;
        end else if (voted.phase != P_RUN) begin
          next.engine = E_IDLE;
        end else if (program_stranded) begin
          if (die_alive[partner_die]) begin
            next.program_die = partner_die;
            if (next.program_next == {1'b1, voted.program_die}) next.program_next = {1'b1, partner_die};
          end else if (record_grant) begin
            // a dropped page takes its sequence and is counted as a failed program is
            record_we = 1'b1;
            record_waddr = WORD_COUNT + 4'(COUNT_LAST_LOST);
            record_wdata = voted.issued;
            next.issued = voted.issued + 32'd1;
            next.program_pending = 1'b0;
            n_streams[0].hold = 1'b0;
            n_streams[1].hold = 1'b0;
            next.counter = 3'(COUNT_LOST);
            next.ret = E_IDLE;
            next.engine = E_COUNT;
          end
        end else if (stream_work) begin
          st = v_streams[stream_work_id];
          next.stream = stream_work_id;
          next.die = st.mode == S_SCAN ? scan_pick[stream_work_id] : st.mode == S_INIT ? st.scan_die : st.die;
          if (st.mode == S_INIT) begin
            block_from = B_FIRST;
            next.readable = 1'b1;
            next.ret = E_START_WRITE;
            next.engine = E_FIND_READ;
          end else if (st.mode == S_SECTORS && !st.slots_left) begin
            next.engine = E_ADVANCE_READ;
          end else if (st.mode == S_MAP && st.has_last && !st.accept_any) begin
            next.engine = E_CHAIN;
          end else begin
            next.engine = E_STREAM_READ;
          end
        end else if (program_work) begin
          next.die = voted.program_die;
          next.engine = E_PROGRAM_READ;
        end else if (maintain_work) begin
          next.die = maintain_die;
          next.engine = E_MAINTAIN_READ;
        end
      end

      // die records, counters and table jobs after a reset, search jobs after the table
      E_INIT: begin
        next.init_die = voted.init_die + 5'd1;
        record = '0;
        record.block = 13'd3;
        record.page = PAGES;
        job = '0;
        engine_we = 1'b1;
        if (voted.phase == P_TABLE) begin
          job.phase = J_SEARCH_BLOCK;
          job.block = 13'd4;
          job.high = BLOCKS;
          engine_waddr = job_address(1'b1, voted.init_die[3:0]);
          engine_wdata = 64'(job);
          if (voted.init_die == 5'd11) begin
            next.phase = P_TAIL;
            n_job_active = '1;
            next.engine = E_IDLE;
          end
        end else if (voted.init_die < 5'd12) begin
          engine_waddr = die_address(voted.init_die[3:0]);
          engine_wdata = 64'(record);
          n_maintain[voted.init_die[3:0]] = 1'b1;
          n_ready[voted.init_die[3:0]] = 1'b0;
        end else if (voted.init_die < 5'd17) begin
          engine_we = 1'b0;
          record_we = !bus_cursor_write;
          record_waddr = WORD_COUNT + 4'(voted.init_die - 5'd12);
          if (bus_cursor_write) next.init_die = voted.init_die;
        end else begin
          job.phase = J_PROBE;
          engine_waddr = job_address(1'b0, 4'(voted.init_die - 5'd17));
          engine_wdata = 64'(job);
          if (voted.init_die == 5'd28) begin
            next.phase = P_TABLE;
            n_job_active = '1;
            n_reset_needed = '1;
            next.engine = E_IDLE;
          end
        end
      end

      // operation to the channel of voted.die
      E_ISSUE: begin
        if (op_ready[voted.die[3:1]]) next.engine = E_ISSUED;
      end

      // bookkeeping of the taken operation a cycle later, off the path from op_ready
      E_ISSUED: begin
        n_busy[voted.die] = 1'b1;
        n_erasing[voted.die] = voted.code == D_ERASE;
        class_we = 1'b1;
        case (voted.code)
          D_MAP, D_MARKER: begin
            n_map_busy[voted.die[3:1]] = 1'b1;
            n_map_ce[voted.die[3:1]] = voted.die[0];
            // page-map reads before the run belong to the startup jobs, later ones to the streams
            n_map_owner[voted.die[3:1]] = voted.stream;
            if (voted.phase == P_RUN) begin
              focus.map_wait = 1'b1;
              if (focus.mode == S_SCAN) focus.scan_die = voted.die;
            end
          end
          D_TABLE_PROGRAM: n_buffer_used[voted.die[3:1]] = 1'b1;
          D_RESET: n_reset_needed[voted.die] = 1'b0;
          D_SECTOR0, D_SECTOR1: begin
            focus.in_flight = 1'b1;
            slots = slot_word;
            slots[voted.sector] = 1'b0;
            slot_we = 1'b1;
            slot_wdata = slots;
            focus.slots_left = slots != '0;
          end
          default: ;
        endcase
        next.engine = voted.ret;
      end

      // next usable block at or after voted.block
      E_FIND_READ: begin
        if (voted.block >= BLOCKS) begin
          block_from = B_END;
          next.found = 1'b0;
          next.engine = voted.ret;
        end else begin
          engine_re = 1'b1;
          engine_raddr = bbt_address(voted.die, voted.block[12:5]);
          next.engine = E_FIND_CHECK;
        end
      end

      // eight entries a cycle from the word just read, the next group of the same word without a new read
      E_FIND_CHECK: begin
        group_word = table_word[16 * int'(voted.block[4:3]) +: 16];
        for (int i = 0; i < 8; i++) begin
          block_state = group_word[2 * i +: 2];
          found_mask[i] = (block_state == BLOCK_GOOD || (voted.readable && block_state == BLOCK_RETIRED)) &&
                          3'(i) >= voted.block[2:0] && {voted.block[12:3], 3'(i)} < BLOCKS;
        end
        next.found = found_mask != '0;
        if (found_mask != '0) begin
          block_from = B_GROUP;
          next.engine = voted.ret;
        end else begin
          block_from = B_NEXT_GROUP;
          if (voted.block[4:3] == 2'd3 || {voted.block[12:3] + 10'd1, 3'd0} >= BLOCKS) next.engine = E_FIND_READ;
          else next.engine = E_FIND_CHECK;
        end
      end

      // counter increment
      E_COUNT: begin
        if (record_grant) begin
          record_we = 1'b1;
          record_waddr = WORD_COUNT + 4'(voted.counter);
          record_wdata = (record_word == '1) ? record_word : record_word + 32'd1;
          next.engine = voted.ret;
        end
      end

      // bad-block table entry
      E_MARK_READ: begin
        engine_re = 1'b1;
        engine_raddr = bbt_address(voted.die, voted.block[12:5]);
        next.engine = E_MARK_WRITE;
      end

      E_MARK_WRITE: begin
        engine_we = 1'b1;
        engine_waddr = bbt_address(voted.die, voted.block[12:5]);
        engine_wdata = table_word;
        engine_wdata[2 * int'(voted.block[4:0]) +: 2] = voted.mark;
        next.engine = voted.ret;
      end

      // program of the closed page
      E_PROGRAM_READ: begin
        engine_re = 1'b1;
        engine_raddr = die_address(voted.die);
        next.engine = E_PROGRAM_DATA;
      end

      // the die record moves on before the issue, the engine waits for nothing else meanwhile
      E_PROGRAM_DATA: begin
        record = die_record_t'(table_word);
        block_from = B_WORD;
        page_from = G_WORD;
        next.code = D_PROGRAM;
        next.ret = E_PROGRAM_WRITE;
        take = die_ready(record.state);
        if (take) next.engine = E_ISSUE;
        else next.engine = E_IDLE;
        if (record.page + 8'd1 >= PAGES) begin
          record.block = record.ahead_block;
          record.state = record.ahead_state;
          record.page = '0;
          record.ahead_state = (record.state == SLOT_EXHAUSTED) ? SLOT_EXHAUSTED : SLOT_NONE;
        end else begin
          record.page = record.page + 8'd1;
        end
        if (take) begin
          die_write = 1'b1;
          if (voted.program_follow && voted.program_next[3:0] == voted.die && !die_ready(record.state))
            next.program_next = '0;
        end
      end

      E_PROGRAM_WRITE: begin
        engine_we = 1'b1;
        engine_waddr = program_address(voted.die);
        lost = '0;
        lost.page_sequence = voted.issued;
        lost.page = voted.page;
        lost.block = voted.block;
        engine_wdata = 64'(lost);
        next.issued = voted.issued + 32'd1;
        next.program_pending = 1'b0;
        n_streams[0].hold = 1'b0;
        n_streams[1].hold = 1'b0;
        n_buffer_used[voted.die[3:1]] = 1'b1;
        next.engine = E_IDLE;
      end

      // operation finished on voted.die
      E_DONE: begin
        n_done_pending[voted.die] = 1'b0;
        n_busy[voted.die] = 1'b0;
        n_erasing[voted.die] = 1'b0;
        next.engine = E_IDLE;
        // a result for a die with nothing in flight belongs to an operation from before a reset
        case (v_busy[voted.die] ? class_word : C_NONE)
          C_PROGRAM: begin
            if (v_done_fail[voted.die]) begin
              next.engine = E_FAIL_READ;
            end else begin
              next.counter = 3'(COUNT_PAGES);
              next.ret = E_IDLE;
              next.engine = E_COUNT;
              for (int s = 0; s < 2; s++) begin
                st = n_streams[s];
                if (st.mode == S_WAIT) begin
                  st.mode = S_SCAN;
                  st.scan_die = '0;
                  st.scanned = '0;
                  st.found = 1'b0;
                end
                n_streams[s] = st;
              end
            end
          end
          C_ERASE: next.engine = E_ERASED_READ;
          C_TABLE: next.engine = E_JOB_RESULT_READ;

          // a read that timed out sends no data, so its reader asks again after the die reset
          C_READ: begin
            if (v_done_fail[voted.die] && v_map_busy[voted.die[3:1]] &&
                v_map_ce[voted.die[3:1]] == voted.die[0]) begin
              n_map_busy[voted.die[3:1]] = 1'b0;
              owner = v_map_owner[engine_channel];
              if (voted.phase == P_RUN) begin
                if (owner) n_streams[1].map_wait = 1'b0;
                else n_streams[0].map_wait = 1'b0;
              end
            end
          end
          C_SECTOR0: n_streams[0].in_flight = 1'b0;
          C_SECTOR1: n_streams[1].in_flight = 1'b0;
          default: ;
        endcase
      end

      // failed program: count the lost page and retire its block
      E_FAIL_READ: begin
        engine_re = 1'b1;
        engine_raddr = program_address(voted.die);
        next.engine = E_FAIL_DATA;
      end

      E_FAIL_DATA: begin
        lost = program_record_t'(table_word);
        if (!bus_cursor_write) begin
          block_from = B_WORD;
          record_we = 1'b1;
          record_waddr = WORD_COUNT + 4'(COUNT_LAST_LOST);
          record_wdata = lost.page_sequence;
          next.counter = 3'(COUNT_LOST);
          next.ret = E_FAIL_COUNT_RETIRED;
          next.engine = E_COUNT;
        end
      end

      E_FAIL_COUNT_RETIRED: begin
        next.counter = 3'(COUNT_RETIRED);
        next.ret = E_FAIL_MARK;
        next.engine = E_COUNT;
      end

      E_FAIL_MARK: begin
        next.mark = BLOCK_RETIRED;
        next.ret = E_FAIL_RECORD_READ;
        next.engine = E_MARK_READ;
      end

      E_FAIL_RECORD_READ: begin
        engine_re = 1'b1;
        engine_raddr = die_address(voted.die);
        next.engine = E_FAIL_RECORD_DATA;
      end

      // the rest of a retired block stays unwritten
      E_FAIL_RECORD_DATA: begin
        record = die_record_t'(table_word);
        if (record.block == voted.block) begin
          if (record.ahead_state == SLOT_FOUND || record.ahead_state == SLOT_ERASED) begin
            record.block = record.ahead_block;
            record.state = record.ahead_state;
            record.page = '0;
            record.ahead_state = SLOT_NONE;
          end else begin
            record.state = (record.ahead_state == SLOT_EXHAUSTED) ? SLOT_EXHAUSTED : SLOT_NONE;
            record.page = PAGES;
          end
        end
        die_write = 1'b1;
        next.engine = E_JOURNAL_READ;
      end

      // retired block goes into the table kept in flash
      E_JOURNAL_READ: begin
        engine_re = 1'b1;
        engine_raddr = job_address(1'b0, voted.die);
        next.engine = E_JOURNAL_WRITE;
      end

      E_JOURNAL_WRITE: begin
        job = job_t'(table_word);
        if (job.table_ok && job.page < PAGES && job.phase == J_IDLE) begin
          job.phase = J_APPEND;
          job.probe = voted.block;
          job.page_high = 8'(voted.mark);
          job_write = 1'b1;
          n_job_active[voted.die] = 1'b1;
        end
        next.engine = E_IDLE;
      end

      // erase finished
      E_ERASED_READ: begin
        engine_re = 1'b1;
        engine_raddr = die_address(voted.die);
        next.engine = E_ERASED_DATA;
      end

      E_ERASED_DATA: begin
        record = die_record_t'(table_word);
        if (record.state == SLOT_FOUND) begin
          block_from = B_WORD;
          if (v_done_fail[voted.die]) begin
            record.state = SLOT_NONE;
            record.page = PAGES;
          end else begin
            record.state = SLOT_ERASED;
          end
        end else if (record.ahead_state == SLOT_FOUND) begin
          block_from = B_AHEAD;
          record.ahead_state = v_done_fail[voted.die] ? SLOT_NONE : SLOT_ERASED;
        end
        die_write = 1'b1;
        next.counter = 3'(COUNT_ERASES);
        if (v_done_fail[voted.die]) next.ret = E_ERASED_MARK;
        else next.ret = E_IDLE;
        next.engine = E_COUNT;
      end

      E_ERASED_MARK: begin
        next.mark = BLOCK_BAD;
        next.ret = E_ERASED_COUNT;
        next.engine = E_MARK_READ;
      end

      E_ERASED_COUNT: begin
        next.counter = 3'(COUNT_RETIRED);
        next.ret = E_JOURNAL_READ;
        next.engine = E_COUNT;
      end

      // block finding and erase ahead
      E_MAINTAIN_READ: begin
        engine_re = 1'b1;
        engine_raddr = die_address(voted.die);
        next.engine = E_MAINTAIN_DATA;
      end

      E_MAINTAIN_DATA: begin
        record = die_record_t'(table_word);
        next.readable = 1'b0;
        next.ret = E_MAINTAIN_REREAD;
        next.code = D_ERASE;
        next.engine = E_IDLE;
        if (record.state == SLOT_NONE) begin
          next.ahead = 1'b0;
          block_from = B_WORD_NEXT;
          next.engine = E_FIND_READ;
        end else if (record.state == SLOT_FOUND) begin
          block_from = B_WORD;
          next.ret = E_IDLE;
          next.engine = E_ISSUE;
        end else if (record.state == SLOT_ERASED && record.ahead_state == SLOT_NONE) begin
          next.ahead = 1'b1;
          block_from = B_WORD_NEXT;
          next.engine = E_FIND_READ;
        end else if (record.state == SLOT_ERASED && record.ahead_state == SLOT_FOUND) begin
          block_from = B_AHEAD;
          next.ret = E_IDLE;
          next.engine = E_ISSUE;
        end else begin
          n_maintain[voted.die] = 1'b0;
        end
      end

      E_MAINTAIN_REREAD: begin
        engine_re = 1'b1;
        engine_raddr = die_address(voted.die);
        next.engine = E_MAINTAIN_FOUND;
      end

      E_MAINTAIN_FOUND: begin
        record = die_record_t'(table_word);
        if (voted.ahead) begin
          record.ahead_block = voted.block;
          record.ahead_state = voted.found ? SLOT_FOUND : SLOT_EXHAUSTED;
        end else begin
          record.block = voted.block;
          record.page = '0;
          record.state = voted.found ? SLOT_FOUND : SLOT_EXHAUSTED;
        end
        die_write = 1'b1;
        next.engine = E_IDLE;
      end

      // stream start: every die's first readable block
      E_START_WRITE: begin
        position = '0;
        position.block = voted.block;
        engine_we = 1'b1;
        engine_waddr = position_address(voted.stream, voted.die);
        engine_wdata = 64'(position);
        focus.scan_die = voted.die + 4'd1;
        if (voted.die == 4'd11) begin
          focus.mode = S_SCAN;
          focus.scan_die = '0;
          focus.scanned = '0;
          focus.found = 1'b0;
        end
        next.engine = E_IDLE;
      end

      // stream read: position, then the die's write position
      E_STREAM_READ: begin
        engine_re = 1'b1;
        engine_raddr = position_address(voted.stream, voted.die);
        next.engine = E_STREAM_DATA;
      end

      E_STREAM_DATA: begin
        position = position_t'(table_word);
        st = engine_stream;
        block_from = B_WORD;
        page_from = G_WORD;
        if (st.mode == S_SECTORS) begin
          next.sector = '0;
          for (int i = 15; i >= 0; i--) if (slot_word[i]) next.sector = 4'(i);
          if (voted.stream) next.code = D_SECTOR1;
          else next.code = D_SECTOR0;
          next.ret = E_IDLE;
          next.engine = E_ISSUE;
        end else begin
          next.engine = E_STREAM_RECORD;
        end
      end

      E_STREAM_RECORD: begin
        engine_re = 1'b1;
        engine_raddr = die_address(voted.die);
        next.engine = E_STREAM_COMPARE;
      end

      E_STREAM_COMPARE: begin
        record = die_record_t'(table_word);
        st = engine_stream;
        if (written_before(voted.block, voted.page, record.block, record.page)) begin
          next.code = D_MAP;
          next.ret = E_IDLE;
          next.engine = E_ISSUE;
        end else begin
          if (st.mode == S_SCAN) begin
            focus.scanned = focus.scanned | 12'(1 << voted.die);
          end else begin
            focus.mode = S_SCAN;
            focus.scan_die = '0;
            focus.scanned = '0;
            focus.found = 1'b0;
          end
          next.engine = E_IDLE;
        end
      end

      // stream position to the next page of its die
      E_ADVANCE_READ: begin
        engine_re = 1'b1;
        engine_raddr = position_address(voted.stream, voted.die);
        next.engine = E_ADVANCE_DATA;
      end

      E_ADVANCE_DATA: begin
        position = position_t'(table_word);
        next.readable = 1'b1;
        next.found = 1'b1;
        next.ret = E_ADVANCE_WRITE;
        if (position.page + 8'd1 >= PAGES) begin
          block_from = B_WORD_NEXT;
          page_from = G_ZERO;
          next.engine = E_FIND_READ;
        end else begin
          block_from = B_WORD;
          page_from = G_WORD_NEXT;
          next.engine = E_ADVANCE_WRITE;
        end
      end

      E_ADVANCE_WRITE: begin
        position = '0;
        position.block = voted.block;
        position.page = voted.page;
        engine_we = 1'b1;
        engine_waddr = position_address(voted.stream, voted.die);
        engine_wdata = 64'(position);
        st = engine_stream;
        if (st.mode == S_SECTORS) begin
          record_we = 1'b1;
          record_waddr = WORD_CURSOR + 4'(voted.stream);
          record_wdata = record_word;
          focus.has_last = 1'b1;
          focus.cursor_written = 1'b1;
          focus.hold = 1'b0;
          focus.previous_die = st.die;
          focus.accept_any = 1'b0;
          if (st.next_die[4]) begin
            focus.die = st.next_die[3:0];
            focus.mode = S_MAP;
          end else begin
            focus.mode = S_SCAN;
            focus.scan_die = '0;
            focus.scanned = '0;
            focus.found = 1'b0;
          end
        end
        next.engine = E_IDLE;
        if (!record_grant) begin
          next.engine = E_ADVANCE_WRITE;
          engine_we = 1'b0;
          record_we = 1'b0;
          focus = n_streams[focus_index];
        end
      end

      // parsed page map
      E_MAP_RESULT: begin
        channel = voted.parser.channel;
        owner = v_map_owner[channel];
        map_die = {channel, v_map_ce[channel]};
        n_map_busy[channel] = 1'b0;
        next.die = map_die;
        if (voted.phase != P_RUN) begin
          next.engine = E_JOB_RESULT_READ;
        end else begin
          next.stream = owner;
          next.engine = E_MAP_CURSOR;
        end
      end

      // the map's sequence against the cursor of its stream
      E_MAP_CURSOR: begin
        st = engine_stream;
        map_valid_result = voted.parser.got[0] && voted.parser.got[1] && voted.parser.magic_ok;
        next.above = map_valid_result &&
                     (!st.has_last || ((st.mode == S_MAP && !st.accept_any) ? voted.parser.page_sequence == record_word + 32'd1
                                                                            : voted.parser.page_sequence > record_word));
        if (!voted.read_pending) next.engine = E_MAP_STREAM;
      end

      // the map goes to the stream that asked for it, with the sequence it holds
      E_MAP_STREAM: begin
        st = engine_stream;
        map_slots = voted.parser.slots;
        if (record_grant) begin
          parser_clear = 1'b1;
          next.engine = E_IDLE;
          if (st.active && st.map_wait && voted.die == ((st.mode == S_SCAN) ? st.scan_die : st.die)) begin
            focus.map_wait = 1'b0;
            if (st.mode == S_SCAN) begin
              if (voted.above) begin
                if (!st.found || voted.parser.page_sequence < record_word) begin
                  focus.found = 1'b1;
                  focus.best_die = voted.die;
                  record_we = 1'b1;
                  record_waddr = WORD_SEQUENCE + 4'(voted.stream);
                  record_wdata = voted.parser.page_sequence;
                end
                focus.scanned = focus.scanned | 12'(1 << st.scan_die);
              end else begin
                next.engine = E_ADVANCE_READ;
              end
            end else if (st.mode == S_MAP) begin
              if (voted.above) begin
                slot_we = 1'b1;
                slot_wdata = map_slots;
                focus.slots_left = map_slots != '0;
                record_we = 1'b1;
                record_waddr = WORD_SEQUENCE + 4'(voted.stream);
                record_wdata = voted.parser.page_sequence;
                focus.next_die = voted.parser.next_die;
                focus.mode = S_SECTORS;
              end else begin
                focus.mode = S_SCAN;
                focus.scan_die = '0;
                focus.scanned = '0;
                focus.found = 1'b0;
              end
            end
          end
        end
      end

      // a chained map is read once the page after the cursor has been issued
      E_CHAIN: begin
        if (!voted.read_pending) begin
          if (record_word + 32'd1 < voted.issued) begin
            next.engine = E_STREAM_READ;
          end else begin
            focus.hold = 1'b1;
            next.engine = E_IDLE;
          end
        end
      end

      // per-die startup jobs and table appends
      E_JOB_READ: begin
        engine_re = 1'b1;
        engine_raddr = job_address(voted.phase == P_TAIL, voted.die);
        next.engine = E_JOB_DATA;
      end

      E_JOB_DATA: begin
        job = job_t'(table_word);
        next.ret = E_IDLE;
        next.engine = E_ISSUE;
        block_from = B_JOB;
        page_from = G_ZERO;
        next.mark = TABLE_ENTRY;

        // a table program carries its entry's block in block, its entry state and table block in sector
        next.sector = {BLOCK_BAD, job.block[1:0]};
        case (job.phase)
          J_PROBE: next.code = D_MAP;
          J_LOAD: begin
            next.code = D_MAP;
            page_from = G_JOB;
          end
          J_MARKERS: begin
            next.code = D_MARKER;
            block_from = B_PROBE;
          end
          J_TABLE_ERASE: next.code = D_TABLE_ERASE;
          J_HEADER: begin
            next.code = D_TABLE_PROGRAM;
            next.mark = TABLE_HEADER;
            block_from = B_ZERO;
            next.sector[3:2] = '0;
          end
          J_RECORD: begin
            next.code = D_TABLE_PROGRAM;
            page_from = G_JOB;
            block_from = B_PROBE;
          end
          J_END: begin
            next.code = D_TABLE_PROGRAM;
            page_from = G_JOB;
            next.mark = TABLE_END;
            block_from = B_ZERO;
            next.sector[3:2] = '0;
          end
          J_APPEND: begin
            next.code = D_TABLE_PROGRAM;
            page_from = G_JOB;
            block_from = B_PROBE;
            next.sector[3:2] = job.page_high[1:0];
          end
          J_SEARCH_BLOCK: begin
            if (job.block < job.high) begin
              block_from = B_MIDDLE;
              next.readable = 1'b1;
              next.ret = E_JOB_FOUND_READ;
              next.engine = E_FIND_READ;
            end else if (job.block > 13'd4) begin
              job.phase = J_SEARCH_PAGE;
              job.page = 8'd1;
              job.page_high = PAGES;
              job_write = 1'b1;
              job_search = 1'b1;
              next.engine = E_IDLE;
            end else begin
              finish = 1'b1;
            end
          end
          J_SEARCH_PAGE: begin
            if (job.page < job.page_high) begin
              page_middle = middle_page(job.page, job.page_high);
              job.probe = 13'(page_middle);
              job_write = 1'b1;
              job_search = 1'b1;
              next.code = D_MAP;
              block_from = B_JOB_BELOW;
              page_from = G_MIDDLE;
            end else begin
              finish = 1'b1;
            end
          end
          default: begin
            n_job_active[voted.die] = 1'b0;
            next.engine = E_IDLE;
          end
        endcase

        // search done: the write position is the next page of the last written block
        if (finish) begin
          record = '0;
          record.block = 13'd3;
          record.page = PAGES;
          record.state = SLOT_NONE;
          if (job.phase == J_SEARCH_PAGE) begin
            record.block = job.block - 13'd1;
            record.page = job.page;
            record.state = (job.page >= PAGES) ? SLOT_NONE : SLOT_ERASED;
          end
          record.ahead_state = SLOT_NONE;
          die_write = 1'b1;
          n_job_active[voted.die] = 1'b0;
          next.engine = E_IDLE;
        end
      end

      // probe the first block at or after the middle that is not skipped
      E_JOB_FOUND_READ: begin
        engine_re = 1'b1;
        engine_raddr = job_address(1'b1, voted.die);
        next.engine = E_JOB_FOUND;
      end

      E_JOB_FOUND: begin
        job = job_t'(table_word);
        middle = middle_block(job.block, job.high);
        if (!voted.found || voted.block >= job.high) begin
          job.high = middle;
          next.engine = E_IDLE;
        end else begin
          job.probe = voted.block;
          page_from = G_ZERO;
          next.code = D_MAP;
          next.ret = E_IDLE;
          next.engine = E_ISSUE;
        end
        job_write = 1'b1;
        job_search = 1'b1;
      end

      E_JOB_RESULT_READ: begin
        engine_re = 1'b1;
        engine_raddr = job_address(voted.phase == P_TAIL, voted.die);
        next.engine = E_JOB_RESULT;
      end

      E_JOB_RESULT: begin
        job = job_t'(table_word);
        map_valid_result = voted.parser.got[0] && voted.parser.got[1] && voted.parser.magic_ok;
        table_page = map_valid_result && voted.parser.table_mark;
        next.engine = E_IDLE;

        // only read results hold the parser
        if (job.phase == J_PROBE || job.phase == J_LOAD || job.phase == J_MARKERS || job.phase == J_SEARCH_BLOCK ||
            job.phase == J_SEARCH_PAGE) parser_clear = 1'b1;
        case (job.phase)
          J_PROBE: begin
            if (table_page && voted.parser.page_sequence[31:30] == TABLE_HEADER) begin
              job.phase = J_LOAD;
              job.page = 8'd1;
              job.table_ok = 1'b1;
              job.table_end = 1'b0;
            end else if (job.block < 13'd3) begin
              job.block = job.block + 13'd1;
            end else begin
              job.phase = J_MARKERS;
              job.probe = '0;
              job.high = '0;
              job.table_ok = 1'b0;
            end
          end

          // entries are marked as they are read
          J_LOAD: begin
            if (table_page) begin
              if (voted.parser.page_sequence[31:30] == TABLE_END) job.table_end = 1'b1;
              if (voted.parser.page_sequence[31:30] == TABLE_ENTRY) begin
                block_from = B_SEQUENCE;
                next.mark = voted.parser.page_sequence[14:13];
                next.ret = E_IDLE;
                next.engine = E_MARK_READ;
              end
              job.page = job.page + 8'd1;
              if (job.page >= PAGES) begin
                job.phase = J_IDLE;
                job.table_ok = 1'b0;
              end
            end else if (job.table_end) begin
              job.phase = J_IDLE;
            end else begin
              job.phase = J_MARKERS;
              job.probe = '0;
              job.high = '0;
              job.table_ok = 1'b0;
            end
          end

          // factory markers, with the table written as they are found
          J_MARKERS: begin
            block_from = B_PROBE;
            next.mark = voted.parser.marker_good ? BLOCK_GOOD : BLOCK_BAD;
            next.ret = E_IDLE;
            next.engine = E_MARK_READ;
            reserved = job.high[3:0];
            if (job.probe < 13'd4) reserved[job.probe[1:0]] = voted.parser.marker_good;
            job.high[3:0] = reserved;
            if (job.probe == 13'd3) begin
              job.table_ok = 1'b0;
              for (int i = 3; i >= 0; i--) begin
                if (reserved[i]) begin
                  job.table_ok = 1'b1;
                  job.block = 13'(i);
                end
              end
              job.probe = 13'd4;
              if (job.table_ok) job.phase = J_TABLE_ERASE;
            end else if (job.probe >= 13'd4 && !voted.parser.marker_good && job.table_ok &&
                         job.page < PAGES - 8'd1) begin
              job.phase = J_RECORD;
            end else if (job.probe + 13'd1 >= BLOCKS) begin
              if (job.table_ok) job.phase = J_END;
              else job.phase = J_IDLE;
            end else begin
              job.probe = job.probe + 13'd1;
            end
          end

          J_TABLE_ERASE: begin
            if (v_done_fail[voted.die]) job.phase = J_MARKERS;
            else job.phase = J_HEADER;
            job.table_ok = !v_done_fail[voted.die];
          end

          J_HEADER: begin
            job.phase = J_MARKERS;
            job.page = 8'd1;
            job.table_ok = !v_done_fail[voted.die];
          end

          J_RECORD: begin
            job.page = job.page + 8'd1;
            job.phase = J_MARKERS;
            if (job.probe + 13'd1 >= BLOCKS) job.phase = J_END;
            else job.probe = job.probe + 13'd1;
          end

          J_END: begin
            job.page = job.page + 8'd1;
            job.table_end = 1'b1;
            job.phase = J_IDLE;
          end

          J_APPEND: begin
            job.page = job.page + 8'd1;
            job.phase = J_IDLE;
          end

          // a written page moves the low bound up and may be the newest page
          J_SEARCH_BLOCK: begin
            if (map_valid_result) begin
              job.block = job.probe + 13'd1;
              if (voted.parser.page_sequence >= voted.issued) next.issued = voted.parser.page_sequence + 32'd1;
            end else begin
              job.high = middle_block(job.block, job.high);
            end
          end

          J_SEARCH_PAGE: begin
            if (map_valid_result) begin
              job.page = job.probe[7:0] + 8'd1;
              if (voted.parser.page_sequence >= voted.issued) next.issued = voted.parser.page_sequence + 32'd1;
            end else begin
              job.page_high = job.probe[7:0];
            end
          end

          default: ;
        endcase
        job_write = 1'b1;
        job_search = voted.phase == P_TAIL;
        if (job.phase == J_IDLE) n_job_active[voted.die] = 1'b0;
      end

      default: next.engine = E_IDLE;
    endcase

    // block of the next step; die records, positions and program records all hold a block in bits 12:0
    word_record = die_record_t'(table_word);
    word_job = job_t'(table_word);
    first_found = '0;
    for (int i = 7; i >= 0; i--) if (found_mask[i]) first_found = 3'(i);
    case (block_from)
      B_FIRST: next.block = 13'd4;
      B_END: next.block = BLOCKS;
      B_ZERO: next.block = '0;
      B_GROUP: next.block = {voted.block[12:3], first_found};
      B_NEXT_GROUP: next.block = {voted.block[12:3] + 10'd1, 3'd0};
      B_WORD: next.block = word_record.block;
      B_WORD_NEXT: next.block = word_record.block + 13'd1;
      B_AHEAD: next.block = word_record.ahead_block;
      B_JOB: next.block = word_job.block;
      B_JOB_BELOW: next.block = word_job.block - 13'd1;
      B_PROBE: next.block = word_job.probe;
      B_MIDDLE: next.block = middle_block(word_job.block, word_job.high);
      B_SEQUENCE: next.block = voted.parser.page_sequence[12:0];
      default: ;
    endcase
    case (page_from)
      G_ZERO: next.page = '0;
      G_WORD: next.page = word_record.page;
      G_WORD_NEXT: next.page = word_record.page + 8'd1;
      G_JOB: next.page = word_job.page;
      G_MIDDLE: next.page = middle_page(word_job.page, word_job.page_high);
      default: ;
    endcase

    // one write of a die record or job word a step, and the flags of a die follow its record
    if (job_write) begin
      engine_we = 1'b1;
      engine_waddr = job_address(job_search, voted.die);
      engine_wdata = 64'(job);
    end
    if (die_write) begin
      engine_we = 1'b1;
      engine_waddr = die_address(voted.die);
      engine_wdata = 64'(record);
      n_ready[voted.die] = die_ready(record.state);
      n_maintain[voted.die] = die_maintain(record.state, record.ahead_state);
    end

    // a parsed map is released once its reader has taken it
    if (parser_clear) next.parser = '0;

    if (engine_re) next.read_wait = 2'd2;

    if (focus_used) begin
      if (focus_index) n_streams[1] = focus;
      else n_streams[0] = focus;
    end

    // register writes, the bus wins over the logic above
    next.read_pending = rb_sel && !rb_write;
    if (rb_sel && !rb_write) next.read_address = rb_addr;
    if (rb_sel && rb_write) begin
      case (rb_addr)
        REG_CONTROL: next.record_enable = rb_wdata[0];
        REG_FLUSH: begin
          next.flush_pending = 1'b1;
          next.flush_pulse = 1'b1;
        end
        REG_IDLE_TIMEOUT: next.idle_timeout = rb_wdata[15:0];
        default: ;
      endcase
      for (int s = 0; s < 2; s++) begin
        st = n_streams[s];
        if (rb_addr == REG_STREAM_CONTROL + 8'(4 * s)) begin
          if (rb_wdata[2]) begin
            st.active = 1'b0;
            st.mode = S_IDLE;
          end else if (rb_wdata[1:0] != '0) begin
            st.active = 1'b1;
            st.mode = S_INIT;
            st.scan_die = '0;
            st.scanned = '0;
            st.found = 1'b0;
            st.map_wait = 1'b0;
            st.accept_any = 1'b0;
            st.slots_left = 1'b0;
            st.hold = 1'b0;
            if (rb_wdata[0]) st.has_last = 1'b0;
          end
        end
        if (rb_addr == REG_STREAM_CURSOR + 8'(4 * s) && !voted_stream_active[s]) begin
          st.has_last = 1'b1;
          st.cursor_written = 1'b1;
          record_we = 1'b1;
          record_waddr = WORD_CURSOR + 4'(s);
          record_wdata = rb_wdata;
        end
        n_streams[s] = st;
      end
    end

    // write back the indexed copies
    next.busy = n_busy;
    next.reset_needed = n_reset_needed;
    next.done_pending = n_done_pending;
    next.done_fail = n_done_fail;
    next.ready = n_ready;
    next.maintain = n_maintain;
    next.job_active = n_job_active;
    next.erasing = n_erasing;
    next.map_busy = n_map_busy;
    next.map_ce = n_map_ce;
    next.map_owner = n_map_owner;
    next.buffer_used = n_buffer_used;
    next.next_ce = n_next_ce;
    next.streams = n_streams;

    // record store address of the next cycle; a register read takes the port in its data cycle
    if (next.read_pending) begin
      if (next.read_address == REG_STREAM_CURSOR || next.read_address == REG_STREAM_CURSOR + 8'd4)
        next.record_address = WORD_CURSOR + 4'(next.read_address[3]);
      else
        next.record_address = WORD_COUNT + 4'(next.read_address - REG_PAGES_WRITTEN);
    end else if (next.engine == E_COUNT) begin
      next.record_address = WORD_COUNT + 4'(next.counter);
    end else if (next.engine == E_ADVANCE_WRITE || next.engine == E_MAP_STREAM) begin
      next.record_address = WORD_SEQUENCE + 4'(next.stream);
    end else begin
      next.record_address = WORD_CURSOR + 4'(next.stream);
    end
  end

  // register reads, data the cycle after the select
  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    stream_t st;
    /* verilator lint_on UNUSEDSIGNAL */
    st = '0;
    rb_rdata = '0;
    if (voted.read_pending) begin
      case (voted.read_address)
        REG_CONTROL: rb_rdata = {31'd0, voted.record_enable};
        REG_IDLE_TIMEOUT: rb_rdata = {16'd0, voted.idle_timeout};
        REG_STATE: rb_rdata = {voted.phase == P_RUN, 7'd0, voted.phase, voted.engine, voted.flush_pending, voted.program_linked,
                               voted.program_pending, voted.fill_active, voted.fill_count, voted.fill_die,
                               voted.fill_die[3:1]};
        REG_TAIL: rb_rdata = voted.issued;
        REG_PAGES_WRITTEN, REG_ERASES, REG_BLOCKS_RETIRED, REG_LOST_PAGES, REG_LAST_LOST:
          rb_rdata = (voted.phase == P_INIT) ? '0 : record_word;
        REG_DIES: rb_rdata = {4'd0, voted.busy, 4'd0, voted.ready};
        REG_SCRUB: rb_rdata = {scrub_uncorrectable, scrub_corrected};
        default: ;
      endcase
      for (int s = 0; s < 2; s++) begin
        st = v_streams[s];
        if (voted.read_address == REG_STREAM_CURSOR + 8'(4 * s)) rb_rdata = st.cursor_written ? record_word : '0;
        if (voted.read_address == REG_STREAM_STATUS + 8'(4 * s))
          rb_rdata = {st.active, st.mode, st.has_last, st.in_flight, st.map_wait, st.found, 12'd0,
                      st.previous_die, st.die, st.scan_die};
      end
    end
  end

  // outputs
  always_comb begin
    logic [15:0] slot_mask;
    slot_mask = '0;
    op = '0;
    case (voted.code)
      D_PROGRAM: op.code = OP_PROGRAM;
      D_ERASE: op.code = OP_ERASE;
      D_MAP: op.code = OP_READ_MAP;
      D_SECTOR0, D_SECTOR1: op.code = OP_READ_SECTOR;
      D_MARKER: op.code = OP_READ_MARKER;
      D_TABLE_PROGRAM: op.code = OP_PROGRAM;
      D_TABLE_ERASE: op.code = OP_ERASE;
      D_RESET: op.code = OP_RESET;
      default: op.code = OP_NONE;
    endcase
    op.ce = voted.die[0];
    op.block = voted.block[11:0];
    op.page = voted.page[6:0];
    op.sector = voted.sector;
    op.tag = (voted.code == D_SECTOR0) ? TAG_DECODER0 : (voted.code == D_SECTOR1) ? TAG_DECODER1 : TAG_MANAGER;
    if (voted.code == D_PROGRAM) begin
      op.page_sequence = voted.issued;
      op.next_die = voted.program_next[4] ? 8'(voted.program_next[3:0]) : 8'hff;
      for (int i = 0; i < 16; i++) slot_mask[i] = 5'(i) < voted.program_count;
      op.slot_valid = slot_mask;
    end
    if (voted.code == D_TABLE_PROGRAM || voted.code == D_TABLE_ERASE) begin
      op.block = 12'(voted.sector[1:0]);
      op.sector = '0;
    end
    if (voted.code == D_TABLE_PROGRAM) begin
      op.page_sequence = {voted.mark, 15'd0, voted.sector[3:2], voted.block};
      op.next_die = TABLE_MARK;
    end

    op_valid = '0;
    if (voted.engine == E_ISSUE) op_valid[voted.die[3:1]] = 1'b1;

    fill_valid = voted.fill_active && voted.fill_count != 5'd16;
    fill_channel = voted.fill_die[3:1];
    fill_slot = voted.fill_count[3:0];
    ingest_flush = voted.flush_pulse;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state_own <= '0;
      state_own.idle_timeout <= 16'd100;
    end else begin
      state_own <= next;
    end
  end

endmodule
