module multipath_estimator #(
  parameter int TAPS = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] settings,

  input  logic         fit_start,
  input  logic [6:0]   fit_channel,
  input  logic         fit_first,
  output logic         fit_busy,
  output logic         fit_loading,

  output logic         hist_request,
  output logic [1:0]   hist_band,
  output logic [7:0]   hist_address,
  output logic         hist_write,
  output logic [63:0]  hist_write_data,
  input  logic         hist_grant,
  input  logic [63:0]  hist_read_data,

  output logic         param_request,
  output logic [7:0]   param_address,
  output logic         param_write,
  output logic [63:0]  param_write_data,
  input  logic [63:0]  param_read_data,

  output logic         correction_valid,
  input  logic         correction_ready,
  output logic [6:0]   correction_channel,
  output logic         correction_generation,
  output logic [31:0]  carrier_correction,
  output logic [31:0]  code_correction,

  output logic         record_valid,
  input  logic         record_ready,
  output logic [6:0]   record_channel,
  output logic         record_generation,
  output logic [15:0]  record_block,
  output logic [10:0]  record_sample_index,
  output logic [31:0]  record_carrier_phase,
  output logic [31:0]  record_code_fraction,
  output logic [143:0] record_parameters,

  input  logic         scan_en
);

  import estimator_pkg::*;

  localparam int PROMPT = (TAPS - 1) / 2;
  localparam int ITERATION_CYCLES = 4 * TAPS + 14;
  localparam int TAPS_END = 4 * TAPS + 4;
  localparam int LAST_SLOPE_Q = 4 * TAPS + 7;
  localparam int GRADIENT_START = 4 * TAPS + 8;

  localparam logic [1:0] AMPLITUDE = 2'd0;
  localparam logic [1:0] DELAY = 2'd1;
  localparam logic [1:0] PHASE = 2'd2;

  // register groups, each behind its own clock gate
  localparam int SETTINGS = 0;
  localparam int LAST_STATE = 1;
  localparam int COSINE = 2;
  localparam int SINE = 3;
  localparam int TRIANGLE = 4;
  localparam int ROTATED_I = 5;
  localparam int ROTATED_Q = 6;
  localparam int GRADIENT = 7;
  localparam int RESIDUAL_I = 8;
  localparam int RESIDUAL_Q = 9;
  localparam int TAP_DELAY = 10;
  localparam int ACCUMULATORS = 11;
  localparam int AMPLITUDES = 15;
  localparam int DELAYS = 17;
  localparam int PHASES = 19;
  localparam int SIDE = 21;
  localparam int GROUPS = 27;

  localparam logic [1:0] SUM_I = 2'd0;
  localparam logic [1:0] SUM_Q = 2'd1;
  localparam logic [1:0] SLOPE_I = 2'd2;
  localparam logic [1:0] SLOPE_Q = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    ITERATE,
    FILTER,
    HANDOFF
  } state_t;

  typedef enum logic [3:0] {
    NONE,
    ROTATE_I,
    ROTATE_Q,
    MODEL_I,
    MODEL_Q,
    ACCUMULATE_I,
    ACCUMULATE_Q,
    HOLD,
    GRADIENT_PHASE,
    GRADIENT_AMPLITUDE,
    GRADIENT_DELAY
  } product_t;

  typedef enum logic [2:0] {
    X_AMPLITUDE,
    X_ROTATED_I,
    X_ROTATED_Q,
    X_RESIDUAL_I,
    X_RESIDUAL_Q,
    X_ACCUMULATOR
  } x_select_t;

  typedef enum logic [1:0] {
    Y_WEIGHT,
    Y_LAST_WEIGHT,
    Y_COSINE,
    Y_SINE
  } y_select_t;

  state_t state;
  logic [6:0] channel;
  logic [1:0] band;
  logic [7:0] history_base;
  logic [7:0] param_base;
  logic first;

  logic [3:0] step_amplitude;
  logic [3:0] step_delay;
  logic [3:0] step_phase;
  logic [11:0] spacing;
  logic [4:0] carrier_proportional;
  logic [4:0] carrier_integral;
  logic [4:0] code_proportional;
  logic [4:0] code_integral;

  logic state_requested;
  logic tap_request;
  logic local_read;
  logic read_taken;
  logic [2:0] read_local;
  logic [3:0] read_tap;
  logic [3:0] read_pass;
  logic tap_space;
  logic [1:0] param_issue;
  logic [2:0] read_valid;
  logic [3:0] read_index [3];
  logic [2:0] param_valid;
  logic [1:0] param_index [3];
  logic [1:0] write_issue;
  logic state_written;

  logic [15:0] block;
  logic generation;
  logic [10:0] sample_index;
  logic [15:0] carrier_phase_low;
  logic [15:0] carrier_phase_high;
  logic [15:0] code_fraction_low;
  logic [15:0] code_fraction_high;
  logic [23:0] last_phase;
  logic [23:0] last_delay;

  logic [3:0] iteration;
  logic [5:0] cycle;
  logic next_iterate;
  logic next_fitting;
  logic [3:0] next_iteration;
  logic [5:0] next_cycle;

  logic [23:0] amplitude [2];
  logic [23:0] delay [2];
  logic [23:0] phase [2];

  logic signed [12:0] cosine [2];
  logic signed [12:0] sine [2];
  logic signed [15:0] rotated_i [2];
  logic signed [15:0] rotated_q [2];
  logic [11:0] weight [2];
  logic [11:0] last_weight [2];
  logic in_range [2];
  logic negative [2];
  logic last_in_range [2];
  logic last_negative [2];
  logic signed [19:0] accumulator [2][4];
  logic [1:0] accumulator_select;
  logic accumulate;
  logic clear;
  logic slope_q_step;
  logic signed [19:0] accumulator_value [2];
  logic [1:0] next_accumulator_select;
  logic next_accumulate;
  logic next_clear;
  logic [1:0] bound_select;
  logic signed [15:0] bounded [2];
  logic signed [19:0] addend [2];
  logic subtract [2];
  logic signed [20:0] accumulated [2];
  logic signed [15:0] held [2];
  logic signed [16:0] gradient [2];
  logic signed [15:0] residual_i;
  logic signed [15:0] residual_q;
  logic signed [15:0] residual_tap;
  logic gradient_subtract;
  logic signed [15:0] residual_value;
  logic signed [15:0] tap_delay;

  logic [1:0] tap_count;
  logic tap_pop;
  logic [31:0] tap_head;
  logic [31:0] arriving_tap;
  logic [31:0] held_tap [TAPS];
  logic clk_held;
  logic stall;

  product_t issue;
  product_t next_issue;
  product_t product_kind [2];
  x_select_t x_select;
  x_select_t next_x_select;
  y_select_t y_select;
  y_select_t next_y_select;
  logic next_triangle_step;
  logic signed [15:0] x_operand [2];
  logic signed [12:0] y_operand [2];
  logic signed [15:0] product [2];

  logic table_sine;
  logic signed [12:0] table_value [2];
  logic [11:0] triangle_weight [2];
  logic triangle_in_range [2];
  logic triangle_negative [2];

  logic [1:0] update_kind;
  logic update_enable;
  logic [3:0] update_shift;
  logic [1:0] next_update_kind;
  logic next_update_enable;
  logic [3:0] next_update_shift;
  logic [23:0] update_value [2];
  logic [23:0] updated [2];

  logic filter_start;
  logic filter_done;
  logic [31:0] filter_carrier;
  logic [31:0] filter_code;

  logic clk_fit;
  logic clk_step;
  logic advance;
  logic [GROUPS - 1:0] group_enable;
  logic group_clock [GROUPS];
  logic [11:0] echo_start;
  logic [47:0] param_load;
  logic [1:0] loaded_word;
  logic load_amplitude [2];
  logic load_delay [2];
  logic load_phase [2];
  logic [23:0] loaded_amplitude [2];
  logic [23:0] loaded_delay [2];
  logic [23:0] loaded_phase [2];

  logic read_arrives;
  logic tap_arrives;
  logic state_arrives;
  logic triangle_step;
  logic finished;

  // clocks
  clock_gate u_fit_gate (
    .clk(clk),
    .enable(fit_start | fit_busy),
    .scan_en(scan_en),
    .gated_clk(clk_fit)
  );

  // the fit stops while the tap that it needs next has not arrived
  clock_gate u_step_gate (
    .clk(clk),
    .enable((fit_start | fit_busy) & !stall),
    .scan_en(scan_en),
    .gated_clk(clk_step)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    clock_gate u_gate (
      .clk(clk),
      .enable(group_enable[g]),
      .scan_en(scan_en),
      .gated_clk(group_clock[g])
    );
  end

  always_comb begin
    advance = (fit_start | fit_busy) & !stall;
    group_enable = '0;
    group_enable[SETTINGS] = state == IDLE && fit_start;
    group_enable[LAST_STATE] = state_arrives;
    group_enable[COSINE] = advance && state == ITERATE && cycle == 6'd0;
    group_enable[SINE] = advance && state == ITERATE && table_sine;
    group_enable[TRIANGLE] = advance && triangle_step;
    group_enable[ROTATED_I] = advance && product_kind[1] == ROTATE_I;
    group_enable[ROTATED_Q] = advance && product_kind[1] == ROTATE_Q;
    group_enable[GRADIENT] = advance && (product_kind[1] == GRADIENT_PHASE || product_kind[1] == GRADIENT_AMPLITUDE
                                         || product_kind[1] == GRADIENT_DELAY);
    group_enable[RESIDUAL_I] = advance && product_kind[1] == MODEL_I;
    group_enable[RESIDUAL_Q] = advance && product_kind[1] == MODEL_Q;
    group_enable[TAP_DELAY] = advance && ((state == ITERATE && cycle == 6'd0) || triangle_step);
    for (int j = 0; j < 4; j++) begin
      group_enable[ACCUMULATORS + j] = advance && (clear || (accumulate && accumulator_select == 2'(j)));
    end
    group_enable[AMPLITUDES] = advance && (load_amplitude[0] || (update_enable && update_kind == AMPLITUDE));
    group_enable[AMPLITUDES + 1] = advance && (load_amplitude[1] || (update_enable && update_kind == AMPLITUDE));
    group_enable[DELAYS] = advance && (load_delay[0] || (update_enable && update_kind == DELAY));
    group_enable[DELAYS + 1] = advance && (load_delay[1] || (update_enable && update_kind == DELAY));
    group_enable[PHASES] = advance && (load_phase[0] || (update_enable && update_kind == PHASE));
    group_enable[PHASES + 1] = advance && (load_phase[1] || (update_enable && update_kind == PHASE));
    for (int k = 0; k < 6; k++) begin
      group_enable[SIDE + k] = tap_arrives && !read_local[2] && read_index[2] == 4'(k);
    end
  end

  // memory requests: the state word, then the taps of every iteration in turn
  always_comb begin
    tap_space = 3'(tap_count) + 3'(read_valid[0] && read_index[0] != 4'(TAPS))
              + 3'(read_valid[1] && read_index[1] != 4'(TAPS))
              + 3'(read_valid[2] && read_index[2] != 4'(TAPS)) < 3'd2;
    hist_request = 1'b0;
    hist_write = 1'b0;
    hist_address = history_base + 8'(read_tap);
    if (state == LOAD && !state_requested && param_issue[1]) begin
      hist_request = 1'b1;
      hist_address = history_base + 8'(STATE_WORD);
    end
    if (tap_request && !local_read) begin
      hist_request = 1'b1;
    end
    if ((state == FILTER || state == HANDOFF) && !state_written) begin
      hist_request = 1'b1;
      hist_write = 1'b1;
      hist_address = history_base + 8'(STATE_WORD);
    end
    hist_band = band;
    hist_write_data = {16'd0, delay[0], phase[0]};
  end

  always_comb begin
    param_request = 1'b0;
    param_write = 1'b0;
    param_address = param_base + 8'(param_issue);
    param_write_data = 64'd0;
    if (state == LOAD && !first && param_issue != 2'd3) begin
      param_request = 1'b1;
    end
    if (state == FILTER && write_issue != 2'd3) begin
      param_request = 1'b1;
      param_write = 1'b1;
      param_address = param_base + 8'(write_issue);
    end
    case (write_issue)
      2'd0: param_write_data = {16'd0, delay[0], amplitude[0]};
      2'd1: param_write_data = {16'd0, amplitude[1], phase[0]};
      default: param_write_data = {16'd0, phase[1], delay[1]};
    endcase
  end

  // The first pass reads the taps from the history memory and keeps them. Later passes take the
  // kept taps, so a merge of the channel can go ahead once the first pass has been read.
  assign tap_request = ((state == LOAD && state_requested) || state == ITERATE) && read_pass != 4'(ITERATIONS)
                     && tap_space;
  assign local_read = read_pass != 4'd0;
  assign read_taken = (hist_request && hist_grant && !hist_write) || (tap_request && local_read);
  assign fit_loading = fit_start || (fit_busy && read_pass == 4'd0);

  always_comb begin
    read_arrives = read_valid[2];
    tap_arrives = read_arrives && read_index[2] != 4'(TAPS);
    state_arrives = read_arrives && read_index[2] == 4'(TAPS);
  end

  // fit control
  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fit_busy <= 1'b0;
      param_issue <= '0;
      write_issue <= '0;
      state_written <= 1'b0;
      iteration <= '0;
      cycle <= '0;
      correction_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (fit_start) begin
            state <= LOAD;
            fit_busy <= 1'b1;
            param_issue <= '0;
            write_issue <= '0;
            state_written <= 1'b0;
          end
        end
        LOAD: begin
          if (param_issue != 2'd3) begin
            param_issue <= param_issue + 2'd1;
          end
          if (state_arrives) begin
            state <= ITERATE;
            iteration <= '0;
            cycle <= '0;
          end
        end
        ITERATE: begin
          if (cycle == 6'(ITERATION_CYCLES - 1)) begin
            cycle <= '0;
            iteration <= iteration + 4'd1;
          end else begin
            cycle <= cycle + 6'd1;
          end
          if (iteration == 4'(ITERATIONS) && cycle == 6'd2) begin
            state <= FILTER;
          end
        end
        FILTER: begin
          if (write_issue != 2'd3) begin
            write_issue <= write_issue + 2'd1;
          end
          if (filter_done) begin
            state <= HANDOFF;
            correction_valid <= 1'b1;
            record_valid <= 1'b1;
          end
        end
        default: begin
          if (correction_ready) begin
            correction_valid <= 1'b0;
          end
          if (record_ready) begin
            record_valid <= 1'b0;
          end
          if (finished) begin
            state <= IDLE;
            fit_busy <= 1'b0;
          end
        end
      endcase
      if (hist_request && hist_write && hist_grant) begin
        state_written <= 1'b1;
      end
    end
  end

  // the band and the memory bases follow from the channel
  assign band = band_of(channel);
  assign history_base = 8'(HISTORY_WORDS) * 8'(channel - 7'd20 * 7'(band));
  assign param_base = 8'(PARAM_WORDS) * 8'(channel);

  // settings of the fit, taken in the cycle of fit_start
  always_ff @(posedge group_clock[SETTINGS] or negedge rst_n) begin
    if (!rst_n) begin
      channel <= '0;
      first <= 1'b0;
      step_amplitude <= '0;
      step_delay <= '0;
      step_phase <= '0;
      echo_start <= '0;
      spacing <= '0;
      carrier_proportional <= '0;
      carrier_integral <= '0;
      code_proportional <= '0;
      code_integral <= '0;
    end else begin
      channel <= fit_channel;
      first <= fit_first;
      step_amplitude <= settings[3:0];
      step_delay <= settings[7:4];
      step_phase <= settings[11:8];
      echo_start <= settings[27:16];
      spacing <= spacing_of(settings[91:80], settings[75:64], settings[59:48], settings[43:32], band_of(fit_channel));
      carrier_proportional <= settings[100:96];
      carrier_integral <= settings[108:104];
      code_proportional <= settings[116:112];
      code_integral <= settings[124:120];
    end
  end

  always_comb begin
    finished = (!correction_valid || correction_ready) && (!record_valid || record_ready) && state_written;
  end

  // read data arrive three cycles after the request is taken
  always_ff @(posedge clk_fit or negedge rst_n) begin
    if (!rst_n) begin
      state_requested <= 1'b0;
      read_tap <= '0;
      read_pass <= '0;
      read_valid <= '0;
      read_local <= '0;
      read_index[0] <= '0;
      read_index[1] <= '0;
      read_index[2] <= '0;
    end else begin
      if (state == IDLE) begin
        state_requested <= 1'b0;
        read_tap <= '0;
        read_pass <= '0;
      end else if (read_taken) begin
        state_requested <= 1'b1;
        if (state_requested) begin
          read_tap <= read_tap == 4'(TAPS - 1) ? 4'd0 : read_tap + 4'd1;
          read_pass <= read_tap == 4'(TAPS - 1) ? read_pass + 4'd1 : read_pass;
        end
      end
      read_valid[0] <= read_taken;
      read_index[0] <= state_requested ? read_tap : 4'(TAPS);
      read_local[0] <= local_read;
      read_valid[1] <= read_valid[0];
      read_index[1] <= read_index[0];
      read_local[1] <= read_local[0];
      read_valid[2] <= read_valid[1];
      read_index[2] <= read_index[1];
      read_local[2] <= read_local[1];
    end
  end

  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      param_valid <= '0;
      param_index[0] <= '0;
      param_index[1] <= '0;
      param_index[2] <= '0;
    end else begin
      param_valid[0] <= state == LOAD && param_issue != 2'd3;
      param_index[0] <= param_issue;
      param_valid[1] <= param_valid[0];
      param_index[1] <= param_index[0];
      param_valid[2] <= param_valid[1];
      param_index[2] <= param_index[1];
    end
  end

  // side data from the first pass over the taps, and loop-filter state
  always_ff @(posedge group_clock[SIDE] or negedge rst_n) begin
    if (!rst_n) begin
      block <= '0;
    end else begin
      block <= hist_read_data[63:48];
    end
  end

  always_ff @(posedge group_clock[SIDE + 1] or negedge rst_n) begin
    if (!rst_n) begin
      generation <= 1'b0;
      sample_index <= '0;
    end else begin
      generation <= hist_read_data[63];
      sample_index <= hist_read_data[58:48];
    end
  end

  always_ff @(posedge group_clock[SIDE + 2] or negedge rst_n) begin
    if (!rst_n) begin
      carrier_phase_low <= '0;
    end else begin
      carrier_phase_low <= hist_read_data[63:48];
    end
  end

  always_ff @(posedge group_clock[SIDE + 3] or negedge rst_n) begin
    if (!rst_n) begin
      carrier_phase_high <= '0;
    end else begin
      carrier_phase_high <= hist_read_data[63:48];
    end
  end

  always_ff @(posedge group_clock[SIDE + 4] or negedge rst_n) begin
    if (!rst_n) begin
      code_fraction_low <= '0;
    end else begin
      code_fraction_low <= hist_read_data[63:48];
    end
  end

  always_ff @(posedge group_clock[SIDE + 5] or negedge rst_n) begin
    if (!rst_n) begin
      code_fraction_high <= '0;
    end else begin
      code_fraction_high <= hist_read_data[63:48];
    end
  end

  always_ff @(posedge group_clock[LAST_STATE] or negedge rst_n) begin
    if (!rst_n) begin
      last_phase <= '0;
      last_delay <= '0;
    end else begin
      last_phase <= hist_read_data[23:0];
      last_delay <= hist_read_data[47:24];
    end
  end

  // kept taps, a ring in tap order
  assign arriving_tap = read_local[2] ? held_tap[TAPS - 1] : {hist_read_data[47:32], hist_read_data[23:8]};

  clock_gate u_held_gate (
    .clk(clk),
    .enable(tap_arrives),
    .scan_en(scan_en),
    .gated_clk(clk_held)
  );

  always_ff @(posedge clk_held) begin
    held_tap[0] <= arriving_tap;
    for (int k = 1; k < TAPS; k++) begin
      held_tap[k] <= held_tap[k - 1];
    end
  end

  // The taps waiting to be fitted, at most two, are the last ones to have entered the ring: the
  // tap being fitted is the older of two, or the only one.
  always_comb begin
    tap_head = tap_count[1] ? held_tap[1] : tap_count[0] ? held_tap[0] : 32'd0;
    stall = state == ITERATE && issue == MODEL_I && tap_count == 2'd0;
    tap_pop = product_kind[1] == MODEL_Q && !stall;
  end

  always_ff @(posedge clk_fit or negedge rst_n) begin
    if (!rst_n) begin
      tap_count <= '0;
    end else begin
      tap_count <= tap_count + 2'(tap_arrives) - 2'(tap_pop);
    end
  end

  // the schedule is decoded for the next cycle and registered, so that no datapath waits on the counter
  always_comb begin
    next_iterate = state == ITERATE && !(iteration == 4'(ITERATIONS) && cycle == 6'd2);
    next_iteration = iteration;
    next_cycle = cycle + 6'd1;
    if (state == LOAD) begin
      next_iterate = state_arrives;
      next_iteration = '0;
      next_cycle = '0;
    end else if (cycle == 6'(ITERATION_CYCLES - 1)) begin
      next_iteration = iteration + 4'd1;
      next_cycle = '0;
    end
    next_fitting = next_iterate && next_iteration != 4'(ITERATIONS);
  end

  // iteration schedule
  always_comb begin
    next_issue = NONE;
    next_x_select = X_AMPLITUDE;
    next_y_select = Y_WEIGHT;
    next_triangle_step = 1'b0;
    if (next_fitting) begin
      if (next_cycle == 6'd1) begin
        next_issue = ROTATE_I;
        next_y_select = Y_COSINE;
      end
      if (next_cycle == 6'd2) begin
        next_issue = ROTATE_Q;
        next_y_select = Y_SINE;
      end
      if (next_cycle >= 6'd3 && next_cycle < 6'(TAPS_END) && next_cycle[1:0] == 2'd3) begin
        next_triangle_step = 1'b1;
      end
      if (next_cycle >= 6'd4 && next_cycle < 6'(TAPS_END)) begin
        case (next_cycle[1:0])
          2'd0: begin
            next_issue = MODEL_I;
            next_x_select = X_ROTATED_I;
          end
          2'd1: begin
            next_issue = MODEL_Q;
            next_x_select = X_ROTATED_Q;
          end
          2'd3: begin
            next_issue = ACCUMULATE_I;
            next_x_select = X_RESIDUAL_I;
          end
          default: ;
        endcase
      end
      if ((next_cycle >= 6'd10 && next_cycle < 6'(TAPS_END) && next_cycle[1:0] == 2'd2)
          || next_cycle == 6'(TAPS_END)) begin
        next_issue = ACCUMULATE_Q;
        next_x_select = X_RESIDUAL_Q;
        next_y_select = Y_LAST_WEIGHT;
      end
      case (int'(next_cycle) - GRADIENT_START)
        0: begin
          next_issue = HOLD;
          next_x_select = X_ACCUMULATOR;
          next_y_select = Y_SINE;
        end
        1: begin
          next_issue = GRADIENT_PHASE;
          next_x_select = X_ACCUMULATOR;
          next_y_select = Y_COSINE;
        end
        2: begin
          next_issue = HOLD;
          next_x_select = X_ACCUMULATOR;
          next_y_select = Y_COSINE;
        end
        3: begin
          next_issue = GRADIENT_AMPLITUDE;
          next_x_select = X_ACCUMULATOR;
          next_y_select = Y_SINE;
        end
        4: begin
          next_issue = HOLD;
          next_x_select = X_ACCUMULATOR;
          next_y_select = Y_COSINE;
        end
        5: begin
          next_issue = GRADIENT_DELAY;
          next_x_select = X_ACCUMULATOR;
          next_y_select = Y_SINE;
        end
        default: ;
      endcase
    end
  end

  // one adder a path serves the four sums, each in its own cycle of a tap
  always_comb begin
    next_clear = next_fitting && next_cycle == 6'd3;
    slope_q_step = (next_issue == ACCUMULATE_Q && next_cycle != 6'(TAPS_END))
                || (next_fitting && next_cycle == 6'(LAST_SLOPE_Q));
    next_accumulate = 1'b1;
    next_accumulator_select = SUM_I;
    if (product_kind[0] == ACCUMULATE_Q) begin
      next_accumulator_select = SUM_Q;
    end else if (next_issue == ACCUMULATE_I) begin
      next_accumulator_select = SLOPE_I;
    end else if (slope_q_step) begin
      next_accumulator_select = SLOPE_Q;
    end else if (product_kind[0] != ACCUMULATE_I) begin
      next_accumulate = 1'b0;
      case (int'(next_cycle) - GRADIENT_START)
        1, 3: next_accumulator_select = SUM_Q;
        4: next_accumulator_select = SLOPE_I;
        5: next_accumulator_select = SLOPE_Q;
        default: ;
      endcase
    end
  end

  // the limited sum that the gradients take in the next cycle
  always_comb begin
    case (int'(next_cycle) - GRADIENT_START)
      1, 3: bound_select = SUM_Q;
      4: bound_select = SLOPE_I;
      5: bound_select = SLOPE_Q;
      default: bound_select = SUM_I;
    endcase
  end

  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      issue <= NONE;
      x_select <= X_AMPLITUDE;
      y_select <= Y_WEIGHT;
      triangle_step <= 1'b0;
      clear <= 1'b0;
      accumulate <= 1'b0;
      accumulator_select <= SUM_I;
      table_sine <= 1'b0;
      gradient_subtract <= 1'b0;
      bounded[0] <= '0;
      bounded[1] <= '0;
    end else begin
      issue <= next_issue;
      x_select <= next_x_select;
      y_select <= next_y_select;
      triangle_step <= next_triangle_step;
      clear <= next_clear;
      accumulate <= next_accumulate;
      accumulator_select <= next_accumulator_select;
      table_sine <= next_cycle == 6'd1;
      gradient_subtract <= product_kind[0] == GRADIENT_PHASE;
      bounded[0] <= limit16(accumulator[0][bound_select]);
      bounded[1] <= limit16(accumulator[1][bound_select]);
    end
  end

  // multipliers, one a path
  for (genvar p = 0; p < 2; p++) begin : g_path
    always_comb begin
      case (x_select)
        X_AMPLITUDE: x_operand[p] = amplitude[p][23:8];
        X_ROTATED_I: x_operand[p] = rotated_i[p];
        X_ROTATED_Q: x_operand[p] = rotated_q[p];
        X_RESIDUAL_I: x_operand[p] = residual_i;
        X_RESIDUAL_Q: x_operand[p] = residual_q;
        default: x_operand[p] = bounded[p];
      endcase
      case (y_select)
        Y_WEIGHT: y_operand[p] = signed'({1'b0, weight[p]});
        Y_LAST_WEIGHT: y_operand[p] = signed'({1'b0, last_weight[p]});
        Y_COSINE: y_operand[p] = cosine[p];
        default: y_operand[p] = sine[p];
      endcase
    end

    product_multiplier u_multiplier (
      .clk(clk_step),
      .rst_n(rst_n),
      .x(x_operand[p]),
      .y(y_operand[p]),
      .product(product[p])
    );

    phase_table u_table (
      .phase(phase[p]),
      .sine(table_sine),
      .value(table_value[p])
    );

    code_triangle u_triangle (
      .tap_delay(tap_delay),
      .path_delay(delay[p][23:8]),
      .weight(triangle_weight[p]),
      .in_range(triangle_in_range[p]),
      .negative(triangle_negative[p])
    );

    parameter_update u_update (
      .value(update_value[p]),
      .gradient(gradient[p]),
      .shift(update_shift),
      .kind(update_kind),
      .updated(updated[p])
    );
  end

  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      product_kind[0] <= NONE;
      product_kind[1] <= NONE;
    end else begin
      product_kind[0] <= issue;
      product_kind[1] <= product_kind[0];
    end
  end

  // tables, triangles and products of each path
  for (genvar p = 0; p < 2; p++) begin : g_datapath
    always_ff @(posedge group_clock[COSINE] or negedge rst_n) begin
      if (!rst_n) begin
        cosine[p] <= '0;
      end else begin
        cosine[p] <= table_value[p];
      end
    end

    always_ff @(posedge group_clock[SINE] or negedge rst_n) begin
      if (!rst_n) begin
        sine[p] <= '0;
      end else begin
        sine[p] <= table_value[p];
      end
    end

    always_ff @(posedge group_clock[TRIANGLE] or negedge rst_n) begin
      if (!rst_n) begin
        weight[p] <= '0;
        last_weight[p] <= '0;
        in_range[p] <= 1'b0;
        negative[p] <= 1'b0;
        last_in_range[p] <= 1'b0;
        last_negative[p] <= 1'b0;
      end else begin
        weight[p] <= triangle_weight[p];
        in_range[p] <= triangle_in_range[p];
        negative[p] <= triangle_negative[p];
        last_weight[p] <= weight[p];
        last_in_range[p] <= in_range[p];
        last_negative[p] <= negative[p];
      end
    end

    always_ff @(posedge group_clock[ROTATED_I] or negedge rst_n) begin
      if (!rst_n) begin
        rotated_i[p] <= '0;
      end else begin
        rotated_i[p] <= product[p];
      end
    end

    always_ff @(posedge group_clock[ROTATED_Q] or negedge rst_n) begin
      if (!rst_n) begin
        rotated_q[p] <= '0;
      end else begin
        rotated_q[p] <= product[p];
      end
    end

    always_ff @(posedge clk_step or negedge rst_n) begin
      if (!rst_n) begin
        held[p] <= '0;
      end else begin
        held[p] <= product[p];
      end
    end

    always_ff @(posedge group_clock[GRADIENT] or negedge rst_n) begin
      if (!rst_n) begin
        gradient[p] <= '0;
      end else if (gradient_subtract) begin
        gradient[p] <= 17'(product[p]) - 17'(held[p]);
      end else begin
        gradient[p] <= 17'(held[p]) + 17'(product[p]);
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_accumulator
      logic signed [19:0] sum;

      always_ff @(posedge group_clock[ACCUMULATORS + j] or negedge rst_n) begin
        if (!rst_n) begin
          sum <= '0;
        end else begin
          sum <= clear ? 20'sd0 : accumulated[p][20:1];
        end
      end

      always_comb begin
        accumulator[p][j] = sum;
      end
    end

    // a slope term is the residual, its negation or zero, and the negation is the inverse plus a carry
    always_comb begin
      accumulator_value[p] = accumulator[p][accumulator_select];
      addend[p] = 20'(product[p]);
      subtract[p] = 1'b0;
      if (accumulator_select == SLOPE_I) begin
        addend[p] = in_range[p] ? 20'(residual_i) : 20'd0;
        subtract[p] = in_range[p] && negative[p];
      end
      if (accumulator_select == SLOPE_Q) begin
        addend[p] = last_in_range[p] ? 20'(residual_q) : 20'd0;
        subtract[p] = last_in_range[p] && last_negative[p];
      end
      accumulated[p] = {accumulator_value[p], 1'b1} + {subtract[p] ? ~addend[p] : addend[p], subtract[p]};
    end
  end

  // residuals against the head tap, I and then Q through one subtractor
  // The tap half is taken a cycle ahead, while the products are still being summed.
  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      residual_tap <= '0;
    end else begin
      residual_tap <= product_kind[0] == MODEL_Q ? tap_head[31:16] : tap_head[15:0];
    end
  end

  always_comb begin
    residual_value = residual(residual_tap, product[0], product[1]);
  end

  always_ff @(posedge group_clock[RESIDUAL_I] or negedge rst_n) begin
    if (!rst_n) begin
      residual_i <= '0;
    end else begin
      residual_i <= residual_value;
    end
  end

  always_ff @(posedge group_clock[RESIDUAL_Q] or negedge rst_n) begin
    if (!rst_n) begin
      residual_q <= '0;
    end else begin
      residual_q <= residual_value;
    end
  end

  always_ff @(posedge group_clock[TAP_DELAY] or negedge rst_n) begin
    if (!rst_n) begin
      tap_delay <= '0;
    end else if (triangle_step) begin
      tap_delay <= tap_delay - signed'({4'd0, spacing});
    end else begin
      tap_delay <= 16'(PROMPT) * signed'({4'd0, spacing});
    end
  end

  // parameter updates: phase, then amplitude a cycle later, then delay two cycles after that
  always_comb begin
    next_update_enable = 1'b0;
    next_update_kind = PHASE;
    next_update_shift = step_phase;
    if (next_iterate) begin
      if (next_cycle == 6'(ITERATION_CYCLES - 1)) begin
        next_update_enable = 1'b1;
      end
      if (next_cycle == 6'd0 && next_iteration != 4'd0) begin
        next_update_enable = 1'b1;
        next_update_kind = AMPLITUDE;
        next_update_shift = step_amplitude;
      end
      if (next_cycle == 6'd2 && next_iteration != 4'd0) begin
        next_update_enable = 1'b1;
        next_update_kind = DELAY;
        next_update_shift = step_delay;
      end
    end
  end

  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      update_enable <= 1'b0;
      update_kind <= PHASE;
      update_shift <= '0;
    end else begin
      update_enable <= next_update_enable;
      update_kind <= next_update_kind;
      update_shift <= next_update_shift;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      case (update_kind)
        AMPLITUDE: update_value[p] = amplitude[p];
        DELAY: update_value[p] = delay[p];
        default: update_value[p] = phase[p];
      endcase
    end
  end

  // parameter loads, with the starting parameters in place of the memory at a first fit
  always_comb begin
    loaded_word = param_valid[2] ? param_index[2] : 2'd3;
    param_load = param_read_data[47:0];
    if (first) begin
      param_load = loaded_word == 2'd2 ? {24'd0, 4'd0, echo_start, 8'd0} : 48'd0;
    end
    load_amplitude[0] = loaded_word == 2'd0;
    load_delay[0] = loaded_word == 2'd0;
    load_phase[0] = loaded_word == 2'd1;
    load_amplitude[1] = loaded_word == 2'd1;
    load_delay[1] = loaded_word == 2'd2;
    load_phase[1] = loaded_word == 2'd2;
    loaded_amplitude[0] = param_load[23:0];
    loaded_delay[0] = param_load[47:24];
    loaded_phase[0] = param_load[23:0];
    loaded_amplitude[1] = param_load[47:24];
    loaded_delay[1] = param_load[23:0];
    loaded_phase[1] = param_load[47:24];
  end

  for (genvar p = 0; p < 2; p++) begin : g_parameter
    logic [23:0] amplitude_value;
    logic [23:0] delay_value;
    logic [23:0] phase_value;

    always_ff @(posedge group_clock[AMPLITUDES + p] or negedge rst_n) begin
      if (!rst_n) begin
        amplitude_value <= '0;
      end else begin
        amplitude_value <= load_amplitude[p] ? loaded_amplitude[p] : updated[p];
      end
    end

    always_ff @(posedge group_clock[DELAYS + p] or negedge rst_n) begin
      if (!rst_n) begin
        delay_value <= '0;
      end else begin
        delay_value <= load_delay[p] ? loaded_delay[p] : updated[p];
      end
    end

    always_ff @(posedge group_clock[PHASES + p] or negedge rst_n) begin
      if (!rst_n) begin
        phase_value <= '0;
      end else begin
        phase_value <= load_phase[p] ? loaded_phase[p] : updated[p];
      end
    end

    always_comb begin
      amplitude[p] = amplitude_value;
      delay[p] = delay_value;
      phase[p] = phase_value;
    end
  end

  // loop filters
  always_comb begin
    filter_start = state == ITERATE && iteration == 4'(ITERATIONS) && cycle == 6'd2;
  end

  loop_filter u_loop_filter (
    .clk(clk_step),
    .rst_n(rst_n),
    .start(filter_start),
    .phase(phase[0]),
    .delay(delay[0]),
    .last_phase(last_phase),
    .last_delay(last_delay),
    .carrier_proportional(carrier_proportional),
    .carrier_integral(carrier_integral),
    .code_proportional(code_proportional),
    .code_integral(code_integral),
    .done(filter_done),
    .carrier_correction(filter_carrier),
    .code_correction(filter_code),
    .scan_en(scan_en)
  );

  // outputs
  always_comb begin
    correction_channel = channel;
    correction_generation = generation;
    carrier_correction = filter_carrier;
    code_correction = filter_code;
    record_channel = channel;
    record_generation = generation;
    record_block = block;
    record_sample_index = sample_index;
    record_carrier_phase = {carrier_phase_high, carrier_phase_low};
    record_code_fraction = {code_fraction_high, code_fraction_low};
    record_parameters = {phase[1], delay[1], amplitude[1], phase[0], delay[0], amplitude[0]};
  end

`ifndef SYNTHESIS
  // two taps waiting, and every load of read data three cycles after its request
  assert property (@(posedge clk) disable iff (!rst_n) tap_arrives |-> tap_count != 2'd2);

  assert property (@(posedge clk) disable iff (!rst_n)
                   read_arrives && !read_local[2] |-> $past(hist_request && hist_grant && !hist_write, 3));

  // the fit reads the history memory only while merges of its channel are held
  assert property (@(posedge clk) disable iff (!rst_n) hist_request && !hist_write |-> fit_loading);

  assert property (@(posedge clk) disable iff (!rst_n)
                   param_valid[2] && !first |-> $past(param_request && !param_write, 3));
`endif

  function automatic logic [1:0] band_of(logic [6:0] number);
    if (number >= 7'd60) begin
      return 2'd3;
    end
    if (number >= 7'd40) begin
      return 2'd2;
    end
    if (number >= 7'd20) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic [11:0] spacing_of(logic [11:0] band3, logic [11:0] band2, logic [11:0] band1,
                                             logic [11:0] band0, logic [1:0] number);
    case (number)
      2'd0: return band0;
      2'd1: return band1;
      2'd2: return band2;
      default: return band3;
    endcase
  endfunction

  function automatic logic signed [15:0] limit16(logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7FFF;
    end
    if (value < -20'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] residual(logic signed [15:0] average, logic signed [15:0] model0,
                                                  logic signed [15:0] model1);
    logic signed [17:0] difference;
    difference = 18'(average) - 18'(model0) - 18'(model1);
    if (difference > 18'sd32767) begin
      return 16'sh7FFF;
    end
    if (difference < -18'sd32768) begin
      return 16'sh8000;
    end
    return difference[15:0];
  endfunction

endmodule
