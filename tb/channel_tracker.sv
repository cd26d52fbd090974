package channel_tracker_pkg;

  import correlator_model_pkg::*;

  localparam int TAPS = vendome_pkg::TAPS;
  localparam int BLOCK = 2048;

  typedef struct {
    int era;
    int number;
    longint start;
    bit cut;
  } block_entry_t;

  typedef struct {
    int channel;
    bit generation;
    bit partial;
    int era;
    int block;
    int block_pos;
    int sample_index;
    bit [31:0] carrier_phase;
    bit [31:0] code_fraction;
  } dump_t;

  typedef struct {
    bit carrier;
    int value;
    int earliest;
    int position;
  } correction_t;

  typedef struct {
    int block_pos;
    int sample_pos;
    bit [31:0] phase;
    bit [31:0] rate;
    longint code;
    bit [31:0] code_rate;
    int last_prompt_chip;
    bit skip_next;
    bit partial;
    int passes;
    int era;
  } replay_t;

  // samples as captured, and the blocks that the core processed
  class sample_log;
    bit [3:0] data [4][$];
    block_entry_t blocks [$];
    int latency;

    // the top's and the partition's reset synchronizers put the first sample on the fifth edge
    function new();
      latency = 4;
    endfunction
  endclass

  // one channel replayed from its configuration words
  class channel_tracker;
    sample_log log;
    int band;
    int channel;
    bit generation;
    bit [31:0] words [8];
    bit chips [];
    longint wrap;
    int spacing;
    int start_pos;
    replay_t state;
    correction_t pending [$];
    correction_t applied [$];
    bit cut_choice;

    function new(sample_log log_handle, int band_number, int channel_number, bit [31:0] config_words [8],
                 bit channel_generation, int start_pos);
      bit [13:0] state1;
      bit [13:0] state2;
      bit [13:0] mask1;
      bit [13:0] mask2;
      int length;
      log = log_handle;
      band = band_number;
      channel = channel_number;
      generation = channel_generation;
      words = config_words;

      // code table from the generator definition
      length = int'(words[4][29:16]);
      mask1 = words[6][13:0];
      state1 = words[6][29:16];
      mask2 = words[7][13:0];
      state2 = words[7][29:16];
      chips = new[length];
      for (int j = 0; j < length; j++) begin
        chips[j] = state1[0] ^ state2[0];
        state1 = (state1 >> 1) ^ (state1[0] ? mask1 : 14'd0);
        state2 = (state2 >> 1) ^ (state2[0] ? mask2 : 14'd0);
      end
      wrap = longint'(length) << 32;
      spacing = int'(words[7][31:30]) + 1;

      this.start_pos = start_pos;
      state.block_pos = start_pos;
      state.rate = words[2];
      state.code_rate = words[3];
      state.era = -1;
      restart(state);
      cut_choice = 1;
    endfunction

    // the prompt's chip one step before a block, taken with the block's own rate
    function int chip_before(longint code, bit [31:0] code_rate);
      longint one_back;
      one_back = code - longint'(code_rate);
      if (one_back < 0) one_back += wrap;
      return int'(tap_phase(one_back, code_rate, (TAPS - 1) / 2) >>> 32);
    endfunction

    // the first pass starts from the configuration words
    function void restart(ref replay_t replay);
      replay.sample_pos = 0;
      replay.phase = words[0];
      replay.code = (longint'(words[4][13:0]) << 32) | longint'(words[1]);
      replay.last_prompt_chip = chip_before(replay.code, words[3]);
      replay.skip_next = 0;
      replay.partial = 1;
      replay.passes = 0;
    endfunction

    function longint tap_phase(longint code, bit [31:0] code_rate, int tap);
      longint value;
      value = code + longint'(tap) * longint'(spacing) * longint'(code_rate);
      while (value >= wrap) value -= wrap;
      return value;
    endfunction

    // corrections are applied at the start of the pass at their position
    function void enter_block(ref replay_t replay, input correction_t schedule [$]);
      foreach (schedule[i]) begin
        if (schedule[i].position == replay.block_pos) begin
          if (schedule[i].carrier) begin
            replay.rate = replay.rate + schedule[i].value;
          end else begin
            replay.code_rate = replay.code_rate + schedule[i].value;
          end
        end
      end
    endfunction

    // step to the next dump that is sent; returns 0 when the logged blocks run out
    function bit advance(ref replay_t replay, input correction_t schedule [$], input bit cut_taken,
                         output dump_t dump);
      longint lead;
      longint prompt;
      longint code;
      bit [31:0] phase;
      bit [31:0] rate;
      bit [31:0] code_rate;
      int last;
      int prompt_chip;
      int blocks;
      blocks = log.blocks.size();
      forever begin
        if (replay.sample_pos == BLOCK) begin
          replay.passes++;
          replay.block_pos++;
          if (replay.block_pos < blocks && log.blocks[replay.block_pos].cut && !cut_taken) begin
            replay.block_pos++;
          end
          replay.sample_pos = 0;
          if (replay.block_pos >= blocks) begin
            return 0;
          end
          if (log.blocks[replay.block_pos].era != replay.era) begin
            replay.era = log.blocks[replay.block_pos].era;
            if (replay.passes > 0) begin
              replay.skip_next = 1;
              replay.partial = 0;
            end else begin
              restart(replay);
            end
          end
        end
        if (replay.block_pos >= blocks) begin
          return 0;
        end
        if (replay.era < 0) replay.era = log.blocks[replay.block_pos].era;
        if (replay.sample_pos == 0) begin
          enter_block(replay, schedule);
          replay.last_prompt_chip = chip_before(replay.code, replay.code_rate);
        end

        // the rest of the block on local copies; an epoch begins at the prompt's wrap
        code = replay.code;
        phase = replay.phase;
        rate = replay.rate;
        code_rate = replay.code_rate;
        last = replay.last_prompt_chip;
        lead = tap_phase(0, code_rate, (TAPS - 1) / 2);
        prompt = code + lead;
        if (prompt >= wrap) prompt -= wrap;
        while (replay.sample_pos < BLOCK) begin
          prompt_chip = int'(prompt >>> 32);
          if (prompt_chip < last) begin
            if (!replay.skip_next) begin
              dump.channel = band * 20 + channel;
              dump.generation = generation;
              dump.partial = replay.partial;
              dump.era = replay.era;
              dump.block = log.blocks[replay.block_pos].number;
              dump.block_pos = replay.block_pos;
              dump.sample_index = replay.sample_pos;
              dump.carrier_phase = phase;
              dump.code_fraction = prompt[31:0];
              replay.partial = 0;
              replay.last_prompt_chip = prompt_chip;
              replay.phase = phase + rate;
              code += longint'(code_rate);
              if (code >= wrap) code -= wrap;
              replay.code = code;
              replay.sample_pos++;
              return 1;
            end
            replay.skip_next = 0;
            replay.partial = 0;
          end
          last = prompt_chip;
          phase += rate;
          code += longint'(code_rate);
          if (code >= wrap) code -= wrap;
          prompt += longint'(code_rate);
          if (prompt >= wrap) prompt -= wrap;
          replay.sample_pos++;
        end
        replay.code = code;
        replay.phase = phase;
        replay.last_prompt_chip = last;
      end
    endfunction

    // corrections of one type get every position from their earliest on; the last one means not yet applied
    function bit search_type(bit carrier, int last_pos, bit cut_taken, ref correction_t schedule [$],
                             input int block, input int sample_index, input bit [31:0] carrier_phase,
                             input bit [31:0] code_fraction);
      int index [$];
      replay_t trial;
      dump_t dump;
      int count;
      foreach (schedule[i]) begin
        if (schedule[i].carrier == carrier) index.push_back(i);
      end
      if (index.size() == 0) begin
        trial = state;
        if (!advance(trial, schedule, cut_taken, dump)) return 0;
        return carrier ? dump.carrier_phase == carrier_phase
                       : dump.block == block && dump.sample_index == sample_index && dump.code_fraction == code_fraction;
      end
      if (index.size() > 2) return 0;
      foreach (index[n]) schedule[index[n]].position = schedule[index[n]].earliest;
      forever begin
        trial = state;
        if (advance(trial, schedule, cut_taken, dump)) begin
          if (carrier ? dump.carrier_phase == carrier_phase
                      : dump.block == block && dump.sample_index == sample_index && dump.code_fraction == code_fraction) begin
            return 1;
          end
        end
        count = 0;
        for (int n = 0; n < index.size(); n++) begin
          schedule[index[n]].position++;
          if (schedule[index[n]].position <= last_pos + 1) break;
          schedule[index[n]].position = schedule[index[n]].earliest;
          count++;
        end
        if (count == index.size()) return 0;
      end
    endfunction

    // find the schedule that explains a record's header and phases
    function bit match(int block, int sample_index, bit [31:0] carrier_phase, bit [31:0] code_fraction,
                       output dump_t dump);
      correction_t schedule [$];
      int last_pos;
      bit found;
      bit cut_taken;
      replay_t trial;
      schedule = pending;
      last_pos = log.blocks.size() - 1;
      found = 0;
      for (int choice = 1; choice >= 0 && !found; choice--) begin
        cut_taken = choice[0];
        if (search_type(0, last_pos, cut_taken, schedule, block, sample_index, carrier_phase, code_fraction)) begin
          found = search_type(1, last_pos, cut_taken, schedule, block, sample_index, carrier_phase, code_fraction);
        end
      end
      if (!found) return 0;
      if (!advance(state, schedule, cut_taken, dump)) return 0;
      cut_choice = cut_taken;
      settle(schedule);
      return 1;
    endfunction

    // the next dump with every pending correction at its earliest position
    function bit next_dump(output dump_t dump);
      correction_t schedule [$];
      schedule = pending;
      foreach (schedule[i]) schedule[i].position = schedule[i].earliest;
      if (!advance(state, schedule, cut_choice, dump)) return 0;
      settle(schedule);
      return 1;
    endfunction

    // corrections up to the dump's block are now placed; the others stay open
    function void settle(correction_t schedule [$]);
      pending.delete();
      foreach (schedule[i]) begin
        if (schedule[i].position > state.block_pos) begin
          schedule[i].earliest = state.block_pos + 1;
          pending.push_back(schedule[i]);
        end else begin
          applied.push_back(schedule[i]);
        end
      end
    endfunction

    function void add_correction(bit carrier, int value, int dump_pos);
      correction_t item;
      if (value == 0) return;
      item.carrier = carrier;
      item.value = value;
      item.earliest = dump_pos + 1;
      item.position = dump_pos + 1;
      pending.push_back(item);
    endfunction
  endclass

  // a satellite's direct path and one echo, as the bench sends them
  class signal_emitter;
    bit chips [];
    longint wrap;
    longint code;
    bit [31:0] code_rate;
    bit [31:0] carrier;
    bit [31:0] carrier_rate;
    int amplitude;
    int echo_amplitude;
    int echo_delay;
    bit [31:0] echo_phase;
    bit [31:0] echo_phase_rate;
    bit signs [$];
    int epoch;
    bit [13:0] mask1;
    bit [13:0] mask2;
    bit [13:0] seed1;
    bit [13:0] seed2;

    function new(int length, bit [13:0] first_mask, bit [13:0] first_seed, bit [13:0] second_mask,
                 bit [13:0] second_seed);
      bit [13:0] state1;
      bit [13:0] state2;
      mask1 = first_mask;
      mask2 = second_mask;
      seed1 = first_seed;
      seed2 = second_seed;
      state1 = first_seed;
      state2 = second_seed;
      chips = new[length];
      for (int j = 0; j < length; j++) begin
        chips[j] = state1[0] ^ state2[0];
        state1 = (state1 >> 1) ^ (state1[0] ? first_mask : 14'd0);
        state2 = (state2 >> 1) ^ (state2[0] ? second_mask : 14'd0);
      end
      wrap = longint'(length) << 32;
      code = 0;
      epoch = 0;
      echo_amplitude = 0;
      echo_delay = 0;
      echo_phase = 0;
      echo_phase_rate = 0;
    endfunction

    // generator states after a number of chips
    function void states_at(int count, output bit [13:0] state1, output bit [13:0] state2);
      state1 = seed1;
      state2 = seed2;
      for (int j = 0; j < count; j++) begin
        state1 = (state1 >> 1) ^ (state1[0] ? mask1 : 14'd0);
        state2 = (state2 >> 1) ^ (state2[0] ? mask2 : 14'd0);
      end
    endfunction

    function longint code_at(longint steps);
      longint value;
      value = longint'(code_rate) * steps;
      value = value % wrap;
      value = code + value;
      if (value < 0) value += wrap;
      if (value >= wrap) value -= wrap;
      return value;
    endfunction

    function void add(ref int sum_i, ref int sum_q, ref int cosine [256]);
      int chip_sign;
      int sign;
      longint echo_code;
      bit [7:0] angle;
      int chip;
      sign = (signs.size() > 0 && signs[epoch % signs.size()]) ? -1 : 1;
      chip = code >>> 32;
      chip_sign = chips[chip] ? -sign : sign;
      angle = carrier[31:24];
      sum_i += amplitude * chip_sign * cosine[angle];
      sum_q += amplitude * chip_sign * cosine[8'(angle - 8'd64)];
      if (echo_amplitude != 0) begin
        echo_code = code - longint'(echo_delay) * longint'(code_rate);
        if (echo_code < 0) echo_code += wrap;
        chip = echo_code >>> 32;
        chip_sign = chips[chip] ? -sign : sign;
        angle = 8'((carrier + echo_phase) >> 24);
        sum_i += echo_amplitude * chip_sign * cosine[angle];
        sum_q += echo_amplitude * chip_sign * cosine[8'(angle - 8'd64)];
      end
      carrier = carrier + carrier_rate;
      echo_phase = echo_phase + echo_phase_rate;
      code = code + longint'(code_rate);
      if (code >= wrap) begin
        code -= wrap;
        epoch++;
      end
    endfunction
  endclass



  // the partition model with its per-sample loop on fixed arrays; run_passes and pass are not virtual,
  // so the engine calls these through a handle of this class
  class fast_correlator extends correlator_model;
    bit code_bits [16384];
    longint unsigned tap_phase [TAPS];
    int tap_sums [2 * TAPS];

    function new(int tap_count = 11);
      super.new(tap_count);
    endfunction

    function void run_passes(int last_channel);
      if (!block_open) return;
      for (int channel = 0; channel <= last_channel; channel++) begin
        if (pending[channel]) begin
          pending[channel] = 0;
          pass(channel);
        end
      end
      if (last_channel == CHANNELS - 1) block_open = 0;
    endfunction

    function void pass(int channel);
      channel_state state;
      bit [31:0] carrier_rate;
      bit [31:0] carrier_phase;
      longint unsigned code_rate;
      longint unsigned code_phase;
      longint unsigned modulus;
      int last;
      int chip_now;
      int in_phase;
      int quadrature;
      int wiped_in_phase;
      int wiped_quadrature;
      int octant;
      int chip;
      bit [3:0] sample;
      state = channels[channel];
      if (!state.started) begin
        load(state);
        foreach (state.code[j]) code_bits[j] = state.code[j];
      end
      carrier_rate = state.config_word[2];
      code_rate = longint'(state.config_word[3]);
      modulus = state.code_modulus;
      carrier_phase = state.carrier_phase;
      code_phase = state.code_phase;
      last = prompt_chip(state, code_phase + modulus - code_rate);
      for (int tap = 0; tap < taps; tap++) begin
        tap_phase[tap] = code_phase + (longint'(tap * state.spacing) * code_rate) % modulus;
        if (tap_phase[tap] >= modulus) tap_phase[tap] -= modulus;
      end
      for (int slot = 0; slot < 2 * taps; slot++) tap_sums[slot] = state.sums[slot];

      for (int index = 0; index < BLOCK_SAMPLES; index++) begin
        chip_now = int'(tap_phase[prompt] >> 32);
        if (chip_now < last) begin
          if (state.skip_epoch) begin
            state.skip_epoch = 0;
          end else begin
            for (int slot = 0; slot < 2 * taps; slot++) state.sums[slot] = tap_sums[slot];
            state.carrier_phase = carrier_phase;
            state.code_phase = code_phase;
            push_dump(channel, index, state);
          end
          state.partial = 0;
          for (int slot = 0; slot < 2 * taps; slot++) tap_sums[slot] = 0;
        end
        last = chip_now;

        sample = samples[index];
        in_phase = sample[2] ? 3 : 1;
        if (sample[3]) in_phase = -in_phase;
        quadrature = sample[0] ? 3 : 1;
        if (sample[1]) quadrature = -quadrature;
        octant = int'(carrier_phase[31:29]);
        wiped_in_phase = in_phase * cosine[octant] + quadrature * sine[octant];
        wiped_quadrature = quadrature * cosine[octant] - in_phase * sine[octant];

        for (int tap = 0; tap < taps; tap++) begin
          chip = int'(tap_phase[tap] >> 32);
          if (code_bits[chip]) begin
            tap_sums[2 * tap] -= wiped_in_phase;
            tap_sums[2 * tap + 1] -= wiped_quadrature;
          end else begin
            tap_sums[2 * tap] += wiped_in_phase;
            tap_sums[2 * tap + 1] += wiped_quadrature;
          end
          tap_phase[tap] += code_rate;
          if (tap_phase[tap] >= modulus) tap_phase[tap] -= modulus;
        end

        carrier_phase += carrier_rate;
        code_phase += code_rate;
        if (code_phase >= modulus) code_phase -= modulus;
      end
      for (int slot = 0; slot < 2 * taps; slot++) state.sums[slot] = tap_sums[slot];
      state.carrier_phase = carrier_phase;
      state.code_phase = code_phase;
      state.last_prompt_chip = last;
      state.started = 1;
    endfunction
  endclass

  // the partition model, run for one channel on the blocks that it processed
  class channel_engine;
    sample_log log;
    fast_correlator model;
    correlator_model reference;
    channel_tracker track;
    int band;
    int channel;
    int fed;
    int checked;
    int compared;
    int mismatches;

    function new(channel_tracker tracker_handle);
      track = tracker_handle;
      log = track.log;
      band = track.band;
      channel = track.channel;
      model = new(TAPS);
      reference = new(TAPS);
      for (int w = 0; w < 8; w++) begin
        send({3'd1, 5'(channel), 1'b0, 3'(w), 20'd0, track.words[w]});
      end
      send({3'd2, 5'(channel), 56'd0});
      model.channels[channel].generation = track.generation;
      reference.channels[channel].generation = track.generation;
      fed = -1;
      checked = 0;
      compared = 0;
      mismatches = 0;
    endfunction

    function void send(bit [63:0] beat);
      model.update(beat);
      if (reference != null) reference.update(beat);
    endfunction

    // the first blocks also go through the partition model's own loop, which must agree
    function void compare();
      channel_state fast;
      channel_state slow;
      link_message fresh [$];
      link_message known [$];
      fast = model.channels[channel];
      slow = reference.channels[channel];
      if (fast.carrier_phase != slow.carrier_phase || fast.code_phase != slow.code_phase
          || fast.last_prompt_chip != slow.last_prompt_chip || fast.sums != slow.sums) begin
        mismatches++;
      end
      for (int i = compared; i < model.expected.size(); i++) begin
        if (model.expected[i].kind == DUMP) fresh.push_back(model.expected[i]);
      end
      compared = model.expected.size();
      foreach (reference.expected[i]) begin
        if (reference.expected[i].kind == DUMP) known.push_back(reference.expected[i]);
      end
      reference.expected.delete();
      if (fresh.size() != known.size()) begin
        mismatches++;
        return;
      end
      foreach (fresh[i]) begin
        if (fresh[i].beats != known[i].beats) mismatches++;
      end
    endfunction

    // feed blocks up to a position and return the dumps that they gave
    function void feed(int last_pos, ref link_message dumps [$]);
      bit [3:0] block_samples [BLOCK];
      longint first;
      int pos;
      link_message message;
      while (fed < last_pos && fed + 1 < log.blocks.size()) begin
        pos = fed < 0 ? track.start_pos : fed + 1;
        if (log.blocks[pos].cut && !track.cut_choice) begin
          fed = pos;
          continue;
        end
        if (fed >= 0 && log.blocks[pos].era != log.blocks[fed].era) begin
          model.gap();
          if (reference != null) reference.gap();
        end
        foreach (track.applied[i]) begin
          if (track.applied[i].position == pos) begin
            send({track.applied[i].carrier ? 3'd4 : 3'd5, 5'(channel), track.generation, 23'd0,
                  32'(track.applied[i].value)});
          end
        end
        first = log.blocks[pos].start + log.latency;
        for (int n = 0; n < BLOCK; n++) block_samples[n] = log.data[band][first + n];
        model.block_number = log.blocks[pos].number;
        model.start_block(block_samples);
        model.run_passes(CHANNELS - 1);
        if (reference != null) begin
          reference.block_number = log.blocks[pos].number;
          reference.start_block(block_samples);
          reference.run_passes(CHANNELS - 1);
          compare();
          checked++;
          if (checked == 2) reference = null;
        end
        fed = pos;
      end
      while (model.expected.size() > 0) begin
        message = model.expected.pop_front();
        if (message.kind == DUMP) dumps.push_back(message);
      end
      compared = 0;
    endfunction
  endclass

endpackage
