slice-rows: sketch rows per slice
=================================

``ROWS`` sets the number of sketch rows of ``hhd_slice`` and, with the four
bit-array banks, its SRAM count. It is chosen by trial synthesis: the value
whose slice comes nearest the 68,000 cells per slice of the estimate is
taken. Both trials synthesized the same RTL, with ``ROWS`` as the only
difference, at the slow corner with the slice's functional constraints.

Trial syntheses
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - ``ROWS``
     - Cells
     - Flops
     - SLVT
     - SRAMs
     - Cell area (um2)
     - Distance from 68,000
   * - slice-s6
     - 6
     - 51,556
     - 13,768
     - 19.7%
     - 10
     - 7890.8
     - 16,444
   * - slice-s7
     - 7
     - 58,095
     - 15,146
     - 22.4%
     - 11
     - 8958.8
     - 9,905

Each row adds about 6,500 cells and 1,378 flops: 391 in the row itself,
and most of the rest in the candidate table, whose 32 entries each keep a
bucket index and a value for every row. ``ROWS`` = 7 is nearest and is
taken. It is the top of the accepted range of 3 to 7, so a larger slice
cannot be reached by this parameter.

Consequences
------------

A slice now holds eleven SRAMs (four banks and seven rows). The four
slices hold 44 and the cluster 46 with the report queue's two, against 42
in the Gorgona-HHD plan. The cluster's cells come to about 4 x 58,100 + 28,000 =
260,000, below the estimate of 300,000.

Eleven SRAMs of 8.36 x 33.6 um in two columns need six slots. With the
1.152 um gaps and 0.54 um halos that stack is 208.44 um tall, which sets
the height. At 1.6:1 the core becomes 130.30 x 208.44 um and the
utilization falls to 48.4% (slice-p6), far from the 62% target.

Arrangement
-----------

The floorplan therefore sizes the core for 62% at 1.6:1 first and then
stacks the SRAMs in the fewest columns that fit its height.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after synthesis
     - 8958.8 um2
   * - scan swap, 15,146 x 0.0729 um2
     - 1104.1 um2
   * - eleven SRAMs
     - 3089.9 um2
   * - total to place
     - 13,152.8 um2
   * - core at 62%, snapped to 2132 sites and 682 rows
     - 115.128 x 184.140 um
   * - die, with 1.08 um margins
     - 117.288 x 186.300 um (aspect 1.588)
   * - utilization after the scan swap
     - 62.0%
   * - slots that fit a column, (184.140 - 1.08 + 1.152) / 34.752
     - 5
   * - columns, eleven SRAMs over 5 slots
     - 3, holding 4, 4 and 3 from the east

The columns are filled from the east and from the south, banks first, so
the bit-array banks are nearest the hash logic and the pair pins.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - SRAMs, from the south
     - Stack (um)
   * - east
     - 50.220
     - banks 0 to 3
     - 24.192 to 162.048
   * - middle
     - 25.650
     - rows 0 to 3
     - 24.192 to 162.048
   * - west, on the core's west edge
     - 1.080
     - rows 4 to 6
     - 41.568 to 144.672

Every SRAM is mirrored (MY), so its pins face east. The channel east of
the middle and of the west column holds the read-modify-write logic of the
rows in that column. Its width is derived from that logic at the
placement density of 0.70:

- The logic of a row is its registers with the scan swap and the logic in
  their fan-in, about 254 um2 (391 registers).
- Each of the 82 inputs of its SRAM that is not tied gets room for five
  hold buffers (BUFx2, 0.0729 um2), 29.9 um2.
- Four rows need 1133.5 um2 over a stack of 137.856 um, or 11.75 um of
  rows, and three rows 857.5 um2 over 103.104 um, or 11.88 um.
- Rows narrower than 14 um beside a macro get no taps, so each channel
  keeps 14.04 um of rows (260 sites). With the two 1.08 um halos and the
  column placed on whole sites, 16.21 um lie between the SRAMs.

The banks' logic, 151 um2 each with hold room, sits east of the east
column with the hash, weight, candidate, recovery and statistics logic,
in a region of about 56.5 x 184 um that also holds the pins.

The same script gives two columns of five at 62.0% for ``ROWS`` = 6
(slice-p8), because five slots fit its 173.88 um core.

Not checked
-----------

The trials used the RTL with the recovery and statistics units taken from
the working tree, and a copy of ``hhd_slice.sv`` with ``ROWS`` = 7 while
the default was still 6. Once the default in ``rtl/hhd_slice.sv`` became
7, synthesis, placement, the clock tree and the views were run again from
``rtl/`` into ``build/hhd_slice``. They gave the same cell count and the
same slacks as slice-s7, slice-p7 and slice-c3.
