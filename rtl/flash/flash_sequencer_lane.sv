`include "ssr_defs.svh"

(* keep_hierarchy *)
module flash_sequencer_lane #(
  parameter int CHANNEL = 0,
  parameter int PAGES_PER_BLOCK = 128,
  parameter int BLOCKS_PER_DIE = 4096,
  parameter int POLL_TICK_CYCLES = 64
) (
  input  logic                          clk,
  input  logic                          rst,
  input  flash_pkg::sequencer_state_t   state_peer_a,
  input  flash_pkg::sequencer_state_t   state_peer_b,
  output flash_pkg::sequencer_state_t   state_own,

  input  logic                          op_valid,
  output logic                          op_ready,
  input  ssr_pkg::flash_op_t            op,
  output logic                          done_valid,
  output ssr_pkg::flash_done_t          done,

  input  logic                          pb_valid,
  output logic                          pb_ready,
  input  logic                          pb_last,
  input  logic [3:0]                    pb_slot,
  output logic                          pb_free,

  output logic                          ram_we,
  output logic [11:0]                   ram_waddr,
  output logic                          ram_re,
  output logic [11:0]                   ram_raddr,
  input  logic [71:0]                   source_word,

  output logic                          encoder_start,
  output logic                          encoder_valid,
  output logic [7:0]                    encoder_byte,
  output logic                          encoder_last,
  input  logic                          parity_valid,
  output logic                          parity_ready,
  input  logic [7:0]                    parity_byte,
  input  logic                          encoder_done,
  input  logic                          guard_error,

  output logic                          micro_valid,
  input  logic                          micro_ready,
  output flash_pkg::micro_op_t          micro,
  input  logic                          read_valid,
  output logic                          read_ready,
  input  logic [7:0]                    read_byte,

  output logic                          rd_valid,
  input  logic                          rd_ready,
  output logic                          rd_last,
  output logic [1:0]                    rd_tag,
  output logic                          byte_write,
  output logic [2:0]                    byte_position,

  output flash_pkg::sequencer_events_t  events
);

  import ssr_pkg::*;
  import flash_pkg::*;

  localparam int PAGE_BITS = $clog2(PAGES_PER_BLOCK);

  sequencer_state_t voted, next;

  assign voted = sequencer_state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));

  function automatic logic die_busy(input die_t d);
    logic unused;
    unused = ^{d.code, d.block, d.page, d.sector, d.tag, d.loaded, d.array_page[20:0], d.cache_page[20:0],
               d.poll_timer, d.poll_count};
    return d.array_page.valid || d.cache_page.valid || d.state == SLOT_ARRAY;
  endfunction

  // a table rather than adders, so the column is two LUT levels from the slot
  function automatic logic [15:0] sector_column(input logic [4:0] slot);
    logic [15:0] column;
    column = '0;
    for (int i = 0; i <= SECTORS_PER_PAGE; i++) if (slot == 5'(i)) column = 16'(i * SECTOR_FLASH_BYTES);
    return column;
  endfunction

  function automatic logic [10:0] read_length(input flash_opcode_t code);
    case (code)
      OP_READ_SECTOR: return 11'(SECTOR_FLASH_BYTES);
      OP_READ_MAP:    return 11'(2 * MAP_BYTES);
      OP_READ_ID:     return 11'(ID_BYTES);
      default:        return 11'd1;
    endcase
  endfunction

  function automatic logic [15:0] read_column(input flash_opcode_t code, input logic [3:0] sector);
    case (code)
      OP_READ_SECTOR: return sector_column({1'b0, sector});
      OP_READ_MAP:    return 16'(MAP_COLUMN);
      OP_READ_MARKER: return 16'(BAD_BLOCK_MARKER_COLUMN);
      default:        return 16'd0;
    endcase
  endfunction

  function automatic logic address_ok(input flash_opcode_t code, input logic [11:0] block, input logic [6:0] page);
    if (code == OP_RESET || code == OP_READ_ID) return 1'b1;
    return 32'(block) < BLOCKS_PER_DIE && 32'(page) < PAGES_PER_BLOCK;
  endfunction

  function automatic flash_status_t pass_fail(input logic failed);
    if (failed) return STATUS_FAIL;
    return STATUS_OK;
  endfunction

  function automatic logic [7:0] popcount(input logic [15:0] bits);
    logic [7:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) total = total + 8'(bits[i]);
    return total;
  endfunction

  // check bits that one byte at its position in a word adds, so a word's check byte builds up byte by byte
  function automatic logic [7:0] check_part(input logic [2:0] position, input logic [7:0] value);
    logic [7:0] part;
    for (int row = 0; row < 8; row++)
      part[row] = ^(value & secded_pkg::CHECK_MASK[row * 64 + 8 * position +: 8]);
    return part;
  endfunction

  // command phrases: first command, address cycles, second command, wait
  logic [7:0]  phrase_first, phrase_second;
  logic [2:0]  phrase_address_start, phrase_address_count;
  logic        phrase_has_second, phrase_has_wait;
  logic [11:0] phrase_wait;

  always_comb begin
    phrase_first = 8'h70;
    phrase_second = 8'h00;
    phrase_address_start = 3'd0;
    phrase_address_count = 3'd0;
    phrase_has_second = 1'b0;
    phrase_has_wait = 1'b0;
    phrase_wait = WAIT_BUSY;
    case (voted.phrase)
      PHRASE_POLL: phrase_first = 8'h70;
      PHRASE_PAGE_READ: begin
        phrase_first = 8'h00;
        phrase_address_count = 3'd5;
        phrase_has_second = 1'b1;
        phrase_second = 8'h30;
        phrase_has_wait = 1'b1;
      end
      PHRASE_ERASE: begin
        phrase_first = 8'h60;
        phrase_address_start = 3'd2;
        phrase_address_count = 3'd3;
        phrase_has_second = 1'b1;
        phrase_second = 8'hD0;
        phrase_has_wait = 1'b1;
      end
      PHRASE_RESET: begin
        phrase_first = 8'hFF;
        phrase_has_wait = 1'b1;
      end
      PHRASE_COLUMN_READ: begin
        phrase_first = 8'h05;
        phrase_address_count = 3'd2;
        phrase_has_second = 1'b1;
        phrase_second = 8'hE0;
        phrase_has_wait = 1'b1;
        phrase_wait = WAIT_COLUMN;
      end
      PHRASE_READ_ID: begin
        phrase_first = 8'h90;
        phrase_address_count = 3'd1;
      end
      PHRASE_PROGRAM: begin
        phrase_first = 8'h80;
        phrase_address_count = 3'd5;
      end
      PHRASE_COLUMN_WRITE: begin
        phrase_first = 8'h85;
        phrase_address_count = 3'd2;
        phrase_has_wait = 1'b1;
        phrase_wait = WAIT_COLUMN;
      end
      PHRASE_CONFIRM: begin
        phrase_first = 8'h15;
        phrase_has_wait = 1'b1;
      end
      default: ;
    endcase
  end

  // job die and its address bytes
  die_t [1:0]  dies;
  die_t        job;
  logic [23:0] row;
  logic [7:0]  address_byte;
  logic [2:0]  address_select;

  assign dies = voted.die;
  assign job = dies[voted.job_die];
  assign row = (24'(job.block) << PAGE_BITS) | 24'(job.page);
  assign address_select = phrase_address_start + voted.address_index;

  // the column follows from the job: a sector slot or the page map, or the data that a read wants; it is registered
  // from the state of the cycle before, which is always set at least one command cycle ahead of the address cycles
  logic [15:0] column, column_next;

  assign column = voted.column;
  assign column_next = voted.job == JOB_PROGRAM ? sector_column(voted.slot) : read_column(job.code, job.sector);

  always_comb begin
    case (address_select)
      3'd0: address_byte = column[7:0];
      3'd1: address_byte = column[15:8];
      3'd2: address_byte = row[7:0];
      3'd3: address_byte = row[15:8];
      default: address_byte = row[23:16];
    endcase
  end

  // status bits of the last poll: RDY, ARDY, FAILC, FAIL
  logic status_ready, status_array_ready, status_fail, status_fail_cache, poll_limit;

  assign status_ready = voted.status[3];
  assign status_array_ready = voted.status[2];
  assign status_fail_cache = voted.status[1];
  assign status_fail = voted.status[0];
  assign poll_limit = job.poll_count == POLL_LIMIT;

  // words become bytes here, so the byte is corrected here from the registered RAM word; the byte to send next is
  // built one cycle ahead into data_byte, so the micro-operation and the encoder take it from a register
  logic [7:0] word_syndrome, raw_byte, flip, source_byte, next_byte;
  logic       loading;

  assign word_syndrome = source_word[71:64] ^ secded_pkg::secded_check(source_word[63:0]);
  assign loading = voted.step == STEP_LOAD;

  // position is the byte of the word that the next fetch takes, and moves on with every fetch; a page-map word
  // takes header bytes 0 and 1, then 8 to 11 and then 4 to 6, in two reads of header word 0 and one of word 1
  // between them, so each read sets position back to the byte it starts from
  assign raw_byte = source_word[8 * voted.position +: 8];
  assign source_byte = raw_byte ^ flip;

  // the syndrome is registered once a word, and each byte compares it with the columns of its own eight bits
  always_comb begin
    for (int b = 0; b < 8; b++) flip[b] = voted.syndrome == secded_pkg::COLUMN[8 * {voted.position, 3'(b)} +: 8];
  end

  // page-map bytes; Icarus takes no variable index into a struct member, so the valid slots are a plain vector here
  logic [15:0] slot_valid;
  logic [3:0]  map_slot;
  logic        map_from_header, header_flag;
  logic [7:0]  operation_byte;
  logic [63:0] map_word_zero, map_word_one;

  // map word w of a slot is w - 2, so the mask is looked up two places up to keep the subtraction off the byte path
  logic [31:0] map_valid;

  assign slot_valid = voted.slot_valid;
  assign map_valid = {14'd0, slot_valid, 2'b00};
  assign map_slot = voted.slot[3:0] - 4'd2;
  assign map_from_header = map_valid[voted.slot];
  assign header_flag = source_word[8] ^ (voted.syndrome == secded_pkg::COLUMN[8 * 8 +: 8]);
  assign map_word_zero = {voted.page_sequence, 3'd0, voted.slot_count, 8'd1, MAP_MAGIC};
  assign map_word_one = {24'd0, 1'b0, job.page, 4'd0, job.block, voted.next_die,
                         8'(2 * CHANNEL) + {7'd0, voted.job_die}};
  assign operation_byte = voted.slot[0] ? map_word_one[8 * voted.position +: 8]
                                          : map_word_zero[8 * voted.position +: 8];

  always_comb begin
    if (!voted.map_phase) next_byte = source_byte;
    else if (voted.slot[4:1] == '0) next_byte = operation_byte;
    else if (!map_from_header) next_byte = 8'h00;
    else if (loading && voted.count[2:0] == 3'd0) next_byte = {3'd0, header_flag, 1'b1, source_byte[2:0]};
    else next_byte = source_byte;
  end

  // RAM reads and writes come from registers
  assign ram_we = voted.fill_write;
  assign ram_waddr = voted.fill_address;
  assign ram_re = voted.ram_read;
  assign ram_raddr = voted.ram_address;

  // dispatch candidates
  logic [1:0] candidate_read_out, candidate_poll, candidate_start;
  logic       pick_valid;
  logic       pick_die;
  job_t       pick_job;
  die_t       candidate;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      candidate = dies[e];
      candidate_read_out[e] = candidate.state == SLOT_READY;
      candidate_poll[e] = die_busy(candidate) && candidate.poll_timer == '0;
      candidate_start[e] = candidate.state == SLOT_WAITING &&
                           (candidate.code == OP_PROGRAM ? !candidate.cache_page.valid
                                                         : !candidate.array_page.valid &&
                                                           !candidate.cache_page.valid);
    end
    pick_valid = 1'b1;
    pick_job = JOB_START;
    pick_die = voted.preferred_die;
    if (candidate_read_out != '0) begin
      pick_job = JOB_READ_OUT;
      pick_die = candidate_read_out[voted.preferred_die] ? voted.preferred_die : !voted.preferred_die;
    end else if (candidate_poll != '0) begin
      pick_job = JOB_POLL;
      pick_die = candidate_poll[voted.preferred_die] ? voted.preferred_die : !voted.preferred_die;
    end else if (candidate_start != '0) begin
      pick_die = candidate_start[voted.preferred_die] ? voted.preferred_die : !voted.preferred_die;
    end else pick_valid = 1'b0;
  end

  logic [10:0] chunk;
  logic        consume;

  // micro-operations leave through two registers, so the FIFO sees no decision logic and the decisions never wait on
  // the FIFO's full test in the same cycle
  logic        send_valid, send_ready, push;
  micro_op_t   send;

  assign send_ready = !voted.spare_valid;
  assign push = send_valid && send_ready;
  assign micro_valid = voted.out_valid;
  assign micro = voted.out;
  logic [7:0]  next_word;

  assign next_word = voted.count[10:3] + 8'd1;

  // a chunk is eight bytes, or what is left
  logic [10:0] request_left;

  assign request_left = voted.request_left;
  assign chunk = request_left[10:3] != '0 ? 11'(READ_CHUNK) : {8'd0, request_left[2:0]};

  // room for another chunk while at most 8 bytes are on their way, written out so that it stays off a carry chain
  logic room;

  assign room = !voted.outstanding[4] && !(voted.outstanding[3] && voted.outstanding[2:0] != '0);

  // the encoder takes its inputs from registers, one cycle after the byte left for the PHY
  assign encoder_start = state_own.encoder_start;
  assign encoder_valid = state_own.encoder_valid;
  assign encoder_last = state_own.encoder_last;
  assign encoder_byte = state_own.encoder_byte;

  // the channel's read word takes each byte from the register that also feeds the check byte
  assign byte_write = voted.last_valid && voted.step == STEP_READ_DATA;
  assign byte_position = voted.last_position;
  // events reach the counter bank a cycle late, from registers
  sequencer_events_t event_now;

  assign events = voted.events;

  // the request is set only for the parity step, so the encoder sees it straight from the voted register
  assign parity_ready = voted.parity_request;
  assign rd_valid = voted.read_valid;
  assign rd_last = voted.read_last;
  assign rd_tag = job.tag;
  assign pb_ready = !rst && !voted.program_held;
  assign pb_free = pb_ready;

  logic target_die;
  die_t target;
  logic unused_target;

  assign target_die = op.ce;
  assign target = dies[target_die];
  assign unused_target = ^{target[89:0]};
  assign op_ready = !rst && target.state == SLOT_EMPTY && (op.code != OP_PROGRAM || !voted.program_held);

  // commands of the job to its die
  typedef struct packed {
    logic        set_state;
    slot_state_t state;
    logic        cache_to_array;
    logic        clear_cache;
    logic        clear_array;
    logic        load_cache;
    logic        set_loaded;
    logic        loaded;
    logic        set_timer;
    logic [TICK_BITS-1:0] timer;
    logic        clear_count;
    logic        increment_count;
    logic [9:0]  count_value;
  } die_command_t;

  // each die applies the job's command to its own fields, so no die is rewritten through a wide mux
  function automatic die_t update_die(input die_t d, input logic selected, input die_command_t c, input logic tick,
                                      input logic take, input flash_op_t offered);
    die_t n;
    logic unused;
    unused = ^{offered.ce, offered.page_sequence, offered.next_die, offered.slot_valid};
    n = d;
    if (tick && die_busy(d) && d.poll_timer != '0) n.poll_timer = d.poll_timer - 1'b1;
    if (selected) begin
      if (c.set_state) n.state = c.state;
      if (c.cache_to_array) begin
        n.array_page = d.cache_page;
        n.cache_page.valid = 1'b0;
      end
      if (c.clear_cache) n.cache_page.valid = 1'b0;
      if (c.clear_array) n.array_page.valid = 1'b0;
      if (c.load_cache) begin
        n.cache_page.valid = 1'b1;
        n.cache_page.block = d.block;
        n.cache_page.page = d.page;
        n.cache_page.tag = d.tag;
      end
      if (c.set_loaded) n.loaded = c.loaded;
      if (c.set_timer) n.poll_timer = c.timer;
      if (c.clear_count) n.poll_count = '0;
      if (c.increment_count) n.poll_count = c.count_value;
    end
    if (take) begin
      n.state = SLOT_WAITING;
      n.code = offered.code;
      n.block = offered.block;
      n.page = offered.page;
      n.sector = offered.sector;
      n.tag = offered.tag;
      n.loaded = d.loaded && offered.block == d.block && offered.page == d.page;
      if (n.poll_timer > POLL_MEDIUM) n.poll_timer = POLL_MEDIUM;
    end
    return n;
  endfunction

  die_command_t command;
  logic         take;

  assign take = op_valid && op_ready;

  // results come straight from the voted state, in the cycle of the step that resolves them
  typedef enum logic [1:0] {FROM_SLOT, FROM_ARRAY, FROM_CACHE} result_source_t;

  result_source_t result_source;
  flash_status_t  result_status;
  flash_opcode_t  result_code;
  pending_page_t  result_page;

  logic unused_result_valid;

  assign unused_result_valid = result_page.valid;

  always_comb begin
    case (result_source)
      FROM_ARRAY: result_page = job.array_page;
      FROM_CACHE: result_page = job.cache_page;
      default:    result_page = {1'b1, job.block, job.page, job.tag};
    endcase
    result_code = OP_PROGRAM;
    if (result_source == FROM_SLOT) result_code = job.code;
    done.code = result_code;
    done.ce = voted.job_die;
    done.block = result_page.block;
    done.page = result_page.page;
    done.tag = result_page.tag;
    done.status = result_status;
  end

  logic tick;

  assign tick = (voted.tick & TICK_BITS'(POLL_TICK_CYCLES - 1)) == '0;

  always_comb begin
    next = voted;
    command = '0;
    command.count_value = job.poll_count + 10'd1;
    done_valid = 1'b0;
    result_source = FROM_SLOT;
    result_status = STATUS_OK;
    send_valid = 1'b0;
    send = '0;
    read_ready = 1'b0;
    consume = 1'b0;
    next.ram_read = 1'b0;
    next.parity_request = 1'b0;
    next.column = column_next;
    next.tick = voted.tick + 1'b1;
    next.encoder_start = 1'b0;
    next.encoder_valid = 1'b0;
    next.encoder_last = voted.count == 11'(MESSAGE_BYTES - 1);
    next.encoder_byte = voted.data_byte;
    event_now = '0;
    event_now.bus_busy = voted.step != STEP_IDLE;

    // page buffer fill from the record router, written a cycle later from registers
    next.fill_write = pb_valid && pb_ready;
    next.fill_address = voted.fill_count < 8'(SECTOR_DATA_WORDS) ? {1'b0, pb_slot, voted.fill_count[6:0]}
                                                                 : HEADER_BASE | {7'd0, pb_slot, voted.fill_count[0]};
    if (pb_valid && pb_ready) next.fill_count = pb_last ? 8'd0 : voted.fill_count + 8'd1;

    // operations from the manager wait in the slot of their die, a program also takes the page buffer
    if (take && op.code == OP_PROGRAM) begin
      next.program_held = 1'b1;
      next.page_sequence = op.page_sequence;
      next.next_die = op.next_die;
      next.slot_valid = op.slot_valid;
      next.slot_count = 5'(popcount(op.slot_valid));
    end

    // the check byte takes the byte that left in the cycle before
    next.last_valid = 1'b0;
    if (voted.last_valid)
      next.check = (voted.last_position == '0 ? 8'd0 : voted.check) ^ check_part(voted.last_position, voted.last_byte);

    // a finished read word leaves when the consumer takes it
    if (voted.read_valid && rd_ready) next.read_valid = 1'b0;

    case (voted.step)
      STEP_IDLE: begin
        if (pick_valid) begin
          next.job_die = pick_die;
          next.job = pick_job;
          next.preferred_die = !pick_die;
          next.step = STEP_DISPATCH;
        end
      end

      // the die picked in the cycle before: read-out, poll or the operation in its slot
      STEP_DISPATCH: begin
        next.position = '0;
        if (voted.job == JOB_READ_OUT) begin
          next.step = STEP_SELECT;
          command.set_state = 1'b1;
          command.state = SLOT_ACTIVE;
          next.count = read_length(job.code);
          next.request_left = read_length(job.code);
          next.outstanding = '0;
        end else if (voted.job == JOB_POLL) next.step = STEP_SELECT;
        else if (job.code == OP_NONE || job.code > OP_READ_ID || !address_ok(job.code, job.block, job.page)) begin
          next.step = STEP_REJECT;
        end else begin
          command.set_state = 1'b1;
          command.state = SLOT_ACTIVE;
          next.step = STEP_SELECT;
          case (job.code)
            OP_PROGRAM: begin
              next.job = JOB_PROGRAM;
              next.slot = '0;
              next.retry = '0;
            end
            OP_ERASE: next.job = JOB_ERASE;
            OP_RESET: next.job = JOB_RESET;
            OP_READ_ID: begin
              next.job = JOB_READ_ID;
              next.count = 11'(ID_BYTES);
              next.request_left = 11'(ID_BYTES);
              next.outstanding = '0;
            end
            default: begin
              if (job.loaded) begin
                command.state = SLOT_READY;
                next.step = STEP_IDLE;
              end else next.job = JOB_PAGE_READ;
            end
          endcase
        end
      end

      STEP_SELECT: begin
        send_valid = 1'b1;
        send.kind = MICRO_SELECT;
        send.argument = {10'd0, voted.job_die ? 2'b01 : 2'b10};
        if (send_ready) begin
          next.stage = STAGE_FIRST;
          next.address_index = '0;
          next.step = STEP_PHRASE;
          case (voted.job)
            JOB_POLL: begin
              next.phrase = PHRASE_POLL;
              next.resume = STEP_POLL_READ;
            end
            JOB_READ_OUT: begin
              next.phrase = PHRASE_COLUMN_READ;
              next.resume = STEP_READ_DATA;
            end
            JOB_PAGE_READ: begin
              next.phrase = PHRASE_PAGE_READ;
              next.resume = STEP_ARRAY_END;
            end
            JOB_ERASE: begin
              next.phrase = PHRASE_ERASE;
              next.resume = STEP_ARRAY_END;
            end
            JOB_RESET: begin
              next.phrase = PHRASE_RESET;
              next.resume = STEP_ARRAY_END;
            end
            JOB_READ_ID: begin
              next.phrase = PHRASE_READ_ID;
              next.resume = STEP_READ_DATA;
            end
            default: next.step = STEP_PROGRAM_FIRST;
          endcase
        end
      end

      STEP_PHRASE: begin
        send_valid = 1'b1;
        case (voted.stage)
          STAGE_FIRST: begin
            send.kind = MICRO_COMMAND;
            send.argument = {4'd0, phrase_first};
          end
          STAGE_ADDRESS: begin
            send.kind = MICRO_ADDRESS;
            send.argument = {4'd0, address_byte};
          end
          STAGE_SECOND: begin
            send.kind = MICRO_COMMAND;
            send.argument = {4'd0, phrase_second};
          end
          default: begin
            send.kind = MICRO_WAIT;
            send.argument = phrase_wait;
          end
        endcase
        if (send_ready) begin
          next.address_index = voted.address_index + 3'd1;
          if (voted.stage == STAGE_FIRST && phrase_address_count != '0) begin
            next.stage = STAGE_ADDRESS;
            next.address_index = '0;
          end else if (voted.stage == STAGE_ADDRESS && voted.address_index != phrase_address_count - 3'd1) begin
            next.stage = STAGE_ADDRESS;
          end else if ((voted.stage == STAGE_FIRST || voted.stage == STAGE_ADDRESS) && phrase_has_second) begin
            next.stage = STAGE_SECOND;
          end else if (voted.stage != STAGE_WAIT && phrase_has_wait) begin
            next.stage = STAGE_WAIT;
          end else next.step = voted.resume;
        end
      end

      STEP_DESELECT: begin
        send_valid = 1'b1;
        send.kind = MICRO_SELECT;
        send.argument = {10'd0, SELECT_NONE};
        if (send_ready) next.step = STEP_IDLE;
      end

      STEP_REJECT: begin
        done_valid = 1'b1;
        result_status = STATUS_FAIL;
        command.set_state = 1'b1;
        command.state = SLOT_EMPTY;
        if (job.code == OP_PROGRAM) next.program_held = 1'b0;
        next.step = STEP_IDLE;
      end

      STEP_ARRAY_END: begin
        command.set_state = 1'b1;
        command.state = SLOT_ARRAY;
        command.set_timer = 1'b1;
        command.timer = voted.job == JOB_ERASE ? POLL_LONG : voted.job == JOB_PAGE_READ ? POLL_READ_FIRST : POLL_SHORT;
        command.clear_count = 1'b1;
        command.set_loaded = 1'b1;
        command.loaded = voted.job == JOB_PAGE_READ;
        next.step = STEP_DESELECT;
      end

      // status poll
      STEP_POLL_READ: begin
        send_valid = 1'b1;
        send.kind = MICRO_READ;
        send.argument = 12'd1;
        if (send_ready) next.step = STEP_POLL_WAIT;
      end

      STEP_POLL_WAIT: begin
        read_ready = 1'b1;
        if (read_valid) begin
          next.status = {read_byte[6:5], read_byte[1:0]};
          event_now.status_poll = 1'b1;
          next.step = STEP_POLL_CACHE;
        end
      end

      // the cached page moved into the array, so FAILC belongs to the page before it
      STEP_POLL_CACHE: begin
        if (job.cache_page.valid && status_ready) begin
          if (job.array_page.valid) begin
            done_valid = 1'b1;
            result_source = FROM_ARRAY;
            result_status = pass_fail(status_fail_cache);
          end
          command.cache_to_array = 1'b1;
        end else if (job.cache_page.valid && poll_limit) begin
          done_valid = 1'b1;
          result_source = FROM_CACHE;
          result_status = STATUS_TIMEOUT;
          command.clear_cache = 1'b1;
        end
        next.step = STEP_POLL_ARRAY;
      end

      STEP_POLL_ARRAY: begin
        if (job.array_page.valid && !job.cache_page.valid && status_ready && status_array_ready) begin
          done_valid = 1'b1;
          result_source = FROM_ARRAY;
          result_status = pass_fail(status_fail);
          command.clear_array = 1'b1;
        end else if (job.array_page.valid && poll_limit) begin
          done_valid = 1'b1;
          result_source = FROM_ARRAY;
          result_status = STATUS_TIMEOUT;
          command.clear_array = 1'b1;
        end
        next.step = STEP_POLL_OPERATION;
      end

      STEP_POLL_OPERATION: begin
        if (job.state == SLOT_ARRAY) begin
          if (status_ready && status_array_ready) begin
            if (job.code == OP_ERASE || job.code == OP_RESET) begin
              done_valid = 1'b1;
              result_status = pass_fail(job.code == OP_ERASE && status_fail);
              command.set_state = 1'b1;
              command.state = SLOT_EMPTY;
            end else begin
              command.set_state = 1'b1;
              command.state = SLOT_READY;
            end
          end else if (poll_limit) begin
            done_valid = 1'b1;
            result_status = STATUS_TIMEOUT;
            command.set_state = 1'b1;
            command.state = SLOT_EMPTY;
            command.set_loaded = 1'b1;
          end
        end
        next.step = STEP_POLL_END;
      end

      STEP_POLL_END: begin
        if (die_busy(job)) begin
          command.set_timer = 1'b1;
          if (job.state == SLOT_ARRAY && job.code != OP_ERASE) command.timer = POLL_SHORT;
          else if (job.state == SLOT_WAITING) command.timer = POLL_MEDIUM;
          else command.timer = POLL_LONG;
          command.increment_count = 1'b1;
        end else command.clear_count = 1'b1;
        next.step = STEP_DESELECT;
      end

      // read data, requested in chunks that always fit the read FIFO; the bytes go into the single word register
      // of the channel while each lane builds the check byte from its own copy
      STEP_READ_DATA: begin
        if (request_left != '0 && room) begin
          send_valid = 1'b1;
          send.kind = MICRO_READ;
          send.argument = 12'(chunk);
        end
        // ready does not wait for valid, so the FIFO's pointer loop stays short
        read_ready = !voted.read_valid && voted.count != '0 && !(voted.last_valid && voted.last_position == 3'd7);
        consume = read_valid && read_ready;
        next.outstanding = voted.outstanding + (send_ready && send_valid ? 5'(chunk) : 5'd0) - 5'(consume);
        if (send_ready && send_valid) next.request_left = request_left - chunk;
        if (consume) begin
          next.last_valid = 1'b1;
          next.last_byte = read_byte;
          next.last_position = voted.position;
          next.count = voted.count - 11'd1;
          next.position = voted.position + 3'd1;
        end
        if (voted.last_valid && (voted.last_position == 3'd7 || voted.count == '0)) begin
          next.read_valid = 1'b1;
          next.read_last = voted.count == '0;
        end
        if (voted.count == '0 && !voted.read_valid && !voted.last_valid) next.step = STEP_READ_REPORT;
      end

      STEP_READ_REPORT: begin
        done_valid = 1'b1;
        command.set_state = 1'b1;
        command.state = SLOT_EMPTY;
        command.set_loaded = job.code == OP_READ_ID;
        next.step = STEP_DESELECT;
      end

      // page program: sectors, page map, confirm
      STEP_PROGRAM_FIRST: begin
        if (voted.slot != 5'd16 && !slot_valid[voted.slot[3:0]]) next.slot = voted.slot + 5'd1;
        else begin
          next.column_ok = 1'b1;
          next.step = STEP_PHRASE;
          next.phrase = PHRASE_PROGRAM;
          next.stage = STAGE_FIRST;
          next.address_index = '0;
          next.resume = STEP_PROGRAM_SLOT;
        end
      end

      STEP_PROGRAM_SLOT: begin
        if (voted.slot == 5'd16) next.step = STEP_MAP_START;
        else if (!slot_valid[voted.slot[3:0]]) begin
          next.slot = voted.slot + 5'd1;
          next.column_ok = 1'b0;
        end else if (!voted.column_ok) begin
          next.column_ok = 1'b1;
          next.step = STEP_PHRASE;
          next.phrase = PHRASE_COLUMN_WRITE;
          next.stage = STAGE_FIRST;
          next.address_index = '0;
          next.resume = STEP_PROGRAM_SLOT;
        end else begin
          next.encoder_start = 1'b1;
          next.count = '0;
          next.ram_read = 1'b1;
          next.ram_address = {1'b0, voted.slot[3:0], 7'd0};
          next.position = '0;
          next.step = STEP_SOURCE_WAIT;
          next.resume = STEP_PROGRAM_BYTES;
        end
      end

      STEP_PROGRAM_BYTES: begin
        send_valid = 1'b1;
        send.kind = MICRO_DATA;
        send.argument = {4'd0, voted.data_byte};
        next.encoder_valid = send_ready;
        if (send_ready) begin
          next.count = voted.count + 11'd1;
          next.data_byte = next_byte;
          next.position = voted.position + 3'd1;
          if (voted.count == 11'(MESSAGE_BYTES - 1)) begin
            next.count = '0;
            next.parity_request = 1'b1;
            next.step = STEP_PROGRAM_PARITY;
          end else if (voted.count[2:0] == 3'd7) begin
            next.ram_read = 1'b1;
            next.ram_address = next_word[7] ? HEADER_BASE | {7'd0, voted.slot[3:0], next_word[0]}
                                            : {1'b0, voted.slot[3:0], next_word[6:0]};
            next.position = '0;
            next.step = STEP_SOURCE_WAIT;
            next.resume = STEP_PROGRAM_BYTES;
          end
        end
      end

      // each parity byte waits in a register, and the encoder is asked for the next one by a register, so the
      // encoder's store never waits on the FIFO or on this lane's decisions in the same cycle
      STEP_PROGRAM_PARITY: begin
        send_valid = voted.parity_held;
        send.kind = MICRO_DATA;
        send.argument = {4'd0, voted.parity_value};
        if (voted.parity_request && parity_valid) begin
          next.parity_held = 1'b1;
          next.parity_value = parity_byte;
        end
        if (voted.parity_held && send_ready) begin
          next.parity_held = 1'b0;
          next.count = voted.count + 11'd1;
          if (voted.count == 11'(PARITY_BYTES - 1)) next.step = STEP_PROGRAM_GUARD;
        end
        next.parity_request = !next.parity_held && next.step == STEP_PROGRAM_PARITY;
      end

      // a disturbed parity store sends the sector again through a column change
      STEP_PROGRAM_GUARD: begin
        if (encoder_done) begin
          next.step = STEP_PROGRAM_SLOT;
          if (guard_error && voted.retry != 2'(RESEND_LIMIT)) begin
            next.retry = voted.retry + 2'd1;
            next.column_ok = 1'b0;
            event_now.sector_resent = 1'b1;
          end else begin
            next.retry = '0;
            next.column_ok = 1'b1;
            next.slot = voted.slot + 5'd1;
          end
        end
      end

      STEP_MAP_START: begin
        if (!voted.column_ok) begin
          next.column_ok = 1'b1;
          next.step = STEP_PHRASE;
          next.phrase = PHRASE_COLUMN_WRITE;
          next.stage = STAGE_FIRST;
          next.address_index = '0;
          next.resume = STEP_MAP_START;
        end else begin
          next.slot = '0;
          next.map_copy = 1'b0;
          next.map_phase = 1'b1;
          next.step = STEP_MAP_BUILD;
        end
      end

      STEP_MAP_BUILD: begin
        next.count = '0;
        next.position = '0;
        next.step = STEP_LOAD;
        next.resume = STEP_MAP_BYTES;
        if (map_from_header) begin
          next.ram_read = 1'b1;
          next.ram_address = HEADER_BASE | {7'd0, map_slot, 1'b0};
          next.step = STEP_SOURCE_WAIT;
          next.resume = STEP_MAP_BYTES;
        end
      end

      // eight bytes and the check byte built from them
      STEP_MAP_BYTES: begin
        send_valid = !voted.count[3] || !voted.last_valid;
        send.kind = MICRO_DATA;
        send.argument = {4'd0, voted.count[3] ? voted.check : voted.data_byte};
        if (send_ready && send_valid) begin
          next.count = voted.count + 11'd1;
          next.position = voted.position + 3'd1;
          next.data_byte = next_byte;
          if (!voted.count[3]) begin
            next.last_valid = 1'b1;
            next.last_byte = voted.data_byte;
            next.last_position = voted.count[2:0];
          end
          if (map_from_header && (voted.count == 11'd0 || voted.count == 11'd4)) begin
            next.ram_read = 1'b1;
            next.ram_address = HEADER_BASE | {7'd0, map_slot, voted.count == 11'd0};
            next.position = voted.count == 11'd0 ? 3'd0 : 3'd4;
            next.step = STEP_SOURCE_WAIT;
            next.resume = STEP_MAP_BYTES;
          end
          if (voted.count == 11'd8) begin
            next.step = STEP_MAP_BUILD;
            next.slot = voted.slot + 5'd1;
            if (voted.slot == 5'(MAP_WORDS - 1)) begin
              next.slot = '0;
              next.map_copy = 1'b1;
              if (voted.map_copy) begin
                next.step = STEP_PHRASE;
                next.phrase = PHRASE_CONFIRM;
                next.stage = STAGE_FIRST;
                next.address_index = '0;
                next.resume = STEP_PROGRAM_END;
              end
            end
          end
        end
      end

      // a requested RAM word is read one cycle later, reaches the source register the cycle after, and its
      // syndrome is registered after that
      STEP_SOURCE_WAIT: next.step = STEP_SOURCE_WAIT2;

      STEP_SOURCE_WAIT2: next.step = STEP_SYNDROME;

      STEP_SYNDROME: begin
        next.syndrome = word_syndrome;
        next.step = STEP_LOAD;
      end

      STEP_LOAD: begin
        next.data_byte = next_byte;
        next.position = voted.position + 3'd1;
        next.step = voted.resume;
      end

      STEP_PROGRAM_END: begin
        next.map_phase = 1'b0;
        command.load_cache = 1'b1;
        command.set_state = 1'b1;
        command.state = SLOT_EMPTY;
        command.set_loaded = 1'b1;
        command.set_timer = 1'b1;
        command.timer = POLL_LONG;
        command.clear_count = 1'b1;
        next.program_held = 1'b0;
        event_now.page_programmed = 1'b1;
        next.step = STEP_DESELECT;
      end

      default: next.step = STEP_IDLE;
    endcase

    event_now.program_failure = done_valid && result_code == OP_PROGRAM && result_status == STATUS_FAIL;
    event_now.erase_failure = done_valid && result_code == OP_ERASE && result_status == STATUS_FAIL;
    event_now.timeout = done_valid && result_status == STATUS_TIMEOUT;

    if (!voted.out_valid || micro_ready) begin
      next.out_valid = voted.spare_valid || push;
      next.out = voted.spare_valid ? voted.spare : send;
      next.spare_valid = voted.spare_valid && push;
      next.spare = send;
    end else if (push) begin
      next.spare_valid = 1'b1;
      next.spare = send;
    end

    next.events = event_now;

    next.die[0] = update_die(dies[0], !voted.job_die, command, tick, take && !target_die, op);
    next.die[1] = update_die(dies[1], voted.job_die, command, tick, take && target_die, op);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state_own <= '0;
    else state_own <= next;
  end

endmodule
