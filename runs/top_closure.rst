===========
Top closure
===========

This record takes both levels from the layouts of the record Top scan and
re-route to sign-off on the corrected limits. The top's whole run on the
layout of commit fad4fec had been open on its cell ceiling alone; with the
ceilings of twice the planned sizes (18,500 instances a tile, 69,000 in the
top) the size check passes on the same netlists (68,710 top cells), and the
pending row was removed. Four weaknesses of that layout were worked at their
cause: global routing passed three single-track gcell edges to detailed
routing, sign-off's slew misses needed an ECO list taken from an earlier
sign-off run, hold at FF was thin, and the tile's key pins were packed at its
corner. The trials of section 2 ran ``make top-route`` (``top-gds`` for the
last three) on 4 threads from an empty build folder each, on commit 8578176
with the changes named, and were judged at global route.

1. Slew on the scan enable's tree
---------------------------------

The router's timer gives a net no slew while a case analysis holds it
constant. Every mode holds ``scan_en``, so its buffer tree read 0 ps at each
driver and only the wire's degradation at each load, while sign-off's timer
times such nets in full. On the final layout of fad4fec, with sign-off's slow
parasitics read into both timers, the load ``rebuffer100/A`` of ``net99``
read as follows (ps, min:max of the rising edge)::

    router, scan_en held            rebuffer100/A ^  65.18:75.27
    router, case lifted             rebuffer100/A ^ 171.93:197.44
    sign-off's timer, scan_en held  rebuffer100/A ^ 171.97:197.44

Design repair at placement, after the clock trees and on global routes now
lifts the case on ``scan_en`` while it runs (``repair_design_with_scan_enable``
in ``flow/top/queries.tcl``), with 15% of each slew limit and 10% of each
capacitance limit kept in hand on global routes. The ECO stage no longer
reads a committed list: it extracts the routed database, lifts the same case,
reads the 200 worst pins of each limit at each corner and resizes the driver
of every pin within 5% of its limit. The list, its generator and the make
target that ran it are gone.

2. Overflow at global routing
-----------------------------

The three edges of the last layout lay at ``u_tile_0``'s south-west corner
and at the south-east corner of lane 1's bank 0 macro. Each change below was
kept for the next trial, so each row holds all the changes above it.

============================================  =====  ==============================================
change                                        edges  where the edges were
============================================  =====  ==============================================
scan enable repair and hold margin only       5      tile 0 corner (4), lane 1 macro corner (1)
(old tile pins)
key pins 4 um from the tile's corner, group   6      tile 0 corner and along its interface strip
gaps halved
M5 straps kept out of the west tiles'         6      tile 0 corner (3), tile 1's strip at the end
spine-facing corners                                 of its key pins (3)
a guide each side of the tile's clock pin     3      lane 1 macro corner (2), lane 0 macro pin
                                                     wall (1)
keep-outs under the macro corners at each     3      pin walls of the bank 0 macros of lanes 0
lane column's south mouth                            and 1
every other M6 strap pair left out over the   1      tile 0 corner, in a gcell that the tile cut
macros                                               in part
M5 keep-out reaching 8 um into the tile band  1      the same gcell
tile rows on a gcell boundary                 0
the same, on the top netlist synthesized      1      tile 0 corner, in the band north of the
again on the new tile's views                        spine
keep-outs of 10 x 10 um in the tile bands     0      none, on both netlists
beside the west tiles' spine-facing corners
============================================  =====  ==============================================

The nets on the edges told the causes. Along the tile strips, the key
register's drivers were spread over the whole interface guide, while the key
pins take only the west part of the tile's edge, so each key wire ran along
the strip past the pins of its neighbours; a guide on each side of the clock
pin keeps the key register under the key pins and the clamps and merge leaf
under the run pins. Under the lane 1 macro corner the lane's read muxes
gathered where every read wire comes down the macro's pin wall. Over the
macros, M6 is the only horizontal layer, and it carries the lanes' data to
and from the west end. At the tile corner the last edge lay in a gcell whose
east 0.11 um the tile's outline covered. The router's gcells are 0.57 um
from the die's origin, so the tile rows now start at the next gcell boundary,
which the placement grid puts 0.03 um past it (0.144 um further east than
before, the channels unchanged). The netlist that synthesis gives on the new tile's
views moved the corner's last edge into the band north of the spine, where
the realigner and the run buffer's write registers send their wires into the
spine past the tile's corner. A keep-out in each west tile band beside the
corner moves that logic off it, and both netlists then route with no
overflow, which shows the corner to be settled rather than balanced on one
netlist.

Detailed routing again starts only with no overflow, and the route stage
stops on any entry of the router's congestion report.

3. Hold margin
--------------

The top's route stage repaired hold to just under zero, and sign-off read
+4.0 ps at FF (a scan input into a merge node's SI), flat timing +1.9 ps.
Hold is now repaired to 10 ps on global routes, which took 1,069 hold cells
in the route stage against 24 before. The ECO stage adds hold cells where the
extracted design reads under 10 ps; on the final layout it read +16.5 ps
and changed nothing. The tile repairs hold to 15 ps, which leaves +13.3 ps at
FF after routing and fill (21,466 cells against 21,011 at 10 ps).

The first whole sign-off run of the new layout (commit 26fdad1) failed its
slack check on hold alone, at every mode and corner, on the stream inputs::

    fail hold/func/FF: -0.008454 ns (at least 0), s_axis_tdata[302] to
         u_in_align.skid[302]$_DFFE_PP_/D; 75 of 35247 endpoints miss,
         by 0.2388 ns in all
    fail hold/func/SS: -0.003199 ns (at least 0), s_axis_tdata[410] to
         u_in_align.skid[410]$_DFFE_PP_/D; 7 of 35247 endpoints miss

The router read +13.8 ps on the same path. The constraints count the port
budgets from the register whose clock arrives nearest the mean, and the
router's timer took the run buffer macros' clock pins for registers, because
it names a cell a macro only where its Liberty says so. Its reference was
``u_run_buffer.u_bank0_lane2.u_macro/clk`` at 296.6 ps, sign-off's
``u_run_buffer.rd_data[409]`` at 279.9 ps, and the input registers are
clocked about 37 ps after that. The layout and the project's checks now read
a copy of the macro's view with ``is_macro_cell``, made by ``make`` under
``build/lib``; the router then reads -9.0 ps on that path, as sign-off reads
-8.5 ps, and the route stage's hold repair closes it (949 hold cells, +14.6
ps at FF on the router's extraction).

Two more misses came from the first whole runs of the new layout, each seen
by a check and fixed at its cause:

- sign-off's electrical check read 322 ps of 320 at ``input15143/Y``, a
  port buffer that hold repair had sized down to a delay cell, which has no
  stronger twin. The ECO stage now runs design repair with a 5% margin and
  hold repair to 10 ps on the extracted routed design, and design repair
  runs again behind each hold repair, in the route stage too. After the ECO
  the worst slew reads 278 ps of 320;
- the project's clamp check failed on the next layout (commit 6977ae0, whose
  whole sign-off passed)::

      u_tile_6/run_key[76] drives hold23202 (HB1xp67_ASAP7_75t_R), not an AND gate
      FAIL 1 tile outputs are not clamped on VDD as specified

  Hold repair at 10 ps had put a delay cell on VDD ahead of a clamp, whose
  input would float with the tile off. The 872 nets from the tile outputs
  to their clamps are now held do-not-touch from the clock tree on.

The sign-off command refused ``--record`` and ``--release`` in one run
("CI and releases compare figures with the record; write it in a run of
your own"), so the release bars run in runs of their own after the
recording runs.

4. Results
----------

One ``make signoff`` in a fresh clone with an empty build folder
(``THREADS=4 SIGNOFF_JOBS=14``, 78 minutes) built both levels at commit
f401fb4, stopped at the refusal above, and went on in the same build folder
at commit 8382aea, which changes only ``mk/signoff.mk``, so nothing was built
again. The top's final DEF is the one of the trial build of the same flow
(the same checksum), and the tile's DEF equals that of the tile trial. The
whole runs end::

    SIGNOFF PASS srt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS mersin_srt: 30 passed; not applicable: frozen, antenna, rebuilt, record

and the project's own checks that follow them all pass (``selftest: 13
faults caught, 0 missed``). The main figures, before and after:

==========================  ====================  ====================
figure                      layout of fad4fec     layout of f401fb4
==========================  ====================  ====================
top verdict                 OPEN (size)           PASS
top setup at SS             +100.0 ps             +120.1 ps
top hold at FF              +4.0 ps               +9.3 ps
flat timing, setup / hold   +68.6 / +1.9 ps       +122.6 / +9.2 ps
tile setup / hold           +52.2 / +9.7 ps       +55.3 / +12.7 ps
global routing overflow     3 edges, let through  0
top cells placed            83,074                83,914
top cell area               12,004 um2            12,034 um2
top power (TT, workload)    138.9 mW              137.6 mW
drop VDD / VDD_SORT / VSS   1.24 / 0.20 / 0.97%   1.20 / 0.18 / 1.12%
top mutants, control        18 of 20              19 of 20
top coverage, lines         99.1%                 100%
==========================  ====================  ====================

The drop on VSS rose by 0.15 points with the M6 straps left out over the
macros, and stays within the 2.4% of both levels.

5. Not checked
--------------

- hold at FF reads +9.3 ps at sign-off against +15.7 ps on the router's
  own extraction; the 10 ps margin aimed at holds only on that extraction;
- sign-off's DRC ran on a sample of windows (255 of the top's 1,271), and
  the kit has no LVS deck;
- the release runs ran after these runs, in the same build folder, and end
  ``SIGNOFF PASS srt_tile: 29 passed`` and ``SIGNOFF PASS mersin_srt: 31
  passed``; the tile's release run's folder was emptied by a second start
  of the same run, which was stopped, so its verdict stands in its console
  log alone.
