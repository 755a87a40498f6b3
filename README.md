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

*Floorplan of run cluster-s3 with the slices of run slice-s4, drawn from
their final DEFs by `make picture-cluster`. The ECO of release 1.1 keeps
this floorplan and every cell of it in place. `make picture-slice` draws the
slice's placement in `doc/images/hhd_slice.png`.*

## Release 1.1

Release 1.1 adds `STATUS[3]`, lock lost, a sticky record of a loss of PLL
lock that only the PLL reset and `rst_n` clear (interface specification,
section Lock loss). It is made as an ECO on the signed-off top of release
1.0, which still builds unchanged from `rtl/`, the constraints and the flow
scripts. The RTL and bench changes are patches in `eco/lock_lost/`, which
make applies to a copy, and the database edits are `eco/lock_lost/eco.tcl`,
run by the top's ECO stage `flow/hhd_cluster/eco.tcl`. No slice ECO exists
in release 1.1. The plan's section on changes after release gives the
method.

Release 1.1 is signed off. Its figures come from commit 4a53eca. One
`make signoff` on a clean checkout of that commit, with an empty `build/`,
rebuilt release 1.0 byte for byte, applied the ECO and gave SIGNOFF PASS at
the port slice (run slice-s5) and on the ECO'd top against its own
configuration `hhd_cluster-lock_lost` (run eco-s1, 29 checks), with the
frozen targets met. Every project script passed on the ECO'd top (flat
timing, summed drop, clock check, scan shift through the changed chain,
four-state runs of the patched RTL, equivalence with the patched RTL and
port budgets), and the hand-off set in `build/handoff/` was written from
the ECO'd top with the released slice. `signoff run --release` passed on
the ECO's configuration (run eco-v1), and release 1.0's top configuration
passed on the rebuilt release 1.0 database through `make
signoff-release-1.0` (run cluster-s4). `signoff/pending` lists nothing. The
commits after 4a53eca change documents, run records, tool log excerpts, the
CI steps, the power scripts and the benches, and no RTL, constraint, flow
script or layout. The next section gives the sign-off with the new
benches.

| ECO figure | Target | eco-s1 |
|---|---|---|
| cells moved | 0 | 0 |
| cells removed | at most 6, each named | 6, the old cone of `reg_rdata[3]` |
| cells added | at most 63 | 63: 1 register, 56 cone cells, 6 buffers |
| nets rerouted | at most 122 | 122, of which 7 are neighbours that the router moved |
| setup slack, functional, SS | 0 or more | +16.1 ps, as in release 1.0 |
| hold slack, FF | 0 or more | +7.0 ps, as in release 1.0 |
| ports, pins, pin order, outline, placement, clock tree | as released | as released, with the new register as one new clk_reg sink |

The run record `runs/eco-l1.rst` derives the targets and gives the slack
of every mode before and after.

### Benches after release 1.1

The slice and cluster benches were strengthened after release 1.1, with no
change to the RTL, constraints, flow scripts or layouts. Their figures come
from commit 7ae1f3b (`runs/mutant-draws.rst`, `runs/release-1.1-benches.rst`).
On a clean checkout of it, `make signoff` gave SIGNOFF PASS again at the
slice (run slice-s7, 28 checks) and on the ECO'd top (run eco-s3), with the
new benches on the RTL and on both netlists. The kernel killed the top's
first sign-off run for want of memory while other runs shared the machine,
and the top's part of `make signoff` was run again with the same commands
(`runs/release-1.1-benches.rst`). `signoff run --release` passed on both configurations on
those layouts (runs slice-v3 and eco-v3), and `make signoff-release-1.0`
passed (run cluster-s6). The layouts were built from an empty `build/` at
commit 51c3ab7, whose layout inputs equal those of 7ae1f3b, and make found
every layout stage up to date. The commits after 7ae1f3b change documents
and run records only.

The slice bench checks `stat_value` in every cycle, holds the walks that a
new window cuts short to their first reports in walk order with counter 6,
and gives every candidate entry its minimum from each row alone in a run
of its own. The cluster bench fills and replaces every candidate table,
reads slice statistics at the 20-cycle bound, checks the core period to
50 ppm, sweeps every bitmap word around a core reset, reads all slice
counters after one, reads back every divider bit, checks the sampling
threshold at its edges and one window length exactly. Five cycle counts
that the cluster's ports do not show are checked in unit benches.

With these benches the draws of mutants with seeds 2 to 6 and the default
draw meet both bars at both levels. At the top, four more seeds were drawn
as each bench change came, each before any test was written against it:
seeds 7 and 10 meet both bars, and seeds 8 and 9 catch 25 and 23 of 30
over all modules on the final bench, below the bar of 26. Their survivors
sit in long counters, in logic that reaches no output, and in single
copies of the sketch rows' valid flops and the candidate tables, which an
estimate's minimum over seven rows hides unless a probe aims at that copy.
The weaknesses below give the details.

## Release 1.0

Release 1.0 is signed off. Its figures come from commit 64a7424. One
`make signoff` on a clean checkout of that commit gave SIGNOFF PASS at the
port slice (run slice-s4, functional and scan shift modes) and at the
cluster top (run cluster-s3, functional, PLL bypass and scan shift modes),
each at SS, TT and FF, with the locked outline goals met. The project's own
scripts passed on the same layouts, and the release runs of the sign-off
command on those layouts passed at both levels with nothing pending (runs
slice-v1 and cluster-v1). `signoff/pending` lists nothing. The commits
after 64a7424 change only documents, pictures and run records.

Every figure below names the run in `runs/runs.csv` that made it, and that
run names its commit. The table's `source` column tells whether a run was
built from a clean checkout, from a checkout, or with files that its commit
does not hold (`working tree`), in which case no commit rebuilds it.

## Targets

The measured figures are those of release 1.0. Release 1.1 reads the same
in every row (runs slice-s5 and eco-s1 on the ECO'd top, with the project's
scripts in the same `make signoff`), except that the spine holds 29,932
cells after synthesis of the patched RTL and 46,390 routed, with the SLVT
share still 8.4%, the skew across both levels at SS is 23.3 ps, and the shift-mode
setup slack at SS is 3.63 ns instead of 3.80 ns. Coverage stays at 100% and
the sign-off mutants at 29 of 30 and 19 of 20.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | 0.672 ns | sign-off setup slack: slice +12.9 ps, top +16.1 ps; flat across both levels +8.2 ps (inside a slice) | slice-s4, cluster-s3 |
| Hold at SS and FF, 8 ps uncertainty | no violation | sign-off: slice +8.0 ps, top +7.0 ps, both at FF; flat +6.9 ps | slice-s4, cluster-s3 |
| Modes | functional, PLL bypass, scan shift at 100 MHz | slack, clocks and electrical rules pass in all three at SS, TT and FF | cluster-s3 |
| Slew, capacitance and fanout across the slice boundary | Liberty and constraint limits | flat timing in every mode at SS and FF: no pin over its slew or capacitance limit; no fanout limit is set | cluster-s3 |
| Pairs per slice | one per cycle, 1,488 M/s | 1,488.2 M/s | slice-s4 bench |
| Pairs per cluster | 4,760 M/s demand | 5,602 M/s with all four streams at 5,600 M/s offered | cluster-s3 bench |
| Cells | about 300,000 | 57,645 per slice and 29,957 in the spine after synthesis, about 260,500; 66,898 per slice and 46,333 in the spine routed, about 314,000 | slice-s4, cluster-s3 |
| SRAMs | 42 planned | 46: eleven per slice with seven rows, two in the report queue | plan, Levels |
| SLVT share | at most 35% | slice 24.6%, spine 8.4% | slice-s4, cluster-s3 |
| Power at TT, functional mode, bench workload | no target | slice 139.8 mW, top 601.1 mW with the four slices, estimates that rest on the SRAM's typical-only view; split by kind, unit, clock and corner in the integration notes, section Power | power-p1, power-p2 |
| Outline | locked goal: slice at most 21,708 um2, top at most 124,415 um2 | slice 116.856 x 185.76 um (21,707 um2), top 283.392 x 439.02 um (124,415 um2) | slice-s4, cluster-s3 |
| Slice shape and utilization | 1.6:1, 62% | 1.59:1, core at 61.9% after the scan swap | slice-s4 |
| Slice layers, pins | M1 to M6, pins on the spine-facing edge | routed on M2 to M6, every pin on the spine-facing edge | slice-s4 |
| Channels between slices | at most 12 um | 2.14 um between the slices of a column, 2.16 um from each slice to the spine's rows | cluster-s3 |
| Top layers | signals M1 to M7, power M8 and M9 | no signal wire above M7; the PLL halo holds only the PLL's nets below M8 | cluster-s3 |
| VDDA | its own net, never joined to VDD | not joined to VDD or VSS; LVS passes with VDDA as its own net | cluster-s3 |
| Clock insertion from the PLL, skew across both levels | at most 650 ps, 120 ps | 473.6 ps and 23.2 ps at SS, 330.6 ps and 32.6 ps at FF | cluster-s3 |
| Static IR drop, fed from the bumps | 3% on VDD across both levels, 2% on VDDA | both levels added at each slice: 1.79% on VDD, 1.80% on VSS; 0.46% on VDDA; slice alone 0.61%, top alone 1.57% | slice-s4, cluster-s3 |
| Coverage | 90% of lines and branches | 100% at both levels | slice-s4, cluster-s3 |
| Mutants | 85% of 30, 70% of 20 in control logic | default draw: slice 27 of 30 and 19 of 20, top 29 of 30 and 19 of 20; seeds 2 to 6: slice at least 27 and 18 in each, top at least 26 and 16 in each; seeds 7 to 10 at the top: 28, 25, 23 and 26 of 30, seeds 8 and 9 below the bar (`runs/mutant-draws.rst`) | slice-s7, eco-s3, mut-a1, mut-a4 |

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

- Release 1.1: the lock lost bit as an ECO (specification, RTL and bench
  patches, ECO stages of both levels, the top's ECO with its own sign-off
  configuration and frozen targets, review items E1 to E4), signed off as
  the section above says, with the hand-off set written from the ECO'd top.
- Draws of mutants with seeds 2 to 6 at both levels, each meeting both
  bars on the final benches, better tests for the survivors of seeds 2 to
  6, 8 and 9 that a check of a whole structure or a register reaches, and
  checks of the meeting outcomes' cycle counts (`runs/mutant-draws.rst`,
  verification guide). Seeds 8 and 9 of the top stay below the bar, as the
  weaknesses say.
- Power of each level by kind, clock part, unit, threshold and corner, in
  the integration notes (section Power, runs power-p1 and power-p2, made
  on the layouts and benches of 4a53eca; the shorter workload run of
  7ae1f3b gives 139.9 and 598.8 mW in slice-s7 and eco-s3).

- The specification, the plan and the review table (`doc/interface.rst`,
  `doc/plan.rst`, `doc/design_review.rst`), with the slice pipeline,
  candidate table, verification guide and integration notes beside them.
  The interface specification gives the outcome wherever requests meet on
  one address or resource, and the verification guide names the bench run
  that shows each one.
- RTL of every unit at full size, frozen since commit ea4ac15. A change to
  `rtl/` needs a reason from a report, a review or a failing test, named in
  its commit.
- The reference model, the slice testbench (twelve runs), the cluster
  testbench (seven runs, eight in release 1.1), unit testbenches and four-state runs at both
  levels, with 100% line and branch coverage and the mutant bars met.
- PLL views (LEF, Liberty at three corners, stub and behavioural model) and
  the project's own model of the register-file SRAM.
- Constraints for every mode at both levels and the sign-off
  configurations, with the locked limits and outline goals.
- Synthesis, floorplan, power grid, scan swap and stitching, placement,
  clock tree, routing and GDS at both levels.
- Whole sign-off at both levels in every mode (slice-s4, cluster-s3) and the
  release runs (slice-v1, cluster-v1).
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

- The ECO reroutes 7 nets more than its changed pins need, because the
  router moved a via or a jog of 7 neighbouring nets to make way. Holding
  them as obstructions made the router move more nets in every round, so
  the target on rerouted nets counts them (`runs/eco-l1.rst`).
- The ECO stage's own list of nets that the router moved compares length,
  piece count and box, and missed one of the 7 (`net13137`). The sign-off
  count is exact.
- The mutant draw of the patched design put no mutant in the new logic.
  The faults that the verification guide lists for the lock lost run were
  made by hand and each failed the run.
- The top's draws of mutants with seeds 8 and 9, each drawn before any
  test was written against it, caught 24 and 22 of 30 over all modules,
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
- The cluster bench's eight runs of release 1.1 take 35.2 s together in
  run eco-s3, close to the 40 s that the sign-off command asks for.
- The copied decode of `reg_addr` makes the shift-mode path from
  `reg_addr[13]` to `reg_rdata[3]` 171 ps longer at SS than in release
  1.0, with 3.6 ns of slack left.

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
  states (about 8 mW at 1.488 GHz) and adds the specification's 1.5 mW to
  it, so each SRAM counts 9.65 mW, and the power and drop figures are
  higher than with the specification's count alone (integration notes,
  section Power).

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
constraint runs, flat timing across both levels and the port budgets, the
equivalence checks and the scan shift simulations, and the bad cases that
each of the project's own checks must fail on. For release 1.1 it also
runs the patched design's bench, coverage, mutants and four-state runs, and
the ECO stage on the released top with its frozen targets, equivalence and
scan shift. The ECO stage runs in CI because it adds about two minutes to
a top that CI routes anyway. The top's mutants run on the patched design
alone, which holds the released RTL of every other file, in the background
beside the layout steps. So CI stays near 30 minutes: 26.6 minutes and 48
steps passed on a clean clone of commit 98a852a with an empty HOME. It
ends with a count of passed and failed steps. `.ci/run` installs what it
needs and calls it.

To rebuild the release, run `make signoff` on a clean checkout. It builds
both levels of release 1.0 to GDS with their views, applies the ECO of
release 1.1 to the top, runs the sign-off command on the slice and then on
the ECO'd top with `--record`, runs the project's own scripts on the ECO'd
top, and writes the port budget file and the hand-off set in
`build/handoff/` from it. `make signoff-release-1.0` then signs off the
rebuilt release 1.0 top against its own configuration. With
`SIGNOFF_JOBS=8` it took 60 minutes in run eco-s1, and its largest
process took 15 GB, and two sign-off runs of the top side by side with
other work can exhaust the machine's 47 GB. `make handoff-eco` writes the hand-off set again from
the outputs of `make signoff`, and `make handoff` writes release 1.0's once
`make signoff-release-1.0`, `make flat-timing` and `make port-budgets` have
run. The sign-off command is a tool of this machine,
not part of the project.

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
| `make views-cluster` | the top's LEF and timing views |
| `make flat-timing`, `make port-budgets` | flat timing of both levels in every mode at SS and FF; the slice port budget table and file |
| `make four-state-slice`, `four-state-cluster` | four-state runs of the RTL with every control output checked after reset |
| `make ir-sum`, `make ir-maps` | the drop of both levels added at each slice; IR drop maps in `doc/images/` |
| `make power-sources-cluster` | the top's bump feed points copied into its sign-off configuration |
| `make signoff`, `make handoff-eco`, `make handoff` | the whole sign-off; the hand-off set of release 1.1 or 1.0 in `build/handoff/` |
| `make eco-src`, `eco-synth`, `gds-eco`, `views-eco` | the patched copy, its synthesis, the ECO'd top to GDS, its views, in `build/eco/lock_lost/` |
| `make eco-slice` | the slice's ECO stage, which has nothing to do in release 1.1 |
| `make check-routed-eco`, `check-clock-eco`, `scan-sim-eco`, `equivalence-eco`, `flat-timing-eco`, `four-state-eco`, `ir-sum-eco`, `port-budgets-eco`, `handoff-eco` | the project's checks and the hand-off set on the ECO'd top |
| `make signoff-function-eco`, `signoff-coverage-eco`, `signoff-mutants-eco`, `signoff-frozen-eco` | bench, coverage, mutants and frozen targets of the ECO's configuration |
| `make signoff-release-1.0` | sign-off of the rebuilt release 1.0 top against its configuration |
| `make leakage-slice`, `leakage-eco` | leakage of the slice and of the ECO'd top at SS, TT and FF from their sign-off power checks, in `build/leakage/` |
| `make power-units-slice`, `power-units-eco` | power by kind, unit, clock part and threshold from the sign-off power checks, after the leakage targets |
| `make check-power-units-case` | the summing script's refusal of a table with an instance of no unit |
| `make picture-slice`, `picture-cluster` | layout pictures in `doc/images/` |
| `tb/run_slice.sh`, `tb/run_cluster.sh` | testbench runs with one line each |

Each stage reruns only when the content of its inputs changes. `THREADS`
(default 4) pins the thread count. Run records are in `runs/`, and the
tools behind each step are listed in `tools/README.rst`.
