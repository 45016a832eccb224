==========================================
Top floorplan and static drop estimate
==========================================

The top floorplan is derived from the synthesis of the top that times the tiles
through their slow view (68,724 instances, 16,389 flops) and from the tile's
routed abstract of 26 cells a row, and a static drop estimate was run on its
grid before placement, with the bumps as the only sources. Both come from
``make top-floorplan top-bumps top-ir-estimate`` (floorplan 6 s, grid 1 s,
bump list 1 s, drop estimate 9 s, on 4 threads).

1. Floorplan
------------

The sizes below are derived by the floorplan script from the views and are set
against the first estimates of the Mersin-SRT specification, section 15.

==========================  ==================  ==================
item                        derived (um)        first estimate
==========================  ==================  ==================
tile (from its abstract)    49.25 x 123.12      52 x 130
lane (two macros, column)   86.50               86.5
three lanes                 259.50              260
tile row, channels of 12    232.99              244
free west end of a band     66.54               56
interface strip             26.00               23
spine                       303.53 x 136.35     300 x 130
edge strip                  11.88               12 at most
die                         303.53 x 406.35     300 x 430
==========================  ==================  ==================

The spine's width does not move: it is the three lanes, a west end of 40 um
and an east end of 4 um. Its height is the macro row between two interface
strips of 26 um. The strips were first 23 um, and were raised to 26 um when
the first global routes of the top ran short of horizontal tracks along them
(run record Top first route). The tile is 5% smaller each way than estimated,
so the tile rows leave 66.5 um free at the west end of each band, and the die
is 406 um tall. The edge strips are rounded down to whole rows, to 11.88 um,
since 12 um is their limit. A tile band still holds two bump rows of the 50 um
array (section 2). The top's cells take 9,619 um2 (netlist area) in 51,212 um2
of rows, 18.8%, so the top is sized by its macros, tiles and pins, as the
specification expected.

Ten placement guides were made by query. Each tile's key register (the drivers
of its inputs), its clamps (the scan outputs' too), its merge leaf (two levels
behind its outputs) and its clock gate sit in a box of 14 rows (3.78 um) beside
its pins, about 478 cells and 63 um2 a tile. The 257 registers behind
``fab_in_`` and the 257 ahead of ``fab_out_`` sit in one band of four rows
across the middle of the north and south strip, off the macros' edges, where
the lanes' data runs along the strips. The channels and edge strips carry soft
blockages, so that only repair buffers (bus and port buffers) are legalized
there. Rows stop 1.08 um from the macros' sides and 2.16 um from their top and
bottom, which leaves free tracks along the macro row.

The pins follow the Mersin-SRT specification, section 15.4. The streams, ``clk``
and ``rst_n`` stand on the west edge of the spine and the status and test ports
on its east edge, on M4 and M6 at twice the track pitch. The bus pins stand
on M7 over the middle 80% of the north and south edges, each ``fab_out_`` bit
straight below its ``fab_in_`` bit, with ``fab_clk`` and ``fab_rst_n`` between
two bus pins at the middle of the north edge. The bus pins were first ordered
by the timer's port handles rather than by name, which put bit k of the two
buses up to 250 um apart. The project's floorplan check found it, and the
script now sorts the names.

2. Grid and bumps
-----------------

The mesh is M8 and M9 straps of 1.6 um at a pair pitch of 6 um over the whole
die. Ground straps run unbroken. Over the tile bands east of their free ends
the power straps are VDD_SORT, over the spine, the west ends and the edge
strips VDD, and M9 power straps are cut with a 2 um gap where the bump rows
change supply. The east-most M9 power strap stays VDD_SORT over the spine and
joins the two tile bands into one net. M7 straps of 0.544 um at 8 um link the
tiles' M6 pins (V6 at a cut pitch of 0.078 um) and carry VDD from the spine
into the channels and edge strips. The core's M5 and M6 straps stop at least
0.4 um short of a tile, clear of the tile's pins on its edge. M8 and M9 were
given 8.4e-3 and 8.9e-3 per um. All three nets passed the grid's connectivity
check.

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

The feed points are the 336 points on M9 straps of each bump's net under its
16 um pad, three along each strap. They are written in the form of the
sign-off configuration's ``[power]`` table, which the configuration includes.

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
top logic              26.4        20.3 mW by the timer, times 1.3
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
VDD         worst cell pin          4.74     0.68
VSS         worst cell pin          5.16     0.74
VSS         worst tile (u_tile_2)   5.16     0.74
VDD_SORT    worst tile (u_tile_7)   8.17     1.17
VDD_SORT    best tile (u_tile_6)    5.43     0.78
==========  ======================  =======  =======

The worst VDD pin is a repair cell in the channel between tiles 5 and 6, which
is fed on M7 alone. In the spine the worst is the macro u_bank0_lane1 at
0.67%. The east tiles, 3 and 7, read worst on VDD_SORT, because the bump array
ends at them and no bump lies beyond their east side.

Two variations were run on the same grid by hand: only the middle of the three
spine rows carrying VDD (five VDD bumps in all), and the sign-off's 0.01 per um
on M8 and M9. With one VDD row the VDD drop more than doubles, still under the
share but with little left for the workload's real activity.

==================================  ========  =========  ==========
case                                VDD %     VSS %      VDD_SORT %
==================================  ========  =========  ==========
one VDD row over the spine          1.62      0.74       1.17
three VDD rows (the floorplan)      0.68      0.74       1.17
three rows, M8 and M9 at 0.01       0.73      0.82       1.30
==================================  ========  =========  ==========

The solver's summary for VDD reads::

    Net              : VDD
    Total power      : 8.64e-02 W
    Worstcase IR drop: 4.74e-03 V
    Percentage drop  : 0.68 %

5. Not run
----------

The estimate uses a trial placement without timing, no clock tree and
estimated currents. The SRAM power is the specification's fixed figure, and
the macros have only a typical view. The tile's current is drawn at its supply
pins as the solver models a block, so the tile's own drop (its share of 0.4%)
is not in these figures. Sign-off's ir check, on the routed layout with the
workload's power, has not been run.
