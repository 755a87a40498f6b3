# Gorgona-HHD

Gorgona-HHD is a superspreader and heavy-distinct host detector cluster for
ASAP7 at 1.488 GHz. It takes four streams of source/destination host pairs
from 800GbE taps, one per port slice, keeps a hashed bitmap per source and a
sketch of weighted distinct counts, and at the end of each measurement
window reports the 32 sources with the most distinct destinations on an
AXI4-Stream port. The cluster holds four hardened port slices (`hhd_slice`,
seven sketch rows and eleven SRAMs each), a spine with the ingress FIFOs,
window timer, merge, report queue and register port, and a fractional-N PLL
that another team designs.

![Cluster floorplan with four mirrored slices and their SRAM columns, the spine with the report-queue SRAMs at its north end, the PLL with its halo in the south-west corner, and the ports on the south and north edges](doc/images/hhd_cluster.png)

*Floorplan of run cluster-s12 with the slices of run slice-s13, drawn from
their final DEFs by `make picture-cluster`. It keeps the outline and macro
columns of release 1.0. `make picture-slice` draws the slice's placement
in `doc/images/hhd_slice.png`.*

## Status

Release 2.3, which mends the PLL control's divider writes after `rst_n`
and its core reset on a short drop of lock, is signed off. Its figures
come from one `make signoff` on a clean checkout of commit 81587af with an
empty `build/`. It gave SIGNOFF PASS at the port slice (run slice-s13, 28
checks) and at the cluster top (run cluster-s12, 29 checks) in every mode,
and every project script passed. `signoff run --release` was not run on
these layouts. The commits after 81587af change two unit benches, the scan
capture fault case, documents, tables and run records. The pending list
`tb/pending` lists nothing. `signoff/pending` no longer exists, because
release 2.0 moved its open items into `tb/pending`. Release 2.2 still
rebuilds from commit 6f89cc1.

The [Release notes](doc/release_notes.rst) give what changed in each
release, its figures with their runs and the commit that rebuilds it.

## Targets

Every figure names the run in `runs/runs.csv` that made it, and that table
gives the run's commit and whether it was built from a clean checkout.
Where a row gives three figures, they are the slice, the top and flat
timing across both levels. The Release notes, sections Release 2.3 to
Release 2.1, say how each figure was measured.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | 0.672 ns | setup slack +16.1 / +20.2 / +9.0 ps | slice-s13, cluster-s12 |
| Hold at SS and FF, 8 ps uncertainty | no violation | +5.6 / +8.2 / +5.5 ps at FF | slice-s13, cluster-s12 |
| Modes | functional, PLL bypass, scan shift at 100 MHz, and the locked limits' capture | all four pass at SS, TT and FF | slice-s13, cluster-s12 |
| Scan capture timing, at SS and FF | no violation, no exception on a crossing, hold aim +5 ps | setup +4,744.1 / +3,713.1 / +3,689.2 ps, hold at FF +5.6 / +8.2 / +5.5 ps, worst crossing hold +17.5 ps, no port-to-port path | slice-s13, cluster-s12 |
| Scan clock in test mode, each domain's mean against the core's | within 100 ps at SS and FF | parser +25.0 ps and register -4.8 ps at SS, -12.0 ps and -3.7 ps at FF | cluster-s12 |
| Clock-stage estimate against the routed clock | none (release 2.2 aims at 10 ps for insertion and each test-mode mean) | insertion within 2.8 ps, test-mode means within 8.2 ps at SS and FF | cluster-s12 |
| Scan capture simulation on the routed netlists | no unknown or wrong unloaded bit | none in 59,748 bits (slice) and 278,160 bits (top) | slice-s13, cluster-s12 |
| Clock gating checks of the SRAM port gates | timed in every mode, never excepted | enable slack +98.0 ps setup at SS (slice), +81.3 ps hold at FF (top) | gates-2.3 |
| Slew, capacitance and fanout across the slice boundary | Liberty and constraint limits | no pin over its limit, no fanout limit set | cluster-s12 |
| Pairs per slice | one per cycle, 1,488 M/s | 1,488.2 M/s | slice-s13 |
| Pairs per cluster | 4,760 M/s demand | 5,603 M/s | cluster-s12 |
| Power at TT, functional mode, workload run | slice at most 95 mW, top at most 410 mW (release 2.0 goals) | slice 90.0 mW, top 386.8 mW | slice-s13, cluster-s12 |
| Cells | about 300,000 | about 309,100 routed (65,926 per slice, 45,361 in the spine), about 262,000 synthesized (57,970 and 30,271) | slice-s13, cluster-s12 |
| SRAMs | 42 planned | 46 (eleven per slice, two in the report queue) | Plan, section Levels |
| SLVT share | at most 35% | slice 24.0%, spine 8.4% | slice-s13, cluster-s12 |
| Outline | slice at most 21,708 um2, top at most 124,415 um2 (locked goals) | slice 116.856 x 185.76 um (21,707 um2), top 283.392 x 439.02 um (124,415 um2) | slice-s13, cluster-s12 |
| Slice shape and utilization | 1.6:1, 62% | 1.59:1, 62.0% | slice-s13 |
| Slice layers, pins | M1 to M6, pins on the spine-facing edge | M2 to M6, every pin on the spine-facing edge | slice-s13 |
| Channels between slices | at most 12 um | 2.14 um in a column, 2.16 um to the spine | cluster-s12 |
| Top layers | signals M1 to M7, power M8 and M9 | no signal wire above M7 | cluster-s12 |
| VDDA | its own net, never joined to VDD | not joined to VDD or VSS, LVS passes | cluster-s12 |
| Clock insertion from the PLL, skew across both levels | at most 650 ps, 120 ps | 415.7 ps and 26.4 ps at SS, 281.9 ps and 29.6 ps at FF | cluster-s12 |
| Clock slew | SRAM clock pins at most 227 ps, no clock-path limit | SRAM clock pins at most 29.6 ps, any clock pin at most 84.8 ps (`clk_core_out`, SS) | cluster-s12 |
| Static IR drop, fed from the bumps | 3% on VDD, 2% on VDDA | VDD 1.21%, VSS 1.24%, VDDA 0.46% | slice-s13, cluster-s12 |
| Coverage | 90% of lines and branches | 100% at both levels | slice-s13, cluster-s12 |
| Mutants | 85% of 30, 70% of 20 in control logic | slice 27 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | slice-s13, cluster-s12 |

All SRAM timing, power and IR figures rest on the register file's
typical-only view and are estimates. The PLL has no layout and a view of
the project's own, so its figures are estimates too.

## Deviations from the requirements

The requirements describe recovery as a byte-by-byte intersection of each
row's heavy buckets. Reverse hashing of that kind cannot single out 32-bit
keys at these sizes, because each key byte sets only a few of a row's nine
index bits and a few heavy buckets already cover every byte value. Keys
come from a candidate table instead, and recovery intersects the heavy
buckets of every row for each captured key. The plan gives the details.

The sizing rule (the row count whose slice comes nearest 68,000 cells)
takes seven rows, so the cluster holds 46 SRAMs instead of the 42 of a
six-row plan.

## What is closed

The RTL of every unit, the benches with full coverage and the mutant bars
met, both levels through GDS, sign-off of both levels in every mode, flat
timing across both levels and the hand-off set are closed. In release 2.2
the clock stages' estimates come within 8 ps of the routed clock, and the
scan clock delay cells are sized on them. In release 2.3 divider writes
right after `rst_n` are performed, and a loss of lock resets the core
exactly when the lock lost bit records it. The Release notes, section
Closed items, list them by release.

## What is open

Nothing is pending, but the known weaknesses below remain. Each is given
in full, with its figures and runs, in the Release notes, section Known
weaknesses, under the group named here.

- Kit and views: the SRAM's typical-only view and SRAM power count, no SRAM or PLL layout, no LVS deck, no current limits, no fanout limit and one RC corner.
- Checks sampled or not run: no `signoff run --release` on the release 2.3 layouts, four capture patterns and no fault coverage, capture on the paths of shift, the port-to-port search, slice power at the top, the loose size check, sampled DRC windows and flat timing at SS and FF only.
- Thin margins: slice hold slack of +5.6 ps and flat setup slack of +9.0 ps, unrepaired shift and capture at the slice, the cluster bench's 68.9 s against 40 s, and the worst crossing hold in capture down to +17.5 ps.
- Verification: the new drop-of-lock tests at one place each, the shift-mode false path from the PLL lock without a proof, the SRAM clock unit testbench, mutant draws with seeds 8 and 9 and two survivors of seeds 3 and 5, the surviving default mutants, the lane insert of the mutants' netlist, the four-state runs, and the cycle checks in unit benches.
- Flow and hand-off: CI at 45.0 minutes against its 30-minute aim, SRAM port gates upsized to SLVT, hand-off constraints up to 9.3 ps pessimistic at the outputs, placement and routing stages on the layer values, trees built on the layer values, and two clock figures not traced (the register domain's estimate, a first delay cell against the spine).

## Building and testing

You need the ASAP7 kit of OpenROAD-flow-scripts under `$FLOW_HOME`, the
machine's `signoff` command, OpenROAD, Verilator, KLayout's Python module,
GNU make, Python 3 and the four tools that `tools/README.rst` lists with
their versions and the steps they run. The `signoff` command is a tool of
this machine, not part of the project. `.ci/run` installs what it needs
and calls the test command, which is:

    make ci

It ends with a count of passed and failed steps. A rehearsal (`bash
.ci/run` with CI=true and an empty HOME) passed 49 of 49 steps in 45.0
minutes on a clean clone of 18c34b0, over the 30 minutes that CI aims at
(29.4 minutes in release 2.2). The commits after it change documents
only.

To rebuild the release, run `make signoff` on a clean checkout. In runs
slice-s13 and cluster-s12 it took 202 minutes beside two CI rehearsals,
with its largest process at 13.9 GB. Two
sign-off runs of the top side by side with other work can exhaust the
machine's 47 GB. `make handoff`
writes the hand-off set again from the outputs of `make signoff`.

The [Gorgona-HHD integration notes](doc/integration.rst), section Make
targets, say what `make signoff` and `make ci` run and list every other
target. Run records are in `runs/`.
