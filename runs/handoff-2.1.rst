handoff-2.1: hand-off figures of release 2.1 from the routed layouts
=====================================================================

Release 2.1 was signed off with its clock figures taken from the
clock-stage databases, whose wires are estimated from placement, and with
its port-to-port search and domain pair tables from scripts that were not
committed. Its power tables were still those of release 2.0. The runs
below measure these figures again on the routed layouts with committed
scripts. No RTL, constraint or layout step changed. The slice's routing
script gained reports of the shift and capture modes after the routed
database is written, and that database is the same file as before.

The figures come from one ``make signoff`` on a clean checkout of commit
701615a with an empty ``build/`` (runs slice-s11 and cluster-s10). Its
final DEFs of both levels are the same files as those of runs slice-s10
and cluster-s9 (commit 474796b), so the two builds hold one layout, and
the estimate and the routed figures below are two readings of it.

Clock check on the routed layouts
---------------------------------

``make check-clock`` now links the top's routed netlist with the slice
netlist, reads the top's SPEF and each slice instance's own SPEF with
``read_spef -path``, as flat timing does, and times each mode at SS and FF
in a session of its own (eight sessions of 9 to 19 s, two at a time). The
four slice instances are read by their own pins, so the check no longer
adds one slice's arrivals to each slice pin. Slews are read at every pin
of every clock network of both levels in the functional, bypass, shift and
capture modes, and each of the 92 SRAM clock pins is held to 227 ps in
every mode. Before, the check read the top and one slice in separate
sessions on their ``4_clock.odb`` with ``estimate_parasitics -placement``,
and read slews in the functional mode only.

.. list-table:: Estimate on the clock-stage databases (check of commit 474796b, run cluster-s9) against the routed layouts (run cluster-s10)
   :header-rows: 1

   * - Figure
     - SS estimate
     - SS routed
     - FF estimate
     - FF routed
     - Limit
   * - insertion from ``u_pll/clk_out``
     - 477.9 ps
     - 418.7 ps
     - 332.8 ps
     - 282.4 ps
     - 650 ps
   * - skew over every register clock pin
     - 22.0 ps
     - 24.0 ps
     - 34.4 ps
     - 30.5 ps
     - 120 ps
   * - ``u_slice2/clk``, early and late
     - 216.1 / 249.2 ps
     - 170.9 / 196.8 ps
     - 154.3 / 177.0 ps
     - 112.9 / 129.2 ps
     -
   * - largest slew at a slice clock pin
     - 16.4 ps
     - 12.8 ps
     - 12.4 ps
     - 7.4 ps
     -
   * - slice tree, from the slice pin
     - 193.5 to 212.7 ps
     - 181.6 to 202.9 ps
     - 127.2 to 144.3 ps
     - 118.6 to 142.3 ps
     -
   * - spine register and SRAM clock pins
     - 423.3 to 435.3 ps
     - 370.4 to 388.8 ps
     - 275.5 to 297.9 ps
     - 232.9 to 248.4 ps
     -
   * - ``u_slice0`` register and SRAM clock pins, latest late
     - 425.9 to 445.1 ps, 477.6 ps
     - 365.5 to 386.4 ps, 416.1 ps
     - 292.6 to 309.7 ps, 332.5 ps
     - 239.8 to 263.1 ps, 282.2 ps
     -
   * - spine SRAM clock pins against the spine's register mean
     - +6.5 to +7.4 ps
     - +0.4 to +0.6 ps
     - +12.3 to +13.3 ps
     - +6.9 to +7.3 ps
     -
   * - slice SRAM clock pins against the slice's register mean
     - -1.1 to +9.9 ps
     - -2.5 to +10.7 ps
     - -4.3 to +4.9 ps
     - -3.3 to +4.8 ps
     -
   * - largest SRAM clock slew, spine / slice
     - 32.1 / 25.5 ps
     - 30.2 / 25.2 ps
     - 19.1 / 16.5 ps
     - 16.8 / 16.0 ps
     - 227 ps
   * - largest clock slew, functional mode
     - 85.4 ps at ``clk_core_out``
     - 85.7 ps at ``clk_core_out``
     - 68.1 ps in a slice
     - 56.9 ps in a slice
     - none set
   * - largest clock slew, bypass, shift and capture
     - not read, since no limit is set
     - 85.7 ps at ``clk_core_out``
     - not read
     - 56.9 ps in a slice
     - none set
   * - clock pins whose slew is read
     - 28,843 (top and one slice)
     - 79,589 (top and four slices)
     - 28,843
     - 79,589
     -
   * - test mode, core mean
     - 592.6 ps
     - 511.8 ps
     - 388.9 ps
     - 326.2 ps
     -
   * - test mode, parser mean and gap
     - 601.2 ps, +8.7 ps
     - 591.9 ps, +80.1 ps
     - 359.5 ps, -29.4 ps
     - 353.2 ps, +27.0 ps
     - 100 ps
   * - test mode, register mean and gap
     - 635.1 ps, +42.5 ps
     - 541.5 ps, +29.8 ps
     - 410.2 ps, +21.2 ps
     - 341.8 ps, +15.6 ps
     - 100 ps

Every figure meets its limit on the routed layouts, so nothing is listed
as pending and the clock stage is not changed.

Cause of the differences
------------------------

The largest difference is on the trunk. Run clock-e1, a scratch script
that is not committed, read the arrival at each buffer of the path from the
PLL to ``u_slice2/clk`` in the clock-stage database with placement
estimates and in the flat routed design, at SS in the functional mode:

::

    point                               estimate        routed
    u_clock_root.u_core_mux.u_cell/Y    28.9 / 34.1     28.4 / 33.5
    clock_trunk5308/Y                   75.5 / 87.3     66.3 / 76.7
    clock_trunk5311/Y                  165.5 / 190.0   129.5 / 148.5
    clock_tap5312/Y                    193.7 / 223.0   151.4 / 174.1
    clock_branch5314/Y                 213.4 / 245.9   170.9 / 196.8
    u_slice2/clk                       216.1 / 249.2   170.9 / 196.8

The five trunk stages from the core select to the tap take 188.9 ps in the
estimate and 140.6 ps routed. Their nets are 58 to 60 um long and routed
almost wholly on M7 (for example ``clock_trunk4808``: 59.7 um on M7, 0.6 um
on M6), while the estimate gives every clock net the resistance and
capacitance of M5 (``set_wire_rc -clock -layer M5``). The kit's M7 has
12.5 ohm/um and 0.147 fF/um against 19.3 ohm/um and 0.172 fF/um on M5, so
each trunk stage is about 10 ps faster routed. The slice's own tree is
about 10 ps faster too, so insertion falls by 59.2 ps at SS. Skew moves by
2 to 4 ps, because the trunk is common to every pin.

In test mode the core mean falls by 80.8 ps at SS. The trunk gives 48 ps
of it, and the ``clk_scan`` net from its pin to the core select another
23 ps (203.6 ps late at the select in the estimate, 180.5 ps routed). The
register select at the north end is reached by a long ``clk_scan`` route
and falls by 95.8 ps (511.9 ps late in the estimate, 416.1 ps routed). The
parser select is reached through the delay cells ``clock_scan_delay*``,
whose delay is mostly cell delay, and falls by 2.4 ps (407.0 ps and
404.6 ps). The clock stage sized those delay cells at SS on the estimate,
so on the routed layout the parser domain arrives 80.1 ps after the core
instead of 8.7 ps. That is within the 100 ps limit, with 19.9 ps left.

Paths between ports and between domains
---------------------------------------

Flat timing now reports, in every mode at SS and FF, every path from an
input port to an output port and the worst setup and hold slack of each
ordered pair of the core, parser and register domains. A register's domain
is the clock select whose output its clock pin is reached from, through
the slice boundary. The check fails on any port-to-port path in shift and
capture, and in the functional and bypass modes on a path that no
constraint bounds. Clock network pairs (``clk_ref`` or ``clk_scan`` to
``clk_core_out``, the forwarded clock) are counted apart and not judged.

No mode has a data path from an input port to an output port at either
corner (run cluster-s10). The bypass, shift and capture modes each have
one clock network pair, ``clk_ref`` or ``clk_scan`` to ``clk_core_out``.
Every register of both levels lies in one of the three domains: 64,682 in
the core (the 46 SRAMs among them), 5,118 in the parser and 158 in the
register domain, and none in no domain.

.. list-table:: Worst setup / hold slack between domains in ps, launch to capture (run cluster-s10)
   :header-rows: 1

   * - Pair
     - func SS
     - func FF
     - capture SS
     - capture FF
   * - core to core
     - 10.3 / 15.5
     - 232.8 / 6.0
     - 9,338.3 / 15.5
     - 9,608.0 / 6.0
   * - core to parser
     - 261.6 / none
     - 475.1 / none
     - 9,586.5 / 94.6
     - 9,779.0 / 40.3
   * - core to register
     - 259.6 / none
     - 478.7 / none
     - 9,531.6 / 155.9
     - 9,776.5 / 52.1
   * - parser to core
     - 135.2 / none
     - 381.8 / none
     - 9,284.7 / 170.4
     - 9,602.0 / 69.3
   * - parser to parser
     - 89.2 / 22.6
     - 376.2 / 7.6
     - 9,375.2 / 22.6
     - 9,662.2 / 7.6
   * - register to core
     - 410.2 / none
     - 547.1 / none
     - 9,673.7 / 63.5
     - 9,810.8 / 32.1
   * - register to register
     - 4,155.4 / 52.1
     - 4,581.0 / 18.1
     - 9,158.2 / 52.1
     - 9,582.0 / 18.1

The parser and register domains share no path in any mode. In the
functional and bypass modes the crossings are bounded by
``set_max_delay`` and have no hold check, so their hold reads none. In
capture every crossing holds with at least 32.1 ps at FF, and shift gives
the same figures. Bypass equals the functional mode except inside the
core, where the period is 6.4 ns.

``make flat-timing-ports-case`` cuts the reset case analysis from the
top's capture constraints and runs capture at SS and FF. It fails as it
must, with ``rst_n`` to ``m_axis_tvalid`` at -1,083.5 ps at SS (and
``rst_n`` to ``m_axis_tlast``), and -568.1 ps at FF.

Power tables
------------

``make power-tables`` writes the power tables of the integration notes
(``doc/power_tables.rst``) from the sign-off power checks through
``scripts/power_units.py``, and ``make signoff`` runs it. The tables now
give runs slice-s11 and cluster-s10.

.. list-table:: Power at TT in the functional mode, estimates that rest on the SRAM's typical-only view
   :header-rows: 1

   * - Figure
     - Release 2.0 tables (slice-s8, cluster-s7)
     - Release 2.1 (slice-s11, cluster-s10)
   * - slice total
     - 90.8 mW
     - 90.02 mW
   * - top total with four slices
     - 389.6 mW
     - 386.82 mW
   * - slice internal / switching / leakage
     - 60.1 / 12.5 / 1.67 mW
     - 59.66 / 12.20 / 1.66 mW
   * - slice clock tree cells
     - 8.02 mW
     - 7.60 mW
   * - slice registers
     - 14.7 mW
     - 14.50 mW
   * - top clock tree cells
     - 4.60 mW
     - 4.53 mW

The SRAM clock pins of a slice draw 38.17 mW in both releases. The
writer stops without a file when an input is missing or a line is not
understood, and ``make power-tables-case``, which cuts the slice's workload
log before the bench's figures, fails as it must in ``make signoff``. Its
TT leakage reruns equal the checks' leakage (1.6624 and 0.3920 mW).

Slice routed check in every mode
--------------------------------

The slice's routing stage now times the shift and capture modes on the
extracted wires after it writes the routed database, and the routed check
of both levels requires every scene. The modes are timed and not repaired.
The functional mode is named before its constraints are read, because in
an unnamed first mode the added modes' constraints replaced the functional
clocks (setup +4,571.4 ps and hold -139.7 ps in every scene in the first
trial), and the port delays of the added modes count from the built tree
(hold -139.7 ps from an ideal clock before that). The routed database is
the same file with and without the change.

.. list-table:: Routed slice by scene, worst slack in ps (run slice-s11)
   :header-rows: 1

   * - Scene
     - Setup
     - Hold
   * - functional SS / FF
     - 10.3 / 122.0
     - 18.1 / 6.0
   * - shift SS / FF
     - 4,733.5 / 4,844.6
     - 18.1 / 6.0
   * - capture SS / FF
     - 4,733.5 / 4,844.6
     - 18.1 / 6.0

``make check-routed-case`` now holds a capture hold miss (-2.4 ps at FF)
beside its functional misses and fails on it.

``PLL_CONTROL`` in test mode
----------------------------

The scan traffic run now reads ``PLL_CONTROL`` after its write of 0 in
test mode and requires 1, the level of the PLL reset that the interface
specification gives. With ``pll_reset`` taken from the register alone (the
test-mode OR removed) in a copy of ``rtl/hhd_pll_ctrl.sv``, the run fails
on this read alone (``reads 0x00000000, expected 0x00000001``). The check
adds about 0.06% to the run's instructions.

Sign-off
--------

``make signoff`` on the clean checkout of 701615a passed at both levels:

::

    SIGNOFF PASS hhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hhd_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check_routed: hhd_slice PASS, 0 unlisted misses
    check_routed: hhd_cluster PASS, 0 unlisted misses
    clock check: pass
    flat timing: PASS, 0 unlisted misses or failed runs; in 8 of 24 limit checks no pin had a limit
    flat-timing-ports-case: capture without the reset case analysis, rst_n to m_axis_tvalid, failed as it must

Every project script passed, and the run took 121 minutes beside two CI
rehearsals, with its largest process at 14.1 GB. The slice and top figures
equal those of slice-s10 and cluster-s9 (setup +9.4 and +16.0 ps, hold
+5.8 and +6.9 ps, power 90.02 and 386.82 mW), and the recorded figures in
``runs/signoff.csv`` did not change. The default mutant draws keep the
same survivors (slice 7, 11, 29 and 96, top 14 and 94). The cluster bench's
nine runs took 51 s beside the CI rehearsals, which the sign-off command
notes as slow.

``signoff run --release`` then passed on both levels in a clone at f780eff
with the layouts of this run: slice-v6 with 29 checks and cluster-v6 with
30 checks (lock, levels and record among them). The cluster bench took
44 s there, beside the slice's release run.

A CI rehearsal (``bash .ci/run`` with CI=true and an empty HOME) on a
clean clone of 701615a passed 47 of 47 steps in 32.6 minutes beside the
sign-off run. The slice's mutants then moved beside the layout steps as
well, each mutant run at 4 threads, and a rehearsal on 57cecd7 passed 47
of 47 steps in 28.1 minutes, also beside the sign-off run.

What was not run or checked
---------------------------

- The clock stage was not rerun with the delay cells sized on routed
  wires. The parser gap of +80.1 ps at SS meets its limit, so no change to
  a layout script was made.
- The estimate column comes from the clock check of commit 474796b in run
  cluster-s9, not from a rerun of the old check at this commit. Both read
  the same layout files.
- The port-to-port check follows the timer's paths from each input and
  the fanout search. A pair that a false path hides is seen only by the
  fanout search, which stops at constant and disabled arcs.
- The slice's shift and capture scenes are timed after routing and not
  repaired.
- The CI rehearsal ran beside the sign-off run of cluster-s10, and the
  cluster bench's nine runs in that sign-off run took 51 s beside the CI,
  over the 40 s after which the sign-off command notes slow gate
  simulation and mutants.
