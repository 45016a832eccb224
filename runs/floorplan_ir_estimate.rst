==========================================
Top floorplan and static drop estimate
==========================================

The top floorplan was derived from the first synthesis of the top (69,200
instances, 16,389 flops) and the tile's early abstract, and a static drop
estimate was run on its grid before placement, with the bumps as the only
sources. Both come from ``make top-floorplan top-ir-estimate`` (floorplan 5 s,
grid 2 s, bump list under 1 s, drop estimate 10 s, on 4 threads).

1. Floorplan
------------

The sizes below are derived by the floorplan script from the views and are set
against the first estimates of the Mersin-SRT specification, section 15.

==========================  ==================  ==================
item                        derived (um)        first estimate
==========================  ==================  ==================
tile (from its abstract)    47.52 x 118.26      52 x 130
lane (two macros, column)   86.50               86.5
three lanes                 259.50              260
tile row, channels of 12    226.08              244
free west end of a band     73.45               56
spine                       303.53 x 130.41     300 x 130
die                         303.53 x 391.23     300 x 430
==========================  ==================  ==================

The spine does not move: its width is the three lanes, a west end of 40 um and
an east end of 4 um, and its height is the macro row between two strips of
23 um. The tile is 10% smaller each way than estimated, so the tile rows leave
73 um free at the west end of each band instead of 56, and the die is 391 um
tall instead of 430. The extra 16 um and the gap of 8 um between the tile rows
and the spine were left out, because with 118 um tiles a tile band holds two
bump rows of the 50 um array and not three (section 2). The top's cells take
9,630 um2 (netlist area) in 51,660 um2 of rows, 18.6%, so the top is sized by
its macros, tiles and pins, as the specification expected.

Ten placement guides were made by query. Each tile's key register (the drivers
of its inputs), its clamps and its merge leaf (two levels behind its outputs)
sit in a box of four rows beside its pins, about 463 cells and 61 um2 a tile.
The 257 registers behind ``fab_in_`` and the 257 ahead of ``fab_out_`` sit in
one band of four rows across the die on the macro side of the north and south
strip. The channels and edge strips carry soft blockages, so that only repair
buffers (bus and port buffers) are legalized there.

The pins follow the Mersin-SRT specification, section 15.4. The streams, ``clk``
and ``rst_n`` stand on the west edge of the spine and the status and test ports
on its east edge, on M4 and M6 at twice the track pitch. The bus pins stand
on M7 over the middle 80% of the north and south edges, each ``fab_out_`` bit
straight below its ``fab_in_`` bit, with ``fab_clk`` and ``fab_rst_n`` between
two bus pins at the middle of the north edge.

2. Grid and bumps
-----------------

The mesh is M8 and M9 straps of 1.6 um at a pair pitch of 6 um over the whole
die. Ground straps run unbroken. Over the tile bands east of their free ends
the power straps are VDD_SORT, over the spine, the west ends and the edge
strips VDD, and M9 power straps are cut with a 2 um gap where the bump rows
change supply. The east-most M9 power strap stays VDD_SORT over the spine and
joins the two tile bands into one net. M7 straps of 0.544 um at 8 um link the
tiles' M6 pins (V6 at a cut pitch of 0.078 um) and carry VDD from the spine
into the channels and edge strips. M8 and M9 were given 8.4e-3 and 8.9e-3 per
um. All three nets passed the grid's connectivity check.

The bump list (``make top-bumps``) holds the following bumps. Rows are centred
on the spine and columns on the die, power and ground alternating along a row
and from row to row.

==========  =====  ==================================================
net         bumps  where
==========  =====  ==================================================
VDD         11     9 in the three spine rows, 2 over the west band ends
VDD_SORT    10     5 over each tile band, in its two rows
VSS         21     every row
==========  =====  ==================================================

The feed points are the 330 points on M9 straps of each bump's net under its
16 um pad, three along each strap. They are written in the form of the
sign-off configuration's ``[power]`` table.

3. Power, an estimate
---------------------

The currents below are estimates. The top's logic power is the timer's power
of its cells at the typical corner with every data input toggling half the
cycles (random keys and payloads at full rate), on the wires of a trial
placement within the floorplan's guides, times 1.3 for the clock tree and
repair to come. The tile's figure is the timer's 10.1 mW on the tile netlist
with the same activity and no wires, times 1.5.

=====================  ==========  ===============================
load                   power (mW)  basis
=====================  ==========  ===============================
top logic              26.8        20.6 mW by the timer, times 1.3
run buffer macros      60.0        6 x 10 mW, the specification's
tiles                  120.0       8 x 15 mW, estimate
=====================  ==========  ===============================

4. Drop
-------

The drop is read against the top's share of 2.0% at peak power, from the
solver's voltage at every cell pin and at each tile's supply pins.

==========  ======================  =======  =======
net         where                   mV       %
==========  ======================  =======  =======
VDD         worst cell pin          5.18     0.74
VSS         worst cell pin          4.73     0.68
VSS         worst tile (u_tile_6)   4.70     0.67
VDD_SORT    worst tile (u_tile_7)   7.73     1.10
VDD_SORT    best tile (u_tile_5)    5.28     0.75
==========  ======================  =======  =======

The worst VDD pin is a repair cell in the channel between tiles 5 and 6, which
is fed on M7 alone. In the spine the worst is the macro u_bank0_lane1 at
0.68%. The east tiles, 3 and 7, read worst on VDD_SORT, because the bump array
ends at them and no bump lies beyond their east side.

Two variations were run on the same grid by hand. With only the middle of the
three spine rows carrying VDD (five VDD bumps in all) the VDD drop reads 1.63%,
still under the share but with little left for the workload's real activity.
With the sign-off's 0.01 per um on M8 and M9 the drops read 0.79% (VDD), 0.75%
(VSS) and 1.23% (VDD_SORT).

==================================  ========  =========  ==========
case                                VDD %     VSS %      VDD_SORT %
==================================  ========  =========  ==========
one VDD row over the spine          1.63      0.68       1.10
three VDD rows (the floorplan)      0.74      0.68       1.10
three rows, M8 and M9 at 0.01       0.79      0.75       1.23
==================================  ========  =========  ==========

The solver's summary for VDD reads::

    Net              : VDD
    Total power      : 8.68e-02 W
    Worstcase IR drop: 5.18e-03 V
    Percentage drop  : 0.74 %

5. Not run
----------

The estimate uses a trial placement without timing, no clock tree and
estimated currents. The SRAM power is the specification's fixed figure, and
the macros have only a typical view. The tile's current is drawn at its supply pins
as the solver models a block, so the tile's own drop (its share of 0.4%) is not
in these figures. Sign-off's ir check, on the routed layout with the workload's
power, has not been run.
