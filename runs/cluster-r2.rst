cluster-r2: first routed cluster top and GDS
============================================

The top is routed from the clock-tree database of cluster-c4 on M2 to M7,
with SS and FF loaded, each with its own views of the slice and the PLL.
The routing stage follows the slice's: global routing with the same 0.25
layer adjustment and the M5 keep-out over the SRAM pin edges, a repair of
both corners on the global routes, the 10 ps setup gate, detailed routing,
the repair on extracted wires, fillers, and extraction read once for each
corner. ``make route-cluster`` also times each corner alone on the
extracted wires, as sign-off does, and both sessions read the same slacks.

Cause of the failure in cluster-r1
----------------------------------

The first route (cluster-r1) passed global routing with no overflow and
met timing on the global routes, but detailed routing stopped before its
first pass because none of the 1,268 signal pins of the slices, the two
SRAMs and the PLL had an access point. The floorplan had placed every
macro on the 0.27 um rows, and the M4 tracks run at 0.048 um from an
offset of 0.012 um, so each macro's M4 pins fell between tracks:

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Pin offset from the tracks (nm)
   * - ``u_slice0``, ``u_slice1``
     - MX, R180
     - 12
   * - ``u_slice2``, ``u_slice3``
     - R0, MY
     - 36
   * - ``u_queue.g_bank[*].u_sram.u_macro``
     - MY, R0
     - 30
   * - ``u_pll``
     - R0
     - 36

Fix
---

The floorplan now lowers each macro by the offset of its first M4 signal
pin from the tracks, before the blockages, the corridor and the power grid
are drawn from its position. The channels between the slices of a column
shrink from 2.16 um to 2.14 um, and the PLL halo still lies inside the die. Placement and
the clock tree were then run again (cluster-c4) and the top routed clean.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-r1
     - cluster-r2
   * - global route overflow
     - 0
     - 0 (tightest tile 84% of what detailed routing can fill)
   * - setup at SS on global routes, before and after repair (ps)
     - +8.4, +22.8
     - +30.2, +21.0
   * - hold at FF on global routes, before and after repair (ps)
     - -11.7, +7.7
     - -2.8, +6.9
   * - router violations
     - not reached (no pin access)
     - 0
   * - setup at SS, extracted (ps)
     - not reached
     - +13.1 (TNS 0)
   * - hold at SS, extracted (ps)
     - not reached
     - +16.5
   * - setup at FF, extracted (ps)
     - not reached
     - +190.6
   * - hold at FF, extracted (ps)
     - not reached
     - +5.9 (TNS 0)
   * - cells without fillers
     - not reached
     - 42,217 (13.0% SLVT)
   * - signal wire, vias
     - not reached
     - 338,424 um, 420,576 vias

From ``build/hhd_cluster/reports/5_route.rpt``:

::

  corner slow: setup 13.1, tns 0.0, hold 16.5, hold tns 0.0
  corner fast: setup 190.6, tns 0.0, hold 5.9, hold tns 0.0

The worst setup paths at SS run from the descriptor inputs to the ingress
pin registers (``desc3_data[15]`` to ``u_ingress3.in_data[15]``, +13.1 ps).
The worst hold at FF is from ``u_queue.read_pointer[2]`` to the read
address of ``u_queue.g_bank[1].u_sram.u_macro`` (+5.9 ps). The design repair
on the global routes added 3,275 buffers, after it found 3,026 nets into
or over the macros whose edges were too slow, and the hold repair there
added 1,811. The repair on extracted
wires tried two rounds and took both back, because neither improved on
the routed result. The congestion report was not written, because no
overflow was left after global routing.

At 8 threads the routing stage took 54 s and 2.4 GB. cluster-r1 stopped
after 30 s and 1.9 GB. The final stage took 1.6 s and 0.7 GB, and the GDS
merge 20 s and 1.2 GB. The GDS has 300 cells. Each ``hhd_slice`` is filled
from ``build/hhd_slice/final.gds`` with all 976,092 of its instances, and
the cells ``fakeregfile_128x64`` and ``hhd_pll`` stay empty, because the kit
has no SRAM layout and the PLL has no GDS in this project.

Routed checks
-------------

``make check-routed-cluster`` runs the routed gate and then the floorplan
check on ``5_route.def``. It passes, with these lines among its output:

::

  check_routed: hhd_cluster PASS, 0 unlisted misses
  PASS PLL halo wires: 0 wires below M8 in the halo outside the corridor or not of the PLL []
  PASS VDDA net: PLL pin and port on VDDA True, joined to another net []
  PASS VDDA shorts: 0 VDDA wires overlapping VDD or VSS
  PASS VDDA straps: 11 straps over the PLL (at least 4)
  PASS VDDA vias: 66 via arrays, the smallest of 98 cuts (at least 20)
  PASS signal wires: 0 signal wires above M7

Routed wires end on the PLL pins inside the macro outline, and the PLL's
``clk_out`` and ``ref_clk`` pins are clock pins in its LEF, so the check
now allows a wire part over the PLL when it lies on one of its signal or
clock pins, and judges only the part of a wire inside the halo. It also
reads the wire patches (``RECT``) of routed nets, which it had taken for
points, and leaves fillers out of the row utilization.

``make check-routed-cluster-case`` moves the first wire patch of a signal
net over the PLL in a copy of the routed DEF, and the check fails with
"1 wires below M8 in the halo outside the corridor or not of the PLL
['_00001_ on M3']" and exit 1, as it must.

Sign-off
--------

``signoff run -j 4 signoff/hhd_cluster.toml --only routing,placement,macros,grid
--out build/signoff/hhd_cluster.route`` on ``final.def`` and ``final.gds``:

::

  PASS  placement    4 of 4 items passed, 60 s
  PASS  grid         9 of 9 items passed, 224 s
  PASS  routing      6 of 6 items passed, 339 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  macros       15 of 15 items passed, 344 s
  figures: die_area_um2=1.2441e+05 core_area_um2=95329 cell_area_um2=7040.5 wire_length_um=3.3842e+05

The run took 347 s and 9.9 GB. The equivalence check of the routed
netlist with the RTL (``make equivalence-cluster``, which now takes the final
database) passed. So did the scan shift of every chain on the routed
netlist of the top, and the clock check, whose insertion and skew the
cluster-c4 row lists.

Not checked
-----------

DRC, LVS, antennas, IR drop and the timing sign-off checks were not run on
the top. The SRAM and PLL cells are empty in the GDS, so any DRC or LVS of
it sees them as abstracts only. Timing comes from the router's extraction
and the slice's timing views, not from flat timing with the slices'
extracted parasitics. The early sign-off run of the placed top fails its
exceptions check, because ``set_max_delay`` from ``rst_n`` to ``clk_core``
in the constraints matches no path: ``rst_n`` reaches only the
``clk_reg`` synchronizer of the PLL control since the core reset is
released through ``clk_reg``. That does not depend on the layout.
