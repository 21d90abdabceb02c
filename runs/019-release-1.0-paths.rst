Release 1.0: worst paths, timers and equivalence
================================================

This record reads the release build of 1.0, which the release run of commit
``aa1e808`` made (runs/014), with three scripts that will be run again on the
build of 1.1. Every figure below comes from that
build's sign-off folders (``signoff/vdp_partition``, ``signoff/vdp_top``) and
the flat check's logs (``checks/flat``), or from sessions run here on its files.

Worst paths
-----------

You write the fragment for a build with::

   python3 scripts/release_paths.py BUILD -o FILE

It reads ``report.json`` of each level for the modes and corners that the
sign-off timed, then ``setup.rpt`` and ``hold.rpt`` of each. Recovery paths
stand in ``setup.rpt`` and removal paths in ``hold.rpt``, in path group
``asynchronous``. On 1.0 every level, mode and corner has all four classes, so
the fragment has no "none" row. The script fails where a report is cut short,
where its worst path of a class differs from the least slack of that class in
``sta.tsv``, and where a flat log has no table or verdict. On a copy of the build
whose ``vdp_top`` func slow ``setup.rpt`` was cut after 1,240 lines::

   release_paths: vdp_top func slow_1p08V_125C
   release_paths: FAIL .../signoff/vdp_top/timing/func/slow_1p08V_125C/setup.rpt: path to u_output_queue.spectrum_data[60]$_DFFE_PP_ is cut short (no slack, arrival or required time)

and on the same copy with that report ending before group clk_dsp, with the
partition's shift fast ``hold.rpt`` without its asynchronous group, and with a
flat log without its verdict::

   release_paths: FAIL .../vdp_top/timing/func/slow_1p08V_125C: worst setup +0.9428 ns in the report, +0.629569 ns in the fact file
   release_paths: FAIL .../vdp_partition/timing/shift/fast_1p32V_m40C: the fact file has removal paths (+0.1680 ns) and the report none
   release_paths: FAIL .../checks/flat/shift_slow.log has no verdict line (cut short?)

Note that the partition's sign-off setup figure, +0.414 ns at slow in func
(README, targets), is a recovery path: the sign-off's ``setup_slack`` is its
worst slack over every late check, and ``rst_n`` to
``u_corner_turn.write_count[12]`` RESET_B is the worst of them. The partition's
worst setup path proper is +0.559 ns (``u_power_log.imag_low_square[0]`` to
``u_power_log.power[35]``).

.. include:: 019-release-1.0-worst-paths.inc

Timers
------

The sign-off times each mode and corner in one ``openroad`` session (OpenROAD
26Q2 with its OpenSTA, ``-threads 1``, per ``sta.log.cmd``). Its script reads the
three Liberty files of the corner, the database of the final layout and its own
extraction, then the SDC, and reads the SPEF again after the SDC. It sets no
delay calculator, so the timer's default applies, with on-chip variation and the
SDC's derates of 5%.

``make check-timers TIMERS_BUILD=BUILD`` runs ``scripts/timer_endpoints.tcl`` in
OpenSTA 3.1.0 and in the layout tool at once (two threads each). Both read the
netlist that the sign-off wrote from the layout (``layout/final.v``), its slow
SPEF, the constraints that it held (``effective.sdc``, written in ns and fF) and
the Liberty files of its session, and write the worst path to every endpoint of
path group clk_dsp. ``scripts/timer_compare.py`` checks the Liberty files and the
SPEF against those of the sign-off's session by SHA-256, the sign-off's
``sta.tsv`` against its ``setup.rpt``, and then tabulates the ten worst endpoints
of each timer. The sign-off's slack of each endpoint comes from its ``sta.tsv``.
Top, func, slow corner, slack in ns:

.. include:: 019-release-1.0-timers.inc

OpenSTA gives the sign-off's slack to 0.000001 ns at all 15,445 endpoints, so on
one set of inputs the two timers compute the same delays. runs/013 read the
slowest lane read path 0.23 ns apart between OpenSTA and the sign-off on an
earlier top. Its inputs are not kept, so the cause of that difference is not
known. On the 1.0 layout the slowest lane read path (``u_lane0.beat_data[30]``,
+0.673 ns) reads the same in all three timers within 0.2 ps.

The layout tool reads the spectrum_ready input paths 4.4 ps better and the lane
paths up to 0.8 ps worse. At the 83 output ports of group clk_dsp (``spectrum_data``,
``spectrum_first``, ``spectrum_last``, ``spectrum_valid`` and 16 ``scan_out``) it reads 0.236 ns less slack than the other
two. The data arrival there agrees within 4 ps, and the difference lies in the
required time (5.2509 against 5.4904 ns at ``spectrum_data[45]``), that is, in
the clock arrival that the layout tool takes at the output delay's reference
pin. Which of the two readings the chip's integration should use is not settled
here. The sign-off's output setup of the top is +1.178 ns at ``spectrum_data[29]``,
which the layout tool reads +0.942 ns.

The check was seen to fail on a layout tool table cut after 8,000 lines, on the
partition's SPEF in place of the top's, and on constraints read in pF::

   timer_compare: FAIL build/timers_bad_layout.tsv does not end with its 'end' line
   timer_endpoints: 51965 unannotated drivers, 48941 of them with a load
   timer_endpoints: FAIL 48941 loaded drivers have no parasitics from .../vdp_partition/parasitics/slow_1p08V_125C.spef
   timer_compare: FAIL the sign-off wrote its SDC in fF and the sessions read it in pF

Read in pF, the 20 fF port loads of ``effective.sdc`` become 20 pF, and the
output ports read about -96 ns. A session stops only at drivers with a load. The
8,880 drivers without parasitics on 1.0 are the unconnected ``Q_N`` pins of the
top's registers and four partition outputs with no load, which the SPEF leaves
out. The flat check's "Found 24404 unannotated drivers" counts the same pins over
both levels (8,880 plus 3,881 in each partition).

Equivalence of the netlists with the RTL
----------------------------------------

The sign-off's ``rtl`` check proves each level's synthesized netlist against the
RTL at every compare point, except for register next states that the solver
left undecided within its conflict limit. Those were compared in 64 random runs
of 20,000 cycles each with no difference, which is evidence, not a proof. The
``equiv`` check of the layout netlists against the synthesized netlists is a
full proof at both levels (its ``points.txt`` is empty).

===================  ==============  ========================  ================
Level                Compare points  Undecided next states     Proved registers
===================  ==============  ========================  ================
``vdp_partition``    12,844          592                       3,290 of 3,882
``vdp_top``          27,018          84                        8,766 of 8,850
===================  ==============  ========================  ================

The compare points are the outputs, each register's next state, clock and reset,
and the macro inputs (62 + 3 x 3,882 + 1,136 at the partition, 102 + 8,850 +
2 x 8,849 + 368 at the top). The sign-off's note names only the first three
points (``u_power_log.imag_cross[10]`` to ``[12]``, ``u_lane0.product[10]`` to
``[12]``). The points themselves are in ``signoff/LEVEL/rtl/points.txt``. At the
top they are the lanes' multiplier products. At the partition they are every
wide product and sum of the window, the transform's twiddle multipliers and the
power and moment path, not ``imag_cross`` alone:

.. list-table::
   :header-rows: 1
   :widths: 60 8 20

   * - Register (``vdp_partition``)
     - Bits
     - Undecided bits
   * - ``u_power_log.imag_cross``
     - 15
     - 4 to 18
   * - ``u_power_log.real_cross``
     - 15
     - 4 to 18
   * - ``u_power_log.imag_high_square``
     - 9
     - 8 to 16
   * - ``u_power_log.imag_low_square``
     - 8
     - 8 to 15
   * - ``u_power_log.real_high_square``
     - 10
     - 8 to 17
   * - ``u_power_log.real_low_square``
     - 8
     - 8 to 15
   * - ``u_power_log.moment_high``
     - 22
     - 4 to 25
   * - ``u_power_log.moment_low``
     - 22
     - 4 to 25
   * - ``u_power_log.moment_sum``
     - 22
     - 24 to 26, 28 to 30, 32 to 47
   * - ``u_power_log.power``
     - 24
     - 12 to 35
   * - ``u_ssb_window.imag_high``
     - 21
     - 4 to 24
   * - ``u_ssb_window.real_high``
     - 21
     - 4 to 24
   * - ``u_ssb_window.imag_low``
     - 18
     - 8 to 25
   * - ``u_ssb_window.real_low``
     - 18
     - 8 to 25
   * - ``u_ssb_window.ssb_real``
     - 1
     - 13
   * - ``u_transform.g_points32.u_stage0.g_twiddle.u_twiddle.common_high``
     - 24
     - 4 to 27
   * - ``u_transform.g_points32.u_stage0.g_twiddle.u_twiddle.common_low``
     - 24
     - 4 to 27
   * - ``u_transform.g_points32.u_stage0.g_twiddle.u_twiddle.imag_high``
     - 23
     - 4 to 26
   * - ``u_transform.g_points32.u_stage0.g_twiddle.u_twiddle.imag_low``
     - 23
     - 4 to 26
   * - ``u_transform.g_points32.u_stage0.g_twiddle.u_twiddle.real_high``
     - 23
     - 4 to 26
   * - ``u_transform.g_points32.u_stage0.g_twiddle.u_twiddle.real_low``
     - 23
     - 4 to 26
   * - ``u_transform.g_points32.u_stage0.g_twiddle.u_twiddle.out_imag``
     - 12
     - 0 to 10, 17
   * - ``u_transform.g_points32.u_stage0.g_twiddle.u_twiddle.out_real``
     - 12
     - 0 to 10, 17
   * - ``u_transform.g_points32.u_stage1.g_twiddle.u_twiddle.common_high``
     - 24
     - 4 to 27
   * - ``u_transform.g_points32.u_stage1.g_twiddle.u_twiddle.common_low``
     - 24
     - 4 to 27
   * - ``u_transform.g_points32.u_stage1.g_twiddle.u_twiddle.imag_high``
     - 23
     - 4 to 26
   * - ``u_transform.g_points32.u_stage1.g_twiddle.u_twiddle.imag_low``
     - 23
     - 4 to 26
   * - ``u_transform.g_points32.u_stage1.g_twiddle.u_twiddle.real_high``
     - 23
     - 4 to 26
   * - ``u_transform.g_points32.u_stage1.g_twiddle.u_twiddle.real_low``
     - 23
     - 4 to 26
   * - ``u_transform.g_points32.u_stage1.g_twiddle.u_twiddle.out_imag``
     - 6
     - 0 to 4, 17
   * - ``u_transform.g_points32.u_stage1.g_twiddle.u_twiddle.out_real``
     - 12
     - 0 to 9, 16 to 17
   * - ``u_window_weight.blackman_b``
     - 18
     - 0 to 17
   * - ``u_window_weight.hamming_b``
     - 18
     - 0 to 17

At the top, bits 6 to 26 of ``u_lane0.product`` to ``u_lane3.product`` (21 in
each lane) are undecided.

The partition's ``rtl/abc.log`` is empty and its ``rtl`` folder holds no
``abc.rest.aig``, while the top's shows the solver's command line, so the
partition's files do not show how its solver run ended. The sign-off's note and
``points.txt`` agree on 592.

What was not run
----------------

- The timer comparison covers the top's clk_dsp setup at the slow corner in func
  only. Hold, the fast corner, shift and the partition were not compared.
- The flat logs give no startpoint or clock arrival, so the flat rows have
  neither.
- The layout tool's reading at the output ports was not traced further than the
  required time.
- No proof of the undecided points was attempted, with a higher conflict limit or
  otherwise.
