module multipath_estimator_tb;

  localparam int TAPS = 11;
  localparam int PROMPT = (TAPS - 1) / 2;
  localparam int ITERATIONS = 8;
  localparam real PI = 3.14159265358979;

  typedef struct {
    longint amplitude [2];
    longint delay [2];
    longint phase [2];
  } path_t;

  typedef struct {
    longint carrier;
    longint code;
    longint last_phase;
    longint last_delay;
  } loop_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] settings;
  logic fit_start = 1'b0;
  logic [6:0] fit_channel = '0;
  logic fit_first = 1'b0;
  logic fit_busy;
  logic hist_request;
  logic [1:0] hist_band;
  logic [7:0] hist_address;
  logic hist_write;
  logic [63:0] hist_write_data;
  logic hist_grant;
  logic [63:0] hist_read_data;
  logic param_request;
  logic [7:0] param_address;
  logic param_write;
  logic [63:0] param_write_data;
  logic [63:0] param_read_data;
  logic correction_valid;
  logic correction_ready;
  logic [6:0] correction_channel;
  logic correction_generation;
  logic [31:0] carrier_correction;
  logic [31:0] code_correction;
  logic record_valid;
  logic record_ready;
  logic [6:0] record_channel;
  logic record_generation;
  logic [15:0] record_block;
  logic [10:0] record_sample_index;
  logic [31:0] record_carrier_phase;
  logic [31:0] record_code_fraction;
  logic [143:0] record_parameters;

  logic merge_valid = 1'b0;
  logic merge_first = 1'b0;
  logic [47:0] merge_average = '0;
  logic [39:0] merge_sums = '0;
  logic merge_negate = 1'b0;
  logic merged_valid;
  logic [47:0] merged_average;
  logic [47:0] alignment_average = '0;
  logic [39:0] alignment_sums = '0;
  logic alignment_negate;

  logic [63:0] history [4][256];
  bit history_written [4][256];
  logic [63:0] parameters [256];
  bit parameters_written [256];
  logic [63:0] history_stage;
  logic [63:0] parameter_stage;

  int grant_percent = 100;
  int ready_percent = 100;
  logic grant_enable = 1'b1;
  bit merge_gaps = 1'b0;
  int gap_cycle = 0;
  int errors = 0;
  int quarter [65];
  bit mismatch;

  path_t model_paths [80];
  logic [31:0] setting_words [4];

  always #5 clk = ~clk;

  multipath_estimator #(.TAPS(TAPS)) u_estimator (
    .clk(clk),
    .rst_n(rst_n),
    .settings(settings),
    .fit_start(fit_start),
    .fit_channel(fit_channel),
    .fit_first(fit_first),
    .fit_busy(fit_busy),
    .hist_request(hist_request),
    .hist_band(hist_band),
    .hist_address(hist_address),
    .hist_write(hist_write),
    .hist_write_data(hist_write_data),
    .hist_grant(hist_grant),
    .hist_read_data(hist_read_data),
    .param_request(param_request),
    .param_address(param_address),
    .param_write(param_write),
    .param_write_data(param_write_data),
    .param_read_data(param_read_data),
    .correction_valid(correction_valid),
    .correction_ready(correction_ready),
    .correction_channel(correction_channel),
    .correction_generation(correction_generation),
    .carrier_correction(carrier_correction),
    .code_correction(code_correction),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_channel(record_channel),
    .record_generation(record_generation),
    .record_block(record_block),
    .record_sample_index(record_sample_index),
    .record_carrier_phase(record_carrier_phase),
    .record_code_fraction(record_code_fraction),
    .record_parameters(record_parameters),
    .scan_en(1'b0)
  );

  tap_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .valid_in(merge_valid),
    .first(merge_first),
    .negate(merge_negate),
    .average_in(merge_average),
    .sums_in(merge_sums),
    .valid_out(merged_valid),
    .average_out(merged_average)
  );

  prompt_alignment u_alignment (
    .clk(clk),
    .rst_n(rst_n),
    .average(alignment_average),
    .sums(alignment_sums),
    .negate(alignment_negate)
  );

  // memories: a granted read returns two cycles later, anything else returns noise
  assign hist_grant = hist_request && grant_enable;

  always @(posedge clk) begin
    gap_cycle <= (gap_cycle + 1) % 37;
    grant_enable <= merge_gaps ? gap_cycle >= 22 : $urandom_range(99) < grant_percent;
    correction_ready <= $urandom_range(99) < ready_percent;
    record_ready <= $urandom_range(99) < ready_percent;
    history_stage <= {$urandom, $urandom};
    parameter_stage <= {$urandom, $urandom};
    if (hist_request && hist_grant) begin
      if (hist_write) begin
        history[hist_band][hist_address] <= hist_write_data;
        history_written[hist_band][hist_address] = 1'b1;
      end else begin
        if (!history_written[hist_band][hist_address]) begin
          $display("error: history word %0d of band %0d read before written", hist_address, hist_band);
          errors++;
        end
        history_stage <= history[hist_band][hist_address];
      end
    end
    if (param_request) begin
      if (param_write) begin
        parameters[param_address] <= param_write_data;
        parameters_written[param_address] = 1'b1;
      end else begin
        if (!parameters_written[param_address]) begin
          $display("error: parameter word %0d read before written", param_address);
          errors++;
        end
        parameter_stage <= parameters[param_address];
      end
    end
    hist_read_data <= history_stage;
    param_read_data <= parameter_stage;
  end

  // a request or transfer that is not taken holds
  logic [75:0] last_request;
  logic last_waiting;
  logic [263:0] last_record;
  logic last_record_waiting;

  always @(posedge clk) begin
    if (last_waiting && {hist_request, hist_band, hist_address, hist_write, hist_write ? hist_write_data : 64'd0} != last_request) begin
      $display("error: history request changed before its grant");
      errors++;
    end
    if (last_record_waiting && {record_parameters, record_carrier_phase, record_code_fraction, record_block,
                                record_sample_index, record_generation, record_channel, record_valid} != last_record) begin
      $display("error: record changed before it was taken");
      errors++;
    end
    last_request <= {hist_request, hist_band, hist_address, hist_write, hist_write ? hist_write_data : 64'd0};
    last_waiting <= hist_request && !hist_grant;
    last_record <= {record_parameters, record_carrier_phase, record_code_fraction, record_block,
                    record_sample_index, record_generation, record_channel, record_valid};
    last_record_waiting <= record_valid && !record_ready;
  end

  // reference arithmetic
  function automatic longint limit(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint signed24(logic [23:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic void phase_values(longint phase, output longint cosine, output longint sine);
    int index;
    int rising;
    int falling;
    index = int'(((phase + 32768) % (longint'(1) <<< 24)) >>> 16);
    rising = quarter[index % 64];
    falling = quarter[64 - index % 64];
    case (index / 64)
      0: begin
        cosine = falling;
        sine = rising;
      end
      1: begin
        cosine = -rising;
        sine = falling;
      end
      2: begin
        cosine = -falling;
        sine = -rising;
      end
      default: begin
        cosine = rising;
        sine = -falling;
      end
    endcase
  endfunction

  function automatic void model_fit(input longint average_i [TAPS], input longint average_q [TAPS],
                                    inout path_t paths, input longint spacing);
    longint cosine [2];
    longint sine [2];
    longint rotated_i [2];
    longint rotated_q [2];
    longint sum_i [2];
    longint sum_q [2];
    longint slope_i [2];
    longint slope_q [2];
    longint weight [2];
    longint slope [2];
    longint offset;
    longint residual_i;
    longint residual_q;
    longint gradient_phase;
    longint gradient_amplitude;
    longint gradient_delay;
    int step_amplitude;
    int step_delay;
    int step_phase;
    step_amplitude = int'(setting_words[0][3:0]);
    step_delay = int'(setting_words[0][7:4]);
    step_phase = int'(setting_words[0][11:8]);
    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
      for (int p = 0; p < 2; p++) begin
        phase_values(paths.phase[p], cosine[p], sine[p]);
        rotated_i[p] = (paths.amplitude[p] >>> 8) * cosine[p] >>> 12;
        rotated_q[p] = (paths.amplitude[p] >>> 8) * sine[p] >>> 12;
        sum_i[p] = 0;
        sum_q[p] = 0;
        slope_i[p] = 0;
        slope_q[p] = 0;
      end
      for (int k = 0; k < TAPS; k++) begin
        residual_i = average_i[k] >>> 8;
        residual_q = average_q[k] >>> 8;
        for (int p = 0; p < 2; p++) begin
          offset = (PROMPT - k) * spacing - (paths.delay[p] >>> 8);
          if (offset > -4096 && offset < 4096) begin
            weight[p] = 4095 - (offset < 0 ? -offset : offset);
            slope[p] = offset < 0 ? -1 : 1;
          end else begin
            weight[p] = 0;
            slope[p] = 0;
          end
          residual_i -= weight[p] * rotated_i[p] >>> 12;
          residual_q -= weight[p] * rotated_q[p] >>> 12;
        end
        residual_i = limit(residual_i, 16);
        residual_q = limit(residual_q, 16);
        for (int p = 0; p < 2; p++) begin
          sum_i[p] += weight[p] * residual_i >>> 12;
          sum_q[p] += weight[p] * residual_q >>> 12;
          slope_i[p] += slope[p] * residual_i;
          slope_q[p] += slope[p] * residual_q;
        end
      end
      for (int p = 0; p < 2; p++) begin
        gradient_phase = (limit(sum_q[p], 16) * cosine[p] >>> 12) - (limit(sum_i[p], 16) * sine[p] >>> 12);
        gradient_amplitude = (limit(sum_i[p], 16) * cosine[p] >>> 12) + (limit(sum_q[p], 16) * sine[p] >>> 12);
        gradient_delay = (limit(slope_i[p], 16) * cosine[p] >>> 12) + (limit(slope_q[p], 16) * sine[p] >>> 12);
        paths.phase[p] = (paths.phase[p] + ((gradient_phase <<< step_phase) >>> 4)) & 64'hFF_FFFF;
        paths.amplitude[p] = clamp(paths.amplitude[p] + ((gradient_amplitude <<< step_amplitude) >>> 4), 0, 64'h7F_FFFF);
        paths.delay[p] = clamp(paths.delay[p] + ((gradient_delay <<< step_delay) >>> 4), -64'sh80_0000, 64'h7F_FFFF);
      end
    end
  endfunction

  function automatic longint loop_term(longint value, int shift);
    return shift == 31 ? 0 : value >>> shift;
  endfunction

  function automatic void model_loop(input path_t paths, inout loop_t loop);
    longint phase_error;
    phase_error = signed24(24'(paths.phase[0]));
    loop.carrier = loop_term(phase_error - loop.last_phase, int'(setting_words[3][4:0]))
                 + loop_term(phase_error, int'(setting_words[3][12:8]));
    loop.code = -(loop_term(paths.delay[0] - loop.last_delay, int'(setting_words[3][20:16]))
                + loop_term(paths.delay[0], int'(setting_words[3][28:24])));
    loop.last_phase = phase_error;
    loop.last_delay = paths.delay[0];
  endfunction

  function automatic logic model_alignment(logic [47:0] average, logic [39:0] sums);
    longint p;
    longint q;
    longint u;
    longint v;
    p = limit(longint'(signed'(sums[19:0])) >>> 7, 6);
    q = limit(longint'(signed'(sums[39:20])) >>> 7, 6);
    u = limit(signed24(average[23:0]) >>> 11, 6);
    v = limit(signed24(average[47:24]) >>> 11, 6);
    return p * u + q * v < 0;
  endfunction

  function automatic logic [23:0] model_merge(logic first, logic negate, logic [23:0] average, logic [19:0] sum);
    longint scaled;
    scaled = longint'(signed'(sum)) * 16;
    if (first) begin
      return 24'(scaled);
    end
    if (negate) begin
      scaled = -scaled;
    end
    return 24'(signed24(average) + ((scaled - signed24(average)) >>> 2));
  endfunction

  // synthetic taps of a direct path and one echo, in units of the averages
  function automatic void two_paths(input real amplitude0, input real delay0, input real phase0,
                                    input real amplitude1, input real delay1, input real phase1,
                                    input real spacing, output longint tap_i [TAPS], output longint tap_q [TAPS]);
    real triangle0;
    real triangle1;
    real offset;
    for (int k = 0; k < TAPS; k++) begin
      offset = (PROMPT - k) * spacing;
      triangle0 = 1.0 - (offset > delay0 ? offset - delay0 : delay0 - offset);
      triangle1 = 1.0 - (offset > delay1 ? offset - delay1 : delay1 - offset);
      triangle0 = triangle0 < 0.0 ? 0.0 : triangle0;
      triangle1 = triangle1 < 0.0 ? 0.0 : triangle1;
      tap_i[k] = longint'(amplitude0 * triangle0 * $cos(phase0) + amplitude1 * triangle1 * $cos(phase1));
      tap_q[k] = longint'(amplitude0 * triangle0 * $sin(phase0) + amplitude1 * triangle1 * $sin(phase1));
    end
  endfunction

  function automatic logic [15:0] side_slice(int k, logic [15:0] block, logic generation, logic [10:0] sample_index,
                                             logic [31:0] carrier, logic [31:0] code);
    case (k)
      0: return block;
      1: return {generation, 4'd0, sample_index};
      2: return carrier[15:0];
      3: return carrier[31:16];
      4: return code[15:0];
      5: return code[31:16];
      default: return 16'd0;
    endcase
  endfunction

  // one fit through the estimator, checked against the model
  task automatic run_fit(input int channel, input bit first, input longint spacing, inout loop_t loop,
                         output int cycles);
    int band;
    int local_channel;
    longint average_i [TAPS];
    longint average_q [TAPS];
    path_t expected;
    logic [63:0] word;
    logic [143:0] expected_parameters;
    band = channel / 20;
    local_channel = channel % 20;
    for (int k = 0; k < TAPS; k++) begin
      word = history[band][12 * local_channel + k];
      average_i[k] = signed24(word[23:0]);
      average_q[k] = signed24(word[47:24]);
    end
    word = history[band][12 * local_channel + 11];
    loop.last_phase = signed24(word[23:0]);
    loop.last_delay = signed24(word[47:24]);
    if (first) begin
      expected.amplitude = '{0, 0};
      expected.delay = '{0, longint'(setting_words[0][27:16]) * 256};
      expected.phase = '{0, 0};
    end else begin
      expected = model_paths[channel];
    end
    model_fit(average_i, average_q, expected, spacing);
    model_loop(expected, loop);
    if (mismatch) begin
      expected.amplitude[0] += 1;
    end
    model_paths[channel] = expected;

    @(negedge clk);
    fit_start = 1'b1;
    fit_channel = 7'(channel);
    fit_first = first;
    @(negedge clk);
    fit_start = 1'b0;
    cycles = 1;
    while (!correction_valid) begin
      @(negedge clk);
      cycles++;
    end
    while (fit_busy) begin
      @(negedge clk);
    end

    expected_parameters = {24'(expected.phase[1]), 24'(expected.delay[1]), 24'(expected.amplitude[1]),
                           24'(expected.phase[0]), 24'(expected.delay[0]), 24'(expected.amplitude[0])};
    if (record_parameters !== expected_parameters) begin
      $display("error: channel %0d parameters %h, expected %h", channel, record_parameters, expected_parameters);
      errors++;
    end
    if (carrier_correction !== 32'(loop.carrier) || code_correction !== 32'(loop.code)) begin
      $display("error: channel %0d corrections %h %h, expected %h %h", channel, carrier_correction, code_correction,
             32'(loop.carrier), 32'(loop.code));
      errors++;
    end
    word = history[band][12 * local_channel];
    if (record_channel !== 7'(channel) || correction_channel !== 7'(channel) || record_block !== word[63:48]) begin
      $display("error: channel %0d record header wrong", channel);
      errors++;
    end
    word = history[band][12 * local_channel + 1];
    if (record_generation !== word[63] || correction_generation !== word[63] || record_sample_index !== word[58:48]) begin
      $display("error: channel %0d generation or sample index wrong", channel);
      errors++;
    end
    if (record_carrier_phase !== {history[band][12 * local_channel + 3][63:48], history[band][12 * local_channel + 2][63:48]}
        || record_code_fraction !== {history[band][12 * local_channel + 5][63:48], history[band][12 * local_channel + 4][63:48]}) begin
      $display("error: channel %0d record phases wrong", channel);
      errors++;
    end
    if (parameters[3 * channel] !== {16'd0, expected_parameters[47:0]}
        || parameters[3 * channel + 1] !== {16'd0, expected_parameters[95:48]}
        || parameters[3 * channel + 2] !== {16'd0, expected_parameters[143:96]}) begin
      $display("error: channel %0d parameter memory wrong", channel);
      errors++;
    end
    if (history[band][12 * local_channel + 11] !== {16'd0, 24'(loop.last_delay), 24'(loop.last_phase)}) begin
      $display("error: channel %0d loop-filter state wrong", channel);
      errors++;
    end
  endtask

  task automatic write_taps(input int channel, input longint tap_i [TAPS], input longint tap_q [TAPS]);
    int band;
    int local_channel;
    band = channel / 20;
    local_channel = channel % 20;
    for (int k = 0; k < TAPS; k++) begin
      history[band][12 * local_channel + k] = {side_slice(k, 16'(100 + channel), channel[0], 11'(channel * 7),
                                                          32'hC0DE_0000 + channel, 32'h0F0F_0000 + channel),
                                               24'(tap_q[k]), 24'(tap_i[k])};
      history_written[band][12 * local_channel + k] = 1'b1;
    end
  endtask

  task automatic write_state(input int channel, input logic [63:0] state);
    history[channel / 20][12 * (channel % 20) + 11] = state;
    history_written[channel / 20][12 * (channel % 20) + 11] = 1'b1;
  endtask

  real amplitude0;
  real amplitude1;
  real phase1;
  longint tap_i [TAPS];
  longint tap_q [TAPS];
  loop_t loop;
  int cycles;
  longint spacing;
  logic [23:0] echo_phase;
  bit positive_seen;
  int signs [10];
  logic [23:0] average_i;
  logic [23:0] average_q;
  logic [19:0] sum_i;
  logic [19:0] sum_q;
  logic expected_negate;
  longint dump_i [TAPS];
  longint dump_q [TAPS];

  initial begin
    mismatch = $test$plusargs("mismatch");
    for (int j = 0; j <= 64; j++) begin
      quarter[j] = int'($floor(4095.0 * $sin(PI * j / 128.0) + 0.5));
    end
    setting_words = '{32'h0400_0EB8, 32'h0400_0400, 32'h0600_0400, 32'h1406_0D09};
    settings = {setting_words[3], setting_words[2], setting_words[1], setting_words[0]};
    if (estimator_pkg::SETTINGS_RESET[0] != 32'h0400_0EB8 || estimator_pkg::SETTINGS_RESET[1] != 32'h0400_0400
        || estimator_pkg::SETTINGS_RESET[2] != 32'h0400_0400 || estimator_pkg::SETTINGS_RESET[3] != 32'h1F06_0D09) begin
      $display("error: settings reset values differ from the manual");
      errors++;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // fit length with every request granted at once
    two_paths(80000.0, 0.05, 0.3, 32000.0, 0.8, 1.7, 0.25, tap_i, tap_q);
    write_taps(27, tap_i, tap_q);
    write_state(27, 64'd0);
    run_fit(27, 1'b1, 1024, loop, cycles);
    $display("fit length %0d cycles", cycles);
    if (cycles != 32 * TAPS + 125) begin
      $display("error: fit length %0d, expected %0d", cycles, 32 * TAPS + 125);
      errors++;
    end

    // direct path and echo, with held grants and transfers
    grant_percent = 70;
    ready_percent = 60;
    for (int epoch = 0; epoch < 40; epoch++) begin
      run_fit(27, 1'b0, 1024, loop, cycles);
    end
    $display("two paths: a0 %0d tau0 %0d phi0 %0d a1 %0d tau1 %0d phi1 %0d", model_paths[27].amplitude[0],
             model_paths[27].delay[0], model_paths[27].phase[0], model_paths[27].amplitude[1],
             model_paths[27].delay[1], model_paths[27].phase[1]);
    if (model_paths[27].amplitude[0] < 76000 || model_paths[27].amplitude[0] > 84000
        || model_paths[27].delay[1] < 760000 || model_paths[27].delay[1] > 920000) begin
      $display("error: two-path fit did not converge");
      errors++;
    end

    // receiver merges holding the history port for 22 of every 37 cycles
    merge_gaps = 1'b1;
    for (int epoch = 0; epoch < 4; epoch++) begin
      run_fit(27, 1'b0, 1024, loop, cycles);
    end
    $display("fit length %0d cycles with merges", cycles);
    merge_gaps = 1'b0;

    // echo phase crossing the wrap, starting just below 2^24
    spacing = 1536;
    phase1 = 0.2;
    two_paths(60000.0, 0.0, 1.0, 30000.0, 0.9, phase1, 1536.0 / 4096.0, tap_i, tap_q);
    write_taps(65, tap_i, tap_q);
    write_state(65, 64'd0);
    model_paths[65].amplitude = '{60000, 30000};
    model_paths[65].delay = '{0, longint'(0.9 * 1048576.0)};
    model_paths[65].phase = '{longint'(1.0 / (2.0 * PI) * 16777216.0), 16777216 - 800000};
    parameters[195] = {16'd0, 24'(model_paths[65].delay[0]), 24'(model_paths[65].amplitude[0])};
    parameters[196] = {16'd0, 24'(model_paths[65].amplitude[1]), 24'(model_paths[65].phase[0])};
    parameters[197] = {16'd0, 24'(model_paths[65].phase[1]), 24'(model_paths[65].delay[1])};
    for (int word = 195; word < 198; word++) begin
      parameters_written[word] = 1'b1;
    end
    positive_seen = 1'b0;
    for (int epoch = 0; epoch < 6; epoch++) begin
      run_fit(65, 1'b0, spacing, loop, cycles);
      echo_phase = parameters[197][47:24];
      $display("wrap: fit %0d phi1 %0d", epoch, echo_phase);
      positive_seen |= !echo_phase[23];
    end
    if (!positive_seen) begin
      $display("error: echo phase did not cross the wrap");
      errors++;
    end

    // dumps with a sign pattern merged as a receiver would, then fitted
    signs = '{1, 1, 1, 1, -1, -1, 1, -1, 1, -1};
    two_paths(5000.0, 0.1, 0.6, 2000.0, 0.7, 2.5, 0.25, dump_i, dump_q);
    for (int dump = 0; dump < 10; dump++) begin
      if (dump > 0) begin
        @(negedge clk);
        alignment_average = history[0][12 * 3 + PROMPT][47:0];
        alignment_sums = {20'(signs[dump] * dump_q[PROMPT] + dump), 20'(signs[dump] * dump_i[PROMPT] - dump)};
        expected_negate = model_alignment(alignment_average, alignment_sums);
        repeat (3) @(negedge clk);
        if (alignment_negate !== expected_negate || expected_negate !== (signs[dump] < 0)) begin
          $display("error: dump %0d negate %b, model %b", dump, alignment_negate, expected_negate);
          errors++;
        end
      end
      for (int k = 0; k < TAPS; k++) begin
        @(negedge clk);
        sum_i = 20'(signs[dump] * dump_i[k] - dump);
        sum_q = 20'(signs[dump] * dump_q[k] + dump);
        merge_valid = 1'b1;
        merge_first = dump == 0;
        merge_negate = dump == 0 ? 1'bx : alignment_negate;
        merge_average = dump == 0 ? 48'hDEAD_BEEF_0BAD : history[0][12 * 3 + k][47:0];
        merge_sums = {sum_q, sum_i};
        average_i = model_merge(merge_first, alignment_negate, merge_average[23:0], sum_i);
        average_q = model_merge(merge_first, alignment_negate, merge_average[47:24], sum_q);
        @(negedge clk);
        merge_valid = 1'b0;
        if (!merged_valid || merged_average !== {average_q, average_i}) begin
          $display("error: dump %0d tap %0d merged %h, model %h", dump, k, merged_average, {average_q, average_i});
          errors++;
        end
        history[0][12 * 3 + k] = {side_slice(k, 16'(dump), 1'b1, 11'(dump * 100), 32'(dump), 32'(dump)),
                                  merged_average};
        history_written[0][12 * 3 + k] = 1'b1;
      end
      if (dump == 0) begin
        write_state(3, 64'd0);
      end
      run_fit(3, dump == 0, 1024, loop, cycles);
    end
    average_i = history[0][12 * 3 + PROMPT][23:0];
    $display("sign pattern: prompt average %0d after ten dumps", signed24(average_i));
    if (signed24(average_i) < 16 * 3000) begin
      $display("error: sign pattern cancelled the averaged prompt");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
