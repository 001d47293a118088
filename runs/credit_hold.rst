Credit hold (release 1.4)
=========================

Release 1.4 holds each instance's credits for 15 cycles after it leaves
reset, in all three variants, as an ECO on each delivered layout. This
record covers the runs that found the fault, measured the figures of the
documents, and laid out and signed off the three ECOs.

The fault
---------

In ``pqs_chain`` the freed-slot counter resets to 8, and ``credit_send``
needs only a non-zero freed count and a credit from below. At the south
end ``chain_out_credit`` is tied high, so the last instance sent its 8
credits north from the fifth cycle after its ``rst_n`` rose, whether or
not the instance north of it had left reset. An instance in reset holds
its ``credit_south`` register at 0, so those credits were lost for good.
The interface document lets the parts' ``rst_n`` arrive up to 12 cycles
apart. With the last instance released ``k`` cycles before the one north of
it, the head got ``8 - (k - 2)`` credits for ``k`` from 3 to 9 and none
from 10 on, and the column then ran at that fraction of its chain rate, or
not at all, until the next reset.

The mend is ``eco/credit_hold/credit_hold_rtl.patch``: a 4-bit counter
that reset clears and that stops at 15, and ``credit_send`` gated by its
end. Every credit is held for 15 cycles after reset, so the first credit
reaches the instance north of an instance 19 cycles after that instance's
``rst_n`` rises, where it reached it after 5.

Run B1, bench figures
---------------------

Simulator runs on copies of release 1.1's sources with and without the
hold, built as ``make eco-src`` builds them, and on copies of the grade and
the derivative for the build latency. The 16-instance figures come from
``pqs_column_tb`` (``+seed=1``, and ``+test=reset_skew`` at skews of 0 to 12
with the test of run B2). The one-instance figures and the build latency
come from a probe bench around one instance that was written for these
runs and is not in the repository. A figure after ``rst_n`` rises counts
from the first edge that samples it high.

===================================================  =============  =========
Figure                                               Without hold   With hold
===================================================  =============  =========
first credit at the head, 16 instances               35             49
round trip of a header's credit, 16 instances        81             81
codebooks of 16 instances, first beat to last        10,628         10,628
first codebook beat to last credit back              10,711         10,711
``rst_n`` rising to the last codebook beat           10,663         10,677
one instance: first credit seen above, after b       b+5            b+19
one instance: header at edge t to its credit above   t+6            t+6
last instance released k cycles early                lost from k=3  none
                                                                    up to
                                                                    k=16
===================================================  =============  =========

The skews beyond the window (13 to 17) were run on a copy of the test with
its 12-cycle limit raised: with the hold every credit came back up to a
skew of 16, and at 17 the head got 7. With a reset sampled low at edges
``a`` to ``b-1``, the outputs were low from edge ``a+3`` until ``b+3``, the
first code beat was taken at edge ``b+4``, and a chain beat sampled at edge
``a`` was forwarded while those at ``a+1`` and ``a+2`` were dropped.

The build latency was measured from the edge that samples the last beat of
query 0's packet to the first row read of the first block's scan, with
every query packet sent ahead of the builder and the first block's codes
written: 256 x N + 32 cycles in ``pqs`` and ``pqs_1600`` and 256 x N + 28
in ``pqs_compact`` for N of 2, 4 and 16, and 300 cycles for a one-query
batch in ``pqs_compact`` (288 = 256 + 32 in the other two).

Run B2, the column test
-----------------------

``make hold-column-bench-case hold-column-bench`` at commit 91a02e3 with
the simulator, each run on 4 threads. The bad case is release 1.1's copy
with the new test and without the hold:

.. code-block:: text

   ERROR cycle 491: no credit at the head within 400 cycles of rst_n rising
   hold-column-bench-case: reset_skew failed without the credit hold, as it must
   hold-column-bench: broadcast-reset_skew passed in 2 s
   hold-column-bench: broadcast-reset_skew_12 passed in 2 s
   hold-column-bench: 1600-reset_skew passed in 2 s
   hold-column-bench: 1600-reset_skew_12 passed in 2 s
   hold-column-bench: compact-reset_skew passed in 2 s
   hold-column-bench: compact-reset_skew_12 passed in 2 s

Each passing run printed, for a skew of 10 (and 12):

.. code-block:: text

   cycle 231: first credit at the head at cycle 151, 47 cycles after rst_n rose there; 8 credits before cycle 232
   cycle 10863: 16 codebooks, beats sent from cycle 152 to 10779 (10628 cycles), last credit back 10711 cycles after the first beat
   cycle 13088: every instance's results of a batch on the codebooks loaded after the skewed reset checked
   cycle 13105: every instance returned 8 credits and one for each beat since reset
   BENCH PASS

The 10 column runs of release 1.1 (normal, ``reset_mid`` and the eight
broadcast runs) also passed with the hold, on release 1.1's copy.

The locked bench's reset runs
-----------------------------

Of the single-instance bench's 11 runs, ``test=reset`` and
``test=reset_random`` fail with the hold, on every variant. Both hand the
instance credits from below from the first cycles after reset and expect
each at ``chain_in_credit`` 2 cycles later:

.. code-block:: text

   ERROR cycle 1377 (933.9 ns): credit from below at cycle 1375: chain_in_credit 0 at cycle 1377, expected after 2 cycles
   BENCH FAIL: 8 errors in reset, seed 1
   ERROR cycle 3335 (2261.4 ns): credit from below at cycle 3333: chain_in_credit 0 at cycle 3335, expected after 2 cycles
   BENCH FAIL: 14 errors in reset_random, seed 1

No hold that the bench would accept keeps the column's credits. In
``test=reset_random`` the bench drives a credit from below in every cycle
of the reset and then 8 in a row from the first edge out of it, which at
the ports is what a tied-high ``chain_out_credit`` gives, and it expects
them at once. Only the three cycles before the block enters reset differ,
and at power-up no register holds those. So the runs stay in the bench's
list as misses, in ``signoff/pending``. The planted fault
``credits_after_reset``, which those runs caught, fails ``test=stall`` with
the hold (``9 credits returned upstream but only 8 came from below``), and
the hold variants' configurations name that run.
