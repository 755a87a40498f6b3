Design review
=============

The plan of the cluster was reviewed against the requirements before any
design work, by working concrete cases through it. A second round of cases
was taken later from the plan and the requirements. Each finding below
names the case that fails, the fix that the specification and the design
now carry, and the test or run that covers it. Slice runs are those of the
port-slice testbench and cluster runs those of the cluster testbench, as
listed in the verification guide.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Virtual bits scattered over the whole array with a weight of
       32768 / (32768 - k) let a source flip at most 64 bits of about 1.0
       each, so a host with 300 destinations and a scanner with 10,000 both
       read about 64.
     - serious
     - The source hash selects one 64-bit word as the source's virtual
       bitmap, the bit comes from a hash of the pair, and a flip adds
       1024 / z in Q12.4, with z the word's zero count before the set.
     - slice run ``test=estimates`` (hosts of 10, 100 and 300 sampled
       destinations against the model)
   * - R2
     - The window marker at the address stage while older pairs to the
       same word are at read, modify or write lets their old-window data
       re-validate the word after the clear or be forwarded into the first
       new-window pair, so a heavy source is reported again.
     - serious
     - Each operation carries its window. Valid flops clear as the marker
       leaves the address stage, an old-window write never sets a valid
       flop, and nothing is forwarded across windows.
     - slice run ``test=boundary`` (marker 1, 2 and 3 cycles behind
       same-word writes in the bit array and every row), and unit benches
       of the bit array and the row
   * - R3
     - A full candidate table drops the largest host when it crosses the
       capture threshold late in the window.
     - serious
     - A new key whose minimum exceeds the smallest held minimum replaces
       that entry, and replacements are counted.
     - slice run ``test=replace`` (more heavy sources than entries, the
       largest last)
   * - R4
     - Byte-by-byte reverse hashing cannot single out 32-bit keys, because
       each byte sets only a few of a row's nine index bits and a few heavy
       buckets already cover every value.
     - serious
     - No fix at the required sizes. Keys come from capture, and recovery
       intersects the heavy buckets of every row for each captured key.
       This deviation from the requirements' wording is stated in the
       specification and the README.
     - slice runs ``test=replace`` and ``test=workload`` (every reported
       key is heavy in every row)
   * - R5
     - The register handshake gets out of step after a reset of one side:
       the last write is repeated, a phantom access appears, or an access
       dropped in a core reset is replayed.
     - serious
     - Each end re-arms from the other's synchronized toggle. No core
       access is acknowledged while core_ready is 0, and core_ready is not
       cleared by ``rst_reg_n``.
     - cluster run ``test=resets`` (each reset alone in mid-access and
       idle, an access in the first cycle after each reset)
   * - R6
     - Leaving scan with only ``rst_n`` asserted leaves scan data in the
       parser and register domains, and switching clock selects while those
       run can pass a runt pulse.
     - serious
     - ``pll_bypass`` and ``test_mode`` change only while all three resets
       are asserted, with entry and exit sequences in the specification.
     - cluster run ``test=modes`` (bypass, scan entry and exit)
   * - R7
     - Settings change in one cycle while the boundary moves down the
       pipeline, so the last flips of a window are judged with the next
       window's capture threshold.
     - serious
     - The spine changes ``cfg_*`` only in the tick cycle, and each slice
       stage loads its copy as the marker passes it.
     - slice and cluster runs ``test=settings``
   * - R8
     - Asynchronous resets cannot be scanned on ASAP7, since no scan flop
       has a reset.
     - serious
     - Synchronous resets everywhere except the reset synchronizers, which
       are not scanned and are listed. In test mode each domain's reset
       follows its pin.
     - scan shift simulation through every chain at both levels
   * - R9
     - With M1 to M7 blocked over the PLL halo, the PLL's signal nets
       cannot reach its pins.
     - serious
     - The PLL's signal pins lie on its east edge and are reached through
       one narrow corridor in the halo that carries only the PLL's nets.
     - top-level routing with no open net, and the top floorplan check of the
       corridor
   * - R10
     - The scan swap adds 0.073 um2 per flop after the floorplan, taking
       62% to about 68%, and two columns of five SRAMs need more than 170
       um of height.
     - serious
     - The outline is sized on the scan-swapped area at 62% and is at
       least five SRAM heights plus gaps tall.
     - slice floorplan check (utilization and macro spacing)
   * - R11
     - Bypass and test muxes, a 285 um trunk and RVT clock cells exceed
       the 650 ps insertion cap.
     - serious
     - One clock-select level per domain, LVT or SLVT clock cells, and a
       budget of 280 ps to the slice pins and 330 ps inside the slice.
     - insertion and skew script on the flat layout
   * - R12
     - Scan chains stitched by location hop between clock domains whose
       trees differ by up to 300 ps and fail hold in shift.
     - serious
     - Chains stay within one domain, the spine has a chain per domain,
       and a lockup latch stands wherever a chain changes domain.
     - shift-mode hold at SS and FF in sign-off
   * - m1
     - Parity and overflow counts had no path to a counter on the core
       clock.
     - minor
     - A bad descriptor enters the FIFO flagged and is counted on
       ``clk_core``. Overflow crosses as a Gray count.
     - cluster run ``test=parity`` and the ingress unit bench
   * - m2
     - "Hash below cfg_sample" cannot sample every pair.
     - minor
     - A pair is sampled when its hash is at most ``cfg_sample``.
     - slice run ``test=workload`` (``0xFFFF`` samples every pair)
   * - m3
     - Throughput measured over the whole run reads below the target.
     - minor
     - Throughput is measured from the first to the last accepted pair, and
       the run fails when pairs processed differ from pairs offered or a
       FIFO overflows.
     - slice and cluster runs ``test=workload``
   * - m4
     - In bypass the FIFO overflows at the parser's full rate.
     - minor
     - The specification limits the descriptor rate in bypass.
     - cluster run ``test=modes``
   * - m5
     - An 8-entry FIFO has about one parser cycle of margin with 2-stage
       synchronizers.
     - minor
     - 16 entries.
     - ingress unit bench and cluster run ``test=workload``
   * - m6
     - A divider write could release the PLL reset on the same edge, and
       a full false path is not allowed there.
     - minor
     - The PLL reset has its own register, divider writes count only after
       8 cycles in reset, counting the cycles of ``rst_n``, and the paths
       are bounded by set_max_delay.
     - cluster run ``test=resets`` (divider writes during and right after
       ``rst_n``, and in and out of the 8-cycle PLL reset) and the sign-off
       exceptions check
   * - m7
     - A core reset alone reset only the FIFO's read side.
     - minor
     - Either domain's reset resets both sides.
     - cluster run ``test=resets``
   * - m8
     - A row's saturating add on back-to-back flips of one source is a
       one-cycle loop of about 600 ps.
     - minor
     - Kept compact at the macro pins, with LVT or SLVT allowed.
     - placed timing of the slice
   * - m9
     - VDDA straps were unsized, and one 2 um strap from 25 um away drops
       6%.
     - minor
     - The VDDA bump stands within 15 um of the pin, with at least four
       straps and via arrays of 20 cuts per level.
     - IR-drop map of VDDA

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A /24 of 256 hosts with 10 destinations each shares a few buckets
       in every row when key bytes feed the index directly, so ordinary
       hosts read about 300 and are reported.
     - serious
     - The source key passes through a fixed, invertible, nonlinear mix
       before its bytes are hashed, and the row hash is a multiply-shift
       hash whose top bits depend on every byte. The table keeps the
       original key.
     - slice run ``test=subnet``
   * - S2
     - Two sources that share a bitmap and scan the same destinations hide
       each other, because the bit depended on the destination alone.
     - serious
     - The bit comes from a hash of the destination and the source's
       bitmap mix.
     - slice run ``test=subnet`` (shared bitmap case)
   * - S3
     - The frozen copy took the next window's report threshold, so a
       window was judged at the new value.
     - serious
     - The table keeps an active threshold for the current window and
       freezes that one with the entries before loading the new value.
     - slice run ``test=settings``
   * - S4
     - A pipelined victim search is stale, so two replacements in
       consecutive cycles can evict the same entry and lose a heavy key.
     - serious
     - The specification fixes the search latency at 4 cycles and allows
       a replacement only when no capture, replacement or window change
       took place in the 3 cycles before it, so a victim is never handed
       out twice. The model follows the same rule.
     - slice run ``test=replace`` (candidates 1 to 4 cycles after a
       replacement)
   * - S5
     - A register access pending across a core reset is lost, then
       acknowledged falsely or never.
     - serious
     - Core accesses are launched only while core_ready is 1. An access
       under way when the core enters reset is kept and launched again
       after the core end has re-armed, and only that completion is
       acknowledged.
     - cluster run ``test=resets``
   * - S6
     - The report port was timed against the core clock only, not against
       the forwarded clock that its receiver uses.
     - serious
     - The report port is also constrained against the propagated clock at
       the ``clk_core_out`` pin, and that branch is balanced with the report
       registers.
     - sign-off timing of the cluster in ``func`` and ``bypass``

Later changes
-------------

Changes to the plan made after the two rounds were reviewed the same way,
by working concrete cases through the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - With a three-round key mix, ten consecutive destinations of one
       source set about eight bitmap bits instead of nine, 300 set about
       54 of 64 instead of 63, and the 256 hosts of a /24 share about 108
       bitmaps instead of about 200. Scans of consecutive addresses, the main case of a
       superspreader, are underestimated.
     - serious
     - The mix has five rounds, after which such keys spread as random
       ones do. The specification gives the reason.
     - hash unit bench (test vectors from the specification) and slice run
       ``test=subnet``
   * - L2
     - Trial synthesis gives 51,556 cells per slice with six rows and
       58,095 with seven (runs slice-s6 and slice-s7). The sizing rule
       takes the count nearest the planned 68,000, so seven rows. Eleven
       SRAMs in two columns need six slots of 33.6 um, which forces a core
       208.44 um tall and a utilization of 48%, against the 62% target.
     - serious
     - The SRAMs stand in three columns along the far edge, so that the
       outline is set by utilization again. The slice has eleven SRAMs
       and the cluster 46 with the report queue, against 42 in the first
       plan.
     - slice floorplan check (utilization, aspect, macro orientation)
   * - L3
     - With seven rows the candidate table compares 224 row indexes per
       flip and takes each entry's minimum over seven values, one more
       than planned, on the slice's tightest paths.
     - minor
     - None needed beyond the pipelined minimum that the table already
       has. Placed timing decides.
     - placed timing of the slice

Layout review
-------------

The signed-off layouts of both levels and the repository around them were
read against the requirements once more after RTL freeze. These findings
changed scripts, records and pictures. None changed the RTL or the
layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Y1
     - The 3% VDD drop is a target across both levels, but the sign-off
       command judges each level alone against its share (1% in the
       slice, 2% at the top). The sum at a slice was added by hand, so a
       top that used its whole share beside a slice that used its own
       would pass both runs and miss the target.
     - serious
     - ``make signoff`` runs ``make ir-sum``, which reads both levels'
       sign-off voltage files, adds the slice's worst drop to the top's
       drop at each slice instance on VDD and VSS, and fails above 3% of
       0.7 V. It also judges the top's drop at the PLL against 2% of VDDA.
     - ``make ir-sum`` in runs cluster-s3 of release 1.0 (largest sums
       1.79% on VDD and 1.80% on VSS) and cluster-s8 of release 2.0 (1.24%
       and 1.04%), with 0.46% on VDDA in both, and ``make ir-sum-case`` in
       CI, which fails on a sum of 3.14% and a VDDA drop of 2.14%
   * - Y2
     - Flat timing counted slew and capacitance violations but judged
       only slack, and did not look at fanout. The flat run is the only
       one that sees both sides of a slice pin at once: the top's driver
       with the slice's load, and the slice's driver with the top's wire.
     - serious
     - Flat timing judges maximum slew, capacitance and fanout in every
       mode at SS and FF against the Liberty and constraint limits, with
       pending keys of the same form as its slack keys.
     - ``make flat-timing`` in runs cluster-s3 and cluster-s8 (no pin over
       its slew or capacitance limit in any mode, no fanout limit set) and
       in CI, and
       ``make flat-timing-case``, which fails on tightened limits
   * - Y3
     - The equivalence targets carried the name of one tool outside the
       tool folder (Makefile, README, CI steps), so a change of tool
       would rename the build's interface.
     - minor
     - The targets are named after the step (``equivalence-slice``,
       ``equivalence-cluster``), and only the tool include holds the command.
     - CI steps ``slice-equivalence`` and ``cluster-equivalence``
   * - Y4
     - Run cluster-r6 names commit d0e4b8e, but was built with a power
       grid change that was not yet committed, so no commit rebuilds its
       figures. Eighteen earlier runs had the same fault, because they were
       built with RTL files that their commit does not hold.
     - minor
     - The run table has a column ``source``: ``working tree`` for runs
       whose commit cannot rebuild them, ``clean checkout`` for runs
       built from a fresh clone, and ``checkout`` for the rest. The
       README's figures name clean-checkout runs only.
     - ``runs/runs.csv``, whose commits were each compared with the RTL
       files that their level reads
   * - Y5
     - The README's picture showed M7 over the slices, so the macros, the
       spine's cells, the pins and the PLL band were hidden, and the
       slice picture showed one layer of wires that could not be read.
     - minor
     - The picture script draws the cluster with the slices' SRAM
       columns, the spine's report-queue SRAMs, the PLL with its halo and
       the port sides, and the slice's placement with its SRAM columns,
       channels and pin edge.
     - ``make picture-cluster`` and ``make picture-slice`` on the layouts
       of runs cluster-s3 and slice-s4, and again on those of cluster-s8
       and slice-s9 for release 2.0 (README and
       ``doc/images/hhd_slice.png``)

Release 1.1
-----------

The lock lost change was reviewed as an ECO on the released top, against
the interface specification and the plan's section on changes after
release.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - ``STATUS[1]`` shows lock as it is at the read, so a loss of lock that
       recovers between two reads is never seen, and the windows counted
       across it are taken as sound.
     - serious
     - ``STATUS[3]`` (lock lost) is set when the synchronized lock falls
       after it was seen since the PLL reset was cleared, stays set, and is
       cleared only by the PLL reset and ``rst_n``, in the ``clk_reg``
       domain behind the existing synchronizer.
     - cluster run ``test=lock_lost`` of the release 1.1 bench, the
       ECO's sign-off run and run eco-l1
   * - E2
     - A write of 1 to ``PLL_CONTROL[0]`` performed one edge after the
       synchronized lock fell would see the bit set in the same edge and
       cleared in the next, so one read could return it as 1 after the
       reset that is meant to clear it.
     - minor
     - The write clears the bit in the edge that performs it, ahead of the
       set.
     - cluster run ``test=lock_lost``, step 4 (writes in edges -1 to 3 of a
       loss)
   * - E3
     - A loss of lock shorter than one ``clk_reg`` cycle can fall between
       two samples of the synchronizer. With the core reset taken from the
       raw lock, such a drop reset the core domain and left lock lost at
       0, so software took the reports of the restarted windows as its
       own.
     - serious
     - The core reset request takes the synchronized lock, which lock
       lost also reads, so a drop is either recorded and resets the core,
       or is missed and resets nothing. The interface specification
       states both outcomes.
     - cluster run ``test=lock_lost`` (a 2 ns drop between two
       ``clk_reg`` edges, and a 20 ns drop)
   * - E4
     - Rerouting the changed nets of the ECO moves the wires of routed
       neighbours to make way, so more nets are rerouted than the change
       needs.
     - minor
     - The ECO stage lists the nets that the router moved, and the
       target on rerouted nets counts them. Holding them as obstructions
       made the router move more nets in each further round (6, 27, 137
       and 591), so that attempt was dropped.
     - run eco-l1, ``[frozen]`` targets of the ECO's sign-off configuration

Release 2.0
-----------

The gating of the SRAM port clocks was reviewed by working concrete cases
through the plan's section on release 2.0, against the power figures of
release 1.1 in the integration notes, section Power.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R2-1
     - An ICGx1 cannot drive an SRAM clock pin. With its wire the pin is
       about 26 fF, which the ICGx1 drives in 149 ps with a 302 ps slew at
       SS, beyond the 227 ps of the SRAM view, against about 50 ps for the
       BUFx8 leaf of release 1.1. Either the SRAM clock pins arrive 100 to
       150 ps late, which takes the skew across both levels over 120 ps and
       fails hold on the SRAM inputs at FF as in run slice-c6, or the tree
       delays the other 15,000 sinks to match and insertion rises to about
       575 ps.
     - serious
     - The flow sizes the SRAM port gates to ICGx4 or stronger (about 60 ps
       with an 81 ps slew at SS), and their delay counts in the 330 ps of
       the clock budget inside the slice. The RTL wrapper keeps the ICGx1.
     - clock check of ``make signoff`` on the flat layout with the SRAM
       clock pins counted, slew of every SRAM clock pin at SS, and hold at
       FF on the SRAM inputs, in runs slice-s8 and cluster-s7
   * - R2-2
     - The clock stage of the top finds no sinks behind a write-port gate.
       It balances a gate against the sinks whose pin is a register clock.
       In the SRAM view that holds for ``rclk``, which has a clock-to-output
       arc, and not for ``wclk``, which has timing checks only, and the
       mean arrival of an empty list stops the stage.
     - serious
     - The stage takes the sinks of a gate from every clock check pin.
     - clock stage and routing of the top in CI on the gated design, and
       run cluster-k1
   * - R2-3
     - The RTL change redraws the mutants while the bench is locked. The
       draw depends on the RTL, so the default draws of both levels are
       new, and fresh draws of the top on the final bench of release 1.1
       met the bar over all modules in two seeds of four. No test can be
       added to a locked bench.
     - serious
     - None in this release. The bench stays locked so that the power is
       measured on the workload of release 1.1. Every survivor of the new
       draws is listed with its reason, and better tests follow after the
       release.
     - default draw at both levels in the sign-off runs slice-s8 and
       cluster-s7, with every survivor and its reason in the run record
       release-2.0

Release 2.1
-----------

The capture mode, the masks and the test-mode clocking were reviewed by
working concrete cases through the plan's section on release 2.1, the
earlier review and the locked limits with their capture entries.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - Every register of the PLL control is scanned, so a scan load
       toggles the PLL reset at up to 50 MHz and changes the dividers
       outside reset, and the capture edge copies the synchronized
       ``lock`` into the status, timeout and lock lost registers. Their
       unloaded bits depend on the PLL's analog state and the tester's
       ``clk_ref``, not on the pattern, and a PLL model that drives 0
       hides it.
     - serious
     - In test mode ``hhd_pll_ctrl`` holds ``pll_reset`` at 1 and forces
       ``lock`` to 0 ahead of its synchronizer.
     - capture simulation of the routed top in ``make signoff`` (run
       cluster-s9), and ``make scan-capture-case``, which fails with the
       lock unmasked behind a PLL model that leaves it unknown
   * - R4-2
     - With ``scan_en`` at 0 a functional clock gate passes the capture
       pulse only when its loaded enable is 1, so about half of the gated
       groups keep their loaded bits, which differ from D about half the
       time. A check that expects D everywhere fails correct netlists.
     - serious
     - The capture simulation expects D, sampled at the capture edge of
       the ``clk_scan`` pin, where the flop's clock pin pulsed, and the
       loaded bit elsewhere, and prints how many flops a gate held.
     - capture simulations of both routed netlists in ``make signoff``
       (runs slice-s10 and cluster-s9)
   * - R4-3
     - In test mode the core reset follows its pin and gates
       ``m_axis_tvalid``, a path of about 430 um from the south to the
       north edge, which gets 10.0 - 5.0 - 5.0 - 0.020 ns before its own
       delay.
     - serious
     - The test program holds the three reset pins high through shift and
       capture, and the capture constraints of the top set them by case
       analysis with that reason. The capture run reports every path from
       port to port.
     - sign-off timing in ``capture`` at SS and FF at the top (run
       cluster-s10), the port-to-port paths of flat timing in every mode
       (run cluster-s10), and ``make flat-timing-ports-case``, which fails
       on the capture constraints without the reset case analysis
   * - R4-4
     - Every point of the core trunk is earlier than the slice pins
       (280 ps at SS against about 610 ps at the core's registers), so a
       parser or register tree tapped from it would still arrive more than
       100 ps early, and the tap would load the functional trunk.
     - serious
     - Delay cells fed from the ``clk_scan`` pin stand ahead of the
       parser and register selects, and the clock check holds each
       domain's mean test-mode arrival within 100 ps of the core's at SS
       and FF.
     - test-mode part of ``make check-clock`` on the routed layouts with
       their extracted parasitics (run cluster-s10) and ``make
       check-clock-case``
