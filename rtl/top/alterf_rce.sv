// Recompaction engine top with its shared units and the slices.
module alterf_rce
  import rce_pkg::*;
#(
  parameter int SLICES = 8
) (
  // CLOCKS, RESETS AND SCAN
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          fabric_clk,
  input  logic                          fabric_rst_n,
  input  logic                          scan_clk,
  input  logic                          scan_mode,
  input  logic                          scan_en,
  // The top's own four chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*SLICES+3:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*SLICES+3:0]           scan_out,

  // READ REQUEST
  output logic                          rd_req_valid,
  input  logic                          rd_req_ready,
  output logic                          rd_req_kind,
  output logic [READ_ADDR_WIDTH-1:0]    rd_req_addr,
  output logic [READ_ID_WIDTH-1:0]      rd_req_id,

  // READ RETURN
  input  logic                          rd_ret_valid,
  output logic                          rd_ret_ready,
  input  logic [READ_ID_WIDTH-1:0]      rd_ret_id,
  input  logic [BEAT_BITS-1:0]          rd_ret_data,
  input  logic [META_WIDTH-1:0]         rd_ret_meta,

  // WRITE
  output logic                          wr_valid,
  input  logic                          wr_ready,
  output logic [WRITE_ADDR_WIDTH-1:0]   wr_addr,
  output logic [1:0]                    wr_sector_en,
  output logic [BEAT_BITS-1:0]          wr_data,

  // SNOOP
  input  logic                          snp_valid,
  input  logic [47:0]                   snp_addr,

  // TRANSLATION SWAP
  output logic                          ts_req_valid,
  output logic [PAGE_WIDTH-1:0]         ts_req_page,
  output logic [CTE_WIDTH-1:0]          ts_req_old,
  output logic [CTE_WIDTH-1:0]          ts_req_new,
  input  logic                          ts_ack_valid,
  input  logic                          ts_ack_ok,

  // AHB-LITE
  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic [31:0]                   ahb_hrdata
);

  localparam int COMPLETION_WIDTH = SLICE_ID_WIDTH + PAGE_SECTORS_WIDTH + OUTCOME_WIDTH + PAGE_WIDTH;

  // CLOCKS AND RESETS
  logic clk;
  logic rst;
  logic fabric_root_clk;
  logic fabric_rst;
  logic core_reset_at_fabric;
  logic fabric_reset_at_core;
  logic job_write_flush;
  logic job_read_flush;
  logic cpl_write_flush;
  logic cpl_read_flush;

  // CONTROL
  logic                          job_push;
  logic [JOB_WIDTH-1:0]          job_push_data;
  logic [4:0]                    job_count;
  logic                          job_valid;
  logic                          job_ready;
  logic [JOB_WIDTH-1:0]          job_data;
  logic                          cpl_push_valid;
  logic                          cpl_push_ready;
  logic [COMPLETION_WIDTH-1:0]   cpl_push_record;
  logic                          cpl_valid;
  logic                          cpl_pop;
  logic [COMPLETION_WIDTH-1:0]   cpl_record;
  logic [4:0]                    cpl_count;
  // The core side never reports queue depth
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]                    job_count_at_core;
  logic [4:0]                    cpl_count_at_core;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                          register_start;
  logic                          register_write;
  logic [1:0]                    register_index;
  logic [31:0]                   register_write_data;
  logic                          register_done;
  logic                          register_error;
  logic [31:0]                   register_read_data;
  logic                          access_valid;
  logic                          access_write;
  logic [1:0]                    access_index;
  logic [31:0]                   access_write_data;
  logic [31:0]                   access_read_data;
  logic                          count_done;
  logic                          count_aborted;
  logic [SLICES-1:0]             slice_enable;
  logic                          drain;

  // SEQUENCER AND RETURN QUEUE
  logic                          lookup_valid;
  logic [READ_ID_WIDTH-1:0]      lookup_id;
  logic                          head_pop;
  logic                          head_deliver;
  logic                          broadcast_enable;
  logic [SLICES-1:0]             slice_clock_enable;

  // SLICE EDGE
  logic [SLICES-1:0]                          slice_clk;
  logic [SLICES-1:0]                          slice_rst_n;
  logic [SLICES-1:0]                          rr_valid;
  logic                                       rr_cte;
  logic                                       rr_buf;
  logic [5:0]                                 rr_beat;
  logic [META_WIDTH-1:0]                      rr_meta;
  logic [BEAT_BITS-1:0]                       rr_data;
  logic [SLICES-1:0]                          sq_assign_valid;
  logic                                       sq_assign_buf;
  logic [PAGE_WIDTH-1:0]                      sq_assign_page;
  logic [SET_WIDTH-1:0]                       sq_assign_set;
  logic [DIR_WIDTH-1:0]                       sq_assign_dir;
  logic [SLICES-1:0][1:0]                     sq_buf_done;
  logic [SLICES-1:0][1:0]                     sq_buf_abort;
  logic [SLICES-1:0]                          sq_entry_avail;
  logic [SLICES-1:0]                          sq_busy;
  logic [SLICES-1:0]                          sq_cpl_valid;
  logic [SLICES-1:0][PAGE_WIDTH-1:0]          sq_cpl_page;
  logic [SLICES-1:0][OUTCOME_WIDTH-1:0]       sq_cpl_outcome;
  logic [SLICES-1:0][PAGE_SECTORS_WIDTH-1:0]  sq_cpl_sectors;
  logic [SLICES-1:0]                          sq_cpl_grant;
  logic [SLICES-1:0]                          sn_valid;
  logic [SLICES-1:0][PAGE_WIDTH-1:0]          sn_page;
  logic [SLICES-1:0]                          wo_valid;
  logic [SLICES-1:0][WRITE_ADDR_WIDTH-1:0]    wo_addr;
  logic [SLICES-1:0][1:0]                     wo_sector_en;
  logic [SLICES-1:0][BEAT_BITS-1:0]           wo_data;
  logic [SLICES-1:0]                          wo_grant;
  logic [SLICES-1:0]                          wo_done;
  logic [SLICES-1:0]                          ts_slice_req_valid;
  logic [SLICES-1:0][ENTRY_WIDTH-1:0]         ts_slice_req_entry;
  logic [SLICES-1:0][PAGE_WIDTH-1:0]          ts_slice_req_page;
  logic [SLICES-1:0][CTE_WIDTH-1:0]           ts_slice_req_old;
  logic [SLICES-1:0][CTE_WIDTH-1:0]           ts_slice_req_new;
  logic [SLICES-1:0]                          ts_slice_grant;
  logic [SLICES-1:0][ENTRIES-1:0]             ts_slice_abort;
  logic [SLICES-1:0]                          ts_slice_answer_valid;
  logic [SLICES-1:0][ENTRY_WIDTH-1:0]         ts_slice_answer_entry;
  logic [SLICES-1:0]                          ts_slice_answer_issued;
  logic [SLICES-1:0]                          ts_slice_ack_valid;
  logic [ENTRY_WIDTH-1:0]                     ts_slice_ack_entry;
  logic                                       ts_slice_ack_ok;
  logic [SLICES-1:0]                          ts_slice_free_valid;
  logic [SLICES-1:0][ENTRY_WIDTH-1:0]         ts_slice_free_entry;
  // Slice scan outputs are joined by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0][3:0]                     slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // CLOCKS AND RESETS
  rce_clock_reset #(
    .SLICES (SLICES)
  ) u_clock_reset (
    .core_clk             (core_clk),
    .fabric_clk           (fabric_clk),
    .scan_clk             (scan_clk),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .core_rst_n           (core_rst_n),
    .fabric_rst_n         (fabric_rst_n),
    .core_root_clk        (clk),
    .fabric_root_clk      (fabric_root_clk),
    .slice_clock_enable   (slice_clock_enable),
    .slice_clk            (slice_clk),
    .slice_rst_n          (slice_rst_n),
    .core_rst             (rst),
    .fabric_rst           (fabric_rst),
    .core_reset_at_fabric (core_reset_at_fabric),
    .fabric_reset_at_core (fabric_reset_at_core)
  );

  // Either reset empties both queues on both sides
  assign job_write_flush = fabric_rst | core_reset_at_fabric;
  assign job_read_flush = rst | fabric_reset_at_core;
  assign cpl_write_flush = rst | fabric_reset_at_core;
  assign cpl_read_flush = fabric_rst | core_reset_at_fabric;

  // AHB-LITE SLAVE
  rce_ahb_slave u_ahb_slave (
    .clk                 (fabric_root_clk),
    .rst                 (fabric_rst),
    .hsel                (ahb_hsel),
    .haddr               (ahb_haddr),
    .htrans              (ahb_htrans),
    .hwrite              (ahb_hwrite),
    .hsize               (ahb_hsize),
    .hwdata              (ahb_hwdata),
    .hready              (ahb_hready),
    .hreadyout           (ahb_hreadyout),
    .hresp               (ahb_hresp),
    .hrdata              (ahb_hrdata),
    .core_reset_seen     (core_reset_at_fabric),
    .job_push            (job_push),
    .job_data            (job_push_data),
    .job_count           (job_count),
    .cpl_valid           (cpl_valid),
    .cpl_record          (cpl_record),
    .cpl_pop             (cpl_pop),
    .cpl_count           (cpl_count),
    .register_start      (register_start),
    .register_write      (register_write),
    .register_index      (register_index),
    .register_write_data (register_write_data),
    .register_done       (register_done),
    .register_error      (register_error),
    .register_read_data  (register_read_data)
  );

  // QUEUES
  // job_ready of the push side is not needed, because the slave refuses a push when job_count shows full
  /* verilator lint_off PINCONNECTEMPTY */
  rce_async_fifo #(
    .WIDTH (JOB_WIDTH)
  ) u_job_queue (
    .write_clk   (fabric_root_clk),
    .write_flush (job_write_flush),
    .write_valid (job_push),
    .write_ready (),
    .write_data  (job_push_data),
    .write_count (job_count),
    .read_clk    (clk),
    .read_flush  (job_read_flush),
    .read_valid  (job_valid),
    .read_ready  (job_ready),
    .read_data   (job_data),
    .read_count  (job_count_at_core)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  rce_async_fifo #(
    .WIDTH (COMPLETION_WIDTH)
  ) u_cpl_queue (
    .write_clk   (clk),
    .write_flush (cpl_write_flush),
    .write_valid (cpl_push_valid),
    .write_ready (cpl_push_ready),
    .write_data  (cpl_push_record),
    .write_count (cpl_count_at_core),
    .read_clk    (fabric_root_clk),
    .read_flush  (cpl_read_flush),
    .read_valid  (cpl_valid),
    .read_ready  (cpl_pop),
    .read_data   (cpl_record),
    .read_count  (cpl_count)
  );

  // CORE-SIDE REGISTERS
  rce_reg_handshake u_reg_handshake (
    .fabric_clk        (fabric_root_clk),
    .fabric_rst        (fabric_rst),
    .core_reset_seen   (core_reset_at_fabric),
    .start             (register_start),
    .start_write       (register_write),
    .start_index       (register_index),
    .write_data        (register_write_data),
    .done              (register_done),
    .done_error        (register_error),
    .read_data         (register_read_data),
    .core_clk          (clk),
    .core_rst          (rst),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_index      (access_index),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  rce_core_regs #(
    .SLICES (SLICES)
  ) u_core_regs (
    .clk               (clk),
    .rst               (rst),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_index      (access_index),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .count_done        (count_done),
    .count_aborted     (count_aborted),
    .slice_busy        (sq_busy),
    .drain             (drain),
    .slice_enable      (slice_enable)
  );

  rce_cpl_arbiter #(
    .SLICES (SLICES)
  ) u_cpl_arbiter (
    .clk           (clk),
    .rst           (rst),
    .cpl_valid     (sq_cpl_valid),
    .cpl_page      (sq_cpl_page),
    .cpl_outcome   (sq_cpl_outcome),
    .cpl_sectors   (sq_cpl_sectors),
    .cpl_grant     (sq_cpl_grant),
    .push_valid    (cpl_push_valid),
    .push_ready    (cpl_push_ready),
    .push_record   (cpl_push_record),
    .count_done    (count_done),
    .count_aborted (count_aborted)
  );

  // SEQUENCER
  rce_sequencer #(
    .SLICES (SLICES)
  ) u_sequencer (
    .clk                (clk),
    .rst                (rst),
    .drain              (drain),
    .slice_enable       (slice_enable),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_page           (job_data[JOB_WIDTH-1 -: PAGE_WIDTH]),
    .job_set            (job_data[DIR_WIDTH +: SET_WIDTH]),
    .job_dir            (job_data[DIR_WIDTH-1:0]),
    .rd_req_valid       (rd_req_valid),
    .rd_req_kind        (rd_req_kind),
    .rd_req_addr        (rd_req_addr),
    .rd_req_id          (rd_req_id),
    .rd_req_ready       (rd_req_ready),
    .lookup_valid       (lookup_valid),
    .lookup_id          (lookup_id),
    .head_pop           (head_pop),
    .head_deliver       (head_deliver),
    .rr_valid           (rr_valid),
    .rr_cte             (rr_cte),
    .rr_buf             (rr_buf),
    .rr_beat            (rr_beat),
    .sq_assign_valid    (sq_assign_valid),
    .sq_assign_buf      (sq_assign_buf),
    .sq_assign_page     (sq_assign_page),
    .sq_assign_set      (sq_assign_set),
    .sq_assign_dir      (sq_assign_dir),
    .sq_buf_done        (sq_buf_done),
    .sq_buf_abort       (sq_buf_abort),
    .sq_entry_avail     (sq_entry_avail),
    .sq_busy            (sq_busy),
    .slice_clock_enable (slice_clock_enable),
    .broadcast_enable   (broadcast_enable)
  );

  rce_return_queue u_return_queue (
    .clk          (clk),
    .rst          (rst),
    .drain        (drain),
    .rd_ret_valid (rd_ret_valid),
    .rd_ret_id    (rd_ret_id),
    .rd_ret_data  (rd_ret_data),
    .rd_ret_meta  (rd_ret_meta),
    .rd_ret_ready (rd_ret_ready),
    .lookup_valid (lookup_valid),
    .lookup_id    (lookup_id),
    .head_pop     (head_pop),
    .head_deliver (head_deliver),
    .rr_data      (rr_data),
    .rr_meta      (rr_meta)
  );

  // WRITE-OUT
  rce_wo_arbiter #(
    .SLICES (SLICES)
  ) u_wo_arbiter (
    .clk          (clk),
    .rst          (rst),
    .wo_valid     (wo_valid),
    .wo_addr      (wo_addr),
    .wo_sector_en (wo_sector_en),
    .wo_data      (wo_data),
    .wo_grant     (wo_grant),
    .wo_done      (wo_done),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_sector_en (wr_sector_en),
    .wr_data      (wr_data),
    .wr_ready     (wr_ready)
  );

  // SNOOP
  rce_snoop_bcast #(
    .SLICES (SLICES)
  ) u_snoop_bcast (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .broadcast_enable (broadcast_enable),
    .snp_valid        (snp_valid),
    .snp_addr         (snp_addr),
    .sn_valid         (sn_valid),
    .sn_page          (sn_page)
  );

  // TRANSLATION SWAP
  rce_swap_unit #(
    .SLICES (SLICES)
  ) u_swap_unit (
    .clk                 (clk),
    .rst                 (rst),
    .drain               (drain),
    .ts_req_valid        (ts_req_valid),
    .ts_req_page         (ts_req_page),
    .ts_req_old          (ts_req_old),
    .ts_req_new          (ts_req_new),
    .ts_ack_valid        (ts_ack_valid),
    .ts_ack_ok           (ts_ack_ok),
    .slice_req_valid     (ts_slice_req_valid),
    .slice_req_entry     (ts_slice_req_entry),
    .slice_req_page      (ts_slice_req_page),
    .slice_req_old       (ts_slice_req_old),
    .slice_req_new       (ts_slice_req_new),
    .slice_grant         (ts_slice_grant),
    .slice_abort         (ts_slice_abort),
    .slice_answer_valid  (ts_slice_answer_valid),
    .slice_answer_entry  (ts_slice_answer_entry),
    .slice_answer_issued (ts_slice_answer_issued),
    .slice_ack_valid     (ts_slice_ack_valid),
    .slice_ack_entry     (ts_slice_ack_entry),
    .slice_ack_ok        (ts_slice_ack_ok),
    .slice_free_valid    (ts_slice_free_valid),
    .slice_free_entry    (ts_slice_free_entry)
  );

  // SLICES
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    rce_slice u_slice (
      .clk              (slice_clk[s]),
      .rst_n            (slice_rst_n[s]),
      .scan_en          (scan_en),
      .scan_in          (scan_in[4*s +: 4]),
      .scan_out         (slice_scan_out[s]),
      .rr_valid         (rr_valid[s]),
      .rr_cte           (rr_cte),
      .rr_buf           (rr_buf),
      .rr_beat          (rr_beat),
      .rr_meta          (rr_meta),
      .rr_data          (rr_data),
      .sq_assign_valid  (sq_assign_valid[s]),
      .sq_assign_buf    (sq_assign_buf),
      .sq_assign_page   (sq_assign_page),
      .sq_assign_set    (sq_assign_set),
      .sq_assign_dir    (sq_assign_dir),
      .sq_buf_done      (sq_buf_done[s]),
      .sq_buf_abort     (sq_buf_abort[s]),
      .sq_entry_avail   (sq_entry_avail[s]),
      .sq_busy          (sq_busy[s]),
      .sq_cpl_valid     (sq_cpl_valid[s]),
      .sq_cpl_page      (sq_cpl_page[s]),
      .sq_cpl_outcome   (sq_cpl_outcome[s]),
      .sq_cpl_sectors   (sq_cpl_sectors[s]),
      .sq_cpl_grant     (sq_cpl_grant[s]),
      .sn_valid         (sn_valid[s]),
      .sn_page          (sn_page[s]),
      .wo_valid         (wo_valid[s]),
      .wo_addr          (wo_addr[s]),
      .wo_sector_en     (wo_sector_en[s]),
      .wo_data          (wo_data[s]),
      .wo_grant         (wo_grant[s]),
      .wo_done          (wo_done[s]),
      .ts_req_valid     (ts_slice_req_valid[s]),
      .ts_req_entry     (ts_slice_req_entry[s]),
      .ts_req_page      (ts_slice_req_page[s]),
      .ts_req_old       (ts_slice_req_old[s]),
      .ts_req_new       (ts_slice_req_new[s]),
      .ts_grant         (ts_slice_grant[s]),
      .ts_abort         (ts_slice_abort[s]),
      .ts_answer_valid  (ts_slice_answer_valid[s]),
      .ts_answer_entry  (ts_slice_answer_entry[s]),
      .ts_answer_issued (ts_slice_answer_issued[s]),
      .ts_ack_valid     (ts_slice_ack_valid[s]),
      .ts_ack_entry     (ts_slice_ack_entry),
      .ts_ack_ok        (ts_slice_ack_ok),
      .ts_free_valid    (ts_slice_free_valid[s]),
      .ts_free_entry    (ts_slice_free_entry[s])
    );
  end

endmodule
