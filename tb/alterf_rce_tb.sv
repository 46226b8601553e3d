`timescale 1ns/1ps

module alterf_rce_tb;
  import rce_bench_pkg::*;

  localparam int SLICES = 8;
  localparam int SCAN_WIDTH = 4 * SLICES + 4;
  localparam int MAX_JOBS = 320;
  localparam logic [SLICES-1:0] ALL_SLICES = '1;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_JOB_PAGE_LO = 12'h008;
  localparam logic [11:0] REG_JOB_PAGE_HI = 12'h00C;
  localparam logic [11:0] REG_JOB_SET = 12'h010;
  localparam logic [11:0] REG_JOB_DIR = 12'h014;
  localparam logic [11:0] REG_JOB_PUSH = 12'h018;
  localparam logic [11:0] REG_CPL_LO = 12'h01C;
  localparam logic [11:0] REG_CPL_HI = 12'h020;
  localparam logic [11:0] REG_CPL_POP = 12'h024;
  localparam logic [11:0] REG_SLICE_ENABLE = 12'h040;
  localparam logic [11:0] REG_PAGES_DONE = 12'h044;
  localparam logic [11:0] REG_PAGES_ABORTED = 12'h048;
  localparam logic [11:0] REG_ENGINE_STATUS = 12'h04C;
  localparam logic [31:0] ID_VALUE = 32'h5243_4531;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;
  logic rd_req_valid;
  logic rd_req_ready = 1'b0;
  logic rd_req_kind;
  logic [41:0] rd_req_addr;
  logic [6:0] rd_req_id;
  logic rd_ret_valid = 1'b0;
  logic rd_ret_ready;
  logic [6:0] rd_ret_id = '0;
  logic [511:0] rd_ret_data = '0;
  logic [6:0] rd_ret_meta = '0;
  logic wr_valid;
  logic wr_ready = 1'b0;
  logic [33:0] wr_addr;
  logic [1:0] wr_sector_en;
  logic [511:0] wr_data;
  logic snp_valid = 1'b0;
  logic [47:0] snp_addr = '0;
  logic ts_req_valid;
  logic [35:0] ts_req_page;
  logic [63:0] ts_req_old;
  logic [63:0] ts_req_new;
  logic ts_ack_valid = 1'b0;
  logic ts_ack_ok = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  alterf_rce dut (.*);

  // RUN CONTROL
  string test_name = "workload";
  int errors = 0;
  int seed_value = 1;
  real core_period = 0.909;
  real fabric_period = 2.0;
  real watchdog_ns = 60000.0;
  longint cycle = 0;
  bit trace = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, cycle, text);
  endfunction

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    real high;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed_value)) void'($urandom(seed_value));
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    #($urandom_range(1999) / 1000.0);
    forever begin
      #(fabric_period / 2.0) fabric_clk = 1'b1;
      #(fabric_period / 2.0) fabric_clk = 1'b0;
    end
  end

  initial begin
    #1;
    while ($realtime < watchdog_ns) #100;
    fail($sformatf("watchdog: test %s did not end within %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

  // RESET VIEW
  // Two flops on each clock mirror the design's reset synchronizers, so the monitors know in which
  // cycles the design is in reset and the AHB master leaves its own reset as a system bus would.
  logic core_meta_n = 1'b1;
  logic core_sync_n = 1'b1;
  logic fabric_meta_n = 1'b0;
  logic fabric_sync_n = 1'b0;
  bit power_up = 1'b1;
  longint fabric_reset_cycle = -1;
  int core_epoch = 0;

  always @(posedge fabric_clk) begin
    fabric_meta_n <= fabric_rst_n;
    fabric_sync_n <= fabric_meta_n;
  end

  // JOBS AND PAGES
  typedef enum int {
    JOB_QUEUED,
    JOB_LIVE,
    JOB_DONE,
    JOB_LOST,
    JOB_DROPPED,
    JOB_REFUSED
  } job_state_t;

  typedef struct {
    logic [35:0] page;
    logic [29:0] set;
    logic [31:0] dir;
    job_state_t state;
    bit optional;
    int epoch;
    longint first_request;
    longint hit_cycle;
    bit snooped;
    bit cte_requested;
    int next_beat;
    int beats_returned;
    longint load_done;
    longint last_write;
    bit cte_known;
    logic [63:0] cte_value;
    bit cas_seen;
    longint cas_cycle;
    bit acked;
    bit ack_ok;
    longint ack_cycle;
    longint cpl_cycle;
    logic [31:0] beats_written;
    bit directory_written;
    int outcome;
    int slice;
  } job_t;

  job_t jobs[MAX_JOBS];
  page_lines_t job_lines[MAX_JOBS];
  page_meta_t job_metas[MAX_JOBS];
  page_result_t job_results[MAX_JOBS];
  int job_total = 0;
  int active[$];
  int owner[logic [33:0]];
  int beyond[logic [33:0]];
  int page_home[logic [35:0]];
  logic [63:0] cte_table[logic [35:0]];
  longint last_snoop[logic [35:0]];
  logic [29:0] set_base;
  logic [31:0] dir_base;

  function automatic logic [35:0] fresh_page();
    logic [35:0] page;
    do page = {4'($urandom()), 32'($urandom())}; while (page_home.exists(page));
    return page;
  endfunction

  function automatic int sector_beats(int total);
    return (total + 1) / 2;
  endfunction

  // Sets are 4 KB apart, so a write past a page's 2 KB lands in a guard band.
  function automatic void own_addresses(int index);
    for (int j = 0; j < 32; j++) owner[34'(jobs[index].set) * 16 + 34'(j)] = index;
    for (int j = 32; j < 64; j++) beyond[34'(jobs[index].set) * 16 + 34'(j)] = index;
    owner[{2'b00, jobs[index].dir}] = index;
  endfunction

  function automatic void release_addresses(int index);
    for (int j = 0; j < 32; j++) owner.delete(34'(jobs[index].set) * 16 + 34'(j));
    for (int j = 32; j < 64; j++) beyond.delete(34'(jobs[index].set) * 16 + 34'(j));
    owner.delete({2'b00, jobs[index].dir});
  endfunction

  function automatic void leave_active(int index);
    foreach (active[i]) begin
      if (active[i] == index) begin
        active.delete(i);
        break;
      end
    end
  endfunction

  // New job of a profile. A page already used gives a duplicated job with its own set and directory.
  function automatic int new_job(int profile, int same_as = -1);
    int index;
    index = job_total++;
    if (index >= MAX_JOBS) $fatal(1, "bench job table is full");
    jobs[index] = '{page: '0, set: '0, dir: '0, state: JOB_QUEUED, optional: 0, epoch: 0,
                    first_request: -1, hit_cycle: -1, snooped: 0, cte_requested: 0, next_beat: 0,
                    beats_returned: 0, load_done: -1, last_write: -1, cte_known: 0, cte_value: '0,
                    cas_seen: 0, cas_cycle: -1, acked: 0, ack_ok: 0, ack_cycle: -1, cpl_cycle: -1, beats_written: '0,
                    directory_written: 0, outcome: -1, slice: -1};
    if (same_as >= 0) begin
      jobs[index].page = jobs[same_as].page;
      job_lines[index] = job_lines[same_as];
      job_metas[index] = job_metas[same_as];
    end else begin
      jobs[index].page = fresh_page();
      make_page(profile, job_lines[index], job_metas[index]);
      page_home[jobs[index].page] = index;
      cte_table[jobs[index].page] = {$urandom(), $urandom()};
    end
    jobs[index].set = set_base + 30'(4 * index);
    jobs[index].dir = dir_base + 32'(index);
    pack_page(job_lines[index], job_metas[index], job_results[index]);
    return index;
  endfunction

  function automatic int pick_profile();
    int roll;
    roll = $urandom_range(99);
    if (roll < 30) return PROFILE_1K;
    if (roll < 60) return PROFILE_2K;
    if (roll < 70) return PROFILE_OVER;
    if (roll < 85) return PROFILE_COPIED;
    return PROFILE_MIXED;
  endfunction

  // MODEL SETTINGS
  int latency_min = 12;
  int latency_max = 90;
  int request_stall_percent = 10;
  int write_stall_percent = 10;
  int return_pause_percent = 4;
  int tag_latency_min = 8;
  int tag_latency_max = 40;
  int snoop_background_percent = 2;
  int snoop_hit_per_mille = 0;
  bit snoop_after_reads = 0;
  bit stray_returns = 0;
  bit stray_acks = 0;
  int request_hold = 0;
  int directory_hold = 0;
  int directory_hold_job = -1;
  longint directory_release = -1;
  int burst_percent = 0;
  int burst_left = 0;
  longint write_hold_until = -1;
  int ack_hold_job = -1;
  longint backpressure_cycles = 0;
  longint close_returns = 0;
  longint last_return = -100;

  // L2 MODEL
  typedef struct {
    logic [6:0] id;
    bit cte;
    logic [41:0] addr;
    longint due;
    longint accepted;
    int job;
    int epoch;
    logic [63:0] cte_value;
    bit stray;
  } l2_entry_t;

  l2_entry_t l2_queue[$];
  l2_entry_t l2_front;
  bit l2_front_valid = 0;
  bit id_busy[128];
  longint request_start = 0;
  bit request_pending = 0;
  logic [49:0] request_payload;
  bit write_pending = 0;
  logic [547:0] write_payload;
  typedef struct {
    int job;
    longint at;
    longint stall;
  } request_t;
  request_t request_log[$];
  longint last_stall = -1;
  longint last_request_cycle = -1;
  logic [6:0] last_request_id = '0;
  int stray_return_count = 0;
  int stray_ack_count = 0;

  // TAG STORE MODEL
  bit cas_busy = 0;
  longint cas_request_cycle;
  longint cas_ack_cycle;
  logic [35:0] cas_page;
  logic [63:0] cas_old;
  logic [63:0] cas_new;
  int cas_job;
  int cas_count = 0;
  int cas_fail_count = 0;

  // SNOOP SCHEDULE
  typedef struct {
    longint at;
    logic [35:0] page;
  } snoop_t;
  snoop_t snoop_plan[$];
  int snoop_count = 0;

  // DRAIN WATCH
  longint drain_from = -1;
  bit force_stray_ack = 0;

  function automatic int job_for_request(bit line, logic [41:0] addr);
    foreach (active[i]) begin
      int j;
      j = active[i];
      if (jobs[j].page == addr[41:6]) begin
        if (!line && jobs[j].state == JOB_QUEUED && !jobs[j].cte_requested) return j;
        if (line && jobs[j].state == JOB_LIVE && jobs[j].next_beat == int'(addr[5:0])) return j;
      end
    end
    return -1;
  endfunction

  function automatic bit may_be_aborted(int j);
    return jobs[j].snooped;
  endfunction

  // CORE-SIDE SAMPLING
  function automatic void record_snoop();
    logic [35:0] page;
    page = snp_addr[47:12];
    snoop_count++;
    last_snoop[page] = cycle;
    foreach (active[i]) begin
      int j;
      j = active[i];
      if (jobs[j].page == page) begin
        jobs[j].snooped = 1;
        if (jobs[j].first_request >= 0 && jobs[j].hit_cycle < 0) jobs[j].hit_cycle = cycle;
      end
    end
  endfunction

  function automatic void check_reset_outputs();
    if (rd_req_valid) fail("rd_req_valid high while the core is in reset");
    if (rd_ret_ready) fail("rd_ret_ready high while the core is in reset");
    if (wr_valid) fail("wr_valid high while the core is in reset");
    if (ts_req_valid) fail("ts_req_valid high while the core is in reset");
  endfunction

  function automatic void accept_request();
    l2_entry_t entry;
    int j;
    int latency;
    if (rd_req_kind == 1'b0 && rd_req_addr[5:0] != 6'd0) fail($sformatf("CTE read with beat %0d", rd_req_addr[5:0]));
    if (id_busy[rd_req_id]) fail($sformatf("read ID %0d reused while outstanding", rd_req_id));
    if (drain_from >= 0 && cycle < drain_from + 508) fail($sformatf("read request %0d cycles into the drain", cycle - drain_from));
    j = job_for_request(rd_req_kind, rd_req_addr);
    if (trace && !rd_req_kind) $display("%0d: CTE read of page %h for job %0d", cycle, rd_req_addr[41:6], j);
    if (trace && rd_req_kind) $display("%0d: read of page %h beat %0d id %0d for job %0d", cycle, rd_req_addr[41:6], rd_req_addr[5:0], rd_req_id, j);
    if (j < 0) begin
      fail($sformatf("%s read of page %h beat %0d belongs to no job in order", rd_req_kind ? "line" : "CTE",
                     rd_req_addr[41:6], rd_req_addr[5:0]));
    end else if (!rd_req_kind) begin
      jobs[j].state = JOB_LIVE;
      jobs[j].cte_requested = 1;
      jobs[j].first_request = request_start;
      jobs[j].epoch = core_epoch;
      if (last_snoop.exists(jobs[j].page) && last_snoop[jobs[j].page] >= request_start && jobs[j].hit_cycle < 0)
        jobs[j].hit_cycle = last_snoop[jobs[j].page];
    end else begin
      jobs[j].next_beat++;
      if (jobs[j].hit_cycle >= 0 && request_start >= jobs[j].hit_cycle + 16)
        fail($sformatf("read of page %h beat %0d %0d cycles after a snoop on it", jobs[j].page, rd_req_addr[5:0],
                       request_start - jobs[j].hit_cycle));
    end
    request_log.push_back('{job: j, at: cycle, stall: last_stall});
    latency = $urandom_range(latency_max, latency_min);
    entry = '{id: rd_req_id, cte: !rd_req_kind, addr: rd_req_addr, due: cycle + latency, accepted: cycle, job: j,
              epoch: core_epoch, cte_value: cte_table.exists(rd_req_addr[41:6]) ? cte_table[rd_req_addr[41:6]] : '0,
              stray: 0};
    id_busy[rd_req_id] = 1;
    l2_queue.push_back(entry);
    last_request_cycle = cycle;
    last_request_id = rd_req_id;
  endfunction

  function automatic void deliver_return();
    int j;
    if (!l2_front.stray) begin
      id_busy[l2_front.id] = 0;
      if (l2_front.epoch == core_epoch && cycle - l2_front.accepted > 256)
        fail($sformatf("return of ID %0d taken %0d cycles after its request", l2_front.id, cycle - l2_front.accepted));
      j = l2_front.job;
      if (j >= 0 && l2_front.epoch == core_epoch && jobs[j].state == JOB_LIVE) begin
        if (l2_front.cte) begin
          jobs[j].cte_known = 1;
          jobs[j].cte_value = l2_front.cte_value;
        end else begin
          jobs[j].beats_returned++;
          if (l2_front.addr[5:0] == 6'd63) jobs[j].load_done = cycle;
        end
      end
    end
  endfunction

  function automatic void accept_write();
    int j;
    int beat;
    int total;
    string verdict;
    if (!owner.exists(wr_addr)) begin
      if (beyond.exists(wr_addr)) fail($sformatf("write to beat address %h, past the 2 KB set of page %h", wr_addr, jobs[beyond[wr_addr]].page));
      else fail($sformatf("write to beat address %h that no job in flight owns", wr_addr));
      return;
    end
    j = owner[wr_addr];
    total = job_results[j].total;
    jobs[j].last_write = cycle;
    if (jobs[j].state != JOB_LIVE) begin
      fail($sformatf("write for job %0d (page %h) that is not loading", j, jobs[j].page));
      return;
    end
    if (wr_addr == {2'b00, jobs[j].dir}) begin
      if (!job_results[j].kept) fail($sformatf("directory beat for page %h, which does not fit 2 KB", jobs[j].page));
      if (wr_sector_en != 2'b11) fail($sformatf("directory beat of page %h with sector enables %b", jobs[j].page, wr_sector_en));
      if (wr_data != job_results[j].directory)
        fail($sformatf("directory beat of page %h is %h, expected %h", jobs[j].page, wr_data[127:0], job_results[j].directory[127:0]));
      if ($countones(jobs[j].beats_written) != sector_beats(total))
        fail($sformatf("directory beat of page %h after %0d of %0d sector beats", jobs[j].page,
                       $countones(jobs[j].beats_written), sector_beats(total)));
      if (jobs[j].directory_written) fail($sformatf("directory beat of page %h written twice", jobs[j].page));
      jobs[j].directory_written = 1;
      return;
    end
    beat = int'(wr_addr - 34'(jobs[j].set) * 16);
    if (jobs[j].directory_written) fail($sformatf("sector beat %0d of page %h after its directory", beat, jobs[j].page));
    if (jobs[j].beats_written[beat]) fail($sformatf("sector beat %0d of page %h written twice", beat, jobs[j].page));
    else if (beat != $countones(jobs[j].beats_written))
      fail($sformatf("sector beat %0d of page %h after %0d beats, out of order", beat, jobs[j].page, $countones(jobs[j].beats_written)));
    jobs[j].beats_written[beat] = 1'b1;
    verdict = beat_verdict(job_results[j], beat, wr_sector_en, wr_data, may_be_aborted(j));
    if (verdict != "") fail($sformatf("page %h: %s", jobs[j].page, verdict));
  endfunction

  function automatic void accept_cas();
    int j;
    logic [33:0] directory_address;
    cas_count++;
    if (cas_busy) fail($sformatf("CAS of page %h while the CAS of page %h is outstanding", ts_req_page, cas_page));
    directory_address = {2'b00, ts_req_new[63:32]};
    j = owner.exists(directory_address) ? owner[directory_address] : -1;
    if (j < 0 || jobs[j].state != JOB_LIVE || jobs[j].page != ts_req_page) begin
      fail($sformatf("CAS of page %h new %h belongs to no job in flight", ts_req_page, ts_req_new));
      j = -1;
    end else begin
      if (jobs[j].cas_seen) fail($sformatf("second CAS for page %h", ts_req_page));
      jobs[j].cas_seen = 1;
      jobs[j].cas_cycle = cycle;
      if (!job_results[j].kept) fail($sformatf("CAS for page %h, which does not fit 2 KB", ts_req_page));
      if (ts_req_new != cte_of(jobs[j].dir, jobs[j].set, job_results[j].total))
        fail($sformatf("CAS new CTE %h, expected %h", ts_req_new, cte_of(jobs[j].dir, jobs[j].set, job_results[j].total)));
      if (!jobs[j].cte_known || ts_req_old != jobs[j].cte_value)
        fail($sformatf("CAS old CTE %h, the CTE read gave %h", ts_req_old, jobs[j].cte_value));
      if ($countones(jobs[j].beats_written) != sector_beats(job_results[j].total) || !jobs[j].directory_written)
        fail($sformatf("CAS for page %h before all its writes were accepted", ts_req_page));
      // A snoop on the page from its first read request on must block the CAS from six cycles later.
      assert (!(jobs[j].hit_cycle >= 0 && cycle >= jobs[j].hit_cycle + 6))
      else fail($sformatf("CAS for page %h on the port %0d cycles after a snoop on it", ts_req_page, cycle - jobs[j].hit_cycle));
    end
    cas_busy = 1;
    cas_request_cycle = cycle;
    cas_ack_cycle = cycle + $urandom_range(tag_latency_max, tag_latency_min);
    cas_page = ts_req_page;
    cas_old = ts_req_old;
    cas_new = ts_req_new;
    cas_job = j;
  endfunction

  // Ends the swap in this cycle and gives the acknowledge in the next.
  function automatic bit finish_cas();
    bit swapped;
    swapped = cte_table.exists(cas_page) && cte_table[cas_page] == cas_old;
    if (last_snoop.exists(cas_page) && last_snoop[cas_page] >= cas_request_cycle - 5) swapped = 0;
    if (swapped) cte_table[cas_page] = cas_new;
    else cas_fail_count++;
    if (cas_job >= 0 && jobs[cas_job].state == JOB_LIVE) begin
      jobs[cas_job].acked = 1;
      jobs[cas_job].ack_ok = swapped;
      jobs[cas_job].ack_cycle = cycle + 1;
    end
    cas_busy = 0;
    return swapped;
  endfunction

  // Every job in flight is lost once the design is in reset.
  function automatic void core_reset_seen_by_bench();
    foreach (active[i]) begin
      int j;
      j = active[i];
      jobs[j].state = (jobs[j].state == JOB_LIVE) ? JOB_LOST : JOB_DROPPED;
      release_addresses(j);
    end
    active.delete();
    request_log.delete();
    core_epoch++;
    expected_slice_enable = ALL_SLICES;
    slice_enable_since = cycle;
    done_since_reset = 0;
    aborted_since_reset = 0;
  endfunction

  // Model state that the software side reads
  logic [SLICES-1:0] expected_slice_enable = ALL_SLICES;
  longint slice_enable_since = 0;
  int done_since_reset = 0;
  int aborted_since_reset = 0;

  // CORE-SIDE MODELS
  always @(posedge core_clk) begin
    bit in_reset;
    bit next_ret_valid;
    bit took_return;
    bit entering_reset;
    bit judged;
    int roll;
    in_reset = !core_sync_n;

    // RESET VIEW
    // At power-up the reset acts only after the design's synchronizer edges, so the ports are
    // not judged in the first three core cycles, whatever state the registers start in
    judged = !(power_up && cycle < 3);
    if (in_reset && judged) check_reset_outputs();
    entering_reset = !power_up && core_sync_n && !core_meta_n;
    if (!power_up && !core_sync_n && core_meta_n) drain_from = cycle + 1;
    core_meta_n <= core_rst_n;
    core_sync_n <= core_meta_n;

    // DRAIN
    if (!in_reset && drain_from >= 0 && cycle >= drain_from + 4 && cycle < drain_from + 508) begin
      if (!rd_ret_ready) fail($sformatf("rd_ret_ready low %0d cycles into the drain", cycle - drain_from));
      if (rd_req_valid) fail($sformatf("read request %0d cycles into the drain", cycle - drain_from));
      if (ts_req_valid) fail($sformatf("CAS %0d cycles into the drain", cycle - drain_from));
    end

    // SNOOPS ON THE PORT
    if (snp_valid) record_snoop();

    // STABLE PAYLOAD
    if (!in_reset && request_pending && !(rd_req_valid && {rd_req_kind, rd_req_addr, rd_req_id} == request_payload))
      fail("read request changed or dropped before it was accepted");
    if (!in_reset && write_pending && !(wr_valid && {wr_addr, wr_sector_en, wr_data} == write_payload))
      fail("write changed or dropped before it was accepted");
    if (rd_req_valid && !request_pending) request_start = cycle;
    if (rd_req_valid && !rd_req_ready) last_stall = cycle;
    request_pending = rd_req_valid && !rd_req_ready && !in_reset;
    request_payload = {rd_req_kind, rd_req_addr, rd_req_id};
    write_pending = wr_valid && !wr_ready && !in_reset;
    write_payload = {wr_addr, wr_sector_en, wr_data};

    // HANDSHAKES
    if (rd_req_valid && rd_req_ready && judged) accept_request();
    took_return = rd_ret_valid && rd_ret_ready && judged;
    if (rd_ret_valid && !rd_ret_ready && !in_reset) backpressure_cycles++;
    if (took_return) begin
      if (cycle - last_return < 4) close_returns++;
      last_return = cycle;
      deliver_return();
    end
    if (wr_valid && wr_ready && judged) accept_write();
    if (ts_req_valid && judged) accept_cas();

    // TAG STORE
    ts_ack_valid <= 1'b0;
    if (cas_busy && cas_job >= 0 && cas_job == ack_hold_job && cycle + 1 < cas_request_cycle + 250) begin
      cas_ack_cycle = cycle + 2;
    end else if (cas_busy && cycle + 1 >= cas_ack_cycle) begin
      ts_ack_ok <= finish_cas();
      ts_ack_valid <= 1'b1;
    end else if (force_stray_ack || (stray_acks && !cas_busy && $urandom_range(59) == 0 && !cas_may_come())) begin
      force_stray_ack = 0;
      ts_ack_valid <= 1'b1;
      ts_ack_ok <= 1'($urandom());
      stray_ack_count++;
    end

    // READ RETURNS
    next_ret_valid = rd_ret_valid && !took_return;
    if (burst_left > 0) burst_left--;
    else if (burst_percent > 0 && $urandom_range(99) < burst_percent) burst_left = $urandom_range(24, 6);
    // A hold ends once the oldest return is due past the longest latency, to keep within 256 cycles.
    if (l2_queue.size() > 0 && cycle - l2_queue[0].accepted >= latency_max + 8) burst_left = 0;
    if (!next_ret_valid && burst_left == 0) begin
      roll = $urandom_range(99);
      if (l2_queue.size() > 0 && l2_queue[0].due <= cycle + 1 && roll >= return_pause_percent) begin
        l2_front = l2_queue.pop_front();
        drive_return(l2_front);
        next_ret_valid = 1;
      end else if (stray_returns && request_hold == 0 && $urandom_range(199) == 0) begin
        l2_front = stray_entry();
        drive_return(l2_front);
        next_ret_valid = 1;
        request_hold = 24;
        stray_return_count++;
      end
    end
    rd_ret_valid <= next_ret_valid;

    // READY SIGNALS
    if (request_hold > 0) request_hold--;
    if (power_up) begin
      rd_req_ready <= 1'b0;
      wr_ready <= 1'b0;
    end else begin
      rd_req_ready <= request_hold == 0 && $urandom_range(99) >= request_stall_percent;
      wr_ready <= $urandom_range(99) >= write_stall_percent && !holding_directory() && cycle + 1 >= write_hold_until;
    end

    // SNOOPS
    snp_valid <= 1'b0;
    if (snoop_plan.size() > 0 && snoop_plan[0].at <= cycle + 1) begin
      snp_valid <= 1'b1;
      snp_addr <= {snoop_plan[0].page, 12'($urandom())};
      void'(snoop_plan.pop_front());
    end else if (!power_up && $urandom_range(99) < snoop_background_percent) begin
      snp_valid <= 1'b1;
      snp_addr <= {fresh_page(), 12'($urandom())};
    end else if (!power_up && snoop_hit_per_mille > 0 && $urandom_range(999) < snoop_hit_per_mille && active.size() > 0) begin
      int j;
      j = active[$urandom_range(active.size() - 1)];
      if (!snoop_after_reads || jobs[j].next_beat == 64) begin
        snp_valid <= 1'b1;
        snp_addr <= {jobs[j].page, 12'($urandom())};
      end
    end

    // Transfers on the second edge that samples the reset still complete, so jobs are lost after them.
    if (entering_reset) core_reset_seen_by_bench();
    cycle = cycle + 1;
  end

  // The directory beat of one chosen job is held on the port until a chosen cycle.
  function automatic bit holding_directory();
    int j;
    j = directory_hold_job;
    if (j < 0 || jobs[j].directory_written) return 0;
    return $countones(jobs[j].beats_written) == sector_beats(job_results[j].total) && cycle + 1 < directory_release;
  endfunction

  // A CAS can follow only once a job has all its writes accepted.
  function automatic bit cas_may_come();
    foreach (active[i]) begin
      int j;
      j = active[i];
      if (jobs[j].state == JOB_LIVE && !jobs[j].cas_seen && jobs[j].directory_written) return 1;
    end
    return 0;
  endfunction

  function automatic l2_entry_t stray_entry();
    l2_entry_t entry;
    logic [6:0] id;
    id = last_request_id + 7'd64;
    for (int k = 0; k < 128 && id_busy[id]; k++) id = id + 7'd1;
    entry = '{id: id, cte: 1'($urandom()), addr: {fresh_page(), 6'($urandom())}, due: cycle, accepted: cycle, job: -1,
              epoch: core_epoch, cte_value: {$urandom(), $urandom()}, stray: 1};
    return entry;
  endfunction

  task automatic drive_return(input l2_entry_t entry);
    logic [511:0] data;
    int j;
    int beat;
    j = entry.job;
    beat = int'(entry.addr[5:0]);
    for (int w = 0; w < 16; w++) data[32 * w +: 32] = $urandom();
    rd_ret_meta <= 7'($urandom());
    if (entry.cte) begin
      data[63:0] = entry.cte_value;
    end else if (j >= 0) begin
      data = job_lines[j][beat / 2][512 * (beat % 2) +: 512];
      rd_ret_meta <= job_metas[j][beat / 2];
    end
    rd_ret_id <= entry.id;
    rd_ret_data <= data;
  endtask

  // AHB-LITE MASTER AND PROTOCOL CHECKER
  typedef struct {
    bit sel;
    logic [1:0] trans;
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    int tag;
  } ahb_op_t;

  ahb_op_t ahb_queue[$];
  ahb_op_t address_op;
  ahb_op_t data_op;
  bit data_active = 0;
  int data_wait = 0;
  bit error_first = 0;
  int other_wait = 0;
  logic bus_data_to_engine = 1'b0;
  logic bus_other_ready = 1'b1;
  bit result_done[int];
  bit result_error[int];
  bit result_lost[int];
  logic [31:0] result_data[int];
  int next_tag = 1;
  int ahb_errors_seen = 0;
  int longest_wait = 0;
  bit other_waits = 0;

  assign ahb_hready = bus_data_to_engine ? ahb_hreadyout : bus_other_ready;

  function automatic ahb_op_t idle_op();
    ahb_op_t op;
    op = '{sel: 1'b0, trans: HTRANS_IDLE, write: 1'b0, addr: 12'($urandom()), size: 3'b010, wdata: '0, tag: 0};
    return op;
  endfunction

  function automatic void lose_ahb_ops();
    if (data_active && data_op.tag > 0) result_lost[data_op.tag] = 1;
    if (address_op.tag > 0) result_lost[address_op.tag] = 1;
    foreach (ahb_queue[i]) if (ahb_queue[i].tag > 0) result_lost[ahb_queue[i].tag] = 1;
    if (data_active && data_op.tag > 0) result_done[data_op.tag] = 1;
    if (address_op.tag > 0) result_done[address_op.tag] = 1;
    foreach (ahb_queue[i]) if (ahb_queue[i].tag > 0) result_done[ahb_queue[i].tag] = 1;
    ahb_queue.delete();
  endfunction

  // The master drives its first address phase after the second edge that samples fabric_rst_n high,
  // so the slave samples it on the third, the first one it serves.
  bit bus_in_reset = 1;

  always @(posedge fabric_clk) begin
    if (!fabric_meta_n) begin
      if (!bus_in_reset) lose_ahb_ops();
      bus_in_reset = 1;
      address_op = idle_op();
      data_active = 0;
      data_wait = 0;
      error_first = 0;
      other_wait = 0;
      bus_data_to_engine <= 1'b0;
      bus_other_ready <= 1'b1;
      ahb_hsel <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
    end else begin
      bus_in_reset = 0;
      // CHECKS
      if (data_active && data_op.sel) begin
        if (!data_op.trans[1]) begin
          if (!ahb_hreadyout || ahb_hresp) fail($sformatf("%s at %h not answered with a zero-wait OKAY",
                                                          data_op.trans == HTRANS_IDLE ? "IDLE" : "BUSY", data_op.addr));
        end else if (ahb_hresp && !ahb_hreadyout) begin
          if (error_first) fail("first ERROR cycle repeated");
          error_first = 1;
        end else if (ahb_hresp) begin
          if (!error_first) fail($sformatf("ERROR at %h in one cycle", data_op.addr));
          error_first = 0;
          ahb_errors_seen++;
        end else begin
          if (error_first) fail($sformatf("ERROR at %h without its second cycle", data_op.addr));
          error_first = 0;
          if (!ahb_hreadyout) begin
            data_wait++;
            if (data_wait > longest_wait) longest_wait = data_wait;
            if (data_wait == ((data_op.addr >= REG_SLICE_ENABLE && data_op.addr <= REG_ENGINE_STATUS) ? 17 : 3))
              fail($sformatf("transfer at %h held for %0d wait states", data_op.addr, data_wait));
          end
        end
      end else if (data_active) begin
        if (ahb_hresp || !ahb_hreadyout) fail("HRESP or HREADYOUT driven in a data phase of another slave");
      end else if (ahb_hresp) begin
        fail("HRESP high with no data phase");
      end

      // BUS
      if (ahb_hready) begin
        if (data_active && data_op.tag > 0) begin
          result_done[data_op.tag] = 1;
          result_error[data_op.tag] = ahb_hresp;
          result_data[data_op.tag] = ahb_hrdata;
        end
        data_op = address_op;
        data_active = 1;
        data_wait = 0;
        error_first = 0;
        ahb_hwdata <= address_op.write ? address_op.wdata : 32'($urandom());
        other_wait = (!data_op.sel && data_op.trans[1] && other_waits) ? $urandom_range(3) : 0;
        address_op = (ahb_queue.size() > 0) ? ahb_queue.pop_front() : idle_op();
        ahb_hsel <= address_op.sel;
        ahb_htrans <= address_op.trans;
        ahb_hwrite <= address_op.write;
        ahb_haddr <= address_op.addr;
        ahb_hsize <= address_op.size;
      end else if (other_wait > 0) begin
        other_wait--;
      end
      bus_data_to_engine <= data_active && data_op.sel;
      bus_other_ready <= other_wait == 0;
    end
  end

  function automatic ahb_op_t make_op(bit write, logic [11:0] addr, logic [31:0] wdata = '0,
                                      logic [2:0] size = 3'b010, logic [1:0] trans = HTRANS_NONSEQ, bit sel = 1'b1);
    ahb_op_t op;
    op = '{sel: sel, trans: trans, write: write, addr: addr, size: size, wdata: wdata, tag: next_tag++};
    return op;
  endfunction

  task automatic ahb_wait(input int tag);
    while (!result_done.exists(tag)) @(posedge fabric_clk);
  endtask

  task automatic ahb_run(input ahb_op_t op, output bit error, output logic [31:0] data);
    ahb_queue.push_back(op);
    ahb_wait(op.tag);
    error = result_error.exists(op.tag) ? result_error[op.tag] : 1'b0;
    data = result_data.exists(op.tag) ? result_data[op.tag] : '0;
    if (result_lost.exists(op.tag)) error = 1'b1;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output bit error);
    ahb_run(make_op(1'b0, addr), error, data);
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] value, output bit error);
    logic [31:0] unused;
    ahb_run(make_op(1'b1, addr, value), error, unused);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    bit error;
    ahb_read(addr, data, error);
    if (error) fail($sformatf("read of %h gave ERROR", addr));
    else if ((data & mask) != (value & mask)) fail($sformatf("read of %h gave %h, expected %h (mask %h)", addr, data, value, mask));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input bit want_error = 0);
    bit error;
    ahb_write(addr, value, error);
    if (error != want_error) fail($sformatf("write of %h to %h gave %s", value, addr, error ? "ERROR" : "OKAY"));
  endtask

  task automatic expect_error(input ahb_op_t op);
    bit error;
    logic [31:0] data;
    ahb_run(op, error, data);
    if (!error) fail($sformatf("%s of %h size %0d gave OKAY, expected ERROR", op.write ? "write" : "read", op.addr, op.size));
  endtask

  // Core-side register, repeated while the fabric side still sees the core in reset.
  task automatic core_register_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    for (int tries = 0; tries < 40; tries++) begin
      ahb_read(addr, data, error);
      if (!error) return;
      repeat (4) @(posedge fabric_clk);
    end
    fail($sformatf("core-side register %h still answers ERROR", addr));
  endtask

  task automatic core_register_write(input logic [11:0] addr, input logic [31:0] value);
    bit error;
    for (int tries = 0; tries < 40; tries++) begin
      ahb_write(addr, value, error);
      if (!error) return;
      repeat (4) @(posedge fabric_clk);
    end
    fail($sformatf("core-side register %h still answers ERROR", addr));
  endtask

  task automatic set_slice_enable(input logic [SLICES-1:0] mask);
    core_register_write(REG_SLICE_ENABLE, 32'(mask));
    expected_slice_enable = mask;
    slice_enable_since = cycle;
  endtask

  // SOFTWARE
  int completions = 0;
  int outcome_count[8];
  bit stream_stop = 0;
  bit stream_running = 0;

  // The hit reaches the slice's compare three cycles after the snoop, before its last beat does.
  function automatic bit hit_while_loading(int j);
    return jobs[j].hit_cycle >= 0 && (jobs[j].load_done < 0 || jobs[j].hit_cycle + 3 <= jobs[j].load_done);
  endfunction

  // Checks one completion record against the job's events.
  function automatic string judge(int j, int outcome, int sectors, int slice);
    int total;
    total = job_results[j].total;
    if (!(slice < SLICES)) return $sformatf("slice %0d", slice);
    if (jobs[j].state == JOB_QUEUED && outcome != OUTCOME_ABORTED) return $sformatf("outcome %0d with no read", outcome);
    if (jobs[j].cas_seen) begin
      if (!jobs[j].acked) return "completion before the acknowledge of its CAS";
      if (jobs[j].ack_ok && outcome != (total <= 32 ? OUTCOME_KEPT_1K : OUTCOME_KEPT_2K))
        return $sformatf("outcome %0d after a successful CAS of %0d sectors", outcome, total);
      if (!jobs[j].ack_ok && outcome != OUTCOME_CAS_FAILED) return $sformatf("outcome %0d after a failed CAS", outcome);
      if (sectors != total) return $sformatf("sectors %0d, expected %0d", sectors, total);
      return "";
    end
    if (outcome == OUTCOME_NOT_KEPT) begin
      if (job_results[j].kept) return "outcome not kept for a page that fits";
      if (sectors != total) return $sformatf("sectors %0d at the cut, expected %0d", sectors, total);
      return "";
    end
    if (outcome == OUTCOME_ABORTED) begin
      if (!jobs[j].snooped) return "aborted with no snoop on the page";
      // The record counts the sectors packed when packing stopped, none for a page hit while loading.
      if (sectors > total) return $sformatf("aborted with sectors %0d, more than its %0d", sectors, total);
      if (hit_while_loading(j) && sectors != 0) return $sformatf("aborted while loading with sectors %0d", sectors);
      return "";
    end
    return $sformatf("outcome %0d without a CAS", outcome);
  endfunction

  function automatic void take_completion(input logic [31:0] low, input logic [31:0] high);
    logic [35:0] page;
    int outcome;
    int sectors;
    int slice;
    int chosen;
    string verdict;
    string first_verdict;
    page = {high[3:0], low};
    if (trace) $display("%0d: completion %h %h", cycle, high, low);
    outcome = int'(high[6:4]);
    sectors = int'(high[14:8]);
    slice = int'(high[18:16]);
    chosen = -1;
    first_verdict = "";
    foreach (active[i]) begin
      int j;
      j = active[i];
      // A page aborted before its first read completes without ever reading.
      if (jobs[j].page == page && (jobs[j].state == JOB_LIVE || jobs[j].state == JOB_QUEUED)) begin
        verdict = judge(j, outcome, sectors, slice);
        if (verdict == "") begin
          chosen = j;
          break;
        end
        if (first_verdict == "") first_verdict = verdict;
      end
    end
    if (chosen >= 0 && fabric_reset_cycle >= 0) begin
      longint ended;
      ended = jobs[chosen].cas_seen ? jobs[chosen].ack_cycle : jobs[chosen].last_write;
      if (ended >= 0 && ended < fabric_reset_cycle - 60)
        fail($sformatf("completion of page %h, which ended before the fabric reset, survived it", page));
    end
    if (chosen < 0) begin
      if (first_verdict == "") fail($sformatf("completion for page %h, which has no job in flight", page));
      else fail($sformatf("completion of page %h: %s", page, first_verdict));
      return;
    end
    if (!expected_slice_enable[slice] && jobs[chosen].first_request > slice_enable_since + 8)
      fail($sformatf("page %h ran on slice %0d, which is disabled", page, slice));
    jobs[chosen].state = JOB_DONE;
    jobs[chosen].cpl_cycle = cycle;
    jobs[chosen].outcome = outcome;
    jobs[chosen].slice = slice;
    release_addresses(chosen);
    leave_active(chosen);
    completions++;
    outcome_count[outcome]++;
    done_since_reset++;
    if (outcome == OUTCOME_ABORTED || outcome == OUTCOME_CAS_FAILED) aborted_since_reset++;
  endfunction


  function automatic int outstanding_jobs();
    int count;
    count = 0;
    foreach (active[i]) if (!(jobs[active[i]].optional && jobs[active[i]].state == JOB_QUEUED)) count++;
    return count;
  endfunction

  function automatic void report_stuck();
    foreach (active[i]) begin
      int j;
      j = active[i];
      if (i < 6)
        $display("  job %0d page %h state %0d requested %0d beats %0d returned %0d writes %0d directory %0d cas %0d ack %0d",
                 j, jobs[j].page, jobs[j].state, jobs[j].cte_requested, jobs[j].next_beat, jobs[j].beats_returned,
                 $countones(jobs[j].beats_written), jobs[j].directory_written, jobs[j].cas_seen, jobs[j].acked);
    end
  endfunction

  // SOFTWARE PROCESS
  // One process pushes queued jobs, keeping at most push_depth in the job queue, and reads and pops
  // every completion while polling is on.
  int push_queue[$];
  int push_depth = 16;
  bit software_on = 0;
  bit software_busy = 0;
  bit polling = 1;
  int pops_allowed = 0;                 // records read while polling is off
  bit refusals_expected = 0;

  initial begin
    logic [31:0] status;
    bit error;
    int queued;
    int j;
    ahb_op_t low_op;
    ahb_op_t high_op;
    ahb_op_t ops[5];
    forever begin
      @(posedge fabric_clk);
      if (!software_on || !fabric_meta_n) continue;
      software_busy = 1;
      ahb_read(REG_STATUS, status, error);
      if (!error) begin
        queued = int'(status[12:8]);

        // COMPLETIONS
        while ((polling || pops_allowed > 0) && status[3] && software_on) begin
          high_op = make_op(1'b0, REG_CPL_HI);
          low_op = make_op(1'b0, REG_CPL_LO);
          ahb_queue.push_back(high_op);
          ahb_queue.push_back(low_op);
          ahb_wait(low_op.tag);
          if (result_lost.exists(low_op.tag) || result_error[low_op.tag] || result_error[high_op.tag]) break;
          // CPL_LO may already show a record that arrived after the CPL_HI read.
          if (!result_data[high_op.tag][31]) begin
            if (result_data[high_op.tag] != 32'd0) fail($sformatf("empty completion queue reads %h in CPL_HI", result_data[high_op.tag]));
            break;
          end
          take_completion(result_data[low_op.tag], result_data[high_op.tag]);
          if (pops_allowed > 0) pops_allowed--;
          ahb_write(REG_CPL_POP, $urandom(), error);
          if (error && !refusals_expected) fail("CPL_POP gave ERROR");
        end

        // JOBS
        while (push_queue.size() > 0 && queued < push_depth && software_on) begin
          j = push_queue.pop_front();
          if (trace) $display("%0d: push job %0d page %h", cycle, j, jobs[j].page);
          ops[0] = make_op(1'b1, REG_JOB_PAGE_LO, jobs[j].page[31:0]);
          ops[1] = make_op(1'b1, REG_JOB_PAGE_HI, {28'($urandom()), jobs[j].page[35:32]});
          ops[2] = make_op(1'b1, REG_JOB_SET, {2'($urandom()), jobs[j].set});
          ops[3] = make_op(1'b1, REG_JOB_DIR, jobs[j].dir);
          ops[4] = make_op(1'b1, REG_JOB_PUSH, $urandom());
          jobs[j].state = JOB_QUEUED;
          own_addresses(j);
          active.push_back(j);
          for (int k = 0; k < 5; k++) ahb_queue.push_back(ops[k]);
          ahb_wait(ops[4].tag);
          for (int k = 0; k < 4; k++)
            if ((result_error[ops[k].tag] || result_lost.exists(ops[k].tag)) && !refusals_expected)
              fail($sformatf("job register write %0d gave ERROR", k));
          if (result_error[ops[4].tag] || result_lost.exists(ops[4].tag)) begin
            if (!refusals_expected) fail($sformatf("push of job %0d refused with %0d queued", j, queued));
            if (jobs[j].state == JOB_QUEUED && !jobs[j].cte_requested) begin
              jobs[j].state = JOB_REFUSED;
              release_addresses(j);
              leave_active(j);
            end
          end
          queued++;
        end
      end
      software_busy = 0;
      if (push_queue.size() == 0 || error) repeat (6) @(posedge fabric_clk);
    end
  end

  task automatic pause_software();
    software_on = 0;
    while (software_busy) @(posedge fabric_clk);
  endtask

  task automatic wait_pushed();
    while (push_queue.size() > 0) @(posedge fabric_clk);
    while (software_busy) @(posedge fabric_clk);
  endtask

  task automatic wait_all_done(input longint limit_cycles = 40000);
    longint start;
    start = cycle;
    while (push_queue.size() > 0 || outstanding_jobs() > 0) begin
      repeat (4) @(posedge fabric_clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%0d jobs never completed", outstanding_jobs()));
        report_stuck();
        return;
      end
    end
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Waits for the drain after a core reset, with the engine status showing it.
  task automatic wait_drain();
    logic [31:0] status;
    core_register_read(REG_ENGINE_STATUS, status);
    if (drain_from >= 0 && cycle < drain_from + 490 && !status[16]) fail("ENGINE_STATUS shows no drain during the drain");
    if (cycle < drain_from + 460) begin
      while (cycle < drain_from + 460) @(posedge core_clk);
      core_register_read(REG_ENGINE_STATUS, status);
      if (!status[16]) fail($sformatf("drain over %0d cycles after the reset", cycle - drain_from));
    end
    while (cycle < drain_from + 530) @(posedge core_clk);
    core_register_read(REG_ENGINE_STATUS, status);
    if (status[16]) fail("ENGINE_STATUS shows the drain after 530 cycles");
  endtask

  task automatic check_counters();
    logic [31:0] value;
    core_register_read(REG_PAGES_DONE, value);
    if (value != 32'(done_since_reset)) fail($sformatf("PAGES_DONE %0d, expected %0d", value, done_since_reset));
    core_register_read(REG_PAGES_ABORTED, value);
    if (value != 32'(aborted_since_reset)) fail($sformatf("PAGES_ABORTED %0d, expected %0d", value, aborted_since_reset));
  endtask

  // Everything finished: queues empty, slices idle, no request or CAS left.
  task automatic check_quiet();
    logic [31:0] value;
    wait_all_done();
    pause_software();
    wait_core_cycles(300);
    expect_read(REG_STATUS, 32'h0, 32'h001F_1F0E);
    core_register_read(REG_ENGINE_STATUS, value);
    if (value[SLICES-1:0] != '0) fail($sformatf("slices still busy after every job ended: %b", value[SLICES-1:0]));
    if (l2_queue.size() != 0) fail($sformatf("%0d reads still outstanding", l2_queue.size()));
    if (cas_busy) fail("CAS still outstanding");
    check_counters();
    check_request_spacing();
  endtask

  // With the port ready throughout, requests of one slice are at least four cycles apart.
  function automatic void check_request_spacing();
    for (int i = 0; i < request_log.size(); i++) begin
      for (int k = i - 1; k >= 0 && request_log[i].at - request_log[k].at < 4; k--) begin
        int a;
        int b;
        a = request_log[i].job;
        b = request_log[k].job;
        if (a >= 0 && b >= 0 && request_log[i].stall < request_log[k].at &&
            (a == b || (jobs[a].slice >= 0 && jobs[a].slice == jobs[b].slice))) begin
          fail($sformatf("slice %0d got reads %0d cycles apart", jobs[a].slice, request_log[i].at - request_log[k].at));
          return;
        end
      end
    end
  endfunction

  // Mean interval between first read requests over count pages from the head-th on. Pages start in
  // groups of one per slice, so count is a multiple of the slice count and the window ends where it
  // starts in a group.
  function automatic real page_interval(int list[$], int head, int count);
    longint starts[$];
    int reads;
    foreach (list[i]) if (jobs[list[i]].first_request >= 0) starts.push_back(jobs[list[i]].first_request);
    starts.sort();
    if (starts.size() <= head + count) return -1.0;
    reads = 0;
    foreach (request_log[i]) if (request_log[i].at >= starts[head] && request_log[i].at < starts[head + count]) reads++;
    $display("read port: %0d reads in the %0d cycles of the window (%0.3f a cycle)", reads,
             starts[head + count] - starts[head], real'(reads) / real'(starts[head + count] - starts[head]));
    return real'(starts[head + count] - starts[head]) / real'(count);
  endfunction

  function automatic real ns_of(longint at);
    return real'(at) * core_period;
  endfunction

  task automatic power_up_resets();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(24.0 + $urandom_range(999) / 1000.0);
    power_up = 0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    while (!fabric_sync_n || !core_sync_n) @(posedge fabric_clk);
    @(posedge fabric_clk);
  endtask

  function automatic void set_bases();
    set_base = 30'h1000_0000 | (30'($urandom()) & 30'h0FFF_F000);
    dir_base = 32'($urandom()) & 32'hFFFF_F000;
  endfunction

  // TESTS
  int stream[$];

  function automatic void queue_jobs(int count, int profile);
    stream.delete();
    for (int k = 0; k < count; k++) begin
      stream.push_back(new_job(profile < 0 ? pick_profile() : profile));
      push_queue.push_back(stream[k]);
    end
  endfunction

  // The L2 takes every request and write at once here, so the interval is the engine's own. Snoops
  // hit only pages whose reads are all issued, so aborted pages do not shorten the read stream.
  task automatic test_workload(input int profile, input int count, input int hits);
    real interval;
    request_stall_percent = 0;
    write_stall_percent = 0;
    snoop_hit_per_mille = hits;
    snoop_after_reads = 1;
    queue_jobs(count, profile);
    wait_all_done();
    snoop_hit_per_mille = 0;
    snoop_after_reads = 0;
    request_stall_percent = 10;
    write_stall_percent = 10;
    interval = page_interval(stream, 24, 5 * SLICES);
    $display("FIGURE page_cycles %0.2f", interval);
    if (interval < 0) fail("too few pages for a steady window of 32");
    else if (interval > 72.0) fail($sformatf("page interval %0.2f cycles, over 72", interval));
  endtask

  // Sixteen jobs held back with every slice disabled, then released at once.
  task automatic full_load_window();
    int covered[longint];
    longint best_from;
    longint best_length;
    longint run_from;
    set_slice_enable('0);
    queue_jobs(16, PROFILE_1K);
    wait_pushed();
    set_slice_enable(ALL_SLICES);
    wait_all_done();
    // A slice counts as encoding from the last return of a page to its last write.
    for (int s = 0; s < SLICES; s++) begin
      bit busy[longint];
      foreach (stream[k]) begin
        int j;
        j = stream[k];
        if (jobs[j].slice == s && jobs[j].load_done >= 0 && jobs[j].last_write >= jobs[j].load_done)
          for (longint c = jobs[j].load_done; c <= jobs[j].last_write; c++) busy[c] = 1;
      end
      foreach (busy[c]) covered[c] = covered.exists(c) ? covered[c] + 1 : 1;
    end
    best_length = 0;
    best_from = 0;
    run_from = -1;
    foreach (covered[c]) begin
      if (covered[c] == SLICES) begin
        if (run_from < 0 || !covered.exists(c - 1) || covered[c - 1] != SLICES) run_from = c;
        if (c - run_from + 1 > best_length) begin
          best_length = c - run_from + 1;
          best_from = run_from;
        end
      end
    end
    $display("FIGURE full_load_start_ns %0.1f", ns_of(best_from));
    $display("FIGURE full_load_end_ns %0.1f", ns_of(best_from + best_length));
    $display("full load: %0d cycles with all %0d slices encoding", best_length, SLICES);
    if (best_length < 64) fail($sformatf("no full-load window: all slices encoded together for %0d cycles", best_length));
  endtask

  task automatic test_partial();
    set_slice_enable(SLICES'(3));
    push_depth = 4;
    queue_jobs(14, -1);
    wait_all_done();
    push_depth = 16;
    $display("FIGURE partial_start_ns %0.1f", ns_of(jobs[stream[2]].first_request));
    $display("FIGURE partial_end_ns %0.1f", ns_of(jobs[stream[stream.size() - 1]].first_request));
  endtask

  task automatic test_idle();
    longint first;
    logic [31:0] value;
    snoop_background_percent = 3;
    wait_drain();
    first = cycle + 100;
    while (cycle < first + 2000) begin
      expect_read(REG_STATUS, 32'h0, 32'h001F_1F0E);
      core_register_read(REG_ENGINE_STATUS, value);
      if (value != 32'h0) fail($sformatf("ENGINE_STATUS %h while idle", value));
      wait_core_cycles(200);
    end
    $display("FIGURE idle_start_ns %0.1f", ns_of(first));
    $display("FIGURE idle_end_ns %0.1f", ns_of(first + 2000));
    if (request_log.size() != 0 || cas_count != 0) fail("port activity with no job");
  endtask

  task automatic test_reset_core();
    bit error;
    logic [31:0] value;
    set_slice_enable(SLICES'(8'h7F));
    queue_jobs(28, -1);
    wait_core_cycles(1500 + $urandom_range(400));
    // Mid-traffic: jobs and completions queued, reads, writes and a CAS in flight
    pause_software();
    push_queue.delete();
    #($urandom_range(899) / 1000.0);
    core_rst_n = 1'b0;
    #(16.0 * core_period);
    core_rst_n = 1'b1;
    snoop_plan.push_back('{at: cycle + 1, page: fresh_page()});
    force_stray_ack = 1;
    ahb_read(REG_SLICE_ENABLE, value, error);
    if (!error && value != 32'(ALL_SLICES)) fail($sformatf("SLICE_ENABLE %h just after the core reset", value));
    wait_core_cycles(8);
    expect_read(REG_STATUS, 32'h1, 32'h001F_1F0D);
    core_register_read(REG_SLICE_ENABLE, value);
    if (value != 32'(ALL_SLICES)) fail($sformatf("SLICE_ENABLE %h after the core reset", value));
    check_counters();
    queue_jobs(10, -1);
    software_on = 1;
    wait_drain();
    wait_all_done();
    expect_write(REG_STATUS, 32'h1);
    expect_read(REG_STATUS, 32'h0, 32'h1);
  endtask

  // Jobs that were in slices run on; a completion that ended during the reset is lost.
  task automatic finish_after_fabric_reset(input longint release_cycle);
    int dropped;
    longint start;
    dropped = 0;
    start = cycle;
    while (active.size() > 0 && cycle - start < 20000) begin
      for (int i = active.size() - 1; i >= 0; i--) begin
        int j;
        longint ended;
        j = active[i];
        ended = jobs[j].cas_seen ? jobs[j].ack_cycle : jobs[j].last_write;
        if (jobs[j].state == JOB_LIVE && ended >= 0 && ended <= release_cycle + 40 && cycle > ended + 400
            && cycle > release_cycle + 400) begin
          jobs[j].state = JOB_DONE;
          release_addresses(j);
          active.delete(i);
          dropped++;
          done_since_reset++;
          if (jobs[j].cas_seen && !jobs[j].ack_ok) aborted_since_reset++;
        end
      end
      repeat (16) @(posedge fabric_clk);
    end
    if (active.size() > 0) begin
      fail($sformatf("%0d jobs never completed after the fabric reset", active.size()));
      report_stuck();
    end
    $display("fabric reset: %0d completions lost with it", dropped);
  endtask

  task automatic test_reset_fabric();
    logic [31:0] value;
    ahb_op_t first_access;
    longint release_cycle;
    queue_jobs(24, -1);
    wait_core_cycles(1200 + $urandom_range(400));
    pause_software();
    push_queue.delete();
    // Freeze the job queue, then leave jobs and completions queued across the reset
    set_slice_enable('0);
    wait_core_cycles(120);
    polling = 0;
    queue_jobs(3, -1);
    software_on = 1;
    wait_pushed();
    pause_software();
    wait_core_cycles($urandom_range(200));
    #($urandom_range(1999) / 1000.0);
    fabric_reset_cycle = cycle;
    fabric_rst_n = 1'b0;
    for (int i = active.size() - 1; i >= 0; i--) begin
      int j;
      j = active[i];
      if (jobs[j].state == JOB_QUEUED) begin
        jobs[j].state = JOB_DROPPED;
        release_addresses(j);
        active.delete(i);
      end
    end
    #(8.0 * fabric_period - 0.5);
    first_access = make_op(1'b0, REG_ID);
    ahb_queue.push_back(first_access);
    #(0.5);
    fabric_rst_n = 1'b1;
    release_cycle = cycle;
    ahb_wait(first_access.tag);
    if (result_error[first_access.tag] || result_data[first_access.tag] != ID_VALUE)
      fail($sformatf("ID read in the first cycle after the fabric reset gave %h", result_data[first_access.tag]));
    expect_read(REG_STATUS, 32'h0, 32'h0000_1F07);
    expect_read(REG_JOB_PAGE_LO, 32'h0);
    expect_read(REG_JOB_DIR, 32'h0);
    core_register_read(REG_SLICE_ENABLE, value);
    if (value != 32'h0) fail($sformatf("SLICE_ENABLE %h after a fabric reset, expected it kept", value));
    set_slice_enable(ALL_SLICES);
    polling = 1;
    software_on = 1;
    finish_after_fabric_reset(release_cycle);
    queue_jobs(8, -1);
    wait_all_done();
  endtask

  // Both resets together, reaching each cycle of a transfer across the clocks in turn.
  task automatic test_reset_both();
    logic [31:0] value;
    ahb_op_t op;
    ahb_op_t first_access;
    refusals_expected = 1;
    for (int step = 0; step < 12; step++) begin
      int kind;
      kind = step % 3;
      queue_jobs(3, -1);
      wait_core_cycles((step % 4 == 3) ? 560 + $urandom_range(700) : $urandom_range(300));
      pause_software();
      if (kind == 0) begin
        op = make_op(1'b1, REG_SLICE_ENABLE, 32'($urandom()));
      end else if (kind == 1) begin
        int j;
        j = new_job(pick_profile());
        expect_write(REG_JOB_PAGE_LO, jobs[j].page[31:0]);
        expect_write(REG_JOB_PAGE_HI, 32'(jobs[j].page[35:32]));
        expect_write(REG_JOB_SET, 32'(jobs[j].set));
        expect_write(REG_JOB_DIR, jobs[j].dir);
        jobs[j].state = JOB_QUEUED;
        jobs[j].optional = 1;
        own_addresses(j);
        active.push_back(j);
        op = make_op(1'b1, REG_JOB_PUSH, 32'($urandom()));
      end else begin
        op = make_op(1'b1, REG_CPL_POP, 32'($urandom()));
      end
      ahb_queue.push_back(op);
      while (!(ahb_hsel && ahb_htrans == HTRANS_NONSEQ && ahb_haddr == op.addr)) @(posedge fabric_clk);
      repeat (step) @(posedge fabric_clk);
      #($urandom_range(1999) / 1000.0);
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      #(8.0 * fabric_period - 0.5);
      first_access = make_op(1'b0, REG_ID);
      ahb_queue.push_back(first_access);
      #(0.5);
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
      ahb_wait(first_access.tag);
      if (result_error[first_access.tag] || result_data[first_access.tag] != ID_VALUE)
        fail($sformatf("ID read in the first cycle after both resets gave %h", result_data[first_access.tag]));
      wait_core_cycles(8);
      expect_read(REG_STATUS, 32'h0, 32'h001F_1F0C);
      core_register_read(REG_SLICE_ENABLE, value);
      if (value != 32'(ALL_SLICES)) fail($sformatf("SLICE_ENABLE %h after both resets", value));
      check_counters();
      software_on = 1;
    end
    queue_jobs(8, -1);
    wait_drain();
    wait_all_done();
    refusals_expected = 0;
  endtask

  task automatic lone_job(input int profile, output int j);
    j = new_job(profile);
    push_queue.push_back(j);
  endtask

  function automatic bit all_loaded(int list[4]);
    foreach (list[i]) if (jobs[list[i]].load_done < 0) return 0;
    return 1;
  endfunction

  task automatic test_aborts();
    int j;
    int probe_delay;
    int second;
    int buddy;
    int later;
    int other;
    int next;
    int pages[4];
    longint held;
    longint snoop_cycle;
    longint delta;
    latency_min = 20;
    latency_max = 20;
    request_stall_percent = 0;
    write_stall_percent = 0;
    return_pause_percent = 0;
    snoop_background_percent = 0;

    // Snoop while loading on each slice in turn, with the next page waiting in the other buffer: the
    // hit page stops its reads and ends with no sectors, the other page is kept.
    $display("%0d: %s", cycle, "Snoop while loading on each slice");
    for (int s = 0; s < SLICES; s++) begin
      set_slice_enable(SLICES'(1) << s);
      lone_job(PROFILE_2K, j);
      lone_job(PROFILE_1K, buddy);
      while (jobs[j].next_beat < 24) @(posedge core_clk);
      snoop_plan.push_back('{at: cycle + 1, page: jobs[j].page});
      wait_all_done();
      if (jobs[j].slice != s || jobs[buddy].slice != s) fail($sformatf("pages for slice %0d ran on %0d and %0d", s, jobs[j].slice, jobs[buddy].slice));
      if (jobs[j].outcome != OUTCOME_ABORTED || jobs[buddy].outcome > OUTCOME_KEPT_2K)
        fail($sformatf("slice %0d, snoop while loading: outcomes %0d and %0d", s, jobs[j].outcome, jobs[buddy].outcome));
    end
    set_slice_enable(SLICES'(1));

    // Probe: cycles from the accepted directory beat to the CAS on the port
    $display("%0d: %s", cycle, "Probe");
    lone_job(PROFILE_1K, j);
    wait_all_done();
    probe_delay = int'(jobs[j].cas_cycle - jobs[j].last_write);
    $display("abort probe: CAS %0d cycles after the directory beat", probe_delay);

    // Snoop landing 2..7 cycles before the CAS would be on the port, acknowledged in the next cycle
    $display("%0d: %s", cycle, "Snoop landing 2..7 cycles before the CAS would be on the port");
    tag_latency_min = 1;
    tag_latency_max = 1;
    for (int k = 2; k <= 7; k++) begin
      lone_job(PROFILE_1K, j);
      directory_hold_job = j;
      directory_release = 64'h7FFF_FFFF_FFFF_FFFF;
      while (!(wr_valid && wr_addr == {2'b00, jobs[j].dir})) @(posedge core_clk);
      held = cycle + 12;
      directory_release = held;
      snoop_cycle = held + probe_delay - k;
      snoop_plan.push_back('{at: snoop_cycle, page: jobs[j].page});
      wait_all_done();
      $display("snoop %0d cycles ahead of the CAS: outcome %0d, CAS %s", k, jobs[j].outcome,
               jobs[j].cas_seen ? $sformatf("%0d cycles after the snoop", jobs[j].cas_cycle - snoop_cycle) : "blocked");
      if (k <= 5 && !(jobs[j].cas_seen && jobs[j].cas_cycle == snoop_cycle + k && jobs[j].outcome == OUTCOME_CAS_FAILED))
        fail($sformatf("CAS due %0d cycles after a snoop: outcome %0d, expected the CAS then and outcome 4", k, jobs[j].outcome));
      if (k >= 6 && (jobs[j].cas_seen || jobs[j].outcome != OUTCOME_ABORTED))
        fail($sformatf("CAS due %0d cycles after a snoop: outcome %0d, expected no CAS and outcome 3", k, jobs[j].outcome));
      directory_hold_job = -1;
    end

    // Snoop around the acknowledge; each page reuses the entry of the one before
    $display("%0d: %s", cycle, "Snoop around the acknowledge");
    tag_latency_min = 10;
    tag_latency_max = 10;
    for (int offset = -2; offset <= 4; offset++) begin
      lone_job(PROFILE_1K, j);
      while (!jobs[j].cas_seen) @(posedge core_clk);
      snoop_plan.push_back('{at: cas_ack_cycle + offset, page: jobs[j].page});
      wait_all_done();
      if ((offset < 0) ? jobs[j].outcome != OUTCOME_CAS_FAILED : jobs[j].outcome > OUTCOME_KEPT_2K)
        fail($sformatf("snoop %0d cycles from the acknowledge: outcome %0d", offset, jobs[j].outcome));
    end

    // Gate of the broadcast register: the next page is snooped in every cycle while the engine goes idle
    $display("%0d: %s", cycle, "Gate of the broadcast register");
    tag_latency_min = 8;
    tag_latency_max = 40;
    next = new_job(PROFILE_ZERO);
    lone_job(PROFILE_ZERO, j);
    while (!jobs[j].cas_seen) @(posedge core_clk);
    for (int c = 0; c < 60; c++) snoop_plan.push_back('{at: cas_ack_cycle - 2 + longint'(c), page: jobs[next].page});
    wait_all_done();
    wait_core_cycles(100);
    push_queue.push_back(next);
    wait_all_done();
    if (jobs[next].outcome > OUTCOME_KEPT_2K) fail($sformatf("page snooped before it was queued ended %0d", jobs[next].outcome));

    // 32 raw lines, cut at 64 sectors with the write port held, then the gate case after a page with no CAS
    next = new_job(PROFILE_ZERO);
    lone_job(PROFILE_RAW, j);
    while (jobs[j].load_done < 0) @(posedge core_clk);
    write_hold_until = cycle + 400;
    for (int c = 0; c < 500; c++) snoop_plan.push_back('{at: cycle + 2 + longint'(c), page: jobs[next].page});
    wait_all_done();
    if (jobs[j].outcome != OUTCOME_NOT_KEPT || $countones(jobs[j].beats_written) > 32 || jobs[j].directory_written)
      fail($sformatf("page of raw lines: outcome %0d, %0d beats", jobs[j].outcome, $countones(jobs[j].beats_written)));
    wait_core_cycles(100);
    push_queue.push_back(next);
    wait_all_done();
    if (jobs[next].outcome > OUTCOME_KEPT_2K) fail($sformatf("page snooped before it was queued ended %0d", jobs[next].outcome));

    // Four pages in one slice, written together: the first CAS outstanding, the second pending, the
    // third on the pins and taken as a snoop on it lands, the fourth next.
    $display("%0d: %s", cycle, "Four pages in one slice");
    tag_latency_min = 60;
    tag_latency_max = 60;
    delta = 0;
    for (int round = 0; round < 9; round++) begin
      write_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int k = 0; k < 4; k++) lone_job(PROFILE_ZERO, pages[k]);
      while (!all_loaded(pages)) @(posedge core_clk);
      wait_core_cycles(300);
      write_hold_until = cycle + 1;
      while (!jobs[pages[0]].cas_seen) @(posedge core_clk);
      if (round > 0) begin
        snoop_cycle = cas_ack_cycle + delta + longint'(round) - 7;
        snoop_plan.push_back('{at: snoop_cycle, page: jobs[pages[2]].page});
      end else begin
        held = cas_ack_cycle;
        while (!jobs[pages[1]].cas_seen) @(posedge core_clk);
        delta = jobs[pages[1]].cas_cycle - held;
        $display("pending CAS on the port %0d cycles after the acknowledge", delta);
      end
      wait_all_done();
      if (round > 0)
        $display("snoop %0d cycles from the pending CAS leaving: CAS of the other pages at %0d, %0d and %0d", round - 7,
                 jobs[pages[0]].cas_cycle - snoop_cycle, jobs[pages[1]].cas_cycle - snoop_cycle, jobs[pages[3]].cas_cycle - snoop_cycle);
      if (round > 0 && (jobs[pages[2]].outcome != OUTCOME_ABORTED || jobs[pages[2]].cas_seen))
        fail($sformatf("page snooped %0d cycles from the pending CAS leaving: outcome %0d", round - 7, jobs[pages[2]].outcome));
      foreach (pages[k])
        if (k != 2 && jobs[pages[k]].outcome > OUTCOME_KEPT_2K)
          fail($sformatf("page %0d of four written together ended %0d", k, jobs[pages[k]].outcome));
    end

    // Pending CAS behind another slice's CAS held for up to 250 cycles
    $display("%0d: %s", cycle, "Pending CAS behind another slice's CAS held for up to 250 cycles");
    tag_latency_min = 20;
    tag_latency_max = 20;
    set_slice_enable(SLICES'(2));
    lone_job(PROFILE_ZERO, other);
    while (jobs[other].first_request < 0) @(posedge core_clk);
    set_slice_enable(SLICES'(1));
    lone_job(PROFILE_ZERO, j);
    ack_hold_job = other;
    while (!jobs[other].cas_seen) @(posedge core_clk);
    while (!jobs[j].directory_written && jobs[j].state != JOB_DONE) @(posedge core_clk);
    snoop_plan.push_back('{at: cycle + probe_delay + 4, page: jobs[j].page});
    while (jobs[j].state != JOB_DONE && cycle < jobs[other].cas_cycle + 245) @(posedge core_clk);
    if (jobs[j].state != JOB_DONE || !cas_busy) fail("page dropped from the pending register not completed before the other acknowledge");
    ack_hold_job = -1;
    wait_all_done();
    if (jobs[j].outcome != OUTCOME_ABORTED || jobs[j].cas_seen || jobs[other].outcome > OUTCOME_KEPT_2K)
      fail($sformatf("pending CAS behind another slice's: outcomes %0d and %0d", jobs[j].outcome, jobs[other].outcome));

    // Snoop while loading with returns held at the port, then the next page in that buffer
    $display("%0d: %s", cycle, "Snoop while loading with returns held at the port");
    latency_min = 180;
    latency_max = 200;
    burst_percent = 3;
    for (int round = 0; round < 2; round++) begin
      bit held_return;
      lone_job(PROFILE_2K, j);
      lone_job(PROFILE_1K, buddy);
      lone_job(PROFILE_2K, later);
      held_return = 0;
      while (!held_return && jobs[j].beats_returned < 56) begin
        @(posedge core_clk);
        held_return = jobs[j].next_beat >= 16 + 24 * round && rd_ret_valid && !rd_ret_ready && l2_front.job == j;
      end
      snoop_plan.push_back('{at: cycle + 1, page: jobs[j].page});
      wait_all_done();
      $display("snoop while loading, %s: outcome %0d", held_return ? "return held at the port" : "no return held", jobs[j].outcome);
      if (!held_return) fail("no return of the loading page held at the port");
      if (jobs[j].outcome != OUTCOME_ABORTED) fail($sformatf("page snooped while loading ended with outcome %0d", jobs[j].outcome));
    end
    $display("returns: %0d within four cycles of the one before, %0d cycles held at the port", close_returns, backpressure_cycles);
    latency_min = 20;
    latency_max = 40;

    // Snoop while encoding
    $display("%0d: %s", cycle, "Snoop while encoding");
    lone_job(PROFILE_2K, j);
    while (jobs[j].load_done < 0) @(posedge core_clk);
    snoop_plan.push_back('{at: cycle + 40, page: jobs[j].page});
    wait_all_done();
    if (jobs[j].outcome != OUTCOME_ABORTED) fail($sformatf("page snooped while encoding ended with outcome %0d", jobs[j].outcome));

    // Snoop during the write-out
    $display("%0d: %s", cycle, "Snoop during the write-out");
    lone_job(PROFILE_2K, j);
    while (jobs[j].beats_written == '0) @(posedge core_clk);
    snoop_plan.push_back('{at: cycle + 2, page: jobs[j].page});
    wait_all_done();
    if (jobs[j].outcome != OUTCOME_ABORTED && jobs[j].outcome != OUTCOME_CAS_FAILED)
      fail($sformatf("page snooped during write-out ended with outcome %0d", jobs[j].outcome));

    // Snoop during the write-out with the write port held: nothing of the page after its completion
    $display("%0d: %s", cycle, "Snoop during the write-out with the write port held");
    lone_job(PROFILE_2K, j);
    while (jobs[j].beats_written == '0) @(posedge core_clk);
    write_hold_until = cycle + 300;
    snoop_plan.push_back('{at: cycle + 2, page: jobs[j].page});
    wait_all_done();
    if (jobs[j].outcome != OUTCOME_ABORTED) fail($sformatf("page snooped with the write port held ended %0d", jobs[j].outcome));

    // Duplicated job in one slice with a snoop on it
    $display("%0d: %s", cycle, "Duplicated job in one slice with a snoop on it");
    lone_job(PROFILE_1K, j);
    second = new_job(PROFILE_1K, j);
    push_queue.push_back(second);
    while (jobs[second].first_request < 0) @(posedge core_clk);
    snoop_plan.push_back('{at: cycle + 3, page: jobs[j].page});
    wait_all_done();
    if (jobs[j].outcome != OUTCOME_ABORTED || jobs[second].outcome != OUTCOME_ABORTED)
      fail($sformatf("duplicated page under a snoop ended with outcomes %0d and %0d", jobs[j].outcome, jobs[second].outcome));

    // Duplicated job with no snoop: the second compare fails
    $display("%0d: %s", cycle, "Duplicated job with no snoop");
    lone_job(PROFILE_1K, j);
    second = new_job(PROFILE_1K, j);
    push_queue.push_back(second);
    wait_all_done();
    $display("duplicated page: outcomes %0d and %0d", jobs[j].outcome, jobs[second].outcome);

    // Snoops on random jobs of a stream over all slices
    $display("%0d: %s", cycle, "Snoops on random jobs of a stream over all slices");
    set_slice_enable(ALL_SLICES);
    latency_min = 12;
    latency_max = 90;
    request_stall_percent = 10;
    write_stall_percent = 10;
    snoop_hit_per_mille = 12;
    queue_jobs(16, -1);
    wait_all_done();
    snoop_hit_per_mille = 0;
    burst_percent = 0;
  endtask

  task automatic test_stray();
    wait_drain();
    stray_returns = 1;
    stray_acks = 1;
    wait_core_cycles(300);
    queue_jobs(14, -1);
    wait_all_done();
    wait_core_cycles(200);
    for (int k = 0; k < 40 && (stray_return_count < 5 || stray_ack_count < 5); k++) wait_core_cycles(100);
    stray_returns = 0;
    stray_acks = 0;
    $display("stray returns %0d, stray acknowledges %0d", stray_return_count, stray_ack_count);
    if (stray_return_count < 5 || stray_ack_count < 5) fail("too few stray returns or acknowledges");
  endtask

  task automatic test_queues();
    logic [31:0] value;
    bit error;
    int refused;
    int held_count;
    int behind[$];
    bit slices_used[int];
    burst_percent = 2;
    set_slice_enable('0);
    expect_read(REG_CPL_LO, 32'h0);
    expect_read(REG_CPL_HI, 32'h0);
    expect_write(REG_CPL_POP, 32'h0);
    polling = 0;
    queue_jobs(16, -1);
    wait_pushed();
    expect_read(REG_STATUS, 32'h0000_1004, 32'h001F_1F0E);
    // A seventeenth push gets ERROR and is not queued
    refusals_expected = 1;
    push_depth = 17;
    refused = new_job(PROFILE_1K);
    push_queue.push_back(refused);
    wait_pushed();
    if (jobs[refused].state != JOB_REFUSED) fail("push to a full job queue gave OKAY");
    refusals_expected = 0;
    push_depth = 16;
    set_slice_enable(ALL_SLICES);
    // Completions pile up unread until the queue is full and slices hold theirs
    for (int k = 0; k < 6; k++) push_queue.push_back(new_job(pick_profile()));
    for (int tries = 0; tries < 400; tries++) begin
      ahb_read(REG_STATUS, value, error);
      if (value[20:16] == 5'd16) break;
      wait_core_cycles(50);
    end
    if (value[20:16] != 5'd16 || !value[3]) fail($sformatf("completion queue never full: STATUS %h", value));
    wait_core_cycles(1500);
    expect_read(REG_STATUS, 32'h0010_0008, 32'h001F_0008);
    polling = 1;
    wait_all_done();
    if (completions != 22) fail($sformatf("%0d completions, expected 22", completions));

    // Write port held until the slices' rings fill, then mostly not ready, so that the packers stall on
    // full rings for long spells and page ends (on a last line with no sectors, or after a cut at 64
    // sectors) wait there while the next page's first line is read
    $display("%0d: %s", cycle, "Write port held until the rings fill");
    burst_percent = 0;
    write_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    stream.delete();
    for (int k = 0; k < 3 * SLICES; k++) begin
      int j;
      j = new_job((k / SLICES == 1) ? PROFILE_OVER : PROFILE_FULL_2K);
      if (k / SLICES != 1) zero_last_line(j);
      stream.push_back(j);
      push_queue.push_back(j);
    end
    wait_core_cycles(2000);
    if (!wr_valid) fail("no write offered after 2000 cycles with the write port held");
    write_hold_until = cycle + 1;
    write_stall_percent = 85;
    wait_all_done();
    write_stall_percent = 10;

    // Completions left unread until every slice holds all the pages that its entries allow (1 KB
    // pages, with 2 KB ones queued behind). One record a slice is then read, so that each slice takes
    // a 2 KB page, and the rest are read once those pages have ended. A record held in a slice must
    // keep its own sector count while later pages of that slice end.
    $display("%0d: %s", cycle, "Every tracker entry in use");
    polling = 0;
    queue_jobs(16 + 15 * SLICES, PROFILE_1K);
    behind.delete();
    for (int k = 0; k < SLICES; k++) begin
      behind.push_back(new_job(PROFILE_2K));
      push_queue.push_back(behind[k]);
    end
    held_count = -1;
    for (int tries = 0; tries < 100; tries++) begin
      wait_core_cycles(600);
      ahb_read(REG_STATUS, value, error);
      if (!error && value[20:16] == 5'd16 && int'(value[12:8]) == held_count && push_queue.size() == 0) break;
      held_count = error ? -1 : int'(value[12:8]);
    end
    $display("entries full: STATUS %h, %0d jobs taken", value, 16 + 16 * SLICES - int'(value[12:8]));
    if (value[20:16] != 5'd16 || push_queue.size() != 0) fail($sformatf("engine never filled: STATUS %h", value));
    core_register_read(REG_ENGINE_STATUS, value);
    if (value[SLICES-1:0] != ALL_SLICES) fail($sformatf("slices idle with their completions held: %b", value[SLICES-1:0]));
    pops_allowed = SLICES;
    for (int tries = 0; tries < 60 && !all_written(behind); tries++) wait_core_cycles(100);
    if (!all_written(behind)) fail("2 KB pages queued behind the held records never wrote their directories");
    polling = 1;
    wait_all_done();
    foreach (behind[k]) slices_used[jobs[behind[k]].slice] = 1;
    if (slices_used.size() != SLICES) fail($sformatf("2 KB pages queued behind ran on %0d slices", slices_used.size()));
  endtask

  function automatic bit all_written(int list[$]);
    foreach (list[i]) if (!jobs[list[i]].directory_written) return 0;
    return 1;
  endfunction

  // A last line of zeros, stored raw, gives a page end with no words behind it.
  function automatic void zero_last_line(int j);
    job_lines[j][31] = '0;
    job_metas[j][31] = 7'h7C;
    pack_page(job_lines[j], job_metas[j], job_results[j]);
  endfunction

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] pattern;
    bit error;
    ahb_op_t ops[$];
    other_waits = 1;
    expect_read(REG_ID, ID_VALUE);
    expect_write(REG_ID, 32'hFFFF_FFFF);
    expect_read(REG_ID, ID_VALUE);

    // Job registers
    pattern = $urandom();
    expect_write(REG_JOB_PAGE_LO, pattern);
    expect_read(REG_JOB_PAGE_LO, pattern);
    expect_write(REG_JOB_PAGE_HI, 32'hFFFF_FFFF);
    expect_read(REG_JOB_PAGE_HI, 32'h0000_000F);
    expect_write(REG_JOB_SET, 32'hFFFF_FFFF);
    expect_read(REG_JOB_SET, 32'h3FFF_FFFF);
    pattern = $urandom();
    expect_write(REG_JOB_DIR, pattern);
    expect_read(REG_JOB_DIR, pattern);
    expect_read(REG_JOB_PUSH, 32'h0);
    expect_read(REG_CPL_POP, 32'h0);

    // Back to back: write then read of one register, read then write then read
    pattern = $urandom();
    ops.push_back(make_op(1'b1, REG_JOB_PAGE_LO, pattern));
    ops.push_back(make_op(1'b0, REG_JOB_PAGE_LO));
    ops.push_back(make_op(1'b1, REG_JOB_DIR, ~pattern));
    ops.push_back(make_op(1'b0, REG_JOB_DIR));
    ops.push_back(make_op(1'b0, REG_ID));
    ops.push_back(make_op(1'b1, REG_JOB_PAGE_LO, 32'h1234_5678));
    ops.push_back(make_op(1'b0, REG_JOB_PAGE_LO));
    // IDLE with HSEL, and BUSY between beats of a burst
    ops.push_back(make_op(1'b0, REG_JOB_PAGE_LO, 32'h0, 3'b010, HTRANS_IDLE));
    ops.push_back(make_op(1'b0, REG_JOB_PAGE_LO, 32'h0, 3'b010, HTRANS_NONSEQ));
    ops.push_back(make_op(1'b0, REG_JOB_PAGE_HI, 32'h0, 3'b010, HTRANS_BUSY));
    ops.push_back(make_op(1'b0, REG_JOB_PAGE_HI, 32'h0, 3'b010, HTRANS_SEQ));
    ops.push_back(make_op(1'b0, REG_JOB_SET, 32'h0, 3'b010, HTRANS_BUSY));
    ops.push_back(make_op(1'b0, REG_JOB_SET, 32'h0, 3'b010, HTRANS_BUSY));
    ops.push_back(make_op(1'b0, REG_JOB_SET, 32'h0, 3'b010, HTRANS_SEQ));
    ops.push_back(make_op(1'b1, REG_JOB_DIR, 32'h0, 3'b010, HTRANS_IDLE));
    foreach (ops[i]) ahb_queue.push_back(ops[i]);
    ahb_wait(ops[ops.size() - 1].tag);
    if (result_data[ops[1].tag] != pattern) fail("read right after a write missed the write");
    if (result_data[ops[3].tag] != ~pattern) fail("second back-to-back read wrong");
    if (result_data[ops[4].tag] != ID_VALUE) fail("ID read in a back-to-back run wrong");
    if (result_data[ops[6].tag] != 32'h1234_5678) fail("third back-to-back read wrong");
    if (result_data[ops[8].tag] != 32'h1234_5678) fail("NONSEQ read before BUSY wrong");
    if (result_data[ops[10].tag] != 32'h0000_000F) fail("SEQ read after BUSY wrong");
    if (result_data[ops[13].tag] != 32'h3FFF_FFFF) fail("SEQ read after two BUSY wrong");
    foreach (ops[i]) if (result_error[ops[i].tag]) fail("back-to-back transfer gave ERROR");
    expect_read(REG_JOB_DIR, ~pattern);

    // Wait states: core-side registers, and another slave holding HREADY low
    expect_read(REG_SLICE_ENABLE, 32'(ALL_SLICES));
    expect_write(REG_SLICE_ENABLE, 32'h0000_015A);
    expect_read(REG_SLICE_ENABLE, 32'h0000_005A);
    expect_write(REG_SLICE_ENABLE, 32'(ALL_SLICES));
    ops.delete();
    for (int k = 0; k < 6; k++) begin
      ops.push_back(make_op(1'b0, 12'h800, 32'h0, 3'b010, HTRANS_NONSEQ, 1'b0));
      ops.push_back(make_op(k % 2 == 1, REG_JOB_PAGE_LO, 32'hA5A5_0000 + 32'(k)));
      ops.push_back(make_op(1'b0, REG_PAGES_DONE));
    end
    ops.push_back(make_op(1'b0, REG_JOB_PAGE_LO));
    // An ERROR followed at once by good transfers
    ops.push_back(make_op(1'b0, 12'h030));
    ops.push_back(make_op(1'b0, REG_ID));
    ops.push_back(make_op(1'b1, 12'h034, 32'h0));
    ops.push_back(make_op(1'b1, REG_JOB_PAGE_LO, 32'hCAFE_0001));
    foreach (ops[i]) ahb_queue.push_back(ops[i]);
    ahb_wait(ops[ops.size() - 1].tag);
    for (int i = 0; i < 19; i++) if (ops[i].sel && result_error[ops[i].tag]) fail("transfer next to another slave's wait states gave ERROR");
    if (result_data[ops[18].tag] != 32'hA5A5_0005) fail("write after another slave's wait states lost");
    if (result_data[ops[2].tag] != 32'h0) fail("PAGES_DONE not zero before any job");
    if (!result_error[ops[19].tag] || !result_error[ops[21].tag]) fail("unmapped offset in a run gave OKAY");
    if (result_error[ops[20].tag] || result_data[ops[20].tag] != ID_VALUE) fail("read after an ERROR wrong");
    expect_read(REG_JOB_PAGE_LO, 32'hCAFE_0001);
    $display("longest wait: %0d fabric cycles", longest_wait);

    // ERROR cases
    expect_error(make_op(1'b0, 12'h028));
    expect_error(make_op(1'b1, 12'h03C, 32'h1));
    expect_error(make_op(1'b0, 12'h050));
    expect_error(make_op(1'b0, 12'hFFC));
    expect_error(make_op(1'b0, REG_ID, 32'h0, 3'b000));
    expect_error(make_op(1'b1, REG_JOB_DIR, 32'h0, 3'b001));
    expect_error(make_op(1'b0, REG_STATUS, 32'h0, 3'b011));
    expect_error(make_op(1'b0, 12'h001));
    expect_error(make_op(1'b1, 12'h00A, 32'h0));
    expect_error(make_op(1'b0, 12'h042));

    // Core in reset: core-side and queue accesses get ERROR, fabric registers still answer
    wait_drain();
    ahb_queue.push_back(make_op(1'b0, REG_ENGINE_STATUS));
    @(posedge fabric_clk);
    core_rst_n = 1'b0;
    wait_core_cycles(40);
    expect_read(REG_STATUS, 32'h3, 32'h3);
    expect_error(make_op(1'b0, REG_SLICE_ENABLE));
    expect_error(make_op(1'b1, REG_SLICE_ENABLE, 32'h1));
    expect_error(make_op(1'b0, REG_PAGES_DONE));
    expect_error(make_op(1'b0, REG_ENGINE_STATUS));
    expect_error(make_op(1'b1, REG_JOB_PUSH, 32'h0));
    expect_error(make_op(1'b0, REG_CPL_LO));
    expect_error(make_op(1'b0, REG_CPL_HI));
    expect_error(make_op(1'b1, REG_CPL_POP, 32'h0));
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_JOB_PAGE_LO, 32'hCAFE_0001);
    // A core-side access in flight as the reset ends, then one in the first cycle after
    ahb_queue.push_back(make_op(1'b0, REG_SLICE_ENABLE));
    @(posedge fabric_clk);
    #(0.3);
    core_rst_n = 1'b1;
    ahb_read(REG_SLICE_ENABLE, value, error);
    if (!error && value != 32'(ALL_SLICES)) fail($sformatf("SLICE_ENABLE %h in the first cycle after the core reset", value));
    core_register_read(REG_SLICE_ENABLE, value);
    if (value != 32'(ALL_SLICES)) fail($sformatf("SLICE_ENABLE %h after the core reset", value));
    expect_read(REG_STATUS, 32'h1, 32'h3);
    expect_write(REG_STATUS, 32'h0);
    expect_read(REG_STATUS, 32'h1, 32'h3);
    expect_write(REG_STATUS, 32'h1);
    expect_read(REG_STATUS, 32'h0, 32'h3);

    // One job through the engine after it all
    queue_jobs(1, PROFILE_1K);
    software_on = 1;
    wait_drain();
    wait_all_done();
    $display("AHB: %0d ERROR responses checked", ahb_errors_seen);
  endtask

  // MAIN
  initial begin
    for (int i = 0; i < 128; i++) id_busy[i] = 0;
    for (int i = 0; i < 8; i++) outcome_count[i] = 0;
    address_op = idle_op();
    data_op = idle_op();
    set_bases();
    case (test_name)
      "workload": watchdog_ns = 30000.0;
      "reset_both", "queues": watchdog_ns = 40000.0;
      "aborts": watchdog_ns = 60000.0;
      default: watchdog_ns = 25000.0;
    endcase
    power_up_resets();
    software_on = test_name != "ahb";
    case (test_name)
      "workload": begin
        test_workload(-1, 72, 1);
        full_load_window();
      end
      "worst2k": test_workload(PROFILE_FULL_2K, 72, 0);
      "partial": test_partial();
      "idle": test_idle();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "aborts": test_aborts();
      "stray": test_stray();
      "queues": test_queues();
      "ahb": test_ahb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_quiet();
    $display("test %s: %0d jobs, %0d completions, outcomes 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d, %0d CAS (%0d failed), %0d snoops, %0d cycles",
             test_name, job_total, completions, outcome_count[0], outcome_count[1], outcome_count[2], outcome_count[3],
             outcome_count[4], cas_count, cas_fail_count, snoop_count, cycle);
    finish_bench();
  end

endmodule
