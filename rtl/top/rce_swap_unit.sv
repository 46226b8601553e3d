// Translation swap unit that issues one CAS at a time, judges aborts and returns acknowledges.
module rce_swap_unit
  import rce_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    drain,

  // SWAP PORT
  output logic                                    ts_req_valid,
  output logic [PAGE_WIDTH-1:0]                   ts_req_page,
  output logic [CTE_WIDTH-1:0]                    ts_req_old,
  output logic [CTE_WIDTH-1:0]                    ts_req_new,
  input  logic                                    ts_ack_valid,
  input  logic                                    ts_ack_ok,

  // SLICE REQUESTS
  input  logic [SLICES-1:0]                       slice_req_valid,
  input  logic [SLICES-1:0][ENTRY_WIDTH-1:0]      slice_req_entry,
  input  logic [SLICES-1:0][PAGE_WIDTH-1:0]       slice_req_page,
  input  logic [SLICES-1:0][CTE_WIDTH-1:0]        slice_req_old,
  input  logic [SLICES-1:0][CTE_WIDTH-1:0]        slice_req_new,
  output logic [SLICES-1:0]                       slice_grant,

  // SLICE ABORTS AND ANSWERS
  input  logic [SLICES-1:0][ENTRIES-1:0]          slice_abort,
  output logic [SLICES-1:0]                       slice_answer_valid,
  output logic [SLICES-1:0][ENTRY_WIDTH-1:0]      slice_answer_entry,
  output logic [SLICES-1:0]                       slice_answer_issued,

  // SLICE ACKNOWLEDGE AND RELEASE
  output logic [SLICES-1:0]                       slice_ack_valid,
  output logic [ENTRY_WIDTH-1:0]                  slice_ack_entry,
  output logic                                    slice_ack_ok,
  input  logic [SLICES-1:0]                       slice_free_valid,
  input  logic [SLICES-1:0][ENTRY_WIDTH-1:0]      slice_free_entry
);

  // STICKY BITS
  logic [SLICES-1:0][ENTRIES-1:0]   aborted;
  logic [SLICES-1:0][ENTRIES-1:0]   issued;

  // ABORT REGISTER
  // Loaded straight from the slice pins in cycle 4 after the snoop; in cycle 5 it blocks the
  // port register and gives the answer.
  logic [SLICES-1:0][ENTRIES-1:0]   abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort <= '0;
    end else begin
      abort <= slice_abort;
    end
  end

  // REQUEST REGISTERS
  // Valid and entry are registered first. A request is taken one cycle later, only if the same
  // entry is still on the pins, and its payload a cycle after that.
  logic [SLICES-1:0]                    seen_valid;
  logic [SLICES-1:0][ENTRY_WIDTH-1:0]   seen_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_valid <= '0;
    end else begin
      seen_valid <= slice_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    seen_entry <= slice_req_entry;
  end

  // PENDING REGISTER
  logic                             pending_valid;
  logic                             pending_fetch;      // payload still on the slice pins
  logic [SLICES-1:0]                pending_slice;
  logic [ENTRY_WIDTH-1:0]           pending_entry;
  logic [ENTRIES-1:0]               pending_mask;
  logic [PAGE_WIDTH-1:0]            pending_page;
  logic [CTE_WIDTH-1:0]             pending_old;
  logic [CTE_WIDTH-1:0]             pending_new;

  // PORT REGISTER AND OUTSTANDING CAS
  logic                             port_valid;
  logic [SLICES-1:0]                port_slice;
  logic [ENTRIES-1:0]               port_mask;
  logic                             outstanding;
  logic [SLICES-1:0]                outstanding_slice;
  logic [ENTRY_WIDTH-1:0]           outstanding_entry;

  // TAKE
  // Requests of an entry that is pending, issued or aborted are stale copies on the pins. The
  // pick comes from registers only and each slice's pins add one live bit, so the take crosses
  // the spine once. The live bit is the request valid alone: a slice changes its entry only
  // with the request low, and keeps it low for two cycles, so a request that was up in the last
  // cycle and is up now shows the registered entry. Comparing the entry as well put eight gates
  // after the far slices' wire (-353 ps after the top's tree).
  logic [SLICES-1:0]                held;
  logic [SLICES-1:0]                eligible;
  logic [SLICES-1:0]                live;
  logic [SLICES-1:0]                above;
  logic [SLICES-1:0]                pick;
  logic                             take;
  logic [ENTRY_WIDTH-1:0]           take_entry;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      held[s] = 1'(issued[s] >> seen_entry[s])
                || 1'(aborted[s] >> seen_entry[s])
                || (pending_valid && pending_slice[s] && (pending_entry == seen_entry[s]));
      eligible[s] = seen_valid[s] && !held[s];
      live[s] = slice_req_valid[s];
    end
  end

  assign pick = SLICES'(round_robin(MAX_SLICES'(eligible), MAX_SLICES'(above)));
  assign take = !pending_valid && ((pick & live) != '0);

  always_comb begin
    take_entry = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (pick[s]) begin
        take_entry = take_entry | seen_entry[s];
      end
    end
  end

  // PAYLOAD FETCH
  // The select is a copy of the pick, registered apart from the pending slice so that its input
  // has no path from the pins and it can also sit beside the slices with the select gates. A
  // slice changes its payload only on the edge that raises its request, so the pins hold it in
  // the cycle after the take even if the request is withdrawn there.
  logic [SLICES-1:0]                fetch_slice;
  logic [PAGE_WIDTH-1:0]            fetch_page;
  logic [CTE_WIDTH-1:0]             fetch_old;
  logic [CTE_WIDTH-1:0]             fetch_new;

  always_ff @(posedge clk) begin
    if (!pending_valid) begin
      fetch_slice <= pick;
    end
  end

  always_comb begin
    fetch_page = '0;
    fetch_old = '0;
    fetch_new = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (fetch_slice[s]) begin
        fetch_page = fetch_page | slice_req_page[s];
        fetch_old = fetch_old | slice_req_old[s];
        fetch_new = fetch_new | slice_req_new[s];
      end
    end
  end

  // LOAD
  // A pending CAS whose entry is aborted is discarded, also while its payload is fetched. One
  // whose abort is in the abort register this cycle waits, and is discarded in the next cycle.
  logic                             pending_aborted;
  logic                             pending_blocked;
  logic                             free_slot;
  logic                             load;
  logic                             discard;
  logic                             ack_in;
  logic                             ack_in_ok;

  always_comb begin
    pending_aborted = 1'b0;
    pending_blocked = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (pending_slice[s]) begin
        pending_aborted = pending_aborted | ((aborted[s] & pending_mask) != '0);
        pending_blocked = pending_blocked | ((abort[s] & pending_mask) != '0);
      end
    end
  end

  assign free_slot = !outstanding || ack_in;
  assign discard = pending_valid && pending_aborted;
  assign load = pending_valid && !pending_fetch && !pending_aborted && !pending_blocked
                && free_slot && !drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_fetch <= 1'b0;
      above <= '0;
    end else begin
      pending_fetch <= take;
      if (take) begin
        pending_valid <= 1'b1;
        above <= SLICES'(above_of(MAX_SLICES'(pick)));
      end else if (load || discard) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pending_slice <= pick;
      pending_entry <= take_entry;
      pending_mask <= ENTRIES'(1) << take_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_fetch) begin
      pending_page <= fetch_page;
      pending_old <= fetch_old;
      pending_new <= fetch_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_grant <= '0;
    end else begin
      slice_grant <= take ? pick : '0;
    end
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      port_slice <= pending_slice;
      port_mask <= pending_mask;
      ts_req_page <= pending_page;
      ts_req_old <= pending_old;
      ts_req_new <= pending_new;
    end
  end

  assign ts_req_valid = port_valid & ~rst;

  // ACKNOWLEDGE
  // Acknowledges in the drain window, and those with no CAS outstanding, are dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_in <= 1'b0;
    end else begin
      ack_in <= ts_ack_valid & ~drain;
    end
  end

  always_ff @(posedge clk) begin
    ack_in_ok <= ts_ack_ok;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 1'b0;
      slice_ack_valid <= '0;
    end else begin
      slice_ack_valid <= (ack_in && outstanding) ? outstanding_slice : '0;
      if (load) begin
        outstanding <= 1'b1;
      end else if (ack_in) begin
        outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      outstanding_slice <= pending_slice;
      outstanding_entry <= pending_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_in && outstanding) begin
      slice_ack_entry <= outstanding_entry;
      slice_ack_ok <= ack_in_ok;
    end
  end

  // ANSWERS
  // An abort is answered "issued" if its CAS was loaded into the port register before the
  // abort register held it, else "dropped". The answer port carries one entry, so the entries
  // of a mask with several hits are answered one a cycle, lowest first. Their issued bits
  // cannot change meanwhile, because an aborted entry is never loaded.
  logic [SLICES-1:0][ENTRIES-1:0]   owed;
  logic [SLICES-1:0][ENTRIES-1:0]   asked;
  logic [SLICES-1:0][ENTRIES-1:0]   answer_pick;
  logic [SLICES-1:0][ENTRIES-1:0]   on_port;
  logic [SLICES-1:0][ENTRY_WIDTH-1:0] answer_entry;
  logic [SLICES-1:0]                answer_issued;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      asked[s] = owed[s] | abort[s];
      answer_pick[s] = asked[s] & (~asked[s] + ENTRIES'(1));
      on_port[s] = (port_valid && port_slice[s]) ? port_mask : '0;
      answer_entry[s] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (1'(answer_pick[s] >> e)) begin
          answer_entry[s] = answer_entry[s] | ENTRY_WIDTH'(e);
        end
      end
      answer_issued[s] = ((issued[s] | on_port[s]) & answer_pick[s]) != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
      slice_answer_valid <= '0;
    end else begin
      owed <= asked & ~answer_pick;
      for (int s = 0; s < SLICES; s++) begin
        slice_answer_valid[s] <= asked[s] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (asked[s] != '0) begin
        slice_answer_entry[s] <= answer_entry[s];
        slice_answer_issued[s] <= answer_issued[s];
      end
    end
  end

  // STICKY BIT UPDATE
  // A release clears both bits of its entry; it never meets an abort or a CAS of that entry
  // in the unit, because the slice releases an entry only after its answer and acknowledge.
  logic [SLICES-1:0][ENTRIES-1:0]   release_mask;
  logic [SLICES-1:0][ENTRIES-1:0]   issue_mask;
  logic [SLICES-1:0][ENTRIES-1:0]   aborted_next;
  logic [SLICES-1:0][ENTRIES-1:0]   issued_next;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      release_mask[s] = slice_free_valid[s] ? (ENTRIES'(1) << slice_free_entry[s]) : '0;
      issue_mask[s] = (load && pending_slice[s]) ? pending_mask : '0;
      aborted_next[s] = (aborted[s] | abort[s]) & ~release_mask[s];
      issued_next[s] = (issued[s] & ~release_mask[s]) | issue_mask[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aborted <= '0;
      issued <= '0;
    end else begin
      aborted <= aborted_next;
      issued <= issued_next;
    end
  end

endmodule
