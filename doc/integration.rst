============================
Mersin-SRT integration notes
============================

1. Block
--------

Mersin-SRT is handed to the chip as one hard block, mersin_srt, with the eight
sort tiles (srt_tile) and the six run buffer macros (fakeram7_256x256) placed
inside it. The block is 303.534 x 406.35 um in the top's whole sign-off runs
(build/so/mersin_srt and build/so/mersin_srt_900, layout of commit 3e048e7). Its 2,054 signal pins lie on
the edges given in the Mersin-SRT specification, section 15.4. Signal routing
stays on M1 to M7, and the power grid reaches up to M9. The ports and their
protocols are given in the Mersin-SRT specification, section 3, and in the
Mersin-SRT interface.

The tiles stand in two rows at the east end of their bands, R0 in the north
row and mirrored in the south row, so that their pins face the spine. In the
layout of commit 3e048e7 both rows start at x = 66.72 um (u_tile_0 and
u_tile_4), and the tiles follow at a pitch of 61.248 um. A tile's 220 signal
pins lie on M5 along its spine-facing edge. Its key pins start 4 um from the
west corner of that edge (key_data[0] at x = 4.032 um in the tile's LEF view
of the same build), because the top's wires from the west end pass that
corner on their way into the spine.

Figures in these notes are design values of the specification unless a run
is named beside them. Measured results of the static drop and of the
power-off simulation are given in the Mersin-SRT static drop and power-off
results.

2. Supplies and bumps
---------------------

2.1 Supplies
~~~~~~~~~~~~

The block takes three supplies, listed below. VDD_SORT feeds the tiles alone
and is switched by the chip while the unit sleeps (section 3). The die has no
power switches and no level shifters, since both supplies are 0.7 V and share
VSS. The currents are the power of the top's whole sign-off run of each grade
(release 1.3, make signoff of commit 25e0dc6) at the TT corner divided by
0.7 V, with each tile at the power of its own run of that grade (2.532 mW
at 800 MHz, 2.844 mW at 900 MHz). The macros count 10 mW each at 800 MHz
and 11.25 mW at 900 MHz, so the power is an estimate (section 10).

========  =======  ================  =====  ============  =====================  =====================
net       voltage  state             bumps  feed points   current at peak,       current at peak,
                                                          800 MHz                900 MHz
========  =======  ================  =====  ============  =====================  =====================
VDD       0.7 V    always on         11     90            156 mA (109.2 mW)      175 mA (122.2 mW)
VDD_SORT  0.7 V    off while asleep  10     78            29 mA (20.3 mW)        33 mA (22.8 mW)
VSS       0 V      always on         21     168           185 mA (129.4 mW)      207 mA (144.9 mW)
========  =======  ================  =====  ============  =====================  =====================

2.2 Bump array
~~~~~~~~~~~~~~

The bumps form an array of six columns and seven rows at a pitch of 50 um,
with pads of 16 um, centred on the spine. The columns stand at x = 26.767,
76.767, 126.767, 176.767, 226.767 and 276.767 um. The supply of each bump is
listed below by row, from north to south and, within a row, from west to east.

====  =========  ===============  =================================================
row   y (um)     over             bumps, west to east
====  =========  ===============  =================================================
B6    353.175    north tile band  VDD, VSS, VDD_SORT, VSS, VDD_SORT, VSS
B5    303.175    north tile band  VSS, VDD_SORT, VSS, VDD_SORT, VSS, VDD_SORT
B4    253.175    spine            VDD, VSS, VDD, VSS, VDD, VSS
B3    203.175    spine            VSS, VDD, VSS, VDD, VSS, VDD
B2    153.175    spine            VDD, VSS, VDD, VSS, VDD, VSS
B1    103.175    south tile band  VSS, VDD_SORT, VSS, VDD_SORT, VSS, VDD_SORT
B0    53.175     south tile band  VDD, VSS, VDD_SORT, VSS, VDD_SORT, VSS
====  =========  ===============  =================================================

The three spine rows carry VDD and VSS, because VDD feeds the six macros and
all top logic. The rows over the tile bands carry VDD_SORT and VSS, except the
west column, which lies over the free west end of each band and carries VDD or
VSS. Supply and ground alternate along each row and from row to row.

2.3 Grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~

The grid of the top ends in a mesh of M8 and M9 straps, 1.6 um wide at a
pair pitch of 6 um, over the whole die. Ground straps run unbroken. Power
straps are cut with a gap of 2 um where the supply changes, at the edges of
the spine and at the free west end of each tile band. The east-most M9 power
strap stays on VDD_SORT across the spine and joins the VDD_SORT meshes of the
two bands. Each tile is reached through M7 straps of 0.544 um at 8 um and V6
vias to its M6 grid pins.

The routed layout has neither bumps nor supply pins. Each bump feeds the M9
straps of its own net under its pad, at three points along each strap (the pad
centre and 4 um to either side), which gives 6 or 9 feed points a bump.
Sign-off takes these points as ideal sources. The files that hold the array and its
feed points are listed below.

===============================  ===============================================================
file                             content
===============================  ===============================================================
flow/top/bumps.csv               each bump with its name, centre, pad size and net
flow/top/bump_points.csv         each feed point on M9 with its bump and net
flow/top/power_sources.toml      the feed points by net, as the sign-off configuration reads them
flow/top/bumps.tcl               the script that writes the three files above from the floorplan
flow/top/grid.tcl                the supply nets, the M1 to M9 grid and the links to the tiles
===============================  ===============================================================

2.4 What the chip provides
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip must provide the following:

* bump pads at the positions and on the nets of flow/top/bumps.csv, each
  joined to the M9 straps of its net under the pad
* VDD and VSS, on at all times while the unit is in use
* VDD_SORT at 0.7 V, switched as section 3 gives and stable before the
  request falls
* its own drop from the supply to each feed point, which the drop figures of
  the block leave out

3. Sleep and wake
-----------------

3.1 Handshake
~~~~~~~~~~~~~

The chip's power controller switches VDD_SORT through a four-phase handshake
on pmu_sleep_req and pmu_sleep_ack. The request is asynchronous to clk and is
taken through a two-flop synchronizer. The acknowledge comes from a register
on clk. The events of one sleep and wake cycle are listed below in order, with
the times that the unit keeps and those that the chip must keep. Cycles are clk
cycles.

====  ============================================  ======  ==================================================================
step  event                                         by      time
====  ============================================  ======  ==================================================================
1     pmu_sleep_req rises                           chip    any time, asynchronous to clk
2     s_axis_tready falls                           unit    after the last beat of the open job, or within 6 cycles when no job is open
3     runs drain on m_axis                          unit    as m_axis_tready allows
4     clamps set, then tile reset asserted, then    unit    one clk cycle apart, once the unit is drained, s_axis_tready is 0 and no memory test runs or is requested
      tile clocks stopped
5     pmu_sleep_ack rises                           unit    within 16 cycles of stat_busy falling, of bist_start falling or of the end of the last memory test, whichever is latest
6     VDD_SORT switched off                         chip    only while pmu_sleep_req and pmu_sleep_ack are both 1
7     VDD_SORT on again and stable                  chip    before step 8, and the unit needs no minimum off time
8     pmu_sleep_req falls                           chip    not before step 5
9     tile clocks run with the tile reset asserted  unit    16 cycles
10    clamps released, then tile reset released     unit    in successive cycles
11    pmu_sleep_ack falls                           unit    at least 16 and at most 32 cycles after step 8
12    s_axis_tready may rise                        unit    from the cycle after step 11
====  ============================================  ======  ==================================================================

The sequence and its states are given in the Mersin-SRT specification,
sections 12.2 and 12.3, and the response at the ports in the Mersin-SRT
interface, section 6. A request is never withdrawn before its acknowledge. A
request that rises again before the acknowledge has fallen is served once the
wake sequence has ended. Every job whose first beat is taken before
s_axis_tready falls leaves on m_axis before pmu_sleep_ack rises. A memory test
started before pmu_sleep_ack rises holds it until the test has ended, and with
bist_start held at 1 the acknowledge waits until bist_start falls and the last
test has ended. A test started while the unit is asleep runs with
pmu_sleep_ack at 1.

3.2 Power-on and core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset state of the power controller is its isolated state, with the
clamps set, the tile reset asserted and the acknowledge low. After a settle
wait of 4 cycles it looks at the request. With the request at 0 it runs the wake
sequence, so VDD_SORT must then already be on and stable. With the request at
1 it goes to sleep and raises pmu_sleep_ack within 12 cycles of the end of the
reset when no memory test is started in that time, and otherwise once the
test has ended and bist_start is 0. A chip that brings VDD_SORT up after VDD
therefore holds the request at 1 through the core reset and drops it once
VDD_SORT is stable.

During a core reset and until the acknowledge returns after it,
pmu_sleep_ack is 0 even when the unit is asleep. The chip keeps VDD_SORT off
and the request high until then.

4. Resets
---------

rst_n and fab_rst_n are asserted asynchronously, and each is released
through a two-flop reset synchronizer. All flops outside the synchronizers
have a synchronous reset, so each clock must run while its reset is low. The
resets and their lengths are listed below (Mersin-SRT specification, section
4.2).

==========  =========  ==========================  ===================================================
reset       source     minimum length              after release
==========  =========  ==========================  ===================================================
rst_n       chip pin   4 clk cycles, clk running   s_axis_tready stays 0 for at least 20 clk cycles
                                                   and rises within 40 (request 0, no memory test)
fab_rst_n   chip pin   4 fab_clk cycles, fab_clk   words on fab_in at the first three fab_clk edges
                       running                     may be dropped
tile reset  internal   16 clk cycles, clocks       driven by the power controller in every wake
                       running                     sequence, never by the chip
==========  =========  ==========================  ===================================================

rst_n and fab_rst_n are independent, and the order in which they end is free.
rst_n leaves the bus running, and fab_rst_n leaves the core running.

5. Clocks and port budgets
--------------------------

5.1 Clocks
~~~~~~~~~~

The block has two clocks, asynchronous to each other, with no data crossing
between them. Shift mode runs both slowly. The core clock runs at 800 MHz or,
in the second speed grade, at 900 MHz (section 9.3). The clocks are listed
below with the mean clock arrival at the registers behind the ports, which
the port budgets of section 5.2 are counted from. The arrivals come from the
top's whole sign-off runs (layout of commit 3e048e7), and are the same in
both grades, since one layout serves both.

=======  ==================  =============  ============  ==========================
clock    period              uncertainty    mean arrival  drives
                             setup, hold    SS, TT, FF
=======  ==================  =============  ============  ==========================
clk      1.25 ns (800 MHz)   38 ps, 8 ps    539, 386,     core logic of top and tiles,
         1.111 ns (900 MHz)                 300 ps        the six macros
fab_clk  1.0 ns              30 ps, 8 ps    308, 227,     the 514 bus flops
                                            180 ps
shift    10 ns               38 ps, 8 ps    as above      scan shift on clk and fab_clk
=======  ==================  =============  ============  ==========================

The 800 MHz run reads a port skew of at most 18.0 ps on clk and 10.1 ps on
fab_clk at SS, against 62.5 ps and 50 ps. The 900 MHz run reads 18.0 ps on clk and 10.1 ps on fab_clk at SS
against 55.6 ps and 50 ps.

5.2 Port budgets
~~~~~~~~~~~~~~~~

The budgets below are the external delays of each mode, counted from the mean
clock arrival of section 5.1. Minimum external delays are 0 ps. Inputs are
driven by BUFx2_ASAP7_75t_R and outputs are loaded with 5 fF. The modes func
and tiles_off take the same budgets.

=========================  ===================  ===================  =============
ports                      func, tiles_off      func, tiles_off      shift
                           input delay          output delay         in and out
=========================  ===================  ===================  =============
all other ports (clk)      500 ps               625 ps               4.0 ns
fab_in, fab_out (fab_clk)  450 ps               450 ps               4.0 ns
scan 176, 177 (fab_clk)    500 ps               625 ps               4.0 ns
=========================  ===================  ===================  =============

The ports on clk are the two streams, pmu_sleep_ack, the memory test and
status ports, scan_en and scan chains 0 to 175.

The budgets are the same in both speed grades, since the neighbours'
clock-to-output and wires do not scale with the core clock. rst_n and
pmu_sleep_req are bounded to one core period (1,250 ps at 800 MHz and
1,111 ps at 900 MHz) and fab_rst_n to 1,000 ps, each from the pin to the
first flop of its synchronizer, with no hold check.
The modes are set by case analysis (Mersin-SRT specification, section 4.3).
Func holds scan_en at 0, shift holds it at 1, and tiles_off holds scan_en at
0 and sets the clamps.

6. Fabric bus
-------------

The neighbour's 256-bit bus crosses the block from the north edge to the
south edge on fab_clk and carries no data of the unit. fab_out_valid and
fab_out_data are fab_in_valid and fab_in_data delayed by exactly two fab_clk
cycles. The bus has no handshake and is not affected by rst_n, by the power
state or by the memory test. Its pins lie on M7 along the middle 80% of the
north edge (fab_in, fab_clk, fab_rst_n) and of the south edge (fab_out).

The crossing is listed below. The stage and cell counts come from
``make check-bus`` on the layout of commit 3e048e7.

===================================  ================================================
item                                 value
===================================  ================================================
register stages, north to south      2 (one in each interface strip), 257 flops each
neighbour's budget                   4 fabric cycles, of which the block takes 2
boundary cycles                      450 ps of the 1,000 ps period outside the block
                                     at fab_in and at fab_out, 520 ps inside
cells on the bus paths               2,639, of which 514 registers
cells by region                      spine 1,390, edge strips 583, channels 456,
                                     west ends of the bands 210
supply of every bus cell             VDD, so the bus runs while the tiles are off
===================================  ================================================

The bus flops form scan chains 176 and 177. While scan_en is 1 the bus
carries scan data and not the neighbour's words.

7. Scan
-------

scan_en, scan_in[177:0] and scan_out[177:0] serve 178 chains, listed below.
Each chain stays within one supply and one clock. The lengths are those of
the stitched layouts (Mersin-SRT specification, section 13).

==========  ==============  ========  ========  ==============  ==================
chains      index           clock     supply    count           flops a chain
==========  ==============  ========  ========  ==============  ==================
tile        16t + c         clk       VDD_SORT  16 a tile, 128  322 or 323
top         128 to 175      clk       VDD       48              319 to 337
bus         176, 177        fab_clk   VDD       2               257
==========  ==============  ========  ========  ==============  ==================

In the index, t is the tile (0 to 7) and c its chain (0 to 15). Shift is
timed with both clocks at 10 ns (100 MHz) and the shift budgets of section
5.2. The longest chain takes 337 shift cycles to load. The four flops of the
two reset synchronizers have no scan twin in the kit and lie on no chain.

scan_en selects the scan input of every scan flop and is the test enable of
every clock gate, in the top and in the tiles. It also opens the clamps of the
tiles' scan outputs, whose enable is the inverse of the isolation enable ORed
with scan_en. The clamps of all other tile outputs follow the isolation
enable alone. With the tiles off, scan_out[127:0] are therefore unknown in
shift, and the tile chains can be used only with VDD_SORT on. scan_en must be
0 in functional use.

The project has simulated shift alone, through all 178 chains of the routed
netlists of both levels. No capture pattern has been generated or simulated,
so capture timing and coverage are left to the chip's test flow.

8. Memory test
--------------

The memory test runs March C- on the six macros at once through its own
ports, listed below (Mersin-SRT interface, section 7).

=============  ===  ==================================================================
port           dir  function
=============  ===  ==================================================================
bist_start     in   start request, sampled on every clk edge
bist_done      out  test ended, 1 until the next accepted start
bist_fail      out  a read mismatched, valid while bist_done is 1
stat_err_bist  out  a start was refused because the unit was busy (sticky until rst_n or a status clear)
=============  ===  ==================================================================

A start in cycle c is accepted when no test runs and the unit is idle (no job
open, no beat in flight, no slot in use, the merge path and the packer empty)
in cycles c to c+2, which stat_busy shows as 0 in cycles c+1 to c+3. A beat
taken in cycle c or c+1 refuses it. The tiles may be on or off. s_axis_tready
is 0 from cycle c+2 until the test ends, bist_done falls within 3 clk cycles
and rises again within 3,000 clk cycles.
The test itself takes about 2,600 cycles (Mersin-SRT specification, section
14), and it overwrites every slot of the run buffer. The testbench's bist run
passes on the RTL and in every gate-level run of the synthesized and the final
netlist of the top's whole sign-off runs (layout of commit 3e048e7). In those
runs the test ends 2,566 cycles after its start, both with the tiles on and
with them off. The same runs plant a stuck bit in the macro model, which the
testbench catches (first in its backpressure run), and in the bist run of
that fault the test ends with bist_fail at 1.

9. Hand-off views
-----------------

9.1 Views
~~~~~~~~~

``make views`` collects or writes the views of each level into
``build/views/<level>/``, where the level is mersin_srt or srt_tile. The views
are listed below by kind, with the mode and the corner (slow, typical, fast)
in the names that carry them. The tile's views take the modes func and shift,
and the top's func, shift and tiles_off. In the build of commit 3e048e7 the
target wrote 20 files for the tile and 33 for the top, with the names below.

=================  ======================================  ==============================================
view               names                                   content
=================  ======================================  ==============================================
GDS                ``srt_tile.gds``, ``mersin_srt.gds``    the top merged with the tile's GDS, and the
                                                           six macros as empty cells (the kit has no
                                                           layout for them)
LEF abstract       ``srt_tile.lef``, ``mersin_srt.lef``    signal pins by side and layer, obstructions
                                                           and the supply pins
Liberty            ``srt_tile_<corner>.lib``,              timing model of the tile at each corner, and
                   ``mersin_srt_<mode>_<corner>.lib``      of the top at each mode and corner
Verilog netlist    ``<level>.v``, ``<level>.pg.v``         final netlist, without and with supply pins
SPEF               ``<level>.spef``                        parasitics of the final routing
SDC                ``<level>_<grade>_<mode>_<corner>``     constraints of each speed grade (800 or 900),
                   ``.sdc``                                mode and corner, with the port delays as
                                                           numbers against the clock edges at the ports
UPF                ``mersin_srt.upf``                      power domains, supply states and clamps
=================  ======================================  ==============================================

Two text files stand beside the level folders. ``manifest.txt`` lists every
view with its size and SHA-256 and the inputs that they were made from, and
``modes.txt`` lists the arcs in which the top's timing models of two modes
differ at each corner.

The SDC of the repository reads a helper of the sign-off command to count the
budgets from the mean clock arrival. The SDC among the views holds the same
budgets as numbers, so that a timer outside the project reads them as they
are.

9.2 Corners
~~~~~~~~~~~

Each Liberty view serves one corner of the kit, as listed below. One
extraction serves every corner, since the kit gives one set of RC rules.

========  ======  =======  =====  ========================================
view      corner  voltage  temp.  used for
========  ======  =======  =====  ========================================
slow      SS      0.63 V   100 C  setup at 800 or 900 MHz and 1 GHz
typical   TT      0.70 V   25 C   power, static drop and clock slew
fast      FF      0.77 V   0 C    hold
========  ======  =======  =====  ========================================

All paths are timed with 5% early and late derates. The macros take 10%,
since their single timing view stands for every corner (section 10).

9.3 Speed grades
~~~~~~~~~~~~~~~~

One layout serves both speed grades (Mersin-SRT specification, section 19),
so every view but the SDC serves both. The GDS, LEF abstracts, netlists and
SPEF are one set. The Liberty views hold arcs alone, which the clock's period
does not move, so one view of each mode and corner serves both grades. The
SDC differs in the core clock's period and in the bound on rst_n and
pmu_sleep_req, and is written for each grade. The views and the constraints
of the repository serve the grades as below.

================================  ===================================  ===================================
item                              800 MHz                              900 MHz
================================  ===================================  ===================================
GDS, LEF, netlists, SPEF, UPF     one set for both grades              one set for both grades
Liberty of the top and the tile   one view a mode and corner           the same views
numeric SDC of the views          ``<level>_800_<mode>_<corner>.sdc``  ``<level>_900_<mode>_<corner>.sdc``
SDC of the repository             ``constraints/*_<mode>.sdc``,        the same files with the variable
                                  grade 800 (the default)              grade set to 900
sign-off configurations           ``signoff/srt_tile.toml``,           ``signoff/srt_tile_900.toml``,
                                  ``signoff/mersin_srt.toml``          ``signoff/mersin_srt_900.toml``
================================  ===================================  ===================================

``make check-model`` times every port of the top with each Liberty view
against the routed netlist, under the numeric SDC of each grade.

10. Estimates
-------------

The kit's fakeram7_256x256 has a typical view only, and no layout. The
figures below rest on that view and are therefore estimates.

================================  ===========================================================
figure                            what is estimated
================================  ===========================================================
timing of paths at a macro pin    the typical view stands in at SS and FF, with a derate of 10%
                                  in place of 5%, and the macros' 50 ps hold at all corners
power of the top                  each macro counts with the 10 mW (11.25 mW at 900 MHz) that
                                  the sign-off configuration sets, added to what its typical
                                  view gives at the workload's activity
static drop on VDD and VSS        rests on that power, 74.0 mW of the 109.2 mW on VDD at
                                  800 MHz and 83.2 mW of the 122.2 mW at 900 MHz
currents of section 2.1           rest on the same power
DRC and LVS of the top            the macros are taken as their LEF pins
================================  ===========================================================

The power figures come from the top's whole sign-off runs of release 1.3
(make signoff of commit 25e0dc6). Their power is read at the TT corner from the activity of the
testbench's workload run at each grade's period, without cell delays, so
glitch power is left out.

11. Status clear in release 1.2
-------------------------------

Release 1.2 makes the configuration beat with tdata[3:0] = 15 a status clear
(Mersin-SRT interface, section 3). Software sees the changes below.

==========================================  ==================================  ==================================
case                                        up to release 1.1                   from release 1.2
==========================================  ==================================  ==================================
configuration beat with count 15            illegal, sets stat_err_count        clears the four sticky flags
configuration beat with count 0, 9 to 14    illegal, sets stat_err_count        unchanged
sticky flags cleared by                     rst_n alone                         rst_n or a status clear
tile count after a count of 15              kept                                kept
run and job at a count of 15                run closed, job ended               unchanged
==========================================  ==================================  ==================================

A driver that sent count 15 to provoke stat_err_count, for example in a
self-test, now clears the flags instead and must use a count of 0 or 9 to 14.
A driver that clears the flags should send the clear when the unit is idle,
offer no further beat and no bist_start until stat_busy reads 0 two clk
cycles or more after the clear was taken, and then read the flags. Errors of the beats before the clear are then
cleared and none raised after it is lost. A drop by a beat that follows the
clear at once, or a start refused in the two cycles after it, would be
cleared with the rest (Mersin-SRT specification, section 20.3). The
configuration beat's other bits stay ignored, so drivers may fill them
freely. The clear needs no new port, register or timing arc at the ports, so
the views of sections 9.1 to 9.3 keep their pins and port arcs.

Release 1.2 made the clear in metal only on the layout of its base with spare
cells. From release 1.3 the clear is part of the RTL of the base, and the top
is laid out again with it, so no spare carries it. The top's 1,088 spare
gates and flops and each tile's 288 stay free for later metal-only changes.
Their inputs are tied low through their groups' ties and their outputs are
open, so they draw leakage alone. A chip-level flow must keep them, with
their ``spare_`` names, and must not put them on scan chains.

12. Clock gates in release 1.3
------------------------------

Release 1.3 clocks 45 banks of the top, 8,329 flops in all, through clock
gates of the kit (specification, section 21). The ports, the port budgets and
the timing arcs at the ports are unchanged, so the views of sections 9.1 to
9.3 keep their pins. Each gate takes scan_en on its test enable, so every
flop shifts while scan_en is 1, and the top keeps its 48 chains on clk and
two on fab_clk, of at most 339 flops. The gates and the trees below them are internal to the
top's netlist and need no constraint at chip level.

The top's power at the peak workload is listed below, with release 1.2's in
parentheses.

==========================  ==================  ==================
figure                      800 MHz             900 MHz
==========================  ==================  ==================
power of the block          128.91 mW (140.35)  144.35 mW (157.19)
top's own cells             34.63 mW (46.06)    38.42 mW (51.25)
==========================  ==================  ==================

13. Open items
--------------

The four whole sign-off runs of release 1.3, in one make signoff of commit
0ea3319 from a fresh clone, end with SIGNOFF PASS, and the project's own
checks of the same layout pass, check-model among them with 4.994 ps of its
5 ps at fab_in_data[242]. The release bars of the four configurations,
run by make release from the same build folder, pass. The items below stay
weak after those runs and the project's own checks of the same layout.

==========================================  ==============================================================
item                                        state
==========================================  ==============================================================
reset synchronizer flops                    four, off the scan chains
mutant survivors                            three in the top's runs (the memory test's fail_seen, the
                                            packer's needs_next, a clamp's scan_en), 29 of 30 caught
                                            and 18 of 20 in control, in both grades
timing model of the top                     within check-model's 5 ps by 0.006 ps at fab_in_data[242]
                                            (setup, fall, fast corner), where the model's lumped pin
                                            load stands for the bus input's extracted wire
DRC                                         the deck ran on 255 of the top's 1,271 windows and on a
                                            sample of the tile's
LVS                                         the kit has no LVS deck, so metal and vias were traced to
                                            the cells' pins and no device was extracted
capture of scan patterns                    neither generated nor simulated (section 7)
run buffer macros                           typical view only, no layout (section 10)
==========================================  ==============================================================
