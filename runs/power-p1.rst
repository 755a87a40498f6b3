power-p1 and power-p2: power of the slice and of the ECO'd top
==============================================================

The integration notes gave one power figure for each level. These runs
split it by kind, group, unit, clock part and corner. Nothing of the design
changed: no RTL, constraint, flow script, sign-off configuration or layout.

Both runs read the layouts of release 1.1, built by ``make signoff`` in a
clean clone of commit 4a53eca (runs slice-s5 and eco-s1). The sign-off
configurations at the head of the branch equal those of that commit. The
power check ran afresh on each level from the clone's root, side by side
with two threads each, each into its own folder outside the clone:

::

    signoff run -j 2 signoff/hhd_slice.toml --only power --out <power-p1>
    signoff run -j 2 signoff/hhd_cluster_lock_lost.toml --only power --out <power-p2>

::

    PASS  power        3 of 3 items passed, 379 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=139.81

    PASS  power        5 of 5 items passed, 368 s
            note: no period was compared at u_pll/clk_out: these clocks stand still in the workload or start inside the block
            note: each hhd_slice counts with the 139.8 mW of its own run
            note: the power of hhd_pll, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=601.1

Each verdict reads SIGNOFF PARTIAL, because only the power check ran. The
items name the run ``test=workload``, the mode func and the corner TT.
Every pin had its activity (266,838 in the slice, 179,995 in the top).
Both tables of instances and both activity files are byte for byte those
of slice-s5 and eco-s1, so the figures are theirs. The top took each
slice's 139.8 mW from the slice run of that clone, which is slice-s5.

The leakage at SS and FF was computed with ``make leakage-slice`` and
``make leakage-eco`` (the flow's timer, ``report_power`` with the kit's
Liberty of each corner, the check's DEF and parasitics and the workload's
duty on every pin). The timer could not read the check's own database,
which has another schema, so the script reads its DEF. The same script at
TT gave the check's leakage to the last digit (1.6660 mW and 0.3762 mW),
its internal power to within 0.01% and its switching power to within
0.04%.

::

    leakage corner SS: 292990 instances, 3.0348 mW
    leakage corner TT: 292990 instances, 1.6660 mW
    leakage corner FF: 292990 instances, 1.5758 mW
    leakage corner SS: 785601 instances, 1.2832 mW
    leakage corner TT: 785601 instances, 0.3762 mW
    leakage corner FF: 785601 instances, 0.3282 mW

``make power-units-slice`` and ``make power-units-eco`` then summed the
tables. The script first checks that its sums of the four groups equal the
check's figures.

::

    power_units: sums agree with the check's figures
    power_units: 50338 cells without hierarchy, 50338 attributed by connection, 0 not connected to any unit

    part                      power
    total                   139.807
    internal                109.289
    switching                12.352
    leakage                   1.666
    counted beside Liberty   16.500
    clock                     7.117
    sequential               14.652
    combinational            11.818
    macro                   106.221

    part                   cells  internal  switching  leakage   total
    buffers and inverters    566     2.522      4.174    0.007   6.703
    clock gates              350     0.354      0.048    0.012   0.414
    tree total               916                                 7.117
    register clock pins    14937     9.694                       9.694
    SRAM clock pins           11    88.221                      88.221

    power_units: 35164 cells without hierarchy, 34961 attributed by connection, 203 not connected to any unit
    unit                      named cells  joined cells   macros  named logic  joined logic    total      %
    slice 0                             0             0  139.807        0.000         0.000  139.807   23.3
    report queue                      418          1657   17.048        0.437         0.006   17.491    2.9
    PLL                                 0             0    6.016        0.000         0.000    6.016    1.0
    clock tree                        808             3    0.000        4.649         0.016    4.665    0.8
    ingress 2                        1648          4069    0.000        1.550         1.250    2.800    0.5
    merge                            2429         13119    0.000        1.256         0.047    1.303    0.2

The integration notes, section Power, give every table of these runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, power-p1
     - Top, power-p2
   * - power
     - 139.8 mW
     - 601.1 mW, of which the slices 559.2 mW
   * - internal, switching, leakage, counts added
     - 109.3, 12.4, 1.67, 16.5 mW
     - 27.2, 5.3, 0.38, 568.2 mW
   * - clock, registers, other cells, macros
     - 7.1, 14.7, 11.8, 106.2 mW
     - 4.7, 9.1, 5.0, 582.3 mW
   * - leakage at SS, TT, FF
     - 3.03, 1.67, 1.58 mW
     - 1.28, 0.38, 0.33 mW without the slices
   * - registers behind a clock gate, mean enable
     - 66.2%, 1.7%
     - 57.0%, 5.6%

Most of the slice's power is the SRAMs' Liberty. The kit's view of
``fakeregfile_128x64`` states 1.345 pJ for each edge on each of its two
clock pins, 8.0 mW at 1.488 GHz, and the check adds the specification's
1.5 mW. The eleven SRAMs count 106.2 mW, and 89.7 mW of it comes from that
view, which is typical-only and not a characterized memory. The PLL's view
states only its leakage, so the PLL counts the specification's 6 mW and
15 uW.

Not run or not checked:

- Glitch power, because the activity comes from a simulation without cell
  delays.
- Dynamic power at SS and FF. Only leakage was computed at those corners.
- The shift and bypass modes, and any workload other than
  ``test=workload``.
- The register clock pins are an estimate. The script takes each cell
  type's energy per clock edge from its registers whose data stood still
  (2,884 in the slice, 1,279 in the top), which varies by at most 4.7%
  within a type. The 3 registers in the slice and 37 in the top of types
  without such a register (the reset synchronizers among them) borrow the energy of the same cell
  at another threshold, or else their own lowest ratio.
- Cells without a hierarchical name are joined to a unit by connection,
  not by the RTL. In the top, 203 buffers (0.002 mW) connect only the
  slices, the PLL and the ports, and stand in their own row.
- The spine's figures average over a workload in which the core clock
  stands still until the PLL locks, 1.7 us of 12.2 us.
