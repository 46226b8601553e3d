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
  always_ff @(posedge clk) begin
    if (line_load) begin
      line <= line_data;
    end else if (word_write) begin
      line[128*word_index +: 128] <= word_data;
    end
  end

endmodule
