Release notes
=============

Each release of the Gorgona-HHD cluster is rebuilt from its own commit by
``make signoff`` on a clean checkout with an empty ``build/``. Every figure
names the run in ``runs/runs.csv`` that made it, and that run names its
commit. The table's ``source`` column tells whether a run was built from a
clean checkout, from a checkout, or with files that its commit does not
hold (``working tree``), in which case no commit rebuilds it. The figures
of the current release against the targets are in the README.

Release 2.3
-----------

Release 2.3 mends two faults of the PLL control path in the top. A divider
write requested during ``rst_n`` or in the first 9 ``clk_reg`` cycles after
it was acknowledged and dropped, because the count of cycles in PLL reset
did not count the cycles of ``rst_n``. A drop of lock between two samples
of the lock synchronizer reset the core domain and left lock lost at 0,
because the core reset request took the PLL's raw lock. The count now
starts full in ``rst_n``, and the core reset request takes the
synchronized lock, which lock lost also reads. The cluster bench gains
divider writes around ``rst_n`` in its resets run and drops of lock of 2 ns
and 20 ns with the PLL output running in its lock_lost run, and both fail
on the RTL of release 2.2. The slice does not change. The Gorgona-HHD
plan, section Release 2.3, PLL control, gives the design, and the run
record release-2.3 gives the runs with the figures before and after.

To rebuild release 2.3, run ``make signoff`` on a clean checkout of commit
81587af. That run gave SIGNOFF PASS at the port slice (run slice-s13, 28
checks) and at the cluster top (run cluster-s12, 29 checks) in every mode,
and every project script passed. ``signoff run --release`` was not run on
these layouts. The commits after 81587af rename a port connection in two
unit benches, let the scan capture fault case open masks that synthesis
merged into select terms, and change documents, tables and run records.
Release 2.2 still rebuilds from 6f89cc1.

.. list-table:: Figures that moved, at SS and FF
   :header-rows: 1

   * - Figure
     - Limit or aim
     - Release 2.2 (slice-s12, cluster-s11)
     - Release 2.3 (slice-s13, cluster-s12)
   * - setup at SS, slice / top / flat
     - no violation
     - +16.1 / +24.7 / +9.0 ps
     - +16.1 / +20.2 / +9.0 ps
   * - hold at FF, slice / top / flat
     - no violation
     - +5.6 / +7.7 / +5.5 ps
     - +5.6 / +8.2 / +5.5 ps
   * - worst hold of a crossing in capture, flat, FF
     - no violation, no exception
     - +26.1 ps
     - +17.5 ps
   * - insertion and skew on the routed layout
     - 650 ps, 120 ps
     - 418.2 / 283.6 ps, 26.1 / 33.1 ps
     - 415.7 / 281.9 ps, 26.4 / 29.6 ps
   * - scan clock gap to the core, parser / register, SS and FF
     - at most 100 ps
     - +19.0 / -2.4 ps, -15.3 / -3.8 ps
     - +25.0 / -4.8 ps, -12.0 / -3.7 ps
   * - hold buffers, slice / spine
     -
     - 2,676 / 7,101
     - 2,676 / 6,833
   * - power at TT, slice / top
     - 95 / 410 mW
     - 90.02 / 386.21 mW
     - 90.02 / 386.82 mW

Release 2.2
-----------

Release 2.2 makes the clock stages estimate the clock wires as the routed
layout extracts them. The hand-built trunk, branches and ``clk_scan``
repeaters of the top were signal nets, which the router estimates at the
signal wire values (32.3 ohm/um) although they are routed on M6 and M7 at
about 13 ohm/um, and the flow's line for M5 clock wires had no effect.
Every net of the top's clock networks is now typed as a clock net before
each estimate of its clock stage, and both clock stages balance, size and
repair on estimates from the kit's extraction rules once the tree is
built. The delay cells ahead of the parser and register selects are sized
at SS and FF together against the core's mean inside the slices. The RTL,
the constraints and the testbench did not change. The Gorgona-HHD plan,
section Release 2.2, clock wire estimates, gives the design, and the run
record release-2.2 gives the routed layers of each class of clock net,
the runs that chose the change and the figures before and after.

To rebuild release 2.2, run ``make signoff`` on a clean checkout of commit
6f89cc1. That run gave SIGNOFF PASS at the port slice (run slice-s12, 28
checks) and at the cluster top (run cluster-s11, 29 checks) in every mode,
and every project script passed. ``signoff run --release`` passed on both
levels (runs slice-v7 and cluster-v7 at 02c04f1, which adds the tables that
this run wrote). The commits after 6f89cc1 change a comment, the tool
notes, documents and run records only.

.. list-table:: Clock figures at SS and FF
   :header-rows: 1

   * - Figure
     - Limit or aim
     - Release 2.1 (slice-s11, cluster-s10)
     - Release 2.2 (slice-s12, cluster-s11)
   * - clock-stage estimate of insertion, over the routed figure
     - within 10 ps
     - +59.2 / +50.4 ps
     - +0.8 / -3.5 ps
   * - clock-stage estimate of the test-mode means, largest difference
     - within 10 ps
     - 93.6 ps (register, SS)
     - 7.8 ps (register, SS)
   * - insertion and skew on the routed layout
     - 650 ps, 120 ps
     - 418.7 / 282.4 ps, 24.0 / 30.5 ps
     - 418.2 / 283.6 ps, 26.1 / 33.1 ps
   * - scan clock gap to the core, parser / register, SS and FF
     - at most 100 ps, aim 40 ps
     - +80.1 / +29.8 ps, +27.0 / +15.6 ps
     - +19.0 / -2.4 ps, -15.3 / -3.8 ps
   * - setup at SS, slice / top / flat
     - no violation
     - +9.4 / +16.0 / +10.3 ps
     - +16.1 / +24.7 / +9.0 ps
   * - hold at FF, slice / top / flat
     - no violation
     - +5.8 / +6.9 / +6.0 ps
     - +5.6 / +7.7 / +5.5 ps
   * - worst hold of a crossing in capture, flat, FF
     - no violation, no exception
     - +32.1 ps
     - +26.1 ps
   * - hold buffers, slice / spine
     -
     - 2,850 / 7,477
     - 2,676 / 7,101
   * - power at TT, slice / top
     - 95 / 410 mW
     - 90.02 / 386.82 mW
     - 90.02 / 386.21 mW

Release 2.1
-----------

Release 2.1 times and simulates scan capture, the single ``clk_scan``
pulse with ``scan_en`` at 0 between the load and the unload of a stuck-at
test. Both levels get a ``capture`` mode (``test_mode`` 1, ``scan_en`` 0,
``clk_scan`` at 10 ns on every domain, every port at half the period
outside, and at the top the three reset pins held high by case analysis,
as the test program holds them). Sign-off, flat timing, the clock check,
the top's clock and routing stages and the routed check of the top time
it, and no crossing between the domains is excepted in it. In test mode
``hhd_sram_2p`` forces its read data to 0, and ``hhd_pll_ctrl`` holds the
PLL in reset and forces ``lock`` to 0 ahead of its synchronizer, so no
unknown or uncontrolled value reaches a scan flop. The clock check gains a
test-mode part that holds each domain's mean ``clk_scan`` arrival within
100 ps of the core's at SS and FF, and a capture simulation on each
level's routed netlist loads every chain, pulses once and checks every
unloaded bit. The Gorgona-HHD plan, section Release 2.1, scan capture,
gives the design, and the run record release-2.1 gives the runs with the
figures before and after each change.

To rebuild release 2.1, run ``make signoff`` on a clean checkout of commit
701615a. That run gave SIGNOFF PASS at the port slice (run slice-s11, 28
checks) and at the cluster top (run cluster-s10, 29 checks) in every mode,
``capture`` included, and every project script passed. ``signoff run
--release`` passed on both levels (runs slice-v6 and cluster-v6 at
f780eff, which adds the tables that this run wrote). The layouts are the
same files as those of the first sign-off of release 2.1 (runs slice-s10
and cluster-s9 at 474796b). Since then the clock check measures
insertion, skew, clock slew and the test-mode gaps on the routed layouts
with extracted parasitics instead of placement estimates, flat timing
reports every path from port to port and the worst slack between the
clock domains, ``make signoff`` writes the power tables of the integration
notes, the slice's routed check judges shift and capture, and the scan
traffic run judges ``PLL_CONTROL`` in test mode. The run record
handoff-2.1 gives each of these changes with its figures.

.. list-table:: Capture at SS and FF
   :header-rows: 1

   * - Figure
     - Limit
     - Release 2.0 (capture-t1)
     - Release 2.1 (slice-s11, cluster-s10)
   * - setup, worst of both levels and flat
     - no violation
     - +3,724.9 ps
     - +3,761.9 ps (top)
   * - hold at FF, slice / top / flat
     - no violation, aim +5 ps
     - +4.5 / +8.0 / +5.8 ps
     - +5.8 / +6.9 / +6.0 ps
   * - paths from port to port
     - none fails
     - none
     - none in any mode (flat timing)
   * - worst hold of a crossing between two domains, flat, at FF
     - no violation, no exception
     - +26.9 ps (register to core)
     - +32.1 ps (register to core)
   * - scan clock gap to the core, parser / register, SS and FF, on the
       routed layouts
     - at most 100 ps
     - +60.0 / +1.7 ps, +8.5 / -0.3 ps
     - +80.1 / +29.8 ps, +27.0 / +15.6 ps
   * - capture simulation, unknown or wrong unloaded bits
     - none
     - slice 480, top 624 (SRAM read data)
     - none in 59,748 and 278,160 bits

How the targets were measured
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README's table of targets gives the figures of release 2.1. This is
how each row was read.

- Core clock and hold. The level figures are the sign-off setup slack at
  SS and hold slack at FF. The flat figure is the worst path across both
  levels, and the worst setup path lies inside a slice.
- Modes. A mode passes when its slack, clocks and electrical rules pass.
- Scan capture timing. The crossing figure is the worst hold of a path
  between two clock domains in flat timing at FF. Flat timing found no
  path from port to port in any mode.
- Scan clock in test mode. The clock check measures the gap between each
  domain's mean arrival and the core's on the routed layouts.
- Scan capture simulation. Each level ran four patterns. At the slice
  8,944 of the unloaded bits were held by a clock gate, and at the top
  66,079.
- Clock gating checks. ``make sram-gate-slack`` read the layouts of
  slice-s11 and cluster-s10. Shift and capture hold every enable low, so no
  gating check exists in those modes.
- Slew, capacitance and fanout. Flat timing judged every mode at SS and
  FF. Neither the kit nor the constraints set a fanout limit.
- Pairs per slice and per cluster. The figures come from the benches of
  the sign-off runs. The cluster figure was measured with all four
  streams at 5,600 M/s offered.
- Power. The goals were set in release 2.0, and the top's figure counts
  its four slices.
- Cells. The synthesized figures are 57,970 per slice and 30,198 in the
  spine.
- SRAMs. Seven rows give eleven SRAMs per slice, and each SRAM port has
  its own clock gate (Gorgona-HHD plan, section Levels).
- Outline. The outline is that of release 1.0, as released.
- Slice shape and utilization. The utilization is that of the core after
  the scan swap.
- Top layers. The PLL halo holds only the PLL's nets below M8.
- Clock insertion and skew. The clock check reads the routed layouts with
  extracted parasitics, over every register and SRAM clock pin of the
  spine and the four slice instances.
- Clock slew. The clock check reads every mode at SS and FF.
- Static IR drop. The figures add both levels at each slice. The slice
  alone drops 0.46% and the top alone 0.78%.
- Mutants. The figures are the default draws.

Release 2.0
-----------

Release 2.0 clocks each SRAM port only in the cycles that use it, with a
clock gate for each ``rclk`` and ``wclk`` in ``hhd_sram_2p``, placed at its
macro by the flow. Its testbench was locked to that of release 1.1, so
that the power was measured on the same workload. It also folds release
1.1 into the sources and builds the top from RTL again (Gorgona-HHD plan,
section Release 2.0, SRAM port clocks gated, and the run record
release-2.0).

To rebuild release 2.0, run ``make signoff`` on a clean checkout of commit
f8a2403. It builds both levels with every SRAM port clock gated and signs
off the slice and the top (runs slice-s9 and cluster-s8). The release runs
are slice-v4 and cluster-v4.

.. list-table:: Release 2.0 figures
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup slack at SS
     - +13.9 ps (slice-s9)
     - +13.6 ps (cluster-s8)
   * - hold slack at FF
     - +4.5 ps (slice-s9)
     - +8.0 ps (cluster-s8)
   * - power at TT on the workload run, against goals of 95 and 410 mW
     - 90.8 mW (slice-s8), from 139.8 mW (power-p1)
     - 389.6 mW (cluster-s7), from 601.1 mW (power-p2)
   * - routed cells
     - 66,865 (slice-s9)
     - 47,722 in the spine (cluster-s8)

Runs slice-s8 and cluster-s7 built the layouts that slice-s9 and
cluster-s8 signed off.

Release 1.1
-----------

Release 1.1 was an ECO on the routed top of release 1.0 that added the
lock lost bit ``STATUS[3]``. Its RTL and bench changes were patches in
``eco/lock_lost/``, and it had its own sign-off configuration with frozen
targets (run record eco-l1). Its benches were strengthened after the
release (run records mutant-draws and slice-s6, eco-s2, slice-v2, eco-v2
and cluster-s5).

To rebuild release 1.1 with its final benches, run ``make signoff`` on a
clean checkout of commit 7ae1f3b. It builds release 1.0, applies the lock
lost ECO to the top and signs off the slice and the ECO'd top (runs
slice-s7 and eco-s3). ``make signoff-release-1.0`` then signs off release
1.0's top (run cluster-s6). The release runs are slice-v3 and eco-v3.

.. list-table:: Release 1.1 figures
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup slack at SS
     - +12.9 ps (slice-s7)
     - +16.1 ps (eco-s3)
   * - hold slack at FF
     - +8.0 ps (slice-s7)
     - +7.0 ps (eco-s3)
   * - power at TT on the workload run
     - 139.8 mW (power-p1)
     - 601.1 mW (power-p2)
   * - routed cells
     - 66,898 (slice-s7)
     - 46,390 in the spine (eco-s3)

Release 1.0
-----------

Release 1.0 is the first release, with the outline, ports, pin edges and
layers, and macro columns that every later release keeps.

To rebuild release 1.0, run ``make signoff`` on a clean checkout of commit
64a7424. It builds both levels to GDS and signs off the slice and the top
(runs slice-s4 and cluster-s3). The release runs are slice-v1 and
cluster-v1.

.. list-table:: Release 1.0 figures
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup slack at SS
     - +12.9 ps (slice-s4)
     - +16.1 ps (cluster-s3)
   * - hold slack at FF
     - +8.0 ps (slice-s4)
     - +7.0 ps (cluster-s3)
   * - routed cells
     - 66,898 (slice-s4)
     - 46,333 in the spine (cluster-s3)

Closed items
------------

- Release 2.3. Divider writes during and right after ``rst_n`` are
  performed, and a loss of lock resets the core domain exactly when lock
  lost records it. The interface specification's sections Registers and
  Lock loss, the integration notes' PLL start-up, review rows m6 and E3,
  the plan's section on release 2.3 and the run record release-2.3 say
  so. The interface specification now also states the register
  handshake's edges, unmapped and unused register bits, the resets'
  effect on ``reg_ack``, the FIFOs and ``OVERFLOWS``, descriptors after
  each reset, the header's window number, statistics counter 6 and a walk
  cut short, and it corrects the linear-counting estimate and the
  three-round hash figures.
- Release 2.2. The clock stages' wire model is closed. Their estimates
  come within 3.5 ps of the routed insertion and within 7.8 ps of each
  routed test-mode mean at SS and FF, against 59.2 ps and 93.6 ps before.
  The delay cells ahead of the parser and register selects, sized in
  release 2.1 on wires estimated 60 ps slow so that the parser domain took
  ``clk_scan`` 80.1 ps after the core on the routed layout, are sized on
  these estimates at both corners, and the parser's larger gap is 19.0 ps.
  Also closed are ``make check-clock-estimate`` and ``make clock-layers``
  with its fault case, both run in CI, the plan's section on release 2.2,
  the section Clock tree of the integration notes and the run record
  release-2.2.
- Release 2.1. The capture mode is closed at both levels in the
  constraints, sign-off, flat timing, the top's clock, routing and ECO
  stages, the routed check of the top and the hand-off constraints. The
  SRAM read data and the PLL lock are masked and the PLL is held in reset
  in test mode. Also closed are the test-mode part of the clock check, the
  capture simulation of both routed netlists with its three fault cases,
  the scan traffic run of the cluster testbench, review items R4-1 to
  R4-4, the interface specification's section Test mode, the plan's
  section on release 2.1, the section Scan test of the integration notes
  and the run record release-2.1.
- The hand-off figures of release 2.1 on the routed layouts. The clock
  check reads the routed netlists of both levels with their extracted
  parasitics (insertion, skew, clock slew in every mode with every SRAM
  clock pin held to 227 ps, and the test-mode gaps). Flat timing reports
  every path from port to port and the worst slack of each pair of clock
  domains, and fails its case without the capture reset case analysis.
  The slice's routed check judges shift and capture, and the scan traffic
  run judges ``PLL_CONTROL`` in test mode (run record handoff-2.1, with the
  estimate against the routed figure of every clock figure).
- The integration notes' clock, report port, flat timing, crossing and
  port budget tables, written by ``make integration-tables``, and their
  power tables, written by ``make power-tables``, from the reports of the
  layouts that the hand-off set holds, in ``make signoff``.
- Release 2.0. The SRAM port clock gates in the RTL, their sizing and
  placement at both levels, the top's clock stage for write-port gates,
  the clock check with the SRAM clock pins counted, the power goals of
  both configurations, the SRAM clock unit testbench and the four-state
  checks of every SRAM clock and enable with their fault cases, the
  default mutant draws of both levels, the plan's section on release 2.0
  with the target derivation, review items R2-1 to R2-3, the power in the
  integration notes and the run record release-2.0.
- Release 1.1 (``STATUS[3]``, lock lost) folded into the sources, with its
  bench, and its ECO retired. Each level keeps its ECO stage for the next
  change (``make route-eco-slice``, ``make route-eco-cluster``).
- The Gorgona-HHD interface specification, the Gorgona-HHD plan and the
  design review, with the slice pipeline, candidate table, verification
  guide and integration notes beside them. The interface specification
  gives the outcome wherever requests meet on one address or resource,
  and the verification guide names the bench run that shows each one.
- RTL of every unit at full size. A change to ``rtl/`` needs a reason from
  a report, a review or a failing test, named in its commit.
- The reference model, the slice testbench (twelve runs), the cluster
  testbench (nine runs), unit testbenches and four-state runs at both
  levels, with 100% line and branch coverage and the mutant bars met.
- PLL views (LEF, Liberty at three corners, stub and behavioural model)
  and the project's own model of the register-file SRAM.
- Constraints for every mode at both levels and the sign-off
  configurations, with the locked limits, outline goals and power goals.
- Synthesis, floorplan, power grid, scan swap and stitching, placement,
  clock tree, routing and GDS at both levels.
- Flat timing across both levels with extracted parasitics, with slack and
  the slew, capacitance and fanout limits judged in every mode at SS and
  FF (run record flat-timing), and the drop of both levels added at each
  slice (``make ir-sum``).
- The hand-off set (``make handoff``). It holds the cluster GDS with the
  slices merged, LEF and Liberty at SS, TT and FF and the netlist and SPEF
  of both levels, the constraints of every mode and corner with the port
  budgets as numbers, the PLL views, the slice port budgets with their
  flat slack, and the IR maps of VDD and VDDA. The integration notes,
  section Hand-off set, describe it.

Known weaknesses
----------------

These are open in release 2.2. Each is kept here with its figures and
runs.

Kit and views
~~~~~~~~~~~~~

- The SRAM has a typical-only view, used at every corner with a 10%
  derate. The SRAM and the PLL have no layout, so DRC and LVS see them as
  outlines, and their timing, power and drop are estimates.
- The power check counts each SRAM at what its typical-only Liberty view
  states (1.345 pJ for each edge at a clock pin, which the gates now pass
  only in enabled cycles) and adds the specification's 1.5 mW to it, so a
  row SRAM counts 6.19 mW and a bank 2.3 to 4.1 mW, and the power and drop
  figures are higher than with the specification's count alone
  (integration notes, section Power).
- The kit has no LVS deck, so LVS traces metal to the cells' pins and
  extracts no device.
- Current density and electromigration are not judged, because the kit's
  technology LEF gives no current limits.
- Neither the kit's Liberty nor the constraints set a fanout limit, so
  fanout is reported and not judged.
- The kit's extraction has one RC corner, so each level has one SPEF for
  SS, TT and FF.

Checks sampled or not run
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``signoff run --release`` was not run on the layouts of release 2.3
  (slice-s13, cluster-s12). Release 2.2's release runs passed on the
  layouts of slice-s12 and cluster-s11.
- The capture simulation applies four random patterns of one capture
  pulse each. The bit arrays' SRAM read data reached no flop in them, the
  cells' timing is not simulated, the synchronizer stages and the outputs
  are not compared, and ``lock-unmasked`` shows only in patterns that load
  the PLL reset register with 0. No fault simulation or pattern generation
  runs, so fault coverage is not computed, and at-speed test is not
  supported.
- Capture times the same paths as shift, because the scan flops' checks
  on D hold in shift too, so the capture figures equal the shift figures.
- The port-to-port check finds a path by the timer's search from each
  input, and a pair that a false path hides only by the fanout search,
  which stops at constant and disabled arcs. Clock network pairs
  (``clk_ref`` or ``clk_scan`` to ``clk_core_out``) are counted and not
  judged.
- Power at the top counts each slice with its own workload run (90.0 mW),
  not with the activity that the top's workload gives it.
- The locked planned size is 136,000 cells for the slice and 56,000 for
  the top, twice the requirements' estimates of 68,000 and 28,000, so the
  sign-off size check is looser than the requirements. The locked limits
  are kept as they are.
- The sign-off DRC ran on the sample of windows that the sign-off command
  draws, 256 of the top's 1,276 and 46 of the slice's 228. The other
  windows are unchecked.
- Flat timing runs at SS and FF only. Each level is signed off at TT too.

Thin margins
~~~~~~~~~~~~

- The slice's sign-off hold slack is +5.6 ps at FF (run slice-s13), and
  flat timing gives setup +9.0 ps at SS on a path inside ``u_slice2``,
  where the slice alone has +16.1 ps (run cluster-s12). Both are met with
  little margin.
- The slice's routing stage times shift and capture on its extracted wires
  and does not repair them. They pass with the functional mode's hold
  slack (+5.5 ps at FF in run slice-s12).
- The cluster bench's nine runs took 68.9 s in the sign-off run of
  cluster-s12, beside two CI rehearsals, 45.5 s in cluster-s11 and 44.9 s
  in cluster-v7, against the 40 s after which the sign-off command notes
  that gate simulation and mutants slow down (it does not fail). With the
  tests of release 2.3 the bench script alone took 53.6 s beside other
  runs, and about 50 s before them.

Verification
~~~~~~~~~~~~

- The top's sign-off run notes that the hold false path from ``u_pll/lock``
  in the shift constraints, which it reads as a path inside one clock, is
  not proved there and needs the project's proof or assertion (run
  cluster-s12). In test mode ``lock`` is ANDed with the inverse of
  ``test_mode`` ahead of its synchronizer, so it cannot change a flop while
  shifting, but no proof or bench assertion of that path is kept. The
  capture simulation opens that mask only in its ``lock-unmasked`` fault
  case.
- The drops of lock with the PLL output running are one of 2 ns between
  two ``clk_reg`` samples and one of 20 ns, each at one place against
  ``clk_reg``, and the short one comes in window 1 rather than after
  several windows, to keep the run short. Drops of 5 to 10 ns, for which
  the specification gives no outcome, are not made, and neither new test
  runs in the four-state simulator.
- The SRAM clock unit testbench compares each port's clock edges with the
  macro's enable pins, which come from the same nets as the gates'
  enables, so a wrong enable outside test mode is left to the functional
  benches. It runs in two states without delays, so enable setup and
  glitches are left to static timing. It covers one sketch row, not all
  seven, and no netlist.
- On the RTL of release 1.1, the top's draws of mutants with seeds 8 and
  9, each drawn before any test was written against it, caught 24 and 22
  of 30 over all modules, and after better tests 25 and 23 of 30 on the
  final bench (run mut-a4), below the bar of 26. In control logic they
  catch 16 and 19 of 20. Their survivors are long counters (one in each),
  logic that changes no output by a reading of the RTL that was not
  proved, or only a cycle that the specification does not fix (three in
  seed 9), and single copies of repeated structures. These are valid
  flops of one word of a sketch row, one candidate table value or minimum
  compare, and bit 12 of one row in the capture compare. An estimate is
  the minimum over seven rows, so such a copy shows only to a probe that
  makes its row the only minimum, and the bench's 40 s do not hold a probe
  for each of the 3,584 row words and 896 table values. Each draw may hit
  other copies, so the bars do not hold for every draw. The run record
  mutant-draws lists every survivor of seeds 2 to 10 with its reason.
- Two mutants that the draws of seeds 3 and 5 caught before the sampling
  thresholds of the settings run changed now survive. Each sits in one
  word of a sketch row and was caught only by that run's random traffic.
- The mutants that survive the default draws of release 2.1, 7, 11, 29
  and 96 at the slice and 14 and 94 at the top, change no port in any
  cycle of a run that keeps to the specification, by a reading of the RTL
  that was not proved. The verification guide gives the reason for each.
- The flattened netlist that sign-off draws mutants from misread a legal
  lane insert (``word[16*lane +: 16] = value``), so the rows write each
  lane with a fixed select. The verification guide says so.
- The four-state runs cover the RTL only.
- The settings cut, the return of queue space, the merge rate, the lag of
  a freed FIFO entry and a counter read in the cycle that it counts are
  checked cycle for cycle in unit benches, because the cluster's ports do
  not show the cycles that they count from.

Flow and hand-off
~~~~~~~~~~~~~~~~~

- A CI rehearsal of release 2.3 took 45.0 minutes on a clean clone of
  18c34b0, over the 30 minutes that CI aims at, against 29.4 minutes in
  release 2.2. The cluster's mutants took 951 s in the background and the
  unit benches 266 s. The cause of the rise was not traced.
- The flow sets the SRAM port gates to ICGx4, and the repairs after the
  clock tree take every one to ICGx8DC in SLVT. No limit asks for less,
  and the SLVT share of the slice is 24.0% (run slice-s12).
- The hand-off constraints replace the port budgets' reference pins by
  numbers, so they lose the common clock path credit at outputs and are
  more pessimistic there, by up to 9.3 ps (``rep_valid``, slice,
  functional mode at SS).
- The placement and routing stages estimate wires from the layer values,
  which give the clock nets 6 to 15% more capacitance than the extraction,
  and their repairs meet timing with that margin. Read in every stage, the
  extraction rules left the slice 1.4 ps of setup slack after routing
  (run slice-d2).
- The trees are built on the layer values, because on the extraction
  rules the tree builder aimed the slice's leaves at 42.0 ps of slew and
  the slice took 1,126 more hold buffers (run slice-d3). On the layer
  values the slice's tree is estimated about 10 ps later at SS than it is
  routed.
- The clock-stage estimate of the register domain's mean scan clock
  arrival is 8.2 ps over the routed figure at SS (run cluster-s12, 7.8 ps
  in cluster-s11), the largest difference left, and was not traced
  further. Nor was run
  cluster-d5, in which a first delay cell appeared to move the parser 33
  ps earlier against the spine's registers.
- The worst crossing hold in capture fell from +32.1 ps (release 2.1) to
  +26.1 ps (release 2.2) and +17.5 ps (release 2.3, register to core at
  FF), and the top's SRAM gate hold from +91.3 ps to +81.1 ps and +81.3
  ps. The top's clock tree power rose from 4.36 to 4.98 mW in release 2.3.
  None of these was traced.
