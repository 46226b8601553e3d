# Murphi findings for the snoop, abort and swap protocol

The snoop, abort and swap protocol, as the RTL implements it, was model-checked with Rumur. Both
models pass on the protocol as built. The rules of the first reading of the interface are kept
as switches. Setting a switch to false brings back that rule and its counterexample
(`make model-variants`).

Cycle numbers count from the client write. Cycle 0 is the cycle in which the write is on `snp_`.
"CAS in cycle N" means that `ts_req_valid` is high on the top's port in cycle N.

## Protocol as built

The abort path as built runs as follows.

| Cycle | Register |
|---|---|
| 0 | write on `snp_` |
| 1 | snoop port register |
| 2 | broadcast register, slice `sn_valid` |
| 3 | slice edge register, compare |
| 4 | `ts_abort` pins, entry aborting, tracker sees it |
| 5 | swap unit abort register, `ts_req_valid` of the slice low, pending CAS of the entry held back |
| 6 | first answer on the slice pins, aborted pending CAS discarded, no CAS of the page on the port |

The rules that the models depend on:

- `ts_grant` is one bit. The swap unit registers each slice's request valid and entry, and takes
  the request one cycle later only if the pins still show the same entry. The grant reaches the
  pins in the next cycle (it takes what the pins showed the cycle before).
- The swap unit loads the payload from the pins in the cycle after the take, and the pending CAS
  can go to the port from the cycle after that. The tracker changes its payload only on the edge
  that raises `ts_req_valid`, so the payload is still on the pins in the fetch cycle even when
  the request was withdrawn at the end of the take cycle.
- The tracker picks an entry in one cycle and raises `ts_req_valid` in the next, so the pins stay
  low for at least two cycles after a grant or a withdrawal. A grant that arrives while the
  tracker is not holding a request is ignored, and the outcome then follows the answer.
- The swap unit ignores a request for an entry that is pending, issued or aborted until the
  entry's `ts_free`. The completion arbiter skips a slice for three cycles after granting it,
  and the write-out arbiter for two.
- Answers carry one entry. Hits of one mask are answered one a cycle, lowest entry first. An
  answer is "issued" if `issued` is set (on the edge that loads the port register) or the port
  register holds that CAS.
- An aborting entry decides after its answer and, if the answer is "issued", its acknowledge.
  The acknowledge may come before or after the answer.
- An entry stops comparing once its outcome is picked into the release register. A hit in the
  pick cycle keeps the picked outcome, and `ts_free` then waits until the answer is in.
- Only the page bits of the broadcast register are on the gated clock. Its valid bit is loaded
  every cycle.
- The swap unit discards a pending CAS in the cycle after its `aborted` bit is set, whether or
  not a CAS is outstanding.
- The sequencer counts a buffer's outstanding reads down when a return leaves the return queue.
  The ID is freed as the return enters the queue, because the queue keeps a copy of its route.
- The write-out retires a page only when no beat of it is assembled or held on `wo_valid`, and
  the entry counts as written when every granted beat has come back as `wo_done`.

## Models

`pipeline.m` runs one rule per core cycle. It holds every register on the abort path in the
table above, the tracker entry flags (aborting, answer wait, answer issued, CAS started,
acknowledged, outcome picked, written), the request state machine, the release register, the
completion and free registers, and the slice edge registers on the grant, answer, acknowledge
and completion paths. It keeps the slice's payload pins through the first cycle after the
request falls and forgets them from the second, earlier than the RTL does. In the swap unit it
holds the request copy registers, the sticky `aborted` and `issued` bits, the owed answers, the
pending register with its fetch flag, the port and outstanding registers, the acknowledge port
register and the round-robin pointer. The tag controller fails a CAS of a page written from five
cycles before its request up to the cycle in which the swap takes effect (C3), and may pass or
fail any other CAS. It acknowledges one cycle after the CAS at the earliest.

`messages.m` runs one message or one step per rule. It covers job assignment, read requests and
in-order returns through the return queue (including an abort in mid-load with returns
outstanding), write-out beats held on `wo_valid`, their grants and done pulses, the CAS request
level, grant and withdrawal, the CAS on the port, acknowledges, client writes, abort masks,
single-entry answers sent one at a time, entry release and completion. Links with equal wire
latency in the RTL are one ordered queue. The swap unit takes a request only while the slice
still shows it, and the slice raises its next request only after the grant has landed. These two
stand for the pin timing above.

| | `pipeline.m` | `messages.m` |
|---|---|---|
| size | 2 slices of 2 entries, pages P and Q | 1 slice of 2 entries, 1 source buffer, 2 read IDs |
| jobs, client writes | 3, 2 | 3, 2 |
| page | abstract (busy, then written, kept unless aborted) | CTE and one beat read, one sector beat and the directory beat |
| deadlock check | invariants: every waiting entry has its message on the way | Rumur `liveness`: all pages can complete from every state |

Both models check:

- ownership: an entry is released once and never with an abort unanswered or its CAS still in the
  swap unit; a completion record is queued once; a buffer gets only its own page's returns; a
  grant is taken for the entry that the swap unit took. In the pipeline, the payload fetched in
  the cycle after a take is still on the pins and belongs to the entry taken.
- data: no CAS succeeds for a page written after its reads started unless the swap took effect
  first; an outcome 3 page never had its CAS on the port; no write of a page follows its
  completion; the compare never sees a stale snoop.
- order: one CAS outstanding; the acknowledge returns to the entry of the outstanding CAS;
  `wo_done` follows grant order.
- deadlock, as in the table.

What the runs leave out:

- The pipeline takes at most one environment event per cycle besides the client write, so an
  assignment, page progress, the swap taking effect, an acknowledge and a completion grant never
  fall in one cycle with each other. The write is free in every cycle.
- Slice 1 only takes page Q, so two slices never abort in one cycle. Each slice has its own
  abort and answer registers, so the two slices share only the request take, the pending and
  port registers and the acknowledge path.
- The pipeline abstracts the page. Not-kept pages, read returns and write-out beats are only in
  the message model, which has one slice and one source buffer. The message model stands for
  the pin timing by the two guards above and does not count cycles.
- The sequencer's clock enables are reduced to "a slice is busy or an assignment is on its way",
  which is what opens the broadcast gate.
- 3 jobs is the smallest run in which two pages of one slice and a page of the other slice
  collide in the swap unit. The 4-job run was not repeated on the protocol as built.

## Results

Runs on 4 threads, compiled with `cc -O2 -mcx16`, `make -f model/murphi/model.mk model`.

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| `messages.m` | 7,429,168 | 30,765,231 | 134 s (liveness included) | no error |
| `pipeline.m` | 9,860,853 | 21,923,331 | 228 s | no error |

`make model` takes 6 min 25 s with both compiles. Before the payload fetch was modelled,
`pipeline.m` had 9,859,288 states.
`make model-variants` took 3 min 22 s for all thirteen on 4 threads. Since the payload fetch,
the pipeline's `TOP_MASKS_TAKEN` run gives no counterexample (finding 2), and the other twelve
still stop at the errors named. With several threads a variant can stop at another trace of the
same fault first, so `model.mk` names both errors.

Variant runs (one switch, or the pair in finding 5, set to false), 1 thread each:

| Model | Switch | States | Time | Error |
|---|---|---|---|---|
| `pipeline.m` | `GRANT_PIN_TIMING` | 51,900 | 3 s | grant taken for another entry |
| `pipeline.m` | `TOP_MASKS_TAKEN` | 9,860,853 | 209 s (4 threads) | none since the payload fetch (before it: 1,723,987 states, acknowledge for an entry that has decided) |
| `pipeline.m` | `CPL_MASKS_TAKEN` | 287,010 | 19 s | completion record queued twice |
| `pipeline.m` | `ANSWERS_SERIALIZED` | 16,405 | 1 s | two hits in one abort mask |
| `pipeline.m` | `ISSUED_AT_LOAD`, `ANSWER_CHECKS_PORT` | 312,311 | 18 s | page reported dropped while its CAS went out (on 4 threads: acknowledge for an entry that has decided) |
| `pipeline.m` | `DECIDED_STOPS_COMPARE` | 4,409,089 | 313 s | entry released with an abort unanswered |
| `pipeline.m` | `VALID_RUNS_FREE` | 3,216,160 | 231 s | stale snoop reached the compare |
| `pipeline.m` | `WAIT_ANSWER_AND_ACK` | 9,746,296 | 834 s | none |
| `messages.m` | `GRANT_PIN_TIMING` | 1,131,086 | 11 s | grant taken for another entry |
| `messages.m` | `TOP_MASKS_TAKEN` | 90,526 | 1 s | second CAS of one page |
| `messages.m` | `DISCARD_AT_ABORT` | 156,465 | 2 s | entry released while its CAS is in the swap unit |
| `messages.m` | `COUNT_AT_STEERING` | 1,365 | 1 s | return of another page filled the buffer |
| `messages.m` | `WAIT_HELD_BEAT` | 4,455 | 1 s | write of a page after its completion |
| `messages.m` | `WAIT_ANSWER_AND_ACK` | 222,966 | 2 s | answer issued for an entry that never requested its CAS (on 4 threads: entry released with an abort unanswered) |

The `CPL_MASKS_TAKEN` and `TOP_MASKS_TAKEN` rows of the pipeline were first run as one switch,
which stops at the completion arbiter (287,010 states, 19 s).

## Counterexamples and decisions

Each entry gives the rule of the first reading, the failing trace in short and the rule as
built. The switch named is the one that brings the trace back.

### 1. Grant after the request was withdrawn (`GRANT_PIN_TIMING`)

First reading: the grant is taken for the request on the pins, the swap unit takes from its
registered copy, and the slice may raise its next request in the cycle after a withdrawal.
Slice 0 holds entry 0 (page P) on its pins from cycle 3. The write hits it in cycle 3, and the
request is low from cycle 5. The swap unit takes it in cycle 4, so the grant is on the pins in
cycle 5 and reaches the tracker in cycle 6. The slice has raised entry 1 (page Q) in cycle 6 and
takes the grant for it. Entry 1 leaves the pins without being taken and waits for an
acknowledge that never comes.

As built: the tracker leaves two low cycles (pick, then load) and ignores a grant outside the
held state, so the stale grant lands in the pick cycle. The take checks the live pins, so a
request that is low in the take cycle is never granted.

### 2. A held request taken twice (`TOP_MASKS_TAKEN`)

First reading: the swap unit takes any valid request. The pins still show a granted request
for two cycles after the grant, so the swap unit takes it again once the pending register has
moved to the port register, and a second CAS of the entry follows. Its acknowledge reaches an
entry that has already decided.

As built: requests of an entry that is pending, issued or aborted are ignored until `ts_free`.
Since the swap unit fetches the payload in the cycle after the take, the CAS stays in the
pending register until the pins have dropped the request, and the pipeline model finds this
trace no more (with the switch off it reaches the same 9,860,853 states). The message model,
which does not count cycles, still finds it. The rule stays, so that the protocol does not
rest on that latency.

### 3. A completion record taken twice (`CPL_MASKS_TAKEN`)

First reading: the completion arbiter grants any `sq_cpl_valid`. The record stays on the pins
until the slice has seen the grant through its edge register, and a second grant queues it
twice.

As built: the completion arbiter skips a granted slice for three cycles (it sees the pins
through its own register), and the write-out arbiter for two.

### 4. Two hits in one abort mask (`ANSWERS_SERIALIZED`)

First reading: each abort is answered in the cycle after the abort register, on a port that
names one entry. Page P is in entries 0 and 1 of slice 0, one write hits both, and the abort
register holds two bits in cycle 5.

As built: the swap unit keeps the unanswered hits and answers one a cycle, lowest entry first.
Their `issued` bits cannot change meanwhile, because an aborted entry is never loaded.

### 5. Answer "dropped" for a CAS on the port (`ISSUED_AT_LOAD` with `ANSWER_CHECKS_PORT`)

First reading: `issued` is set from the port register's output and the answer looks at
`issued` alone. The request is on the pins in cycle 3 and taken, the CAS is loaded at the end of
cycle 4 and is on the port in cycle 5. The abort register holds the hit in cycle 5 while
`issued` is still clear, so the answer says "dropped" and the slice reports outcome 3 while the
CAS is out.

As built: both. `issued` is set on the loading edge and the answer ORs in the port register.

### 6. Hit on a decided entry (`DECIDED_STOPS_COMPARE`)

First reading: an entry compares until it is freed. The entry's outcome is picked, its record
is granted, and the free waits for no answer. A write reaches the compare in the cycle in which
`ts_free` is loaded, so the entry is freed in the next cycle with its abort unanswered, and the
abort sets `aborted` again after `ts_free` cleared it.

As built: the compare skips an entry whose outcome is picked. A hit in the pick cycle itself
keeps the picked outcome and holds `ts_free` until the answer is in. The outcome is safe
because the acknowledge that decided it came before the write (the write reaches the compare at
least four cycles after the acknowledge is on `ts_ack_`).

### 7. Stale snoop in the gated broadcast register (`VALID_RUNS_FREE`)

First reading: the whole broadcast register runs on the gate that opens while a slice is busy.
A write is loaded into it in the last busy cycle, the gate closes, and the register holds a valid
snoop that every slice compares again when the gate opens.

As built: only the page bits are on the gated clock. The valid bit is loaded every cycle, with
the gate enable ANDed in.

### 8. Aborted CAS left in the pending register (`DISCARD_AT_ABORT`, message model)

First reading: a pending CAS is discarded only when the port is free. Slice 0's CAS waits in the
pending register behind an outstanding CAS, a write hits it, the answer is "dropped", and the
entry is released. `ts_free` clears `aborted`, and the stale CAS goes out for a released entry.

As built: the pending CAS is discarded in the cycle after its `aborted` bit is set.

### 9. Outstanding count falling at the read port (`COUNT_AT_STEERING`, message model)

First reading: the count falls when the return is accepted on `rd_ret_`. Page P is loading with
its CTE return in the return queue, a write aborts P, the count is already 0, the buffer becomes
free and takes page Q, and the P return then leaves the queue into Q's buffer.

As built: the count falls when the return leaves the return queue, and a return for a buffer
that is not loading is dropped there.

### 10. Beat held on `wo_valid` at release (`WAIT_HELD_BEAT`, message model)

First reading: release waits for granted beats only. The sector beat is held on `wo_valid`
without a grant, the page ends not kept, the entry is released with outcome 2, and the beat is
granted and written after the completion (C4).

As built: the write-out retires a page only with no beat assembled or held, and the entry is
written when the done count reaches the grant count recorded at retire.

### 11. Acknowledge without the answer (`WAIT_ANSWER_AND_ACK`, message model)

First reading: an aborting entry decides on its acknowledge alone. The CAS fails, the
acknowledge comes before the answer, and the entry completes and is released while the swap
unit still owes its answer. The answer "issued" then reaches the next page in that entry.

As built: an aborting entry waits for the answer and, if "issued", the acknowledge. In the
pipeline the switch alone gives no counterexample, because the release path (pick, release
register, completion, grant, free) is longer than the six cycles from hit to answer. The rule
stays, so that the protocol does not rest on that latency.

## Bench cases

Each counterexample is one bench case. The bench's tag store follows C3 and its acknowledge
latency is set per case.

| Case | Finding | Setup | Expected |
|---|---|---|---|
| 1 | 1 | two kept pages in one slice, write in cycle 0 with the first page's request on the pins from cycle 3 | grant ignored, answer "dropped", outcome 3, second page swaps with its own grant, outcome 0 or 1 |
| 2 | 2 | any kept page, acknowledge after 40 cycles | exactly one `ts_req_valid` pulse per page |
| 3 | 3 | completion queue always ready, pages finishing in consecutive cycles on one slice | one completion record per page |
| 4 | 4 | same page submitted twice to one slice, one write | two answers in consecutive cycles, lowest entry first, two completions with outcome 3 |
| 5 | 5 | write in cycle 0, CAS of the page in cycle 5 | answer "issued", tag store fails it, outcome 4 |
| 6 | 6 | acknowledge (ok) reaching the slice three cycles before a write reaches the compare, completion queue ready | no abort for the entry, outcome 0 or 1, next page in the entry swaps normally |
| 7 | 7 | write in the cycle in which the last busy slice frees, then the same page submitted | page is not aborted |
| 8 | 8 | CAS pending behind another slice's CAS with a 40-cycle acknowledge, write on the pending page | pending CAS never reaches the port, outcome 3 released before the other acknowledge |
| 9 | 9 | abort in mid-load with returns held in the return queue (`rd_ret_ready` low), next page in that buffer | next page reads only its own CTE and beats |
| 10 | 10 | `wr_ready` low while a page ends not kept with a beat on `wo_valid`, and again with an abort answered "dropped" | beat written before the completion, nothing of the page after it |
| 11 | 11 | CAS in cycle 4, acknowledge (fail) one cycle after the request | answer and acknowledge both reach the slice, outcome 4, one release |

Cases 5 and 8 fix the boundary between C3 and the engine: a CAS on the port in cycle 5 or
earlier is the tag controller's to fail, a CAS in cycle 6 or later must not appear.
