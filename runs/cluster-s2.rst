cluster-s2 and slice-s3: make signoff from a clean checkout
===========================================================

``make signoff SIGNOFF_JOBS=8`` ran on a clean clone of commit 22b1631, with
an empty ``build/`` folder, in 55.5 minutes of wall time. It built both
levels from the RTL to GDS and the hand-off set, ran the sign-off command on
the slice and then on the top with ``--record``, and then the project's own
scripts. Every step passed and the target exited with 0. The figures in
``runs/signoff.csv`` come from this run.

Sign-off
--------

::

    SIGNOFF PASS hhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hhd_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's checks, with the time at which each ended:

::

    N/A   antenna      the kit has no antenna rules
    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    PASS  bench        13 of 13 items passed, 169 s
    PASS  clocks       27 of 27 items passed, 1119 s
    PASS  constrained  26 of 26 items passed, 1118 s
    PASS  corners      14 of 14 items passed, 539 s
    PASS  coverage     4 of 4 items passed, 431 s
    PASS  crossings    14 of 14 items passed, 118 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  drc          3 of 3 items passed, 1963 s
    PASS  electrical   19 of 19 items passed, 538 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  exceptions   3 of 3 items passed, 1119 s
    PASS  gatesim      14 of 14 items passed, 562 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  grid         9 of 9 items passed, 471 s
    PASS  ir           3 of 3 items passed, 1046 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 606 s
    PASS  macros       15 of 15 items passed, 836 s
    PASS  mutants      2 of 2 items passed, 1558 s
    PASS  parasitics   3 of 3 items passed, 537 s
    PASS  placement    4 of 4 items passed, 429 s
    PASS  power        5 of 5 items passed, 554 s
    PASS  routing      6 of 6 items passed, 1215 s
    PASS  rtl          6 of 6 items passed, 412 s
    PASS  sdc          32 of 32 items passed, 1119 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  slack        66 of 66 items passed, 539 s
    PASS  structure    6 of 6 items passed, 32 s

Notes that the top's run printed:

::

    power: each hhd_slice counts with the 139.8 mW of its own run
    ir: static, with ideal supplies: VDD at the 2576 points of power.sources; VDDA at the 56 points of power.sources; VSS at the 2632 points of power.sources
    lvs: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    lvs: traced to their pins, and not checked inside: hhd_slice
    drc: the deck ran on 256 of the die's 1276 windows; --seed draws others
    drc: 345087 markers lie in 16 rules that stock blocks break too, and are not judged
    constrained: timed by set_max_delay alone, with no port budget: rst_n, rst_parser_n, rst_reg_n

.. list-table::
   :header-rows: 1

   * - Figure
     - hhd_slice (slice-s3)
     - hhd_cluster (cluster-s2)
   * - setup slack at SS, functional
     - +12.9 ps
     - +16.1 ps
   * - hold slack at FF, functional
     - +8.0 ps
     - +7.0 ps
   * - worst slack in shift, setup / hold
     - +4749 / +8.0 ps
     - +3804 / +7.0 ps
   * - worst slack in PLL bypass, setup / hold
     - 
     - +16.1 / +7.0 ps
   * - static drop, worst net
     - 0.61% (VDD)
     - 1.57% (VDD); VDDA 0.46%
   * - power
     - 139.8 mW
     - 601.1 mW
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - mutants killed, all and control
     - 90.0%, 95.0%
     - 96.7%, 95.0%
   * - placed cells
     - 66,898
     - 46,333 (spine)

The project's own scripts
-------------------------

::

    check_floorplan_top: PASS
    check_routed: hhd_slice PASS, 0 unlisted misses
    check_routed: hhd_cluster PASS, 0 unlisted misses
    clock check: pass
    SCAN PASS (slice and cluster netlists of 5_route)
    equivalence-slice: pass: 6_final equals the RTL
    equivalence-cluster: pass: 6_final equals the RTL
    flat timing: func_ss    setup 8.2 ps, hold 19.6 ps
    flat timing: func_ff    setup 191.1 ps, hold 6.9 ps
    flat timing: bypass_ss  setup 15.9 ps, hold 19.6 ps
    flat timing: bypass_ff  setup 218.5 ps, hold 6.9 ps
    flat timing: shift_ss   setup 3786.6 ps, hold 19.6 ps
    flat timing: shift_ff   setup 4397.4 ps, hold 6.9 ps
    FOUR-STATE PASS (slice, cluster functional, cluster bypass)

Not run or not judged: DRC on the 1,020 windows that the sign-off deck did
not draw, the inside of the SRAM and the PLL, which have no layout, current
density and electromigration, and scan capture.
