Bench order and the unloaded codebook
=====================================

Two bench findings of release 1.1 were traced on the patched copy of the
RTL, seed 1. The first is in the bench and is fixed in
``eco/backlog_tb.patch``. The second is in the RTL, fixed for release 1.2
in ``grade/patches/unloaded_codebook.patch``.

Test order
----------

``test=codebook_order`` runs the single-instance broadcast test first and
the codebook-order test second, because sign-off takes at most 12 runs of
the bench. The other order timed out:

.. code-block:: text

   cycle 10053: batch 6, 4 queries, 984 codes in 492 beats, shifts 15 9 9 9, broadcast during its build
   ERROR cycle 12054 (8173.0 ns): timeout after 2000 cycles waiting for the chain queue to empty
   codebook_order: 12054 cycles, 550 chain beats, 1328 code beats, 384 results, 3 batches, 1 errors

The broadcast test waited for absolute batch counts (1, 3 and 6). A reset
clears the bench's queues and credits but not ``batches_done``, which was
already 3 from the codebook-order test's batches 0 to 2. At cycle 10053
both ``wait_batches(1)`` and ``wait_batches(3)`` returned at once, so the
test queued four batches (3 to 6) and five codebook packets together, and
``wait_chain_sent(2000)`` began with 473 beats in the chain queue.

The design took them at its specified rate. The builder took batch 3's
first query at cycle 10577 and its other queries 256 cycles apart. Batch
4's first query entered the query register at cycle 11351 and waited
there for ``build_allowed`` until cycle 11916, while batch 3's tables
waited for the scan. With the query register full, the receive buffer
filled (8 beats), ``chain_in_credit`` stopped, and the source held no
credit. The queue still held 238 beats at the timeout. The specification
states this behaviour in Round trip and rate ("The builder takes one query
every 256 cycles, and the next query waits in the receive buffer"), and
the interface document states that the chain waits when the next batch's
queries fill the receive buffers. The 2,000-cycle limit holds for one
batch's 20 query beats, which is what the waits before it were meant to
leave in the queue. The cause is therefore the bench state that the reset
left behind, not the wait limit and not the design.

With the limit raised to 40,000 cycles in a scratch copy, the queue
emptied at cycle 14857 and the run passed, but it checked only 7 of its 10
batches. ``wait_batches(6)`` also returned at once, and the strap reset at
cycle 15178 cut batches 6 to 8, whose results were never compared.

The broadcast test now counts batches and its watchdog from its own start.
``+broadcast_last`` runs the two tests in the other order, and
``make eco-order-bench`` runs that order.

==============================  ========  =======  ========  =======  ======
Run (patched copy, seed 1)      Bench     Result   Cycles    Batches  Results
==============================  ========  =======  ========  =======  ======
broadcast test first            before    pass     22,692    10       832
broadcast test last             before    fail     12,054    3        384
broadcast test first            after     pass     22,692    10       832
broadcast test last             after     pass     22,699    10       832
==============================  ========  =======  ========  =======  ======

The log of the first order is identical before and after the change. The
12 runs of sign-off's list pass on the patched copy after it, and
``make eco-order-bench-case`` fails the reversed run on the planted fault
that ignores bit 8 (25 errors, the first at cycle 11984).

Unloaded codebook
-----------------

In the column bench's planted-fault runs, the instances that ignore the
broadcast never load a codebook and stop returning results. The
single-instance run ``test=unloaded`` (a 4-query batch before any load,
then a batch on a loaded codebook) shows the same on its own:

.. code-block:: text

   ERROR cycle 12054 (8173.0 ns): timeout after 12000 cycles waiting for the end of traffic
   unloaded: 12054 cycles, 98 chain beats, 275 code beats, 0 results, 0 batches, 1 errors

After reset the active bank is bank 0, and no word of it was written, so
the SRAM model returns unknown data. The builder's ``fetch_centroids``
takes it, and the LUT entries and every lane sum become unknown. In each
lane's ``pqs_survivor`` the compares stay known while their valid bits are
low. At cycle 1130 ``bound_valid_q`` rises, after 4 candidate rows of the
unit, and ``head_over`` (the head's sum above the lane bound) becomes
unknown. ``head_drop``, ``head_leave``, ``head_load`` and ``push`` follow in
the same cycle and ``head_fresh_q`` one cycle later. The count and the head
valid bit are updated under ``if`` statements, which take no branch for an
unknown condition, so each FIFO kept its count (5 or 6) and its head for
good. The top-k kept seeing a head in every lane, the unit end never came,
and ``result_valid`` stayed low. ``code_ready``, ``result_valid`` and the
chain outputs stayed known, so the bench's check of unknown control
outputs did not fire.

Silicon has no unknown values, and the survivor logic works for any sum,
so this is a defect of the four-state simulation of release 1.1, not of
its function. A gate-level simulation was not run.

Release 1.2 reads a bank that has not been loaded since reset as zero. A
register (``active_loaded``) is set at the first swap to a complete
codebook, and the bank select in front of the builder's first register
becomes a registered one-hot AND-OR select. The change is six lines in
``pqs_codebook``. It sits between the codebook SRAMs and
``fetch_centroids``, ahead of the builder's squares and distances, and
adds no logic to them or to the lanes, the survivors or the top-k.

Synthesis of both RTLs at the grade's 625 ps, timed at SS with ideal
clocks, gave:

=====================================  ==========  ==========
Synthesis at 625 ps                    1.1 RTL     with patch
=====================================  ==========  ==========
Cells                                  83,503      83,585
Registers                              25,939      25,941
Worst slack to ``fetch_centroids``     +251.8 ps   +301.4 ps
Layout estimate of the clock           3 ps spare  7 ps spare
Worst slack, ideal clocks              -251.7 ps   -279.4 ps
=====================================  ==========  ==========

The worst paths of both run through the survivors and the top-k, whose
logic did not change. The difference is synthesis variation, and only a
layout of the grade tells its effect.

=================================  ===========================  ===========================
Run (seed 1)                       1.1 RTL                      with patch
=================================  ===========================  ===========================
``test=unloaded``                  fail, 0 results, timeout     pass, 128 results
Sign-off's 12 bench runs           pass                         pass
Reversed ``codebook_order``        pass                         pass
Column bench, 10 runs              pass                         pass
Fault ``broadcast_ignored``,       5 of 8 end by missing        every run fails, none by
column runs                        results or a timeout         missing results
=================================  ===========================  ===========================

The bench was also built in Verilator with sign-off's options on the
patched RTL, where the codebook-order run in both orders, the unloaded run
and ``test=xcheck`` passed at 0.625 ns.

Unchecked
---------

* No gate-level simulation of an unloaded instance was run, in either
  release.
* The unloaded run is not in sign-off's list of 12, so a mutant that drops
  the zero select survives the grade's bench until the run is added.
* The patch was synthesized but not laid out. Its timing figures rest on
  the SRAMs' typical-only model and are estimates.
