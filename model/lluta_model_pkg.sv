// Lluta-TRG reference model

`ifndef LLUTA_DEPTH
`define LLUTA_DEPTH 256
`endif

package lluta_model_pkg;

  import lluta_pkg::TAPS;
  import lluta_pkg::LAG;

  // Delay-line depth: 256 words in lluta_trg, 512 in lluta_trg_deep
  localparam int DEPTH = `LLUTA_DEPTH;
  localparam int DELAY_MAX = DEPTH - 2;
  localparam int DELAY_REFUSED = DEPTH - 1;
  localparam int BLANK_PIPELINE = 16;

  // DELAY_A and DELAY_B carry D[8] in bit 11 when the line holds 512 words
  localparam bit [31:0] DELAY_MASK = (DEPTH > 256) ? 32'h0000_0FFF : 32'h0000_07FF;

  // Register map of node 0
  localparam int REG_MODE = 'h000;
  localparam int REG_DELAY_A = 'h001;
  localparam int REG_DELAY_B = 'h002;
  localparam int REG_DESKEW = 'h003;
  localparam int REG_CORR_A_LO = 'h004;
  localparam int REG_CORR_A_HI = 'h005;
  localparam int REG_CORR_B_LO = 'h006;
  localparam int REG_CORR_B_HI = 'h007;
  localparam int REG_THRESHOLD = 'h008;
  localparam int REG_WIDTH = 'h009;
  localparam int REG_STATUS = 'h00E;
  localparam int REG_APPLY = 'h00F;
  localparam int CONFIG_REGS = 10;

  localparam int PULSE_LIMIT = 65535;

  typedef struct {
    bit math_mode;
    bit qualifier;
    bit [1:0] slope;
    bit polarity;
    int delay[2];
    int rotation[2];
    int deskew[2];
    int corr[2][8];
    int upper;
    int lower;
    int width_min;
    int width_max;
    bit width_outside;
  } settings_t;

  typedef struct {
    bit h;
    bit open;
    int count;
  } trigger_state_t;

  typedef bit [31:0] register_file_t[CONFIG_REGS];

  // Register reset values and writable bits
  function automatic bit [31:0] register_default(int address);
    case (address)
      REG_MODE: return 32'h0000_0004;
      REG_THRESHOLD: return 32'hFF00_0100;
      REG_WIDTH: return 32'hFFFF_0000;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] register_mask(int address);
    case (address)
      REG_MODE: return 32'h0000_003F;
      REG_DELAY_A, REG_DELAY_B: return DELAY_MASK;
      REG_DESKEW: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Fields of DELAY_A and DELAY_B
  function automatic int delay_field(bit [31:0] value);
    if (DEPTH > 256) return int'({value[11], value[7:0]});
    return int'(value[7:0]);
  endfunction

  function automatic bit [31:0] delay_word(int d, int r);
    bit [31:0] value = 0;
    value[7:0] = 8'(d);
    value[10:8] = 3'(r);
    if (DEPTH > 256) value[11] = d[8];
    return value;
  endfunction

  function automatic bit delay_refused(bit [31:0] value);
    return delay_field(value) == DELAY_REFUSED;
  endfunction

  function automatic void registers_reset(ref register_file_t regs);
    for (int a = 0; a < CONFIG_REGS; a++) regs[a] = register_default(a);
  endfunction

  // Settings as the shadow holds them
  function automatic settings_t settings_from(register_file_t regs);
    settings_t s;
    s.math_mode = regs[REG_MODE][0];
    s.qualifier = regs[REG_MODE][1];
    s.slope = regs[REG_MODE][3:2];
    s.polarity = regs[REG_MODE][4];
    s.width_outside = regs[REG_MODE][5];
    for (int c = 0; c < 2; c++) begin
      s.delay[c] = delay_field(regs[REG_DELAY_A + c]);
      s.rotation[c] = int'(regs[REG_DELAY_A + c][10:8]);
      s.deskew[c] = int'(regs[REG_DESKEW][8*c +: 8]);
      for (int i = 0; i < 4; i++) begin
        s.corr[c][i] = int'(regs[REG_CORR_A_LO + 2*c][8*i +: 8]);
        s.corr[c][4 + i] = int'(regs[REG_CORR_A_HI + 2*c][8*i +: 8]);
      end
    end
    s.upper = int'($signed(regs[REG_THRESHOLD][15:0]));
    s.lower = int'($signed(regs[REG_THRESHOLD][31:16]));
    s.width_min = int'(regs[REG_WIDTH][15:0]);
    s.width_max = int'(regs[REG_WIDTH][31:16]);
    return s;
  endfunction

  function automatic bit settings_equal(settings_t a, settings_t b);
    if (a.math_mode != b.math_mode || a.qualifier != b.qualifier || a.slope != b.slope ||
        a.polarity != b.polarity || a.upper != b.upper || a.lower != b.lower ||
        a.width_min != b.width_min || a.width_max != b.width_max ||
        a.width_outside != b.width_outside) return 0;
    for (int c = 0; c < 2; c++) begin
      if (a.delay[c] != b.delay[c] || a.rotation[c] != b.rotation[c] ||
          a.deskew[c] != b.deskew[c]) return 0;
      for (int s = 0; s < 8; s++) if (a.corr[c][s] != b.corr[c][s]) return 0;
    end
    return 1;
  endfunction

  // Settings that the math values depend on
  function automatic bit math_settings_equal(settings_t a, settings_t b);
    if (a.math_mode != b.math_mode) return 0;
    for (int c = 0; c < 2; c++) begin
      if (a.delay[c] != b.delay[c] || a.rotation[c] != b.rotation[c] ||
          a.deskew[c] != b.deskew[c]) return 0;
      for (int s = 0; s < 8; s++) if (a.corr[c][s] != b.corr[c][s]) return 0;
    end
    return 1;
  endfunction

  function automatic int max_delay(settings_t s);
    return (s.delay[0] > s.delay[1]) ? s.delay[0] : s.delay[1];
  endfunction

  // Cycles after a shadow load in which words reaching the hysteresis stage are invalid
  function automatic int blank_cycles(settings_t s);
    return BLANK_PIPELINE + max_delay(s);
  endfunction

  function automatic int saturate(longint value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return int'(value);
  endfunction

  // Bank address of a channel and position, the sub-ADC counting the lag
  function automatic void bank_address(settings_t s, int channel, int position,
                                       output int phase, output int carry);
    int sub_adc;
    int sum;
    sub_adc = ((position - s.rotation[channel] - LAG) % 8 + 8) % 8;
    sum = s.deskew[channel] + s.corr[channel][sub_adc];
    phase = sum % 256;
    carry = sum / 256;
  endfunction

  // Stream sample that feeds tap t of a position
  function automatic longint tap_sample_index(settings_t s, int channel, longint word,
                                              int position, int tap, int carry);
    return 8 * (word - s.delay[channel]) + position - tap - carry - s.rotation[channel];
  endfunction

  function automatic int interpolate(bit [8*TAPS-1:0] coef, int samples[TAPS]);
    longint sum;
    sum = 0;
    for (int t = 0; t < TAPS; t++) sum += longint'($signed(coef[8*t +: 8])) * samples[t];
    return saturate((sum + 16) >>> 5, -512, 511);
  endfunction

  function automatic int math_value(bit mode, int y_a, int y_b);
    if (mode == 0) return saturate(longint'(y_a - y_b) * 64, -32768, 32767);
    return saturate((longint'(y_a) * y_b + 4) >>> 3, -32768, 32767);
  endfunction

  function automatic int fraction(int num, int den);
    if (num <= 0 || den <= 0) return 0;
    if (num >= den) return 63;
    return (64 * num) / den;
  endfunction

  // Hysteresis, qualifier and locator over one valid word
  function automatic void decide(settings_t s, ref trigger_state_t state, input bit first,
                                 input int m[8], input int m_prev,
                                 output bit [7:0] hit, output int position);
    bit [7:0] rise;
    bit [7:0] fall;
    bit prior;
    int previous;
    int threshold;
    int num;
    int den;

    hit = '0;
    rise = '0;
    fall = '0;
    position = 0;
    if (s.qualifier == 0) state.open = 0;

    // hysteresis and edges
    for (int i = 0; i < 8; i++) begin
      prior = state.h;
      if (m[i] > s.upper) state.h = 1;
      else if (m[i] < s.lower) state.h = 0;
      if (!(first && i == 0)) begin
        rise[i] = !prior && state.h;
        fall[i] = prior && !state.h;
      end
    end

    // edge selection or pulse widths
    for (int i = 0; i < 8; i++) begin
      if (s.qualifier == 0) begin
        hit[i] = (rise[i] && s.slope[0]) || (fall[i] && s.slope[1]);
      end else begin
        bit opening;
        bit closing;
        opening = s.polarity ? fall[i] : rise[i];
        closing = s.polarity ? rise[i] : fall[i];
        if (state.open && state.count < PULSE_LIMIT) state.count++;
        if (closing && state.open) begin
          hit[i] = ((state.count >= s.width_min) && (state.count <= s.width_max)) ^
                   s.width_outside;
          state.open = 0;
        end else if (opening) begin
          state.open = 1;
          state.count = 0;
        end
      end
    end

    // first hit and its fraction
    for (int i = 7; i >= 0; i--) begin
      if (hit[i]) begin
        previous = (i == 0) ? m_prev : m[i - 1];
        if (rise[i]) begin
          threshold = s.upper;
          num = threshold - previous;
          den = m[i] - previous;
        end else begin
          threshold = s.lower;
          num = previous - threshold;
          den = previous - m[i];
        end
        position = 64 * i + fraction(num, den);
      end
    end
  endfunction

  // An invalid word changes nothing but abandons an open pulse
  function automatic void skip(ref trigger_state_t state);
    state.open = 0;
  endfunction

  // Input history and coefficient banks
  class lluta_model;
    localparam int HISTORY = 4 * DEPTH;

    bit [127:0] word_data[HISTORY];
    longint word_index[HISTORY];
    bit word_known[HISTORY];

    bit [8*TAPS-1:0] coef[4][4][256];
    bit [8*TAPS-1:0] coef_other[4][4][256];
    bit coef_known[4][4][256];
    bit coef_ambiguous[4][4][256];
    bit coef_other_known[4][4][256];

    function new();
      for (int i = 0; i < HISTORY; i++) begin
        word_index[i] = -1;
        word_known[i] = 0;
      end
      for (int k = 0; k < 4; k++)
        for (int b = 0; b < 4; b++)
          for (int e = 0; e < 256; e++) begin
            coef_known[k][b][e] = 0;
            coef_ambiguous[k][b][e] = 0;
          end
    endfunction

    function void record_word(longint n, bit [127:0] data, bit known);
      int slot = int'(n % HISTORY);
      word_data[slot] = data;
      word_index[slot] = n;
      word_known[slot] = known;
    endfunction

    function void forget_words();
      for (int i = 0; i < HISTORY; i++) word_known[i] = 0;
    endfunction

    function bit sample(longint index, int channel, output int value);
      longint n = index >>> 3;
      int i = int'(index & 7);
      int slot;
      value = 0;
      if (n < 0) return 0;
      slot = int'(n % HISTORY);
      if (word_index[slot] != n || !word_known[slot]) return 0;
      value = int'($signed(word_data[slot][64*channel + 8*i +: 8]));
      return 1;
    endfunction

    function void forget_coefs();
      for (int k = 0; k < 4; k++)
        for (int b = 0; b < 4; b++)
          for (int e = 0; e < 256; e++) begin
            coef_known[k][b][e] = 0;
            coef_ambiguous[k][b][e] = 0;
          end
    endfunction

    function void write_coef(int lane, int bank, int entry, bit [8*TAPS-1:0] value);
      coef[lane][bank][entry] = value;
      coef_known[lane][bank][entry] = 1;
      coef_ambiguous[lane][bank][entry] = 0;
    endfunction

    // A held write that may or may not have landed
    function void make_ambiguous(int lane, int bank, int entry, bit [8*TAPS-1:0] old_value,
                                 bit old_known);
      coef_other[lane][bank][entry] = old_value;
      coef_other_known[lane][bank][entry] = old_known;
      coef_ambiguous[lane][bank][entry] = 1;
    endfunction

    function void resolve_coef(int lane, int bank, int entry, bit other);
      if (!coef_ambiguous[lane][bank][entry]) return;
      coef_ambiguous[lane][bank][entry] = 0;
      if (other) begin
        coef[lane][bank][entry] = coef_other[lane][bank][entry];
        coef_known[lane][bank][entry] = coef_other_known[lane][bank][entry];
      end
    endfunction

    // Interpolated value of one channel at one position of output word n
    function bit channel_value(settings_t s, longint n, int channel, int position, bit other,
                               output int y);
      int phase;
      int carry;
      int lane;
      int bank;
      int samples[TAPS];
      bit [8*TAPS-1:0] taps;
      bit known;

      y = 0;
      bank_address(s, channel, position, phase, carry);
      lane = position / 2;
      bank = 2 * channel + (position % 2);
      if (other) begin
        taps = coef_other[lane][bank][phase];
        known = coef_other_known[lane][bank][phase];
      end else begin
        taps = coef[lane][bank][phase];
        known = coef_known[lane][bank][phase];
      end
      for (int t = 0; t < TAPS; t++)
        if (!sample(tap_sample_index(s, channel, n, position, t, carry), channel, samples[t]))
          known = 0;
      y = interpolate(taps, samples);
      return known;
    endfunction

    function bit entry_ambiguous(settings_t s, int channel, int position);
      int phase;
      int carry;
      bank_address(s, channel, position, phase, carry);
      return coef_ambiguous[position / 2][2 * channel + (position % 2)][phase];
    endfunction

    function void resolve_position(settings_t s, int channel, int position, bit other);
      int phase;
      int carry;
      bank_address(s, channel, position, phase, carry);
      resolve_coef(position / 2, 2 * channel + (position % 2), phase, other);
    endfunction

    // Math value of one position, with either candidate of an uncertain entry
    function bit position_value(settings_t s, longint n, int position, bit other_a,
                                bit other_b, output int m);
      int y_a;
      int y_b;
      bit known_a;
      bit known_b;
      known_a = channel_value(s, n, 0, position, other_a, y_a);
      known_b = channel_value(s, n, 1, position, other_b, y_b);
      m = math_value(s.math_mode, y_a, y_b);
      return known_a && known_b;
    endfunction
  endclass

endpackage
