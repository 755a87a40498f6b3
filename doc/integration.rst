Gorgona-HHD integration notes
=============================

The Gorgona-HHD cluster ``hhd_cluster`` is a hard macro in the ASAP7 kit.
It holds four port slices (``hhd_slice``, hardened once and placed four
times), the spine logic with two report-queue SRAMs, and the PLL
``hhd_pll``. The ports and registers are defined in the Gorgona-HHD
interface specification, and the floorplan and clocking are derived in the
Gorgona-HHD plan.

Figures name the run that made them, as listed in ``runs/runs.csv``. The
hand-off set comes from the release 2.3 layouts of runs slice-s13 and
cluster-s12 (commit 81587af), which keep the outline, the ports and the
edge and layer of every pin of release 1.0. The pin, drop and map figures
that name runs slice-s10 and cluster-s9 (commit 474796b) were not measured
again on these layouts, except the summed drop below. The tables of clock
arrivals and slews, report port slack, flat timing, paths between ports
and domains, and port budgets are written by ``make integration-tables``
from the clock check, the flat timing reports and the port budget file of
the release 2.3 layouts, the files that the hand-off set holds, and the
power tables by ``make power-tables`` from the sign-off power checks of
the same runs. The README's table of targets gives the release 2.3 figure
of each.

Outline and pins
----------------

The cluster is 283.392 x 439.02 um (124,415 um2). The slices stand in two
columns with the spine between them, and the PLL stands in the south-west
corner with an 8 um halo.

.. list-table::
   :header-rows: 1

   * - Block
     - Size (um)
     - Origin (um)
     - Orientation
   * - ``u_slice0`` (``hhd_slice``)
     - 116.856 x 185.76
     - 1.08, 64.248
     - FS
   * - ``u_slice1``
     - 116.856 x 185.76
     - 165.456, 64.248
     - S
   * - ``u_slice2``
     - 116.856 x 185.76
     - 1.08, 252.144
     - N
   * - ``u_slice3``
     - 116.856 x 185.76
     - 165.456, 252.144
     - FN
   * - ``u_pll`` (``hhd_pll``)
     - 48 x 48
     - 8.046, 8.064
     - N

Every signal pin is on M5, 0.024 um wide and 0.084 um long, on a pitch of
0.096 um or a multiple of it. The pins lie on the north and south edges
only.

.. list-table:: Signal pins by edge (run cluster-s9)
   :header-rows: 1

   * - Edge
     - Pins
     - Span of x (um)
     - Ports, west to east
   * - north
     - 153
     - 124.620 to 143.916
     - ``rst_reg_n``, ``clk_reg``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``,
       ``reg_addr[15:0]``, ``reg_we``, ``reg_req``, ``reg_ack``,
       ``clk_core_out``, ``m_axis_tlast``, ``m_axis_tready``,
       ``m_axis_tvalid``, ``m_axis_tdata[63:0]``
   * - south
     - 312
     - 65.052 to 163.212
     - ``clk_ref`` alone at 65.052, then from 120.108 ``desc0`` and
       ``desc2``, the pins ``pll_bypass``, ``rst_n``, ``clk_scan``,
       ``clk_parser``, ``test_mode``, ``rst_parser_n`` and ``scan_en``
       (134.316 to 139.500), and ``desc3`` and ``desc1``, with the bits of
       ``scan_in[19:0]`` and ``scan_out[19:0]`` among them from 126.444

The exact place of every pin is in ``hhd_cluster.lef`` of the hand-off set.
The floorplan places the pins again in every build of the top, so the
places differ from release to release (north pins from 122.124 to
144.684 um in release 1.0 and from 126.828 to 145.356 um in release 2.0). Take them from the abstract of the release that you
integrate.
The cluster routes its signals on M2 to M7 and its power grid on M7 to M9,
so no chip wire may cross it below the bumps.

Power
-----

Consumption
~~~~~~~~~~~

The cluster's power comes from the sign-off power check of each level, the
slice's and the top's, both made by ``make signoff``. The check simulates
the routed netlist in the bench's ``test=workload`` run without cell
delays, so glitches are not counted, and computes power at TT (0.7 V,
25 C) in the functional mode with the extracted parasitics and the
constraints' port loads. ``make power-tables`` writes the tables of this
section from the two checks, and each table names the runs and the commit
that it comes from. The targets of release 2.0, at most 95 mW for the slice
and at most 410 mW for the top, are the power goals of the sign-off
configurations and still hold.

The check takes each SRAM and the PLL at what their Liberty views state and
adds the specification's count to each instance: 1.5 mW for every SRAM and
6 mW for the PLL. The kit's SRAM view is typical-only. It states 0.129 mW of
leakage and 1.345 pJ for every edge on each of its two clock pins, so a pin
that toggles in every cycle at 1.488 GHz costs 4.0 mW. In release 1.1
both pins of every SRAM toggled in every cycle, and each slice SRAM counted
9.65 mW. Since release 2.0 a pin toggles only in the cycles in which its
port is enabled, so a sketch-row SRAM, whose ports are enabled most often,
counts more than a bit-array bank (see the slice power by unit). The PLL's
views state only its leakage in reset (15 uW at TT), so it counts little
more than its 6 mW. Every figure that includes an SRAM or the PLL is
therefore an estimate, and the tables mark it so. With the SRAMs at the
specification's 1.5 mW alone, the slice would draw its logic power plus
16.5 mW for its eleven SRAMs.

.. include:: power_tables.rst
   :start-after: .. begin power by kind
   :end-before: .. end power by kind

The top's workload starts with the PLL start-up, and the core clock stands
still until lock. The workload row gives the time from which it runs. The
spine's figures are therefore averages over a workload in which the core
clock runs only part of the time. Each slice counts with the power of the
slice's own run, which runs the core clock all the time.

The SRAM port gates came with release 2.0. In release 1.1 the SRAM clock
pins took 88.2 mW of a slice's 139.8 mW, and in release 2.0 (run slice-s8)
the gates left 38.2 mW of it, close to the 38.0 mW that the plan derives
from the enabled cycles of the ports in its section on release 2.0. The
slice's logic grew by about 1.0 mW, most of it in the clock tree cells
(7.12 mW to 8.02 mW), which then included the 22 gates. At the top, the
four slices saved 196.1 mW and the report-queue SRAMs 13.8 mW. Release
1.1's figures come from an earlier bench whose top workload run is
12,224.7 ns. On the bench of release 2.0, which is that of commit 7ae1f3b,
release 1.1 drew 598.8 mW at the top (run eco-s3) and 139.9 mW in the slice
(run slice-s7), so the change of bench accounts for little of the saving.

.. list-table:: Power before and after the SRAM port gates, all estimated (release 1.1 in runs power-p1 and power-p2, release 2.0 in runs slice-s8 and cluster-s7)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
     - Saved
   * - slice
     - 139.8 mW
     - 90.8 mW
     - 49.0 mW
   * - SRAM clock pins of a slice
     - 88.2 mW
     - 38.2 mW
     - 50.0 mW
   * - SRAMs of a slice, with their counts
     - 106.2 mW
     - 56.2 mW
     - 50.0 mW
   * - report queue of the top
     - 17.5 mW
     - 3.7 mW
     - 13.8 mW
   * - top with four slices
     - 601.1 mW
     - 389.6 mW
     - 211.5 mW

The slice's power by unit is summed from the check's table of instances by
hierarchy. Synthesis flattens most gates into cells without a hierarchical
name, and ``scripts/power_units.py`` joins each of them to the unit of the
nearest named register or macro that it feeds, or else that feeds it. The
clock tree buffers form a unit of their own, and each clock gate stays in
its unit, so the SRAM port gates count with the bank or row of their SRAM.
The instances column counts the unit's cells and macros, without the fill
and tap cells.

.. include:: power_tables.rst
   :start-after: .. begin slice power by unit
   :end-before: .. end slice power by unit

The instances of the slice with the most power are its SRAMs, the
sketch-row SRAMs first and then the bit-array banks, whose ports are
enabled less often. ``make power-units-slice`` lists the ten largest with
their parts.

.. include:: power_tables.rst
   :start-after: .. begin top power by unit
   :end-before: .. end top power by unit

The instances of the top with the most power are the four slices, the PLL
and the two report-queue SRAMs, whose power is nearly all their count and
leakage, and then buffers of the spine's clock tree. ``make
power-units-cluster`` lists the ten largest.

The check's clock power is that of the tree's own cells, the SRAM port
gates included. The registers' clock pins count as register power and the
SRAMs' as macro power, so the table below gives them beside it. The
register clock pins are estimated from the registers whose data stood still
in the workload, whose power is then that of the clock pin alone. Each
register takes the mean energy per clock edge of its cell type at its own
clock rate, and the table gives how many registers were measured and how
far the energy spreads within a type. A register whose type has no such
register takes the energy of the same type at another threshold, or else
the lowest ratio of its own type, which is an upper bound. A register
counts as gated when a clock gate lies between it and the clock root, and
a gate's enable is the ratio of its output edges to those of the root.

.. include:: power_tables.rst
   :start-after: .. begin clock power
   :end-before: .. end clock power

The SRAM port gates have no register behind them, and they are enabled far
more often than the others, so the slice's mean enable of the gates is
well above the mean weighted by registers (1.7% and 1.1% in release 1.1).
The report queue moves few beats in the workload, so its gates are rarely
enabled and its SRAMs' clock pins draw little. The switching power of the
tree cells includes the charge of the wires and the clock pins that they
drive. In the slice a clock buffer stands between each SRAM port gate and
its SRAM (``clkbuf_0__015904_`` before ``wclk`` of ``g_row[0]`` in run
slice-s10), so the charge of the SRAM clock pins is in the switching of the
buffers, not of the gates. At the top the gates drive the two SRAMs
directly.

Leakage depends on the corner. ``make leakage-slice`` and ``make
leakage-cluster`` compute it with the flow's timer from the netlist and the
parasitics of the power check, with the kit's Liberty of each corner and
the workload's duty on every pin. ``make power-tables`` runs both and stops
if their TT figure of either level differs from the check's leakage by more
than 0.1%. The SRAM has a typical view only, so its 0.129 mW each is the
same at every corner and is an estimate. The PLL counts the leakage that
its view of each corner states, given in the section Views below. The
slice's timing view states no leakage, so the cluster's figure adds four
times the slice's own.

.. include:: power_tables.rst
   :start-after: .. begin leakage
   :end-before: .. end leakage

SLVT cells give most of the cell leakage at every corner, although they are
a minority of the cells (last row of the table, fill and tap cells left
out).

To write the tables for a new sign-off run, run ``make power-tables``. It
runs the leakage targets and then ``scripts/power_tables.py``, which sums
both levels with ``scripts/power_units.py`` and writes
``doc/power_tables.rst``. ``make signoff`` runs it after the sign-off
runs. ``POWER_SLICE_DIR`` and ``POWER_TOP_DIR`` name the check's output
folders, by default those of ``make signoff``, ``POWER_SLICE_RUN``,
``POWER_TOP_RUN`` and ``POWER_COMMIT`` give the run names and the commit
for the titles, and ``LEAKAGE_DIR`` the folder of the leakage tables. The
two leakage targets take about 50 s, and the sums about 40 s. ``make
power-units-slice`` and ``make power-units-cluster`` print the same sums
with the largest instances. The scripts stop with exit code 1, and write no
tables, on a missing file, a line that they cannot read, an instance that
matches no unit, a sum that differs from the check's own figures or a
workload log without the bench's figures. ``make check-power-units-case``
shows the summing script refuse a table with an unknown instance, and
``make power-tables-case`` shows the writer refuse a cut-off workload log.

Supply
~~~~~~

The cluster is fed from bumps over its own area. VDD and VSS bumps form a
checkerboard at a 34.56 um pitch with 16 um pads, centred on the die, and one
VDDA bump stands over the PLL. VDD and VDDA are 0.7 V. VDDA feeds the PLL
alone and is never joined to VDD. VSS is shared.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Feed points
     - Centre of the south-west pad (um)
   * - ``VDD``
     - 46
     - 2,576
     - 19.44, 98.55
   * - ``VSS``
     - 48
     - 2,632
     - 21.60, 59.99
   * - ``VDDA``
     - 1
     - 56
     - 19.44, 29.43, over the PLL

Each pad joins the four M9 straps of its net that it covers, and the
sign-off IR analysis feeds every such strap at one point per strap width
along the pad. The points are in ``signoff/hhd_cluster.bumps.toml``, as the
section "Bump feed points" describes. If your package places the bumps
differently, the drop below no longer holds.

The top has M7 straps of 0.544 um every 8.64 um for each net, and M8 and M9
straps of 1.16 um every 4.32 um for each net, VDD and VSS in turn. Over the
PLL the M9 straps carry VDDA and VSS, and the top's M8 straps stop at the
PLL's edge because the PLL has its own M8 supply stripes. Each slice takes
its supply on M6 pins, and the top joins every pin through an M7 strap
group on the slice's centre line.

The static drops of the two levels add. The specification allows 3% of VDD
in all, shared as 2% at the top and 1% inside the slice, and 2% of VDDA.

.. list-table::
   :header-rows: 1

   * - Net
     - Level
     - Worst drop
     - Where
     - Limit
     - Run
   * - VDD
     - top
     - 5.31 mV (0.76%)
     - ``u_slice3``
     - 2%
     - cluster-s9
   * - VSS
     - top
     - 5.44 mV (0.78%)
     - ``u_slice2``
     - 2%
     - cluster-s9
   * - VDDA
     - top
     - 3.2 mV (0.46%)
     - ``u_pll``
     - 2%
     - cluster-s9
   * - VDD
     - slice
     - 3.24 mV (0.46%)
     - ``clkbuf_leaf_7_clk``
     - 1%
     - slice-s10
   * - VSS
     - slice
     - 3.24 mV (0.46%)
     - ``clkbuf_3_1__f_clk``
     - 1%
     - slice-s10

The drops of the two levels add at a slice. ``make ir-sum``, which ``make
signoff`` runs, adds the slice's worst drop to the top's drop at each slice
instance and fails above 3% of VDD. In run cluster-s9 the largest sums are
8.55 mV (1.22%) on VDD at ``u_slice3`` and 8.68 mV (1.24%) on VSS at
``u_slice2``, and in run cluster-s12 (release 2.3) 8.46 mV (1.21%) and
8.68 mV (1.24%) at the same slices. The PLL has no grid of its own, so the drop on VDDA at its
pin, 0.46%, is the whole of it. The analysis draws the slice's power
(90.0 mW from its own sign-off run) from the slice pins, and the PLL's 6 mW
on VDDA from its pin. With the SRAM port clocks gated, the drops are about
half those of release 1.0 (1.79% and 1.80% in cluster-s3). The figures are
static drops with ideal supplies at the bumps, so your package and its
dynamic drop come on top.

The hand-off set holds the drop maps, drawn by ``make handoff`` from the
voltage files of the sign-off runs. Each pixel shows the worst drop of the
cell supply pins within 1 um, and each macro is filled with the drop at its
supply pins. The scale ends at the level's share, 14 mV at the top and 7 mV
in the slice. The maps below are the same drawings, made by ``make
ir-maps`` from cluster-s9 and slice-s10.

.. figure:: images/ir_cluster_vdd.png

   Static drop on VDD at the top, run cluster-s9

.. figure:: images/ir_cluster_vdda.png

   Static drop on VDDA at the top, run cluster-s9

.. figure:: images/ir_slice_vdd.png

   Static drop on VDD in the slice, run slice-s10

Clocks
------

``clk_ref`` (156.25 MHz) enters at the south edge, 1 um east of the PLL
halo, and feeds the PLL reference and the core clock select
``u_clock_root.u_core_mux``. The select passes the PLL output in
functional mode, ``clk_ref`` in PLL bypass and ``clk_scan`` in test mode.
Behind it a root buffer drives a trunk east along the south band and north
up the spine to a tap between the four slice ``clk`` pins. The tap feeds
four equal branches, one to each slice, and the spine's own tree, which is
balanced to the slices' internal insertion delay. ``clk_parser`` and
``clk_reg`` have their own selects beside their pins.

From release 2.0 every SRAM port is clocked only in the cycles that use it.
Each ``rclk`` and ``wclk`` pin of an SRAM is driven by its own clock gate,
placed at the macro, 22 in each slice and 4 in the report queue. None of
these gates sits at a port of the cluster, so the ports and your
constraints do not change. The SRAM clock pins count in the insertion and
skew that the project checks across both levels (see Checking insertion and
skew).

Drive ``clk_ref``, ``clk_parser``, ``clk_reg`` and ``clk_scan`` as
asynchronous to each other. The cluster times them with their period and
no relation between them. Each crossing between them is bounded in the
constraints and goes through a synchronizer.

The core clock leaves the cluster as ``clk_core_out`` at the north edge,
beside the report port, for the report receiver. Its own clock cell
(``u_clk_core_out``) hangs on a spur from the spine root, and its delay is
set so that it leaves with the report registers. ``m_axis_*`` are timed
against ``clk_core_out`` as it leaves the pin, and also against the mean
core clock arrival at the spine's registers.

.. include:: integration_tables.rst
   :start-after: .. begin report port tables
   :end-before: .. end report port tables

The report registers are the launch end of the worst setup path to the
report outputs. ``m_axis_tready`` is timed within the ``clk_core`` group,
whose worst slack is in the flat timing table (see Port budgets).

Your receiver must therefore capture ``m_axis_*`` with ``clk_core_out``
within 270 ps of setup and wire, need no hold beyond the clock edge, and
drive ``m_axis_tready`` within 270 ps of the edge that it receives. The
same budgets hold in PLL bypass, where the core clock is ``clk_ref``.

Resets
------

The three resets are active low, asserted asynchronously and released
through a synchronizer in each domain that they clear. Their effects and
the order between them are given in the interface specification, sections
"Clocks and resets" and "Resets of one domain".

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - the core domain, the slices and the PLL control
     - 8 ``clk_reg`` cycles (40 ns)
   * - ``rst_parser_n``
     - the parser domain and both sides of the ingress FIFOs
     - 8 ``clk_parser`` cycles, and at least 4 ``clk_core`` cycles (26 ns
       in bypass)
   * - ``rst_reg_n``
     - the ``clk_reg`` end of the register handshake
     - 8 ``clk_reg`` cycles (40 ns)

At power-up, assert all three resets together with the clocks running, and
release ``rst_reg_n`` and ``rst_parser_n`` before ``rst_n``. ``clk_reg``
must run for the core to leave reset, because the core reset is released
on ``clk_reg`` first. The core domain stays in reset until the
synchronized lock (``STATUS[1]``) is 1 or the PLL is bypassed, and 2
``clk_reg`` cycles more.

PLL
---

Start-up
~~~~~~~~

``rst_n`` sets ``PLL_CONTROL`` to 1, which holds the PLL in reset. The
dividers reset to 1.488 GHz from the 156.25 MHz reference. To start the
core clock:

1. Release ``rst_n``. A register access to the PLL control waits until it
   has left reset, at most 4 ``clk_reg`` cycles later.
2. To change the frequency, write ``PLL_DIV_INT``, ``PLL_DIV_NUM`` and
   ``PLL_DIV_DEN`` now. A divider write counts only once the PLL reset has
   been 1 for at least 8 ``clk_reg`` cycles. ``rst_n`` holds it at 1 and
   those cycles count, so a write right after the release is performed.
3. Write 0 to ``PLL_CONTROL``. The PLL locks within 2,000 reference cycles
   (12.8 us).
4. Wait until ``STATUS[0]`` (core_ready) is 1. ``STATUS[1]`` shows the
   lock. If no lock is seen 4,096 ``clk_reg`` cycles (20.5 us) after the
   PLL reset is cleared, ``STATUS[2]`` (lock timeout) is set, and it is
   cleared with the PLL reset.
5. From release 1.1 on, read ``STATUS[3]`` (lock lost) with the results of
   each window. It is set once the synchronized lock falls after it was
   seen and stays set, so a 1 tells you that lock was lost at least once
   since the PLL reset was last cleared. In functional mode the core reset
   follows the same synchronized lock, so the core domain is reset by a
   loss exactly when the bit records it. A drop shorter than one
   ``clk_reg`` cycle can fall between two samples, and then neither sets
   the bit nor resets the core. Write 1 and then 0 to ``PLL_CONTROL`` to
   clear it and let the PLL lock again.

The registers are listed in the interface specification, section
"Registers".

Static dividers
~~~~~~~~~~~~~~~

The PLL samples ``div_int``, ``div_num`` and ``div_den`` only while
``pll_reset`` is asserted, so the dividers never change under a running
loop. The PLL control block ignores a divider write unless the PLL reset
has been 1 for at least 8 ``clk_reg`` cycles, counting the cycles of
``rst_n``, and the reset and
the dividers are written by separate accesses. A divider therefore
changes only while the PLL is in reset, at least one complete register
access before ``pll_reset`` can fall.

These paths are static, but they are not declared false. They are bounded
by ``set_max_delay`` of one ``clk_reg`` period with ``-ignore_clock_latency``,
and their hold check is removed, so a divider settles at the PLL pins well
before the next register access can release the reset. The reason is
written above each exception in the constraints.

Views
~~~~~

The PLL ``hhd_pll`` (instance ``u_pll``) is a fractional-N macro of
48 x 48 um that is designed by its own team. The cluster is built and timed
with the views kept in ``views/``: the abstract ``hhd_pll.lef``, Liberty at
the kit's three corners (``hhd_pll_ss.lib``, ``hhd_pll_tt.lib`` and
``hhd_pll_ff.lib``) and the port stub ``hhd_pll_stub.v``, with the
behavioural model ``models/hhd_pll.sv``. The PLL has no GDS in this project
and is signed off as a black box. These views are written by hand, and no
make target rebuilds them, so the sign-off configuration lists no
``[[rebuilt]]`` view.

.. list-table::
   :header-rows: 1

   * - Pin
     - Width
     - Direction
     - Layer
     - Input capacitance (fF)
     - Function
   * - ``ref_clk``
     - 1
     - in
     - M4
     - 1.2
     - reference clock, 156.25 MHz
   * - ``pll_reset``
     - 1
     - in
     - M4
     - 0.6
     - holds the loop in reset while 1
   * - ``div_int``
     - 8
     - in
     - M4
     - 0.6
     - integer divider
   * - ``div_num``
     - 16
     - in
     - M4
     - 0.6
     - fraction numerator
   * - ``div_den``
     - 16
     - in
     - M4
     - 0.6
     - fraction denominator
   * - ``clk_out``
     - 1
     - out
     - M4
     - 24 (maximum load)
     - PLL output, the source of ``clk_core``
   * - ``lock``
     - 1
     - out
     - M4
     - 12 (maximum load)
     - loop locked, asynchronous to every clock
   * - ``VDDA``
     - 1
     - supply
     - M8
     -
     - analog supply, 0.7 V
   * - ``VSS``
     - 1
     - ground
     - M8
     -
     - ground, shared with the core

Every signal pin is on the east edge, on M4, 0.24 um long and one track
wide. The pins stand on every fourth M4 track (0.192 um apart) between
19.5 um and 28.5 um above the PLL's origin, with ``ref_clk`` at the south
end and ``clk_out`` at the north end, each kept two empty slots away from
the other pins. They fall on the kit's M4 tracks when the PLL is placed
with its origin on a multiple of 0.048 um.

Obstructions cover M1 to M7 over the whole macro, except a strip 0.4 um
wide along the east edge on M4 and M5 from 19.2 um to 28.824 um, so that
the router can reach each pin on M4 or drop onto it from M5. The top's
routing corridor through the 8 um halo is open on M4 and M5 over that
band, and inside the halo only the nets of PLL pins are routed.

``VDDA`` and ``VSS`` are six horizontal M8 stripes each, 1.6 um wide and
47.2 um long, alternating every 4 um (``VDDA`` centred at 2.8 um plus
multiples of 8 um, ``VSS`` at 6.8 um plus multiples of 8 um). The top's
M9 straps cross them and connect with via arrays.

The Liberty views use the units of the kit's cell libraries (ps, fF, pW,
mA) and its corners: SS at 0.63 V and 100 C, TT at 0.7 V and 25 C, FF at
0.77 V and 0 C. The cell has no timing arcs. The PLL output has no fixed
phase to its reference, so ``clk_core`` is created on ``u_pll/clk_out`` in
the constraints and starts there. ``ref_clk`` carries only a minimum pulse
width of 1 ns high and low. The leakage is that of the PLL held in reset:
15 uW at TT, 300 uW at SS and 6 uW at FF. The running power of 6 mW on
``VDDA`` (8.6 mA) is the specification's figure, which the sign-off
configuration adds to the PLL instance.

Modes
-----

Three pins select the mode. ``pll_bypass`` and ``test_mode`` are static,
and ``scan_en`` selects shift within test mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``pll_bypass``
     - ``test_mode``
     - ``scan_en``
     - Core clock
     - Constraints
   * - functional
     - 0
     - 0
     - 0
     - PLL output, 1.488 GHz
     - ``func``
   * - PLL bypass
     - 1
     - 0
     - 0
     - ``clk_ref``, 156.25 MHz
     - ``bypass``
   * - scan shift
     - 0 or 1 (timed at 0)
     - 1
     - 1
     - ``clk_scan``, 100 MHz, for every domain
     - ``shift``
   * - scan capture (from release 2.1)
     - 0 or 1 (timed at 0)
     - 1
     - 0
     - ``clk_scan``, one pulse, for every domain
     - ``capture``

``pll_bypass`` and ``test_mode`` may change only while all three resets are
asserted. To enter or leave a mode:

1. Assert ``rst_n``, ``rst_parser_n`` and ``rst_reg_n``.
2. Wait 8 cycles of the slowest running clock.
3. Change the mode pins.
4. Wait 8 cycles of the slowest clock of the new mode.
5. Release ``rst_reg_n`` and ``rst_parser_n``, then ``rst_n``.

Hold the three resets high while ``scan_en`` is 1, so that a shift never
meets a reset edge. While ``scan_en`` is 1, the report and register ports
carry chain data and keep no protocol. They follow it again once the three
resets have been asserted together for their minimum lengths. The full
rules are in the interface specification, section "Modes".

Scan test
---------

The cluster is full scan for stuck-at test. Its test pins are
``test_mode``, ``scan_en``, ``clk_scan``, ``scan_in[19:0]`` and
``scan_out[19:0]``, all on the south edge. A pattern loads every chain
with ``scan_en`` at 1, gives one pulse of ``clk_scan`` with ``scan_en`` at 0,
and unloads the chains with ``scan_en`` at 1, while the next pattern loads.
``test_mode`` stays 1 throughout, and ``clk_scan`` runs at up to 100 MHz in
shift and capture alike. Hold ``rst_n``, ``rst_parser_n`` and ``rst_reg_n``
high from the first shift to the last unload. In test mode each reset
follows its pin straight to its registers, and the capture constraints set
the three pins to 1, so a reset edge during the test is not timed. Enter
and leave test mode by the sequence in Modes.

.. list-table:: Scan chains of the top
   :header-rows: 1

   * - Chains
     - ``scan_in`` and ``scan_out`` bits
     - Flops in each
     - Domain
   * - four in each slice
     - 4i to 4i+3 in slice i
     - 3,734 or 3,735 (14,937 per slice)
     - core
   * - two in the spine
     - 16 and 17
     - 2,289
     - core
   * - one in the spine
     - 18
     - 5,068
     - parser
   * - one in the spine
     - 19
     - 146
     - register

Each chain holds the flops of one domain, so no chain crosses between
domains and none needs a lockup latch. The scan flops have only an inverted
output, so a chain returns its input inverted when its count of flops and
of the inverters that repair placed on it is odd. The verification guide,
section Scan shift simulation, gives the inversion of each chain of the
released layouts. The 372 synchronizer stages of the crossings are plain
flops on no chain. They take known values during a load, because their
inputs come from scan flops.

In test mode the clock selects of the three domains pass ``clk_scan``. The
top delays ``clk_scan`` ahead of the parser and register selects with
buffers placed by its clock stage, so that each domain's mean arrival lies
within 100 ps of the core's at SS and FF. The arrivals measured by the
clock check are in the table of Checking insertion and skew. The capture
constraints time every crossing between the domains as a path of
``clk_scan``, with no exception.

From release 2.1, test mode forces the read data of every SRAM to 0, so
the SRAMs add no unknown value to a capture, and the logic behind their
read ports is tested with zeros. The SRAMs themselves are not tested by
scan. Test mode also holds the PLL in reset and forces its lock to 0
ahead of the lock synchronizer, so the PLL control registers capture
values that depend only on the pattern, whatever the PLL and ``clk_ref``
do. After test mode the PLL starts as after power-up.

``make scan-capture-slice`` and ``make scan-capture-cluster`` simulate one
random load, capture and unload of every chain on each level's routed
netlist, four times over, and check every unloaded bit against the value
at the flop's D pin at the capture edge, or against the loaded bit where a
clock gate held the flop's clock. No fault simulation or pattern
generation runs in this project, so fault coverage is not computed, and
at-speed (transition) test is not supported, because test mode replaces
the core clock by ``clk_scan``.

Hand-off set
------------

``make handoff`` writes the hand-off set into ``build/handoff/`` from the
outputs of ``make signoff`` (the built layouts, both sign-off runs with
their IR voltage files, and the flat timing folder) and the port budget
file. ``make signoff`` ends with it, so the set holds the slice and the top
of release 2.1, both built from RTL, in which ``STATUS[3]`` reads the lock
lost bit of release 1.1, every SRAM port clock is gated, and test mode
masks the SRAM read data and the PLL lock. The ports of
the top and the edge and layer of each pin are those of release 1.0, and
the places of the pins are given in Outline and pins. ``make handoff``
checks every input first and stops with the name of each missing file. It also stops
when a sign-off run does not read PASS. The set is written beside its folder
and moved into place only when every step has passed, so a failed run
leaves no set. ``MANIFEST`` lists the SHA-256 of every file.

To rebuild the set of an earlier release, run ``make signoff`` in a clean
checkout of commit 64a7424 for release 1.0, 7ae1f3b for release 1.1 or
f8a2403 for release 2.0.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``hhd_cluster/hhd_cluster.gds``
     - layout of the cluster with the four slices merged. The SRAM and PLL
       cells are empty.
   * - ``hhd_cluster/hhd_cluster.lef``
     - abstract of the cluster
   * - ``hhd_cluster/hhd_cluster_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views of the cluster at SS, TT and FF, written in the
       functional mode
   * - ``hhd_cluster/hhd_cluster.v``
     - final netlist of the top, with the slices and the PLL as instances
   * - ``hhd_cluster/hhd_cluster.spef``
     - parasitics of the top's routed wires
   * - ``hhd_cluster/sdc/hhd_cluster_MODE_CORNER.sdc``
     - constraints of each mode (``func``, ``bypass``, ``shift``,
       ``capture``) at each corner (``ss``, ``tt``, ``ff``)
   * - ``hhd_cluster/port_budgets.csv``
     - budgets of every slice port group with the slack that flat timing
       measures on each slice instance (see Port budgets)
   * - ``hhd_cluster/hhd_cluster_ir_vdd.png``, ``_ir_vdda.png``
     - static drop maps of VDD and VDDA at the top
   * - ``hhd_slice/hhd_slice.lef``, ``hhd_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - abstract and timing views of the slice
   * - ``hhd_slice/hhd_slice.v``, ``hhd_slice.spef``
     - final netlist and parasitics of the slice
   * - ``hhd_slice/sdc/hhd_slice_MODE_CORNER.sdc``
     - constraints of each slice mode (``func``, ``shift``, ``capture``) at
       each corner
   * - ``hhd_slice/hhd_slice_ir_vdd.png``
     - static drop map of VDD in the slice
   * - ``hhd_pll/``
     - the PLL's LEF, Liberty at SS, TT and FF, and port stub
   * - ``MANIFEST``
     - SHA-256 of every file

The kit's extraction rules have one RC corner, so each level has one SPEF,
and it serves SS, TT and FF alike. To time the cluster flat, read the slice
SPEF once for each slice instance (``read_spef -path u_slice0`` and so on).

The project's constraints count the port budgets from the mean clock
arrival at the registers, through a Tcl procedure of the sign-off command
(``at_mean_arrival``) that an integrator does not have. The hand-off
constraints need no such procedure. For each
level, mode and corner, ``make handoff`` loads the routed layout with its
parasitics, reads the project's constraints, writes the applied
constraints, and replaces each budget's reference register by its clock
arrival past the clock source at that corner. An input delay takes the
arrival of its own side, and an output delay takes the early arrival for
setup and the late one for hold, as the timer does. A fresh session then
reads the written file alone and compares the arrival at every input and
the required time at every output with the first session, and ``make
handoff`` stops on a difference of more than 0.002 ps. In run cluster-s9
all 21 files, the capture mode's among them, read back alike, with
differences of at most 0.001 ps. ``make handoff-sdc-case`` shows the comparison fail on a
moved port delay and the text check fail on a call of that procedure.

Note that an output delay with a reference register receives common clock
path credit between the launching register and the reference register, and
a plain clock cannot carry it. The comparison is therefore made without
that credit, and the hand-off constraints are up to that credit more
pessimistic at the outputs (9.3 ps at ``rep_valid`` of the slice in
functional mode at SS, measured on the layout of release 1.0). The credit
was not measured again on the layouts of releases 2.0 and 2.1, because the
comparison leaves it out. Times in the files are in ps and loads in fF, the
units of the kit's Liberty.

Make targets
------------

``make signoff`` on a clean checkout builds both levels to GDS with their
views, runs the sign-off command on the slice and then on the top with
``--record``, and runs the project's own scripts. It then writes the port
budget file, the integration tables (``doc/integration_tables.rst``), the
power tables (``doc/power_tables.rst``) and the hand-off set in
``build/handoff/``. ``make handoff`` writes the hand-off set again from
those outputs, as Hand-off set describes.

``make ci`` is the test command. It runs the lock comparison, the unit
testbenches with the SRAM clock bench and its fault runs, the sign-off
function, coverage and mutant checks at both levels (the top's mutants in
the background beside the layout steps), and the four-state runs and their
fault cases. It builds both levels' layouts through routing and GDS with
their floorplan checks, routed-layout gates, bump feed point check and
clock check, and runs the early constraint runs, flat timing across both
levels and the port budgets, the integration tables, the equivalence
checks, the scan shift and capture simulations, and the bad cases that
each of the project's own checks must fail on.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth-slice``, ``floorplan-slice``, ``place-slice``,
       ``clock-slice``, ``route-slice``, ``gds-slice``
     - slice stages in ``build/hhd_slice/``
   * - ``make abstract-slice``
     - the slice's LEF and timing views for the top
   * - ``make synth-cluster``, ``floorplan-cluster``, ``place-cluster``,
       ``clock-cluster``, ``route-cluster``, ``gds-cluster``
     - top stages in ``build/hhd_cluster/``
   * - ``make route-eco-slice``, ``route-eco-cluster``
     - the ECO stage of a level on its routed database, with the edits in
       ``ECO_SCRIPT``
   * - ``make check-floorplan-slice``, ``check-floorplan-cluster``
     - floorplan and scan checks
   * - ``make check-routed-slice``, ``check-routed-cluster``
     - slack of every scene at SS and FF and router violations of the
       routed layout
   * - ``make check-clock``, ``check-clock-case``
     - clock insertion, skew and slew across both levels on the routed
       netlists with their extracted parasitics, with the SRAM clock pins,
       and each domain's scan clock arrival in test mode. The second is its
       bad case.
   * - ``make check-clock-estimate``
     - the same check on the clock-stage databases of both levels, with the
       wires as the clock stages estimate them, in ``build/clock_estimate/``
   * - ``make clock-layers``, ``clock-layers-case``
     - routed length and layers of each class of clock net at both levels,
       in ``build/clock_layers/``. The second is its bad case, a clock net
       without wires.
   * - ``make sram-gate-slack``
     - enable slack of every SRAM port gate in each mode at SS and FF, in
       ``build/sram_gates/``
   * - ``make equivalence-slice``, ``equivalence-cluster``
     - equivalence of the last layout netlist with the RTL
   * - ``make scan-sim-slice``, ``scan-sim-cluster``
     - shift through every scan chain of the last layout netlist
   * - ``make scan-capture-slice``, ``scan-capture-cluster``,
       ``scan-capture-case``
     - load, one capture pulse and unload of every chain of the last layout
       netlist. The last is its fault cases.
   * - ``make integration-tables``
     - the layout tables of these notes, from the clock check, flat timing
       and the port budget file
   * - ``make views-cluster``
     - the top's LEF and timing views
   * - ``make flat-timing``, ``make port-budgets``
     - flat timing of both levels in every mode at SS and FF, with the
       paths from port to port and the worst slack between clock domains,
       and the slice port budget table and file
   * - ``make flat-timing-case``, ``flat-timing-ports-case``
     - flat timing's bad cases, the second with the capture constraints
       without their reset case analysis
   * - ``make four-state-slice``, ``four-state-cluster``,
       ``four-state-case``
     - four-state runs of the RTL with every control output, SRAM clock and
       SRAM enable checked after reset, and their fault cases
   * - ``make test-units``
     - the unit testbenches
   * - ``make ir-sum``, ``make ir-maps``
     - the drop of both levels added at each slice, and IR drop maps in
       ``doc/images/``
   * - ``make power-sources-cluster``
     - the top's bump feed points copied into its sign-off configuration
   * - ``make signoff``, ``make handoff``
     - the whole sign-off, and the hand-off set in ``build/handoff/``
   * - ``make leakage-slice``, ``leakage-cluster``
     - leakage at SS, TT and FF from the sign-off power checks, in
       ``build/leakage/``
   * - ``make power-units-slice``, ``power-units-cluster``
     - power by kind, unit, clock part and threshold from the sign-off power
       checks, after the leakage targets
   * - ``make check-power-units-case``
     - the summing script's refusal of a table with an instance of no unit
   * - ``make power-tables``, ``power-tables-case``
     - the power tables of these notes (``doc/power_tables.rst``) from the
       sign-off power checks and the leakage runs, and the refusal of a
       cut-off workload log
   * - ``make picture-slice``, ``picture-cluster``
     - layout pictures in ``doc/images/``
   * - ``tb/run_slice.sh``, ``tb/run_cluster.sh``
     - testbench runs with one line each

Each stage reruns only when the content of its inputs changes.
``THREADS`` (default 4) pins the thread count. ``tools/README.rst`` lists
the tools behind each step.

Port budgets
------------

Each slice is built and signed off alone, against budgets at its ports,
and the top is built against the slice's timing views. The slice
constraints give every port 400 ps outside the slice in the functional
mode, counted from the mean clock arrival at the slice's registers, which
leaves 672 - 20 - 400 = 252 ps inside after the setup uncertainty. In
shift and capture every port gets half of the 10 ns scan period outside,
and 4,980 ps are left inside. Hold budgets are 0 ps on both sides. If you change the top
around a slice, keep each path into or out of a slice within these budgets,
or time the cluster flat.

Flat timing (``make flat-timing``) reads both levels at once, with each
slice's routed netlist and parasitics, so a path through a slice port is
timed from register to register with the real wires and clock arrivals in
place of the two budgets. Its slack is that of the whole path across the
boundary. The table gives the worst of these slacks for each port group and
instance beside the group's budgets. The top's functional mode times the
slice's functional mode, the top's shift mode the slice's shift, and the
top's capture mode the slice's capture. In PLL
bypass the core clock is ``clk_ref`` at 6.4 ns, for which the slice has no
budget of its own, so those slacks are in the flat timing reports only. A
group reads "untimed" when the constraints hold all its pins constant, as
they hold ``test_mode`` in every mode, and ``scan_en`` and ``scan_in`` in
the functional mode.

Each slice column of the budget table gives the setup slack at SS and the
hold slack at FF, in ps, of the worst path through the group's pins of that
instance. The table equals ``port_budgets.csv`` of the hand-off set.

.. include:: integration_tables.rst
   :start-after: .. begin port budget table
   :end-before: .. end port budget table

The worst of these paths for each group, with its start and end points, and
flat timing of the whole cluster by mode and corner:

.. include:: integration_tables.rst
   :start-after: .. begin flat timing table
   :end-before: .. end flat timing table

``make port-budgets FLAT_TIMING_RUN=<run>`` writes the budgets and slacks,
one line per group, mode and instance with the start and end of each worst
path, to ``port_budgets.csv`` in ``FLAT_TIMING_DIR``. It stops with exit
code 1 when a report, a port group or a slice instance is missing, and
``make port-budgets-case`` shows it refuse a report that lacks one group.

``make integration-tables`` writes the tables of these notes into
``doc/integration_tables.rst`` from the clock check summary, the flat
timing reports and ``port_budgets.csv``, and ``make signoff`` runs it after
the project's checks, so each release's sign-off refreshes them with the
hand-off set. Set ``INTEGRATION_RUN`` and ``INTEGRATION_COMMIT`` to the run
name and commit that the tables should cite. The script stops with exit
code 1 on a missing report, a line that it cannot read, or a clock check
that did not pass, and ``make integration-tables-case`` shows it refuse a
cut-off clock check summary.

Known limits
------------

- The SRAM ``fakeregfile_128x64`` has a typical view only. Every corner
  uses it with a derate of 10% each way.
- The SRAM and the PLL have no layout. Their cells are empty in the GDS,
  and they are checked only at their abstracts.
- The power of the SRAM and the PLL is what their views state plus the
  specification's count, so every power figure that includes them is an
  estimate. Glitch power is not counted.
- The kit has no LVS deck. The sign-off LVS traces the GDS's metal and vias
  to the cells' pins and extracts no device.
- The sign-off DRC runs on a sample of windows, 256 of the top's 1,276 in
  run cluster-s9. The other windows are not checked.
- Current density and electromigration are not checked.

Building the top
----------------

Clock tree
~~~~~~~~~~

The spine is balanced to the slices in three steps, each of which
measures arrivals at SS and adds ``BUFx4_ASAP7_75t_L`` delay buffers where
a gap exceeds 12 ps:

1. The clock tree is built net by net, which leaves the 1,632 registers
   behind the merge array's clock gate (``u_merge.u_array_gate``) about
   185 ps later than the free registers. The 185 ps come from the first
   tree of run cluster-c3, the run that added this step, and were not
   measured again. The gate's clock input is moved up the tree to the
   spine root, and the free part of the spine gets delay buffers until the
   two halves meet.
2. The mean register arrival of the spine is compared with the slice pin
   arrival plus the mean of the minimum and maximum clock tree path of the
   slice's timing view at that slew. Delay buffers go ahead of the spine
   root until the two are within 12 ps.
3. ``u_clk_core_out`` is placed beside the leaf buffer of most report
   registers, fed from the spine root through a repeated spur, and drives
   the port through its own buffer. Delay buffers go ahead of the spur
   until ``clk_core_out`` leaves with the mean of the report registers.

``clk_parser`` and ``clk_reg`` have their select placed beside their pins
and their trees built by the router from there. ``clk_scan`` reaches the
core and register selects through repeaters of the trunk's cell, 60 um
apart, so that no clock path of the top holds an RVT cell.

Checking insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-clock`` measures the clocks on the routed layouts at SS and
FF. Each session links the top's routed netlist with the slice netlist,
reads the top's extracted parasitics and each slice instance's own with
``read_spef -path``, as flat timing does, and times one mode at one
corner. Every register and SRAM clock pin of the spine and of the four
slice instances counts with its own arrival, so the mirrored slices differ
by their branches and their pins alone. Register clock pins are those of
the flip-flops and SRAMs that the rising edge of ``clk_core`` reaches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Taken as
     - Limit
   * - insertion
     - latest late arrival at any register clock pin, from ``u_pll/clk_out``
     - 650 ps
   * - skew
     - spread of the mean of early and late arrival over every register clock pin of both levels
     - 120 ps
   * - clock slew
     - largest slew at any pin of every clock network of both levels, in each mode
     - the constraints' ``set_max_transition -clock_path``, if any
   * - SRAM clock slew
     - largest slew at any of the 92 SRAM clock pins, in each mode
     - 227 ps, up to which the register file's view is characterized

Insertion and skew are read in the functional mode, the only one in which
the core clock starts at the PLL. Slews are read in the functional, bypass,
shift and capture modes at every leaf pin that a clock reaches from its
source, through the slice boundary. The constraints set no clock-path slew
limit at present, so that slew is reported only. The SRAM clock pins are
read in every mode, although test mode holds their gates off. The check
exits with 1 when a figure is over its limit and with 2 when it cannot
run, such as a session that fails or times out, a missing input, an
unknown line in a session's output, a register clock pin without an
arrival, or an SRAM clock pin that no clock network reaches.
``make check-clock-case`` runs the check with limits that the layout does
not meet and passes only when the check ends with 1.

The check keeps its printed lines in ``summary.txt`` beside its session
files (``func_slow.tsv`` and so on, one for each mode and corner), and the
tables below are written from that file and from the functional sessions'
arrivals at the slice clock pins.

.. include:: integration_tables.rst
   :start-after: .. begin clock tables
   :end-before: .. end clock tables

In test mode ``clk_scan`` reaches each domain through the domain's clock
select (``u_clock_root.u_core_mux``, ``u_parser_mux`` and ``u_reg_mux``),
and one edge launches and captures the paths between the domains. The
clock stage of the top places delay cells (``clock_scan_delay*``) ahead of
the ``clk_scan`` inputs of the parser and register selects, sized in shift
at SS and FF together against the core's mean inside the slices. A cell is
kept while the domain is early at both corners or while it lowers the
larger of the two gaps. In the capture sessions ``make
check-clock`` sorts every register clock pin by the select whose output
reaches it. The core domain holds every register of the four slices. A
domain's mean is the mean of early and late rising arrival from the
``clk_scan`` pin, averaged over the domain's register clock pins. Test mode
holds every SRAM port gate off, so the check lists the 4 SRAM clock pins of
the spine and the 88 of the slices as idle and leaves them out of the
means.

The parser mean and the register mean must each lie within 100 ps of the
core mean at SS and at FF (``--max-test-gap``). The check exits with 1
when a gap is over the limit and with 2 when it cannot measure one, such as
a domain without a register clock pin, a register clock pin behind a
select without a ``clk_scan`` arrival, or a ``clk_scan`` register behind no
select. ``make check-clock-case`` lowers the limit to 1 ps and passes only
when the test-mode part also reports a gap over it. The last clock table
gives these arrivals.

The clock stage's own reports (``reports/4_clock_latency.rpt``,
``4_clock_skew.rpt`` and the stage summary) time the clock-stage database
with wire estimates. Once the tree is built, both clock stages estimate
every wire from the kit's extraction rules, and the top types every net of
its clock networks as a clock net first, so that the hand-built trunk,
branches and ``clk_scan`` repeaters get the clock wire values. ``make
check-clock-estimate`` runs the clock check on the clock-stage databases of
both levels, with the estimates written as SPEF, and so gives each figure
of the tables below as the clock stage saw it. In runs slice-s13 and
cluster-s12 the estimate came within 2.8 ps of the routed insertion and
within 8.2 ps of each routed test-mode mean at SS and FF. ``make
clock-layers`` lists the routed layers of each class of clock net. The run
record release-2.2 compares the two.

Routing
~~~~~~~

The macros' signal pins lie on M4, and the router reaches a pin only when
it stands on an M4 track (0.048 um pitch, 0.012 um offset). The rows are
0.27 um apart, so the floorplan lowers each slice, SRAM and the PLL by the
distance of its first M4 pin from the nearest track below, 12 to 36 nm.
The slices of a column then stand 2.14 um apart instead of 2.16 um.

``make route-cluster`` routes the top on M2 to M7 with SS and FF loaded,
in the same steps as the slice, and times each corner alone on the
extracted wires in ``reports/5_route_ss.rpt`` and ``reports/5_route_ff.rpt``.
``make gds-cluster`` writes ``final.gds`` with each slice instance filled
from ``build/hhd_slice/final.gds``. The SRAM and PLL cells stay empty.

``make check-routed-cluster`` fails on negative slack at either corner or
on a router violation, unless ``tb/pending`` lists it, and then runs
the floorplan check on the routed DEF. There it also judges the routed
wires:

- inside the PLL halo, every wire below M8 belongs to a net of a PLL pin
  and lies in the corridor or on that pin
- ``VDDA`` holds the PLL pin and its port and no ``VDD`` or ``VSS`` pin,
  and none of its wires overlaps ``VDD`` or ``VSS``
- no signal wire runs above M7

Bump feed points
~~~~~~~~~~~~~~~~

The sign-off IR check feeds each net at the points listed in
``signoff/hhd_cluster.bumps.toml``, which the top's configuration includes.
Every M9 strap of a bump's net under its pad gets a point each strap width
over the pad's 16 um, because the pad joins the strap over that length. The
floorplan writes these points to ``power_sources.toml`` in the build
folder. After a change of the bump array or the mesh, run
``make power-sources-cluster`` to copy them into the configuration, and
``make check-power-sources-cluster`` to confirm that the two agree.

The top's analysis sees each slice through its abstract and draws the
slice's power (90.0 mW from its own sign-off run, slice-s10) from the
middle of each of its 42 VDD and 43 VSS pins on M6. A 0.288 um M6 pin has
about 1.3 ohm per um. At the 139.8 mW of release 1.0 (about 200 mA), a pin
whose nearest top via was 3 um from its middle lost about 13 mV before the
current reached the top's grid. The M7 group on each slice's centre line
therefore puts a via next to each pin's middle. The estimate was not
redone for releases 2.0 and 2.1.
Note that sign-off takes a slice's power from a slice run on the same
slice GDS. Without such a run the slices count no power and the top's drop
reads far too low, so check that the power note of the run reads "each
hhd_slice counts with the 90.02 mW of its own run", as in run cluster-s9.
