Candidate table and recovery
============================

The candidate table (``hhd_candidates``) keeps up to 32 sources of the
current window with their bucket indexes and bucket values. At each window
boundary it hands a frozen copy to recovery (``hhd_recovery``), which sends
the heavy keys on the report port while the table fills again. The
statistics unit (``hhd_slice_stats``) counts the events of both. The rules
for captures, replacements and reports are in the sections Candidates,
Recovery and Statistics of the Gorgona-HHD interface specification.

Cycles below are numbered as in the slice pipeline, where a flip is at the
table's input in cycle 10 after its pair was at the pins.

Table pipeline
--------------

A flip spends two cycles in the table. The flip inputs must come straight
from registers, as they do in the slice, because the match cycle compares
them with every entry.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 10
     - match
     - flip key against the 32 held keys, each row index against the same
       row of every entry, every new value against the capture threshold,
       key and indexes against the flip one cycle ahead
   * - 11
     - table
     - held or candidate, capture into the first free entry, replacement or
       loss, row updates of held entries, all written at the end of the cycle
   * - 12
     - strobes
     - ``capture_strobe``, ``replace_strobe``, ``lost_strobe`` and
       ``table_marker`` of the cycle 11 decisions

Cycle 11 is the cycle that the interface specification counts "at the
table". The matches of cycle 10 see the table before the previous flip was
written, so the table stage corrects them for the one entry that was written
in the cycle before. That entry now holds the previous flip's key and
indexes, which cycle 10 compared with the flip directly. After a marker the
early key matches are dropped, because the table was emptied.

Entries are filled from entry 0 and are freed only by the window boundary,
so the valid entries always form an unbroken run from entry 0. The first
free entry is the first one after that run.

Victim search
-------------

The search runs every cycle on the table registers and takes three
stages, so the table stage of cycle ``t`` sees the table as it stood at the
end of cycle ``t - 4``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - ``t - 3``
     - search 1
     - minimum of each entry, with the rows compared in pairs and then the
       pair minimums all against all
   * - ``t - 2``
     - search 2
     - smallest of each group of 8 entries, with the entries compared in
       pairs and then the four pair winners all against all
   * - ``t - 1``
     - search 3
     - smallest of the four groups, decoded to one entry
   * - ``t``
     - table
     - each new value of the flip against the victim's minimum

Every comparison keeps the lower entry on a tie, which gives the lowest
index among equal minimums. The search looks at all 32 entries without
their valid bits. This is safe because a replacement needs a full table and
no capture, replacement or window change in the three cycles before, so the
entries searched four cycles earlier are the entries held now.

Frozen copy and thresholds
--------------------------

The frozen copy holds each entry's key and its estimate, the minimum of its
row values. It keeps no row values, because an entry is heavy exactly when
its minimum reaches the report threshold. The keys and the valid entries
are copied at the end of the marker's table cycle (cycle 11). The minimums
are copied one cycle later from search stage 1, which then holds the
minimums of the table as the old window left it.

``cfg_capture`` is taken into the table's copy when the marker is in the
match cycle, and the marker's own flip is compared with the port value. For
``cfg_report`` the table keeps the active window's value. One cycle after
the marker's table cycle, the active value moves into the frozen copy and
the port value becomes active, so each window is judged with its own
threshold. Both copies load from their ports during reset, because the
first window after reset starts without a marker.

Recovery interface
------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Timing
   * - ``frozen_ready``
     - table to recovery
     - 1 for one cycle when a new copy is complete, in cycle 13 for a marker
       at the input in cycle 10
   * - ``frozen_select``
     - recovery to table
     - entry to read, from a register in recovery
   * - ``frozen_heavy``, ``frozen_key``, ``frozen_estimate``
     - table to recovery
     - the entry selected in the cycle before, from registers

The readout shown in the ``frozen_ready`` cycle mixes the old and new copies
and must be ignored. ``frozen_heavy`` is 0 for an entry that was not valid.

Recovery walk
-------------

While idle, recovery presents entry 0, so entry 0 of a new copy is read in
the ``frozen_ready`` cycle. The walk then reads one entry per cycle and
passes each heavy entry to the output stage. An entry that the output stage
cannot take is read again, which costs two cycles. After entry 31, one beat
with ``rep_last`` ends the window.

With ``rep_ready`` held at 1 and all 32 entries heavy, the last beat is on
the pins 34 cycles after ``frozen_ready``. That is cycle 47 after the marker
pair was at the slice pins, against the 64 cycles of the specification.

The output stage is the report port's pin registers with a one-beat skid
buffer. ``rep_ready`` selects between holding the pin registers, loading
them from the skid and loading them from the walk, and it feeds the two
strobe registers. The walk itself sees only the skid's full flag, which is
registered. A standard valid/ready port needs this, because a beat that
moved in one cycle must not be shown again in the next. You must therefore
budget ``rep_ready`` for one or two gates in front of about 100 register
inputs.

New copy during a walk
~~~~~~~~~~~~~~~~~~~~~~

This cannot happen with the specification's window lengths, but it is
defined. A ``frozen_ready`` that arrives while a walk is under way stops the
walk. Beats already in the output stage still go out, then one ``rep_last``
ends the old window, and the walk starts again at entry 0 of the new copy.
The old window's remaining entries are lost, because the new copy has
replaced them. Owed last beats are counted in two bits, so every window
keeps its single ``rep_last`` while no more than three are owed.

Statistics
----------

.. list-table::
   :header-rows: 1

   * - ``stat_sel``
     - Events
     - Copied and cleared by
   * - 0, 1
     - ``pair_strobe``, ``sample_strobe``
     - ``hash_marker`` (cycle 4)
   * - 2
     - ``flip_strobe``
     - ``bitarray_marker`` (cycle 7)
   * - 3, 4, 5
     - ``capture_strobe``, ``replace_strobe``, ``lost_strobe``
     - ``table_marker`` (cycle 12)
   * - 6
     - ``report_strobe``
     - ``recovery_done``
   * - 7
     - ``hash_marker``
     - not cleared

An event in the cycle of its marker counts in the new window.
``report_strobe`` and ``recovery_done`` are 1 in the cycle after a report
beat or the last beat moved at the pins. ``stat_sel`` is registered in the
statistics unit and ``stat_value`` comes from a register, 2 cycles after
``stat_sel``.

Clock gating
------------

Every gate is an ``hhd_clock_gate`` with ``scan_en`` as its test enable.
Each enable includes the reset, so the synchronous reset reaches the gated
registers.

.. list-table::
   :header-rows: 1

   * - Register group
     - Gates
     - Enabled by
   * - key and indexes of one entry
     - 32
     - a capture or replacement into the entry
   * - one row value of one entry
     - 32 x ``ROWS``
     - a capture or replacement into the entry, or a flip with the same
       index in that row
   * - frozen keys and valid entries
     - 1
     - the marker in the table cycle
   * - frozen minimums and report thresholds
     - 1
     - ``table_marker``
   * - shown statistics
     - 4
     - the counters' markers and ``recovery_done``

Trial synthesis
---------------

Each unit was synthesized alone with the slow corner libraries of the
three threshold voltages, the flow's excluded cells, a clock of 0.672 ns
with 20 ps uncertainty, a 5% late derate and 120 ps on every port. It was
run again at 0.600 ns without the SLVT libraries to show the margin. The
timing figures are the synthesis estimate of the layout, not a placed
result.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``ROWS``
     - Cells
     - Registers
     - Clock gates
     - Clock met in the estimate
   * - ``hhd_candidates``
     - 6
     - 30,032
     - 8,613
     - 226
     - 0.672 ns, and 0.600 ns without SLVT cells
   * - ``hhd_candidates``
     - 7
     - 34,629
     - 9,471
     - 258
     - 0.672 ns, and 0.600 ns without SLVT cells
   * - ``hhd_recovery``
     -
     - 402
     - 117
     - 0
     - 0.672 ns, and 0.600 ns without SLVT cells
   * - ``hhd_slice_stats``
     -
     - 1,753
     - 515
     - 4
     - 0.672 ns, and 0.600 ns without SLVT cells

The slowest paths of the table run through search stages 1 and 2, each two
compare levels and two selects, and from ``frozen_select`` through the
readout multiplexer. At 0.672 ns synthesis stops sizing up once the clock
is met, so every run shows only a few picoseconds of slack. It took 14% SLVT
cells for ``ROWS`` = 6 and 19% for ``ROWS`` = 7. The reset input reaches every
register of the table (about 9,000), so it needs a buffer tree or register
copies in layout.

Unit testbenches
----------------

.. list-table::
   :header-rows: 1

   * - Bench
     - What it checks
   * - ``hhd_candidates_tb``
     - a model of rules 1 to 5 against every strobe and every frozen entry,
       with 40 heavy sources and the largest last, candidates 1, 2, 3 and 4
       cycles after a replacement, an evicted key that flips again at once,
       back-to-back flips of one key, a held entry updated through shared
       buckets, flips and threshold changes around the marker, and twelve
       windows of random traffic with heavy bucket sharing
   * - ``hhd_recovery_tb``
     - order and content of the beats, the beat held while ``rep_ready`` is
       0, the last beat 34 cycles after ``frozen_ready``, a window with no
       heavy entry, a new copy while the walk or the last beat waits, and
       200 copies at random spacing with random stalls
   * - ``hhd_slice_stats_tb``
     - all eight counters against a model over 20,000 cycles of random
       events and markers, and the reset

The candidate bench takes ``ROWS`` as a parameter (7 by default) and was run
with 3, 6 and 7. Each bench was also run on copies of the RTL with one rule
broken, and failed on each. The 32-bit wrap of the counters is not
simulated.
