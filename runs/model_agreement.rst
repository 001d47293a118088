Hand-off constraints and model agreement
========================================

The hand-off of ``pqs`` gives a top two ways to time the block: the
Liberty views at SS, TT and FF for the column, and the netlist, SPEF and
SDC for timing the block alone. This record checks both against sign-off's
own timing of run R8. All figures come from run R8's final layout and
sign-off outputs (``build/layout``, ``build/signoff/pqs``, commit 2e61212),
timed with the scripts of this change.

Hand-off constraints
--------------------

``make handoff`` now writes one SDC per mode and corner,
``pqs_func_SS.sdc`` to ``pqs_shift_FF.sdc``. The timer that sign-off runs
reads the block's constraints on the signed-off netlist and parasitics and
writes them back with ``write_sdc`` (``scripts/handoff_sdc.tcl``). Every port
delay is then a number, counted from a reference register's clock pin, and
nothing is sourced. The comment above each exception in the block's
constraints is copied above the written exception: the strap's
``set_max_delay`` and ``set_false_path -hold``, and the case analysis on
``scan_en``. The step stops if an exception has no comment, or if the
written file reads another file, the environment or a path under
``/opt``.

The port budgets count from the register nearest the mean clock arrival,
and the block's constraints pick that register again at each corner:

======  ===============================================================
Corner  Reference register of the port delays (sign-off's and hand-off's)
======  ===============================================================
SS      ``u_bank.g_quarter[1].u_quarter.g_slice[3].u_slice.load_entry[48]``
TT      ``u_bank.g_quarter[3].u_quarter.g_slice[5].u_slice.active_entry[30]``
FF      ``u_chain_rx.buffer[0][222]``
======  ===============================================================

A single functional file written at SS was tried first. At TT and FF it
left the worst setup slack, which starts at ``code_last`` there, 2.1 and
2.5 ps above sign-off's, so each corner has a file of its own.

``make handoff-sdc-check`` reads each file into a fresh session with only
the hand-off netlist, the hand-off SPEF and the libraries. It compares the
worst setup and hold slack, and the slack between the two ends of every
path in sign-off's ``setup.rpt`` and ``hold.rpt`` (the five worst of each
path group, 15 a file), with sign-off's, and fails beyond 0.5 ps, on a
path that is not timed, or on a report line it cannot parse:

===============  ==============  ==============  ===================
Mode and corner  Setup, ps       Hold, ps        Largest difference
                 (sign-off)      (sign-off)      over 15 paths
===============  ==============  ==============  ===================
func SS          +21.3           +32.3           0.04 ps
func TT          +145.0          +18.3           0.05 ps
func FF          +205.2          +3.7            0.04 ps
shift SS         +370.2          +32.3           0.04 ps
shift TT         +566.2          +18.3           0.05 ps
shift FF         +673.3          +3.7            0.04 ps
===============  ==============  ==============  ===================

The hand-off figures equal sign-off's to 0.05 ps. Two things had to follow
sign-off's session for that:

* The kit's clock gates carry a condition on their clock arc that passes
  no edge when the test enable is held at 1, as in the shift mode. With
  the kit's libraries the shift mode's worst hold came out 3.7 ps (SS) and
  4.1 ps (FF) high, and up to five of a file's reported paths had no
  timing. The
  hand-off sessions read copies of the sequential libraries without that
  condition (``$(HANDOFF_DIR)/lib``), which gives sign-off's figures.
* Written and read back in the router's timer, the functional SS file left
  the strap's reported paths 17.6 to 17.9 ps short of sign-off's slack.
  That timer times the inputs of a gate that carry one signal as switching
  together (below), and in it sign-off's helper picks another reference
  register, whose late arrival is 0.9 ps later. The writer and the check
  therefore run in the open timer that sign-off runs.

``make handoff-sdc-case`` moves the late input delay of ``code_last`` in
the FF file by 1 ps, and the check refuses it:

.. code-block:: text

   func FF          setup     +205.2    +204.2       -0.96
   FAIL func FF worst setup: sign-off +205.2 ps, hand-off +204.2 ps, -1.0 ps
   FAIL func FF setup code_last -> u_code_in.half_last_row[3]$_DFFE_PP_/D: sign-off +205.2 ps, hand-off +204.2 ps, -1.0 ps
   handoff_sdc_check: FAIL, 6 slacks differ by more than 0.5 ps or are missing

Scan enable in the views
------------------------

The functional mode now holds ``scan_en`` low without condition. The model
constraints dropped their switch on ``SIGNOFF_MODE``, which sign-off never
read, and leave ``scan_en`` free. An SS view written with ``scan_en`` held
low was compared with the free one at zero slew: it lost the four setup and
hold arcs of ``scan_en`` and changed no other arc (0.00 ps over 3,516
arcs). Because the views are the block's only timing model, a top timing
its shift mode needs those arcs, and a top in its functional mode holds
``scan_en`` low itself.

LEF outline
-----------

The hand-off LEF keeps the L: obstructions that stop at the notch and an
OVERLAP polygon through the six corners. The kit's technology LEF has no
OVERLAP layer. Read with that technology LEF by the open layout database,
``pqs.lef`` gives a BLOCK of 217.998 x 261.63 um with obstructions on 13
layers, none inside the notch, and no polygon. The OVERLAP polygon is
dropped with ``undefined layer (OVERLAP) referenced``, so the reader sees a
rectangular macro whose notch is free for routing only. The same read
warns seven times of an empty ``LAYER`` statement in the obstructions
(SLVTN, SLVTP, nwell, pwell, Gate, Active, Pad), whose only shape was the
notch and was cut away.

Views in context
----------------

``make context-agreement`` times each corner's view and the routed block in
the same timer, the one that sign-off runs (``scripts/context_agreement.tcl``).
The block is the hand-off netlist with sign-off's SPEF, and the view is
one instance in a wrapper with the block's ports. Both get the functional
clock and derates and no uncertainty, every input switches at the clock
edge, and no output has a delay. Every port arc is measured under three
conditions, each in a session of its own:

=========  ==============================================================
Condition  Ports
=========  ==============================================================
spec       ``BUFx2_ASAP7_75t_R`` driving every input, 3 fF on every output
           and 5 fF on ``code_*`` and ``result_*`` (the specification's
           limits)
low        zero slew and no external load, the first points of the view's
           tables
high       each input at the largest slew of its tables (up to 320 ps), and
           each output loaded to the largest capacitance of its tables
=========  ==============================================================

Setup and hold come from the worst register check of each input, clock to
output from the worst path to each output, with the driver's delay on both
sides under ``spec``. The clock latency at the registers is compared under
``low`` and ``high`` only, since with a driving cell the timer puts the
driver's delay on the clock net. The chain is timed as the column times
it: two abutted copies with the column's constraints, once flat from each
copy's SPEF and the joined halves of the nets between them, once as two
instances of the views. A difference over 10 ps, an arc that one side
lacks, or an unparsed line fails the comparison.

The first run failed at SS and TT. The router's timer, which writes the
views, times the inputs of a gate that carry one signal as switching
together, and sign-off's timer times them one by one. The setup arcs of
``inst_id[0]``, ``inst_id[1]`` and ``result_ready``, whose paths run
through such gates, came out longer than the block's by the same amount
under every condition. The views' sessions now take
``tools/plain_timing.tcl``, which turns that off:

======  ========================================  ================================
Corner  Router's default                          Inputs timed one by one
======  ========================================  ================================
SS      15 arcs over, worst +17.17 ps             none over, worst +9.96 ps
        (``inst_id[1]`` setup)                    (``scan_in[4]`` setup, spec)
TT      6 arcs over, worst +10.68 ps              none over, worst +9.30 ps
FF      none over, worst +8.18 ps                 none over, worst +8.18 ps
======  ========================================  ================================

The worst differences, view less block, over 3,520 arcs a corner (3,516
under ``spec``, without the four clock tree arcs):

======  =============================  ================================  =================================
Corner  spec                           low                               high
======  =============================  ================================  =================================
SS      +9.96 ``scan_in[4]`` setup     +0.73 ``result_data[8]`` delay    -5.66 ``result_data[63]`` delay
TT      +9.30 ``scan_in[4]`` setup     +0.56 ``scan_out[1]`` delay       -5.73 ``scan_out[6]`` delay
FF      +8.18 ``scan_in[4]`` setup     +0.54 ``scan_en`` setup           -5.58 ``result_data[63]`` delay
======  =============================  ================================  =================================

The spec figures lie close to the limit. ``scan_in[4]`` has a long net
inside the block, which the view holds as a pin capacitance of 13.9 fF.
A ``BUFx2`` driving that lumped load is 10 ps slower than one driving the
block's resistive net, while under ``low`` and ``high`` the two agree to
0.06 ps. The old comparison at zero slew (``make model-agreement``) still
passes with worst differences of +0.52, +0.37 and +0.35 ps.

The chain across the abutment, worst slack of each group and the largest
difference on one path (views less flat):

========  ======  =====  ========  =========  ==========
Check     Group   Paths  Flat      Views      Difference
========  ======  =====  ========  =========  ==========
setup SS  data    256    +159.5    +158.5     -1.33 ps
setup SS  valid   1      +234.2    +233.6     -0.65 ps
setup SS  credit  1      +233.1    +232.6     -0.51 ps
hold FF   data    256    +98.4     +98.7      +0.86 ps
hold FF   valid   1      +116.4    +116.8     +0.38 ps
hold FF   credit  1      +108.2    +108.6     +0.38 ps
========  ======  =====  ========  =========  ==========

The flat figures match the router's flat timing of run R8 (+159.6 ps setup
at SS, +98.4 ps hold at FF). ``make context-agreement-case`` moves the setup
arcs of ``chain_in_data[0]`` in the SS view by 20 ps and removes the clock
to output of ``chain_out_data[0]``. The comparison refuses both:

.. code-block:: text

   FAIL SS chain_in_data[0] spec setup fall: view -40.96 ps, block -61.98 ps, +21.01 ps
   context_agreement: chain setup SS data: flat +159.5 ps, views +158.5 ps, worst -21.00 ps at u_south/chain_in_data[0] FAIL
   MISSING SS chain_out_data[0]: spec delay max rise has no path in the view

What was not checked
--------------------

* The constraint check compares the worst slacks and the 15 paths of
  sign-off's reports. A change that moves none of them, such as a port
  delay on a port whose paths are not among the worst, is not seen.
* The hand-off SDCs were read in the open timer only.
* The view with ``scan_en`` held low was compared at SS and zero slew only.
* The index ends were taken together (smallest slew with no load, largest
  slew with the largest load). The mixed corners of the tables, and
  drivers other than ``BUFx2_ASAP7_75t_R``, were not timed.
* The views' minimum pulse width and minimum period were not compared.
  The chain comparison reads slack, not arrival, and both copies take the
  clock at the same time, as in the flat timing.
* No view of the shift mode is written, and a top's shift mode was not
  timed with these views.
* The LEF was read by the layout database alone. A top placement with the
  block and the network stop in the notch was not tried.
