=========================
Speed grade of 900 MHz
=========================

This record takes the unit from release 1.0, signed off at 800 MHz, to one
layout that signs off at 800 and at 900 MHz (Mersin-SRT specification,
section 19). The release layouts were first timed at 1.111 ns, then synthesis
and layout were moved to 1.111 ns on the release outlines, and then the top's
ECO was moved to sign-off's extraction. No RTL changed. The trials ran with
``make`` on 4 threads in a build folder of their own, and were judged by
sign-off runs with ``--only timing`` on each configuration.

1. Release layouts at 1.111 ns
------------------------------

The configurations of the grade were run with ``--only timing`` on the
layouts of release 1.0 (commit f401fb4), runs base_tile_900 and base_top_900.
The tile missed by 0.7 ps and the top by 18.9 ps, as below.

=====  ==============================  ==================================================  ========
level  check                           worst path                                          slack
=====  ==============================  ==================================================  ========
tile   setup, func, SS                 run_ready to a cell's clock-gate enable (gating)    -0.7 ps
top    setup, func and tiles_off, SS   m_axis_tready to the packer's entry registers       -18.9 ps
                                       (31 endpoints, -157.8 ps in all)
top    min_period, func, SS            each tile's clock pin (tile view 1,118.4 ps)        -7.4 ps
top    hold, FF                        unchanged from 800 MHz                              +9.3 ps
=====  ==============================  ==================================================  ========

The tile's path starts 667 ps after the mean clock arrival at its flops and
ends at an ICGx5p33DC_ASAP7_75t_R, whose clock arrives 121 ps ahead of the
flops and whose setup is 120 ps::

    0.6670    0.9502 ^ input external delay
    0.0182    0.9733 ^ input1682/Y (BUFx6f_ASAP7_75t_SL)
    0.0173    0.9906 v remap1786/Y (OAI21x1_ASAP7_75t_L)
    0.0139    1.0045 ^ rebuffer598/Y (INVx2_ASAP7_75t_SL)
    0.0333    1.0377 ^ rebuffer1396/Y (BUFx6f_ASAP7_75t_L)
    0.0769    1.1146 ^ _19100_/Y (AO331x1_ASAP7_75t_R)
   -0.1203    1.1146   library setup time
             -0.0007   slack (VIOLATED)

The top's path goes through the HB1xp67 delay cell ``input15330`` (70 ps) on
the shared trunk behind the port, and its capture clock arrives 73 ps before
the port reference. The tile's timing view gave a minimum period of
1,118.4 ps, its longest internal path, so the top also failed the period
check at each tile's clock pin.

2. Synthesis and layout at 1.111 ns
-----------------------------------

The constraints of the flow moved to 1.111 ns (``FLOW_GRADE = 900``), and the
tile's boundary budget became 667 ps in both grades. The floorplans take the
release outlines as fixed inputs. The path lists of the tile and the stage
reports of the top now include the clock-gate enables. The router's repair
then closed both levels by drive strength and threshold voltage alone, at the
stages below (router's timer, ps, setup at slow and hold at fast).

=====  ==========================  ======  =====  ======================================
level  stage                       setup   hold   notes
=====  ==========================  ======  =====  ======================================
tile   synthesis                   .       .      18,502 instances (18,478 at 1.0), 1.9% SLVT
tile   placement                   +79.5   +17.8  58% utilization in the fixed outline
tile   clock tree and repair       +15.6   +15.0
tile   global route and repair     +15.4   +10.8
tile   routed, extracted           +27.0   +13.9  worst path the gating check, +27.0
top    synthesis                   .       .      68,980 instances (68,729 at 1.0), 1.8% SLVT
top    clock tree, before repair   +13.7   -38.6
top    global route and repair     +29.3   +4.7
top    routed                      +37.7   +10.6
=====  ==========================  ======  =====  ======================================

The top of this trial was synthesized against the tile view of release 1.0,
since the synthesis script then read the view from ``build/`` whatever the
build folder; its netlist had 1.8% SLVT. Sign-off with ``--only timing``
(runs t_tile_900 and t_top_900) read the following.

=====  =====================================  ========  =======
level  path                                   slack     before
=====  =====================================  ========  =======
tile   gating, run_ready to a clock-gate ENA  +31.4 ps  -0.7 ps
tile   insertion, inside the tile (view)      +91.6 ps  -7.4 ps
top    m_axis_tready to the packer            +53.9 ps  -18.9 ps
top    hold, FF                               +8.3 ps   +9.3 ps
=====  =====================================  ========  =======

The tile's gate enable now ends at an ICGx1_ASAP7_75t_R, whose setup is
65 ps, through SLVT gates (OA21x2, AO331x2). Its gate clock still arrives
172 ps ahead of the flops, so the clock gate's setup and the enable's two
levels of logic are what the path keeps. The tile's view now gives a minimum
period of 1,019.4 ps. In the top, the port's input buffer is a BUFx6f SLVT in
place of the delay cell, the trunk is a chain of SLVT inverters, and the
hold delay stands on the short branch at each entry register (``hold21983``
at the worst), as the grade's first closure item asked. The capture clocks
still arrive 65 ps before the port reference, within the port skew bar. Hold
in the top fell to 8.3 ps, under the 10 ps aimed at.

3. Hold on sign-off's extraction
--------------------------------

The ECO repaired hold to 10 ps on the router's own extraction, which read the
release top's fast-corner hold at +15.7 ps where sign-off read +9.3 ps. The
same routed top was timed by the router on three extractions (the excerpt is
in the tools folder), as below.

=======================================================  ===========  ==========
extraction of the release 1.0 top                        setup (SS)   hold (FF)
=======================================================  ===========  ==========
router's own                                             +110.4       +15.7
router's own, with sign-off's cut resistances            +110.4       +15.7
open tool, with sign-off's cut resistances, per corner   +119.8       +9.2
sign-off                                                 +120.1       +9.3
=======================================================  ===========  ==========

The open tool now extracts the routed DEF (``flow/top/extract.tcl``), and the
ECO reads that SPEF for each corner. On the 900 MHz layout the ECO then read
+8.4 ps before its repair (sign-off +8.3 ps), added or resized 317 cells, and
the final report on the open tool's extraction of the final DEF read +13.2 ps,
which sign-off matched within 0.1 ps (run t2_top_900, +13.1 ps). The tile had
no such gap: its router read +13.9 ps and sign-off +14.0 ps. Flat timing of
that layout read +13.2 ps of hold in every mode at FF in both grades, and
+43.4 ps of setup at 900 MHz in the functional mode at SS.

==========================================  ==================  ==================
hold at FF                                  before (1.0)        after (900 MHz)
==========================================  ==================  ==================
top, the ECO's own view                     +15.7 ps            +13.2 ps
top, sign-off                               +9.3 ps             +13.1 ps
gap                                         6.4 ps              0.1 ps
tile, router against sign-off               .                   +13.9 / +14.0 ps
==========================================  ==================  ==================

4. The top from a clean build
-----------------------------

The first ``make signoff`` from a fresh clone (commit 1698419) synthesized
the top against the new tile's view, as it should, and stopped in the route
stage on one gcell edge over capacity. The netlist had 68,658 instances with
1.0% SLVT, against 68,980 with 1.8% in the trial above, and the layout lost
much more on the way, as below (router's timer, ps).

==========================  ==============  ==============  ==============
stage                       old view        clean build     clean build,
                                                            derate 1.10
==========================  ==============  ==============  ==============
synthesis                   68,980, 1.8%    68,658, 1.0%    70,209, 1.1%
                            SLVT            SLVT            SLVT
clock tree, before repair   +13.7           -103.0          +12.4
clock tree, repaired        +18.4           +5.5            +16.7
global route, repaired      +29.3           -15.0           +12.5
overflow                    0               1 edge          0
routed                      +37.7           .               +51.2
final, hold at FF           +13.2           .               +16.4
cells at global route       84,148          85,927          85,945
==========================  ==============  ==============  ==============

The edge over capacity lay on M6 over the east edge of lane 1's bank 0 macro
(159.03 to 159.60 um, 221.73 to 222.30 um), with 9 wires on 8 tracks. Seven
of its nine nets were the repair buffers of the lanes' write data
(``wd_in``) of lanes 1 and 2, which cross the macro row on M6 from the west
end. Its worst paths at global route were the tile scan outputs through
their clamps to the east edge and the merge tree's output key registers.
Synthesis keeps no margin for what layout loses, and the tile had met at the
tree with its own. The top is now synthesized with a late cell derate of
1.10, 5% over that of layout, which gave 2.3% more instances and 0.2% more
area, reached detailed routing with no overflow and left +40.2 ps of setup
and +16.4 ps of hold on the final extraction (build exp2, commit 7778e61).

5. Slew after the ECO
---------------------

The second ``make signoff`` from a fresh clone (commit abf9c5f) signed off
both tiles (SIGNOFF PASS srt_tile and srt_tile_900, 28 checks each; setup
+170.4 ps and +31.4 ps, hold +14.0 ps). The top's runs failed the electrical
check in every mode at SS::

    FAIL  electrical   16 of 19 items passed, 852 s
        fail slew/func/SS: 2 pins over; worst u_fab_pipe.north_data[121]$_DFF_P_/D
        0.3227 ns (at most 0.32), rebuffer16321/Y 0.321 ns (at most 0.32)

The final report of the flow showed the same two pins (322.37 ps and
320.68 ps). The ECO's hold repair had made ``rebuffer16321``, the driver of a
bus register's data input, an HB1xp67 delay cell, and legalization moved it.
Design repair ran behind the hold repair, but on the wires of the routed
database, and the rerouted net was longer. The ECO now runs a second round
on the first round's result, with the open tool's extraction of it. On the
same layout (build exp2) that round found the two pins, changed 53 cells and
left the worst slew at 297.2 ps, with +40.1 ps of setup and +16.4 ps of hold
on the final extraction. The top's runs were stopped after this check, so
their other checks did not finish (power, ir, slack and macros had passed at
900 MHz), and the third ``make signoff`` ran on commit 3e048e7.

6. Sign-off of both grades
--------------------------

The third ``make signoff`` from a fresh clone (commit 3e048e7) rebuilt both
levels and ran the four whole runs. The kernel stopped the 900 MHz top run
for lack of memory when release runs of the tiles had been started beside the
two top runs; that run was repeated alone in the same build folder at the
same commit. The four runs ended::

    SIGNOFF PASS srt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS srt_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS mersin_srt: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS mersin_srt_900: 30 passed; not applicable: frozen, antenna, rebuilt, record

The worst paths of each level, before (release layouts at 1.111 ns, section
1) and after (these runs), are listed below in ps, at SS for setup and gating
and at FF for hold.

=====  ============================================  ================  ================  ================
level  path                                          before, 900 MHz   after, 900 MHz    after, 800 MHz
=====  ============================================  ================  ================  ================
tile   gating, run_ready to a cell's clock gate      -0.7              +31.4             +170.4
tile   hold, a scan path between cells               +12.7             +14.0             +14.0
top    setup, m_axis_tready to the packer            -18.9             +56.3             +195.3
top    setup, worst of the level (900 MHz:           -18.9             +52.1             +144.6
       bist_start into the memory test; 800 MHz:
       fab_in into a bus register)
top    min_period at each tile's clock pin           -7.4              +91.6             +230.6
top    hold (before: a write register into a macro;  +9.3              +16.4             +16.4
       after: a read data register's scan path)
=====  ============================================  ================  ================  ================

The top's own clock gates are far from binding: the flow's final report, on
the open tool's extraction of the final layout at 1.111 ns, reads the worst
clock-gate enable of the top at +149.6 ps.

The threshold voltage mix of the final netlists, from ``make check-slvt``,
is listed below. SLVT stays far inside the 35% share at both levels.

=====  ========  ======  =====  =====  =====
level  cells     RVT     LVT    SLVT   SLVT
=====  ========  ======  =====  =====  =====
tile   21,927    20,944  437    546    2.49%
top    86,311    75,983  5,660  4,668  5.41%
=====  ========  ======  =====  =====  =====

At release 1.0 the shares were 0.11% in the tile and 2.50% in the top.

Flat timing of the whole die (``make check-flat-timing``) read the
following, in ps, in every mode at SS and FF. Its worst setup at 900 MHz is
iso_en through the clamp of u_tile_4 to scan_out[64], whose output budget
counts from the mean clock arrival of the top's and all tiles' registers
together; the top's own run reads the same path at +107.0 ps.

=====  =====================  =====================  ====================
grade  setup (func, SS)       across tile ports      hold (every mode, FF)
=====  =====================  =====================  ====================
800    +144.5                 +200.9                 +14.0
900    +34.6                  +61.9                  +14.0
=====  =====================  =====================  ====================

Nothing was left unchecked by these runs beyond what every whole run notes:
DRC ran on a sample of windows, the kit has no LVS deck, and the macros have
a typical view only.
