slice-s6, eco-s2, slice-v2, eco-v2 and cluster-s5: sign-off with the strengthened benches
=========================================================================================

The benches changed after release 1.1 (commits b2037e8 and adbc1ab), and
the layouts did not. These runs show that both releases still sign off
with the new benches, on the RTL and on both netlists.

The layouts were built with ``make gds-slice gds-cluster abstract-slice
views-cluster eco-slice gds-eco views-eco`` from an empty ``build/`` in a
clean clone of commit 51c3ab7 (6 minutes), and their DEFs equal those of
slice-s5, cluster-s3 and eco-s1 byte for byte. The clone was then moved to
commit 5d8c069 and ran ``make signoff SIGNOFF_JOBS=6``. Make copied and
patched the sources of the ECO again, because the bench had changed, and
found every layout stage up to date::

    make[1]: Nothing to be done for 'abstract-slice'.
    make[1]: Nothing to be done for 'views-cluster'.
    eco-slice: the ECO lock_lost changes no slice
    stamp: src.stamp changed
    eco: applying eco/lock_lost/bench.patch
    eco: applying eco/lock_lost/rtl.patch
    make[1]: Nothing to be done for 'views-eco'.

It took 71 minutes, beside the mutant draws of run mut-a1, and ended with
exit 0::

    SIGNOFF PASS hhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hhd_cluster-lock_lost: 30 passed; not applicable: antenna, rebuilt, faults, record

Every project script passed after them, and the hand-off set was written
(38 files with the manifest). The lock check passed at both levels, since
the locked limits stood beside the clone this time. ``runs/signoff.csv``
as these runs recorded it differs from before only in ``power_mw``
(slice 139.807 to 139.866 mW, top 601.096 to 601.064 mW), because the
workload run now also moves ``stat_sel``. It was committed as 74e994d, and
the clone moved to that commit for the release runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
     - Mutants, default draw
     - Bench simulation
   * - slice-s6
     - ``make signoff``, slice
     - PASS, 28 checks
     - 27 of 30, 19 of 20
     - 6.8 s, twelve runs
   * - eco-s2
     - ``make signoff``, ECO'd top
     - PASS, 30 checks
     - 29 of 30, 19 of 20
     - 35.6 s, eight runs
   * - slice-v2
     - ``signoff run signoff/hhd_slice.toml --release``
     - PASS, 29 checks, record included (31 minutes)
     - 27 of 30, 19 of 20
     - 6.3 s
   * - cluster-s5
     - ``make signoff-release-1.0``
     - PASS, 30 checks, record included (61 minutes)
     - 29 of 30, 19 of 20
     - 30.2 s, seven runs
   * - eco-v2
     - ``signoff run signoff/hhd_cluster_lock_lost.toml --release``
     - PASS, 31 checks, record and frozen included (33 minutes, alone)
     - 29 of 30, 19 of 20
     - 33.9 s, eight runs

The survivors of the default draws are those of release 1.0 (slice 6, 11,
29 and 96; top 14 and 94), whose reasons the verification guide gives.
Slack, power and every other figure equal those of slice-s5, eco-s1 and
cluster-s4, apart from the power noted above.

The first attempt at eco-v2 ran side by side with slice-v2, cluster-s5 and
other simulations, and was killed by the kernel after 14 minutes, when the
machine ran out of memory (a process of 11 GB)::

    Out of memory: Killed process 8234 (python3) total-vm:15417776kB, anon-rss:11212444kB

It left no verdict and counts as failed. It was run again alone with
``-j 8`` and passed::

    PASS  mutants      2 of 2 items passed, 1646 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hhd_cluster-lock_lost: 31 passed; not applicable: antenna, rebuilt, faults

slice-s7, eco-s3, slice-v3, eco-v3 and cluster-s6: the final benches
--------------------------------------------------------------------

The cluster bench changed again after these runs (commits 195d34a, 922f091
and 7ae1f3b, run record ``runs/mutant-draws.rst``), and the slice bench,
the RTL and the layouts did not. The same clone was moved to 7ae1f3b and ran
``make signoff SIGNOFF_JOBS=6``. Make copied and patched the sources of the
ECO again and found every layout stage up to date, as above. The slice's
sign-off run passed::

    SIGNOFF PASS hhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's sign-off run was killed by the kernel for want of memory, while
``make signoff-release-1.0`` and three mutant draws shared the machine::

    Out of memory: Killed process 29659 (python3) total-vm:16914860kB, anon-rss:12729528kB

It left no verdict, so ``ir-sum-eco`` and ``handoff-eco``, which read its
report, failed and the make ended with an error. The top's part of the
``signoff`` recipe was then run again with its own commands (the sign-off
run with ``--record`` at ``-j 4``, every project script, the port budgets
and the hand-off set), beside ``make signoff-release-1.0`` and
``slice-v3``, and ended with status 0::

    SIGNOFF PASS hhd_cluster-lock_lost: 30 passed; not applicable: antenna, rebuilt, faults, record
    handoff: build/handoff, 37 files and MANIFEST
    eco part status=0

``runs/signoff.csv`` as eco-s3 recorded it differs from before in two
figures of the top: ``bench_pair_rate_mpps`` 5602 to 5603 and ``power_mw``
601.064 to 598.808, because the workload run now closes one window of full
traffic sooner, and it was committed as 98a852a. The release run eco-v3
started before eco-s3 ended, and its record check read the copy that
eco-s3 had written (``5603, recorded as 5603``); the old copy lies within
the 2% that the check allows as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
     - Mutants, default draw
     - Bench simulation
   * - slice-s7
     - ``make signoff``, slice
     - PASS, 28 checks
     - 27 of 30, 19 of 20
     - 6.0 s, twelve runs
   * - eco-s3
     - the top's part of ``make signoff``, run again
     - PASS, 30 checks, lock and frozen included
     - 29 of 30, 19 of 20
     - 35.2 s, eight runs
   * - slice-v3
     - ``signoff run -j 3 --release signoff/hhd_slice.toml``
     - PASS, 29 checks, record included (35 minutes)
     - 27 of 30, 19 of 20
     - 8.3 s, beside two other sign-off runs
   * - cluster-s6
     - ``make signoff-release-1.0 SIGNOFF_JOBS=4``
     - PASS, 30 checks, record included (71 minutes)
     - 29 of 30, 19 of 20
     - 34.8 s, seven runs, beside two other sign-off runs
   * - eco-v3
     - ``signoff run -j 4 --release signoff/hhd_cluster_lock_lost.toml``
     - PASS, 31 checks, record, lock and frozen included (64 minutes)
     - 29 of 30, 19 of 20
     - 36.3 s, eight runs, beside other runs

The gate-level check ran the present benches on both netlists of each level
and passed: 24 entries at the slice, 16 on the ECO'd top and 14 on release
1.0's top. The survivors of the default draws are those of release 1.0
(slice 6, 11, 29 and 96; top 14 and 94). Slack, area and every other
figure equal those of slice-s6 and eco-s2, apart from the top's power.
