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

![Placed cluster](doc/images/hhd_cluster_place.png)

The cluster is **not signed off**. The port slice is: its whole sign-off
run gives SIGNOFF PASS (run slice-s2, figures in `runs/signoff.csv`). Both
levels are routed to GDS with setup and hold met at SS and FF on extracted
wires. The top's first whole sign-off run (cluster-s1) passes 24 checks, among
them slack in the functional and bypass modes at every corner, DRC, LVS and
the slice's level, but misses in shift-mode timing, electrical rules,
gate-level simulation, IR drop and the parser port skew, each listed in
`signoff/pending`. Flat timing across both levels
with extracted parasitics has not been run. The
figures below name the run in `runs/runs.csv` that made them, and that run
names its commit.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | 0.672 ns | slice routed and extracted +8.2 ps, sign-off +12.9 ps; top routed and extracted +12.2 ps with the slice's timing view | slice-r3, slice-s2, cluster-r3 |
| Hold at SS and FF, 8 ps uncertainty | no violation | slice +19.6 ps (SS), +8.0 ps (FF); top +19.8 ps (SS), +6.3 ps (FF) | slice-r3, cluster-r3 |
| Pairs per slice | one per cycle, 1,488 M/s | 1,488.2 M/s | slice testbench, `test=workload` |
| Pairs per cluster | 4,760 M/s demand | 5,602 M/s with all four streams at 5,600 M/s offered | cluster testbench, `test=workload` |
| Cells | about 300,000 | 57,645 per slice and 30,188 in the spine after synthesis, about 261,000; 66,898 per slice and 43,705 in the spine routed | synthesis, slice-r3, cluster-r3 |
| SRAMs | 42 planned | 46: eleven per slice with seven rows, two in the report queue | plan, Levels |
| SLVT share | at most 35% | slice 24.6%, spine 6.6% | slice-r3, cluster-r3 |
| Slice shape and utilization | 1.6:1, 62% | 117.3 x 186.3 um (1.59:1), 62.0% after the scan swap | slice floorplan check |
| Slice layers, pins | M1 to M6, pins on the spine-facing edge | held by the slice floorplan check; routed on M1 to M6 | slice-r3 |
| Channels between slices | at most 12 um | 2.14 um between the slices of a column, about 2.2 um to the spine | cluster-c4 |
| Top layers | signals M1 to M7, power M8 and M9 | no signal wire above M7; PLL halo holds only the PLL's nets below M8 | cluster-r3 |
| VDDA | its own net, never joined to VDD | not joined to VDD or VSS; 11 straps, smallest via array 98 cuts | cluster-r3 |
| Clock insertion from the PLL, skew across both levels | at most 650 ps, 120 ps | 472.1 ps and 24.3 ps at SS, 327.9 ps and 19.9 ps at FF | cluster-c4 (`make check-clock`) |
| Static IR drop | 1% in the slice, 2% at the top, 2% on VDDA | slice 0.61% on VDD and 0.59% on VSS; top 2.30% on VDD (over its share), VDDA within 2% | slice-s2, cluster-s1 |
| Coverage | 90% of lines and branches | 100% at both levels | doc/verification.rst, Coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | slice 27 of 30 and 19 of 20; cluster 29 of 30 and 19 of 20 | doc/verification.rst |
| Sign-off in every mode | functional, PLL bypass, scan shift | slice: SIGNOFF PASS in its functional and shift modes; top: functional and bypass slack pass at every corner, shift mode and five other checks miss | slice-s2, cluster-s1 |

All SRAM timing, power and IR figures rest on the register file's
typical-only view and are estimates.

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
  testbench (eleven runs), the cluster testbench (seven runs) and unit
  testbenches; 100% line and branch coverage and the mutant bars met at
  both levels.
- PLL views (LEF, Liberty at three corners, stub and behavioural model) and
  the project's own model of the register-file SRAM.
- Constraints for every mode at both levels and sign-off configurations;
  the early constraint runs pass at both levels.
- Synthesis, floorplan, power grid, scan swap and stitching, placement,
  clock tree, routing and GDS at both levels, with the floorplan checks,
  the routed-layout gate and the scan shift simulation through every
  chain.
- Clock insertion from the PLL and skew across both levels and all four
  slices, measured by the project's own check.
- The port slice's whole sign-off run: SIGNOFF PASS in both of its modes
  (run slice-s2).
- Equivalence of each level's last layout netlist with the RTL.

Open:

- The top's sign-off misses of run cluster-s1, listed in `signoff/pending`:
  scan enable slew (231 pins up to 0.364 ns against 0.32 ns) and 154 ports
  without a buffer; shift-mode hold (down to -0.356 ns into synchronizer
  first stages), output setup and removal; the resets and modes runs on
  the synthesized and final netlists (a PLL control write lost in the first
  cycle after rst_n, a stray reg_ack), which the RTL passes; static drop of
  2.30% on VDD against 2% with ideal supplies on M9; the clk_parser port
  registers 73 ps from their mean against 35.7 ps.
- Flat timing across both levels with each slice's extracted parasitics.
- RTL freeze.
- The hand-off views from the routed databases (SPEF, the slice's Liberty
  and LEF written from its routed layout).

Known weaknesses:

- The locked planned size is 136,000 cells for the slice and 56,000 for the
  top, twice the requirements' estimates of 68,000 and 28,000, so the
  sign-off size check is looser than the requirements. The locked limits
  are kept as they are.
- The flattened netlist that sign-off draws mutants from misread a legal
  lane insert (`word[16*lane +: 16] = value`), so the rows write each lane
  with a fixed select. The verification guide says so.
- The SRAM and the PLL have no layout, so DRC and LVS see them as
  outlines.

## Building and testing

You need the ASAP7 kit of OpenROAD-flow-scripts under `$FLOW_HOME`, the
`signoff` command, OpenROAD, Verilator, KLayout's Python module, GNU make,
Python 3 and the four tools that `tools/README.rst` lists with their
versions and the steps they run. The test command is:

    make ci

It runs the lock comparison, the unit testbenches, the sign-off function
checks and mutants at both levels, both levels' layouts through routing
and GDS with their floorplan checks, routed-layout gates and clock check,
the early constraint runs, the equivalence checks and the scan shift
simulations, and ends with a count of passed and failed steps. `.ci/run`
installs what it needs and calls it.

Other targets:

| Target | Result |
|---|---|
| `make synth-slice`, `floorplan-slice`, `place-slice`, `clock-slice`, `route-slice`, `gds-slice` | slice stages in `build/hhd_slice/` |
| `make abstract-slice` | the slice's LEF and timing views for the top |
| `make synth-cluster`, `floorplan-cluster`, `place-cluster`, `clock-cluster`, `route-cluster`, `gds-cluster` | top stages in `build/hhd_cluster/` |
| `make check-floorplan-slice`, `check-floorplan-cluster` | floorplan and scan checks |
| `make check-routed-slice`, `check-routed-cluster` | slack at SS and FF and router violations of the routed layout |
| `make check-clock` | clock insertion and skew across both levels |
| `make eqcheck-slice`, `eqcheck-cluster` | equivalence of the last layout netlist with the RTL |
| `make scan-sim-slice`, `scan-sim-cluster` | shift through every scan chain of the last layout netlist |
| `make picture-slice`, `picture-cluster` | layout pictures in `doc/images/` |
| `tb/run_slice.sh`, `tb/run_cluster.sh` | testbench runs with one line each |

Each stage reruns only when the content of its inputs changes. `THREADS`
(default 4) pins the thread count. Run records are in `runs/`.
