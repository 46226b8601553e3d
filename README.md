# ALTERF-RCE

ALTERF-RCE is the compressed-memory recompaction engine of one GPU memory partition. It rescans
bloated 4 KB pages, re-encodes their raw lines (base-delta with 8, 4 and 2-byte bases, zero,
repeated and narrow words), packs each page into a 1 KB or 2 KB sector set, writes the line
directory and swaps the page's compression-tag entry by compare-and-swap. A client write to a page
in flight blocks its swap within six cycles. The engine is eight identical hardened slices
(`rce_slice`) and a hardened top (`alterf_rce`) in ASAP7 at 1.1 GHz, with full scan and clock
gating at both levels.

![Top level after placement: eight slices in two rows, the spine between them](runs/alterf_rce-placed.png)

The design is **not signed off**. This checkout holds the trial netlist: the specification, the
protocol models, the RTL with its benches, the constraints, and the flow through placement at both
levels. The slice meets setup after placement; the top does not yet (see the table). Clock trees,
routing, GDS and the full sign-off run come next.

## Targets and results

Timing is at SS 0.63 V 100 C with 5% derates and 27 ps uncertainty, ideal clock, parasitics
estimated from placement. Run records are in `runs/`; the commit is the one that holds the run's
inputs.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, slice, after placement | slack >= 0 | +7.3 ps, TNS 0 | place-2, Slice trial placement | 9818f1e |
| Setup, top, after placement | slack >= 0 | -1,471 ps (slice view without a clock tree); top registers -452 ps | place-1, Top trial placement | 1e935b4 |
| Hold, SS and FF, 8 ps | slack >= 0 | not run (no clock tree yet) | | |
| Page rate, mixed workload | <= 72 cycles a page | 67.7 (`+test=workload`, sign-off seed) | mutants-2 | 9818f1e |
| Page rate, all 2 KB pages | <= 72 cycles a page | 67.25 to 68.08, seeds 1 to 10 | All-2 KB page rate | 7a13d3d |
| Line rate | <= 8 cycles a line | 8.00 (`+test=lines`) | mutants-2 | 9818f1e |
| Snoop to blocked CAS | 6 cycles | assertion holds in `+test=aborts` (CAS at 2 to 5 cycles issued and failed, at 6 and 7 blocked) | mutants-2 | 9818f1e |
| Mutants, both levels | 85% all, 70% control | engine 90% and 90%, slice 96.7% and 90% | First mutant runs | 9818f1e |
| SLVT share | <= 32% of cells | slice 14.9%, top 14.9% | check_vt | 1e935b4 |
| Slice utilization and aspect | 53%, 1.2:1 | 52.9%, 153.9 x 128.25 um | check_floorplan | 9818f1e |
| Top aspect and channels | 1.6:1, <= 12 um | 657.6 x 410.9 um, 12 um, keep-out at 60% / 40% | check_floorplan | 1e935b4 |
| Cells | about 223,000 placed | 379,900 placed (8 x 40,346 + 57,134), slice count kept at 8 | Slice count after the first synthesis | 1e935b4 |
| IR drop, slice and top | 0.6% and 1.8% at full load | not run | | |
| Idle standard-cell power | <= 15% of full load | not run | | |
| Two slices active | <= 35% of full load | not run | | |

Open: top timing (swap unit request path across the spine, handshake outputs, slice views from a
built tree), routing over the slice rows with only M7, clock trees, IR, power, and every sign-off
check after placement.

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Verilator,
and `rumur` (Debian package) for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff lock`, `signoff run --only lock,design,bench,mutants` at both levels, the slice through placement with `check_floorplan`, `check_vt`, the flow check and its deliberate bad inputs, then `signoff run --early` on the placed slice and on the top's netlist (about 30 minutes) |
| `make synth-slice place-slice` | slice synthesis and placement on its floorplan |
| `make synth-top place-top` | top synthesis and placement with the slices as hardened blocks |
| `make model` | the Murphi models of the snoop, abort and swap protocol (outside CI, about 6 minutes) |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make signoff` | runs the sign-off command at both levels; it fails until routing and GDS exist |

Documents: `doc/plan.rst` (the specification with its floorplan and clocking), `doc/interface.rst`
(ports and registers), `doc/design_review.rst` (review findings and their tests). No sign-off run
beyond `--only` and `--early` has been made, so `signoff/pending` does not exist yet.
