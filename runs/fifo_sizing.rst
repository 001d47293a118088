Survivor FIFO sizing
====================

This run sized the per-lane survivor FIFOs with the scan cycle model. The
RTL keeps ``DEPTH = 32``. At ``LANES = 4``, the lane count set at the first
synthesis, every block of every run took the stall-free 2,176 cycles at
that depth, the batch's first block included, against the specification's
limit of 2,200. The sizing was first run at the planned 8 lanes, and those
results are kept below as the earlier run.

What was run
------------

The model (``model/pqs_cycle.py``) runs one batch of blocks cycle by cycle
and, at the end, compares every query's list with the reference model, so
a pruning fault in the model stops the run. The data are uniformly random
codes, queries and codebooks, with the real table build. Each query's
shift is the smallest that leaves its table unsaturated (the workload's
shift rule, 9 or 10 for this data) unless ``--shift`` fixes it. The batch's
first block starts with empty lists and empty FIFOs, and the later blocks
start from the lists that the earlier ones left.

=========================  ==================================================
Model setting              Value
=========================  ==================================================
Lanes, queries             4, 16, query-major (128 rows of a query, then the
                           next); a block is 512 codes
Reads and writes           one row read a cycle in every lane in lockstep,
                           and after every 16 reads one cycle for a row write
                           of the next block (2,176 cycles a block); with
                           ``--eager-writes``, each row written in the cycle
                           after a gapless source completes it (every 2
                           cycles for the first 256)
Read to compare            8 cycles
Compare                    drop when the sum is above the lower of the row's
                           own list threshold and the local bound of its scan
                           unit
Local bound                4 smallest sums a lane (``ceil(16/LANES)``), the
                           largest across lanes once every lane has 4,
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

The commands, with their logs in ``build/model/runs4/``::

   python3 model/pqs_cycle.py --lanes 4 --seeds 20 --blocks 4 --variants
   python3 model/pqs_cycle.py --lanes 4 --seeds 20 --blocks 4 --pipeline 12 --threshold-latency 6 --bound-latency 5
   python3 model/pqs_cycle.py --lanes 4 --seeds 20 --blocks 4 --shift 12
   python3 model/pqs_cycle.py --lanes 4 --seeds 20 --blocks 4 --shift 15
   python3 model/pqs_cycle.py --lanes 4 --seeds 10 --blocks 4 --queries 4
   python3 model/pqs_cycle.py --lanes 4 --seeds 20 --blocks 4 --eager-writes
   python3 model/pqs_cycle.py --lanes 4 --seeds 20 --blocks 4 --eager-writes --pipeline 12 --threshold-latency 6 --bound-latency 5

All seven ran at commit 15b3d5a, two at a time, and every list agreed with
the reference model.

Results
-------

Cycles a block over seeds 1 to 20, 4 blocks a batch, from the first command:

=====================================  ===========  ==========  ==========  ===========
Scheme                                 First block  First       Later       Peak entries
                                       mean         block max   blocks max  in one FIFO
=====================================  ===========  ==========  ==========  ===========
per lane, DEPTH 16, local bound        2,206.4      2,232       2,176       13
per lane, DEPTH 24, local bound        2,176.0      2,176       2,176       16
per lane, DEPTH 32, local bound        2,176.0      2,176       2,176       16
per lane, DEPTH 48, local bound        2,176.0      2,176       2,176       16
per lane, DEPTH 32, no bound           2,179.3      2,186       2,176       28
shared 32, no bound                    3,015.6      3,052       2,415       25
shared 32, no bound, ideal stall       2,557.8      2,621       2,176       31
=====================================  ===========  ==========  ==========  ===========

Largest block (first blocks, since no later block exceeded 2,176) in the
other runs, with the largest peak at DEPTH 32:

==================================================  =========  =========  =========  =========  ========
Run                                                 DEPTH 16   DEPTH 24   DEPTH 32   DEPTH 48   Peak, 32
==================================================  =========  =========  =========  =========  ========
12-cycle pipeline, threshold 6, bound 5 cycles      2,356      2,186      2,176      2,176      16
shift 12 on every query                             2,232      2,176      2,176      2,176      16
shift 15 on every query                             2,257      2,180      2,176      2,176      19
4-query batch (stall-free schedule 640)             662        640        640        640        16
eager writes                                        2,251      2,177      2,176      2,176      16
eager writes, 12-cycle pipeline, 6 and 5 cycles     2,369      2,193      2,176      2,176      18
==================================================  =========  =========  =========  =========  ========

A few lines of the first log (seed 3, the worst first block at DEPTH 16)::

   seed  scheme                               first  later  stalls  peak  drain
      3  per lane 16, local bound              2232   2176      56    12      7
      3  per lane 24, local bound              2176   2176       0    14      7
      3  per lane 32, local bound              2176   2176       0    14      7
      3  per lane 32, no bound                 2176   2176       0    23      7
      3  shared 32, no bound                   3013   2404    1438    25      7
      3  shared 32, no bound, elastic          2544   2176     368    31      7

As at 8 lanes, every stall of the per-lane FIFOs came from a batch's first
block, where each query starts with a list of fewer than 16 entries and
every row passes until each lane has seen 4 sums and the bound has come
back. A row now brings at most 4 candidates instead of 8 to the arbiter's
one insert a cycle, but the bound needs 4 rows instead of 2. The two
nearly cancel: DEPTH 16 missed the limit by up to 32 cycles (2,232) with
the base latencies and by 169 (2,369) with a 12-cycle pipeline, while the
peak occupancy at DEPTH 32 stayed at 16 to 19 entries.

Without the local bound the first block took up to 2,186 cycles, within
the limit at 4 lanes but with a FIFO peak of 28 entries, 4 short of the
depth. One shared buffer, which must reserve room for all 4 lanes of every
row in flight, took up to 3,052 cycles, and 2,621 even with an ideal
stall at the compare.

Chosen depth
------------

``DEPTH = 32`` stays, and it still holds every block at 2,176 cycles at 4
lanes. With a peak of 16 to 19 entries it keeps 4 to 7 entries above the 9
that the read stall needs free with an 8-cycle pipeline, and 1 to 3 above
the 13 of a 12-cycle one. ``DEPTH = 24`` met the limit in every run at 4
lanes, with 7 cycles to spare in the worst (eager writes and a 12-cycle
pipeline, 2,193 cycles). The pipeline is retimed from placed timing, so the
8 extra entries a lane (800 flops at 25 bits) are kept.

================================  ============  ============
Worst block at DEPTH 32           8 lanes       4 lanes
================================  ============  ============
base latencies                    2,176         2,176
12-cycle pipeline                 2,176         2,176
eager writes, 12-cycle pipeline   2,176         2,176
peak entries in one FIFO          16 to 17      16 to 19
================================  ============  ============

The testbench's workload run on the 4-lane RTL of commit d47ff09
(``signoff run signoff/pqs.toml --only design,bench``) printed ``FIGURE
block_cycles 2179``, and so did the same run at commit 28519f7. The first block of the first batch took 2,179 cycles,
timed from its last code beat, and every other block that follows a block
of its batch took 2,176::

   batch 0 block 0: 2179 cycles, from its last code beat
   batch 0 block 1: 2176 cycles, from the end of the block ahead
   batch 1 block 0: 2053 cycles, from the last result of the batch ahead
   FIGURE block_cycles 2179

The model starts a block at its first read and the testbench at the
block's last code beat, so the two are not timed from the same edge. The
3 cycles between them were not traced.

Earlier run at 8 lanes
----------------------

The same model ran at ``LANES = 8`` (1,024-code blocks, 2 smallest sums a
lane in the local bound) at commit 2624698, with the commands above
without ``--lanes 4`` and two more at 3 and at 9 lanes (10 seeds, 3
blocks).

=====================================  ===========  ==========  ==========  ===========
Scheme (8 lanes)                       First block  First       Later       Peak entries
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

==================================================  =========  =========  =========  =========
Run (8 lanes unless stated)                         DEPTH 16   DEPTH 24   DEPTH 32   DEPTH 48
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

At 8 lanes the FIFOs reached 31 entries without the bound, one shared
buffer issued a row every 2 cycles at best, and ``DEPTH = 24`` missed the
limit (2,209 cycles) with eager writes and a 12-cycle pipeline. The figure
of about 2,600 cycles given for the shared buffer in the plan was not
reproduced at either lane count.

What was not checked
--------------------

* The model is not the RTL. Its arbiter order among lanes, the latencies
  and the list swap timing are assumptions. The workload run above
  measures the block time on the RTL for one seed only.
* The code port is assumed to deliver a row in time for every write
  cycle. A slower code source lengthens a block at the port, which this
  model does not show.
* Only uniformly random data was run. The worst case, where every code
  improves every list, is bounded by one insert a cycle (8,192 cycles a
  block at 4 lanes) and was not simulated.
* The check at the end compares the final lists with the reference model.
  A variant of the model that also dropped ties at the compare still gave
  correct lists at 8 lanes (seed 3, shift 13 to 15, one and two blocks),
  because the lanes compare codes in code-ID order, so this check does not
  show that ties reach the insert.
