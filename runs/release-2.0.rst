release-2.0: SRAM port clocks gated
===================================

The power check of release 1.1 (run power-p1) put 88.2 mW of the slice's
139.8 mW on the SRAMs' clock pins. The kit's view of ``fakeregfile_128x64``
charges 1.345 pJ on every edge of ``rclk`` and ``wclk``, and ``hhd_sram_2p``
fed both from the free-running clock. Release 2.0 gives each port its own
clock gate, enabled by the port's enable, and folds release 1.1 into the
sources. The plan's section on release 2.0 gives the change and derives the
targets of 95 mW for the slice and 410 mW for the top.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it was
   * - slice-k1, cluster-k1
     - 2823523, flow scripts of release 1.1
     - first layouts with the gates; the top's clock stage took a gate's
       sinks from every clock check pin
   * - power-p3
     - 2823523
     - sign-off power check alone on the layout of slice-k1
   * - slice-k2, cluster-k2
     - b49245e
     - gates placed at their pins and sized by the flow, no tree below an
       SRAM gate at the top
   * - mut-r1
     - 8d0b98a
     - default mutant draws of the gated RTL at both levels
   * - slice-s8, cluster-s7
     - 3e33c62
     - ``make signoff`` on a clean checkout with an empty ``build/``, stopped
       in flat timing (below)
   * - slice-s9, cluster-s8
     - f8a2403
     - ``make signoff`` in the same clone, whose layout stages make found up
       to date, with every project script
   * - slice-v4, cluster-v4
     - f8a2403
     - ``signoff run --release`` on the layouts of slice-s8 and cluster-s7

What failed on the way
----------------------

The first top (cluster-k1) needed the fix of review item R2-2 before its
clock stage would run: a write port's ``wclk`` has timing checks and no
clock-to-output arc, so the timer lists no register clock behind a write
gate, and the gate balancing had an empty list to average. The stage now
takes a gate's sinks from every clock check pin (``is_clock``). It then
ran, but the tree builder hung a BUFx12f below each queue SRAM gate, since
the gated nets were among the nets that it builds. The queue SRAM pins
arrived 15 to 49 ps before the flops at their pins. Leaving the SRAM
gates' nets out of the tree (cluster-k2) put them within 2 ps.

A whole sign-off of the slice of slice-k2 failed one goal:

::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 21717 (at most 21708)

At 62% the gated netlist asked for a core one site column wider than the
released one. The floorplan now logs the size that the utilization asks
for and takes the released core of 2,124 sites by 680 rows, at 62.0%.

The first CI rehearsal (on 3e33c62, beside the sign-off runs of slice-s8
and cluster-s7) failed flat timing in shift mode:

::

    FAIL flat_timing_clocks_shift_ss: 46 register clock pins without a clock

Those are the 46 SRAM read clocks. In shift mode ``test_mode`` holds every
port enable low, so case analysis holds each gated clock at 0. The flat
timing script now leaves out a clock pin that case analysis holds constant,
and logs how many it left out (46 in shift mode, 0 in the others).
Sign-off's own clocks check passed these pins in every mode. The
``make signoff`` of slice-s8 and cluster-s7 had passed both sign-off runs
and the floorplan, routed-layout, clock, scan and equivalence scripts, and
was stopped in flat timing. After the fix, ``make signoff`` ran again on
the same layouts (slice-s9 and cluster-s8).

Sign-off
--------

::

    SIGNOFF PASS hhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hhd_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing: PASS, 0 unlisted misses or failed runs; in 6 of 18 limit checks no pin had a limit
    clock check: SLOW insertion 481.6 ps (limit 650), skew 18.4 ps (limit 120)
    ir sum: PASS, 0 over the limit
    handoff: build/handoff, 37 files and MANIFEST

The release runs passed with 29 checks at the slice (slice-v4) and 30 at
the top (cluster-v4), lock, levels and record among them. The figures of
slice-s9 and cluster-s8 equal those of slice-s8 and cluster-s7 to the last
digit, and ``--record`` wrote the same ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (slice-s7, eco-s3)
     - Release 2.0 (slice-s9, cluster-s8)
   * - setup slack at SS: slice, top
     - +12.9 ps, +16.1 ps
     - +13.9 ps, +13.6 ps
   * - hold slack at FF: slice, top
     - +8.0 ps, +7.0 ps
     - +4.5 ps, +8.0 ps
   * - flat timing: setup at SS, hold at FF
     - +8.2 ps, +6.9 ps (release 1.0)
     - +5.6 ps, +5.8 ps
   * - insertion and skew at SS across both levels
     - 473.6 ps, 23.3 ps
     - 481.6 ps, 18.4 ps, with the SRAM clock pins
   * - drop of both levels on VDD, VSS
     - 1.79%, 1.80% (release 1.0)
     - 1.24%, 1.04%
   * - die: slice, top
     - 21,707 um2, 124,415 um2
     - 21,707 um2, 124,415 um2
   * - cells after synthesis: slice, spine
     - 57,645, 29,932
     - 57,837, 29,975
   * - SLVT share: slice, spine
     - 24.6%, 8.4%
     - 23.6%, 8.1%

The slice's hold slack at FF fell from +8.0 to +4.5 ps. The repairs aim at
+5 ps at both corners, and flat timing reads +5.8 ps, so the margin for
flat timing that the hold target leaves still holds.

Gates
-----

The flow sets each SRAM gate to ICGx4 (``ICGx4_ASAP7_75t_L``) after global
placement and places it beside its pin, clear of the macro's halo. The
repairs after the clock tree took all 26 to ``ICGx8DC_ASAP7_75t_SL``. The
clock stage of each level writes ``reports/4_clock_sram.rpt``. At SS in the
layouts of slice-s8 and cluster-s7:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (22 gates)
     - Top (4 gates)
   * - distance from the gate's middle to its pin
     - 2.5 to 4.5 um, 3.3 um on average
     - 3.6 to 4.9 um
   * - clock at the SRAM pin against the mean of the flops at the macro's pins
     - 4.9 ps earlier to 6.8 ps later
     - 1.4 to 1.9 ps later
   * - slew at the SRAM pin
     - 29 to 31 ps
     - 30 to 32 ps

No useful skew was set.

``make sram-gate-slack`` times each gate's enable against the clock at
the gate on the routed layouts with their extracted wires. The worst of
each level:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Slice setup, hold (ps)
     - Top setup, hold (ps)
   * - functional, SS
     - +111.1, +215.7
     - +227.2, +182.8
   * - functional, FF
     - +369.7, +99.3
     - +434.6, +86.8
   * - PLL bypass, SS and FF
     - (no such mode)
     - +5,955.2 and +6,162.6, +182.8 and +86.8
   * - scan shift, SS and FF
     - no check
     - no check

In scan shift ``test_mode`` holds every port enable low, so case analysis
leaves no gating check. Sign-off's slack check, which times the gating
checks with the other checks in every mode at SS, TT and FF, passed at both
levels.

Power
-----

The sign-off power check (TT, functional mode, the ``test=workload`` run)
and ``make power-units-slice`` and ``make power-units-cluster`` on its
tables give:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - slice
     - 139.8 mW (power-p1)
     - 90.8 mW (slice-s8)
   * - SRAM clock pins of a slice
     - 88.2 mW
     - 38.2 mW
   * - the slice's macros, with the 1.5 mW counts
     - 106.2 mW
     - 56.2 mW
   * - the slice's clock tree, register clock pins
     - 7.1 mW, 9.7 mW
     - 8.0 mW, 9.7 mW
   * - top with four slices
     - 601.1 mW (power-p2)
     - 389.6 mW (cluster-s7)
   * - report queue
     - 17.5 mW
     - 3.7 mW
   * - the spine's clock tree
     - 4.7 mW
     - 4.6 mW

By kind and by unit of the slice:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1 (power-p1, power-p2)
     - Release 2.0 (slice-s8, cluster-s7)
   * - slice: internal, switching, leakage, counts added
     - 109.3, 12.4, 1.67, 16.5 mW
     - 60.1, 12.5, 1.67, 16.5 mW
   * - top: internal, switching, leakage, counts added
     - 27.2, 5.3, 0.38, 568.2 mW
     - 12.4, 4.7, 0.37, 372.1 mW
   * - bit array
     - 40.7 mW
     - 15.0 mW
   * - each sketch row
     - 10.6 mW
     - 7.1 to 7.2 mW
   * - candidate table, hash
     - 9.0 mW, 7.1 mW
     - 8.9 mW, 7.1 mW

The SRAM clock pins come to 38.2 mW against the plan's estimate of 38.0 mW.
Each row SRAM counts 6.19 mW and each bank 3.0 to 4.1 mW, with the 1.5 mW
count. The slice's clock tree grew by 0.9 mW, its buffers by 0.65 mW and its
clock gates, now with the 22 SRAM gates among them, by 0.25 mW. The top's
workload is 9,260.6 ns, that of the bench of 7ae1f3b, against 12,224.7 ns
in power-p2, so the spine's own figures are not comparable one to one. The
integration notes, section Power, give every table.

Mutants
-------

The gates redraw both levels' default draws (review item R2-3). Run mut-r1
drew them before the sign-off runs, and slice-s8 and cluster-s7 drew them
again with the same result.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - slice
     - 27 of 30
     - 19 of 20
     - 6, 11, 29 and 96
   * - top
     - 29 of 30
     - 19 of 20
     - 14 and 94

Every survivor is one of release 1.1's default draws, with the reason that
the verification guide gives: at the slice, bit 2 of row 2's index
inverted in the first index stage, which every later use sees alike (6),
row 4's ``read_window`` and the bit array's ``modify_marker`` without
reset, which only reset neighbours use (11, 29), and entry 2's row 6 value
without reset, which an invalid entry hides (96); at the top, the ingress
reset synchronizer's bypass select stuck in function mode (14) and the
same value reset in slice 3 (94), neither of which changes an output. The
draws put mutants in ``hhd_sram_2p`` and ``hhd_clock_gate`` (the test-mode
term of a write enable, a write address bit, a read enable, a gate's test
enable and clock), and the bench caught each. At the top, one mutant of
each draw was set aside by the sign-off command's rule for a RAM's idle
pins and redrawn.

Not checked
-----------

The testbench is locked, so no check was added to it. The SRAM clock unit
bench and the four-state runs stand beside it (verification guide, section
SRAM port clocks). Every power figure rests on the SRAM's typical-only view
and is an estimate.
