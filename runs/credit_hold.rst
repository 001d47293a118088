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
and at power-up no register holds those. So the runs stayed in the bench's
list as misses, in ``signoff/pending``, until the lock's bench changed
(below). The planted fault
``credits_after_reset``, which those runs caught, fails ``test=stall`` with
the hold (``9 credits returned upstream but only 8 came from below``), and
the hold variants' configurations name that run.

Run B3 checked that the 2-cycle latency of those first credits is the
only thing the two runs miss (``make hold-reset-relaxed``, in the working
build at commit 1f343b0). It runs them on a copy of each variant's sources
whose bench leaves that latency check out for the first 8 credits after
each reset (``eco/credit_hold/diagnostic/relaxed_latency_tb.patch``). Every
other check of the bench stays, the count of credits returned against
those given among them. Both runs passed on all three variants, for
example:

.. code-block:: text

   reset_random: 15684 cycles, 853 chain beats, 3417 code beats, 392 results, 5 batches, 0 errors
   BENCH PASS

The same copy fails where the hold drops the credits from below instead of
counting them (``make hold-reset-relaxed-case``,
``tests/cases/hold_drops_credits.patch``):

.. code-block:: text

   ERROR cycle 422 (286.5 ns): timeout after 400 cycles waiting for 8 chain credits after reset

These runs were a diagnosis, not a test of the release. The copy, its
targets and the bad case were removed once the lock's bench followed the
hold (commits 40d13eb and 840b512).

The lock's bench with the hold
------------------------------

The lock's ``tb/pqs_tb.sv`` now follows the count from below: with
``rst_n`` sampled high from edge b, a credit from below sampled at edge e
must be sampled at ``chain_in_credit`` at the later of edge e+2 and edge
b+4+N, one a cycle and in order, where N is the plusarg
``+credit_hold`` (0 by default, which checks releases 1.0 to 1.3 as
before). The two files were copied from the lock at commit 840b512, and
``eco/credit_hold/credit_hold_bench.patch`` gives release 1.4's
``test=reset`` and ``test=reset_random`` runs ``+credit_hold=15`` in each
variant's ``design.json``. The six rows of ``signoff/pending`` were
removed.

Run B5, ``signoff run signoff/pqs-VARIANT-hold.toml --only
lock,design,bench,coverage,mutants`` in the working build, on the
sources that commit 840b512 makes, one variant after another (``-j 6``
for the derivative, ``-j 4`` for the others):

=======================  =====================  =====================  =====================
Check                    ``pqs``                ``pqs_1600``           ``pqs_compact``
=======================  =====================  =====================  =====================
Bench                    15 of 15               15 of 15               15 of 15
Coverage, lines          100% (1,118 of         100% (1,120 of         100% (1,141 of
                         1,118)                 1,120)                 1,141)
Coverage, branches       100% (415 of 415)      100% (415 of 415)      100% (421 of 421)
Branches, own bench      99.5%                  99.5%                  99.5%
Mutants, all             90.0% (27 of 30)       90.0% (27 of 30)       93.3% (28 of 30)
Mutants, control         85.0% (17 of 20)       85.0% (17 of 20)       80.0% (16 of 20)
=======================  =====================  =====================  =====================

Coverage counts the extra benches (the column bench among them); at a
release only the design's own bench counts, and there every line is
covered, with the branch share in the table. The mutant figures are those
of the design's own bench alone, which is what binds at a release. Each
draw set one mutant aside by rule and proved one equivalent: in each
variant that one is the hold's own, ``hold_count[3]`` stuck at 1 at the
counter's increment (``pqs_chain.sv`` line 72). The survivors are those
of the release each variant starts from (``runs/mutants.rst``): 17, 23,
29, 92, 102 and 104 in ``pqs`` and ``pqs_1600``, and 23, 29, 92 (table 0
never loaded during a build), 93, 104 and 106 in ``pqs_compact``.

Run B4, a column of mixed releases
----------------------------------

``make hold-mixed-column`` (commit 767f9da, working build) runs the
column's ``test=reset_skew`` (skew 10) on copies of the derivative's
sources in which one instance is release 1.3's, without the hold
(``scripts/mixed_column.py``):

.. code-block:: text

   hold-mixed-column: release 1.3 at position 15: BENCH FAIL, as it must
   ERROR cycle 503: no credit at the head within 400 cycles of rst_n rising
   hold-mixed-column: release 1.3 at position 7: BENCH PASS, as it must

Last in the column, the 1.3 instance leaves reset 10 cycles before the
instance north of it and sends its credits into it while it is still in
reset, as every instance did before the hold. At position 7 it leaves
reset with its northern neighbour and loses nothing, but within the window
any instance may leave reset first, so a column keeps every credit only
if all its instances have the hold. Given a 1.3 copy that already has the
hold, the script refuses it and the step fails.

Runs H1 to H3, the first ECOs
-----------------------------

``make hold-broadcast-layout`` (H1), ``hold-compact-layout`` (H2) and
``hold-1600-layout`` (H3) in the working build, at the scripts of commit
0a1d465, each on its variant's repaired layout before fill, rebuilt from
the checkout: release 1.1's to R13's final checksum, the grade's to R15's
routed and final checksums, and the derivative's to C8's final checksum
(``b5ab671b...``). The stage finds ``credit_send`` in the logic itself and
gates its one root:

.. code-block:: text

   H1  credit_send: _051253_ is the complement, driven by _111480_ (AO32x2_ASAP7_75t_L), 9 loads, root
   H2  credit_send: _054299_ is the complement, driven by _113871_ (AO32x1_ASAP7_75t_L), 1 loads, root
       credit_send: net3354 is the complement, driven by rebuffer3370 (INVx2_ASAP7_75t_L), 8 loads
   H3  credit_send: _053882_ is the complement, driven by _111986_ (AO21x2_ASAP7_75t_L), 9 loads, root

In the derivative the repair had rebuffered ``credit_send`` into four nets;
the root drives the first inverter of them, so one gate serves all. Each
ECO added 4 scan flops and 18 gates (the OR2 gate, 16 gates of the counter
and the inverter of its end), legalized around the locked cells, and
routed the changed nets with no violation left. These ECOs put the four
flops on one scan chain, ahead of the scan flop nearest the counter.

Run R18 signed off H1 (``make hold-broadcast-record``, ``-j 8``, 01:34 to
02:28). Every check that judges the layout passed, with 22 cells added
and none moved, resized or removed against release 1.1's layout before
fill. The run ended ``SIGNOFF FAIL``: besides the bench's two open runs,
coverage, mutants and gatesim failed on the same two locked runs, whose
rows in ``signoff/pending`` were written after the run had read the list.
The own scripts then refused the scan chains:

.. code-block:: text

   scan_chains: FAIL chain lengths 1621 to 1626 differ by more than one

Run R19, the sign-off of H2, was stopped after 20 minutes, and the three
ECOs were made again with the counter's flops spread over four chains
(commit 680224b, runs H4 to H6 below). R18's figures are not the release's.

Runs H4 to H7, the ECOs
-----------------------

The same stages at commit 680224b, on the same three layouts: H4 on
release 1.1's, H5 on the derivative's and H6 on the grade's. The stage now
traces the base netlist's scan chains and puts one counter flop on each of
the four shortest chains nearest the counter, ahead of that chain's
nearest flop, so the chains stay within one flop of each other:

.. code-block:: text

   H4  scan_slots: 13 chains of 1621 flops can take one more each
       hold: u_chain.hold_count[1]$_DFFE_PP_ on a chain ahead of u_chain.reset_local$_DFF_P_
   H5  scan_slots: 16 chains of 1638 flops can take one more each
       hold: u_chain.hold_count[1]$_DFFE_PP_ on a chain ahead of u_chain.below_count[3]$_DFFE_PP_
   H6  scan_slots: 11 chains of 1621 flops can take one more each
       hold: u_chain.hold_count[0]$_DFFE_PP_ on a chain ahead of u_chain.stage2_data[249]$_DFF_P_

Each routed 30 changed nets with no violation left. The counter's flops
took the clock net of the scan flop nearest the counter. In H4 and H6
that was a flop of ``pqs_chain`` (``below_count[3]``, ``freed_count[2]``),
but in H5 it was ``u_builder.work_dims[247]``, behind one of the builder's
clock gates, and the sign-off of H5 (run R20, stopped after 11 minutes)
failed its equivalence check on exactly those registers:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 666 s
           fail registers: 4 of 26220 registers' next states differ from the synthesised netlist: u_chain.hold_count[0], u_chain.hold_count[1], u_chain.hold_count[2], u_chain.hold_count[3]

The stage now takes the clock of the nearest scan flop of ``pqs_chain``,
which has no clock gate, and H7 is the derivative's ECO made again with
it (``hold: counter by _113871_, clocked as u_chain.below_count[3]``). H4
and H6 were made again with the same script, and their DEFs were compared
with the first ones (below).

Made again at commit 6d922c6, H4 and H6 gave byte for byte the same
routed and final DEFs (``10_eco.def`` md5 ``92ad11da...`` and
``71a2f4e2...``, ``12_final.def`` ``bb5116c5...`` and ``017ad31a...``).

The repair's timing before and after, in sign-off's timing at SS for
setup and at FF for hold, worst over both modes:

=====  ======================  ======================  ==============================
Run    Setup SS before, after  Hold FF before, after   Repair
=====  ======================  ======================  ==============================
H4     +10.10, +33.66 ps       +11.51, +11.57 ps       setup to 20 ps: 94 buffers, 15
                                                       cells resized, 170 nets routed
H6     -7.11, +25.82 ps        +6.46, +6.46 ps         setup: 19 buffers, 30 nets
H7     +41.04, +41.04 ps       +5.45, +5.45 ps         none
=====  ======================  ======================  ==============================

In H4 the counter's end reaches ``credit_north`` at the north edge through
the new gate, and that path took setup at SS from release 1.1's +22.26 to
+10.10 ps:

.. code-block:: text

   144.56  463.73 v u_chain.hold_count[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    50.13  513.86 ^ eco_hold_inv3/Y (INVx1_ASAP7_75t_R)
    80.92  594.78 ^ eco_hold_done/Y (AND4x1_ASAP7_75t_R)
    27.60  622.38 v eco_hold_done_inv/Y (INVx1_ASAP7_75t_R)
    59.56  681.94 v eco_hold_gate0/Y (OR2x2_ASAP7_75t_R)
    52.39  734.33 ^ _111481_/Y (INVx2_ASAP7_75t_L)
    58.61  792.94 ^ _111542_/Y (AND2x2_ASAP7_75t_R)
    60.19  853.13 ^ rebuffer2613/Y (BUFx3_ASAP7_75t_R)
    23.89  877.01 ^ u_chain.credit_north$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
             10.10   slack (MET)

The flop's output also drives the SI pin of a flop on another chain, so
its clock-to-output is 144.6 ps. The repair with the flow's margin of 0
left it there; the variant's repair now aims at 20 ps
(``hold_setup_margin_broadcast``), release 1.1's own margin, and reached
+33.66 ps. In H6 the grade missed setup at 625 ps at one endpoint, the D
pin of ``u_chain.credit_south``; the path was not reported before the
repair, whose buffers took the worst path back to the builder's, release
1.2's +25.82 ps.

Runs R21 to R23, sign-off
-------------------------

``make hold-VARIANT-record SIGNOFF_JOBS=10`` in the working build, one at a
time, each a whole sign-off run that wrote its 14 figures to
``runs/signoff.csv``: R21 on H7 (``pqs_compact``, 03:15 to 04:05), R22 on
H6 (``pqs_1600``, 04:05 to 05:09) and R23 on H4 (``pqs``, 05:09 to 06:08). Every
row of ``signoff/pending`` was in place before each run started.

.. code-block:: text

   R21  OPEN  coverage     1 of 2 items passed, 378 s
        OPEN  bench        13 of 15 items passed, 378 s
        PASS  frozen       4 of 4 items passed, 383 s
        PASS  equiv        6 of 6 items passed, 450 s
        PASS  rtl          6 of 6 items passed, 554 s
        PASS  slack        36 of 36 items passed, 595 s
        OPEN  mutants      0 of 1 items passed, 676 s
        OPEN  gatesim      20 of 24 items passed, 1313 s
        PASS  faults       10 of 10 items passed, 339 s
        SIGNOFF OPEN pqs-compact-hold (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, record
   R22  PASS  frozen       4 of 4 items passed, 457 s
        PASS  equiv        6 of 6 items passed, 515 s
        OPEN  bench        13 of 15 items passed, 528 s
        OPEN  coverage     1 of 2 items passed, 532 s
        OPEN  mutants      0 of 1 items passed, 550 s
        PASS  slack        36 of 36 items passed, 868 s
        PASS  rtl          6 of 6 items passed, 1093 s
        OPEN  gatesim      20 of 24 items passed, 1704 s
        PASS  faults       7 of 7 items passed, 383 s
        SIGNOFF OPEN pqs-1600-hold (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, record
   R23  OPEN  coverage     1 of 2 items passed, 262 s
        PASS  frozen       4 of 4 items passed, 534 s
        OPEN  bench        13 of 15 items passed, 543 s
        PASS  equiv        6 of 6 items passed, 552 s
        OPEN  mutants      0 of 1 items passed, 594 s
        PASS  slack        36 of 36 items passed, 697 s
        PASS  rtl          6 of 6 items passed, 1139 s
        OPEN  gatesim      20 of 24 items passed, 1565 s
        PASS  faults       7 of 7 items passed, 345 s
        SIGNOFF OPEN pqs-broadcast-hold (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, record

Every check that judges the layout passed in each run. The four open
checks fail only on the two locked reset runs: the bench's two runs, the
same two on the synthesized and the final netlist in gatesim (4 of 24
items), and coverage and mutants, which stop because a run fails with no
mutant on. The frozen check found no cell moved or removed against each layout
before fill: 22 cells added in ``pqs_compact``, 41 in ``pqs_1600`` (the
repair's 19 buffers with them) and 116 in ``pqs`` (94 buffers), none
resized.

Figures against the release each ECO started from (1.1 from run R13, 1.2
from R15, 1.3 from R17 and R17b):

======================  ====================  ====================  ====================
Figure                  ``pqs``, 1.1 / R23    ``pqs_1600``, 1.2 /   ``pqs_compact``, 1.3
                                              R22                   / R21
======================  ====================  ====================  ====================
Setup at SS, func       +22.3 / +33.7 ps      +25.8 / +25.8 ps      +41.1 / +41.1 ps
Hold at FF              +11.5 / +11.6 ps      +6.6 / +6.4 ps        +5.4 / +5.4 ps
Registers               25,939 / 25,943       25,941 / 25,945       26,208 / 26,212
Placed cells            n/m / 104,344         98,602 / 98,643       103,389 / 103,411
Utilization             62.2 / 62.27%         61.8 / 61.81%         62.64 / 62.65%
Power at TT             81.0 / 81.00 mW       87.3 / 87.35 mW       84.35 / 84.35 mW
Static IR drop          1.10 / 1.10%          1.07 / 1.07%          1.07 / 1.07%
Chain data, hold at FF  +87.0 / +87.0 ps      +85.1 / +85.1 ps      +77.3 / +77.3 ps
======================  ====================  ====================  ====================

Run S1, own scripts and hand-off views
--------------------------------------

``make hold-VARIANT-scripts`` in the working build on the final layouts of
H4, H6 and H7 and the outputs of R23, R22 and R21, the three variants side
by side at 4 threads each (commit 66f7a96, 27 to 52 minutes each), and the
hand-off SDCs with their checks once more at commit a21c320. Before
it, on R21, ``make handoff-sdc-check`` had failed on the derivative:

.. code-block:: text

   func SS          hold       +22.2     +23.7       +1.54
   shift SS         setup     +306.1    +307.6       +1.47
   FAIL func SS worst hold: sign-off +22.2 ps, hand-off +23.7 ps, +1.5 ps

At SS the block's constraints take the LUT-bank flop
``u_bank.g_quarter[2].u_quarter.g_slice[1].u_slice.active_entry[59]``,
which a clock gate serves, as the reference register. The hand-off script
counted the port budgets from the ungated register nearest it,
``g_lane[3].u_lane.u_survivor.storage[0][4]``, whose clock arrives 1.53 ps
later early and 1.50 ps earlier late, so every hand-off budget at SS was
1.5 ps looser than sign-off's. The script's new ``offset`` rule keeps that
register as the reference pin and adds the difference to each port delay
(late in ``-max`` delays, early in ``-min`` delays); the ``fixed/`` copies
take the chosen register's arrival. The three 1.4 variants use it, and the
earlier releases keep the ``ungated`` rule, whose files do not change.

The first version of the rule moved ``-reference_pin`` behind the port in
each rewritten delay, and ``make handoff-sdc-case`` then stopped on the
derivative ("no reported setup path ... starts at an input port"), since
its case script finds a port at the end of the line. The delay is now
rewritten in place, and the hand-off SDCs of all three variants were
written again and checked (``handoff view-names handoff-sdc-check
handoff-sdc-case`` on each).

Offsets, chosen register's arrival less the reference register's, early
and late:

===============  ===================  ===================  ===================
Variant          SS                   TT                   FF
===============  ===================  ===================  ===================
``pqs``          -0.32 / +0.24 ps     -0.09 / +0.08 ps     +0.05 / -0.04 ps
``pqs_1600``     0, chosen ungated    0, chosen ungated    +0.00 / +0.04 ps
``pqs_compact``  -1.53 / +1.50 ps     -0.02 / +0.15 ps     -0.01 / -0.01 ps
===============  ===================  ===================  ===================

Results on each variant, every bad case failing as it must:

==============================  ===============  ===============  ===============
Script                          ``pqs`` (H4)     ``pqs_1600``     ``pqs_compact``
                                                 (H6)             (H7)
==============================  ===============  ===============  ===============
Targets                         pass             pass             pass
Clock insertion at SS           322.5 ps         302.1 ps         347.8 ps
Scan chains, shift simulation   16 pass          16 pass          16 pass
Flat timing, two instances      pass             pass             pass
View names                      15 carry         15 carry         15 carry
                                ``pqs``          ``pqs_1600``     ``pqs_compact``
Liberty minimum period          677.9 ps         625.0 ps         677.9 ps
Hand-off SDCs against sign-off  within 0.05 ps   within 0.05 ps   within 0.05 ps
Views against the block         within 0.61 ps   within 0.54 ps   within 0.66 ps
Views in context                within 7.59 ps   within 8.08 ps   within 6.93 ps
Pin table                       258 pairs        258 pairs        258 pairs
Spare reach                     not in 1.1's     pass             pass
                                scripts
==============================  ===============  ===============  ===============

The hand-off SDC figures are from the last writing of the files, with the
rule as it stands. Each view-in-context figure is the largest of nine
conditions, against a limit of 10 ps. The largest lie on a ``result_data``
output's clock-to-output at the high load at TT, where each view reads 6.9
to 8.1 ps less than its block.
