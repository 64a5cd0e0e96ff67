package bch_pkg;

`include "bch_constants.svh"

  localparam int CHIEN_WAYS = 3;

  typedef logic [GF_M-1:0] gf_t;

  function automatic gf_t gf_mul(input gf_t a, input gf_t b);
    gf_t product;
    product = '0;
    for (int bit_index = GF_M - 1; bit_index >= 0; bit_index--) begin
      product = {product[GF_M-2:0], 1'b0} ^ (product[GF_M-1] ? GF_POLY[GF_M-1:0] : '0);
      if (b[bit_index]) product ^= a;
    end
    return product;
  endfunction

  // alpha to a non-negative power, for constants
  function automatic gf_t gf_alpha(input int exponent);
    gf_t result;
    gf_t base;
    int remaining;
    result = gf_t'(1);
    base = gf_t'(2);
    remaining = exponent % ((1 << GF_M) - 1);
    while (remaining != 0) begin
      if (remaining[0]) result = gf_mul(result, base);
      base = gf_mul(base, base);
      remaining = remaining >> 1;
    end
    return result;
  endfunction

  // minimal polynomial of alpha^power, the product of (x + r) over the conjugates r of alpha^power
  function automatic logic [GF_M:0] minimal_polynomial(input int power);
    gf_t coefficients [GF_M+1];
    gf_t conjugate;
    logic [GF_M:0] result;
    for (int i = 0; i <= GF_M; i++) coefficients[i] = '0;
    coefficients[0] = gf_t'(1);
    conjugate = gf_alpha(power);
    for (int c = 0; c < GF_M; c++) begin
      for (int i = GF_M; i > 0; i--) coefficients[i] = coefficients[i-1] ^ gf_mul(coefficients[i], conjugate);
      coefficients[0] = gf_mul(coefficients[0], conjugate);
      conjugate = gf_mul(conjugate, conjugate);
    end
    for (int i = 0; i <= GF_M; i++) result[i] = coefficients[i][0];
    return result;
  endfunction

  // remainder of (r x^bits + data) modulo a degree-14 polynomial, data msb first
  function automatic gf_t remainder_step(input gf_t remainder, input logic [7:0] data, input int bits,
                                         input gf_t modulus);
    gf_t result;
    logic top;
    result = remainder;
    for (int bit_index = bits - 1; bit_index >= 0; bit_index--) begin
      top = result[GF_M-1];
      result = {result[GF_M-2:0], data[bit_index]} ^ (top ? modulus : '0);
    end
    return result;
  endfunction

  function automatic logic [GF_M*GF_M-1:0] byte_powers_wide(input int power);
    logic [GF_M*GF_M-1:0] table_flat;
    for (int bit_index = 0; bit_index < GF_M; bit_index++) table_flat[bit_index*GF_M +: GF_M] = gf_alpha(power * bit_index);
    return table_flat;
  endfunction

  // alpha^(power * b) for the eight bits b of a byte
  function automatic logic [8*GF_M-1:0] byte_powers(input int power);
    logic [8*GF_M-1:0] table_flat;
    for (int bit_index = 0; bit_index < 8; bit_index++) table_flat[bit_index*GF_M +: GF_M] = gf_alpha(power * bit_index);
    return table_flat;
  endfunction

  // alpha^(k * power) for k = 0 to BCH_T
  function automatic logic [(BCH_T+1)*GF_M-1:0] locator_powers(input int power);
    logic [(BCH_T+1)*GF_M-1:0] table_flat;
    for (int k = 0; k <= BCH_T; k++) table_flat[k*GF_M +: GF_M] = gf_alpha(k * power);
    return table_flat;
  endfunction

  // raising to a power of two is linear, so it is a sum of the powers of the basis elements
  function automatic gf_t gf_linear(input gf_t a, input logic [GF_M*GF_M-1:0] columns);
    gf_t result;
    result = '0;
    for (int bit_index = 0; bit_index < GF_M; bit_index++) begin
      if (a[bit_index]) result ^= columns[bit_index*GF_M +: GF_M];
    end
    return result;
  endfunction

  // eight message bits through the systematic encoder, msb first
  function automatic logic [BCH_PARITY_BITS-1:0] encode_byte(input logic [BCH_PARITY_BITS-1:0] parity,
                                                             input logic [7:0] message_byte);
    logic [BCH_PARITY_BITS-1:0] next;
    logic feedback;
    next = parity;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      feedback = next[BCH_PARITY_BITS-1] ^ message_byte[bit_index];
      next = {next[BCH_PARITY_BITS-2:0], 1'b0} ^ (feedback ? BCH_GENERATOR : '0);
    end
    return next;
  endfunction

  // change of the store's parity caused by one encode step, as a mask over store and byte
  function automatic logic [BCH_PARITY_BITS+7:0] parity_change_mask();
    logic [BCH_PARITY_BITS+7:0] mask;
    logic [BCH_PARITY_BITS-1:0] unit;
    for (int bit_index = 0; bit_index < BCH_PARITY_BITS; bit_index++) begin
      unit = '0;
      unit[bit_index] = 1'b1;
      mask[8 + bit_index] = ^encode_byte(unit, 8'h00) ^ 1'b1;
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      mask[bit_index] = ^encode_byte('0, 8'(1 << bit_index));
    end
    return mask;
  endfunction

  // decoder lanes: input side, syndrome side, key-equation engine hand-off and correction pass
  typedef enum logic [1:0] {SYN_IDLE, SYN_RUN, SYN_DRAIN} syndrome_phase_t;
  typedef enum logic [1:0] {ENGINE_FREE, ENGINE_START, ENGINE_BUSY, ENGINE_READY} engine_state_t;
  typedef enum logic [1:0] {PASS_IDLE, PASS_PROLOGUE, PASS_RUN, PASS_EPILOGUE} pass_phase_t;

  typedef struct packed {
    logic            in_slot;
    logic [7:0]      in_words;
    logic [1:0]      full;
    logic [1:0]      length_ok;
    syndrome_phase_t syn_phase;
    logic            syn_slot;
    logic [7:0]      syn_word;
    logic [2:0]      syn_wait;
    engine_state_t   engine;
    pass_phase_t     pass;
    logic            pass_slot;
    logic [2:0]      phase;
    logic [10:0]     byte_index;
    logic            attempt;
  } decoder_state_t;

  localparam int DECODER_STATE_BITS = $bits(decoder_state_t);

  // datapath controls, one copy from each lane, voted at the datapath
  typedef struct packed {
    logic       syn_read;
    logic       syn_last;
    logic       syn_clear;
    logic       engine_start;
    logic       pass_read;
    logic       pass_advance;
    logic       chien_load;
    logic       pass_clear;
    logic       check_flush;
    logic       pack_word;
    logic       pack_short;
    logic       gear_enable;
    logic [2:0] gear_phase;
    logic [2:0] gear_byte;
  } decoder_control_t;

  localparam int DECODER_CONTROL_BITS = $bits(decoder_control_t);

  // read-ahead slots of the playback decoder keep words 0 to 127 in aligned blocks of 128 and the last two
  // words behind them; the decoder's two raw slots keep words 0 to 127 in aligned blocks of 128 and words
  // 128 to 133 in blocks of 8, so no address needs an adder
  localparam int PLAYBACK_SLOTS = 45;
  localparam int PLAYBACK_COUNTER_BITS = 24;
  localparam int PLAYBACK_SECTOR_WORDS = 130;
  localparam logic [12:0] PLAYBACK_RAW_TAIL = 13'h16f0;
  localparam logic [12:0] PLAYBACK_RAW_BASE = 13'h1700;

  typedef struct packed {
    logic [5:0]                free;
    logic [5:0]                write_slot;
    logic [5:0]                waiting;
    logic [5:0]                read_slot;
    logic [7:0]                fetch_index;
    logic                      requested;
    logic                      arriving;
    logic                      present;
    logic [4:0]                corrected_pending;
    logic                      pulse_phase;
    logic                      bus_counter_read;
    logic                      bus_occupancy_read;
  } playback_state_t;

  localparam int PLAYBACK_STATE_BITS = $bits(playback_state_t);

endpackage
