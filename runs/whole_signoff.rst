Whole sign-off
==============

These are the first runs of the whole sign-off command on the final
layout, ``signoff run signoff/pqs.toml -j 4``, with the SPEF, Liberty
corners, DRC and LVS that the command makes itself. The SRAMs have a
typical view only, so slack on SRAM paths, power and IR drop are
estimates.

Run R6
------

The first whole run took 87 minutes, 67 of them in the timing audit of
the constraints. Every check that had a row in ``signoff/pending`` passed
but three, and each of the passing rows was then reported as stale. The
three real misses were these:

.. code-block:: text

   OPEN  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": code_keep[0]
   OPEN  electrical   fail port_buffers: 8 ports meet logic with no buffer or pad between: chain_in_valid, code_last, code_valid, inst_id[0], inst_id[1] and 3 more
   OPEN  drc          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (69.56, 16.07) in pqs; stock blocks have none

``code_keep[0]`` is 1 on every beat by the interface, so no logic reads
it. It is now allowed as an unread input, with that reason, in
``signoff/pqs.toml``. The eight ports drove logic directly because the
placement stage buffered only the nets that repair needed. The placement
stage now runs ``buffer_ports`` on every input and output once the chains
are stitched (run R7: 540 input and 341 output buffers).

The DRC marker lay under a short M1 wire that the router had drawn at a
cell pin, where the M1 around the cell's V0 was no longer the cut's width.
The router was allowed M1 (``-bottom_routing_layer M1``), and run R7 had
40,011 such wires. The run with port buffers (R7) passed every check up to
routing, electrical included, and showed the same rule once in the fifth
of its DRC windows, so that run was stopped there. Both routing stages now
start at the first signal layer (M2). Run R8 is run R7 routed again from
its global route in this way: it has no M1 wire and no router violation.

Run R8
------

The whole run on run R8's final layout, from commit 8a18b2d, took 119
minutes and ended in ``SIGNOFF PASS pqs-final: 28 passed``. Not applicable
were frozen, rebuilt, levels and faults (nothing of theirs is configured),
antenna (the kit has no antenna rules) and record, whose 14 figures this
run wrote to ``runs/signoff.csv``. The DRC deck ran on 119 of the die's
594 windows, as the command draws them, and left out 242,346 markers in 14
rules that stock blocks also break.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS pqs-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ==========  ==========
Figure (sign-off's own)             R6          R8
==================================  ==========  ==========
Setup slack, func, SS               +27.8 ps    +21.3 ps
Setup slack, func, TT / FF          +157.7 /    +145.0 /
                                    +216.9 ps   +205.2 ps
Setup slack, shift, SS              +377.9 ps   +370.2 ps
Hold slack, SS / TT / FF            +28.4 /     +32.3 /
                                    +15.6 /     +18.3 /
                                    +7.2 ps     +3.7 ps
Clock latency, SS                   280 ps      262 ps
Clock skew                          23.3 ps     26.9 ps
Clock slew                          35.1 ps     27.1 ps
Power on the workload               79.7 mW     81.0 mW
Static IR drop                      1.08%       1.05%
Router violations                   0           0
DRC markers judged                  1           0
Unbuffered ports                    8           0
==================================  ==========  ==========

Hold at FF fell from +7.2 to +3.7 ps with the port buffers. The flow's own
figure for run R8 is +7.2 ps: its FF view reads the same wires, and the
difference was not traced. No target asks for more hold margin, but a
later change at the ports should be judged on the sign-off figure.

Own checks on run R8
--------------------

The project's own scripts (``make signoff`` runs them after the command)
were run on run R8 and sign-off's outputs, each with its bad-input case,
and all passed:

================================  ==========================================
Check                             Result on run R8
================================  ==========================================
Floorplan and scan (CI check)     pass
Clock insertion, every sink       296.2 ps at SS, 188.2 ps at FF, both modes
SLVT share                        0 of 100,650 cells
Utilization over the L core       61.7% (sign-off's figure, 55.1%, is over
                                  the core's bounding box)
Scan shift, 16 chains             pass, 1,621 or 1,622 flops a chain
Flat timing, two instances        chain setup +159.6 ps at SS, hold +98.4 ps
                                  at FF, latency 3 cycles in both
Timing views against the block    worst +0.52 ps (SS), +0.37 (TT), +0.35 (FF)
                                  over 3,520 arcs a corner
================================  ==========================================

The timing views of run R6 differed from the block by up to 8.3 ps at SS on
the ``inst_id`` setup arcs, whose ports then drove long strap wires
directly. With a buffer on every port (R7 on), the worst difference is
under 1 ps. The typical corner's parasitics are sign-off's single
extraction, which also serves SS and FF, since the kit has one set of RC
rules.
