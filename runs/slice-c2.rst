slice-c2: port budgets after the clock tree
===========================================

The first clock tree stage (slice-c1) ended 121.2 ps short, with
``scan_out`` and ``stat_value`` outputs at the top of the list.

::

  scan_out[3] (output)                  252.00  373.16 -121.16 (VIOLATED)
  stat_value[28] (output)               252.00  334.72  -82.72 (VIOLATED)

Cause
-----

The port delays of the slice constraints count from the mean arrival of
the clock at the registers. They were read before the tree existed, so the
output paths paid the full insertion delay of about 200 ps against an
ideal capture edge.

Fix
---

The clock stage sets ``::clock_tree_built`` and reads the block constraints
again after the tree is built and before the repairs (slice-c2).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - slice-c1
     - -121.2
     - -5153.5
     - +2.2
   * - slice-c2
     - +12.3
     - 0
     - +6.5

The tree of slice-c2 has an insertion delay of 175 to 224 ps at the
registers and 49 ps of skew. Setup and hold were read at SS only. Hold at
FF, the SRAM clock pins and the hold buffers at the SRAM inputs are not
handled yet.
