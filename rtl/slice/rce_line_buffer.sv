// One 1024-bit line register, written a source word at a time or as a whole line.
module rce_line_buffer (
  input  logic          clk,
  input  logic          word_write,
  input  logic [2:0]    word_index,
  input  logic [127:0]  word_data,
  input  logic          line_load,
  input  logic [1023:0] line_data,
  output logic [1023:0] line
);

  // STORAGE
  // Each word has its own write decode, so that every word of the line gets a constant
  // part-select and its own enable.
  for (genvar w = 0; w < 8; w++) begin : g_word
    always_ff @(posedge clk) begin
      if (line_load) begin
        line[128*w +: 128] <= line_data[128*w +: 128];
      end else if (word_write && (word_index == 3'(w))) begin
        line[128*w +: 128] <= word_data;
      end
    end
  end

endmodule
