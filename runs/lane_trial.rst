=====================
One-lane column trial
=====================

Lane 0 of the run buffer was laid out alone to check the 20 um lane column of
the Mersin-SRT specification, section 15.1, against finding DR-8 of the
Mersin-SRT design review. The run is ``make lane-trial`` (8 s on 4 threads) on
the synthesis of the top that times the tiles through their slow view (68,724
instances).

1. Trial
--------

The trial cuts its cells from the top netlist by query: the cones into the two
macros' inputs back to registers and the cones from their outputs forward to
registers. That is lane 0's write register, its own copies of the bank
controls, the wrappers' test muxes, the read mux and read register and the
memory test's compare cones, 1,941 cells. Cut nets become 558 input ports on
the column's north end and 277 output ports on its south end, each with 60% of
the period outside, counted from the mean clock arrival once the tree is
built. Bank 0's macro is mirrored (MY) and bank 1's is not (R0), on a die of
86.5 x 88.3 um with eight rows above and below the macros. The grid is the
top's own up to M7, and routing uses M2 to M7.

The run places the cells with timing, builds the clock tree (latency 154 to
159 ps, skew 6 ps), repairs setup, repairs hold with a 10 ps margin at both
corners, where the fast corner binds, and routes globally. A second case then
puts an extra 100 ps of hold on both macro clock pins. This stands for a top
tree that clocks the macros later than the lane registers, and it brings the
hold cells to about the five a macro input that the column was sized for.

2. Results
----------

The table gives the column (20 um between the macros, 1,498.6 um2 of rows
inside the halos) in both cases.

===========  =====  ==========  =========  ======  ========  =======  ========
case         cells  hold cells  cells um2  column  setup ps  hold ps  overflow
===========  =====  ==========  =========  ======  ========  =======  ========
as built     3,148  319         338.2      22.6%   +157.4    +9.0     0
allowance    6,298  3,469       593.8      39.6%   +152.2    +11.9    0
===========  =====  ==========  =========  ======  ========  =======  ========

As built, the tree clocks the macros about level with the lane registers and
the macros' 50 ps hold needs 319 cells (133 endpoints). With the allowance,
hold repair met all 532 macro inputs with 6.5 cells an input. Global routing
ended with no overflow in both cases. The router's lines for the allowance
case read::

    [INFO GRT-0096] Final congestion report:
    M3               83823         33754           40.27%             0 /  0 /  0
    M4               66623         14779           22.18%             0 /  0 /  0

The router puts the tightest area, at 99% of what detailed routing can fill,
in the column 12 um east of bank 0's pin wall (45.6 to 47.9 um, 77.5 to
79.8 um), near the top of the column where the hold cells of the address and
write data inputs gather. It was at 87% as built.

3. Outcome
----------

The 20 um column is enough. With the full allowance of hold cells it is 40%
used and routes globally without overflow, and its tightest gcell stays just
under the detailed router's capacity, so the column should not be made
narrower. The top floorplan keeps 20 um. In the routed top the columns of
lanes 0, 1 and 2 hold 226, 21 and 23 hold cells, far under the allowance,
because each macro's clock comes from beside the leaf of a register that
launches into it (run record Top first route).

4. Not run
----------

The trial itself was not routed in detail. The top's own lane columns were,
with no violation. The macros have the kit's single typical view at every
corner, so the hold figures are estimates. The trial has no scan flops, and its
port budgets stand in for the strips that feed the column in the top. The
allowance case is a stand-in for a top tree that clocks the macros late, which
the routed top does not do.
