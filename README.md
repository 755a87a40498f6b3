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

*Floorplan of run cluster-s2 with the slices of run slice-s3, drawn from
their final DEFs by `make picture-cluster`. `make picture-slice` draws the
slice's placement in `doc/images/hhd_slice.png`.*

The port slice and the cluster top each give SIGNOFF PASS in a whole
sign-off run of `make signoff` from a clean checkout of commit 22b1631
(runs slice-s3 and cluster-s2, figures in `runs/signoff.csv`): the slice in
its functional and scan shift modes, the top in the functional, PLL bypass
and scan shift modes, each at SS, TT and FF. The
project's own scripts pass on the same layouts: flat timing across both
levels with each level's extracted parasitics, clock insertion and skew
from the PLL output, the floorplan and routed-layout checks, scan shift
through every chain, the four-state runs and the equivalence checks.
`signoff/pending` lists nothing. The RTL is frozen (see below). The
figures below name the run in `runs/runs.csv` that made them, and that run
names its commit.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | 0.672 ns | sign-off setup slack: slice +12.9 ps, top +16.1 ps; flat across both levels +8.2 ps (inside a slice) | slice-s3, cluster-s2, flat timing in cluster-s2 |
| Hold at SS and FF, 8 ps uncertainty | no violation | sign-off: slice +8.0 ps, top +7.0 ps, both at FF; flat +6.9 ps | slice-s3, cluster-s2, flat timing in cluster-s2 |
| Modes | functional, PLL bypass, scan shift at 100 MHz | slack, clocks and electrical rules pass in all three at SS, TT and FF | cluster-s2 |
| Pairs per slice | one per cycle, 1,488 M/s | 1,488.2 M/s | slice testbench, `test=workload` |
| Pairs per cluster | 4,760 M/s demand | 5,602 M/s with all four streams at 5,600 M/s offered | cluster testbench, `test=workload` |
| Cells | about 300,000 | 57,645 per slice and 29,957 in the spine after synthesis, about 260,500; 66,898 per slice and 46,333 in the spine routed, about 314,000 | synthesis, slice-r3, cluster-r6 |
| SRAMs | 42 planned | 46: eleven per slice with seven rows, two in the report queue | plan, Levels |
| SLVT share | at most 35% | slice 24.6%, spine 8.4% | slice-r3, cluster-r6 |
| Slice shape and utilization | 1.6:1, 62% | die 116.9 x 185.8 um (1.59:1), core at 62.0% after the scan swap | slice floorplan check, slice-s3 |
| Slice layers, pins | M1 to M6, pins on the spine-facing edge | held by the slice floorplan check; routed on M1 to M6 | slice-r3 |
| Channels between slices | at most 12 um | 2.14 um between the slices of a column, about 2.2 um to the spine | cluster-c4 |
| Top layers | signals M1 to M7, power M8 and M9 | no signal wire above M7; PLL halo holds only the PLL's nets below M8 | cluster-r6 |
| VDDA | its own net, never joined to VDD | not joined to VDD or VSS; LVS passes with VDDA as its own net | cluster-s2 |
| Clock insertion from the PLL, skew across both levels | at most 650 ps, 120 ps | 473.6 ps and 23.2 ps at SS, 330.6 ps and 32.6 ps at FF | cluster-r6 (`make check-clock`) |
| Static IR drop, fed from the bumps | 3% on VDD (1% in the slice, 2% at the top), 2% on VDDA | slice 0.61%; top 1.57% on VDD, 1.30% on VSS, 0.46% on VDDA; slice and top together 1.78% at a slice | slice-s3, cluster-ir1, cluster-s2 |
| Coverage | 90% of lines and branches | 100% at both levels | slice-s3, cluster-s2 |
| Mutants | 85% of 30, 70% of 20 in control logic | slice 27 of 30 and 19 of 20; cluster 29 of 30 and 19 of 20 | slice-s3, cluster-s2 |

All SRAM timing, power and IR figures rest on the register file's
typical-only view and are estimates. The PLL has no layout and a view of
the project's own, so its figures are estimates too.

## Deviation from the requirements

The requirements describe recovery as a byte-by-byte intersection of each
row's heavy buckets. Reverse hashing of that kind cannot single out 32-bit
keys at these sizes, because each key byte sets only a few of a row's nine
index bits and a few heavy buckets already cover every byte value. Keys
come from a candidate table instead, and recovery intersects the heavy
buckets of every row for each captured key. The plan gives the details.

The sizing rule (the row count whose slice comes nearest 68,000 cells)
takes seven rows, so the cluster holds 46 SRAMs instead of the 42 of a
six-row plan.

## What is closed and what is open

Closed:

- Specification, plan and review table (`doc/interface.rst`,
  `doc/plan.rst`, `doc/design_review.rst`), with the slice pipeline,
  candidate table, verification guide and integration notes beside them.
- RTL of every unit at full size, the reference model, the slice
  testbench (eleven runs), the cluster testbench (seven runs), unit
  testbenches and four-state runs at both levels; 100% line and branch
  coverage and the mutant bars met at both levels.
- PLL views (LEF, Liberty at three corners, stub and behavioural model) and
  the project's own model of the register-file SRAM.
- Constraints for every mode at both levels and sign-off configurations;
  the early constraint runs pass at both levels.
- Synthesis, floorplan, power grid, scan swap and stitching, placement,
  clock tree, routing and GDS at both levels. The top repairs the scan
  shift mode beside the functional one and is fed from its bump array.
- Whole sign-off runs at both levels in every mode: SIGNOFF PASS (slice-s3,
  cluster-s2), and the project's own scripts on the same layouts, all from
  one `make signoff` on a clean checkout of 22b1631.
- Flat timing across both levels with extracted parasitics in the
  functional, bypass and shift modes at SS and FF (`make flat-timing`,
  `runs/flat-timing.rst`).
- Hand-off set (`make handoff`): GDS, LEF, Liberty at SS, TT and FF,
  netlists, SPEF and constraints of both levels, the PLL views and IR maps
  of both rails (`doc/integration.rst`).

RTL freeze: the RTL was last changed in commit ea4ac15 and is frozen as it
stands there. A change to `rtl/` now needs a reason from a report, a review
or a failing test, named in its commit.

Open:

- The outline of both levels is not yet part of the locked limits.

Known weaknesses:

- The locked planned size is 136,000 cells for the slice and 56,000 for the
  top, twice the requirements' estimates of 68,000 and 28,000, so the
  sign-off size check is looser than the requirements. The locked limits
  are kept as they are.
- Sign-off judges each level's IR drop against that level's own share and
  does not add them. The sum at a slice (1.78%) was computed by hand from
  the two runs.
- The two mutants of the top that survive (14 and 94) change no output in
  any cycle, so no test can catch them; the verification guide gives the
  proof and the reasoning.
- The flattened netlist that sign-off draws mutants from misread a legal
  lane insert (`word[16*lane +: 16] = value`), so the rows write each lane
  with a fixed select. The verification guide says so.
- The SRAM and the PLL have no layout, so DRC and LVS see them as
  outlines. The kit has no LVS deck, so LVS traces metal to the cells'
  pins and extracts no device.
- The top's DRC ran on 256 of the die's 1,276 windows, the sample that the
  sign-off command draws; the other windows are unchecked.
- Current density and electromigration are not judged.
- The four-state runs cover the RTL only, and scan capture is not
  simulated.

## Building and testing

You need the ASAP7 kit of OpenROAD-flow-scripts under `$FLOW_HOME`, the
`signoff` command, OpenROAD, Verilator, KLayout's Python module, GNU make,
Python 3 and the four tools that `tools/README.rst` lists with their
versions and the steps they run. The test command is:

    make ci

It runs the lock comparison, the unit testbenches, the sign-off function,
coverage and mutant checks at both levels, the four-state runs, both
levels' layouts through routing and GDS with their floorplan checks,
routed-layout gates, bump feed point check and clock check, the early
constraint runs, flat timing across both levels, the equivalence checks
and the scan shift simulations, and the bad cases that each of the
project's own checks must fail on. It ends with a count of passed and
failed steps. `.ci/run` installs what it needs and calls it.

`make signoff` builds both levels to GDS with their views, runs the
sign-off command on the slice and then on the top with `--record`, and then
the project's own scripts. It takes about 75 minutes on 8 cores and needs
about 30 GB. The sign-off command is a tool of this machine, not part of
the project. `make handoff` then writes the hand-off set from the outputs
of `make signoff`, `make flat-timing` and `make port-budgets`.

Other targets:

| Target | Result |
|---|---|
| `make synth-slice`, `floorplan-slice`, `place-slice`, `clock-slice`, `route-slice`, `gds-slice` | slice stages in `build/hhd_slice/` |
| `make abstract-slice` | the slice's LEF and timing views for the top |
| `make synth-cluster`, `floorplan-cluster`, `place-cluster`, `clock-cluster`, `route-cluster`, `gds-cluster` | top stages in `build/hhd_cluster/` |
| `make check-floorplan-slice`, `check-floorplan-cluster` | floorplan and scan checks |
| `make check-routed-slice`, `check-routed-cluster` | slack of every scene at SS and FF and router violations of the routed layout |
| `make check-clock` | clock insertion and skew across both levels |
| `make equivalence-slice`, `equivalence-cluster` | equivalence of the last layout netlist with the RTL |
| `make scan-sim-slice`, `scan-sim-cluster` | shift through every scan chain of the last layout netlist |
| `make views-cluster`, `make handoff` | the top's LEF and timing views; the hand-off set in `build/handoff/`, after `make signoff` |
| `make flat-timing` | flat timing of both levels in every mode at SS and FF |
| `make four-state-slice`, `four-state-cluster` | four-state runs of the RTL with every control output checked after reset |
| `make ir-maps` | IR drop maps from the sign-off runs, in `doc/images/` |
| `make power-sources-cluster` | the top's bump feed points copied into its sign-off configuration |
| `make signoff` | every level to GDS, the sign-off command at each level and the project's own scripts |
| `make picture-slice`, `picture-cluster` | layout pictures in `doc/images/` |
| `tb/run_slice.sh`, `tb/run_cluster.sh` | testbench runs with one line each |

Each stage reruns only when the content of its inputs changes. `THREADS`
(default 4) pins the thread count. Run records are in `runs/`.
