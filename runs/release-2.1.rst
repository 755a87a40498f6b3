release-2.1: scan capture
=========================

A stuck-at test loads the scan chains, pulses ``clk_scan`` once with
``scan_en`` at 0, and unloads them. In that capture edge ``test_mode`` is
1, and each domain's clock select (``u_clock_root.u_core_mux``,
``u_parser_mux`` and ``u_reg_mux``) passes ``clk_scan`` at 10 ns. The
functional paths are live, including every crossing between the core,
parser and register domains. In function those crossings are asynchronous
and bounded by ``set_max_delay``, while in capture one edge launches and
captures both ends, so each is an ordinary path with a hold check and none
is excepted. Release 2.1 times this edge as the mode ``capture`` at both
levels, with the constraints ``constraints/hhd_slice_capture.sdc`` and
``constraints/hhd_cluster_capture.sdc``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Slice
     - Top
   * - clock
     - ``clk_scan`` on ``clk``, 10,000 ps
     - ``clk_scan`` on its pin, 10,000 ps, with ``clk_core_out`` generated
       from the core select
   * - case analysis
     - ``scan_en`` 0, ``test_mode`` 1, ``rst_n`` 1
     - ``scan_en`` 0, ``test_mode`` 1, ``pll_bypass`` 0, ``rst_n``,
       ``rst_parser_n`` and ``rst_reg_n`` 1
   * - port budgets
     - 5,000 ps outside on every port, 0 ps hold, from the mean clock
       arrival at the registers
     - as at the slice
   * - uncertainty
     - 20 ps setup, 8 ps hold
     - 20 ps setup, 8 ps hold
   * - exceptions
     - none
     - ``u_pll/lock`` bounded by 5,000 ps, with no hold check

The test program holds the three reset pins high through shift and
capture. In test mode each reset follows its pin straight to the flops,
and the asynchronous core reset gates ``m_axis_tvalid``, so a path from
``rst_n`` to that output could not meet half the scan period on each
side. The lock bound holds for the release 2.0 layouts only. Release 2.1
forces lock to 0 ahead of its synchronizer in test mode, and the two lines
then go.

Capture timing of the release 2.0 layouts
-----------------------------------------

Run capture-t1 timed the release 2.0 layouts of runs slice-s9 and
cluster-s8, built from commit f8a2403, in the capture mode at SS and FF.
The constraints, sign-off configurations and scripts were those of the
working tree on 9f654b8 that commit 81e7aeb holds.

.. list-table::
   :header-rows: 1

   * - Part
     - Command
     - Folder
   * - sign-off of the slice, in a copy of the working tree
     - ``signoff run -j 4 signoff/hhd_slice.toml --only slack,sdc,constrained,exceptions``
     - ``signoff_slice`` (13 minutes)
   * - sign-off of the top, after the slice
     - ``signoff run -j 4 signoff/hhd_cluster.toml --only slack,sdc,constrained,exceptions``
     - ``signoff_cluster`` (18 minutes)
   * - flat timing of every mode
     - ``make flat-timing FLAT_TIMING_DIR=... THREADS=4 MAKE=true``
     - ``flat``
   * - port budgets
     - ``make port-budgets FLAT_TIMING_RUN=capture-t1 PORT_BUDGETS_DOC=``
     - ``flat/port_budgets.csv``
   * - crossings, domain pairs, ports and clock arrivals (flat), and
       port paths at each level
     - the timing command on scratch scripts ``classes.tcl``,
       ``level_ports.tcl`` and ``noreset.tcl``
     - ``scratch``
   * - hand-off constraints of the capture mode at SS, TT and FF
     - ``handoff_sdc_slice`` and ``handoff_sdc_cluster`` with ``--modes capture``
     - ``handoff_capture``

``MAKE=true`` kept make from bringing the netlists up to date, so no layout
stage ran. Flat timing took 12 to 18 s a session. The hand-off writer read
back all six capture files alike, 209 ports of the slice and 459 of the
top, within 0.001 ps. ``make flat-timing-case``, ``make port-budgets-case``
and ``make handoff-sdc-case`` still fail their bad inputs as they must,
with their outputs in ``cases``.

Nothing fails in capture. Both levels pass every check that was run, and
flat timing passes with no violation:

::

    PASS  slack        48 of 48 items passed, 377 s
    PASS  exceptions   3 of 3 items passed, 797 s
    PASS  constrained  26 of 26 items passed, 797 s
    PASS  sdc          29 of 29 items passed, 797 s
    SIGNOFF PARTIAL hhd_slice (not signed off): 4 passed; not run: lock, ...

    PASS  slack        84 of 84 items passed, 395 s
    PASS  constrained  33 of 33 items passed, 1105 s
            note: timed by set_max_delay alone, with no port budget: rst_n, rst_parser_n, rst_reg_n
    PASS  sdc          41 of 41 items passed, 1105 s
    PASS  exceptions   3 of 3 items passed, 1105 s
    SIGNOFF PARTIAL hhd_cluster (not signed off): 4 passed; not run: lock, ...

    PASS flat_timing_setup_capture_ss: setup 3735.2 ps, tns 0.0 ps, 0 endpoints, worst to u_regport.reg_rdata[15]$_SDFFE_PP0P_/D
    PASS flat_timing_hold_capture_ff: hold 5.8 ps, tns 0.0 ps, 0 endpoints, worst to u_slice0/u_candidates.g_entry[21].g_row[4].value_q[3]$_SDFF_PP0_/SI

Every capture figure equals the shift figure of the same run. The kit's
scan flops carry unconditioned setup and hold checks on both ``D`` and
``SI``, so shift already times every functional path into a flop, and the
top's clock stage adds shift to the modes that it repairs for hold. Shift
has no exception on a crossing, so the crossings were repaired as paths of
``clk_scan`` when the release 2.0 top was built. Capture differs from shift
only in ``scan_en``, which opens the clock gates in shift and leaves them
to their enables in capture. Flat timing differs by 0.2 to 0.5 ps on a few
slice port paths and nowhere else.

.. list-table:: Worst slack in ps, setup at SS and hold at FF
   :header-rows: 1

   * - Timing
     - Shift, setup
     - Capture, setup
     - Shift, hold
     - Capture, hold
   * - slice alone (sign-off)
     - +4,768.2
     - +4,768.2
     - +4.5
     - +4.5
   * - top with the slice views (sign-off)
     - +3,724.9
     - +3,724.9
     - +8.0
     - +8.0
   * - flat
     - +3,735.2
     - +3,735.2
     - +5.8
     - +5.8

The slice's worst hold is ``cfg_report[5]`` into ``report_threshold[5]``,
the top's is a scan path in ``u_ingress3``, and the flat one is a scan path
inside ``u_slice0``.

Crossings
~~~~~~~~~

Each class below is a crossing that the functional constraints bound, timed
flat from the registers of the sending domain to those of the receiving
one. A register's domain is the select whose generated clock reaches it. No
class has a violation at SS or FF, so the count and the total are 0
throughout.

.. list-table:: Crossings in capture, flat, worst slack in ps
   :header-rows: 1

   * - Class
     - Domains
     - Setup at SS
     - Hold at FF
     - Worst hold path at FF
   * - FIFO words into the core read select and parity check
     - parser to core
     - +9,319.9
     - +33.8
     - ``u_ingress0.g_entry[3].word[42]`` to ``u_ingress0.head_data[42]``
   * - write pointer and overflow Gray codes into the first synchronizer stage
     - parser to core
     - +9,516.0
     - +64.5
     - ``u_ingress1.overflow_gray[29]`` to ``u_overflow_sync.stage1[29]``
   * - read pointer Gray code into the first synchronizer stage
     - core to parser
     - +9,596.0
     - +46.3
     - ``u_ingress0.read_gray[1]`` to ``u_read_pointer_sync.stage1[1]``
   * - request toggle into its synchronizer
     - register to core
     - +9,705.6
     - +29.2
     - ``u_regport.request_toggle`` to ``u_request_sync.stage1``
   * - access registers into the core
     - register to core
     - +9,684.0
     - +26.9
     - ``u_regport.launch_wdata[0]`` to ``u_regport.access_wdata[0]``
   * - acknowledge and ready toggles into their synchronizers
     - core to register
     - +9,580.5
     - +67.3
     - ``u_regport.armed`` to ``u_ready_sync.stage1``
   * - core read data
     - core to register
     - +9,515.3
     - +45.2
     - ``u_regport.core_rdata[14]`` to ``u_regport.reg_rdata[14]``
   * - ingress reset synchronizers, core reset release
     - core and parser each way, register to core
     - no path
     - no path
     - test mode passes each synchronizer's input, which the resets hold
       at 1
   * - PLL lock
     - asynchronous to register
     - +4,818.7 to ``u_lock_sync.stage1`` within its 5,000 ps bound
     - no check
     - false path for hold, as in shift
   * - PLL reset and dividers
     - register to the PLL pins
     - no check
     - no check
     - the PLL view has no timing check on these pins

The closest crossing at FF is the access data into the core, +26.9 ps,
against +5.8 ps for the worst path of the whole design.

.. list-table:: Worst slack in ps between domains, flat
   :header-rows: 1

   * - From
     - To core
     - To parser
     - To register
     - To outputs
   * - core
     - +9,333.6 / +5.8
     - +9,596.0 / +46.3
     - +9,515.3 / +45.2
     - +4,513.5 / +51.6
   * - parser
     - +9,319.9 / +33.8
     - +9,345.6 / +11.1
     - no path
     - +4,512.1 / +99.3
   * - register
     - +9,684.0 / +26.9
     - no path
     - +9,177.1 / +17.6
     - +4,351.6 / +142.0
   * - inputs
     - +4,207.6 / +22.2
     - +4,420.9 / +22.6
     - +3,735.2 / +56.7
     - no path

Each cell gives setup at SS and hold at FF.

Paths from port to port
~~~~~~~~~~~~~~~~~~~~~~~

``report_checks -from [all_inputs] -to [all_outputs]`` finds no path in
capture, at SS or FF, flat, at the top with the slice views, or at the
slice alone. With the reset case analysis taken out of a copy of the top's
constraints (``scratch/capture_no_reset_case.sdc``), flat timing finds
``rst_n`` to ``m_axis_tvalid`` and ``m_axis_tlast`` through the bypass of
the core request, core reset and report valid synchronizers:

::

    5000.0 5321.1 v input external delay
    ...
      30.7 5766.3 v u_queue.u_valid_reset_sync.u_bypass/Y (AO22x1_ASAP7_75t_L)
      24.9 5791.3 v _30528_/Y (AND2x2_ASAP7_75t_L)
       2.4 5819.7 v m_axis_tvalid (out)
    -5000.0 5255.8   output external delay
           -563.9   slack (VIOLATED)

That path misses by 1,051.5 ps at SS and 563.9 ps at FF, and
``rst_parser_n`` misses removal at ``u_clock_root.u_parser_reset_sync`` by
16.5 ps at SS and 3.3 ps at FF.

Clock arrival in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~

Arrivals are taken flat from the ``clk_scan`` pin to the register clock
pins. The mean is that of each register's midpoint between early and late
arrival, as the sign-off helper takes it, the earliest is the least early
arrival and the latest the greatest late arrival. The 46 SRAM read clocks
have no arrival, because the port gates hold them at 0 in test mode, and
are left out.

.. list-table:: Arrival of clk_scan in ps, flat
   :header-rows: 1

   * - Domain
     - Registers
     - SS mean
     - SS earliest
     - SS latest
     - FF mean
     - FF earliest
     - FF latest
   * - core, spine
     - 4,888
     - 461.1
     - 421.1
     - 501.5
     - 293.9
     - 267.4
     - 320.5
   * - core, slices
     - 59,748
     - 450.6
     - 404.5
     - 493.0
     - 298.2
     - 269.8
     - 327.4
   * - core, all
     - 64,636
     - 451.4
     - 404.5
     - 501.5
     - 297.8
     - 267.4
     - 327.4
   * - parser
     - 5,118
     - 511.4
     - 458.0
     - 560.4
     - 306.3
     - 276.9
     - 335.9
   * - register
     - 158
     - 453.1
     - 420.2
     - 486.2
     - 297.5
     - 276.4
     - 318.8

The parser domain takes the edge 60.0 ps after the core's mean at SS and
8.5 ps after it at FF. The crossings into the core from the parser hold
by +33.8 ps at FF, so this spread is within what the hold repair left.

Not checked
~~~~~~~~~~~

- The slice's constraints of this run held ``rst_n`` at 1, but at the top
  that pin comes from the scan flops ``u_clock_root.core_stage3_n``, which
  take their functional input in capture. Flat timing times the top's
  paths into the slice's reset (``reset in`` group, setup +9,634.7 ps at SS
  and hold +50.7 ps at FF, worst over the four instances), so only the
  slice alone left them out. From commit 5948bd8 the slice's capture
  constraints time ``rst_n`` as an input.
- The top's own sign-off times the slices by their timing views, which are
  written in the functional mode.
- ``make sram-gate-slack`` ran without the capture mode. Test mode holds
  every SRAM port enable low, as in shift. The clock check's test-mode
  part came later (commit 06b7d68).
- The integration notes list the modes and hand-off files without
  capture. The port budget table of the integration notes gains capture
  rows when it is written again.
- The classes, domain pairs and arrivals come from scratch scripts kept in
  the run folder, not from a project script.

Release 2.1 changes
-------------------

Every change below was built in a development clone (runs slice-k3 and
cluster-k3) and then in one ``make signoff`` on a clean checkout of
474796b with an empty ``build/`` (runs slice-s10 and cluster-s9). The
final DEFs of both levels are the same in the two builds.

SRAM read data
~~~~~~~~~~~~~~

The capture simulation of the release 2.0 netlists failed on the SRAM
read data alone. The read clocks are off in test mode, so the model's
``rdata_out`` stays unknown from power-up, and the flops behind it
unloaded x:

::

    scan_capture: 624 unknown bits: D unknown at capture, behind SRAM read data; 15 registers, most in
      u_queue.slot1_data (64), u_slice0/g_row[6].u_row.modify_base (64), u_slice0/g_row[4].u_row.modify_base (64), ...

``hhd_sram_2p`` now ANDs each read data bit with the inverse of
``test_mode`` (commit a4f1621). The read paths could pay for the gate, so
it sits in the wrapper.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - worst SRAM read path at SS in ``func``, slice
     - +110.2 ps (slice-s9)
     - +164.8 ps (slice-k3)
   * - worst SRAM read path at SS in ``func``, report queue
     - +82.8 ps (cluster-s8)
     - +76.5 ps (cluster-k3)
   * - capture simulation, slice, unknown bits
     - 480 of 59,748
     - 0 of 59,748 (slice-s10)
   * - capture simulation, top, unknown bits
     - 624 of 278,160
     - 0 of 278,160 (cluster-s9)

The read paths were read with the timing command on the routed databases
and their parasitics (``report_checks`` through each macro's
``rdata_out``). The slice's placement differs between the two builds, so
its read paths moved by more than the gate's delay.

PLL reset and lock
~~~~~~~~~~~~~~~~~~

With the model of ``models/hhd_pll.sv`` no flop of release 2.0 failed
behind the lock, because the model holds ``lock`` at 0 and ``clk_ref``
stays at 0 in the bench. With a model that leaves ``lock`` unknown, 10
bits of ``u_pll_ctrl`` (``wait_count``, ``lock_seen``, ``lock_lost``)
unloaded x in three patterns of four. ``hhd_pll_ctrl`` now holds
``pll_reset`` at 1 and forces ``lock`` to 0 ahead of its synchronizer in
test mode (commit 5ef0ad2), and the capture constraints of the top lost
their bound on ``u_pll/lock``, which reaches no register in that mode.
``make scan-capture-case`` forces the mask open in the bench and fails
again with the unknown model, as it must.

Test-mode clocking
~~~~~~~~~~~~~~~~~~

The top's clock stage already delayed ``clk_scan`` ahead of the parser
and register selects. The clock check's new test-mode part measured both
builds. The figures are gaps of the domain's mean arrival from the
``clk_scan`` pin to the core's, on placement estimates of the clock stage.

.. list-table::
   :header-rows: 1

   * - Corner
     - Parser, release 2.0
     - Register, release 2.0
     - Parser, release 2.1
     - Register, release 2.1
   * - SS
     - -5.4 ps
     - +1.5 ps
     - +8.7 ps
     - +42.5 ps
   * - FF
     - -49.6 ps
     - +2.7 ps
     - -29.4 ps
     - +21.2 ps

Capture is repaired among the scenes of the top's clock, routing and ECO
stages from commit db3c08b. Shift already times the same paths, so the
scene is not expected to add repairs. No build without it was made to
compare.

Capture timing after the changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Timing in capture
     - Setup at SS, 2.0
     - Hold at FF, 2.0
     - Setup at SS, 2.1
     - Hold at FF, 2.1
   * - slice, sign-off
     - +4,768.2 ps
     - +4.5 ps
     - +4,737.4 ps (slice-s10)
     - +5.8 ps
   * - top, sign-off
     - +3,724.9 ps
     - +8.0 ps
     - +3,761.9 ps (cluster-s9)
     - +6.9 ps
   * - flat
     - +3,735.2 ps
     - +5.8 ps
     - +3,769.2 ps (cluster-s9)
     - +6.0 ps
   * - paths from port to port
     - none
     - none
     - none (capture-t2)
     - none

No setup or hold violation appeared in capture at either level or flat,
before or after the changes, so no crossing needed a repair or an
exception. Every hold figure is above the aim of +5 ps. The functional
figures of release 2.1 are in the README's table of targets.

Mutants
~~~~~~~

The masks change the RTL, so both levels draw new mutants. The default
draws on the bench of release 2.0 caught 27 of 30 and 19 of 20 at the
slice and 28 of 30 and 19 of 20 at the top (runs slice-s10 and
cluster-s9). Mutant 8 of the top holds the read data mask's
``test_mode`` at 0. The cluster testbench gained the scan traffic run
(commit e298c94), which runs functional traffic on ``clk_scan`` in test
mode and needs every SRAM to read 0, and it catches mutant 8: 29 of 30
(run mut-r2, then cluster-v5). The other survivors change no port in any
cycle of a run that keeps to the specification, by a reading of the RTL
that was not proved. The verification guide gives each reason.

Not checked in release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The port-to-port search (capture-t2) ran from a script that is not
  committed. Sign-off's ``constrained`` check passed in capture at both
  levels.
- The slice's routed check judges its functional scenes only.
- The capture simulation uses four random patterns, with no fault
  simulation, so fault coverage is not computed.

Release runs
~~~~~~~~~~~~

``signoff run --release`` passed on both levels with the scan traffic run
in the bench: slice-v5 at 18ee3b4 with 29 checks (27 of 30 and 19 of 20
mutants) and cluster-v5 at 61b42be with 30 checks (29 of 30 and 19 of 20),
both on the layouts of slice-s10 and cluster-s9. The top's nine bench runs
took 47 s beside the other runs of the machine, which the check notes as
slow.
