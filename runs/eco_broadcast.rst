Release 1.1 ECO
===============

Release 1.1 adds the broadcast codebook load to release 1.0 as an ECO on
its routed layout. Run R12 is the first run of the ECO stages, in the
working build: the base was rebuilt from the checkout by release 1.0's own
flow and settings, and its final DEF had R11's checksum
(``40cae87f4a3dcd07f12ded5f7ffdd867``, ``make base-check``). The ECO
stages then ran on the base's database before fill (``10_eco``) with the
scripts of commit eb25240, and the 1.1 layout was signed off with
``signoff/pqs-broadcast.toml``.

The patch
---------

``eco/broadcast_rtl.patch`` changes one line of ``pqs_chain_rx``: the
slot's match bit becomes ``(beat_data[7:4] == inst_id) | beat_data[8]``.
The other patches in ``eco/`` change the model and the testbenches. The
netlist edit of stage ``12_broadcast`` found its objects by query in the
base:

.. code-block:: text

   broadcast: 108236 base cells locked
   broadcast: target compare on _062596_, from u_chain.stage3_data[7:4] and inst_id
   broadcast: header bit 8 from u_chain.stage3_data\[8\]$_DFF_P_/QN
   broadcast: 8 loads of _062596_ moved to eco_broadcast_match0
   spares: 115 groups of 6 gates on a 20.0 um grid
   broadcast: 805 spare cells
   eco: 108236 base cells in place
   spares: 100905 logic cells, the farthest 14.8 um from a group (input315)

The compare net is the one nearest the eight match registers whose fan-in
is exactly ``inst_id[3:0]`` and bits 7:4 of one register bus. Bit 8 comes
from the same bus's register, through a new inverter (the scan flop has
only QN), and an OR2 gate now drives the eight write muxes. The reach of
the spares is measured from each group's grid point. The legalizer put 22
spare cells more than 12 rows from their point, the farthest 14.7 um away,
where the rows were full.

Hold repair
-----------

Stage ``13_repair`` timed both modes at SS, TT and FF, each from the
constraints that sign-off's timer wrote for that corner on the patched
layout (port budgets from sign-off's reference register), with gate inputs
timed one at a time and the sign-off extractor's parasitics. Hold at FF was
+1.4 ps, and about 2,400 endpoints lay under the 5 ps margin, most of them
D and SI pins of the LUT slices' registers, of ``u_builder.work_dims`` and
of ``u_code_in.beat``. The repair inserted 2,502 buffers (2,499 BUFx2 and 3
BUFx4, 0.6% of the cell area), one for almost every such endpoint, and the
smallest buffer's delay left hold at +11.5 ps. Setup needed no repair.
4,997 nets were routed again, and the router ended with no violation.

=================================  ===========  ===========  ===========  ===========
Slack (ps), functional mode        Setup SS     Hold SS      Hold TT      Hold FF
=================================  ===========  ===========  ===========  ===========
Release 1.0, sign-off (R11)        +22.3        +25.0        +11.2        +1.3
ECO report before repair           +22.3        +24.3        +10.9        +1.4
ECO report after repair            +22.3        +34.3        +19.6        +11.5
Sign-off of the 1.1 layout (R12)   +22.3        +34.3        +19.6        +11.5
=================================  ===========  ===========  ===========  ===========

``make eco-agreement`` compares the ECO's report of ``13_repair`` with
sign-off's slack of the filled layout. Every judged reading agreed within
0.35 ps:

.. code-block:: text

   eco_agreement: pass func setup SS: ECO 22.26 ps, sign-off 22.30 ps, -0.04 ps
   eco_agreement: pass func hold SS: ECO 34.28 ps, sign-off 34.28 ps, +0.00 ps
   eco_agreement: pass func hold TT: ECO 19.56 ps, sign-off 19.56 ps, -0.00 ps
   eco_agreement: pass func hold FF: ECO 11.51 ps, sign-off 11.51 ps, +0.00 ps
   eco_agreement: pass shift setup SS: ECO 333.02 ps, sign-off 333.37 ps, -0.35 ps
   eco_agreement: PASS, every judged reading within 1.0 ps

Port budgets in the ECO's report
--------------------------------

Setup at TT and FF read 16.5 and 12.9 ps worse in the ECO's report than at
sign-off. The cause is how the two timers apply a reference pin to an
output delay, and not where they put that register's clock.

The constraints' helper picks the reference register in each timer by the
same rule. The candidates are the clock pins of the rising-edge registers,
less the SRAMs and the clock gates themselves. Registers behind a clock
gate are candidates, and they are about half of the 25,939. The mean is
taken over the same registers, each at the midpoint of its early and late
arrival. The register whose midpoint lies nearest the mean wins, and ties
go to the first name. Sign-off and the constraints' writer each load one
corner, so each corner gets its own register. A session that loads several
corners, such as the flow's, takes the register whose largest distance
over those corners is smallest.

Both timers put the register that the ECO's constraints named at TT at the
same time:

==============================  ==============  ===============  ==========
``u_builder.pair_minimum[12]``  Early, late     Midpoint (ps)    Mean (ps)
at TT                           (ps)
==============================  ==============  ===============  ==========
Sign-off's timer, 12_broadcast  200.94, 234.06  217.50           217.50
Sign-off's timer, 13_repair     200.95, 234.08  217.52           217.51
The router's timer, 13_repair   201.03, 234.18  217.60           217.55
==============================  ==============  ===============  ==========

The router read the same midpoint with the TT libraries alone, so neither
the corner set, the libraries, the parasitics nor the stage moves the
register by more than 0.1 ps. The 201.0 ps of the earlier reading is the
register's early arrival, and the mean of 217.5 ps is a midpoint.

The difference lies in the output budgets. For a ``-max`` output delay,
sign-off's timer counts from the reference register's late arrival, with
no reconvergence credit. The router takes the reference pin as a capture
clock, with the early arrival and a reconvergence credit. For
``scan_out[12]`` at TT that is 234.08 ps against 201.03 + 10.00 ps:

.. code-block:: text

   sign-off's timer   911.9780 ^ u_builder.pair_minimum[12]$_DFF_P_/CLK
                        0.0000   clock reconvergence pessimism
                      168.1711   slack (MET)
   the router         878.9280 ^ u_builder.pair_minimum[12]$_DFF_P_/CLK
                       10.0048   clock reconvergence pessimism
                      144.9944   slack (MET)

In hold the roles swap, with the early arrival at sign-off and the late
one less the credit in the router. Input delays are counted alike by both
timers (``code_keep[1]``, +161.13 against +161.11 ps), and so the worst
setup agreed wherever an input or a path between registers limits it. At
TT and FF the router's worst path became an output (``scan_out[12]`` and
``scan_out[11]``), 23.2 and 13.6 ps below sign-off's reading of the same
path.

The register itself changes between layouts because dozens of registers
lie within 0.01 ps of the mean (92 at FF on R11, 73 on R12), and any edit
moves arrivals by more than that. The hold repair moved them by up to
0.14 ps, so at TT the writer named ``u_builder.pair_minimum[12]`` on
``12_broadcast`` and sign-off named ``u_chain_rx.buffer[4][62]`` on the
final layout. From R11 to R12 the arrivals at FF moved by at most 0.10 ps,
and the choice went from
``u_bank.g_quarter[0].u_quarter.g_slice[3].u_slice.load_entry[103]`` to
``u_topk.list_excess[849]``. The clock tree was not changed.

The constraints' writer now also writes a copy of each file in
``fixed/``, in which every port delay holds the reference register's
arrival as a number, the late one in ``-max`` delays and the early one in
``-min`` delays. The ECO's report reads those copies, and
``make eco-agreement`` now judges setup at every corner too:

===============  =========  ===============  ==================  ==================
Setup slack      Sign-off   ECO report, R12  ECO report, fixed   ECO report, fixed
(ps)             (R12)      (reference pin)  copies written on   copies written on
                                             ``12_broadcast``    ``13_repair``
===============  =========  ===============  ==================  ==================
func SS          +22.30     +22.26           +22.26              +22.26
func TT          +161.47    +144.99          +161.23             +161.55
func FF          +211.94    +199.05          +212.63             +211.86
shift SS         +333.37    +333.02          +333.00             +333.40
shift TT         +532.52    +532.05          +532.16             +532.49
shift FF         +640.50    +639.63          +639.74             +640.52
===============  =========  ===============  ==================  ==================

Hold agreed within 0.01 ps in every case. What remains with the copies
written on ``12_broadcast`` (up to 0.76 ps) is the spread between the
early and late arrival of that stage's register against sign-off's
(191.41 against 190.63 ps late at FF). Copies written on ``13_repair``
name sign-off's own registers and agree within 0.08 ps.

The hold repair still reads the constraints as written on
``12_broadcast``, with the constraints' own reference register. With an
ungated register in their place the repair inserted 2,507 buffers instead
of 2,502, which would have changed the 1.1 layout. Repeated with the
unchanged constraints, the repair and the final stage gave
``14_final.def`` md5 b2c02a0d042498c9eae696c464949eec again.

Not done: the 1.6 GHz grade's repair still reads the reference-pin
files, so its output budgets carry the router's pessimism. The report
files written on ``13_repair`` need make rules that do not exist yet.

Frozen figures
--------------

Sign-off's ``frozen`` check compared the final 1.1 layout with the base
before fill and kept placement, pins, pin order and outline:

==================  =======
Figure              R12
==================  =======
cells_added         3,309
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       5,140
==================  =======

The added cells are the inverter and OR gate of the patch, 805 spare cells
and 2,502 hold buffers. The repair resized three of its own new buffers,
which the check counts as added.

What failed on the way
----------------------

* The first netlist edit found no match register, because the database
  keeps the escapes of bus names (``entry_match\[0\]``). The queries now
  compare plain names.
* The patched bench first held 13 runs, and sign-off's design check takes
  at most 12. The single-instance broadcast test now runs first in
  ``test=codebook_order``. The other order, broadcast after the ordering
  test, timed out waiting for the chain queue to empty; that was not
  traced.
* The scan trace stopped at the first spare inverter, whose output is open.
  It now skips gates that drive nothing, and the 1.1 layout's 16 chains
  shifted clean (``make scan-sim``).
* With the spare grid's points inside the SRAMs' keep-outs left out, a
  logic cell lay 50.3 um from a group. Points are now moved just outside
  the keep-out that holds them.

Unchecked
---------

* The spares' reach is measured from grid points, not from the placed
  spare cells.
* The mutant survivors 23 and 29 of release 1.0 still survive the backlog
  run (Mutant survivors record).
