cluster-c3: clock tree of the top
=================================

This run builds the top's clock trees on the placed top, with the slice
views and clock tree database of slice-c6. The core clock leaves the
select beside the PLL, runs up a trunk of 292 um with six buffers to a tap
between the slice pins, and branches to the four slices and to the
spine's own tree. The spine is delayed to the slices' insertion, and
``clk_core_out`` is fed by a repeated spur and balanced with the report
registers. ``clk_scan`` is repeated to the two far selects. Setup and hold
are then repaired with SS and FF loaded, and each corner is timed again
alone. The integration notes describe the tree under "Core clock tree".

::

  hhd_cluster: trunk of 292 um with 6 buffers
  hhd_cluster: clk_scan repeated by 10 buffers
  hhd_cluster: u_merge.u_array_gate.u_icg/CLK on clock_spine4347: 49.3 ps behind its reference
  hhd_cluster: u_merge.u_array_gate.u_icg: -8.9 ps behind the free registers after a delay buffer
  hhd_cluster: slice pins 233.9 ps, inside 178.9 to 211.4 ps, spine 421.7 ps, gap 7.4 ps
  hhd_cluster: spur with 4 buffers, clk_core_out 36.6 ps ahead of the report registers
  hhd_cluster: clk_core_out 0.5 ps ahead of the report registers after a delay buffer

``make check-clock`` then reads both levels at each corner:

::

  clock check: part          pins  earliest    latest      late
  clock check: spine         4890     414.8     430.0     460.0
  clock check: u_slice0     14948     418.8     440.0     472.6
  clock check: SLOW insertion 472.8 ps (limit 650), skew 25.3 ps (limit 120)
  clock check: SLOW func largest clock slew 72.6 ps at clkbuf_0__10648_/A, 28576 clock pins read
  clock check: FAST insertion 329.0 ps (limit 650), skew 29.9 ps (limit 120)
  clock check: pass

Cause and fix
-------------

The router builds one tree for each listed net, so the first tree left
the registers behind the merge array's clock gate 185 ps after the free
ones. With only SS loaded, the repair then left hold at FF at -35.4 ps
(TNS -16.4 ns). The gate is now raised to the spine root, two delay
buffers hold back the free part, and the repair loads both corners.

In run cluster-c1, ``u_clk_core_out`` hung on a long unbuffered wire from
the spine root, which was the only node early enough. Its load slowed the
root of the free tree, and the port left at 170 ps of slew. From
cluster-c2 on, a spur with repeaters carries the clock there, so the delay
is set by buffers and not by the wire.

The two-corner session mixes both corners into the latency of the
generated clock ``clk_core_out``. Timed at SS alone, one path from
``m_axis_tready`` missed setup by 2.3 ps, where the session read +2.6 ps.
The repair now keeps 10 ps of setup, and hold is repaired to 5 ps, as in
the slice.

In cluster-c2 the repairs strung four ``BUFx3_ASAP7_75t_R`` up the spine
on ``clk_scan`` to the register select, which now stands at the north
pin, and the scan clock reached the selects at 124 ps of slew. Cluster-c3
repeats ``clk_scan`` to both far selects with the trunk's buffer and turns
the placement's buffer on it into LVT, so every cell on a clock path of
the top is LVT or SLVT.

Results
-------

Setup and hold are timed one corner at a time, from the written
database. The cell count and the SLVT share are those of the spine.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
     - Largest core clock slew SS (ps)
     - Cells
     - SLVT
   * - placed, ideal clocks
     - +34.9
     - +20.6
     -
     -
     -
     -
     - 33,457
     - 5.1%
   * - cluster-c1
     - +9.2
     - +17.0
     - 0.0
     - 496.6 / 329.8
     - 50.4 / 31.5
     - 170.2
     - 36,698
     - 5.9%
   * - cluster-c2
     - +35.3
     - +17.1
     - +6.1
     - 472.8 / 329.0
     - 25.3 / 30.0
     - 66.4
     - 37,473
     - 14.2%
   * - cluster-c3
     - +11.0
     - +17.4
     - +5.7
     - 472.8 / 329.0
     - 25.3 / 29.9
     - 66.4
     - 37,247
     - 5.3%

At FF the setup slack is +206.4 ps and no TNS is left at either corner.
Before the repair, 584 ends missed hold and 2,011 were inside the 5 ps
margin. The worst were the descriptor input registers
(``u_ingress*.in_data``, 260 ends, down to -159.3 ps), whose budget counts
from the ``clk_parser`` pin while the parser tree adds 140 to 280 ps. The
repair took 3,206 hold buffers, all RVT. The SLVT share of cluster-c2 came
from the setup repair's choices (``AO32x1`` went from 94 SLVT cells after
placement to 941), and cluster-c3 met setup without them.

Over every clock network the largest slew is 72.6 ps at SS, at the root of
a ``clk_parser`` gate's tree, in each of the three modes. The clock stage
took 36.5 s and 1.9 GB at 4 threads, each corner alone about 2 s, and the
clock check about 10 s for its four sessions.

``make check-clock-case`` fails as it must, on insertion and skew at both
corners and, against its 40 ps slew limit, on 4,119 clock pins at SS and
26 at FF in each of the functional, bypass and shift modes.
The equivalence checker proves the clock-tree netlist of the spine equal
to the RTL, and ``make scan-sim-cluster`` shifts every chain of it.

Not checked
-----------

Everything here rests on placement estimates. No routing or extraction
was run, and the check reads the slice's clock tree database, not its
routed one or a flat read with parasitics. Insertion and skew were read in
the functional mode only, so the bypass and scan clocks through the same
select have slews but no insertion figures. The ``clk_parser`` tree spans
the south half of the spine and its gated branches are not balanced
(139.7 ps of setup skew with derates), and the ``clk_reg``
registers sit in the middle of the spine, 220 um from the select at the
north pin. The constraints set no clock-path slew limit, so slews are
reported and not judged.
