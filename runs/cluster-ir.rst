cluster-ir1: the top's static drop at its bumps
===============================================

Run cluster-s1 read 2.30% of VDD (16.1 mV at ``u_slice0``) against the
top's 2%, with sign-off's default sources, which hold every M9 strap at
0.7 V over its whole length. The top was rebuilt with a new grid in
``build/s3_ir/hhd_cluster`` and measured at its bumps with
``signoff run -j 4 build/s3_ir/s3.toml --only ir --out build/s3_ir/s3_ir``
(12 minutes), where ``s3.toml`` is a copy of ``signoff/hhd_cluster.toml``
that reads that folder.

Cause
-----

The slice is an abstract at the top, so the top's figure holds no drop
inside the slice, and the slice's own 0.61% (slice-s2) comes on top of it.
Sign-off judges each level against its own limit and does not add them.
The analysis draws each slice's 139.8 mW from one node in the middle of
each M6 supply pin (x = 59.508 um in ``u_slice0``). The top's M7 straps
crossed the pins at 54.00 and 62.64 um, so about 4.7 mA a pin ran through
3 to 5.5 um of 0.288 um M6. From ``VDD.current.csv`` of cluster-s1, for
the pin at y = 154.968 um:

::

    M6,59.5080,154.9680,M6,54.0000,154.9680   1.82 mA over 7.27 ohm = 13.2 mV
    M6,59.5080,154.9680,M6,62.6400,154.9680   3.2 mA over 4.13 ohm = 13.2 mV

V6, M7, V7, M8 and V8 together carried the other 2.9 mV. With the bumps of
the floorplan as sources (one point on each strap under a pad, at the
bump's centre) the same layout read 5.96% on VDD and 4.24% on VSS at
``u_slice3``, because a bump's current then spread through the 1.6 um M8
and M9 straps, one of each net every 8.64 um, from a 1.6 um square.

Fix
---

Only the top's power grid and bump array changed
(``flow/hhd_cluster/power.tcl``, and ``mesh_width`` and
``slice_strap_gap`` in ``flow/hhd_cluster/setup.tcl``):

- M8 and M9 carry a 1.16 um strap of each net every 4.32 um in place of a
  1.6 um strap every 8.64 um, 1.45 times the metal of each net. Wide M8 and
  M9 wires must stand 1 um apart, and the kit's deck allows at most 2 um.
- Each slice gets its own M7 straps in groups of VSS, VDD, VSS, VDD,
  0.072 um apart and 8.64 um from group to group, with one group on its
  centre line, joined to every M6 supply pin they cross. A halo of
  1.08 um above and below each slice takes the top's M7 out of the
  channels between them. The floorplan stops when a slice has no VDD or
  VSS strap within 0.616 um of its centre line.
- The bump array is centred on the die, with its columns midway between a
  VDD and a VSS strap. It had started from the VDDA bump, which left the
  east slices' centre lines 16.5 um from the nearest bump column, against
  4.0 um now. The VDDA bump takes the array site nearest the PLL centre.
- Each strap under a pad gets a feed point every strap width over the
  pad's 16 um, 2,576 points for VDD, 2,632 for VSS and 56 for VDDA.

The bump pitch of 34.56 um and the 16 um pads are unchanged. A first
variant with the core M7 straps in VDD and VSS pairs on the slices' centre
lines, in place of the slices' own groups, read 1.84% on VDD at
``u_slice3`` and 1.57% on VSS.

Results
-------

::

    PASS  ir           3 of 3 items passed, 698 s
    drop/VDD pass 1.5731 % (at most 2), 11 mV at u_queue.g_bank[1].u_sram.u_macro (159.106, 421.104)
    drop/VDDA pass 0.45714 % (at most 2), 3.2 mV at u_pll (32.046, 30.864)
    drop/VSS pass 1.3027 % (at most 2), 9.12 mV at u_queue.g_bank[0].u_sram.u_macro (124.276, 420.72)

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-s1, every M9 strap fed
     - cluster-r3 grid at its bumps
     - cluster-ir1 at its bumps
   * - VDD, worst
     - 2.30% (``u_slice0``)
     - 5.96% (``u_slice3``)
     - 1.57% (SRAM)
   * - VDD, worst slice
     - 2.30%
     - 5.96%
     - 1.17% (``u_slice3``)
   * - VSS, worst
     - 1.68% (``u_slice3``)
     - 4.24% (``u_slice3``)
     - 1.30% (SRAM)
   * - VDDA
     - 0.10%
     - 0.41%
     - 0.46%
   * - Slice VDD plus top VDD at the slice
     - 2.91%
     - 6.57%
     - 1.78%

The rebuilt top passes ``make check-routed-cluster`` (setup +15.9 ps at SS
and hold +6.9 ps at FF, no router violation, PLL corridor and VDDA checks),
and global routing ends with no overflow.
``signoff run -j 4 build/s3_ir/s3.toml --only drc,grid,macros,routing``
passed all four checks in 40 minutes:

::

    PASS  grid         9 of 9 items passed, 236 s
    PASS  routing      6 of 6 items passed, 505 s
    PASS  macros       15 of 15 items passed, 520 s
    PASS  drc          3 of 3 items passed, 2374 s
            note: the deck ran on 256 of the die's 1276 windows; --seed draws others

The IR maps in the integration notes come from this run.

Not run or open
---------------

- The slices' power was given as ``power.macro_mw.hhd_slice = 139.807``
  (slice-s2's figure) in ``s3.toml``. The slice GDS in ``build/hhd_slice``
  was written again after slice-s2, so sign-off found no slice run on it,
  and a first run without the entry counted the slices at no power (34.7 mW
  in all on VDD).
- No whole sign-off run of the new top, no LVS, and DRC on a sample of
  windows only. ``build/hhd_cluster`` was not rebuilt. ``signoff/hhd_cluster.bumps.toml`` was copied from
  ``build/s3_ir/hhd_cluster``.
- Current density and electromigration are not judged.
