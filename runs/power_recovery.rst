==============
Power recovery
==============

Release 1.2 clocked every register of the top in every cycle. Its only clock
gates were the eight tile gates, and each register with a load enable was a
flop behind a hold multiplexer. Release 1.3 gates the banks that hold in most
cycles, in the RTL, and lays the top out again on the release outline with
the floorplan, grid, bumps and spare cells of release 1.2. The goal is the
specification's: the top's own cell power at the peak workload, sign-off's
``power_mw`` less ``macro_power_mw``, at most 39.0 mW at 800 MHz and 43.5 mW
at 900 MHz (``top_cell_power_mw``).

1. The top of release 1.2
-------------------------

The whole runs of release 1.2 (make signoff of commit f1c70c4) give the power
below. ``macro_power_mw`` holds the six run buffer macros and the eight
tiles: at 800 MHz the tiles' own runs give 8 x 2.532 mW = 20.3 mW, and the
macros their typical view plus the 10 mW each that the limits set, 94.29 mW
in all.

==========================  ==========  ==========
figure (mW)                 800 MHz     900 MHz
==========================  ==========  ==========
power_mw                    140.35      157.19
macro_power_mw              94.29       105.94
top_cell_power_mw           46.06       51.25
clock tree                  6.53        7.29
sequential                  20.12       22.47
combinational               19.41       21.49
==========================  ==========  ==========

The split by unit below comes from sign-off's per-instance power of the
800 MHz workload run (``runs/unit_power.py``). A combinational cell counts
for the unit whose registers its output reaches, and a tree buffer for the
unit of its sinks where they share one. The sums equal sign-off's clock,
sequential and combinational figures to the microwatt. The 900 MHz table is
``runs/power/units_before_900.rst``.

.. include:: power/units_before_800.rst

The packer, whose six-record queue of 4,800 data flops shifts one entry
toward the head on every retired record, takes 14.4 mW, almost a third of
the top.

2. Banks and load rates
-----------------------

``checks/bank_rates_tb.sv`` wraps the locked testbench and counts, in every
core clock cycle of the workload run after the core reset, the cycles in
which each bank that shares a load enable loads, by the load conditions of
the RTL of release 1.2 (commit d091c9b, with the status clear folded in).
``make power-rates`` runs it in the simulator (3,993 cycles). The rates do
not depend on the period, since the testbench drives a record a cycle at
every period.

``runs/bank_table.py`` adds, for each bank, the power of its flops, of the
cell that drives each flop's D pin where that cell drives nothing else (the
hold multiplexer) and of the flop's share of its clock leaf buffer, and ranks
the banks by that power times the share of cycles in which the bank holds.
The table at 800 MHz is below, and the 900 MHz one is
``runs/power/banks_before_900.rst``.

.. include:: power/banks_before_800.rst

3. What is gated
----------------

The table decides by the specification's rule (section 21): a bank that
holds in about half the cycles or more and has 16 flops or more is gated,
unless an extra load would leave it unchanged or it launches into the run
buffer macros. The outcome is listed below, with the 800 MHz saving of the
table.

====================================  =========  ===========  =========================================
bank                                  load rate  saving mW    decision
====================================  =========  ===========  =========================================
packer record queue, six entries      0.57-0.75  2.90         rebuilt as a queue written once, then
                                                              gated: each entry loads at 0.096
merge FIFO store, fifteen entries     0.04       1.62         gated, one gate an entry
dealer key and slot, eight tiles      0.07       0.85         gated, one gate a tile
merge leaf skids, eight               0.08-0.10  0.83         gated, enable push while empty (0.072)
merge node skids, seven               0.12-0.25  0.72         gated, enable emit below the root
run buffer queue tail                 0.00       0.12         gated
merge node outputs, seven             0.14-0.57  0.62         left: the enable waits for the next node's
                                                              key compare
merge leaf mains, eight               0.29-0.32  0.65         left: the same
run buffer read data                  0.57       0.55         left: holds in 43% of cycles
realigner token and data              0.90       0.33         left: holds in 10% of cycles
packer output beat, FIFO head         0.69-0.90  0.16         left: hold in under a third of cycles
packer key stages, read slot          0.57-1.00  0.07         left: under the rule or fewer than 16 flops
run buffer head, write data           1.00       0.00         left: load in every cycle
====================================  =========  ===========  =========================================

The free-map words, the memory test, the configuration and status registers
and the bus pipeline are not in the table, as the specification leaves them
ungated whatever their rate. The two banks left for a late enable would have
saved about 1.3 mW at 800 MHz. Their enable is the next node's ready, which
follows from an 80-bit key compare in the same cycle and has no registered
form a cycle early, so they keep their hold multiplexers.

The packer's queue was rebuilt before it was gated. Gating the shifting
queue would have kept each entry clocked in 57% of the cycles. Written once
at a one-hot write pointer and read through a one-hot read pointer, each
entry loads in 9.6% of the cycles. The head and next record reach the beat
shifter through an AND-OR selection on the read pointer, which adds no
register or cycle. The held count and the m_axis_tready path are unchanged.
The skids of the merge leaves and of the nodes below the root load whenever
they could become valid (a push while empty, or an emit), since a skid is
read only once valid. That keeps the next node's key compare off the gate
enable at the cost of a somewhat higher rate.

4. Checks on the gated RTL
--------------------------

The 45 gates are instances of ``srt_clock_gate`` with ``scan_en`` on the
test enable. None of the gated banks has a reset, so DR-28 needs no reset
term in an enable. The checks below ran on the gated RTL before it was laid
out, and again in the whole runs of section 7.

==================================  ==============================================================
check                               result
==================================  ==============================================================
locked testbench, 12 runs           pass (``signoff ... --only lock,design,bench,mutants,coverage``)
top mutants                         29 of 30 and 19 of 20 caught (release 1.2: 28 and 19); 29 and
                                    18 in the whole runs, with test=clear (section 7)
tile mutants, bench through the     30 of 30 and 20 of 20
top
coverage                            100% of lines and branches once the design description runs
                                    test=clear (section 8)
four-state boot, power-off, reset   pass on the gated RTL (``make verify``)
runs from random starts
mutant proofs                       pass, each weakened control fails (``make mutant-proofs``)
==================================  ==============================================================

The two top survivors are those of release 1.2: the memory test's
``fail_seen`` stuck at 0 (equivalent by the argument of the record Mutants)
and the packer's ``needs_next`` term, which the packer successor proof still
shows equivalent on the pointer queue. The proofs read the kit cell model of
the gate, and the formal flow rewrites each gated flop to an enable flop on
the free-running clock, with a guard that no latch is left.

An own equivalence run of the synthesized top against the gated RTL ended
undecided (``eqcheck`` exit 2, no reset named), so it stands for nothing.
Equivalence of the final netlist with the synthesized netlist and with the
RTL is sign-off's equiv and rtl checks, which pass in every top run.

5. Layout
---------

The top was laid out again from the gated netlist on the outline of release
1.2 (303.53 x 406.35 um), with its floorplan, grid, bumps and spare cells.
Three changes to the layout scripts came with the gates.

* A gate whose flops all lie in one tile interface guide joins that guide, so
  the dealer's key gates and the merge leaves' skid gates sit beside their
  registers at the tile pins.
* Gate cells are open to repair, which resized or swapped all 53 gates (the
  45 new ones and the eight tile gates), 40 of them to ICGx8DC (DR-32).
* The tree script takes each run buffer macro's clock from a free-running
  leaf, and stops if the leaf driver is not a buffer or the tree above it
  passes anything but buffers and inverters (DR-31). The self-test case
  macro-clock shows it stopping on a gated register of the packer while an
  address register passes.

The first global route of the gated top stopped ahead of detailed routing
with one gcell edge over capacity, at the lower west corner of tile 0. The
second route of that stage, after repair, had ended with none, but the
router had written the first route's marker into its report (``tools/``
README). The stage now drops the first route's markers before the second
route. With that, the gated top's routes ended with no overflow until the clamps
were instantiated (section 6).

Each gate's place and farthest flop are in ``runs/power/gates_after_800.rst``.
The gates of the dealer, the leaves and the nodes 0 to 3 lie within 28 um of
their flops. The packer's six gates lie at the west end of the spine, and
the 801 flops of each entry spread over up to 180 um of the spine, with 43 to
85 tree buffers below each gate. The FIFO's gates reach up to 94 um and the
skid gates of nodes 4 to 6 up to 111 um. These gates were not split,
although their flops lie apart. Their gating checks keep their margin (section
7), so the cost of the long subtrees is power in the gated trees and not
timing.

6. First clean build
--------------------

The first make signoff of the gated top, from a fresh clone of commit 8dd45d8
with an empty build folder, ended its four whole runs with SIGNOFF PASS
(tiles 28, tops 30 checks passed). The project's own check of the tile
outputs then failed: synthesis had mapped the 100 scan-output clamps into an
inverter on the tile output and an AOI gate, so the clamps were no AND gates
on VDD, as the specification requires. The whole runs also showed 98.8% of
the top's lines covered, since the design description still ran random seed
3 in place of test=clear. The build was stopped, the clamps were
instantiated as one kit AND cell a tile output, kept by synthesis, and the
design descriptions of the top now run test=clear (commits ae3797c and
1defc06).

The next clean build stopped ahead of detailed routing: the second global
route ended with two gcell edges one track over the held-back capacity (M4
and M7) at tile 0's spine-facing corner (66.1 to 66.7 um, 270.2 to 271.3
um), where the router stopped since tracks were free, which the project's
rule does not accept. The 56 nets over the corner ran from the west end to
the strip under tile 0, most of them from drivers packed in the rows just
above the 10 um corner keep-out, beside the tile's west edge. A deeper
keep-out of 16 um moved those drivers north and west, and both routes of the
next build ended with no edge over (commit 25e0dc6). Two other tries failed
at placement: a keep-out reaching the tile's halo, and a wider one, put end
caps and taps under the blockage.

The first build's figures are listed below for comparison, and section 7
gives those of the build that counts.

==========================  ==============  ==============
figure, commit 8dd45d8      800 MHz         900 MHz
==========================  ==============  ==============
power_mw                    129.66          145.17
top_cell_power_mw           35.395          39.261
setup, hold (ps)            +152.1, +17.5   +29.7, +17.5
==========================  ==============  ==============

7. Results
----------

The build that counts is one ``make signoff`` of commit 25e0dc6 from a fresh
clone with an empty build folder. Its four whole runs end as below.

::

    SIGNOFF PASS srt_tile: 28 passed
    SIGNOFF PASS srt_tile_900: 28 passed
    SIGNOFF PASS mersin_srt: 30 passed
    SIGNOFF PASS mersin_srt_900: 30 passed
    goals  top_cell_power_mw: 35.174 (at most 39)      (mersin_srt)
    goals  top_cell_power_mw: 39.023 (at most 43.5)    (mersin_srt_900)

The power of the top before and after is listed below, release 1.2 from the
whole runs of commit f1c70c4.

==========================  ==========  ==========  ==========  ==========
figure (mW)                 800 before  800 after   900 before  900 after
==========================  ==========  ==========  ==========  ==========
power_mw                    140.35      129.45      157.19      144.94
macro_power_mw              94.29       94.27       105.94      105.92
top_cell_power_mw           46.06       35.17       51.25       39.02
clock tree                  6.53        4.47        7.29        4.97
sequential                  20.12       13.34       22.47       14.85
combinational               19.41       17.36       21.49       19.20
leakage                     0.85        0.82        0.85        0.82
==========================  ==========  ==========  ==========  ==========

The top's own cells draw 23.6% less at 800 MHz and 23.9% less at 900 MHz.
The saving is larger than the bank table's 9.5 mW at 800 MHz, since the
packer's shift multiplexers went with its shifting queue. The packer fell
from 14.4 to 7.3 mW and the merge tree from 6.1 to 3.5 mW. The split by unit
after is below (800 MHz; ``runs/power/units_after_900.rst`` for 900 MHz).

.. include:: power/units_after_800.rst

The 45 gates clock 8,329 flops through 821 tree buffers. With their gates and
trees those banks draw 2.46 mW at 800 MHz and 2.77 mW at 900 MHz, of which
the gates take 0.08 and 0.09 mW. Each gate, its cell, place, farthest flop
and enable rate is listed in ``runs/power/gates_after_800.rst`` and
``runs/power/gates_after_900.rst``.

Timing, drop and size before and after are listed below. Setup is at SS and
hold at FF, sign-off's worst over every mode. The gating checks are the
worst enable of any clock gate, from the flat timing of each grade
(``make check-flat-timing``), which lists them with their paths.

==================================  ==================  ==================  ==================  ==================
figure                              800 before          800 after           900 before          900 after
==================================  ==================  ==================  ==================  ==================
tile setup, hold (ps)               +161.8, +13.7       +161.8, +13.7       +22.8, +13.7        +22.8, +13.7
tile gating check (ps)              +161.8              +161.8              +22.8               +22.8
top setup, hold (ps)                +173.9, +17.5       +124.8, +16.9       +38.3, +17.5        +69.7, +16.9
top gating check, flat (ps)         .                   +303.1              .                   +164.1
flat setup, hold (ps)               +152.7, +13.7       +124.7, +13.7       +20.3, +13.7        +8.5, +13.7
drop VDD, VDD_SORT, VSS (%)         1.224, 0.204,       1.116, 0.204,       1.314, 0.229,       1.252, 0.229,
                                    1.159               1.147               1.301               1.288
SLVT share, top                     5.72%               4.16%               the same            the same
synthesized cells, top              70,124              54,654              the same            the same
placed cells, top                   86,649              82,625              the same            the same
cell area, top (um2)                12,219.7            11,836.2            the same            the same
==================================  ==================  ==================  ==================  ==================

The top's worst setup path at 900 MHz is from merge node 4's output key to
the root's skid (+69.7 ps), and at 800 MHz a bus input on fab_clk
(fab_in_data[178] into the north stage, +124.8 ps). Release 1.2's were the
merge tree at 900 MHz (+38.3 ps) and a bus output at 800 MHz. Hold is set
by the bus inputs at FF (+16.9 ps). The throughput stays 640 records per
1000 cycles, the chains 50 of at most 340 flops on one supply and clock
each, and the spares 59 groups, 0.97% of the cell area, every register
within 29.3 um of each kind (limit 30 um). The rebuilt tile matched its
committed fingerprint, and the top's fingerprint of release 1.3 was written
from this build.

Mutants of the top in both grades catch 29 of 30 and 18 of 20. The new
control survivor is the clamp's ``scan_en`` inverted in ``~iso_en |
scan_en`` (``srt_iso_clamp.v``, line 26). The tile's RTL ties its scan
outputs to 0, so the clamped scan outputs read 0 whatever the clamp's
enable, and no input at the ports can show the mutant. Sign-off's proof cuts
the tile out and cannot see the tie, so the mutant stays a survivor, within
the bar of 14.

8. Not done or weak
-------------------

* The gates of the packer entries, of the merge FIFO and of the skids of
  nodes 4 to 6 were not split, although their flops lie up to 180 um, 94 um
  and 111 um from the gate (section 5). The specification asks for a split
  where a bank's flops lie apart, so that item stands open.
* The release bars of release 1.3 were not run.
* check-model fails: the top's timing models differ from the netlist by
  5.6 ps at fab_in_data[217] (setup, fall) at the typical and fast corners,
  over its 5 ps (release 1.2: 4.8 ps). The slow corner agrees within 5 ps.
* The flat timing at 900 MHz keeps +8.5 ps of setup, from iso_en through a
  tile clamp to scan_out[110] in func mode, the thinnest margin of the
  design, against +20.3 ps at release 1.2.
* The clamp mutant of section 7 survives, equivalent by the tile's tie of
  its scan outputs, which no proof of the project covers.
* The four-state boot check runs on the gated RTL and not on the netlist.
  The netlist runs from random starts and from all ones are sign-off's
  gatesim, in both top runs.
* The own equivalence run of section 4 was undecided.
* Cells off the critical paths were not sized down after closure.
