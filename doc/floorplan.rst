Floorplan
=========

The ``pqs`` block is an L: a rectangle about 1:1.2 wide to tall whose
south-east corner, 35% of the width by 30% of the height, is cut away for
the column's network stop. Rows run east to west in four bands, from north
to south: the LUT stores, the lookup array, the lane buffers and, beside the
notch, the south-west part with the chain's receive side, the builder, the
codebooks and the top-k unit. A corridor along the west edge carries the
chain through all four bands. The figures below are those of run R5 (Layout
runs table), at 4 lanes, unless a run is named.

You build the layout with ``make layout`` and check it with
``make layout-check``. Each stage writes its database and DEF to
``build/layout`` (``1_floorplan`` to ``11_final``), so a stage can start
again from the one before it. The settings of every stage are in
``flow/settings.mk``, in the order of the stages.

Outline
-------

The outline is sized for 62% utilization, cells, taps and SRAMs over the
L-shaped core, once layout has added its own cells: the scan twins of the
flops, the scan-enable and clock trees, taps, and the hold and repair
buffers. At 4 lanes the synthesized cells take 13,419 um2 and layout adds
27% to them (run R3, from 13,419 to 17,042 um2 of placed cells and taps),
so the floorplan stage sizes the core for 17,042 um2 of cells and 13,949
um2 of SRAMs.

With the die W by 1.2 W, the notch 0.35 W by 0.30 of the height and a core
margin m of 1.08 um on every edge, the core is

.. code-block:: text

   (W - 2m)(1.2 W - 2m) - 0.35 x 0.30 x 1.2 W^2 = (17,042 + 13,949) / 0.62

which gives W, and both sides are then rounded up to the site width (0.054
um) and the row height (0.27 um). The notch's inner corner lands on the
same grid.

==================================  =======================
Quantity                            Value
==================================  =======================
synthesized cells                   13,419 um2
cells after layout (+27%)           17,042 um2
SRAMs                               13,949 um2
core target                         49,986 um2
die                                 218.0 x 261.6 um
notch                               76.3 x 78.6 um
L-shaped core                       50,008 um2
utilization, sized                  62.0%
utilization, final layout (R5)      61.6%
==================================  =======================

The core margin of 1.08 um (four rows) keeps the rows of abutted instances
apart. The notch has no rows and no grid, and a routing blockage covers it
on every layer. The LEF that the final stage writes states the L by that
blockage, an obstruction over the notch on every layer, since the platform's
technology has no overlap layer. The DEF's die area is the L itself.

Bands
-----

===============  ===========  =======  ================================================
Band             Height (um)  Density  Contents
===============  ===========  =======  ================================================
north row        47.9         23.1%    the four LUT stores as two mirrored pairs,
                                       chain stage 1 in the corridor
array band       50.1         54.1%    load and active banks and the lookup slices
lane row         84.0         41.7%    the lane buffers in two mirrored pairs, each
                                       pair's lanes in its channel, chain stage 2 in
                                       the corridor
south-west part  79.7         52.5%    chain stage 3 and the receive buffer, the
                                       builder, the codebooks, the top-k unit and store
===============  ===========  =======  ================================================

Density is the cell area whose origin lies in the band over the band's row
area, after placement. The array band is 50.1 um tall because the lane row
sits just above the notch and the LUT stores against the north edge:
261.6 - 2 x 1.08 - 78.6 - 84.0 - 46.8. Run R5's trial global route found
no overflow, and its densest spot was 120% of what detailed routing can fill
over 3.5% of the die, at the pin edges of the LUT stores (Congestion at 4
lanes).

Chain corridor
--------------

The chain pins must lie within the west 60% of the south edge, which is
65% of the full width, so within the west 39% of the width (85.0 um). At
4 lanes the gap between the two LUT pairs, which the plan gave to the
chain, lies east of that line, so the chain runs in a corridor along the
west edge instead (``CHAIN_CORRIDOR``, 18.9 um, 350 sites). No SRAM enters
it, in any band. Its width comes from the 258 pins of each chain edge on
M5 at one track each, the tracks under the M5 straps left out, and from the
global route, whose overflow at the turn of the bus into stage 3 fell from
78 to 24 when the corridor grew from 14.04 to 18.9 um.

The flow finds the three stages by tracing the netlist from the chain
ports: stage 1 and the north credit register are the registers within a
few gates of ``chain_in_*``, stage 3 and the south credit register those
of ``chain_out_*``, and stage 2 the registers fed by the first and feeding
the second. Each stage is guided into a region of the corridor sized for a
quarter density: stage 1 under the north pins, stage 2 at mid-height and
stage 3 over the south pins.

SRAM placement
--------------

Every SRAM is at R0 or MY, since their signal pins are on M4, which runs
horizontally, along the west edge at R0. The flow finds them by master and
instance path (the lane, store and bank numbers in the path), in mirrored
pairs: the west one at MY, the east one at R0, their pins facing the
pair's channel. Each origin sits on the M4 pitch, so the pins stay on
their tracks.

=====================  ======  =======================  =========================================
SRAMs                  Orient  x (um)                   Placement
=====================  ======  =======================  =========================================
LUT stores 0, 1        MY, R0  21.06, 68.36             west pair east of the corridor, against
                                                        the north core edge, 14.04 um channel
LUT stores 2, 3        MY, R0  136.40, 183.65           east pair against the north-east corner
lane buffers 0, 1      MY, R0  21.06, 77.81             west pair, 40 um channel, y 79.68
lane buffers 2, 3      MY, R0  143.32, 200.07           east pair over the notch, 40 um channel
codebooks 0, 1         MY, R0  21.06, 48.60             south-west corner, 10.8 um channel
top-k store            R0      123.88                   against the notch's east-facing edge
=====================  ======  =======================  =========================================

The lane channels are capped at 40 um (``LANE_CHANNEL_MAX``), and what is
left of the row, 48.8 um, opens between its halves. That gap carries the
wires between the south-west part and the lanes over the notch. With the
pairs across the full width, lanes 1 and 2 stood back to back and those
wires met in a 6 um slot beside the notch's corner (Congestion at 4 lanes).

Rows are cut 1.08 um (four rows, 20 sites) from every SRAM, and taps stand
at both ends of every row and every 25 um in it, so short rows beside a
macro have theirs too. The LUT channels are 14.04 um wide, for the hold
buffers of the 263 inputs of each store: a fakeram input needs about 50 ps
of hold, about five buffers.

Pins
----

==============================================  ==========================  ======  ===============
Ports                                           Edge                        Layer   Spacing
==============================================  ==========================  ======  ===============
``chain_in_*`` (258)                            north, x 1.08 to 19.98 um   M5      free tracks
``chain_out_*`` (258)                           south, same x and layer     M5      free tracks
``code_*`` (261)                                notch, south-facing         M5      two tracks
``result_*`` (67)                               notch, east-facing          M4      two tracks
``clk``                                         west, y 170.1 um            M6
``rst_n``, ``inst_id``, ``scan_*`` (38)         west                        M4, M6  four tracks
==============================================  ==========================  ======  ===============

Bit i of ``chain_in_data`` and ``chain_out_data`` share x and layer, as do
the valid and credit pins, so abutted instances meet pin to pin. The chain
pins take M5 tracks first and M7 tracks for the rest, and every pin keeps
two tracks from the supply straps of its layer. The chain pins are spread
evenly over the free tracks of the corridor, so that most of them stand on
neighbouring tracks. The code pins are centred under the channel of the
lanes over the notch, the result pins sit above the top-k store, and the
clock is at mid-height of the full-width part.

The code and result pins stand 0.096 um inside the notch's edges
(``NOTCH_PIN_SETBACK``), because the router takes the notch for a wide
obstruction: a pin on its edge shorts to it, and one closer than 0.072 um
breaks the spacing to it (Notch pins). A top that places the network stop in
the notch reaches each of these pins with a wire of that length.

Power grid
----------

===========  ===========  ==========  ============================================
Layer        Width (um)   Pitch (um)  Role
===========  ===========  ==========  ============================================
M1, M2       0.018        0.54        rails along the rows
M5           0.12         2.7         straps, also over the SRAMs' M4 supply pins
M6           0.288        2.7         straps
M7           0.544        5.4         straps
M8           1.6          5.4         power only
M9           1.6          5.4         power only, the block's supply pins
===========  ===========  ==========  ============================================

Each pitch holds one VDD and one VSS strap. The SRAMs' M4 supply pins are
joined to every M5 strap that crosses them. V6 cuts between M6 and M7 stand
at 0.078 um and V8 cuts at 0.114 um, since the default arrays break the
cut spacing. The bumps of the column are taken at a 43.2 um pitch, one
source on an M9 strap of each net at every bump.

The static drop was estimated by ``make layout-power`` on the final layout
at the slow corner (0.63 V), with the flow's default activity (0.1 a cycle
on every net), M8 and M9 given the extraction rules' resistance, and
without the specification's added SRAM power.

======================================  =========  ============  ============
Grid (M5, M6, M7, M8, M9 pitch in um)   Power      Drop of VDD   Drop of VSS
======================================  =========  ============  ============
5.4, 5.4, 21.6, 10.8, 10.8 (run R3)     181 mW     5.93%         5.59%
2.7, 2.7, 5.4, 5.4, 5.4 (run R5)        183 mW     1.93%         1.83%
2.7, 2.7, 5.4, 5.4, 5.4 (run R6)        183 mW     1.94%         1.93%
======================================  =========  ============  ============

With sources on every M9 strap the first grid still dropped 5.2%, so the
drop lay below M9, and the denser M5 to M9 straps took it under 2%. The
margin is small, and the sign-off drop, which runs the workload's activity
at the typical corner with the SRAM figures added, has not been run.

Scan
----

After the floorplan every DFFHQN flop becomes its SDFH twin, with the
same D, CLK and QN, and every SE pin joins ``scan_en``. Registers without a
twin stop the flow. After a first global placement the flops are cut into
16 horizontal bands of equal count, one a chain; each chain runs east along
the lower half of its band and back west along the upper half, so that both
ends lie by the west edge, and its last QN drives ``scan_out`` through a
buffer. The chains are 1,621 or 1,622 flops long. Release 1.4's ECO puts
the credit hold's four flops on four of the shortest chains, one each, so
the chains stay within one flop of each other (1,638 or 1,639 in
``pqs_compact``). SDFH has QN only, so each
chain inverts at every stage. No chain ends on a synchronizer's first
stage; the design has none. ``scan_en`` gets its tree from the
design repair (1,399 buffers and inverters at 4 lanes).

Clock tree
----------

The clock enters on M6 on the west edge, at mid-height of the full-width
part. The tree is built with clock wires priced on M5 (19 ohm/um against the
platform's average 51), 24 sinks a cluster within 40 um, and a skew bound of
30 ps. Every SRAM clock pin and every clock gate is in the tree. In run R5
the SRAM clock pins arrived at 292 to 300 ps at the slow corner, within the
registers' 265 to 330 ps (derates included), so they are not on a tree of
their own. The insertion of 330 ps stays under the 380 ps of the
specification. After the tree the constraints are read again with
``::clock_tree_built`` set, so that the port budgets count from the mean
clock arrival, and timing is repaired.

Timing and routing
------------------

The flow times the functional and shift modes at the slow corner (SS) for
setup and the fast corner (FF) for hold, each with the SRAMs' typical
views. In the functional mode it holds ``scan_en`` low, as sign-off does.
Signal routing uses M2 to M7 and the clock M4 to M7, M1 only for pin
access, and M8 and M9 carry power only. The global route keeps 25% of M2
and M3 and 10% of M4 to M7 in hand. The router stops on overflow only where
edges are short of real tracks, so runs R5 and R6 went on with 3 and 2
tracks over the derated capacity and none over the real one. Detailed
routing starts only when the slow corner misses by less than 5% of the
period. A scripted ECO on the routed database repairs what extraction shows
and reroutes; a design that meets timing on extracted wires, as run R6 did
(23.1 ps of setup slack at SS, 6.3 ps of hold at FF, no router marker), is
left as it is.

Release 1.1 ECO
---------------

Release 1.1 is laid out as an ECO on release 1.0's routed layout before
fill (``10_eco``), and every 1.0 cell keeps its place. The ECO stages are in
``eco/`` and their settings in ``eco/settings.mk``. The first stage finds
the receive buffer's target compare by its fan-in, the net nearest the
eight match registers whose logic starts from ``inst_id`` and bits 7:4 of
one register bus, and ORs bit 8 of the same bus into it. That adds an
inverter, since the scan flops have only an inverted output, and an OR
gate. New cells are legalized with every 1.0 cell locked, and the stage
stops if one of them moved. The touched nets are routed again, and the
rows are filled after the last stage.

The same stage adds spare gates for later metal fixes. They are gates
only, with no flop, so every register stays on one of the 16 chains and
the chain lengths are unchanged. A group holds six gates and one tie cell
that ties every input low:

=================  ===============
Cell               Per group
=================  ===============
NAND2x1 (RVT)      2
NOR2x1             1
INVx2              1
AOI22x1            1
OAI21x1            1
TIELOx1            1
=================  ===============

Groups stand on a 20 um grid over the rows, starting 10 um inside the
core's lower-left corner. A grid point inside an SRAM's keep-out moves to
the nearest point 1 um outside it, if that is within 10 um, so that the
channels between the SRAMs are served too. Points off the rows, in the
notch, are left out. On run R12 that gave 115 groups and 805 cells, 0.94%
of the 85,783 synthesized cells, and the farthest logic cell lay 14.8 um
from a grid point. Measured from the placed spare cells on the final 1.1
layout (``make spare-reach``), the farthest logic cell lies 21.6 um from
any spare and 22.7 um from a spare NAND2, and 51 cells lie more than 15 um
from every spare. All of them are in the three chain guides at the west
edge: three grid points fell inside the guides, and legalization moved
those groups out of the guides' regions, the lowest of them by 11.6 um.

The last ECO stage times the block as sign-off does and repairs hold to a
5 ps margin (Release 1.1 ECO run record).

1.6 GHz grade
-------------

Release 1.2's grade (``pqs_1600``) is release 1.1's function laid out
afresh at 625.0 ps. The floorplan, macro placement and power grid are 1.0's,
built by the same stages from the grade's netlist. The pin stage places the
west edge's strap, reset and scan pins with the pin placer, which follows
the netlist, so the grade's pin stage copies every signal pin's layer and
box from release 1.0's rebuilt pin stage instead (``grade/pins.tcl``). The
outline and every pin are therefore those of 1.0 and 1.1, and a column can
hold either grade (never both, since a column runs at one clock). The grade's settings are
in ``grade/settings.mk`` and its stages in ``grade/``. You build it with
``make grade-layout``.

The budgets at 625.0 ps follow from release 1.1's figures:

======================================  ==========================================
Budget                                  Value
======================================  ==========================================
Period, setup uncertainty               625.0 ps, 20 ps
Release 1.1's worst path at 625.0 ps    +22.3 - 52.9 = -30.6 ps, so every path
                                        under 52.9 ps of slack in 1.1 must gain
Chain port paths (305 ps each way)      625.0 - 305 - 20 = 300 ps, less the
                                        register's offset from the mean arrival
Code and result port paths (240 ps)     365 ps, less the offset
Flat pair of abutted instances          about +134 ps (1.1: +187.0 at 677.9 ps)
Cell area                               at most 63.0% of the 50,008 um2 L core
                                        (31,505 um2), 378 um2 over 1.1's 62.24%
SLVT                                    at most 25% of the cells; the flow's
                                        SLVT pass stops at 20%
======================================  ==========================================

ASAP7's RVT, LVT and SLVT cells share footprints, so a threshold swap costs
no area. Synthesis maps to LVT and RVT, and the flow's repairs move cells
to LVT where a path needs them. After every setup repair an SLVT pass
(``grade/vt.tcl``) swaps cells on failing paths to SLVT, one round at a
time, and stops at 20% of the cells, which leaves room for later ECOs under
the specification's 25%. On the grade's layout (run F5, 1.6 GHz grade
record) setup was met at every stage, so the pass swapped nothing:

==============  ================  ================
Flavour         Release 1.1       Grade (run F5)
==============  ================  ================
LVT             15.6%             20.5%
RVT             84.4%             79.5%
SLVT            0%                0%
Utilization     62.24%            61.80%
==============  ================  ================

Spares are designed in at placement, after the timing-driven global
placement and before legalization (``grade/spares.tcl``), with release
1.1's group of six gates and a tie cell. Groups stand on a 16 um grid, and
a group joins the placement region of the chain guide it falls in, so that
legalization keeps it there. Once the cells are legal, the reach is
measured from each logic cell to the nearest placed spare of each kind,
and a group is added at every logic cell that lies farther than 15 um,
until none does. Run F5 needed no added group: 171 groups and 1,197 cells
(107.2 um2), and on the final layout every logic cell lies within 14.2 um
of a spare of each kind (``make spare-reach``). A 16 um grid leaves at
most 11.3 um from a grid point, and legalization adds the rest.

Hold is repaired last, before fill, in sign-off's timing at SS, TT and FF
(constraints written per corner by sign-off's timer, the sign-off
extractor's parasitics), to a margin of 5 ps, and only the endpoints under
that margin get buffers.

Check
-----

``make layout-check`` holds the placed layout and the settings to this
plan: the L and its shares, the sizing, the notch's rows, cells, grid and
blockages, every pin's edge and the chain pins' shared x within the west
39%, the SRAMs' count and orientation, the 16 chains traced from
``scan_in`` to ``scan_out`` with equal lengths and every flop on one, the
``scan_en`` tree, and signal layers up to M7. ``make layout-check-case``
shows it refusing a hand-written bad layout.

Compact derivative
------------------

The compact derivative (``pqs-compact``) keeps the L, its shares and
1.0's bands, and replaces the four LUT stores of the north row by one
256x256 store (33.25 x 84.0 um, pins on M4 along one 84 um edge). You
build its layout with ``make compact-layout`` and check the placed layout
with ``make compact-layout-check``. The stages write to
``build/compact/layout``, and ``make compact-stage-6_place`` (or any other
stage name) builds one stage's database. The derivative's own settings
are in ``compact/settings.mk``; every other setting is the flow's.

Outline
~~~~~~~

The outline is sized with the formula of the Outline section, from the
derivative's first synthesis. Layout adds cells to the synthesized ones,
and the derivative takes that growth from the 1.6 GHz grade, whose
function and flow it shares: the grade's 13,463 um2 of synthesized cells
became 16,958 um2 of placed cells and taps on its final layout (run F5),
a growth of 25.97%. ``make compact-outline`` prints the derivation.

==================================  =======================
Quantity                            Value
==================================  =======================
synthesized cells                   13,487 um2
cells after layout (+25.97%)        16,989 um2
SRAMs                               10,518 um2
core target at 62%                  44,366 um2
die                                 205.470 x 246.780 um
bounding box                        50,706 um2
notch                               71.928 x 74.250 um
L-shaped core                       44,393 um2
utilization, sized                  61.96%
utilization, final layout (C8)      62.64%
==================================  =======================

The width comes from the formula and is rounded up to the site. The height,
1.2 W rounded up to the row, is 246.78 um, which is also the height floor
of 246.7 um rounded up to the row, so the floor does not bind at this
netlist. The box is 11.1% under 1.0's 57,035 um2 and within the die goal
of 51,300 um2, and the column pitch is 246.78 um against 1.0's 261.63.

The floor keeps the store and a lane buffer one over the other above the
notch. Each stands in a 1.08 um halo, so with the core margin they need
84.0 + 84.0 + 4 x 1.08 = 172.32 um, and the notch, 0.30 H rounded up to
the row, leaves 246.78 - 74.25 = 172.53 um. Note that the notch's rounding
takes most of the floor's spare height: 0.21 um, under one row.

Bands
~~~~~

===============  ===========  ==============================================
Band             Height (um)  Contents
===============  ===========  ==============================================
array band       86.3         the LUT store against the north edge, over the
                              gap between the lane pairs, the load and
                              active banks and the lookup slices beside it,
                              chain stage 1 in the corridor
lane row         84.0         the lane buffers in two mirrored pairs, 40 um
                              channels, chain stage 2 in the corridor
south-west part  75.3         chain stage 3 and the receive buffer, the
                              builder, the codebooks, the top-k unit and store
===============  ===========  ==============================================

The lane row is placed as in 1.0: the channels are capped at 40 um and the
rest of the row, 36.23 um, opens between the two pairs (x 94.53 to 130.79
um). The store is centred over that gap, at x 96.01 um and y 161.66 um, so
its halo (94.93 to 130.34 um) stays inside it, and its foot is 2.30 um over
the lane row's top. The array band then has 74.95 um west of the store and
75.13 um east, and the store's pins face the wider side: MY, pins east.
The store's register of read data lies on the pin side, and the 256-bit
bus reaches the far side over the store on M5 to M7, since the store's
obstructions end at M4.

The flow does not guide the LUT bank's quarters. The placer lays each
quarter as a strip across the array band's width, over all four lanes,
quarter 0 lowest (run C1). Guiding quarters 0 and 1 west of the store and
2 and 3 east failed twice (runs C2 and C3): the lanes' selects then wired
across the store's foot, and global routing overflowed or setup fell.

==================  ========================  ===========================
SRAMs               Orient, x (um)            Placement
==================  ========================  ===========================
LUT store           MY, 96.01                 north edge, over the gap
                                              between the lane pairs
lane buffers 0, 1   MY, R0; 21.06, 77.81      west pair, y 75.36
lane buffers 2, 3   MY, R0; 130.79, 187.54    east pair over the notch
codebooks 0, 1      MY, R0; 21.06, 48.60      south-west corner
top-k store         R0, 115.72                against the notch's
                                              east-facing edge
==================  ========================  ===========================

Budgets
~~~~~~~

The store's read takes about 240 ps at SS with the 10% derate, so its data
register sits beside the store, and the 256-bit bus then has a full cycle
to the farthest quarter. At the first placement (run C1, SS, ideal clocks)
the read from the store's clock to that register had +367.7 ps of slack,
the bus from the register to the farthest load-bank entry +156.9 ps, and
the write bus into the store +158.2 ps. At global route (run C5) the bus
had +61.4 ps and the read +299.6 ps, so no second register stage before the
quarters was needed.

Margins
~~~~~~~

The derivative repairs timing with margins of its own (``compact/settings.mk``):

=============================  ==========  ==========  =========================
Stage                          Setup (ps)  Hold (ps)   Reason
=============================  ==========  ==========  =========================
placement, tree, global route  20          0 (tree),   the route stage's fresh
                                           5 (route)   global route; hold once,
                                                       at global route
ECO on the routed layout       0           left to     padding of near ends
                                           the repair
repair in sign-off's timing    0           5           every corner, misses only
=============================  ==========  ==========  =========================

Each quarter spans the lane row's width, so its load and active clock trees
lie further apart than in 1.0's quarters, which each sat under their own
store. The tree stage's estimate of those trees read hold about 30 ps
better than global route did, so hold repaired at the tree was repaired
again at global route. The route stage routes every net again from
scratch, and on run C5 that read setup 46 ps under the incremental route
after the repair, on a wire inside a quarter. The runs are in the compact
derivative's run record.

Check
~~~~~

``make compact-layout-check`` holds the placed layout to this plan
(``scripts/check_compact_floorplan.py``): the outline of the settings, the
height floor, the die goal and the notch; the sizing; the notch's rows,
cells, grid and blockages; every pin's edge, and the chain pins' shared x
within the west 39%; the SRAMs' count, orientation R0 or MY, the chain
corridor free of SRAMs, halos apart and free of cells; the lane row just
over the notch in mirrored pairs with channels up to 40 um; the store
against the north edge, centred over the gap between the lane pairs, its
halo in the gap and over the lane row, its pins toward the wider side; the
codebooks and the top-k store; the 16 chains; and signal layers up to M7.
``make compact-layout-check-case`` shows it finding each fault planted in
a hand-written bad layout, and ``make compact-outline-case`` shows the
outline's derivation refusing a box over the die goal.

Open points
-----------

* The static drop is estimated with a default activity and without the
  specification's SRAM power; the sign-off drop has not been run.
* The clock skew at the port registers, which the sign-off timing judges,
  has not been through a sign-off run. An early sign-off run on the placed
  layout (constraints and taps) passed.
* The SRAMs have no GDS in the kit: the merged GDS holds them as empty
  cells under their names.
* The flow has not been run at 8 lanes past placement.
