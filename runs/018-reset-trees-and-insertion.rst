Reset trees and the top's clock insertion
=========================================

In release 1.0 the clk_dsp reset reached its pins through chains that repair had built: 21
buffers (``hold6365``, ``rebuffer*``, ``load_slew*``, ``fanout*``, sizes ``buf_1`` to ``buf_8``)
took 3.04 ns from a partition's ``rst_n`` to its farthest ``RESET_B``, and the partition's worst
late check in its sign-off was the recovery from ``rst_n`` to ``u_corner_turn.write_count[12]``
(+0.414 ns, slow, func). The top's latest clk_dsp register arrived at 2.974 ns against 3.0 ns.

Reset trees
-----------

Both levels now build the clk_dsp reset before the clock tree with ``flow/common/reset_tree.tcl``
(commit ``dcd064b``, with the net names of ``a23a18e``). The script takes out the buffers that
placement put on the reset, clusters the reset pins into leaves of eight within 60 um, gathers
them in two levels within 150 and 400 um, splits any group that encloses part of a macro, and
hangs the groups on a trunk a 300 um pitch apart along the longer side of the loads. The trees
are marked dont-touch, so no repair buffer or hold pad is added to them.

Four attempts came first, judged at the clock tree stage on the same placement (rst_n to the
farthest pin, slow, estimated wires):

=====================================================================  ==========
Partition tree at the clock tree stage                                  Delay
=====================================================================  ==========
repair chains (1.0)                                                     2.93 ns
recursive tree to the centroid, fanout 4, leaves unbounded in span      3.16 ns
recursive tree, fanout 8, leaves within 60 um                           2.49 ns
the same with the level above within 150 um, repeaters evenly placed    2.68 ns
trunk along the west margin, subtrees within 60, 150 and 400 um,
no group around a macro, trunk taps at most eight loads                 2.15 ns
=====================================================================  ==========

The recursive trees lost their time in nodes that drove several long edges, where a slow edge
at the node slowed every repeater behind it, and in leaves whose pins lay on both sides of an
SRAM. The trunk keeps every node's wires short.

The sign-off's extraction at first gave no parasitics to 857 of the partition's reset nets
(``parasitics`` failed: "857 of 34476 loaded nets have no or partial parasitics"). Each net had
the same name as the buffer that drives it, and the extraction's name map gave both one entry.
The nets now end in ``_out``. The port and partition-edge diodes connect to the tree's
dont-touch nets by clearing the flag for the connection.

Flat recovery and removal by reset class, and the tree delays, from the flat check on the 1.0
release layouts (release run of ``aa1e808``) and on the layouts of this revision, both read with
the flow platform's Liberty (below):

===========================================  =========  =========  =========  =========
Flat check, func                              1.0 slow   1.1 slow   1.0 fast   1.1 fast
===========================================  =========  =========  =========  =========
recovery, clk_dsp synchronizer, top           +2.930     +4.817     +6.093     +6.754
recovery, clk_dsp synchronizer, partitions    +1.362     +3.712     +5.466     +6.277
removal, clk_dsp synchronizer, top            +0.946     +1.440     +0.304     +0.524
removal, clk_dsp synchronizer, partitions     +2.781     +1.516     +0.973     +0.496
recovery, clk_bf synchronizer                 +8.872     +9.876     +13.446    +13.784
removal, clk_bf synchronizer                  +1.686     +1.291     +0.615     +0.454
recovery, clk_apb synchronizer                +15.859    +16.479    +18.059    +18.298
removal, clk_apb synchronizer                 +0.929     +0.867     +0.338     +0.302
===========================================  =========  =========  =========  =========

===========================================  ==================  ==================
Tree delay (farthest late, nearest early)     1.0                 1.1
===========================================  ==================  ==================
synchronizer to top pins, slow                4.338 / 0.692       2.312 / 1.086
synchronizer to top pins, fast                1.685 / 0.261       0.966 / 0.428
synchronizer to partition rst_n, slow         2.366 to 2.939      0.930 to 1.710
synchronizer to partition rst_n, fast         0.913 to 1.140      0.365 to 0.715
partition rst_n to its pins, slow             3.078 to 3.152      1.824 to 1.856
partition rst_n to its pins, fast             1.250 to 1.273      0.822 to 0.832
nearest partition pin behind rst_n, fast      0.209 to 0.230      0.229 to 0.238
===========================================  ==================  ==================

Slack in ns, delays in ns. Recovery at slow improves by 2.35 ns for the partitions and 1.89 ns for
the top. Removal at fast falls at the partitions, because the top's tree now reaches their pins
sooner, and stays at +0.496 ns. In shift, where ``rst_n`` comes from the tester through the
bypass, recovery is +14.837 ns and removal +0.274 ns at the worst corner.

The layout tool warned once at the clock tree stage of a trial tree that neighbouring wires could
couple onto a long reset net ("Switching neighbours could flip 2 net(s) ahead of set or reset
pins"), which repair would have buffered had the tree not been dont-touch. The final trees gave no
such warning. The sign-off does not check crosstalk, so this was not measured further.

Insertion at the top
--------------------

The top's schedule took delay buffers only from the chain at the head of each branch. In the
processing branch the tree builder had put its padding below the fork from the partitions' trunk
(six single-load buffers in a row), where that walk stopped, so the branch stayed at 2.633 ns
against its 2.6 ns schedule. The schedule now walks the branch's stem past the fork, takes buffers
out of it and upsizes the weakest one when none is left, and the schedule is 2.5 ns. At the clock
tree stage the processing branch came to 2.409 ns and the free-running branch to 2.468 ns.

=======================================  ===========  ===========
Flat clock-tree check, clk_dsp, slow      1.0          1.1
=======================================  ===========  ===========
top flops, latest late arrival            2.920 ns     2.675 ns
partition flops, latest late arrival      2.963 ns     2.817 ns
skew over both levels, mid arrivals       0.276 ns     0.321 ns
=======================================  ===========  ===========

Liberty revisions
-----------------

The flat check and the hand-off timing scripts read the kit's standard-cell Liberty from
``libs.ref`` (revision 0.1.4, November 2025), while the layout flow and the sign-off read the flow
platform's copy (revision 0.1.3, June 2025). On this revision's layouts the flat check first
failed at the slow corner, setup -0.030 ns at ``u_partition0/u_power_log.power[35]``, a path inside
the partition that the partition's sign-off passed with +0.397 ns. The data path read 7.637 ns in
the flat session and 7.227 ns in the sign-off on the same extraction. With the platform's views
the flat session reads the same +0.397 ns. The 1.0 figures above are re-read the same way: the
top's latest arrival is 2.920 ns with the platform's views and was 2.974 ns with the kit's, and
the gap of about 0.4 ns between the flat setup and the partition's sign-off in 1.0 (+0.161 against
+0.559 ns) has the same cause. Every project timing script now reads the platform's views. Synthesis
still maps with the kit's revision, which decides nothing that is timed later. The later kit
revision is slower on some paths, which no check of this project judges.

What was not run
----------------

The trial trees were judged at the clock tree stage only. The crosstalk warning of one trial was
not followed up in a timer that models it.
