slice-p5: placed slice of the current RTL
=========================================

This run places the slice RTL as it stood at commit ``ec9033a``, with the
candidate table, recovery and statistics units taken from the working tree
before they were committed. It uses the functional constraints of the
slice with ideal clocks, 5% derates and 20 ps of setup uncertainty at SS.

Outline
-------

The floorplan stage sizes the core from the netlist. The outline is the
larger of the one that gives 62% utilization at 1.6:1 and the one that
holds a column of five SRAMs. With this RTL the two nearly coincide, and
the SRAM column sets the height.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after synthesis
     - 7774.8 um2 (50497 cells, 13768 flops)
   * - scan swap, 13768 x 0.0729 um2
     - 1003.7 um2
   * - ten SRAMs of 8.36 x 33.6 um
     - 2809.0 um2
   * - total to place
     - 11587.4 um2
   * - core at 62% and 1.6:1
     - 108.08 x 172.93 um
   * - SRAM column, 5 x 33.6 + 4 x 1.152 + 2 x 0.54
     - 173.69 um tall
   * - core, snapped to 2010 sites and 644 rows
     - 108.54 x 173.88 um
   * - die, with 1.08 um margins
     - 110.70 x 176.04 um (aspect 1.590)
   * - utilization after the scan swap
     - 61.4%
   * - channel between the SRAM columns
     - 16.2 um: 14.04 um of rows (taps need 14 um) and two 1.08 um halos

Results
-------

::

  worst slack max 21.1
  tns max 0.0
  worst slack min -6.6
  Design area 11914 um^2 63% utilization.
  cells 53613: LVT 27.2%, RVT 59.4%, SLVT 13.4%

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
   * - synthesis
     - 6.4
     - 519
   * - floorplan, grid, scan swap
     - 1.0
     - 415
   * - placement, stitching, repairs
     - 20.3
     - 869

The four chains hold 3442 flops each, and the floorplan check passes on
both the floorplan and the placed DEF.

Worst paths
-----------

Every end within 30 ps of failing is a logic path of 14 to 22 stages with
under 35 ps of wire and under 35 um between its registers. They lie in
three units:

- ``u_candidates``: the minimum of an entry's row values
  (``entry_min_q``) and the capture compare (``pre_above``), slack 21.1 to
  30 ps.
- ``u_hash``: the sum of the row index products (``row_index``), slack
  25.8 ps.
- ``u_bitarray``: the zero count of the read word (``zeros``), slack
  26.9 ps.

Not checked
-----------

Hold is read with ideal clocks at SS only (-6.6 ps) and is left to the
clock stage. No fast corner, shift mode, routing or parasitics were run.
The SRAM timing rests on a typical-only model under a 10% derate, so its
paths are estimates.
