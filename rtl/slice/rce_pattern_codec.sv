// Zero, repeated and narrow-word detection over the words of a line.
module rce_pattern_codec (
  input  logic         clk,
  input  logic [127:0] word,             // source word, stage one
  input  logic [63:0]  base,             // first 8 bytes of the line
  input  logic         accumulate,       // stage two word counts for the line
  input  logic         restart,          // stage two word is the first of its line
  output logic         fit_zero,
  output logic         fit_rep8,
  output logic         fit_narrow1,
  output logic         fit_narrow2
);

  logic word_zero;
  logic word_rep8;
  logic word_narrow1;
  logic word_narrow2;
  logic stage_zero;
  logic stage_rep8;
  logic stage_narrow1;
  logic stage_narrow2;

  // WORD CHECKS
  always_comb begin
    word_zero = ~|word;
    word_rep8 = (word[63:0] == base) && (word[127:64] == base);
    word_narrow1 = 1'b1;
    word_narrow2 = 1'b1;
    for (int i = 0; i < 4; i++) begin
      word_narrow1 = word_narrow1 & ((&word[32*i+7 +: 25]) | ~(|word[32*i+7 +: 25]));
      word_narrow2 = word_narrow2 & ((&word[32*i+15 +: 17]) | ~(|word[32*i+15 +: 17]));
    end
  end

  always_ff @(posedge clk) begin
    stage_zero <= word_zero;
    stage_rep8 <= word_rep8;
    stage_narrow1 <= word_narrow1;
    stage_narrow2 <= word_narrow2;
  end

  // LINE FLAGS
  always_ff @(posedge clk) begin
    if (accumulate) begin
      fit_zero <= (restart | fit_zero) & stage_zero;
      fit_rep8 <= (restart | fit_rep8) & stage_rep8;
      fit_narrow1 <= (restart | fit_narrow1) & stage_narrow1;
      fit_narrow2 <= (restart | fit_narrow2) & stage_narrow2;
    end
  end

endmodule
