Gorgona-HHD plan
================

The Gorgona-HHD cluster finds superspreaders and heavy-distinct hosts on
four 800GbE taps. Each tap feeds one port slice. A slice takes one
source/destination pair per core cycle, keeps a hashed 64-bit bitmap per
source, and adds a weight to each of its sketch rows whenever a pair sets a
new bit of its source's bitmap. Sources whose buckets cross a capture
threshold are held in a candidate table. At the end of each window the
slice checks its candidates against the rows and reports the heavy ones to
the spine, which keeps the 32 largest and streams them out.

What you see at the ports and registers is in the interface specification.
This plan gives the levels, the sizes and margins and how they were
derived, the floorplan and the clocking.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
   * - port slice, hardened once
     - ``hhd_slice``
     - ``u_slice0`` (SW, MX), ``u_slice1`` (SE, R180), ``u_slice2`` (NW, R0),
       ``u_slice3`` (NE, MY)
     - 4 + ``ROWS`` ``fakeregfile_128x64``
   * - cluster top with the spine
     - ``hhd_cluster``
     -
     - 2 ``fakeregfile_128x64``, 1 ``hhd_pll``

``ROWS`` is a parameter of ``hhd_slice`` (default 6, range 3 to 7) and is
never overridden at its instances. With 6 rows the cluster holds 42 SRAMs.
The slice is signed off alone with ``signoff/hhd_slice.toml`` and the top
with ``signoff/hhd_cluster.toml``. Timing across both levels is also
checked flat, with the extracted parasitics of each slice instance.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Work
   * - slice
     - ``hhd_slice_hash``
     - pin registers, key mixes, bitmap select, bit, sampling, row indexes
   * - slice
     - ``hhd_bitarray``
     - four 128x64 banks, read-modify-write of the bitmap word, zero count
   * - slice
     - ``hhd_weight``
     - weight table 1024 / z
   * - slice
     - ``hhd_row`` (x ``ROWS``)
     - one sketch row, read-modify-write with a saturating add
   * - slice
     - ``hhd_candidates``
     - candidate table, victim search, frozen copy
   * - slice
     - ``hhd_recovery``
     - walk of the frozen copy, report port
   * - slice
     - ``hhd_slice_stats``
     - per-window counters
   * - top
     - ``hhd_ingress`` (x4)
     - descriptor capture, parity, asynchronous FIFO
   * - top
     - ``hhd_window_timer``
     - window tick and settings for the slices
   * - top
     - ``hhd_merge``
     - sorted top 32 over the four slices
   * - top
     - ``hhd_report_queue``
     - 256-beat queue in two SRAMs, AXI4-Stream master
   * - top
     - ``hhd_regport``
     - register port and the handshake into the core domain
   * - top
     - ``hhd_pll_ctrl``
     - PLL reset, dividers, lock and its timeout
   * - top
     - ``hhd_clock_root``
     - PLL, clock selects, reset synchronizers

SRAMs, clock gates, clock selects and synchronizers stand behind the
wrappers ``hhd_sram_2p``, ``hhd_clock_gate``, ``hhd_clock_mux``, ``hhd_sync`` and
``hhd_reset_sync``. The behavioural model of ``fakeregfile_128x64`` in
``models/`` gives the read data one cycle after the read address, and
unknown data when the same word is written in that cycle.

Deviation from the requirements
-------------------------------

The requirements describe recovery as a byte-by-byte intersection of each
row's heavy buckets. That reverse hashing cannot single out 32-bit keys at
these sizes, because each key byte sets only a few of a row's nine index
bits, and a few heavy buckets per row already cover every byte value. The
keys therefore come from the candidate table, and recovery intersects the
heavy buckets of every row for each captured key: a key is reported when
its bucket in every row reaches the report threshold.

Throughput
----------

An 800GbE tap carries at most 800e9 / (84 * 8) = 1.19 G minimum-size
packets per second, so four taps demand 4.76 G pairs/s. Each slice takes
one pair per core cycle at 1.488 GHz, which gives 5.95 G pairs/s per
cluster, 1.25 times the demand. The slice never stalls, and the parser
sends at most one descriptor per 0.714 ns, slower than the slice takes
them, so the ingress FIFOs do not fill in functional mode.

Ingress FIFO depth
------------------

A descriptor written on ``clk_parser`` becomes visible to the reader after
the write pointer register and two synchronizer stages on ``clk_core``, and
the writer sees a read after one pointer register and two stages on
``clk_parser``. The writer therefore sees the FIFO up to about
(3 x 0.672 + 3 x 0.714) / 0.714 = 5.8 entries fuller than it is, on top of
the one or two entries in flight. Eight entries leave about one parser
cycle of margin, and none with three-stage synchronizers, so the FIFO has
16 entries.

In bypass the core runs at 6.4 ns, 8.96 parser cycles. The specification
limits each stream to 12 descriptors in any 120 parser cycles, during which
the core drains 13. A burst of 12 therefore meets at most 12 stored entries
plus the two that the stale read pointer hides, 14 of 16.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk_core``
     - 0.672 ns
     - PLL output, 156.25 MHz times 9.5232
   * - ``clk_ref``
     - 6.4 ns
     - pin at the south-west corner, the PLL reference and the bypass clock
   * - ``clk_parser``
     - 0.714 ns
     - pin at the south edge, sent with the descriptors
   * - ``clk_reg``
     - 5 ns
     - pin at the north edge
   * - ``clk_scan``
     - 10 ns
     - pin at the south edge, every domain in scan

The PLL output passes one clock-select level (PLL, ``clk_ref`` in bypass,
``clk_scan`` in scan) at the south-west corner, then a root driver and a
balanced trunk up the spine to a tap at its middle. Four equal branches
from the tap reach the four slice ``clk`` pins, which meet at the middle of
the spine because every slice has its clock pin at the spine end of its
pin edge. The spine's own tree is balanced to the slices' internal
insertion delay.

The insertion delay from the PLL output is capped at 650 ps and the skew
across both levels at 120 ps. At SS the budget is 280 ps from the PLL
output to the slice pins (about 55 ps for the clock select and the rest
for a trunk of about 290 um and a branch) and 330 ps inside a slice,
including its clock gates. RVT buffers exceed this budget, so clock cells
are LVT or SLVT. The slice tree is built once and used four times, so the
mirrored copies differ only in the top's branches. ``clk_parser`` and
``clk_reg`` have short local trees at the south and north ends.

Power
-----

The slice has M1 and M2 rails, M5 and M6 straps, an M5 grid over its
SRAMs, and its supply pins on M6. The top has an M8 and M9 mesh fed from
VDD and VSS bumps, with via stacks through M7 onto the slices' M6 pins.
The static IR-drop limit of 3% on VDD is shared as 1% inside the slice and
2% at the top, because the drops of the two levels add.

VDDA feeds the PLL alone and is never joined to VDD. The PLL draws 6 mW at
0.7 V, or 8.6 mA, so 2% (14 mV) allows 1.6 ohm from bump to pin. The VDDA
bump therefore stands within about 15 um of the PLL's VDDA pin, with at
least four parallel straps and via arrays of at least 20 cuts at each
level. Each SRAM counts 1.5 mW.
