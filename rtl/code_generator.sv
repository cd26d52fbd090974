module code_generator (
  input  logic        clk,
  input  logic        load_clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic [13:0] start_count,
  input  logic [13:0] start_length,
  input  logic [13:0] start_g1_state,
  input  logic [13:0] start_g2_state,
  input  logic [13:0] start_g1_mask,
  input  logic [13:0] start_g2_mask,
  input  logic [13:0] start_g1_init,
  input  logic [13:0] start_g2_init,

  input  logic        advance,
  input  logic [1:0]  chip_step,

  output logic [3:0]  chips,
  output logic [2:0]  final_chip,
  output logic [13:0] count,
  output logic [13:0] g1_state,
  output logic [13:0] g2_state
);

  logic [13:0] last_chip;
  logic [13:0] remaining;
  logic [13:0] g1_mask;
  logic [13:0] g2_mask;
  logic [13:0] g1_init;
  logic [13:0] g2_init;

  logic [13:0] g1_chip1;
  logic [13:0] g1_chip2;
  logic [13:0] g1_chip3;
  logic [13:0] g2_chip1;
  logic [13:0] g2_chip2;
  logic [13:0] g2_chip3;
  logic [13:0] remaining_next;
  logic [13:0] g1_next;
  logic [13:0] g2_next;

  function automatic logic [13:0] step(input logic [13:0] state, input logic [13:0] mask);
    return (state >> 1) ^ (state[0] ? mask : 14'd0);
  endfunction

  // chips C to C + 3, with the wrap to chip 0 after chip L - 1; the chips left
  // before the wrap are counted down, so the flags need no adder
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      final_chip[j] = remaining == 14'(j);
    end
  end

  assign g1_chip1 = final_chip[0] ? g1_init : step(g1_state, g1_mask);
  assign g1_chip2 = final_chip[1] ? g1_init : step(g1_chip1, g1_mask);
  assign g1_chip3 = final_chip[2] ? g1_init : step(g1_chip2, g1_mask);
  assign g2_chip1 = final_chip[0] ? g2_init : step(g2_state, g2_mask);
  assign g2_chip2 = final_chip[1] ? g2_init : step(g2_chip1, g2_mask);
  assign g2_chip3 = final_chip[2] ? g2_init : step(g2_chip2, g2_mask);

  assign chips[0] = g1_state[0] ^ g2_state[0];
  assign chips[1] = g1_chip1[0] ^ g2_chip1[0];
  assign chips[2] = g1_chip2[0] ^ g2_chip2[0];
  assign chips[3] = g1_chip3[0] ^ g2_chip3[0];

  // a code is far longer than three chips, so at most one wrap falls in a step
  always_comb begin
    unique case (chip_step)
      2'd0: begin
        remaining_next = remaining;
        g1_next = g1_state;
        g2_next = g2_state;
      end
      2'd1: begin
        remaining_next = final_chip[0] ? last_chip : remaining - 14'd1;
        g1_next = g1_chip1;
        g2_next = g2_chip1;
      end
      2'd2: begin
        remaining_next = final_chip[0] ? last_chip - 14'd1 : final_chip[1] ? last_chip : remaining - 14'd2;
        g1_next = g1_chip2;
        g2_next = g2_chip2;
      end
      default: begin
        remaining_next = final_chip[0] ? last_chip - 14'd2 : final_chip[1] ? last_chip - 14'd1 : final_chip[2] ? last_chip : remaining - 14'd3;
        g1_next = g1_chip3;
        g2_next = g2_chip3;
      end
    endcase
  end

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_chip <= '0;
      g1_mask <= '0;
      g2_mask <= '0;
      g1_init <= '0;
      g2_init <= '0;
    end else begin
      last_chip <= start_length - 14'd1;
      g1_mask <= start_g1_mask;
      g2_mask <= start_g2_mask;
      g1_init <= start_g1_init;
      g2_init <= start_g2_init;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      g1_state <= '0;
      g2_state <= '0;
    end else if (load) begin
      remaining <= start_length + ~start_count;
      g1_state <= start_g1_state;
      g2_state <= start_g2_state;
    end else if (advance) begin
      remaining <= remaining_next;
      g1_state <= g1_next;
      g2_state <= g2_next;
    end
  end

  assign count = last_chip - remaining;

endmodule
