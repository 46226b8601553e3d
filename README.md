# ALTERF-RCE

ALTERF-RCE is the compressed-memory recompaction engine of one GPU memory partition. It rescans
bloated 4 KB pages, re-encodes their raw lines (base-delta with 8, 4 and 2-byte bases, zero,
repeated and narrow words), packs each page into a 1 KB or 2 KB sector set, writes the line
directory and swaps the page's compression-tag entry by compare-and-swap. A client write to a page
in flight blocks its swap within six cycles. The engine is eight identical hardened slices
(`rce_slice`) and a hardened top (`alterf_rce`) in ASAP7 at 1.1 GHz, with full scan and clock
gating at both levels.

![Top level after placement: eight slices in two rows, the spine between them](runs/alterf_rce-placed.png)

The design is **not signed off**. This checkout holds the specification, the protocol models, the
RTL with its benches, the constraints, and the flow with every stage to GDS. The slice of the
previous RTL was routed (route-9) and had a full sign-off run without its ECO (signoff-r9, 20
checks passed). The slice of the frozen RTL, on a grid with M5 straps every 2.7 um (slice-10), is
routed to 0 violations (route-11, 3 h 32 min). Before its ECO it passes the RTL comparison and
the IR drop (0.267% against 0.6%), meets setup by 0.2 ps, and misses hold by 9.2 ps and the slew
limit on nine pins, which stand in `signoff/pending` (rtl-r11, ir-r11). Its final stage (threshold
swaps, which took the hold estimate from -9.2 to -0.4 ps, and 15 hold buffers) was stopped while
routing, so the slice has no final database, GDS or full sign-off run of this RTL yet. The top of the frozen RTL
(top-14) was placed at +5.2 ps; after its clock tree it missed by 176.4 ps over 525 endpoints
(top-12: 403.0 ps over 817). A reset constraint and a cloned gate's enable in the flow are
mended since, and the RTL now keeps the two south ports' ready inputs at the pins; the swap unit's
port gate and the slice gates' enables remain open. The top has not been routed.

The RTL is frozen at 9a4adcd (record: RTL freeze). A later RTL change needs a reason from a
report, a review finding or a failing test. Coverage runs in CI at both levels since the freeze.
Since then the read request port and the write port have queues at their pins, so that their
ready inputs reach no register in the spine (reason: the top's timing after its tree, top-14).
These changes have not been laid out yet.

## Targets and results

Setup is at SS 0.63 V 100 C with 5% derates and 27 ps uncertainty, hold at FF with 8 ps. Before
a level's clock tree its clock is ideal (the top's carries the slice's insertion delay), and
parasitics are estimated from placement or from global routes. Run records are in `runs/`; the
commit is the one that holds the run's inputs.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, slice | slack >= 0 | +0.2 ps at SS in both modes in sign-off on the routed slice of the frozen RTL before its ECO (route-11; worst a register to the output sq_buf_abort[0]); route-9 had +14.9 ps (signoff-r9) | rtl-r11, signoff-r9 | 9151116, 725b67b |
| Hold, slice | slack >= 0 | -9.2 ps at FF on 38 endpoints in sign-off on route-11 before its ECO (rtl-r11), whose threshold swaps took the flow's extracted estimate from -9.2 to -0.4 ps ahead of 15 hold buffers (final-5, routing stopped); route-9 had -3.8 ps (signoff-r9) | rtl-r11, final-5, Slice ECO, RTL comparison and grid | 9151116 |
| Slew, slice | Liberty's limits | 9 pins over 320 ps at SS on route-11 before its ECO, worst 334.6 ps, all on the gather's selects (rtl-r11); the final stage swapped their two drivers to a faster flavour (final-5, routing stopped) | rtl-r11, final-5 | 9151116 |
| DRC and LVS, slice | no class of error beyond a stock block's | passed (42 of 208 windows), LVS passed (route-7) | signoff-r7 | ad8db9b |
| RTL comparison, slice | every register and output proved equal | passed on the routed slice of the frozen RTL (rtl-r11, route-11 before its ECO; 5 of 28,802 compare points rest on 20,000 random cycles), and equiv passed against its synthesis (ir-r11); 9,194 of 9,194 registers on the floorplan netlist (rtl-5) | rtl-r11, rtl-5 | 9151116 |
| Setup, top, after placement | slack >= 0 | -2.4 ps, TNS -2.4 ps (on the new slice, its views from its clock tree) | place-8, Top routability | 6d0864d |
| Setup, top, after the clock tree | slack >= 0 | -176.4 ps over 525 endpoints before timing repair (the frozen RTL, top-14; was -403.0 over 817 in top-12): the reset synchronizers through the SDC (since mended), the write-out skid and the read request issue from the south ports' ready inputs (-174.9, -146.0 ps), the swap unit's port gate (-150.2 ps); repair stopped at -135.9 ps after 1,350 rounds | tree-10, cts-6, Top routability | 3b20727, ffb88f6 |
| Hold, top | slack >= 0 | -254.2 ps after the tree, 5,593 misses (the gated branches spread over 243 ps); setup -200.6 ps after repair | cts-2, Top routability | b7451d4 |
| Top clock tree | port registers within 45 ps of their mean | on the frozen RTL (tree-10): free registers at a median of 899.1 ps and every gated branch within 15 ps of it after 382 delay buffers, slice clk pins at 624.4 ps for 284.5 ps of slice insertion, top registers at 913.6 ps; port registers not measured there (tree-7: 852 to 874 ps, the snoop port registers 76 ps late) | tree-10, tree-7, Top routability | 3b20727, 48b4758 |
| Page rate, mixed workload | <= 72 cycles a page | 67.78 (`+test=workload`, sign-off seed, with the merge by column) | mutants-5 | d321165 |
| Page rate, all 2 KB pages | <= 72 cycles a page | 67.33 (sign-off seed); 67.25 to 68.08 over seeds 1 to 10 before the swap unit change | mutants-4, All-2 KB page rate | 9f32f96 |
| Line rate | <= 8 cycles a line | 8.00 (`+test=lines`) | ci-2 | d0fa35d |
| Snoop to blocked CAS | 6 cycles | assertion holds in `+test=aborts` (CAS at 2 to 5 cycles issued and failed, at 6 and 7 blocked) | mutants-4 | 9f32f96 |
| Mutants, both levels | 85% all, 70% control | engine 90% and 90%, slice 96.7% and 90%; of ci-9's nine survivors one is now caught and eight are argued equivalent; ci-10's one new slice survivor (the write-out's directory_active clear) is proved equivalent | ci-10, Later survivors | 7909459 |
| Coverage, both levels | 90% lines and branches | slice 98.99% and 98.56%, engine 98.87% and 98.23% at the frozen RTL | coverage-3, RTL freeze | 9a4adcd |
| SLVT share | <= 32% of cells | slice 16.3% of 41,541 cells after global route (groute-7), top 12.5% after placement (place-3) | check_vt, check-g7 | c59bdcc, 2cd7bf8 |
| Slice utilization and aspect | 53%, 1.2:1 | 53.4% after global route of the frozen RTL (groute-7), 157.194 x 130.950 um (1.200:1); the first outline ended at 56% routed | check_floorplan, check-g7 | 2cd7bf8 |
| Top aspect and channels | 1.6:1, <= 12 um | 670.6 x 419.0 um, 12 um, keep-out at 60% / 40% (place-8) | check_floorplan | 6d0864d |
| Cells | about 223,000 placed | about 415,000 (8 slices of 43,392 after the tree and 67,958 in the placed top), slice count kept at 8 | Slice count after the first synthesis | 5957f2c |
| IR drop, slice and top | 0.6% and 1.8% at full load | slice VDD 0.267% and VSS 0.261% (1.87 mV at the remap store) on the routed slice of the frozen RTL with M5 straps every 2.7 um (route-11 before its ECO, ideal supplies on its M6 pins; route-9 had 0.669% at 5.4 um); top not run | ir-r11, Slice ECO, RTL comparison and grid | c2143e0 |
| Idle standard-cell power | <= 15% of full load | 5.9% of full load's standard cells (placed trial netlists, no parasitics, no clock tree: an estimate) | power-1, Idle and partial-load power, first estimate | 94030e3 |
| Two slices active | <= 35% of full load | 28.0% of full load with every SRAM enabled (96.5 mW), as the plan defines it; 35.5% against the workload window's own SRAM enables (same estimate, figures of power-1 compared again) | power-1, Idle and partial-load power, first estimate | 8adc624 |

Open: the slice's final stage on route-11 (its routing after the ECO takes about 40 minutes a
round), its GDS, views from the final layout and its full sign-off run; the ports stage's move of
the new port queues' registers to the pins, then the top from synthesis with the changed RTL on
the routed slice's views, the swap unit's port gate and the slice gates' enables, its repair,
routing and sign-off; IR and power of the top.

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Verilator,
`rumur` (Debian package) for the protocol models, and ImageMagick's `convert` for the routed
picture.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice through placement with `check_floorplan`, `check_vt`, the flow check and its deliberate bad inputs, the four-state reset simulation of both levels, then `signoff run --early` on the placed slice and on the top's netlist (17 min 42 s in run ci-16) |
| `make synth-slice place-slice cts-slice route-slice` | slice synthesis, placement, clock tree, routing, final views and GDS |
| `make synth-top place-top` | top synthesis and placement with the slices as hardened blocks, port cells moved to their pins (`route-top` continues to GDS) |
| `make bumps` | the bump list of the top's IR analysis, read off its M9 straps into `signoff/alterf_rce.bumps.toml` |
| `make scan-shift reset-x sim-fail` | a scan shift through every chain of the final netlists, the four-state reset simulation, and both on their bad inputs |
| `make flat-timing flat-fail power power-fail` | flat timing of both levels' final netlists and parasitics, and idle and two-slice power from bench activity on the final netlists, each with its bad input |
| `make model` | the Murphi models of the snoop, abort and swap protocol (outside CI, about 6 minutes) |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make signoff` | builds both levels to GDS, runs the sign-off command at both levels and then the checks above; it takes hours |

The SDC of the slice sets no limit on clock slew, so no clock-slew script of the project's own is needed.

Documents: `doc/plan.rst` (the specification with its floorplan and clocking), `doc/interface.rst`
(ports and registers), `doc/design_review.rst` (review findings and their tests).
