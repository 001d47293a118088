Survivor FIFO sizing
====================

This run sized the per-lane survivor FIFOs with the scan cycle model. The
RTL keeps ``DEPTH = 32``. At that depth every block of every run took the
stall-free 2,176 cycles, the batch's first block included, against the
specification's limit of 2,200.

What was run
------------

The model (``model/pqs_cycle.py``) runs one batch of blocks cycle by cycle
and, at the end, compares every query's list with the reference model, so
a pruning fault in the model stops the run. The data are
uniformly random codes, queries and codebooks, with the real table build.
Each query's shift is the smallest that leaves its table unsaturated
(9 or 10 for this data) unless ``--shift`` fixes it. The batch's first block
starts with empty lists and empty FIFOs, and the later blocks start from the
lists that the earlier ones left.

=========================  ==================================================
Model setting              Value
=========================  ==================================================
Lanes, queries             8, 16, query-major (128 rows of a query, then the
                           next)
Reads and writes           one row read a cycle in every lane in lockstep,
                           and after every 16 reads one cycle for a row write
                           of the next block (2,176 cycles a block); with
                           ``--eager-writes``, each row written in the cycle
                           after a gapless source completes it (every 4
                           cycles for the first 512)
Read to compare            8 cycles
Compare                    drop when the sum is above the lower of the row's
                           own list threshold and the local bound of its scan
                           unit
Local bound                2 smallest sums a lane (``ceil(16/LANES)``), the
                           largest across lanes once every lane has 2,
                           seen by the lanes 3 cycles later
Arbiter                    every failing head dropped each cycle, one passing
                           head inserted, oldest scan unit first, lanes in
                           round-robin order; drops use the same late
                           threshold as the lanes
List threshold             reaches the lanes 4 cycles after an insert
List registers             two; a unit's list is written back 16 cycles
                           after its last entry leaves, and the list two
                           units on is loaded in 16 more (first block: no
                           load)
Read stall                 no read while any FIFO has fewer free entries
                           than the rows in flight plus the new one
=========================  ==================================================

The commands, with their logs in ``build/model/runs/``::

   python3 model/pqs_cycle.py --seeds 20 --blocks 4 --variants
   python3 model/pqs_cycle.py --seeds 20 --blocks 4 --pipeline 12 --threshold-latency 6 --bound-latency 5
   python3 model/pqs_cycle.py --seeds 20 --blocks 4 --shift 12
   python3 model/pqs_cycle.py --seeds 20 --blocks 4 --shift 15
   python3 model/pqs_cycle.py --seeds 10 --blocks 3 --lanes 3
   python3 model/pqs_cycle.py --seeds 10 --blocks 3 --lanes 9
   python3 model/pqs_cycle.py --seeds 10 --blocks 4 --queries 4
   python3 model/pqs_cycle.py --seeds 20 --blocks 4 --eager-writes
   python3 model/pqs_cycle.py --seeds 20 --blocks 4 --eager-writes --pipeline 12 --threshold-latency 6 --bound-latency 5

All nine ran at commit 2624698, two at a time.

Results
-------

Cycles a block over seeds 1 to 20, 4 blocks a batch, from the first command:

=====================================  ===========  ==========  ==========  ===========
Scheme                                 First block  First       Later       Peak entries
                                       mean         block max   blocks max  in one FIFO
=====================================  ===========  ==========  ==========  ===========
per lane, DEPTH 16, local bound        2,234.2      2,273       2,176       14
per lane, DEPTH 24, local bound        2,176.1      2,177       2,176       16
per lane, DEPTH 32, local bound        2,176.0      2,176       2,176       16
per lane, DEPTH 48, local bound        2,176.0      2,176       2,176       16
per lane, DEPTH 32, no bound           2,283.1      2,338       2,176       31
shared 32, no bound                    5,387.3      5,446       4,687       29
shared 32, no bound, ideal stall       2,975.7      3,040       2,176       31
=====================================  ===========  ==========  ==========  ===========

Largest block (first blocks, since no later block exceeded 2,176) in the
other runs:

==================================================  =========  =========  =========  =========
Run                                                 DEPTH 16   DEPTH 24   DEPTH 32   DEPTH 48
==================================================  =========  =========  =========  =========
12-cycle pipeline, threshold 6, bound 5 cycles      2,443      2,199      2,176      2,176
shift 12 on every query                             2,276      2,177      2,176      2,176
shift 15 on every query                             2,317      2,178      2,176      2,176
``LANES`` = 3                                       2,225      2,176      2,176      2,176
``LANES`` = 9                                       2,263      2,176      2,176      2,176
4-query batch (stall-free schedule 640)             664        640        640        640
eager writes                                        2,282      2,178      2,176      2,176
eager writes, 12-cycle pipeline, 6 and 5 cycles     2,438      2,209      2,176      2,176
==================================================  =========  =========  =========  =========

A few lines of the first log (seed 18, the worst first block at DEPTH 16)::

   seed  scheme                               first  later  stalls  peak  drain
     18  per lane 16, local bound              2273   2176      97    14      7
     18  per lane 24, local bound              2176   2176       0    16      7
     18  per lane 32, local bound              2176   2176       0    16      7
     18  per lane 32, no bound                 2280   2176     104    29      7
     18  shared 32, no bound                   5380   4672   10632    29      7
     18  shared 32, no bound, elastic          2989   2176     813    31      7

With per-lane FIFOs, every stall came from a batch's first block. There a query's list holds
fewer than 16 entries at its start, and every row passes until each lane
has seen 2 sums and the bound has come back, so each query start pushes
its first rows of all 8 lanes into the FIFOs while one insert a cycle
drains them. With a full list from the block before, the later blocks
prune almost every row at the compare and never stalled.

Without the local bound, the first block needs the list to fill before
anything is dropped, the FIFOs reach 31 entries and the block takes up to
2,338 cycles. One shared buffer can only reserve room for all 8 lanes of
every row in flight, so it issues a row every 2 cycles at best and takes
about 5,400 cycles. Even with an ideal pipeline that stalls at the compare
instead of at the read, which the lane's SRAM read capture rules out, the
shared buffer took 2,976 cycles on average. The figure of about 2,600
cycles given for this scheme in the plan was not reproduced.

Chosen depth
------------

``DEPTH = 32`` stays. It was stall-free in every run above. The peak
occupancy of 16 or 17 entries with 8 lanes leaves 6 or 7 entries above
the 9 that the read stall needs free with an 8-cycle pipeline, and 2 with a
12-cycle one. ``DEPTH = 24`` met the limit with the spread writes, by
1 cycle with a longer pipeline, and missed it (2,209 cycles) with eager
writes and a longer pipeline. The pipeline is retimed from placed timing,
and the specification writes rows eagerly. The 8 extra entries of each
lane cost 1,600 flops (25 bits each), which the first synthesis will show
against the cell estimate.

What was not checked
--------------------

* The model is not the RTL. Its arbiter order among lanes, the latencies
  and the list swap timing are assumptions that the testbench's workload
  run (``FIGURE block_cycles``) must confirm, and it has not run yet.
* The code port is assumed to deliver a row in time for every write
  cycle. A slower code source lengthens a block at the port, which this
  model does not show.
* Only uniformly random data was run. The worst case, where every code
  improves every list, is bounded by one insert a cycle (16,384 cycles a
  block) and was not simulated.
* The check at the end compares the final lists with the reference model.
  A variant of the model that also dropped ties at the compare still gave
  correct lists (seed 3, shift 13 to 15, one and two blocks), because
  the lanes compare codes in code-ID order, so this check does not show
  that ties reach the insert.
