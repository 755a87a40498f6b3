slice-p1: scan output far from its chain
========================================

The first placement of the slice RTL with its functional constraints
missed setup by 131.1 ps. The three worst ends were scan outputs, which
carry the same 400 ps output budget as every other port in functional
mode.

::

  scan_out[3] (output)     252.00  383.13 -131.13 (VIOLATED)
  scan_out[2] (output)     252.00  302.00  -50.00 (VIOLATED)
  scan_out[1] (output)     252.00  286.39  -34.39 (VIOLATED)

Cause
-----

Stitching cut one serpentine, from the north edge to the south edge, into
four pieces. The last piece ended at the south edge, so the final flop of
chain 3 sat about 150 um from ``scan_out[3]`` at the north end of the east
edge. The port net was a single unbuffered wire of 50 fF with a slew of
568 ps at the pin.

Fix
---

Each chain now takes one horizontal band of the flops and walks it in an
even number of strips, west and back east, so that both of its ends lie at
the east side of the band, next to the pin edge (slice-p2).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst end
   * - slice-p1
     - -131.1
     - -289.7
     - ``scan_out[3]``
   * - slice-p2
     - -113.7
     - -355.6
     - ``scan_out[3]``

The southern band still ends 130 um from the scan pins, because all four
chains share the pin group at the north end of the edge. slice-p4 records
how that wire was closed.
