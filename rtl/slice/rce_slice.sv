// Recompaction slice: read-in, encoder, packed ring, write-out, tracker and remap store.
module rce_slice
  import rce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out,

  // READ RETURN
  input  logic                          rr_valid,
  input  logic                          rr_cte,
  input  logic                          rr_buf,
  input  logic [5:0]                    rr_beat,
  input  logic [META_WIDTH-1:0]         rr_meta,
  input  logic [BEAT_BITS-1:0]          rr_data,

  // SEQUENCER
  input  logic                          sq_assign_valid,
  input  logic                          sq_assign_buf,
  input  logic [PAGE_WIDTH-1:0]         sq_assign_page,
  input  logic [SET_WIDTH-1:0]          sq_assign_set,
  input  logic [DIR_WIDTH-1:0]          sq_assign_dir,
  output logic [1:0]                    sq_buf_done,
  output logic [1:0]                    sq_buf_abort,
  output logic                          sq_entry_avail,
  output logic                          sq_busy,
  output logic                          sq_cpl_valid,
  output logic [PAGE_WIDTH-1:0]         sq_cpl_page,
  output logic [OUTCOME_WIDTH-1:0]      sq_cpl_outcome,
  output logic [PAGE_SECTORS_WIDTH-1:0] sq_cpl_sectors,
  input  logic                          sq_cpl_grant,

  // SNOOP
  input  logic                          sn_valid,
  input  logic [PAGE_WIDTH-1:0]         sn_page,

  // WRITE-OUT
  output logic                          wo_valid,
  output logic [WRITE_ADDR_WIDTH-1:0]   wo_addr,
  output logic [1:0]                    wo_sector_en,
  output logic [BEAT_BITS-1:0]          wo_data,
  input  logic                          wo_grant,
  input  logic                          wo_done,

  // TRANSLATION SWAP
  output logic                          ts_req_valid,
  output logic [ENTRY_WIDTH-1:0]        ts_req_entry,
  output logic [PAGE_WIDTH-1:0]         ts_req_page,
  output logic [CTE_WIDTH-1:0]          ts_req_old,
  output logic [CTE_WIDTH-1:0]          ts_req_new,
  input  logic                          ts_grant,
  output logic [ENTRIES-1:0]            ts_abort,
  input  logic                          ts_answer_valid,
  input  logic [ENTRY_WIDTH-1:0]        ts_answer_entry,
  input  logic                          ts_answer_issued,
  input  logic                          ts_ack_valid,
  input  logic [ENTRY_WIDTH-1:0]        ts_ack_entry,
  input  logic                          ts_ack_ok,
  output logic                          ts_free_valid,
  output logic [ENTRY_WIDTH-1:0]        ts_free_entry
);

  // SCAN
  // Chains are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                         scan_unused;
  assign scan_unused = scan_en ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 4'b0000;

  // EDGE REGISTERS
  // The read return is registered in the read-in staging register; every other input is
  // registered here.
  logic                         rst;
  logic                         assign_valid;
  logic                         assign_buf;
  logic [PAGE_WIDTH-1:0]        assign_page;
  logic [SET_WIDTH-1:0]         assign_set;
  logic [DIR_WIDTH-1:0]         assign_dir;
  logic                         cpl_grant;
  logic                         snoop_valid;
  logic [PAGE_WIDTH-1:0]        snoop_page;
  logic                         write_grant;
  logic                         write_done;
  logic                         request_grant;
  logic                         answer_valid;
  logic [ENTRY_WIDTH-1:0]       answer_entry;
  logic                         answer_issued;
  logic                         ack_valid;
  logic [ENTRY_WIDTH-1:0]       ack_entry;
  logic                         ack_ok;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assign_valid <= 1'b0;
      cpl_grant <= 1'b0;
      snoop_valid <= 1'b0;
      write_grant <= 1'b0;
      write_done <= 1'b0;
      request_grant <= 1'b0;
      answer_valid <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      assign_valid <= sq_assign_valid;
      cpl_grant <= sq_cpl_grant;
      snoop_valid <= sn_valid;
      write_grant <= wo_grant;
      write_done <= wo_done;
      request_grant <= ts_grant;
      answer_valid <= ts_answer_valid;
      ack_valid <= ts_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sq_assign_valid) begin
      assign_buf <= sq_assign_buf;
      assign_page <= sq_assign_page;
      assign_set <= sq_assign_set;
      assign_dir <= sq_assign_dir;
    end
  end

  always_ff @(posedge clk) begin
    if (sn_valid) begin
      snoop_page <= sn_page;
    end
  end

  always_ff @(posedge clk) begin
    if (ts_answer_valid) begin
      answer_entry <= ts_answer_entry;
      answer_issued <= ts_answer_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (ts_ack_valid) begin
      ack_entry <= ts_ack_entry;
      ack_ok <= ts_ack_ok;
    end
  end

  // INTERNAL SIGNALS
  logic [ENTRY_WIDTH-1:0]       assign_entry;
  logic [ENTRIES-1:0]           entry_aborting;
  logic [ENTRIES-1:0]           load_drop;
  logic [ENTRIES-1:0]           answer_wait;

  logic                         cte_valid;
  logic [ENTRY_WIDTH-1:0]       cte_entry;
  logic [CTE_WIDTH-1:0]         cte_data;

  logic                         page_valid;
  logic                         page_ready;
  logic                         page_buf;
  logic [ENTRY_WIDTH-1:0]       page_entry;
  logic [PAGE_META_WIDTH-1:0]   page_meta;
  logic                         page_space;

  logic                         src_read;
  logic                         src_buf;
  logic [SOURCE_ADDR_WIDTH-1:0] src_addr;
  logic [SOURCE_WORD_BITS-1:0]  src_rdata;

  logic                         ring_valid;
  logic [RING_WORD_BITS-1:0]    ring_data;
  logic                         ring_ready;

  logic                         record_valid;
  logic [ENTRY_WIDTH-1:0]       record_entry;
  logic [LINE_INDEX_WIDTH-1:0]  record_line;
  logic [RECORD_WIDTH-1:0]      record_data;

  logic                         page_end_valid;
  logic [ENTRY_WIDTH-1:0]       page_end_entry;
  logic                         page_end_buf;
  logic [PAGE_SECTORS_WIDTH-1:0] page_end_sectors;
  logic [1:0]                   page_end_status;
  // The tracker entries already cover a page in the encoder.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                         encoder_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                         head_valid;
  logic [ENTRY_WIDTH-1:0]       head_entry;
  logic                         head_ended;
  logic [8:0]                   head_available;
  logic                         head_discard;
  logic                         head_retire;
  logic                         read_request;
  logic                         read_grant;
  logic                         read_data_valid;
  logic [RING_WORD_BITS-1:0]    read_data;

  logic [ENTRY_WIDTH-1:0]       lookup_entry;
  logic [SET_WIDTH-1:0]         lookup_set;
  logic [DIR_WIDTH-1:0]         lookup_dir;

  logic                         dir_start;
  logic                         dir_word_valid;
  logic [2:0]                   dir_word_index;
  logic [RING_WORD_BITS-1:0]    dir_word_data;

  logic                         write_done_valid;
  logic [ENTRY_WIDTH-1:0]       write_done_entry;

  logic                         release_valid;
  logic [ENTRY_WIDTH-1:0]       release_entry;
  logic [PAGE_WIDTH-1:0]        release_page;
  logic [OUTCOME_WIDTH-1:0]     release_outcome;
  logic [PAGE_SECTORS_WIDTH-1:0] release_sectors;
  logic                         release_take;

  // READ-IN
  rce_readin u_readin (
    .clk             (clk),
    .rst             (rst),
    .rr_valid        (rr_valid),
    .rr_cte          (rr_cte),
    .rr_buf          (rr_buf),
    .rr_beat         (rr_beat),
    .rr_meta         (rr_meta),
    .rr_data         (rr_data),
    .assign_valid    (assign_valid),
    .assign_buf      (assign_buf),
    .assign_entry    (assign_entry),
    .cte_valid       (cte_valid),
    .cte_entry       (cte_entry),
    .cte_data        (cte_data),
    .page_valid      (page_valid),
    .page_ready      (page_ready),
    .page_buf        (page_buf),
    .page_entry      (page_entry),
    .page_meta       (page_meta),
    .page_space      (page_space),
    .page_end_valid  (page_end_valid),
    .page_end_buf    (page_end_buf),
    .page_end_status (page_end_status),
    .src_read        (src_read),
    .src_buf         (src_buf),
    .src_addr        (src_addr),
    .src_rdata       (src_rdata),
    .entry_aborting  (entry_aborting),
    .load_drop       (load_drop),
    .sq_buf_done     (sq_buf_done),
    .sq_buf_abort    (sq_buf_abort)
  );

  // ENCODER
  rce_encode_path u_encode_path (
    .clk              (clk),
    .rst              (rst),
    .page_valid       (page_valid),
    .page_ready       (page_ready),
    .page_buf         (page_buf),
    .page_entry       (page_entry),
    .page_meta        (page_meta),
    .src_read         (src_read),
    .src_buf          (src_buf),
    .src_addr         (src_addr),
    .src_rdata        (src_rdata),
    .entry_aborted    (entry_aborting),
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
    .busy             (encoder_busy)
  );

  // PACKED RING
  rce_ring u_ring (
    .clk              (clk),
    .rst              (rst),
    .ring_valid       (ring_valid),
    .ring_data        (ring_data),
    .ring_ready       (ring_ready),
    .take_valid       (page_valid && page_ready),
    .take_entry       (page_entry),
    .page_space       (page_space),
    .page_end_valid   (page_end_valid),
    .page_end_sectors (page_end_sectors),
    .page_end_status  (page_end_status),
    .entry_aborting   (entry_aborting),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .head_ended       (head_ended),
    .head_available   (head_available),
    .head_discard     (head_discard),
    .head_retire      (head_retire),
    .read_request     (read_request),
    .read_grant       (read_grant),
    .read_data_valid  (read_data_valid),
    .read_data        (read_data)
  );

  // WRITE-OUT
  rce_writeout u_writeout (
    .clk              (clk),
    .rst              (rst),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .head_ended       (head_ended),
    .head_available   (head_available),
    .head_discard     (head_discard),
    .head_retire      (head_retire),
    .read_request     (read_request),
    .read_grant       (read_grant),
    .read_data_valid  (read_data_valid),
    .read_data        (read_data),
    .page_entry       (lookup_entry),
    .page_set         (lookup_set),
    .page_dir         (lookup_dir),
    .dir_start        (dir_start),
    .dir_word_valid   (dir_word_valid),
    .dir_word_index   (dir_word_index),
    .dir_word_data    (dir_word_data),
    .wo_valid         (wo_valid),
    .wo_addr          (wo_addr),
    .wo_sector_en     (wo_sector_en),
    .wo_data          (wo_data),
    .wo_grant         (write_grant),
    .wo_done          (write_done),
    .write_done_valid (write_done_valid),
    .write_done_entry (write_done_entry)
  );

  // TRACKER
  rce_tracker u_tracker (
    .clk              (clk),
    .rst              (rst),
    .assign_valid     (assign_valid),
    .assign_page      (assign_page),
    .assign_set       (assign_set),
    .assign_dir       (assign_dir),
    .assign_entry     (assign_entry),
    .sq_entry_avail   (sq_entry_avail),
    .sq_busy          (sq_busy),
    .sn_valid         (snoop_valid),
    .sn_page          (snoop_page),
    .ts_abort         (ts_abort),
    .entry_aborting   (entry_aborting),
    .cte_valid        (cte_valid),
    .cte_entry        (cte_entry),
    .cte_data         (cte_data),
    .load_drop        (load_drop),
    .page_end_valid   (page_end_valid),
    .page_end_entry   (page_end_entry),
    .page_end_sectors (page_end_sectors),
    .page_end_status  (page_end_status),
    .write_done_valid (write_done_valid),
    .write_done_entry (write_done_entry),
    .lookup_entry     (lookup_entry),
    .lookup_set       (lookup_set),
    .lookup_dir       (lookup_dir),
    .ts_req_valid     (ts_req_valid),
    .ts_req_entry     (ts_req_entry),
    .ts_req_page      (ts_req_page),
    .ts_req_old       (ts_req_old),
    .ts_req_new       (ts_req_new),
    .ts_grant         (request_grant),
    .ts_answer_valid  (answer_valid),
    .ts_answer_entry  (answer_entry),
    .ts_answer_issued (answer_issued),
    .ts_ack_valid     (ack_valid),
    .ts_ack_entry     (ack_entry),
    .ts_ack_ok        (ack_ok),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .release_page     (release_page),
    .release_outcome  (release_outcome),
    .release_sectors  (release_sectors),
    .release_take     (release_take),
    .answer_wait      (answer_wait),
    .free_valid       (ts_free_valid),
    .free_entry       (ts_free_entry)
  );

  // REMAP STORE AND RELEASE
  rce_remap u_remap (
    .clk              (clk),
    .rst              (rst),
    .record_valid     (record_valid),
    .record_entry     (record_entry),
    .record_line      (record_line),
    .record_data      (record_data),
    .dir_start        (dir_start),
    .dir_entry        (lookup_entry),
    .dir_word_valid   (dir_word_valid),
    .dir_word_index   (dir_word_index),
    .dir_word_data    (dir_word_data),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .release_page     (release_page),
    .release_outcome  (release_outcome),
    .release_sectors  (release_sectors),
    .release_take     (release_take),
    .answer_wait      (answer_wait),
    .sq_cpl_valid     (sq_cpl_valid),
    .sq_cpl_page      (sq_cpl_page),
    .sq_cpl_outcome   (sq_cpl_outcome),
    .sq_cpl_sectors   (sq_cpl_sectors),
    .sq_cpl_grant     (cpl_grant),
    .ts_free_valid    (ts_free_valid),
    .ts_free_entry    (ts_free_entry)
  );

endmodule
