Gorgona-HHD integration notes
=============================

PLL views
---------

The PLL ``hhd_pll`` (instance ``u_pll``) is a fractional-N macro of
48 x 48 um that is designed by its own team. The cluster is built and timed
with the views kept here: the abstract ``views/hhd_pll.lef``, Liberty at the
kit's three corners (``views/hhd_pll_ss.lib``, ``views/hhd_pll_tt.lib`` and
``views/hhd_pll_ff.lib``), the port stub ``views/hhd_pll_stub.v`` and the
behavioural model ``models/hhd_pll.sv``. The PLL has no GDS in this
project and is signed off as a black box.

.. list-table::
   :header-rows: 1

   * - Pin
     - Width
     - Direction
     - Layer
     - Input capacitance (fF)
     - Function
   * - ``ref_clk``
     - 1
     - in
     - M4
     - 1.2
     - reference clock, 156.25 MHz
   * - ``pll_reset``
     - 1
     - in
     - M4
     - 0.6
     - holds the loop in reset while 1
   * - ``div_int``
     - 8
     - in
     - M4
     - 0.6
     - integer divider
   * - ``div_num``
     - 16
     - in
     - M4
     - 0.6
     - fraction numerator
   * - ``div_den``
     - 16
     - in
     - M4
     - 0.6
     - fraction denominator
   * - ``clk_out``
     - 1
     - out
     - M4
     - 24 (maximum load)
     - PLL output, the source of ``clk_core``
   * - ``lock``
     - 1
     - out
     - M4
     - 12 (maximum load)
     - loop locked, asynchronous to every clock
   * - ``VDDA``
     - 1
     - supply
     - M8
     -
     - analog supply, 0.7 V
   * - ``VSS``
     - 1
     - ground
     - M8
     -
     - ground, shared with the core

Abstract
~~~~~~~~

Every signal pin is on the east edge, on M4, 0.24 um long and one track
wide. The pins stand on every fourth M4 track (0.192 um apart) between
19.5 um and 28.5 um above the PLL's origin, with ``ref_clk`` at the south
end and ``clk_out`` at the north end, each kept two empty slots away from
the other pins. They fall on the kit's M4 tracks when the PLL is placed
with its origin on a multiple of 0.048 um.

Obstructions cover M1 to M7 over the whole macro, except a strip 0.4 um
wide along the east edge on M4 and M5 from 19.2 um to 28.824 um, so that
the router can reach each pin on M4 or drop onto it from M5. The top's
routing corridor through the 8 um halo must therefore be open on M4 and
M5 over at least that band. A trial route of the PLL alone, with each of
its 44 signal pins taken to the east edge of an 80 um die, reached every pin
with no violation from the router.

``VDDA`` and ``VSS`` are six horizontal M8 stripes each, 1.6 um wide and
47.2 um long, alternating every 4 um (``VDDA`` centred at 2.8 um plus
multiples of 8 um, ``VSS`` at 6.8 um plus multiples of 8 um). The top's
M9 straps cross them and connect with via arrays. M9 is free over the
PLL, but the top's own M8 straps must stop at the PLL's edge, because
they would short to the stripes.

Liberty
~~~~~~~

The Liberty views use the units of the kit's cell libraries (ps, fF, pW,
mA) and its corners: SS at 0.63 V and 100 C, TT at 0.7 V and 25 C, FF at
0.77 V and 0 C. ``VDDA`` and ``VSS`` are the cell's power and ground pins.
The cell has no timing arcs. The PLL output has no fixed phase to its
reference, so ``clk_core`` is created on ``u_pll/clk_out`` in the
constraints and starts there. ``lock``, ``pll_reset`` and the dividers
have no relation to any clock at the PLL, and are bounded in the
constraints as crossings. ``ref_clk`` carries only a minimum pulse width
of 1 ns high and low.

The Liberty leakage is that of the PLL held in reset: 15 uW at TT,
300 uW at SS and 6 uW at FF. The running power of 6 mW on ``VDDA``
(8.6 mA) is the specification's figure, and the sign-off configuration
adds it to the PLL instance, so the power at the typical corner comes to
6.0 mW.

Static dividers
~~~~~~~~~~~~~~~

The PLL samples ``div_int``, ``div_num`` and ``div_den`` only while
``pll_reset`` is asserted, so the dividers never change under a running
loop. The PLL control block ignores a divider write unless its PLL reset
register has been 1 for at least 8 ``clk_reg`` cycles, and the reset and
the dividers are written by separate accesses. A divider therefore
changes only while the PLL is in reset, at least one complete register
access before ``pll_reset`` can fall.

These paths are static, but they are not declared false. They are bounded
by ``set_max_delay`` of one ``clk_reg`` period with ``-ignore_clock_latency``,
and their hold check is removed, so a divider settles at the PLL pins well
before the next register access can release the reset. The reason is
written above each exception in the constraints.
