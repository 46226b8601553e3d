`timescale 1ns/1ps

module scan_shift_tb;

  parameter bit TOP = 1'b0;

  localparam int CHAINS = TOP ? 36 : 4;
  localparam int MAX_BITS = 3 * 8192;
  localparam int SHOWN_ERRORS = 8;
  localparam real HALF_PERIOD = 5.0;

  // PORTS
  logic clk = 1'b0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  if (TOP) begin : g_top
    alterf_rce dut (
      .core_clk      (core_clk),
      .core_rst_n    (1'b1),
      .fabric_clk    (fabric_clk),
      .fabric_rst_n  (1'b1),
      .scan_clk      (clk),
      .scan_mode     (1'b1),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .rd_req_ready  (1'b0),
      .rd_ret_valid  (1'b0),
      .rd_ret_id     ('0),
      .rd_ret_data   ('0),
      .rd_ret_meta   ('0),
      .wr_ready      (1'b0),
      .snp_valid     (1'b0),
      .snp_addr      ('0),
      .ts_ack_valid  (1'b0),
      .ts_ack_ok     (1'b0),
      .ahb_hsel      (1'b0),
      .ahb_haddr     ('0),
      .ahb_htrans    ('0),
      .ahb_hwrite    (1'b0),
      .ahb_hsize     ('0),
      .ahb_hwdata    ('0),
      .ahb_hready    (1'b1)
    );
  end
  else begin : g_slice
    rce_slice dut (
      .clk              (clk),
      .rst_n            (1'b1),
      .scan_en          (scan_en),
      .scan_in          (scan_in),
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
      .sq_cpl_grant     (1'b0),
      .sn_valid         (1'b0),
      .sn_page          ('0),
      .wo_grant         (1'b0),
      .wo_done          (1'b0),
      .ts_grant         (1'b0),
      .ts_answer_valid  (1'b0),
      .ts_answer_entry  ('0),
      .ts_answer_issued (1'b0),
      .ts_ack_valid     (1'b0),
      .ts_ack_entry     ('0),
      .ts_ack_ok        (1'b0)
    );
  end

  // CLOCKS
  // The functional clocks run on in shift mode, where the root muxes must keep them out.
  always #(HALF_PERIOD) clk = ~clk;
  always #(0.4545) core_clk = ~core_clk;
  always #(1.0) fabric_clk = ~fabric_clk;

  // CHAIN TABLE
  int length [CHAINS];
  int inversions [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int stages;
    int inverted;
    int seen;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift_tb: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s", path);
    end
    seen = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d", chain, stages, inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || stages < 1 || 3 * stages > MAX_BITS) begin
        $fatal(1, "scan_shift_tb: bad chain line %0d %0d %0d", chain, stages, inverted);
      end
      length[chain] = stages;
      inversions[chain] = inverted;
      longest = stages > longest ? stages : longest;
      seen++;
    end
    $fclose(file);
    if (seen != CHAINS) begin
      $fatal(1, "scan_shift_tb: %0d chains in %s, %0d expected", seen, path, CHAINS);
    end
  endtask

  // PATTERNS
  // Three segments, each as long as the longest chain: alternating bits, a walking one, and
  // a pseudo-random run that fixes the arrival cycle of every bit.
  bit pattern [CHAINS][MAX_BITS];
  int bits;

  function automatic void make_patterns();
    logic [22:0] state;

    bits = 3 * longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 23'(chain + 1);
      for (int index = 0; index < bits; index++) begin
        if (index < longest) begin
          pattern[chain][index] = 1'((index + chain) % 2);
        end
        else if (index < 2 * longest) begin
          pattern[chain][index] = ((index - longest) % 37) == (chain % 37);
        end
        else begin
          state = {state[21:0], state[22] ^ state[17]};
          pattern[chain][index] = state[0];
        end
      end
    end
  endfunction

  // SHIFT AND COMPARE
  // Inputs change and outputs are sampled at the falling edge. The sample before rising edge
  // k shows the bit that entered the chain at edge k - length.
  int errors [CHAINS];
  int checked [CHAINS];
  int failed_chains;
  logic expected;

  initial begin
    read_chains();
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < bits + longest; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < bits + length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ 1'(inversions[chain] % 2);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= SHOWN_ERRORS) begin
              $display("scan_shift_tb: chain %0d bit %0d came out as %b, expected %b", chain,
                       cycle - length[chain], scan_out[chain], expected);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < bits ? pattern[chain][cycle] : 1'b0;
      end
    end

    // SUMMARY
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %0d length %0d inverting %0d checked %0d errors %0d", chain,
               length[chain], inversions[chain] % 2, checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != bits) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("scan_shift_tb: PASS %0d chains, %0d bits each", CHAINS, bits);
    end
    else begin
      $display("scan_shift_tb: FAIL %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
