Load path of the compact derivative: bench runs and planted faults
==================================================================

The derivative loads a query's table into the load bank from one
256x256 store, one row into one of the 16 row groups a cycle, and loads
table 0 of a batch between the build's row writes. These runs check that
path on the derivative's sources (``build/compact/src``, release 1.2's RTL
with ``compact/patches/lut_store.patch``), in the four-state simulator at
677.9 ps with 4 threads.

Load bank table check
---------------------

The testbench compares results only, and a table that reaches the wrong
unit changes a result only where the wrong sums beat the right ones. You
can therefore run the bench with ``compact/pqs_tb_table_check.sv`` bound
into ``pqs``. It keeps the rows that each build writes into the store and
compares each quarter's load bank, at the copy of a unit's first row, with
the 16 rows of that unit's query. It also prints a line for each load of
table 0 during a build and each reset that cuts a table load, and a summary
at the end:

.. code-block:: text

   table check: 72 unit tables checked, 0 mismatched, 3 table 0 loads during a build, 0 resets during a load, 0 cycles waited for a table

The check reaches inside the design, so it runs only in the make targets
below and not in sign-off's bench.

Runs
----

=============================  ==========================================  ==========================================
Target                         Runs                                        Result on the derivative
=============================  ==========================================  ==========================================
compact-bench                  ``test=unloaded``, ``test=codebook_order    pass, pass
                               +broadcast_last``, seed 1
compact-column-bench           the column bench's 10 runs, seed 1          10 of 10 pass
compact-bound-checks           ``test=backlog``, ``test=workload`` with    pass, pass (``FIGURE block_cycles 2179``)
                               the threshold and free count checks
compact-bound-checks-case      mutants 23 and 29 planted by hand           fail on ``threshold_reaches_lane`` and
                                                                           ``free_count_matches``, as they must
compact-backlog-bench          ``test=backlog``, seeds 1 to 4, table       pass, 72 tables checked, 3 loads of
                               check                                       table 0 during a build on each seed
compact-reset-load-bench       ``test=reset_random``, seeds 7, 14 and 15,  pass, 2, 3 and 3 resets during a load
                               table check
compact-four-query-bench       ``test=sram_rewrite`` and ``test=xcheck``,  pass, no cycle waited for a table
                               seeds 1 and 2, table check
compact-short-block-bench      ``test=short_block``, seeds 1 to 3, table   pass, 5 loads of table 0 during a build,
                               check                                       no cycle waited for a table
=============================  ==========================================  ==========================================

A reset in mid-load comes from ``test=reset_random``. Each of its rounds
resets the block in the readout of one batch while the next batch is
built, and the reset falls into the 17 cycles in which table 0 of that
batch loads on 22 of seeds 1 to 24 (not on 1 and 23). ``test=reset`` cut
no load on any of seeds 1 to 24, and the column bench's ``test=reset_mid``
cut four. Every load that a run cut was a load of
table 0 during a build. No run of the locked bench resets the block in the
load of a later table at the start of a unit.

Planted faults
--------------

Each fault is applied to a copy of the derivative's RTL. Sign-off's runs
take the bench's own files at seed 1. ``make compact-fault-cases`` adds the
table check and the further seeds.

==========================  ===================================  ==================================================
Fault                       Run                                  Seen
==========================  ===================================  ==================================================
table_zero_early            ``test=backlog``, seed 1             16 results of batch 0, query 15; ``load_bank_free``
                                                                 assertion; table check
table_zero_early            ``test=backlog``, seeds 2 to 20      results on seeds 9, 11, 13, 18 and 20 only;
                                                                 assertion and table check on every seed
wrong_row_group             ``test=basic``, seed 1               25 result errors; table check
late_table_load             ``test=workload``, seed 1            ``FIGURE block_cycles 2456``, over 2,200
table_after_build           ``compact-backlog-bench``,           a bad input, not a fault: no load of table 0
                            ``compact-four-query-bench``         during a build, 45 cycles waited for a table,
                                                                 and the locked bench passes
==========================  ===================================  ==================================================

.. code-block:: text

   ERROR cycle 29640 (20096.2 ns): batch 0: expected query 15 rank 0 code 0 (0x000000) distance 1493849 (0x0016cb59) last 0, seen query 15 rank 0 code 512 (0x000200) distance 1359705 (0x0014bf59) last 0
   ERROR: compact/pqs_tb_table_check.sv:68: load_bank_table: quarter 0 holds another table than query 15 of batch parity 0 at its first row

With the early load, only block 1 of batch 0 scans query 15 with the next
batch's table 0, because the next build starts in the last block. Block 0
has already filled query 15's list with the right distances, so the results
change only where the wrong table gives the repeated code a smaller sum.
That holds on 6 of 20 seeds. Sign-off's run of ``test=backlog`` uses seed
1, which is one of them.

The grade's seven planted faults, moved onto the derivative's copy, each
still apply and fail their named run at seed 1 with the bench's own files:

==========================  =========================  ===================================================
Fault                       Run                        First error
==========================  =========================  ===================================================
broadcast_ignored           ``test=codebook_order``    batch 0 results
codebook_not_held           ``test=codebook_order``    batch 4 results
credits_after_reset         ``test=reset``             a credit returned upstream before any came from below
half_rate_insert            ``test=backlog``           batch 0 block 0 took 16,137 cycles, limit 8,209
other_threshold             ``test=prune``             batch 0 results
short_block_end             ``test=short_block``       batch 2 results
short_first_fifo            ``test=workload``          ``FIGURE block_cycles 2364``, over 2,200
==========================  =========================  ===================================================

The unpatched derivative passes every one of these runs.

Not covered
-----------

- No run resets the block while a later table loads at the start of a
  unit. The locked bench cannot time a reset to a unit's start. A later
  bench test could reset the block a random 0 to 31 cycles after
  ``code_ready`` rises at the end of a block, several times a run, since
  the next unit's table loads in about 17 cycles after the first row of
  the unit before it.
- The results alone show the early table 0 load on 6 of 20 backlog
  seeds. On the others only the controller's assertion, which netlist
  simulations do not have, and the table check show it.
- The locked bench passes ``table_after_build``, which costs about 15
  cycles at the start of every short batch. Only the table check's counts
  show it.
- These runs used the four-state simulator only. Sign-off's Verilator runs
  of the faults were not run here.

Mutants
-------

Sign-off's mutants check on the derivative's sources (run of the source
checks before layout, ``signoff run signoff/pqs-compact.toml --only
lock,design,bench,mutants,coverage,faults,size,goals``) passed with 93.3%
of all mutants and 80.0% of the control mutants by the design's own bench.
Six survived:

==========  ==========================================================  ==============================================
Survivor    Mutant                                                      As in the grade
==========  ==========================================================  ==============================================
23          ``u_topk.held_valid_q[0]`` stuck at 0                       mutant 23, caught by ``make
                                                                        compact-bound-checks-case`` by hand
29          ``u_ctrl.free_q[2]`` stuck at 0                             mutant 29, likewise
92          ``load_first`` stuck at 0 in ``pqs_ctrl``                   new (below)
93          a reset constant of ``u_builder.offset_valid``              the grade's 92
104         ``u_builder.reading`` stuck at 1 in the codebook's access   the grade's 102
106         ``unit_end_valid`` inverted in ``batch_end``                the grade's 104
==========  ==========================================================  ==============================================

Survivor 92 never loads table 0 during a build, so table 0 loads after the
build like any other table. The locked bench cannot see that, since the
results stay right and the block time stays within its bound. It is the
bad input ``tests/cases/compact_table_after_build.patch``, which the load
bank table check refuses in ``make compact-fault-cases`` (no load of table
0 during a build, 45 cycles waited for a table), so the table check is the
better test that catches it. Like the bound checks of mutants 23 and 29,
the table check reaches inside the design, so sign-off's mutants check
cannot count it.
