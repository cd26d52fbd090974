`timescale 1ns/1ps

module band_correlator_tb;

  import correlator_model_pkg::*;

  localparam int TAPS = vendome_pkg::TAPS;
  localparam int PROMPT = (TAPS - 1) / 2;
  localparam int DUMP_BEATS = 2 + (2 * TAPS + 2) / 3;
  // the top lowers tap_ready for 4 TAPS + 12 cycles after a kept dump while it merges
  localparam int MERGE_CYCLES = 4 * TAPS + 12;
  localparam real ADC_PERIOD = 24.414;
  localparam real TWO_32 = 4294967296.0;
  localparam real TWO_PI = 6.283185307179586;

  // one simulated signal: a code on a carrier, with one echo
  class satellite;
    bit code[];
    int length;
    real code_start;
    real code_rate;
    real carrier_start;
    real carrier_rate;
    real amplitude;
    real echo_amplitude;
    real echo_delay;
    real echo_phase;
    bit [13:0] first_mask;
    bit [13:0] first_start;
    bit [13:0] second_mask;
    bit [13:0] second_start;

    function real code_phase(longint index);
      real phase = code_start + real'(index) * code_rate;
      return phase - real'(length) * $floor(phase / real'(length));
    endfunction

    function real carrier_phase(longint index);
      real phase = carrier_start + real'(index) * carrier_rate;
      return phase - $floor(phase);
    endfunction

    function int chip_value(real phase);
      int chip = $rtoi($floor(phase));
      if (chip < 0) begin
        chip += length;
      end
      if (chip >= length) begin
        chip -= length;
      end
      return code[chip] ? -1 : 1;
    endfunction
  endclass

  // the eight configuration words of one channel
  class channel_setup;
    bit [31:0] words[8];
  endclass

  // clocks and ports
  real core_period;
  logic clk_core;
  logic clk_adc;
  logic rst_core_n;
  logic rst_adc_n;
  logic [3:0] adc_sample;
  logic tap_valid;
  logic [63:0] tap_data;
  logic tap_ready;
  logic upd_valid;
  logic [63:0] upd_data;
  logic upd_ready;
  logic [7:0] scan_out;

  band_correlator dut (
    .clk_core(clk_core),
    .clk_adc(clk_adc),
    .rst_core_n(rst_core_n),
    .rst_adc_n(rst_adc_n),
    .adc_sample(adc_sample),
    .tap_valid(tap_valid),
    .tap_data(tap_data),
    .tap_ready(tap_ready),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  correlator_model model;
  satellite satellites[$];
  string test_name;
  int errors;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.272;
    end
    clk_core = 1'b0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // the sample clock can be stopped in its low phase
  bit adc_paused;

  initial begin
    clk_adc = 1'b0;
    forever begin
      #(ADC_PERIOD / 2.0);
      clk_adc = ~clk_adc;
      wait (clk_adc || !adc_paused);
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0t ns: %s", $time, text);
    if (errors >= 8) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // core cycle count and reset bookkeeping
  longint core_cycle;
  longint core_release_cycle;
  bit core_live;

  int reset_age;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    reset_age <= rst_core_n === 1'b0 ? reset_age + 1 : 0;
  end

  // sample source and block bookkeeping
  longint signal_index;
  int adc_count;
  bit [3:0] block_buffer[BLOCK_SAMPLES];
  longint last_block_end_cycle;
  real block_end_eta;
  int processed_blocks;
  int silent_blocks;
  int adc_blocks;
  longint writing_block_start;
  event block_done;
  event block_processed;

  function automatic real gaussian();
    real sum = 0.0;
    for (int draw = 0; draw < 12; draw++) begin
      sum += real'($urandom_range(0, 65535)) / 65536.0;
    end
    return sum - 6.0;
  endfunction

  function automatic bit [3:0] next_sample(longint index);
    real in_phase = gaussian();
    real quadrature = gaussian();
    real chip;
    real carrier;
    real amplitude;
    foreach (satellites[number]) begin
      carrier = TWO_PI * satellites[number].carrier_phase(index);
      amplitude = satellites[number].amplitude * satellites[number].chip_value(satellites[number].code_phase(index));
      in_phase += amplitude * $cos(carrier);
      quadrature += amplitude * $sin(carrier);
      if (satellites[number].echo_amplitude != 0.0) begin
        chip = satellites[number].code_phase(index) - satellites[number].echo_delay;
        if (chip < 0.0) begin
          chip += real'(satellites[number].length);
        end
        carrier += TWO_PI * satellites[number].echo_phase;
        amplitude = satellites[number].echo_amplitude * satellites[number].chip_value(chip);
        in_phase += amplitude * $cos(carrier);
        quadrature += amplitude * $sin(carrier);
      end
    end
    return {in_phase < 0.0, in_phase > 1.0 || in_phase < -1.0, quadrature < 0.0, quadrature > 1.0 || quadrature < -1.0};
  endfunction

  // the partition's own reset synchronizer holds capture for two more edges
  logic [1:0] adc_release;

  always @(posedge clk_adc) begin
    adc_release <= {adc_release[0], rst_adc_n === 1'b1};
    if (rst_adc_n === 1'b1 && adc_release == 2'b11) begin
      if (adc_count == 0) begin
        writing_block_start = signal_index;
      end
      block_buffer[adc_count % BLOCK_SAMPLES] = adc_sample;
      adc_count = adc_count + 1;
      block_end_eta = $realtime + real'(BLOCK_SAMPLES - adc_count % BLOCK_SAMPLES) * ADC_PERIOD;
      if (adc_count % BLOCK_SAMPLES == 0) begin
        block_complete();
      end
    end
    signal_index = signal_index + 1;
    adc_sample <= next_sample(signal_index);
  end

  // the first block after a sample reset and any block that ends close to a core reset are not processed
  function automatic void block_complete();
    last_block_end_cycle = core_cycle;
    adc_blocks++;
    writing_block_start = signal_index + 1;
    if (adc_count == BLOCK_SAMPLES) begin
      ->block_done;
      return;
    end
    if (core_live && core_cycle - core_release_cycle > 150) begin
      model.start_block(block_buffer);
      processed_blocks++;
      silent_blocks++;
      if (silent_blocks > 2) begin
        fail("watchdog: no block notice for two blocks");
        $finish;
      end
      ->block_processed;
    end
    ->block_done;
  endfunction

  function automatic real cycles_to_block_end();
    return (block_end_eta - $realtime) / core_period;
  endfunction

  // one block time in core cycles, 6,876 at 7.272 ns and 8,000 at 6.25 ns
  function automatic int block_time_cycles();
    return $rtoi($ceil(real'(BLOCK_SAMPLES) * ADC_PERIOD / core_period));
  endfunction

  // A hold across the next block-ready event, and the count of the block in hand, may run 6.16%
  // past one block time: 7,300 cycles at 7.272 ns and 8,493 at 6.25 ns.
  function automatic int held_block_cycles();
    return $rtoi($ceil(real'(block_time_cycles()) * 1.0616));
  endfunction

  // Update link driver, which sees ready three cycles late as the top does. In burst mode it
  // also sends one and two cycles after a cycle of ready, still inside the three cycles in which
  // a sender may go on, so up to three beats follow one cycle of ready. Data are random while
  // valid is low.
  logic [63:0] update_queue[$];
  logic [2:0] upd_ready_seen;
  bit update_burst;
  int update_idle_percent;
  int updates_sent;
  int updates_back_to_back;

  function automatic bit may_send(logic [63:0] beat);
    int kind = int'(beat[63:61]);
    int channel = int'(beat[60:56]);
    if (kind < 2 || kind > 5 || channel >= CHANNELS) begin
      return 1;
    end
    if (core_cycle - last_block_end_cycle < 100 || cycles_to_block_end() < 250.0) begin
      return 0;
    end
    if (kind >= 4 && model.pass_pending(channel)) begin
      return core_cycle + 150 < last_block_end_cycle + 256 * model.passes_before(channel);
    end
    return 1;
  endfunction

  always @(posedge clk_core) begin
    bit ready_allows;
    ready_allows = upd_ready_seen[1] || (update_burst && (upd_ready_seen[0] || upd_ready === 1'b1));
    upd_ready_seen <= {upd_ready_seen[1:0], upd_ready === 1'b1};
    if (!core_live) begin
      upd_valid <= 1'b0;
      upd_data <= '0;
    end else begin
      upd_valid <= 1'b0;
      upd_data <= {$urandom, $urandom};
      if (update_queue.size() > 0 && ready_allows && may_send(update_queue[0])
          && $urandom_range(0, 99) >= update_idle_percent) begin
        upd_valid <= 1'b1;
        upd_data <= update_queue[0];
        model.update(update_queue[0]);
        void'(update_queue.pop_front());
        updates_sent++;
        if (upd_valid === 1'b1) begin
          updates_back_to_back++;
        end
      end
    end
  end

  // tap link receiver with merge stalls, random and long back-pressure
  int merge_cycles;
  int random_ready_percent;
  longint hold_until;
  int merge_left;
  logic [2:0] tap_ready_seen;
  logic [63:0] message_beats[$];
  int dumps_received;
  int notices_received;
  int gaps_received;
  int block_cycles_max;
  int block_cycles_limit;
  int block_cycles_last;
  int partial_dumps;
  int overtaken_dumps;
  int full_dumps[CHANNELS];
  event notice_arrived;

  always @(posedge clk_core) begin
    tap_ready_seen <= {tap_ready_seen[1:0], tap_ready};
    if (!core_live) begin
      if (reset_age >= 2 && tap_valid !== 1'b0) begin
        fail("tap_valid is not low during the core reset");
      end
      if (reset_age >= 2 && upd_ready !== 1'b0) begin
        fail("upd_ready is not low during the core reset");
      end
      message_beats.delete();
      tap_ready <= 1'b0;
    end else begin
      if (tap_valid === 1'b1) begin
        if (!tap_ready && tap_ready_seen == 3'b000) begin
          fail("tap beat more than three cycles after tap_ready fell");
        end
        message_beats.push_back(tap_data);
        if (message_beats[0][63:62] != 2'b00 || message_beats.size() == DUMP_BEATS) begin
          check_message();
          message_beats.delete();
        end
      end else if (tap_valid !== 1'b0) begin
        fail("tap_valid is unknown");
      end
      if (merge_left > 0) begin
        merge_left--;
      end
      tap_ready <= merge_left == 0 && core_cycle >= hold_until && $urandom_range(0, 99) < random_ready_percent;
    end
  end

  function automatic void check_message();
    link_message wanted;
    int kind = int'(message_beats[0][63:62]);
    int channel = int'(message_beats[0][4:0]);

    case (kind)
      0: begin
        model.run_passes(channel < CHANNELS ? channel : CHANNELS - 1);
        dumps_received++;
        merge_left = merge_cycles;
      end
      1: begin
        gaps_received++;
      end
      2: begin
        model.run_passes(CHANNELS - 1);
        notices_received++;
        silent_blocks = 0;
      end
      default: begin
        fail($sformatf("tap message of unknown kind, beat %h", message_beats[0]));
        return;
      end
    endcase

    if (model.expected.size() == 0) begin
      fail($sformatf("unexpected tap message, first beat %h", message_beats[0]));
      return;
    end
    // two dumps that waited together may leave by sample index rather than by pass
    wanted = model.expected[0];
    if (kind == 0 && model.expected.size() > 1 && wanted.kind == DUMP && model.expected[1].kind == DUMP
        && model.expected[1].block == wanted.block && model.expected[1].sample_index < wanted.sample_index
        && model.expected[1].channel == channel) begin
      wanted = model.expected[1];
      model.expected.delete(1);
      overtaken_dumps++;
    end else begin
      void'(model.expected.pop_front());
    end
    if (wanted.beats.size() != message_beats.size()) begin
      fail($sformatf("expected %s, got a message of %0d beats with first beat %h", wanted.describe(), message_beats.size(), message_beats[0]));
      return;
    end
    foreach (wanted.beats[beat]) begin
      if (((message_beats[beat] ^ wanted.beats[beat]) & wanted.care[beat]) != 0) begin
        fail($sformatf("%s, beat %0d: expected %h, got %h", wanted.describe(), beat, wanted.beats[beat], message_beats[beat]));
        return;
      end
    end

    if (wanted.kind == DUMP) begin
      if (message_beats[0][6]) begin
        partial_dumps++;
      end else begin
        full_dumps[wanted.channel]++;
      end
    end
    if (wanted.kind == BLOCK_NOTICE) begin
      check_block_cycles(int'(message_beats[0][15:0]), wanted);
      ->notice_arrived;
    end
  endfunction

  function automatic void check_block_cycles(int cycles, link_message notice);
    if (cycles < 256 * notice.passes) begin
      fail($sformatf("block %0d took %0d cycles for %0d passes of 256 words", notice.block, cycles, notice.passes));
    end
    if (cycles > block_cycles_limit) begin
      fail($sformatf("block %0d took %0d cycles, above %0d", notice.block, cycles, block_cycles_limit));
    end
    if (notice.passes > 0 && cycles > block_cycles_max) begin
      block_cycles_max = cycles;
    end
    block_cycles_last = cycles;
  endfunction

  // signals and configuration words
  function automatic bit [13:0] step(bit [13:0] state, bit [13:0] mask, int count);
    for (int chip = 0; chip < count; chip++) begin
      state = (state >> 1) ^ (state[0] ? mask : 14'd0);
    end
    return state;
  endfunction

  function automatic satellite make_satellite(int length, bit [13:0] first_mask, bit [13:0] first_start,
                                              bit [13:0] second_mask, bit [13:0] second_start,
                                              real code_rate, real code_start, real carrier_rate, real amplitude);
    satellite signal = new();
    bit [13:0] first = first_start;
    bit [13:0] second = second_start;
    signal.length = length;
    signal.code = new[length];
    for (int chip = 0; chip < length; chip++) begin
      signal.code[chip] = first[0] ^ second[0];
      first = step(first, first_mask, 1);
      second = step(second, second_mask, 1);
    end
    signal.first_mask = first_mask;
    signal.first_start = first_start;
    signal.second_mask = second_mask;
    signal.second_start = second_start;
    signal.code_rate = code_rate;
    signal.code_start = code_start;
    signal.carrier_rate = carrier_rate;
    signal.carrier_start = real'($urandom_range(0, 999)) / 1000.0;
    signal.amplitude = amplitude;
    signal.echo_amplitude = 0.0;
    return signal;
  endfunction

  // prompt code phase given in chips times 2^32
  function automatic channel_setup make_setup(int length, bit [13:0] first_mask, bit [13:0] first_start,
                                              bit [13:0] second_mask, bit [13:0] second_start, int spacing,
                                              longint unsigned prompt_phase, bit [31:0] code_rate,
                                              bit [31:0] carrier_phase, bit [31:0] carrier_rate);
    channel_setup setup = new();
    longint unsigned modulus = longint'(length) << 32;
    longint unsigned lead = (longint'(PROMPT * spacing) * longint'(code_rate)) % modulus;
    longint unsigned phase = (prompt_phase % modulus + modulus - lead) % modulus;
    int count = int'(phase >> 32);

    setup.words[0] = carrier_phase;
    setup.words[1] = phase[31:0];
    setup.words[2] = carrier_rate;
    setup.words[3] = code_rate;
    setup.words[4] = {2'b00, 14'(length), 2'b00, 14'(count)};
    setup.words[5] = {2'b00, step(second_start, second_mask, count), 2'b00, step(first_start, first_mask, count)};
    setup.words[6] = {2'b00, first_start, 2'b00, first_mask};
    setup.words[7] = {2'(spacing - 1), second_start, 2'b00, second_mask};
    return setup;
  endfunction

  // a channel that follows a satellite from the first sample of the block being written
  function automatic channel_setup track(satellite signal, int spacing, real code_error);
    longint start = writing_block_start;
    real chips = signal.code_phase(start) + code_error;
    real cycles = signal.carrier_phase(start);
    bit [31:0] code_rate = 32'($rtoi(signal.code_rate * TWO_32));
    bit [31:0] carrier_rate = 32'(longint'(signal.carrier_rate * TWO_32));
    if (chips < 0.0) begin
      chips += real'(signal.length);
    end
    return make_setup(signal.length, signal.first_mask, signal.first_start, signal.second_mask, signal.second_start,
                      spacing, longint'(chips * TWO_32), code_rate, 32'($rtoi(cycles * TWO_32)), carrier_rate);
  endfunction

  // a short code of exactly periods * 2,048 samples with its first prompt wrap before sample index
  function automatic channel_setup short_code(int seed, int spacing, int periods, int first_epoch, bit [31:0] carrier_rate);
    int length = seed % 2 == 0 ? 63 : 127;
    bit [13:0] first_mask = length == 63 ? 14'h21 : 14'h41;
    bit [13:0] second_mask = length == 63 ? 14'h2d : 14'h44;
    longint unsigned code_rate = (longint'(length) << 32) / longint'(BLOCK_SAMPLES * periods);
    longint unsigned modulus = longint'(length) << 32;
    longint unsigned prompt_phase = modulus - longint'(first_epoch) * code_rate + code_rate / 2;
    return make_setup(length, first_mask, 14'(seed * 7 + 1), second_mask, 14'(seed * 5 + 3), spacing,
                      prompt_phase, 32'(code_rate), 32'($urandom), carrier_rate);
  endfunction

  // a 1,023-chip code of 2,728 to 4,092 samples, so 1/4 to 3/8 chip a sample, on generators that use all 14 bits
  function automatic channel_setup fast_code(int seed, int spacing, int period, int first_epoch, bit [31:0] carrier_rate);
    int length = 1023;
    longint unsigned code_rate = (longint'(length) << 32) / longint'(period);
    longint unsigned modulus = longint'(length) << 32;
    longint unsigned prompt_phase = modulus - longint'(first_epoch) * code_rate + code_rate / 2;
    return make_setup(length, 14'h2c01, 14'(seed * 97 + 8000), 14'h3403, 14'(seed * 61 + 11000), spacing,
                      prompt_phase, 32'(code_rate), 32'($urandom), carrier_rate);
  endfunction

  // update messages
  task automatic send(logic [63:0] beat);
    update_queue.push_back(beat);
  endtask

  task automatic configure(int channel, channel_setup setup, int skip_word = -1);
    for (int word = 0; word < 8; word++) begin
      if (word != skip_word) begin
        send({3'd1, 5'(channel), 1'b0, 3'(word), 20'd0, setup.words[word]});
      end
    end
  endtask

  task automatic enable_channel(int channel);
    send({3'd2, 5'(channel), 56'd0});
  endtask

  task automatic disable_channel(int channel);
    send({3'd3, 5'(channel), 56'd0});
  endtask

  task automatic correct(int channel, bit code, int value, bit generation);
    send({code ? 3'd5 : 3'd4, 5'(channel), generation, 23'd0, 32'(value)});
  endtask

  task automatic flush_updates();
    while (update_queue.size() > 0) begin
      @(posedge clk_core);
    end
    repeat (4) @(posedge clk_core);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_block_end();
    @(block_done);
    @(posedge clk_core);
  endtask

  task automatic wait_processed(int count);
    repeat (count) begin
      @(block_processed);
    end
    @(posedge clk_core);
  endtask

  task automatic wait_notice();
    @(notice_arrived);
    @(posedge clk_core);
  endtask

  // Resets are asserted between edges and released on an edge of their own clock. A core reset
  // waits for a cycle in which tap_valid or upd_ready is high, because both must fall at once.
  task automatic core_reset(int cycles);
    @(posedge clk_core);
    #(core_period / 4.0);
    for (int waited = 0; waited < 16 && tap_valid !== 1'b1 && upd_ready !== 1'b1; waited++) begin
      @(posedge clk_core);
      #(core_period / 4.0);
    end
    rst_core_n = 1'b0;
    core_live = 0;
    silent_blocks = 0;
    model.core_reset();
    update_queue.delete();
    merge_left = 0;
    hold_until = 0;
    #(core_period / 8.0);
    if (tap_valid !== 1'b0 || upd_ready !== 1'b0) begin
      fail("tap_valid or upd_ready did not fall when the core reset was asserted");
    end
    repeat (cycles) @(posedge clk_core);
    rst_core_n <= 1'b1;
    core_release_cycle = core_cycle;
    core_live = 1;
  endtask

  task automatic adc_reset(int cycles);
    #(core_period / 4.0);
    rst_adc_n = 1'b0;
    model.gap();
    silent_blocks = 0;
    block_end_eta = 1.0e18;
    repeat (cycles) @(posedge clk_adc);
    rst_adc_n <= 1'b1;
    adc_count = 0;
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    core_live = 0;
    repeat (8) @(posedge clk_adc);
    rst_adc_n <= 1'b1;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    core_release_cycle = core_cycle;
    core_live = 1;
  endtask

  task automatic expect_quiet(int channel);
    if (model.enabled(channel)) begin
      fail($sformatf("channel %0d is enabled in the model", channel));
    end
  endtask

  // every message of the last block must have arrived by its notice
  task automatic finish_run();
    wait_notice();
    if (model.expected.size() != 0) begin
      fail($sformatf("%0d messages never arrived, first %s", model.expected.size(), model.expected[0].describe()));
    end
    if (update_queue.size() != 0) begin
      fail($sformatf("%0d updates never sent", update_queue.size()));
    end
    $display("run %s: %0d blocks, %0d dumps (%0d partial, %0d ahead of an earlier pass), %0d block notices, %0d gap notices, %0d updates (%0d back to back), largest block %0d cycles",
             test_name, processed_blocks, dumps_received, partial_dumps, overtaken_dumps, notices_received, gaps_received,
             updates_sent, updates_back_to_back, block_cycles_max);
  endtask

  // runs
  task automatic run_workload();
    channel_setup setup;
    int spacing;
    for (int number = 0; number < 6; number++) begin
      satellites.push_back(make_satellite(1023, 14'h204, 14'h3ff, 14'h20d, 14'(number * 97 + 5),
                                          1023.0 / 40960.0 * (1.0 + real'(number - 3) * 1.0e-6),
                                          1023.0 - 1023.0 / 40960.0 * real'(4096 + 700 * number),
                                          real'(number * 900 - 2500) / 40.96e6, 0.5));
    end
    for (int number = 0; number < 4; number++) begin
      satellites.push_back(make_satellite(127, 14'h41, 14'(number * 11 + 1), 14'h44, 14'(number * 13 + 2),
                                          127.0 / real'(3000 + 600 * number), real'(number * 31),
                                          real'(1700 - number * 1100) / 40.96e6, 0.4));
    end
    satellites[0].echo_amplitude = 0.25;
    satellites[0].echo_delay = 0.35;
    satellites[0].echo_phase = 0.3;
    merge_cycles = MERGE_CYCLES;
    random_ready_percent = 97;
    block_cycles_limit = 5600;
    power_on();
    wait_block_end();

    for (int channel = 0; channel < CHANNELS; channel++) begin
      spacing = channel % 4 + 1;
      if (channel < 12) begin
        setup = track(satellites[channel / 2], spacing, channel % 2 == 0 ? 0.0 : 0.2);
      end else begin
        setup = track(satellites[6 + (channel - 12) / 2], spacing, channel % 2 == 0 ? 0.0 : -0.3);
      end
      configure(channel, setup);
      enable_channel(channel);
    end
    flush_updates();

    // loop corrections after each notice, as the estimator would send them
    for (int block = 0; block < 40; block++) begin
      int missing = 0;
      wait_notice();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        missing += int'(full_dumps[channel] == 0);
        if ((channel + block) % 5 == 0) begin
          correct(channel, 0, int'($urandom_range(0, 400)) - 200, model.generation(channel));
          correct(channel, 1, int'($urandom_range(0, 40)) - 20, model.generation(channel));
        end
      end
      if (missing == 0) begin
        break;
      end
    end
    finish_run();
    foreach (full_dumps[channel]) begin
      if (full_dumps[channel] == 0) begin
        fail($sformatf("channel %0d sent no full epoch", channel));
      end
    end
    $display("FIGURE block_cycles %0d", block_cycles_max);
  endtask

  task automatic background_signals();
    for (int number = 0; number < 3; number++) begin
      satellites.push_back(make_satellite(1023, 14'h204, 14'h3ff, 14'h20d, 14'(number * 53 + 9),
                                          1023.0 / 40960.0, real'(number * 300), real'(number * 700 - 900) / 40.96e6, 0.5));
    end
  endtask

  task automatic run_updates();
    int value;
    background_signals();
    update_burst = 1;
    merge_cycles = MERGE_CYCLES;
    random_ready_percent = 100;
    block_cycles_limit = 5600;
    power_on();
    wait_block_end();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      configure(channel, short_code(channel, channel % 4 + 1, 1 + channel % 2, 100 * channel + 37, 32'(channel * 4099)));
      enable_channel(channel);
    end
    flush_updates();
    wait_processed(1);

    // bursts for channels whose passes have not started, with messages that must be ignored in between
    for (int block = 0; block < 4; block++) begin
      wait_cycles(120);
      for (int channel = 8; channel < CHANNELS; channel++) begin
        value = int'($urandom_range(0, 60000)) - 30000;
        correct(channel, 0, value, model.generation(channel));
        correct(channel, 1, int'($urandom_range(0, 4000)) - 2000, model.generation(channel));
        if (channel % 3 == 0) begin
          send({3'd0, 5'(channel), 56'hFF_FFFF_FFFF_FFFF});
          send({3'd4, 5'(channel + 12), 1'b1, 23'd0, 32'h7FFF_FFFF});
          correct(channel, 0, 12345, ~model.generation(channel));
          send({3'd1, 5'(channel), 1'b0, 3'd2, 20'd0, 32'hDEAD_BEEF});
        end
      end
      wait_processed(1);
    end
    wait_processed(1);
    finish_run();
    if (updates_back_to_back == 0) begin
      fail("no update beat followed another in the next cycle");
    end
  endtask

  task automatic run_adc_reset();
    int channels[4] = '{1, 6, 11, 17};
    background_signals();
    merge_cycles = MERGE_CYCLES;
    random_ready_percent = 100;
    block_cycles_limit = 5600;
    power_on();
    wait_block_end();
    // channel 1 has an epoch early in every pass, so the first reset finds its dump waiting for the pass to end
    configure(1, short_code(1, 1, 1, 300, 32'd0));
    enable_channel(1);
    for (int number = 1; number < 4; number++) begin
      configure(channels[number], short_code(channels[number], number + 1, 2, 1500 + 150 * number, 32'(number * 70001)));
      enable_channel(channels[number]);
    end
    flush_updates();
    wait_processed(3);

    // mid-pass, with the links idle during the reset
    wait_cycles(130);
    random_ready_percent = 0;
    adc_reset(40);
    random_ready_percent = 100;
    correct(6, 0, 5000, model.generation(6));
    configure(3, short_code(3, 2, 1, 900, 32'd12345));
    enable_channel(3);
    flush_updates();
    wait_processed(4);

    // between blocks, after every pass has ended
    wait_notice();
    wait_cycles(40);
    adc_reset(25);
    correct(11, 1, -700, model.generation(11));
    flush_updates();
    wait_processed(4);
    finish_run();
    if (gaps_received != 2) begin
      fail($sformatf("%0d gap notices for two sample resets", gaps_received));
    end
  endtask

  task automatic run_few_channels();
    background_signals();
    merge_cycles = MERGE_CYCLES;
    random_ready_percent = 90;
    block_cycles_limit = 5600;
    power_on();
    wait_block_end();

    // one channel keeps its state in the datapath
    configure(7, short_code(7, 3, 1, 100, 32'd300000));
    enable_channel(7);
    flush_updates();
    for (int block = 0; block < 4; block++) begin
      wait_notice();
      correct(7, block % 2 == 1, block % 2 == 0 ? 2000 : -300, model.generation(7));
    end

    // two channels, one load after the other's store
    configure(8, fast_code(8, 3, 3000, 1900, 32'hFFFF_0000));
    enable_channel(8);
    flush_updates();
    for (int block = 0; block < 4; block++) begin
      wait_notice();
      correct(8, 0, -1500, model.generation(8));
      correct(7, 0, 900, model.generation(7));
    end

    // back to one
    disable_channel(7);
    flush_updates();
    wait_processed(2);

    // a disable drops the state held in the registers, so the new words are loaded
    wait_notice();
    disable_channel(8);
    configure(8, fast_code(9, 2, 2800, 900, 32'd2500));
    enable_channel(8);
    flush_updates();

    // the link held across the next block-ready event, whose pass must wait for this block's notice
    wait_processed(1);
    hold_until = core_cycle + held_block_cycles();
    wait_processed(3);
    finish_run();
  endtask

  task automatic run_first_dump();
    channel_setup setup;
    background_signals();
    merge_cycles = MERGE_CYCLES;
    random_ready_percent = 100;
    block_cycles_limit = 5600;
    power_on();
    wait_block_end();

    // an enable with one word missing is ignored
    setup = short_code(2, 2, 1, 700, 32'd5000);
    configure(2, setup, 7);
    enable_channel(2);
    flush_updates();
    expect_quiet(2);
    wait_processed(2);
    send({3'd1, 5'd2, 1'b0, 3'd7, 20'd0, setup.words[7]});
    enable_channel(2);

    // a first epoch that holds only a few samples
    configure(12, short_code(12, 4, 1, 3, 32'd0));
    enable_channel(12);
    configure(13, short_code(13, 1, 2, 2047, 32'd77777));
    enable_channel(13);
    configure(14, short_code(14, 2, 1, 2048, 32'd191919));
    enable_channel(14);
    flush_updates();
    wait_processed(5);
    finish_run();
    if (partial_dumps != 4) begin
      fail($sformatf("%0d partial dumps for four enables", partial_dumps));
    end
  endtask

  task automatic run_disable();
    bit old_generation;
    background_signals();
    merge_cycles = MERGE_CYCLES;
    random_ready_percent = 95;
    block_cycles_limit = 5600;
    power_on();
    wait_block_end();
    configure(4, short_code(4, 2, 4, 7000, 32'd40000));
    enable_channel(4);
    configure(5, short_code(5, 3, 1, 1200, 32'd9000));
    enable_channel(5);
    flush_updates();
    wait_processed(2);

    // disable in mid-pass, rewrite, and enable again before the next block
    wait_cycles(120);
    old_generation = model.generation(4);
    disable_channel(4);
    correct(4, 0, 100000, old_generation);
    configure(4, short_code(6, 4, 1, 300, 32'd123456));
    send({3'd1, 5'd5, 1'b0, 3'd2, 20'd0, 32'h0100_0000});
    enable_channel(4);
    flush_updates();
    correct(4, 1, 5000, old_generation);
    correct(4, 0, -7000, model.generation(4));
    send({3'd6, 5'd4, 56'h12_3456_789A_BCDE});
    send({3'd7, 5'd5, 56'h12_3456_789A_BCDE});
    send({3'd2, 5'd24, 56'd0});
    send({3'd3, 5'd31, 56'd0});
    wait_processed(2);

    // an enable after a disable needs all eight words again
    wait_notice();
    disable_channel(5);
    flush_updates();
    enable_channel(5);
    flush_updates();
    expect_quiet(5);
    wait_processed(1);
    configure(5, fast_code(15, 2, 3900, 1800, 32'd31337), 3);
    enable_channel(5);
    flush_updates();
    expect_quiet(5);
    send({3'd1, 5'd5, 1'b0, 3'd3, 20'd0, fast_code(15, 2, 3900, 1800, 32'd31337).words[3]});
    enable_channel(5);
    flush_updates();
    wait_processed(3);
    finish_run();
  endtask

  task automatic run_adjacent_epochs();
    background_signals();
    merge_cycles = MERGE_CYCLES;
    random_ready_percent = 80;
    block_cycles_limit = 5600;
    power_on();
    wait_block_end();
    for (int channel = 0; channel < 12; channel++) begin
      configure(channel, short_code(channel, 1 + channel % 4, 1, 150 * channel + 60, 32'(channel * 1001)));
    end
    configure(8, short_code(8, 1, 1, 2046, 32'd1000));
    configure(9, short_code(9, 2, 1, 1, 32'd2000));
    configure(10, short_code(10, 3, 1, 3, 32'd3000));
    for (int channel = 0; channel < 12; channel++) begin
      enable_channel(channel);
    end
    flush_updates();
    wait_processed(1);

    // hold the link over passes 8 to 10, so that two dumps wait and the third pass stalls
    for (int block = 0; block < 4; block++) begin
      wait_cycles(2300);
      hold_until = core_cycle + 1000;
      wait_processed(1);
    end
    finish_run();
    if (overtaken_dumps == 0) begin
      fail("no dump left ahead of one from an earlier pass");
    end
  endtask

  task automatic run_back_pressure();
    background_signals();
    merge_cycles = MERGE_CYCLES;
    random_ready_percent = 60;
    block_cycles_limit = 6875;
    power_on();
    wait_block_end();
    for (int channel = 0; channel < 5; channel++) begin
      configure(channel * 3, short_code(channel, 1 + channel % 4, 1, 40 + 400 * channel, 32'(channel * 3333)));
      enable_channel(channel * 3);
    end
    flush_updates();
    wait_processed(1);
    for (int block = 0; block < 3; block++) begin
      wait_processed(1);
      hold_until = core_cycle + 2500 + 500 * block;
    end
    wait_processed(1);
    finish_run();
  endtask

  task automatic run_core_reset();
    background_signals();
    merge_cycles = MERGE_CYCLES;
    random_ready_percent = 90;
    block_cycles_limit = 5600;
    power_on();
    wait_block_end();
    for (int channel = 0; channel < 6; channel++) begin
      configure(channel + 2, short_code(channel, 1 + channel % 4, 1, 300 * channel + 20, 32'(channel * 5555)));
      enable_channel(channel + 2);
    end
    flush_updates();
    wait_processed(2);

    // in mid-traffic, with updates waiting, then a beat as soon as the link allows
    wait_cycles(700);
    correct(3, 0, 999, model.generation(3));
    correct(4, 0, 999, model.generation(4));
    core_reset(12);
    enable_channel(2);
    configure(2, short_code(9, 2, 1, 500, 32'd4321));
    enable_channel(2);
    configure(5, short_code(10, 3, 1, 1000, 32'd8765));
    enable_channel(5);
    flush_updates();
    wait_processed(3);

    // idle, with no channel enabled
    wait_notice();
    wait_cycles(200);
    core_reset(6);
    wait_processed(2);
    configure(9, fast_code(11, 1, 2900, 1700, 32'd1));
    enable_channel(9);
    flush_updates();
    wait_processed(2);
    finish_run();
  endtask

  // three channels with an epoch in every block, at samples 200, 800 and 1,400
  task automatic three_channels();
    background_signals();
    merge_cycles = MERGE_CYCLES;
    random_ready_percent = 100;
    block_cycles_limit = 5600;
    power_on();
    wait_block_end();
    for (int number = 0; number < 3; number++) begin
      configure(5 * number + 2, short_code(number + 16, number + 1, 1, 600 * number + 200, 32'(number * 7777)));
      enable_channel(5 * number + 2);
    end
    flush_updates();
    wait_processed(2);
  endtask

  // Called as a block is complete. Two dumps wait on the held link and the third pass cannot
  // start until the link is freed, 150 cycles before the next block is complete. That pass then
  // starts before the next block-ready event, since the samples of its block are written over
  // soon after the event, and is still running when the event arrives.
  task automatic hold_across_event(bit hold_notice);
    int dumps_before;
    longint ready_cycle;
    longint notice_cycle;
    hold_until = core_cycle + 100000;
    block_cycles_limit = held_block_cycles();
    dumps_before = dumps_received;
    while (cycles_to_block_end() > 150.0) begin
      @(posedge clk_core);
    end
    hold_until = core_cycle;

    // with hold_notice the link is held again from the second dump until well after the block ends,
    // so the last dump and the block notice wait
    if (hold_notice) begin
      while (dumps_received < dumps_before + 2) begin
        @(posedge clk_core);
      end
      hold_until = core_cycle + 400;
    end
    wait_notice();
    ready_cycle = last_block_end_cycle;
    if (block_cycles_last <= block_time_cycles()) begin
      fail($sformatf("block in hand took %0d cycles and ended before the next block-ready event", block_cycles_last));
    end

    // Counted from its block-ready event, the held block would carry about the cycles from its
    // completion to its notice. Counted from the end of the block in hand it carries over 100 fewer.
    wait_notice();
    notice_cycle = core_cycle;
    if (block_cycles_last + 64 > notice_cycle - ready_cycle) begin
      fail($sformatf("held block carries %0d cycles, %0d cycles from its completion to its notice", block_cycles_last,
                     notice_cycle - ready_cycle));
    end
    block_cycles_limit = 5600;
  endtask

  task automatic run_long_block();
    longint held_from;
    three_channels();
    hold_across_event(1);
    wait_processed(1);

    // The link is held past the count's limit. The sample clock stops during the hold, so that no
    // later block is written over this one or arrives behind it.
    held_from = core_cycle;
    hold_until = held_from + 66000;
    block_cycles_limit = 65535;
    wait_cycles(300);
    adc_paused = 1;
    wait_notice();
    if (block_cycles_last != 16'hFFFF) begin
      fail($sformatf("block notice after %0d cycles carries %0d, not 65535", core_cycle - held_from, block_cycles_last));
    end

    // the next block runs as usual
    block_cycles_limit = 5600;
    adc_paused = 0;
    wait_processed(1);
    finish_run();
  endtask

  // the block notice leaves right after the last dump, so the held block's first pass can follow at once
  task automatic run_held_block();
    three_channels();
    hold_across_event(0);
    wait_processed(2);
    finish_run();
  endtask

  // every channel running with an epoch in each block, so each one's skip flag is set by the gap and used
  task automatic run_gap_all_channels();
    background_signals();
    merge_cycles = MERGE_CYCLES;
    random_ready_percent = 100;
    block_cycles_limit = 5600;
    power_on();
    wait_block_end();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      configure(channel, short_code(channel, 1 + channel % 4, 1, 60 + 95 * channel, 32'(channel * 2311)));
      enable_channel(channel);
    end
    flush_updates();
    wait_processed(2);

    wait_notice();
    wait_cycles(40);
    adc_reset(25);
    wait_processed(3);
    finish_run();
    if (gaps_received != 1) begin
      fail($sformatf("%0d gap notices for one sample reset", gaps_received));
    end
  endtask

  // watchdog, well above the longest run of 24 blocks
  initial begin
    #(2.5e6);
    fail("watchdog: the run did not finish");
    $finish;
  end

  initial begin
    errors = 0;
    core_cycle = 0;
    core_release_cycle = 0;
    core_live = 0;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    signal_index = 0;
    adc_count = 0;
    adc_sample = 4'd0;
    last_block_end_cycle = -100000;
    block_end_eta = 1.0e18;
    processed_blocks = 0;
    silent_blocks = 0;
    adc_blocks = 0;
    adc_release = '0;
    writing_block_start = 0;
    reset_age = 0;
    upd_valid = 1'b0;
    upd_data = '0;
    upd_ready_seen = '0;
    update_burst = 0;
    update_idle_percent = 0;
    updates_sent = 0;
    updates_back_to_back = 0;
    tap_ready = 1'b0;
    tap_ready_seen = '0;
    merge_cycles = 0;
    merge_left = 0;
    random_ready_percent = 100;
    hold_until = 0;
    dumps_received = 0;
    notices_received = 0;
    gaps_received = 0;
    block_cycles_max = 0;
    block_cycles_limit = 5600;
    block_cycles_last = 0;
    adc_paused = 0;
    partial_dumps = 0;
    overtaken_dumps = 0;
    foreach (full_dumps[channel]) begin
      full_dumps[channel] = 0;
    end
    model = new(TAPS);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    case (test_name)
      "workload": run_workload();
      "updates": run_updates();
      "adc_reset": run_adc_reset();
      "few_channels": run_few_channels();
      "first_dump": run_first_dump();
      "disable": run_disable();
      "adjacent_epochs": run_adjacent_epochs();
      "back_pressure": run_back_pressure();
      "core_reset": run_core_reset();
      "long_block": run_long_block();
      "held_block": run_held_block();
      "gap_all_channels": run_gap_all_channels();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
