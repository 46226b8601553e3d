-- Messages between the sequencer, one slice, the write-out arbiter, the swap unit and the tag controller.

const
  ENTRIES: 2;
  IDS: 2;                       -- read ID table entries
  JOBS: 3;                      -- jobs over the whole run
  WRITES: 2;                    -- client writes over the whole run
  DEPTH: 4;                     -- messages a link holds before its sender waits

  -- Protocol rules as built. Each one set to false restores the rule of the first reading of
  -- the interface, which gives the counterexample listed in FINDINGS.md.
  GRANT_PIN_TIMING: true;       -- take only a live request, next request after the grant has landed
  COUNT_AT_STEERING: true;      -- the outstanding count falls when a return is steered, not at the port
  WAIT_HELD_BEAT: true;         -- release waits for a beat read from the ring but not yet granted
  TOP_MASKS_TAKEN: true;        -- the swap unit ignores a request level it has already taken
  DISCARD_AT_ABORT: true;       -- an abort empties the pending register at once
  WAIT_ANSWER_AND_ACK: true;    -- an aborting entry waits for the answer and, if issued, the ack

type
  EntryId: 0..ENTRIES-1;
  IdIndex: 0..IDS-1;
  Page: enum { P, Q };
  Mask: array [EntryId] of boolean;
  Kind: enum { CTE, BEAT };
  BufferState: enum { B_FREE, B_LOADING, B_DRAINING };
  SliceBuffer: enum { S_IDLE, S_LOADING, S_LOADED, S_ENCODING, S_DROPPING };
  Phase: enum { LOAD, ENCODE, WRITE, REQUEST, WAITACK, NOTKEPT, STOPPED, DONE };
  AnswerKind: enum { NO_ANSWER, ISSUED, DROPPED };
  AckKind: enum { NO_ACK, ACK_OK, ACK_FAIL };
  Outcome: 0..4;
  Count: 0..DEPTH;

  SeqMessage: enum { ASSIGN, READ_RETURN };
  SwapMessage: enum { REQ, WITHDRAW, ABORT, FREE };
  SliceMessage: enum { GRANT, ANSWER, ACK };

  ToSlice: record
    kind: SeqMessage;
    page: Page;                 -- ASSIGN
    read: Kind;                 -- RETURN
    source: Page;               -- RETURN, ghost: page the read was issued for
  end;

  ToSwap: record
    kind: SwapMessage;
    entry: EntryId;             -- REQ, WITHDRAW, FREE
    mask: Mask;                 -- ABORT
  end;

  FromSwap: record
    kind: SliceMessage;
    entry: EntryId;             -- ANSWER, ACK; ghost on GRANT, whose pin has no entry
    issued: boolean;            -- ANSWER
    ok: boolean;                -- ACK
  end;

  TrackerEntry: record
    valid: boolean;
    page: Page;
    phase: Phase;
    aborting: boolean;
    answer: AnswerKind;
    ack: AckKind;
    outcome: Outcome;
    sector_beat: boolean;       -- sector beat read from the ring
    directory_beat: boolean;    -- directory beat read from the ring
    granted: 0..2;              -- beats granted and not yet done
    reading: boolean;           -- ghost: a read of the page has been issued
    dirty: boolean;             -- ghost: client write after reads started, before the swap
    effected: boolean;          -- ghost
    on_port: boolean;           -- ghost
    generation: boolean;        -- ghost: flips on every assignment of the entry
  end;

var
  -- sequencer
  jobs_left: 0..JOBS;
  writes_left: 0..WRITES;
  buffer: BufferState;
  buffer_page: Page;            -- ghost
  next_read: 0..2;
  outstanding_reads: 0..IDS;
  id_table: array [IdIndex] of record valid: boolean; read: Kind; page: Page; end;
  l2: array [0..IDS-1] of IdIndex;          -- requests in order
  l2_count: 0..IDS;
  return_queue: array [0..IDS-1] of IdIndex;
  return_count: 0..IDS;

  -- links
  to_slice: array [0..DEPTH-1] of ToSlice;
  to_slice_count: Count;
  to_seq: array [0..DEPTH-1] of boolean;    -- true done, false abort
  to_seq_count: Count;
  to_swap: array [0..DEPTH-1] of ToSwap;
  to_swap_count: Count;
  from_swap: array [0..DEPTH-1] of FromSwap;
  from_swap_count: Count;
  snoop_link: boolean;          -- a client write of P on its way to the compare

  -- slice
  tracker: array [EntryId] of TrackerEntry;
  slice_buffer: SliceBuffer;
  buffer_entry: EntryId;
  cte_in: boolean;
  beat_in: boolean;
  held: record valid: boolean; entry: EntryId; generation: boolean; end;   -- wo_valid
  grant_order: array [0..1] of EntryId;
  grant_count: 0..2;
  requesting: record valid: boolean; entry: EntryId; end;      -- ts_req_valid level

  -- write port, in grant order
  spine: array [0..1] of record entry: EntryId; generation: boolean; end;
  spine_count: 0..2;

  -- swap unit
  level: Mask;                  -- copy of the request level
  aborted: Mask;
  issued: Mask;
  owed: Mask;                   -- hits not answered yet, answered one at a time, lowest first
  pending: record valid: boolean; entry: EntryId; end;
  outstanding: record valid: boolean; entry: EntryId; end;

  -- tag controller
  controller: record valid: boolean; entry: EntryId; page: Page; fail: boolean; effected: boolean; end;
  ack_link: record valid: boolean; ok: boolean; end;

-- QUEUES
-- Links whose wires have equal latency in the RTL are one ordered queue: the sequencer's
-- assignments and steered returns to the slice, the slice's request level, abort masks and
-- releases to the swap unit, and the swap unit's grants, answers and acknowledges to the slice.
-- A link in the RTL is a fixed number of registers, so its content is bounded. Here a sender
-- waits while its link is full, a stall that the RTL does not have, so the run is repeated with
-- a deeper link to see that the bound hides nothing.

procedure PushSlice(m: ToSlice);
begin
  if to_slice_count = DEPTH then error "sequencer link full"; endif;
  to_slice[to_slice_count] := m;
  to_slice_count := to_slice_count + 1;
end;

procedure PopSlice();
begin
  for k: 0..DEPTH-2 do
    to_slice[k] := to_slice[k+1];
  endfor;
  undefine to_slice[DEPTH-1];
  to_slice_count := to_slice_count - 1;
end;

procedure PushSeq(done: boolean);
begin
  if to_seq_count = DEPTH then error "buffer status link full"; endif;
  to_seq[to_seq_count] := done;
  to_seq_count := to_seq_count + 1;
end;

procedure PushSwap(kind: SwapMessage; e: EntryId; mask: Mask);
begin
  if to_swap_count = DEPTH then error "slice to swap unit link full"; endif;
  to_swap[to_swap_count].kind := kind;
  if kind = ABORT then
    undefine to_swap[to_swap_count].entry;
    to_swap[to_swap_count].mask := mask;
  else
    to_swap[to_swap_count].entry := e;
    undefine to_swap[to_swap_count].mask;
  endif;
  to_swap_count := to_swap_count + 1;
end;

procedure PushFromSwap(m: FromSwap);
begin
  if from_swap_count = DEPTH then error "swap unit to slice link full"; endif;
  from_swap[from_swap_count] := m;
  from_swap_count := from_swap_count + 1;
end;

procedure ClearEntry(e: EntryId);
var generation: boolean;
begin
  generation := tracker[e].generation;
  undefine tracker[e];
  tracker[e].valid := false;
  tracker[e].generation := generation;
end;

function AbortInFlight(page: Page): boolean;
begin
  if page != P then return false; endif;
  if snoop_link then return true; endif;
  for k: 0..DEPTH-1 do
    if k < to_swap_count then
      if to_swap[k].kind = ABORT then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- START

startstate "reset"
begin
  jobs_left := JOBS;
  writes_left := WRITES;
  buffer := B_FREE;
  undefine buffer_page;
  next_read := 0;
  outstanding_reads := 0;
  for i: IdIndex do
    id_table[i].valid := false;
    undefine id_table[i].read;
    undefine id_table[i].page;
  endfor;
  undefine l2;
  l2_count := 0;
  undefine return_queue;
  return_count := 0;
  undefine to_slice;
  to_slice_count := 0;
  undefine to_seq;
  to_seq_count := 0;
  undefine to_swap;
  to_swap_count := 0;
  undefine from_swap;
  from_swap_count := 0;
  snoop_link := false;
  for e: EntryId do
    undefine tracker[e];
    tracker[e].valid := false;
    tracker[e].generation := false;
  endfor;
  slice_buffer := S_IDLE;
  undefine buffer_entry;
  undefine cte_in;
  undefine beat_in;
  held.valid := false;
  undefine held.entry;
  undefine held.generation;
  undefine grant_order;
  grant_count := 0;
  requesting.valid := false;
  undefine requesting.entry;
  undefine spine;
  spine_count := 0;
  for e: EntryId do
    level[e] := false;
    aborted[e] := false;
    issued[e] := false;
    owed[e] := false;
  endfor;
  pending.valid := false;
  undefine pending.entry;
  outstanding.valid := false;
  undefine outstanding.entry;
  undefine controller;
  controller.valid := false;
  undefine ack_link;
  ack_link.valid := false;
end;

-- SEQUENCER
-- A page is one CTE read and one line beat read, and writes one sector beat and one directory
-- beat. Client writes only hit page P.

ruleset page: Page do
rule "sequencer assigns a job"
  jobs_left > 0 & buffer = B_FREE & to_slice_count < DEPTH &
  exists e: EntryId do !tracker[e].valid endexists &
  !exists k: 0..DEPTH-1 do k < to_slice_count & to_slice[k].kind = ASSIGN endexists
==>
var m: ToSlice;
begin
  jobs_left := jobs_left - 1;
  buffer := B_LOADING;
  buffer_page := page;
  next_read := 0;
  m.kind := ASSIGN;
  m.page := page;
  undefine m.read;
  undefine m.source;
  PushSlice(m);
end;
endruleset;

-- The first read waits until the assignment has reached the tracker (four cycles in the RTL).
ruleset id: IdIndex do
rule "sequencer issues a read"
  buffer = B_LOADING & next_read < 2 & !id_table[id].valid & l2_count < IDS &
  !exists k: 0..DEPTH-1 do k < to_slice_count & to_slice[k].kind = ASSIGN endexists
==>
begin
  id_table[id].valid := true;
  if next_read = 0 then id_table[id].read := CTE; else id_table[id].read := BEAT; endif;
  id_table[id].page := buffer_page;
  next_read := next_read + 1;
  outstanding_reads := outstanding_reads + 1;
  l2[l2_count] := id;
  l2_count := l2_count + 1;
  for e: EntryId do
    if tracker[e].valid & tracker[e].phase = LOAD then
      tracker[e].reading := true;
    endif;
  endfor;
end;
endruleset;

rule "L2 returns a read"
  l2_count > 0 & return_count < IDS
==>
begin
  return_queue[return_count] := l2[0];
  return_count := return_count + 1;
  for k: 0..IDS-2 do
    if k + 1 < l2_count then l2[k] := l2[k+1]; endif;
  endfor;
  undefine l2[l2_count-1];
  l2_count := l2_count - 1;
  if !COUNT_AT_STEERING then
    outstanding_reads := outstanding_reads - 1;
    if buffer = B_DRAINING & outstanding_reads = 0 then
      buffer := B_FREE;
      undefine buffer_page;
      undefine next_read;
    endif;
  endif;
end;

rule "sequencer steers a return"
  return_count > 0 & to_slice_count < DEPTH
==>
var id: IdIndex; m: ToSlice;
begin
  id := return_queue[0];
  for k: 0..IDS-2 do
    if k + 1 < return_count then return_queue[k] := return_queue[k+1]; endif;
  endfor;
  undefine return_queue[return_count-1];
  return_count := return_count - 1;
  if !id_table[id].valid then
    error "return with an ID that is not outstanding";
  endif;
  if buffer = B_LOADING then
    m.kind := READ_RETURN;
    undefine m.page;
    m.read := id_table[id].read;
    m.source := id_table[id].page;
    PushSlice(m);
  elsif buffer = B_FREE & COUNT_AT_STEERING then
    error "return steered to a free buffer";
  endif;
  id_table[id].valid := false;
  undefine id_table[id].read;
  undefine id_table[id].page;
  if COUNT_AT_STEERING then
    outstanding_reads := outstanding_reads - 1;
    if buffer = B_DRAINING & outstanding_reads = 0 then
      buffer := B_FREE;
      undefine buffer_page;
      undefine next_read;
    endif;
  endif;
end;

rule "sequencer takes a buffer status"
  to_seq_count > 0
==>
var done: boolean;
begin
  done := to_seq[0];
  for k: 0..DEPTH-2 do
    if k + 1 < to_seq_count then to_seq[k] := to_seq[k+1]; endif;
  endfor;
  undefine to_seq[to_seq_count-1];
  to_seq_count := to_seq_count - 1;
  if buffer != B_LOADING then
    error "buffer status for a buffer that is not loading";
  endif;
  if done then
    if next_read != 2 | outstanding_reads != 0 then
      error "encoding ended with reads outstanding";
    endif;
    buffer := B_FREE;
    undefine buffer_page;
    undefine next_read;
  elsif outstanding_reads = 0 then
    buffer := B_FREE;
    undefine buffer_page;
    undefine next_read;
  else
    buffer := B_DRAINING;
  endif;
end;

-- SLICE: ASSIGNMENT AND READ-IN

rule "slice takes from the sequencer"
  to_slice_count > 0
==>
var m: ToSlice; found: boolean;
begin
  m := to_slice[0];
  PopSlice();
  if m.kind = ASSIGN then
    if slice_buffer != S_IDLE & slice_buffer != S_DROPPING then
      error "assignment to a buffer in use";
    endif;
    found := false;
    for e: EntryId do
      if !found & !tracker[e].valid then
        found := true;
        tracker[e].valid := true;
        tracker[e].page := m.page;
        tracker[e].phase := LOAD;
        tracker[e].aborting := false;
        tracker[e].answer := NO_ANSWER;
        tracker[e].ack := NO_ACK;
        tracker[e].sector_beat := false;
        tracker[e].directory_beat := false;
        tracker[e].granted := 0;
        tracker[e].reading := false;
        tracker[e].dirty := false;
        tracker[e].effected := false;
        tracker[e].on_port := false;
        tracker[e].generation := !tracker[e].generation;
        buffer_entry := e;
      endif;
    endfor;
    if !found then
      error "assignment with no free entry";
    endif;
    slice_buffer := S_LOADING;
    cte_in := false;
    beat_in := false;
  else
    if slice_buffer = S_DROPPING then
      -- returns steered before the sequencer saw the abort
    elsif slice_buffer != S_LOADING then
      error "return for a buffer that is not loading";
    else
      if m.source != tracker[buffer_entry].page then
        error "return of another page filled the buffer";
      endif;
      if m.read = CTE then
        if cte_in then error "second CTE return"; endif;
        cte_in := true;
      else
        if beat_in then error "second beat return"; endif;
        beat_in := true;
      endif;
      if cte_in & beat_in then
        slice_buffer := S_LOADED;
      endif;
    endif;
  endif;
end;

-- SLICE: ENCODER AND WRITE-OUT

rule "encoder takes the loaded buffer"
  slice_buffer = S_LOADED
==>
begin
  slice_buffer := S_ENCODING;
  tracker[buffer_entry].phase := ENCODE;
end;

rule "write-out reads the sector beat"
  slice_buffer = S_ENCODING & !held.valid & !tracker[buffer_entry].sector_beat
==>
begin
  held.valid := true;
  held.entry := buffer_entry;
  held.generation := tracker[buffer_entry].generation;
  tracker[buffer_entry].sector_beat := true;
end;

ruleset kept: boolean do
rule "encoder ends the page"
  slice_buffer = S_ENCODING & tracker[buffer_entry].sector_beat & to_seq_count < DEPTH
==>
begin
  if kept then
    tracker[buffer_entry].phase := WRITE;
  else
    tracker[buffer_entry].phase := NOTKEPT;
  endif;
  slice_buffer := S_IDLE;
  undefine buffer_entry;
  undefine cte_in;
  undefine beat_in;
  PushSeq(true);
end;
endruleset;

ruleset e: EntryId do
rule "write-out reads the directory beat"
  tracker[e].valid & tracker[e].phase = WRITE & !tracker[e].aborting &
  !tracker[e].directory_beat & !held.valid
==>
begin
  held.valid := true;
  held.entry := e;
  held.generation := tracker[e].generation;
  tracker[e].directory_beat := true;
end;
endruleset;

rule "arbiter grants the held beat"
  held.valid & spine_count < 2
==>
var e: EntryId;
begin
  e := held.entry;
  if !tracker[e].valid | tracker[e].generation != held.generation then
    error "write of a page after its completion";
  endif;
  spine[spine_count].entry := e;
  spine[spine_count].generation := tracker[e].generation;
  spine_count := spine_count + 1;
  grant_order[grant_count] := e;
  grant_count := grant_count + 1;
  tracker[e].granted := tracker[e].granted + 1;
  held.valid := false;
  undefine held.entry;
  undefine held.generation;
end;

rule "write port accepts a beat"
  spine_count > 0
==>
var e: EntryId;
begin
  e := spine[0].entry;
  if !tracker[e].valid | tracker[e].generation != spine[0].generation then
    error "write of a page after its completion";
  endif;
  if spine_count > 1 then spine[0] := spine[1]; endif;
  undefine spine[spine_count-1];
  spine_count := spine_count - 1;
  if grant_count = 0 | grant_order[0] != e then
    error "done pulse out of grant order";
  endif;
  if grant_count > 1 then grant_order[0] := grant_order[1]; endif;
  undefine grant_order[grant_count-1];
  grant_count := grant_count - 1;
  tracker[e].granted := tracker[e].granted - 1;
end;

-- SLICE: CAS REQUEST

ruleset e: EntryId do
rule "slice raises its CAS request"
  tracker[e].valid & tracker[e].phase = WRITE & !tracker[e].aborting & tracker[e].directory_beat &
  tracker[e].granted = 0 & !(held.valid & held.entry = e) & !requesting.valid &
  to_swap_count < DEPTH &
  (!GRANT_PIN_TIMING | !exists k: 0..DEPTH-1 do k < from_swap_count & from_swap[k].kind = GRANT endexists)
==>
var mask: Mask;
begin
  tracker[e].phase := REQUEST;
  requesting.valid := true;
  requesting.entry := e;
  undefine mask;
  PushSwap(REQ, e, mask);
end;
endruleset;

-- SLICE: SNOOP COMPARE

rule "client writes page P"
  writes_left > 0 & !snoop_link
==>
begin
  writes_left := writes_left - 1;
  snoop_link := true;
  for e: EntryId do
    if tracker[e].valid & tracker[e].page = P & tracker[e].reading & !tracker[e].effected then
      tracker[e].dirty := true;
    endif;
  endfor;
  if controller.valid & controller.page = P & !controller.effected then
    controller.fail := true;
  endif;
end;

rule "tracker compares the write"
  snoop_link & to_swap_count + 2 <= DEPTH & to_seq_count < DEPTH
==>
var mask: Mask; any: boolean; e: EntryId;
begin
  snoop_link := false;
  any := false;
  for i: EntryId do
    mask[i] := tracker[i].valid & tracker[i].page = P & !tracker[i].aborting & tracker[i].phase != DONE;
    if mask[i] then
      any := true;
      tracker[i].aborting := true;
    endif;
  endfor;
  if any then
    -- the request level falls in the same cycle as the abort register loads
    if requesting.valid then
      e := requesting.entry;
      if mask[e] then
        requesting.valid := false;
        undefine requesting.entry;
        PushSwap(WITHDRAW, e, mask);
      endif;
    endif;
    PushSwap(ABORT, 0, mask);
    for i: EntryId do
      if mask[i] & (tracker[i].phase = LOAD | tracker[i].phase = ENCODE) then
        PushSeq(false);
        slice_buffer := S_DROPPING;
        undefine buffer_entry;
        undefine cte_in;
        undefine beat_in;
        tracker[i].phase := STOPPED;
      endif;
    endfor;
  endif;
end;

-- SWAP UNIT

rule "swap unit takes from the slice"
  to_swap_count > 0 & from_swap_count < DEPTH
==>
var m: ToSwap;
begin
  m := to_swap[0];
  for k: 0..DEPTH-2 do
    to_swap[k] := to_swap[k+1];
  endfor;
  undefine to_swap[DEPTH-1];
  to_swap_count := to_swap_count - 1;
  switch m.kind
  case REQ:
    if level[m.entry] then error "request raised twice"; endif;
    level[m.entry] := true;
  case WITHDRAW:
    if !level[m.entry] then error "withdraw with no request"; endif;
    level[m.entry] := false;
  case ABORT:
    for e: EntryId do
      if m.mask[e] then
        if aborted[e] | owed[e] then error "second abort of one entry"; endif;
        aborted[e] := true;
        owed[e] := true;
        if DISCARD_AT_ABORT & pending.valid & pending.entry = e then
          pending.valid := false;
          undefine pending.entry;
        endif;
      endif;
    endfor;
  case FREE:
    if pending.valid & pending.entry = m.entry | outstanding.valid & outstanding.entry = m.entry then
      error "entry released while its CAS is in the swap unit";
    endif;
    if owed[m.entry] then
      error "entry released with an abort unanswered";
    endif;
    if level[m.entry] then
      error "entry released with its request level up";
    endif;
    aborted[m.entry] := false;
    issued[m.entry] := false;
  endswitch;
end;

ruleset e: EntryId do
rule "swap unit answers an abort"
  owed[e] & !exists i: EntryId do i < e & owed[i] endexists & from_swap_count < DEPTH
==>
var m: FromSwap;
begin
  owed[e] := false;
  m.kind := ANSWER;
  m.entry := e;
  m.issued := issued[e];
  undefine m.ok;
  PushFromSwap(m);
end;

-- The take checks that the slice still shows the request, as the pins do one cycle after the
-- registered copy.
rule "swap unit takes a request into the pending register"
  level[e] & !pending.valid & from_swap_count < DEPTH &
  (!TOP_MASKS_TAKEN | !issued[e] & !aborted[e]) &
  (!GRANT_PIN_TIMING | requesting.valid & requesting.entry = e)
==>
var m: FromSwap;
begin
  pending.valid := true;
  pending.entry := e;
  m.kind := GRANT;
  m.entry := e;
  undefine m.issued;
  undefine m.ok;
  PushFromSwap(m);
end;
endruleset;

rule "swap unit discards an aborted pending CAS"
  pending.valid & aborted[pending.entry]
==>
begin
  pending.valid := false;
  undefine pending.entry;
end;

rule "swap unit issues the pending CAS"
  pending.valid & !aborted[pending.entry] & !outstanding.valid
==>
var e: EntryId;
begin
  e := pending.entry;
  if controller.valid then error "second CAS on the port"; endif;
  if !tracker[e].valid | tracker[e].phase != REQUEST & tracker[e].phase != WAITACK |
     tracker[e].ack != NO_ACK then
    error "second CAS of one page";
  endif;
  outstanding := pending;
  pending.valid := false;
  undefine pending.entry;
  issued[e] := true;
  tracker[e].on_port := true;
  controller.valid := true;
  controller.entry := e;
  controller.page := tracker[e].page;
  controller.fail := AbortInFlight(tracker[e].page);
  controller.effected := false;
end;

-- TAG CONTROLLER

rule "swap takes effect"
  controller.valid & !controller.effected
==>
begin
  controller.effected := true;
  tracker[controller.entry].effected := true;
end;

ruleset ok: boolean do
rule "controller acknowledges"
  controller.valid & !ack_link.valid & (ok -> controller.effected & !controller.fail)
==>
begin
  if ok & tracker[controller.entry].dirty then
    error "CAS succeeded after a client write that the engine had to block";
  endif;
  ack_link.valid := true;
  ack_link.ok := ok;
  undefine controller;
  controller.valid := false;
end;
endruleset;

rule "swap unit forwards the acknowledge"
  ack_link.valid & from_swap_count < DEPTH
==>
var m: FromSwap;
begin
  if !outstanding.valid then error "acknowledge with no CAS outstanding"; endif;
  m.kind := ACK;
  m.entry := outstanding.entry;
  m.ok := ack_link.ok;
  undefine m.issued;
  PushFromSwap(m);
  outstanding.valid := false;
  undefine outstanding.entry;
  undefine ack_link;
  ack_link.valid := false;
end;

-- SLICE: ANSWERS, ACKNOWLEDGES, DECISION, RELEASE

rule "slice takes from the swap unit"
  from_swap_count > 0 & to_swap_count < DEPTH
==>
var m: FromSwap; e: EntryId; mask: Mask;
begin
  m := from_swap[0];
  for k: 0..DEPTH-2 do
    from_swap[k] := from_swap[k+1];
  endfor;
  undefine from_swap[DEPTH-1];
  from_swap_count := from_swap_count - 1;
  switch m.kind
  case GRANT:
    -- one bit: it applies to the request held, and is ignored once that was withdrawn
    if requesting.valid then
      e := requesting.entry;
      if e != m.entry then
        error "grant taken for another entry";
      endif;
      tracker[e].phase := WAITACK;
      requesting.valid := false;
      undefine requesting.entry;
      undefine mask;
      PushSwap(WITHDRAW, e, mask);
    endif;
  case ANSWER:
    e := m.entry;
    if !tracker[e].valid | !tracker[e].aborting | tracker[e].answer != NO_ANSWER then
      error "answer for an entry that is not waiting for one";
    endif;
    if m.issued then
      if tracker[e].phase != REQUEST & tracker[e].phase != WAITACK then
        error "answer issued for an entry that never requested its CAS";
      endif;
      tracker[e].answer := ISSUED;
    else
      if tracker[e].ack != NO_ACK then
        error "answer dropped for an entry that has its acknowledge";
      endif;
      tracker[e].answer := DROPPED;
    endif;
  case ACK:
    e := m.entry;
    if !tracker[e].valid | tracker[e].phase != REQUEST & tracker[e].phase != WAITACK |
       tracker[e].ack != NO_ACK then
      error "acknowledge for an entry that is not waiting for one";
    endif;
    if m.ok then tracker[e].ack := ACK_OK; else tracker[e].ack := ACK_FAIL; endif;
  endswitch;
end;

ruleset e: EntryId do
rule "entry decides its outcome"
  tracker[e].valid & tracker[e].phase != DONE &
  tracker[e].granted = 0 & (!WAIT_HELD_BEAT | !(held.valid & held.entry = e)) &
  (tracker[e].aborting ->
     (tracker[e].answer = DROPPED & tracker[e].phase != LOAD & tracker[e].phase != ENCODE) |
     ((tracker[e].answer = ISSUED | !WAIT_ANSWER_AND_ACK) & tracker[e].ack != NO_ACK)) &
  (!tracker[e].aborting ->
     tracker[e].phase = NOTKEPT |
     (tracker[e].phase = REQUEST | tracker[e].phase = WAITACK) & tracker[e].ack != NO_ACK)
==>
begin
  if tracker[e].phase = NOTKEPT then
    tracker[e].outcome := 2;
  elsif tracker[e].ack = ACK_OK then
    tracker[e].outcome := 0;
  elsif tracker[e].ack = ACK_FAIL then
    tracker[e].outcome := 4;
  else
    tracker[e].outcome := 3;
  endif;
  if tracker[e].outcome = 3 & tracker[e].on_port then
    error "page reported dropped while its CAS went out";
  endif;
  if tracker[e].outcome = 0 & tracker[e].dirty then
    error "page reported swapped after a client write";
  endif;
  tracker[e].phase := DONE;
end;

rule "completion queue takes the record and the entry is released"
  tracker[e].valid & tracker[e].phase = DONE &
  !exists i: EntryId do i < e & tracker[i].valid & tracker[i].phase = DONE endexists &
  to_swap_count < DEPTH
==>
var mask: Mask;
begin
  ClearEntry(e);
  undefine mask;
  PushSwap(FREE, e, mask);
end;
endruleset;

-- PROPERTIES

invariant "request level matches the slice"
  requesting.valid -> tracker[requesting.entry].valid & tracker[requesting.entry].phase = REQUEST;

liveness "every page completes"
  jobs_left = 0 & forall e: EntryId do !tracker[e].valid endforall & buffer = B_FREE &
  !pending.valid & !outstanding.valid;
