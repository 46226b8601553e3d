# Murphi findings for the snoop, abort and swap protocol

Status: draft. The pipeline model runs, the message model is being written. Results below are
only those we saw; everything else is marked open.

## Models

`pipeline.m` steps the snoop abort path one core cycle per rule: snoop port register, broadcast
register (with its clock gate on `sq_busy`), slice snoop input register, compare into the
`ts_abort` output register, swap unit abort register, answer register, and the `ts_req_valid`
port register whose D input the abort clears in cycle 5. Around it are the tracker table (two
slices of two entries), the swap unit's sticky `aborted` and `issued` bits, the pending
register, the outstanding CAS, the round-robin pointer, and every slice edge register on the
grant, answer, acknowledge and completion paths. The tag controller obeys C3 and no more: it
fails a CAS of a page written from five cycles before the request up to the cycle in which the
swap takes effect, and may fail or pass any other CAS. Client writes only hit page P. Slice 0
takes pages P and Q, slice 1 only Q.

Checks:
- ownership: an entry is released once, never with an abort unanswered, never while its CAS is
  in the pending, port or outstanding register; every grant, answer and acknowledge finds an
  entry that expects it; a completion record is queued once.
- data: no CAS succeeds for a page written after its reads started unless the swap took effect
  first; an outcome 3 page never had its CAS on the port; the compare never sees a stale snoop.
- order: one CAS on the port at a time, the acknowledge returns to the entry of the outstanding
  CAS.
- deadlock: from every state, a state with every entry free and the swap unit empty is
  reachable (Rumur `liveness`).

## Counterexamples and decisions

### 1. Grant and hit in the same cycle, then answer and acknowledge together

Trace (cycle 0 is the client write on `snp_`): the entry's request is on the slice pin in
cycle 0, the swap unit takes it into the pending register at the end of cycle 1 and loads the
port register at the end of cycle 2, so the CAS is on the port in cycle 3. The slice sees the
grant in cycle 3, which is the compare cycle of the hit. The contract's slice ignores the grant
on an aborting entry. The tag controller fails the CAS at once, and the answer "issued" and the
acknowledge reach the slice in the same cycle (cycle 7), so the acknowledge found an entry that
had not recorded its grant.

Decision: the slice records every grant, aborting or not (the entry waits for an acknowledge),
and accepts the acknowledge in the same cycle as the answer. An answer "dropped" on a granted
entry ends it with outcome 3 (the swap unit discarded the pending CAS).

## Decisions taken from the contract before the model ran

Each is a switch in `pipeline.m`; setting it false restores the contract's reading.

| Switch | Rule adopted |
|---|---|
| `GRANT_CARRIES_ENTRY` | `ts_grant` carries the entry it took |
| `TOP_MASKS_TAKEN` | the top ignores a held valid (`ts_req_valid`, `sq_cpl_valid`) until the slice has seen its grant |
| `ANSWER_IS_MASK` | the answer is a 16-bit mask with a 16-bit issued mask |
| `ISSUED_AT_LOAD` | `issued` is set on the edge that loads the port register |
| `ANSWER_CHECKS_PORT` | the answer looks at the port register as well as `issued` |
| `WAIT_ANSWER_AND_ACK` | an aborting entry decides only on the answer, and on the acknowledge too if issued |
| `DECIDED_STOPS_COMPARE` | an entry that has decided stops comparing, and a hit cancels a decision in the same cycle |
| `GATE_INCLUDES_VALID` | the broadcast register gate also opens while the register holds a snoop |

## Open

- Full pipeline run, state count and time.
- Counterexample traces for each switch.
- `messages.m`.
