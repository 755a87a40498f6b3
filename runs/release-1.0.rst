slice-v1 and cluster-v1: release runs of release 1.0
====================================================

``signoff run signoff/NAME.toml --release`` ran at both levels in the clean
clone of commit 64a7424 in which ``make signoff`` had made runs slice-s4 and
cluster-s3, on the layouts of those runs, with ``signoff/pending`` empty.
The only file that differed from the commit was ``runs/signoff.csv``, as
those runs recorded it, and that file was committed afterwards unchanged.
The slice ran with ``-j 7`` in 15.8 minutes and the top with ``-j 8`` in
32.5 minutes, side by side.

::

    SIGNOFF PASS hhd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hhd_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release the sign-off command also compares the run's main figures with
``runs/signoff.csv`` (check ``record``), which passed with every figure
within 2% at both levels. Every other check gave the verdict of slice-s4
and cluster-s3.

The top's checks, sorted by name, with the time at which each ended:

::

    N/A   antenna      the kit has no antenna rules
    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  bench        13 of 13 items passed, 178 s
    PASS  clocks       27 of 27 items passed, 1034 s
    PASS  constrained  26 of 26 items passed, 1034 s
    PASS  corners      14 of 14 items passed, 555 s
    PASS  coverage     4 of 4 items passed, 197 s
    PASS  crossings    14 of 14 items passed, 122 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  drc          3 of 3 items passed, 1940 s
    PASS  electrical   19 of 19 items passed, 549 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  exceptions   3 of 3 items passed, 1034 s
    PASS  gatesim      14 of 14 items passed, 494 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  grid         9 of 9 items passed, 478 s
    PASS  ir           3 of 3 items passed, 1159 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 668 s
    PASS  macros       15 of 15 items passed, 526 s
    PASS  mutants      2 of 2 items passed, 1593 s
    PASS  parasitics   3 of 3 items passed, 549 s
    PASS  placement    4 of 4 items passed, 467 s
    PASS  power        5 of 5 items passed, 628 s
    PASS  record       16 of 16 items passed, 0 s
    PASS  routing      6 of 6 items passed, 1327 s
    PASS  rtl          6 of 6 items passed, 478 s
    PASS  sdc          32 of 32 items passed, 1034 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  slack        66 of 66 items passed, 556 s
    PASS  structure    6 of 6 items passed, 34 s

The slice's checks:

::

    N/A   antenna      the kit has no antenna rules
    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  bench        14 of 14 items passed, 371 s
    PASS  clocks       10 of 10 items passed, 820 s
    PASS  constrained  19 of 19 items passed, 820 s
    PASS  corners      11 of 11 items passed, 293 s
    PASS  coverage     3 of 3 items passed, 232 s
    PASS  crossings    2 of 2 items passed, 208 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  drc          3 of 3 items passed, 814 s
    PASS  electrical   13 of 13 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  exceptions   3 of 3 items passed, 819 s
    PASS  gatesim      22 of 22 items passed, 768 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  ir           2 of 2 items passed, 862 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 224 s
    PASS  macros       7 of 7 items passed, 248 s
    PASS  mutants      2 of 2 items passed, 938 s
    PASS  parasitics   3 of 3 items passed, 292 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  power        3 of 3 items passed, 767 s
    PASS  record       15 of 15 items passed, 0 s
    PASS  routing      6 of 6 items passed, 595 s
    PASS  rtl          7 of 7 items passed, 726 s
    PASS  sdc          20 of 20 items passed, 820 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  slack        36 of 36 items passed, 294 s
    PASS  structure    6 of 6 items passed, 47 s

Not checked
-----------

As in slice-s4 and cluster-s3, the DRC ran on the sample of windows that
the sign-off command draws (256 of the top's 1,276 and 46 of the slice's
228), the SRAM and the PLL are checked at their abstracts only, no device is
extracted for LVS, and current density and electromigration are not
judged.
