slice-p4: setup repair at placement
===================================

After slice-p2 the placed slice still missed setup by 113.7 ps on
``scan_out[3]``, and the data paths by up to 23 ps (the row index sums of
the hash unit and the entry minimum of the candidate table).

::

  scan_out[3] (output)                  252.00  365.74 -113.74 (VIOLATED)
  u_hash.stage3_high_sum[2][15]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)  626.76  649.62  -22.86 (VIOLATED)
  g_row[2].u_row.read_word_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  619.99  640.31  -20.32 (VIOLATED)

Cause
-----

Design repair only fixes slew, capacitance and fanout. It left the 130 um
port net of ``scan_out[3]`` as one wire (190 ps of wire delay), and it does
not resize cells on data paths for timing.

Fix
---

A 50 um wire limit on design repair (slice-p3) split the net but strung
four small buffers behind the flop and made the path 100 ps slower, so it
was dropped. A setup repair after detailed placement, followed by a second
legalization, closed every end (slice-p4). Placement takes 8 s longer.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Area (um2)
   * - slice-p2
     - -113.7
     - -355.6
     - 11662
   * - slice-p3
     - -212.2
     - -1067.5
     - 11699
   * - slice-p4
     - +20.9
     - 0
     - 11856

Hold (-7.9 ps at slice-p4) is read with ideal clocks at SS and is left to
the clock stage. The RTL changed by a few hundred cells between these runs,
so the figures compare the scripts, not one netlist.
