`include "ssr_defs.svh"

module command_unit #(
  parameter int CYCLES_PER_US = 75
) (
  input  logic                   clk,
  input  logic [2:0]             rst,

  input  logic [1:0][2:0]        rx_valid,
  output logic [1:0][2:0]        rx_ready,
  input  logic [1:0][2:0][8:0]   rx_char,
  input  logic [1:0][2:0]        tc_rx_valid,
  input  logic [1:0][2:0][7:0]   tc_rx,

  output logic [1:0][2:0]        reply_valid,
  input  logic [1:0][2:0]        reply_ready,
  output logic [1:0][2:0][8:0]   reply_char,

  output logic [2:0][7:0]        time_code,
  output logic [2:0][23:0]       sub_time,
  output logic [2:0][7:0]        destination,
  output logic [5:0][2:0]        flush,
  output logic [7:0][2:0]        port_reset,

  output logic [35:0][2:0]       rb_sel,
  output logic [2:0]             rb_write,
  output logic [2:0][7:0]        rb_addr,
  output logic [2:0][31:0]       rb_wdata,
  input  logic [35:0][2:0][31:0] rb_rdata
);

  cmd_pkg::command_state_t [2:0] state;

  // write data of the commands in byte-wide banks, so that a register value needs no assembly register
  logic [2:0][1:0]      command_we;
  logic [2:0][1:0][5:0] command_waddr;
  logic [2:0][1:0][7:0] command_wdata;
  logic [2:0][3:0]      command_raddr;
  logic [2:0][1:0][31:0] command_q;

  // header bytes of the commands, at the reply positions that return them
  logic [2:0][1:0]      header_we;
  logic [2:0][1:0][2:0] header_waddr, header_raddr;
  logic [2:0][1:0][7:0] header_q;

  // SCRATCH and HOUSEKEEPING, written only by the bus
  logic [2:0]            register_we, register_waddr, register_raddr;
  logic [2:0][31:0]      register_q;

  // read data for the replies
  logic [2:0][1:0]       reply_we;
  logic [2:0][3:0]       reply_waddr;
  logic [2:0][31:0]      reply_wdata;
  logic [2:0][1:0][3:0]  reply_raddr;
  logic [2:0][1:0][31:0] reply_q;

  // a reset clears the register store in its first three cycles, because distributed RAM has no reset of its own
  logic [2:0][1:0] register_clear;

  if (1) begin : register_reset
    for (genvar k = 0; k < 3; k++) begin : tmr
      command_clear_lane lane (
        .clk,
        .rst         (rst[k]),
        .clear_peer_a(register_clear[(k + 1) % 3]),
        .clear_peer_b(register_clear[(k + 2) % 3]),
        .clear_own   (register_clear[k])
      );
    end
  end

  for (genvar k = 0; k < 3; k++) begin : store
    logic [31:0] register_cells [2];
    logic        clear_we, clear_waddr;

    assign clear_we = register_we[k] || register_clear[k] != 2'b00;
    assign clear_waddr = register_clear[k][1] ? 1'b0 : register_clear[k][0] ? 1'b1 : register_waddr[k];

    always_ff @(posedge clk)
      if (clear_we) register_cells[clear_waddr] <= (register_clear[k] != 2'b00) ? 32'd0 : rb_wdata[k];
    assign register_q[k] = register_cells[register_raddr[k]];

    for (genvar p = 0; p < 2; p++) begin : port
      for (genvar b = 0; b < 4; b++) begin : bank
        logic [7:0] cells [16];

        always_ff @(posedge clk)
          if (command_we[k][p] && command_waddr[k][p][1:0] == 2'(b)) cells[command_waddr[k][p][5:2]] <= command_wdata[k][p];
        assign command_q[k][p][31 - 8 * b -: 8] = cells[command_raddr[k]];
      end

      logic [7:0] header_cells [8];

      always_ff @(posedge clk) if (header_we[k][p]) header_cells[header_waddr[k][p]] <= command_wdata[k][p];
      assign header_q[k][p] = header_cells[header_raddr[k][p]];

      logic [31:0] reply_cells [16];

      always_ff @(posedge clk) if (reply_we[k][p]) reply_cells[reply_waddr[k]] <= reply_wdata[k];
      assign reply_q[k][p] = reply_cells[reply_raddr[k][p]];
    end
  end

  // counters
  localparam int COUNTERS = cmd_pkg::COUNTERS;

  logic [2:0][COUNTERS-1:0] events;
  logic [2:0]               clear, read_request;
  logic [2:0][3:0]          read_index;
  logic [2:0][15:0]         read_value;

  counter_bank #(.COUNTERS(COUNTERS), .WIDTH(16)) counters (
    .clk,
    .rst,
    .events,
    .clear,
    .read_request,
    .read_index,
    .read_value
  );

  for (genvar k = 0; k < 3; k++) begin : tmr
    logic [1:0]            lane_rx_valid, lane_rx_ready, lane_tc_valid, lane_reply_valid, lane_reply_ready;
    logic [1:0][8:0]       lane_rx_char, lane_reply_char;
    logic [1:0][7:0]       lane_tc;
    logic [35:0]           lane_sel;
    logic [35:0][31:0]     lane_rdata;
    logic [5:0]            lane_flush;
    logic [7:0]            lane_port_reset;

    for (genvar p = 0; p < 2; p++) begin : port
      assign lane_rx_valid[p] = rx_valid[p][k];
      assign lane_rx_char[p] = rx_char[p][k];
      assign lane_tc_valid[p] = tc_rx_valid[p][k];
      assign lane_tc[p] = tc_rx[p][k];
      assign lane_reply_ready[p] = reply_ready[p][k];
      assign rx_ready[p][k] = lane_rx_ready[p];
      assign reply_valid[p][k] = lane_reply_valid[p];
      assign reply_char[p][k] = lane_reply_char[p];
    end

    // windows that do not exist are left out of the read select
    for (genvar w = 0; w < cmd_pkg::WINDOWS; w++) begin : window
      assign lane_rdata[w] = (w > 0 && cmd_pkg::window_exists(8'(w))) ? rb_rdata[w][k] : 32'h0;
      assign rb_sel[w][k] = lane_sel[w];
    end

    for (genvar i = 0; i < 6; i++) begin : flush_port
      assign flush[i][k] = lane_flush[i];
    end

    for (genvar i = 0; i < 8; i++) begin : reset_port
      assign port_reset[i][k] = lane_port_reset[i];
    end

    command_lane #(.CYCLES_PER_US(CYCLES_PER_US)) lane (
      .clk,
      .rst          (rst[k]),
      .state_peer_a (state[(k + 1) % 3]),
      .state_peer_b (state[(k + 2) % 3]),
      .state_own    (state[k]),
      .rx_valid     (lane_rx_valid),
      .rx_ready     (lane_rx_ready),
      .rx_char      (lane_rx_char),
      .tc_valid     (lane_tc_valid),
      .tc           (lane_tc),
      .reply_valid  (lane_reply_valid),
      .reply_ready  (lane_reply_ready),
      .reply_char   (lane_reply_char),
      .time_code    (time_code[k]),
      .sub_time     (sub_time[k]),
      .destination  (destination[k]),
      .flush        (lane_flush),
      .port_reset   (lane_port_reset),
      .rb_sel       (lane_sel),
      .rb_write     (rb_write[k]),
      .rb_addr      (rb_addr[k]),
      .rb_wdata     (rb_wdata[k]),
      .rb_rdata     (lane_rdata),
      .events       (events[k]),
      .clear        (clear[k]),
      .read_request (read_request[k]),
      .read_index   (read_index[k]),
      .read_value   (read_value[k]),
      .command_we   (command_we[k]),
      .command_waddr(command_waddr[k]),
      .command_wdata(command_wdata[k]),
      .command_raddr(command_raddr[k]),
      .command_q    (command_q[k]),
      .header_we    (header_we[k]),
      .header_waddr (header_waddr[k]),
      .header_raddr (header_raddr[k]),
      .header_q     (header_q[k]),
      .reply_we     (reply_we[k]),
      .reply_waddr  (reply_waddr[k]),
      .reply_wdata  (reply_wdata[k]),
      .reply_raddr  (reply_raddr[k]),
      .reply_q      (reply_q[k]),
      .register_we  (register_we[k]),
      .register_waddr(register_waddr[k]),
      .register_raddr(register_raddr[k]),
      .register_q   (register_q[k])
    );
  end

  logic unused;
  assign unused = ^{rb_rdata[0], rb_rdata[7:2], rb_rdata[23:22], rb_rdata[31:30]};

endmodule

(* keep_hierarchy *)
module command_lane #(
  parameter int CYCLES_PER_US = 75
) (
  input  logic                    clk,
  input  logic                    rst,
  input  cmd_pkg::command_state_t state_peer_a,
  input  cmd_pkg::command_state_t state_peer_b,
  output cmd_pkg::command_state_t state_own,

  input  logic [1:0]              rx_valid,
  output logic [1:0]              rx_ready,
  input  logic [1:0][8:0]         rx_char,
  input  logic [1:0]              tc_valid,
  input  logic [1:0][7:0]         tc,
  output logic [1:0]              reply_valid,
  input  logic [1:0]              reply_ready,
  output logic [1:0][8:0]         reply_char,

  output logic [7:0]              time_code,
  output logic [23:0]             sub_time,
  output logic [7:0]              destination,
  output logic [5:0]              flush,
  output logic [7:0]              port_reset,

  output logic [35:0]             rb_sel,
  output logic                    rb_write,
  output logic [7:0]              rb_addr,
  output logic [31:0]             rb_wdata,
  input  logic [35:0][31:0]       rb_rdata,

  output logic [cmd_pkg::COUNTERS-1:0] events,
  output logic                    clear,
  output logic                    read_request,
  output logic [3:0]              read_index,
  input  logic [15:0]             read_value,

  output logic [1:0]              command_we,
  output logic [1:0][5:0]         command_waddr,
  output logic [1:0][7:0]         command_wdata,
  output logic [3:0]              command_raddr,
  input  logic [1:0][31:0]        command_q,
  output logic [1:0]              header_we,
  output logic [1:0][2:0]         header_waddr,
  output logic [1:0][2:0]         header_raddr,
  input  logic [1:0][7:0]         header_q,
  output logic [1:0]              reply_we,
  output logic [3:0]              reply_waddr,
  output logic [31:0]             reply_wdata,
  output logic [1:0][3:0]         reply_raddr,
  input  logic [1:0][31:0]        reply_q,
  output logic                    register_we,
  output logic                    register_waddr,
  output logic                    register_raddr,
  input  logic [31:0]             register_q
);

  import cmd_pkg::*;

  command_state_t voted;
  executor_t      executor, executor_new;

  assign voted = command_state_t'(`SSR_MAJ(state_own, state_peer_a, state_peer_b));
  assign executor = voted.executor;

  // each lane reads its own copy of the buffers; an upset copy misleads one lane, whose state the vote corrects in
  // the next cycle and whose characters and bus data are outvoted where they are stored
  logic [1:0][31:0] reply_word;
  logic [1:0][7:0]  header_byte;
  logic [31:0]      command_word;

  assign reply_word = reply_q;
  assign header_byte = header_q;
  assign command_word = executor.port ? command_q[1] : command_q[0];

  // the store shows HOUSEKEEPING except while a SCRATCH read is captured, which never happens in a cycle where the
  // period is used; the port bit is also kept in a flop, to keep the store off the path to the counters
  logic [31:0] register_word;
  logic [15:0] period;
  logic        housekeeping_port, showing_period;

  assign register_raddr = !executor.read_scratch;
  assign register_word = register_q;
  assign showing_period = register_raddr;
  assign period = register_word[15:0];
  assign housekeeping_port = voted.housekeeping_port;

  // executor signals the ports see; the housekeeping flag outlives a housekeeping build by a cycle, so a command
  // finished straight from the idle phase is never taken for housekeeping
  logic [1:0] finish;
  logic       finish_housekeeping;

  assign finish_housekeeping = executor.phase == EXECUTE_ACCESS && executor.housekeeping;
  logic [1:0] pending;
  logic [1:0] sender_busy;
  logic [1:0] reopen;
  logic       housekeeping_sending;

  assign housekeeping_sending = (voted.sender[0].busy && voted.sender[0].housekeeping)
                              || (voted.sender[1].busy && voted.sender[1].housekeeping);

  receiver_t [1:0]          receiver_new;
  sender_t [1:0]            sender_new;
  logic [1:0][COUNTERS-1:0] port_events;
  logic [1:0]               judged;

  for (genvar p = 0; p < 2; p++) begin : side
    receiver_t  receiver;
    sender_t    sender;
    logic [8:0] character;
    logic [7:0] data;

    assign receiver = voted.receiver[p];
    assign sender = voted.sender[p];
    assign character = rx_char[p];
    assign data = character[7:0];
    assign pending[p] = receiver.phase == RX_PENDING;
    assign sender_busy[p] = sender.busy;

    // receiver
    logic       take;
    logic [2:0] status;
    logic [8:0] expected;
    logic [4:0] length;

    assign rx_ready[p] = voted.live && (receiver.phase == RX_OPEN || receiver.phase == RX_SKIP);
    assign take = rx_valid[p] && rx_ready[p];
    assign length = data[4:0];
    assign expected = (receiver.kind == KIND_WRITE) ? 9'd8 + {2'b00, receiver.field, 2'b00} : 9'd8;

    always_comb begin
      if (receiver.check != 8'h00) status = STATUS_CRC;
      else if (receiver.kind == KIND_OTHER) status = STATUS_COMMAND;
      else if ((receiver.kind != KIND_NOP && !receiver.length_ok) || 9'(receiver.count) != expected) status = STATUS_LENGTH;
      else if (receiver.kind != KIND_NOP && !receiver.address_ok) status = STATUS_ADDRESS;
      else status = STATUS_OK;
    end

    logic start, accept;

    assign start = receiver.phase == RX_OPEN;
    assign accept = start && !((receiver.count == 7'd0 && data != RECORDER_ADDRESS)
                               || (receiver.count == 7'd1 && data != PROTOCOL_ID));

    // header bytes 2 and 3 go to reply positions 2 and 3, bytes 4 to 6 to positions 5 to 7
    assign header_we[p] = take && !character[8] && accept && receiver.count >= 7'd2 && receiver.count <= 7'd6;
    assign header_waddr[p] = receiver.count[2:0] + {2'b00, receiver.count[2]};
    assign command_we[p] = take && !character[8] && accept && receiver.count >= 7'd7 && receiver.count < 7'd71;
    assign command_waddr[p] = 6'(receiver.count - 7'd7);
    assign command_wdata[p] = data;

    always_comb begin
      receiver_t next_receiver;

      next_receiver = receiver;
      port_events[p] = '0;
      judged[p] = 1'b0;

      if (take && character[8]) begin
        if (start && character != ssr_pkg::CHAR_EEP && receiver.count >= 7'd8) begin
          next_receiver.phase = RX_PENDING;
          next_receiver.check = {5'h00, status};
          judged[p] = 1'b1;
          port_events[p][COUNTER_CRC_ERRORS + p] = status == STATUS_CRC;
          port_events[p][COUNTER_REJECTED + p] = status != STATUS_OK && status != STATUS_CRC;
        end else begin
          port_events[p][COUNTER_DROPPED + p] = start;
          next_receiver.phase = RX_OPEN;
          next_receiver.count = '0;
          next_receiver.check = '0;
        end
      end else if (take && start) begin
        if (!accept) begin
          next_receiver.phase = RX_SKIP;
          port_events[p][COUNTER_DROPPED + p] = 1'b1;
        end else begin
          case (receiver.count)
            7'd2: next_receiver.kind = kind_t'((data > 8'h02) ? 2'd3 : data[1:0]);
            7'd4: next_receiver.address_ok = window_exists(data);
            7'd5: next_receiver.field = {data[7:4] == 4'hF, data[3:0]};
            7'd6: begin
              next_receiver.length_ok = data != 8'd0 && data <= 8'(MAX_REGISTERS);
              next_receiver.address_ok = receiver.address_ok
                                         && (!receiver.field[4] || {1'b0, receiver.field[3:0]} + length <= 5'd16);
              next_receiver.field = length;
            end
            default: ;
          endcase
          next_receiver.check = crc8_update(receiver.check, data);
          if (receiver.count != 7'h7f) next_receiver.count = receiver.count + 7'd1;
        end
      end

      if (finish[p] && !finish_housekeeping) next_receiver.phase = RX_REPLY;
      if (reopen[p]) begin
        port_events[p][COUNTER_REPLIES + p] = 1'b1;
        next_receiver.phase = RX_OPEN;
        next_receiver.count = '0;
        next_receiver.check = '0;
      end

      receiver_new[p] = next_receiver;
    end

    // sender: the reply is built a byte at a time from the command's header bytes and the read data
    logic [4:0] words;
    logic       at_end, at_crc, ending;
    logic [7:0] value, read_byte;
    logic [2:0] reply_status;

    assign reply_status = receiver.check[2:0];
    assign words = (reply_status == STATUS_OK && receiver.kind == KIND_READ) ? receiver.field : 5'd0;
    // the data words are counted from the sender's position, so that the reply length enters a compare without an
    // adder in front of it
    logic [4:0] data_word;

    assign data_word = sender.position[6:2] - 5'd2;
    assign at_end = data_word == (sender.housekeeping ? 5'd16 : words);
    assign at_crc = at_end && sender.position[1:0] == 2'd0;
    assign ending = at_end && sender.position[1:0] == 2'd1;
    assign read_byte = reply_word[p][5'd31 - {sender.position[1:0], 3'b000} -: 8];
    assign reply_raddr[p] = sender.position[5:2];
    assign header_raddr[p] = (executor.port == 1'(p) && executor.phase == EXECUTE_WINDOW) ? HEADER_WINDOW
                           : (executor.port == 1'(p) && executor.phase == EXECUTE_REGISTER) ? HEADER_REGISTER
                           : sender.position[2:0];

    // the reply byte as an OR of gated sources, one source a position
    logic       body, head_byte;
    logic [2:0] slot;

    assign body = sender.position[6:3] != 4'd0;
    assign slot = sender.position[2:0];
    assign head_byte = !body && !sender.housekeeping && (slot == 3'd2 || slot == 3'd3 || slot >= 3'd5);

    always_comb begin
      value = ({8{body && !at_crc}} & read_byte) | ({8{body && at_crc}} & sender.crc)
            | ({8{head_byte}} & header_byte[p]) | ({8{!body && slot == 3'd0}} & voted.destination);
      if (!body && slot == 3'd1) value |= PROTOCOL_ID;
      if (!body && slot == 3'd2) value |= sender.housekeeping ? TYPE_HOUSEKEEPING : TYPE_REPLY;
      if (!body && sender.housekeeping && slot == 3'd3) value |= voted.serial;
      if (!body && sender.housekeeping && slot == 3'd7) value |= 8'(MAX_REGISTERS);
      if (!body && !sender.housekeeping && slot == 3'd4) value |= {5'h00, reply_status};
    end

    assign reply_valid[p] = voted.live && sender.busy;
    assign reply_char[p] = ending ? ssr_pkg::CHAR_EOP : {1'b0, value};
    assign reopen[p] = reply_valid[p] && reply_ready[p] && ending && !sender.housekeeping;

    always_comb begin
      sender_t next_sender;

      next_sender = sender;
      if (reply_valid[p] && reply_ready[p]) begin
        next_sender.position = sender.position + 7'd1;
        next_sender.crc = crc8_update(sender.crc, value);
        if (ending) next_sender.busy = 1'b0;
      end
      if (finish[p]) begin
        next_sender.busy = 1'b1;
        next_sender.housekeeping = finish_housekeeping;
        next_sender.position = '0;
        next_sender.crc = '0;
      end
      sender_new[p] = next_sender;
    end
  end

  // the older pending packet goes first
  logic older_new;

  always_comb begin
    older_new = voted.older;
    if (judged[0] && judged[1]) older_new = 1'b0;
    else if (judged[0]) older_new = pending[1];
    else if (judged[1]) older_new = !pending[0];
  end

  // executor
  logic [1:0] ready_port;
  logic       port;
  receiver_t [1:0] receiver_now;
  receiver_t  chosen, executing;
  logic [4:0] register_count;
  logic       writing, internal;
  logic [5:0] access_window;
  logic [7:0] access_register;
  logic       bus_write, strobe;
  logic [COUNTERS-1:0] executor_events;

  logic [7:0] executing_header;

  assign executing_header = executor.port ? header_byte[1] : header_byte[0];
  assign ready_port = pending & ~sender_busy;
  assign port = (ready_port == 2'b11) ? voted.older : ready_port[1];
  assign receiver_now = voted.receiver;
  assign chosen = receiver_now[port];
  assign executing = receiver_now[executor.port];
  assign register_count = executor.housekeeping ? 5'd16 : executing.field;
  assign writing = executor.write;
  assign access_window = executor.housekeeping ? housekeeping_window(executor.index[3:0]) : executor.window;
  assign access_register = executor.housekeeping ? housekeeping_register(executor.index[3:0]) : executor.target;
  assign internal = access_window == 6'h00;

  assign strobe = executor.phase == EXECUTE_ACCESS && (writing || executor.index != register_count);
  assign bus_write = executor.phase == EXECUTE_ACCESS && writing;

  always_comb begin
    executor_new = executor;
    executor_new.capture = 1'b0;
    executor_new.bank_read = 1'b0;
    executor_new.read_identity = 1'b0;
    executor_new.read_scratch = 1'b0;
    executor_new.read_housekeeping = 1'b0;
    executor_new.read_time = 1'b0;
    executor_new.read_destination = 1'b0;
    finish = '0;
    executor_events = '0;

    case (executor.phase)
      EXECUTE_IDLE: begin
        executor_new.port = port;
        executor_new.housekeeping = 1'b0;
        executor_new.index = '0;
        if (ready_port != 2'b00) begin
          if (chosen.check[2:0] != STATUS_OK || chosen.kind == KIND_NOP) begin
            finish[port] = 1'b1;
            executor_events[COUNTER_EXECUTED + 32'(port)] = chosen.check[2:0] == STATUS_OK;
          end else begin
            executor_new.phase = EXECUTE_WINDOW;
            executor_new.write = chosen.kind == KIND_WRITE;
          end
        end else if (voted.housekeeping_due && !sender_busy[housekeeping_port] && !housekeeping_sending) begin
          executor_new.phase = EXECUTE_ACCESS;
          executor_new.port = housekeeping_port;
          executor_new.housekeeping = 1'b1;
          executor_new.write = 1'b0;
          executor_events[COUNTER_HOUSEKEEPING + 32'(housekeeping_port)] = 1'b1;
        end
      end

      EXECUTE_WINDOW: begin
        executor_new.window = executing_header[5:0];
        executor_new.phase = EXECUTE_REGISTER;
      end

      EXECUTE_REGISTER: begin
        executor_new.target = executing_header;
        executor_new.phase = EXECUTE_ACCESS;
      end

      default: begin
        if (writing) begin
          if (executor.index + 5'd1 == register_count) begin
            executor_new.phase = EXECUTE_IDLE;
            finish[executor.port] = 1'b1;
            executor_events[COUNTER_EXECUTED + 32'(executor.port)] = 1'b1;
          end
        end else if (executor.index != register_count) begin
          executor_new.capture = 1'b1;
          executor_new.read_identity = internal && access_register == 8'h00;
          executor_new.read_scratch = internal && access_register == REGISTER_SCRATCH;
          executor_new.read_time = internal && access_register == 8'h02;
          executor_new.read_housekeeping = internal && access_register == REGISTER_HOUSEKEEPING;
          executor_new.read_destination = internal && access_register == REGISTER_DESTINATION;
          executor_new.bank_read = internal && access_register >= REGISTER_FIRST_COUNTER
                                   && access_register < REGISTER_FIRST_COUNTER + 8'(COUNTERS);
          executor_new.bank_index = 4'(access_register - REGISTER_FIRST_COUNTER);
        end else begin
          executor_new.phase = EXECUTE_IDLE;
          finish[executor.port] = 1'b1;
          if (!executor.housekeeping) executor_events[COUNTER_EXECUTED + 32'(executor.port)] = 1'b1;
        end
        if (strobe) begin
          executor_new.index = executor.index + 5'd1;
          executor_new.target = executor.target + 8'd1;
        end
      end
    endcase
  end

  // register bus
  always_comb begin
    rb_sel = '0;
    for (int w = 1; w < WINDOWS; w++)
      rb_sel[w] = window_exists(8'(w)) && strobe && access_window == 6'(w);
  end

  assign rb_write = bus_write;
  assign rb_addr = access_register;
  assign rb_wdata = command_word;
  assign command_raddr = executor.index[3:0];

  // read data of the access in the cycle before, into the reply buffer of the port
  logic [31:0] internal_data, read_data;

  // a counter comes straight from the bank, whose read takes most of the cycle
  always_comb begin
    read_data = internal_data | {16'h0, executor.bank_read ? read_value : 16'h0};
    for (int w = 1; w < WINDOWS; w++)
      if (window_exists(8'(w))) read_data |= rb_rdata[w];
  end

  assign internal_data = ({32{executor.read_identity}} & IDENTITY)
                       | ({{15{executor.read_scratch}}, {17{executor.read_scratch || executor.read_housekeeping}}}
                          & register_word)
                       | ({32{executor.read_time}} & {voted.time_code, voted.sub_time})
                       | ({32{executor.read_destination}} & {24'h0, voted.destination});

  assign reply_we = {2{executor.capture}} & {executor.port, !executor.port};
  // read data of register i sits at address i + 2, the reply position of its first byte divided by four
  assign reply_waddr = executor.index[3:0] + 4'd1;
  assign reply_wdata = read_data;

  // the counter read is taken from this lane's own flops, not the vote, to keep logic off the bank's
  // read-add-write path; both are rewritten every cycle, so an upset misleads one copy for one cycle
  assign read_request = state_own.executor.bank_read;
  assign read_index = state_own.executor.bank_index;

  // time, housekeeping timer and window 0x00 registers
  command_state_t next;
  logic           control_write;

  // housekeeping never writes, so a write goes to the command's own window and register
  assign control_write = bus_write && executor.window == 6'h00;
  assign register_we = control_write && (executor.target == REGISTER_SCRATCH || executor.target == REGISTER_HOUSEKEEPING);
  assign register_waddr = executor.target == REGISTER_HOUSEKEEPING;

  always_comb begin
    next = voted;
    next.live = 1'b1;
    next.older = older_new;
    next.receiver = receiver_new;
    next.sender = sender_new;
    next.executor = executor_new;
    next.flush = '0;
    next.port_reset = '0;
    next.clear = 1'b0;

    if (executor.phase == EXECUTE_IDLE && ready_port == 2'b00 && voted.housekeeping_due
        && !sender_busy[housekeeping_port] && !housekeeping_sending) begin
      next.housekeeping_due = 1'b0;
      next.serial = voted.serial + 8'd1;
    end

    if (voted.microsecond == 7'(CYCLES_PER_US - 1)) begin
      next.microsecond = '0;
      if (voted.sub_time != 24'hffffff) next.sub_time = voted.sub_time + 24'd1;
      next.millisecond = (voted.millisecond == 10'd999) ? '0 : voted.millisecond + 10'd1;
      if (voted.millisecond == 10'd999) next.elapsed = voted.elapsed + 16'd1;
    end else begin
      next.microsecond = voted.microsecond + 7'd1;
    end

    // the period is compared in the cycles that show it, so a packet comes due at most a cycle after its tick
    if (showing_period && period != 16'd0 && voted.elapsed == period) begin
      next.elapsed = '0;
      next.housekeeping_due = 1'b1;
    end
    if (showing_period && period == 16'd0) next.housekeeping_due = 1'b0;

    if (tc_valid[1]) begin
      next.time_code = tc[1];
      next.sub_time = '0;
      next.microsecond = '0;
    end
    if (tc_valid[0]) begin
      next.time_code = tc[0];
      next.sub_time = '0;
      next.microsecond = '0;
    end

    // window 0x00 writes come last so that the bus wins
    if (control_write) begin
      case (executor.target)
        REGISTER_HOUSEKEEPING: begin
          next.elapsed = '0;
          next.housekeeping_port = rb_wdata[16];
          next.millisecond = '0;
          next.housekeeping_due = 1'b0;
        end
        REGISTER_DESTINATION: next.destination = rb_wdata[7:0];
        REGISTER_CONTROL: begin
          next.flush = rb_wdata[5:0];
          next.port_reset = rb_wdata[15:8];
          next.clear = rb_wdata[16];
        end
        default: ;
      endcase
    end
  end

  assign events = port_events[0] | port_events[1] | executor_events;

  assign time_code = voted.time_code;
  assign sub_time = voted.sub_time;
  assign destination = voted.destination;
  assign flush = voted.flush;
  assign port_reset = voted.port_reset;
  assign clear = voted.clear;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state_own <= '0;
      state_own.destination <= DESTINATION_RESET;
    end else begin
      state_own <= next;
    end
  end

endmodule

(* keep_hierarchy *)
module command_clear_lane (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] clear_peer_a,
  input  logic [1:0] clear_peer_b,
  output logic [1:0] clear_own
);

  logic [1:0] voted;

  assign voted = `SSR_MAJ(clear_own, clear_peer_a, clear_peer_b);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) clear_own <= 2'b11;
    else clear_own <= (voted == 2'b00) ? 2'b00 : voted - 2'b01;
  end

endmodule
