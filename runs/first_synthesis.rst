================
First synthesis
================

Both levels were synthesized at full size at the slow corner, the tile alone
and the top with the eight tiles as black boxes, with ``make synth`` on four
threads. The first tile run used the RTL of commit 67443d9 (24 cells a row);
trial runs then set CELLS_PER_ROW from 20 to 26 through the synthesis
parameter option only, and the top was synthesized again on commit a9d9aa9.

1. Tile size against CELLS_PER_ROW
----------------------------------

The tile instance counts of the trial runs are given below. The estimate of
the Mersin-SRT requirements is 26,000 instances a tile.

==============  ======  ======  ======  ======  ======  ======  ======
CELLS_PER_ROW   20      21      22      23      24      25      26
==============  ======  ======  ======  ======  ======  ======  ======
instances       14,451  15,120  15,788  16,445  17,138  17,820  18,478
==============  ======  ======  ======  ======  ======  ======  ======

Every accepted value falls short of the estimate, and 26 comes nearest, so it
was set as the module default (commit a9d9aa9). The tile is still 29% below
26,000. Each cell holds 90 register bits, and the per-cell clock gates remove
the hold multiplexer that an enable would need, so the row logic is smaller
than the estimate assumed. The design was neither padded nor cut.

2. Counts at commit a9d9aa9
---------------------------

The counts of both levels are listed below, read from the synthesis counts
report of each level.

==========  =========  ======  ===========  =======  ==========  ==========  ==========
level       instances  flops   clock gates  buffers  inverters   estimate    SLVT share
==========  =========  ======  ===========  =======  ==========  ==========  ==========
srt_tile    18,478     5,163   58           16       5,361       26,000      0.8%
mersin_srt  68,962     16,389  8            267      17,247      18,000      0.9%
==========  =========  ======  ===========  =======  ==========  ==========  ==========

The top is 3.8 times its estimate and above the size ceiling of the
specification's limits (1.5 times 36,000, so 54,000 cells). Two causes add:

- Every flop of the kit that has a scan twin has only an inverted output, and
  synthesis keeps each register in its own polarity for the equivalence
  checks, so each flop brings an output inverter (17,247 inverters for 16,389
  flops). The tile shows the same ratio.
- The top holds more register bits than the plan counted: the merge tree with
  its skid buffers and FIFO (about 4,300 flops), the packer's six-record
  queue that covers the payload read latency under back-pressure (about
  5,700), the realigner's window, the run buffer's lane registers and the bus
  pipeline.

The size check is therefore listed as open for the top. Both levels keep the
SLVT share far below the 35% budget.

3. Timing estimate
------------------

The synthesis timing estimate met the 1.25 ns period at both levels, with
5 ps to spare in the tile (the compare step counter to a cell's compare
state) and about 2 ps in the top (the isolation register through the scan
clamps to a scan output, a path that the shift mode times at 10 ns). Placed
timing is recorded with each layout run.
