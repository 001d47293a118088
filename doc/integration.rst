Motherwort-PQS integration
==========================

``pqs`` is the product-quantization scan engine of the vector-search
accelerator, hardened as an L-shaped ASAP7 macro and closed at 1.475 GHz.
A column holds 16 instances, stacked north to south and abutted, with the
column's network stop in the notch at the south-east corner of each
instance. Queries and codebooks enter at the head of the column on the
chain, which passes through every instance from its north edge to its south
edge, and each instance exchanges codes and results with its own network
stop.

What the ports do, the packet formats and the ordering rules are given in
the Motherwort-PQS interface document. The measured figures here are from
release run R11, ``make release`` from a clean checkout of commit 17665f2
(Release runs record), unless a table names another run, and each table
of figures names the check that made it. A later run renews only the
figures in those tables.

Hand-off views
--------------

You build the views with ``make handoff``, which writes them to
``build/handoff``. It takes the final layout in ``build/layout`` and the
outputs of the whole sign-off in ``build/signoff/pqs`` (or the folder given
in ``SIGNOFF_OUT``) as they stand, and it never starts a layout stage. Run
it after ``make signoff``, which also runs it among its own checks. Each
timing view is written in a timer session of its own, with 4 threads by
default (``MODEL_THREADS``).

=======  ===================================  =========================================
View     Files                                Contents
=======  ===================================  =========================================
GDS      ``pqs.gds``                          the final layout, with the SRAMs as empty
                                              cells under their kit names
LEF      ``pqs.lef``                          abstract of the final layout, with the L
                                              outline and a free notch (Outline and
                                              notch)
Liberty  ``pqs_SS.lib``, ``pqs_TT.lib``,      timing views of the block at each corner
         ``pqs_FF.lib``
Netlist  ``pqs.v``                            the final netlist as sign-off read it
SPEF     ``pqs_SS.spef``, ``pqs_TT.spef``,    sign-off's extraction of the final layout
         ``pqs_FF.spef``
SDC      ``pqs_func_SS.sdc`` to               the constraints of the functional and the
         ``pqs_shift_FF.sdc``                 scan shift mode, one file a corner
=======  ===================================  =========================================

The kit has no layout of the SRAMs, and you merge it from your SRAM
library.

The SDCs stand alone. The timer writes them from the block's constraints on
the final layout, and each exception carries its reason as a comment. They
source no file and read no environment variable. Every port delay counts
from the clock arrival at a reference register near the mean arrival of
the tree, which differs from corner to corner, so each corner has its own
file. No clock gate serves that register. The writer takes the register
that the block's constraints chose or, where a clock gate serves that one,
the register reached through buffers alone whose early and late arrival
lie nearest it. In release 1.4's files each port delay also carries the
difference between the chosen register's arrival and that register's, the
late one in ``-max`` delays and the early one in ``-min`` delays, so that
every budget counts from the arrival that the block's constraints chose.
The kit's own sequential libraries give their clock gates
no rising edge while ``scan_en`` is held at 1, so in a timer that reads
them a reference register behind a gate leaves every port budget of the
shift mode unchecked. On run R12's layout at SS, 1.1's earlier shift file
left all 882 data ports without a setup path there, and the new one gives
863 of them a path.

Each file also has a copy in ``fixed/``, in which every port delay
includes the reference register's arrival as a number, the late arrival
in ``-max`` delays and the early one in ``-min`` delays. The two forms give
the same slack in a timer that counts a ``-max`` output delay from the
reference pin's late arrival. If your timer takes the reference pin as a
capture clock instead, with its early arrival and a reconvergence credit,
use the ``fixed/`` copies, because with the reference pin such a timer
reads every output budget tighter, by 23 ps on ``scan_out[12]`` at TT.
The numbers hold for this layout only.

``make handoff-sdc-check`` reads each file back into a fresh timer session
with only the hand-off netlist, SPEF and libraries, and holds the worst
slacks and the reported paths to sign-off's within 0.5 ps. They serve to
time the block alone, while your top is timed with the Liberty views.

The Liberty views are written from the final layout and sign-off's
parasitics with the functional constraints less their drivers and loads,
each corner in a timer session of its own. Each view is therefore read at
an ideal port, and your own drivers and loads apply. The views leave
``scan_en`` free, so that a top that times its shift mode has the setup and
hold of ``scan_en``. In your functional mode you hold ``scan_en`` low, as
the block's own functional constraints do.

Every delay arc includes the block's clock insertion and carries no OCV
derate. The setup and hold arcs include the block's 5% derate and no
uncertainty. Each delay arc comes twice, the early one in a group marked
``sdf_cond : "1'b1"``, and a timer that takes the smallest of parallel arcs
for hold and the largest for setup reads both as meant.

``make context-agreement`` compares every port arc of the views with the
block's own timing where the block is used: under the specified driver
(BUFx2) and loads (3 fF, 5 fF on the code and result ports), and at both
ends of the views' tables. It also times the chain of two abutted
instances once with the views and once flat from the extracted layout.
``make model-agreement`` makes the same comparison at the point where the
tables were written (no slew, no load).

======  =====  ===============  ===============  ===============  ===============
Corner  Arcs   Specified        Table low end    Table high end   Zero slew
                driver, load                                       and load
======  =====  ===============  ===============  ===============  ===============
SS      3,520  +4.10 ps         +0.84 ps         -7.49 ps         +0.62 ps
TT      3,520  +5.08 ps         +0.64 ps         -7.59 ps         +0.42 ps
FF      3,520  +4.66 ps         +0.55 ps         -7.48 ps         +0.39 ps
======  =====  ===============  ===============  ===============  ===============

Worst difference of the views from the block, each within 10 ps, run R11
(``make context-agreement``, ``make model-agreement``).

The worst arc under the specified driver is a setup of ``scan_in[14]``,
and the worst at the tables' high end is the clock-to-output of
``result_data[7]`` at the largest slew and load, where the view is 7.6 ps
faster than the block. On run R8 the worst under the specified driver was
``scan_in[4]`` (+9.96 ps), whose long internal net the view holds as a
lumped pin capacitance.

The chain of two abutted instances timed with the views came within
1.15 ps of the flat timing (setup at SS +186.6 against +187.0 ps, hold at
FF +87.3 against +87.0 ps).

The kit has one set of RC rules, so the SPEF files of the three corners are
one extraction under three names.

Variants
~~~~~~~~

The block comes in three variants of the same function, release 1.1's
broadcast codebook load included. Each has a layout and a set of views of
its own, and the views are named after the variant, so that every set can
stand in one library of your chip.

================  =========  ==========================  ============  =========================================  ==============================
Variant           Clock      Outline (um)                Column pitch  Pins                                       Views
================  =========  ==========================  ============  =========================================  ==============================
``pqs``           1.475 GHz  217.998 x 261.63, notch     261.63 um     release 1.0's                              ``make hold-broadcast-handoff``,
                             76.3 x 78.6                                                                          in ``build/hold/broadcast/handoff``
``pqs_1600``      1.6 GHz    as ``pqs``                  261.63 um     release 1.0's, unchanged                   ``make hold-1600-handoff``, in
                                                                                                                  ``build/hold/1600/handoff``
``pqs_compact``   1.475 GHz  205.47 x 246.78, notch      246.78 um     by release 1.0's rules on its own          ``make hold-compact-handoff``, in
                             71.928 x 74.25                            outline; the chain pins at 1.0's x         ``build/hold/compact/handoff``
================  =========  ==========================  ============  =========================================  ==============================

The views are those of release 1.4, each variant's layout with the credit
hold; each takes its variant's sign-off outputs (``make
hold-VARIANT-signoff``). The same targets without ``hold-`` (``make
eco-handoff``, ``grade-handoff``, ``compact-handoff``) build the views of
releases 1.1 to 1.3, whose instances lose credits when their resets arrive
at different cycles (Motherwort-PQS interface document, Releases).
Each variant is delivered as release 1.4, its own release's layout with
the credit hold ECO: ``pqs`` on release 1.1, release 1.0's layout with the
broadcast ECO; ``pqs_1600`` on release 1.2, the 1.6 GHz grade laid out
afresh in 1.0's outline with 1.0's pins; ``pqs_compact`` on release 1.3,
the compact derivative, with one 256x256 LUT store in place of the four
64x256 stores and an outline 11% smaller. Its chain pins stand at the same x as 1.0's,
but its west, code and result pins follow its own outline, and the code
and result pins lie on its own notch.

A column holds 16 instances of one variant. The chain is timed between two
abutted copies of the same view (``make context-agreement``) at that
variant's period, and each variant's outline, pitch, pin offsets and clock
insertion are those of its own layout. An instance of one variant next to
an instance of another is therefore covered by no check, and the pitches
differ. Clock every instance of a column at the column's period, which
must not be shorter than the variant's. A chip can hold columns of
different variants, each on a clock of its own.

Names in the views
^^^^^^^^^^^^^^^^^^

Every view of a grade carries the grade's name, in its file name and inside
it. The signed-off layout files keep the layout's own name (``pqs``), and
only the hand-off copies are renamed.

=======  ===========================================  ===========================================
View     Files (grade ``pqs_1600``)                   Name inside
=======  ===========================================  ===========================================
GDS      ``pqs_1600.gds``                             top cell ``pqs_1600``
LEF      ``pqs_1600.lef``                             ``MACRO pqs_1600``, ``FOREIGN pqs_1600``
Liberty  ``pqs_1600_SS.lib``, ``pqs_1600_TT.lib``,    library ``pqs_1600_SS`` (``_TT``, ``_FF``),
         ``pqs_1600_FF.lib``                          cell ``pqs_1600``, ``min_period : 625.0``
                                                      on ``clk``
Netlist  ``pqs_1600.v``                               module ``pqs_1600``
SPEF     ``pqs_1600_SS.spef``, ``pqs_1600_TT.spef``,  ``*DESIGN "pqs_1600"``
         ``pqs_1600_FF.spef``
SDC      ``pqs_1600_func_SS.sdc`` to                  ``current_design pqs_1600``
         ``pqs_1600_shift_FF.sdc``
=======  ===========================================  ===========================================

The views of grade ``pqs`` carry ``pqs`` in the same places, with the
libraries ``pqs_SS``, ``pqs_TT`` and ``pqs_FF`` and a ``min_period`` of
677.9 on ``clk``. The views of the compact derivative carry
``pqs_compact`` in the same places, with a ``min_period`` of 677.9 on
``clk`` (``make compact-handoff``). ``make grade-handoff`` sets the variables below for the
grade. Liberty times are in ps (``time_unit : "1ps"``).

Each Liberty view states the grade's period as the ``min_period`` of
``clk`` at every corner, since the grade is specified at the slow corner
and your column clock is the same at every corner. The timer that writes
the views also puts a ``minimum_period`` check on ``clk``, the block's own
shortest period at that corner (on release 1.1's views 655.6 ps at SS,
457.4 ps at TT and 381.0 ps at FF), and OpenSTA takes that check where
both are given. The hand-off copy therefore holds each such check to the
grade's period as well, so a top timed in OpenSTA reports a column clock
shorter than the grade's as a minimum-period violation at every corner.

``make view-names`` reads every view back, the GDS through KLayout, and
fails unless each carries the name in ``HANDOFF_NAME`` and each Liberty
view the period of ``MODEL_SDC`` on ``clk``. ``make view-names-case`` shows
that it refuses nine copies, each with one wrong name or period, among them
the timer's own view without the ``min_period``.

Building a grade's views
^^^^^^^^^^^^^^^^^^^^^^^^

The hand-off takes these variables, whose defaults give grade ``pqs``:

==================  ===================================  ========================================
Variable            Default                              Grade ``pqs_1600``
==================  ===================================  ========================================
``HANDOFF_NAME``    ``pqs``                              ``pqs_1600``
``MODEL_SDC``       ``constraints/pqs_model.sdc``        ``constraints/pqs_1600_model.sdc``
``SDC_FUNC``        ``constraints/pqs_func.sdc``         ``constraints/pqs_1600_func.sdc``
``SDC_SHIFT``       ``constraints/pqs_shift.sdc``        ``constraints/pqs_1600_shift.sdc``
``FLAT_SDC``        ``constraints/pqs_column_flat.sdc``  ``constraints/pqs_1600_column_flat.sdc``
``CONTEXT_LIMITS``  ``signoff/pqs.limits.toml``          ``signoff/pqs-1600.limits.toml``
==================  ===================================  ========================================

``LAYOUT_DIR``, ``SIGNOFF_OUT``, ``HANDOFF_DIR`` and the ``FINAL_DEF``,
``FINAL_GDS`` and ``FINAL_LEF`` files name the grade's layout and sign-off
run, as they do for release 1.1.

Outline and notch
-----------------

The block is an L in a bounding box of 217.998 x 261.63 um. The origin of
the DEF and the LEF is the south-west corner. The die area of the final
layout has these corners, clockwise from the origin:

=================================  =======  ======
Corner                             x (um)   y (um)
=================================  =======  ======
south-west                         0        0
north-west                         0        261.63
north-east                         217.998  261.63
south-east of the full-width part  217.998  78.57
inner corner of the notch          141.696  78.57
south-east of the south-west part  141.696  0
=================================  =======  ======

The notch is the rectangle from (141.696, 0) to (217.998, 78.57), 76.302 x
78.57 um, which is 35% of the width and 30% of the height. It is kept out
on every layer. The block has no rows, cells, supply grid or routing in it,
and its DEF carries a routing blockage there on M1 to M9 and Pad, which
``make layout-check`` holds the layout to. The hand-off GDS of run R8 was
also queried for shapes inside the notch and holds none on any layer
besides the outline itself. Rows and cells keep 1.08 um from every edge of
the L, the notch's edges included.

The LEF states the L in two ways: an OVERLAP polygon through the six
corners above, and a SIZE of the bounding box whose obstructions stop at
the notch. The notch carries no obstruction on any layer, and on each code
and result pin's layer the strip from the pin to the notch edge is free,
so your router reaches these pins from the notch. ``scripts/lef_outline.py``
cuts the obstructions of the abstract back in this way and stops if any
still covers the notch or such a strip. The kit's technology LEF has no
OVERLAP layer, and most readers drop the polygon with a warning. Such a
reader sees a rectangular macro with a free notch, so your placer must be
told that the notch is not the block's (a placement blockage of the
block's size with the notch cut out, or a region for the network stop). A
top-level route to the code and result pins has not been tried.

Pins
----

Every signal pin lies at an edge of the L, and the supply pins are M9
straps over the whole block (Supply and power). Positions are pin centres
from the origin, read from the final DEF.

===============  ====  ===================  ======  =========================================
Ports            Pins  Edge                 Layer   Position (um)
===============  ====  ===================  ======  =========================================
``chain_in_*``   258   north                M5      x 1.116 to 19.596 (Chain pin offsets)
``chain_out_*``  258   south                M5      the x of the matching north pin
``code_*``       261   notch, south-facing  M5      x 163.884 to 196.188, y 78.866
``result_*``     67    notch, east-facing   M4      x 141.4, y 57.660 to 63.996
``clk``          1     west                 M6      y 170.128
``rst_n``        1     west                 M6      y 156.624
``scan_en``      1     west                 M6      y 163.280
``inst_id``      4     west                 M4, M6  y 74.268 to 75.036
``scan_in``      16    west                 M4, M6  y 0.732 and 0.924 (bits 9 and 8), 257.820
                                                    to 260.892 (the others)
``scan_out``     16    west                 M4, M6  y 36.252 to 38.172
===============  ====  ===================  ======  =========================================

The chain and code pins are 0.024 um wide and reach 0.4 um into the block,
and so do the result pins along x. ``clk`` is 0.032 um wide and 0.4 um
long, and the other west pins are 0.069 um (M6) or 0.084 um (M4) long. The
code and result pins stand 0.096 um inside the notch's edges, because the
block's router takes the notch for a wide obstruction (Notch pins run
record). The network stop reaches each of them with a wire of that length
on the pin's own layer and track.

Abutment in the column
----------------------

Place the 16 instances at R0 with the same x, each directly below the one
before it at a pitch of 261.63 um (246.78 um for ``pqs_compact``), without
a gap. Instance 0 at the north
end is the head of the chain. The south edge of each instance then meets
the north edge of the next, and bit i of ``chain_out_data`` of one instance
meets bit i of ``chain_in_data`` of the instance below, pin to pin on M5,
as do the valid and the credit pins. The chain therefore needs no wire of
the top between instances. A mirrored instance would break this, because
mirroring about either axis moves the chain pins.

The table under Chain pin offsets was generated by ``scripts/pin_table.py``
from the final DEF. The script reads the DEF's PINS section and writes the
table only if every north pin has its south pin at the same x, on the same
layer and with the same width, each stands on its own edge, and no two
pairs overlap. On run R8 all 258 pairs line up, on M5, 0.024 um wide.
The script refuses a DEF in which one south pin stands two tracks off its
north pin (``tests/cases/pin_table_offset.def``).

At the head, your chain source drives ``chain_in_valid`` and
``chain_in_data`` of instance 0 and takes its ``chain_in_credit``. At the
south end, tie ``chain_out_credit`` of instance 15 high. Its
``chain_out_valid`` and ``chain_out_data`` may stay open.

The chain's port budgets alone do not cover an abutment, because the output
path of one instance and the input path of the next must together fit in
one period less the setup uncertainty (657.9 ps, and 605.0 ps in
``pqs_1600``). ``make flat-timing``
therefore times two abutted instances flat. It joins two copies of the
final netlist at their chain pins, with each copy's parasitics from
sign-off and the two halves of every crossing net joined at the shared pin,
and it drives both ``clk`` pins from one port. Setup is timed at SS and
hold at FF, with the block's uncertainty of 20 ps and 8 ps and 5% OCV on
both clock trees. Setup at FF and hold at SS were not timed flat.

======  =======================================================  =====
Group   Crossing                                                 Paths
======  =======================================================  =====
data    north ``chain_out_data`` to south ``chain_in_data``      256
valid   north ``chain_out_valid`` to south ``chain_in_valid``    1
credit  south ``chain_in_credit`` to north ``chain_out_credit``  1
======  =======================================================  =====

===============  ======  =========  =========
Variant          Group   Setup, SS  Hold, FF
===============  ======  =========  =========
``pqs``          data    +187.0 ps  +87.0 ps
\                valid   +266.9 ps  +96.7 ps
\                credit  +247.6 ps  +99.0 ps
``pqs_1600``     data    +191.4 ps  +85.1 ps
\                valid   +211.5 ps  +108.5 ps
\                credit  +232.5 ps  +82.0 ps
``pqs_compact``  data    +178.5 ps  +77.3 ps
\                valid   +281.3 ps  +89.9 ps
\                credit  +310.1 ps  +79.9 ps
===============  ======  =========  =========

Worst slack across the abutment of each variant of release 1.4, runs R23
(``pqs``), R22 (``pqs_1600``) and R21 (``pqs_compact``) (``make
flat-timing`` on each run's final layout and extraction).

Each run counts 3 register stages from ``chain_in_*`` to
``chain_out_*`` in every bit of both copies, and finds the strap on no
stage and no stage clock gated, so the chain latency is 3 cycles in every
instance.

Clock
-----

The clock enters on ``clk``, on M6 at the west edge. A trunk takes it to
the centroid of the sinks, and a balanced tree serves every register, every
SRAM clock pin and every clock gate. The Liberty views mark ``clk`` as a
clock pin, while the LEF gives it as ``USE SIGNAL``, so declare it a clock
sink where your tool takes that from the LEF.

===============  ===============  ======  ==============  ==============
Variant          Sinks            Pins    SS (ps)         FF (ps)
===============  ===============  ======  ==============  ==============
``pqs``          registers        25,943  298.5 to 322.5  182.6 to 203.9
\                SRAM clock pins  11      293.6 to 310.9  179.8 to 191.0
\                clock gates      40      115.8 to 253.5  75.1 to 158.0
``pqs_1600``     registers        25,945  273.0 to 302.1  158.8 to 187.1
\                SRAM clock pins  11      291.6 to 300.7  170.0 to 185.9
\                clock gates      40      88.0 to 242.4   54.1 to 153.3
``pqs_compact``  registers        26,212  321.0 to 347.8  193.3 to 216.7
\                SRAM clock pins  8       324.1 to 337.4  193.4 to 202.4
\                clock gates      38      138.3 to 281.3  86.6 to 171.4
===============  ===============  ======  ==============  ==============

Clock insertion from the ``clk`` pin, runs R23, R22 and R21 (``make
clock-insertion`` on each run's final layout and extraction).

The insertion is the late arrival at each sink with the constraints'
derates, the same in both modes, and the specification's limit is 380 ps
at every sink at SS. Sign-off measured the mean arrival at the registers,
midway between early and late, and the skew within the block:

========================================  ========  ============  ===============
Figure                                    ``pqs``   ``pqs_1600``  ``pqs_compact``
========================================  ========  ============  ===============
mean arrival at the registers, SS         287.3 ps  266.5 ps      307.0 ps
mean arrival at the registers, TT         217.5 ps  199.0 ps      231.1 ps
mean arrival at the registers, FF         178.1 ps  161.1 ps      188.5 ps
clock skew within the block               23.4 ps   27.6 ps       24.2 ps
clock slew at the worst register pin, TT  26.7 ps   29.4 ps       32.1 ps
========================================  ========  ============  ===============

Clock figures of sign-off, runs R23 (``pqs``), R22 (``pqs_1600``) and R21
(``pqs_compact``).

Every port budget of the block counts from the mean clock arrival at its
registers, not from the ``clk`` pin. Your timer accounts for this by itself
when you time the network stop and the chain source against the Liberty
views, whose arcs hold the insertion. If you budget them by hand instead,
clock their registers in step with the block's mean register arrival.

Skew between neighbouring instances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat timing gives both instances the same clock edge at their ``clk``
pins, so its margins are what the column's clock distribution may spend on
skew between neighbours. Take the skew as the arrival at the southern
instance's ``clk`` pin less the arrival at the northern one's. Data and
valid go north to south, so a later clock in the southern instance adds to
their setup margin and takes from their hold margin. The credit goes south
to north, and for it the effect is the other way round. Each direction of
skew therefore takes from one hold margin and one setup margin, and the
smaller of the two bounds it.

===============  =================  =======================  ========================  ============
Variant          Clock later at     Hold margin taken, FF    Setup margin taken, SS    Allowed skew
===============  =================  =======================  ========================  ============
``pqs``          southern instance  data and valid, 87.0 ps  credit, 247.6 ps          87.0 ps
\                northern instance  credit, 99.0 ps          data and valid, 187.0 ps  99.0 ps
``pqs_1600``     southern instance  data and valid, 85.1 ps  credit, 232.5 ps          85.1 ps
\                northern instance  credit, 82.0 ps          data and valid, 191.4 ps  82.0 ps
``pqs_compact``  southern instance  data and valid, 77.3 ps  credit, 310.1 ps          77.3 ps
\                northern instance  credit, 79.9 ps          data and valid, 178.5 ps  79.9 ps
===============  =================  =======================  ========================  ============

Skew limits between neighbours of each variant, from the flat timing of
runs R23, R22 and R21. A column is of one variant, so take the limits of
the variant you build it of.

The hold margins at FF bind in both directions. A clock that reaches the
southern instance later is limited by the hold of data and valid, and one
that reaches the northern instance later by the hold of the credit. If the
skew of your column differs between corners, hold its skew at FF to the
hold margins and its skew at SS to the setup margins. Jitter between
instances beyond the block's own uncertainty takes from the same margins.

Network stop ports
------------------

The code port and the result port face the network stop across the notch.
The block was signed off with the budgets, drivers and loads below, and the
stop and the chain source must keep to them. Every budget counts from the
mean clock arrival at the block's registers.

==================================================  =========  ======  =====================  ================
Ports                                               Direction  Budget  Driver or load         Pin, SS (run R8)
==================================================  =========  ======  =====================  ================
``code_valid``                                      in         240 ps  ``BUFx2_ASAP7_75t_R``  10.1 fF
``code_data``                                       in         240 ps  ``BUFx2_ASAP7_75t_R``  0.6 to 4.2 fF
``code_keep``, ``code_last``                        in         240 ps  ``BUFx2_ASAP7_75t_R``  0.9 fF at most
``code_ready``                                      out        240 ps  5 fF
``result_ready``                                    in         240 ps  ``BUFx2_ASAP7_75t_R``  0.9 fF
``result_valid``, ``result_data``, ``result_last``  out        240 ps  5 fF
``chain_*`` inputs                                  in         305 ps  ``BUFx2_ASAP7_75t_R``  6.6 fF at most
``chain_*`` outputs                                 out        305 ps  3 fF
==================================================  =========  ======  =====================  ================

Budgets of the functional mode, with each input's pin capacitance in the
SS view of run R8.

An input budget of 240 ps gives the stop 240 ps from the clock edge to the
pin and the block the rest of the period. An output budget of 240 ps gives
the stop 240 ps from the pin to its capturing edge. The block's output is
then at the pin 417.9 ps after the edge, which is the period less the
budget and the 20 ps setup uncertainty. The earliest delay is 0 ps on every
port. An input may change from the clock edge on, and an output changes no
earlier than the edge. The west ports (``rst_n``, ``inst_id``, ``scan_en``,
``scan_in``, ``scan_out``) have the budget, driver and load of the chain,
apart from the strap (Instance strap). In the scan shift mode every port
has 1.0 ns of the 5.0 ns period.

``code_keep[0]`` is fixed at 1 by the interface. No logic in the block
reads it, and it has no load.

Reset and start-up
------------------

``rst_n`` is synchronous and active low, and ``clk`` must run while it is
low. Inside, it passes a 3-stage pipeline of the same depth for every
register, so an instance enters and leaves reset 3 cycles after its
``rst_n`` falls or rises. Reset the whole column, the chain source at the
head and every network stop's code source and result sink together, within
the window given in the Reset section of the Motherwort-PQS interface
document, which bounds how far apart reset may fall and rise across the
column and how long it must stay low. That section also has the rules that
the testbench checks.

A start from reset goes as follows:

1. Drive ``rst_n`` low within that window. Change ``inst_id`` only while
   it is low (Instance strap).
2. While an instance is in reset, ``code_ready``, ``result_valid``,
   ``chain_in_credit`` and ``chain_out_valid`` are low, and no port accepts
   or forwards a beat.
3. Release ``rst_n``. The chain source holds no credits and waits for the
   column to return them.
4. Send a codebook packet to every instance, or one broadcast, because the
   SRAMs and both codebooks of an instance are undefined after reset. A
   batch that starts before a complete codebook load returns undefined
   distances and code IDs, and in a four-state simulation of ``pqs`` (releases 1.1
   and 1.4) it returns nothing (Four-state simulation).
5. Send batches. The code source restarts with the first beat of a batch,
   because an instance numbers codes from 0 at the first beat after reset.

Credits start at the south end. After reset the counters stand as follows:

==============================================  ===========
Counter                                         After reset
==============================================  ===========
credits held by the chain source                0
freed slots of each instance, not yet returned  8
credits received from below, each instance      0
``chain_out_credit`` of instance 15             tied high
==============================================  ===========

An instance returns a credit north only when it and every instance south
of it have freed a slot, so the 8 credits reach the head only once every
instance is out of reset. Each instance also holds back its credits for a
few cycles after it leaves reset (Motherwort-PQS interface document,
section Chain), so that none reaches a neighbour to the north that leaves
reset later within the window. A source that kept credits through reset
would hold 16 for 8 slots and could send a beat into an instance still in
reset. A batch cut by reset is lost, with every beat, block and result in
flight.

=========================================================  ===========
Figure                                                     Cycles
=========================================================  ===========
first credit at the head, after ``rst_n`` rises            49
the other 7 credits, after the first                       one a cycle
round trip of one credit                                   81
first code beat taken, after ``rst_n`` rises               4
codebooks of all 16 instances, from the first beat sent    10,628
to the last, inclusive
the same codebooks queued during reset, from ``rst_n``     10,677
rising to the last beat sent
=========================================================  ===========

A 16-instance column of ``pqs`` in the simulator, its parts all released at
the same edge, run B1. A figure after ``rst_n`` rises counts from the first
edge that samples it high.


Four-state simulation
---------------------

The SRAM models return unknown data from a word that was never written.
If you simulate a column in four states and an instance scans a batch
before its codebook was ever loaded, the unknown codebook data reaches the
LUT entries and the lane sums, and from there the compares of each lane's
survivor FIFO. In ``pqs`` (releases 1.1 and 1.4) that instance then stops: each FIFO keeps a
head and a count that never fall, the scan unit never ends, and
``result_valid`` stays low. Its control outputs stay known, so a check for
unknown outputs does not catch it, and only a time-out does. The same
happens in a column whose broadcast an instance ignores. The column's
chain keeps running, and every other instance returns its results.

To avoid the hang with ``pqs``, load a codebook into every instance
before its first batch after each reset, as the start-up sequence above
requires. No gate-level simulation of ``pqs`` with an unloaded codebook
was run, so it is not known whether a gate-level run hangs in the same
way.

The 1.6 GHz grade reads a codebook bank that has not been loaded since
reset as zero. Such a batch then returns 16 results a query with known but
undefined values, and the next batch on a loaded codebook is exact
(``make eco-unloaded-bench ECO_BENCH_SRC=build/grade/src``). With a loaded
codebook the results of the two grades are identical.

Instance strap
--------------

``inst_id[3:0]`` tells an instance which codebook packets to load, namely
those whose target equals the strap. Tie it in the top to a constant of its
own for every instance. The column testbench gives instance i the value i,
counted from the head, and your chain source must address the instances by
the values that you tie. Two instances with the same value load the same
codebooks.

The strap is quasi-static. It may change only while ``rst_n`` is low, and
``rst_n`` must then stay low for at least 16 cycles after the change, a
rule that the testbench asserts. The block's constraints give the strap a
maximum delay of three periods (2,033.7 ps) from the port and no hold
check, because under that rule it has 3 periods to reach its decoder and is
stable long before the instance leaves reset. The Liberty views cannot
carry that bound, so they give the strap's register checks as for any
input. A tied strap is a constant to your timer and needs nothing more. If
you drive it from logic, set the same exception in your top, a maximum
delay of three periods from the strap's source and no hold check.

Supply and power
----------------

``VDD`` and ``VSS`` are pins on M9 only, each a set of 40 straps 1.6 um
wide at a pitch of 5.4 um. M8 and M9 carry power only, and signal routing
in the block uses M2 to M7.

===  ===========================  ======  ==================
Net  Strap centres, x (um)        Straps  Strap span, y (um)
===  ===========================  ======  ==================
VDD  5.78 to 135.38, every 5.4    25      1.071 to 260.559
VDD  140.78 to 216.38, every 5.4  15      79.57 to 260.559
VSS  3.08 to 138.08, every 5.4    26      1.071 to 260.559
VSS  143.48 to 213.68, every 5.4  14      79.57 to 260.559
===  ===========================  ======  ==================

The straps end 1.071 um inside the north and south edges. The grids of
abutted instances therefore do not touch, and you feed every instance
through its own straps.

The static drop of sign-off assumed that the column's bumps stand directly
over the block. Each of VDD and VSS has bumps of 16 um on a 50 um grid, the
two grids offset by half a pitch in both directions, and only bumps whose
pad lies wholly inside the L count, 18 of each net. Each bump feeds every
M9 strap of its net under it, as an ideal source at the bump's y, which
gives 49 feed points on VDD and 54 on VSS. ``make bumps`` generates these
points from the power grid as laid out.

===  ========================  =========================  =====  ===========
Net  Bump centres, x (um)      Bump rows, y (um)          Bumps  Feed points
===  ========================  =========================  =====  ===========
VDD  12.5, 62.5, 112.5         12.5, 62.5                 6      16
VDD  12.5, 62.5, 112.5, 162.5  112.5, 162.5, 212.5        12     33
VSS  37.5, 87.5                37.5                       2      6
VSS  37.5, 87.5, 137.5, 187.5  87.5, 137.5, 187.5, 237.5  16     48
===  ========================  =========================  =====  ===========

If your bumps stand elsewhere relative to an instance, the drop below does
not hold for that instance. Note that a 50 um grid does not repeat at the
column's pitch of 261.63 um, and a bump grid laid over the whole column
falls at a different offset in every instance. The layout flow's own drop
estimate (``make layout-power``) feeds one M9 strap every 43.2 um with 1.6
um sources at SS and is not the signed-off figure (Power grid run record).

==========================  ===============  ============
Figure                      One instance     16 instances
==========================  ===============  ============
power on the workload       80.9 mW          1,294.5 mW
of which SRAMs              30.0 mW          479.9 mW
of which registers          29.1 mW          466.2 mW
of which the clock network  12.6 mW          201.8 mW
of which other logic        9.2 mW           146.6 mW
leakage, included above     1.45 mW          23.2 mW
static IR drop of VDD       0.91% (6.36 mV)
static IR drop of VSS       1.10% (7.70 mV)
==========================  ===============  ============

Power and IR drop of sign-off, run R11.

Power is sign-off's, at TT (0.70 V) in the functional mode, on the activity
of the testbench's workload run (``test=workload``, 31.9 us). The
activity comes from a simulation without cell delays and leaves out glitch
power. The
SRAM share adds the specification's 2.0 mW for each of the 4 256x128 SRAMs
and 1.2 mW for each of the 7 others, 16.4 mW in all, to their Liberty
power. The figures for 16 instances assume that every instance runs the
workload's activity at once. The drop is the block's own, with ideal
sources at the feed points above, against the specification's 2% a rail.
The drop of your grid adds to it, and the chip's budget must be shared
out between the top and the block.

Estimates
---------

The kit's SRAMs have a typical Liberty view only, which the block and its
views use at every corner. Setup and hold into and out of the SRAMs are
timed with that view and the constraints' SRAM derates (0.90 early and 1.10
late on the SRAM cells, in place of the 5% OCV). These figures rest on it
and are estimates:

* the power figures and the static IR drop,
* the block's slack on SRAM paths, among them its worst hold at FF, which
  is into the write data of a LUT store, and the SRAMs' minimum clock
  period,
* the insertion at the SRAM clock pins.

The chain's flat timing and the skew limits do not rest on the SRAM view,
because no chain path meets an SRAM. The final netlist has no
combinational path between a port and an SRAM pin, so no port arc of the
Liberty views passes through an SRAM either. The block's worst setup path
at SS is not on an SRAM path.

Changes in release 1.1
----------------------

Release 1.1 adds a broadcast codebook load to release 1.0 (commit 17665f2),
on which the figures above were measured. It changes one rule of the chain's
packets and nothing else in the function. The rules themselves are in the
Motherwort-PQS interface document, sections Packets, Codebooks and Releases.

Header bit
~~~~~~~~~~

Bit 8 of a codebook header is ``all``. When your chain source sets it,
every instance loads the packet as a packet for itself, whatever its target
(bits 7:4) holds. Bits 255:9 of a codebook header stay reserved. Query
headers do not change, and bit 8 of a query header is still the lowest bit
of the shift.

A codebook that the whole column shares then goes out as one packet of 65
beats instead of one packet for each target, 16 x 65 = 1,040 beats. At the
chain's rate of about one beat in 10 cycles that is about 650 cycles instead
of about 10,400. Both figures are derived from the rate and were not
measured. In step 4 of the start-up (Reset and start-up), one broadcast is
enough when every instance uses the same codebook. The strap selects only
the packets whose ``all`` bit is 0, and every instance loads every
broadcast, whatever its strap (Instance strap).

Compatibility
~~~~~~~~~~~~~

Release 1.0 ignores bit 8 of a codebook header. A source that keeps the bit
at zero works with release 1.1 unchanged. A source that set it under
release 1.0 gets a broadcast under release 1.1. Every instance then loads
that packet into its standby codebook, not only the target, and uses it
from the next batch unless a later complete load for that instance arrives
before the batch's first query packet. Check that your source clears bit 8
in every header that is meant for one instance before you move to
release 1.1.

Column wait
~~~~~~~~~~~

A codebook packet for an instance that arrives after a batch's first query
packet, while that query waits for the builder, is held in the instance's
receive buffer until its builder starts the query, whether or not the
codebooks swap then. Under release 1.0 only the target held such a packet.
A broadcast is held in every instance in which the batch's first query
still waits, and each instance lets it go when its own builder starts that
query. An instance returns a credit north only when every instance south of
it has freed a slot, so your chain source gets credits back at the pace of
the slowest instance until the last of them has let the packet go. The
column already waits for the slowest instance in the same way when the next
batch's queries fill the receive buffers. No beat is lost, and every
instance still forwards every beat 3 cycles later. A broadcast that reaches
the column while no instance has a batch's first query waiting for its
builder loads without this wait.

Views, constraints and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 keeps release 1.0's outline, pins and pin order, and every 1.0
cell stays in its place, as sign-off's frozen check showed on run R12. The
LEF therefore has the same size, notch and pins, and the column's
abutment does not change. Take every view from the 1.1 layout
(``make eco-handoff``): the GDS, netlist, SPEF and the three Liberty views
change, because the ECO added 3,309 cells. Two of them carry the
broadcast, 805 are spare gates, and 2,502 are hold buffers, which raise
the block's hold at FF from +1.3 to +11.5 ps. The chain's paths did not
change: two abutted 1.1 instances give +187.0 ps of setup at SS and
+87.0 ps of hold at FF across the chain, with the 3-cycle latency (run
R12), as under release 1.0.

The hand-off SDCs are written from the same constraints as before, one file
for each mode and corner. Their port budgets count from these registers:

======  ========================================================  ===========================
Corner  Reference register, 1.1                                   1.0 (R11)
======  ========================================================  ===========================
SS      ``g_lane[2].u_lane.u_survivor.threshold_sum_q[20]``       not recorded
TT      ``u_chain_rx.buffer[4][62]``                              not recorded
FF      ``u_topk.list_excess[849]``                               a LUT slice ``load_entry``
======  ========================================================  ===========================

At SS the block's constraints chose
``u_bank.g_quarter[0].u_quarter.g_slice[1].u_slice.entry[5]``, behind a
clock gate, and the file counts from the ungated register whose early
and late arrival lie within 0.011 ps of that register's. The choice changes between layouts because
many registers lie within 0.01 ps of the mean, and the ECO moved arrivals
at FF by up to 0.10 ps. The clock tree itself was not changed. Read back
on run R12's layout, the SS files gave sign-off's slack within 0.05 ps.
Use the 1.1 files with the 1.1 views.

The spare gates stand in groups of six (two NAND2, a NOR2, an inverter, an
AOI22 and an OAI21) with a tie cell that holds their inputs low, on a 20 um
grid over the rows, 115 groups in all (Floorplan document, Release 1.1
ECO). 51 logic cells in the chain guides at the west edge lie more than
15 um from every spare, the farthest 21.6 um, measured from the placed
spare cells. The spares
hold no flop, so every register stays on one of the 16 scan chains and the
chains keep their lengths. A later fix that uses them changes only metal
and vias.

Chain pin offsets
-----------------

The table was generated by ``scripts/pin_table.py`` from the final DEF of
run R8 (``python3 scripts/pin_table.py --def build/layout/11_final.def``).
x is the centre of both pins of a row from the block's origin. The north
pin spans y 261.23 to 261.63 um and the south pin y 0 to 0.4 um.

.. Generated by scripts/pin_table.py from build/layout/11_final.def

======================  =======================  ======  =====  ==========
North port              South port               x (um)  Layer  Width (um)
======================  =======================  ======  =====  ==========
``chain_in_valid``      ``chain_out_valid``      1.116   M5     0.024
``chain_in_data[0]``    ``chain_out_data[0]``    1.164   M5     0.024
``chain_in_data[1]``    ``chain_out_data[1]``    1.212   M5     0.024
``chain_in_data[2]``    ``chain_out_data[2]``    1.260   M5     0.024
``chain_in_data[3]``    ``chain_out_data[3]``    1.308   M5     0.024
``chain_in_data[4]``    ``chain_out_data[4]``    1.356   M5     0.024
``chain_in_data[5]``    ``chain_out_data[5]``    1.452   M5     0.024
``chain_in_data[6]``    ``chain_out_data[6]``    1.500   M5     0.024
``chain_in_data[7]``    ``chain_out_data[7]``    1.548   M5     0.024
``chain_in_data[8]``    ``chain_out_data[8]``    1.596   M5     0.024
``chain_in_data[9]``    ``chain_out_data[9]``    1.644   M5     0.024
``chain_in_data[10]``   ``chain_out_data[10]``   1.740   M5     0.024
``chain_in_data[11]``   ``chain_out_data[11]``   1.788   M5     0.024
``chain_in_data[12]``   ``chain_out_data[12]``   1.836   M5     0.024
``chain_in_data[13]``   ``chain_out_data[13]``   1.884   M5     0.024
``chain_in_data[14]``   ``chain_out_data[14]``   1.932   M5     0.024
``chain_in_data[15]``   ``chain_out_data[15]``   1.980   M5     0.024
``chain_in_data[16]``   ``chain_out_data[16]``   2.076   M5     0.024
``chain_in_data[17]``   ``chain_out_data[17]``   2.124   M5     0.024
``chain_in_data[18]``   ``chain_out_data[18]``   2.460   M5     0.024
``chain_in_data[19]``   ``chain_out_data[19]``   2.508   M5     0.024
``chain_in_data[20]``   ``chain_out_data[20]``   2.556   M5     0.024
``chain_in_data[21]``   ``chain_out_data[21]``   2.652   M5     0.024
``chain_in_data[22]``   ``chain_out_data[22]``   2.700   M5     0.024
``chain_in_data[23]``   ``chain_out_data[23]``   2.748   M5     0.024
``chain_in_data[24]``   ``chain_out_data[24]``   2.796   M5     0.024
``chain_in_data[25]``   ``chain_out_data[25]``   2.844   M5     0.024
``chain_in_data[26]``   ``chain_out_data[26]``   2.940   M5     0.024
``chain_in_data[27]``   ``chain_out_data[27]``   2.988   M5     0.024
``chain_in_data[28]``   ``chain_out_data[28]``   3.036   M5     0.024
``chain_in_data[29]``   ``chain_out_data[29]``   3.084   M5     0.024
``chain_in_data[30]``   ``chain_out_data[30]``   3.132   M5     0.024
``chain_in_data[31]``   ``chain_out_data[31]``   3.180   M5     0.024
``chain_in_data[32]``   ``chain_out_data[32]``   3.276   M5     0.024
``chain_in_data[33]``   ``chain_out_data[33]``   3.324   M5     0.024
``chain_in_data[34]``   ``chain_out_data[34]``   3.372   M5     0.024
``chain_in_data[35]``   ``chain_out_data[35]``   3.420   M5     0.024
``chain_in_data[36]``   ``chain_out_data[36]``   3.468   M5     0.024
``chain_in_data[37]``   ``chain_out_data[37]``   3.852   M5     0.024
``chain_in_data[38]``   ``chain_out_data[38]``   3.900   M5     0.024
``chain_in_data[39]``   ``chain_out_data[39]``   3.948   M5     0.024
``chain_in_data[40]``   ``chain_out_data[40]``   3.996   M5     0.024
``chain_in_data[41]``   ``chain_out_data[41]``   4.044   M5     0.024
``chain_in_data[42]``   ``chain_out_data[42]``   4.140   M5     0.024
``chain_in_data[43]``   ``chain_out_data[43]``   4.188   M5     0.024
``chain_in_data[44]``   ``chain_out_data[44]``   4.236   M5     0.024
``chain_in_data[45]``   ``chain_out_data[45]``   4.284   M5     0.024
``chain_in_data[46]``   ``chain_out_data[46]``   4.332   M5     0.024
``chain_in_data[47]``   ``chain_out_data[47]``   4.380   M5     0.024
``chain_in_data[48]``   ``chain_out_data[48]``   4.476   M5     0.024
``chain_in_data[49]``   ``chain_out_data[49]``   4.524   M5     0.024
``chain_in_data[50]``   ``chain_out_data[50]``   4.572   M5     0.024
``chain_in_data[51]``   ``chain_out_data[51]``   4.620   M5     0.024
``chain_in_data[52]``   ``chain_out_data[52]``   4.668   M5     0.024
``chain_in_data[53]``   ``chain_out_data[53]``   4.764   M5     0.024
``chain_in_data[54]``   ``chain_out_data[54]``   4.812   M5     0.024
``chain_in_data[55]``   ``chain_out_data[55]``   5.148   M5     0.024
``chain_in_data[56]``   ``chain_out_data[56]``   5.196   M5     0.024
``chain_in_data[57]``   ``chain_out_data[57]``   5.244   M5     0.024
``chain_in_data[58]``   ``chain_out_data[58]``   5.292   M5     0.024
``chain_in_data[59]``   ``chain_out_data[59]``   5.388   M5     0.024
``chain_in_data[60]``   ``chain_out_data[60]``   5.436   M5     0.024
``chain_in_data[61]``   ``chain_out_data[61]``   5.484   M5     0.024
``chain_in_data[62]``   ``chain_out_data[62]``   5.532   M5     0.024
``chain_in_data[63]``   ``chain_out_data[63]``   5.580   M5     0.024
``chain_in_data[64]``   ``chain_out_data[64]``   5.676   M5     0.024
``chain_in_data[65]``   ``chain_out_data[65]``   5.724   M5     0.024
``chain_in_data[66]``   ``chain_out_data[66]``   5.772   M5     0.024
``chain_in_data[67]``   ``chain_out_data[67]``   5.820   M5     0.024
``chain_in_data[68]``   ``chain_out_data[68]``   5.868   M5     0.024
``chain_in_data[69]``   ``chain_out_data[69]``   5.964   M5     0.024
``chain_in_data[70]``   ``chain_out_data[70]``   6.012   M5     0.024
``chain_in_data[71]``   ``chain_out_data[71]``   6.060   M5     0.024
``chain_in_data[72]``   ``chain_out_data[72]``   6.108   M5     0.024
``chain_in_data[73]``   ``chain_out_data[73]``   6.156   M5     0.024
``chain_in_data[74]``   ``chain_out_data[74]``   6.492   M5     0.024
``chain_in_data[75]``   ``chain_out_data[75]``   6.588   M5     0.024
``chain_in_data[76]``   ``chain_out_data[76]``   6.636   M5     0.024
``chain_in_data[77]``   ``chain_out_data[77]``   6.684   M5     0.024
``chain_in_data[78]``   ``chain_out_data[78]``   6.732   M5     0.024
``chain_in_data[79]``   ``chain_out_data[79]``   6.780   M5     0.024
``chain_in_data[80]``   ``chain_out_data[80]``   6.876   M5     0.024
``chain_in_data[81]``   ``chain_out_data[81]``   6.924   M5     0.024
``chain_in_data[82]``   ``chain_out_data[82]``   6.972   M5     0.024
``chain_in_data[83]``   ``chain_out_data[83]``   7.020   M5     0.024
``chain_in_data[84]``   ``chain_out_data[84]``   7.068   M5     0.024
``chain_in_data[85]``   ``chain_out_data[85]``   7.164   M5     0.024
``chain_in_data[86]``   ``chain_out_data[86]``   7.212   M5     0.024
``chain_in_data[87]``   ``chain_out_data[87]``   7.260   M5     0.024
``chain_in_data[88]``   ``chain_out_data[88]``   7.308   M5     0.024
``chain_in_data[89]``   ``chain_out_data[89]``   7.356   M5     0.024
``chain_in_data[90]``   ``chain_out_data[90]``   7.404   M5     0.024
``chain_in_data[91]``   ``chain_out_data[91]``   7.500   M5     0.024
``chain_in_data[92]``   ``chain_out_data[92]``   7.836   M5     0.024
``chain_in_data[93]``   ``chain_out_data[93]``   7.884   M5     0.024
``chain_in_data[94]``   ``chain_out_data[94]``   7.932   M5     0.024
``chain_in_data[95]``   ``chain_out_data[95]``   7.980   M5     0.024
``chain_in_data[96]``   ``chain_out_data[96]``   8.076   M5     0.024
``chain_in_data[97]``   ``chain_out_data[97]``   8.124   M5     0.024
``chain_in_data[98]``   ``chain_out_data[98]``   8.172   M5     0.024
``chain_in_data[99]``   ``chain_out_data[99]``   8.220   M5     0.024
``chain_in_data[100]``  ``chain_out_data[100]``  8.268   M5     0.024
``chain_in_data[101]``  ``chain_out_data[101]``  8.316   M5     0.024
``chain_in_data[102]``  ``chain_out_data[102]``  8.412   M5     0.024
``chain_in_data[103]``  ``chain_out_data[103]``  8.460   M5     0.024
``chain_in_data[104]``  ``chain_out_data[104]``  8.508   M5     0.024
``chain_in_data[105]``  ``chain_out_data[105]``  8.556   M5     0.024
``chain_in_data[106]``  ``chain_out_data[106]``  8.604   M5     0.024
``chain_in_data[107]``  ``chain_out_data[107]``  8.700   M5     0.024
``chain_in_data[108]``  ``chain_out_data[108]``  8.748   M5     0.024
``chain_in_data[109]``  ``chain_out_data[109]``  8.796   M5     0.024
``chain_in_data[110]``  ``chain_out_data[110]``  8.844   M5     0.024
``chain_in_data[111]``  ``chain_out_data[111]``  9.228   M5     0.024
``chain_in_data[112]``  ``chain_out_data[112]``  9.324   M5     0.024
``chain_in_data[113]``  ``chain_out_data[113]``  9.372   M5     0.024
``chain_in_data[114]``  ``chain_out_data[114]``  9.420   M5     0.024
``chain_in_data[115]``  ``chain_out_data[115]``  9.468   M5     0.024
``chain_in_data[116]``  ``chain_out_data[116]``  9.516   M5     0.024
``chain_in_data[117]``  ``chain_out_data[117]``  9.564   M5     0.024
``chain_in_data[118]``  ``chain_out_data[118]``  9.660   M5     0.024
``chain_in_data[119]``  ``chain_out_data[119]``  9.708   M5     0.024
``chain_in_data[120]``  ``chain_out_data[120]``  9.756   M5     0.024
``chain_in_data[121]``  ``chain_out_data[121]``  9.804   M5     0.024
``chain_in_data[122]``  ``chain_out_data[122]``  9.852   M5     0.024
``chain_in_data[123]``  ``chain_out_data[123]``  9.948   M5     0.024
``chain_in_data[124]``  ``chain_out_data[124]``  9.996   M5     0.024
``chain_in_data[125]``  ``chain_out_data[125]``  10.044  M5     0.024
``chain_in_data[126]``  ``chain_out_data[126]``  10.092  M5     0.024
``chain_in_data[127]``  ``chain_out_data[127]``  10.140  M5     0.024
``chain_in_data[128]``  ``chain_out_data[128]``  10.572  M5     0.024
``chain_in_data[129]``  ``chain_out_data[129]``  10.620  M5     0.024
``chain_in_data[130]``  ``chain_out_data[130]``  10.668  M5     0.024
``chain_in_data[131]``  ``chain_out_data[131]``  10.716  M5     0.024
``chain_in_data[132]``  ``chain_out_data[132]``  10.764  M5     0.024
``chain_in_data[133]``  ``chain_out_data[133]``  10.812  M5     0.024
``chain_in_data[134]``  ``chain_out_data[134]``  10.908  M5     0.024
``chain_in_data[135]``  ``chain_out_data[135]``  10.956  M5     0.024
``chain_in_data[136]``  ``chain_out_data[136]``  11.004  M5     0.024
``chain_in_data[137]``  ``chain_out_data[137]``  11.052  M5     0.024
``chain_in_data[138]``  ``chain_out_data[138]``  11.100  M5     0.024
``chain_in_data[139]``  ``chain_out_data[139]``  11.196  M5     0.024
``chain_in_data[140]``  ``chain_out_data[140]``  11.244  M5     0.024
``chain_in_data[141]``  ``chain_out_data[141]``  11.292  M5     0.024
``chain_in_data[142]``  ``chain_out_data[142]``  11.340  M5     0.024
``chain_in_data[143]``  ``chain_out_data[143]``  11.388  M5     0.024
``chain_in_data[144]``  ``chain_out_data[144]``  11.436  M5     0.024
``chain_in_data[145]``  ``chain_out_data[145]``  11.532  M5     0.024
``chain_in_data[146]``  ``chain_out_data[146]``  11.916  M5     0.024
``chain_in_data[147]``  ``chain_out_data[147]``  11.964  M5     0.024
``chain_in_data[148]``  ``chain_out_data[148]``  12.012  M5     0.024
``chain_in_data[149]``  ``chain_out_data[149]``  12.060  M5     0.024
``chain_in_data[150]``  ``chain_out_data[150]``  12.156  M5     0.024
``chain_in_data[151]``  ``chain_out_data[151]``  12.204  M5     0.024
``chain_in_data[152]``  ``chain_out_data[152]``  12.252  M5     0.024
``chain_in_data[153]``  ``chain_out_data[153]``  12.300  M5     0.024
``chain_in_data[154]``  ``chain_out_data[154]``  12.348  M5     0.024
``chain_in_data[155]``  ``chain_out_data[155]``  12.444  M5     0.024
``chain_in_data[156]``  ``chain_out_data[156]``  12.492  M5     0.024
``chain_in_data[157]``  ``chain_out_data[157]``  12.540  M5     0.024
``chain_in_data[158]``  ``chain_out_data[158]``  12.588  M5     0.024
``chain_in_data[159]``  ``chain_out_data[159]``  12.636  M5     0.024
``chain_in_data[160]``  ``chain_out_data[160]``  12.684  M5     0.024
``chain_in_data[161]``  ``chain_out_data[161]``  12.780  M5     0.024
``chain_in_data[162]``  ``chain_out_data[162]``  12.828  M5     0.024
``chain_in_data[163]``  ``chain_out_data[163]``  12.876  M5     0.024
``chain_in_data[164]``  ``chain_out_data[164]``  12.924  M5     0.024
``chain_in_data[165]``  ``chain_out_data[165]``  13.260  M5     0.024
``chain_in_data[166]``  ``chain_out_data[166]``  13.356  M5     0.024
``chain_in_data[167]``  ``chain_out_data[167]``  13.404  M5     0.024
``chain_in_data[168]``  ``chain_out_data[168]``  13.452  M5     0.024
``chain_in_data[169]``  ``chain_out_data[169]``  13.500  M5     0.024
``chain_in_data[170]``  ``chain_out_data[170]``  13.548  M5     0.024
``chain_in_data[171]``  ``chain_out_data[171]``  13.644  M5     0.024
``chain_in_data[172]``  ``chain_out_data[172]``  13.692  M5     0.024
``chain_in_data[173]``  ``chain_out_data[173]``  13.740  M5     0.024
``chain_in_data[174]``  ``chain_out_data[174]``  13.788  M5     0.024
``chain_in_data[175]``  ``chain_out_data[175]``  13.836  M5     0.024
``chain_in_data[176]``  ``chain_out_data[176]``  13.884  M5     0.024
``chain_in_data[177]``  ``chain_out_data[177]``  13.980  M5     0.024
``chain_in_data[178]``  ``chain_out_data[178]``  14.028  M5     0.024
``chain_in_data[179]``  ``chain_out_data[179]``  14.076  M5     0.024
``chain_in_data[180]``  ``chain_out_data[180]``  14.124  M5     0.024
``chain_in_data[181]``  ``chain_out_data[181]``  14.172  M5     0.024
``chain_in_data[182]``  ``chain_out_data[182]``  14.268  M5     0.024
``chain_in_data[183]``  ``chain_out_data[183]``  14.604  M5     0.024
``chain_in_data[184]``  ``chain_out_data[184]``  14.652  M5     0.024
``chain_in_data[185]``  ``chain_out_data[185]``  14.700  M5     0.024
``chain_in_data[186]``  ``chain_out_data[186]``  14.748  M5     0.024
``chain_in_data[187]``  ``chain_out_data[187]``  14.796  M5     0.024
``chain_in_data[188]``  ``chain_out_data[188]``  14.892  M5     0.024
``chain_in_data[189]``  ``chain_out_data[189]``  14.940  M5     0.024
``chain_in_data[190]``  ``chain_out_data[190]``  14.988  M5     0.024
``chain_in_data[191]``  ``chain_out_data[191]``  15.036  M5     0.024
``chain_in_data[192]``  ``chain_out_data[192]``  15.084  M5     0.024
``chain_in_data[193]``  ``chain_out_data[193]``  15.180  M5     0.024
``chain_in_data[194]``  ``chain_out_data[194]``  15.228  M5     0.024
``chain_in_data[195]``  ``chain_out_data[195]``  15.276  M5     0.024
``chain_in_data[196]``  ``chain_out_data[196]``  15.324  M5     0.024
``chain_in_data[197]``  ``chain_out_data[197]``  15.372  M5     0.024
``chain_in_data[198]``  ``chain_out_data[198]``  15.468  M5     0.024
``chain_in_data[199]``  ``chain_out_data[199]``  15.516  M5     0.024
``chain_in_data[200]``  ``chain_out_data[200]``  15.564  M5     0.024
``chain_in_data[201]``  ``chain_out_data[201]``  15.612  M5     0.024
``chain_in_data[202]``  ``chain_out_data[202]``  15.948  M5     0.024
``chain_in_data[203]``  ``chain_out_data[203]``  15.996  M5     0.024
``chain_in_data[204]``  ``chain_out_data[204]``  16.092  M5     0.024
``chain_in_data[205]``  ``chain_out_data[205]``  16.140  M5     0.024
``chain_in_data[206]``  ``chain_out_data[206]``  16.188  M5     0.024
``chain_in_data[207]``  ``chain_out_data[207]``  16.236  M5     0.024
``chain_in_data[208]``  ``chain_out_data[208]``  16.284  M5     0.024
``chain_in_data[209]``  ``chain_out_data[209]``  16.380  M5     0.024
``chain_in_data[210]``  ``chain_out_data[210]``  16.428  M5     0.024
``chain_in_data[211]``  ``chain_out_data[211]``  16.476  M5     0.024
``chain_in_data[212]``  ``chain_out_data[212]``  16.524  M5     0.024
``chain_in_data[213]``  ``chain_out_data[213]``  16.572  M5     0.024
``chain_in_data[214]``  ``chain_out_data[214]``  16.668  M5     0.024
``chain_in_data[215]``  ``chain_out_data[215]``  16.716  M5     0.024
``chain_in_data[216]``  ``chain_out_data[216]``  16.764  M5     0.024
``chain_in_data[217]``  ``chain_out_data[217]``  16.812  M5     0.024
``chain_in_data[218]``  ``chain_out_data[218]``  16.860  M5     0.024
``chain_in_data[219]``  ``chain_out_data[219]``  16.908  M5     0.024
``chain_in_data[220]``  ``chain_out_data[220]``  17.292  M5     0.024
``chain_in_data[221]``  ``chain_out_data[221]``  17.340  M5     0.024
``chain_in_data[222]``  ``chain_out_data[222]``  17.388  M5     0.024
``chain_in_data[223]``  ``chain_out_data[223]``  17.436  M5     0.024
``chain_in_data[224]``  ``chain_out_data[224]``  17.484  M5     0.024
``chain_in_data[225]``  ``chain_out_data[225]``  17.580  M5     0.024
``chain_in_data[226]``  ``chain_out_data[226]``  17.628  M5     0.024
``chain_in_data[227]``  ``chain_out_data[227]``  17.676  M5     0.024
``chain_in_data[228]``  ``chain_out_data[228]``  17.724  M5     0.024
``chain_in_data[229]``  ``chain_out_data[229]``  17.772  M5     0.024
``chain_in_data[230]``  ``chain_out_data[230]``  17.820  M5     0.024
``chain_in_data[231]``  ``chain_out_data[231]``  17.916  M5     0.024
``chain_in_data[232]``  ``chain_out_data[232]``  17.964  M5     0.024
``chain_in_data[233]``  ``chain_out_data[233]``  18.012  M5     0.024
``chain_in_data[234]``  ``chain_out_data[234]``  18.060  M5     0.024
``chain_in_data[235]``  ``chain_out_data[235]``  18.108  M5     0.024
``chain_in_data[236]``  ``chain_out_data[236]``  18.204  M5     0.024
``chain_in_data[237]``  ``chain_out_data[237]``  18.252  M5     0.024
``chain_in_data[238]``  ``chain_out_data[238]``  18.300  M5     0.024
``chain_in_data[239]``  ``chain_out_data[239]``  18.636  M5     0.024
``chain_in_data[240]``  ``chain_out_data[240]``  18.684  M5     0.024
``chain_in_data[241]``  ``chain_out_data[241]``  18.780  M5     0.024
``chain_in_data[242]``  ``chain_out_data[242]``  18.828  M5     0.024
``chain_in_data[243]``  ``chain_out_data[243]``  18.876  M5     0.024
``chain_in_data[244]``  ``chain_out_data[244]``  18.924  M5     0.024
``chain_in_data[245]``  ``chain_out_data[245]``  18.972  M5     0.024
``chain_in_data[246]``  ``chain_out_data[246]``  19.020  M5     0.024
``chain_in_data[247]``  ``chain_out_data[247]``  19.116  M5     0.024
``chain_in_data[248]``  ``chain_out_data[248]``  19.164  M5     0.024
``chain_in_data[249]``  ``chain_out_data[249]``  19.212  M5     0.024
``chain_in_data[250]``  ``chain_out_data[250]``  19.260  M5     0.024
``chain_in_data[251]``  ``chain_out_data[251]``  19.308  M5     0.024
``chain_in_data[252]``  ``chain_out_data[252]``  19.404  M5     0.024
``chain_in_data[253]``  ``chain_out_data[253]``  19.452  M5     0.024
``chain_in_data[254]``  ``chain_out_data[254]``  19.500  M5     0.024
``chain_in_data[255]``  ``chain_out_data[255]``  19.548  M5     0.024
``chain_in_credit``     ``chain_out_credit``     19.596  M5     0.024
======================  =======================  ======  =====  ==========
