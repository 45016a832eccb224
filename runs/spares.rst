===========
Spare cells
===========

Release 1.1 had no spare cells, so no late change could be made in metal.
Both levels were laid out again from the frozen RTL with spares (Mersin-SRT
specification, section 15.7), on the outlines of release 1.1, and signed off
in the four configurations of both grades. That layout is the base of
release 1.2. The base runs below are those of commit 418e09a, whose base
scripts are unchanged since, on a build made with ``make`` on 4 threads.

1. Stage and grid
-----------------

Spares go in at a stage of their own at each level (``flow/tile/spares.tcl``,
``flow/top/spares.tcl``), between global placement with scan stitching and
repair. The placement stage that used to hold all three was split, so that
the base keeps a database after each. Each group is put at its grid point in
two abutting rows, stepping over taps, and held fixed, so the first
legalization after it moves the globally placed cells around the group.

In the first trial of the top's grid the row search had no bound on height,
and 20 points that fell on the macro row found rows below it, 8 to 16 um from
their height. The search now takes only a pair of rows within two rows of the
point, and such points are dropped. The tile's grid drops none. The stage
logs give the grids below.

=====  ========================================================  ======  ======
level  grid                                                      points  groups
=====  ========================================================  ======  ======
tile   3 x 6 cells of 16.27 x 20.43 um, half diagonal 13.06 um    18      18
top    10 columns 28.83 um apart from x = 25.58 um, 15 heights    150     68
=====  ========================================================  ======  ======

2. Mix, area and reach
----------------------

Each group holds 16 spares and two ties, 1.954 um2 in all. check-spares on
the routed base gives the figures below (ties counted in the area, not as a
kind; reach is the largest distance from any register to the nearest spare
of each kind, centre to centre).

=====  ======  ======  ==========  =========================  ===================  ========
level  groups  spares  area um2    share of standard cells    farthest, kind       limit
=====  ======  ======  ==========  =========================  ===================  ========
tile   18      324     35.17       0.96% of 3,665.5 um2       13.46 um, INVx1      15 um
top    68      1,224   132.85      1.09% of 12,219.7 um2      29.38 um, BUFx6f     30 um
=====  ======  ======  ==========  =========================  ===================  ========

The top's farthest register is an output register of the packer
(``u_out_pack.m_axis_tdata[341]``) in the west end of the spine, 29.4 um from
the nearest BUFx6f, which is within its limit by 0.6 um. Every kind in the
tile is within 13.5 um.

Tile utilization in the fixed outline (49.248 x 123.120 um) is given below
against the 58% target.

==========================  =============  ================
stage                       with spares    without spares
==========================  =============  ================
placed (cells and taps)     58.8%          58.2%
routed (cells over rows)    61.3%          60.7%
==========================  =============  ================

3. Checks that the spares met
-----------------------------

Three checks of the project read the spare flops as faults and were changed.
The tile's stage check failed placement on 18 unclocked register pins
(check_setup), which are the spare flops' tied clocks. The check now drops a
warning whose pins are all spares' and keeps any other. Flat timing failed
every mode on 212 registers with no clock (68 in the top and 18 in each
tile) and now counts and lists the spare flops and fails on any other. Both
chain checks list the spare flops off the chains with every input tied low.
The floorplan check of the top gives 16,385 scan flops in 50 chains and 68
spare flops off them, and the shift simulation passes 178 chains.

4. Base against release 1.1
---------------------------

The base runs of commit 418e09a against the release runs of commit 3e048e7
are listed below (sign-off, ps).

==================  ==========  ==========  ==========  ==========
configuration       setup 1.1   setup 1.2   hold 1.1    hold 1.2
==================  ==========  ==========  ==========  ==========
srt_tile            +170.4      +161.8      +14.0       +13.7
srt_tile_900        +31.4       +22.8       +14.0       +13.7
mersin_srt          +144.6      +173.9      +16.4       +17.5
mersin_srt_900      +52.1       +38.3       +16.4       +17.5
flat, 800 MHz       +144.5      +152.7      +14.0       +13.7
flat, 900 MHz       +34.6       +25.3       +14.0       +13.7
==================  ==========  ==========  ==========  ==========

The tile's worst path at 900 MHz is still the gating check from run_ready to
a cell's clock-gate enable, now 8.6 ps thinner than at release 1.1. The top's
worst path at 900 MHz moved to the merge tree (node 1's out_key to node 4).
Drop at the workload's power is 1.22% (800 MHz) and 1.31% (900 MHz) on VDD
in the top and 0.09 and 0.10% inside the tile. Top power is 140.4 and
157.2 mW.

The base was rebuilt once in an empty build folder, and both levels matched
the committed fingerprint (``flow/fingerprint``), block for block and layer
for layer.

5. One make signoff from a fresh clone
--------------------------------------

``make signoff`` of commit f1c70c4, in a fresh clone with an empty build
folder on 15 cores, rebuilt the base of both levels, which matched the
committed fingerprint (tile: 47 blocks and 34 layers; top: 301 blocks and
46 layers), and its four base runs ended in SIGNOFF PASS with the figures of
section 4, equal in every figure that they recorded to those of the
development build. The spare check read 324 tile spares (35.17 um2, 0.96% of
the cell area, reach 13.46 um) and 1,224 top spares (132.85 um2, 1.09%,
reach 29.38 um), and the tile's rows hold 61.26% of cells with spares and
60.67% without once routed. The release bars of srt_tile and srt_tile_900
then passed from the same build folder (29 checks each, the record among
them), and so did those of mersin_srt and mersin_srt_900 (31 checks each,
the record among them; setup +173.9 and +38.3 ps, hold +17.5 ps), in
78 minutes side by side.
