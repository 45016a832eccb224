=================
First tile route
=================

The sort tile was taken from its synthesized netlist (18,478 cells, 26 cells a
row) to a routed GDS and its views with ``make tile THREADS=4``, and signed off
twice with ``signoff run signoff/srt_tile.toml -j 4``. The first sign-off run
(build/so/tile_full) found two ports without a buffer. The second
(build/so/tile_full2) ran on the layout with that fixed, and every check passed
except the record of its figures.

1. Flow
-------

Placement is followed by three stages, each a script under flow/tile. The
clock tree is built with BUFx12f cells, clock wires estimated as M5 and a skew
limit of 25 ps. The constraints are then read again against the tree, and
setup and hold are repaired with the slow and fast corners loaded together.
scan_en is left free after the tree, so that hold repair also covers the shift
paths from scan_in and along the chains. Global routing keeps a quarter of each
layer for the detailed router. Repair on global routes is followed by detailed
routing on four threads, fill and the stage checks. The GDS is streamed by
KLayout, and each timing view is written in a session with its one corner.

The stage times of the second build are listed below.

==============  =======
stage           seconds
==============  =======
placement       9
clock tree      14
route           17
GDS             3
three views     9
sign-off run    2,050
==============  =======

2. Stage results
----------------

The table gives each stage of the second build. Slacks are in ps, setup and
hold, at the slow (SS) and fast (FF) corners. The placement row is read on
estimated wires with the functional case analysis, and the last row is the
sign-off run's own extraction (build/so/tile_full2).

====================  ========  =======  =======  =======  ========  =====  ======  ======
stage                 SS setup  SS TNS   SS hold  FF hold  overflow  DRC    cells   util.
====================  ========  =======  =======  =======  ========  =====  ======  ======
placement             +118.1    0        +17.6    +1.7     .         .      19,986  58.0%
clock tree            +39.1     0        +27.3    +10.0    .         .      20,513  59.8%
global route          +28.6     0        +18.7    +2.4     0         .      20,513  59.8%
after repair          +34.1     0        +30.0    +11.2    0         .      20,786  60.2%
routed, extracted     +47.7     0        +27.8    +10.2    0         0      20,786  60.2%
sign-off              +52.2     0        +29.8    +9.7     .         0      20,786  60.2%
====================  ========  =======  =======  =======  ========  =====  ======  ======

Fast-corner setup slack stays above +240 ps at every stage. Cell counts leave
out the 1,136 taps and the 24,543 fill and decap cells. Global routing used
38.7% of the resources of M2 to M5, with no overflow on any layer::

    M3              161231         75274           46.69%             0 /  0 /  0
    Total           494862        191382           38.67%             0 /  0 /  0

At the tree, scan_en had no sized buffer tree, since placement holds it at 0.
Setup repair with it free began at -381 ps on the SE pins of the cell clock
gates and closed at +36 ps with 1,685 cells resized. Hold repair added 323
cells after the tree and 273 on global routes. Of these 596 cells, 295 drive
an SI pin directly, 160 drive another hold cell and 56 drive a D pin.

The worst setup path is the clock gate enable of a cell, from run_ready
through its port buffer and five gates to
``g_row[1].u_row.g_cell[3].u_cell_gate.u_icg/ENA`` (+47.7 ps at SS, routed).
The insertion path runs from ``compare_key[75]`` through 17 levels to
``g_row[0].u_row.g_cell[2].cell_key[17]`` (+138.3 ps). The sign-off run read
a clock latency of 242 ps at SS, 9.9 ps of skew and 5.7 ps of port skew, a
clock slew of 25.7 ps at typical, 2.20 mW in the workload and 0.071% of static
drop from the M6 pins. In the layout picture (doc/tile_layout.png) about the
northmost 6 um of rows hold only fill, because placement draws the logic
toward the pins on the south edge.

3. Sign-off
-----------

The first run ended with three failed checks::

    FAIL  electrical   12 of 13 items passed, 424 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: key_valid, run_ready
    FAIL  gatesim      0 of 24 items passed, 1535 s
    ERROR record       0 of 1 items passed, 0 s

Synthesis had connected key_valid and run_ready straight to NAND gates, and
no stage of the layout added a buffer. The placement stage now runs
``buffer_ports -inputs`` ahead of design repair, so that every input has a cell
of its own. Every gate-level run had failed at the second fab_clk edge of the
top's bus pipeline (fab_out_valid high in fab reset), outside the tile. The
second run used the testbench as changed since, and all 24 runs passed. The
record check fails because runs/signoff.csv has no row for the tile yet.

The fix changed the figures of the sign-off runs as follows.

========================  ============  ============
figure                    tile_full     tile_full2
========================  ============  ============
electrical                fail (2)      pass
gatesim                   fail (24)     pass
setup slack, SS           +53.7 ps      +52.2 ps
hold slack, FF            +9.2 ps       +9.7 ps
cell area                 3,572.1 um2   3,569.4 um2
wire length               129,882 um    130,604 um
power                     2.209 mW      2.201 mW
DRC markers judged        0             0
verdict                   FAIL          FAIL (record)
========================  ============  ============

4. Not checked
--------------

A third whole run with ``--record`` (build/so/srt_tile, commit 12a007b)
wrote runs/signoff.csv and ended with SIGNOFF PASS, every figure equal to the
second run's. Flat
timing of the tile inside the top, with both netlists and parasitics, was not
run, so the tile's +9.7 ps of hold at FF is not yet held against the top's
tree. The routed tile fills 60.2% of its core against the 58% of the
floorplan, because the tree and hold repair add 3.0% of cell area after
placement. The kit has no antenna rules, so none were checked. The scan shift
simulation through every chain is not part of this run.
