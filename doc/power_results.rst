============================================
Mersin-SRT static drop and power-off results
============================================

1. Runs
-------

Both results rest on the last whole sign-off run of each level and on the
project's own power-off simulation. The runs are listed below, and every
figure of this document names its run by the name in the first column. A new
run replaces its row here and the figures that cite it.

=================  ==================================  ==========================  =====================================
run                made by                             design                      result
=================  ==================================  ==========================  =====================================
top sign-off       whole sign-off run of mersin_srt,   layout of commit f401fb4    SIGNOFF PASS, ir check passes
                   build/so/mersin_srt
tile sign-off      whole sign-off run of srt_tile,     layout of commit f401fb4    SIGNOFF PASS
                   build/so/srt_tile
drop sum           ``make check-ir-sum`` on the two    as above                    PASS
                   runs above
power-off run      ``make verify-power-off`` into      RTL of commit 7f13301,      POWER OFF PASS
                   build/docs/verify                   work tree at f401fb4
drop maps          ``make drop-maps`` on the two       as above                    five pictures in section 3.5
                   sign-off runs
clamp check        ``make check-tile-outputs`` in      layout of commit f401fb4    PASS (872 of 872 outputs clamped as
                   ``make signoff``, build/checks                                  specified)
=================  ==================================  ==========================  =====================================

2. Power
--------

2.1 Workload
~~~~~~~~~~~~

The drop is taken at the power of the peak workload (Mersin-SRT
specification, section 17.3). Sign-off reads it at the TT corner (0.70 V, 25
C) from the activity of the testbench's workload run, which sends one job of
11 full runs of random keys at the full input rate. In the top sign-off that
run took 3,575 beats in and gave 3,575 out in 4,005 clk cycles, at 640
records per 1000 cycles. The activity is averaged over the whole run of
5,008 ns, which includes the filling of the first run and the drain after the
last input beat.

2.2 Power by supply
~~~~~~~~~~~~~~~~~~~

The power that each supply carries is listed below. The top's own cells and
the macros' views come from the top sign-off, the tiles from the tile
sign-off, and each macro counts with a further 10 mW that the sign-off
configuration sets.

==========================  ========  =========  ==============
part                        supply    power      run
==========================  ========  =========  ==============
top cells                   VDD       45.8 mW    top sign-off
six macros, typical view    VDD       14.1 mW    top sign-off
six macros, 10 mW each      VDD       60.0 mW    configuration
total on VDD                VDD       119.9 mW   sum
eight tiles, 2.210 mW each  VDD_SORT  17.7 mW    tile sign-off
total on VSS                VSS       137.6 mW   top sign-off
==========================  ========  =========  ==============

The top's cells split into 6.5 mW of clock tree, 20.1 mW of sequential and
19.2 mW of combinational power (top sign-off).

Within a tile, 2.210 mW splits into 1.08 mW internal, 1.13 mW switching and
0.004 mW leakage power, of which 0.47 mW is the tile's clock tree (tile
sign-off).

2.3 Estimates
~~~~~~~~~~~~~

The figures of this document are estimates in the respects below. None of
them was measured another way.

* The macros have a typical view only. Their 74.1 mW (60 of it set by the
  configuration) is 62% of the power on VDD, so the drop on VDD and VSS is an
  estimate for as long as the macro power is.
* Activity comes from a simulation without cell delays, so glitch power is
  left out.
* Power and drop are read at TT alone. No figure was taken at SS or FF.
* Each feed point on M9 is an ideal source in the top, and each of the tile's
  38 pin shapes on M6 an ideal source in the tile. The drop of the bumps, the
  package and the board is not included.
* In the top, each tile counts with the 2.21 mW of the tile sign-off.

3. Static drop
--------------

3.1 Limits
~~~~~~~~~~

The limit is 3% of 0.7 V at 1.25 times peak power. Static drop on a resistive
grid is linear in the load currents, so the limit equals 2.4% at the peak
workload. The drops of the two levels add, and the 2.4% is split between them
as below (Mersin-SRT specification, section 17.3). Each level's sign-off
holds its own drop to its share, and ``make check-ir-sum`` holds the sum of
each supply to 2.4%.

=====  ==================  ========================
level  at peak workload    at 1.25 times peak
=====  ==================  ========================
top    2.0% (14.0 mV)      2.5% (17.5 mV)
tile   0.4% (2.8 mV)       0.5% (3.5 mV)
sum    2.4% (16.8 mV)      3.0% (21.0 mV)
=====  ==================  ========================

3.2 Drop at the peak workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst static drop of each supply at the workload's power is listed below,
for each level and summed. The top's figures come from the top sign-off, the
tile's from the tile sign-off and the sum from the drop sum. VDD does not
enter the tile.

========  =================  =================  =================  ======
supply    top                tile               sum                limit
========  =================  =================  =================  ======
VDD       1.198% (8.39 mV)   none               1.198% (8.39 mV)   2.4%
VDD_SORT  0.128% (0.90 mV)   0.048% (0.338 mV)  0.176% (1.23 mV)   2.4%
VSS       1.070% (7.49 mV)   0.049% (0.345 mV)  1.119% (7.83 mV)   2.4%
========  =================  =================  =================  ======

Every supply is within its level's share and within the sum. The worst, VDD,
uses 50% of the 2.4%. The drop sum printed::

    ir: mersin_srt at 137.6 mW on the run test=workload, mode func, corner TT
    ir: srt_tile at 2.21 mW on the run test=workload, mode func, corner TT
    ir: limit 2.40 % at the workload's power (3 % at 1.25 times peak)
       net        mersin_srt    srt_tile         sum
       VDD             1.198       0.000       1.198
       VDD_SORT        0.128       0.048       0.176
       VSS             1.070       0.049       1.119
    PASS ir sum: every supply within 2.4 % at the workload's power

3.3 Drop at 1.25 times peak
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No run was made at 1.25 times the workload's power. The figures below are
those of section 3.2 multiplied by 1.25. This is exact for the static solution
of a resistive grid with fixed supply points, whose every node drop is linear
in the load currents, and the currents scale with the power at a fixed
voltage.

========  =================  =================  =================  ======
supply    top                tile               sum                limit
========  =================  =================  =================  ======
VDD       1.498% (10.49 mV)  none               1.498% (10.49 mV)  3.0%
VDD_SORT  0.160% (1.12 mV)   0.060% (0.423 mV)  0.220% (1.54 mV)   3.0%
VSS       1.337% (9.36 mV)   0.062% (0.431 mV)  1.399% (9.79 mV)   3.0%
========  =================  =================  =================  ======

3.4 Worst nodes
~~~~~~~~~~~~~~~

The node of the worst drop on each supply, and the mean drop over all nodes
that the solver gives, are listed below.

=====  ========  ===================================  =================  =========  ==============
level  supply    worst node                           at (um)            mean drop  run
=====  ========  ===================================  =================  =========  ==============
top    VDD       clkbuf_leaf_297_clk, spine           65.88, 259.47      3.59 mV    top sign-off
top    VDD_SORT  u_tile_1                             152.592, 332.42    0.58 mV    top sign-off
top    VSS       u_run_buffer.u_bank1_lane1.u_macro   196.375, 203.136   2.06 mV    top sign-off
tile   VDD_SORT  clkbuf_leaf_1_clk                    22.302, 46.98      0.0175 mV  tile sign-off
tile   VSS       clkbuf_leaf_7_clk                    21.762, 80.19      0.0175 mV  tile sign-off
=====  ========  ===================================  =================  =========  ==============

3.5 Drop maps
~~~~~~~~~~~~~

Each map shows the worst drop of the cells in each bin of the die, from the
solver's voltage at every node of the run named in its caption. The colour
runs from pale yellow at no drop to dark red at the map's own worst drop,
which stands at the top of its scale. Macros and tiles are filled with the
drop at their own supply node, and grey marks area without a node of that
supply. In the top's maps the bump pads of the supply are outlined in blue.
North is up. ``make drop-maps`` draws the maps with ``flow/drop_map.py`` and
refuses a run whose layout is no longer the one in the build.

.. figure:: drop_top_vdd.png
   :width: 400

   VDD in the top (top sign-off, layout of commit f401fb4). The drop is
   largest at the west end of the spine's north interface strip, beside the
   spine-facing corner of u_tile_0 (8.39 mV at clkbuf_leaf_297_clk), and
   around the macros of the spine (up to 8.15 mV at the macro of bank 1,
   lane 0). The M9 power straps over the tile bands carry VDD_SORT, so the
   edge strips take VDD from the west end of each band and, through the
   channels, from the spine. The north edge strip reaches 6.91 mV.

.. figure:: drop_top_vss.png
   :width: 400

   VSS in the top (top sign-off, layout of commit f401fb4). The six macros
   and the stream logic at the west end of the spine carry the largest drop
   (7.49 mV at the macro of bank 1, lane 1).

.. figure:: drop_top_vdd_sort.png
   :width: 400

   VDD_SORT in the top (top sign-off, layout of commit f401fb4), at the
   supply pins of each tile. The drop runs from 0.58 mV at u_tile_7 to
   0.90 mV at u_tile_1 and is highest in the two western tiles of the north
   row.

.. figure:: drop_tile_vdd_sort.png
   :width: 240

   VDD_SORT in the tile (tile sign-off, layout of commit f401fb4). The grid
   itself drops little (0.0175 mV on average). The worst nodes are the
   buffers of the tile's clock tree in its middle column (0.338 mV at
   clkbuf_leaf_1_clk), and 108 of the 47,096 nodes drop more than 0.2 mV.

.. figure:: drop_tile_vss.png
   :width: 240

   VSS in the tile (tile sign-off, layout of commit f401fb4). The pattern
   follows that of VDD_SORT, with the worst drop (0.345 mV) at a leaf buffer
   of the clock tree.

4. Power-off simulation
-----------------------

4.1 Stimulus and checks
~~~~~~~~~~~~~~~~~~~~~~~

The power-off simulation runs the RTL of the top with the reference model and
a testbench of its own, which drives the chip's side of the sleep handshake
and switches VDD_SORT only while request and acknowledge are both high. Every
flop starts at 0, so that any unknown value comes from the tiles. While
VDD_SORT is off, every tile output (key_ready, run_valid, run_key, run_slot,
run_last, run_empty, scan_out) is forced unknown, and so are the tile's input
FIFO count, sequencer, row state and the valid bit and key of every cell.
These are released at power-up, and the tile's state then stays unknown until
the tile reset clears it.

The run is made of the steps below, with m_axis_tready low one cycle in five
at random and random words on the bus throughout.

====  ======================================================================
step  stimulus
====  ======================================================================
1     rst_n and fab_rst_n at their minimum lengths
2     a sleep request in the middle of a job of 1,000 records, which must
      complete (1,563 beats) before the acknowledge
3     VDD_SORT off for 200 cycles, rst_n at its minimum length while asleep,
      the acknowledge back within 12 cycles, 200 more cycles off
4     VDD_SORT on, request dropped, the acknowledge low within 64 cycles
5     jobs of 500, 300 and 7 records, the last two on four keys only, so that
      equal keys meet on one tile and across tiles
6     six more sleep and power cycles, each with rst_n at 1, 8, 16, 18, 19 or
      21 cycles into the wake sequence, each followed by a job of 210 records
====  ======================================================================

The checks below are made as listed, and any failure makes the run fail.

========================================================  ===============================================
check                                                     when
========================================================  ===============================================
VDD_SORT switched off only with request and ack high      at each switch-off
acknowledge within its limit                              8,000 cycles after each request, 12 after a
                                                          reset while asleep, 64 after each wake
awake 40 cycles after a reset in the wake sequence        after each of the six resets of step 6
isolation enable set                                      every cycle with VDD_SORT off
every clamped tile output at 0                            every cycle with VDD_SORT off
no key or slot register of the merge tree turns unknown   every cycle with VDD_SORT off, against the
                                                          bits that were unknown when it went off
no unknown in the top's control registers                 every cycle (merge leaves and nodes, tile use,
                                                          dealer, power controller, merge FIFO, packer)
no unknown control output                                 every cycle outside rst_n
every output beat equal to the model's                    every beat, after each wake and each reset
at least 15 runs out                                      at the end
time-out                                                  400 us of simulated time
========================================================  ===============================================

4.2 Result
~~~~~~~~~~

The power-off run passes. Its figures are listed below, and the run printed::

    power_off: 4799 beats in, 4799 beats out in 23 runs, 1611 isolated cycles checked
    POWER OFF PASS

=================================  =============================================
figure                             value
=================================  =============================================
beats in and out                   4,799 and 4,799, all equal to the model's
runs out                           23
cycles checked with the tiles off  1,611
simulated time                     13,788 ns (11,030 clk cycles)
wall time of the make target       3.0 s
result                             POWER OFF PASS
=================================  =============================================

The simulated time is the simulator's end time in a second run of the same
file list and seed (build/docs/power_off_status), since the testbench prints
none.

The simulation leaves the following unchecked:

* It runs the RTL and not the routed netlist, and it does not read the UPF.
  The clamps are checked in the layout instead by the clamp check, which
  passes on the layout of commit f401fb4: each of the 872 tile outputs
  drives one AND clamp on VDD, outside the tiles. On the layout before it
  (commit 6977ae0) the check failed, since hold repair had put a delay cell
  ahead of the clamp of u_tile_6/run_key[76] (run record Top closure).

* It forces unknowns on the tile outputs and on the tile state listed above,
  and not on every tile flop. The supply ramp itself is not modelled.

4.3 Sign-off of the tiles_off mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tiles_off mode times the top with the clamps set and scan_en at 0. Its
slack items in the top sign-off are listed below, in ps. Every item passes,
and the mode's clock, electrical, constraint and crossing items pass as well.

================  =======  =======  =======  ===================================================
item              SS       TT       FF       worst path at SS
================  =======  =======  =======  ===================================================
setup             +120.1   +287.4   +344.6   m_axis_tready to the packer's entry registers
output setup      +167.5   +225.3   +258.6   a bus register to scan_out[177]
hold              +35.0    +25.4    +9.3     fab_in_data[111] to its bus register at SS
output hold       +134.7   +86.6    +59.6    scan_out[176]
recovery          +858.6   +906.8   +930.5   fab_rst_n to its reset synchronizer
pulse width       +420.9   +447.9   +460.0   a bus register's clock pin
minimum period    +131.6   +486.0   +677.5   u_tile_0/clk
================  =======  =======  =======  ===================================================

The other tiles_off items of the same run are listed below.

=====================  ==============================================================
item                   result
=====================  ==============================================================
clock tree             16,403 clock pins, worst clock slew 40.8 ps at TT (at most 60)
port skew              at most 7.9 ps on clk and 7.9 ps on fab_clk, at SS
slew and capacitance   no pin over, worst slew 285.4 ps at SS (at most 320), worst
                       load 15.23 fF (at most 23.04)
constraints            every input and output delayed, every endpoint constrained
crossings              every path between clocks timed or bounded
=====================  ==============================================================

Every tiles_off figure above equals that of func in the same run, at each
corner.
