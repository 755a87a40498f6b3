release-2.3: PLL control mends
==============================

Two behaviours at the register port broke rules of the interface
specification. Both causes lay in the PLL control and reset logic of the
top, so release 2.3 is one new layout of the top with the RTL mended, and
the slice is rebuilt unchanged.

Divider writes after rst_n
--------------------------

The specification's section Registers lets a divider write through once
the PLL reset has been 1 for 8 ``clk_reg`` cycles, and says that an access
in the first cycle after ``rst_n`` is performed. ``rst_n`` holds
``PLL_CONTROL`` at 1, so the PLL reset has been 1 for the reset's own 8
cycles when it ends. In ``hhd_pll_ctrl`` the count of cycles in PLL reset
was cleared while ``rst_n`` held the PLL control
(``if (!rst_n || !reset_register) reset_age <= '0``), so it began counting
only when the PLL control left reset. A divider write requested during
``rst_n`` or in the first 9 cycles after it was acknowledged and dropped.

The count now starts at its full value in reset and is cleared only while
the PLL reset is 0. The resets run of the cluster bench now begins with
eleven divider writes, one requested during an ``rst_n`` of 8 to 10
cycles and one in each of the 10 cycles after it, each read back. On the
RTL of 1a52345 every one failed::

  PLL_DIV_INT written during rst_n (0x000c) reads 0x00000009, expected 0x00000008
  PLL_DIV_NUM written in cycle 1 after rst_n (0x0010) reads 0x00000147, expected 0x00000065

Short drops of lock
-------------------

``hhd_clock_root`` built the core reset request from the raw PLL lock and
fed it to the asynchronous clear of the core reset request synchronizer,
while ``hhd_pll_ctrl`` sets lock lost from the lock as its synchronizer
samples it at ``clk_reg`` edges. A drop between two samples cleared the
request synchronizer and reset the whole core domain, and lock lost stayed
0. The request now takes the synchronizer's output, so the reset and the
bit see the same samples. A loss resets the core in edge 1 of the
specification's section Lock loss and sets the bit in edge 2, and a drop
between two samples leaves both alone. The core now leaves reset 2
``clk_reg`` cycles after the synchronized lock rises, which is 2 cycles
later than before. No other logic took the raw lock.

The PLL model can now hold lock at 0 for a given time with its output
running, through its package ``hhd_pll_model_pkg``, because the
sign-off design check fails a bench that reaches inside the design (it
did, on a first version that called a task of ``dut.u_pll``). The
lock_lost run begins with a 2 ns drop 1.5 ns after a ``clk_reg`` edge and a
20 ns drop. On the RTL of 1a52345 the short one reset the core::

  STATUS reads 0x00000002 in read 0 after a 2 ns drop of lock
  CFG_SAMPLE reads 0x0000ffff after a 2 ns drop of lock that lock lost did not record, expected 0x1234

On the mended RTL the short drop leaves ``STATUS`` 0x3, ``CFG_SAMPLE``
0x1234, ``CFG_WINDOW`` 0x5000 and ``WINDOW_NUMBER`` 1, and the 20 ns drop
gives ``STATUS`` 0xB with the settings at their reset values.

Constraints and sign-off configuration
--------------------------------------

PLL lock now meets only its synchronizer, so the top's constraint comment
and the reset crossing of its sign-off configuration no longer name it.
The path from the synchronizer's second stage through the AND with
``rst_n`` to the clear of the request synchronizer is an ordinary
``clk_reg`` path, and case analysis removes it in test mode.

The unit benches of the ingress and the register port instantiate the
clock root, so their port connection was renamed. A CI rehearsal on 81587af
also showed that the scan capture fault case ``sram-unmasked`` no longer
found a mask to open: synthesis of the new top merged the queue SRAMs'
masks into the select terms of their read multiplexers (an AND2 of
``test_mode`` and ``read_high`` in front of an AO32), as it already did
in the slice, so the case saw no unknown bit. The case now also forces
the AND, NAND, OR or NOR gate that drives such a term to its value
without its ``test_mode`` input. On the layouts below it forces 46 gates
and sees 448 unknown bits behind SRAM read data, and ``make
scan-capture-case`` fails as it must in all three cases.

Sign-off
--------

``make signoff`` on a clean checkout of 81587af with an empty ``build/``
(runs slice-s13 and cluster-s12) gave SIGNOFF PASS at the slice with 28
checks and at the top with 29 checks, and every project script passed::

  SIGNOFF PASS hhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hhd_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  gatesim      18 of 18 items passed, 3594 s
  clock check: SLOW insertion 415.7 ps (limit 650), skew 26.4 ps (limit 120)
  clock check: SLOW test gap to the core mean parser +25.0 ps, register -4.8 ps (limit 100)
  PASS ir_sum_VSS_u_slice2: top 5.44 mV + slice 3.24 mV = 8.68 mV, 1.24% of 0.7 V against 3.0%

The gate-level simulations of sign-off ran both new tests on the
synthesized and routed netlists of the top. The run took 202 minutes, with
two CI rehearsals and checks of an earlier build beside it, and its
largest process took 13.9 GB.

.. list-table:: Release 2.2 (slice-s12, cluster-s11) against release 2.3 (slice-s13, cluster-s12)
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - setup at SS, slice / top / flat
     - +16.1 / +24.7 / +9.0 ps
     - +16.1 / +20.2 / +9.0 ps
   * - hold at FF, slice / top / flat
     - +5.6 / +7.7 / +5.5 ps
     - +5.6 / +8.2 / +5.5 ps
   * - worst crossing hold in capture, flat, FF
     - +26.1 ps (core to parser)
     - +17.5 ps (register to core)
   * - insertion and skew, SS / FF
     - 418.2 / 283.6 ps, 26.1 / 33.1 ps
     - 415.7 / 281.9 ps, 26.4 / 29.6 ps
   * - scan clock gap, parser / register, SS and FF
     - +19.0 / -2.4 ps, -15.3 / -3.8 ps
     - +25.0 / -4.8 ps, -12.0 / -3.7 ps
   * - clock-stage estimate, insertion / largest test-mode mean
     - within 3.5 / 7.8 ps
     - within 2.8 / 8.2 ps (register, SS)
   * - SRAM gates, setup (slice) / hold (top)
     - +98.0 / +81.1 ps
     - +98.0 / +81.3 ps
   * - hold buffers, slice / spine
     - 2,676 / 7,101
     - 2,676 / 6,833
   * - power at TT, slice / top
     - 90.02 / 386.21 mW
     - 90.02 / 386.82 mW
   * - top clock tree power
     - 4.36 mW
     - 4.98 mW
   * - IR drop, VDD / VSS / VDDA
     - 1.21 / 1.24 / 0.46%
     - 1.21 / 1.24 / 0.46%
   * - SLVT share, slice / spine (routed)
     - 24.0 / 7.6%
     - 24.0 / 8.4%
   * - cluster bench on RTL, sign-off
     - 45.5 s
     - 68.9 s
   * - mutants, top
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 14 and 94 as before)

The slice's figures equal those of slice-s12, since its RTL and scripts
did not change. The top was synthesized and laid out again, so its repair
and buffering differ. The crossing hold in capture fell by 8.6 ps and
the top's clock tree power rose by 0.62 mW. Neither was traced. The bench
took 68.9 s on RTL in sign-off, against 45.5 s in cluster-s11. The new
tests add a few seconds in a quiet run (53.6 s for all nine runs on their
own, against about 50 s before), and the rest came from the load beside
the run, which was not measured apart.

Not run
-------

``signoff run --release`` was not run on these layouts. The new tests were
not run in the four-state simulator. Drops of lock of 5 to 10 ns, for which
the specification gives no outcome, are not made.
