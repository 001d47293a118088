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

Setup at TT and FF in the functional mode, which the comparison lists but
does not judge, read 16.5 and 12.9 ps worse in the ECO's report than at
sign-off (+145.0 against +161.5 ps at TT). A later session of the ECO's
timing on ``13_repair`` showed the cause at TT. The ECO's worst path there
is ``scan_out[12]``, whose output budget counts from the reference register
that the ECO's constraints name at TT, ``u_builder.pair_minimum[12]``,
behind the builder's clock gate. The ECO's timer puts that register's clock
at 201.0 ps, 16.5 ps before the tree's mean arrival at TT (217.5 ps in
sign-off), so every port budget at TT starts 16.5 ps early. Sign-off's own
constraints at TT count from ``u_chain_rx.buffer[4][62]``, near the mean,
and through the same path as sign-off's worst (``code_keep[1]`` to
``u_code_in.half_last[0]``) the ECO's timer reads +161.1 ps against
sign-off's +161.5 ps. The ECO's constraints were written before the
repair, on ``12_broadcast``, by the same writer as the hand-off
constraints. Why it picked a register so far from the mean there, and
whether the two timers put that gated register's clock at different times,
was not traced. Setup at SS, where the block is signed off for setup, and
hold at every corner agree.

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
