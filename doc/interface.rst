======================
ALTERF-RCE interfaces
======================

The engine meets the partition on five core-clock interfaces and one fabric-clock control port.
The read port fetches CTEs and line beats from L2, the write port stores packed sectors and
directories, the snoop port carries client line writes seen at L2, and the swap port sends
compare-and-swap requests to the tag controller. Software drives jobs and reads completions
through AHB-Lite. Every input and output of ``alterf_rce`` is registered next to its pin, except
the AHB address-phase inputs. Cycle 0 is the cycle in which a value is on a port, and times are
in core cycles unless stated.

A valid/ready transfer happens in a cycle in which both are high at the port. A valid stays high
with a stable payload until it is taken, except that a reset may withdraw it (see Resets).

Ports of alterf_rce
===================

``SLICES`` is 8 and may be 6 to 8.

================ === ============= ======== =====================================================
Port             Dir Width         Clock    Meaning
================ === ============= ======== =====================================================
core_clk         in  1                      909 ps
core_rst_n       in  1             async    active low
fabric_clk       in  1                      2.0 ns, asynchronous to core_clk
fabric_rst_n     in  1             async    active low
scan_clk         in  1                      10 ns
scan_mode        in  1             static   1 in shift mode
scan_en          in  1             scan
scan_in          in  4·SLICES+4    scan     chains 0 to 4·SLICES−1 go to the slices, four each.
                                            The last four are the top's, and chain 4·SLICES+3 is
                                            the fabric domain.
scan_out         out 4·SLICES+4    scan     stitched by the flow, 0 in RTL
rd_req_valid     out 1             core
rd_req_ready     in  1             core
rd_req_kind      out 1             core     0 CTE read, 1 line beat
rd_req_addr      out 42            core     {page, beat}, beat 0 for a CTE read
rd_req_id        out 7             core     ID of the request
rd_ret_valid     in  1             core
rd_ret_ready     out 1             core     may fall in any cycle
rd_ret_id        in  7             core
rd_ret_data      in  512           core     line beat, or the CTE in [63:0]
rd_ret_meta      in  7             core     {stored_encoding[3:0], stored_sectors[2:0]} of the
                                            beat's line, ignored on a CTE return
wr_valid         out 1             core
wr_ready         in  1             core
wr_addr          out 34            core     beat address, byte address [39:6]
wr_sector_en     out 2             core     [0] writes data[255:0], [1] writes data[511:256]
wr_data          out 512           core
snp_valid        in  1             core     client line write seen at L2
snp_addr         in  48            core     byte address, only [47:12] is used
ts_req_valid     out 1             core     one-cycle pulse a CAS
ts_req_page      out 36            core
ts_req_old       out 64            core     compare value (the CTE as read)
ts_req_new       out 64            core     {dir, set, kind}
ts_ack_valid     in  1             core     one-cycle pulse
ts_ack_ok        in  1             core     1 swapped, 0 compare failed
ahb_hsel         in  1             fabric
ahb_haddr        in  12            fabric   byte address in the engine's 4 KB window
ahb_htrans       in  2             fabric
ahb_hwrite       in  1             fabric
ahb_hsize        in  3             fabric   only 3'b010 is legal
ahb_hwdata       in  32            fabric   data phase
ahb_hready       in  1             fabric   HREADY of the bus
ahb_hreadyout    out 1             fabric   registered
ahb_hresp        out 1             fabric   registered
ahb_hrdata       out 32            fabric   registered
================ === ============= ======== =====================================================

Read port
---------

For each page the engine requests the CTE (kind 0, address {page, 6'd0}) and then beats 0 to 63
in order (kind 1, address {page, beat}). Requests of different pages interleave, and at most one
request is on the port a cycle. The ID is any ID that is not outstanding, so the bench must not
assume an order of IDs. At most 128 requests are outstanding, and an ID is reused only after its
return has been taken. The engine never sends a request for a slice that received one of the last
three requests, so the port has empty slots when fewer than four slices are loading.

Returns are matched by ID. ``rd_ret_ready`` is registered and may fall in any cycle, because
returns can arrive closer together than the engine's per-slice spacing and are then held in a
four-beat return queue.

Write port
----------

A kept page writes its sector beats *j* = 0, 1, ... in order to set·16 + *j*, with
``wr_sector_en`` = {2j+1 < T, 2j < T}, and then its directory beat to {2'b00, dir} with
``2'b11``. A page of *T* = 0 writes only its directory. Beats of different pages interleave in
any order. The CAS of a page is on ``ts_req_`` only after every write of that page has been
taken on this port.

Swap port
---------

At most one CAS is outstanding. The next ``ts_req_valid`` pulse comes only after the
acknowledge of the previous one. The CAS of a page carries the page, the old CTE exactly as the
CTE read returned it, and the new CTE {dir, set, kind} with kind 1 for *T* ≤ 32 and 2 otherwise.

Interface assumptions
---------------------

The L2 and the tag controller must obey these rules, and the bench may vary its timing within them.

- Read returns come in request order, each within 256 cycles of its request being taken.
- ``rd_ret_meta`` is the same on both beats of a line. Its ``stored_sectors`` is the sector
  count of the stored encoding for codes 0 to 9 and 4 for code 15.
- Every CAS is acknowledged exactly once, within 256 cycles of its request.
- The tag controller performs a write that it took before any later CAS takes effect.
- The tag controller must fail a CAS (``ts_ack_ok`` = 0) if a client write to its page was on
  ``snp_`` in any cycle from five cycles before the CAS request up to the cycle in which the swap
  takes effect. The engine blocks every CAS that would be on ``ts_req_`` six or more cycles after
  the snoop, and this rule covers the five cycles before that.
- Software gives each job in flight its own set and directory slot, and reuses them only after
  the job's completion has been read.

Registers
=========

The AHB-Lite slave takes 32-bit word accesses only. The address-phase inputs (HSEL, HTRANS,
HWRITE, HADDR, HSIZE, HREADY) feed the next state of the registered HREADYOUT, HRESP and HRDATA,
so IDLE and BUSY get a zero-wait OKAY. An ERROR takes two cycles, the first with HREADYOUT low and
HRESP high and the second with both high.

====== ============= ============ ======= =================================================
Offset Name          Access       Domain  Fields (reset value)
====== ============= ============ ======= =================================================
0x00   ID            RO           fabric  0x52434531
0x04   STATUS        RO, W1C [0]  fabric  [0] core_reset_seen, sticky (1 after power-up),
                                          [1] core_in_reset, live, [2] job_full,
                                          [3] cpl_valid, [12:8] job_count, [20:16] cpl_count
0x08   JOB_PAGE_LO   RW           fabric  page[31:0] (0)
0x0C   JOB_PAGE_HI   RW           fabric  [3:0] page[35:32] (0)
0x10   JOB_SET       RW           fabric  [29:0] set (0)
0x14   JOB_DIR       RW           fabric  [31:0] dir (0)
0x18   JOB_PUSH      WO           queue   a write pushes {JOB_PAGE, JOB_SET, JOB_DIR}
0x1C   CPL_LO        RO           queue   head page[31:0], 0 if empty
0x20   CPL_HI        RO           queue   [3:0] page[35:32], [6:4] outcome, [14:8] sectors,
                                          [18:16] slice, [31] valid, 0 if empty
0x24   CPL_POP       WO           queue   a write pops the head, nothing if empty
0x40   SLICE_ENABLE  RW           core    [SLICES−1:0] slices that may take jobs (all ones)
0x44   PAGES_DONE    RO           core    completions written, wraps at 2\ :sup:`32` (0)
0x48   PAGES_ABORTED RO           core    completions with outcome 3 or 4, wraps (0)
0x4C   ENGINE_STATUS RO           core    [SLICES−1:0] slice busy, [16] drain active
====== ============= ============ ======= =================================================

- An unmapped offset, a size other than word, or an unaligned address gets ERROR.
- A write to a RO register is ignored with OKAY, and a read of a WO register returns 0 with OKAY.
  Only bit 0 of a STATUS write acts. HWDATA of JOB_PUSH and CPL_POP is ignored.
- Accesses take effect in bus order, and a read returns the state after every earlier write.
  A JOB_PUSH uses the job registers as left by every earlier write, including one directly
  before it.
- Fabric and queue registers answer reads with no wait state and writes with at most two. A
  core-side register is reached by a four-phase request and acknowledge handshake across the
  clocks, with HREADYOUT low meanwhile, and answers within 16 fabric cycles.
- Completions enter the queue in the order in which pages finish, which need not be the job
  order. A page that is not kept can finish before an earlier page that waits for its CAS.
- job_count and cpl_count are the fabric side's counts. A pop in the core is seen there up to 4
  fabric cycles later. Software reads CPL_HI (for its valid bit) before CPL_LO. The head changes
  only on CPL_POP or a reset.
- A cleared SLICE_ENABLE bit stops new pages for that slice from 8 core cycles after the write
  takes effect. The slice's pages in flight finish.

Where requests meet
===================

Snoop against a page
--------------------

Let *s* be the cycle of a snoop on ``snp_`` whose address [47:12] equals the page, *r* the cycle
of the page's CTE read request on ``rd_req_``, and *c* the cycle of its CAS on ``ts_req_``.

============================================== ===============================================
Step of the page at cycle *s*                  Result
============================================== ===============================================
in the job queue, or assigned with *s* < *r*   free: either no effect, or aborted as below
loading (*s* ≥ *r*)                            aborted, outcome 3, no CAS. No request of the
                                               page is first offered on ``rd_req_`` from
                                               *s* + 16 on, not counting cycles in which a
                                               request is offered and ``rd_req_ready`` is
                                               low. Its later returns are taken and dropped.
encoding or writing out                        aborted, outcome 3, no CAS, packing stops
cut at over 64 sectors before the abort        outcome 2, no CAS
written, CAS pending, *c* ≥ *s* + 6 if sent    aborted, outcome 3, the CAS is never sent
CAS sent, *c* ≤ *s* + 5, not acknowledged      issued, outcome from the acknowledge: 0 or 1 if
                                               ok, 4 if not (the tag controller fails it)
acknowledged, completion not yet queued        no effect, outcome from the acknowledge
completion queued                              no effect
during the drain after a core reset            no effect
============================================== ===============================================

An aborted page may already have written part of its image. What reaches ``wr_`` is a prefix of
its sector beats in order and possibly its directory beat, each with the data that a kept page
writes. Every write of a page is taken on ``wr_`` before its completion is queued, for every
outcome. A snoop whose page matches no page in flight has no effect. The outcome 3 record's
``sectors`` field is free.

Other meetings
--------------

============================================ =============================================================
Case                                         Outcome
============================================ =============================================================
page submitted twice                         Two independent pages, in one slice or two, in any order.
                                             Each reads the CTE and writes its own set and slot. The
                                             CAS that takes effect second fails (outcome 4) unless its
                                             CTE read returned the first swap's new CTE. A snoop aborts
                                             both by the table above.
two jobs with one set or directory slot      Outside the interface. The image holds whichever write
                                             came last.
CAS racing an abort                          Decided by *c* against *s* as above. The tag controller
                                             fails an issued CAS unless its swap took effect before *s*.
not-kept page                                Outcome 2, no CAS, no directory write. Its set receives a
                                             prefix of its sector beats, up to the cut.
JOB_PUSH with the queue full (16)            ERROR, no job queued, STATUS.job_full = 1. A push up to 4
                                             fabric cycles after a pop may still get ERROR.
completion queue full (16)                   Completions wait in their slices, which keep the tracker
                                             entries. A slice with fewer than two free entries takes no
                                             page. Nothing is lost, and PAGES_DONE counts a completion
                                             when it enters the queue.
CPL_POP with the queue empty                 OKAY, no effect.
return with an ID that is not outstanding    Taken if ``rd_ret_ready`` is high, and dropped.
return for an aborted page's buffer          Taken and dropped. The buffer is reused only after the
                                             last of them.
acknowledge with no CAS outstanding          Dropped.
``rd_req_ready``, ``wr_ready`` low           The request or beat is held. No request or beat is lost
                                             or reordered.
SLICE_ENABLE written while jobs wait         Order free. A job popped before the change may still go to
                                             the slice.
PAGES_DONE read while a completion enters    Either count.
============================================ =============================================================

Resets
======

Each reset is sampled by two flops, so it acts at the second rising edge of the domain clock
that samples it (assertion and release alike). The minimum lengths and what a reset of one
domain alone does are given in *ALTERF-RCE*, section Resets.

Core reset
----------

- From the second rising edge of ``core_clk`` that samples ``core_rst_n`` low, ``rd_req_valid``,
  ``rd_ret_ready``, ``wr_valid`` and ``ts_req_valid`` are low and the engine ignores
  ``rd_ret_valid``, ``snp_valid`` and ``ts_ack_valid``. Transfers at earlier edges complete, and
  the reset then discards their effect. A request or beat that was offered and not taken is
  withdrawn, and the L2 must treat it as never sent.
- A CAS outstanding at the reset may or may not take effect in the tag controller, and its
  acknowledge is dropped. Software learns the page's state from its CTE.
- The drain starts in the cycle after the second edge that samples ``core_rst_n`` high and lasts
  512 cycles with ENGINE_STATUS[16] = 1. ``rd_ret_ready`` is high from the fourth such edge at
  the latest to the end of the drain. Every return and acknowledge in that time is dropped, no
  job is popped, no read or CAS is sent, and snoops have no effect.
- On the AHB side, STATUS.core_in_reset follows the core's reset within 10 ns. Reads of CPL_LO
  and CPL_HI, writes to JOB_PUSH and CPL_POP, and every access to 0x40 to 0x4C get ERROR while
  it is 1, including a core-side handshake in flight when it rises. Other registers answer
  normally.
- The first access after STATUS.core_in_reset falls is served normally. A JOB_PUSH then queues
  the job, which is popped when the drain ends. Both queues are empty, SLICE_ENABLE reads all
  ones and the counters read 0.

Fabric reset
------------

- While the slave is in reset, HREADYOUT is high, HRESP is OKAY and HRDATA is 0. An address phase
  is served from the third rising edge of ``fabric_clk`` that samples ``fabric_rst_n`` high.
  Earlier ones get a zero-wait OKAY with no effect.
- The job registers read 0 and both queues are empty. STATUS.core_reset_seen is cleared, or set if
  the core is in reset too. SLICE_ENABLE and the counters keep their values.
- A core-side write whose handshake is cut by the reset may or may not take effect.
- The core ports are not affected. Pages in the slices finish. Their completions are dropped
  while the core side sees the fabric in reset (up to 4 core cycles after the fabric reset
  ends), and are still counted in PAGES_DONE and, for outcomes 3 and 4, in PAGES_ABORTED.

Both resets
-----------

At power-up both resets are asserted together for at least 16 ns with both clocks running.
The engine then behaves as after a core reset. STATUS.core_reset_seen reads 1 until software
clears it.

Ports of rce_slice
==================

Every slice port is on the spine edge and registered at the slice edge. The values below are at
the pins, and a signal sent by the top is seen inside the slice one cycle later. Widths assume 16
tracker entries.

================= === ===== ==========================================================================
Port              Dir Width Meaning
================= === ===== ==========================================================================
clk               in  1     gated core clock from the top's root gate
rst_n             in  1     synchronous, from a top register
scan_en           in  1
scan_in           in  4
scan_out          out 4     0 in RTL
rr_valid          in  1     read-return beat for this slice, at most one in any four cycles
rr_cte            in  1     1 CTE return (old CTE in rr_data[63:0]), 0 line beat
rr_buf            in  1     source buffer
rr_beat           in  6     beat of the page
rr_meta           in  7     line meta
rr_data           in  512   shared by every slice, valid with rr_valid
sq_assign_valid   in  1     one-cycle pulse, new page for buffer sq_assign_buf
sq_assign_buf     in  1
sq_assign_page    in  36
sq_assign_set     in  30
sq_assign_dir     in  32
sq_buf_done       out 2     pulse, the buffer's encode ended (kept or not kept), buffer free
sq_buf_abort      out 2     pulse, the buffer's page was aborted while loading or encoding
sq_entry_avail    out 1     at least two tracker entries are free
sq_busy           out 1     any entry valid or any write-out pending
sq_cpl_valid      out 1     completion record held until sq_cpl_grant
sq_cpl_page       out 36
sq_cpl_outcome    out 3
sq_cpl_sectors    out 7
sq_cpl_grant      in  1     pulse, record taken
sn_valid          in  1     broadcast snoop
sn_page           in  36
wo_valid          out 1     beat held until wo_grant
wo_addr           out 34
wo_sector_en      out 2     2'b11, or 2'b01 on the last sector beat of a page of odd *T*
wo_data           out 512
wo_grant          in  1     pulse, beat taken by the arbiter
wo_done           in  1     pulse, one earlier granted beat was taken on ``wr_``, in grant order
ts_req_valid      out 1     CAS request held until ts_grant, or withdrawn on abort
ts_req_entry      out 4
ts_req_page       out 36
ts_req_old        out 64
ts_req_new        out 64
ts_grant          in  1     pulse, request taken into the swap unit, no entry (see Slice rules)
ts_abort          out 16    one-cycle hit mask of new hits on undecided entries
ts_answer_valid   in  1     answer to the abort of one entry
ts_answer_entry   in  4
ts_answer_issued  in  1     1 issued (await the acknowledge), 0 dropped
ts_ack_valid      in  1     acknowledge of this slice's CAS
ts_ack_entry      in  4
ts_ack_ok         in  1
ts_free_valid     out 1     pulse, entry released
ts_free_entry     out 4
================= === ===== ==========================================================================

Slice rules
-----------

- The top raises the slice's clock enable at least two cycles before ``sq_assign_valid`` and
  sends the page's first read request at least four cycles after it. The slice takes the lowest
  free entry, and the entry compares every snoop from the cycle after the assignment reaches the
  slice edge register.
- A grant (``wo_grant``, ``ts_grant``, ``sq_cpl_grant``) on the pin in cycle *g* takes what was on
  the slice's pins in cycle *g* − 1. Apart from the CAS payload (below), the top ignores the
  slice's pins in cycles *g* and *g* + 1, and the slice shows its next beat or request, or valid low, from *g* + 2.
- ``ts_grant`` names no entry. A grant in cycle *g* takes a request that was on the pins with the
  same entry in cycles *g* − 2 and *g* − 1, so a withdrawn request is never taken. Requests of an
  entry that the swap unit holds as pending, on the port, issued or aborted are ignored until
  that entry's ``ts_free``.
- The swap unit reads ``ts_req_page``, ``ts_req_old`` and ``ts_req_new`` in the cycle of the
  grant, *g*. The slice changes them only on the edge that raises ``ts_req_valid``, so they are
  still those of the request taken, also when the request is withdrawn in cycle *g*.
- After a grant or a withdrawal ``ts_req_valid`` stays low for at least two cycles. A request is
  withdrawn in the cycle after the ``ts_abort`` pulse that hits it. A grant that reaches the slice
  while it holds no request is ignored, and the entry's outcome then follows the answer.
- Each answer names one entry. The swap unit sends at most one answer a slice a cycle, two cycles
  after the ``ts_abort`` pulse, and answers the hits of one mask one a cycle, lowest entry first.
  Acknowledges are not held back for answers, so the slice takes an answer and an acknowledge of
  one entry in either order or in the same cycle.
- An aborting entry decides after its answer and, if the answer is "issued", after its
  acknowledge. "Dropped" gives outcome 3. An entry whose outcome is decided stops comparing, and a
  hit in the cycle of the decision keeps the decided outcome and holds ``ts_free`` until its
  answer is in.
- After ``sq_cpl_grant`` the slice pulses ``ts_free_valid`` and frees the entry. It presents the
  record only when no beat of the page is assembled or held on ``wo_valid`` and every granted beat
  has come back as ``wo_done``, for every outcome. No beat of the page follows, and records may
  leave in another order than the assignments.
- ``sq_buf_abort`` comes at once for a page aborted while loading, and at the encoder's page end
  for a page that the encoder stopped. A loaded page that is aborted before the encoder takes it
  is still taken and stopped at once.
