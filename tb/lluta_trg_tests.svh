// Lluta-TRG test programs

  int plan_widths[4] = '{7, 8, 20, 21};
  int ramp_thresholds[5][2] = '{'{5, -7}, '{6, -6}, '{-3, 3}, '{0, 0}, '{-13, -15}};

  // Values worked out by hand from the specification
  function automatic void model_expect(string what, int seen, int expected);
    checks++;
    if (seen != expected)
      mismatch("model", $sformatf("%s: %0d, worked out %0d", what, seen, expected));
  endfunction

  function automatic void model_self_check();
    int samples[TAPS];
    int phase;
    int carry;
    settings_t s;
    trigger_state_t st;
    int m[8];
    bit [7:0] hit;
    int position;
    register_file_t r;
    bit [31:0] mask;

    // interpolation and rounding
    for (int t = 0; t < TAPS; t++) samples[t] = 0;
    samples[0] = 5;
    samples[1] = 7;
    samples[LAG] = -3;
    model_expect("identity tap", interpolate(identity_coef(), samples), -6);
    for (int t = 0; t < TAPS; t++) samples[t] = 127;
    model_expect("saturation high", interpolate({TAPS{8'sd127}}, samples), 511);
    for (int t = 0; t < TAPS; t++) samples[t] = -128;
    model_expect("saturation low", interpolate({TAPS{8'sd127}}, samples), -512);
    for (int t = 0; t < TAPS; t++) samples[t] = 10;
    if (TAPS == 4) model_expect("half phase", interpolate(lagrange[128], samples), 20);
    if (TAPS == 6) model_expect("half phase", interpolate(lagrange[128], samples), 19);

    // math values
    model_expect("difference", math_value(0, 100, -50), 9600);
    model_expect("difference high", math_value(0, 511, -512), 32767);
    model_expect("difference low", math_value(0, -512, 511), -32768);
    model_expect("product", math_value(1, 100, -50), -625);
    model_expect("product high", math_value(1, -512, -512), 32767);
    model_expect("product rounding 0", math_value(1, 3, 1), 0);
    model_expect("product rounding 1", math_value(1, 3, 2), 1);

    // fraction
    model_expect("fraction", fraction(10, 40), 16);
    model_expect("fraction num 0", fraction(0, 5), 0);
    model_expect("fraction num den", fraction(5, 5), 63);
    model_expect("fraction den 0", fraction(3, 0), 0);

    // bank address with rotation and lag
    registers_reset(r);
    r[REG_DELAY_A] = 32'h0000_0300;
    r[REG_DESKEW] = 32'h0000_0064;
    r[REG_CORR_A_HI] = 32'h0000_0000;
    r[REG_CORR_A_LO] = 32'hC800_0000;
    s = settings_from(r);
    bank_address(s, 0, (6 + LAG) % 8, phase, carry);
    model_expect("sub-ADC 3 phase", phase, 44);
    model_expect("sub-ADC 3 carry", carry, 1);
    model_expect("threshold upper", s.upper, 256);
    model_expect("threshold lower", s.lower, -256);

    // edges and the first hit
    s.slope = 2'b01;
    s.qualifier = 0;
    m = '{0, 100, 300, 400, -300, 0, 500, 0};
    st = '{h: 0, open: 0, count: 0};
    decide(s, st, 0, m, -10, hit, position);
    model_expect("rising hits", int'(hit), 'b0100_0100);
    model_expect("rising position", position, 177);
    s.slope = 2'b10;
    st = '{h: 0, open: 0, count: 0};
    decide(s, st, 0, m, -10, hit, position);
    model_expect("falling hits", int'(hit), 'b0001_0000);
    model_expect("falling position", position, 315);
    s.slope = 2'b01;
    m = '{300, 0, 0, 0, 0, 0, 0, 0};
    st = '{h: 0, open: 0, count: 0};
    decide(s, st, 1, m, 0, hit, position);
    model_expect("no edge at sample 0 after a gap", int'(hit), 0);
    model_expect("state after a gap", int'(st.h), 1);

    // pulse widths across words
    s.qualifier = 1;
    s.polarity = 0;
    s.width_min = 3;
    s.width_max = 5;
    m = '{300, 0, 0, -300, 300, 0, 0, 0};
    st = '{h: 0, open: 0, count: 0};
    decide(s, st, 0, m, 0, hit, position);
    model_expect("pulse of 3", int'(hit), 'b0000_1000);
    model_expect("pulse position", position, 246);
    m = '{0, 0, -300, 0, 0, 0, 0, 0};
    decide(s, st, 0, m, 0, hit, position);
    model_expect("pulse of 6", int'(hit), 0);

    // the same pulses with MODE[5] set
    r[REG_MODE] = 32'h0000_0022;
    s = settings_from(r);
    model_expect("width_outside from MODE[5]", int'(s.width_outside), 1);
    s.width_min = 3;
    s.width_max = 5;
    m = '{300, 0, 0, -300, 300, 0, 0, 0};
    st = '{h: 0, open: 0, count: 0};
    decide(s, st, 0, m, 0, hit, position);
    model_expect("pulse of 3 outside", int'(hit), 0);
    m = '{0, 0, -300, 0, 0, 0, 0, 0};
    decide(s, st, 0, m, 0, hit, position);
    model_expect("pulse of 6 outside", int'(hit), 'b0000_0100);
    model_expect("pulse of 6 outside position", position, 182);

    // delay fields at the line's depth
    registers_reset(r);
    mask = register_mask(REG_DELAY_A);
    model_expect("DELAY bit 11 writable", int'(mask[11]), (DEPTH > 256) ? 1 : 0);
    model_expect("D with bit 11 set", delay_field(32'h0000_08FE), (DEPTH > 256) ? 510 : 254);
    model_expect("D 255 refused", int'(delay_refused(32'h0000_00FF)), (DEPTH > 256) ? 0 : 1);
    model_expect("D 511 refused", int'(delay_refused(32'h0000_0FFF)), 1);
    r[REG_DELAY_B] = delay_word(DELAY_MAX, 5);
    s = settings_from(r);
    model_expect("largest D", s.delay[1], (DEPTH > 256) ? 510 : 254);
    model_expect("R beside the largest D", s.rotation[1], 5);
    model_expect("blanking at the largest D", blank_cycles(s), (DEPTH > 256) ? 526 : 270);
  endfunction

  // Helpers

  function automatic coef_t random_coef(int limit = 100);
    coef_t v = 0;
    for (int t = 0; t < TAPS; t++) v[8*t +: 8] = 8'(rand_range(-limit, limit));
    return v;
  endfunction

  function automatic bit [127:0] level_word(int a, int b);
    bit [127:0] w = 0;
    for (int i = 0; i < 8; i++) begin
      w[8*i +: 8] = 8'(a);
      w[64 + 8*i +: 8] = 8'(b);
    end
    return w;
  endfunction

  task automatic push_words(bit [127:0] w, int count, bit valid = 1);
    repeat (count) begin
      word_queue.push_back(w);
      word_queue_valid.push_back(valid);
    end
  endtask

  // Channel A follows a list of levels sample by sample, channel B stays at 0
  int segment_level[$];
  longint segment_length[$];
  int segment_b = 0;

  task automatic push_segments();
    bit [127:0] w = 0;
    int i = 0;
    while (segment_level.size() > 0) begin
      int a = segment_level[0];
      w[8*i +: 8] = 8'(a);
      w[64 + 8*i +: 8] = 8'(segment_b);
      segment_length[0]--;
      if (segment_length[0] == 0) begin
        void'(segment_level.pop_front());
        void'(segment_length.pop_front());
      end
      i++;
      if (i == 8) begin
        word_queue.push_back(w);
        word_queue_valid.push_back(1);
        i = 0;
        if (word_queue.size() > 64) wait_queue(32);
      end
    end
    if (i > 0) begin
      for (int k = i; k < 8; k++) begin
        w[8*k +: 8] = w[8*(i-1) +: 8];
        w[64 + 8*k +: 8] = 8'(segment_b);
      end
      word_queue.push_back(w);
      word_queue_valid.push_back(1);
    end
  endtask

  task automatic wait_queue(int level_left = 0);
    while (word_queue.size() > level_left) smp_cycles(1);
  endtask

  task automatic segment(int level, longint length);
    if (length <= 0) return;
    segment_level.push_back(level);
    segment_length.push_back(length);
  endtask

  task automatic set_delay(int channel, int d, int r);
    write_register(REG_DELAY_A + channel, delay_word(d, r));
  endtask

  task automatic set_thresholds(int upper, int lower);
    write_register(REG_THRESHOLD, {16'(lower), 16'(upper)});
  endtask

  task automatic set_corr(int channel, int corr[8]);
    write_register(REG_CORR_A_LO + 2 * channel, {8'(corr[3]), 8'(corr[2]), 8'(corr[1]), 8'(corr[0])});
    write_register(REG_CORR_A_HI + 2 * channel, {8'(corr[7]), 8'(corr[6]), 8'(corr[5]), 8'(corr[4])});
  endtask

  task automatic set_deskew(int a, int b);
    write_register(REG_DESKEW, {16'b0, 8'(b), 8'(a)});
  endtask

  task automatic load_channel_entry(int channel, int entry, coef_t value, bit random = 0);
    int lane[$];
    int bank[$];
    int entries[$];
    coef_t values[$];
    for (int parity = 0; parity < 2; parity++)
      for (int k = 0; k < 4; k++) begin
        lane.push_back(k);
        bank.push_back(2 * channel + parity);
        entries.push_back(entry);
        values.push_back(random ? random_coef() : value);
      end
    load_coefs(lane, bank, entries, values);
  endtask

  task automatic run_traffic(int count);
    smp_cycles(count);
  endtask

  // High and low runs of channel A for pulse traffic, 109 samples a round
  int mixed_runs[$] = '{2, 6, 4, 3, 7, 11, 12, 5, 5, 8, 9, 2, 3, 13, 15, 4};

  task automatic expect_mode(bit [31:0] expected, string when);
    frame_t seen;
    ring_do(CMD_READ, 0, REG_MODE, 0, seen);
    checks++;
    if (seen.status != STATUS_OK || seen.data != ring_data_t'(expected))
      mismatch("MODE", $sformatf("%s: read %h with status %0d, expected %h", when, seen.data,
                                 seen.status, expected));
  endtask

  task automatic expect_register(int address, bit [31:0] expected, string when);
    frame_t seen;
    ring_do(CMD_READ, 0, address, 0, seen);
    checks++;
    if (seen.status != STATUS_OK || seen.data != ring_data_t'(expected))
      mismatch($sformatf("register %h", address), $sformatf(
               "%s: read %h with status %0d, expected %h", when, seen.data, seen.status,
               expected));
  endtask

  task automatic expect_write(int address, bit [31:0] value, bit [1:0] status, string what);
    frame_t seen;
    ring_do(CMD_WRITE, 0, address, value, seen);
    checks++;
    if (seen.status != status)
      mismatch($sformatf("register %h", address), $sformatf(
               "%s: write of %h answered %0d, expected %0d", what, value, seen.status, status));
  endtask

  // Hits counted by hand, beside the model
  task automatic expect_hits(int expected, string what);
    checks++;
    if (hits_seen != expected)
      mismatch("hit count", $sformatf("%s: %0d hits, expected %0d", what, hits_seen, expected));
    phase($sformatf("%s: %0d hits at positions %b", what, hits_seen, hit_positions));
  endtask

  // Each width eight times, closing one position later each time
  task automatic width_train(int widths[$], bit negative);
    int high = negative ? -50 : 50;
    hits_seen = 0;
    hit_positions = 0;
    segment(-high, 20);
    foreach (widths[k])
      for (int r = 0; r < 8; r++) begin
        segment(high, widths[k]);
        segment(-high, 17 - widths[k] % 8);
      end
    segment(-high, 20);
    push_segments();
    wait_queue();
    run_traffic(30);
  endtask

  // Pulses of 65,536 to 65,543 samples closing at each position of a word
  task automatic long_train();
    hits_seen = 0;
    hit_positions = 0;
    segment(-50, 40);
    for (int k = 0; k < 8; k++) begin
      segment(50, 65536 + k);
      segment(-50, 16 - k);
    end
    segment(-50, 30);
    push_segments();
    wait_queue();
    run_traffic(30);
  endtask

  // Assert rst_ring_n now, between clk_ring edges
  task automatic assert_ring_reset();
    ring_reset_request = 1;
    rst_ring_n = 0;
    note_ring_reset();
  endtask

  // Runs

  task automatic test_workload();
    startup();
    phase("load coefficient table");
    load_channel_entry(0, 40, lagrange[40]);
    load_channel_entry(1, 96, lagrange[96]);
    set_deskew(40, 96);
    source = SOURCE_SINE;
    sine_amplitude = '{60.0, 20.0};
    sine_period = '{43.0, 97.0};

    phase("difference, D 3, R 7, both slopes");
    configure(32'h0C, 3, 7, 3, 7, 2000, -2000);
    measure = 1;
    steady = 1;
    run_traffic(800);
    steady = 0;

    phase("product, D 5, R 1");
    measure = 0;
    configure(32'h0D, 5, 1, 5, 1, 150, -150);
    measure = 1;
    run_traffic(600);

    phase("difference, D 0, R 0 against D 2, R 4");
    measure = 0;
    configure(32'h04, 0, 0, 2, 4, 2000, -2000);
    measure = 1;
    run_traffic(600);
    measure = 0;

    // the pulse qualifier in the first four, MODE[5] set in every other one
    for (int i = 0; i < 6; i++) begin
      bit [5:0] mode = 6'(rand32());
      int d = rand_range(0, 4);
      int r = rand_range(0, 7);
      int width_min = rand_range(0, 30);
      int width_max = rand_range(0, 40);
      mode[5] = i[0];
      if (i < 4) mode[1] = 1;
      phase($sformatf("random MODE %h, widths %0d to %0d, D %0d, R %0d", mode, width_min,
                      width_max, d, r));
      write_register(REG_WIDTH, {16'(width_max), 16'(width_min)});
      configure(32'(mode), d, r, d, r, mode[0] ? 150 : 2000, mode[0] ? -150 : -2000);
      measure = 1;
      steady = 1;
      run_traffic(300);
      steady = 0;
      measure = 0;
    end

    // delays of the deep line, measured like the others
    if (DEPTH > 256) begin
      phase("difference, D_A 510 R 6 against D_B 509 R 2");
      configure(32'h0C, 510, 6, 509, 2, 2000, -2000);
      measure = 1;
      steady = 1;
      run_traffic(600);
      steady = 0;
      phase("product, D_A 256 R 1 against D_B 255 R 7");
      measure = 0;
      configure(32'h0D, 256, 1, 255, 7, 150, -150);
      measure = 1;
      steady = 1;
      run_traffic(400);
      steady = 0;
      measure = 0;
    end
    if (steady_cycles > 0)
      $display("FIGURE decisions_per_clock %0.3f", 8.0 * real'(steady_valid) / real'(steady_cycles));
    $display("FIGURE trigger_latency_cycles %0.3f", latency_max);
  endtask

  task automatic test_impulse();
    int settings[6][2] = '{'{0, 0}, '{128, 0}, '{255, 0}, '{128, 128}, '{255, 129}, '{255, 255}};
    int entries[4] = '{0, 128, 255, 254};
    int lane[$];
    int bank[$];
    int entry[$];
    coef_t value[$];
    startup();
    phase("load random entries at phases 0, 128, 254, 255");
    foreach (entries[e])
      for (int b = 0; b < 4; b++)
        for (int k = 0; k < 4; k++) begin
          lane.push_back(k);
          bank.push_back(b);
          entry.push_back(entries[e]);
          value.push_back(random_coef(90));
        end
    load_coefs(lane, bank, entry, value);
    for (int i = 0; i < 6; i++) begin
      int corr[8];
      int j = (i + 3) % 6;
      phase($sformatf("phase A %0d+%0d, phase B %0d+%0d", settings[i][0], settings[i][1],
                      settings[j][0], settings[j][1]));
      set_deskew(settings[i][0], settings[j][0]);
      foreach (corr[s]) corr[s] = settings[i][1];
      set_corr(0, corr);
      foreach (corr[s]) corr[s] = settings[j][1];
      set_corr(1, corr);
      configure(32'h0C, i % 2, (i * 3) % 8, (i + 1) % 3, (i * 5 + 2) % 8, 300, -300);
      for (int r = 0; r < 2; r++) begin
        bit [127:0] w = 0;
        push_words(0, 4);
        w[7:0] = 8'sd100;
        w[64 + 8*7 +: 8] = -8'sd70;
        push_words(w, 1);
        push_words(0, 3);
        w = 0;
        w[8*7 +: 8] = -8'sd90;
        w[64 +: 8] = 8'sd110;
        push_words(w, 1);
        push_words(0, 3);
        w = 0;
        w[7:0] = 8'sd127;
        w[8*7 +: 8] = -8'sd128;
        w[64 +: 8] = -8'sd128;
        w[64 + 8*7 +: 8] = 8'sd127;
        push_words(w, 1);
        push_words(0, 4);
      end
      wait_queue();
      run_traffic(30);
    end
  endtask

  task automatic test_corrections();
    int corr_a[8] = '{10, 50, 90, 130, 170, 210, 250, 30};
    int corr_b[8] = '{5, 45, 85, 125, 165, 205, 245, 25};
    int lane[$];
    int bank[$];
    int entry[$];
    coef_t value[$];
    settings_t s;
    register_file_t r = regs;
    startup();
    phase("load one random entry per bank at its corrected phase");
    r[REG_DELAY_A] = 32'h0000_0302;
    r[REG_DELAY_B] = 32'h0000_0001;
    r[REG_DESKEW] = 32'h0000_3C14;
    r[REG_CORR_A_LO] = {8'(corr_a[3]), 8'(corr_a[2]), 8'(corr_a[1]), 8'(corr_a[0])};
    r[REG_CORR_A_HI] = {8'(corr_a[7]), 8'(corr_a[6]), 8'(corr_a[5]), 8'(corr_a[4])};
    r[REG_CORR_B_LO] = {8'(corr_b[3]), 8'(corr_b[2]), 8'(corr_b[1]), 8'(corr_b[0])};
    r[REG_CORR_B_HI] = {8'(corr_b[7]), 8'(corr_b[6]), 8'(corr_b[5]), 8'(corr_b[4])};
    s = settings_from(r);
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < 2; c++) begin
        int phase_value;
        int carry;
        bank_address(s, c, p, phase_value, carry);
        lane.push_back(p / 2);
        bank.push_back(2 * c + p % 2);
        entry.push_back(phase_value);
        value.push_back(random_coef(90));
      end
    load_coefs(lane, bank, entry, value);
    set_deskew(20, 60);
    set_corr(0, corr_a);
    set_corr(1, corr_b);
    source = SOURCE_RANDOM;
    phase("eight corrections per channel, R_A 3, R_B 0, difference");
    configure(32'h0C, 2, 3, 1, 0, 3000, -3000);
    run_traffic(300);
    phase("the same in product");
    configure(32'h0D, 2, 3, 1, 0, 600, -600);
    run_traffic(300);
  endtask

  task automatic test_apply();
    int corr[8] = '{10, 10, 10, 10, 10, 10, 10, 10};
    bit [31:0] toggles[4] = '{32'h22, 32'h02, 32'h32, 32'h12};
    frame_t seen;
    startup();
    phase("load entries 0, 4 and 10");
    load_entry_everywhere(0, identity_coef());
    load_channel_entry(0, 10, lagrange[10]);
    load_channel_entry(0, 4, lagrange[4]);
    load_channel_entry(1, 10, identity_coef());
    set_corr(0, corr);
    set_corr(1, corr);
    source = SOURCE_SINE;
    sine_amplitude = '{60.0, 20.0};
    sine_period = '{43.0, 97.0};
    configure(32'h0C, 1, 0, 1, 0, 2000, -2000);
    run_traffic(100);

    // a write takes one bank read, so exactly one word leaves invalid
    phase("single coefficient writes in traffic");
    for (int k = 0; k < 4; k++) begin
      frame_t seen;
      ring_do(CMD_WRITE, k + 1, 'h400 | (k << 8) | (200 + k), random_coef(), seen);
      ring_cycles(12);
    end

    // each apply goes in during traffic and is checked word by word
    phase("new thresholds in traffic");
    set_thresholds(500, -500);
    apply_settings();
    run_traffic(60);
    phase("deskew across a sample boundary");
    set_deskew(250, 0);
    apply_settings();
    run_traffic(60);
    phase("new R and D");
    set_delay(0, 6, 5);
    set_delay(1, 2, 2);
    apply_settings();
    run_traffic(60);
    phase("deskew back and new R at once, applied without waiting");
    set_deskew(0, 0);
    set_delay(0, 1, 7);
    ring_do(CMD_WRITE, 0, REG_APPLY, 0, seen);
    run_traffic(20);
    wait_settled();
    run_traffic(60);

    phase("equal thresholds");
    set_thresholds(0, 0);
    apply_settings();
    run_traffic(120);
    phase("crossed thresholds");
    set_thresholds(-1000, 1000);
    apply_settings();
    run_traffic(120);

    // a pulse that opens while the outputs are blanked
    phase("pulse opening in the blanking");
    source = SOURCE_LEVEL;
    level = '{-50, 0};
    write_register(REG_WIDTH, 32'hFFFF_0001);
    write_register(REG_MODE, 32'h0E);
    set_thresholds(256, -256);
    set_delay(0, 40, 0);
    set_delay(1, 40, 0);
    apply_settings();
    run_traffic(120);
    set_thresholds(300, -300);
    level = '{50, 0};
    ring_do(CMD_WRITE, 0, REG_APPLY, 0, seen);
    run_traffic(90);
    level = '{-50, 0};
    run_traffic(150);
    level = '{50, 0};
    run_traffic(30);
    level = '{-50, 0};
    run_traffic(100);

    // the first valid word after each blanking must use the new MODE[5]
    phase("MODE[5] toggled by APPLY in pulse traffic");
    pulse_train(mixed_runs);
    write_register(REG_WIDTH, {16'd6, 16'd3});
    configure(32'h02, 1, 0, 1, 0, 256, -256);
    run_traffic(60);
    foreach (toggles[i]) begin
      write_register(REG_MODE, toggles[i]);
      ring_do(CMD_WRITE, 0, REG_APPLY, 0, seen);
      run_traffic(40);
      wait_settled();
      run_traffic(60);
    end

    for (int i = 0; i < 2; i++) begin
      bit [31:0] kept = i ? 32'h02 : 32'h22;
      int ids[$];
      phase($sformatf("MODE %h kept through a write refused during an apply", kept));
      write_register(REG_MODE, kept);
      apply_settings();
      run_traffic(40);
      ids.push_back(ring_post(CMD_WRITE, 0, REG_APPLY, 0));
      ids.push_back(ring_post(CMD_WRITE, 0, REG_MODE, kept ^ 32'h20));
      foreach (ids[k]) ring_wait(ids[k], seen);
      checks++;
      if (seen.status != STATUS_BUSY)
        mismatch("MODE", $sformatf("write in the cycle after APPLY: status %0d, expected BUSY",
                                   seen.status));
      expect_mode(kept, "after the refused write");
      wait_settled();
      run_traffic(40);
      apply_settings();
      run_traffic(80);
    end

    if (DEPTH > 256) test_deep_apply();
    test_apply_in_blanking();
  endtask

  // Applies to and from D 510 in traffic, each word checked through the blanking
  task automatic test_deep_apply();
    source = SOURCE_SINE;
    write_register(REG_MODE, 32'h0C);
    set_thresholds(2000, -2000);
    set_delay(1, 1, 0);

    phase("D_A to 510, blanking of 526 clocks");
    set_delay(0, 510, 3);
    apply_settings();
    run_traffic(60);
    phase("D_A back to 2");
    set_delay(0, 2, 6);
    apply_settings();
    run_traffic(60);
  endtask

  // Write both delays and apply in consecutive ring cycles
  // The first frame waits for the first ring edge at which the last apply
  // has surely ended. A write that may still meet BUSY reaches the bench's
  // registers only with its answer, after the APPLY behind it has copied them.
  task automatic apply_delays(int d_a, int r_a, int d_b, int r_b);
    int ids[$];
    frame_t seen;
    while (apply_busy.possible($realtime + ring_period_ns) != 2'b01) ring_cycles(1);
    ids.push_back(ring_post(CMD_WRITE, 0, REG_DELAY_A, delay_word(d_a, r_a)));
    ids.push_back(ring_post(CMD_WRITE, 0, REG_DELAY_B, delay_word(d_b, r_b)));
    ids.push_back(ring_post(CMD_WRITE, 0, REG_APPLY, 0));
    foreach (ids[k]) begin
      ring_wait(ids[k], seen);
      checks++;
      if (seen.status != STATUS_OK)
        mismatch("apply in blanking", $sformatf("D_A %0d D_B %0d: frame %0d answered %0d",
                                               d_a, d_b, k, seen.status));
    end
    checks++;
    if (epochs[$].s.delay[0] != d_a || epochs[$].s.delay[1] != d_b)
      mismatch("apply in blanking", $sformatf("D_A %0d D_B %0d: the last load holds D_A %0d D_B %0d",
                                             d_a, d_b, epochs[$].s.delay[0], epochs[$].s.delay[1]));
  endtask

  // Check that the last load lands inside the blanking before it, and that
  // the restart alone decides some words
  function automatic void expect_load_in_blanking(string what);
    epoch_t earlier = epochs[epochs.size() - 2];
    epoch_t later = epochs[$];
    bit shorter = blank_over(later) <= blank_end(earlier);
    bit longer = blank_end(later) >= blank_over(earlier);
    string change = shorter ? "cut" : "extended";
    checks++;
    if (later.hi + 2 > blank_end(earlier) || !(shorter || longer))
      mismatch("apply in blanking", $sformatf(
               "%s: loads in cycles %0d to %0d and %0d to %0d do not test the restart",
               what, earlier.lo, earlier.hi, later.lo, later.hi));
    phase($sformatf("%s: loads in cycles %0d to %0d and %0d to %0d, blanking %s to cycle %0d",
                    what, earlier.lo, earlier.hi, later.lo, later.hi,
                    change, blank_end(later)));
  endfunction

  // Loads inside the blanking of the load before. Every load restarts the
  // blanking with 16 + max(D_A, D_B) of its own delays, so a later load
  // ends a longer blanking early and stretches a shorter one. The words
  // after the last blanking must be valid and use its settings alone.
  task automatic test_apply_in_blanking();
    epoch_t first;
    source = SOURCE_SINE;
    write_register(REG_MODE, 32'h0C);
    set_thresholds(2000, -2000);

    phase($sformatf("D_B to %0d, then D_B to 1 within that blanking", DELAY_MAX));
    apply_delays(1, 0, DELAY_MAX, 5);
    first = epochs[$];
    apply_delays(1, 0, 1, 0);
    expect_load_in_blanking($sformatf("D_B 1 after D_B %0d", DELAY_MAX));
    wait_settled();
    run_traffic(60);

    // Wait out the first load's own blanking too, so that a count that was
    // not restarted cannot reach into the loads below.
    while (cycle < blank_over(first)) smp_cycles(1);

    // each load lands in the one before, the second stretching the blanking
    phase("D_A to 150, D_B to 200 and both to 1, each within the blanking before");
    apply_delays(150, 2, 1, 0);
    apply_delays(1, 0, 200, 4);
    expect_load_in_blanking("D_B 200 after D_A 150");
    apply_delays(1, 7, 1, 0);
    expect_load_in_blanking("both 1 after D_B 200");
    wait_settled();
    run_traffic(60);
  endtask

  task automatic test_coef_reset();
    int lane[$];
    int bank[$];
    int entry[$];
    coef_t value[$];
    int ids[$];
    frame_t seen;
    startup();
    source = SOURCE_RANDOM;
    phase("load entries 0 and 77 in every bank");
    for (int e = 0; e < 2; e++)
      for (int b = 0; b < 4; b++)
        for (int k = 0; k < 4; k++) begin
          lane.push_back(k);
          bank.push_back(b);
          entry.push_back(e == 0 ? 0 : 77);
          value.push_back(random_coef(90));
        end
    load_coefs(lane, bank, entry, value);
    set_deskew(77, 77);
    configure(32'h0C, 0, 2, 1, 5, 3000, -3000);
    run_traffic(60);

    for (int offset = 0; offset < 2; offset++) begin
      phase($sformatf("rst_ring_n during coefficient writes, offset %0d", offset));
      ids.delete();
      for (int k = 0; k < 4; k++)
        ids.push_back(ring_post(CMD_WRITE, k + 1, 'h400 | (k << 8) | 77, random_coef(90)));
      while (send_queue.size() > 0) ring_cycles(1);
      ring_cycles(1 + 2 * offset);
      ring_reset_request = 1;
      ring_cycles(3);
      ring_reset_request = 0;
      ring_cycles(2);
      wait_settled();
      run_traffic(30);
      phase("read entries 77 back through the output");
      set_deskew(77, 77);
      configure(32'h0C, 0, 2, 1, 5, 3000, -3000);
      run_traffic(60);
    end

    for (int offset = 0; offset < 3; offset++) begin
      phase($sformatf("rst_smp_n during coefficient writes, offset %0d", offset));
      for (int k = 0; k < 4; k++)
        ids.push_back(ring_post(CMD_WRITE, k + 1, 'h400 | (((k + 1) % 4) << 8) | 77,
                                random_coef(90)));
      ring_cycles(3 + offset);
      smp_reset_request = 1;
      ring_cycles(3);
      smp_reset_request = 0;
      wait_settled();
      run_traffic(60);
    end

    phase("entries 0 unchanged");
    set_deskew(0, 0);
    apply_settings();
    run_traffic(60);
    phase("entries 77 again");
    set_deskew(77, 77);
    apply_settings();
    run_traffic(60);
  endtask

  task automatic test_resets();
    frame_t seen;
    int gap;
    int ids[$];
    startup();
    phase("load entries 0 and 30");
    load_entry_everywhere(0, identity_coef());
    load_channel_entry(0, 30, lagrange[30]);
    set_deskew(30, 0);
    source = SOURCE_SINE;
    sine_amplitude = '{60.0, 20.0};
    sine_period = '{43.0, 97.0};
    configure(32'h0C, 4, 5, 2, 1, 1000, -1000);
    run_traffic(100);

    phase("rst_smp_n alone in traffic");
    smp_reset_request = 1;
    ring_cycles(2);
    ring_do(CMD_READ, 0, REG_STATUS, 0, seen);
    ring_do(CMD_READ, 2, 0, 0, seen);
    ring_do(CMD_WRITE, 0, REG_APPLY, 0, seen);
    ring_do(CMD_WRITE, 3, 'h400 | 30, random_coef(), seen);
    phase("a configuration write in reset, loaded by the implied apply");
    set_thresholds(1500, -1200);
    smp_reset_request = 0;
    wait_settled();
    run_traffic(100);
    ring_do(CMD_READ, 0, REG_STATUS, 0, seen);

    phase("rst_smp_n again with gaps in smp_valid");
    valid_gap_every = 13;
    valid_gap_length = 1;
    smp_reset_request = 1;
    smp_cycles(7);
    smp_reset_request = 0;
    wait_settled();
    run_traffic(100);
    valid_gap_every = 0;

    phase("rst_ring_n alone in traffic, outputs keep running");
    ring_reset_request = 1;
    ring_cycles(6);
    ring_reset_request = 0;
    // a frame in the first cycle after the reset ends
    @(posedge clk_ring);
    if ($value$plusargs("release_gap=%d", gap)) ring_cycles(gap);
    ring_do(CMD_READ, 0, REG_MODE, 0, seen);
    ring_do(CMD_READ, 0, REG_THRESHOLD, 0, seen);
    wait_settled();
    run_traffic(60);
    phase("defaults read back through the output");
    ring_do(CMD_READ, 0, REG_APPLY, 0, seen);
    configure(32'h0C, 4, 5, 2, 1, 1000, -1000);
    run_traffic(60);

    phase("pulse traffic with MODE[5] set");
    pulse_train(mixed_runs);
    write_register(REG_WIDTH, {16'd6, 16'd3});
    configure(32'h22, 4, 5, 2, 1, 1000, -1000);
    run_traffic(80);

    // reads in the four ring cycles after the pin rises, across the flag's release
    phase("rst_smp_n alone in pulse traffic, MODE[5] set");
    smp_reset_request = 1;
    smp_cycles(10);
    smp_reset_request = 0;
    wait (!smp_in_reset);
    ids.delete();
    for (int i = 0; i < 4; i++)
      ids.push_back(ring_post(CMD_READ, 0, (i % 2) ? REG_STATUS : REG_MODE, 0));
    foreach (ids[i]) begin
      ring_wait(ids[i], seen);
      if (i % 2 == 0) begin
        checks++;
        if (seen.status != STATUS_OK || seen.data != ring_data_t'(32'h22))
          mismatch("MODE", $sformatf(
                   "frame %0d after rst_smp_n rose: read %h with status %0d, expected 22",
                   i + 1, seen.data, seen.status));
      end
    end
    wait_settled();
    run_traffic(80);

    phase("rst_ring_n alone in pulse traffic, MODE[5] set");
    ring_reset_request = 1;
    ring_cycles(6);
    ring_reset_request = 0;
    @(posedge clk_ring);
    expect_mode(32'h004, "in the first cycle after rst_ring_n");
    wait_settled();
    run_traffic(60);
    phase("MODE[5] set again after the ring reset");
    write_register(REG_WIDTH, {16'd6, 16'd3});
    configure(32'h22, 4, 5, 2, 1, 1000, -1000);
    run_traffic(80);
  endtask

  task automatic test_coef_busy();
    int ids[$];
    frame_t seen;
    startup();
    phase("load entries 0 and 50");
    load_entry_everywhere(0, identity_coef());
    load_entry_everywhere(50, random_coef(90));
    source = SOURCE_RANDOM;
    configure(32'h0C, 0, 0, 0, 0, 3000, -3000);
    run_traffic(30);

    for (int offset = 0; offset < 4; offset++) begin
      phase($sformatf("coefficient writes around rst_smp_n, offset %0d", offset));
      ids.delete();
      // writes reach their nodes before, during and after the assertion
      for (int k = 0; k < 4; k++)
        ids.push_back(ring_post(CMD_WRITE, k + 1, 'h400 | (k << 8) | 50, random_coef(90)));
      ring_cycles(2 + offset % 2);
      smp_reset_request = 1;
      ring_cycles(2);
      for (int k = 0; k < 4; k++)
        ids.push_back(ring_post(CMD_WRITE, k + 1, 'h400 | (((k + 2) % 4) << 8) | 50,
                                random_coef(90)));
      ring_cycles(5);
      smp_reset_request = 0;
      ring_cycles(offset);
      // writes just after the reset ends, refused or applied
      for (int k = 0; k < 4; k++)
        ids.push_back(ring_post(CMD_WRITE, k + 1, 'h400 | (((k + 1) % 4) << 8) | 50,
                                random_coef(90)));
      ring_cycles(2);
      for (int k = 0; k < 4; k++)
        ids.push_back(ring_post(CMD_WRITE, k + 1, 'h400 | (((k + 3) % 4) << 8) | 50,
                                random_coef(90)));
      foreach (ids[i]) ring_wait(ids[i], seen);
      wait_settled();
      run_traffic(20);
    end
    phase("writes pending through rst_smp_n");
    ids.delete();
    // post node 4 first, so that every node takes its write at one edge
    for (int k = 4; k >= 1; k--)
      ids.push_back(ring_post(CMD_WRITE, k, 'h400 | ((k % 4) << 8) | 50, random_coef(90)));
    wait_node_edge(ids[0]);
    smp_reset_request = 1;
    foreach (ids[i]) ring_wait(ids[i], seen);
    ring_cycles(14);
    for (int k = 1; k <= 4; k++) begin
      ring_do(CMD_READ, k, 0, 0, seen);
      checks++;
      if (seen.status != STATUS_OK || seen.data[1:0] != 2'b11)
        mismatch($sformatf("node %0d", k), $sformatf(
                 "STATUS %b, status %0d, in rst_smp_n with a write pending (expected 11)",
                 seen.data[1:0], seen.status));
    end
    smp_reset_request = 0;
    wait_settled();
    run_traffic(20);

    phase("coefficient writes at the in-reset flag's release");
    smp_reset_request = 1;
    ring_cycles(4);
    ids.delete();
    for (int k = 4; k >= 1; k--)
      ids.push_back(ring_post(CMD_WRITE, k, 'h400 | (((k + 1) % 4) << 8) | 50, random_coef(90)));
    ids.push_back(ring_post(CMD_READ, 1, 0, 0));
    // Release the pin just after the edge two before the writes reach their
    // nodes. The clk_smp synchronizer is through before the next ring edge,
    // so the flag falls at the second ring edge, the writes' own edge.
    wait_node_edge(ids[0], 2);
    smp_reset_request = 0;
    for (int i = 0; i < 4; i++) begin
      ring_wait(ids[i], seen);
      checks++;
      if (seen.status != STATUS_BUSY)
        mismatch($sformatf("node %0d", 4 - i), $sformatf(
                 "coefficient write on the flag's last edge: status %0d, expected BUSY",
                 seen.status));
    end
    ring_wait(ids[4], seen);
    checks++;
    if (seen.status != STATUS_OK || seen.data[1:0] != 2'b00)
      mismatch("node 1", $sformatf("STATUS %b, status %0d, one edge after the flag fell",
                                   seen.data[1:0], seen.status));
    wait_settled();
    run_traffic(20);

    phase("entries 50 read back through the output");
    set_deskew(50, 50);
    apply_settings();
    run_traffic(80);
  endtask

  task automatic test_delays();
    int plan[10][4] = '{'{0, 0, 0, 0}, '{254, 7, 0, 3}, '{0, 1, 254, 0}, '{1, 2, 3, 4},
                        '{5, 6, 7, 5}, '{2, 3, 0, 6}, '{0, 4, 1, 7}, '{3, 5, 3, 2},
                        '{0, 7, 0, 7}, '{2, 0, 2, 1}};
    startup();
    phase("load identity at 0 and gain at 9");
    load_entry_everywhere(0, identity_coef());
    load_entry_everywhere(9, {TAPS{8'sd127}});
    source = SOURCE_RANDOM;
    for (int i = 0; i < 10; i++) begin
      phase($sformatf("D_A %0d R_A %0d, D_B %0d R_B %0d, %s", plan[i][0], plan[i][1],
                      plan[i][2], plan[i][3], (i % 2) ? "product" : "difference"));
      configure((i % 2) ? 32'h1D : 32'h1C, plan[i][0], plan[i][1], plan[i][2], plan[i][3],
                (i % 2) ? 2000 : 8000, (i % 2) ? -2000 : -8000);
      run_traffic(50);
    end

    phase("gaps in smp_valid with R 7");
    valid_gap_every = 9;
    valid_gap_length = 2;
    configure(32'h0C, 3, 7, 1, 7, 8000, -8000);
    run_traffic(120);
    phase("gaps in smp_valid with R 0");
    configure(32'h0C, 2, 0, 0, 0, 8000, -8000);
    run_traffic(120);
    valid_gap_every = 0;

    phase("saturation in both modes");
    set_deskew(9, 9);
    configure(32'h0C, 0, 0, 0, 0, 30000, -30000);
    run_traffic(80);
    configure(32'h0D, 1, 3, 0, 6, 30000, -30000);
    run_traffic(80);

    if (DEPTH > 256) test_deep_delays();
  endtask

  // D from 255 to 510, D[8] reaching the datapath through bit 11
  task automatic test_deep_delays();
    int plan[6][4] = '{'{255, 0, 256, 7}, '{256, 5, 255, 1}, '{510, 7, 383, 0},
                       '{300, 2, 510, 6}, '{509, 4, 447, 3}, '{510, 0, 510, 0}};
    set_deskew(0, 0);
    for (int i = 0; i < 6; i++) begin
      phase($sformatf("D_A %0d R_A %0d, D_B %0d R_B %0d, %s", plan[i][0], plan[i][1],
                      plan[i][2], plan[i][3], (i % 2) ? "product" : "difference"));
      configure((i % 2) ? 32'h1D : 32'h1C, plan[i][0], plan[i][1], plan[i][2], plan[i][3],
                (i % 2) ? 2000 : 8000, (i % 2) ? -2000 : -8000);
      run_traffic(50);
    end

    // an address wider or narrower than nine bits shows within one turn
    phase("D 510 while the write pointer wraps three times");
    run_traffic(3 * DEPTH);

    phase("D 511 refused, D_A 510 kept through the next apply");
    expect_write(REG_DELAY_A, delay_word(DELAY_REFUSED, 2), STATUS_ERROR, "D 511");
    expect_register(REG_DELAY_A, delay_word(DELAY_MAX, 0), "after D 511 was refused");
    set_delay(1, 3, 1);
    apply_settings();
    run_traffic(60);

    phase("gaps in smp_valid with D_A 510 R 3 and D_B 257 R 0");
    valid_gap_every = 9;
    valid_gap_length = 2;
    configure(32'h0C, 510, 3, 257, 0, 8000, -8000);
    run_traffic(150);
    valid_gap_every = 0;
  endtask

  task automatic test_pulse();
    startup();
    phase("load identity at 0");
    load_entry_everywhere(0, identity_coef());
    source = SOURCE_LEVEL;
    level = '{-50, 0};

    phase("edges: rising, falling, both and none");
    for (int slope = 0; slope < 4; slope++) begin
      configure(32'(slope << 2), 0, 0, 0, 0);
      segment(-50, 20);
      for (int w = 1; w < 12; w++) begin
        segment(50, w);
        segment(-50, 13 - w);
      end
      segment(0, 5);
      segment(-50, 20);
      push_segments();
      wait_queue();
      run_traffic(30);
    end

    phase("a rising edge at output position 0");
    configure(32'h04, 0, 0, 0, 0);
    segment(-50, 70);
    segment(50, 40);
    segment(-50, 30);
    push_segments();
    wait_queue();
    run_traffic(30);

    phase("pulse widths 7, 8, 20, 21 against 8 to 20");
    write_register(REG_WIDTH, {16'd20, 16'd8});
    configure(32'h02, 0, 0, 0, 0);
    segment(-50, 30);
    foreach (plan_widths[i]) begin
      segment(50, plan_widths[i]);
      segment(-50, 17 + i);
    end
    push_segments();
    wait_queue();
    run_traffic(30);

    phase("several pulses in one word, negative polarity");
    write_register(REG_WIDTH, {16'd3, 16'd1});
    configure(32'h12, 1, 3, 1, 3);
    segment(50, 30);
    for (int i = 0; i < 12; i++) begin
      segment(-50, 1 + i % 3);
      segment(50, 1 + (i * 7) % 4);
    end
    segment(50, 20);
    push_segments();
    wait_queue();
    run_traffic(40);

    phase("equal and crossed thresholds with pulses");
    write_register(REG_WIDTH, 32'hFFFF_0000);
    configure(32'h02, 0, 0, 0, 0, 0, 0);
    for (int i = 0; i < 8; i++) begin
      segment(-3, 5 + i);
      segment(0, 3);
      segment(4, 9 - i);
    end
    push_segments();
    wait_queue();
    configure(32'h0C, 0, 0, 0, 0, -1000, 1000);
    for (int i = 0; i < 8; i++) begin
      segment(-40, 5 + i);
      segment(3, 4);
      segment(40, 9 - i);
      segment(-3, 2);
    end
    push_segments();
    wait_queue();
    run_traffic(30);

    // odd math values in product mode meet each threshold exactly
    phase("product ramps through thresholds met exactly");
    segment_b = 1;
    foreach (ramp_thresholds[i]) begin
      configure(32'h0D, 0, 0, 0, 0, ramp_thresholds[i][0], ramp_thresholds[i][1]);
      for (int r = 0; r < 2; r++) begin
        for (int v = -41; v <= 41; v++) segment(v, 1 + ((r + v) & 1));
        for (int v = 41; v >= -41; v--) segment(v, 1 + ((r + v + 1) & 1));
      end
      push_segments();
      wait_queue();
      run_traffic(30);
    end
    segment_b = 0;

    phase("widths at the end of the 16-bit counter");
    write_register(REG_WIDTH, 32'hFFFF_FFFF);
    configure(32'h02, 0, 0, 0, 0);
    segment(-50, 40);
    segment(50, 65534);
    segment(-50, 40);
    segment(50, 65535);
    segment(-50, 40);
    segment(50, 65600);
    segment(-50, 40);
    push_segments();
    wait_queue();
    run_traffic(30);
    phase("a saturated width above the maximum");
    write_register(REG_WIDTH, 32'hFFFE_0000);
    configure(32'h02, 0, 0, 0, 0);
    segment(-50, 40);
    segment(50, 65600);
    segment(-50, 40);
    push_segments();
    wait_queue();
    run_traffic(30);

    test_width_outside();
  endtask

  task automatic test_width_outside();
    int short_widths[$] = '{1, 2, 3, 4, 5, 6, 7};
    int edge_widths[$] = '{11, 12, 20, 21};
    int all_widths[$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};

    // widths 1 to 7 in and across words, and the limits of 12 to 20 carried
    for (int negative = 0; negative < 2; negative++)
      for (int outside = 0; outside < 2; outside++) begin
        phase($sformatf("widths 1 to 7 against 3 to 5, polarity %0d, MODE[5] %0d", negative,
                        outside));
        write_register(REG_WIDTH, {16'd5, 16'd3});
        configure(32'(2 | negative << 4 | outside << 5), 0, 0, 0, 0);
        width_train(short_widths, negative);
        expect_hits(outside ? 32 : 24, "widths 1 to 7");
        phase($sformatf("widths 11, 12, 20, 21 against 12 to 20, polarity %0d, MODE[5] %0d",
                        negative, outside));
        write_register(REG_WIDTH, {16'd20, 16'd12});
        configure(32'(2 | negative << 4 | outside << 5), 1, 3, 1, 3);
        width_train(edge_widths, negative);
        expect_hits(16, "widths 11, 12, 20, 21");
      end

    for (int outside = 0; outside < 2; outside++) begin
      phase($sformatf("minimum 10 above maximum 4, MODE[5] %0d", outside));
      write_register(REG_WIDTH, {16'd4, 16'd10});
      configure(32'(2 | outside << 5), 0, 0, 0, 0);
      width_train(all_widths, 0);
      expect_hits(outside ? 96 : 0, "widths 1 to 12 against 10 to 4");
      phase($sformatf("minimum equal to maximum, 6, negative polarity, MODE[5] %0d", outside));
      write_register(REG_WIDTH, {16'd6, 16'd6});
      configure(32'(32'h12 | outside << 5), 0, 0, 0, 0);
      width_train(all_widths, 1);
      expect_hits(outside ? 88 : 8, "widths 1 to 12 against 6 to 6");
    end

    phase("edge qualifier with MODE[5] set: both slopes, then rising alone");
    configure(32'h2C, 0, 0, 0, 0);
    width_train(short_widths, 0);
    expect_hits(112, "edges of widths 1 to 7");
    configure(32'h34, 0, 0, 0, 0);
    width_train(short_widths, 0);
    expect_hits(56, "rising edges of widths 1 to 7");

    for (int top = 0; top < 2; top++)
      for (int outside = 0; outside < 2; outside++) begin
        phase($sformatf("pulses over 65,535 samples, maximum %0d, MODE[5] %0d", 65535 - top,
                        outside));
        write_register(REG_WIDTH, {16'(65535 - top), 16'd1});
        configure(32'(2 | outside << 5), 0, 0, 0, 0);
        long_train();
        expect_hits((top == outside) ? 8 : 0, "eight saturated widths");
        checks++;
        if (top == outside && hit_positions != 8'hFF)
          mismatch("hit count", $sformatf("saturated widths hit positions %b, expected all eight",
                                          hit_positions));
      end
  endtask

  task automatic test_ring();
    bit [31:0] mode_writes[5] = '{32'h20, 32'h1F, 32'h3F, 32'h00, 32'hFFFF_FFDF};
    frame_t seen;
    int ids[$];
    startup();
    phase("read every register at its reset value");
    for (int a = 0; a < 16; a++) ring_do(CMD_READ, 0, a, 32'h1234_5678, seen);
    for (int k = 1; k < 5; k++) ring_do(CMD_READ, k, 0, 0, seen);

    phase("MODE[5] written both ways, then all ones");
    expect_mode(32'h004, "at reset");
    foreach (mode_writes[i]) begin
      write_register(REG_MODE, mode_writes[i]);
      expect_mode(mode_writes[i] & 32'h3F, $sformatf("after writing %h", mode_writes[i]));
    end
    write_register(REG_MODE, {DATA_WIDTH{1'b1}});
    expect_mode(32'h03F, "after writing all ones");

    phase("writes with unused bits, read back in the next cycle");
    for (int a = 0; a < CONFIG_REGS; a++) begin
      ids.delete();
      ids.push_back(ring_post(CMD_WRITE, 0, a, (a == REG_DELAY_A || a == REG_DELAY_B) ?
                              ring_data_t'(48'hA5A5_FFFF_FEFE) :
                              ring_data_t'({rand32(), rand32()})));
      ids.push_back(ring_post(CMD_READ, 0, a, 0));
      foreach (ids[i]) ring_wait(ids[i], seen);
    end
    if (DEPTH > 256) begin
      phase("D[8] in bit 11 of DELAY_A and DELAY_B, D 511 refused");
      expect_write(REG_DELAY_A, 32'h0000_0800, STATUS_OK, "D 256");
      expect_register(REG_DELAY_A, 32'h0000_0800, "after D 256");
      expect_write(REG_DELAY_B, 32'h0000_0DFE, STATUS_OK, "D 510 R 5");
      expect_register(REG_DELAY_B, 32'h0000_0DFE, "after D 510 R 5");
      expect_write(REG_DELAY_A, 32'h0000_08FF, STATUS_ERROR, "D 511");
      expect_register(REG_DELAY_A, 32'h0000_0800, "after D 511 was refused");
      expect_write(REG_DELAY_B, 32'hFFFF_FFFF, STATUS_ERROR, "D 511 R 7 with every bit set");
      expect_register(REG_DELAY_B, 32'h0000_0DFE, "after D 511 R 7 was refused");
      expect_write(REG_DELAY_A, 32'h0000_00FF, STATUS_OK, "D 255");
      expect_register(REG_DELAY_A, 32'h0000_00FF, "after D 255");
      expect_write(REG_DELAY_B, 32'hA5A5_F7FE, STATUS_OK, "D 254 R 7 with bits above 11");
      expect_register(REG_DELAY_B, 32'h0000_07FE, "after D 254 R 7");
      expect_write(REG_DELAY_B, 32'h0000_F9FE, STATUS_OK, "D 510 R 1 with bits above 11");
      expect_register(REG_DELAY_B, 32'h0000_09FE, "after D 510 R 1");
    end
    if (DEPTH > 256) phase("D 255 taken, refusals: read-only, unknown, reserved, no node");
    else phase("refusals: D above 254, read-only, unknown, reserved, no node");
    ring_do(CMD_WRITE, 0, REG_DELAY_A, 32'h0000_00FF, seen);
    ring_do(CMD_WRITE, 0, REG_DELAY_B, 32'h0000_07FF, seen);
    ring_do(CMD_WRITE, 0, REG_STATUS, 32'h0000_0007, seen);
    ring_do(CMD_WRITE, 0, 'h00A, 1, seen);
    ring_do(CMD_READ, 0, 'h00D, 1, seen);
    ring_do(CMD_READ, 0, 'h010, 1, seen);
    ring_do(CMD_WRITE, 0, 'h7FF, 1, seen);
    ring_do(2'd2, 0, REG_MODE, 1, seen);
    ring_do(2'd3, 0, REG_MODE, 1, seen);
    ring_do(2'd2, 2, 'h400, 1, seen);
    ring_do(CMD_WRITE, 1, 0, 1, seen);
    ring_do(CMD_READ, 3, 'h400, 1, seen);
    ring_do(CMD_READ, 4, 'h001, 1, seen);
    ring_do(CMD_WRITE, 2, 'h3FF, 1, seen);
    for (int node = 5; node < 8; node++) ring_do(CMD_WRITE, node, 'h400, 32'hCAFE_0000 + node, seen);
    ids.delete();
    ids.push_back(ring_post(CMD_WRITE, 0, REG_MODE, 32'h3, STATUS_BUSY));
    ids.push_back(ring_post(CMD_READ, 1, 0, 32'h55, STATUS_OK));
    ids.push_back(ring_post(CMD_WRITE, 2, 'h400, 32'h66, STATUS_ERROR));
    foreach (ids[i]) ring_wait(ids[i], seen);
    ring_do(CMD_READ, 0, REG_MODE, 0, seen);

    phase("every single-bit address below the banks");
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      ids.delete();
      for (int node = 0; node < 5; node++) ids.push_back(ring_post(CMD_READ, node, 1 << bit_index, 0));
      ids.push_back(ring_post(CMD_WRITE, 1 + (bit_index + 1) % 4, (1 << bit_index) & 'h3FF, 1));
      ids.push_back(ring_post(CMD_READ, 0, ('h00F | (1 << bit_index)) & 'h7FF, 0));
      foreach (ids[i]) ring_wait(ids[i], seen);
    end

    phase("two coefficient writes to one node in successive cycles");
    for (int k = 1; k < 5; k++) begin
      ids.delete();
      ids.push_back(ring_post(CMD_WRITE, k, 'h400 | 5, random_coef()));
      ids.push_back(ring_post(CMD_WRITE, k, 'h500 | 6, random_coef()));
      ids.push_back(ring_post(CMD_READ, k, 0, 0));
      foreach (ids[i]) ring_wait(ids[i], seen);
      ring_cycles(14);
      ring_do(CMD_READ, k, 0, 0, seen);
    end

    phase("apply refusals and reads during an apply");
    ids.delete();
    ids.push_back(ring_post(CMD_WRITE, 0, REG_APPLY, 0));
    ids.push_back(ring_post(CMD_WRITE, 0, REG_APPLY, 0));
    ids.push_back(ring_post(CMD_WRITE, 0, REG_MODE, 32'h5));
    ids.push_back(ring_post(CMD_READ, 0, REG_STATUS, 0));
    ids.push_back(ring_post(CMD_READ, 0, REG_MODE, 0));
    ids.push_back(ring_post(CMD_READ, 0, REG_APPLY, 0));
    foreach (ids[i]) ring_wait(ids[i], seen);
    for (int i = 0; i < 14; i++) ring_do(CMD_READ, 0, REG_STATUS, 0, seen);
    wait_settled();
    ring_do(CMD_WRITE, 0, REG_MODE, 32'h4, seen);
    ring_do(CMD_READ, 0, REG_MODE, 0, seen);

    phase("idle cycles with stray fields");
    ring_garbage = 1;
    ring_cycles(12);
    ring_garbage = 0;
    ring_cycles(6);
    for (int a = 0; a < CONFIG_REGS; a++) ring_do(CMD_READ, 0, a, 0, seen);

    phase("back-to-back frames to every node");
    ids.delete();
    for (int i = 0; i < 24; i++) ids.push_back(ring_post(CMD_READ, i % 8, (i % 3 == 0) ? 0 : REG_MODE, i));
    foreach (ids[i]) ring_wait(ids[i], seen);
    run_traffic(50);

    // frames inside the ring when it stops never leave it
    phase("rst_ring_n with frames in flight");
    write_register(REG_DESKEW, 32'h1234);
    write_register(REG_MODE, 32'h3F);
    for (int i = 0; i < 10; i++) void'(ring_post(CMD_READ, i % 6, (i % 2) ? 0 : REG_DESKEW, i));
    while (send_queue.size() > 0) ring_cycles(1);
    ring_reset_request = 1;
    ring_cycles(8);
    ring_reset_request = 0;
    ring_cycles(2);
    for (int a = 0; a < CONFIG_REGS; a++) ring_do(CMD_READ, 0, a, 0, seen);
    for (int k = 1; k < 5; k++) ring_do(CMD_READ, k, 0, 0, seen);
    expect_mode(32'h004, "after rst_ring_n");
    wait_settled();
    run_traffic(50);
  endtask

  // Outputs that rst_smp_n clears without a clk_smp edge
  task automatic check_reset_outputs(string when);
    checks++;
    if (math_valid !== 1'b0 || trig_valid !== 1'b0 || trig_hit !== '0 || trig_position !== '0)
      mismatch("rst_smp_n", $sformatf(
               "%s: math_valid %b trig_valid %b trig_hit %b trig_position %b, all must be 0",
               when, math_valid, trig_valid, trig_hit, trig_position));
  endtask

  // Valid words in flight, so that the reset has something to clear
  task automatic check_valid_before();
    checks++;
    if (math_valid !== 1'b1)
      mismatch("rst_smp_n", $sformatf("math_valid %b before the reset, expected 1", math_valid));
  endtask

  // Every node's in-reset flag through the ring
  task automatic check_in_reset_flags(string when);
    int ids[$];
    frame_t seen;
    for (int node = 0; node < 5; node++)
      ids.push_back(ring_post(CMD_READ, node, (node == 0) ? REG_STATUS : 0, 0));
    foreach (ids[node]) begin
      ring_wait(ids[node], seen);
      checks++;
      if (seen.status != STATUS_OK || seen.data[1] !== 1'b1)
        mismatch($sformatf("node %0d", node), $sformatf(
                 "%s: STATUS %b, status %0d, the in-reset bit must read 1", when, seen.data[2:0],
                 seen.status));
    end
  endtask

  // Assert rst_smp_n now, between edges. The output seen after last_edge is
  // the last one that the reset cannot reach.
  task automatic assert_smp_reset(longint last_edge);
    smp_reset_request = 1;
    rst_smp_n = 0;
    note_smp_reset(last_edge);
  endtask

  task automatic test_reset_assert();
    real offsets[2];
    longint edge_at;
    string when;
    startup();
    phase("load identity at 0");
    load_entry_everywhere(0, identity_coef());
    source = SOURCE_RANDOM;
    configure(32'h0C, 0, 0, 0, 0, 3000, -3000);
    run_traffic(40);

    // early and late in the cycle by hand, then at the falling edge as in the other runs
    offsets = '{0.5, period_ns - 1.0};
    for (int i = 0; i < 3; i++) begin
      if (i < 2) when = $sformatf("%0.2f ns after a rising edge", offsets[i]);
      else when = "at a falling edge";
      phase($sformatf("rst_smp_n falls %s in traffic", when));
      @(posedge clk_smp);
      #((i < 2) ? offsets[i] : 0.5);
      check_valid_before();
      edge_at = cycle;
      if (i == 0) assert_smp_reset(cycle - 1);
      else if (i == 1) assert_smp_reset(cycle);
      else begin
        smp_reset_request = 1;
        @(negedge rst_smp_n);
      end
      #(0.5);
      check_reset_outputs($sformatf("0.5 ns after rst_smp_n fell %s", when));
      checks++;
      if (cycle != edge_at)
        mismatch("rst_smp_n", "a clk_smp edge passed before the outputs were checked");
      check_in_reset_flags(when);
      smp_reset_request = 0;
      wait_settled();
      run_traffic(40);
    end

    // Stop clk_smp low after a falling edge. No edge passes until the
    // in-reset flags have been read through the ring.
    phase("rst_smp_n falls with clk_smp stopped");
    @(posedge clk_smp);
    smp_clock_held = 1;
    @(negedge clk_smp);
    edge_at = cycle;
    #(3.0 * period_ns);
    check_valid_before();
    assert_smp_reset(cycle);
    #(0.5);
    check_reset_outputs("0.5 ns after rst_smp_n fell, clk_smp stopped");
    check_in_reset_flags("clk_smp stopped");
    check_reset_outputs("after the in-reset flags were read, clk_smp stopped");
    checks++;
    if (cycle != edge_at) mismatch("rst_smp_n", "clk_smp did not stop");
    phase("clk_smp runs again in reset, then the reset ends");
    smp_clock_held = 0;
    smp_cycles(4);
    smp_reset_request = 0;
    wait_settled();
    run_traffic(40);

    test_ring_reset_in_apply();
  endtask

  // rst_ring_n falls 0.1 ns after an apply's transfer, before any clk_smp
  // edge can take the request, or 1 ns after the k-th clk_smp edge, while
  // the request crosses. The ring clock's offset keeps every clk_smp edge at
  // least 0.15 ns from a ring edge. The shadow must hold the old or the new
  // settings whole, never a mix.
  task automatic test_ring_reset_in_apply();
    bit [31:0] modes[2] = '{32'h02, 32'h22};
    bit [31:0] widths[2] = '{{16'd6, 16'd3}, {16'd10, 16'd5}};
    pulse_train(mixed_runs);
    for (int direction = 0; direction < 2; direction++)
      for (int k = 0; k < 4; k++) begin
        int id;
        longint capture = -1;
        int applied;
        int old_before;
        phase($sformatf("rst_ring_n %0d clk_smp edges after the transfer, MODE %h to %h", k,
                        modes[direction], modes[1 - direction]));
        write_register(REG_WIDTH, widths[direction]);
        configure(modes[direction], 0, 0, 0, 0);
        run_traffic(40);
        write_register(REG_WIDTH, widths[1 - direction]);
        write_register(REG_MODE, modes[1 - direction]);
        id = ring_post(CMD_WRITE, 0, REG_APPLY, 0);
        while (capture < 0) begin
          @(negedge clk_ring);
          #(1.0);
          foreach (flights[i]) if (flights[i].id == id) capture = flights[i].capture;
        end

        // node 0 takes the apply at the capture edge and copies it at the next
        while (ring_cycle < capture) @(negedge clk_ring);
        @(posedge clk_ring);
        applied = epochs.size() - 1;
        old_before = epochs[applied - 1].sole_matches;
        repeat (k) @(posedge clk_smp);
        #((k == 0) ? 0.1 : 1.0);
        assert_ring_reset();
        ring_cycles(6);
        ring_reset_request = 0;
        ring_cycles(2);
        wait_settled();
        run_traffic(40);
        phase($sformatf("words that only the old settings explain %0d, only the new %0d",
                        epochs[applied - 1].sole_matches - old_before,
                        epochs[applied].sole_matches));
      end
  endtask

  function automatic string domain_name(int domain);
    if (domain == 1) return "clk_ring";
    return "clk_smp";
  endfunction

  function automatic frame_t ring_out_frame();
    return {ring_out_valid, ring_out_command, ring_out_node, ring_out_address, ring_out_data,
            ring_out_status};
  endfunction

  // Count output changes in each domain after scan_en falls
  task automatic capture_window(int domain, bit exact);
    int changes[2] = '{0, 0};
    logic [146:0] smp_seen;
    frame_t ring_seen;
    scan_in[7] = 1'(domain);
    #(20.0);
    scan_en = 0;
    smp_seen = {math_data, math_valid, trig_valid, trig_hit, trig_position};
    ring_seen = ring_out_frame();
    fork
      repeat (300) begin
        @(negedge clk_smp);
        if ({math_data, math_valid, trig_valid, trig_hit, trig_position} !== smp_seen) changes[0]++;
        smp_seen = {math_data, math_valid, trig_valid, trig_hit, trig_position};
      end
      repeat (45) begin
        @(negedge clk_ring);
        if (ring_out_frame() !== ring_seen) changes[1]++;
        ring_seen = ring_out_frame();
      end
    join
    phase($sformatf("capture in %s: %0d changes in clk_smp, %0d in clk_ring", domain_name(domain),
                    changes[0], changes[1]));
    for (int d = 0; d < 2; d++) begin
      string expected;
      expected = "at most 2";
      if (d != domain) expected = "none";
      else if (exact) expected = "exactly 2";
      checks++;
      if ((d != domain && changes[d] != 0) || (d == domain && exact && changes[d] != 2) ||
          changes[d] > 2)
        mismatch("scan capture", $sformatf(
                 "%s outputs changed %0d times after scan_en fell, capture in %s, expected %s",
                 domain_name(d), changes[d], domain_name(domain), expected));
    end
  endtask

  // Frames to no node, each with its own address, fed by hand while paused
  frame_t held_frames[$];
  bit feeding = 0;

  task automatic feed_words();
    while (feeding) begin
      @(negedge clk_smp);
      if (feeding) begin
        smp_data = {rand32(), rand32(), rand32(), rand32()};
        smp_valid = 1;
      end
    end
  endtask

  task automatic check_ring_out(frame_t expected, string when);
    frame_t seen = ring_out_frame();
    checks++;
    if (seen !== expected)
      mismatch("scan capture", $sformatf(
               "ring_out %s: valid %b node %0d address %h, expected the frame with address %h",
               when, seen.valid, seen.node, seen.address, expected.address));
  endtask

  // Stop both clocks between edges with a new word in every pipeline stage
  // and a new frame in every ring node. scan_en rises just before scan_mode
  // and no edge falls between them, so no register takes a shift edge and
  // the contents are the functional ones in RTL and netlist alike.
  task automatic stop_clocks();
    while (flights.size() > 0 || send_queue.size() > 0) ring_cycles(1);
    paused = 1;
    feeding = 1;
    fork
      feed_words();
    join_none
    held_frames.delete();
    for (int i = 0; i < 8; i++) begin
      frame_t f;
      f = {1'b1, 2'(CMD_READ), 3'd7, 11'('h100 + i), DATA_WIDTH'({rand32(), rand32()}), 2'b0};
      @(negedge clk_ring);
      {ring_in_valid, ring_in_command, ring_in_node, ring_in_address, ring_in_data,
       ring_in_status} = f;
      held_frames.push_back(f);
    end
    @(posedge clk_ring);
    @(negedge clk_smp);
    feeding = 0;
    #(0.5);
    scan_en = 1;
    #(0.5);
    scan_mode = 1;
  endtask

  task automatic test_scan();
    frame_t seen;
    startup();
    phase("load identity at 0");
    load_entry_everywhere(0, identity_coef());
    source = SOURCE_RANDOM;
    configure(32'h0C, 0, 0, 0, 0, 3000, -3000);
    run_traffic(60);

    // every pulse moves ring_out one node on and math_* one stage on
    phase("stop both clocks in traffic, then captures in clk_ring, clk_smp, clk_ring, clk_smp");
    stop_clocks();
    #(1000.0);
    check_ring_out(held_frames[3], "when the clocks stopped");
    capture_window(1, 1);
    check_ring_out(held_frames[5], "after two pulses");
    scan_en = 1;
    #(1000.0);
    capture_window(0, 1);
    scan_en = 1;
    #(1000.0);
    capture_window(1, 1);
    check_ring_out(held_frames[7], "after four pulses");
    scan_en = 1;
    #(1000.0);
    capture_window(0, 1);

    // Shift ones on scan_clk through more flip-flops than the longest chain
    // holds, so that the reset synchronizers on the chains are left
    // inactive; the other contents are open afterwards.
    for (int domain = 0; domain < 2; domain++) begin
      phase($sformatf("scan shift, then capture in %s", domain_name(domain)));
      scan_en = 1;
      #(20.0);
      for (int i = 0; i < 1200; i++) begin
        smp_data = {rand32(), rand32(), rand32(), rand32()};
        smp_valid = 1;
        scan_in = 8'hff;
        {ring_in_valid, ring_in_command, ring_in_node, ring_in_address, ring_in_data,
         ring_in_status} = {1'b1, 2'(CMD_WRITE), 3'd7, 11'(i), DATA_WIDTH'({rand32(), rand32()}), 2'b0};
        #(20.0) scan_clk = 1;
        #(20.0) scan_clk = 0;
      end
      capture_window(domain, 0);
    end
    #(20.0);
    scan_en = 1;
    #(40.0);
    scan_en = 0;
    #(40.0);
    scan_mode = 0;

    phase("back to function: both resets, then traffic");
    model.forget_coefs();
    @(posedge clk_smp);
    smp_reset_request = 1;
    @(posedge clk_ring);
    ring_reset_request = 1;
    ring_cycles(2);
    paused = 0;
    ring_cycles(3);
    ring_reset_request = 0;
    ring_cycles(3);
    smp_reset_request = 0;
    ring_cycles(2);
    wait_settled();
    ring_do(CMD_READ, 0, REG_APPLY, 0, seen);
    load_entry_everywhere(0, identity_coef());
    configure(32'h0C, 1, 2, 0, 3, 3000, -3000);
    run_traffic(80);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "impulse": test_impulse();
      "corrections": test_corrections();
      "apply": test_apply();
      "coef_reset": test_coef_reset();
      "resets": test_resets();
      "coef_busy": test_coef_busy();
      "delays": test_delays();
      "pulse": test_pulse();
      "ring": test_ring();
      "scan": test_scan();
      "reset_assert": test_reset_assert();
      default: begin
        mismatch("plusargs", $sformatf("unknown test %s", test_name));
      end
    endcase
  endtask
