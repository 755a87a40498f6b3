Gorgona-HHD verification guide
==============================

Port slice testbench
--------------------

The port slice testbench (``tb/hhd_slice_tb.sv``) holds one ``hhd_slice`` as
``dut`` with its default parameters and drives it at its pins only. In every
cycle it steps the reference model of ``tb/hhd_model_pkg.sv`` with the values
that the pins see, compares every report beat with the model and
``stat_value`` with the model's counters in every cycle, and checks the
report handshake. Both were written from the sections "Clocks and resets"
and "Port slice" of the interface specification, without reference to the
RTL, so the bench runs unchanged on netlists.

Running it
~~~~~~~~~~

Run ``tb/run_slice.sh`` from anywhere in the checkout. It builds the bench
once with Verilator in ``build/tb_slice/``, taking the clock gate cell from
the kit at build time, and runs each of the twelve entries of its run list with
``+period_ns=0.672`` added last, as sign-off does. It prints one ``PASS`` or
``FAIL`` line per run with the figures that the run printed, ends with
``N passed, N failed`` and exits with a nonzero status when a run fails. The
logs are in ``build/tb_slice/logs/``. To repeat one run, call the built bench
from the root of the checkout, for example
``build/tb_slice/obj/hhd_slice_tb +verilator+error+limit+1000 +test=boundary +period_ns=0.672``.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``workload``
     - the run to make (see the table of runs)
   * - ``+seed=N``
     - 1
     - seed of the bench's own random numbers
   * - ``+stalls``
     - off
     - random stalls on ``rep_ready``
   * - ``+period_ns=T``
     - 0.672
     - clock period
   * - ``+watchdog=N``
     - 60000
     - cycles after which the run fails

The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``, and each mismatch
is also an ``$error`` that gives the cycle, the expected and the actual
value. The script passes ``+verilator+error+limit+1000`` so that a run goes on
after the first mismatch. Without it Verilator stops at the first
``$error``, which still fails the run. For the simulator of ``tools/``, give
it ``build/tb_slice/icg_cell.v``, which the script writes, with the files of
``tb/hhd_slice_tb.f``.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=workload``
     - A pair in every cycle for five windows of 2,048 cycles, with eight
       heavy hosts among 2,048 light ones and one pair per window whose
       sampling hash is ``0xFFFF`` (m2). Prints ``FIGURE pair_rate_mpps N``,
       the pairs processed per microsecond from the first to the last pair
       accepted, and fails when counter 0 summed over the windows differs
       from the pairs offered (m3).
   * - ``+test=settings +seed=1``, ``+test=settings +seed=2 +stalls``
     - New ``cfg_sample``, ``cfg_capture`` and ``cfg_report`` in every tick
       cycle of eight windows (R7, S3). ``cfg_report`` falls from 128.0 to
       32.0 and then rises to 200.0, and the run fails unless some entry
       would be judged otherwise with the next window's threshold. From the
       fourth window ``cfg_sample`` is the hash of a pair that is sent.
   * - ``+test=estimates``
     - Hosts of 10, 100, 300 and 1,000 sampled destinations, each on a
       bitmap and buckets of its own, at ``cfg_sample`` ``0xFFFF`` and
       ``0x3FFF`` (R1). Then a host whose bucket in every row is shared by
       fifteen full bitmaps, which must report ``0xFFFF``.
   * - ``+test=boundary``
     - 28 window ticks 1, 2 or 3 cycles behind a flip to the same bitmap,
       to the same bucket in every row, or to the same word in another lane
       of each row, with pairs to the same places in the first cycles of the
       new window (R2). Capture and report thresholds of 1.0 show every
       entry of every window.
   * - ``+test=replace``
     - 40 heavy hosts and the largest one last, which must be reported
       (R3), then 32 low hosts against eight rising ones. The run fails
       unless candidates come 1, 2, 3 and 4 cycles after a replacement, some
       are lost to the search and to the victim's minimum, and some victims
       grow during the search (S4). Then 64 windows in which the flip just
       after the marker carries the key of old entry 0, 1 and so on to 31,
       first behind a marker whose pair is captured and then behind one whose
       pair is not sampled.
   * - ``+test=subnet``
     - The 256 hosts of one /24 with 10 destinations each at ``cfg_report``
       200.0, at capture thresholds of 48.0 and 8.0, none reported (S1).
       Then two hosts on one bitmap with the same 150 destinations, both
       reported (S2).
   * - ``+test=rows``
     - Every SRAM word of every row read first in a window while it still
       holds the value of the window before, once after a marker and once
       after a reset. Each of the 28 hosts of a window owns its bucket in one
       row, and a key of one flip shares each of its other buckets, so the
       host's estimate is the value of that row alone. Each marker window
       starts with a host's first flip 1, 2 or 3 cycles behind a pair of the
       same key, on each row in turn. The run fails unless every host is
       counted by its own row alone.
   * - ``+test=entries``
     - Fourteen windows of 32 hosts. In window ``w`` host ``e`` owns its
       bucket in row ``(e + w) % 7`` and a key of one flip raises each of its
       other buckets, so every entry reports a value of each row alone, at
       3.0 and at 6.125. Host ``e`` is captured into entry ``e`` by its
       second last flip, and its last flip follows in the next cycle. The run
       fails unless all 448 hosts are captured in entry order and counted by
       their own row alone.
   * - ``+test=stalls +seed=3 +stalls``
     - Random traffic with up to 32 reports a window and ``rep_ready`` stalls
       of 1 to 180 cycles. Then nine walks are cut short, against the rule
       that a window's beats are taken before the next window ends.
       ``rep_ready`` is held at 0 from the end of one window until 100 cycles
       into the window after next, then over two window ends, and then six
       times until 0 to 15 cycles before the next window ends, so that the
       end cuts a walk that is sending. The run fails unless all nine walks
       are still under way when the next window ends and six are cut after
       some but not all of their reports, and when the second window of the
       double hold sends a report.
   * - ``+test=reset +seed=4 +stalls``
     - Resets of 6 and 8 cycles in mid-window and while reports go out, with
       pairs offered during the reset and in the first cycle after it, and a
       reset at capture and report thresholds of 0.
   * - ``+test=reset +seed=5 +verilator+rand+reset+2``
     - The same from random register and memory contents.

The bench checks ``stat_value`` in every cycle of every run, from the third
cycle after each reset. It expects the counter that ``stat_sel``
selected 2 cycles before, with its old figure up to the cycle that the
statistics section of the interface specification gives and its new figure
from then on. Counter 6 takes the number of reports that moved since the
previous ``rep_last``. ``stat_sel`` changes at random in every cycle,
except that at each tick one counter is held across the boundary, the next
of the eight at each tick, and that 128 cycles after each tick all eight are
read in order for the log.

How the model follows the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The class ``hhd_slice_model`` keeps the bit array, the rows, the candidate
table with its frozen copy and the counters. It decides every candidate rule
on the arrival cycles of the pairs, as the specification allows, and keeps
the victim search results of the last four cycles. The cluster model uses
four of these.

.. list-table::
   :header-rows: 1

   * - Member
     - Use
   * - ``new(rows)``
     - a model with ``rows`` sketch rows
   * - ``reset()``
     - call in every cycle in which ``rst_n`` is 0
   * - ``step(...)``
     - call in every other cycle with ``pair_valid``, ``pair_src``,
       ``pair_dst``, ``win_tick`` and the three settings at the pins
   * - ``expected``
     - expected beats in order, each with its window number (0 is the first
       window after reset)
   * - ``history``, ``window_reports``, ``window_captures``
     - every expected beat, and the reports and captures of each ended
       window
   * - ``stat(sel)``
     - a counter once the last boundary has passed the whole slice
   * - ``first_pair_cycle``
     - the cycle of each window's first pair

The hash functions are package functions, so a run can pick keys that share
a bitmap, a bucket or a word before it sends them. For a host on a bitmap
and buckets of its own the estimates run also checks the report against the
weights alone. With ``b`` bits set, the report must equal the sum of
``floor(1024 / z)`` over the flips and lie between
``64 * ln(65 / (65 - b)) - b / 16`` and ``64 * ln(64 / (64 - b))``, and a
full bitmap reads ``0x12DD`` (301.8125).

Timing that the bench assumes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The first window after reset runs with the settings on the pins. The bench
  drives the register reset values (``0xFFFF``, ``0x0300``, ``0x0800``)
  during reset and until the first tick, except in the rows run, which
  drives capture and report thresholds of ``0x0030``, and in the last reset
  of the reset runs, which drives 0 for both.
- A reset lasts 6 cycles or more, the shortest core reset that the
  specification's 40 ns gives in bypass. A beat that moves while ``rst_n``
  is 0 must still be the next expected beat, and beats not sent by then are
  dropped from the model.
- Windows are 256 cycles or longer, and ``rep_ready`` is held at 1 in the
  last 96 cycles of every window, so the reports of a window are taken
  before the next one ends. The exceptions are the nine walks that the
  stalls run cuts short.
- A walk cut short sends the first reports of its walk and then its
  ``rep_last``, ahead of every beat of the next window. How many reports
  that is depends on where the walk stood when the next window ended, which
  the pins do not show, and on how many beats the slice holds behind its
  port, which the specification does not give. With ``rep_ready`` held at 0
  the slice sends two, the beat at the port and one more. The bench
  therefore accepts any number of reports, requires that they are the first
  ones of the walk in order, and expects that number in counter 6. A walk
  that starts while the port holds a beat of an earlier walk cut short, and
  is itself cut short before that beat moves, sends no report.
- Every counter reads 0 from a reset until the first tick.
- With ``rep_ready`` held at 1, ``rep_last`` must move at most 64 cycles
  after the cycle in which the next window's first pair is at the pins.

Results
~~~~~~~

The bench check of the sign-off command passed all twelve runs on the
working tree that follows commit 7394b01, with 7.1 s of simulation for the
twelve runs together, build excluded. The eleven runs of 7394b01 took 6.4 s
in the same check, run just before it on the same machine under the same
load (a load average of about 5 on 15 cores), so the 40 s limit of sign-off
leaves a wide margin. The wall times below come from those two checks. The
simulator of ``tools/`` ran the ten runs of commit 143e80a in four states,
the last one without the random start, and all passed. It has not run the
rows, entries and stalls runs of this bench or the longer replace and reset
runs yet. Every run offers a pair in the first cycle after each reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Beats checked
     - Cycles of ``stat_value`` checked
     - Wall time, 7394b01
     - Wall time
   * - workload
     - pass, ``pair_rate_mpps`` 1488.2
     - 23
     - 10,377
     - 0.38 s
     - 0.27 s
   * - settings, seed 1
     - pass
     - 16
     - 9,516
     - 0.19 s
     - 0.25 s
   * - settings, seed 2, stalls
     - pass
     - 16
     - 9,252
     - 0.19 s
     - 0.23 s
   * - estimates
     - pass
     - 12
     - 10,745
     - 3.71 s
     - 3.90 s
   * - boundary
     - pass
     - 466
     - 7,677
     - 0.28 s
     - 0.36 s
   * - replace
     - pass
     - 2,155
     - 20,605
     - 0.43 s
     - 0.55 s
   * - subnet
     - pass
     - 6
     - 6,577
     - 0.19 s
     - 0.21 s
   * - rows
     - pass, 1,820 of 1,820 hosts counted alone
     - 1,885
     - 27,718
     - 0.70 s
     - 0.73 s
   * - entries
     - pass, 448 of 448 hosts counted alone in their entries
     - 463
     - 5,578
     - (new)
     - 0.21 s
   * - stalls, seed 3
     - pass, 8 of 9 walks cut after some of their reports
     - 428
     - 12,681
     - 0.23 s
     - 0.27 s
   * - reset, seed 4, stalls
     - pass
     - 43
     - 3,522
     - 0.07 s
     - 0.11 s
   * - reset, seed 5, random start
     - pass
     - 43
     - 3,633
     - 0.07 s
     - 0.08 s
   * - all runs
     - pass
     - 5,556
     - 127,881
     - 6.4 s
     - 7.1 s

``rep_last`` left 47 cycles after the next window's first pair in every run
without stalls. An earlier RTL lost the pair offered in the first cycle after
reset, and the runs that offered one failed on counters 0 to 2 until it was
fixed. On commit c28679e all nine tests of that bench also passed with seeds
11 to 14 (with stalls) and 21 to 24 (without). The present bench passed the
stalls run with seeds 11 to 14 and 22 (with stalls) and 21 (without), the
entries run with seeds 11 and 12, and every other test with one more seed.
A stalls run with seed 12 first showed that counter 6 can take two figures
within 3 cycles, when the ``rep_last`` beats of two walks cut short follow
each other, and the bench now queues its figures.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was run against a broken copy of the RTL, a wrapper around the
slice that breaks its ports, or a bad setting of the bench. None of them is
kept in the project.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - S-box entry 0 changed
     - every run
   * - no ``rep_last`` for a window whose walk a new frozen copy ends
     - stalls (the next window's first report came in place of the late
       window's ``rep_last``)
   * - pair sampled only below ``cfg_sample``
     - workload, both settings runs (counter 1)
   * - first pair after reset lost
     - every run (counters 0 to 2, pairs processed)
   * - weight of the last flip 1023 instead of 1024
     - workload, settings, estimates, subnet
   * - row sum wrapping instead of saturating
     - estimates
   * - bit array forwarding across the window boundary
     - boundary
   * - bit array marker reading the stale word
     - every run except estimates
   * - row forwarding across the window boundary
     - boundary
   * - row marker reading the stale word
     - every run except estimates and replace
   * - replacement without the 3-cycle condition
     - estimates, boundary, replace, subnet
   * - replacement on a tie with the victim's minimum
     - estimates, boundary, replace, subnet
   * - frozen copy judged with the next ``cfg_report``
     - both settings runs and six others
   * - heavy only above ``cfg_report``
     - estimates, boundary
   * - beat overwritten while ``rep_ready`` is 0
     - the three runs with stalls (beat changed, ``rep_valid`` fell)
   * - windows counted twice
     - every run (counter 7)
   * - statistics select off by one
     - every run
   * - recovery held 70 cycles after each tick
     - workload, boundary (recovery time)
   * - extra beat offered 100 cycles after reset
     - workload, boundary, stalls
   * - ``stat_value`` or ``rep_valid`` unknown
     - reset, in four states
   * - window of 252 cycles, a window started early or run long, an unknown
       pair driven, a largest host too small, an unknown test
     - the bench's own checks, with a bad setting of the bench
   * - ``+watchdog=3000``
     - workload (watchdog)
   * - keys of one flip put on the wrong buckets, a bench fault
     - rows (hosts counted alone)
   * - counter 2 expected to change 8 cycles after the tick, a wrong
       expectation in a copy of the bench
     - workload (``stat_sel`` 2 held over the boundary, 8 cycles after the
       tick: expected 1176, got 1161)
   * - counter 6 shown one cycle late, in a copy of the RTL
     - stalls (``stat_value`` for ``stat_sel`` 6: expected 10, got 0, in a
       run where no counter 6 is held over a boundary)
   * - counter 3 read as 0 from 200 cycles after the boundary, in a copy of
       the RTL
     - workload (``stat_value`` for ``stat_sel`` 3: expected 8, got 0, 227
       cycles after the tick, after the read of all eight)
   * - a walk cut while it sends judges the readout of the cycle in which
       the new frozen copy arrives (mutant 16 of the seed 2 draw)
     - stalls (a key of the next window among the first reports of window
       14, expected ``215be2a0``, got ``c2851738``)
   * - owed ``rep_last`` beats counted up to 1 instead of 3 (mutant 6 of the
       seed 3 draw)
     - stalls (window 11 of the double hold lost its ``rep_last``, and a
       report of window 12 came in its place)
   * - a flip in the cycle after entry 13 was written updates its row 0
       only when the old index matches (mutant 99 of the seed 3 draw)
     - entries (window 2, estimate ``0x0020`` instead of ``0x0030``)
   * - bit 5 cleared in one entry's minimum when it comes from an odd row
       (mutant 27 of the seed 4 draw)
     - entries (window 6, estimate ``0x0010`` instead of ``0x0030``)
   * - ``rep_ready`` released 100 cycles into window 12 instead of window 13
       in the double hold, a bad setting in a copy of the bench
     - stalls (window 11 sent 32 reports, none of which could reach the
       port before its walk was cut)
   * - ``rep_ready`` released 60 to 75 cycles before the end in the six
       walks cut while sending, a bad setting in a copy of the bench
     - stalls (goals: 3 of 9 windows still sending at the next end, 2 cut
       short after some of their reports)
   * - capture flips sent in reverse host order, or keys of one flip that
       share no bucket with the hosts, in a copy of the bench
     - entries (goals: 0 of 448 hosts captured into the entry of their
       number, hosts counted by their own row alone)

Sign-off mutants
~~~~~~~~~~~~~~~~

``make signoff-mutants-slice THREADS=6`` runs the bench on the RTL as Yosys
reads it, flattened and written back as Verilog, with one mutant on at a
time. Many mutants sit in one copy of a repeated structure: one row, one
table entry or the valid flop of one word. A change in one row is hidden
wherever another row holds the smaller value, and one in an entry or a word
shows only when the case it breaks meets that entry or word. The rows run,
the entries run and the entry sweep of the replace run exist for this
reason. The draw depends on the seed, and the bars must hold for every
draw. For a draw other than the default one, give the sign-off command a
seed, for example ``signoff run -j 4 signoff/hhd_slice.toml --only mutants
--seed 2 --out build/signoff/slice.mut_s2``.

Write no part-select at a variable base on the left of an assignment in the
RTL, such as ``word[16*i +: 16] = value``. Yosys turns it into a shift by a
negative amount, which the netlist writer emits as a part-select wider than
its source. Verilator 5.046 reads that as lane 0 for every index (warning
SELRANGE), so the bench then fails with no mutant on while it passes on the
RTL. The lane insert of ``hhd_row`` is written with a fixed select per lane
for this reason.

.. list-table::
   :header-rows: 1

   * - Bench
     - Draw
     - All (at least 85%)
     - Control (at least 70%)
   * - 143e80a, ten runs
     - default
     - 23 of 30 (76.7%), fail
     - 17 of 20 (85%)
   * - c28679e, eleven runs
     - default
     - 27 of 30 (90%)
     - 19 of 20 (95%)
   * - 7394b01, eleven runs
     - seed 2
     - 27 of 30 (90%)
     - 20 of 20 (100%)
   * - 7394b01, eleven runs
     - seed 3
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
   * - 7394b01, eleven runs
     - seed 4
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
   * - twelve runs, after 7394b01
     - default
     - 27 of 30 (90%)
     - 19 of 20 (95%)
   * - twelve runs, after 7394b01
     - seed 2
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
   * - twelve runs, after 7394b01
     - seed 3
     - 30 of 30 (100%)
     - 19 of 20 (95%)
   * - twelve runs, after 7394b01
     - seed 4
     - 30 of 30 (100%)
     - 18 of 20 (90%)
   * - twelve runs, 5d8c069
     - seed 5
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
   * - twelve runs, 5d8c069
     - seed 6
     - 27 of 30 (90%)
     - 20 of 20 (100%)
   * - twelve runs, release 2.0
     - default
     - in run slice-s8
     - in run slice-s8
   * - twelve runs, release 2.1
     - default
     - 27 of 30 (90%)
     - 19 of 20 (95%)

Release 2.1 forces the SRAM read data to 0 in test mode, which changes the
RTL, so its default draw is new. The slice bench is unchanged for it,
because none of the four survivors changes a port in any cycle of a run
that keeps to the specification:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test can catch it
   * - 7: bit 20 of the first index stage inverted at its output (bit 2 of
       row 2's index)
     - Every later use of that index (SRAM address, forwarding compares,
       valid flops, the table's index match) sees the same inverted bit, so
       row 2 only uses its words in another fixed order.
   * - 11: no reset of row 4's ``read_window``
     - The flop is used only together with ``read_valid``, which resets, and
       it is loaded in every cycle out of reset.
   * - 29: no reset of the bit array's ``modify_marker``
     - It loads ``read_marker``, which resets, so a reset of 2 cycles or more
       clears it. A slice reset lasts at least 4 cycles.
   * - 96: entry 2's row 6 value not cleared in reset
     - Rows 0 to 5 of the entry reset to 0, so its minimum is 0 whatever row
       6 holds, and the entry is invalid until a capture writes every row.

The SRAM port clock gates of release 2.0 change the RTL of both levels, and
the mutants are drawn from the RTL, so the default draws of release 2.0 are
new at both levels. The benches are locked for release 2.0 and are those of
release 1.1, and no check was added against the new draws. The run record of
slice-s8 and cluster-s7 lists every survivor with its reason.

Four survivors of the draws with seeds 2 to 4 on the bench of 7394b01 were
reachable, and the bench now catches them, as the section "Checks seen to
fail" lists. Two end a walk in ways that no run made, and two sit in one
table entry.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench missed it
     - What catches it now
   * - seed 2, 16: ``!frozen_ready`` stuck at 1 in the recovery's
       ``result_valid``, so the readout in the cycle of a new frozen copy,
       which mixes two copies, is judged
     - The only walk cut short was held at ``rep_ready`` 0, so its output
       stage was full in that cycle and nothing was sent. The stalls run
       also accepted any of its reports in walk order.
     - the six walks of the stalls run that are cut while they send, and the
       check that a cut walk sends the first reports of its walk only
   * - seed 3, 6: the count of owed ``rep_last`` beats saturates at 1
       instead of 3
     - No run held ``rep_ready`` at 0 over two window ends, so no second
       walk was cut while a ``rep_last`` was still owed.
     - the double hold of the stalls run (the second walk loses its
       ``rep_last``)
   * - seed 3, 99: ``last_written[13]`` stuck at 0 in ``row_hit`` of entry
       13, row 0
     - A flip in the cycle after entry 13 was written must be the host's
       last flip on that row's bucket and the row must hold its minimum.
       Random traffic and the rows run do not line that up.
     - the entries run (each host's last flip follows its capture in the
       next cycle, and each entry takes its minimum from each row)
   * - seed 4, 27: bit 5 stuck at 0 in one entry's minimum where an odd
       row is the smaller of its pair
     - The rows run's hosts read 4.0, with bit 5 clear, and use only 28
       entries. Elsewhere an entry's minimum rarely comes from one odd row.
     - the entries run (estimates of 3.0 and 6.125 from each row of each
       entry)

No short run reaches the other survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test reaches it
   * - default, 6: bit 2 of row 2's index inverted in the first index stage
     - Every later use of the index (SRAM address, forwarding compares, the
       table's index match) sees the same inverted bit, so the row only uses
       its buckets in another fixed order and every count stays the same.
   * - default, 11: no reset of row 4's ``read_window``
     - The flop is used only together with ``read_valid``, which still
       resets.
   * - default, 29: no reset of the bit array's ``modify_marker``
     - It drives only ``marker``, which resets, so it shows only after a
       slice reset of one cycle. The slice is held in reset for at least 4
       cycles.
   * - default, 96: entry 2's row 6 value not cleared in reset, and seed 4,
       100: the same for entry 22, row 4
     - The entry is invalid until its first capture, which writes every row.
       Until then the stale value meets only the minimum of an invalid entry,
       which neither the victim search of a full table nor a report uses.
   * - seed 2, 4: bit 15 of counter 7 stuck at 0
     - A long counter. It needs 32,768 windows of at least 256 cycles.
   * - seed 2, 7: row 1's SRAM read enable not held at 0 by ``test_mode``,
       and seed 3, 98: row 0's SRAM write enable likewise
     - They act only while ``test_mode`` is 1, which the bench holds at 0
       because the interface specification gives no outputs for test mode.
       After a reset the valid flops hide whatever the SRAMs hold.
   * - seed 4, 107: ``flight_index`` cleared when a new frozen copy ends a
       walk that is under way
     - No output in any cycle. The flight is dropped in that cycle, and the
       next cycle loads index 0 into ``flight_index`` anyway.

Not checked
~~~~~~~~~~~

The bench holds ``scan_en`` and ``test_mode`` at 0, because the interface
specification gives no outputs for test mode, and does not look at
``scan_out``, which the netlist after layout drives from its chains. It does
not reach a counter wrap or a run at the bypass period. The 64-cycle bound
on recovery is checked only in runs without stalls, and ``stat_value`` is
not judged during a reset or in the first two cycles after it. The reports
of the last window of a run, which no tick ends, are not checked.

Cluster testbench
-----------------

The cluster testbench (``tb/hhd_cluster_tb.sv``) drives ``hhd_cluster`` at its
ports only, as the interface specification describes them. It sends four
descriptor streams, makes register accesses with the four-phase handshake,
takes the report stream as an AXI4-Stream sink and checks every packet,
counter and register against a reference model of the cluster
(``tb/hhd_cluster_model_pkg.sv``). The model holds four copies of the port
slice model of ``tb/hhd_model_pkg.sv``, feeds each with the pairs that the
spine passes to its slice, merges their reports into the top 32 and follows
the report queue, its drops and the register values.

Running it
~~~~~~~~~~

Run ``tb/run_cluster.sh`` from anywhere in the checkout. It builds the bench
once with Verilator in ``build/tb_cluster/``, runs every entry of its run
list from a random start state, prints one ``PASS`` or ``FAIL`` line per run
with the figures the run printed, and ends with ``N passed, N failed``. It
exits with a nonzero status when a run fails. Give it a pattern to run only
the matching entries, for example ``tb/run_cluster.sh resets``. The logs are in
``build/tb_cluster/logs/``.

The bench takes these plusargs:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+test=NAME``
     - ``workload``
     - the run to make (see the table of runs)
   * - ``+seed=N``
     - 1
     - seed of the bench's own random numbers
   * - ``+period_ns=T``
     - 0.714
     - ``clk_parser`` period, added last by sign-off
   * - ``+ref_ns=T``, ``+reg_ns=T``, ``+scan_ns=T``
     - 6.4, 5, 10
     - periods of ``clk_ref``, ``clk_reg`` and ``clk_scan``
   * - ``+watchdog_ns=T``
     - 400000
     - simulated time after which the run fails

The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``, and each mismatch
is also an ``$error``. The script passes ``+verilator+error+limit+1000`` so that
a run goes on after the first mismatch. Without it Verilator stops at the
first ``$error``, which still fails the run. To run the bench in another
simulator, give it ``build/tb_cluster/kit_cells.v``, which the script writes,
with the files of ``tb/hhd_cluster_tb.f``.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=workload``
     - All four streams at one descriptor per ``clk_parser`` cycle (5,600 M/s
       offered) through the first window and into the second, until the
       counters of the first have been read, with ``m_axis_tready`` at 1.
       Prints ``FIGURE pair_rate_mpps N``, the pairs processed per
       microsecond from the first to the last pair sent, and fails below
       4,760, when the pairs counted by ``SLICE_STAT[i][0]`` over the windows
       differ from the pairs sent, or when an ``OVERFLOWS`` counter is not 0.
   * - ``+test=settings +seed=1``
     - New ``CFG_WINDOW``, ``CFG_SAMPLE``, ``CFG_CAPTURE`` and ``CFG_REPORT``
       in every window, some ``CFG_WINDOW`` values below 4,096, window lengths
       measured at the port. ``m_axis_tready`` is held at 0 for eight windows
       of 33-beat packets, so the eighth packet is dropped, then the sink
       takes beats at random. In each of the eight windows ``CFG_SAMPLE`` is
       also written in the first access after ``WINDOW_NUMBER`` has counted
       the boundary, and the model takes that write only for the window after.
       The ``CFG_SAMPLE`` of change n has bits n, n + 5 and n + 10 (mod 14)
       at 0 and the rest at 1, so that bits 0 to 13 are each 0 in some window
       and 1 in others. At the start of each window every stream sends a pair
       whose sample hash equals the threshold in force, which must be
       sampled, and one whose hash is one above it, which must not (see
       "Probes and sweeps").
   * - ``+test=parity +seed=2``
     - 4% of descriptors with odd parity on every stream, then bursts of 6 to
       15 in a row, with a random ``m_axis_tready``. A byte address inside
       each ``PARITY_ERRORS`` register must read 0. Last, with
       ``m_axis_tready`` at 1, an empty window and one more at a
       ``CFG_WINDOW`` of 5,329: the core cycles between the two windows'
       packet headers must equal 5,329 exactly.
   * - ``+test=resets +seed=3``
     - First, eleven divider writes meet the end of an ``rst_n`` of 8 to 10
       ``clk_reg`` cycles, to ``PLL_DIV_INT``, ``PLL_DIV_NUM`` and
       ``PLL_DIV_DEN`` in turn. One is requested during the reset and must
       wait unacknowledged until it ends, and one is requested in each of the
       10 cycles after it. ``rst_n`` holds the PLL reset, so each write must
       be performed and read back, and a last ``rst_n`` must restore the
       reset values. Then divider writes in and out of the 8-cycle PLL
       reset, with ``PLL_DIV_INT`` 8, ``PLL_DIV_NUM`` ``0xC000`` and ``PLL_DIV_DEN``
       ``0xFFFF``, and the core period checked within 50 ppm of 0.7314 ns,
       the period that the specification's formula gives. The lock
       timeout with ``clk_ref`` stopped (``STATUS`` reads 0 4,000 ``clk_reg``
       cycles after the PLL reset is cleared, 4 after 4,100, and 0 again once
       the PLL reset is set). After the first window, a boundary inside runs
       of flips on one SRAM word in slices 1 to 3, then a full candidate
       table whose victim grows three cycles before a candidate (see below).
       Then each reset alone: ``rst_reg_n`` during a core write with
       descriptors flowing, ``rst_parser_n`` during traffic, with a core read
       in the first ``clk_reg`` cycle after it, ``rst_n`` during traffic with
       a ``clk_reg`` read under way and a packet waiting at the report port,
       and ``rst_n`` during a waiting core write that ``rst_reg_n`` then ends.
       The header that waits at the port when ``rst_n`` comes is compared
       with the model, its last flag included. Every bitmap word of every
       slice is set before the ``rst_n`` during traffic and again after it
       (see "Probes and sweeps"), each slice reports a key in the window
       after that reset, and all 32 ``SLICE_STAT`` counters must read 0 after
       the next ``rst_n``. ``CFG_SAMPLE`` is ``0xFFFE`` when that ``rst_n``
       comes, and in the first window after it every stream sends a pair of
       sample hash ``0xFFFF``, which the reset threshold must take. At the end
       every bit of ``PLL_DIV_INT``,
       ``PLL_DIV_NUM`` and ``PLL_DIV_DEN`` is written as 0 and as 1 in the PLL
       reset and read back.
       The register map, reset values and read-only and unmapped addresses
       are checked here, some of the unmapped ones at a byte address inside
       a register. Some reads hold ``reg_req`` for 1 to 3 cycles after
       ``reg_ack``, which must hold with ``reg_rdata`` until the request falls.
   * - ``+test=reset_sweep +seed=4``
     - ``rst_parser_n`` asserted 0 to 12 and 40 ``clk_parser`` cycles after a
       burst. In bypass, ``rst_reg_n`` at each of 12 cycles of a core write
       and 6 cycles of a core read and of a ``clk_reg`` read, ``rst_n`` at each
       of 10 cycles of a core write, ``rst_n`` with ``rst_reg_n`` during one,
       a core read requested during ``rst_n`` and one in the first
       ``clk_reg`` cycle after it, both of which must return the reset value,
       and ``rst_n`` at 6 points of a burst. Every reset has its minimum
       length.
   * - ``+test=modes +seed=5``
     - Entry into PLL bypass and traffic at 12 descriptors in
       any 120 ``clk_parser`` cycles, a burst of 40 that overflows each FIFO,
       the overflow counts cleared by ``rst_parser_n``, a burst of 20 fillers
       and 2 descriptors of odd parity with ``clk_ref`` stopped, where each
       FIFO must take 16 fillers and count the 2 as overflows only, exit to
       the PLL, entry into scan with register accesses and a shift, exit,
       and a window of traffic after it. In that window stream 0 fills the candidate table
       of slice 0 and four rivals each lose once and then replace a victim
       from entries 24 to 31, and stream 1 saturates a bucket of row 0 of
       slice 1 with 14 full bitmaps. Last, a second entry into scan, without
       a shift, where stream i sends i + 1 descriptors of odd parity on
       ``clk_scan`` with ``clk_parser`` stopped, and each ``PARITY_ERRORS``
       counter must count them.
   * - ``+test=tables +seed=6``
     - Three windows in all four slices at once (see "Probes and sweeps").
       In the first, after power on, seven probe keys per slice, each with a
       single minimum row. In the next two, every candidate table is filled
       and entries 0 to 30 are replaced in turn, each after a candidate at
       exactly the victim's minimum, with the report threshold one above
       the table keys. All counters and packets are compared.
   * - ``+test=lock_lost +seed=7``
     - The lock lost bit of release 1.1 (see "Lock lost run"). First, drops
       of lock of 2 ns and 20 ns with the PLL output running. The short one
       falls between two samples of the lock synchronizer and must either
       set the bit or leave the core domain running, and the long one must
       reset the core and set the bit. Then losses of PLL
       lock made by stopping ``clk_ref``: in functional mode in mid-traffic,
       after a lock timeout, against writes of 1 to ``PLL_CONTROL[0]`` in
       edges -1 to 3 of the fall, and in bypass, then ``rst_reg_n`` and
       ``rst_n`` with the lock lost bit set, and the timeout alone, which
       never sets it.
   * - ``+test=scan_traffic +seed=8``
     - Functional traffic in scan mode on ``clk_scan`` with ``scan_en`` at 0
       (see "Scan traffic run"). Every SRAM must read 0, so each slice
       must count every pair as a flip and report none of its probes, and
       every report beat must read 0. ``STATUS`` must show no lock and
       ``PLL_CONTROL`` must read 1 after a write of 0, and after scan the
       PLL must start again.

Every run starts with all three resets at their minimum lengths, released
together, and clears ``PLL_CONTROL`` in the first ``clk_reg`` cycle after
``rst_n`` ends. The script starts each run from random register values.

How the model follows the cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cycle at which a pair reaches its slice cannot be seen at the ports, so
the bench does not rely on where a window boundary falls. After each boundary
it reads ``SLICE_STAT[i][0]`` of every slice and gives the model that many
of the descriptors sent on stream ``i``, in order. The model then checks the
other counters and the packet of that window. Every pair belongs to one
window by arrival order, so any boundary is accepted as long as the counts
and the results agree with it.

Candidate rule 5 depends on the exact cycles of the flips, but only on what
reached the table in the 4 cycles before the candidate. The model steps the
pairs of a window in consecutive cycles. A pair that the bench marks as
spaced follows 7 idle ``clk_parser`` cycles on its stream, so in functional
mode it reaches the slice at least 7 core cycles after the pair before it.
The model steps 4 idle cycles before it, and the outcome no longer depends
on where the pair falls. A pair marked as consecutive reaches its slice in
the cycle after the pair before it, as do the three pairs before that, so
the model's cycles are exact for it. The model refuses a window in which a
pair that is neither spaced nor consecutive meets a full table as a
candidate. Random traffic keeps each slice below 32 capture candidates per
window, and only the full table windows of the modes and resets runs have
replacements and lost candidates.

Two tests in the resets run depend on exact cycles at the slice. There the
core runs at 0.7314 ns, slower than ``clk_parser``, so a stream sent at one
descriptor per cycle keeps its FIFO from running dry, and its pairs reach the
slice in consecutive cycles.

In the first, a window boundary falls inside a run of flips on one SRAM word.
Streams 1, 2 and 3 each send 192 flips of three keys whose buckets lie in one
SRAM word of row 1, 5 and 3 of their slice, and start 162 core cycles before
the boundary that the last poll of ``WINDOW_NUMBER`` predicts. Wherever the
boundary falls in a run, the first pair of the new window finds old-window
writes of that word one to three cycles ahead. A fourth key on the same word
flips 24 times before the run and 24 times in the new window, and six keys
that share its buckets in the other rows raise those rows, so its estimate is
its bucket in the run's row alone. The pair count splits each run as for any
boundary. The run fails as a bench fault when fewer than 8 pairs of a run fall
on either side, or when the model does not report a fourth key at the weight
of its own 24 flips. In seed 3, 96 of the 192 pairs of each run fell in the
old window.

In the second, stream 0 fills the candidate table of slice 0 in the new
window at a capture threshold of 4.5. Entry 8 holds the only key whose
minimum (5.0) is its row 3 bucket, and every other entry reaches 6.125. A
flip of that key raises its row 3 bucket to 6.06 exactly three cycles
before a new key flips with a minimum of 5.06. Two copies of a pair that no
longer flips fill the cycles between. Rule 5 takes the victim from the table
as it stood before the raise, so the new key replaces entry 8. The bench
marks that flip as consecutive. The run fails as a bench fault when the model
does not count exactly one replacement and no lost candidate in slice 0.

Around a reset some descriptors may be lost without breaking a rule. The
bench marks them droppable and sends only pairs whose effect does not
depend on how many of them arrive: copies of one filler pair whose source
has a bitmap of its own, or pairs that each have a bitmap of their own. The
window that holds them ends with the streams quiet, so the pair counter
tells how many of them got in, and the window fails when that number is
outside what was sent. A descriptor of odd parity counts at once in
``PARITY_ERRORS``, which lets the sweeps check each step on its own.

Packets are compared beat by beat in order. The queue model counts the
beats written and taken, and leaves two beats in the output registers out of
the 256, as the specification allows.

Probes and sweeps
~~~~~~~~~~~~~~~~~

Much of a slice is built of copies: seven rows with eight groups of valid
flops each, 32 table entries of seven values, and a victim search over pairs
and groups of entries. A fault in one copy shows at the ports only when a
key meets that copy in a way that changes an estimate, and an estimate is the
minimum over the rows, so a row that reads too high is hidden behind the
others. The tables run aims at these copies in all four slices at once. Its
keys are chosen so that each has a bitmap and buckets of its own, except
where it shares one on purpose. Partner keys with one flip each share one
bucket of a key and raise it by 1.0 (``0x0010``), and a key whose only
minimum is row r has a partner in each other row. The bench builds a key
with a given bucket or bitmap by inverting the key mixes of the interface
specification.

The first window follows the power-on reset and keeps the reset thresholds.
Slice i takes seven probes into entries 0 to 6, where the probe of entry e has
its only minimum in row (e + 2i) mod 7. Each probe's minimum bucket lies in
group (6i + 3) mod 8 of that row's valid flops, in a word that no other key
of the window writes, and a setter key first writes the word at the same
place of another group. The word therefore holds what the SRAM held at power
on, which the slice must read as zero. The probes flip in turn, 60 flips each,
so that each reads its word from the SRAM and not through the forwarding,
and all 28 are reported at ``0x0A98``.

The second and third windows are sweeps. Each table is filled with 32 keys,
which flip in turn, by threes in entries 0 to 17 and by twos in entries 18 to
31. They meet their own writes two or three cycles ahead in every row, and in
the second window each key's last flip follows its capture flip in the next
cycle, so a fault in the forwarding of a row or in the update of an entry
just written changes an estimate. Then 31 pairs of candidates follow: one at
exactly the victim's minimum, which is lost, and one just above it, which
replaces the victim, so that the victims are entries 0 to 30 in turn. A
candidate just above is a key whose bitmap already holds the bit of a partner
key, so its flips weigh more. Right after each replacement the victim's old
key flips again and is lost, because the table has just changed. That flip is
marked consecutive, and reaches the table one or two cycles after the
replacement with the same outcome. Every other candidate flip is spaced. In
the third window the first flip of a key clear of the table's keys, whose
buckets stand at 1.0, comes between each replacement and the old key's flip.
It mostly reaches the table in the cycle after the replacement, where the
entry just written must not take its values, since its buckets differ, and
the replacing key never flips again to mend a wrong value. The old key's
flip then reaches the table 2 or 3 cycles after the replacement and is still
lost. These keys take no random numbers.

.. list-table::
   :header-rows: 1

   * - Window
     - Capture, report
     - Table keys
     - Victim minimum, lost and replacing candidates
   * - second
     - ``0x0040``, ``0x0052``
     - probes with one minimum row each, in row (e + 2i) mod 7 and group e mod
       8, each after a setter as in the first window, captured at their
       fourth flip
     - ``0x0051``, ``0x0051`` and ``0x0052``
   * - third
     - ``0x0096``, ``0x00BC``
     - keys of their own, captured at their ninth flip and flipped once
       more after the fill
     - ``0x00BB``, ``0x00BB`` and ``0x00BD``

At the report threshold, one above the table keys, entries 0 to 30 are
reported and entry 31 is not. In the second window a report threshold changed
in any bit therefore changes the reports of that slice. The victim minimums
and the candidates one and two above them show a bit of the victim search's
values stuck at 0 for bits 0, 1 and 3 to 7, and stuck at 1 for bits 1 to 3
and 5 to 15, in every group and pair, since the victims pass through every
entry. The replacing keys of slice i share one high half, which the third
window inverts. Their low halves count up from 0 in entry order in the second
window and down from 31 to 1 in the third. In the merge each report of a
slice thus meets the slice's earlier reports, which have the same estimate,
at every place of the array, with smaller keys in the second window and
larger ones in the third. A key compare stuck at either value therefore
changes the packet. The run fails as a bench fault when a slice does not
make 31 replacements, lose 124 and 186 candidates, and report 31 keys in the
two sweeps.

The valid flops of the bit array are checked around a core reset in the
resets run. Just before the ``rst_n`` during traffic, each stream sends one
pair on every one of the 512 bitmaps of its slice, so every word is valid
when the reset comes. In the first window after the reset the same pairs
come again and must all flip, because every word must read as zero until it
is written. Then one new flip in each group of 16 words clocks that group's
valid flops, and each pair of the pass is repeated and must not flip. A valid
flop that keeps its value through the reset, or that loses it when another
word of its group is written, changes the slice's flip count. The sweep keys
are built from the map mix and take no random numbers, and with one or two
flips of weight 1.0 none of them becomes a candidate. The same window gives
each slice a key of its own with 60 flips, so that counter 6 of every slice,
like counters 0 to 3 and 7, is above 0 when the next ``rst_n`` comes, and all
32 ``SLICE_STAT`` counters are read after it.

Neither check can be made at power on. In sign-off's all-ones start the
slice's marker register starts at 1, and its first clock edge clears every
valid flop before the reset has acted, while the report counter's load
enable starts at 1 and loads its reset value. A missing reset therefore
shows only after a reset in mid-operation.

The sampling threshold is checked at its edges. A pair whose sample hash
equals the threshold must be sampled and one whose hash is one above it must
not, so a threshold bit stuck at 1 where the value has a 0 takes the second
pair, and one stuck at 0 where the value has a 1 drops the first, and the
slice's count of sampled pairs changes. The bench builds such a pair by
inverting the sample mix of the interface specification, and these pairs take
no random numbers. The settings run's values leave bits 14 and 15 at 1, since
a lower threshold thins the traffic that fills the report queue, so a stuck
1 in those two bits is not shown. A slice that does not load the reset
threshold during ``rst_n`` keeps ``0xFFFE`` through the first window after
the reset in the resets run, and drops that window's pair at ``0xFFFF``.

Timing that the bench assumes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification leaves some latencies open. The bench takes these bounds,
and a DUT outside them fails.

.. list-table::
   :header-rows: 1

   * - Event
     - Bound taken
   * - descriptor sent before ``rst_parser_n`` and counted
     - sent at least 40 ``clk_parser`` cycles before the reset
   * - descriptor sent after a reset and counted
     - sent 8 or more ``clk_parser`` cycles after ``rst_parser_n`` rises, or 16
       after core_ready is read as 1
   * - counter 6 of a window readable
     - once the 28 other counters of the window have been read
   * - window length at the port
     - within 120 core cycles of ``CFG_WINDOW``, through polling, in the
       settings run. The parity run checks one length exactly, from the
       headers of two empty windows' packets, and takes a fixed delay from
       a window's end to its packet header when the window is empty and
       ``m_axis_tready`` is 1
   * - divider write refused
     - written about 4 ``clk_reg`` cycles after ``PLL_CONTROL`` is set
   * - ``reg_ack`` after an ``rst_reg_n`` assertion
     - 0 from the third ``clk_reg`` cycle
   * - ``m_axis_tvalid`` after an ``rst_n`` assertion
     - 0 one ``clk_reg`` cycle later
   * - byte address inside a register (``0x0121``)
     - unmapped, reads 0
   * - ``reg_ack`` changes while ``rst_reg_n`` is 1
     - only in the time step of a rising edge of ``clk_reg``, or of
       ``clk_scan`` in scan
   * - ``reg_ack`` and the report stream after a shift starts
     - not judged until all three resets have been held together for 8
       cycles of the slowest clock

The counters 0 to 5 and 7 need no bound of the bench's own. The first of
them is requested as soon as 20 core cycles have passed since ``reg_ack``
rose for the read of ``WINDOW_NUMBER`` that returned the new number, the
bound that the specification gives. The request is raised between two edges
of ``clk_reg``, and the register port takes it at the next rising edge, 20 to
28 core cycles after that acknowledge, which is as close as the register
clock allows. In the windows of the settings run the ``CFG_SAMPLE`` write
comes first, and the counters follow it.

The core clock period is measured over 200 cycles and must lie within 50 ppm
of the specification's formula. The PLL model places its edges at exact
times, so the measurement is good to about 10 ppm, while the lowest bit of
``PLL_DIV_NUM`` or ``PLL_DIV_DEN`` at its reset value moves the period by
170 or 90 ppm.

The valid gate acts at once in the simulator of ``tools/``. Verilator
evaluates the path from ``rst_n`` through the core reset request only at the
next event of another clock, up to 2 ns late, so the bench looks one
``clk_reg`` cycle later with ``m_axis_tready`` held where it was. A valid that
waits for the synchronous core reset still fails it. A window's packet must
not wait for traffic in the next window. The model takes ``ROWS`` = 7, the
value that the specification gives and the default of ``hhd_slice``.

Every register access goes through one process, which drives the request
pins on a falling edge of the register clock. Callers hand it their request
through a mailbox and wake it with a named event, and it wakes them with
another when the access ends. When the mailbox itself woke the process,
Verilator left the address decode of a netlist at the previous address until
the next rising edge (see Gate-level runs).

Simulation time
~~~~~~~~~~~~~~~

Every clock edge costs a full evaluation of the cluster, so the bench keeps
simulated time short. It stops ``clk_parser`` while every stream is idle and
the last descriptor has left the pin registers, stops ``clk_reg`` while it
sleeps through a window with no register access, and runs ``clk_scan`` only
around scan. After a pause it runs ``clk_parser`` for 16 cycles before it
sends, because the write side of each FIFO leaves the core reset only on
parser clock edges.

The run script gives the kit's clock gate, clock select, buffer and inverter
cells functional models of its own, written into ``build/tb_cluster/``. The
kit's clock gate model, with a table latch and timing wires, makes every
clock edge about three times as costly. Other cells come from the kit.

The bench check of sign-off allows 40 s for all runs together, and the
eight runs of release 1.1 had come to 39.1 s. To make room for the tables
run, the reset_sweep run with seed 6 was dropped, since it made the same
sweeps and checks as seed 4 at other clock phases, and the tables run took
its seed. The counters of each window are now read 20 core cycles after the
boundary instead of 300, and the reset sweeps stop ``clk_parser`` during
their register steps, which send no descriptors. With these changes the
eight runs took 35.3 s at 9f70200, at a load of 2.5 to 4.

The checks for the draws with seeds 5 and 6 add about 2 us of simulated
time to the resets run: the bitmap sweep before and after its ``rst_n``
during traffic, the reports of the window after it, the 32 counters read
after the next ``rst_n`` and the divider read-back. The second scan entry of
the modes run runs on the 10 ns scan clock, and the tables run adds 31 pairs
per slice to its third window. Four steps whose checks another run or
window makes give way to them:

- the 32 counters read after the reset into bypass in the modes run, since
  the resets run reads them after an ``rst_n`` that follows a window in
  which they were above 0,
- the check of the core period after the ``rst_n`` during traffic in the
  resets run, since the modes run checks the same period after its return
  from bypass, which also follows an ``rst_n``,
- the 200 ``clk_parser`` cycles of random traffic before that ``rst_n``,
  since the bitmap sweep now flows until the fillers that meet the reset,
- the second of the workload run's three windows, a full window of the same
  random traffic as the first, whose counters and packet are checked in
  the same way. The run now closes its first window with traffic and the
  next one quiet, which saves one window of full-rate traffic.

The table gives the bench check of sign-off on the release 1.1 RTL
(``signoff run ... --only bench -j 4``) for 9f70200 and the bench of
195d34a, which holds these checks, run one after the other in both orders,
at a load of 9.5 to 17.7.

.. list-table::
   :header-rows: 1

   * - Run
     - 9f70200, first pair
     - 195d34a, first pair
     - 195d34a, second pair
     - 9f70200, second pair
   * - workload
     - 4.2 s
     - 2.4 s
     - 2.8 s
     - 3.3 s
   * - settings, seed 1
     - 9.5 s
     - 8.2 s
     - 8.4 s
     - 7.9 s
   * - parity, seed 2
     - 1.5 s
     - 1.4 s
     - 1.7 s
     - 1.3 s
   * - resets, seed 3
     - 5.4 s
     - 6.1 s
     - 6.0 s
     - 5.1 s
   * - reset_sweep, seed 4
     - 4.2 s
     - 3.9 s
     - 4.0 s
     - 3.7 s
   * - modes, seed 5
     - 5.1 s
     - 5.4 s
     - 5.0 s
     - 4.7 s
   * - tables, seed 6
     - 3.3 s
     - 3.0 s
     - 3.1 s
     - 2.8 s
   * - lock_lost, seed 7
     - 3.6 s
     - 3.7 s
     - 3.6 s
     - 3.4 s
   * - all eight
     - 36.8 s
     - 34.1 s
     - 34.6 s
     - 32.2 s

In both pairs the resets run takes 0.7 to 0.9 s more and the modes run about
0.3 s more, while the workload run takes 0.5 s or more less. The runs that
did not change move by up to 1.5 s between the pairs, so the sums, 34.4 s
for the bench of 195d34a and 34.5 s for 9f70200 on average, show no
difference that this measurement can resolve.

The pairs at the sampling threshold's edges (922f091) are built by inverting
the sample mix and take no measurable time. The exact window length
(7ae1f3b) lets the parity run sleep through an empty window and one of
5,329 core cycles, about 5 us of simulated time, and its run took 2.3 s
instead of 1.4 s when measured beside other work. In ``make signoff`` on
7ae1f3b the eight runs of the release 1.1 top took 35.2 s (run eco-s3), and
the seven runs of release 1.0 took 34.8 s in cluster-s6, beside two other
sign-off runs. All stay under the limit of 40 s, with less than 5 s to
spare. The bench is unchanged in release 2.0, and its eight runs took
34.2 s on the release 2.0 RTL in run cluster-s8. With the scan traffic run
of release 2.1 the nine runs took 36.4 s in the bench check of sign-off on
the release 2.1 RTL, at a load average of about 5.

Results
~~~~~~~

Four of the seven runs failed on the RTL of ``20038b3``, for three faults of
the spine. With the two fixes below, in ``99c0eca`` and ``ea4ac15``, every run
passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (``20038b3``)
     - Now (``ea4ac15``)
   * - workload
     - pass, ``pair_rate_mpps`` 5602, 3.7 s
     - pass, ``pair_rate_mpps`` 5602, 3.1 s
   * - settings, seed 1
     - pass, 8.3 s
     - pass, 8.7 s
   * - parity, seed 2
     - fail, core_ready is 1 before the PLL locks
     - pass, 1.4 s
   * - resets, seed 3
     - fail, a ``PLL_CONTROL`` write in the first ``clk_reg`` cycle after
       ``rst_n`` is acknowledged but not performed
     - pass, 3.2 s
   * - reset_sweep, seed 4
     - fail, core_ready early, and ``SLICE_STAT[0][1]`` of window 0 reads 2,
       expected 19
     - pass, 4.7 s
   * - modes, seed 5
     - fail, core_ready early, and the lost ``PLL_CONTROL`` write after each
       mode change
     - pass, 3.7 s
   * - reset_sweep, seed 6
     - pass, 5.9 s
     - pass, 4.8 s

The lost write came from the register port, which answered a PLL control
access at once while ``rst_n`` still held the PLL control in its reset
synchronizer. Such an access now waits until that logic is out of reset.

The other two faults had one cause. The core clock starts only with lock,
and until then the core reset synchronizer and the armed bit behind
core_ready keep their start values. Verilator applies an asynchronous clear
only on an edge, and ``rst_n`` is 0 from the start, so from random values
the synchronizer could be released already. STATUS then showed core_ready
at about 110 ns, and in seed 4 the core reset lasted one core cycle, too
short for the slices to load ``cfg_sample``. The core reset request now
passes a reset synchronizer on ``clk_reg`` first, which keeps it asserted
while the core clock runs its first cycles, and that ``clk_reg`` copy also
holds core_ready at 0.

The parity, resets, reset_sweep (seed 4) and modes runs also passed from 12
other random start states each (Verilator seeds 1 to 12, 48 runs). The bench
check of sign-off passed all seven runs in 37.2 s of simulation before the
lock timeout and the full table window were added. With them, at 118f0b7, it
took 32.8 s on a quiet machine and 38.3 to 40.2 s under load, while the runs
of the commit before them (85245e0) took 39.8 s under the same load, so the
time depends more on the machine than on these additions. The limit is 40 s.
In the four-state simulator of ``tools/`` every run passes, and a probe
bound to the bench, which is not kept, saw no unknown ``reg_ack``,
``m_axis_tvalid`` or ``scan_out``, and no unknown ``reg_rdata`` or report
beat while it was valid, after the first release of the resets. The probe
was seen to fail on a register port whose ``reg_ack`` had no reset.

Gate-level runs
~~~~~~~~~~~~~~~

The gatesim check of sign-off runs every run of the bench on the
synthesized netlist and on the routed one, each from three random start
states and from all ones, with functional cell models and no delays. The
routed netlist has its scan chains stitched, and the synthesized one has
none. Each log in the check's folder has a ``.cmd`` file beside it that
repeats the run.

.. list-table::
   :header-rows: 1

   * - Netlist, run
     - cluster-s1 (``c9e15b8``)
     - Now
   * - synthesized, resets, seed 3
     - fail from all four starts, ``PLL_CONTROL`` write acknowledged and lost
     - pass
   * - routed, resets, seed 3
     - fail from all four starts, the same
     - pass
   * - routed, modes, seed 5
     - fail from all four starts, ``reg_ack`` with no access under way in the
       third cycle of the shift
     - pass
   * - the other 11 runs of both netlists
     - pass
     - pass

On commit ``3ef6a65`` the check passed all 14 entries in 303 s at 4
threads, on the netlists that cluster-s1 read.

With the bench of 7ae1f3b, which holds the tables run, the boundary runs of
slices 1 and 2, the counter reads at the 20-cycle bound, the 50 ppm period
check and the checks added for the draws with seeds 5, 6, 8 and 9, the
gate-level check passed all 16 entries (eight runs on both netlists of the
release 1.1 top) in run eco-s3, and all 14 entries of release 1.0's seven
runs in run cluster-s6. On the netlists of the release 2.0 top it passed
all 16 entries in runs cluster-s7 and cluster-s8, and all 24 of the slice
in slice-s8 and slice-s9.

The lost write was the ``PLL_CONTROL`` clear after the lock timeout test.
The handshake process raised it on a falling edge of ``clk_reg`` at
20,825.3 ns, woken by the mailbox in the time step in which the read before
it ended. A probe on the synthesized netlist saw the address pins and the
gates that decode them change, while the gate that joins those terms still
held the previous address 1 ns later and at the rising edge at 20,827.8 ns.
The register port acknowledged the write, and the PLL reset register kept 1.
With the named events of the hand-over the same request, raised at the same
time, reaches the PLL reset register at that edge.

In the routed netlist the ``reg_ack`` register is a scan flop, so it shifts
with its chain. In the 64 shift cycles of the modes run ``reg_ack`` was 1
in 35 and ``m_axis_tvalid`` in 31, and ``reg_rdata`` changed in every cycle. The
specification said nothing of the ports during a shift, and it now says that
they keep no protocol from the first shift until the three resets. The bench
stops judging ``reg_ack`` and the report stream from the rising edge of
``scan_en`` until those resets have been held for 8 cycles of the slowest
clock. It still checks that ``reg_ack`` moves only at a rising edge of
``clk_scan``, that it is 0 from the third cycle of ``rst_reg_n`` and that
``m_axis_tvalid`` is 0 one ``clk_reg`` cycle into ``rst_n``.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was run against a deliberately broken copy of the RTL, a small
stand-in for the register port, or a bad setting of the bench. None of them
is kept in the project.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - descriptors of odd parity passed to the slice
     - parity (the pair counts exceed the descriptors sent)
   * - ``PARITY_ERRORS`` counting two per descriptor
     - parity
   * - merge ordering slices from the largest
     - workload, settings (beat order in the packet)
   * - report count in the header one too high
     - workload
   * - report queue of 224 beats
     - settings (``PACKETS_DROPPED``)
   * - dropped count missing from the header
     - settings
   * - report beat changing while ``m_axis_tready`` is 0
     - settings
   * - settings taken at every second boundary only
     - settings (``SLICE_STAT`` counter 1)
   * - ``CFG_WINDOW`` stored below 4,096
     - settings, resets
   * - window 300 cycles shorter than ``CFG_WINDOW``
     - settings (window length)
   * - window one cycle longer than ``CFG_WINDOW``
     - parity (exact length between packet headers)
   * - ``WINDOW_NUMBER`` one too high
     - workload
   * - statistics select off by one
     - workload
   * - wrong ``ID``
     - workload
   * - ``clk_reg`` registers answered through the core end
     - workload
   * - unmapped addresses reading 1
     - resets
   * - divider writes taken at any time
     - resets
   * - lock bit stuck at 1
     - modes
   * - overflows not counted
     - modes
   * - ``m_axis_tvalid`` without the asynchronous gate
     - resets
   * - FIFO write side not cleared by ``rst_n``
     - reset_sweep (a descriptor sent before the reset counts after it)
   * - FIFO read side not cleared by ``rst_parser_n``
     - reset_sweep, resets
   * - core access not launched again after ``rst_n``
     - reset_sweep
   * - answer after 5 ``clk_reg`` cycles, ``reg_ack`` falling late,
       ``reg_ack`` with no request, ``reg_ack`` during ``rst_reg_n``
     - workload and resets against the stand-in
   * - ``clk_parser`` at 0.9 ns (``+period_ns=0.9``)
     - workload (``pair_rate_mpps`` 4444)
   * - PLL control access answered while ``rst_n`` holds it in reset
     - resets, modes (the RTL of ``20038b3``)
   * - divider writes ignored for 8 ``clk_reg`` cycles after ``rst_n``,
       because the reset clears the count of cycles in PLL reset
     - resets, all eleven writes around ``rst_n`` (the RTL of ``1a52345``,
       ``PLL_DIV_INT written during rst_n (0x000c) reads 0x00000009,
       expected 0x00000008``)
   * - core reset request taken to the core synchronizer without the
       ``clk_reg`` stage
     - reset_sweep, seed 4 (``SLICE_STAT`` counters 1 and 2 of window 0)
   * - core_ready not cleared by the ``clk_reg`` copy of the core reset
     - modes, seed 5 (core_ready before lock)
   * - lock timeout set 100 ``clk_reg`` cycles late
     - resets (``STATUS`` after 4,100 cycles)
   * - ``reg_ack`` falling while ``reg_req`` is still held
     - resets (reads with the request held)
   * - a byte address inside ``PARITY_ERRORS`` or ``OVERFLOWS`` read as
       the counter
     - parity, modes
   * - victim search never taking its last group of eight entries
     - modes (``SLICE_STAT[0]`` counters 3 to 5)
   * - row sum wrapping instead of saturating
     - modes (estimate of a slice 1 report)
   * - rivals sent without spacing (a bad setting of the bench)
     - modes (window refused as timing dependent)
   * - ``reg_ack`` forced to 1 at a rising edge of ``clk_reg`` 20 cycles after
       the resets that end scan
     - modes (``reg_ack`` with no access under way)
   * - in a copy of the bench, four wrong expectations: the ``CFG_SAMPLE``
       write after the boundary taken for the window just started, the
       inverse of ``CFG_REPORT`` after ``rst_parser_n``, the value written
       before ``rst_n`` from a read during it, and the odd-parity
       descriptors at a full FIFO counted as parity errors
     - settings (``SLICE_STAT[0][1]`` of window 1 reads 648, expected 327),
       resets, reset_sweep (the read returned ``0x1000`` after ``rst_n``
       ended) and modes (``OVERFLOWS[0]`` reads 6, expected 4)
   * - counters that show their new figures only 100 core cycles after the
       window's marker (``+late_stats`` in a scratch copy of
       ``hhd_slice_stats``)
     - workload (``SLICE_STAT[0][1]`` of window 1 reads 3855, expected 3743).
       The bench of 7394b01, which read the counters 300 cycles after the
       boundary, passed its workload and settings runs on this copy
   * - the replacing candidates of the tables run sent without their
       partner's flip (``+no_partner`` in a scratch copy of the bench)
     - tables (test setup: slice 0 made 0 replacements, lost 124)
   * - the probes and sweeps of the tables run, the boundary run of slice 2,
       the beat waiting at the port before ``rst_n``, and the core period to
       50 ppm
     - the mutants that they answer (see "Draws with other seeds"). The
       boundary run of slice 1 has not been seen to fail on its own
   * - the bitmap sweep around ``rst_n``, the counters read after ``rst_n``,
       the divider read-back, the descriptors in scan, and the falling low
       halves and the flips at 1.0 after each replacement in the third
       tables window
     - the mutants of seeds 5 and 6 that they answer (see "Draws with other
       seeds")
   * - the exact window length between the headers of two empty windows
       in the parity run
     - mutant 16 of the draw with seed 9 (the window timer reloads
       ``CFG_WINDOW`` instead of ``CFG_WINDOW`` - 1), ``window 2 lasted 5330
       core cycles from header to header, expected 5329``, rerun on the
       parity run
   * - the pairs at the edges of the sampling threshold in the settings run
       and after ``rst_n`` in the resets run
     - mutants 13 (bit 8 of slice 0's threshold at the slice pins stuck at
       1, ``window 4: SLICE_STAT[0][1] reads 568, expected 563``) and 104
       (slice 0's threshold not loaded during ``rst_n``, ``window 0:
       SLICE_STAT[0][1] reads 1618, expected 1619``) of the draw with seed 8,
       rerun on the settings and resets runs

Two faults were not caught, because neither changes what the ports show.
Settings that reach the slice pins in every cycle are ignored by the slice,
which takes them only at the tick. A request toggle cleared by ``rst_reg_n``
alone repeats the last access at once, with the value it already wrote.

Sign-off mutants
~~~~~~~~~~~~~~~~

``make signoff-mutants-cluster THREADS=6`` runs every run of the bench on
mutants of the whole cluster. A mutant in one slice, row or table entry shows
at the ports only when a test meets that copy, and an estimate is the minimum
over seven rows, so several tests aim at one copy on purpose.

.. list-table::
   :header-rows: 1

   * - Commit
     - All (at least 85%)
     - Control (at least 70%)
   * - ``90b61d5``
     - 24 of 30 (80%), fail
     - 19 of 20 (95%)
   * - ``60cb0e7``
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
   * - ``849d913``
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
   * - ``5b2b7f8``
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
   * - ``7ae1f3b``, release 1.0's seven runs (cluster-s6) and release
       1.1's eight (eco-s3)
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
   * - release 2.0, the same eight runs
     - in run cluster-s7
     - in run cluster-s7
   * - release 2.1, nine runs with ``scan_traffic``
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)

On the release 2.1 RTL the eight runs missed mutant 8 of the default draw,
the read data of row 5's SRAM in slice 1 not forced to 0 in test mode,
which no run reached because none sent pairs in scan mode. The scan traffic
run catches it (slice 1 reports a probe). Survivors 14 and 94 are those of
release 2.0, and the reasons below still hold, because the reset
synchronizer, the ingress and the candidate table did not change.

As at the slice, the default draw of release 2.0 is new. The draws that the
rest of this section gives were made before release 2.0.

These survivors of ``90b61d5`` are caught by the tests added since:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - 3, row 3 of slice 3 forwards an old-window write to the first pair of
       the new window
     - resets, boundary run (the fourth key is reported at ``0x03A0``, twice
       its own weight)
   * - 10, bit 6 of the reset value of counter 6 in slice 0
     - resets (``SLICE_STAT[0][6]`` reads 64 after ``rst_n``). The modes run
       caught it after the reset into bypass until that read gave way to
       the one of the resets run
   * - 12, value register of entry 8, row 3, in the table of slice 0 clocked
       on the falling edge
     - resets, full table (``SLICE_STAT[0][3]`` reads 32, expected 33)
   * - 16, register domain clocked by ``clk_reg`` or ``clk_scan`` in scan
     - modes (``reg_ack`` moves away from a rising edge of ``clk_scan``)
   * - 20, bit 14 of ``PLL_DIV_NUM`` lost at the PLL
     - resets (core period 0.7529 ns, expected 0.7314 ns)

Neither survivor changes an output in any cycle, so no test can catch them
and the bench is left as it is. The sign-off run on ``5b2b7f8`` draws the same
two, and the seven runs also pass on copies of the RTL with each of them
applied by hand.

Mutant 14 holds pin B1 of the reset select in ``u_ingress1.u_core_reset_sync``
at 1, so the select gives ``(test_mode & rst_in_n) | stage2_n``. The ingress
ORs the input of that synchronizer with ``test_mode``. With ``test_mode`` at 1
the A1 and A2 term is 1 and drives the output to 1 with or without the
mutant, so the write side of ingress 1 still follows ``rst_parser_n`` alone in
scan, as the specification's Modes section asks. With ``test_mode`` at 0 pin B1
is 1 anyway. Yosys's ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` on
the flattened ``hhd_ingress`` prove every net of the mutant but pin B1 itself
equal to the RTL's, among them the outputs and ``core_view_n``. With pin B1
held at 0 instead, the same proof leaves ``core_view_n`` unproven.

Survivor 94 of the control draw keeps the value of entry 10, row 3, in the
table of slice 3 from being cleared by reset. That register feeds only the
entry's minimum in search stage 1, and it differs from the RTL's only until
the entry is next loaded. Every row of an entry is loaded together, by the
capture that writes the entry or by a clock edge with ``scan_en`` at 1, and a
row update alone needs a valid entry, which only a capture makes. Until that
load, row 2 of the entry holds its reset value of 0. Stage 1 pairs row 3 with
row 2 and takes row 3 only when it is smaller, so the entry's minimum is 0
whatever row 3 holds, exactly as in the RTL. The victim search, the frozen
copy and every output therefore see the same values. A probe in the mutated
copy saw row 3 hold ``0xA532`` after the resets of the resets run, for 25,680
cycles in all before the entry was next loaded, with the entry's minimum at 0
in each of them.

With these tests the seven runs take 31.1 s in ``tb/run_cluster.sh`` and
35.2 s in the bench check of sign-off, under its 40 s limit.

Draws with other seeds
^^^^^^^^^^^^^^^^^^^^^^

The bars must hold for any draw. You draw another seed with ``signoff run
-j 4 signoff/hhd_cluster.toml --only mutants --seed N --out
build/signoff/NAME``. The draws of the release 1.1 top with seeds 2, 3 and
4 (on commit 4a53eca for seeds 2 and 3 and on 7394b01 for seed 4) missed
them with the runs of that time, and so did the draws with seeds 5
and 6 on 9f70200. Each survivor was then run alone on all eight runs of the
bench of 195d34a, compiled with the flattened design of its draw and started
as sign-off starts it (``+verilator+rand+reset+1``).

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules, draw
     - All modules, reruns on 195d34a
     - Control logic, draw
     - Control logic, reruns on 195d34a
   * - 2
     - 22 of 30
     - 27 of 30
     - 18 of 20
     - 19 of 20
   * - 3
     - 20 of 30
     - 28 of 30
     - 13 of 20
     - 16 of 20
   * - 4
     - 24 of 30
     - 29 of 30
     - 12 of 20
     - 17 of 20
   * - 5
     - 25 of 30
     - 29 of 30
     - 17 of 20
     - 18 of 20
   * - 6
     - 22 of 30
     - 26 of 30
     - 20 of 20
     - 20 of 20

The rerun counts come from these reruns: every survivor of
the draws with seeds 5 and 6 on all eight runs, and every mutant that a draw
caught on the run that caught it, or on the other runs where that run now
passes. The survivors of seeds 2 to 4 were rerun on the bench of 9f70200,
before the checks for seeds 5 and 6 were added. The default draw of the top,
rerun the same way, still catches all 48 mutants that it caught. Seven
mutants moved to another run. With the shorter workload run, mutants 3, 23
and 26 of seed 5 and 106 of seed 2 are caught by the tables run, and 9 and
11 of seed 6 by the resets and settings runs. Mutant 10 of the default draw
is caught by the resets run, as the table above says. These reruns were
made on the bench of 195d34a; the mutant check of sign-off then drew the
same seeds on later benches, as the end of this section gives.

Some mutants in one word or one entry are caught only by the random traffic
of a run, and a change that moves that run's random numbers can lose them.
Mutant 24 of seed 3, which keeps one word of group 7 of row 5 in slice 2
from ever being valid, was caught by the settings run alone, and escaped
every run when the settings run drew other window lengths. Those lengths
were therefore kept. Mutant 24 of seed 2, no forwarding from three ahead in
row 0 of slice 3, was also caught by the settings run alone. The settings run
misses it now, because its reads of ``WINDOW_NUMBER``, which take random
numbers, fall at other times, and the tables run catches it (second window,
``SLICE_STAT[3][3]`` 64, expected 63). In the same way the settings run lost
mutant 100 of seed 4, which gives a beat that enters the empty output
register while ``m_axis_tready`` is 0 the last flag of the register's old
beat. The resets run now compares the beat that waits at the port when
``rst_n`` comes, an empty packet's header, with the model, and fails on it
(``m_axis_tlast`` 0, expected 1).

The mutants that the draws proved equivalent or set aside are not listed.
Rows with a run name were caught by that run, with its first message.

.. list-table::
   :header-rows: 1

   * - Seed, mutant
     - Place and change
     - Caught by, or why no run reaches it
   * - 2, 1
     - slice 2, entry 13, row 6: the early index match stuck at 0
     - tables, third window, ``SLICE_STAT[2][3]`` 65, expected 63
   * - 2, 12
     - window timer: bit 1 of slice 0's report threshold inverted
     - tables, second window, ``SLICE_STAT[0][6]`` 32, expected 31
   * - 2, 13
     - slice 1: bit 2 of the reset value of the zero count for the weight
     - no run: the register is loaded in every cycle after reset, before
       any pair reaches the weight
   * - 2, 15
     - slice 1: bit 4 of the shown replacement count stuck at 0
     - tables, second window, ``SLICE_STAT[1][4]`` 15, expected 31
   * - 2, 21
     - slice 1, entry 20, row 1: bit 6 of the value's reset value
     - no run: search stage 1 pairs row 1 with row 0, whose reset value of
       0 is the entry's minimum until a capture loads all rows together
   * - 2, 23
     - slice 3, search stage 2: bit 1 of a group minimum stuck at 1
     - tables, second window, ``SLICE_STAT[3][5]`` 122, expected 124
   * - 2, 26
     - slice 1: an entry's key match counted as held also when the entry
       was written in the cycle before
     - tables, third window, ``SLICE_STAT[1][3]`` 64, expected 63
   * - 2, 28
     - slice 0, row 6: the valid flop of word 54 not cleared by reset
     - not answered: only a key whose only minimum lies in word 54 of row 6
       of slice 0, in the first window after a reset, can show it. The
       probes take one word of each row and slice
   * - 2, 90
     - register port: a relaunch that does not wait for the toggles to agree
       in the present cycle
     - no run: in the relaunch state the request toggle does not move and
       the core end moves its acknowledge only toward it, so the toggles
       never part after agreeing for a cycle
   * - 2, 106
     - slice 1, row 5: the clock of the valid flops of group 1 always enabled
     - tables, first window (the probe of row 5 in slice 1 reads its word
       from the SRAM)
   * - 3, 1
     - slice 2, entry 21, row 2: the value's clock enabled without the reset
       term
     - no run: as for 2, 21, with row 2 paired with row 3
   * - 3, 3
     - merge: bit 24 of the key at place 27 of the array inverted in the
       high half compare
     - tables, second window, packet beat 28
   * - 3, 8
     - slice 3, entry 23, row 6: the value's clock enable inverted
     - tables, second window, ``SLICE_STAT[3][3]`` 95, expected 63
   * - 3, 14
     - slice 0, row 4: the SRAM read enable stuck at 0
     - tables, first window, packet beat 1 (the probe of row 4)
   * - 3, 16
     - reset synchronizer of the register domain: the mode select's test
       mode input stuck at 0
     - no run: in scan the select then gives ``rst_in_n | stage2_n``, and the
       second stage is cleared asynchronously whenever ``rst_in_n`` is 0
   * - 3, 23
     - slice 1: one entry always seen as free once the entry before it is
       valid
     - tables, third window, ``SLICE_STAT[1][3]`` 64, expected 63
   * - 3, 25
     - slice 3, entry 27: bit 15 of row 5 inverted in search stage 1
     - tables, second window, ``SLICE_STAT[3][5]`` 123, expected 124
   * - 3, 26
     - slice 3, search stage 2: bit 5 of a pair minimum stuck at 0
     - tables, third window, ``SLICE_STAT[3][3]`` 67, expected 63
   * - 3, 29
     - slice 1, row 0: the group compare of the valid clock enable of
       group 1 stuck at 1
     - tables, first window, packet beat 1
   * - 3, 31
     - slice 3: the written-last term of entry 30 inverted in the held
       match
     - tables, second window, ``SLICE_STAT[3][5]`` 123, expected 124
   * - 3, 91
     - slice 2, row 5: forwarding from the operation just ahead across
       windows
     - resets, packet of window 2 (the boundary run in slice 2)
   * - 3, 93
     - merge: the high half equal compare cleared
     - tables, second window, packet beat 6
   * - 3, 99
     - register port: the statistics slice register loaded outside the
       access state
     - no run: it is then loaded with the same address in the first cycle
       of the statistics wait, several cycles before it is used
   * - 3, 100
     - slice 2, entry 30, row 6: the value's clock enabled without the reset
       term
     - no run: as for 3, 1, with row 6 compared against the minimum of rows
       0 and 1
   * - 3, 102
     - merge: bit 8 of the window number stuck at 0
     - no short run: it needs 256 windows after a reset, about 0.7 ms
   * - 3, 105
     - slice 2, entry 22, row 6: the value's clock never enabled by a write
       or a row hit
     - tables, second window, ``SLICE_STAT[2][3]`` 95, expected 63
   * - 3, 108
     - slice 0, bit array: bank 1 read for the pairs of every bank
     - no run: each pair of bank 1 reads its word again, so the extra reads'
       data reaches no output
   * - 4, 1
     - slice 2, row 2: one word's compare in the valid flops of group 1
       stuck at 1
     - not answered: a write anywhere in group 1 then sets the valid flop
       of that one word, which shows only for a key whose only minimum lies
       in that word
   * - 4, 2
     - slice 1: the written-last term of entry 14 stuck at 0 in the held
       match
     - tables, second window, ``SLICE_STAT[1][5]`` 123, expected 124 (the
       old key's flip after its replacement)
   * - 4, 19
     - PLL control: bit 4 of ``PLL_DIV_DEN`` inverted at the PLL
     - modes, core clock period 0.6711 ns, expected 0.6720 ns
   * - 4, 21
     - slice 1, entry 30: bit 12 of the key stuck at 1 where the entry
       loads it
     - tables, third window, ``SLICE_STAT[1][3]`` 64, expected 63
   * - 4, 22
     - merge: bit 9 of the key at one place of the array inverted in the
       low half compare
     - tables, second window, packet beat 13
   * - 4, 23
     - slice 1: bit 10 of one frozen minimum stuck at 1
     - tables, second window, packet beat 1 (estimate ``0x0452``)
   * - 4, 90
     - slice 1, entry 27, row 3: the early index match stuck at 1
     - tables, second window, ``SLICE_STAT[1][3]`` 95, expected 63
   * - 4, 95
     - register port: the core end starts its last access again in every
       idle cycle
     - no check: a repeated write stores the same value, and a repeated read
       still returns a value taken between the request and the acknowledge,
       as the specification allows
   * - 4, 96
     - register port: the core_ready count not cleared by the ``clk_reg``
       copy of the core reset
     - no run: the asynchronous clear of the armed bit clears the count
       with every core reset, so the two differ only in the first cycles
       after power on, while ``rst_reg_n`` holds the port
   * - 4, 97
     - slice 1, row 0: the clock of the valid flops of group 5 always enabled
     - tables, second window, ``SLICE_STAT[1][5]`` 123, expected 124
   * - 4, 98
     - slice 2, entry 8, row 5: the same-index term stuck at 0 for the entry
       written in the cycle before
     - tables, second window, ``SLICE_STAT[2][3]`` 64, expected 63
   * - 4, 99
     - report queue: bank 1 read in every cycle
     - no run: the output takes a bank's data only in the cycle after its
       own read, so the extra reads reach no output
   * - 4, 105
     - slice 1, entry 29, row 4: the value's clock never enabled by a write
       or a row hit
     - tables, second window, ``SLICE_STAT[1][3]`` 95, expected 63
   * - 4, 109
     - slice 2: the candidate table's capture threshold not reloaded at
       the marker
     - resets, window 2, ``SLICE_STAT[2][3]`` 0, expected 10
   * - 5, 5
     - slice 2, row 0: the clock of the valid flops of group 1 enabled in
       reset only by the marker
     - not answered: the flops keep their values through a reset, which
       shows only for a key whose only minimum lies in a word of that group
       written before the reset. At power on the marker's start value clears
       them
   * - 5, 13
     - slice 2: the clock of the shown report count enabled without the
       reset term
     - resets, ``SLICE_STAT[2][6] after rst_n`` reads 1, expected 0
   * - 5, 14
     - clock root: the first stage of the parser reset synchronizer never
       reset
     - no check: the parser domain then leaves reset one ``clk_parser`` edge
       earlier, and the specification does not fix the first cycle after
       ``rst_parser_n`` in which a descriptor is taken
   * - 5, 15
     - clock root: the scan select of the parser clock stuck at 0
     - modes, second scan entry, ``PARITY_ERRORS[0] in scan`` reads 0,
       expected 1
   * - 5, 24
     - slice 3, entry 31, row 5: bit 7 of the held index stuck at 1 in the
       index match
     - tables, third window, ``SLICE_STAT[3][3]`` 64, expected 63. The table
       keys of slice 3 in that window changed with the order of the
       replacing keys, and the catch rests on bit 7 of entry 31's row 5
       index being 0
   * - 5, 90
     - slice 1, recovery: bit 0 of the owed last beats' increment stuck at 1
     - no run: the count goes wrong only when a walk closes while a last
       beat is still owed, which needs the merge to hold the slice's
       ``rep_ready`` at 0 for a whole window. The merge takes a window's
       reports within a few hundred cycles
   * - 5, 92
     - slice 3, entry 26, row 2: the same-index term stuck at 1 for the
       entry written in the cycle before
     - tables, third window, ``SLICE_STAT[3][3]`` 67, expected 63 (the flip
       of a key at 1.0 right after the replacement of entry 26)
   * - 5, 93
     - register port: a launch that does not wait for the toggles to agree
       in the present cycle
     - no run: as for 2, 90. In the idle state with core_ready at 1 the
       request toggle does not move, and core_ready falls before a reset
       core end moves its acknowledge toggle
   * - 6, 5
     - slice 1, bit array: the valid flop of bitmap 234 not cleared by reset
     - resets, first window after ``rst_n``, ``SLICE_STAT[1][2]`` 751,
       expected 752
   * - 6, 6
     - slice 3, row 5: bit 9 of the first partial sum of the index inverted
     - not answered: every key's row 5 index moves by 2, up or down. Keys
       on one bucket mostly move together, so a change shows only where a
       shared bucket parts or two buckets 4 apart meet, in a key's only
       minimum row
   * - 6, 7
     - merge: the low half key compare of place 1 stuck at 1
     - tables, third window, packet beat 2 (key ``0xF34E001F``, expected
       ``0xF34E0002``)
   * - 6, 12
     - ingress 0: the function mode input of the core side's parser reset
       select stuck at 1
     - no run: with ``test_mode`` at 1 the input of that synchronizer is
       held at 1 and both selects give 1, and with ``test_mode`` at 0 the
       pin is 1 anyway, as for survivor 14 in "Sign-off mutants"
   * - 6, 13
     - PLL control: bit 4 of ``PLL_DIV_INT`` lost where the register is
       written
     - resets, read-back, ``PLL_DIV_INT`` reads ``0x45``, expected ``0x55``
   * - 6, 14
     - slice 0, entry 6, row 2: the value register clocked on the falling
       edge
     - not answered: the victim search then sees a new value one cycle
       early, which shows only when the entry's only minimum row is raised
       exactly 3 cycles before a candidate. The resets run makes that test
       in exact cycles for entry 8, row 3 of slice 0 alone
   * - 6, 24
     - slice 1, row 3: the valid flop of word 2 of group 7 not cleared by
       reset
     - not answered: as for 5, 5, for one word
   * - 6, 28
     - slice 1, bit array: the valid flop of bitmap 271 lost when another
       word of its group is written
     - resets, first window after ``rst_n``, ``SLICE_STAT[1][2]`` 753,
       expected 752

Six survivors can be reached and are not answered. Four sit in the valid
flops of a sketch row (2, 28, 4, 1, 5, 5 and 6, 24) and show only for a key
whose only minimum lies in the one word or group, after a reset for the
three that lose their reset. A bench that catches every such mutant needs a
probe in each of 128 words of 7 rows in 4 slices, and each probe needs about
60 flips to be reported at the reset thresholds of the first window. 6, 14
needs a raise in one table entry and row at an exact cycle, and 6, 6 a
bucket that the changed index parts or joins. The bit array has no such
limit, because its flip count shows every word at once, and the resets run
checks all 512 words of each slice around a reset.

The mutant check of sign-off then drew seeds 2 to 6 on the bench of
5d8c069 (run mut-a1). Seeds 2, 3 and 4 gave exactly the counts above. Seeds
5 and 6, which no test was written against, caught 25 and 22 of 30 over all
modules, below the bar, and 17 and 20 of 20 in control logic. Most of their
survivors can be reached by a short run aimed at one copy of a repeated
structure (valid flops of one group that a core reset must clear, one
table entry, one place of the merge) or by a register read back
(``PLL_DIV_INT`` bit 4). The run record of mut-a1 lists them.

The checks for them came in 195d34a, and seeds 7 and 8, which no test had
been written against, were drawn on that bench (run mut-a2): 28 and 24 of
30, 18 and 15 of 20. Two survivors of seed 8 were reachable by short runs
and are now caught by the pairs at the edges of the sampling threshold
(922f091), where seed 9, drawn then (run mut-a3), caught 22 of 30. One
survivor of seed 9 is caught by the exact window length (7ae1f3b). On that
bench the mutant check of sign-off drew seeds 2 to 10 (run mut-a4), and
seed 10, which no test had been written against, caught 26 of 30.

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules, mut-a4
     - Control logic, mut-a4
   * - 2
     - 27 of 30
     - 19 of 20
   * - 3
     - 27 of 30
     - 16 of 20
   * - 4
     - 29 of 30
     - 17 of 20
   * - 5
     - 27 of 30
     - 18 of 20
   * - 6
     - 26 of 30
     - 20 of 20
   * - 7
     - 28 of 30
     - 18 of 20
   * - 8
     - 25 of 30, below the bar
     - 16 of 20
   * - 9
     - 23 of 30, below the bar
     - 19 of 20
   * - 10
     - 26 of 30
     - 19 of 20

Seeds 8 and 9 stay below the bar over all modules. Seed 8's survivors are
a long counter and four single copies of repeated structures: the valid
flops of one word of a sketch row (two), one candidate table value, and a
value bit that needs an estimate of 1,024.0. Seed 9's are a long counter,
a row index bit whose inversion moves all keys alike, a parser reset stage
that the specification does not time, a full-table term that the fill
order never exercises, one row's valid flops not cleared by ``rst_n``, one
compare of one entry's minimum, and bit 12 of one row in the capture
compare, which needs a row value above 256.0. The run record of mut-a4
lists every survivor of seeds 2 to 10 with its reason. The sketch rows
hold 3,584 words and the candidate tables 896 values, and an estimate is
the minimum over seven rows, so a probe aimed at one copy needs partner
keys in the six other rows; the bench's 40 s reach one word group per row
and slice and one row per entry, and any draw may hit another copy.

Not checked
~~~~~~~~~~~

The bench does not check the 64-cycle bound on recovery, the contents of the
scan chains, the register port and the report stream between a shift and
the resets that follow it, or an overflow in functional mode, which the
traffic never causes. The check that ``m_axis_tvalid`` is never unknown can
fail only in a four-state simulator, and has not been seen to fail.

The tables run reaches one word of each row and slice in the first window
after a reset, one group of each row's valid flops per slice in the first
window and one per table entry in the second. A bit of the victim search's
values stuck at 0 in bit 2 or in bits 8 to 15, or stuck at 1 in bit 0 or 4,
is not shown. The capture thresholds are met exactly from above, not one
below. The probes show a valid flop of a row that is set wrongly, but not one
that misses its reset, since the marker clears them all at power on and no
run probes a row's words after a reset in mid-operation.

The specification does not fix the first ``clk_parser`` cycle after
``rst_parser_n`` in which a descriptor is taken, so the bench sends 8 cycles
later and does not check how many stages the parser reset passes.

Lock lost run
~~~~~~~~~~~~~

The run ``+test=lock_lost +seed=7`` checks the lock lost bit (``STATUS[3]``)
of release 1.1 against the section "Lock loss" of the interface
specification. It is the last entry of the run lists of
``tb/run_cluster.sh`` and ``design.json``, from which sign-off takes its
runs, and the PLL model and the cluster model hold the loss of lock and the
``STATUS_LOST`` bit. You run it alone
with ``tb/run_cluster.sh lock_lost``, or with the other seven runs with
``make signoff-function-cluster``.

How lock is dropped
^^^^^^^^^^^^^^^^^^^

At the ports, lock can be lost only by stopping the reference. The dividers
change only in reset, and the drop caused by a write of 1 to
``PLL_CONTROL[0]`` must never set the bit. The PLL model
(``models/hhd_pll.sv``) drops lock when ``clk_ref`` has no rising edge for
2 reference periods, measured between its last two edges, and keeps its
output at the last frequency. Lock returns at the 257th edge after the
edges resume (``LOCK_CYCLES`` is 256), as after a PLL reset. A PLL reset
still stops the output and drops lock at once.

A drop shorter than the relock time cannot be made from the reference, so
the model also holds lock at 0 for a given time while the output runs on,
whenever the count ``drop_requests`` in its package ``hhd_pll_model_pkg``
changes, for the time in ``drop_length``. Lock rises again at the end of
the drop if the PLL is still out of reset. The bench sets both from its
own code, because a bench may not reach inside the design, and until it
does the model behaves as before.

The seven release 1.0 runs never stop the reference while locked, so the
new drop never acts in them. When the drop was added to the model, the runs
of that time passed on the release 1.0 RTL with either model, and only the
two reset_sweep runs then in the list logged differently. They reached their
bypass steps 5 to 45 ns earlier because of Verilator's random start state,
also with the new drop disabled.

The bench stops ``clk_ref`` with ``ref_clock_on`` at a falling edge, so it
knows when lock falls. Edge 0 of a loss is the next rising edge of
``clk_reg``, as in the specification. Every ``STATUS`` read is kept with the
edge that acknowledged it. A ``clk_reg`` register is acknowledged in the
first edge that sees the request, so back-to-back reads are 3 edges apart.
A loss whose lock fall meets a ``clk_reg`` edge in the same time step is
left out of the edge count with a note. None did in seeds 1 to 16, which
all pass.

What the run does
^^^^^^^^^^^^^^^^^

1. Power on and lock in functional mode, with ``STATUS`` at 0x3. Drops of
   lock with the PLL output running follow. ``CFG_SAMPLE`` is written
   0x1234 and ``CFG_WINDOW`` 0x5000, and early in window 1 lock is dropped
   for 2 ns, from 1.5 ns after a rising edge of ``clk_reg`` at the pin, so
   that no edge samples it at 0. The 1.5 ns to each edge leave room for the
   routed netlist, whose clock reaches the flops a few hundred ps after the
   pin. Ten ``STATUS`` reads follow back to back, and about 2 us later
   ``STATUS``, ``CFG_SAMPLE``, ``CFG_WINDOW`` and ``WINDOW_NUMBER`` are
   read. Unless lock lost reads 1, every ``STATUS`` read must show 0x3, the
   two settings must hold, ``WINDOW_NUMBER`` must still read 1 and every
   packet must match the model. A drop of 20 ns, which the synchronizer
   samples, must then reset the core. ``STATUS`` must read 0xB once lock is
   back, the ``CFG_*`` registers their reset values and ``WINDOW_NUMBER``
   0, and a write of 1 and then 0 to ``PLL_CONTROL`` relocks the PLL with
   ``STATUS`` at 0x3.
2. Loss in mid-traffic. ``CFG_WINDOW`` and ``CFG_REPORT`` are written and
   all four streams send one descriptor per cycle with 2% odd parity. After
   300 ``clk_parser`` cycles ``clk_ref`` stops, with ``STATUS`` read back to
   back from edge -6 to 24. The streams then send fillers and the model
   takes the core reset. ``STATUS`` must read 0x8. Once ``clk_ref`` runs,
   every poll until lock returns must show the bit at 1 and no core_ready
   without lock. Then ``STATUS`` must read 0xB, the ``CFG_*`` registers
   their reset values, and ``PARITY_ERRORS`` and ``OVERFLOWS`` 0. A window
   of 300 cycles of sure traffic is checked against the model. The bit must
   still be 1 after it and after writes of 0 to ``PLL_CONTROL`` and of all
   ones to ``STATUS``. A write of 1 to ``PLL_CONTROL[0]`` clears it, and
   after a write of 0 the PLL relocks with ``STATUS`` at 0x3.
3. After a write of 1 to ``PLL_CONTROL[0]`` with lock, ten reads show the
   bit at 0, then ``STATUS`` reads 0x0. With ``clk_ref`` stopped, ``STATUS``
   reads 0x0 4,000 ``clk_reg`` cycles after ``PLL_CONTROL`` is cleared and
   0x4 after 4,100. ``clk_ref`` then runs and lock arrives with ``STATUS``
   at 0x7 and the bit 0 in every poll. The loss that follows, read from edge
   -5, gives 0xC, and a write of 1 clears both bits.
4. Five losses, each with a write of 1 to ``PLL_CONTROL[0]`` requested
   before one of edges -1 to 3 and performed in that edge. The next read
   must show the bit at 0, ``STATUS`` 0x0 20 cycles later, and the bit must
   stay 0 while the PLL relocks. Writes that miss edge 1, 2 or 3 fail the
   run as a bench fault.
5. PLL bypass, entered with the three resets and ``PLL_CONTROL`` cleared so
   that the PLL locks. ``CFG_REPORT`` is written and each stream sends 1 to
   4 descriptors of odd parity. In the loss that follows, reads from edge -4
   must all show core_ready at 1, and ``STATUS`` reads 0x9. Once ``clk_ref``
   runs, ``CFG_REPORT`` must be kept and ``PARITY_ERRORS`` must count the
   descriptors sent before the loss plus one per stream sent after it.
6. ``rst_reg_n`` leaves the bit at 1. A read during ``rst_n`` shows it at 0.
   After ``rst_n``, ``PLL_CONTROL`` reads 1 and ``STATUS`` shows lock and
   the bit at 0.
7. Every read kept over the losses (26 reads of 3 losses in seed 7) must
   show lock at 1 before edge 2 and at 0 from it, and the bit at 0 up to
   edge 2 and at 1 from edge 3. The reads must include edges 1, 2 and 3,
   and further losses with later first edges follow if one is missed.
   Within a loss, a read after one with lock at 0 or the bit at 1 must show
   the bit at 1, the bit is never 1 with lock, and ``STATUS[2]`` does not
   change.

.. list-table:: Where the run meets the requests of the specification's table
   :header-rows: 1

   * - What meets
     - Step and check
   * - a ``STATUS`` read acknowledged in the edge that sets the bit
     - 7, the read in edge 2 shows 0 in bits 1 and 3 and the read in edge 3
       the bit at 1
   * - a write of 1 to ``PLL_CONTROL[0]`` in the cycle that the
       synchronized lock falls
     - 4, writes in edges 1 and 2
   * - lock falls while ``PLL_CONTROL[0]`` is 1
     - 3, and the writes of step 4 in edges -1 and 0
   * - lock falls in PLL bypass mode
     - 5
   * - lock arrives after a lock timeout and then falls
     - 3, ``STATUS`` 0xC
   * - ``rst_n`` while the bit is 1
     - 6

The bench assumes bounds that the specification leaves open. In functional
mode core_ready is 0 by about edge 33 of a loss (``STATUS`` reads 0x8 8
cycles after the read in edge 24), and the core domain is in reset once
the fillers start. In bypass ``STATUS`` reads 0x9 8 cycles after the read in
edge 14.

The run takes 3.3 to 4.5 s on a loaded machine. In the bench check of
sign-off on the release 1.1 RTL it took 4.1 s of the 35.3 s of all eight
runs of the bench of 9f70200, at a load of 2.5 to 4 (see Simulation time).
Every loss after the first is cleared with a PLL reset, which stops the
output, and the PLL relocks with only ``clk_reg`` and ``clk_ref`` running.
This keeps the run short.

Checks of the lock lost run seen to fail
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each fault below was selected by a plusarg in a scratch copy of the bench,
the PLL model or a stand-in RTL, and none is kept. The stand-in is the
release 1.0 RTL with the bit added from the specification, as one register
in ``hhd_pll_ctrl`` that is set when ``lock_seen`` is 1, the synchronized
lock 0 and the PLL reset 0. The run passes on it, and every new check fails
on at least one fault. On the release 1.0 RTL the bit reads 0, and the run
fails because a read after one with lock at 0 shows the bit at 0.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by (first message)
   * - bit set by a lock timeout
     - step 3, ``STATUS`` 0xC after 4,100 cycles, expected 0x4
   * - bit not cleared by a write of 1 to ``PLL_CONTROL[0]``
     - step 2, ``STATUS`` 0x8 after the PLL reset was written
   * - bit cleared when lock returns
     - step 2, ``STATUS`` 0x3 while the PLL locks and after it
   * - bit cleared by any write to ``PLL_CONTROL``
     - step 2, ``STATUS`` 0x3 after the write of 0
   * - bit not cleared by ``rst_n``
     - steps 1 and 6, the bit at 1 at the start and during ``rst_n``
   * - bit cleared by ``rst_reg_n``
     - step 6
   * - setting wins over the write of 1
     - step 3, the bit at 1 after the PLL reset was written
   * - setting on the fall only, winning over a write in that edge
     - step 4, the bit at 1 after the write in edge 2
   * - no PLL reset term (a fall seen one edge before a write of 1 in edge 1
       sets the bit)
     - step 4, the bit at 1 after the write in edge 1
   * - lock counted as seen since the last write of 0, PLL reset or not
     - step 3, the bit set by the PLL reset, and steps 2 and 4
   * - lock counted as seen through ``rst_n`` only
     - step 2, the bit at 1 while relocking after the clearing write
   * - bit set one edge late
     - step 3, the bit at 1 after the PLL reset was written (set again after
       the clear), and steps 4 and 7 (reads in edge 3 show 0)
   * - bit set from the unsynchronized lock, one edge early
     - step 7, the read in edge 2 shows the bit at 1
   * - bit not set in bypass
     - step 5, ``STATUS`` 0x1 with ``clk_ref`` stopped
   * - bit not set when lock came after a timeout
     - step 3, ``STATUS`` 0x4, expected 0xC
   * - ``STATUS[1]`` and the bit behind a third synchronizer stage
     - step 7, the first read with lock at 0 in edge 3, expected 2
   * - bits 2 and 3 of ``STATUS`` swapped
     - step 2, lock timeout changes during the reads
   * - bit a one-cycle pulse
     - step 2, a read after one with lock at 0 shows the bit at 0
   * - ``PLL_CONTROL`` not set by ``rst_n``
     - step 6, and the window of step 2
   * - lock timeout 200 cycles early
     - step 3, ``STATUS`` 0x4 after 4,000 cycles
   * - core reset request taken from the PLL's lock ahead of the
       synchronizer (the RTL of ``1a52345``)
     - step 1, ``STATUS`` 0x2 in the reads after the 2 ns drop, then
       ``CFG_SAMPLE`` 0xFFFF, ``CFG_WINDOW`` 0x1000 and ``WINDOW_NUMBER``
       from 1 to 0 with the bit at 0
   * - core not reset by a loss once locked (clock root)
     - step 2, core_ready before lock, settings kept, the window's counts
   * - bypass core reset by a loss (clock root)
     - step 5, core_ready falls in the reads, ``CFG_REPORT`` and
       ``PARITY_ERRORS`` cleared
   * - PLL model never loses lock
     - step 2, no read shows the bit, and the window holds pairs sent before
       the stop
   * - PLL model drops lock after 1.5 periods, not 2
     - step 7, the first read with lock at 0 in edge 1
   * - PLL model never relocks after a loss
     - step 2, lock not seen
   * - bench does not reset the model at the loss
     - step 2, the window's counters (``SLICE_STAT[0][2]`` 283, expected
       716)
   * - bench expects the bit at 0 once lock returns
     - step 2, the bit at 1 while relocking
   * - bench expects the bit from edge 4
     - step 7, the first read with lock at 0 in edge 2, expected 3
   * - bench stops ``clk_ref`` one edge late
     - the last rising edge of ``clk_ref`` one period late
   * - bench reads from edge -14
     - edge -14 passed already
   * - bench reads all three losses from edge -6, with no further losses
     - no read in edges 1 and 2
   * - bench writes only before edges -1 to 1
     - no write requested before edges 2 and 3
   * - bench expects a packet before the loss
     - the packet of window 0 had not arrived before lock fell

Not checked in the lock lost run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Only two drops are made with the PLL output running, one of 2 ns between
two samples and one of 20 ns, each at one place relative to ``clk_reg``. A
drop of 5 to 10 ns, for which the specification gives no outcome, is not
made. The short drop falls in window 1, not after several windows, because
each microsecond of running core clock costs about 0.27 s of the run. The
loss in mid-traffic falls in the first window. ``WINDOW_NUMBER`` is seen to
restart from 0 only after the 20 ns drop, which comes in window 1 when the
short drop has left the core running. A window before the loss in
mid-traffic would cost about 0.9 s. No loss is made in scan. During a loss
the report port gets only the sink's usual checks, with no packet waiting.
The run was not made in the four-state simulator. The drops with the
output running passed on the synthesized and routed netlists in the
sign-off gate simulation of run cluster-s12.

Scan traffic run
~~~~~~~~~~~~~~~~

The run ``+test=scan_traffic +seed=8`` checks what the ports show of the
test mode of release 2.1 (interface specification, section "Test mode").
It enters scan mode by the sequence of the section "Modes", runs two
windows of 4,096 ``clk_scan`` cycles with ``clk_parser``, ``clk_reg`` and
``clk_ref`` stopped, and leaves scan by the same sequence. You run it alone
with ``tb/run_cluster.sh scan_traffic``. It takes about 1.7 s.

In scan mode every SRAM reads 0 and takes no write, so a pair that meets no
earlier pair of its bitmap or buckets in the cycles just before it sees all
of them at 0. It flips, and each of its buckets takes exactly 1.0. Pairs
back to back still see each other through the pipeline. The run builds on
both:

1. Before scan, four keys per slice flip 12 times back to back and then
   once more spaced, each with its bitmap in another bank of the bit
   array. An idle macro holds its last read, so the read port of every
   SRAM of the slice then holds a word of one of these keys.
2. In the first scan window, ``PLL_CONTROL`` is written 0, ``CFG_CAPTURE``
   2.0 and ``CFG_REPORT`` 1.0625. After 470 ``clk_ref`` cycles ``STATUS``
   must read core_ready 1 and lock 0, and ``PLL_CONTROL`` must read 1,
   the level of the PLL reset that test mode holds (interface
   specification, section "Test mode"). The other 31 bits must read 0,
   which the register table gives, since ``PLL_CONTROL`` has no other
   field.
3. In the second window each slice takes seven probe keys. Probe r shares
   the row r bucket of the last key of step 1. A probe flips twice back to
   back, which captures it at 2.0, and once more spaced, on a bit that the
   key of its bank holds, which takes its entry back to 1.0. Two partner
   keys back to back on each of its other six buckets raise those rows of
   the entry to 2.0, so row r is its only minimum and no entry is heavy.
4. After the window every slice must read 105 pairs, sampled pairs and
   flips, no replacement, lost candidate or report, and 2 windows. Seven
   captures are a condition of the test. The report stream must carry two
   beats, each 0 with ``m_axis_tlast`` at 1, because the queue reads every
   beat from its SRAMs.
5. After scan, ``PLL_CONTROL`` must read 1 and ``STATUS`` core_ready 0. Once
   ``PLL_CONTROL`` is cleared the PLL must lock and the core must run at
   0.672 ns.

A bit array SRAM whose read data leaks in scan returns the word of step 1,
so the spaced probe flip finds its bit set and is lost (counter 2). A row
SRAM returns a bucket of about 13.0 to its probe, which then reads 2.0 and
is reported (counter 6 and an extra beat). A report queue SRAM returns its
last beat, which shows when that beat is not 0.

The bench drives ``test_mode`` from a process of the module, and the class
that changes modes only requests the change. Written from the class, the
pin left the read data masks stale in Verilator, which evaluated them only
at each macro's read clock, and the release 2.1 RTL failed steps 3 and 4.
The flattened netlist of the mutant check did not show this. The pin still
changes in the same time step, and the logs of the eight other runs are
the same as before.

Not checked in the scan traffic run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- ``pll_reset`` is not a port, and in scan the core runs on ``clk_scan``
  and lock is forced to 0, so a PLL left running in scan is not seen.
- No report queue SRAM is read before scan, so a leak of its read data
  shows only where the macro starts with a word that is not 0, as from the
  random and all-ones starts, and not from all zeros.
- The lock timeout and lock lost bits in scan, a load and capture through
  the chains, and the run on the netlists.

Where requests meet
-------------------

The interface specification states the outcome wherever two requests can
meet on one address or resource, or that their order is free. This table
names the section that states each outcome and the runs whose checks fail
when the outcome differs. Slice runs are those of ``tb/run_slice.sh``,
cluster runs those of ``tb/run_cluster.sh``, and unit benches those of
``tests/units``.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome (interface specification)
     - Bench run
   * - settings at the slice pins in the tick cycle
     - Port slice, Window boundary
     - slice settings, seeds 1 and 2 (verdicts that differ under the last
       or the next threshold)
   * - ``CFG_*`` write at the boundary where settings are taken
     - Cluster, Registers (table of writes), and Window timer
     - cluster settings (writes followed by a read of ``WINDOW_NUMBER``,
       and a write just after the boundary, which waits a window), unit
       bench ``hhd_window_timer_tb`` (a store in each core cycle from 6
       before to 2 after the tick at the slices)
   * - ``cfg_report`` while the frozen copy is walked, and the next window
       ending during the walk
     - Port slice, Recovery
     - slice settings, seeds 1 and 2, and six other slice runs (a frozen
       copy judged with the next ``cfg_report`` fails them), slice stalls,
       seed 3 (a cut walk must send the first reports of its walk in
       order, then its ``rep_last``, ahead of every beat of the next window,
       and counter 6 must count the reports that it sent; a hold over two
       window ends, and walks whose ``rep_ready`` returns 0 to 15 cycles
       before the cut)
   * - packet at a full queue
     - Cluster, Reports
     - cluster settings (``PACKETS_DROPPED``, header counts, the packets
       after the drop), unit bench ``hhd_merge_queue_tb``
   * - packet written while the port takes beats (order free)
     - Cluster, Reports
     - unit bench ``hhd_merge_queue_tb`` (receiver at 50% after the full
       queue, with packets kept whole and dropped ones counted in the next
       header, and a header written 1 and 2 cycles after the beats that it
       needs have moved)
   * - slices' reports reaching the merge in one cycle, ties
     - Cluster, Reports
     - unit bench ``hhd_merge_queue_tb`` (random arrival, estimates and
       keys from small sets), cluster workload and settings
   * - every slice offering a report in every cycle
     - Cluster, Registers (counter 6) and Reports
     - unit bench ``hhd_merge_queue_tb`` (the cycle of every handshake)
   * - ``stat_value`` while a counter changes
     - Port slice, Statistics
     - every slice run (``stat_value`` compared with the model in every
       cycle from the third after each reset, with ``stat_sel`` random in
       free cycles)
   * - register read of a counter that is counting
     - Cluster, Registers
     - unit bench ``hhd_regport_tb`` (counters stepping at the edge that
       samples the read and one edge before it), cluster workload and
       settings (``SLICE_STAT`` requested 20 core cycles after the read of
       ``WINDOW_NUMBER`` that returned the new number, taken 20 to 28 core
       cycles after it, and counter 6 after the other counters)
   * - access in the first cycle after ``rst_n``
     - Cluster, Registers and Register access during resets
     - every cluster run (``PLL_CONTROL`` cleared then and read back as 0),
       cluster reset_sweep (core read), unit bench ``hhd_regport_tb``
   * - access in the first cycle after ``rst_reg_n``
     - Cluster, Register access during resets
     - cluster reset_sweep (24 steps), unit bench ``hhd_regport_tb``
   * - access during and just after ``rst_parser_n``
     - Cluster, Register access during resets
     - cluster resets
   * - core access while core_ready is 0, and ``rst_n`` during an access
     - Cluster, Register access during resets
     - cluster reset_sweep, cluster resets (the kept write ended by
       ``rst_reg_n``)
   * - divider write less than 8 cycles into the PLL reset
     - Cluster, Registers
     - cluster resets, unit bench ``hhd_regport_tb``
   * - descriptor at a full FIFO, and of odd parity there
     - Cluster, Descriptors
     - cluster modes, unit bench ``hhd_ingress_tb`` (random traffic against
       a slow core, and the acceptance of each descriptor in the freed entry
       run)
   * - pairs on one bitmap word, bucket or SRAM word in flight
     - Port slice, Bitmaps and weights
     - slice boundary, rows and subnet
   * - window boundary behind writes of the same word
     - Port slice, Window boundary
     - slice boundary and rows, cluster resets (boundary in a run of flips)
   * - candidate during the victim search
     - Port slice, Candidates
     - slice replace and entries, cluster resets, modes and tables (full
       tables, candidates at and just above the victim's value)
   * - requests at the lock lost bit
     - Cluster, Registers, Lock loss (its table)
     - cluster lock_lost (see "Lock lost run")

The unit benches check the cycle counts of these outcomes at the ports of
the unit that sets each one, as described below. The cluster bench reads
slice statistics at the 20-cycle bound, as closely as the ``clk_reg``
handshake allows. The cluster runs check only which window a settings
write reaches, because the core cycle of the settings cut is not seen at
the cluster's ports, and a counter read in the cycle that it counts is
checked at the register port alone.

The slice's stalls run checks that a cut walk sends only the first reports
of its walk, in order, and that counter 6 counts them. It does not check
how many reports a cut walk sends. With ``rep_ready`` at 0 the slice sends
two, one at its pins and one held behind them, and the interface
specification does not state how many beats the slice holds behind its
port. Counter 6 of a cut window is taken as the reports actually sent,
which the specification does not state either.

Cycle counts in the unit benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four benches in ``tests/units`` check five cycle counts of the interface
specification exactly, each at the ports of the unit that sets it. ``make
test-units`` runs them with seed 1, and each run takes less than a second
after its build. Seeds 2 and 3 pass as well. Where a count is measured from
a point that the unit's ports do not show, the bench takes that point from a
port or a state that stands in for it, as the last column says.

.. list-table::
   :header-rows: 1

   * - Count (interface specification)
     - Bench and check
     - What stands in
   * - settings stored 3 cycles before the tick reaches the slices take
       effect with it, later ones a window later (Cluster, Window timer)
     - ``hhd_window_timer_tb``. New values of all four settings are stored
       in one core cycle, in turn in each cycle from 6 before to 2 after the
       tick at ``win_tick``. A store 3 or more cycles before the tick must
       reach that tick, and a later one the next tick, both with the
       thresholds at the slice pins and with the length of the window that
       starts there. A model of the specification checks ``win_tick``, the
       slice settings and ``WINDOW_NUMBER`` in every cycle, including the
       first tick 4,096 cycles after reset.
     - A setting is stored in the first cycle in which the register port's
       ``cfg_*`` outputs hold it. These drive the timer's inputs directly,
       so the bench changes the inputs just after a core edge. The timer's
       own tick, 2 cycles before ``win_tick``, is not a port.
   * - a beat counts as free space 2 core cycles after it moves
       (Cluster, Reports)
     - ``hhd_merge_queue_tb``, on a second report queue written from the
       bench. With 258 beats held, so that no space is free, 1 or 2 beats
       move at consecutive edges. A packet that needs exactly those beats
       must be kept when its header is written 2 cycles after the last
       move and dropped when it is written 1 cycle after it.
       ``PACKETS_DROPPED`` and every beat that leaves are checked.
     - The merge writes the header at a cycle that the cluster's ports do
       not show. At the queue's ports it is the cycle in which the header
       is on the packet input, as the merge's output registers place it.
   * - the merge takes one report every 3 core cycles from the four slices
       together (Cluster, Registers and Reports)
     - ``hhd_merge_queue_tb``. All four slices offer 32 reports in every
       cycle. Each slice's first 2 beats move in the first 2 cycles, and
       from then on exactly one beat moves every 3 cycles, in round-robin
       order, with the 4 ``rep_last`` beats at the end.
     - The takes are not at the ports. After a slice's first 2 beats,
       which the merge's input buffer holds, each handshake follows the
       take of that slice's oldest held beat by one cycle.
   * - the write side sees an entry as free up to 3 ``clk_parser`` cycles
       after the core side has read it (Cluster, Descriptors)
     - ``hhd_ingress_tb``, freed entry run. The core runs at 6.4 ns and a
       numbered descriptor is offered in each of 800 ``clk_parser`` cycles.
       A descriptor taken at a ``clk_parser`` edge must be accepted when
       fewer than 16 entries are held as the write side sees them, where a
       read counts from the second ``clk_parser`` edge after it. The descriptors delivered and the rise of
       ``OVERFLOWS`` must match this exactly. Each read falls 26 ps earlier
       in the ``clk_parser`` period than the one before, so the reads cover
       the whole period.
     - The read is not a port. It is the core edge 3 edges before the one
       that first samples its pair at ``pair_valid``, behind the head
       register and the two pair stages.
   * - a read of a counter that is counting returns the value before or
       after an event, never a mix (Cluster, Registers)
     - ``hhd_regport_tb``. ``WINDOW_NUMBER``, ``PACKETS_DROPPED``,
       ``PARITY_ERRORS[1]`` and ``OVERFLOWS[3]`` step from ``0x0000FFFF``,
       ``0x7FFFFFFF`` and ``0xFFFFFFFF`` at a core edge from 2 before to 1
       after the edge that samples the read. The read must return the new
       value when the step comes before that edge and the old value
       otherwise. Every pair of counter and start value is stepped both at
       the sampling edge and one edge before it.
     - The sampling edge is not a port. The bench places the step by
       counting core edges from the launch at the ``clk_reg`` edge after
       ``reg_req`` (the edge that samples is the fourth), and takes the
       edge that it judges by from the core end's access state.

With seed 1 the freed entry run saw 86 entries freed at a full FIFO. Each
was taken by the descriptor offered at the second ``clk_parser`` edge after
its read and written again 2.015 to 2.999 cycles after the read. The bound
of 3 cycles is reached when the read falls just after a ``clk_parser`` edge.

Each check was run once against a fault, with seed 1. The faults were made
in a scratch copy of the bench, selected by a define, or in a scratch copy
of one unit given to the run script as its RTL folder. None of them is kept
in the project.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - settings reach the timer through one more register (bench copy)
     - ``FAIL: settings stored in cycle -3 from tick 7 reached tick 8,
       expected tick 7`` and ``FAIL: window from tick 7 is 4207 cycles,
       expected the CFG_WINDOW 4244 stored in cycle -3 from tick 7``
   * - settings expected to be taken 2 cycles before the tick (bench copy)
     - ``FAIL: settings stored in cycle -2 from tick 9 reached tick 10,
       expected tick 9``, and 17,922 cycles differ from the model
   * - header reaches the second queue one cycle after the bench writes it
       (bench copy)
     - ``FAIL: queue space: packet 9 of 1 beats kept, expected dropped`` and
       the same for the packet of 2 beats
   * - queue space returned when the read is issued, one cycle early (unit
       copy)
     - the same two failures, and no other check of the bench failed
   * - merge takes expected every 2 cycles (bench copy)
     - ``FAIL: merge rate: handshake 9 (slice 3) in cycle 5, expected 4``
   * - merge rests one cycle after each report, a take every 4 cycles (unit
       copy)
     - ``FAIL: merge rate: handshake 9 (slice 1) in cycle 6, expected 5``,
       and no other check of the bench failed
   * - descriptors reach the ingress one ``clk_parser`` cycle after the bench
       offers them (bench copy)
     - ``FAIL: freed entry: 103 descriptors delivered, 102 expected, 86
       differ`` and ``FAIL: freed entry: OVERFLOWS rose by 697, expected
       698``
   * - a read expected to count from the third ``clk_parser`` edge (bench
       copy)
     - ``FAIL: freed entry: 102 descriptors delivered, 102 expected, 86
       differ``
   * - upper half of ``WINDOW_NUMBER`` reaches the register port one core
       cycle late (bench copy)
     - ``FAIL: counter 0110 stepping from 0000ffff to 00010000 -1 core edges
       from the sample read as 00000000, a mix``, and the same for the other
       two start values

SRAM port clocks
----------------

From release 2.0 each SRAM port is clocked only in the cycles that use it.
In ``hhd_sram_2p`` the macro's read clock ``rclk`` and write clock ``wclk``
each come from an ``hhd_clock_gate`` enabled by that port's enable, which
test mode holds at 0, with the gate's test enable tied low. A slice holds 22
of these gates and the report queue 4.

The unit bench ``hhd_sram_clocks_tb`` checks them at the macro pins. It
holds a bit array (4 SRAMs), a sketch row (1) and a report queue (2), and
drives them with 60,000 cycles of random traffic, broken by stretches of 16
to 48 cycles in test mode in which every unit is kept busy, so that every
port is requested while test mode holds it idle. A core cycle runs from one
falling core edge to the next, and the bench counts the rising edges at each
of the 14 clock pins in it. It compares the count with the port's enable
(``ren_in`` or ``wen_in``) sampled at the rising core edge, from the second
cycle of reset until the traffic has drained, and fails with the messages
below.

.. list-table::
   :header-rows: 1

   * - Message
     - Fault
   * - ``enabled cycle without a clock edge``
     - the enable was 1 and the clock pin did not rise
   * - ``clock edge in a disabled cycle``
     - the enable was 0 and the clock pin rose
   * - ``N clock edges in one cycle``
     - the clock pin rose more than once
   * - ``clock edge in test mode``
     - the clock pin rose in a cycle in test mode
   * - ``missed a kind of cycle``
     - the port never saw an enabled cycle, a disabled cycle, or a cycle in
       test mode in which its unit requested it

Each failure is printed as ``FAIL: <SRAM> <read or write> port in cycle N:
<message>``, the first five of each SRAM in full and the rest as a count.
The bench prints its progress every 20,000 cycles, the count of each kind
of cycle for every port, and ends with ``PASS: hhd_sram_clocks_tb`` or a
``FAIL`` line.

Running it
~~~~~~~~~~

``make test-units``, which CI runs, runs the bench with seed 1 beside the
other unit benches. It then runs the bench twice more on copies of the RTL
in which both gates of ``hhd_sram_2p`` have their enable tied to a constant.
Each of these runs counts as passed only when the bench fails with the
message of its fault and prints no ``PASS``, and as failed when the copy
does not hold the two gates.

.. list-table:: Runs on commit f41e3c0, seed 1
   :header-rows: 1

   * - Run
     - Gate enables
     - Must fail with
     - Result
   * - ``hhd_sram_clocks_tb``
     - the port enables
     -
     - pass, 14 ports over 60,016 cycles with 185 test mode stretches
   * - tied open
     - 1
     - ``clock edge in a disabled cycle``
     - fails from cycle 2 at every port (queue bank 0 read port first)
   * - tied shut
     - 0
     - ``enabled cycle without a clock edge``
     - fails from cycle 7 (bits bank 2 read port first)

In the passing run each port saw 11,461 to 38,136 enabled cycles, 21,877 to
48,552 disabled cycles and 1,359 to 5,678 cycles in test mode with a
request. The simulation took 0.2 s, and ``make test-units`` took 2 minutes
with the builds of all its benches, at a load average of about 9 on 15
cores.

Not checked
~~~~~~~~~~~

The bench compares the edges with ``ren_in`` and ``wen_in``, which are the
nets that enable the gates. A wrong enable term that the gate follows
therefore passes, except in test mode, where the bench takes test mode and
the port request from the inputs of ``hhd_sram_2p``. The bench is two-state
and runs the RTL without delays, so the setup of an enable to its gate and
glitches on a gated clock are left to static timing, and the gates' drive
and placement at the macro pins to the clock check (``make check-clock``).
It covers one sketch row of the seven, and the netlists are not simulated.

Scan shift simulation
---------------------

Every flop of both levels is swapped for a scan flop (``SDFHx*``) after the
floorplan, and the chains are stitched in the placement step, after global
placement. The slice has four chains on ``scan_in[3:0]`` and
``scan_out[3:0]``. The top has twenty. Bits 4i to 4i+3 run through slice
i, chains 16 and 17 hold the spine's ``clk_core`` flops, chain 18 its
``clk_parser`` flops and chain 19 its ``clk_reg`` flops. The synchronizer stages stay plain flops and lie on no
chain. ``SDFHx*`` has only the output ``QN``, so every flop passes its scan
input on inverted, and a chain returns its input inverted when the count of
its flops and of the inverters that repair placed on it is odd.

The scan shift bench takes the netlist of a level's last layout stage, holds
it in shift mode and shifts a pattern through every chain at once. It checks
that each ``scan_out`` shows its chain's pattern exactly the chain's length
later, with the expected inversion, and that no compared bit is unknown.

Running it
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Folder
   * - ``make scan-sim-slice``
     - the slice's last stage
     - ``build/scan_sim/slice/``
   * - ``make scan-sim-cluster``
     - the top's last stage, with the slice's netlist of the stage its views
       came from (``SLICE_VIEW_STAGE``) in all four slice instances
     - ``build/scan_sim/cluster/``
   * - ``make scan-sim-case``
     - three broken copies of the slice's last stage
     - ``build/scan_sim/broken/``

The last stage is the last of ``SCAN_STAGES`` (``3_place 4_clock 5_route``)
whose database is at least as new as the one before it. Each target first
brings its level's placement up to date, writes the netlist with
``scripts/write_netlist.tcl`` and then runs ``scripts/scan_shift.py``, which
does the rest:

1. It writes the kit models of the cells in the netlists into the folder,
   with a 20 ps delay on every flop output. The netlist runs without its
   timing, and the delay keeps a flop from changing its output in the time
   step of the clock edge that the next flop of its chain samples.
2. It traces each chain from ``scan_out`` back through flops, buffers and
   inverters to its ``scan_in``, and through the slices at the top. It checks
   that the chains hold every scan flop of the level exactly once.
3. It takes each chain's length from the stitching step, which prints the
   slice's lengths into ``logs/3_place.log`` and writes the top's into
   ``reports/scan_chains.txt``, and compares the traced lengths with them.
4. It writes ``scan_shift_tb.sv`` and ``files.f`` into the folder and runs
   the four-state simulator of ``tools/``, whose log is ``simulation.log``.

The bench drives the pins as follows.

.. list-table::
   :header-rows: 1

   * - Pins
     - Value
   * - ``test_mode``, ``scan_en``
     - 1
   * - ``rst_n``, and at the top ``rst_parser_n`` and ``rst_reg_n``
     - 1
   * - ``clk`` of the slice, ``clk_scan`` of the top
     - 10 ns period (``SCAN_PERIOD``), the shift period of the specification
   * - ``scan_in``
     - the pattern, changed half a period before each rising edge
   * - all other inputs, ``clk_ref``, ``clk_parser`` and ``clk_reg`` included
     - 0

Chain k of the bench (k counts the chains from 0) receives a one at cycle
8 + 3k among zeros, then an alternating pattern as long as the longest chain
with a phase that depends on k, then eight zeros. The clock runs on until the
longest chain has emptied. Because the one arrives at a different cycle on
every chain, two chains of equal length that are swapped also fail.
``scan_out`` is sampled just before each rising edge. A chain of length L
passes when the one appears exactly L cycles after it entered, following
eight known zeros, and every bit sampled from cycle L on equals the bit
applied L cycles earlier, inverted where the chain inverts.

The script prints a line per chain as it traces and as the bench judges,
then ``every chain shifted its pattern``. It exits with 1 when a chain fails
in the bench or the netlist disagrees with the stitching step, and with 2
when it cannot run, for example when a netlist, a model or the stitching
line is missing, or when the simulator ends without the bench's verdict.

Results
~~~~~~~

These runs used the scripts of commit ``7090f1d`` at 4 threads. The times
are the simulator's share and the whole make target, netlist included.

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Chain lengths
     - Cycles
     - Simulation
     - Target
     - Result
   * - slice
     - ``4_clock`` (64,820 instances)
     - 3,734, 3,734, 3,734, 3,735
     - 7,507
     - 2.4 s
     - 8.3 s
     - 4 chains pass
   * - top
     - ``3_place`` (33,603 instances) with four slices at ``4_clock``
     - slice chains as above on bits 0 to 15, then 2,289, 2,289, 5,068
       and 145 on bits 16 to 19
     - 10,221
     - 5.7 s
     - 12.7 s
     - 20 chains pass

``make signoff`` runs the same bench on the routed netlists (``5_route``) of
the slice and of the top, with the routed slice in all four slice
instances, and CI runs it after its layout steps. In run eco-s1 (commit
``4a53eca``) every chain of the slice and of the release 1.1 top passed.
The lengths and inversions were those above, except that chain 19 of that
top held 146 flops and no longer inverted, because the new ``clk_reg`` flop
of release 1.1 was stitched into it. In runs slice-s9 and cluster-s8 of
release 2.0, whose top is built from RTL again, every chain passed with
the same lengths and inversions as that top, chain 19 with 146 flops.

In runs slice-s9 and cluster-s8 the slice's chains 0 to 2 do not invert
and chain 3 does. At the top, chains 16 and 17 invert and chains 18 and 19
do not. The traced chains hold all 14,937 scan flops of the slice, and at
the top 69,540 flops, the spine's 9,792 among them, beside the 372
synchronizer stages that stay out. Buffering and hold repair put 14 to 40
inverters on each slice chain, always an even number, and none on the
spine's chains. In the runs of 7090f1d the top's target used at most
0.73 GB, which was not measured again.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

``make scan-sim-case`` breaks three copies of the slice netlist at flops in
the middle of their chains and passes only if each run ends with 1. It took
25 s.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench
     - Netlist checks
   * - scan inputs of a chain 0 flop and a chain 1 flop swapped
     - chains 0 and 1 fail, no walking one
     - ``scan_out[0]`` traces back to ``scan_in[1]`` and the reverse, chains
       of 4,357 and 3,111 flops
   * - scan input of a chain 2 flop tied to 0
     - chain 2 fails
     - chain 2 stops at the constant after 1,868 flops, and the chains miss
       scan flops
   * - a chain 1 flop fed from the scan input of a chain 0 flop
     - chain 1 fails
     - ``scan_out[1]`` traces back to ``scan_in[0]``, a flop lies on two
       chains, and the chains miss scan flops

Not checked
~~~~~~~~~~~

The bench checks shift alone. Capture, the clock gates' functional enables,
the SRAMs under ``test_mode`` and the chains with the cells' timing are not
simulated.

Scan capture simulation
-----------------------

In test mode every domain runs on ``clk_scan``. With ``scan_en`` at 0 a
rising edge of ``clk_scan`` makes every scan flop take its functional input
``D``, except where a functional clock gate holds the edge because its
enable, computed from the loaded flops, is 0. The scan capture bench checks
this on the netlist of each level's last layout stage. It loads every chain
with a random pattern, gives one capture pulse, unloads every chain and
compares each unloaded bit with the value that its flop must hold.

Running it
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Folder
   * - ``make scan-capture-slice``
     - the slice's last stage
     - ``build/scan_sim/capture/slice/``
   * - ``make scan-capture-cluster``
     - the top's last stage, with the slice's netlist of ``SLICE_VIEW_STAGE``
       in all four slice instances
     - ``build/scan_sim/capture/cluster/``
   * - ``make scan-capture-case``
     - the top as for ``scan-capture-cluster``, with three faults
     - ``build/scan_sim/capture/case/``

The targets write the netlists as the scan shift targets do and then run
``scripts/scan_capture.py``, which reads the netlists and writes the kit
models with the code of ``scripts/scan_shift.py``. The script traces every
chain from ``scan_out`` to ``scan_in`` and notes the inverters between each
flop and ``scan_out``. It also finds the clock gates (``ICG*``) between each
flop's clock pin and the clock tree. Then it writes ``scan_capture_tb.sv``,
``load.mem`` and ``files.f`` into the folder, runs the four-state simulator
of ``tools/`` and judges what the bench writes into ``capture.txt``.

A run applies ``SCAN_PATTERNS`` patterns (4), drawn from the seed
``SCAN_SEED`` (1), which the script prints first. Each pattern gets exactly
one capture pulse, and the unload of one pattern is the load of the next.
One pattern is not enough, because the reset registers lie on the chains. In
the first pattern of seed 1 the slice's ``reset_n`` register was loaded
with 0, so every flop of the slice captured its reset value and no SRAM data
reached a flop.

.. list-table::
   :header-rows: 1

   * - Pins
     - Value
   * - ``test_mode``
     - 1
   * - ``rst_n``, and at the top ``rst_parser_n`` and ``rst_reg_n``
     - 0 for the first 8 cycles, then 1 through every load, capture and
       unload
   * - ``scan_en``
     - 0 in reset, 1 in load and unload, 0 in the capture cycle
   * - ``clk`` of the slice, ``clk_scan`` of the top
     - 10 ns period (``SCAN_PERIOD``) in every cycle
   * - ``scan_in``
     - the pattern, one bit per chain and cycle
   * - all other inputs, ``pll_bypass``, ``clk_ref``, ``clk_parser`` and
       ``clk_reg`` included
     - 0

``scan_en`` falls at the start of the capture cycle, half a period before
the capture edge. At the time of that edge, before ``clk_scan`` rises, the
bench samples ``D``, ``SI``, ``CLK`` and ``QN`` of every scan flop and
``CLK`` and ``GCLK`` of every clock gate. It samples the clock pins again
10 ps after the edge. The flop outputs carry the 20 ps delay of the scan
shift bench, so ``D`` at the edge is the value that the flop takes. Note
that ``D`` must not be sampled later in the cycle, because by then the
captured values have changed it.

The expected value of each flop depends on its clock pin at the capture
edge.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Flop
     - Expected value
   * - rose
     - captured
     - ``D`` at the edge
   * - stayed at 0, and a gate in front of it saw the edge at ``CLK`` and
       kept ``GCLK`` at 0
     - held by a gate
     - the loaded bit
   * - stayed at 0 with no gate holding it, or unknown
     - fails
     -

A bit fails when it is unknown (x or z) or differs from its expected value.
The script also compares ``QN`` before the capture with the loaded pattern.
It prints one line per pattern, the number of flops checked, captured and
held by a gate, and the failing bits by cause with the registers that hold
most of them. ``failures.txt`` lists every failing bit with its pattern,
flop, chain, position, expected and unloaded value and cause.

.. list-table::
   :header-rows: 1

   * - Cause
     - Meaning
   * - ``D unknown at capture, behind SRAM read data`` (or ``PLL lock``,
       or ``no macro``)
     - ``D`` was unknown at the edge. The script walks the cone of ``D``
       back through logic and the synchronizer stages to the scan flops and
       the ports, and names the macro outputs that it meets.
   * - ``captured the scan input instead of D``
     - the unloaded bit equals ``SI`` at the edge and not ``D``
   * - ``held flop lost its loaded bit``
     - a flop held by a gate unloaded another bit
   * - ``loaded bit wrong before the capture``
     - ``QN`` disagrees with the pattern, so the load failed
   * - ``no capture pulse and no gate held its clock``, ``capture clock
       unknown``
     - the clock pin did not rise, with no gate to explain it, or was unknown

The script exits with 1 when a bit fails and with 2 when it cannot run, for
example when a netlist is missing or unreadable, a chain does not trace to
its own ``scan_in``, the chains do not hold every scan flop exactly once, no
scan flop is found, or the simulator ends without the bench's results.

Faults
~~~~~~

``--fault`` undoes one test-mode safeguard in the bench, and the script then
prints ``fault NAME seen`` when the failures include the fault's own sign.
``make scan-capture-case`` runs the three on the top and passes only when
each run ends with 1 and that line is printed.

.. list-table::
   :header-rows: 1

   * - Fault
     - What the bench changes
     - Sign
   * - ``sram-unmasked``
     - forces the output of the first cell behind each ``rdata_out`` bit of
       a macro to that bit, where the cell has ``test_mode`` on another
       input. Where synthesis has merged the mask into a select term of
       that cell, it forces instead the AND, NAND, OR or NOR gate that
       drives the term to its value without its ``test_mode`` input
     - an unknown bit behind SRAM read data
   * - ``lock-unmasked``
     - forces the output of such a cell behind ``u_pll/lock`` that feeds the
       ``D`` of a flop, and runs with
       ``tests/cases/scan_capture/hhd_pll_lock_unknown.sv``, a PLL model
       that drives ``lock`` to x
     - an unknown bit behind the PLL lock
   * - ``scan-en-held``
     - keeps ``scan_en`` at 1 through the capture pulse
     - a bit that captured the scan input

The first cell is found past buffers and inverters, and a cell counts as a
mask when another of its inputs comes from ``test_mode`` through buffers and
inverters alone. A select term counts when the gate that drives it, past
buffers and inverters, has exactly one input from ``test_mode`` and at least
one other. The top's queue SRAMs had masks of their own in release 2.2,
and the synthesis of release 2.3 merged them into select terms, as it
does in the slice, so both forms are searched. The lock mask
must feed a flop, so that only the synchronizer's input is opened. A
netlist without such masks gets no force, and the script says so. The read
data and the lock then reach the flops unmasked already.

Results
~~~~~~~

These runs were made on the routed netlists of release 2.0 (runs slice-s9
and cluster-s8) at 4 threads, with the scripts before their first commit on
top of commit ``9f654b8``. The times are the simulator's share and the
whole target, netlist included. The memory is the simulator's peak.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Flops
     - Bits checked
     - Captured
     - Held by a gate
     - Unknown
     - Mismatches
     - Simulation
     - Target
     - Memory
   * - slice
     - ``5_route``, 66,876 instances
     - 14,937
     - 59,748
     - 35,444
     - 24,304
     - 480
     - 0
     - 3.9 s
     - 8.8 s
     - 0.84 GB
   * - top
     - ``5_route``, 315,233 instances with four slices
     - 69,540
     - 278,160
     - 186,464
     - 91,696
     - 624
     - 0
     - 12.0 s
     - 20.3 s
     - 2.61 GB

Both levels fail, as they must. Release 2.0 does not mask the SRAM read
data in test mode. The read clocks are gated off in test mode, so
``rdata_out`` of the SRAM model stays unknown from power-up, and every flop
that takes it when captured unloads x. All unknown bits are behind SRAM read
data: ``modify_base`` and ``modify_bucket`` of the sketch rows, in 320 flops
of the slice and 560 of the top, and ``u_queue.slot1_data`` (64 flops) at
the top. With the PLL model no flop failed behind the lock, because the
model drives ``lock`` to 0 from the start and ``clk_ref`` stays at 0.

On the release 2.1 netlists, which mask the SRAM read data and the PLL
lock in test mode, both levels pass in ``make signoff`` (runs slice-s10 and
cluster-s9, seed 1, four patterns):

.. list-table::
   :header-rows: 1

   * - Level
     - Bits checked
     - Captured
     - Held by a gate
     - Unknown or wrong
   * - slice
     - 59,748
     - 50,804
     - 8,944
     - 0
   * - top
     - 278,160
     - 212,081
     - 66,079
     - 0

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

``make scan-capture-case`` took 63 s on the release 2.0 top.

.. list-table::
   :header-rows: 1

   * - Fault
     - Forces
     - Failures
   * - ``sram-unmasked``
     - none, the netlist has no mask
     - 624 unknown bits behind SRAM read data, as without the fault
   * - ``lock-unmasked``
     - none, ``u_pll/lock`` reaches the synchronizer directly
     - 10 unknown bits behind the PLL lock in ``u_pll_ctrl`` (``wait_count``,
       ``lock_seen``, ``lock_lost``) in three patterns of four, beside the
       624 of the SRAMs
   * - ``scan-en-held``
     - none
     - 139,607 bits that captured the scan input, no flop held

On a copy of the release 2.0 netlists with an AND gate and the inverse of
``test_mode`` behind every ``rdata_out`` bit and behind ``u_pll/lock``,
the bench passed without a fault. With each fault it forced 2,944 and 1
gates open and failed again with 624 and 10 unknown bits.

Not checked
~~~~~~~~~~~

One capture pulse per pattern checks single-cycle paths alone. The cells'
timing is not simulated. The patterns are random. The bit arrays' SRAM
read data reached no flop in the four patterns of seed 1, nor in 16 patterns
of a trial run, because ``modify_base`` takes it only when the word's valid
bit is set and no write is forwarded. The synchronizer stages are not unloaded, and the outputs are not
compared. ``lock-unmasked`` is seen only in patterns that load the PLL reset
register with 0, so a mask that also holds that register at 1 in test mode
would hide it.


Four-state runs
---------------

The four-state runs start the RTL of each level from unknown values, as the
simulator of ``tools/`` does by default, and check that no control output is
unknown after reset. The top runs with the PLL model and the SRAM model, and
both levels with the kit's models of the cells in the RTL, without their
timing. Every reset is applied at the specification's minimum length with
all clocks running. The slice's ``rst_n`` is held for 4 cycles at power-on
and again in the middle of a burst. At the top all three resets are asserted
together at power-on, then ``rst_reg_n`` alone during a core register read,
and ``rst_parser_n`` and ``rst_n`` alone in the middle of a burst. After each
reset the bench waits 300 cycles without traffic and sends a burst with one
heavy source per stream, and the run fails unless report beats and last
beats move at the outputs.

The checks start 2 cycles after the slice's first reset ends, and at the top
one ``clk_reg`` cycle after ``rst_reg_n`` ends. From then on they sample every
cycle until the end of the run, through every later reset.

.. list-table::
   :header-rows: 1

   * - Level
     - Signals checked
   * - slice
     - ``rep_valid``, ``rep_last``, ``stat_value``, ``scan_out``, and ``rep_key``
       and ``rep_est`` while ``rep_valid`` is 1
   * - top
     - ``reg_ack``, ``m_axis_tvalid``, ``m_axis_tlast``, ``clk_core_out``,
       ``scan_out``, the ``STATUS`` bits core_ready, PLL lock and lock timeout,
       the slices' ``rep_valid``, ``rep_ready`` and ``rep_last`` while core_ready
       is 1, ``reg_rdata`` while ``reg_ack`` is 1 and ``m_axis_tdata`` while
       ``m_axis_tvalid`` is 1

Neither level has a ready output. ``scan_out`` is checked because the
specification ties it to 0 until the chains are stitched.

Both levels also check four pins of every SRAM macro. ``ren_in`` and
``wen_in`` are sampled at each edge of the core clock, rising and falling,
and ``rclk`` and ``wclk`` a quarter period after each edge, so that every
gated clock is judged in both of its phases.

.. list-table::
   :header-rows: 1

   * - Level
     - SRAMs
     - Pins
     - Watched from
   * - slice
     - the 4 banks of the bit array and the 7 rows
     - 44
     - the start of the other checks
   * - top
     - the 2 report-queue banks and the 11 SRAMs of each slice
     - 184
     - the first core clock edge after the core reset is released

The top's watch starts later because the core registers keep their unknown
start values until the core clock has carried the reset through them. Like
the other checks, it then stays on through every later reset.

You run the slice with ``make four-state-slice`` and the top, in functional
mode and then in PLL bypass, with ``make four-state-cluster``. Each run writes
``build/four_state/<run>/simulation.log`` and passes when its last line is
``FOUR-STATE PASS``. The first unknown value ends the run with ``FOUR-STATE
FAIL`` and an error that names the signal, or the macro and its pin, and the
time.

``make four-state-case`` runs four copies of the RTL, each with the reset of
one register removed, and passes only when each run fails on its signal. CI
runs it.

.. list-table::
   :header-rows: 1

   * - Run
     - Register left without reset
     - Must fail on
   * - ``slice_case``
     - ``rep_valid`` in ``hhd_recovery.sv``
     - ``rep_valid``
   * - ``cluster_case``
     - ``reg_ack`` in ``hhd_regport.sv``
     - ``reg_ack``
   * - ``slice_sram_case``
     - ``write_flip`` in ``hhd_bitarray.sv``
     - ``dut.g_row[0].u_row.u_sram.u_macro.wen_in``
   * - ``cluster_sram_case``
     - ``readable`` in ``hhd_report_queue.sv``
     - ``dut.u_queue.g_bank[0].u_sram.u_macro.ren_in``

``write_flip`` is loaded again before the slice's checks start, so the bit
array's own enables are known by then. Its unknown value is caught further
on, where it reaches the write enable of row 0. Every other signal of the
first table was forced to an unknown value once, in a copy of the bench that
is not kept, and its check failed. The SRAM pins were not forced one by one.

.. list-table:: Runs on commit 4c79cd6
   :header-rows: 1

   * - Run
     - Result
     - Cycles checked
     - Wall time
   * - slice
     - pass
     - 1,322
     - 0.2 s
   * - top, functional
     - pass
     - 1,917 of ``clk_reg``, 9,275 of the core
     - 1.9 s
   * - top, PLL bypass
     - pass
     - 11,808 of ``clk_reg``, 9,224 of the core
     - 2.7 s
   * - slice, ``rep_valid`` without reset
     - fails on ``rep_valid`` at 6.7 ns
     - the first
     - 0.2 s
   * - top, ``reg_ack`` without reset
     - fails on ``reg_ack`` at 55.8 ns
     - the first
     - 0.2 s

On commit f41e3c0, with the SRAM checks, the runs checked the same cycles
as on 4c79cd6 and gave these results at a load average of about 9 on
15 cores.

.. list-table:: Runs on commit f41e3c0
   :header-rows: 1

   * - Run
     - Result
     - SRAM pin samples checked
     - Wall time
   * - slice
     - pass
     - 116,336
     - 0.4 s
   * - top, functional
     - pass, SRAMs watched from 1,721.7 ns
     - 3,408,508
     - 2.7 s
   * - top, PLL bypass
     - pass, SRAMs watched from 96.3 ns
     - 3,392,316
     - 3.4 s
   * - ``slice_case``, ``cluster_case``
     - fail on ``rep_valid`` at 6.7 ns and ``reg_ack`` at 55.8 ns
     -
     - 0.2 s each
   * - ``slice_sram_case``
     - fails on ``wen_in`` of row 0 at 8.1 ns, cycle 3 of the checks
     -
     - 0.2 s
   * - ``cluster_sram_case``
     - fails on ``ren_in`` of queue bank 0 at 1,721.7 ns, the first core edge
       watched
     -
     - 0.2 s

The CI steps ``slice-four-state`` and ``cluster-four-state`` passed alone in 1 s
and 5 s. The runs do not take the netlists, scan mode, mode changes or a
lost PLL lock. The SRAM checks look for unknown values only.
Whether each clock edge belongs to an enabled cycle is checked by the SRAM
port clock bench (see "SRAM port clocks").

Coverage
--------

Sign-off measures line and branch coverage of the RTL over all runs of a
level's testbench, and counts the instances of a module as one. Each level
must reach 90% of its lines and 90% of its branches. You run it with:

.. code-block:: sh

   signoff run -j 4 signoff/hhd_slice.toml --only coverage --out build/signoff/hhd_slice.coverage
   signoff run -j 4 signoff/hhd_cluster.toml --only coverage --out build/signoff/hhd_cluster.coverage

The file ``coverage/uncovered.txt`` in each output folder lists the lines
and branches that no run reached.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines (118f0b7)
     - Branches (118f0b7)
     - Before (623d9fc)
   * - slice
     - 731 of 731 (100%)
     - 259 of 259 (100%)
     - 99.59% of lines, 99.61% of branches
   * - cluster
     - 1,239 of 1,239 (100%)
     - 471 of 471 (100%)
     - 99.11% of lines, 98.09% of branches

Before these runs were added, neither level reached the recovery branch
that ends a walk when the next frozen copy arrives (``hhd_recovery``). The
late window of the slice's stalls run now reaches it. No input of the
cluster can, because the merge takes every slice's beats within a few
hundred core cycles of a boundary, whatever ``m_axis_tready`` does, and
windows are 4,096 cycles or longer. The cluster configuration excludes it
with that reason, which leaves out 1 of its 611 points at 118f0b7 and 1 of
615 in run cluster-s8.

At the cluster, the runs also missed a replacement in the candidate table,
a victim from the last eight entries, a saturated row bucket, the lock
timeout, a request held after ``reg_ack`` and byte addresses inside
registers. The full table window of the modes run reaches the first three,
and the resets, parity and modes runs the others.

In runs slice-s8 and cluster-s7 the coverage of release 2.0, whose RTL
also holds the lock lost bit and the SRAM port clock gates, is 100% of
lines and branches at both levels. Runs slice-s9 and cluster-s8 count
731 lines and 259 branches in the slice, as in the table, and 1,244 lines
and 474 branches at the top.
