==========================================
Sleep acknowledge at the edge of draining
==========================================

Directed simulations at the ports of release 1.3 found pmu_sleep_ack raised
in two cases that the Mersin-SRT interface, sections 6.2 and 9, forbids. The
RTL was mended, the testbench's sleep run was extended to catch both cases,
and the top was laid out and signed off again in both grades. This record
gives the cause, the test, the layout trials at global route and the clean
build of commit 0ea3319 that decided the result.

1. Cause
--------

The controller left its draining state on
``drained = ~job_open & unit_empty & ~mbist_busy``, which it read from the
first cycle of draining on. In that cycle s_axis_tready is still 1, since the
realigner's ready register falls one cycle after accept_stop. A beat taken at
the edge that ends the cycle shows in neither job_open nor unit_empty, which
are registered, so the controller went on to isolate at the very edge that
took the beat, and the ready register then kept s_axis_tready at 1 for the
open job. mbist_busy is ``state != IDLE`` of the memory test and likewise
does not show a start taken in that cycle. The isolation steps and the settle
wait after a core reset then raised the acknowledge unconditionally.

The cases seen on the previous RTL with the new test (seeds 1 to 3, the same
offsets for each) are listed below. Offsets count clk cycles from the cycle
in which the request rises.

==================================  =====================  ==========================================================
stimulus                            failing offsets        first failing line (seed 1)
==================================  =====================  ==========================================================
first beat of a job, one-beat job   3                      beat 58 accepted while pmu_sleep_ack is high
configuration beat                  3                      pmu_sleep_ack rose with stat_busy high in the cycle before
memory test start                   3 to 6                 pmu_sleep_ack rose while the memory test runs
bist_start held over the request    fails                  pmu_sleep_ack rose while the memory test runs
start after rst_n, request at 1     release +2 to +5       s_axis_tready low 64 cycles after pmu_sleep_ack fell, a memory test still running
==================================  =====================  ==========================================================

2. Mend and test
----------------

The controller now also reads s_axis_tready and bist_start. Draining ends
only in a cycle in which s_axis_tready is 0 and no test runs or is requested,
the stop step waits until no test runs or is requested before it raises the
acknowledge, and after the settle wait with the request at 1 the controller
goes to the stop step instead of straight to sleep when a test is running or
requested. No register, port or timing arc was added.

The sleep run of the testbench goes on, after its own part, with the edge of
draining: the first beat of a job, a one-beat job, a configuration beat and a
memory test start at each offset from 0 to 10 cycles after a request at a
random phase, bist_start held for 300 to 450 cycles over the request, and a
start 0 to 8 cycles after rst_n ends with the request at 1. It checks that
pmu_sleep_ack rises only in a cycle after stat_busy read 0 and after the last
output beat that the model expects (with m_axis_tready at 1), never while a
test runs, and that no beat is taken while it is 1. The design description
of the top holds 12 runs at most, so the new part runs inside the sleep run.

=================  ==================  =========================================
RTL                seed or period      sleep run
=================  ==================  =========================================
previous           1                   BENCH FAIL, at the offsets of section 1
mended             1, 2, 3             BENCH PASS, 21,766 to 21,801 cycles
mended             1.111 ns            BENCH PASS, 21,766 cycles
=================  ==================  =========================================

The other runs pass unchanged on the mended RTL. Sign-off's bench on the
mended top passed all 16 items (``--only lock,design,bench``), with
bench_records_per_kcycle at 640.

3. Layout at global route
-------------------------

The change is small, but the new synthesis moved the placement, and the
second global route of the top stopped ahead of detailed routing. Each trial
below ran on commit 8a2c73b with 4 threads and changes only the layout
scripts as listed. Only the congestion report and, for the first and last
trial, the stage reports were kept.

=====  ===================================================  ===============================================================
trial  change against release 1.3's scripts                 end of the second global route
=====  ===================================================  ===============================================================
1      none                                                 1 edge over, at lane 0's south mouth, 18 nets on 16 tracks
2      mouth keep-out 2.16 um into the column               1 edge over, the same gcell, 17 on 16
3      2, and pin walls on gcell boundaries (column 19.95)  3 edges over, beside tile 4's and tile 0's spine-facing corners
4      3, and M7 holds back 0.15 in place of 0.25           1 edge over, horizontal, under tile 0's corner, 29 on 28
5      4, and M6 kept out of the west tiles' corners        4 edges over at tile 0's corner
6      2, and M7 holds back 0.15                            none; detailed routing ends with no violation
=====  ===================================================  ===============================================================

The edge of trials 1 and 2 lies in the gcell that straddles the bank 0
macro's east edge at the bottom of lane 0's pin wall, where the read data
comes down to the memory test's compare gates and the read muxes under the
macro. Those gates had packed just below the corner keep-out, and the part of
the keep-out inside the column, below the column's own rows, moved them off
it. Trial 3 put the pin walls on gcell boundaries, which cleared the mouths,
but the shift of the lanes moved the west end's logic, and the edges beside
the west tiles' corners then ran one track short. A map of the route guides
showed the west end's wires into the spine crowded on the last four gcell
columns before each such corner (24 to 30 on each) while the front west of
them carried 10 to 18. Extra capacity at the corner drew more wires there
(trial 5). M7 has no pins, so it now holds back what M2 to M5 do, and trial 6
keeps the lanes where they were.

The stage reports of trials 1 and 6 are below, at 900 MHz, in ps.

=====  =========  ===========  ==========  ==============  ================
trial  stage      setup (SS)   hold (FF)   cells           area (um2)
=====  =========  ===========  ==========  ==============  ================
1      groute     +22.8        +4.7        84,353          12,028.8
6      groute     +14.6        +12.7       78,968          11,619.6
6      route      +24.5        +10.1       78,968          11,619.6
=====  =========  ===========  ==========  ==============  ================

On trial 6's routed top, ``make views`` and ``make check-model`` passed: all
18 comparisons within 5 ps. The worst is the setup fall at fab_in_data[242]
at the fast corner of every mode and both grades, where the model's slack is
4.994 ps below the netlist's, 0.006 ps inside the tolerance. Release 1.3's
first layout had 5.6 ps at fab_in_data[217]. The cause is the same, the
lumped pin load of the model against the extracted wire of a bus input, and
the margin that is left is none to speak of.

4. Clean build
--------------

One ``make signoff`` of commit 0ea3319 from a fresh clone with an empty build
folder, on 15 cores with 48,327 MiB, rebuilt both levels, matched the tile's
fingerprint and ran the four whole sign-off runs and the project's own
checks in 134 minutes (build and tile runs 48, the top pair side by side 77
after 47,607 MiB were available at its start, views and checks 9). The top's
layout is that of trial 6, figure for figure. make ended with no error.

::

    SIGNOFF PASS srt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS srt_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    SIGNOFF PASS mersin_srt: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS mersin_srt_900: 30 passed; not applicable: frozen, antenna, rebuilt, record
    pair: lowest MemAvailable 3932 MiB
    PASS model 900 MHz func fast: 8192 slacks within 5 ps

The figures before and after are below, before from the make signoff of
commit 25e0dc6 (release 1.3's first build) and after from this one.

==========================================  ==================================  ==================================
figure                                      commit 25e0dc6                      commit 0ea3319
==========================================  ==================================  ==================================
tile setup at SS, 800 and 900 MHz           +161.8 and +22.8 ps                 +161.8 and +22.8 ps
top setup at SS, 800 and 900 MHz            +124.8 and +69.7 ps                 +111.0 and +43.9 ps
hold at FF, tile and top                    +13.7 and +16.9 ps                  +13.7 and +18.0 ps
flat setup, 800 and 900 MHz                 +124.7 and +8.5 ps                  +110.7 and +44.6 ps
top's gate enables (flat), 800 and 900 MHz  +303.1 and +164.1 ps                +333.1 and +194.1 ps
power, 800 and 900 MHz                      129.45 and 144.94 mW                128.91 and 144.35 mW
top's own cells, 800 and 900 MHz            35.17 and 39.02 mW                  34.63 and 38.42 mW
drop VDD, VDD_SORT, VSS at 800 MHz          1.116, 0.204, 1.147%                1.121, 0.204, 1.141%
drop VDD, VDD_SORT, VSS at 900 MHz          1.252, 0.229, 1.288%                1.258, 0.229, 1.281%
top cells synthesized, placed, area         54,654, 82,625, 11,836.2 um2        54,223, 81,691, 11,777.0 um2
SLVT share of the top                       4.16%                               3.94%
spare groups of the top, reach              59, 29.3 um                         60, 29.5 um
longest scan chain                          340                                 339
check-model, worst                          5.6 ps at fab_in_data[217], FAIL    4.994 ps at fab_in_data[242], PASS
mutants of the top, all and control         29 of 30, 18 of 20                  29 of 30, 18 of 20
==========================================  ==================================  ==================================

The top's worst setup path at 900 MHz moved from merge node 4's output key
to the m_axis_tready input into the packer's ready register, and at
800 MHz from fab_in_data[178] to fab_in_data[98]; both are inputs with the
interface's 500 ps and 450 ps budgets. The lowest available memory with the
two top runs side by side fell from 7,015 to 3,932 MiB.

5. Release bars
---------------

``make release`` ran the release bars of the four configurations from the
same build folder after the recording runs, each into its own report folder
(build/so/NAME_release), the tiles side by side and then the tops side by
side, in 142 minutes. All four pass. The project's CI run was started beside
the two top runs for their last 14 minutes.

::

    SIGNOFF PASS srt_tile: 29 passed
    SIGNOFF PASS srt_tile_900: 29 passed
    SIGNOFF PASS mersin_srt: 31 passed
    SIGNOFF PASS mersin_srt_900: 31 passed
    pair: lowest MemAvailable 2081 MiB

