==========
ALTERF-RCE
==========

ALTERF-RCE is the compressed-memory recompaction engine of one GPU memory partition. When a
rewritten line of a compressed 4 KB page no longer fits, the memory controller stores it
uncompressed and the page bloats. Software hands such pages to the engine through its AHB-Lite
port. For each page the engine reads the page's compression-tag entry (CTE) and its 32 lines
from L2, re-encodes every raw line, packs the page into 32-byte sectors and keeps it only if it
fits a 1 KB or 2 KB sector set. The packed sectors go to the destination set given with the job,
the line directory goes to the job's directory slot, and the page's CTE is then replaced by a
compare-and-swap (CAS). A client write to a page in flight aborts the page before its swap can
leave the engine.

The engine is eight identical hardened slices (``rce_slice``) and a hardened top
(``alterf_rce``) in ASAP7 at 1.1 GHz (909 ps), both with full scan and clock gating. The slice
count is a parameter (``SLICES``, 6 to 8). Port and register behaviour, with the outcome of every
request that can meet another on one address or resource, is in *ALTERF-RCE interfaces*.

Page flow
=========

A page is 32 lines of 128 B, read as 64 beats of 512 bits (beat *b* holds half *b* % 2 of line
*b* / 2). A sector is 32 B, so a line takes 0 to 4 sectors and a kept page at most 32 (1 KB) or
64 (2 KB).

1. The sequencer pops a job {page, set, dir} and assigns it, round-robin over the enabled
   slices, to a slice with a free source buffer and at least two free tracker entries. The
   tracker entry compares snoops before the page's first read request leaves the engine.
2. The sequencer issues one CTE read and then beats 0 to 63. Returns come back in request
   order, each with its ID, and are steered to their slice and buffer. ``rd_ret_meta`` gives
   each line's stored encoding and stored sector count.
3. The slice stages a beat and writes it into the loading source buffer as four 128-bit words.
   A buffer is loaded when its CTE and its 64 beats are in.
4. The encoder takes loaded buffers in assignment order and reads a line in 8 cycles into one
   of two 1024-bit line buffers, so one line is analysed while the previous one is emitted.
   Raw lines are encoded. Lines stored in any other encoding are copied as stored.
5. The packer appends the line's sectors to the packed ring (256 x 64 bits) and writes one
   16-bit remap record a line into the remap store.
6. The write-out reads the head page's words one at a time, in every ring-port cycle that the
   packer leaves free and as soon as the packer has written them, and assembles them into beats.
   It reads the first word of a beat only when the beat ahead will have left the assembly
   register by the time the word lands. A page of an odd sector count ends with a half beat
   (sector enables 2'b01). Sectors therefore reach the set before the page is decided. This is
   safe because a page that is not kept never gets a CAS and its writes stay inside its 2 KB set.
7. At the page end the sector count decides: 1 KB, 2 KB or not kept. A kept page then writes its
   directory (8 remap words, one beat) to the directory slot.
8. When every beat of the page has been accepted on the write port, the slice hands its CAS
   {page, old CTE, new CTE} to the swap unit, which issues one CAS at a time. On the acknowledge
   the slice presents a completion record, and frees the tracker entry when the record is taken.

Encodings and sector formats
============================

Bytes are little-endian. Byte *k* of a line is bits [8k+7:8k] of the 1024-bit line, and word *i*
of width *B* bytes is bytes [B·i+B-1 : B·i]. Every encoding stores its bytes from byte 0 of the
line's first sector and pads with zeros to the end of its last sector.

==== ======= ================================================ ======================== =======
Code Name    Fits when                                        Stored bytes             Sectors
==== ======= ================================================ ======================== =======
0    zero    all 128 bytes are zero                           none                     0
1    rep8    all sixteen 8-byte words are equal               the 8-byte value         1
2    narrow1 every 4-byte word sign-extends from its low byte low byte of each word    1
3    narrow2 every 4-byte word sign-extends from 2 bytes      low 2 bytes of each word 2
4    bd8_1   base 8 B, deltas of 1 B                          8 + 16 = 24              1
5    bd8_2   base 8 B, deltas of 2 B                          8 + 32 = 40              2
6    bd8_4   base 8 B, deltas of 4 B                          8 + 64 = 72              3
7    bd4_1   base 4 B, deltas of 1 B                          4 + 32 = 36              2
8    bd4_2   base 4 B, deltas of 2 B                          4 + 64 = 68              3
9    bd2_1   base 2 B, deltas of 1 B                          2 + 64 = 66              3
15   raw     always                                           the 128 bytes            4
==== ======= ================================================ ======================== =======

Codes 10 to 14 are unused. For a base-delta code of base *B* and delta *D*, the base is word 0
and delta\ :sub:`i` = (word\ :sub:`i` − base) mod 2\ :sup:`8B` for every word, so delta\
:sub:`0` = 0. The line fits when every delta, read as a signed *B*-byte number, sign-extends from
its low *D* bytes. The stored form is the base followed by the low *D* bytes of each delta in
word order. Note that the subtraction wraps, so a line that crosses the signed overflow of its
base width (0x7FFF_FFFF_FFFF_FFC0 to 0x8000_0000_0000_003F) still fits bd8_1.

Size selection takes the code with the fewest sectors among those that fit, and on a tie the
lowest code. Ties can occur among the one-sector codes (1, 2, 4), the two-sector codes (3, 5, 7)
and the three-sector codes (6, 8, 9). A line whose stored encoding (``rd_ret_meta[6:3]``) is 15 is
always encoded, even if it is all zeros. Any other line is copied. Its first ``stored_sectors``
sectors are appended as read, and its record keeps the stored encoding and count.

Records and CTE
===============

The remap record of a line is 16 bits. Line *i* sits at bits [16(i%4)+15 : 16(i%4)] of remap word
*i*/4, and the directory beat carries word *w* in ``wr_data[64w+63:64w]``.

======= ==========================================
Bits    Field
======= ==========================================
[6:0]   sector offset of the line in the page (0..64)
[9:7]   sector count (0..4)
[13:10] encoding
[15:14] zero
======= ==========================================

The CTE is 64 bits: kind in [1:0] (0 uncompressed, 1 packed in 1 KB, 2 packed in 2 KB, 3
reserved), set index in [31:2] and directory index in [63:32]. The engine passes the old CTE from
the CTE read unchanged as the compare value and builds the new one as {dir, set, kind}. It never
interprets the old CTE.

Sector *k* of a page goes to half *k* % 2 of beat *k* / 2, and beat *j* is written to beat
address set·16 + *j* with the sector enables of the sectors present. The directory beat goes to
{2'b00, dir} with both enables. The beat address is byte address [39:6] of the 40-bit packed
space, so a set occupies 2 KB from set·1024 and a directory slot 64 B from dir·64.

Page outcome
============

The packer keeps a running sector count *T* over the lines in order. If appending a line of *s* sectors
would make *T* + *s* > 64, the page is not kept at once. That line and every later line are
not packed, nothing more of the page is written, and the buffer is released when the encoder
stops. A page that reaches its end is kept in 1 KB if *T* ≤ 32 and in 2 KB otherwise.

==== ================================ ======================================
Code Outcome                          Completion ``sectors``
==== ================================ ======================================
0    kept in 1 KB, CAS succeeded      *T*
1    kept in 2 KB, CAS succeeded      *T*
2    not kept, no CAS                 *T* before the line that did not fit
3    aborted, dropped before its CAS  count when packing stopped
4    CAS failed (``ts_ack_ok`` = 0)   *T*
==== ================================ ======================================

The completion record is {page, outcome, sectors, slice}. A page that is not kept and also hit by
a snoop keeps outcome 2 when the cut came first. When the abort stopped packing before the cut,
the outcome is 3.

The reference model ``model/rce_model.py`` implements the encodings, the size selection, the
packing of a page with its records and directory beat, the outcome, and the memory image that a
job leaves. ``model/make_vectors.py`` writes the slice bench's vectors into ``tests/cases/``
from it.

Throughput
==========

The target is at most 72 cycles a page (``FIGURE page_cycles``, the mean interval between the
first read requests of consecutive pages over a steady window of at least 32 pages) and a line
every 8 cycles in a slice (``FIGURE line_cycles``, the mean over a page whose lines have at most
two sectors).

**Read port.** A page needs 65 requests (the CTE and 64 beats) and the port takes one a cycle,
so 65 cycles a page is the bound. The sequencer sits in the spine, 150 to 200 um from the port,
so ``rd_req_ready`` is used only at the port. The sequencer issues into a send register in the
spine while it holds a credit. A queue at the pins (the port register and three spares) takes
every sent slot and drains with ``rd_req_ready``, and a register beside it returns the credit
in the next cycle. A credit is reused four cycles after its issue, so four credits keep a
request a cycle going, and a request reaches the pins two cycles after its issue. A slot is a
cycle in which the sequencer holds a credit. A slice writes a staged beat in 4 cycles, so the
sequencer never sends a request for a slice that received one of the last three requests and
leaves the slot empty instead. Empty slots that follow a request pass through the queue too, so
the spacing also holds at the pins after the port has stalled. At least four slices must then be
loading to fill every slot. The 7 cycles between 65 and 72 are the margin for those empty slots
and for assignment gaps.

**Packed port.** The ring has one 64-bit port. A page of *P* packed words (4*T*) is written by
the packer and read by the write-out, so it costs 2*P* port cycles. An all-2 KB page costs 512
cycles plus about 8 cycles before its first ring write, so eight slices finish a page every
520 / 8 = 65 cycles for any mix. With fewer slices the ring becomes the bound for heavy pages.
Ignoring the page overhead, *N* slices hold 72 cycles while 8·*T* ≤ 72·*N*, that is for a mean
page of at most 9·*N* sectors, 2,016 B for seven slices and 1,728 B for six. That limit stands
for a smaller engine, and the bench runs the all-2 KB case.

**Line rate.** A line is eight 128-bit source reads, so the encoder takes a line every 8
cycles and a page in 256. The packer writes a line of *s* sectors as 4*s* ring words at one a
cycle, so lines of up to two sectors keep the rate and lines of 3 and 4 sectors stall the encoder
for 12 and 16 cycles. The page budget above absorbs those stalls.

**Slice count and page turnaround.** A source buffer is held from its CTE read until its encode
ends. With two buffers a slice and a page every 64 cycles, the rate holds while that turnaround
is at most 2·*N*·64 = 128·*N* cycles, which is 1,024 for eight slices and 768 for six. A page
loads in about 4 × 65 = 260 cycles (at least four slices share the port), then waits for the
read latency, then encodes in 256 to 520 cycles. Eight slices therefore keep the rate for a
read latency of up to about 240 cycles even on all-2 KB pages.

**Swap port.** Pages complete every 65 to 72 cycles and one CAS is outstanding at a time. The
swap unit needs four cycles from a request on the slice pins to its CAS on ``ts_req_``
(registered copy, take, payload fetch, load) and two from an acknowledge on ``ts_ack_`` to the
next CAS, so the CAS round trip must stay under about 59 cycles. The payload fetch costs one
cycle of this budget, because the take keeps to one spine crossing a cycle (see *Snoop abort*).
The bench's tag store answers in 8 to 40 cycles.

**Measured.** Over seeds 1 to 10, with an L2 latency of 12 to 90 cycles and both ports always
ready, the benches give the following.

============ ================ ==============
Run          Pages a seed     Cycles a page
============ ================ ==============
``worst2k``  72, all 2 KB     67.25 to 68.08
``workload`` 88, mixed        67.45 to 68.30
============ ================ ==============

Both runs sit at the bench's own L2 bound rather than at the packed port. The bench's L2 holds
back a return in 4% of cycles, so at most 0.96 returns arrive a cycle and the 128 read IDs fill.
Every idle read slot in the window then waits for a free ID, and the 65 reads of a page take
65 / 0.96 = 67.7 cycles. The run record *All-2 KB page rate* gives the write-out change that
brought the all-2 KB run there from 70.7 to 72.3.

Snoop abort
===========

A client write is on ``snp_`` in cycle 0. Its page's CAS must not leave the engine from cycle 6
on. Each step below is one register, so the 48-bit broadcast and the 16-entry compare each get a
full cycle.

===== ================== ==================================================================
Cycle Where              Step
===== ================== ==================================================================
0     west pins          snoop port register captures ``snp_valid`` and ``snp_addr[47:12]``
1     spine centre       broadcast register, fanned out to every slice. Its page bits are
                         gated when no slice is busy, and its valid bit is loaded every cycle.
2     slice edge         slice snoop input register (``sn_valid``, ``sn_page``)
3     slice              page compared with every valid entry, straight into the ``ts_abort``
                         register (hit mask of entries not already aborting), entries marked
                         aborting
4     west end of spine  swap unit abort register of that slice. The slice clears its own
                         ``ts_req_valid`` for the entry (low at its pin from cycle 5).
5     swap unit          ``aborted`` set, the D input of the ``ts_req_valid`` port register
                         cleared for that entry, first answer formed (on the slice pins in
                         cycle 6)
6     west pins          no CAS of the page on ``ts_req_``
===== ================== ==================================================================

The swap unit sits at the west end of the spine, far from the request registers of the east
slices, so it takes a request in two steps and no path crosses the spine twice in a cycle.

- It registers each slice's ``ts_req_valid`` and ``ts_req_entry`` as they arrive.
- In the next cycle it picks a slice round-robin from those registers and its own sticky bits,
  and takes the request if that slice's pins still show it. Each slice gives one live bit, its
  request valid, which is ANDed with the pick. The take loads the pending valid, slice, entry
  and mask, and the grant.
- In the cycle after the take it loads the payload (``ts_req_page``, ``ts_req_old``,
  ``ts_req_new``) through an AND-OR selected by a registered copy of the pick. The copy is
  loaded from the pick alone, which comes from the unit's own registers, so it can also be
  placed beside the slices with the select gates. The pending CAS can be loaded into the port
  register from the following cycle.

The take and the payload fetch rely on two behaviours of the slice. The tracker changes
``ts_req_entry`` only while ``ts_req_valid`` is low, and keeps the request low for at least two
cycles after it falls (its idle and pick cycles), so a request that is up in two cycles running
shows one entry, the registered one; the slice bench fails a run in which the entry changes
while the request stays up. The tracker loads its payload registers
only on the edge that raises ``ts_req_valid`` (the end of its pick cycle, in which the pins are
low), so a payload that was on the pins with the request in the take cycle is still there in the
next cycle, whether the request is granted or withdrawn in between. A pending CAS whose entry is
aborted is discarded also in its fetch cycle. The pending register only gains a cycle, so the
judgement below and the six-cycle bound are as before.

The swap unit alone decides the outcome. A CAS that is on ``ts_req_`` in cycle 5 or earlier has
been issued, and the unit answers "issued". The slice then waits for the acknowledge, which may
reach it before or after the answer. A pending CAS of an aborted entry is discarded in the cycle
after its ``aborted`` bit is set, whether or not another CAS is outstanding, and answered
"dropped". The slice then completes the page with outcome 3 once every beat of it that the
write-out read from the ring has been accepted on the write port.

The hit mask covers a page that software submitted twice to one slice. An answer names one entry,
so the swap unit answers the hits of one mask one a cycle, lowest entry first. Their ``issued``
bits cannot change meanwhile, because an aborted entry is never loaded.

An issued CAS can therefore race a client write by up to 5 cycles. The tag controller closes
that window. It must fail a CAS if a client write to its page was on ``snp_`` in any cycle from
five cycles before the CAS request up to the cycle in which the swap takes effect.

A snoop also stops the page's reads and packing. A page still loading stops its reads, and its
buffer is freed only when its outstanding reads are back. The count falls as a return leaves the
return queue, and a return for a buffer that is not loading is dropped there. A page being
encoded stops at the next line boundary or sooner, and the write-out discards the page's ring
words that it has not read yet.

Model checking
==============

The snoop, abort and swap protocol is checked with Rumur on the interface as built (``make
model``, outside CI). Both models are at the smallest size at which requests collide. Cycle
numbers count from the client write on ``snp_`` in cycle 0.

- ``model/murphi/pipeline.m`` takes one rule a core cycle. It holds every register of the table
  above, the tracker's entry flags, request state machine and release register, and the slice
  edge registers on the grant, answer, acknowledge and completion paths. In the swap unit it holds
  the request copy registers, the ``aborted`` and ``issued`` bits, the owed answers, the pending
  register with its payload fetch flag, the port and outstanding registers and the round-robin
  pointer, and each slice's request payload pins. Its size is two slices of two
  entries, pages P and Q, three jobs and two client writes, and a page is abstract (busy, then
  written, kept unless aborted).
- ``model/murphi/messages.m`` takes one message or step a rule. It covers assignment, read
  requests and in-order returns through the return queue (with an abort in mid-load), beats held
  on ``wo_valid`` with their grants and ``wo_done``, the CAS request with its grant and
  withdrawal, the port and the acknowledge, client writes, abort masks, single-entry answers,
  release and completion. Its size is one slice of two entries, one source buffer, two read IDs,
  three jobs and two writes. A page reads its CTE and one beat and writes one sector beat and its
  directory beat.

In both models the tag controller fails a CAS of a page written from five cycles before its
request up to the swap, and may pass or fail any other CAS. The models check the following.

- Ownership. An entry is released once, never with an abort unanswered or its CAS still in the
  swap unit. A completion is queued once, a buffer gets only its own page's returns, and a grant
  is taken for the entry that the swap unit took.
- Data. No CAS succeeds for a page written after its reads started unless the swap took effect
  first. A page with outcome 3 never had its CAS on the port, no write of a page follows its
  completion, and the compare never sees a stale snoop.
- Order. One CAS is outstanding, the acknowledge returns to the entry of the outstanding CAS, and
  ``wo_done`` follows grant order.
- Deadlock. Every waiting entry has its message on the way (pipeline, as invariants), and every
  page can complete from every state (messages, by Rumur's liveness check).

Both runs of ``make model`` pass on 4 threads with ``cc -O2 -mcx16``. The whole target takes
6 min 25 s with both compiles.

=============== ========= =========== ============================ ========
Model           States    Rules fired Time                         Result
=============== ========= =========== ============================ ========
``messages.m``  7,429,168 30,765,231  134 s, with the liveness run no error
``pipeline.m``  9,860,853 21,923,331  228 s                        no error
=============== ========= =========== ============================ ========

The runs leave out the following.

- Two environment events in one cycle besides the write. An assignment, page progress, the swap,
  an acknowledge and a completion grant never fall in one cycle, while the write is free in every
  cycle.
- Two slices aborting in one cycle, because slice 1 takes only page Q. Each slice has its own
  abort and answer registers, so the slices share only the request take, the pending and port
  registers and the acknowledge path.
- Not-kept pages, read returns and write-out beats in the pipeline model, which abstracts the
  page. They are in the message model, which has one slice and one source buffer and stands for
  the pin timing by two guards (a request is taken only while the slice still shows it, and the
  next request rises only after the grant has landed) without counting cycles.
- The sequencer's clock enables, which both models reduce to "a slice is busy or an assignment is
  on its way".
- A fourth job. Three jobs is the smallest run in which two pages of one slice and a page of the
  other collide in the swap unit, and a four-job run was not repeated on the protocol as built.

Eleven rules as first written failed. Each is kept as a switch in its model, and setting the
switch to false brings the trace back (``make model-variants``, twelve runs on 4 threads), with
one exception. Since the swap unit fetches the payload in the cycle after the take, the pending
CAS stays pending until the request has left the pins, so the pipeline model no longer finds the
TOP_MASKS_TAKEN trace. The message model still finds it, and the rule stays.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Switch
     - Failing trace
     - Rule as built
   * - GRANT_PIN_TIMING
     - A request on the pins from cycle 3 is taken in cycle 4 and withdrawn from cycle 5. The grant
       reaches the tracker in cycle 6, when a second entry has raised its request, which takes the
       grant and waits forever.
     - ``ts_grant`` is one bit. The swap unit takes a request only if the pins show the same entry
       in two cycles running. The tracker leaves its pins low for two cycles after a grant or a
       withdrawal and ignores a grant while it holds no request.
   * - TOP_MASKS_TAKEN
     - A request still on the pins after its grant is taken again, giving a second CAS.
     - The swap unit ignores a request whose entry is pending, issued or aborted until its
       ``ts_free``. The write-out arbiter skips a granted slice for two cycles.
   * - CPL_MASKS_TAKEN
     - A completion record still on the pins after its grant is queued twice.
     - The completion arbiter skips a granted slice for three cycles, one more than the write-out
       arbiter because of its input register.
   * - ANSWERS_SERIALIZED
     - A page in entries 0 and 1 of one slice is hit by one write, and one answer names one entry.
     - The swap unit keeps the unanswered hits and answers one a cycle, lowest entry first.
   * - ISSUED_AT_LOAD, ANSWER_CHECKS_PORT
     - A CAS loaded at the end of cycle 4 is on the port in cycle 5, while ``issued`` taken from
       the port register is still clear, so the answer says "dropped".
     - ``issued`` is set on the edge that loads the port register, and the answer also looks at the
       port register.
   * - DECIDED_STOPS_COMPARE
     - A decided entry still compares in the cycle of its release, and the late abort leaves it
       freed with its abort unanswered.
     - A decided entry stops comparing. A hit in the cycle of the decision keeps the outcome, and
       ``ts_free`` waits for its answer.
   * - VALID_RUNS_FREE
     - The broadcast register loads a write as the last busy slice frees, its gate closes, and the
       stale snoop aborts a later job of the page.
     - Only the page bits of the broadcast register are gated. Its valid bit is loaded every cycle.
   * - DISCARD_AT_ABORT
     - A pending CAS is discarded only when the port is free, ``ts_free`` clears ``aborted`` first,
       and the CAS goes out for a released entry.
     - A pending CAS of an aborted entry is discarded in the cycle after ``aborted`` is set, whether
       or not a CAS is outstanding.
   * - COUNT_AT_STEERING
     - The outstanding count falls when a return is taken on ``rd_ret_``, so an aborted buffer is
       freed with its CTE still queued and the next page gets it.
     - The count falls when a return leaves the return queue, and a return for a buffer that is not
       loading is dropped there. The ID is freed as the return enters the queue.
   * - WAIT_HELD_BEAT
     - A beat held on ``wo_valid`` but not granted is granted after a not-kept page is released, so
       the page is written after its completion.
     - The write-out retires a page only with no beat assembled or held, and release waits until
       every granted beat is back as ``wo_done``.
   * - WAIT_ANSWER_AND_ACK
     - A failed acknowledge arrives before the answer, and the entry is released while the swap
       unit still owes it an answer.
     - An aborting entry decides after its answer and, if the answer is "issued", its acknowledge,
       in either order.

The pipeline model finds no trace for WAIT_ANSWER_AND_ACK alone, because its release path is
longer than the six cycles from hit to answer. The rule is kept so that the protocol does not rest
on that latency.

Each trace is a bench case, named below by its switch. Every run of both benches also checks
one completion a page, and every top run one CAS a page.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Switch
     - Case and expected result
     - Run
   * - GRANT_PIN_TIMING, WAIT_ANSWER_AND_ACK
     - Request on the pins as the snoop lands and CAS in cycle 3 or 4, failed at once. Outcome 4,
       one release.
     - ``aborts``, slice ``abort``
   * - TOP_MASKS_TAKEN
     - Acknowledge after up to 40 cycles. One ``ts_req_valid`` pulse a page.
     - every top run
   * - CPL_MASKS_TAKEN
     - Pages ending in consecutive cycles. One completion a page.
     - every run
   * - ANSWERS_SERIALIZED
     - One page twice in one slice, one write. Answers one a cycle, outcome 3 for both.
     - ``aborts``, slice ``abort``
   * - ISSUED_AT_LOAD, ANSWER_CHECKS_PORT
     - CAS in cycle 5. Answer "issued", the tag store fails it, outcome 4. No CAS in cycle 6 or 7.
     - ``aborts``
   * - DISCARD_AT_ABORT
     - CAS held pending, then hit. Never on the port, outcome 3.
     - slice ``abort``, with the bench's swap unit
   * - COUNT_AT_STEERING
     - Abort in mid-load, next page in that buffer. It gets only its own returns.
     - ``aborts``, slice ``abort``
   * - DECIDED_STOPS_COMPARE
     - Acknowledge three cycles before a hit reaches the compare. No abort, outcome 0 or 1.
     - none of its own
   * - VALID_RUNS_FREE
     - Write as the last busy slice frees, then the page submitted. Not aborted.
     - none of its own
   * - WAIT_HELD_BEAT
     - ``wr_ready`` low while a not-kept page ends with a beat on ``wo_valid``. The beat is written
       before the completion.
     - none of its own

The three cases marked "none of its own" are reached only if the random snoops of ``aborts``
happen to set them up. The mid-load abort in ``aborts`` runs with ``rd_ret_ready`` free, not held
low.

Units
=====

====== ====================== =================================================================
Level  Unit                   Contents
====== ====================== =================================================================
top    sequencer              job pop (not in drain), slice choice, read request issue with the
                              spacing rule, 128-entry ID table, per-buffer state and outstanding
                              counts (counted down as a return leaves the return queue), return
                              steering, per-slice clock enable registers
top    return queue           4 beats after the read return port register, per-slice 4-cycle
                              spacing, registered ``rd_ret_ready``
top    write-out arbiter      round-robin grant, 512-bit merge in two register stages in the
                              spine (one for each column's upper and lower slice, then one for
                              each half of the row, from its end towards the centre), three-entry
                              skid and send register in the spine, two-entry port queue (write
                              port register and one spare) that only ``wr_ready`` drains, the
                              port's acceptance registered beside it and returning two port
                              credits and six grant credits (six beats in seven cycles at most,
                              above the write load), ``wo_done`` in grant order
top    snoop broadcast        snoop port register, broadcast register with gated page bits
top    swap unit              per entry ``aborted`` and ``issued`` bits, one pending CAS (payload
                              fetched in the cycle after the take), one outstanding CAS, abort
                              answers one entry a cycle, acknowledge return
top    completion arbiter     round-robin into the completion queue, PAGES_DONE and
                              PAGES_ABORTED
top    control                AHB-Lite slave, registers, register handshake, job and completion
                              queues (16-entry asynchronous FIFOs)
top    clock and reset        scan clock mux, per-slice root gates, broadcast gate, reset
                              synchronizers, registered per-slice ``rst_n``
slice  read-in                512-bit staging register, source buffer write, line meta flops
slice  base-delta encoder     128-bit datapath over 8 reads, bases of 8, 4 and 2 bytes with
                              deltas of 1, 2 and 4 bytes, fit flags over the line
slice  pattern codec          zero, rep8, narrow1 and narrow2 fit flags and stored bytes
slice  size selector, packer  sector counts, two 1024-bit line buffers, sector assembly, ring
                              write, remap records
slice  page tracker           16 entries, one-cycle snoop compare, hit mask, entry state
slice  remap control          remap store, directory beat, CAS request, release on the answer
slice  write-out              ring read, 512-bit beat assembly, request and grant, done count
====== ====================== =================================================================

Memories
========

================= ================= ========= =========================================================
Memory            Macro             Per slice Use
================= ================= ========= =========================================================
source buffer     fakeram_256x128   2         one 4 KB page each, ping-pong, 16.72 x 84 um
packed ring       fakeram_256x64    1         up to one 2 KB page between packer and write-out,
                                              16.72 x 42 um
remap store       fakeram7_128x64   1         8 words for each of the 16 tracker entries,
                                              16.72 x 21.6 um
================= ================= ========= =========================================================

The engine has 32 macros. Every macro sits behind a wrapper whose read data is valid in the cycle
after the read, and every enable is low in an idle slice. All macro pins are on the left edge on
M4, with M1 to M4 obstructed.

Clocks and modes
================

=========== ========== ======== ===========================================
Clock       Port       Period   Domain
=========== ========== ======== ===========================================
core        core_clk   909 ps   everything but the AHB side
fabric      fabric_clk 2.0 ns   AHB-Lite slave, its registers and queue ends
scan shift  scan_clk   10 ns    both levels in shift mode
=========== ========== ======== ===========================================

The fabric clock is asynchronous to the core clock. The crossings are the job and completion
queues (Gray pointers through two-flop synchronizers), a four-phase request and acknowledge
handshake for core-side registers, the reset synchronizers and the two-flop views of the other
domain's reset.

The modes are ``func`` and ``shift`` at both levels. In ``shift`` both ``scan_mode`` and
``scan_en`` are 1 and a mux at each tree root selects ``scan_clk``. The muxes are static, so they
need no glitch-free design. Scan chains stay in one domain, with four a slice and four of the
top's own, of which chain 4·SLICES+3 is the fabric domain. The reset and level-crossing
synchronizers are the only unscanned flops, and their instance names contain ``u_sync``.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are each sampled by two flops in series, so both assertion and
release are synchronous to the domain clock. In ``scan_mode`` the synchronizer output is forced
inactive. All other flops reset synchronously. The synchronized reset is ORed into every clock
gate enable, so gated logic sees its reset, and it gates the handshake outputs, so they fall on a
clock edge.

================== ============================ =================================================
Reset              Minimum assertion            What it must cover
================== ============================ =================================================
``core_rst_n``     16 core cycles, with         synchronizer 2, gate enable register and latch 2,
                   ``fabric_clk`` running       top and slice ``rst_n`` registers 2, one reset
                                                edge in the slice 1 (7 cycles). The fabric side
                                                must see it to flush the queues: 2 core cycles
                                                plus up to 4 fabric cycles (8 ns), about 11 core
                                                cycles. 16 leaves about 4 ns.
``fabric_rst_n``   8 fabric cycles (16 ns, over synchronizer 2 and one reset edge (6 ns), then the
                   17 core cycles)              core side's view, 3 core cycles and one edge to
                                                clear its pointers (3.6 ns), about 10 ns
power-up           both together, 16 ns with    the longer of the two
                   both clocks running
================== ============================ =================================================

A reset of one domain alone does the following.

- **Core alone.** Every slice and every core unit of the top resets. Every job in flight is
  lost without a completion, and software learns its state from the page's CTE. Both queues are
  emptied (the fabric side holds its pointers at zero while it sees the core in reset), so
  queued jobs and queued completions are lost too. SLICE_ENABLE, PAGES_DONE and PAGES_ABORTED
  return to their reset values. STATUS.core_reset_seen is set and stays set until software
  clears it. While the fabric side sees the core in reset, every queue and core-side register
  access gets ERROR.
- **Fabric alone.** The AHB slave and the fabric registers reset, and both queues are emptied.
  Jobs already in slices run on. Their completions are queued once the core side sees the fabric
  out of reset. Completions that finish while the core side sees the fabric in reset are
  dropped, and counted in PAGES_DONE (and PAGES_ABORTED for outcomes 3 and 4).

Drain
-----

After the core reset is released, the engine drains for 512 cycles. It pops no job, issues no
read and no CAS, holds ``rd_ret_ready`` high and drops every return and acknowledge.
ENGINE_STATUS[16] shows it. The L2 may hold up to 128 returns, one for each ID, across the reset
and release them one a cycle, and each is due within 256 cycles of its request, so every stale
return is in by 128 + 256 = 384 cycles. The one CAS that can be outstanding is acknowledged
within 256. Without the drain a stale return would match a new request of the same ID.

Floorplan
=========

Slice
-----

The slice is a rectangle of 1.2:1 (width to height) at 53% utilization on M1 to M6, 157.140 x
130.950 um. Its pins all lie on the long north edge, which faces the spine, on M3 and M5. In
the third lower-row slice the package keep-out stands right over that edge, so every slice
keeps the span under it free of pins, with 2 um to spare on each side (slice-local x 41.1 to
81.1 um). The ``rr_`` pins lie west of the span. ``clk`` takes the first place east of it, close
to the middle of the edge, and the ``ts_``, ``sn_``, ``rst_n``, ``sq_``, ``scan_`` and ``wo_`` pins
follow it eastwards. The source buffers stand upright at the west and east edges against the far
(south) edge with their pins facing inward, the west one mirrored about y. The packed ring and the
remap store stand on the far edge either side of a 12 um channel at the middle, also upright,
with their pins turned towards the middle. Every macro stays at R0 or MY so that its M4 pins
stay on a horizontal layer. The datapath runs from the pin edge (read-in, tracker, write-out)
towards the far edge (encoder, packer).

Top
---

The top is a rectangle of 1.6:1 on M1 to M7, with M8 and M9 for power only. For eight slices it
is 670.572 x 419.040 um (281,000 um²).

- Two rows of four slices with 12 um channels. The lower row is unflipped and the upper row is
  mirrored about x, so every slice turns its pin edge to the spine.
- From south to north: a 6 um strip for the read and write port registers, the lower row
  (y 6 to 136.95), the spine (y 136.95 to 285.09, 148.1 um), the upper row (y 285.09 to 416.04)
  and a 3 um margin. The slices of each row start at x = 3.0, 172.2, 341.3 and 510.5.
- The south port buses reach the spine on M7 over the lower row, the only layer that the top has
  over a slice. Their pins take every other M7 slot, so that they spread over the two middle
  slices (about 310 um) rather than crowd the M7 tracks over half that width.
- Every port register of the top, and the reset gate behind each output valid, is moved next to
  its pin after global placement, before repair buffers the long wires. The placer alone left
  them where their other nets pulled them.
- The slices keep a 2 um band free of cells along their pin edges only: the strip's rows reach
  up to the lower row, so that the port cells and their hold buffers fit beside the pins.
- The channels carry wires only, under placement blockages, because a cell there has no
  horizontal layer to reach the spine over the slices. A band 6 um wide around the keep-out
  and the 12.1 um gap under it are placement blockages too, so the buses that bend around the
  keep-out find M2 to M6 free of local wiring. AHB-Lite and scan pins sit on the north edge, with their registers at the head of
  the upper row's middle channel. Snoop and swap pins sit on the west edge at the spine.
- The top's units sit in the spine: snoop and swap at the west end, and the sequencer, clock
  root, per-slice gates and merge root at the centre (335.3, 211.0).
- The package keep-out (36 x 36 um) is centred at 60% of the width and 40% of the height,
  (402.3, 167.6), so it spans x 384.3 to 420.3 and y 149.6 to 185.6. That lies in the spine,
  12.7 um above the lower row, with 99.5 um of spine above it for the buses that bend around it.
  It gets a placement blockage, routing blockages on M1 to M7 and no rows, and the bump site
  inside it is removed.
- The keep-out sits over slice-local x 43.1 to 79.1 um of the third lower-row slice's pin edge.
  The slice's pin plan keeps x 41.1 to 81.1 um free, so no wire has to leave a pin sideways
  through the 12.7 um gap under the keep-out. The first pin plan put 551 pins there, and global
  routing overflowed around the keep-out (*Top routability*).
- The slice count stays at eight. Six slices would give a die of about 492 x 307 um whose
  keep-out, centred 123 um up, falls on the lower row (which ends at 134.25 um). Seven slices need
  the width of a row of four, so they take the eight-slice die. The counts are in *Slice count
  after the first synthesis*.

Clock structure
===============

``core_clk`` enters at the north edge centre and runs down the upper row's middle channel to the
spine centre. The scan mux, the per-slice root gates (``rce_icg``, enable = sequencer enable
register | gate hold register, test_enable = ``scan_en``) and the broadcast register's gate sit
there. The gate hold register holds the core reset or a running wake count of the cycle before,
so the reset reaches the gates from one register instead of from its distribution tree. The
ports stage places the mux, the gates, each gate's enable OR, the sequencer's enable registers and
the hold register at the spine centre. Each slice's ``clk`` pin is at the
first place east of the keep-out span, close to the middle of its pin edge, 156 to 330 um of
route from the gates. The top's tree is balanced against the slice's insertion delay from its
Liberty view and checked by flat timing of both levels. The tree builder balances the top's
gated branches against the free ones, and the slices' branches get delay buffers behind their
gates until the slices' registers switch with the top's. The fabric tree is local to the AHB slave and the queue ends at the north of the spine
centre.

Inside the slice the tree is built of LVT buffers, and the clock gates that synthesis maps to RVT
are swapped to their LVT twins first, so that gated and free branches keep their balance from SS
to FF. Each SRAM's clock joins the net of its tree that switches about 100 ps before the mean
flop, which gives the SRAM inputs the 50 ps of hold that their views ask without delay buffers.
After the tree each scan chain is laid again leaf by leaf, so that only the steps between leaf
nets need hold buffers. The runs are in *Slice clock tree and hold*.

An enable is set two cycles before a page is assigned and cleared only when the slice is not
busy, nothing was assigned to it in the last 8 cycles and none of its buffers is in use.

Power grid
==========

- Bumps of each rail at 50 um pitch on M9, with VDD at (25 + 50i, 25 + 50j) um and VSS offset by
  25 um in both directions. They are the grid's sources in sign-off. The VSS site at (400, 150)
  lies in the keep-out and is removed. No VDD site falls inside it.
- M8 and M9 straps cover the whole die, M7 straps over the slices connect down to the slices'
  M6 straps (the slice's power pins), and M5/M6 straps with M1/M2 rails serve the spine and the
  strips.
- Full load is every slice encoding with every SRAM enabled each cycle. Sign-off counts each
  SRAM at its figure (2.4 mW for a 256x128, 1.4 mW for a 256x64, 0.9 mW for a 128x64, so
  7.1 mW a slice and 56.8 mW for eight) whatever its activity. The workload run prints FIGURE
  lines for a full-load window in which all slices encode at once, and sign-off power and IR
  use that window.
- The kit's SRAM views carry their own clock energy, which sign-off adds, so the drop is
  over-estimated unless a run-time copy of each view leaves it out.
- An idle slice has its clock gated at the root and every SRAM enable low. The broadcast
  register's page bits are gated when no slice is busy.

Budgets
=======

**Slice outline.** Synthesis of the current RTL (``make synth-slice``) gives 35,398 cells,
8,936 um² with the four macros, of which 5,063 um² are standard cells. The plan's estimate of
26,000 cells (3,120 um²) had given 126 x 105 um. The flops become scan flops of the same
flavour, which brings the cells to 5,822 um². In the routed slice of the previous RTL (route-7)
repair, the clock tree and hold buffers had grown that count by 13.7% and taps took 1%, and the
four macros are 2 × 16.72 × 84 + 16.72 × 42 + 16.72 × 21.6 = 3,872 um². At 53% that is
(5,822 × 1.147 + 3,872) / 0.53 = 19,907 um² of core, which at 1.2:1 on the row and site grid is
154.548 x 128.790 um. Margins for the pins of 1.08 um at the north and south edges and 1.296 um
at the east and west edges keep the die at 1.200:1, 157.140 x 130.950 um. The first outline,
153.9 x 128.25 um, had counted 4% of growth and ended at 56% after routing.

The placed slice (``make place-slice``) gives the following at SS with an ideal clock and
parasitics estimated from placement.

============================== ===========================================
Figure                         Value
============================== ===========================================
instances                      42,753 (40,346 cells, 2,403 taps, 4 macros)
utilization                    52.9%
SLVT share of cells            14.9%
setup after detailed placement WNS +7.3 ps, TNS 0
============================== ===========================================

The worst path is the output ``ts_req_page[7]``, whose edge register is placed inside the
tracker area, so it uses 225 ps of its 232 ps. The edge registers are not yet held near the pin
edge, and holding them there is the first step to win the margin back.

**Slice pins.** The ports add up to 1,484 pins (688 in, 796 out), of which 1,024 are the read and
write data. A pin on every third track of M3 and M5, clear of the M5 straps, gives 613 places
west of the keep-out span for the 528 ``rr_`` pins and 1,154 east of it for the other 957.

**Slice port budgets.** Every slice port is registered at the slice edge, so the cycle is split
at the pin. The external delays are set against the mean clock arrival at the slice's registers
(``at_mean_arrival clk``), with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load on every port.
``scan_en`` is held by case analysis (0 in ``func``, 1 in ``shift``).

===== ========================================== ========= ========= ========== ==========
Mode  Ports                                      Input max Input min Output max Output min
===== ========================================== ========= ========= ========== ==========
func  every input but ``clk`` and ``scan_en``,   600 ps    25 ps     650 ps     0
      every output
shift the same                                   4,000 ps  25 ps     4,000 ps   0
===== ========================================== ========= ========= ========== ==========

At SS with a 5% derate the cycle leaves 909 − 27 = 882 ps across the boundary.

- Inside the slice an input path is the port buffer (about 25 ps), up to 15 um of wire to the
  edge register (about 10 ps), the scan flop's setup (about 30 ps) and the spread of the edge
  registers around the mean arrival (30 ps), about 105 ps with the derate.
- An output path is the scan flop's clock-to-output (about 70 ps), the output buffer and its wire
  to the pin (about 35 ps) and the same 30 ps spread, about 140 ps with the derate.
- The slice keeps 909 − 27 − 650 = 232 ps for an output, about 1.6 times its need, and
  909 − 27 − 600 = 282 ps for an input. An input valid enables the clock gate of its edge
  register (``rr_valid`` gates the 512-bit staging register), and the gate's setup check falls
  at the gate's own clock, about 170 ps ahead of the flops. With 650 ps at the inputs that path
  missed by 17.7 ps at global route (*Slice clock tree and hold*).
- The top gets 650 ps, about 72% of the period, for its register's clock-to-output, the spine
  wire with repeaters and setup. The longest such wire runs from the ``ts_`` pins of the east
  slices (x about 540 um) to the swap unit at the west end of the spine, about 600 um.
- A minimum of 25 ps at the inputs is the clock-to-output of the top's register at FF (about
  30 ps for a scan flop), which every input sees before its wire, in shift as in functional
  mode, because the top's registers drive every slice input in both. With a minimum of 0 the slice
  packed some 700 hold buffers into the west part of its pin edge, and global routing
  overflowed there. A minimum of 0 at the outputs asks the slice for a clock-to-output above the
  8 ps hold uncertainty.

**Top outline.** Four slices and three channels are 4 × 157.14 + 3 × 12 = 664.56 um, plus 3 um
at each side, 670.572 um on the site grid. At 1.6:1 the height is 419.04 um on the row grid,
which leaves 419.04 − 2 × 130.95 − 6 − 3 = 148.1 um of spine. The floorplan stage of ``make
place-top`` builds this die from the placed slice's abstract, and the top's own first synthesis
(``make synth-top``, slices as black boxes) gave 42,416 cells.

**Keep-out.** The keep-out's centre at 60% and 40% of the die is (402.3, 167.6) um, so its lower
edge at y 149.62 lies 149.62 − (6 + 130.95) = 12.7 um above the lower row and its upper edge
leaves (419.04 − 3 − 130.95) − 185.62 = 99.5 um of spine above it. In a slice w um wide, the
third slice starts at 3 + 2 (w + 12) and the keep-out at 0.6 (4 w + 42) − 18, which puts it at
slice-local x 0.4 w − 19.8 to 0.4 w + 16.2.

**Spine wires.** The buses that pass above the keep-out are those of the four slices whose pins
lie east of it (the write, sequencer, completion and swap pins of the third and fourth slice of
each row). They are the read broadcast (about 530 wires), the write beats (548 wires, once they
are ORed into one beat east of the keep-out), four swap buses (4 × 203, because the swap unit
takes each slice's request on its own bus), the snoop broadcast (37) and the sequencer,
completion, clock, scan and reset wires (about 380), about 2,300 wires. M4 (48 nm pitch) and M6
(64 nm) give 36.5 tracks a um, 25.5 at 70%, so they need about 90 um of the 99.5 um, which
leaves about 9 um. The first pin plan kept the third slices' swap pins west of the keep-out and
needed about 75 um. With the swap and sequencer pins west of the span and the read return pins
east of it, only the fourth slices' swap and sequencer buses would cross, about 1,800 wires.

**IR drop.** The requirement is 3% per rail at 1.25 times full-load power, shared as 0.75% in the
slice and 2.25% in the top because the drops add. The slice's current runs a few um from the
M7 straps, while the top carries it from the bumps and around the missing bump. Drop scales
with current, so at full-load power the slice must stay under 0.75 / 1.25 = 0.6% and the top
under 2.25 / 1.25 = 1.8%.

**Gating check.** The enable register is clocked at a top leaf, which is balanced to the slice's
flops, while the root gate's clock pin is near the root. The check at the gate therefore loses
that insertion-delay difference.

=============================================== ================ ================
Item                                            estimate (ps)    tree-8 diff (ps)
=============================================== ================ ================
period                                          909              909
setup uncertainty                               −27              −27
insertion-delay difference                      −400             −515
enable clock-to-output and local wire           −70              −70
gate latch setup                                −35              −35
5% OCV on the launch path                       −25              −25
slack                                           about 350        about 237
=============================================== ================ ================

The estimate took about 300 ps of slice tree and 100 ps from the gates to the slice pin at SS. The
second column keeps the other items and takes the difference from the built trees (tree-8), which
put the gates' clock pins at 362 ps and the top's registers at 877 ps: the slice's insertion delay
is 269 ps, and the gates with their wires to the slice pins take 246 ps. The check fails only if the
difference grows past about 750 ps. At tree-8 the gates still missed by 137 to 177 ps, because their
enables took the reset from its distribution tree; the gate hold register and the enable cells at
the spine centre answer that.

The top's own gates, which synthesis infers for register groups, see the same kind of check with
a smaller difference: the gate and its gated branch, up to about 230 ps at tree-8. Their enables
must settle in the rest. Two rules follow from the misses at tree-8.

- A gate whose registers are mostly port registers stands in the middle of them, and gets a
  private copy of the enable gates that a port input reaches within three gates, so that a ready
  input meets the gate at the edge (the ports stage). Loading such registers through data selects
  instead cost more: the loads' fan-out to the selects missed by 289 to 312 ps at placement
  (place-9, place-10), where the gated ports had met.
- Each gated branch that the tree builder leaves early gets delay buffers behind its gate until
  its registers switch within 15 ps of the free registers' median (at tree-8 the gated write and
  read request port registers switched at 748 and 734 ps against a median of 895 ps).

======================= =============================================== ==========================
Item                    Target                                          Where checked
======================= =============================================== ==========================
setup                   SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty      ``signoff slack``, both
                                                                        levels, both modes
hold                    SS and FF, 8 ps uncertainty                     ``signoff slack``
period                  909 ps core, 2.0 ns fabric, 10 ns shift         sign-off limits
cells                   52,000 a slice, 30,000 in the top, synthesized  ``signoff size``
                        netlists up to 1.5 times that
SLVT                    at most 32% of cells at each level              ``scripts/check_vt.tcl``
utilization, aspect     slice 53% and 1.2:1, top 1.6:1, 12 um channels  ``scripts/check_floorplan.tcl``
IR drop                 0.6% slice, 1.8% top at full load               ``signoff ir``
throughput              72 cycles a page, 8 cycles a line               ``workload``, ``worst2k``,
                                                                        slice ``lines``
abort latency           no CAS of the page from cycle 6                 ``aborts``, ``make model``
idle, partial load      15%, 35% (42% with six slices) of full load     own script, final netlists
======================= =============================================== ==========================
