Mutant survivors
================

The whole sign-off of layout run R8 drew 30 mutants over all modules and
20 more in control logic (``build/signoff/pqs/mutants/mutants.csv``). The
testbench caught 27 of the 30 (90%, after one scan-mode mutant was set
aside and redrawn by the command) and 15 of the 20 (75%). This record takes
the eight survivors one by one.

Each survivor was run again on that run's own mutated design
(``mutated.v`` beside the CSV, in which ``+signoff_mutant=N`` switches
mutant N on). The testbench was built with Verilator with the options that
the sign-off uses for its bench, and every run was started from all ones
(``+verilator+rand+reset+1``), as in the sign-off's mutant runs. With the
testbench of run R8, all eleven runs of ``pqs_tb`` passed for each of the
eight survivors, and six of them left the cycle count of every run
unchanged. With the testbenches as changed, ``pqs_tb`` catches two of
them, and the other six pass every run of ``pqs_tb`` and both runs of
``pqs_column_tb``.

Caught by the block limit
-------------------------

Mutants 93 and 109 weaken pruning. Mutant 93 restarts lane 0's local bound
at the wrong rows, and mutant 109 keeps slot 1 from ever arming its global
bound, so the lanes get no global bound for every second unit. Neither
changes a result, but both slow the first block of every batch past the
specification's limit of 2,200 cycles. The workload run printed the figure
and a note and still passed. It now fails when any block, the first of a
batch included, takes more than 2,200 cycles:

.. code-block:: text

   mutant 93:  batch 0 block 0: 2276 cycles, from its last code beat
               ERROR cycle 47392 (32132.1 ns): the longest block took 2276 cycles, over the specification's 2200
   mutant 109: batch 0 block 0: 2223 cycles, from its last code beat
               ERROR cycle 47187 (31993.1 ns): the longest block took 2223 cycles, over the specification's 2200

Without a mutant the same run gives ``FIGURE block_cycles 2179`` and
passes.

Equivalent and open
-------------------

Four survivors are equivalent at the ports, as argued from the RTL in the
table. None of them was proved: the sign-off's own proof of each ran out of
time. Mutant 92 depends on the minimum reset of 16 cycles. A scratch copy
of ``test=reset`` with its first reset cut to 12 and to 8 cycles also
passed with it, so no shorter reset was seen to expose it either.

Mutants 23 and 29 change only how long a scan takes while the survivor
FIFOs hold a backlog. Results cannot change, because the insert is the
final arbiter, and no run differed by a single cycle. They stay open. The
specification binds the block time only for the random workload, where
neither shows, and a test of them would need a cycle-exact expectation of
the arbiter and the read stall, which the testbench does not have.

=======  ===================  ====  ===========  ===================================================
Mutant   Unit                 Line  Verdict      Test or reason
=======  ===================  ====  ===========  ===================================================
17       ``pqs_lut_bank``     21    equivalent   The quarters lose their reset. Their valid flags
                                                 are plain copies of the controller's
                                                 ``lookup_valid`` and ``table_load_valid``, which
                                                 the controller resets, so they clear within 4
                                                 cycles of it. Rows still in the quarter meet lanes
                                                 whose row valid bits are reset, and a stray copy
                                                 into the load or active bank is rewritten before
                                                 any unit reads the bank.
23       ``pqs_topk``         723   open         Slot 0's held copy of the global bound never
                                                 becomes valid. Heads of an older unit in slot 0
                                                 then meet only its list threshold once the lanes
                                                 have moved on, which costs arbiter cycles but
                                                 never changes a result. No run changed by a cycle.
29       ``pqs_ctrl``         184   open         Bit 2 of lane 2's registered free count reads 0,
                                                 so the lane looks up to 4 entries fuller and reads
                                                 stall earlier, never later. It shows only with
                                                 more than 16 entries in that FIFO, in blocks that
                                                 the one insert a cycle limits. No run changed by a
                                                 cycle.
92       ``pqs_lut_builder``  295   equivalent   ``offset_valid`` is set in reset instead of
                                                 cleared. The builder's datapath clock then runs
                                                 through reset, and one stray ``shifted_valid``
                                                 follows it. After 16 cycles of reset the 16-stage
                                                 row pipeline behind ``read_row`` (reset to 0)
                                                 holds row 0, so the stray beat writes no LUT row
                                                 and reports no table, and the next build rewrites
                                                 every field that it touched before use.
93       ``pqs_survivor``     185   caught       ``test=workload``: first block 2,276 cycles, over
                                                 the limit of 2,200.
102      ``pqs_codebook``     55    equivalent   The active codebook is read in every cycle, also
                                                 while the builder is idle. The builder takes read
                                                 data only into rows that its valid bits carry, so
                                                 the extra reads reach no output.
104      ``pqs_ctrl``         417   equivalent   ``batch_end`` is high through the batch's last
                                                 unit instead of once at its end. That only sets
                                                 the top-k unit's pending readout earlier, and the
                                                 readout still waits until both list slots are
                                                 free. No unit is announced meanwhile, because the
                                                 next batch's first unit waits for the readout.
109      ``pqs_topk``         715   caught       ``test=workload``: first block 2,223 cycles, over
                                                 the limit of 2,200.
=======  ===================  ====  ===========  ===================================================

==========================  ================  ============================
Draw                        Run R8            Survivors rerun, new bench
==========================  ================  ============================
All modules (at least 85%)  27 of 30 (90%)    27 of 30 (90%)
Control (at least 70%)      15 of 20 (75%)    17 of 20 (85%)
==========================  ================  ============================

The right-hand column comes from the reruns above, not from the sign-off's
mutants check, which has not been run on the changed testbench. Its draw
follows the RTL, which did not change, but a new run can still draw
differently. The verdicts of equivalence are readings of the RTL and were
not proved.

Release 1.1
-----------

The whole sign-off of run R12 drew its mutants from release 1.1's patched
RTL, with the patched testbench. It drew the same survivors as before
(17, 23, 29, 92, 102 and 104) and caught 27 of 30 (90%) and 17 of 20
(85%), with one mutant set aside by rule.

The patched testbench adds ``test=backlog`` for the two open survivors. Its
first two batches give every code of a block to the insert (one code
repeated, so every sum ties) and make every code improve every list (codes
in falling distance). Each block must end within the specification's upper
bound of 8,209 cycles for a batch's first block and 8,324 for a later one
(Throughput). A planted fault that lets the arbiter insert only every
second cycle fails it (``half_rate_insert`` in the 1.1 configuration), but
neither survivor does. Each mutation was applied by hand to a copy of the
patched RTL and run in the simulator and again in Verilator:

==========  ============  ============  ===============  ===============
Design      Tied, 1st     Tied, 2nd     Falling, 1st     Falling, 2nd
==========  ============  ============  ===============  ===============
Unmutated   8,078         8,192         2,222            2,342
Mutant 23   8,078         8,192         2,339 to 2,360   2,459 to 2,480
Mutant 29   8,093         8,192         2,226            2,344
==========  ============  ============  ===============  ===============

With tied sums no head is dropped, so slot 0's held bound plays no part and
mutant 23 costs nothing. With falling codes it costs about 5%, and the
specification gives no latency of the global bound from which a tighter
bound could be derived. Mutant 29 only makes lane 2 look fuller, which the
read stall rule allows, since it forbids a read when room is short but
never requires one. Both stay open. A check at the ports of ``pqs_topk``
that flags a head popped with a sum above a global bound announced at least
3 cycles earlier caught mutant 23 in a scratch run, but it also flagged a
few events on the unmutated design in other runs, which were not analysed,
so it is not in the testbench. Mutant 29 needs the converse of the read
stall rule in the specification before a test can catch it.

Bound checks in the testbench
-----------------------------

Release 1.2 adds two checks to the patched testbench
(``eco/assertions_tb.patch``), bound into the design, that read registers
inside it. ``pqs_tb_threshold_check`` is bound into ``pqs_topk``. For each
list slot it forms the slot's bound from entry 15 of the list register,
shifted by the query's shift, and from the lowest global bound of the
slot's unit at the last stage of the bound tree, counted once the tree has
shown another unit or none since the slot was loaded. From the 4th cycle of
a slot's unit on, every lane must apply to that unit a bound at or below
the slot's bound of 4 cycles before (Pruning and the threshold, in the
specification). A copy set to 3 cycles passed the workload, backlog and
prune runs, and one set to 2 failed all three, so the slowest path takes 3
cycles and 1 is spare. ``pqs_tb_free_check`` is bound into ``pqs_ctrl`` and
holds the controller's registered free count of each lane to 32 less the
FIFO's count of the cycle before, counted from its pushes and head loads.

Each mutation was applied by hand to a copy of the patched RTL
(``tests/cases/fault_held_bound_lost.patch`` for mutant 23,
``tests/cases/fault_free_count_bit.patch`` for mutant 29). In the four-state
simulator every run starts from unknown values, and in Verilator, built
with sign-off's bench options, every run started from all ones:

==========  ==================================  ==================================
Mutant      Simulator, runs that fail           Verilator from all ones
==========  ==================================  ==================================
23          basic, stall, backlog (3 of 12)     basic, short_block, stall, reset,
                                                backlog (5 of 12)
29          all 12                              all 12, and the column's
                                                ``+seed=1`` run
==========  ==================================  ==================================

.. code-block:: text

   ...g_lane_check[0].g_slot[0].threshold_reaches_lane: lane 0 applies 1410 to unit 0 of slot 0,
     above the bound 1235 of 4 cycles earlier
   ...g_lane_check[2].free_count_matches: lane 2: the controller counts 27 free entries,
     the FIFO had 1 of 32 in use

``make eco-bound-checks-case`` repeats the two failing runs in the
simulator on every ``make test``. Without a mutant, all 12 runs of
``pqs_tb`` and all 10 column runs pass in both simulators. Note that the
four-state simulator still prints BENCH PASS after a failed check, but
exits with status 1, which the make targets read.

The checks do not count in sign-off. Its design check refuses a bench that
reaches inside the design (``fail bench/inside: 2 places where the bench
reaches inside the design``, run of the 1.1 configuration with the checks
in ``design.json``'s bench), so the checks are kept out of ``design.json``
and stand in the simulator's file lists only. Its mutants check runs a flat
mutated netlist with no ``pqs_topk`` or ``pqs_ctrl`` under the bench, so
even bound there the checks could not see the mutants. A run of the
mutants check on the 1.1 configuration with the checks bound in (814 s)
drew the same survivors as run R12 (17, 23, 29, 92, 102 and 104) and
caught 27 of 30 (90%) and 17 of 20 (85%). Mutants 23 and 29 therefore stay
survivors in sign-off. Only a check at the ports can catch them there, and
the testbench has no cycle-exact expectation of the arbiter and the read
stall from which to build one.

Release 1.4
-----------

Sign-off's mutants check on the three variants with the credit hold (run
B5 in ``runs/credit_hold.rst``, commit 840b512) drew from each variant's
RTL with the hold. ``pqs`` and ``pqs_1600`` kept release 1.1's survivors
(17, 23, 29, 92, 102 and 104), 27 of 30 (90%) and 17 of 20 (85%), and
``pqs_compact`` release 1.3's (23, 29, 92, 93, 104 and 106), 28 of 30
(93.3%) and 16 of 20 (80%). In each the draw took one mutant of the hold
counter, ``hold_count[3]`` stuck at 1 at its increment, which the check
proved equivalent.
