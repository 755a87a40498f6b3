slice-p7: three SRAM columns for eleven SRAMs
=============================================

With ``ROWS`` = 7 the slice holds eleven SRAMs. The earlier floorplan put
them in two columns and raised the core to the column of six, so the
placed slice (slice-p6) met timing in a core of 130.30 x 208.44 um at 48.4%
utilization, against the 62% target.

::

  core raised to the SRAM stack, 208.44 um tall
  core 130.302 x 208.440 um (772 rows), die 132.462 x 210.600 um, utilization 48.4%

Cause
-----

The old script fixed the column count at two and took the height from the
SRAMs. That held for ten SRAMs, whose column of five (173.69 um) was just
taller than the core at 62%. Six slots need 208.44 um, 24.3 um more than
the core at 62%, and at 1.6:1 the width grows by 15.2 um with it, on an
outline that is already large enough for the cells.

Fix
---

The floorplan now sizes the core for 62% at 1.6:1, counts the slots that
fit its height, and uses the fewest columns that hold every SRAM, as
``runs/slice-rows.rst`` derives: three columns of four, four and three,
with channels of 14.04 um of rows sized from the rows' logic and the tap
rule. The floorplan check follows the new arrangement and fails on its bad
case with twelve checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Columns
     - Core (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Area (um2)
     - Cells
   * - slice-p6
     - 6, 5
     - 130.302 x 208.440
     - 48.4%
     - +21.3
     - 0
     - -8.3
     - 13,551
     - 61,367
   * - slice-p7
     - 4, 4, 3
     - 115.128 x 184.140
     - 62.0%
     - +16.8
     - 0
     - -9.2
     - 13,575
     - 61,644

Both runs placed the same netlist (slice-s7) with ideal clocks at SS. The
floorplan check passes on the floorplan and the placed DEF of slice-p7
(62.0% and 63.4%, four chains of 3786 or 3787 flops).

Worst paths
-----------

The 17 ends within 30 ps of failing lie in ``u_hash`` and
``u_candidates``. Each is a logic path of 16 to 24 gates with 450 to
530 ps of its 672 ps in cells. None of them misses, so none was changed.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Gates
     - Logic (ps)
     - Wire (ps)
     - Distance (um)
   * - +16.8
     - ``u_hash.stage1_src``
     - ``u_hash.stage2_key_mix``
     - 16
     - 521
     - 41
     - 50
   * - +22.2
     - ``u_hash.stage2_key_mix``
     - ``u_hash.stage3_sample_hash``
     - 16
     - 496
     - 27
     - 56
   * - +23.1
     - ``u_candidates.g_entry[16].g_row[5].value_q``
     - ``u_candidates.entry_min_q[16]``
     - 24
     - 529
     - 20
     - 8

The candidate paths, the minimum of an entry's seven row values, are
compact and logic-bound. The hash paths are longer than in slice-p6 (31 um
there): the key mix feeds the index products of seven rows, and the
middle and west columns now lie further from the pins. This costs about
4.5 ps on the worst end.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
   * - synthesis
     - 5.5
     - 582
   * - floorplan, grid, scan swap
     - 1.7
     - 451
   * - placement, stitching, repairs
     - 28.0
     - 923

Not checked
-----------

Hold (-9.2 ps) is read with ideal clocks at SS and is left to the clock
stage. No fast corner, shift mode, routing or parasitics were run. The
SRAM timing rests on a typical-only model under a 10% derate, so its paths
are estimates.
