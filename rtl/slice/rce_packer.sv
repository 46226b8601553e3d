// Emits the packed words and remap records of each line and closes each page.
module rce_packer
  import rce_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          line_load,       // analysed line moves in this cycle
  input  logic [1023:0] line_data,
  input  encoding_t     line_encoding,
  input  line_sectors_t line_sectors,
  input  logic          line_copy,
  input  logic [4:0]    line_index,
  input  logic [3:0]    line_entry,
  input  logic          line_buf,
  input  logic          line_first,
  input  logic          line_last,
  output logic          line_free,       // buffer can be loaded at the end of this cycle
  output logic          start_ok,        // buffer frees within four cycles without stalls
  output logic          stop_valid,
  output logic [3:0]    stop_entry,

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

  logic [1023:0] emit_data;
  logic          emit_busy;
  logic          emit_headed;             // page checks and record done
  logic [4:0]    emit_remaining;          // packed words still to issue
  logic [15:0]   emit_word_hot;           // packed word to gather, one-hot
  logic [15:0]   emit_view_hot;           // layout to gather, one-hot
  encoding_t     emit_view;
  encoding_t     emit_encoding;
  line_sectors_t emit_sectors;
  logic [4:0]    emit_line;
  logic [3:0]    emit_entry;
  logic          emit_buf;
  logic          emit_first;
  logic          emit_last;

  logic          pack_active;
  logic [3:0]    pack_entry;
  logic [6:0]    pack_sectors;
  logic [4:1]    pack_over;               // pack_sectors + k would pass 64
  logic          pack_stopped;
  logic          pack_cut;
  logic          pack_abort;

  logic          room;
  logic          head_fire;
  logic          word_fire;
  logic [6:0]    context_sectors;
  logic          context_stopped;
  logic          context_cut;
  logic          context_abort;
  logic          aborted_now;
  logic          over_now;
  logic          drop;
  logic          new_cut;
  logic          new_abort;
  logic [6:0]    next_sectors;
  logic          no_words;
  logic          issue_word;
  logic          issue_marker;
  logic          release_line;
  logic          word_end;
  logic [1:0]    queue_count;

  logic          end_pending;
  logic          end_fire;

  logic [63:0]   word_operand;
  logic [63:0]   word_subtrahend;
  logic [2:0]    word_cut;
  logic          gathered_valid;
  logic          gathered_marker;
  logic          gathered_end;
  logic [63:0]   gathered_operand;
  logic [63:0]   gathered_subtrahend;
  logic [2:0]    gathered_cut;

  logic [34:0]   guarded_operand [2];
  logic [34:0]   guarded_subtrahend [2];
  logic [34:0]   guarded_difference [2];
  logic [63:0]   packed_word;

  logic [2:0]    queue_valid;
  logic [2:0]    queue_marker;
  logic [2:0]    queue_end;
  logic [63:0]   queue_data [3];
  logic          pop;
  logic [2:0]    shift_valid;
  logic [2:0]    shift_marker;
  logic [2:0]    shift_end;
  logic [63:0]   shift_data [3];
  logic [2:0]    next_valid;
  logic [2:0]    next_marker;
  logic [2:0]    next_end;
  logic [63:0]   next_data [3];

  // EMIT LINE
  rce_line_buffer u_emit_buffer (
    .clk        (clk),
    .word_write (1'b0),
    .word_index (3'd0),
    .word_data  ('0),
    .line_load  (line_load),
    .line_data  (line_data),
    .line       (emit_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_busy <= 1'b0;
      emit_headed <= 1'b0;
      emit_remaining <= '0;
      emit_word_hot <= 16'd1;
    end else if (line_load) begin
      emit_busy <= 1'b1;
      emit_headed <= 1'b0;
      emit_remaining <= {line_sectors, 2'b00};
      emit_word_hot <= 16'd1;
    end else begin
      if (head_fire) begin
        emit_headed <= 1'b1;
      end
      if (issue_word) begin
        emit_remaining <= emit_remaining - 5'd1;
        emit_word_hot <= {emit_word_hot[14:0], emit_word_hot[15]};
      end
      if (release_line) begin
        emit_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_load) begin
      emit_view <= line_copy ? ENC_RAW : line_encoding;
      emit_view_hot <= 16'd1 << (line_copy ? ENC_RAW : line_encoding);
      emit_encoding <= line_encoding;
      emit_sectors <= line_sectors;
      emit_line <= line_index;
      emit_entry <= line_entry;
      emit_buf <= line_buf;
      emit_first <= line_first;
      emit_last <= line_last;
    end
  end

  // PAGE CONTEXT

  always_comb begin
    room = ({2'b00, gathered_valid} + {1'b0, queue_count}) <= 3'd2;
    head_fire = emit_busy & ~emit_headed & room & ~(emit_last & end_pending);
    word_fire = emit_busy & emit_headed & room;

    context_sectors = emit_first ? 7'd0 : pack_sectors;
    context_stopped = ~emit_first & pack_stopped;
    context_cut = ~emit_first & pack_cut;
    context_abort = ~emit_first & pack_abort;

    // Thresholds are kept per sector count, so the cut-off is a select.
    case (emit_sectors)
      3'd0: over_now = 1'b0;
      3'd1: over_now = pack_over[1];
      3'd2: over_now = pack_over[2];
      3'd3: over_now = pack_over[3];
      default: over_now = pack_over[4];
    endcase
    over_now = over_now & ~emit_first;
    aborted_now = entry_aborted[emit_entry];

    drop = context_stopped | aborted_now | over_now;
    new_cut = ~context_stopped & over_now;
    new_abort = ~context_stopped & ~over_now & aborted_now;
    next_sectors = context_sectors + (drop ? 7'd0 : {4'd0, emit_sectors});
    no_words = drop | (emit_sectors == 3'd0);

    issue_word = (head_fire & ~no_words) | word_fire;
    issue_marker = head_fire & no_words & emit_last;
    release_line = (head_fire & no_words) | (word_fire & (emit_remaining == 5'd1));
    word_end = emit_last & (emit_remaining == 5'd1);
  end

  assign line_free = ~emit_busy | release_line;
  assign start_ok = ~emit_busy | (emit_remaining <= 5'd4);
  assign stop_valid = pack_active & pack_stopped;
  assign stop_entry = pack_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_active <= 1'b0;
      pack_stopped <= 1'b0;
    end else if (head_fire) begin
      pack_active <= ~emit_last;
      pack_stopped <= context_stopped | drop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_fire) begin
      pack_entry <= emit_entry;
      pack_sectors <= next_sectors;
      pack_over[1] <= next_sectors > 7'd63;
      pack_over[2] <= next_sectors > 7'd62;
      pack_over[3] <= next_sectors > 7'd61;
      pack_over[4] <= next_sectors > 7'd60;
      pack_cut <= context_cut | new_cut;
      pack_abort <= context_abort | new_abort;
    end
  end

  // REMAP RECORD
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= head_fire & ~drop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_fire) begin
      record_entry <= emit_entry;
      record_line <= emit_line;
      record_data <= record_pack(context_sectors, emit_sectors, emit_encoding);
    end
  end

  // PAGE END
  // The end rides with the page's last word, or with a marker when that line has no
  // words, so the pulse comes the cycle after the word is written. The next page's first
  // word can be written in the pulse cycle. A cut in the same line as an abort reports
  // the page as not kept.

  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
      page_end_valid <= 1'b0;
    end else begin
      if (head_fire & emit_last) begin
        end_pending <= 1'b1;
      end else if (end_fire) begin
        end_pending <= 1'b0;
      end
      page_end_valid <= end_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (head_fire & emit_last) begin
      page_end_entry <= emit_entry;
      page_end_buf <= emit_buf;
      page_end_sectors <= next_sectors;
      if (context_cut | new_cut) begin
        page_end_status <= PAGE_NOT_KEPT;
      end else if (context_abort | new_abort) begin
        page_end_status <= PAGE_STOPPED;
      end else begin
        page_end_status <= PAGE_KEPT;
      end
    end
  end

  // GATHER STAGE
  // The word and layout selects are kept one-hot, because a decode ahead of the gather's
  // 256 select terms left no time for the 128-way byte select behind them

  rce_sector_gather u_gather (
    .line       (emit_data),
    .view       (emit_view),
    .view_hot   (emit_view_hot),
    .word_hot   (emit_word_hot),
    .operand    (word_operand),
    .subtrahend (word_subtrahend),
    .byte_cut   (word_cut)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      gathered_valid <= 1'b0;
    end else begin
      gathered_valid <= issue_word | issue_marker;
    end
  end

  always_ff @(posedge clk) begin
    gathered_marker <= issue_marker;
    gathered_end <= issue_marker | word_end;
    gathered_operand <= word_operand;
    gathered_subtrahend <= word_subtrahend;
    gathered_cut <= word_cut;
  end

  // DELTA SUBTRACT
  // A guard bit between bytes is one where the lane ends, which absorbs the borrow,
  // and zero inside a lane, which passes it on.

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      guarded_operand[h] = {gathered_operand[32*h+24 +: 8], gathered_cut[2], gathered_operand[32*h+16 +: 8], gathered_cut[1],
                            gathered_operand[32*h+8 +: 8], gathered_cut[0], gathered_operand[32*h +: 8]};
      guarded_subtrahend[h] = {gathered_subtrahend[32*h+24 +: 8], 1'b0, gathered_subtrahend[32*h+16 +: 8], 1'b0,
                               gathered_subtrahend[32*h+8 +: 8], 1'b0, gathered_subtrahend[32*h +: 8]};
      guarded_difference[h] = guarded_operand[h] - guarded_subtrahend[h];
      packed_word[32*h +: 32] = {guarded_difference[h][34:27], guarded_difference[h][25:18],
                                 guarded_difference[h][16:9], guarded_difference[h][7:0]};
    end
  end

  // OUTPUT QUEUE
  // Three entries let the gather issue every cycle from registered state while the
  // ring takes a word a cycle, and hold what is in flight when the ring stalls.

  assign pop = queue_valid[0] & (queue_marker[0] | ring_ready);
  assign end_fire = pop & queue_end[0];
  assign queue_count = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]} + {1'b0, queue_valid[2]};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (pop) begin
        shift_valid[i] = (i < 2) ? queue_valid[(i+1)%3] : 1'b0;
        shift_marker[i] = queue_marker[(i+1)%3];
        shift_end[i] = queue_end[(i+1)%3];
        shift_data[i] = queue_data[(i+1)%3];
      end else begin
        shift_valid[i] = queue_valid[i];
        shift_marker[i] = queue_marker[i];
        shift_end[i] = queue_end[i];
        shift_data[i] = queue_data[i];
      end
    end
    for (int i = 0; i < 3; i++) begin
      next_valid[i] = shift_valid[i];
      next_marker[i] = shift_marker[i];
      next_end[i] = shift_end[i];
      next_data[i] = shift_data[i];
      if (gathered_valid & ~shift_valid[i] & ((i == 0) || shift_valid[(i+2)%3])) begin
        next_valid[i] = 1'b1;
        next_marker[i] = gathered_marker;
        next_end[i] = gathered_end;
        next_data[i] = packed_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    queue_marker <= next_marker;
    queue_end <= next_end;
    for (int i = 0; i < 3; i++) begin
      queue_data[i] <= next_data[i];
    end
  end

  assign ring_valid = queue_valid[0] & ~queue_marker[0];
  assign ring_data = queue_data[0];

  assign busy = emit_busy | gathered_valid | (|queue_valid) | end_pending;

endmodule
