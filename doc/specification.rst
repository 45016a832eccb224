========================
Mersin-SRT specification
========================

1. Function and data flow
-------------------------

Mersin-SRT is the record-sort unit of a storage offload accelerator. It sorts
100-byte records by their leading 10-byte key. Records arrive packed on a
512-bit AXI4-Stream input and leave on a 512-bit AXI4-Stream output as sorted
runs of at most 208 records. The unit is built in ASAP7 for a core clock of
800 MHz at the SS corner (0.63 V, 100 C), and in a second speed grade at
900 MHz (section 19).

Data passes through the unit in five steps:

1. The input realigner cuts the beat stream into records, at most one a cycle.
2. Each 90-byte payload is written into a free slot of the run buffer, and the
   key goes on with its 9-bit slot number.
3. The key dealer hands the keys to the eight sort tiles in turn. Each tile
   inserts its keys into one of its two rows of 26 cells while the other row
   unloads the previous run.
4. The merge tree merges the unloading rows of one run into a single sorted
   stream of keys and slots.
5. The output packer reads each payload back from the run buffer, joins it to
   its key and packs the records onto the output stream.

The tiles are on a switchable supply (VDD_SORT), which the board turns off
when the accelerator is idle. The top holds all other units and is on the
always-on supply VDD. It also holds the two pipeline registers of a
neighbouring 256-bit bus, which crosses the die from north to south on a
separate 1 GHz fabric clock and carries no data of the unit.

At the full input rate of one 64-byte beat a cycle the unit takes 0.64 records
a cycle. A run of 208 records then enters in 325 cycles and leaves in 325
output beats.

2. Levels and names
-------------------

The design has two levels. Their module names also name their sign-off
configurations and limit files.

=====  ==========  ====================  =====================  ========  ==================
level  module      instances             supply                 routing   power grid
=====  ==========  ====================  =====================  ========  ==================
top    mersin_srt  one                   VDD (0.7 V), VSS       M1 to M7  M8 and M9
tile   srt_tile    u_tile_0 to u_tile_7  VDD_SORT (0.7 V), VSS  M1 to M5  M6, ending in pins
=====  ==========  ====================  =====================  ========  ==================

Tiles 0 to 3 form the north row and tiles 4 to 7 the south row, each row
numbered from west to east. The tile is hardened once and placed eight times,
and the south row uses the same layout mirrored about the x axis.

The parameter CELLS_PER_ROW sets the size of the tile. It is accepted from 20
to 26 and is 26, the value chosen at the first synthesis. It is a module
default of srt_tile and srt_sort_row and is not overridden at any instance.

The first estimates were 26,000 instances a tile and 18,000 in the top, which
is 226,000 in all. The first synthesis gave 17,138 tile instances at 24 cells
a row and 18,478 at 26. No accepted value reaches the estimate, and 26 comes
nearest, so CELLS_PER_ROW was set to 26. The top synthesized to 68,962
instances, nearly four times its estimate. Its 16,389 flops each bring an
output inverter, because the kit's scan flops have only an inverted output,
and the merge tree's and the packer's record registers hold more bits than
the estimate counted (run record First synthesis). The planned sizes are
therefore those of the first full-size synthesis, 18,500 instances a tile
and 69,000 in the top, and sign-off's size check holds each level to 1.5
times a ceiling of twice its planned size. The counts are listed below.

==========  =============  ========  ==================  ======  ==========
level       estimate       planned   first synthesis     flops   inverters
==========  =============  ========  ==================  ======  ==========
srt_tile    26,000         18,500    18,478              5,163   5,361
mersin_srt  18,000         69,000    68,962              16,389  17,247
unit        226,000        217,000   216,786 (8 tiles)
==========  =============  ========  ==================  ======  ==========

3. Ports
--------

3.1 Top
~~~~~~~

The ports of mersin_srt are listed below. Transfer rules, timing at the ports
and the outcome of competing requests are given in the Mersin-SRT interface.

================  ===  =====  =======  ==============================================
port              dir  width  clock    function
================  ===  =====  =======  ==============================================
clk               in   1               core clock, 800 or 900 MHz
rst_n             in   1      async    core reset, active low
fab_clk           in   1               fabric clock, 1 GHz
fab_rst_n         in   1      async    bus pipeline reset, active low
s_axis_tdata      in   512    clk      input bytes
s_axis_tkeep      in   64     clk      byte count of the last beat of a job
s_axis_tlast      in   1      clk      last beat of a job
s_axis_tuser      in   1      clk      configuration beat
s_axis_tvalid     in   1      clk      input beat valid
s_axis_tready     out  1      clk      input beat accepted
m_axis_tdata      out  512    clk      output bytes
m_axis_tkeep      out  64     clk      byte count of the last beat of a run
m_axis_tlast      out  1      clk      last beat of a run
m_axis_tvalid     out  1      clk      output beat valid
m_axis_tready     in   1      clk      output beat accepted
fab_in_data       in   256    fab_clk  bus data from the north neighbour
fab_in_valid      in   1      fab_clk  bus valid from the north neighbour
fab_out_data      out  256    fab_clk  bus data to the south neighbour
fab_out_valid     out  1      fab_clk  bus valid to the south neighbour
pmu_sleep_req     in   1      async    sleep request from the chip's power controller
pmu_sleep_ack     out  1      clk      sleep acknowledge, from a register
bist_start        in   1      clk      memory test request
bist_done         out  1      clk      memory test ended
bist_fail         out  1      clk      memory test found a mismatch
stat_busy         out  1      clk      unit holds a job, a slot or a record
stat_err_partial  out  1      clk      partial record dropped (sticky)
stat_err_count    out  1      clk      illegal tile count ignored (sticky)
stat_err_bist     out  1      clk      memory test start refused (sticky)
stat_err_wait     out  1      clk      payload write waited for a slot (sticky)
stat_slots_used   out  10     clk      run buffer slots in use, 0 to 512
scan_en           in   1      shift    scan shift enable
scan_in           in   178    shift    scan chain inputs (section 13)
scan_out          out  178    shift    scan chain outputs (section 13)
================  ===  =====  =======  ==============================================

3.2 Tile
~~~~~~~~

The ports of srt_tile are listed below. A key or run transfer takes place on a
clk edge at which valid and ready are both 1. All tile outputs come straight
from registers, and all inputs except run_ready go straight into registers.
run_ready enables the shift of the unloading row.

=========  ===  =====  =====================================================
port       dir  width  function
=========  ===  =====  =====================================================
clk        in   1      tile clock, gated in the top
rst_n      in   1      tile reset, synchronous, from the power controller
scan_en    in   1      scan shift enable
scan_in    in   16     scan chain inputs
scan_out   out  16     scan chain outputs
key_valid  in   1      key or close transfer valid
key_ready  out  1      input FIFO not full
key_data   in   80     key, record byte 0 on bits 79 to 72
key_slot   in   9      run buffer slot of the record
key_close  in   1      close transfer without a key, closes the filling row
run_valid  out  1      head cell of the unloading row valid
run_ready  in   1      head cell taken
run_key    out  80     key of the head cell
run_slot   out  9      slot of the head cell
run_last   out  1      last record of the row, or the empty end
run_empty  out  1      end transfer of a row that holds no key (with run_last)
=========  ===  =====  =====================================================

4. Clocks, resets and modes
---------------------------

4.1 Clocks
~~~~~~~~~~

The unit has two clocks, asynchronous to each other, and a shift mode that
runs both slowly. No data crosses between clk and fab_clk.

=======  =============  ================  ============  ===========================
clock    port           period            uncertainty   drives
                                          setup, hold
=======  =============  ================  ============  ===========================
clk      clk            1.25 ns, 1.111    38 ps, 8 ps   all core logic, top and tiles
                        ns at 900 MHz
fab_clk  fab_clk        1.0 ns            30 ps, 8 ps   the bus pipeline only
shift    clk, fab_clk   10 ns (100 MHz)   38 ps, 8 ps   scan shift
=======  =============  ================  ============  ===========================

The asynchronous inputs of the clk domain are rst_n, through srt_reset_sync,
and pmu_sleep_req, through srt_sync. Each is a two-flop synchronizer.
fab_rst_n enters the fab_clk domain through a second srt_reset_sync.

4.2 Resets
~~~~~~~~~~

Each clock has an active-low reset that is asserted asynchronously and
released through a two-flop reset synchronizer. The tile reset is generated in
the top. Only the reset synchronizers have an asynchronous clear. All other
flops use a synchronous reset, because the kit's scan flops have no
asynchronous reset. Data registers whose valid flop has a reset need no reset
themselves.

The resets and their minimum lengths are listed below.

==========  ===============  =====================================  ===========================
reset       domain           source                                 minimum length
==========  ===============  =====================================  ===========================
rst_n       clk, top         pin, through srt_reset_sync            4 clk cycles
fab_rst_n   fab_clk, bus     pin, through srt_reset_sync            4 fab_clk cycles
tile reset  clk, each tile   register in srt_pwr_ctrl (tile rst_n)  16 clk cycles, clocks running
==========  ===============  =====================================  ===========================

While a domain is in reset, no port accepts a transfer from the logic behind
it. A reset of one domain leaves the other domains running.

**Core reset.** A reset on rst_n alone returns the top to its reset state. All
beats, records and slots in the top are discarded. An output run in progress
ends without m_axis_tlast. The tile count returns to 8, the sticky flags and
bist_done clear, and a running memory test is abandoned. The power controller
enters its isolated state (section 12), in which the tiles are held in reset
behind set clamps. After the settle wait it either runs the wake sequence,
which resets the tiles again with their clocks running, or stays asleep. While
rst_n is asserted, s_axis_tready, m_axis_tvalid and pmu_sleep_ack are 0 and
bist_start is ignored. s_axis_tready falls with rst_n itself, so no beat is
taken once rst_n is low. The bus pipeline is not affected.

The synchronizer asserts the internal reset as soon as rst_n falls and
releases it on the second clk edge after rst_n rises. Each control flop of the
top clears on the first clk edge with the internal reset asserted, and the
stream handshakes need only their ready and valid registers at 0. One edge
therefore clears the top. rst_n may fall and rise at any phase of clk. A low
time of 4 clk cycles spans at least three clk edges, and with the two release
stages the internal reset is asserted on at least five. The margin over the
single edge needed leaves room for register stages that placement may add to
the reset net. The request synchronizer is not cleared by the reset. The power
controller waits for it instead (section 12.4).

**Bus reset.** A reset on fab_rst_n alone clears the valid flops of both bus
pipeline stages. While it lasts, fab_out_valid is 0 and fab_in is ignored. The
core keeps sorting and its ports are not affected. Both valid flops clear on
the first fab_clk edge with the internal reset asserted, and the data
registers carry no reset. As for rst_n, a low time of 4 fab_clk cycles spans
at least three fab_clk edges, and the synchronizer adds two more.

**Tile reset.** The tile reset is the rst_n port of each tile, driven from a
register in srt_pwr_ctrl that is synchronous to clk. Inside the tile it is a
synchronous reset of all control flops and acts only while the tile clock
runs. It is asserted in the isolated state and in the wake sequence, and both
occur only with the tiles drained and the input stopped. It therefore does not
meet traffic. A tile in reset holds key_ready and run_valid at 0. Neither the
dealer nor the merge tree can then transfer with it, and its clamps stay set
until the reset has run its count.

After VDD_SORT returns, the flops of the tile and the latches of its per-cell
clock gates start at random values. The tile clock gate in the top passes its
first edge one cycle after its enable rises. The per-cell gates take their
enable, which includes the reset, in the first low phase of the tile clock,
and all flops of the tile clear on the first tile clock edge. The tile is then
clear two cycles after the controller enables its clock. The 16 cycles leave
14 cycles of margin for register stages that placement may add to the reset
net or to the clock enables.

4.3 Modes
~~~~~~~~~

Timing is signed off in three modes at the top and two at the tile. Each mode
is set by case analysis as listed below.

=========  ==========  ====================================================
mode       levels      case analysis
=========  ==========  ====================================================
func       top, tile   scan_en = 0, isolation enable free
shift      top, tile   scan_en = 1, isolation enable free, clocks at 10 ns
tiles_off  top         scan_en = 0, isolation enable = 1 (clamps set)
=========  ==========  ====================================================

The isolation enable is left free in func, not held at 0. The power
controller changes it while the clocks run: it releases the clamps at the end
of the wake sequence and sets them at the end of draining. Its own paths from
the enable register through the clamps into the dealer and the merge leaves
must therefore meet the core period. A case value of 0 would leave those paths
untimed, whereas a free enable times them together with the tile outputs
through the clamps. In tiles_off the case value stands on the output pin of
the enable register, since its net to the clamps keeps no name in the netlist.

5. Record format and byte order
-------------------------------

A record is 100 bytes long. Its first 10 bytes are the key, and byte 0 is the
most significant. The key and payload are held in the bit order below.

=======  ============  ==============  =====================================
field    record bytes  bits            record byte k
=======  ============  ==============  =====================================
key      0 to 9        key[79:0]       key[79-8k:72-8k], byte 0 on key[79:72]
payload  10 to 99      payload[719:0]  payload[8(k-10)+7:8(k-10)]
=======  ============  ==============  =====================================

On both streams, byte k of a beat is tdata[8k+7:8k], and byte 0 comes first in
the stream. A job is the sequence of input beats from the first beat after the
previous job up to its last beat, which has s_axis_tlast = 1. A configuration
beat also ends an open job (section 10). A job begins on a new beat, and its
records are packed from byte 0 of its first beat without gaps. Byte k of beat
b of a job is therefore stream byte 64b + k, and record r of the job occupies
stream bytes 100r to 100r + 99.

s_axis_tkeep is read only on a beat with s_axis_tlast = 1. The byte count of
that beat is the number of consecutive ones in s_axis_tkeep from bit 0. Other
beats carry 64 bytes whatever their tkeep. A job of B beats whose last beat
carries c bytes holds 64(B - 1) + c bytes, and its complete records are
sorted. Bytes left after the last complete record are dropped (section 11).

Each run leaves as one packet in the same byte layout. The packet begins on a
new beat, holds the records of the run in sorted order without gaps, and ends
with m_axis_tlast = 1 on its last beat. m_axis_tkeep is all ones except on the
last beat, where bits 0 to c - 1 are ones for the c bytes that it carries. A
run of R records takes ceil(100R / 64) beats and its last beat carries 100R -
64(ceil(100R / 64) - 1) bytes. One record takes two beats, the second with 36
bytes, and 208 records take 325 beats with a full last beat.

6. Pipeline
-----------

The pipeline consists of the units below, one module each. The top holds all
of them except the two modules of the tile.

====================  ===================  ===============================================
unit                  module               function
====================  ===================  ===============================================
input realigner       srt_in_align         registers beats, extracts at most one 800-bit record a cycle, decodes configuration beats, ends jobs
slot allocator        srt_slot_alloc       512-bit free map, free count per bank, next free slot per bank, bank choice
run buffer            srt_run_buffer       two banks of three srt_sram_256x256, write stage, read port, lane registers
key dealer            srt_key_deal         deals key and slot to tiles 0 to n - 1, one key register per tile, run close and tile mask
sort tile             srt_tile             input FIFO, compare sequencer, row swap, unload
sort row              srt_sort_row         one row of CELLS_PER_ROW cells with their compare state
merge tree            srt_merge            eight leaves, seven two-way nodes with skid buffers, 16-entry merge FIFO
output packer         srt_out_pack         payload read, record assembly, 512-bit beats with tkeep and tlast
configuration         srt_cfg              tile count, 1 to 8
power controller      srt_pwr_ctrl         sleep handshake, isolation enable, tile reset, tile clock enables
clamps                srt_iso_clamp        an AND gate on VDD on each tile output, one instance per tile
memory test           srt_mbist            March C- on the six macros
bus pipeline          srt_fab_pipe         two register stages of the neighbour's bus
SRAM wrapper          srt_sram_256x256     fakeram7_256x256 with a test mux
clock gate            srt_clock_gate       the kit's ICG cell, with test enable
synchronizer          srt_sync             two-flop synchronizer
reset synchronizer    srt_reset_sync       two-flop reset synchronizer
====================  ===================  ===============================================

Units pass work to each other over valid and ready handshakes on clk. A stall
holds the units before it without loss. A 64-byte beat can end at most one
100-byte record. The realigner therefore emits at most one record a cycle, and
the merge tree can deliver one record a cycle.

7. Run buffer
-------------

The run buffer holds 512 slots of 768 bits in six fakeram7_256x256 macros.
Each macro is a single-port memory of 256 words of 256 bits with a one-cycle
read. The macros form two banks of three lanes, and a slot number selects a
bank and a word as below.

=============  =========================================================
field          meaning
=============  =========================================================
slot bit 8     bank
slot bits 7:0  word in each of the three macros of the bank
lane j         data bits 256j to 256j + 255 of the slot (j = 0, 1, 2)
payload        data bits 0 to 719
padding        data bits 720 to 767, written as 0
=============  =========================================================

In each cycle a bank performs one read or one write. The packer's reads always
win. A write goes to the bank that is not being read, and when no read is made
it goes to the bank with more free slots (bank 0 on a tie). A write that finds
no free slot in its allowed bank waits, stalls the input for that cycle and
sets stat_err_wait. A slot is freed when its payload is read. Read data
returns to the packer 3 cycles after its request, through the lane read
registers.

The slots in use are bounded by what the unit can hold between the write of a
payload and its read. The largest case arises under output back-pressure, and
its parts at 26 cells a row are listed below. The counts given as about are
estimates.

=============================================================  ==============
holder                                                         slots at most
=============================================================  ==============
unloading rows, one run                                        208
filling rows, the next run                                     208
merge FIFO, records of the run before                          16
merge tree leaves and skid buffers, records of the run before  about 30
tile input FIFOs                                               16
dealer key registers                                           8
write stage and packer                                         about 6
total                                                          about 492
=============================================================  ==============

At least about 20 slots therefore stay free. The testbench's backpressure run
measured a peak of 436 slots in use, which leaves 76 free. Writes go to the
emptier bank whenever there is no read, so the slots in use stay close to
evenly split, about 246 a bank at the bound, and a run of random keys does not
fill a 256-slot bank. A key order that sends one bank's records out for many
reads in a row, while input goes on at the full rate, can still fill the
other bank: the testbench's bank overflow part of the backpressure run reads
bank 0 for 208 records in a row and fills bank 1. A write then waits, stalls
the input for that cycle and sets stat_err_wait, and no record is lost.

8. Sort tile
------------

8.1 Dealing
~~~~~~~~~~~

Record i of a run goes to tile i mod n, where n is the tile count of the run.
The first record of each run goes to tile 0, after a short run and after a
change of tile count as well. The dealer holds one key register per tile,
which drives that tile's key port.

A run closes when it reaches n x CELLS_PER_ROW records (208 with eight tiles),
at the end of a job, or before a configuration beat takes effect. On a close
the dealer sends a close transfer (key_close = 1, no key) to each of tiles 0
to n - 1, including tiles that received no key of the run, and passes the
run's tile mask (tiles 0 to n - 1 set) to the merge tree. A close with no
record dealt since the previous close creates no run. It sends no close
transfer and no mask, and no output beat follows.

8.2 Rows and insertion
~~~~~~~~~~~~~~~~~~~~~~

A tile holds two rows of CELLS_PER_ROW cells. Each cell stores a valid bit, an
80-bit key and a 9-bit slot, and cell 0 is the head. One row fills while the
other unloads. The rows swap when the filling row has closed and the unloading
row is empty.

A key is compared one byte a cycle, most significant first, against all stored
keys of the filling row. Each cell keeps a two-bit result (equal so far,
stored less, stored greater). In the cycle of the last byte the key is
inserted. A cell whose stored key is greater than the new key, or that is
empty, takes the contents of its neighbour toward the head, and the first such
cell takes the new key. A stored key equal to the new key counts as not
greater, and the new key is placed after the equal keys already stored. Sort
order is ascending, and bytes compare as unsigned values.

The insertion is one cycle by architecture. The last byte compare, the
decision from the neighbour's result and the 89-bit load form the longest path
of the tile, and the RTL must meet it at placement (section 17.4).

8.3 Schedule
~~~~~~~~~~~~

The tile takes 11 cycles for each key, as below.

=========  ==========================================================
cycle      action
=========  ==========================================================
0          key taken from the input FIFO into the compare register
1 to 9     bytes 0 to 8 compared against the filling row
10         byte 9 compared and the key inserted
=========  ==========================================================

A close transfer takes one cycle and closes the filling row. The two-entry
input FIFO holds a close and the first key of the next run while the last key
of a run is inserted.

At the full input rate a tile receives one record in eight, and eight records
fill 12.5 beats. Successive keys of a tile therefore arrive 12 or 13 cycles
apart. Eight tiles take 8 / 11 = 0.727 keys a cycle against the 0.64 offered,
a margin of 13.6%. In the 325 cycles in which a run of 208 records arrives,
each tile receives 26 keys and a close, which take 26 x 11 + 1 = 287 cycles
and leave 38 cycles spare.

8.4 Unloading
~~~~~~~~~~~~~

The unloading row presents its head cell on the run port from a register. Each
transfer shifts the row one cell toward the head. The last record of the row
carries run_last = 1. A closed row that holds no key gives one transfer with
run_empty = 1 and run_last = 1. Each row of a run thus ends with an end
marker, and a short run is merged in the same way as a full one.

Each cell has a clock gate. It is enabled in the cycles in which the cell
loads (insertion, unload shift or reset), and scan_en is its test enable.

9. Merge and packing
--------------------

9.1 Merge tree
~~~~~~~~~~~~~~

The merge tree has one leaf for each tile and seven two-way nodes in three
levels. Each leaf takes its tile's clamped run port and drives run_ready from
a register. Each node passes the smaller of its two head keys through a skid
buffer. On equal keys the input with the lower tile numbers wins. For equal
keys, all records of a lower tile therefore leave before those of a higher
tile.

The tree takes one tile mask for each run. A tile outside the mask contributes
nothing to the run. The run has ended when each tile in its mask has delivered
its end marker, and its last record then enters the merge FIFO with a last
flag. The merge FIFO holds key, slot and last flag for 16 records. Since a
close without records creates no run, each run has a last record.

The output order of a run is therefore sorted by key, then by tile, then by
arrival within the tile. The order is fully defined, though not stable across
tiles, and the reference model reproduces it exactly.

9.2 Merge FIFO depth
~~~~~~~~~~~~~~~~~~~~

A full run arrives in 325 cycles and leaves in 325 beats. The output therefore
has no spare cycle. The tree runs ahead of the packer by the depth of the
merge FIFO, which lets each tile empty its unloading row before its filling
row closes. When a run closes, its first record reaches the FIFO about 20
cycles later, a first estimate made of the last insertion, the close and swap,
the leaf and three tree levels, and the payload read. During that time the
packer must keep sending the previous run at 0.64 records a cycle, which takes
20 x 0.64 = 12.8 records. The FIFO therefore needs at least 13 entries. It has
16, three entries or about 4.7 cycles of margin. The latency does not grow
with CELLS_PER_ROW, so the depth holds at 26 cells a row.

9.3 Packer
~~~~~~~~~~

The packer pops the merge FIFO, requests the payload of each record from the
run buffer and joins it to the key as a 100-byte record. It packs records onto
64-byte beats in the layout of section 5, and 16 records fill 25 beats. It
requests a payload only when it has room for the returned data, so
back-pressure on m_axis stalls the read side without loss.

The tree root, the merge FIFO and the packer insert no idle cycle between
runs. Each run begins on a new beat, which costs no cycle for a full run
because 208 records fill 325 beats.

10. Configuration
-----------------

A beat with s_axis_tuser = 1 is a configuration beat. It carries the tile
count in the field below.

============  ===============  ==========================================================
field         bits             meaning
============  ===============  ==========================================================
tile count    tdata[3:0]       1 to 8 legal, 0 and 9 to 14 illegal, 15 status clear
unused        tdata[511:4]     ignored
tkeep, tlast  s_axis_tkeep,    ignored
              s_axis_tlast
============  ===============  ==========================================================

A configuration beat first closes the current run with the old count. A legal
count then takes effect for the next run, whose length is count x
CELLS_PER_ROW records. An illegal count is ignored and sets stat_err_count,
and the current run still closes. A configuration beat also ends an open job.
If bytes of an incomplete record are left, they are dropped and
stat_err_partial is set. The tile count is 8 after reset.

From release 1.2 the count 15 is no longer illegal. Such a beat is a status
clear (section 20). It closes the run and ends the job as every configuration
beat does, keeps the tile count and does not set stat_err_count. Up to
release 1.1 the count 15 was illegal and set stat_err_count.

A lower count strands no records, since each run carries its tile mask. The
clock of a tile at or above the count stops only once both of its rows are
empty (section 12.5).

11. Error handling and status
-----------------------------

An error does not stop the unit. Each error sets a sticky status flag that
clears at rst_n and, from release 1.2, at a status clear (section 20). The
errors and the responses are listed below.

================  ==================================================  =========================================
flag              case                                                response
================  ==================================================  =========================================
stat_err_partial  1 to 99 bytes left after the last complete record   bytes dropped, complete records sorted,
                  at a tlast beat or a configuration beat             next job starts aligned
stat_err_count    configuration beat with count 0 or 9 to 14          count ignored, current run closed
stat_err_bist     bist_start while the unit is busy                   start ignored, traffic not affected
stat_err_wait     payload write without a free slot in its bank       write waits, input stalled that cycle
================  ==================================================  =========================================

The left-over bytes are dropped even when the tlast beat also completes a
record. A job of 120 bytes therefore gives one record and drops 20 bytes. The
status outputs, stat_busy and stat_slots_used among them, and their timing are
given in the Mersin-SRT interface, section 2.

12. Power sequencing
--------------------

12.1 Supplies and clamps
~~~~~~~~~~~~~~~~~~~~~~~~

The board switches VDD_SORT off when the accelerator is idle. The die has no
power switches and no level shifters, since both supplies are 0.7 V and share
VSS. Each tile output passes through an AND gate on VDD in the top
(srt_iso_clamp), placed beside the tile's pins, and is clamped to 0 while
isolation is set. A clamped ready, valid or scan output is 0, which is the
idle value of each. scan_en opens the clamps of the tiles' scan_out so that
shift works in any power state. With the tiles off these outputs are unknown
in shift, and they reach only the top's scan_out ports.

Each tile output drives its clamp and nothing else. A buffer of the top on a
tile output net would sit on VDD with its input floating while the tile is
off, so repair must leave these nets alone. The enable of each clamp comes
from the enable register of srt_pwr_ctrl through buffers and inverters only,
and the enable of a scan_out clamp also from scan_en.

The UPF describes the two power domains, their supply ports and nets, the
supply states, and the clamps as an isolation strategy on the tile outputs
located in the parent.

12.2 Controller states
~~~~~~~~~~~~~~~~~~~~~~

The power controller moves through the states below. Its handshake with the
chip's power controller is a four-phase request and acknowledge.

=========  ======  ==========  ===========  ===  ==================  ==================================
state      clamps  tile reset  tile clocks  ack  input               left when
=========  ======  ==========  ===========  ===  ==================  ==================================
isolated   set     asserted    stopped      0    held off            4 cycles after the reset ends, for asleep once no test runs or is requested
waking     set     asserted    running      1    held off            16 cycles have passed
awake      open    released    running      0    accepted            the request is seen
draining   open    released    running      0    up to the job end   s_axis_tready is 0, no job is open, the unit is idle and no test runs or is requested
asleep     set     asserted    stopped      1    held off            the request falls
=========  ======  ==========  ===========  ===  ==================  ==================================

The isolated state is left for waking when the synchronized request is 0.
When it is 1, the controller enters asleep once no test runs or is requested
(bist_start at 0), and stays isolated until then. Waking entered from a reset
keeps the acknowledge low. At the end of waking the controller releases
isolation, then the tile reset, drops the acknowledge and enters awake. At
the end of draining it sets isolation, asserts the tile reset and stops the
tile clocks, one step a cycle, and enters asleep once no test runs or is
requested.

12.3 Sleep and wake
~~~~~~~~~~~~~~~~~~~

On a request the top keeps accepting input up to the last beat of the open
job, or stops at once if no job is open. It then holds s_axis_tready low and
drains all runs, until no job is open, no beat is in flight, no slot is in
use, the merge path and the packer are empty and the tiles are empty. A job
whose first beat is taken in the last cycles before s_axis_tready falls is
taken to its last beat, and its runs leave on m_axis before draining ends. The
same holds for a configuration beat or a one-beat job. A memory test that
runs or is requested is allowed to end, and with bist_start held at 1 draining
waits until bist_start falls and the last test has ended. The controller then
sets isolation, asserts the tile reset, stops the tile clocks and raises
pmu_sleep_ack. A test start accepted during those three steps holds the
acknowledge until that test has ended. The chip's power controller then
switches VDD_SORT off.

To wake, the chip's power controller restores VDD_SORT and waits until it is
stable before it drops the request. The top then runs the tile clocks with the
tile reset asserted for 16 cycles. It releases isolation, then the tile reset,
and drops pmu_sleep_ack. Only then may s_axis_tready rise. A request is not
withdrawn before its acknowledge, and a sequence once started is completed.
A test started while the unit is asleep runs with pmu_sleep_ack at 1.

12.4 Reset state and settle wait
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset state of the controller is the isolated state, with pmu_sleep_ack
low. A core reset therefore cannot open the clamps of unpowered tiles. After
the internal reset ends, the controller stays isolated for a settle wait of 4
clk cycles. With the synchronized request at 0 it then runs the wake sequence,
which clocks the tiles under reset and clears any rows left from before the
reset. With the request at 1 it goes to the asleep state and raises
pmu_sleep_ack at the end of the wait when no test runs and bist_start is 0.
Otherwise it waits, with the tiles isolated, in reset and stopped, until the
test has ended and bist_start is 0, and then raises pmu_sleep_ack.

The wait lets the live request pass the whole synchronizer before the
controller decides. The synchronizer needs two clk edges to show the level of
the pin, a request that changes near the end of the reset can take one more
edge to resolve, and the controller registers its decision on the fourth.

12.5 Tile clocks
~~~~~~~~~~~~~~~~

The clock of each tile is gated in the top. The enable of tile t is set when
the controller runs the tile clocks and either the tile reset is asserted, t
is below the current tile count, or tile t still holds a key or an unfinished
row or has a transfer waiting for it at the dealer. The top tracks the last
condition from the transfers on the tile's ports. The reset term lets the
wake sequence clear every tile, including an unpowered one at or above the
tile count.

13. Scan
--------

After the floorplan, scan flops replace all flops except the four of the two
reset synchronizers, which clear asynchronously and have no scan twin in the
kit; they stay off the chains. The chains are stitched by location after
global placement. A chain stays within one supply and one clock and holds at
most 350 flops. Clock gates take scan_en on their test enable. The two flops
of the sleep request's synchronizer lie on a chain, and no chain ends on the
first stage of a synchronizer.

The chains are listed below with their first estimates, the flops of the
first synthesis and the lengths of the stitched layouts.

=====  =======  ======  ==============  ===============  =============
level  clock    chains  first estimate  first synthesis  flops a chain
=====  =======  ======  ==============  ===============  =============
tile   clk      16      about 4,800     5,163            322 or 323
top    clk      48      about 12,500    15,871           319 to 337
top    fab_clk  2       514             514              257
=====  =======  ======  ==============  ===============  =============

A tile of 26 cells a row holds 4,680 flops in its two rows (52 cells of 90
bits), 104 for the cells' compare results, 180 in the input FIFO and about
200 in the compare register, head register and sequencer, about 5,160 in all.
The first synthesis gave 5,163. Sixteen chains hold the whole accepted range
of CELLS_PER_ROW, since 26 is its largest value.

The first estimates of the top's largest registers were the realigner and
packer (about 2,200 and 2,500), the merge tree (about 2,500), the merge FIFO
(1,440), the write stage and lane registers (about 2,400), the dealer (about
750) and the free map (512). The first synthesis found 16,389 flops in the
top, with the merge tree and its FIFO at about 4,300 and the packer's
six-record queue at about 5,700. Less the 514 bus flops and the four
reset synchronizer flops, 15,871 fall to the 48 clk chains, which hold up to
16,800. The bus pipeline has two stages of 257 flops on fab_clk.

Each tile has 16 chains on its scan ports, and the top connects them straight
to its scan ports, so that no tile chain passes through a top flop or the far
side of a clamp. The index map of scan_in and scan_out is below.

==============  ===================================================
index           chain
==============  ===================================================
16t + c         chain c (0 to 15) of tile t (0 to 7)
128 to 175      top chains 0 to 47 on clk
176, 177        top chains 0 and 1 on fab_clk
==============  ===================================================

In the RTL, scan_out[15:0] of the tile and scan_out[177:128] of the top are
tied to 0; the layouts stitch the chains and drive them. Top scan_out[127:0]
come from the tiles through their clamps.

14. Memory test
---------------

srt_mbist runs March C- on all six macros at once through the test mux of each
srt_sram_256x256 wrapper. It writes and reads all-zero and all-one words. The
elements are listed below.

=======  ==========  ===============
element  order       operations
=======  ==========  ===============
1        up          w0
2        up          r0, w1
3        up          r1, w0
4        down        r0, w1
5        down        r1, w0
6        up          r0
=======  ==========  ===============

Ten operations a word on 256 words take 2,560 cycles, and the test takes about
2,600 cycles with its pipeline. It starts only when the unit is idle (no job
open, no beat in flight, no slot in use, the merge path and the packer empty)
in the cycle of the start and the two after it, with the tiles on or off
(Mersin-SRT interface, section 7). The input is stalled while it runs. A
start while the unit is busy is ignored and sets stat_err_bist, because the
test overwrites all slots. A start while a test runs is ignored without a
flag. pmu_sleep_ack waits for a test that runs or is requested before it
rises (section 12.3).

The kit's simulation model of the macro ORs writes into the stored word. The
project simulates the macro with a behavioural model in which a write replaces
the word and a read takes one cycle, and which can plant a stuck bit.

15. Floorplan
-------------

The first figures of this section were derived from the cell estimates and
the macro size, and they are kept below as first estimates. The layout
replaces them. The tile's figures come from the tile floorplan at 26 cells a
row, and the top's from the top floorplan on that tile's abstract. The first
top floorplan, on an early abstract of the tile, is described in the run
record Top floorplan and static drop estimate.

15.1 Sizes
~~~~~~~~~~

**Tile.** The first estimate was about 26,000 instances a tile, of which about
4,800 were flops. At 0.36 um2 for a scan flop (SDFHx1) and an average of
0.10 um2 for the other cells, its cells would take about 3,850 um2. At 58%
utilization and an aspect of 2.5 that gave about 52 x 130 um (6,760 um2). The
tile floorplan at 26 cells a row counts 19,614 cells with 5,163 flops, which
take 3,302 um2 once the flops are swapped for their scan twins. Sized for 58%
once placed, at an aspect of 2.5, the tile is 49.25 x 123.12 um. From release
1.1 on, this outline (49.248 x 123.120 um) and the die below (303.53 x
406.35 um) are fixed inputs of the floorplans, shared by both speed grades
(section 19), and tile utilization is measured in that outline against 58%.
From release 1.2 the tile holds 35.2 um2 of spare cells (section 15.7), and
its placed utilization is 58.8% with them and 58.2% without them.

**Lanes.** The macro fakeram7_256x256 is 33.25 um wide and 84.0 um tall, with
all 523 signal pins on its left edge on M4. A lane is two macros facing a
column of about 20 um, which is 33.25 + 20 + 33.25 = 86.5 um, and three lanes
take about 260 um. The column holds the lane's write register, read mux and
read register and the wrappers' test muxes (about 300 um2), and hold buffers
for the macros' 50 ps hold at all corners, about five an input on 532 inputs
(40 to 190 um2). With a halo of 2 um beside each macro, the column has about
16 x 84 = 1,340 um2 of rows. It is then below 40% utilized and leaves room for
its 1,046 macro pins to be routed. The top floorplan keeps the column at 20 um
and the three lanes at 259.5 um.

**Spine.** The spine is the macro row (84 um) between two interface strips of
about 26 um, which is 136 um tall. Its width is the three lanes, a west end of
40 um for the stream logic and an east end of 4 um. The top floorplan makes it
303.53 x 136.35 um. A tile row is 4 x 49.25 + 3 x 12 = 232.99 um wide, which
leaves 66.5 um free at the west end of each tile band. The first estimate,
with tiles of 52 um, was 244 um and 56 um.

**Die.** The die is 303.53 um wide, six bump columns at 50 um. Its height is
two edge strips of 11.88 um, two tile rows of 123.12 um and the spine, which
is 406.35 um in the top floorplan (123,341 um2, within the outline goal of
123,500 um2 fixed at RTL freeze). The first estimate was 300 x 430 um, with
tile rows of 130 um, edge strips of 12 um and a gap of 8 um between each tile
row and the spine, so that the die held nine bump rows. A tile band of 123 um
holds two rows of the 50 um array and not three, so the first top floorplan
dropped the gap. On the early abstract (47.52 x 118.26 um) it gave a die of
303.53 x 391.23 um.

**Top logic.** The first estimate was 30,000 instances, whose cells would take
about 6,300 um2 of the about 58,000 um2 of rows outside the tiles and macros.
The first synthesis gave 68,962 instances. Their cells take 9,630 um2 of the
51,660 um2 of rows in the first top floorplan (18.6%). The top is therefore
sized by its macro row, its tile rows and its pins rather than by its cells.

15.2 Regions
~~~~~~~~~~~~

The regions of the die are listed below, with the first estimates and the
sizes of the tile and top floorplans.

=======================  ==================  ===================  ===========================================================
region                   first estimate      floorplan            content
=======================  ==================  ===================  ===========================================================
tile                     about 52 x 130 um   49.25 x 123.12 um    58% utilization, aspect 2.5, pins on the edge facing the spine
channel between tiles    12 um at most       12 um                bus repeaters, VDD straps, separation of the grids
lane column              about 20 um         20 um                lane write register, read mux and register, hold buffers
north and south strips   12 um at most       11.88 um             bus port buffers
gap, tile row to spine   about 8 um          none                 (dropped in the first top floorplan)
spine                    about 300 x 130 um  303.53 x 136.35 um   interface strips, macro row, west stream logic
west end of a tile band  about 56 x 130 um   66.5 x 123.12 um     stream logic, slot allocator, packer, bus repeaters
die                      about 300 x 430 um  303.53 x 406.35 um   two tile rows, spine, edge strips
=======================  ==================  ===================  ===========================================================

15.3 Placement
~~~~~~~~~~~~~~

Tiles are placed by instance name, R0 in the north row and MX in the south
row, so that their pins face the spine. The tiles of a row stand at the east
end of their band, 61.25 um apart (a tile and a channel). The six macros form
one row across the spine in three lanes. In each lane the macro of bank 0 is
mirrored (MY, pins east) and the macro of bank 1 is not (R0, pins west), so
that both face the lane column. Adjacent lanes stand back to back.

Each tile's key register, clamps and merge leaf sit in a placement guide of
four rows in the interface strip beside its pins. The 514 bus registers sit in
a band of four rows across the die on the macro side of each interface strip.
The merge tree's root and the merge FIFO lie between the interface strips and
the west end. The realigner, slot allocator and packer fill the west end of
the spine beside the stream ports and spread into the free west ends of the
tile bands. The channels and edge strips carry soft blockages, so that only
repair buffers (bus and port buffers) are placed there.

A trial placement of one lane alone, with its clock tree, hold repair at the
fast corner and global routing, confirms the width of the lane column before
the top floorplan is fixed.

15.4 Pins
~~~~~~~~~

Pins are placed by interface on the edges below.

==========================  ========================  ======
interface                   edge                      layers
==========================  ========================  ======
s_axis, m_axis, clk, rst_n  west edge of the spine    M4, M6
fab_in, fab_clk, fab_rst_n  north edge of the die     M7
fab_out                     south edge of the die     M7
pmu, bist, stat, scan       east edge of the spine    M4, M6
tile ports                  tile edge facing spine    M5
==========================  ========================  ======

The west edge carries about 1,160 stream pins on 130 um, or 8.9 a um. M4 and
M6 at twice their track pitch (96 and 128 nm) give about 18 pins a um, twice
what is needed. A tile has 220 signal pins on its 49.25 um edge, which M5 at
twice its track pitch holds with room to spare.

15.5 Power grid and bumps
~~~~~~~~~~~~~~~~~~~~~~~~~

Supply comes from a 50 um bump array aligned to the floorplan, six columns by
seven rows in the first top floorplan, which the floorplan on the 26-cell tile
keeps. The rows are centred on the spine. Three lie over the spine and two
over each tile band, where the first estimate had three over each band and
nine rows in all. Rows over the tile bands carry VDD_SORT and VSS, except the
west column, which lies over the free west end of the band and carries VDD.
Rows over the spine carry VDD and VSS. Each row alternates supply and VSS
bumps, offset by one column from the next row. The spine holds three bump
rows, because VDD feeds the six macros (60 mW) and all top logic, and a single
row was estimated to exceed the top's drop share from the macros alone.

The bumps of each net are listed below.

========  =====  ==================================================
net       bumps  where
========  =====  ==================================================
VDD       11     9 in the three spine rows, 2 over the west band ends
VDD_SORT  10     5 over each tile band, in its two rows
VSS       21     every row
========  =====  ==================================================

M8 and M9 carry the mesh, straps of 1.6 um at a pair pitch of 6 um over the
whole die. Ground straps run unbroken, and M9 power straps are cut where a
bump row changes supply. The grid of each tile ends in M6 pins, which the top
reaches through M7 straps of 0.544 um at 8 um and V6 vias. The channels and
edge strips get VDD on those M7 straps from the grid of the spine. Static
drop is computed with points on M9 under each bump as the sources.

A static drop estimate on the first top floorplan, with the bumps, the macros
at 10 mW and the estimated logic power, was run before placement. Its results
against the top's share of 2.0% are listed below (run record Top floorplan and
static drop estimate). They are estimates, with estimated currents and no
clock tree, and they leave out the tile's own drop.

================================  ======  ======  ========
case                              VDD     VSS     VDD_SORT
================================  ======  ======  ========
three VDD rows over the spine     0.74%   0.68%   1.10%
one VDD row over the spine        1.63%   0.68%   1.10%
================================  ======  ======  ========

15.6 Bus
~~~~~~~~

The neighbour's bus crosses both tile rows on M7, which the tiles leave free.
It is registered twice in the spine, once in each interface strip. It thus
takes 2 fabric cycles from north to south against the neighbour's budget of 4.
Its registers and buffers stand only in the spine, the channels, the edge
strips and the free west ends of the tile bands, all on VDD. The bus pins span
the middle 80% of the north and south edges, so the bits west of tiles 0 and
4 cross the west ends of the bands. Each of the three segments is at most
about 160 um of M7 (north edge to the north strip, across the macro row, south
strip to the south edge), against 520 ps of the fabric period that the 450 ps
port delay and 30 ps of uncertainty leave.

15.7 Spare cells
~~~~~~~~~~~~~~~~

From release 1.2 both levels hold spare cells, so that a late change can be
made in metal alone. Spares are placed in groups after scan stitching and
global placement, on a regular grid over the free standard-cell rows, and
each group stands in two abutting rows. A group holds the cells below, all
RVT, about 1.95 um2 with its two ties.

=============  ======  ========================================
cell           count   use
=============  ======  ========================================
INVx1          2       inversion
BUFx2          1       buffering
NAND2x1        2       logic
NOR2x1         2       logic
AOI21x1        1       logic
OAI21x1        1       logic
AOI22x1        1       logic
OAI22x1        1       logic
XOR2x1         1       logic
AO21x1         1       AND-OR
BUFx6f         1       larger driver for a long or loaded net
HB1xp67        1       hold delay
SDFHx1         1       scan flop
TIELOx1        2       hold the inputs of each row low
=============  ======  ========================================

Every input of a spare is tied to one of its group's two ties, so that
connecting a spare changes routing layers alone, and outputs are left open.
Spare instances are named ``spare_gNN_role``. Scan stitching, the chain checks and
the clock tree skip them, spare gates and ties are dont_touch, and spare flops
have clock, data and scan pins tied and stand off the chains. The spares are
placed fixed, so the legalizer moves other cells around them.

The grids are listed below. The tile's grid covers its whole core. The top's
grid takes columns a third of a lane apart (28.83 um), which meet the middle
of each lane column, the free west end of the spine and the west ends of the
tile bands, where the realigner, slot allocator and packer sit. Its heights
are two in each interface strip, 5 um either side of the bus band at the
strip's middle, three along the macro row and four in each tile band. Points
on a tile, a macro, a placement guide, a blockage or the halo of a block are
dropped. Release 1.2 kept 68 of the top's points. From release 1.3 the tile
interface guides also hold the merge leaves' skid registers, which lost
their hold multiplexers and so lie within two cells of the tile pins, and the
corner keep-outs are deeper, so 59 remain.

=====  ========================================  ======  ==========  ==============
level  grid                                      groups  cell area   register reach
=====  ========================================  ======  ==========  ==============
tile   3 x 6 cells of 16.27 x 20.43 um, centres  18      0.96%       15 um
top    10 columns by 15 heights, free points     59      0.97%       30 um
=====  ========================================  ======  ==========  ==============

The register reach is the largest distance allowed from any register to the
nearest spare of each kind. A point of the tile's grid is at most 13.06 um
from every register of its cell.

16. Clocking
------------

clk enters at the west edge. One tree in the top drives the top's flops, the
eight tile clock gates and the clock pins of the six macros. The tile clock
gates stand in the interface strips beside each tile's clock pin. The tree is
balanced to the flops inside the tiles, with the tile's clock insertion taken
from its timing views. The macros' clock pins are left off the tree when it is
built and are then joined to the register tree, so that each macro is clocked
with the lane registers that feed and read it. This keeps the hold repair at
the macros' inputs small.

Each tile builds a tree from its clock pin to its flops and per-cell gates.
fab_clk has a separate small tree to the 514 flops of the bus pipeline in the
two interface strips.

The clock gates are listed below. All are srt_clock_gate, and their enables
come from registers.

===============  ======================  =================  ===========  ==================================================
gate             placed                  count              test enable  enable
===============  ======================  =================  ===========  ==================================================
tile clock gate  top, beside the tile    8                  scan_en      tile clocks on, and tile reset asserted, tile below the count or in use
cell clock gate  tile, beside the cell   2 x CELLS_PER_ROW  scan_en      the cell loads (insertion, unload shift or reset)
===============  ======================  =================  ===========  ==================================================

17. Timing budgets
------------------

17.1 Clocks
~~~~~~~~~~~

All paths are timed with 5% early and late derates on cells and nets. The time
that each clock leaves after uncertainty is listed below.

=======  ========  ==================  ==================
clock    period    setup uncertainty   left for the path
=======  ========  ==================  ==================
clk      1,250 ps  38 ps               1,212 ps
clk 900  1,111 ps  38 ps               1,073 ps
fab_clk  1,000 ps  30 ps               970 ps
shift    10 ns     38 ps               9,962 ps
=======  ========  ==================  ==================

clk and fab_clk are asynchronous clock groups, since no data crosses between
them. The paths into the first flop of each synchronizer (rst_n, fab_rst_n,
pmu_sleep_req) are not timed, because that flop exists to take an arrival at
any time. Any other exception carries its reason in the constraints.

17.2 Ports
~~~~~~~~~~

Port budgets are counted from the mean clock arrival at the registers. Minimum
external delays are 0 ps. Inputs are driven by BUFx2_ASAP7_75t_R and outputs
are loaded with 5 fF. The budgets are listed below. The two fab_clk scan
chains' ports are test ports, not the neighbour's bus, and take the unit's own
port budgets against fab_clk.

==============================  ==============  ===================
ports                           external delay  left inside
==============================  ==============  ===================
top inputs on clk               500 ps          712 ps
top outputs on clk              625 ps          587 ps
fab_in                          450 ps          520 ps
fab_out                         450 ps          520 ps
scan_in 176, 177 on fab_clk     500 ps          470 ps
scan_out 176, 177 on fab_clk    625 ps          345 ps
all top ports, shift mode       4.0 ns          5.96 ns
tile inputs                     667 ps          545 ps, 406 ps at 900 MHz
tile outputs                    667 ps          545 ps, 406 ps at 900 MHz
==============================  ==============  ===================

The top's port budgets are given in ps and are the same in both speed grades,
since the neighbours' clock-to-output and wires do not scale with the core
clock. Most paths between the top and a tile run from register to register,
but not all of them. run_ready and the tile's rst_n also reach the enables of
the cells' clock gates, whose clocks arrive about 120 ps ahead of the tile's
flops. The tile's constraints give the outside of every tile port 667 ps in
both grades, which is 60% of the 900 MHz period, so that one tile layout
meets both tile configurations with one boundary. The split closes nothing by
itself. The top is timed against the tile's Liberty views, and flat timing of
the whole die at both periods, in every mode at the slow and fast corners, is
the check of the sum.

17.3 Static drop
~~~~~~~~~~~~~~~~

The static drop limit is 3% at 1.25 times peak power. Static drop is linear in
current. This equals 3 / 1.25 = 2.4% at peak power. Peak power is the
full-rate workload of random keys with every row inserting, with each macro
counted as 10 mW (11.25 mW at 900 MHz). Drops of the two levels add. The 2.4% is therefore shared
out as below.

=====  =============  ==============  =================================
level  share at peak  at 0.7 V        path
=====  =============  ==============  =================================
top    2.0%           14.0 mV         bumps to its cells and the tile pins
tile   0.4%           2.8 mV          tile pins to its cells
sum    2.4%           16.8 mV         21 mV (3%) at 1.25 times peak
=====  =============  ==============  =================================

17.4 Paths to watch
~~~~~~~~~~~~~~~~~~~

The insertion path of the tile is the longest of the design (section 8.2). If
a cell's gate enable is taken from its compare result, the path ends at the
gate, whose clock arrives ahead of the cell's flops, and it loses that
insertion delay. run_ready is the one tile input that does not end in a
register. It drives the shift of the unloading row, about 2,340 flops, and the
enables of the cells' clock gates, within the time left inside the tile. The
gating check at those enables is the tile's worst path at both grades, and
the layout's path lists report it beside the register paths. The macros need
50 ps of hold on all inputs at all corners.

17.5 Other targets
~~~~~~~~~~~~~~~~~~

The remaining implementation targets are listed below.

==================================  ================================================
target                              limit
==================================  ================================================
SLVT share of cells                 35% at most at each level
tile utilization                    58%
channels between tiles              12 um at most
scan chain length                   350 flops at most, one supply and clock a chain
bus, north to south                 4 fabric cycles at most, registers and buffers on VDD
==================================  ================================================

18. Verification
----------------

The reference model is independent of the RTL and reproduces the output order
of section 9.1 exactly. The top-level testbench is self-checking. Its
scoreboard compares each output beat with the model, and a watchdog ends any
run that stops making progress. The runs of the testbench, selected by +test,
are listed below.

============  ================================================================================
+test         stimulus and checks
============  ================================================================================
workload      full-rate random keys, m_axis_tready at 1, 11 full runs, throughput figure
ties_jobs     equal keys within and across tiles, jobs of 1, 3, 4, 7, 8, 100, 196, 200, 212 and 216 records back to back, first record of each run on tile 0
partial       jobs of 120, 150 and 164 bytes each followed by a normal job, a configuration beat inside a job, 208 records and a 20-byte remainder
config        counts 8, 4, 8 after a job end and in mid-stream, counts 0 and 9, a configuration beat as the first beat after reset and after a finished job
backpressure  m_axis_tready low for 2,000 cycles and in random patterns, peak of stat_slots_used, a bank overflow in which writes wait
resets        each reset alone in mid-traffic at its minimum length, an access in the first cycle after it ends, both resets together, random start states, rst_n in each cycle of a request crossing its synchronizer
sleep         sleep requests in mid-record, in mid-run, on the last beat of a job and beside a configuration beat, rst_n at minimum length while asleep and in each step of sleep and wake, a request during a memory test, then the edge of draining: the first beat of a job, a one-beat job, a configuration beat and a memory test start 0 to 10 cycles after a request at a random phase, bist_start held over the request, and a start 0 to 8 cycles after rst_n ends with the request at 1, where pmu_sleep_ack must follow stat_busy at 0 and the last output beat and never rise while a test runs
bist          a test on an idle unit that passes, a start in mid-job that is refused and flagged, a planted stuck bit that fails, a test while asleep
clear         status clear alone with all four flags set, each flag set one cycle before, in and one cycle after the clear cycle, counts 0 and 9 to 14 next to a clear and with a count error in flight, a clear sent as soon as stat_busy falls, random configuration beats, clears among jobs with output stalls, a clear in the first cycle after each reset
============  ================================================================================

The workload run sends one job of 11 full runs (2,288 records in 3,575 beats)
with no idle input cycle. Each tile then inserts a key once in 12 or 13
cycles, which is the peak activity used for power. The run prints FIGURE
records_per_kcycle, the records accepted on s_axis per 1000 clk cycles. The
count covers whole 25-beat groups (16 records each) from the first beat of the
second run to the end of the stream, which is 130 groups. A full stream gives
exactly 640, which is the goal, and a single lost input cycle in the window
brings the figure below it. The run also checks that the output stays valid
without a gap (Mersin-SRT interface, section 4.4).

Further checks run outside the testbench, as listed below. The layout checks
read the final layouts and the reports of the whole sign-off of each level,
and one that cannot read its inputs fails.

==========================  ===========================================================================
check                       content
==========================  ===========================================================================
power-off simulation        tile outputs driven to X while isolated, clamps hold, rst_n while asleep, wake, reset and a sort that matches the model
four-state boot             no control output unknown after reset, with the tile flops starting at X
scan shift simulation       a pattern flushed through every chain of both levels
lane trial placement        one lane alone with its tree, hold repair at the fast corner and global routing, column utilization and overflow
floorplan drop estimate     static drop on the top floorplan before placement, with bumps, macros at 10 mW and estimated logic power
first synthesis cell count  counts of both levels against the estimates and planned sizes, SLVT share, CELLS_PER_ROW
SLVT share                  cells of each level whose master ends in _SL, against the limit of section 17.5
tile output clamps          each tile output drives one AND gate of the top alone, on VDD, outside every tile and enabled as section 12.1 gives
bus stages and regions      fab_clk register stages from fab_in to fab_out, supply and region of every cell on those paths (section 15.6)
power intent                the UPF read by OpenROAD's read_upf on the top netlist, and every name in its strategies found in the netlist
flat timing                 the top and each tile copy with their own parasitics, setup and hold in every mode at the slow and fast corners
static drop of both levels  the top's drop plus the tile's on each supply, from the sign-off reports, against 2.4% at the workload's power
clock-path slew             every clock tree pin at each mode and corner, only where the constraints limit clock-path slew
==========================  ===========================================================================

The first synthesis, the tile layout and the top floorplan have run, and the
figures that they gave are marked where they appear. The other figures of
this specification are design values and first estimates, and measured
figures are recorded with the runs that give them.

19. Speed grades
----------------

Release 1.0 was signed off at 800 MHz, for the DDR5-6400 controller. Release
1.1 adds a 900 MHz grade for the DDR5-7200 controller, whose clock is
1.111 ns. One layout serves both grades. Synthesis and layout close both
levels at 1.111 ns, and the same netlists, DEF and GDS are signed off under
four configurations: srt_tile and mersin_srt at 800 MHz, and srt_tile_900
and mersin_srt_900 at 900 MHz. The 900 MHz top takes its tile's figures from
the 900 MHz tile run.

The differences between the grades are listed below.

==================================  ==================  ==================
item                                800 MHz             900 MHz
==================================  ==================  ==================
clk period at SS                    1.25 ns             1.111 ns
rst_n and pmu_sleep_req bound       1,250 ps            1,111 ps
run buffer macro power              10 mW               11.25 mW
workload and testbench clock        1.25 ns             1.111 ns
records per second (640 a kcycle)   512 million         576 million
==================================  ==================  ==================

Everything else is shared. The fabric clock stays at 1 GHz and shift at
100 MHz, with the same uncertainties, corners and three modes. The port
budgets stay in ps (input 500, output 625, bus 450, the tile's boundary 667),
as do the outlines, channels, routing layers, scan rules and the SLVT share
of at most 35% of each level's cells. The drop limit stays 3% at 1.25 times
peak power, shared 2.0% to the top and 0.4% to the tile. The throughput goal
stays 640 records per 1000 cycles, so the record rate scales with the clock.

The macro power scales with its access rate. Each grade's power and drop
come from the workload run at its own period, since the same activity a cycle
draws more current at the faster clock.

The constraints take the grade as a variable beside the mode (grade, 800 by
default), so that one file gives both periods. The bounds on rst_n and
pmu_sleep_req follow the core period. The insertion stays one cycle. At
1.111 ns every full-cycle path loses 139 ps, and the paths that bind are the
gating check at the cells' clock-gate enables in the tile (section 17.4) and
m_axis_tready into the packer's entry registers in the top. Both close by
physical means (run record Speed grade of 900 MHz).

20. Status clear
----------------

20.1 Function
~~~~~~~~~~~~~

From release 1.2 a configuration beat whose tile count field (tdata[3:0]) is
15 clears the four sticky error flags without a reset. The clear is decoded
at the tile count register (srt_cfg) in the cycle in which the dealer hands
it the beat, and it acts on the flags' next state in the top. It adds no
register, no port and no path from a port. Release 1.2 made it in metal on
the routed layout, and from release 1.3 it is part of the RTL of the base.

The flags are cleared in the cycle after the decode cycle. A flag that an
error sets in the decode cycle itself stays 1, so an error is never lost to a
clear that meets it. Every flag that rises in the first cycle of the clear or
later therefore stays 1.

On an idle unit the beat taken on s_axis in cycle A passes the stages below.

=====  ==================================================================
cycle  stage of the clear beat
=====  ==================================================================
A      beat taken on s_axis
A+1    realigner beat register
A+2    realigner token register, stat_busy reads 1 from here
A+3    dealer queue, taken by the dealer
A+4    count decode, where the flags' next state is 0
A+5    flags read 0, stat_busy still reads 1
A+6    stat_busy can read 0
=====  ==================================================================

The dealer takes no token in the two cycles after a configuration beat, and a
clear that closes a run waits for the mask of the run before it. A clear
behind other beats or runs is therefore decoded later than A+4.

20.2 Set and clear in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each flag has its own set pulse. The cycle in which the pulse rises for an
error on an idle unit is listed below.

================  ==============================================================  ================
flag              error, taken or raised in cycle B                               set pulse
================  ==============================================================  ================
stat_err_partial  beat that ends a job with left-over bytes                       B+2
stat_err_count    configuration beat with an illegal count                        B+5
stat_err_bist     bist_start while the unit is busy                               B+1
stat_err_wait     record that finds no free slot in its bank in cycle B           B+1
================  ==============================================================  ================

With the decode in cycle D, the outcome for the partial record flag is as
follows. The beat that drops the bytes follows the clear on an idle unit.

=================  ===============  ========================================
beat taken         set pulse        stat_err_partial from D+1
=================  ===============  ========================================
A+1                D-1              0, the drop is cleared
A+2                D                1, the set wins
A+3                D+1              1, rises one cycle after the clear
=================  ===============  ========================================

The outcome for the memory test flag follows the same rule, as listed below.

=================  ===============  ========================================
bist_start high    set pulse        stat_err_bist from D+1
=================  ===============  ========================================
A+2                D-1              0, the refusal is cleared
A+3                D                1, the set wins
A+4                D+1              1, rises one cycle after the clear
=================  ===============  ========================================

A write wait meets the clear only while the dealer holds the clear and a
record behind it waits in the write stage. The outcome is listed below.

=================================  ========================================
last write wait pulse              stat_err_wait from D+1
=================================  ========================================
D-1, none later                    0, the wait is cleared
D                                  1, the set wins
first pulse D+1                    1, rises one cycle after the clear
=================================  ========================================

The count error and the clear never meet in one cycle. A configuration beat
ahead of the clear is decoded at least three cycles before it, so its set
pulse comes at least two cycles before the clear's decode. One behind it is
decoded at least three cycles later. The outcome is listed below.

==============================================  ====================================
illegal count                                   stat_err_count after the clear
==============================================  ====================================
directly ahead of the clear, set pulse at D-2   0
directly behind the clear, set pulse at D+4     1
==============================================  ====================================

20.3 Errors raised before the clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The beats pass the realigner, the write stage and the dealer in order, so an
error of a beat taken before the clear is always raised before the clear's
decode. No such error can set a flag after the clear. The cases are listed
below.

================  ==========================================================================
flag              errors raised before the clear beat is taken
================  ==========================================================================
stat_err_partial  raised when the beat leaves the realigner, at least two cycles before the
                  decode. The clear beat's own dropped bytes are cleared too.
stat_err_count    set pulse at least two cycles before the decode, since the dealer takes no
                  token in the two cycles after a configuration beat
stat_err_bist     a start up to the cycle in which the clear is taken is refused by cycle
                  A+2, also one in cycle A-1 or A that the clear beat itself refuses
stat_err_wait     a record ahead of the clear waits at least three cycles before the decode
================  ==========================================================================

Errors raised after the clear beat is taken but before its decode are
cleared with the rest. On an idle unit this is a partial record dropped by
the beat taken in the cycle after the clear, and a refused start in the two
cycles after the clear is taken. While the dealer holds the clear, the drops
of up to two job ends behind it and a write wait that ends before the decode
are cleared too. An illegal count behind the clear always sets
stat_err_count. Software that must not lose such an error sends no further
beat and no bist_start until stat_busy has read 0 again (Mersin-SRT
interface, section 2).

21. Clock gates of the top
--------------------------

21.1 Gated banks
~~~~~~~~~~~~~~~~

From release 1.3 the top clocks each register bank that holds in most cycles
through a clock gate of its own (srt_clock_gate, the kit's latch-based
integrated clock gate). The gate's test enable is scan_en, so every gated
flop is clocked in scan shift. A gated bank has no hold multiplexer. Its
enable is the bank's exact load condition, so a load in a cycle in which the
bank should hold changes what it holds. None of the gated banks has a reset.

The 45 gates and their banks are listed below. The load rate is the share of
core clock cycles in which the gate opens in the workload run at the peak
rate (run record Power recovery).

==========================  =====  =========  ============================  ==========
bank                        gates  flops      enable                        load rate
==========================  =====  =========  ============================  ==========
packer record queue entry   6      801 each   push, at the write pointer    0.096
merge FIFO store entry      15     90 each    push, at the write pointer    0.037-0.042
merge leaf skid             8      91 each    push while the skid is empty  0.072
merge node skid, nodes 0-5  6      91 each    emit                          0.143-0.286
merge node skid, root       1      91         emit while the output holds   0.251
dealer key and slot         8      89 each    deal to that tile             0.072
run buffer queue tail       1      96         take while the head stalls    0.000
==========================  =====  =========  ============================  ==========

The packer's six-record queue is written once a record and read through a
one-hot read pointer, so an entry's 801 flops stay still from the record's
arrival until the entry is reused. Up to release 1.2 the queue shifted one
entry toward the head on every retired record and kept every flop clocked.
The head and the next record reach the beat shifter through an AND-OR
selection on the read pointer, which adds no register and no cycle of
latency. The held count and m_axis_tready path are unchanged.

The skids of the merge leaves load on every push while empty, and those of
the merge nodes below the root on every emit. A skid is read only once it is
valid, and it becomes valid only on a push or emit in a cycle in which the
output is held, so the wider enable changes no output. It keeps the next
node's key compare, which decides whether the output is held, off the gate
enables. The root's output is held by the merge FIFO's registered ready, so
its skid keeps the exact condition.

21.2 Banks left ungated
~~~~~~~~~~~~~~~~~~~~~~~

A bank is left ungated when a gate would save little or its enable could not
be tested. The rules are listed below.

==================================================  =============================================
bank                                                reason
==================================================  =============================================
fabric bus pipeline (fab_clk)                       its data is checked at the port every cycle
run buffer write data, address, enables             launch into the run buffer macros, whose clock
                                                    is taken from the leaf of such a register
packer key stages, payload register, output beat,   load in 57% to 100% of the cycles
merge FIFO head, root output, realigner registers
merge leaf and node outputs                         the enable depends on the next node's key
                                                    compare, too late for a gate ahead of the flops
free map words, memory test                         an extra load leaves the contents unchanged, so
                                                    an enable fault would not be seen
configuration, status, pointers and counters        fewer than 16 flops, or a synchronous reset
run buffer queue head                               loads in every cycle at the peak rate
==================================================  =============================================

21.3 Layout
~~~~~~~~~~~

Each gate is placed beside the flops that it drives and the clock tree is
built through it. A gate whose flops all lie in one tile's interface guide
joins that guide. The layout may resize and swap gate cells. The enable of a
gate reaches it ahead of its flops' clock by the gated subtree's insertion,
so the gating check is listed with the worst paths of both grades.
