-- Snoop abort pipeline and swap unit, one rule per core cycle.

const
  SLICES: 2;
  ENTRIES: 2;
  WINDOW: 5;                    -- C3: the controller fails a CAS up to 5 cycles after a write
  JOBS: 3;                      -- assignments over the whole run
  WRITES: 2;                    -- client writes over the whole run

  -- Protocol rules as built. Each one set to false restores the rule of the first reading of
  -- the interface, which gives the counterexample listed in FINDINGS.md.
  GRANT_PIN_TIMING: true;       -- take only a request still on the pins, two low cycles after a grant
  TOP_MASKS_TAKEN: true;        -- the swap unit ignores a request that it has already taken
  CPL_MASKS_TAKEN: true;        -- the completion arbiter skips a slice until it saw its grant
  ANSWERS_SERIALIZED: true;     -- several hits of one mask are answered one a cycle, lowest first
  ISSUED_AT_LOAD: true;         -- issued is set on the edge that loads the port register
  ANSWER_CHECKS_PORT: true;     -- the answer also looks at the port register
  WAIT_ANSWER_AND_ACK: true;    -- an aborting entry waits for the answer and, if issued, the ack
  DECIDED_STOPS_COMPARE: true;  -- an entry whose outcome is picked stops comparing
  VALID_RUNS_FREE: true;        -- the broadcast valid is not held by the closed gate

type
  SliceId: 0..SLICES-1;
  EntryId: 0..ENTRIES-1;
  Page: enum { P, Q };
  Mask: array [EntryId] of boolean;
  RequestState: enum { R_IDLE, R_PICKED, R_HELD };

  TrackerEntry: record
    valid: boolean;
    page: Page;
    written: boolean;           -- every beat of the page is done, or it never reached the ring
    kept: boolean;              -- page end status kept
    aborting: boolean;
    answer_wait: boolean;
    answer_issued: boolean;
    cas_started: boolean;       -- picked for ts_req_valid
    acked: boolean;
    ack_ok: boolean;
    final: boolean;             -- outcome picked into the release register
    dirty: boolean;             -- ghost: a write to the page after reads started, before the swap
    effected: boolean;          -- ghost: the swap took effect in the controller
    on_port: boolean;           -- ghost: the CAS went out on ts_req_valid
  end;

  EntryRef: record
    valid: boolean;
    entry: EntryId;
  end;

  PageRef: record
    valid: boolean;
    page: Page;
  end;

  AnswerRef: record
    valid: boolean;
    entry: EntryId;
    issued: boolean;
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

  Payload: record
    valid: boolean;
    entry: EntryId;             -- ghost: the entry that it was loaded for
    page: Page;
  end;

  SliceState: record
    edge_snoop: boolean;        -- slice snoop input register
    edge_assign: PageRef;
    edge_grant: EntryRef;       -- one bit on the pin, the entry is a ghost
    edge_answer: AnswerRef;
    edge_ack: AckRef;
    edge_cpl_grant: boolean;
    tracker: array [EntryId] of TrackerEntry;
    abort_out: Mask;            -- ts_abort output register
    request: RequestState;
    req: EntryRef;              -- ts_req_valid, ts_req_entry
    payload: Payload;           -- ts_req_page, kept up to one cycle after ts_req_valid falls
    picked: EntryRef;           -- ts_req_entry while the request is picked or held
    release: EntryRef;          -- tracker release register
    cpl: EntryRef;              -- sq_cpl_valid and the entry behind it
    free_wait: EntryRef;        -- completion taken, free waits for the answer
    free_out: EntryRef;         -- ts_free_valid, ts_free_entry
    busy_out: boolean;          -- sq_busy
  end;

  TopSlice: record
    assign: PageRef;            -- sequencer assignment register
    abort: Mask;                -- swap unit abort register
    aborted: Mask;              -- sticky
    issued: Mask;               -- sticky
    owed: Mask;                 -- hits of a mask not answered yet
    answer: AnswerRef;          -- answer pin registers
    seen: EntryRef;             -- request valid and entry registered from the pins
    grant: EntryRef;            -- grant pin register, the entry is a ghost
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
  broadcast: boolean;           -- broadcast valid register
  slice: array [SliceId] of SliceState;
  top: array [SliceId] of TopSlice;
  pending: Cas;
  fetch: boolean;               -- pending payload is fetched from the pins this cycle
  port: Cas;                    -- ts_req_valid port register
  outstanding: Cas;
  ack_in: boolean;              -- ts_ack port register
  ack_in_ok: boolean;
  swap_next: SliceId;           -- round-robin pointer
  controller: Controller;
  history: array [1..WINDOW] of boolean;    -- write on snp_ k cycles ago
  jobs_left: 0..JOBS;
  writes_left: 0..WRITES;

-- PROCEDURES

procedure ClearEntry(var t: TrackerEntry);
begin
  undefine t;
  t.valid := false;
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

procedure ClearAnswer(var r: AnswerRef);
begin
  r.valid := false;
  undefine r.entry;
  undefine r.issued;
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

procedure ClearPayload(var p: Payload);
begin
  p.valid := false;
  undefine p.entry;
  undefine p.page;
end;

procedure ClearMask(var m: Mask);
begin
  for e: EntryId do
    m[e] := false;
  endfor;
end;

procedure ClearController();
begin
  undefine controller;
  controller.valid := false;
end;

function Holds(c: Cas; s: SliceId; e: EntryId): boolean;
begin
  return c.valid & c.slice = s & c.entry = e;
end;

function Names(r: EntryRef; e: EntryId): boolean;
begin
  return r.valid & r.entry = e;
end;

function FreeEntries(s: SliceId): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: EntryId do
    if !slice[s].tracker[e].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- SLICE CYCLE
-- Edge registers, tracker and release, as in the slice RTL.

procedure SliceCycle(s: SliceId; o: SliceState; t: TopSlice; broadcast_q: boolean;
                     snoop_three_ago: boolean; advance: boolean; advance_entry: EntryId);
var
  n: SliceState;
  hit: Mask;
  ack_owed: boolean;
  ready: boolean;
  outcome: 0..4;
  found: boolean;
  e: EntryId;
begin
  n := o;

  -- edge registers
  n.edge_snoop := broadcast_q;
  n.edge_assign := t.assign;
  n.edge_grant := t.grant;
  n.edge_answer := t.answer;
  n.edge_ack := t.ack;
  n.edge_cpl_grant := t.cpl_grant;

  -- compare
  if o.edge_snoop & !snoop_three_ago then
    error "stale snoop reached the compare";
  endif;
  for i: EntryId do
    hit[i] := o.edge_snoop & o.tracker[i].valid & o.tracker[i].page = P & !o.tracker[i].aborting;
    if DECIDED_STOPS_COMPARE & hit[i] then
      hit[i] := !o.tracker[i].final;
    endif;
    if hit[i] then
      n.tracker[i].aborting := true;
      n.tracker[i].answer_wait := true;
    endif;
  endfor;
  n.abort_out := hit;

  -- answer
  if o.edge_answer.valid then
    e := o.edge_answer.entry;
    if !o.tracker[e].valid then
      error "answer for a free entry";
    endif;
    if !o.tracker[e].answer_wait then
      error "answer for an entry that is not waiting for one";
    endif;
    if o.edge_answer.issued & !o.tracker[e].cas_started then
      error "answer issued for a page that never requested its CAS";
    endif;
    if !o.edge_answer.issued & o.tracker[e].acked then
      error "answer dropped for an entry that has its acknowledge";
    endif;
    if !hit[e] then
      n.tracker[e].answer_wait := false;
      n.tracker[e].answer_issued := o.edge_answer.issued;
    endif;
  endif;

  -- acknowledge
  if o.edge_ack.valid then
    e := o.edge_ack.entry;
    if !o.tracker[e].valid then
      error "acknowledge for a free entry";
    endif;
    if !o.tracker[e].cas_started then
      error "acknowledge for an entry that never requested its CAS";
    endif;
    if o.tracker[e].acked | o.tracker[e].final then
      error "acknowledge for an entry that has decided";
    endif;
    n.tracker[e].acked := true;
    n.tracker[e].ack_ok := o.edge_ack.ok;
  endif;

  -- encoder and write-out progress
  if advance then
    n.tracker[advance_entry].written := true;
    n.tracker[advance_entry].kept := !o.tracker[advance_entry].aborting;
  endif;

  -- release pick, from the flags at the start of the cycle
  found := false;
  for i: EntryId do
    ready := false;
    ack_owed := false;
    if o.tracker[i].valid & !o.tracker[i].final & o.tracker[i].written then
      if o.tracker[i].aborting then
        ack_owed := o.tracker[i].answer_issued;
      else
        ack_owed := o.tracker[i].cas_started;
      endif;
      ready := !o.tracker[i].answer_wait &
               (ack_owed ? o.tracker[i].acked : (o.tracker[i].aborting | !o.tracker[i].kept));
      if !WAIT_ANSWER_AND_ACK & o.tracker[i].acked then
        ack_owed := true;
        ready := true;
      endif;
    endif;
    if !found & ready & (!o.release.valid | !o.cpl.valid & !o.free_wait.valid) then
      found := true;
      if !o.tracker[i].kept & !o.tracker[i].aborting then
        outcome := 2;
      elsif ack_owed & o.tracker[i].ack_ok then
        outcome := 0;
      elsif ack_owed then
        outcome := 4;
      else
        outcome := 3;
      endif;
      if outcome = 3 & o.tracker[i].on_port then
        error "page reported dropped while its CAS went out";
      endif;
      if outcome = 0 & o.tracker[i].dirty then
        error "page reported swapped after a client write";
      endif;
      n.tracker[i].final := true;
      n.release.valid := true;
      n.release.entry := i;
    endif;
  endfor;

  -- release register into the completion pins
  if o.release.valid & !o.cpl.valid & !o.free_wait.valid then
    n.cpl := o.release;
    if !found then
      ClearRef(n.release);
    endif;
  elsif o.edge_cpl_grant then
    if !o.cpl.valid then
      error "completion grant with no record";
    endif;
    ClearRef(n.cpl);
  endif;

  -- free after the completion grant and, as built, the answer
  ClearRef(n.free_out);
  if o.cpl.valid & o.edge_cpl_grant then
    n.free_wait := o.cpl;
  elsif o.free_wait.valid &
        (!o.tracker[o.free_wait.entry].answer_wait | !WAIT_ANSWER_AND_ACK) then
    ClearRef(n.free_wait);
    n.free_out := o.free_wait;
  endif;
  if o.free_out.valid then
    e := o.free_out.entry;
    if o.tracker[e].answer_wait | hit[e] then
      error "entry released with an abort unanswered";
    endif;
    ClearEntry(n.tracker[e]);
  endif;

  -- swap request
  -- The RTL keeps the payload until the next request is loaded. The model forgets it from the
  -- second cycle after the request falls, so a fetch any later is caught.
  if !o.req.valid then
    ClearPayload(n.payload);
  endif;
  switch o.request
  case R_IDLE:
    found := false;
    for i: EntryId do
      if !found & o.tracker[i].valid & o.tracker[i].written & !o.tracker[i].aborting &
         !o.tracker[i].cas_started & o.tracker[i].kept then
        found := true;
        n.tracker[i].cas_started := true;
        n.picked.valid := true;
        n.picked.entry := i;
        if GRANT_PIN_TIMING then
          n.request := R_PICKED;
        else
          n.request := R_HELD;
          n.req := n.picked;
          n.payload.valid := true;
          n.payload.entry := i;
          n.payload.page := o.tracker[i].page;
        endif;
      endif;
    endfor;
  case R_PICKED:
    if o.tracker[o.picked.entry].aborting then
      n.request := R_IDLE;
      ClearRef(n.picked);
    else
      n.request := R_HELD;
      n.req := o.picked;
      n.payload.valid := true;
      n.payload.entry := o.picked.entry;
      n.payload.page := o.tracker[o.picked.entry].page;
    endif;
  case R_HELD:
    if o.edge_grant.valid | o.tracker[o.picked.entry].aborting then
      if o.edge_grant.valid & o.edge_grant.entry != o.picked.entry then
        error "grant taken for another entry";
      endif;
      n.request := R_IDLE;
      ClearRef(n.req);
      ClearRef(n.picked);
    endif;
  endswitch;

  -- assignment
  if o.edge_assign.valid then
    found := false;
    for i: EntryId do
      if !found & !o.tracker[i].valid then
        found := true;
        n.tracker[i].valid := true;
        n.tracker[i].page := o.edge_assign.page;
        n.tracker[i].written := false;
        n.tracker[i].kept := false;
        n.tracker[i].aborting := false;
        n.tracker[i].answer_wait := false;
        n.tracker[i].answer_issued := false;
        n.tracker[i].cas_started := false;
        n.tracker[i].acked := false;
        n.tracker[i].ack_ok := false;
        n.tracker[i].final := false;
        n.tracker[i].dirty := false;
        n.tracker[i].effected := false;
        n.tracker[i].on_port := false;
      endif;
    endfor;
    if !found then
      error "assignment with no free entry";
    endif;
  endif;

  n.busy_out := o.edge_assign.valid;
  for i: EntryId do
    if o.tracker[i].valid then
      n.busy_out := true;
    endif;
  endfor;

  slice[s] := n;
end;

-- START
-- Each register is named after the RTL register it stands for. The cycle rule reads every
-- register as it was at the start of the cycle and writes its value for the next one. Client
-- writes only hit page P. Slice 0 takes pages P and Q and slice 1 only Q, so slice 1 competes
-- for the swap unit and never aborts.

startstate "reset"
begin
  snoop_port := false;
  broadcast := false;
  for s: SliceId do
    slice[s].edge_snoop := false;
    ClearPageRef(slice[s].edge_assign);
    ClearRef(slice[s].edge_grant);
    ClearAnswer(slice[s].edge_answer);
    ClearAck(slice[s].edge_ack);
    slice[s].edge_cpl_grant := false;
    for e: EntryId do
      ClearEntry(slice[s].tracker[e]);
    endfor;
    ClearMask(slice[s].abort_out);
    slice[s].request := R_IDLE;
    ClearRef(slice[s].req);
    ClearPayload(slice[s].payload);
    ClearRef(slice[s].picked);
    ClearRef(slice[s].release);
    ClearRef(slice[s].cpl);
    ClearRef(slice[s].free_wait);
    ClearRef(slice[s].free_out);
    slice[s].busy_out := false;
    ClearPageRef(top[s].assign);
    ClearMask(top[s].abort);
    ClearMask(top[s].aborted);
    ClearMask(top[s].issued);
    ClearMask(top[s].owed);
    ClearAnswer(top[s].answer);
    ClearRef(top[s].seen);
    ClearRef(top[s].grant);
    ClearAck(top[s].ack);
    top[s].cpl_grant := false;
  endfor;
  ClearCas(pending);
  fetch := false;
  ClearCas(port);
  ClearCas(outstanding);
  ack_in := false;
  undefine ack_in_ok;
  swap_next := 0;
  ClearController();
  for k: 1..WINDOW do
    history[k] := false;
  endfor;
  jobs_left := JOBS;
  writes_left := WRITES;
end;

-- CYCLE
-- Each cycle takes at most one environment event besides a client write, because a write is
-- the only event whose cycle against the fixed pipeline decides an outcome. Events, numbered
-- from 1: an assignment (slice 0 page P, slice 0 page Q, then page Q for each other slice),
-- encoder and write-out progress of each entry, the swap taking effect, ack ok, ack fail, and
-- the completion queue taking a record from each slice.

const
  ASSIGNS: SLICES + 1;
  ADVANCES: SLICES * ENTRIES;
  EVENTS: ASSIGNS + ADVANCES + 3 + SLICES;

function AssignCode(other: 0..EVENTS): 0..2*SLICES;
begin
  if other = 0 | other > ASSIGNS then return 0; endif;
  if other <= 2 then return other; endif;
  return 2 * (other - 2) + 2;
end;

function AdvanceCode(other: 0..EVENTS): 0..ADVANCES;
begin
  if other <= ASSIGNS | other > ASSIGNS + ADVANCES then return 0; endif;
  return other - ASSIGNS;
end;

function EventCode(other: 0..EVENTS): 0..3;
begin
  if other <= ASSIGNS + ADVANCES | other > ASSIGNS + ADVANCES + 3 then return 0; endif;
  return other - ASSIGNS - ADVANCES;
end;

function CplCode(other: 0..EVENTS): 0..SLICES;
begin
  if other <= ASSIGNS + ADVANCES + 3 then return SLICES; endif;
  return other - ASSIGNS - ADVANCES - 4;
end;

function Allowed(snoop: boolean; assign: 0..2*SLICES; advance: 0..ADVANCES; event: 0..3;
                 cpl: 0..SLICES): boolean;
begin
  if snoop & writes_left = 0 then return false; endif;
  if assign != 0 then
    if jobs_left = 0 then return false; endif;
    if FreeEntries((assign-1)/2) - (top[(assign-1)/2].assign.valid ? 1 : 0)
       - (slice[(assign-1)/2].edge_assign.valid ? 1 : 0) < 1 then
      return false;
    endif;
  endif;
  if advance != 0 then
    if !(slice[(advance-1)/ENTRIES].tracker[(advance-1)%ENTRIES].valid &
         !slice[(advance-1)/ENTRIES].tracker[(advance-1)%ENTRIES].written) then
      return false;
    endif;
  endif;
  if event = 1 then return controller.valid & !controller.effected; endif;
  if event = 2 then return controller.valid & controller.effected & !controller.fail; endif;
  if event = 3 then return controller.valid; endif;
  if cpl != SLICES then
    return slice[cpl].cpl.valid &
           (!CPL_MASKS_TAKEN | (!top[cpl].cpl_grant & !slice[cpl].edge_cpl_grant));
  endif;
  return true;
end;

ruleset snoop: boolean; other: 0..EVENTS do
rule "cycle"
  Allowed(snoop, AssignCode(other), AdvanceCode(other), EventCode(other), CplCode(other))
==>
var
  assign: 0..2*SLICES;
  advance: 0..ADVANCES;
  event: 0..3;
  cpl: 0..SLICES;
  old_slice: array [SliceId] of SliceState;
  old_top: array [SliceId] of TopSlice;
  old_pending: Cas;
  old_fetch: boolean;
  old_port: Cas;
  old_outstanding: Cas;
  old_broadcast: boolean;
  old_ack_in: boolean;
  old_ack_in_ok: boolean;
  enable: boolean;
  free_slot: boolean;
  held: boolean;
  pick_found: boolean;
  pick: SliceId;
  live: boolean;
  asked: Mask;
  answered: boolean;
  s: SliceId;
  e: EntryId;
  count: 0..ENTRIES;
  candidate: SliceId;
begin
  assign := AssignCode(other);
  advance := AdvanceCode(other);
  event := EventCode(other);
  cpl := CplCode(other);
  old_slice := slice;
  old_top := top;
  old_pending := pending;
  old_fetch := fetch;
  old_port := port;
  old_outstanding := outstanding;
  old_broadcast := broadcast;
  old_ack_in := ack_in;
  if ack_in then
    old_ack_in_ok := ack_in_ok;
  else
    undefine old_ack_in_ok;
  endif;

  -- SNOOP BROADCAST
  -- The gate is open while any slice is busy or an assignment is on its way.
  enable := false;
  for i: SliceId do
    if old_slice[i].busy_out | old_top[i].assign.valid | old_slice[i].edge_assign.valid then
      enable := true;
    endif;
  endfor;
  if VALID_RUNS_FREE then
    broadcast := snoop_port & enable;
  elsif enable then
    broadcast := snoop_port;
  endif;
  snoop_port := snoop;

  -- ghost: a write while the entry is valid counts as a write after its reads started, which is
  -- two cycles earlier than the sequencer allows, so the check is stricter than needed
  if snoop then
    for i: SliceId do
      for j: EntryId do
        if old_slice[i].tracker[j].valid & old_slice[i].tracker[j].page = P &
           !old_slice[i].tracker[j].effected then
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
  -- abort register, answers and sticky bits
  for i: SliceId do
    top[i].abort := old_slice[i].abort_out;
    ClearAnswer(top[i].answer);
    answered := false;
    count := 0;
    for j: EntryId do
      asked[j] := old_top[i].owed[j] | old_top[i].abort[j];
      if old_top[i].abort[j] then
        count := count + 1;
      endif;
    endfor;
    if !ANSWERS_SERIALIZED & count > 1 then
      error "two hits in one abort mask, the answer port carries one entry";
    endif;
    for j: EntryId do
      top[i].owed[j] := asked[j];
      if asked[j] & !answered then
        answered := true;
        top[i].owed[j] := false;
        top[i].answer.valid := true;
        top[i].answer.entry := j;
        top[i].answer.issued := old_top[i].issued[j] | (ANSWER_CHECKS_PORT & Holds(old_port, i, j));
      endif;
      if old_top[i].abort[j] then
        top[i].aborted[j] := true;
      endif;
    endfor;
    if old_slice[i].free_out.valid then
      e := old_slice[i].free_out.entry;
      if old_top[i].abort[e] | old_slice[i].abort_out[e] | old_top[i].owed[e] then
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
  if old_ack_in then
    if !old_outstanding.valid then
      error "acknowledge with no CAS outstanding";
    endif;
    top[old_outstanding.slice].ack.valid := true;
    top[old_outstanding.slice].ack.entry := old_outstanding.entry;
    top[old_outstanding.slice].ack.ok := old_ack_in_ok;
  endif;
  free_slot := !old_outstanding.valid | old_ack_in;

  -- payload from the pins of the slice taken in the cycle before
  fetch := false;
  if old_fetch then
    s := old_pending.slice;
    e := old_pending.entry;
    if GRANT_PIN_TIMING then
      if !old_slice[s].payload.valid then
        error "payload fetched after it left the pins";
      endif;
      if old_slice[s].payload.entry != e then
        error "payload of another entry fetched";
      endif;
      pending.page := old_slice[s].payload.page;
    else
      -- the first reading took the payload from its registered copy
      pending.page := old_slice[s].tracker[e].page;
    endif;
  endif;

  -- pending register into the port register
  ClearCas(port);
  if old_pending.valid then
    s := old_pending.slice;
    e := old_pending.entry;
    if old_top[s].aborted[e] then
      if !old_slice[s].tracker[e].valid | !old_slice[s].tracker[e].aborting then
        error "stale aborted bit discarded a CAS";
      endif;
      ClearCas(pending);
    elsif !old_fetch & free_slot & !old_top[s].abort[e] then
      port := old_pending;
      outstanding := old_pending;
      ClearCas(pending);
      if ISSUED_AT_LOAD then
        top[s].issued[e] := true;
      endif;
      slice[s].tracker[e].on_port := true;
    endif;
  endif;
  if !port.valid & old_ack_in then
    ClearCas(outstanding);
  endif;
  if !ISSUED_AT_LOAD & old_port.valid then
    top[old_port.slice].issued[old_port.entry] := true;
  endif;

  -- request take: registered valid and entry, taken only if the pins still show a request,
  -- with the payload fetched in the next cycle
  for i: SliceId do
    ClearRef(top[i].grant);
    top[i].seen := old_slice[i].req;
  endfor;
  pick_found := false;
  for k: SliceId do
    candidate := (swap_next + k) % SLICES;
    if !pick_found & old_top[candidate].seen.valid then
      e := old_top[candidate].seen.entry;
      held := TOP_MASKS_TAKEN &
              (old_top[candidate].issued[e] | old_top[candidate].aborted[e] |
               Holds(old_pending, candidate, e));
      if !held then
        pick_found := true;
        pick := candidate;
      endif;
    endif;
  endfor;
  if pick_found & !old_pending.valid then
    e := old_top[pick].seen.entry;
    live := !GRANT_PIN_TIMING | old_slice[pick].req.valid;
    if live then
      pending.valid := true;
      pending.slice := pick;
      pending.entry := e;
      fetch := true;
      top[pick].grant.valid := true;
      top[pick].grant.entry := e;
      swap_next := (pick + 1) % SLICES;
    endif;
  endif;

  -- TAG CONTROLLER
  -- It sees the port register in the cycle of the CAS and drives ts_ack_valid from the next.
  ack_in := false;
  undefine ack_in_ok;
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
      ack_in := true;
      ack_in_ok := true;
      ClearController();
    elsif event = 3 then
      ack_in := true;
      ack_in_ok := false;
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
      (slice[s].tracker[e].valid | Names(slice[s].free_out, e))
  endforall endforall;

-- Deadlock: every waiting entry has the message that it waits for on its way.

invariant "an unanswered abort is on its way"
  forall s: SliceId do forall e: EntryId do
    (slice[s].tracker[e].valid & slice[s].tracker[e].answer_wait) ->
      (slice[s].abort_out[e] | top[s].abort[e] | top[s].owed[e] |
       top[s].answer.valid & top[s].answer.entry = e |
       slice[s].edge_answer.valid & slice[s].edge_answer.entry = e)
  endforall endforall;

invariant "an awaited acknowledge is on its way"
  forall s: SliceId do forall e: EntryId do
    (slice[s].tracker[e].valid & slice[s].tracker[e].cas_started & !slice[s].tracker[e].acked &
     (!slice[s].tracker[e].aborting |
      !slice[s].tracker[e].answer_wait & slice[s].tracker[e].answer_issued)) ->
      (Names(slice[s].picked, e) |
       Holds(pending, s, e) | Holds(port, s, e) | Holds(outstanding, s, e) |
       top[s].ack.valid & top[s].ack.entry = e |
       slice[s].edge_ack.valid & slice[s].edge_ack.entry = e)
  endforall endforall;

invariant "a held request can be taken"
  forall s: SliceId do
    (slice[s].req.valid & !slice[s].tracker[slice[s].req.entry].aborting) ->
      (!top[s].aborted[slice[s].req.entry] & !top[s].issued[slice[s].req.entry]) |
      Holds(pending, s, slice[s].req.entry) |
      Names(top[s].grant, slice[s].req.entry) |
      Names(slice[s].edge_grant, slice[s].req.entry)
  endforall;

invariant "a picked outcome is presented"
  forall s: SliceId do forall e: EntryId do
    (slice[s].tracker[e].valid & slice[s].tracker[e].final) ->
      (Names(slice[s].release, e) | Names(slice[s].cpl, e) | Names(slice[s].free_wait, e) |
       Names(slice[s].free_out, e))
  endforall endforall;
