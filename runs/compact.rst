Compact derivative
==================

Release 1.3 lays out the compact derivative, release 1.2's function with
one 256x256 LUT store, at 677.9 ps in an outline sized for it. Runs C1 to
C8 were made in the working build at 8 threads with the derivative's
settings (``compact/settings.mk``), on its first netlist (85,494 cells,
26,208 registers, 13,487 um2 of cells and 10,518 um2 of SRAMs). Every
figure is the flow's own at SS in the functional mode unless a row says
otherwise. SRAM paths rest on typical-only views and are estimates.

Outline
-------

``make compact-outline`` (run C1) took the growth from the grade's run F5,
16,958 um2 of placed cells and taps from 13,463 um2 synthesized (25.97%),
and gave:

.. code-block:: text

   compact_outline: derivative, 85486 cells of 13487 um2 synthesized, 16989 um2 after layout, SRAMs 10518 um2, core target 44366 um2
   compact_outline: sizing gives 205.470 x 246.780 um, height floor 246.70 um
   compact_outline: W 205.470 um, H 246.780 um, box 50706 um2 against at most 51300
   compact_outline: notch 71.928 x 74.250 um, L core 44393 um2, predicted utilization 61.96%

First placement
---------------

Run C1 placed the store at MY, x 96.01 um, y 161.66 um, centred over the
36.23 um gap between the lane pairs, with 74.95 um of array band west of it
and 75.13 um east. Setup at placement was +34.2 ps with ideal clocks. The
worst 50 endpoints lay in the top-k unit (32), the builder (10) and the
lanes (7), as on the grade, and none on the store's paths:

===========================================================  ==========
Path (run C1, placement, SS, ideal clocks)                   Slack (ps)
===========================================================  ==========
worst, ``u_topk.candidate_code`` to ``u_topk.list_valid``    +34.2
store's read, clock to ``u_lut_store.read_data``             +367.7
read bus, ``read_data`` to a quarter's load entry            +156.9
write bus into the store                                     +158.2
===========================================================  ==========

The trial global route found 73 tracks over the derated capacity on 69
edges, all with free tracks. Its tightest spot was at the store's pin edge
(126.5, 198.4 um), 120% of what detailed routing can fill, over 3.6% of
the die, about run R5's 120% over 3.5%. By 20 um tiles the overflow lay at
the store's foot corners over the gap (x 80 to 140 um, y 140 to 180 um, 51
tracks) and at the turn of the chain into stage 3 (13 tracks).

The quarters did not take the halves beside the store. The placer laid
each as a strip across the band's width (``u_bank.g_quarter[k]``, x 52 to
179 um between its 10th and 90th percentiles, quarter 0 at y 168 um up to
quarter 3 at y 231 um), over all four lanes, whose code each quarter reads.

Hold buffers
------------

Run C1 went on to global route at +2.8 ps, but the tree stage added 7,831
hold buffers and global route 9,243 more, against the grade's 3,972 and
2,718 (run F5), and utilization at global route was 64.13%, over the
limit of 63%. The worst hold endpoints, before each repair, were copies
from a quarter's load entries to its active entries, whose gated clock
arrived about 60 ps after the load groups' at FF:

.. code-block:: text

   u_bank.g_quarter[0].u_quarter.g_load_gate[3].u_gate.u_icg/GCLK ... load_entry[47]/CLK   169.26
   u_bank.g_quarter[0].u_quarter.u_active_gate.u_icg/GCLK ... active_entry[47]/CLK          230.23
   -20.68   slack (VIOLATED)      (8_groute before repair, func FF)

In the grade each quarter sat under its own store, about 40 um across; here
each active tree spans the band's width. Of run C4's 11,843 hold buffers
at global route, 2,064 drove active entries directly and 1,129 more
through other buffers (the grade, run F5: 453 directly), and 3,798 drove
scan inputs.

Runs C2 and C3 guided the quarters into the halves beside the store, 0 and
1 west and 2 and 3 east. With the registers alone guided (C2), the tree
stage's hold buffers fell to 3,223, but the selects and adders stayed by
the lanes, the tightest spot rose to 454% over 25.5% of the die, and
global routing stopped on edges short of tracks (GRT-0116). With each
quarter's own fan-in logic guided too (C3), setup at placement fell to
-15.3 ps (7.6% of the cells swapped to SLVT), the tree stage added 10,021
hold buffers, and setup at global route was -53.2 ps with 370 tracks over.
Both were dropped.

Runs C4 and C5 kept the placement of C1 and changed the hold margins. C4
repaired hold to 5 ps at both stages. C5 repaired only real misses at the
tree (0 ps), since the tree stage's estimate read hold about 30 ps better
than global route, and to 5 ps at global route.

==============================  ========  ========  ========
Run                             C1        C4        C5
==============================  ========  ========  ========
Hold margin, tree / route       10 / 10   5 / 5     0 / 5
Hold buffers, tree              7,831     7,308     5,654
Hold buffers, global route      9,243     4,491     3,342
Setup at global route           +2.8      -29.9     -2.4
Cells at global route           111,859   106,732   103,937
Utilization at global route     64.13%    63.11%    62.63%
==============================  ========  ========  ========

Setup at global route
---------------------

Run C5's route stage routes every net again from scratch and stopped
there:

.. code-block:: text

   Error: route.tcl, 22 route: WNS -48.4 ps at the slow corner is beyond 5% of the period

The worst path ran from a slice's entry register to its quarter's adder
through an inverter driving 36.5 fF of wire, about 150 um, across the
quarter's strip; the incremental route after the repair had read -2.4 ps.
Run C6 repaired setup to 20 ps from placement to global route. Setup was
+44.5 ps at placement, +31.8 ps at the tree and +24.5 ps at global route,
with no SLVT cell. The route stage's fresh global route read +5.5 ps, 19
ps under the incremental route, so the stage went on, and detailed routing
left no violation. The tree came out about 30 ps later than C5's (SRAM clock pins
at 314 to 323 ps at SS against 282 to 291 ps), and the flow's estimate at
global route put the latest register at 383.5 ps, but on the routed layout
with the sign-off extractor's parasitics the latest sink was at 347.8 ps.

On the routed layout, timed with the sign-off extractor's parasitics, the
flow's ECO stage read setup at +35.9 ps and hold at FF at -0.2 ps, and
repaired hold to its 2 ps margin with 2,103 buffers, which took
utilization from 62.64% to 63.01%, over the limit (run C6). Run C7 leaves
hold on the routed layout to the repair in sign-off's timing, which pads
only the ends under 5 ps, and differs from C6 in that alone.

Hold repair in sign-off's timing
--------------------------------

The repair (``grade/repair.tcl``) and its report (``eco/report.tcl``) read
the constraints that sign-off's timer writes for each mode and corner, in
the copies with every port delay written as a number (``sdc/fixed``), the
form that the report and sign-off read. The grade's repair read the copies
with a reference pin. Run C7's repair found one corner under its margin and
added 4 hold buffers:

=======  =============  ===========  ===========
Scene    Setup (ps)     Hold before  Hold after
=======  =============  ===========  ===========
func SS  +41.04         +24.54       +24.54
func TT  +166.63        +10.72       +13.38
func FF  +218.26        -0.15        +5.45
shift    +308.57 (SS)   -0.15 (FF)   +5.45 (FF)
=======  =============  ===========  ===========

Timed with the reference-pin copies instead, the same layouts read the same
hold at every corner within 0.04 ps, since the worst hold ends are inside
the block (scan inputs and load-bank copies), but setup at TT and FF 23.8
and 16.8 ps lower (+142.85 and +201.48 ps), on output paths. The repair's
figures have not yet been compared with a sign-off run of the derivative.

Final layout
------------

=====================================  ===========
Run C7                                 Figure
=====================================  ===========
Placement, ideal clocks                +44.5 ps
Clock tree stage                       +31.8 ps
Global route, after repair             +24.5 ps
Global route overflow                  76 tracks on 72 edges, none short of tracks
Routed, sign-off's extraction          +35.9 ps setup, -0.2 ps hold at FF (flow's constraints)
Router violations                      0
Repair, in sign-off's timing           4 hold buffers, hold FF -0.15 to +5.45 ps
Logic cells, final                     103,389 (LVT 20.1%, RVT 79.9%, SLVT 0%)
Hold buffers, tree and global route    4,887 and 3,264
Spares                                 152 groups, 1,064 cells, 95.3 um2
Spare reach, final layout              15.0 um at most, to a spare of each kind
Clock insertion, SS, routed            347.8 ps (registers), 337.4 ps (SRAMs)
Utilization                            62.64% (grade: 61.80%)
=====================================  ===========

The clock insertion was read by ``scripts/clock_insertion.tcl`` on the
repaired layout with the flow's own extraction, not sign-off's. The store's
paths on the repaired layout, in the flow's timing at SS: read +335.5 ps,
bus to the quarters +113.1 ps, write +148.0 ps.

Not run or not met
------------------

* The spare reach is 15.0 um at its worst, exactly the limit.
* Run C8 rebuilt the layout from an empty layout folder with the settings
  as they stand, in 29 minutes, and its placed, routed, repaired and final
  DEFs equal run C7's byte for byte (``12_final.def`` md5 b5ab671b...).
* Utilization lies 0.36 points under the check's 63%.
* The LUT quarters are not placed west and east of the store as the plan
  drew them (runs C2 and C3), so each quarter's gated clock trees span the
  band's width, which is where most of the extra hold buffers come from.
  Cloning the quarters' clock gates or rebalancing their trees was not
  tried.
* Setup after the route stage's fresh global route reads about 19 ps under
  the incremental route, which is why setup is repaired to 20 ps before
  routing.
* The flow's estimate of clock insertion at global route, 383.5 ps at SS,
  was over the 380 ps limit; only the routed figures are under it.
* The store's two sides differ by 0.18 um, so a small change of the lane
  row could turn it from MY to R0. Both are legal.

Sign-off of run C8 (run R16)
----------------------------

Run R16 was ``signoff run signoff/pqs-compact.toml -j 6`` (signoff 1.6d) on
run C8's layout in the working build, without the release bars and
without ``--record``. It ended:

.. code-block:: text

   SIGNOFF FAIL pqs-compact-final (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
   error run: runs/signoff.csv has no row for pqs-compact-final: run once with --record, and commit it

Every check that judges the design passed. The record check had no rows
of the derivative to compare with. ``make record`` was then started on the
same layout with ``-j 3`` beside a CI trial, and stopped after 2 h 10
min with its sdc check still running. It ran again alone with ``-j 6``
(run R16r, 73 minutes, the sdc check 4,370 s): bench, size, placement,
slack, routing, power, exceptions and sdc passed, and it wrote the
derivative's 13 rows to ``runs/signoff.csv`` so that a release run can
compare with them:

.. code-block:: text

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=2179 synth_cells=85486 die_area_um2=50706 core_area_um2=49734 cell_area_um2=17096 wire_length_um=8.7393e+05 power_mw=84.351 period_ns=0.6779 setup_slack_ns=0.041089 hold_slack_ns=0.005434 exceptions=6 excepted_endpoints=32 max_delays_ns=2.0337
   SIGNOFF PARTIAL pqs-compact-final (not signed off): 8 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, corners, parasitics, clocks, electrical, constrained, rebuilt, levels, goals, faults

=====================================  =====================  ==========================================
Figure (run R16)                       Target                 Measured
=====================================  =====================  ==========================================
setup at SS, func / shift              met at 677.9 ps        +41.1 / +308.6 ps
hold at SS, TT, FF                     at least 3 ps          +24.7, +13.3, +5.4 ps
die bounding box                       at most 51,300 um2     50,705.9 um2 (205.47 x 246.78 um)
cells                                  about 85,000           85,486 synthesized, 103,389 placed
block time                             at most 2,200 cycles   2,179 (``FIGURE block_cycles``)
static IR drop                         2% a rail              1.07% (VSS), 1.04% (VDD); at the store
                                                              0.29% (VSS), 0.26% (VDD)
power on the workload, TT              recorded               84.35 mW: leakage 1.07 mW (1.3%),
                                                              SRAMs 29.79 mW (35.3%)
DRC, LVS, router violations            none                   none
coverage (design's own bench)          sign-off's bars        100% lines, 99.5% branches
mutants (design's own bench)           85% / 70%              93.3% / 80.0%
planted faults                         each caught            10 of 10
=====================================  =====================  ==========================================

Release 1.1's layout read 80.98 mW on the same workload in its own
sign-off in the working build (signoff 1.6d), of which 1.45 mW (1.8%) was
leakage and 29.99 mW (37.0%) the SRAMs. The derivative's SRAM power is
Liberty's and the configuration's macro figures, so it is an estimate.

The project's own scripts on the same layout and R16's extraction:

=====================================  =====================  ==========================================
Script                                 Target                 Result
=====================================  =====================  ==========================================
``make target-check``                  62% +/- 1; SLVT 25%    62.64%; SLVT 0%, LVT 20.1%
``make clock-insertion``               380 ps                 347.8 ps SS, 216.7 ps FF, every sink
``make flat-timing``                   3 cycles, met          3 cycles; +178.5 ps setup, +77.3 ps hold
``make context-agreement``             10 ps                  6.9 ps worst (SS, TT, FF); chain 1.2 ps
``make handoff-sdc-check``             0.5 ps                 within 0.05 ps, 6 mode and corner files
``make model-agreement``               10 ps                  within 0.7 ps
``make view-names``                    ``pqs_compact``        15 views; min_period 677.9 ps
``make scan-sim``                      every chain            16 chains of 1,638 flops pass
``make spare-reach``                   15 um                  14.4 um to any spare, 15.0 um to an INV
``make compact-layout-check``          the plan               pass (placed DEF)
``make compact-equiv``                 equivalent             EQUIVALENT, final netlist against the RTL
``make compact-agreement``             within 1 ps            within 0.18 ps at every corner and mode
                                                              (report of commit 7170293; before it,
                                                              shift setup at FF +2.37 ps, a miss)
=====================================  =====================  ==========================================

Each script's bad input failed as it must (``scan-sim-case``,
``flat-timing-case``, ``view-names-case``, ``rename-views-case``,
``handoff-sdc-case``, ``model-agreement-case``,
``context-agreement-case``, ``compact-layout-check-case``).

The repair's own hold at FF read -0.15 ps before the repair and +5.45 ps
after it; sign-off read +5.43 ps. The repair therefore timed hold as
sign-off does, within 0.18 ps at every corner, where the grade's repair
read the reference-pin constraints.

``make compact-agreement`` first missed in one reading, setup in the shift
mode at FF: the repair's report read +642.03 ps and sign-off +639.66 ps.
Sign-off's worst path there is the strap's bounded path from
``inst_id[1]`` to ``u_chain_rx.entry_match[4]``. Reported in the
repair's own session on the same database, the path starts with a falling
edge, and the rising one reads 643.25 ps; sign-off's starts rising and
reads 37.8 ps in the XOR2x2 (RVT) where the repair's session read 34.24.
That session loads the three corners, links every cell to the slow
corner's library and warns that the fast corner's XOR2 and XNOR2 RVT
cells have an A-to-Y and a B-to-Y group that the linked cell lacks, so it
passes them by (the excerpt is in ``tools/README.rst``, Several corners in
one session): the FF library carries a non-unate arc without a condition beside the
two conditional ones, and the SS library has only those two. Sign-off
times each corner in a run of its own and takes that arc. The report of
the repaired layout now runs one session a corner (``compact/report.tcl``,
commit 7170293) and reads +639.64 ps there; ``make compact-agreement``
then passed against R16's report, every reading within 0.18 ps. The
merge of the three tables fails on a table without both modes (a part cut
to one row was refused: "compact report: 6 lines, not one for each mode
and corner"). The repair itself still times the three corners in one
session, so it reads such cells at FF without that arc; its hold before
and after (-0.15 and +5.45 ps at FF) were read there, and the one-corner
report reads the same +5.45 ps.

``scripts/context_agreement.tcl`` derates the SRAMs it names, and its list
holds the four-store macro, not the 256x256 store. No port path of the
block passes through the store, so the comparison of port arcs is
unaffected, but the script was not changed, since release 1.2 reads it.
