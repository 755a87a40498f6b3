slice-r2: first routed slice and GDS
====================================

The slice is routed from the clock-tree database of slice-c6 on M2 to M6,
with both corners loaded. Global routing ends with no overflow, and the
repair on the global routes brings setup at SS from -3.1 ps to +8.0 ps.
That passes the 10 ps gate, so detailed routing starts. A repair on the
extracted wires after detailed routing pads hold back to the 5 ps margin,
routes the touched nets again and leaves no router violation.

Cause of the violations in slice-r1
-----------------------------------

The first route (slice-r1) left 1,915 violations after detailed routing
and stopped converging. All lay on M4, M5 and V5 at the east edge of the
bit-array banks (x = 58.5 to 59.0 um), where the banks' pins face the
hash logic:

::

  Viol/Layer          M4     M5     V5     M6
  Corner Spacing     202      0      0      0
  Cut Spacing          0      0      8      0
  eolKeepOut         194     80      0      0
  EOL                401     13      0      0
  Metal Spacing      992      7      0      0
  Short                0     16      0      2

The SRAM's M4 supply stripes end 24 nm inside its signal pins. At the
banks the router reached most pins by a via from M5, and the via's M4
enclosure then ended 17 nm from a stripe. The columns whose pins face a
channel were reached on M4 and stayed clean.

Fix
---

The routing stage puts an M5 obstruction over each SRAM's pin edge, 24 nm
either side of the pins, before global routing. Every pin is then left on
M4. Detailed routing closed in 8 s instead of stopping after 63 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-r1
     - slice-r2
   * - global route overflow
     - 0
     - 0
   * - setup at SS on global routes, before and after repair (ps)
     - -3.3, +8.5
     - -3.1, +8.0
   * - router violations
     - 1,915
     - 0
   * - setup at SS, extracted (ps)
     - not reached
     - +11.9 (TNS 0)
   * - hold at SS, extracted (ps)
     - not reached
     - +20.1
   * - setup at FF, extracted (ps)
     - not reached
     - +117.6
   * - hold at FF, extracted (ps)
     - not reached
     - +7.7 (TNS 0)
   * - worst SRAM write input hold at FF (ps)
     - not reached
     - +19.4 (``g_row[0]``, ``wdata_in[45]``)
   * - cells without fillers
     - not reached
     - 66,873 (25.2% SLVT)
   * - cell area (um2)
     - not reached
     - 13,977 (66% of the core)
   * - signal wire, vias
     - not reached
     - 374,318 um, 630,394 vias

slice-r1 also stopped at the fillers, because only RVT fillers were
listed and the rows of LVT and SLVT cells need their own.

The hold repair on the global routes added 1,102 buffers and the one on
extracted wires another 989, against 1,776 in the clock stage. Most pad
scan inputs that met hold by less than the margin. The worst setup path
runs from ``u_hash.stage1_src[7]`` to ``u_hash.stage2_key_mix[23]``.

At 8 threads the routing stage took 27 s and 1.9 GB, the final stage
1.1 s and 0.6 GB, and the GDS merge 9.3 s and 0.5 GB. The GDS has 249
cells. The SRAM cell stays empty, because the kit has no layout for it.

Sign-off
--------

``signoff run -j 8 signoff/hhd_slice.toml --only routing,placement,macros,grid
--out build/signoff/hhd_slice.route`` on ``final.def`` and ``final.gds``:

::

  PASS  placement    4 of 4 items passed, 27 s
  PASS  grid         7 of 7 items passed, 46 s
  PASS  macros       7 of 7 items passed, 60 s
  PASS  routing      6 of 6 items passed, 226 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  figures: die_area_um2=21707 core_area_um2=21058 cell_area_um2=10762 wire_length_um=3.7432e+05

The run took 229 s and 7.8 GB. The other sign-off checks were not run,
so the slice is not signed off.

Checks on bad inputs
--------------------

With the setup gate raised to +20 ps in a copy of ``route.tcl``, the stage
stopped before detailed routing with "global routes miss timing (setup
8.0 ps, hold 6.7 ps), so no detailed route" and exit 1. ``make
gds-case-slice`` merges the same DEF without allowing the empty SRAM cell,
and the merge stops with "1 cells without layout: fakeregfile_128x64".

Not checked
-----------

Timing comes from the router's extraction with the kit's rules, read
once for both corners, and the SRAM has a typical view only. DRC and LVS
of the GDS, timing and power at sign-off, and the equivalence of the
routed netlist were not run. The empty SRAM cell means that any DRC or
LVS of this GDS sees the SRAMs as abstracts only.
