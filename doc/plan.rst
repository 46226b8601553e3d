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
6. The write-out reads the ring in the port cycles that the packer leaves free, from the first
   complete beat on, and writes sectors to the set before the page is decided. This is safe
   because a page that is not kept never gets a CAS and its writes stay inside its 2 KB set.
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

We keep a running sector count *T* over the lines in order. If appending a line of *s* sectors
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
so 65 cycles a page is the bound. A slice writes a staged beat in 4 cycles, so the sequencer
never sends a request for a slice that received one of the last three requests and leaves the
slot empty instead. At least four slices must then be loading to fill every slot. The 7 cycles
between 65 and 72 are the margin for those empty slots and for assignment gaps.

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

**Swap port.** Pages complete every 65 to 72 cycles and one CAS is outstanding at a time, so
the CAS round trip must stay under about 60 cycles, which leaves room for the request and
acknowledge registers. The bench's tag store answers in 8 to 40 cycles.

Snoop abort
===========

A client write is on ``snp_`` in cycle 0. Its page's CAS must not leave the engine from cycle 6
on. Each step below is one register, so the 48-bit broadcast and the 16-entry compare each get a
full cycle.

===== ================== ==================================================================
Cycle Where              Step
===== ================== ==================================================================
0     west pins          snoop port register captures ``snp_valid`` and ``snp_addr[47:12]``
1     spine centre       broadcast register, fanned out to every slice (gated when no slice
                         is busy and it holds no snoop)
2     slice edge         slice snoop input register (``sn_valid``, ``sn_page``)
3     slice              page compared with every valid entry, straight into the ``ts_abort``
                         register (hit mask of entries not already aborting), entries marked
                         aborting
4     west end of spine  swap unit abort register of that slice. The slice clears its own
                         ``ts_req_valid`` for the entry (low at its pin from cycle 5).
5     swap unit          ``aborted`` set, the D input of the ``ts_req_valid`` port register
                         cleared for that entry, answer "issued" or "dropped" formed
6     west pins          no CAS of the page on ``ts_req_``
===== ================== ==================================================================

The swap unit alone decides the outcome. A CAS that is on ``ts_req_`` in cycle 5 or earlier has
been issued, and the unit answers "issued". The slice then waits for the acknowledge. Any other
pending CAS of an aborted entry is discarded and answered "dropped", and the slice completes the
page with outcome 3 once every beat of it that the write-out read from the ring has been accepted
on the write port.
The hit mask covers a page that software submitted twice to one slice.

An issued CAS can therefore race a client write by up to 5 cycles. The tag controller closes
that window. It must fail a CAS if a client write to its page was on ``snp_`` in any cycle from
five cycles before the CAS request up to the cycle in which the swap takes effect.

A snoop also stops the page's reads and packing. A page still loading stops its reads, and its
buffer is freed only when its outstanding reads are back, those returns being dropped at
steering. A page being encoded stops at the next line boundary or sooner, and the write-out
discards the page's ring words that it has not read yet.

Model checking
==============

The snoop, abort and swap protocol is checked with Rumur before the tracker, swap unit and
sequencer RTL is final (``make model``, outside CI). Both models are at the smallest size at which
requests collide. Cycle numbers count from the client write on ``snp_`` in cycle 0.

- ``model/murphi/pipeline.m`` takes one rule a core cycle. It holds every register of the table
  above, the tracker table, the swap unit's ``aborted`` and ``issued`` bits, its pending and
  outstanding CAS, its round-robin pointer and the slice edge registers on the grant, answer,
  acknowledge and completion paths, with only the stalls stated here. Its size is two slices of
  two entries, pages P and Q, three jobs and two client writes, and a page is abstract (busy, then
  kept).
- ``model/murphi/messages.m`` takes one message or step a rule. It covers assignment, read
  requests and in-order returns through the return queue (with an abort in mid-load), beats held
  on ``wo_valid`` with their grants and ``wo_done``, the CAS request, grant, port and
  acknowledge, client writes, abort masks, answers, release and completion. Its size is one slice
  of two entries, one source buffer, two read IDs, three jobs and two writes. A message that its
  receiver does not expect in its state is an error.

In both the tag controller fails a CAS of a page written from five cycles before its request up
to the swap, and may pass or fail any other CAS. The models check the following.

- Ownership. An entry is released once, never with an abort unanswered or its CAS still in the
  swap unit. A completion is queued once, and a buffer gets only its own page's returns.
- Data. No CAS succeeds for a page written after its reads started unless the swap took effect
  first. A page with outcome 3 never had its CAS on the port, no write of a page follows its
  completion, and the compare never sees a stale snoop.
- Order. One CAS is outstanding, the acknowledge returns to the entry of the outstanding CAS, and
  ``wo_done`` follows grant order.
- Deadlock. Every waiting entry has its message on the way (pipeline), and every page can
  complete from every state (messages).

Both models pass at the sizes of ``make model``, on 4 threads with ``cc -O2 -mcx16``.

=============== ========= =========== ============================= ========
Model           States    Rules fired Time                          Result
=============== ========= =========== ============================= ========
``pipeline.m``  2,556,269 7,138,402   53 s                          no error
``messages.m``  4,886,023 20,042,156  83 s, with the liveness proof no error
=============== ========= =========== ============================= ========

Larger runs outside ``make model`` also passed: the pipeline with four jobs and one write
(5,637,714 states, 273 s on 2 threads) and the message model with links 5 deep (5,009,733
states, 151 s on 1 thread). The runs leave out the following.

- A third page in slice 0 while two are in flight. Four jobs with two writes did not finish in
  15 minutes, so ``make model`` runs three jobs. The four-job run adds entry reuse next to a
  two-entry hit, with one write.
- Two environment events in one cycle besides the write. An assignment, encoder progress, the
  swap, an acknowledge and a completion grant never fall in one cycle, while the write is free in
  every cycle and alone decides an outcome against the fixed pipeline.
- Two slices aborting in one cycle, because slice 1 takes only page Q. Each slice has its own
  abort and answer registers, so the slices share only the pending and port registers.
- Not-kept pages, read returns and write-out beats in the pipeline model, which abstracts the
  page. They are in the message model, with one slice and one source buffer.
- A liveness proof of the pipeline, which did not finish. Its deadlock check is a set of
  invariants instead.

Ten rules as first written failed. Each failure is kept as a switch in its model, and setting the
switch to false brings the trace back (``make model-variants``).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Switch
     - Failing trace
     - Rule adopted
   * - GRANT_CARRIES_ENTRY
     - A request taken in cycle 2 is withdrawn by the compare in cycle 3, and its grant reaches the
       slice in cycle 4 when a second entry raises its request, which takes the grant and waits
       forever.
     - A grant names the entry it took. The slice records a grant on an aborting entry (it then
       waits for an acknowledge), and an answer "dropped" on a granted entry gives outcome 3.
   * - TOP_MASKS_TAKEN
     - A valid held across the registered slice edge is taken again in the cycle after its grant,
       giving a second CAS or a second completion.
     - The swap unit ignores a request whose entry is pending, on the port, ``issued`` or
       ``aborted``, and no arbiter grants a slice in the two cycles after granting it.
   * - ANSWER_IS_MASK
     - A page in entries 0 and 1 of one slice is hit by one write, and one answer names one entry.
     - Both entries of a mask are answered.
   * - ISSUED_AT_LOAD, ANSWER_CHECKS_PORT
     - A CAS loaded at the end of cycle 4 is on the port in cycle 5, while ``issued`` taken from
       the port register is still clear, so the answer says "dropped".
     - ``issued`` is set on the edge that loads the port register, and the answer also looks at the
       port register.
   * - WAIT_ANSWER_AND_ACK
     - A CAS in cycle −1 fails at once, the acknowledge meets the compare in cycle 3, and the entry
       is released with its abort unanswered.
     - An aborting entry decides after the answer, and after the acknowledge too if the answer is
       "issued", in either order.
   * - DECIDED_STOPS_COMPARE
     - A decided entry still compares in the cycle of its release, and a late ``aborted`` bit
       discards the CAS of the next page in that entry, which then waits forever.
     - A decided entry stops comparing. A hit in the cycle of the decision is still answered and
       the entry waits for it.
   * - GATE_INCLUDES_VALID
     - The broadcast register loads a write as the last busy slice frees, its gate closes, and the
       stale snoop aborts a later job of the page.
     - The broadcast register never holds a snoop with its gate closed.
   * - DISCARD_AT_ABORT
     - A pending CAS is discarded only when the port is free, ``ts_free`` clears ``aborted`` first,
       and the CAS goes out for a released entry.
     - A pending CAS of an aborted entry is discarded in the cycle after ``aborted`` is set.
   * - COUNT_AT_STEERING
     - The outstanding count falls when a return is taken on ``rd_ret_``, so an aborted buffer is
       freed with its CTE still queued and the next page gets it.
     - The outstanding count and the ID are released when a return leaves the return queue.
   * - WAIT_HELD_BEAT
     - A beat held on ``wo_valid`` but not granted is granted after a not-kept page is released, so
       the page is written after its completion.
     - Release waits until every beat read from the ring, held or granted, is back as ``wo_done``.

Two of these rules are realised at the ports in another form. ``ts_grant`` stays one bit, and
the swap unit takes a request only if the same entry is on the slice's pins in the cycle before
the grant, so the slice can name the entry from what it drove. The answer stays one entry wide,
and the swap unit answers the entries of one mask one a cycle, lowest first, holding each
acknowledge until its entry's answer is out. The models check the grant-entry and mask forms, not
these, and that difference is still open. The RTL keeps the broadcast register's valid bit on the
free-running clock, which meets the gate rule.

Every trace is a bench case of the ``aborts`` run or the slice ``abort`` run. Among them are a CAS
on the port in cycles 3, 4 and 5 after the write (issued, failed by the tag store, outcome 4), a
request that would put the CAS in cycle 6 (no CAS, outcome 3), a page submitted twice to one
slice, a pending CAS behind another slice's slow acknowledge, an abort in mid-load with returns
held in the return queue, and ``wr_ready`` held low while a page ends with a beat on
``wo_valid``.

Units
=====

====== ====================== =================================================================
Level  Unit                   Contents
====== ====================== =================================================================
top    sequencer              job pop (not in drain), slice choice, read request issue with the
                              spacing rule, 128-entry ID table, per-buffer state and outstanding
                              counts (released at steering), return steering, per-slice clock
                              enable registers
top    return queue           4 beats after the read return port register, per-slice 4-cycle
                              spacing, registered ``rd_ret_ready``
top    write-out arbiter      round-robin grant, pipelined 512-bit merge tree in the spine, write
                              port register with skid, ``wo_done`` in grant order
top    snoop broadcast        snoop port register, gated broadcast register
top    swap unit              per entry ``aborted`` and ``issued`` bits, one pending CAS, one
                              outstanding CAS, abort answers, acknowledge return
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

The slice is a rectangle of 1.2:1 (width to height) at 53% utilization on M1 to M6, about
126 x 105 um. Its pins all lie on the long north edge, which faces the spine, on M3 and M5. The
source buffers stand upright at the west and east edges against the far (south) edge with their
pins facing inward, the west one mirrored about y. The packed ring and the remap store stand on
the far edge between them, also upright, with their pins turned towards the middle. We keep every
macro at R0 or MY so that its M4 pins stay on a horizontal layer. The datapath runs from the pin
edge (read-in, tracker, write-out) towards the far edge (encoder, packer).

Top
---

The top is a rectangle of 1.6:1 on M1 to M7, with M8 and M9 for power only. For eight slices it
is about 546 x 341 um (186,000 um²).

- Two rows of four slices with 12 um channels. The lower row is unflipped and the upper row is
  mirrored about x, so every slice turns its pin edge to the spine.
- From south to north: a 6 um strip for the read and write port registers, the lower row
  (y 6 to 111), the spine (y 111 to 233, 122 um), the upper row (y 233 to 338) and a 3 um margin.
  The lower-row slices start at x = 3, 141, 279 and 417.
- The south port buses reach the spine on M7 over the lower row, the only layer that the top has
  over a slice. AHB-Lite and scan pins sit on the north edge, with their registers at the head of
  the upper row's middle channel. Snoop and swap pins sit on the west edge at the spine.
- The top's units sit in the spine: snoop and swap at the west end, and the sequencer, clock
  root, per-slice gates and merge root at the centre (273, 172).
- The package keep-out (36 x 36 um) is centred at 60% of the width and 40% of the height,
  (327.6, 136.4), so it spans x 309.6 to 345.6 and y 118.4 to 154.4. That lies in the spine,
  7.4 um above the lower row, with 78.6 um of spine above it for the buses that bend around it.
  It gets placement and routing blockages on M1 to M7, and the bump site inside it is removed.
- The keep-out sits over slice-local x 30.6 to 66.6 um of the third lower-row slice's pin edge.
  The wires to those pins run in the 7.4 um gap on M4 and M6 (about 150 tracks at 70%, from each
  side), so the slice pin plan puts at most 300 pins in that span.
- With six or seven slices the same rules give a narrower die, which is redrawn before it is
  taken.

Clock structure
===============

``core_clk`` enters at the north edge centre and runs down the upper row's middle channel to the
spine centre. The scan mux, the per-slice root gates (``rce_icg``, enable = sequencer enable
register | core reset, test_enable = ``scan_en``) and the broadcast register's gate sit there.
The sequencer's enable registers are placed beside the gates. Each slice's ``clk`` pin is at the
middle of its pin edge, 130 to 270 um of route from the gates. The top's tree is balanced
against the slice's insertion delay from its Liberty view and checked by flat timing of both
levels. The fabric tree is local to the AHB slave and the queue ends at the north of the spine
centre.

An enable is set two cycles before a page is assigned and cleared only when the slice is not
busy, nothing was assigned to it in the last 8 cycles and none of its buffers is in use.

Power grid
==========

- Bumps of each rail at 50 um pitch on M9, with VDD at (25 + 50i, 25 + 50j) um and VSS offset by
  25 um in both directions. They are the grid's sources in sign-off. The VDD site at (325, 125)
  lies in the keep-out and is removed. No VSS site falls inside it.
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
  register is gated when no slice is busy.

Budgets
=======

**Slice outline.** 26,000 cells at about 0.12 um² are 3,120 um², and the four macros are
2 × 16.72 × 84 + 16.72 × 42 + 16.72 × 21.6 = 3,872 um². At 53% that is 13,190 um², which at
1.2:1 gives 125.8 x 104.9 um, rounded to 126 x 105 um (52.9%). The far edge then holds 97 um of
macros across its 126 um, and the source buffers leave 21 um of their side edges free towards the
pin edge.

**Slice pins.** The ports add up to 1,484 pins (688 in, 796 out), of which 1,024 are the read and
write data. The 126 um edge has 3,500 tracks on M3 and 2,625 on M5, so a pin on every third
track of either layer gives about 2,040 places.

**Top outline.** Four slices and three channels are 4 × 126 + 3 × 12 = 540 um, plus 3 um at each
side, 546 um. At 1.6:1 the height is 341 um, which leaves 341 − 2 × 105 − 6 − 3 = 122 um of
spine.

**Spine wires.** The read broadcast (512), the write merge (512), the snoop (48), the swap
(about 170) and sequencer and control wires (about 150) come to about 1,400 wires. M4 (48 nm
pitch) and M6 (64 nm) give 36.5 tracks a um, 25.5 at 70%, so the buses need about 55 um of
spine. The 78.6 um above the keep-out holds them with 23 um to spare.

**IR drop.** The requirement is 3% per rail at 1.25 times full-load power, shared as 0.75% in the
slice and 2.25% in the top because the drops add. The slice's current runs a few um from the
M7 straps, while the top carries it from the bumps and around the missing bump. Drop scales
with current, so at full-load power the slice must stay under 0.75 / 1.25 = 0.6% and the top
under 2.25 / 1.25 = 1.8%.

**Gating check.** The enable register is clocked at a top leaf, which is balanced to the slice's
flops, while the root gate's clock pin is near the root. The check at the gate therefore loses
that insertion-delay difference.

=============================================== ==========
Item                                            ps
=============================================== ==========
period                                          909
setup uncertainty                               −27
insertion-delay difference (estimate)           −400
enable clock-to-output and local wire           −70
gate latch setup                                −35
5% OCV on the launch path                       −25
slack                                           about 350
=============================================== ==========

The difference is about 300 ps of slice tree and 100 ps from the gates to the slice pin at SS.
The check fails only if the difference grows past about 750 ps. These are estimates until the
trees are built.

======================= =============================================== ==========================
Item                    Target                                          Where checked
======================= =============================================== ==========================
setup                   SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty      sign-off, both levels,
                                                                        both modes
hold                    SS and FF, 8 ps uncertainty                     sign-off
period                  909 ps core, 2.0 ns fabric, 10 ns shift         sign-off limits
cells                   26,000 a slice, 15,000 in the top (223,000)     first synthesis sets N
SLVT                    at most 32% of cells at each level              own script
utilization, aspect     slice 53% and 1.2:1, top 1.6:1, 12 um channels  floorplan check script
IR drop                 0.6% slice, 1.8% top at full load               sign-off ir
throughput              72 cycles a page, 8 cycles a line               bench figures
abort latency           no CAS of the page from cycle 6                 bench and Murphi model
idle, partial load      15%, 35% (42% with six slices) of full load     own script, final netlists
======================= =============================================== ==========================
