================
Top first route
================

The top ``mersin_srt`` was taken from placement through the clock trees,
global and detailed routing and fill to a merged GDS, and the routed layout was
given to sign-off's timing, electrical, clock, placement and routing checks.
The netlist is the synthesis that times the tiles through their slow view
(68,724 instances), and the tiles are the routed views of 26 cells a row
(49.25 x 123.12 um). The run is ``make top-route top-gds`` on 4 threads:
placement 30 s, clock trees and repair 23 s, routing 43 s (detailed routing
about 21 s of it) and the GDS merge 80 to 95 s.

1. Flow
-------

The stages below follow the floorplan and grid of the run record Top floorplan
and static drop estimate. Each saves its database, and the route stage also
writes final.def and final.v.

=======  ==============================================================  =======================
stage    steps                                                           database
=======  ==============================================================  =======================
place    a buffer on every port, timing and routability driven           3_place.odb
         placement at a density of 0.5, design repair, setup repair
cts      run buffer clock pins off the net, trees of clk and fab_clk     4_cts.odb
         balanced with the tiles' insertion delay through the tile
         clock gates, a buffer of its own for each macro clock pin
         beside the leaf of its nearest launching register, SDC read
         again on the built tree, setup and hold repair at the slow
         and fast corners (20 ps of hold in hand), detailed placement
route    global route, repair, a second full global route that must      5_groute.odb
         leave no gcell over capacity, a setup gate at 5% of the         final.odb
         period, fill, detailed route, supply connections, DEF and
         netlist, timing on extracted wires
gds      the DEF through the platform's layer map, with the kit's        final.gds
         cell layouts and the tile's GDS, macros as empty cells
=======  ==============================================================  =======================

Signals route on M2 to M7 and clocks on M4 to M7, so that M8 and M9 carry the
mesh alone. The macros' own 50 ps of hold on every input is met at both
corners by the delay cells that hold repair may use at the top.

2. Results
----------

The table gives the layout's own timing after each stage, with setup at the
slow corner and hold at the fast one. Placement is timed with ideal clocks and
the routed design on the router's extraction. Cells exclude macros, tiles, taps
and fill.

========================  =========  =========  ========  ========  =====  ======  ==========
stage                     setup ps   TNS ps     hold ps   overflow  DRC    cells   area um2
========================  =========  =========  ========  ========  =====  ======  ==========
place (ideal clocks)      +134.0     0          +2.1      n/a       n/a    78,206  10,293
cts, before repair        +74.3      0          -51.1     n/a       n/a    78,659  10,396
cts                       +11.9      0          +20.0     n/a       n/a    80,364  10,529
global route, first       -8.8       -8.8       -6.8      0         n/a    80,364  10,529
global route, repaired    +54.5      0          +5.9      0         n/a    80,412  10,560
detailed route            +72.6      0          +6.6      0         0      80,412  10,560
========================  =========  =========  ========  ========  =====  ======  ==========

The core clock's tree holds 426 buffers for 15,881 sinks, and fab_clk's 21 for
516. The tiles' views give their clock pins an insertion delay of 232 to
289 ps at the slow corner, and the tree is balanced with it: the tile clock
gates are reached about 320 ps before the last top register, and the top's
registers are delayed to stand level with the tiles' own. Sign-off reads their
mean arrival as 544 ps at the slow corner, against about 345 ps for the same
tree with the tiles as black boxes. That latency is the top's budget for the
tiles, and its 5% derates are what the port paths pay in hold cells. The
router's final congestion report on the repaired design reads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             1834255        269321           14.68%             0 /  0 /  0
    M3             2012126        364801           18.13%             0 /  0 /  0
    M4             1526781        370233           24.25%             0 /  0 /  0
    M5             1694788        142556            8.41%             0 /  0 /  0
    M6             1399093        292575           20.91%             0 /  0 /  0
    M7             1901686        187594            9.86%             0 /  0 /  0
    Total         10368729       1627080           15.69%             0 /  0 /  0

3. Causes and fixes
-------------------

**Buffers against crosstalk.** The router's repairs buffered every net into or
over the tiles against switching neighbours, which no limit of the project
asks for. Placement then held 22,001 buffers and global-route repair added
9,483 more. With that cure turned off in
the router's hook (``tools/``) placement holds 2,854 buffers, and the cells
after the tree fell from 92,414 to 75,918.

**Pins of the north tiles.** The first detailed route, started before the
overflow gate existed, ended with 165 violations, 154 of them along the north
tiles' pin edge (y 265.4 to 266 um). The core grid's M5 VDD straps ended
0.126 um below the tiles, so the router reached the tiles' M5 pins on M6 inside
their obstruction (77 shorts on M6, 40 spacing faults to VDD on M5). The south
tiles' straps ended 0.396 um off and showed none. A halo of 0.4 um on the
tiles' grid keeps the core straps over 1 um away, and no tile edge has a
violation since.

**Bus pin order.** The project's floorplan check found ``fab_in_data[0]`` at
x = 149.84 um above ``fab_out_data[0]`` at x = 178.32 um: the pins were ordered
by port handle, so that each bit ran along both strips between its two pins.
With the names sorted, every ``fab_out_`` pin stands straight below its
``fab_in_`` pin.

**Tile clock nets.** The tree builder gave the nets into the tiles' clock
pins a spaced rule, and at tile 7's pin such a net needed three tracks where
the tile's edge leaves two. The spaced rule now stays on the upper half of the
tree.

**Congestion.** With the above mended, global routing still left about 130
gcell edges one or two tracks over, first along the south strip and then at the
lane columns' mouths, the bank 0 macros' pin walls (read data leaves the
columns westward over bank 0 on M6, the one horizontal layer over a macro) and
the tiles' west corners. Each step below was judged at global route.

==================================================  ==============  ===============
change                                              first route     after repair
==================================================  ==============  ===============
crosstalk buffers off, tile halo, bus pin order     148             131 gcells
delay cells for hold                                130             125 gcells
routability driven placement, no hold padding       138             126 gcells
strips 23 to 26 um                                  146             125 gcells
placement density 0.6 to 0.5                        77              71 gcells
M6 held back 0.10 in place of 0.25                  2               2 gcells
scan output clamps into the tile guides             1               2 gcells
bus bands to the middle of the strips               2               5 gcells
M2 to M5 held back 0.15 in place of 0.25            0               2 gcells
20 ps hold in hand at the tree                      0               1 gcell
macro clocks beside their launching registers       0               0
macro rows 2.16 um off above and below              0               0
==================================================  ==============  ===============

The overflow column counts the total of the router's congestion report on the
first route and the gcells listed after repair. A density cap of 50% on the
lane columns was tried and made it far worse (268 on the first route, setup
-722 ps), since it pushed the lanes' cells into the strips, and was taken out.
The last line was needed after the new synthesis, whose placement left two
gcells over along the macros' top and bottom edges. The lower hold-back on M2
to M5 rests on detailed routing, which closed with no violation on every
route since.

**Hold cells.** At the first trees 4,798 hold buffers went in, and by global
route 5,999 stood in the top, 3,800 of them beside the stream ports. Their
input and output budgets count from the mean clock arrival, so the 5% derates
on about 0.5 ns of latency fall on the port paths: the skid registers behind
``s_axis_tdata`` missed hold by up to 74 ps before repair. The platform bars
the delay cells (HB1xp67 to HB4xp67) with every xp cell. Freed for hold repair alone they cut the count to 2,699, and 1,680 in
the last run. Hold repair on global routes also padded 2,091 ends that met
narrowly, with 3,405 buffers at the lanes' mouths; its margin is now just under
zero, so it mends only the ends that fail.

**Macro clock pins.** Hung on the leaf of the nearest register, a macro could
be clocked 80 ps after the registers that write it (bank 1 of lane 1 at
382.7 ps against 302.9 ps at the fast corner, hold -9.5 ps at global route).
A leaf chosen by vote over the launching registers took the memory test's
registers, which write all six macros, and put hold at -429 ps. The nearest
launching register's leaf serves. Sign-off then found clock slews of 87.2 ps at
the typical corner on 86 register pins (limit 60 ps): lanes 0 and 2 had both
their macros on one leaf, and a macro clock pin loads 25 fF, as much as fifty
registers. Each macro now has its own copy of that leaf's buffer on the same
parent net.

**Port buffers.** Sign-off's electrical check failed 634 ports that met logic
with no buffer between. Placement now buffers every port first.

4. Sign-off
-----------

Both partial runs used ``--only slack,electrical,clocks,placement,routing`` on
the routed DEF. The first ran on the layout before the last two fixes above,
the second on the final one.

========================  ==============================  ==============================
check                     first run (top_partial_1)       second run (top_partial_2)
========================  ==============================  ==============================
placement                 PASS, 4 of 4                    PASS, 4 of 4
slack                     PASS, 63 of 63                  PASS, 63 of 63
electrical                FAIL, port_buffers (634 ports)  PASS, 19 of 19
clocks                    FAIL, slew 87.2 ps at TT        PASS, 24 of 24
routing                   PASS, 6 of 6                    PASS, 6 of 6
setup slack (SS)          +101.9 ps                       +81.5 ps
hold slack (FF)           +1.5 ps                         +6.6 ps
clock latency, skew       485 ps, 51 ps                   544 ps, 22 ps
port skew                 39 ps                           12 ps
router violations         0                               0
run time                  44 min                          44 min
========================  ==============================  ==============================

The first run's failing lines read::

    fail port_buffers: 634 ports meet logic with no buffer or pad between: m_axis_tready, pmu_sleep_req, ...
    fail slew/func/TT: 87.216 ps (at most 60), u_in_align.tok_payload[199]$_DFFE_PP_/CLK; 86 of 16389 pins over

The second run closes with::

    PASS  clocks       24 of 24 items passed, 2644 s
    figures: ... cell_area_um2=10560 wire_length_um=9.3179e+05 period_ns=1.25 setup_slack_ns=0.08147 hold_slack_ns=0.006585
    SIGNOFF PARTIAL mersin_srt (not signed off): 5 passed; not run: ...

Its worst clock-pin slew at the typical corner is 39.9 ps. Setup reads 81.5 ps
in the functional and tiles-off modes at the slow corner and 890 ps in shift,
and the worst hold, 6.6 ps, lies at the fast corner. The worst setup path runs
from the port ``m_axis_tready`` (500 ps outside) to the packer's entry
registers (``u_out_pack.g_entry[1].data[313]`` and its neighbours).

The early run on the placed DEF (``make top-early``, 4 min) gave SIGNOFF
PARTIAL, with lock, placement (taps, all 78,206 cells on a row), exceptions,
constrained and sdc passing over 59,419 timed endpoints.

5. Not checked
--------------

A whole sign-off run (build/so/mersin_srt) was made on the layout of the
first partial run, before its last two fixes. It passed 26 checks (drc, lvs,
grid, ir, power, macros, crossings, bench, gatesim, equiv, rtl, mutants,
coverage, slack and levels among them) and failed size (68,443 cells against
54,000), structure (the top's 50 scan ports unconnected), clocks and
electrical (both mended since) and the record. Its drop read 1.02% on VDD,
0.13% on VDD_SORT and 0.90% on VSS. No whole run was made on the final
layout, so drc, lvs, grid, ir, power and crossings are unchecked on it. The GDS holds
the run buffer macros as empty cells, since the kit has no layout of them.
Paths that touch the macros are estimates, since the kit gives them a typical
view only, and the tiles are timed by their Liberty views, not flat. The top
carries no scan flops or chains yet. The placed design holds 78,206 cells
against the ceiling of 54,000 (1.5 times the 36,000 of the top's limits), which the synthesis already
exceeds (68,724 instances). Synthesis estimates its worst path at -280 ps
before any repair, from ``u_merge.g_leaf[5].main_key[3]`` to
``u_merge.g_leaf[5].skid_empty`` through 26 cells, two of them driving 147 and
92 loads. Placement meets it without an RTL change. The synthesis rule reruns
on a change of the RTL or the constraints but not of the tile's slow view,
so the top was synthesized again by hand once the routed views came. The
router's own estimate still puts its tightest area at 117% of what detailed
routing can fill, over bank 0 of lane 0 beside its read data pins, although
detailed routing closed there.
