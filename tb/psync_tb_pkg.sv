// Testbench arithmetic: the bit-exact datapath of the models in model/, random numbers and the link CRC
package psync_tb_pkg;

  // ID[31:8]: the block's code and its function's version, 3 from
  // release 1.6 (interface document, ID register)
  localparam logic [23:0] IdCodeVersion = 24'h5053_03;
  localparam int PhaseBits = 24;
  localparam int PhaseMask = (1 << PhaseBits) - 1;
  localparam int Quarter = 1 << (PhaseBits - 2);
  localparam int GapReload = 31;
  localparam int HistoryWords = 2048;

  // Tone that the testbench plays into every element
  localparam int ToneAmplitude = 1800;

  // tables, filled once by init_tables
  int nco_values[256];
  int atan_vectoring_values[14];
  int atan_rotation_values[15];
  int inverse_gain_value;

  // random numbers (splitmix64)
  longint unsigned random_state = 64'h5053_594e_4301_0001;

  function automatic void seed_random(input longint unsigned seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (seed * 64'hbf58_476d_1ce4_e5b9);
  endfunction

  function automatic longint unsigned random64();
    longint unsigned z;
    random_state += 64'h9e37_79b9_7f4a_7c15;
    z = random_state;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic int unsigned random32();
    return int'(random64() >> 32);
  endfunction

  // uniform in low..high
  function automatic int random_range(input int low, input int high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return low + int'(random64() % span);
  endfunction

  function automatic int stride(input int elements);
    return (elements % 3 == 0) ? 11 : 9;
  endfunction

  function automatic int signed_bits(input longint value, input int bits);
    longint mask;
    longint low;
    mask = (64'sd1 <<< bits) - 1;
    low = value & mask;
    if (low[bits-1]) begin
      low = low - (64'sd1 <<< bits);
    end
    return int'(low);
  endfunction

  function automatic int wrap24(input longint value);
    return signed_bits(value, PhaseBits);
  endfunction

  // correlator: NCO table, mixer, rounding
  function automatic int nco_table(input int j);
    real value;
    value = 2047.0 * $sin(2.0 * 3.14159265358979323846 * (real'(j) + 0.5) / 1024.0);
    return int'($floor(value + 0.5));
  endfunction

  function automatic void init_tables();
    for (int j = 0; j < 256; j++) begin
      nco_values[j] = nco_table(j);
    end
    for (int i = 0; i < 14; i++) begin
      atan_vectoring_values[i] = atan_vectoring(i);
    end
    for (int i = 0; i < 15; i++) begin
      atan_rotation_values[i] = atan_rotation(i);
    end
    inverse_gain_value = inverse_gain();
  endfunction

  function automatic void nco_lookup(input bit [31:0] phase, output int sine, output int cosine);
    bit [9:0] p;
    int i;
    p = phase[31:22];
    i = int'(p[7:0]);
    case (p[9:8])
      2'd0: begin
        sine = nco_values[i];
        cosine = nco_values[255 - i];
      end
      2'd1: begin
        sine = nco_values[255 - i];
        cosine = -nco_values[i];
      end
      2'd2: begin
        sine = -nco_values[i];
        cosine = -nco_values[255 - i];
      end
      default: begin
        sine = -nco_values[255 - i];
        cosine = nco_values[i];
      end
    endcase
  endfunction

  function automatic void mix(input int i_sample, input int q_sample, input bit [31:0] phase,
                              output longint mixed_i, output longint mixed_q);
    int sine;
    int cosine;
    nco_lookup(phase, sine, cosine);
    mixed_i = longint'(i_sample) * cosine + longint'(q_sample) * sine;
    mixed_q = longint'(q_sample) * cosine - longint'(i_sample) * sine;
  endfunction

  function automatic int round_record(input longint accumulator);
    longint value;
    longint limit;
    value = (((accumulator <<< 24) >>> 24) + 4096) >>> 13;
    limit = (64'sd1 <<< 26) - 1;
    if (value > limit) begin
      value = limit;
    end
    if (value < -limit - 1) begin
      value = -limit - 1;
    end
    return int'(value);
  endfunction

  // tone samples
  function automatic void tone_sample(input bit [31:0] phase, output int i_sample, output int q_sample);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * (real'(phase[31:22]) + 0.5) / 1024.0;
    i_sample = int'($floor(real'(ToneAmplitude) * $cos(angle) + 0.5));
    q_sample = int'($floor(real'(ToneAmplitude) * $sin(angle) + 0.5));
  endfunction

  // estimator: normalisation and vectoring CORDIC
  function automatic int atan_vectoring(input int i);
    real value;
    value = $atan(2.0 ** (-i)) * real'(1 << PhaseBits) / (2.0 * 3.14159265358979323846);
    return int'($floor(value + 0.5));
  endfunction

  function automatic int measure(input int i_value, input int q_value);
    int shift;
    int x;
    int y;
    int z;
    int x_next;
    bit [26:0] i_bits;
    bit [26:0] q_bits;
    longint scaled;
    shift = 26;
    i_bits = i_value[26:0];
    q_bits = q_value[26:0];
    for (int s = 0; s < 26; s++) begin
      if ((i_bits[25-s+1] ^ i_bits[25-s]) || (q_bits[25-s+1] ^ q_bits[25-s])) begin
        shift = s;
        break;
      end
    end
    scaled = (longint'(i_value) <<< shift) >>> 7;
    x = signed_bits(scaled, 20);
    scaled = (longint'(q_value) <<< shift) >>> 7;
    y = signed_bits(scaled, 20);
    z = 0;
    if (x < 0) begin
      if (y >= 0) begin
        x_next = y;
        y = ~x;
        x = x_next;
        z = Quarter;
      end else begin
        x_next = ~y;
        y = x;
        x = x_next;
        z = (1 << PhaseBits) - Quarter;
      end
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + atan_vectoring_values[i];
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - atan_vectoring_values[i];
      end
      x = signed_bits(x_next, 22);
      y = signed_bits(y, 22);
      z = z & PhaseMask;
    end
    return z;
  endfunction

  // estimator: loop filter
  typedef struct {
    int reference;
    int frequency;
    int phase;
  } loop_state_t;

  typedef struct {
    int err;
    int phase;
    int frequency;
    int angle;
    int history;
    bit write;
  } loop_result_t;

  function automatic loop_result_t loop_update(input loop_state_t state, input int measured, input int gap,
                                               input bit loop_enable, input int kp_shift, input int ki_shift);
    loop_result_t result;
    int predicted;
    int err;
    int phase_step;
    int frequency_step;
    if (loop_enable) begin
      predicted = int'((longint'(state.phase) + longint'(gap) * longint'(state.frequency)) & PhaseMask);
    end else begin
      predicted = state.phase;
    end
    err = wrap24(longint'(measured) - longint'(predicted));
    if (!loop_enable) begin
      phase_step = 0;
      frequency_step = 0;
    end else if (gap == GapReload) begin
      phase_step = err;
      frequency_step = 0;
    end else begin
      phase_step = err >>> kp_shift;
      frequency_step = err >>> ki_shift;
    end
    result.err = err & PhaseMask;
    result.phase = (predicted + phase_step) & PhaseMask;
    result.frequency = (state.frequency + frequency_step) & PhaseMask;
    result.angle = (result.phase - (state.reference << 8)) & PhaseMask;
    result.history = ((result.err >> 8) << 16) | (result.phase >> 8);
    result.write = loop_enable;
    return result;
  endfunction

  function automatic bit [63:0] pack_state(input loop_state_t state);
    return {state.reference[15:0], state.frequency[23:0], state.phase[23:0]};
  endfunction

  function automatic loop_state_t unpack_state(input bit [63:0] word);
    loop_state_t state;
    state.reference = int'(word[63:48]);
    state.frequency = int'(word[47:24]);
    state.phase = int'(word[23:0]);
    return state;
  endfunction

  // weight rotation
  function automatic int atan_rotation(input int i);
    real value;
    if (i == 0) begin
      return 0;
    end
    value = $atan(2.0 ** (-i)) / (2.0 * 3.14159265358979323846) * real'(1 << PhaseBits);
    return int'($floor(value + 0.5));
  endfunction

  function automatic int inverse_gain();
    real gain;
    gain = 1.0;
    for (int i = 1; i <= 14; i++) begin
      gain = gain * $sqrt(1.0 + 2.0 ** (-2 * i));
    end
    return int'($floor(real'(1 << 15) / gain + 0.5));
  endfunction

  function automatic int saturate16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic bit [31:0] rotate_word(input bit [31:0] word, input int angle);
    int x;
    int y;
    int z;
    int x_next;
    int turn;
    int shift;
    longint gain;
    longint i_out;
    longint q_out;
    bit [23:0] a;
    a = angle[23:0];
    turn = (int'(a[23:22]) + int'(a[21])) & 3;
    z = signed_bits(longint'(a), 22);
    x = int'($signed(word[31:16])) <<< 3;
    y = int'($signed(word[15:0])) <<< 3;
    case (turn)
      1: begin
        x_next = y;
        y = ~x;
        x = x_next;
      end
      2: begin
        x = ~x;
        y = ~y;
      end
      3: begin
        x_next = ~y;
        y = x;
        x = x_next;
      end
      default: begin
      end
    endcase
    for (shift = 1; shift <= 14; shift++) begin
      if (z >= 0) begin
        x_next = x + (y >>> shift);
        y = y - (x >>> shift);
        z = z - atan_rotation_values[shift];
      end else begin
        x_next = x - (y >>> shift);
        y = y + (x >>> shift);
        z = z + atan_rotation_values[shift];
      end
      x = x_next;
    end
    gain = longint'(inverse_gain_value);
    i_out = (longint'(x) * gain + (64'sd1 <<< 17)) >>> 18;
    q_out = (longint'(y) * gain + (64'sd1 <<< 17)) >>> 18;
    return {16'(saturate16(i_out)), 16'(saturate16(q_out))};
  endfunction

  // link CRC-8, polynomial 0x07, preset 0xFF, over the first 120 bits, most significant first
  function automatic bit [7:0] link_crc(input bit [127:0] frame);
    bit [7:0] crc;
    bit feedback;
    crc = 8'hFF;
    for (int b = 127; b >= 8; b--) begin
      feedback = crc[7] ^ frame[b];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  // weight magnitude and angle, for the checks that need no exact model
  function automatic real weight_magnitude(input bit [31:0] word);
    real i_value;
    real q_value;
    i_value = real'($signed(word[31:16]));
    q_value = real'($signed(word[15:0]));
    return $sqrt(i_value * i_value + q_value * q_value);
  endfunction

  // angle in 2^24 units per turn
  function automatic int weight_angle(input bit [31:0] word);
    real i_value;
    real q_value;
    real turns;
    i_value = real'($signed(word[31:16]));
    q_value = real'($signed(word[15:0]));
    turns = $atan2(q_value, i_value) / (2.0 * 3.14159265358979323846);
    return int'($floor(turns * real'(1 << PhaseBits) + 0.5)) & PhaseMask;
  endfunction

endpackage
