=======
Mutants
=======

The mutant check of the top (``signoff run signoff/mersin_srt.toml --only
mutants``) draws 30 mutants over all modules and 20 in control logic from the
RTL of commit 7f13301. Four of them survived the testbench. One is now caught
by a new part of the backpressure run. The other three change no output of
the top under any input sequence, which the proofs of section 3 show. The RTL
and the model of the macro are unchanged.

1. Survivors
------------

The four survivors of the top's last whole run are listed below.

======  =====================  ============================================  ============================
mutant  place                  change                                        unit
======  =====================  ============================================  ============================
3       srt_merge_node.v, 117  root node ``skid_empty`` stuck at 0           merge tree root, skid buffer
29      srt_mbist.v, 172       ``fail_seen`` stuck at 0 in its own update    memory test fail flag
93      srt_out_pack.v, 101    ``position > 5'd9`` stuck at 0 in needs_next  packer
107     srt_slot_alloc.v, 133  bank 1 ``spare_found`` stuck at 1             slot allocator
======  =====================  ============================================  ============================

2. Bank overflow (mutant 107)
-----------------------------

Bank 1's ``spare_found`` matters only when bank 1 hands out its last free
slot. The mutant then keeps word 0 on offer, so the next write to bank 1
overwrites a record that the bank still holds. The old bank pressure part of
the backpressure run brought bank 1 down to 5 free slots at seed 1 and to 22
to 33 at other seeds, since how many writes fall into the read cycles
depends on the phase of the input against the output.

That part is replaced by a bank overflow, which starts from a core reset. The
rules of the Mersin-SRT specification, section 7, place the records as
follows. With the output held, writes alternate the banks from bank 0, and a
first job of 11 records puts the even records of two full runs in bank 1. The
keys send the first run's even records out first and the second run's odd
ones, so the output reads bank 0 through 208 records in a row, the odd half of
each run. A third job, held back until the first run's even half has left, is
written to bank 1 in the cycles of those reads, while bank 1 still holds the
second run's even half. Bank 1 then runs out of slots and writes wait. The
lower key bytes of the two parity orders now follow arrival, so that the order
and the cycles are the same at every seed. A simulation with a probe in the
slot allocator, kept out of the repository, counted 0 free slots in bank 1 and
8 waits at seeds 1 to 6, with each of three start states.

The bench now expects ``stat_err_wait`` at the end of this part and at no
other time, and the scoreboard checks every record. The mutant fails the run
on an overwritten payload::

    BENCH FAIL test=backpressure seed=1 time=11651.625 ns cycle=9320: run 20 beat 20
    byte 30 (record 13, byte 10 of it): expected 2b8824b40b6e4367a6a00da9cac0b40a
    seen 2b8824b40b6e4367a6a00da9cac0bb0a (bytes 16..31)

Note that section 7 of the specification expects the slots to stay evenly
split and no write to wait. That holds for random keys. This key order fills
bank 1 at the full input rate, and the unit then behaves as sections 7 and 11
require. The write waits, the flag is set and no record is lost.

3. Proofs of equivalence
------------------------

The sign-off command's own proof cuts out instances and macros, so it leaves
these three undecided. The proofs below take the instances that matter. They
run with SBY from the project root, and every file ends with exit code 0 when
its proofs pass and its failing controls fail::

    sby --prefix build/formal/root_empty -f tests/formal/root_empty.sby
    sby --prefix build/formal/merge_flow -f tests/formal/merge_flow.sby
    sby --prefix build/formal/pack_next  -f tests/formal/pack_next.sby

3.1 Root skid buffer (mutant 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant differs only when the root's skid buffer holds an empty end. An
empty end reaches the root only when both of its sides end a run with no
record, and side A holds tiles 0 to 3. Tile 0 always has a record, because
every run mask holds tile 0 and the dealer sends tile 0 a key before each
close. A tile row with a key unloads it with run_empty at 0 (srt_tile, unload
head register). The proofs are listed below.

===========  ============================================  ==============  ==================
task         claim                                         engine          result
===========  ============================================  ==============  ==================
dealer       mask holds tile 0, tile 0 keyed before close  PDR             pass
dealer_any   the same for tile 1                           BMC, 12 steps   fails, as it must
merge        leaf 0, nodes 0 and 4 and the root never      k-induction, 4  pass
             hold an empty end
merge_any    the same without the rule on tile 0           BMC, 12 steps   fails, as it must
merge_reach  root skid buffer and output both full         cover, 30       reached at step 24
===========  ============================================  ==============  ==================

3.2 Packer successor (mutant 93)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant differs only when the head record is not the last of its run, its
beat needs words of the next record (position above 9) and the next record is
not yet queued. The packer proof shows that this never happens if the merge
FIFO, once it has given a record that does not end its run, offers the next
one from the following cycle. The merge flow proofs show that the FIFO does
so, given the same rule on each tile's run port. The tile obeys it by its
unload register. A transfer of a record with a successor in the row loads
the next head in the same cycle, and run_empty is only ever set with
run_last. The results are listed below.

==============  ===================================================  =============  =================
task            claim                                                engine         result
==============  ===================================================  =============  =================
leaf            tiles without gaps give leaves without gaps          PDR            pass
node            two inputs without gaps give an output without gaps  PDR, any keys  pass
node_pause_any  the same with input A free to pause                  BMC, 12 steps  fails, as it must
fifo            root output without gaps gives FIFO output without   PDR            pass
                gaps
pack proof      head never lacks its successor                       PDR            pass
pack gaps_any   the same with the FIFO free to pause                 BMC, 16 steps  fails at step 8
pack reach      a beat takes words of head and successor             cover, 16      reached at step 8
==============  ===================================================  =============  =================

A probe in a separate simulation found no cycle with the FIFO empty inside a
run, and none with the packer short of a successor, in the 12 runs and in 27
more random seeds.

3.3 Memory test fail flag (mutant 29)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant keeps only the last compare of the march in ``fail_seen``. The two
differ only when a compare before the last one mismatches. The memory test
holds ``test_enable`` from the first march write to the end of its drain, so
the macros see only the test port, and the march writes every word before it
reads any. The model of the macro returns the last word written, so every
compare matches and ``fail_seen`` stays 0 in both. No input at the ports can
make the fault-free model mismatch.

With the macro model patched as the planted stuck bit does, the bist run
fails on the RTL (``bist_fail=1`` after 2,566 cycles) and passes on the
mutant (``bist_fail=0``). The mutant is therefore seen only with a faulty
macro.

4. Results
----------

The verdicts before and after are listed below. The runs after are ``signoff
run ... --only bench,mutants -j 4 --out build/mut/so`` for the top, the same
into ``build/mut/so_tile`` for the tile, whose bench is the same testbench,
and ``--only coverage`` and ``--only gatesim`` into ``build/mut/so_cov`` and
``build/mut/so_gate``. The bank overflow reaches the slot allocator's branch
for a bank with no spare word and the setting of ``stat_err_wait``, the last
lines that the top's coverage had missed.

==========================  ==================  =================================
item                        before              after
==========================  ==================  =================================
mutant 3                    survived            survived, proved equivalent (3.1)
mutant 29                   survived            survived, equivalent (3.3)
mutant 93                   survived            survived, proved equivalent (3.2)
mutant 107                  survived            caught by test=backpressure
top mutants, all            28 of 30            28 of 30 (26 needed)
top mutants, control        18 of 20            19 of 20 (14 needed)
tile mutants                30 of 30, 20 of 20  30 of 30, 20 of 20
top bench                   12 runs pass        12 runs pass
tile bench                  15 of 15 pass       15 of 15 pass
backpressure run            10,365 cycles       9,665 cycles
all 12 runs                 83,751 cycles       83,051 cycles
12 runs, CPU, back to back  8.1 s               7.0 s
top coverage, lines         99.1%               100%
top coverage, branches      99.5%               100%
top gate-level runs         24 of 24 pass       24 of 24 pass
==========================  ==================  =================================

The CPU figures were read one after the other on the same loaded machine, as
the best of three for each run. The sign-off command's own timing of the 12
runs read 5.9 s in the last whole run and 9.5 s here, under the load of other
jobs. The mutant check took 663 s against 1,830 s.

5. Not checked
--------------

The tile's rule for its run port is argued from its unload register, not
proved, because its clock gates are latch cells. The proofs are run by
``make mutant-proofs``, outside CI and make signoff. The sign-off command keeps mutants 3, 29 and 93 as
survivors, since it cannot make these proofs. The interface's 8-cycle limit
from a waiting write to ``stat_err_wait`` is not checked, because the cycle of
the wait is not seen at the ports.

6. Release 1.3
--------------

The clock gates of release 1.3 changed the RTL of the merge tree, the packer,
the dealer and the run buffer, and the mutant draw of the top changed with
it, as did the design descriptions, which run test=clear in place of random
seed 3. The whole runs of release 1.3 (make signoff of commit 25e0dc6) catch
29 of 30 and 18 of 20. Three mutants survive: the memory test's
``fail_seen`` stuck at 0
(``srt_mbist.v``, line 172), equivalent by the argument of section 3.3, and
the packer's ``position > 5'd9`` stuck at 0 in ``needs_next``
(``srt_out_pack.v``, line 147), the mutant of section 3.2 at its new line,
and a clamp's ``scan_en`` inverted in ``~iso_en | scan_en``
(``srt_iso_clamp.v``, line 26). The tile's RTL ties its scan outputs to 0, so
the clamped scan outputs read 0 whatever the clamp's enable, and the third
is equivalent by that tie, which no proof of the project covers. The root's
``skid_empty`` mutant is not among the survivors of the new draw.

The three proofs were carried to the gated RTL. Each reads the kit cell
model of the gate, and after elaboration the formal flow rewrites every flop
on a gated clock into an enable flop on the free-running clock, whose enable
is the value that the gate's latch holds at the rising edge (``ENA | SE``).
A check that no latch is left stops the proof if a gate was not rewritten.
The packer proof reads the queue's count and read pointer in place of the
shifting queue's valid bits. The merge flow proofs gained a task for the
root node, whose skid keeps the exact load condition. ``make mutant-proofs``
passes every proof task and fails every weakened control as before, and the
root skid proof still shows that no node on tile 0's side holds a valid
empty end.
