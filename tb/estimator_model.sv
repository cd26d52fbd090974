package estimator_model_pkg;

  localparam int TAPS = vendome_pkg::TAPS;
  localparam int CHANNELS = 80;
  localparam int PROMPT = (TAPS - 1) / 2;

  typedef struct {
    int channel;
    bit generation;
    int block;
    int sample_index;
    bit [31:0] carrier_phase;
    bit [31:0] code_fraction;
    int sums [2 * TAPS];
  } est_dump_t;

  typedef struct {
    bit [63:0] beats [5];
    bit [23:0] params [6];
    int carrier_correction;
    int code_correction;
  } est_result_t;

  // what the top keeps of one channel: averages, loop state and parameters
  typedef struct {
    bit first;
    bit fitted;
    longint average_i [TAPS];
    longint average_q [TAPS];
    longint phase_error;
    longint delay_error;
    longint params [6];
  } est_channel_t;

  // sequence numbers of the records since the core reset, where a dropped record takes a number that the kept ones skip
  class record_numbering;
    longint next;
    longint kept_number;
    int kept_channel;
    longint numbered;
    longint last [CHANNELS];
    longint skipped [$];
    int gaps;
    int unclaimed;

    function new();
      unclaimed = 0;
      reset();
    endfunction

    // numbers skipped before a core reset and never claimed stay counted
    function void reset();
      unclaimed += skipped.size();
      skipped.delete();
      next = 0;
      kept_number = -1;
      kept_channel = -1;
      numbered = 0;
      gaps = 0;
      foreach (last[c]) last[c] = -1;
    endfunction

    // the number of a received record, and what is wrong with it
    function string receive(int channel, bit [15:0] number);
      bit [15:0] step;
      string problem;
      problem = "";
      step = number - 16'(next);
      kept_channel = channel;
      if (next == 0 && number != 0) begin
        problem = $sformatf("the first record after the core reset carries number %0d", number);
        kept_number = longint'(number);
      end else if (step >= 16'h1000) begin
        problem = $sformatf("record number %0d follows number %0d", number, 16'(next - 1));
        kept_number = step >= 16'h8000 ? next + longint'(step) - 65536 : next + longint'(step);
      end else begin
        for (int i = 0; i < int'(step); i++) skipped.push_back(next + i);
        gaps += int'(step);
        kept_number = next + longint'(step);
      end
      next = kept_number + 1;
      return problem;
    endfunction

    // the record being checked is the model's next
    function void keep(int channel);
      numbered = kept_number;
      last[channel] = kept_number;
      kept_channel = -1;
    endfunction

    // a dropped record takes the first skipped number after its channel's last record, below the record being
    // checked when that is of its channel, and one that follows every received record takes the next number
    function bit claim(int channel);
      bit bounded;
      bounded = channel == kept_channel;
      foreach (skipped[i]) begin
        if (skipped[i] > last[channel] && (!bounded || skipped[i] < kept_number)) begin
          numbered = skipped[i];
          last[channel] = numbered;
          skipped.delete(i);
          return 1;
        end
      end
      if (bounded) return 0;
      numbered = next;
      last[channel] = numbered;
      next++;
      return 1;
    endfunction

    function int unexplained();
      return unclaimed + skipped.size();
    endfunction
  endclass

  class estimator_model;
    est_channel_t channels [CHANNELS];
    bit [31:0] settings [4];
    int negated [CHANNELS];
    record_numbering numbers;
    int quarter_sine [65] = '{
      0, 100, 201, 301, 401, 501, 601, 700, 799, 897, 995, 1092, 1189, 1285, 1380, 1474, 1567, 1659, 1751, 1841,
      1930, 2018, 2105, 2191, 2275, 2358, 2439, 2519, 2598, 2675, 2750, 2824, 2896, 2966, 3034, 3101, 3165, 3228,
      3289, 3348, 3405, 3460, 3512, 3563, 3611, 3658, 3702, 3744, 3783, 3821, 3856, 3888, 3919, 3947, 3972, 3996,
      4016, 4035, 4051, 4064, 4075, 4084, 4090, 4094, 4095};

    function new();
      numbers = new();
      reset();
    endfunction

    function void reset();
      numbers.reset();
      settings[0] = 32'h0400_0eb8;
      settings[1] = 32'h0400_0400;
      settings[2] = 32'h0400_0400;
      settings[3] = 32'h1f06_0d09;
      foreach (channels[c]) begin
        forget(c);
        channels[c].fitted = 0;
        for (int k = 0; k < 6; k++) channels[c].params[k] = 0;
        negated[c] = 0;
      end
    endfunction

    // an enable makes the next full dump the channel's first
    function void forget(int channel);
      channels[channel].first = 1;
    endfunction

    function est_channel_t save(int channel);
      return channels[channel];
    endfunction

    function void restore(int channel, est_channel_t value);
      channels[channel] = value;
    endfunction

    // settings registers 0x0004 to 0x0007
    function bit [31:0] setting_mask(int address);
      return address == 7 ? 32'h1f1f_1f1f : 32'h0fff_0fff;
    endfunction

    function bit [31:0] read_setting(int address);
      return settings[address - 4];
    endfunction

    function void write_setting(int address, bit [31:0] value);
      settings[address - 4] = value & setting_mask(address);
    endfunction

    // a channel not fitted since the core reset reads 0 and ignores writes
    function bit [23:0] read_param(int channel, int index);
      if (!channels[channel].fitted) return 24'd0;
      return 24'(channels[channel].params[index]);
    endfunction

    function void write_param(int channel, int index, bit [23:0] value);
      if (!channels[channel].fitted) return;
      if (index == 2 || index == 5) begin
        channels[channel].params[index] = longint'(value);
      end else begin
        channels[channel].params[index] = signed24(longint'(value));
      end
    endfunction

    function longint fl(longint value, int shift);
      return value >>> shift;
    endfunction

    function longint saturate(longint value, int bits);
      longint high;
      high = (longint'(1) << (bits - 1)) - 1;
      if (value > high) return high;
      if (value < -high - 1) return -high - 1;
      return value;
    endfunction

    function longint signed24(longint value);
      return longint'(signed'(24'(value)));
    endfunction

    function void phase_table(longint phase, output longint cosine, output longint sine);
      int index;
      int quadrant;
      int step;
      index = int'(fl(phase + (1 << 15), 16)) & 255;
      quadrant = index >> 6;
      step = index & 63;
      case (quadrant)
        0: begin cosine = quarter_sine[64 - step]; sine = quarter_sine[step]; end
        1: begin cosine = -quarter_sine[step]; sine = quarter_sine[64 - step]; end
        2: begin cosine = -quarter_sine[64 - step]; sine = -quarter_sine[step]; end
        default: begin cosine = quarter_sine[step]; sine = -quarter_sine[64 - step]; end
      endcase
    endfunction

    function longint spacing(int channel);
      int band;
      bit [31:0] word;
      band = channel / 20;
      word = settings[1 + band / 2];
      return band % 2 == 0 ? longint'(word[11:0]) : longint'(word[27:16]);
    endfunction

    // the receiver's merge, with the sign aligned to the averaged prompt
    function void merge(est_dump_t dump);
      est_channel_t state;
      longint p;
      longint q;
      longint u;
      longint v;
      bit flip;
      longint x;
      state = channels[dump.channel];
      flip = 0;
      if (!state.first) begin
        p = saturate(fl(dump.sums[2 * PROMPT], 7), 6);
        q = saturate(fl(dump.sums[2 * PROMPT + 1], 7), 6);
        u = saturate(fl(state.average_i[PROMPT], 11), 6);
        v = saturate(fl(state.average_q[PROMPT], 11), 6);
        flip = p * u + q * v < 0;
      end
      if (flip) negated[dump.channel]++;
      for (int k = 0; k < TAPS; k++) begin
        x = 16 * longint'(dump.sums[2 * k]);
        if (flip) x = -x;
        state.average_i[k] = state.first ? x : state.average_i[k] + fl(x - state.average_i[k], 2);
        x = 16 * longint'(dump.sums[2 * k + 1]);
        if (flip) x = -x;
        state.average_q[k] = state.first ? x : state.average_q[k] + fl(x - state.average_q[k], 2);
      end
      if (state.first) begin
        state.phase_error = 0;
        state.delay_error = 0;
        state.params[0] = 0;
        state.params[1] = 0;
        state.params[2] = 0;
        state.params[3] = 0;
        state.params[4] = 256 * longint'(settings[0][27:16]);
        state.params[5] = 0;
      end
      state.first = 0;
      channels[dump.channel] = state;
    endfunction

    // eight steepest-descent iterations on the channel's averages
    function void fit(int channel);
      est_channel_t state;
      longint y_i [TAPS];
      longint y_q [TAPS];
      longint amplitude [2];
      longint delay [2];
      longint cosine [2];
      longint sine [2];
      longint turned_i [2];
      longint turned_q [2];
      longint triangle [2][TAPS];
      longint slope [2][TAPS];
      longint residual_i [TAPS];
      longint residual_q [TAPS];
      longint sum_ri [2];
      longint sum_rq [2];
      longint sum_di [2];
      longint sum_dq [2];
      longint offset;
      longint gradient_phase;
      longint gradient_amplitude;
      longint gradient_delay;
      longint tap_delay;
      int shift_amplitude;
      int shift_delay;
      int shift_phase;
      state = channels[channel];
      shift_amplitude = int'(settings[0][3:0]);
      shift_delay = int'(settings[0][7:4]);
      shift_phase = int'(settings[0][11:8]);
      for (int k = 0; k < TAPS; k++) begin
        y_i[k] = fl(state.average_i[k], 8);
        y_q[k] = fl(state.average_q[k], 8);
      end

      for (int iteration = 0; iteration < 8; iteration++) begin
        // each path turned to its phase
        for (int p = 0; p < 2; p++) begin
          amplitude[p] = fl(state.params[3 * p], 8);
          delay[p] = fl(state.params[3 * p + 1], 8);
          phase_table(state.params[3 * p + 2], cosine[p], sine[p]);
          turned_i[p] = fl(amplitude[p] * cosine[p], 12);
          turned_q[p] = fl(amplitude[p] * sine[p], 12);
        end

        // triangles and residuals
        for (int k = 0; k < TAPS; k++) begin
          tap_delay = longint'(PROMPT - k) * spacing(channel);
          residual_i[k] = y_i[k];
          residual_q[k] = y_q[k];
          for (int p = 0; p < 2; p++) begin
            offset = tap_delay - delay[p];
            if (offset < 4096 && offset > -4096) begin
              triangle[p][k] = 4095 - (offset < 0 ? -offset : offset);
              slope[p][k] = offset < 0 ? -1 : 1;
            end else begin
              triangle[p][k] = 0;
              slope[p][k] = 0;
            end
            residual_i[k] -= fl(triangle[p][k] * turned_i[p], 12);
            residual_q[k] -= fl(triangle[p][k] * turned_q[p], 12);
          end
          residual_i[k] = saturate(residual_i[k], 16);
          residual_q[k] = saturate(residual_q[k], 16);
        end

        // gradients
        for (int p = 0; p < 2; p++) begin
          sum_ri[p] = 0;
          sum_rq[p] = 0;
          sum_di[p] = 0;
          sum_dq[p] = 0;
          for (int k = 0; k < TAPS; k++) begin
            sum_ri[p] += fl(triangle[p][k] * residual_i[k], 12);
            sum_rq[p] += fl(triangle[p][k] * residual_q[k], 12);
            sum_di[p] += slope[p][k] * residual_i[k];
            sum_dq[p] += slope[p][k] * residual_q[k];
          end
          sum_ri[p] = saturate(sum_ri[p], 16);
          sum_rq[p] = saturate(sum_rq[p], 16);
          sum_di[p] = saturate(sum_di[p], 16);
          sum_dq[p] = saturate(sum_dq[p], 16);
        end

        // updates of all six from the same iteration's gradients
        for (int p = 0; p < 2; p++) begin
          gradient_phase = fl(sum_rq[p] * cosine[p], 12) - fl(sum_ri[p] * sine[p], 12);
          gradient_amplitude = fl(sum_ri[p] * cosine[p], 12) + fl(sum_rq[p] * sine[p], 12);
          gradient_delay = fl(sum_di[p] * cosine[p], 12) + fl(sum_dq[p] * sine[p], 12);
          state.params[3 * p + 2] = (state.params[3 * p + 2] + fl(gradient_phase <<< shift_phase, 4)) & 24'hff_ffff;
          state.params[3 * p] = state.params[3 * p] + fl(gradient_amplitude <<< shift_amplitude, 4);
          if (state.params[3 * p] < 0) state.params[3 * p] = 0;
          if (state.params[3 * p] > 24'h7f_ffff) state.params[3 * p] = 24'h7f_ffff;
          state.params[3 * p + 1] = saturate(state.params[3 * p + 1] + fl(gradient_delay <<< shift_delay, 4), 24);
        end
      end
      channels[channel] = state;
    endfunction

    function longint loop_term(longint value, int shift);
      return shift == 31 ? 0 : fl(value, shift);
    endfunction

    // merge one full dump, fit it, and give the record and the corrections
    function void take_dump(est_dump_t dump, output est_result_t result);
      est_channel_t state;
      longint phase_error;
      longint delay_error;
      longint carrier;
      longint code;
      merge(dump);
      fit(dump.channel);
      state = channels[dump.channel];

      // loop filters on the direct path
      phase_error = signed24(state.params[2]);
      delay_error = state.params[1];
      carrier = loop_term(phase_error - state.phase_error, int'(settings[3][4:0]))
              + loop_term(phase_error, int'(settings[3][12:8]));
      code = -(loop_term(delay_error - state.delay_error, int'(settings[3][20:16]))
             + loop_term(delay_error, int'(settings[3][28:24])));
      state.phase_error = phase_error;
      state.delay_error = delay_error;
      state.fitted = 1;
      channels[dump.channel] = state;
      result.carrier_correction = int'(carrier);
      result.code_correction = int'(code);

      for (int k = 0; k < 6; k++) result.params[k] = 24'(state.params[k]);
      result.beats[0] = {4'b1010, 7'(dump.channel), dump.generation, 16'(dump.block), 11'(dump.sample_index), 9'd0,
                         16'(numbers.numbered)};
      result.beats[1] = {dump.code_fraction, dump.carrier_phase};
      result.beats[2] = {16'd0, result.params[1], result.params[0]};
      result.beats[3] = {16'd0, result.params[3], result.params[2]};
      result.beats[4] = {16'd0, result.params[5], result.params[4]};
    endfunction
  endclass

endpackage
