====================
Mersin-SRT interface
====================

1. Port groups
--------------

Mersin-SRT is seen through its two streams, the bus pipeline, the power
handshake, the memory test, and the status outputs. The top has no
software-visible registers. The port list is given in the Mersin-SRT
specification, section 3, and the byte layout of records and beats in its
section 5. The port groups are listed below.

==========================  =========================  =========================================
group                       clock                      protocol
==========================  =========================  =========================================
s_axis (input stream)       clk                        AXI4-Stream, tvalid and tready
m_axis (output stream)      clk                        AXI4-Stream, tvalid and tready
fab_in, fab_out (bus)       fab_clk                    valid only, no back-pressure
pmu (power handshake)       request async, ack on clk  four-phase request and acknowledge
bist (memory test)          clk                        start request, done and fail levels
stat (status)               clk                        levels
scan                        shift                      shift mode only
==========================  =========================  =========================================

2. Visible state
----------------

The visible state of the unit is listed below. The tile count is held inside
the top and is seen only through the length of runs and the dealing of
records.

================  =====  =====  ========  =====================================================
state             width  reset  kind      content
================  =====  =====  ========  =====================================================
tile count        4      8      register  tiles used by each run, set by a legal configuration beat
stat_busy         1      0      live      a job is open, a beat is in flight, a slot is in use, or a record is in the merge path or the packer, up to the last output beat
stat_err_partial  1      0      sticky    left-over bytes were dropped at a job end
stat_err_count    1      0      sticky    a configuration beat with an illegal count was ignored
stat_err_bist     1      0      sticky    a memory test start was refused
stat_err_wait     1      0      sticky    a payload write waited for a free slot
stat_slots_used   10     0      live      run buffer slots written and not yet read
bist_done         1      0      level     a memory test has ended since the last accepted start
bist_fail         1      0      level     the last memory test found a mismatch, valid while bist_done is 1
pmu_sleep_ack     1      0      level     sleep acknowledge (section 6)
================  =====  =====  ========  =====================================================

The cases that set each sticky flag are given in the Mersin-SRT specification,
section 11. A sticky flag stays 1 until rst_n or, from release 1.2, until a
status clear (section 3). The timing of the status outputs is listed below.

================  ==============================================================================
output            timing
================  ==============================================================================
stat_err_partial  rises within 8 clk cycles of the beat that ends the job, later while records ahead of it wait for a tile (section 3)
stat_err_bist     rises within 8 clk cycles of the refused start
stat_err_count    rises before the first output beat of the next run, and within 32 clk cycles of the beat unless records or run closes ahead of it wait for a tile (section 3)
stat_err_wait     rises within 8 clk cycles of the cycle in which the write waited
stat_busy         rises in the second clk cycle after any beat is taken, configuration beats included, falls within 4 clk cycles of its last condition clearing
stat_slots_used   follows the writes and reads of the run buffer within 4 clk cycles
sticky flags      fall 5 clk cycles after a status clear is taken on an idle unit, later behind other beats
================  ==============================================================================

stat_busy counts a beat from the second cycle after it is taken until its
last effect is visible. For a configuration beat that is the cycle in which
the new tile count, stat_err_count of an illegal count or the flags of a
clear first show, and stat_busy falls at the earliest in that cycle. In the
first cycle in which stat_busy reads 0, and two cycles or more after the last
beat was taken, every flag that the beats taken so far set already reads 1,
and every clear among them has acted. A clear sent as soon as stat_busy reads
0 therefore misses no error of the beats before it. This definition holds in
every release from 1.0 and is stated from release 1.2. stat_busy does not see
a beat in the cycle in which it is taken and the one after, so a clear sent
on stat_busy alone must follow the last beat by two cycles or more.

3. Input stream
---------------

A beat is transferred on a clk edge at which s_axis_tvalid and s_axis_tready
are both 1. The source follows the AXI4-Stream rules. A beat once offered is
therefore held unchanged until it is taken. A beat with s_axis_tuser = 1 is a
configuration beat (Mersin-SRT specification, section 10), and all other beats
belong to jobs. Jobs may follow each other without idle cycles, and the first
beat of a job may follow a last beat in the next cycle.

A configuration beat closes the current run and ends an open job. Its field
tdata[3:0] is read as listed below, and tdata[511:4], tkeep and tlast are
ignored.

==========  =============================================  ============  ==============
tdata[3:0]  effect                                         tile count    stat_err_count
==========  =============================================  ============  ==============
1 to 8      tile count of the next runs                    set           unchanged
0, 9 to 14  illegal count, ignored                         kept          set
15          status clear, from release 1.2                 kept          cleared
==========  =============================================  ============  ==============

The status clear sets stat_err_partial, stat_err_count, stat_err_bist and
stat_err_wait to 0 without a reset. A flag whose error is raised in the cycle
in which the clear is decoded stays 1. Errors of the beats taken before the
clear are always cleared, including bytes that the clear beat itself drops.
Errors raised after the clear is taken and before it is decoded are cleared
too. The cycles are given in the Mersin-SRT specification, section 20. Up to
release 1.1 the count 15 was illegal and set stat_err_count.

s_axis_tready is 0 in the cases below and 1 otherwise:

* during rst_n and until the wake sequence after it has ended (section 8)
* after a sleep request, from the end of the open job until pmu_sleep_ack has
  fallen (section 6)
* while the memory test runs, and for one or two cycles after a start that a
  beat refuses (section 7)
* while the tiles, the dealer and the write stage are full
* for one cycle for each payload write that waits for a free slot

Each tile holds two runs, one filling and one unloading, and a run cannot
leave before it closes. The tiles, the dealer and the write stage fill under
output back-pressure, at a tile count n below 8, whose tiles take at most n/11
records a cycle, and when a run reaches the tiles while they still hold the
two runs before it. In the last case they stay full until the older of those
runs has left, up to the 325 cycles in which a run of 208 records leaves. With
m_axis_tready at 1 the last case follows a run of fewer than 26n records. At a
tile count of 8, with m_axis_tready at 1 and runs of 208 records,
s_axis_tready stays 1 within and between jobs, and a full-rate stream of one
beat a cycle is taken without a stall.

4. Output stream
----------------

4.1 Transfers
~~~~~~~~~~~~~

A beat is transferred on a clk edge at which m_axis_tvalid and m_axis_tready
are both 1. Once m_axis_tvalid is 1 it stays 1, and m_axis_tdata, m_axis_tkeep
and m_axis_tlast stay unchanged, until the beat is taken. The only exception
is rst_n, which drops m_axis_tvalid at the first clk edge of the reset.

4.2 Runs
~~~~~~~~

Each run leaves as one packet that ends with m_axis_tlast. With a tile count
of n, the complete records of a job are cut into runs of 26n consecutive
records (n x CELLS_PER_ROW), and the last run of the job holds the rest. A run
never spans two jobs. A job without a complete record gives no packet. Runs
leave in the order in which their records arrived. The tile count of a run is
the last legal count set by a configuration beat before its job, or 8 after
reset.

4.3 Order within a run
~~~~~~~~~~~~~~~~~~~~~~

Record i of a run (counted from 0) is dealt to tile i mod n. The records of a
run leave sorted by key in ascending order, with the 10 key bytes compared as
unsigned values and byte 0 most significant. Records with equal keys leave in
the order of their tiles, and records with equal keys on the same tile leave
in the order of arrival.

The examples below show the rule.

===========================================================  ==============
case                                                         output order
===========================================================  ==============
n = 8, records 0, 5, 8 and 13 of a run carry one key         0, 8, 5, 13
n = 8, a job of 7 records, then a job of two equal keys A,B  A, B
n = 3, records 0 to 5 of a run carry one key                 0, 3, 1, 4, 2, 5
===========================================================  ==============

4.4 Latency
~~~~~~~~~~~

With m_axis_tready at 1, the last beat of a run leaves within 400 clk cycles
of the input beat that closes the run or of the last output beat of the run
before it, whichever is later. At the full input rate the output stays valid
from the first output beat of a stream to its last.

4.5 Release 1.3
~~~~~~~~~~~~~~~

Release 1.3 clocks most of the top's data registers through clock gates and
writes the packer's record queue once a record instead of shifting it. Ports,
port budgets and output order are unchanged, and cycle timing differs only in
the sleep handshake, where pmu_sleep_ack rises only once every job and memory
test started before it has ended and bist_start is 0 (sections 6.2 and 9). The
locked testbench of release 1.2 passes every run unchanged.

5. Bus
------

The bus has no handshake. fab_out_valid and fab_out_data are fab_in_valid and
fab_in_data delayed by exactly two fab_clk cycles. fab_out_data is not
specified while fab_out_valid is 0. The bus is affected only by fab_rst_n
(section 8) and by shift mode. rst_n, the power state, the memory test and the
traffic on clk do not affect it.

6. Power handshake
------------------

6.1 Protocol
~~~~~~~~~~~~

The handshake with the chip's power controller runs in four phases: the
request rises, the acknowledge rises, the request falls, the acknowledge
falls. pmu_sleep_req is asynchronous to clk. The chip's power controller must
keep to the rules below.

* The request is not withdrawn before pmu_sleep_ack has risen.
* VDD_SORT is switched off only while pmu_sleep_req and pmu_sleep_ack are
  both 1, and it is stable again before pmu_sleep_req falls.
* During a core reset and for up to 12 clk cycles after it, longer while a
  memory test started in that time runs or bist_start is held at 1 (section
  8), pmu_sleep_ack is 0 even when the unit is asleep. The chip's power
  controller then keeps VDD_SORT off and the request high until the
  acknowledge returns.

6.2 Sequence at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

The unit answers the handshake as listed below.

=======================================  ==================================================================
event                                    response at the ports
=======================================  ==================================================================
request rises, no job open               s_axis_tready is 0 from at most 6 clk cycles later
request rises, job open                  beats of the open job are taken up to its last beat, then s_axis_tready is 0
input stopped                            runs drain on m_axis as usual
unit drained                             pmu_sleep_ack rises within 16 clk cycles of stat_busy falling, of bist_start falling or of the end of the last memory test, whichever is latest
request falls                            pmu_sleep_ack falls at least 16 and at most 32 clk cycles later
acknowledge falls                        s_axis_tready may rise from the next cycle
=======================================  ==================================================================

A job whose first beat is taken before s_axis_tready falls is completed, and
a configuration beat taken before it falls takes effect. pmu_sleep_ack rises
only after the last output beat has been taken. A request that rises again
before the acknowledge has fallen is served once the wake sequence has ended.

7. Memory test
--------------

bist_start is sampled on each clk edge, and each cycle with bist_start = 1 is
a request. A request in cycle c is accepted when no test is running and the
unit is idle (no job open, no beat in flight, no slot in use, the merge path
and the packer empty) in cycles c to c+2, which stat_busy shows as 0 in cycles
c+1 to c+3. stat_busy may still read 1 in cycle c itself. A beat taken in
cycle c or c+1 refuses the request. The tiles may be on or off.

After an accepted start, s_axis_tready is 0 from cycle c+2 until the test
ends, and bist_done is 0 from cycle c+3. bist_done rises within 3,000 clk
cycles of the start. bist_fail is valid while bist_done is 1 and is 1 if any
read mismatched. bist_done stays 1 until the next accepted start.

A request while the unit is busy is refused and sets stat_err_bist, and the
traffic is not affected. A request that a beat in cycle c or c+1 refuses also
sets stat_err_bist. It holds s_axis_tready at 0 in cycle c+2, and also in
cycle c+3 when the beat came in cycle c+1. A request while a test runs is
ignored without a flag. A request held at 1 starts a new test as soon as
the previous one ends.
The test overwrites all slots of the run buffer, which holds no record while
it runs.

8. Resets at the ports
----------------------

The minimum length of each reset and its effect inside the unit are given in
the Mersin-SRT specification, section 4.2. What the ports show is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - while asserted
     - after it ends
   * - rst_n
     - s_axis_tready falls as soon as rst_n falls, so no beat is taken. From
       the first clk edge after rst_n falls, m_axis_tvalid, pmu_sleep_ack,
       bist_done, bist_fail and the stat outputs are 0, and bist_start is
       ignored. The bus is not affected.
     - bist_start is ignored for up to 3 clk cycles, and the tile count is 8.
       With the request at 0, s_axis_tready stays 0 for at least 20 clk cycles
       and rises within 40 when no memory test is started. With the request at
       1, pmu_sleep_ack rises within 12 clk cycles when no memory test is
       started in that time, and otherwise once the test has ended and
       bist_start is 0.
   * - fab_rst_n
     - From the first fab_clk edge after fab_rst_n falls, fab_out_valid is 0
       and fab_in is ignored. The core is not affected.
     - Words on fab_in at the first three fab_clk edges may be dropped. All
       words from the fourth edge on is passed.
   * - tile reset
     - It is not a port of the top. It is asserted only in the isolated,
       asleep and waking states, and is seen as s_axis_tready at 0.
     - s_axis_tready rises only after it ends.

An access in the first cycle after a reset ends has the outcome below. A beat
offered on s_axis waits until s_axis_tready rises and is then taken. A
bist_start is ignored. A change of pmu_sleep_req is seen by the power
controller at the end of its settle wait. A word on fab_in in the first cycle
after fab_rst_n rises may be dropped. The order in which rst_n and fab_rst_n
end is free.

9. Requests that meet
---------------------

Where two requests meet on one resource, the outcome is as listed below.

=================================================  ==========================================================================
case                                               outcome
=================================================  ==========================================================================
read and write on one bank                         The read wins and the write goes to the other bank. A write waits only when the bank it may use has no free slot. The wait stalls s_axis for that cycle and sets stat_err_wait. No record is lost or reordered. Random keys cause no wait, but a key order that reads one bank for a whole run while input goes on can fill the other bank.
equal keys on one tile                             The new key leaves after the equal keys already stored (section 4.3).
equal keys on different tiles                      The record of the lower tile leaves first (section 4.3).
equal keys in different runs                       Each run leaves as a separate packet, in arrival order.
configuration beat, open run                       The run closes first and leaves with the old count. A legal count applies from the next run, whose first record goes to tile 0.
configuration beat inside a job                    The job ends at the beat. Bytes of an incomplete record are dropped and set stat_err_partial. The next beat starts a new job.
configuration beat without a record                No packet is sent. A legal count still applies.
two configuration beats in a row                   The second closes no run. The last legal count applies.
status clear, error in the same cycle              The flag stays 1. The error is kept and the other flags are cleared.
status clear, error of an earlier beat             The flag is cleared, since every earlier beat raises its errors before the clear is decoded.
status clear, error of a later beat                A drop or a wait raised before the clear is decoded is cleared. An illegal count behind the clear always sets stat_err_count.
status clear, illegal count next to it             They never meet in one cycle. An illegal count directly ahead is cleared, one directly behind is kept.
sleep request, open job                            The job is completed, then the input stops, the runs drain and pmu_sleep_ack rises.
sleep request, no job open                         The input stops as given in section 6.2. A job whose first beat is taken before that is completed.
sleep request, configuration beat                  A configuration beat taken before the input stops takes effect. One offered later waits until the unit is awake again.
sleep request, memory test                         A start on an idle unit is accepted in any power state. A test started before pmu_sleep_ack rises holds it until the test has ended. With bist_start held at 1, pmu_sleep_ack waits until it falls and the last test has ended.
sleep request, output back-pressure                The drain waits for m_axis. pmu_sleep_ack rises only after the last output beat has been taken.
memory test start, traffic                         The start is refused and flagged unless the unit is idle. Traffic is not affected.
memory test start, beat in that cycle or the next  The start is refused and flagged, since the beat may carry a record. s_axis_tready is 0 for one or two cycles (section 7).
traffic, running memory test                       s_axis_tready is 0 until the test ends. Beats wait at the source and none is lost.
memory test start, unit asleep                     The test runs with the tiles off, and pmu_sleep_ack stays 1. If the request falls meanwhile, s_axis_tready waits for both the wake sequence and the test.
output back-pressure                               The input continues until the run buffer or the tiles are full, then s_axis_tready is 0. No record is lost and the order is kept. Output resumes when m_axis_tready returns.
rst_n, bus traffic                                 The bus is not affected.
fab_rst_n, stream traffic                          The streams, the power handshake and the memory test are not affected.
rst_n, sleep handshake                             The controller is isolated in reset. After its settle wait it runs the wake sequence if the request is 0. If the request is 1 it goes to sleep and raises pmu_sleep_ack once no memory test runs and bist_start is 0.
rst_n, memory test                                 The test is abandoned, and bist_done is 0 after the reset.
=================================================  ==========================================================================
