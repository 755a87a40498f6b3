slice-s2: the slice passes sign-off
===================================

The routed slice of run slice-r3 went through a second whole sign-off run
with ``signoff run -j 4 --record signoff/hhd_slice.toml`` (commit c9e15b8,
24 minutes, about 20 GB). After the port buffers, the repaired scan enable
tree and the M5 straps at 2.16 um, every check passed:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS hhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-s1 (slice-r2)
     - slice-s2 (slice-r3)
   * - setup slack
     - +15.1 ps
     - +12.9 ps
   * - hold slack
     - +7.5 ps
     - +8.0 ps
   * - worst clock-gate test-enable slew
     - 0.337 ns, 17 pins over 0.32 ns
     - none over
   * - ports without a buffer
     - 66
     - 0
   * - static drop on VDD
     - 1.28%
     - 0.61%
   * - power
     - 139.7 mW
     - 139.8 mW

The figures of this run are recorded in ``runs/signoff.csv``.

Notes that the run printed: the SRAM's timing view is typical only, so its
paths are estimates; the SRAM has no layout, so DRC and LVS take it as its
LEF pins; the DRC deck ran on 46 of the die's 228 windows; 31 of 46,406
compare points of the RTL comparison rest on 20,000 random cycles. Three
mutants survived (6, 11 and 29), which the verification guide explains.
