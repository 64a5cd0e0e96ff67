`include "ssr_defs.svh"

(* keep_hierarchy *)
module flash_sequencer_lane #(
  parameter int LANE = 0,
  parameter int CHANNEL = 0,
  parameter int PAGES_PER_BLOCK = 128,
  parameter int BLOCKS_PER_DIE = 4096,
  parameter int POLL_TICK_CYCLES = 64
) (
  input  logic                                       clk,
  input  logic                                       rst,
  input  flash_pkg::sequencer_state_t                state_peer_a,
  input  flash_pkg::sequencer_state_t                state_peer_b,
  output flash_pkg::sequencer_state_t                state_own,

  input  logic                                       op_valid,
  output logic                                       op_ready,
  input  ssr_pkg::flash_op_t                         op,
  output logic                                       done_valid,
  output ssr_pkg::flash_done_t                       done,

  output logic                                       store_write,
  output logic [2:0]                                 store_write_address,
  output logic [2:0]                                 store_read_address,
  input  logic [2:0][flash_pkg::OPERATION_BITS-1:0]  store_operation,
  input  flash_pkg::map_parameters_t [2:0]           store_map,
  input  logic [2:0][flash_pkg::PAGE_ID_BITS-1:0]    store_page,

  output logic                                       poll_die,
  output logic                                       poll_write,
  output logic [9:0]                                 poll_write_value,
  input  logic [2:0][9:0]                            poll_count,

  input  logic                                       pb_valid,
  output logic                                       pb_ready,
  input  logic                                       pb_last,
  input  logic [3:0]                                 pb_slot,
  output logic                                       pb_free,

  output logic                                       ram_we,
  output logic [11:0]                                ram_waddr,
  output logic                                       ram_re,
  output logic [11:0]                                ram_raddr,
  input  logic [63:0]                                source_word,
  output logic                                       source_load,
  output logic                                       source_shift,

  output logic                                       encoder_start,
  output logic                                       encoder_valid,
  output logic                                       encoder_last,
  input  logic                                       parity_valid,
  output logic                                       parity_ready,
  input  logic [7:0]                                 parity_byte,
  input  logic                                       encoder_done,
  input  logic                                       guard_error,

  output logic                                       micro_valid,
  input  logic                                       micro_ready,
  output flash_pkg::micro_op_t                       micro_formed,
  input  logic                                       read_valid,
  output logic                                       read_ready,
  input  logic [7:0]                                 read_byte,

  output logic                                       rd_valid,
  input  logic                                       rd_ready,
  output logic                                       rd_last,
  output logic [1:0]                                 rd_tag,
  input  logic [7:0]                                 map_check,
  output logic [7:0]                                 map_data,
  output logic                                       byte_write,
  output logic                                       byte_zero,
  output logic                                       map_write,
  output logic [2:0]                                 byte_position,

  output flash_pkg::sequencer_events_t               events
);

  import ssr_pkg::*;
  import flash_pkg::*;

  localparam int PAGE_BITS = $clog2(PAGES_PER_BLOCK);

  sequencer_state_t voted, next;

  assign voted = sequencer_state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));

  function automatic logic die_busy(input die_t d);
    logic unused;
    unused = ^{d.program_op, d.loaded, d.head, d.timer};
    return d.array_valid || d.cache_valid || d.state == SLOT_ARRAY;
  endfunction

  // column of sector slot k is k × 1,068, which is {k, k × 11, 2'b00}; slot 16 is the page map
  function automatic logic [15:0] sector_column(input logic [4:0] slot);
    logic [7:0] eleven;
    eleven = '0;
    for (int i = 0; i <= SECTORS_PER_PAGE; i++) if (slot == 5'(i)) eleven = 8'(i * 11);
    return {1'b0, slot, eleven, 2'b00};
  endfunction

  function automatic flash_status_t pass_fail(input logic failed);
    if (failed) return STATUS_FAIL;
    return STATUS_OK;
  endfunction

  function automatic micro_op_t micro_of(input micro_kind_t kind, input logic [7:0] argument);
    micro_op_t m;
    m.kind = kind;
    m.argument = argument;
    return m;
  endfunction

  // command phrases as short programs of micro-operations
  typedef enum logic [2:0] {FROM_TABLE, FROM_COLUMN_LOW, FROM_COLUMN_HIGH, FROM_ROW_0, FROM_ROW_1, FROM_ROW_2}
    phrase_source_t;

  typedef struct packed {
    micro_kind_t    kind;
    phrase_source_t source;
    logic [7:0]     value;
    logic           last;
  } phrase_entry_t;

  function automatic phrase_entry_t entry_of(input micro_kind_t kind, input phrase_source_t source,
                                            input logic [7:0] value, input logic last);
    phrase_entry_t e;
    e.kind = kind;
    e.source = source;
    e.value = value;
    e.last = last;
    return e;
  endfunction

  function automatic phrase_entry_t phrase_entry(input phrase_t phrase, input logic [2:0] pc);
    phrase_entry_t e;
    e = entry_of(MICRO_COMMAND, FROM_TABLE, 8'h70, 1'b1);
    case (phrase)
      PHRASE_PAGE_READ, PHRASE_PROGRAM: begin
        e.last = 1'b0;
        case (pc)
          3'd0: e.value = phrase == PHRASE_PROGRAM ? 8'h80 : 8'h00;
          3'd1: e = entry_of(MICRO_ADDRESS, FROM_COLUMN_LOW, 8'h00, 1'b0);
          3'd2: e = entry_of(MICRO_ADDRESS, FROM_COLUMN_HIGH, 8'h00, 1'b0);
          3'd3: e = entry_of(MICRO_ADDRESS, FROM_ROW_0, 8'h00, 1'b0);
          3'd4: e = entry_of(MICRO_ADDRESS, FROM_ROW_1, 8'h00, 1'b0);
          3'd5: e = entry_of(MICRO_ADDRESS, FROM_ROW_2, 8'h00, phrase == PHRASE_PROGRAM);
          3'd6: e.value = 8'h30;
          default: e = entry_of(MICRO_WAIT, FROM_TABLE, WAIT_BUSY, 1'b1);
        endcase
      end
      PHRASE_ERASE: begin
        e.last = 1'b0;
        case (pc)
          3'd0: e.value = 8'h60;
          3'd1: e = entry_of(MICRO_ADDRESS, FROM_ROW_0, 8'h00, 1'b0);
          3'd2: e = entry_of(MICRO_ADDRESS, FROM_ROW_1, 8'h00, 1'b0);
          3'd3: e = entry_of(MICRO_ADDRESS, FROM_ROW_2, 8'h00, 1'b0);
          3'd4: e.value = 8'hD0;
          default: e = entry_of(MICRO_WAIT, FROM_TABLE, WAIT_BUSY, 1'b1);
        endcase
      end
      PHRASE_COLUMN_READ, PHRASE_COLUMN_WRITE: begin
        e.last = 1'b0;
        case (pc)
          3'd0: e.value = phrase == PHRASE_COLUMN_READ ? 8'h05 : 8'h85;
          3'd1: e = entry_of(MICRO_ADDRESS, FROM_COLUMN_LOW, 8'h00, 1'b0);
          3'd2: e = entry_of(MICRO_ADDRESS, FROM_COLUMN_HIGH, 8'h00, 1'b0);
          3'd3: if (phrase == PHRASE_COLUMN_READ) e.value = 8'hE0;
                else e = entry_of(MICRO_WAIT, FROM_TABLE, WAIT_COLUMN, 1'b1);
          default: e = entry_of(MICRO_WAIT, FROM_TABLE, WAIT_COLUMN, 1'b1);
        endcase
      end
      PHRASE_RESET, PHRASE_CONFIRM: begin
        if (pc == 3'd0) e = entry_of(MICRO_COMMAND, FROM_TABLE, phrase == PHRASE_RESET ? 8'hFF : 8'h15, 1'b0);
        else e = entry_of(MICRO_WAIT, FROM_TABLE, WAIT_BUSY, 1'b1);
      end
      PHRASE_READ_ID: begin
        if (pc == 3'd0) e = entry_of(MICRO_COMMAND, FROM_TABLE, 8'h90, 1'b0);
        else e = entry_of(MICRO_ADDRESS, FROM_TABLE, 8'h00, 1'b1);
      end
      default: ;
    endcase
    return e;
  endfunction

  // operation of the job's die: lane 0 votes the three copies of the fields that its micro-operations carry to the
  // pins, and every lane decides from its own copy, whose upset the vote of the lane state removes
  operation_t      entry;
  map_parameters_t parameters;

  if (LANE == 0) begin : voted_store
    operation_t own, all;

    assign own = operation_t'(store_operation[0]);
    assign all = operation_t'(`SSR_MAJ(store_operation[0], store_operation[1], store_operation[2]));
    assign entry = {all.code, all.block, all.page, all.sector, own.tag, own.slot_valid};
    assign parameters = map_parameters_t'(`SSR_MAJ(store_map[0], store_map[1], store_map[2]));

    logic unused_fields;

    assign unused_fields = ^{own.code, own.block, own.page, own.sector, all.tag, all.slot_valid};
  end else begin : own_store
    assign entry = operation_t'(store_operation[LANE]);
    assign parameters = store_map[LANE];
  end

  // Icarus takes no variable index into a struct member, so the valid slots are a plain vector here
  logic [15:0] slot_valid;

  assign slot_valid = entry.slot_valid;

  die_t [1:0] dies;
  die_t       job;

  assign dies = voted.die;
  assign job = dies[voted.job_die];

  logic status_ready, status_array_ready, status_fail, status_fail_cache, poll_limit;

  assign status_ready = voted.status[3];
  assign status_array_ready = voted.status[2];
  assign status_fail_cache = voted.status[1];
  assign status_fail = voted.status[0];
  // busy polls of each die in a row, in three copies of distributed RAM, each lane counting in its own
  logic [9:0] polls;

  assign polls = poll_count[LANE];
  assign poll_limit = voted.poll_limit;
  assign poll_die = state_own.job_die;

  logic reject;

  assign reject = entry.code == OP_NONE || entry.code > OP_READ_ID ||
                  (entry.code != OP_RESET && entry.code != OP_READ_ID &&
                   (32'(entry.block) >= BLOCKS_PER_DIE || 32'(entry.page) >= PAGES_PER_BLOCK));

  // store entry that the job reads: a result of the array or the cache, otherwise the slot's own operation; the
  // address is registered a cycle ahead, so the read starts with the cycle, and each lane addresses its own copy
  logic unused_store_address;

  assign store_read_address = state_own.store_address;
  assign unused_store_address = ^voted.store_address;

  // operations from the manager wait in the slot of their die; the entry keeps its block and page after the slot
  // empties, so a read of the same page can skip the page read
  logic take, target_die;
  die_t target;
  logic [PAGE_ID_BITS-1:0] last_page;

  assign target_die = op.ce;
  assign target = dies[target_die];
  assign op_ready = !rst && target.state == SLOT_EMPTY && (op.code != OP_PROGRAM || !voted.program_held);
  assign take = op_valid && op_ready;
  assign store_write = take;
  assign store_write_address = {target_die, target.head};
  assign last_page = store_page[LANE];

  logic unused_operation;

  assign unused_operation = ^{op.sector, op.tag, op.page_sequence, op.next_die, op.slot_valid, target.program_op,
                              target.loaded, target.array_valid, target.cache_valid, target.timer};

  // address bytes of the job: a program's column follows its slot, a read's its code and sector
  logic [23:0] row;
  logic [4:0]  column_slot;
  logic [15:0] column;

  assign row = (24'(entry.block) << PAGE_BITS) | 24'(entry.page);
  assign column_slot = voted.job == JOB_PROGRAM ? voted.slot : entry.code == OP_READ_MAP ? 5'd16 : {1'b0, entry.sector};

  always_comb begin
    column = sector_column(column_slot);
    if (voted.job != JOB_PROGRAM && entry.code == OP_READ_MARKER) column = 16'(BAD_BLOCK_MARKER_COLUMN);
    else if (voted.job != JOB_PROGRAM && entry.code != OP_READ_SECTOR && entry.code != OP_READ_MAP) column = '0;
  end

  phrase_entry_t phrase_now;
  logic [7:0]    phrase_byte;

  assign phrase_now = phrase_entry(voted.phrase, voted.pc);

  always_comb begin
    case (phrase_now.source)
      FROM_COLUMN_LOW:  phrase_byte = column[7:0];
      FROM_COLUMN_HIGH: phrase_byte = column[15:8];
      FROM_ROW_0:       phrase_byte = row[7:0];
      FROM_ROW_1:       phrase_byte = row[15:8];
      FROM_ROW_2:       phrase_byte = row[23:16];
      default:          phrase_byte = phrase_now.value;
    endcase
  end

  // words become bytes here: the channel corrects each RAM word into its source register and shifts it down a byte
  // for each byte taken
  logic [7:0] data_byte;
  logic       header_flag;
  logic       unused_source;

  assign data_byte = source_word[7:0];
  assign header_flag = source_word[8];
  assign unused_source = ^source_word[63:9];

  // page map bytes: words 0 and 1 from the operation, word 2 + k from the header of slot k
  logic [3:0]  map_slot;
  logic        map_from_header;
  logic [7:0]  map_byte;

  assign map_slot = voted.slot[3:0] - 4'd2;
  assign map_from_header = voted.map_header;

  always_comb begin
    if (voted.slot[4:1] == '0) begin
      case ({voted.slot[0], voted.count[2:0]})
        4'd0: map_byte = MAP_MAGIC[7:0];
        4'd1: map_byte = MAP_MAGIC[15:8];
        4'd2: map_byte = 8'd1;
        4'd3: map_byte = {3'd0, voted.slot_count};
        4'd4: map_byte = parameters.page_sequence[7:0];
        4'd5: map_byte = parameters.page_sequence[15:8];
        4'd6: map_byte = parameters.page_sequence[23:16];
        4'd7: map_byte = parameters.page_sequence[31:24];
        4'd8: map_byte = 8'(2 * CHANNEL) + {7'd0, voted.job_die};
        4'd9: map_byte = parameters.next_die;
        4'd10: map_byte = entry.block[7:0];
        4'd11: map_byte = {4'd0, entry.block[11:8]};
        4'd12: map_byte = {1'b0, entry.page};
        default: map_byte = 8'h00;
      endcase
    end else if (!map_from_header) map_byte = 8'h00;
    else if (voted.count[2:0] == 3'd0) map_byte = {3'd0, header_flag, 1'b1, data_byte[2:0]};
    else map_byte = data_byte;
  end

  // a page-map word takes header bytes 0 and 1, then 8 to 11 and then 4 to 6: header word 0, word 1, and word 0
  // again, shifted on to byte 4
  logic map_skip;

  assign map_skip = map_from_header && voted.count[2] && voted.count[1:0] != '0 && !voted.position[2];

  // dispatch candidates
  logic [1:0] candidate_read_out, candidate_poll, candidate_start;
  logic       pick_valid, pick_die;
  job_t       pick_job;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      candidate_read_out[e] = dies[e].state == SLOT_READY;
      candidate_poll[e] = die_busy(dies[e]) && dies[e].timer == '0;
      candidate_start[e] = dies[e].state == SLOT_WAITING && !dies[e].cache_valid &&
                           (dies[e].program_op || !dies[e].array_valid);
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

  // read data: at most two chunks of eight bytes on their way, so the read FIFO never overflows
  logic [10:0] length;
  logic [3:0]  chunk;
  logic        room, read_end, word_end;

  always_comb begin
    case (entry.code)
      OP_READ_SECTOR: length = 11'(SECTOR_FLASH_BYTES);
      OP_READ_MAP:    length = 11'(2 * MAP_BYTES);
      OP_READ_ID:     length = 11'(ID_BYTES);
      default:        length = 11'd1;
    endcase
  end

  assign chunk = voted.request_left[10:3] != '0 ? 4'(READ_CHUNK) : {1'b0, voted.request_left[2:0]};
  assign room = !voted.outstanding[4] && !(voted.outstanding[3] && voted.outstanding[2:0] != '0);
  assign read_end = voted.request_left == '0 && voted.outstanding == '0;
  assign word_end = voted.request_left == '0 && voted.outstanding == 5'd1;

  // results come straight from the voted state and the store, in the cycle of the step that resolves them
  logic          from_slot;
  flash_status_t result_status;

  assign from_slot = voted.step != STEP_POLL_CACHE && voted.step != STEP_POLL_ARRAY;

  always_comb begin
    if (from_slot) done.code = entry.code;
    else done.code = OP_PROGRAM;
    done.ce = voted.job_die;
    done.block = entry.block;
    done.page = entry.page;
    done.tag = entry.tag;
    done.status = result_status;
  end

  // page buffer fill from the record router, written in the cycle it is taken
  assign pb_ready = !rst && !voted.program_held;
  assign pb_free = pb_ready;
  assign ram_we = pb_valid && pb_ready;
  assign ram_waddr = voted.fill_count[7] ? HEADER_BASE | {7'd0, pb_slot, voted.fill_count[0]}
                                         : {1'b0, pb_slot, voted.fill_count[6:0]};

  // RAM reads of the byte path: sector words, then the header words of the page map
  assign ram_re = voted.step == STEP_FETCH;

  always_comb begin
    if (voted.map_phase) ram_raddr = HEADER_BASE | {7'd0, map_slot, voted.count == 11'd1};
    else if (voted.count[10]) ram_raddr = HEADER_BASE | {7'd0, voted.slot[3:0], voted.count[3]};
    else ram_raddr = {1'b0, voted.slot[3:0], voted.count[9:3]};
  end

  assign source_load = voted.step == STEP_LOAD;

  // the encoder takes each byte a cycle after it left, from registers; the channel's read word takes its bytes in the
  // cycle they leave the FIFO
  assign encoder_start = state_own.encoder_start;
  assign encoder_valid = state_own.encoder_valid;
  assign encoder_last = state_own.encoder_last;
  assign rd_valid = voted.read_valid;
  assign rd_last = voted.read_last;
  assign rd_tag = entry.tag;
  assign byte_position = voted.count[2:0];

  logic tick;

  assign tick = (voted.tick & TICK_BITS'(POLL_TICK_CYCLES - 1)) == '0;

  // step machine: the micro-operation of each step and the strobes that the registers below act on; the content of
  // a micro-operation is a function of the voted state alone, so lane 0 forms it for all three FIFO copies and the
  // other lanes keep only its handshake
  micro_op_t micro;

  assign micro_formed = LANE == 0 ? micro : '0;
  assign map_data = LANE == 0 ? map_byte : '0;

  logic send_valid, push, consume;
  logic sector_end, map_word_last, parity_end;

  assign micro_valid = send_valid;
  assign push = send_valid && micro_ready;
  assign sector_end = voted.count == 11'(MESSAGE_BYTES - 1);
  assign parity_end = voted.count == 11'(PARITY_BYTES - 1);
  assign map_word_last = voted.count[3];

  // job die commands
  logic        set_state, timer_load, polls_clear, polls_step, loaded_load, loaded_value;
  slot_state_t state_value;
  logic [5:0]  timer_value;
  logic        cache_to_array, cache_drop, array_drop, cache_load;
  logic        program_release, start_sector;

  always_comb begin
    next.step = voted.step;
    next.job = voted.job;
    next.job_die = voted.job_die;
    next.preferred_die = voted.preferred_die;
    next.phrase = voted.phrase;
    next.pc = voted.pc;
    send_valid = 1'b0;
    micro = micro_of(MICRO_DATA, data_byte);
    read_ready = 1'b0;
    done_valid = 1'b0;
    result_status = STATUS_OK;
    start_sector = 1'b0;
    parity_ready = 1'b0;
    set_state = 1'b0;
    state_value = SLOT_ACTIVE;
    timer_load = 1'b0;
    timer_value = POLL_LONG;
    polls_clear = 1'b0;
    polls_step = 1'b0;
    loaded_load = 1'b0;
    loaded_value = 1'b0;
    cache_to_array = 1'b0;
    cache_drop = 1'b0;
    array_drop = 1'b0;
    cache_load = 1'b0;
    program_release = 1'b0;

    case (voted.step)
      STEP_IDLE: begin
        if (pick_valid) begin
          next.job_die = pick_die;
          next.job = pick_job;
          next.preferred_die = !pick_die;
          next.step = STEP_PICKED;
        end
      end

      // the store entry of the picked die is addressed from a register, so it is read in the next cycle
      STEP_PICKED: next.step = STEP_DISPATCH;

      // the die picked in the cycle before: read-out, poll or the operation in its slot
      STEP_DISPATCH: begin
        next.step = STEP_SELECT;
        set_state = voted.job != JOB_POLL;
        if (voted.job == JOB_START) begin
          case (entry.code)
            OP_PROGRAM: next.job = JOB_PROGRAM;
            OP_ERASE:   next.job = JOB_ERASE;
            OP_RESET:   next.job = JOB_RESET;
            OP_READ_ID: next.job = JOB_READ_ID;
            default: begin
              next.job = JOB_PAGE_READ;
              if (job.loaded) begin
                state_value = SLOT_READY;
                next.step = STEP_IDLE;
              end
            end
          endcase
          if (reject) begin
            set_state = 1'b0;
            next.step = STEP_REJECT;
          end
        end
      end

      STEP_SELECT: begin
        send_valid = 1'b1;
        micro = micro_of(MICRO_SELECT, {6'd0, voted.job_die ? 2'b01 : 2'b10});
        if (push) begin
          next.step = STEP_PHRASE;
          case (voted.job)
            JOB_POLL:      next.phrase = PHRASE_POLL;
            JOB_READ_OUT:  next.phrase = PHRASE_COLUMN_READ;
            JOB_PAGE_READ: next.phrase = PHRASE_PAGE_READ;
            JOB_ERASE:     next.phrase = PHRASE_ERASE;
            JOB_RESET:     next.phrase = PHRASE_RESET;
            JOB_READ_ID:   next.phrase = PHRASE_READ_ID;
            default: begin
              next.phrase = PHRASE_PROGRAM;
              next.step = STEP_PROGRAM_SLOT;
            end
          endcase
        end
      end

      // a page read, erase or reset leaves its die busy in the array once the phrase is out
      STEP_PHRASE: begin
        send_valid = 1'b1;
        micro = micro_of(phrase_now.kind, phrase_byte);
        if (push) begin
          next.pc = voted.pc + 3'd1;
          if (phrase_now.last) begin
            next.pc = '0;
            case (voted.phrase)
              PHRASE_POLL: next.step = STEP_POLL_READ;
              PHRASE_COLUMN_READ, PHRASE_READ_ID: next.step = STEP_READ_DATA;
              PHRASE_PROGRAM, PHRASE_COLUMN_WRITE: begin
                next.phrase = PHRASE_COLUMN_WRITE;
                next.step = STEP_PROGRAM_SLOT;
              end
              PHRASE_CONFIRM: next.step = STEP_PROGRAM_END;
              default: begin
                set_state = 1'b1;
                state_value = SLOT_ARRAY;
                timer_load = 1'b1;
                timer_value = voted.job == JOB_ERASE ? POLL_LONG
                            : voted.job == JOB_PAGE_READ ? POLL_READ_FIRST : POLL_SHORT;
                polls_clear = 1'b1;
                loaded_load = 1'b1;
                loaded_value = voted.job == JOB_PAGE_READ;
                next.step = STEP_DESELECT;
              end
            endcase
          end
        end
      end

      STEP_DESELECT: begin
        send_valid = 1'b1;
        micro = micro_of(MICRO_SELECT, {6'd0, SELECT_NONE});
        if (push) next.step = STEP_IDLE;
      end

      STEP_REJECT: begin
        done_valid = 1'b1;
        result_status = STATUS_FAIL;
        set_state = 1'b1;
        state_value = SLOT_EMPTY;
        program_release = entry.code == OP_PROGRAM;
        next.step = STEP_IDLE;
      end

      // status poll
      STEP_POLL_READ: begin
        send_valid = 1'b1;
        micro = micro_of(MICRO_READ, 8'd1);
        if (push) next.step = STEP_POLL_WAIT;
      end

      STEP_POLL_WAIT: begin
        read_ready = 1'b1;
        if (read_valid) next.step = STEP_POLL_CACHE;
      end

      // the cached page moved into the array, so FAILC belongs to the page before it; a cache page that times out
      // leaves the ring together with the array page in the next step, so the array page keeps its place
      STEP_POLL_CACHE: begin
        if (job.cache_valid && status_ready) begin
          done_valid = job.array_valid;
          result_status = pass_fail(status_fail_cache);
          cache_to_array = 1'b1;
        end else if (job.cache_valid && poll_limit) begin
          done_valid = 1'b1;
          result_status = STATUS_TIMEOUT;
        end
        next.step = STEP_POLL_ARRAY;
      end

      STEP_POLL_ARRAY: begin
        if (job.array_valid && !job.cache_valid && status_ready && status_array_ready) begin
          done_valid = 1'b1;
          result_status = pass_fail(status_fail);
          array_drop = 1'b1;
        end else if (job.array_valid && poll_limit) begin
          done_valid = 1'b1;
          result_status = STATUS_TIMEOUT;
        end
        if (poll_limit) begin
          array_drop = 1'b1;
          cache_drop = 1'b1;
        end
        next.step = STEP_POLL_OPERATION;
      end

      // the slot's own operation, then the next poll time
      STEP_POLL_OPERATION: begin
        if (job.state == SLOT_ARRAY) begin
          if (status_ready && status_array_ready) begin
            set_state = 1'b1;
            state_value = SLOT_READY;
            if (entry.code == OP_ERASE || entry.code == OP_RESET) begin
              done_valid = 1'b1;
              result_status = pass_fail(entry.code == OP_ERASE && status_fail);
              state_value = SLOT_EMPTY;
            end
          end else if (poll_limit) begin
            done_valid = 1'b1;
            result_status = STATUS_TIMEOUT;
            set_state = 1'b1;
            state_value = SLOT_EMPTY;
            loaded_load = 1'b1;
          end
        end
        timer_load = 1'b1;
        polls_step = 1'b1;
        next.step = STEP_DESELECT;
      end

      // read data, requested in chunks that always fit the read FIFO; the bytes go into the single word register
      // of the channel while each lane builds the check byte from its own copy
      STEP_READ_DATA: begin
        if (voted.request_left != '0 && room) begin
          send_valid = 1'b1;
          micro = micro_of(MICRO_READ, {4'd0, chunk});
        end
        read_ready = !voted.read_valid && !read_end;
        if (read_end && !voted.read_valid && voted.count[2:0] == '0) next.step = STEP_READ_REPORT;
      end

      STEP_READ_REPORT: begin
        done_valid = 1'b1;
        set_state = 1'b1;
        state_value = SLOT_EMPTY;
        loaded_load = entry.code == OP_READ_ID;
        next.step = STEP_DESELECT;
      end

      // page program: sectors, page map, confirm
      STEP_PROGRAM_SLOT: begin
        if (voted.slot == 5'd16 || slot_valid[voted.slot[3:0]]) begin
          if (!voted.column_ok) next.step = STEP_PHRASE;
          else if (voted.slot == 5'd16) next.step = STEP_MAP_BYTES;
          else begin
            start_sector = 1'b1;
            next.step = STEP_FETCH;
          end
        end
      end

      // a requested RAM word arrives two cycles later and reaches the source register, corrected, the cycle after
      STEP_FETCH: next.step = STEP_FETCH_WAIT;

      STEP_FETCH_WAIT: next.step = STEP_LOAD;

      STEP_LOAD: begin
        if (voted.map_phase) next.step = STEP_MAP_BYTES;
        else next.step = STEP_SECTOR_BYTES;
      end

      STEP_SECTOR_BYTES: begin
        send_valid = 1'b1;
        if (push && sector_end) next.step = STEP_PARITY;
        else if (push && voted.count[2:0] == 3'd7) next.step = STEP_FETCH;
      end

      STEP_PARITY: begin
        send_valid = parity_valid;
        micro = micro_of(MICRO_DATA, parity_byte);
        parity_ready = push;
        if (push && parity_end) next.step = STEP_GUARD;
      end

      // a disturbed parity store sends the sector again through a column change
      STEP_GUARD: if (encoder_done) next.step = STEP_PROGRAM_SLOT;

      // eight bytes and the check byte built from them; header words are fetched when a map byte needs them
      STEP_MAP_BYTES: begin
        if (map_from_header && !map_word_last && !voted.source_ready) next.step = STEP_FETCH;
        else if (!map_skip) begin
          send_valid = 1'b1;
          micro = micro_of(MICRO_DATA, map_word_last ? map_check : map_byte);
          if (push && map_word_last && voted.slot == 5'(MAP_WORDS - 1) && voted.map_copy) begin
            next.phrase = PHRASE_CONFIRM;
            next.step = STEP_PHRASE;
          end
        end
      end

      STEP_PROGRAM_END: begin
        set_state = 1'b1;
        state_value = SLOT_EMPTY;
        cache_load = 1'b1;
        loaded_load = 1'b1;
        timer_load = 1'b1;
        polls_clear = 1'b1;
        program_release = 1'b1;
        next.step = STEP_DESELECT;
      end

      default: next.step = STEP_IDLE;
    endcase
  end

  // source word and program registers
  logic shifting, skipping;

  assign skipping = voted.step == STEP_MAP_BYTES && voted.source_ready && map_skip;
  assign shifting = skipping || (push && (voted.step == STEP_SECTOR_BYTES || voted.step == STEP_MAP_BYTES));
  assign source_shift = shifting;
  logic unused_encoder_state;

  assign unused_encoder_state = ^{voted.encoder_start, voted.encoder_valid, voted.encoder_last};
  assign consume = voted.step == STEP_READ_DATA && read_valid && read_ready;

  // the last word of a read is filled up with zero bytes, so the channel's word register can be a plain shift register
  logic pad;

  assign pad = voted.step == STEP_READ_DATA && read_end && !voted.read_valid && voted.count[2:0] != '0;
  assign byte_write = consume || pad;
  assign byte_zero = pad;
  assign map_write = push && voted.step == STEP_MAP_BYTES && !map_word_last;

  logic slot_skip, guard_pass;

  assign slot_skip = voted.step == STEP_PROGRAM_SLOT && voted.slot != 5'd16 && !slot_valid[voted.slot[3:0]];
  assign guard_pass = voted.step == STEP_GUARD && encoder_done &&
                      !(guard_error && voted.retry != 2'(RESEND_LIMIT));

  always_comb begin
    // encoder strobes of the byte that leaves in this cycle; each lane drives its own copy from its own flops
    next.encoder_start = start_sector;
    next.encoder_valid = voted.step == STEP_SECTOR_BYTES && micro_ready;
    next.encoder_last = sector_end;

    // byte counter of a sector, its parity, a map word or a read
    next.count = voted.count;
    if (voted.step == STEP_DISPATCH || voted.step == STEP_PROGRAM_SLOT ||
        (push && voted.step == STEP_SECTOR_BYTES && sector_end) ||
        (push && voted.step == STEP_MAP_BYTES && map_word_last)) next.count = '0;
    else if (byte_write || (push && (voted.step == STEP_SECTOR_BYTES || voted.step == STEP_PARITY ||
                                  voted.step == STEP_MAP_BYTES))) next.count = voted.count + 11'd1;

    next.request_left = voted.step == STEP_DISPATCH ? length
                      : push && voted.step == STEP_READ_DATA ? voted.request_left - 11'(chunk) : voted.request_left;
    next.outstanding = voted.step == STEP_DISPATCH ? '0
                     : voted.outstanding + (push && voted.step == STEP_READ_DATA ? 5'(chunk) : 5'd0) - 5'(consume);

    // position of the source word's low byte within its RAM word
    next.position = voted.step == STEP_LOAD ? '0 : shifting ? voted.position + 3'd1 : voted.position;

    // a page-map byte waits for its header word
    next.source_ready = voted.step == STEP_LOAD ||
                        (voted.source_ready && !(push && voted.step == STEP_MAP_BYTES &&
                                                 (map_word_last || voted.count == 11'd0 || voted.count == 11'd4)));

    // slot of a program, or the page-map word
    next.slot = voted.slot;
    if (voted.step == STEP_DISPATCH ||
        (voted.step == STEP_PROGRAM_SLOT && voted.slot == 5'd16 && voted.column_ok) ||
        (push && voted.step == STEP_MAP_BYTES && map_word_last && voted.slot == 5'(MAP_WORDS - 1))) next.slot = '0;
    else if (slot_skip || guard_pass || (push && voted.step == STEP_MAP_BYTES && map_word_last))
      next.slot = voted.slot + 5'd1;

    next.slot_count = voted.step == STEP_DISPATCH ? '0 : guard_pass ? voted.slot_count + 5'd1 : voted.slot_count;
    next.column_ok = voted.step == STEP_DISPATCH ? 1'b0
                   : slot_skip || (voted.step == STEP_GUARD && encoder_done && !guard_pass) ? 1'b0
                   : voted.step == STEP_PROGRAM_SLOT ? 1'b1 : voted.column_ok;
    next.retry = voted.step == STEP_DISPATCH || guard_pass ? '0
               : voted.step == STEP_GUARD && encoder_done ? voted.retry + 2'd1 : voted.retry;
    next.map_phase = voted.step == STEP_DISPATCH || voted.step == STEP_PROGRAM_END ? 1'b0
                   : voted.step == STEP_PROGRAM_SLOT && voted.slot == 5'd16 && voted.column_ok ? 1'b1
                   : voted.map_phase;
    // whether the next page-map word comes from a slot's header, known before the word starts
    next.map_header = voted.step == STEP_PROGRAM_SLOT ? 1'b0
                    : push && voted.step == STEP_MAP_BYTES && map_word_last ?
                      voted.slot[4:1] != '0 && voted.slot != 5'(MAP_WORDS - 1) && slot_valid[voted.slot[3:0] - 4'd1] ||
                      voted.slot == 5'd1 && slot_valid[0]
                    : voted.map_header;
    next.map_copy = voted.step == STEP_DISPATCH ? 1'b0
                  : push && voted.step == STEP_MAP_BYTES && map_word_last && voted.slot == 5'(MAP_WORDS - 1) ? 1'b1
                  : voted.map_copy;

    // a finished read word leaves when the consumer takes it
    next.read_valid = voted.read_valid ? !rd_ready : byte_write && voted.count[2:0] == 3'd7;
    next.read_last = consume ? word_end : voted.read_last;

    next.status = voted.step == STEP_POLL_WAIT && read_valid ? {read_byte[6:5], read_byte[1:0]} : voted.status;
    next.poll_limit = voted.step == STEP_POLL_WAIT ? polls == POLL_LIMIT : voted.poll_limit;
    next.tick = voted.tick + 1'b1;

    // fill word counter, restarted by the last word of each sector
    next.fill_count = !ram_we ? voted.fill_count : pb_last ? 8'd0 : voted.fill_count + 8'd1;

    // an operation taken in this cycle lands in its die's slot, a program also takes the page buffer
    next.program_held = take && op.code == OP_PROGRAM ? 1'b1 : program_release ? 1'b0 : voted.program_held;
  end

  // a die takes the job's commands when it is the job's die, counts poll ticks, and takes an operation; a taken
  // operation caps the next poll at POLL_MEDIUM
  function automatic die_t die_update(input die_t d, input die_t after, input logic selected, input logic taken,
                                      input logic load, input logic ticking, input logic holds_program, input logic same_page);
    die_t n;
    logic reload, count_down;
    logic [TICK_BITS-1:0] timer;
    reload = load && selected;
    count_down = ticking && die_busy(d) && d.timer != '0 && !reload;
    n = selected ? after : d;
    timer = reload ? after.timer : count_down ? d.timer - 1'b1 : d.timer;
    n.timer = taken && timer > POLL_MEDIUM ? POLL_MEDIUM : timer;
    if (taken) begin
      n.state = SLOT_WAITING;
      n.program_op = holds_program;
      n.loaded = d.loaded && same_page;
    end
    return n;
  endfunction

  // the job's die takes its commands, then both dies count poll ticks and a taken operation lands in its slot
  die_t       job_after, upcoming;
  logic [1:0] upcoming_tail;

  always_comb begin
    job_after = job;
    if (set_state) job_after.state = state_value;
    if (loaded_load) job_after.loaded = loaded_value;
    if (cache_to_array) begin
      job_after.array_valid = 1'b1;
      job_after.cache_valid = 1'b0;
    end
    if (cache_drop) job_after.cache_valid = 1'b0;
    if (array_drop) job_after.array_valid = 1'b0;
    if (cache_load) begin
      job_after.cache_valid = 1'b1;
      job_after.head = job.head + 2'd1;
    end
    if (timer_load) begin
      job_after.timer = timer_value;
      if (polls_step) job_after.timer = job_after.state == SLOT_ARRAY && entry.code != OP_ERASE ? POLL_SHORT
                                      : job_after.state == SLOT_WAITING ? POLL_MEDIUM : POLL_LONG;
    end

    // Icarus takes no variable index into a struct member on the left, so each die is updated by name
    next.die[0] = die_update(dies[0], job_after, voted.job_die == 1'b0, take && target_die == 1'b0, timer_load, tick,
                             op.code == OP_PROGRAM, last_page == {op.block, op.page});
    next.die[1] = die_update(dies[1], job_after, voted.job_die == 1'b1, take && target_die == 1'b1, timer_load, tick,
                             op.code == OP_PROGRAM, last_page == {op.block, op.page});

    // the array page sits in the ring entry behind the cache page, which sits behind the slot's own; the address
    // follows from the voted state, because the job's die and ring position do not move while the job reads them
    upcoming = dies[voted.job_die];
    upcoming_tail = upcoming.head - {1'b0, upcoming.array_valid} - {1'b0, upcoming.cache_valid};
    next.store_address = {voted.job_die, upcoming.head};
    if (voted.step == STEP_POLL_WAIT)
      next.store_address[1:0] = read_byte[6] ? upcoming_tail : upcoming.head - 2'd1;
    else if (voted.step == STEP_POLL_CACHE)
      next.store_address[1:0] = cache_to_array ? upcoming.head - 2'd1 : upcoming_tail;
  end

  logic unused_upcoming, unused_read_byte;

  assign unused_read_byte = ^{read_byte[7], read_byte[4:2]};

  assign unused_upcoming = ^{upcoming.state, upcoming.program_op, upcoming.loaded, upcoming.timer};

  assign poll_write = polls_clear || polls_step;
  assign poll_write_value = polls_step && die_busy(job_after) ? polls + 10'd1 : '0;

  // events reach the counter bank from the voted state in the cycle they happen
  always_comb begin
    events = '0;
    events.bus_busy = voted.step != STEP_IDLE;
    events.status_poll = voted.step == STEP_POLL_WAIT && read_valid;
    events.sector_resent = voted.step == STEP_GUARD && encoder_done && !guard_pass;
    events.page_programmed = voted.step == STEP_PROGRAM_END;
    events.program_failure = done_valid && done.code == OP_PROGRAM && result_status == STATUS_FAIL;
    events.erase_failure = done_valid && done.code == OP_ERASE && result_status == STATUS_FAIL;
    events.timeout = done_valid && result_status == STATUS_TIMEOUT;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state_own <= '0;
    else state_own <= next;
  end

endmodule
