`timescale 1ns/1ps

module spw_peer
  import tb_pkg::*;
#(
  parameter int ID = 0,
  parameter real START_MBPS = 10.0,
  parameter real RUN_MBPS = 200.0
) (
  output logic d_out,
  output logic s_out,
  input  logic d_in,
  input  logic s_in
);

  typedef enum int {ERROR_RESET, ERROR_WAIT, READY, STARTED, CONNECTING, RUN} link_state_t;

  localparam int CH_EOP = 256;
  localparam int CH_EEP = 257;
  localparam int CH_FCT = 258;
  localparam int CH_ESC = 259;

  localparam real T_ERROR_RESET = 6400.0;
  localparam real T_ERROR_WAIT = 12800.0;
  localparam real T_CONNECT = 12800.0;

  // knobs, set by the test at run time
  string name = $sformatf("spw_peer%0d", ID);
  real start_mbps = START_MBPS;
  real run_mbps = RUN_MBPS;
  real drift_limit = 0.01;
  real drift_step = 0.0004;
  real jitter_frac = 0.02;
  real disconnect_ns = 850.0;
  real uncertain_ns = 1500.0;

  // a receiver passes a character on only once the parity of the next one has checked it, so the last
  // character before the line falls silent is never sure
  int uncertain_chars = 1;
  bit  link_start = 1;
  bit  link_disable = 0;
  bit  strict = 1;
  bit  expect_violation = 0;
  bit  rx_hold = 0;
  bit  verbose = 0;
  int  rx_capacity = 1 << 20;
  int  nulls_before_fct = 1;

  // link state
  link_state_t state = ERROR_RESET;
  realtime state_since = 0;
  event state_changed;

  // counters
  int unsigned errors = 0;
  int unsigned expected_errors = 0;
  int unsigned cnt_parity = 0;
  int unsigned cnt_escape = 0;
  int unsigned cnt_disconnect = 0;
  int unsigned cnt_credit = 0;
  int unsigned cnt_sequence = 0;
  int unsigned cnt_ds = 0;
  int unsigned cnt_rate = 0;
  int unsigned cnt_start = 0;
  int unsigned cnt_resets = 0;
  int unsigned cnt_runs = 0;
  int unsigned rx_chars = 0;
  int unsigned rx_nulls = 0;
  int unsigned rx_fcts = 0;
  int unsigned rx_packet_count = 0;
  int unsigned tx_chars = 0;
  int unsigned tx_fcts = 0;
  // null slots in Run while data waited for credit, the credit that the far end withheld
  int unsigned credit_waits = 0;

  // credit
  int tx_credit = 0;
  int rx_given = 0;

  // packets queued for sending, flat, one entry a character
  int tx_queue[$];

  // log of what really left the transmitter
  packet sent_log[$];
  packet cur_tx = null;
  int cur_sent_len = 0;
  int bytes_total = 0;
  realtime recent_time[$];
  int recent_index[$];

  // received packets
  packet rx_log[$];
  int rx_buffered = 0;
  byte unsigned rx_cur[$];
  byte unsigned rx_timecodes[$];

  // error injection, one shot unless stated
  bit inj_parity = 0;
  int inj_bitflip = -1;
  int inj_escape = -1;
  int inj_credit = 0;
  int inj_extra_fct = 0;
  int inj_replace = -1;
  int inj_replace_eop = -1;
  bit inj_early_nchar = 0;
  bit inj_ds_glitch = 0;
  realtime silent_until = 0;
  int timecode_pending = -1;

  // random source, one per instance
  int unsigned rng = 32'h1234_5678;

  function automatic int unsigned next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic real uniform();
    return real'(next_random() >> 8) / 16777216.0;
  endfunction

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = 32'h9E37_79B9 * (ID + 1) ^ (seed * 32'h85EB_CA6B);
    if (rng == 0) rng = 1;
    repeat (8) void'(next_random());
  end

  // reporting
  function automatic void violation(string kind, string text);
    if (strict) begin
      if (expect_violation) begin
        errors++;
        expected_errors++;
        $display("%0t %s: expected violation %s: %s", $realtime, name, kind, text);
      end else begin
        errors++;
        $display("ERROR %0t %s: %s: %s", $realtime, name, kind, text);
      end
    end else if (verbose) begin
      $display("%0t %s: %s: %s (not strict)", $realtime, name, kind, text);
    end
  endfunction

  function automatic void link_error(string kind, string text);
    case (kind)
      "parity": cnt_parity++;
      "escape": cnt_escape++;
      "disconnect": cnt_disconnect++;
      "credit": cnt_credit++;
      "sequence": cnt_sequence++;
      default: ;
    endcase
    violation(kind, text);
    enter_state(ERROR_RESET);
  endfunction

  // link state machine
  bit rx_enabled = 0;
  bit got_bit = 0;
  bit got_null = 0;
  bit aligned = 0;
  bit sent_null = 0;
  bit sent_fct = 0;
  int nulls_sent = 0;

  function automatic void open_tx_packet();
    if (cur_tx == null) begin
      cur_tx = new();
      cur_tx.port = ID;
      cur_tx.sure = -1;
      cur_first = bytes_total;
    end
  endfunction

  int cur_first = 0;
  int sent_first[$];

  function automatic void log_byte(byte unsigned b);
    open_tx_packet();
    cur_tx.data.push_back(b);
    cur_sent_len++;
    recent_time.push_back($realtime);
    recent_index.push_back(bytes_total);
    while (recent_time.size() > 0 && recent_time[0] < $realtime - 2.0 * uncertain_ns) begin
      void'(recent_time.pop_front());
      void'(recent_index.pop_front());
    end
    bytes_total++;
  endfunction

  function automatic void log_end(int endm);
    open_tx_packet();
    cur_tx.endm = endm;
    if (cur_tx.sure < 0) cur_tx.sure = cur_tx.data.size();
    cur_tx.sent_time = $realtime;
    sent_log.push_back(cur_tx);
    sent_first.push_back(cur_first);
    cur_tx = null;
    cur_sent_len = 0;
  endfunction

  // chars sent in the last uncertain_ns before a reset may never have reached the peer, which
  // may have reset first, so the packets around that point are marked uncertain. A far end that
  // empties its receive buffer on the reset loses uncertain_chars more, however old they are.
  function automatic void cut_tx_packet();
    realtime horizon = $realtime - uncertain_ns;
    int horizon_index = bytes_total;
    foreach (recent_time[i]) begin
      if (recent_time[i] > horizon) begin
        horizon_index = recent_index[i];
        break;
      end
    end
    horizon_index = horizon_index > uncertain_chars ? horizon_index - uncertain_chars : 0;
    for (int i = sent_log.size() - 1;
         i >= 0 && (sent_log[i].sent_time > horizon || sent_first[i] + sent_log[i].data.size() >= horizon_index); i--) begin
      int sure = horizon_index - sent_first[i];
      if (sure < 0) sure = 0;
      if (sure < sent_log[i].sure) sent_log[i].sure = sure;
      sent_log[i].uncertain = 1;
      sent_log[i].maybe_lost = sent_log[i].sure == 0;
    end
    if (cur_tx != null) begin
      int sure = horizon_index - cur_first;
      if (sure < 0) sure = 0;
      if (cur_tx.sure < 0 || sure < cur_tx.sure) cur_tx.sure = sure;
      if (cur_tx.sure > cur_tx.data.size()) cur_tx.sure = cur_tx.data.size();
      cur_tx.endm = END_CUT;
      cur_tx.uncertain = 1;
      cur_tx.maybe_lost = cur_tx.sure == 0;
      cur_tx.sent_time = $realtime;
      sent_log.push_back(cur_tx);
      sent_first.push_back(cur_first);
      cur_tx = null;
      while (tx_queue.size() > 0) begin
        int c = tx_queue.pop_front();
        if (c == CH_EOP || c == CH_EEP) break;
      end
    end
    cur_sent_len = 0;
  endfunction

  function automatic void finish_rx_packet(int endm);
    packet p = new();
    p.port = ID;
    p.data = rx_cur;
    p.endm = endm;
    p.sure = rx_cur.size();
    p.sent_time = $realtime;
    rx_log.push_back(p);
    rx_buffered += rx_cur.size();
    rx_cur.delete();
    rx_packet_count++;
  endfunction

  function automatic void enter_state(link_state_t next);
    if (verbose && next != state) $display("%0t %s: %s -> %s", $realtime, name, state.name(), next.name());
    state = next;
    state_since = $realtime;
    case (next)
      ERROR_RESET: begin
        cnt_resets++;
        if (verbose) foreach (trace_char[i]) $display("%s: sent %03h queued at %0t", name, trace_char[i], trace_time[i]);
        rx_enabled = 0;
        got_bit = 0;
        got_null = 0;
        aligned = 0;
        sent_null = 0;
        sent_fct = 0;
        nulls_sent = 0;
        tx_credit = 0;
        rx_given = 0;
        cut_tx_packet();
        if (rx_cur.size() > 0) finish_rx_packet(END_CUT);
      end
      ERROR_WAIT: rx_enabled = 1;
      RUN: cnt_runs++;
      default: ;
    endcase
    ->state_changed;
  endfunction

  initial begin : timers
    enter_state(ERROR_RESET);
    cnt_resets = 0;
    forever begin
      realtime elapsed;
      #20;
      if (rx_enabled && got_bit && ($realtime - last_edge) > disconnect_ns)
        link_error("disconnect", $sformatf("no transition for %0.1f ns in %s", $realtime - last_edge, state.name()));
      elapsed = $realtime - state_since;
      case (state)
        ERROR_RESET: if (elapsed >= T_ERROR_RESET) enter_state(ERROR_WAIT);
        ERROR_WAIT:  if (elapsed >= T_ERROR_WAIT) enter_state(READY);
        READY:       if (!link_disable && link_start) enter_state(STARTED);
        STARTED: begin
          if (got_null) enter_state(CONNECTING);
          else if (elapsed >= T_CONNECT) enter_state(ERROR_RESET);
        end
        CONNECTING:  if (elapsed >= T_CONNECT) enter_state(ERROR_RESET);
        RUN:         if (link_disable) enter_state(ERROR_RESET);
        default: ;
      endcase
    end
  end

  // transmitter
  bit tx_bits[$];
  bit tx_parity_acc = 0;
  real drift = 0.0;
  real jitter_prev = 0.0;
  real nominal_prev = 0.0;
  int bits_since_drift = 0;

  function automatic bit tx_active();
    return (state == STARTED || state == CONNECTING || state == RUN) && $realtime >= silent_until;
  endfunction

  function automatic void push_char(int c, bit flip_parity = 0, int flip_bit = -1);
    bit flag = c >= 256;
    bit body[$];
    bit parity;
    bit acc = 0;
    if (!flag) for (int i = 0; i < 8; i++) body.push_back(c[i]);
    else case (c)
      CH_FCT: begin body.push_back(0); body.push_back(0); end
      CH_EOP: begin body.push_back(0); body.push_back(1); end
      CH_EEP: begin body.push_back(1); body.push_back(0); end
      default: begin body.push_back(1); body.push_back(1); end
    endcase
    parity = 1'b1 ^ tx_parity_acc ^ flag;
    foreach (body[i]) acc ^= body[i];
    tx_parity_acc = acc;
    if (flip_parity) parity = ~parity;
    body.push_front(flag);
    body.push_front(parity);
    if (flip_bit >= 0 && flip_bit < body.size()) body[flip_bit] = ~body[flip_bit];
    foreach (body[i]) tx_bits.push_back(body[i]);
    if (verbose) begin
      trace_char.push_back(c);
      trace_time.push_back($realtime);
      if (trace_char.size() > 24) begin
        void'(trace_char.pop_front());
        void'(trace_time.pop_front());
      end
    end
  endfunction

  int trace_char[$];
  realtime trace_time[$];

  function automatic bit can_send_fct();
    int buffered = rx_cur.size() + rx_buffered;
    return !rx_hold && rx_given + 8 <= 56 && rx_given + 8 + buffered <= rx_capacity;
  endfunction

  function automatic void send_fct();
    push_char(CH_FCT);
    rx_given += 8;
    tx_fcts++;
    sent_fct = 1;
  endfunction

  function automatic void send_null();
    push_char(CH_ESC);
    push_char(CH_FCT);
    sent_null = 1;
    nulls_sent++;
  endfunction

  // an n-char taken from the queue, with any pending damage applied
  function automatic void send_nchar(bit beyond_credit);
    int c = tx_queue.pop_front();
    bit flip_parity = 0;
    int flip_bit = -1;
    if (c < 256 && cur_sent_len > 0) begin
      if (inj_parity) begin
        flip_parity = 1;
        inj_parity = 0;
        mark_unsure(cur_sent_len - 1);
      end else if (inj_bitflip >= 0) begin
        flip_bit = inj_bitflip;
        inj_bitflip = -1;
        mark_unsure(flip_bit >= 2 ? cur_sent_len : cur_sent_len - 1);
      end else if (inj_replace >= 0) begin
        c = inj_replace;
        inj_replace = -1;
      end else if (inj_escape >= 0) begin
        push_char(CH_ESC);
        push_char(inj_escape);
        inj_escape = -1;
        tx_queue.push_front(c);
        mark_unsure(cur_sent_len);
        return;
      end
    end else if (c >= 256 && inj_replace_eop >= 0) begin
      c = inj_replace_eop;
      inj_replace_eop = -1;
    end
    if (beyond_credit) mark_unsure(cur_sent_len);
    push_char(c, flip_parity, flip_bit);
    if (!beyond_credit && tx_credit > 0) tx_credit--;
    tx_chars++;
    if (c < 256) log_byte(byte'(c));
    else if (c == CH_EOP || c == CH_EEP) log_end(c == CH_EOP ? END_EOP : END_EEP);
  endfunction

  function automatic void mark_unsure(int from);
    if (from < 0) from = 0;
    open_tx_packet();
    if (cur_tx.sure < 0 || from < cur_tx.sure) cur_tx.sure = from;
  endfunction

  function automatic void load_next_char();
    case (state)
      STARTED: send_null();
      CONNECTING: begin
        if (inj_early_nchar) begin
          inj_early_nchar = 0;
          push_char(8'h5A);
        end else if (nulls_sent >= nulls_before_fct && can_send_fct()) send_fct();
        else send_null();
      end
      RUN: begin
        if (timecode_pending >= 0) begin
          push_char(CH_ESC);
          push_char(timecode_pending);
          timecode_pending = -1;
        end else if (inj_extra_fct > 0) begin
          inj_extra_fct--;
          push_char(CH_FCT);
        end else if (can_send_fct()) send_fct();
        else if (tx_queue.size() > 0 && tx_credit > 0) send_nchar(0);
        else if (inj_credit > 0 && tx_credit == 0) begin
          inj_credit--;
          if (tx_queue.size() > 0) send_nchar(1);
          else begin
            mark_unsure(cur_sent_len);
            push_char(8'hC3);
            log_byte(8'hC3);
            tx_chars++;
          end
        end else begin
          if (tx_queue.size() > 0) credit_waits++;
          send_null();
        end
      end
      default: ;
    endcase
  endfunction

  function automatic real bit_period();
    real nominal = 1000.0 / (state == RUN ? run_mbps : start_mbps);
    real jitter_now;
    real period;
    if (nominal != nominal_prev) jitter_prev = 0.0;
    nominal_prev = nominal;
    bits_since_drift++;
    if (bits_since_drift >= 64) begin
      bits_since_drift = 0;
      drift += (uniform() - 0.5) * 2.0 * drift_step;
      if (drift > drift_limit) drift = drift_limit;
      if (drift < -drift_limit) drift = -drift_limit;
    end
    jitter_now = (uniform() - 0.5) * jitter_frac * nominal;
    period = nominal * (1.0 + drift) + jitter_now - jitter_prev;
    jitter_prev = jitter_now;
    return period;
  endfunction

  initial begin : transmitter
    d_out = 0;
    s_out = 0;
    forever begin
      if (!tx_active()) begin
        tx_bits.delete();
        // a transmitter in reset holds both lines low, so that its first bit after reset rises D xor S
        if ($realtime >= silent_until) begin
          d_out = 0;
          s_out = 0;
        end
        if ($realtime < silent_until) #(silent_until - $realtime);
        else @(state_changed);
      end else begin
        bit b;
        if (tx_bits.size() == 0) load_next_char();
        b = tx_bits.pop_front();
        if (inj_ds_glitch) begin
          inj_ds_glitch = 0;
          d_out = ~d_out;
          s_out = ~s_out;
        end else if (b != d_out) d_out = b;
        else s_out = ~s_out;
        #(bit_period());
      end
    end
  end

  // receiver
  realtime last_edge = 0;
  logic last_d = 0;
  logic last_s = 0;
  bit [7:0] window = 0;
  bit rx_parity_acc = 0;
  int rx_phase = 0;
  bit rx_p, rx_f;
  bit [7:0] rx_val;
  int rx_need = 0;
  bit rx_esc = 0;
  bit stop_pending = 0;

  initial begin : receiver
    forever begin
      @(d_in or s_in);
      if (d_in !== last_d || s_in !== last_s) begin
        realtime interval;
        bit both;
        bit from_low;
        interval = $realtime - last_edge;
        both = (d_in !== last_d) && (s_in !== last_s);
        from_low = !last_d && !last_s;
        last_d = d_in;
        last_s = s_in;
        last_edge = $realtime;
        // a transmitter that resets drives both lines low at once, which is legal when silence follows
        if (stop_pending) begin
          stop_pending = 0;
          if (interval < T_ERROR_RESET) begin
            cnt_ds++;
            violation("ds", "data and strobe fell together and the line did not stay silent");
          end
        end
        if (interval > disconnect_ns && (d_in || s_in) && !from_low && rx_enabled) begin
          cnt_start++;
          violation("start", "transmission did not start from data and strobe low");
        end
        if (rx_enabled) begin
          if (both && !d_in && !s_in) stop_pending = 1;
          else if (both || (got_bit && interval < 1.0)) begin
            cnt_ds++;
            violation("ds", "data and strobe changed together");
          end else if (got_bit && interval < 1000.0) check_rate(interval);
          if (!stop_pending) begin
            got_bit = 1;
            rx_bit(d_in);
          end
        end
      end
    end
  end

  function automatic void check_rate(realtime interval);
    if (!sent_fct && state != RUN && (interval < 1000.0 / 11.0 || interval > 1000.0 / 9.0)) begin
      cnt_rate++;
      violation("rate", $sformatf("bit period %0.2f ns before run, expected 10 Mb/s +/- 1 Mb/s", interval));
    end else if (interval < 4.5) begin
      cnt_rate++;
      violation("rate", $sformatf("bit period %0.2f ns", interval));
    end
  endfunction

  function automatic void rx_bit(bit b);
    if (!aligned) begin
      window = {window[6:0], b};
      if (window[6:0] == 7'b1110100) begin
        aligned = 1;
        rx_parity_acc = 0;
        rx_phase = 0;
        rx_esc = 0;
        got_null_event();
      end
      return;
    end
    case (rx_phase)
      0: begin rx_p = b; rx_phase = 1; end
      1: begin rx_f = b; rx_need = b ? 2 : 8; rx_val = 0; rx_phase = 2; end
      default: begin
        rx_val[rx_phase - 2] = b;
        rx_phase++;
        if (rx_phase - 2 == rx_need) begin
          bit acc = 0;
          rx_phase = 0;
          for (int i = 0; i < rx_need; i++) acc ^= rx_val[i];
          if ((rx_p ^ rx_f ^ rx_parity_acc) != 1'b1) begin
            rx_parity_acc = acc;
            link_error("parity", $sformatf("in %s", state.name()));
            return;
          end
          rx_parity_acc = acc;
          rx_char(rx_f, rx_val);
        end
      end
    endcase
  endfunction

  function automatic void got_null_event();
    rx_nulls++;
    got_null = 1;
    if (state == STARTED) enter_state(CONNECTING);
  endfunction

  function automatic void rx_char(bit flag, bit [7:0] value);
    int c;
    if (!flag) c = value;
    else case (value[1:0])
      2'b00: c = CH_FCT;
      2'b10: c = CH_EOP;
      2'b01: c = CH_EEP;
      default: c = CH_ESC;
    endcase
    if (rx_esc) begin
      rx_esc = 0;
      if (c == CH_FCT) got_null_event();
      else if (c < 256) got_timecode(byte'(c));
      else link_error("escape", $sformatf("escape followed by control code %0d", c));
      return;
    end
    if (c == CH_ESC) rx_esc = 1;
    else if (c == CH_FCT) got_fct();
    else got_nchar(c);
  endfunction

  function automatic void got_fct();
    rx_fcts++;
    case (state)
      CONNECTING: begin
        tx_credit += 8;
        enter_state(RUN);
      end
      RUN: begin
        tx_credit += 8;
        if (tx_credit > 56) link_error("credit", $sformatf("fct takes credit to %0d", tx_credit));
      end
      default: link_error("sequence", $sformatf("fct in %s", state.name()));
    endcase
  endfunction

  function automatic void got_nchar(int c);
    if (state != RUN) begin
      link_error("sequence", $sformatf("n-char in %s", state.name()));
      return;
    end
    if (rx_given == 0) begin
      link_error("credit", "n-char without credit");
      return;
    end
    rx_given--;
    rx_chars++;
    if (c < 256) rx_cur.push_back(byte'(c));
    else finish_rx_packet(c == CH_EOP ? END_EOP : END_EEP);
  endfunction

  function automatic void got_timecode(byte t);
    if (state != RUN) begin
      link_error("sequence", $sformatf("time-code in %s", state.name()));
      return;
    end
    rx_timecodes.push_back(t);
  endfunction

  // test interface
  task automatic send_packet(input byte unsigned data[$], input int endm);
    foreach (data[i]) tx_queue.push_back(data[i]);
    if (endm == END_EOP) tx_queue.push_back(CH_EOP);
    else if (endm == END_EEP) tx_queue.push_back(CH_EEP);
  endtask

  task automatic send_timecode(input byte t);
    wait (timecode_pending < 0);
    timecode_pending = t;
  endtask

  task automatic wait_run(input real timeout_ns, output bit ok);
    realtime limit = $realtime + timeout_ns;
    while (state != RUN && $realtime < limit) #50;
    ok = state == RUN;
  endtask

  task automatic wait_idle(input real timeout_ns, output bit ok);
    realtime limit = $realtime + timeout_ns;
    while ((tx_queue.size() > 0 || tx_bits.size() > 0) && $realtime < limit) #50;
    ok = tx_queue.size() == 0;
  endtask

  task automatic disconnect(input real duration_ns);
    while (tx_bits.size() > 0 && state == RUN) #1;
    silent_until = $realtime + duration_ns;
    ->state_changed;
  endtask

  function automatic int rx_available();
    return rx_log.size();
  endfunction

  // characters received so far of the packet still open
  function automatic int rx_in_progress();
    return rx_cur.size();
  endfunction

  function automatic packet get_packet();
    packet p = rx_log.pop_front();
    rx_buffered -= p.data.size();
    return p;
  endfunction

  // a sent packet is final once no reset can still mark it uncertain
  function automatic int sent_available();
    int n = 0;
    foreach (sent_log[i]) if (sent_log[i].sent_time < $realtime - uncertain_ns) n++;
    return n;
  endfunction

  function automatic packet get_sent();
    void'(sent_first.pop_front());
    return sent_log.pop_front();
  endfunction

  function automatic string counters();
    return $sformatf("parity %0d escape %0d disconnect %0d credit %0d sequence %0d ds %0d rate %0d start %0d resets %0d runs %0d",
                     cnt_parity, cnt_escape, cnt_disconnect, cnt_credit, cnt_sequence, cnt_ds, cnt_rate, cnt_start,
                     cnt_resets, cnt_runs);
  endfunction

endmodule
