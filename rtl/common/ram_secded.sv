`include "ssr_defs.svh"

// simulation keeps banks of 512 words, whose names the unit testbenches use to place upsets, and synthesis builds
// banks of 2,048 words, which need fewer output multiplexers; the common unit test simulates both
`ifdef SYNTHESIS
`define RAM_SECDED_BANK_BITS 11
`else
`define RAM_SECDED_BANK_BITS 9
`endif

module ram_secded #(
  parameter int DEPTH = 512,
  parameter int SCRUB_INTERVAL = 64,
  parameter bit SCRUB_COUNTERS = 1'b1,
  parameter int READ_LATENCY = 1,
  parameter int BANK_ADDRESS_BITS = `RAM_SECDED_BANK_BITS,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic               clk,
  input  logic [2:0]         rst,
  input  logic [2:0]         we,
  input  logic [2:0][AW-1:0] waddr,
  input  logic [2:0][71:0]   wdata,
  input  logic [2:0]         re,
  input  logic [2:0][AW-1:0] raddr,
  output logic [71:0]        rdata,
  output logic [2:0][15:0]   scrub_corrected,
  output logic [2:0][15:0]   scrub_uncorrectable,
  output logic [2:0]         scrub_single,
  output logic [2:0]         scrub_double
);

  localparam int BANK_AW = (AW < BANK_ADDRESS_BITS) ? AW : BANK_ADDRESS_BITS;
  localparam int BANKS = (DEPTH + (1 << BANK_AW) - 1) >> BANK_AW;
  localparam int TW = $clog2(SCRUB_INTERVAL);
  localparam int SW = AW + TW + 36;
  localparam int BANK_BITS = (BANKS > 1) ? $clog2(BANKS) : 1;

  logic [2:0]         scrub_re;
  logic [2:0][AW-1:0] scrub_address;
  logic [2:0]         scrub_we;
  logic [71:0]        scrub_word;

  // port votes next to the memory
  logic          we_voted, re_voted, scrub_we_voted, scrub_re_voted;
  logic [AW-1:0] waddr_voted, raddr_voted, scrub_address_voted;
  logic [71:0]   wdata_voted;

  assign we_voted = `SSR_MAJ(we[0], we[1], we[2]);
  assign re_voted = `SSR_MAJ(re[0], re[1], re[2]);
  assign waddr_voted = `SSR_MAJ(waddr[0], waddr[1], waddr[2]);
  assign raddr_voted = `SSR_MAJ(raddr[0], raddr[1], raddr[2]);
  assign wdata_voted = `SSR_MAJ(wdata[0], wdata[1], wdata[2]);
  assign scrub_we_voted = `SSR_MAJ(scrub_we[0], scrub_we[1], scrub_we[2]);
  assign scrub_re_voted = `SSR_MAJ(scrub_re[0], scrub_re[1], scrub_re[2]);
  assign scrub_address_voted = `SSR_MAJ(scrub_address[0], scrub_address[1], scrub_address[2]);

  // functional access wins the port
  logic          port_we, port_re;
  logic [AW-1:0] port_waddr, port_raddr;
  logic [71:0]   port_wdata;

  assign port_we = we_voted | scrub_we_voted;
  assign port_waddr = we_voted ? waddr_voted : scrub_address_voted;
  assign port_wdata = we_voted ? wdata_voted : scrub_word;
  assign port_re = re_voted | scrub_re_voted;
  assign port_raddr = re_voted ? raddr_voted : scrub_address_voted;

  // memory banks; one of 2,048 words is eight 2048x9 blocks, one of 512 words a pair of 512x36 blocks
  logic [BANKS-1:0][71:0] bank_q;

  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    localparam int REST = DEPTH - (bank << BANK_AW);
    localparam int WORDS = (REST < (1 << BANK_AW)) ? REST : (1 << BANK_AW);
    localparam int LW = (WORDS > 1) ? $clog2(WORDS) : 1;

    // a read of the address written in the same cycle is never used, so no bypass logic is built for it
    (* no_rw_check *) logic [71:0] cells [WORDS];
    logic          bank_we;
    logic [LW-1:0] bank_waddr, bank_raddr;

`ifndef SYNTHESIS
    initial for (int i = 0; i < WORDS; i++) cells[i] = '0;
`endif

    if (BANKS > 1) begin : select
      assign bank_we = port_we && (BANK_BITS'(port_waddr >> BANK_AW) == BANK_BITS'(bank));
    end else begin : single
      assign bank_we = port_we;
    end
    assign bank_waddr = port_waddr[LW-1:0];
    assign bank_raddr = port_raddr[LW-1:0];

    // a bank that the read does not address clears its output, so the banks are merged by an OR, which the
    // block RAM's output reset does for free, instead of a multiplexer on a registered bank number
    if (BANKS > 1) begin : cleared
      logic bank_read;

      assign bank_read = BANK_BITS'(port_raddr >> BANK_AW) == BANK_BITS'(bank);

      always_ff @(posedge clk) begin
        if (bank_we) cells[bank_waddr] <= port_wdata;
        if (port_re) bank_q[bank] <= bank_read ? cells[bank_raddr] : '0;
      end
    end else begin : plain
      always_ff @(posedge clk) begin
        if (bank_we) cells[bank_waddr] <= port_wdata;
        if (port_re) bank_q[bank] <= cells[bank_raddr];
      end
    end
  end

  // read-side control flops, three copies in their own instances and voted where they are used
  logic [2:0]  functional_read_copy, scrub_read_copy, scrub_check_copy;
  logic        functional_read_q, scrub_read_q, scrub_check_q;
  logic [71:0] memory_word, banks_merged;

  for (genvar k = 0; k < 3; k++) begin : read_control
    ram_read_lane #(.READ_LATENCY(READ_LATENCY)) lane (
      .clk,
      .rst              (rst[k]),
      .functional_re    (re_voted),
      .scrub_re         (scrub_re_voted && !re_voted),
      .functional_read_q(functional_read_copy[k]),
      .scrub_read_q     (scrub_read_copy[k]),
      .scrub_check_q    (scrub_check_copy[k])
    );
  end

  assign functional_read_q = `SSR_MAJ(functional_read_copy[0], functional_read_copy[1], functional_read_copy[2]);
  assign scrub_read_q = `SSR_MAJ(scrub_read_copy[0], scrub_read_copy[1], scrub_read_copy[2]);
  assign scrub_check_q = `SSR_MAJ(scrub_check_copy[0], scrub_check_copy[1], scrub_check_copy[2]);

  always_comb begin
    banks_merged = '0;
    for (int bank = 0; bank < BANKS; bank++) banks_merged |= bank_q[bank];
  end

  // with a read latency of two the merge of the banks is registered, for RAMs of many banks
  if (READ_LATENCY == 2) begin : registered_output
    logic [71:0] memory_word_q;

    always_ff @(posedge clk) memory_word_q <= banks_merged;
    assign memory_word = memory_word_q;
  end else begin : direct_output
    assign memory_word = banks_merged;
  end

  // the output holds the last functional read so that scrub reads stay invisible
  logic [71:0] held_word;

  always_ff @(posedge clk) if (functional_read_q) held_word <= memory_word;

  assign rdata = functional_read_q ? memory_word : held_word;

  // corrected word for the scrub write-back
  logic [71:0] scrub_raw;
  logic [7:0]  scrub_syndrome;
  logic [15:0] syndrome_high, syndrome_low;
  logic [71:0] scrub_flip;
  logic        event_single, event_double;

  // the syndrome is decoded as two one-hot nibbles, so each bit's flip is one two-input AND
  assign scrub_syndrome = secded_pkg::secded_syndrome(scrub_raw);
  always_comb begin
    for (int value = 0; value < 16; value++) begin
      syndrome_high[value] = (scrub_syndrome[7:4] == 4'(value));
      syndrome_low[value] = (scrub_syndrome[3:0] == 4'(value));
    end
    for (int bit_index = 0; bit_index < 64; bit_index++)
      scrub_flip[bit_index] = syndrome_high[secded_pkg::COLUMN[bit_index * 8 + 4 +: 4]]
                            & syndrome_low[secded_pkg::COLUMN[bit_index * 8 +: 4]];
    for (int row = 0; row < 8; row++)
      scrub_flip[64 + row] = syndrome_high[4'((9'd1 << row) >> 4)] & syndrome_low[4'((9'd1 << row) & 9'hf)];
  end

  // the scrubbed word is registered before any decode, so no scrub logic hangs on the block RAM output;
  // a single error is flipped back in place, so the check byte needs no new encode, and a word with two
  // errors gets no flip and is written back as it was read
  // the two event flags are single flops: an upset in one miscounts one scrub event and touches no data
  always_ff @(posedge clk) begin
    if (scrub_read_q) scrub_raw <= memory_word;
    if (scrub_check_q) begin
      scrub_word <= scrub_raw ^ scrub_flip;
      event_single <= (scrub_syndrome != 8'h00) && ^scrub_syndrome;
      event_double <= (scrub_syndrome != 8'h00) && !(^scrub_syndrome);
    end
  end

  logic [2:0][SW-1:0] scrub_state;

  for (genvar k = 0; k < 3; k++) begin : tmr
    ram_scrub_lane #(
      .AW(AW),
      .DEPTH(DEPTH),
      .SCRUB_INTERVAL(SCRUB_INTERVAL),
      .SCRUB_COUNTERS(SCRUB_COUNTERS),
      .READ_LATENCY(READ_LATENCY)
    ) lane (
      .clk,
      .rst             (rst[k]),
      .state_peer_a    (scrub_state[(k + 1) % 3]),
      .state_peer_b    (scrub_state[(k + 2) % 3]),
      .state_own       (scrub_state[k]),
      .functional_re   (re[k]),
      .functional_we   (we[k]),
      .event_single,
      .event_double,
      .scrub_re        (scrub_re[k]),
      .scrub_address   (scrub_address[k]),
      .scrub_we        (scrub_we[k]),
      .corrected       (scrub_corrected[k]),
      .uncorrectable   (scrub_uncorrectable[k]),
      .single_event    (scrub_single[k]),
      .double_event    (scrub_double[k])
    );
  end

endmodule

(* keep_hierarchy *)
module ram_scrub_lane #(
  parameter int AW = 9,
  parameter int DEPTH = 512,
  parameter int SCRUB_INTERVAL = 64,
  parameter bit SCRUB_COUNTERS = 1'b1,
  parameter int READ_LATENCY = 1,
  localparam int TW = $clog2(SCRUB_INTERVAL)
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [AW+TW+35:0] state_peer_a,
  input  logic [AW+TW+35:0] state_peer_b,
  output logic [AW+TW+35:0] state_own,
  input  logic              functional_re,
  input  logic              functional_we,
  input  logic              event_single,
  input  logic              event_double,
  output logic              scrub_re,
  output logic [AW-1:0]     scrub_address,
  output logic              scrub_we,
  output logic [15:0]       corrected,
  output logic [15:0]       uncorrectable,
  output logic              single_event,
  output logic              double_event
);

  if (SCRUB_INTERVAL < 2 || (1 << TW) != SCRUB_INTERVAL) begin : interval_check
    $error("ram_scrub_lane: SCRUB_INTERVAL %0d is not a power of two of at least 2", SCRUB_INTERVAL);
  end

  typedef enum logic [1:0] {WAIT, READ, CHECK, WRITE_BACK} phase_t;

  // the interval timer is the low part of the scrub position, so one incrementer serves both, and the address
  // steps on the timer's carry out of the write-back; the last address of a RAM that is not a power of two
  // also adds the gap to the next power of two, which wraps the address without a multiplexer
  typedef struct packed {
    phase_t        phase;
    logic          cancel;
    logic          early;
    logic [15:0]   corrected;
    logic [15:0]   uncorrectable;
    logic [AW-1:0] address;
    logic [TW-1:0] timer;
  } state_t;

  state_t voted, next;
  logic   timer_done, write_done, step, wrap;

  assign voted = state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));
  assign timer_done = &voted.timer;

  // the write-back takes a cycle in which neither functional port is used, so it never meets a read of
  // the same word; a functional write anywhere since the scrub read cancels it and the address is tried again,
  // which needs no address compare
  assign write_done = (voted.phase == WRITE_BACK) && !functional_we && !functional_re;

  assign step = (voted.phase == WAIT && !timer_done) || (write_done && !voted.cancel);
  if ((1 << AW) == DEPTH) begin : natural_wrap
    assign wrap = 1'b0;
  end else begin : early_wrap
    assign wrap = write_done && !voted.cancel && voted.address == AW'(DEPTH - 1);
  end

  always_comb begin
    next = voted;
    {next.address, next.timer} = {voted.address, voted.timer} + {wrap ? AW'((1 << AW) - DEPTH) : AW'(0), TW'(step)};
    scrub_re = 1'b0;
    scrub_we = 1'b0;
    if (functional_we) next.cancel = 1'b1;

    case (voted.phase)
      WAIT: if (timer_done && !functional_re) begin
        scrub_re = 1'b1;
        next.cancel = functional_we;
        next.phase = READ;
      end

      // data of the scrub read is on the memory output now and is registered at the end of this cycle
      READ: begin
        next.early = 1'b0;
        if (READ_LATENCY == 1 || voted.early) next.phase = CHECK;
        else next.early = 1'b1;
      end

      // the corrected word and the event flags are registered at the end of this cycle
      CHECK: next.phase = WRITE_BACK;

      // every scrubbed word is written back, corrected or not, so no lane needs the syndrome; a cancelled
      // write-back leaves the timer expired, so the address is read again at the next idle read port
      default: if (write_done) begin
        scrub_we = !voted.cancel;
        next.phase = WAIT;
        if (!voted.cancel) begin
          if (SCRUB_COUNTERS && event_single && voted.corrected != 16'hffff) next.corrected = voted.corrected + 16'd1;
          if (SCRUB_COUNTERS && event_double && voted.uncorrectable != 16'hffff)
            next.uncorrectable = voted.uncorrectable + 16'd1;
        end
      end
    endcase

    // held at zero so that synthesis removes the counters of a unit that counts the pulses itself
    if (!SCRUB_COUNTERS) begin
      next.corrected = '0;
      next.uncorrectable = '0;
    end
  end

  assign scrub_address = voted.address;
  // with the counters outside, a unit counts these pulses in its own counter bank
  assign single_event = write_done && !voted.cancel && event_single;
  assign double_event = write_done && !voted.cancel && event_double;
  // tied off without counters, because constants do not cross the kept lane boundary
  assign corrected = SCRUB_COUNTERS ? voted.corrected : '0;
  assign uncorrectable = SCRUB_COUNTERS ? voted.uncorrectable : '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state_own <= '0;
    else state_own <= next;
  end

endmodule

(* keep_hierarchy *)
module ram_read_lane #(
  parameter int READ_LATENCY = 1
) (
  input  logic clk,
  input  logic rst,
  input  logic functional_re,
  input  logic scrub_re,
  output logic functional_read_q,
  output logic scrub_read_q,
  output logic scrub_check_q
);

  logic functional_read_early, scrub_read_early;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      functional_read_early <= 1'b0;
      scrub_read_early <= 1'b0;
      functional_read_q <= 1'b0;
      scrub_read_q <= 1'b0;
      scrub_check_q <= 1'b0;
    end else begin
      functional_read_early <= functional_re;
      scrub_read_early <= scrub_re;
      functional_read_q <= (READ_LATENCY == 2) ? functional_read_early : functional_re;
      scrub_read_q <= (READ_LATENCY == 2) ? scrub_read_early : scrub_re;
      scrub_check_q <= scrub_read_q;
    end
  end

endmodule
