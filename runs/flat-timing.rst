flat-timing: the top and its four slices timed flat
===================================================

Flat timing reads the routed top netlist and the routed slice netlist into
one session, links ``hhd_cluster`` with its four ``hhd_slice`` instances,
and annotates the top's extracted parasitics on the top and the slice's on
each of ``u_slice0`` to ``u_slice3`` (``read_spef -path``). Each mode
(func, bypass, shift) is timed at SS and at FF, one corner a session, with
the mode's committed constraints, propagated clocks and the kit's Liberty,
the SRAM's typical view and the PLL's view of the corner. Paths inside the
slices and across their edges are then timed on the real slice clock tree,
where the top's own sign-off sees only the slice's timing views.

You run it with:

::

    make flat-timing

It writes ``build/flat_timing/<mode>_<corner>.rpt`` (figures, the worst
five paths each way, the worst endpoint of the spine and of each slice,
the slew, capacitance and fanout limit checks, the worst path through each
slice port group of each instance, unconstrained endpoints and unclocked
registers) and ``<mode>_<corner>_paths.rpt`` with the worst path of each
group in full and the 20 pins nearest each limit. The check fails on
negative setup or hold slack, on a pin over its maximum slew, capacitance
or fanout, on a loaded driver without parasitics, on a register clock pin
without a clock, and on a session that crashes, times out or leaves a
report that does not parse or lacks a line, unless ``signoff/pending``
lists the key. Keys have no colon, so that the sign-off command leaves them
to the project:

::

    flat_timing_<check>_<mode>_<corner>

with ``<check>`` one of ``run``, ``parasitics``, ``clocks``, ``setup``,
``hold``, ``slew``, ``capacitance`` and ``fanout``, and ``*`` allowed
(``flat_timing_hold_shift_*``). The limits are those that the loaded
Liberty and the constraints give. The timer has no count of the pins that
it checks against a limit, so the session lists every such pin, worst
first, and counts the list. When no pin has a limit of a kind, the verdict
line reads ``NONE`` instead of ``PASS`` and the closing line counts it.
``make flat-timing-case`` must fail on a report cut off before its paths,
and on a core clock tightened to 640 ps together with design-wide limits of
20 ps, 2 fF and a fanout of 4, with an empty pending list, as
``tests/cases/flat_timing_bad/README.rst`` describes.

A session takes 12 to 18 s and about 1.9 GB at 4 threads, and the six
sessions end in under a minute two at a time (``FLAT_JOBS``, at most 4).
The limit checks and the port groups add 2 to 3 s each to a session.

Limits and slice ports on the signed-off layouts
------------------------------------------------

Run flat-t1 timed the routed databases in ``build/`` with the scripts of
commit ``6ff1c82``:

::

    make flat-timing FLAT_TIMING_DIR=build/h_flat/run THREADS=4 MAKE=true

``MAKE=true`` skips bringing the netlists up to date, because ``build/``
is shared and was being read by other runs. Its netlists, SPEF and DEF
files of both levels have the same SHA-256 as those of the sign-off build
of commit ``22b1631``, whose layouts slice-s3 and cluster-s2 signed off,
and the setup and hold slack of all six sessions equal the flat timing
figures that cluster-s2 records. The constraints are unchanged since
``22b1631``.

.. list-table::
   :header-rows: 1

   * - Item
     - Flat timing of cluster-s2
     - flat-t1
   * - items judged
     - 24
     - 36, and 6 with no pin to check
   * - slew
     - 0 violations, not judged
     - 0 of 1,239,945 pins over, worst slack 54.5 ps at SS and 66.0 ps at FF
   * - capacitance
     - 0 violations, not judged
     - 0 of 312,088 pins over (312,094 in shift), worst slack 8.7 fF at SS
       and 8.5 fF at FF
   * - fanout
     - not read
     - no pin has a limit
   * - slice port groups
     - not read
     - 11 groups on 4 instances, setup and hold, in every session
   * - session time
     - 9 to 17 s
     - 12 to 18 s

Every session passes. The functional mode at SS reads:

::

    electrical slew 1239945 0 54.5 80.0 u_pll/ref_clk
    constraint_limits slew 0
    electrical capacitance 312088 0 8.7 12.0 u_pll/lock
    constraint_limits capacitance 0
    electrical fanout 0 0 none none -
    constraint_limits fanout 0

    PASS flat_timing_slew_func_ss: 0 of 1239945 pins over their max slew, worst slack 54.5 ps at u_pll/ref_clk (limit 80.0 ps), the constraints set no slew limit
    NONE flat_timing_fanout_func_ss: no pin has a max fanout limit in the Liberty or the constraints, so 0 pins are checked and nothing is judged

None of the mode constraints sets a slew, capacitance or fanout limit, and
the kit's Liberty has no fanout limit, so fanout is not checked in any
mode. The closest slew is on the PLL's reference clock pin, which its view
limits to 80 ps, and the closest cell pin is ``remap9851/Y`` in each slice
with 191.8 ps against the kit's 320 ps. The closest capacitance is the
PLL's ``lock`` output with 3.3 fF against 12 fF, and the closest cell
output drives 6.3 fF against 23 fF. Of the 1,246,781 leaf pins and ports,
6,836 carry no slew limit: the 6,716 inputs of the 46 SRAMs, whose view
gives only a library default that the timer applies to outputs, and the
120 output ports.

Across the slice ports, the worst setup slack at SS in the functional mode
is 60.8 ps, from ``rep_valid`` of ``u_slice2`` into
``u_merge.g_buffer[2].slot1[0]``, and the worst hold slack at FF is 46.5 ps
on the report outputs of ``u_slice3``. In shift and bypass every group
keeps more than 4.1 ns of setup slack, and hold at FF is 46.5 ps or more.
``test_mode`` is untimed in every mode, and ``scan_en`` and ``scan_in``
in the functional and bypass modes, where the constraints hold them
constant. The integration notes, section "Port budgets", hold the table
of every group and instance, which ``make port-budgets`` writes from these
reports together with ``port_budgets.csv``.

The bad cases, on the same inputs:

::

    FAIL flat_timing_slew_func_ss: 971427 of 1246781 pins over their max slew, worst slack -430.2 ps at u_slice0/_059680_/Y (limit 20.0 ps), the constraints set 1 slew limit
    FAIL flat_timing_capacitance_func_ss: 102531 of 312088 pins over their max capacitance, worst slack -60.8 fF at u_slice0/rebuffer898/Y (limit 2.0 fF), the constraints set 1 capacitance limit
    FAIL flat_timing_fanout_func_ss: 35389 of 312088 pins over their max fanout, worst slack -60 loads at u_slice0/_059265_/Y (limit 4 loads), the constraints set 1 fanout limit
    flat-timing-case: tightened core clock, slew, capacitance and fanout failed as they must
    FAIL port budgets: tests/cases/port_budgets_bad/func_ss.rpt lacks port group report out setup of u_slice0
    port-budgets-case: report without the report outputs failed as it must

With the design-wide limit every one of the 1,246,781 pins carries a slew
limit, where the Liberty alone gives 1,239,945.

Runs
----

The top was being rebuilt while these runs were made, so the inputs were
copied first and the make variables pointed at the copies:

::

    make flat-timing FLAT_TIMING_DIR=build/s3_flat/flat_timing \
      FLAT_TOP_NETLIST=build/s3_flat/inputs/hhd_cluster/final.v \
      FLAT_TOP_SPEF=build/s3_flat/inputs/hhd_cluster/5_route.spef \
      FLAT_SLICE_NETLIST=build/s3_flat/inputs/hhd_slice/final.v \
      FLAT_SLICE_SPEF=build/s3_flat/inputs/hhd_slice/5_route.spef \
      FLAT_SDC_DIR=build/s3_flat/inputs/constraints

The first layout is cluster-r3 with the slices of slice-r3 (commit
``c9e15b8``), which the sign-off runs cluster-s1 and slice-s2 read. The
copied netlists and SPEF files had the same hashes as ``build/``, and the
``final.def`` files there had those that cluster-s1 and slice-s2 recorded.
The constraints are those of ``c9e15b8``, and the three mode files have the
hashes that cluster-s1 recorded. The second
layout is the top routed again at commit ``ebdd71b``, with the same slice
netlist and SPEF (equal hashes) and the constraints of ``ebdd71b``, which
hold the three reset pins high in shift mode.

Figures are in ps. The failing counts are endpoints.

.. list-table:: Layout of c9e15b8
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Failing
     - Hold WNS
     - Hold TNS
     - Failing
   * - func
     - SS
     - 8.2
     - 0.0
     - 0
     - 19.6
     - 0.0
     - 0
   * - func
     - FF
     - 181.6
     - 0.0
     - 0
     - 6.3
     - 0.0
     - 0
   * - bypass
     - SS
     - 12.2
     - 0.0
     - 0
     - 19.6
     - 0.0
     - 0
   * - bypass
     - FF
     - 210.3
     - 0.0
     - 0
     - 6.3
     - 0.0
     - 0
   * - shift
     - SS
     - -903.0
     - -1800.1
     - 2
     - -357.3
     - -113345.8
     - 583
   * - shift
     - FF
     - -470.7
     - -939.4
     - 2
     - -230.5
     - -78267.0
     - 583

.. list-table:: Layout of ebdd71b
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Failing
     - Hold WNS
     - Hold TNS
     - Failing
   * - func
     - SS
     - 8.2
     - 0.0
     - 0
     - 19.6
     - 0.0
     - 0
   * - func
     - FF
     - 169.2
     - 0.0
     - 0
     - 7.4
     - 0.0
     - 0
   * - bypass
     - SS
     - 15.9
     - 0.0
     - 0
     - 19.6
     - 0.0
     - 0
   * - bypass
     - FF
     - 210.2
     - 0.0
     - 0
     - 7.4
     - 0.0
     - 0
   * - shift
     - SS
     - 3657.2
     - 0.0
     - 0
     - 19.6
     - 0.0
     - 0
   * - shift
     - FF
     - 4344.8
     - 0.0
     - 0
     - 7.4
     - 0.0
     - 0

The layout of ``c9e15b8`` fails in shift mode only, with the two
shift-mode misses of cluster-s1, hold into the synchronizers and ``rst_n``
to ``m_axis_tlast``:

::

    FAIL flat_timing_setup_shift_ss: setup -903.0 ps, tns -1800.1 ps, 2 endpoints, worst to m_axis_tlast
    FAIL flat_timing_hold_shift_ss: hold -357.3 ps, tns -113345.8 ps, 583 endpoints, worst to u_ingress2.u_overflow_sync.stage1[15]$_DFF_P_/D
    FAIL flat_timing_setup_shift_ff: setup -470.7 ps, tns -939.4 ps, 2 endpoints, worst to m_axis_tlast
    FAIL flat_timing_hold_shift_ff: hold -230.5 ps, tns -78267.0 ps, 583 endpoints, worst to u_ingress0.u_write_pointer_sync.stage1[2]$_DFF_P_/D
    flat timing: FAIL, 4 unlisted misses or failed runs

The layout of ``ebdd71b`` passes all 24 judged items. Every run annotated
every loaded driver, and every register clock pin had a clock. The drivers
without parasitics drive nothing: 193 full-adder carry outputs at
``c9e15b8``, and 196 of them and the clock leaf buffer
``clkbuf_leaf_28__10624_`` at ``ebdd71b``. Each run has two unconstrained
endpoints, the forwarded clock port ``clk_core_out`` and the lock
synchronizer's first stage behind the PLL's ``lock`` pin, and no slew or
capacitance violation.

Worst paths
-----------

At SS in the functional mode the worst setup path lies inside every slice,
the same in all four, at both commits:

::

    path max 8.2 clk_core clk_core u_slice2/u_candidates.g_entry[27].g_row[5].value_q[1]$_SDFF_PP0_/QN u_slice2/u_candidates.entry_min_q[27][6]$_SDFF_PP0_/D
    path min 19.6 clk_core clk_core u_slice0/u_candidates.g_entry[12].g_row[5].value_q[3]$_SDFF_PP0_/QN u_slice0/u_candidates.g_entry[6].g_row[5].value_q[15]$_SDFF_PP0_/SI

At FF the worst setup path runs from ``m_axis_tready`` into the report
queue's first slot, and hold binds on scan inputs of the spine. At
``c9e15b8``:

::

    path max 181.6 clk_core clk_core m_axis_tready u_queue.slot0_data[43]$_DFFE_PP_/D
    path min 6.3 clk_core clk_core u_ingress3.read_rst_n$_DFF_P_/QN u_ingress3.head_data[38]$_DFF_P_/SI

At ``ebdd71b``:

::

    path max 169.2 clk_core clk_core m_axis_tready u_queue.slot0_data[7]$_DFFE_PP_/D
    path min 7.4 clk_core clk_core u_ingress3.write_select[3]$_DFF_P_/QN u_ingress3.write_select[11]$_DFF_P_/SI

In shift mode at ``c9e15b8`` the setup misses run from ``rst_n`` through the
reset bypasses to ``m_axis_tlast`` and ``m_axis_tvalid``, and the hold misses
end on the first stages of the ingress synchronizers, as in cluster-s1. At
``ebdd71b`` the reset pins are constant in shift, and the worst setup path
runs from ``reg_addr[13]`` to ``u_regport.reg_rdata[6]`` with 3657.2 ps.

Flat against each level's sign-off
----------------------------------

The table sets the flat figures of ``c9e15b8`` beside cluster-s1
(``setup_slack_*`` and ``hold_slack_*`` of its report) and, for the worst
endpoint inside a slice, beside slice-s2. The slice has no bypass mode.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat setup
     - Top sign-off setup
     - Flat hold
     - Top sign-off hold
     - Flat setup in slices
     - Slice sign-off setup
     - Flat hold in slices
     - Slice sign-off hold
   * - func SS
     - 8.2
     - 13.0
     - 19.6
     - 20.0
     - 8.2
     - 12.9
     - 19.6
     - 19.7
   * - func FF
     - 181.6
     - 190.5
     - 6.3
     - 6.3
     - 261.4
     - 112.5
     - 8.0
     - 8.0
   * - bypass SS
     - 12.2
     - 13.0
     - 19.6
     - 20.0
     - 5736.2
     -
     - 19.6
     -
   * - bypass FF
     - 210.3
     - 206.2
     - 6.3
     - 6.3
     - 5989.4
     -
     - 8.0
     -
   * - shift SS
     - -903.0
     - -817.8
     - -357.3
     - -356.2
     - 4320.2
     - 4749.3
     - 19.6
     - 19.7
   * - shift FF
     - -470.7
     - -424.6
     - -230.5
     - -233.1
     - 4657.4
     - 4840.5
     - 8.0
     - 8.0

Hold agrees within 3 ps at both levels in every mode. The SRAM derates of
10% stand in the top's constraints as in the slice's, so the SRAM paths
inside the slices are timed alike, and the hold repairs of both levels
hold on the real slice tree.

To tell the flat view from the timer and the extraction, the top was also
timed alone in the same timer, with the same top SPEF and the slice timing
views that cluster-s1 read (``hhd_slice_ss.lib`` and ``hhd_slice_ff.lib`` of
slice-r3). The differences over 5 ps have these causes.

Port budgets in the functional mode at FF (181.6 against 190.5)
    The ``m_axis_tready`` budget counts from the mean core clock arrival at
    the registers. Flat, the slices' registers count in that mean, so the
    reference pin is a slice register
    (``u_slice3/g_row[2].u_row.written_word[7]``, 266.0 ps) where
    cluster-s1 took ``u_ingress3.read_gray[1]`` (264.4 ps). The capture
    clock reaches ``u_queue.slot0_data[43]`` at 902.7 ps on the flow's
    extraction against 908.1 ps on sign-off's own, and the data path is
    1.8 ps longer. The top alone read 186.0 ps, so 4.4 ps come from the
    flat view and 4.5 ps from the extraction and the timer.

The shift-mode output path (-903.0 against -817.8 at SS, -470.7 against -424.6 at FF)
    ``rst_n`` to ``m_axis_tlast`` has both budgets counted from one
    reference pin. The flat session derates that pin's clock path late at
    launch and early at capture, 549.3 ps against 469.7 ps at SS on
    ``u_slice1/u_candidates.g_entry[11].key_q[26]``, with no reconvergence
    credit between the two. Sign-off's report reads the same 466.1 ps on
    both sides of its reference pin ``u_regport.agree_held``. The top alone
    read -882.3 ps at SS with 58.9 ps between the two arrivals of its
    reference pin ``u_pll_ctrl.wait_count[2]``. Of the 85.2 ps, 58.9 ps come
    from the timer's derating of the reference clock path, 5.7 ps from a
    longer data path on the flow's extraction, and 20.7 ps from the flat
    view's reference pin, whose deeper tree spreads its arrivals by 79.6 ps.
    The path is gone at ``ebdd71b``.

The slice's worst setup at SS (8.2 against 12.9)
    This is the same path as in slice-s2. The flow read 8.2 ps at the end
    of routing in slice-r3 from its own extraction, so the 4.7 ps lie
    between the flow's extraction and sign-off's, not in the flat view.

The slice's setup at FF and in shift (261.4 against 112.5, 4320.2 against 4749.3)
    Alone, the slice's worst paths start at ``rep_ready`` with the
    specification's port budget (400 ps in the functional mode, 5000 ps in
    shift). Flat, the real paths from the spine replace the budgets, and
    the worst path into a slice at FF starts at
    ``u_merge.g_buffer[0].ready`` with 364.4 ps.

Across the slice edges in the functional mode, the flat view and the top
alone with the views read these worst slacks:

.. list-table::
   :header-rows: 1

   * - Paths
     - SS flat
     - SS with views
     - FF flat
     - FF with views
   * - setup into a slice
     - 100.9
     - 102.8
     - 364.4
     - 367.2
   * - setup out of a slice
     - 92.0
     - 76.4
     - 312.6
     - 275.5
   * - hold into a slice
     - 143.3
     - 125.6
     - 51.4
     - 38.0
   * - hold out of a slice
     - 70.5
     - 79.5
     - 42.1
     - 48.3

The views are optimistic by 2 to 3 ps on setup into a slice and by 6 to
9 ps on hold out of a slice, where the slice outputs reach the spine
earlier than the views' arcs say. They are pessimistic by 13 to 37 ps on
the other two kinds. None of these comes near zero. In shift mode at SS the
top alone fails 640 hold endpoints against 583 flat. The other 57 are six
``scan_in`` pins of ``u_slice0`` and ``u_slice1``, whose hold checks in the
views the flat view meets inside the slices, and 51 registers of the report
queue's first slot (``u_queue.slot0_*``).

Not run or not checked
----------------------

- ``make flat-timing`` on ``build/`` itself, which was being rebuilt. The
  copies had the hashes of the files there.
- The typical corner, which sign-off also times.
- Sign-off's own extraction. Flat timing reads the SPEF that the routing
  stage writes, and no sign-off run exists yet for ``ebdd71b``.
- The kit's sequential Liberty is read as shipped. Sign-off reads a copy
  with the clock gates' ``when`` conditions removed. No register lost its
  clock in any run here.
- Fanout. Neither the kit's Liberty nor the constraints give a fanout
  limit, so no pin is checked.
- Slew at the SRAM inputs and the output ports, which have no limit.
- The top-alone sessions behind the comparison are no target of the
  project.
- ``make port-budgets`` and ``make port-budgets-case`` are not in ``make
  ci`` or ``make signoff``.
