=====================
One-lane column trial
=====================

Lane 0 of the run buffer was laid out alone to check the 20 um lane column of
the Mersin-SRT specification, section 15.1, against finding DR-8 of the
Mersin-SRT design review. The run is ``make lane-trial`` (7 s on 4 threads) on
the first synthesis of the top (69,200 instances).

1. Trial
--------

The trial cuts its cells from the top netlist by query: the cones into the two
macros' inputs back to registers and the cones from their outputs forward to
registers. That is lane 0's write register, its own copies of the bank
controls, the wrappers' test muxes, the read mux and read register and the
memory test's compare cones, 1,927 cells. Cut nets become 554 input ports on
the column's north end and 280 output ports on its south end, each with 60% of
the period outside, counted from the mean clock arrival once the tree is
built. Bank 0's macro is mirrored (MY) and bank 1's is not (R0), on a die of
86.5 x 88.3 um with eight rows above and below the macros. The grid is the
top's own up to M7, and routing uses M2 to M7.

The run places the cells with timing, builds the clock tree (latency 151 to
157 ps, skew 6 ps), repairs setup, repairs hold with a 10 ps margin at both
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
as built     2,938  217         321.3      21.4%   +92.8     +11.1    0
allowance    5,858  3,137       572.9      38.2%   +82.6     +19.9    0
===========  =====  ==========  =========  ======  ========  =======  ========

As built, the tree clocks the macros about level with the lane registers and
the macros' 50 ps hold needs 217 cells (110 endpoints). With the allowance,
hold repair met all 532 macro inputs with 5.9 cells an input. Global routing
ended with no overflow in both cases. The router's lines for the allowance
case read::

    [INFO GRT-0096] Final congestion report:
    M3               83823         33734           40.24%             0 /  0 /  0
    M4               66623         14398           21.61%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (37.6, 69.5) (39.9, 71.8) um: 101% of what
    detailed routing can fill; 0.0% of the die is above 100%.

The tightest gcell lies 4 um east of bank 0's pin wall, where the hold cells of
its inputs gather. It was at 88% as built.

3. Outcome
----------

The 20 um column is enough. With the full allowance of hold cells it is 38%
used and routes globally without overflow. Only one gcell beside bank 0's pins
reaches the detailed router's capacity, so the column should not be made
narrower. The top floorplan keeps 20 um.

4. Not run
----------

Detailed routing was not run, so the gcell at 101% is not proved routable.
The macros have the kit's single typical view at every corner, so the hold
figures are estimates. The trial has no scan flops, and its port budgets stand
in for the strips that feed the column in the top. The allowance case is a
stand-in for the top's clock tree, which is not built yet.
