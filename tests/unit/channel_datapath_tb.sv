module channel_datapath_tb;

  parameter int TAPS = 11;
  localparam int PROMPT = (TAPS - 1) / 2;
  localparam int SUMS = 2 * TAPS;
  localparam int BLOCK = 2048;
  localparam int WORDS = BLOCK / 8;

  typedef struct {
    logic [31:0] carrier_phase;
    logic [31:0] carrier_rate;
    logic [31:0] code_fraction;
    logic [31:0] code_rate;
    int          chip_count;
    int          code_length;
    logic [13:0] g1_state;
    logic [13:0] g2_state;
    logic [13:0] g1_mask;
    logic [13:0] g2_mask;
    logic [13:0] g1_init;
    logic [13:0] g2_init;
    int          spacing;
    logic [19:0] sums [SUMS];
  } channel_t;

  typedef struct {
    int          sample_index;
    logic [31:0] carrier_phase;
    logic [31:0] code_fraction;
    logic [19:0] sums [SUMS];
  } dump_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic pass_start = 1'b0;
  logic pass_abort = 1'b0;
  logic [31:0] start_carrier_phase = '0;
  logic [31:0] start_carrier_rate = '0;
  logic [31:0] start_code_fraction = '0;
  logic [31:0] start_code_rate = '0;
  logic [13:0] start_chip_count = '0;
  logic [13:0] start_code_length = '0;
  logic [13:0] start_g1_state = '0;
  logic [13:0] start_g2_state = '0;
  logic [13:0] start_g1_mask = '0;
  logic [13:0] start_g2_mask = '0;
  logic [13:0] start_g1_init = '0;
  logic [13:0] start_g2_init = '0;
  logic [1:0] start_spacing = '0;
  logic [2*TAPS*20-1:0] start_sums = '0;
  logic word_valid = 1'b0;
  logic [31:0] word = '0;
  logic word_ready;
  logic pass_last = 1'b0;
  logic dump_valid;
  logic [10:0] dump_sample_index;
  logic [31:0] dump_carrier_phase;
  logic [31:0] dump_code_fraction;
  logic [2*TAPS*20-1:0] dump_sums;
  logic state_valid;
  logic [31:0] end_carrier_phase;
  logic [31:0] end_code_fraction;
  logic [13:0] end_chip_count;
  logic [13:0] end_g1_state;
  logic [13:0] end_g2_state;
  logic [2*TAPS*20-1:0] end_sums;

  channel_datapath #(.TAPS(TAPS)) dut (.*);

  always #5 clk = !clk;

  logic [3:0] samples [BLOCK];
  dump_t expected_dumps [$];
  channel_t expected_end;
  int errors = 0;
  int passes = 0;
  int dumps_seen = 0;
  int stall_percent = 0;

  int fill_cycles_least = 1000;
  int fill_cycles_most = 0;
  int end_cycles_most = 0;
  int split_cycles_most = 0;

  // model

  function automatic logic [13:0] generator_step(logic [13:0] state, logic [13:0] mask);
    return (state >> 1) ^ (state[0] ? mask : 14'd0);
  endfunction

  function automatic logic [13:0] generator_state(logic [13:0] init, logic [13:0] mask, int chip);
    logic [13:0] state = init;
    for (int j = 0; j < chip; j++) begin
      state = generator_step(state, mask);
    end
    return state;
  endfunction

  function automatic int cosine_of(int octant);
    int table_value [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
    return table_value[octant];
  endfunction

  function automatic int sine_of(int octant);
    int table_value [8] = '{1, 2, 2, 1, -1, -2, -2, -1};
    return table_value[octant];
  endfunction

  function automatic int level(logic sign, logic magnitude);
    int value = magnitude ? 3 : 1;
    return sign ? -value : value;
  endfunction

  function automatic longint code_phase(channel_t channel, longint samples_on);
    longint modulus = longint'(channel.code_length) << 32;
    longint start = (longint'(channel.chip_count) << 32) + longint'(channel.code_fraction);
    return (start + samples_on * longint'(channel.code_rate)) % modulus;
  endfunction

  task automatic model_pass(input channel_t channel, output channel_t after);
    bit chips [];
    logic [13:0] g1;
    logic [13:0] g2;
    int d = channel.spacing + 1;
    int sums [SUMS];
    chips = new[channel.code_length];
    g1 = channel.g1_init;
    g2 = channel.g2_init;
    for (int j = 0; j < channel.code_length; j++) begin
      chips[j] = g1[0] ^ g2[0];
      g1 = generator_step(g1, channel.g1_mask);
      g2 = generator_step(g2, channel.g2_mask);
    end
    for (int k = 0; k < SUMS; k++) begin
      sums[k] = int'(signed'(channel.sums[k]));
    end
    expected_dumps.delete();
    for (int n = 0; n < BLOCK; n++) begin
      logic [31:0] carrier = channel.carrier_phase + 32'(n) * channel.carrier_rate;
      int octant = int'(carrier[31:29]);
      int in_phase = level(samples[n][3], samples[n][2]);
      int quadrature = level(samples[n][1], samples[n][0]);
      int wiped_i = in_phase * cosine_of(octant) + quadrature * sine_of(octant);
      int wiped_q = quadrature * cosine_of(octant) - in_phase * sine_of(octant);
      longint prompt = code_phase(channel, longint'(n) + longint'(PROMPT * d));
      longint prompt_before = code_phase(channel, longint'(n) + longint'(PROMPT * d - 1));
      if ((prompt >> 32) < (prompt_before >> 32)) begin
        dump_t dump;
        dump.sample_index = n;
        dump.carrier_phase = carrier;
        dump.code_fraction = prompt[31:0];
        for (int k = 0; k < SUMS; k++) begin
          dump.sums[k] = 20'(sums[k]);
          sums[k] = 0;
        end
        expected_dumps.push_back(dump);
      end
      for (int k = 0; k < TAPS; k++) begin
        longint phase = code_phase(channel, longint'(n) + longint'(k * d));
        int replica = chips[phase >> 32] ? -1 : 1;
        sums[2 * k] += replica * wiped_i;
        sums[2 * k + 1] += replica * wiped_q;
      end
    end
    after = channel;
    after.carrier_phase = channel.carrier_phase + 32'(BLOCK) * channel.carrier_rate;
    begin
      longint phase = code_phase(channel, longint'(BLOCK));
      after.chip_count = int'(phase >> 32);
      after.code_fraction = phase[31:0];
      after.g1_state = generator_state(channel.g1_init, channel.g1_mask, after.chip_count);
      after.g2_state = generator_state(channel.g2_init, channel.g2_mask, after.chip_count);
    end
    for (int k = 0; k < SUMS; k++) begin
      after.sums[k] = 20'(sums[k]);
    end
  endtask

  // channel set-up with the prompt's epoch at a chosen sample of the first block

  function automatic channel_t make_channel(int spacing, int code_length, logic [31:0] code_rate, int epoch_sample);
    channel_t channel;
    longint modulus = longint'(code_length) << 32;
    longint start;
    channel.carrier_phase = $urandom();
    channel.carrier_rate = $urandom();
    channel.code_rate = code_rate;
    channel.code_length = code_length;
    channel.spacing = spacing;
    channel.g1_mask = 14'($urandom()) | 14'h2000;
    channel.g2_mask = 14'($urandom()) | 14'h2000;
    channel.g1_init = 14'($urandom()) | 14'd1;
    channel.g2_init = 14'($urandom()) | 14'd2;
    if (epoch_sample >= 0) begin
      start = modulus - (longint'(epoch_sample) + longint'(PROMPT) * (longint'(spacing) + 1)) * longint'(code_rate) + longint'($urandom_range(0, int'(code_rate >> 4) - 1)) * 16;
    end else begin
      start = (longint'($urandom()) << 14) % modulus;
    end
    channel.chip_count = int'(start >> 32);
    channel.code_fraction = start[31:0];
    channel.g1_state = generator_state(channel.g1_init, channel.g1_mask, channel.chip_count);
    channel.g2_state = generator_state(channel.g2_init, channel.g2_mask, channel.chip_count);
    for (int k = 0; k < SUMS; k++) begin
      channel.sums[k] = 20'($urandom());
    end
    return channel;
  endfunction

  // stimulus

  task automatic new_block();
    for (int n = 0; n < BLOCK; n++) begin
      samples[n] = 4'($urandom());
    end
  endtask

  task automatic start_pass(input channel_t channel);
    pass_start = 1'b1;
    start_carrier_phase = channel.carrier_phase;
    start_carrier_rate = channel.carrier_rate;
    start_code_fraction = channel.code_fraction;
    start_code_rate = channel.code_rate;
    start_chip_count = 14'(channel.chip_count);
    start_code_length = 14'(channel.code_length);
    start_g1_state = channel.g1_state;
    start_g2_state = channel.g2_state;
    start_g1_mask = channel.g1_mask;
    start_g2_mask = channel.g2_mask;
    start_g1_init = channel.g1_init;
    start_g2_init = channel.g2_init;
    start_spacing = 2'(channel.spacing);
    for (int k = 0; k < SUMS; k++) begin
      start_sums[20*k +: 20] = channel.sums[k];
    end
    @(negedge clk);
    pass_start = 1'b0;
    pass_abort = 1'b0;
    start_carrier_phase = $urandom();
    start_code_fraction = $urandom();
    start_code_rate = $urandom();
    start_g1_mask = '1;
    start_g2_init = '0;
    start_spacing = 2'($urandom());
    start_sums = '1;
  endtask

  // streams the block; stops before word abort_after when that is not negative
  task automatic stream_block(input int abort_after, output int fill_cycles, output int refused);
    int word_index = 0;
    int cycles = 0;
    bit holding = 1'b0;
    fill_cycles = -1;
    refused = 0;
    while (word_index < WORDS && word_index != abort_after) begin
      if (!holding && $urandom_range(0, 99) < stall_percent) begin
        word_valid = 1'b0;
      end else begin
        word_valid = 1'b1;
        for (int i = 0; i < 8; i++) begin
          word[4*i +: 4] = samples[8 * word_index + i];
        end
        pass_last = word_index == WORDS - 1;
      end
      #1;
      cycles++;
      if (word_ready && fill_cycles < 0) begin
        fill_cycles = cycles;
      end
      if (word_valid && word_ready) begin
        word_index++;
        holding = 1'b0;
      end else begin
        holding = word_valid;
        if (word_valid && dut.streaming) begin
          refused++;
        end
      end
      @(negedge clk);
    end
    word_valid = 1'b0;
    pass_last = 1'b0;
  endtask

  // checks

  function automatic void check_value(string name, longint actual, longint expected);
    if (actual != expected) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR pass %0d: %s is %0h, expected %0h", passes, name, actual, expected);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (dump_valid) begin
      dumps_seen++;
      if (expected_dumps.size() == 0) begin
        errors++;
        $display("ERROR pass %0d: unexpected dump at sample %0d", passes, dump_sample_index);
      end else begin
        dump_t dump;
        dump = expected_dumps.pop_front();
        check_value("dump sample index", longint'(dump_sample_index), longint'(dump.sample_index));
        check_value("dump carrier phase", longint'(dump_carrier_phase), longint'(dump.carrier_phase));
        check_value("dump code fraction", longint'(dump_code_fraction), longint'(dump.code_fraction));
        for (int k = 0; k < SUMS; k++) begin
          check_value($sformatf("dump sum %0d", k), longint'(dump_sums[20*k +: 20]), longint'(dump.sums[k]));
        end
      end
    end
  end

  task automatic check_end();
    check_value("end carrier phase", longint'(end_carrier_phase), longint'(expected_end.carrier_phase));
    check_value("end code fraction", longint'(end_code_fraction), longint'(expected_end.code_fraction));
    check_value("end chip count", longint'(end_chip_count), longint'(expected_end.chip_count));
    check_value("end g1 state", longint'(end_g1_state), longint'(expected_end.g1_state));
    check_value("end g2 state", longint'(end_g2_state), longint'(expected_end.g2_state));
    for (int k = 0; k < SUMS; k++) begin
      check_value($sformatf("end sum %0d", k), longint'(end_sums[20*k +: 20]), longint'(expected_end.sums[k]));
    end
    if (expected_dumps.size() != 0) begin
      errors++;
      $display("ERROR pass %0d: %0d dumps missing", passes, expected_dumps.size());
    end
  endtask

  // one whole pass, with the state read back from the outputs
  task automatic run_pass(inout channel_t channel);
    int fill_cycles;
    int refused;
    int end_cycles = 0;
    channel_t after;
    model_pass(channel, after);
    expected_end = after;
    start_pass(channel);
    stream_block(-1, fill_cycles, refused);
    while (!state_valid) begin
      @(negedge clk);
      end_cycles++;
    end
    check_end();
    if (fill_cycles < fill_cycles_least) fill_cycles_least = fill_cycles;
    if (fill_cycles > fill_cycles_most) fill_cycles_most = fill_cycles;
    if (end_cycles > end_cycles_most) end_cycles_most = end_cycles;
    if (refused > split_cycles_most) split_cycles_most = refused;
    if (refused > 1) begin
      errors++;
      $display("ERROR pass %0d: word refused in %0d cycles", passes, refused);
    end
    channel = after;
    channel.carrier_phase = end_carrier_phase;
    channel.code_fraction = end_code_fraction;
    channel.chip_count = int'(end_chip_count);
    channel.g1_state = end_g1_state;
    channel.g2_state = end_g2_state;
    for (int k = 0; k < SUMS; k++) begin
      channel.sums[k] = end_sums[20*k +: 20];
    end
    passes++;
  endtask

  // a pass abandoned after some words, from which nothing may come out; with
  // restart set, the next pass starts in the cycle of the abort
  task automatic run_aborted_pass(input channel_t channel, input int words, input bit restart);
    int fill_cycles;
    int refused;
    channel_t after;
    model_pass(channel, after);
    expected_dumps.delete();
    start_pass(channel);
    stream_block(words, fill_cycles, refused);
    pass_abort = 1'b1;
    if (!restart) begin
      @(negedge clk);
      pass_abort = 1'b0;
      repeat (5) begin
        if (state_valid || dump_valid) begin
          errors++;
          $display("ERROR: output after an abort");
        end
        @(negedge clk);
      end
    end
  endtask

  task automatic run_channel(string name, channel_t channel, int count, int stalls);
    int errors_before = errors;
    int dumps_before = dumps_seen;
    stall_percent = stalls;
    for (int pass = 0; pass < count; pass++) begin
      new_block();
      run_pass(channel);
      repeat ($urandom_range(0, 2)) @(negedge clk);
    end
    $display("%s: %0d passes, %0d dumps, %0d errors", name, count, dumps_seen - dumps_before, errors - errors_before);
  endtask

  initial begin
    channel_t channel;
    channel_t other;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // epoch inside a word, d = 1, four samples a chip
    run_channel("inside a word, d 1", make_channel(0, 1023, 32'h4000_0000, 805), 3, 0);

    // epoch at a word boundary, d = 4
    run_channel("word boundary, d 4", make_channel(3, 1023, 32'h4000_0000, 296), 3, 20);

    // epoch at the first sample of a block, fastest code
    run_channel("first sample, d 4, fastest code", make_channel(3, 1023, 32'h6000_0000, 0), 4, 0);

    // epoch at the last sample and in the last word
    run_channel("last sample, d 2", make_channel(1, 1023, 32'h0A3D_70A4, 2047), 2, 10);
    run_channel("last word, d 3", make_channel(2, 2047, 32'h3000_0000, 2041), 3, 0);

    // long code, no epoch
    run_channel("long code, d 1", make_channel(0, 10230, 32'h3FF0_0000, -1), 2, 30);

    // rates changed between passes as a loop correction would
    channel = make_channel(1, 1023, 32'h4000_0000, 1500);
    begin
      int errors_before;
      errors_before = errors;
      for (int pass = 0; pass < 4; pass++) begin
        new_block();
        run_pass(channel);
        channel.code_rate = channel.code_rate + 32'($urandom_range(0, 4000)) - 32'd2000;
        channel.carrier_rate = channel.carrier_rate + 32'($urandom_range(0, 4000000)) - 32'd2000000;
      end
      $display("rate changes: 4 passes, %0d errors", errors - errors_before);
    end

    // aborted passes, then the same pass in full
    begin
      int errors_before;
      errors_before = errors;
      channel = make_channel(3, 1023, 32'h4000_0000, 700);
      new_block();
      run_aborted_pass(channel, 60, 1'b0);
      run_aborted_pass(channel, 41, 1'b1);
      run_pass(channel);
      $display("aborts: %0d errors", errors - errors_before);
    end

    // two channels taking turns, as the scheduler runs them
    begin
      int errors_before;
      errors_before = errors;
      channel = make_channel(0, 1023, 32'h2000_0000, 1003);
      other = make_channel(3, 4095, 32'h5555_5555, 64);
      stall_percent = 5;
      for (int pass = 0; pass < 4; pass++) begin
        new_block();
        run_pass(channel);
        run_pass(other);
      end
      $display("two channels: 8 passes, %0d errors", errors - errors_before);
    end

    repeat (5) @(negedge clk);
    $display("first word taken %0d to %0d cycles after pass_start, state %0d cycles after the last word, most refused cycles in a pass %0d",
             fill_cycles_least, fill_cycles_most, end_cycles_most, split_cycles_most);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", passes);
    end else begin
      $display("%0d passed, %0d failed", 0, errors);
      $fatal(1, "channel_datapath_tb failed");
    end
    $finish;
  end

endmodule
