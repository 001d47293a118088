First placement
===============

The first placements ran the flow's floorplan, macro, grid, pin, scan and
placement stages (``make layout-place``) on the synthesized netlist of the
day, with every flop swapped for its SDFH twin and the 16 chains stitched
after a first global placement. The clock is ideal here, and the clock
gates of the RTL (47 at 8 lanes, 39 at 4) are in the netlist. Timing is
estimated from the placement at the slow corner (SS) with the platform's
wire values.

scan_en in the functional mode
------------------------------

Run P1 (8 lanes, 32,624 flops) read the functional constraints as written,
which leave ``scan_en`` free so that shift paths get their hold repair. The
placement then missed by 96 ps with 28,841 failing ends, nearly all of them
SE pins:

.. code-block:: text

   final |  6347 | 0 | 4590 | 0 | 0 | -1.0% | -109.969 | -1259265.5 | 28841 |
         u_bank.g_quarter\[2\].u_quarter.u_pipe_gate.u_icg/SE
   RSZ-9960 The target was taken to be out of reach

A 305 ps input delay leaves 353 ps for a tree of 32,600 enables, and the
repair spent itself on them. Sign-off holds ``scan_en`` low in the
functional mode, so those paths are never judged. The flow now does the
same in its functional scenes and loads the shift mode as scenes of its own
(slow and fast), which carry the scan paths and their hold repair. Run P2,
the same placement otherwise, missed by 2.8 ps with 7.3 ps of TNS.

Chain ends
----------

Run P2 cut the flops into 4 by 4 blocks of equal count, so the chains of
the east blocks ended over 150 um from their ``scan_out`` pins, and those
outputs had 6 to 20 ps of slack against the 305 ps budget. From run P3 each
chain takes one horizontal band of equal count, out east along its lower
half and back west along its upper half, so both ends lie by the west edge.
The chains are 2,073 or 2,074 flops long at 8 lanes and 1,619 or 1,620 at
4. A first version of the floorplan check lost chain 4 at a clock inverter
(``CKINVDCx20``) that the repair had put on a QN net, and now follows those
too.

Density, congestion and orientation
-----------------------------------

Density is the cell area whose origin lies in each band over the row area
of that band. Run P4 is the last at 8 lanes, run R3 the first full flow at
4 lanes (Layout runs table).

================  ===============  ===============
Band              P4, 8 lanes      R3, 4 lanes
================  ===============  ===============
south-west part   54.8%            56.9%
lane row          54.0%            54.4%
array band        55.9%            58.7%
north row         48.0%            49.1%
================  ===============  ===============

The array band is the densest band at 4 lanes but not a hot spot: the
trial global route of run P4 used 22% of the tracks with no overflow, and
its tightest area (119% of what detailed routing can fill) was over the
pins of LUT store 1, not in the array. Congestion at 4 lanes is recorded
under Congestion at 4 lanes. The floorplan check passed on every placement
from P3 on: 15 SRAMs (11 at 4 lanes) at R0 or MY, the chain pins at the
same x north and south, every pin on its edge.

Worst paths
-----------

Before the setup repair the worst end of run P4 was
``u_chain.freed_count[3]`` at -192 ps, the credit counters, whose state
meets ``credit_south`` from the south pin and feeds ``credit_north`` at the
north pin in the same cycle, across the full height. The repair closed it.
After the repair the placement met timing with 22 ps to spare, and these
were the closest ends:

=============================================  ==========  ================================
End                                            Slack (ps)  Start
=============================================  ==========  ================================
``g_lane[5].u_lane.lane_sum[12]``              22.3        ``g_lane[5].u_lane.partial_q``
``u_topk.list_excess[493]``                    23.4        ``u_topk.candidate_code[1]``
``u_topk.pick_row_q[0]``                       25.1        ``u_topk.slot_tag[2]``
``u_topk.pick_sum_q[2]``                       25.3        ``u_topk.slot_tag[1]``
``u_builder.distance[30]``                     26.2        ``u_builder.square[104]``
=============================================  ==========  ================================

The top-k insert (tag to pick, candidate to list) and the lane sum are
the paths to watch in the RTL. At 4 lanes the placement met timing with
22.3 ps (run R3).

Not checked here: timing behind the clock tree, the power grid's drop, and
the shift mode's timing beyond what the scenes show (setup over 650 ps).
