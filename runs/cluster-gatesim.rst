cluster-gatesim: the top's gate-level misses
============================================

The gatesim check of run cluster-s1 failed three of its fourteen entries on
the netlists of commit c9e15b8, while the RTL passed the same runs. Both
causes lie in the cluster testbench and the specification. The netlists and
the RTL are unchanged.

::

    fail synth/test=resets,seed=3: fails from seed1, seed2, seed3, ones: ... write in the first cycle after rst_n acknowledged and lost, PLL_CONTROL reads 0x00000001
    fail final/test=resets,seed=3: fails from seed1, seed2, seed3, ones: ... write in the first cycle after rst_n acknowledged and lost, PLL_CONTROL reads 0x00000001
    fail final/test=modes,seed=5: fails from seed1, seed2, seed3, ones: ... reg_ack raised with no access under way

All three were repeated with sign-off's own ``flat.sv``, ``models.sv`` and
build command, and a probe bound to the bench printed the nets of the
register port on each ``clk_reg`` edge.

Lost PLL_CONTROL write
----------------------

The write that was lost is the ``PLL_CONTROL`` clear after the lock timeout
test, not one after ``rst_n``. The bench's handshake process raised it at
20,825.3 ns on a falling edge of ``clk_reg``, after the mailbox woke it in
the same time step in which the read before it ended. In the synthesized
netlist the address pins and the gates that decode them had changed 1 ns
later, but the gate that joins those terms (``n2014``, the address term of
``pll_write_control``, shown as ``wctl``) had not:

::

     20826.340 LATE req=1 n384=1 we=1 n385=1 wctl=0 n2014=0 n2198=1 d_pllreset=1 d_ack=1 addr=0008 n2006=0 n2008=0 n2013=1 n2010=1 n389=1 n388=0
     20827.840 clkreg=1 req=1 we=1 addr=0008 wd0=0 ack=0 state=00 pll_reset=1 wctl=0 pllrst_n=1 rst_n=1
     20830.340 clkreg=0 req=0 we=0 addr=0008 wd0=0 ack=1 state=11 pll_reset=1 wctl=0 pllrst_n=1 rst_n=1

At the rising edge the register port went to its acknowledge state while
``pll_write_control`` was still 0, so the PLL reset register kept 1.
Verilator did not settle the logic behind the pins in the time step in
which the process that the mailbox woke drove them. No other clock moved
between the raise and the edge, because ``clk_parser`` was paused and
``clk_ref`` had been stopped for the test. The other requests that the
mailbox raised directly, in the first cycle after a reset, were performed,
and so was every request raised after a falling edge.

The bench now hands requests over with two named events, one that wakes the
handshake process and one that wakes the caller when the access ends. The
request is raised at the same time as before, and the decode follows it:

::

     20826.340 LATE req=1 n384=1 we=1 n385=1 wctl=1 n2014=1 n2198=1 d_pllreset=0 d_ack=1 addr=0008 n2006=0 n2008=0 n2013=1 n2010=1 n389=1 n388=0
     20830.340 clkreg=0 req=0 we=0 addr=0008 wd0=0 ack=1 state=11 pll_reset=0 wctl=0 pllrst_n=1 rst_n=1

In every run ``reg_req`` still rises in the time step in which ``rst_n`` is
released (44.675 ns in the modes run), so the access in the first cycle
after ``rst_n`` is still tested.

reg_ack during the shift
------------------------

In the routed netlist the ``reg_ack`` register is a scan flop, so it
shifts chain data while ``scan_en`` is 1. During the 64 shift cycles of
the modes run a probe saw ``reg_ack`` at 1 in 35 cycles and
``m_axis_tvalid`` at 1 in 31, and ``reg_rdata`` changed in every cycle:

::

    40475.770 SHIFT 1 reg_ack=0 reg_rdata=ffbfbfb9 m_axis_tvalid=1 m_axis_tlast=1
    40485.770 SHIFT 2 reg_ack=1 reg_rdata=00423003 m_axis_tvalid=0 m_axis_tlast=0
    40495.770 SHIFT 3 reg_ack=1 reg_rdata=fff5e3fb m_axis_tvalid=1 m_axis_tlast=1

The specification said nothing about the ports during a shift. Its modes
section now says that ``reg_ack``, ``reg_rdata`` and the report stream carry
chain data while ``scan_en`` is 1, and that the register port and the report
stream keep no protocol from the first shift until ``rst_n``,
``rst_parser_n`` and ``rst_reg_n`` have been asserted together, as they are
to leave scan. The bench stops judging ``reg_ack`` and the report stream
from the rising edge of ``scan_en`` until the three resets of the exit have
been held for 8 cycles of the slowest clock. Its other checks of
``reg_ack`` and ``m_axis_tvalid`` stay on through the shift. A copy of the
bench that forces ``reg_ack`` to 1 for a ``clk_reg`` cycle 20 cycles after
those resets fails the modes run with ``reg_ack raised with no access under
way``.

Results
-------

The gatesim runs used copies of the synthesized netlist, the routed DEF and
GDS of the top and the slice's views, the same files that cluster-s1 read,
through a copy of the top's sign-off configuration that points at them.
On commit 3ef6a65, ``signoff run -j 4 <that copy> --only gatesim`` passed
14 of 14 entries in 303 s, and ``signoff run -j 4 signoff/hhd_cluster.toml
--only lock,design,bench`` passed lock, design and bench. The gatesim row
is out of ``signoff/pending``. Before it was taken out, the gatesim run
passed all fourteen entries and failed only on that row, which named
nothing that still failed.

.. list-table::
   :header-rows: 1

   * - Check
     - cluster-s1 (c9e15b8)
     - Now
   * - gatesim, synthesized netlist
     - 6 of 7 runs pass, resets fails from all four starts
     - 7 of 7 pass from all four starts
   * - gatesim, routed netlist
     - 5 of 7 runs pass, resets and modes fail from all four starts
     - 7 of 7 pass from all four starts
   * - bench (RTL), sign-off
     - 7 of 7 pass, 33.3 s of runs
     - 7 of 7 pass, 34.2 s of runs
   * - ``tb/run_cluster.sh``
     - 7 of 7 pass
     - 7 of 7 pass, 30.3 s of runs

An earlier bench check on the same testbench, under heavier load, took
40.8 s and printed a note that runs over 40 s make gatesim and mutants
slow. The bench binaries from before and after the change then took 9.7
and 10.4 s, and again 9.7 and 9.0 s, on the settings run when run one after
the other, so the change costs no measurable time.

``signoff run -j 4 signoff/hhd_cluster.toml --only mutants`` on the new
bench caught 29 of 30 mutants of the whole cluster and 19 of 20 in control
logic, as before, with the same survivors (14 and 94). The unit testbenches
pass. The RTL did not change, so the equivalence check was not run again.
