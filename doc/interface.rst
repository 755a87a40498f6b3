Gorgona-HHD interface specification
===================================

The cluster takes four streams of host-key pairs, one per port slice, and
reports the sources that contacted many distinct destinations in each
measurement window. This document gives what you see at the ports and
registers of the cluster (``hhd_cluster``) and of the hardened port slice
(``hhd_slice``), fully enough to build a testbench and a reference model from
it. The plan, with the floorplan and clocking, is in the Gorgona-HHD plan.

All keys, estimates and counters are unsigned. Estimates and thresholds are
16-bit Q12.4 numbers, whose low 4 bits are the fraction (``0x0010`` is
1.0). Bit 0 is the least significant bit everywhere.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - ``clk_core``
     - PLL output, or ``clk_ref`` in bypass, or ``clk_scan`` in test mode
     - 0.672 ns (6.4 ns in bypass)
     - slices, ingress read side, window timer, merge, report queue, core registers
   * - ``clk_parser``
     - pin, sent with the descriptors
     - 0.714 ns
     - ingress capture and write side
   * - ``clk_reg``
     - pin
     - 5 ns
     - register port, PLL control
   * - ``clk_ref``
     - pin
     - 6.4 ns (156.25 MHz)
     - PLL reference, core clock in bypass
   * - ``clk_scan``
     - pin
     - 10 ns
     - every domain while ``test_mode`` is 1

The three clocks at the pins are asynchronous to each other and to the PLL
output. ``clk_core_out`` is the core clock as it reaches the report port
registers, sent out at the north edge for the report receiver. It is driven
by a clock cell of its own (``u_clk_core_out``), so that layout can balance
it with those registers.

.. list-table::
   :header-rows: 1

   * - Reset (active low)
     - Clears
     - Minimum length
   * - ``rst_n``
     - the core domain, the slices and the PLL control. The core domain
       stays in reset until the synchronized lock (``STATUS[1]``) is 1 or
       the PLL is bypassed, and 2 ``clk_reg`` cycles more
     - 8 ``clk_reg`` cycles (40 ns)
   * - ``rst_parser_n``
     - the parser domain and both sides of the four ingress FIFOs
     - 8 ``clk_parser`` cycles, and at least 4 ``clk_core`` cycles (26 ns in bypass)
   * - ``rst_reg_n``
     - only the ``clk_reg`` end of the register port handshake
     - 8 ``clk_reg`` cycles (40 ns)

Each reset pin is asserted asynchronously and released synchronously by a
reset synchronizer in each domain that it clears, so a pulse of the minimum
length is seen by every clock, pipeline and handshake that it must clear.
While a domain is in reset its ports accept nothing: descriptors are
dropped, ``m_axis_tvalid`` is 0, and a register access waits as the section
"Register access during resets" says. What a reset of one domain alone does
to the others is given in the section "Resets of one domain".

The core reset is released through a synchronizer on ``clk_reg`` and then
through one on ``clk_core``, so ``clk_reg`` must run for the core to leave
reset. Because the core clock starts only with lock, the core registers
cannot be cleared before it runs. The ``clk_reg`` stage keeps the reset
asserted for at least one ``clk_reg`` cycle (7 core cycles) of running core
clock. One core cycle would do, because it clears the core synchronizer,
whose 2 stages and the 3 stages of the core reset pipeline then hold every
spine and slice register in reset for at least 4 core cycles. The slices
need 2 of them to load the thresholds that reach them in reset through 2
registers without reset.

Port slice
----------

Ports
~~~~~

Every input is registered next to its pin, and every output comes from a
register next to its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``
     - 1
     - in
     - core clock (``clk_scan`` in shift)
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, pipelined from the spine
   * - ``pair_valid``
     - 1
     - in
     - a pair is offered this cycle, with no back-pressure
   * - ``pair_src``
     - 32
     - in
     - source host key
   * - ``pair_dst``
     - 32
     - in
     - destination host key
   * - ``win_tick``
     - 1
     - in
     - the pair of this cycle is the first of a new window
   * - ``cfg_sample``
     - 16
     - in
     - sampling threshold
   * - ``cfg_capture``
     - 16
     - in
     - capture threshold, Q12.4
   * - ``cfg_report``
     - 16
     - in
     - report threshold, Q12.4
   * - ``rep_valid``, ``rep_ready``
     - 1, 1
     - out, in
     - report handshake, and a beat moves in a cycle where both are 1
   * - ``rep_key``
     - 32
     - out
     - reported source key (0 on the last beat)
   * - ``rep_est``
     - 16
     - out
     - estimate, Q12.4 (0 on the last beat)
   * - ``rep_last``
     - 1
     - out
     - last beat of a window's reports, which carries no report
   * - ``stat_sel``
     - 3
     - in
     - statistics counter select
   * - ``stat_value``
     - 32
     - out
     - the selected counter, 2 cycles after ``stat_sel``
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - in
     - holds the SRAMs' read and write enables at 0
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - scan chains (``scan_out`` is 0 until the chains are stitched)

The pins ``cfg_sample``, ``cfg_capture`` and ``cfg_report`` may change only in
a cycle in which ``win_tick`` is 1, and must then hold for the whole window.
Once valid, ``rep_valid`` and the beat stay unchanged until the beat moves.
``rep_ready`` may be 0 for any number of cycles. The slice never stalls its
pair input.

Hashes
~~~~~~

A 32-bit mix is applied to the keys before any index is taken, so that keys
that differ only in a few bits (one subnet) spread over the whole range.
The mix is five rounds of a substitution and a bit permutation:

- ``S(x)`` replaces each 4-bit nibble ``n`` of ``x`` by ``SBOX[n]``, with
  ``SBOX = C 5 6 B 9 0 A D 3 E F 8 4 7 1 2`` (hexadecimal, for ``n`` = 0 to 15).
- ``P(x)`` moves bit ``i`` of ``x`` to bit ``(8 * i) mod 31`` for ``i`` from 0 to
  30, and bit 31 stays.
- A round is ``R(x, k) = P(S(x ^ k))``, and
  ``mix(x, k0, k1, k2) = R(R(R(R(R(x, k0), k1), k2), k0), k1)``.

Five rounds are needed because keys that differ only in their low bits (a
scan of consecutive destinations, or the hosts of one subnet) are spread
no better than by chance only from the fifth round on. With three rounds,
ten consecutive destinations of one source set about eight distinct bits
of its bitmap instead of nine, and the 256 hosts of a /24 share about 108
bitmaps instead of about 200.

.. list-table:: Hash values of one pair (``src``, ``dst``)
   :header-rows: 1

   * - Value
     - Definition
     - Use
   * - ``key_mix``
     - ``mix(src, 0x3C6EF372, 0xA54FF53A, 0x510E527F)``
     - bytes for the row indexes
   * - ``map_mix``
     - ``mix(src, 0x9B05688C, 0x1F83D9AB, 0x5BE0CD19)``
     - bitmap select ``map = map_mix[8:0]``, bank ``map[8:7]``, word ``map[6:0]``
   * - ``bit_mix``
     - ``mix(dst ^ map_mix, 0x6A09E667, 0xBB67AE85, 0x243F6A88)``
     - bit ``j = bit_mix[5:0]``
   * - ``sample_mix``
     - ``mix(dst ^ key_mix, 0x85A308D3, 0x13198A2E, 0x03707344)``
     - the pair is sampled when ``sample_mix[15:0] <= cfg_sample``

The bit ``j`` depends on the source as well as the destination, so two
sources that share a bitmap do not hide each other's destinations.

The slice has ``ROWS`` = 7 sketch rows. Row ``r`` (0 to 6) indexes its 512
buckets by a modular hash of the four bytes ``B0`` to ``B3`` of ``key_mix``
(``B0 = key_mix[7:0]``):

``index_r = ((A[r][0]*B0 + A[r][1]*B1 + A[r][2]*B2 + A[r][3]*B3 + C[r]) mod 2^17) >> 8``

.. list-table:: Row hash constants (hexadecimal)
   :header-rows: 1

   * - Row
     - ``A[r][0]``
     - ``A[r][1]``
     - ``A[r][2]``
     - ``A[r][3]``
     - ``C[r]``
   * - 0
     - 1C863
     - 0C99B
     - 1DD37
     - 1FE57
     - 1857D
   * - 1
     - 1FDDD
     - 1C7EB
     - 17F8B
     - 12DFB
     - 18748
   * - 2
     - 08479
     - 186E1
     - 05753
     - 09D2B
     - 1ECAF
   * - 3
     - 05693
     - 146F1
     - 1289F
     - 0B2CB
     - 168C1
   * - 4
     - 12BD3
     - 0827D
     - 141F1
     - 1A4C5
     - 0648D
   * - 5
     - 0D7BB
     - 0E6CF
     - 1947F
     - 0D0E5
     - 13772
   * - 6
     - 1DD0B
     - 1AE79
     - 07C0F
     - 12DDD
     - 0678B

Bucket ``index_r`` is lane ``index_r[1:0]`` (bits ``16*lane+15`` to ``16*lane``)
of word ``index_r[8:2]`` of row ``r``'s SRAM.

Bitmaps and weights
~~~~~~~~~~~~~~~~~~~

A sampled pair sets bit ``j`` of bitmap ``map``. When the bit was 0 the pair
is a flip, with ``z`` the number of zero bits of the bitmap before the set
(1 to 64). A flip adds the weight ``w(z) = floor(1024 / z)`` (Q12.4, so 1.0
for ``z`` = 64 and 64.0 for ``z`` = 1) to the source's bucket in every row,
saturating at ``0xFFFF``. Every bitmap and every bucket reads as zero at the
start of each window.

Pairs that meet on one bitmap word, one bucket or one SRAM word of a row,
in any cycles, give exactly the result of taking the pairs one at a time in
arrival order. Each pair sees the sets and adds of every earlier pair of its
window. Two pairs of one source in consecutive cycles therefore give two
flips only when they set different bits.

A source with ``n`` sampled distinct destinations and a bitmap of its own
reaches an estimate near ``n`` (the linear-counting estimate
``64 * ln(64 / z)``, with ``z`` the zero bits left), up to about 300
destinations, where its bitmap fills. A bucket
shared with other sources adds their weights too, which is why the estimate
is the minimum over the rows.

Window boundary
~~~~~~~~~~~~~~~

Each window starts with the pair of the cycle in which ``win_tick`` is 1 (or
with the first pair after it, if that cycle has none). Every pair belongs to
exactly one window by its arrival order, so the outcome never depends on
where the pairs of two windows are inside the pipeline. A pair of the old
window that is still in flight completes with old-window values, and no
value passes from a pair of one window to a pair of the next. The settings
act by window: ``cfg_sample`` and ``cfg_capture`` apply from the first pair
of the window in whose tick cycle they were driven, and ``cfg_report`` judges
the candidates of that window when the window ends.

Candidates
~~~~~~~~~~

The candidate table has 32 entries. Each holds a key, its bucket index in
each row and the current value of each of those buckets. Flips reach the
table in arrival order, one per cycle at most, each with the key, its
indexes and its buckets' new values. For each flip, in this order:

1. If the flip is the first of a window (or the window changed since the
   previous flip), the table is first copied to the frozen copy and emptied,
   as the section on recovery says.
2. Every held entry whose index in row ``r`` equals the flip's index in row
   ``r`` takes the flip's new value for that row. An entry therefore always
   holds its buckets' current contents.
3. The flip's minimum ``m`` is the smallest of its new bucket values. The
   flip is a capture candidate when ``m >= cfg_capture`` and its key is not
   held.
4. A candidate is captured into the lowest-numbered free entry, if there is
   one.
5. Otherwise the table is full, and the candidate may replace the victim,
   the held entry with the smallest minimum over its rows (the lowest index
   on a tie). The victim search is pipelined, so the victim and its minimum
   are those of the table as it stood 4 cycles earlier (at the end of the
   cycle 4 cycles before the flip's cycle at the table). The candidate
   replaces the victim when ``m`` is greater than the victim's minimum and
   no capture, replacement or window change took place in the 3 cycles
   before the flip's cycle. Otherwise the candidate is lost.

Because buckets only grow within a window, the entry that is replaced may
have grown since the search, by the flips of those 4 cycles. A candidate
that is lost because the search was not yet current is counted as lost and
is taken again at the source's next flip.

Cycles are counted at the table, where flips arrive in the same cycles as
their pairs arrived at ``pair_valid``, delayed by a fixed latency. A model
therefore decides rule 5 from the arrival cycles of the pairs.

Recovery
~~~~~~~~

When a window ends, the frozen copy holds the table as the window left it,
with the ``cfg_report`` of that window. Recovery walks the frozen entries in
order 0 to 31. An entry is heavy when each of its row values is at least
``cfg_report``. For each heavy entry one beat is sent, with the key and the
estimate, the smallest of the entry's row values. Then one beat with
``rep_last`` = 1, key 0 and estimate 0 ends the window, also when nothing
was heavy. With ``rep_ready`` held at 1 the last beat leaves within 64 cycles
after the first pair of the next window arrives.

A window always produces exactly one ``rep_last``. Windows at the slice must
be at least 256 cycles long, and the spine must take a window's beats before
the next window ends, which it does with its windows of 4,096 cycles and
more.

The frozen copy keeps the ``cfg_report`` of its own window, so the value
driven at the next tick does not change a walk under way. If the next window
ends before the walk has finished, the walk stops there and the new frozen
copy takes the place of the old one. The reports of the old window that have
not reached the port by then are lost, so the reports it does send are the
first ones of its walk. How many of its first reports it still sends is
free. Its ``rep_last`` is still sent, ahead of every beat of
the next window.

Statistics
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``stat_sel``
     - Counter (32 bits, wraps)
   * - 0
     - pairs received
   * - 1
     - pairs sampled
   * - 2
     - flips
   * - 3
     - captures (into a free entry or by replacement)
   * - 4
     - replacements
   * - 5
     - lost candidates
   * - 6
     - report beats sent for the last window whose ``rep_last`` has moved
   * - 7
     - windows ended since reset

Counters 0 to 5 count the events of one window and show the figures of the
last window that ended. Each is copied and cleared when the window boundary
passes the place where its events are decided. Counter 6 is updated when
recovery sends ``rep_last``. Counter 7 counts window boundaries.

``stat_value`` shows in each cycle the counter that ``stat_sel`` selected 2
cycles before, as it stood in the cycle between. Each counter takes its new
figure in a single cycle, so a read near a boundary returns either the old
figure or the new one, never a mix of the two. With ``stat_sel`` held,
``stat_value`` changes in these cycles:

.. list-table::
   :header-rows: 1

   * - ``stat_sel``
     - First cycle with the new figure
   * - 0, 1, 7
     - 6 cycles after the tick cycle
   * - 2
     - 9 cycles after the tick cycle
   * - 3, 4, 5
     - 14 cycles after the tick cycle
   * - 6
     - 3 cycles after the cycle in which ``rep_last`` moves

Cluster
-------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk_parser``
     - 1
     - in
     -
     - descriptor clock
   * - ``rst_parser_n``
     - 1
     - in
     - async
     - parser domain reset
   * - ``desc0_valid`` to ``desc3_valid``
     - 1 each
     - in
     - ``clk_parser``
     - descriptor offered, no back-pressure
   * - ``desc0_data`` to ``desc3_data``
     - 65 each
     - in
     - ``clk_parser``
     - ``[63:32]`` source key, ``[31:0]`` destination key, ``[64]`` even parity
   * - ``clk_ref``
     - 1
     - in
     -
     - PLL reference
   * - ``rst_n``
     - 1
     - in
     - async
     - core and PLL control reset
   * - ``pll_bypass``
     - 1
     - in
     - static
     - core clock from ``clk_ref``
   * - ``test_mode``
     - 1
     - in
     - static
     - every clock from ``clk_scan``, resets from their pins
   * - ``scan_en``
     - 1
     - in
     - ``clk_scan``
     - scan shift
   * - ``clk_scan``
     - 1
     - in
     -
     - scan clock
   * - ``scan_in``, ``scan_out``
     - 20, 20
     - in, out
     - ``clk_scan``
     - chains: bits 4i to 4i+3 in slice i, 16 core, 17 core, 18 parser, 19 register
   * - ``m_axis_tdata``
     - 64
     - out
     - ``clk_core``
     - report stream
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - 1 each
     - out, in, out
     - ``clk_core``
     - AXI4-Stream handshake
   * - ``clk_core_out``
     - 1
     - out
     -
     - core clock for the report receiver
   * - ``clk_reg``
     - 1
     - in
     -
     - register clock
   * - ``rst_reg_n``
     - 1
     - in
     - async
     - register handshake reset
   * - ``reg_req``, ``reg_we``
     - 1, 1
     - in
     - ``clk_reg``
     - access request, write
   * - ``reg_addr``
     - 16
     - in
     - ``clk_reg``
     - byte address
   * - ``reg_wdata``, ``reg_rdata``
     - 32, 32
     - in, out
     - ``clk_reg``
     - write and read data
   * - ``reg_ack``
     - 1
     - out
     - ``clk_reg``
     - access done

Supplies are ``VDD``, ``VSS`` and ``VDDA`` (0.7 V, the PLL alone).

Descriptors
~~~~~~~~~~~

Stream ``i`` feeds slice ``i``. A descriptor is taken in each ``clk_parser``
cycle in which ``desc<i>_valid`` is 1. A descriptor whose 65 bits have odd
parity is dropped and counted in ``PARITY_ERRORS[i]``. It is dropped where it
leaves the FIFO, so it takes a place there like any other. The ingress FIFO of
16 entries crosses to ``clk_core``, and the slice receives one pair per core
cycle while the FIFO holds any. A descriptor that arrives while the FIFO is
full is dropped and counted in ``OVERFLOWS[i]``, whatever its parity, and
never in ``PARITY_ERRORS[i]``. The write side sees an entry as free up to 3
``clk_parser`` cycles after the core side has read it, so a descriptor may
find the FIFO full in that time. Overflows cannot happen in
functional mode, because the core clock is faster than the parser clock. In
bypass the core runs at 6.4 ns, and you must keep each stream to at most 12
descriptors in any 120 consecutive ``clk_parser`` cycles. Descriptors are
dropped, and not counted, while either the parser or the core domain is in
reset. Descriptors at the first 3 ``clk_parser`` edges that sample
``rst_parser_n`` at 1 are dropped and not counted. After a core reset,
descriptors are taken once ``STATUS[0]`` reads 1.

Window timer
~~~~~~~~~~~~

The timer raises the window tick every ``CFG_WINDOW`` core cycles. The tick
reaches the four slices' ``win_tick`` in the same cycle, 2 cycles after the
timer raises it, together with the settings for the new window. The first
window starts when the core reset ends, and the first tick reaches the
slices 4,096 core cycles after the first cycle in which their ``rst_n`` is 1.
Each later tick follows by the ``CFG_WINDOW`` value stored 3 cycles before
the previous tick reached the slices, and a setting stored within those 3
cycles takes effect one window later.

Reports
~~~~~~~

When all four slices have ended a window, the merge writes one packet for
it into the report queue. The packet holds the 32 largest reports of the
window over all four slices, ordered by estimate from the largest, then by
slice number, then by key, both from the smallest. The same order decides
which reports are left out when more than 32 tie at the 32nd place.

The merge takes the slices' report beats one at a time, round-robin, and
holds back a slice that has sent its ``rep_last`` until the packet is
written. The packet therefore does not depend on the cycles in which the
slices' reports arrive, on which slice ends first, or on reports that
arrive in the same cycle.

.. list-table:: Packet beats on ``m_axis_tdata``
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - header
     - ``[63:48]``
     - number of the window, 0 for the first window after the core reset, 16 bits
   * -
     - ``[47:40]``
     - report count, 0 to 32
   * -
     - ``[39:32]``
     - 0
   * -
     - ``[31:0]``
     - packets dropped since the core reset
   * - report
     - ``[63:32]``
     - source key
   * -
     - ``[31:16]``
     - estimate, Q12.4
   * -
     - ``[15:2]``
     - 0
   * -
     - ``[1:0]``
     - slice number

``m_axis_tlast`` is 1 on the last beat of a packet (the header, when the
count is 0). The queue holds 256 beats, besides up to two beats already moved
to the output registers. A packet that does not fit in the
free space when its header is written is dropped whole and counted in
``PACKETS_DROPPED``. The packets before and after it are unaffected, and the
header of each packet counts the packets dropped before it. A beat counts as
free space 2 core cycles after it moves at the port. The merge writes the
header at a cycle that the ports do not show, after all four slices have
ended the window, so when ``m_axis_tready`` takes beats while a packet is
written, the packet may find or miss the places that those beats free. It is
then kept or dropped whole, never split. With ``m_axis_tready`` held at 0
from before the window ends until the packet has been written, the outcome
follows from the beats held alone. The stream follows AXI4-Stream. Once
``m_axis_tvalid`` is 1, the beat holds until ``m_axis_tready`` is 1.

Registers
~~~~~~~~~

An access is a four-phase handshake on ``clk_reg``. You raise ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and hold them until
``reg_ack`` is 1, and ``reg_rdata`` is valid while ``reg_ack`` is 1. You then
lower ``reg_req``. The ``clk_reg`` registers raise ``reg_ack`` at one of the
first 3 ``clk_reg`` edges that sample ``reg_req`` at 1, and ``reg_ack`` falls
at the first edge that samples ``reg_req`` at 0. Addresses are byte
addresses of 32-bit registers. Only the listed addresses are mapped, so an
address that is not a multiple of 4 is unmapped. A read of an unmapped
address returns 0, a write to it or to a read-only register is ignored,
and both are acknowledged. Addresses ``0x0100`` to ``0x03FF`` belong to the core end,
mapped or not, so an access to any of them waits for core_ready.

.. list-table:: ``clk_reg`` registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4848_0001``
     - identifies the cluster
   * - ``0x0004``
     - ``STATUS``
     - RO
     -
     - ``[0]`` core_ready, ``[1]`` PLL lock, ``[2]`` lock timeout,
       ``[3]`` lock lost (from release 1.1, 0 in release 1.0)
   * - ``0x0008``
     - ``PLL_CONTROL``
     - RW
     - 1
     - ``[0]`` PLL reset
   * - ``0x000C``
     - ``PLL_DIV_INT``
     - RW
     - 9
     - ``[7:0]`` integer divider
   * - ``0x0010``
     - ``PLL_DIV_NUM``
     - RW
     - 327
     - ``[15:0]`` fraction numerator
   * - ``0x0014``
     - ``PLL_DIV_DEN``
     - RW
     - 625
     - ``[15:0]`` fraction denominator

``ID`` and ``STATUS`` are answered in every state of the core. The other four
registers belong to the PLL control, which ``rst_n`` holds in reset. An
access to them waits, unacknowledged, while ``rst_n`` is asserted and is
performed once the PLL control has left reset, at most 4 ``clk_reg`` cycles
after ``rst_n`` rises. A write in the first cycle after ``rst_n`` is therefore
performed, not lost.

The PLL output frequency is ``f_ref * (DIV_INT + DIV_NUM / DIV_DEN)``, which
the reset values set to 156.25 MHz times 9.5232, or 1.488 GHz. The PLL
samples its dividers only in reset, so a divider write is ignored unless
the PLL reset has been 1 for at least 8 ``clk_reg`` cycles. The cycles of
``rst_n``, which holds the PLL reset at 1, count, so a divider write
requested during ``rst_n`` or after it is performed as long as
``PLL_CONTROL`` stays 1. Lock timeout is
set when lock is not seen 4,096 ``clk_reg`` cycles after the PLL reset is
cleared, and is cleared with the PLL reset. ``rst_n`` sets ``PLL_CONTROL`` to
1, so after a reset you clear ``PLL_CONTROL`` and wait for core_ready.

.. list-table:: Core registers, reached through the handshake into ``clk_core``
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - ``0x0100``
     - ``CFG_WINDOW``
     - RW
     - 4096
     - ``[31:0]`` window length in core cycles, with values below 4096 stored as 4096
   * - ``0x0104``
     - ``CFG_SAMPLE``
     - RW
     - ``0xFFFF``
     - ``[15:0]`` sampling threshold (``0xFFFF`` samples every pair)
   * - ``0x0108``
     - ``CFG_CAPTURE``
     - RW
     - ``0x0300``
     - ``[15:0]`` capture threshold (48.0)
   * - ``0x010C``
     - ``CFG_REPORT``
     - RW
     - ``0x0800``
     - ``[15:0]`` report threshold (128.0)
   * - ``0x0110``
     - ``WINDOW_NUMBER``
     - RO
     - 0
     - windows ended since the core reset
   * - ``0x0114``
     - ``PACKETS_DROPPED``
     - RO
     - 0
     - packets dropped by the report queue
   * - ``0x0120`` + 4i
     - ``PARITY_ERRORS[i]``
     - RO
     - 0
     - descriptors of stream i dropped for parity
   * - ``0x0130`` + 4i
     - ``OVERFLOWS[i]``
     - RO
     - 0
     - descriptors of stream i dropped because its FIFO was full
   * - ``0x0200`` + 32i + 4s
     - ``SLICE_STAT[i][s]``
     - RO
     - 0
     - slice i's statistics counter s (``stat_sel`` = s)

Bits outside the listed fields read 0, and writes to them are not stored.

A write to a ``CFG_*`` register is stored at once and read back at once, and
takes effect at the next window boundary. The timer uses the new window
length from the next tick on, and the slices get the new thresholds with
that tick. The settings of the next window are taken in one core cycle, 2
core cycles before ``WINDOW_NUMBER`` shows the boundary, and a write is
stored in one core cycle between the rise of ``reg_req`` and that of
``reg_ack``. The boundary at which a write takes effect is therefore:

.. list-table::
   :header-rows: 1

   * - Write
     - Takes effect at
   * - acknowledged, and followed by a read of ``WINDOW_NUMBER`` that still
       returns the running window's number
     - the next boundary
   * - requested after a read of ``WINDOW_NUMBER`` has returned the new number
     - the boundary after the one counted
   * - under way while ``WINDOW_NUMBER`` counts
     - either of the two

Writes of several settings take effect together when such a read of
``WINDOW_NUMBER`` follows the last of them. The reports of a window
are judged with the ``CFG_REPORT`` value taken at the boundary where the
window began, so a write while its reports are sent counts for a later
window.

Counters are 32 bits and wrap. A read of a core register returns its value
in one core cycle between the request and the acknowledge, so a read of a
counter that is counting returns the value before or after an event, never a
mix of the two. ``OVERFLOWS`` is read a few core cycles behind the
``clk_parser`` count. ``SLICE_STAT[i][s]`` is read through the slice's
``stat_sel`` and ``stat_value`` as the statistics section says, and shows the
figures of the window that ``WINDOW_NUMBER`` last counted, for ``s`` from 0
to 5 and 7, when it is requested 20 or more core cycles after a read of
``WINDOW_NUMBER`` returned the new number. Counter 6 follows once the
slice's reports of that window have been taken by the merge, which takes one
report every 3 core cycles from the four slices together.

Lock loss
~~~~~~~~~

Release 1.1 adds ``STATUS[3]``, lock lost, a sticky record of a loss of PLL
lock. In release 1.0 the bit reads 0, and ``STATUS[1]`` shows only the lock
at the moment of the read, so a loss that recovers between two reads is
not seen there.

Lock lost is set when the synchronized lock (``STATUS[1]``) falls after lock
has been seen since ``PLL_CONTROL[0]`` was last written to 0. It stays set
when lock returns. Only a write of 1 to ``PLL_CONTROL[0]`` and ``rst_n``
clear it, and it is 0 after ``rst_n``. A lock timeout alone never sets it,
because lock was never seen. ``rst_reg_n`` does not reach it.

The lock synchronizer samples the PLL's lock output once every ``clk_reg``
cycle and has two stages. Count as edge 0 the first ``clk_reg`` edge that
samples lock at 0. The second stage, which ``STATUS[1]`` reads, falls in
edge 1, so a read acknowledged in edge 2 is the first to show lock at 0.
Lock lost is set in that same edge 2, so that read still shows bit 3 as 0,
and every read acknowledged from edge 3 on shows it as 1. A drop of lock
that lasts 2 ``clk_reg`` cycles (10 ns) or more is always seen. A drop
shorter than one cycle (5 ns) can fall between two samples and be missed.

In functional mode the core reset follows the synchronized lock, as the
section "Clocks and resets" says. A loss puts the core domain in reset in
edge 1, when ``STATUS[1]`` falls, and the core leaves reset 2 ``clk_reg``
cycles after ``STATUS[1]`` is 1 again. Every loss that resets the core
therefore sets lock lost, so a 1 tells you that the windows counted across
it were cut short and that ``WINDOW_NUMBER`` started again from 0. A drop
that the synchronizer misses neither sets the bit nor resets the core, and
the windows run on.

.. list-table:: Where requests meet at the lock lost bit (release 1.1)
   :header-rows: 1

   * - What meets
     - Outcome
   * - A ``STATUS`` read acknowledged in the edge that sets the bit (edge 2)
     - The read returns bit 3 as 0 and bit 1 as 0. Every read acknowledged
       after that edge returns bit 3 as 1. So a read that shows bit 1 as 0
       after lock was seen is followed by reads with bit 3 as 1.
   * - A write of 1 to ``PLL_CONTROL[0]`` in the cycle that the synchronized
       lock falls
     - The write wins. The bit is cleared in the edge that performs the
       write, also when the fall was seen one edge before, and it stays 0.
   * - Lock falls while ``PLL_CONTROL[0]`` is 1
     - The bit stays 0, because lock is not counted as seen while the PLL is
       in reset. The PLL drops lock when its reset rises, and that drop never
       sets the bit.
   * - Lock falls in PLL bypass mode
     - The bit is set as in functional mode, since it records the PLL and
       not the core clock. The core domain runs on ``clk_ref`` and is not
       reset by the loss.
   * - Lock arrives after a lock timeout and then falls
     - Both ``STATUS[2]`` and ``STATUS[3]`` read 1.
   * - ``rst_n`` while the bit is 1
     - The bit is 0 from the first ``clk_reg`` edge of the reset on, and
       ``PLL_CONTROL`` reads 1 once the reset ends.

Register access during resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_ready`` is 1 while the core domain is out of reset and its end of the
handshake is armed. It is kept on ``clk_reg`` and is not cleared by
``rst_reg_n``.

- A core register access is launched only while core_ready is 1. One that
  is requested while it is 0 waits, unacknowledged, until it is 1.
- If the core domain enters reset while an access is under way, the access
  is kept and launched again once core_ready is 1, and only that second
  completion is acknowledged. A write therefore lands in the registers as
  they stand after the reset. In functional mode ``rst_n`` also sets
  ``PLL_CONTROL``, and core_ready stays 0 until you clear it, which you
  cannot do while a core access waits. There the kept access does not
  complete. End it with ``rst_reg_n``, clear ``PLL_CONTROL`` and request it
  again.
- ``rst_reg_n`` alone ends the access under way at the ``clk_reg`` end
  without an acknowledge. ``reg_ack`` and ``reg_rdata`` fall at the first
  ``clk_reg`` edge of the reset. The core end re-arms from the synchronized
  request toggle, so no access is repeated or invented. An access launched
  before the reset may still be performed once at the core end. A request
  in the first cycle after ``rst_reg_n`` ends is served normally.
- With ``rst_n`` and ``rst_reg_n`` asserted together, the access under way
  ends at both ends and is not performed after the resets.
- ``ID`` and ``STATUS`` are answered in every state of the core, and the PLL
  control registers once ``rst_n`` has ended, as the register section says.
- ``rst_parser_n`` does not reach the register port. An access during it or
  in the first ``clk_reg`` cycle after it ends is served as usual.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - Effect on the other domains
   * - ``rst_n``
     - The PLL is put in reset and the core domain with it, and the settings,
       counters, queue and slices are cleared. Descriptors are dropped.
       Descriptors in the ingress FIFOs are lost, and ``OVERFLOWS`` is
       cleared.
       ``m_axis_tvalid`` is 0 at once (gated by the asynchronous reset).
       ``ID`` and ``STATUS`` keep answering, and an access to the PLL control
       waits until ``rst_n`` ends.
   * - ``rst_parser_n``
     - Both sides of the ingress FIFOs are emptied. Descriptors in them are
       lost, and the overflow counts on ``clk_parser`` are cleared. The core
       domain and its counters keep running.
   * - ``rst_reg_n``
     - As in the previous section. The core and parser domains keep running.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``pll_bypass``
     - ``test_mode``
     - Core clock
   * - functional
     - 0
     - 0
     - PLL output, 1.488 GHz
   * - PLL bypass
     - 1
     - 0
     - ``clk_ref``, 156.25 MHz
   * - scan
     - either
     - 1
     - ``clk_scan``, which also clocks the parser and register domains

``pll_bypass`` and ``test_mode`` may change only while all three resets are
asserted. To enter or leave a mode:

1. Assert ``rst_n``, ``rst_parser_n`` and ``rst_reg_n``.
2. Wait 8 cycles of the slowest running clock.
3. Change the mode pins.
4. Wait 8 more cycles of the slowest clock of the new mode.
5. Release ``rst_reg_n`` and ``rst_parser_n``, then ``rst_n``.

In scan, each domain's reset follows its pin, not the PLL lock, and each
side of an ingress FIFO follows the pin of its own domain.

``rst_n``, ``rst_parser_n`` and ``rst_reg_n`` must be held high while
``scan_en`` is 1, so a shift never meets a reset edge.

While ``scan_en`` is 1, every register on a scan chain shifts, including
the registers that drive ``reg_ack``, ``reg_rdata``, ``m_axis_tvalid``,
``m_axis_tdata`` and ``m_axis_tlast``. These outputs then carry chain data,
which can change at every rising edge of ``clk_scan``, and they follow
neither the register handshake nor AXI4-Stream. The state that a shift
leaves behind is arbitrary, so the two ports keep no protocol after the
shift either. They follow it again once ``rst_n``, ``rst_parser_n`` and
``rst_reg_n`` have been asserted together for their minimum lengths, as
they are to leave scan. Make no register access and take no report beat
between the first shift and those resets.

Test mode
~~~~~~~~~

A stuck-at test loads every chain with ``scan_en`` at 1, gives one pulse
of ``clk_scan`` with ``scan_en`` at 0 (the capture), and unloads the chains
with ``scan_en`` at 1 again. In the capture pulse every register on a chain
takes its functional input, and every register behind a clock gate whose
loaded enable is 0 keeps its loaded value. From release 2.1 the cluster
behaves as follows while ``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - Item
     - Behaviour in test mode
   * - ``clk_scan``
     - clocks the core, parser and register domains through their clock
       selects, so a crossing between domains is a path of one clock in
       the capture pulse
   * - ``rst_n``, ``rst_parser_n``, ``rst_reg_n``
     - must be held high through shift and capture. Each reset follows its
       pin straight to its registers in test mode, and a reset edge in the
       capture pulse is not timed.
   * - SRAM read data
     - reads 0. The SRAMs take no read or write in test mode, so their
       contents are kept.
   * - PLL
     - held in reset (``pll_reset`` 1) whatever ``PLL_CONTROL[0]`` holds,
       so a scan load never starts it or changes its dividers under a
       running loop. A read of ``PLL_CONTROL`` returns the level at the
       PLL's reset pin, so ``PLL_CONTROL[0]`` reads 1 in test mode.
   * - PLL lock
     - forced to 0 ahead of its synchronizer, so the synchronized lock,
       ``STATUS[1]``, reads 0 and the lock timeout and lock lost registers
       take values that depend only on the loaded pattern

On leaving test mode by the sequence above, ``rst_n`` sets
``PLL_CONTROL`` to 1, so the PLL stays in reset. Write 0 to
``PLL_CONTROL`` to start it. It then locks as after power-up, and the core
domain stays in reset until lock, as it does then. In PLL bypass the core
leaves reset without waiting for lock.
