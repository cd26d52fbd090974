module channel_state #(
  parameter int TAPS = 11
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 entry_valid,
  input  logic [2:0]           entry_type,
  input  logic [4:0]           entry_channel,
  input  logic                 entry_generation,
  input  logic [2:0]           entry_word,
  input  logic [31:0]          entry_payload,
  output logic                 entry_taken,

  output logic                 mem_enable,
  output logic                 mem_write,
  output logic [7:0]           mem_address,
  output logic [63:0]          mem_write_data,
  input  logic [63:0]          mem_read_data,

  input  logic                 want_valid,
  input  logic [4:0]           want_channel,
  input  logic                 want_in_block,
  output logic                 load_ready,
  input  logic                 launch,
  input  logic                 pass_start,

  input  logic [4:0]           pass_channel,
  input  logic                 pass_done,
  input  logic                 dump_taken,
  input  logic                 gap,
  input  logic [31:0]          end_carrier_phase,
  input  logic [31:0]          end_code_fraction,
  input  logic [13:0]          end_chip_count,
  input  logic [13:0]          end_g1_state,
  input  logic [13:0]          end_g2_state,
  input  logic [2*TAPS*20-1:0] end_sums,

  output logic [19:0]          enabled,
  output logic                 pass_generation,
  output logic                 pass_partial,
  output logic                 pass_skip,
  output logic                 disable_event,
  output logic [4:0]           disable_channel,

  output logic [31:0]          start_carrier_phase,
  output logic [31:0]          start_carrier_rate,
  output logic [31:0]          start_code_fraction,
  output logic [31:0]          start_code_rate,
  output logic [13:0]          start_chip_count,
  output logic [13:0]          start_code_length,
  output logic [13:0]          start_g1_state,
  output logic [13:0]          start_g2_state,
  output logic [13:0]          start_g1_mask,
  output logic [13:0]          start_g2_mask,
  output logic [13:0]          start_g1_init,
  output logic [13:0]          start_g2_init,
  output logic [1:0]           start_spacing,
  output logic [2*TAPS*20-1:0] start_sums
);

  import vendome_pkg::*;

  localparam int SUMS = 2 * TAPS;
  localparam int SUM_WORDS = (SUMS + 2) / 3;
  localparam int STORE_WORDS = 2 + SUM_WORDS;
  localparam int FULL_LOAD_WORDS = 4 + SUM_WORDS;
  localparam int FIRST_LOAD_WORDS = 4;

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_STORE,
    OP_LOAD,
    OP_UPDATE
  } operation_t;

  // channel flags
  logic [19:0]      generation;
  logic [19:0]      first_pass;
  logic [19:0]      partial;
  logic [19:0]      skip;
  logic [7:0]       written [20];

  // flags as read by a 5-bit channel number, zero past the last channel
  logic [31:0]      enabled_wide;
  logic [31:0]      generation_wide;
  logic [31:0]      first_pass_wide;
  logic [31:0]      partial_wide;
  logic [31:0]      skip_wide;
  logic [7:0]       written_wide [32];

  // memory port
  operation_t       operation;
  logic [3:0]       step;
  logic [3:0]       load_words;
  logic [2:0]       read_tag_valid;
  logic [2:0]       read_tag_load;
  logic [3:0]       read_tag_word [3];
  logic [63:0]      read_data;

  logic             request;
  logic             request_write;
  logic [7:0]       request_address;
  logic [63:0]      request_data;
  logic [3:0]       request_word;

  // state register, start state of the next pass or end state of the last
  logic             load_valid;
  logic             store_pending;
  logic [4:0]       held_channel;
  logic             setup_valid;
  logic [4:0]       setup_channel;
  logic [31:0]      held_carrier_phase;
  logic [31:0]      held_carrier_rate;
  logic [31:0]      held_code_fraction;
  logic [31:0]      held_code_rate;
  logic [13:0]      held_chip_count;
  logic [13:0]      held_code_length;
  logic [13:0]      held_g1_state;
  logic [13:0]      held_g2_state;
  logic [13:0]      held_g1_mask;
  logic [13:0]      held_g2_mask;
  logic [13:0]      held_g1_init;
  logic [13:0]      held_g2_init;
  logic [1:0]       held_spacing;
  logic [SUMS*20-1:0] held_sums;

  // end state still in the datapath
  logic             end_waiting;
  logic [4:0]       end_channel;
  logic [13:0]      pass_code_length;

  logic             entry_in_range;
  logic             update_is_config;
  logic             update_is_correction;
  logic             update_is_enable;
  logic             update_is_disable;
  logic             update_needs_memory;
  logic [7:0]       entry_base;
  logic [7:0]       held_base;
  logic [7:0]       want_base;
  logic [63:0]      updated_word;
  logic [63:0]      store_word;

  logic             pass_dumped;
  logic             end_ready;
  logic [4:0]       end_ready_channel;
  logic             held_for_launch;
  logic             capture;
  logic             start_store;
  logic             start_load;
  logic             start_update;
  logic             load_needed;
  logic             update_write;
  logic             load_finished;
  logic             store_finished;
  logic             correction_held;
  logic             clear_sums;
  logic [3:0]       arriving_word;
  logic             arriving;
  logic [59:0]      arriving_sums;

  function automatic logic [7:0] channel_base(input logic [4:0] channel);
    return {channel, 3'd0} + {1'b0, channel, 2'd0};
  endfunction

  assign enabled_wide = 32'(enabled);
  assign generation_wide = 32'(generation);
  assign first_pass_wide = 32'(first_pass);
  assign partial_wide = 32'(partial);
  assign skip_wide = 32'(skip);

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      written_wide[c] = '0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      written_wide[c] = written[c];
    end
  end

  // update at the head of the buffer
  assign entry_in_range = entry_channel < 5'(CHANNELS);
  assign update_is_config = entry_type == UPD_CONFIG && entry_in_range && !enabled_wide[entry_channel];
  assign update_is_correction = (entry_type == UPD_LOOP_CARRIER || entry_type == UPD_LOOP_CODE)
                                && entry_in_range && enabled_wide[entry_channel]
                                && entry_generation == generation_wide[entry_channel];
  assign update_is_enable = entry_type == UPD_ENABLE && entry_in_range && !enabled_wide[entry_channel]
                            && written_wide[entry_channel] == 8'hFF;
  assign update_is_disable = entry_type == UPD_DISABLE && entry_in_range && enabled_wide[entry_channel];
  assign update_needs_memory = update_is_config || update_is_correction;

  assign entry_base = channel_base(entry_channel);
  assign held_base = channel_base(held_channel);
  assign want_base = channel_base(want_channel);

  // The end state stays in the datapath until the next pass_start loads new sums. It moves into
  // the register at that edge, while the datapath takes the start state out, or earlier when
  // the register holds nothing that a launch is waiting for.
  assign end_ready = end_waiting || pass_done;
  assign end_ready_channel = end_waiting ? end_channel : pass_channel;
  assign held_for_launch = (load_valid || operation == OP_LOAD) && want_in_block && held_channel == want_channel;
  assign capture = end_ready && (pass_start || !held_for_launch);

  // store and load go before updates, and a load waits for the store of its channel
  assign load_needed = want_valid && !(load_valid && held_channel == want_channel)
                       && !(store_pending && held_channel == want_channel);
  assign start_store = operation == OP_IDLE && store_pending;
  assign start_load = operation == OP_IDLE && !store_pending && !end_ready && load_needed;
  assign start_update = operation == OP_IDLE && !store_pending && !load_needed && entry_valid;
  assign update_write = operation == OP_UPDATE && read_tag_valid[2];
  assign load_finished = operation == OP_LOAD && read_tag_load[2] && read_tag_word[2] == load_words - 4'd1;
  assign store_finished = operation == OP_STORE && step == 4'(STORE_WORDS - 1);

  assign entry_taken = (start_update && !update_needs_memory) || update_write;
  assign disable_event = start_update && update_is_disable;
  assign disable_channel = entry_channel;
  assign load_ready = load_valid && held_channel == want_channel;

  // words of a store
  always_comb begin
    if (step == 4'd0) begin
      store_word = {held_code_fraction, held_carrier_phase};
    end else if (step == 4'd1) begin
      store_word = {2'd0, held_g2_state, 2'd0, held_g1_state, 2'd0, held_code_length, 2'd0, held_chip_count};
    end else begin
      store_word = '0;
      for (int j = 0; j < SUM_WORDS; j++) begin
        for (int k = 0; k < 3; k++) begin
          if (step == 4'(2 + j) && 3 * j + k < SUMS) begin
            store_word[20*k +: 20] = held_sums[20*(3*j + k) +: 20];
          end
        end
      end
    end
  end

  // configuration half word or rate correction
  always_comb begin
    updated_word = read_data;
    if (entry_type == UPD_CONFIG && entry_word[0]) begin
      updated_word[63:32] = entry_payload;
    end else if (entry_type == UPD_CONFIG) begin
      updated_word[31:0] = entry_payload;
    end else if (entry_type == UPD_LOOP_CODE) begin
      updated_word[63:32] = read_data[63:32] + entry_payload;
    end else begin
      updated_word[31:0] = read_data[31:0] + entry_payload;
    end
  end

  // memory request of this cycle
  always_comb begin
    request = 1'b0;
    request_write = 1'b0;
    request_address = '0;
    request_data = store_word;
    request_word = '0;
    if (start_store || operation == OP_STORE) begin
      request = 1'b1;
      request_write = 1'b1;
      if (step == 4'd0) begin
        request_address = held_base;
      end else if (step == 4'd1) begin
        request_address = held_base + 8'd2;
      end else begin
        request_address = held_base + 8'(step) + 8'd2;
      end
    end else if (start_load) begin
      request = 1'b1;
      request_address = want_base;
    end else if (operation == OP_LOAD && step < load_words) begin
      request = 1'b1;
      request_address = held_base + 8'(step);
      request_word = step;
    end else if (start_update && update_needs_memory) begin
      request = 1'b1;
      request_address = entry_base + (update_is_config ? 8'(entry_word[2:1]) : 8'd1);
    end else if (update_write) begin
      request = 1'b1;
      request_write = 1'b1;
      request_address = entry_base + (entry_type == UPD_CONFIG ? 8'(entry_word[2:1]) : 8'd1);
      request_data = updated_word;
    end
  end

  // port flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      read_tag_valid <= '0;
      read_tag_load <= '0;
      for (int i = 0; i < 3; i++) begin
        read_tag_word[i] <= '0;
      end
    end else begin
      mem_enable <= request;
      mem_write <= request_write;
      read_tag_valid <= {read_tag_valid[1:0], request && !request_write};
      read_tag_load <= {read_tag_load[1:0], request && !request_write && (start_load || operation == OP_LOAD)};
      // a load cut short by a capture leaves reads in flight, which must not reach the register
      if (capture) begin
        read_tag_load <= '0;
      end
      read_tag_word[0] <= request_word;
      read_tag_word[1] <= read_tag_word[0];
      read_tag_word[2] <= read_tag_word[1];
    end
  end

  // address, which holds while the port is idle
  logic address_clk;

  clock_gate u_address_gate (
    .clk(clk),
    .enable(request || !rst_n),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_address <= '0;
    end else begin
      mem_address <= request_address;
    end
  end

  // write data, clocked only for a write
  logic write_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(request_write || !rst_n),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_write_data <= '0;
    end else begin
      mem_write_data <= request_data;
    end
  end

  // read data straight from the macro pins, clocked only in the cycle that a read returns
  logic read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_tag_valid[1] || !rst_n),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= mem_read_data;
    end
  end

  // operation sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation <= OP_IDLE;
      step <= '0;
      load_words <= '0;
    end else begin
      case (operation)
        OP_IDLE: begin
          if (start_store) begin
            operation <= OP_STORE;
            step <= 4'd1;
          end else if (start_load) begin
            operation <= OP_LOAD;
            step <= 4'd1;
            load_words <= first_pass_wide[want_channel] ? 4'(FIRST_LOAD_WORDS) : 4'(FULL_LOAD_WORDS);
          end else if (start_update && update_needs_memory) begin
            operation <= OP_UPDATE;
            step <= '0;
          end
        end
        OP_STORE: begin
          step <= step + 4'd1;
          if (store_finished) begin
            operation <= OP_IDLE;
            step <= '0;
          end
        end
        OP_LOAD: begin
          if (step < load_words) begin
            step <= step + 4'd1;
          end
          if (load_finished || capture) begin
            operation <= OP_IDLE;
            step <= '0;
          end
        end
        OP_UPDATE: begin
          if (update_write) begin
            operation <= OP_IDLE;
          end
        end
        default: begin
          operation <= OP_IDLE;
        end
      endcase
    end
  end

  // register status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      store_pending <= 1'b0;
      held_channel <= '0;
      setup_valid <= 1'b0;
      setup_channel <= '0;
      end_waiting <= 1'b0;
      end_channel <= '0;
    end else begin
      if (launch) begin
        load_valid <= 1'b0;
      end
      if (pass_done && !capture) begin
        end_waiting <= 1'b1;
        end_channel <= pass_channel;
      end
      if (start_load) begin
        held_channel <= want_channel;
        load_valid <= 1'b0;
        setup_valid <= 1'b0;
      end
      if (load_finished && !capture) begin
        load_valid <= 1'b1;
        setup_valid <= 1'b1;
        setup_channel <= held_channel;
      end
      // With one channel enabled the register still holds its rates and generator settings, so
      // after the store it is the next start state and no load is needed.
      if (store_finished) begin
        store_pending <= 1'b0;
        if (setup_valid && setup_channel == held_channel) begin
          load_valid <= 1'b1;
        end
      end
      if (capture) begin
        end_waiting <= 1'b0;
        store_pending <= 1'b1;
        load_valid <= 1'b0;
        held_channel <= end_ready_channel;
      end

      // a disable cancels the end state that is not yet captured and every copy in the register
      if (disable_event && end_waiting && end_channel == entry_channel) begin
        end_waiting <= 1'b0;
      end
      if (disable_event && held_channel == entry_channel) begin
        load_valid <= 1'b0;
      end
      if (disable_event && setup_channel == entry_channel) begin
        setup_valid <= 1'b0;
      end
    end
  end

  // code length of the running pass
  logic length_clk;

  clock_gate u_length_gate (
    .clk(clk),
    .enable(pass_start || !rst_n),
    .scan_en(scan_en),
    .gated_clk(length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_code_length <= '0;
    end else begin
      pass_code_length <= held_code_length;
    end
  end

  // register groups, each on its own clock gate
  assign arriving = operation == OP_LOAD && read_tag_load[2] && !capture;
  assign arriving_word = read_tag_word[2];
  assign correction_held = update_write && entry_type != UPD_CONFIG && setup_channel == entry_channel;
  assign clear_sums = start_load && first_pass_wide[want_channel];
  assign arriving_sums = clear_sums ? 60'd0 : read_data[59:0];

  logic phase_enable;
  logic phase_clk;
  logic rate_enable;
  logic rate_clk;
  logic code_enable;
  logic code_clk;
  logic setup_enable;
  logic setup_clk;

  assign phase_enable = capture || (arriving && arriving_word == 4'd0);
  assign rate_enable = correction_held || (arriving && arriving_word == 4'd1);
  assign code_enable = capture || (arriving && arriving_word == 4'd2);
  assign setup_enable = arriving && arriving_word == 4'd3;

  clock_gate u_phase_gate (
    .clk(clk),
    .enable(phase_enable),
    .scan_en(scan_en),
    .gated_clk(phase_clk)
  );

  clock_gate u_rate_gate (
    .clk(clk),
    .enable(rate_enable),
    .scan_en(scan_en),
    .gated_clk(rate_clk)
  );

  clock_gate u_code_gate (
    .clk(clk),
    .enable(code_enable),
    .scan_en(scan_en),
    .gated_clk(code_clk)
  );

  clock_gate u_setup_gate (
    .clk(clk),
    .enable(setup_enable),
    .scan_en(scan_en),
    .gated_clk(setup_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_carrier_phase <= '0;
      held_code_fraction <= '0;
    end else if (capture) begin
      held_carrier_phase <= end_carrier_phase;
      held_code_fraction <= end_code_fraction;
    end else begin
      held_carrier_phase <= read_data[31:0];
      held_code_fraction <= read_data[63:32];
    end
  end

  // corrections of the held channel reach the register as well as word 1
  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_carrier_rate <= '0;
      held_code_rate <= '0;
    end else if (correction_held) begin
      held_carrier_rate <= updated_word[31:0];
      held_code_rate <= updated_word[63:32];
    end else begin
      held_carrier_rate <= read_data[31:0];
      held_code_rate <= read_data[63:32];
    end
  end

  // the code length of the ended pass goes back with its end state
  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_chip_count <= '0;
      held_code_length <= '0;
      held_g1_state <= '0;
      held_g2_state <= '0;
    end else if (capture) begin
      held_chip_count <= end_chip_count;
      held_code_length <= pass_code_length;
      held_g1_state <= end_g1_state;
      held_g2_state <= end_g2_state;
    end else begin
      held_chip_count <= read_data[13:0];
      held_code_length <= read_data[29:16];
      held_g1_state <= read_data[45:32];
      held_g2_state <= read_data[61:48];
    end
  end

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_g1_mask <= '0;
      held_g1_init <= '0;
      held_g2_mask <= '0;
      held_g2_init <= '0;
      held_spacing <= '0;
    end else begin
      held_g1_mask <= read_data[13:0];
      held_g1_init <= read_data[29:16];
      held_g2_mask <= read_data[45:32];
      held_g2_init <= read_data[61:48];
      held_spacing <= read_data[63:62];
    end
  end

  // sums, three a word, cleared for a first pass
  for (genvar j = 0; j < SUM_WORDS; j++) begin : g_sums
    localparam int WIDTH = 20 * (SUMS - 3 * j < 3 ? SUMS - 3 * j : 3);

    logic sums_enable;
    logic sums_clk;
    logic [WIDTH-1:0] sums;

    assign sums_enable = capture || clear_sums || (arriving && arriving_word == 4'(4 + j));

    clock_gate u_sums_gate (
      .clk(clk),
      .enable(sums_enable),
      .scan_en(scan_en),
      .gated_clk(sums_clk)
    );

    always_ff @(posedge sums_clk or negedge rst_n) begin
      if (!rst_n) begin
        sums <= '0;
      end else if (capture) begin
        sums <= end_sums[60*j +: WIDTH];
      end else begin
        sums <= arriving_sums[WIDTH-1:0];
      end
    end

    assign held_sums[60*j +: WIDTH] = sums;
  end

  // channel flags, clocked only when a pass, a gap or an update can change them
  logic flags_enable;
  logic flags_clk;
  logic written_enable;
  logic written_clk;

  assign flags_enable = gap || launch || pass_done || (start_update && update_is_enable) || disable_event;

  clock_gate u_flags_gate (
    .clk(clk),
    .enable(flags_enable || !rst_n),
    .scan_en(scan_en),
    .gated_clk(flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= '0;
      generation <= '0;
      first_pass <= '0;
      partial <= '0;
      skip <= '0;
    end else begin
      if (gap) begin
        skip <= skip | (enabled & ~first_pass);
        partial <= partial & ~(enabled & ~first_pass);
      end
      if (launch && first_pass_wide[want_channel]) begin
        partial[want_channel] <= 1'b1;
        skip[want_channel] <= 1'b0;
      end

      // flags change only when a pass ends, so an abandoned pass leaves them as they were
      if (pass_done && (pass_dumped || dump_taken)) begin
        partial[pass_channel] <= 1'b0;
        skip[pass_channel] <= 1'b0;
      end
      if (pass_done) begin
        first_pass[pass_channel] <= 1'b0;
      end
      if (start_update && update_is_enable) begin
        enabled[entry_channel] <= 1'b1;
        generation[entry_channel] <= !generation_wide[entry_channel];
        first_pass[entry_channel] <= 1'b1;
        partial[entry_channel] <= 1'b0;
        skip[entry_channel] <= 1'b0;
      end
      if (disable_event) begin
        enabled[entry_channel] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_dumped <= 1'b0;
    end else if (launch) begin
      pass_dumped <= 1'b0;
    end else if (dump_taken) begin
      pass_dumped <= 1'b1;
    end
  end

  // A configuration write and a disable never fall in one cycle, because the write ends an
  // update under way and the disable is taken only while the port is idle.
  assign written_enable = (update_write && entry_type == UPD_CONFIG) || disable_event;

  clock_gate u_written_gate (
    .clk(clk),
    .enable(written_enable || !rst_n),
    .scan_en(scan_en),
    .gated_clk(written_clk)
  );

  // running state replaces configuration words, so a disabled channel is configured again
  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 20; c++) begin
        written[c] <= '0;
      end
    end else if (disable_event) begin
      written[entry_channel] <= '0;
    end else begin
      written[entry_channel][entry_word] <= 1'b1;
    end
  end

  assign pass_generation = generation_wide[pass_channel];
  assign pass_partial = partial_wide[pass_channel];
  assign pass_skip = skip_wide[pass_channel];

  // start state, sampled by the datapath with pass_start
  assign start_carrier_phase = held_carrier_phase;
  assign start_carrier_rate = held_carrier_rate;
  assign start_code_fraction = held_code_fraction;
  assign start_code_rate = held_code_rate;
  assign start_chip_count = held_chip_count;
  assign start_code_length = held_code_length;
  assign start_g1_state = held_g1_state;
  assign start_g2_state = held_g2_state;
  assign start_g1_mask = held_g1_mask;
  assign start_g2_mask = held_g2_mask;
  assign start_g1_init = held_g1_init;
  assign start_g2_init = held_g2_init;
  assign start_spacing = held_spacing;
  assign start_sums = held_sums;

endmodule
