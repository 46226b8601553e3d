-- Snoop abort pipeline and swap unit of ALTERF-RCE, one rule per core cycle.
--
-- Each register is named after the RTL register it stands for. The rule reads every register
-- as it was at the start of the cycle and writes its value for the next cycle. The environment
-- (client writes, sequencer, encoder progress, tag controller, completion queue) is chosen
-- afresh each cycle by the ruleset parameters. Client writes only touch page P, so page Q stands
-- for every other page that shares the swap unit. Slice 0 takes pages P and Q, slice 1 only Q,
-- so slice 1 competes for the swap unit and never aborts. The run is bounded by JOBS
-- assignments and WRITES client writes.

const
  SLICES: 2;
  ENTRIES: 2;
  WINDOW: 5;
  JOBS: 4;                      -- assignments over the whole run
  WRITES: 2;                    -- client writes over the whole run                    -- C3: the controller fails a CAS up to 5 cycles after a write

  -- Protocol decisions. Each constant set to false restores the reading of the contract that
  -- gave a counterexample (see FINDINGS.md).
  GRANT_CARRIES_ENTRY: true;    -- ts_grant names the entry it took
  TOP_MASKS_TAKEN: true;        -- the top ignores a held valid until the slice has seen its grant
  ANSWER_IS_MASK: true;         -- ts_answer carries a 16-bit mask, not one entry
  ISSUED_AT_LOAD: true;         -- issued is set on the edge that loads the port register
  ANSWER_CHECKS_PORT: true;     -- the answer also looks at the port register
  WAIT_ANSWER_AND_ACK: true;    -- an aborting entry waits for the answer and, if issued, the ack
  DECIDED_STOPS_COMPARE: true;  -- a decided entry stops comparing, a same-cycle hit cancels the decision
  GATE_INCLUDES_VALID: true;    -- the broadcast register gate also opens while it holds a snoop

type
  SliceId: 0..SLICES-1;
  EntryId: 0..ENTRIES-1;
  Page: enum { P, Q };
  Mask: array [EntryId] of boolean;
  Phase: enum { BUSY, STOPPED, KEPT, WAITACK, DONE };
  AnswerKind: enum { NO_ANSWER, ISSUED, DROPPED };
  AckKind: enum { NO_ACK, ACK_OK, ACK_FAIL };
  Outcome: 0..4;
  Age: 2..4;

  TrackerEntry: record
    valid: boolean;
    page: Page;
    phase: Phase;
    aborting: boolean;
    answer: AnswerKind;
    ack: AckKind;
    outcome: Outcome;
    age: Age;                   -- cycles since sq_assign_valid was driven, 4 once reads may start
    dirty: boolean;             -- a write to the page was on snp_ after reads started and before the swap
    effected: boolean;          -- the swap took effect in the controller
    on_port: boolean;           -- the CAS of this entry went out on ts_req_valid
  end;

  EntryRef: record
    valid: boolean;
    entry: EntryId;
  end;

  PageRef: record
    valid: boolean;
    page: Page;
  end;

  AckRef: record
    valid: boolean;
    entry: EntryId;
    ok: boolean;
  end;

  Cas: record
    valid: boolean;
    slice: SliceId;
    entry: EntryId;
    page: Page;
  end;

  SliceState: record
    edge_snoop: boolean;        -- slice snoop input register
    edge_assign: PageRef;
    edge_grant: EntryRef;
    edge_answer_valid: Mask;
    edge_answer_issued: Mask;
    edge_ack: AckRef;
    edge_cpl_grant: boolean;
    tracker: array [EntryId] of TrackerEntry;
    abort_out: Mask;            -- ts_abort output register
    req_out: EntryRef;          -- ts_req_valid, ts_req_entry
    cpl_out: EntryRef;          -- sq_cpl_valid
    free_out: EntryRef;         -- ts_free_valid
    busy_out: boolean;          -- sq_busy
  end;

  TopSlice: record
    assign: PageRef;            -- sequencer assignment register
    abort: Mask;                -- swap unit abort register
    aborted: Mask;              -- sticky
    issued: Mask;               -- sticky
    answer_valid: Mask;
    answer_issued: Mask;
    grant: EntryRef;
    ack: AckRef;
    cpl_grant: boolean;
  end;

  Controller: record
    valid: boolean;
    slice: SliceId;
    entry: EntryId;
    page: Page;
    fail: boolean;
    effected: boolean;
  end;

var
  snoop_port: boolean;          -- snoop port register
  broadcast: boolean;           -- broadcast register
  slice: array [SliceId] of SliceState;
  top: array [SliceId] of TopSlice;
  pending: Cas;
  port: Cas;                    -- ts_req_valid port register
  outstanding: Cas;
  ack_port: PageRef;            -- ts_ack port register, page field unused
  ack_ok: boolean;
  swap_next: SliceId;           -- round-robin pointer
  controller: Controller;
  history: array [1..WINDOW] of boolean;    -- write on snp_ k cycles ago
  jobs_left: 0..JOBS;
  writes_left: 0..WRITES;

-- HELPERS

procedure ClearEntry(var t: TrackerEntry);
begin
  t.valid := false;
  undefine t.page;
  undefine t.phase;
  undefine t.aborting;
  undefine t.answer;
  undefine t.ack;
  undefine t.outcome;
  undefine t.age;
  undefine t.dirty;
  undefine t.effected;
  undefine t.on_port;
end;

procedure ClearRef(var r: EntryRef);
begin
  r.valid := false;
  undefine r.entry;
end;

procedure ClearPageRef(var r: PageRef);
begin
  r.valid := false;
  undefine r.page;
end;

procedure ClearAck(var r: AckRef);
begin
  r.valid := false;
  undefine r.entry;
  undefine r.ok;
end;

procedure ClearCas(var c: Cas);
begin
  c.valid := false;
  undefine c.slice;
  undefine c.entry;
  undefine c.page;
end;

procedure ClearMask(var m: Mask);
begin
  for e: EntryId do
    m[e] := false;
  endfor;
end;

procedure ClearController();
begin
  controller.valid := false;
  undefine controller.slice;
  undefine controller.entry;
  undefine controller.page;
  undefine controller.fail;
  undefine controller.effected;
end;

function Holds(c: Cas; s: SliceId; e: EntryId): boolean;
begin
  return c.valid & c.slice = s & c.entry = e;
end;

function FreeEntries(t: SliceState; s: SliceId): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: EntryId do
    if !t.tracker[e].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- SLICE CYCLE

procedure SliceCycle(s: SliceId; o: SliceState; t: TopSlice; broadcast_q: boolean;
                     snoop_three_ago: boolean; advance: boolean; advance_entry: EntryId);
var
  n: SliceState;
  hit: Mask;
  aborting: boolean;
  decide: boolean;
  outcome: Outcome;
  e: EntryId;
  found: boolean;
begin
  n := o;

  -- edge registers
  n.edge_snoop := broadcast_q;
  n.edge_assign := t.assign;
  n.edge_grant := t.grant;
  n.edge_answer_valid := t.answer_valid;
  n.edge_answer_issued := t.answer_issued;
  n.edge_ack := t.ack;
  n.edge_cpl_grant := t.cpl_grant;

  -- compare
  if o.edge_snoop & !snoop_three_ago then
    error "stale snoop reached the compare";
  endif;
  for i: EntryId do
    hit[i] := o.edge_snoop & o.tracker[i].valid & o.tracker[i].page = P & !o.tracker[i].aborting;
    if DECIDED_STOPS_COMPARE & hit[i] then
      hit[i] := o.tracker[i].phase != DONE;
    endif;
    if hit[i] then
      n.tracker[i].aborting := true;
    endif;
  endfor;
  n.abort_out := hit;

  -- answer
  for i: EntryId do
    if o.edge_answer_valid[i] then
      if !o.tracker[i].valid then
        error "answer for a free entry";
      endif;
      if !o.tracker[i].aborting | o.tracker[i].answer != NO_ANSWER then
        error "answer for an entry that is not waiting for one";
      endif;
      if o.edge_answer_issued[i] then
        if o.tracker[i].phase = BUSY | o.tracker[i].phase = STOPPED then
          error "answer issued for a page that never requested its CAS";
        endif;
        n.tracker[i].answer := ISSUED;
      else
        if o.tracker[i].ack != NO_ACK then
          error "answer dropped for an entry that has its acknowledge";
        endif;
        n.tracker[i].answer := DROPPED;
      endif;
    endif;
  endfor;

  -- grant
  if o.edge_grant.valid then
    if GRANT_CARRIES_ENTRY then
      e := o.edge_grant.entry;
    else
      if !o.req_out.valid then
        error "grant with no request on the pin";
      endif;
      e := o.req_out.entry;
    endif;
    if !o.tracker[e].valid then
      error "grant for a free entry";
    endif;
    if o.tracker[e].phase != KEPT then
      error "grant for an entry that is not requesting";
    endif;
    n.tracker[e].phase := WAITACK;
  endif;

  -- acknowledge
  if o.edge_ack.valid then
    e := o.edge_ack.entry;
    if !o.tracker[e].valid then
      error "acknowledge for a free entry";
    endif;
    if o.tracker[e].phase = DONE | o.tracker[e].ack != NO_ACK then
      error "acknowledge for an entry that has decided";
    endif;
    if o.tracker[e].phase != WAITACK then
      error "acknowledge for an entry whose CAS was not taken";
    endif;
    if o.edge_ack.ok then
      n.tracker[e].ack := ACK_OK;
    else
      n.tracker[e].ack := ACK_FAIL;
    endif;
  endif;

  -- encoder and write-out progress
  if advance then
    if o.tracker[advance_entry].aborting then
      n.tracker[advance_entry].phase := STOPPED;
    else
      n.tracker[advance_entry].phase := KEPT;
    endif;
  endif;

  -- decision
  for i: EntryId do
    if n.tracker[i].valid & n.tracker[i].phase != DONE then
      if DECIDED_STOPS_COMPARE then
        aborting := n.tracker[i].aborting;
      else
        aborting := o.tracker[i].aborting;
      endif;
      decide := false;
      if n.tracker[i].ack != NO_ACK & (!WAIT_ANSWER_AND_ACK | !aborting | n.tracker[i].answer = ISSUED) then
        decide := true;
        if n.tracker[i].ack = ACK_OK then
          outcome := 0;
        else
          outcome := 4;
        endif;
      elsif aborting & n.tracker[i].answer = DROPPED & n.tracker[i].phase != BUSY then
        decide := true;
        outcome := 3;
      endif;
      if decide then
        if outcome = 3 & n.tracker[i].on_port then
          error "page reported dropped while its CAS went out";
        endif;
        if outcome = 0 & n.tracker[i].dirty then
          error "page reported swapped after a client write";
        endif;
        n.tracker[i].phase := DONE;
        n.tracker[i].outcome := outcome;
      endif;
    endif;
  endfor;

  -- completion and release
  ClearRef(n.free_out);
  if o.edge_cpl_grant then
    if !o.cpl_out.valid then
      error "completion grant with no record";
    endif;
    e := o.cpl_out.entry;
    if n.tracker[e].aborting & n.tracker[e].answer = NO_ANSWER then
      error "entry released with an abort unanswered";
    endif;
    ClearEntry(n.tracker[e]);
    n.free_out.valid := true;
    n.free_out.entry := e;
    ClearRef(n.cpl_out);
  endif;
  if !n.cpl_out.valid then
    found := false;
    for i: EntryId do
      if !found & n.tracker[i].valid & n.tracker[i].phase = DONE then
        found := true;
        n.cpl_out.valid := true;
        n.cpl_out.entry := i;
      endif;
    endfor;
  endif;

  -- request
  if !(o.req_out.valid & n.tracker[o.req_out.entry].valid &
       n.tracker[o.req_out.entry].phase = KEPT & !n.tracker[o.req_out.entry].aborting) then
    ClearRef(n.req_out);
    found := false;
    for i: EntryId do
      if !found & n.tracker[i].valid & n.tracker[i].phase = KEPT & !n.tracker[i].aborting then
        found := true;
        n.req_out.valid := true;
        n.req_out.entry := i;
      endif;
    endfor;
  endif;

  -- assignment
  for i: EntryId do
    if n.tracker[i].valid & n.tracker[i].age < 4 then
      n.tracker[i].age := n.tracker[i].age + 1;
    endif;
  endfor;
  if o.edge_assign.valid then
    found := false;
    for i: EntryId do
      if !found & !n.tracker[i].valid then
        found := true;
        n.tracker[i].valid := true;
        n.tracker[i].page := o.edge_assign.page;
        n.tracker[i].phase := BUSY;
        n.tracker[i].aborting := false;
        n.tracker[i].answer := NO_ANSWER;
        n.tracker[i].ack := NO_ACK;
        n.tracker[i].age := 2;
        n.tracker[i].dirty := false;
        n.tracker[i].effected := false;
        n.tracker[i].on_port := false;
      endif;
    endfor;
    if !found then
      error "assignment with no free entry";
    endif;
  endif;

  n.busy_out := false;
  for i: EntryId do
    if o.tracker[i].valid then
      n.busy_out := true;
    endif;
  endfor;

  slice[s] := n;
end;

-- START

startstate "reset"
begin
  snoop_port := false;
  broadcast := false;
  for s: SliceId do
    slice[s].edge_snoop := false;
    ClearPageRef(slice[s].edge_assign);
    ClearRef(slice[s].edge_grant);
    ClearMask(slice[s].edge_answer_valid);
    ClearMask(slice[s].edge_answer_issued);
    ClearAck(slice[s].edge_ack);
    slice[s].edge_cpl_grant := false;
    for e: EntryId do
      ClearEntry(slice[s].tracker[e]);
    endfor;
    ClearMask(slice[s].abort_out);
    ClearRef(slice[s].req_out);
    ClearRef(slice[s].cpl_out);
    ClearRef(slice[s].free_out);
    slice[s].busy_out := false;
    ClearPageRef(top[s].assign);
    ClearMask(top[s].abort);
    ClearMask(top[s].aborted);
    ClearMask(top[s].issued);
    ClearMask(top[s].answer_valid);
    ClearMask(top[s].answer_issued);
    ClearRef(top[s].grant);
    ClearAck(top[s].ack);
    top[s].cpl_grant := false;
  endfor;
  ClearCas(pending);
  ClearCas(port);
  ClearCas(outstanding);
  ClearPageRef(ack_port);
  undefine ack_ok;
  swap_next := 0;
  ClearController();
  for k: 1..WINDOW do
    history[k] := false;
  endfor;
  jobs_left := JOBS;
  writes_left := WRITES;
end;

-- CYCLE
-- assign: 0 none, else slice (assign-1)/2 with page P or Q
-- advance: 0 none, else encoder progress of entry (advance-1)%ENTRIES of slice (advance-1)/ENTRIES
-- event: 0 none, 1 swap takes effect, 2 ack ok, 3 ack fail
-- cpl: SLICES none, else completion queue takes that slice's record

ruleset snoop: boolean; assign: 0..2*SLICES; advance: 0..SLICES*ENTRIES; event: 0..3; cpl: 0..SLICES do
rule "cycle"
  (assign = 0 |
   FreeEntries(slice[(assign-1)/2], (assign-1)/2)
     - (top[(assign-1)/2].assign.valid ? 1 : 0)
     - (slice[(assign-1)/2].edge_assign.valid ? 1 : 0) >= 1) &
  (advance = 0 |
   (slice[(advance-1)/ENTRIES].tracker[(advance-1)%ENTRIES].valid &
    slice[(advance-1)/ENTRIES].tracker[(advance-1)%ENTRIES].phase = BUSY)) &
  (event = 0 |
   (event = 1 & controller.valid & !controller.effected) |
   (event = 2 & controller.valid & controller.effected & !controller.fail) |
   (event = 3 & controller.valid)) &
  (cpl = SLICES |
   (slice[cpl].cpl_out.valid &
    (!TOP_MASKS_TAKEN | (!top[cpl].cpl_grant & !slice[cpl].edge_cpl_grant)))) &
  (!snoop | writes_left > 0) &
  (assign = 0 | jobs_left > 0 & ((assign-1)/2 = 0 | (assign-1)%2 = 1))
==>
var
  old_slice: array [SliceId] of SliceState;
  old_top: array [SliceId] of TopSlice;
  old_pending: Cas;
  old_port: Cas;
  old_outstanding: Cas;
  old_broadcast: boolean;
  enable: boolean;
  free_slot: boolean;
  pending_free: boolean;
  taken: boolean;
  s: SliceId;
  e: EntryId;
  count: 0..ENTRIES;
  candidate: SliceId;
begin
  old_slice := slice;
  old_top := top;
  old_pending := pending;
  old_port := port;
  old_outstanding := outstanding;
  old_broadcast := broadcast;

  -- SNOOP BROADCAST
  enable := GATE_INCLUDES_VALID & broadcast;
  for i: SliceId do
    if old_slice[i].busy_out then
      enable := true;
    endif;
  endfor;
  if enable then
    broadcast := snoop_port;
  endif;
  snoop_port := snoop;

  -- ghost: writes after reads started
  if snoop then
    for i: SliceId do
      for j: EntryId do
        if old_slice[i].tracker[j].valid & old_slice[i].tracker[j].page = P &
           old_slice[i].tracker[j].age = 4 & !old_slice[i].tracker[j].effected then
          slice[i].tracker[j].dirty := true;
        endif;
      endfor;
    endfor;
  endif;

  -- SLICES
  for i: SliceId do
    if advance = 0 then
      SliceCycle(i, slice[i], old_top[i], old_broadcast, history[3], false, 0);
    else
      SliceCycle(i, slice[i], old_top[i], old_broadcast, history[3],
                 (advance-1)/ENTRIES = i, (advance-1)%ENTRIES);
    endif;
  endfor;

  -- SEQUENCER
  for i: SliceId do
    ClearPageRef(top[i].assign);
  endfor;
  if snoop then
    writes_left := writes_left - 1;
  endif;
  if assign != 0 then
    jobs_left := jobs_left - 1;
    top[(assign-1)/2].assign.valid := true;
    if (assign-1)%2 = 0 then
      top[(assign-1)/2].assign.page := P;
    else
      top[(assign-1)/2].assign.page := Q;
    endif;
  endif;

  -- COMPLETION ARBITER
  if cpl != SLICES & (old_top[cpl].cpl_grant | old_slice[cpl].edge_cpl_grant) then
    error "completion record queued twice";
  endif;
  for i: SliceId do
    top[i].cpl_grant := (cpl = i);
  endfor;

  -- SWAP UNIT
  -- abort register, sticky bits and answer
  for i: SliceId do
    top[i].abort := old_slice[i].abort_out;
    count := 0;
    for j: EntryId do
      top[i].answer_valid[j] := old_top[i].abort[j];
      top[i].answer_issued[j] := old_top[i].abort[j] &
        (old_top[i].issued[j] | (ANSWER_CHECKS_PORT & Holds(old_port, i, j)));
      if old_top[i].abort[j] then
        top[i].aborted[j] := true;
        count := count + 1;
      endif;
    endfor;
    if !ANSWER_IS_MASK & count > 1 then
      error "two hits in one abort mask, the answer port carries one entry";
    endif;
    if old_slice[i].free_out.valid then
      e := old_slice[i].free_out.entry;
      if old_top[i].abort[e] | old_slice[i].abort_out[e] then
        error "release and abort of one entry meet in the swap unit";
      endif;
      if Holds(old_pending, i, e) | Holds(old_port, i, e) | Holds(old_outstanding, i, e) then
        error "entry released while its CAS is in the swap unit";
      endif;
      top[i].aborted[e] := false;
      top[i].issued[e] := false;
    endif;
  endfor;

  -- acknowledge
  for i: SliceId do
    ClearAck(top[i].ack);
  endfor;
  free_slot := !old_outstanding.valid;
  if ack_port.valid then
    if !old_outstanding.valid then
      error "acknowledge with no CAS outstanding";
    endif;
    top[old_outstanding.slice].ack.valid := true;
    top[old_outstanding.slice].ack.entry := old_outstanding.entry;
    top[old_outstanding.slice].ack.ok := ack_ok;
    ClearCas(outstanding);
    free_slot := true;
  endif;

  -- pending register into the port register
  ClearCas(port);
  pending_free := !old_pending.valid;
  if old_pending.valid then
    s := old_pending.slice;
    e := old_pending.entry;
    if old_top[s].aborted[e] then
      if !old_slice[s].tracker[e].valid | !old_slice[s].tracker[e].aborting then
        error "stale aborted bit discarded a CAS";
      endif;
      ClearCas(pending);
      pending_free := true;
    elsif free_slot & !old_top[s].abort[e] then
      port := old_pending;
      outstanding := old_pending;
      ClearCas(pending);
      pending_free := true;
      if ISSUED_AT_LOAD then
        top[s].issued[e] := true;
      endif;
      slice[s].tracker[e].on_port := true;
    endif;
  endif;
  if !ISSUED_AT_LOAD & old_port.valid then
    top[old_port.slice].issued[old_port.entry] := true;
  endif;

  -- round robin into the pending register
  for i: SliceId do
    ClearRef(top[i].grant);
  endfor;
  if pending_free then
    taken := false;
    for k: SliceId do
      candidate := (swap_next + k) % SLICES;
      if !taken & old_slice[candidate].req_out.valid then
        e := old_slice[candidate].req_out.entry;
        if !(TOP_MASKS_TAKEN &
             (Holds(old_pending, candidate, e) | Holds(old_port, candidate, e) |
              old_top[candidate].issued[e] | old_top[candidate].aborted[e])) then
          taken := true;
          pending.valid := true;
          pending.slice := candidate;
          pending.entry := e;
          pending.page := old_slice[candidate].tracker[e].page;
          top[candidate].grant.valid := true;
          top[candidate].grant.entry := e;
          swap_next := (candidate + 1) % SLICES;
        endif;
      endif;
    endfor;
  endif;

  -- TAG CONTROLLER
  ClearPageRef(ack_port);
  undefine ack_ok;
  if old_port.valid then
    if controller.valid then
      error "second CAS on the port while one is outstanding";
    endif;
    controller.valid := true;
    controller.slice := old_port.slice;
    controller.entry := old_port.entry;
    controller.page := old_port.page;
    controller.fail := false;
    controller.effected := false;
    if old_port.page = P then
      controller.fail := snoop;
      for k: 1..WINDOW do
        if history[k] then
          controller.fail := true;
        endif;
      endfor;
    endif;
  elsif controller.valid then
    if !controller.effected & snoop & controller.page = P then
      controller.fail := true;
    endif;
    if event = 1 then
      controller.effected := true;
      slice[controller.slice].tracker[controller.entry].effected := true;
    elsif event = 2 then
      if slice[controller.slice].tracker[controller.entry].dirty then
        error "CAS succeeded after a client write that the engine had to block";
      endif;
      ack_port.valid := true;
      ack_ok := true;
      ClearController();
    elsif event = 3 then
      ack_port.valid := true;
      ack_ok := false;
      ClearController();
    endif;
  endif;

  -- ghost history
  for k: 1..WINDOW-1 do
    history[WINDOW+1-k] := history[WINDOW-k];
  endfor;
  history[1] := snoop;
end;
endruleset;

-- PROPERTIES

invariant "one CAS outstanding"
  !(port.valid & outstanding.valid & !(port.slice = outstanding.slice & port.entry = outstanding.entry));

invariant "sticky bits only on live entries"
  forall s: SliceId do forall e: EntryId do
    (top[s].aborted[e] | top[s].issued[e]) ->
      (slice[s].tracker[e].valid | slice[s].free_out.valid & slice[s].free_out.entry = e)
  endforall endforall;

liveness "every page completes"
  forall s: SliceId do forall e: EntryId do
    !slice[s].tracker[e].valid
  endforall endforall & !pending.valid & !outstanding.valid & !controller.valid;
