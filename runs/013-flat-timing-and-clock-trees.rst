Flat timing, reset in shift and clock insertion
===============================================

Three misses of the project's own checks stood after the whole runs of
``e7caedc``: a shift recovery of -1.178 ns and a func hold of -0.017 ns in the
flat timing over both levels, and a clk_dsp insertion at the top's registers
that met 3.0 ns only by mid arrival. Each was traced to its cause on the layouts
of ``e7caedc`` and then on trial layouts of the changed flow.

Shift recovery at the partitions' reset pins
--------------------------------------------

In shift, ``test_mode`` passes ``rst_n`` through the reset synchronizers' bypass
to every register of both levels. The top's shift constraints bounded that path
with an 8.0 ns maximum delay and cut its removal check, while the partition's
shift constraints already took ``rst_n`` as a scan input on scan_clk::

   scan_clk  recovery     -1.178  u_partition3/... RESET_B (recovery, FAIL)

The bound did not describe how the tester drives ``rst_n``: like any scan input,
on scan_clk with the shift port budget of 16 ns each way. Commit ``631d763``
puts ``rst_n`` among the top's scan inputs and drops the bound and the cut, so
every reset pin of both levels gets recovery and removal against scan_clk, and
the flat check now requires removal in shift too. On the same layout:

=====================  ================  ================
Shift, flat            slow              fast
=====================  ================  ================
recovery, before       -1.178 ns         met
recovery, after        +15.043 ns        +19.569 ns
removal, after         +1.045 ns         +0.368 ns
=====================  ================  ================

Func hold at a partition SRAM data pin
--------------------------------------

The path lies inside one partition, from ``u_corner_turn.write_data_q[8]`` to
``u_corner_turn.u_bank1.u_sram.u_macro/A_DIN[8]``. Launch and capture clocks
part below ``clkbuf_0`` of the partition's own tree, so the top's trunk is common
to both and clock reconvergence pessimism takes its spread out (0.265 ns at the
slow corner). Neither the trunk nor the views' clock model is involved. The
flat check had read each level's single SPEF from the flow at both corners,
while sign-off extracts the slow corner with maximum and the fast corner with
minimum RC. With each level's sign-off extraction of the same corner, the path
met:

==================================================  ==============
Flat func hold, slow corner, layout of e7caedc      Slack
==================================================  ==============
flow SPEF of each level                             -0.017 ns
sign-off extraction (partition), ECO SPEF (top)     +0.061 ns
==================================================  ==============

The flat check now reads ``parasitics/CORNER.spef`` of each level's sign-off run
(commit ``0c08964``). On trial run G the same path held +0.006 ns at the fast
corner, against +0.029 ns in the partition's own sign-off. The 23 ps between the
two lie below the common point (launch clock 10 ps shorter, data 8 ps shorter,
capture clock 4 ps longer in the flat session), from the two timers' delay
calculation on the same extraction. The flow's fast corner read those paths
about 0.07 ns better than sign-off, so the partition's hold repair now keeps
0.15 ns instead of 0.1 ns. Trial run I then gave a partition hold of +0.054 ns
in sign-off (+0.029 ns before), setup +0.414 ns.

The flat check leaves output ports to each level's own sign-off. Their budgets
count from the mean clock arrival at that level's registers, which a flat
session takes over both levels: on trial run G this moved the hold budget of
``apb_pslverr`` in shift by the partitions' later arrival and read -0.018 ns,
while the top's sign-off, which times the same port, passed it.

Flat setup on the lanes' read path
---------------------------------

With the new clock trees, flat timing missed setup at the slow corner on a path
inside the top, ``u_lane0.address_half`` to ``u_lane0.beat_data[7]``, which the
top's sign-off passed::

   clk_dsp   setup        -0.152  u_lane0.beat_data[7]$_DFF_P_/D (setup, FAIL)

On the same extraction, OpenSTA read -0.1518 ns, the layout tool -0.1525 ns and
the sign-off's timer +0.0828 ns. The path carried an ``sg13g2_nand4_1`` with a
2.08 ns edge and 1.75 ns of delay, where the delay models part. Two attempts
did not close it: 0.4 ns of setup margin in repair (trial s4) left the top's
sign-off setup at +0.082 ns and a port without its buffer, and trial s1 read
-0.026 ns flat. The top's flow constraints now hold every slew to 1.0 ns (trial
t1, commit ``c0e4e44``), which took the sign-off's setup to +0.630 ns and the
flat setup to +0.161 ns. Repair then left two input ports (``bf_data[44]``,
``bf_data[45]``) driving logic beside their buffer and ``apb_prdata[22]``
0.007 ns short of output hold in shift at the fast corner. The hold ECO now
delays output ports under its margin at the input of their buffer and gives
such an input port a buffer of its own (trial t2, 47 delay cells and 9 port
buffers, router violations 0).

==============================  ============  ============  ============
Top, slow corner                trial s1      trial t1      trial t2
==============================  ============  ============  ============
sign-off setup                  +0.195 ns     +0.630 ns     +0.630 ns
sign-off hold                   +0.023 ns     -0.007 ns     +0.066 ns
sign-off electrical             19 of 19      18 of 19      19 of 19
flat setup                      -0.026 ns     \-            +0.161 ns
==============================  ============  ============  ============

Clock insertion at the top's registers
--------------------------------------

The sign-off's ``clock_latency_ns`` of 3.235 ns on ``e7caedc`` is the mean
scan_clk arrival in shift at the slow corner, the largest mean over every clock
and mode. clk_dsp's own mean arrival was 2.828 ns. The strictest clk_dsp figure
is the latest late, derated arrival at any top register at the slow corner,
which the clock-tree check now uses for insertion (skew stays on mid
arrivals). The top's tree builder balanced its registers against the
partitions' latest registers, and the partition's own trunk, six
``sg13g2_buf_8`` down the west margin, put those at 2.91 to 3.04 ns.

The partition's trunk now has two ``sg13g2_buf_16`` (pitch 900 um), the top's
trunk one stage less per side (pitch 1,100 um), both trees are built with 0.2 ns
of skew, and each clk_dsp branch of the top (free-running, processing) is
scheduled to 2.6 ns on its own. The branches had been shortened together, which
left the free-running port registers 0.66 ns ahead of the mean (the sign-off's
port skew failed at 0.5 ns on the first trial).

======================  ============  ============  ============  ============
clk_dsp, slow           e7caedc       trial main    trial G       release run
======================  ============  ============  ============  ============
top, latest late        3.06 ns       2.995 ns      2.799 ns      2.974 ns
partition, latest late  \-            2.860 ns      2.938 ns      2.994 ns
skew, both levels       0.444 ns      0.296 ns      0.288 ns      0.275 ns
port skew check         met           0.660 ns      met           met
======================  ============  ============  ============  ============

The figures of ``e7caedc`` come from the clock-tree check of top run 32 (the
partition's latest register read 3.04 ns by mid arrival there), those of trial
main and G from flow parasitics, and those of the release run from the
clock-tree check on the sign-off's extraction (runs/014). The trial main's
port skew failed the sign-off's clocks check (0.660 ns against 0.5 ns). Trial main differs from trial G in the partition's tree
(0.15 ns of skew and gate clones allowed), which changed the partition's view
and with it the top's tree; the release run builds the partition's tree as
trial G did. Results do not depend on the thread count:
the same top built with 6 and with 8 threads gave the same tree, and the
release run's flat figures equal those of trial t2 on the same commit.

The scan_clk insertion in shift, 3.18 to 3.24 ns by the sign-off's mean, is not
held to the 2.7 ns of the other clocks. In shift scan_clk drives the clk_dsp
trees behind the root muxes, whose own limits are 3.0 and 5.0 ns, and the clk_bf
and clk_apb trees are delayed to match them for hold.
