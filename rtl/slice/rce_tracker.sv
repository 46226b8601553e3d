// In-flight page tracker: snoop compare, swap request and page outcome.
module rce_tracker
  import rce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // ASSIGNMENT
  input  logic                          assign_valid,
  input  logic [PAGE_WIDTH-1:0]         assign_page,
  input  logic [SET_WIDTH-1:0]          assign_set,
  input  logic [DIR_WIDTH-1:0]          assign_dir,
  output logic [ENTRY_WIDTH-1:0]        assign_entry,
  output logic                          sq_entry_avail,
  output logic                          sq_busy,

  // SNOOP
  input  logic                          sn_valid,
  input  logic [PAGE_WIDTH-1:0]         sn_page,
  output logic [ENTRIES-1:0]            ts_abort,
  output logic [ENTRIES-1:0]            entry_aborting,

  // PAGE PROGRESS
  input  logic                          cte_valid,
  input  logic [ENTRY_WIDTH-1:0]        cte_entry,
  input  logic [CTE_WIDTH-1:0]          cte_data,
  input  logic [ENTRIES-1:0]            load_drop,
  input  logic                          page_end_valid,
  input  logic [ENTRY_WIDTH-1:0]        page_end_entry,
  input  logic [PAGE_SECTORS_WIDTH-1:0] page_end_sectors,
  input  logic [1:0]                    page_end_status,
  input  logic                          write_done_valid,
  input  logic [ENTRY_WIDTH-1:0]        write_done_entry,

  // WRITE-OUT LOOKUP
  input  logic [ENTRY_WIDTH-1:0]        lookup_entry,
  output logic [SET_WIDTH-1:0]          lookup_set,
  output logic [DIR_WIDTH-1:0]          lookup_dir,

  // SWAP REQUEST
  output logic                          ts_req_valid,
  output logic [ENTRY_WIDTH-1:0]        ts_req_entry,
  output logic [PAGE_WIDTH-1:0]         ts_req_page,
  output logic [CTE_WIDTH-1:0]          ts_req_old,
  output logic [CTE_WIDTH-1:0]          ts_req_new,
  input  logic                          ts_grant,

  // SWAP ANSWERS
  input  logic                          ts_answer_valid,
  input  logic [ENTRY_WIDTH-1:0]        ts_answer_entry,
  input  logic                          ts_answer_issued,
  input  logic                          ts_ack_valid,
  input  logic [ENTRY_WIDTH-1:0]        ts_ack_entry,
  input  logic                          ts_ack_ok,

  // RELEASE
  output logic                          release_valid,
  output logic [ENTRY_WIDTH-1:0]        release_entry,
  output logic [PAGE_WIDTH-1:0]         release_page,
  output logic [OUTCOME_WIDTH-1:0]      release_outcome,
  output logic [PAGE_SECTORS_WIDTH-1:0] release_sectors,
  input  logic                          release_take,
  output logic [ENTRIES-1:0]            answer_wait,
  input  logic                          free_valid,
  input  logic [ENTRY_WIDTH-1:0]        free_entry
);

  // ENTRY FIELDS
  logic [ENTRIES-1:0]           valid;
  logic [PAGE_WIDTH-1:0]        page [ENTRIES];
  logic [SET_WIDTH-1:0]         set [ENTRIES];
  logic [DIR_WIDTH-1:0]         dir [ENTRIES];
  logic [CTE_WIDTH-1:0]         cte [ENTRIES];
  logic [PAGE_SECTORS_WIDTH-1:0] sectors [ENTRIES];
  logic [1:0]                   status [ENTRIES];

  // ENTRY FLAGS
  logic [ENTRIES-1:0]           aborting;
  logic [ENTRIES-1:0]           answer_issued;
  logic [ENTRIES-1:0]           written;
  logic [ENTRIES-1:0]           cas_started;
  logic [ENTRIES-1:0]           acked;
  logic [ENTRIES-1:0]           ack_ok;
  logic [ENTRIES-1:0]           final_outcome;

  // ALLOCATION
  // The lowest free entry is registered ahead, so an assignment only decodes it. It is
  // computed from the next state, which covers assignments in consecutive cycles.
  logic [ENTRIES-1:0]           allocate;
  logic [ENTRIES-1:0]           releasing;
  logic [ENTRIES-1:0]           valid_next;
  logic [ENTRIES-1:0]           free_after;
  logic [ENTRY_WIDTH-1:0]       lowest_free;
  logic                         free_found;
  logic                         next_free_found;
  logic [ENTRY_WIDTH-1:0]       next_free;

  always_comb begin
    allocate = '0;
    allocate[assign_entry] = assign_valid && free_found;
    releasing = '0;
    releasing[free_entry] = free_valid;
  end

  assign valid_next = (valid | allocate) & ~releasing;
  assign free_after = ~valid & ~allocate;

  always_comb begin
    next_free = '0;
    next_free_found = 1'b0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid_next[e]) begin
        next_free = ENTRY_WIDTH'(e);
        next_free_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lowest_free <= '0;
      free_found <= 1'b1;
    end else begin
      lowest_free <= next_free;
      free_found <= next_free_found;
    end
  end

  assign assign_entry = lowest_free;

  // Two or more free entries, by a tree of pairs.
  function automatic logic two_or_more(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] one_level;
    logic [ENTRIES-1:0] two_level;
    one_level = bits;
    two_level = '0;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      for (int i = 0; i < ENTRIES; i = i + 2 * span) begin
        two_level[i] = two_level[i] || two_level[i + span] || (one_level[i] && one_level[i + span]);
        one_level[i] = one_level[i] || one_level[i + span];
      end
    end
    return two_level[0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      sq_entry_avail <= 1'b1;
      sq_busy <= 1'b0;
    end else begin
      sq_entry_avail <= two_or_more(free_after);
      sq_busy <= (|valid) || assign_valid;
    end
  end

  // SNOOP COMPARE
  // The page compare of every entry goes straight into the abort register, new hits only.
  logic [ENTRIES-1:0]           hit;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      hit[e] = sn_valid && valid[e] && !final_outcome[e] && !aborting[e] && (page[e] == sn_page);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ts_abort <= '0;
    end else begin
      ts_abort <= hit;
    end
  end

  assign entry_aborting = aborting;

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate[e]) begin
        page[e] <= assign_page;
        set[e] <= assign_set;
        dir[e] <= assign_dir;
      end
      if (cte_valid && (cte_entry == ENTRY_WIDTH'(e))) begin
        cte[e] <= cte_data;
      end
      if (load_drop[e]) begin
        sectors[e] <= '0;
        status[e] <= PAGE_STOPPED;
      end else if (page_end_valid && (page_end_entry == ENTRY_WIDTH'(e))) begin
        sectors[e] <= page_end_sectors;
        status[e] <= page_end_status;
      end
    end
  end

  logic [ENTRIES-1:0]           release_pick;
  logic                         request_pick_valid;
  logic [ENTRY_WIDTH-1:0]       request_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      aborting <= '0;
      answer_wait <= '0;
      answer_issued <= '0;
      written <= '0;
      cas_started <= '0;
      acked <= '0;
      ack_ok <= '0;
      final_outcome <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate[e]) begin
          aborting[e] <= 1'b0;
          answer_wait[e] <= 1'b0;
          answer_issued[e] <= 1'b0;
          written[e] <= 1'b0;
          cas_started[e] <= 1'b0;
          acked[e] <= 1'b0;
          ack_ok[e] <= 1'b0;
          final_outcome[e] <= 1'b0;
        end else begin
          if (hit[e]) begin
            aborting[e] <= 1'b1;
            answer_wait[e] <= 1'b1;
          end else if (ts_answer_valid && (ts_answer_entry == ENTRY_WIDTH'(e))) begin
            answer_wait[e] <= 1'b0;
            answer_issued[e] <= ts_answer_issued;
          end
          if (load_drop[e] || (write_done_valid && (write_done_entry == ENTRY_WIDTH'(e)))) begin
            written[e] <= 1'b1;
          end
          if (request_pick_valid && (request_pick == ENTRY_WIDTH'(e))) begin
            cas_started[e] <= 1'b1;
          end
          if (ts_ack_valid && (ts_ack_entry == ENTRY_WIDTH'(e))) begin
            acked[e] <= 1'b1;
            ack_ok[e] <= ts_ack_ok;
          end
          if (release_pick[e]) begin
            final_outcome[e] <= 1'b1;
          end
        end
      end
    end
  end

  // OUTCOME
  // An acknowledge is owed when the swap unit answered "issued", or when the request was made
  // and no abort came. A page is final once its writes are done, no answer is owed and, when an
  // acknowledge is owed, it has come.
  logic [ENTRIES-1:0]           ack_owed;
  logic [ENTRIES-1:0]           release_ready;
  logic [OUTCOME_WIDTH-1:0]     outcome [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ack_owed[e] = aborting[e] ? answer_issued[e] : cas_started[e];
      release_ready[e] = valid[e] && !final_outcome[e] && written[e] && !answer_wait[e]
                         && (ack_owed[e] ? acked[e] : (aborting[e] || (status[e] != PAGE_KEPT)));
      if (status[e] == PAGE_NOT_KEPT) begin
        outcome[e] = OUTCOME_NOT_KEPT;
      end else if (ack_owed[e] && ack_ok[e]) begin
        outcome[e] = (cte_kind(sectors[e]) == CTE_KIND_1K) ? OUTCOME_KEPT_1K : OUTCOME_KEPT_2K;
      end else if (ack_owed[e]) begin
        outcome[e] = OUTCOME_CAS_FAILED;
      end else begin
        outcome[e] = OUTCOME_ABORTED;
      end
    end
  end

  // RELEASE PICK
  // The outcome is registered at the pick, because a snoop in the same cycle can still change
  // the abort flags of the entry.
  logic                         release_found;
  logic [ENTRY_WIDTH-1:0]       release_index;

  always_comb begin
    release_found = 1'b0;
    release_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (release_ready[e]) begin
        release_found = 1'b1;
        release_index = ENTRY_WIDTH'(e);
      end
    end
    release_pick = '0;
    release_pick[release_index] = release_found && (!release_valid || release_take);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else if (release_found && (!release_valid || release_take)) begin
      release_valid <= 1'b1;
    end else if (release_take) begin
      release_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_found && (!release_valid || release_take)) begin
      release_entry <= release_index;
      release_outcome <= outcome[release_index];
    end
  end

  assign release_page = page[release_entry];
  assign release_sectors = sectors[release_entry];

  // SWAP REQUEST
  // The entry is picked in one cycle and its request loaded in the next, which also leaves the
  // pins low for two cycles after a grant or a withdrawal.
  typedef enum logic [1:0] {
    REQUEST_IDLE,
    REQUEST_PICKED,
    REQUEST_HELD
  } request_state_t;

  request_state_t               request_state;
  logic [ENTRIES-1:0]           cas_ready;
  logic                         request_found;
  logic [ENTRY_WIDTH-1:0]       request_index;
  logic [ENTRIES-1:0]           request_hot;       // ts_req_entry, one-hot
  logic [PAGE_WIDTH-1:0]        picked_page;
  logic [CTE_WIDTH-1:0]         picked_cte;
  logic [DIR_WIDTH-1:0]         picked_dir;
  logic [SET_WIDTH-1:0]         picked_set;
  logic [PAGE_SECTORS_WIDTH-1:0] picked_sectors;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      cas_ready[e] = valid[e] && written[e] && !aborting[e] && !cas_started[e]
                     && (status[e] == PAGE_KEPT);
    end
    request_found = 1'b0;
    request_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (cas_ready[e]) begin
        request_found = 1'b1;
        request_index = ENTRY_WIDTH'(e);
      end
    end
  end

  assign request_pick_valid = (request_state == REQUEST_IDLE) && request_found;
  assign request_pick = request_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_state <= REQUEST_IDLE;
      ts_req_valid <= 1'b0;
    end else begin
      case (request_state)
        REQUEST_IDLE: begin
          if (request_pick_valid) begin
            request_state <= REQUEST_PICKED;
          end
        end
        REQUEST_PICKED: begin
          if (aborting[ts_req_entry]) begin
            request_state <= REQUEST_IDLE;
          end else begin
            request_state <= REQUEST_HELD;
            ts_req_valid <= 1'b1;
          end
        end
        REQUEST_HELD: begin
          if (ts_grant || aborting[ts_req_entry]) begin
            request_state <= REQUEST_IDLE;
            ts_req_valid <= 1'b0;
          end
        end
        default: begin
          request_state <= REQUEST_IDLE;
          ts_req_valid <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (request_pick_valid) begin
      ts_req_entry <= request_pick;
      request_hot <= ENTRIES'(1) << request_pick;
    end
  end

  // The picked entry's fields are selected by the one-hot copy of the entry, because the
  // encoded entry's fan-out to every field bit missed the cycle
  always_comb begin
    picked_page = '0;
    picked_cte = '0;
    picked_dir = '0;
    picked_set = '0;
    picked_sectors = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      picked_page = picked_page | (page[e] & {PAGE_WIDTH{request_hot[e]}});
      picked_cte = picked_cte | (cte[e] & {CTE_WIDTH{request_hot[e]}});
      picked_dir = picked_dir | (dir[e] & {DIR_WIDTH{request_hot[e]}});
      picked_set = picked_set | (set[e] & {SET_WIDTH{request_hot[e]}});
      picked_sectors = picked_sectors | (sectors[e] & {PAGE_SECTORS_WIDTH{request_hot[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (request_state == REQUEST_PICKED) begin
      ts_req_page <= picked_page;
      ts_req_old <= picked_cte;
      ts_req_new <= cte_pack(picked_dir, picked_set, cte_kind(picked_sectors));
    end
  end

  // WRITE-OUT LOOKUP
  assign lookup_set = set[lookup_entry];
  assign lookup_dir = dir[lookup_entry];

endmodule
