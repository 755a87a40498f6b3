slice-s1: first whole sign-off run of the routed slice
=====================================================

The routed slice of run slice-r2 (commit 4bac7d2, the same netlist as
slice-c4) went through a whole sign-off run with
``signoff run -j 4 signoff/hhd_slice.toml``, in 25 minutes. 26 checks passed,
among them slack in both modes at every corner (setup +15.1 ps, hold
+7.5 ps), DRC, LVS, equivalence with the synthesized netlist and with the
RTL, gate-level simulation, crossings, coverage and mutants. Three failed:

::

    FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 17 pins over; worst u_candidates.g_entry[5].g_row[6].u_value_gate.u_icg/SE 0.3372 ns (at most 0.32)
        fail slew/shift/SS: 17 pins over; (the same pins)
        fail port_buffers: 66 ports meet logic with no buffer or pad between: pair_dst[0], pair_dst[10], ... and 61 more
    FAIL  ir           1 of 2 items passed
        fail drop/VDD: 1.2777 % (at most 1), 8.94 mV at clkbuf_leaf_352_clk (35.694, 160.11)
    ERROR record       runs/signoff.csv has no row for hhd_slice

The slew misses sit on the clock gates' test-enable pins, which scan_en
drives through a tree that placement left too thin. The port buffers are
missing on inputs that meet their pin registers directly. The drop is the
slice's own share of 1% of the supply, read over the slice's M6 pins with
ideal supplies, and peaks at a clock leaf buffer among the candidate table
registers. The record needs one run with ``--record`` that is then
committed.

Not judged: the SRAMs have a typical-only timing view and no layout, so
their paths are estimates and DRC and LVS see them as outlines.
