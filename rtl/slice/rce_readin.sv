// Read-return staging, source buffers and their load state.
module rce_readin
  import rce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // READ RETURN PINS
  input  logic                          rr_valid,
  input  logic                          rr_cte,
  input  logic                          rr_buf,
  input  logic [5:0]                    rr_beat,
  input  logic [META_WIDTH-1:0]         rr_meta,
  input  logic [BEAT_BITS-1:0]          rr_data,

  // ASSIGNMENT
  input  logic                          assign_valid,
  input  logic                          assign_buf,
  input  logic [ENTRY_WIDTH-1:0]        assign_entry,

  // CTE TO TRACKER
  output logic                          cte_valid,
  output logic [ENTRY_WIDTH-1:0]        cte_entry,
  output logic [CTE_WIDTH-1:0]          cte_data,

  // ENCODER PAGE HANDOFF
  output logic                          page_valid,
  input  logic                          page_ready,
  output logic                          page_buf,
  output logic [ENTRY_WIDTH-1:0]        page_entry,
  output logic [PAGE_META_WIDTH-1:0]    page_meta,
  input  logic                          page_space,
  input  logic                          page_end_valid,
  input  logic                          page_end_buf,
  input  logic [1:0]                    page_end_status,

  // ENCODER SOURCE READ
  input  logic                          src_read,
  input  logic                          src_buf,
  input  logic [SOURCE_ADDR_WIDTH-1:0]  src_addr,
  output logic [SOURCE_WORD_BITS-1:0]   src_rdata,

  // ABORT
  input  logic [ENTRIES-1:0]            entry_aborting,
  output logic [ENTRIES-1:0]            load_drop,

  // SEQUENCER
  output logic [1:0]                    sq_buf_done,
  output logic [1:0]                    sq_buf_abort
);

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_LOADING,
    BUFFER_LOADED,
    BUFFER_ENCODING
  } buffer_state_t;

  // STAGING REGISTER
  // The staging register is the slice edge register of the read return.
  logic                         stage_valid;
  logic                         stage_cte;
  logic                         stage_buf;
  logic [5:0]                   stage_beat;
  logic [META_WIDTH-1:0]        stage_meta;
  logic [BEAT_BITS-1:0]         stage_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= rr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rr_valid) begin
      stage_cte <= rr_cte;
      stage_buf <= rr_buf;
      stage_beat <= rr_beat;
      stage_meta <= rr_meta;
      stage_data <= rr_data;
    end
  end

  // BUFFER STATE
  buffer_state_t                state [2];
  logic [ENTRY_WIDTH-1:0]       buffer_entry [2];
  logic [6:0]                   beat_count [2];
  logic [1:0]                   cte_seen;
  logic                         last_assigned;
  logic [1:0]                   loading;
  logic [1:0]                   pending;
  logic [1:0]                   complete;
  logic [1:0]                   drop;
  logic [1:0]                   finish;
  logic                         head;
  logic                         take;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      loading[b] = state[b] == BUFFER_LOADING;
      pending[b] = (state[b] == BUFFER_LOADING) || (state[b] == BUFFER_LOADED);
      complete[b] = beat_count[b][6] && cte_seen[b];
      drop[b] = loading[b] && entry_aborting[buffer_entry[b]];
      finish[b] = (state[b] == BUFFER_ENCODING) && page_end_valid && (page_end_buf == 1'(b));
    end
  end

  // Buffers go to the encoder in assignment order.
  assign head = (pending[0] && pending[1]) ? ~last_assigned : pending[1];
  assign page_valid = (state[head] == BUFFER_LOADED) && page_space;
  assign take = page_valid && page_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state[0] <= BUFFER_FREE;
      state[1] <= BUFFER_FREE;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (assign_valid && (assign_buf == 1'(b))) begin
          state[b] <= BUFFER_LOADING;
        end else if (drop[b]) begin
          state[b] <= BUFFER_FREE;
        end else if (loading[b] && complete[b]) begin
          state[b] <= BUFFER_LOADED;
        end else if (take && (head == 1'(b))) begin
          state[b] <= BUFFER_ENCODING;
        end else if (finish[b]) begin
          state[b] <= BUFFER_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (assign_valid) begin
      buffer_entry[assign_buf] <= assign_entry;
      last_assigned <= assign_buf;
    end
  end

  // SEQUENCER PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      sq_buf_done <= 2'b00;
      sq_buf_abort <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        sq_buf_done[b] <= finish[b] && (page_end_status != PAGE_STOPPED);
        sq_buf_abort[b] <= drop[b] || (finish[b] && (page_end_status == PAGE_STOPPED));
      end
    end
  end

  always_comb begin
    load_drop = '0;
    for (int b = 0; b < 2; b++) begin
      if (drop[b]) begin
        load_drop[buffer_entry[b]] = 1'b1;
      end
    end
  end

  // SOURCE WRITE SEQUENCE
  // A beat is written as four 128-bit words in the four cycles after it is staged; the next
  // beat for this slice cannot reach the staging register earlier. Word, address and enable
  // are registered in front of the SRAM.
  logic                         beat_start;
  logic                         word_active;
  logic [1:0]                   word_index;
  logic [1:0]                   write_word;
  logic                         write_valid;
  logic                         write_last;
  logic [1:0]                   write_enable;
  logic                         write_final;
  logic                         write_buf;
  logic [SOURCE_ADDR_WIDTH-1:0] write_addr;
  logic [SOURCE_WORD_BITS-1:0]  write_data;

  assign beat_start = stage_valid && !stage_cte && loading[stage_buf];
  assign write_word = beat_start ? 2'd0 : word_index;
  assign write_valid = (beat_start || word_active) && loading[stage_buf];
  assign write_last = write_valid && (write_word == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_active <= 1'b0;
      word_index <= 2'd0;
    end else if (beat_start) begin
      word_active <= 1'b1;
      word_index <= 2'd1;
    end else if (word_active) begin
      word_active <= word_index != 2'd3;
      word_index <= word_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 2'b00;
      write_final <= 1'b0;
    end else begin
      write_enable[0] <= write_valid && !stage_buf;
      write_enable[1] <= write_valid && stage_buf;
      write_final <= write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_buf <= stage_buf;
      write_addr <= {stage_beat, write_word};
      case (write_word)
        2'd0: write_data <= stage_data[127:0];
        2'd1: write_data <= stage_data[255:128];
        2'd2: write_data <= stage_data[383:256];
        default: write_data <= stage_data[511:384];
      endcase
    end
  end

  // BEAT COUNT AND CTE
  // The CTE is handed over a cycle after staging, while the staging register still holds it.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (assign_valid && (assign_buf == 1'(b))) begin
        beat_count[b] <= 7'd0;
        cte_seen[b] <= 1'b0;
      end else begin
        if (write_final && (write_buf == 1'(b))) begin
          beat_count[b] <= beat_count[b] + 7'd1;
        end
        if (cte_valid && (stage_buf == 1'(b))) begin
          cte_seen[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cte_valid <= 1'b0;
    end else begin
      cte_valid <= stage_valid && stage_cte && loading[stage_buf];
    end
  end

  always_ff @(posedge clk) begin
    cte_entry <= buffer_entry[stage_buf];
  end

  assign cte_data = stage_data[CTE_WIDTH-1:0];

  // LINE META
  logic [PAGE_META_WIDTH-1:0]   meta [2];
  logic                         meta_write;

  assign meta_write = beat_start && !stage_beat[0];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int line = 0; line < PAGE_LINES; line++) begin
        if (meta_write && (stage_buf == 1'(b)) && (stage_beat[5:1] == 5'(line))) begin
          meta[b][META_WIDTH*line +: META_WIDTH] <= stage_meta;
        end
      end
    end
  end

  // The encoder latches the meta when it takes the page, so the offer selects it without
  // waiting for page_valid.
  assign page_buf = head;
  assign page_entry = buffer_entry[head];
  assign page_meta = meta[head];

  // SOURCE BUFFERS
  logic [1:0]                   sram_enable;
  logic [1:0]                   sram_write;
  logic [SOURCE_ADDR_WIDTH-1:0] sram_addr [2];
  logic [SOURCE_WORD_BITS-1:0]  sram_rdata [2];
  logic                         read_buf;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sram_write[b] = write_enable[b];
      sram_enable[b] = write_enable[b] || (src_read && (src_buf == 1'(b)));
      sram_addr[b] = write_enable[b] ? write_addr : src_addr;
    end
  end

  rce_sram_256x128 u_source0 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr[0]),
    .wdata  (write_data),
    .rdata  (sram_rdata[0])
  );

  rce_sram_256x128 u_source1 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_addr[1]),
    .wdata  (write_data),
    .rdata  (sram_rdata[1])
  );

  always_ff @(posedge clk) begin
    if (src_read) begin
      read_buf <= src_buf;
    end
  end

  assign src_rdata = sram_rdata[read_buf];

endmodule
