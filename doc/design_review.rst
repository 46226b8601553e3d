=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who had only
the requirements and the plan. Rows R1 to R15 are the findings of the design review of the plan.
Rows C1 to C6 came from a second reading of the plan after those fixes. Every row was serious
enough to break function, timing or a budget, and every fix is in the plan. Row T1 came from the
first bench runs on the RTL and is fixed. The last column names the top bench runs
(``+test=`` of ``alterf_rce_tb``), the slice bench runs (marked "slice"), the Murphi models
(``make model``), the floorplan check (``scripts/check_floorplan.tcl``) and the sign-off checks
that cover each row.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With portrait slices the die was 498 x 311 um and the keep-out's nominal centre fell
       inside the third lower-row slice. Moved to a channel it took 10 um of a 50 um spine, and
       the grid removed a bump at the wrong site.
     - serious
     - Landscape slices. As built, a 670.6 x 419.0 um die with a 148.1 um spine, the keep-out at
       its nominal place in the spine 12.7 um above the lower row with 99.5 um above it, and the
       bump at that site removed.
     - ``scripts/check_floorplan.tcl``, ``signoff ir`` with the real bump map
   * - R2
     - At 1.2:1 and 53% a portrait slice was 104.9 x 125.8 um, but its west macro column
       needed 130 um, which gave 49.6%.
     - serious
     - Landscape outline, source buffers at the side edges, ring and remap store on the far edge.
       As built, 157.14 x 130.95 um at 53% after global routing (groute-6).
     - ``scripts/check_floorplan.tcl``
   * - R3
     - Write-out started only after the keep decision, so a 2 KB page of 16 raw and 16 zero
       lines held a slice 649 cycles (81 cycles a page with eight slices).
     - serious
     - The packed buffer is a ring and the write-out trails the packer (2P port cycles a page).
       The all-2 KB limit below eight slices is listed.
     - ``workload``, ``worst2k`` (see T1), slice ``pages`` and ``lines``
   * - R4
     - With one line buffer the next line passed the encoder before its decision, forcing 16
       source reads a line (97 cycles a page).
     - serious
     - Two 1024-bit line buffers.
     - slice ``lines`` (line_cycles at most 8)
   * - R5
     - A freed slice received 65 requests back to back, and its returns held the port at 25%
       for 260 cycles.
     - serious
     - No request for a slice that received one of the last three, the slot stays empty.
     - ``workload``, ``worst2k``
   * - R6
     - With HSEL and HTRANS registered at the pin, HREADYOUT of the first data-phase cycle was
       fixed before the slave knew the transfer was IDLE.
     - serious
     - Address-phase inputs feed the next state of the registered outputs.
     - ``ahb``
   * - R7
     - A copied line returned only its sector count, so its remap record had no encoding.
     - serious
     - ``rd_ret_meta`` carries the stored encoding and count.
     - ``workload`` memory image, slice ``lines`` and ``pages``
   * - R8
     - After a core reset, stale returns of IDs 0 to 4 met new requests of the same IDs and
       filled a page with another page's lines.
     - serious
     - A 512-cycle drain after a core reset that drops every return and acknowledge.
     - ``reset_core``
   * - R9
     - At power-up every slice gate was closed, so no slice saw a clock edge in reset and a
       random ``wo_valid`` was written to L2.
     - serious
     - The synchronized reset is ORed into every gate enable, and the minimum reset length
       counts the enable register, the latch and the registered ``rst_n``.
     - ``reset_both``, ``signoff gatesim`` from random starts and from all ones
   * - R10
     - A CAS loaded at the end of cycle 4 after a snoop went out while the slice reported the
       page aborted, and the acknowledge then made a reused destination live.
     - serious
     - The swap unit alone decides and answers "dropped" or "issued", and the slice frees the
       entry only on that answer.
     - ``make model``, ``aborts``, slice ``abort``
   * - R11
     - A core-side register access during a core-only reset hung or was accepted, and the two
       sides then disagreed.
     - serious
     - ERROR for every core-side access while the core is seen in reset, including a handshake
       in flight, and each register in one domain.
     - ``reset_core``, ``ahb``
   * - R12
     - A page submitted twice sat in two entries of one slice, the abort named one, and the
       other's CAS lost the client's line.
     - serious
     - The abort carries the slice's 16-bit hit mask, and the swap unit answers its entries one a
       cycle, lowest first.
     - ``aborts``, slice ``abort``, ``make model``
   * - R13
     - An aborted page's buffer was given to the next page while 25 reads were outstanding, and
       their returns filled it.
     - serious
     - The buffer is freed when its outstanding reads are back, and their returns are dropped.
     - ``aborts``, slice ``abort``
   * - R14
     - IR drop checked at workload power, where the encoders work about half the time, passed
       while full load dropped about 5.5%.
     - serious
     - Sign-off counts every SRAM at its full figure and uses the workload's full-load window.
     - ``signoff ir``, ``workload`` window figures
   * - R15
     - Synchronous-reset flops held ``rd_ret_ready``, ``wr_valid`` and ``ts_req_valid`` high
       until the first edge after the reset asserted, so a transfer completed in reset.
     - serious
     - Those outputs are gated by the synchronizer output.
     - ``reset_core``, ``reset_fabric``, ``reset_both``
   * - C1
     - Requests were spaced, but the L2 held returns and released them together, so one slice
       got beats closer than four cycles apart and its staging register was overwritten.
     - serious
     - A four-beat return queue spaces beats per slice and pushes back through a registered
       ``rd_ret_ready``.
     - ``workload``, ``worst2k``, ``aborts`` (returns held at the port), ``queues`` (bunched
       returns)
   * - C2
     - A page over 64 sectors kept packing until its end, and the write-out, which trails the
       packer, wrote past its 2 KB set into the next one.
     - serious
     - The page is cut at the first line that does not fit and nothing more of it is written.
     - slice ``pages``, ``workload``
   * - C3
     - A CAS on the port up to five cycles after a snoop is issued, so a swap could succeed over
       a client write and point the page at a copy without it.
     - serious
     - Interface assumption: the tag controller fails a CAS after a client write to its page in
       that window.
     - ``aborts``, ``make model``
   * - C4
     - A page released on a "dropped" answer still had granted beats in the merge tree, and one
       landed after software had reused its set.
     - serious
     - Completion and release only after every beat read from the ring, granted or still held
       on ``wo_valid``, is done, for every outcome.
     - ``aborts``, slice ``abort``, ``make model``
   * - C5
     - A reset of one domain zeroed only its own queue pointers, so the other side saw stale or
       phantom entries.
     - serious
     - Each side holds the pointers of both queues at zero in its own reset and while it sees
       the other's, and either reset empties both queues.
     - ``reset_core``, ``reset_fabric``, ``reset_both``, ``queues``
   * - C6
     - With asynchronous assertion a gated handshake output fell inside a cycle, so the far side
       could see a transfer half done, and the path was not timed.
     - serious
     - Assertion is synchronized too, so handshake outputs fall on a clock edge.
     - ``reset_core``, ``reset_fabric``, ``reset_both``, ``signoff slack``
   * - T1
     - The all-2 KB stream gave 70.7 to 72.3 cycles a page over ten seeds against the 65 of the
       packed-port estimate, and two seeds exceeded 72. The write-out fetched whole beats and
       left the ring port idle for 86 cycles a page, so a slice took about 575 cycles a 2 KB page
       instead of 520.
     - serious
     - Fixed. The write-out reads the head page's words one at a time in every ring-port cycle
       that the packer leaves free, and starts a beat only when the beat ahead will have left the
       assembly register. Over seeds 1 to 10 ``worst2k`` gives 67.25 to 68.08 and ``workload``
       67.45 to 68.30, both at the bench's L2 bound of 67.7 (run record *All-2 KB page rate*).
     - ``worst2k``, ``workload``, slice ``pages``
