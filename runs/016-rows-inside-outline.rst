Rows inside the outline
=======================

On the 1.0 release GDS the NWell and pSD of the row-end cells reached past the
west and east edges of both levels. The outline check only noted wells and
implants, so it passed. It now fails on any layer past the outline (commit
``ea17bf2``). Run on the release layouts and the hand-off LEFs:

.. code-block:: text

   check_gds_outline: outline 1016.640 x 1697.220 um, 32 layers, cell extent (-0.27,0;1016.88,1697.22)
   check_gds_outline: layer pSD.drawing 14/0 reaches (-0.100 0.210 1016.710 1693.620), 0.100 um past the west edge, 0.070 um past the east edge
   check_gds_outline: layer NWell.drawing 31/0 reaches (-0.270 0.000 1016.880 1691.790), 0.270 um past the west edge, 0.240 um past the east edge
   check_gds_outline: FAIL vdp_partition: 2 layers reach outside the outline
   check_gds_outline: outline 4155.840 x 2077.920 um, 36 layers, cell extent (-0.27,0;4156.08,2077.92)
   check_gds_outline: layer pSD.drawing 14/0 reaches (-0.100 0.210 4155.910 2075.040), 0.100 um past the west edge, 0.070 um past the east edge
   check_gds_outline: layer NWell.drawing 31/0 reaches (-0.270 0.000 4156.080 2075.610), 0.270 um past the west edge, 0.240 um past the east edge
   check_gds_outline: FAIL vdp_top: 2 layers reach outside the outline

Cause and fix
-------------

``CORE_AREA`` equalled ``DIE_AREA`` at both levels, so the rows ran from edge to
edge and every cell at a row end drew its well and implant past the outline.
The top's overhang came from the partitions at its west and east edges. Measured
over the kit's cell GDS, cells draw NWell and pSD up to 0.30 um past their sides
(``sg13g2_slgcp_1``) and NWell 0.39 um past their top, and Metal1 0.22 um past
the top and bottom (the rails). Rounded inward to the 0.48 x 3.78 um site grid,
the core stands one site in from the west and east edges and one row in from the
south and north (commit ``e4420c5``). The partition's rows now span 0.48 to
1,016.16 um and 3.78 to 1,693.44 um, and the top's 0.48 to 4,155.36 um, up to
2,075.22 um. The partition had dropped its north and south edge rows by script,
so its row count (660 segments) is unchanged. Each row loses 0.96 um.

Two things followed from the core standing in. ``place_macro`` refuses a macro
outside the core, and the south SRAM strip and the four partitions at the top
stand on the die edges, so both floorplans place them in the database at the
same positions. pdngen counts strap offsets from the core, which moved the
Metal4 straps 0.48 um and the Metal5 straps 3.78 um at the first try. Both grids
now subtract the core's corner from their offsets, so the straps, the
partition's Metal5 supply pins and the committed IR feed points are where they
were. The Metal1 rails swap nets, because the lowest row now starts at y = 3.78
um in R0.

Results
-------

Both levels were rebuilt in ``RUN=main`` with ``make partition-gds
partition-abstract``, ``make top-gds`` and ``make top-abstract``, at four
threads.

=========================================  ==============================  ==============================
Figure                                     release (1.0)                   rows inside
=========================================  ==============================  ==============================
outline check, partition                   FAIL (NWell 0.27, pSD 0.10 um)  PASS, extent (0,0;1016.64,1697.22)
outline check, top                         FAIL (NWell 0.27, pSD 0.10 um)  PASS, extent (0,0;4155.84,2077.92)
partition free rows                        1,057,507 um2                   1,055,885 um2
partition cell area                        555,636 um2                     560,314 um2
partition utilization (target 52%)         52.54%                          53.07%
channels between partitions               29.76 um                        29.76 um
flow setup WNS, partition / top (ns)       +0.111 / +0.677                 +0.028 / +0.881
flow hold WNS, partition / top (ns)        -0.005 / +0.092                 -0.007 / +0.106
=========================================  ==============================  ==============================

The rows lost 1,622 um2, which accounts for 0.08 points of the rise in
utilization. The rest is 505 more cells (4,678 um2) from placement and repair on
the new rows. The floorplan check passes at global placement (``make RUN=ci
ci-flow``, 50.3%) and after placement (50.4%). ``signoff run --only
placement,routing,layout`` on the partition passed all seven checks (placement,
grid, macros, antenna, routing, power 40.06 mW, and ir on the same 952 feed
points per net).

Not run
-------

The partition's timing checks and the top's sign-off were not run on this build,
nor DRC, LVS, the hand-off checks or the flat timing and clock-tree checks. The
flow's own partition setup slack fell from +0.111 to +0.028 ns. The outline
derivation (``scripts/outline.py``) still counts full-width rows. With the lost
end sites the release areas would need a partition two sites wider, so the
locked outline no longer follows exactly from its own rule.
