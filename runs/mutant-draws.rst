Mutant draws with other seeds at both levels
============================================

The sign-off command draws 30 mutants over all modules and 20 more in
control logic from the text of each expression, and the bars (26 of 30 and
14 of 20) hold for the benches, not for one draw. Until now only the
default draw had been run at the slice, and the default draw of the top is
the one whose survivors were answered during closure. These runs draw
other seeds at both levels, before and after the bench changes that
followed, and then two seeds (5 and 6) that no test was written against.

Every draw is ``signoff run -j N CONFIG --only mutants --seed S --out
build/signoff/NAME``, with ``signoff/hhd_slice.toml`` for the slice and
``signoff/hhd_cluster_lock_lost.toml`` (the release 1.1 top, whose draw
also covers the slices' logic) for the top. The draw depends on the RTL
alone, so a seed gives the same mutants before and after. Run mut-b1 is
the draws on the benches of commit 7394b01 (the same bench files as
4a53eca; seeds 2 and 3 of the top ran on 4a53eca itself). Run mut-a1 is
the draws on the benches of commit 5d8c069. The default draws of mut-a1
are those of the sign-off runs slice-s6 and eco-s2 of ``make signoff`` on
a clean checkout of that commit.

Results
-------

"Caught" counts against the 30 and the 20. Proved and set-aside mutants
were replaced by the command and are not counted.

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Before (mut-b1): all, control
     - After (mut-a1): all, control
     - Proved or set aside (after)
     - Survived (after)
   * - slice
     - default
     - 27, 19 (slice-s5)
     - 27, 19 (slice-s6)
     - 2 proved, 1 proved
     - 3, 1
   * - slice
     - 2
     - 27, 20
     - 28, 20
     - 1 proved and 1 set aside, none
     - 2, 0
   * - slice
     - 3
     - 29, 18
     - 30, 19
     - 1 set aside, 1 proved
     - 0, 1
   * - slice
     - 4
     - 29, 18
     - 30, 18
     - none, none
     - 0, 2
   * - slice
     - 5
     - not drawn
     - 29, 20
     - none, 1 proved
     - 1, 0
   * - slice
     - 6
     - not drawn
     - 27, 20
     - 1 proved and 1 set aside, none
     - 3, 0
   * - top
     - default
     - 29, 19 (eco-s1)
     - see eco-s2 below
     -
     -
   * - top
     - 2
     - 22, 18, fail
     - 27, 19
     - none, 1 proved and 1 set aside
     - 3, 1
   * - top
     - 3
     - 20, 13, fail
     - 28, 16
     - 2 proved, none
     - 2, 4
   * - top
     - 4
     - 24, 12, fail
     - 29, 17
     - 1 set aside, none
     - 1, 3
   * - top
     - 5
     - not drawn
     - 25, 17, fail
     - 1 proved, 1 proved
     - 5, 3
   * - top
     - 6
     - not drawn
     - 22, 20, fail
     - 1 proved and 1 set aside, none
     - 8, 0

The draws of mut-a1 with seeds 2 to 4 give exactly the counts that the
survivors' reruns on the new bench had predicted (verification guide,
sections on sign-off mutants). Seeds 5 and 6 of the top miss the bar over
all modules, by one and by four. They are recorded as they came, and the
survivors below that a short run can reach are the next work for the
cluster bench.

::

    top, seed 5:  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    top, seed 6:  fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside)
    slice, seed 6: PASS  mutants      2 of 2 items passed, 674 s

Survivors after the bench changes
---------------------------------

The verification guide gives the reason for each survivor of the default
draws and of seeds 2 to 4, at the slice in its section on the port slice's
sign-off mutants and at the top in "Draws with other seeds". In short, at
the slice: a long counter (seed 2, 4), SRAM enables that act only with
``test_mode`` at 1 (seed 2, 7 and seed 3, 98), a reset value that an
invalid entry hides (seed 4, 100) and a register whose change reaches no
output (seed 4, 107). At the top: reset values that are reloaded or hidden
(seed 2, 13 and 21, seed 3, 1 and 100), terms that cannot change while they
are used (seed 2, 90, seed 3, 16 and 99, seed 4, 95 and 96), extra SRAM
reads whose data no output takes (seed 3, 108, seed 4, 99), a window count
that needs 256 windows (seed 3, 102), and two valid flops of one SRAM word
each (seed 2, 28 and seed 4, 1), which a short run can reach only with a
probe aimed at that word and which are not answered.

The survivors of seeds 5 and 6 were read from the draws' reports. Only
the reasons marked "read from the RTL" were worked out, and none was
proved.

.. list-table::
   :header-rows: 1

   * - Level, seed, mutant
     - Place and change
     - Reason, or what a test needs
   * - slice, 5, 22
     - hash: bit 0 of the byte 3 product of row 1 stuck at 1
     - reachable: it moves row 1's bucket of some keys, which shows with two
       keys that then share a bucket; not answered
   * - slice, 6, 2
     - statistics: bit 22 of the reports counter stuck at 0
     - long counter, 4 M reports
   * - slice, 6, 19
     - hash: bit 0 of the sampling threshold stuck at 1
     - reachable: it shows only with an even ``cfg_sample`` and a pair
       whose sample hash equals it; not answered
   * - slice, 6, 23
     - row 2: ``write_valid`` not reset
     - read from the RTL: in reset the row writes a zero word to address 0,
       which the reset valid flops hide afterwards
   * - top, 5, 5, and top, 6, 5 and 24
     - slice 2 row 0, slice 1 bit array and slice 1 row 3: the valid flops
       of one group not cleared by ``rst_n``
     - reachable: a core reset in mid-traffic and then a key on a stale
       word of that group; not answered
   * - top, 5, 13
     - slice 2: the reports counter not cleared by ``rst_n``
     - reachable: counter 6 of slice 2 read after a core reset that
       followed reports; not answered
   * - top, 5, 14
     - parser reset synchronizer: first stage not reset
     - not worked out: ``rst_parser_n`` then ends one ``clk_parser`` cycle
       sooner, and whether the interface specification fixes that cycle
       was not checked
   * - top, 5, 15, and top, 6, 12
     - test mode select of the parser clock, and of ingress 0's parser
       reset synchronizer
     - not worked out: both act only with ``test_mode`` at 1
   * - top, 5, 24
     - slice 3, entry 31, row 5: bit 7 of the index compare stuck at 1
     - reachable: the tables run replaces entries 0 to 30 only; not
       answered
   * - top, 5, 90
     - slice 1 recovery: the count of owed ``rep_last`` beats steps by 2
     - reachable in principle: the slice bench catches the like mutant
       with a hold over two window ends, which the cluster bench does not
       make; not answered
   * - top, 5, 92
     - slice 3, entry 26, row 2: the same-index term stuck at 1
     - reachable: a flip in the cycle after the entry is written; not
       answered
   * - top, 5, 93
     - register port: the agreement term of a launch stuck at 1
     - not worked out
   * - top, 6, 6
     - hash: bit 9 of a row index sum inverted
     - read from the RTL: the sum is cut to 9 bits, so bit 9 reaches
       nothing
   * - top, 6, 7
     - merge: one place's low key compare stuck at 1
     - reachable: reports with equal estimates, slice and high key half
       at that place; not answered
   * - top, 6, 13
     - PLL control: bit 4 of ``PLL_DIV_INT`` stuck at 0 when written
     - reachable: a write with bit 4 set and a read back; not answered
   * - top, 6, 14
     - slice 0, entry 6, row 2: the value's clock gate on the inverted
       clock
     - reachable in principle: the value changes half a cycle early; not
       answered
   * - top, 6, 28
     - slice 1 bit array: one word of group 16 never valid
     - reachable: a key on that word; not answered

Bench time
----------

The sign-off command reports the simulation time of all runs together as
``rtl_simulation_s``. The limit is 40 s.

.. list-table::
   :header-rows: 1

   * - Bench
     - Before
     - After
   * - slice (eleven runs, then twelve)
     - 5.7 s (slice-s5)
     - 6.8 s (slice-s6)
   * - top, release 1.1 (eight runs)
     - 42.5 s in eco-s1, under load; 35.4 s at a load of 2.5 to 4
     - see eco-s2; 35.3 s at a load of 2.5 to 4

The figures at a load of 2.5 to 4 come from the bench check alone on the
old and the new bench, run back to back. The figure of eco-s1 was taken
while ``make signoff`` ran other work beside it, and shows how far the
load moves the sum. The second reset sweep run (seed 6) was dropped,
because it repeats the sweeps of seed 4 at other clock phases, and the
tables run took its place.

Not checked
-----------

Seeds 5 and 6 are below the bar at the top, so the bars do not yet hold on
every draw there. No proof was run on the survivors that are said to reach
no output. The draws of mut-b1 and mut-a1 ran side by side with other work,
so their times are not comparable.
