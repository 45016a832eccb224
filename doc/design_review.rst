========================
Mersin-SRT design review
========================

The architecture was reviewed against the Mersin-SRT requirements before
design work, and each fault found is listed below with its failing case, its
fix in the Mersin-SRT specification (by section) and the test or run that
covers it. Testbench runs are named as the sign-off command names them
(test=NAME). The power-off simulation and the four-state boot are the
project's own simulations (make verify-power-off, make verify-four-state).

.. list-table::
   :header-rows: 1
   :widths: 6 33 8 27 14 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - A job of 100 records on eight tiles leaves the last keys on each tile
       with nothing marking them last, and in a job of 196 records tiles 4 to
       7 receive no key of the last run. Their rows never close and the merge
       waits for ever. The merge FIFO had no last flag, so m_axis_tlast could
       not be placed.
     - serious
     - A close transfer to each tile of the run, an empty end transfer on the
       run port, the run's tile mask passed to the merge tree, and a last flag
       in the merge FIFO (sections 8.1, 8.4 and 9.1).
     - test=ties
     - fixed, test passes
   * - DR-2
     - A sleep request at beat 500 of a 1,000-record job held s_axis_tready
       low at once. s_axis_tlast then did not arrive, the open run did not
       close and pmu_sleep_ack did not rise.
     - serious
     - The input is taken up to the last beat of the open job and then held
       off until the acknowledge falls (section 12.3).
     - test=sleep, power-off simulation
     - fixed, tests pass
   * - DR-3
     - A change to four tiles right after a 100-record run leaves 12 records
       in each of tiles 4 to 7. Gating their clocks hangs the merge, and
       merging four tiles drops 48 records. A count of 0 or 9 makes the dealer
       pick no tile or a missing one.
     - serious
     - Each run carries its tile mask, a tile clock stops only once both rows
       are empty, and counts outside 1 to 8 are ignored and flagged (sections
       10 and 12.5).
     - test=config
     - fixed, test passes
   * - DR-4
     - bist_start at cycle 400 of a 384-record job finds about 205 payloads in
       the run buffer. March C- overwrites all words, and those records leave
       with test patterns and nothing is flagged.
     - serious
     - The test starts only on an idle unit. A start while busy is ignored and
       sets stat_err_bist (section 14).
     - test=bist, stuck macro bit fault
     - fixed, test passes and fails with the fault
   * - DR-5
     - A short rst_n while asleep returned the power controller to a state
       with open clamps, and unknown values from the unpowered tiles reached
       the merge leaves and the dealer. A tile whose clock was gated during a
       reset kept stale rows, which merged into the next run with their slots
       marked free.
     - serious
     - The reset state is isolated, and after reset the controller sleeps or
       runs the wake sequence, which clocks the tiles under reset. scan_en
       opens the scan_out clamps (sections 12.1 and 12.4).
     - test=sleep, test=resets, power-off simulation, four-state boot
     - fixed, tests pass
   * - DR-6
     - A 150-byte job leaves a 50-byte remainder that the first bytes of the
       next job complete, and each later key is taken from the wrong bytes
       until a reset.
     - serious
     - The run closes at the job end, the remainder is dropped and
       stat_err_partial is set (section 11).
     - test=partial
     - fixed, test passes
   * - DR-7
     - A single VDD bump row over the spine feeds 60 mW of macros and all top
       logic. An estimate scaled from a known case of the kit gives 2.0 to
       5.7% drop from the macros alone, against a top share of 1.8%.
     - serious
     - At least three bump rows over the spine, the 2.4% at peak shared as
       2.0% for the top and 0.4% for the tile, and a dense M8 and M9 mesh over
       the macro row (sections 15.5 and 17.3).
     - floorplan drop estimate
     - run: 0.68% on VDD with three spine rows, 1.62% with one (estimate)
   * - DR-8
     - A lane column of 10 um has about 504 um2 of rows between two walls of
       523 macro pins. Its registers, read mux and wrapper muxes take about
       300 um2, and hold buffers for the 50 ps macro hold on 532 inputs add 40
       to 190 um2.
     - serious
     - Lane columns of about 20 um, a spine of about 300 um, and stream logic
       spread into the free west ends of the tile bands (section 15.1).
     - lane trial placement
     - run: the 20 um column placed and routed globally with no overflow
   * - DR-9
     - A full run is 300 beats in and 300 out. The output has no spare cycle.
       A goal of 638 records per 1000 cycles let one lost cycle in two runs
       pass (638.9).
     - minor
     - The goal is 640, and no idle cycle is allowed between output runs
       (sections 9.3 and 18).
     - test=workload
     - fixed, test passes at 640
   * - DR-10
     - Under output back-pressure the tile FIFOs, the dealer's key registers
       and the write stage hold slots beyond the two runs and the merge FIFO,
       so the slots in use were understated.
     - minor
     - The slot count is derived again with all holders (about 460 at most),
       no write is expected to wait, and a wait sets stat_err_wait (section
       7).
     - test=backpressure
     - fixed, test passes, peak 447 slots and no wait in random traffic;
       the run's bank overflow part fills bank 1 on purpose, and its writes
       wait and set stat_err_wait as section 7 gives
   * - DR-11
     - The sign-off size bar allows 1.5 times a cell count that is set at
       twice the estimate, and a tile of 78,000 cells would pass. The top's
       registers alone suggest about 30,000 instances against the estimate of
       18,000.
     - minor
     - No change to the bar, because synthesis settings alone move the count
       by half. Counts are reported against 26,000 and 18,000, and
       CELLS_PER_ROW is set from them (section 2). The planned sizes were
       then set from the first full-size synthesis, 18,500 a tile and
       69,000 in the top, with ceilings of twice those.
     - first synthesis cell count, size check of each level
     - run: tile 18,478 at 26 cells a row, top 68,962; size passes at both
       levels against 37,000 and 138,000
   * - DR-12
     - A 120-byte job ends with a beat that completes its first record and
       leaves 20 bytes of a second. Since that beat completes a record, the 20
       bytes were kept, and all records of the next job were shifted.
     - serious
     - A partial ending is defined by the bytes left after the last complete
       record at s_axis_tlast. Any such bytes are dropped and flagged, even
       when the beat completes a record (section 11).
     - test=partial
     - fixed, test passes
   * - DR-13
     - The unit is asleep with the request high when rst_n is pulsed. The
       request synchronizer still shows 0 just after the reset, and the
       controller starts the wake sequence and opens the clamps of unpowered
       tiles.
     - serious
     - After reset the controller stays isolated for a settle wait of 4 clk
       cycles, until the live request has passed the synchronizer, and only
       then chooses sleep or wake (section 12.4).
     - test=sleep, test=resets, power-off simulation
     - fixed, tests pass
   * - DR-14
     - A configuration beat as the first beat after reset closes a run that
       holds no record. The last flag has no record to travel with. The packer
       may then send nothing, send an empty beat with m_axis_tlast, or hang
       waiting for a record.
     - serious
     - A close with no record since the previous close creates no run. It
       sends no close transfer and no mask, and no output beat follows. The
       configuration still takes effect (sections 8.1 and 10).
     - test=config, test=partial
     - fixed, tests pass
   * - DR-15
     - After a 7-record job on eight tiles, two equal keys A and B of the next
       job leave as B, A if dealing continues at tile 7, and as A, B if it
       restarts at tile 0. After a change to three tiles, a continuing pointer
       picks the inactive tile 7.
     - serious
     - The first record of each run goes to tile 0, after a short run and
       after a change of tile count as well (section 8.1).
     - test=ties, test=config
     - fixed, tests pass

The 900 MHz speed grade (Mersin-SRT specification, section 19) was reviewed
once after release 1.0 against the same requirements, by reading the plan,
the limits of the grade and the release layouts' reports at 1.111 ns. Its
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 33 8 27 14 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-16
     - The tile's margin at 1.111 ns was read from the insertion path (about
       +2 ps on the router's timer). The worst tile path is the gating check
       from run_ready into the cells' clock-gate enables, whose gates are
       clocked about 120 ps ahead of the flops (+55.3 ps at 800 MHz, -0.7 ps
       at 1.111 ns on the release layout). The layout's path lists left
       gating checks out.
     - serious
     - Both paths are named (sections 17.4 and 19), the path lists report the
       clock-gate enables, and the layout closes at 1.111 ns.
     - srt_tile_900 whole sign-off, flat timing at 900 MHz
     - fixed: gating +31.4 ps in srt_tile_900 and +170.4 ps in srt_tile (commit 3e048e7)
   * - DR-17
     - m_axis_tready into the packer's entry registers (+120.1 ps at 800 MHz)
       reads -18.9 ps at 1.111 ns on the release layout with the 500 ps input
       budget held. About 130 ps of it at SS is three hold delay cells on the
       shared trunk, and its capture clocks arrive 73 ps before the port
       reference.
     - serious
     - The first closure item of the grade (section 19), closed by physical
       means (run record Speed grade of 900 MHz).
     - mersin_srt_900 whole sign-off, flat timing at 900 MHz
     - fixed: m_axis_tready to the packer +56.3 ps, the level's worst +52.1 ps, in mersin_srt_900 (commit 3e048e7)
   * - DR-18
     - A re-split of the tile's boundary budgets closes nothing, since the top
       times each tile through its Liberty view and flat timing adds the real
       path. The plan called every boundary path register to register, but
       run_ready and the tile's rst_n reach the cells' clock-gate enables.
     - serious
     - Section 17.2 corrected. The split is given in ps (667 ps outside each
       tile port), the same under both tile configurations, and flat timing
       is the check of the sum.
     - the tile's constraints under srt_tile and srt_tile_900, flat timing at
       both periods in every mode at SS and FF
     - fixed: +34.6 ps setup, +14.0 ps hold, every mode at SS and FF, in flat timing at 900 MHz
   * - DR-19
     - The tile floorplan sized its die from the synthesized cell area. About
       0.4% more cell area at 900 MHz widens the tile by one step to
       6,116.6 um2, over its 6,100 um2 goal, and the top to 123,669 um2, over
       its 123,500 um2 goal.
     - serious
     - The release outlines are fixed inputs of both floorplans (tile
       49.248 x 123.120 um, top 303.53 x 406.35 um), and tile utilization is
       measured in that outline against 58% (section 15.1).
     - die_area_um2 goals of all four configurations, tile utilization in
       the runs table
     - fixed: 6,063.4 and 123,341 um2 in all four runs, tile 58% placed
   * - DR-20
     - The constraints bounded rst_n and pmu_sleep_req at a fixed 1,250 ps,
       and no design description clocked the testbench at 1.111 ns, so the
       900 MHz power and drop would rest on an 800 MHz workload run.
     - minor
     - Both bounds follow the grade's period, and the design descriptions of
       the grade clock the testbench at 1.111 ns (section 19).
     - workload run of the 900 MHz configurations, power and drop of both
       grades (Mersin-SRT power results)
     - fixed: workload runs at 1.112 ns in both 900 MHz runs

The spare cells and the metal-only status clear (Mersin-SRT specification,
sections 15.7 and 20) were reviewed once after release 1.1 against the same
requirements, by reading the plan, its locked limits, the sign-off command's
notes on frozen layouts and changes, and the released specification, RTL,
testbench, flow scripts and configurations. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 33 8 27 14 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-21
     - The plan put the clear in tdata[8] of a configuration beat. The
       specification calls tdata[511:4] ignored and the released testbench
       fills them at random, so about half of its configuration beats would
       clear the flags, and its illegal-count step would see stat_err_count
       cleared without a reset.
     - serious
     - The clear is the tile count 15, illegal until release 1.1. Counts 0
       and 9 to 14 stay illegal and tdata[511:4] stay ignored (section 20).
     - test=clear: counts 0, 9 to 14 flagged, 15 clears; random
       configuration beats with the ignored bits filled leave the flags set
     - fixed: test=clear passes in both change runs and fails on the
       released RTL
   * - DR-22
     - The plan put [frozen] into the four existing configurations, which
       must also sign off the base. One file cannot name both the base's
       netlist, RTL and testbench and the patched ones, and the runs table
       keeps one row per name.
     - serious
     - mersin_srt_eco and mersin_srt_eco_900, with locked limits equal to
       the top's, sign off the change. The base's RTL and testbench are
       locked, and the four base configurations are unchanged.
     - whole runs of all six configurations
     - fixed: the four base runs and both change runs pass in one make
       signoff of commit f1c70c4 from a fresh clone
   * - DR-23
     - [frozen] compares the change with its start, which can only be the
       base that make signoff rebuilds. A later edit of a base script would
       change the rebuilt base, and base_layers would still pass.
     - serious
     - A committed fingerprint of the signed-off base (every instance's
       name, master, place and orientation, and a digest of each GDS layer)
       is compared with each rebuilt base before the change is applied, and
       the base scripts stay as they are.
     - make check-fingerprint ahead of make change; the self-test's base
       with one cell moved
     - fixed: a rebuild in an empty build folder matched; the moved cell is
       caught
   * - DR-24
     - The top's stitching takes every scan flop after global placement, and
       a spare flop with a tied clock stops it. The tile's stitching would
       chain spare flops, the top's chain check fails on scan flops on no
       chain, and a dont_touch flop stops the tree builder.
     - minor
     - Spares go in after stitching, carry the prefix ``spare_``, which
       stitching, the chain checks and the metal-only change look for, and
       only spare gates and ties are dont_touch (section 15.7).
     - check-floorplan-tile, check-floorplan-top, verify-scan-shift
     - fixed: 18 and 68 spare flops off the chains, inputs tied; 178 chains
       shift
   * - DR-25
     - The specification places part of the realigner, slot allocator and
       packer in the free west ends of the tile bands, which the plan's
       spare regions left out, so a register there could be about 120 um
       from a group. The interface strips hold the tile interface guides and
       the bus bands, which the floorplan closes to other cells.
     - minor
     - The top's grid also covers the west ends of the tile bands and drops
       every point on a guide, a band or a blockage (section 15.7).
     - check-spares: distance from every register to the nearest spare of
       each kind, 15 um in the tile, 30 um in the top
     - fixed: tile 13.5 um, top 29.4 um at most
   * - DR-26
     - clock_tree compares the tree's cells, places and sinks, not its
       wires, and the router moves neighbouring nets and clock trunks
       whatever their wire type. Hold at sign-off is +16.4 ps in the top,
       and the spare mix had no delay cell.
     - minor
     - Only the changed nets are routed, every other net held as special
       wiring in a scratch session; layers names every mask from V5 up; each
       group holds a hold delay cell.
     - [frozen] with layers and a goal on nets_rerouted; hold in both change
       runs
     - fixed: [frozen] 17 of 17, 30 nets rerouted, V5 to M9 unchanged
   * - DR-27
     - The interface defined stat_busy as a job open, a slot in use or a
       record in the merge path, so a lone illegal count left stat_busy at 0
       while its flag had still to rise, and a clear sent then missed it.
     - minor
     - stat_busy includes configuration beats in flight, as the RTL's idle
       term already did, and the specification gives for each flag which
       errors a clear can miss (section 20).
     - test=clear: a clear sent as soon as stat_busy falls after an illegal
       count
     - fixed: test=clear passes

The clock gating of the top (Mersin-SRT specification, section 21) was
reviewed after release 1.2 against the same requirements, by reading the
plan, its locked limits and goal, and the released RTL, testbench, layout
scripts and configurations. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 33 8 27 14 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-28
     - A gate enabled by the load condition alone keeps a synchronous reset
       out of its bank, so the free map, the memory test, the tile count and
       the sticky flags would keep their state through a reset.
     - serious
     - No bank with a synchronous reset is gated. The 45 gated banks have no
       reset, and the free map, memory test, configuration and flags keep
       their hold multiplexers (section 21.2).
     - the reset runs, the random-start and all-ones gate-level runs of
       gatesim on the synthesized and final netlists, the four-state boot
       check of the gated RTL
     - fixed: gatesim passes in both top runs of make signoff
   * - DR-29
     - An enable stuck on over a bank whose next value equals its present one
       when idle changes nothing that the testbench sees, and sign-off's
       proof closes no mutant of the top.
     - serious
     - Each enable is the bank's exact load condition, so an extra load
       changes what the bank holds. The free map and the memory test stay
       ungated.
     - mutants of both top runs on the gated RTL, in CI and in make signoff
     - fixed: 29 of 30 and 18 of 20 caught in both top runs
   * - DR-30
     - The plan listed banks that fail its own rule or the testbench's port
       checks: the bus pipeline, the write data, the packer's key stages and
       the configuration and status registers.
     - minor
     - The table of measured load rates decides. Banks that load in over
       about half the cycles, have fewer than 16 flops or feed the bus port
       stay ungated.
     - the bank table of the run record Power recovery
     - fixed: every bank of the table is gated or left by its rule
   * - DR-31
     - The tree script clocks each run buffer macro from the leaf of the
       nearest register that launches into it, which would be gated or a
       gate cell if such a register were gated.
     - minor
     - Registers that launch into the macros stay ungated, and the script
       fails on a leaf driver that is not a buffer or a tree above it that
       passes anything but buffers and inverters.
     - the memory test in every gate-level run of the final netlist, macro
       hold at sign-off, and the self-test case macro-clock
     - fixed: the self-test catches a gated register, sign-off passes
   * - DR-32
     - The top's layout barred every ICG cell from repair and sizing, so a
       new gate would keep the cell that synthesis gave it.
     - minor
     - The top's layout may resize and swap gate cells. Synthesis keeps the
       instantiated cell.
     - the worst gating check of each grade in the run record
     - fixed: repair resized or swapped all 53 gates, 40 of them to ICGx8DC
   * - DR-33
     - The tile's design description simulates the top RTL and testbench
       around one tile, so the tile's runs of release 1.2 do not stand for
       the gated top.
     - minor
     - The tile's whole runs are made again in make signoff, beside its
       fingerprint check.
     - the tile's whole runs in make signoff and its fingerprint
     - fixed: both tile runs pass, and the tile matches its fingerprint
