============================================
Mersin-SRT static drop and power-off results
============================================

1. Runs
-------

Both results rest on the whole sign-off runs of each level in each speed
grade and on the project's own power-off simulation. The runs are listed
below, and every figure of this document names its run by the name in the
first column. A new run replaces its row here and the figures that cite it.
The figures and drop maps below are those of release 1.3, the layout of
commit 0ea3319 with the top's clock gates, from a clean build of that
commit.

=====================  ==================================  ==========================  =====================================
run                    made by                             design                      result
=====================  ==================================  ==========================  =====================================
top sign-off           whole sign-off run of mersin_srt,   layout of commit 0ea3319    SIGNOFF PASS, ir check passes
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
power-off run          ``make verify-power-off`` into      RTL of commit 8a2c73b,      POWER OFF PASS
                       build/verify/power_off              work tree at 0ea3319
drop maps              ``make drop-maps`` on the four      as above                    ten pictures in section 3.5
                       sign-off runs
clamp check            ``make check-tile-outputs``,        layout of commit 0ea3319    PASS (872 of 872 outputs clamped as specified)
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
top cells                   VDD       34.6 mW        38.4 mW        top sign-off
six macros, typical view    VDD       14.0 mW        15.7 mW        top sign-off
six macros, set power       VDD       60.0 mW        67.5 mW        configuration
total on VDD                VDD       108.7 mW       121.6 mW       sum
eight tiles                 VDD_SORT  20.3 mW        22.8 mW        tile sign-off
                                      (2.532 each)   (2.844 each)
total on VSS                VSS       128.9 mW       144.3 mW       top sign-off
==========================  ========  =============  =============  ==================

At 800 MHz the top's cells split into 4.3 mW of clock tree, 13.2 mW of
sequential and 17.1 mW of combinational power, and at 900 MHz into 4.8 mW,
14.7 mW and 18.9 mW (top sign-off runs). A tile's 2.532 mW at 800 MHz splits
into 1.16 mW internal, 1.35 mW switching and 0.015 mW leakage power, of which
0.60 mW is its clock tree, and its 2.844 mW at 900 MHz into 1.31 mW, 1.52 mW
and 0.015 mW, with 0.67 mW of clock tree (tile sign-off runs). From 800 to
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
800    VDD       1.121% (7.85 mV)   none               1.121% (7.85 mV)   2.4%
800    VDD_SORT  0.146% (1.02 mV)   0.058% (0.403 mV)  0.204% (1.43 mV)   2.4%
800    VSS       1.053% (7.37 mV)   0.088% (0.619 mV)  1.141% (7.99 mV)   2.4%
900    VDD       1.258% (8.81 mV)   none               1.258% (8.81 mV)   2.4%
900    VDD_SORT  0.165% (1.15 mV)   0.065% (0.454 mV)  0.229% (1.61 mV)   2.4%
900    VSS       1.182% (8.27 mV)   0.099% (0.696 mV)  1.281% (8.97 mV)   2.4%
=====  ========  =================  =================  =================  ======

Every supply is within its level's share and within the sum in both grades.
The worst, VSS at 900 MHz, uses 53% of the 2.4%. The drop sum printed, for
the 900 MHz grade::

    ir: mersin_srt_900 at 144.3 mW on the run test=workload, mode func, corner TT
    ir: srt_tile_900 at 2.844 mW on the run test=workload, mode func, corner TT
    ir: limit 2.40 % at the workload's power (3 % at 1.25 times peak)
       net       mersin_srt_900 srt_tile_900         sum
       VDD             1.258       0.000       1.258
       VDD_SORT        0.165       0.065       0.229
       VSS             1.182       0.099       1.281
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
800    VDD       1.402% (9.81 mV)   none               1.402% (9.81 mV)   3.0%
800    VDD_SORT  0.183% (1.28 mV)   0.072% (0.504 mV)  0.255% (1.79 mV)   3.0%
800    VSS       1.316% (9.21 mV)   0.111% (0.774 mV)  1.427% (9.99 mV)   3.0%
900    VDD       1.573% (11.01 mV)  none               1.573% (11.01 mV)  3.0%
900    VDD_SORT  0.206% (1.44 mV)   0.081% (0.568 mV)  0.287% (2.01 mV)   3.0%
900    VSS       1.478% (10.34 mV)  0.124% (0.870 mV)  1.602% (11.21 mV)  3.0%
=====  ========  =================  =================  =================  ======

3.4 Worst nodes
~~~~~~~~~~~~~~~

The node of the worst drop on each supply is listed below. It is the same
node in both grades, but for VSS in the top. There the macros of bank 1,
lanes 1 and 2, lie within 0.002 mV of each other and change places between
the grades.

=====  ========  ===================================  =================  ==================
level  supply    worst node                           at (um)            run
=====  ========  ===================================  =================  ==================
top    VDD       u_run_buffer.u_bank1_lane0.u_macro   109.875, 203.136   top sign-off
top    VDD_SORT  u_tile_1                             152.592, 332.42    top sign-off
top    VSS       u_run_buffer.u_bank1_lane1.u_macro   196.375, 203.136   top sign-off
top    VSS       u_run_buffer.u_bank1_lane2.u_macro   282.875, 203.136   top sign-off 900
tile   VDD_SORT  clkbuf_1_0__f_clk                    23.706, 59.4       tile sign-off
tile   VSS       clkbuf_1_0__f_clk                    23.706, 59.67      tile sign-off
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

   VDD in the top (top sign-off, 800 MHz, layout of commit 0ea3319). The drop
   is largest at the run buffer macros of the spine. The worst node
   (7.85 mV) is the macro of bank 1, lane 0, and the macro of bank 0, lane 1
   beside it follows at 7.73 mV. Among the cells, the drop is largest beside
   the spine-facing corner of u_tile_0 (7.22 mV at clkbuf_leaf_6_fab_clk) and
   along the north edge strip (6.80 mV), which takes VDD from the west end of
   its band and, through the channels, from the spine, since the M9 straps
   over the tile bands carry VDD_SORT.

.. figure:: drop_top_vss.png
   :width: 400

   VSS in the top (top sign-off, 800 MHz, layout of commit 0ea3319). The six
   macros and the cells at the west end of the spine (up to 6.03 mV) carry
   the largest drop. The worst is 7.37 mV at the macro of bank 1, lane 1,
   0.002 mV above that of bank 1, lane 2.

.. figure:: drop_top_vdd_sort.png
   :width: 400

   VDD_SORT in the top (top sign-off, 800 MHz, layout of commit 0ea3319), at
   the supply pins of each tile. The worst is 1.02 mV at u_tile_1.

.. figure:: drop_tile_vdd_sort.png
   :width: 240

   VDD_SORT in the tile (tile sign-off, 800 MHz, layout of commit 0ea3319).
   The worst node is a buffer of the tile's clock tree near the middle of the
   tile (0.403 mV at clkbuf_1_0__f_clk).

.. figure:: drop_tile_vss.png
   :width: 240

   VSS in the tile (tile sign-off, 800 MHz, layout of commit 0ea3319), with
   the worst drop (0.619 mV) at the same clock buffer, clkbuf_1_0__f_clk. The
   clock's root buffer beside the clk pin follows at 0.535 mV.

.. figure:: drop_top_900_vdd.png
   :width: 400

   VDD in the top (top sign-off 900, layout of commit 0ea3319). The pattern
   is that of 800 MHz, and the worst node (8.81 mV) is again the macro of
   bank 1, lane 0.

.. figure:: drop_top_900_vss.png
   :width: 400

   VSS in the top (top sign-off 900, layout of commit 0ea3319), with the
   worst drop (8.27 mV) at the macro of bank 1, lane 2, 0.001 mV above that
   of bank 1, lane 1.

.. figure:: drop_top_900_vdd_sort.png
   :width: 400

   VDD_SORT in the top (top sign-off 900, layout of commit 0ea3319). The
   worst is 1.15 mV at u_tile_1.

.. figure:: drop_tile_900_vdd_sort.png
   :width: 240

   VDD_SORT in the tile (tile sign-off 900, layout of commit 0ea3319), with
   the worst drop (0.454 mV) at clkbuf_1_0__f_clk.

.. figure:: drop_tile_900_vss.png
   :width: 240

   VSS in the tile (tile sign-off 900, layout of commit 0ea3319), with the
   worst drop (0.696 mV) at clkbuf_1_0__f_clk and 0.601 mV at clkbuf_0_clk.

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
simulated time                     not recorded
wall time of the make target       not recorded
result                             POWER OFF PASS
=================================  =============================================

The testbench prints no simulated time, and this build kept neither the
simulator's end time nor the wall time of the make target, so neither figure
is given for this run.

The simulation leaves the following unchecked:

* It runs the RTL and not the routed netlist, and it does not read the UPF.
  The clamps are checked in the layout instead by the clamp check, which
  passes on the layout of commit 0ea3319: each of the 872 tile outputs
  drives one AND clamp on VDD, outside the tiles. On an earlier layout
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
setup             +111.0   +43.9    +195.3   +279.0   m_axis_tready to u_out_pack.mf_ready
output setup      +210.1   +132.1   +226.5   +276.2   a data register of the packer's queue to scan_out[128]
hold              +36.7    +36.7    +29.5    +18.0    fab_in_data[179] to its register in the bus pipeline
output hold       +95.5    +95.5    +63.4    +44.1    scan_out[177]
recovery          +903.1   +903.1   +930.7   +945.5   fab_rst_n to its reset synchronizer
pulse width       +432.3   +391.8   +447.2   +464.4   a tile's clock pin
minimum period    +250.2   +111.2   +410.3   +577.4   u_tile_0/clk
================  =======  =======  =======  =======  ===================================================

The other tiles_off items of the same runs are listed below.

=====================  ==============================================================
item                   result
=====================  ==============================================================
clock tree             16,412 clock pins, worst clock slew 41.9 ps at TT (at most 60)
port skew              at most 16.9 ps on clk and 13.5 ps on fab_clk, at SS, in both
                       grades (at most 62.5 ps at 800 MHz and 55.6 ps at 900 MHz on
                       clk, 50 ps on fab_clk)
slew and capacitance   no pin over, worst slew 298.8 ps at SS (at most 320), worst
                       load 13.21 fF (at most 23.04)
constraints            every input and output delayed, every endpoint constrained
crossings              every path between clocks timed or bounded
=====================  ==============================================================

Every tiles_off figure above equals that of func in the same run, at each
corner, but output setup at 900 MHz. There func also times iso_en through the
clamps to scan_out[72], at +103.5 ps at SS, a path that the set clamps hold
constant in tiles_off.
