Gorgona-HHD plan
================

The Gorgona-HHD cluster finds superspreaders and heavy-distinct hosts on
four 800GbE taps. Each tap feeds one port slice. A slice takes one
source/destination pair per core cycle, keeps a hashed 64-bit bitmap per
source, and adds a weight to each of its sketch rows whenever a pair sets a
new bit of its source's bitmap. Sources whose buckets cross a capture
threshold are held in a candidate table. At the end of each window the
slice checks its candidates against the rows and reports the heavy ones to
the spine, which keeps the 32 largest and streams them out.

The ports and registers are defined in the Gorgona-HHD interface
specification.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
   * - port slice, hardened once
     - ``hhd_slice``
     - ``u_slice0`` (SW, MX), ``u_slice1`` (SE, R180), ``u_slice2`` (NW, R0),
       ``u_slice3`` (NE, MY)
     - 4 + ``ROWS`` ``fakeregfile_128x64``
   * - cluster top with the spine
     - ``hhd_cluster``
     -
     - 2 ``fakeregfile_128x64``, 1 ``hhd_pll``

``ROWS`` is a parameter of ``hhd_slice`` (range 3 to 7) and is never
overridden at its instances. Trial synthesis sets it, and the value whose
slice comes nearest the estimate of 68,000 cells is taken. Six rows gave
51,556 cells and seven gave 58,095 (run records slice-rows), so the default
is 7. A slice therefore holds eleven SRAMs and the cluster 46, against the
42 of a six-row plan, and the cluster comes to about 260,000 cells.
The slice is signed off alone with ``signoff/hhd_slice.toml`` and the top
with ``signoff/hhd_cluster.toml``. Timing across both levels is also
checked flat, with the extracted parasitics of each slice instance.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Work
   * - slice
     - ``hhd_slice_hash``
     - pin registers, key mixes, bitmap select, bit, sampling, row indexes
   * - slice
     - ``hhd_bitarray``
     - four 128x64 banks, read-modify-write of the bitmap word, zero count
   * - slice
     - ``hhd_weight``
     - weight table 1024 / z
   * - slice
     - ``hhd_row`` (x ``ROWS``)
     - one sketch row, read-modify-write with a saturating add
   * - slice
     - ``hhd_candidates``
     - candidate table, victim search, frozen copy
   * - slice
     - ``hhd_recovery``
     - walk of the frozen copy, report port
   * - slice
     - ``hhd_slice_stats``
     - per-window counters
   * - top
     - ``hhd_ingress`` (x4)
     - descriptor capture, parity, asynchronous FIFO
   * - top
     - ``hhd_window_timer``
     - window tick and settings for the slices
   * - top
     - ``hhd_merge``
     - sorted top 32 over the four slices
   * - top
     - ``hhd_report_queue``
     - 256-beat queue in two SRAMs, AXI4-Stream master
   * - top
     - ``hhd_regport``
     - register port and the handshake into the core domain
   * - top
     - ``hhd_pll_ctrl``
     - PLL reset, dividers, lock and its timeout
   * - top
     - ``hhd_clock_root``
     - PLL, clock selects, reset synchronizers

SRAMs, clock gates, clock selects and synchronizers are instantiated through
the wrappers ``hhd_sram_2p``, ``hhd_clock_gate``, ``hhd_clock_mux``, ``hhd_sync`` and
``hhd_reset_sync``. The behavioural model of ``fakeregfile_128x64`` in
``models/`` gives the read data one cycle after the read address, and
unknown data when the same word is written in that cycle.

Deviation from the requirements
-------------------------------

The requirements describe recovery as a byte-by-byte intersection of each
row's heavy buckets. That reverse hashing cannot single out 32-bit keys at
these sizes, because each key byte sets only a few of a row's nine index
bits, and a few heavy buckets per row already cover every byte value. The
keys therefore come from the candidate table, and recovery intersects the
heavy buckets of every row for each captured key. A key is reported when
its bucket in every row reaches the report threshold.

Throughput
----------

An 800GbE tap carries at most 800e9 / (84 * 8) = 1.19 G minimum-size
packets per second, so four taps demand 4.76 G pairs/s. Each slice takes
one pair per core cycle at 1.488 GHz, which gives 5.95 G pairs/s per
cluster, 1.25 times the demand. The slice never stalls, and the parser
sends at most one descriptor per 0.714 ns, slower than the slice takes
them, so the ingress FIFOs do not fill in functional mode.

Slice outline
-------------

The slice is sized on its synthesized area after the scan swap, which
replaces every DFFHQNx1 by an SDFHx1 and adds 0.073 um2 a flop, at 62%
starting utilization and an aspect of 1.6:1, taller than wide. The outline
was set from the figures in the table, those of the RTL of release 1.0 as
the floorplan stage of run slice-s3 computed them. Release 2.0 keeps that
outline. Its floorplan stage (run slice-s8) computes 8,882.8 um2 of
standard cells after synthesis and takes the released core at 62.0% (see
Release 2.0).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after synthesis (seven rows)
     - 8,865.6 um2
   * - scan swap, 14,937 flops x 0.0729 um2
     - 1,088.9 um2
   * - eleven SRAMs, 8.36 x 33.6 um
     - 3,089.9 um2
   * - core at 62% and 1.6:1, on the row and track grid
     - 114.696 x 183.600 um (61.9%)
   * - die, with 1.08 um margins
     - 116.856 x 185.760 um

Five SRAM slots of 33.6 um with their gaps fit the core's height, so the
eleven SRAMs stand in three columns of four, four and three along the
west edge, mirrored so that their pins face east. Two columns would need
six slots, a core 208.44 um tall and a utilization of 48%. The bit-array
banks take the east column, nearest the hash logic and the pins. Each
channel between columns keeps 14.04 um of rows, because rows narrower
than 14 um beside a macro get no taps. That is more than the 11.8 um that
the read-modify-write logic of the column to its west needs with room for
five hold buffers on every SRAM input. The derivation is kept with the run
records (slice-rows).

Port budgets
------------

Every slice input is registered next to its pin and every output leaves
from a register next to its pin. Inside the slice a port path is then a
port buffer, a few micrometres of wire and one flop. At SS with RVT cells
this takes about 25 ps of buffer and 36 ps of setup on the way in, and
65 ps from clock to output plus 25 ps of buffer on the way out. The top carries each
signal up to about 200 um between a spine register and the slice pin,
about 200 ps when buffered in two segments. With the spine register's
65 ps and up to 120 ps of clock skew between the levels, the top needs
about 385 ps. Each slice port therefore gets 0.4 ns outside the slice in
both directions, counted from the mean clock arrival at the slice's
registers, and the slice keeps 0.672 - 0.020 - 0.400 = 0.252 ns. Hold
budgets are 0 ns both ways. In shift every port gets half of the 10 ns
scan period.

At the top, inputs are driven as by a BUFx4_ASAP7_75t_R and outputs drive
20 fF. The descriptors have 0.360 ns of input delay against the
``clk_parser`` pin, the report port 0.270 ns both ways against the core
clock and also against the forwarded ``clk_core_out``, and the register
port 2 ns both ways against ``clk_reg``.

Cluster outline
---------------

The west column holds ``u_slice0`` (MX) below ``u_slice2`` (R0), the east
column ``u_slice1`` (R180) below ``u_slice3`` (MY), with 2.136 um between the
slices of a column and about 2.2 um between each slice and the spine's
rows. The spine between the columns is 43.2 um wide. The two report-queue
SRAMs at its north end need at least 31 um side by side with their pins
facing each other, and at 32.4 um a trial global route (run cluster-g2)
filled its tightest tile to 92% against 85%. A south band of 64.248 um
holds the PLL in the south-west corner with its 8 um halo, the clock root
and the ingress FIFOs. With the slice outline of 116.856 x 185.76 um the
die is 283.392 x 439.02 um, against a first estimate of 290 x 430 um.

Ingress FIFO depth
------------------

A descriptor written on ``clk_parser`` becomes visible to the reader after
the write pointer register and two synchronizer stages on ``clk_core``, and
the writer sees a read after one pointer register and two stages on
``clk_parser``. The writer therefore sees the FIFO up to about
(3 x 0.672 + 3 x 0.714) / 0.714 = 5.8 entries fuller than it is, on top of
the one or two entries in flight. Eight entries leave about one parser
cycle of margin, and none with three-stage synchronizers, so the FIFO has
16 entries.

In bypass the core runs at 6.4 ns, 8.96 parser cycles. The specification
limits each stream to 12 descriptors in any 120 parser cycles, during which
the core drains 13. A burst of 12 therefore meets at most 12 stored entries
plus the two that the stale read pointer hides, 14 of 16.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk_core``
     - 0.672 ns
     - PLL output, 156.25 MHz times 9.5232
   * - ``clk_ref``
     - 6.4 ns
     - pin at the south-west corner, the PLL reference and the bypass clock
   * - ``clk_parser``
     - 0.714 ns
     - pin at the south edge, sent with the descriptors
   * - ``clk_reg``
     - 5 ns
     - pin at the north edge
   * - ``clk_scan``
     - 10 ns
     - pin at the south edge, every domain in scan

The PLL output passes one clock-select level (PLL, ``clk_ref`` in bypass,
``clk_scan`` in scan) at the south-west corner, then a root driver and a
balanced trunk up the spine to a tap at its middle. Four equal branches
from the tap reach the four slice ``clk`` pins, which meet at the middle of
the spine because every slice has its clock pin at the spine end of its
pin edge. The spine's own tree is balanced to the slices' internal
insertion delay.

The insertion delay from the PLL output is capped at 650 ps and the skew
across both levels at 120 ps. At SS the budget is 280 ps from the PLL
output to the slice pins (about 55 ps for the clock select and the rest
for a trunk of about 290 um and a branch) and 330 ps inside a slice,
including its clock gates. RVT buffers exceed this budget, so clock cells
are LVT or SLVT. The slice tree is built once and used four times, so the
mirrored copies differ only in the top's branches. ``clk_parser`` and
``clk_reg`` have short local trees at the south and north ends.

The clock stages balance and size the tree on wire estimates, so these
must foretell the routed clock. The trunk, the branches, the upper levels
of the trees and the ``clk_scan`` repeaters of the top are routed 85 to 98%
on M6 and M7, the leaves half on M2 and M3, and the slice's upper levels
mostly on M5 and M6. Once a tree is built, both clock stages estimate
every wire from the kit's extraction rules, and the top types every net of
its clock networks as a clock net, since the hand-built parts are made as
signal nets. The estimate then comes within 8 ps of the routed insertion
and test-mode means at SS and FF (release 2.2).

Power
-----

The slice has M1 and M2 rails, M5 and M6 straps, an M5 grid over its
SRAMs, and its supply pins on M6. The core M5 straps repeat every 2.16 um
for each net, the pitch of the SRAM grid. A row that an SRAM halo cuts has
no strap over its end, and the cells there draw their current along the
thin rails to the next one. At 4.32 um such a row end could lie 3.7 um
from its VDD strap, and the clock leaf buffers placed there dropped 1.28%
(run slice-s1). With straps every 2.16 um the slice's worst drop is 0.48%
(run slice-s9).
The top has an M8 and M9 mesh fed from VDD and VSS bumps, with via stacks
through M7 onto the slices' M6 pins. The static IR-drop limit of 3% on VDD
is shared as 1% inside the slice and 2% at the top, because the drops of
the two levels add.

VDDA feeds the PLL alone and is never joined to VDD. The PLL draws 6 mW at
0.7 V, or 8.6 mA, so 2% (14 mV) allows 1.6 ohm from bump to pin. The VDDA
bump therefore stands within about 15 um of the PLL's VDDA pin, with at
least four parallel straps and via arrays of at least 20 cuts at each
level. Each SRAM is counted at 1.5 mW.

Changes after release
---------------------

A change after release goes into the sources as a new release, or, when it
alters a few cells of one level, can be made as an ECO on that level's
routed database. Each level has an ECO stage of the same form,
``flow/hhd_cluster/eco.tcl`` and ``flow/hhd_slice/eco.tcl``, which ``make
route-eco-cluster`` and ``make route-eco-slice`` run with the edits that
``ECO_SCRIPT`` names. It reads the level's routed database, takes the
fillers out, sources the edits, legalizes the new cells with every cell of
the start locked, buffers new wires that break a slew or load limit with
new cells alone, takes the wires off the nets whose pins changed, routes
them, and fills the rows again. The result is written beside the level's
build, and the routed database stays as it was. No tool computes a
functional patch. The edits synthesize the patched RTL as the level's own
synthesis does, copy the fan-in cones of the changed registers from that
netlist into the database (registers, macros, ports and the cells that the
RTL names keep their names, so the cones stop there), and remove what the
old cones leave dead. A cone cell whose kind and input nets match a cell of
the database is taken over instead of copied.

Release 1.1
~~~~~~~~~~~

Release 1.1 was one ECO on the released top, ``lock_lost``, which added
``STATUS[3]`` (see the interface specification, section Lock loss). It
changed the top alone. The new register ``u_pll_ctrl.lock_lost`` lives in
the ``clk_reg`` domain behind the existing lock synchronizer, so the ECO
needed no new crossing, port or constraint. Its cone and the new cone of
``u_regport.reg_rdata[3]`` started beside the PLL control and were spread
towards the pins that they connect to before legalization. The new register
was a scan flop stitched into the ``clk_reg`` chain (``scan_in[19]``) right
after ``u_pll_ctrl.lock_seen``, whose clock leaf and scan enable it shared,
and that chain grew from 145 to 146 flops.

The ECO kept its patches of the RTL, the benches and the models and its
edits of the top's database in ``eco/lock_lost/``. It had its own sign-off
configuration (``hhd_cluster-lock_lost``) with the same locked limits and
bumps as the top, the patched RTL and bench, and a ``[frozen]`` table that
started from the released routed top. Its targets were the figures that
the change needs, derived in the run record of the ECO. At commit 7ae1f3b,
``make signoff`` builds release 1.0, applies the ECO, and signs off the
slice and the ECO'd top, from which the hand-off set of release 1.1 comes.

Release 2.0, SRAM port clocks gated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the SRAM clock pins take most of the power. The sign-off
power check of that release (runs power-p1 and power-p2, see the
integration notes, section Power) puts 88.2 mW of the 139.8 mW of a slice
on them. The kit's view of ``fakeregfile_128x64`` charges 1.345 pJ on every
edge of ``rclk`` and of ``wclk`` whether the port is enabled or not, which
at two edges a cycle and 1.488 GHz is 4.0 mW per clock pin. The wrapper
``hhd_sram_2p`` fed both pins from the free-running ``clk``, although the
ports are idle in most cycles.

Release 2.0 gives each SRAM port its own clock gate inside ``hhd_sram_2p``.
``rclk`` comes from an ``hhd_clock_gate`` enabled by the read enable and
``wclk`` from one enabled by the write enable. Both enables are already
held low in test mode. The test enable of these gates is tied low, because
the SRAMs take no part in scan and stay idle in test mode as before. A
slice has 22 such gates for its eleven SRAMs (four banks and seven rows),
and the report queue has 4. The macro sees the edges of exactly the cycles
in which it was enabled before, so its behaviour at the ports is unchanged,
including the read-during-write rule of its model.

Each gate is placed at the clock pins of its macro, so the gated net is a
few micrometres long. An SRAM clock pin with that wire is about 26 fF. The
ICGx1 cell of ``hhd_clock_gate`` would drive it in about 149 ps with a
302 ps slew at SS, beyond the 227 ps to which the SRAM view is
characterized, against about 50 ps for the BUFx8 leaf that drove the pin
in release 1.1. The flow therefore sizes the SRAM port gates to ICGx4 or
stronger (about 60 ps with an 81 ps slew at SS), while the RTL wrapper
keeps the ICGx1. The delay of these gates is part of the 330 ps that the
clock budget gives the inside of a slice (see Clocking).

The clock tree treats each gate as a node whose subtree is one pin. The
SRAM paths are the tightest of the slice, with 218 ps from clock to
output, so the slice tree balances the SRAM clock pins with the flops at
the macro pins. Useful skew on these paths is allowed only when it is set
on purpose and recorded with its amount in the run record. The clock
stage of the top balances each gate against the pins that it clocks. A
write port has clock pins with timing checks and no clock-to-output arc,
so the stage takes the sinks of a gate from every clock check pin, not
from register clock pins alone. The insertion and skew limits across both
levels (see Clocking) count the SRAM clock pins.

The enable of each gate is checked against the clock at the gate (clock
gating setup and hold) at SS and FF in every mode. That clock arrives
earlier than the clock of the flops by the delay of the gate, so an enable
has less time than a flop-to-flop path. An enable that fails is
retimed in the RTL with the reason in a comment, and is never given a
timing exception.

The power targets come from the port activity of the ``test=workload``
run of the slice bench, 10,400 core cycles. Each pair reads one of the four
bit-array banks, so their read ports are enabled in 10,242 cycles together
and their write ports in 5,901. Each sketch row is read in 5,901 cycles and
written in 5,901, one read and one write per flip. A clock pin enabled in
every cycle costs 1.345 pJ x 2 x 1.488 GHz = 4.0 mW, and a gated pin costs
that times the share of cycles in which its port is enabled.

.. list-table::
   :header-rows: 1

   * - Ports
     - Enabled cycles of 10,400
     - Power at TT, estimated
   * - bank reads, four ports together
     - 10,242
     - 4.0 x 0.985 = 3.9 mW
   * - bank writes, four ports together
     - 5,901
     - 4.0 x 0.567 = 2.3 mW
   * - row reads and writes, 14 ports
     - 5,901 each
     - 14 x 4.0 x 0.567 = 31.8 mW
   * - SRAM clock pins of a slice
     -
     - 38.0 mW, against 88.2 mW in release 1.1

The slice then draws about 139.8 - 88.2 + 38.0 = 89.6 mW. The power of the
gates themselves is small and is left to the margin. The top is four slices
(358.4 mW), the logic of the spine (18.8 mW in run power-p2), the two
report-queue SRAMs at their 1.5 mW count and 0.13 mW of leakage each
(3.3 mW, with under 0.1 mW on their clock pins, since the queue moves at
most about a hundred beats in the workload), and the PLL at 6.0 mW, about
387 mW in all. Every figure here rests on the SRAM view, which is
typical-only, and is an estimate.

.. list-table:: Release 2.0 power targets
   :header-rows: 1

   * - Level
     - Estimate
     - Target
     - Margin
   * - slice
     - 89.6 mW
     - at most 95 mW
     - 5.4 mW (5.7%)
   * - top with four slices
     - 387 mW
     - at most 410 mW
     - 23 mW (5.6%)

These are the specification's targets for release 2.0. They apply to the
figure ``power_mw`` of the sign-off power check at TT in the functional
mode on the bench's ``test=workload`` run, with the 1.5 mW count of every
SRAM and the PLL's 6 mW kept. Four slices at their limit still fit the
top's target (4 x 95 + 18.8 + 3.3 + 6.0 = 408.1 mW). Every other target of
release 1.1 holds unchanged: the periods, modes, outline, floorplan, pins,
port budgets, SLVT cap, IR-drop shares, scan, insertion of at most 650 ps
and skew of at most 120 ps across both levels, coverage and throughput.
At 62% utilization the gated slice asks for a core one site column wider,
so the slice's floorplan keeps the released core of 2,124 sites
by 680 rows (116.856 x 185.76 um) at 62.0%, and the top keeps its
floorplan and the edge and layer of every pin.

The testbench is locked for release 2.0 and is that of release 1.1, so that
the power is measured on the same workload. The mutant draw depends on the
RTL, so the change draws new mutants at both levels, and no test can be
added against them while the bench is locked. Every survivor of the new
default draws is listed with its reason in the run record of the release,
and better tests follow once the release is made.

Release 2.0 also folds release 1.1 into the sources. ``rtl/`` holds the
lock lost RTL, ``tb/`` and the PLL model hold the release 1.1 bench, and
the top is built from RTL again and signed off with
``signoff/hhd_cluster.toml``. The hand-off set comes from that top. The
ECO step of ``make signoff`` and the sign-off configuration of the ECO are
retired, while each level keeps its ECO stage for later changes. To
rebuild release 1.0, run ``make signoff`` in a clean checkout of commit
64a7424. To rebuild release 1.1 with its benches, do the same at commit
7ae1f3b.

Release 2.1, scan capture
~~~~~~~~~~~~~~~~~~~~~~~~~

A stuck-at test loads the chains, gives one pulse of ``clk_scan`` with
``scan_en`` at 0 and unloads. Release 2.0 times the shift only. In the
capture pulse the functional paths are live, the crossings between the
core, parser and register domains among them, and every domain is clocked
by the same edge of ``clk_scan``. A crossing that is bounded by
``set_max_delay`` in function is then an ordinary path with a hold check,
and no exception may cover it. Release 2.1 adds a ``capture`` mode to the
constraints of both levels (``test_mode`` 1, ``scan_en`` 0, ``clk_scan`` at
10 ns on every domain, every port at half the period outside) and times it
in sign-off, flat timing, the clock stage and routing of the top, and the
routed check.

In test mode each reset follows its pin straight to its registers, and the
asynchronous core reset gates ``m_axis_tvalid``. The path from ``rst_n`` at
the south edge to ``m_axis_tvalid`` at the north edge gets
10.0 - 5.0 - 5.0 - 0.020 ns before its own delay, so it cannot be met. The
test program holds the three reset pins high through shift and capture, as
it already must in shift, and the capture constraints of the top set them
by case analysis with that reason. The slice's ``rst_n`` is driven by the
core reset pipeline, whose registers are scanned, so it stays a timed input
of the slice in capture.

Two sources would reach the scan flops with values that no pattern
controls. The SRAMs are idle in test mode and their read data hold the last
read, unknown after power-up. ``hhd_sram_2p`` therefore forces its read
data to 0 in test mode with one AND per bit. Before the change the worst
read path at SS in the functional mode had +110.2 ps in the slice and
+82.8 ps in the report queue (layouts of slice-s9 and cluster-s8), enough
to pay for the gate, so it sits in the wrapper and no multiplexer behind it
needs to mask. With the gate the worst read paths have +164.8 ps and
+76.5 ps (runs slice-k3 and cluster-k3, whose placement differs). The PLL's ``lock`` depends on its
analog state and on whether the tester runs ``clk_ref``, and every register
of the PLL control is scanned, so a scan load would toggle the PLL reset.
In test mode ``hhd_pll_ctrl`` holds ``pll_reset`` at 1 and forces ``lock``
to 0 ahead of its synchronizer. On leaving test mode the PLL starts and
locks as after power-up (interface specification, section Test mode).

The clock stage of the top already delays ``clk_scan`` ahead of the parser
and register selects, so that their registers take the scan clock with the
spine's core registers in shift. Every point of the core trunk is earlier
than the slice pins, so a tap on it could not serve. The delay cells are
sized at SS against the spine's core registers, and the clock check now
measures each domain's mean arrival from the ``clk_scan`` pin against the
core's at SS and FF and holds the gap to 100 ps. Hold repair of the top
takes the capture mode among its scenes for what remains.

A capture simulation on each level's routed netlist loads a random pattern
through every chain, gives one capture pulse and unloads. It expects the
value at each flop's D pin at the capture edge where the flop's clock pin
pulsed, and the loaded value where a clock gate held the clock, and it
fails on any unknown bit. No fault simulation or pattern generation runs,
so fault coverage is not computed, and at-speed test is not supported,
because test mode replaces the core clock by ``clk_scan``.

Release 2.2, clock wire estimates
---------------------------------

In release 2.1 the clock stage of the top estimated the core clock about
60 ps later at SS than the routed layout extracts it, and it sized the
``clk_scan`` delay cells ahead of the parser select on that estimate. On
the routed layout the parser's registers then took the scan clock 80.1 ps
after the core's, against a limit of 100 ps. Three causes were found on the
routed top of release 2.1:

- The hand-built trunk, branches and ``clk_scan`` repeaters were made as
  signal nets, which the router estimates at the signal wire values of
  32.3 ohm/um and 0.173 fF/um. They are routed on M6 and M7 at about
  13 ohm/um.
- The ``set_wire_rc -clock -layer M5`` of the flow had no effect, because
  the router keeps clock wire values of its own once the layer values are
  read.
- The router's clock wire values give the clock nets 6 to 15% more
  capacitance than the extraction does.

Release 2.2 marks every net of the clock networks as a clock net before
each estimate of the top's clock stage, and both clock stages balance,
size and repair on estimates from the kit's extraction rules once the tree
is built. The tree itself is still built on the layer values, because on
the rules the tree builder aims its leaves at a higher slew, and the slice
then needed about 1,100 more hold buffers. The other stages keep the layer
values. Their repairs met timing with the margin that these values hide,
and on the rules the slice closed routing with 1.4 ps of setup slack.

The delay cells ahead of the parser and register selects are now sized at
SS and FF together, against the core's mean scan clock arrival inside the
slices, which hold nine in ten of the core's registers. Each delay cell
adds 24 ps at SS and 14 ps at FF, while the core's path changes less from
corner to corner, so no count balances both corners. The stage keeps a
cell while the domain is still early at both corners, or while it lowers
the larger of the two gaps. The run record release-2.2 gives the figures
before and after.


Release 2.3, PLL control
------------------------

Release 2.3 mends two faults of the PLL control path, both in the top.

The count of cycles in PLL reset, which lets a divider write through only
after 8 cycles, was cleared while ``rst_n`` held the PLL control in reset,
although ``rst_n`` also holds the PLL reset at 1. A divider write in the
first 9 ``clk_reg`` cycles after ``rst_n``, or one that waited through it,
was therefore acknowledged and dropped. The count now starts full in
``rst_n`` and is cleared only while the PLL reset is 0, so every cycle with
the PLL reset at 1 counts, and the 8 cycles after a write of 1 to
``PLL_CONTROL`` still hold.

The core reset request took the PLL's raw lock, while the lock lost bit is
set from the lock as its synchronizer samples it. A drop between two
samples reset the core domain and left the bit at 0. The request now takes
the synchronizer's output, which the bit also reads, so a loss either
resets the core and sets the bit, or is missed and resets nothing. The core
leaves reset 2 ``clk_reg`` cycles after the synchronized lock rises, 2
cycles later than before. PLL lock now meets only its synchronizer, and
the path from the synchronizer to the core reset request synchronizer is
timed on ``clk_reg``. The slice does not change.
