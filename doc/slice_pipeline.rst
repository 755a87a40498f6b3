Slice pipeline
==============

The port slice takes one pair per core cycle and never stalls. Every pair
moves down a fixed pipeline of registers, so a pair that is at the pins in
cycle 0 reaches the candidate table as a flip in cycle 10. The window tick
travels beside the pair of its cycle as a marker bit, also in cycles without
a pair, and every stage changes window when the marker passes it.

Stages
------

Cycle ``n`` is the cycle in which the pair sits in the registers of the
listed stage. The logic of that cycle feeds the registers of cycle ``n + 1``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit and stage
     - Work in the cycle
   * - 0
     - pins
     - ``pair_*``, ``win_tick`` and ``cfg_*`` are driven
   * - 1
     - ``hhd_slice_hash`` stage 1 (pin registers)
     - ``key_mix`` and ``map_mix`` of the source
   * - 2
     - ``hhd_slice_hash`` stage 2
     - ``bit_mix``, ``sample_mix``, the four byte products of each row hash
   * - 3
     - ``hhd_slice_hash`` stage 3
     - sampling compare, row index sums
   * - 4
     - ``hhd_bitarray`` address
     - SRAM read, valid flop lookup, forward compares
   * - 5
     - ``hhd_bitarray`` read
     - forward of the two older writes into the read word
   * - 6
     - ``hhd_bitarray`` modify
     - forward of the write just ahead, set bit ``j``, flip, zero count
   * - 7
     - ``hhd_bitarray`` write, ``hhd_row`` address
     - bit array SRAM write and valid set, row SRAM read
   * - 8
     - ``hhd_row`` read
     - forward into the read word, bucket select
   * - 9
     - ``hhd_row`` modify, weight ready
     - saturating add of ``w(z)``, lane insert
   * - 10
     - ``hhd_row`` write
     - row SRAM write and valid set, flip at the candidate table

Each read-modify-write takes 4 cycles from address to write (cycles 4 to 7
in the bit array and 7 to 10 in the rows). All rows write the same flip in
cycle 10. The flip bus into ``hhd_candidates`` carries ``flip_valid`` and
``flip_marker`` in cycle 10 together with the key, the indexes and the new
bucket values of that flip, so a model can place every flip at the table
10 cycles after its pair arrived at ``pair_valid``.

The statistics strobes are aligned with their markers. ``pair_strobe``,
``sample_strobe`` and ``hash_marker`` are valid in cycle 4, ``flip_strobe``
and ``bitarray_marker`` in cycle 7. An event in the cycle of its marker
belongs to the new window.

Read-modify-write
-----------------

The SRAM registers its read address, so the read data of an operation comes
one cycle after its address stage. A write to the same word at the edge that
samples the read gives unknown data, and the writes of the next two
operations land after the read. The three operations ahead of an operation
are therefore forwarded, and the SRAM data is used only when none of them
wrote the same word in the same window.

.. list-table::
   :header-rows: 1

   * - Operation ahead
     - Its write lands
     - Forwarded from
     - Forwarded in
   * - third
     - at the edge that samples the read
     - the register of the last written word
     - read stage
   * - second
     - one cycle after the read
     - the write stage register
     - read stage
   * - first
     - two cycles after the read
     - the write stage register
     - modify stage

The younger operation wins where several match. The address compares are
made in the address stage against the places that the operations ahead
will hold one cycle later, so the read stage gets only registered selects.
The SRAM read data passes through the bank select, the forward mux and, in
the rows, the lane select before it is registered. The row's modify stage
holds the one-cycle loop of back-to-back flips of one source: the forward
mux, the 16-bit add, the saturation and the lane insert. In the bit array
a forwarded word takes its zero count from the write stage, which keeps the
64-bit forward mux out of the zero count.

The bit array writes a word only on a flip. A row writes on every flip.
Both write the whole word, because a word that was invalid must lose its
old contents.

Window boundary
---------------

Every operation carries a window bit, which toggles at each tick in the pin
registers. Each bank and row keeps one valid flop per word (512 in the bit
array, 128 in each row) and a window bit of its own. The rules are:

- The valid flops of a unit are all cleared at the edge where the marker
  leaves that unit's address stage (the end of cycle 4 for the bit array,
  the end of cycle 7 for the rows).
- The operation that carries the marker reads its word as invalid, because
  the flops are cleared only as it leaves the address stage.
- An invalid word reads as zero.
- A write of an old-window operation still reaches the SRAM but sets no
  valid flop, and a clear wins over a set at the same edge.
- No word is forwarded between operations of different windows.

One window bit tells apart only two windows. This is enough because the
specification's windows are at least 256 cycles long and a unit holds at
most four operations. The unit testbenches keep their markers at least 8
cycles apart for that reason.

The valid flops are clocked in groups of 16 words through ``hhd_clock_gate``
(32 gates in the bit array and 8 in each row). A group is enabled by a
clear, by a set of one of its words or by the reset. The test enable of
every gate is ``scan_en``.

Settings and reset
------------------

``cfg_sample`` is loaded into the sampling threshold as the marker moves
from stage 2 to stage 3, so the tick pair is sampled with the new value.
``cfg_capture`` and ``cfg_report`` go from their pin registers to the
candidate table, which loads its own copies. The registers of the three
``cfg_*`` pins sample their pins in reset too, and the sampling threshold is
loaded in reset. The first window after reset has no marker, so it uses the
values that the spine drives while the slice is in reset.

``rst_n`` is registered at the pin like the other inputs, and the slice
enters and leaves reset one cycle after the pin. The pin registers of the
pair take the reset straight from the pin, so a pair in the first cycle
after reset is taken. ``scan_en`` and ``test_mode`` are not registered,
because each must act on every flop or SRAM in the cycle it changes.
``test_mode`` holds the read and write enables of every SRAM at 0. ``scan_in`` is unread and ``scan_out`` is 0 until the
chains are stitched in layout.

Unit testbenches
----------------

The testbenches in ``tests/units`` check each unit against a small
behavioural model and end with a ``PASS`` or ``FAIL`` line. You run one
with ``tests/units/run_unit.sh BENCH [SEED]``. The script takes the clock
gate model from the PDK's Verilog folder at run time and builds the bench
with random initial values, so SRAM words that were never written and reads
that meet a write return random data.

.. list-table::
   :header-rows: 1

   * - Bench
     - What it checks
   * - ``hhd_bitarray_tb``
     - markers 1, 2 and 3 cycles behind writes to the same word, with and
       without a pair, same-word operations 1 to 5 cycles apart, a full
       bitmap, 200,000 cycles of random traffic with a reset in mid-traffic
   * - ``hhd_row_tb``
     - the same marker cases, back-to-back flips of one source up to
       saturation, same-word flips 1 to 5 cycles apart, 200,000 cycles of
       random traffic with a reset in mid-traffic
   * - ``hhd_slice_hash_tb``
     - eight pairs against hashes computed from the specification, the
       threshold of the tick pair, a tick without a pair
   * - ``hhd_weight_tb``
     - the weight of every ``z`` from 1 to 64
