// Base-delta fit checks for 8, 4 and 2-byte bases over the words of a line.
module rce_bd_encoder (
  input  logic         clk,
  input  logic [127:0] word,             // source word, stage one
  input  logic [63:0]  base,             // first 8 bytes of the line
  input  logic         accumulate,       // stage two word counts for the line
  input  logic         restart,          // stage two word is the first of its line
  output logic         fit_bd8_1,
  output logic         fit_bd8_2,
  output logic         fit_bd8_4,
  output logic         fit_bd4_1,
  output logic         fit_bd4_2,
  output logic         fit_bd2_1
);

  logic [32:0] low_difference [2];
  logic [31:0] high_difference [2];
  logic [16:0] bd4_low_difference [4];
  logic [15:0] bd4_high_difference [4];
  logic [15:0] bd2_difference [8];
  logic [7:0]  lane_bd2_1;

  logic [31:0] stage_low [2];
  logic        stage_borrow [2];
  logic [31:0] stage_high [2];
  logic [8:0]  stage_bd4_low [4];        // delta bits 15:7
  logic        stage_bd4_borrow [4];
  logic [15:0] stage_bd4_high [4];
  logic [7:0]  stage_bd2_1;

  logic        high_zero [2];
  logic        high_ones [2];
  logic        bd4_high_zero [4];
  logic        bd4_high_ones [4];
  logic        word_bd8_1;
  logic        word_bd8_2;
  logic        word_bd8_4;
  logic        word_bd4_1;
  logic        word_bd4_2;

  // STAGE ONE SUBTRACTS
  // The 8-byte and 4-byte deltas are split in halves. The upper half is taken without
  // the borrow here, and the borrow is folded into the range check of stage two.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      low_difference[i] = {1'b0, word[64*i +: 32]} - {1'b0, base[31:0]};
      high_difference[i] = word[64*i+32 +: 32] - base[63:32];
    end
    for (int i = 0; i < 4; i++) begin
      bd4_low_difference[i] = {1'b0, word[32*i +: 16]} - {1'b0, base[15:0]};
      bd4_high_difference[i] = word[32*i+16 +: 16] - base[31:16];
    end
    for (int i = 0; i < 8; i++) begin
      bd2_difference[i] = word[16*i +: 16] - base[15:0];
      lane_bd2_1[i] = (&bd2_difference[i][15:7]) | ~(|bd2_difference[i][15:7]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      stage_low[i] <= low_difference[i][31:0];
      stage_borrow[i] <= low_difference[i][32];
      stage_high[i] <= high_difference[i];
    end
    for (int i = 0; i < 4; i++) begin
      stage_bd4_low[i] <= bd4_low_difference[i][15:7];
      stage_bd4_borrow[i] <= bd4_low_difference[i][16];
      stage_bd4_high[i] <= bd4_high_difference[i];
    end
    stage_bd2_1 <= lane_bd2_1;
  end

  // STAGE TWO RANGE CHECKS
  // With a borrow the upper half is one less than its stage value, so it is zero when
  // that value is one and all ones when it is zero.
  always_comb begin
    word_bd8_1 = 1'b1;
    word_bd8_2 = 1'b1;
    word_bd8_4 = 1'b1;
    for (int i = 0; i < 2; i++) begin
      if (stage_borrow[i]) begin
        high_zero[i] = stage_high[i] == 32'd1;
        high_ones[i] = stage_high[i] == 32'd0;
      end else begin
        high_zero[i] = stage_high[i] == 32'd0;
        high_ones[i] = &stage_high[i];
      end
      word_bd8_1 = word_bd8_1 & ((high_zero[i] & ~(|stage_low[i][31:7])) | (high_ones[i] & (&stage_low[i][31:7])));
      word_bd8_2 = word_bd8_2 & ((high_zero[i] & ~(|stage_low[i][31:15])) | (high_ones[i] & (&stage_low[i][31:15])));
      word_bd8_4 = word_bd8_4 & ((high_zero[i] & ~stage_low[i][31]) | (high_ones[i] & stage_low[i][31]));
    end
    word_bd4_1 = 1'b1;
    word_bd4_2 = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (stage_bd4_borrow[i]) begin
        bd4_high_zero[i] = stage_bd4_high[i] == 16'd1;
        bd4_high_ones[i] = stage_bd4_high[i] == 16'd0;
      end else begin
        bd4_high_zero[i] = stage_bd4_high[i] == 16'd0;
        bd4_high_ones[i] = &stage_bd4_high[i];
      end
      word_bd4_1 = word_bd4_1 & ((bd4_high_zero[i] & ~(|stage_bd4_low[i])) | (bd4_high_ones[i] & (&stage_bd4_low[i])));
      word_bd4_2 = word_bd4_2 & ((bd4_high_zero[i] & ~stage_bd4_low[i][8]) | (bd4_high_ones[i] & stage_bd4_low[i][8]));
    end
  end

  // LINE FLAGS
  always_ff @(posedge clk) begin
    if (accumulate) begin
      fit_bd8_1 <= (restart | fit_bd8_1) & word_bd8_1;
      fit_bd8_2 <= (restart | fit_bd8_2) & word_bd8_2;
      fit_bd8_4 <= (restart | fit_bd8_4) & word_bd8_4;
      fit_bd4_1 <= (restart | fit_bd4_1) & word_bd4_1;
      fit_bd4_2 <= (restart | fit_bd4_2) & word_bd4_2;
      fit_bd2_1 <= (restart | fit_bd2_1) & (&stage_bd2_1);
    end
  end

endmodule
