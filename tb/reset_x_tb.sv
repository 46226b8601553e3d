`timescale 1ns/1ps

module reset_x_tb;

  parameter bit TOP = 1'b0;

  localparam int SLICES = 8;
  localparam int CHAINS = TOP ? 4 * SLICES + 4 : 4;
  localparam real CORE_HALF = 0.4545;
  localparam real FABRIC_HALF = 1.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam real POWER_UP_NS = 16.0;
  localparam int IDLE_CYCLES = 600;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  // RESETS
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // CONTROL AND PAYLOAD OUTPUTS
  // Every 1-bit output and every strobe mask is control and must be known in every sampled
  // cycle. A payload field must be known only while the valid that carries it is high.
  // rd_req_kind is 1 bit wide but travels with rd_req_addr, so it counts as payload.
  logic rd_req_valid;
  logic rd_req_kind;
  logic [41:0] rd_req_addr;
  logic [6:0] rd_req_id;
  logic rd_ret_ready;
  logic wr_valid;
  logic [33:0] wr_addr;
  logic [1:0] wr_sector_en;
  logic [511:0] wr_data;
  logic ts_req_valid;
  logic [35:0] ts_req_page;
  logic [63:0] ts_req_old;
  logic [63:0] ts_req_new;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [CHAINS-1:0] scan_out;

  logic [1:0] sq_buf_done;
  logic [1:0] sq_buf_abort;
  logic sq_entry_avail;
  logic sq_busy;
  logic sq_cpl_valid;
  logic [35:0] sq_cpl_page;
  logic [2:0] sq_cpl_outcome;
  logic [6:0] sq_cpl_sectors;
  logic wo_valid;
  logic [33:0] wo_addr;
  logic [1:0] wo_sector_en;
  logic [511:0] wo_data;
  logic [3:0] ts_req_entry;
  logic [15:0] ts_abort;
  logic ts_free_valid;
  logic [3:0] ts_free_entry;

  // DESIGN
  // Inputs sit at their idle values: no valid, no transfer, AHB bus ready.
  if (TOP) begin : g_top
    alterf_rce dut (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .fabric_clk    (fabric_clk),
      .fabric_rst_n  (fabric_rst_n),
      .scan_clk      (1'b0),
      .scan_mode     (1'b0),
      .scan_en       (1'b0),
      .scan_in       ('0),
      .scan_out      (scan_out),
      .rd_req_valid  (rd_req_valid),
      .rd_req_ready  (1'b1),
      .rd_req_kind   (rd_req_kind),
      .rd_req_addr   (rd_req_addr),
      .rd_req_id     (rd_req_id),
      .rd_ret_valid  (1'b0),
      .rd_ret_ready  (rd_ret_ready),
      .rd_ret_id     ('0),
      .rd_ret_data   ('0),
      .rd_ret_meta   ('0),
      .wr_valid      (wr_valid),
      .wr_ready      (1'b1),
      .wr_addr       (wr_addr),
      .wr_sector_en  (wr_sector_en),
      .wr_data       (wr_data),
      .snp_valid     (1'b0),
      .snp_addr      ('0),
      .ts_req_valid  (ts_req_valid),
      .ts_req_page   (ts_req_page),
      .ts_req_old    (ts_req_old),
      .ts_req_new    (ts_req_new),
      .ts_ack_valid  (1'b0),
      .ts_ack_ok     (1'b0),
      .ahb_hsel      (1'b0),
      .ahb_haddr     ('0),
      .ahb_htrans    ('0),
      .ahb_hwrite    (1'b0),
      .ahb_hsize     (3'b010),
      .ahb_hwdata    ('0),
      .ahb_hready    (1'b1),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .ahb_hrdata    (ahb_hrdata)
    );
  end
  else begin : g_slice
    rce_slice dut (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .scan_en          (1'b0),
      .scan_in          ('0),
      .scan_out         (scan_out),
      .rr_valid         (1'b0),
      .rr_cte           (1'b0),
      .rr_buf           (1'b0),
      .rr_beat          ('0),
      .rr_meta          ('0),
      .rr_data          ('0),
      .sq_assign_valid  (1'b0),
      .sq_assign_buf    (1'b0),
      .sq_assign_page   ('0),
      .sq_assign_set    ('0),
      .sq_assign_dir    ('0),
      .sq_buf_done      (sq_buf_done),
      .sq_buf_abort     (sq_buf_abort),
      .sq_entry_avail   (sq_entry_avail),
      .sq_busy          (sq_busy),
      .sq_cpl_valid     (sq_cpl_valid),
      .sq_cpl_page      (sq_cpl_page),
      .sq_cpl_outcome   (sq_cpl_outcome),
      .sq_cpl_sectors   (sq_cpl_sectors),
      .sq_cpl_grant     (1'b0),
      .sn_valid         (1'b0),
      .sn_page          ('0),
      .wo_valid         (wo_valid),
      .wo_addr          (wo_addr),
      .wo_sector_en     (wo_sector_en),
      .wo_data          (wo_data),
      .wo_grant         (1'b0),
      .wo_done          (1'b0),
      .ts_req_valid     (ts_req_valid),
      .ts_req_entry     (ts_req_entry),
      .ts_req_page      (ts_req_page),
      .ts_req_old       (ts_req_old),
      .ts_req_new       (ts_req_new),
      .ts_grant         (1'b0),
      .ts_abort         (ts_abort),
      .ts_answer_valid  (1'b0),
      .ts_answer_entry  ('0),
      .ts_answer_issued (1'b0),
      .ts_ack_valid     (1'b0),
      .ts_ack_entry     ('0),
      .ts_ack_ok        (1'b0),
      .ts_free_valid    (ts_free_valid),
      .ts_free_entry    (ts_free_entry)
    );
  end

  // CHECKER
  bit checking = 1'b0;
  string phase = "power-up";
  int core_cycle = 0;
  int fabric_cycle = 0;
  int samples = 0;
  int unknowns = 0;
  string unknown_names [$];
  string unknown_first [$];
  int unknown_counts [$];

  function automatic void expect_known(string name, logic [511:0] value, int cycle);
    int index;

    samples++;
    if ((^value) !== 1'bx) begin
      return;
    end
    unknowns++;
    index = -1;
    for (int k = 0; k < unknown_names.size(); k++) begin
      if (unknown_names[k] == name) begin
        index = k;
      end
    end
    if (index < 0) begin
      unknown_names.push_back(name);
      unknown_first.push_back($sformatf("cycle %0d after the %s reset", cycle, phase));
      unknown_counts.push_back(0);
      index = unknown_names.size() - 1;
    end
    unknown_counts[index]++;
  endfunction

  function automatic void expect_payload(string name, logic valid, logic [511:0] value, int cycle);
    if (valid === 1'b1) begin
      expect_known(name, value, cycle);
    end
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    if (checking && TOP) begin
      expect_known("rd_req_valid", rd_req_valid, core_cycle);
      expect_known("rd_ret_ready", rd_ret_ready, core_cycle);
      expect_known("wr_valid", wr_valid, core_cycle);
      expect_known("ts_req_valid", ts_req_valid, core_cycle);
      expect_payload("rd_req_kind", rd_req_valid, rd_req_kind, core_cycle);
      expect_payload("rd_req_addr", rd_req_valid, rd_req_addr, core_cycle);
      expect_payload("rd_req_id", rd_req_valid, rd_req_id, core_cycle);
      expect_payload("wr_addr", wr_valid, wr_addr, core_cycle);
      expect_payload("wr_sector_en", wr_valid, wr_sector_en, core_cycle);
      expect_payload("wr_data", wr_valid, wr_data, core_cycle);
      expect_payload("ts_req_page", ts_req_valid, ts_req_page, core_cycle);
      expect_payload("ts_req_old", ts_req_valid, ts_req_old, core_cycle);
      expect_payload("ts_req_new", ts_req_valid, ts_req_new, core_cycle);
    end
    if (checking && !TOP) begin
      expect_known("sq_buf_done", sq_buf_done, core_cycle);
      expect_known("sq_buf_abort", sq_buf_abort, core_cycle);
      expect_known("sq_entry_avail", sq_entry_avail, core_cycle);
      expect_known("sq_busy", sq_busy, core_cycle);
      expect_known("sq_cpl_valid", sq_cpl_valid, core_cycle);
      expect_known("wo_valid", wo_valid, core_cycle);
      expect_known("ts_req_valid", ts_req_valid, core_cycle);
      expect_known("ts_abort", ts_abort, core_cycle);
      expect_known("ts_free_valid", ts_free_valid, core_cycle);
      expect_payload("sq_cpl_page", sq_cpl_valid, sq_cpl_page, core_cycle);
      expect_payload("sq_cpl_outcome", sq_cpl_valid, sq_cpl_outcome, core_cycle);
      expect_payload("sq_cpl_sectors", sq_cpl_valid, sq_cpl_sectors, core_cycle);
      expect_payload("wo_addr", wo_valid, wo_addr, core_cycle);
      expect_payload("wo_sector_en", wo_valid, wo_sector_en, core_cycle);
      expect_payload("wo_data", wo_valid, wo_data, core_cycle);
      expect_payload("ts_req_entry", ts_req_valid, ts_req_entry, core_cycle);
      expect_payload("ts_req_page", ts_req_valid, ts_req_page, core_cycle);
      expect_payload("ts_req_old", ts_req_valid, ts_req_old, core_cycle);
      expect_payload("ts_req_new", ts_req_valid, ts_req_new, core_cycle);
      expect_payload("ts_free_entry", ts_free_valid, ts_free_entry, core_cycle);
    end
  end

  // HRDATA is driven to zero in reset and is read whenever HREADYOUT is high
  always @(negedge fabric_clk) begin
    fabric_cycle++;
    if (checking && TOP) begin
      expect_known("ahb_hreadyout", ahb_hreadyout, fabric_cycle);
      expect_known("ahb_hresp", ahb_hresp, fabric_cycle);
      expect_payload("ahb_hrdata", ahb_hreadyout, ahb_hrdata, fabric_cycle);
    end
  end

  // SEQUENCE
  // Each reset is held for its minimum length and released at a falling edge of its clock.
  // Outputs are checked from the power-up release on, through the drain and the later resets.
  task automatic release_both();
    #(POWER_UP_NS);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        if (TOP) begin
          @(negedge fabric_clk);
        end
        fabric_rst_n = 1'b1;
      end
    join
  endtask

  task automatic idle(string name);
    phase = name;
    core_cycle = 0;
    fabric_cycle = 0;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(negedge core_clk);
  endtask

  initial begin
    if (TOP) begin
      release_both();
    end
    else begin
      repeat (CORE_RESET_CYCLES) @(negedge core_clk);
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
    end
    idle("power-up");

    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    idle(TOP ? "core" : "second");

    if (TOP) begin
      @(negedge fabric_clk);
      fabric_rst_n = 1'b0;
      repeat (FABRIC_RESET_CYCLES) @(negedge fabric_clk);
      fabric_rst_n = 1'b1;
      idle("fabric");
    end

    for (int k = 0; k < unknown_names.size(); k++) begin
      $display("reset_x_tb: %s unknown in %0d samples, first in %s", unknown_names[k],
               unknown_counts[k], unknown_first[k]);
    end
    if (unknowns == 0) begin
      $display("reset_x_tb: PASS %0d samples known", samples);
    end
    else begin
      $display("reset_x_tb: FAIL %0d of %0d samples unknown", unknowns, samples);
    end
    $finish;
  end

endmodule
