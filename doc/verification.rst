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
     - ``clk_parser`` period; sign-off adds it last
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
       offered) over three windows with ``m_axis_tready`` at 1. Prints
       ``FIGURE pair_rate_mpps N``, the pairs processed per microsecond from
       the first to the last pair sent, and fails below 4,760, when the pairs
       counted by ``SLICE_STAT[i][0]`` over the windows differ from the pairs
       sent, or when an ``OVERFLOWS`` counter is not 0.
   * - ``+test=settings +seed=1``
     - New ``CFG_WINDOW``, ``CFG_SAMPLE``, ``CFG_CAPTURE`` and ``CFG_REPORT``
       in every window, some ``CFG_WINDOW`` values below 4,096, window lengths
       measured at the port. ``m_axis_tready`` is held at 0 for eight windows
       of 33-beat packets, so the eighth packet is dropped, then the sink
       takes beats at random.
   * - ``+test=parity +seed=2``
     - 4% of descriptors with odd parity on every stream, then bursts of 6 to
       15 in a row, with a random ``m_axis_tready``.
   * - ``+test=resets +seed=3``
     - Divider writes in and out of the 8-cycle PLL reset, then each reset
       alone: ``rst_reg_n`` during a core write with descriptors flowing,
       ``rst_parser_n`` during traffic, ``rst_n`` during traffic with a
       ``clk_reg`` read under way and a packet waiting at the report port,
       and ``rst_n`` during a waiting core write that ``rst_reg_n`` then ends.
       The register map, reset values and read-only and unmapped addresses
       are checked here.
   * - ``+test=reset_sweep +seed=4``
     - ``rst_parser_n`` asserted 0 to 12 and 40 ``clk_parser`` cycles after a
       burst. In bypass, ``rst_reg_n`` at each of 12 cycles of a core write
       and 6 cycles of a core read and of a ``clk_reg`` read, ``rst_n`` at each
       of 10 cycles of a core write, ``rst_n`` with ``rst_reg_n`` during one,
       and ``rst_n`` at 6 points of a burst. Every reset has its minimum
       length.
   * - ``+test=reset_sweep +seed=6``
     - The same sweeps with other clock phases.
   * - ``+test=modes +seed=5``
     - Entry into PLL bypass and traffic at 12 descriptors in any 120
       ``clk_parser`` cycles, a burst of 40 that overflows each FIFO, the
       overflow counts cleared by ``rst_parser_n``, exit to the PLL, entry
       into scan with register accesses and a shift, exit, and a window of
       traffic after it.

Every run starts with all three resets at their minimum lengths, released
together, and clears ``PLL_CONTROL`` in the first ``clk_reg`` cycle after
``rst_n`` ends. The script starts each run from random register values.

How the model follows the cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cycle at which a pair reaches its slice cannot be seen at the ports, so
the bench never predicts where a window boundary falls. After each boundary
it reads ``SLICE_STAT[i][0]`` of every slice and gives the model that many
of the descriptors sent on stream ``i``, in order. The model then checks the
other counters and the packet of that window. Every pair belongs to one
window by arrival order, so any boundary is accepted as long as the counts
and the results agree with it.

Candidate rule 5 depends on the exact cycles of the flips. The traffic of
every run therefore keeps each slice below 32 capture candidates per window,
so no replacement and no lost candidate can happen, and the model refuses a
window in which a slice would meet a full table. Counters 4 and 5 are
checked to be 0.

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
   * - counters of a window readable
     - 300 core cycles after ``WINDOW_NUMBER`` changes
   * - window length at the port
     - within 120 core cycles of ``CFG_WINDOW``, through polling
   * - divider write refused
     - written about 4 ``clk_reg`` cycles after ``PLL_CONTROL`` is set
   * - ``reg_ack`` after an ``rst_reg_n`` assertion
     - 0 from the third ``clk_reg`` cycle
   * - ``m_axis_tvalid`` after an ``rst_n`` assertion
     - 0 one ``clk_reg`` cycle later

The valid gate acts at once in the simulator of ``tools/``. Verilator
evaluates the path from ``rst_n`` through the core reset request only at the
next event of another clock, up to 2 ns late, so the bench looks one
``clk_reg`` cycle later with ``m_axis_tready`` held where it was. A valid that
waits for the synchronous core reset still fails it. A window's packet must
not wait for traffic in the next window. The
specification gives no value for ``ROWS``; the model takes 7, the default of
``hhd_slice``.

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

Results
~~~~~~~

The last run of ``tb/run_cluster.sh`` on the current RTL took 31.8 s for the
seven runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time
     - First mismatch
   * - workload
     - pass, ``pair_rate_mpps`` 5602
     - 3.2 s
     -
   * - settings, seed 1
     - pass
     - 8.4 s
     -
   * - parity, seed 2
     - fail
     - 1.2 s
     - core_ready is 1 before the PLL locks
   * - resets, seed 3
     - fail
     - 3.5 s
     - a ``PLL_CONTROL`` write in the first ``clk_reg`` cycle after ``rst_n``
       is acknowledged but not performed
   * - reset_sweep, seed 4
     - fail
     - 5.3 s
     - core_ready early as above, and in window 0 each slice samples only a
       few of its pairs, as if ``cfg_sample`` were not at its reset value
   * - modes, seed 5
     - fail
     - 4.0 s
     - core_ready early, and the lost ``PLL_CONTROL`` write after each mode
       change
   * - reset_sweep, seed 6
     - pass
     - 6.0 s
     -

The early core_ready and the window 0 settings show only from random start
values. With every start value 0 the parity and reset_sweep runs pass, and so
do they in the simulator of ``tools/``, which starts from unknown values. The
power-on resets therefore leave some core state uncleared until the core
clock runs. The lost ``PLL_CONTROL`` write shows in both simulators.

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

Two faults were not caught, because neither changes what the ports show.
Settings that reach the slice pins in every cycle are ignored by the slice,
which takes them only at the tick. A request toggle cleared by ``rst_reg_n``
alone repeats the last access at once, with the value it already wrote.

Not checked
~~~~~~~~~~~

The bench does not check the 64-cycle bound on recovery, the lock timeout,
the contents of the scan chains, or an overflow in functional mode, which
the traffic never causes. The check that ``m_axis_tvalid`` is never unknown
can fail only in a four-state simulator, and has not been seen to fail.
