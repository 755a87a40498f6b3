cluster-p1: crossing exceptions lost in the scan swap
====================================================

The first placement of the cluster top on its functional constraints
missed setup by 284.7 ps, with a total of -86.4 ns over 534 ends. The
slices had no timing arcs in this run, so every figure is the spine's
own. The worst ends were ingress FIFO words read on the core clock and
the register port's data crossing to ``clk_reg``, timed one edge apart:

::

  Startpoint: u_ingress0.g_entry[8].word[64]$_DFF_P_ (clocked by clk_parser)
  Endpoint: u_ingress0.parity_errors[26]$_DFFE_PP_ (clocked by clk_core)
                            10703.6   data required time
                            -10988.4   data arrival time
                             -284.7   slack (VIOLATED)

Cause
-----

The constraints bound these crossings by ``set_max_delay`` on the source
flops (``u_ingress*.g_entry*.word*``, ``u_regport.launch_*``,
``u_regport.core_rdata*``). The floorplan stage read the constraints first
and then rebuilt every flop as its scan twin, so the exceptions lost their
flops and the stage's written constraints no longer held them.

Fix
---

The scan swap now runs right after the netlist is linked, before the
constraints are read (cluster-p2). The remaining misses were a 32-bit
counter in the report queue (``packets_dropped``, -11.1 ps) behind a
35-load enable, and a setup repair after detailed placement closes them
(cluster-p3).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst end
   * - cluster-p1
     - -284.7
     - -86357.7
     - ``u_ingress0.parity_errors[26]``
   * - cluster-p2
     - -11.1
     - -84.5
     - ``u_queue.packets_dropped[12]``
   * - cluster-p3
     - +56.5
     - 0.0
     - none failing
   * - cluster-p4
     - +34.9
     - 0.0
     - none failing

What is not checked
-------------------

The slice outline in these runs is an abstract written from the slice's
own placement database (110.7 x 176.04 um), and the slice's timing view
did not exist yet. cluster-p1 to cluster-p3 therefore time the spine
alone. cluster-p4 reads a timing model written from the slice's clock
tree database as an estimate. In it the worst path out of a slice met by
70.6 ps (``u_slice3/scan_out[1]`` to ``scan_out[13]``) and the worst path
into a slice by 193.7 ps (``u_slice1/rep_ready``). The clocks are ideal,
and hold, routing and the clock tree are not judged here. The spine was
synthesized with the kit's flop with asynchronous clear allowed, which
the shared synthesis script still bars, because the reset synchronizers
need it.
