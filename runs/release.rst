Release runs
============

A release run is ``make release`` on a fresh clone of main with an empty
build folder. For release 1.0 (runs R10 and R11) that was synthesis, the
layout to GDS, ``signoff run signoff/pqs.toml --release`` (every check, the
release bars, the figures compared with ``runs/signoff.csv``), then every
one of the project's own sign-off scripts with its bad input and the
hand-off views. For release 1.1 (run R13) it rebuilds that base, checks its
final DEF against R11's checksum, applies the ECO and runs
``signoff/pqs-broadcast.toml`` with the release bars and every own script
on the 1.1 layout. For release 1.2 (run R15) it rebuilds that base and
release 1.1's layout, checks each against its checksum, lays out the
1.6 GHz grade and runs ``signoff/pqs-1600.toml`` with the release bars,
the grade's hand-off views and every own script on the grade. For
release 1.3 (run R17) it rebuilds those three layouts and checks 1.0's and
1.1's final DEFs and the grade's routed and final DEFs against their
checksums, while it lays out the compact derivative beside them, then runs
``signoff/pqs-compact.toml`` with the release bars, the derivative's
hand-off views, every own script on it and ``make compact-agreement``. It
is ``make signoff`` held to the release bars. For release 1.4 (run R24)
``make release-1.4`` rebuilds the three delivered layouts side by side,
each held to its checksums, lays each variant's credit-hold ECO onto its
layout and holds it to the checksum of the ECO that was signed off in the
working build, then signs off the three variants with the release bars,
one at a time, with each variant's own scripts and repair-report
agreement beside the next sign-off. The record of figures is
renewed by a run with ``--record``, since a release cannot write it.

Run R10
-------

Commit ae0354e, ``make release`` with ``SIGNOFF_JOBS=4``, started 00:26
and ended 02:34 (128 minutes). The machine had at most 22.4 GB of memory in
use, sampled every 20 s, other jobs included. Synthesis took 13 s, the layout to GDS 8.5 minutes, the two
extractions and the final report 3 minutes, the whole sign-off about 104
minutes and the own scripts about 12.

The layout was byte for byte that of run R9, built in the working folder
from the same netlist at 8 threads, and the CI clone built the same DEF up
to the detailed route: the synthesized netlist and the DEF of every stage
had equal checksums (``11_final.def`` md5 35a391897986ef96c8d953406b34a914).
The layout repeats.

Sign-off ended in ``SIGNOFF FAIL``: 29 checks passed, ``goals`` failed, and
frozen, antenna, rebuilt and levels were not applicable.

.. code-block:: text

   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 57108 (at most 57100)
   PASS  faults       5 of 5 items passed, 264 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL pqs-final (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

The floorplan still sized the outline from the synthesized cells. Since
scan_en is held low in synthesis the netlist has about 50 cells more, and
the sizing gave one site and one row more than the outline frozen at RTL
freeze (218.052 x 261.9 um against 217.998 x 261.63 um). The outline is now
taken from ``DIE_WIDTH`` and ``DIE_HEIGHT`` in the settings, and the
floorplan prints what the sizing would have given. Every own script passed
on R10's layout.

Sign-off's figures of R10, for comparison with the next run: setup at SS
+25.8 ps (func), +305.8 ps (shift); hold +23.3, +9.6 and +2.8 ps at SS, TT
and FF; IR drop 1.02%; power 81.1 mW; coverage 100% of lines and 99.5% of
branches; mutants 90% and 85%; no DRC, LVS or router violation.

Run R11
-------

Commit 17665f2, ``make release`` with ``SIGNOFF_JOBS=6``, started 02:36.
Synthesis took 13 s and gave the netlist of R9 and R10 (equal checksum),
and the floorplan took the frozen outline (217.998 x 261.63 um, where the
sizing gave 218.052 x 261.9). The layout to GDS, the two extractions and
the final report ended at 02:47, and the whole sign-off at 04:03 (76
minutes). The machine had at most 25.4 GB of memory in use, sampled every
20 s, other jobs included.

Sign-off ended in ``SIGNOFF PASS``, with the release bars:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1002 s
   PASS  bench        14 of 14 items passed, 1354 s
   PASS  routing      6 of 6 items passed, 3082 s
   PASS  drc          3 of 3 items passed, 4083 s
   PASS  sdc          20 of 20 items passed, 4101 s
   PASS  mutants      2 of 2 items passed, 4254 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 164 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pqs-final: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check's line:

====================  ========================  ==============================
Check                 Result                    Seconds from the start
====================  ========================  ==============================
lock                  2 of 2                    0
size                  2 of 2                    53
structure             7 of 7                    94
design                14 of 14                  96
placement             4 of 4                    150
grid                  7 of 7                    198
crossings             3 of 3                    287
lvs                   7 of 7                    658
equiv                 6 of 6                    766
electrical            13 of 13                  996
parasitics            3 of 3                    996
rtl                   6 of 6                    1,001
slack                 36 of 36                  1,002
corners               11 of 11                  1,002
coverage              3 of 3                    1,050
bench                 14 of 14                  1,354
macros                15 of 15                  1,403
power                 3 of 3                    1,970
ir                    2 of 2                    2,503
gatesim               22 of 22                  2,990
routing               6 of 6                    3,082
drc                   3 of 3                    4,083
exceptions            3 of 3                    4,098
constrained           19 of 19                  4,100
clocks                10 of 10                  4,100
sdc                   20 of 20                  4,101
mutants               2 of 2                    4,254
goals                 2 of 2                    0 (after the rest)
faults                5 of 5                    164 (after the rest)
record                16 of 16                  0 (after the rest)
frozen, antenna,      not applicable            the configuration freezes
rebuilt, levels                                 nothing, the kit has no
                                                antenna rules, no view is
                                                listed, no hardened block
====================  ========================  ==============================

Sign-off's figures of R11:

==========================================  ====================================
Figure                                      R11
==========================================  ====================================
Setup at SS                                 +22.3 ps (func), +358.1 ps (shift)
Hold at SS, TT and FF                       +25.0, +11.2, +1.3 ps
Die area (at most 57,100 um2)               57,034.8 um2
Cells                                       85,783 synthesized, 100,919 placed
Block time, 16-query batch                  2,179 cycles
Power on the workload                       80.9 mW
Static IR drop                              1.10%
Clock latency, skew, slew                   287 ps, 23.4 ps, 26.7 ps
Coverage                                    100% of lines, 99.5% of branches
Mutants                                     90% (27 of 30), 85% (17 of 20)
DRC, LVS and router violations              none
==========================================  ====================================

Worst paths
-----------

The worst setup path at SS in ``func`` is in the LUT builder's squaring
stage, from a magnitude register through the adder tree of one square,
all inside one clock gate's branch:

.. code-block:: text

   Startpoint: u_builder.magnitude[57]$_DFF_P_
   Endpoint: u_builder.square[127]$_DFF_P_
     0.3100 ^ u_builder.magnitude[57]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
     0.4038 ^ u_builder.magnitude[57]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
     ... 14 gates, two full adders among them ...
     0.9026 ^ u_builder.square[127]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     0.9420 ^ u_builder.square[127]$_DFF_P_/CLK, capture
    -0.0200   clock uncertainty
     0.0368   clock reconvergence pessimism
    -0.0340   library setup time
     0.0223   slack (MET)

The worst hold path at FF is a port path. ``scan_in[10]`` is timed in the
functional mode against the reference register of the port budgets with
no input delay (the specification's minimum of 0), and reaches a scan
flop's ``SI`` pin through its port buffer and one hold buffer:

.. code-block:: text

   Startpoint: scan_in[10] (input port clocked by clk)
   Endpoint: u_bank.g_quarter[0].u_quarter.g_slice[1].u_slice.active_entry[46]$_DFF_P_
     0.1647   input external delay, at the reference register's clock pin
     0.1927 v input526/Y (BUFx2_ASAP7_75t_R)
     0.2107 v hold11011/Y (BUFx4_ASAP7_75t_R)
     0.2107 v .../active_entry[46]$_DFF_P_/SI
     0.1931 ^ .../active_entry[46]$_DFF_P_/CLK, capture
     0.0080   clock uncertainty
     0.0083   library hold time
     0.0013   slack (MET)

The 20 worst endpoints of each, grouped by unit (``make worst-endpoints``,
shortened):

.. code-block:: text

   setup, SS, func: u_builder 10, g_lane[*].u_lane.u_survivor 6, u_topk 3, g_lane[*].u_lane 1
     22.3  u_builder   logic between registers   square[127] from magnitude[57]
     27.9  u_builder   logic between registers   square[78] from magnitude[33]
     32.0  g_lane[2]   logic between registers   lane_sum[11] from partial_q[33]
     34.6  g_lane[1]   logic between registers   u_survivor.smallest_q[19] from lane_sum[1]
     35.7  u_topk      logic between registers   list_excess[672] from candidate_code[28]
   hold, FF, func: u_code_in 14, u_bank 2, u_codebook 2, u_lut_store 1, g_lane[*].u_lane.u_survivor 1
      1.3  u_bank      port budget               active_entry[46]/SI from scan_in[10]
      3.6  u_code_in   port budget               beat[189] from code_data[189]
      6.7  u_codebook  SRAM input hold           g_bank[1] wd_in[9] from codebook_write_data[9]
      7.5  u_lut_store SRAM input hold           g_store[1] wd_in[201] from lut_write_data[201]
      9.1  u_bank      scan shift, flop to flop  carry_save[45]/SI from g_lane[0].u_lane.code[13]

Setup is limited by logic depth in the builder's squares and distances,
the lanes' sums and the survivors' smallest-entry compare, and the top-k
list insertion. Hold at FF is limited by the ports: every input's minimum
delay is 0 from the reference register, so a port that goes straight to a
register has only its port buffer, hold buffers and the clock skew to that
register. The flow reads these port paths up to 3 ps better than sign-off
(Flow and sign-off timing record), which is why its ECO left +1.3 ps.

Repeatability
-------------

The layout of R11 was built a second time in the working folder, from the
same netlist at 8 threads (``make layout``). The DEF of every stage from
the floorplan to the final layout had the same checksum as R11's
(``11_final.def`` md5 40cae87f4a3dcd07f12ded5f7ffdd867), as R9 and R10
had shown before on the earlier outline.

Own scripts
-----------

After sign-off, ``make release`` ran every own sign-off script on the same
build, one at a time, and ended at 04:57 (``make release`` took 8,457 s in
all, and the machine had at most 25.4 GB of memory in use):

==========================  ====================================================
Script                      Result on R11
==========================  ====================================================
layout-check                pass (floorplan and scan targets on the placed DEF)
target-check                pass: SLVT 0 of 100,919 cells, utilization 61.73%
clock-insertion             pass: 322.5 ps at SS, 203.9 ps at FF, every sink
scan-sim, scan-sim-case     pass: 16 chains of 1,621 or 1,622 flops at 5 ns;
                            the broken netlist failed, as it must
flat-timing, its case       pass: +187.1 ps setup at SS and +87.0 ps hold at
                            FF on the chain, 3 cycles in both instances; the
                            bad inputs failed, as they must
handoff                     pass: GDS, LEF, Liberty at SS, TT and FF, netlist,
                            SPEF and six SDCs
handoff-sdc-check           pass: every slack within 0.04 ps of sign-off's
handoff-sdc-case            FAIL: its bad input moved no reported path (below)
model-agreement, its case   pass: worst +0.62 ps at zero slew and load
context-agreement, its      pass: worst 7.49 ps (``result_data[7]`` at the
case                        tables' high end), chain within 1.15 ps
worst-endpoints             written (Worst paths, above)
pin-table                   pass: 258 pairs line up
==========================  ====================================================

``handoff-sdc-case`` planted a 1 ps longer input delay on ``code_last``,
which started the worst setup path at FF on run R8 but no reported path on
R11's layout, so the read-back check rightly passed the file and the case
failed. At commit a233eb7 the case shifts the input port that starts the
worst reported setup path from a port (``code_keep[1]`` on R11); rerun on
R11's build with that commit's two files, the check failed on three paths
by 1.0 ps and the case passed. ``make column-bench`` also passed on the
clean checkout of 17665f2.

Record
------

``make record`` then ran the checks that make the main figures (bench,
size, placement, routing, slack, sdc, exceptions and power) on R11's build
with ``--record`` and wrote 13 figures to ``runs/signoff.csv`` in 4,353 s,
most of it in the sdc and exceptions audits. Setup slack went from
+21.3 ps to +22.3 ps, hold from +3.7 ps to +1.3 ps and power from 81.0 mW
to 80.9 mW against run R8's record.

Run R13, release 1.1
--------------------

Commit 87299a2, ``make release`` with ``SIGNOFF_JOBS=6`` on a clean clone
with an empty build folder, started 11:27. Synthesis of release 1.0 and
its layout to the final DEF ended at 11:34, and the base check passed:

.. code-block:: text

   build/layout/11_final.def: OK
   build/eco/base_case/11_final.def: FAILED
   base-check-case: the changed DEF was refused, as it must be

The patched sources, their synthesis and the ECO stages to the 1.1 GDS
ended at 11:49, and ``signoff run signoff/pqs-broadcast.toml --release``
at 13:16 (87 minutes):

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       7 of 7 items passed, 532 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pqs-broadcast: 31 passed; not applicable: antenna, rebuilt, levels

The record check compared the figures with those that run R12 wrote to
``runs/signoff.csv``. The 1.1 layout was byte for byte R12's
(``14_final.def`` md5 b2c02a0d042498c9eae696c464949eec), and the base
R11's. The machine had at most 24.4 GB of memory in use by then, sampled
every 20 s, other jobs included.

Sign-off's figures of R13: setup at SS +22.3 ps (func) and +333.4 ps
(shift); hold +34.3, +19.6 and +11.5 ps at SS, TT and FF; the goal of at
least 3 ps of hold met; frozen placement, pins, pin order and outline kept,
with 3,309 cells added and none removed, resized or moved, and 5,140 nets
rerouted; IR drop 1.10%; power 81.0 mW; coverage 100% of lines and 99.5%
of branches by the design's own bench; mutants 90% and 85%; 7 of 7 faults
caught; no DRC, LVS or router violation.

Every own script then passed on R13's 1.1 layout, each with its bad input,
and ``make release`` ended with status 0 at 14:06 (9,523 s), with at most
24.4 GB of memory in use:

==========================  ====================================================
Script                      Result on R13
==========================  ====================================================
eco-layout-check            pass (floorplan and scan targets before fill)
target-check                pass: SLVT 0%, utilization 62.24%
clock-insertion             pass: 322.5 ps at SS, 203.9 ps at FF, every sink
scan-sim, scan-sim-case     pass: 16 chains at 5 ns; the broken netlist failed
flat-timing, its case       pass: +187.0 ps setup at SS and +87.0 ps hold at
                            FF on the chain, 3 cycles in both instances
handoff                     pass: the 1.1 views in ``build/eco/handoff``
handoff-sdc-check, case     pass: within 0.05 ps; the shifted delay was found
model-agreement, its case   pass
context-agreement, its      pass: worst 7.6 ps (``result_data[7]``), chain
case                        within 1.15 ps
eco-agreement, its case     pass: setup SS and hold SS, TT, FF within 0.35 ps
worst-endpoints, pin-table  written; 258 pin pairs line up
==========================  ====================================================

Run R15, release 1.2
--------------------

Commit c9ff831, ``make release`` with ``SIGNOFF_JOBS=6`` on a clean clone
with an empty build folder (``build/`` a link to an empty folder under
``/var/cache``), started at 21:39 on 2026-12-25 and ended with status 0 at
01:10 (12,664 s, 3 h 31 min). The machine had at most 26.0 GB of memory in
use, sampled every 20 s, and no other job of the project ran beside it.

=============================================  ==========  =====================
Part                                           Ended       Output
=============================================  ==========  =====================
Release 1.0's synthesis                        21:39       ``build/synth/pqs.v``
Release 1.0's layout to the final DEF          21:46       base check passed
Release 1.1's sources, synthesis and ECO       22:01       ECO check passed
The grade's sources and synthesis              22:03
The grade's layout to the final DEF and GDS    22:25
The grade's sign-off with the release bars     00:07       ``SIGNOFF PASS``
Own scripts, hand-off views, grade-agreement   01:10       every one passed
=============================================  ==========  =====================

Both checksums held:

.. code-block:: text

   build/layout/11_final.def: OK
   build/eco/base_case/11_final.def: FAILED
   base-check-case: the changed DEF was refused, as it must be
   build/eco/layout/14_final.def: OK
   build/eco/eco_case/14_final.def: FAILED
   eco-check-case: the changed DEF was refused, as it must be

The first line compares release 1.0's rebuilt final DEF with R11's checksum
(40cae87f4a3dcd07f12ded5f7ffdd867), the fourth release 1.1's with R13's
(b2c02a0d042498c9eae696c464949eec); the other lines are each check's bad
input. The grade's netlist and its placed, routed and final DEFs were byte
for byte those of runs F5 and R14 in the working build (md5 of
``6_place.def`` 2fccc733b8e63feee043bfb8cf7fcb8c, ``9_route.def``
9e188f112bb91e9c5b1f6450566174e3, ``12_final.def``
0d2225981484f6887f7d3d08b89f3f39).

Sign-off of the grade with the release bars (``signoff`` 1.6d), its
summary lines:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 513 s
   PASS  slack        36 of 36 items passed, 866 s
   PASS  coverage     3 of 3 items passed, 2116 s
   PASS  routing      6 of 6 items passed, 3386 s
   PASS  drc          3 of 3 items passed, 5180 s
   PASS  mutants      2 of 2 items passed, 5316 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 678 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=2179 synth_cells=83574 die_area_um2=57035 ... power_mw=87.349
     period_ns=0.625 setup_slack_ns=0.025818 hold_slack_ns=0.006578 ...
   SIGNOFF PASS pqs-1600-final: 31 passed; not applicable: antenna, rebuilt, levels

Sign-off's figures of R15, from its report: setup at SS +25.8 ps (func) and
+301.9 ps (shift); hold +18.3, +12.1 and +6.6 ps at SS, TT and FF, so the
goal of at least 3 ps is met; frozen: pins, pin order and outline equal to
those of release 1.0's rebuilt final DEF; block time 2,179 cycles; die
57,034.8 um2; 83,574 synthesized and 98,602 placed cells; IR drop 1.07%;
power 87.3 mW at TT, 1.45 mW of it leakage; coverage 100% of lines and
99.5% of branches (410 of 412; two branches of ``pqs_survivor``), since at
a release only the design's own bench counts, where run R14 without the
release bars also counted the extra bench and read 100%; mutants 90% and
85%; 7 of 7 faults caught; no DRC, LVS or router violation. The record
check compared the figures with the ``pqs-1600-final`` rows that run R14
wrote to ``runs/signoff.csv``.

Every own script then passed on R15's grade layout, each with its bad
input where it has one:

==========================  ====================================================
Script                      Result on R15
==========================  ====================================================
layout-check                pass (floorplan and scan targets)
target-check                pass: SLVT 0 of 98,602 cells, LVT 20.5%,
                            utilization 61.80%
clock-insertion             pass: 302.1 ps at SS, 187.1 ps at FF, every sink
scan-sim, scan-sim-case     pass: 16 chains at 5 ns; both broken netlists
                            failed, as they must
flat-timing, its case       pass: +191.4 ps setup at SS and +85.1 ps hold at
                            FF on the chain data, 3 cycles in both
                            instances; the bad inputs failed
handoff, view-names         pass: 15 views named ``pqs_1600``, min_period
                            625.0 ps at SS, TT and FF; both cases failed, as
                            they must
handoff-sdc-check, case     pass: within 0.08 ps at every mode and corner;
                            the shifted delay was found
model-agreement, its case   pass
context-agreement, its      pass: worst 8.08 ps (``result_data[35]`` at TT,
case                        tables' high end), chain within 1.48 ps
spare-reach                 pass: 13.6 um to any spare, 14.2 um to an
                            inverter, 0 cells over 15 um
pin-table, worst-endpoints  written; 258 pin pairs line up
grade-agreement             pass: the repair report within 0.10 ps of
                            sign-off at every mode and corner
==========================  ====================================================

R15 is release 1.2's release run.

Run R17, release 1.3
--------------------

Commit 8a10bda, ``make release`` with ``SIGNOFF_JOBS=6`` on a clean clone
with an empty build folder (``build/`` a link to an empty folder under
``/var/cache``), started at 10:22:47 on 2026-12-26 and ended at 13:52:57
(12,610 s, 3 h 30 min) with status 2, since sign-off failed (below). The
machine had at most 24.8 GB of memory in use, sampled every 20 s; a
``make record`` run (R16r2, below) ran beside its last hour in the working
build.

=================================================  ==========  ===========================
Part                                               Ended       Output
=================================================  ==========  ===========================
Release 1.0's and the derivative's synthesis       10:23       netlists
Release 1.0's layout to the final DEF              10:33       base check passed
The derivative's layout to the routed DEF          10:30
Release 1.1's sources, synthesis and ECO           10:56       ECO check passed
The derivative's ECO, SDCs, repair, fill and GDS   10:57
The derivative's repair report, one corner each    10:58       11_repair.timing.tsv
The grade's layout to the routed DEF               11:04       routed checksum equal
The grade's layout to the final DEF                11:26       final checksum equal
The derivative's sign-off with the release bars    12:52       ``SIGNOFF FAIL``, record
Own scripts, hand-off views, compact-agreement     13:53       every one passed
=================================================  ==========  ===========================

Every checksum held:

.. code-block:: text

   build/layout/11_final.def: OK
   build/eco/base_case/11_final.def: FAILED
   base-check-case: the changed DEF was refused, as it must be
   build/eco/layout/14_final.def: OK
   build/eco/eco_case/14_final.def: FAILED
   eco-check-case: the changed DEF was refused, as it must be
   build/grade/layout/9_route.def: OK
   build/grade/layout/12_final.def: OK
   build/grade/check_case/9_route.def: FAILED
   build/grade/check_case/12_final.def: FAILED
   grade-check-case: both changed DEFs were refused, as they must be

Release 1.0's final DEF equals R11's checksum (40cae87f...), release
1.1's R13's (b2c02a0d...), the grade's routed and final DEFs R15's
(9e188f11..., 0d222598...); the FAILED lines are each check's bad input.
The derivative's netlist and its placed, routed, repaired and final DEFs
were byte for byte those of run C8 and R16 in the working build (md5 of
``pqs.v`` c206a0f4..., ``6_place.def`` 5cb1f865...,
``9_route.def`` 7d51bdba..., ``11_repair.def`` b4f33d03...,
``12_final.def`` b5ab671b1d7b5170c2b3ef0448903d19).

Sign-off of the derivative with the release bars (``signoff`` 1.6d), its
summary lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1001 s
   PASS  bench        15 of 15 items passed, 1325 s
   PASS  coverage     3 of 3 items passed, 1784 s
   PASS  routing      6 of 6 items passed, 3249 s
   PASS  sdc          20 of 20 items passed, 3926 s
   PASS  drc          3 of 3 items passed, 4036 s
   PASS  mutants      2 of 2 items passed, 4229 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 595 s
   FAIL  record       14 of 15 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): timed_endpoints
   SIGNOFF FAIL pqs-compact-final (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every check that judges the design passed, with R16's figures: setup at SS
+41.1 ps (func) and +308.6 ps (shift); hold +24.7, +13.3 and +5.4 ps at
SS, TT and FF; die 50,705.9 um2; 85,486 synthesized and 103,389 placed
cells; block time 2,179 cycles; IR drop 1.07%; power 84.35 mW at TT, 1.07
mW of it leakage and 29.79 mW the SRAMs; coverage 100% of lines and 99.5%
of branches (the design's own bench alone, as at every release); mutants
93.3% and 80.0%; 10 of 10 faults caught; no DRC, LVS or router violation.

The record check failed on one figure: ``timed_endpoints`` comes from
sign-off's ``constrained`` check, which ``make record`` did not run, so
run R16r wrote 13 of the 14 figures that the record compares. The
earlier releases' rows came from whole sign-off runs with ``--record``.
``make record`` now runs ``constrained`` too (commit b291066); run R16r2
(``make record``, ``-j 6``, in the working build on the same layout, 70
minutes) wrote the 14 rows (commit a2ed478, ``timed_endpoints`` 107638,
the value R17 measured).

Every own script then passed on R17's layout, each with its bad input
where it has one:

==========================  ====================================================
Script                      Result on R17
==========================  ====================================================
compact-layout-check        pass (the floorplan check on the placed DEF)
compact-outline, its case   pass: 205.470 x 246.780 um from the first
                            synthesis and the grade's final layout (growth
                            25.97%), 50,706 um2; the loose outline refused
target-check                pass: SLVT 0%, LVT 20.1%, utilization 62.64%
clock-insertion             pass: 347.8 ps at SS, 216.7 ps at FF, every sink
scan-sim, scan-sim-case     pass: 16 chains; the broken netlists failed, as
                            they must
flat-timing, its case       pass: 3 cycles in both instances; the bad inputs
                            failed
handoff, view-names         pass: 15 views named ``pqs_compact``, min_period
                            677.9 ps at SS, TT and FF; both cases failed, as
                            they must
handoff-sdc-check, case     pass: every slack within 0.5 ps; the shifted
                            delay was found
model-agreement, its case   pass: every arc within 10 ps
context-agreement, its      pass: every arc and chain path within 10 ps
case                        (chain data +178.5 flat, +178.0 views)
spare-reach                 pass: 14.4 um to any spare, 15.0 um to an
                            inverter, 0 cells over 15 um
pin-table, worst-endpoints  written; 258 pin pairs line up
compact-agreement           pass: the repair report within 0.18 ps of
                            sign-off at every mode and corner
==========================  ====================================================

``make compact-equiv`` is not part of ``make release``; sign-off's own
equivalence check passed in R17, and ``make compact-equiv`` was last run
on R16's layout (EQUIVALENT, the same final DEF).

R17 alone is therefore not a release: its record check failed.

Run R17b, release 1.3's sign-off
--------------------------------

R17's clean clone was moved to commit a2ed478, whose changes from 8a10bda
are the record's 14 rows (``runs/signoff.csv``), the record target's list
in the Makefile and a CI record, none an input of any layout or of
sign-off's other checks. On R17's build, unchanged, sign-off ran again
with the release bars (``signoff run signoff/pqs-compact.toml -j 6
--release``, the command ``make release`` runs), then ``make
compact-agreement`` on its report: started at 14:03, ended at 15:24 with
status 0 (4,870 s, at most 22.7 GB in use). Its summary lines:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1130 s
   PASS  bench        15 of 15 items passed, 1360 s
   PASS  coverage     3 of 3 items passed, 1717 s
   PASS  routing      6 of 6 items passed, 2880 s
   PASS  drc          3 of 3 items passed, 3993 s
   PASS  mutants      2 of 2 items passed, 4229 s
   PASS  sdc          20 of 20 items passed, 4330 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 516 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_block_cycles=2179 synth_cells=85486 die_area_um2=50706 ... power_mw=84.351
     period_ns=0.6779 setup_slack_ns=0.041089 hold_slack_ns=0.005434 timed_endpoints=1.0764e+05 ...
   SIGNOFF PASS pqs-compact-final: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal R17's and R16's (above), and ``make compact-agreement``
passed again, every reading within 0.18 ps. Release 1.3 is signed off by
R17 (checksums, layouts, own scripts, commit 8a10bda) with R17b (sign-off
with the release bars, commit a2ed478, on R17's build). The release was
not run again as one ``make release`` at a2ed478.

Run R24, release 1.4
--------------------

Commit 840b512, ``make release-1.4 SIGNOFF_JOBS=10`` on a fresh clone of
main with an empty build folder and an empty ``HOME``, started at 14:05
and ended at 17:17 (11,473 s, 3 h 11 min) with status 0. The machine had
at most 29 GB of memory in use, sampled every 30 s, until a CI trial
started beside the last own scripts at 16:49 (30 GB with it).

The three layout chains ran side by side and each held every rebuilt
layout to its checksum; each bad case was refused:

.. code-block:: text

   build/layout/11_final.def: OK                (release 1.0, R11)
   build/eco/layout/14_final.def: OK            (release 1.1, R13)
   build/grade/layout/9_route.def: OK           (release 1.2, R15)
   build/grade/layout/12_final.def: OK
   build/compact/layout/12_final.def: OK        (release 1.3, R17)
   build/hold/broadcast/layout/12_final.def: OK (release 1.4, H4)
   build/hold/1600/layout/12_final.def: OK      (release 1.4, H6)
   build/hold/compact/layout/12_final.def: OK   (release 1.4, H7)

The derivative's chain ended first, at 2,045 s, the other two by 4,174 s
and 6,309 s as the sign-offs before them ended (the script waits for the
chains in its own order). The sign-offs, one at a time:

.. code-block:: text

   pqs_compact  2,045 to 4,174 s   SIGNOFF PASS pqs-compact-hold: 30 passed; not applicable: lock, antenna, rebuilt, levels
   pqs          4,174 to 6,309 s   SIGNOFF PASS pqs-broadcast-hold: 30 passed; not applicable: lock, antenna, rebuilt, levels
   pqs_1600     6,309 to 8,306 s   SIGNOFF PASS pqs-1600-hold: 31 passed; not applicable: antenna, rebuilt, levels

In each, bench passed 15 of 15 items and gatesim 24 of 24, the reset runs
with ``+credit_hold=15`` among them; coverage, mutants, faults (10 of 10
in the derivative, 7 of 7 in the others), goals and record (16 of 16)
passed. The slowest group was, as before, the constraint audit (sdc,
constrained, clocks and exceptions, 1,784 to 1,901 s).

The lock check was not applicable in the first two: the clone stood in a
folder where sign-off finds no locked files, so nothing was compared.
Before the third sign-off started, the locked files were linked where
sign-off looks for them, and its lock check passed (2 of 2). ``signoff run
signoff/pqs-compact-hold.toml --only lock`` and the same for
``pqs-broadcast-hold``, each with its own ``--out``, then passed on the
same clone (2 of 2 each), and ``signoff lock`` there gave ``LOCK PASS``.

Sign-off's figures of R24, equal to those of runs R21 to R23 on the same
final DEFs, and compared with the record by the record check:

======================================  =====================  =====================  =====================
Figure                                  ``pqs``                ``pqs_1600``           ``pqs_compact``
======================================  =====================  =====================  =====================
Setup at SS, func and shift             +33.7 / +332.7 ps      +25.8 / +302.8 ps      +41.1 / +306.1 ps
Hold at SS, TT and FF                   +34.4, +19.7, +11.6    +19.1, +12.3, +6.4     +22.2, +13.3, +5.4
Die area                                57,034.8 um2           57,034.8 um2           50,705.9 um2
Cells synthesized, placed               85,659, 104,344        83,788, 98,643         86,175, 103,411
Cells added by the ECO and its repair   116                    41                     22
Block time, 16-query batch              2,179 cycles           2,179 cycles           2,179 cycles
Power on the workload, at TT            81.00 mW               87.35 mW               84.35 mW
Static IR drop                          1.10%                  1.07%                  1.07%
Clock latency, skew                     287.3, 23.4 ps         266.5, 27.6 ps         307.0, 24.2 ps
Coverage, lines and branches            100%, 99.5%            100%, 99.5%            100%, 99.5%
Mutants, all and control                90.0%, 85.0%           90.0%, 85.0%           93.3%, 80.0%
DRC, LVS, router violations             none                   none                   none
======================================  =====================  =====================  =====================

Coverage and mutants are by the design's own bench alone, which binds at
a release. The own scripts ran beside the next sign-off (the last ones
alone, 8,306 to 11,472 s), and every one passed on each variant, every
bad case failing as it must, with the figures of run S1:

=================================  =====================  =====================  =====================
Script                             ``pqs``                ``pqs_1600``           ``pqs_compact``
=================================  =====================  =====================  =====================
Repair report against sign-off     within 0.25 ps         within 0.10 ps         within 0.18 ps
Hand-off SDCs against sign-off     within 0.04 ps         within 0.05 ps         within 0.04 ps
Views against the block            within 0.61 ps         within 0.54 ps         within 0.66 ps
Views in context (limit 10 ps)     within 7.59 ps         within 8.08 ps         within 6.93 ps
View names                         15 carry ``pqs``       15 carry               15 carry
                                                          ``pqs_1600``           ``pqs_compact``
Clock insertion at SS              322.5 ps               302.1 ps               347.8 ps
Scan chains, shift simulation      16 pass                16 pass                16 pass
Flat timing, pin table, targets    pass                   pass                   pass
=================================  =====================  =====================  =====================

Release 1.4 is signed off by R24, with R24b for the lock check of
``pqs_compact`` and ``pqs`` (below). The later commits change the
documents, the run records and the test command (sign-off's mutants and
coverage checks of the three variants in ``make test``), none an input
of a layout or of sign-off.

Run R24b, sign-off of ``pqs_compact`` and ``pqs`` with the lock
----------------------------------------------------------------

On R24's build, unchanged, with the locked files where sign-off finds
them, sign-off ran again with the release bars on the two variants whose
lock check R24 could not run, each with its own ``--out``, one after the
other (``signoff run signoff/pqs-VARIANT-hold.toml -j 10 --release``).

The first run of the derivative (17:22 to 17:52) passed every check but
faults, which stopped on a full disk: the machine's disk had filled with
R24's build, a CI trial's clone and earlier sessions' scratch, and a
planted fault's copy of the project could not write its bench's report
(``OSError: [Errno 28] No space left on device``; the check reported
``signoff itself failed``). The scratch and the CI clone were removed,
and the run of ``pqs`` (17:52 to 18:30) then passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 263 s
   PASS  gatesim      24 of 24 items passed, 747 s
   PASS  mutants      2 of 2 items passed, 1345 s
   PASS  sdc          20 of 20 items passed, 1644 s
   PASS  faults       7 of 7 items passed, 214 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pqs-broadcast-hold: 31 passed; not applicable: antenna, rebuilt, levels

The derivative's sign-off then ran again on the same build (18:30 to
19:03, its own ``--out``) and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  gatesim      24 of 24 items passed, 899 s
   PASS  mutants      2 of 2 items passed, 1237 s
   PASS  sdc          20 of 20 items passed, 1665 s
   PASS  faults       10 of 10 items passed, 211 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pqs-compact-hold: 31 passed; not applicable: antenna, rebuilt, levels

Both runs' figures equal R24's (the record check compared them). With
R24b each of the three variants has a ``SIGNOFF PASS`` with the release
bars and the lock check passed on R24's build. The release was not run
again as one ``make release-1.4`` with the locked files at hand.

