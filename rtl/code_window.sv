module code_window #(
  parameter int TAPS = 11,
  parameter int WORDS = (TAPS + 1) / 2
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              advance,
  input  logic [7:0]        replica_word,
  input  logic [7:0]        wrap_word,
  input  logic [1:0]        spacing,

  output logic [8*WORDS-1:0] replica,
  output logic [7:0]         epoch
);

  localparam int PROMPT = (TAPS - 1) / 2;

  logic [8*WORDS-9:0] wraps;
  logic [8*WORDS-1:0] wraps_next;
  logic [7:0] epoch_next;

  // wraps of the word at the taps are kept only as the epoch flags
  assign wraps_next = {wrap_word, wraps};

  // the prompt wraps where tap 0 wraps c * d samples later
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      unique case (spacing)
        2'd0: epoch_next[i] = wraps_next[PROMPT + i];
        2'd1: epoch_next[i] = wraps_next[2 * PROMPT + i];
        2'd2: epoch_next[i] = wraps_next[3 * PROMPT + i];
        default: epoch_next[i] = wraps_next[4 * PROMPT + i];
      endcase
    end
  end

  // bit p holds sample 8w + p of tap 0, where w is the word at the taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica <= '0;
      wraps <= '0;
      epoch <= '0;
    end else if (advance) begin
      replica <= {replica_word, replica[8*WORDS-1:8]};
      wraps <= wraps_next[8*WORDS-1:8];
      epoch <= epoch_next;
    end
  end

endmodule
