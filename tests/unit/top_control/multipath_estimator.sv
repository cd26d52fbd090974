module multipath_estimator #(
  parameter int TAPS = vendome_pkg::TAPS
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

  // a fit reads every tap word, waits, writes three parameter words and reports the averages
  // of the first tap, the prompt and the last tap as its parameters
  localparam int FIT_WAIT = 900;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    PARAMS,
    REPORT
  } state_t;

  state_t      state;
  logic [6:0]  channel;
  logic [1:0]  band;
  logic [4:0]  local_channel;
  logic [3:0]  word;
  logic [3:0]  returned;
  logic [47:0] first_tap;
  logic [47:0] prompt_tap;
  logic [47:0] last_tap;
  logic [2:0]  granted_word;
  logic [15:0] block;
  logic [10:0] sample_index;
  logic        generation;
  logic [9:0]  count;

  assign fit_busy = state != IDLE;
  assign fit_loading = fit_start || fit_busy;
  assign hist_request = state == READ && word < 4'(TAPS);
  assign hist_band = band;
  assign hist_address = 8'(12 * local_channel) + 8'(word);
  assign hist_write = 1'b0;
  assign hist_write_data = 64'd0;

  assign param_request = state == PARAMS;
  assign param_address = 8'(3 * channel) + 8'(word[1:0]);
  assign param_write = 1'b1;
  assign param_write_data = {16'd0, 8'(channel), 14'd0, word[1:0], 8'(channel), 14'd1, word[1:0]};

  assign correction_channel = channel;
  assign correction_generation = generation;
  assign carrier_correction = 32'h0000_1000 + 32'(channel);
  assign code_correction = 32'h0000_2000 + 32'(channel);
  assign record_channel = channel;
  assign record_generation = generation;
  assign record_block = block;
  assign record_sample_index = sample_index;
  assign record_carrier_phase = 32'hCA00_0000 + 32'(channel);
  assign record_code_fraction = 32'hC0DE_0000 + 32'(channel);
  assign record_parameters = {last_tap, prompt_tap, first_tap};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= 7'd0;
      band <= 2'd0;
      local_channel <= 5'd0;
      word <= 4'd0;
      returned <= 4'd0;
      granted_word <= 3'd0;
      first_tap <= 48'd0;
      prompt_tap <= 48'd0;
      last_tap <= 48'd0;
      block <= 16'd0;
      sample_index <= 11'd0;
      generation <= 1'b0;
      count <= 10'd0;
      correction_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      granted_word <= {granted_word[1:0], 1'b0};
      if (hist_request && hist_grant) begin
        word <= word + 4'd1;
        granted_word[0] <= 1'b1;
      end
      if (granted_word[1]) begin
        returned <= returned + 4'd1;
        if (returned == 4'd0) begin
          block <= hist_read_data[63:48];
          first_tap <= hist_read_data[47:0];
        end
        if (returned == 4'd1) begin
          generation <= hist_read_data[63];
          sample_index <= hist_read_data[58:48];
        end
        if (returned == 4'((TAPS - 1) / 2)) begin
          prompt_tap <= hist_read_data[47:0];
        end
        if (returned == 4'(TAPS - 1)) begin
          last_tap <= hist_read_data[47:0];
        end
      end
      case (state)
        IDLE: begin
          if (fit_start) begin
            channel <= fit_channel;
            band <= 2'(fit_channel / 7'd20);
            local_channel <= 5'(fit_channel % 7'd20);
            word <= 4'd0;
            returned <= 4'd0;
            state <= READ;
          end
        end
        READ: begin
          if (returned == 4'(TAPS)) begin
            count <= 10'd0;
            state <= WAIT;
          end
        end
        WAIT: begin
          count <= count + 10'd1;
          if (count == 10'(FIT_WAIT)) begin
            word <= 4'd0;
            state <= PARAMS;
          end
        end
        PARAMS: begin
          word <= word + 4'd1;
          if (word == 4'd2) begin
            correction_valid <= 1'b1;
            record_valid <= 1'b1;
            state <= REPORT;
          end
        end
        REPORT: begin
          if (correction_valid && correction_ready) begin
            correction_valid <= 1'b0;
          end
          if (record_valid && record_ready) begin
            record_valid <= 1'b0;
          end
          if (!correction_valid && !record_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic unused;
  assign unused = ^{fit_first, param_read_data, settings, scan_en};

endmodule
