module loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] phase,
  input  logic [23:0] delay,
  input  logic [23:0] last_phase,
  input  logic [23:0] last_delay,
  input  logic [4:0]  carrier_proportional,
  input  logic [4:0]  carrier_integral,
  input  logic [4:0]  code_proportional,
  input  logic [4:0]  code_integral,
  output logic        done,
  output logic [31:0] carrier_correction,
  output logic [31:0] code_correction,
  input  logic        scan_en
);

  logic [1:0] step;
  logic busy;
  logic [23:0] error;
  logic [23:0] reference;
  logic signed [24:0] operand;
  logic [4:0] shift;
  logic signed [24:0] shifted;
  logic signed [24:0] term;
  logic [1:0] term_step;
  logic summing;
  logic signed [25:0] partial;
  logic signed [25:0] total;
  logic signed [25:0] carrier_total;
  logic signed [25:0] code_total;
  logic clk_carrier;
  logic clk_code;
  logic clk_term;
  logic clk_partial;

  // one subtractor and one shifter form the four terms in turn
  always_comb begin
    error = step[1] ? delay : phase;
    reference = step[0] ? 24'd0 : (step[1] ? last_delay : last_phase);
    operand = 25'(signed'(error)) - 25'(signed'(reference));
    case (step)
      2'd0: shift = carrier_proportional;
      2'd1: shift = carrier_integral;
      2'd2: shift = code_proportional;
      default: shift = code_integral;
    endcase
    shifted = shift == 5'(estimator_pkg::LOOP_OFF) ? 25'sd0 : operand >>> shift;
  end

  // The terms are summed a cycle after they are formed, because the subtraction, shift, sum and
  // negation did not fit one cycle. The code terms are subtracted one by one, which gives the
  // negated sum exactly, since that sum fits 26 bits.
  always_comb begin
    total = term_step[1] ? partial - 26'(term) : partial + 26'(term);
    done = summing && term_step == 2'd3;
    carrier_correction = 32'(carrier_total);
    code_correction = 32'(code_total);
  end

  clock_gate u_carrier_gate (
    .clk(clk),
    .enable(summing && term_step == 2'd1),
    .scan_en(scan_en),
    .gated_clk(clk_carrier)
  );

  clock_gate u_code_gate (
    .clk(clk),
    .enable(done),
    .scan_en(scan_en),
    .gated_clk(clk_code)
  );

  // the terms and sums run for four cycles a fit, so they have gates of their own
  clock_gate u_term_gate (
    .clk(clk),
    .enable(start || busy),
    .scan_en(scan_en),
    .gated_clk(clk_term)
  );

  clock_gate u_partial_gate (
    .clk(clk),
    .enable(summing),
    .scan_en(scan_en),
    .gated_clk(clk_partial)
  );

  // term formation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (step == 2'd3) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_term or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      term <= '0;
    end else begin
      step <= step + 2'd1;
      term <= shifted;
    end
  end

  // sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summing <= 1'b0;
      term_step <= '0;
    end else begin
      summing <= start || busy;
      term_step <= step;
    end
  end

  always_ff @(posedge clk_partial or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
    end else begin
      partial <= term_step[0] ? 26'sd0 : total;
    end
  end

  always_ff @(posedge clk_carrier or negedge rst_n) begin
    if (!rst_n) begin
      carrier_total <= '0;
    end else begin
      carrier_total <= total;
    end
  end

  always_ff @(posedge clk_code or negedge rst_n) begin
    if (!rst_n) begin
      code_total <= '0;
    end else begin
      code_total <= total;
    end
  end

endmodule
