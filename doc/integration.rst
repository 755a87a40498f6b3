Gorgona-HHD integration notes
=============================

PLL views
---------

The PLL ``hhd_pll`` (instance ``u_pll``) is a fractional-N macro of
48 x 48 um that is designed by its own team. The cluster is built and timed
with the views kept here: the abstract ``views/hhd_pll.lef``, Liberty at the
kit's three corners (``views/hhd_pll_ss.lib``, ``views/hhd_pll_tt.lib`` and
``views/hhd_pll_ff.lib``), the port stub ``views/hhd_pll_stub.v`` and the
behavioural model ``models/hhd_pll.sv``. The PLL has no GDS in this
project and is signed off as a black box.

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

Abstract
~~~~~~~~

Every signal pin is on the east edge, on M4, 0.24 um long and one track
wide. The pins stand on every fourth M4 track (0.192 um apart) between
19.5 um and 28.5 um above the PLL's origin, with ``ref_clk`` at the south
end and ``clk_out`` at the north end, each kept two empty slots away from
the other pins. They fall on the kit's M4 tracks when the PLL is placed
with its origin on a multiple of 0.048 um.

Obstructions cover M1 to M7 over the whole macro, except a strip 0.4 um
wide along the east edge on M4 and M5 from 19.2 um to 28.824 um, so that
the router can reach each pin on M4 or drop onto it from M5. The top's
routing corridor through the 8 um halo must therefore be open on M4 and
M5 over at least that band. A trial route of the PLL alone, with each of
its 44 signal pins taken to the east edge of an 80 um die, reached every pin
with no violation from the router.

``VDDA`` and ``VSS`` are six horizontal M8 stripes each, 1.6 um wide and
47.2 um long, alternating every 4 um (``VDDA`` centred at 2.8 um plus
multiples of 8 um, ``VSS`` at 6.8 um plus multiples of 8 um). The top's
M9 straps cross them and connect with via arrays. M9 is free over the
PLL, but the top's own M8 straps must stop at the PLL's edge, because
they would short to the stripes.

Liberty
~~~~~~~

The Liberty views use the units of the kit's cell libraries (ps, fF, pW,
mA) and its corners: SS at 0.63 V and 100 C, TT at 0.7 V and 25 C, FF at
0.77 V and 0 C. ``VDDA`` and ``VSS`` are the cell's power and ground pins.
The cell has no timing arcs. The PLL output has no fixed phase to its
reference, so ``clk_core`` is created on ``u_pll/clk_out`` in the
constraints and starts there. ``lock``, ``pll_reset`` and the dividers
have no relation to any clock at the PLL, and are bounded in the
constraints as crossings. ``ref_clk`` carries only a minimum pulse width
of 1 ns high and low.

The Liberty leakage is that of the PLL held in reset: 15 uW at TT,
300 uW at SS and 6 uW at FF. The running power of 6 mW on ``VDDA``
(8.6 mA) is the specification's figure, and the sign-off configuration
adds it to the PLL instance, so the power at the typical corner comes to
6.0 mW.

Static dividers
~~~~~~~~~~~~~~~

The PLL samples ``div_int``, ``div_num`` and ``div_den`` only while
``pll_reset`` is asserted, so the dividers never change under a running
loop. The PLL control block ignores a divider write unless its PLL reset
register has been 1 for at least 8 ``clk_reg`` cycles, and the reset and
the dividers are written by separate accesses. A divider therefore
changes only while the PLL is in reset, at least one complete register
access before ``pll_reset`` can fall.

These paths are static, but they are not declared false. They are bounded
by ``set_max_delay`` of one ``clk_reg`` period with ``-ignore_clock_latency``,
and their hold check is removed, so a divider settles at the PLL pins well
before the next register access can release the reset. The reason is
written above each exception in the constraints.

Core clock tree
---------------

The top builds the first part of the ``clk_core`` tree by hand, so that
the four slices see the same tree. The clock select
(``u_clock_root.u_core_mux``) is placed just east of the PLL halo, level
with ``u_pll/clk_out``. A root buffer beside it drives a trunk that runs
east along the south band to the middle of the spine and then north to a
tap between the four slice ``clk`` pins. The tap feeds four equal branch
buffers, one for each slice pin, and the root of the spine's own tree.
Each cell is placed in ``flow/hhd_cluster/clock.tcl`` and held with
``set_dont_touch`` for the later repairs.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Arrival at SS (ps)
   * - clock select
     - ``AO222x2_ASAP7_75t_L``
     - 29 to 34
   * - trunk of 292 um
     - root, four repeaters 60 um apart and the tap, ``BUFx12f_ASAP7_75t_SL``
     - 195 to 225 at the tap output
   * - branches
     - four ``BUFx12f_ASAP7_75t_L`` beside the tap, 24 um from each pin
     - 217 to 251 at the slice pins
   * - spine
     - a root at the tap, the clock tree below it (``BUFx12f`` and ``BUFx8``, LVT and SLVT)
     - 415 to 430 at the registers
   * - ``clk_core_out``
     - spur of four repeaters and one delay buffer, the select cell and a port buffer
     - 389 to 446 at the port buffer

The ranges are the early and late arrivals with the 5% derates. The
slices add 185 to 206 ps inside at SS, so their registers see the core
clock 419 to 440 ps after the PLL output.

The spine is balanced to the slices in three steps, each of which
measures arrivals at SS and adds ``BUFx4_ASAP7_75t_L`` delay buffers where
a gap exceeds 12 ps:

1. The clock tree is built net by net, which leaves the 1,632 registers
   behind the merge array's clock gate (``u_merge.u_array_gate``) about
   185 ps later than the free registers. The gate's clock input is moved
   up the tree to the spine root, and the free part of the spine gets
   delay buffers until the two halves meet.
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

``make check-clock`` measures the core clock across both levels at SS and
FF. For each corner it times the top's ``4_clock`` database in one session
and the slice's own clock tree database in another, with the slice clock
pin driven at the largest slew that the top gives it. The arrival at a
slice register is the top's arrival at that slice's ``clk`` pin plus the
slice's own arrival, so the four mirrored slices share the slice figures
and differ by their branches. Register clock pins are those of the
flip-flops and SRAMs that the rising edge of ``clk_core`` reaches.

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

Insertion and skew are read in the functional mode, the only one in which
the core clock starts at the PLL. Slews are read in the functional mode
and, when the constraints set a limit, also in the bypass and shift modes,
with the slice in its functional and shift mode. The constraints set no
clock-path slew limit at present, so the slew is reported only. The check
exits with 1 when a figure is over its limit and with 2 when it cannot
run, such as a session that fails, a missing input, an unknown line in a
session's output or a slice pin without an arrival.
``make check-clock-case`` runs the check with limits that the layout does
not meet and passes only when the check ends with 1.

Parasitics come from placement estimates. Once both levels have extracted
parasitics, the slice arrivals should come from a flat read of the slice
netlists with one ``read_spef -path`` for each instance.

Routing the top
---------------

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
on a router violation, unless ``signoff/pending`` lists it, and then runs
the floorplan check on the routed DEF. There it also judges the routed
wires:

- inside the PLL halo, every wire below M8 belongs to a net of a PLL pin
  and lies in the corridor or on that pin
- ``VDDA`` holds the PLL pin and its port and no ``VDD`` or ``VSS`` pin,
  and none of its wires overlaps ``VDD`` or ``VSS``
- no signal wire runs above M7

Power grid and IR drop
----------------------

The top is fed from a checkerboard of VDD and VSS bumps at a 34.56 um pitch
with 16 um pads, and the PLL from one VDDA bump. The spine has the slice's
M1 and M2 rails and M5 and M6 straps. Above them the top has its own grid:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width (um)
     - Pitch of each net (um)
   * - M7, spine and south band
     - VDD and VSS in turn
     - 0.544
     - 8.64
   * - M7, over each slice
     - groups of VSS, VDD, VSS, VDD, 0.072 um apart, one group on the slice's centre line
     - 0.544
     - 8.64
   * - M8, horizontal
     - VDD and VSS in turn
     - 1.16
     - 4.32
   * - M9, vertical
     - VDD and VSS in turn
     - 1.16
     - 4.32
   * - M9 over the PLL
     - VDDA and VSS in turn
     - 1.16
     - 4.32

M8 and M9 straps are 1.16 um wide because wide M8 and M9 wires must stand
1 um apart. The slice's M7 straps join every M6 supply pin they cross with
a via array of 28 cuts. The bump array is centred on the die, with its
columns midway between a VDD and a VSS strap, so that each pad covers four
straps of its net. The VDDA bump takes the array site nearest the PLL centre
and stands over four VDDA straps.

The sign-off ir check feeds each net at the points listed in
``signoff/hhd_cluster.bumps.toml``, which the top's configuration includes.
Every M9 strap of a bump's net under its pad gets a point each strap width
over the pad's 16 um, because the pad joins the strap over that length. The
floorplan writes these points to ``power_sources.toml`` in the build
folder. After a change of the bump array or the mesh, run
``make power-sources-cluster`` to copy them into the configuration, and
``make check-power-sources-cluster`` to confirm that the two agree.

The top's analysis sees each slice through its abstract and draws the
slice's power (139.8 mW from its own sign-off run, about 200 mA) from the
middle of each of its 43 VDD and 43 VSS pins on M6. A 0.288 um M6 pin has
about 1.3 ohm per um, so a pin whose nearest top via is 3 um from its
middle loses about 13 mV before the current reaches the top's grid. The
M7 group on each slice's centre line puts a via next to each pin's middle.
Note that sign-off takes a slice's power from a slice run on the same
slice GDS. Without such a run the slices count no power and the top's drop
reads far too low, so check that the power note of the run reads "each
hhd_slice counts with the 139.8 mW of its own run".

The drops of the two levels add. The specification allows 3% of VDD in
all, shared as 1% inside the slice and 2% at the top, and 2% on VDDA. Run
cluster-ir1 measured the top on the grid above:

.. list-table::
   :header-rows: 1

   * - Net
     - Level
     - Worst drop
     - Where
     - Limit
   * - VDD
     - top
     - 11.0 mV (1.57%)
     - SRAM ``u_queue.g_bank[1]``
     - 2%
   * - VDD
     - top, at the slice pins
     - 8.2 mV (1.17%)
     - ``u_slice3``
     - 2%
   * - VSS
     - top
     - 9.1 mV (1.30%)
     - SRAM ``u_queue.g_bank[0]``
     - 2%
   * - VDDA
     - top
     - 3.2 mV (0.46%)
     - ``u_pll``
     - 2%
   * - VDD
     - slice (run slice-s2)
     - 4.3 mV (0.61%)
     - ``clkbuf_leaf_219_clk``
     - 1%
   * - VSS
     - slice (run slice-s2)
     - 4.1 mV (0.59%)
     - ``clkbuf_leaf_196_clk``
     - 1%

A slice cell therefore sees at most 1.17% + 0.61% = 1.78% of VDD.

``make ir-maps`` draws these maps from the sign-off runs' ir folders
(``IR_TOP_DIR``, default ``build/signoff/hhd_cluster/ir``, and
``IR_SLICE_DIR``, default ``build/signoff/hhd_slice/ir``) into
``doc/images/ir_cluster_vdd.png``, ``ir_cluster_vdda.png`` and
``ir_slice_vdd.png``. Each pixel shows the worst drop of the cell supply
pins within 1 um, and each macro is filled with the drop that the analysis
gives its supply pins. The scale ends at the level's share: 14 mV at the
top and 7 mV in the slice. The maps below come from cluster-ir1 and
slice-s2.

.. figure:: images/ir_cluster_vdd.png

   Static drop on VDD at the top, run cluster-ir1

.. figure:: images/ir_cluster_vdda.png

   Static drop on VDDA at the top, run cluster-ir1

.. figure:: images/ir_slice_vdd.png

   Static drop on VDD in the slice, run slice-s2
