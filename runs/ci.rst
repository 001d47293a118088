Continuous integration run
==========================

``.ci/run`` covers the four configurations: release 1.0
(``signoff/pqs.toml``), release 1.1 (``signoff/pqs-broadcast.toml``), the
1.6 GHz grade (``signoff/pqs-1600.toml``) and the compact derivative
(``signoff/pqs-compact.toml``). It runs four chains side by side, and each
step writes its output to ``build/ci/STEP.log``:

* Release 1.0 runs sign-off's source checks, synthesis and ``make
  base-check``, which lays out the base and compares its final DEF with
  its checksum.
* Release 1.1 builds its patched sources, then runs the quick checks of
  ``make test`` beside sign-off's source checks.
* The grade builds its sources and netlist, then runs sign-off's source
  checks beside its layout through detailed routing, and compares the
  routed DEF with release 1.2's (``make grade-route-check``, the
  ``9_route.def`` that release 1.2's CI and release run reproduced). The
  grade's routed sign-off checks ran on that same DEF in release 1.2, so
  CI no longer runs them; the grade's final checksum is the release run's.
* The derivative builds its sources and netlist, then runs sign-off's
  source checks beside its layout. Once placement is done, the early
  checks and the floorplan check run on ``6_place.def`` while routing goes
  on. The routed layout gets sign-off's placement, macros, grid and
  routing checks, each in a run of its own side by side (as
  ``pqs-compact-routed``), while the hold repair in sign-off's timing runs.
  The repaired layout then gets the slack check (as
  ``pqs-compact-repaired``), since hold is repaired only there, and the
  equivalence check of its netlist with the derivative's RTL. Beside them,
  release 1.4's ECO lays the credit hold onto that repaired layout through
  fill, and ``make hold-compact-check`` compares its final DEF with run
  H7's, which run R21 signed off.

In release 1.1's chain, release 1.4's three variants with the credit
hold get their sources ahead of the quick checks, then sign-off's source
checks beside them (``HOLD_TEST_CHECKS``); once the
derivative's ECO is checked, its netlist is proved equivalent to its RTL
with the hold (``make hold-compact-equiv``); the quick checks of release 1.1's chain run
their column tests (``make hold-column-bench``) and its bad case.

The source checks are lock, design, bench, mutants and coverage for every
configuration (``TEST_CHECKS``, ``ECO_TEST_CHECKS``, ``GRADE_TEST_CHECKS``,
``COMPACT_TEST_CHECKS`` and ``HOLD_TEST_CHECKS`` in the Makefile). Sign-off runs at ``-j 4``,
and the derivative's routed checks at ``-j 2`` each. The layout flows run
at the 8 threads that ``flow/settings.mk`` sets, and the repair's six
constraint files are written three at a time. A step whose inputs failed
is counted as failed and marked as not run. The summary
(``build/ci/summary.txt``) lists each step's start and wall time, and the
machine's memory and load are sampled every 15 s into
``build/ci/memory.log``.

Release 1.4 signed off: trial of 5e028f0
----------------------------------------

Commit 5e028f0 gives release 1.4's three variants sign-off's mutants and
coverage checks too, now that the lock's bench follows the credit hold
(``HOLD_TEST_CHECKS``). ``.ci/run`` on a fresh clone with an empty
``HOME`` and an empty build folder passed all 34 steps in 2,229 s (37.2
minutes), with 30 GB in use at peak. The last own scripts of release run
R24 (the grade's, four threads and less) ran beside it the whole time, so
the wall times are longer than CI alone would take. The steps that
changed or set the time:

=============================  ==========  ========
Step                           Start (s)   Wall (s)
=============================  ==========  ========
signoff-pqs                    17          1,280
signoff-pqs-broadcast          28          1,707
signoff-pqs-broadcast-hold     29          1,745
signoff-pqs-1600               28          1,867
signoff-pqs-1600-hold          29          1,898
signoff-pqs-compact            30          1,913
signoff-pqs-compact-hold       29          1,922
compact-routed-routing         638         1,498
compact-repair                 638         899
compact-repaired-slack         1,537       691
hold-compact-layout            1,537       477
hold-compact-check             2,014       0
hold-compact-equiv             2,014       24
=============================  ==========  ========

The three credit-hold source-check steps, which ran lock, design and
bench in a few minutes before, now take 29 to 32 minutes with mutants
and coverage, so seven mutants runs load the machine at once. The last
step to end was the derivative's routed routing check (638 to 2,136 s);
the derivative's chain ended at 2,038 s. The run is 7.2 minutes over the
aim of 30; CI alone, without the own scripts beside it, was not timed.

Release 1.4: landing of dcc248c and trial of e95b6ed
----------------------------------------------------

The landing of commit dcc248c did not finish within CI's 3 hours. Every
step had passed by 2,332 s, as its printed log shows, but the wait after the three credit-hold
sign-off steps was a bare ``wait`` at the script's top level, which also
waits for the memory sampler, and the sampler runs until the script exits.
So the run never printed its summary. Commit e95b6ed waits for those three
steps by their process ids.

``.ci/run`` of commit e95b6ed was then run end to end on a fresh clone with
an empty ``HOME`` and an empty build folder. For its first 25 minutes the
hand-off constraint check of the derivative with the hold ran beside it in
the working build (six sessions of 4 threads, one at a time). All 31 steps
passed in 2,425 s (40.4 minutes), and the machine's peak memory in use was
25 GB:

==========================  ==========  ========
Step                        Start (s)   Wall (s)
==========================  ==========  ========
install                     0           4
synth                       4           11
base-pins                   15          8
grade-src                   23          1
compact-src                 24          0
eco-inputs                  24          13
grade-inputs                24          12
compact-inputs              24          14
base-check                  24          767
signoff-pqs                 24          1,049
quick                       37          296
signoff-pqs-broadcast       37          1,379
grade-route                 36          594
signoff-pqs-1600            36          1,573
signoff-pqs-compact         38          1,583
compact-place               38          205
grade-route-check           630         1
compact-early               243         710
compact-floorplan-check     243         20
compact-route               243         406
compact-routed-placement    649         56
compact-routed-macros       649         295
compact-routed-grid         649         271
compact-routed-routing      649         1,245
compact-repair              649         734
compact-repaired-slack      1,383       948
compact-equiv               1,383       31
hold-src                    2,331       0
signoff-pqs-broadcast-hold  2,331       94
signoff-pqs-1600-hold       2,331       92
signoff-pqs-compact-hold    2,331       93
==========================  ==========  ========

Each credit-hold step ended ``SIGNOFF PARTIAL`` with its bench open on the
two locked reset runs alone (13 of 15 items passed), which
``signoff/pending`` lists; ``make test`` counts that as a pass. The
derivative's chain still sets the time, and the hold steps add 94 s after
it. CI is 10 minutes over its aim of 30.

Commit 194ae9a added three steps: the derivative's ECO laid out from CI's
repaired layout (``hold-compact-layout``, beside the repaired slack check),
its final DEF against run H7's checksum (``hold-compact-check``), and the
equivalence of its netlist with its RTL (``hold-compact-equiv``, beside
the hold sign-off steps). ``.ci/run`` of 194ae9a on a fresh clone with an
empty ``HOME`` passed all 34 steps in 2,858 s (47.6 minutes, 26 GB at
peak), with the own scripts of the three 1.4 variants running beside it
the whole time (three timer sessions of 4 threads), so its times are
longer than CI alone would take. The new steps:

======================  ==========  ========
Step                    Start (s)   Wall (s)
======================  ==========  ========
compact-repair          681         911
hold-compact-layout     1,592       478
hold-compact-check      2,070       0
compact-repaired-slack  1,592       1,149
hold-compact-equiv      2,742       39
======================  ==========  ========

The clone's ECO gave H7's final DEF byte for byte
(``ffd433e4...``), and the netlist was proved equivalent. The layout ends
before the repaired slack check, so it adds no time; the equivalence check
runs beside the hold sign-off steps.

Commit 3248f7f moved release 1.4's sources and source checks into release
1.1's chain, ahead of its quick checks, and the derivative's ECO
equivalence into its own chain, and runs the repaired slack check's six
scenes three at a time. ``.ci/run`` of 3248f7f on a fresh clone with an
empty ``HOME``, nothing else of the project running, passed all 34 steps
in 1,842 s (30.7 minutes, 25 GB at peak):

==========================  ==========  ========
Step                        Start (s)   Wall (s)
==========================  ==========  ========
install                     0           4
synth                       4           10
base-pins                   14          8
grade-src                   22          1
compact-src                 23          0
eco-inputs                  23          13
grade-inputs                23          12
compact-inputs              23          14
base-check                  23          664
signoff-pqs                 23          966
hold-src                    36          0
quick                       36          282
signoff-pqs-broadcast-hold  36          199
signoff-pqs-1600-hold       36          197
signoff-pqs-compact-hold    36          188
signoff-pqs-broadcast       36          1,231
grade-route                 35          523
signoff-pqs-1600            35          1,366
signoff-pqs-compact         37          1,397
compact-place               37          205
grade-route-check           558         1
compact-early               242         574
compact-floorplan-check     242         13
compact-route               242         348
compact-routed-placement    590         36
compact-routed-macros       590         209
compact-routed-grid         590         185
compact-routed-routing      590         1,111
compact-repair              590         595
compact-repaired-slack      1,185       657
compact-equiv               1,185       34
hold-compact-layout         1,185       395
hold-compact-check          1,580       0
hold-compact-equiv          1,580       31
==========================  ==========  ========

The repaired slack check took 657 s against 948 s at two jobs, and the end
of the run is now the end of the derivative's chain. Part of the gain is
run to run: the derivative's routing and repair also ran faster here than
in the trial of e95b6ed (348 and 595 s against 406 and 734 s). The run is
42 s over the aim of 30 minutes. The same ``.ci/run`` at commit 7452032,
on a fresh clone with nothing else running, passed all 34 steps in 1,933 s
(32.2 minutes, 24 GB at peak).

First trial of release 1.3
--------------------------

``.ci/run`` of commit 781cd17 was run end to end on a fresh clone with an
empty ``HOME`` and an empty build folder. A sign-off record run of the
derivative in the working build (``make record``, ``-j 3``) ran beside it
the whole time, so the wall times below are longer than CI alone would
take. All 27 steps passed in 3,049 s (50.8 minutes), against the aim of 30,
and the machine's peak memory in use was 29 GB:

=========================  ==========  ========
Step                       Start (s)   Wall (s)
=========================  ==========  ========
install                    0           4
synth                      4           14
base-pins                  18          13
grade-src                  31          1
compact-src                32          0
base-check                 32          915
signoff-pqs                32          1,148
eco-inputs                 32          19
grade-inputs               32          18
compact-inputs             32          22
quick                      51          301
signoff-pqs-broadcast      51          1,443
grade-route                50          739
signoff-pqs-1600           50          1,675
signoff-pqs-compact        54          1,640
compact-place              54          264
grade-route-check          789         1
compact-early              318         864
compact-floorplan-check    318         13
compact-route              318         506
compact-routed-placement   824         54
compact-routed-macros      824         289
compact-routed-grid        824         241
compact-routed-routing     824         1,725
compact-repair             824         844
compact-repaired-slack     1,668       1,381
compact-equiv              1,668       34
=========================  ==========  ========

The clone's grade routed DEF matched release 1.2's checksum, and its
derivative netlist and placed DEF were byte for byte those of the working
build's run C8. The derivative's chain set the time: its layout to the
routed DEF (824 s), then the repair with its six constraint files (844 s)
and the slack check of the repaired DEF (1,381 s), 3,049 s in all, with
the routed ``routing`` check (1,725 s) beside the last two. CI is 21
minutes over its aim in this trial. Moving the slack check onto the routed
DEF would take the repair off the critical path, but hold is repaired only
after routing, so that DEF reads hold at FF 0.15 ps under zero in the repair's
timing (run C7) and would need a pending row. That was not done.

Release 1.2's CI
================

Second trial
------------

``.ci/run`` of commit 7ea0d2f was run end to end on a fresh clone with an
empty ``HOME`` and an empty build folder, with no other job of the project
running beside it. All 17 steps passed in 2,227 s (37.1 minutes), and the
machine's peak memory in use was 19 GB:

=======================  ==========  ========
Step                     Start (s)   Wall (s)
=======================  ==========  ========
install                  0           4
synth                    4           14
base-pins                18          13
grade-src                31          0
grade-inputs             31          16
eco-inputs               31          17
base-check               31          697
signoff-pqs              31          856
grade-place              47          182
signoff-pqs-1600         47          1,288
quick                    48          143
signoff-pqs-broadcast    48          1,128
grade-floorplan-check    229         8
grade-early              229         639
grade-route              229         346
grade-routed             575         1,652
grade-equiv              575         49
=======================  ==========  ========

The grade's routed checks (routing 1,647 s, macros 1,306 s, slack 1,166 s)
still set the wall time, 7 minutes over the aim. The clone's grade netlist
and its placed and routed DEFs were byte for byte those of the working
build's run F5, and ``base-check`` reproduced run R11's checksum.

Release 1.4's steps
-------------------

The four new steps were tried alone on a fresh clone of commit 41662a8
with an empty HOME, nothing else of the project in its build folder:
``make eco-src grade-src compact-src``, then ``make
hold-column-bench-case hold-column-bench`` (every column run passed in 2
or 3 s and the bad case failed as it must) and ``make test TEST_QUICK=
TEST_CONFIGS="pqs-broadcast-hold pqs-1600-hold pqs-compact-hold"
SIGNOFF_JOBS=2``, which ended with status 0, each configuration
``SIGNOFF PARTIAL`` with its bench open on the two reset runs. The whole
``.ci/run`` with these steps was not run before landing; the landing's CI
is its first run.

Trial of 4f41c28
----------------

``.ci/run`` on a fresh clone of commit 4f41c28 with an empty HOME and
build folder, nothing else of the project running: 27 of 27 steps passed
in 2,924 s (48.7 minutes), with at most 23 GB of memory in use, as the run
itself reports. The derivative's repaired slack check (1,396 s from 1,528
s) set the end, as in the trial of 781cd17. The time stays 19 minutes over
the aim.

Landing of 3da86e2
------------------

CI's own run of ``.ci/run`` on the landing of commit 3da86e2 (the same
``.ci/run`` as the trial of 781cd17 above, with the derivative) passed in
3,384 s (56.4 minutes), as the landing's report gives it, 26 minutes over
the aim. Its step times and memory samples are not on record.

Landing of c9ff831
------------------

CI's own run of ``.ci/run`` on the landing of commit c9ff831 (the same
``.ci/run`` as 7ea0d2f) passed in 2,060 s (34.3 minutes), as the landing's
report gives it. Its step times and memory samples are not on record.

First trial
-----------

The run was made once, end to end, on a fresh clone of commit 29f5b76.
The working tree's changes to ``.ci/run``, the Makefile's ``test`` target,
the ``equiv`` target in ``tools/tools.mk``, and the ``[vars]`` table and
``$stage`` name in ``signoff/pqs-1600.toml`` were copied in on top of that
commit and were not yet committed. ``HOME`` was an empty folder, and
``build/`` was created by the run. Other jobs shared the 15-core, 48 GB
machine. The load average was 6.1 at the start, and over the run it
averaged 27 with a peak of 48.

All 15 steps passed in 3,592 s (59.9 minutes):

=======================  ==========  ========  =============================================
Step                     Start (s)   Wall (s)  Notes
=======================  ==========  ========  =============================================
install                  0           6         the packages were already installed
synth                    6           21
signoff-pqs              6           1,955     mutants 1,951 s, coverage 713 s, bench 569 s
eco-inputs               6           21
grade-inputs             6           22
base-check               27          1,798     ``build/layout/11_final.def: OK``
quick                    27          229
signoff-pqs-broadcast    27          2,366     mutants 2,364 s, coverage 991 s
signoff-pqs-1600         28          2,360     mutants 2,356 s, coverage 1,154 s
grade-place              28          466
grade-early              494         1,570     sdc, constrained and exceptions, 1,566 s
grade-floorplan-check    494         26        ``check_floorplan: PASS (0 failed)``
grade-route              494         826
grade-routed             1,320       2,272     routing 2,264 s, slack 1,945 s, macros 1,748 s
grade-equiv              1,321       110       ``Verdict: EQUIVALENT (exit 0)``
=======================  ==========  ========  =============================================

The routed checks of the grade printed:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 149 s
   PASS  grid         7 of 7 items passed, 486 s
   PASS  macros       15 of 15 items passed, 1748 s
   PASS  slack        36 of 36 items passed, 1945 s
   PASS  routing      6 of 6 items passed, 2264 s
   figures: ... period_ns=0.625 setup_slack_ns=0.017139 hold_slack_ns=0.003059
   SIGNOFF PARTIAL pqs-1600-routed (not signed off): 5 passed; not run: lock, ...

Nothing failed, so ``signoff/pending`` needs no row for the routed grade.
The trial laid out the grade before it took release 1.0's pins (run F4's
flow). Since commit eb44b6e the grade's pin stage copies the pins of
release 1.0's rebuilt pin stage, so ``.ci/run`` now runs synthesis and
release 1.0's stages up to the pins (``base-pins``) ahead of the three
chains. That order has not been run end to end.
In the trial's clone the lock check had no locked files to compare with,
so every configuration reported it as N/A.

Where the time goes
-------------------

The run aims at 30 minutes and took about 30 minutes more. The previous
run did fewer steps, one after another, and took 48.3 minutes. Its table
is replaced by the one above.

The grade chain sets the wall time. Placement, routing and the routed
checks follow one another, and together they took 3,564 of the 3,592 s.
They ran on a machine that was oversubscribed about two times over while
the three mutants checks (4 jobs each), the two layout flows and the other
jobs ran together. The mean load was 37 between 1,320 and 1,800 s. The
three source-check runs ended at about 2,400 s, and after that the mean
load was 17. For comparison, release 1.0's routed checks took 1,349 s in
the previous run and the grade's took 2,272 s here, and release 1.0's
early checks took 442 s against the grade's 1,570 s. The grade's steps
were not timed on an idle machine.

The peak memory in use was 39 GB, at 1,777 s. This figure covers the whole
machine, including jobs outside this run, so the run's own share was not
measured.

What was not tried: giving the grade chain priority over the other
chains, or starting the mutants checks later, to see whether the routed
checks then start sooner. No change of step order was measured.
