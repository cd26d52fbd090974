module estimator_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] settings,
  input  logic         fit_start,
  input  logic         fit_first,
  input  logic         hist_grant,
  input  logic [63:0]  hist_read_data,
  input  logic [63:0]  param_read_data,
  output logic [39:0]  sums
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] ITERATE = 2'd2;

  logic [1:0] state;
  logic fit_busy;
  logic [1:0] param_issue;
  logic [3:0] iteration;
  logic [5:0] cycle;
  logic [11:0] spacing;
  logic state_arrives;
  logic triangle_step;
  logic clear;
  logic accumulate;
  logic [1:0] accumulator_select;
  logic signed [15:0] tap_delay;
  logic signed [15:0] residual_tap;
  logic signed [15:0] residual_i;
  logic signed [15:0] residual_q;
  logic load_delay [2];
  logic [23:0] loaded_delay [2];
  logic [23:0] delay [2];
  logic triangle_in_range [2];
  logic triangle_negative [2];
  logic [11:0] triangle_weight [2];
  logic in_range [2];
  logic negative [2];
  logic last_in_range [2];
  logic last_negative [2];
  logic signed [19:0] accumulator [2][4];
  logic signed [19:0] addend [2];
  logic subtract [2];
  logic signed [20:0] accumulated [2];

  // fit control
  always_comb begin
    state_arrives = state == LOAD && param_issue == 2'd3 && hist_grant;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fit_busy <= 1'b0;
      param_issue <= '0;
      iteration <= '0;
      cycle <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (fit_start) begin
            state <= LOAD;
            fit_busy <= 1'b1;
            param_issue <= '0;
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
        default: begin
          if (cycle == 6'd57) begin
            cycle <= '0;
            iteration <= iteration + 4'd1;
          end else begin
            cycle <= cycle + 6'd1;
          end
          if (iteration == 4'd8 && cycle == 6'd2) begin
            state <= IDLE;
            fit_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= '0;
    end else if (state == IDLE && fit_start) begin
      spacing <= settings[43:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triangle_step <= 1'b0;
      clear <= 1'b0;
      accumulate <= 1'b0;
      accumulator_select <= '0;
    end else begin
      triangle_step <= hist_read_data[60];
      clear <= hist_read_data[61] & hist_read_data[59];
      accumulate <= hist_read_data[62];
      accumulator_select <= hist_read_data[57:56];
    end
  end

  // residuals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_tap <= '0;
    end else begin
      residual_tap <= hist_read_data[49] ? hist_read_data[31:16] : hist_read_data[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_i <= '0;
    end else if (hist_read_data[50]) begin
      residual_i <= residual_tap;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_q <= '0;
    end else if (hist_read_data[51]) begin
      residual_q <= residual_tap;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_delay <= '0;
    end else if (triangle_step) begin
      tap_delay <= tap_delay - signed'({4'd0, spacing});
    end else if (fit_start) begin
      tap_delay <= 16'd5 * signed'({4'd0, spacing});
    end
  end

  // parameter loads
  always_comb begin
    load_delay[0] = fit_first;
    load_delay[1] = fit_first;
    loaded_delay[0] = param_read_data[47:24];
    loaded_delay[1] = param_read_data[23:0];
  end

  for (genvar p = 0; p < 2; p++) begin : g_parameter
    logic [23:0] delay_value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_value <= '0;
      end else if (load_delay[p]) begin
        delay_value <= loaded_delay[p];
      end
    end

    always_comb begin
      delay[p] = delay_value;
    end

    code_triangle u_triangle (
      .tap_delay(tap_delay),
      .path_delay(delay[p][23:8]),
      .weight(triangle_weight[p]),
      .in_range(triangle_in_range[p]),
      .negative(triangle_negative[p])
    );
  end

  // triangles and sums
  for (genvar p = 0; p < 2; p++) begin : g_datapath
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_range[p] <= 1'b0;
        negative[p] <= 1'b0;
        last_in_range[p] <= 1'b0;
        last_negative[p] <= 1'b0;
      end else if (triangle_step) begin
        in_range[p] <= triangle_in_range[p];
        negative[p] <= triangle_negative[p];
        last_in_range[p] <= in_range[p];
        last_negative[p] <= negative[p];
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_accumulator
      logic signed [19:0] sum;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          sum <= '0;
        end else if ((clear || (accumulate && accumulator_select == 2'(j)))) begin
          sum <= clear ? 20'sd0 : accumulated[p][20:1];
        end
      end

      always_comb begin
        accumulator[p][j] = sum;
      end
    end

    always_comb begin
      addend[p] = 20'd0;
      subtract[p] = 1'b0;
      if (accumulator_select == 2'd2) begin
        addend[p] = in_range[p] ? 20'(residual_i) : 20'd0;
        subtract[p] = in_range[p] && negative[p];
      end
      if (accumulator_select == 2'd3) begin
        addend[p] = last_in_range[p] ? 20'(residual_q) : 20'd0;
        subtract[p] = last_in_range[p] && last_negative[p];
      end
      accumulated[p] = {accumulator[p][accumulator_select], 1'b1} + {subtract[p] ? ~addend[p] : addend[p], subtract[p]};
    end
  end

  always_comb begin
    sums = {accumulator[1][3], accumulator[0][3]};
  end

endmodule
