First mutant runs
=================

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the benches must
catch 85% and 70% of them. The slice bench passed from its first run on the Yosys reading of the
RTL. The engine bench caught 24 of 30 (80%) over all modules.

Each survivor was traced to the behaviour at the ports that it breaks, and the benches gained
checks for it: the sector count of an aborted record (at most the page's count, 0 when hit while
loading), a snoop while loading on each of the eight slices with a second page waiting, rings held
full under a slow write port, every tracker entry in use with completions left unread, and, in
the slice bench, a modelled swap unit that takes only a request held on the pins for two cycles.

========== ================= ===================== =====================
Level      Before            After (all)           After (control)
========== ================= ===================== =====================
alterf_rce 24 of 30 (80%)    27 of 30 (90%)        18 of 20 (90%)
rce_slice  passed            29 of 30 (96.7%)      18 of 20 (90%)
========== ================= ===================== =====================

Survivors of the last engine run that no port can show:

- ``rce_reg_handshake``: an inverted request index is reloaded before the next request rises.
  Acting on it needs a core reset shorter than the specified minimum.
- ``rce_clock_reset``: a wake counter that never ends keeps the slice gates open after reset. This
  costs power only, and the idle power check (not yet run) is the test that will see it.
- ``rce_sequencer``: ``assign_wait`` reset to 1 clears in the first cycle, inside the 512-cycle
  drain that blocks assignment anyway.
- ``rce_readin``: a stray meta write is always overwritten by the line's own beat, because both
  beats of a line carry the same meta and the top delivers beats only to loading buffers.
- ``rce_packer``: an end marker turned into a ring word needs two stalled cycles with the page's
  last two words queued ahead of it, which the present ring and write-out timing never give.

Slice survivors: the packer's ``emit_entry`` with its load stuck (used at most two cycles after
the load, while the next page's entry comes seven or more cycles later), the tracker's acknowledge
decode for entry 15 (never allocated, since a slice takes a page only with two entries free), and
a write-out read-request term (not analysed yet; it came with the write-out change).

Registered write port acceptance
--------------------------------

Run ``mutants-6`` (the write-out arbiter's acceptance registered beside the port) drew a new set
of engine mutants: 26 of 30 caught (86.7%) and 18 of 20 control. The new survivor is the
tracker's sector count on a load drop, inverted. A dropped page always ends with outcome 3, whose
record leaves the ``sectors`` field free in the specification, so no port can show it. The other
survivors are those listed above (the handshake's request index, the wake counter, the
sequencer's ``assign_wait`` reset value, the read-in's meta write and the packer's end marker).

Later survivors
---------------

The CI mutant runs on the RTL of the floorplan change passed their bars and left three survivors in
the slice and six in the engine. The slice survivors and the tracker one were made by hand in a
throw-away copy of the RTL; the copy went into the simulator command that sign-off leaves in
``bench/build.log.cmd``, and every run of the bench was repeated from ``bench/run.test=*.log.cmd``.
One is a gap in the engine bench and now fails. The other eight change nothing that a port can show
under the interface rules.

The engine survivor in ``rce_tracker`` is not limited to aborted records. In the mutated netlist the
inversion sits on the enable of the page-end write of entry 14 in slice 1, so that entry's sector
count follows every later page end of its slice. The queues test filled every entry with completions
unread and then read them all at once, so each held record left before any new page of its slice
ended. It now queues exactly the pages that the completion queue and the entries hold (1 KB pages)
with one 2 KB page a slice behind them, reads one record a slice, waits until the 2 KB pages have
written their directories, and only then reads the rest.

.. code-block:: text

   ERROR at 22458.040 ns (core cycle 24706): completion of page ed856efab: outcome 1 after a
   successful CAS of 32 sectors

================================================= ====== ========== ==================================
Mutant                                            Level  Verdict    Test or reason
================================================= ====== ========== ==================================
``rce_tracker.sv:195``, page-end write of entry   engine killed     ``queues``, records held while
14 (slice 1) inverted                                               later pages of the slice end
``rce_writeout.sv:89``, ``read_index != 0``       slice  equivalent inside a beat the first-word
stuck at 0                                                          condition always holds
``rce_packer.sv:155``, ``emit_entry`` loaded      slice  equivalent the next line's entry comes too
every cycle                                                         late to be seen
``rce_tracker.sv:244``, ``ack_ok`` of entry 15    slice  equivalent entry 15 is never allocated
loaded every cycle
``rce_reg_handshake.sv:63``, request index bit 1  engine equivalent needs a core reset below the
inverted on done                                                    minimum
``rce_packer.sv:339``, ``shift_marker[2]``        engine equivalent the queue state it needs never
shifted with no pop (slice 2)                                       occurs
``rce_clock_reset.sv:87``, wake count bit 0       engine equivalent slice gates stay open, power only
stuck at 1
``rce_sequencer.sv:251``, ``assign_wait`` reset   engine equivalent cleared inside the drain
to 1
``rce_readin.sv:264``, meta write of buffer 1     engine equivalent every stray write is overwritten
line 11 (slice 5) stuck at 1                                        before the encoder takes the page
``rce_writeout.sv:186``, ``directory_active``     slice  equivalent set anyway whenever a directory
cleared to 1 (run ``ci-10``)                                        word arrives
================================================= ====== ========== ==================================

Why the eight others cannot be seen:

- In ``rce_writeout``, a word after the first of a beat is read only once the beat ahead has left
  the assembly register, so the first-word condition is true there anyway. A k-induction proof
  (SymbiYosys, depth 12) of the write-out, with the ring's grant rule as the assumption, shows that
  the term never decides ``read_request``.
- The packer's ``emit_entry`` is used only at a line's first step, and the next line's entry reaches
  the fill buffer no earlier than eight cycles after the load. A wait that long needs the ring full
  with the write-out paused at a beat boundary, and the output queue then holds the first three
  words of a four-word group, so the line in the emit buffer has already taken its first step.
- A slice takes a page only with two entries free and gives it the lowest, so entry 15 never holds a
  page (*ALTERF-RCE interfaces*, Other meetings).
- In ``rce_reg_handshake``, the next start reloads the index before the request rises. The core side
  could act on the flipped index only if a core reset cleared the acknowledge and ended while the
  request was still high there, which takes a reset shorter than the 16 core cycles of *ALTERF-RCE*,
  Resets.
- The packer's ``shift_marker[2]`` differs only when an end marker sits in the third queue slot
  behind two stalled words for two cycles with no pop. Two such cycles mean the ring is full with
  the write-out paused at a beat or page boundary, so the word at the head starts a four-word group,
  and a marker always follows a whole line.
- With the ``rce_clock_reset`` mutant, the slice root gates stay open after the reset. A gated slice
  is idle and shows idle outputs, which an idle slice that is clocked shows as well. The idle power
  check will see it.
- The sequencer's ``assign_wait`` clears in the first cycle after the reset, inside the 512-cycle
  drain in which no job is assigned, and the slice clock enable keeps its reset value meanwhile.
- In ``rce_readin``, a stray write copies the meta of the staged beat. Returns come in request order
  with the same meta on both beats of a line, so the page's own beats of line 11 overwrite it, and
  the encoder latches the meta only once all 64 beats are in.

A monitor bound to the packer and the write-out (not kept) watched for the first cycle in which each
of the three mutants in those units would differ. It saw none over every run of both benches and
over four seeds of a slice stress run of about 240 pages each with random grant holds. No line
waited more than three cycles for its first step.

The CI mutant bench (``mutants/mutated.v``) was rebuilt with the new benches. Mutant 0 (the tracker)
fails ``queues`` with the error above. With no mutant on, and with mutants 6, 7, 23, 91 and 109, all
11 runs pass.

.. code-block:: text

   signoff run signoff/rce_slice.toml --only design,bench
   signoff run signoff/alterf_rce.toml --only design,bench

========== ===================== ================= =================
Level      Bench items           Runs wall time    ``queues`` cycles
========== ===================== ================= =================
rce_slice  6 of 6 (unchanged)    1.4 s             not run
alterf_rce 16 of 16              7.3 s             23,890 to 25,122
========== ===================== ================= =================

Run ``ci-10`` drew one more slice survivor, which leaves the write-out's ``directory_active`` set
after the last directory word. The flag is read only together with ``dir_word_valid``. The remap
store raises that signal only for the eight words that follow a ``dir_start``, and the flag is set
from the cycle after ``dir_start`` up to the eighth word, so a flag left set gates nothing more.
Earlier sign-off runs (``signoff-r7``) proved the mutant equivalent and replaced it, but in
``ci-10`` its proof was left undecided. It was proved again with SymbiYosys (k-induction, depth 20,
not kept) on a miter of the write-out and its mutant that share one remap store, with the SRAM data
left free. The outputs and all registers but the flag stay equal in the two copies. The slice bench
built with the mutated write-out passes its three runs with the same output as on the real RTL,
and the bench is unchanged.

.. code-block:: text

   signoff run signoff/rce_slice.toml --only design,bench
   bench/build.log.cmd and bench/run.test=*.log.cmd, rce_writeout.sv swapped for the mutated copy
   sby -f miter.sby prove

The full mutant check was not rerun, so the bars are not remeasured. Only the two write-out mutants
are proved equivalent. The two packer mutants rest on the reasoning above and the monitor, and the
``rce_readin``, ``rce_reg_handshake``, ``rce_clock_reset`` and ``rce_sequencer`` mutants on the
reasoning and the CI netlist runs alone.
