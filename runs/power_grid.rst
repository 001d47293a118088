Power grid
==========

The first grid (runs R1 to R4) had M5 and M6 straps at 5.4 um, M7 at
21.6 um and M8 and M9 at 10.8 um. Its static drop was read on the final
layout of run R3 with the flow's drop analysis (``make layout-power``): the
slow corner's power with the default activity of 0.1 a cycle, 181 mW, and
one source on an M9 strap of each net every 43.2 um.

.. code-block:: text

   Net : VDD   Worstcase IR drop: 3.74e-02 V   Percentage drop : 5.93 %
   Net : VSS   Worstcase IR drop: 3.52e-02 V   Percentage drop : 5.59 %

A source on every M9 strap, 10.8 um apart, still left 5.2%, so most of the
drop lay below M9. The worst pins were in the top row between the LUT
pairs and in the row under the lane buffers. The grid was then rebuilt on
the placed database of run R4 with one change at a time, each read with
the same sources:

==========================================  ========  ============
M5, M6, M7, M8, M9 pitch (um)               Average   Worst (VDD)
==========================================  ========  ============
5.4, 5.4, 21.6, 10.8, 10.8                  12.7 mV   5.97%
2.7, 2.7, 21.6, 10.8, 10.8                  10.4 mV   3.52%
5.4, 5.4, 10.8, 5.4, 10.8                   6.3 mV    4.48%
2.7, 2.7, 10.8, 5.4, 10.8                   5.9 mV    2.40%
2.7, 2.7, 10.8, 5.4, 5.4                    5.7 mV    2.18%
2.7, 5.4, 5.4, 5.4, 5.4                     4.7 mV    2.11%
2.7, 4.05, 5.4, 5.4, 5.4                    4.6 mV    1.99%
2.7, 2.7, 5.4, 5.4, 5.4                     4.3 mV    1.89%
==========================================  ========  ============

Denser M5 and M6 straps cut the worst drop, since the rails reach a strap
sooner, and denser M7 and M8 cut the average. The last row is the grid from
run R5 on. On run R5's final layout it read 1.93% on VDD and 1.83% on VSS
at 183 mW. Doubling the M5 and M6 widths instead was refused by the grid
builder (PDN-0114) and was not pursued.

The denser straps take about 12% of the M5 tracks, 29% of M6 and 25% of
M7. Run R5's global route used 24% of all tracks, with 3 tracks of
overflow over the derated capacity, and its detailed route left 9 markers
between code pins and the ends of M5 straps, which run R6 cleared by
keeping every pin two tracks from a strap.

Not run: the drop with the workload's activity at the typical corner and
the specification's 2.0 and 1.2 mW per SRAM, which the sign-off check
judges. The 2% limit is met here with little to spare.
