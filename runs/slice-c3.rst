slice-c3: clock tree and views of the seven-row slice
=====================================================

This run builds the clock tree on the placed seven-row slice (slice-p7)
and writes the slice's abstract and timing views for the top from it. The
clock stage is unchanged from slice-c2: LVT and SLVT buffers, the block
constraints read again once the tree exists, then setup and hold repair
at SS.

::

  [INFO CTS-0010]  Clock net "clk" has 15168 sinks.
  [INFO CTS-0018]     Created 505 clock buffers.
  [INFO CTS-0901]  Latency 204.1 - 216.8 ps, skew 12.7 ps, largest slew at a register 45.7 ps, wire 28796 um
  [INFO RSZ-0032] Inserted 203 hold buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - SRAMs
     - WNS (ps)
     - TNS (ps)
     - Hold at SS (ps)
     - Area (um2)
     - Cells
     - SLVT
   * - slice-c2
     - 10
     - +12.3
     - 0
     - +6.5
     - 12,089
     - 54,386
     -
   * - slice-c3
     - 11
     - +11.5
     - 0
     - +7.0
     - 13,799
     - 62,402
     - 27.1%

The RTL grew between the two runs, so the table compares the slices and
not the scripts. The three worst ends after the tree are a row index sum
of the hash (``u_hash.stage3_product`` to ``u_hash.row_index``, 14 gates),
the minimum of a candidate entry's seven row values
(``u_candidates.g_entry[29].g_row[0].value_q`` to
``u_candidates.entry_min_q[29]``, 22 gates) and ``rep_ready`` to
``u_recovery.skid_est``, each with 11.5 to 11.6 ps to spare. The clock
stage took 23.0 s and 969 MB.

Views
-----

``make abstract-slice`` writes ``hhd_slice.lef``, ``hhd_slice_ss.lib`` and
``hhd_slice_ff.lib`` from the clock-tree database, each corner in its own
session and from the block constraints without the outside drivers. The
abstract is 117.288 x 186.300 um with 212 signal pins on M4 at the east
edge, and ``VDD`` and ``VSS`` on M6. Each session took about 4.5 s and
572 MB. The sessions report these slacks, without the drivers:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
   * - SS
     - +11.5
     - -9.9
   * - FF
     - +117.8
     - -16.3

At SS the hold misses lie on input paths (the ``cfg_capture`` pin
registers, and a chain's first flop from its ``scan_in``). An ideal input
edge without a driver makes them faster, and the top times them with its
own drivers.

Fails
-----

Hold at FF is not repaired, because the flow loads the slow corner only.
With the drivers it misses by 16.3 ps (TNS -538.3 ps) at the SRAM write
inputs, such as ``u_bitarray.g_bank[0].u_sram.u_macro/waddr_in[1]`` and
``g_row[1].u_row.u_sram.u_macro/wdata_in[36]``. On the worst end the
clock reaches the SRAM 26.5 ps after the flop that drives the address,
and the SRAM's typical view asks 50 ps of hold.

Not checked
-----------

No shift mode, routing or parasitics were run. The SRAM timing rests on a
typical-only model, so its figures are estimates. The views in
``build/hhd_slice``, where the top's build reads them, were written by the
rerun from ``rtl/`` with the default of 7, which gave the same slacks.
The top has not yet been built with them.
