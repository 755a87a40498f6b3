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

*Floorplan of run cluster-s9 with the slices of run slice-s10, drawn from
their final DEFs by `make picture-cluster`. Runs cluster-s10 and slice-s11
built the same DEFs. It keeps the outline and macro columns of release
1.0. `make picture-slice` draws the slice's placement in
`doc/images/hhd_slice.png`.*

## Release 2.1

Release 2.1 times and simulates scan capture, the single `clk_scan` pulse
with `scan_en` at 0 between the load and the unload of a stuck-at test.
Both levels get a `capture` mode (`test_mode` 1, `scan_en` 0, `clk_scan`
at 10 ns on every domain, every port at half the period outside, and at
the top the three reset pins held high by case analysis, as the test
program holds them). Sign-off, flat timing, the clock check, the top's
clock and routing stages and the routed check of the top time it, and no
crossing between the domains is excepted in it. In test mode
`hhd_sram_2p` forces its read data to 0, and `hhd_pll_ctrl` holds the PLL
in reset and forces `lock` to 0 ahead of its synchronizer, so no unknown
or uncontrolled value reaches a scan flop. The clock check gains a
test-mode part that holds each domain's mean `clk_scan` arrival within
100 ps of the core's at SS and FF, and a capture simulation on each
level's routed netlist loads every chain, pulses once and checks every
unloaded bit. The plan's section on release 2.1 gives the design, and
`runs/release-2.1.rst` the runs with the figures before and after each
change.

Release 2.1 is signed off. Its figures come from one `make signoff` on a
clean checkout of commit 701615a with an empty `build/`: SIGNOFF PASS at
the port slice (run slice-s11, 28 checks) and at the cluster top (run
cluster-s10, 29 checks) in every mode, `capture` included, and every
project script passed. `signoff run --release` passed on both levels
(runs slice-v6 and cluster-v6 at f780eff, which adds the tables that this
run wrote). The layouts are the same files as those of the first sign-off
of release 2.1 (runs slice-s10 and cluster-s9 at 474796b). Since then the
clock check measures insertion, skew, clock slew and the test-mode gaps
on the routed layouts with extracted parasitics instead of placement
estimates, flat timing reports every path from port to port and the worst
slack between the clock domains, `make signoff` writes the power tables of
the integration notes, the slice's routed check judges shift and capture,
and the scan traffic run judges `PLL_CONTROL` in test mode
(`runs/handoff-2.1.rst`). `tb/pending` lists nothing.

| Capture, at SS and FF | Limit | Release 2.0 (capture-t1) | Release 2.1 (slice-s11, cluster-s10) |
|---|---|---|---|
| Setup, worst of both levels and flat | no violation | +3,724.9 ps | +3,761.9 ps (top) |
| Hold at FF, slice / top / flat | no violation, aim +5 ps | +4.5 / +8.0 / +5.8 ps | +5.8 / +6.9 / +6.0 ps |
| Paths from port to port | none fails | none | none in any mode (flat timing) |
| Worst hold of a crossing between two domains, flat, at FF | no violation, no exception | +26.9 ps (register to core) | +32.1 ps (register to core) |
| Scan clock gap to the core, parser / register, SS and FF, on the routed layouts | at most 100 ps | +60.0 / +1.7 ps, +8.5 / -0.3 ps | +80.1 / +29.8 ps, +27.0 / +15.6 ps |
| Capture simulation, unknown or wrong unloaded bits | none | slice 480, top 624 (SRAM read data) | none in 59,748 and 278,160 bits |

## Earlier releases

Each earlier release is rebuilt from its own commit, with `make signoff`
on a clean checkout and an empty `build/`:

| Release | Commit | What `make signoff` does there | Sign-off runs |
|---|---|---|---|
| 1.0 | 64a7424 | builds both levels to GDS and signs off the slice and the top | slice-s4, cluster-s3, release runs slice-v1 and cluster-v1 |
| 1.1 with its final benches | 7ae1f3b | builds release 1.0, applies the lock lost ECO to the top and signs off the slice and the ECO'd top (`make signoff-release-1.0` then signs off release 1.0's top) | slice-s7, eco-s3, release runs slice-v3 and eco-v3, cluster-s6 |
| 2.0 | f8a2403 | builds both levels with every SRAM port clock gated and signs off the slice and the top | slice-s9, cluster-s8, release runs slice-v4 and cluster-v4 |

Release 2.0 clocks each SRAM port only in the cycles that use it, with a
clock gate for each `rclk` and `wclk` in `hhd_sram_2p`, placed at its
macro by the flow. It took the slice from 139.8 to 90.8 mW and the top
from 601.1 to 389.6 mW at TT on the workload run, against its power goals
of 95 and 410 mW (`runs/release-2.0.rst`). Its testbench was locked to
that of release 1.1, so that the power was measured on the same workload.

Release 1.1 was an ECO on the routed top of release 1.0, with its RTL and
bench changes as patches in `eco/lock_lost/` and its own sign-off
configuration with frozen targets (`runs/eco-l1.rst`). Its benches were
strengthened after the release (`runs/mutant-draws.rst`,
`runs/release-1.1-benches.rst`).

## Targets

Every figure below names the run in `runs/runs.csv` that made it, and that
run names its commit. Runs slice-s11 and cluster-s10 are one `make
signoff` on a clean checkout of 701615a, and the power tables of the
integration notes come from it too. The table's `source`
column tells whether a run was built from a clean checkout, from a
checkout, or with files that its commit does not hold (`working tree`), in
which case no commit rebuilds it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | 0.672 ns | sign-off setup slack: slice +9.4 ps, top +16.0 ps; flat across both levels +10.3 ps (inside a slice) | slice-s11, cluster-s10 |
| Hold at SS and FF, 8 ps uncertainty | no violation | sign-off: slice +5.8 ps, top +6.9 ps, both at FF; flat +6.0 ps at FF | slice-s11, cluster-s10 |
| Modes | functional, PLL bypass, scan shift at 100 MHz, and the locked limits' capture | slack, clocks and electrical rules pass in all four at SS, TT and FF | slice-s11, cluster-s10 |
| Scan capture timing, at SS and FF | no violation, no exception on a crossing, aim +5 ps hold | setup: slice +4,737.4 ps, top +3,761.9 ps, flat +3,769.2 ps; hold at FF: slice +5.8 ps, top +6.9 ps, flat +6.0 ps; worst crossing between two domains +32.1 ps hold at FF; no path from port to port in any mode | slice-s11, cluster-s10 |
| Scan clock in test mode, each domain's mean against the core's | within 100 ps at SS and FF | on the routed layouts: parser +80.1 ps and register +29.8 ps at SS, +27.0 ps and +15.6 ps at FF | cluster-s10 |
| Scan capture simulation on the routed netlists | no unknown or wrong unloaded bit | 59,748 bits at the slice (8,944 held by a gate) and 278,160 at the top (66,079 held), four patterns each, none wrong | slice-s11, cluster-s10 |
| Clock gating checks of the SRAM port gates | timed in every mode, never excepted | worst enable slack +83.5 ps setup at SS (slice) and +91.3 ps hold at FF (top); shift and capture hold every enable low, so no gating check exists there | `make sram-gate-slack` on the layouts of slice-s11 and cluster-s10 |
| Slew, capacitance and fanout across the slice boundary | Liberty and constraint limits | flat timing in every mode at SS and FF: no pin over its slew or capacitance limit; no fanout limit is set | cluster-s10 |
| Pairs per slice | one per cycle, 1,488 M/s | 1,488.2 M/s | slice-s11 bench |
| Pairs per cluster | 4,760 M/s demand | 5,603 M/s with all four streams at 5,600 M/s offered | cluster-s10 bench |
| Power at TT, functional mode, workload run | release 2.0 goals: slice at most 95 mW, top at most 410 mW | slice 90.0 mW, top 386.8 mW with the four slices, estimates that rest on the SRAM's typical-only view | slice-s11, cluster-s10 |
| Cells | about 300,000 | 57,970 per slice and 30,198 in the spine after synthesis, about 262,100; 65,848 per slice and 45,870 in the spine routed, about 309,300 | slice-s11, cluster-s10 |
| SRAMs | 42 planned | 46: eleven per slice with seven rows, two in the report queue, each port with its own clock gate | plan, Levels |
| SLVT share | at most 35% | slice 25.5%, spine 11.5% | slice-s11, cluster-s10 |
| Outline | locked goal: slice at most 21,708 um2, top at most 124,415 um2 | slice 116.856 x 185.76 um (21,707 um2), top 283.392 x 439.02 um (124,415 um2), as released | slice-s11, cluster-s10 |
| Slice shape and utilization | 1.6:1, 62% | 1.59:1, core at 62.0% after the scan swap | slice-s11 |
| Slice layers, pins | M1 to M6, pins on the spine-facing edge | routed on M2 to M6, every pin on the spine-facing edge | slice-s11 |
| Channels between slices | at most 12 um | 2.14 um between the slices of a column, 2.16 um from each slice to the spine's rows | cluster-s10 |
| Top layers | signals M1 to M7, power M8 and M9 | no signal wire above M7; the PLL halo holds only the PLL's nets below M8 | cluster-s10 |
| VDDA | its own net, never joined to VDD | not joined to VDD or VSS; LVS passes with VDDA as its own net | cluster-s10 |
| Clock insertion from the PLL, skew across both levels | at most 650 ps, 120 ps | on the routed layouts with extracted parasitics: 418.7 ps and 24.0 ps at SS, 282.4 ps and 30.5 ps at FF, over every register and SRAM clock pin of the spine and the four slice instances | cluster-s10 |
| Clock slew | SRAM clock pins at most 227 ps (the SRAM view); no clock-path limit set | in every mode at SS and FF: SRAM clock pins at most 30.2 ps, every clock network pin at most 85.7 ps (`clk_core_out`, SS) | cluster-s10 |
| Static IR drop, fed from the bumps | 3% on VDD across both levels, 2% on VDDA | both levels added at each slice: 1.22% on VDD, 1.24% on VSS; 0.46% on VDDA; slice alone 0.46%, top alone 0.78% | slice-s11, cluster-s10 |
| Coverage | 90% of lines and branches | 100% at both levels | slice-s11, cluster-s10 |
| Mutants | 85% of 30, 70% of 20 in control logic | default draw: slice 27 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | slice-s11, cluster-s10, slice-v6, cluster-v6 |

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

- Release 2.1: the capture mode at both levels in the constraints, sign-off,
  flat timing, the top's clock, routing and ECO stages, the routed check of
  the top and the hand-off constraints; the SRAM read data and the PLL
  lock masked and the PLL held in reset in test mode; the test-mode part
  of the clock check; the capture simulation of both routed netlists with
  its three fault cases; the scan traffic run of the cluster testbench;
  review items R4-1 to R4-4; the interface specification's test-mode
  section, the plan's section on release 2.1, the scan test section of the
  integration notes and the run record `runs/release-2.1.rst`.
- The hand-off figures of release 2.1 on the routed layouts: the clock
  check reads the routed netlists of both levels with their extracted
  parasitics (insertion, skew, clock slew in every mode with every SRAM
  clock pin held to 227 ps, and the test-mode gaps), flat timing reports
  every path from port to port and the worst slack of each pair of clock
  domains and fails its case without the capture reset case analysis, the
  slice's routed check judges shift and capture, and the scan traffic run
  judges `PLL_CONTROL` in test mode (`runs/handoff-2.1.rst`, with the
  estimate against the routed figure of every clock figure).
- The integration notes' clock, report port, flat timing, crossing and port
  budget tables, written by `make integration-tables`, and their power
  tables, written by `make power-tables`, from the reports of the layouts
  that the hand-off set holds, in `make signoff`.
- Release 2.0: the SRAM port clock gates in the RTL, their sizing and
  placement at both levels, the top's clock stage for write-port gates,
  the clock check with the SRAM clock pins counted, the power goals of
  both configurations, the SRAM clock unit testbench and the four-state
  checks of every SRAM clock and enable with their fault cases, the default
  mutant draws of both levels, the plan's section on release 2.0 with the
  target derivation, review items R2-1 to R2-3, the power in the
  integration notes and the run record `runs/release-2.0.rst`.
- Release 1.1 (`STATUS[3]`, lock lost) folded into the sources, with its
  bench, and its ECO retired. Each level keeps its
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
  testbench (nine runs), unit testbenches and four-state runs at both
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

- The SRAM clock unit testbench compares each port's clock edges with
  the macro's enable pins, which come from the same nets as the gates'
  enables, so a wrong enable outside test mode is left to the functional
  benches. It runs in two states without delays, so enable setup and
  glitches are left to static timing. It covers one sketch row, not all
  seven, and no netlist.
- The slice's sign-off setup slack is +9.4 ps at SS and its hold slack
  +5.8 ps at FF, against +13.9 ps and +4.5 ps in release 2.0. Both are
  met with little margin.
- The capture simulation applies four random patterns of one capture
  pulse each. The bit arrays' SRAM read data reached no flop in them, the
  cells' timing is not simulated, the synchronizer stages and the outputs
  are not compared, and `lock-unmasked` shows only in patterns that load
  the PLL reset register with 0. No fault simulation or pattern generation
  runs, so fault coverage is not computed, and at-speed test is not
  supported.
- The delay cells ahead of the parser and register selects are sized by
  the top's clock stage at SS in shift, on wires estimated from placement.
  On the routed layouts the parser domain takes `clk_scan` 80.1 ps after
  the core at SS, within the 100 ps limit by 19.9 ps, where the estimate
  gave 8.7 ps. The estimate gives every clock net the resistance of M5,
  while the core trunk runs on M7, so the core's arrival falls by about
  80 ps routed and the parser's, mostly cell delay, by about 9 ps.
- Capture times the same paths as shift, because the scan flops' checks
  on D hold in shift too, so the capture figures equal the shift figures.
- The slice's routing stage times shift and capture on its extracted wires
  and does not repair them. They pass with the functional mode's hold
  slack (+6.0 ps at FF).
- The port-to-port check finds a path by the timer's search from each
  input, and a pair that a false path hides only by the fanout search,
  which stops at constant and disabled arcs. Clock network pairs
  (`clk_ref` or `clk_scan` to `clk_core_out`) are counted and not judged.
- The cluster bench's nine runs took 51 s in the sign-off run of
  cluster-s10, beside two CI runs, and 44 s in cluster-v6, against the
  40 s after which the sign-off command notes that gate simulation and
  mutants slow down (it does not fail). The bench script alone took 32.7 s
  on a quiet machine and up to 41.6 s under load.
- The scan traffic run's read of `PLL_CONTROL` in test mode expects 0 in
  bits 31 to 1, which the register table gives but the test-mode section
  does not repeat.
- The flow sets the SRAM port gates to ICGx4, and the repairs after the
  clock tree take every one to ICGx8DC in SLVT. No limit asks for less,
  and the SLVT share of the slice is 25.5%.
- Power at the top counts each slice with its own workload run (90.0 mW),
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
- The four-state runs cover the RTL only.
- The mutants that survive the default draws of release 2.1, 7, 11, 29
  and 96 at the slice and 14 and 94 at the top, change no port in any
  cycle of a run that keeps to the specification, by a reading of the RTL
  that was not proved. The verification guide gives the reason for each.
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
flat timing across both levels and the port budgets, the integration
tables, the equivalence checks, the scan shift and capture simulations,
and the bad cases that each of the project's own checks must fail on. It ends with a count of passed and
failed steps. A rehearsal (`bash .ci/run` with CI=true and an empty HOME)
passed 47 of 47 steps in 28.1 minutes on a clean clone of 57cecd7, while
the sign-off run of cluster-s10 shared the machine. The commits after it
change documents, run records, generated tables and the tool notes only.
`.ci/run` installs what it needs and calls it.

To rebuild the release, run `make signoff` on a clean checkout. It builds
both levels to GDS with their views, runs the sign-off command on the slice
and then on the top with `--record`, runs the project's own scripts, and
writes the port budget file, the integration tables
(`doc/integration_tables.rst`), the power tables (`doc/power_tables.rst`)
and the hand-off set in `build/handoff/`. In runs slice-s11 and cluster-s10
it took 121 minutes beside two CI rehearsals, with its largest process at
14.1 GB. Two sign-off runs of the top side by side with other work can exhaust the machine's 47 GB. `make handoff` writes the hand-off set again from the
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
| `make check-clock`, `check-clock-case` | clock insertion, skew and slew across both levels on the routed netlists with their extracted parasitics, with the SRAM clock pins, and each domain's scan clock arrival in test mode; its bad case |
| `make sram-gate-slack` | enable slack of every SRAM port gate in each mode at SS and FF, in `build/sram_gates/` |
| `make equivalence-slice`, `equivalence-cluster` | equivalence of the last layout netlist with the RTL |
| `make scan-sim-slice`, `scan-sim-cluster` | shift through every scan chain of the last layout netlist |
| `make scan-capture-slice`, `scan-capture-cluster`, `scan-capture-case` | load, one capture pulse and unload of every chain of the last layout netlist; its fault cases |
| `make integration-tables` | the layout tables of the integration notes, from the clock check, flat timing and the port budget file |
| `make views-cluster` | the top's LEF and timing views |
| `make flat-timing`, `make port-budgets` | flat timing of both levels in every mode at SS and FF, with the paths from port to port and the worst slack between clock domains; the slice port budget table and file |
| `make flat-timing-case`, `flat-timing-ports-case` | flat timing's bad cases, the second with the capture constraints without their reset case analysis |
| `make four-state-slice`, `four-state-cluster`, `four-state-case` | four-state runs of the RTL with every control output, SRAM clock and SRAM enable checked after reset; their fault cases |
| `make test-units` | the unit testbenches |
| `make ir-sum`, `make ir-maps` | the drop of both levels added at each slice; IR drop maps in `doc/images/` |
| `make power-sources-cluster` | the top's bump feed points copied into its sign-off configuration |
| `make signoff`, `make handoff` | the whole sign-off; the hand-off set in `build/handoff/` |
| `make leakage-slice`, `leakage-cluster` | leakage at SS, TT and FF from the sign-off power checks, in `build/leakage/` |
| `make power-units-slice`, `power-units-cluster` | power by kind, unit, clock part and threshold from the sign-off power checks, after the leakage targets |
| `make check-power-units-case` | the summing script's refusal of a table with an instance of no unit |
| `make power-tables`, `power-tables-case` | the power tables of the integration notes (`doc/power_tables.rst`) from the sign-off power checks and the leakage runs; the refusal of a cut-off workload log |
| `make picture-slice`, `picture-cluster` | layout pictures in `doc/images/` |
| `tb/run_slice.sh`, `tb/run_cluster.sh` | testbench runs with one line each |

Each stage reruns only when the content of its inputs changes. `THREADS`
(default 4) pins the thread count. Run records are in `runs/`, and the
tools behind each step are listed in `tools/README.rst`.
