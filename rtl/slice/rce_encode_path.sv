// Slice encoder from the source buffer read to the packed ring and remap records.
module rce_encode_path
  import rce_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          page_valid,
  output logic          page_ready,
  input  logic          page_buf,
  input  logic [3:0]    page_entry,
  input  logic [223:0]  page_meta,

  output logic          src_read,
  output logic          src_buf,
  output logic [7:0]    src_addr,
  input  logic [127:0]  src_rdata,

  input  logic [15:0]   entry_aborted,

  output logic          ring_valid,
  output logic [63:0]   ring_data,
  input  logic          ring_ready,

  output logic          record_valid,
  output logic [3:0]    record_entry,
  output logic [4:0]    record_line,
  output logic [15:0]   record_data,

  output logic          page_end_valid,
  output logic [3:0]    page_end_entry,
  output logic          page_end_buf,
  output logic [6:0]    page_end_sectors,
  output logic [1:0]    page_end_status,

  output logic          busy
);

  logic          reading;
  logic          read_buf;
  logic [3:0]    read_entry;
  logic [223:0]  read_meta;
  logic [4:0]    read_line;
  logic [2:0]    read_word;
  logic          read_last;
  logic          accept;
  logic          issue;

  logic [4:0]    tag_line;                // tags of the last line read
  meta_t         tag_meta;
  logic          tag_first;
  logic          tag_last;
  logic [3:0]    tag_entry;
  logic          tag_buf;

  logic          return_valid;
  logic [2:0]    return_word;
  logic          first_valid;
  logic [2:0]    first_word;
  logic [127:0]  first_data;
  logic [63:0]   base;
  logic          second_valid;
  logic [2:0]    second_word;
  logic [127:0]  second_data;
  logic          accumulate;
  logic          restart;
  logic          squash;

  logic [1023:0] fill_data;
  logic          fill_full;
  logic [4:0]    fill_line;
  meta_t         fill_meta;
  logic          fill_first;
  logic          fill_last;
  logic [3:0]    fill_entry;
  logic          fill_buf;
  logic          transfer;

  logic          fit_zero;
  logic          fit_rep8;
  logic          fit_narrow1;
  logic          fit_narrow2;
  logic          fit_bd8_1;
  logic          fit_bd8_2;
  logic          fit_bd8_4;
  logic          fit_bd4_1;
  logic          fit_bd4_2;
  logic          fit_bd2_1;
  encoding_t     line_encoding;
  line_sectors_t line_sectors;
  logic          line_copy;

  logic          line_free;
  logic          start_ok;
  logic          stop_valid;
  logic [3:0]    stop_entry;
  logic          packer_busy;

  // PAGE INTAKE
  // The next page is taken while the last word of the current one is read, so a
  // page boundary costs no read cycle.
  assign page_ready = ~rst & (~reading | ((read_word == 3'd7) & (read_line == 5'd31)));
  assign accept = page_valid & page_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      read_buf <= page_buf;
      read_entry <= page_entry;
      read_meta <= page_meta;
    end
  end

  // SOURCE READS
  // A line starts only when the line ahead of it can leave the fill buffer before the
  // new first word lands there. A ring stall can still break that promise, and the
  // squash below then takes the new line back.
  assign issue = reading & ((read_word != 3'd0) | start_ok);
  assign read_last = (read_line == 5'd31) | entry_aborted[read_entry] | (stop_valid & (stop_entry == read_entry));
  assign src_read = issue;
  assign src_buf = read_buf;
  assign src_addr = {read_line, read_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_line <= '0;
      read_word <= '0;
    end else if (accept) begin
      reading <= 1'b1;
      read_line <= '0;
      read_word <= '0;
    end else if (squash) begin
      read_word <= '0;
    end else if (issue) begin
      read_word <= read_word + 3'd1;
      if (read_word == 3'd7) begin
        read_line <= read_line + 5'd1;
        reading <= ~read_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue & (read_word == 3'd7)) begin
      tag_line <= read_line;
      tag_meta <= read_meta[7*read_line +: 7];
      tag_first <= read_line == 5'd0;
      tag_last <= read_last;
      tag_entry <= read_entry;
      tag_buf <= read_buf;
    end
  end

  // WORD PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      return_valid <= issue & ~squash;
      first_valid <= return_valid & ~squash;
      second_valid <= first_valid & ~squash;
    end
  end

  always_ff @(posedge clk) begin
    return_word <= read_word;
    first_word <= return_word;
    first_data <= src_rdata;
    second_word <= first_word;
    second_data <= first_data;
  end

  always_ff @(posedge clk) begin
    if (return_valid & (return_word == 3'd0)) begin
      base <= src_rdata[63:0];
    end
  end

  assign accumulate = second_valid & ~squash;
  assign restart = second_word == 3'd0;

  // LINE ANALYSIS
  rce_pattern_codec u_pattern_codec (
    .clk         (clk),
    .word        (first_data),
    .base        (base),
    .accumulate  (accumulate),
    .restart     (restart),
    .fit_zero    (fit_zero),
    .fit_rep8    (fit_rep8),
    .fit_narrow1 (fit_narrow1),
    .fit_narrow2 (fit_narrow2)
  );

  rce_bd_encoder u_bd_encoder (
    .clk        (clk),
    .word       (first_data),
    .base       (base),
    .accumulate (accumulate),
    .restart    (restart),
    .fit_bd8_1  (fit_bd8_1),
    .fit_bd8_2  (fit_bd8_2),
    .fit_bd8_4  (fit_bd8_4),
    .fit_bd4_1  (fit_bd4_1),
    .fit_bd4_2  (fit_bd4_2),
    .fit_bd2_1  (fit_bd2_1)
  );

  // FILL BUFFER
  // The fill line holds until the emit buffer takes it. A first word of the next line
  // that arrives before then is dropped with everything behind it and read again.
  rce_line_buffer u_fill_buffer (
    .clk        (clk),
    .word_write (accumulate),
    .word_index (second_word),
    .word_data  (second_data),
    .line_load  (1'b0),
    .line_data  ('0),
    .line       (fill_data)
  );

  assign transfer = fill_full & line_free;
  assign squash = second_valid & (second_word == 3'd0) & fill_full & ~transfer;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_full <= 1'b0;
    end else begin
      fill_full <= (fill_full & ~transfer) | (accumulate & (second_word == 3'd7));
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate & (second_word == 3'd7)) begin
      fill_line <= tag_line;
      fill_meta <= tag_meta;
      fill_first <= tag_first;
      fill_last <= tag_last;
      fill_entry <= tag_entry;
      fill_buf <= tag_buf;
    end
  end

  // SIZE SELECTION
  rce_size_select u_size_select (
    .fit_zero    (fit_zero),
    .fit_rep8    (fit_rep8),
    .fit_narrow1 (fit_narrow1),
    .fit_narrow2 (fit_narrow2),
    .fit_bd8_1   (fit_bd8_1),
    .fit_bd8_2   (fit_bd8_2),
    .fit_bd8_4   (fit_bd8_4),
    .fit_bd4_1   (fit_bd4_1),
    .fit_bd4_2   (fit_bd4_2),
    .fit_bd2_1   (fit_bd2_1),
    .meta        (fill_meta),
    .encoding    (line_encoding),
    .sectors     (line_sectors),
    .copy        (line_copy)
  );

  // PACKER
  rce_packer u_packer (
    .clk              (clk),
    .rst              (rst),
    .line_load        (transfer),
    .line_data        (fill_data),
    .line_encoding    (line_encoding),
    .line_sectors     (line_sectors),
    .line_copy        (line_copy),
    .line_index       (fill_line),
    .line_entry       (fill_entry),
    .line_buf         (fill_buf),
    .line_first       (fill_first),
    .line_last        (fill_last),
    .line_free        (line_free),
    .start_ok         (start_ok),
    .stop_valid       (stop_valid),
    .stop_entry       (stop_entry),
    .entry_aborted    (entry_aborted),
    .ring_valid       (ring_valid),
    .ring_data        (ring_data),
    .ring_ready       (ring_ready),
    .record_valid     (record_valid),
    .record_entry     (record_entry),
    .record_line      (record_line),
    .record_data      (record_data),
    .page_end_valid   (page_end_valid),
    .page_end_entry   (page_end_entry),
    .page_end_buf     (page_end_buf),
    .page_end_sectors (page_end_sectors),
    .page_end_status  (page_end_status),
    .busy             (packer_busy)
  );

  assign busy = reading | return_valid | first_valid | second_valid | fill_full | packer_busy;

endmodule
