slice-r3: port buffers, scan enable tree and M5 straps
======================================================

The first whole sign-off run of the routed slice (slice-s1, on the layout
of slice-r2) failed ``electrical`` and ``ir``:

::

  FAIL  electrical   10 of 13 items passed
      fail slew/func/SS: 17 pins over; worst u_candidates.g_entry[5].g_row[6].u_value_gate.u_icg/SE 0.3372 ns (at most 0.32), ...
      fail slew/shift/SS: 17 pins over; (the same pins)
      fail port_buffers: 66 ports meet logic with no buffer or pad between: pair_dst[0], pair_dst[10], ... and 61 more
  FAIL  ir           1 of 2 items passed
      fail drop/VDD: 1.2777 % (at most 1), 8.94 mV at clkbuf_leaf_352_clk (35.694, 160.11)

slice-r3 is the same slice routed again with the three causes mended.
The outline, the SRAM places and the pins are unchanged.

Causes
------

Port buffers. The flow never inserted port buffers, so 66 ports met
logic directly.

Scan enable. The functional constraints hold ``scan_en`` and
``test_mode`` at 0, so the repairs saw no slew behind the first buffer of
the scan enable net. The timing repair then hung 38 clock-gate SE pins of
the candidate table on one ``BUFx3`` (``rebuffer10``), and those pins read
0.337 ns at SS. The whole tree had 917 buffers and inverters in 17 levels.

VDD drop. All the worst points lie at the west end of rows that an SRAM
halo cuts, and most are clock leaf buffers. The core M5 straps stood at
4.32 um per net, so the VDD strap nearest a row end could be 3.7 um away
(the row at x = 35.154 um reached its first VDD strap at 38.88 um). The
leaf buffers there drew their current along 0.018 um M1 and M2 rails.
The mean drop was 0.3 mV. VSS passed at 0.997%, just inside its limit,
with its worst point also at the west end of a cut row
(``clkbuf_leaf_311_clk`` at 60.264, 125.28).

Fix
---

- Placement runs ``buffer_ports`` right after scan stitching, which
  inserts 123 input and 86 output buffers. ``scan_en`` and ``test_mode``
  are left out by ``buffer_ports`` because of the case analysis, so each
  gets a ``BUFx4`` by ``insert_buffer``, kept with ``set_dont_touch``.
  In a first try without it, the repairs removed the one on
  ``test_mode``.
- Every ``repair_design`` call (placement, clock tree, global routes)
  lifts the case analysis on ``scan_en`` and ``test_mode`` while it runs
  and sets it back afterwards. The scan enable tree now has 960 buffers
  and inverters in 11 levels, and no net drives more than 45 pins.
- The core grid's M5 straps go from 4.32 um to 2.16 um, which is the
  pitch of the SRAM grid. The row end at x = 35.154 um now has a VDD
  strap at 35.64 um. Signal wire on M5 went from 82,804 um to 82,590 um.

The flow's own reports cannot show the scan enable slews, because the
case analysis is set again before the reports are written. Only the
sign-off ``electrical`` check shows them.

Results
-------

``signoff run -j 4 signoff/hhd_slice.toml --only
electrical,ir,slack,routing,grid --out build/signoff/hhd_slice.fix`` on
``final.def`` and ``final.gds``. The layout was built again at commit
97790a8, and its DEF and netlist are identical to those that the run
read:

::

  PASS  grid         7 of 7 items passed, 164 s
  PASS  electrical   13 of 13 items passed, 362 s
  PASS  slack        36 of 36 items passed, 363 s
  PASS  routing      6 of 6 items passed, 490 s
  PASS  ir           2 of 2 items passed, 679 s
     slew/func/SS pass 0 pins over; worst rebuffer9523/A 0.2397 ns (at most 0.32)
     port_buffers pass 0 ports meet logic with no buffer or pad between
     drop/VDD pass 0.61429 % (at most 1), 4.3 mV at clkbuf_leaf_219_clk (60.264, 90.45)
     drop/VSS pass 0.58886 % (at most 1), 4.12 mV at clkbuf_leaf_196_clk (35.694, 125.28)

The run took 682 s and 8.1 GB.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-s1 and slice-r2
     - slice-r3
   * - worst slew at SS, func and shift (ns, limit 0.32)
     - 0.3372, 17 pins over
     - 0.2397
   * - ports without a buffer
     - 66
     - 0
   * - static drop on VDD (% of 0.7 V, mV)
     - 1.28, 8.94
     - 0.61, 4.30
   * - static drop on VSS (% of 0.7 V, mV)
     - 1.00, 6.98
     - 0.59, 4.12
   * - setup, func, SS, sign-off (ps)
     - +15.1
     - +12.9
   * - hold, func, FF, sign-off (ps)
     - +7.5
     - +8.0
   * - setup at SS on global routes, before and after repair (ps)
     - -3.1, +8.0
     - -10.7, +7.7
   * - setup at SS and hold at FF, flow extraction (ps)
     - +11.9, +7.7
     - +8.2, +8.0
   * - router violations
     - 0
     - 0
   * - cells without fillers
     - 66,873
     - 66,898
   * - hold buffers, clock stage and routing stage
     - 1,776 and 2,091
     - 1,667 and 2,067
   * - signal wire, vias
     - 374,318 um, 630,394
     - 374,046 um, 634,226

The setup figure at global route is lower because
the port buffers add a cell to every port path. Repair recovers it before
detailed routing.

Other checks on this layout
---------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make check-routed-slice``
     - pass, setup +8.2 ps at SS, hold +8.0 ps at FF, 0 router violations
   * - ``make check-floorplan-slice``
     - all checks pass, chains of 3734, 3734, 3734 and 3735 flops
   * - ``make equivalence-slice``
     - ``6_final`` equals the RTL, 15.9 s and 1.3 GB at 4 threads
   * - ``make abstract-slice``
     - views written
   * - ``make gds-cluster check-routed-cluster THREADS=8``
     - top routed again on the new views: setup +12.2 ps at SS, hold
       +6.3 ps at FF, 0 router violations, PLL corridor and VDDA checks
       pass (cluster-r2 read +13.1 ps and +5.9 ps)

Not checked
-----------

Only the five checks above were run on this layout. The whole sign-off
run (drc, lvs, equiv, gatesim, power and the rest) was not repeated, and
``runs/signoff.csv`` still has no row because that needs a run with
``--record``. The drop is static, with ideal supplies on the slice's M6
pins, so the top's share of 2% is not measured here. The top's own grid
and its drop into the slice pins were not analysed.
