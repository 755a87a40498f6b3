cluster-g2: width of the spine
==============================

The spine's width is set by the report queue at its north end and by the
wires that run along it, not by its cell area. Its 5,082 um2 of
synthesized cells (30,064 cells, 10,160 flops) fill 22.6% of the top's
rows after placement, most of them in the south band beside the PLL.

At the north end the two SRAMs stand side by side with their pins facing
each other: 2 x (8.36 + 1.08) um of macro and halo, and about 12 um
between them for the queue's read and write registers and the hold
buffers at the SRAM pins, which gives at least 31 um. Along the spine
about 400 nets cross a horizontal cut near the middle (the pair buses to
the northern slices, the report ports of the southern slices, the
settings and the statistics ports). With half of the vertical tracks of
M3, M5 and M7 free for them, about 32 tracks per micron, they need about
13 um.

Two widths were placed and then routed globally, on the same netlist:

.. list-table::
   :header-rows: 1

   * - Run
     - Spine (um)
     - Die (um)
     - Placed WNS (ps)
     - Overflow
     - Tightest gcell
   * - cluster-p3
     - 43.2
     - 271.08 x 419.58
     - +56.5
     - 0
     - 85%
   * - cluster-g2
     - 32.4
     - 260.28 x 419.58
     - +55.4
     - 0
     - 92%

::

  Layer   Resource   Demand   Usage (%)     (43.2 um)
  M3       1047191   208279   19.89%
  M5        728562   107846   14.80%
  Layer   Resource   Demand   Usage (%)     (32.4 um)
  M3        894108   208189   23.28%
  M5        624027   113481   18.19%

Both route without overflow, but the narrow spine's tightest gcell, at
the west slices' pins near the middle, is within 8% of what detailed
routing can fill, before the clock tree and hold buffers are added. The
spine stays 43.2 um wide. Detailed routing was not run.
