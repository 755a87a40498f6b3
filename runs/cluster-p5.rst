cluster-p5: top placement with the seven-row slices
=================================================

This run placed the top at commit f0af75c with the abstract and the
slow-corner timing view of the seven-row slice written from its clock-tree
database (slice-c4). It is the first top placement in which the slices'
paths to and from the spine are timed with their real pin timing, and the
first with all four eleven-SRAM slices, the two report-queue SRAMs and the
PLL in place.

The die grew from 271.1 x 419.6 um to 283.4 x 439.0 um with the slice
outline (117.3 x 186.3 um against 110.7 x 176.0 um). Placement met setup
with 39.6 ps of slack at SS with ideal clocks, on a report-port output
timed against the forwarded ``clk_core_out``:

::

    Startpoint: u_queue.slot0_data[49]$_DFFE_PP_
    Endpoint: m_axis_tdata[49] (output port clocked by clk_core_out)
                                  39.6   slack (MET)

The worst asynchronous path, the core reset's release into the report
valid's own reset synchronizer at the north end, has 233.7 ps of recovery
slack after a chain of 13 buffers along the spine.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
   * - cluster-p4
     - estimate from the six-row slice
     - +34.9
     - +24.1
     - 33,484
   * - cluster-p5
     - seven-row slice, slice-c4
     - +39.6
     - +22.7
     - 33,596

Not checked: the top's clock tree, and with it the insertion delay and
skew across both levels; the fast corner; routing.
