package correlator_model_pkg;

  localparam int CHANNELS = 20;
  localparam int BLOCK_SAMPLES = 2048;

  typedef enum int {
    DUMP,
    GAP_NOTICE,
    BLOCK_NOTICE
  } message_kind_t;

  // one tap-link message, with the bits that the partition is free to choose cleared in care
  class link_message;
    message_kind_t kind;
    int channel;
    int block;
    int sample_index;
    int passes;
    logic [63:0] beats[$];
    logic [63:0] care[$];

    function string describe();
      if (kind == DUMP) begin
        return $sformatf("dump of channel %0d at block %0d sample %0d", channel, block, sample_index);
      end
      if (kind == BLOCK_NOTICE) begin
        return $sformatf("block notice of block %0d", block);
      end
      return "gap notice";
    endfunction
  endclass

  class channel_state;
    bit enabled;
    bit generation;
    bit [7:0] written;
    bit [31:0] config_word[8];

    // running state, valid once the first pass has completed
    bit started;
    bit partial;
    bit skip_epoch;
    bit [31:0] carrier_phase;
    longint unsigned code_phase;
    int last_prompt_chip;
    int sums[];

    // code, taken from the configuration at the first pass
    bit code[];
    longint unsigned code_modulus;
    int spacing;
  endclass

  class correlator_model;
    int taps;
    int prompt;
    int sum_beats;
    channel_state channels[CHANNELS];
    link_message expected[$];

    int block_number;
    int open_block;
    int open_passes;
    bit block_open;
    bit pending[CHANNELS];
    bit [3:0] samples[BLOCK_SAMPLES];

    // octant tables of the carrier wipe-off
    int cosine[8] = '{2, 1, -1, -2, -2, -1, 1, 2};
    int sine[8] = '{1, 2, 2, 1, -1, -2, -2, -1};

    function new(int tap_count = 11);
      taps = tap_count;
      prompt = (taps - 1) / 2;
      sum_beats = (2 * taps + 2) / 3;
      foreach (channels[channel]) begin
        channels[channel] = new();
      end
      core_reset();
    endfunction

    // state after a core reset: every channel disabled, generation 0, configuration unwritten
    function void core_reset();
      foreach (channels[channel]) begin
        channels[channel].enabled = 0;
        channels[channel].generation = 0;
        channels[channel].written = '0;
        channels[channel].started = 0;
        pending[channel] = 0;
      end
      expected.delete();
      block_number = 0;
      block_open = 0;
    endfunction

    function bit enabled(int channel);
      return channels[channel].enabled;
    endfunction

    function bit generation(int channel);
      return channels[channel].generation;
    endfunction

    // passes of the open block that have not run yet, below a channel
    function int passes_before(int channel);
      int count = 0;
      if (!block_open) begin
        return 0;
      end
      for (int other = 0; other < channel; other++) begin
        count += pending[other];
      end
      return count;
    endfunction

    function bit pass_pending(int channel);
      return block_open && pending[channel];
    endfunction

    // one update-link beat, applied at once
    function void update(logic [63:0] beat);
      int kind = int'(beat[63:61]);
      int channel = int'(beat[60:56]);
      channel_state state;

      if (channel >= CHANNELS) begin
        return;
      end
      state = channels[channel];

      case (kind)
        1: begin
          if (!state.enabled) begin
            state.config_word[beat[54:52]] = beat[31:0];
            state.written[beat[54:52]] = 1'b1;
          end
        end
        2: begin
          if (!state.enabled && state.written == 8'hFF) begin
            state.enabled = 1;
            state.generation = ~state.generation;
            state.started = 0;
          end
        end
        3: begin
          if (state.enabled) begin
            state.enabled = 0;
            state.started = 0;
            state.written = '0;
            if (pending[channel]) begin
              open_passes--;
            end
            pending[channel] = 0;
            drop_unsent(channel);
          end
        end
        4: begin
          if (state.enabled && beat[55] == state.generation) begin
            state.config_word[2] += beat[31:0];
          end
        end
        5: begin
          if (state.enabled && beat[55] == state.generation) begin
            state.config_word[3] += beat[31:0];
          end
        end
        default: begin
        end
      endcase
    endfunction

    // a disabled channel sends none of the dumps that it has not sent yet
    function void drop_unsent(int channel);
      for (int index = expected.size() - 1; index >= 0; index--) begin
        if (expected[index].kind == DUMP && expected[index].channel == channel) begin
          expected.delete(index);
        end
      end
    endfunction

    // a block-ready event: every channel enabled now makes one pass over the block
    function void start_block(bit [3:0] block_samples[BLOCK_SAMPLES]);
      if (block_open) begin
        run_passes(CHANNELS - 1);
      end
      samples = block_samples;
      open_block = block_number;
      block_number = (block_number + 1) % 65536;
      block_open = 1;
      open_passes = 0;
      foreach (pending[channel]) begin
        pending[channel] = channels[channel].enabled;
        open_passes += int'(pending[channel]);
      end
    endfunction

    // runs the open block's passes up to a channel, in channel order, and closes the block after the last
    function void run_passes(int last_channel);
      link_message notice;
      if (!block_open) begin
        return;
      end
      for (int channel = 0; channel <= last_channel; channel++) begin
        if (pending[channel]) begin
          pending[channel] = 0;
          pass(channel);
        end
      end
      if (last_channel < CHANNELS - 1) begin
        return;
      end
      notice = new();
      notice.kind = BLOCK_NOTICE;
      notice.channel = -1;
      notice.block = open_block;
      notice.passes = open_passes;
      notice.beats.push_back({2'b10, 30'd0, 16'(open_block), 16'd0});
      notice.care.push_back({{48{1'b1}}, 16'd0});
      expected.push_back(notice);
      block_open = 0;
    endfunction

    // the sample stream stopped: passes not yet run are abandoned and every epoch in progress is discarded
    function void gap();
      link_message notice;
      foreach (pending[channel]) begin
        pending[channel] = 0;
      end
      block_open = 0;
      block_number = 0;
      foreach (channels[channel]) begin
        if (channels[channel].enabled && channels[channel].started) begin
          channels[channel].skip_epoch = 1;
          channels[channel].partial = 0;
        end
      end
      notice = new();
      notice.kind = GAP_NOTICE;
      notice.channel = -1;
      notice.block = -1;
      notice.beats.push_back({2'b01, 62'd0});
      notice.care.push_back({64{1'b1}});
      expected.push_back(notice);
    endfunction

    // chip table from the two generators
    function void build_code(channel_state state);
      bit [13:0] first = state.config_word[6][29:16];
      bit [13:0] second = state.config_word[7][29:16];
      bit [13:0] first_mask = state.config_word[6][13:0];
      bit [13:0] second_mask = state.config_word[7][13:0];
      int length = int'(state.config_word[4][29:16]);

      state.code = new[length];
      for (int chip = 0; chip < length; chip++) begin
        state.code[chip] = first[0] ^ second[0];
        first = (first >> 1) ^ (first[0] ? first_mask : 14'd0);
        second = (second >> 1) ^ (second[0] ? second_mask : 14'd0);
      end
      state.code_modulus = longint'(length) << 32;
      state.spacing = int'(state.config_word[7][31:30]) + 1;
    endfunction

    function int prompt_chip(channel_state state, longint unsigned phase);
      longint unsigned lead = longint'(prompt * state.spacing) * longint'(state.config_word[3]);
      return int'(((phase + lead) % state.code_modulus) >> 32);
    endfunction

    // first pass after an enable starts from the configuration words with zero sums
    function void load(channel_state state);
      build_code(state);
      state.carrier_phase = state.config_word[0];
      state.code_phase = (longint'(state.config_word[4][13:0]) << 32) | longint'(state.config_word[1]);
      state.sums = new[2 * taps];
      foreach (state.sums[index]) begin
        state.sums[index] = 0;
      end
      state.partial = 1;
      state.skip_epoch = 0;
    endfunction

    function void pass(int channel);
      channel_state state = channels[channel];
      bit [31:0] carrier_rate;
      longint unsigned code_rate;
      longint unsigned offset[];
      int chip[];
      int in_phase;
      int quadrature;
      int wiped_in_phase;
      int wiped_quadrature;
      int octant;
      int replica;

      if (!state.started) begin
        load(state);
      end
      carrier_rate = state.config_word[2];
      code_rate = longint'(state.config_word[3]);

      // the chip before the block's first sample is taken with this block's rate
      state.last_prompt_chip = prompt_chip(state, state.code_phase + state.code_modulus - code_rate);

      // tap offsets k d K, reduced once
      offset = new[taps];
      chip = new[taps];
      for (int tap = 0; tap < taps; tap++) begin
        offset[tap] = (longint'(tap * state.spacing) * code_rate) % state.code_modulus;
      end

      for (int index = 0; index < BLOCK_SAMPLES; index++) begin
        for (int tap = 0; tap < taps; tap++) begin
          longint unsigned phase = state.code_phase + offset[tap];
          if (phase >= state.code_modulus) begin
            phase -= state.code_modulus;
          end
          chip[tap] = int'(phase >> 32);
        end

        // epoch on the prompt's wrap
        if (chip[prompt] < state.last_prompt_chip) begin
          if (state.skip_epoch) begin
            state.skip_epoch = 0;
          end else begin
            push_dump(channel, index, state);
          end
          state.partial = 0;
          foreach (state.sums[sum]) begin
            state.sums[sum] = 0;
          end
        end
        state.last_prompt_chip = chip[prompt];

        // wipe-off
        in_phase = samples[index][2] ? 3 : 1;
        if (samples[index][3]) begin
          in_phase = -in_phase;
        end
        quadrature = samples[index][0] ? 3 : 1;
        if (samples[index][1]) begin
          quadrature = -quadrature;
        end
        octant = int'(state.carrier_phase[31:29]);
        wiped_in_phase = in_phase * cosine[octant] + quadrature * sine[octant];
        wiped_quadrature = quadrature * cosine[octant] - in_phase * sine[octant];

        for (int tap = 0; tap < taps; tap++) begin
          replica = state.code[chip[tap]] ? -1 : 1;
          state.sums[2 * tap] += replica * wiped_in_phase;
          state.sums[2 * tap + 1] += replica * wiped_quadrature;
        end

        state.carrier_phase += carrier_rate;
        state.code_phase += code_rate;
        if (state.code_phase >= state.code_modulus) begin
          state.code_phase -= state.code_modulus;
        end
      end
      state.started = 1;
    endfunction

    // header, phase beat and sum beats of the epoch that ends before this sample
    function void push_dump(int channel, int index, channel_state state);
      link_message dump = new();
      logic [63:0] header = '0;
      logic [63:0] word;
      longint unsigned prompt_phase;
      int slot;

      header[4:0] = 5'(channel);
      header[5] = state.generation;
      header[6] = state.partial;
      header[31:16] = 16'(open_block);
      header[42:32] = 11'(index);
      prompt_phase = state.code_phase + longint'(prompt * state.spacing) * longint'(state.config_word[3]);

      dump.kind = DUMP;
      dump.channel = channel;
      dump.block = open_block;
      dump.sample_index = index;
      dump.beats.push_back(header);
      dump.beats.push_back({prompt_phase[31:0], state.carrier_phase});
      for (int beat = 0; beat < sum_beats; beat++) begin
        word = '0;
        for (int position = 0; position < 3; position++) begin
          slot = 3 * beat + position;
          if (slot < 2 * taps) begin
            word[20 * position +: 20] = 20'(state.sums[slot]);
          end
        end
        dump.beats.push_back(word);
      end
      foreach (dump.beats[beat]) begin
        dump.care.push_back({64{1'b1}});
      end
      expected.push_back(dump);
    endfunction

  endclass

endpackage
