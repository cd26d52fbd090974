module parameter_update (
  input  logic        [23:0] value,
  input  logic signed [16:0] gradient,
  input  logic        [3:0]  shift,
  input  logic        [1:0]  kind,
  output logic        [23:0] updated
);

  localparam logic [1:0] AMPLITUDE = 2'd0;
  localparam logic [1:0] DELAY = 2'd1;

  logic signed [31:0] scaled;
  logic signed [27:0] step;
  logic signed [28:0] sum;

  always_comb begin
    scaled = 32'(gradient) <<< shift;
    step = 28'(scaled >>> 4);
    sum = 29'(signed'(value)) + 29'(step);
    case (kind)
      AMPLITUDE: begin
        if (sum < 0) begin
          updated = 24'd0;
        end else if (sum > 29'sh7F_FFFF) begin
          updated = 24'h7F_FFFF;
        end else begin
          updated = sum[23:0];
        end
      end
      DELAY: begin
        if (sum < -29'sh80_0000) begin
          updated = 24'h80_0000;
        end else if (sum > 29'sh7F_FFFF) begin
          updated = 24'h7F_FFFF;
        end else begin
          updated = sum[23:0];
        end
      end
      default: begin
        updated = sum[23:0];
      end
    endcase
  end

endmodule
