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
  output logic [31:0] code_correction
);

  logic [1:0] step;
  logic busy;
  logic signed [24:0] operand;
  logic [4:0] shift;
  logic signed [24:0] term;
  logic signed [25:0] partial;
  logic signed [25:0] total;

  // one shifter serves the four terms in turn
  always_comb begin
    case (step)
      2'd0: begin
        operand = 25'(signed'(phase)) - 25'(signed'(last_phase));
        shift = carrier_proportional;
      end
      2'd1: begin
        operand = 25'(signed'(phase));
        shift = carrier_integral;
      end
      2'd2: begin
        operand = 25'(signed'(delay)) - 25'(signed'(last_delay));
        shift = code_proportional;
      end
      default: begin
        operand = 25'(signed'(delay));
        shift = code_integral;
      end
    endcase
    term = shift == 5'(estimator_pkg::LOOP_OFF) ? 25'sd0 : operand >>> shift;
    total = partial + 26'(term);
    done = busy && step == 2'd3;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      busy <= 1'b0;
      partial <= '0;
      carrier_correction <= '0;
      code_correction <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (step == 2'd3) begin
        busy <= 1'b0;
      end
      if (start || busy) begin
        step <= step + 2'd1;
        partial <= step[0] ? 26'sd0 : 26'(term);
        if (step == 2'd1) begin
          carrier_correction <= 32'(total);
        end
        if (step == 2'd3) begin
          code_correction <= 32'(-total);
        end
      end
    end
  end

endmodule
