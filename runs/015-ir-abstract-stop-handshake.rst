IR feed points, the top's abstract and the stop handshake
=========================================================

IR drop fed where the chip feeds each level
-------------------------------------------

The sign-off's IR check fed each level over every supply pin shape, so its
figures (partition 0.064%, top 0.054% on ``6ce88f0``) measured almost no grid.
In the chip the partition's Metal5 straps are fed only through the TopVia1
stacks of the top's TopMetal1 straps, and the top's TopMetal1 only where the
chip's TopMetal2 crosses it. ``scripts/ir_sources.py`` now writes both levels'
``[power] sources`` from the final DEFs (commit ``a9f2d28``): the 952 via stacks
per net over ``u_partition1``, whose run gave the highest drop of the four
instances, and the crossings of an assumed chip grid of 10 um TopMetal2 straps
at 100 um per net. ``make check-ir-sources`` fails when the committed points
differ from the layouts.

===============================  ==================  ==================
Worst rail                       partition           top
===============================  ==================  ==================
every pin shape, e7caedc         0.771 mV            0.644 mV
feed points, e7caedc             0.818 mV (0.068%)   0.555 mV (0.046%)
feed points, release run         0.825 mV (0.069%)   0.736 mV (0.061%)
===============================  ==================  ==================

Both levels stay far inside their shares (2% and 1%), so the grids were not
changed. A top run of ``ir`` alone, without the partition's run under
``build/signoff``, left the partitions' power out (36.4 mW against 195 mW) and
printed no note; the release run signs off the partition first.

The top's abstract below the die
--------------------------------

The top's LEF had obstructions on Metal1 to TopMetal1 and three TopMetal1 supply
pins reaching 0.22 um below the south edge. They came from rows in the plain
channels between the partitions, whose lowest Metal1 rail lay half below the
die, with Metal4 straps down to them and off-pitch TopMetal1 straps that the
power grid added to join the channel's islands. The top now drops every row
inside a hard placement blockage (``flow/vdp_top/rows.tcl``) and gives the
partitions' macro grid a side halo of half a channel (commit ``3fde7bd``).
Supply shapes outside the die went from 18 to 0 at the floorplan, and on the
release run ``handoff-check-abstract`` passes at both levels.

Stop handshake
--------------

The running time of 0.8 us that the power manager had to leave after each
clk_dsp stop moved into the block: a request is taken only while the processing
branch's input is idle. The changed section Stops was reviewed against the
requirements alone (findings H1 to H9 in the design review). The first version
held the port while the FIFO refilled (H1), and counted the cover without the
frozen write-pointer synchronizer (H2, exact limit 909 ns instead of 933 ns).
The stop-edges run, written while these were fixed, failed on the first version
(``631d763``)::

   stop 4 requested within the cycle pm_stop_ack fell, acknowledged 4 edges later,
   FIFO_OVERFLOWS +1 at gate 39, 89 records lost

because the empty flag of the frozen synchronizer was stale for three edges after
a restart (T2), and a stop taken while the dealer filled an overflowed
emission's gates overflowed again (T3), which a trial copy of the bench showed.
The second version (``47fc1ac``) kept both causes and was not run on the bench.
Commit ``c667c1d`` waits three running edges after a stop and for the dealer to
hold no entry.

====================================  ==================  ==================
stop-edges run                        631d763             c667c1d
====================================  ==================  ==================
0.9 us stops back to back             1 overflow          0 overflows
records lost                          89                  0
longest request to acknowledge        68 edges            74 edges
stop-restart run, random points       pass                pass
====================================  ==================  ==================

At 64 points, outside the sign-off's bench, the stop-restart run's stimulus
exceeds the per-emission bound and the stop-edges run drops records at the
stated ``spectrum_ready`` duty; both are listed in the README.
