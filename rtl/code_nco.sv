module code_nco (
  input  logic        clk,
  input  logic        load_clk,
  input  logic        hold_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load,
  input  logic [31:0] start_fraction,
  input  logic [31:0] start_rate,
  input  logic [13:0] start_count,
  input  logic [13:0] start_length,
  input  logic [13:0] start_g1_state,
  input  logic [13:0] start_g2_state,
  input  logic [13:0] start_g1_mask,
  input  logic [13:0] start_g2_mask,
  input  logic [13:0] start_g1_init,
  input  logic [13:0] start_g2_init,

  input  logic        advance,

  output logic [7:0]  replica,
  output logic [7:0]  wrap,
  output logic [31:0] wrap_fraction,

  output logic [31:0] held_fraction,
  output logic [13:0] held_count,
  output logic [13:0] held_g1_state,
  output logic [13:0] held_g2_state
);

  logic [31:0] fraction;
  logic [31:0] rate;
  logic [8:0][33:0] phases;
  logic [8:0][1:0] chip_offset;
  logic [3:0] chips;
  logic [2:0] final_chip;
  logic [3:0] final_in_offset;
  logic [8:1] wrap_step;
  logic wrap_carry;
  logic [13:0] count;
  logic [13:0] g1_state;
  logic [13:0] g2_state;
  logic [31:0] selected_fraction;

  // the rate is at most 3/8 chip a sample, so a word spans chips C to C + 3 at most
  sample_phases #(.WIDTH(34)) u_phases (
    .base(fraction),
    .step(rate),
    .phases(phases)
  );

  code_generator u_generator (
    .clk(clk),
    .load_clk(load_clk),
    .rst_n(rst_n),
    .load(load),
    .start_count(start_count),
    .start_length(start_length),
    .start_g1_state(start_g1_state),
    .start_g2_state(start_g2_state),
    .start_g1_mask(start_g1_mask),
    .start_g2_mask(start_g2_mask),
    .start_g1_init(start_g1_init),
    .start_g2_init(start_g2_init),
    .advance(advance),
    .chip_step(chip_offset[8]),
    .chips(chips),
    .final_chip(final_chip),
    .count(count),
    .g1_state(g1_state),
    .g2_state(g2_state)
  );

  assign final_in_offset = {1'b0, final_chip};

  // replica bits and code wraps of the eight samples
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      chip_offset[i] = phases[i][33:32];
    end
    for (int i = 0; i < 8; i++) begin
      replica[i] = chips[chip_offset[i]];
    end
    for (int i = 1; i < 9; i++) begin
      wrap_step[i] = chip_offset[i] != chip_offset[i - 1] && final_in_offset[chip_offset[i - 1]];
    end
    wrap = {wrap_step[7:1], wrap_carry};
  end

  // fraction at the wrap, which is one-hot
  always_comb begin
    selected_fraction = '0;
    for (int i = 0; i < 8; i++) begin
      selected_fraction = selected_fraction | (phases[i][31:0] & {32{wrap[i]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
      wrap_carry <= 1'b0;
    end else if (load) begin
      fraction <= start_fraction;
      wrap_carry <= 1'b0;
    end else if (advance) begin
      fraction <= phases[8][31:0];
      wrap_carry <= wrap_step[8];
    end
  end

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else begin
      rate <= start_rate;
    end
  end

  // fraction at the last wrap, clocked only by a word that wraps
  logic wrap_clk;

  clock_gate u_wrap_gate (
    .clk(clk),
    .enable(advance && wrap != 8'd0 || !rst_n),
    .scan_en(scan_en),
    .gated_clk(wrap_clk)
  );

  always_ff @(posedge wrap_clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_fraction <= '0;
    end else begin
      wrap_fraction <= selected_fraction;
    end
  end

  // end state, taken at word 256 - WORDS of the pass
  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_fraction <= '0;
      held_count <= '0;
      held_g1_state <= '0;
      held_g2_state <= '0;
    end else begin
      held_fraction <= fraction;
      held_count <= count;
      held_g1_state <= g1_state;
      held_g2_state <= g2_state;
    end
  end

endmodule
