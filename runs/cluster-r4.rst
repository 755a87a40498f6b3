cluster-r4 to cluster-r6: shift mode, port buffers and the parser tree
=====================================================================

The first whole sign-off run of the top (cluster-s1, layout cluster-r3)
failed in three groups that come from the top's own flow:

::

    hold/shift/SS fail -0.35621 ns, u_ingress2.overflow_gray[15] to u_ingress2.u_overflow_sync.stage1[15]/D; 616 of 20652 endpoints miss
    output_setup/shift/SS fail -0.81777 ns, rst_n to m_axis_tlast
    slew/func/SS fail 231 pins over; worst u_timer.g_branch[1].pin_capture[4]/SE 0.3638 ns (at most 0.32)
    port_buffers fail 154 ports meet logic with no buffer or pad between: clk_ref, desc0_data[11], ...
    port_skew/func/SS/clk_parser fail 0.073428 ns (at most 0.0357), u_ingress1.in_valid/CLK at 0.1551, mean 0.2286

Shift mode
----------

In shift, ``clk_scan`` passes every clock select, so the crossings between
domains become paths of one clock. The flow repaired the functional mode
only, and the scan clock reached the parser registers at 0.240 ns and the
register domain at 0.436 ns, against 0.531 ns in the core domain (SS,
cluster-s1). The FIFO pointers, the overflow counts and the FIFO words
missed hold by up to that difference.

The clock and routing stages now load the shift constraints as a second
mode, with a scene at SS and FF, so every repair and the repair on
extracted wires see shift hold as well. After the tree, delay buffers go
ahead of the ``clk_scan`` input of the parser and register selects until
their registers take the scan clock with the core's (parser 147 ps early
before, 1 ps after; register domain 48 ps before, -1 ps after). The
reset-to-output path in shift is gone because shift holds the three reset
pins high, which the specification's modes section now requires.

Ports and scan enable
---------------------

Placement runs buffer_ports after scan stitching and puts kept buffers on
the ports that the functional mode holds constant (``scan_en``,
``test_mode``, ``pll_bypass``, ``scan_in``) and on ``clk_ref``. Every design
repair lets those ports switch, as in the slice, and the repair on
extracted wires buffers them too.

Parser port skew
----------------

The parser's 4,160 FIFO word registers sit behind 64 clock gates, whose
branches the tree builder left about 62 ps later than the free registers,
and the port budgets count from the mean of the whole domain. Raising the
gates onto upper nets of the tree (cluster-r4) only reached 58 ps, because
64 gate pins then loaded those nets. cluster-r5 left the gates on their
leaves and delayed the free registers leaf by leaf with small buffers: port
skew passed at 25 ps, but 197 clock pins then read 64.95 ps of slew at TT
against 60. cluster-r6 drives each delayed leaf from a strong buffer with
small delay buffers ahead of it (124 cells on 31 leaves).

Results
-------

Sign-off figures are from ``signoff run --only slack,electrical,clocks`` on
each layout (runs cluster-t1 to cluster-t3). cluster-r6 was built with a
draft of the next power grid change in the working tree; its timing is that
of the flow at d0e4b8e.

.. list-table::
   :header-rows: 1

   * - Item
     - cluster-r3 (s1)
     - cluster-r4 (t1)
     - cluster-r5 (t2)
     - cluster-r6 (t3)
   * - shift hold, SS / FF
     - -356 / -233 ps
     - pass
     - not run
     - +22.1 / +7.0 ps
   * - func setup SS, hold FF
     - +13.0 / +6.3 ps
     - +16.1 / +7.4 ps
     - not run
     - +16.1 / +7.0 ps
   * - scan enable slew, port buffers
     - 231 pins, 154 ports
     - pass
     - not run
     - pass
   * - clk_parser port skew at SS
     - 73.4 ps
     - 58.1 ps
     - 25.0 ps
     - pass
   * - clock slew at TT
     - pass
     - pass
     - 64.95 ps on 197 pins
     - pass
   * - spine cells, routed
     - 43,705
     - 49,896
     - 
     - 
   * - clock insertion and skew at SS (check-clock)
     - 472.1 / 24.3 ps
     - 474.8 / 46.5 ps
     - 
     - 473.6 / 23.2 ps

Not run on these layouts: the whole sign-off run, gatesim and IR drop.
