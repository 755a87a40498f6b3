slice-c6: hold repair at both corners after the clock tree
==========================================================

The clock stage of slice-c4 repaired setup and hold with the slow corner
loaded only. Read at FF, that tree missed hold by 17.0 ps (TNS -375.9 ps)
at the SRAM write inputs, with the SRAM clocked 26.6 ps after the flop
that drives its data:

::

  g_row[6].u_row.u_sram.u_macro/wdata_in[48] (fakeregfile_128x64)  198.7  181.7  -17.0 (VIOLATED)

Fix
---

The clock stage now loads the slow and the fast corner into one session
and repairs hold at both, to 5 ps. The views are still written one
corner per session.

A second change was tried and dropped (slice-c5). The SRAM clock pins
were taken off the root net before the tree and hung on the leaf of the
nearest register after it. In this tree every SRAM clock pin already has
a leaf of its own on the register tree, and moving it to a register leaf
made the read data earlier, so that hold failed at 1,004 ends instead of
623 before the repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Corners repaired
     - SRAM clock pins
     - Hold buffers
     - WNS at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Cells
   * - slice-c4
     - SS
     - own leaves
     - 234
     - +18.7
     - +7.7
     - -17.0
     - 63,214
   * - slice-c5
     - SS and FF
     - register leaves
     - 2,655
     - +9.1
     - +14.3
     - +5.0
     - 65,625
   * - slice-c6
     - SS and FF
     - own leaves
     - 1,776
     - +4.6
     - +12.9
     - +5.0
     - 64,809

Most of the new hold buffers sit on scan inputs (``SI``) of neighbouring
flops in a chain, which meet hold by a few ps at FF and get padded to the
5 ps margin. The stage took 29 s and 1.3 GB at 4 threads. The tree has
647 buffers, 196.4 to 217.6 ps of insertion at the registers and 21.3 ps
of skew.

Not checked
-----------

The FF figures come from the router's own timer with the SRAM's typical
view at both corners. The kit's fast RVT ``XOR2`` and ``XNOR2`` cells lack
an arc group that the slow ones have. Their ``A`` to ``Y`` arc is still
timed at FF, but which group is left out was not looked into. The abstract and timing views were written again
from this database but the top was not rebuilt with them.
