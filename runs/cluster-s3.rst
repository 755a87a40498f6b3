cluster-s3 and slice-s4: make signoff at the locked outline
===========================================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_RUN=cluster-s3`` ran on a clean clone
of commit 64a7424, with an empty ``build/`` folder, in 53.3 minutes of wall
time. Its largest process took 14.1 GB. The limits now end with the locked outline
goals (die area at most 21,708 um2 for the slice and 124,415 um2 for the
top). The run built both levels from the RTL to GDS, ran the sign-off
command on the slice and then on the top with ``--record``, ran the
project's own scripts, wrote the port budget file and then the hand-off
set. Every step passed and the target exited with 0. The figures in
``runs/signoff.csv`` come from this run.

Compared with slice-s3 and cluster-s2 (commit 22b1631), the RTL,
constraints and layout scripts are unchanged. The final DEF and SPEF of
both levels are byte for byte those of the earlier runs. New in this run
are the outline goals, the drop summed across both levels (``make
ir-sum``), the slew, capacitance and fanout judgement of flat timing, the
slack of every slice port group, the hand-off constraints with the port
budgets as numbers, and the testbench checks where requests meet.

Sign-off
--------

::

    SIGNOFF PASS hhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hhd_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's checks, sorted by name, with the time at which each ended:

::

    N/A   antenna      the kit has no antenna rules
    N/A   faults       no [[fault]] is listed for this run
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    PASS  bench        13 of 13 items passed, 107 s
    PASS  clocks       27 of 27 items passed, 1043 s
    PASS  constrained  26 of 26 items passed, 1043 s
    PASS  corners      14 of 14 items passed, 518 s
    PASS  coverage     4 of 4 items passed, 169 s
    PASS  crossings    14 of 14 items passed, 106 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  drc          3 of 3 items passed, 1904 s
    PASS  electrical   19 of 19 items passed, 516 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  exceptions   3 of 3 items passed, 1043 s
    PASS  gatesim      14 of 14 items passed, 532 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  grid         9 of 9 items passed, 451 s
    PASS  ir           3 of 3 items passed, 1123 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 575 s
    PASS  macros       15 of 15 items passed, 677 s
    PASS  mutants      2 of 2 items passed, 1623 s
    PASS  parasitics   3 of 3 items passed, 515 s
    PASS  placement    4 of 4 items passed, 91 s
    PASS  power        5 of 5 items passed, 634 s
    PASS  routing      6 of 6 items passed, 1166 s
    PASS  rtl          6 of 6 items passed, 265 s
    PASS  sdc          32 of 32 items passed, 1043 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  slack        66 of 66 items passed, 519 s
    PASS  structure    6 of 6 items passed, 30 s

Both levels' figures, as the runs printed them:

::

    figures: bench_pair_rate_mpps=1488.2 synth_cells=57645 die_area_um2=21707 core_area_um2=21058 cell_area_um2=10785 ...
    figures: bench_pair_rate_mpps=5602 synth_cells=29957 die_area_um2=1.2441e+05 core_area_um2=95329 cell_area_um2=7366.4 ...

The figures equal those of slice-s3 and cluster-s2 except the top's power,
601.094 mW against 601.095 mW. Line and branch coverage are 100% at both
levels. The mutant scores are unchanged (slice 27 of 30 and 19 of 20, top
29 of 30 and 19 of 20, with the same survivors), although the slice bench
now checks ``stat_value`` in every cycle around each window tick.

Project scripts
---------------

Every script of ``make signoff`` passed: the floorplan and routed-layout
checks of both levels, the clock check (insertion 473.6 ps and skew
23.2 ps at SS, 330.6 ps and 32.6 ps at FF), scan shift through every chain
at both levels, the equivalence checks, flat timing, the four-state runs,
the summed drop, the port budgets and the hand-off set.

The summed drop, from both levels' sign-off voltage files:

::

    rail  instance   top mV slice mV  sum mV  sum %
    VDD   u_slice0     6.31     4.30   10.61   1.52
    VDD   u_slice1     4.69     4.30    8.99   1.28
    VDD   u_slice2     6.86     4.30   11.16   1.59
    VDD   u_slice3     8.25     4.30   12.55   1.79
    VSS   u_slice0     5.07     4.12    9.20   1.31
    VSS   u_slice1     5.58     4.12    9.70   1.39
    VSS   u_slice2     8.45     4.12   12.58   1.80
    VSS   u_slice3     6.83     4.12   10.95   1.56
    VDDA  u_pll        3.20     0.00    3.20   0.46
    ir sum: PASS, 0 over the limit

Flat timing across both levels, with the electrical limits judged:

::

      mode corner setup ps tns ps failing hold ps tns ps failing unconstr. slew cap   fanout time s
      func     ss      8.2    0.0       0    19.6    0.0       0         2    0   0 no limit     16
      func     ff    191.1    0.0       0     6.9    0.0       0         2    0   0 no limit     17
    bypass     ss     15.9    0.0       0    19.6    0.0       0         2    0   0 no limit     16
    bypass     ff    218.5    0.0       0     6.9    0.0       0         2    0   0 no limit     16
     shift     ss   3786.6    0.0       0    19.6    0.0       0         2    0   0 no limit     11
     shift     ff   4397.4    0.0       0     6.9    0.0       0         2    0   0 no limit     11
    flat timing: PASS, 0 unlisted misses or failed runs; in 6 of 18 limit checks no pin had a limit

The two unconstrained endpoints of each session are ``clk_core_out``, a
clock output, and the first stage of the PLL lock synchronizer, as in
earlier runs. No pin has a fanout limit, because neither the kit's Liberty
nor the constraints set one, so fanout is reported and not judged.

The hand-off set holds 37 files and its manifest. All 15 hand-off
constraint files read back alike without the sign-off procedures, with
differences of at most 0.001 ps.

Not checked
-----------

The sign-off DRC of the top ran on 256 of the die's 1,276 windows and that
of the slice on 46 of 228. Current density and electromigration are not
checked. The SRAM and PLL figures rest on views without layout and are
estimates.
