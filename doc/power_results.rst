============================================
Mersin-SRT static drop and power-off results
============================================

1. Runs
-------

Both results rest on the whole sign-off runs of each level in each speed
grade and on the project's own power-off simulation. The runs are listed
below, and every figure of this document names its run by the name in the
first column. A new run replaces its row here and the figures that cite it.
The figures and drop maps below are those of release 1.1. The drop and
power of release 1.3, with its clock gates, are in the README (section 2)
and the run record Power recovery. The maps were not redrawn for release
1.3.

=====================  ==================================  ==========================  =====================================
run                    made by                             design                      result
=====================  ==================================  ==========================  =====================================
top sign-off           whole sign-off run of mersin_srt,   layout of commit 3e048e7    SIGNOFF PASS, ir check passes
                       build/so/mersin_srt (800 MHz)
top sign-off 900       whole sign-off run of               as above                    SIGNOFF PASS, ir check passes
                       mersin_srt_900, build/so/
                       mersin_srt_900 (900 MHz)
tile sign-off          whole sign-off run of srt_tile,     as above                    SIGNOFF PASS
                       build/so/srt_tile (800 MHz)
tile sign-off 900      whole sign-off run of               as above                    SIGNOFF PASS
                       srt_tile_900, build/so/
                       srt_tile_900 (900 MHz)
drop sum               ``make check-ir-sum`` on the runs   as above                    PASS in both grades
                       of each grade
power-off run          ``make verify-power-off`` into      RTL of commit 7f13301,      POWER OFF PASS
                       build/docs/verify                   work tree at 3e048e7
drop maps              ``make drop-maps`` on the four      as above                    ten pictures in section 3.5
                       sign-off runs
clamp check            ``make check-tile-outputs``,        layout of commit 3e048e7    PASS (872 of 872 outputs clamped as specified)
                       build/checks
=====================  ==================================  ==========================  =====================================

2. Power
--------

2.1 Workload
~~~~~~~~~~~~

The drop is taken at the power of the peak workload (Mersin-SRT
specification, section 17.3) of each grade. Sign-off reads it at the TT
corner (0.70 V, 25 C) from the activity of the testbench's workload run, which
sends one job of 11 full runs of random keys at the full input rate, with clk
at the grade's period. That run takes 3,575 beats in and gives 3,575 out in
4,005 clk cycles, at 640 records per 1000 cycles in both grades. The activity
is averaged over the whole run, 5,008 ns at 800 MHz and 4,455 ns at 900 MHz,
which includes the filling of the first run and the drain after the last
input beat.

2.2 Power by supply
~~~~~~~~~~~~~~~~~~~

The power that each supply carries is listed below. The top's own cells and
the macros' views come from the top sign-off of the grade, the tiles from the
tile sign-off of the grade, and each macro counts with a further 10 mW at
800 MHz and 11.25 mW at 900 MHz, as the sign-off configurations set.

==========================  ========  =============  =============  ==================
part                        supply    800 MHz        900 MHz        run
==========================  ========  =============  =============  ==================
top cells                   VDD       47.1 mW        52.4 mW        top sign-off
six macros, typical view    VDD       14.0 mW        15.7 mW        top sign-off
six macros, set power       VDD       60.0 mW        67.5 mW        configuration
total on VDD                VDD       121.2 mW       135.6 mW       sum
eight tiles                 VDD_SORT  19.5 mW        21.9 mW        tile sign-off
                                      (2.437 each)   (2.737 each)
total on VSS                VSS       140.7 mW       157.5 mW       top sign-off
==========================  ========  =============  =============  ==================

At 800 MHz the top's cells split into 6.6 mW of clock tree, 20.2 mW of
sequential and 20.4 mW of combinational power, and at 900 MHz into 7.4 mW,
22.5 mW and 22.5 mW (top sign-off runs). A tile's 2.437 mW at 800 MHz splits
into 1.14 mW internal, 1.28 mW switching and 0.014 mW leakage power, of which
0.52 mW is its clock tree, and its 2.737 mW at 900 MHz into 1.28 mW, 1.44 mW
and 0.014 mW, with 0.58 mW of clock tree (tile sign-off runs). From 800 to
900 MHz the top's power rose by 12.0% and a tile's by 12.3%, a little under
the ratio of the clocks (12.5%), since leakage does not scale.

2.3 Estimates
~~~~~~~~~~~~~

The figures of this document are estimates in the respects below. None of
them was measured another way.

* The macros have a typical view only. Their power (74.0 mW at 800 MHz, of
  which the configuration sets 60 mW) is most of the power on VDD, so the
  drop on VDD and VSS is an estimate for as long as the macro power is.
* Activity comes from a simulation without cell delays, so glitch power is
  left out.
* Power and drop are read at TT alone. No figure was taken at SS or FF.
* Each feed point on M9 is an ideal source in the top, and each of the tile's
  pin shapes on M6 an ideal source in the tile. The drop of the bumps, the
  package and the board is not included.
* In the top, each tile counts with the power of the tile sign-off of the
  same grade.

3. Static drop
--------------

3.1 Limits
~~~~~~~~~~

The limit is 3% of 0.7 V at 1.25 times peak power, in both grades. Static
drop on a resistive grid is linear in the load currents, so the limit equals
2.4% at the peak workload. The drops of the two levels add, and the 2.4% is
split between them as below (Mersin-SRT specification, section 17.3). Each
level's sign-off holds its own drop to its share, and ``make check-ir-sum``
holds the sum of each supply to 2.4% in each grade.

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
for each level and summed, in each grade. The top's figures come from the
top sign-off of the grade, the tile's from the tile sign-off of the grade and
the sum from the drop sum. VDD does not enter the tile.

=====  ========  =================  =================  =================  ======
grade  supply    top                tile               sum                limit
=====  ========  =================  =================  =================  ======
800    VDD       1.171% (8.20 mV)   none               1.171% (8.20 mV)   2.4%
800    VDD_SORT  0.141% (0.99 mV)   0.067% (0.469 mV)  0.208% (1.46 mV)   2.4%
800    VSS       1.072% (7.50 mV)   0.073% (0.512 mV)  1.145% (8.01 mV)   2.4%
900    VDD       1.307% (9.15 mV)   none               1.307% (9.15 mV)   2.4%
900    VDD_SORT  0.158% (1.11 mV)   0.075% (0.527 mV)  0.234% (1.64 mV)   2.4%
900    VSS       1.203% (8.42 mV)   0.082% (0.575 mV)  1.286% (9.00 mV)   2.4%
=====  ========  =================  =================  =================  ======

Every supply is within its level's share and within the sum in both grades.
The worst, VDD at 900 MHz, uses 54% of the 2.4%. The drop sum printed, for
the 900 MHz grade::

    ir: mersin_srt_900 at 157.5 mW on the run test=workload, mode func, corner TT
    ir: srt_tile_900 at 2.737 mW on the run test=workload, mode func, corner TT
    ir: limit 2.40 % at the workload's power (3 % at 1.25 times peak)
       VDD             1.307       0.000       1.307
       VDD_SORT        0.158       0.075       0.234
       VSS             1.203       0.082       1.286
    PASS ir sum: every supply within 2.4 % at the workload's power

3.3 Drop at 1.25 times peak
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No run was made at 1.25 times the workload's power. The figures below are
those of section 3.2 multiplied by 1.25. This is exact for the static solution
of a resistive grid with fixed supply points, whose every node drop is linear
in the load currents, and the currents scale with the power at a fixed
voltage.

=====  ========  =================  =================  =================  ======
grade  supply    top                tile               sum                limit
=====  ========  =================  =================  =================  ======
800    VDD       1.463% (10.24 mV)  none               1.463% (10.24 mV)  3.0%
800    VDD_SORT  0.176% (1.23 mV)   0.084% (0.586 mV)  0.260% (1.82 mV)   3.0%
800    VSS       1.340% (9.38 mV)   0.091% (0.640 mV)  1.431% (10.02 mV)  3.0%
900    VDD       1.634% (11.43 mV)  none               1.634% (11.43 mV)  3.0%
900    VDD_SORT  0.198% (1.39 mV)   0.094% (0.659 mV)  0.292% (2.04 mV)   3.0%
900    VSS       1.504% (10.53 mV)  0.103% (0.719 mV)  1.607% (11.25 mV)  3.0%
=====  ========  =================  =================  =================  ======

3.4 Worst nodes
~~~~~~~~~~~~~~~

The node of the worst drop on each supply is listed below. It is the same
node in both grades.

=====  ========  ===================================  =================  ==================
level  supply    worst node                           at (um)            run
=====  ========  ===================================  =================  ==================
top    VDD       clkbuf_6_26__f_clk, west end         67.284, 147.15     top sign-off
top    VDD_SORT  u_tile_1                             152.592, 332.42    top sign-off
top    VSS       u_run_buffer.u_bank1_lane2.u_macro   282.875, 203.136   top sign-off
tile   VDD_SORT  clkbuf_1_0__f_clk                    26.46, 44.28       tile sign-off
tile   VSS       clkbuf_0_clk, beside the clk pin     25.758, 0.27       tile sign-off
=====  ========  ===================================  =================  ==================

3.5 Drop maps
~~~~~~~~~~~~~

Each map shows the worst drop of the cells in each bin of the die, from the
solver's voltage at every node of the run named in its caption. The colour
runs from pale yellow at no drop to dark red at the map's own worst drop,
which stands at the top of its scale. Macros and tiles are filled with the
drop at their own supply node, and grey marks area without a node of that
supply. In the top's maps the bump pads of the supply are outlined in blue.
North is up. ``make drop-maps`` draws the maps with ``flow/drop_map.py`` and
refuses a run whose layout is no longer the one in the build. The maps of the
900 MHz grade follow those of 800 MHz and look alike, since the currents
scale nearly alike.

.. figure:: drop_top_vdd.png
   :width: 400

   VDD in the top (top sign-off, 800 MHz, layout of commit 3e048e7). The drop
   is largest around the run buffer macros of the spine and along the north
   edge strip, which takes VDD from the west end of its band and, through
   the channels, from the spine, since the M9 straps over the tile bands
   carry VDD_SORT. The worst node (8.19 mV) is clkbuf_6_26__f_clk beside the
   spine-facing corner of u_tile_4.

.. figure:: drop_top_vss.png
   :width: 400

   VSS in the top (top sign-off, 800 MHz, layout of commit 3e048e7). The six
   macros and the stream logic at the west end of the spine carry the
   largest drop (7.50 mV at the macro of bank 1, lane 2).

.. figure:: drop_top_vdd_sort.png
   :width: 400

   VDD_SORT in the top (top sign-off, 800 MHz, layout of commit 3e048e7), at
   the supply pins of each tile. The worst is 0.99 mV at u_tile_1.

.. figure:: drop_tile_vdd_sort.png
   :width: 240

   VDD_SORT in the tile (tile sign-off, 800 MHz, layout of commit 3e048e7).
   The worst node is a buffer of the tile's clock tree (0.469 mV at
   clkbuf_1_0__f_clk).

.. figure:: drop_tile_vss.png
   :width: 240

   VSS in the tile (tile sign-off, 800 MHz, layout of commit 3e048e7), with
   the worst drop (0.512 mV) at the clock's root buffer beside the clk pin.

.. figure:: drop_top_900_vdd.png
   :width: 400

   VDD in the top (top sign-off 900, layout of commit 3e048e7). The pattern
   is that of 800 MHz. The worst node (9.15 mV) is now the macro of bank 1,
   lane 0.

.. figure:: drop_top_900_vss.png
   :width: 400

   VSS in the top (top sign-off 900, layout of commit 3e048e7), with the
   worst drop (8.42 mV) at the macro of bank 1, lane 2.

.. figure:: drop_top_900_vdd_sort.png
   :width: 400

   VDD_SORT in the top (top sign-off 900, layout of commit 3e048e7). The
   worst is 1.11 mV at u_tile_1.

.. figure:: drop_tile_900_vdd_sort.png
   :width: 240

   VDD_SORT in the tile (tile sign-off 900, layout of commit 3e048e7), with
   the worst drop (0.527 mV) at clkbuf_1_0__f_clk.

.. figure:: drop_tile_900_vss.png
   :width: 240

   VSS in the tile (tile sign-off 900, layout of commit 3e048e7), with the
   worst drop (0.575 mV) at clkbuf_0_clk.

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
  passes on the layout of commit 3e048e7: each of the 872 tile outputs
  drives one AND clamp on VDD, outside the tiles. On the layout before it
  (commit 6977ae0) the check failed, since hold repair had put a delay cell
  ahead of the clamp of u_tile_6/run_key[76] (run record Top closure).

* It forces unknowns on the tile outputs and on the tile state listed above,
  and not on every tile flop. The supply ramp itself is not modelled.

4.3 Sign-off of the tiles_off mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tiles_off mode times the top with the clamps set and scan_en at 0. Its
slack items in the top sign-off runs of both grades are listed below, in ps.
Every item passes, and the mode's clock, electrical, constraint and crossing
items pass as well.

================  =======  =======  =======  =======  ===================================================
item              SS 800   SS 900   TT 900   FF 900   worst path at SS, 900 MHz
================  =======  =======  =======  =======  ===================================================
setup             +144.6   +52.1    +198.9   +270.8   bist_start to the memory test's state register
output setup      +173.4   +121.7   +221.4   +267.1   a write data register to scan_out[165]
hold              +50.1    +50.1    +30.2    +16.4    a read data register's scan path
output hold       +120.9   +120.9   +78.5    +53.9    scan_out[131]
recovery          +869.1   +869.1   +902.5   +924.7   fab_rst_n to its reset synchronizer
pulse width       +431.6   +396.1   +450.9   +457.9   a tile's clock pin
minimum period    +230.6   +91.6    +410.6   +576.0   u_tile_0/clk
================  =======  =======  =======  =======  ===================================================

The other tiles_off items of the same runs are listed below.

=====================  ==============================================================
item                   result
=====================  ==============================================================
clock tree             16,403 clock pins, worst clock slew 38.8 ps at TT (at most 60)
port skew              at most 18.0 ps on clk and 10.1 ps on fab_clk, at SS, in both
                       grades (at most 62.5 ps at 800 MHz and 55.6 ps at 900 MHz on
                       clk, 50 ps on fab_clk)
slew and capacitance   no pin over, worst slew 297.4 ps at SS (at most 320), worst
                       load 14.26 fF (at most 23.04)
constraints            every input and output delayed, every endpoint constrained
crossings              every path between clocks timed or bounded
=====================  ==============================================================

Every tiles_off figure above equals that of func in the same run, at each
corner, but output setup at 900 MHz. There func also times iso_en through the
clamps to scan_out[64], at +107.0 ps at SS, a path that the set clamps hold
constant in tiles_off.
