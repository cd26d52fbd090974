module register_file
  import vendome_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         access_start,
  input  logic         access_write,
  input  logic [15:0]  access_address,
  input  logic [31:0]  access_write_data,
  output logic         access_done,
  output logic [31:0]  access_read_data,

  input  logic [3:0]   gap_notice,
  input  logic [3:0]   block_notice,
  input  logic [15:0]  block_cycles [BANDS],
  input  logic         record_dropped,
  output logic [127:0] settings,

  output logic [CHANNELS_ALL-1:0] channel_enable,
  output logic [CHANNELS_ALL-1:0] channel_generation,
  output logic         channel_event,
  output logic [6:0]   channel_event_number,
  output logic [1:0]   channel_event_band,
  output logic [4:0]   channel_event_channel,

  output logic         message_valid,
  output logic [1:0]   message_band,
  output logic [63:0]  message_data,
  input  logic         message_accept,

  output logic         memory_request,
  output logic         memory_write,
  output logic [7:0]   memory_address,
  output logic [63:0]  memory_write_data,
  input  logic         memory_grant,
  input  logic [63:0]  memory_read_data,

  output logic         param_hold,
  input  logic         fit_start,
  input  logic         fit_busy,
  input  logic [CHANNELS_ALL-1:0] channel_fitted
);

  typedef enum logic [3:0] {
    IDLE,
    MESSAGE,
    MAP_READ,
    MAP_STAGE,
    MAP_WAIT,
    MAP_DATA,
    MAP_WRITE,
    PARAM_WAIT,
    PARAM_READ,
    PARAM_STAGE,
    PARAM_PAUSE,
    PARAM_DATA,
    PARAM_WRITE
  } state_t;

  typedef enum logic [1:0] {
    KIND_CONFIG,
    KIND_ENABLE,
    KIND_DISABLE
  } kind_t;

  state_t      state;
  kind_t       kind;
  logic        begin_access;
  logic        access_decoded;
  logic        decode_clk;
  logic        is_simple;
  logic        is_config;
  logic        is_control;
  logic [1:0]  target_band;
  logic [4:0]  target_channel;
  logic [6:0]  number;
  logic        channel_valid;
  logic [6:0]  param_number;
  logic [2:0]  param_index;
  logic        param_address_valid;
  logic        param_valid;
  logic [7:0]  param_word;
  logic [3:0]  map_index;
  logic [7:0]  map_address;
  logic [5:0]  map_bit;
  logic [63:0] map_mask;
  logic [63:0] map_channel_mask;
  logic [9:0]  map_valid;
  logic [15:0] map_valid_wide;
  logic [127:0] enable_wide;
  logic [127:0] generation_wide;
  logic [127:0] fitted_wide;
  logic        map_complete;
  logic [5:0]  status;
  logic [5:0]  status_clear;
  logic        refuse;
  logic [15:0] dropped;
  logic [15:0] block_most;
  logic [15:0] block_next;
  logic [15:0] block_offered [BANDS];
  logic [15:0] block_pair [2];
  logic [15:0] block_longest;
  logic        fit_start_delayed;
  logic        fit_quiet;
  logic [23:0] param_half;
  logic        dropped_clear;
  logic        block_clear;
  logic        dropped_clk;
  logic        block_clk;
  logic        settings_load;
  logic        enable_load;
  logic        generation_load;
  logic        write_load;
  logic        read_load;
  logic [63:0] write_word;
  logic [31:0] read_word;
  logic        settings_clk;
  logic        enable_clk;
  logic        generation_clk;
  logic        write_clk;
  logic        read_clk;

  // The address is decoded in the cycle of access_start and the access begins a cycle later
  // from the registered selects. The address holds until the next start, so the selects need
  // no reset.
  clock_gate u_decode_gate (
    .clk(clk),
    .enable(access_start),
    .scan_en(scan_en),
    .gated_clk(decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    is_simple <= access_address[15:3] == 13'd0;
    is_config <= access_address[15:10] == 6'b000100;
    is_control <= access_address[15:7] == 9'b000110000;
    target_band <= decode_band(access_address);
    target_channel <= decode_channel(access_address);
    number <= {decode_band(access_address), 4'd0} + {2'd0, decode_band(access_address), 2'd0}
            + {2'd0, decode_channel(access_address)};
    channel_valid <= decode_channel(access_address) < 5'd20;
    param_address_valid <= access_address[15:10] == 6'b001000 && access_address[9:3] < 7'd80
                           && access_address[2:0] < 3'd6;
    param_word <= {access_address[9:3], 1'b0} + {1'b0, access_address[9:3]} + {6'd0, access_address[2:1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_decoded <= 1'b0;
    end else begin
      access_decoded <= access_start;
    end
  end

  assign begin_access = (state == IDLE) && access_decoded;

  // lookups from the registered selects
  assign enable_wide = 128'(channel_enable);
  assign generation_wide = 128'(channel_generation);
  assign fitted_wide = 128'(channel_fitted);
  assign map_valid_wide = 16'(map_valid);
  assign param_number = access_address[9:3];
  assign param_index = access_address[2:0];
  assign param_valid = param_address_valid && fitted_wide[param_number];

  // configuration map: eight written flags a channel, in the spare words of the parameter memory
  assign map_index = number[6:3];
  assign map_address = CONFIG_MAP_BASE + {4'd0, map_index};
  assign map_bit = {number[2:0], access_address[2:0]};
  assign map_mask = 64'd1 << map_bit;
  assign map_channel_mask = 64'hFF << {number[2:0], 3'd0};
  assign map_complete = memory_read_data[{number[2:0], 3'd0} +: 8] == 8'hFF;

  // messages follow the access, which the register port holds until it is done
  assign message_band = target_band;

  always_comb begin
    case (kind)
      KIND_CONFIG: message_data = {UPD_CONFIG, target_channel, 1'b0, access_address[2:0], 20'd0, access_write_data};
      KIND_ENABLE: message_data = {UPD_ENABLE, target_channel, 56'd0};
      default: message_data = {UPD_DISABLE, target_channel, 56'd0};
    endcase
  end

  // status
  assign status_clear = (begin_access && access_write && is_simple && access_address[2:0] == 3'd1) ? access_write_data[5:0] : 6'd0;
  assign refuse = (begin_access && access_write && is_control && channel_valid && access_write_data[0] && !enable_wide[number] && !map_valid_wide[map_index])
               || (state == MAP_DATA && kind == KIND_ENABLE && !map_complete);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 6'd0;
    end else begin
      status <= (status & ~status_clear) | {refuse, record_dropped, gap_notice};
    end
  end

  assign dropped_clear = begin_access && access_write && is_simple && access_address[2:0] == 3'd2;

  clock_gate u_dropped_gate (
    .clk(clk),
    .enable(dropped_clear || (record_dropped && dropped != 16'hFFFF)),
    .scan_en(scan_en),
    .gated_clk(dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else begin
      dropped <= dropped_clear ? 16'd0 : dropped + 16'd1;
    end
  end

  // longest block over the bands, as a tree of compares with the clear last
  always_comb begin
    for (int band = 0; band < BANDS; band++) begin
      block_offered[band] = block_notice[band] ? block_cycles[band] : 16'd0;
    end
    block_pair[0] = block_offered[0] > block_offered[1] ? block_offered[0] : block_offered[1];
    block_pair[1] = block_offered[2] > block_offered[3] ? block_offered[2] : block_offered[3];
    block_longest = block_pair[0] > block_pair[1] ? block_pair[0] : block_pair[1];
    if (block_clear) begin
      block_next = block_longest;
    end else begin
      block_next = block_longest > block_most ? block_longest : block_most;
    end
  end

  // the longest block moves only with a notice or a clear
  assign block_clear = begin_access && access_write && is_simple && access_address[2:0] == 3'd3;

  clock_gate u_block_gate (
    .clk(clk),
    .enable(block_clear || block_notice != 4'd0),
    .scan_en(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_most <= 16'd0;
    end else begin
      block_most <= block_next;
    end
  end

  // parameter accesses wait for a quiet estimator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_start_delayed <= 1'b0;
    end else begin
      fit_start_delayed <= fit_start;
    end
  end

  assign fit_quiet = !fit_busy && !fit_start && !fit_start_delayed;
  assign param_hold = state == PARAM_WAIT || state == PARAM_READ || state == PARAM_STAGE || state == PARAM_PAUSE
                    || state == PARAM_DATA || state == PARAM_WRITE;
  assign param_half = param_index[0] ? memory_read_data[47:24] : memory_read_data[23:0];

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      kind <= KIND_CONFIG;
      access_done <= 1'b0;
      channel_event <= 1'b0;
      message_valid <= 1'b0;
      memory_request <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= 8'd0;
      map_valid <= 10'd0;
    end else begin
      access_done <= 1'b0;
      channel_event <= 1'b0;
      case (state)
        IDLE: begin
          if (access_decoded) begin
            if (param_valid) begin
              state <= PARAM_WAIT;
            end else if (access_write) begin
              access_done <= 1'b1;
              if (is_config && channel_valid) begin
                access_done <= 1'b0;
                kind <= KIND_CONFIG;
                message_valid <= 1'b1;
                state <= MESSAGE;
              end
              if (is_control && channel_valid && access_write_data[0] && !enable_wide[number] && map_valid_wide[map_index]) begin
                access_done <= 1'b0;
                kind <= KIND_ENABLE;
                memory_request <= 1'b1;
                memory_write <= 1'b0;
                memory_address <= map_address;
                state <= MAP_READ;
              end
              if (is_control && channel_valid && !access_write_data[0] && enable_wide[number]) begin
                access_done <= 1'b0;
                kind <= KIND_DISABLE;
                message_valid <= 1'b1;
                state <= MESSAGE;
              end
            end else begin
              access_done <= 1'b1;
            end
          end
        end

        MESSAGE: begin
          if (message_accept) begin
            message_valid <= 1'b0;
            access_done <= 1'b1;
            if (kind == KIND_ENABLE || kind == KIND_DISABLE) begin
              channel_event <= 1'b1;
            end
            // the partition's running state overwrites the configuration words, so a disabled
            // channel must be configured again before its next enable
            if (kind == KIND_DISABLE) begin
              access_done <= 1'b0;
              memory_request <= 1'b1;
              memory_write <= 1'b0;
              memory_address <= map_address;
            end
            // a word sent to an enabled channel is ignored by the partition, so it does not count
            if (kind == KIND_DISABLE) begin
              state <= MAP_READ;
            end else if (kind == KIND_CONFIG && !enable_wide[number]) begin
              access_done <= 1'b0;
              memory_request <= 1'b1;
              memory_address <= map_address;
              if (map_valid_wide[map_index]) begin
                memory_write <= 1'b0;
                state <= MAP_READ;
              end else begin
                memory_write <= 1'b1;
                map_valid[map_index] <= 1'b1;
                state <= MAP_WRITE;
              end
            end else begin
              state <= IDLE;
            end
          end
        end

        MAP_READ: begin
          if (memory_grant) begin
            memory_request <= 1'b0;
            state <= MAP_STAGE;
          end
        end

        MAP_STAGE: begin
          state <= MAP_WAIT;
        end

        MAP_WAIT: begin
          state <= MAP_DATA;
        end

        MAP_DATA: begin
          if (kind == KIND_CONFIG || kind == KIND_DISABLE) begin
            memory_request <= 1'b1;
            memory_write <= 1'b1;
            state <= MAP_WRITE;
          end else if (map_complete) begin
            message_valid <= 1'b1;
            state <= MESSAGE;
          end else begin
            access_done <= 1'b1;
            state <= IDLE;
          end
        end

        MAP_WRITE: begin
          if (memory_grant) begin
            memory_request <= 1'b0;
            access_done <= 1'b1;
            state <= IDLE;
          end
        end

        PARAM_WAIT: begin
          if (fit_quiet) begin
            memory_request <= 1'b1;
            memory_write <= 1'b0;
            memory_address <= param_word;
            state <= PARAM_READ;
          end
        end

        PARAM_READ: begin
          if (memory_grant) begin
            memory_request <= 1'b0;
            state <= PARAM_STAGE;
          end
        end

        PARAM_STAGE: begin
          state <= PARAM_PAUSE;
        end

        PARAM_PAUSE: begin
          state <= PARAM_DATA;
        end

        PARAM_DATA: begin
          if (access_write) begin
            memory_request <= 1'b1;
            memory_write <= 1'b1;
            state <= PARAM_WRITE;
          end else begin
            access_done <= 1'b1;
            state <= IDLE;
          end
        end

        PARAM_WRITE: begin
          if (memory_grant) begin
            memory_request <= 1'b0;
            access_done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Settings words. The gate also opens during reset, because their reset value is not zero and
  // a two-state simulator sees no reset edge when the core reset is low from the start.
  assign settings_load = (begin_access && access_write && is_simple && access_address[2]) || !rst_n;

  clock_gate u_settings_gate (
    .clk(clk),
    .enable(settings_load),
    .scan_en(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      settings <= {estimator_pkg::SETTINGS_RESET[3], estimator_pkg::SETTINGS_RESET[2],
                   estimator_pkg::SETTINGS_RESET[1], estimator_pkg::SETTINGS_RESET[0]};
    end else begin
      case (access_address[1:0])
        2'd0: settings[31:0] <= access_write_data & estimator_pkg::SETTINGS_MASK[0];
        2'd1: settings[63:32] <= access_write_data & estimator_pkg::SETTINGS_MASK[1];
        2'd2: settings[95:64] <= access_write_data & estimator_pkg::SETTINGS_MASK[2];
        default: settings[127:96] <= access_write_data & estimator_pkg::SETTINGS_MASK[3];
      endcase
    end
  end

  // channel flags, changed when an enable or disable message is accepted
  assign enable_load = state == MESSAGE && message_accept && (kind == KIND_ENABLE || kind == KIND_DISABLE);
  assign generation_load = state == MESSAGE && message_accept && kind == KIND_ENABLE;

  clock_gate u_enable_gate (
    .clk(clk),
    .enable(enable_load),
    .scan_en(scan_en),
    .gated_clk(enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '0;
      channel_event_number <= 7'd0;
      channel_event_band <= 2'd0;
      channel_event_channel <= 5'd0;
    end else begin
      channel_enable[number] <= kind == KIND_ENABLE;
      channel_event_number <= number;
      channel_event_band <= target_band;
      channel_event_channel <= target_channel;
    end
  end

  clock_gate u_generation_gate (
    .clk(clk),
    .enable(generation_load),
    .scan_en(scan_en),
    .gated_clk(generation_clk)
  );

  always_ff @(posedge generation_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_generation <= '0;
    end else begin
      channel_generation[number] <= !generation_wide[number];
    end
  end

  // parameter memory write word
  assign write_load = (state == MESSAGE && message_accept && kind == KIND_CONFIG && !enable_wide[number] && !map_valid_wide[map_index])
                   || (state == MAP_DATA && (kind == KIND_CONFIG || kind == KIND_DISABLE))
                   || (state == PARAM_DATA && access_write);

  always_comb begin
    case (state)
      MESSAGE: write_word = map_mask;
      MAP_DATA: write_word = kind == KIND_CONFIG ? memory_read_data | map_mask : memory_read_data & ~map_channel_mask;
      default: begin
        if (param_index[0]) begin
          write_word = {memory_read_data[63:48], access_write_data[23:0], memory_read_data[23:0]};
        end else begin
          write_word = {memory_read_data[63:24], access_write_data[23:0]};
        end
      end
    endcase
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_write_data <= 64'd0;
    end else begin
      memory_write_data <= write_word;
    end
  end

  // read word, zero for writes and for PARAM accesses until their data arrives
  assign read_load = begin_access || (state == PARAM_DATA && !access_write);

  always_comb begin
    case (access_address[2:0])
      3'd0: read_word = ID_VALUE;
      3'd1: read_word = {26'd0, status};
      3'd2: read_word = {16'd0, dropped};
      3'd3: read_word = {16'd0, block_most};
      3'd4: read_word = settings[31:0];
      3'd5: read_word = settings[63:32];
      3'd6: read_word = settings[95:64];
      default: read_word = settings[127:96];
    endcase
    if (!is_simple) begin
      read_word = 32'd0;
    end
    if (is_control && channel_valid) begin
      read_word = {30'd0, generation_wide[number], enable_wide[number]};
    end
    if (access_write || param_valid) begin
      read_word = 32'd0;
    end
    if (state == PARAM_DATA) begin
      read_word = {8'd0, param_half};
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read_data <= 32'd0;
    end else begin
      access_read_data <= read_word;
    end
  end

  function automatic logic [1:0] decode_band(logic [15:0] address);
    return address[15:10] == 6'b000100 ? address[9:8] : address[6:5];
  endfunction

  function automatic logic [4:0] decode_channel(logic [15:0] address);
    return address[15:10] == 6'b000100 ? address[7:3] : address[4:0];
  endfunction

`ifndef SYNTHESIS
  // the map and parameter words are taken three cycles after their read is granted
  assert property (@(posedge clk) disable iff (!rst_n)
                   state == MAP_DATA || state == PARAM_DATA |-> $past(memory_request && memory_grant && !memory_write, 3));
`endif

endmodule
