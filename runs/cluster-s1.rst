cluster-s1: first whole sign-off run of the routed top
=====================================================

The routed top of run cluster-r3 (commit c9e15b8, slices of slice-r3) went
through its first whole sign-off run with
``signoff run -j 6 signoff/hhd_cluster.toml``. Setup and hold pass in the
functional and bypass modes at every corner, and so do equivalence, the
RTL comparison, crossings, structure, coverage, mutants, DRC, LVS, the
grid, routing, macros, power, the goal (5,602 M pairs/s) and levels (the
slice's pass of slice-s2 on the same GDS and RTL): 24 checks in all, in
43 minutes. The misses stand in ``signoff/pending``:

::

    FAIL  electrical   15 of 19 items passed
        fail slew/func/SS: 231 pins over; worst u_timer.g_branch[1].pin_capture[4]$_DFFE_PP_/SE 0.3638 ns (at most 0.32)
        fail port_buffers: 154 ports meet logic with no buffer or pad between: clk_ref, desc0_data[11], ...
    FAIL  slack        62 of 72 items passed
        fail hold/shift/SS: -0.35621 ns, u_ingress2.overflow_gray[15] to u_ingress2.u_overflow_sync.stage1[15]; 616 of 20652 endpoints miss
        fail output_setup/shift/SS: -0.81777 ns, rst_n to m_axis_tlast
    FAIL  gatesim      11 of 14 items passed
        fail synth/test=resets,seed=3: write in the first cycle after rst_n acknowledged and lost, PLL_CONTROL reads 0x00000001
        fail final/test=modes,seed=5: reg_ack raised with no access under way
    FAIL  ir           2 of 3 items passed
        fail drop/VDD: 2.2986 % (at most 2), 16.1 mV at u_slice0 (59.508, 157.128)
    FAIL  clocks       21 of 27 items passed
        fail port_skew/func/SS/clk_parser: 0.073428 ns (at most 0.0357); 264 of 265 port registers over
    ERROR record       runs/signoff.csv has no row for hhd_cluster
    SIGNOFF FAIL hhd_cluster (not signed off): 24 passed; failed: gatesim, ir, slack, clocks, electrical, record

The electrical misses are the two that the slice had in slice-s1, and the
slice's fixes (port buffers, scan enable repair with the test ports
switching) are not yet in the top's flow. The shift-mode misses come from
the top repairing hold in the functional mode only, while in shift the
parser, core and register trees differ. The gate-level misses show a
difference between the RTL and the netlists in the register port's hold of
PLL control accesses around rst_n, from random start states, which the
RTL's own runs do not show and which needs a trace. The drop was read with
ideal supplies over the top's M9 pins, not over the bump positions that the
top's grid was designed for. The parser port registers need the tree's
gated branches balanced.
