module tap_accumulator #(
  parameter int TAP = 0,
  parameter int WINDOW = 48
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [WINDOW-1:0] window,
  input  logic [1:0]        spacing,
  input  logic [7:0]        sample_mask,
  input  logic [31:0]       half_i,
  input  logic [31:0]       half_q,
  input  logic [2:0]        count_half,
  input  logic              count_odd,

  input  logic              flush,
  input  logic              load,
  input  logic [19:0]       start_i,
  input  logic [19:0]       start_q,
  input  logic              clear,

  output logic [19:0]       sum_i,
  output logic [19:0]       sum_q
);

  logic [7:0] replica;
  logic [7:0] replica_next;
  logic [6:0] word_i;
  logic [6:0] word_q;
  logic [6:0] tree_i;
  logic [6:0] tree_q;

  // tap k reads tap 0's replica k * d samples later
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      unique case (spacing)
        2'd0: replica_next[i] = window[TAP + i];
        2'd1: replica_next[i] = window[2 * TAP + i];
        2'd2: replica_next[i] = window[3 * TAP + i];
        default: replica_next[i] = window[4 * TAP + i];
      endcase
    end
  end

  // a masked sample has a zero half value and a zero replica bit, so it adds nothing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica <= '0;
    end else begin
      replica <= replica_next & sample_mask;
    end
  end

  // with x = 2h + 1, a chip of 1 turns x into 2 (h ^ 1111) + 1, so a word adds
  // 2 * sum(h ^ chip) + N for N samples; the tree holds the sum plus N / 2
  always_comb begin
    word_i = 7'(count_half);
    word_q = 7'(count_half);
    for (int i = 0; i < 8; i++) begin
      word_i = word_i + 7'(signed'(half_i[4*i +: 4] ^ {4{replica[i]}}));
      word_q = word_q + 7'(signed'(half_q[4*i +: 4] ^ {4{replica[i]}}));
    end
  end

  // a flush empties the tree, so no word in flight reaches the sums of the next pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_i <= '0;
      tree_q <= '0;
    end else if (flush) begin
      tree_i <= '0;
      tree_q <= '0;
    end else begin
      tree_i <= word_i;
      tree_q <= word_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (load) begin
      sum_i <= start_i;
      sum_q <= start_q;
    end else begin
      sum_i <= (clear ? 20'd0 : sum_i) + 20'(signed'({tree_i, count_odd}));
      sum_q <= (clear ? 20'd0 : sum_q) + 20'(signed'({tree_q, count_odd}));
    end
  end

endmodule
