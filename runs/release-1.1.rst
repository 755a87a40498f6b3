eco-v1 and cluster-s4: release runs of release 1.1
==================================================

Both runs ran side by side, each with ``-j 7``, in the clean clone of
commit 4a53eca in which ``make signoff`` had made runs slice-s5 and eco-s1,
on the layouts of those runs, with ``signoff/pending`` empty and the
locked limits beside the clone. The only file that differed from the
commit was ``runs/signoff.csv``, as eco-s1 recorded it, and that file was
committed afterwards unchanged.

eco-v1 is ``signoff run signoff/hhd_cluster_lock_lost.toml --release`` on
the ECO'd top. It took 38 minutes.

::

    PASS  frozen       7 of 7 items passed, 231 s
    PASS  slack        66 of 66 items passed, 607 s
    PASS  mutants      2 of 2 items passed, 1942 s
    PASS  drc          3 of 3 items passed, 2280 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hhd_cluster-lock_lost: 31 passed; not applicable: antenna, rebuilt, faults

cluster-s4 is ``make signoff-release-1.0``, which found both levels of
release 1.0 up to date from that ``make signoff`` and ran the top's own
configuration ``signoff/hhd_cluster.toml`` on the rebuilt release 1.0
database, whose DEF is byte for byte that of cluster-s3.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hhd_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of cluster-s3 (setup +16.1 ps at SS, hold +7.0 ps
at FF, 29,957 synthesized cells), and the check ``record`` compared them
with the rows of cluster-s3 in ``runs/signoff.csv``. Every check of both
runs gave the verdict of eco-s1 and cluster-s3.
