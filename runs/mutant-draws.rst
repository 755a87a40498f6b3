Mutant draws with other seeds at both levels
============================================

The sign-off command draws 30 mutants over all modules and 20 more in
control logic from the text of each expression, and the bars (26 of 30 and
14 of 20) hold for the benches, not for one draw. Until now only the
default draw had been run at the slice, and the default draw of the top is
the one whose survivors were answered during closure. These runs draw
other seeds at both levels, before and after the bench changes that
followed, and then two seeds (5 and 6) that no test was written against.
The section "After the checks for seeds 5 and 6" records the draws of the
top on the cluster benches that followed (runs mut-a2 to mut-a4), each
with a new seed that no test had been written against when it was drawn.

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
       nothing. This reading is wrong: the index is bits 16 to 8 of the
       sum, so the inverted operand bit moves every key's row 5 index by 2
       (see mut-a4 below)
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

After the checks for seeds 5 and 6
----------------------------------

The cluster bench was then changed three times, each time for survivors of
a draw of the top, and after each change a seed that no test had yet been
written against was drawn. The slice bench did not change, so its draws of
mut-a1 stand.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench (commit)
     - What the change added
     - Seeds drawn
   * - mut-a2
     - 195d34a
     - checks for the reachable survivors of seeds 5 and 6: a bitmap sweep
       around ``rst_n`` in mid-traffic, all 32 slice counters read after
       ``rst_n``, a divider read-back, descriptors of odd parity in a second
       scan entry, falling replacing keys and flips at 1.0 in the third
       tables window
     - 7 and 8
   * - mut-a3
     - 922f091
     - pairs at the edges of the sampling threshold in the settings run and
       after ``rst_n`` in the resets run, for survivors 13 and 104 of seed 8
     - 5, 6 and 9
   * - mut-a4
     - 7ae1f3b
     - one window length checked exactly between the packet headers of two
       empty windows in the parity run, for survivor 16 of seed 9
     - 2 to 10; default draw in eco-s3

Each draw is ``signoff run -j N signoff/hhd_cluster_lock_lost.toml --only
mutants --seed S --out build/signoff/NAME``, with N = 4 in mut-a2 and 3 in
mut-a3 and mut-a4, two or three draws side by side with other runs.

.. list-table::
   :header-rows: 1

   * - Seed
     - mut-a1 (5d8c069)
     - mut-a2 (195d34a)
     - mut-a3 (922f091)
     - mut-a4 (7ae1f3b)
     - Survived in mut-a4, all and control
   * - 2
     - 27, 19
     -
     -
     - 27, 19
     - 3, 1
   * - 3
     - 28, 16
     -
     -
     - 27, 16
     - 3, 4
   * - 4
     - 29, 17
     -
     -
     - 29, 17
     - 1, 3
   * - 5
     - 25, 17, fail
     -
     - 27, 18
     - 27, 18
     - 3, 2
   * - 6
     - 22, 20, fail
     -
     - 26, 20
     - 26, 20
     - 4, 0
   * - 7
     -
     - 28, 18, first draw
     -
     - 28, 18
     - 2, 2
   * - 8
     -
     - 24, 15, fail, first draw
     -
     - 25, 16, fail
     - 5, 4
   * - 9
     -
     -
     - 22, 19, fail, first draw
     - 23, 19, fail
     - 7, 1
   * - 10
     -
     -
     -
     - 26, 19, first draw
     - 4, 1
   * - default
     - 29, 19 (eco-s2)
     -
     -
     - 29, 19 (eco-s3)
     - 1, 1 (14 and 94)

"First draw" marks the draw of a seed that no test had been written
against. Of those four, seeds 7 and 10 met both bars and seeds 8 and 9
missed the bar over all modules. Every draw met the bar of 14 of 20 in
control logic. On the final bench (mut-a4) seeds 2 to 7 and 10 meet both
bars, and seeds 8 and 9 miss the bar over all modules, by one and by three.

Two mutants that mut-a1 caught survive in mut-a4: 24 of seed 3 (one word of
group 7 of row 5 in slice 2 never valid) and 30 of seed 5 (a bit of one
word's index compare in group 0 of row 0 in slice 0). Both sit in one word
of a sketch row and were caught only by the random traffic of the settings
run, whose sampled pairs changed with the new ``CFG_SAMPLE`` values. The
verification guide describes this way of losing a catch.

::

    top, seed 8:  fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    top, seed 9:  fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
    top, seed 10: all pass 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)

Survivors of the final bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every survivor of mut-a4 was read from its draw's report. The reasons marked
"read from the RTL" were worked out from the RTL and none was proved; those
marked "not worked out" were not. A survivor in one copy of a repeated
structure is reachable by a probe aimed at that copy, and is not answered,
for the reason the next paragraphs give.

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Place and change
     - Reason
   * - 7, 106; 8, 5; 9, 4; 10, 8; 10, 11
     - a bit of ingress 0's or 3's overflow count (bits 11 and 23), of
       slice 0's lost count (bit 16), of slice 2's shown pair count (bit 20)
       and of ingress 2's synchronized overflow count (bit 25)
     - long counters: 2,048 to 33 M events in one window or run
   * - 2, 13; 2, 21; 3, 1; 3, 100; 9, 95
     - reset values of the weight's zero count and of table values of
       entries 20, 21, 30 and 19
     - read from the RTL: the zero count is loaded in every cycle before a
       pair reaches it. A table value's reset value feeds only the entry's
       minimum in search stage 1, where the entry's other rows still hold
       0 until a capture loads all rows together (as for survivor 94 in the
       verification guide)
   * - 2, 90; 3, 99; 4, 95; 4, 96; 5, 93
     - register port: terms of the launch and relaunch and of the statistics
       select
     - terms that cannot change while they are used (verification guide,
       "Draws with other seeds")
   * - 3, 102; 3, 108; 4, 99
     - bit 8 of the merge's window number; an extra bit-array SRAM read; an
       extra report-queue SRAM read
     - 256 windows; reads whose data no output takes
   * - 5, 14; 9, 11; 10, 16
     - a stage of the parser reset synchronizer not reset; the first stage
       of the core reset pipeline stuck at 1
     - read from the RTL: the domain leaves reset one cycle sooner. The
       specification does not fix the first ``clk_parser`` cycle after
       ``rst_parser_n`` in which a descriptor is taken, and the core's
       release crosses from ``clk_reg`` to ``clk_core``, so no core cycle
       of it is fixed at the ports
   * - 3, 16; 6, 12; 7, 16; 10, 93
     - ``test_mode`` terms of reset selects and of a row SRAM's read enable
     - act only with ``test_mode`` at 1. 6, 12 is read from the RTL (the
       synchronizer's input is then held at 1 and both selects give 1); the
       others are not worked out
   * - 5, 90
     - slice 1 recovery: the count of owed last beats steps by 2
     - no run: it needs the merge to hold ``rep_ready`` at 0 for a whole
       window
   * - 9, 10
     - slice 2: bit 5 of row 3's index inverted on its way to the row
     - read from the RTL: every key's row 3 index changes alike, in a word
       bit, so keys share buckets and words exactly as before
   * - 9, 30
     - slice 1: entry 18's term of the full-table test stuck at 1
     - read from the RTL: entries fill in order and empty together at the
       marker, so entry 18 is empty only while entries 19 to 31 are
   * - 8, 108
     - merge: bit 1 of the last grant cleared when a window's reports are
       all in
     - not worked out: the next window's arbitration starts at another
       slice
   * - 8, 90
     - slice 2: the sampling threshold loaded in every cycle instead of with
       the marker
     - reachable: a pair within two cycles of the marker whose sample hash
       lies between the old and new thresholds; not answered
   * - 9, 3
     - slice 1: bit 12 of row 6's value stuck at 0 in the capture compare
     - reachable: a flip whose row 6 value lies between 256.0 and 256.0
       plus the capture threshold, with the other rows at or above it; not
       answered
   * - 6, 6
     - slice 3: bit 9 of a partial sum of row 5's index inverted
     - reachable: every key's row 5 index moves by 2, which shows only
       where a bucket shared on purpose parts or two keys 4 buckets apart
       meet, in a key's only minimum row; not answered
   * - 2, 28; 3, 24; 4, 1; 5, 5; 5, 30; 6, 24; 7, 21; 8, 21; 8, 25; 9, 6;
       7, 103; 8, 109
     - valid flops of one word or group of a sketch row: not cleared by
       ``rst_n``, never set, set by another word's write, or the group never
       clocked
     - copies: 128 words of 7 rows in 4 slices; not answered
   * - 6, 14; 8, 22; 8, 27; 9, 24; 10, 23; 8, 107
     - one candidate table entry and row: the value register's clock on the
       falling edge, bit 8 of a value stuck at 1, bit 14 of a value lost,
       bit 2 of one pair compare of the entry's minimum, bit 1 of a stored
       index stuck at 0, the value's clock never enabled
     - copies: 32 entries of 7 rows in 4 slices; not answered (8, 27 also
       needs a value of 1,024.0)

An estimate is the minimum over seven rows, so a row that reads too high
shows only in a key whose only minimum lies in that row. A probe that
makes one row the only minimum needs a partner key in each of the six
other rows, and in the first window after ``rst_n``, the only window in
which a valid flop that kept its value across the reset shows, the
thresholds are the reset values, so a probe needs about 60 flips to be
counted. One probe for each of the 3,584 words of the sketch rows, or for
each of the 896 values of the candidate tables, is far beyond the 40 s that
the bench may take; the tables run probes one word group per row and slice
and one row of each entry. A short run aimed at one copy reaches any one of
these survivors, and each draw may hit another copy.

The draws of seeds 8 and 9 therefore stay below the bar on the final
bench. Of seed 8's five survivors over all modules one is a long counter
and four are copies; of seed 9's seven, one is a long counter (4), two
change no output by a reading of the RTL (10, 30), one changes a cycle that
the specification does not fix (11), two are copies (6, 24) and one needs
a flip with a row value above 256.0 (3).

Bench time
----------

The sign-off command reports the simulation time of all runs together as
``rtl_simulation_s``. The limit is 40 s.

.. list-table::
   :header-rows: 1

   * - Bench
     - Before
     - After mut-a1
     - Final (7ae1f3b)
   * - slice (eleven runs, then twelve)
     - 5.7 s (slice-s5)
     - 6.8 s (slice-s6)
     - 6.0 s (slice-s7); 8.3 s in slice-v3, beside two other sign-off runs
   * - top, release 1.1 (eight runs)
     - 42.5 s in eco-s1, under load; 35.4 s at a load of 2.5 to 4
     - 35.6 s (eco-s2); 35.3 s at a load of 2.5 to 4
     - 35.2 s (eco-s3); 36.3 s in eco-v3, beside other runs
   * - top, release 1.0 (seven runs)
     - 30.2 s (cluster-s5)
     -
     - 34.8 s (cluster-s6), beside two other sign-off runs

The figures at a load of 2.5 to 4 come from the bench check alone on the
old and the new bench, run back to back. The figure of eco-s1 was taken
while ``make signoff`` ran other work beside it, and shows how far the
load moves the sum. The second reset sweep run (seed 6) was dropped,
because it repeats the sweeps of seed 4 at other clock phases, and the
tables run took its place.

The checks added after mut-a1 cost about 1 s of the top's eight runs. The
second full window of the workload run, the counter read after the reset
into bypass in the modes run, one period check and 200 random
``clk_parser`` cycles of the resets run were dropped for them, since other
runs make the same checks (verification guide, "Simulation time"). The exact
window length adds about 5 us of simulated time to the parity run, 0.8 s
of wall time when measured beside other work, and the threshold edges
take no time that the measurements resolve.

Not checked
-----------

Seeds 8 and 9 are below the bar at the top on the final bench, so the bars
do not hold on every draw there. No proof was run on the survivors that are
said to reach no output, and the reasons marked "not worked out" were not
studied. The draws of mut-a1 to mut-a4 ran side by side with other work,
so their times are not comparable. The slice was not drawn with seeds 7 to
10, because its bench did not change after mut-a1.
