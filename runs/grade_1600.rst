1.6 GHz grade
=============

Release 1.2 lays out release 1.1's function afresh at 625.0 ps, in 1.0's
outline with 1.0's floorplan, macro placement and pins. The runs below were
made in the working build at 8 threads with the grade's settings
(``grade/settings.mk``): runs F1 and F2 on release 1.1's RTL, runs F3 to F5
with the grade's fix of the unloaded codebook
(``grade/patches/unloaded_codebook.patch``, Bench order record), and run F5
with release 1.0's pins as well. Every figure is the flow's own at SS unless
a row says otherwise.

Synthesis at 625.0 ps
---------------------

Synthesis read the grade's functional constraints. With LVT and RVT cells
(LVT first, so that flops and clock buffers are LVT) it met the clock by its
layout estimate with 3 ps to spare, in 83,503 cells and 27,090.5 um2, the
area of release 1.1's synthesis at 677.9 ps (27,086.9 um2). With LVT alone
it had 11 ps to spare in 86,218 cells and 27,029.6 um2. Both were laid out
side by side (run F1).

First placement and global route
--------------------------------

=====================================  ==============  ==============
Run F1, no spares                      LVT and RVT     LVT only
=====================================  ==============  ==============
Placement, ideal clocks                +20.6 ps        +25.8 ps
Global route, after repair             +11.4 ps        +18.3 ps
Cells at global route                  99,994          106,657
Cell area at global route              31,017 um2      31,224 um2
Hold buffers of the tree stage         3,716 (F2)      9,172
=====================================  ==============  ==============

Both variants closed at global route with no SLVT cell, so the first lever
(threshold voltage) was enough and no RTL stage was needed. The all-LVT
variant kept 7 ps more setup slack but cost 207 um2 more, mostly hold
buffers (9,172 at the tree stage), because its faster paths break hold
more often. With an area
budget of about 380 um2 over release 1.1 for the spares and the hold repair
as well, the mix of LVT and RVT was kept. The flow's repairs move cells
from RVT to LVT where a path needs it (12,778 of them at the tree stage of
run F1), which is the free part of the Vt lever. The SLVT pass
(``grade/vt.tcl``, stopping at 20% of the cells) ran after every setup
repair and found nothing to do, since setup was met each time.

The worst setup endpoints at placement lay in the top-k unit (the list
excess compare, +15.8 ps), and after routing in the builder's squares
(``u_builder.magnitude`` to ``u_builder.square``), as the plan expected.
No useful skew was used: the repairs changed no clock net.

Spares and the hold repair
--------------------------

Run F2 added the spares at placement (``grade/spares.tcl``): 171 groups of
release 1.1's mix on a 16 um grid, 1,197 cells and 107.2 um2, with the
farthest logic cell 13.9 um from a placed spare of each kind, so no group
was added. Setup at placement fell from +20.6 to +15.8 ps.

The routed layout was then timed at SS, TT and FF in sign-off's timing
(constraints written per corner by sign-off's timer, the sign-off
extractor's parasitics). Hold at FF was +2.79 ps, with 2 endpoints under
the 5 ps margin, both SRAM inputs of the LUT stores. The router's hold
repair padded far more than those two:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
       0 |       0 |       0 |            0 |    +0.0% |   2.793 |   0.000 | u_lut_store.g_store\[2\].u_sram.u_ram/wd_in[122]
   final |       4 |    2539 |            0 |    +0.6% |   9.261 |   0.000 | g_lane\[0\].u_lane.slot\[28\]$_DFF_P_/SI

2,539 buffers (185 um2) took the utilization to 63.17%, over the project's
62% plus one point. A repair that pads only the endpoints under the margin
(``tools/hold_repair.tcl``) took one buffer and left hold at FF at +5.6 ps,
at 62.80%.

============================  ===========  ===========
Run F2                        Utilization  Hold FF
============================  ===========  ===========
Release 1.1 (R13)             62.24%       +11.5 ps
Every endpoint padded         63.17%       +9.3 ps
Endpoints under 5 ps only     62.80%       +5.6 ps
============================  ===========  ===========

Grade's RTL
-----------

Runs F3 and F4 carry the fix of the unloaded codebook, which adds two
registers and a select in front of the builder (83,585 synthesized cells,
7 ps to spare by the layout estimate). Run F4 ended at +14.7 ps setup at SS
and +5.2 ps hold at FF in sign-off's timing, at 61.98%.

Pins
----

Sign-off's ``frozen`` check on run F4, against release 1.0's rebuilt final
DEF with pins, pin order and outline kept, failed:

.. code-block:: text

   FAIL  frozen       1 of 3 items passed, 673 s
           fail pins: 22 changes: inst_id[0] (was M4 0.0 109.392 0.084 109.416, is M6 0.0 73.152 0.069 73.184), ...
           fail pin_order: 18 changes: inst_id[0] (was left edge after scan_out[2], is left edge after inst_id[3]), ...

The pin stage places the chain, code, result and clock pins by rule, but
leaves the strap, reset and scan pins on the west edge to the pin placer,
which assigns them by the netlist, so the grade's netlist moved them. The
grade's pin stage now takes every signal pin's layer and box from release
1.0's rebuilt pin stage (``grade/pins.tcl``, a hook that 1.0 leaves
unset). On run F5 the grade's pin section equals 1.0's, and the scan
chains, stitched by location, follow the same pins.

Run F5 is the grade's layout:

=====================================  ===========
Run F5                                 Figure
=====================================  ===========
Placement, ideal clocks                +22.0 ps
Clock tree stage                       +10.4 ps
Global route, after repair             +13.9 ps
Global route overflow                  4 tracks on 4 edges, none short of tracks
Routed, sign-off's extraction          +25.3 ps setup, +2.4 ps hold at FF
Router violations                      0
Repair, in sign-off's timing           3 hold buffers, hold FF +2.25 to +6.59 ps
Logic cells, final                     98,602 (LVT 20.5%, RVT 79.5%, SLVT 0%)
Spares                                 171 groups, 1,197 cells, 107.2 um2
Spare reach, placed cells              14.2 um at most, to a spare of each kind
Utilization                            61.80% (release 1.1: 62.24%)
=====================================  ===========

The repair's own report of run F5, after the repair and before fill:

=======  ==========  ==========
Scene    Setup (ps)  Hold (ps)
=======  ==========  ==========
func SS  +25.82      +18.21
func TT  +134.59     +12.04
func FF  +179.13     +6.59
shift    +302.00     +6.59 (FF)
=======  ==========  ==========

Sign-off, run R14
-----------------

Run R14 is ``signoff run signoff/pqs-1600.toml --record`` on run F5's
layout in the working build (5,505 s). Its ``frozen`` check compared the
layout with release 1.0's final DEF, rebuilt from this checkout to run
R11's checksum, and kept pins, pin order and outline:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 542 s
   PASS  slack        36 of 36 items passed, 1064 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pqs-1600-final: 30 passed; not applicable: antenna, rebuilt, levels, record

The worst setup endpoints at SS lie where the plan expected them, in the
builder's squares, the top-k unit's insert and the lanes' sums, all logic
between registers:

.. code-block:: text

   slack ps  unit                limited by                endpoint / startpoint
       25.8  u_builder           logic between registers   u_builder.square[14]$_DFF_P_/D / u_builder.magnitude[5]$_DFF_P_/QN
       26.6  u_topk              logic between registers   u_topk.list_code[430]$_DFFE_PP_/D / u_topk.candidate_code[24]$_DFFE_PP_/QN
       27.1  g_lane[*].u_lane    logic between registers   g_lane[3].u_lane.lane_sum[10]$_DFF_P_/D / g_lane[3].u_lane.partial_q[33]$_DFF_P_/QN
   by unit, worst 20: u_topk 12, u_builder 4, g_lane[*].u_lane 4

The worst hold endpoint at FF is a scan input port path
(``scan_in[2]`` to ``u_chain.stage2_data[7]``, +6.6 ps). The repair's own
report (constraints with the port delays as numbers) agreed with sign-off
within 0.10 ps at every corner and in both modes (``make grade-agreement``).

==============================  ==============================  ===========
Figure                          Run R14                         Limit
==============================  ==============================  ===========
Setup at SS, func and shift     +25.8 and +301.9 ps             met
Hold at SS, TT and FF           +18.3, +12.1 and +6.6 ps        3 ps (goal)
Static IR drop, VSS and VDD     1.07% and 1.00%                 2%
Power on the workload, TT       87.3 mW (leakage 1.45 mW)       recorded
Clock insertion, SS             302.1 ps                        380 ps
==============================  ==============================  ===========

Release 1.1's power was 81.0 mW at 677.9 ps (run R13), so the grade draws
7.9% more at 8.5% more clock, close to the clock ratio. Its leakage at TT
is nearly that of 1.1 (1.45 against 1.45 mW), since the grade moved 5% of
the cells from RVT to LVT and added none in SLVT.

``make grade-scripts`` then ran every own script on the same layout and
R14's extraction, each with its bad input, and ended with status 0 after
3,755 s: the floorplan and target checks (61.80%, no SLVT cell), clock
insertion (302.1 ps at SS, 187.1 ps at FF), the scan shift through all 16
chains, flat timing of two abutted instances (+191.4 ps setup, +85.1 ps
hold, 3 cycles), the hand-off views named ``pqs_1600`` and read back, the
hand-off SDCs (within 0.08 ps), model agreement, context agreement (every
arc within 8.1 ps, the chain within 1.5 ps), the pin table and the spare
reach (14.2 um).

A CI run on a fresh clone of commit 7ea0d2f, with an empty build folder,
rebuilt the grade's netlist, placed DEF and routed DEF byte for byte equal
to run F5's (``6_place.def`` md5 2fccc733..., ``9_route.def`` md5
9e188f11...), and release 1.0's base to run R11's checksum. The repair and
fill stages were not part of that run.

Release run R15
---------------

Release run R15 (``make release`` on a clean clone of commit c9ff831,
``runs/release.rst``) rebuilt the grade's netlist and every stage to the
final DEF byte for byte equal to run F5's (``12_final.def`` md5
0d2225981484f6887f7d3d08b89f3f39), after rebuilding release 1.0's base and
release 1.1's layout to their checksums. Sign-off with the release bars
ended ``SIGNOFF PASS pqs-1600-final: 31 passed; not applicable: antenna,
rebuilt, levels``, with the figures of run R14 above, but for branch
coverage: 99.5% by the design's own bench alone, which is what counts at a
release. Every own script and ``make grade-agreement`` passed again with
the figures above.
