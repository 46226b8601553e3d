`timescale 1ns/1ps

module rce_slice_tb;
  import rce_bench_pkg::*;

  localparam int ENTRIES = 16;
  localparam int MAX_JOBS = 200;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic rr_valid = 1'b0;
  logic rr_cte = 1'b0;
  logic rr_buf = 1'b0;
  logic [5:0] rr_beat = '0;
  logic [6:0] rr_meta = '0;
  logic [511:0] rr_data = '0;
  logic sq_assign_valid = 1'b0;
  logic sq_assign_buf = 1'b0;
  logic [35:0] sq_assign_page = '0;
  logic [29:0] sq_assign_set = '0;
  logic [31:0] sq_assign_dir = '0;
  logic [1:0] sq_buf_done;
  logic [1:0] sq_buf_abort;
  logic sq_entry_avail;
  logic sq_busy;
  logic sq_cpl_valid;
  logic [35:0] sq_cpl_page;
  logic [2:0] sq_cpl_outcome;
  logic [6:0] sq_cpl_sectors;
  logic sq_cpl_grant = 1'b0;
  logic sn_valid = 1'b0;
  logic [35:0] sn_page = '0;
  logic wo_valid;
  logic [33:0] wo_addr;
  logic [1:0] wo_sector_en;
  logic [511:0] wo_data;
  logic wo_grant = 1'b0;
  logic wo_done = 1'b0;
  logic ts_req_valid;
  logic [3:0] ts_req_entry;
  logic [35:0] ts_req_page;
  logic [63:0] ts_req_old;
  logic [63:0] ts_req_new;
  logic ts_grant = 1'b0;
  logic [15:0] ts_abort;
  logic ts_answer_valid = 1'b0;
  logic [3:0] ts_answer_entry = '0;
  logic ts_answer_issued = 1'b0;
  logic ts_ack_valid = 1'b0;
  logic [3:0] ts_ack_entry = '0;
  logic ts_ack_ok = 1'b0;
  logic ts_free_valid;
  logic [3:0] ts_free_entry;

  rce_slice dut (.*);

  // RUN CONTROL
  string test_name = "pages";
  int errors = 0;
  real period = 0.909;
  longint cycle = 0;
  bit running = 0;
  bit trace = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
  endfunction

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    real high;
    int seed;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", period));
    high = $floor(period * 500.0) / 1000.0;
    forever begin
      #(period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #(60000.0);
    fail($sformatf("watchdog: test %s did not end", test_name));
    finish_bench();
  end

  // JOBS
  typedef struct {
    logic [35:0] page;
    logic [29:0] set;
    logic [31:0] dir;
    logic [63:0] cte;
    int buffer;
    int entry;
    bit assigned;
    longint assign_cycle;
    longint loaded_cycle;
    longint end_cycle;
    bit buffer_done;
    bit buffer_aborted;
    longint hit_cycle;
    bit hit_while_loading;
    bit answered;
    bit issued;
    bit cas_requested;
    bit acked;
    bit ack_ok;
    logic [31:0] beats_written;
    bit directory_written;
    int granted;
    int done;
    bit completed;
    int outcome;
    int sectors;
    bit freed;
  } job_t;

  job_t jobs[MAX_JOBS];
  page_lines_t job_lines[MAX_JOBS];
  page_meta_t job_metas[MAX_JOBS];
  page_result_t job_results[MAX_JOBS];
  int job_total = 0;
  int owner[logic [33:0]];
  int beyond[logic [33:0]];
  logic [29:0] set_base;
  logic [31:0] dir_base;

  function automatic int sector_beats(int total);
    return (total + 1) / 2;
  endfunction

  function automatic int add_job(input page_lines_t lines, input page_meta_t metas, input int same_as = -1);
    int index;
    index = job_total++;
    if (index >= MAX_JOBS) $fatal(1, "bench job table is full");
    jobs[index] = '{page: '0, set: '0, dir: '0, cte: '0, buffer: -1, entry: -1, assigned: 0, assign_cycle: -1,
                    loaded_cycle: -1, end_cycle: -1, buffer_done: 0, buffer_aborted: 0, hit_cycle: -1,
                    hit_while_loading: 0, answered: 0, issued: 0, cas_requested: 0, acked: 0, ack_ok: 0,
                    beats_written: '0, directory_written: 0, granted: 0, done: 0, completed: 0, outcome: -1,
                    sectors: -1, freed: 0};
    jobs[index].page = (same_as >= 0) ? jobs[same_as].page : {4'($urandom()), 32'($urandom())};
    jobs[index].set = set_base + 30'(4 * index);
    jobs[index].dir = dir_base + 32'(index);
    jobs[index].cte = {$urandom(), $urandom()};
    job_lines[index] = lines;
    job_metas[index] = metas;
    pack_page(lines, metas, job_results[index]);
    // Sets are 4 KB apart, so a write past a page's 2 KB lands in a guard band.
    for (int j = 0; j < 32; j++) owner[34'(jobs[index].set) * 16 + 34'(j)] = index;
    for (int j = 32; j < 64; j++) beyond[34'(jobs[index].set) * 16 + 34'(j)] = index;
    owner[{2'b00, jobs[index].dir}] = index;
    return index;
  endfunction

  function automatic int new_job(int profile);
    page_lines_t lines;
    page_meta_t metas;
    make_page(profile, lines, metas);
    return add_job(lines, metas);
  endfunction

  // MODEL SETTINGS
  int grant_stall_percent = 20;
  int done_delay_max = 8;
  int ack_fail_percent = 10;
  int feed_gap_percent = 20;
  int cpl_stall_percent = 20;
  bit hold_issue = 0;
  int ack_latency_min = 8;
  int ack_latency_max = 40;
  int ack_fail_entry = -1;
  int take_stall_percent = 10;
  longint take_from = 0;
  bit grant_hold = 0;
  bit cpl_hold = 0;

  // SEQUENCER MODEL
  int assign_queue[$];
  int buffer_job[2] = '{-1, -1};
  int feed_item[2] = '{0, 0};
  int feed_hold[2] = '{65, 65};
  longint feed_ready[2] = '{0, 0};
  longint buffer_free_at[2] = '{0, 0};
  longint next_feed = 0;
  longint last_assign = -100;
  longint last_free = -100;
  int frees_owed = 0;
  int feed_turn = 0;
  int entry_job[ENTRIES];
  longint entry_assigned[ENTRIES];
  longint entry_freed[ENTRIES];
  bit entry_hit[ENTRIES];
  int low_free_run = 0;
  int high_free_run = 0;

  // WRITE-OUT ARBITER MODEL
  int wo_block = 0;
  int done_queue_job[$];
  longint done_queue_at[$];

  // SWAP UNIT MODEL
  bit aborted[ENTRIES];
  bit issued[ENTRIES];
  int ts_block = 0;
  bit pending_valid = 0;
  int pending_entry;
  bit cas_outstanding = 0;
  int cas_entry;
  int cas_job;
  longint cas_ack_at;
  int answer_entry[$];
  bit answer_issued[$];
  bit answer_owed[ENTRIES];
  longint answer_at[ENTRIES];
  bit taken[ENTRIES];
  longint shown_until[ENTRIES];
  longint withdraw_after[ENTRIES];

  // COMPLETION MODEL
  int cpl_block = 0;

  // HELD OUTPUTS
  bit beat_shown = 0;
  logic [547:0] beat_payload;
  bit record_shown = 0;
  logic [45:0] record_payload;
  bit request_shown = 0;
  bit prior_request_valid = 0;
  logic [3:0] prior_request_entry;
  logic [167:0] request_payload;
  bit payload_check = 0;
  logic [163:0] payload_held;

  // SNOOPS
  typedef struct {
    longint at;
    logic [35:0] page;
  } snoop_t;
  snoop_t snoop_plan[$];
  logic [35:0] snoop_seen[longint];
  int hit_count = 0;

  function automatic int free_entries();
    int count;
    count = 0;
    for (int e = 0; e < ENTRIES; e++) if (entry_job[e] < 0) count++;
    return count;
  endfunction

  function automatic int lowest_free_entry();
    for (int e = 0; e < ENTRIES; e++) if (entry_job[e] < 0) return e;
    return -1;
  endfunction

  // SAMPLING
  function automatic void check_abort_mask();
    logic [35:0] page;
    bit snooped;
    snooped = snoop_seen.exists(cycle - 2);
    page = snooped ? snoop_seen[cycle - 2] : '0;
    for (int e = 0; e < ENTRIES; e++) begin
      int j;
      bit must;
      bit may;
      j = entry_job[e];
      // An entry whose outcome is decided no longer compares.
      must = snooped && j >= 0 && jobs[j].page == page && !entry_hit[e] && entry_assigned[e] + 3 <= cycle - 2 &&
             !jobs[j].acked && !(jobs[j].buffer_done && !job_results[j].kept) && !jobs[j].answered;
      may = must || (snooped && j >= 0 && jobs[j].page == page && !entry_hit[e]);
      if (must && !ts_abort[e]) fail($sformatf("snoop on page %h two cycles ago missed entry %0d", page, e));
      if (ts_abort[e] && !may) fail($sformatf("abort of entry %0d with no new hit", e));
      if (ts_abort[e] && j >= 0) begin
        entry_hit[e] = 1;
        hit_count++;
        if (jobs[j].hit_cycle < 0) begin
          jobs[j].hit_cycle = cycle;
          jobs[j].hit_while_loading = feed_item[jobs[j].buffer] < 65 && buffer_job[jobs[j].buffer] == j;
        end
      end
    end
  endfunction

  function automatic void take_beat();
    int j;
    int beat;
    string verdict;
    if (!owner.exists(wo_addr)) begin
      if (beyond.exists(wo_addr))
        fail($sformatf("write-out beat to %h, past the 2 KB set of page %h", wo_addr, jobs[beyond[wo_addr]].page));
      else fail($sformatf("write-out beat to %h that no page in flight owns", wo_addr));
      return;
    end
    j = owner[wo_addr];
    if (!jobs[j].assigned || jobs[j].completed) fail($sformatf("write-out beat of page %h outside its life", jobs[j].page));
    jobs[j].granted++;
    done_queue_job.push_back(j);
    done_queue_at.push_back(cycle + 2 + $urandom_range(done_delay_max));
    if (wo_addr == {2'b00, jobs[j].dir}) begin
      if (!job_results[j].kept) fail($sformatf("directory beat for page %h, which does not fit", jobs[j].page));
      if (wo_sector_en != 2'b11) fail($sformatf("directory beat with enables %b", wo_sector_en));
      if (wo_data != job_results[j].directory)
        fail($sformatf("directory of page %h is %h, expected %h", jobs[j].page, wo_data[127:0], job_results[j].directory[127:0]));
      if ($countones(jobs[j].beats_written) != sector_beats(job_results[j].total))
        fail($sformatf("directory of page %h before its last sector beat", jobs[j].page));
      if (jobs[j].directory_written) fail($sformatf("directory of page %h twice", jobs[j].page));
      jobs[j].directory_written = 1;
      return;
    end
    beat = int'(wo_addr - 34'(jobs[j].set) * 16);
    if (jobs[j].beats_written[beat]) fail($sformatf("sector beat %0d of page %h twice", beat, jobs[j].page));
    else if (beat != $countones(jobs[j].beats_written))
      fail($sformatf("sector beat %0d of page %h after %0d beats, out of order", beat, jobs[j].page, $countones(jobs[j].beats_written)));
    if (jobs[j].directory_written) fail($sformatf("sector beat %0d of page %h after its directory", beat, jobs[j].page));
    jobs[j].beats_written[beat] = 1'b1;
    verdict = beat_verdict(job_results[j], beat, wo_sector_en, wo_data, jobs[j].hit_cycle >= 0);
    if (verdict != "") fail($sformatf("page %h: %s", jobs[j].page, verdict));
  endfunction

  function automatic void take_cas_request();
    int j;
    int e;
    e = int'(ts_req_entry);
    j = entry_job[e];
    if (j < 0 || jobs[j].page != ts_req_page) begin
      fail($sformatf("CAS request for entry %0d page %h, which holds no such page", e, ts_req_page));
      return;
    end
    if (jobs[j].cas_requested) fail($sformatf("second CAS request of page %h taken", ts_req_page));
    if (!job_results[j].kept) fail($sformatf("CAS request for page %h, which does not fit", ts_req_page));
    if (ts_req_old != jobs[j].cte) fail($sformatf("CAS old %h, expected %h", ts_req_old, jobs[j].cte));
    if (ts_req_new != cte_of(jobs[j].dir, jobs[j].set, job_results[j].total))
      fail($sformatf("CAS new %h, expected %h", ts_req_new, cte_of(jobs[j].dir, jobs[j].set, job_results[j].total)));
    if (!jobs[j].directory_written || jobs[j].done != jobs[j].granted)
      fail($sformatf("CAS request of page %h before its beats were done", ts_req_page));
    jobs[j].cas_requested = 1;
  endfunction

  function automatic void take_completion();
    int j;
    int e;
    int total;
    j = -1;
    for (e = 0; e < ENTRIES; e++)
      if (entry_job[e] >= 0 && jobs[entry_job[e]].page == sq_cpl_page && !jobs[entry_job[e]].completed) begin
        j = entry_job[e];
        if (jobs[j].issued ? jobs[j].acked : (jobs[j].answered || !job_results[j].kept)) break;
      end
    if (j < 0) begin
      fail($sformatf("completion of page %h, which is in no entry", sq_cpl_page));
      return;
    end
    total = job_results[j].total;
    jobs[j].completed = 1;
    jobs[j].outcome = int'(sq_cpl_outcome);
    jobs[j].sectors = int'(sq_cpl_sectors);
    if (jobs[j].done != jobs[j].granted) fail($sformatf("completion of page %h with beats not yet done", sq_cpl_page));
    // An aborted page reports the count at which packing stopped, so none when it never left loading.
    if (sq_cpl_outcome == 3'd3 && int'(sq_cpl_sectors) > total)
      fail($sformatf("aborted page %h: sectors %0d, more than its %0d", sq_cpl_page, sq_cpl_sectors, total));
    if (sq_cpl_outcome == 3'd3 && jobs[j].hit_while_loading && sq_cpl_sectors != 7'd0)
      fail($sformatf("page %h aborted while loading: sectors %0d", sq_cpl_page, sq_cpl_sectors));
    if (wo_valid && owner.exists(wo_addr) && owner[wo_addr] == j)
      fail($sformatf("completion of page %h with a beat of it held on wo_valid", sq_cpl_page));
    if (jobs[j].issued) begin
      if (!jobs[j].acked) fail($sformatf("completion of page %h before its acknowledge", sq_cpl_page));
      else if (jobs[j].ack_ok && sq_cpl_outcome != ((total <= 32) ? 3'd0 : 3'd1))
        fail($sformatf("page %h: outcome %0d after a good acknowledge", sq_cpl_page, sq_cpl_outcome));
      else if (!jobs[j].ack_ok && sq_cpl_outcome != 3'd4)
        fail($sformatf("page %h: outcome %0d after a failed acknowledge", sq_cpl_page, sq_cpl_outcome));
      if (int'(sq_cpl_sectors) != total) fail($sformatf("page %h: sectors %0d, expected %0d", sq_cpl_page, sq_cpl_sectors, total));
    end else if (!job_results[j].kept && !(sq_cpl_outcome == 3'd3 && jobs[j].hit_cycle >= 0)) begin
      if (sq_cpl_outcome != 3'd2) fail($sformatf("page %h over 64 sectors: outcome %0d", sq_cpl_page, sq_cpl_outcome));
      if (int'(sq_cpl_sectors) != total) fail($sformatf("page %h: sectors %0d at the cut, expected %0d", sq_cpl_page, sq_cpl_sectors, total));
    end else if (!job_results[j].kept) begin
      if (!jobs[j].answered) fail($sformatf("page %h completed before the answer to its abort", sq_cpl_page));
    end else begin
      if (sq_cpl_outcome != 3'd3) fail($sformatf("page %h with no CAS: outcome %0d", sq_cpl_page, sq_cpl_outcome));
      if (!jobs[j].answered) fail($sformatf("page %h completed before the answer to its abort", sq_cpl_page));
      else if (jobs[j].issued) fail($sformatf("page %h reported aborted after its CAS was issued", sq_cpl_page));
    end
  endfunction

  function automatic void take_free();
    int e;
    int j;
    e = int'(ts_free_entry);
    j = entry_job[e];
    if (j < 0) begin
      fail($sformatf("free of entry %0d, which holds nothing", e));
      return;
    end
    if (!jobs[j].completed) fail($sformatf("free of entry %0d before its completion was granted", e));
    if (answer_owed[e] || answer_at[e] >= cycle) fail($sformatf("free of entry %0d before the answer to its abort", e));
    jobs[j].freed = 1;
    if (frees_owed > 0) frees_owed--;
    entry_job[e] = -1;
    entry_freed[e] = cycle;
    entry_hit[e] = 0;
    aborted[e] = 0;
    issued[e] = 0;
    taken[e] = 0;
    last_free = cycle;
    for (int k = 0; k < 32; k++) owner.delete(34'(jobs[j].set) * 16 + 34'(k));
    for (int k = 32; k < 64; k++) beyond.delete(34'(jobs[j].set) * 16 + 34'(k));
    owner.delete({2'b00, jobs[j].dir});
  endfunction

  function automatic void buffer_event(int b, bit aborting);
    int j;
    j = buffer_job[b];
    if (j < 0) begin
      fail($sformatf("%s of buffer %0d, which holds no page", aborting ? "abort" : "done", b));
      return;
    end
    if (aborting) begin
      if (jobs[j].hit_cycle < 0) fail($sformatf("abort of buffer %0d with no hit on page %h", b, jobs[j].page));
      jobs[j].buffer_aborted = 1;
      feed_item[b] = 65;
      buffer_free_at[b] = cycle + 4 + $urandom_range(40);
    end else begin
      if (feed_item[b] < 65) fail($sformatf("buffer %0d done before it was loaded", b));
      if (jobs[j].hit_while_loading) fail($sformatf("page %h hit while loading ended without an abort", jobs[j].page));
      jobs[j].buffer_done = 1;
      jobs[j].end_cycle = cycle;
      buffer_free_at[b] = cycle + 1;
    end
  endfunction

  // SLICE PORT MODELS
  always @(posedge clk) begin
    int e;
    bit request_steady;
    if (running) begin
      // OUTPUTS OF THIS CYCLE
      if (sn_valid) snoop_seen[cycle] = sn_page;
      if (trace && sn_valid) $display("%0d: snoop %h", cycle, sn_page);
      if (trace && ts_abort != '0) $display("%0d: abort mask %h", cycle, ts_abort);
      if (trace && ts_req_valid) $display("%0d: CAS request entry %0d page %h", cycle, ts_req_entry, ts_req_page);
      if (trace && ts_free_valid) $display("%0d: free entry %0d", cycle, ts_free_entry);
      if (trace && sq_cpl_valid) $display("%0d: completion page %h outcome %0d", cycle, sq_cpl_page, sq_cpl_outcome);
      if (trace && sq_assign_valid) $display("%0d: assign page %h buffer %0d", cycle, sq_assign_page, sq_assign_buf);
      if (trace && wo_valid) $display("%0d: write-out beat %h enables %b", cycle, wo_addr, wo_sector_en);
      if (trace && wo_done) $display("%0d: write-out done", cycle);
      if (trace && wo_grant) $display("%0d: write-out grant", cycle);
      check_abort_mask();
      for (int b = 0; b < 2; b++) begin
        if (sq_buf_done[b]) buffer_event(b, 0);
        if (sq_buf_abort[b]) buffer_event(b, 1);
        if (buffer_job[b] >= 0 && buffer_free_at[b] <= cycle && (jobs[buffer_job[b]].buffer_done || jobs[buffer_job[b]].buffer_aborted))
          buffer_job[b] = -1;
      end
      if (ts_free_valid) take_free();

      // Entry availability with the pins' lag
      if (free_entries() <= 1) low_free_run++;
      else low_free_run = 0;
      if (free_entries() >= 2) high_free_run++;
      else high_free_run = 0;
      if (low_free_run > 4 && sq_entry_avail) fail("sq_entry_avail high with one entry free");
      if (high_free_run > 4 && !sq_entry_avail) fail("sq_entry_avail low with two entries free");
      if (free_entries() < ENTRIES && !sq_busy && cycle - last_assign > 4 && cycle - last_free > 4) fail("sq_busy low with an entry in use");

      // Write-out grants and dones
      // A beat, record or request that was shown and not taken must still be there.
      if (beat_shown && !(wo_valid && {wo_addr, wo_sector_en, wo_data} == beat_payload))
        fail("write-out beat withdrawn or changed before its grant");
      if (record_shown && !(sq_cpl_valid && {sq_cpl_page, sq_cpl_outcome, sq_cpl_sectors} == record_payload))
        fail("completion record withdrawn or changed before its grant");
      if (request_shown && !(ts_req_valid && {ts_req_entry, ts_req_page, ts_req_old, ts_req_new} == request_payload)
          && !entry_hit[request_payload[167:164]])
        fail($sformatf("CAS request of entry %0d withdrawn with no abort", request_payload[167:164]));
      // The swap unit loads the payload in the cycle after its take, whether or not the
      // request is still up, so it must hold in the cycle after any cycle with the request up.
      if (payload_check && {ts_req_page, ts_req_old, ts_req_new} != payload_held)
        fail("CAS payload changed in the cycle after a cycle with the request up");

      wo_grant <= 1'b0;
      beat_shown = wo_valid && wo_block == 0;
      beat_payload = {wo_addr, wo_sector_en, wo_data};
      if (wo_block > 0) wo_block--;
      else if (wo_valid && !grant_hold && $urandom_range(99) >= grant_stall_percent) begin
        take_beat();
        wo_grant <= 1'b1;
        wo_block = 2;
        beat_shown = 0;
      end
      wo_done <= 1'b0;
      if (done_queue_at.size() > 0 && done_queue_at[0] <= cycle + 1) begin
        jobs[done_queue_job[0]].done++;
        void'(done_queue_job.pop_front());
        void'(done_queue_at.pop_front());
        wo_done <= 1'b1;
      end

      // Swap unit: aborts, answers, grant, issue, acknowledge
      for (e = 0; e < ENTRIES; e++) begin
        if (ts_abort[e]) begin
          if (ts_free_valid && int'(ts_free_entry) == e) fail($sformatf("entry %0d freed in the cycle of its abort", e));
          aborted[e] = 1;
          answer_owed[e] = 1;
          answer_entry.push_back(e);
          answer_issued.push_back(issued[e]);
          withdraw_after[e] = cycle + 1;
        end
      end
      ts_answer_valid <= 1'b0;
      if (answer_entry.size() > 0) begin
        int j;
        e = answer_entry.pop_front();
        answer_owed[e] = 0;
        answer_at[e] = cycle + 1;
        j = entry_job[e];
        if (j >= 0) jobs[j].answered = 1;
        if (trace) $display("%0d: answer entry %0d issued %0d", cycle + 1, e, answer_issued[0]);
        ts_answer_valid <= 1'b1;
        ts_answer_entry <= 4'(e);
        ts_answer_issued <= answer_issued.pop_front();
      end
      // A request stays down from the cycle after its abort, and from two cycles after its grant.
      if (ts_req_valid) begin
        e = int'(ts_req_entry);
        if (entry_hit[e] && cycle >= withdraw_after[e]) fail($sformatf("CAS request of entry %0d after its abort", e));
        else if (taken[e] && cycle >= shown_until[e]) fail($sformatf("CAS request of entry %0d shown again after its grant", e));
      end
      ts_grant <= 1'b0;
      payload_check = ts_req_valid;
      payload_held = {ts_req_page, ts_req_old, ts_req_new};
      request_shown = ts_req_valid && ts_block == 0 && !taken[ts_req_entry] && !entry_hit[ts_req_entry];
      request_payload = {ts_req_entry, ts_req_page, ts_req_old, ts_req_new};
      // The swap unit takes a request that the pins showed in two cycles running, and reads its
      // entry from the first: the entry must not change while the request stays up.
      if (ts_req_valid && prior_request_valid && ts_req_entry != prior_request_entry)
        fail("CAS request entry changed while the request stayed up");
      request_steady = ts_req_valid && prior_request_valid;
      prior_request_valid = ts_req_valid;
      prior_request_entry = ts_req_entry;
      if (ts_block > 0) ts_block--;
      else if (request_steady && !pending_valid && !taken[ts_req_entry] && !aborted[ts_req_entry] && cycle >= take_from
               && $urandom_range(99) >= take_stall_percent) begin
        take_cas_request();
        pending_valid = 1;
        pending_entry = int'(ts_req_entry);
        taken[pending_entry] = 1;
        shown_until[pending_entry] = cycle + 3;
        ts_grant <= 1'b1;
        ts_block = 2;
        request_shown = 0;
      end
      if (pending_valid && aborted[pending_entry]) begin
        pending_valid = 0;
      end else if (pending_valid && !cas_outstanding && !hold_issue) begin
        begin
          issued[pending_entry] = 1;
          if (trace) $display("%0d: CAS issued for entry %0d", cycle, pending_entry);
          if (entry_job[pending_entry] >= 0) jobs[entry_job[pending_entry]].issued = 1;
          cas_outstanding = 1;
          cas_entry = pending_entry;
          cas_job = entry_job[pending_entry];
          cas_ack_at = cycle + $urandom_range(ack_latency_max, ack_latency_min);
          pending_valid = 0;
        end
      end
      ts_ack_valid <= 1'b0;
      // The acknowledge waits for an answer owed to its entry.
      if (cas_outstanding && cas_ack_at <= cycle + 1 && !answer_owed[cas_entry]) begin
        int j;
        bit ok;
        j = cas_job;
        ok = !aborted[cas_entry] && cas_entry != ack_fail_entry && $urandom_range(99) >= ack_fail_percent;
        if (j >= 0) begin
          jobs[j].acked = 1;
          jobs[j].ack_ok = ok;
        end
        if (trace) $display("%0d: acknowledge entry %0d ok %0d", cycle + 1, cas_entry, ok);
        ts_ack_valid <= 1'b1;
        ts_ack_entry <= 4'(cas_entry);
        ts_ack_ok <= ok;
        cas_outstanding = 0;
      end

      // Completion grant
      sq_cpl_grant <= 1'b0;
      record_shown = sq_cpl_valid && cpl_block == 0;
      record_payload = {sq_cpl_page, sq_cpl_outcome, sq_cpl_sectors};
      if (cpl_block > 0) cpl_block--;
      else if (sq_cpl_valid && !cpl_hold && $urandom_range(99) >= cpl_stall_percent) begin
        take_completion();
        frees_owed++;
        sq_cpl_grant <= 1'b1;
        cpl_block = 2;
        record_shown = 0;
      end

      // Snoops
      sn_valid <= 1'b0;
      if (snoop_plan.size() > 0 && snoop_plan[0].at <= cycle + 1) begin
        sn_valid <= 1'b1;
        sn_page <= snoop_plan[0].page;
        void'(snoop_plan.pop_front());
      end else if ($urandom_range(49) == 0) begin
        sn_valid <= 1'b1;
        sn_page <= {4'($urandom()), 32'($urandom())};
      end

      // Assignment, kept clear of entries being freed so that the lowest free entry is known. While
      // completions are held no entry can be freed.
      sq_assign_valid <= 1'b0;
      if (assign_queue.size() > 0 && sq_entry_avail && free_entries() >= 2 && cycle + 1 - last_assign >= 4
          && cycle - last_free >= 4 && frees_owed == 0 && (!sq_cpl_valid || cpl_hold)) begin
        int b;
        b = (buffer_job[0] < 0) ? 0 : (buffer_job[1] < 0) ? 1 : -1;
        if (b >= 0) begin
          int j;
          j = assign_queue.pop_front();
          e = lowest_free_entry();
          jobs[j].assigned = 1;
          jobs[j].buffer = b;
          jobs[j].entry = e;
          jobs[j].assign_cycle = cycle + 1;
          entry_job[e] = j;
          entry_assigned[e] = cycle + 1;
          entry_hit[e] = 0;
          buffer_job[b] = j;
          feed_item[b] = 0;
          feed_ready[b] = cycle + 7 + $urandom_range(12);
          sq_assign_valid <= 1'b1;
          sq_assign_buf <= 1'(b);
          sq_assign_page <= jobs[j].page;
          sq_assign_set <= jobs[j].set;
          sq_assign_dir <= jobs[j].dir;
          last_assign = cycle + 1;
        end
      end

      // Read returns, four cycles apart at least
      rr_valid <= 1'b0;
      if (cycle + 1 >= next_feed && $urandom_range(99) >= feed_gap_percent) begin
        for (int k = 0; k < 2; k++) begin
          int b;
          int j;
          b = (feed_turn + k) % 2;
          j = buffer_job[b];
          if (j >= 0 && feed_item[b] < 65 && feed_item[b] < feed_hold[b] && feed_ready[b] <= cycle + 1) begin
            rr_valid <= 1'b1;
            rr_buf <= 1'(b);
            rr_cte <= feed_item[b] == 0;
            if (feed_item[b] == 0) begin
              rr_beat <= '0;
              rr_meta <= 7'($urandom());
              rr_data <= {{7{64'($urandom())}}, jobs[j].cte};
            end else begin
              rr_beat <= 6'(feed_item[b] - 1);
              rr_meta <= job_metas[j][(feed_item[b] - 1) / 2];
              rr_data <= job_lines[j][(feed_item[b] - 1) / 2][512 * ((feed_item[b] - 1) % 2) +: 512];
            end
            feed_item[b]++;
            if (feed_item[b] == 65) jobs[j].loaded_cycle = cycle + 1;
            next_feed = cycle + 5;
            feed_turn = b + 1;
            break;
          end
        end
      end
    end
    cycle = cycle + 1;
  end

  // TEST STEPS
  function automatic int live_jobs();
    int count;
    count = 0;
    for (int j = 0; j < job_total; j++) if (jobs[j].assigned && !jobs[j].freed) count++;
    return count + assign_queue.size();
  endfunction

  task automatic wait_idle(input int limit = 30000);
    longint start;
    start = cycle;
    while (live_jobs() > 0 || buffer_job[0] >= 0 || buffer_job[1] >= 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d pages never finished", live_jobs()));
        for (int j = 0; j < job_total; j++)
          if (jobs[j].assigned && !jobs[j].freed)
            $display("  page %h entry %0d buffer %0d loaded %0d end %0d granted %0d done %0d cas %0d ack %0d completed %0d",
                     jobs[j].page, jobs[j].entry, jobs[j].buffer, jobs[j].loaded_cycle, jobs[j].end_cycle,
                     jobs[j].granted, jobs[j].done, jobs[j].cas_requested, jobs[j].acked, jobs[j].completed);
        return;
      end
    end
    repeat (20) @(posedge clk);
    if (sq_busy) fail("sq_busy high with every page finished");
    if (wo_valid || ts_req_valid || sq_cpl_valid) fail("a request is still raised with every page finished");
  endtask

  task automatic reset_slice();
    rst_n = 1'b0;
    running = 0;
    repeat (6) @(posedge clk);
    for (int e = 0; e < ENTRIES; e++) begin
      entry_job[e] = -1;
      entry_assigned[e] = -100;
      entry_freed[e] = -100;
      entry_hit[e] = 0;
      aborted[e] = 0;
      issued[e] = 0;
      withdraw_after[e] = 0;
      answer_owed[e] = 0;
      answer_at[e] = -100;
      taken[e] = 0;
    end
    rst_n = 1'b1;
    running = 1;
    repeat (4) @(posedge clk);
  endtask

  // Two copies of a page loaded back to back, so the second is encoded straight after the first and
  // both page ends fall at the same point of their last line.
  task automatic line_rate(output real cycles_per_line);
    real sum;
    int pairs;
    grant_stall_percent = 0;
    done_delay_max = 2;
    feed_gap_percent = 0;
    sum = 0.0;
    pairs = 4;
    for (int p = 0; p < pairs; p++) begin
      int first;
      int second;
      first = new_job(PROFILE_SMALL_LINES);
      second = add_job(job_lines[first], job_metas[first]);
      feed_hold[0] = 64;
      assign_queue.push_back(first);
      assign_queue.push_back(second);
      while (!(jobs[second].assigned && feed_item[jobs[second].buffer] == 65)) @(posedge clk);
      feed_hold[0] = 65;
      feed_hold[1] = 65;
      wait_idle();
      if (jobs[first].buffer != 0) fail("first page of a pair not in buffer 0");
      sum += real'(jobs[second].end_cycle - jobs[first].end_cycle) / 32.0;
      $display("pair %0d: %0d sectors, second copy encoded in %0d cycles", p, job_results[first].total,
               jobs[second].end_cycle - jobs[first].end_cycle);
    end
    cycles_per_line = sum / real'(pairs);
    grant_stall_percent = 20;
    done_delay_max = 8;
    feed_gap_percent = 20;
  endtask

  // Pages from the reference model, each checked against the bench's own packing first.
  localparam int PAGE_WORDS = 98;
  logic [511:0] page_words[0:3999];
  logic [2079:0] line_words[0:999];

  function automatic bit vectors_present(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic run_page_vectors(output int count);
    int pages;
    page_lines_t lines;
    page_meta_t metas;
    page_result_t mine;
    count = 0;
    if (!vectors_present("tests/cases/pages.hex")) begin
      $display("no tests/cases/pages.hex; generated pages only");
      return;
    end
    $readmemh("tests/cases/pages.hex", page_words);
    pages = int'(page_words[0][31:0]);
    if (pages > 3999 / PAGE_WORDS) pages = 3999 / PAGE_WORDS;
    for (int k = 0; k < pages; k++) begin
      int base;
      int j;
      logic [511:0] header;
      base = 1 + PAGE_WORDS * k;
      header = page_words[base];
      for (int b = 0; b < 64; b++) lines[b / 2][512 * (b % 2) +: 512] = page_words[base + 1 + b];
      for (int i = 0; i < 32; i++) metas[i] = header[288 + 7 * i +: 7];
      pack_page(lines, metas, mine);
      if (mine.total != int'(header[270:264]) || mine.kept != (header[258:256] != 3'd2))
        fail($sformatf("page vector %0d: reference gives %0d sectors outcome %0d, bench model %0d kept %0d", k,
                       header[270:264], header[258:256], mine.total, mine.kept));
      for (int b = 0; b < 32; b++)
        if (mine.beats[b] != page_words[base + 65 + b]) fail($sformatf("page vector %0d: reference and bench differ in beat %0d", k, b));
      if (mine.directory != page_words[base + 97]) fail($sformatf("page vector %0d: reference and bench differ in the directory", k));
      if (mine.kept && cte_of(header[255:224], header[221:192], mine.total) != header[127:64])
        fail($sformatf("page vector %0d: reference and bench differ in the new CTE", k));
      j = add_job(lines, metas);
      jobs[j].page = header[163:128];
      jobs[j].cte = header[63:0];
      assign_queue.push_back(j);
      count++;
      if (assign_queue.size() > 4) wait_idle();
    end
    wait_idle();
  endtask

  // Every vector line against the bench's encoder, then through the slice sixteen to a page.
  task automatic run_line_vectors(output int count);
    int lines_total;
    int code;
    int sectors;
    logic [1023:0] stored;
    page_lines_t lines;
    page_meta_t metas;
    count = 0;
    if (!vectors_present("tests/cases/lines.hex")) begin
      $display("no tests/cases/lines.hex; generated lines only");
      return;
    end
    $readmemh("tests/cases/lines.hex", line_words);
    lines_total = int'(line_words[0][31:0]);
    if (lines_total > 999) lines_total = 999;
    for (int i = 0; i < 32; i++) begin
      lines[i] = '0;
      metas[i] = 7'h7C;
    end
    for (int k = 0; k < lines_total; k++) begin
      logic [2079:0] word;
      word = line_words[1 + k];
      line_result(word[2047:1024], word[2054:2048], code, sectors, stored);
      if (code != int'(word[2063:2056]) || sectors != int'(word[2071:2064]))
        fail($sformatf("line vector %0d: reference gives code %0d in %0d sectors, bench %0d in %0d", k, word[2063:2056],
                       word[2071:2064], code, sectors));
      for (int q = 0; q < 4; q++)
        if (q < sectors && stored[256 * q +: 256] != word[256 * q +: 256])
          fail($sformatf("line vector %0d: sector %0d differs from the reference", k, q));
      lines[k % 16] = word[2047:1024];
      metas[k % 16] = word[2054:2048];
      if (k % 16 == 15 || k == lines_total - 1) begin
        for (int i = 0; i < 16; i++) begin
          lines[16 + i] = '0;
          metas[16 + i] = 7'h7C;
        end
        assign_queue.push_back(add_job(lines, metas));
        if (assign_queue.size() > 4) wait_idle();
        for (int i = 0; i < 32; i++) begin
          lines[i] = '0;
          metas[i] = 7'h7C;
        end
      end
      count++;
    end
    wait_idle();
  endtask

  task automatic run_pages(input int count);
    for (int k = 0; k < count; k++) begin
      int profile;
      case ($urandom_range(5))
        0: profile = PROFILE_1K;
        1: profile = PROFILE_2K;
        2: profile = PROFILE_OVER;
        3: profile = PROFILE_COPIED;
        4: profile = PROFILE_FULL_2K;
        default: profile = PROFILE_MIXED;
      endcase
      assign_queue.push_back(new_job(k == 0 ? PROFILE_ZERO : profile));
    end
    wait_idle();
  endtask

  // Grants withheld until the ring is full, then given rarely, so that the packer stalls on a full
  // ring for long spells and page ends (some on a last line with no words, one cut at 64 sectors)
  // meet a full ring.
  task automatic ring_full();
    page_lines_t lines;
    page_meta_t metas;
    for (int k = 0; k < 6; k++) begin
      make_page((k == 2) ? PROFILE_OVER : (k == 4) ? PROFILE_2K : PROFILE_FULL_2K, lines, metas);
      if (k % 2 == 0) begin
        lines[31] = '0;
        metas[31] = 7'h7C;
      end
      assign_queue.push_back(add_job(lines, metas));
    end
    grant_hold = 1;
    repeat (1500) @(posedge clk);
    if (!wo_valid) fail("no write-out beat held after 1500 cycles without grants");
    grant_hold = 0;
    grant_stall_percent = 95;
    wait_idle();
    grant_stall_percent = 20;
  endtask

  // Completions held until every entry that the slice may take is in use, then released. Every third
  // entry from entry 2 on is snooped while its page loads.
  task automatic all_entries();
    longint start;
    int list[$];
    bit snooped[int];
    cpl_hold = 1;
    for (int k = 0; k < ENTRIES; k++) begin
      list.push_back(new_job((k % 3 == 0) ? PROFILE_1K : PROFILE_ZERO));
      assign_queue.push_back(list[k]);
    end
    start = cycle;
    while (free_entries() > 1 && cycle - start < 12000) begin
      @(posedge clk);
      foreach (list[k]) begin
        int j;
        j = list[k];
        if (jobs[j].assigned && jobs[j].entry % 3 == 2 && !snooped.exists(j) && cycle > jobs[j].assign_cycle + 30) begin
          snoop_at(j, cycle + 1);
          snooped[j] = 1;
        end
      end
    end
    if (free_entries() > 1) fail($sformatf("only %0d entries taken with completions held", ENTRIES - free_entries()));
    repeat (800) @(posedge clk);
    if (sq_entry_avail) fail("sq_entry_avail high with one entry free");
    cpl_hold = 0;
    wait_idle();
  endtask

  task automatic snoop_at(input int j, input longint at);
    snoop_plan.push_back('{at: at, page: jobs[j].page});
  endtask

  function automatic bit cas_ready(int j);
    return jobs[j].directory_written && jobs[j].done == jobs[j].granted;
  endfunction

  task automatic test_abort();
    int j;
    int twin;
    int buddy;
    int later;
    int first;
    int second;
    int previous;
    longint take_at;

    // While loading, then the next page in that buffer
    $display("%0d: %s", cycle, "While loading");
    j = new_job(PROFILE_2K);
    buddy = new_job(PROFILE_1K);
    later = new_job(PROFILE_2K);
    assign_queue.push_back(j);
    assign_queue.push_back(buddy);
    assign_queue.push_back(later);
    while (!(jobs[j].assigned && feed_item[jobs[j].buffer] > 20)) @(posedge clk);
    snoop_at(j, cycle + 1);
    wait_idle();
    if (jobs[j].outcome != 3) fail("page hit while loading not aborted");
    if (!jobs[j].buffer_aborted) fail("no buffer abort for a page hit while loading");
    if (jobs[later].buffer != jobs[j].buffer) fail("page after the aborted one not loaded into its buffer");

    j = new_job(PROFILE_2K);
    assign_queue.push_back(j);
    while (jobs[j].loaded_cycle < 0) @(posedge clk);
    snoop_at(j, cycle + 60);
    wait_idle();
    if (jobs[j].outcome != 3) fail("page hit while encoding not aborted");

    j = new_job(PROFILE_2K);
    assign_queue.push_back(j);
    while (jobs[j].granted < 3) @(posedge clk);
    snoop_at(j, cycle + 1);
    wait_idle();
    if (jobs[j].outcome != 3) fail("page hit during write-out not aborted");

    // Grants withheld while a page is hit during its write-out
    $display("%0d: %s", cycle, "Grants withheld while a page is hit during its write-out");
    j = new_job(PROFILE_2K);
    assign_queue.push_back(j);
    while (jobs[j].granted < 4) @(posedge clk);
    grant_hold = 1;
    repeat (4) @(posedge clk);
    while (!(wo_valid && owner.exists(wo_addr) && owner[wo_addr] == j)) @(posedge clk);
    snoop_at(j, cycle + 1);
    repeat (200) @(posedge clk);
    if (jobs[j].completed) fail("page hit with a beat held on wo_valid completed before the beat was granted");
    grant_hold = 0;
    wait_idle();
    if (jobs[j].outcome != 3) fail($sformatf("page hit with grants withheld ended %0d", jobs[j].outcome));

    // 32 raw lines: cut at 64 sectors with its first beat held, every write inside the set
    $display("%0d: %s", cycle, "32 raw lines");
    j = new_job(PROFILE_RAW);
    assign_queue.push_back(j);
    grant_hold = 1;
    while (!(wo_valid && owner.exists(wo_addr) && owner[wo_addr] == j) && !jobs[j].completed) @(posedge clk);
    if (!jobs[j].completed) begin
      repeat (300) @(posedge clk);
      if (jobs[j].completed) fail("page cut at 64 sectors completed with a beat held on wo_valid");
    end
    grant_hold = 0;
    wait_idle();
    if (jobs[j].outcome != 2 || jobs[j].sectors != 64 || $countones(jobs[j].beats_written) > 32)
      fail($sformatf("page of raw lines: outcome %0d, %0d sectors, %0d beats", jobs[j].outcome, jobs[j].sectors,
                     $countones(jobs[j].beats_written)));

    // Held in the swap unit's pending register behind a CAS of 40 cycles: dropped and released meanwhile
    $display("%0d: %s", cycle, "Held in the swap unit's pending register behind a CAS of 40 cycles");
    j = new_job(PROFILE_1K);
    hold_issue = 1;
    assign_queue.push_back(j);
    while (!pending_valid) @(posedge clk);
    snoop_at(j, cycle + 1);
    repeat (40) @(posedge clk);
    if (!jobs[j].freed) fail("page dropped from the pending register not released within 40 cycles");
    hold_issue = 0;
    wait_idle();
    if (jobs[j].outcome != 3 || jobs[j].issued) fail($sformatf("page hit with its CAS pending ended %0d", jobs[j].outcome));

    // After the CAS was issued: answered issued, then the acknowledge decides
    $display("%0d: %s", cycle, "After the CAS was issued");
    j = new_job(PROFILE_1K);
    assign_queue.push_back(j);
    while (!jobs[j].issued) @(posedge clk);
    snoop_at(j, cycle + 1);
    wait_idle();
    if (jobs[j].outcome != 4) fail($sformatf("page hit after its CAS was issued ended %0d", jobs[j].outcome));

    // The CAS request on the pins two cycles before the snoop reaches them, failed at once
    $display("%0d: %s", cycle, "The CAS request on the pins two cycles before the snoop reaches them");
    j = new_job(PROFILE_1K);
    ack_latency_max = 8;
    assign_queue.push_back(j);
    while (!(ts_req_valid && entry_job[ts_req_entry] == j)) @(posedge clk);
    ack_fail_entry = jobs[j].entry;
    snoop_at(j, cycle + 2);
    wait_idle();
    if (jobs[j].outcome != 4 && jobs[j].outcome != 3) fail($sformatf("page hit as its CAS left ended %0d", jobs[j].outcome));
    $display("snoop as the CAS request leaves: outcome %0d", jobs[j].outcome);
    ack_latency_max = 40;
    ack_fail_entry = -1;

    // Two requests waiting; the first is taken 1, 2 or 3 cycles after the snoop is on sn_, so its grant
    // can land after the withdrawal, when the second request is about to rise.
    $display("%0d: %s", cycle, "Two requests waiting");
    ack_fail_percent = 0;
    take_stall_percent = 0;
    for (int offset = 1; offset <= 3; offset++) begin
      j = new_job(PROFILE_1K);
      twin = new_job(PROFILE_1K);
      take_from = 64'h7FFF_FFFF_FFFF_FFFF;
      assign_queue.push_back(j);
      assign_queue.push_back(twin);
      while (!(cas_ready(j) && cas_ready(twin) && ts_req_valid)) @(posedge clk);
      first = entry_job[ts_req_entry];
      second = (first == j) ? twin : j;
      snoop_at(first, cycle + 1);
      take_from = cycle + 1 + offset;
      wait_idle();
      take_from = 0;
      if (jobs[first].outcome != ((offset == 1) ? 4 : 3) || jobs[second].outcome > 1)
        fail($sformatf("requests of two pages with the first taken %0d cycles after its snoop: outcomes %0d and %0d",
                       offset, jobs[first].outcome, jobs[second].outcome));
    end

    // Acknowledge around the snoop's compare, completion taken at once, then the next page in that entry
    $display("%0d: %s", cycle, "Acknowledge around the snoop's compare");
    cpl_stall_percent = 0;
    ack_latency_min = 10;
    ack_latency_max = 10;
    previous = -1;
    for (int offset = -2; offset <= 6; offset++) begin
      j = new_job(PROFILE_1K);
      assign_queue.push_back(j);
      while (!jobs[j].issued) @(posedge clk);
      snoop_at(j, cas_ack_at + offset);
      while (!jobs[j].freed) @(posedge clk);
      if (jobs[j].outcome > 1) fail($sformatf("snoop %0d cycles after a good acknowledge: outcome %0d", offset, jobs[j].outcome));
      if (previous >= 0 && jobs[j].entry != jobs[previous].entry) fail("next page not in the entry just freed");
      previous = j;
    end
    j = new_job(PROFILE_1K);
    assign_queue.push_back(j);
    wait_idle();
    if (jobs[j].outcome > 1) fail($sformatf("page after the acknowledge sweep ended %0d", jobs[j].outcome));

    // Acknowledge (fail) one cycle after the CAS, before or with the answer to a snoop
    $display("%0d: %s", cycle, "Acknowledge (fail) one cycle after the CAS");
    ack_latency_min = 1;
    ack_latency_max = 1;
    ack_fail_percent = 100;
    for (int offset = -1; offset <= 2; offset++) begin
      j = new_job(PROFILE_1K);
      take_from = 64'h7FFF_FFFF_FFFF_FFFF;
      assign_queue.push_back(j);
      while (!(ts_req_valid && entry_job[ts_req_entry] == j)) @(posedge clk);
      take_at = cycle + 4;
      take_from = take_at;
      snoop_at(j, take_at + offset);
      wait_idle();
      take_from = 0;
      if (jobs[j].outcome != 4 || !jobs[j].issued)
        fail($sformatf("snoop %0d cycles from the CAS, acknowledged at once: outcome %0d", offset, jobs[j].outcome));
    end
    ack_latency_min = 8;
    ack_latency_max = 40;
    ack_fail_percent = 10;
    take_stall_percent = 10;

    // One page in two entries: one snoop hits both, completions taken at once
    $display("%0d: %s", cycle, "One page in two entries");
    j = new_job(PROFILE_1K);
    twin = add_job(job_lines[j], job_metas[j], j);
    assign_queue.push_back(j);
    assign_queue.push_back(twin);
    while (!(jobs[twin].assigned && cycle > jobs[twin].assign_cycle + 10)) @(posedge clk);
    snoop_at(j, cycle + 1);
    wait_idle();
    if (jobs[j].outcome != 3 || jobs[twin].outcome != 3) fail("duplicated page not aborted in both entries");
    cpl_stall_percent = 20;

    // A page over 64 sectors hit after its end keeps outcome 2
    $display("%0d: %s", cycle, "A page over 64 sectors hit after its end keeps outcome 2");
    j = new_job(PROFILE_OVER);
    assign_queue.push_back(j);
    while (jobs[j].end_cycle < 0) @(posedge clk);
    snoop_at(j, cycle + 1);
    wait_idle();
    if (jobs[j].outcome != 2) fail($sformatf("page over 64 sectors hit after its end ended %0d", jobs[j].outcome));

    // Random hits over a run of pages
    $display("%0d: %s", cycle, "Random hits over a run of pages");
    for (int k = 0; k < 10; k++) begin
      j = new_job(PROFILE_MIXED);
      assign_queue.push_back(j);
      snoop_at(j, cycle + 200 + $urandom_range(900) + 150 * k);
    end
    wait_idle();
    $display("abort run: %0d hits", hit_count);
  endtask

  // MAIN
  initial begin
    real line_cycles;
    int count;
    set_base = 30'h1000_0000 | (30'($urandom()) & 30'h0FFF_F000);
    dir_base = 32'($urandom()) & 32'hFFFF_F000;
    reset_slice();
    case (test_name)
      "lines": begin
        line_rate(line_cycles);
        $display("FIGURE line_cycles %0.2f", line_cycles);
        if (line_cycles > 8.0) fail($sformatf("%0.2f cycles a line, over 8", line_cycles));
        run_line_vectors(count);
        $display("%0d reference lines", count);
      end
      "pages": begin
        run_page_vectors(count);
        $display("%0d reference pages", count);
        run_pages(24);
        ring_full();
        all_entries();
      end
      "abort": test_abort();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d pages, %0d cycles", test_name, job_total, cycle);
    finish_bench();
  end

endmodule
