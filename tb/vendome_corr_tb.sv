`timescale 1ns / 1ps

module vendome_corr_tb;

  import correlator_model_pkg::*;
  import channel_tracker_pkg::*;
  import estimator_model_pkg::*;

  localparam real ADC_PERIOD = 24.414;
  localparam real REG_PERIOD = 20.0;
  localparam int CHAINS = vendome_pkg::SCAN_CHAINS;
  localparam int CENTRE = (channel_tracker_pkg::TAPS - 1) / 2;

  // samples are made this many clk_adc edges ahead, so a block's samples are known at its end
  localparam int LEAD = 16;

  // register map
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

  logic clk_core;
  logic clk_adc;
  logic clk_reg;
  logic rst_core_n;
  logic rst_adc_n;
  logic rst_reg_n;
  logic [3:0] adc_sample [4];
  logic meas_valid;
  logic [63:0] meas_data;
  logic meas_ready;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [CHAINS-1:0] scan_out;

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
    .meas_ready(meas_ready),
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
  real core_period;
  real adc_slowdown;
  bit adc_paused;
  string test_name;
  longint core_cycle;
  longint adc_edge;

  initial begin
    clk_core = 1'b0;
    clk_adc = 1'b0;
    clk_reg = 1'b0;
    core_period = 7.272;
    adc_slowdown = 1.0;
    adc_paused = 1'b0;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core clock period %0.3f ns", core_period);
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(ADC_PERIOD / 3.0);
        // a paused clk_adc stops in its high phase
        forever begin
          #(ADC_PERIOD / 2.0 * adc_slowdown);
          clk_adc = ~clk_adc;
          wait (!clk_adc || !adc_paused);
        end
      end
      begin
        #(REG_PERIOD / 7.0);
        forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
      end
    join_none
  end

  // error count and verdict
  int errors;
  int checks;
  bit debug;
  initial debug = $test$plusargs("debug");

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
    end
  endfunction

  function automatic void expect_equal(string what, longint got, longint expected);
    checks++;
    if (got != expected) begin
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, expected));
    end
  endfunction

  task automatic finish_run();
    if (errors == 0 && checks == 0) begin
      fail("nothing was checked");
    end
    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // the watchdog ends a run that stops making progress, at about one and a half times its length
  task automatic watchdog(real limit_us);
    #(limit_us * 1000.0);
    fail("watchdog expired");
    finish_run();
  endtask

  // shared state of the models
  sample_log log;
  estimator_model estimator;
  channel_tracker tracker [80];
  channel_engine engine [80];
  signal_emitter emitter [80];
  bit [31:0] config_words [80][8];
  bit generation [80];
  bit enabled [80];
  int cosine [256];
  bit armed;
  longint core_release_cycle;
  longint adc_release_edge;
  bit adc_up;
  bit core_up;
  int era;
  int block_counter;
  longint block_done_cycle [$];

  initial begin
    log = new();
    estimator = new();
    foreach (cosine[i]) begin
      cosine[i] = int'($floor(64.0 * $cos(2.0 * 3.14159265358979 * i / 256.0) + 0.5));
    end
    foreach (generation[c]) begin
      generation[c] = 1'b0;
      enabled[c] = 1'b0;
      tracker[c] = null;
      engine[c] = null;
      emitter[c] = null;
    end
    errors = 0;
    checks = 0;
    armed = 1'b0;
    adc_up = 1'b0;
    core_up = 1'b0;
    era = 0;
    block_counter = 0;
    core_cycle = 0;
    adc_edge = 0;
    adc_release_edge = 0;
    core_release_cycle = 0;
  end

  always @(negedge clk_core) begin
    core_cycle++;
  end

  // sample sources
  int noise_state [4];
  initial begin
    noise_state[0] = 32'h1234_5678;
    noise_state[1] = 32'h2468_ace1;
    noise_state[2] = 32'h1357_9bdf;
    noise_state[3] = 32'h0f0f_5a5a;
    foreach (adc_sample[b]) adc_sample[b] = 4'd0;
  end

  function automatic int noise(int band);
    int value;
    int total;
    total = 0;
    for (int i = 0; i < 4; i++) begin
      value = noise_state[band];
      value = value ^ (value << 13);
      value = value ^ (value >>> 17) & 32'h7fff;
      value = value ^ (value << 5);
      noise_state[band] = value;
      total += (value & 255) - 128;
    end
    return total;
  endfunction

  function automatic bit [3:0] quantize(int in_phase, int quadrature);
    bit [3:0] sample;
    int threshold;
    threshold = 7000;
    sample[3] = in_phase < 0;
    sample[2] = (in_phase < 0 ? -in_phase : in_phase) >= threshold;
    sample[1] = quadrature < 0;
    sample[0] = (quadrature < 0 ? -quadrature : quadrature) >= threshold;
    return sample;
  endfunction

  // blocks that the core processes, as the specification numbers them
  longint block_start_edge;
  longint block_end_cycle;
  longint starts [$];
  int start_channels [$];
  bit adc_release_request;
  initial begin
    block_start_edge = -1;
    adc_release_request = 1'b0;
  end

  // the sample driven here is taken on the next rising edge, whose number is adc_edge
  always @(negedge clk_adc) begin
    int sum_i;
    int sum_q;
    block_entry_t entry;
    if (adc_release_request) begin
      adc_release_request = 1'b0;
      rst_adc_n = 1'b1;
      adc_release_edge = adc_edge;
      block_start_edge = adc_edge;
      adc_up = 1'b1;
      era++;
      block_counter = 0;
    end
    while (log.data[0].size() <= adc_edge + LEAD) begin
      for (int band = 0; band < 4; band++) begin
        sum_i = noise(band) * 48;
        sum_q = noise(band) * 48;
        for (int c = band * 20; c < band * 20 + 20; c++) begin
          if (emitter[c] != null) emitter[c].add(sum_i, sum_q, cosine);
        end
        log.data[band].push_back(quantize(sum_i, sum_q));
      end
    end
    for (int band = 0; band < 4; band++) adc_sample[band] = log.data[band][adc_edge];
    if (adc_up && block_start_edge >= 0 && adc_edge == block_start_edge + BLOCK) begin
      block_end_cycle = core_cycle;
      if (core_up && block_end_cycle > core_release_cycle + 20 && block_start_edge != adc_release_edge) begin
        entry.era = era;
        entry.number = block_counter;
        entry.start = block_start_edge;
        entry.cut = 1'b0;
        log.blocks.push_back(entry);
        while (starts.size() > 0 && starts[0] <= entry.start) begin
          if (starts[0] != entry.start) fail($sformatf("bench: channel %0d was configured for another block", start_channels[0]));
          void'(starts.pop_front());
          void'(start_channels.pop_front());
        end
        block_done_cycle.push_back(block_end_cycle);
        block_counter++;
      end
      block_start_edge += BLOCK;
    end
    adc_edge++;
  end

  function automatic longint block_position();
    if (!adc_up || block_start_edge < 0) return -1;
    return adc_edge - block_start_edge;
  endfunction

  // resets
  initial begin
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_reg_n = 1'b0;
  end

  // a core reset never ends next to a block event, so block 0 is known
  task automatic release_core();
    while (adc_up && (block_position() < 30 || block_position() > BLOCK - 120)) @(posedge clk_adc);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_up = 1'b1;
    core_release_cycle = core_cycle;
    era++;
    block_counter = 0;
  endtask

  task automatic assert_core();
    #(core_period / 3.0);
    rst_core_n = 1'b0;
    core_up = 1'b0;
    foreach (tracker[c]) begin
      tracker[c] = null;
      engine[c] = null;
      enabled[c] = 1'b0;
      generation[c] = 1'b0;
    end
    estimator.reset();
  endtask

  task automatic release_adc();
    adc_release_request = 1'b1;
    while (adc_release_request) @(posedge clk_adc);
  endtask

  task automatic assert_adc();
    #(ADC_PERIOD / 5.0);
    rst_adc_n = 1'b0;
    adc_up = 1'b0;
    block_start_edge = -1;
    if (log.blocks.size() > 0 && block_done_cycle[block_done_cycle.size() - 1] + 7000 > core_cycle) begin
      log.blocks[log.blocks.size() - 1].cut = 1'b1;
    end
  endtask

  // outputs stay low while the reset behind them is asserted
  always @(negedge clk_reg) begin
    if (armed && !rst_reg_n && reg_ack) fail("reg_ack high during the register-port reset");
    if (armed && !rst_core_n && reg_ack) fail("reg_ack high during the core reset");
  end

  always @(negedge rst_reg_n or negedge rst_core_n) begin
    #0.1;
    if (armed && reg_ack) fail("reg_ack stayed high when a reset was asserted");
  end

  always @(negedge clk_core) begin
    if (armed && !rst_core_n && meas_valid) begin
      fail("meas_valid high during the core reset");
    end
  end


  // register port driver
  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
  end

  int reg_timeout;
  initial reg_timeout = 4000;

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit acknowledged);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    acknowledged = 1'b0;
    read_data = 32'd0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < reg_timeout);
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for address 0x%04h", address));
      reg_req = 1'b0;
      return;
    end
    acknowledged = 1'b1;
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack && waited < reg_timeout);
    if (reg_ack) fail($sformatf("reg_ack stuck high after address 0x%04h", address));
  endtask

  // a request left high for a reset to cut into
  task automatic reg_raise(bit write, bit [15:0] address, bit [31:0] data);
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic reg_finish(output bit [31:0] read_data);
    int waited;
    waited = 0;
    while (!reg_ack && waited < reg_timeout) begin
      @(negedge clk_reg);
      waited++;
    end
    read_data = reg_rdata;
    if (!reg_ack) fail($sformatf("request to 0x%04h held across a reset was never acknowledged", reg_addr));
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack && waited < reg_timeout);
  endtask

  task automatic reg_write_word(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit acknowledged;
    reg_access(1'b1, address, data, unused, acknowledged);
  endtask

  task automatic reg_read_word(bit [15:0] address, output bit [31:0] data);
    bit acknowledged;
    reg_access(1'b0, address, 32'd0, data, acknowledged);
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read_word(address, data);
    expect_equal(what, data, expected);
  endtask

  // acknowledge only follows a request
  logic reg_ack_seen;
  logic reg_req_seen;
  initial begin
    reg_ack_seen = 1'b0;
    reg_req_seen = 1'b0;
  end

  always @(posedge clk_reg) begin
    reg_ack_seen <= reg_ack;
    reg_req_seen <= reg_req;
    if (armed && rst_reg_n && reg_ack && !reg_ack_seen && !reg_req_seen) begin
      fail("reg_ack rose with no request");
    end
  end

  // measurement stream receiver
  int ready_mode;
  int ready_state;
  initial begin
    meas_ready = 1'b0;
    ready_mode = 0;
    ready_state = 32'h5eed_1234;
  end

  // modes: 0 always ready, 1 random, 2 held low; the receiver works on the falling edge, so
  // what it sees and drives holds across the next rising edge
  bit [63:0] record_beats [5];
  int beat_count;
  bit pending_valid;
  bit [63:0] pending_data;
  int records_received;
  longint last_record_cycle;

  initial begin
    beat_count = 0;
    pending_valid = 1'b0;
    pending_data = 64'd0;
    records_received = 0;
    last_record_cycle = 0;
  end

  always @(negedge clk_core) begin
    bit ready;
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >>> 17) & 32'h7fff;
    ready_state = ready_state ^ (ready_state << 5);
    case (ready_mode)
      0: ready = 1'b1;
      1: ready = (ready_state & 3) != 0;
      default: ready = 1'b0;
    endcase
    meas_ready = ready;
    if (!rst_core_n || !armed) begin
      beat_count = 0;
      pending_valid = 1'b0;
    end else begin
      if (pending_valid && !meas_valid) fail("meas_valid fell before its beat moved");
      if (pending_valid && meas_valid && meas_data != pending_data) fail("meas_data changed before its beat moved");
      if (beat_count != 0 && !meas_valid) fail("record beats are not back to back");
      pending_valid = meas_valid && !ready;
      pending_data = meas_data;
      if (meas_valid && ready) begin
        if (beat_count != 1 && (beat_count == 0) != (meas_data[63:60] == 4'b1010)) begin
          fail($sformatf("beat %0d has start bits %b", beat_count, meas_data[63:60]));
        end
        record_beats[beat_count] = meas_data;
        if (beat_count == 4) begin
          beat_count = 0;
          check_record(record_beats);
        end else begin
          beat_count++;
        end
      end
    end
  end

  // record checks against the models
  int latency_known;
  int records_checked;
  int records_unchecked;
  bit lost [80];
  int channel_records [80];
  bit [23:0] last_params [80][6];
  int records_missing;
  int last_record_channel;
  initial begin
    records_missing = 0;
    foreach (channel_records[c]) channel_records[c] = 0;
    latency_known = 0;
    records_checked = 0;
    records_unchecked = 0;
    foreach (lost[c]) lost[c] = 1'b0;
  end

  // a dump as the partition model sent it, for the estimator model
  function automatic est_dump_t to_estimator(link_message message);
    est_dump_t value;
    bit [63:0] header;
    bit [63:0] word;
    header = message.beats[0];
    value.channel = int'(header[4:0]);
    value.generation = header[5];
    value.block = int'(header[31:16]);
    value.sample_index = int'(header[42:32]);
    value.carrier_phase = message.beats[1][31:0];
    value.code_fraction = message.beats[1][63:32];
    for (int slot = 0; slot < 2 * channel_tracker_pkg::TAPS; slot++) begin
      word = message.beats[2 + slot / 3];
      value.sums[slot] = int'(signed'(word[20 * (slot % 3) +: 20]));
    end
    return value;
  endfunction

  function automatic string beats_text(bit [63:0] beats [5]);
    return $sformatf("%016h %016h %016h %016h %016h", beats[0], beats[1], beats[2], beats[3], beats[4]);
  endfunction

  bit [15:0] received_numbers [$];

  function automatic void check_record(bit [63:0] beats [5]);
    int channel;
    bit record_generation;
    int block;
    int sample_index;
    dump_t dump;
    est_result_t result;
    channel_tracker track;
    bit found;
    int attempts;
    est_channel_t saved;
    string problem;
    records_received++;
    last_record_cycle = core_cycle;
    channel = int'(beats[0][59:53]);
    last_record_channel = channel;
    record_generation = beats[0][52];
    block = int'(beats[0][51:36]);
    sample_index = int'(beats[0][35:25]);
    problem = estimator.numbers.receive(channel, beats[0][15:0]);
    if (problem != "") fail($sformatf("channel %0d: %s", channel, problem));
    received_numbers.push_back(beats[0][15:0]);
    checks++;
    if (beats[0][24:16] != 0 || beats[2][63:48] != 0 || beats[3][63:48] != 0 || beats[4][63:48] != 0) begin
      fail($sformatf("record has nonzero reserved bits: %s", beats_text(beats)));
    end
    if (channel >= 80 || tracker[channel] == null || !enabled[channel]) begin
      fail($sformatf("record for channel %0d, which is not enabled: %s", channel, beats_text(beats)));
      return;
    end
    if (record_generation != generation[channel]) begin
      fail($sformatf("record for channel %0d carries stale generation %0d", channel, record_generation));
      return;
    end
    if (lost[channel]) begin
      records_unchecked++;
      return;
    end
    track = tracker[channel];

    // the first dump after an enable is partial and goes no further
    while (track.state.partial) begin
      if (!track.next_dump(dump)) break;
    end

    // a record lost to a full buffer still had its fit, which the models repeat
    found = track.match(block, sample_index, beats[1][31:0], beats[1][63:32], dump);
    attempts = 0;
    while (!found && track.pending.size() == 0 && attempts < 8) begin
      attempts++;
      if (!consume_dump(channel)) break;
      found = track.match(block, sample_index, beats[1][31:0], beats[1][63:32], dump);
    end
    if (!found) begin
      fail($sformatf("channel %0d: no dump of the model has block %0d, sample %0d and these phases: %s",
                     channel, block, sample_index, beats_text(beats)));
      explain(channel);
      lost[channel] = 1'b1;
      return;
    end

    estimator.numbers.keep(channel);
    if (!latency_known) saved = estimator.save(channel);
    if (!fit_dump(channel, dump, result)) begin
      fail($sformatf("channel %0d: the partition model has no dump at block %0d, sample %0d", channel, block,
                     sample_index));
      lost[channel] = 1'b1;
      return;
    end
    for (int i = 0; i < 5; i++) begin
      checks++;
      if (beats[i] != result.beats[i]) begin
        fail($sformatf("channel %0d record beat %0d: got %016h, expected %016h", channel, i, beats[i],
                       result.beats[i]));
      end
    end
    if (!latency_known && result.beats != beats) begin
      diagnose_latency(channel, dump, beats, saved);
    end
    latency_known = 1;
    if (debug) begin
      $display("record %0d block %0d: a0 %0d tau0 %0d phi0 %06h a1 %0d tau1 %0d phi1 %06h corrections %0d %0d", channel,
               block, result.params[0], signed'(result.params[1]), result.params[2], result.params[3],
               signed'(result.params[4]), result.params[5], result.carrier_correction, result.code_correction);
    end
    records_checked++;
    channel_records[channel]++;
    for (int k = 0; k < 6; k++) last_params[channel][k] = result.params[k];
  endfunction

  // the model's next dump with corrections at their earliest, for a failure message
  function automatic void explain(int channel);
    channel_tracker copy;
    dump_t dump;
    copy = new(log, channel / 20, channel % 20, config_words[channel], generation[channel], tracker[channel].start_pos);
    copy.state = tracker[channel].state;
    copy.pending = tracker[channel].pending;
    if (copy.next_dump(dump)) begin
      $display("  model: block %0d sample %0d carrier %08h code %08h, %0d corrections open", dump.block,
               dump.sample_index, dump.carrier_phase, dump.code_fraction, tracker[channel].pending.size());
    end else begin
      $display("  model: no dump in the %0d blocks logged", log.blocks.size());
    end
  endfunction

  // aligned dumps whose prompt Q sum lies below -32 at 128 sum units, the alignment's lower limit
  int deep_prompts [80];
  int deepest_prompt [80];
  int shallowest_prompt [80];
  initial begin
    foreach (deep_prompts[c]) begin
      deep_prompts[c] = 0;
    end
  end

  function automatic void note_prompt(int channel, est_dump_t value);
    int sum_q;
    sum_q = value.sums[2 * CENTRE + 1];
    if (estimator.channels[channel].first || sum_q >= -4096) begin
      return;
    end
    if (deep_prompts[channel] == 0 || sum_q < deepest_prompt[channel]) begin
      deepest_prompt[channel] = sum_q;
    end
    if (deep_prompts[channel] == 0 || sum_q > shallowest_prompt[channel]) begin
      shallowest_prompt[channel] = sum_q;
    end
    deep_prompts[channel]++;
  endfunction

  // every full dump up to this one goes through the estimator model, and its corrections wait to be placed
  function automatic bit fit_dump(int channel, dump_t dump, output est_result_t result);
    link_message dumps [$];
    est_dump_t value;
    bit found;
    found = 0;
    engine[channel].feed(dump.block_pos, dumps);
    if (engine[channel].mismatches != 0) begin
      fail($sformatf("channel %0d: the fast loop disagrees with the partition model", channel));
      engine[channel].mismatches = 0;
    end
    foreach (dumps[i]) begin
      if (dumps[i].beats[0][6]) continue;
      if (found) begin
        fail($sformatf("channel %0d: the partition model has a dump past block %0d", channel, dump.block));
        continue;
      end
      value = to_estimator(dumps[i]);
      value.channel = channel;
      note_prompt(channel, value);
      estimator.take_dump(value, result);
      tracker[channel].add_correction(1'b1, result.carrier_correction, dump.block_pos);
      tracker[channel].add_correction(1'b0, result.code_correction, dump.block_pos);
      found = value.block == dump.block && value.sample_index == dump.sample_index;
      if (!found) fail($sformatf("channel %0d: the models disagree on the dump before block %0d", channel, dump.block));
    end
    return found;
  endfunction

  // the first record that fails is also tried with other capture delays, to tell a misplaced block
  // from wrong arithmetic
  function automatic void diagnose_latency(int channel, dump_t dump, bit [63:0] beats [5], est_channel_t saved);
    est_result_t result;
    est_channel_t after;
    channel_engine current;
    correction_t open [$];
    int nominal;
    nominal = log.latency;
    after = estimator.save(channel);
    current = engine[channel];
    open = tracker[channel].pending;
    for (int latency = -4; latency <= 8; latency++) begin
      if (latency == nominal) continue;
      log.latency = latency;
      engine[channel] = new(tracker[channel]);
      estimator.restore(channel, saved);
      if (fit_dump(channel, dump, result) && result.beats == beats) begin
        $display("  the record matches samples taken %0d clk_adc edges after the first one that the specification names",
                 latency);
      end
    end
    log.latency = nominal;
    engine[channel] = current;
    estimator.restore(channel, after);
    tracker[channel].pending = open;
  endfunction

  // a dump whose record never came; returns 0 when the model has no such dump
  function automatic bit consume_dump(int channel);
    dump_t dump;
    est_result_t result;
    if (!tracker[channel].next_dump(dump)) return 0;
    checks++;
    if (!estimator.numbers.claim(channel)) begin
      fail($sformatf("channel %0d: a record dropped before number %0d took no number", channel,
                     16'(estimator.numbers.kept_number)));
    end
    void'(fit_dump(channel, dump, result));
    records_missing++;
    return 1;
  endfunction

  // channel set-up
  function automatic void make_emitter(int channel, int length, bit [31:0] code_rate, longint wrap_edge,
                                       bit [31:0] carrier_rate, int amplitude);
    signal_emitter source;
    bit [13:0] mask1;
    bit [13:0] mask2;
    longint offset;
    mask1 = 14'h2c01;
    mask2 = 14'h3403;
    source = new(length, mask1, 14'(channel * 97 + 5), mask2, 14'(channel * 61 + 11));
    source.code_rate = code_rate;
    source.carrier_rate = carrier_rate;
    source.carrier = 32'(channel * 32'h0913_5731);
    source.amplitude = amplitude;
    // code phase at edge 0 that puts the wrap on wrap_edge
    offset = source.code_at(wrap_edge);
    source.code = source.wrap - offset;
    if (source.code >= source.wrap) source.code -= source.wrap;
    source.code = source.code_at(log.data[0].size());
    emitter[channel] = source;
  endfunction

  // replica carrier ahead of the signal at the first block, in cycles times 2^32
  bit [31:0] replica_lead;
  initial replica_lead = 32'h0400_0000;

  // configuration words that put the tap-0 phase near the signal at a block's first sample
  function automatic void derive_config(int channel, longint block_start, bit [31:0] rate_error,
                                        int chip_offset_16th, int spacing);
    signal_emitter source;
    longint tap0;
    longint steps;
    bit [13:0] state1;
    bit [13:0] state2;
    int count;
    bit [31:0] carrier;
    source = emitter[channel];
    steps = block_start + log.latency - log.data[0].size();
    tap0 = source.code_at(steps) - longint'(CENTRE) * longint'(spacing) * longint'(source.code_rate)
           + (longint'(chip_offset_16th) << 28);
    while (tap0 < 0) tap0 += source.wrap;
    while (tap0 >= source.wrap) tap0 -= source.wrap;
    count = int'(tap0 >>> 32);
    source.states_at(count, state1, state2);
    carrier = source.carrier + 32'(steps) * source.carrier_rate + replica_lead;
    config_words[channel][0] = carrier;
    config_words[channel][1] = tap0[31:0];
    config_words[channel][2] = source.carrier_rate + rate_error;
    config_words[channel][3] = source.code_rate;
    config_words[channel][4] = {2'b00, 14'(source.chips.size()), 2'b00, 14'(count)};
    config_words[channel][5] = {2'b00, state2, 2'b00, state1};
    config_words[channel][6] = {2'b00, source.seed1, 2'b00, source.mask1};
    config_words[channel][7] = {2'(spacing - 1), source.seed2, 2'b00, source.mask2};
  endfunction

  function automatic bit [15:0] config_address(int channel, int word);
    return REG_CONFIG | 16'((channel / 20) << 8) | 16'((channel % 20) << 3) | 16'(word);
  endfunction

  function automatic bit [15:0] control_address(int channel);
    return REG_CONTROL | 16'((channel / 20) << 5) | 16'(channel % 20);
  endfunction

  function automatic bit [15:0] param_address(int channel, int index);
    return REG_PARAM | 16'(channel << 3) | 16'(index);
  endfunction

  // wait until the current block leaves room for the access that follows
  task automatic wait_window(int low, int high);
    while (block_position() < low || block_position() > high) @(posedge clk_adc);
  endtask

  // configure and enable inside one block, so the first pass is known
  task automatic start_channel(int channel, bit [31:0] rate_error, int chip_offset_16th, int spacing);
    longint start;
    int start_pos;
    // the first block after a sample reset is not processed
    wait_window(200, 1300);
    while (block_start_edge == adc_release_edge) begin
      @(posedge clk_adc);
      wait_window(200, 1300);
    end
    start = block_start_edge;
    derive_config(channel, start, rate_error, chip_offset_16th, spacing);
    for (int w = 0; w < 8; w++) reg_write_word(config_address(channel, w), config_words[channel][w]);
    start_pos = log.blocks.size();
    reg_write_word(control_address(channel), 32'd1);
    if (block_position() > 1900 || block_start_edge != start) begin
      fail($sformatf("bench: enable of channel %0d left its block", channel));
    end
    enabled[channel] = 1'b1;
    generation[channel] = ~generation[channel];
    estimator.forget(channel);
    lost[channel] = 1'b0;
    tracker[channel] = new(log, channel / 20, channel % 20, config_words[channel], generation[channel], start_pos);
    engine[channel] = new(tracker[channel]);
    starts.push_back(start);
    start_channels.push_back(channel);
    if (debug) $display("channel %0d starts at log entry %0d, edge %0d", channel, start_pos, start);
  endtask

  task automatic stop_channel(int channel);
    reg_write_word(control_address(channel), 32'd0);
    enabled[channel] = 1'b0;
  endtask

  task automatic start_up();
    repeat (8) @(posedge clk_reg);
    armed = 1'b1;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    release_core();
    release_adc();
    reg_expect(REG_ID, 32'h5643_0002, "ID");
  endtask

  task automatic wait_blocks(int count);
    int target;
    target = log.blocks.size() + count;
    while (log.blocks.size() < target) @(posedge clk_adc);
  endtask

  task automatic wait_quiet(int cycles);
    longint start;
    start = last_record_cycle;
    forever begin
      repeat (cycles) @(posedge clk_core);
      if (last_record_cycle == start) break;
      start = last_record_cycle;
    end
  endtask

  bit sign_pattern [10] = '{0, 0, 0, 0, 1, 1, 0, 1, 0, 1};

  // settings are written only while no fit runs, because a fit takes them at its start
  task automatic write_setting(bit [15:0] address, bit [31:0] value);
    reg_write_word(address, value);
    estimator.write_setting(address, value);
  endtask

  // tap spacing of every band in chips times 2^12, that is d times the code rate
  task automatic set_spacing(int spacing);
    write_setting(REG_SPACING01, 32'(spacing) << 16 | 32'(spacing));
    write_setting(REG_SPACING23, 32'(spacing) << 16 | 32'(spacing));
  endtask

  task automatic set_loops_off();
    write_setting(REG_LOOPS, 32'h1f1f_1f1f);
  endtask
  bit [31:0] setting_value;

  // tests
  task automatic test_workload();
    localparam int EPOCH_BLOCKS = 7;
    localparam int LENGTH = 1023;
    bit [31:0] code_rate;
    bit [31:0] value;
    longint wrap_block;
    longint wrap_edge;
    longint measure_from;
    int wanted;
    int received_before;
    code_rate = 32'((longint'(LENGTH) << 32) / (EPOCH_BLOCKS * BLOCK));
    ready_mode = 0;
    start_up();
    set_spacing(909);
    wrap_block = block_start_edge + 9 * BLOCK;
    for (int c = 0; c < 80; c++) begin
      wrap_edge = wrap_block + 400 + 12 * c;
      make_emitter(c, LENGTH, code_rate, wrap_edge, 32'(c * 32'h0002_3451 - 32'h0030_0000), 3);
    end
    for (int c = 0; c < 80; c++) begin
      start_channel(c, 32'(c % 7 - 3) * 32'h100, (c % 5) - 2, 4);
    end
    if (block_start_edge > wrap_block) fail("bench: channels were enabled after their first epoch");

    // first full epoch, then the one that is timed
    while (block_start_edge < wrap_block + 2 * EPOCH_BLOCKS * BLOCK) @(posedge clk_adc);
    reg_write_word(REG_BLOCKCYC, 32'd0);
    received_before = records_received;
    while (block_start_edge < wrap_block + (2 * EPOCH_BLOCKS + 1) * BLOCK) @(posedge clk_adc);
    measure_from = block_done_cycle[block_done_cycle.size() - 1];
    wanted = received_before + 80;
    while (records_received < wanted && core_cycle < measure_from + 80000) @(posedge clk_core);
    if (records_received < wanted) fail($sformatf("only %0d of 80 records of the timed epoch", records_received - received_before));
    $display("FIGURE fit_cycles %0d", last_record_cycle - measure_from);
    reg_read_word(REG_BLOCKCYC, value);
    $display("FIGURE block_cycles %0d", value);
    checks++;
    if (value == 0 || value > 6875) fail($sformatf("BLOCKCYC reads %0d", value));
    reg_expect(REG_DROPPED, 32'd0, "DROPPED after the workload");
    reg_expect(REG_STATUS, 32'd0, "STATUS after the workload");
  endtask

  // short epochs for the directed runs, 511 chips over 2,100 samples, a quarter chip a sample
  localparam int SHORT_LENGTH = 511;
  localparam int SHORT_EPOCH = 2100;

  function automatic bit [31:0] rate_for(int length, int epoch_samples);
    return 32'((longint'(length) << 32) / epoch_samples);
  endfunction

  task automatic wait_records(int channel, int count, int limit_blocks);
    int target;
    int deadline;
    target = channel_records[channel] + count;
    deadline = log.blocks.size() + limit_blocks;
    while (channel_records[channel] < target && log.blocks.size() < deadline && errors == 0) @(posedge clk_adc);
    if (channel_records[channel] < target) fail($sformatf("channel %0d sent too few records", channel));
  endtask

  task automatic test_resets();
    int channels [8];
    bit [31:0] value;
    bit [31:0] setting;
    longint target;
    ready_mode = 1;
    start_up();
    set_spacing(997);
    for (int b = 0; b < 4; b++) begin
      channels[2 * b] = 20 * b + 2;
      channels[2 * b + 1] = 20 * b + 11;
    end
    foreach (channels[i]) begin
      make_emitter(channels[i], SHORT_LENGTH, rate_for(SHORT_LENGTH, SHORT_EPOCH),
                   block_start_edge + 3 * BLOCK + 600 + 16 * i, 32'h0012_3400 * (i + 1), 10);
    end
    foreach (channels[i]) start_channel(channels[i], 32'h0000_0800, 1, 1);
    foreach (channels[i]) wait_records(channels[i], 2, 12);

    // sample reset alone, 400 core cycles into a block's passes, while each band's second pass runs
    target = log.blocks.size() + 1;
    while (log.blocks.size() < target) @(posedge clk_adc);
    while (core_cycle < block_done_cycle[block_done_cycle.size() - 1] + 400) @(posedge clk_core);
    $display("sample reset at block %0d", log.blocks[log.blocks.size() - 1].number);
    assert_adc();
    repeat (100) @(posedge clk_adc);
    release_adc();
    reg_expect(REG_STATUS, 32'h0000_000f, "STATUS after the sample reset");
    reg_write_word(REG_STATUS, 32'h0000_000f);
    reg_expect(REG_STATUS, 32'd0, "STATUS after clearing the gap bits");
    foreach (channels[i]) wait_records(channels[i], 2, 14);

    // core reset alone, first just after an acknowledge rose and then with a request held across it
    wait_window(300, 500);
    reg_raise(1'b0, REG_STATUS, 32'd0);
    while (!reg_ack) @(negedge clk_reg);
    assert_core();
    repeat (40) @(posedge clk_core);
    release_core();
    reg_finish(value);
    expect_equal("STATUS read again after a core reset cut its acknowledge", value, 32'd0);
    wait_window(600, 900);
    reg_raise(1'b0, REG_ID, 32'd0);
    repeat (3) @(posedge clk_reg);
    assert_core();
    repeat (40) @(posedge clk_core);
    release_core();
    reg_finish(value);
    expect_equal("ID read held across the core reset", value, 32'h5643_0002);
    reg_expect(control_address(channels[0]), 32'd0, "CONTROL after the core reset");
    reg_write_word(control_address(5), 32'd1);
    reg_expect(REG_STATUS, 32'h0000_0020, "STATUS after an enable with no configuration");
    reg_expect(control_address(5), 32'd0, "CONTROL after a refused enable");
    reg_write_word(REG_STATUS, 32'h0000_0020);
    reg_expect(REG_STATUS, 32'd0, "STATUS after clearing the refusal bit");
    for (int b = 0; b < 3; b++) start_channel(channels[2 * b], 32'h0000_0400, -1, 1);
    for (int b = 0; b < 3; b++) wait_records(channels[2 * b], 2, 12);

    // register-port reset alone, in mid-access and with a request held across it; the write goes to
    // band 3's tap spacing, which no running fit uses
    setting = REG_SPACING23;
    reg_read_word(setting, value);
    reg_raise(1'b1, setting, value ^ 32'h0001_0000);
    repeat (3) @(posedge clk_reg);
    #(REG_PERIOD / 4.0);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    repeat (5) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_write = 1'b0;
    reg_addr = setting;
    reg_req = 1'b1;
    reg_finish(setting_value);
    checks++;
    if (setting_value != value && setting_value != (value ^ 32'h0001_0000)) begin
      fail($sformatf("setting 0x%04h reads 0x%08h after an interrupted write", setting, setting_value));
    end
    reg_write_word(setting, value);
    reg_expect(setting, value, "setting written after the register-port reset");
    reg_raise(1'b0, REG_ID, 32'd0);
    repeat (2) @(posedge clk_reg);
    #(REG_PERIOD / 4.0);
    rst_reg_n = 1'b0;
    repeat (5) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_finish(value);
    expect_equal("ID read held across the register-port reset", value, 32'h5643_0002);
    for (int b = 0; b < 3; b++) wait_records(channels[2 * b], 1, 12);
    reg_expect(REG_DROPPED, 32'd0, "DROPPED after the resets");
  endtask

  // band 0's twenty channels send their dumps in channel order over a block, and the estimator takes
  // longer a fit than a pass, so channel 19's fit waits behind about eight others when it is reassigned
  task automatic test_reassign();
    localparam int EPOCH = 4 * BLOCK + 300;
    longint wrap;
    int earlier;
    start_up();
    set_spacing(987);
    wrap = block_start_edge + 4 * BLOCK + 500;
    for (int c = 0; c < 20; c++) begin
      make_emitter(c, 1023, rate_for(1023, EPOCH), wrap + 20 * c, 32'h0023_0000 - 32'h0001_1000 * c, 8);
    end
    for (int c = 0; c < 20; c++) start_channel(c, 32'h0000_0c00, 1, 2);
    wait_records(19, 1, 16);

    // reassign once channel 12 has had the fit of the next epoch
    earlier = channel_records[19];
    wait_records(12, 1, 8);
    expect_equal("channel 19 records before the reassignment", channel_records[19], earlier);
    stop_channel(19);
    make_emitter(19, 509, rate_for(509, SHORT_EPOCH + 700), block_start_edge + BLOCK + 900, 32'hffd0_0000, 12);
    start_channel(19, 32'h0000_1000, 2, 2);
    reg_expect(control_address(19), 32'd1, "CONTROL of the reassigned channel");
    wait_records(19, 3, 16);
  endtask

  task automatic test_sign_pattern();
    int channel;
    channel = 24;
    start_up();
    set_spacing(997);
    // the first epoch falls in a block's last word, which the datapath takes in two halves
    make_emitter(channel, SHORT_LENGTH, rate_for(SHORT_LENGTH, SHORT_EPOCH), block_start_edge + 2 * BLOCK + 2044,
                 32'h0031_0000, 24);
    foreach (sign_pattern[i]) emitter[channel].signs.push_back(sign_pattern[i]);
    start_channel(channel, 32'h0000_0400, 1, 1);
    wait_records(channel, 12, 24);
    checks++;
    if (estimator.negated[channel] < 3) fail($sformatf("only %0d dumps were negated", estimator.negated[channel]));
  endtask

  // a strong prompt held on the negative Q axis, with the loops off so that it stays there
  task automatic test_prompt_limit();
    int channel;
    channel = 61;
    start_up();
    set_spacing(997);
    set_loops_off();
    make_emitter(channel, SHORT_LENGTH, rate_for(SHORT_LENGTH, SHORT_EPOCH), block_start_edge + 2 * BLOCK + 700,
                 32'h0015_0000, 80);
    // a quarter cycle more than the usual lead turns the prompt from the I axis to negative Q
    replica_lead = 32'h4400_0000;
    start_channel(channel, 32'h0000_0000, 0, 1);
    wait_records(channel, 6, 12);
    $display("channel %0d: %0d aligned dumps with a prompt Q sum below -4096, from %0d to %0d", channel,
             deep_prompts[channel], deepest_prompt[channel], shallowest_prompt[channel]);
    checks++;
    if (deep_prompts[channel] < 5) begin
      fail($sformatf("only %0d aligned dumps had a prompt Q sum below -4096", deep_prompts[channel]));
    end
  endtask

  // the echo turns against the direct path by a fixed step an epoch, so its fitted phase crosses the wrap;
  // a written phi1 then crosses pi
  task automatic test_phase_wrap();
    int channel;
    bit [23:0] previous;
    bit crossed;
    int seen;
    channel = 47;
    start_up();
    set_spacing(997);
    make_emitter(channel, SHORT_LENGTH, rate_for(SHORT_LENGTH, SHORT_EPOCH), block_start_edge + 2 * BLOCK + 800,
                 32'h0024_0000, 80);
    emitter[channel].echo_amplitude = 48;
    emitter[channel].echo_delay = 1;
    emitter[channel].echo_phase = 32'he800_0000;
    emitter[channel].echo_phase_rate = 32'h0000_a000;
    start_channel(channel, 32'h0000_0000, 0, 1);
    crossed = 1'b0;
    seen = 0;
    while (channel_records[channel] < 14 && errors == 0) begin
      wait_records(channel, 1, 4);
      if (seen > 2 && previous >= 24'hc0_0000 && last_params[channel][5] < 24'h40_0000) crossed = 1'b1;
      if (seen > 2 && previous < 24'h40_0000 && last_params[channel][5] >= 24'hc0_0000) crossed = 1'b1;
      previous = last_params[channel][5];
      seen++;
    end
    checks++;
    if (!crossed) fail("the echo's fitted phase never crossed the wrap");

    // put phi1 just past -pi from an echo near +0.2 cycle, so the next fit carries it across pi
    reg_write_word(param_address(channel, 5), 32'h0081_0000);
    estimator.write_param(channel, 5, 24'h81_0000);
    wait_records(channel, 1, 4);
    checks++;
    if (last_params[channel][5] >= 24'h80_0000 || last_params[channel][5] < 24'h40_0000) begin
      fail($sformatf("phi1 moved from 0x810000 to 0x%06h, not across pi", last_params[channel][5]));
    end
  endtask

  // register map, then PARAM reads and writes while the estimator works through band 0 and 1
  task automatic test_params();
    localparam int EPOCH = 4 * BLOCK + 300;
    bit [15:0] unused [8] = '{16'h0008, 16'h000f, 16'h0010, 16'h0fff, 16'h1814, 16'h2006, 16'h2280, 16'h3000};
    bit [31:0] resets [4] = '{32'h0400_0eb8, 32'h0400_0400, 32'h0400_0400, 32'h1f06_0d09};
    bit [31:0] value;
    bit [23:0] written;
    int seen;
    int channel;
    int index;
    int changed [$];
    ready_mode = 1;
    start_up();
    foreach (unused[i]) reg_expect(unused[i], 32'd0, $sformatf("unused address 0x%04h", unused[i]));
    foreach (resets[i]) reg_expect(REG_STEPS + 16'(i), resets[i], $sformatf("setting 0x%04h after reset", REG_STEPS + i));
    reg_write_word(16'h2006, 32'h00ab_cdef);
    reg_expect(16'h2006, 32'd0, "PARAM parameter 6 after a write");
    reg_write_word(param_address(3, 4), 32'h0012_3456);
    reg_expect(param_address(3, 4), 32'd0, "PARAM of a channel never fitted");
    reg_write_word(config_address(0, 2), 32'h1234_5678);
    reg_expect(config_address(0, 2), 32'd0, "CONFIG read");
    write_setting(REG_SPACING01, 32'hffff_ffff);
    reg_expect(REG_SPACING01, 32'h0fff_0fff, "settings bits that exist");
    set_spacing(494);
    write_setting(REG_STEPS, 32'h0400_0dba);

    for (int c = 0; c < 40; c++) begin
      make_emitter(c, SHORT_LENGTH, rate_for(SHORT_LENGTH, EPOCH), block_start_edge + 5 * BLOCK + 400 + 10 * c,
                   32'h0011_0000 + 32'h0000_3100 * c, 30);
    end
    for (int c = 0; c < 40; c++) start_channel(c, 32'h0000_0300, 1, 1);
    foreach (channel_records[c]) if (c < 40) wait_records(c, 1, 12);

    // the next epoch's fits, with PARAM accesses between them
    seen = records_received;
    while (records_received < seen + 40 && errors == 0) begin
      value = records_received;
      while (records_received == value) @(posedge clk_reg);
      channel = last_record_channel;
      index = (records_received * 7) % 6;
      reg_expect(param_address(channel, index), 32'(last_params[channel][index]),
                 $sformatf("PARAM %0d of channel %0d after its fit", index, channel));
      if (channel % 8 == 3) begin
        written = last_params[channel][index] ^ 24'h00_1000;
        reg_write_word(param_address(channel, index), 32'h5a00_0000 | 32'(written));
        estimator.write_param(channel, index, written);
        reg_expect(param_address(channel, index), 32'(written), $sformatf("PARAM %0d of channel %0d as written", index, channel));
        changed.push_back(channel);
      end
    end
    foreach (changed[i]) wait_records(changed[i], 1, 8);
  endtask

  task automatic test_backpressure();
    int channels [8];
    int held;
    bit [31:0] value;
    start_up();
    // three samples between taps put the outer taps more than a chip from the direct path
    set_spacing(2991);
    set_loops_off();
    for (int b = 0; b < 4; b++) begin
      channels[2 * b] = 20 * b + 7;
      channels[2 * b + 1] = 20 * b + 8;
    end
    foreach (channels[i]) begin
      make_emitter(channels[i], SHORT_LENGTH, rate_for(SHORT_LENGTH, SHORT_EPOCH),
                   block_start_edge + 3 * BLOCK + 300 + 40 * i, 32'h0001_0000 * (i + 3), 10);
    end
    foreach (channels[i]) start_channel(channels[i], 32'h0000_0200, 0, 3);
    wait_records(channels[0], 1, 12);

    // long stall that ends after the block's fits, when exactly the two buffered records follow
    ready_mode = 2;
    wait_blocks(5);
    wait_window(1950, 1960);
    held = records_received;
    ready_mode = 0;
    repeat (300) @(posedge clk_core);
    expect_equal("records held across the stall", records_received - held, 2);
    ready_mode = 1;
    wait_blocks(4);
    ready_mode = 0;

    // stop the samples between epochs and let every fit finish
    wait_window(1500, 1600);
    assert_adc();
    wait_quiet(20000);
    foreach (channels[i]) begin
      while (consume_dump(channels[i])) begin
      end
    end
    $display("records missing %0d", records_missing);
    checks++;
    if (records_missing < 4) fail("the stall dropped too few records");
    reg_expect(REG_DROPPED, records_missing, "DROPPED");
    reg_expect(REG_STATUS, 32'h0000_001f, "STATUS after drops and the sample reset");
    reg_write_word(REG_DROPPED, 32'd0);
    reg_expect(REG_DROPPED, 32'd0, "DROPPED after it was cleared");
    reg_write_word(REG_STATUS, 32'h0000_0010);
    reg_expect(REG_STATUS, 32'h0000_000f, "STATUS after clearing the drop bit");
  endtask

  // the sample clock stopped for about three block times, then at a third of its rate
  task automatic test_adc_stop();
    int channels [4];
    bit [31:0] value;
    start_up();
    set_spacing(997);
    for (int b = 0; b < 4; b++) begin
      channels[b] = 20 * b + 5 + 4 * b;
      make_emitter(channels[b], SHORT_LENGTH, rate_for(SHORT_LENGTH, SHORT_EPOCH),
                   block_start_edge + 3 * BLOCK + 500 + 30 * b, 32'h0013_0000 * (b + 1), 10);
    end
    foreach (channels[b]) start_channel(channels[b], 32'h0000_0600, 1, 1);
    foreach (channels[b]) wait_records(channels[b], 2, 12);

    // stop in mid-block, once the passes of the block before have ended
    wait_window(900, 1000);
    @(posedge clk_adc);
    adc_paused = 1'b1;
    reg_write_word(REG_BLOCKCYC, 32'd0);
    repeat (20000) @(posedge clk_core);
    reg_expect(REG_BLOCKCYC, 32'd0, "BLOCKCYC while clk_adc is stopped");
    reg_expect(REG_STATUS, 32'd0, "STATUS while clk_adc is stopped");
    adc_paused = 1'b0;

    adc_slowdown = 3.0;
    repeat (600) @(posedge clk_adc);
    adc_slowdown = 1.0;
    foreach (channels[b]) wait_records(channels[b], 2, 8);
    reg_read_word(REG_BLOCKCYC, value);
    checks++;
    if (value < 256 || value > 600) fail($sformatf("BLOCKCYC reads %0d after the stop, not one pass", value));
    reg_expect(REG_STATUS, 32'd0, "STATUS after the stop");
    reg_expect(REG_DROPPED, 32'd0, "DROPPED after the stop");
  endtask

  // two adjacent channels a band with codes of 511 and 1,023 chips, so each end state is stored while
  // the register already holds the other channel's start state
  task automatic test_code_lengths();
    int channels [8];
    int deadline;
    start_up();
    set_spacing(997);
    for (int b = 0; b < 4; b++) begin
      channels[2 * b] = 20 * b + 3;
      channels[2 * b + 1] = 20 * b + 4;
      make_emitter(channels[2 * b], SHORT_LENGTH, rate_for(SHORT_LENGTH, SHORT_EPOCH),
                   block_start_edge + 3 * BLOCK + 400 + 30 * b, 32'h0014_0000 * (b + 1), 10);
      make_emitter(channels[2 * b + 1], 1023, rate_for(1023, 2 * SHORT_EPOCH),
                   block_start_edge + 3 * BLOCK + 1200 + 30 * b, 32'h0009_0000 * (b + 2), 10);
    end
    foreach (channels[i]) start_channel(channels[i], 32'h0000_0500, 1, 1);

    // two records of every channel, counted from the enables
    deadline = log.blocks.size() + 10;
    foreach (channels[i]) begin
      while (channel_records[channels[i]] < 2 && log.blocks.size() < deadline && errors == 0) @(posedge clk_adc);
      if (channel_records[channels[i]] < 2) fail($sformatf("channel %0d sent too few records", channels[i]));
    end
    reg_expect(REG_DROPPED, 32'd0, "DROPPED after the code lengths");
  endtask

  // an ID read raised on the first clk_reg edge after a reset ends
  task automatic read_id_now(string reset);
    bit [31:0] value;
    reg_write = 1'b0;
    reg_addr = REG_ID;
    reg_req = 1'b1;
    reg_finish(value);
    expect_equal($sformatf("ID read in the first cycle after the %s reset", reset), value, 32'h5643_0002);
  endtask

  task automatic expect_number(int index, longint expected, string record);
    int deadline;
    deadline = log.blocks.size() + 6;
    while (records_received <= index && log.blocks.size() < deadline && errors == 0) @(posedge clk_core);
    if (records_received <= index) begin
      fail($sformatf("the %s never came", record));
      return;
    end
    expect_equal($sformatf("number of the %s", record), received_numbers[index], longint'(16'(expected)));
  endtask

  // one channel with an epoch of one block, and meas_ready held low until record 3 is half a block away
  task automatic test_record_numbers();
    int channel;
    int first;
    int missing;
    int deadline;
    int seen;
    longint offset;
    longint fit_end;
    longint expected;
    channel = 33;
    ready_mode = 2;
    start_up();
    set_spacing(997);
    set_loops_off();
    make_emitter(channel, SHORT_LENGTH, rate_for(SHORT_LENGTH, BLOCK), block_start_edge + 2 * BLOCK + 700,
                 32'h0016_0000, 20);
    start_channel(channel, 32'h0000_0200, 1, 1);

    deadline = log.blocks.size() + 8;
    while (!meas_valid && log.blocks.size() < deadline) @(posedge clk_core);
    if (!meas_valid) fail("no record came while meas_ready was low");
    if (debug) $display("record 0 waits from sample %0d of its block", block_position());
    wait_blocks(2);
    wait_window(1200, 1300);
    first = records_received;
    missing = records_missing;
    ready_mode = 0;
    wait_records(channel, 3, 4);
    if (records_received < first + 3) return;
    expect_equal("number of the first record kept", received_numbers[first], 0);
    expect_equal("number of the second record kept", received_numbers[first + 1], 1);
    expect_equal("number of the record after the dropped one", received_numbers[first + 2], 3);
    expect_equal("records dropped", records_missing - missing, 1);
    reg_expect(REG_DROPPED, estimator.numbers.gaps, "DROPPED against the gaps in the numbers");
    reg_expect(REG_STATUS, 32'h0000_0010, "STATUS after the drop");

    // a disable in mid-fit drops the record, which takes no number, and the write is made 220 cycles before
    // the fit ends (about 5 before the record's last beat) so that it falls within the fit's 349 cycles
    offset = last_record_cycle - block_done_cycle[block_done_cycle.size() - 1];
    wait_blocks(1);
    fit_end = block_done_cycle[block_done_cycle.size() - 1] + offset - 5;
    while (core_cycle < fit_end - 220) @(posedge clk_core);
    seen = records_received;
    expected = estimator.numbers.next;
    stop_channel(channel);
    if (core_cycle > fit_end - 20) fail($sformatf("bench: the disable ended %0d cycles after the fit", core_cycle - fit_end));
    if (debug) $display("disable acknowledged %0d cycles before the fit ends", fit_end - core_cycle);
    wait_window(1200, 1300);
    expect_equal("records after a disable in mid-fit", records_received - seen, 0);
    start_channel(channel, 32'h0000_0200, 1, 1);
    wait_records(channel, 1, 4);
    expect_number(seen, expected, "first record after a disable in mid-fit");
  endtask

  // two channels with an epoch of one block, and a reset of each domain alone
  task automatic test_number_resets();
    int channels [2] = '{6, 47};
    int seen;
    int deadline;
    longint expected;
    ready_mode = 0;
    start_up();
    set_spacing(997);
    foreach (channels[i]) begin
      make_emitter(channels[i], SHORT_LENGTH, rate_for(SHORT_LENGTH, BLOCK), block_start_edge + 2 * BLOCK + 600 + 40 * i,
                   32'h0017_0000 * (i + 1), 20);
    end
    foreach (channels[i]) start_channel(channels[i], 32'h0000_0300, 1, 1);
    foreach (channels[i]) wait_records(channels[i], 2, 8);

    // register-port reset, released on the edge that raises the ID read
    seen = records_received;
    expected = estimator.numbers.next;
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (5) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    read_id_now("register-port");
    expect_number(seen, expected, "first record after the register-port reset");

    // sample reset between the fits of one block and the dumps of the next
    wait_window(1200, 1300);
    seen = records_received;
    expected = estimator.numbers.next;
    assert_adc();
    repeat (100) @(posedge clk_adc);
    release_adc();
    @(negedge clk_reg);
    read_id_now("sample");
    expect_number(seen, expected, "first record after the sample reset");

    // core reset while a record moves and the next one waits in the buffer
    wait_window(1200, 1300);
    ready_mode = 2;
    wait_blocks(1);
    wait_window(1200, 1300);
    ready_mode = 1;
    deadline = log.blocks.size() + 2;
    while (!(meas_valid && beat_count >= 2) && log.blocks.size() < deadline) @(posedge clk_core);
    if (beat_count < 2) fail("no record was moving when the core reset came");
    assert_core();
    ready_mode = 0;
    repeat (40) @(posedge clk_core);
    release_core();
    @(negedge clk_reg);
    read_id_now("core");
    reg_expect(REG_DROPPED, 32'd0, "DROPPED after the core reset");
    seen = records_received;
    foreach (channels[i]) start_channel(channels[i], 32'h0000_0300, 1, 1);
    foreach (channels[i]) wait_records(channels[i], 1, 8);
    expect_number(seen, 0, "first record after the core reset");
    expect_number(seen + 1, 1, "second record after the core reset");
    if (debug) $display("record numbers %p", received_numbers);
  endtask

  initial begin
    @(posedge clk_reg);
    case (test_name)
      "workload": fork watchdog(2300.0); join_none
      "resets": fork watchdog(2500.0); join_none
      "params": fork watchdog(1900.0); join_none
      default: fork watchdog(1500.0); join_none
    endcase
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "reassign": test_reassign();
      "sign_pattern": test_sign_pattern();
      "prompt_limit": test_prompt_limit();
      "backpressure": test_backpressure();
      "phase_wrap": test_phase_wrap();
      "params": test_params();
      "adc_stop": test_adc_stop();
      "code_lengths": test_code_lengths();
      "record_numbers": test_record_numbers();
      "number_resets": test_number_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("records received %0d, checked %0d, unchecked %0d, at %0.1f us", records_received, records_checked,
             records_unchecked, $realtime / 1000.0);
    checks++;
    if (estimator.numbers.unexplained() != 0) begin
      fail($sformatf("%0d record numbers were skipped where the models drop no record", estimator.numbers.unexplained()));
    end
    finish_run();
  end

endmodule
