`timescale 1ns / 1ps

module vendome_corr_checks_tb;

  import correlator_model_pkg::*;
  import channel_tracker_pkg::*;

  localparam real ADC_PERIOD = 24.414;
  localparam real REG_PERIOD = 20.0;
  localparam int PROMPT = (TAPS - 1) / 2;
  localparam int DUMP_BEATS = 2 + (2 * TAPS + 2) / 3;
  localparam int BLOCK_LIMIT = 5600;
  localparam bit [13:0] FIRST_MASK = 14'h2C01;
  localparam bit [13:0] SECOND_MASK = 14'h2109;

  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0001;
  localparam bit [15:0] REG_DROPPED = 16'h0002;
  localparam bit [15:0] REG_BLOCKCYC = 16'h0003;
  localparam bit [15:0] REG_STEPS = 16'h0004;
  localparam bit [15:0] REG_SPACING01 = 16'h0005;
  localparam bit [15:0] REG_SPACING23 = 16'h0006;
  localparam bit [15:0] REG_LOOPS = 16'h0007;
  localparam bit [15:0] REG_CONFIG = 16'h1000;
  localparam bit [15:0] REG_CONTROL = 16'h1800;
  localparam bit [15:0] REG_PARAM = 16'h2000;

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [3:0] adc_sample [4] = '{4'd0, 4'd0, 4'd0, 4'd0};
  logic meas_valid;
  logic [63:0] meas_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [vendome_pkg::SCAN_CHAINS-1:0] scan_out;

  vendome_corr dut (
    .clk_core(clk_core),
    .clk_adc(clk_adc),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_adc_n(rst_adc_n),
    .rst_reg_n(rst_reg_n),
    .adc_sample0(adc_sample[0]),
    .adc_sample1(adc_sample[1]),
    .adc_sample2(adc_sample[2]),
    .adc_sample3(adc_sample[3]),
    .meas_valid(meas_valid),
    .meas_data(meas_data),
    .meas_ready(1'b1),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks
  real core_period = 7.272;
  string test_name;
  longint core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name)) test_name = "estimator_load";
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(ADC_PERIOD / 3.0);
        forever #(ADC_PERIOD / 2.0) clk_adc = ~clk_adc;
      end
      begin
        #(REG_PERIOD / 7.0);
        forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
      end
    join_none
  end

  always @(posedge clk_core) core_cycle++;

  // verdict
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("ERROR at %0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("%s: pass", test_name);
      $finish;
    end
    $display("%s: FAIL, %0d errors", test_name, errors);
    $fatal(1, "%s failed", test_name);
  endtask

  // signal sources, one a channel, each placed in the samples from the sample it was made at
  signal_emitter sources [80];
  longint source_origin [80];
  longint source_code [80];
  bit [31:0] source_carrier [80];
  int cosine [256];

  initial begin
    foreach (cosine[i]) cosine[i] = int'($floor(64.0 * $cos(2.0 * 3.14159265358979 * i / 256.0) + 0.5));
  end

  function automatic int noise();
    int total = 0;
    for (int i = 0; i < 4; i++) total += int'($urandom_range(255)) - 128;
    return total * 48;
  endfunction

  function automatic bit [3:0] quantize(int in_phase, int quadrature);
    localparam int THRESHOLD = 7000;
    return {in_phase < 0, (in_phase < 0 ? -in_phase : in_phase) >= THRESHOLD,
            quadrature < 0, (quadrature < 0 ? -quadrature : quadrature) >= THRESHOLD};
  endfunction

  // samples driven on falling edges, and those that the partitions take
  longint driven = 0;
  longint port_index = -1;
  int edges_high = 0;
  longint capture_offset = -1;
  bit [3:0] captured [4][$];

  always @(negedge clk_adc) begin
    int sum_i;
    int sum_q;
    for (int band = 0; band < 4; band++) begin
      sum_i = noise();
      sum_q = noise();
      for (int number = 20 * band; number < 20 * band + 20; number++) begin
        if (sources[number] != null) sources[number].add(sum_i, sum_q, cosine);
      end
      adc_sample[band] = quantize(sum_i, sum_q);
    end
    port_index = driven;
    driven++;
  end

  // the first sample is the one taken at the fifth rising edge at which rst_adc_n is high
  always @(posedge clk_adc) begin
    if (rst_adc_n === 1'b1) begin
      edges_high++;
      if (edges_high >= 5) begin
        if (capture_offset < 0) capture_offset = port_index;
        for (int band = 0; band < 4; band++) captured[band].push_back(adc_sample[band]);
        if (captured[0].size() % BLOCK_SAMPLES == 0) block_complete(captured[0].size() / BLOCK_SAMPLES - 1);
      end
    end
  end

  function automatic longint adc_block();
    return captured[0].size() / BLOCK_SAMPLES;
  endfunction

  function automatic int block_position();
    return captured[0].size() % BLOCK_SAMPLES;
  endfunction

  // partition models, fed the samples of each block that the core processes; the model's loop keeps one
  // code table, so each channel has a model of its own
  fast_correlator models [80];
  bit check_dumps = 1'b0;
  int blocks_processed = 0;

  initial begin
    foreach (models[number]) models[number] = new(TAPS);
  end

  // the first block after the sample reset is written but not processed
  function automatic void block_complete(longint block);
    bit [3:0] samples [BLOCK_SAMPLES];
    if (block == 0) return;
    blocks_processed++;
    if (!check_dumps) return;
    for (int band = 0; band < 4; band++) begin
      for (int n = 0; n < BLOCK_SAMPLES; n++) samples[n] = captured[band][block * BLOCK_SAMPLES + n];
      for (int number = 20 * band; number < 20 * band + 20; number++) begin
        models[number].run_passes(CHANNELS - 1);
        models[number].start_block(samples);
      end
    end
  endfunction

  // tap links, watched at the partitions' pins
  logic link_valid [4];
  logic [63:0] link_data [4];
  assign link_valid[0] = dut.u_band0.tap_valid;
  assign link_valid[1] = dut.u_band1.tap_valid;
  assign link_valid[2] = dut.u_band2.tap_valid;
  assign link_valid[3] = dut.u_band3.tap_valid;
  assign link_data[0] = dut.u_band0.tap_data;
  assign link_data[1] = dut.u_band1.tap_data;
  assign link_data[2] = dut.u_band2.tap_data;
  assign link_data[3] = dut.u_band3.tap_data;

  bit started = 1'b0;
  logic [63:0] message [4][$];
  int notices [4] = '{0, 0, 0, 0};
  int most_cycles = 0;
  int blocks_over = 0;
  int dumps = 0;
  int full_dumps = 0;
  int dumps_compared = 0;
  int dumps_wrong = 0;
  bit enabled [80];
  bit sent [string];
  longint prompt_average [string];
  longint average_i [80];
  longint average_q [80];
  bit averaged [80];

  always @(negedge clk_core) begin
    if (started) begin
      for (int band = 0; band < 4; band++) begin
        if (link_valid[band] === 1'b1) begin
          message[band].push_back(link_data[band]);
          if (message[band][0][63:62] != 2'b00 || message[band].size() == DUMP_BEATS) begin
            take_message(band);
            message[band].delete();
          end
        end else if (link_valid[band] !== 1'b0) begin
          fail($sformatf("band %0d: tap_valid is unknown", band));
        end
      end
    end
  end

  function automatic void take_message(int band);
    logic [63:0] header;
    header = message[band][0];
    case (header[63:62])
      2'b00: take_dump(band);
      2'b10: take_notice(band, int'(header[31:16]), int'(header[15:0]));
      default: fail($sformatf("band %0d: tap message %016h where no gap was made", band, header));
    endcase
  endfunction

  function automatic string dump_key(int number, int block, int sample_index, logic [63:0] phases);
    return $sformatf("%0d %0d %0d %016h", number, block, sample_index, phases);
  endfunction

  function automatic longint limit6(longint value);
    return value > 31 ? 31 : value < -32 ? -32 : value;
  endfunction

  function automatic void take_dump(int band);
    logic [63:0] header;
    logic [63:0] sums;
    int channel;
    int number;
    int found;
    longint prompt_i;
    longint prompt_q;
    string key;
    header = message[band][0];
    channel = int'(header[4:0]);
    number = 20 * band + channel;
    dumps++;

    if (check_dumps && channel >= CHANNELS) begin
      fail($sformatf("band %0d: dump of channel %0d", band, channel));
    end else if (check_dumps) begin
      models[number].run_passes(CHANNELS - 1);
      found = -1;
      foreach (models[number].expected[i]) begin
        if (models[number].expected[i].kind == DUMP) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("band %0d: dump of channel %0d at block %0d sample %0d, which the model does not send", band,
                       channel, header[31:16], header[42:32]));
      end else begin
        dumps_compared++;
        for (int beat = 0; beat < message[band].size(); beat++) begin
          if (message[band][beat] !== models[number].expected[found].beats[beat]) begin
            dumps_wrong++;
            fail($sformatf("band %0d: %s, beat %0d is %016h, expected %016h", band,
                           models[number].expected[found].describe(), beat, message[band][beat],
                           models[number].expected[found].beats[beat]));
            break;
          end
        end
        models[number].expected.delete(found);
      end
    end

    // the receiver keeps full dumps of enabled channels alone
    if (header[6] || channel >= CHANNELS || !enabled[number]) return;
    full_dumps++;
    key = dump_key(number, int'(header[31:16]), int'(header[42:32]), message[band][1]);
    sent[key] = 1'b1;

    // the averaged prompt, merged as the Estimator manual defines it
    sums = message[band][2 + 2 * PROMPT / 3];
    prompt_i = 16 * longint'(signed'(sums[20 * ((2 * PROMPT) % 3) +: 20]));
    sums = message[band][2 + (2 * PROMPT + 1) / 3];
    prompt_q = 16 * longint'(signed'(sums[20 * ((2 * PROMPT + 1) % 3) +: 20]));
    if (!averaged[number]) begin
      average_i[number] = prompt_i;
      average_q[number] = prompt_q;
      averaged[number] = 1'b1;
    end else begin
      if (limit6(prompt_i / 16 >>> 7) * limit6(average_i[number] >>> 11)
          + limit6(prompt_q / 16 >>> 7) * limit6(average_q[number] >>> 11) < 0) begin
        prompt_i = -prompt_i;
        prompt_q = -prompt_q;
      end
      average_i[number] += (prompt_i - average_i[number]) >>> 2;
      average_q[number] += (prompt_q - average_q[number]) >>> 2;
    end
    prompt_average[key] = longint'($sqrt(real'(average_i[number]) ** 2 + real'(average_q[number]) ** 2));
  endfunction

  function automatic void take_notice(int band, int block, int cycles);
    if (block != notices[band]) fail($sformatf("band %0d: block notice of block %0d, expected block %0d", band, block,
                                               notices[band]));
    notices[band] = block + 1;
    if (cycles > most_cycles) most_cycles = cycles;
    if (cycles > BLOCK_LIMIT) begin
      blocks_over++;
      fail($sformatf("band %0d: block %0d took %0d cycles, above %0d", band, block, cycles, BLOCK_LIMIT));
    end
    if (!check_dumps) return;

    // every dump of the block must have arrived before its notice
    for (int number = 20 * band; number < 20 * band + 20; number++) begin
      models[number].run_passes(CHANNELS - 1);
      for (int i = models[number].expected.size() - 1; i >= 0; i--) begin
        if (models[number].expected[i].kind == DUMP && models[number].expected[i].block <= block) begin
          fail($sformatf("band %0d: %s never arrived", band, models[number].expected[i].describe()));
          models[number].expected.delete(i);
        end
      end
    end
  endfunction

  // measurement stream, with meas_ready held high
  logic [63:0] record [5];
  int beat_count = 0;
  int records = 0;
  int channel_records [80];
  longint record_sum [80][$];
  longint record_prompt [80][$];
  longint record_delay [80][$];

  always @(negedge clk_core) begin
    if (started && meas_valid === 1'b1) begin
      record[beat_count] = meas_data;
      beat_count++;
      if (beat_count == 5) begin
        take_record();
        beat_count = 0;
      end
    end else if (beat_count != 0) begin
      fail("record beats are not back to back");
      beat_count = 0;
    end
  end

  function automatic void take_record();
    int number;
    string key;
    number = int'(record[0][59:53]);
    records++;
    if (record[0][63:60] != 4'b1010) begin
      fail($sformatf("record starts with %016h", record[0]));
      return;
    end
    if (number >= 80 || !enabled[number] || record[0][52] !== 1'b1) begin
      fail($sformatf("record of channel %0d generation %0d, which is not enabled", number, record[0][52]));
      return;
    end

    // a fit sees one merged dump, so the record's side data are those of one kept dump
    key = dump_key(number, int'(record[0][51:36]), int'(record[0][35:25]), record[1]);
    if (!sent.exists(key)) begin
      fail($sformatf("record of channel %0d at block %0d sample %0d carries side data of no dump that was kept",
                     number, record[0][51:36], record[0][35:25]));
      return;
    end
    channel_records[number]++;
    record_sum[number].push_back(longint'(record[2][23:0]) + longint'(record[3][47:24]));
    record_prompt[number].push_back(prompt_average[key]);
    record_delay[number].push_back(longint'(signed'(record[2][47:24])));
  endfunction

  // register port
  task automatic reg_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data);
    int waited = 0;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < 5000) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address 0x%04h", address));
      finish_run();
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge clk_reg);
  endtask

  task automatic reg_write_word(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(bit [15:0] address, output bit [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic start_up();
    repeat (10) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    started = 1'b1;
    repeat (4) @(negedge clk_adc);
    rst_adc_n = 1'b1;
    reg_expect_id();
    while (capture_offset < 0) @(posedge clk_adc);
  endtask

  task automatic reg_expect_id();
    bit [31:0] value;
    reg_read_word(REG_ID, value);
    if (value != 32'h5643_0002) fail($sformatf("ID reads 0x%08h", value));
  endtask

  function automatic bit [31:0] rate_for(int length, int period_samples);
    return 32'((longint'(length) << 32) / period_samples);
  endfunction

  function automatic int spacing_for(int spacing_samples, bit [31:0] code_rate);
    return int'((longint'(spacing_samples) * longint'(code_rate) + (longint'(1) << 19)) >>> 20);
  endfunction

  // A source is made once the first sample of its channel's first block is known, so that its prompt
  // wraps at first_wrap of that block and its carrier starts at the replica's.
  function automatic void make_source(int number, int length, bit [31:0] code_rate, bit [31:0] carrier_rate,
                                      int amplitude, longint block, int first_wrap);
    signal_emitter source;
    longint steps;
    longint code;
    source = new(length, FIRST_MASK, 14'(number * 97 + 5), SECOND_MASK, 14'(number * 61 + 11));
    steps = capture_offset + block * BLOCK_SAMPLES - driven;
    code = source.wrap - longint'(code_rate) * first_wrap - (longint'(code_rate) * steps) % source.wrap;
    while (code < 0) code += source.wrap;
    source.code = code % source.wrap;
    source.code_rate = code_rate;
    source.carrier_rate = carrier_rate;
    source.carrier = 32'(number) * 32'h0913_5731 - 32'(steps) * carrier_rate;
    source.amplitude = amplitude;
    source_origin[number] = driven;
    source_code[number] = source.code;
    source_carrier[number] = source.carrier;
    sources[number] = source;
  endfunction

  // configuration words with the prompt on the signal at the first sample of a block
  function automatic void derive_words(int number, int spacing_samples, longint block, output bit [31:0] words [8]);
    signal_emitter source;
    longint steps;
    longint tap0;
    bit [13:0] state1;
    bit [13:0] state2;
    source = sources[number];
    steps = capture_offset + block * BLOCK_SAMPLES - source_origin[number];
    tap0 = (source_code[number] + (longint'(source.code_rate) * steps) % source.wrap
            - (longint'(PROMPT * spacing_samples) * longint'(source.code_rate)) % source.wrap) % source.wrap;
    if (tap0 < 0) tap0 += source.wrap;
    source.states_at(int'(tap0 >>> 32), state1, state2);
    words[0] = source_carrier[number] + 32'(steps) * source.carrier_rate;
    words[1] = tap0[31:0];
    words[2] = source.carrier_rate;
    words[3] = source.code_rate;
    words[4] = {2'b00, 14'(source.chips.size()), 2'b00, 14'(tap0 >>> 32)};
    words[5] = {2'b00, state2, 2'b00, state1};
    words[6] = {2'b00, source.seed1, 2'b00, source.mask1};
    words[7] = {2'(spacing_samples - 1), source.seed2, 2'b00, source.mask2};
  endfunction

  // Every channel is configured, then all are enabled inside one block, at least 200 samples from its start
  // and 148 from its end, so their first block is the one given.
  task automatic start_channels(int numbers [$], int spacing_of [4], longint block);
    bit [31:0] words [8];
    int band;
    int channel;
    foreach (numbers[i]) begin
      band = numbers[i] / 20;
      channel = numbers[i] % 20;
      derive_words(numbers[i], spacing_of[band], block, words);
      for (int w = 0; w < 8; w++) begin
        reg_write_word(REG_CONFIG | 16'(band << 8) | 16'(channel << 3) | 16'(w), words[w]);
        models[numbers[i]].update({3'd1, 5'(channel), 1'b0, 3'(w), 20'd0, words[w]});
      end
    end
    if (adc_block() > block || (adc_block() == block && block_position() > 200)) begin
      fail($sformatf("bench: the configuration ended in block %0d at sample %0d, past block %0d", adc_block(),
                     block_position(), block));
      finish_run();
    end
    while (adc_block() < block || block_position() < 200) @(posedge clk_adc);
    foreach (numbers[i]) begin
      band = numbers[i] / 20;
      channel = numbers[i] % 20;
      reg_write_word(REG_CONTROL | 16'(band << 5) | 16'(channel), 32'd1);
      models[numbers[i]].update({3'd2, 5'(channel), 56'd0});
      enabled[numbers[i]] = 1'b1;
    end
    if (adc_block() != block || block_position() > BLOCK_SAMPLES - 148) begin
      fail($sformatf("bench: the enables ended in block %0d at sample %0d", adc_block(), block_position()));
      finish_run();
    end
  endtask

  // Every channel of the loaded bands runs a code of about one block, its period one sample longer than
  // that of the channel before, so the epochs move through the block in pass order. The estimator then
  // falls behind and its queue meets the dumps of a band channel by channel.
  task automatic test_estimator_load();
    localparam int LENGTH = 511;
    localparam int BLOCKS = 18;
    int bands;
    int numbers [$];
    int spacing_of [4];
    int spacing [4];
    longint block;
    longint blocks_before;
    bit [31:0] value;
    int most_read;
    int deadline;
    if (!$value$plusargs("bands=%d", bands)) bands = 4;
    check_dumps = 1'b1;
    start_up();
    reg_write_word(REG_LOOPS, 32'h1F1F_1F1F);
    for (int band = 0; band < 4; band++) begin
      spacing_of[band] = band + 1;
      spacing[band] = spacing_for(band + 1, rate_for(LENGTH, 2110));
    end
    reg_write_word(REG_SPACING01, 32'(spacing[1]) << 16 | 32'(spacing[0]));
    reg_write_word(REG_SPACING23, 32'(spacing[3]) << 16 | 32'(spacing[2]));

    // the enable block leaves time for 640 configuration writes
    block = adc_block() + 5;
    for (int number = 0; number < 20 * bands; number++) begin
      make_source(number, LENGTH, rate_for(LENGTH, 2100 + number % 20), 32'(number * 32'h0001_3579) - 32'h0028_0000,
                  10, block, 300 + (number * 23) % 1600);
      numbers.push_back(number);
    end
    start_channels(numbers, spacing_of, block);

    // BLOCKCYC read and cleared once a block, 300 samples after each block-ready event
    blocks_before = blocks_processed;
    most_read = 0;
    while (blocks_processed < blocks_before + BLOCKS) begin
      while (block_position() != 300) @(posedge clk_adc);
      reg_read_word(REG_BLOCKCYC, value);
      reg_write_word(REG_BLOCKCYC, 32'd0);
      $display("BLOCKCYC %0d, read in block %0d", value, blocks_processed - 1);
      if (value > most_read) most_read = int'(value);
      if (value > BLOCK_LIMIT) fail($sformatf("BLOCKCYC reads %0d, above %0d", value, BLOCK_LIMIT));
    end

    // the last block's notices
    deadline = 0;
    while (deadline < 20000 && (notices[0] < blocks_processed - 1 || notices[1] < blocks_processed - 1
                                || notices[2] < blocks_processed - 1 || notices[3] < blocks_processed - 1)) begin
      @(posedge clk_core);
      deadline++;
    end
    foreach (notices[band]) begin
      if (notices[band] < blocks_processed - 1) fail($sformatf("band %0d sent %0d block notices for %0d blocks", band,
                                                               notices[band], blocks_processed - 1));
    end
    reg_read_word(REG_DROPPED, value);
    if (value != 0) fail($sformatf("DROPPED reads %0d with meas_ready held high", value));

    $display("estimator load: %0d channels, %0d blocks, most cycles %0d in block notices and %0d in BLOCKCYC, %0d blocks over %0d",
             20 * bands, notices[0], most_cycles, most_read, blocks_over, BLOCK_LIMIT);
    $display("estimator load: %0d dumps, %0d of them compared and %0d wrong, %0d full dumps kept, %0d records",
             dumps, dumps_compared, dumps_wrong, full_dumps, records);
    if (dumps_compared < 15 * bands * BLOCKS) fail($sformatf("only %0d dumps were compared with the model", dumps_compared));
    if (records >= full_dumps) fail($sformatf("%0d records for %0d kept dumps: the estimator kept up", records, full_dumps));
  endtask

  // one strong path at a tap spacing of 0.1 chip, with every setting but that spacing as the reset left it
  task automatic test_narrow_spacing();
    localparam int NUMBER = 5;
    localparam int RECORDS = 3;
    localparam bit [31:0] CODE_RATE = 32'h0664_CCCD;
    bit [31:0] settings [4];
    int numbers [$];
    int spacing_of [4] = '{4, 4, 4, 4};
    int spacing;
    longint block;
    check_dumps = 1'b0;
    start_up();
    for (int i = 0; i < 4; i++) reg_read_word(REG_STEPS + 16'(i), settings[i]);
    $display("settings after reset: 0x%08h 0x%08h 0x%08h 0x%08h", settings[0], settings[1], settings[2], settings[3]);
    spacing = spacing_for(4, CODE_RATE);
    reg_write_word(REG_SPACING01, settings[1] & 32'hFFFF_F000 | 32'(spacing));
    block = adc_block() + 2;
    make_source(NUMBER, 1023, CODE_RATE, 32'h0012_0000, 4, block, 600);
    numbers.push_back(NUMBER);
    start_channels(numbers, spacing_of, block);
    while (channel_records[NUMBER] < RECORDS) @(posedge clk_adc);

    // Both paths lie on the one peak, so together they must carry about the prompt's amplitude. A fit whose
    // steps overshoot is clipped at zero and models none of it, and more than twice the prompt is a fit
    // that ran away.
    for (int i = 0; i < RECORDS; i++) begin
      $display("narrow spacing: spacing %0d, record %0d: a0 + a1 %0d, prompt average %0d, tau0 %0d", spacing, i,
               record_sum[NUMBER][i], record_prompt[NUMBER][i], record_delay[NUMBER][i]);
      if (2 * record_sum[NUMBER][i] < record_prompt[NUMBER][i] || record_sum[NUMBER][i] > 2 * record_prompt[NUMBER][i]) begin
        fail($sformatf("record %0d: a0 + a1 is %0d for a prompt average of %0d", i, record_sum[NUMBER][i],
                       record_prompt[NUMBER][i]));
      end
    end
  endtask

  // register reads around resets, checked against the Interface manual's register map
  localparam bit [31:0] ID_WORD = 32'h5643_0002;
  localparam bit [31:0] SETTINGS_RESET [4] = '{32'h0400_0EB8, 32'h0400_0400, 32'h0400_0400, 32'h1F06_0D09};
  localparam bit [31:0] SETTINGS_BITS [4] = '{32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h1F1F_1F1F};

  bit watch_port = 1'b0;
  bit request_open = 1'b0;
  bit ack_awaited = 1'b0;
  bit read_open = 1'b0;
  bit [15:0] read_address;
  bit [31:0] read_expected;
  bit [31:0] read_seen;
  bit [31:0] settings_now [4];
  int reads_checked = 0;
  int register_resets = 0;
  int core_resets = 0;
  int resets_waiting = 0;
  string trial_note = "";
  bit read_wrong = 1'b0;
  bit rise_timed = 1'b0;
  int wrong_reads = 0;
  int stray_acknowledges = 0;
  int early_acknowledges = 0;

  // The sample reset is held, so no block is written and STATUS, DROPPED and BLOCKCYC stay at 0.
  function automatic bit [31:0] register_value(bit [15:0] address);
    if (address == REG_ID) return ID_WORD;
    if (address >= REG_STEPS && address <= REG_LOOPS) return settings_now[address - REG_STEPS];
    return 32'd0;
  endfunction

  always @(negedge clk_reg) begin
    if (reg_ack === 1'b1 && read_open) read_seen = reg_rdata;
    if (watch_port) begin
      if (reg_ack !== 1'b0 && (rst_reg_n !== 1'b1 || rst_core_n !== 1'b1)) begin
        fail($sformatf("reg_ack is %b during a reset%s", reg_ack, trial_note));
      end else if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        fail({"reg_ack is unknown", trial_note});
      end else if (reg_ack === 1'b1 && !request_open) begin
        fail({"reg_ack is high with no request", trial_note});
      end else if (reg_ack === 1'b1 && read_open && reg_rdata !== read_expected) begin
        if (!read_wrong) wrong_reads++;
        read_wrong = 1'b1;
        fail($sformatf("read of 0x%04h gives 0x%08h, expected 0x%08h%s", read_address, reg_rdata, read_expected,
                       trial_note));
      end
    end
  end

  // acknowledge latency, in rising clk_reg edges from the first that samples reg_req high to the one at
  // which reg_ack rises, both included
  localparam int CORE_CYCLES = 6;
  localparam longint NEVER = longint'(1) << 40;
  localparam string RESET_END [3] = '{"rst_core_n ends", "rst_reg_n ends", "the later of the two ends"};

  longint reg_edges = 0;
  real reg_rise_time = 0.0;
  real core_rise_time = 0.0;
  longint request_edge = 0;
  longint core_pass_edge = NEVER;
  longint register_pass_edge = NEVER;
  longint core_release_edge = 0;
  longint register_release_edge = 0;
  int core_high_edges = 0;
  int register_high_edges = 0;
  int acknowledges_timed = 0;
  int latency_kind = -1;
  longint latency_event_edge = 0;
  int latency_least [3][5];
  int latency_most [3][5];
  int latency_count [3][5];
  longint ack_fall_edge = 0;
  int acknowledges_bounded = 0;
  int late_acknowledges = 0;
  int unbounded_after_ack = 0;

  always @(posedge clk_reg) begin
    reg_edges++;
    reg_rise_time = $realtime;
    if (reg_req === 1'b1 && request_edge == 0) request_edge = reg_edges;
    if (rst_reg_n === 1'b1) begin
      register_high_edges++;
      if (register_high_edges == 5) register_pass_edge = reg_edges;
    end
  end

  always @(posedge clk_core) begin
    core_rise_time = $realtime;
    if (rst_core_n === 1'b1) begin
      core_high_edges++;
      if (core_high_edges == 2) core_pass_edge = reg_edges + 5;
    end
  end

  // A pulse can lie between two clock edges, so the counts restart on the reset's own edge.
  always @(negedge rst_reg_n) begin
    register_high_edges = 0;
    register_pass_edge = NEVER;
  end

  always @(negedge rst_core_n) begin
    core_high_edges = 0;
    core_pass_edge = NEVER;
  end

  always @(posedge rst_reg_n) register_release_edge = reg_edges;
  always @(posedge rst_core_n) core_release_edge = reg_edges;
  always @(negedge reg_ack) ack_fall_edge = reg_edges;

  // most cycles of an ID, STATUS, DROPPED, BLOCKCYC or settings read, at the two grades only
  function automatic int plain_read_most();
    if (core_period > 6.24 && core_period < 6.26) return 6;
    if (core_period > 7.26 && core_period < 7.28) return 7;
    return 0;
  endfunction

  // cycles added after a reset ends
  function automatic int reset_cycles_most(int kind, int cycle);
    if (kind == 0) return 5 - cycle;
    return cycle < 4 ? 4 - cycle : 0;
  endfunction

  // judged 0.1 ns after the rise, past any glitch between two flops of one edge
  always @(posedge reg_ack) begin
    #0.1;
    if (watch_port && reg_ack === 1'b1) time_acknowledge();
  end

  // The register side passes a request to the core no earlier than one edge after it first samples it, the
  // fifth edge at which rst_reg_n is high and the fifth edge after the second rising clk_core edge at which
  // rst_core_n is high. The core's cycles and the three edges of the return follow.
  function automatic void time_acknowledge();
    longint pass_edge;
    longint earliest;
    int latency;
    int cycle;
    int most;
    if (!ack_awaited || reg_req !== 1'b1) begin
      stray_acknowledges++;
      fail($sformatf("reg_ack rises at rising clk_reg edge %0d with no request open%s", reg_edges, trial_note));
      return;
    end
    pass_edge = request_edge + 1;
    if (core_pass_edge > pass_edge) pass_edge = core_pass_edge;
    if (register_pass_edge > pass_edge) pass_edge = register_pass_edge;
    earliest = pass_edge + longint'($floor((CORE_CYCLES - 1) * core_period / REG_PERIOD)) + 3;
    latency = int'(reg_edges - request_edge + 1);
    acknowledges_timed++;
    rise_timed = 1'b1;
    if (pass_edge >= NEVER || reg_edges < earliest) early_acknowledges++;
    if (pass_edge >= NEVER) begin
      fail($sformatf("0x%04h acknowledged after %0d cycles, before the register side can take a request%s", reg_addr,
                     latency, trial_note));
    end else if (reg_edges < earliest) begin
      fail($sformatf("0x%04h acknowledged after %0d cycles, the earliest is %0d%s", reg_addr, latency,
                     earliest - request_edge + 1, trial_note));
    end
    if (latency_kind < 0) return;
    cycle = int'(request_edge - latency_event_edge);
    if (cycle < 1 || cycle > 4) return;
    if (latency_count[latency_kind][cycle] == 0 || latency < latency_least[latency_kind][cycle]) begin
      latency_least[latency_kind][cycle] = latency;
    end
    if (latency_count[latency_kind][cycle] == 0 || latency > latency_most[latency_kind][cycle]) begin
      latency_most[latency_kind][cycle] = latency;
    end
    latency_count[latency_kind][cycle]++;

    // upper bound after a single reset
    // A read raised in the first two cycles after reg_ack falls takes cycles of its own, and how they add to
    // those of a reset is not stated, so it is left unbounded. So is a read after overlapping resets.
    if (latency_kind == 2 || reg_write || reg_addr > REG_LOOPS || plain_read_most() == 0) return;
    if (request_edge - ack_fall_edge <= 2) begin
      unbounded_after_ack++;
      return;
    end
    most = plain_read_most() + reset_cycles_most(latency_kind, cycle);
    acknowledges_bounded++;
    if (latency > most) begin
      late_acknowledges++;
      fail($sformatf("0x%04h acknowledged after %0d cycles, raised in cycle %0d after %s, the most is %0d%s", reg_addr,
                     latency, cycle, RESET_END[latency_kind], most, trial_note));
    end
  endfunction

  // requests are raised and dropped on falling edges of clk_reg
  task automatic raise_request(bit write, bit [15:0] address, bit [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_edge = 0;
    rise_timed = 1'b0;
    read_wrong = 1'b0;
    request_open = 1'b1;
    ack_awaited = 1'b1;
    read_open = !write;
    read_address = address;
    read_expected = register_value(address);
  endtask

  // returns on the falling edge at which reg_ack is first seen low again
  task automatic complete_request();
    int waited = 0;
    while (ack_awaited && reg_ack !== 1'b1) begin
      if (waited == 2000) begin
        fail($sformatf("no acknowledge for address 0x%04h", reg_addr));
        finish_run();
      end
      @(negedge clk_reg);
      waited++;
    end
    if (ack_awaited) begin
      if (!rise_timed) fail($sformatf("0x%04h taken by a reg_ack that did not rise for it%s", reg_addr, trial_note));
      ack_awaited = 1'b0;
      reg_req = 1'b0;
      if (read_open) reads_checked++;
      if (reg_write && reg_addr >= REG_STEPS && reg_addr <= REG_LOOPS) begin
        settings_now[reg_addr - REG_STEPS] = reg_wdata & SETTINGS_BITS[reg_addr - REG_STEPS];
      end
    end
    while (reg_ack !== 1'b0) @(negedge clk_reg);
    request_open = 1'b0;
    read_open = 1'b0;
  endtask

  task automatic checked_read(bit [15:0] address);
    @(negedge clk_reg);
    raise_request(1'b0, address, 32'd0);
    complete_request();
  endtask

  task automatic checked_write(bit [15:0] address, bit [31:0] data);
    @(negedge clk_reg);
    raise_request(1'b1, address, data);
    complete_request();
  endtask

  // each read raised in the first cycle in which the previous acknowledge is low, or gap cycles later
  task automatic read_sequence(bit [15:0] addresses [$], int gap);
    @(negedge clk_reg);
    foreach (addresses[i]) begin
      raise_request(1'b0, addresses[i], 32'd0);
      complete_request();
      repeat (gap) @(negedge clk_reg);
    end
  endtask

  // A reset pulse starts delay ns after a read of first is raised. The requester either holds the request
  // through it, or drops it as the reset starts and reads second after the reset.
  task automatic read_across_reset(bit core, real delay, real length, bit hold, bit [15:0] first, bit [15:0] second);
    @(negedge clk_reg);
    raise_request(1'b0, first, 32'd0);
    fork
      complete_request();
      begin
        #(delay);
        if (ack_awaited) resets_waiting++;
        if (core) begin
          rst_core_n = 1'b0;
          core_resets++;
          settings_now = SETTINGS_RESET;
          if (ack_awaited) read_expected = register_value(first);
        end else begin
          rst_reg_n = 1'b0;
          register_resets++;
        end
        if (!hold && ack_awaited) begin
          reg_req = 1'b0;
          ack_awaited = 1'b0;
          read_open = 1'b0;
        end
        #(length < 1.0 ? length / 2.0 : 0.5);
        if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b just after the %s reset starts", reg_ack,
                                             core ? "core" : "register"));
        #(length < 1.0 ? length / 2.0 : length - 0.5);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
      end
    join
    repeat (2) @(negedge clk_reg);
    if (!hold) checked_read(second);
  endtask

  // short reset pulses
  localparam real EDGE_MARGIN = 0.2;
  localparam bit [15:0] DROPPED_ADDRESS [6] = '{REG_ID, REG_STEPS, REG_LOOPS, REG_SPACING23, REG_SPACING01, REG_ID};
  localparam bit [15:0] NEXT_ADDRESS [6] = '{REG_STEPS, REG_ID, REG_SPACING01, REG_LOOPS, REG_STATUS, REG_SPACING23};
  localparam bit NEXT_WRITE [6] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};

  int short_trials [3] = '{0, 0, 0};
  real release_phase_least = REG_PERIOD;
  real release_phase_most = 0.0;
  real core_offset_least = REG_PERIOD;
  real core_offset_most = 0.0;

  // A pulse holds the falling clk_reg edge of its first cycle and ends before the next rising edge, or with
  // across set, in the first half of the cycle after it. Its release lies in this window after the
  // first cycle's rising edge.
  function automatic real earliest_release(real width, bit across);
    if (across) return REG_PERIOD + EDGE_MARGIN;
    return (width > 10.0 ? width : 10.0) + EDGE_MARGIN;
  endfunction

  function automatic real latest_release(real width, bit across);
    if (across) return 10.0 + width - EDGE_MARGIN;
    return (width < 10.0 ? 10.0 + width : REG_PERIOD) - EDGE_MARGIN;
  endfunction

  function automatic real edge_distance(real moment, real edge_time, real period);
    real phase;
    phase = moment - edge_time;
    phase -= period * $floor(phase / period);
    return phase < period - phase ? phase : period - phase;
  endfunction

  // A reset edge within 50 ps of a clock edge is moved 100 ps later, so that the bench and the
  // synchronizers take the same order of the two.
  function automatic real clear_of_edges(real moment);
    for (int attempt = 0; attempt < 4; attempt++) begin
      if (edge_distance(moment, core_rise_time, core_period) < 0.05
          || edge_distance(moment, reg_rise_time, REG_PERIOD) < 0.05) moment += 0.1;
    end
    return moment;
  endfunction

  // With offset below zero the release is placed at phase of the window, otherwise offset after the
  // first rising clk_core edge that puts it in the window.
  function automatic void place_pulse(real first_rise, real width, bit across, real phase, real offset,
                                      output real rise_time, output real release_time);
    real low;
    real high;
    real edge_time;
    low = earliest_release(width, across);
    high = latest_release(width, across);
    rise_time = first_rise;
    if (offset < 0.0) begin
      release_time = clear_of_edges(rise_time + low + (high - low) * phase);
      return;
    end
    forever begin
      edge_time = core_rise_time + core_period * $ceil((rise_time + low - offset - core_rise_time) / core_period);
      if (edge_time + offset < rise_time + high) begin
        release_time = edge_time + offset;
        return;
      end
      rise_time += REG_PERIOD;
    end
  endfunction

  task automatic core_pulse(real start, real stop);
    #(start - $realtime);
    rst_core_n = 1'b0;
    settings_now = SETTINGS_RESET;
    core_resets++;
    #(stop - start);
    rst_core_n = 1'b1;
  endtask

  task automatic register_pulse(real start, real stop);
    #(start - $realtime);
    rst_reg_n = 1'b0;
    register_resets++;
    #(stop - start);
    rst_reg_n = 1'b1;
  endtask

  task automatic await_acknowledge_low();
    int waited = 0;
    while (reg_ack !== 1'b0) begin
      if (waited == 100) begin
        fail({"reg_ack stays high after the reset", trial_note});
        finish_run();
      end
      @(negedge clk_reg);
      waited++;
    end
  endtask

  // A read is raised age cycles before the falling edge inside the pulse and dropped on that edge. Once
  // reg_ack is seen low after the pulse, delay cycles pass before a request to another address.
  task automatic short_reset_trial(int kind, real width, bit across, real phase, real offset, int age, int delay,
                                  int pair);
    bit [15:0] dropped;
    bit [15:0] next;
    bit write;
    bit [31:0] data;
    real rise_time;
    real release_time;
    real core_start;
    real core_stop;
    real register_start;
    real register_stop;
    real last_release;
    real core_offset;
    real release_phase;
    string pulse_note;
    dropped = DROPPED_ADDRESS[pair];
    next = NEXT_ADDRESS[pair];
    write = NEXT_WRITE[pair];
    data = 32'(short_trials[kind] + 1) * 32'h0105_0709 ^ 32'h0A5C_3E61;
    if (!write && next >= REG_STEPS && next <= REG_LOOPS) checked_write(next, ~data);

    // pulse placement
    @(negedge clk_reg);
    place_pulse(reg_rise_time + REG_PERIOD * age, width, across, phase, offset, rise_time, release_time);
    core_start = clear_of_edges(release_time - width);
    core_stop = release_time;
    register_start = core_start;
    register_stop = core_stop;
    if (kind == 2 && pair % 2 == 0) begin
      register_start = core_start + width / 2.0;
      register_stop = release_time + 1.7;
      if (!across && register_stop > rise_time + REG_PERIOD - EDGE_MARGIN) begin
        register_stop = rise_time + REG_PERIOD - EDGE_MARGIN;
      end
    end else if (kind == 2) begin
      register_start = core_start - 1.3;
      if (!across && register_start < rise_time + EDGE_MARGIN) register_start = rise_time + EDGE_MARGIN;
      register_stop = release_time - width / 3.0;
    end
    register_start = clear_of_edges(register_start);
    register_stop = clear_of_edges(register_stop);
    last_release = kind == 1 || (kind == 2 && register_stop > core_stop) ? register_stop : core_stop;
    core_offset = last_release - core_rise_time;
    core_offset -= core_period * $floor(core_offset / core_period);
    release_phase = last_release - rise_time;
    release_phase -= REG_PERIOD * $floor(release_phase / REG_PERIOD);
    if (release_phase < release_phase_least) release_phase_least = release_phase;
    if (release_phase > release_phase_most) release_phase_most = release_phase;
    if (core_offset < core_offset_least) core_offset_least = core_offset;
    if (core_offset > core_offset_most) core_offset_most = core_offset;
    pulse_note = $sformatf(" (rising clk_reg edge at %0.3f ns", rise_time);
    if (kind != 1) begin
      pulse_note = {pulse_note, $sformatf(", rst_core_n low from %0.3f to %0.3f ns after it", core_start - rise_time,
                                          core_stop - rise_time)};
    end
    if (kind != 0) begin
      pulse_note = {pulse_note, $sformatf(", rst_reg_n low from %0.3f to %0.3f ns after it", register_start - rise_time,
                                          register_stop - rise_time)};
    end
    pulse_note = {pulse_note, $sformatf(", released %0.3f ns after a rising clk_core edge", core_offset),
                  $sformatf(", read of 0x%04h dropped %0d cycle%s after it was raised", dropped, age,
                            age == 1 ? "" : "s")};
    trial_note = {pulse_note, ")"};

    // dropped read and pulse
    while ($realtime < rise_time + 10.0 - REG_PERIOD * age - 1.0) @(negedge clk_reg);
    raise_request(1'b0, dropped, 32'd0);
    fork
      if (kind != 1) core_pulse(core_start, core_stop);
      if (kind != 0) register_pulse(register_start, register_stop);
      begin
        repeat (age) @(negedge clk_reg);
        if (rst_core_n !== 1'b0 && rst_reg_n !== 1'b0) begin
          fail({"bench: the read was dropped outside the reset", trial_note});
        end
        reg_req = 1'b0;
        ack_awaited = 1'b0;
        read_open = 1'b0;
        request_open = 1'b0;
      end
    join
    short_trials[kind]++;

    // next request, raised with reg_ack low
    @(negedge clk_reg);
    await_acknowledge_low();
    repeat (delay) @(negedge clk_reg);
    await_acknowledge_low();
    latency_kind = kind;
    latency_event_edge = kind == 1 || (kind == 2 && register_release_edge > core_release_edge) ? register_release_edge
                                                                                              : core_release_edge;
    trial_note = {pulse_note, $sformatf(", %s of 0x%04h raised in cycle %0d after the release)",
                                        write ? "write" : "read", next, reg_edges - latency_event_edge + 1)};
    raise_request(write, next, data);
    complete_request();
    latency_kind = -1;
    if (write) checked_read(next);
    trial_note = "";
  endtask

  // Pulses across a rising clk_reg edge are released in the first half of a cycle, so a request can be
  // raised in the first cycle after them.
  task automatic short_reset_sweep(int kind);
    real widths [10] = '{4.5, 6.0, 8.3, 10.5, 12.0, 14.0, 16.0, 12.0, 16.0, 19.5};
    real offsets [3];
    int trial = 0;
    offsets = '{0.1, 0.35 * core_period, 0.7 * core_period};
    foreach (widths[w]) begin
      for (int placement = 0; placement < 7; placement++) begin
        for (int delay = 0; delay < 5; delay++) begin
          short_reset_trial(kind, widths[w], w >= 7, (placement + 0.5) / 4.0,
                            placement < 4 ? -1.0 : offsets[placement - 4], 1 + trial % 4, delay, (trial / 4) % 6);
          trial++;
        end
      end
    end
  endtask

  // settings writes dropped during a core reset
  int dropped_writes [2] = '{0, 0};
  int writes_after_reset = 0;
  int settings_kept = 0;

  // The write is raised on the falling edge at raise_time and dropped age falling edges later, while
  // rst_core_n is low. The setting is then read back, and must hold its reset word.
  task automatic drop_write_in_core_reset(bit [15:0] setting, bit [31:0] earlier, bit [31:0] data, real raise_time,
                                          int age, real start, real stop, string note);
    real drop_time;
    trial_note = {note, ")"};
    fork
      core_pulse(start, stop);
      begin
        while ($realtime < raise_time - 1.0) @(negedge clk_reg);
        raise_request(1'b1, setting, data);
        repeat (age) @(negedge clk_reg);
        if (rst_core_n !== 1'b0) fail({"bench: the write was dropped outside the core reset", trial_note});
        drop_time = $realtime;
        reg_req = 1'b0;
        ack_awaited = 1'b0;
        request_open = 1'b0;
      end
    join

    @(negedge clk_reg);
    await_acknowledge_low();
    trial_note = $sformatf({"%s, write of 0x%08h to 0x%04h raised %0d cycle%s before the falling clk_reg edge at",
                            " %0.3f ns and dropped on it)"}, note, data, setting, age, age == 1 ? "" : "s", drop_time);
    raise_request(1'b0, setting, 32'd0);
    complete_request();
    if (read_seen == data) writes_after_reset++;
    if (read_seen == earlier) settings_kept++;
    trial_note = "";
  endtask

  function automatic void dropped_write_words(int number, bit [15:0] setting, output bit [31:0] earlier,
                                              output bit [31:0] data);
    bit [31:0] bits;
    bit [31:0] reset_word;
    bits = SETTINGS_BITS[setting - REG_STEPS];
    reset_word = SETTINGS_RESET[setting - REG_STEPS];
    earlier = (32'(number + 1) * 32'h0107_0305 ^ 32'h0555_0AAA) & bits;
    if (earlier == reset_word) earlier ^= 32'h0000_0001;
    data = ~earlier & bits;
    if (data == reset_word) data ^= 32'h0000_0002;
  endfunction

  // one or two clk_core cycles between two rising clk_reg edges, holding the falling edge
  task automatic dropped_write_trial(real width, real phase, real offset, int age, bit [15:0] setting);
    bit [31:0] earlier;
    bit [31:0] data;
    real rise_time;
    real release_time;
    real core_start;
    real core_offset;
    dropped_write_words(dropped_writes[0], setting, earlier, data);
    checked_write(setting, earlier);

    @(negedge clk_reg);
    place_pulse(reg_rise_time + REG_PERIOD * age, width, 1'b0, phase, offset, rise_time, release_time);
    core_start = clear_of_edges(release_time - width);
    core_offset = release_time - core_rise_time;
    core_offset -= core_period * $floor(core_offset / core_period);
    drop_write_in_core_reset(setting, earlier, data, rise_time + 10.0 - REG_PERIOD * age, age, core_start,
                             release_time,
                             $sformatf({" (rising clk_reg edge at %0.3f ns, rst_core_n low from %0.3f to %0.3f ns",
                                        " after it, released %0.3f ns after a rising clk_core edge"}, rise_time,
                                       core_start - rise_time, release_time - rise_time, core_offset));
    dropped_writes[0]++;
  endtask

  // The long reset either starts just before the falling edge of the drop or ends just after it.
  task automatic long_dropped_write_trial(real length, bit last, int age, bit [15:0] setting);
    bit [31:0] earlier;
    bit [31:0] data;
    real drop_time;
    real start;
    real stop;
    dropped_write_words(dropped_writes[0] + dropped_writes[1], setting, earlier, data);
    checked_write(setting, earlier);

    @(negedge clk_reg);
    drop_time = $realtime + REG_PERIOD * (age + 1 + $ceil(length / REG_PERIOD));
    start = clear_of_edges(last ? drop_time + 4.3 - length : drop_time - 13.7);
    stop = clear_of_edges(start + length);
    drop_write_in_core_reset(setting, earlier, data, drop_time - REG_PERIOD * age, age, start, stop,
                             $sformatf(" (rst_core_n low from %0.3f to %0.3f ns", start, stop));
    dropped_writes[1]++;
  endtask

  task automatic dropped_write_sweep(real long_reset_ns);
    real offsets [3];
    real lengths [2];
    int trial = 0;
    offsets = '{0.1, 0.35 * core_period, 0.7 * core_period};
    lengths = '{long_reset_ns, 250.0};
    for (int step = 0; step < 5; step++) begin
      for (int placement = 0; placement < 7; placement++) begin
        for (int age = 1; age <= 4; age++) begin
          dropped_write_trial(core_period * (1.0 + step / 4.0), (placement + 0.5) / 4.0,
                              placement < 4 ? -1.0 : offsets[placement - 4], age, REG_STEPS + 16'(trial % 4));
          trial++;
        end
      end
    end
    foreach (lengths[i]) begin
      for (int last = 0; last < 2; last++) begin
        for (int age = 1; age <= 4; age++) begin
          long_dropped_write_trial(lengths[i], last, age, REG_STEPS + 16'(trial % 4));
          trial++;
        end
      end
    end
  endtask

  function automatic string latency_figures(int kind);
    string text = "";
    for (int cycle = 1; cycle <= 4; cycle++) begin
      if (latency_count[kind][cycle] == 0) begin
        text = {text, $sformatf(", cycle %0d: none", cycle)};
      end else begin
        text = {text, $sformatf(", cycle %0d: %0d to %0d (%0d)", cycle, latency_least[kind][cycle],
                                latency_most[kind][cycle], latency_count[kind][cycle])};
      end
    end
    return text.substr(2, text.len() - 1);
  endfunction

  task automatic test_register_reads();
    localparam int STEPS = 46;
    bit [15:0] simple [$] = '{REG_ID, REG_STATUS, REG_DROPPED, REG_BLOCKCYC, REG_STEPS, REG_SPACING01,
                              REG_SPACING23, REG_LOOPS, 16'h0008, 16'h000F, REG_CONFIG, REG_CONTROL, REG_PARAM};
    bit [15:0] mixed [$] = '{REG_SPACING01, REG_ID, REG_LOOPS, REG_STEPS, 16'h0009, REG_SPACING23, REG_SPACING01,
                             REG_STATUS, REG_LOOPS, REG_SPACING23, REG_ID, REG_STEPS};
    bit [15:0] first;
    bit [15:0] second;
    real core_reset_ns;
    real delay;
    // A core reset that ends within a clk_reg period can fall between two samples of the register side,
    // so the default pulse is longer than two periods and a shorter one is left to +core_reset_ns.
    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns)) core_reset_ns = 45.3;
    settings_now = SETTINGS_RESET;

    // both resets released, the sample reset held
    repeat (10) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    started = 1'b1;
    watch_port = 1'b1;

    // reset values
    foreach (simple[i]) checked_read(simple[i]);

    // settings written with every bit set or patterned, and read back
    checked_write(REG_STEPS, 32'hFFFF_FFFF);
    checked_write(REG_SPACING01, 32'h1234_5678);
    checked_write(REG_SPACING23, 32'hFEDC_BA98);
    checked_write(REG_LOOPS, 32'hA5A5_A5A5);
    for (int i = 0; i < 4; i++) checked_read(REG_STEPS + 16'(i));

    // back to back
    for (int gap = 0; gap < 3; gap++) read_sequence(mixed, gap);

    // register resets from before the launch to after the acknowledge
    for (int step = 0; step < STEPS; step++) begin
      delay = 0.37 + 5.3 * step;
      first = REG_STEPS + 16'(step % 4);
      second = step % 3 == 0 ? REG_ID : REG_STEPS + 16'((step + 1) % 4);
      checked_write(first, 32'(step) * 32'h0101_0203 ^ 32'h0123_4567);
      if (second != REG_ID) checked_write(second, 32'(step) * 32'h0302_0101 ^ 32'h0765_4321);
      read_across_reset(1'b0, delay, 50.3, 1'b1, first, second);
      read_across_reset(1'b0, delay, 50.3, 1'b0, first, second);
    end

    // core resets, which also return the settings to their reset words
    for (int step = 0; step < STEPS; step++) begin
      delay = 0.37 + 5.3 * step;
      first = step % 5 == 4 ? REG_ID : REG_STEPS + 16'(step % 5);
      second = REG_STEPS + 16'((step + 2) % 4);
      for (int i = 0; i < 4; i++) checked_write(REG_STEPS + 16'(i), 32'(step + i) * 32'h0301_0503 ^ 32'h0246_8ACE);
      read_across_reset(1'b1, delay, core_reset_ns, 1'b1, first, second);
      for (int i = 0; i < 4; i++) checked_write(REG_STEPS + 16'(i), 32'(step + i) * 32'h0105_0307 ^ 32'h0ACE_1357);
      read_across_reset(1'b1, delay, core_reset_ns, 1'b0, first, second);
    end
    foreach (simple[i]) checked_read(simple[i]);

    $display("register reads: %0d reads checked, %0d register resets and %0d core resets of %0.1f ns",
             reads_checked, register_resets, core_resets, core_reset_ns);
    $display("register reads: %0d of the resets started while a read waited for reg_ack", resets_waiting);

    // short pulses that drop a read
    for (int kind = 0; kind < 3; kind++) short_reset_sweep(kind);
    foreach (simple[i]) checked_read(simple[i]);
    $display("%s", $sformatf({"register reads: %0d core, %0d register and %0d overlapping pulses of 4.5 to 19.5 ns,",
                              " released %0.3f to %0.3f ns after a rising clk_reg edge and %0.3f to %0.3f ns after a",
                              " rising clk_core edge"}, short_trials[0], short_trials[1], short_trials[2],
                             release_phase_least, release_phase_most, core_offset_least, core_offset_most));
    $display("register reads: %0d reads checked in all, %0d acknowledges timed, clk_core period %0.3f ns",
             reads_checked, acknowledges_timed, core_period);
    $display("register reads: %0d acknowledges too early, %0d with no request open and %0d reads with a wrong word",
             early_acknowledges, stray_acknowledges, wrong_reads);
    for (int kind = 0; kind < 3; kind++) begin
      $display("register reads: latency after %s, by the cycle the request is raised in, %s", RESET_END[kind],
               latency_figures(kind));
    end
    $display("%s", $sformatf({"register reads: %0d reads after a single reset within the most cycles, %0d later,",
                              " %0d soon after reg_ack fell left unbounded"}, acknowledges_bounded - late_acknowledges,
                             late_acknowledges, unbounded_after_ack));

    // settings writes dropped in core resets
    dropped_write_sweep(core_reset_ns);
    foreach (simple[i]) checked_read(simple[i]);
    $display("%s", $sformatf({"register reads: %0d settings writes dropped in core pulses of %0.3f to %0.3f ns and",
                              " %0d in core resets of %0.1f and 250.0 ns, %0d read back with the dropped word and",
                              " %0d with the word from before the reset"}, dropped_writes[0], core_period,
                             2.0 * core_period, dropped_writes[1], core_reset_ns, writes_after_reset, settings_kept));
  endtask

  initial begin
    real limit_us;
    limit_us = test_name == "narrow_spacing" ? 5000.0 : test_name == "register_reads" ? 2000.0 : 2500.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("time-out after %0.0f us", limit_us));
        finish_run();
      end
    join_none
    case (test_name)
      "estimator_load": test_estimator_load();
      "narrow_spacing": test_narrow_spacing();
      "register_reads": test_register_reads();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
