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

*Floorplan of run cluster-s8 with the slices of run slice-s9, drawn from
their final DEFs by `make picture-cluster`. It is the floorplan of release
1.0. `make picture-slice` draws the slice's placement in
`doc/images/hhd_slice.png`.*

## Release 2.0

Release 2.0 clocks each SRAM port only in the cycles that use it. In
`hhd_sram_2p` the macro's `rclk` and `wclk` each come from a clock gate
behind `hhd_clock_gate`, enabled by that port's enable, which test mode
already holds low. That is 22 gates in a slice and 4 in the report queue.
The flow sizes them to ICGx4 or stronger and places each at its macro's
clock pins, and the clock trees balance the SRAM clock pins with the flops
at the macro's pins. Release 1.1 (`STATUS[3]`, lock lost) is folded into
the sources, so the top is built from RTL again. The plan's section on
release 2.0 gives the change, its clocking and the derivation of the
power targets.

Release 2.0 is signed off. Its figures come from commit f8a2403. One
`make signoff` on a clean checkout of commit 3e33c62, with an empty
`build/`, gave SIGNOFF PASS at the port slice (run slice-s8, 28 checks)
and at the cluster top (run cluster-s7, 29 checks), with the power goals
met, and was stopped in flat timing, which failed on the SRAM read clocks
that test mode holds at 0 in shift mode. After the fix of the flat timing
script (5143750), `make signoff` ran again in the same clone at f8a2403,
where make found every layout stage up to date: SIGNOFF PASS at both
levels (runs slice-s9 and cluster-s8, figures equal to the first run's),
every project script passed (floorplan, routed-layout, clock, scan shift,
equivalence, flat timing, four-state, summed drop and port budgets), and
the hand-off set in `build/handoff/` was written from the release 2.0 top.
`signoff run --release` passed on both levels (runs slice-v4 and
cluster-v4). `tb/pending` lists nothing. The commits after f8a2403 change
documents, run records, pictures and tool notes only. `runs/release-2.0.rst`
gives the runs, what failed on the way and the figures before and after.

| Power at TT, functional mode, workload run | Target | Release 1.1 | Release 2.0 |
|---|---|---|---|
| Slice | at most 95 mW | 139.8 mW (power-p1) | 90.8 mW (slice-s8) |
| Top with four slices | at most 410 mW | 601.1 mW (power-p2) | 389.6 mW (cluster-s7) |
| SRAM clock pins of a slice | | 88.2 mW | 38.2 mW |

Every power figure rests on the SRAM's typical-only view and is an
estimate. The integration notes, section Power, split it by kind, unit,
clock part and corner, and `runs/release-2.0.rst` gives the change of each
figure, the gates' placement and their enables' slack.

The testbench is locked for this release, unchanged from release 1.1, so
that the power is measured on the same workload. The gates change the RTL,
so both levels draw new mutants. The default draws catch 27 of 30 and 19 of
20 at the slice and 29 of 30 and 19 of 20 at the top, with the survivors of
release 1.1, so both levels meet the bars and no open item is listed. The
checks that the locked bench cannot make stand beside it: a unit testbench
counts the clock edges at every SRAM port of a bit array, a sketch row and
the report queue against the port's enable, and fails on copies of the RTL
with the gates tied open and tied shut, and the four-state runs check that
no SRAM clock or enable is unknown after reset.

## Earlier releases

Each earlier release is rebuilt from its own commit, with `make signoff`
on a clean checkout and an empty `build/`:

| Release | Commit | What `make signoff` does there | Sign-off runs |
|---|---|---|---|
| 1.0 | 64a7424 | builds both levels to GDS and signs off the slice and the top | slice-s4, cluster-s3, release runs slice-v1 and cluster-v1 |
| 1.1 with its final benches | 7ae1f3b | builds release 1.0, applies the lock lost ECO to the top and signs off the slice and the ECO'd top (`make signoff-release-1.0` then signs off release 1.0's top) | slice-s7, eco-s3, release runs slice-v3 and eco-v3, cluster-s6 |

Release 1.1 was an ECO on the routed top of release 1.0, with its RTL and
bench changes as patches in `eco/lock_lost/` and its own sign-off
configuration with frozen targets (`runs/eco-l1.rst`). Its benches were
strengthened after the release (`runs/mutant-draws.rst`,
`runs/release-1.1-benches.rst`).

## Targets

Every figure below names the run in `runs/runs.csv` that made it, and that
run names its commit. The power tables of the integration notes and the
figures of `make power-units-*` come from slice-s8 and cluster-s7, whose
figures equal those of slice-s9 and cluster-s8. The table's `source`
column tells whether a run was built from a clean checkout, from a
checkout, or with files that its commit does not hold (`working tree`), in
which case no commit rebuilds it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | 0.672 ns | sign-off setup slack: slice +13.9 ps, top +13.6 ps; flat across both levels +5.6 ps (inside a slice) | slice-s9, cluster-s8 |
| Hold at SS and FF, 8 ps uncertainty | no violation | sign-off: slice +4.5 ps, top +8.0 ps, both at FF; flat +5.8 ps at FF | slice-s9, cluster-s8 |
| Modes | functional, PLL bypass, scan shift at 100 MHz | slack, clocks and electrical rules pass in all three at SS, TT and FF | cluster-s8 |
| Clock gating checks of the SRAM port gates | timed in every mode, never excepted | worst enable slack +111.1 ps setup at SS and +86.8 ps hold at FF; scan shift holds every enable low | `make sram-gate-slack` on the layouts of slice-s9 and cluster-s8 |
| Slew, capacitance and fanout across the slice boundary | Liberty and constraint limits | flat timing in every mode at SS and FF: no pin over its slew or capacitance limit; no fanout limit is set | cluster-s8 |
| Pairs per slice | one per cycle, 1,488 M/s | 1,488.2 M/s | slice-s9 bench |
| Pairs per cluster | 4,760 M/s demand | 5,603 M/s with all four streams at 5,600 M/s offered | cluster-s8 bench |
| Power at TT, functional mode, workload run | release 2.0: slice at most 95 mW, top at most 410 mW | slice 90.8 mW, top 389.6 mW with the four slices, estimates that rest on the SRAM's typical-only view | slice-s9, cluster-s8 |
| Cells | about 300,000 | 57,837 per slice and 29,975 in the spine after synthesis, about 261,300; 66,865 per slice and 47,722 in the spine routed, about 315,200 | slice-s9, cluster-s8 |
| SRAMs | 42 planned | 46: eleven per slice with seven rows, two in the report queue, each port with its own clock gate | plan, Levels |
| SLVT share | at most 35% | slice 23.6%, spine 8.1% | slice-s9, cluster-s8 |
| Outline | locked goal: slice at most 21,708 um2, top at most 124,415 um2 | slice 116.856 x 185.76 um (21,707 um2), top 283.392 x 439.02 um (124,415 um2), as released | slice-s9, cluster-s8 |
| Slice shape and utilization | 1.6:1, 62% | 1.59:1, core at 62.0% after the scan swap | slice-s9 |
| Slice layers, pins | M1 to M6, pins on the spine-facing edge | routed on M2 to M6, every pin on the spine-facing edge | slice-s9 |
| Channels between slices | at most 12 um | 2.14 um between the slices of a column, 2.16 um from each slice to the spine's rows | cluster-s8 |
| Top layers | signals M1 to M7, power M8 and M9 | no signal wire above M7; the PLL halo holds only the PLL's nets below M8 | cluster-s8 |
| VDDA | its own net, never joined to VDD | not joined to VDD or VSS; LVS passes with VDDA as its own net | cluster-s8 |
| Clock insertion from the PLL, skew across both levels | at most 650 ps, 120 ps | 481.6 ps and 18.4 ps at SS, 334.5 ps and 23.4 ps at FF, with the 22 SRAM clock pins of each slice and the 4 of the spine counted; SRAM clock slew at most 31.9 ps at SS | cluster-s8 |
| Static IR drop, fed from the bumps | 3% on VDD across both levels, 2% on VDDA | both levels added at each slice: 1.24% on VDD, 1.04% on VSS; 0.46% on VDDA; slice alone 0.48%, top alone 0.78% | slice-s9, cluster-s8 |
| Coverage | 90% of lines and branches | 100% at both levels | slice-s9, cluster-s8 |
| Mutants | 85% of 30, 70% of 20 in control logic | default draw: slice 27 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | slice-s9, cluster-s8 |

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

## What is closed

- Release 2.0: the SRAM port clock gates in the RTL, their sizing and
  placement at both levels, the top's clock stage for write-port gates,
  the clock check with the SRAM clock pins counted, the power goals of
  both configurations, the SRAM clock unit testbench and the four-state
  checks of every SRAM clock and enable with their fault cases, the default
  mutant draws of both levels, the plan's section on release 2.0 with the
  target derivation, review items R2-1 to R2-3, the power in the
  integration notes and the run record `runs/release-2.0.rst`.
- Release 1.1 (`STATUS[3]`, lock lost) folded into the sources, with its
  bench as the locked testbench, and its ECO retired. Each level keeps its
  ECO stage for the next change (`make route-eco-slice`,
  `make route-eco-cluster`).
- The specification, the plan and the review table (`doc/interface.rst`,
  `doc/plan.rst`, `doc/design_review.rst`), with the slice pipeline,
  candidate table, verification guide and integration notes beside them.
  The interface specification gives the outcome wherever requests meet on
  one address or resource, and the verification guide names the bench run
  that shows each one.
- RTL of every unit at full size. A change to `rtl/` needs a reason from a
  report, a review or a failing test, named in its commit.
- The reference model, the slice testbench (twelve runs), the cluster
  testbench (eight runs), unit testbenches and four-state runs at both
  levels, with 100% line and branch coverage and the mutant bars met.
- PLL views (LEF, Liberty at three corners, stub and behavioural model) and
  the project's own model of the register-file SRAM.
- Constraints for every mode at both levels and the sign-off
  configurations, with the locked limits, outline goals and power goals.
- Synthesis, floorplan, power grid, scan swap and stitching, placement,
  clock tree, routing and GDS at both levels.
- Flat timing across both levels with extracted parasitics, with slack and
  the slew, capacitance and fanout limits judged in every mode at SS and FF
  (`runs/flat-timing.rst`), and the drop of both levels added at each slice
  (`make ir-sum`).
- The hand-off set (`make handoff`): the cluster GDS with the slices
  merged, LEF and Liberty at SS, TT and FF and the netlist and SPEF of both
  levels, the constraints of every mode and corner with the port budgets
  as numbers, the PLL views, the slice port budgets with their flat slack,
  and the IR maps of VDD and VDDA. `doc/integration.rst` describes it.

## Known weaknesses

- The testbench is locked for release 2.0, so no test could be added to
  it. The SRAM clock unit testbench compares each port's clock edges with
  the macro's enable pins, which come from the same nets as the gates'
  enables, so a wrong enable outside test mode is left to the functional
  benches. It runs in two states without delays, so enable setup and
  glitches are left to static timing. It covers one sketch row, not all
  seven, and no netlist.
- The slice's sign-off hold slack is +4.5 ps at FF, against +8.0 ps in
  release 1.1, and its setup slack in flat timing is +5.6 ps, against +8.2 ps in release 1.0.
  Both are met, with less margin than before.
- The flow sets the SRAM port gates to ICGx4, and the repairs after the
  clock tree take every one to ICGx8DC in SLVT. No limit asks for less,
  and the SLVT share stays at 23.6%.
- Power at the top counts each slice with its own workload run (90.8 mW),
  not with the activity that the top's workload gives it.
- On the RTL of release 1.1, the top's draws of mutants with seeds 8 and
  9, each drawn before any test was written against it, caught 24 and 22 of 30 over all modules,
  and after better tests 25 and 23 of 30 on the final bench (run mut-a4),
  below the bar of 26; in control logic they catch 16 and 19 of 20. Their
  survivors are long counters (one in each), logic that changes no output
  by a reading of the RTL that was not proved, or only a cycle that the
  specification does not fix (three in seed 9), and
  single copies of repeated structures: valid flops of one word of a
  sketch row, one candidate table value or minimum compare, and bit 12 of
  one row in the capture compare. An estimate is the minimum over seven
  rows, so such a copy shows only to a probe that makes its row the only
  minimum, and the bench's 40 s do not hold a probe for each of the 3,584
  row words and 896 table values. Each draw may hit other copies, so the
  bars do not hold for every draw. `runs/mutant-draws.rst` lists every
  survivor of seeds 2 to 10 with its reason.
- Two mutants that the draws of seeds 3 and 5 caught before the sampling
  thresholds of the settings run changed now survive; each sits in one
  word of a sketch row and was caught only by that run's random traffic.
- The locked planned size is 136,000 cells for the slice and 56,000 for the
  top, twice the requirements' estimates of 68,000 and 28,000, so the
  sign-off size check is looser than the requirements. The locked limits
  are kept as they are.
- The SRAM has a typical-only view, used at every corner with a 10%
  derate. The SRAM and the PLL have no layout, so DRC and LVS see them as
  outlines, and their timing, power and drop are estimates.
- The kit has no LVS deck, so LVS traces metal to the cells' pins and
  extracts no device.
- The sign-off DRC ran on the sample of windows that the sign-off command
  draws, 256 of the top's 1,276 and 46 of the slice's 228. The other
  windows are unchecked.
- Current density and electromigration are not judged, because the kit's
  technology LEF gives no current limits.
- Neither the kit's Liberty nor the constraints set a fanout limit, so
  fanout is reported and not judged.
- Scan capture is neither simulated nor timed. Scan shift is both. The
  four-state runs cover the RTL only.
- The two mutants of the top that survive (14 and 94) change no output in
  any cycle, so no test can catch them. The verification guide gives the
  proof and the reasoning.
- The flattened netlist that sign-off draws mutants from misread a legal
  lane insert (`word[16*lane +: 16] = value`), so the rows write each lane
  with a fixed select. The verification guide says so.
- The hand-off constraints replace the port budgets' reference pins by
  numbers, so they lose the common clock path credit at outputs and are
  more pessimistic there, by up to 9.3 ps (`rep_valid`, slice, functional
  mode at SS).
- The kit's extraction has one RC corner, so each level has one SPEF for
  SS, TT and FF.
- Flat timing runs at SS and FF only. Each level is signed off at TT too.
- The interface specification does not state how many reports a walk
  that a new window cuts short still sends, nor whether counter 6 then
  counts the reports sent. The slice bench checks that such a walk sends
  only the first reports of its walk, in order, and that counter 6 counts
  what was sent.
- The settings cut, the return of queue space, the merge rate, the lag of
  a freed FIFO entry and a counter read in the cycle that it counts are
  checked cycle for cycle in unit benches, because the cluster's ports do
  not show the cycles that they count from.
- The power check counts each SRAM at what its typical-only Liberty view
  states (1.345 pJ for each edge at a clock pin, which the gates now pass
  only in enabled cycles) and adds the specification's 1.5 mW to it, so a
  row SRAM counts 6.19 mW and a bank 2.3 to 4.1 mW, and the power and drop
  figures are higher than with the specification's count alone
  (integration notes, section Power).

## Building and testing

You need the ASAP7 kit of OpenROAD-flow-scripts under `$FLOW_HOME`, the
`signoff` command, OpenROAD, Verilator, KLayout's Python module, GNU make,
Python 3 and the four tools that `tools/README.rst` lists with their
versions and the steps they run. The sign-off command is a tool of this
machine, not part of the project. The test command is:

    make ci

It runs the lock comparison, the unit testbenches with the SRAM clock
bench and its fault runs, the sign-off function, coverage and mutant
checks at both levels (the top's mutants in the background beside the
layout steps), the four-state runs and their fault cases, both levels'
layouts through routing and GDS with their floorplan checks, routed-layout
gates, bump feed point check and clock check, the early constraint runs,
flat timing across both levels and the port budgets, the equivalence
checks and the scan shift simulations, and the bad cases that each of the
project's own checks must fail on. It ends with a count of passed and
failed steps. A rehearsal (`bash .ci/run` with CI=true and an empty HOME, the locked files beside the clone) passed 41 of 41 steps in 21.6 minutes on a clean clone of fc8672a, while two sign-off runs of the top shared the machine. `.ci/run` installs what it needs and calls it.

To rebuild the release, run `make signoff` on a clean checkout. It builds
both levels to GDS with their views, runs the sign-off command on the slice
and then on the top with `--record`, runs the project's own scripts, and
writes the port budget file and the hand-off set in `build/handoff/`.
In run slice-s9 and cluster-s8 it took 87 minutes beside other runs, with its largest process at 14.2 GB. Two sign-off runs of the top side by side with other work can exhaust the machine's 47 GB. `make handoff` writes the hand-off set again from the
outputs of `make signoff`.

Other targets:

| Target | Result |
|---|---|
| `make synth-slice`, `floorplan-slice`, `place-slice`, `clock-slice`, `route-slice`, `gds-slice` | slice stages in `build/hhd_slice/` |
| `make abstract-slice` | the slice's LEF and timing views for the top |
| `make synth-cluster`, `floorplan-cluster`, `place-cluster`, `clock-cluster`, `route-cluster`, `gds-cluster` | top stages in `build/hhd_cluster/` |
| `make route-eco-slice`, `route-eco-cluster` | the ECO stage of a level on its routed database, with the edits in `ECO_SCRIPT` |
| `make check-floorplan-slice`, `check-floorplan-cluster` | floorplan and scan checks |
| `make check-routed-slice`, `check-routed-cluster` | slack of every scene at SS and FF and router violations of the routed layout |
| `make check-clock` | clock insertion and skew across both levels, with the SRAM clock pins |
| `make sram-gate-slack` | enable slack of every SRAM port gate in each mode at SS and FF, in `build/sram_gates/` |
| `make equivalence-slice`, `equivalence-cluster` | equivalence of the last layout netlist with the RTL |
| `make scan-sim-slice`, `scan-sim-cluster` | shift through every scan chain of the last layout netlist |
| `make views-cluster` | the top's LEF and timing views |
| `make flat-timing`, `make port-budgets` | flat timing of both levels in every mode at SS and FF; the slice port budget table and file |
| `make four-state-slice`, `four-state-cluster`, `four-state-case` | four-state runs of the RTL with every control output, SRAM clock and SRAM enable checked after reset; their fault cases |
| `make test-units` | the unit testbenches |
| `make ir-sum`, `make ir-maps` | the drop of both levels added at each slice; IR drop maps in `doc/images/` |
| `make power-sources-cluster` | the top's bump feed points copied into its sign-off configuration |
| `make signoff`, `make handoff` | the whole sign-off; the hand-off set in `build/handoff/` |
| `make leakage-slice`, `leakage-cluster` | leakage at SS, TT and FF from the sign-off power checks, in `build/leakage/` |
| `make power-units-slice`, `power-units-cluster` | power by kind, unit, clock part and threshold from the sign-off power checks, after the leakage targets |
| `make check-power-units-case` | the summing script's refusal of a table with an instance of no unit |
| `make picture-slice`, `picture-cluster` | layout pictures in `doc/images/` |
| `tb/run_slice.sh`, `tb/run_cluster.sh` | testbench runs with one line each |

Each stage reruns only when the content of its inputs changes. `THREADS`
(default 4) pins the thread count. Run records are in `runs/`, and the
tools behind each step are listed in `tools/README.rst`.
